#!/usr/bin/env python3
"""Compare worst slacks timed with the handed-off SDCs against sign-off's."""

import argparse
import hashlib
import json
import os
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_result(path):
    """{'setup': ps, 'hold': ps} from one session, or the reason it has none."""
    if not os.path.exists(path):
        return None, "no result"
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or fields[0] not in ("setup_ps", "hold_ps"):
                return None, f"cannot read '{line.strip()}'"
            try:
                slacks[fields[0][:-3]] = float(fields[1])
            except ValueError:
                return None, f"cannot read '{line.strip()}'"
    if set(slacks) != {"setup", "hold"}:
        return None, "setup or hold missing"
    return slacks, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="folder of LEVEL.MODE.CORNER.txt")
    parser.add_argument("--signoff", nargs="+", required=True, metavar="LEVEL=REPORT")
    parser.add_argument("--judged", nargs="*", default=[], metavar="LEVEL=FILE",
                        help="a file that the level's report must have judged, such as its DEF and SDCs")
    parser.add_argument("--limit-ps", type=float, default=1.0)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    lines = [f"Worst slacks in ps with the handed-off SDCs against sign-off's, limit {options.limit_ps:g} ps", ""]
    problems = []
    rows = []
    judged = {}
    for item in options.judged:
        level, _, path = item.partition("=")
        judged.setdefault(level, []).append(path)
    for item in options.signoff:
        level, _, report_path = item.partition("=")
        figures = {}
        if not os.path.exists(report_path):
            problems.append(f"{level}: no sign-off report at {report_path}")
        else:
            with open(report_path) as handle:
                report = json.load(handle)
            figures = report.get("figures", {})
            for path in judged.get(level, []):
                if sha256(path) not in report.get("inputs", {}).values():
                    problems.append(f"{level}: {report_path} was not made on {path}")
            lines.append(f"{level}: {report_path}, verdict {report.get('verdict', 'missing')}")
        for mode in MODES:
            for corner in CORNERS:
                slacks, reason = read_result(os.path.join(options.results, f"{level}.{mode}.{corner}.txt"))
                if slacks is None:
                    problems.append(f"{level} {mode} {corner}: {reason}")
                for check in ("setup", "hold"):
                    key = f"{check}_slack_{mode}_{corner}_ns"
                    signoff = figures.get(key)
                    ours = slacks[check] if slacks else None
                    if signoff is None and figures:
                        problems.append(f"{level}: sign-off's report has no {key}")
                    difference = None
                    if signoff is not None and ours is not None:
                        difference = ours - 1000 * signoff
                        if abs(difference) > options.limit_ps:
                            problems.append(f"{level} {mode} {corner} {check}: {difference:+.3f} ps")
                    rows.append((level, mode, corner, check,
                                 "missing" if signoff is None else f"{1000 * signoff:.3f}",
                                 "missing" if ours is None else f"{ours:.3f}",
                                 "" if difference is None else f"{difference:+.3f}"))

    lines.append("")
    lines.append(f"{'level':9} {'mode':6} {'corner':6} {'check':6} {'sign-off':>10} {'hand-off':>10} {'difference':>10}")
    for row in rows:
        lines.append(f"{row[0]:9} {row[1]:6} {row[2]:6} {row[3]:6} {row[4]:>10} {row[5]:>10} {row[6]:>10}")
    lines.append("")
    if problems:
        lines.extend(f"FAIL  {problem}" for problem in problems)
    else:
        lines.append(f"PASS  all {len(rows)} slacks within {options.limit_ps:g} ps of sign-off's")
    text = "\n".join(lines) + "\n"
    with open(options.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
