# -----------------------------------------------------------------------------
# Makefile : synthesis, layout flow and layout checks
# -----------------------------------------------------------------------------

SHELL        := bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:

# A detailed route takes hours and is written before its summary, so a
# failure after the write keeps the database. OpenROAD reads a script as it
# runs it: a script edited during a run fails there.
.PRECIOUS: build/vpu_slice/6_0_trunk.odb build/vpu_slice/6_1_route.odb build/vpu/5_5_groute.odb build/vpu/6_0_trunk.odb build/vpu/6_1_route.odb build/vpu/6_repair.odb build/vpu/6_clock.odb build/vpu/6_eco.odb

# Thread counts are fixed here and cannot be set from make's command line,
# since a stage repeats exactly only at the count it ran with
override THREADS := 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD     := openroad -exit -no_init -threads $(THREADS)
YOSYS        := TMPDIR=/tmp yosys
ABC_SCRIPT   := $(FLOW_HOME)/scripts/abc_speed.script

export PLATFORM_DIR

# ---------------------------------------------------------------- sources ----

PACKAGE      := rtl/vpu_pkg.sv
SLICE_RTL    := $(PACKAGE) $(wildcard rtl/lib/*.sv) $(wildcard rtl/fp/*.sv) $(wildcard rtl/slice/*.sv)
TOP_RTL      := $(SLICE_RTL) $(wildcard rtl/top/*.sv)

KIT          := build/kit
SLICE        := build/vpu_slice
TOP          := build/vpu

KIT_FILES    := flow/kit.tcl
FLOW_FILES   := flow/load.tcl $(KIT)/padding.tcl
REPORT_FILES := flow/path_groups.tcl
SLICE_SETUP  := flow/vpu_slice/setup.tcl
SLICE_SDC    := sdc/vpu_slice_func.sdc sdc/vpu_slice_shift.sdc

# Repair from the tree on sees the slow and the fast corner together
SLICE_CORNERS := ss ff

# Stage with log and wall time
define stage
@mkdir -p $(dir $@)
@start=$$(date +%s); \
if ! $(1) > $(2) 2>&1; then tail -n 25 $(2); exit 1; fi; \
echo "$@: $$(( $$(date +%s) - start )) s"
endef

# Content stamps. A stamp's date moves only when the contents of its files
# change, so a checkout laid anew with new dates rebuilds nothing whose
# sources are unchanged. Every stage depends on the stamp of its sources.
STAMPS       := build/stamps

define content_rule
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

stamp = $(STAMPS)/$(1).sha

FORCE:

.PHONY: kit synth synth-slice synth-lanes1 synth-top floorplan place cts groute \
        route final views slice image check-floorplan check-floorplan-bad ci-place clean-flow

# -------------------------------------------------------------------- kit ----

kit: $(KIT)/padding.tcl

$(eval $(call content_rule,kit_padding_tcl,$(KIT_FILES)))
$(KIT)/padding.tcl: $(call stamp,kit_padding_tcl)
	$(call stage,$(OPENROAD) flow/kit.tcl,$(KIT)/kit.log)

# -------------------------------------------------------------- synthesis ----

synth: synth-slice synth-lanes1 synth-top

synth-slice: $(SLICE)/1_synth.v
synth-lanes1: $(SLICE)/lanes1/1_synth.v
synth-top: $(TOP)/1_synth.v

$(eval $(call content_rule,slice_1_synth_v,$(SLICE_RTL) flow/synth.tcl))
$(SLICE)/1_synth.v: $(KIT)/padding.tcl $(call stamp,slice_1_synth_v)
	$(call stage,DESIGN=vpu_slice BUILD=$(SLICE) NETLIST=$@ DEFINES= BLACKBOXES= \
	  FILES="$(SLICE_RTL)" PERIOD=1250 ABC_SCRIPT=$(ABC_SCRIPT) $(YOSYS) -c flow/synth.tcl,$(SLICE)/1_synth.log)

$(eval $(call content_rule,slice_lanes1_1_synth_v,$(SLICE_RTL) flow/synth.tcl))
$(SLICE)/lanes1/1_synth.v: $(KIT)/padding.tcl $(call stamp,slice_lanes1_1_synth_v)
	$(call stage,DESIGN=vpu_slice BUILD=$(SLICE)/lanes1 NETLIST=$@ DEFINES=VPU_LANES=1 BLACKBOXES= \
	  FILES="$(SLICE_RTL)" PERIOD=1250 ABC_SCRIPT=$(ABC_SCRIPT) $(YOSYS) -c flow/synth.tcl,$(SLICE)/lanes1/1_synth.log)

# The slice is hardened on its own, so the top sees it as a black box
$(eval $(call content_rule,top_1_synth_v,$(TOP_RTL) flow/synth.tcl))
$(TOP)/1_synth.v: $(KIT)/padding.tcl $(call stamp,top_1_synth_v)
	$(call stage,DESIGN=vpu BUILD=$(TOP) NETLIST=$@ DEFINES= BLACKBOXES=vpu_slice \
	  FILES="$(TOP_RTL)" PERIOD=1250 ABC_SCRIPT=$(ABC_SCRIPT) $(YOSYS) -c flow/synth.tcl,$(TOP)/1_synth.log)

# ----------------------------------------------------------- slice layout ----

floorplan: $(SLICE)/2_floorplan.odb
place: $(SLICE)/3_place.odb
cts: $(SLICE)/4_cts.odb
groute: $(SLICE)/5_groute.odb

$(eval $(call content_rule,slice_2_floorplan_odb,flow/load.tcl $(SLICE_SETUP) flow/scan_swap.tcl flow/vpu_slice/floorplan.tcl flow/vpu_slice/pins.tcl flow/vpu_slice/pdn.tcl))
$(SLICE)/2_floorplan.odb: $(SLICE)/1_synth.v $(KIT)/padding.tcl $(call stamp,slice_2_floorplan_odb)
	$(call stage,DESIGN=vpu_slice $(OPENROAD) flow/vpu_slice/floorplan.tcl,$(SLICE)/2_floorplan.log)

$(eval $(call content_rule,slice_3_1_global_odb,flow/load.tcl $(SLICE_SETUP) $(SLICE_SDC) flow/global_place.tcl flow/scan_stitch.tcl flow/scan_trace.tcl flow/vpu_slice/pins.tcl))
$(SLICE)/3_1_global.odb: $(SLICE)/2_floorplan.odb $(KIT)/padding.tcl $(call stamp,slice_3_1_global_odb)
	$(call stage,DESIGN=vpu_slice DATABASE=$< $(OPENROAD) flow/global_place.tcl,$(SLICE)/3_1_global.log)

$(eval $(call content_rule,slice_3_place_odb,flow/load.tcl $(SLICE_SETUP) $(SLICE_SDC) $(REPORT_FILES) flow/place.tcl))
$(SLICE)/3_place.odb: $(SLICE)/3_1_global.odb $(KIT)/padding.tcl $(call stamp,slice_3_place_odb)
	$(call stage,DESIGN=vpu_slice DATABASE=$< $(OPENROAD) flow/place.tcl,$(SLICE)/3_place.log)

$(eval $(call content_rule,slice_4_cts_odb,flow/load.tcl $(SLICE_SETUP) $(SLICE_SDC) $(REPORT_FILES) flow/cts.tcl))
$(SLICE)/4_cts.odb: $(SLICE)/3_place.odb $(KIT)/padding.tcl $(call stamp,slice_4_cts_odb)
	$(call stage,DESIGN=vpu_slice DATABASE=$< CORNERS="$(SLICE_CORNERS)" $(OPENROAD) flow/cts.tcl,$(SLICE)/4_cts.log)

$(eval $(call content_rule,slice_5_groute_odb,flow/load.tcl $(SLICE_SETUP) $(SLICE_SDC) $(REPORT_FILES) flow/global_route.tcl))
$(SLICE)/5_groute.odb: $(SLICE)/4_cts.odb $(KIT)/padding.tcl $(call stamp,slice_5_groute_odb)
	$(call stage,DESIGN=vpu_slice DATABASE=$< CORNERS="$(SLICE_CORNERS)" $(OPENROAD) flow/global_route.tcl,$(SLICE)/5_groute.log)

# ------------------------------------------------------------ route, eco ----

route: $(SLICE)/6_route.odb

ROUTED_TIMING := flow/load.tcl $(SLICE_SETUP) $(SLICE_SDC) flow/routed_timing.tcl flow/trunk_guides.tcl flow/trunk_route.tcl

# The clock trunk alone, then the signal nets around it
$(eval $(call content_rule,slice_6_0_trunk_odb,flow/load.tcl $(SLICE_SETUP) flow/trunk.tcl flow/trunk_route.tcl flow/trunk_guides.tcl))
$(SLICE)/6_0_trunk.odb: $(SLICE)/5_groute.odb $(KIT)/padding.tcl $(call stamp,slice_6_0_trunk_odb)
	$(call stage,DESIGN=vpu_slice DATABASE=$< $(OPENROAD) flow/trunk.tcl,$(SLICE)/6_0_trunk.log)

$(eval $(call content_rule,slice_6_1_route_odb,$(ROUTED_TIMING) flow/route.tcl))
$(SLICE)/6_1_route.odb: $(SLICE)/6_0_trunk.odb $(KIT)/padding.tcl $(call stamp,slice_6_1_route_odb)
	$(call stage,DESIGN=vpu_slice DATABASE=$< CORNERS="$(SLICE_CORNERS)" $(OPENROAD) flow/route.tcl,$(SLICE)/6_1_route.log)

# Nets under the router's last markers are routed again
$(eval $(call content_rule,slice_6_route_odb,$(ROUTED_TIMING) flow/route_clean.tcl flow/route_clean.sh))
$(SLICE)/6_route.odb: $(SLICE)/6_1_route.odb $(KIT)/padding.tcl $(call stamp,slice_6_route_odb)
	$(call stage,DESIGN=vpu_slice DATABASE=$< CORNERS="$(SLICE_CORNERS)" sh flow/route_clean.sh $(OPENROAD),$(SLICE)/6_route.log)

# The routed slice passes through unchanged when it meets timing
$(eval $(call content_rule,slice_7_eco_odb,$(ROUTED_TIMING) flow/vpu_slice/eco.tcl))
$(SLICE)/7_eco.odb: $(SLICE)/6_route.odb $(KIT)/padding.tcl $(call stamp,slice_7_eco_odb)
	$(call stage,DESIGN=vpu_slice DATABASE=$< CORNERS="$(SLICE_CORNERS)" $(OPENROAD) flow/vpu_slice/eco.tcl,$(SLICE)/7_eco.log)

# ------------------------------------------------------------------ final ----

final: $(SLICE)/6_final.gds $(SLICE)/6_final.png

$(eval $(call content_rule,slice_6_final_odb,$(ROUTED_TIMING) flow/final.tcl))
$(SLICE)/6_final.odb: $(SLICE)/7_eco.odb $(KIT)/padding.tcl $(call stamp,slice_6_final_odb)
	$(call stage,DESIGN=vpu_slice DATABASE=$< CORNERS="$(SLICE_CORNERS)" $(OPENROAD) flow/final.tcl,$(SLICE)/6_final.log)

$(SLICE)/6_final.def $(SLICE)/6_final.v: $(SLICE)/6_final.odb ;

# The kit has no layout for the banks, which stay empty cells
$(eval $(call content_rule,slice_6_final_gds,flow/stream.py))
$(SLICE)/6_final.gds: $(SLICE)/6_final.def $(KIT)/padding.tcl $(call stamp,slice_6_final_gds)
	$(call stage,DESIGN=vpu_slice DEF=$< GDS=$@ GDS_ALLOW_EMPTY='fakeram.*' \
	  klayout -zz -r flow/stream.py,$(SLICE)/6_final_gds.log)

$(eval $(call content_rule,slice_6_final_png,flow/image.py))
$(SLICE)/6_final.png: $(SLICE)/6_final.def $(call stamp,slice_6_final_png)
	$(call stage,DEF=$< PNG=$@ klayout -zz -r flow/image.py,$(SLICE)/6_final_image.log)

# ------------------------------------------------------------------ views ----

# One corner a session; the abstract and netlist come with the slow view
VIEWS := $(SLICE)/views

views: $(VIEWS)/vpu_slice_ss.lib $(VIEWS)/vpu_slice_tt.lib $(VIEWS)/vpu_slice_ff.lib

$(eval $(call content_rule,slice_views,flow/load.tcl $(SLICE_SETUP) sdc/vpu_slice_views.sdc \
  flow/routed_timing.tcl flow/views.tcl flow/vpu/slice_obstruction.tcl))
$(VIEWS)/vpu_slice_%.lib: $(SLICE)/6_final.odb $(KIT)/padding.tcl $(call stamp,slice_views)
	$(call stage,DESIGN=vpu_slice DATABASE=$< CORNERS=$* $(OPENROAD) flow/views.tcl,$(VIEWS)/$*.log)

$(VIEWS)/vpu_slice.lef $(VIEWS)/vpu_slice.v: $(VIEWS)/vpu_slice_ss.lib ;

slice: final views

# ---------------------------------------------------------------- picture ----

image: $(SLICE)/3_place.png

$(eval $(call content_rule,slice_3_place_png,flow/image.py))
$(SLICE)/3_place.png: $(SLICE)/3_place.odb $(call stamp,slice_3_place_png)
	$(call stage,DEF=$(SLICE)/3_place.def PNG=$@ klayout -zz -r flow/image.py,$(SLICE)/3_place_image.log)

# ---------------------------------------------------------- layout checks ----

check-floorplan: $(SLICE)/3_place.odb
	$(call stage,DESIGN=vpu_slice DATABASE=$< FLOORPLAN=$(SLICE)/2_floorplan.odb \
	  $(OPENROAD) flow/check_floorplan.tcl,$(SLICE)/check_floorplan.log)
	@grep '^check_floorplan' $(SLICE)/check_floorplan.log

# The check must reject a placed slice whose west bank has been turned to
# face the edge
check-floorplan-bad: $(SLICE)/3_place.odb
	@mkdir -p $(SLICE)/bad
	@DESIGN=vpu_slice DATABASE=$< BAD=$(SLICE)/bad/3_place.odb \
	  $(OPENROAD) flow/flip_bank.tcl > $(SLICE)/bad/flip_bank.log 2>&1
	@if DESIGN=vpu_slice DATABASE=$(SLICE)/bad/3_place.odb FLOORPLAN=$(SLICE)/2_floorplan.odb \
	    $(OPENROAD) flow/check_floorplan.tcl > $(SLICE)/bad/check_floorplan.log 2>&1; then \
	  echo "check-floorplan-bad: the flipped bank was accepted"; exit 1; fi
	@grep -q 'FAIL orientation' $(SLICE)/bad/check_floorplan.log
	@echo "check-floorplan-bad: rejected as expected"
	@grep 'FAIL' $(SLICE)/bad/check_floorplan.log

ci-place: $(SLICE)/3_place.odb check-floorplan check-floorplan-bad

clean-flow:
	rm -rf $(KIT) $(SLICE) $(TOP)

# -----------------------------------------------------------------------------
# Tests and continuous integration
# -----------------------------------------------------------------------------

override SIGNOFF_CORES := 4

.PHONY: test bench bench-lanes1 bench-faults bench-faults-bad function-lanes1 fp-test cases-check ci ci-function-vpu ci-function-slice \
        ci-early-slice ci-early-vpu ci-checks

# Vector cases equal what their generator writes
cases-check:
	python3 model/check_cases.py

# FP32 units against the rational reference model
fp-test:
	python3 model/fp32.py
	bash tests/fp/run.sh

# Top-level bench, both lane counts, outside sign-off
bench:
	BENCH_BUILD=build/bench bash tests/tb/run_bench.sh

bench-lanes1:
	BENCH_LANES=1 BENCH_BUILD=build/bench_lanes1 bash tests/tb/run_bench.sh

# The bench on copies of the RTL with the one-line faults of tests/tb/faults.txt:
# passes only when every fault makes a run fail
bench-faults:
	FAULTS_BUILD=build/bench_faults bash tests/tb/run_faults.sh

# Its bad input: a fault that no run can see must leave bench-faults failing
bench-faults-bad:
	@mkdir -p build/bench_faults_bad
	@if FAULTS_BUILD=build/bench_faults_bad/run FAULTS_LIST=tests/tb/faults_bad.txt \
	    bash tests/tb/run_faults.sh > build/bench_faults_bad/log 2>&1; then \
	  cat build/bench_faults_bad/log; echo "bench-faults-bad: FAIL, an unseen fault was counted as caught"; exit 1; fi
	@if ! grep -q 'not caught at LANES' build/bench_faults_bad/log; then \
	  cat build/bench_faults_bad/log; echo "bench-faults-bad: FAIL, the run failed for another reason"; exit 1; fi
	@grep 'not caught\|faults caught' build/bench_faults_bad/log
	@echo "bench-faults-bad: PASS, the bad input was rejected"

test: cases-check fp-test bench bench-lanes1 bench-faults bench-faults-bad

# The sign-off command's function checks (design, bench, coverage, mutants) on
# both levels at LANES = 1, on configurations generated from the committed
# ones; outside CI. Both levels run; the target fails if either failed.
function-lanes1:
	python3 tests/tb/lanes1_configs.py build/lanes1
	status=0; \
	signoff run build/lanes1/vpu_lanes1.toml --only design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/lanes1_vpu || status=1; \
	signoff run build/lanes1/vpu_slice_lanes1.toml --only design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/lanes1_vpu_slice || status=1; \
	exit $$status

# Sign-off groups that need only the sources
ci-function-vpu:
	signoff run signoff/vpu.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_vpu

ci-function-slice:
	signoff run signoff/vpu_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_vpu_slice

# Constraints and taps on the placed slice and on the top's netlist
ci-early-slice: ci-place
	signoff run signoff/vpu_slice.toml --early $(SLICE)/3_place.odb -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_vpu_slice_early

ci-early-vpu: $(TOP)/1_synth.v
	signoff run signoff/vpu.toml --early $(TOP)/1_synth.v -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_vpu_early

# Own checks that need no layout beyond placement: four-state simulation and
# the Vt mix, each with its bad-input case
ci-checks: ci-place ci-early-vpu
	$(MAKE) --no-print-directory check-fourstate check-fourstate-bad check-vt-early check-vt-early-bad

ci: cases-check fp-test bench-lanes1 bench-faults bench-faults-bad ci-function-vpu ci-function-slice ci-place ci-early-slice ci-early-vpu ci-checks

# -----------------------------------------------------------------------------
# Full sign-off
# -----------------------------------------------------------------------------

.PHONY: signoff signoff-slice signoff-vpu

# Both levels to GDS and views, the sign-off command on each level, and the
# project's own checks. Every part runs; the target fails if any part failed.
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-slice || status=1; \
	$(MAKE) --no-print-directory signoff-vpu || status=1; \
	$(MAKE) --no-print-directory -k checks checks-bad || status=1; \
	exit $$status

signoff-slice: slice
	signoff run signoff/vpu_slice.toml -j $(THREADS) --out build/signoff/vpu_slice

signoff-vpu: slice vpu-final
	signoff run signoff/vpu.toml -j $(THREADS) --out build/signoff/vpu

# -----------------------------------------------------------------------------
# Project checks beyond the sign-off command
# -----------------------------------------------------------------------------

include scripts/checks.mk

# -----------------------------------------------------------------------------
# Top-level layout
# -----------------------------------------------------------------------------

include flow/vpu.mk
include flow/handoff.mk
