# Paikauhale-VPU

Paikauhale-VPU is the FP32 vector FMA pool that the eight RISC-V cores of one cluster share. It executes a subset of
RVV 1.0 at SEW 32 and VLEN 1024 (vfadd, vfmul, vfmacc, vfredusum, vle32, vse32, unmasked) on a register file held in
sixteen single-port SRAM banks over four identical slices. The top level (`vpu`) holds the dispatcher, the per-core
queues, the scoreboard, load and store staging, the reduction adder and the APB registers, and places the hardened
slice (`vpu_slice`) four times. The target is ASAP7 at 800 MHz (SS, 0.63 V, 100 C, 5% OCV).

![vpu after routing, R132](runs/vpu_route_r132.png)

The picture shows the routed top of R132, with the four slices in a row between the north and south bands.

## Status

The design is **not signed off**, and release 1.0 has not been made.

- The slice is **signed off**: routed with its clock trunk first (R117, commit 78f2d92; rebuilt from an empty build
  with the same figures, R130), its full `signoff run` gives SIGNOFF PASS with 29 checks (R118, commit 1cb8526; R133,
  commit f57b754).
- The top is **not signed off**. Rebuilt from an empty build on the current flow and on R130's slice (R132, `make
  vpu-final`, commit f57b754), its full `signoff run` gives SIGNOFF OPEN with 29 checks passing and only ir open, a
  `tool:` item: sign-off draws each slice's whole current at the slice's centre (R136). The project's own check
  `make check-ir-top` stands in and passes (R137).
- The rule report fails on both levels on its clock-trunk count: 47 segments below the trunk layers in the slice
  (R130) and 280 at the top (R132).
- The Vt mix on the delivered cells, each level's final routed database with the slice counted four times, is 6.3%
  SLVT overall, against 25% (R137).
- `make signoff` from an empty build has not been run on the current flow (last: R109, commit 79c3b6a, before the
  trunk stage); the slice and the top were each rebuilt from an empty build by `make slice` and `make vpu-final`.

The figures below come from R130 to R139 (the layouts made at commit f57b754, whose flow and design files are those of
the later commits), except where a row names an earlier run. The rows at LANES = 1 and on the listed faults come from
R145 to R149, run on d5b62b4's sources with the bench scripts of the commit that added those rows; no RTL changed.
`runs/index.rst` gives every run's commit, and the records in `runs/` give the history.

## Targets and results

Each row gives one figure and the run that made it.

| target | limit | measured | run |
|---|---|---|---|
| Sustained throughput (`fma_per_cycle`, workload run) | >= 6 | 7.96 | R136 |
| Store latency, uncontended (cycles) | <= 13 | 11 | R136 |
| Bench runs passing on the RTL | 12 of 12 | 12 of 12 | R13 |
| Line / branch coverage, top level | >= 90% / 90% | 100% / 99.7% | R13 |
| Mutants caught, all / control, top level | >= 85% / 70% | 100% / 90% | R13 |
| Mutants caught, all / control, slice | >= 85% / 70% | 93.3% / 90% | R53 |
| Bench runs passing on the RTL at LANES = 1 (sustained floor halved to 3) | 12 of 12 | 12 of 12; `fma_per_cycle` 4.00, store latency 12 | R145 |
| Listed one-line faults that the bench catches (`tests/tb/faults.txt`) | all | 1 of 1, at LANES = 1, 12 of 12 runs failing | R146 |
| Line / branch coverage at LANES = 1, top / slice (outside CI) | >= 90% / 90% | 100% / 100%, both levels | R147 |
| Mutants caught at LANES = 1, all / control, top / slice (outside CI) | >= 85% / 70% | top 100% / 90%, slice 93.3% / 90% | R147 |
| Slice cells after synthesis | <= 78,000 | 40,863 | R133 |
| Top cells after synthesis, slice as a black box | <= 48,000 | 26,109 | R136 |
| Slice die area | <= 18,670 um2 | 18,669 um2 | R133 |
| Block die area | <= 103,860 um2 | 103,857 um2 (454.140 x 228.690 um) | R136 |
| Slice setup / hold, sign-off | >= 0 | +137.3 / +15.6 ps | R133 |
| Slice router markers | 0 | 0 | R133 |
| Slice static IR drop | <= 1.5% | 0.42% | R133 |
| Top setup / hold, sign-off, one corner a session | >= 0 | +18.8 / +10.2 ps | R136 |
| Top router markers, sign-off | 0 | 0 | R136 |
| Top slew, sign-off | <= 0.32 ns | 0 pins over | R136 |
| Top static IR drop, sign-off (`tool:` item) | <= 1.5% | 5.31% VDD, 5.27% VSS | R136 |
| Top static IR drop, own check standing in | <= 1.5% | 1.04% VDD, 1.37% VSS | R137 |
| IR drop, slice and top added, with the stand-in's top figure | <= 3% | 1.46% VDD, 1.79% VSS | R137 |
| IR drop, slice and top added, with sign-off's top figure | <= 3% | 5.72% VDD, 5.68% VSS | R139 |
| clk skew over the hierarchy, SS | <= 100 ps | 89.0 ps | R137 |
| Flat timing across the hierarchy, six sessions | no violation | pass; SS setup +18.8 ps, FF hold +10.2 ps | R137 |
| Scan shift through every chain, slice / top | 4 / 20 | 4 / 20 | R137 |
| Rule report, slice (padding, reserved tracks, clock trunks) | 0 / 0 / 0 | 0 / 0 / 47 | R137 |
| Rule report, top (padding, reserved tracks, clock trunks) | 0 / 0 / 0 | 0 / 0 / 280 | R137 |
| SLVT share, slice, final routed database | <= 25% | 6.1% of 50,187 cells | R137 |
| SLVT share, top, final routed database | <= 25% | 7.3% of 40,194 cells | R137 |
| SLVT share, overall, final routed databases (slice four times) | <= 25% | 6.3% of 240,942 cells | R137 |
| No unknown control output after reset | 0 | 0 of 2,572 samples | R137 |
| Top power at the workload | none set | 188.15 mW | R136 |
| Slice power at the workload | none set | 37.67 mW | R133 |

The judging IR total is the stand-in's, since the top's sign-off figure rests on the tool's point load at each slice's
centre. Both totals are printed by `make check-ir`.

## Closed and open

Closed: the specification, interface and integration notes (`doc/`), the reference model, the RTL of both levels and
its freeze, the top-level bench, coverage and mutation bars, the constraints by mode, the slice's layout to GDS and
views with its full sign-off passing (R118, R133), the top's layout to GDS on the current flow with every sign-off
check but the `tool:` item passing (R132, R136), the Vt mix on the delivered cells (R137), the hand-off views of both
levels (`make handoff`, R138) and the project's own checks, each seen to fail on a bad input (R139). The bench runs
at LANES = 1 in CI, with the listed one-line faults, each of which fails a run (R145, R146).

Open outside `signoff/pending`: at LANES = 1 the coverage and mutation checks run only in `make function-lanes1`,
outside CI, and the slice's control mutant 95 there (entry 4 of the collector's age matrix) survives with no run
written for it (R147; the specification's known weaknesses).

Open, each listed in `signoff/pending`:

- the top's sign-off, whose only open item is ir, a `tool:` item (R136, sign-off 1.6d); the own check stands in and
  passes (R137);
- the clock trunks, which leave their trunk layers in 47 places in the slice (R130) and 280 at the top (R132). The
  trunk is routed as a stage of its own under pin-window obstructions; what it leaves lies in windows that
  neighbouring trunk pins leave open, and the signal route and later incremental routes add more where they route
  trunk nets again (at the top 145 after the stage and 207 after the signal route, R132). Holding the trunk during
  those routes (a slice signal route so held added no segment, R129) and rerouting the offending nets alone (R127)
  were tried in scratch and are not in the flow;
- `make signoff` from an empty build on the current flow, and release 1.0.

The specification's section on known weaknesses lists the surviving mutants and the other weaknesses found so far.

## Tools

The project needs the machine's `signoff` command, which is its sign-off; only SIGNOFF PASS is signed off. The flow
and the checks also need Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout, and
Python 3. `.ci/run` installs the Debian packages that are missing.

## Build, test, sign off and hand off

The test command, which CI runs, is:

    make ci

The main targets are listed below with their wall times.

| command | what it does | time |
|---|---|---|
| `make ci` | vector cases, FP32 unit bench, the top-level bench at LANES = 1 (`make bench-lanes1`), the bench on the listed one-line faults and its bad input (`make bench-faults`, `make bench-faults-bad`), `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice to placement with its floorplan check, `signoff run --early` on the placed slice and on the top's netlist, four-state check, Vt mix of the synthesised netlists (an early figure) | 1,330 s (R150) |
| `make test` | vector cases, FP32 unit bench, top-level bench at LANES = 2 and 1, the listed faults and their bad input | 258 s on an empty build (R148) |
| `make function-lanes1` | `signoff run --only design,bench,coverage,mutants` on both levels at LANES = 1, on configurations that `tests/tb/lanes1_configs.py` writes under `build/lanes1/`; not in CI | 479 s (R147) |
| `make slice` | the slice from the sources to GDS and views | 6,384 s of stages, 106 min, from an empty build (R130) |
| `make vpu-final` | the top from the sources to GDS on the slice's views | 15,474 s of stages, 4 h 18 min (R132) |
| `make signoff` | both levels to GDS, the full `signoff run` on each level, then `make checks` and `make checks-bad` | 17,951 s (R109, before the trunk stage) |
| `make checks`, `make checks-bad` | the project's own checks and each one's bad-input case | 3,984 s (R137, the top's scan shift 3,275 s of it) and 1,535 s (R139) |
| `make vpu-congestion` | demand against capacity and cell density of the top's bands on its global route, with a picture of the south band | 41 s (R126) |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlists, SPEF, SDC, rule report and pin orders of both levels under `build/handoff/` | 520 s (R138) |

Thread counts are fixed in the Makefile and `flow/vpu.mk`, so that a stage repeats exactly. `build/` may be a link to
a folder elsewhere, and every stage restarts from a content stamp of its sources, so a fresh checkout with an existing
build folder redoes only what changed.

## Repository

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/ | SystemVerilog of both levels and the macro models |
| model/ | reference model, bit-exact FP32, vector generator |
| tb/, tests/ | top-level testbench, vector cases (generated, with their generator), unit benches |
| sdc/ | constraints by level and mode |
| flow/ | layout flow by level and stage, hand-off views |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, limits, pending list |
| runs/ | run table, run records, layout pictures |
