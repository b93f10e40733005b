#!/bin/sh
# ----------------------------------------------------------------------
# scan_shift.sh   Scan shift simulation of a netlist in Verilator
# ----------------------------------------------------------------------

# Usage: scan_shift.sh NETLIST CHAIN_MAP FOLDER, from the project's root.

set -eu

netlist=$1
chain_map=$2
out=$3
threads=${OWN_THREADS:-4}
limit=${OWN_TIMEOUT:-1800}

for file in "$netlist" "$chain_map"; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: no $file"
    exit 1
  fi
done
rm -rf "$out/obj"
mkdir -p "$out"

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

MODELS_OUT=$out/cells.v TMPDIR=/tmp timeout "$limit" \
  yosys -q -c signoff/scripts/cell_models.tcl > "$out/cells.log" 2>&1 \
  || { tail -n 20 "$out/cells.log"; echo "scan_shift: the cell models were not written"; exit 1; }

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

# The state starts random, as two-state simulation allows.  Warnings of
# the cell models are not the netlist's and are not reviewed here.
timeout "$limit" verilator --binary --timing -j "$threads" --top-module scan_shift_tb \
  -Isignoff/scripts \
  -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  -Mdir "$out/obj" -o scan_shift \
  "$out/cells.v" rtl/macros/*.v "$netlist" signoff/scripts/scan_shift_tb.sv \
  > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; echo "scan_shift: the build failed"; exit 1; }

# ----------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------

cycles=$(python3 signoff/scripts/scan_check.py --map "$chain_map" --netlist "$netlist" --cycles) \
  || { echo "$cycles"; exit 1; }
timeout "$limit" "$out/obj/scan_shift" +cycles="$cycles" +seed=1 \
  +verilator+rand+reset+2 +verilator+seed+1 > "$out/shift.log" 2>&1 \
  || { tail -n 20 "$out/shift.log"; echo "scan_shift: the simulation failed"; exit 1; }

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

status=0
python3 signoff/scripts/scan_check.py --map "$chain_map" --netlist "$netlist" \
  --log "$out/shift.log" > "$out/scan_check.rpt" 2>&1 || status=$?
cat "$out/scan_check.rpt"
exit $status
