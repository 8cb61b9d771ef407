#!/usr/bin/env python3
"""Judge the routed levels by their final figures and the open items."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LANE_FLOW = "flow/reports/asap7/vtm_lane/base"
LANE_LOGS = "flow/logs/asap7/vtm_lane/base"


class Missing(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Missing(f"{path}: {error.strerror}") from None


def number(pattern, text, path):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Missing(f"{path}: no line matches {pattern!r}")
    return float(match.group(1))


# Top timing, a line for each corner
def top_timing(path):
    text = read(path)
    figures = {}
    for corner in ("ss", "ff"):
        line = rf"^{corner}: worst setup slack ([-\d.]+) ps, total [-\d.]+ ps, worst hold slack ([-\d.]+) ps"
        match = re.search(line, text, re.M)
        if not match:
            raise Missing(f"{path}: no timing line for corner {corner}")
        figures[("setup", corner.upper())] = float(match.group(1))
        figures[("hold", corner.upper())] = float(match.group(2))
    return figures


# Lane timing, a report for each corner
def lane_timing(folder, mode):
    figures = {}
    for corner in ("SS", "FF"):
        path = Path(folder) / f"timing_final{mode}_{corner}.txt"
        text = read(path)
        figures[("setup", corner)] = number(r"^setup worst ([-\d.]+) ps", text, path)
        figures[("hold", corner)] = number(r"hold worst ([-\d.]+) ps", text, path)
    return figures


# Router violations, a block of lines each
def drc_count(path):
    return len(re.findall(r"^\s*violation type", read(path), re.M))


# Overflow from the global route's last word on its gcell edges. Edges over
# the adjusted capacity that still have free tracks do not count.
def lane_overflow(path):
    text = read(path)
    verdicts = re.findall(r"GRT-9010\] (.*)$", text, re.M)
    verdicts += re.findall(r"^Incremental routing left .*$", text, re.M)
    if not verdicts:
        if "Final congestion report" not in text:
            raise Missing(f"{path}: the global route gave no final report")
        return 0
    last = max(verdicts, key=lambda verdict: text.rfind(verdict))
    if "all have free tracks" in last:
        return 0
    match = re.search(r"(\d+) (?:gcell edges )?have more wires than free tracks", last)
    if not match:
        raise Missing(f"{path}: cannot read the overflow from {last!r}")
    return int(match.group(1))


def gather(top, lane):
    rows = []

    def add(key, reader, kind, source):
        try:
            rows.append((key, reader(), kind, source))
        except Missing as error:
            rows.append((key, None, kind, str(error)))

    for mode, suffix in (("", "final.txt"), ("shift_", "final_shift.txt")):
        path = Path(top) / suffix
        try:
            figures = top_timing(path)
        except Missing as error:
            for check in ("setup", "hold"):
                for corner in ("SS", "FF"):
                    rows.append((f"flow_vtm_top_{mode}{check}_{corner}", None, "slack", str(error)))
            continue
        for (check, corner), value in figures.items():
            rows.append((f"flow_vtm_top_{mode}{check}_{corner}", value, "slack", str(path)))
    add("flow_vtm_top_drc", lambda: number(r"^router violations left: (\d+)", read(Path(top) / "droute.txt"),
                                           Path(top) / "droute.txt"), "count", str(Path(top) / "droute.txt"))
    add("flow_vtm_top_overflow", lambda: number(r"^gcell edges over capacity: (\d+)",
                                                read(Path(top) / "groute.txt"), Path(top) / "groute.txt"),
        "count", str(Path(top) / "groute.txt"))

    for mode, suffix in (("", ""), ("shift_", "_shift")):
        try:
            figures = lane_timing(lane, suffix)
        except Missing as error:
            for check in ("setup", "hold"):
                for corner in ("SS", "FF"):
                    rows.append((f"flow_vtm_lane_{mode}{check}_{corner}", None, "slack", str(error)))
            continue
        for (check, corner), value in figures.items():
            rows.append((f"flow_vtm_lane_{mode}{check}_{corner}", value, "slack",
                         str(Path(lane) / f"timing_final{suffix}_{corner}.txt")))
    drc_report = Path(lane) / LANE_FLOW / "5_route_drc.rpt"
    add("flow_vtm_lane_drc", lambda: drc_count(drc_report), "count", str(drc_report))
    route_log = Path(lane) / LANE_LOGS / "5_1_grt.log"
    add("flow_vtm_lane_overflow", lambda: lane_overflow(route_log), "count", str(route_log))
    return rows


# Open items of the project's own
# Keys with a colon belong to sign-off, which judges them itself.
def read_pending(path):
    rows = {}
    if not Path(path).exists():
        return rows
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if ":" not in key:
            rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", default=str(ROOT / "signoff/pending"))
    parser.add_argument("--top", default=str(ROOT / "build/top"), help="the top's build folder")
    parser.add_argument("--lane", default=str(ROOT / "build/lane"), help="the lane's build folder")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    used = set()
    passed = failed = listed = 0
    for key, value, kind, source in gather(args.top, args.lane):
        if value is None:
            failed += 1
            print(f"FAIL  {key:30s}  cannot be read: {source}")
            continue
        shown = f"{value:.1f} ps" if kind == "slack" else f"{value:.0f}"
        misses = value < 0 if kind == "slack" else value > 0
        if not misses:
            passed += 1
            print(f"pass  {key:30s}  {shown:>10s}")
            continue
        rows = [row for row in pending if fnmatch.fnmatchcase(key, row)]
        if rows:
            listed += 1
            used.update(rows)
            print(f"open  {key:30s}  {shown:>10s}  {pending[rows[0]]}")
        else:
            failed += 1
            print(f"FAIL  {key:30s}  {shown:>10s}  not in {args.pending} ({source})")

    for row in sorted(set(pending) - used):
        if row.startswith("flow_"):
            print(f"note  {row} stands over nothing that misses; take it out of {args.pending}")
    print(f"{listed} misses are open items of {args.pending}")
    print(f"judge: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
