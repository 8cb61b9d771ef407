#!/usr/bin/env python3
"""Write the manifest of the hand-off folder, with sign-off's reports where they exist."""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def placed_cell(gds, cell_name):
    """How often the top cell of a GDS places a cell, and the shapes that the cell holds."""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(gds)
    cell = layout.cell(cell_name)
    if cell is None:
        return 0, 0
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    placements = sum(1 for top in layout.top_cells() for instance in top.each_inst()
                     if instance.cell_index == cell.cell_index())
    return placements, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--signoff", nargs="*", default=[], metavar="LEVEL=REPORT")
    parser.add_argument("--gds-cell", nargs="*", default=[], metavar="GDS=CELL",
                        help="a cell that must be merged into the GDS")
    parser.add_argument("--release", help="the release that the hand-off holds")
    options = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    subject = git("log", "-1", "--format=%s").strip()
    changes = [line for line in git("status", "--porcelain", "--untracked-files=all").splitlines() if line]
    title = "Paonia-VTM hand-off" + (f", release {options.release}" if options.release else "")
    lines = [title, "", f"Built from commit {commit} ({subject})."]
    if changes:
        lines.append(f"The work tree was dirty: {len(changes)} paths differed from that commit.")
        lines.extend(f"    {change}" for change in changes)
    else:
        lines.append("The work tree was clean.")
    lines.append("")

    handed = {name: os.path.join(options.dir, name) for name in sorted(os.listdir(options.dir))}
    digests = {name: sha256(path) for name, path in handed.items() if os.path.isfile(path)}

    failed = False
    for item in options.gds_cell:
        gds, _, cell = item.partition("=")
        placements, shapes = placed_cell(os.path.join(options.dir, gds), cell)
        lines.append(f"{gds} places {cell} {placements} times, and {cell} holds {shapes} shapes.")
        if placements == 0 or shapes == 0:
            failed = True
    for item in options.signoff:
        level, _, report_path = item.partition("=")
        if not os.path.exists(report_path):
            lines.append(f"Sign-off of {level}: no report at {report_path}, so none is handed off.")
            continue
        target = os.path.join(options.dir, "signoff", level, "report.json")
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(report_path, target)
        with open(report_path) as handle:
            report = json.load(handle)
        same = []
        other = []
        for path, digest in sorted(report.get("inputs", {}).items()):
            name = os.path.basename(path)
            if name.endswith(".gds") and name in digests:
                (same if digests[name] == digest else other).append(name)
        lines.append(f"Sign-off of {level}: signoff/{level}/report.json from {report_path}, verdict "
                     f"{report.get('verdict', 'missing')}.")
        if same:
            lines.append(f"    It judged the handed-off {' and '.join(same)}.")
        if other:
            lines.append(f"    It judged another {' and '.join(other)} than the one handed off.")
        if not same and not other:
            lines.append("    It names no GDS that is handed off.")
    lines.append("")

    rows = []
    for root, _, files in os.walk(options.dir):
        for name in files:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, options.dir)
            if relative == "MANIFEST.txt":
                continue
            rows.append((relative, os.path.getsize(path), sha256(path)))
    rows.sort()
    width = max(len(row[0]) for row in rows)
    lines.append(f"{'file':{width}}  {'bytes':>12}  sha256")
    lines.extend(f"{name:{width}}  {size:12d}  {digest}" for name, size, digest in rows)

    with open(os.path.join(options.dir, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))
    if failed:
        sys.exit("a GDS lacks a cell that must be merged into it")


if __name__ == "__main__":
    main()
