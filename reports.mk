# ----------------------------------------------------------------------
# reports.mk   Worst-path report and placement picture
# ----------------------------------------------------------------------

REPORTS  ?= build/paths
FINAL_DB := $(BUILD)/final/$(DESIGN).odb

# Both targets read the final layout as it stands.  The stages are asked
# for only when it is missing, because their input hashes would otherwise
# be checked from synthesis on and any edit upstream would rebuild them.
FINAL_IF_MISSING := $(if $(wildcard $(FINAL_DB)),,$(FINAL_DB))

.PHONY: path-report placement-picture

# ----------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------

# One session per corner, setup at SS and hold at FF
path-report: $(FINAL_IF_MISSING)
	rm -f $(REPORTS)/path_report.rpt
	$(call layout,flow/path_report.tcl,$(FINAL_DB),$(REPORTS)/slow,PATH_CORNER=slow)
	$(call layout,flow/path_report.tcl,$(FINAL_DB),$(REPORTS)/fast,PATH_CORNER=fast)
	cat $(REPORTS)/slow/path_report_slow.rpt $(REPORTS)/fast/path_report_fast.rpt > $(REPORTS)/path_report.rpt
	@echo "path-report: $(REPORTS)/path_report.rpt"

# ----------------------------------------------------------------------
# Placement picture
# ----------------------------------------------------------------------

placement-picture: $(FINAL_IF_MISSING)
	mkdir -p $(REPORTS)
	$(GDS_RUN) -r flow/placement_image.py -rd def_file=$(BUILD)/final/$(DESIGN).def \
	  -rd lef_files="$(GDS_LEFS)" -rd out_file=$(REPORTS)/placement.png -rd width=800 \
	  > $(REPORTS)/placement_image.log 2>&1 || { tail -n 20 $(REPORTS)/placement_image.log; false; }
	cp $(REPORTS)/placement.png doc/placement.png

# ----------------------------------------------------------------------
# Hold buffers by class
# ----------------------------------------------------------------------

.PHONY: hold-classes
hold-classes: $(FINAL_IF_MISSING) flow/hold_classes.tcl
	$(call layout,flow/hold_classes.tcl,$(FINAL_DB),$(BUILD)/hold_classes)
	@head -n 12 $(BUILD)/hold_classes/hold_classes.rpt
