=====================================
Top global route without overflow
=====================================

1. What was run
===============

The top was synthesised again after the store staging change of commit 3976833 and taken from the floorplan to
global route at 6 threads, with the provisional slice views written from the slice's global-routed database (R9).
R14 is the run at commit 2720b60, R15 the run at commit 7a3cd46. Slack is given with one corner loaded per session,
as the sign-off command times it.

2. Cause of the overflow
========================

The congestion report of the R6 clock-tree database, routed again for diagnosis, showed 6,204 overflow with three
causes:

* About 3,100 came from 17 nets that crossed slices 1 and 2 sideways, where the top has no horizontal layer. They ran
  between repair buffers that the legaliser had placed halfway up the 6 um channels, and some were the slices' scan
  outputs heading diagonally for the west scan pins.
* About 1,700 came from the north band, where the queue register file (33.6 um of a 37 um band, blocking M1 to M4)
  left only M6 and a 2.5 um gap for the nets along the band. About 700 band nets crossed it at its old position and
  about 160 cross at the new one.
* The router counted only one of M7's three interleaved track grids (1.1 tracks a gcell), and M7 is the only layer
  over the slices.

3. Fixes
========

* The channels have no rows, so no cell is legalised into them (3,828 taps removed with the rows).
* The queue register file sits beside the third load staging file, and the dispatch region ends at it.
* The west scan pins are split between the bands: the scan inputs and the top's chains beside the north band, the
  slices' scan outputs beside the south band.
* During global route only, M7 gets one full-pitch track grid. The reserved-track obstructions stay in place, and the
  three grids are restored before the database is written.
* The slices' scan outputs get repeaters every 70 um along the south band during global placement.
* Hold is repaired at FF in sessions of its own (with the kit's HB delay cells freed for those passes), then setup at
  SS with the hold buffers kept, and a last FF hold pass after the incremental route. With both corners in one
  session the port budgets mixed the corners: 6,004 hold misses with a worst of -181 ps where FF alone reads -47 ps,
  and the repair ran out of buffers (RSZ-0060).
* Edge pins sit inside the die, which removes the 788 GRT-0036 warnings.

4. Results
==========

=====  ===========  =========  ========  =========  =========  ========  ====================================
Run    Stage        SS setup   SS hold   FF hold    FF setup   Overflow  Note
=====  ===========  =========  ========  =========  =========  ========  ====================================
R14    cts          +4.5       +19.0     -61.0      n/a        n/a       FF hold not repaired
R14    groute       -142.0     +19.3     -41.6      n/a        0         scan_out[15] after hold repair
R15    cts          +8.2       +33.0     -9.5       +150.8     n/a       5,418 hold buffers
R15    groute       +12.8      +36.0     +20.0      +161.7     0         worst setup u_reduce.result_valid
=====  ===========  =========  ========  =========  =========  ========  ====================================

In R14, setup repair had brought scan_out[15] to +1.2 ps before the hold repair added 799 buffers and the
incremental route left one buffer driving about 226 um of bare wire (292 ps). In R15 scan_out[15] reads +29.6 ps.
The store_ready path that missed by 46 ps in R6 now only reaches the store output's clock gate, at +33.2 ps.
Global-route usage is 15% (M7 2.4%). The incremental routes of the repair sessions print no overflow figure; the
full route before them reports zero.

5. Not run
==========

TT timing, shift-mode timing of the top in the flow, and the detailed route, which follows with the routed slice's
views.
