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
final views (R66: SS setup +11.0 ps, hold +20.7 ps SS and +7.6 ps FF, overflow 0), and its first full detailed route
on them (R66, 5 h 18 min at 8 threads) ended with 3 router markers, all on M6 at one place in the north band. For
time, route_clean took that route as it stood, and the final database and GDS followed. The top's full `signoff
run` on it (R70) ends in FAIL on drc (40 V7 enclosure markers at the north edge) and record (no row for the top in
runs/signoff.csv), and leaves open: slew at 16 pins (0.356 ns against 0.32), setup at SS by 7.2 ps at one endpoint (rst_n to
store_valid), the 3 markers, whose 2 shorts LVS finds too, and the IR drop. Hold is met at every corner, and clocks,
power, mutants, gate-level runs and the rest pass. A repair of that route (`make vpu-route-repair`, R72) buffers
the slew nets, carries the 111 M7 supply line ends that cause the V7 markers 16 nm past their cuts, and reroutes the
changed and marked nets in one incremental route. That route left 550 markers after its first pass and 429 after its
second (413 of them M1 and M2 spacing that the second pass did not reduce) and was stopped for time, so the repair is
a trial target and not yet a stage of the flow. Neither the global route's settings nor fill cause those markers
(R75), and their cause is not found yet.

Sign-off's ir check draws each slice's whole current at the slice's centre, into the slice's 32 nm M6 pin stripes, and
reads 5.34% at the top (R70). That item is open with a `tool:` reason, and the project's own check `make
check-ir-top` stands in: PSM on the same grid, sign-off's feed points and sign-off's power, with each slice's and
register file's power spread along its pins. On R66's route (R71) it reads 3.15% VDD and 3.49% VSS against the top's
1.5%, at the load staging register files' M4 pins (6.4 mW each with the configuration's 2 mW); the slices' pins read
0.85% and 1.36%. The register files' connection to the top's grid needs more metal. Development copies of the check with M7's
resistance scaled (R73) put 8 to 10 mV of that drop in the two M7 wires of each net that cross each register file;
even with M7 at a hundredth of its resistance the register files read 2.00% VDD and 2.11% VSS, and a mesh half as
wide again takes little more off. Most of the rest lies between the register files' M4 rails and M7, one cut on each
of V4 to V6 at each crossing, so the grid needs M5 and M6 straps with via arrays and more M7 wires over them, which
means a new floorplan stage and route. A clock ECO, tried on the global
route (R67, `make vpu-clock-trial`), brings the top's own register spread at SS from 181.3 to 98.4 ps and the clock
pins over 60 ps at TT from 28 to none, with setup and hold met; it has not been routed, so it is not yet a stage of
the flow. On R66's route, check-skew reads 166.6 ps at SS (R71).
On the routed database the same ECO's tree phase reads 85.7 ps, but its hold phase has no global routes there and
stops (R74), so the ECO has to run ahead of the detailed route.

Each figure below names the run that made it, and `runs/index.rst` gives each run's commit. The figures come from
commits f887813 to 6c5aa5a, the own IR check of the commit that records R71, and the trials R72 to R75 (a93132f to
a39fdd5).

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
| Top detailed route, router markers (full route, rail stacks at every sixth rail) | 0 | 17,034 after pass 0, 2,721 after pass 1, 4 after pass 14; 3 at the end (pass 32), two of them shorts | R66, R70 |
| Top setup / hold, sign-off (extracted, one corner a session) | >= 0 | -7.2 ps SS setup (one endpoint) / hold met | R70 |
| Top slew, sign-off | <= 0.32 ns | 16 pins over, worst 0.356 ns | R70 |
| SLVT share, slice / top / overall | <= 25% | 10.1% / 10.2% / 10.2% | R65 |
| Slice utilisation at the start, aspect | 52%, 1:1.6 | 52.3% padded, 1:1.60 | R18 |
| Block aspect | about 1.9:1 | 1.99:1 (454.1 x 228.7 um) | R15 |
| No unknown control output after reset (Icarus) | 0 | 0 of 2,572 samples | R7 |
| Scan shift through every slice chain (routed slice) | 4 of 4 | 4 of 4 | R57, R65 |
| Scan shift through every top chain | 20 of 20 | 20 of 20 (R66's route) | R71 |
| Rule report, slice (padding, reserved tracks, clock trunks) | 0 / 0 / 0 | 0 / 0 / 183 | R65 |
| Rule report, top (padding, reserved tracks, clock trunks) | 0 / 0 / 0 | 0 / 0 / 743 | R71 |
| Skew within clk over the hierarchy | <= 100 ps | 166.6 ps SS, 113.9 ps FF; the top's own registers 98.4 ps at SS after the clock ECO trial (estimate at global route, not routed) | R71, R67 |
| Flat timing across the hierarchy | no violation | SS func setup -13.3 ps at one endpoint; the other five sessions pass | R71 |
| Static IR drop, top (its share of 3%), at the bump feed points, sign-off (`tool:` item) | <= 1.5% | 5.34% VDD, 5.29% VSS | R70 |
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
the top's flow through global route with timing met at SS and FF on the slice's final views (R66), and the project's
own checks, each seen to fail on a bad input: four-state reset, Vt mix, scan shift, utilisation and aspect, rule
report, IR total, the top's IR drop with spread partition currents, flat timing and skew across the hierarchy, and
the feed points given to sign-off.

Open, each listed in `signoff/pending` (sign-off's own checks as NAME:CHECK rows):

- the slice's two router markers at the banks (R47, R59, R64; route_clean's reroute of their nets left them, R48),
  the only open item of its full sign-off (R64);
- the top's 3 router markers at (274, 198) um on M6 (R66, R70), two of them shorts that LVS finds; route_clean was
  not let reroute them, for time. The flow now stops the top's route after pass 14 (4 markers there, about four
  hours). The route repair trial (R72) was to reroute their nets with its own, but did not take them up (it read
  the router's report as stale, since fixed) and its route did not finish;
- the top's slew at 16 pins (R70, worst 0.356 ns against 0.32: wire16166/A and the scan-enable pins of g_store[3]'s
  entry clock gates) and its setup at SS, -7.2 ps at one endpoint (rst_n to u_store_control.store_valid; -13.3 ps in
  flat timing, R71), which is wire16166's 186 ps behind its 0.356 ns input slew. The route repair trial (R72) buffers
  those nets, but its route did not finish;
- the top's DRC (R70): 40 V7.M7.EN.1 markers along its north edge, where the M7 supply wires meet the M8 straps, on
  the 212 of 1,058 windows that the deck ran. The cuts sit 4 nm from the ends of 111 supply wires; the route repair
  trial carries those ends 16 nm further (R72), not yet in a finished database; and runs/signoff.csv has no row for the top yet (record);
- clk's skew over the hierarchy, 166.6 ps at SS against 100 (R71), from the top's own registers; the clock ECO trial
  brings those to 98.4 ps at global route (R67), not yet routed, and cannot run on the routed database (R74);
- the top's static drop: sign-off reads 5.34% (R70) with each slice's current drawn at its centre, a `tool:` item; the
  own check that stands in reads 3.15% VDD and 3.49% VSS (R71) at the load staging register files' M4 pins, against
  1.5%, so the register files need a stronger connection to the top's grid;
- the clock trunks of both levels, which leave their trunk layers for short jogs (rule report: 183 places in the
  slice, R65, and 743 at the top, R71);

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

Other targets: `make test` (cases, FP bench, top-level bench), `make bench-lanes1`, `make synth`, the slice's
`make place`, `cts`, `groute`, `route`, `final`, `views` and `slice`, and the top's `make vpu-place`, `vpu-cts`,
`vpu-groute`, `vpu-route` and `vpu-final`. `make vpu-clock-trial` runs the clock ECO of `flow/vpu/eco.tcl` on a copy
of the top's global route, without its route. `make vpu-route-repair` runs `flow/vpu/route_repair.tcl` on the
top's route, outside `make vpu-final`. `make check-ir-top`, part of `make checks`, reads the routed top and
sign-off's power report of it. `ROUTE_ITERATIONS=N` on make's command line caps the detailed router's
passes for a quick, unfinished route. `build/` may be a link to a folder elsewhere. Every stage restarts from a
content stamp of its sources, so a fresh checkout with an existing build folder redoes only what changed.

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
