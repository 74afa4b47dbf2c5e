# Paikauhale-VPU

Paikauhale-VPU is the FP32 vector FMA pool that the eight RISC-V cores of one cluster share. It executes a subset of
RVV 1.0 at SEW 32 and VLEN 1024 (vfadd, vfmul, vfmacc, vfredusum, vle32, vse32, unmasked) for all eight cores, whose
vector registers live in sixteen single-port SRAM banks spread over four identical slices. The top level (`vpu`)
holds the dispatcher, per-core queues, scoreboard, load and store staging, the reduction adder and the APB registers,
and places the hardened slice (`vpu_slice`) four times. The target is ASAP7 at 800 MHz (SS, 0.63 V, 100 C, 5% OCV)
under the product's manufacturability rules.

![vpu after placement](runs/vpu_place.png)

![vpu_slice after routing](runs/vpu_slice_route.png)

![vpu after routing](runs/vpu_route_r109.png)

The first picture shows the top level after placement (run R66): the four slices in a row, the north band with the
APB block at the west end, the dispatcher beside the queue macro and a load staging macro above each slice, and the
south band with each slice's store staging below it and the reduction in the middle. The second shows the routed
slice (run R79, which the rebuild R109 repeated), with its banks at the west and east edges. The third shows the top's
final database of R109, built by `make signoff` from an empty build, after the route repair, the two passes of the
clock ECO and the slew and hold ECO (fill in grey), without router markers.

## Status

The design is **not signed off**. The RTL is frozen at commit 3976833, with the outlines fixed from the measured cell
area (specification, section 13); one simulation-only change since (46cb6c3) arms the top's lockstep assertions after
reset, for the slice's gate-level runs.

The slice is **signed off**. With its stacked banks 0.48 um apart (ae778fb), since the bank pins stand too close to
an abutted neighbour for M4 spacing, its rebuild from an empty build routed to 0 markers in 3,050 s (R79), and its
full `signoff run` gives **SIGNOFF PASS** (R80: setup +133.5 ps, hold +16.0 ps, IR 0.42%, 37.68 mW). `make signoff`
on an empty build of a new machine (R109, commit 79c3b6a) built it again with the same figures and the same PASS.

`make signoff` from an empty build (R109, commit 79c3b6a, 17,951 s) took both levels to GDS and ran both full
sign-offs and the own checks. The top's full `signoff run` there gives **SIGNOFF OPEN**: 29 checks pass, slack (SS
setup +12.0 ps, hold +10.4 ps), clocks, electrical, DRC, LVS, routing and levels among them, and only ir is open, on a
`tool:` item (R107 on R105's database: 28 pass, setup +12.7 ps, hold +10.3 ps). Its database comes from the flow's own
route (R109; R91 before it) and three stages on the routed database: the route repair, which runs again when the router stops on a pin without an access point (R92), a clock ECO in two
passes that moves the top's clock leaves into the skew window and the register files' clock buffers onto VSS rail
stacks (R98, R105), and a slew and hold ECO at SS, TT and FF (R94, R105). R109's top route did not repeat R91's (31
markers after pass 6 against 158), and the same stages closed it. On R109 clk's skew over the hierarchy passes, 90.3 ps
at SS and 78.6 ps at FF against 100 (93.1 and 84.8 ps on R105, R108); the project's own IR check passes (VDD 1.04%, VSS 1.37%, with the
slice's 1.46% and 1.79% within 3%), and flat timing across the hierarchy passes all six sessions. So the top is **not
signed off**: its ir item waits on the tool, and the clock trunks' jogs are open in the rule report.

Sign-off's ir check draws each slice's whole current at the slice's centre, into the slice's 32 nm M6 pin stripes,
and reads 5.3% at the top (R70, R77, R89, R96, R99, R104, R107, R109, the last six with sign-off 1.6d). That item is open with a `tool:` reason, and
the project's own check `make check-ir-top` stands in: PSM on the same grid, sign-off's feed points and sign-off's
power, with each slice's and register file's power spread along its pins.

Each figure below names the run that made it, and `runs/index.rst` gives each run's commit. The figures come from
commits f887813 to 6c5aa5a, the own IR check of the commit that records R71, the trials R72 to R75 (a93132f to
a39fdd5), the repair R76 (5d819b7) and its sign-off and own checks R77 and R78 (5aa5ae6), the slice's rebuild and
sign-off R79 and R80 (ae778fb), the top's global routes R82 to R88 (feb7818 to 82ae899), the trial route R87 with
its sign-off and own checks R89 and R90 (9fdd7fe), the route R91 (a541b97), its stages on the routed database with
their sign-off and own checks R92 to R97 (f7dca05), R98 to R100 (684163b and 2993002), R104 (3c038bb) and R105 to
R108 (74488aa), and `make signoff` from an empty build with the trunk guide trials R109 to R112 (79c3b6a; the trials
with the scripts of the commit that records them).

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
| Slice setup / hold, sign-off (extracted) | >= 0 | +133.5 / +16.0 ps (the same on the rebuild, R109) | R80, R109 |
| Slice detailed route, router markers | 0 | 0 (2 with the banks abutted, R25 to R64) | R79, R80 |
| Slice static IR drop (its share of 3%) | <= 1.5% | 0.42% (2.9 mV) | R64, R80 |
| Slice power at the workload, typical corner | none set | 37.7 mW | R80 |
| Top setup / hold after global route, one corner a session | >= 0 | +11.0 / +20.7 SS, +7.6 FF ps (R66); on R79's views after the clock ECO, +0.6 / +2.1 SS, +9.5 FF ps (R85) and +18.5 / +21.1 SS, +16.9 FF ps with cells fed from beside (R88) | R66, R85, R88 |
| Top global-route overflow | 0 | 0 | R49, R66 |
| Top detailed route, router markers (capped at one pass) | 0 | 31,320 after pass 0 | R50 |
| Top detailed route, router markers (full route, rail stacks at every sixth rail) | 0 | 17,034 after pass 0, 2,721 after pass 1, 4 after pass 14; 3 at the end (pass 32); 0 after the route repair (R66, R76); on R79's slice 19,455 after pass 0, 158 after pass 6 (R91), 0 after the route repair, the clock ECO and the slew and hold ECO (R92, R98, R105); on the rebuild 31 after pass 6, 0 after the stages (R109) | R66, R76, R91, R105, R109 |
| Top setup / hold, sign-off (extracted, one corner a session) | >= 0 | +12.0 ps / +10.4 ps from make signoff on an empty build (R109); +12.7 ps / +10.3 ps on R105 (R107; the same on R98, R99; +12.7 / +10.1 ps on R94, R96); -3.3 ps / -16.1 ps on the trial route R87 (R89) | R107, R109 |
| Top slew, sign-off | <= 0.32 ns | 0 pins over; 1 (392.8 ps) after the route repair alone (R93) | R107, R109 |
| SLVT share, slice / top / overall | <= 25% | 10.1% / 10.2% / 10.2% | R65 |
| Slice utilisation at the start, aspect | 52%, 1:1.6 | 52.3% padded, 1:1.60 | R18 |
| Block aspect | about 1.9:1 | 1.99:1 (454.1 x 228.7 um) | R15 |
| No unknown control output after reset (Icarus) | 0 | 0 of 2,572 samples | R7 |
| Scan shift through every slice chain (routed slice) | 4 of 4 | 4 of 4 | R65, R84 |
| Scan shift through every top chain | 20 of 20 | 20 of 20 (R66's route, R71; R94's, R97; R98's, R100; R105's, R108; R109's) | R108, R109 |
| Rule report, slice (padding, reserved tracks, clock trunks) | 0 / 0 / 0 | 0 / 0 / 135 (R84, R109); 79 with the trunk guides rewritten (trial, R111) | R84, R109, R111 |
| Rule report, top (padding, reserved tracks, clock trunks) | 0 / 0 / 0 | 0 / 0 / 766 on 411 trunk nets (R109); 756 on 419 (R105's route, R108; 727 on R98's, R100; of those, 508 M5 steps, 377 under 0.5 um, R106); after pass 6, 672 as routed and 559 with the trunk guides rewritten (trial, R112) | R108, R109, R112 |
| Skew within clk over the hierarchy | <= 100 ps | 90.3 ps late and 76.2 ps early at SS, 78.6 ps late at FF on the rebuild (R109); 93.1 ps late and 77.4 ps early at SS, 84.8 ps late at FF after the clock ECO's second pass (R108); 107.1 ps at SS after its first (R100); 117.4 ps before it (R97) | R108, R109 |
| Flat timing across the hierarchy | no violation | pass in all six sessions on R109's route: SS func setup +12.0 ps, hold +14.8 ps, FF hold +10.4 ps (R109); on R105's: +12.7, +13.0, +10.3 ps (R108; R98's, R100) | R108, R109 |
| Static IR drop, top (its share of 3%), at the bump feed points, sign-off (`tool:` item) | <= 1.5% | 5.31% VDD, 5.27% VSS (sign-off 1.6d, R98's route, R99, R104; R105's, R107; R109's) | R104, R107, R109 |
| Static IR drop, top, own check standing in (PSM, slice and macro currents spread along their pins) | <= 1.5% | 1.04% VDD, 1.37% VSS with the register files' clock buffers on VSS rail stacks (R109's route and R105's, sign-off's power, R109, R108; the same on R98's, R100); 1.07% and 1.64% before (R90, R97); 3.15% and 3.49% on the old grid (R71) | R108, R109 |
| Static IR drop, slice and top added | <= 3% | 5.73% VDD, 5.69% VSS with sign-off's top figure; 1.46% VDD, 1.79% VSS with the own check's | R107, R108, R109 |
| Top power at the workload, slices at their own run's power | none set | 188.2 mW, sign-off's power passes (4 of 4) | R107, R109 |
| Gate-level runs of the top's netlists | 24 of 24 | 24 of 24 | R38 |
| Port skew, apb_clk tree and clock slew at TT, top (`clocks`) | pass | pass, 16 of 16 (72.6 ps of port skew on the trial R87, R89) | R99, R107 |
| Top clock pins over 60 ps at TT (scratch estimate, global-route parasitics) | 0 | 28 of 5,640, worst 96.0 ps, as built (R62, R66's tree); 0, worst 47.2 ps, after the clock ECO trial (R67) | R62, R67 |

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model and its vector cases, the RTL of both levels
with LANES = 2 and LANES = 1 and its freeze, the top-level bench (twelve runs), coverage and the mutation bars on both
levels, the constraints by mode, the slice's layout to GDS and views with its full sign-off passing (R79, R80), the
top's layout to GDS on that slice with every sign-off check but ir passing, slack, clocks, electrical, DRC, LVS,
routing and levels among them (R105, R107), flat timing and clk's skew across the hierarchy on it (R108), the scan
shift through every top chain (R100, R108), the top's own IR check and the IR total with it (R108), `make signoff`
from an empty build, which rebuilt both levels and gave the same verdicts and all these checks again (R109), and the project's
own checks, each seen to fail on a bad input: four-state reset, Vt mix, scan shift, utilisation and aspect, rule
report, IR total, the top's IR drop with spread partition currents, flat timing and skew across the hierarchy, and the
feed points given to sign-off.

Open, each listed in `signoff/pending` (sign-off's own checks as NAME:CHECK rows):

- the top's sign-off: its full run (R109, and R107 before it) is OPEN only on ir, where sign-off draws each slice's
  current at its centre and reads 5.31% VDD and 5.27% VSS, a `tool:` item, tried again with sign-off 1.6d on R109;
  the own check that stands in passes (1.04% VDD, 1.37% VSS, R108, R109), and the IR total with sign-off's own top
  figure stays over 3%;
- the clock trunks of both levels, which leave their trunk layers for short jogs (rule report: 135 places in the
  slice and 766 at the top, R109; at the top mostly router steps of under 0.5 um on M5, R106). The global router's
  overflow iterations lay trunk runs on M2 to M4; trial routes with those guides moved to the trunk layers
  (`flow/trunk_guides.tcl`, not part of the flow) took the slice to 79 and the top after pass 6 from 672 to 559
  (R111, R112), and were not carried on.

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
checks and their bad-input cases. Every part runs, and the target fails if any part failed. From an empty build it
took 17,951 s (R109): the slice to GDS and views in 70 minutes, its sign-off 11, the top to GDS in 2 h 18 min (its
detailed route 4,152 s at 12 threads), its sign-off 20 and the checks about an hour; it ended with make's exit code 2
for the two checks that stay open, check-rules and check-ir.

Other targets: `make test` (cases, FP bench, top-level bench), `make bench-lanes1`, `make synth`, the slice's `make
place`, `cts`, `groute`, `route`, `final`, `views` and `slice`, and the top's `make vpu-place`, `vpu-cts`,
`vpu-groute` (which ends in the clock ECO of `flow/vpu/eco.tcl`), `vpu-route` and `vpu-final`. After the top's
detailed route, `vpu-final` runs three stages on the routed database, each with an incremental route of the nets it
changes: `make vpu-repair` (`flow/vpu/route_repair.tcl`: slew repair, supply line ends and the router's markers),
`make vpu-clock` (`flow/vpu/route_clock.tcl` twice, the second pass on the first's extracted route: clock leaves
moved into the skew window, the register files' clock buffers onto VSS rail stacks) and `make vpu-eco` (`flow/vpu/route_eco.tcl`: slew and hold at SS, TT and FF).
`flow/vpu/route_retry.sh` runs such a stage again when the router stops on a pin without an access point.
`make check-ir-top`, part of `make checks`,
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
