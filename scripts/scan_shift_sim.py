#!/usr/bin/env python3
"""Scan shift test of a stitched netlist in Verilator."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
PERIOD_NS = 10


def tool_variable(name):
    """A command from the make include that names the tools."""
    result = subprocess.run(["make", "-s", "-f", "tools/tools.mk", "--eval", f"show: ; @echo $({name})", "show"],
                            cwd=ROOT, capture_output=True, text=True, check=True)
    return result.stdout.strip()


def read_map(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        chain, position, kind, name, detail = (line.split("\t") + [""])[:5]
        chains.setdefault(int(chain), []).append((int(position), kind, name, detail))
    return {chain: [entry[1:] for entry in sorted(elements)] for chain, elements in chains.items()}


def verilog_name(name):
    """Hierarchical reference to an instance as the netlist writer names it."""
    name = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def expand(chain, scope, partition_maps, stack=()):
    """Flops and latches of a chain in shift order, partitions opened up."""
    elements = []
    for kind, name, detail in chain:
        if kind in ("flop", "latch"):
            elements.append((kind, scope + [name], detail))
        elif kind == "partition":
            cell, index = detail.split()
            if cell not in partition_maps:
                sys.exit(f"no chain map given for partition cell {cell} ({name})")
            if cell in stack:
                sys.exit(f"partition {cell} contains itself")
            inner = partition_maps[cell][int(index)]
            elements.extend(expand(inner, scope + [name], partition_maps, stack + (cell,)))
    return elements


def top_ports(netlist, top):
    text = netlist.read_text()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"module {top} not found in {netlist}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;", match.group(1), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)
    return ports


def copy_netlist(source, target):
    # The kit ships models for the regular threshold only, and the cells of
    # the other thresholds share their function.
    text = Path(source).read_text()
    text = re.sub(r"_ASAP7_75t_(?:SL|L)\b", "_ASAP7_75t_R", text)
    Path(target).write_text(text)


def write_bench(path, top, ports, clocks, holds, chain_count, cycles, peeks, scan_in, scan_out):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append("    localparam PERIOD = %d;" % PERIOD_NS)
    lines.append("")
    lines.append("    reg scan_clock = 1'b0;")
    lines.append(f"    reg [{chain_count - 1}:0] scan_data = '0;")
    lines.append(f"    wire [{chain_count - 1}:0] scan_result;")
    lines.append(f"    reg [{chain_count - 1}:0] stream [0:{2 * cycles - 1}];")
    lines.append("    integer cycle;")
    lines.append("    integer state_file;")
    lines.append("    integer out_file;")
    lines.append("")

    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name == scan_in:
            connections.append(f".{name}(scan_data)")
        elif name == scan_out:
            connections.append(f".{name}(scan_result)")
        elif direction != "input":
            connections.append(f".{name}()")
        elif name in clocks:
            connections.append(f".{name}({{{width}{{scan_clock}}}})")
        elif name in holds:
            connections.append(f".{name}({{{width}{{1'b{holds[name]}}}}})")
        else:
            connections.append(f".{name}({width}'d0)")
    lines.append(f"    {top} dut (")
    lines.append(",\n".join("        " + connection for connection in connections))
    lines.append("    );")
    lines.append("")

    # State of every element, in groups so that no task grows too large
    group = 2000
    for start in range(0, len(peeks), group):
        lines.append(f"    task automatic write_state_{start // group};")
        for reference in peeks[start:start + group]:
            lines.append(f'        $fwrite(state_file, "%b\\n", {reference});')
        lines.append("    endtask")
        lines.append("")

    lines.append("    task automatic shift;")
    lines.append("        #(PERIOD / 2) scan_clock = 1'b1;")
    lines.append("        #(PERIOD / 2) scan_clock = 1'b0;")
    lines.append("    endtask")
    lines.append("")
    lines.append("    initial begin")
    lines.append('        $readmemb("stream.mem", stream);')
    lines.append('        state_file = $fopen("state.txt", "w");')
    lines.append('        out_file = $fopen("scan_out.txt", "w");')
    lines.append("        #(PERIOD);")
    lines.append("")
    lines.append("        // Load")
    lines.append(f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("            scan_data = stream[cycle];")
    lines.append("            shift;")
    lines.append("        end")
    lines.append("")
    lines.append("        // Read back with the clock low, the latches open")
    lines.append("        #(PERIOD / 4);")
    for start in range(0, len(peeks), group):
        lines.append(f"        write_state_{start // group};")
    lines.append("")
    lines.append("        // Unload while the next pattern goes in")
    lines.append(f"        for (cycle = {cycles}; cycle < {2 * cycles}; cycle = cycle + 1) begin")
    lines.append("            scan_data = stream[cycle];")
    lines.append('            $fwrite(out_file, "%b\\n", scan_result);')
    lines.append("            shift;")
    lines.append("        end")
    lines.append("        $fclose(state_file);")
    lines.append("        $fclose(out_file);")
    lines.append('        $display("SCAN SHIFT DONE");')
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level under test")
    parser.add_argument("--map", required=True, help="its chain map")
    parser.add_argument("--top", required=True, help="module of the level under test")
    parser.add_argument("--partition", nargs=3, action="append", default=[],
                        metavar=("CELL", "NETLIST", "MAP"),
                        help="a partition's cell, stitched netlist and chain map")
    parser.add_argument("--model", action="append", default=[], help="further model sources, such as memories")
    parser.add_argument("--clock", action="append", default=[], help="port that carries the scan clock")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held during shift (default test_mode=1 and scan_en=1)")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--peek", choices=["all", "top", "none"], default="all",
                        help="elements read back after the load: all, this level's own, or none")
    parser.add_argument("--build", required=True, help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--verilate-option", action="append", default=[], help="further option for Verilator")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    verilate = shlex.split(os.environ.get("VERILATE") or tool_variable("SIM_VERILATE"))
    holds = dict(hold.split("=", 1) for hold in (args.hold or ["test_mode=1", "scan_en=1"]))
    if not args.clock:
        sys.exit("give at least one --clock")

    # Chains
    top_map = read_map(args.map)
    partition_maps = {cell: read_map(path) for cell, _, path in args.partition}
    chain_count = max(top_map) + 1
    if sorted(top_map) != list(range(chain_count)):
        sys.exit(f"chain map {args.map} skips a chain")
    chains = {}
    for index in range(chain_count):
        elements = top_map[index]
        if elements[0][0] != "port" or elements[-1][0] != "port":
            sys.exit(f"chain {index} does not run from a port to a port")
        chains[index] = expand(elements, [], partition_maps)
    lengths = {index: sum(1 for kind, _, _ in chains[index] if kind == "flop") for index in chains}
    cycles = max(lengths.values())

    # Stream: the load pattern, then the next one that pushes it out
    generator = random.Random(args.seed)
    stream = [[generator.getrandbits(1) for _ in range(2 * cycles)] for _ in range(chain_count)]
    with open(build / "stream.mem", "w") as handle:
        for cycle in range(2 * cycles):
            handle.write("".join(str(stream[index][cycle]) for index in reversed(range(chain_count))) + "\n")

    # After E edges the flop at place p of a chain holds the bit sent in
    # before edge E - p, inverted once for each flop it has passed.
    peeks = []
    expected = []
    for index in range(chain_count):
        place = 0
        value = None
        for kind, path, _ in chains[index]:
            if kind == "flop":
                place += 1
                value = stream[index][cycles - place] ^ (place & 1)
            if args.peek == "none" or (args.peek == "top" and len(path) > 1):
                continue
            if kind == "latch" and value is None:
                continue
            pin = "QN" if kind == "flop" else "Q"
            reference = "dut." + ".".join(verilog_name(part) for part in path) + "." + pin
            peeks.append(reference)
            expected.append((index, kind, "/".join(path).replace("\\", ""), value))

    # Sources
    copy_netlist(args.netlist, build / "netlist.v")
    sources = [build / "netlist.v"]
    for number, (cell, netlist, _) in enumerate(args.partition):
        target = build / f"partition_{number}_{cell}.v"
        copy_netlist(netlist, target)
        sources.append(target)
    sources += [Path(model).resolve() for model in args.model]
    sources += sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_*.v"))
    ports = top_ports(Path(args.netlist), args.top)
    for name in (args.scan_in, args.scan_out):
        if name not in ports or ports[name][1] != chain_count:
            sys.exit(f"port {name} of {args.top} is not {chain_count} bits wide")
    write_bench(build / "scan_shift_tb.sv", args.top, ports, set(args.clock), holds, chain_count, cycles,
                peeks, args.scan_in, args.scan_out)

    # Build
    start = time.time()
    command = verilate + ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                          "--x-assign", "unique", "--x-initial", "unique",
                          "--top-module", "scan_shift_tb", "-j", str(args.jobs)] + args.verilate_option + [
                          "--Mdir", str(build / "obj"), "-o", "scan_shift_tb",
                          str(build / "scan_shift_tb.sv")] + [str(source) for source in sources]
    with open(build / "build.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    build_seconds = time.time() - start
    binary = build / "obj" / "scan_shift_tb"
    if status != 0 or not binary.exists():
        print((build / "build.log").read_text()[-3000:])
        print(f"scan shift FAIL: the bench did not build (exit {status}, {build / 'build.log'})")
        return 1

    # Run
    start = time.time()
    for stale in ("state.txt", "scan_out.txt"):
        (build / stale).unlink(missing_ok=True)
    with open(build / "run.log", "w") as log:
        status = subprocess.run([str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                                cwd=build, stdout=log, stderr=subprocess.STDOUT).returncode
    run_seconds = time.time() - start
    if status != 0 or "SCAN SHIFT DONE" not in (build / "run.log").read_text():
        print(f"scan shift FAIL: the simulation stopped (exit {status}, {build / 'run.log'})")
        return 1

    # Compare
    # Every element must hold the bit that the map places there, and every
    # scan output must give back its chain's bits after the chain's length.
    failures = {index: [] for index in range(chain_count)}
    state = (build / "state.txt").read_text().split()
    if len(state) != len(expected):
        print(f"scan shift FAIL: {len(state)} states read back for {len(expected)} elements")
        return 1
    for (index, kind, name, value), seen in zip(expected, state):
        if seen != str(value):
            failures[index].append(f"{kind} {name} holds {seen}, not {value}")

    outputs = (build / "scan_out.txt").read_text().split()
    if len(outputs) != cycles:
        print(f"scan shift FAIL: {len(outputs)} output cycles for {cycles}")
        return 1
    for index in range(chain_count):
        length = lengths[index]
        wrong = 0
        first = None
        for offset, word in enumerate(outputs):
            seen = word[chain_count - 1 - index]
            edges = cycles + offset
            want = str(stream[index][edges - length] ^ (length & 1))
            if seen != want:
                wrong += 1
                if first is None:
                    first = offset
        if wrong:
            failures[index].append(f"{args.scan_out}[{index}] wrong in {wrong} of {cycles} cycles, first after "
                                   f"{cycles + first} edges")

    print(f"scan shift of {args.top}: {chain_count} chains, {len(expected)} elements read back, "
          f"build {build_seconds:.0f} s, run {run_seconds:.1f} s for {2 * cycles} cycles")
    passed = 0
    for index in range(chain_count):
        latches = sum(1 for kind, _, _ in chains[index] if kind == "latch")
        polarity = "inverts" if lengths[index] & 1 else "keeps its polarity"
        if failures[index]:
            print(f"  chain {index}: FAIL, {lengths[index]} flops, {latches} lockup latches")
            for failure in failures[index][:5]:
                print(f"      {failure}")
            if len(failures[index]) > 5:
                print(f"      and {len(failures[index]) - 5} more")
        else:
            passed += 1
            print(f"  chain {index}: pass, {lengths[index]} flops, {latches} lockup latches, {polarity}")
    print(f"chains: {passed} passed, {chain_count - passed} failed")
    return 0 if passed == chain_count else 1


if __name__ == "__main__":
    sys.exit(main())
