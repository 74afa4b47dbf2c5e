====
Runs
====

1. Run table
============

The layout runs below are listed in order. Slack is at SS with 5% OCV and 35 ps setup uncertainty, in ps. Area is
standard-cell area without fill or taps.

=====  =========  ===========  ===========  ======  ========  =========  =======  ============  ====================================
Run    Level      Stage        Commit       WNS     TNS       Hold       Ovfl     DRC           Area (um2), cells
=====  =========  ===========  ===========  ======  ========  =========  =======  ============  ====================================
R4     vpu_slice  place        f887813      0       0         n/a        n/a      n/a           8,984 (50%), 40,562
R4     vpu_slice  cts          f887813      0       0         +20        n/a      n/a           9,407 (52%)
R4     vpu_slice  groute       f887813      0       0         +19        0        not run       9,466 (52%), 44,640
R9     vpu_slice  groute       3dea21c      0       0         +35 SS,    0        n/a           7,114 (55.3%), 51,236
                                                              +19 FF
R9     vpu_slice  route        3dea21c      n/a     n/a       n/a        n/a      3,269 after    ended in pass 2, no database
                                                                                  pass 1
R6     vpu        place        6dcee7d      -156    -843      n/a        n/a      n/a           4,410 in the bands
R6     vpu        cts          6dcee7d      -51     -212      +17        n/a      n/a           n/a
R6     vpu        groute       6dcee7d      n/a     n/a       n/a        5,500    n/a           stopped in overflow removal
R11    vpu_slice  route        623ba52      n/a     n/a       n/a        n/a      2 after       116 minutes, database lost to a
                                                                                  pass 31       summary error
R14    vpu        cts          2720b60      +4.5    0         +19 SS,    n/a      n/a           FF hold not repaired
                                                              -61 FF
R14    vpu        groute       2720b60      -142    n/a       +19 SS,    0        n/a           usage 15%
                                                              -42 FF
R15    vpu        cts          7a3cd46      +8.2    0         +33 SS,    n/a      n/a           5,418 hold buffers
                                                              -9.5 FF
R15    vpu        groute       7a3cd46      +12.8   0         +36 SS,    0        n/a           one corner a session
                                                              +20 FF
R17    vpu        route        7a3cd46      n/a     n/a       n/a        n/a      39,774        stopped in pass 1; pass 0 took
                                                                                  after         54 minutes
                                                                                  pass 0
R16    vpu_slice  route        17a94ea      n/a     n/a       n/a        n/a      2 after       137 minutes, database deleted
                                                                                  pass 31       after the script stopped
R19    vpu        route        77a4a76      n/a     n/a       n/a        n/a      34,732 at     ROUTE_ITERATIONS=1; stopped in
                                                                                  30% of        pass 1 to free cores for R24
                                                                                  pass 1
R21    vpu_slice  groute       bd4ad9d      0       0         +19.8      0        n/a           M2 0.5, M3 0.4, M4-M6 0.15
R22    vpu_slice  route        bd4ad9d      n/a     n/a       n/a        n/a      15,613        stopped at 50% of pass 1
                                                                                  after         (11,287)
                                                                                  pass 0
R24    vpu        route test   378db2d      n/a     n/a       n/a        n/a      8,948 at      grid's M2-to-M7 stacks taken off,
                                                                                  30% of        against 9,311 in R17
                                                                                  pass 0
R25    vpu_slice  route        b244e73      n/a     n/a       n/a        n/a      2 after       143 minutes at 8 threads, from
                                                                                  pass 32       R21's global route
R25    vpu_slice  final        e3e5e6b      +105.0  0         +22.4 SS,  n/a      2             extracted, both corners loaded;
                                                              +10.0 FF                          7,072.7 (55.0%), 50,932; GDS,
                                                                                                views
R26    vpu        route test   b244e73      n/a     n/a       n/a        n/a      35,266        pass 0 of R15 with its marker
                                                                                  after         report, scratch script
                                                                                  pass 0
R27    vpu        gpl trials   b244e73      n/a     n/a       n/a        n/a      n/a           densest 10 um bin 98% as in R15,
                                                                                                68% with padding 4 and overflow
                                                                                                0.05 (scratch)
R28    vpu        groute       uncommitted  -152.7  -157.8    +23.1 SS,  0        n/a           padding 4; scan_out[14] repeaters
                                                              +19.8 FF                          removed by repair
R29    vpu        cts          uncommitted  -202.2  -241.4    +26.8      n/a      n/a           repeaters held, placed after
                                                                                                global placement; stopped
R30    vpu        groute       uncommitted  -28.5   n/a       n/a        >0       n/a           padding 4, repeaters fixed;
                                                                                                overflow after repair, stopped
R31    vpu        cts          e3e5e6b      -6.8    -6.8      +29.1      n/a      n/a           5,339 hold buffers; final slice
                                                                                                views (R25)
R31    vpu        groute       e3e5e6b      +8.2    0         +40.1 SS,  0        n/a           one corner a session
                                                              +11.1 FF
R32    vpu        route        e3e5e6b      -175.1  -2126     +23.6 SS,  n/a      23,215        ROUTE_ITERATIONS=1, 8 threads,
                                                              -4.9 FF         af  ter       11  4 minutes (43,499 after pass
                                                                                  pass 1        0); extracted; 5,298.1, 38,353;
                                                                                                GDS
R41    vpu        gpl trials   46cb6c3      n/a     n/a       n/a        n/a      n/a           provisional slice views; densest
                                                                                                10 um bin 97% with band regions,
                                                                                                54% without (scratch)
R42    vpu        groute       uncommitted  -17.3   n/a       n/a        0        n/a           no regions, provisional views;
                                                                                                wire 356,532 um; 22 slew misses
R43    vpu        groute       1468c55      -131.9  n/a       n/a        n/a      n/a           repair_design at the tree;
                                                                                                stopped in GRT-0229
R44    vpu        groute       bb6122a      -35.2   -89.6     +25.3 SS,  0        n/a           one corner a session; shared
                                                              +11.4 FF                          reset gate in the south band
R45    vpu        gpl trial    bb6122a      n/a     n/a       n/a        n/a      n/a           placement buffering not kept
                                                                                                (scratch)
R46    vpu        groute       uncommitted  -53.3   -53.3     +23.4 SS,  0        n/a           one corner a session; slice 3's
                                                              +1.8 FF                           scan output to the west edge
R47    vpu_slice  route,       46cb6c3      n/a     n/a       n/a        n/a      2             rebuild of R25: 1 h 55 min at 8
       vpu_slice  final                                                                         threads, same two markers; GDS,
                                                                                                views
R48    vpu_slice  route_clean  31f86c7      n/a     n/a       n/a        n/a      2             retries reroute the stopping
                                                                                                pin's net; round 1 left 2
                                                                                                markers; stopped in round 2
R49    vpu        groute       31f86c7      +7.2    0         +21.2 SS,  0        n/a           final slice views (R47), one
                                                              +19.4 FF                          corner a session
R50    vpu        route,       31f86c7      -1.7    -1.7      +12.7 SS,  n/a      31,320        ROUTE_ITERATIONS=0 (pass 0
                  final                                       -4.3 FF             after         only), 55 min at 8 threads;
                                                                                  pass 0        both corners loaded; wire
                                                                                                354,136 um; GDS
R52    vpu        route        03e6395      n/a     n/a       n/a        n/a      31,549        full route from R49's global
                                                                                  after pass    route, 8 threads; 10,485
                                                                                  0             after pass 1; still running
                                                                                                when this pass landed
R58    vpu        groute       uncommitted  +16.5   0         +30.0 SS,  0        n/a           trial on the slice's global-route
                                                              +18.2 FF                          views; rail stacks at every sixth
                                                                                                rail, clusters of 40 um
R58    vpu        route        uncommitted  n/a     n/a       n/a        n/a      18,072        trial, 6 threads; 2,993 after
                                                                                  after pass    pass 1, then stopped
                                                                                  0
R59    vpu_slice  route,       602a143      n/a     n/a       n/a        n/a      2             rebuild of R47: 9,221 s at 8
                  route_clean                                                                   threads beside the trial; same
                                                                                                wire and vias as R47;
                                                                                                route_clean 8,591 s, same 2
                                                                                                markers; GDS, views
R60    vpu        groute       86dbd3f      -11.3   -22.1     +28.8 SS,  0        n/a           slice views of R59, one corner a
                                                              +20.0 FF                          session; split clock leaves; SS
                                                                                                miss at a store clock gate's
                                                                                                enable from store_ready
R62    vpu        groute       uncommitted  +11.0   0         +20.7 SS,  0        n/a           R60's placement; clock gates'
                                                              +7.6 FF                           leaves not split; 28 gate clock
                                                                                                pins over 60 ps at TT (scratch)
R66    vpu        groute       7291571      +11.0   0         +20.7 SS,  0        n/a           slice views of R59, tree of R62
                                                              +7.6 FF                           (register leaves split)
R66    vpu        route,       7291571      -7.2    -7.2      met, each  n/a      3 at the      8 threads, no cap, 19,052 s:
                  final                                       corner              end           17,034 after pass 0, 4 from
                                                                                                pass 14; route_clean with
                                                                                                CLEAN_ROUNDS=0; sign-off R70
                                                                                                figures; cell area 5,590.0, 39,255
                                                                                                cells
R67    vpu        clock ECO    c28c551      +14.6   0         +25.6 SS,  n/a      n/a           trial on R66's global route, no
                  trial                                       +16.6 FF                          route: top registers 98.4 ps at
                                                                                                SS, no clock pin over 60 ps
R72    vpu        route        a893327      n/a     n/a       n/a        n/a      550 after     route repair trial on R66's route:
                  repair                                                          pass 0, 429   111 M7 line ends, 11 cells; one
                  trial                                                           after pass 1  incremental route, stopped after
                                                                                                pass 1 for time, no database
R74    vpu        clock ECO    a93132f      +25.9   0         -25.6 FF   n/a      n/a           trial on R66's routed database, no
                  trial                                                                         route: top registers 85.7 ps at SS;
                                                                                                hold phase without global routes
                                                                                                (EST-0026), stopped
R75    vpu        route        9e5718c      n/a     n/a       n/a        n/a      629 after     route repair variants on R66's
                  repair       a39fdd5                                            pass 0; 169   route: GRT settings as DRT has
                  variants                                                        at 40% of     them; fill after the route; same
                                                                                  pass 0        M1/M2 markers, stopped
R76    vpu        route        5d819b7      +3.8    0         +17.7 SS   n/a      0             route repair on R66's route, tree's
                  repair,                                                                       rules off: 0 slew pins, 11 cells,
                  final                                                                         180 markers after pass 0, 0 after
                                                                                                pass 7; 5,591.1, 39,266 cells
R79    vpu_slice  route,       ae778fb      +133.5  0         +18.1 SS,  0        0             rebuild from an empty build with the
                  final                                       +14.3 FF                          banks 0.48 um apart: route 3,050 s
                                                                                                at 8 threads, 0 markers after pass
                                                                                                4; 7,000.7, 50,187 cells
R82    vpu        groute       feb7818      -35.1   -209.2    +24.4 SS   0        n/a           R79's views; the balance loop ran
                                                                                                away (groups to 561 ps); refused by
                                                                                                the route's entry check; the clock
                                                                                                ECO's hold phase stopped at -13.4 ps
                                                                                                FF
R83    vpu        groute,      846ba42      +6.8    0         +20.3 SS,  0        n/a           balance tolerance 13 ps: groups
                  clock ECO                                   +20.1 FF                          425.1 to 442.1 ps; the ECO stage
                                                                                                takes the top's registers from 155.7
                                                                                                to 111.5 ps of late spread at SS;
                                                                                                not routed
R85    vpu        groute,      9fdd7fe      +0.6    0         +2.1 SS,   0        n/a           a grid for each register file;
                  clock ECO                                   +9.5 FF                           figures after the ECO (+8.6 ps SS
                                                                                                setup before it); late spread 113.1
                                                                                                ps at SS
R87    vpu        route,       9fdd7fe      -3.3    -5.8      -16.1 SS   n/a      0             trial on R85's global route, router
                  repair,                                                                       at 12 threads stopped after pass 6:
                  final                                                                         19,289 markers after pass 0, 137
                                                                                                after pass 6, 59 minutes; route
                                                                                                repair to 0 markers; 5,646.7, 40,027
                                                                                                cells
R88    vpu        clock ECO    82ae899      +18.5   0         +21.1 SS,  0        n/a           R85's repaired global route, ECO at
                  stage                                       +16.9 FF                          4 threads: cells fed from beside,
                                                                                                setup delays kept in the window;
                                                                                                late spread 92.2 ps at SS; not
                                                                                                routed
R91    vpu        route,       a541b97      n/a     n/a       n/a        n/a      158 after     make vpu-final on R88's global
                  repair                                                          pass 6        route, router at 12 threads: 19,455
                                                                                                markers after pass 0, 158 after pass
                                                                                                6, 3,515 s; the route repair stopped
                                                                                                in its incremental route on DRT-1231
                                                                                                (g_store[3] entry 7 data[3]/SE
                                                                                                without an access point), no final
                                                                                                database
R92    vpu        repair,      f7dca05      +12.7   0         -4.1 SS,   n/a      0             R91's route: the route repair
                  final        (first                         -3.9 FF                           stopped on DRT-1231 once and routed
                               form)                                                            to 0 markers with that pin's net
                                                                                                rerouted; one scan link misses hold
                                                                                                at every corner; one pin at 392.8 ps
                                                                                                of slew
R94    vpu        repair,      f7dca05      +12.7   0         +12.4 SS,  n/a      0             make vpu-final from R91's route:
                  ECO, final                                  +10.1 TT,                         route repair 1,482 s (two attempts),
                                                              +10.5 FF                          slew and hold ECO 776 s (one driver
                                                                                                sized, 3 delay cells at 2 endpoints,
                                                                                                7 nets rerouted); 5,661.6, 40,168
                                                                                                cells
R95    vpu        cts,         f7dca05 and  -15.6   n/a       -8.7 FF    n/a      n/a           trial: register file clock buffers
                  groute       a cts.tcl    before                                              placed on VSS rail stacks in
                               change       ECO                                                 cts.tcl; the tree came out otherwise
                                                                                                (late spread 115.7 ps after the
                                                                                                clock ECO against 92.2), and the
                                                                                                ECO's hold phase stopped at -8.7 ps
                                                                                                FF; dropped
R98    vpu        clock ECO,   684163b,     +12.7   0         +13.0 SS,  n/a      0             R94's repaired route: routed clock
                  ECO, final   2993002                        +10.6 TT,                         ECO 859 s (5 leaves fed earlier, 63
                                                              +10.3 FF                          delay cells, 5 register file clock
                                                                                                buffers on VSS rail stacks; late
                                                                                                spread 117.4 to 107.1 ps at SS);
                                                                                                slew and hold ECO 823 s (4
                                                                                                endpoints); 5,668.1, 40,233 cells
=====  =========  ===========  ===========  ======  ========  =========  =======  ============  ====================================

The function runs of the sign-off command are listed next, with the commit of the sources they read.

=====  =========  ====================================  ===========  ==================================================
Run    Level      Checks                                Commit       Result
=====  =========  ====================================  ===========  ==================================================
R1     vpu        lock, design, bench                   3d1a8dc      bench 16 of 16 items; fma_per_cycle 7.96,
                                                                     store_latency_cycles 11 (design failed on a
                                                                     missing macro entry, fixed in 2006a25)
R2     vpu        lock, design, bench, mutants,         2006a25      mutants 24 of 30 (80%, bar 85%), control 18 of 20;
                  coverage                                           lines 100%, branches 99.7%
R3     vpu_slice  lock, design, bench, mutants          f887813      bench 15 of 15 items, mutants pass both bars
R5     both       --early (slice on 3_place.odb, top    f887813      PARTIAL, no failure: sdc, constrained,
                  on 1_synth.v)                                      exceptions, taps
R8     vpu        lock, design, bench, coverage,        bea512e      pass: mutants 29 of 30 (96.7%), control 18 of 20;
                  mutants                                            lines 100%, branches 99.7%; rtl_simulation_s 5.6
R8     vpu_slice  lock, design, bench, coverage,        bea512e      pass: survivors 6, 20, 98 and 107 remain, each
                  mutants                                            explained in the specification's known weaknesses
R10    both       make ci on a fresh clone, empty HOME  7823e87      pass (exit 0) in 39 minutes on a loaded machine
R12    vpu        lock, design, bench, coverage,        3976833      pass: mutants 29 of 30, control 18 of 20; lines
                  mutants                                            100%, branches 99.7%; fma_per_cycle 7.96,
                                                                     store_latency_cycles 11
R13    vpu        lock, design, bench, coverage,        a510909      pass: mutants 30 of 30, control 18 of 20 (survivors
                  mutants                                            95 and 100, see the specification's known
                                                                     weaknesses)
R18    both       make ci on a fresh clone, empty HOME  c12c4aa      pass (exit 0) in 29 minutes, niced beside two
                                                                     detailed routes
R23    both       make ci on a fresh clone, empty HOME  1d15464      pass (exit 0) in 37 minutes, niced beside two
                                                                     detailed routes
R33    vpu_slice  full run (R25's final database,       e3e5e6b      FAIL: gatesim 0 of 24, routing (2 markers); power
                  GDS and views)                                     and ir stopped on the workload's name
R34    vpu_slice  gatesim, with a simulation-only       uncommitted  PASS 24 of 24 (probe of the lockstep guard)
                  guard on the top's lockstep checks
R35    vpu_slice  full run, --record                    0b58e40      FAIL: gatesim 0 of 24, routing (2 markers); 25
                                                                     checks pass; setup +105.0 ps, hold +8.5 ps, IR
                                                                     0.42%, 37.9 mW; figures in runs/signoff.csv
R36    both       make ci on a fresh clone, empty HOME  0b58e40      pass (exit 0) in 34 minutes, niced beside the
                                                                     top's detailed route and a sign-off run
R38    vpu        full run (R32's final database and    e12b1f3      see runs/full_pass.rst, section 11
                  GDS)
R40    vpu        structure, crossings                  dc5f9fa      PASS: 7 of 7 and 6 of 6 items, with the unread
                                                                     inputs and crossings listed
R47    vpu        lock, design, bench                   46cb6c3      pass: bench 16 of 16 items with the lockstep guard
R51    vpu        lock, design, coverage, mutants       31f86c7      pass: coverage 3 of 3, mutants 2 of 2 items
R51    vpu        clocks, electrical (R50's database)   31f86c7      clocks 14 of 16 (clock slew at TT 127.85 ps),
                                                                     electrical 7 of 13 (slew, 17 pins at SS)
R51    vpu        power, ir (R50's database)            31f86c7      power pass (37.6 mW); ir 2.09% VDD, 1.97% VSS
R53    vpu_slice  full run (R47's database and views)   03e6395      FAIL: gatesim passes 24 of 24 runs and fails only
                                                                     on its stale pending row (dropped since);
                                                                     routing open (2 M4 markers); slack +105.0 /
                                                                     +8.5 ps, ir 0.42%, power 37.9 mW, drc and lvs
                                                                     pass; 38 minutes at -j 6
R54    vpu        power, ir (R50's database, bump       8d02b7f      power pass (189.1 mW, slices at their own run's
                  feed points)                                       37.89 mW); ir 5.34% VDD, 5.29% VSS at the slices
R55    both       make ci on a fresh clone, empty HOME  8d02b7f      pass in 37 minutes, niced beside the top's route
R61    both       make ci on a fresh clone, empty HOME  55e14ea      pass in 30 minutes, niced beside the slice's
                                                                     route_clean
R63    both       make ci on a fresh clone, empty HOME  29941be      pass (exit 0) in about 30 minutes
R64    vpu_slice  full run (R59's database and views)   7291571      OPEN: 27 checks pass, routing fails on the two M4
                                                                     markers at the banks; setup +105.0 ps, hold
                                                                     +8.3 ps, ir 0.42%, power 37.89 mW; 41 minutes
                                                                     at -j 4 beside the top's route
R69    both       make ci on a fresh clone, empty HOME  0520b34      pass (exit 0) in 32 minutes, beside the top's
                                                                     route
R70    vpu        full run (R66's database and GDS)     6c5aa5a      FAIL (drc: 40 V7.M7.EN.1; record: no row);
                                                                     pass: lock, size, design, bench, crossings,
                                                                     equiv, coverage, parasitics, placement, corners,
                                                                     grid, rtl, gatesim 24 of 24, macros, constrained,
                                                                     exceptions, sdc, power, mutants; clocks passes
                                                                     its 16 items (stale pending row); open:
                                                                     electrical (16 slew pins, 0.356 ns), slack (SS
                                                                     setup -7.2 ps, one endpoint), ir (5.34% VDD,
                                                                     5.29% VSS), lvs (2 shorts), routing (3 markers)
R77    vpu        full run (R76's database and GDS)     5aa5ae6      OPEN: 27 checks pass, among them slack (SS setup
                                                                     +3.8 ps, hold +7.0 ps), electrical, routing, lvs
                                                                     and drc (212 of 1,058 windows); open: ir (5.34%
                                                                     VDD, 5.29% VSS, tool item) and levels (slice
                                                                     OPEN); --record wrote the top's row; 29 minutes
R80    vpu_slice  full run (R79's database and views)   ae778fb      PASS: 27 checks pass; setup +133.5 ps, hold +16.0
                                                                     ps, ir 0.42%, power 37.68 mW, clock skew 50.9 ps;
                                                                     803 s at -j 6 (a first run failed routing only on
                                                                     the stale pending row)
R81    both       make ci on a fresh clone, empty HOME  b87db3b      pass (exit 0) in 1,154 s on an empty build
R89    vpu        full run (R87's database and GDS)     9fdd7fe      FAIL: slack (SS setup -3.3 ps at 2 endpoints, hold
                                                                     -16.1 ps SS, -7.6 ps FF at one scan-in) and clocks
                                                                     (port skew 72.6 ps at one store entry register);
                                                                     open: ir (5.31% VDD, 5.27% VSS, tool item, tried
                                                                     again with sign-off 1.6d); 25 pass, among them
                                                                     levels, drc (212 of 1,058 windows), lvs, routing,
                                                                     electrical; 1,033 s at -j 12
R93    vpu        timing, clocks, electrical, ir,       f7dca05      --only, on R92's database: slack open (hold -4.1
                  power                                              ps SS, -4.8 ps TT, -3.9 ps FF at one scan link),
                                                                     electrical fails (wire16640/A 392.8 ps against
                                                                     320 at SS), clocks fails only on its stale pending
                                                                     row, ir open (tool item), power passes
R96    vpu        full run (R94's database and GDS)     f7dca05      OPEN: 28 checks pass, among them slack (SS setup
                                                                     +12.7 ps, hold +10.1 ps), clocks, electrical,
                                                                     drc, lvs, routing and levels; open: ir (5.31%
                                                                     VDD, 5.27% VSS, tool item); 188.16 mW; --record
                                                                     wrote the top's row
R99    vpu        full run (R98's database and GDS)     2993002      OPEN: 28 checks pass, among them slack (SS setup
                                                                     +12.7 ps, hold +10.3 ps), clocks, electrical, drc,
                                                                     lvs, routing and levels; open: ir (5.31% VDD,
                                                                     5.27% VSS, tool item); 188.2 mW; --record wrote
                                                                     the top's row (a first run on the ECO's first form
                                                                     stopped in the netlist readers on a net named
                                                                     after a cell, and was stopped)
=====  =========  ====================================  ===========  ==================================================

The project's own checks (scripts/) were run as listed below.

=====  ==================  ============================================  ===========================================
Run    Check               Input                                         Result
=====  ==================  ============================================  ===========================================
R7     check-fourstate     RTL in Icarus, X start                        pass, 2572 samples, 0 unknown
R7     check-vt            both synthesised netlists                     pass, SLVT 10.1% slice, 10.3% top, 10.2%
R7     check-scan          slice 3_place.odb netlist                     pass, 4 chains of 1661 to 1662 flops
R7     check-util          both 2_floorplan.odb                          pass, slice 52.0% padded, 1:1.59, block
                                                                         1.99:1
R7     check-rules         slice 5_groute.odb                            fail, no detailed routing yet
R7     check-ir            sign-off reports of both levels               fail, no full sign-off run yet
R7     each "-bad" target  a deliberately broken input                   each check failed as intended
R20    check-scan (vpu)    top 5_groute.odb, slice 5_groute.odb          fail, the top's netlist does not compile
                                                                         (clock_delayN used for a buffer and a net)
R37    check-rules         slice 6_final.odb (R25)                       fail: 0 unpadded pin-dense cells, 0 shapes on
                                                                         673 reserved M6 tracks, 173 clock-trunk
                                                                         segments below M5
R37    check-scan          slice 6_final.odb netlist (R25)               pass, 4 chains of 1661 to 1662 flops, 6719
                                                                         bits
R39    check-rules         top 6_final.odb (R32)                         fail: 0 unpadded pin-dense cells, 0 shapes on
                                                                         1,774 reserved M7 tracks, 639 clock-trunk
                                                                         segments below M6
R54    check-power-        build/vpu/power_sources.txt and the TOML      pass; its "-bad" target failed on a moved
       sources                                                           bump, as intended
R56    check-ir            sign-off reports R53 (slice) and R54 (top)    fail: 5.76% VDD, 5.71% VSS (limit 3%)
R57    check-flat-timing   top 6_final (R50) with the slice of R47       fail: SS setup -1.7 ps, FF hold -4.3 ps, one
                                                                         endpoint each; TT passes
R57    check-skew          top 6_final (R50) with the slice of R47       fail: 154.8 ps at SS, 117.8 ps at FF (limit
                                                                         100); the top's registers spread 152.2 ps
R57    check-scan          slice 6_final.odb netlist (R47)               pass, 4 chains of 1661 to 1662 flops, 6719
                                                                         bits
R57    check-scan (vpu)    top 6_final.odb (R50), slice 6_final.odb      pass, 20 chains of 76 to 1833 flops, 41507
                           (R47)                                         bits
R57    check-rules         slice 6_final.odb (R47)                       fail: 0 / 0 / 173 clock-trunk segments below
                                                                         M5
R65    check-scan          slice 6_final.odb netlist (R59)               pass, 4 chains of 1661 to 1662 flops, 6719
                                                                         bits; its "-bad" target failed as intended
R65    check-rules         slice 6_final.odb (R59)                       fail: 0 / 0 / 183 clock-trunk segments below
                                                                         M5 on 209 trunk nets
R65    check-fourstate,    RTL (Icarus); both 1_synth.v; both            pass: 2572 samples, 0 unknown; SLVT 10.1%
       check-vt,           2_floorplan.odb (slice R59, top of this       slice, 10.2% top and overall; slice 52.0%
       check-util          pass)                                         padded, 1:1.59, block 1.99:1; each "-bad"
                                                                         target failed as intended
R65    check-power-        build/vpu/power_sources.txt (R66) and the     pass; its "-bad" target failed on a moved
       sources             TOML                                          bump, as intended
R68    check-ir-top        copy of R66's 3_place.odb, POWER=sta          development run, FAIL by design: VDD 1.23%,
                           (OpenSTA power, not sign-off's)               VSS 1.79% (limit 1.5%), 1.65% and 2.20% with
                                                                         the slice's; "-bad" failed at 83% as
                                                                         intended
R71    check-rules         top 6_final.odb (R66)                         fail: 0 / 0 / 743 clock-trunk segments below
                                                                         M6 on 292 trunk nets
R71    check-flat-timing   top 6_final (R66) with the slice of R59       fail: SS func setup -13.3 ps at one endpoint;
                                                                         the other five sessions pass (FF hold +7.5 ps)
R71    check-skew          top 6_final (R66) with the slice of R59       fail: 166.6 ps at SS, 113.9 ps at FF (limit
                                                                         100); slices 77.0 ps each
R71    check-ir-top        top 6_final.odb (R66), power of R70           fail: VDD 3.15%, VSS 3.49% at the load
                                                                         staging register files' M4 pins (limit 1.5%);
                                                                         3.57% and 3.91% with the slice's (limit 3%)
R71    check-scan (vpu)    top 6_final.odb (R66), slice 6_final.odb      pass, 20 chains of 76 to 1833 flops, 41507
                           (R59)                                         bits (Icarus, 62 minutes)
R73    check-ir-top        copies of R66's 6_final.odb, power of R70,    development runs, FAIL by design: register
                           M7's resistance scaled by 1/4 and 1/100,      files 2.38% / 2.72% and 2.00% / 2.11%
                           M8 and M9's by 2/3 (with M7's by 1/8 too)     (VDD / VSS), cells 0.95% / 1.19% at 1/100;
                                                                         2.91% / 3.12% and 2.00% / 2.22%
R78    check-flat-timing   top 6_final (R76) with the slice of R59       pass in all six sessions: SS func setup
                                                                         +3.8 ps, FF hold +7.5 ps
R78    check-skew          top 6_final (R76) with the slice of R59       fail: 166.8 ps at SS, 114.0 ps at FF (limit
                                                                         100)
R78    check-rules         top 6_final.odb (R76)                         fail: 0 / 0 / 742 clock-trunk segments below
                                                                         M6 on 292 trunk nets
R78    check-ir-top        top 6_final.odb (R76), power of R77           fail: VDD 3.15%, VSS 3.49% at the register
                                                                         files' M4 pins, as on R66 (R71)
R84    check-scan          slice 6_final.odb netlist (R79)               pass, 4 chains of 1661 to 1662 flops, 6719
                                                                         bits
R84    check-rules         slice 6_final.odb (R79)                       fail: 0 / 0 / 135 clock-trunk segments
                                                                         below M5 on 191 trunk nets
R86    check-ir-top        development copy, register files at           development runs, FAIL by design: worst
                           6.4 mW, OpenSTA power, provisional            register file 22.16 / 24.91 mV (VDD / VSS)
                           placement with old and new grid               on the old grid, 7.81 / 10.14 mV (1.12% /
                                                                         1.45%) on the new
R90    check-ir-top        top 6_final.odb (R87), power of R89           fail: VDD 1.07% (pass), VSS 1.64% at the
                                                                         queue macro's clock driver (limit 1.5%);
                                                                         register files 1.04% / 1.37%; 1.49% / 2.05%
                                                                         with the slice's (limit 3%)
R90    check-skew          top 6_final (R87) with the slice of R79       fail: 120.9 ps at SS, 96.3 ps at FF (limit
                                                                         100); each slice 54.9 ps
R90    check-rules         top 6_final.odb (R87)                         fail: 0 / 0 / 621 clock-trunk segments
                                                                         below M6 on 347 trunk nets
R97    check-flat-timing   top 6_final (R94) with the slice of R79       pass in all six sessions: SS func setup
                                                                         +12.7 ps, hold +12.4 ps; FF hold +10.5 ps
R97    check-skew          top 6_final (R94) with the slice of R79       fail: 117.4 ps late and 103.6 ps early at
                                                                         SS, 105.3 ps late at FF (limit 100), from
                                                                         the top's registers (420.4 to 537.8 ps)
R97    check-ir-top        top 6_final.odb (R94), power of R96           fail: VDD 1.07% (pass), VSS 1.64% at the
                                                                         queue macro's clock driver (limit 1.5%)
R97    check-rules         top 6_final.odb (R94)                         fail: 0 / 0 / 663 clock-trunk segments
                                                                         below M6 on 355 trunk nets
R97    check-scan (vpu)    top 6_final.odb (R94), slice 6_final.odb      pass, 20 chains of 76 to 1833 flops, 41507
                           (R79)                                         bits (Icarus)
R100   check-ir-top        top 6_final.odb (R98), power of R99           pass: VDD 1.04% at the queue macro's pins,
                                                                         VSS 1.37% at slice 2's staging macro's pins
                                                                         (limit 1.5%); 1.46% / 1.79% with the
                                                                         slice's (limit 3%)
R100   check-skew          top 6_final (R98) with the slice of R79       fail: 107.1 ps late, 90.2 ps early at SS
                                                                         (limit 100); pass at FF, 90.3 ps late
R100   check-flat-timing   top 6_final (R98) with the slice of R79       pass in all six sessions: SS func setup
                                                                         +12.7 ps, hold +13.0 ps; FF hold +10.3 ps
R100   check-rules         top 6_final.odb (R98)                         fail: 0 / 0 / 727 clock-trunk segments
                                                                         below M6 on 418 trunk nets
=====  ==================  ============================================  ===========================================

2. Records
==========

* Slice trial placement through global route (R4): slice_trial.rst
* Top trial floorplan through the clock tree (R6): top_trial.rst
* Slice rebuilt with port buffers and two-corner repair, into detailed routing (R9, R11): slice_route.rst
* Top global route without overflow (R14, R15): top_groute.rst
* First full pass, detailed routes of both levels, the slice to GDS and sign-off, the top's first detailed route
  (R16, R17, R19, R21, R22, R24 to R37): full_pass.rst
* Top placement without band regions, port registers, apb_clk, the scan pin plan, both levels rebuilt and the top's
  second detailed route (R41 to R51), the slice's full sign-off, the top's feed points and full route (R52 to R56),
  rail stacks and split clock leaves (R58 to R63), the top's full detailed route on the final views, the clock ECO
  trial and the own IR check (R64 to R69), the top's route to GDS and its full sign-off (R66, R70, R71), the route
  repair, IR and clock trials on the routed top (R72 to R76), the rebuild from an empty build with the slice signed
  off (R79 to R91), and the routed top's stages to its sign-off (R92 to R100): top_closure.rst
