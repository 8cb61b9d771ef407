#!/usr/bin/env python3
"""Write a mode's SDC for hand-off, with fixed reference pins in place of at_mean_arrival."""

import argparse
import re
import sys
import textwrap

CALL = re.compile(r"\[at_mean_arrival\s+([^\]\s]+)\s*\]")
SIGNOFF_PROCS = re.compile(r"^[ \t]*source[ \t]+\S*/sdc\.tcl[ \t]*\n(?:[ \t]*\n)?", re.MULTILINE)
LEFTOVERS = re.compile(r"at_mean_arrival|mean_clock_arrival|/opt/|^\s*(source|read_sdc|include)\s", re.MULTILINE)


def read_arrivals(path):
    """The calls of one corner in SDC order, each {clock, mean, count, pins, pick}."""
    calls = []
    pins = {}
    mean = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "pin" and len(fields) == 4:
                pins[fields[2]] = float(fields[3])
            elif fields[0] == "mean" and len(fields) == 4:
                mean = (fields[1], float(fields[2]), int(fields[3]))
            elif fields[0] == "pick" and len(fields) == 3 and mean and mean[0] == fields[1]:
                calls.append({"clock": fields[1], "mean": mean[1], "count": mean[2], "pins": pins, "pick": fields[2]})
                pins = {}
                mean = None
            else:
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if pins or mean:
        sys.exit(f"{path}: ends inside a call")
    return calls


def choose(clock, corners):
    """The pin whose arrival lies nearest, at its worst corner, to that of the session's own pick.

    Sign-off reads each corner in a session of its own, where at_mean_arrival takes
    the register nearest that corner's mean. Where the mean falls in a gap
    between groups of registers, the register nearest the mean at every corner
    can lie further from those picks, so we match the picks first, then the
    mean, then the name.
    """
    common = set.intersection(*(set(call["pins"]) for call in corners.values()))
    for corner, call in corners.items():
        if call["pick"] not in call["pins"]:
            sys.exit(f"{clock}: the {corner} session picked {call['pick']}, which is not among its registers")
    if not common:
        sys.exit(f"{clock}: no register is timed at every corner")

    def distances(pin):
        from_pick = max(abs(call["pins"][pin] - call["pins"][call["pick"]]) for call in corners.values())
        from_mean = max(abs(call["pins"][pin] - call["mean"]) for call in corners.values())
        return from_pick, from_mean, pin

    return min(common, key=distances)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True, help="the project's SDC of the mode")
    parser.add_argument("--arrivals", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True, help="the choice of each pin, as a table")
    parser.add_argument("--made-by", required=True, help="the second line of the SDC")
    options = parser.parse_args()

    arrivals = {}
    for item in options.arrivals:
        corner, _, path = item.partition("=")
        arrivals[corner] = read_arrivals(path)
    counts = {len(calls) for calls in arrivals.values()}
    if len(counts) != 1:
        sys.exit(f"the corners saw different numbers of calls: {counts}")

    with open(options.sdc) as handle:
        text = handle.read()
    found = list(CALL.finditer(text))
    if len(found) != counts.pop():
        sys.exit(f"{options.sdc} has {len(found)} calls of at_mean_arrival, the sessions recorded others")

    report = [f"Reference pins of {options.sdc}, arrivals of the rising edge in ps",
              "",
              f"{'clock':10} {'corner':6} {'mean':>9} {'registers':>9} {'pin':>9} {'session pick':>12}"
              f"  pin / session pick"]
    pieces = []
    end = 0
    for index, match in enumerate(found):
        clock = match.group(1)
        corners = {corner: calls[index] for corner, calls in arrivals.items()}
        for corner, call in corners.items():
            if call["clock"] != clock:
                sys.exit(f"call {index + 1} asks for {clock}, the {corner} session recorded {call['clock']}")
        pin = choose(clock, corners)
        if re.search(r"[{}\\\s]", pin):
            sys.exit(f"{clock}: the pin name {pin} cannot stand in braces")

        line_start = text.rfind("\n", 0, match.start()) + 1
        if line_start < end:
            sys.exit(f"{options.sdc}: two calls of at_mean_arrival on one line")
        indent = re.match(r"[ \t]*", text[line_start:]).group(0)
        counted = "/".join(str(count) for count in sorted({call["count"] for call in corners.values()}))
        means = ", ".join(f"{call['mean']:.1f} ps ({corner})" for corner, call in corners.items())
        at_pin = ", ".join(f"{call['pins'][pin]:.1f}" for call in corners.values())
        comment = textwrap.fill(f"{clock} reaches its {counted} registers at a mean of {means}, and the"
                                f" reference pin at {at_pin} ps.", width=79,
                                initial_indent=f"{indent}# ", subsequent_indent=f"{indent}# ") + "\n"
        pieces.append(text[end:line_start])
        pieces.append(comment)
        pieces.append(text[line_start:match.start()])
        pieces.append(f"[list -clock {clock} -reference_pin [get_pins {{{pin}}}]]")
        end = match.end()

        for corner, call in corners.items():
            report.append(f"{clock:10} {corner:6} {call['mean']:9.3f} {call['count']:9d}"
                          f" {call['pins'][pin]:9.3f} {call['pins'][call['pick']]:12.3f}  {pin} / {call['pick']}")
    pieces.append(text[end:])
    text = "".join(pieces)

    text, removed = SIGNOFF_PROCS.subn("", text)
    if removed != 1:
        sys.exit(f"{options.sdc} sources sign-off's sdc.tcl {removed} times, where once was expected")
    leftover = LEFTOVERS.search(text)
    if leftover:
        sys.exit(f"the written SDC still holds '{leftover.group(0).strip()}'")

    first, _, rest = text.partition("\n")
    with open(options.out, "w") as handle:
        handle.write(f"{first}, for the routed layout\n# {options.made_by}\n{rest}")
    with open(options.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
