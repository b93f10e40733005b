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

.PHONY: eco1-src eco1-synth eco1-final

# ----------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------

$(eval $(call patched_copy,$(ECO1_SRC),$(ECO1_PATCHES)))

eco1-src: $(ECO1_DESIGN)

ECO1_RTL = $(shell python3 -c 'import json; \
  print(" ".join(f for f in json.load(open("$(ECO1_DESIGN)"))["files"] if "/rtl/macros/" not in f))' 2>/dev/null)

# The stages below build on the 900 MHz database and its constraints, so
# they exist only at that level.  The 1 GHz grade takes the patched copy
# alone.
ifeq ($(LEVEL),gunsan_fec)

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
$(eval $(call eco1_stage,place,flow/eco_place.tcl,$(ECO1)/sweep/$(DESIGN).odb,flow/eco_query.tcl,$(ECO1_ENV)))

ECO1_ENV += ECO_PATCH=$(ECO1)/cones.tsv ECO_CLOCKS=eco/eco1/clocks.txt
ECO1_MORE := $(ECO1)/cones.tsv eco/eco1/clocks.txt flow/scan_query.tcl flow/eco_query.tcl

$(eval $(call eco1_stage,scan,flow/eco_scan.tcl,$(ECO1)/place/$(DESIGN).odb,$(ECO1_MORE),$(ECO1_ENV)))
$(eval $(call eco1_stage,clock,flow/eco_clock.tcl,$(ECO1)/scan/$(DESIGN).odb,$(ECO1_MORE),$(ECO1_ENV)))

ECO1_TOUCHED := $(ECO1)/cones/old_nets.txt $(ECO1)/sweep/lost_nets.txt
$(eval $(call eco1_stage,route,flow/eco_route.tcl,$(ECO1)/clock/$(DESIGN).odb,$(ECO1_MORE) $(ECO1_TOUCHED) $(SCENES),$(ECO1_ENV) ECO_TOUCHED="$(ECO1_TOUCHED)"))
$(eval $(call eco1_stage,repair,flow/eco_repair.tcl,$(ECO1)/route/$(DESIGN).odb,$(ECO1_MORE) $(SCENES) $(ECO1)/route/$(DESIGN).spef $(ECO_TOOL_OPTIONS),$(ECO1_ENV) ECO_TOOL_OPTIONS=$(ECO_TOOL_OPTIONS)))

# Fill and the final database as in the release
$(eval $(call eco1_stage,fill,flow/fill.tcl,$(ECO1)/repair/$(DESIGN).odb,$(ECO1)/repair/$(DESIGN).spef))
$(eval $(call eco1_stage,final,flow/final.tcl,$(ECO1)/fill/$(DESIGN).odb,$(SCENES)))

# ----------------------------------------------------------------------
# Hand-off views and GDS
# ----------------------------------------------------------------------

ECO1_FINAL := $(ECO1)/final
ECO1_VIEWS := $(ECO1_FINAL)/views

$(ECO1_VIEWS)/$(DESIGN)_ss.lib: $(ECO1_FINAL)/$(DESIGN).odb flow/timing_model.tcl constraints/func.sdc
	$(call timing_model,flow/timing_model.tcl,$<,$(ECO1_VIEWS),slow)

$(ECO1_VIEWS)/$(DESIGN)_ff.lib: $(ECO1_FINAL)/$(DESIGN).odb flow/timing_model.tcl constraints/func.sdc
	$(call timing_model,flow/timing_model.tcl,$<,$(ECO1_VIEWS),fast)

$(ECO1_FINAL)/$(DESIGN).gds: $(ECO1_FINAL)/$(DESIGN).odb flow/gds_merge.py
	$(call stream_gds,$(ECO1_FINAL)/$(DESIGN).def,$@)

eco1-final: $(ECO1_VIEWS)/$(DESIGN)_ss.lib $(ECO1_VIEWS)/$(DESIGN)_ff.lib $(ECO1_FINAL)/$(DESIGN).gds

# ----------------------------------------------------------------------
# Equivalence with the patched RTL
# ----------------------------------------------------------------------

# The database after the clock step already holds the whole change, so
# the check can run before routing.  ECO1_EQ_IN names another database.
ECO1_EQ_IN ?= $(ECO1)/clock/$(DESIGN).odb

eco1-equivalence: $(ECO1_EQ_IN) $(ECO1)/synth/$(DESIGN).v
	$(call eco_equivalence,$(ECO1_EQ_IN),$(ECO1)/synth,$(ECO1_RTL),$(shell readlink -f $(ECO1))/equivalence)

# ----------------------------------------------------------------------
# Hand-off views of release 1.2
# ----------------------------------------------------------------------

# The same set as the release's, in the ECO's own folder.  The chain map
# is the one that the ECO's clock step wrote.
ECO1_SCAN_MAP := $(ECO1)/clock/chains.map
ECO1_HANDOFF  := $(addprefix $(ECO1_VIEWS)/$(DESIGN),.gds .lef _ss.lib _ff.lib .v _power.v \
  _slow.spef _fast.spef _func.sdc _shift.sdc _vt_mix.rpt _scan_chains.rpt)

eco1-views: $(ECO1_HANDOFF)
	@echo "eco1-views: $(words $(ECO1_HANDOFF)) views of $(DESIGN) in $(ECO1_VIEWS)"

$(ECO1_FINAL)/$(DESIGN).v $(ECO1_FINAL)/$(DESIGN)_power.v \
$(addprefix $(ECO1_VIEWS)/$(DESIGN),.lef _slow.spef _fast.spef _func.sdc _shift.sdc _vt_mix.rpt): $(ECO1_FINAL)/$(DESIGN).odb
	@test -s $@ || { echo "eco1-views: the final stage wrote no $@"; false; }

$(ECO1_SCAN_MAP): $(ECO1)/clock/$(DESIGN).odb
	@test -s $@ || { echo "eco1-views: no chain map beside $<"; false; }

$(ECO1_VIEWS)/$(DESIGN).gds $(ECO1_VIEWS)/$(DESIGN).v $(ECO1_VIEWS)/$(DESIGN)_power.v: $(ECO1_VIEWS)/%: $(ECO1_FINAL)/%
	ln -f $< $@ 2>/dev/null || cp -p $< $@

$(ECO1_VIEWS)/$(DESIGN)_scan_chains.rpt: $(ECO1_FINAL)/$(DESIGN).odb flow/scan_table.tcl flow/scan_query.tcl $(ECO1_SCAN_MAP)
	$(call layout,flow/scan_table.tcl,$<,$(ECO1_VIEWS),CHAIN_MAP=$(ECO1_SCAN_MAP))

# Committed copies beside release 1.1's, compared by the ECO's own
# sign-off configuration
eco1-views-update: eco1-views
	mkdir -p views/eco1
	cp $(addprefix $(ECO1_VIEWS)/,$(COMMITTED_VIEWS)) views/eco1/

# ----------------------------------------------------------------------
# Own checks on the ECO layout
# ----------------------------------------------------------------------

# The release's own checks, pointed at the ECO's netlists, layout, chain
# map and patched RTL.
ECO1_OWN := OWN=build/ownchecks_eco1 OWN_STAGE=final \
  OWN_NETLIST=$(ECO1_FINAL)/$(DESIGN).v OWN_DEF=$(ECO1_FINAL)/$(DESIGN).def \
  CHAIN_MAP=$(ECO1_SCAN_MAP) SYNTH_NETLIST=$(ECO1)/synth/$(DESIGN).v \
  OWN_RTL="$(ECO1_RTL)" CHECK_TARGETS_IN=$(ECO1_FINAL)/$(DESIGN).def \
  CHECK_TARGETS_OUT=$(ECO1)/check/targets

.PHONY: eco1-views eco1-views-update eco1-own-checks eco1-own-scan eco1-own-reset-x-rtl \
        eco1-own-vt-mix eco1-check-targets eco1-own-checks-faults

eco1-own-checks: eco1-src
	$(MAKE) --no-print-directory own-checks $(ECO1_OWN)
	$(MAKE) --no-print-directory check-targets $(ECO1_OWN)

eco1-own-scan eco1-own-reset-x-rtl eco1-own-vt-mix: eco1-src
	$(MAKE) --no-print-directory $(subst eco1-,,$@) $(ECO1_OWN)

eco1-check-targets:
	$(MAKE) --no-print-directory check-targets $(ECO1_OWN)

eco1-own-checks-faults: eco1-src
	$(MAKE) --no-print-directory own-checks-faults $(ECO1_OWN)

# ----------------------------------------------------------------------
# Reports for the run record
# ----------------------------------------------------------------------

# Leakage by flavour at TT and SS on the ECO's final layout
.PHONY: eco1-reports
eco1-reports: $(ECO1_FINAL)/$(DESIGN).odb flow/leakage.tcl
	$(call layout,flow/leakage.tcl,$<,$(ECO1)/leakage/typical,LEAKAGE_CORNER=typical)
	$(call layout,flow/leakage.tcl,$<,$(ECO1)/leakage/slow,LEAKAGE_CORNER=slow)
	@cat $(ECO1)/leakage/*/leakage_*.rpt

# Cells that the release database before fill lacks are marked on the
# final layout.  As with the placement picture, the layouts are read as
# they stand and the stages are asked for only when the final one is
# missing.
ECO1_PICTURE := $(ECO1)/picture

.PHONY: eco1-picture
eco1-picture: $(if $(wildcard $(ECO1_FINAL)/$(DESIGN).odb),,$(ECO1_FINAL)/$(DESIGN).odb)
	mkdir -p $(ECO1_PICTURE)
	$(GDS_RUN) -r flow/eco_image.py -rd def_file=$(ECO1_FINAL)/$(DESIGN).def \
	  -rd base_def=$(ECO1_START:.odb=.def) -rd patch_file=$(ECO1)/cones.tsv -rd prefix=eco1 \
	  -rd lef_files="$(GDS_LEFS)" -rd out_file=$(ECO1_PICTURE)/eco1_layout.png -rd width=1000 \
	  > $(ECO1_PICTURE)/eco_image.log 2>&1 || { tail -n 20 $(ECO1_PICTURE)/eco_image.log; false; }
	@cat $(ECO1_PICTURE)/eco_image.log
	cp $(ECO1_PICTURE)/eco1_layout.png doc/eco1_layout.png

endif
