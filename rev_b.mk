# ----------------------------------------------------------------------
# rev_b.mk   Revision B of release 1.6 (gunsan_fec_rev_b)
# ----------------------------------------------------------------------

# Revision B is the 900 MHz block with both ECOs in its RTL and the
# revision's power changes, a full flow from synthesis with the spare
# grid in its own build folder.  rtl/, tb/ and the ECO patches stay as
# locked: ECO 1's, ECO 2's and then rev_b/rtl.patch are applied to a copy.
# Its targets are the Makefile's, run at LEVEL=gunsan_fec_rev_b: make
# revb-place, make revb-final, make revb-own-checks and so on.
REVB         := build/flow_rev_b
REVB_SRC     := $(REVB)/src
REVB_PATCHES := $(ECO2_PATCHES) rev_b/rtl.patch rev_b/slot_gen.patch
REVB_DESIGN  := $(REVB_SRC)/design.json
REVB_MAKE     = $(MAKE) --no-print-directory LEVEL=gunsan_fec_rev_b

# ----------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------

$(eval $(call patched_copy,$(REVB_SRC),$(REVB_PATCHES)))

# The own checks of a level with revision B's layout choices:
# $(call revision_own_checks,make command of the level,build folder)
define revision_own_checks
	$(1) own-checks
	$(1) stil-view-fault
	$(1) stil-protocol
	$(1) stil-protocol-fault
	$(1) own-scan-stil-fault
	$(1) spare-report
	$(1) spare-report SPARE_REPORT_STAGE=final
	$(call placed_and_final_checks,$(1),$(2))
	$(1) revb-targets
	$(1) revb-targets-fault
endef

ifneq ($(LEVEL),gunsan_fec_rev_b)

.PHONY: revb-src revb-own-checks

revb-src: $(REVB_DESIGN)

revb-%: $(REVB_DESIGN) FORCE
	$(REVB_MAKE) $*

# ----------------------------------------------------------------------
# Own checks on the revision's layout
# ----------------------------------------------------------------------

# Those of the base (scan shift, here through the STIL view, four-state
# reset, Vt mix, the target and pin checks on the placed and final
# layouts, the spare report on both), the STIL view's fault runs and the
# revision's own targets with their fault run
revb-own-checks: $(REVB_DESIGN)
	$(call revision_own_checks,$(REVB_MAKE),$(REVB))

endif

# ----------------------------------------------------------------------
# Targets that sign-off does not measure
# ----------------------------------------------------------------------

ifneq ($(REVB_LAYOUT),)

.PHONY: revb-targets revb-targets-fault

# Hold buffers, leakage and area on the final layout (specification,
# section 23.6), for revision B and for the derivative.  Each report is
# made again from the final layout.
REVB_HOLD_MAX       := 3200
REVB_CHIEN_HOLD_MAX := 369
REVB_LEAKAGE_MAX_UW := 10.5
REVB_AREA_MAX_UM2   := 11711
REVB_TARGETS        := $(OWN)/targets
REVB_LEAKAGE        := $(BUILD)/leakage/final_typical/leakage_typical.rpt

# $(call revision_targets,hold report,leakage report,area report,folder)
revision_targets = python3 signoff/scripts/revision_targets.py --hold-report $(1) --leakage-report $(2) \
  --area-report $(3) --hold-max $(REVB_HOLD_MAX) --chien-hold-max $(REVB_CHIEN_HOLD_MAX) \
  --leakage-max-uw $(REVB_LEAKAGE_MAX_UW) --area-max-um2 $(REVB_AREA_MAX_UM2) --out $(4)

revb-targets: $(FINAL_IF_MISSING)
	$(MAKE) --no-print-directory hold-classes
	$(call layout,flow/leakage.tcl,$(FINAL_DB),$(dir $(REVB_LEAKAGE)),LEAKAGE_CORNER=typical)
	$(call revision_targets,$(BUILD)/hold_classes/hold_classes.rpt,$(REVB_LEAKAGE),$(BUILD)/final/final.rpt,$(REVB_TARGETS))

# A copy of the leakage report whose cells draw 10.60 uW, and a copy of
# the area report with no cell area line
revb-targets-fault:
	@rm -rf $(REVB_TARGETS)/fault
	@mkdir -p $(REVB_TARGETS)/fault
	sed -E 's/^(cells +[0-9]+ +[0-9.]+ +)[0-9.]+$$/\110.60/' $(REVB_LEAKAGE) > $(REVB_TARGETS)/fault/leakage.rpt
	grep -v '^cell area' $(BUILD)/final/final.rpt > $(REVB_TARGETS)/fault/final.rpt
	@if $(call revision_targets,$(BUILD)/hold_classes/hold_classes.rpt,$(REVB_TARGETS)/fault/leakage.rpt,$(REVB_TARGETS)/fault/final.rpt,$(REVB_TARGETS)/fault) > /dev/null; then \
	  echo "revb-targets-fault: the target check passed a leakage over its limit and a report without area"; false; \
	elif grep -Eq '^standard-cell leakage, TT, uW +10.60 +10.50  FAIL$$' $(REVB_TARGETS)/fault/revision_targets.rpt \
	  && grep -q '^revision_targets  FAIL  .*final.rpt gives the standard-cell area, um2 on 0 lines, not one' $(REVB_TARGETS)/fault/revision_targets.rpt; then \
	  echo "revb-targets-fault: the target check failed on the leakage and the missing area, as it must"; \
	else \
	  cat $(REVB_TARGETS)/fault/revision_targets.rpt; \
	  echo "revb-targets-fault: the target check failed, but not on the leakage and the missing area"; false; \
	fi

endif

# ----------------------------------------------------------------------
# Clock picture
# ----------------------------------------------------------------------

ifeq ($(LEVEL),gunsan_fec_rev_b)

# Unit-gate branches, delay cells and SRAM clock buffers on the final
# layout, which is read as it stands.
.PHONY: clock-picture
clock-picture:
	@test -f $(BUILD)/final/$(DESIGN).def || { echo "clock-picture: no $(BUILD)/final/$(DESIGN).def"; false; }
	mkdir -p $(BUILD)/picture
	$(GDS_RUN) -r flow/clock_image.py -rd def_file=$(BUILD)/final/$(DESIGN).def \
	  -rd lef_files="$(GDS_LEFS)" -rd out_file=$(BUILD)/picture/clock_rev_b.png -rd width=1000 \
	  > $(BUILD)/picture/clock_image.log 2>&1 || { tail -n 20 $(BUILD)/picture/clock_image.log; false; }
	@cat $(BUILD)/picture/clock_image.log
	cp $(BUILD)/picture/clock_rev_b.png doc/clock_rev_b.png

endif
