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

ifneq ($(filter gunsan_fec_spare gunsan_fec_rev_b gunsan_fec_rect,$(LEVEL)),)

.PHONY: spare-report spare-report-cut spare-report-fault

# The placed base by default, the final one with SPARE_REPORT_STAGE=final.
# Every stage from the insertion up to it is read, and nothing is rebuilt.
# Revision B's placed layout is the one with its extra modules, and the
# derivative, which adds none, reads its placed stage.
SPARE_PLACED       := $(if $(filter gunsan_fec_rev_b,$(LEVEL)),spare_extra,place)
SPARE_REPORT_STAGE ?= $(SPARE_PLACED)
SPARE_LEFS         := $(call settings_value,$$cell_lefs $$macro_lefs)
SPARE_REPORT        = python3 flow/spare_report.py --build $(BUILD) --cells flow/levels/$(LEVEL).tcl --lef $(SPARE_LEFS) \
                      $(SPARE_PENDING)

# A failure of the revision's report that signoff/pending names under
# revb-spare-report stays open, and the report fails on any other.
SPARE_PENDING := $(if $(filter gunsan_fec_rev_b,$(LEVEL)),--pending signoff/pending --pending-key revb-spare-report)

spare-report:
	@$(SPARE_REPORT) --stage $(SPARE_REPORT_STAGE) --out $(BUILD)/check/spare_$(SPARE_REPORT_STAGE)

# A copy of the placed base (or of SPARE_FAULT_STAGE's) loses one
# module's nand0, and its inv0 input moves from the high tie net to the
# low one.
SPARE_FAULT        := $(BUILD)/fault/spare
SPARE_FAULT_STAGE  ?= $(SPARE_PLACED)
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

# ----------------------------------------------------------------------
# Worked case of revision B
# ----------------------------------------------------------------------

ifeq ($(LEVEL),gunsan_fec_rev_b)

.PHONY: spare-report-reach-cut spare-report-reach-fault spare-report-macro-cut spare-report-macro-fault

# A copy of the placed layout (or of SPARE_FAULT_STAGE's) has the flops of
# the four modules that serve word_0 alone (its two extra modules and the
# two of the insertion's top-up) moved from the counters' unit gate to
# core_clk.  The report must fail on the eight flops and on word_0 short
# of its 8 flops, and on nothing that the untouched layout does not fail
# on.
SPARE_REACH_FAULT         := $(BUILD)/fault/spare_reach
SPARE_REACH_FAULT_MODULES := spare_e01_r00 spare_e01_r01 spare_g03_r00 spare_g04_r00
SPARE_REACH_FAULT_NET     := core_clk
SPARE_REACH_FAULT_LINES   := $(SPARE_REACH_FAULT)/expected.txt

spare-report-reach-cut:
	@test -f $(BUILD)/$(SPARE_FAULT_STAGE)/$(DESIGN).def || { echo "spare-report-reach-cut: no $(BUILD)/$(SPARE_FAULT_STAGE)/$(DESIGN).def"; false; }
	@rm -rf $(SPARE_REACH_FAULT)
	@mkdir -p $(SPARE_REACH_FAULT)
	awk -v modules="$(SPARE_REACH_FAULT_MODULES)" -v clock=$(SPARE_REACH_FAULT_NET) ' \
	  BEGIN { count = split(modules, module, " ") } \
	  $$1 == "NETS" { nets = 1 } \
	  $$1 == "END" && $$2 == "NETS" { nets = 0 } \
	  nets { for (i = 1; i <= count; i++) gsub("\\( " module[i] "_flop[01] CLK \\) ?", "") } \
	  nets && $$1 == "-" && $$2 == clock { for (i = 1; i <= count; i++) sub(clock, clock " ( " module[i] "_flop0 CLK ) ( " module[i] "_flop1 CLK )") } \
	  { print }' $(BUILD)/$(SPARE_FAULT_STAGE)/$(DESIGN).def > $(SPARE_REACH_FAULT)/$(DESIGN).def
	@{ for module in $(SPARE_REACH_FAULT_MODULES); do for flop in flop0 flop1; do \
	  echo "spare_report  FAIL  $${module}_$$flop clocked from $(SPARE_REACH_FAULT_NET), from u_stats_gate.u_cell in spares.tsv"; \
	  done; done; \
	  echo 'spare_report  FAIL  u_stats.word_0 worked case: 6 flops on u_stats_gate.u_cell within 20 um, 8 wanted'; } \
	  | sort > $(SPARE_REACH_FAULT_LINES)

spare-report-reach-fault: spare-report-reach-cut
	@$(SPARE_REPORT) --stage $(SPARE_FAULT_STAGE) --out $(SPARE_REACH_FAULT)/untouched > /dev/null || true
	@test -f $(SPARE_REACH_FAULT)/untouched/spare_report.rpt || { echo "spare-report-reach-fault: the untouched layout gave no report"; false; }
	@if $(SPARE_REPORT) --stage $(SPARE_FAULT_STAGE) --def $(SPARE_REACH_FAULT)/$(DESIGN).def --out $(SPARE_REACH_FAULT)/check > /dev/null; then \
	  echo "spare-report-reach-fault: the report passed a layout with word_0 short of flops on its clock"; false; \
	fi
	@grep '^spare_report  FAIL  ' $(SPARE_REACH_FAULT)/untouched/spare_report.rpt | sort > $(SPARE_REACH_FAULT)/untouched.txt || true
	@grep '^spare_report  FAIL  ' $(SPARE_REACH_FAULT)/check/spare_report.rpt | sort > $(SPARE_REACH_FAULT)/faulted.txt || true
	@comm -13 $(SPARE_REACH_FAULT)/untouched.txt $(SPARE_REACH_FAULT)/faulted.txt > $(SPARE_REACH_FAULT)/added.txt
	@comm -23 $(SPARE_REACH_FAULT)/untouched.txt $(SPARE_REACH_FAULT)/faulted.txt > $(SPARE_REACH_FAULT)/lost.txt
	@if cmp -s $(SPARE_REACH_FAULT)/added.txt $(SPARE_REACH_FAULT_LINES) && test ! -s $(SPARE_REACH_FAULT)/lost.txt; then \
	  cat $(SPARE_REACH_FAULT)/added.txt; \
	  echo "spare-report-reach-fault: the report failed on the moved flops and word_0's worked case alone, as it must"; \
	else \
	  diff $(SPARE_REACH_FAULT_LINES) $(SPARE_REACH_FAULT)/added.txt; cat $(SPARE_REACH_FAULT)/lost.txt; \
	  echo "spare-report-reach-fault: the report failed, but not on the moved flops and word_0's worked case alone"; false; \
	fi

# A copy of the placed layout (or of SPARE_FAULT_STAGE's) has counter
# SRAM 1 moved 4.5 um west, so that its halo stands between word_0 and
# the modules in the channel, which stay within 20 um of its body.  The
# report must then count none of them for word_0 and fail on its gates
# and flops, and on queue_entry's flops, which two of those modules
# serve as well, and on nothing that the untouched layout does not fail
# on.
SPARE_MACRO_FAULT       := $(BUILD)/fault/spare_macro
SPARE_MACRO_FAULT_INST  := u_cnt_ram_1.u_macro
SPARE_MACRO_FAULT_SHIFT := 4500
SPARE_MACRO_FAULT_LINES := $(SPARE_MACRO_FAULT)/expected.txt

spare-report-macro-cut:
	@test -f $(BUILD)/$(SPARE_FAULT_STAGE)/$(DESIGN).def || { echo "spare-report-macro-cut: no $(BUILD)/$(SPARE_FAULT_STAGE)/$(DESIGN).def"; false; }
	@rm -rf $(SPARE_MACRO_FAULT)
	@mkdir -p $(SPARE_MACRO_FAULT)
	awk -v inst=$(SPARE_MACRO_FAULT_INST) -v shift=$(SPARE_MACRO_FAULT_SHIFT) ' \
	  $$1 == "COMPONENTS" { components = 1 } \
	  $$1 == "END" && $$2 == "COMPONENTS" { components = 0 } \
	  components && $$1 == "-" && $$2 == inst && $$6 == "(" { $$7 = $$7 - shift; moved++ } \
	  { print } \
	  END { if (moved != 1) exit 1 }' $(BUILD)/$(SPARE_FAULT_STAGE)/$(DESIGN).def > $(SPARE_MACRO_FAULT)/$(DESIGN).def
	@printf 'spare_report  FAIL  %s\n' \
	  'u_stats.word_0 worked case: 0 gates within 20 um, 40 wanted' \
	  'u_stats.word_0 worked case: 0 flops on u_stats_gate.u_cell within 20 um, 8 wanted' \
	  'u_stats.queue_entry worked case: 6 flops on u_stats_gate.u_cell within 20 um, 8 wanted' \
	  | sort > $(SPARE_MACRO_FAULT_LINES)

spare-report-macro-fault: spare-report-macro-cut
	@$(SPARE_REPORT) --stage $(SPARE_FAULT_STAGE) --out $(SPARE_MACRO_FAULT)/untouched > /dev/null || true
	@test -f $(SPARE_MACRO_FAULT)/untouched/spare_report.rpt || { echo "spare-report-macro-fault: the untouched layout gave no report"; false; }
	@if $(SPARE_REPORT) --stage $(SPARE_FAULT_STAGE) --def $(SPARE_MACRO_FAULT)/$(DESIGN).def --out $(SPARE_MACRO_FAULT)/check > /dev/null; then \
	  echo "spare-report-macro-fault: the report passed a layout with a macro between word_0 and its modules"; false; \
	fi
	@grep '^spare_report  FAIL  ' $(SPARE_MACRO_FAULT)/untouched/spare_report.rpt | sort > $(SPARE_MACRO_FAULT)/untouched.txt || true
	@grep '^spare_report  FAIL  ' $(SPARE_MACRO_FAULT)/check/spare_report.rpt | sort > $(SPARE_MACRO_FAULT)/faulted.txt || true
	@comm -13 $(SPARE_MACRO_FAULT)/untouched.txt $(SPARE_MACRO_FAULT)/faulted.txt > $(SPARE_MACRO_FAULT)/added.txt
	@comm -23 $(SPARE_MACRO_FAULT)/untouched.txt $(SPARE_MACRO_FAULT)/faulted.txt > $(SPARE_MACRO_FAULT)/lost.txt
	@if cmp -s $(SPARE_MACRO_FAULT)/added.txt $(SPARE_MACRO_FAULT_LINES) && test ! -s $(SPARE_MACRO_FAULT)/lost.txt; then \
	  cat $(SPARE_MACRO_FAULT)/added.txt; \
	  echo "spare-report-macro-fault: the report failed on word_0's and queue_entry's worked cases alone, as it must"; \
	else \
	  diff $(SPARE_MACRO_FAULT_LINES) $(SPARE_MACRO_FAULT)/added.txt; cat $(SPARE_MACRO_FAULT)/lost.txt; \
	  echo "spare-report-macro-fault: the report failed, but not on word_0's and queue_entry's worked cases alone"; false; \
	fi

endif

endif
