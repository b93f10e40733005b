# ----------------------------------------------------------------------
# eco2.mk   Open-tool commands of the ECO 2 logic steps
# ----------------------------------------------------------------------

# Yosys elaborates the patched RTL into one-bit gates that keep the RTL's
# signal names, and maps the ECO logic onto the spare types with ABC.
ELABORATE_RUN := yosys -q
MAP_RUN       := yosys -q

# $(call elaborate,RTL files,JSON)
elaborate = mkdir -p $(dir $(2)) && \
  $(ELABORATE_RUN) -p "read_slang --top $(DESIGN) $(1); proc; flatten; opt_clean; techmap; opt_clean; write_json $(2)" \
  > $(dir $(2))elaborate.log 2>&1 || { tail -n 20 $(dir $(2))elaborate.log; false; }
