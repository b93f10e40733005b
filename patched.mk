# ----------------------------------------------------------------------
# patched.mk   Patched copies of the RTL and testbench
# ----------------------------------------------------------------------

# rtl/ and tb/ stay as locked.  ECO 1, ECO 2 and revision B apply their
# patches in order to a copy of their own, and the copy's design file
# names the copy's files, since a patch may change design.json too (the
# bench runs, for one).
# $(call patched_copy,folder,patches)
define patched_copy
$(1)/inputs.sha256: FORCE
	$$(call hash_inputs,$$(sort $$(wildcard rtl/*.sv rtl/macros/*.v tb/*.sv)) design.json $(2) flow/eco_design.py patched.mk)

$(1)/design.json: $(1)/inputs.sha256
	rm -rf $(1)/rtl $(1)/tb $(1)/design.json
	cp -r rtl tb design.json $(1)/
	for patch in $(2); do patch -p1 -s -d $(1) < $$$$patch || exit 1; done
	python3 flow/eco_design.py --design $$@ --root $(1) --out $$@
endef
