# ----------------------------------------------------------------------
# Makefile   Synthesis, layout and flow checks of gunsan_fec
# ----------------------------------------------------------------------

DESIGN    := gunsan_fec
BUILD     := build/flow
THREADS   ?= 8
FLOW_HOME ?= /opt/orfs/flow
export THREADS FLOW_HOME

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan_swap pdn global_place scan_stitch place \
        ci-flow check-targets-fault early equivalence clean FORCE

all: place

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

# The RTL list is design.json's.  The macro models in rtl/macros are for
# simulation only and never synthesized.
RTL_FILES := $(shell python3 -c 'import json, glob, os; \
  files = json.load(open("design.json"))["files"] if os.path.exists("design.json") \
    else sorted(glob.glob("rtl/*.sv"), key=lambda f: (not f.endswith("_pkg.sv"), f)); \
  print(" ".join(f for f in files if not f.startswith("rtl/macros/")))')

LIBERTY := $(shell echo 'source flow/settings.tcl; puts [concat $$slow_libs $$macro_libs]' | tclsh)

include tools/tools.mk

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

# A stage runs again when the content of one of its inputs has changed,
# whatever the files' dates.  Each keeps the hash of its inputs, and the
# hash file is rewritten only when it differs.
COMMON := flow/settings.tcl flow/load.tcl tools/tools.mk

define hash_inputs
@mkdir -p $(@D)
@sha256sum $(1) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth/inputs.sha256: FORCE
	$(call hash_inputs,$(RTL_FILES) $(wildcard design.json) tools/synth.tcl constraints/func.sdc $(COMMON))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	$(call synthesize,$(RTL_FILES),$(BUILD)/synth)

synth: $(BUILD)/synth/$(DESIGN).v

# $(call stage,name,script,input,more inputs)
define stage
$(BUILD)/$(1)/inputs.sha256: $(3) FORCE
	$$(call hash_inputs,$(2) $(3) $(4) $(COMMON))

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha256
	$$(call layout,$(2),$(3),$(BUILD)/$(1))

$(1): $(BUILD)/$(1)/$(DESIGN).odb
endef

$(eval $(call stage,floorplan,flow/floorplan.tcl,$(BUILD)/synth/$(DESIGN).v))
$(eval $(call stage,scan_swap,flow/scan_swap.tcl,$(BUILD)/floorplan/$(DESIGN).odb,flow/scan_query.tcl))
$(eval $(call stage,pdn,flow/pdn.tcl,$(BUILD)/scan_swap/$(DESIGN).odb))
$(eval $(call stage,global_place,flow/global_place.tcl,$(BUILD)/pdn/$(DESIGN).odb,constraints/func.sdc))
$(eval $(call stage,scan_stitch,flow/scan_stitch.tcl,$(BUILD)/global_place/$(DESIGN).odb,flow/scan_query.tcl))
$(eval $(call stage,place,flow/place.tcl,$(BUILD)/scan_stitch/$(DESIGN).odb,constraints/func.sdc))

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

PLACED := $(BUILD)/place/$(DESIGN).odb
SIZING := $(BUILD)/floorplan/sizing.rpt

# The flow through placement must leave no endpoint unconstrained, no name
# in the constraints unmatched, no macro misplaced and no supply pin open,
# and must keep to the floorplan and scan targets.
ci-flow: $(PLACED)
	$(call layout,flow/ci_checks.tcl,$(PLACED),$(BUILD)/check/func,CHECK_MODE=func)
	$(call layout,flow/ci_checks.tcl,$(PLACED),$(BUILD)/check/shift,CHECK_MODE=shift)
	$(call layout,flow/check_targets.tcl,$(PLACED),$(BUILD)/check/targets,SIZING=$(SIZING))
	@echo "ci-flow: passed"

# The target check must fail on a layout that breaks a target, here a
# copy of the placed design with pcs_valid moved to the south edge.
check-targets-fault: $(PLACED)
	$(call layout,flow/move_pin.tcl,$(PLACED),$(BUILD)/fault)
	@if $(call layout,flow/check_targets.tcl,$(BUILD)/fault/$(DESIGN).def,$(BUILD)/fault/check,SIZING=$(SIZING)); then \
	  echo "check-targets-fault: the check passed a moved pin"; false; \
	else \
	  echo "check-targets-fault: the check failed on the moved pin, as it must"; \
	fi

early: $(PLACED)
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def

clean:
	rm -rf $(BUILD)
