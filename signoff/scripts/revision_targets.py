#!/usr/bin/env python3
# ----------------------------------------------------------------------
# revision_targets.py   Hold buffer, leakage and area targets
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

HOLD_TOTAL = re.compile(r"^hold buffers (\d+)\b")
HOLD_CHIEN = re.compile(r"^Chien FIFO written from the lane\s.*?\s(\d+)\s+[\d.]+%$")
LEAKAGE    = re.compile(r"^cells\s+\d+\s+[\d.]+\s+([\d.]+)$")
AREA       = re.compile(r"^cell area\s+([\d.]+) um2\b")


def read_figure(path, pattern, label):
    """The one line of a report that gives a figure, or an error."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        return None, f"cannot read {path} for the {label}: {error.strerror}"
    found = [match.group(1) for match in map(pattern.match, lines) if match]
    if len(found) != 1:
        return None, f"{path} gives the {label} on {len(found)} lines, not one"
    return float(found[0]), None


def read_pending(path, key):
    """Targets whose miss the pending list keeps open under a key."""
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            sys.exit(f"revision_targets: {path} line {number} has no reason")
        if fields[0] == key:
            rows.append(fields[1].split("  (", 1)[0].strip())
    return rows


def main():
    parser = argparse.ArgumentParser(description="Check the revision's own targets on its final layout.")
    parser.add_argument("--hold-report", required=True)
    parser.add_argument("--leakage-report", required=True)
    parser.add_argument("--area-report", required=True)
    parser.add_argument("--hold-max", required=True, type=int)
    parser.add_argument("--chien-hold-max", required=True, type=int)
    parser.add_argument("--leakage-max-uw", required=True, type=float)
    parser.add_argument("--area-max-um2", required=True, type=float)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--pending", help="pending list whose rows under --pending-key stay open")
    parser.add_argument("--pending-key")
    args = parser.parse_args()
    pending = read_pending(args.pending, args.pending_key) if args.pending else []

    # Figure, report, pattern, limit, format
    targets = [
        ("hold buffers",                     args.hold_report,    HOLD_TOTAL, args.hold_max,       "{:.0f}"),
        ("hold buffers on the Chien FIFO",   args.hold_report,    HOLD_CHIEN, args.chien_hold_max, "{:.0f}"),
        ("standard-cell leakage, TT, uW",    args.leakage_report, LEAKAGE,    args.leakage_max_uw, "{:.2f}"),
        ("standard-cell area, um2",          args.area_report,    AREA,       args.area_max_um2,   "{:.1f}"),
    ]

    # A miss that the pending list names stays open, and a row that names
    # a target that is met, or no target, is itself a failure.
    lines = [f"{'target':34s} {'value':>10s} {'limit':>10s}  verdict"]
    failed = 0
    opened = 0
    for label, report, pattern, limit, style in targets:
        value, error = read_figure(report, pattern, label)
        if error:
            lines.append(f"revision_targets  FAIL  {error}")
            failed += 1
            continue
        verdict = "pass" if value <= limit else "OPEN" if label in pending else "FAIL"
        failed += verdict == "FAIL"
        opened += verdict == "OPEN"
        lines.append(f"{label:34s} {style.format(value):>10s} {style.format(limit):>10s}  {verdict}")
    for row in pending:
        if not any(line.startswith(f"{row} ") and line.endswith("  OPEN") for line in lines):
            lines.append(f"revision_targets  FAIL  {args.pending} lists '{row}', which is not a missed target")
            failed += 1
    lines.append("revision_targets  FAIL" if failed else "revision_targets  OPEN" if opened else "revision_targets  pass")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "revision_targets.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
