#!/usr/bin/env python3
# Reference, netlist copy and job file for one equivalence check
import argparse
import os
import re
import shlex
import shutil
import string
import subprocess
import sys
from collections import Counter

# Findings of the reference writer that change what a pass means
NOTED_FINDINGS = {"x", "z", "undriven", "latch", "full_case", "parallel_case", "init"}


def fail(message):
    sys.exit(f"equivalence set-up: {message}")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference-command", required=True)
    parser.add_argument("--template", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--scan-output", action="append", default=[])
    parser.add_argument("--tie-box-input", action="append", default=[])
    parser.add_argument("--hints")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("sources", nargs="+")
    return parser.parse_args()


# Verilog text
def skip_escaped(text, index):
    while index < len(text) and not text[index].isspace():
        index += 1
    return index


def closing_paren(text, start):
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            index = skip_escaped(text, index)
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    fail("unbalanced parentheses")


def module_span(text, name):
    match = re.search(rf"^\s*module\s+{re.escape(name)}\s*\(", text, re.M)
    if not match:
        fail(f"no module {name}")
    header_open = match.end() - 1
    header_close = closing_paren(text, header_open)
    end = text.find("endmodule", header_close)
    if end < 0:
        fail(f"module {name} has no end")
    return header_open, header_close, end


def remove_output(text, top, port):
    header_open, header_close, end = module_span(text, top)
    names = [name.strip() for name in text[header_open + 1:header_close].split(",")]
    if port not in names:
        fail(f"{top} has no port {port}")
    names.remove(port)
    header = "(" + ",\n    ".join(names) + ")"
    body = text[header_close + 1:end]
    declaration = re.compile(rf"^([ \t]*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;[ \t]*\n", re.M)
    match = declaration.search(body)
    if not match:
        fail(f"{top} declares no output {port}")
    # A writer that also declares the port as a wire keeps that line alone.
    if re.search(rf"^\s*wire(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", body, re.M):
        body = body[:match.start()] + body[match.end():]
    else:
        width = match.group(2) or ""
        body = body[:match.start()] + f"{match.group(1)}wire{width} {port};\n" + body[match.end():]
    return text[:header_open] + header + body + text[end:]


def drop_cells_without_pins(text):
    pattern = re.compile(r"^[ \t]*[A-Za-z_]\w*[ \t]+(\\\S+|[A-Za-z_]\w*)[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", re.M)
    return pattern.subn("", text)


def box_input_width(boxes_text, box, pin):
    _, header_close, end = module_span(boxes_text, box)
    body = boxes_text[header_close:end]
    match = re.search(rf"^\s*input(\s+\[(\d+):(\d+)\])?\s+{re.escape(pin)}\s*;", body, re.M)
    if not match:
        fail(f"black box {box} has no input {pin}")
    if match.group(1) is None:
        return 1
    return abs(int(match.group(2)) - int(match.group(3))) + 1


def tie_box_input(text, box, pin, width):
    instance = re.compile(rf"^[ \t]*{re.escape(box)}\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
    pieces = []
    position = 0
    tied = 0
    for match in instance.finditer(text):
        if match.start() < position:
            continue
        open_index = match.end() - 1
        close_index = closing_paren(text, open_index)
        connections = text[open_index:close_index + 1]
        pin_match = re.search(rf"\.{re.escape(pin)}\s*\(", connections)
        if pin_match:
            pin_open = open_index + pin_match.end() - 1
            pin_close = closing_paren(text, pin_open)
            pieces.append(text[position:pin_open + 1])
            pieces.append(f"{width}'b0")
            position = pin_close
            tied += 1
        else:
            fail(f"{box} {match.group(1)} leaves {pin} unconnected")
    pieces.append(text[position:])
    return "".join(pieces), tied


# Reference
def write_reference(args, folder):
    reference = os.path.join(folder, "ref.v")
    findings = os.path.join(folder, "ref.findings")
    command = shlex.split(args.reference_command) + ["--top", args.top]
    for library in args.lib:
        command += ["--lib", library]
    for include in args.include:
        command += ["-I", include]
    for define in args.define:
        command += ["-D", define]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.scan_output:
        command += ["--remove-port", port]
    command += ["--findings", findings, "-o", reference] + args.sources
    with open(os.path.join(folder, "ref.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(reference):
        fail(f"the reference was not written, see {folder}/ref.log")

    kinds = Counter()
    noted = []
    with open(findings) as lines:
        for line in lines:
            kind = line.split(" ", 1)[0]
            kinds[kind] += 1
            if kind == "stop":
                fail(f"the reference writer stopped: {line.strip()}")
            if kind in NOTED_FINDINGS:
                noted.append(line.strip())
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"{args.top}: reference findings {summary}")
    for line in noted:
        print(f"    {line}")
    return reference


# Job file
def quoted_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args, work, libraries, hints):
    constants = []
    for constant in args.constant:
        name, _, value = constant.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {constant} is neither 0 nor 1")
        constants.append(f"'{name}': {value}")
    with open(args.template) as template:
        job = string.Template(template.read()).substitute(
            top=args.top,
            libraries=quoted_list(libraries),
            clocks=quoted_list(args.clock),
            constants="{" + ", ".join(constants) + "}",
            hints=quoted_list(hints),
            threads=args.threads,
            budget=args.budget,
        )
    with open(os.path.join(work, "job.yaml"), "w") as output:
        output.write(job)


def main():
    args = parse_arguments()
    if not args.clock:
        fail("no clock is named")

    # Work folder
    # The checker refuses paths through symbolic links and inputs in its own
    # folder, so the inputs go one folder below the real work folder.
    os.makedirs(args.work, exist_ok=True)
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    for name in ("job.yaml", "report.json", "eqcheck.log", "run.log"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    os.makedirs(inputs)

    libraries = [os.path.realpath(library) for library in args.lib]
    for library in libraries:
        if not os.path.isfile(library):
            fail(f"no library {library}")
    hints = []
    if args.hints and os.path.isdir(args.hints):
        hints = [os.path.realpath(args.hints)]
    elif args.hints:
        print(f"{args.top}: no synthesis stages at {args.hints}, the check runs without hints")

    reference = write_reference(args, inputs)

    # Netlist copy
    with open(args.netlist) as netlist:
        text = netlist.read()
    for port in args.scan_output:
        text = remove_output(text, args.top, port)
    # Taps, fill and decap cells have no pins and no function.
    text, dropped = drop_cells_without_pins(text)
    notes = [f"{port} taken off" for port in args.scan_output] + [f"{dropped} cells without pins dropped"]

    # Box inputs tied in both designs
    if args.tie_box_input:
        with open(reference + ".boxes") as boxes:
            boxes_text = boxes.read()
        with open(reference) as golden:
            reference_text = golden.read()
        for item in args.tie_box_input:
            box, _, pin = item.partition("/")
            width = box_input_width(boxes_text, box, pin)
            reference_text, golden_tied = tie_box_input(reference_text, box, pin, width)
            text, candidate_tied = tie_box_input(text, box, pin, width)
            if golden_tied == 0 or golden_tied != candidate_tied:
                fail(f"{box}/{pin} tied at {golden_tied} boxes of the RTL and {candidate_tied} of the netlist")
            notes.append(f"{box}/{pin} tied to 0 at {golden_tied} boxes in both designs")
        with open(reference, "w") as golden:
            golden.write(reference_text)

    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(text)
    print(f"{args.top}: netlist {os.path.realpath(args.netlist)}, " + ", ".join(notes))

    write_job(args, work, libraries, hints)


if __name__ == "__main__":
    main()
