# ----------------------------------------------------------------------
# fourstate.mk   Four-state simulation command, for signoff/scripts.mk
# ----------------------------------------------------------------------

# poppy starts every register, latch and memory word at X.  The cell
# models of a netlist are read without their specify blocks, so the run
# has no delays and no timing checks.
FOURSTATE_RUN := poppy sim

# $(call fourstate,file list,top,log[,plusargs])
fourstate = timeout $(OWN_TIMEOUT) $(FOURSTATE_RUN) -f $(1) --top $(2) --seed 1 \
  --threads 1 --build-threads $(OWN_THREADS) -nospecify +seed=1 $(4) > $(3) 2>&1
