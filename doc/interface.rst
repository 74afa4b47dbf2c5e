============================
Paikauhale-VPU interface
============================

1. Interfaces
=============

The pool connects to the cluster crossbar through four interfaces on clk and to the
cluster's control bus through an APB4 port on apb_clk. Work arrives at the dispatch
port and load data at the load port on the north edge. Store data and reduction
results leave on the south edge. The interfaces are listed below.

==============  ==========================================  =====  ========
Interface       Purpose                                     Edge   Clock
==============  ==========================================  =====  ========
dispatch        one instruction per cycle from any core     north  clk
load            load data, 256 bits a beat                  north  clk
store           store data, 256 bits a beat                 south  clk
result          reduction results, valid only               south  clk
APB             enables, idle status and counters           west   apb_clk
scan            scan enable and chains                      west,  both
                                                            south
==============  ==========================================  =====  ========

The pool captures each data and control input in a port register before acting on it.
Two inputs also act directly: store_ready enables the clock gates of the store output
registers, and scan_en drives the test enables of every clock gate. disp_ready,
load_ready and all outputs come directly from flops.

2. Top-level ports
==================

2.1 Clocks and resets
---------------------

The clock and reset ports are listed below. Both resets are active low and
synchronous to their own clock. Either clock may run below its nominal frequency as
long as clk is not slower than apb_clk.

==========  ===  =====  =====  ==========================================
Port        Dir  Width  Edge   Description
==========  ===  =====  =====  ==========================================
clk         in   1      north  pool clock, 800 MHz
rst_n       in   1      north  reset of the clk domain
apb_clk     in   1      west   APB clock, 100 MHz, asynchronous to clk
apb_rst_n   in   1      west   reset of the apb_clk domain
==========  ===  =====  =====  ==========================================

2.2 Dispatch, load, store and result
------------------------------------

The data ports on clk are listed below.

=============  ===  =====  =====  ==============================================
Port           Dir  Width  Edge   Description
=============  ===  =====  =====  ==============================================
disp_valid     in   1      north  dispatch word presented
disp_ready     out  1      north  pool takes a word at this edge
disp_data      in   80     north  dispatch word (section 3)
load_valid     in   1      north  load beat presented
load_ready     out  1      north  pool takes a beat at this edge
load_data      in   256    north  load beat (section 4)
load_tag       in   8      north  {core, vd} of the load
store_valid    out  1      south  store beat presented
store_ready    in   1      south  crossbar takes the beat at this edge
store_data     out  256    south  store beat (section 4)
store_tag      out  8      south  {core, vs3} of the store
result_valid   out  1      south  reduction result, one cycle
result_data    out  32     south  FP32 result R
result_tag     out  8      south  {core, vd} of the reduction
=============  ===  =====  =====  ==============================================

2.3 APB
-------

The APB4 ports are listed below. All are timed on apb_clk.

=============  ===  =====  ====================================================
Port           Dir  Width  Description
=============  ===  =====  ====================================================
apb_psel       in   1      select
apb_penable    in   1      access phase
apb_pwrite     in   1      1 for a write
apb_paddr      in   12     byte address, bits 1:0 ignored
apb_pwdata     in   32     write data
apb_pstrb      in   4      byte strobes, only bit 0 is used (ENABLE)
apb_pprot      in   3      ignored
apb_prdata     out  32     read data, valid with apb_pready
apb_pready     out  1      transfer completes at this edge
apb_pslverr    out  1      error, valid with apb_pready
=============  ===  =====  ====================================================

2.4 Scan
--------

The scan ports are listed below. They are used only in the shift mode. In the RTL
scan_out is tied to zero and scan_in is unused, since the chains are stitched by the
flow. Chains 4s to 4s+3 run through slice s. For s = 1 to 3 both ends of those chains
stand on the south edge by the slice's west side; the others are on the west edge.

=========  ===  =====  =====  ========================================================
Port       Dir  Width  Edge   Description
=========  ===  =====  =====  ========================================================
scan_en    in   1      west   scan enable, also the test enable of every clock gate
scan_in    in   20     west,  chain inputs; 4 to 15 on the south edge (section 2.4)
                       south
scan_out   out  20     west,  chain outputs; 4 to 15 on the south edge (section 2.4)
                       south
=========  ===  =====  =====  ========================================================

The assignment of the 20 chains to the slices and the top is given in Paikauhale-VPU
specification, section 7.4.

3. Dispatch word and instructions
=================================

3.1 Dispatch word
-----------------

The fields of disp_data are listed below.

=======  ===========  =============================================================
Bits     Field        Description
=======  ===========  =============================================================
31:0     instruction  RVV instruction
63:32    scalar       FP32 operand f of the .vf forms, ignored otherwise
66:64    core         issuing core, 0 to 7
72:67    vl           vector length, 0 to 32 legal, 33 to 63 illegal
79:73    reserved     must be zero, otherwise the instruction is illegal
=======  ===========  =============================================================

3.2 Encodings
-------------

The legal encodings are listed below. Every one of them needs vm (bit 25) = 1. The
register fields are vd or vs3 in bits 11:7, vs1 or rs1 in bits 19:15 and vs2 in bits
24:20. The rs1 field of the .vf forms and of the loads and stores is not used, since
the scalar comes in the dispatch word and addresses stay with the core.

=========================  ========  =======  ======================================
Instruction                opcode    funct3   Other fields
=========================  ========  =======  ======================================
vfadd.vv vd,vs2,vs1        1010111   001      funct6 (31:26) = 000000
vfadd.vf vd,vs2,rs1        1010111   101      funct6 = 000000
vfmul.vv vd,vs2,vs1        1010111   001      funct6 = 100100
vfmul.vf vd,vs2,rs1        1010111   101      funct6 = 100100
vfmacc.vv vd,vs1,vs2       1010111   001      funct6 = 101100
vfmacc.vf vd,rs1,vs2       1010111   101      funct6 = 101100
vfredusum.vs vd,vs2,vs1    1010111   001      funct6 = 000001
vle32.v vd,(rs1)           0000111   110      bits 31:26 = 0 (nf, mew, mop),
                                              bits 24:20 = 0 (lumop)
vse32.v vs3,(rs1)          0100111   110      bits 31:26 = 0, bits 24:20 = 0 (sumop)
=========================  ========  =======  ======================================

A dispatch word is legal when it matches one row, vm = 1, the reserved field is zero
and vl is at most 32. Every other word is illegal. The results of the legal
instructions are defined in Paikauhale-VPU specification, section 2.

4. Tags, beats and element order
================================

4.1 Tags
--------

A tag is {core[2:0], register[4:0]}. The load tag names the core and vd of the load,
the store tag the core and vs3 of the store, and the result tag the core and vd of
the reduction. The pool steers a load beat by the core bits of load_tag alone, and
the register bits are not checked.

4.2 Beats
---------

A load or a store of length vl moves ceil(vl / 8) beats. Beat k carries elements 8k to
8k + 7, with element 8k + j in bits 32j + 31 to 32j. Positions at or above vl are
don't-care in a load beat. A store beat fills them with what the register currently
holds.
Register contents are undefined after rst_n until written, so a store of a register
that has not been fully written since reset carries undefined elements.

4.3 Slice share of a beat
-------------------------

Each slice takes and gives a 64-bit beat word holding two elements of every beat. The
top builds and splits the 256-bit beat as listed below, for slice s.

=======  ============================  ============================  =========================
LANES    word bits 31:0                word bits 63:32               beat bits
=======  ============================  ============================  =========================
2        element 8k + 2s               element 8k + 2s + 1           64s + 63 to 64s
1        element 8k + s                element 8k + s + 4            32s + 31 to 32s and
                                                                     32s + 159 to 32s + 128
=======  ============================  ============================  =========================

At LANES = 2 the word of beat k is group k of the slice, and at LANES = 1 it holds
groups 2k (bits 31:0) and 2k + 1 (bits 63:32).

5. Transfer rules
=================

5.1 Handshakes
--------------

A transfer on the dispatch, load or store port takes place at a rising clk edge at
which valid and ready are both high. A sender that has raised valid keeps valid, data
and tag unchanged until the transfer. The pool's ready outputs come from registers
and never depend on valid in the same cycle. The crossbar may drive store_ready as it
likes, including low for long periods.

The result port has no ready. result_valid is high for one cycle for each result, and
the crossbar must take it in that cycle.

5.2 Dispatch
------------

The pool takes at most one dispatch word per cycle. The words of one core must arrive
in that core's program order. Each core has 16 queue entries and a head register.

disp_ready follows one rule. While it is high, it stays high exactly when every core
will still have a free entry once the word in the dispatch register is placed, not
counting an entry that frees in the same cycle. While it is low, it rises when the
dispatch register is empty or its word fits. A word whose core's queue is full
therefore waits in the dispatch register and holds disp_ready low until an entry
frees up, and while any core's queue is full the port takes at most one word every
other cycle. disp_ready is also low during reset.

5.3 Load beats
--------------

The crossbar must keep the following rules for load beats:

* a beat of a load may be presented only after the load's dispatch word has been
  transferred, at the earliest in the cycle after that transfer,
* every dispatch word with the LOAD-FP opcode (0000111) is followed by exactly
  ceil(min(vl, 32) / 8) beats of its core, whether the word is legal or not (no beat
  for vl = 0),
* the beats of one core follow that core's load order, and within a load the beat
  order,
* after rst_n every beat still owed for a load dispatched before the reset is dropped
  by the crossbar, including a beat waiting at the port when the reset began.

Beats of different cores may be interleaved in any way. Each core owns 8 beats of
staging. load_ready follows the rule of disp_ready (section 5.2). A beat of a core
whose staging is full waits in the port register and holds load_ready low until an
entry of that core frees, which happens as the words of its oldest staged load pass
to the slices, or are dropped, after that load has issued. While any core's staging
is full, the port takes at most one beat every other cycle. Because every staged beat
belongs to a load that has already been accepted, an enabled core's staging always
drains. A beat sent against these rules gives undefined results and can stop the load
port.

5.4 Store beats
---------------

Every legal store with vl of 1 or more produces ceil(vl / 8) beats, in beat order,
tagged {core, vs3}. A store with vl = 0 and an illegal store produce none. store_valid,
store_data and store_tag stay unchanged until the crossbar takes the beat. Beats leave
in the order in which the stores issued, and the beats of one store follow one
another with no beat of another store between them.

Without contention the first beat of a store is presented within 13 cycles of its
dispatch. It is counted in clk edges, from the edge of the dispatch transfer to the
first edge that finds store_valid high for the store. No contention means an empty
queue for the core, free credits, no older instruction still accessing vs3, and
store_ready high. The bench's latency run measures 11 cycles, and 12 at LANES = 1
(Paikauhale-VPU specification, section 4.10).

5.5 Results
-----------

Every legal vfredusum.vs with vl of 1 or more produces exactly one result, R, tagged
{core, vd}. A reduction with vl = 0 and an illegal reduction produce none, so a core
must not wait for a result in those cases. The interface sets no latency limit for a
result. Without contention result_valid rises 13 cycles after the slices' partials,
and each partial leaves its slice 26 cycles after the reduction's last group has
entered the accumulators (Paikauhale-VPU specification, section 4.7).

6. APB registers
================

6.1 Register map
----------------

The registers are listed below. Each is 32 bits. Bits not listed read as zero. The
counters wrap at 2^32, are cleared only by rst_n, and are not changed by a read.

=============  ===========  ==========  ===========  ===============================================
Offset         Name         Access      Reset        Description
=============  ===========  ==========  ===========  ===============================================
0x000          ENABLE       RW          0x000000FF   bit c set lets core c issue (bits 7:0)
0x004          IDLE         RO (clk)    0x000000FF   bit c set when core c holds no queued
                                                     instruction, none staged for issue and none
                                                     issued and not yet complete (bits 7:0)
0x040 + 4c     STALL[c]     RO (clk)    0x00000000   count of cycles with core c's head valid
                                                     and enabled but not granted
0x080 + 4c     ILLEGAL[c]   RO (clk)    0x00000000   count of core c's illegal instructions, taken
                                                     when they retire at issue
=============  ===========  ==========  ===========  ===============================================

Here c runs from 0 to 7, so STALL occupies 0x040 to 0x05C and ILLEGAL 0x080 to 0x09C.
ENABLE is held in the apb_clk domain and reset by apb_rst_n. The RO (clk) registers
live in the clk domain and are reset by rst_n.

IDLE is registered in the clk domain. Bit c is 0 while any of the following holds:

* the dispatch register holds a word of core c,
* core c's head register is valid or its refill is pending,
* core c's queue is not empty,
* core c's instruction is in the grant register or the issue register,
* a writer count of one of core c's registers is nonzero (reductions included),
* core c still owes store beats.

Staged load beats do not count.

6.2 Access rules
----------------

The port registers the APB inputs before it decodes them, so every access takes at
least one wait state. The outcome of each kind of access is listed below. Bits 1:0 of
apb_paddr and the whole of apb_pprot are ignored.

================================================  ===========  =================================
Access                                            Wait states  Result
                                                  at nominal
                                                  clocks
================================================  ===========  =================================
read of ENABLE                                    1            ENABLE value
write of ENABLE, apb_pstrb[0] = 1                 1            bits 7:0 written
write of ENABLE, apb_pstrb[0] = 0                 1            no effect, no error
read of an RO (clk) register                      4 to 5       value, apb_pslverr = 0
read of an RO (clk) register during clk reset     1            prdata 0, apb_pslverr = 1
write of an RO register                           1            no effect, apb_pslverr = 1
read or write of an unmapped address              1            prdata 0, apb_pslverr = 1
================================================  ===========  =================================

A read of an RO (clk) register sends a request to the clk domain, which copies the
register into a hold register and acknowledges. The hold register stays unchanged
until the APB side has taken it, and apb_pready is held low in the meantime. The
request leaves at the end of the first access cycle and crosses a two-flop
synchronizer into clk, where the acknowledge register answers, 3 to 4 clk cycles in
all. The acknowledge then crosses a two-flop synchronizer into apb_clk, and one more
cycle loads apb_prdata. The read therefore takes 4 wait states when the clk side has
answered before the next apb_clk edge, as it always does with clk at 800 MHz and
apb_clk at 100 MHz, and 5 otherwise. A bus master must accept any number. With
either clock below its nominal frequency (section 2.1) such a read takes 4 or more
wait states.

A synchronized copy of rst_n is kept on the APB side. The copy follows rst_n, as
sampled by clk, at the second or third apb_clk edge after the clk edge that samples
the change. While it is low, reads of RO (clk) registers are answered with zero data
and an error after the one wait state, and no request is sent.

6.3 Enables
-----------

ENABLE reaches the clk domain through two-flop synchronizers, one per bit. The
register is written at the apb_clk edge that ends the first access cycle, one cycle
before the write completes. The new value reaches the issue stage no more than four
clk cycles after that edge, which with the nominal clocks is before the write
completes. An instruction granted before then still issues. Clearing the enable of a
core that holds the store or load reservation releases the reservation. Issue is the
only thing an enable controls. A disabled core's dispatch words and load beats keep
being accepted, and whatever it has already issued runs to completion.

An enable may be cleared at any time, with the outcome above. A disabled core that
keeps sending work fills its 16 queue entries and 8 staging beats, and then holds the
dispatch or load port for every core. Software that clears an enable only while the
core's IDLE bit is set, and sends that core no work until it is set again, never holds
the ports for the other cores.

7. Reset behaviour
==================

7.1 Ports during reset
----------------------

A port never accepts a transfer while the logic it feeds is held in reset. The state
of each port under each reset is listed below. The reset of one domain does not change
the ports of the other domain, except that a clk reset makes reads of clk-domain
registers fail.

===================  =====================================  ====================================
Port                 While rst_n is low                     While apb_rst_n is low
===================  =====================================  ====================================
disp_ready           0                                      unaffected
load_ready           0                                      unaffected
store_valid          0                                      unaffected
result_valid         0                                      unaffected
apb_pready           ENABLE accesses normal, RO (clk)       0
                     reads answered with an error
ENABLE               keeps its value                        0x000000FF
===================  =====================================  ====================================

The ready outputs and the valid outputs are low from the first clk edge at which rst_n
is sampled low. A word or beat transferred at that edge is discarded with the rest of
the clk-domain state. rst_n must stay low for at least 8 clk cycles and at least two
apb_clk cycles (16 clk cycles at the nominal clocks), so that the APB side's
synchronized copy of rst_n sees the reset. apb_rst_n must stay low for at least 2
apb_clk cycles.

7.2 Reset of clk alone
----------------------

A reset of rst_n alone discards everything in the clk domain: dispatch words already
taken, queued and issued instructions, staged load beats, store beats not yet taken,
results not yet sent, scoreboard state and the STALL and ILLEGAL counters. IDLE reads
0x000000FF again. Every load beat still owed is cancelled, and the crossbar drops it
(section 5.3). Once the reset is over, the staging holds only beats of loads that were
dispatched after it. The register file contents are undefined. ENABLE keeps its value
and applies again as soon as the reset ends.

If rst_n falls while a counter value is already crossing, the read still completes
with a value that the counter really held. rst_n does not reset the hold register or
the clk half of the handshake.

7.3 Reset of apb_clk alone
--------------------------

A reset of apb_rst_n alone sets ENABLE to 0x000000FF, so every core is enabled, and
resets the APB side of the counter handshake. apb_pready is low while apb_rst_n is
low. The clk side of the handshake is reset through its own synchronized copy of
apb_rst_n. Traffic on the clk ports continues unaffected apart from the enables.

7.4 First access after a reset
------------------------------

disp_ready and load_ready rise at the second clk edge at which rst_n is sampled high,
so the first transfer can take place at the third. A word or beat presented earlier
is held by the crossbar until ready is high and is then taken normally. An APB read
of an RO (clk) register in the first cycles after rst_n rises can still be answered
with an error while the APB side's copy of rst_n is low. Once that copy is high the
read returns the counter, which starts from zero.

After apb_rst_n rises, the first APB access is served normally and ENABLE reads
0x000000FF. Until the state of rst_n has crossed again, the APB side treats the clk
domain as running. A read of an RO (clk) register whose setup phase is sampled at
the first apb_clk edge at which apb_rst_n is high is therefore sent through the
handshake even while rst_n is low, and it returns the register's reset value without
an error. A read that starts later during a clk reset gets the error.

8. Issue rules
==============

The issue stage retires some instructions without sending them to the slices, as
listed below.

==================================  =========================================================
Instruction                         Effect
==================================  =========================================================
legal, vl = 0                       leaves at issue, touching no bank and moving no beat or
                                    result
illegal                             leaves at issue like vl = 0 and increments ILLEGAL[core]
LOAD-FP opcode, legal or illegal    takes ceil(min(vl, 32) / 8) beats of its core, waits at
                                    issue until they are staged, and discards them when illegal
==================================  =========================================================

A store issues only when the store staging has room for all its beats. A store that
finds too little room takes the store reservation, and no store of another core
issues until it has been granted or its core's enable has been cleared. A load whose
beats are all staged but which finds too few load credits takes the load reservation
in the same way, and loads of other cores wait. A store or a load therefore never
waits behind a stream of later short ones from other cores. Other instructions are
not held by either reservation.

Issue grants one core per cycle, round robin, to the first eligible core above the
core granted last, wrapping around. A fourth outstanding writer of one register waits
at issue until one of the three before it has completed. A core's STALL counter counts
the cycles in which its head is valid and enabled but not granted, for any reason.

9. Ordering
===========

9.1 Instructions of one core
----------------------------

Each core's instructions take effect as if they were executed one at a time in that
core's dispatch order. Registers are private to each core, so the instructions of
different cores never meet on data and meet only on ports and shared resources. The
cases below give the outcome where two requests can meet.

=====================================================  =============================================
Case                                                   Outcome
=====================================================  =============================================
a load, then a later reader of its vd                  the reader sees the loaded data, group by
                                                       group as the load writes it (chaining)
a writer of a register, then a later store of it       the store sees the new data
a store of a register, then a later writer of it       the store sees the old data
a writer, then a later writer of the same register     the later value remains
a reduction, then a later reduction into the same vd   the second waits until the first has written
                                                       vd, and sees its R in vd[0]
a reduction, then a later instruction naming its vd    the later instruction waits until the
                                                       reduction's write-back is complete,
                                                       whatever operand position names vd
a reduction, then a later writer of its vs1 or vs2     the reduction sees the old data
a writer of vd, then a reduction into vd               the reduction waits until the writer has
                                                       completed
=====================================================  =============================================

9.2 Shared ports and resources
------------------------------

The outcome where different cores or different requests share a port or a resource
is listed below.

=====================================  =========================================================
Case                                   Outcome
=====================================  =========================================================
two cores at the dispatch port         Words are taken one per cycle in the order presented.
                                       The order between cores is the crossbar's choice.
two cores' beats at the load port      Beats are taken one per cycle in the order presented,
                                       and beats of different cores may interleave freely.
the four banks of a slice              The arbitration order is internal, and no result
                                       depends on it.
issue among cores                      Issue is round robin among the cores whose head can
                                       issue. The order between cores is free.
store port                             Beats leave in the order in which the stores issued,
                                       each store's beats one after another. The order
                                       between cores follows issue.
result port                            One core's results leave in its dispatch order. The
                                       order between cores is free.
store port against result port         The two ports are independent, and their relative
                                       order is free.
APB read against a counter             The read returns a value that the counter held at some
                                       clk cycle during the access.
ENABLE write against issue             The change applies within four clk cycles of the
                                       apb_clk edge that writes ENABLE, and only issue is
                                       gated.
=====================================  =========================================================

10. Slice ports
===============

10.1 Ports
----------

The slice ports are listed below. Every functional input goes straight into a register
and every output comes straight from a register. scan_en is the exception, since it
drives the test enables of the slice's clock gates directly.

=================  ===  =====  =====  ===========================================================
Port               Dir  Width  Edge   Description
=================  ===  =====  =====  ===========================================================
clk                in   1      north  clock
rst_n              in   1      north  reset, active low, synchronous
slice_index        in   2      north  position strap, constant, 0 for the slice with element 0
issue_valid        in   1      north  one instruction for the input queue
issue_op           in   3      north  ADD 0, MUL 1, MACC 2, REDSUM 3, LOAD 4, STORE 5
issue_vf           in   1      north  1 for a .vf form, the scalar replaces vs1
issue_core         in   3      north  core
issue_vd           in   5      north  destination, or the source vs3 of a store
issue_vs1          in   5      north  vs1, don't-care for .vf forms, loads and stores
issue_vs2          in   5      north  vs2
issue_vl           in   6      north  1 to 32
issue_scalar       in   32     north  f of the .vf forms
issue_credit       out  1      north  pulse when an instruction leaves the input queue
load_word_valid    in   1      north  beat word of the oldest outstanding load
load_word_data     in   64     north  beat word (section 4.3)
load_credit        out  1      north  pulse for each load word used
done_valid         out  1      north  completion token of an instruction
done_tag           out  8      north  {core, vd}
store_word_valid   out  1      south  beat word of a store
store_word_data    out  64     south  beat word (section 4.3)
store_word_tag     out  8      south  {core, vs3}
partial_valid      out  1      south  partial sum of this slice
partial_data       out  32     south  P[s]
partial_tag        out  8      south  {core, vd}
writeback_valid    in   1      south  result R, broadcast to every slice
writeback_data     in   32     south  R
writeback_tag      in   8      south  {core, vd}
scan_en            in   1      west   scan enable, drives the clock-gate test enables
scan_in            in   4      west   chain inputs, unused in RTL
scan_out           out  4      west   chain outputs, tied to zero in RTL
=================  ===  =====  =====  ===========================================================

scan_en is not registered. It drives the test enables of the slice's clock gates
directly, since a registered copy would be changed by the shift itself. rst_n and
slice_index are registered on entry, so the slice resets one clk edge after its rst_n
input is sampled low. The top never sends an illegal instruction or one with vl = 0 to
a slice.

10.2 Credits
------------

The top keeps one counter for each credit type and uses it for all four slices. The
credits are listed below.

=======  ======  ===========================================  ======================================
Credit   Count   Taken at issue                               Returned
=======  ======  ===========================================  ======================================
issue    4       one per instruction                          issue_credit
load     8       ceil(vl / 8) per load                        load_credit
store    8       ceil(vl / 8) per store                       inside the top, after the beat is
                                                              taken on store_data (Paikauhale-VPU
                                                              specification, section 4.3)
=======  ======  ===========================================  ======================================

Once a load has issued, each slice receives the load's ceil(vl / 8) beat words on
load_word_valid and load_word_data, in beat order and no faster than one a cycle. The
first word comes one cycle after the load on issue_valid at the earliest.
Words keep the issue order of their loads, and later issues may arrive in between.

10.3 Slice behaviour
--------------------

A slice processes every group whose beat index is below ceil(vl / 8) and keeps the
old vd value in lanes whose element is at or above vl. The rules below are visible at
the slice ports and are checked at that level.

* The bank accesses, credits, tokens, store words and partials of a slice depend only
  on its inputs, never on slice_index, which selects only data values. Four slices fed
  the same inputs return them in the same cycles.
* A (register, group) word is read only after all older writes to it are done and
  written only after all older reads of it are done. Writes to the same word are done
  in program order.
* done_valid pulses in the cycle after the last group write of an instruction, and for
  a reduction after its write-back. A store returns no token.
* A store's words come out one per beat, in group order, each carrying the store's
  tag.
* A slice holds one reduction at a time. It reads vs2 for every processed group and
  vs1 and vd for group 0, sends P[s] (Paikauhale-VPU specification, section 4.7), and
  writes group 0 of vd when writeback_valid arrives. Only slice 0, lane 0, changes its
  element. The next reduction waits for that write-back.

The reduction's write-back is the one write that the slice does not order against
later instructions. The top sends no instruction that names a reduction's vd between
the reduction and its token, and a bench that drives a slice on its own must keep the
same rule.
