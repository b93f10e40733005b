# ----------------------------------------------------------------------
# power.mk   Power of a layout over one simulated bench run
# ----------------------------------------------------------------------

# Included by the Makefile after tools/tools.mk.  POWER_FLOW names a build
# folder whose final/ holds the netlist, database and SPEF of a layout.
# A netlist without a layout (synthesis) takes POWER_NETLIST and
# POWER_TAG, and only power-duty runs on it.
POWER_FLOW    ?= $(BUILD)
POWER_NETLIST ?= $(POWER_FLOW)/final/$(DESIGN).v
POWER_DB      ?= $(POWER_FLOW)/final/$(DESIGN).odb
POWER_SPEF    ?= $(POWER_FLOW)/final/$(DESIGN).spef
POWER_TAG     ?= $(if $(filter $(BUILD),$(POWER_FLOW)),final,$(notdir $(POWER_FLOW)))
POWER_RUN     ?= workload
POWER_RUNS    := workload nofec soft_off

POWER_DIR := build/power/$(POWER_TAG)
POWER_OUT := $(POWER_DIR)/$(POWER_RUN)

# Each run takes the seed that the bench list of design.json gives it.
POWER_PLUSARGS = $(shell python3 -c 'import json, sys; \
  runs = [args for args in json.load(open("design.json"))["bench"]["plusargs"] \
          if args.split()[0] == "+test=$(POWER_RUN)"]; \
  print(runs[0] if runs else "")')

.PHONY: power power-runs power-sim power-duty power-fault power-estimate

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# The layout files are read as they stand and never named as
# prerequisites, since their rules would check every stage from synthesis
# on.  The platform gives RVT cell models only, and the LVT and SLVT cells
# behave the same, so they take renamed copies.
$(POWER_DIR)/inputs.sha256: FORCE
	@test -f $(POWER_NETLIST) || { echo "power: no $(POWER_NETLIST)"; false; }
	@test -n "$(KIT_MODELS)" || { echo "power: no cell models in the platform"; false; }
	$(call hash_inputs,$(POWER_NETLIST) tb/gunsan_fec_tb.sv $(KIT_MODELS) $(wildcard rtl/macros/fake*.v))

$(POWER_DIR)/files.f: $(POWER_DIR)/inputs.sha256
	@$(call vt_models,$(POWER_DIR))
	@printf '%s\n' $(abspath $(KIT_MODELS) $(POWER_DIR)/cells_L.v $(POWER_DIR)/cells_SL.v \
	  $(wildcard rtl/macros/fake*.v) $(POWER_NETLIST) tb/gunsan_fec_tb.sv) > $@

# The run starts every register at a drawn value and holds no unknown, so
# each net's time at 0 and at 1 adds up to the run.
$(POWER_OUT)/pins.tsv: $(POWER_DIR)/files.f flow/saif_pins.py flow/gate_duty.py
	@test -n "$(POWER_PLUSARGS)" || { echo "power: design.json lists no run +test=$(POWER_RUN)"; false; }
	@mkdir -p $(POWER_OUT)
	$(call activity_sim,$<,$(POWER_PLUSARGS),$(POWER_OUT)/activity.saif,$(POWER_OUT)/bench.log) \
	  || { tail -n 20 $(POWER_OUT)/bench.log; echo "power: the bench run stopped"; false; }
	@grep -q '^BENCH PASS' $(POWER_OUT)/bench.log \
	  || { tail -n 20 $(POWER_OUT)/bench.log; echo "power: the bench did not pass"; false; }
	python3 flow/saif_pins.py $(POWER_NETLIST) $(POWER_OUT)/activity.saif $(POWER_OUT)

power-sim: $(POWER_OUT)/pins.tsv

# ----------------------------------------------------------------------
# Clock-gate duty
# ----------------------------------------------------------------------

$(POWER_OUT)/gate_duty.tsv: $(POWER_OUT)/pins.tsv flow/gate_duty.py
	python3 flow/gate_duty.py $(POWER_NETLIST) $< $(POWER_OUT)

power-duty: $(POWER_OUT)/gate_duty.tsv

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

$(POWER_OUT)/power_summary.rpt: $(POWER_OUT)/pins.tsv flow/power.tcl constraints/func.sdc
	@test -f $(POWER_DB) || { echo "power: no $(POWER_DB)"; false; }
	@test -f $(POWER_SPEF) || { echo "power: no $(POWER_SPEF)"; false; }
	$(call layout,flow/power.tcl,$(POWER_DB),$(POWER_OUT),POWER_SPEF=$(POWER_SPEF) POWER_PINS=$< POWER_RUN=$(POWER_RUN))

power: $(POWER_OUT)/gate_duty.tsv $(POWER_OUT)/power_summary.rpt
	@cat $(POWER_OUT)/power_summary.rpt

power-runs:
	@for run in $(POWER_RUNS); do \
	  $(MAKE) --no-print-directory power POWER_RUN=$$run || exit 1; \
	done

# ----------------------------------------------------------------------
# Estimate before layout
# ----------------------------------------------------------------------

# Synthesis estimates the power of its netlist, with and without the
# register clock gates, on the ports of the RTL's workload run.  It has
# ideal clocks and no clock tree.
ESTIMATE := build/power/estimate

power-estimate:
	@rm -rf $(ESTIMATE)
	@mkdir -p $(ESTIMATE)
	@printf '%s\n' $(abspath $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  $(wildcard rtl/macros/*.v) tb/gunsan_fec_tb.sv) > $(ESTIMATE)/files.f
	$(call rtl_vcd,$(ESTIMATE)/files.f,+test=workload +seed=10,$(ESTIMATE)/workload.vcd,$(ESTIMATE)/bench.log) \
	  || { tail -n 20 $(ESTIMATE)/bench.log; echo "power-estimate: the bench run stopped"; false; }
	@grep -q '^BENCH PASS' $(ESTIMATE)/bench.log || { echo "power-estimate: the bench did not pass"; false; }
	$(call synthesize,$(RTL_FILES),$(ESTIMATE)/gated,SYNTH_ACTIVITY=$(abspath $(ESTIMATE)/workload.vcd))
	$(call synthesize,$(RTL_FILES),$(ESTIMATE)/plain,SYNTH_ACTIVITY=$(abspath $(ESTIMATE)/workload.vcd) SYNTH_NO_GATING=1)
	@for build in plain gated; do \
	  test -s $(ESTIMATE)/$$build/power.rpt || { echo "power-estimate: no power report for $$build"; exit 1; }; \
	  echo "power-estimate  $$build"; \
	  grep -v '^#' $(ESTIMATE)/$$build/power.rpt; \
	done

# ----------------------------------------------------------------------
# Fault runs
# ----------------------------------------------------------------------

# Each check must fail on a broken input: a bench run that does not pass,
# a SAIF that lacks one net, a table that covers one pin in twenty, a
# name that is not in the layout, and a table without the clock gates'
# pins.  They reuse the file list and the workload run of the layout.
FAULT_DIR  := $(POWER_DIR)/faults
FAULT_RUN  := $(POWER_DIR)/workload
FAULT_PINS := $(FAULT_RUN)/pins.tsv

power-fault: $(POWER_DIR)/files.f
	@test -f $(FAULT_PINS) || { echo "power-fault: no $(FAULT_PINS), make power first"; false; }
	@rm -rf $(FAULT_DIR)
	@mkdir -p $(FAULT_DIR)/saif $(FAULT_DIR)/sparse $(FAULT_DIR)/renamed $(FAULT_DIR)/ungated
	@if $(MAKE) --no-print-directory power-sim POWER_RUN=faults/bench \
	  POWER_PLUSARGS="+test=no_such_test +seed=1" > $(FAULT_DIR)/bench.out 2>&1; then \
	  echo "power-fault: a bench run that does not pass was taken"; false; \
	elif grep -Eq 'power: the bench (did not pass|run stopped)' $(FAULT_DIR)/bench.out; then \
	  echo "power-fault: the failing bench run was refused, as it must be"; \
	else \
	  cat $(FAULT_DIR)/bench.out; echo "power-fault: the bench run failed, but not on its verdict"; false; \
	fi
	@awk '!done && /^\(u_kes\\\./ { done = 1; next } { print }' $(FAULT_RUN)/activity.saif > $(FAULT_DIR)/saif/activity.saif
	@if python3 flow/saif_pins.py $(POWER_NETLIST) $(FAULT_DIR)/saif/activity.saif $(FAULT_DIR)/saif > $(FAULT_DIR)/saif/pins.out 2>&1; then \
	  echo "power-fault: the conversion passed a SAIF without one net"; false; \
	elif grep -q 'no activity for 1 nets' $(FAULT_DIR)/saif/pins.out; then \
	  echo "power-fault: the conversion failed on the missing net, as it must"; \
	else \
	  cat $(FAULT_DIR)/saif/pins.out; echo "power-fault: the conversion failed, but not on the missing net"; false; \
	fi
	@awk '/^#|^instance\t/ || NR % 20 == 0' $(FAULT_PINS) > $(FAULT_DIR)/sparse/pins.tsv
	@if $(call layout,flow/power.tcl,$(POWER_DB),$(FAULT_DIR)/sparse,POWER_SPEF=$(POWER_SPEF) POWER_PINS=$(FAULT_DIR)/sparse/pins.tsv POWER_RUN=sparse) > /dev/null; then \
	  echo "power-fault: a table of one pin in twenty was taken"; false; \
	elif grep -q 'annotated .* below 95' $(FAULT_DIR)/sparse/power.log; then \
	  echo "power-fault: the sparse table failed on its pin share, as it must"; \
	else \
	  echo "power-fault: the sparse table failed, but not on its pin share"; false; \
	fi
	@awk -F'\t' 'BEGIN { OFS = "\t" } !/^#|^instance\t/ && !done { $$1 = "u_missing." $$1; done = 1 } { print }' \
	  $(FAULT_PINS) > $(FAULT_DIR)/renamed/pins.tsv
	@if $(call layout,flow/power.tcl,$(POWER_DB),$(FAULT_DIR)/renamed,POWER_SPEF=$(POWER_SPEF) POWER_PINS=$(FAULT_DIR)/renamed/pins.tsv POWER_RUN=renamed) > /dev/null; then \
	  echo "power-fault: a name outside the layout was taken"; false; \
	elif grep -q 'names of the run are not in the layout' $(FAULT_DIR)/renamed/power.log; then \
	  echo "power-fault: the renamed instance failed the run, as it must"; \
	else \
	  echo "power-fault: the renamed table failed, but not on its name"; false; \
	fi
	@grep -v '^u_[a-z_]*_gate\.u_cell' $(FAULT_PINS) > $(FAULT_DIR)/ungated/pins.tsv
	@if python3 flow/gate_duty.py $(POWER_NETLIST) $(FAULT_DIR)/ungated/pins.tsv $(FAULT_DIR)/ungated > $(FAULT_DIR)/ungated/duty.out 2>&1; then \
	  echo "power-fault: the duty report passed without the clock gates' pins"; false; \
	elif grep -Eq 'no activity for [0-9]+ clock gate pins' $(FAULT_DIR)/ungated/duty.out; then \
	  echo "power-fault: the duty report failed on the missing gate pins, as it must"; \
	else \
	  cat $(FAULT_DIR)/ungated/duty.out; echo "power-fault: the duty report failed, but not on the gate pins"; false; \
	fi
