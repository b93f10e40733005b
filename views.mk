# ----------------------------------------------------------------------
# views.mk   Hand-off views of gunsan_fec for chip integration
# ----------------------------------------------------------------------

# Included by the Makefile after the hand-off rules, whose FINAL and
# VIEWS it uses.

.PHONY: views views-update views-scan-fault

CAPTURE_SDC := $(if $(REVB_LAYOUT),$(VIEWS)/$(DESIGN)_capture.sdc)

HANDOFF := \
  $(VIEWS)/$(DESIGN).gds \
  $(VIEWS)/$(DESIGN).lef \
  $(VIEWS)/$(DESIGN)_ss.lib \
  $(VIEWS)/$(DESIGN)_ff.lib \
  $(VIEWS)/$(DESIGN).v \
  $(VIEWS)/$(DESIGN)_power.v \
  $(VIEWS)/$(DESIGN)_slow.spef \
  $(VIEWS)/$(DESIGN)_fast.spef \
  $(VIEWS)/$(DESIGN)_func.sdc \
  $(VIEWS)/$(DESIGN)_shift.sdc \
  $(VIEWS)/$(DESIGN)_vt_mix.rpt \
  $(VIEWS)/$(DESIGN)_scan_chains.rpt

# Revision B and the derivative also hand off their capture constraints
# and test protocol.
HANDOFF += $(CAPTURE_SDC) $(if $(CAPTURE_SDC),$(VIEWS)/$(DESIGN).stil)

views: $(HANDOFF)
	@echo "views: $(words $(HANDOFF)) views of $(DESIGN) in $(VIEWS)"

# ----------------------------------------------------------------------
# Written by the final stage
# ----------------------------------------------------------------------

STAGE_WRITES := \
  $(FINAL)/$(DESIGN).v $(FINAL)/$(DESIGN)_power.v \
  $(addprefix $(VIEWS)/$(DESIGN),.lef _slow.spef _fast.spef _func.sdc _shift.sdc _vt_mix.rpt) $(CAPTURE_SDC)

$(STAGE_WRITES): $(FINAL)/$(DESIGN).odb
	@test -s $@ || { echo "views: the final stage wrote no $@"; false; }

# The table is compared with the map of the last stage that orders the
# chains, which must move with that stage.
SCAN_MAP := $(BUILD)/cts/chains.map
ifeq ($(LEVEL),gunsan_fec_eco2)
SCAN_MAP := build/flow_spare/cts/chains.map
endif

$(SCAN_MAP): $(dir $(SCAN_MAP))$(DESIGN).odb
	@test -s $@ || { echo "views: no chain map beside $<"; false; }

# ----------------------------------------------------------------------
# Layout and netlists
# ----------------------------------------------------------------------

# A hard link keeps the source's date, so the copy stays up to date.
$(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_power.v: $(VIEWS)/%: $(FINAL)/%
	ln -f $< $@ 2>/dev/null || cp -p $< $@

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

$(VIEWS)/$(DESIGN)_scan_chains.rpt: $(FINAL)/$(DESIGN).odb flow/scan_table.tcl flow/scan_query.tcl $(SCAN_MAP)
	$(call layout,flow/scan_table.tcl,$<,$(VIEWS),CHAIN_MAP=$(SCAN_MAP))

# The table must fail on a map whose chain 2 has two flops swapped.  It
# writes into a folder of its own, outside the flow's stages.
SCAN_FAULT := build/faults/views_scan

views-scan-fault: $(FINAL)/$(DESIGN).odb $(SCAN_MAP)
	@rm -rf $(SCAN_FAULT)
	@mkdir -p $(SCAN_FAULT)
	awk 'NR == FNR { if ($$1 == 2 && $$2 == 100) first = $$3; if ($$1 == 2 && $$2 == 101) second = $$3; next } \
	  $$1 == 2 && $$2 == 100 { $$3 = second } $$1 == 2 && $$2 == 101 { $$3 = first } { print }' \
	  $(SCAN_MAP) $(SCAN_MAP) > $(SCAN_FAULT)/chains.map
	@if $(call layout,flow/scan_table.tcl,$<,$(SCAN_FAULT),CHAIN_MAP=$(SCAN_FAULT)/chains.map) > /dev/null; then \
	  echo "views-scan-fault: the scan table passed a swapped map"; false; \
	elif grep -q 'chain 2 differs from the chain map at position 100' $(SCAN_FAULT)/scan_table.log; then \
	  echo "views-scan-fault: the scan table failed on chain 2, as it must"; \
	else \
	  echo "views-scan-fault: the scan table failed, but not on chain 2"; false; \
	fi

# ----------------------------------------------------------------------
# Test protocol
# ----------------------------------------------------------------------

# The chains are traced in the final netlist, and their lengths must agree
# with the map of the stage that ordered them.  The view's header names
# the level's own target.
STIL_MADE_BY := make $(if $(filter gunsan_fec_rect,$(LEVEL)),rect,revb)-stil-view

ifneq ($(REVB_LAYOUT),)
.PHONY: stil-view stil-view-fault stil-protocol stil-protocol-fault stil-protocol-timing-fault

$(VIEWS)/$(DESIGN).stil: $(FINAL)/$(DESIGN).v $(SCAN_MAP) flow/stil_view.py
	@mkdir -p $(@D)
	python3 flow/stil_view.py --netlist $< --map $(SCAN_MAP) --out $@ --made-by "$(STIL_MADE_BY)"

stil-view: $(VIEWS)/$(DESIGN).stil

# The trace must fail on a map that lacks one flop of chain 4, and on a
# netlist whose chain 7 is cut.
STIL_FAULT := $(BUILD)/fault/stil_view

stil-view-fault: $(FINAL)/$(DESIGN).v $(SCAN_MAP)
	@rm -rf $(STIL_FAULT)
	@mkdir -p $(STIL_FAULT)
	awk '$$1 == 4 && $$4 ~ /^SDF/ && !dropped { dropped = 1; next } { print }' $(SCAN_MAP) > $(STIL_FAULT)/chains.map
	@if python3 flow/stil_view.py --netlist $(FINAL)/$(DESIGN).v --map $(STIL_FAULT)/chains.map \
	  --out $(STIL_FAULT)/short_map.stil --made-by test > $(STIL_FAULT)/short_map.log; then \
	  echo "stil-view-fault: the trace passed a map one flop short"; false; \
	elif grep -q '^stil_view  FAIL  chain 4: the trace gives' $(STIL_FAULT)/short_map.log; then \
	  echo "stil-view-fault: the trace failed on the length of chain 4, as it must"; \
	else \
	  cat $(STIL_FAULT)/short_map.log; echo "stil-view-fault: the trace failed, but not on chain 4"; false; \
	fi
	python3 signoff/scripts/cut_chain.py --map $(SCAN_MAP) --netlist $(FINAL)/$(DESIGN).v \
	  --chain 7 --out $(STIL_FAULT)/gunsan_fec.v
	@if python3 flow/stil_view.py --netlist $(STIL_FAULT)/gunsan_fec.v --map $(SCAN_MAP) \
	  --out $(STIL_FAULT)/cut.stil --made-by test > $(STIL_FAULT)/cut.log; then \
	  echo "stil-view-fault: the trace passed a cut chain"; false; \
	elif grep -q '^stil_view  FAIL  chain 7 does not reach scan_out' $(STIL_FAULT)/cut.log; then \
	  echo "stil-view-fault: the trace failed on chain 7, as it must"; \
	else \
	  cat $(STIL_FAULT)/cut.log; echo "stil-view-fault: the trace failed, but not on chain 7"; false; \
	fi

# scan_en may move only in a settle vector with both clocks off, which is
# what lets the capture constraints drop its hold check, and the shift
# vector must keep to the shift constraints' clock and port budgets.  The
# rules are read from the committed view.  Their fault run makes the
# timing copies below first, then one whose capture procedures open with
# a core_clk pulse.
STIL_PROTOCOL_VIEW ?= $(VIEWS_DIR)/$(DESIGN).stil
STIL_PROTOCOL       = python3 signoff/scripts/stil_protocol.py --sdc constraints/shift.sdc --view

stil-protocol:
	$(STIL_PROTOCOL) $(STIL_PROTOCOL_VIEW)

stil-protocol-fault: stil-protocol-timing-fault
	@rm -rf $(STIL_FAULT)/protocol
	@mkdir -p $(STIL_FAULT)/protocol
	sed 's/"scan_en" = 0; clocks = 00;/"scan_en" = 0; clocks = P0;/' $(STIL_PROTOCOL_VIEW) > $(STIL_FAULT)/protocol/pulsed.stil
	@if $(STIL_PROTOCOL) $(STIL_FAULT)/protocol/pulsed.stil > $(STIL_FAULT)/protocol/pulsed.log; then \
	  echo "stil-protocol-fault: the rule passed scan_en moving with a pulse"; false; \
	elif grep -q '^stil_protocol  FAIL  capture_core_clk vector 0 sets scan_en beside the settle vector' $(STIL_FAULT)/protocol/pulsed.log; then \
	  echo "stil-protocol-fault: the rule failed on the pulsed settle vector, as it must"; \
	else \
	  cat $(STIL_FAULT)/protocol/pulsed.log; echo "stil-protocol-fault: the rule failed, but not on the settle vector"; false; \
	fi

# One copy sets scan_en in load_unload's shift vector instead of its
# settle vector, and one applies scan_in 3 ns after the shift clock rises.
STIL_TIMING_FAULT := $(STIL_FAULT)/timing

stil-protocol-timing-fault:
	@rm -rf $(STIL_TIMING_FAULT)
	@mkdir -p $(STIL_TIMING_FAULT)
	sed -e 's/V { "scan_en" = 1; /V { /' -e 's/Shift { V { /Shift { V { "scan_en" = 1; /' \
	  $(STIL_PROTOCOL_VIEW) > $(STIL_TIMING_FAULT)/shift_enable.stil
	@if $(STIL_PROTOCOL) $(STIL_TIMING_FAULT)/shift_enable.stil > $(STIL_TIMING_FAULT)/shift_enable.log; then \
	  echo "stil-protocol-timing-fault: the rule passed scan_en moving in a shift vector"; false; \
	elif grep -q '^stil_protocol  FAIL  load_unload vector 1 changes scan_en in a vector that pulses core_clk and fab_clk$$' \
	  $(STIL_TIMING_FAULT)/shift_enable.log; then \
	  echo "stil-protocol-timing-fault: the rule failed on scan_en in the shift vector, as it must"; \
	else \
	  cat $(STIL_TIMING_FAULT)/shift_enable.log; echo "stil-protocol-timing-fault: the rule failed, but not on the shift vector"; false; \
	fi
	sed "/WaveformTable \"shift\"/,/^   }/s/'1ns' D\/U;/'3ns' D\/U;/" $(STIL_PROTOCOL_VIEW) > $(STIL_TIMING_FAULT)/late_input.stil
	@if $(STIL_PROTOCOL) $(STIL_TIMING_FAULT)/late_input.stil > $(STIL_TIMING_FAULT)/late_input.log; then \
	  echo "stil-protocol-timing-fault: the rule passed scan_in 3 ns after the rise"; false; \
	elif grep -q '^stil_protocol  FAIL  the shift WaveformTable changes 12 scan inputs at 3 ns, 3 ns after the clock rises' \
	  $(STIL_TIMING_FAULT)/late_input.log; then \
	  echo "stil-protocol-timing-fault: the rule failed on the scan_in edge at 3 ns, as it must"; \
	else \
	  cat $(STIL_TIMING_FAULT)/late_input.log; echo "stil-protocol-timing-fault: the rule failed, but not on the scan_in edge"; false; \
	fi
endif

# ----------------------------------------------------------------------
# Committed copies
# ----------------------------------------------------------------------

# Sign-off's rebuilt check compares the level's committed folder with the
# built files, so the copies are taken only from a finished build.
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib
ifneq ($(REVB_LAYOUT),)
COMMITTED_VIEWS += $(DESIGN).stil
endif

views-update: views
	mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) $(VIEWS_DIR)/

# ----------------------------------------------------------------------
# Committed abstracts
# ----------------------------------------------------------------------

# Each committed abstract against its level's outline: obstructions on M1
# to M7 inside the outline only, every pin free of them and on an edge,
# and on the L the pcs_ pins open to the notch.  The fault run checks a
# copy whose obstructions cover the die's box on M1 to Pad, as the
# abstracts of releases 1.1 to 1.8 did.
ABSTRACT_CHECK := python3 signoff/scripts/abstract_check.py
abstract_outline = $(shell echo 'source flow/settings.tcl; source flow/levels/$(1).tcl; \
  puts [concat --die $$die_size [expr {[llength $$notch_corner] ? "--notch $$notch_corner" : ""}]]' | tclsh)

.PHONY: abstract-check abstract-check-fault

abstract-check:
	@set -e; for folder in views views/eco1 views/1ghz views/spare views/eco2 views/rev_b; do \
	  $(ABSTRACT_CHECK) $$folder/$(DESIGN).lef $(call abstract_outline,gunsan_fec); \
	done
	$(ABSTRACT_CHECK) views/rect/$(DESIGN).lef $(call abstract_outline,gunsan_fec_rect)

abstract-check-fault:
	@mkdir -p $(BUILD)/check/abstract
	@if $(ABSTRACT_CHECK) views/rev_b/$(DESIGN).lef $(call abstract_outline,gunsan_fec) \
	    --plant-box $(BUILD)/check/abstract/planted.lef > $(BUILD)/check/abstract/planted.log 2>&1; then \
	  cat $(BUILD)/check/abstract/planted.log; echo "abstract-check-fault: the check passed the die's box on every layer"; false; \
	elif grep -q "in the notch" $(BUILD)/check/abstract/planted.log && grep -q "obstruction on M8" $(BUILD)/check/abstract/planted.log; then \
	  echo "abstract-check-fault: the check failed on the die's box on every layer, as it must"; \
	else \
	  cat $(BUILD)/check/abstract/planted.log; echo "abstract-check-fault: the check failed, but not on the notch and M8"; false; \
	fi
