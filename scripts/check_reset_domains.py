#!/usr/bin/env python3
"""Checks that only a domain's own reset port reaches the asynchronous pins of its flops in a netlist."""

import argparse
import gzip
import json
import re
import sys

GROUP = re.compile(r"\s*(\w+)\s*\(([^)]*)\)")
ATTRIBUTE = re.compile(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
WORD = re.compile(r"[A-Za-z_]\w*")


class Undecided(Exception):
    pass


class Cell:
    def __init__(self):
        self.pins = {}
        self.clock_pins = set()
        self.async_pins = set()
        self.gate_clock_pin = None
        self.gate = False
        self.storage = False

    def kind(self):
        if self.gate:
            return "gate"
        if self.storage or self.clock_pins:
            return "clocked"
        outputs = [pin for pin in self.pins.values() if pin.get("direction") == "output"]
        if outputs and all("function" in pin for pin in outputs):
            return "logic"
        return "unknown"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                opened = line.count("{")
                if opened:
                    group = GROUP.match(line)
                    kind, name = (group.group(1), group.group(2).strip(' "')) if group else ("", "")
                    stack.append((kind, name))
                    stack.extend([("", "")] * (opened - 1))
                    if kind == "cell":
                        cell = cells[name] = Cell()
                    elif kind in ("pin", "bus") and len(stack) == 3 and cell is not None:
                        cell.pins[name] = {}

                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None and stack:
                    key, value = attribute.groups()
                    kind, name = stack[-1]
                    if kind == "cell" and key == "clock_gating_integrated_cell":
                        cell.gate = True
                    elif kind in ("pin", "bus") and len(stack) == 3:
                        cell.pins[name][key] = value.strip()
                        if key == "clock" and value.strip() == "true":
                            cell.clock_pins.add(name)
                        if key == "clock_gate_clock_pin" and value.strip() == "true":
                            cell.gate_clock_pin = name
                    elif kind in ("ff", "latch", "ff_bank", "latch_bank"):
                        cell.storage = True
                        if key in ("clocked_on", "clocked_on_also", "enable", "enable_also"):
                            cell.clock_pins.update(WORD.findall(value))
                        elif key in ("clear", "preset"):
                            cell.async_pins.update(WORD.findall(value))

                for _ in range(line.count("}")):
                    if stack:
                        kind, _name = stack.pop()
                        if kind == "cell":
                            cell = None
    return cells


class Netlist:
    def __init__(self, design, top, cells, black_boxes):
        if top not in design.get("modules", {}):
            raise Undecided(f"no module {top} in the netlist")
        module = design["modules"][top]
        self.cells = cells
        self.instances = module.get("cells", {})
        self.port_bits = {}
        self.drivers = {}
        self.unsure = {}
        self.problems = []
        self.net_names = {}
        for name, net in sorted(module.get("netnames", {}).items(), key=lambda item: item[0].startswith("_")):
            for index, bit in enumerate(net["bits"]):
                self.net_names.setdefault(bit, name if len(net["bits"]) == 1 else f"{name}[{index}]")

        # Ports
        for name, port in module.get("ports", {}).items():
            bits = port["bits"]
            offset = port.get("offset", 0)
            names = [name] if len(bits) == 1 else [f"{name}[{offset + index}]" for index in range(len(bits))]
            self.port_bits[name] = list(zip(names, bits))
            for bit_name, bit in zip(names, bits):
                if port["direction"] == "input":
                    self.add_driver(bit, ("port", bit_name))
                elif port["direction"] == "inout":
                    self.unsure.setdefault(bit, f"port {name}")

        # Cell outputs
        for instance, body in self.instances.items():
            directions = body.get("port_directions", {})
            known = body["type"] in cells or body["type"] in black_boxes
            if not known:
                self.problems.append(f"FAIL  {instance}  -  cell type {body['type']} is in no library")
            for pin, bits in body.get("connections", {}).items():
                for bit in bits:
                    if pin not in directions or directions[pin] == "inout" or not known:
                        self.unsure.setdefault(bit, instance)
                    elif directions[pin] == "output":
                        self.add_driver(bit, ("cell", instance, pin))

    def add_driver(self, bit, driver):
        if bit in self.drivers and self.drivers[bit] != driver:
            self.problems.append(f"FAIL  net {self.net_name(bit)}  -  driven by both {self.drivers[bit][1]} and {driver[1]}")
        self.drivers.setdefault(bit, driver)

    def net_name(self, bit):
        return self.net_names.get(bit, str(bit))

    def driver(self, bit):
        if bit in self.drivers:
            return self.drivers[bit]
        if bit in self.unsure:
            raise Undecided(f"net {self.net_name(bit)} may be driven by {self.unsure[bit]}, whose direction is unknown")
        raise Undecided(f"net {self.net_name(bit)} has no driver")

    def cell_of(self, instance):
        body = self.instances[instance]
        if body["type"] not in self.cells:
            raise Undecided(f"{instance} is a black box of type {body['type']}")
        return self.cells[body["type"]], body


class Checker:
    def __init__(self, netlist, domains, shift_clocks):
        self.netlist = netlist
        self.domains = domains
        self.shift_clocks = shift_clocks
        self.clock_cache = {}

    def domain(self, instance):
        cell, body = self.netlist.cell_of(instance)
        pins = [cell.gate_clock_pin] if cell.gate else sorted(cell.clock_pins)
        reached = set()
        for pin in pins:
            for bit in body["connections"].get(pin, []):
                reached |= self.clock_roots(bit)
        roots = reached & set(self.domains)
        if reached and not roots:
            raise Undecided(f"clock of {instance} reaches only the shift clock {', '.join(sorted(reached))}")
        if not roots:
            raise Undecided(f"clock of {instance} reaches no functional clock port")
        if len(roots) > 1:
            raise Undecided(f"clock of {instance} reaches {', '.join(sorted(roots))}")
        return roots.pop()

    # Clock path back to the ports
    # Every input of a logic cell is followed, so that a mux reaches both of its
    # clocks. Its select and any other data port end the walk without a root,
    # while the output of a register on a clock path cannot be resolved.
    def clock_roots(self, bit, seen=None):
        if bit in self.clock_cache:
            return self.clock_cache[bit]
        if isinstance(bit, str):
            raise Undecided(f"clock pin tied to constant {bit}")
        seen = seen if seen is not None else set()
        if bit in seen:
            return set()
        seen.add(bit)

        driver = self.netlist.driver(bit)
        if driver[0] == "port":
            name = driver[1]
            roots = {name} if name in self.domains or name in self.shift_clocks else set()
        else:
            instance = driver[1]
            cell, body = self.netlist.cell_of(instance)
            kind = cell.kind()
            if kind == "gate":
                pins = [cell.gate_clock_pin]
            elif kind == "logic":
                pins = [pin for pin, direction in body["port_directions"].items() if direction == "input"]
            else:
                raise Undecided(f"clock path reaches the output of {instance} ({body['type']})")
            roots = set()
            for pin in pins:
                for source in body["connections"].get(pin, []):
                    roots |= self.clock_roots(source, seen)
        self.clock_cache[bit] = roots
        return roots

    # Asynchronous pin back to ports and register outputs
    def reset_sources(self, bit):
        sources = set()
        pending = [bit]
        seen = set()
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in ("0", "1"):
                continue
            if isinstance(bit, str):
                raise Undecided(f"asynchronous path reaches constant {bit}")
            driver = self.netlist.driver(bit)
            if driver[0] == "port":
                sources.add(("port", driver[1]))
                continue
            instance = driver[1]
            cell, body = self.netlist.cell_of(instance)
            kind = cell.kind()
            if kind in ("clocked", "gate"):
                sources.add(("register", instance))
            elif kind == "logic":
                for pin, direction in body["port_directions"].items():
                    if direction == "input":
                        pending.extend(body["connections"].get(pin, []))
            else:
                raise Undecided(f"asynchronous path reaches {instance} ({body['type']}), which is neither logic nor a register")
        return sources

    def foreign_sources(self, instance, domain):
        cell, body = self.netlist.cell_of(instance)
        foreign = set()
        for pin in sorted(cell.async_pins):
            bits = body["connections"].get(pin)
            if not bits:
                raise Undecided(f"asynchronous pin {pin} is not connected")
            for bit in bits:
                for kind, name in self.reset_sources(bit):
                    if kind == "port" and name != self.domains[domain]:
                        foreign.add(f"port {name}")
                    elif kind == "register":
                        source_domain = self.domain(name)
                        if source_domain != domain:
                            foreign.add(f"{name} ({source_domain})")
        return foreign


def parse_domains(netlist, pairs, shift_clocks):
    domains = {}
    for pair in pairs:
        clock, _, reset = pair.partition("=")
        if clock not in netlist.port_bits or reset not in netlist.port_bits:
            raise Undecided(f"domain {pair}: no such port")
        clock_bits = netlist.port_bits[clock]
        reset_bits = netlist.port_bits[reset]
        if len(clock_bits) != len(reset_bits):
            raise Undecided(f"domain {pair}: the ports differ in width")
        for (clock_name, _), (reset_name, _) in zip(clock_bits, reset_bits):
            domains[clock_name] = reset_name
    for clock in shift_clocks:
        if clock not in netlist.port_bits:
            raise Undecided(f"shift clock {clock}: no such port")
    return domains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--json", required=True, help="netlist as JSON, library cells with pin directions")
    parser.add_argument("--top", required=True, help="module to check")
    parser.add_argument("--lib", nargs="+", action="extend", required=True, help="Liberty files of the cells")
    parser.add_argument("--domain", action="append", default=[], metavar="CLOCK=RESET",
                        help="functional clock port and its own reset port, bit by bit for buses")
    parser.add_argument("--shift-clock", action="append", default=[], help="clock port of shift mode alone")
    parser.add_argument("--black-box", action="append", default=[], help="cell type that is not entered")
    parser.add_argument("--source", help="netlist that the JSON was written from, for the report")
    parser.add_argument("--report", help="report file")
    options = parser.parse_args()

    lines = []
    status = 0
    try:
        with open(options.json) as handle:
            design = json.load(handle)
        cells = read_liberty(options.lib)
        netlist = Netlist(design, options.top, cells, set(options.black_box))
        domains = parse_domains(netlist, options.domain, options.shift_clock)
    except (OSError, ValueError, KeyError, Undecided) as error:
        lines.append(f"FAIL  resets {options.top}: input not read: {error}")
        status = 2
    else:
        checker = Checker(netlist, domains, set(options.shift_clock))
        lines.extend(netlist.problems)
        flops = [name for name, body in netlist.instances.items()
                 if body["type"] in cells and cells[body["type"]].async_pins]
        counts = {}
        failed = 0
        for instance in sorted(flops):
            domain = "-"
            try:
                domain = checker.domain(instance)
                counts[domain] = counts.get(domain, 0) + 1
                foreign = checker.foreign_sources(instance, domain)
            except Undecided as error:
                lines.append(f"FAIL  {instance}  {domain}  undecided: {error}")
                failed += 1
                continue
            if foreign:
                lines.append(f"FAIL  {instance}  {domain}  {', '.join(sorted(foreign))}")
                failed += 1

        boxes = sum(1 for body in netlist.instances.values() if body["type"] in options.black_box)
        per_domain = ", ".join(f"{domain} {count}" for domain, count in sorted(counts.items()))
        verdict = "FAIL" if failed or netlist.problems else "pass"
        status = 1 if verdict == "FAIL" else 0
        lines.append(f"{verdict}  resets {options.top}: {len(flops)} flops with asynchronous pins, {failed} fail, "
                     f"{len(netlist.problems)} netlist faults, {boxes} black boxes not entered; "
                     f"per domain {per_domain or 'none'}; source {options.source or options.json}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
