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

4. Second detailed route (R11)
==============================

The same global-routed database was routed again with the flow of commit 623ba52, which places the filler cells after
routing. Pass 0 took 31 minutes and left 18,232 markers, as before, so the fill had not slowed the router. The passes
then converged::

  [INFO DRT-0199]   Number of violations = 18232.     (pass 0, 31 minutes)
  [INFO DRT-0199]   Number of violations = 3241.      (pass 1, 40 minutes)
  [INFO DRT-0199]   Number of violations = 2588.      (pass 2, 29 minutes)
  [INFO DRT-0199]   Number of violations = 41.        (pass 3)
  [INFO DRT-0199]   Number of violations = 2.         (pass 5 to pass 31)

The two markers left are M4 metal spacing between a bank and its neighbour's first read-data net, one in each bank
stack::

  violation type: Metal Spacing
    srcs: inst:bank\[1\].memory.wide.macro net:bank\[0\].memory.read_data\[0\]
    bbox = (17.7760, 108.7680) - (17.8000, 108.8160) on Layer M4

After fill, the route summary stopped the script (``expected integer but got "_8008fc4f75550000_p_uint64_t"``): this
OpenROAD returns dbWire::getLength as a pointer. The database was only written after the summary, so the route of
116 minutes was lost. The flow of commit 17a94ea writes the database straight after routing and fill, takes the wire
length from the router's log, and routes the nets under the last markers again in a stage of its own.

5. Not run
==========

Post-route extraction and timing, the ECO stage, GDS, views and any full sign-off run of the slice, in this run.
