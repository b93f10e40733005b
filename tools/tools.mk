# ----------------------------------------------------------------------
# tools.mk   Commands of the team's tools, included by the Makefile
# ----------------------------------------------------------------------

# Synthesis is gatesyn 0.19.0, layout laypnr 0.25.0 (OpenROAD Tcl), and the
# equivalence check eqcheck 0.14.0.

SYNTH_RUN := gatesyn
PNR_RUN    = laypnr -exit -no_splash -threads $(THREADS)
EQ_RUN    := eqcheck

# $(call synthesize,RTL files,result folder)
synthesize = mkdir -p $(2) && \
  SYNTH_FILES="$(1)" SYNTH_OUT=$(2) $(SYNTH_RUN) tools/synth.tcl > $(2)/synth.log 2>&1 \
  || { tail -n 40 $(2)/synth.log; false; }

# $(call layout,script,input,result folder[,environment])
layout = mkdir -p $(3) && \
  FLOW_IN=$(2) FLOW_OUT=$(3) $(4) $(PNR_RUN) $(1) > $(3)/$(basename $(notdir $(1))).log 2>&1 \
  || { tail -n 40 $(3)/$(basename $(notdir $(1))).log; false; }

# ----------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one below.
# Scan is held off, and the scan outputs leave both designs.
EQ_DIR = $(shell readlink -f $(BUILD))/eqcheck

equivalence: $(BUILD)/place/$(DESIGN).odb $(BUILD)/synth/$(DESIGN).v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH_RUN) ref --top $(DESIGN) $(addprefix --lib ,$(LIBERTY)) --remove-port scan_out \
	  --threads $(THREADS) -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -n 40 $(EQ_DIR)/ref.log; false; }
	$(call layout,tools/eqcheck_netlist.tcl,$(BUILD)/place/$(DESIGN).odb,$(EQ_DIR)/in)
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(LIBERTY))|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQ_RUN) --config job.yaml

empty :=
space := $(empty) $(empty)
comma := ,
