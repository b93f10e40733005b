# ----------------------------------------------------------------------
# grade.mk   The 1 GHz grade of release 1.3 (gunsan_fec_1ghz)
# ----------------------------------------------------------------------

# The grade is ECO 1's patched source closed with core_clk at 1.0 ns, a
# full flow from synthesis in its own build folder.  Its targets are the
# Makefile's, run at LEVEL=gunsan_fec_1ghz: make grade-place, make
# grade-final, make grade-own-checks and so on.
GRADE           := build/flow_1ghz
GRADE_DESIGN    := $(GRADE)/src/design.json
GRADE_PERIOD_NS := 1.0
GRADE_MAKE       = $(MAKE) --no-print-directory LEVEL=gunsan_fec_1ghz

.PHONY: grade-src grade-own-checks

# The grade's design file is the patched copy's with core_clk's period
# and target at 1.0 ns, which the bench also takes as its period, and
# with the grade's functional constraints.
$(GRADE_DESIGN): $(ECO1_DESIGN) flow/eco_design.py grade.mk
	mkdir -p $(@D)
	python3 flow/eco_design.py --design $(ECO1_DESIGN) --root $(ECO1_SRC) \
	  --core-period-ns $(GRADE_PERIOD_NS) --func-sdc constraints/func_1ghz.sdc --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi

grade-src: $(GRADE_DESIGN)

grade-%: $(GRADE_DESIGN) FORCE
	$(GRADE_MAKE) $*

# ----------------------------------------------------------------------
# Own checks on the grade's layout
# ----------------------------------------------------------------------

# Scan shift, four-state reset and Vt mix as at the other levels, then
# the outline, macro and pin targets on the final layout as well as on
# the placed design.
grade-own-checks: $(GRADE_DESIGN)
	$(GRADE_MAKE) own-checks
	$(call placed_and_final_checks,$(GRADE_MAKE),$(GRADE))

# ----------------------------------------------------------------------
# Starting point
# ----------------------------------------------------------------------

# Release 1.2's routed database before leakage recovery, timed with the
# grade's constraints: every setup endpoint under 0 ps and under 100 ps,
# by path class.
# The database is asked for only when it is missing, so that the grade's
# constraints never reach the 900 MHz stages' input hashes.
GRADE_START := $(BUILD)/detail_route/$(DESIGN).odb

.PHONY: grade-start-endpoints
grade-start-endpoints: $(if $(wildcard $(GRADE_START)),,$(GRADE_START))
	$(call layout,flow/endpoint_classes.tcl,$(GRADE_START),$(GRADE)/start/failing,FUNC_SDC=constraints/func_1ghz.sdc ENDPOINT_LIMIT=0)
	$(call layout,flow/endpoint_classes.tcl,$(GRADE_START),$(GRADE)/start/near,FUNC_SDC=constraints/func_1ghz.sdc ENDPOINT_LIMIT=100)
	@cat $(GRADE)/start/failing/endpoint_classes.rpt $(GRADE)/start/near/endpoint_classes.rpt
