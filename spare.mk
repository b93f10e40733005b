# ----------------------------------------------------------------------
# spare.mk   The spare-cell base of release 1.4 (gunsan_fec_spare)
# ----------------------------------------------------------------------

# The base is ECO 1's patched source closed at 900 MHz with spare
# modules on a grid, a full flow from synthesis in its own build folder.
# Its targets are the Makefile's, run at LEVEL=gunsan_fec_spare: make
# spare-place, make spare-final, make spare-own-checks and so on.
SPARE      := build/flow_spare
SPARE_MAKE  = $(MAKE) --no-print-directory LEVEL=gunsan_fec_spare

ifeq ($(LEVEL),gunsan_fec)

.PHONY: spare-own-checks

spare-%: $(ECO1_DESIGN) FORCE
	$(SPARE_MAKE) $*

# ----------------------------------------------------------------------
# Own checks on the base's layout
# ----------------------------------------------------------------------

# Those of the grade: scan shift, four-state reset, Vt mix, and the
# target and pin checks on the placed and final base
spare-own-checks: $(ECO1_DESIGN)
	$(SPARE_MAKE) own-checks
	$(SPARE_MAKE) check-targets
	$(SPARE_MAKE) check-targets CHECK_TARGETS_IN=$(SPARE)/final/$(DESIGN).def CHECK_TARGETS_OUT=$(SPARE)/check/targets_final
	$(SPARE_MAKE) check-pins
	$(SPARE_MAKE) check-pins PIN_CHECK_IN=$(SPARE)/final/$(DESIGN).def

endif
