================================
Paikauhale-VPU design review
================================

1. Result
=========

Before design work started, the architecture was examined by walking concrete cases
through it. The cases covered area and pin counts on the floorplan, timing budgets at
the level boundaries and corners, the clock and power plans, and the hazards of the
pipeline itself. Every finding below comes with a case that fails. Rows 1 to 10 are
from that examination, rows 11 to 14 come from a second reading of the plan and the
requirements, and row 15 was found by reasoning about the issue stage while the
specification was written. The fixes are part of Paikauhale-VPU specification and
Paikauhale-VPU interface, and no requirement was relaxed to reach them.

Each finding is listed below with its severity, its fix and the check that covers it.
Testbench runs are given by name.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A vfmul into v3 is followed by a vfredusum into v3 and a vfadd that reads v3.
       If one busy bit guards v3, the vfmul's tokens clear it before the reduction
       has written back, and the vfadd reads an old element 0. Slices 1 to 3 would
       also return no token for the reduction, leaving v3 busy without end.
     - high
     - Each register gets a writer count and a reduction flag. A reduction waits for
       a zero count on vd and then flags it, and an instruction naming a flagged
       register waits. Every slice performs the reduction's vs1 read and write-back,
       so all four tokens arrive after the write-back.
     - run ``reduction``, and the testbench check that an instruction's four tokens
       come in one cycle
   * - 2
     - A vfredusum with vl = 0 writes nothing and sends no token. A later reader of vd
       never issues, its core's queue fills up, and disp_ready then stays low for all
       cores.
     - high
     - An instruction with vl = 0 leaves the pipeline at issue without touching the
       banks and without beats or a result.
     - run ``vledges``, which covers vl of 0, 1, 7, 8, 31 and 32 for each operation
   * - 3
     - A load at the head of core 0 waits for beats, core 0's queue is full, and its
       next word blocks the dispatch port. Core 1 has sent beats for loads it has not
       yet dispatched, its staging is full, and one of its beats blocks the load port
       ahead of core 0's beats. Both ports are stuck.
     - high
     - Beats of a load may be sent only once its dispatch word has been accepted. Each
       staged beat then has a load waiting for it in the queue.
     - run ``loads``, with slow beats from several cores interleaved and queues full
   * - 4
     - store_ready stays low for 20 to 50 cycles while stores go on issuing. Store
       words leave the slices with nothing to hold them back, the staging fills up
       and beats are lost.
     - high
     - Store credits. A store needs one credit per beat to issue, and each credit
       comes back when its beat is taken on the store port.
     - run ``stores``, with store_ready low for long stretches of random length
   * - 5
     - Beats sent by a disabled core are thrown away, or an illegal vle32 is dropped
       while its beats remain staged. The core's later loads then pick up the wrong
       beats, and its queue ends in deadlock.
     - high
     - Only issue is gated by the enable, and nothing is thrown away. An illegal
       instruction goes through the queue, is counted, and retires at issue. An
       illegal vle32 still takes its beats from the staging and discards them.
     - run ``enables``, which toggles enables under traffic and sends illegal loads
       together with their beats
   * - 6
     - rst_n pulses while the APB side reads a clk-domain counter. The hold register
       is cleared during the capture and the read returns a mix of two values. A long
       clk reset also leaves the APB bus waiting.
     - medium
     - rst_n does not reset the hold register or the clk half of the handshake. The
       APB side watches a synchronized copy of rst_n and, during a clk reset, answers
       such reads immediately with zero and apb_pslverr.
     - runs ``clkreset`` and ``apbreset``, each with reads under a reset of one domain
       and an access in the first cycle after the reset, and run ``apb``
   * - 7
     - An 84 x 134 um slice at 52%. The padded cells of a 26,000-cell slice (scan
       flops and cells with five or more signal pins) take about 3,720 um2 and the
       banks 2,809 um2, which gives 58%.
     - high
     - The slice grows to about 90 x 145 um and the block to about 378 x 199 um, with
       a 38 um north band and a 16 um south band. Measured cell area sets the final
       outline at RTL freeze.
     - floorplan and utilisation checks of the placed slice
   * - 8
     - All store staging sits in the middle of a 10 um south band. Some 270 to 400
       nets then cross the band's centre, where about 335 tracks are free.
     - medium
     - Each slice's store word gets its register directly beneath the slice, close
       to the store_data pins it drives, so only control and tags reach the middle. The band becomes
       16 um tall.
     - global routing overflow and congestion map of the top, floorplan checks
   * - 9
     - Wide power straps on M6 and M7 lie over reserved tracks, and the rule report
       still shows zero because it looks only at signal wires.
     - high
     - No shape of any kind may sit on a reserved track. Slice straps use M5, and M6
       and M7 power is made of minimum-width wires on free tracks, as many as the IR
       budget asks for. The rule report counts all shapes.
     - rule report of each routed database, static IR analysis of both levels
   * - 10
     - Whether 6 FMAs per cycle can be sustained depends on the operand collector
       depth, and no depth was chosen.
     - medium
     - A cycle-accurate run of the sustained workload fixes the depth at 8, and the
       specification records the study.
     - run ``workload`` (FIGURE fma_per_cycle) and run ``peak``
   * - 11
     - A four-beat store needs four free store credits, but one-beat stores from other
       cores take each credit as soon as it returns. The four-beat store never issues.
     - high
     - Store reservation. A store short of store credits reserves the staging, and
       stores of other cores wait until it has been granted.
     - run ``stores``
   * - 12
     - The top's static IR analysis sees only the top's own cells and macros. The
       current of the four slices, 4 x 3 mW of banks each plus their logic, also
       flows through the top's M9, M8 and M7 but is left out.
     - high
     - The top's analysis carries each slice's power, which the sign-off analysis
       takes from that slice's own run, and the M7 wires over the slices are sized
       for it.
     - static IR analysis of both levels
   * - 13
     - Beats owed before a clk reset, one of them perhaps waiting at the load port,
       arrive after the reset and are consumed by loads dispatched after it.
     - high
     - A clk reset cancels every owed beat, the one at the port included, and the
       crossbar drops them.
     - run ``clkreset``
   * - 14
     - If +0.0 were the reduction's identity, a reduction over inputs that are all
       -0.0 would return +0.0, whereas adding the same inputs one by one gives -0.0.
     - medium
     - -0.0 is the identity of every addition in the reduction and the value of every
       lane or group that holds no live element.
     - run ``reduction``, in which all inputs of -0.0 give 0x80000000
   * - 15
     - A four-beat load has all its beats staged but needs four free load credits.
       One-beat loads of other cores take each load credit as soon as it returns, and
       the four-beat load never issues.
     - high
     - Load reservation, the same scheme as for stores. A load short of load credits
       reserves them, and loads of other cores wait until it has been granted.
     - run ``loads``
