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
slice (run R79), with its banks at the west and east edges. The third shows the top's final database after the
route repair of R76 (fill in grey), routed in full without router markers.

## Status

The design is **not signed off**. The RTL is frozen at commit 3976833, with the outlines fixed from the measured cell
area (specification, section 13); one simulation-only change since (46cb6c3) arms the top's lockstep assertions after
reset, for the slice's gate-level runs.

The slice is **signed off**. With its stacked banks 0.48 um apart (ae778fb), since the bank pins stand too close to
an abutted neighbour for M4 spacing, its rebuild from an empty build routed to 0 markers in 3,050 s (R79), and its
full `signoff run` gives **SIGNOFF PASS** (R80: setup +133.5 ps, hold +16.0 ps, IR 0.42%, 37.68 mW).

The top is not yet signed off on that slice. Its last full sign-off, **SIGNOFF OPEN** on ir (a `tool:` item) and
levels, was on the route R76 with the slice of R59 (R77, commit 5aa5ae6); that database was lost with the build
folder, and the flow has changed since. Three top changes followed, each judged at global route on R79's views and
none routed yet. The tree's balance loop ran away on the new slice (R82, SS setup -35.1 ps) and now settles with a
tolerance just over half a delay buffer (846ba42, R83). The clock ECO of `flow/vpu/eco.tcl` is now the last step of
the global-route stage (feb7818) and takes the top's own registers from 155.7 to 111.5 ps of late spread at SS (R83).
Each register file has a power grid of its own (9fdd7fe), which in a development copy of the own IR check reads
1.12% VDD and 1.45% VSS at the worst register file, against 3.17% and 3.56% on the old grid (R86). On all three the
global route meets timing one corner a session (R85: SS setup +0.6 ps, hold +2.1 ps SS and +9.5 ps FF, overflow 0).
The top's detailed route, route repair, final database and sign-off on these are the next step.

Sign-off's ir check draws each slice's whole current at the slice's centre, into the slice's 32 nm M6 pin stripes, and
reads 5.34% at the top (R70, R77). That item is open with a `tool:` reason, and the project's own check `make
check-ir-top` stands in: PSM on the same grid, sign-off's feed points and sign-off's power, with each slice's and
register file's power spread along its pins. On R66's and R76's routes (R71, R78) it reads 3.15% VDD and 3.49% VSS
against the top's 1.5%, at the load staging register files' M4 pins (6.4 mW each with the configuration's 2 mW),
which the new register file grid addresses. On R76's route, check-skew reads 166.8 ps at SS and 114.0 ps at FF
(R78).

Each figure below names the run that made it, and `runs/index.rst` gives each run's commit. The figures come from
commits f887813 to 6c5aa5a, the own IR check of the commit that records R71, the trials R72 to R75 (a93132f to
a39fdd5), the repair R76 (5d819b7) and its sign-off and own checks R77 and R78 (5aa5ae6), the slice's rebuild and
sign-off R79 and R80 (ae778fb), and the top's global routes R82 to R85 (feb7818 to 9fdd7fe).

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
| Slice setup / hold, sign-off (extracted) | >= 0 | +133.5 / +16.0 ps | R80 |
| Slice detailed route, router markers | 0 | 0 (2 with the banks abutted, R25 to R64) | R79, R80 |
| Slice static IR drop (its share of 3%) | <= 1.5% | 0.42% (2.9 mV) | R64, R80 |
| Slice power at the workload, typical corner | none set | 37.7 mW | R80 |
| Top setup / hold after global route, one corner a session | >= 0 | +11.0 / +20.7 SS, +7.6 FF ps (R66); on R79's views after the clock ECO, +0.6 / +2.1 SS, +9.5 FF ps (R85) | R66, R85 |
| Top global-route overflow | 0 | 0 | R49, R66 |
| Top detailed route, router markers (capped at one pass) | 0 | 31,320 after pass 0 | R50 |
| Top detailed route, router markers (full route, rail stacks at every sixth rail) | 0 | 17,034 after pass 0, 2,721 after pass 1, 4 after pass 14; 3 at the end (pass 32); 0 after the route repair | R66, R76 |
| Top setup / hold, sign-off (extracted, one corner a session) | >= 0 | +3.8 ps / +7.0 ps | R77 |
| Top slew, sign-off | <= 0.32 ns | 0 pins over (16 before the repair, R70) | R77 |
| SLVT share, slice / top / overall | <= 25% | 10.1% / 10.2% / 10.2% | R65 |
| Slice utilisation at the start, aspect | 52%, 1:1.6 | 52.3% padded, 1:1.60 | R18 |
| Block aspect | about 1.9:1 | 1.99:1 (454.1 x 228.7 um) | R15 |
| No unknown control output after reset (Icarus) | 0 | 0 of 2,572 samples | R7 |
| Scan shift through every slice chain (routed slice) | 4 of 4 | 4 of 4 | R65, R84 |
| Scan shift through every top chain | 20 of 20 | 20 of 20 (R66's route) | R71 |
| Rule report, slice (padding, reserved tracks, clock trunks) | 0 / 0 / 0 | 0 / 0 / 135 | R84 |
| Rule report, top (padding, reserved tracks, clock trunks) | 0 / 0 / 0 | 0 / 0 / 742 | R78 |
| Skew within clk over the hierarchy | <= 100 ps | 166.8 ps SS, 114.0 ps FF (R76's route); the top's own registers 113.1 ps late at SS after the clock ECO stage (estimate at global route, not routed) | R78, R85 |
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
levels, the constraints by mode, the slice's layout to GDS and views with its full sign-off passing (R79, R80), the
top's layout to GDS with the route repair and its full sign-off OPEN only on ir and levels on the slice of R59 (R76,
R77), flat timing across the hierarchy on that route (R78), and the project's own checks, each seen to fail on a bad
input: four-state reset, Vt mix, scan shift, utilisation and aspect, rule report, IR total, the top's IR drop with
spread partition currents, flat timing and skew across the hierarchy, and the feed points given to sign-off.

Open, each listed in `signoff/pending` (sign-off's own checks as NAME:CHECK rows):

- the top's route and full sign-off on the slice of R79, with the new tree balance, the clock ECO stage and the
  register file grid, which meet timing at global route (R85) and have not been routed;
- clk's skew over the hierarchy, 166.8 ps at SS against 100 on R76's route (R78), from the top's own registers; the
  clock ECO stage brings those to 113.1 ps late at SS at global route (R85), still over;
- the top's static drop: sign-off reads 5.34% (R70, R77) with each slice's current drawn at its centre, a `tool:`
  item; the own check that stands in reads 3.15% VDD and 3.49% VSS (R71, R78) at the load staging register files' M4
  pins, against 1.5%; the new register file grid reads 1.12% and 1.45% in a development copy of that check (R86), not
  yet on a routed top with sign-off's power;
- the clock trunks of both levels, which leave their trunk layers for short jogs (rule report: 135 places in the
  slice, R84, and 742 at the top, R78).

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
takes more than five hours, most of it in the top's detailed route (about four hours at 8 threads, R66); the slice
routes in 51 minutes (R79).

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
