=====================================================
Slice rebuild with port buffers, into detailed routing
=====================================================

1. What was run
===============

The slice was rebuilt from placement with the flow of commit 3dea21c and the RTL of commit bea512e, at 8 threads:
port buffers at placement, a buffer tree on scan_en, repair with the SS and FF corners loaded from the clock tree on
with a 20 ps hold margin, global route, then detailed routing on M2 to M6 (M1 for pin access only) with the reserved M6
tracks obstructed.

2. Why the rebuild
==================

The placed slice of run R4 had no port buffers, and scan_en drove 6,679 flops directly: 8.8 pF and a 41 ns slew
against a 320 ps limit, which the sign-off slew, capacitance and port-buffer checks would fail. scan_en is held by case
analysis in both modes, so the flow's buffering passed it over. Hold had also been repaired at SS only, and the global-
routed database was 8 ps short of hold at FF on the bank inputs.

3. Results
==========

The figures on global-route parasitics, with both corners loaded, are listed below.

======  ==========  ==========  =========
Corner  Setup WNS   Setup TNS   Hold WNS
======  ==========  ==========  =========
SS      +94.3 ps    0           +35.3 ps
FF      +567.7 ps   0           +19.3 ps
======  ==========  ==========  =========

Hold repair added 4,782 buffers at the clock tree (2,134 in R4) and 638 at global route. The slice holds 51,236
cells without fill and taps, 7,114 um2 of cell area, at 55.3% utilisation of the 106.2 x 170.1 um core.

Detailed routing was much slower than the 20 to 40 minutes expected. The router's own lines read::

  [INFO DRT-0199]   Number of violations = 18236.     (pass 0, 35.6 minutes)
  [INFO DRT-0199]   Number of violations = 3269.      (pass 1, 47 minutes)

The markers after pass 1 are mostly spacing: M3 metal spacing 922, M2 end-of-line keep-out 783, M1 spacing 217. The
router was ended early in pass 2, 88 minutes in, when the shell that had started it closed, so no routed database was
written. Global route had left M3 at 49% and M2 at 38% of their resources against 15 to 17% on M4 and M5, which fits
the spacing markers on M2 and M3. Placing the filler cells after routing, as the stock flow does, and a higher M2 and
M3 adjustment in global route, so that more wiring moves to M4 and M5, are the changes to judge at global route before
the next run, which needs about 90 minutes of detailed routing at this rate.

4. Not run
==========

Post-route extraction and timing, the ECO stage, GDS, views and any full sign-off run of the slice.
