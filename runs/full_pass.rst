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

5. Not reached
==============

Neither level has a GDS or a full sign-off run from this pass. The slice's views, flat timing, skew and the rule
report on routed databases wait for the slice's next detailed route.
