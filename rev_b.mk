# ----------------------------------------------------------------------
# rev_b.mk   Revision B of release 1.6 (gunsan_fec_rev_b)
# ----------------------------------------------------------------------

# Revision B is the 900 MHz block with both ECOs in its RTL and the
# revision's power changes, a full flow from synthesis with the spare
# grid in its own build folder.  rtl/, tb/ and the ECO patches stay as
# locked: ECO 1's, ECO 2's and then rev_b/rtl.patch are applied to a copy.
# Its targets are the Makefile's, run at LEVEL=gunsan_fec_rev_b: make
# revb-place, make revb-final, make revb-own-checks and so on.
REVB         := build/flow_rev_b
REVB_SRC     := $(REVB)/src
REVB_PATCHES := $(ECO2_PATCHES) rev_b/rtl.patch
REVB_DESIGN  := $(REVB_SRC)/design.json
REVB_MAKE     = $(MAKE) --no-print-directory LEVEL=gunsan_fec_rev_b

# ----------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------

$(REVB_SRC)/inputs.sha256: FORCE
	$(call hash_inputs,$(sort $(wildcard rtl/*.sv rtl/macros/*.v tb/*.sv)) design.json $(REVB_PATCHES) flow/eco_design.py rev_b.mk)

$(REVB_DESIGN): $(REVB_SRC)/inputs.sha256
	rm -rf $(REVB_SRC)/rtl $(REVB_SRC)/tb $(REVB_SRC)/design.json
	cp -r rtl tb design.json $(REVB_SRC)/
	for patch in $(REVB_PATCHES); do patch -p1 -s -d $(REVB_SRC) < $$patch || exit 1; done
	python3 flow/eco_design.py --design $@ --root $(REVB_SRC) --out $@

ifneq ($(LEVEL),gunsan_fec_rev_b)

.PHONY: revb-src revb-own-checks

revb-src: $(REVB_DESIGN)

revb-%: $(REVB_DESIGN) FORCE
	$(REVB_MAKE) $*

# ----------------------------------------------------------------------
# Own checks on the revision's layout
# ----------------------------------------------------------------------

# Those of the base (scan shift, four-state reset, Vt mix, the target and
# pin checks on the placed and final layouts, the spare report on both)
# and the revision's own targets
revb-own-checks: $(REVB_DESIGN)
	$(REVB_MAKE) own-checks
	$(REVB_MAKE) spare-report
	$(REVB_MAKE) spare-report SPARE_REPORT_STAGE=final
	$(call placed_and_final_checks,$(REVB_MAKE),$(REVB))
	$(REVB_MAKE) revb-targets

endif
