#!/bin/sh
# ----------------------------------------------------------------------
# scan_load.sh   Scan load and unload of a netlist against its STIL view
# ----------------------------------------------------------------------

# Usage: scan_load.sh NETLIST STIL_VIEW FOLDER, from the project's root.

set -eu

netlist=$1
view=$2
out=$3
threads=${OWN_THREADS:-4}
limit=${OWN_TIMEOUT:-1800}

for file in "$netlist" "$view"; do
  if [ ! -f "$file" ]; then
    echo "scan_check  FAIL  no $file"
    exit 1
  fi
done
rm -rf "$out/obj" "$out/include"
mkdir -p "$out/include"
rm -f "$out/scan_check.rpt"

# ----------------------------------------------------------------------
# Cells of the view
# ----------------------------------------------------------------------

python3 signoff/scripts/stil_cells.py --view "$view" --netlist "$netlist" --out "$out/include" \
  > "$out/scan_check.rpt" 2>&1 \
  || { cat "$out/scan_check.rpt"; exit 1; }

MODELS_OUT=$out/cells.v TMPDIR=/tmp timeout "$limit" \
  yosys -q -c signoff/scripts/cell_models.tcl > "$out/cells.log" 2>&1 \
  || { tail -n 20 "$out/cells.log"; echo "scan_check  FAIL  the cell models were not written"; exit 1; }

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

# The state starts random, as two-state simulation allows.  Warnings of
# the cell models are not the netlist's and are not reviewed here.
timeout "$limit" verilator --binary --timing -j "$threads" --top-module scan_load_tb \
  -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  -Isignoff/scripts -I"$out/include" -Mdir "$out/obj" -o scan_load \
  "$out/cells.v" rtl/macros/*.v "$netlist" signoff/scripts/scan_load_tb.sv \
  > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; echo "scan_check  FAIL  the build failed"; exit 1; }

# ----------------------------------------------------------------------
# Load and unload
# ----------------------------------------------------------------------

status=0
timeout "$limit" "$out/obj/scan_load" +verilator+rand+reset+2 +verilator+seed+1 \
  > "$out/load.log" 2>&1 || status=$?
grep '^scan_check' "$out/load.log" >> "$out/scan_check.rpt" || true
cat "$out/scan_check.rpt"
if [ "$status" -ne 0 ]; then
  tail -n 20 "$out/load.log"
  echo "scan_check  FAIL  the simulation stopped with status $status"
  exit 1
fi

# Exactly one verdict, and it must be a pass
verdicts=$(grep -Ec '^scan_check  (pass|FAIL)  ' "$out/load.log" || true)
if ! grep -q '^scan_check  pass  ' "$out/load.log"; then
  grep -q '^scan_check  FAIL  ' "$out/load.log" || echo "scan_check  FAIL  the run gave no verdict"
  exit 1
fi
if [ "$verdicts" -ne 1 ]; then
  echo "scan_check  FAIL  the run gave $verdicts verdicts"
  exit 1
fi
