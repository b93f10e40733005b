# ----------------------------------------------------------------------
# eco.mk   Tool commands of the ECO stages, included by eco.mk
# ----------------------------------------------------------------------

# The patched RTL goes through the release's synthesis script.  Registers
# named in ECO1_NO_GATE keep a multiplexer on their clock leaf.
ECO1_NO_GATE := u_ahb/request_wdata*

# $(call synthesize_eco1,RTL files,result folder)
synthesize_eco1 = mkdir -p $(2) && \
  SYNTH_FILES="$(1)" SYNTH_OUT=$(2) SYNTH_NO_GATE='$(ECO1_NO_GATE)' $(SYNTH_RUN) tools/synth_eco1.tcl > $(2)/synth.log 2>&1 \
  || { tail -n 40 $(2)/synth.log; false; }

# ----------------------------------------------------------------------
# Equivalence of an ECO database with the patched RTL
# ----------------------------------------------------------------------

# As for the release: eqcheck runs in the real build folder, with scan held
# off and the scan outputs taken off both designs.
ECO1_EQ_DIR = $(shell readlink -f $(ECO1))/eqcheck
ECO1_EQ_IN ?= $(ECO1)/clock/$(DESIGN).odb

eco1-equivalence: $(ECO1_EQ_IN) $(ECO1)/synth/$(DESIGN).v
	rm -rf $(ECO1_EQ_DIR)
	mkdir -p $(ECO1_EQ_DIR)/in
	$(SYNTH_RUN) ref --top $(DESIGN) $(addprefix --lib ,$(LIBERTY)) --remove-port scan_out \
	  --threads $(THREADS) -o $(ECO1_EQ_DIR)/in/ref.v $(ECO1_RTL) > $(ECO1_EQ_DIR)/ref.log 2>&1 \
	  || { tail -n 40 $(ECO1_EQ_DIR)/ref.log; false; }
	$(call layout,tools/eqcheck_netlist.tcl,$(ECO1_EQ_IN),$(ECO1_EQ_DIR)/in)
	cp -r $(ECO1)/synth/hints $(ECO1_EQ_DIR)/in/hints
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(LIBERTY))|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck.yaml > $(ECO1_EQ_DIR)/job.yaml
	cd $(ECO1_EQ_DIR) && $(EQ_RUN) --config job.yaml
