# ----------------------------------------------------------------------
# eco2.mk   ECO 2 of release 1.5, metal only, on the spare-cell base
# ----------------------------------------------------------------------

# rtl/, tb/ and ECO 1's patches stay as locked.  ECO 2's patches are
# applied after ECO 1's to a copy of its own.  The ECO's stages are the
# Makefile's targets at LEVEL=gunsan_fec_eco2, run as make eco2-TARGET.
ECO2         := build/eco2
ECO2_SRC     := $(ECO2)/src
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
ECO2_DESIGN  := $(ECO2_SRC)/design.json
ECO2_MAKE     = $(MAKE) --no-print-directory LEVEL=gunsan_fec_eco2

# ----------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------

$(eval $(call patched_copy,$(ECO2_SRC),$(ECO2_PATCHES)))

ifneq ($(LEVEL),gunsan_fec_eco2)

.PHONY: eco2-src eco2-own-checks

eco2-src: $(ECO2_DESIGN)

# The release's own checks on the ECO layout (scan shift, four-state
# reset with the new register, Vt mix, target and pin checks), and the
# spare report against the ECO's map with its fault run
eco2-own-checks: $(ECO2_DESIGN)
	$(ECO2_MAKE) eco-own-checks
	$(ECO2_MAKE) spare-report
	$(ECO2_MAKE) spare-report-fault

eco2-%: $(ECO2_DESIGN) FORCE
	$(ECO2_MAKE) $*

endif

# ----------------------------------------------------------------------
# Stages on the base's final layout
# ----------------------------------------------------------------------

ifeq ($(LEVEL),gunsan_fec_eco2)

include tools/eco2.mk

ECO2_BASE    := build/flow_spare/final/$(DESIGN)
ECO2_CHANGES := eco/eco2/changes.txt
ECO2_LIBERTY := $(call settings_value,$$slow_libs $$macro_libs)
ECO2_LEFS    := $(call settings_value,$$cell_lefs $$macro_lefs)
ECO2_TOP     := $(shell echo 'source flow/settings.tcl; source flow/levels/$(LEVEL).tcl; puts $$eco_route_top_layer' | tclsh)

.PHONY: reference logic map bind route

# Elaborated patched RTL, whose signal names the taps are defined by
$(BUILD)/reference/inputs.sha256: FORCE
	$(call hash_inputs,$(RTL_FILES) $(wildcard rtl/macros/*.v) tools/eco2.mk)

$(BUILD)/reference/rtl.json: $(BUILD)/reference/inputs.sha256
	$(call elaborate,$(RTL_FILES) $(wildcard rtl/macros/*.v),$@)

reference: $(BUILD)/reference/rtl.json

# Taps, next state over the taps and read bits, each shown for every
# combination of their variables
ECO2_LOGIC_IN := $(BUILD)/reference/rtl.json $(BUILD)/synth/$(DESIGN).v $(ECO2_BASE).v $(ECO2_BASE).def \
  $(ECO2_CHANGES) flow/eco_logic.py flow/eco_cones.py $(LEVEL_FILES)

$(BUILD)/logic/inputs.sha256: $(ECO2_LOGIC_IN) FORCE
	$(call hash_inputs,$(ECO2_LOGIC_IN))

$(BUILD)/logic/logic.v: $(BUILD)/logic/inputs.sha256
	python3 flow/eco_logic.py --reference $(BUILD)/reference/rtl.json --synth $(BUILD)/synth/$(DESIGN).v \
	  --base $(ECO2_BASE).v --base-def $(ECO2_BASE).def --changes $(ECO2_CHANGES) \
	  --lef $(ECO2_LEFS) --liberty $(ECO2_LIBERTY) --top-layer $(ECO2_TOP) --out $(@D) \
	  > $(@D)/logic.log 2>&1 || { tail -n 20 $(@D)/logic.log; false; }
	@cat $(@D)/logic.rpt

logic: $(BUILD)/logic/logic.v

# The logic on the spare gate types alone
ECO2_MAP_IN := $(BUILD)/logic/logic.v $(BUILD)/logic/table.tsv flow/eco_map.py flow/eco_logic.py tools/eco2.mk $(LEVEL_FILES)

$(BUILD)/map/inputs.sha256: $(ECO2_MAP_IN) FORCE
	$(call hash_inputs,$(ECO2_MAP_IN))

$(BUILD)/map/cells.tsv: $(BUILD)/map/inputs.sha256
	python3 flow/eco_map.py --logic $(BUILD)/logic/logic.v --table $(BUILD)/logic/table.tsv \
	  --level-file flow/levels/gunsan_fec_spare.tcl --liberty $(call settings_value,$$slow_libs) \
	  --mapper "$(MAP_RUN)" --out $(@D) > $(@D)/map_step.log 2>&1 || { tail -n 20 $(@D)/map_step.log; false; }
	@cat $(@D)/map_step.log

map: $(BUILD)/map/cells.tsv

# $(call eco2_stage,name,script,input,more inputs,environment)
define eco2_stage
$(BUILD)/$(1)/inputs.sha256: $(3) $(4) FORCE
	$$(call hash_inputs,$(2) $(3) $(4) $(COMMON))

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha256
	$$(call layout,$(2),$(3),$(BUILD)/$(1),$(5))

$(1): $(BUILD)/$(1)/$(DESIGN).odb
endef

# Each mapped cell on a free spare, found by query
$(eval $(call eco2_stage,bind,flow/eco_bind.tcl,$(ECO2_BASE).odb,$(BUILD)/map/cells.tsv $(BUILD)/logic/ports.tsv flow/scan_query.tcl,ECO_CELLS=$(BUILD)/map/cells.tsv ECO_PORTS=$(BUILD)/logic/ports.tsv))

# The changed nets routed alone on M5 and below, in a scratch session
# from the DEF, and spliced into the bound layout
ECO2_ROUTE_IN := $(BUILD)/bind/$(DESIGN).def $(BUILD)/bind/changed_nets.txt flow/eco_scratch_route.tcl \
  flow/def_splice.py flow/eco_spliced.tcl $(COMMON)
TECH_LEF := $(call settings_value,$$tech_lef)

$(BUILD)/route/inputs.sha256: $(BUILD)/bind/$(DESIGN).odb FORCE
	$(call hash_inputs,$(ECO2_ROUTE_IN))

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha256
	$(call layout,flow/eco_scratch_route.tcl,$(BUILD)/bind/$(DESIGN).def,$(BUILD)/route/scratch,ECO_NETS=$(BUILD)/bind/changed_nets.txt)
	mkdir -p $(BUILD)/route/splice
	python3 flow/def_splice.py splice --patched $(BUILD)/bind/$(DESIGN).def --routed $(BUILD)/route/scratch/scratch.def \
	  --nets $(BUILD)/bind/changed_nets.txt --lef $(TECH_LEF) --top-layer $(ECO2_TOP) \
	  --out $(BUILD)/route/splice/$(DESIGN).def --report $(BUILD)/route/splice/splice.rpt
	$(call layout,flow/eco_spliced.tcl,$(BUILD)/bind/$(DESIGN).odb,$(BUILD)/route,ECO_NETS=$(BUILD)/bind/changed_nets.txt ECO_SPLICED=$(BUILD)/route/splice/$(DESIGN).def)
	cmp $(BUILD)/route/$(DESIGN).def $(BUILD)/route/splice/$(DESIGN).def
	python3 flow/def_splice.py compare --base $(ECO2_BASE).def --layout $(BUILD)/route/$(DESIGN).def \
	  --nets $(BUILD)/bind/changed_nets.txt --lef $(TECH_LEF) --top-layer $(ECO2_TOP)

route: $(BUILD)/route/$(DESIGN).odb

# Netlists, extraction, views and reports as for every level
$(eval $(call stage,final,flow/final.tcl,$(BUILD)/route/$(DESIGN).odb,$(SCENES)))

# ----------------------------------------------------------------------
# Equivalence and own checks of the ECO layout
# ----------------------------------------------------------------------

# The netlist outside the spares is the base's, so the proof takes the
# base synthesis's hints.  The scan order is the base's too, so the
# base's chain map serves the scan table, the shift check and the faults.
ECO2_EQ_IN ?= $(BUILD)/route/$(DESIGN).odb

.PHONY: eco-equivalence eco-own-checks

eco-equivalence: $(ECO2_EQ_IN) $(BUILD)/synth/$(DESIGN).v
	$(call eco_equivalence,$(ECO2_EQ_IN),build/flow_spare/synth,$(RTL_FILES),$(shell readlink -f $(BUILD))/equivalence)

# Setup at SS and hold at FF and SS at every flop that a changed net
# feeds, on the final layout as it stands
.PHONY: eco-paths
eco-paths:
	@test -f $(BUILD)/final/$(DESIGN).odb || { echo "eco-paths: no $(BUILD)/final/$(DESIGN).odb"; false; }
	$(call layout,flow/eco_paths.tcl,$(BUILD)/final/$(DESIGN).odb,$(BUILD)/paths,ECO_NETS=$(BUILD)/bind/changed_nets.txt)
	@cat $(BUILD)/paths/eco_paths.rpt

# Used spares, rewired base flops and the wiring of the changed nets on
# the final layout.  The layouts are read as they stand.
.PHONY: picture
picture:
	@test -f $(BUILD)/final/$(DESIGN).def || { echo "picture: no $(BUILD)/final/$(DESIGN).def"; false; }
	mkdir -p $(BUILD)/picture
	$(GDS_RUN) -r flow/spare_eco_image.py -rd def_file=$(BUILD)/final/$(DESIGN).def \
	  -rd map_file=$(BUILD)/bind/eco_map.tsv -rd nets_file=$(BUILD)/bind/changed_nets.txt \
	  -rd lef_files="$(GDS_LEFS)" -rd out_file=$(BUILD)/picture/eco2_layout.png -rd width=1000 \
	  > $(BUILD)/picture/spare_eco_image.log 2>&1 || { tail -n 20 $(BUILD)/picture/spare_eco_image.log; false; }
	@cat $(BUILD)/picture/spare_eco_image.log
	cp $(BUILD)/picture/eco2_layout.png doc/eco2_layout.png

eco-own-checks:
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory check-targets CHECK_TARGETS_IN=$(BUILD)/final/$(DESIGN).def CHECK_TARGETS_OUT=$(BUILD)/check/targets_final
	$(MAKE) --no-print-directory check-pins PIN_CHECK_IN=$(BUILD)/final/$(DESIGN).def

# ----------------------------------------------------------------------
# Spare report on the ECO layout
# ----------------------------------------------------------------------

.PHONY: spare-report spare-report-cut spare-report-fault

# The base's stages are read up to its final layout, and the ECO's final
# layout is checked against the ECO map.  Nothing is rebuilt.
ECO2_SPARE_REPORT = python3 flow/spare_report.py --build $(SPARE) --stage final --cells flow/levels/gunsan_fec_spare.tcl \
  --lef $(ECO2_LEFS) --eco-map $(BUILD)/bind/eco_map.tsv

spare-report:
	@$(ECO2_SPARE_REPORT) --def $(BUILD)/final/$(DESIGN).def --out $(BUILD)/check/spare_final

# A copy of the final ECO layout moves an unused spare's input off its
# tie onto an ECO net, and a used spare's input onto an ECO net other
# than the map's.
ECO2_SPARE_FAULT  := $(BUILD)/fault/spare
ECO2_SPARE_LOOSE  := spare_c04_r01_xor
ECO2_SPARE_WRONG  := spare_c03_r00_nand1
ECO2_SPARE_RESULT := $(ECO2_SPARE_FAULT)/check/spare_report.rpt

spare-report-cut:
	@test -f $(BUILD)/final/$(DESIGN).def || { echo "spare-report-cut: no $(BUILD)/final/$(DESIGN).def"; false; }
	@rm -rf $(ECO2_SPARE_FAULT)
	@mkdir -p $(ECO2_SPARE_FAULT)
	awk -v loose=$(ECO2_SPARE_LOOSE) -v wrong=$(ECO2_SPARE_WRONG) ' \
	  { sub("\\( " loose " A \\) ?", ""); sub("\\( " wrong " B \\) ?", "") } \
	  $$1 == "-" && $$2 == "eco2__15_" { sub("eco2__15_", "eco2__15_ ( " loose " A )") } \
	  $$1 == "-" && $$2 == "eco2__11_" { sub("eco2__11_", "eco2__11_ ( " wrong " B )") } \
	  { print }' $(BUILD)/final/$(DESIGN).def > $(ECO2_SPARE_FAULT)/$(DESIGN).def

spare-report-fault: spare-report-cut
	@if $(ECO2_SPARE_REPORT) --def $(ECO2_SPARE_FAULT)/$(DESIGN).def --out $(ECO2_SPARE_FAULT)/check > /dev/null; then \
	  echo "spare-report-fault: the report passed an ECO layout with a loose spare and a pin off the map"; false; \
	elif grep -qx 'spare_report  FAIL  $(ECO2_SPARE_LOOSE) A on eco2__15_, not spare_c04_r01_high' $(ECO2_SPARE_RESULT) \
	  && grep -qx 'spare_report  FAIL  $(ECO2_SPARE_WRONG) B on eco2__11_, the ECO map has eco2__16_' $(ECO2_SPARE_RESULT) \
	  && test $$(grep -c '^spare_report  FAIL  ' $(ECO2_SPARE_RESULT)) -eq 2; then \
	  echo "spare-report-fault: the report failed on the loose spare and the pin off the map alone, as it must"; \
	else \
	  grep '^spare_report  FAIL' $(ECO2_SPARE_RESULT); \
	  echo "spare-report-fault: the report failed, but not on the loose spare and the pin off the map alone"; false; \
	fi

endif
