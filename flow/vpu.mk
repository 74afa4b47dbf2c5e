# -----------------------------------------------------------------------------
# vpu.mk : top-level layout targets, from views to GDS
# -----------------------------------------------------------------------------

override VPU_OPENROAD := openroad -exit -no_init -threads 6
# The detailed route is the longest stage and runs at 12 threads, a count
# that stays fixed so that the route repeats exactly
override VPU_ROUTER   := openroad -exit -no_init -threads 12
VPU_SETUP    := flow/vpu/setup.tcl
VPU_SDC      := sdc/vpu_func.sdc sdc/vpu_shift.sdc
VPU_VIEWS    := $(TOP)/slice_views

# Routing and the final views time the slow and the fast corner together,
# each with the slice's view of that corner
VPU_CORNERS  := ss ff

# The slice's most advanced database gives the provisional views. They
# follow it by date alone, so that the slice's own rules are not run from
# here.
SLICE_DATABASE := $(firstword $(wildcard $(SLICE)/6_final.odb $(SLICE)/5_groute.odb \
                                         $(SLICE)/4_cts.odb $(SLICE)/3_place.odb))
SLICE_NEWER    := $(shell test -n "$(SLICE_DATABASE)" && test $(SLICE_DATABASE) -nt $(TOP)/slice_views/vpu_slice_ss.lib && echo vpu-slice-newer)

.PHONY: vpu-views vpu-floorplan vpu-place vpu-cts vpu-groute vpu-route vpu-final vpu-repair vpu-clock vpu-eco vpu-image vpu-bands vpu-congestion \
        vpu-slice-newer vpu-cts-corners vpu-groute-corners

vpu-views: $(VPU_VIEWS)/vpu_slice_ff.lib
vpu-floorplan: $(TOP)/2_floorplan.odb
vpu-place: $(TOP)/3_place.odb
vpu-cts: $(TOP)/4_cts.odb
vpu-groute: $(TOP)/5_groute.odb
vpu-cts-corners: $(TOP)/4_cts_corner_ss.rpt $(TOP)/4_cts_corner_ff.rpt
vpu-groute-corners: $(TOP)/5_groute_corner_ss.rpt $(TOP)/5_groute_corner_ff.rpt
vpu-route: $(TOP)/6_route.odb
vpu-repair: $(TOP)/6_repair.odb
vpu-clock: $(TOP)/6_clock.odb
vpu-eco: $(TOP)/6_eco.odb
vpu-final: $(TOP)/6_final.gds $(TOP)/6_final.png
vpu-image: $(TOP)/3_place.png
vpu-bands: $(TOP)/3_place_bands.txt

# Routing demand against capacity and cell density by bin on the global
# route, and a picture of the south band
vpu-congestion: $(TOP)/congestion/south_band.png

$(TOP)/congestion/south_band.png: $(TOP)/5_groute.odb flow/vpu/congestion_map.tcl scripts/congestion_map.py
	$(call stage,DATABASE=$< OUTPUT=$(TOP)/congestion $(VPU_OPENROAD) flow/vpu/congestion_map.tcl,$(TOP)/congestion.log)
	python3 scripts/congestion_map.py --data $(TOP)/congestion --png $@ --table $(TOP)/congestion/south_band.txt

# ----------------------------------------------------------- slice views ----

# One corner a session; the abstract is written with the slow view
$(eval $(call content_rule,vpu_views_vpu_slice_ss_lib,flow/vpu/slice_views.tcl flow/vpu/slice_obstruction.tcl))
$(VPU_VIEWS)/vpu_slice_ss.lib: $(SLICE_NEWER) $(call stamp,vpu_views_vpu_slice_ss_lib)
	$(call stage,CORNER=ss SLICE_DATABASE=$(SLICE_DATABASE) $(VPU_OPENROAD) flow/vpu/slice_views.tcl,$(VPU_VIEWS)/ss.log)

$(VPU_VIEWS)/vpu_slice_tt.lib: $(VPU_VIEWS)/vpu_slice_ss.lib
	$(call stage,CORNER=tt SLICE_DATABASE=$(SLICE_DATABASE) $(VPU_OPENROAD) flow/vpu/slice_views.tcl,$(VPU_VIEWS)/tt.log)

$(VPU_VIEWS)/vpu_slice_ff.lib: $(VPU_VIEWS)/vpu_slice_tt.lib
	$(call stage,CORNER=ff SLICE_DATABASE=$(SLICE_DATABASE) $(VPU_OPENROAD) flow/vpu/slice_views.tcl,$(VPU_VIEWS)/ff.log)

# ----------------------------------------------------------------- layout ----

$(eval $(call content_rule,vpu_2_floorplan_odb,flow/load.tcl $(VPU_SETUP) flow/scan_swap.tcl flow/vpu/floorplan.tcl flow/vpu/pins.tcl flow/vpu/scan_slices.tcl flow/vpu/pdn.tcl))
$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(VPU_VIEWS)/vpu_slice_ff.lib $(KIT)/padding.tcl $(call stamp,vpu_2_floorplan_odb)
	$(call stage,DESIGN=vpu $(VPU_OPENROAD) flow/vpu/floorplan.tcl,$(TOP)/2_floorplan.log)

$(eval $(call content_rule,vpu_3_1_global_odb,flow/load.tcl $(VPU_SETUP) $(VPU_SDC) flow/vpu/global_place.tcl flow/scan_stitch.tcl flow/scan_trace.tcl))
$(TOP)/3_1_global.odb: $(TOP)/2_floorplan.odb $(KIT)/padding.tcl $(call stamp,vpu_3_1_global_odb)
	$(call stage,DESIGN=vpu DATABASE=$< $(VPU_OPENROAD) flow/vpu/global_place.tcl,$(TOP)/3_1_global.log)

$(eval $(call content_rule,vpu_3_place_odb,flow/load.tcl $(VPU_SETUP) $(VPU_SDC) $(REPORT_FILES) flow/place.tcl))
$(TOP)/3_place.odb: $(TOP)/3_1_global.odb $(KIT)/padding.tcl $(call stamp,vpu_3_place_odb)
	$(call stage,DESIGN=vpu DATABASE=$< $(VPU_OPENROAD) flow/place.tcl,$(TOP)/3_place.log)

# The tree and the global route are built at the slow corner. Hold is then
# repaired at the fast corner and setup at the slow one, each in a session
# of its own (repair.tcl). After the global route the fast corner gets a
# second pass, as the slow corner's setup repair and the incremental route
# can take a few picoseconds of hold back. Its hold buffers in turn took
# 5 ps of setup from the slow corner (R28), so the slow corner has the last
# pass.
VPU_REPAIR := flow/vpu/repair.tcl flow/vpu/m7_grid.tcl

$(eval $(call content_rule,vpu_4_cts_odb,flow/load.tcl $(VPU_SETUP) $(VPU_SDC) $(REPORT_FILES) flow/vpu/cts.tcl $(VPU_REPAIR)))
$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(KIT)/padding.tcl $(call stamp,vpu_4_cts_odb)
	$(call stage,DESIGN=vpu DATABASE=$< $(VPU_OPENROAD) flow/vpu/cts.tcl,$(TOP)/4_cts.log)
	$(call stage,DESIGN=vpu DATABASE=$(TOP)/4_1_cts.odb OUTPUT=$(TOP)/4_2_cts.odb CORNERS=ff STAGE=4_cts \
	  PARASITICS=placement $(VPU_OPENROAD) flow/vpu/repair.tcl,$(TOP)/4_2_cts.log)
	$(call stage,DESIGN=vpu DATABASE=$(TOP)/4_2_cts.odb OUTPUT=$@ CORNERS=ss STAGE=4_cts \
	  PARASITICS=placement $(VPU_OPENROAD) flow/vpu/repair.tcl,$(TOP)/4_3_cts.log)

$(eval $(call content_rule,vpu_5_groute_odb,flow/load.tcl $(VPU_SETUP) $(VPU_SDC) $(REPORT_FILES) flow/vpu/global_route.tcl $(VPU_REPAIR)))
$(TOP)/5_5_groute.odb: $(TOP)/4_cts.odb $(KIT)/padding.tcl $(call stamp,vpu_5_groute_odb)
	$(call stage,DESIGN=vpu DATABASE=$< $(VPU_OPENROAD) flow/vpu/global_route.tcl,$(TOP)/5_groute.log)
	$(call stage,DESIGN=vpu DATABASE=$(TOP)/5_1_groute.odb OUTPUT=$(TOP)/5_2_groute.odb CORNERS=ff STAGE=5_groute \
	  PARASITICS=global_routing $(VPU_OPENROAD) flow/vpu/repair.tcl,$(TOP)/5_2_groute.log)
	$(call stage,DESIGN=vpu DATABASE=$(TOP)/5_2_groute.odb OUTPUT=$(TOP)/5_3_groute.odb CORNERS=ss STAGE=5_groute \
	  PARASITICS=global_routing $(VPU_OPENROAD) flow/vpu/repair.tcl,$(TOP)/5_3_groute.log)
	$(call stage,DESIGN=vpu DATABASE=$(TOP)/5_3_groute.odb OUTPUT=$(TOP)/5_4_groute.odb CORNERS=ff STAGE=5_groute \
	  PARASITICS=global_routing $(VPU_OPENROAD) flow/vpu/repair.tcl,$(TOP)/5_4_groute.log)
	$(call stage,DESIGN=vpu DATABASE=$(TOP)/5_4_groute.odb OUTPUT=$@ CORNERS=ss STAGE=5_groute \
	  PARASITICS=global_routing $(VPU_OPENROAD) flow/vpu/repair.tcl,$(TOP)/5_5_groute.log)

# The clock ECO of flow/vpu/eco.tcl on the global route, one corner a
# session: tree edits at the slow corner, hold at the fast corner, then the
# slow corner's check. The tree builder left the top's own registers
# 166.8 ps apart on the route (R78) against the specification's 100 ps.
# On a routed database the hold phase finds no global routes (R74), so the
# ECO runs here, and the detailed route builds its nets from the new guides.
$(eval $(call content_rule,vpu_5_eco_odb,flow/load.tcl $(VPU_SETUP) $(VPU_SDC) flow/vpu/eco.tcl flow/vpu/m7_grid.tcl))
$(TOP)/5_groute.odb: $(TOP)/5_5_groute.odb $(KIT)/padding.tcl $(call stamp,vpu_5_eco_odb)
	$(call stage,DESIGN=vpu DATABASE=$< CORNERS=ss PHASE=clock ECO_ROUTE=0 \
	  OUTPUT=$(TOP)/5_6_eco.odb $(VPU_OPENROAD) flow/vpu/eco.tcl,$(TOP)/5_6_eco.log)
	$(call stage,DESIGN=vpu DATABASE=$(TOP)/5_6_eco.odb CORNERS=ff PHASE=hold ECO_ROUTE=0 \
	  OUTPUT=$(TOP)/5_7_eco.odb $(VPU_OPENROAD) flow/vpu/eco.tcl,$(TOP)/5_7_eco.log)
	$(call stage,DESIGN=vpu DATABASE=$(TOP)/5_7_eco.odb CORNERS=ss PHASE=route ECO_ROUTE=0 \
	  OUTPUT=$@ $(VPU_OPENROAD) flow/vpu/eco.tcl,$(TOP)/5_8_eco.log)

# ------------------------------------------------------ one corner alone ----

# With both corners in one session the port budgets count from a register
# chosen for both, while sign-off times each corner in a session of its
# own. The tree and the global route are reported so as well.
$(eval $(call content_rule,vpu_corner_timing,flow/load.tcl $(VPU_SETUP) $(VPU_SDC) flow/vpu/corner_timing.tcl))
$(TOP)/4_cts_corner_%.rpt: $(TOP)/4_cts.odb $(KIT)/padding.tcl $(call stamp,vpu_corner_timing)
	$(call stage,DESIGN=vpu DATABASE=$< CORNERS=$* PARASITICS=placement REPORT=$@ \
	  $(VPU_OPENROAD) flow/vpu/corner_timing.tcl,$(TOP)/4_cts_corner_$*.log)

$(TOP)/5_groute_corner_%.rpt: $(TOP)/5_groute.odb $(KIT)/padding.tcl $(call stamp,vpu_corner_timing)
	$(call stage,DESIGN=vpu DATABASE=$< CORNERS=$* PARASITICS=global_routing REPORT=$@ \
	  $(VPU_OPENROAD) flow/vpu/corner_timing.tcl,$(TOP)/5_groute_corner_$*.log)

# ---------------------------------------------------------- route, final ----

VPU_ROUTED    := flow/load.tcl $(VPU_SETUP) $(VPU_SDC) flow/routed_timing.tcl flow/trunk_guides.tcl flow/trunk_route.tcl

# The router stops after pass 6 (passes count from 0). On R66's views
# passes 7 to 14 took 85 minutes for 38 to 4 markers. On R79's views pass 6
# ended at 137 markers after 59 minutes at 12 threads, and the route repair
# stage rerouted their nets to 0 markers (R87).
VPU_ROUTE_LAST_PASS := 6

# The clock trunk alone, then the signal nets around it
$(eval $(call content_rule,vpu_6_0_trunk_odb,flow/load.tcl $(VPU_SETUP) flow/trunk.tcl flow/trunk_route.tcl flow/trunk_guides.tcl))
$(TOP)/6_0_trunk.odb: $(TOP)/5_groute.odb $(KIT)/padding.tcl $(call stamp,vpu_6_0_trunk_odb)
	$(call stage,DESIGN=vpu DATABASE=$< $(VPU_ROUTER) flow/trunk.tcl,$(TOP)/6_0_trunk.log)

$(eval $(call content_rule,vpu_6_1_route_odb,$(VPU_ROUTED) flow/route.tcl))
# The entry check reads setup from each corner timed alone
$(TOP)/6_1_route.odb: $(TOP)/6_0_trunk.odb $(TOP)/5_groute_corner_ss.rpt $(TOP)/5_groute_corner_ff.rpt \
                      $(KIT)/padding.tcl $(call stamp,vpu_6_1_route_odb)
	$(call stage,DESIGN=vpu DATABASE=$< CORNERS="$(VPU_CORNERS)" ROUTE_ITERATIONS=$(or $(ROUTE_ITERATIONS),$(VPU_ROUTE_LAST_PASS)) \
	  $(VPU_ROUTER) flow/route.tcl,$(TOP)/6_1_route.log)

# route_clean takes the route as it stands, as for R66. Each of its rounds
# is a pass of the router over the whole block, 30 to 40 minutes at the
# top (R72); route_repair.tcl reroutes the marked nets with its own.
$(eval $(call content_rule,vpu_6_route_odb,$(VPU_ROUTED) flow/route_clean.tcl flow/route_clean.sh))
$(TOP)/6_route.odb: $(TOP)/6_1_route.odb $(KIT)/padding.tcl $(call stamp,vpu_6_route_odb)
	$(call stage,DESIGN=vpu DATABASE=$< CORNERS="$(VPU_CORNERS)" CLEAN_ROUNDS=0 \
	  sh flow/route_clean.sh $(VPU_OPENROAD),$(TOP)/6_route.log)

# Slew repair on the extracted route, M7 supply line ends, and one
# incremental route of the changed and marked nets, at the slow corner
# alone. route_retry.sh runs a stage again when the router stops on a pin
# without access point.
VPU_RETRY := $(VPU_ROUTED) flow/vpu/route_stops.tcl flow/vpu/route_retry.sh flow/vpu/m7_grid.tcl
$(eval $(call content_rule,vpu_6_repair_odb,$(VPU_RETRY) flow/vpu/route_repair.tcl))
$(TOP)/6_repair.odb: $(TOP)/6_route.odb $(KIT)/padding.tcl $(call stamp,vpu_6_repair_odb)
	$(call stage,DESIGN=vpu DATABASE=$< CORNERS=ss \
	  sh flow/vpu/route_retry.sh $(TOP)/6_repair_stops.txt flow/vpu/route_repair.tcl $(VPU_ROUTER),$(TOP)/6_repair.log)

# Clock ECO on the repaired route at the slow corner: late leaves fed one
# buffer nearer the root, early leaves delayed, the register files' clock
# buffers moved onto VSS rail stacks, and an incremental route. Until the
# route, a net that gained a pin keeps its old parasitics, so a pass cannot
# see what its new wires cost. clock_eco.sh therefore runs route_clock.tcl
# again on each pass's extracted route, up to four passes, until clk's skew
# over the hierarchy, read at SS as check-skew reads it, is 90 ps or less,
# and fails the stage over 100 ps. It reads the slice's final netlist and
# SPEF as they stand, as the slice's rules are not run from here.
VPU_SKEW := scripts/write_netlist.tcl scripts/clock_skew.tcl scripts/flat_load.tcl
$(eval $(call content_rule,vpu_6_clock_odb,$(VPU_RETRY) flow/vpu/route_clock.tcl flow/vpu/clock_eco.sh $(VPU_SKEW)))
$(TOP)/6_clock.odb: $(TOP)/6_repair.odb $(KIT)/padding.tcl $(call stamp,vpu_6_clock_odb)
	$(call stage,DESIGN=vpu DATABASE=$< OUTPUT=$@ CORNERS=ss KIT=$(KIT) \
	  SLICE_NETLIST=$(SLICE)/6_final.v SLICE_SPEF=$(SLICE)/6_final.spef \
	  sh flow/vpu/clock_eco.sh $(VPU_ROUTER),$(TOP)/6_clock.log)
	@grep '^clock_eco: ' $(TOP)/6_clock.log

# Slew and hold ECO with the three corners' extracted timing, and an
# incremental route of the changed nets
$(eval $(call content_rule,vpu_6_eco_odb,$(VPU_RETRY) flow/vpu/route_eco.tcl))
$(TOP)/6_eco.odb: $(TOP)/6_clock.odb $(KIT)/padding.tcl $(call stamp,vpu_6_eco_odb)
	$(call stage,DESIGN=vpu DATABASE=$< OUTPUT=$@ CORNERS="ss tt ff" \
	  sh flow/vpu/route_retry.sh $(TOP)/6_eco_stops.txt flow/vpu/route_eco.tcl $(VPU_ROUTER),$(TOP)/6_eco.log)

$(eval $(call content_rule,vpu_6_final_odb,$(VPU_ROUTED) flow/final.tcl))
$(TOP)/6_final.odb: $(TOP)/6_eco.odb $(KIT)/padding.tcl $(call stamp,vpu_6_final_odb)
	$(call stage,DESIGN=vpu DATABASE=$< CORNERS="$(VPU_CORNERS)" $(VPU_OPENROAD) flow/final.tcl,$(TOP)/6_final.log)

$(TOP)/6_final.def $(TOP)/6_final.v: $(TOP)/6_final.odb ;

# The slice's GDS is taken as it stands, as its rules are not run from here
SLICE_GDS := $(SLICE)/6_final.gds

$(eval $(call content_rule,vpu_6_final_gds,flow/vpu/stream.py))
$(TOP)/6_final.gds: $(TOP)/6_final.def $(KIT)/padding.tcl $(call stamp,vpu_6_final_gds)
	@test -f $(SLICE_GDS) || { echo "$(SLICE_GDS) is missing"; exit 1; }
	$(call stage,DESIGN=vpu DEF=$< GDS=$@ SLICE_GDS=$(SLICE_GDS) GDS_ALLOW_EMPTY='fake.*' \
	  klayout -zz -r flow/vpu/stream.py,$(TOP)/6_final_gds.log)

$(eval $(call content_rule,vpu_6_final_png,flow/vpu/image.py))
$(TOP)/6_final.png: $(TOP)/6_final.def $(call stamp,vpu_6_final_png)
	$(call stage,DEF=$< PNG=$@ klayout -zz -r flow/vpu/image.py,$(TOP)/6_final_image.log)

# ---------------------------------------------------------------- picture ----

$(eval $(call content_rule,vpu_3_place_png,flow/vpu/image.py))
$(TOP)/3_place.png: $(TOP)/3_place.odb $(call stamp,vpu_3_place_png)
	$(call stage,DEF=$(TOP)/3_place.def PNG=$@ klayout -zz -r flow/vpu/image.py,$(TOP)/3_place_image.log)

$(eval $(call content_rule,vpu_3_place_bands_txt,flow/load.tcl $(VPU_SETUP) flow/vpu/bands.tcl))
$(TOP)/3_place_bands.txt: $(TOP)/3_place.odb $(KIT)/padding.tcl $(call stamp,vpu_3_place_bands_txt)
	$(call stage,DESIGN=vpu DATABASE=$< REPORT=$@ $(VPU_OPENROAD) flow/vpu/bands.tcl,$(TOP)/3_place_bands.log)
