#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write the shift bench's inputs."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][\w?]+|\d+|\S", re.S)
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")
CONSTANT = re.compile(r"^\d*'")


class TraceError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if not token.startswith(("//", "/*")):
            yield token


def read_ports(path):
    """Port directions of every module in a Verilog file, ANSI or not."""
    modules = {}
    name = None
    direction = None
    after_module = False
    for token in tokens(Path(path).read_text()):
        if token == "module":
            after_module = True
        elif after_module:
            name = token
            modules[name] = {}
            after_module = False
        elif token == "endmodule":
            name = None
        elif name is None:
            continue
        elif token in ("input", "output", "inout"):
            direction = token
        elif token in (";", ")"):
            direction = None
        elif direction and re.match(r"^[A-Za-z_]\w*$", token) and token not in (
                "wire", "logic", "reg", "signed", "var", "bit"):
            modules[name][token] = direction
    return modules


def base_name(master):
    match = FLAVOUR.match(master)
    return (match.group(1) + "R") if match else master


def cell_family(master):
    match = FLAVOUR.match(master)
    return match.group(1)[: -len("_ASAP7_75t_")] if match else master


def statements(text):
    """Statements of the one module of a flat netlist, as token lists."""
    current = []
    depth = 0
    inside = False
    seen = False
    for token in tokens(text):
        if token == "module":
            if seen:
                raise TraceError("the netlist holds more than one module, and only a flat one is traced")
            inside = seen = True
        elif token == "endmodule":
            inside = False
        elif inside:
            current.append(token)
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif token == ";" and depth == 0:
                yield current
                current = []


def net_text(parts):
    return "".join(parts)


def parse_netlist(path):
    ports = {}
    drivers = {}
    instances = {}
    header_done = False
    for statement in statements(Path(path).read_text()):
        keyword = statement[0]
        if not header_done:
            header_done = True
            continue
        if keyword in ("input", "output", "inout"):
            names = [t for t in statement[1:-1] if re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", t)]
            width = None
            if statement[1] == "[":
                close = statement.index("]")
                msb, lsb = int(statement[2]), int(statement[4])
                width = (msb, lsb)
                names = [t for t in statement[close + 1:-1] if t != ","]
            for name in names:
                ports[name] = (keyword, width)
            continue
        if keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        if keyword == "assign":
            equal = statement.index("=")
            target = net_text(statement[1:equal])
            source = net_text(statement[equal + 1:-1])
            drivers.setdefault(target, []).append(("assign", source))
            continue

        master = keyword
        position = 1
        if statement[position] == "#":
            depth = 0
            while True:
                position += 1
                if statement[position] == "(":
                    depth += 1
                elif statement[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            position += 1
        name = statement[position]
        body = statement[position + 2:-2]
        pins = {}
        index = 0
        while index < len(body):
            if body[index] == ".":
                pin = body[index + 1]
                depth = 0
                start = index + 3
                end = start
                while end < len(body):
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = net_text(body[start:end])
                index = end + 1
            else:
                index += 1
        instances[name] = (master, pins)
    return ports, drivers, instances


def port_bits(ports, direction):
    bits = set()
    for name, (kind, width) in ports.items():
        if kind != direction:
            continue
        if width is None:
            bits.add(name)
        else:
            low, high = sorted(width)
            bits.update(f"{name}[{bit}]" for bit in range(low, high + 1))
    return bits


def read_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit():
            chains[int(fields[0])] = (int(fields[1]), int(fields[2]))
    if not chains:
        raise TraceError(f"{path} lists no chains")
    return chains


def trace_chain(chain, drivers, instances, inputs):
    """Walk back from scan_out[chain] to scan_in[chain]."""
    net = f"scan_out[{chain}]"
    elements = []
    inverters = 0
    seen = set()
    while True:
        if net in seen:
            raise TraceError(f"runs in a loop through net {net}")
        seen.add(net)
        if net in inputs:
            if net != f"scan_in[{chain}]":
                raise TraceError(f"starts at port {net}")
            break
        if CONSTANT.match(net):
            raise TraceError(f"tied to {net} behind {len(elements)} cells")
        sources = drivers.get(net, [])
        if not sources:
            raise TraceError(f"net {net} has no driver")
        if len(sources) > 1:
            raise TraceError(f"net {net} has {len(sources)} drivers")
        source = sources[0]
        if source[0] == "assign":
            net = source[1]
            continue
        name, pin = source
        master, pins = instances[name]
        family = cell_family(master)
        if re.match(r"^(BUF|HB)", family) and pin == "Y":
            net = pins.get("A", "")
        elif re.match(r"^(INV|CKINV)", family) and pin == "Y":
            inverters += 1
            net = pins.get("A", "")
        elif family.startswith("SDF") and pin == "QN":
            elements.append((name, master, "flop"))
            net = pins.get("SI", "")
        elif re.match(r"^D[LH]Lx", family) and pin == "Q":
            elements.append((name, master, "lockup"))
            net = pins.get("D", "")
        else:
            raise TraceError(f"passes through {name} ({master}) pin {pin}")
        if net == "":
            raise TraceError(f"{name} has its input unconnected")
    elements.reverse()
    return elements, inverters


def write_cells(path, masters, defined, kit_ports):
    """Other flavours of a PDK cell run the RVT cell's model."""
    lines = ["// Generated by tests/scan/scan_chains.py for one netlist", ""]
    missing = []
    for master in sorted(masters - defined):
        twin = base_name(master)
        if twin == master or twin not in kit_ports:
            missing.append(master)
            continue
        cell_ports = list(kit_ports[twin])
        lines.append(f"module {master} ({', '.join(cell_ports)});")
        for port in cell_ports:
            lines.append(f"  {kit_ports[twin][port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in cell_ports)
        lines.append(f"  {twin} base ({connections});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))
    return missing


def master_directions(master, kit_ports, model_ports):
    if master in model_ports:
        return model_ports[master]
    return kit_ports.get(base_name(master), {})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the stitch")
    parser.add_argument("--out", required=True, help="folder for the package, cells and chain order")
    parser.add_argument("--kit", action="append", default=[], help="PDK cell model file, read for its ports")
    parser.add_argument("--model", action="append", default=[], help="own model file that the bench compiles")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("tiadc_scan_chains_pkg.sv", "cells.sv", "chain_order.txt"):
        (out / stale).unlink(missing_ok=True)

    # Cell ports
    kit_ports = {}
    for path in args.kit:
        for name, ports in read_ports(path).items():
            kit_ports[name] = ports
    model_ports = {}
    for path in args.model:
        model_ports.update(read_ports(path))

    ports, drivers, instances = parse_netlist(args.netlist)
    if "scan_in" not in ports or "scan_out" not in ports:
        raise TraceError(f"{args.netlist} has no scan_in or scan_out port")

    # Models for every cell
    masters = {master for master, _ in instances.values()}
    missing = write_cells(out / "cells.sv", masters, set(kit_ports) | set(model_ports), kit_ports)
    if missing:
        raise TraceError(f"no simulation model for {', '.join(missing)}")

    # Drivers of every net
    for name, (master, pins) in instances.items():
        directions = master_directions(master, kit_ports, model_ports)
        for pin, net in pins.items():
            if directions.get(pin) == "output" and net:
                drivers.setdefault(net, []).append((name, pin))
    inputs = port_bits(ports, "input")

    # Trace and compare with the report
    failures = 0
    report = read_report(args.report)
    chain_count = len([bit for bit in port_bits(ports, "output") if bit.startswith("scan_out[")])
    if len(report) != chain_count:
        print(f"SCAN TRACE the report lists {len(report)} chains and the netlist has {chain_count}")
        failures += 1
    results = []
    chained = {}
    for chain in range(chain_count):
        try:
            elements, inverters = trace_chain(chain, drivers, instances, inputs)
        except TraceError as error:
            print(f"SCAN TRACE chain {chain}: {error}")
            results.append((chain, 0, 0, 0, []))
            failures += 1
            continue
        flops = [e for e in elements if e[2] == "flop"]
        lockups = len(elements) - len(flops)
        for name, _, _ in flops:
            chained.setdefault(name, []).append(chain)
        inverts = (len(flops) + inverters) % 2
        results.append((chain, len(flops), lockups, inverts, elements))
        polarity = "inverting" if inverts else "non-inverting"
        line = (f"SCAN TRACE chain {chain}: flops {len(flops)}, lockups {lockups}, "
                f"inverters {inverters}, {polarity}")
        expected = report.get(chain)
        if expected is None:
            print(f"{line}; the report has no chain {chain}")
            failures += 1
        elif (len(flops), lockups) != expected:
            print(f"{line}; differs from the report (flops {expected[0]}, lockups {expected[1]})")
            failures += 1
        else:
            print(f"{line}; as reported")

    scan_flops = {name for name, (master, _) in instances.items() if cell_family(master).startswith("SDF")}
    unchained = sorted(scan_flops - set(chained))
    doubled = sorted(name for name, chains in chained.items() if len(chains) > 1)
    if unchained:
        print(f"SCAN TRACE scan flops on no chain: {len(unchained)}, first {unchained[0]}")
        failures += 1
    if doubled:
        print(f"SCAN TRACE scan flops on two chains: {len(doubled)}, first {doubled[0]}")
        failures += 1

    # Order of every chain from scan_in
    with open(out / "chain_order.txt", "w") as order:
        for chain, _, _, _, elements in results:
            for position, (name, master, kind) in enumerate(elements):
                order.write(f"{chain} {position} {kind} {master} {name}\n")

    lengths = ", ".join(str(r[1]) for r in results)
    inverts = ", ".join(str(r[3]) for r in results)
    lockups = ", ".join(str(r[2]) for r in results)
    (out / "tiadc_scan_chains_pkg.sv").write_text(
        "// Generated by tests/scan/scan_chains.py; a length of 0 marks a chain that could not be traced\n"
        "package tiadc_scan_chains_pkg;\n"
        f"  localparam int CHAIN_COUNT = {chain_count};\n"
        f"  localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n"
        f"  localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{inverts}}};\n"
        f"  localparam int CHAIN_LOCKUPS [CHAIN_COUNT] = '{{{lockups}}};\n"
        "endpackage\n")

    total = sum(r[1] for r in results)
    verdict = "FAIL" if failures else "PASS"
    print(f"SCAN TRACE {verdict}: {chain_count} chains, {total} of {len(scan_flops)} scan flops")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TraceError, OSError, ValueError, IndexError) as error:
        print(f"SCAN TRACE ERROR: {error}")
        sys.exit(2)
