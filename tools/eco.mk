# ----------------------------------------------------------------------
# eco.mk   Tool commands of the ECO stages, included by eco.mk
# ----------------------------------------------------------------------

# The patched RTL goes through the release's synthesis script.  Registers
# named in ECO1_NO_GATE keep a multiplexer on their clock leaf.
ECO1_NO_GATE := u_ahb/request_wdata*

# Options that only laypnr takes reach the ECO repair from this file.
ECO_TOOL_OPTIONS := tools/eco_options.tcl

# $(call synthesize_eco1,RTL files,result folder)
synthesize_eco1 = mkdir -p $(2) && \
  SYNTH_FILES="$(1)" SYNTH_OUT=$(2) SYNTH_NO_GATE='$(ECO1_NO_GATE)' $(SYNTH_RUN) tools/synth_eco1.tcl > $(2)/synth.log 2>&1 \
  || { tail -n 40 $(2)/synth.log; false; }

# ----------------------------------------------------------------------
# Equivalence of an ECO database with the patched RTL
# ----------------------------------------------------------------------

# As for the release: eqcheck runs in the real build folder, with scan held
# off and the scan outputs taken off both designs.
# $(call eco_equivalence,database,synthesis folder,RTL files,check folder)
define eco_equivalence
rm -rf $(4)
mkdir -p $(4)/in
$(SYNTH_RUN) ref --top $(DESIGN) $(addprefix --lib ,$(LIBERTY)) --remove-port scan_out \
  --threads $(THREADS) -o $(4)/in/ref.v $(3) > $(4)/ref.log 2>&1 \
  || { tail -n 40 $(4)/ref.log; false; }
$(call layout,tools/eqcheck_netlist.tcl,$(1),$(4)/in)
cp -r $(2)/hints $(4)/in/hints
sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(LIBERTY))|' -e 's|@THREADS@|$(THREADS)|' \
  tools/eqcheck.yaml > $(4)/job.yaml
cd $(4) && $(EQ_RUN) --config job.yaml
endef
