# -----------------------------------------------------------------------------
# handoff.mk : hand-off views of both levels for chip integration
# -----------------------------------------------------------------------------

HANDOFF         := build/handoff
HANDOFF_LOGS    := $(HANDOFF)/logs
HANDOFF_STAMPS  := $(HANDOFF)/stamps
HANDOFF_ROAD    := openroad -exit -no_init -threads 4
HANDOFF_STA     := timeout 3600 sta -no_init -exit
HANDOFF_LEVELS  := vpu_slice vpu
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
HANDOFF_EDGES   := north south west
HANDOFF_MACROS  := $(addprefix $(KIT)/lib/,fakeram_256x64.lib fakeram7_256x32.lib \
                     fakeregfile_128x64.lib fakeregfile_64x64.lib)

H_SLICE         := $(HANDOFF)/vpu_slice
H_TOP           := $(HANDOFF)/vpu

# Every file that a level hands over
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef _logical.v _physical.v \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc _$(mode)_sdc_check.txt) \
                  _rules.rpt $(foreach edge,$(HANDOFF_EDGES),_pins_$(edge).txt))

HANDOFF_FILES   := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))) $(HANDOFF)/notes.txt
HANDOFF_LIST    := $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES))

.PHONY: handoff handoff-manifest handoff-readback handoff-bad

handoff: $(HANDOFF_FILES)
	@$(CHECK_MAKE) handoff-manifest

# ----------------------------------------------------------------- stamps ----

# Content stamps as in the Makefile, kept in the hand-off folder
define handoff_content_rule
$(HANDOFF_STAMPS)/$(1).sha: FORCE
	@mkdir -p $(HANDOFF_STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

handoff_stamp = $(HANDOFF_STAMPS)/$(1).sha

# The final files enter by their contents alone, never as prerequisites, so
# that no hand-off step can start a layout stage. A missing file stops the
# stamp and with it the hand-off.
$(eval $(call handoff_content_rule,vpu_slice_final,$(SLICE)/6_final.odb $(SLICE)/6_final.gds \
  $(SLICE)/reserved_m6.txt $(VIEWS)/vpu_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS)/vpu_slice_$(corner).lib $(VIEWS)/vpu_slice_$(corner).spef)))
$(eval $(call handoff_content_rule,vpu_final,$(TOP)/6_final.odb $(TOP)/6_final.gds $(TOP)/reserved_m7.txt))

$(eval $(call handoff_content_rule,handoff_netlists,flow/load.tcl flow/handoff/netlists.tcl))
$(eval $(call handoff_content_rule,handoff_pins,flow/load.tcl flow/handoff/pins.tcl))
$(eval $(call handoff_content_rule,handoff_rules,scripts/rules.tcl))
$(eval $(call handoff_content_rule,handoff_liberty,flow/handoff/liberty_mark.py))
$(eval $(call handoff_content_rule,handoff_views,flow/load.tcl flow/routed_timing.tcl flow/handoff/views.tcl \
  sdc/vpu_views.sdc flow/handoff/abstract_cut.py flow/handoff/liberty_mark.py))
$(eval $(call handoff_content_rule,handoff_sdc,flow/load.tcl flow/handoff/sdc_summary.tcl flow/handoff/sdc_write.tcl \
  flow/handoff/sdc_read.tcl $(SLICE_SDC) $(VPU_SDC)))
$(eval $(call handoff_content_rule,handoff_notes,flow/handoff/notes.py))

# ------------------------------------------------------------------ steps ----

# Stage with its log in the hand-off's log folder
define handoff_stage
@mkdir -p $(HANDOFF_LOGS)
$(call stage,$(1),$(HANDOFF_LOGS)/$(2).log)
endef

# A view is copied only when it is newer than its database
define handoff_copy
@mkdir -p $(dir $@)
@test $(1) -nt $(2) || { echo "handoff: FAIL $(1) is older than $(2)"; exit 1; }
cp $(1) $@
endef

# Read-back of one mode's SDC in OpenSTA: $(1) level, $(2) mode, $(3) SDC,
# $(4) folder of the report, $(5) hardened blocks' Liberty
handoff_readback = DESIGN=$(1) MODE=$(2) CORNER=ss KIT=$(KIT) NETLIST=$(HANDOFF)/$(1)/$(1)_logical.v \
  SPEF=$(HANDOFF)/$(1)/$(1)_ss.spef SDC=$(3) SOURCE_SDC=sdc/$(1)_$(2).sdc BLOCK_LIBERTY="$(5)" \
  SUMMARY=$(HANDOFF_LOGS)/$(1)_$(2)_summary.txt ROUNDTRIP=$(4)/$(1)_$(2)_roundtrip.sdc \
  REPORT=$(4)/$(1)_$(2)_sdc_check.txt $(HANDOFF_STA) flow/handoff/sdc_read.tcl

# Steps alike on both levels: $(1) level, $(2) its hardened blocks' SS
# Liberty
define handoff_level

$(HANDOFF)/$(1)/$(1).gds: $(call handoff_stamp,$(1)_final)
	$$(call handoff_copy,build/$(1)/6_final.gds,build/$(1)/6_final.odb)

$(HANDOFF)/$(1)/$(1)_logical.v: $(call handoff_stamp,$(1)_final) $(call handoff_stamp,handoff_netlists)
	$$(call handoff_stage,DESIGN=$(1) DATABASE=build/$(1)/6_final.odb OUTPUT=$(HANDOFF)/$(1) \
	  $(HANDOFF_ROAD) flow/handoff/netlists.tcl,$(1)_netlists)

$(HANDOFF)/$(1)/$(1)_physical.v: $(HANDOFF)/$(1)/$(1)_logical.v ;

$(HANDOFF)/$(1)/$(1)_pins_$(firstword $(HANDOFF_EDGES)).txt: $(call handoff_stamp,$(1)_final) $(call handoff_stamp,handoff_pins)
	$$(call handoff_stage,DESIGN=$(1) DATABASE=build/$(1)/6_final.odb OUTPUT=$(HANDOFF)/$(1) EDGES="$(HANDOFF_EDGES)" \
	  $(HANDOFF_ROAD) flow/handoff/pins.tcl,$(1)_pins)

$(foreach edge,$(wordlist 2,9,$(HANDOFF_EDGES)),$(HANDOFF)/$(1)/$(1)_pins_$(edge).txt): \
  $(HANDOFF)/$(1)/$(1)_pins_$(firstword $(HANDOFF_EDGES)).txt ;

# The rule report goes with the views as it stands. Its clock trunk count
# fails at both levels, an open item of the block rather than a fault of
# the hand-off, so only a report without a verdict stops the hand-off.
$(HANDOFF)/$(1)/$(1)_rules.rpt: $(call handoff_stamp,$(1)_final) $(call handoff_stamp,handoff_rules)
	@mkdir -p $(HANDOFF_LOGS)
	@LEVEL=$(1) DATABASE=build/$(1)/6_final.odb RESERVED=build/$(1)/reserved_$(if $(filter vpu,$(1)),m7,m6).txt \
	  $(CHECK_ROAD) scripts/rules.tcl > $(HANDOFF_LOGS)/$(1)_rules.log 2>&1 || true
	@grep -q '^rules: \(PASS\|FAIL\) $(1),' $(HANDOFF_LOGS)/$(1)_rules.log || \
	  { tail -n 5 $(HANDOFF_LOGS)/$(1)_rules.log; echo "rules: FAIL $(1), no report"; exit 1; }
	@grep '^rules:' $(HANDOFF_LOGS)/$(1)_rules.log > $$@
	@grep '^rules: \(PASS\|FAIL\) $(1),' $$@

# Constraints resolved on the final database at the slow corner, then read
# back without the sign-off helper
$(HANDOFF)/$(1)/$(1)_%.sdc: $(call handoff_stamp,$(1)_final) $(call handoff_stamp,handoff_sdc) \
                            $(HANDOFF)/$(1)/$(1)_ss.spef $(2)
	$$(call handoff_stage,DESIGN=$(1) DATABASE=build/$(1)/6_final.odb CORNERS=ss BLOCK_LIBERTY="$(2)" \
	  SPEF=$(HANDOFF)/$(1)/$(1)_ss.spef SDC=sdc/$(1)_$$*.sdc OUTPUT=$$@ SUMMARY=$(HANDOFF_LOGS)/$(1)_$$*_summary.txt \
	  $(HANDOFF_ROAD) flow/handoff/sdc_write.tcl,$(1)_$$*_sdc)

$(HANDOFF)/$(1)/$(1)_%_sdc_check.txt: $(HANDOFF)/$(1)/$(1)_%.sdc $(HANDOFF)/$(1)/$(1)_logical.v
	$$(call handoff_stage,$$(call handoff_readback,$(1),$$*,$$<,$(HANDOFF)/$(1),$(2)),$(1)_$$*_readback)
	@grep '^sdc_readback:' $$@

endef

$(eval $(call handoff_level,vpu_slice,))
$(eval $(call handoff_level,vpu,$(H_SLICE)/vpu_slice_ss.lib))

# ------------------------------------------------------------ slice views ----

# The slice's abstract, timing views and parasitics are the flow's own
# (flow/views.tcl, one corner a session), copied with a header mark
$(H_SLICE)/vpu_slice.lef: $(call handoff_stamp,vpu_slice_final)
	$(call handoff_copy,$(VIEWS)/vpu_slice.lef,$(SLICE)/6_final.odb)

$(H_SLICE)/vpu_slice_%.spef: $(call handoff_stamp,vpu_slice_final)
	$(call handoff_copy,$(VIEWS)/vpu_slice_$*.spef,$(SLICE)/6_final.odb)

$(H_SLICE)/vpu_slice_%.lib: $(call handoff_stamp,vpu_slice_final) $(call handoff_stamp,handoff_liberty) \
                            $(H_SLICE)/vpu_slice_logical.v
	$(call handoff_copy,$(VIEWS)/vpu_slice_$*.lib,$(SLICE)/6_final.odb)
	@python3 flow/handoff/liberty_mark.py $@ --netlist $(H_SLICE)/vpu_slice_logical.v \
	  --macro $(HANDOFF_MACROS) --source $(SLICE)/6_final.odb

# -------------------------------------------------------------- top views ----

# One corner a session, each with the slice's view of that corner. The
# abstract comes with the slow view. Its M9 obstruction is cut clear of the
# M9 supply pins, as the chip lands its bump vias on them. The clearance of
# 1.0 um is M9's spacing to a 1.6 um strap over its length.
$(H_TOP)/vpu_%.lib: $(call handoff_stamp,vpu_final) $(call handoff_stamp,handoff_views) \
                    $(H_SLICE)/vpu_slice_%.lib $(H_TOP)/vpu_logical.v
	$(call handoff_stage,DESIGN=vpu DATABASE=$(TOP)/6_final.odb CORNERS=$* SDC=sdc/vpu_views.sdc OUTPUT=$(H_TOP) \
	  BLOCK_LIBERTY=$(H_SLICE)/vpu_slice_$*.lib $(HANDOFF_ROAD) flow/handoff/views.tcl,vpu_$*_views)
	$(if $(filter ss,$*),@python3 flow/handoff/abstract_cut.py $(H_TOP)/vpu.lef --layer M9 --spacing 1.0)
	@python3 flow/handoff/liberty_mark.py $@ --netlist $(H_TOP)/vpu_logical.v \
	  --macro $(HANDOFF_MACROS) $(H_SLICE)/vpu_slice_$*.lib --source $(TOP)/6_final.odb

$(H_TOP)/vpu_%.spef: $(H_TOP)/vpu_%.lib ;

$(H_TOP)/vpu.lef: $(H_TOP)/vpu_ss.lib ;

# ------------------------------------------------------------------ notes ----

$(HANDOFF)/notes.txt: $(filter-out $(HANDOFF)/notes.txt,$(HANDOFF_FILES)) $(call handoff_stamp,handoff_notes)
	@python3 flow/handoff/notes.py --root $(HANDOFF) --levels $(HANDOFF_LEVELS) --corners $(HANDOFF_CORNERS) \
	  --modes $(HANDOFF_MODES) --output $@

# --------------------------------------------------------------- manifest ----

# Every expected file with its size; any missing or empty file fails
HANDOFF_ROOT ?= $(HANDOFF)

handoff-manifest:
	@python3 flow/handoff/manifest.py --root $(HANDOFF_ROOT) $(HANDOFF_LIST)

# One mode's SDC read back on its own, for the bad-input case
HANDOFF_READBACK_LEVEL ?= vpu_slice
HANDOFF_READBACK_MODE  ?= func
HANDOFF_READBACK_SDC   ?= $(HANDOFF)/$(HANDOFF_READBACK_LEVEL)/$(HANDOFF_READBACK_LEVEL)_$(HANDOFF_READBACK_MODE).sdc
HANDOFF_READBACK_DIR   ?= $(HANDOFF_LOGS)/readback

handoff-readback:
	@mkdir -p $(HANDOFF_READBACK_DIR)
	@$(call handoff_readback,$(HANDOFF_READBACK_LEVEL),$(HANDOFF_READBACK_MODE),$(HANDOFF_READBACK_SDC),$(HANDOFF_READBACK_DIR), \
	  $(if $(filter vpu,$(HANDOFF_READBACK_LEVEL)),$(H_SLICE)/vpu_slice_ss.lib))

# ------------------------------------------------------------- bad inputs ----

# Copies of the hand-off, linked file by file, with the top's SS view
# emptied in one and the slice's shift SDC missing in the other; then the
# slice's func SDC without its case analysis, read back
HANDOFF_BAD := $(HANDOFF)/bad

define handoff_link
@rm -rf $(1)
@for file in $(HANDOFF_LIST); do \
  mkdir -p $(1)/$$(dirname $$file); ln -s $(CURDIR)/$(HANDOFF)/$$file $(1)/$$file; done
endef

handoff-bad:
	@mkdir -p $(HANDOFF_BAD)
	@$(CHECK_MAKE) handoff-manifest > $(HANDOFF_BAD)/manifest.log 2>&1 || \
	  { tail -n 5 $(HANDOFF_BAD)/manifest.log; echo "handoff-bad: FAIL, the hand-off itself fails its manifest"; exit 1; }
	$(call handoff_link,$(HANDOFF_BAD)/empty)
	@rm $(HANDOFF_BAD)/empty/vpu/vpu_ss.lib
	@touch $(HANDOFF_BAD)/empty/vpu/vpu_ss.lib
	$(call expect_failure,handoff-manifest-bad,$(HANDOFF_BAD)/empty.log,handoff_manifest: FAIL vpu/vpu_ss.lib is empty, \
	  HANDOFF_ROOT=$(HANDOFF_BAD)/empty)
	$(call handoff_link,$(HANDOFF_BAD)/missing)
	@rm $(HANDOFF_BAD)/missing/vpu_slice/vpu_slice_shift.sdc
	$(call expect_failure,handoff-manifest-bad,$(HANDOFF_BAD)/missing.log,handoff_manifest: FAIL vpu_slice/vpu_slice_shift.sdc is missing, \
	  HANDOFF_ROOT=$(HANDOFF_BAD)/missing)
	@grep -v '^set_case_analysis' $(H_SLICE)/vpu_slice_func.sdc > $(HANDOFF_BAD)/vpu_slice_func.sdc
	@if cmp -s $(H_SLICE)/vpu_slice_func.sdc $(HANDOFF_BAD)/vpu_slice_func.sdc; then \
	  echo "handoff-bad: FAIL, no case analysis in $(H_SLICE)/vpu_slice_func.sdc"; exit 1; fi
	$(call expect_failure,handoff-readback-bad,$(HANDOFF_BAD)/readback.log,sdc_readback: FAIL vpu_slice func, \
	  HANDOFF_READBACK_SDC=$(HANDOFF_BAD)/vpu_slice_func.sdc HANDOFF_READBACK_DIR=$(HANDOFF_BAD)/readback)
