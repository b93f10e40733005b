# ----------------------------------------------------------------------
# tools.mk   Commands of the team's tools, included by the Makefile
# ----------------------------------------------------------------------

# Synthesis is gatesyn 0.19.0, layout laypnr 0.25.0 (OpenROAD Tcl), and the
# equivalence check eqcheck 0.14.0.

SYNTH_RUN := gatesyn
PNR_RUN    = laypnr -exit -no_splash -threads $(THREADS)
EQ_RUN    := eqcheck

# The 1 GHz grade synthesizes at gatesyn's high effort, which builds at
# medium too and keeps the better netlist; the 900 MHz level keeps the
# default (medium) that release 1.1 was built with.
SYNTH_EFFORT_gunsan_fec_1ghz := high
SYNTH_EFFORT := $(SYNTH_EFFORT_$(LEVEL))

# $(call synthesize,RTL files,result folder[,environment])
synthesize = mkdir -p $(2) && \
  SYNTH_FILES="$(1)" SYNTH_OUT=$(2) SYNTH_EFFORT=$(SYNTH_EFFORT) $(3) $(SYNTH_RUN) tools/synth.tcl > $(2)/synth.log 2>&1 \
  || { tail -n 40 $(2)/synth.log; false; }

# Options that only laypnr takes reach the layout stages from this file.
PNR_OPTIONS := tools/layout_options.tcl

# $(call layout,script,input,result folder[,environment])
layout = mkdir -p $(3) && \
  FLOW_IN=$(2) FLOW_OUT=$(3) FLOW_TOOL_OPTIONS=$(PNR_OPTIONS) $(4) $(PNR_RUN) $(1) > $(3)/$(basename $(notdir $(1))).log 2>&1 \
  || { tail -n 40 $(3)/$(basename $(notdir $(1))).log; false; }

# $(call timing_model,script,database,result folder,corner)
timing_model = mkdir -p $(3) && \
  FLOW_IN=$(2) FLOW_OUT=$(3) FLOW_TOOL_OPTIONS=$(PNR_OPTIONS) VIEW_CORNER=$(4) $(PNR_RUN) $(1) > $(3)/timing_model_$(4).log 2>&1 \
  || { tail -n 40 $(3)/timing_model_$(4).log; false; }

# ----------------------------------------------------------------------
# Open tools: GDS merge, layout picture, sign-off
# ----------------------------------------------------------------------

# The router draws no picture, so OpenROAD draws it from the DEF.
GDS_RUN    := klayout -zz
IMAGE_RUN   = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init -threads $(THREADS)
SIGNOFF_RUN := signoff run

# Values from the flow's settings, read by Tcl
settings_value = $(shell echo 'source flow/settings.tcl; puts [concat $(1)]' | tclsh)
GDS_TECH  := $(call settings_value,$$layer_tech)
GDS_LEFS  := $(call settings_value,$$tech_lef $$cell_lefs $$macro_lefs)
GDS_CELLS := $(call settings_value,$$cell_gds)
GDS_EMPTY := $(call settings_value,$$gds_allow_empty)

# $(call stream_gds,def,gds)
stream_gds = $(GDS_RUN) -r flow/gds_merge.py -rd top=$(DESIGN) -rd def_file=$(1) -rd out_file=$(2) \
  -rd tech_file=$(GDS_TECH) -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" \
  -rd allow_empty='$(GDS_EMPTY)' > $(dir $(2))gds_merge.log 2>&1 \
  || { tail -n 20 $(dir $(2))gds_merge.log; false; }

# $(call draw_layout,def,png,width)
draw_layout = IMAGE_DEF=$(1) IMAGE_OUT=$(2) IMAGE_WIDTH=$(3) $(IMAGE_RUN) flow/layout_image.tcl \
  > $(dir $(2))layout_image.log 2>&1 || { tail -n 20 $(dir $(2))layout_image.log; false; }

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
	cp -r $(BUILD)/synth/hints $(EQ_DIR)/in/hints
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(LIBERTY))|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQ_RUN) --config job.yaml

empty :=
space := $(empty) $(empty)
comma := ,

# ----------------------------------------------------------------------
# Activity of a gate-level bench run, for the power analysis
# ----------------------------------------------------------------------

# poppy runs the netlist in two states from drawn register values, with
# the cell models but no delays, and writes the activity of every net of
# the block as SAIF.
ACTIVITY_RUN := poppy sim

# $(call activity_sim,file list,plusargs,SAIF,log)
activity_sim = timeout 3600 $(ACTIVITY_RUN) -f $(1) --top gunsan_fec_tb --seed 1 \
  --threads $(THREADS) --build-threads $(THREADS) -nospecify \
  --two-state=random:1 --two-state-module gunsan_fec $(2) \
  --activity $(3) --activity-scope gunsan_fec_tb.dut > $(4) 2>&1

# $(call rtl_vcd,file list,plusargs,VCD,log): a bench run on the RTL that
# dumps the block's ports, for synthesis's power estimate
rtl_vcd = timeout 600 $(ACTIVITY_RUN) -f $(1) --top gunsan_fec_tb --seed 1 --threads $(THREADS) \
  $(2) -vcd $(3) --public-depth 2 > $(4) 2>&1
