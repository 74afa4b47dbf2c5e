# Paikauhale-VPU

Paikauhale-VPU is the FP32 vector FMA pool that the eight RISC-V cores of one cluster share. It executes a subset of
RVV 1.0 at SEW 32 and VLEN 1024 (vfadd, vfmul, vfmacc, vfredusum, vle32, vse32, unmasked) for all eight cores, whose
vector registers live in sixteen single-port SRAM banks spread over four identical slices. The top level (`vpu`)
holds the dispatcher, per-core queues, scoreboard, load and store staging, the reduction adder and the APB registers,
and places the hardened slice (`vpu_slice`) four times. The target is ASAP7 at 800 MHz (SS, 0.63 V, 100 C, 5% OCV)
under the product's manufacturability rules.

![vpu after placement](runs/vpu_place.png)

The picture shows the top level after placement (run R15): the four slices in a row, the north band with the APB
block at the west end, the dispatcher beside the queue macro and a load staging macro above each slice, and the south
band with each slice's store staging below it and the reduction in the middle.

## Status

The design is **not signed off**, and neither level has a GDS yet. The RTL is frozen at commit 3976833, with the
outlines fixed from the measured cell area (specification, section 13). The sign-off command's function groups pass
on both levels, and its early checks on the placed slice and the top's netlist. The top now routes globally without
overflow and meets timing there at SS and FF. Both detailed routes of the first full pass were lost or cut short: the
slice's route ended with two markers after 137 minutes, but its database was deleted after the script stopped past
its end (R16), and the top's first router pass left 39,774 markers (R17). So no full `signoff run` of either level
exists yet. Each figure below names the run that made it, and `runs/index.rst` gives each run's commit. The figures
come from commits f887813 to 77a4a76.

| target | limit | measured | run |
|---|---|---|---|
| Sustained throughput (`fma_per_cycle`, workload run) | >= 6 | 7.96 | R13 |
| Peak throughput (conflict-free stream) | 8 | 8.00 | R8 |
| Store latency, uncontended (`store_latency_cycles`) | <= 13 | 11 | R13 |
| Bench runs passing on the RTL | 12 of 12 | 12 of 12 | R13 |
| Line / branch coverage, top level | >= 90% / 90% | 100% / 99.7% | R13 |
| Mutants caught, all / control, top level | >= 85% / 70% | 100% / 90% | R13 |
| Mutants caught, slice level | >= 85% / 70% | pass / pass | R18 |
| Slice cells after synthesis (LANES = 2 / 1) | <= 78,000 (1.5 x 52,000) | 40,867 / 30,208 | R4 |
| Top cells after synthesis (slice as black box) | <= 48,000 (1.5 x 32,000) | 26,147 | R14 |
| Slice setup / hold after global route, SS / FF | >= 0 | +94.3 / +35.3 and +19.3 ps | R9 |
| Slice global-route overflow | 0 | 0 | R9 |
| Slice detailed route, router markers | 0 | 2 (database lost) | R16 |
| Top setup / hold after global route, one corner a session | >= 0 | +12.8 / +36.0 SS, +20.0 FF ps | R15 |
| Top global-route overflow | 0 | 0 | R15 |
| Top detailed route, router markers | 0 | 39,774 after pass 0 | R17 |
| SLVT share, slice / top / overall | <= 25% | 10.1% / 10.3% / 10.2% | R7 |
| Slice utilisation at the start, aspect | 52%, 1:1.6 | 52.3% padded, 1:1.60 | R18 |
| Block aspect | about 1.9:1 | 1.99:1 (454.1 x 228.7 um) | R15 |
| No unknown control output after reset (Icarus) | 0 | 0 of 2,572 samples | R7 |
| Scan shift through every slice chain | 4 of 4 | 4 of 4 (placed slice) | R7 |
| Scan shift through every top chain | 20 of 20 | netlist does not compile | R20 |
| Skew within clk over the hierarchy | <= 100 ps | not measured on routed levels | |
| Flat timing across the hierarchy | no violation | not measured on routed levels | |
| Static IR drop, slice + top | <= 3% per rail | not measured | |
| Rule report (padding, reserved tracks, clock trunks) | 0 / 0 / 0 | no final database yet | |
| Setup and hold at SS and FF after routing | >= 0 | not measured | |

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model and its vector cases, the RTL of both levels
with LANES = 2 and LANES = 1 and its freeze, the top-level bench (twelve runs), coverage and the mutation bars on both
levels, the constraints by mode, both levels' flows through global route with timing met at SS and FF, the slice's
detailed route to two markers, and the project's own checks, each seen to fail on a bad input: four-state reset,
Vt mix, scan shift, utilisation and aspect, rule report, IR total, flat timing and skew across the hierarchy.

Open, each listed in `signoff/pending`:

- the slice's final database, GDS and views (its detailed route has to be run again, about two hours at 8 threads),
  then its full `signoff run`;
- the top's detailed route, which left 39,774 markers after pass 0 for a cause not yet found (the grid's stacked
  vias in the bands were tested and account for about 4%, `runs/full_pass.rst`), its GDS and its full `signoff run`;
- the rule report, flat timing, skew over the hierarchy, the top's scan shift and the IR total on final databases.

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
