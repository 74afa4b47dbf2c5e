# -----------------------------------------------------------------------------
# checks.mk : project checks beyond the sign-off command
# -----------------------------------------------------------------------------

CHECKS          := build/checks
override CHECK_ROAD := openroad -exit -no_init -threads 1
CHECK_MAKE      := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Inputs, each can be set on the command line
FOURSTATE_RTL   ?= rtl/vpu_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/fp/*.sv) $(wildcard rtl/slice/*.sv) \
                   $(wildcard rtl/top/*.sv) $(wildcard rtl/lib/macros/*.v) tests/slice/ICGx1_ASAP7_75t_R.v
FOURSTATE_BUILD ?= $(CHECKS)/fourstate
VT_SLICE        ?= build/vpu_slice/6_final.odb
VT_TOP          ?= build/vpu/6_final.odb
VT_BUILD        ?= $(CHECKS)/vt
VT_STAGE        ?= final routed databases
VT_EARLY_SLICE  ?= build/vpu_slice/1_synth.v
VT_EARLY_TOP    ?= build/vpu/1_synth.v
VT_EARLY_BUILD  ?= $(CHECKS)/vt_early
SCAN_LEVEL      ?= vpu_slice
SCAN_DB         ?= build/$(SCAN_LEVEL)/6_final.odb
SCAN_CHAINS     ?= build/$(SCAN_LEVEL)/scan_chains.txt
SCAN_SLICE      ?= build/vpu_slice/6_final.odb
SCAN_BUILD      ?= $(CHECKS)/scan/$(SCAN_LEVEL)
RULES_LEVEL     ?= vpu_slice
RULES_DB        ?= build/$(RULES_LEVEL)/6_final.odb
RULES_TRACKS    ?= build/$(RULES_LEVEL)/reserved_$(if $(filter vpu,$(RULES_LEVEL)),m7,m6).txt
RULES_BUILD     ?= $(CHECKS)/rules
UTIL_SLICE      ?= build/vpu_slice/2_floorplan.odb
UTIL_TOP        ?= build/vpu/2_floorplan.odb
UTIL_BUILD      ?= $(CHECKS)/util
IR_SLICE        ?= build/signoff/vpu_slice/report.json
IR_TOP          ?= build/signoff/vpu/report.json
IR_STAND_IN     ?= $(IR_TOP_BUILD)/report.txt
IR_PENDING      ?= signoff/pending
FLAT_SLICE      ?= build/vpu_slice/6_final.v
FLAT_TOP        ?= build/vpu/6_final.v
FLAT_SLICE_SPEF ?= build/vpu_slice/6_final.spef
FLAT_TOP_SPEF   ?= build/vpu/6_final.spef
FLAT_FUNC_SDC   ?= sdc/vpu_func.sdc
FLAT_SHIFT_SDC  ?= sdc/vpu_shift.sdc
FLAT_NO_SPEF    ?=
FLAT_BUILD      ?= $(CHECKS)/flat
SKEW_SDC        ?= sdc/vpu_func.sdc
SKEW_LIMIT      ?= 100
SKEW_BUILD      ?= $(CHECKS)/skew
SOURCES_TXT     ?= build/vpu/power_sources.txt
SOURCES_TOML    ?= signoff/vpu_power_sources.toml

.PHONY: checks checks-bad \
        check-fourstate check-fourstate-bad check-vt check-vt-bad check-vt-early check-vt-early-bad \
        check-scan check-scan-bad \
        check-rules check-rules-bad check-util check-util-bad check-ir check-ir-bad \
        check-flat-timing check-flat-timing-bad check-skew check-skew-bad check-scan-levels check-rules-levels \
        check-power-sources check-power-sources-bad

checks: check-fourstate check-vt check-scan-levels check-rules-levels check-util check-ir-top check-ir \
        check-flat-timing check-skew check-power-sources

# Scan shift and the rule report on each level's final database
check-scan-levels:
	@status=0; \
	$(CHECK_MAKE) check-scan SCAN_LEVEL=vpu_slice || status=1; \
	$(CHECK_MAKE) check-scan SCAN_LEVEL=vpu || status=1; \
	exit $$status

check-rules-levels:
	@status=0; \
	$(CHECK_MAKE) check-rules RULES_LEVEL=vpu_slice || status=1; \
	$(CHECK_MAKE) check-rules RULES_LEVEL=vpu || status=1; \
	exit $$status

checks-bad: check-fourstate-bad check-vt-bad check-scan-bad check-rules-bad check-util-bad check-ir-bad \
            check-ir-top-bad check-flat-timing-bad check-skew-bad check-power-sources-bad

# A bad-input target runs the check itself on its bad input, and passes only
# when the check fails with the expected line: $(1) target, $(2) log,
# $(3) expected line, $(4) settings of the check's inputs
define expect_failure
@if $(CHECK_MAKE) $(1:-bad=) $(4) > $(2) 2>&1; then \
  cat $(2); echo "$(1): FAIL, the check passed a bad input"; exit 1; fi
@if ! grep -q -- '$(3)' $(2); then \
  cat $(2); echo "$(1): FAIL, the check failed without '$(3)'"; exit 1; fi
@grep -E '^[a-z_]+: .*FAIL' $(2) | head -n 8
@echo "$(1): PASS, the bad input was rejected"
endef

# ------------------------------------------------------------- four-state ----

check-fourstate:
	@mkdir -p $(FOURSTATE_BUILD)
	@if ! iverilog -g2012 -I rtl -s fourstate_tb -o $(FOURSTATE_BUILD)/sim.vvp $(FOURSTATE_RTL) \
	    scripts/fourstate_tb.sv > $(FOURSTATE_BUILD)/compile.log 2>&1; then \
	  echo "fourstate: FAIL, iverilog stopped, see $(FOURSTATE_BUILD)/compile.log"; exit 1; fi
	@vvp -n $(FOURSTATE_BUILD)/sim.vvp > $(FOURSTATE_BUILD)/sim.log 2>&1 || true
	@grep '^fourstate:' $(FOURSTATE_BUILD)/sim.log || echo "fourstate: FAIL, no verdict in $(FOURSTATE_BUILD)/sim.log"
	@grep -q '^fourstate: PASS' $(FOURSTATE_BUILD)/sim.log

# The RTL copy loses the reset of store_valid, which then stays unknown
# while store_ready is low
FOURSTATE_BAD := $(CHECKS)/bad/fourstate

check-fourstate-bad:
	@rm -rf $(FOURSTATE_BAD)
	@mkdir -p $(FOURSTATE_BAD)
	@mkdir -p $(FOURSTATE_BAD)/tests/slice
	@cp -r rtl $(FOURSTATE_BAD)/
	@cp tests/slice/ICGx1_ASAP7_75t_R.v $(FOURSTATE_BAD)/tests/slice/
	@sed -i "/if (!port_reset_n) begin/{n;/store_valid <= 1'b0;/d}" $(FOURSTATE_BAD)/rtl/top/vpu_store_control.sv
	@if cmp -s rtl/top/vpu_store_control.sv $(FOURSTATE_BAD)/rtl/top/vpu_store_control.sv; then \
	  echo "check-fourstate-bad: FAIL, the store_valid reset was not found"; exit 1; fi
	$(call expect_failure,check-fourstate-bad,$(FOURSTATE_BAD).log,store_valid is, \
	  FOURSTATE_RTL="$(addprefix $(FOURSTATE_BAD)/,$(FOURSTATE_RTL))" FOURSTATE_BUILD=$(FOURSTATE_BAD)/run)

# ----------------------------------------------------------------- Vt mix ----

# The cells that are delivered: each level's final routed database, the
# slice counted four times
check-vt:
	@python3 scripts/vt_mix.py --slice $(VT_SLICE) --top $(VT_TOP) --build $(VT_BUILD) \
	  --stage "$(VT_STAGE)"

# A copy of the slice's final database with every cell turned to SLVT
check-vt-bad:
	@mkdir -p $(CHECKS)/bad
	@test -f $(VT_SLICE) || { echo "check-vt-bad: FAIL, $(VT_SLICE) is missing"; exit 1; }
	@DATABASE=$(VT_SLICE) BAD=$(CHECKS)/bad/vt_slice.odb $(CHECK_ROAD) scripts/vt_all_slvt.tcl \
	  > $(CHECKS)/bad/vt_all_slvt.log 2>&1 || \
	  { cat $(CHECKS)/bad/vt_all_slvt.log; echo "check-vt-bad: FAIL, no bad database"; exit 1; }
	@grep 'vt all slvt' $(CHECKS)/bad/vt_all_slvt.log
	$(call expect_failure,check-vt-bad,$(CHECKS)/bad/vt.log,vt_mix: FAIL vpu_slice, \
	  VT_SLICE=$(CHECKS)/bad/vt_slice.odb VT_BUILD=$(CHECKS)/bad/vt)

# An early figure for CI, on the synthesised netlists, which the layout
# stages change; it is not the target's figure
check-vt-early:
	@python3 scripts/vt_mix.py --slice $(VT_EARLY_SLICE) --top $(VT_EARLY_TOP) --build $(VT_EARLY_BUILD) \
	  --stage "synthesised netlists, early figure"

# The slice netlist is rewritten to SLVT throughout
check-vt-early-bad:
	@mkdir -p $(CHECKS)/bad
	@sed -E 's/_ASAP7_75t_(L|R)\b/_ASAP7_75t_SL/g' $(VT_EARLY_SLICE) > $(CHECKS)/bad/vt_early_slice.v
	$(call expect_failure,check-vt-early-bad,$(CHECKS)/bad/vt_early.log,vt_mix: FAIL vpu_slice, \
	  VT_EARLY_SLICE=$(CHECKS)/bad/vt_early_slice.v VT_EARLY_BUILD=$(CHECKS)/bad/vt_early)

# ------------------------------------------------------------- scan shift ----

# At the top, chains 0 to 15 are the slices' own, so the slice netlist and
# the slice chain file come along
SCAN_THROUGH = $(if $(filter vpu,$(SCAN_LEVEL)),--through build/vpu_slice/scan_chains.txt)
SCAN_BLOCKS  = $(if $(filter vpu,$(SCAN_LEVEL)),$(SCAN_BUILD)/vpu_slice.v)

check-scan:
	@mkdir -p $(SCAN_BUILD)
	@DATABASE=$(SCAN_DB) NETLIST=$(SCAN_BUILD)/$(SCAN_LEVEL).v $(CHECK_ROAD) scripts/write_netlist.tcl \
	  > $(SCAN_BUILD)/write_netlist.log 2>&1 || \
	  { echo "scan_shift: FAIL, no netlist from $(SCAN_DB), see $(SCAN_BUILD)/write_netlist.log"; exit 1; }
	@if [ -n "$(SCAN_BLOCKS)" ]; then \
	  DATABASE=$(SCAN_SLICE) NETLIST=$(SCAN_BLOCKS) $(CHECK_ROAD) scripts/write_netlist.tcl \
	    > $(SCAN_BUILD)/write_slice.log 2>&1 || \
	  { echo "scan_shift: FAIL, no netlist from $(SCAN_SLICE), see $(SCAN_BUILD)/write_slice.log"; exit 1; }; fi
	@python3 scripts/scan_shift.py --level $(SCAN_LEVEL) --netlist $(SCAN_BUILD)/$(SCAN_LEVEL).v $(SCAN_BLOCKS) \
	  --chains $(SCAN_CHAINS) $(SCAN_THROUGH) --build $(SCAN_BUILD)

# One flop in the middle of the first listed chain loses its scan input
check-scan-bad:
	@mkdir -p $(CHECKS)/bad
	@DATABASE=$(SCAN_DB) CHAINS=$(SCAN_CHAINS) BAD=$(CHECKS)/bad/scan_$(SCAN_LEVEL).odb \
	  $(CHECK_ROAD) scripts/scan_cut.tcl > $(CHECKS)/bad/scan_cut.log 2>&1
	@grep 'scan cut' $(CHECKS)/bad/scan_cut.log
	$(call expect_failure,check-scan-bad,$(CHECKS)/bad/scan.log,chains wrong, \
	  SCAN_DB=$(CHECKS)/bad/scan_$(SCAN_LEVEL).odb SCAN_BUILD=$(CHECKS)/bad/scan)

# ------------------------------------------------------------ rule report ----

check-rules:
	@mkdir -p $(RULES_BUILD)
	@LEVEL=$(RULES_LEVEL) DATABASE=$(RULES_DB) RESERVED=$(RULES_TRACKS) \
	  $(CHECK_ROAD) scripts/rules.tcl > $(RULES_BUILD)/$(RULES_LEVEL).log 2>&1 || true
	@grep '^rules:' $(RULES_BUILD)/$(RULES_LEVEL).log || \
	  { tail -n 5 $(RULES_BUILD)/$(RULES_LEVEL).log; echo "rules: FAIL, no report"; exit 1; }
	@grep -q '^rules: PASS $(RULES_LEVEL),' $(RULES_BUILD)/$(RULES_LEVEL).log

# One wire on a reserved track and one scan flop moved against its neighbour
check-rules-bad:
	@mkdir -p $(CHECKS)/bad
	@DATABASE=$(RULES_DB) RESERVED=$(RULES_TRACKS) BAD=$(CHECKS)/bad/rules_$(RULES_LEVEL).odb \
	  $(CHECK_ROAD) scripts/rules_break.tcl > $(CHECKS)/bad/rules_break.log 2>&1
	@grep 'rules break' $(CHECKS)/bad/rules_break.log
	$(call expect_failure,check-rules-bad,$(CHECKS)/bad/rules.log,FAIL shapes on reserved, \
	  RULES_DB=$(CHECKS)/bad/rules_$(RULES_LEVEL).odb RULES_BUILD=$(CHECKS)/bad/rules)
	@grep -q 'FAIL unpadded' $(CHECKS)/bad/rules.log || \
	  { echo "check-rules-bad: FAIL, the moved flop was not reported"; exit 1; }

# ------------------------------------------------------------ utilisation ----

check-util:
	@mkdir -p $(UTIL_BUILD)
	@LEVEL=vpu_slice DATABASE=$(UTIL_SLICE) $(CHECK_ROAD) scripts/util.tcl > $(UTIL_BUILD)/vpu_slice.log 2>&1 || true
	@LEVEL=vpu DATABASE=$(UTIL_TOP) $(CHECK_ROAD) scripts/util.tcl > $(UTIL_BUILD)/vpu.log 2>&1 || true
	@grep -h '^util:' $(UTIL_BUILD)/vpu_slice.log $(UTIL_BUILD)/vpu.log || { echo "util: FAIL, no report"; exit 1; }
	@grep -q '^util: PASS vpu_slice$$' $(UTIL_BUILD)/vpu_slice.log
	@grep -q '^util: PASS vpu$$' $(UTIL_BUILD)/vpu.log

# The slice die is made a third wider
check-util-bad:
	@mkdir -p $(CHECKS)/bad
	@DATABASE=$(UTIL_SLICE) BAD=$(CHECKS)/bad/util_slice.odb $(CHECK_ROAD) scripts/die_stretch.tcl \
	  > $(CHECKS)/bad/die_stretch.log 2>&1
	@grep 'die stretch' $(CHECKS)/bad/die_stretch.log
	$(call expect_failure,check-util-bad,$(CHECKS)/bad/util.log,util: FAIL vpu_slice aspect, \
	  UTIL_SLICE=$(CHECKS)/bad/util_slice.odb UTIL_BUILD=$(CHECKS)/bad/util)

# --------------------------------------------------------------- IR total ----

# The top's figure comes from check-ir-top while the top's ir item is a
# tool: row of the pending list, so check-ir-top runs ahead of it in checks
check-ir:
	@python3 scripts/ir_total.py --slice $(IR_SLICE) --top $(IR_TOP) --stand-in $(IR_STAND_IN) \
	  --pending $(IR_PENDING)

# Three bad inputs: copies with VDD at 2.4% in the slice and 1.1% in the
# stand-in, the pending list with the top's ir row no longer a tool row, and
# the stand-in's report without its VSS verdict
IR_BAD = $(CHECKS)/bad/ir

check-ir-bad:
	@mkdir -p $(IR_BAD)
	@test -f $(IR_STAND_IN) || { echo "check-ir-bad: FAIL, $(IR_STAND_IN) is missing"; exit 1; }
	@python3 scripts/ir_report_copy.py $(IR_SLICE) $(IR_BAD)/slice.json VDD=2.4 VSS=0.8
	@sed -E -e 's|^Slice drop: .*|Slice drop: $(IR_BAD)/slice.json, VDD 2.4%, VSS 0.8%|' \
	  -e 's/^(ir_top: [A-Z]+ VDD) [0-9.]+ mV, [0-9.]+% /\1 7.70 mV, 1.10% /' $(IR_STAND_IN) > $(IR_BAD)/stand_in.txt
	@grep -q '^ir_top: [A-Z]* VDD 7.70 mV' $(IR_BAD)/stand_in.txt || \
	  { echo "check-ir-bad: FAIL, no VDD verdict in $(IR_STAND_IN)"; exit 1; }
	$(call expect_failure,check-ir-bad,$(IR_BAD)/total.log,ir_total: FAIL VDD, \
	  IR_SLICE=$(IR_BAD)/slice.json IR_STAND_IN=$(IR_BAD)/stand_in.txt)
	@sed -E 's/^([^: ]+:ir +)tool: */\1/' $(IR_PENDING) > $(IR_BAD)/pending
	@if cmp -s $(IR_PENDING) $(IR_BAD)/pending; then \
	  echo "check-ir-bad: FAIL, no tool: row of the top's ir item in $(IR_PENDING)"; exit 1; fi
	$(call expect_failure,check-ir-bad,$(IR_BAD)/pending.log,ir_total: FAIL VDD, \
	  IR_PENDING=$(IR_BAD)/pending)
	@grep -q "sign-off's totals judge" $(IR_BAD)/pending.log || \
	  { echo "check-ir-bad: FAIL, the stand-in judged without a tool: row"; exit 1; }
	@grep -v '^ir_top: [A-Z]* VSS ' $(IR_STAND_IN) > $(IR_BAD)/no_vss.txt
	$(call expect_failure,check-ir-bad,$(IR_BAD)/missing.log,holds no VSS figure, \
	  IR_STAND_IN=$(IR_BAD)/no_vss.txt)

# ------------------------------------------------------------ flat timing ----

# One OpenSTA session for each corner and mode, four at a time. FLAT_NO_SPEF
# drops the parasitics for development on unrouted netlists, and such a run
# always ends in FAIL.
FLAT_STA        := timeout 3600 sta -no_init -exit
FLAT_SESSIONS   := ss_func ss_shift tt_func tt_shift ff_func ff_shift
FLAT_DESIGN      = KIT=$(KIT) SLICE_NETLIST=$(FLAT_SLICE) TOP_NETLIST=$(FLAT_TOP) \
                   SLICE_SPEF=$(FLAT_SLICE_SPEF) TOP_SPEF=$(FLAT_TOP_SPEF) NO_SPEF=$(FLAT_NO_SPEF)
FLAT_PARASITICS  = $(if $(FLAT_NO_SPEF),none (development run without SPEF and not the check), \
                   $(FLAT_TOP_SPEF) and $(FLAT_SLICE_SPEF) on u_slice0 to u_slice3)

# A session that ends without a verdict (crash, time-out) is given a failing one
define flat_session
@status=0; \
$(1) > $(2) 2>&1 || status=$$?; \
grep -q '^$(3): ' $(2) || echo "$(3): FAIL $(4), no verdict (exit $$status), see $(2)" >> $(2)
endef

flat-session-%:
	$(call flat_session,CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) \
	  SDC=$(if $(filter %_func,$*),$(FLAT_FUNC_SDC),$(FLAT_SHIFT_SDC)) BUILD=$(FLAT_BUILD) $(FLAT_DESIGN) \
	  $(FLAT_STA) scripts/flat_timing.tcl,$(FLAT_BUILD)/$*.log,flat_timing,$(subst _, ,$*))

check-flat-timing:
	@rm -rf $(FLAT_BUILD)
	@mkdir -p $(FLAT_BUILD)
	@$(CHECK_MAKE) -j 4 $(addprefix flat-session-,$(FLAT_SESSIONS))
	@{ echo "Parasitics: $(strip $(FLAT_PARASITICS))"; \
	   echo "Constraints: $(FLAT_FUNC_SDC) (func), $(FLAT_SHIFT_SDC) (shift)"; echo; \
	   printf '%-6s %-6s %-6s %10s %12s %10s %14s\n' corner mode check "ws ps" "tns ps" violating unconstrained; \
	   for session in $(FLAT_SESSIONS); do cat $(FLAT_BUILD)/$$session.txt 2>/dev/null || true; done; echo; \
	   for session in $(FLAT_SESSIONS); do grep -h '^flat_timing: ' $(FLAT_BUILD)/$$session.log || true; done; \
	 } > $(FLAT_BUILD)/report.txt
	@grep '^flat_timing: ' $(FLAT_BUILD)/report.txt
	@test $$(grep -c '^flat_timing: PASS' $(FLAT_BUILD)/report.txt) -eq $(words $(FLAT_SESSIONS)) || \
	  { echo "flat_timing: FAIL, see $(FLAT_BUILD)/report.txt"; exit 1; }
	@if [ -n "$(FLAT_NO_SPEF)" ]; then \
	  echo "flat_timing: FAIL, no SPEF was read, so this development run is not the check"; exit 1; fi
	@echo "flat_timing: PASS, see $(FLAT_BUILD)/report.txt"

# Two bad inputs: the func constraints with clk cut from 1250 ps to 800 ps,
# and the slice SPEF with every capacitance ten times larger. The second
# needs a SPEF, so a development run without one leaves it out.
check-flat-timing-bad:
	@mkdir -p $(CHECKS)/bad
	@sed -E 's/^(create_clock -name clk +-period) 1250 /\1 800 /' $(FLAT_FUNC_SDC) > $(CHECKS)/bad/flat_func.sdc
	@if cmp -s $(FLAT_FUNC_SDC) $(CHECKS)/bad/flat_func.sdc; then \
	  echo "check-flat-timing-bad: FAIL, the clk period was not found"; exit 1; fi
	$(call expect_failure,check-flat-timing-bad,$(CHECKS)/bad/flat_period.log,flat_timing: FAIL ss func. negative setup slack, \
	  FLAT_FUNC_SDC=$(CHECKS)/bad/flat_func.sdc FLAT_BUILD=$(CHECKS)/bad/flat_period)
ifeq ($(FLAT_NO_SPEF),)
	@sed -E 's/^\*C_UNIT 1 /*C_UNIT 10 /' $(FLAT_SLICE_SPEF) > $(CHECKS)/bad/flat_slice.spef
	@if cmp -s $(FLAT_SLICE_SPEF) $(CHECKS)/bad/flat_slice.spef; then \
	  echo "check-flat-timing-bad: FAIL, the SPEF capacitance unit was not found"; exit 1; fi
	$(call expect_failure,check-flat-timing-bad,$(CHECKS)/bad/flat_spef.log,flat_timing: FAIL ss func. negative setup slack, \
	  FLAT_SLICE_SPEF=$(CHECKS)/bad/flat_slice.spef FLAT_BUILD=$(CHECKS)/bad/flat_spef)
else
	@echo "check-flat-timing-bad: FAIL, no SPEF in a development run, so the capacitance case was not run"
	@exit 1
endif

# ------------------------------------------------------------- clock skew ----

SKEW_CORNERS := ss ff

skew-session-%:
	$(call flat_session,CORNER=$* MODE=func SDC=$(SKEW_SDC) LIMIT=$(SKEW_LIMIT) BUILD=$(SKEW_BUILD) $(FLAT_DESIGN) \
	  $(FLAT_STA) scripts/clock_skew.tcl,$(SKEW_BUILD)/$*.log,clock_skew,$* func)

check-skew:
	@rm -rf $(SKEW_BUILD)
	@mkdir -p $(SKEW_BUILD)
	@$(CHECK_MAKE) -j 2 $(addprefix skew-session-,$(SKEW_CORNERS))
	@{ echo "Parasitics: $(strip $(FLAT_PARASITICS))"; echo; \
	   for corner in $(SKEW_CORNERS); do cat $(SKEW_BUILD)/$$corner.txt 2>/dev/null || true; echo; done; \
	   for corner in $(SKEW_CORNERS); do grep -h '^clock_skew: ' $(SKEW_BUILD)/$$corner.log || true; done; \
	 } > $(SKEW_BUILD)/report.txt
	@grep '^clock_skew: ' $(SKEW_BUILD)/report.txt
	@test $$(grep -c '^clock_skew: PASS' $(SKEW_BUILD)/report.txt) -eq $(words $(SKEW_CORNERS)) || \
	  { echo "clock_skew: FAIL, see $(SKEW_BUILD)/report.txt"; exit 1; }
	@if [ -n "$(FLAT_NO_SPEF)" ]; then \
	  echo "clock_skew: FAIL, no SPEF was read, so this development run is not the check"; exit 1; fi
	@echo "clock_skew: PASS, see $(SKEW_BUILD)/report.txt"

# The func constraints with 150 ps on the wire into u_slice2's clock buffers
check-skew-bad:
	@mkdir -p $(CHECKS)/bad
	@{ cat $(SKEW_SDC); echo; \
	   echo 'set late_driver [get_pins -of_objects [get_nets -of_objects [get_pins u_slice2/clk]] -filter "direction == output"]'; \
	   echo 'set late_loads  [get_pins -of_objects [get_nets u_slice2/clk] -filter "direction == input"]'; \
	   echo 'set_assigned_delay -net -from $$late_driver -to $$late_loads 150'; \
	 } > $(CHECKS)/bad/skew_func.sdc
	$(call expect_failure,check-skew-bad,$(CHECKS)/bad/skew.log,clock_skew: FAIL ss func. spread, \
	  SKEW_SDC=$(CHECKS)/bad/skew_func.sdc SKEW_BUILD=$(CHECKS)/bad/skew)

# ------------------------------------------------------------ feed points ----

# Sign-off's feed points (signoff/vpu_power_sources.toml) are those that the
# top's power grid stage wrote for this build
check-power-sources:
	@python3 scripts/power_sources.py $(SOURCES_TXT) $(SOURCES_TOML) --check

# A copy of the feed points with one bump moved by 50 um
check-power-sources-bad:
	@mkdir -p $(CHECKS)/bad
	@test -f $(SOURCES_TXT) || { echo "check-power-sources-bad: FAIL, $(SOURCES_TXT) is missing"; exit 1; }
	@awk 'NR == 2 { $$4 = $$4 + 50 } { print }' $(SOURCES_TXT) > $(CHECKS)/bad/power_sources.txt
	$(call expect_failure,check-power-sources-bad,$(CHECKS)/bad/power_sources.log,differs from what, \
	  SOURCES_TXT=$(CHECKS)/bad/power_sources.txt)

# ------------------------------------------------------------ top IR drop ----

# PSM on the top's grid with sign-off's inputs, fed at sign-off's feed
# points, each slice and register file drawing its power evenly along its
# supply pins. IR_TOP_POWER=sta takes OpenSTA's power at default activity
# for development, and such a run always ends in FAIL.
IR_TOP_DB           ?= build/vpu/6_final.odb
IR_TOP_SOURCES      ?= signoff/vpu_power_sources.toml
IR_TOP_POWER        ?= build/signoff/vpu/power/instances.tsv
IR_TOP_SLICE_REPORT ?= build/signoff/vpu_slice/report.json
IR_TOP_LIMITS       ?= signoff/vpu.limits.toml
IR_TOP_BUILD        ?= $(CHECKS)/ir_top
IR_TOP_ROAD         := timeout 3600 openroad -exit -no_init -threads 2

.PHONY: check-ir-top check-ir-top-bad

# The database is copied first, as a running flow may replace it
check-ir-top:
	@rm -rf $(IR_TOP_BUILD)
	@mkdir -p $(IR_TOP_BUILD)
	@test -f $(IR_TOP_DB) || { echo "ir_top: FAIL $(IR_TOP_DB) is missing"; exit 1; }
	@cp -a $(IR_TOP_DB) $(IR_TOP_BUILD)/design.odb
	@status=0; \
	DESIGN=vpu CORNERS=tt DATABASE=$(IR_TOP_BUILD)/design.odb SOURCES=$(IR_TOP_SOURCES) BUILD=$(IR_TOP_BUILD) \
	  POWER=$(IR_TOP_POWER) SLICE_REPORT=$(IR_TOP_SLICE_REPORT) LIMITS=$(IR_TOP_LIMITS) \
	  $(IR_TOP_ROAD) scripts/ir_top.tcl > $(IR_TOP_BUILD)/ir_top.log 2>&1 || status=$$?; \
	grep '^ir_top: \(PASS\|FAIL\)' $(IR_TOP_BUILD)/ir_top.log || \
	  { tail -n 5 $(IR_TOP_BUILD)/ir_top.log; echo "ir_top: FAIL, no verdict (exit $$status), see $(IR_TOP_BUILD)/ir_top.log"; exit 1; }; \
	test $$status -eq 0 && test $$(grep -c '^ir_top: PASS' $(IR_TOP_BUILD)/report.txt) -eq 2 || \
	  { echo "ir_top: FAIL, see $(IR_TOP_BUILD)/report.txt"; exit 1; }

# Sign-off's feed points cut to the first of each rail
check-ir-top-bad:
	@mkdir -p $(CHECKS)/bad
	@test -f $(IR_TOP_SOURCES) || { echo "check-ir-top-bad: FAIL, $(IR_TOP_SOURCES) is missing"; exit 1; }
	@awk '/^sources\./ { first = 1; print; next } /^ *\[ *"/ { if (first) print; first = 0; next } { print }' \
	  $(IR_TOP_SOURCES) > $(CHECKS)/bad/ir_top_sources.toml
	@test $$(grep -c '^ *\[ *"' $(CHECKS)/bad/ir_top_sources.toml) -eq 2 || \
	  { echo "check-ir-top-bad: FAIL, no single feed point per rail"; exit 1; }
	$(call expect_failure,check-ir-top-bad,$(CHECKS)/bad/ir_top.log,ir_top: FAIL VDD .* over 1.5%, \
	  IR_TOP_SOURCES=$(CHECKS)/bad/ir_top_sources.toml IR_TOP_BUILD=$(CHECKS)/bad/ir_top)
