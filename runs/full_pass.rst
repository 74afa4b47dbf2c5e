==============================================
First full pass: detailed routes of both levels
==============================================

1. What was run
===============

After the top's global route converged (R15), both levels went into detailed routing side by side: the slice at 8
threads from its global-routed database of R9 (R16, flow of commit 17a94ea), and the top at 6 threads from R15 with
the provisional slice views (R17, then R19). The slice and the top were to continue to extraction, the final
database, GDS and views, and then to a full `signoff run` each.

2. Slice (R16)
==============

The route repeated R11 closely::

  [INFO DRT-0199]   Number of violations = 18232.     (pass 0)
  [INFO DRT-0199]   Number of violations = 3241.      (pass 1, 40 minutes)
  [INFO DRT-0199]   Number of violations = 2588.      (pass 2)
  [INFO DRT-0199]   Number of violations = 4.         (pass 4)

It ended after 137 minutes with the same two M4 spacing markers between a bank and its neighbour's first read-data net.
The summary was written in full::

  router markers         2
  antenna violations     0
  unrouted nets          0
  signal wire um         313814
  vias                   570207

route.tcl had written 6_1_route.odb before the summary, but the script then stopped with ``invalid command name
"0]"`` at a line past its end: the file had been edited during the run (to add ROUTE_ITERATIONS), and OpenROAD reads
a script as it runs it. make then deleted the database as the target of a failed recipe. The Makefile now keeps the
route databases on error (.PRECIOUS). No flow script may be edited while a stage that runs it is in progress.

3. Top (R17, R19)
=================

R17 routed with the full 32 passes. Pass 0 took 54 minutes and left 39,774 markers::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    670      0    281      0     66      0     74      0
  EOL                  0   1221      0    651      0    417      0     73      0     34      0      8
  Metal Spacing       61    808      0   1332      0   5647      0    308      0   5162      0    249
  Recheck              5   1961      0   1609      0    561      0     99      0     47      0      4
  Short                0   3757    203   1897     59    948     18    169     12    402      4     16
  eolKeepOut           0   5337      0   2384      0   2556      0    438      0    193      0     33

Pass 1 would not have ended in the time left, so R17 was stopped 10% into it, and R19 was started with
ROUTE_ITERATIONS=1, which ends the router after pass 1, to reach a database that sign-off could read.

The cause of the M4 and M6 spacing markers, which the slice does not show, has not been found. The first suspect was
the grid: the bands' M2 rails are joined straight to the M7 stripes, and the top's floorplan database holds 20,182
such stacks (as many VIA23, VIA34, via5_6 and via6_7 cuts on the supply nets), each with a pad on M3, M4, M5 and M6.
A test route from the same global-routed database with those 101,382 cuts taken off (R24, pass 0 only, not a flow
stage) was compared with R17 as pass 0 went on::

  progress   R17 markers   R24 markers (stacks removed)
  20%        8,602         8,255
  30%        9,311         8,948
  50%        18,243        17,384
  60%        19,047        18,175
  70%        26,819        25,138
  80%        27,326        25,550

The stacks account for about 4 to 5% of the markers, so they are not the main cause. The markers come in
steps at certain points of the pass, which fits a few dense areas rather than a spread cause; the band clusters after
5,418 hold buffers are the next suspect, and the next top run should read the router's marker map before the full
route.

4. Slice global route with new adjustments (R21, R22)
=====================================================

The slice's markers were mostly spacing on M2 and M3, where global route had put most of the wiring. The global route
was run again from the clock-tree database with layer adjustments of 0.5 on M2, 0.4 on M3 and 0.15 on M4 to M6 (R21),
and judged before any detailed route:

======  ==================  ==================
Layer   Demand, flat 0.25   Demand, R21
======  ==================  ==================
M2      149,142             110,073
M3      255,340             207,103
M4      62,322              91,715
M5      69,180              107,383
M6      7,986               10,668
======  ==================  ==================

Overflow stayed zero, the wire length fell from 412,066 to 399,638 um, and after repair setup is met at SS with hold
at +19.8 ps (SS and FF loaded together), with 85 buffers added. The slice's detailed route was started from it at
8 threads (R22). Pass 0 reached 60% in 13.3 minutes with 5,499 markers, against 15.5 minutes and 6,590 markers in
R11, and 80% with 8,446 against 9,949. Pass 0 ended after 33 minutes with 15,613 markers (18,232 in R11), and pass 1
reached 50% with 11,287 (13,548 in R11) when the runs were stopped.

5. Slice to GDS (R25)
=====================

The slice's detailed route was run again from the global route of R21 (make slice, 8 threads, flow of commit
b244e73). It converged as before, to the same two M4 spacing markers between a bank macro and its neighbour's first
read-data net, and wrote its database after 143 minutes::

  pass     0       1      2      3    4    6 ... 32
  markers  15,613  2,637  1,953  53   7    2

  router markers         2
  antenna violations     0
  unrouted nets          0
  signal wire um         304687
  vias                   547965

route_clean.tcl then rerouted the two nets, and the router stopped 7 minutes into that round with DRT-1231 on the
scan-enable pin of a collector flop whose net the round had not touched. The stage now ends with status 3 when a
clean round is stopped, and flow/route_clean.sh runs it again without clean rounds, so that the route is taken as it
stands (commit e3e5e6b). With that, the slice went on to its final database, GDS and the three timing views, each
written in a session of its own. Timing on extracted parasitics, both corners loaded (6_final_timing.txt)::

  corner check       ws ps     tns ps
  ss     setup       105.0        0.0
  ss     hold         22.4        0.0
  ff     setup       540.2        0.0
  ff     hold         10.0        0.0

The final database holds 50,932 cells (7,072.7 um2, 55.0% of the core with the banks and taps) and 273,106 fill
cells. The ECO stage found setup and hold met at SS and FF and changed nothing. The routed slice is
runs/vpu_slice_route.png.

6. Top: where the first pass leaves its markers (R26)
=====================================================

The top's global route of R15 was routed again for pass 0 alone, with the router's marker report (a scratch script,
not a flow stage, 6 threads). The report holds 35,266 markers, and marker_map counts them by region::

  24,853  north band        9,069 on M2, 5,961 on M3, 5,450 on M4, 2,194 on M6
  10,038  south band        3,000 on M4, 2,970 on M2, 2,231 on M6, 1,379 on M3
     375  within 1.5 um of a slice edge
       0  over the slices or in the channels

The densest 20 um squares are in the north band's middle: 7,989 markers in x 180-200, y 200-220 um, then 3,185 and
2,366 beside it, and three squares of about 1,100 each in the south band's middle. The 20 um square with 7,989 holds
the scoreboard: 467 of its flops, 414 HB4xp67 and 400 BUFx2 hold buffers, 1,284 AND2x2 and 765 XNOR2 and XOR2 cells.
Its densest 10 um bin holds 90% of the bin's area in cells after the global route, and 98% right after global
placement, although the placement density is 0.55: the placer stops at an overflow of 10%, and that overflow lies in
the dispatch region's comparators. Of the 3,899 M6 spacing markers, 3,776 name VDD or VSS beside a signal net; the
ones read lie at the x of an M7 stripe and are 54 nm wide, the width of a VIA67 pad, so they are signal wires that
pass the grid's M2-to-M7 stacks in the bands.

Of the 5,418 hold buffers, 1,286 sit on the load staging's port registers (load_data has a minimum input delay of 0
against the mean clock arrival) and about 3,500 on the store staging's entries in the south band (the slices' store
data against south-band registers clocked 22 ps after the slices' own).

7. Top: global placement padding (R27, R28, R30)
================================================

Global placement was tried with four settings on the top's floorplan database of R15 (R27, scratch, 3 threads each),
judged by the densest 10 um bin after global placement and by the placer's wire length:

========================================  ===============  ===========================
Setting                                   Densest bin      HPWL (placer's units)
========================================  ===============  ===========================
as in R15 (density 0.55, overflow 0.10)   98%              275.6 M
overflow 0.03                             90%              275.5 M
padding 2 sites a side                    77%              286.9 M
routability-driven                        98%              276.3 M
padding 4 sites a side, overflow 0.05     68%              289.0 M
========================================  ===============  ===========================

The last was taken into the flow (R28) together with new provisional views from the slice's global route of R21.
Global route then missed setup by 152.7 ps on scan_out[14]: the resizer's buffer removal had taken two of the four
repeaters on slice 3's scan output, and the buffers that repair put back ran 341 um west, 103 um east and 88 um west.
The repeaters are now built before global placement, fixed while it runs, and held from the resizer (R29, R30,
commit e3e5e6b); R29, with the repeaters held but built after global placement, still had 270 ps west of the last
repeater from two buffers that global placement's own resizer had put on the bare run.

With the repeaters fixed and the padding (R30), the tree met setup within 6.8 ps, but the global route missed setup
by 115.6 ps before repair and 28.5 ps after it, and its incremental pass after repair ended in overflow (GRT-0116).
The padding was taken out again, so the scoreboard cluster stands as in R15.

8. Top with the slice's final views (R31, R32)
==============================================

The top was rebuilt from its floorplan with the views of the routed slice (R25) and commit e3e5e6b (R31). After the
global route, one corner a session (5_groute_corner_*.rpt): SS setup +8.2 ps, SS hold +40.1 ps, FF setup +165.6 ps,
FF hold +11.1 ps, overflow 0, 5,339 hold buffers at the tree. The tree balance (4_cts_balance.txt): top registers
411.3 ps, slice registers 401.1 ps, south registers 423.8 ps.

The detailed route (R32) was started with ROUTE_ITERATIONS=1, which ends the router after pass 1, at 8 threads, to
reach a database and a GDS that sign-off can read in this pass; the flow's default is 32 passes.

9. Slice sign-off (R33, R34, R35)
=================================

The first full `signoff run` of the slice (R33, -j 8) stopped power and ir with an error, since the configuration
named the workload "test=workload" while design.json's run is "+test=workload +min_fma_per_cycle=6.0"; both
configurations now name it in full (commit 0b58e40). The second (R35, -j 6, --record) ran every check::

  FAIL  gatesim      0 of 24 items passed
        fail synth/test=workload,min_fma_per_cycle=6.0 | fails from seed2, seed3: %Error: vpu.sv:235:
             Assertion failed in vpu_tb.dut: 'assert' failed.
  FAIL  routing      5 of 6 items passed
        fail rules/Metal_Spacing/M4: 2 ... bank[0].memory.read_data[0] and inst:bank[1].memory.wide.macro at
             17.788 108.792 um, bank[2].memory.read_data[0] and inst:bank[3].memory.wide.macro at 90.590 108.792 um
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 40 of the die's 198 windows; --seed draws others
  PASS  lvs          7 of 7 items passed
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
  PASS  slack        36 of 36 items passed
  SIGNOFF FAIL vpu_slice (not signed off): 25 passed; failed: gatesim, routing

Its figures (runs/signoff.csv, written by --record): setup slack 105.0 ps, hold slack 8.5 ps, 27,496 timed endpoints,
cell area 7,072.7 um2, wire 304,687 um, power 37.9 mW at the typical corner (macros 21.2 mW), IR drop 0.42% (2.9 mV).

The gate-level failure is the top RTL's lockstep check (rtl/top/vpu.sv), which the slice's bench runs around the four
slice netlists. From a random or all-ones start, the top's reset_n is arbitrary until the first clock edge, and the
check, guarded only by reset_n, reads the slices' arbitrary state at that edge (the failure is at 1000 ps, the first
edge). A guard that arms the check once reset_n has been low at an edge, under `ifndef SYNTHESIS, passed all 24 items
in a gatesim-only run with the edit left uncommitted (R34). It is not committed: Yosys defines SYNTHESIS and then
sees none of the block, but the top's present netlist holds some logic of the ignored assertions, and without it ABC
maps the top differently (26,118 cells against 26,147, a different netlist), so the edit needs the top's next
rebuild from synthesis. The layout of this pass keeps the netlist of commit 3976833.

10. Top to a first GDS (R32)
============================

The top's detailed route from R31 ran two passes (ROUTE_ITERATIONS=1) at 8 threads in 114 minutes, beside the
slice's sign-off runs and make ci::

  pass 0   43,499 markers   53 minutes
  pass 1   23,215 markers   58 minutes

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    506      0    362      0     52      0     46      0
  EOL                  0    536      0    488      0    390      0    121      0     25      0     19
  Metal Spacing       50    357      0    873      0   3151      0    271      0   3624      0     19
  Recheck              4    189      0    129      0     13      0      0      0      0      0      0
  Short                0   1577    136   1552     24    921     24    384      9    314     10     28
  eolKeepOut           0   2151      0   1672      0   2210      0    748      0    164      0     66

  router markers         23215
  antenna violations     0
  unrouted nets          0
  signal wire um         389940
  vias                   492779

Pass 1 cleared half of the markers elsewhere but not in the scoreboard's square: by marker_map, 7,883 of the 23,215
lie in x 180-200, y 200-220 um (7,989 after pass 0 in R26), and 18,490 in the north band. route_clean left the nets
as they were (more than 200 markers), and the stage went on to the final database and a GDS with the slice's GDS
merged (6_final.gds), so that sign-off can read the top. runs/vpu_route.png is the final database's picture (cells
and fill; the picture script draws no wires).

Timing on the extracted, unfinished route, both corners loaded (6_final_timing.txt)::

  corner check       ws ps     tns ps
  ss     setup      -175.1    -2126.0
  ss     hold         23.6        0.0
  ff     setup       108.6        0.0
  ff     hold         -4.9     -109.3

The worst setup paths run from the issue and store-control registers through wire buffers whose outputs show 170 to
270 ps for 1 to 2 fF of pin load, so their delay is in the wires that the unfinished route left; at global route the
same design met setup by 8.2 ps (R31). The final database holds 38,353 cells (5,298.1 um2) and 575,705 fill cells.

11. Top sign-off and the checks across the hierarchy (R38, R39)
===============================================================

The top's first full `signoff run` (R38, -j 8) was started on the final database and GDS of R32, and the project's
own checks on both final databases beside it (R39). The rule report on the top finds 0 unpadded pin-dense cells of
8,838, 0 shapes on the 1,774 reserved M7 tracks, and 639 clock-trunk segments below M6 on 197 trunk nets (M4 and M5
pieces beside the band trees' buffers). The first items of R38 to fail are configuration gaps of the top, which no
earlier run reached:

* structure: 37 unread inputs not listed under [[allow]] (apb_paddr[1:0], apb_pprot, apb_pstrb and upper apb_pwdata
  bits, which the register map does not use);
* crossings: 204 crossings between apb_clk and clk with no [[crossing]] entry (the enable, request and acknowledge
  synchronisers, both reset synchronisers, and the read-data hold register that the request handshake guards).

Both are listed now in signoff/vpu.toml, each with the interface's reason: the unread inputs (and load_tag[4:0],
the vd bits that the pool does not need), and the crossings as synchronisers, reset synchronisers and two qualified
transfers of the read handshake. With them, structure (7 of 7) and crossings (6 of 6) pass on R32's netlist (R40,
--only structure,crossings).

The checks of R38 that had ended when this section was written (about 20 minutes into the run)::

  PASS  lock, size, placement, equiv, bench, design, coverage, rtl, grid, parasitics, corners, power, macros,
        constrained, exceptions, sdc
  PASS  gatesim      24 of 24 items (the top's netlists, where the RTL's lockstep check does not exist)
  FAIL  structure    5 of 6    37 unread inputs not listed (listed since, R40)
  FAIL  crossings    1 of 2    204 unlisted crossings (listed since, R40)
  FAIL  electrical   6 of 13   slew: 182 pins over at SS, worst 0.948 ns at _37383_/D (at most 0.32);
                               port_buffers: apb_clk meets logic with no buffer
  FAIL  slack        33 of 36  setup/func/SS -175.1 ps, 79 of 12,293 endpoints (store_credits, as in R32);
                               hold/func/FF and hold/shift/FF -7.3 ps, 102 endpoints, u_slice3/store_word_data[58]
                               to g_store[3]'s entry 2
  FAIL  clocks       10 of 16  apb_clk drives 76 registers with no tree; port_skew/SS/clk 95.6 ps (at most
                               62.5), 206 of 729 port registers over, at the load staging's port registers;
                               clock slew at TT 197 ps on apb_prdata's registers (at most 60)
  FAIL  lvs          6 of 7    293 shorts, VDD to VSS among them: the unfinished route's shorts
  FAIL  ir           0 of 2    VDD 4.43% (31 mV) at u_slice2, VSS 4.36% at u_slice3 (at most 1.5%), each slice
                               counted at its own 37.9 mW

The unfinished route explains the slew, setup, hold and shorts. Three findings stand apart from it and are new:
apb_clk has no clock tree (the top's cts.tcl builds the tree of clk only), the load staging's port registers spread
95.6 ps around their mean at SS against the 62.5 ps that the port budgets allow, and the top's grid drops 4.4%
into the slices, whose supply reaches them only through the M7 stripes' vias onto their M6 pins.

The rest of R38 (routing, drc, mutants) and of R39 had not ended when this section was written.
