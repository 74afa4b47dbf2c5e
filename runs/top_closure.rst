=============================================
Top placement, clocks and second full pass
=============================================

This record follows the first full pass (full_pass.rst). The build machine was replaced
before it, so both levels were rebuilt from the committed sources: the slice first
(R47), and the top on provisional slice views from the slice's global route while the
slice routed (R41 to R46), then on the slice's final views (R49). Run numbers are those
of index.rst. Figures at SS are with 5% OCV and 35 ps of setup uncertainty.

1. The dense bin in the north band (R41)
========================================

Global placement trials on the top's floorplan (scratch copies of
flow/vpu/global_place.tcl with one option changed, 2 to 4 threads), measured by cell
area in 10 um bins and by half-perimeter wire length:

=========================================  ==============  ===================
Trial                                      Densest bin     Wire length (um)
=========================================  ==============  ===================
as committed (band regions)                97%             310,919
-routability_driven                        96%             306,144
-overflow 0.03                             91%             344,944
band regions removed before placement      54%             281,650
=========================================  ==============  ===================

The densest bin (x 180 to 190 um, y 200 to 210 um, right above slice 1) held cells of
the load staging's control (staged, job, occupied, write and read slots), the
scoreboard's row counters, dispatch and issue registers and their logic: 2,076 cells in
three bins, of which 66 were the scoreboard's. The placer initialises each region on
its own (GPL-0032), and the load staging's region, two boxes either side of the middle,
had its control registers in the middle among the dispatch region's cells. The first
pass's marker square of R26 is this bin, not the scoreboard's comparators as section 7
of full_pass.rst read it. The regions are now lifted before global placement.

2. Placement without regions: the reset path (R42, R44 to R46)
==============================================================

Without regions the ready registers' reset path came out long three times:

* R42, rst_n at the west edge's north end: rst_n to disp_ready -60.4 ps after the
  tree's slow-corner repair. The interface description puts rst_n at the north edge's
  middle, beside clk; the pin plan now does too.
* R44, rst_n at the north: the gate that the ready registers share (NAND of rst_n and
  the reset copy, which also feeds a south register) stood in the south band, so the
  path ran down past the slices and back: -35.2 ps at SS on global routes, in a session
  of its own. Placement's resizer had hung the gate on a south branch of rst_n's buffer
  tree; its buffering is no longer kept (-keep_resize_below_overflow 0).
* R45 (trial): without that buffering the gate was placed in the channel between
  slices 1 and 2, where the legaliser would take the nearest row, in the south band.
  Cells left between the bands now go to the band where most of their pins' partners
  lie (11 cells in R46, 15 in R49).

In R46 the reset path met, and slice 3's scan output missed by 53.3 ps at SS: its run
from the slice's west side to the west edge went through five repeaters, with 355 ps of
the 590 ps budget spent inside the slice. The scan ends of the chains through slices 1
to 3 now stand on the south edge by their slice's west side, and the repeaters built
before placement are gone (R49: worst placed path +65.9 ps).

3. Port registers and apb_clk
=============================

R38 found the load staging's port registers 95.6 ps from the port registers' mean at
SS (limit 62.5 ps). An own diagnostic (clock arrival at SS, placement parasitics, at
every flop reached combinationally from an input or reaching an output, scan ports
excluded) showed why: one clock gate, u_load_staging.u_port_gate, clocks 259 of them
across 370 um, and its tree ran 90 ps later than the others (mean 490.8 ps against
439.5). That gate now has a root of its own beside it, off the band trunk, which the
balance loop delays only as far as the band's free registers.

====  ================================================  =================================
Run   Port flops at SS (own diagnostic)                 Largest distance from their mean
====  ================================================  =================================
R42   733 flops, 371.0 to 439.5 ps                      about 38 ps
R49   737 flops, 391.8 to 455.1 ps, mean 420.1 ps       35.0 ps
====  ================================================  =================================

The four store output gates, whose enable is store_ready, see the clock about 100 ps
before the mean, as a clock gate does; the diagnostic lists them apart, and whether
sign-off counts a gate among the port registers was not read in R38's report.

apb_clk now has a tree of its own from a root buffer at its port (76 registers, 78 to
80 ps of latency in R42's diagnostic), which also gives the port its buffer.

4. Repair after the global route (R42, R43)
===========================================

R42's global route left a 400 um run from scan_in[12] to slice 3 with one buffer
(-17.3 ps) and 22 pins over the slew limit at SS (worst 555 ps, the scan enable's run
into the south band, which repair passes over while scan_en is held). The slow
corner's repair passes after the global route now run repair_design first, with wires
over 100 um buffered and scan_en released: on R42's database, +10.8 ps and no slew or
capacitance miss (scratch trial). Run at the tree as well (R43), the same repair added
564 buffers whose global route read 132 ps short, and the repair there stopped in
GRT-0229; it runs after the global route only.

5. The slice rebuilt (R47, R48)
===============================

The slice's rebuild repeated R25: its detailed route ended after 1 h 55 min at 8 threads
with the same two M4 spacing markers (bank 1 and bank 3 against their neighbours'
read_data[0]), 304,687 um of signal wire and 547,965 vias. route_clean's rounds were
stopped three times by DRT-1231 on the same scan-enable pin,
collector.storage[5].slot[0].value[50]/SE, which the retry could not name: the router
puts the pin in its log line, not in the Tcl error. With the log captured (R48) the
retries reroute that pin's net too.

6. The top on the slice's final views (R49)
===========================================

Built from the sources at 31f86c7 with the slice's views of R47. Global route: overflow
0; one corner a session, SS setup +7.2 ps, hold +21.2 ps SS and +19.4 ps FF.

7. The top's second detailed route (R50)
========================================

With under two hours of the session left, the full route of R49's global route was
stopped in pass 0 and run again capped at one pass (ROUTE_ITERATIONS=0, 8 threads,
55 minutes), to reach a GDS and the sign-off checks that the changes above address.

==========================================  ========================  ======================
Figure                                      R32 (first pass)          R50
==========================================  ========================  ======================
router markers after pass 0                 43,499                    31,320
signal wire                                 not recorded              354,136 um
SS setup on the unfinished route            -175.1 ps (after pass 1)  -1.7 ps (1 endpoint)
FF hold on the unfinished route             -4.9 ps (after pass 1)    -4.3 ps (1 endpoint)
==========================================  ========================  ======================

Both corners were loaded in one session for these slacks. The markers of R50 by kind
and layer: Metal Spacing on M4 5,937, EOL keep-out on M2 5,250, shorts on M2 4,019,
Metal Spacing on M6 2,288, rechecks on M2 2,175 and on M3 1,502, EOL keep-out on M4
1,604 and on M3 1,354. Where they lie was not mapped in this session. The route is
unfinished; the full route is the next step.

8. Sign-off checks on R50 (R51)
===============================

`signoff run signoff/vpu.toml --only clocks,electrical` and `--only power,ir` (-j 6 each)
on R50's GDS and database, with the slice's views of R47::

  OPEN  electrical   7 of 13   slew: 17 pins over at SS, worst wire16882/A 0.480 ns (at most
                               0.32), 3 at TT and FF; every port meets a buffer
  OPEN  clocks       14 of 16  slew at TT 127.85 ps (at most 60) at g_store[3]'s entry
                               registers, 43 of 5,573 clock pins; port skew and apb_clk pass
  PASS  power        4 of 4    37.6 mW
  OPEN  ir           0 of 2    VDD 2.09% (14.6 mV) at slice 3's load staging macro, VSS
                               1.97% at slice 2's (at most 1.5%), fed over the M9 pins

Sign-off notes that the power of the macros and the slices is only what their Liberty
and power.macro_mw state, so the drop is an estimate; R38 had read 4.4% at the slices.
The rest of the top's sign-off was not run on R50.

9. Third pass: the slice's sign-off, the top's feed points and its full route (R52 to R56)
==========================================================================================

The build of the second pass was still on the machine, so nothing was rebuilt.

**Slice, full sign-off (R53).** `signoff run signoff/vpu_slice.toml -j 6` on R47's
database, GDS and views, with the lockstep guard (38 minutes)::

  FAIL  gatesim      24 of 25  all 24 gate-level runs pass (synthesised and final
                               netlists, four starts each); the pending row for them had
                               to go
  OPEN  routing      5 of 6    the two M4 spacing markers at bank[1] and bank[3]
  PASS  slack        36 of 36  setup +105.0 ps (SS), hold +8.5 ps (FF)
  PASS  drc, lvs, ir, power, electrical, clocks, equiv, crossings, coverage,
        mutants and the rest; ir 0.42% (2.9 mV), power 37.9 mW, wire 304,687 um

The gatesim row is removed from the pending list, so the slice's verdict is now OPEN on
its two markers alone.

**Top feed points (R54).** The top's power grid stage writes the feed points that stand
for bumps (build/vpu/power_sources.txt: 50 um grid for each rail, VSS offset by half a
pitch, each point on an M9 strap under a 16 um pad). scripts/power_sources.py writes them
into signoff/vpu_power_sources.toml, which signoff/vpu.toml includes as power.sources;
`make check-power-sources` keeps the two equal and fails on a moved bump
(check-power-sources-bad). `signoff run signoff/vpu.toml --only power,ir -j 1` on R50::

  PASS  power        4 of 4    189.1 mW; each vpu_slice counts with the 37.89 mW of its own
                               run (R53)
  OPEN  ir           0 of 2    VDD 5.34% (37.4 mV) at u_slice3 (398.6, 104.6), VSS 5.29%
                               at u_slice2; 115 VDD and 92 VSS feed points

R51 read 37.6 mW and 2.09%: then the slices counted only by their Liberty, as sign-off
noted, since the slice had no sign-off report of its own on this machine. Read from R54's
current file (ir/VDD.current.csv), each slice's current is drawn at the slice's centre
(x 398.637 for slice 3) through its 33 M6 pin stripes, which are 0.032 um wide and 106 um
long: the current along them, at 0.38 ohm a square, accounts for about 36 of the 37 mV.
In the slice's own run those stripes are its ideal supplies. Of the top's own cells, the
load staging macros (also drawn at their centres) read 16 to 22 mV; the worst standard
cells read 6.6 mV on VDD and 14.2 mV (2.0%) on VSS, beside slice 2's load staging macro.
So the top's grid misses 1.5% in the north band even apart from the point loads.
scripts/ir_total.py on R53 and R54 (R56): 5.76% VDD and 5.71% VSS against 3%.

**Top, full detailed route (R52).** `make vpu-final` from R49's global route, 8 threads,
no pass cap. Pass 0 ended at 31,549 markers (R50, capped at that pass on the same global route,
reported 31,320 at its end; why the two counts differ was not looked into), pass 1 at
10,485, and pass 2 was running
when this pass landed (9,122 markers at 60% of it). Sign-off of this section read R50's
database.

**Clock slew at TT (R51's item, read on R50).** The 43 registers over 60 ps hang on leaf
nets such as clknet_3_0__leaf_clock_gated38: a BUFx12 driving 8 of g_store[3]'s entry
registers spread over 111 um of the south band (x 190.6 to 301.8 um). The tree's sink
clustering groups the gated clock's registers across the whole store word register;
whether the full route brings the slew under the limit is not yet known.

**CI (R55).** .ci/run on a fresh clone of 8d02b7f with an empty HOME: pass in 37
minutes, niced beside the top's route.

**Own checks on R50 with the slice of R47 (R57).** Run on the unfinished top route, so
their figures stand only for it:

* check-flat-timing (both netlists, each slice's SPEF by -path, SS, TT and FF, both
  modes): fails on one endpoint each, setup -1.7 ps at SS (func) and hold -4.3 ps at FF
  (func and shift), the figures that the flow's own report gave for R50; TT passes
  (setup +164.3 ps, hold +9.5 ps).
* check-skew (clk over all 32,103 register and macro clock pins, flat): fails, 154.8 ps
  of late spread at SS and 117.8 ps at FF against 100 ps. Each slice spreads 77.3 ps;
  the top's own registers spread 152.2 ps, from 397.3 ps (load staging port registers)
  to 549.5 ps (u_reduce.partial[101]). The tree balances the mean latency of each band's
  free and gated registers and of the slices (build/vpu/4_cts_balance.txt: 423 to 438 ps),
  not their tails. The latest, u_reduce.partial[101], sits below the reduction's partial
  gate (u_reduce.u_partial_gate, on the south band's gated root): at SS on R50's SPEF the
  gate's clock arrives at 302.2 ps and five BUFx12 levels below it add 172.4 ps
  (474.6 ps at the register, without derating; a scratch report_checks in OpenROAD). Its
  data from the slices then needs a 185 ps hold buffer (hold11701). The tree below such a
  wide gate is the first place to shorten.
* check-scan on the slice's final netlist (R47): 4 chains of 1,661 to 1,662 flops, 6,719
  bits, pass. check-scan at the top on R50's netlist with the slice's (Icarus, 49 minutes): 20
  chains of 76 to 1,833 flops, 41,507 bits shifted through with the expected latency and
  polarity, pass.
* check-rules on the slice's final database (R47): 0 unpadded pin-dense cells, 0 shapes
  on reserved tracks, 173 clock-trunk segments below M5 (as R37).

**Where R50's markers lie (read from build/vpu/6_route_drc.rpt of R50).** Of 31,320
markers, 19,956 (64%) lie in the south band (y below 20 um; the band is 60 rows, 16.2 um)
and 11,364 in the north band; x 140 to 300 um, the middle where store control and the
reduction sit and the four slices' store words meet, holds 24,787 of them. By kind:
M4 spacing against a supply shape 5,777, M2 end-of-line keep-out 4,716, M2 shorts 3,326
(690 more against obstructions), M6 spacing against a supply shape 2,107. The south band
is 36.3% full of cells at global route (R49, flow/vpu/bands.tcl), so the crowding is in
the band's wiring along its length, which the global route (overflow 0) did not show.
The supply shapes are the via stacks that join the M7 supply wires to the row rails:
R50's DEF holds 20,182 of them in the bands, one at each crossing of an M7 supply wire
with a rail, each with an M4 landing shape 46 nm wide on a 48 nm track pitch. The global
route's demand was 23% on M2 and 24% on M4 over the whole block, and its M2 to M6
adjustment (0.25) is lower than the slice's (0.5 on M2, 0.4 on M3). These are readings
of one unfinished route. The changes to judge at global route next are fewer via stacks
in the bands (the rails joined at every few rows), the slice's layer adjustments, and a
taller south band.

10. Fourth pass: rail stacks, wide clock leaves, both levels rebuilt (R58 to R62)
=================================================================================

The build of the third pass did not survive on the machine, so both levels were rebuilt
from the sources.

**Trial on the slice's global-route views (R58).** While the slice rebuilt, the top was
taken from its floorplan through global route and into detailed routing in a separate
work tree, with timing views written from the slice's global-route database (the slice's
placement database, tried first, has no clock tree, and its view put the slice's insertion
delay at 3,461 ps, which the top's balance then chased; that attempt was stopped). These
figures judge the changes below and stand for no result of the design.

* Rail stacks. R50's markers were mostly spacing against the via stacks that join every
  row rail to every M7 supply wire crossing it (section 9). flow/vpu/pdn.tcl now keeps the
  stack at every sixth rail of a net and at the first and last rail under each M7 wire; at
  the others the V2 cut stays and an M3 strap (18 nm, under the M7 wire) joins them. The
  floorplan's log: 32,212 VDD and 32,224 VSS vias above V2 removed with their M4 and M6
  patches, 220 M3 straps per net; check_power_grid at placement finds each net connected.
  Detailed route, 6 threads, pass 0::

    Figure after pass 0         R50 (stack at every rail, 8 threads)   R58 (every sixth)
    all markers                 31,320                                 18,072
    M4 spacing                  5,937                                  812
    M6 spacing                  2,288                                  444
    M2 end-of-line keep-out     5,250                                  4,425
    M2 shorts                   4,019                                  3,030
    signal wire                 354,136 um                             348,607 um

  Pass 1 ended at 2,993 markers (R52, the full route of R49 with a stack at every rail:
  10,485), 350 of them M4 and 212 M6 spacing; the trial was then stopped, to free its
  threads for the rebuild. M2 remains the largest part, at the cells' pins. The slice's global-route adjustment
  (M2 0.5, M3 0.4) was tried at the top's global route as well: the router could not
  remove the overflow and went on through rounds of 50 extra iterations, disabling the
  clock nets' NDR one at a time, and was stopped; the top keeps 0.25 on
  M2 to M6. With it, R58's global route has overflow 0, and one corner a session gives
  SS setup +16.5 ps, hold +30.0 ps at SS and +18.2 ps at FF (on the provisional views).
  R58's global and detailed route ran on a tree built with sink clustering kept to 40 um
  and without the leaf split below, which was tried afterwards on R58's placement.

* Wide clock leaves. A scratch script (the clock slew of every register and clock-gate
  clock pin of the top, TT, placement parasitics) on R58's tree read 197 of 5,640 pins over
  60 ps, the worst 165.3 ps at the load staging's port registers. The tree builder's leaf
  nets spread their registers over 100 to 144 um of a band (sink clustering kept to 40 um
  did not change that). flow/vpu/cts.tcl now cuts each leaf net whose registers span more
  than 40 um across x, or that drives more than 16 registers or gates, into groups with a
  copy of the leaf buffer at each group's centre, moves a leaf buffer that lies more than
  40 um from its registers to their centre, and runs repair_clock_nets after each of two
  such passes. On R58's placement: 95 leaf nets split, 104 buffers added, 4 moved; no pin
  over 60 ps, the worst 46.8 ps. The top's own registers then spread 143.8 ps at SS
  (381.2 to 525.0 ps, placement parasitics, slices left out) against 154.4 ps before: the
  skew over the hierarchy is not addressed by this change.

* Clock gates balanced one by one (tried, not adopted). A further step in a scratch copy
  of cts.tcl fed each band clock gate whose registers' mean lay more than 20 ps after the
  slices' registers from the net one buffer nearer its root, and gave those more than
  20 ps early a delay buffer (four rounds on R58's placement: 29 gates fed from above, 33
  delayed). The reduction's partial registers then left the late end (519 ps before), yet
  the top's spread stayed 143.8 ps, from the free registers of u_issue at 381.2 ps to the
  load staging's port registers at 525.0 ps (port gate on its own root). The skew over the
  hierarchy needs the free trees' early end and the port tree's late end brought in as
  well; the step was left out of the flow.

**Slice rebuilt (R59).** `make slice` from the sources at 602a143 (the slice's sources are
those of R47), 8 threads, beside the trial: the detailed route ended after 9,221 s with
the two M4 spacing markers of R47 (bank[3] and bank[1] against their neighbours'
read_data[0]), 304,687 um of signal wire and 547,965 vias, the same figures as R47, so
the route repeats at a fixed thread count. route_clean's first two attempts were stopped
by DRT-1231 (collector.storage[5].slot[0].value[50]/SE, then
collector.storage[0].slot[2].value[18]/SE); the third rerouted both nets in round 1 and
left the 2 markers, and its round 2 rerouted no net and reported "4 markers", the same two
listed twice in build/vpu_slice/6_route_clean_2.rpt. route_clean took 8,591 s in all;
then the ECO (78 s), the final database (112 s), GDS, picture and the three views.

**Top rebuilt on the slice's final views (R60).** `make vpu-groute vpu-groute-corners` at
86dbd3f with the slice's views of R59. The tree split 95 leaf nets (104 buffers, 4 moved),
as on R58's placement; the balance file reads 418.8 to 438.2 ps for the bands' groups and
426.9 ps for the slices' registers. Global route: overflow 0, M2 22.1%, M4 25.2% of their
capacity. One corner a session: SS setup -11.3 ps (TNS -22.1 ps, three endpoints), hold
+28.8 ps at SS and +20.0 ps at FF. The scratch clock-slew script at TT on global-route
parasitics: no clock pin over 60 ps, the worst 55.3 ps at a g_store[0] entry gate (R58's
tree without the split, same script: 258 pins over 60 ps, the worst 240.7 ps).

The worst setup path (report_checks at SS on global-route parasitics) runs from the port
store_ready, whose 625 ps budget counts from the register at the tree's mean arrival
(u_reduce.partial[122], 496.9 ps), through 285 ps of logic and wire buffers to the enable
of g_store[0]'s output clock gate, whose own clock arrives at 261.5 ps, one split leaf
below the south band's gate tree. R49, with the unsplit tree, met setup by 7.2 ps. The
route stage's entry check refuses a global route with setup below zero, so R60 was not
routed.

**Clock gates' leaves left as built (R62).** In a separate work tree with R60's placement,
cts.tcl was run again with only register leaves split (89 leaf nets, 98 buffers), then the
global route and the corner reports: overflow 0; SS setup +11.0 ps (worst
u_scoreboard.clear[2]), hold +20.7 ps at SS and +7.6 ps at FF; the scratch clock-slew
script at TT on global-route parasitics: 28 of 5,640 clock pins over 60 ps, the worst
96.0 ps on a north-band leaf of 15 clock gates over 74.5 um. A third variant, gates' leaves
split by span only, gave R60's figures exactly (the gates' leaves were split by their span
there). The flow now leaves the clock gates' leaves as built, so that the route's entry
check passes; the 28 gate clock pins over 60 ps stay open. The top's detailed route on
the final views is the next step.


11. Fifth pass: the top's full detailed route, an own IR check (R64 to R68)
===========================================================================

**Slice sign-off again (R64).** The previous pass's build held no sign-off reports, and
the top's power and levels checks read the slice's. `signoff run signoff/vpu_slice.toml
-j 4` on R59's database and views at 7291571 (41 minutes, beside the top's route)::

  OPEN  routing      5 of 6    rules/Metal_Spacing/M4: 2, bank[0] and bank[2]'s
                               read_data[0] against their neighbours' obstructions
  PASS  the other 27 checks    setup +105.0 ps, hold +8.3 ps, ir 0.42%, power 37.89 mW

The slice's own checks on the same database (R65) repeat R57: 4 chains shifted, no
unknown control output, SLVT 10.1%, 52.0% padded at 1:1.59; the rule report counts 183
clock-trunk segments below M5 on 209 trunk nets (173 on R47's route in R37).

**Top's full detailed route (R66).** `make vpu-final` at 7291571 rebuilt the top from its
floorplan (the previous pass's databases held the split gate leaves of R60), with the
tree of R62: global route overflow 0, one corner a session SS setup +11.0 ps, hold
+20.7 ps at SS and +7.6 ps at FF, as on R62. The detailed route (8 threads, at most 32
passes) then ran as follows (markers at the end of each pass, minutes per pass)::

  Pass      0       1      2      3    4    5    6    7    8    9    10   11   12   13   14
  Markers   17,034  2,721  1,885  98   41   38   38   17   17   11   10   10   7    7    4
  Minutes   34      44     30     18   18   9    10   29   5    18   4    4    15   2    8

Passes 1 to 3 are the router's optimisation passes, 4 to 6 guide-tile passes, and from
pass 7 stubborn-tile passes (7, 9, 12, 14) alternate with short guide-tile passes. The
last 4 markers are M6 spacing, and passes 15 to 19 (about 22 minutes) left them. Against
R58's trial (18,072 and 2,993 after passes 0 and 1) and R52 (10,485 after pass 1), the
rail stacks at every sixth rail hold. After pass 6 the 38 markers were 29 M6 and 5 M3
spacing, 2 M5 spacing and 2 M6 shorts. The route was in pass 20 when this pass landed, so the
top has no routed database, GDS or sign-off run of its own yet. The top's route now
stops after pass 14 (flow/vpu.mk), about four hours in, and route_clean reroutes the
nets that the last markers name.

**Clock ECO trial (R67).** flow/vpu/eco.tcl edits the top's tree on a copy of R66's
global route (make vpu-clock-trial; here run by hand with the same settings) in three
sessions, one corner each:

* clock, at SS: the two buffers that each feed a pair of slice clock drivers move to the
  middle of their pair (slices 1 and 2 were clocked 19 ps before 0 and 3); leaves slower
  than 62 ps at SS are split (three gate leaves) or their driver upsized (one); the highest
  cell whose registers are all early gets a BUFx4 delay buffer (26 of them); cells whose
  registers are late are fed from one level up where the net above is within 20 um (11
  moves). Each move must keep 10 ps of setup and 12 ps of hold at SS on paths that leave
  its group. Five rounds of incremental global route.
* hold, at FF: repair_timing -hold with the flow's 20 ps margin, with the 1,540 nets of
  less than 120 ps SS setup slack held; 118 buffers. Unprotected, a first attempt put an
  HB4xp67 on store_ready for 3.4 ps at FF and left SS setup at -67.2 ps.
* route, at SS: timing must be met, then fill and (not in the trial) the incremental
  route of the 280 changed nets.

Figures, one corner a session, global-route parasitics, from a scratch script that reads
the arrival at every register and clock-gate clock pin::

  Figure                                    before (R66)      after the trial
  SS setup WNS                              +11.0 ps          +14.6 ps
  Hold WNS, SS / FF / TT                    +20.7 / +7.6 /    +25.6 / +16.6 /
                                            +21.4 ps          +19.5 ps
  Top registers, SS late arrival spread     181.3 ps          98.4 ps
                                            (358.1 to 539.4)  (386.8 to 485.2)
  Slice clock pins, SS late                 142.5 to 162.2    174.7 to 176.3
  Clock pins over 60 ps at TT               28 (96.0 ps)      0 (47.2 ps)

The top's mean arrival moved from 429.7 to 429.3 ps, so the port budgets stay. The trial
leaves a buffer without load (wire6284, after a move), and its edits have not been routed:
the incremental detailed route of the top has not run, so the ECO is not yet a stage of
the flow. The skew over the hierarchy has not been read by check-skew: with the slices'
own 77.3 ps spread, 100 ps over the whole design needs the slices' registers to fall
inside the top's window.

**Own IR check standing in for sign-off's (R68).** Sign-off's ir check draws a hardened
block's whole current at its centre. For a slice, that point lies on its 33 M6 pin
stripes per net, 0.032 um wide, and most of the 5.34% of R54 lies along them within 2 um
of it. PSM does the same by default (one node at the block's centre, tied to the nearest
point of each pin shape). scripts/ir_top.tcl (make check-ir-top) takes each slice and
register file off the supply nets in memory, copies its pin shapes into the top's grid,
and draws its power through taps every 0.512 um along them; standard cells draw theirs
through taps on their own pins. Feed points are sign-off's (signoff/vpu_power_sources.toml),
each a source the width of its M9 strap. Power per instance comes from sign-off's power
report of the top, which does not exist yet for this route, so the run below used OpenSTA
at default activity (POWER=sta, a development mode whose verdict is always FAIL), on a
copy of R66's placed database, 2 threads, 4 minutes::

  Group                 VDD                        VSS
  slice pins            5.65 mV at u_slice3, M6    9.76 mV at u_slice0, M6
  register-file pins    8.29 mV, M4                8.91 mV, M4
  standard cells        8.63 mV (1.23%)            12.50 mV (1.79%), (247.1, 8.1) M1
  with the slice's      1.65%                      2.20%
  0.41% / 0.42%

Current per net: 255.0 mA (slices 151.56 mW, register files 10.00 mW, standard cells
16.97 mW). The top's cells draw less here than at sign-off's workload (189.1 mW in all on
R54). Against the top's 1.5% share, VSS misses at the south edge, where the VSS feed
points lie furthest; within the 3% total both rails pass. check-ir-top-bad (the feed
points cut to one a rail) failed at 83% as intended.

12. The top's route to GDS and its full sign-off (R66, R70, R71)
================================================================

The route of R66 ended after pass 32 (19,052 s at 8 threads) with 3 markers on M6 at
(274, 198) um in the north band, from passes 15 to 32 left at 3 to 4::

  violation type: Metal Spacing   VDD and net12416
  violation type: Short           _12504_ and u_dispatch.decoded[13]
  violation type: Short           u_dispatch.decoded[19] and clknet_3_6__leaf_clock_gated21

To reach sign-off in this pass, route_clean was run with CLEAN_ROUNDS=0 (the route taken
as it stands, 163 s), then the final database (186 s), GDS and picture. The final stage's
own report, both corners loaded: SS setup +4.0 ps, FF hold -11.1 ps.

`signoff run signoff/vpu.toml -j 12` on it (R70, 6c5aa5a)::

  OPEN  electrical   7 of 13   slew: 16 pins, worst wire16166/A 0.3559 ns at SS,
                               g_store[3]'s entry gates' SE 0.349 ns (at most 0.32)
  OPEN  slack        35 of 36  setup/func/SS -7.23 ps, rst_n to
                               u_store_control.store_valid, 1 of 12,293 endpoints
  FAIL  clocks       16 of 17  only the stale pending row vpu:clocks (removed since)
  OPEN  ir           0 of 2    VDD 5.34% at u_slice3's centre, VSS 5.29% at u_slice2's
  OPEN  lvs          6 of 7    2 shorts, those of the router
  OPEN  routing      4 of 7    the 3 markers
  PASS  lock, size, design, bench, crossings, equiv, coverage, parasitics, placement,
        corners, grid, rtl, gatesim (24 of 24), macros, constrained, exceptions, sdc,
        power, mutants

Hold is met at every corner when each is timed alone, and the clock slew at TT, which
R51 failed at 127.85 ps, now passes. The run's end (52 minutes in all)::

  FAIL  drc          3 of 4    rule/V7.M7.EN.1: 40 (enclosure of V7 by M7 on two opposite
                               sides, 11 nm) along y 227.46 um; 212 of 1,058 windows run
  OPEN  levels       0 of 1    vpu_slice's report says OPEN (its two markers)
  ERROR record       0 of 1    runs/signoff.csv has no row for vpu
  PASS  structure, goals
  SIGNOFF FAIL vpu: 21 passed; failed: drc, clocks, record; open: routing, ir, lvs,
        slack, electrical, levels

The V7 markers lie where the top's M7 supply wires meet the M8 straps at the block's
north edge; the grid's V7 enclosure there has not been looked into yet.

The own checks on the same database (R71): the rule report finds 0 unpadded pin-dense
cells, 0 shapes on the 1,774 reserved M7 tracks and 743 trunk segments below M6; flat
timing fails only SS func (-13.3 ps at one endpoint, the path above); check-skew reads
166.6 ps at SS and 113.9 ps at FF, the top's registers from u_issue.stall_event[7]
(342.3 ps) to u_reduce.partial[102] (508.9 ps), each slice 77.0 ps; check-scan at the top passes (20 chains of 76 to 1,833 flops, 41,507
bits, Icarus, 62 minutes).

check-ir-top, with sign-off's power report, first stopped on it: the report gives each
slice no power of its own, as sign-off counts a hardened block at its own run's power.
The check now takes each slice's power from the slice's report (37.888 mW) and adds the
configuration's macro_mw to each register file, as sign-off does, and its sum, 188.76 mW,
agrees with sign-off's workload power. Its verdict::

  VDD slice pins            5.93 mV  0.85%  u_slice3, M6
  VDD register file pins   22.07 mV  3.15%  u_load_staging.g_slice[3], M4
  VDD standard cells        7.26 mV  1.04%
  VSS slice pins            9.53 mV  1.36%  u_slice0, M6
  VSS register file pins   24.45 mV  3.49%  u_load_staging.g_slice[2], M4
  VSS standard cells       10.94 mV  1.56%

Each register file draws 6.4 mW (its Liberty's 4.4 mW and the configuration's 2.0 mW)
through its M4 rails, which the top reaches through a macro grid to M7. Even with the
slices' current spread, that connection misses the top's 1.5%, so the top's grid needs
more there. The development run of R68 (OpenSTA power, 17 mW of cells, 2 mW register
files) had not shown it.

13. Repair on the routed top, IR and clock trials on it (R72 to R76)
====================================================================

R70's slew, setup, marker and V7 misses are all local, so they are repaired on R66's routed
database by a scripted stage, flow/vpu/route_repair.tcl (``make vpu-route-repair``, on
route_clean's database), at the slow corner alone:

* Each M7 supply wire that ends on a V7 array with less than 11 nm of M7 beyond its outer
  cut gets an M7 patch of its own width that carries it 16 nm past that cut. On R66 these
  were the 110 VSS wires that end on the last VSS strap at y 227.48 um and one VDD wire at
  (278.096, 224.280) um.
* repair_design on the route's own parasitics (route_clean's SPEF), with the scan enable
  released from case analysis. Each net that still has a load pin over the slew limit is
  split at the median x of its loads, with a BUFx12f at the centre of each half.
* Only new cells move. The nets whose pins changed and the nets that the route's last
  markers name lose their wires, and one incremental detailed route rebuilds them.

Two first attempts (R72) stopped. The first extracted the route in the same session before
its edits. Extraction drops the router's patches from the database in memory, and the
incremental route then found them missing everywhere::

  Completing 30% with 589833 violations.

That run also used the flow's 100 um wire limit in repair_design, which buffered 43 long
nets beside the 8 slew nets, one buffer 88.5 um from its place. The stage now reads the
route's SPEF, leaves long wires alone and extracts only after its write. The second stopped
in insert_buffer (signal 11 in the database's name maker) and runs with a buffer and net
name given.

The third (R72, the stage of a893327) made its edits as intended. It patched
111 line ends, repair_design buffered 8 nets (among them wire16166's input, the reset's
run), and the scan enable's last net was split in two: 11 new cells, the farthest placed
15.2 um from its target. Its incremental route then found far more than its own nets::

  Start 0th optimization iteration.  Number of violations = 550.  42 min
  Viol/Layer      M1    M2    M3    M4    M6
  Metal Spacing  127   287     2     4     2
  Short            0    14    17    17    16
  Start 1st optimization iteration.  Number of violations = 429.  39 min
  Metal Spacing  127   286     -     5     1

Pass 1 fixed the shorts but none of the 413 M1 and M2 spacing markers, and each pass of
the router sweeps the whole block, so the run was stopped after pass 1 for time, without a
database. The 3 markers of R66 were not even among its nets: the router writes its report
before its database, so the stage took 6_route_drc.rpt for stale. The stage now reads that
report always. It stays a trial target outside ``make vpu-final`` until an incremental
route of it finishes clean.

Two variants of the third run looked for the source of the M1 and M2 markers (R75). One,
on a scratch copy, left the M7 track grid and the routing layer adjustment of the global
route as the detailed router has them: 629 markers after pass 0, among them the same 127
M1 and 288 M2 spacing. The other, in the build (a39fdd5), placed fill only after the
route: 164 markers at 20% of pass 0 and 169 at 40%, as in R72, and was stopped. Neither
the global route's settings nor fill cause them, and their cause is not found yet.

The IR drop at the load staging register files was split into its parts by scaling M7's
resistance in development copies of check-ir-top on R66's route (R73, sign-off's power, not
check results)::

  M7 resistance          VDD reg. files   VSS reg. files   VDD cells   VSS cells
  kit value (R71)        22.07 mV 3.15%   24.45 mV 3.49%   1.04%       1.56%
  a quarter              16.63 mV 2.38%   19.07 mV 2.72%   0.99%       1.51%
  a hundredth            14.02 mV 2.00%   14.74 mV 2.11%   0.95%       1.19%
  M8, M9 at 2/3          20.39 mV 2.91%   21.81 mV 3.12%   0.95%       1.32%
  M8, M9 2/3, M7 1/8     14.00 mV 2.00%   15.53 mV 2.22%   0.90%       1.26%

The M7 wires over the register files (two of each net cross an 8.36 um wide macro) carry
about 8 to 10 mV of it. The rest, about 14 mV, lies in the M4 rails, the single-cut stacks
from M4 to M7 and the M8 and M9 mesh, whose share alone is seen at the cells near the north
edge (0.95% VDD, 1.19% VSS with M7 at a hundredth). Even a lossless M7 leaves the register
files at 2.0% and 2.1% against the top's 1.5%, though within the 3% total with the slice's
0.42%. Straps on M8 and M9 half as wide again (their resistance at two thirds) take about 2.6 mV
off the register files and 1.7 mV off the cells, and with M7 at an eighth as well the
register files still read 2.00% and 2.22%. What is left, some 14 mV, lies mostly between
the register files' M4 rails and M7: each rail meets each M7 wire through one cut on each
of V4, V5 and V6. Closing it needs a new grid from the floorplan on: M5 and M6 straps over
the register files with via arrays to their rails, more M7 wires there, and a new route.
That was not run in this pass.

The clock ECO of R67 was also tried on R66's routed database (R74, a scratch copy,
flow/vpu/eco.tcl as committed). The tree phase ran (127 cells, the top's registers 85.7 ps
apart at SS on global-route parasitics, setup +25.9 ps), but the fast corner's hold phase
found no global route for many nets (EST-0026 on the routed database) and stopped::

  eco: after  ff setup 257.4 ps, hold -25.6 ps
  Error: eco.tcl, 835 after  ff setup 257.4 ps, hold -25.6 ps, not met

The script estimates its parasitics from the global route, which a routed database does not
keep, so the clock ECO stays a trial and the skew stays open.

The report of the scratch variant's second pass named the nets: 414 of its 429 markers lay
on the gated clocks' first nets (clknet_0_clock_gatedN and clock_gatedN), against VDD and
VSS and their neighbours on M1 and M2. 146 clock nets carry the non-default rules that the
tree builder gave them, and the incremental route judged their old wires by them. The stage
now takes those rules off before its global route, as the wires stay where they are.

With that (R76, commit 5d819b7, make vpu-route-repair on R66's route, 2,185 s at 8
threads), the stage ran as planned::

  VSS    110 M7 line ends carried past their V7 cuts
  before 16 pins over the slew limit, setup 4.0 ps
  repair 146 nets without their non-default rule
  repair net6198 split in two, 73 loads
  repair 11 cells added
  repair 19 nets changed, 6 named by 3 markers, 11 wires removed
  after  0 router markers, 0 unrouted nets
  after  0 pins over the slew limit, setup 3.8 ps, hold 17.7 ps

Its incremental route took 32 minutes: 180 markers after pass 0, then 12, 9, 2, 2, 1, 1
and 0 after pass 7. The route repair is now a stage between route_clean and the final
database. The final stage's own report, both corners loaded, reads SS setup +3.8 ps and
FF hold -12.0 ps; with both corners in one session the port budgets count from one
register for both, so sign-off, one corner at a time, decides. 39,266 cells, 5,591.1 um2
of cell area, 347,008 um of wire and 418,770 vias.

`signoff run signoff/vpu.toml --record -j 14` on it (R77, commit 5aa5ae6, 29 minutes)::

  PASS  electrical   13 of 13
  PASS  slack        36 of 36
  PASS  routing      6 of 6
  PASS  lvs          7 of 7
  OPEN  ir           0 of 2    5.3419% VDD at u_slice3, 5.294% VSS at u_slice2 (tool item)
  PASS  drc          3 of 3    the deck ran on 212 of the die's 1058 windows
  OPEN  levels       0 of 1    the slice's report says OPEN
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN vpu (not signed off): 27 passed; open: ir, levels

Its figures give SS setup +3.8 ps and hold +7.0 ps. The own checks on the same database
(R78): flat timing passes in all six sessions (SS func setup +3.8 ps, FF hold +7.5 ps);
check-skew reads 166.8 ps at SS and 114.0 ps at FF, as the repair did not touch the tree;
the rule report reads 0 / 0 / 742; check-ir-top, with R77's power (188.76 mW), reads 3.15%
VDD and 3.49% VSS at the register files' M4 pins, as on R66. The scan shift at the top was
not rerun on it in this pass.


14. Rebuild from an empty build: the slice signed off, the top's tree and grid (R79 to R87)
===========================================================================================

This pass began on a machine with an empty build folder, so both levels were rebuilt from
the committed sources. CI on a fresh clone of b87db3b passed in 1,154 s (R81).

**Banks apart (R79).** Every slice route since R25 kept two M4 spacing markers, each
between a bank's obstruction and the first read-data net of the bank above it. The
macro's pins stand 0.048 um from its bottom and top edges, so two abutted banks leave
those pins too close to the neighbour's obstruction whatever the router does. The
floorplan (ae778fb) now keeps ten M4 pitches (0.48 um) between the two banks of each
stack. `make slice` at 8 threads then ran as follows::

  Pass      0       1      2      3    4
  Markers   15,024  2,533  1,935  65   0
  Minutes   12      17     12     7    2

The route took 3,050 s in all, against 9,221 s for R59, whose passes 5 to 31 kept the two
markers. route_clean took 74 s with nothing left to reroute. The final database has
50,187 cells (7,000.7 um2), 298,333 um of signal wire and 538,568 vias; its own report
reads SS setup +133.5 ps, hold +18.1 ps at SS and +14.3 ps at FF.

**Slice sign-off (R80).** `signoff run signoff/vpu_slice.toml --record -j 6` first failed
routing only because the pending row of the two markers had nothing left to hold
("nothing fails under the pending row vpu_slice:routing: remove the row"). With the row
removed the second run (803 s) gave::

  PASS  routing      7 of 7
  PASS  slack        36 of 36
  PASS  ir           2 of 2
  PASS  drc          3 of 3    the deck ran on 40 of the die's 198 windows
  PASS  mutants      2 of 2
  SIGNOFF PASS vpu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures: setup +133.5 ps, hold +16.0 ps, IR 0.42% (2.93 mV), power 37.68 mW, clock
skew 50.9 ps, clock slew 29.9 ps. The own checks on R79 (R84): check-scan passes its 4
chains of 1,661 to 1,662 flops (6,719 bits), and the rule report reads 0 / 0 / 135 (clock
trunk segments below M5 on 191 trunk nets, against 183 on R59's route).

**The top's balance ran away (R82).** On R79's views the top's tree balance added a delay
buffer a round for all 32 rounds. One buffer adds about 24.5 ps at SS, and with a
tolerance of 12 ps the north band's three roots, 12.2 ps apart, swapped places at every
step::

  cts: north band free registers 399.1 ps, gated 386.9 ps, slices 390.4 ps
  cts: north band port gate's registers 401.2 ps
  cts: north band free registers 399.1 ps, gated 411.4 ps, slices 390.4 ps
  ...
  north registers 553.1 ps, north gates 561.1 ps, south registers 476.0 ps

The mean arrival, from which the port budgets count, rose to 590 ps, and the store output
gate's enable from store_ready missed SS setup at global route by 35.1 ps (TNS -209.2 ps),
so the route stage's entry check refused it. The clock ECO on that tree also failed (its
hold phase ended at -13.4 ps at FF). With a tolerance of 13 ps (846ba42) the loop settles:

=====================  =========================  ==========================
Figure (SS, global      R82 (tolerance 12 ps)      R83 (tolerance 13 ps)
route, one corner)
=====================  =========================  ==========================
Balance groups         425 to 561 ps              425.1 to 442.1 ps
Slice registers        390.4 ps                   441.3 ps
Setup before the ECO   -35.1 ps                   +6.8 ps
Hold before the ECO    +24.4 ps SS                +20.3 ps SS, +20.1 ps FF
=====================  =========================  ==========================

**Clock ECO as a stage (R83).** The ECO of flow/vpu/eco.tcl now ends the global-route
stage (feb7818): the repairs write 5_5_groute.odb, and the ECO's clock (SS), hold (FF) and
check (SS) sessions write 5_groute.odb, from whose guides the detailed route builds the
changed nets. On R83's tree it brought the top's own registers from 155.7 to 111.5 ps of
late spread at SS (99.5 ps early), and the four slice clock pins from 197.5 to 234.2 ps to
229.8 to 230.8 ps, with 61 cells and 193 hold buffers.

**A grid for each register file (R85, R86).** flow/vpu/pdn.tcl (9fdd7fe) gives each
register file a macro grid of its own: M7 pairs at groups 0, 3, 6, 9 and 12 of every 16
over it, two minimum-width M5 straps beside each M7 wire, M6 straps on its M4 rails, two V4
cuts on each rail, and the kit's VIA56 at each M5 and M6 crossing (pdngen refuses a V5
between minimum-width straps, PDN-0110)::

  pdn: VDD lands 2000 V5 cuts and doubles 2214 V4 cuts over the register files
  pdn: VSS lands 2198 V5 cuts and doubles 2400 V4 cuts over the register files
  pdn: 21815 M7 supply shapes, none on a reserved track

A development copy of check-ir-top (R86) differs from the check only in drawing 6.4 mW for
each register file with OpenSTA's power for the rest. On a provisional placement with the
grid rebuilt, it reads:

======================  ====================  ====================
Worst register file     old grid              new grid
======================  ====================  ====================
VDD                     22.16 mV (3.17%)      7.81 mV (1.12%)
VSS                     24.91 mV (3.56%)      10.14 mV (1.45%)
======================  ====================  ====================

On the old grid that copy reads within 0.5 mV of check-ir-top with sign-off's power on R71.
These are development figures, not the check's verdict, which needs sign-off's power of a
routed top. The straps take about 23% of the M5 tracks and 20% of the usable M7 tracks
over each file. The top's global route on the new grid (R85, 9fdd7fe) keeps overflow 0 (M5
3.3%, M7 1.4% of capacity). After the ECO, one corner a session: SS setup +0.6 ps, hold
+2.1 ps at SS and +9.5 ps at FF, with 113.1 ps of late spread at SS for the top's own
registers (96.6 ps early).

**Feeding from beside (R88).** After R85's ECO 15 of the top's registers stayed above the
window. Two load port registers (port_data[1] and [3]) had their clock run about 160 um
east from their gate and back west to their leaf, while the gate's west branch passed
8 um from their buffer; feeding from above reaches only a parent's input net. Nine store
entry registers had been taken past the window by a delay that the last round's setup
rescue put ahead of their leaf for a scan-in path. The ECO (82ae899) now moves a late
cell onto another net of its own gate within the feed reach that carries the clock
earlier, under the same setup and hold guards, and caps the rescue's delays by the
leaf's room in the window. On R85's repaired global route (ECO sessions at 4 threads)::

  after  late  top registers 442.9 (u_dispatch.g_head[1].head[58]) to 535.1 (g_store[3]...data[34]), spread 92.2 ps
  after  early top registers 383.4 to 465.0, spread 81.6 ps
  after  ff setup 217.4 ps, hold 16.9 ps    (332 hold buffers)

One corner a session: SS setup +18.5 ps, hold +21.1 ps at SS and +16.9 ps at FF. The
latest register still lies 6 ps past the ECO's window (528.9 ps), and the flow's ECO
runs at 6 threads, so make's own run may differ a little. Not routed.

**Not run in this pass.** The top's detailed route of the flow on the new tree, grid and
ECO, its route repair, final database, GDS and sign-off; check-ir-top, check-skew,
check-flat-timing and check-scan at the top. The VSS figure of R86 leaves 0.36 mV to the
top's 1.5%. The queue's east M5 strap of each net lies past its rail ends, and pdngen
removes it as floating (44 PDN-0110 warnings).
