==========================================
Top trial: floorplan through the clock tree
==========================================

1. What was run
===============

The top was synthesised from the RTL of commit bea512e with vpu_slice as a black box and taken through floorplan,
power grid, global placement with band regions and scan stitching, detailed placement with repair and the clock tree,
at 6 threads, with the flow of commit 6dcee7d. The slice's abstract and timing views were provisional, written from the
slice's global-routed database one corner a session. Timing is at SS with 5% OCV and 35 ps setup uncertainty.

2. Results
==========

The measured slice die of 108.4 x 172.3 um gives a block of 454.1 x 228.7 um (1.99:1) with 6.0 um channels, a north
band of 38.1 um and a south band of 16.2 um. The design value of 1.9:1 assumed a 90 um slice. The stage figures are below.

===========  =========  =========  ========  ==========================
Stage        WNS (ps)   TNS (ps)   Hold      Note
===========  =========  =========  ========  ==========================
place        -156.0     -842.6     n/a       ideal clocks
cts          -51.2      -212.1     +16.9     SS only
groute       n/a        n/a        n/a       stopped, see below
===========  =========  =========  ========  ==========================

The worst path groups after the clock tree read::

  slack ps  paths  startpoint    endpoint
     -51.2      4  u_slice3      scan_out
     -46.1      1  store_ready   g_store[0].u_store_buffer.g_entry[7].u_entry_gate.gate
     -41.6      1  store_ready   g_store[1].u_store_buffer.g_entry[7].u_entry_gate.gate
      -0.3      4  u_load_staging.job_read  u_load_staging.occupied

3. Diagnosis
============

* The slice's scan outputs leave up to about 800 ps after the clock under the slice's own budget, while the top must
  carry them 400 um to the west edge within the 625 ps port budget. The fix belongs to the slice: end each chain on a
  flop next to its pin and give scan outputs a tighter budget.
* store_ready reaches the enables of the store staging's clock gates through about eight gates, and a clock gate's
  enable is checked against an early clock. Registering store_ready before it fans out needs a skid entry in the store
  output so that the valid/ready handshake is kept. This RTL change has not been made.
* Global route was stopped twice in its overflow-removal iterations (after 14 and 25 minutes). A short diagnostic run
  ended with 5,500 overflow at 18% usage. 3,369 of 4,303 congestion markers were routes pushed across the slices, where
  the top has only M7 in one direction. Most were the scan nets of slices 1 to 3, which run from the west edge. Moving
  the west scan pins level with the slices' scan pins did not converge either. The next run needs routing blockages
  or guides that keep these nets in the channels and bands.

4. Not run
==========

Shift-mode timing, the band utilisation report, IR analysis and any sign-off run of the top.
