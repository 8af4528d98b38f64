#!/usr/bin/env python3
"""Where the raw reset ports reach data logic in a gate netlist.

From each reset port the search walks forward through combinational cells,
with the mode's case analysis held as constants (by default func mode:
test_mode and scan_en at 0). An input pin passes the reset on when, with the
constants on the cell's other pins, some value of its free pins makes the
output follow it; each pin counts as a free variable of its own, as a
structural crossing search sees it, even where two pins share a net. The
walk stops at sequential cells and macros. A clear or set pin of a flop is
the reset's proper end; any other pin (data, scan data, enable, a macro
input) or an output port is data logic.

With --through-clears the walk goes on from the outputs of every flop whose
clear or set pin it reaches, because such an output changes at any time
against the flop's clock and whatever it reaches is reached untimed. The
data ends behind a clear are counted apart. --through names flops whose
data pin samples the reset and whose output resets other logic in turn
(the bus reset as its own clock samples it), and the walk goes on from their
outputs too.

For every port the report lists the cells at which the reset first meets
other logic (the first cell on each path that is not a buffer or an
inverter), with the cell's function, the nets on its pins and the number of
data ends behind it, and then the data ends by register group. The exit
status is 1 when a port reaches data ends that no --allow names, 2 when the
netlist or the libraries cannot be read completely.

usage: reset_reach.py --netlist V --liberty LIB [--liberty LIB ..]
                      --port P [--port P ..] [--const PORT=0|1 ..]
                      [--allow PORT:PATTERN ..] [--through-clears]
                      [--through PATTERN ..]
"""

import argparse
import fnmatch
import gzip
import itertools
import re
import sys
from collections import defaultdict

ASYNC_PINS = {"RESETN", "SETN", "RESET", "SET", "CLR", "PRE"}


class ReadError(Exception):
    pass


# Liberty
def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths, wanted):
    """Pins of the wanted cells: {cell: {"sequential": bool, "pins": {pin: (direction, function)}}}"""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end() - 1)
            sequential = bool(re.search(r"\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body))
            pins = {}
            for pin_match in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin_match.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin_match.group(1)] = (direction.group(1) if direction else "",
                                            function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ReadError("unbalanced braces in a Liberty group")


# Liberty functions
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[()!'*&+|^]|[01]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ReadError(f"function '{text}' has characters this reader does not know")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            node = ("not", parse_unary())
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise ReadError(f"function '{text}': missing ')'")
        elif peek() in ("0", "1"):
            node = ("const", int(take()))
        elif peek() is not None and re.match(r"[A-Za-z_]", peek()):
            node = ("pin", take())
        else:
            raise ReadError(f"function '{text}': unexpected '{peek()}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek() is not None:
        raise ReadError(f"function '{text}': '{peek()}' left over")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def function_pins(node, found=None):
    found = set() if found is None else found
    if node[0] == "pin":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            function_pins(child, found)
    return found


def settle(tree, constants):
    """Output constant (0, 1) or None, and the pins that the output can follow"""
    pins = sorted(function_pins(tree))
    free = [pin for pin in pins if pin not in constants]
    outputs = set()
    sensitive = set()
    for values in itertools.product((0, 1), repeat=len(free)):
        assignment = dict(constants)
        assignment.update(zip(free, values))
        result = evaluate(tree, assignment)
        outputs.add(result)
        for pin in free:
            flipped = dict(assignment)
            flipped[pin] = 1 - assignment[pin]
            if evaluate(tree, flipped) != result:
                sensitive.add(pin)
    constant = outputs.pop() if len(outputs) == 1 else None
    return constant, sensitive


# Netlist
def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ReadError(f"no module in {path}")
    body = module.group(3)
    ports = {}
    for direction, declaration in re.findall(r"^\s*(input|output|inout)\s+([^;]*);", body, re.M):
        declaration = re.sub(r"\[[^\]]*\]", " ", declaration)
        for name in re.split(r"[\s,]+", declaration.strip()):
            if name:
                ports[name] = direction
    instances = {}
    assigns = []
    statement = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S | re.M)
    for match in statement.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins):
            connections[pin] = net.strip()
        instances[name] = (cell, connections)
    for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", body, re.M):
        assigns.append((left.strip(), right.strip()))
    if not instances:
        raise ReadError(f"no cell instances read from {path}")
    headers = [cell for cell in re.findall(r"^\s*(\w+)\s+\S+\s*\(", body, re.M)
               if cell not in ("module", "input", "output", "inout", "wire", "assign", "reg")]
    if len(headers) != len(instances):
        raise ReadError(f"read {len(instances)} cell instances from {path}, which has {len(headers)}")
    return ports, instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--const", action="append", default=["test_mode=0", "scan_en=0"])
    parser.add_argument("--allow", action="append", default=[])
    parser.add_argument("--through-clears", action="store_true")
    parser.add_argument("--through", action="append", default=[])
    arguments = parser.parse_args()

    try:
        ports, instances, assigns = read_netlist(arguments.netlist)
        library = read_liberty(arguments.liberty, {cell for cell, _ in instances.values()})
    except (OSError, ReadError) as error:
        print(f"ERROR {error}")
        return 2

    missing = sorted({cell for cell, _ in instances.values()} - set(library))
    macros = set()
    for cell in missing:
        if cell.startswith("fakeram"):
            macros.add(cell)
        else:
            print(f"ERROR cell {cell} is in no Liberty file given")
            return 2

    # Loads of each net, and the functions of the combinational cells
    loads = defaultdict(list)
    drivers = {}
    trees = {}
    for name, (cell, connections) in instances.items():
        if cell in macros:
            for pin, net in connections.items():
                loads[net].append((name, pin))
            continue
        pins = library[cell]["pins"]
        for pin, net in connections.items():
            if pin not in pins:
                print(f"ERROR {name}: pin {pin} is not a pin of {cell}")
                return 2
            direction, function = pins[pin]
            if direction == "input":
                loads[net].append((name, pin))
            elif direction == "output":
                drivers[net] = (name, pin)
                if not library[cell]["sequential"]:
                    if function is None:
                        print(f"ERROR {cell}/{pin} has no function")
                        return 2
                    try:
                        trees[(cell, pin)] = parse_function(function)
                    except ReadError as error:
                        print(f"ERROR {cell}/{pin}: {error}")
                        return 2
    for left, right in assigns:
        loads[right].append(("assign", left))

    cache = {}

    def settle_cached(cell, pin, values):
        key = (cell, pin, tuple(sorted(values.items())))
        if key not in cache:
            cache[key] = settle(trees[(cell, pin)], values)
        return cache[key]

    # Constants through the netlist
    constants = {}
    for entry in arguments.const:
        port, value = entry.split("=")
        if port not in ports:
            print(f"ERROR constant on {port}, which is not a port")
            return 2
        constants[port] = int(value)
    def tie_value(net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return 1
        return constants.get(net)

    # A worklist from the constant nets and the tied pins
    work = list(constants)
    for name, (cell, connections) in instances.items():
        if any(net in ("1'b0", "1'h0", "1'b1", "1'h1") for net in connections.values()):
            work.append(("cell", name))
    while work:
        item = work.pop()
        if isinstance(item, tuple):
            names = [item[1]]
        else:
            names = [name for name, _ in loads.get(item, []) if name != "assign"]
            for left, right in assigns:
                if right == item and left not in constants:
                    constants[left] = constants[item]
                    work.append(left)
        for name in names:
            cell, connections = instances[name]
            if cell in macros or library[cell]["sequential"]:
                continue
            values = {pin: tie_value(net) for pin, net in connections.items() if tie_value(net) is not None}
            for pin, net in connections.items():
                if (cell, pin) in trees and net not in constants:
                    value, _ = settle_cached(cell, pin, values)
                    if value is not None:
                        constants[net] = value
                        work.append(net)

    def pin_constants(connections):
        return {pin: tie_value(net) for pin, net in connections.items() if tie_value(net) is not None}

    failed = False
    for port in arguments.port:
        if port not in ports:
            print(f"ERROR no port {port}")
            return 2
        allowed = [pattern.split(":", 1)[1] for pattern in arguments.allow if pattern.split(":", 1)[0] == port]
        # Walk: each item is a net with the first merging cell on its path
        reset_ends = []
        data_ends = defaultdict(list)
        cleared_ends = set()
        merges = {}
        seen = set()
        stack = [(port, None, False)]

        def sequential_outputs(name, merge):
            cell, connections = instances[name]
            for out_pin, out_net in connections.items():
                if library[cell]["pins"].get(out_pin, ("",))[0] == "output":
                    stack.append((out_net, merge, True))

        while stack:
            net, merge, cleared = stack.pop()
            if (net, merge, cleared) in seen:
                continue
            seen.add((net, merge, cleared))
            if net in constants:
                continue
            if net in ports and ports[net] == "output" and net != port:
                data_ends[merge].append(f"port {net}")
                if cleared:
                    cleared_ends.add(f"port {net}")
            for name, pin in loads.get(net, []):
                if name == "assign":
                    stack.append((pin, merge, cleared))
                    continue
                cell, connections = instances[name]
                if cell in macros:
                    data_ends[merge].append(f"{name}/{pin}")
                    if cleared:
                        cleared_ends.add(f"{name}/{pin}")
                    continue
                if library[cell]["sequential"]:
                    if pin in ASYNC_PINS:
                        reset_ends.append(f"{name}/{pin}")
                        if arguments.through_clears:
                            sequential_outputs(name, merge)
                        continue
                    if pin not in ("CLK", "CK"):
                        data_ends[merge].append(f"{name}/{pin}")
                    else:
                        data_ends[merge].append(f"{name}/{pin} (clock pin)")
                    if cleared:
                        cleared_ends.add(data_ends[merge][-1])
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.through):
                        sequential_outputs(name, merge)
                    continue
                values = pin_constants(connections)
                for out_pin, out_net in connections.items():
                    if (cell, out_pin) not in trees:
                        continue
                    _, sensitive = settle_cached(cell, out_pin, values)
                    if pin not in sensitive:
                        continue
                    next_merge = merge
                    if merge is None and not re.match(r"(BUF|INV|HB)", cell):
                        next_merge = name
                        if name not in merges:
                            terms = " ".join(f"{p}={connections[p]}" + (f"({values[p]})" if p in values else "")
                                             for p in sorted(connections) if library[cell]["pins"].get(p, ("",))[0] == "input")
                            merges[name] = (cell, pin, out_pin, instances[name][1][out_pin],
                                            library[cell]["pins"][out_pin][1], terms)
                    stack.append((out_net, next_merge, cleared))

        total = sum(len(ends) for ends in data_ends.values())
        unallowed = sorted({end for ends in data_ends.values() for end in ends
                            if not any(fnmatch.fnmatchcase(end.split("/")[0], pattern) for pattern in allowed)})
        print(f"== {port}: {len(set(reset_ends))} clear or set pins, {len(set(e for ends in data_ends.values() for e in ends))} data ends"
              + (f", {len(cleared_ends)} of them behind a clear" if arguments.through_clears else "")
              + (f", {len(unallowed)} not allowed" if unallowed else ""))
        for name in sorted(merges):
            cell, pin, out_pin, out_net, function, terms = merges[name]
            ends = sorted(set(data_ends.get(name, [])))
            print(f"  meets other logic at {name} ({cell}) pin {pin}: {out_pin} = {function}")
            print(f"    pins: {terms}; {len(ends)} data ends behind it")
        direct = sorted(set(data_ends.get(None, [])))
        if direct:
            print(f"  reaches {len(direct)} data ends through buffers and inverters alone")
        groups = defaultdict(int)
        for end in sorted(set(e for ends in data_ends.values() for e in ends)):
            key = re.sub(r"\\", "", end.split("/")[0])
            key = re.sub(r"(\[\d+\]|_\d+_|\$.*|_reg\b.*)+$", "", key)
            key = re.sub(r"\[\d+\]", "[*]", key)
            groups[key] += 1
        for key in sorted(groups):
            print(f"    ends {key}: {groups[key]}")
        for end in unallowed[:20]:
            print(f"  not allowed: {end}")
        if unallowed:
            failed = True
    print("RESET REACH " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
