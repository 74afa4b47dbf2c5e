===========================================
Slice trial: synthesis through global route
===========================================

1. What was run
===============

The slice was synthesised from the RTL of commit 2006a25 with the flow of commit f887813 and taken through
floorplan, global placement with scan stitching, detailed placement with repair, clock tree and global route at 8
threads. Timing is at SS with 5% OCV, 10% on the banks (typical view only) and 35 ps setup uncertainty.

2. Results
==========

Synthesis gave 40,867 cells (6,645 flops) for LANES = 2 and 30,208 for LANES = 1, against the planned 26,000. The
slice's outline was therefore sized from the measured area: a core of 106.2 x 170.1 um (1:1.60) at 52.3% padded
utilisation, larger than the design value of 90 x 145 um in the specification (section 8). The block outline follows from it at RTL freeze.

The stage figures are listed below.

===========  ===========  =========  ========  ===========  =========
Stage        Run time     WNS (ps)   Hold      Overflow     Util.
===========  ===========  =========  ========  ===========  =========
synthesis    112 s        n/a        n/a       n/a          n/a
place        271 + 86 s   0 (+184)   n/a       n/a          50%
cts          77 s         0          +20 SS    n/a          52%
groute       599 s        0 (+89)    +19 SS    0            52%
===========  ===========  =========  ========  ===========  =========

The worst paths at placement and after global route all start at the reduction's accumulator registers and end in
the first stage of the accumulate adder, which is the four-cycle loop named as a known critical path. The report
lines after global route read::

  Startpoint: reduction.element_accumulator[1]$_DFFE_PP_
  Endpoint: reduction.lane[1].adder.stage1_larger[6]$_DFF_P_
  88   80.6   92.0   51.1  459.5 v place4147/Y (BUFx10_ASAP7_75t_L)
  worst slack min 19.18

Earlier RTL (before commit 3d1a8dc) was limited by the collector's head register fanning out to the lane operand and
store word registers (+130 ps); registering the issue decision removed that path from the top of the list.

3. Notes
========

* Hold was repaired at SS only in this run; the fast corner had not been loaded.
* The flow's own IR estimate (default activity, 61 mW) read 0.58% on VDD and 0.56% on VSS; it is not the sign-off
  figure.
* The lane[1] flops sit between the banks rather than south of them, since no placement region was used.
* Setup skew after the tree is about 250 ps, mostly because clock gates are clocked early.
* The floorplan check passed on the placed slice and failed, as intended, on a copy with one bank flipped.
