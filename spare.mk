# ----------------------------------------------------------------------
# spare.mk   The spare-cell base of release 1.4 (gunsan_fec_spare)
# ----------------------------------------------------------------------

# The base is ECO 1's patched source closed at 900 MHz with spare
# modules on a grid, a full flow from synthesis in its own build folder.
# Its targets are the Makefile's, run at LEVEL=gunsan_fec_spare: make
# spare-place, make spare-final, make spare-own-checks and so on.
SPARE      := build/flow_spare
SPARE_MAKE  = $(MAKE) --no-print-directory LEVEL=gunsan_fec_spare

ifeq ($(LEVEL),gunsan_fec)

.PHONY: spare-own-checks

spare-%: $(ECO1_DESIGN) FORCE
	$(SPARE_MAKE) $*

# ----------------------------------------------------------------------
# Own checks on the base's layout
# ----------------------------------------------------------------------

# Those of the grade (scan shift, four-state reset, Vt mix, and the
# target and pin checks on the placed and final base), and the spare
# report on both
spare-own-checks: $(ECO1_DESIGN)
	$(SPARE_MAKE) own-checks
	$(SPARE_MAKE) spare-report
	$(SPARE_MAKE) spare-report SPARE_REPORT_STAGE=final
	$(call placed_and_final_checks,$(SPARE_MAKE),$(SPARE))

endif

# ----------------------------------------------------------------------
# Spare report
# ----------------------------------------------------------------------

ifneq ($(filter gunsan_fec_spare gunsan_fec_rev_b,$(LEVEL)),)

.PHONY: spare-report spare-report-cut spare-report-fault

# The placed base by default, the final one with SPARE_REPORT_STAGE=final.
# Every stage from the insertion up to it is read, and nothing is rebuilt.
SPARE_REPORT_STAGE ?= place
SPARE_LEFS         := $(call settings_value,$$cell_lefs $$macro_lefs)
SPARE_REPORT        = python3 flow/spare_report.py --build $(BUILD) --cells flow/levels/$(LEVEL).tcl --lef $(SPARE_LEFS)

spare-report:
	@$(SPARE_REPORT) --stage $(SPARE_REPORT_STAGE) --out $(BUILD)/check/spare_$(SPARE_REPORT_STAGE)

# A copy of the placed base (or of SPARE_FAULT_STAGE's) loses one
# module's nand0, and its inv0 input moves from the high tie net to the
# low one.
SPARE_FAULT        := $(BUILD)/fault/spare
SPARE_FAULT_STAGE  ?= place
SPARE_FAULT_MODULE := spare_c05_r00
SPARE_FAULT_REPORT := $(SPARE_FAULT)/check/spare_report.rpt

spare-report-cut:
	@test -f $(BUILD)/$(SPARE_FAULT_STAGE)/$(DESIGN).def || { echo "spare-report-cut: no $(BUILD)/$(SPARE_FAULT_STAGE)/$(DESIGN).def"; false; }
	@rm -rf $(SPARE_FAULT)
	@mkdir -p $(SPARE_FAULT)
	awk -v gone=$(SPARE_FAULT_MODULE)_nand0 -v moved=$(SPARE_FAULT_MODULE)_inv0 -v low=$(SPARE_FAULT_MODULE)_low ' \
	  $$1 == "COMPONENTS" { $$2 = $$2 - 1 } \
	  $$1 == "-" && $$2 == gone { next } \
	  { gsub("\\( " gone " [A-Z0-9]+ \\) ?", ""); sub("\\( " moved " A \\) ?", "") } \
	  $$1 == "-" && $$2 == low { sub(low, low " ( " moved " A )") } \
	  { print }' $(BUILD)/$(SPARE_FAULT_STAGE)/$(DESIGN).def > $(SPARE_FAULT)/$(DESIGN).def

spare-report-fault: spare-report-cut
	@if $(SPARE_REPORT) --stage $(SPARE_FAULT_STAGE) --def $(SPARE_FAULT)/$(DESIGN).def --out $(SPARE_FAULT)/check > /dev/null; then \
	  echo "spare-report-fault: the report passed a base with a gate gone and an input off its tie"; false; \
	elif grep -qx 'spare_report  FAIL  $(SPARE_FAULT_MODULE)_nand0 (NAND2x1_ASAP7_75t_R) missing at $(SPARE_FAULT_STAGE)' $(SPARE_FAULT_REPORT) \
	  && grep -qx 'spare_report  FAIL  $(SPARE_FAULT_MODULE)_inv0 A on $(SPARE_FAULT_MODULE)_low, not $(SPARE_FAULT_MODULE)_high' $(SPARE_FAULT_REPORT) \
	  && test $$(grep -c '^spare_report  FAIL  ' $(SPARE_FAULT_REPORT)) -eq 2; then \
	  echo "spare-report-fault: the report failed on the missing gate and the moved input alone, as it must"; \
	else \
	  grep '^spare_report  FAIL' $(SPARE_FAULT_REPORT); \
	  echo "spare-report-fault: the report failed, but not on the missing gate and the moved input alone"; false; \
	fi

endif
