==============================
Paikauhale-VPU specification
==============================

1. Design
=========

Paikauhale-VPU is a pool of FP32 fused multiply-add lanes that the eight RISC-V cores
of a cluster use in common for their vector work. The cores send it a subset of
RVV 1.0 with 32-bit elements, LMUL of 1 and 1024-bit registers, which gives 32
elements a register, and no instruction is masked. The vector registers of all eight
cores (8 x 32 registers) live in the pool, in single-port SRAM banks divided among
four identical slices. The pool executes element-wise add, multiply and
multiply-accumulate, a sum reduction, and the register side of unit-stride loads and
stores. Addresses stay with the cores. The pool only receives load data and returns
store data.

The block targets ASAP7 at 800 MHz and has two sign-off levels. The top places four
instances of one hardened slice.

The two levels and their contents are listed below, with the planning estimate of
cells, from which the floorplan of section 8 was first derived, and the count from
synthesis.

=========  ==========  ============================================  =========  ===========  ======
Level      Module      Contents                                      Estimated  Synthesised  Macros
=========  ==========  ============================================  =========  ===========  ======
top        vpu         dispatcher, instruction queue, scoreboard,    16,000     26,056       5
                       issue, load staging, store staging,
                       reduction, APB registers
slice      vpu_slice   input queue, sequencer, operand collector,    26,000     40,867       4
                       bank arbiter, two FMA lanes, write buffer,
                       four accumulators per lane
=========  ==========  ============================================  =========  ===========  ======

The synthesised counts come from the flow's synthesis with delay mapping, the top's
with the slice as a black box. At LANES = 1 the slice synthesises to 30,208 cells.
The slice came out about 57% above its estimate, and section 8.1 gives the outline
that follows from it.

The ports, the dispatch word, the register map and every ordering rule visible from
outside are specified in Paikauhale-VPU interface. This document covers what lies
behind them.

2. Instruction set and arithmetic
=================================

2.1 Operations
--------------

The pool executes the instructions below. The bit encodings and the legality rules
are given in Paikauhale-VPU interface, section 3. In the table, i runs over the
elements below vl, and f is the scalar operand carried in the dispatch word.

=========================  ===================================================
Instruction                Result
=========================  ===================================================
vfadd.vv vd,vs2,vs1        vd[i] = vs2[i] + vs1[i]
vfadd.vf vd,vs2,rs1        vd[i] = vs2[i] + f
vfmul.vv vd,vs2,vs1        vd[i] = vs2[i] * vs1[i]
vfmul.vf vd,vs2,rs1        vd[i] = vs2[i] * f
vfmacc.vv vd,vs1,vs2       vd[i] = vs1[i] * vs2[i] + vd[i], rounded once
vfmacc.vf vd,rs1,vs2       vd[i] = f * vs2[i] + vd[i], rounded once
vfredusum.vs vd,vs2,vs1    vd[0] = R (section 4.7), R also sent on the result
                           port, vd[1] to vd[31] unchanged
vle32.v vd,(rs1)           vd[i] = element i of the load beats
vse32.v vs3,(rs1)          store beats carry vs3
=========================  ===================================================

Elements at or above vl keep their old value in vd (tail undisturbed). An instruction
with vl = 0 changes nothing and produces no beat and no result. Illegal instructions
are counted and otherwise have no effect (section 4.3).

2.2 Arithmetic
--------------

Arithmetic follows IEEE 754 binary32 with round to nearest even. Subnormal inputs and
outputs are kept, never flushed to zero. No exception flags are raised or stored.

Every NaN that the pool produces is the canonical NaN 0x7FC00000. This holds for
invalid operations (infinity times zero, infinity minus infinity, and a fused
operation whose product is invalid) and also when a NaN input propagates, so the sign
and payload of an input NaN are never visible.

Each lane has one fused multiply-add unit that computes a * b + c with a single
rounding. Every arithmetic operation is mapped onto it as shown below.

=========  ==================  ==================  ======================
Operation  a                   b                   c
=========  ==================  ==================  ======================
ADD        vs2                 1.0 (0x3F800000)    vs1 or f
MUL        vs2                 vs1 or f            -0.0 (0x80000000)
MACC       vs1 or f            vs2                 vd
=========  ==================  ==================  ======================

The mapping is exact. Multiplying by 1.0 adds no rounding, so ADD returns the
correctly rounded sum. Adding -0.0 leaves every non-NaN value unchanged, including
+0.0 (+0.0 + -0.0 = +0.0 under round to nearest even), so MUL returns the correctly
rounded product with the correct sign of zero. The same property makes -0.0 the
additive identity everywhere in the reduction. Lanes and groups without live elements
contribute -0.0, and a sum whose inputs are all -0.0 stays -0.0.

3. Register file organisation
=============================

3.1 Element placement
---------------------

A register of 32 elements is split over the four slices and, inside a slice, over
its lanes. With LANES lanes per slice, element i is placed as follows:

* slice (i / LANES) mod 4,
* lane i mod LANES,
* element group g = i / (4 x LANES).

An element group is one bank word holding one element of the register for each lane
of the slice. At the default LANES = 2 a group is 64 bits, element i sits in slice
(i / 2) mod 4, lane i mod 2, group i / 8, and each slice holds 4 groups of every
register. Slice s, lane l, group g therefore holds element 8g + 2s + l.

3.2 Banks and rotation
----------------------

Each slice has BANKS = 8 / LANES single-port banks of 256 words, addressed by
core x 32 + register. Every core therefore owns 32 registers, and no register belongs
to two cores. Register r keeps its group g in bank (r + g) mod BANKS.

The rotation spreads every register over all banks. Over the groups of one
instruction each operand register visits each bank exactly once, whatever the
register numbers are, so every bank carries the same share of the accesses and no
choice of registers can pile an instruction's traffic onto one bank. Conflicts remain
only between different groups in the same cycle, and the operand collector resolves
them by holding several groups at once (section 4.5).

3.3 Accesses per group
----------------------

The accesses that each kind of group makes are listed below. The banks have no write
mask, so tail elements are preserved by reading the old vd word and writing it back
unchanged in the lanes whose element is at or above vl.

==============  ===================================  ======
Group           Reads                                Writes
==============  ===================================  ======
arithmetic      vs1 (not for .vf), vs2, vd           vd
load            vd                                   vd
store           vs3                                  none
reduction       vs2, plus vs1 and vd in group 0      vd group 0, after write-back
==============  ===================================  ======

An arithmetic group takes four bank accesses. With four banks per slice the slice can
therefore start at most one arithmetic group per cycle, which sets the peak of one
group per slice per cycle (section 4.11).

4. Pipeline
===========

4.1 Dispatch and instruction queue
----------------------------------

The dispatch word is captured in the dispatch register at the port. In the next
cycle it is decoded into a 64-bit micro-op and written into its core's head register
or appended to its core's queue. One 128x64 1R1W macro holds the queues of all eight
cores, 16 entries each. A word goes directly into the head register when the head is
empty, no refill is pending and the core's queue is empty. This is the path assumed
in the store latency of section 4.10.

The fields of the micro-op are listed below.

=======  ========  ===========================================================
Bits     Field     Meaning
=======  ========  ===========================================================
63       uses_vs2  vs2 is read, for the scoreboard check
62       uses_vs1  vs1 is read, for the scoreboard check
61       retire    illegal or vl = 0, retired at issue
60:58    beats     load or store beats, ceil(min(vl, 32) / 8)
57       illegal   counted in ILLEGAL when retired
56       vf        .vf form, the scalar replaces vs1
55:53    op        op_t
52:47    vl        vector length
46:42    vs2       register number
41:37    vs1       register number
36:32    vd        vd, or vs3 of a store
31:0     scalar    f of the .vf forms
=======  ========  ===========================================================

Every word with the LOAD-FP opcode gets op = LOAD and its beat count, legal or not.
An illegal store has no beats.

A head is refilled from the macro after it has been granted. At most one core is
granted per cycle, and only the core granted in the previous cycle reads the macro.
One core can therefore issue every second cycle while its words go directly into its
head, and every third cycle while its head is refilled from the queue.

disp_ready follows one rule. While it is high, it stays high exactly when every core
will still have a free queue entry once the word in the dispatch register is placed,
not counting an entry that frees in the same cycle, since the next word may belong to
any core. While it is low, it rises when the dispatch register is empty or its word
fits. A word whose core's queue is full therefore waits in the dispatch register and
holds disp_ready low until an entry frees up. While any core's queue is full, the
port takes at most one word every other cycle.

4.2 Scoreboard
--------------

The scoreboard keeps two things for each of the 256 registers (8 cores x 32):

* a 2-bit writer count, the number of issued instructions that will write the
  register and have not yet completed,
* a reduction flag, set while a reduction with this register as vd is in flight.

Loads, arithmetic instructions and reductions are writers, and stores are not. A
writer count rises when a writer of the register issues, and it falls when the
register's completion token arrives. The slices run in lockstep (section 4.4), so one
token stands for all four. Readers and writers may issue behind a nonzero count, since
the slices order their accesses per element group (section 4.5). The count can hold
three writers, so a fourth writer of the same register waits at issue.

A reduction issues only when the writer count of its vd is zero, and it sets the
flag of vd. Any instruction that names a flagged register, in any operand position,
waits at issue. The flag clears with the reduction's token, which follows its
write-back (section 4.7). Readers of vd after a reduction therefore see R in
element 0, and a second reduction into the same vd waits for the first.

The check is registered one cycle ahead of the cycle in which the head may be
granted. A writer in the grant register has not been counted yet, so a head that
names a register written by its own core's instruction in the grant register waits
one cycle more.

4.3 Issue
---------

Each cycle the issue stage grants one core whose head can issue. The grant is round
robin, to the first eligible core above the core granted last, wrapping around, and
the pointer moves only on a grant. The granted micro-op passes through the grant
register and the issue register, from which it is broadcast to the four slices. The
per-core enable (APB ENABLE register) acts on this choice and on nothing else. A
disabled core's dispatch words and load beats continue to be taken, and none of them
is dropped.

A head that goes to the slices can be granted when all of the following hold:

* the core is enabled,
* the scoreboard check of section 4.2 is clear,
* an issue credit is free, or two while another slice instruction is in the grant
  register,
* for a load, all of its beats are staged, as many load credits are free, no load of
  another core holds the load reservation, no other load is in the grant register and
  the staging's queue of read jobs (4 entries) has room,
* for a store, as many store credits are free as it has beats, no store of another
  core holds the store reservation and no other store is in the grant register.

Credits are taken as the instruction leaves the grant register, which is why an
instruction still in that register counts against the next grant. The top holds one
counter for each kind of credit. The four slices run in lockstep, so one counter
stands for all four.

==============  ==========================  ==================================  =================================
Credit          Count                       Taken                               Returned
==============  ==========================  ==================================  =================================
issue           SLICE_QUEUE = 4             one per issued instruction          issue_credit, as the instruction
                                                                                leaves the slice input queue
load            LOAD_WORDS = 8              ceil(vl / 8) per load               load_credit, per load word used
store           STORE_BEATS = 8             ceil(vl / 8) per store              at the clk edge after the one
                                                                                at which the beat is taken on
                                                                                store_data: the store control
                                                                                registers the transfer, and the
                                                                                counter adds it at the next edge
==============  ==========================  ==================================  =================================

Store credits stand for the staging space under the slices. A store cannot issue
until it holds a credit for each of its beats, so a long stretch of store_ready low
holds stores back at issue and cannot overflow the staging.

A store of several beats could wait forever if stores of one beat from other cores
kept taking every credit that returns. The store reservation prevents this. An
enabled legal store at the head of its core whose beats exceed the free store credits
requests the reservation. When several request in the same cycle, a round robin of
its own picks the first requesting core above the core it picked last, wrapping
around. While the reservation stands, no store of another core
issues, and instructions that are not stores continue. It is released in the cycle
after the reserving core is granted, or when that core's enable drops.

The load reservation works in the same way on load credits, since one-beat loads of
other cores could otherwise keep a four-beat load waiting. A load whose beats are all
staged but which finds fewer free load credits than it has beats requests it, and
while it stands the loads of other cores wait. The wait of any load or store is then
bounded by the loads or stores already issued ahead of it.

Some micro-ops retire at issue without being broadcast:

* a legal micro-op with vl = 0 leaves without reading or writing a bank, and it
  moves no beat and sends no result or token,
* an illegal micro-op leaves in the same way and increments its core's ILLEGAL
  counter,
* a micro-op with the LOAD-FP opcode (0000111) consumes ceil(min(vl, 32) / 8) of its
  core's staged beats, legal or not. An illegal one therefore stays at issue until
  that many beats have arrived and the queue of read jobs has room, then drops them.

Nothing illegal and nothing with vl = 0 reaches a slice. The STALL counter of a core
counts every cycle in which its head is valid and enabled but is not granted,
whatever the reason.

4.4 Slices in lockstep
----------------------

All four slices run an identical schedule of bank accesses, cycle for cycle. The
schedule is a function of the slice inputs alone. The slice_index strap only chooses
data values (which lanes hold live elements, the lane that takes a reduction result,
and the reduction's seed). A reduction's vs1 read and its write-back happen in every
slice, even though slice 0 is the only one whose data changes. The four slices
therefore return issue_credit, load_credit, done tokens, store words and partials in
the same cycle. The top ANDs the four slices' valids and credits and takes every tag
from slice 0. An assertion in vpu checks in every cycle that the four done tokens
agree in valid and tag.

4.5 Sequencer, operand collector and bank arbiter
-------------------------------------------------

Issued micro-ops wait in the slice's input queue (SLICE_QUEUE entries). The
sequencer turns the oldest one into element-group operations at one a cycle and
gives each a collector entry, in program order. A micro-op processes every group
whose beat index is below ceil(vl / 8). At LANES = 2 these are groups 0 to
ceil(vl / 8) - 1, and at LANES = 1 groups 0 to 2 x ceil(vl / 8) - 1. Lanes whose
element is at or above vl keep the old vd value read with the group.

In every cycle the bank arbiter picks, for each bank, no more than one request out of
the reads waiting in the collector and the writes waiting in the write buffer. The
grant is registered, and the SRAM address and enable are driven in the cycle in which
the arbiter sees the collector's ready bits. This loop (collector ready bits, arbiter,
SRAM address) is one of the two critical paths of the slice. The order in which the
arbiter serves competing requests is internal and is not visible outside.

Three rules keep the register file consistent while instructions overlap:

* a read of a (register, group) word waits until every older write to that word is
  done, so a reader can follow a writer closely (chaining),
* a write waits until every older read of that word is done,
* writes to one word are done in instruction order.

A collector entry holds the operands of one group. When all of an entry's reads have
returned, the collector sends the group to the lanes, or to the store output for a
store. Entries leave in order, so older writes always reach the banks first. The
collector has 8 entries (COLLECTOR_DEPTH).

The depth was chosen with the sustained workload of section 4.11. The cycle model of
the collector and arbiter (model/bank_schedule.py, 4,000 independent vfmacc.vv from
four cores) and the slice's unit bench (400 random vfmacc.vv from four cores) give the
figures below. The model counts FMAs per cycle for the whole block at LANES = 2, and
the bench counts groups per cycle in one slice.

=====  ==================  ======================  ======================
Depth  Model, FMAs/cycle   Bench, groups/cycle     Bench, groups/cycle
                           at LANES = 2            at LANES = 1
=====  ==================  ======================  ======================
2      3.21                not run                 not run
4      5.94                0.823                   0.951
6      7.41                0.941                   not run
8      7.94                0.985                   0.995
12     8.00                not run                 not run
=====  ==================  ======================  ======================

Depth 4 stays below 6 FMAs per cycle in the model. Depth 8 is the smallest depth that
comes within 1% of the peak in the model, and it is the depth built. With it the top
level reaches 7.96 FMAs per cycle in the bench's workload run (section 4.11).

4.6 Lanes and write buffer
--------------------------

Each lane is a fully pipelined FP32 fused multiply-add with a latency of
FMA_STAGES = 6 cycles and a new operation every cycle. It has no stall input. The
result word enters the write buffer in front of the arbiter, which writes it back
under the rules of section 4.5. Writes always win their bank against reads.

The timing of one group, counted from the edge I at which it enters the lane input
registers, is listed below.

=========  ====================================================
Edge       Event
=========  ====================================================
I          lane input registers loaded
I + 6      FMA result ready
I + 7      write register loaded
I + 8      bank written
I + 9      earliest grant of a dependent read of the same word
=========  ====================================================

done_valid is high in the cycle after the last group of an instruction has been
written, carrying the token {core, vd}. Stores send no token.

A load group merges the live elements of the load word into the vd word read from the
bank. The merged word passes the lane through a delay line of the FMA's latency and is
written through the same write buffer.

4.7 Accumulators and reduction
------------------------------

Each lane has four accumulators and a fully pipelined FP32 adder with a latency of
ADD_STAGES = 4 cycles. An accumulator's value goes through the adder and returns in
four cycles exactly, and this loop is the slice's second critical path. Four
accumulators let a lane take a new group every cycle while each accumulator is updated
once every four cycles.

The association order is fixed so that the model, the RTL and the testbench agree to
the bit. With GROUPS = 8 / LANES groups per register in a slice, the terms are:

* x[s][l][g] = vs2[e] when e < vl and -0.0 otherwise, where
  e = (4g + s) x LANES + l is the element held by slice s, lane l, group g,
* accumulator k of lane l starts at -0.0 and adds x[s][l][g] for each group g with
  g mod 4 = k, in ascending g,
* lane sum L[l] = (acc[l][0] + acc[l][1]) + (acc[l][2] + acc[l][3]),
* slice partial P[s] = (L[0] + L[1]) + seed[s], with seed[0] = vs1[0] and
  seed[1], seed[2], seed[3] = -0.0 (at LANES = 1, L[1] = -0.0),
* result R = (P[0] + P[1]) + (P[2] + P[3]).

Every + is one FP32 addition rounded to nearest even, with the NaN rule of
section 2.2. At LANES = 2 each accumulator receives exactly one group, and at
LANES = 1 it receives groups k and k + 4. Groups that are not processed leave their
accumulators at -0.0, which gives the same value as adding -0.0.

Each slice sends its partial on partial_data. The reduction unit in the south band
forms R with one pipelined adder, drives result_data and broadcasts R to the four
slices on writeback_data. Each slice then rewrites group 0 of vd through its arbiter
from the vd word it read at the start. Only slice 0, lane 0, replaces its element with
R, and the other slices write the old word back. A slice holds at most one reduction
in flight, so the next reduction waits for the previous write-back.

Each slice's partial leaves 26 cycles after its last group enters the accumulators.
result_valid and writeback_valid rise together 13 cycles after the partials. The
write-back has no chaining check in the slice, and writeback_tag serves as write
address and token tag without being compared. It relies on the scoreboard, which
holds every later instruction that names vd at issue until the reduction's token
(section 14). A write-back yields to a lane write on its bank and to any write that
ends an instruction, so a slice returns at most one token per cycle.

4.8 Load staging
----------------

Load beats are staged at the top in four 64x64 1R1W macros, one above each slice and
each holding that slice's 64-bit share of the beats. Every core owns 8 entries of
every macro, so one core's beats never take another core's space. A beat is steered
by the core bits of load_tag alone. load_ready follows the rule of disp_ready
(section 4.1). A beat whose core has no free entry waits in the load port register
and holds load_ready low, and while any core's staging is full the port takes at most
one beat every other cycle.

Since a load is not issued before every one of its beats is staged, the slices
never stall on memory. Once the load has issued, the top reads its beat words from
the macros in beat order and passes them to all four slices on load_word_data, no
more than one a cycle. The first word reaches the slices one cycle after the load
itself. load_word_data is driven by the macros' read data without a further
register. Words of successive loads keep the order in which the loads issued, and
other issues may fall between them. An entry frees as its word is read. An
instruction that uses the loaded register does not wait for the load to complete,
and it reads each group once the load has written it.

Each slice buffers arriving words in its load-word FIFO (LOAD_WORDS entries), which
the load credits protect.

4.9 Store staging
-----------------

For a store, each group reads vs3 and the slice puts the word on store_word_data at
its south edge, one word per beat in group order. At LANES = 1 a beat word holds two
groups (groups 2k and 2k + 1 for beat k). Below each slice, beside its store_data
pins, STORE_BEATS staging registers of 64 bits and the store output register take the
words. The pointers and the tags of the staging are kept once, in the store control at
the centre of the south band, so all cores share one staging order.

A word that meets an empty staging and a free output register goes straight into the
store output register. store_ready drives the clock-gate enables of the output
registers directly, so that a beat can leave in every cycle while store_valid still
comes from a register. A store credit returns as section 4.3 gives. Beats leave in
the order in which the slices produced them, which is the order in which the stores
issued, and the beats of one store follow one another.

4.10 Store latency
------------------

Store latency is the number of clk edges from the one that completes the dispatch
handshake to the first one that finds store_valid high for the store, measured with
no contention (empty queue for the core, free credits, no older access to vs3 in
flight, store_ready high). The limit is 13 cycles.

The path as built is listed below. The stage registered at edge n is counted from the
handshake edge (n = 0).

=====  ======================================================  ===================
Edge   Stage                                                   Place
=====  ======================================================  ===================
0      dispatch register                                       north band
1      head register, written directly                         north band
2      grant register                                          north band
3      issue register                                          north band
4      slice input register                                    slice, north edge
5      sequencer register (group micro-op)                     slice
6      collector entry, then arbiter grant and SRAM address    slice
7      SRAM read                                               slice
8      bank data register, group complete                      slice
9      store word register (store_word_valid)                  slice, south edge
10     store output register (store_valid high)                south band
11     first edge with store_valid high                        south edge
=====  ======================================================  ===================

The bench's latency run measures 11 cycles (FIGURE store_latency_cycles) at
LANES = 2. At LANES = 1 a beat word holds two groups, the store word register waits
for the second, and the run measures 12 cycles.

4.11 Performance
----------------

A slice starts at most one arithmetic group per cycle (section 3.3), and each group
carries one FMA per lane. The peak is therefore 4 slices x 2 lanes = 8 FMAs per cycle
at LANES = 2. A vfmacc.vv with vl = 32 keeps each slice busy for 4 cycles at the peak,
so the issue stage needs only one instruction in 4 cycles.

The sustained figure is taken from the workload run, in which four cores send
independent 32-element vfmacc.vv. The registers are free, and the figure must hold
for any such stream in which no vfmacc.vv depends on another still in flight. It must
reach at least 6 FMAs per cycle, which means the banks must be busy at least 75% of
the time in spite of conflicts between groups. The measured figures are listed below.

================  =====================================  ===============
Run               Stream                                 FMAs per cycle
================  =====================================  ===============
workload          independent vfmacc.vv, four cores      7.96
peak              vfmacc.vv free of bank conflicts       8.00
================  =====================================  ===============

The workload figure is FIGURE fma_per_cycle.

5. LANES parameter
==================

LANES is the only sizing parameter of the slice. It takes the value 2 (the default) or
1 and is set once, in the package, for the whole design. The design has to elaborate,
synthesize and pass the directed runs with either value. The changes are listed below.

========================  ===========================  ===========================
Item                      LANES = 2                    LANES = 1
========================  ===========================  ===========================
lanes per slice           2                            1
banks per slice           4 x fakeram_256x64           8 x fakeram7_256x32
bank word, group          64 bits, 2 elements          32 bits, 1 element
groups per register       4                            8
element i                 slice (i/2) mod 4,           slice i mod 4,
                          lane i mod 2, group i/8      group i/4
bank of group g           (r + g) mod 4                (r + g) mod 8
beat k in a slice         group k                      groups 2k and 2k + 1
accumulator k takes       group k                      groups k and k + 4
peak FMAs per cycle       8                            4
sustained FMAs per cycle  6 or more, measured 7.96     3 or more, measured 4.00
store latency, measured   11 cycles                    12 cycles
slice cells, synthesised  40,867                       30,208
macros in the block       21                           37
========================  ===========================  ===========================

The slice ports are the same for both values, since a slice still takes and gives
64-bit beat words (Paikauhale-VPU interface, section 4). The measured figures at
LANES = 1 come from the same bench runs.

The bench does not read LANES from the design and is told it with +lanes=1. make
bench-lanes1 builds the design and the bench at LANES = 1 and runs the twelve runs,
with the workload's sustained floor halved to 3. make bench-faults builds the bench
on copies of the RTL with the one-line faults listed in tests/tb/faults.txt, among
them one on the store port's word placement at LANES = 1, and requires each fault to
fail a run. Both run in make ci. The sign-off command's coverage and mutation checks
run in make ci at LANES = 2 only; make function-lanes1 runs them at LANES = 1, on
configurations generated from the committed ones, outside CI.

The value is chosen from the first synthesis. LANES = 1 comes nearer the slice's size
estimate of 26,000 cells and sustains 4.00 FMAs per cycle against its halved target
of 3, but it halves the peak and sustained throughput. LANES = 2 misses the estimate
by 57% and stays well inside the slice's ceiling of 52,000 cells, so the design is
built and signed off at LANES = 2.

6. Memories
===========

The macros come from the ASAP7 kit. The 21 instances of the default design, and the
banks that replace them at LANES = 1, are listed below with their LEF sizes.

======================  ====================  ==================  =====  ==============
Use                     Macro                 Organisation        Count  Size (um)
======================  ====================  ==================  =====  ==============
slice register banks    fakeram_256x64        256x64 single port  16     16.72 x 42.0
instruction queue       fakeregfile_128x64    128x64 1R1W         1      8.36 x 33.6
load staging            fakeregfile_64x64     64x64 1R1W          4      8.36 x 28.0
banks at LANES = 1      fakeram7_256x32       256x32 single port  32     8.36 x 42.0
======================  ====================  ==================  =====  ==============

Every macro is reached through a wrapper (vpu_bank, vpu_regfile_128x64,
vpu_regfile_64x64). Read data is valid in the cycle after the access. A write
replaces the whole word, and the write mask of the 1R1W macros is tied to all ones.
Both clock pins of each 1R1W macro are tied to clk.

The macros have typical-corner views only. Their timing arcs carry a 10% derate at
the sign-off corners, and every figure that depends on them is an estimate.

7. Clocks, resets, modes and test
=================================

7.1 Clocks
----------

Two clocks are used, asynchronous to each other.

=========  ===========  ====================================================
Clock      Frequency    Domain
=========  ===========  ====================================================
clk        800 MHz      everything except the APB registers
apb_clk    100 MHz      APB registers, APB side of the counter handshake
=========  ===========  ====================================================

Setup and hold are signed off at the SS corner (0.63 V, 100 C) with 5% OCV and an
uncertainty of 35 ps for setup and 8 ps for hold. Hold is checked at FF as well. The
two domains meet in three places, and each crossing goes through the synchronizer
wrapper vpu_sync:

* each ENABLE bit has its own two-flop synchronizer into clk,
* the counter read uses a request and acknowledge handshake with a hold register
  whose data stays unchanged while the request and acknowledge cross,
* each domain sees a synchronized copy of the other domain's reset.

7.2 Resets
----------

Both resets are active low. rst_n belongs to clk and apb_rst_n to apb_clk, and each
is synchronous to its clock. No flop uses an asynchronous reset, since none of the
kit's scan flops offers one. The effect of each reset on its own is given below. The visible behaviour at each port is
in Paikauhale-VPU interface, section 7.

rst_n alone clears all clk-domain state: dispatch register, queues and head
registers, load staging pointers, scoreboard, credits, reservations, slice state,
store staging, reduction unit and the STALL and ILLEGAL counters. Load beats still owed
for loads accepted before the reset are cancelled, and the crossbar drops them.
ENABLE keeps its value. The register file contents are undefined afterwards, since the
SRAM is not cleared. rst_n does not reach the hold register or the clk half of the
counter handshake. Those take their reset from apb_rst_n, synchronized into clk, and a
counter value on its way to the APB side is therefore never torn by a clk reset.

rst_n acts in three steps. The registers behind disp_ready, load_ready, store_valid
and result_valid take rst_n directly and are low from the first edge at which rst_n
is sampled low. A registered copy of rst_n resets the rest of the top one edge later.
Each slice registers its rst_n input once more, together with slice_index, and so
resets one edge after the top. After rst_n rises, disp_ready and load_ready rise at
the second edge at which rst_n is sampled high. Only control flops take a reset, and
data flops have none.

apb_rst_n alone returns ENABLE to 0xFF, which enables every core, and resets the APB
half of the handshake. The clk half is reset by its synchronized copy of apb_rst_n.
The rest of the clk domain carries on with its traffic. Until the state of rst_n has
crossed again, the APB side treats the clk domain as running.

7.3 Modes
---------

The block has two modes, which the constraints define by case analysis on scan_en.

=======  =======  ====================================================
Mode     scan_en  Clocks
=======  =======  ====================================================
func     0        clk 800 MHz, apb_clk 100 MHz
shift    1        clk and apb_clk both 100 MHz
=======  =======  ====================================================

7.4 Test
--------

Every flop is on a mux-scan chain. The kit has no working scan insertion for ASAP7,
so a flow script swaps each flop for the matching SDFH cell and, after global
placement, links the chains in placement order. Chains stay within one clock domain,
which makes lockup latches unnecessary. The 20 chains are assigned as listed below.

=========  ============================  ==========
Chains     Registers                     Clock
=========  ============================  ==========
0 to 15    slice s owns chains 4s to     clk
           4s + 3 (four per slice)
16 to 18   top, clk domain               clk
19         top, apb_clk domain           apb_clk
=========  ============================  ==========

Each slice has four chains of 1,661 or 1,662 flops, all on clk. The kit's SDFH scan
flops have only an inverted output, so every stage of a chain inverts the data.

Clock gating uses ICG cells through the wrapper vpu_icg. scan_en drives their test
enables directly, not through a register, since a registered copy would be changed
by the shift itself. Gated flops therefore shift like all others. The gated registers
are listed below.

=====  =====================================================================
Level  Registers behind a clock gate
=====  =====================================================================
slice  bank read-data registers, collector operand slots, lane input
       registers, lane delay lines, reduction accumulators
top    dispatch register, load port register, head register of each core,
       issue register, scoreboard row of each core, STALL and ILLEGAL
       counters of each core, store staging entries, store output
       registers, reduction registers
=====  =====================================================================

8. Floorplan
============

8.1 Outline
-----------

The slices form a single west-to-east row, with a band of top-level logic above them
and another below. The sizes below are derived from the planning estimates. They are
design values until RTL freeze, when measured cell area replaces the estimates
(section 13).

A slice is sized for 52% utilisation, where utilisation counts the banks and the
padded area of the cells. For 26,000 cells the estimate is 3,720 um2, or 0.143 um2 a
cell on average, with a site of padding added at both sides of each scan flop and of
each cell that has five or more signal pins. The derivation is tabulated below.

======================================  ==============  ============================
Item                                    Value           Derivation
======================================  ==============  ============================
standard cells, with padding            3,720 um2       26,000 x 0.143 um2
banks                                   2,809 um2       4 x 16.72 x 42.0 um
area needed at 52%                      12,556 um2      (3,720 + 2,809) / 0.52
outline at 1:1.6                        88.6 x 141.7    width = sqrt(12,556 / 1.6)
chosen outline                          90 x 145 um     rounded up, 13,050 um2
utilisation at the estimate             50.0%           6,529 / 13,050
cell area allowed at 52%                3,977 um2       6.9% above the estimate
======================================  ==============  ============================

A slice of 84 x 134 um would have reached 58% at the same estimate.

The synthesised slice has 40,867 cells, about 57% more than the 26,000 estimated, and
their padded area is 6,578 um2 rather than 3,720 um2. The slice outline was therefore
sized again from the measured area, at the same utilisation and aspect ratio, as
listed below.

======================================  ==================  ============================
Item                                    Value               Derivation
======================================  ==================  ============================
standard cells, with padding            6,578 um2           measured after synthesis
banks                                   2,809 um2           unchanged
area needed at 52%                      18,051 um2          (6,578 + 2,809) / 0.52
core                                    106.2 x 170.1 um    1:1.60
die                                     108.4 x 172.3 um    core and its margin
utilisation at the start                52.3%               padded, floorplan check
======================================  ==================  ============================

The block outline follows from the slices, the channels and the two bands. The values
below were derived from the planning outline of 90 x 145 um. With the measured slice
the block grows, and section 13 gives the outline fixed at RTL freeze.

================  =============  =============================================
Item              Value          Derivation
================  =============  =============================================
channel           6 um           below the 10 um limit, see 8.3
block width       378 um         4 x 90 + 3 x 6
north band        38 um          see 8.4
south band        16 um          see 8.5
block height      199 um         38 + 145 + 16
aspect ratio      1.90 : 1       378 / 199
top area          23,022 um2     378 x 199 minus 4 x 13,050
================  =============  =============================================

At the estimates the top holds about 2,290 um2 of cells (16,000 x 0.143) and
1,217 um2 of macros, about 15% of its area. The band heights are set by the queue
macro and by routing, not by cell area.

8.2 Inside the slice
--------------------

The banks are placed in two stacks of two, one stack against the west edge and one
against the east edge. The west stack is mirrored, so the pins of all four banks point
inwards. Each bank has a 2 um halo. The stacks take 84 um of the 170.1 um core
height, and the collector and arbiter fill the 72.8 um between them, near the address
and data pins of every bank. The
sequencer and input queue are at the top of the slice beside the issue and load
pins. Below the banks are the lanes and accumulators, beside the pins for store
words, partials and the write-back.

The slice pins are placed by interface as listed below.

=======  ==========================================================  ======
Edge     Pins                                                        Count
=======  ==========================================================  ======
north    clk, rst_n, slice_index, issue_*, issue_credit,             141
         load_word_*, load_credit, done_*
south    store_word_*, partial_*, writeback_*                        155
west     scan_en, scan_in, scan_out                                  9
=======  ==========================================================  ======

This split lets every top-level net reach its slice pins from the nearer band, and
none has to pass over a slice.

8.3 Channels
------------

The channels between slices are 6 um (6.006 um on the placement grid) wide. They keep
the edge banks of neighbouring slices apart and carry vertical wires on M3, M5 and M7
between the bands. They have no rows, so no repair buffer is legalised into them: in
an earlier top run such buffers pulled nets sideways over the slices, where the top
has no horizontal layer. The slices' scan outputs leave their west edges into the
channels and run down to the south band.

8.4 North band
--------------

The APB registers occupy the west end of the north band, and the dispatcher with the
queue macro occupies its centre. Each slice has its load staging macro directly above
it, below the load_data pins of that slice. The queue macro, 33.6 um tall with about
2 um kept clear at top and bottom for pin escape and power connections, sets the band
height at 38 um.

8.5 South band
--------------

In the south band, the store staging of each slice lies right under that slice and
above its store_data pins. The reduction unit and the store control are at the centre.
Along the band run only control, tags and the reduction nets. At the middle of the
band about 160 nets cross (two partials of 32 bits, the write-back bus, valid, tags
and staging control). At 16 um the band offers about 520 free horizontal tracks on M4
(16 / 0.048 = 333) and M6 (16 / 0.064 = 250, of which one in four is reserved), which
keeps the crossing near 30%. Each slice's staging (8 x 64 staging flops and 64 output
flops, padded) takes about 230 um2 of the 1,734 um2 below the slice.

8.6 Layers
----------

Slice signals use M1 to M6 and top signals M1 to M7. M8 and M9 are kept for power.
Clock trunks, from the root down to the last buffer stage, use M5 and M6 inside a
slice and M6 and M7 at the top. One M6 track in four over the slices, and one M7
track in four over the block, belongs to the cluster mesh (section 11).

In block coordinates the slices' reserved M6 tracks lie at y = 17.488 + 0.256 n um
and the top's reserved M7 tracks at x = 0.208 + 0.256 n um (Paikauhale-VPU
integration notes, section 9). Inside the slice each of its 673 reserved M6 tracks
is covered by an obstruction in the slice's abstract.

9. Clock plan and budgets
=========================

9.1 Clock tree
--------------

clk enters at the centre of the north edge. From there the top's trunk follows the
north band on M6 to the clock pin at the centre of each slice's north edge, and
crosses over the slices on M7 to reach the south band. Inside each slice a separate
tree is built, its trunk on M5 and M6. The top's tree is balanced against the slice's
insertion delay, as given in the slice's timing view, to hold the clk skew across all
registers of the flattened design within 100 ps. apb_clk enters on the west edge and
feeds only the APB registers in the west end of the north band.

9.2 Port budgets
----------------

Every path between the two levels has a register at the slice boundary, since each
slice input is captured directly by a register and each slice output is driven
directly by one. On the top's side such a path consists only of a register, the wire
and perhaps a few buffers. The farthest of these wires runs from the middle of a band
to the outer slice.

The slice's port budgets follow from this rule. The slice's constraints give the top
450 ps of the 1,250 ps cycle at every slice port: about 60 ps from clock to output,
about 250 ps for a repeated wire of up to 200 um along a band, one gate and margin.
The slice keeps the other 765 ps, after the 35 ps uncertainty, for its own
pin-to-register and register-to-pin wires, so its boundary registers need not sit at
the pins. Flat timing across the hierarchy is checked by the project's script, so a
shortfall on either side is seen directly.

The top's own port budgets are listed in section 12. The top registers each input
before using it and drives disp_ready, load_ready and all outputs from registers, so
each of these budgets covers only a wire and one register inside the block. Two
exceptions are timed as such: store_ready also enables the store output clock gates
(a gating check within the 625 ps budget), and the load words reach the slices from
the staging macros' outputs without a register, so the macro's clock-to-output counts
against the slice's 450 ps input share.

10. Power grid and IR drop
==========================

10.1 Grid
---------

No shape of any kind, power included, may lie on a reserved track. M6 and M7 allow a
width of 0.032 um (the minimum) and then 0.160 um and up. A 0.160 um wire with its
0.072 um spacing on each side needs 0.304 um, more than the 0.224 um left between the
wires of two reserved tracks. Power on M6 and M7 is therefore built from minimum-width
wires on free tracks.

Inside the slice the grid consists of rails on M1 and M2 and straps on M5 at a pitch
of 2.7 um. The slice exposes its supply as 33 pairs of minimum-width M6 wires on free
tracks, grouped into pins. At
the top, straps on M8 and M9 cover the block, and minimum-width M7 wires on free
tracks connect them down to the slice pins. Supply enters the top at M9 points spaced
50 um apart in both directions, which model the cluster's bumps. This is an
assumption, and Paikauhale-VPU integration notes state it.

10.2 IR budget
--------------

Static IR drop may reach 3% on each rail. Because the drop inside a slice adds to the
drop in the top grid above it, each level gets half, 1.5%.

The currents that the two analyses must carry are listed below.

========  ===============================================  ============================
Level     Current drawn from the grid                      Source of the figure
========  ===============================================  ============================
slice     4 banks x 3 mW, plus the slice logic             logic from the slice's own
                                                           power run
top       5 macros x 2 mW, plus the top logic, plus the    each slice's power from that
          four slices (4 x 3 mW banks each plus their      slice's own run
          logic)
========  ===============================================  ============================

The top's analysis must include the slices' current, since every milliampere a slice
draws passes through the top's M9, M8 and M7. The sign-off analysis adds each hardened
slice's own power at its instance, and the M7 wires over each slice are sized with it.

The M7 count follows from the top's share. At 0.63 V, 1.5% is 9.5 mV. A single-cut
stack from M9 to the slice's M6 pins has about 23 ohm (V8, V7 and V6 of the kit's
extraction setup), so N stacks per rail carry a slice current I with a drop of
23 I / N, not counting the short M7 and M8 runs. For the first grid the slice logic
is assumed to draw as much as its banks, 24 mW in all and 38 mA per slice. Keeping the
stacks to a third of the top's share then needs about 275 stacks per rail over each
slice. The slice offers one M6 pin wire per rail every 20 reserved-track periods
(5.12 um), 33 over its height, so about 9 M7 wires per rail must cross each slice,
18 of the about 1,270 free M7 tracks over it. These counts are design values. They
are replaced by the figure from the slice's power run and confirmed by the static IR
analysis of both levels.

11. Manufacturability rules
===========================

The product's rules tighten the stock kit setup and never relax it. At build time a
flow script writes them into a copy of the kit setup in the build folder.

================================  =================================================
Rule                              Implementation
================================  =================================================
clock trunk layers                root to last buffer stage on M5 and M6 in the
                                  slice, on M6 and M7 at the top
padding of pin-dense cells        one site left and right of each cell having five
                                  or more signal pins, scan flops included
reserved tracks                   every fourth M6 track over the slices and every
                                  fourth M7 track over the block, free of every
                                  shape
================================  =================================================

Each routed database produces a rule report with three counts: pin-dense cells
without padding, shapes of any kind on a reserved track, and clock-trunk wiring below
the trunk layers other than pin access. All three must be zero.

12. Targets
===========

Each target is listed below with its limit and the check that measures it. The port
budgets hold in func, taken from the mean arrival of the clock, with a
BUFx4_ASAP7_75t_R driving each input and 10 fF on each output.

====================================  ===================================  ==========================
Target                                Limit                                Measured by
====================================  ===================================  ==========================
setup, SS with 5% OCV                 no violation, func and shift         sign-off timing, both
                                                                           levels
hold, SS and FF                       no violation                         sign-off timing
input budget, dispatch                560 ps                               sign-off port budgets
input budget, load                    500 ps                               sign-off port budgets
output budget, store                  625 ps                               sign-off port budgets
input budget, store_ready             625 ps                               sign-off port budgets
output budget, result                 560 ps                               sign-off port budgets
APB ports                             4.0 ns in and out                    sign-off port budgets
other ports, func                     50% of their clock                   sign-off port budgets
all ports, shift                      4.0 ns                               sign-off port budgets
clk skew over the hierarchy           100 ps                               project script
store latency                         13 cycles or fewer                   FIGURE store_latency_cycles
sustained throughput                  6 FMAs per cycle or more             FIGURE fma_per_cycle
                                                                           (workload run)
Vt mix                                SLVT at most 25% of cells            project script, on each
                                                                           level's final routed
                                                                           database
static IR drop                        3% per rail (1.5% slice, 1.5% top)   sign-off IR analysis
cell count                            32,000 top, 52,000 slice             sign-off
slice utilisation                     52% at the start                     project script, on the
                                                                           slice's floorplan
aspect ratio                          slice about 1:1.6, block 1.9:1       project script
channel width                         10 um at most                        project script
rule report                           zero in every count                  rule report
flat timing across the hierarchy      no violation                         project script
scan shift                            every chain shifts                   scan simulation
reset                                 no control output unknown            four-state simulation
====================================  ===================================  ==========================

The ready outputs (disp_ready, load_ready) take the budget of their interface.

13. RTL freeze and measured outlines
====================================

The RTL is frozen at commit 3976833, the last change to rtl/, which took store_ready
off the store staging's entry clock gates after the top's first clock-tree run missed
setup there by 46 ps. From freeze on, an RTL change needs a reason from a report, a
review finding or a failing test. The outlines below follow from the measured cell
area at 52% slice utilisation and are fixed with the freeze.

==============================  ===============  ==========================  ===========================
Item                            Design value     Measured or fixed           Source
==============================  ===============  ==========================  ===========================
slice cells                     26,000           40,867                      flow synthesis
top cells, slice as black box   16,000           26,147                      flow synthesis
slice cell area, with padding   3,720 um2        6,578 um2                   slice floorplan
top cell area, with padding     2,290 um2        4,271 um2 in the bands      top floorplan
slice core                      90 x 145 um      106.22 x 170.10 um          (6,578 + 2,809) / 0.52
                                                 (18,068 um2)                at 1:1.6
slice die                       none             108.378 x 172.260 um        core and 1.08 um margin
                                                 (18,669 um2)
slice utilisation               52%              52.3% padded                floorplan check
block die                       378 x 199 um     454.140 x 228.690 um        4 slices, 3 channels,
                                                 (103,857 um2)               bands and margin
block aspect ratio              1.90 : 1         1.99 : 1                    top floorplan
north band, south band          38 um, 16 um     38.1 um, 16.2 um            top floorplan (rows)
channel                         6 um             6.006 um                    top floorplan
collector depth                 none             8                           section 4.5
store latency                   10 cycles        11 cycles                   latency run
sustained throughput            6 or more        7.96 FMAs per cycle         workload run
peak throughput                 8                8.00 FMAs per cycle         peak run
==============================  ===============  ==========================  ===========================

The block is 1.99 : 1 rather than about 1.9 : 1 because the band heights are set by
the queue macro and by routing, not by the slices, so they did not grow with the
slice.

14. Known weaknesses
====================

The weaknesses known in the design as built are listed below.

* The slice is about 57% larger than estimated (40,867 cells against 26,000). Its
  outline grew from 90 x 145 um to a die of 108.4 x 172.3 um, and the block outline
  grows with it.
* A reduction's write-back into vd has no chaining check in the slice. It relies on
  the scoreboard, which holds every later instruction that names vd at issue until the
  reduction's token. A slice driven on its own needs the same guarantee from its
  driver.
* Only slice 0's tags are used (done, store word and partial tags). The assertion in
  vpu compares the four slices' done tokens in every cycle. The store word and partial
  tags of slices 1 to 3 are not compared.
* The enable of the STALL and ILLEGAL counters' clock gates serves power only. A
  counter adds its event bits, which are zero whenever the gate would be closed, so an
  enable stuck at one changes no result and no run can see it.
* Four slice-level mutants survive the top-level bench because their effect cannot
  reach a port. A lost reset of the reduction's pair-step register matters only for a
  one-cycle reset, and the stray add it causes is cleared before any new reduction
  uses its accumulator. A NaN with a wrong payload inside a slice's reduction adder is
  turned into the canonical NaN by the top's adder. The accumulator's fresh flag is
  constant at two lanes, where the group number never reaches four. The write-back
  address register follows a tag that the top holds between reductions.
* At LANES = 1 the coverage and mutation checks run only in make function-lanes1,
  outside CI (R147: both levels 100% of lines and branches; top 30 of 30 and 18 of
  20 control mutants, slice 28 of 30 and 18 of 20). CI runs the twelve bench runs at
  LANES = 1 and the listed faults, so a fault in code that only LANES = 1 builds is
  caught in CI only if one of those runs shows it. Of the slice's four survivors at
  LANES = 1, three are those listed here for LANES = 2 (the pair-step reset, the NaN
  payload, the write-back address register). The fourth, control mutant 95, holds
  row 4 of the collector's age matrix at zero (rtl/slice/vpu_collector.sv, line
  269), so that entry 4 never counts as older than another entry. Where entry 4 is
  the oldest of two entries that request one bank in the same cycle, both would be
  granted and the bank read at the OR of their addresses. No run at LANES = 1 makes
  that conflict: with the mutant in, the workload and mixed runs end on the same
  cycle as without it (12,635 and 15,323 cycles). No run was written for it. At
  LANES = 2 the same change is mutant 94 of the slice's control draw, and the enables
  run catches it (R149).
* A lost reset of the load port's valid register (mutant 95 of the top level's
  control draw) changes nothing at the ports for a reset of two cycles or more, and
  section 7.1 of the interface asks for at least 16 at the nominal clocks. While
  rst_n is low, load_ready is low, and a beat held in the port register drains into a
  staging slot whose counters are still in reset, so it is overwritten before any
  read. Only a one-cycle reset with a beat that its core's full staging cannot take
  shows the fault. No run applies such a reset, so the mutant survives. A copy of the
  RTL with the reset branch left empty fails the clkreset run, since that freezes the
  register instead.
* The slice's scan outputs are timed against the slice's own budget, which leaves
  little of the 625 ps top port budget for up to 400 um of wire to the west edge. The
  top meets it only with repeaters every 70 um along the south band (+29.6 ps at global
  route in run R15, 51 ps short without them in R6). The slice's chains do not end next
  to their pins, and the slice's scan-out budget was not tightened.
* A load reservation removes the starvation of a four-beat load, but no run holds the
  short loads long enough to show an unbounded wait without it. The loads traffic of
  the stores run checks data and completion only.
* The clock trunks of both levels leave their trunk layers. The trunk is routed alone
  ahead of the signal nets, with M2 up to the trunk blocked outside 0.3 um windows at
  the trunk's pins, and the rule report then counts 47 segments below M5 on 191 trunk
  nets in the slice (R117, R130, 135 before). At the top the stage left 145 below M6,
  the signal route 207, and the final route 280 on 391 trunk nets (R132, against 766 on
  R109's final route, before the stage existed). What the stage leaves lies in windows that neighbouring trunk pins leave
  open (clock gates and delay cells side by side), which a net of the trunk may use away
  from its own pins. The rest comes from the signal route and the later incremental
  routes, which rip trunk wires up around their markers and route them again without
  windows. The router has no layer range per net. Holding routed trunk nets as
  obstructions keeps their shapes through a route (a slice signal route so held added
  no segment, R129), and rerouting the offending nets alone took the slice's 29 to 4 in
  one probe, but as a stage the clustered clock gates left 17 nets after the second
  round (R127), so neither is in the flow.
* A stage's result depends on its thread count. The counts are fixed in the Makefile
  and flow/vpu.mk, and a rebuild with the same inputs repeats (R117's slice global route
  is R109's byte for byte, and R130's slice repeats R117's figures). Runs made by hand
  at other counts, as R88's global-route clock ECO was, do not repeat the flow's results
  (R91 against R109: 158 against 31 markers after pass 6 of the top's route). The top's
  signal route did not repeat between R125 and R132 either, although both ran the same
  flow at 12 threads on slices with the same figures: its first pass left 20,006
  markers in R125 and 19,777 in R132, while the trunk stage before it left 145
  segments below M6 in both. From R132's own inputs the stages from the slice views to
  the signal route wrote identical databases again (R141 to R143), so the difference
  lies in R125's inputs, made on an earlier machine from R117's slice, which is not
  kept. Whether that slice or that machine caused it was not found.
* The routed top's clock ECO stops on clk's skew over the hierarchy at SS (90 ps or
  less), on a pass that gains under 1 ps or changes no net, or after four passes, and
  fails over 100 ps. It aims its own window at 96 ps, so on a build like R109 it ends at
  about 90 ps with a warning (91.1 then 90.3 ps, R115). On the top rebuilt on R117's
  slice with the trunk stage it found 105.3 ps, estimated 94.4 ps after its first pass
  and read 104.9 ps once the changed clock nets were routed, and failed (R125). The
  latest register lies in g_store[3], which global placement pulls west of its pins
  into the crowded part of the south band (R126). Rebuilt from an empty build on the
  same flow (R132), the top read 90.8 ps after the first pass and 89.0 ps after the
  second, and the stage passed, so the margin to the limit depends on how the signal
  route comes out. FF is not measured there, only by check-skew (78.2 ps on R132,
  R137).
* The scoreboard's comparators are placed as one dense cluster in the north band
  (98% of a 10 um bin after global placement), where the top's first router pass left
  a quarter of its markers (R26). Spreading it with placement padding cost setup and
  global-route overflow (R30); the cluster needs room of its own, or a placement that
  keeps its timing.
* Global placement pulls the outer store buffers toward the middle of the south band:
  g_store[0] has 344 of its 585 registers east of slice 0's column and g_store[3] 503
  of 585 west of its pins (R126, on R125's global route). Between x = 92 and 349 um the
  band's upper rows are 70 to 89% full and their M2 and M4 guides up to 107% of
  capacity, while both ends of the band are nearly empty. Section 4.9 places each store
  staging below its slice, and no region holds it there.
* On the scan outputs, the slower of slice 3's outputs (scan_out[15]) missed setup by
  6.8 ps after the tree with the held repeaters (R31) and was met after the global
  route's repair.
