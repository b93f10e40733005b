# ----------------------------------------------------------------------
# rev_b.mk   Revision B of release 1.6 (gunsan_fec_rev_b)
# ----------------------------------------------------------------------

# Revision B is the 900 MHz block with both ECOs in its RTL and the
# revision's power changes, a full flow from synthesis with the spare
# grid in its own build folder.  rtl/, tb/ and the ECO patches stay as
# locked: ECO 1's, ECO 2's and then the revision's patches of the RTL
# and the bench are applied to a copy.
# Its targets are the Makefile's, run at LEVEL=gunsan_fec_rev_b: make
# revb-place, make revb-final, make revb-own-checks and so on.
REVB         := build/flow_rev_b
REVB_SRC     := $(REVB)/src
REVB_PATCHES := $(ECO2_PATCHES) rev_b/rtl.patch rev_b/slot_gen.patch rev_b/tb.patch
REVB_DESIGN  := $(REVB_SRC)/design.json
REVB_MAKE     = $(MAKE) --no-print-directory LEVEL=gunsan_fec_rev_b

# ----------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------

$(eval $(call patched_copy,$(REVB_SRC),$(REVB_PATCHES)))

# The sources of release 1.8 with revision B's bench, for the slot reuse
# test's fault run
REVB_1_8_SRC     := $(REVB)/src_1_8
REVB_1_8_PATCHES := $(ECO2_PATCHES) rev_b/rtl.patch rev_b/tb.patch

$(eval $(call patched_copy,$(REVB_1_8_SRC),$(REVB_1_8_PATCHES)))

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

# ----------------------------------------------------------------------
# Slot reuse with a late decode
# ----------------------------------------------------------------------

# The bench's slot_reuse run at CHIEN_WIDTH 8 and 12, on revision B's
# sources and on those of release 1.8.  The width is set in a copy of
# the top file in the build folder, because sign-off refuses a bench that
# overrides the design's parameters.  The bench is built at -O0:
# Verilator inlines its tasks into one process of some 16 MB of C++,
# which takes minutes to optimise, and a run lasts seconds.  The run is
# not among the bench runs of design.json, which sign-off limits to 12.
REVB_REUSE   := $(REVB)/slot_reuse
REUSE_WIDTHS := 8 12
REUSE_RUN    := +test=slot_reuse +seed=13

# $(call reuse_bench,sources,build folder,width)
define reuse_bench
$(2)/obj/bench: $(1)/design.json
	@rm -rf $(2)
	@mkdir -p $(2)
	sed 's/^\(  parameter int CHIEN_WIDTH = \)8$$$$/\1$(3)/' $(1)/rtl/gunsan_fec.sv > $(2)/gunsan_fec.sv
	@grep -qx '  parameter int CHIEN_WIDTH = $(3)' $(2)/gunsan_fec.sv \
	  || { echo "reuse_bench: no CHIEN_WIDTH default of 8 in $(1)/rtl/gunsan_fec.sv"; false; }
	verilator $$(VERILATOR_FLAGS) --x-initial unique --x-assign unique --top-module gunsan_fec_tb \
	  -Mdir $(2)/obj -o bench -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" $(1)/rtl/macros/*.v \
	  $$$$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  names = design["files"] + design["bench"]["files"]; top = [name for name in names if name.endswith("/gunsan_fec.sv")]; \
	  sys.exit("no single top file in " + sys.argv[1]) if len(top) != 1 else None; \
	  print(" ".join(sys.argv[2] if name in top else name for name in names))' $(1)/design.json $(2)/gunsan_fec.sv) \
	  > $(2)/build.log 2>&1 || { tail -n 30 $(2)/build.log; false; }
endef

$(foreach width,$(REUSE_WIDTHS),$(eval $(call reuse_bench,$(REVB_SRC),$(REVB_REUSE)/rev_b_$(width),$(width))))
$(foreach width,$(REUSE_WIDTHS),$(eval $(call reuse_bench,$(REVB_1_8_SRC),$(REVB_REUSE)/release_1_8_$(width),$(width))))

# A run passes on its verdict line alone, so a crash or a time-out fails
reuse_run = timeout 120 $(1)/obj/bench +verilator+seed+1 $(REUSE_RUN) > $(1)/run.log 2>&1 && grep -qx 'BENCH PASS' $(1)/run.log

.PHONY: revb-slot-reuse revb-slot-reuse-fault

revb-slot-reuse: $(foreach width,$(REUSE_WIDTHS),$(REVB_REUSE)/rev_b_$(width)/obj/bench)
	@for width in $(REUSE_WIDTHS); do \
	  folder=$(REVB_REUSE)/rev_b_$$width; \
	  if $(call reuse_run,$$folder); then \
	    grep '^slot reuse .*: Y ' $$folder/run.log; \
	    echo "revb-slot-reuse: CHIEN_WIDTH $$width passed"; \
	  else \
	    grep -E '^(ERROR|BENCH|slot reuse)' $$folder/run.log | head -n 40; \
	    echo "revb-slot-reuse: CHIEN_WIDTH $$width failed, see $$folder/run.log"; exit 1; \
	  fi; \
	done

# Without rev_b/slot_gen.patch every one of the four runs must give Y the
# wrong outcome, at both widths
revb-slot-reuse-fault: $(foreach width,$(REUSE_WIDTHS),$(REVB_REUSE)/release_1_8_$(width)/obj/bench)
	@for width in $(REUSE_WIDTHS); do \
	  folder=$(REVB_REUSE)/release_1_8_$$width; \
	  if $(call reuse_run,$$folder); then \
	    echo "revb-slot-reuse-fault: the test passed on the sources of release 1.8 at CHIEN_WIDTH $$width"; exit 1; \
	  fi; \
	  grep '^slot reuse .*: Y ' $$folder/run.log; \
	  for run in end/a end/b cut/a cut/b; do \
	    if ! grep -q "\] slot reuse $$run: Y left with" $$folder/run.log; then \
	      grep -E '^(ERROR|BENCH)' $$folder/run.log | head -n 40; \
	      echo "revb-slot-reuse-fault: the test failed at CHIEN_WIDTH $$width, but not on Y in run $$run"; exit 1; \
	    fi; \
	  done; \
	done
	@echo "revb-slot-reuse-fault: the test failed on Y in all four runs at CHIEN_WIDTH $(firstword $(REUSE_WIDTHS)) and $(lastword $(REUSE_WIDTHS)) on the sources of release 1.8, as it must"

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

# A miss that signoff/pending names under the level's key stays open.
TARGETS_PENDING_KEY := $(if $(filter gunsan_fec_rect,$(LEVEL)),rect-targets,revb-targets)

revb-targets: $(FINAL_IF_MISSING)
	$(MAKE) --no-print-directory hold-classes
	$(call layout,flow/leakage.tcl,$(FINAL_DB),$(dir $(REVB_LEAKAGE)),LEAKAGE_CORNER=typical)
	$(call revision_targets,$(BUILD)/hold_classes/hold_classes.rpt,$(REVB_LEAKAGE),$(BUILD)/final/final.rpt,$(REVB_TARGETS)) \
	  --pending signoff/pending --pending-key $(TARGETS_PENDING_KEY)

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
