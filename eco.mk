# ----------------------------------------------------------------------
# eco.mk   ECO 1 of release 1.2, on the routed release 1.1 database
# ----------------------------------------------------------------------

# rtl/ and tb/ stay as release 1.1 has them.  The ECO's RTL and testbench
# changes are patches that are applied to a copy, and the ECO's stages
# start from the release database before fill.
ECO1         := build/eco1
ECO1_SRC     := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_DESIGN  := $(ECO1_SRC)/design.json
ECO1_START   := $(BUILD)/eco/$(DESIGN).odb

.PHONY: eco1-src eco1-synth

# ----------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------

$(ECO1_SRC)/inputs.sha256: FORCE
	$(call hash_inputs,$(sort $(wildcard rtl/*.sv rtl/macros/*.v tb/*.sv)) design.json $(ECO1_PATCHES) flow/eco_design.py)

# The copy's design file names the copy's RTL and testbench, so that
# sign-off of the ECO level reads the patched files.
$(ECO1_DESIGN): $(ECO1_SRC)/inputs.sha256
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb
	cp -r rtl tb $(ECO1_SRC)/
	cp design.json $(ECO1_SRC)/design.orig.json
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 flow/eco_design.py --design $(ECO1_SRC)/design.orig.json --root $(ECO1_SRC) --out $@

eco1-src: $(ECO1_DESIGN)

ECO1_RTL = $(shell python3 -c 'import json; \
  print(" ".join(f for f in json.load(open("$(ECO1_DESIGN)"))["files"] if "/rtl/macros/" not in f))' 2>/dev/null)

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

$(ECO1)/synth/inputs.sha256: $(ECO1_DESIGN) FORCE
	$(call hash_inputs,$(ECO1_RTL) tools/synth.tcl tools/synth_eco1.tcl constraints/func.sdc $(COMMON))

$(ECO1)/synth/$(DESIGN).v: $(ECO1)/synth/inputs.sha256
	$(call synthesize_eco1,$(ECO1_RTL),$(ECO1)/synth)

eco1-synth: $(ECO1)/synth/$(DESIGN).v

# ----------------------------------------------------------------------
# Cones of the changed registers
# ----------------------------------------------------------------------

# eco/eco1/changes.txt names the registers whose next state the patch
# changes, and the gates whose enable it changes.  Their fan-in cones are
# taken from the patched netlist.
CELL_LEFS := $(call settings_value,$$cell_lefs $$macro_lefs)

$(ECO1)/cones.tsv: $(ECO1)/synth/$(DESIGN).v eco/eco1/changes.txt flow/eco_cones.py
	python3 flow/eco_cones.py --netlist $< --registers $(ECO1)/synth/registers.tsv \
	  --base-registers $(BUILD)/synth/registers.tsv --changes eco/eco1/changes.txt \
	  --lef $(CELL_LEFS) --prefix eco1 --out $@ > $(ECO1)/cones.log || { cat $(ECO1)/cones.log; false; }
	cat $(ECO1)/cones.log

# ----------------------------------------------------------------------
# Stages on the release database
# ----------------------------------------------------------------------

# $(call eco1_stage,name,script,input,more inputs,environment)
define eco1_stage
$(ECO1)/$(1)/inputs.sha256: $(3) $(4) FORCE
	$$(call hash_inputs,$(2) $(3) $(4) $(COMMON))

$(ECO1)/$(1)/$(DESIGN).odb: $(ECO1)/$(1)/inputs.sha256
	$$(call layout,$(2),$(3),$(ECO1)/$(1),$(5))

eco1-$(1): $(ECO1)/$(1)/$(DESIGN).odb
endef

ECO1_ENV := ECO_PREFIX=eco1

$(eval $(call eco1_stage,cones,flow/eco_cones.tcl,$(ECO1_START),$(ECO1)/cones.tsv flow/scan_query.tcl,$(ECO1_ENV) ECO_PATCH=$(ECO1)/cones.tsv))
$(eval $(call eco1_stage,sweep,flow/eco_sweep.tcl,$(ECO1)/cones/$(DESIGN).odb,flow/scan_query.tcl,$(ECO1_ENV)))
$(eval $(call eco1_stage,place,flow/eco_place.tcl,$(ECO1)/sweep/$(DESIGN).odb,,$(ECO1_ENV)))
$(eval $(call eco1_stage,scan,flow/eco_scan.tcl,$(ECO1)/place/$(DESIGN).odb,$(ECO1)/cones.tsv eco/eco1/clocks.txt flow/scan_query.tcl,$(ECO1_ENV) ECO_PATCH=$(ECO1)/cones.tsv ECO_CLOCKS=eco/eco1/clocks.txt))
$(eval $(call eco1_stage,clock,flow/eco_clock.tcl,$(ECO1)/scan/$(DESIGN).odb,$(ECO1)/cones.tsv eco/eco1/clocks.txt flow/scan_query.tcl,$(ECO1_ENV) ECO_PATCH=$(ECO1)/cones.tsv ECO_CLOCKS=eco/eco1/clocks.txt))

ECO1_TOUCHED := $(ECO1)/cones/old_nets.txt $(ECO1)/sweep/lost_nets.txt
$(eval $(call eco1_stage,route,flow/eco_route.tcl,$(ECO1)/clock/$(DESIGN).odb,$(ECO1)/cones.tsv $(SCENES),$(ECO1_ENV) ECO_PATCH=$(ECO1)/cones.tsv ECO_TOUCHED="$(ECO1_TOUCHED)"))
