# Paikauhale-VPU

Paikauhale-VPU is the FP32 vector FMA pool that the eight RISC-V cores of one cluster share. It executes a subset of
RVV 1.0 at SEW 32 and VLEN 1024 (vfadd, vfmul, vfmacc, vfredusum, vle32, vse32, unmasked) for all eight cores, whose
vector registers live in sixteen single-port SRAM banks spread over four identical slices. The top level (`vpu`)
holds the dispatcher, per-core queues, scoreboard, load and store staging, the reduction adder and the APB registers,
and places the hardened slice (`vpu_slice`) four times. The target is ASAP7 at 800 MHz (SS, 0.63 V, 100 C, 5% OCV)
under the product's manufacturability rules.

![vpu_slice after placement](runs/vpu_slice_place.png)

The picture shows one slice after placement: two banks on each side with their pins facing the centre, the operand
collector and arbiter between them, the M5 straps and the minimum-width M6 power pins.

## Status

The design is **not signed off**. The RTL, the testbench, the constraints and the slice's flow through global route
exist and pass their checks; the slice's detailed routing, the top level's layout and a full `signoff run` of either
level have not been done yet. Every figure below names the run that produced it; the runs are described in
`runs/index.rst`. The figures come from commit `HEAD` of this README's own commit series as stated in that table.

| target | limit | measured | run |
|---|---|---|---|
| Sustained throughput (`fma_per_cycle`, workload run) | >= 6 | 7.96 | R1 |
| Peak throughput (conflict-free stream) | 8 | 8.00 | R1 |
| Store latency, uncontended (`store_latency_cycles`) | <= 13 | 11 | R1 |
| Bench runs passing (RTL) | 12 of 12 | 12 of 12 | R1 |
| Line / branch coverage | >= 90% / 90% | 100% / 99.7% | R2 |
| Mutants caught, all / control (top level) | >= 85% / 70% | 80% / 90% | R2 |
| Mutants caught, all / control (slice level) | >= 85% / 70% | pass / pass | R3 |
| Slice cells after synthesis (LANES = 2) | <= 52,000 (x1.5) | 40,867 | R4 |
| Top cells after synthesis (slice as black box) | <= 32,000 (x1.5) | 26,056 | R4 |
| Slice setup slack at placement, SS, 5% OCV, ideal clock | > -60 ps | +184 ps | R4 |
| Slice setup / hold after global route, SS | >= 0 | WNS 0 / +19 ps | R4 |
| Slice global-route overflow | 0 | 0 | R4 |
| Slice SLVT share after placement | <= 25% | 7.3% | R4 |
| Slice utilisation at the start | 52% | 52.3% padded | R4 |
| Skew within clk over the hierarchy | <= 100 ps | not measured | |
| Static IR drop, slice + top | <= 3% per rail | not measured (flow estimate 0.58% slice only) | R4 |
| Rule report (padding, reserved tracks, clock trunks) | 0 / 0 / 0 | not run on a routed database | |
| Setup and hold at SS and FF after routing | >= 0 | not run | |

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model and its vector cases, the RTL of both levels
with LANES = 2 and LANES = 1, the top-level bench (twelve runs), coverage, the slice's mutation bar, the constraints by
mode, and the slice's flow through global route with timing met at SS.

Open, each listed in `signoff/pending` where `signoff` judges it:

- the top level's mutation bar (80% against 85%): survivors are being answered with better tests;
- the slice's detailed routing, GDS and hand-off views, then its full `signoff run`;
- the top level's floorplan, grid, clock tree and routing, then its full `signoff run`;
- the project's own checks on routed databases (rule report, flat timing, skew, scan shift, IR total);
- RTL freeze and the final outlines.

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

Other targets: `make test` (cases, FP bench, top-level bench), `make bench-lanes1`, `make synth`, `make place`,
`make groute`, and the layout stages that follow. `build/` may be a link to a folder elsewhere. Every stage restarts
from a content stamp of its sources, so a fresh checkout with an existing build folder redoes only what changed.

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
