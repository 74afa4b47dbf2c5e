===================================
Paikauhale-VPU integration notes
===================================

1. Block
========

Paikauhale-VPU is delivered to the chip as one hard macro, vpu, for ASAP7. It holds
the top-level logic, five register file macros and four instances of one hardened
slice, vpu_slice, each with four SRAM banks. The slice is signed off (SIGNOFF PASS,
R133). The block's sign-off is open on a single item, its static IR drop, where the
sign-off tool's model of a hardened slice does not fit this grid (SIGNOFF OPEN, R136,
section 7.3).

Every figure below names the run that made it. The block was rebuilt from an empty
build on the current flow. The slice was built with its clock trunk routed first
(R130), and the top was built on that slice with its own trunk stage (R132). The
figures come from the sign-off reports of both levels on these databases, R133 for the
slice and R136 for the top, from the project's own checks on them (R137) and from the
hand-off (R138). The run table of Runs, section 1, lists them. The transfer rules that
the crossbar and software must keep are specified in Paikauhale-VPU interface,
sections 5, 6.3 and 7.

2. Outline and pins
===================

2.1 Outline
-----------

The outline is fixed since RTL freeze (Paikauhale-VPU specification, section 13).
The block's main dimensions are listed below.

=============================  ============================================
Item                           Value
=============================  ============================================
block die                      454.140 x 228.690 um (103,857 um2)
block core                     451.548 x 226.530 um
slice die                      108.378 x 172.260 um, four instances, R0
slice origins                  x = 1.296, 115.680, 230.064 and 344.448 um,
                               y = 17.280 um
channels between slices        6.006 um
north band, south band         38.1 um, 16.2 um
signal layers                  M1 to M7 (M1 to M6 inside the slices)
supply layers above signals    M8 and M9, power only
=============================  ============================================

2.2 Pin sides
-------------

The block has 790 pins. Every signal pin stands on the north, south or west edge,
and the east edge has none. The pins of each edge on R132's database are listed
below, with their span along the edge measured from the die's south-west corner.

=====  =====  =====  ==================================================================
Edge   Layer  Pins   Placement
=====  =====  =====  ==================================================================
north  M5     350    load_data[64s+63:64s] above slice s (x = 25.260 to 428.892 um).
                     disp_*, load_valid, load_ready and load_tag in the middle
                     (x = 211.788 to 238.572 um), with rst_n at 226.764 and clk at
                     227.052 um.
south  M5     331    store_data[64s+63:64s] below slice s (x = 25.260 to 428.892 um).
                     store_valid, store_ready, store_tag and result_* in the middle
                     (x = 219.852 to 234.252 um). scan_in and scan_out of chains 4 to
                     15 by the west side of slices 1 to 3 (x = 117.660 to 348.444 um).
west   M4     107    APB ports at the north end (y = 197.868 to 223.500 um), with
                     apb_rst_n at 223.212 and apb_clk at 223.500 um. scan_en, scan_in
                     of chains 0 to 3 and both ports of chains 17 to 19 below them
                     (y = 194.700 to 197.580 um). scan_out of chains 0 to 3 and both
                     ports of chain 16 at the south end (y = 7.932 to 9.372 um).
all    M9     2      VDD and VSS as straps over the whole block (section 7.1).
=====  =====  =====  ==================================================================

The pin orders of the hand-off (section 10) give the exact position of every signal
pin. No pin lies on a reserved track.

3. Port timing
==============

The port budgets of Paikauhale-VPU specification, section 12, are the share of the
cycle left to the chip. They are counted from the block's mean clock arrival
(section 4), with BUFx4_ASAP7_75t_R driving each input and 10 fF on each output.
The budgets in func and the margins that sign-off left inside the block on R132's
database (R136) are listed below by interface. Each margin is the least slack of a
path between a port and the block's first or last register, setup at SS (0.63 V,
100 C) and hold at FF (0.77 V, 0 C), the worse of the three corners in each case.

=========  ==================================  ========  ============  ===========
Interface  Ports                               Budget    Setup margin  Hold margin
=========  ==================================  ========  ============  ===========
dispatch   disp_valid, disp_data (in)          560 ps    +294.4 ps     +29.3 ps
dispatch   disp_ready (out)                    560 ps    +410.9 ps     +108.8 ps
load       load_valid, load_data, load_tag     500 ps    +217.2 ps     +28.9 ps
           (in)
load       load_ready (out)                    500 ps    +489.1 ps     +88.0 ps
store      store_valid, store_data,            625 ps    +287.0 ps     +52.4 ps
           store_tag (out)
store      store_ready (in)                    625 ps    +53.7 ps      +27.0 ps
result     result_valid, result_data,          560 ps    +234.6 ps     +64.4 ps
           result_tag (out)
APB        apb_p* inputs                       4.0 ns    +5,732.1 ps   +44.4 ps
APB        apb_p* outputs                      4.0 ns    +5,677.0 ps   +52.6 ps
reset      rst_n                               625 ps    +63.8 ps      +56.7 ps
reset      apb_rst_n                           5.0 ns    +4,488.1 ps   +21.4 ps
scan       scan_in[18:0]                       625 ps    +47.0 ps      +16.5 ps
scan       scan_out[18:0]                      625 ps    +50.7 ps      +125.6 ps
scan       scan_in[19], scan_out[19]           5.0 ns    +4,747.3 ps   +52.1 ps
=========  ==================================  ========  ============  ===========

store_ready also enables the clock gates of the store output registers, so its
setup margin is that of a gating check. In shift every port has 4.0 ns at 100 MHz,
and the least margins are +5,422.0 ps for setup (scan_in[17]) and +16.5 ps for hold
(scan_in[0]) in R136. Inside the block sign-off read +18.8 ps of setup at SS and
+10.2 ps of hold at FF (R136), and the project's flat timing across both levels
passed in all six corner and mode sessions with the same worst figures (R137).

4. Clocks at the boundary
=========================

clk enters at the middle of the north edge and apb_clk at the north end of the west
edge. The two clocks are asynchronous. In shift both run at 100 MHz. The insertion
delay from each clock pin to the mean arrival at the top's registers, as sign-off
measured it on R132's database (R136), is listed below with the spread of the port
registers around that mean.

=======  =============  ==========  ==========  ==========  ==============================
Clock    Period (func)  SS          TT          FF          Port registers at SS
=======  =============  ==========  ==========  ==========  ==============================
clk      1.25 ns        427.8 ps    322.3 ps    261.9 ps    within 30.7 ps of the mean
                                                            (limit 62.5 ps)
apb_clk  10 ns          86.3 ps     63.3 ps     50.9 ps     within 7.1 ps of the mean
=======  =============  ==========  ==========  ==========  ==============================

Over both levels, clk reaches its registers and macros between 428.0 and 517.0 ps
at SS (89.0 ps of skew against the 100 ps target) and between 251.5 and 329.7 ps at
FF (R137). Inside a slice the mean arrival from the slice's clock pin is 269.5 ps at
SS (R133).

The budgets hold when the chip's registers at each interface are clocked at the
block's mean arrival. The clock uncertainty in the constraints of both levels, 35 ps
for setup and 8 ps for hold, is the only allowance for skew between the chip and the
block. A chip whose clock at those registers is offset from the mean takes the offset
out of the margins of section 3. Across every clk port the margins allow the chip's
clock to be 47.0 ps late or 16.5 ps early, both limits set by the scan inputs. On
the dispatch, load, store and result interfaces alone the window is 52.4 ps late
(store_data) and 27.0 ps early (store_ready). For apb_clk the window is 52.6 ps late
and 21.4 ps early. These windows are R136's margins and assume that the chip uses
its whole budget.

5. Resets
=========

Both resets are active low and synchronous to their own clock. No flop in the block
has an asynchronous reset, so a reset acts only while its clock runs. The two resets
are listed below.

==========  ========  ==========================  ===============================================
Reset       Clock     Minimum width               Effect
==========  ========  ==========================  ===============================================
rst_n       clk       8 clk cycles and 2 apb_clk  clears the clk domain, ENABLE keeps its value
                      cycles (16 clk cycles at
                      the nominal clocks)
apb_rst_n   apb_clk   2 apb_clk cycles            sets ENABLE to 0x000000FF and resets the APB
                                                  side of the counter handshake
==========  ========  ==========================  ===============================================

The resets may be asserted and released independently and in either order. rst_n
acts in three steps. disp_ready, load_ready, store_valid and result_valid are low
from the first clk edge at which rst_n is sampled low, the rest of the top resets one
edge later, and each slice one edge after the top. After rst_n rises, disp_ready and
load_ready rise at the second clk edge at which it is sampled high, so the first
transfer can take place at the third. The behaviour of every port under each reset,
and what the first access after each sees, are specified in Paikauhale-VPU
interface, section 7.

6. Scan
=======

Scan is full and mux based, with 20 chains that each stay within one clock. In
shift, scan_en is 1 and clk and apb_clk both run at 100 MHz. scan_en also drives the
test enable of every clock gate directly. The constraints hold it at 0 in func and
at 1 in shift, so no path from scan_en is timed, and it must be settled before the
clock edges that follow a change of mode. The chains are listed below.

========  ==========  ========  ====================  =======================================
Chains    Registers   Clock     Flops                 Ports
========  ==========  ========  ====================  =======================================
0 to 3    slice 0     clk       1,661, 1,661, 1,661,  west edge, scan_in at the north end,
                                1,662                 scan_out at the south end
4 to 7    slice 1     clk       as chains 0 to 3      south edge, x = 117.660 to 119.676 um
8 to 11   slice 2     clk       as chains 0 to 3      south edge, x = 239.052 to 241.068 um
12 to 15  slice 3     clk       as chains 0 to 3      south edge, x = 346.428 to 348.444 um
16        top         clk       1,832                 west edge, south end
17, 18    top         clk       1,832, 1,833          west edge, north end
19        top         apb_clk   76                    west edge, north end
========  ==========  ========  ====================  =======================================

The kit's scan flops have only an inverted output, so every stage of a chain
inverts the data. The flow writes the order and polarity of the flops of each chain
with the placed design. The shift through all 20 chains, 32,153 flops in all, passed
in simulation of the routed netlists of both levels (R137).

7. Supply
=========

7.1 Supply pins and feed points
-------------------------------

The block has one supply pair, VDD and VSS, at 0.70 V in the typical corner. Its
supply pins are the M9 straps of its grid, 1.6 um wide and running north to south
across the whole die, one of each net every 6.4 um, with 70 VDD and 71 VSS straps.
M8 carries straps of the same width and pitch from west to east.

The analyses feed the grid at points that stand for the cluster's bumps. They are an
assumption of this design, listed below. The chip team must confirm that its power
delivery reaches them or repeat the IR analysis with its own feed points.

========  =======================  =====  ==============================================
Net       Bump grid                Bumps  Feed points
========  =======================  =====  ==============================================
VDD       x, y = 25 + 50 n um      45     115, on every VDD M9 strap under each bump's
                                          16 um pad, at the bump's y
VSS       x, y = 50 + 50 n um      36     92, on every VSS M9 strap under each bump's
                                          16 um pad, at the bump's y
========  =======================  =====  ==============================================

7.2 Slice supply pins and the top grid
--------------------------------------

A chip-level IR analysis of the block depends on how the slices draw their current
from the top's grid. The slice's supply pins in its abstract, and the top's grid
over them, are listed below.

=================================  ===================================================
Item                               Value
=================================  ===================================================
slice pin layer and shape          M6, horizontal wires 0.032 um wide (the minimum)
                                   and 106.218 um long, from x = 1.080 to 107.298 um
                                   of the slice
slice pin count                    33 VDD and 33 VSS
slice pin pitch                    5.12 um, VSS 0.064 um above VDD, first VDD at
                                   y = 5.392 um of the slice
grid inside the slice              M5 straps 0.12 um wide at 2.7 um, M1 and M2 rails
top wires over the slices          M7, 0.032 um wide on kept tracks, one VSS and one
                                   VDD wire 0.256 um apart every 4.096 um
crossings landed on each slice     26 M7 wires per net, each with a V6 cut on every
                                   pin of its net, 858 cuts per net and slice
path to the supply pins            M7 to the M8 straps by V7 cuts, M8 to M9 by V8
                                   cuts at 0.114 um cut pitch
=================================  ===================================================

The flow's power grid stage landed 3,432 V6 cuts per net on the four slices (R132).
A slice's current therefore enters the top's grid spread over its whole area, and an
analysis must spread it in the same way. The register files have M7 grids of their
own over them, and the bands' rails reach M7 through via stacks at every sixth rail
with M3 straps under each M7 wire.

7.3 IR budget and the stand-in for the tool item
------------------------------------------------

Static IR drop may reach 3% of the supply on each rail, 1.5% in the slice and 1.5% in
the top's grid above it (Paikauhale-VPU specification, section 10.2). The figures of
both levels' sign-off (R133, R136) and of the own checks (R137) are listed below, in
percent of 0.70 V.

===========  ======  ======================================  ============  ============
Level        Share   Analysis                                VDD           VSS
===========  ======  ======================================  ============  ============
slice        1.5%    sign-off, fed over its M6 pins          0.41%         0.42%
top          1.5%    sign-off, each slice drawn at its       5.31%         5.27%
                     centre
top          1.5%    own check, standing in                  1.04%         1.37%
both         3%      slice and stand-in                      1.46%         1.79%
both         3%      slice and sign-off's top figure         5.72%         5.68%
===========  ======  ======================================  ============  ============

Sign-off's ir check draws each hardened slice's whole current at the slice's centre,
into its M6 pins, so most of the drop that it reads lies along those pins within 2 um
of that point, while the slice's cells draw their current along all 106 um of each
pin. Its top figure is therefore kept open as a tool item, and the project's own
check stands in for it. The own check runs PSM on the top's routed grid with
sign-off's feed points and sign-off's power, with each slice's and register file's
power spread along its supply pins by taps every 0.512 um. The IR total is judged
with the stand-in's figure while the tool item is open, and it passes in R137 (1.46%
VDD, 1.79% VSS). With sign-off's own top figure it fails. Sign-off 1.6d's ir item
read the same 5.31% VDD and 5.27% VSS on R132's databases (R136) as on R109's.

8. Power at the workload
========================

Power is taken in func at TT (0.70 V, 25 C) with clk at 800 MHz, on the workload run
in which four cores send independent 32-element vfmacc.vv (7.96 FMAs per cycle). The
activity comes from a simulation without cell delays, so glitches are left out. The
power on R132's database (R136), and its split as read from sign-off's power of each
instance, is listed below.

===================  ======  ==========  ================================================
Part                 Count   Power       Basis
===================  ======  ==========  ================================================
slices               4       150.68 mW   37.67 mW each from the slice's own run
                                         (R133), of which 21.22 mW are its banks
register files       5       32.19 mW    their Liberty, and 2 mW added to each
top standard cells   40,194  5.28 mW     the block's extracted parasitics
block                        188.15 mW   268.8 mA per net at 0.70 V
===================  ======  ==========  ================================================

The macros' power is what their views and the added 2 mW state, so the power and the
IR drop that follows from it are estimates.

9. Reserved tracks and clock trunks
===================================

One M7 track in four over the whole block, and one M6 track in four over each slice,
carries no shape of any kind and is left for the cluster mesh's feedthroughs. The
chip may use those tracks. Their centres in block coordinates are listed below.

=====  ============================  ===================  ===============
Layer  Centres                       Length               Tracks
=====  ============================  ===================  ===============
M7     x = 0.208 + 0.256 n um        the die's height     1,774
M6     y = 17.488 + 0.256 n um       each slice's width   673 per slice
=====  ============================  ===================  ===============

The clock trunks, from the root to the last buffer stage, run on M6 and M7 at the
top (M6 along the north band, M7 over the slices) and on M5 and M6 inside the slices.

The rule report of each level counts three things: pin-dense cells without padding,
shapes on a reserved track, and clock-trunk wiring below the trunk layers other than
pin access (Paikauhale-VPU specification, section 11). Under each count that is not
zero it lists the first five findings, a trunk segment by its net, layer and box in
database units, and it states the 1.0 um that it allows for pin access. All three
counts must be zero. The report fails on both levels on the trunk count, as listed
below for the slice of R130 and the top of R132, both routed with the trunk stage
(R137).

========  ===================  ===================  =====================================
Level     Unpadded cells       Shapes on reserved   Trunk segments below the trunk layers
                               tracks
========  ===================  ===================  =====================================
slice     0 of 16,092          0 on 673 tracks      47 below M5, on 191 trunk nets
top       0 of 8,959           0 on 1,774 tracks    280 below M6, on 391 trunk nets
========  ===================  ===================  =====================================

At the top most of these segments are the detailed router's steps of under 0.5 um
between M6 tracks through M5 (R106, on R98's route). A rebuild of the top with the trunk
stage (R125) counted 145 after the stage and 398 on 406 trunk nets after its clock ECO,
which failed on clk's skew (104.9 ps). The rebuild of R132, whose clock ECO passed at
89.0 ps, counted 145 after the trunk stage, 207 after the signal route and 280 on its
final database. The hand-off's rule reports give the same counts (R138). None of the
segments lies on a reserved track. The specification's known weaknesses (section 14) describe the
cause.

10. Hand-off views
==================

``make handoff`` writes one set of views for each level. The chip needs the block's
set, and the slice's set serves only to re-time or re-verify the block on its own.
Each view is listed below with its corner or mode.

================  ==========================================================  ==============
View              Content                                                     Corner, mode
================  ==========================================================  ==============
GDS               routed layout with fill, in which the SRAM and register     none
                  file macros are empty cells whose layout must be merged
LEF               abstract with the outline, signal pins, supply pins and     none
                  obstructions
Liberty           timing model of the ports, one file per corner, each        SS, TT, FF
                  written in its own timing session
logical netlist   Verilog of the routed design without fill, tap and decap    none
                  cells
physical netlist  Verilog of every cell with its supply pins, for LVS         none
SPEF              parasitics of the routed design, one file per corner        SS, TT, FF
SDC               constraints of one mode each, self-contained: clocks,       func, shift
                  case analysis on scan_en, port budgets, drivers and
                  loads, derates and the crossings' exceptions
rule report       the three counts of section 9 and their first findings      none
pin orders        the pins of the north, south and west edges in order,       none
                  with their positions
================  ==========================================================  ==============

The corners are SS (0.63 V, 100 C, with 5% OCV), TT (0.70 V, 25 C) and FF (0.77 V,
0 C). The kit has one set of extraction rules, so the three SPEF files carry the
same parasitics (62.68 pF of wire capacitance at SS and at FF, R136).

The SRAM and register file macros have typical-corner views only, and their arcs
carry a 10% derate at SS and FF. Every timing figure of a path through a macro, and
the Liberty arcs that include one, are therefore estimates, and so are power and IR
drop (section 8). The kit has no layout for the macros, so sign-off's DRC and LVS
took them as their LEF pins. The DRC deck ran on 212 of the block's 1,058 windows
(R136) and on 40 of the slice's 198 (R133), and LVS traced metal and vias to the
cells' pins without device extraction, since the kit has no LVS deck.

Each SS and FF Liberty file says in its header that it is an estimate for that reason.
The SDC files are written out resolved, so they need no script of the sign-off
installation. The target reads each one back into a fresh timer with the logical
netlist, the cell views and the SPEF, and compares its clocks, its count of each
constraint and its worst slack with those of the writing session. It fails on any
missing or empty view or failed step. On the final databases of R130 and R132 it took
520 s and every read-back matched (R138).
