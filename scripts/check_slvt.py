#!/usr/bin/env python3
"""Share of super-low-threshold cells per level and over the whole chip."""

import argparse
import collections
import re
import sys

THRESHOLDS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def instances_of_def(path):
    in_components = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return
            elif in_components and words[0] == "-":
                if len(words) < 3:
                    raise NetlistError(f"{path}:{number}: component line without a master: {line.strip()}")
                yield words[2]
    if not in_components:
        raise NetlistError(f"{path}: no COMPONENTS section")
    raise NetlistError(f"{path}: COMPONENTS section does not end")


def instances_of_verilog(path):
    modules = 0
    with open(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        statement = re.sub(r"//[^\n]*", "", statement).strip()
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if statement.startswith("module"):
            modules += 1
            statement = statement.split(")", 1)[-1].strip()
            match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if match and match.group(1) not in VERILOG_WORDS:
            yield match.group(1)
    if modules != 1:
        raise NetlistError(f"{path}: {modules} modules, one expected in a level's final netlist")


def count_level(path):
    reader = instances_of_def if path.endswith(".def") else instances_of_verilog
    counts = collections.Counter()
    blocks = collections.Counter()
    for master in reader(path):
        if PHYSICAL.match(master):
            counts["physical"] += 1
            continue
        for suffix, threshold in THRESHOLDS.items():
            if master.endswith(suffix):
                counts[threshold] += 1
                break
        else:
            blocks[master] += 1
    cells = counts["SLVT"] + counts["LVT"] + counts["RVT"]
    if cells == 0:
        raise NetlistError(f"{path}: no standard cells found")
    return counts, blocks


def share(counts):
    cells = counts["SLVT"] + counts["LVT"] + counts["RVT"]
    return 100.0 * counts["SLVT"] / cells, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, help="final DEF or netlist of vtm_lane")
    parser.add_argument("--top", required=True, help="final DEF or netlist of vtm_top")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--lane-cell", default="vtm_lane", help="master name of the lane in the top")
    parser.add_argument("--memories", default="fakeram_256x128,fakeregfile_128x64",
                        help="memory masters that the top may hold besides the lanes")
    parser.add_argument("--report", help="report file")
    options = parser.parse_args()

    def stop(message):
        print(f"FAIL  slvt: {message}")
        if options.report:
            with open(options.report, "w") as handle:
                handle.write(f"FAIL  slvt: {message}\n")
        return 2

    try:
        lane, lane_blocks = count_level(options.lane)
        top, top_blocks = count_level(options.top)
    except (OSError, NetlistError) as error:
        return stop(error)

    # A cell of no known threshold would go uncounted, so we stop on it. The lane
    # holds kit cells alone, the top also its memories and the lanes.
    known = {options.lane_cell} | set(options.memories.split(","))
    strange = set(lane_blocks) | {name for name in top_blocks if name not in known}
    if strange:
        return stop(f"cells of no known threshold: {', '.join(sorted(strange))}")
    lanes = top_blocks[options.lane_cell]
    if lanes == 0:
        return stop(f"{options.top} holds no {options.lane_cell}")

    chip = collections.Counter()
    for threshold in ("SLVT", "LVT", "RVT", "physical"):
        chip[threshold] = lanes * lane[threshold] + top[threshold]

    failed = False
    lines = []
    lines.append(f"SLVT share of standard cells, limit {options.limit:.1f}%; taps, fill and decap are left out")
    lines.append(f"{'level':<22} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'share':>7}  {'physical':>9}")
    for name, counts in (("vtm_lane", lane), ("vtm_top (own cells)", top), (f"chip ({lanes} lanes + top)", chip)):
        percent, cells = share(counts)
        verdict = "pass" if percent <= options.limit else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{name:<22} {cells:>8} {counts['SLVT']:>8} {counts['LVT']:>8} {counts['RVT']:>8} "
                     f"{percent:>6.2f}%  {counts['physical']:>9}  {verdict}")
    lines.append(f"sources: {options.lane}, {options.top}")
    lines.append(("FAIL" if failed else "pass") + "  slvt")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
