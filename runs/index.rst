====
Runs
====

1. Run table
============

The layout runs below are listed in order. Slack is at SS with 5% OCV and 35 ps setup uncertainty, in ps. Area is
standard-cell area without fill or taps.

=====  =========  ==========  ==========  ======  ======  ========  =====  ==========  ====================================
Run    Level      Stage       Commit      WNS     TNS     Hold      Ovfl   DRC         Area (um2), cells
=====  =========  ==========  ==========  ======  ======  ========  =====  ==========  ====================================
R4     vpu_slice  place       f887813     0       0       n/a       n/a    n/a         8,984 (50%), 40,562
R4     vpu_slice  cts         f887813     0       0       +20       n/a    n/a         9,407 (52%)
R4     vpu_slice  groute      f887813     0       0       +19       0      not run     9,466 (52%), 44,640
=====  =========  ==========  ==========  ======  ======  ========  =====  ==========  ====================================

The function runs of the sign-off command are listed next, with the commit of the sources they read.

=====  =========  ====================================  ==========  ==================================================
Run    Level      Checks                                Commit      Result
=====  =========  ====================================  ==========  ==================================================
R1     vpu        lock, design, bench                   3d1a8dc     bench 16 of 16 items; fma_per_cycle 7.96,
                                                                    store_latency_cycles 11 (design failed on a
                                                                    missing macro entry, fixed in 2006a25)
R2     vpu        lock, design, bench, mutants,         2006a25     mutants 24 of 30 (80%, bar 85%), control 18 of 20;
                  coverage                                          lines 100%, branches 99.7%
R3     vpu_slice  lock, design, bench, mutants          f887813     bench 15 of 15 items, mutants pass both bars
R5     both       --early (slice on 3_place.odb, top    f887813     PARTIAL, no failure: sdc, constrained,
                  on 1_synth.v)                                     exceptions, taps
=====  =========  ====================================  ==========  ==================================================

2. Records
==========

* Slice trial placement through global route (R4): slice_trial.rst
