# Paikauhale-VPU

Paikauhale-VPU is the FP32 vector FMA pool that the eight RISC-V cores of one cluster share. It executes a subset of
RVV 1.0 at SEW 32 and VLEN 1024 (vfadd, vfmul, vfmacc, vfredusum, vle32, vse32, unmasked) for all eight cores, whose
vector registers live in sixteen single-port SRAM banks spread over four identical slices. The top level (`vpu`)
holds the dispatcher, per-core queues, scoreboard, load and store staging, the reduction adder and the APB registers,
and places the hardened slice (`vpu_slice`) four times. The target is ASAP7 at 800 MHz (SS, 0.63 V, 100 C, 5% OCV)
under the product's manufacturability rules.

![vpu after placement](runs/vpu_place.png)

![vpu_slice after routing](runs/vpu_slice_route.png)

The first picture shows the top level after placement (run R15): the four slices in a row, the north band with the
APB block at the west end, the dispatcher beside the queue macro and a load staging macro above each slice, and the
south band with each slice's store staging below it and the reduction in the middle. The second shows the routed
slice (run R25), with its banks at the west and east edges.

## Status

The design is **not signed off**. The RTL is frozen at commit 3976833, with the outlines fixed from the measured cell
area (specification, section 13); one simulation-only change since (46cb6c3) arms the top's lockstep assertions after
reset, for the slice's gate-level runs. The slice's full `signoff run` on these sources (R53) passes every check but
routing (its two M4 markers at the banks): its gate-level runs pass 24 of 24 with the guard. The top meets timing at
global route on the slice's final views (R49); its only detailed routes so far are R50, capped at one pass (31,320
markers), and R52, whose full route did not finish within its session. Sign-off feeds the top's rails at the bump
feed points that its power grid writes (`signoff/vpu_power_sources.toml`); with each slice counted at its own run's
power the top's static drop reads 5.34% (R54), most of it along the slices' 32 nm M6 pin stripes, through which
sign-off draws each slice's current at its centre.

The fourth pass found the build machine's results gone and rebuilt both levels from the sources. Two flow changes
came from R50's readings and were judged on the slice's global-route views in a trial (R58, `runs/top_closure.rst`,
section 10): the top's power grid keeps its rail-to-M7 via stacks at every sixth rail, joined by M3 straps, which
took pass 0 of the detailed route from 31,320 markers to 18,072 and pass 1 from 10,485 (R52) to 2,993; and the top's
clock tree splits leaf nets wider than 40 um or with more than 16 sinks, which took the clock pins over 60 ps at TT
(placement parasitics) from 197 to none, and now splits register leaves only (below). The slice's rebuild (R59) repeated R47's route exactly, with its two
markers, to GDS and views. The top rebuilt on those views (R60) reaches global route with overflow 0 and no clock
pin over 60 ps at TT (scratch estimate), but misses setup at SS by 11.3 ps, at the enable of a store word's output
clock gate that the split leaves made early, so its detailed route has not started. With the clock gates' own
leaves left as built (R62, now the flow's), setup is met at SS by 11.0 ps and 28 gate clock pins read over 60 ps. Each figure below names the run that made it, and `runs/index.rst` gives
each run's commit. The figures come from commits f887813 to 9e5054d.

| target | limit | measured | run |
|---|---|---|---|
| Sustained throughput (`fma_per_cycle`, workload run) | >= 6 | 7.96 | R13, R35 |
| Peak throughput (conflict-free stream) | 8 | 8.00 | R8 |
| Store latency, uncontended (`store_latency_cycles`) | <= 13 | 11 | R13, R35 |
| Bench runs passing on the RTL | 12 of 12 | 12 of 12 | R13 |
| Line / branch coverage, top level | >= 90% / 90% | 100% / 99.7% | R13 |
| Mutants caught, all / control, top level | >= 85% / 70% | 100% / 90% | R13 |
| Mutants caught, slice level | >= 85% / 70% | 93.3% / 90% | R53 |
| Gate-level runs of the slice's netlists, random and all-ones starts | 24 of 24 | 24 of 24 | R53 |
| Slice cells after synthesis (LANES = 2 / 1) | <= 78,000 (1.5 x 52,000) | 40,863 / 30,208 | R35, R4 |
| Top cells after synthesis (slice as black box) | <= 48,000 (1.5 x 32,000) | 26,118 | R47 |
| Slice setup / hold, sign-off (extracted) | >= 0 | +105.0 / +8.5 ps | R35, R53 |
| Slice detailed route, router markers | 0 | 2 | R25, R47, R53 |
| Slice static IR drop (its share of 3%) | <= 1.5% | 0.42% (2.9 mV) | R35, R53 |
| Slice power at the workload, typical corner | none set | 37.9 mW | R35, R53 |
| Top setup / hold after global route, one corner a session | >= 0 | +11.0 / +20.7 SS, +7.6 FF ps (R60, gates' leaves split too: -11.3 / +28.8 SS, +20.0 FF) | R62, R60 |
| Top global-route overflow | 0 | 0 | R49, R60 |
| Top detailed route, router markers (capped at one pass) | 0 | 31,320 after pass 0 | R50 |
| Top detailed route, router markers (full route) | 0 | 10,485 after pass 1; not finished | R52 |
| Top detailed route, trial on the slice's global-route views, rail stacks at every sixth rail | 0 | 18,072 after pass 0, 2,993 after pass 1; stopped | R58 |
| Top setup / hold on the unfinished route, SS and FF loaded together | >= 0 | -1.7 SS / -4.3 FF ps | R50 |
| SLVT share, slice / top / overall | <= 25% | 10.1% / 10.3% / 10.2% | R7 |
| Slice utilisation at the start, aspect | 52%, 1:1.6 | 52.3% padded, 1:1.60 | R18 |
| Block aspect | about 1.9:1 | 1.99:1 (454.1 x 228.7 um) | R15 |
| No unknown control output after reset (Icarus) | 0 | 0 of 2,572 samples | R7 |
| Scan shift through every slice chain (routed slice) | 4 of 4 | 4 of 4 | R37, R57 |
| Scan shift through every top chain | 20 of 20 | 20 of 20 (R50's unfinished route) | R57 |
| Rule report, slice (padding, reserved tracks, clock trunks) | 0 / 0 / 0 | 0 / 0 / 173 | R37, R57 |
| Rule report, top (padding, reserved tracks, clock trunks) | 0 / 0 / 0 | 0 / 0 / 639 | R39 |
| Skew within clk over the hierarchy | <= 100 ps | 154.8 ps SS, 117.8 ps FF (R50's unfinished route) | R57 |
| Flat timing across the hierarchy | no violation | SS setup -1.7 ps, FF hold -4.3 ps (R50's unfinished route) | R57 |
| Static IR drop, top (its share of 3%), at the bump feed points | <= 1.5% | 5.34% VDD, 5.29% VSS (R50's unfinished route) | R54 |
| Static IR drop, slice and top added | <= 3% | 5.76% VDD, 5.71% VSS | R56 |
| Top power at the workload, slices at their own run's power | none set | 189.1 mW | R54 |
| Gate-level runs of the top's netlists | 24 of 24 | 24 of 24 | R38 |
| Port skew and apb_clk tree, top (`clocks`) | pass | pass; clock slew at TT 127.85 ps (limit 60) fails | R51 |
| Top clock pins over 60 ps at TT, split leaves (scratch estimate, global-route parasitics) | 0 | 28 of 5,640, worst 96.0 ps, gates' leaves as built (R62); 0 with them split (R60); 197 before any split, at placement (R58) | R58, R60, R62 |

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model and its vector cases, the RTL of both levels
with LANES = 2 and LANES = 1 and its freeze, the top-level bench (twelve runs), coverage and the mutation bars on both
levels, the constraints by mode, the slice's layout to GDS and views with every sign-off check but routing passing (R53),
the top's flow through global route with timing met at SS and FF on the slice's final views (R49), and the project's
own checks, each seen to fail on a bad input: four-state reset, Vt mix, scan shift, utilisation and aspect, rule
report, IR total, flat timing and skew across the hierarchy, and the feed points given to sign-off.

Open, each listed in `signoff/pending` (sign-off's own checks as NAME:CHECK rows):

- the slice's two router markers at the banks (R47, R53; route_clean's reroute of their nets left them, R48), the
  only open item of its full sign-off (R53);
- the clock trunks of both levels, which leave their trunk layers for short jogs (rule report: 173 places in the
  slice, R37, and 639 at the top, R39);
- the top's full detailed route and then its full `signoff run`: R52 did not finish (10,485 markers after pass 1),
  R50 was capped at pass 0 (31,320); with the rail stacks thinned, the trial R58 on provisional views reached 2,993
  after pass 1; on the final views the top meets setup at global route again with the clock gates' leaves left as
  built (R62: +11.0 ps SS), and its detailed route is the next step. On R50 only
  electrical (slew at 17 pins), clocks, power and ir were run (R51, R54);
- clock slew at TT (R51, on R50: 127.85 ps at 43 of 5,573 clock pins, limit 60), on leaf nets that spread g_store[3]'s
  entry registers over 111 um. The tree now splits register leaves; a scratch estimate at global route still finds
  28 clock-gate pins over 60 ps (R62, worst 96.0 ps on a leaf of 15 gates over 74.5 um), and sign-off has still to
  read a routed top;
- the top's static drop at the bump feed points (R54): 5.34% VDD, 5.29% VSS against 1.5%, and 5.76% with the slice's
  against 3% (R56). About 36 of the 37 mV lie along the slices' 0.032 um M6 pin stripes, through which sign-off draws
  each slice's current at its centre; apart from those point loads, the load staging macros read up to 22 mV and the
  north band's cells up to 14.2 mV (2.0%) on VSS, so the top's grid needs more there (`runs/top_closure.rst`,
  section 9);
- on R50's unfinished route with the slice of R47 (R57): flat timing misses by one endpoint at SS (-1.7 ps) and at FF
  (-4.3 ps hold), and clk's skew over the hierarchy is 154.8 ps against 100, from the top's own registers (152.2 ps);
  the top's scan shift passes there (20 chains); all of these are still to run on a fully routed top. A per-gate
  clock balance, tried on R58's placement, left the top's own spread at 143.8 ps and was not adopted
  (`runs/top_closure.rst`, section 10);
- R50's router markers crowd the south band's middle (64% of them in the 16.2 um band, 24,787 at x 140 to 300 um),
  which the global route did not show (`runs/top_closure.rst`, section 9); with the rail stacks thinned, M2 end-of-line
  and short markers at the cells' pins are the largest part left (R58), and the slice's M2 and M3 adjustments made
  the top's global route overflow (R58);
- the rail stacks' effect on the top's static drop has not been read: sign-off's ir has not run on a grid with them.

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
`vpu-groute`, `vpu-route` and `vpu-final`. `ROUTE_ITERATIONS=N` on make's command line caps the detailed router's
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
