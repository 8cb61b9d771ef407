#!/usr/bin/env python3
"""Tabulate the hand-off timing with each set of sequential libraries, and hold a variant to the copy's figures."""

import argparse
import os
import sys

COUNTS = ("register_clock_pins", "no_rising_clock", "unclocked_pins", "unconstrained_endpoints",
          "clock_gates", "gates_without_rise")
SLACKS = ("setup_ps", "hold_ps")


def read_result(path):
    """The figures and gate names of one session, or the reason it has none."""
    if not os.path.exists(path):
        return None, "no result"
    figures = {"gates": []}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            try:
                if key in SLACKS:
                    figures[key] = float(value)
                elif key in COUNTS:
                    figures[key] = int(value)
                elif key == "gate" and value:
                    figures["gates"].append(value)
                else:
                    return None, f"cannot read '{line.strip()}'"
            except ValueError:
                return None, f"cannot read '{line.strip()}'"
    missing = [key for key in SLACKS + COUNTS if key not in figures]
    if missing:
        return None, "no " + ", ".join(missing)
    if len(figures["gates"]) != figures["gates_without_rise"]:
        return None, "gate count and gate names differ"
    return figures, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="folder of VARIANT/LEVEL.MODE.CORNER.txt")
    parser.add_argument("--variants", nargs="+", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--same", nargs="*", default=[], metavar="VARIANT=REFERENCE[@MODE]",
                        help="a variant whose every figure must equal the reference's, in one mode or in all")
    parser.add_argument("--limit-ps", type=float, default=0.001)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    problems = []
    results = {}
    for variant in options.variants:
        for level in options.levels:
            for mode in options.modes:
                for corner in options.corners:
                    name = f"{level}.{mode}.{corner}"
                    figures, reason = read_result(os.path.join(options.results, variant, name + ".txt"))
                    if figures is None:
                        problems.append(f"{variant} {name}: {reason}")
                    results[variant, name] = figures

    def cell(variant, name, key, digits=1):
        figures = results.get((variant, name))
        if figures is None:
            return "missing"
        value = figures[key]
        return f"{value:.{digits}f}" if isinstance(value, float) else str(value)

    width = 10
    lines = ["Hand-off timing with each set of sequential libraries (slacks in ps)", ""]
    header = f"{'level':9} {'mode':6} {'corner':6} {'figure':24}" + "".join(f"{v:>{width}}" for v in options.variants)
    lines.append(header)
    for level in options.levels:
        for mode in options.modes:
            for corner in options.corners:
                name = f"{level}.{mode}.{corner}"
                for key in SLACKS + COUNTS:
                    digits = 3 if key in SLACKS else 0
                    row = f"{level:9} {mode:6} {corner:6} {key:24}"
                    row += "".join(f"{cell(v, name, key, digits):>{width}}" for v in options.variants)
                    lines.append(row)

    lines.append("")
    lines.append("Clock gates that pass no rising edge")
    for variant in options.variants:
        for level in options.levels:
            for mode in options.modes:
                for corner in options.corners:
                    figures = results.get((variant, f"{level}.{mode}.{corner}"))
                    if figures and figures["gates"]:
                        lines.append(f"  {variant} {level} {mode} {corner}: {len(figures['gates'])}, "
                                     + ", ".join(figures["gates"]))

    lines.append("")
    for pair in options.same:
        variant, _, reference = pair.partition("=")
        reference, _, only_mode = reference.partition("@")
        if variant not in options.variants or reference not in options.variants:
            problems.append(f"--same {pair}: not among the variants")
            continue
        if only_mode and only_mode not in options.modes:
            problems.append(f"--same {pair}: {only_mode} is not among the modes")
            continue
        differences = 0
        for (name_variant, name), figures in results.items():
            if name_variant != variant or figures is None:
                continue
            if only_mode and name.split(".")[1] != only_mode:
                continue
            other = results.get((reference, name))
            if other is None:
                continue
            for key in SLACKS:
                if abs(figures[key] - other[key]) > options.limit_ps:
                    problems.append(f"{variant} {name} {key} {figures[key]:.3f} against {reference}'s {other[key]:.3f}")
                    differences += 1
            for key in COUNTS:
                if figures[key] != other[key]:
                    problems.append(f"{variant} {name} {key} {figures[key]} against {reference}'s {other[key]}")
                    differences += 1
        if not differences:
            scope = f" in {only_mode} mode" if only_mode else ""
            lines.append(f"pass  {variant} gives every figure of {reference}{scope} (slacks within {options.limit_ps:g} ps)")
    lines.extend(f"FAIL  {problem}" for problem in problems)
    if not problems:
        lines.append(f"PASS  {len(results)} sessions read")
    text = "\n".join(lines) + "\n"
    with open(options.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
