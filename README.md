# Paikauhale-VPU

Paikauhale-VPU is the FP32 vector FMA pool that the eight RISC-V cores of one cluster share. It executes a subset of
RVV 1.0 at SEW 32 and VLEN 1024 (vfadd, vfmul, vfmacc, vfredusum, vle32, vse32, unmasked) for all eight cores, whose
vector registers live in sixteen single-port SRAM banks spread over four identical slices. The top level (`vpu`)
holds the dispatcher, per-core queues, scoreboard, load and store staging, the reduction adder and the APB registers,
and places the hardened slice (`vpu_slice`) four times. The target is ASAP7 at 800 MHz (SS, 0.63 V, 100 C, 5% OCV)
under the product's manufacturability rules.

![vpu after placement](runs/vpu_place.png)

![vpu_slice after routing](runs/vpu_slice_route.png)

![vpu after routing](runs/vpu_route_r76.png)

The first picture shows the top level after placement (run R66): the four slices in a row, the north band with the
APB block at the west end, the dispatcher beside the queue macro and a load staging macro above each slice, and the
south band with each slice's store staging below it and the reduction in the middle. The second shows the routed
slice (run R25), with its banks at the west and east edges. The third shows the top's final database after the
route repair of R76 (fill in grey), routed in full without router markers.

## Status

The design is **not signed off**. The RTL is frozen at commit 3976833, with the outlines fixed from the measured cell
area (specification, section 13); one simulation-only change since (46cb6c3) arms the top's lockstep assertions after
reset, for the slice's gate-level runs. The slice's full `signoff run` on these sources (R64, on the rebuild R59)
passes every check but routing (its two M4 markers at the banks). The top met timing at global route on the slice's
final views (R66: SS setup +11.0 ps, hold +20.7 ps SS and +7.6 ps FF, overflow 0). Its full detailed route (R66, 5 h
18 min at 8 threads) ended with 3 router markers, and sign-off on it (R70) found 16 slew pins, one setup endpoint
(-7.2 ps at SS) and 40 V7 enclosure markers. A scripted repair stage on the routed database, flow/vpu/route_repair.tcl
(R76), carries 111 M7 supply line ends past their V7 cuts, buffers the slew nets on the route's own parasitics,
splits the scan enable's last net, and reroutes the changed and marked nets in one incremental route, with the
tree's non-default rules taken off (with them, the old clock wires read as 414 spacing markers, R72 to R75). It ended
with 0 router markers and 0 slew pins. The top's full `signoff run` on it (R77) is **SIGNOFF OPEN**: 27 checks pass,
among them slack (SS setup +3.8 ps, hold +7.0 ps), electrical, routing, LVS and DRC, and only ir (a `tool:` item) and
levels (the slice's OPEN) are open. Flat timing across the hierarchy passes every corner and mode (R78).

Sign-off's ir check draws each slice's whole current at the slice's centre, into the slice's 32 nm M6 pin stripes, and
reads 5.34% at the top (R70). That item is open with a `tool:` reason, and the project's own check `make
check-ir-top` stands in: PSM on the same grid, sign-off's feed points and sign-off's power, with each slice's and
register file's power spread along its pins. On R66's route (R71) it reads 3.15% VDD and 3.49% VSS against the top's
1.5%, at the load staging register files' M4 pins (6.4 mW each with the configuration's 2 mW); the slices' pins read
0.85% and 1.36%. The register files' connection to the top's grid needs more metal (R76's repair did not touch it). Development copies of the check with M7's
resistance scaled (R73) put 8 to 10 mV of that drop in the two M7 wires of each net that cross each register file;
even with M7 at a hundredth of its resistance the register files read 2.00% VDD and 2.11% VSS, and a mesh half as
wide again takes little more off. Most of the rest lies between the register files' M4 rails and M7, one cut on each
of V4 to V6 at each crossing, so the grid needs M5 and M6 straps with via arrays and more M7 wires over them, which
means a new floorplan stage and route. A clock ECO, tried on the global
route (R67, `make vpu-clock-trial`), brings the top's own register spread at SS from 181.3 to 98.4 ps and the clock
pins over 60 ps at TT from 28 to none, with setup and hold met; it has not been routed, so it is not yet a stage of
the flow. On R76's route, check-skew reads 166.8 ps at SS and 114.0 ps at FF (R78).
On the routed database the same ECO's tree phase reads 85.7 ps, but its hold phase has no global routes there and
stops (R74), so the ECO has to run ahead of the detailed route.

Each figure below names the run that made it, and `runs/index.rst` gives each run's commit. The figures come from
commits f887813 to 6c5aa5a, the own IR check of the commit that records R71, the trials R72 to R75 (a93132f to
a39fdd5), the repair R76 (5d819b7) and its sign-off and own checks R77 and R78 (5aa5ae6).

| target | limit | measured | run |
|---|---|---|---|
| Sustained throughput (`fma_per_cycle`, workload run) | >= 6 | 7.96 | R13, R35 |
| Peak throughput (conflict-free stream) | 8 | 8.00 | R8 |
| Store latency, uncontended (`store_latency_cycles`) | <= 13 | 11 | R13, R35 |
| Bench runs passing on the RTL | 12 of 12 | 12 of 12 | R13 |
| Line / branch coverage, top level | >= 90% / 90% | 100% / 99.7% | R13 |
| Mutants caught, all / control, top level | >= 85% / 70% | 100% / 90% | R13 |
| Mutants caught, slice level | >= 85% / 70% | 93.3% / 90% | R53 |
| Gate-level runs of the slice's netlists, random and all-ones starts | 24 of 24 | 24 of 24 | R53, R64 |
| Slice cells after synthesis (LANES = 2 / 1) | <= 78,000 (1.5 x 52,000) | 40,863 / 30,208 | R35, R4 |
| Top cells after synthesis (slice as black box) | <= 48,000 (1.5 x 32,000) | 26,118 | R47 |
| Slice setup / hold, sign-off (extracted) | >= 0 | +105.0 / +8.3 ps | R64 |
| Slice detailed route, router markers | 0 | 2 | R25, R47, R59, R64 |
| Slice static IR drop (its share of 3%) | <= 1.5% | 0.42% (2.9 mV) | R64 |
| Slice power at the workload, typical corner | none set | 37.9 mW | R64 |
| Top setup / hold after global route, one corner a session | >= 0 | +11.0 / +20.7 SS, +7.6 FF ps | R62, R66 |
| Top global-route overflow | 0 | 0 | R49, R66 |
| Top detailed route, router markers (capped at one pass) | 0 | 31,320 after pass 0 | R50 |
| Top detailed route, router markers (full route, rail stacks at every sixth rail) | 0 | 17,034 after pass 0, 2,721 after pass 1, 4 after pass 14; 3 at the end (pass 32); 0 after the route repair | R66, R76 |
| Top setup / hold, sign-off (extracted, one corner a session) | >= 0 | +3.8 ps / +7.0 ps | R77 |
| Top slew, sign-off | <= 0.32 ns | 0 pins over (16 before the repair, R70) | R77 |
| SLVT share, slice / top / overall | <= 25% | 10.1% / 10.2% / 10.2% | R65 |
| Slice utilisation at the start, aspect | 52%, 1:1.6 | 52.3% padded, 1:1.60 | R18 |
| Block aspect | about 1.9:1 | 1.99:1 (454.1 x 228.7 um) | R15 |
| No unknown control output after reset (Icarus) | 0 | 0 of 2,572 samples | R7 |
| Scan shift through every slice chain (routed slice) | 4 of 4 | 4 of 4 | R57, R65 |
| Scan shift through every top chain | 20 of 20 | 20 of 20 (R66's route) | R71 |
| Rule report, slice (padding, reserved tracks, clock trunks) | 0 / 0 / 0 | 0 / 0 / 183 | R65 |
| Rule report, top (padding, reserved tracks, clock trunks) | 0 / 0 / 0 | 0 / 0 / 742 | R78 |
| Skew within clk over the hierarchy | <= 100 ps | 166.8 ps SS, 114.0 ps FF; the top's own registers 98.4 ps at SS after the clock ECO trial (estimate at global route, not routed) | R78, R67 |
| Flat timing across the hierarchy | no violation | pass in all six sessions: SS func setup +3.8 ps, FF hold +7.5 ps | R78 |
| Static IR drop, top (its share of 3%), at the bump feed points, sign-off (`tool:` item) | <= 1.5% | 5.34% VDD, 5.29% VSS | R70, R77 |
| Static IR drop, top, own check standing in (PSM, slice and macro currents spread along their pins) | <= 1.5% | 3.15% VDD, 3.49% VSS at the register files' pins (R66's route, sign-off's power) | R71 |
| Static IR drop, slice and top added | <= 3% | 5.76% VDD, 5.71% VSS with sign-off's top figure; 3.57% VDD, 3.91% VSS with the own check's | R70, R71 |
| Top power at the workload, slices at their own run's power | none set | sign-off's power passes (4 of 4); 188.8 mW per the own IR check's sum of its report | R70, R71 |
| Gate-level runs of the top's netlists | 24 of 24 | 24 of 24 | R38 |
| Port skew, apb_clk tree and clock slew at TT, top (`clocks`) | pass | pass on all 16 measured items; the 17th failed only on the stale pending row, now removed | R70 |
| Top clock pins over 60 ps at TT (scratch estimate, global-route parasitics) | 0 | 28 of 5,640, worst 96.0 ps, as built (R62, R66's tree); 0, worst 47.2 ps, after the clock ECO trial (R67) | R62, R67 |

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model and its vector cases, the RTL of both levels
with LANES = 2 and LANES = 1 and its freeze, the top-level bench (twelve runs), coverage and the mutation bars on both
levels, the constraints by mode, the slice's layout to GDS and views with every sign-off check but routing passing (R64),
the top's layout to GDS with the route repair and its full sign-off OPEN only on ir and levels (R76, R77), flat timing across the hierarchy (R78), and the project's
own checks, each seen to fail on a bad input: four-state reset, Vt mix, scan shift, utilisation and aspect, rule
report, IR total, the top's IR drop with spread partition currents, flat timing and skew across the hierarchy, and
the feed points given to sign-off.

Open, each listed in `signoff/pending` (sign-off's own checks as NAME:CHECK rows):

- the slice's two router markers at the banks (R47, R59, R64; route_clean's reroute of their nets left them, R48),
  the only open item of its full sign-off (R64);
- clk's skew over the hierarchy, 166.6 ps at SS against 100 (R71), from the top's own registers; the clock ECO trial
  brings those to 98.4 ps at global route (R67), not yet routed, and cannot run on the routed database (R74); R76's route reads 166.8 ps (R78);
- the top's static drop: sign-off reads 5.34% (R70) with each slice's current drawn at its centre, a `tool:` item; the
  own check that stands in reads 3.15% VDD and 3.49% VSS (R71) at the load staging register files' M4 pins, against
  1.5%, so the register files need a stronger connection to the top's grid;
- the clock trunks of both levels, which leave their trunk layers for short jogs (rule report: 183 places in the
  slice, R65, and 742 at the top, R78);

The specification's section on known weaknesses lists the surviving mutants and the other weaknesses found so far.

## Building and testing

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3. `.ci/run` installs the
Debian packages that are missing.

The test command, which CI runs, is:

    make ci

It checks the vector cases against their generator, runs the FP32 unit bench, runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, takes the slice through synthesis, floorplan and placement with
the floorplan and scan check (and its bad-input case), and runs `signoff run --early` on the placed slice and on the
top's netlist.

`make signoff` takes both levels from the sources to GDS and views (`make slice`, `make vpu-final`), runs the full
`signoff run` on the slice and then on the top, and then `make checks` and `make checks-bad`, the project's own
checks and their bad-input cases. Every part runs, and the target fails if any part failed. From a clean checkout it
takes more than five hours, most of it in the two detailed routes (the slice alone routes in about two hours at 8
threads).

Other targets: `make test` (cases, FP bench, top-level bench), `make bench-lanes1`, `make synth`, the slice's `make
place`, `cts`, `groute`, `route`, `final`, `views` and `slice`, and the top's `make vpu-place`, `vpu-cts`,
`vpu-groute` (which ends in the clock ECO of `flow/vpu/eco.tcl`), `vpu-route` and `vpu-final`. `make vpu-repair` runs
`flow/vpu/route_repair.tcl` on the top's route, outside `make vpu-final`. `make check-ir-top`, part of `make checks`,
reads the routed top and sign-off's power report of it. `ROUTE_ITERATIONS=N` on make's command line caps the detailed
router's passes for a quick, unfinished route. `build/` may be a link to a folder elsewhere. Every stage restarts from
a content stamp of its sources, so a fresh checkout with an existing build folder redoes only what changed.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, integration notes (reStructuredText) |
| rtl/ | SystemVerilog: `vpu_pkg`, `lib/` wrappers and macro models, `fp/`, `slice/`, `top/` |
| model/ | instruction-level reference model, bit-exact FP32, bank-schedule study, vector generator |
| tb/ | self-checking top-level testbench and its run list |
| tests/ | vector cases (generated, committed with their generator), unit benches |
| sdc/ | constraints by level and mode |
| flow/ | Tcl flow library and per-level setup, floorplan, power and clock scripts |
| scripts/ | the project's own checks of targets that `signoff` does not measure |
| signoff/ | sign-off configurations, locked limits, pending list |
| runs/ | run table, run records, layout pictures |
