#!/usr/bin/env python3
"""Registers that a patch changes, from eqcheck's register-by-register compare.

golden: copies the old netlist and adds each register that only the new one
has, with its inputs tied low and its outputs open, so that every register
has a partner and the compare runs register by register.
candidate: copies the new netlist and adds each register that only the old
one has, in the same way, for a patch that removes registers.
A register that synthesis maps to another kind of flop keeps its name up to
the "$_" suffix, which names the kind. Such a register of the old netlist
takes its new name in the golden copy, so that the two are compared as one,
as the ECO renames its cell in the layout.
changed: lists the registers of the points that the sweep finds to differ,
one a line, then the output ports that differ as port:NAME, and fails unless
every point was decided.
"""

import argparse
import json
import re
import sys

REGISTER = re.compile(r"^\s+((?:DFF|SDF)\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\((.*?)\);", re.M | re.S)


def registers(text):
    return {match.group(2): (match.group(1), match.group(3)) for match in REGISTER.finditer(text)}


def stem(name):
    return re.sub(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$", "", name)


def renames(old, new):
    old_registers = registers(old)
    new_registers = registers(new)
    old_only = [name for name in old_registers if name not in new_registers]
    new_only = [name for name in new_registers if name not in old_registers]
    new_stems = {}
    for name in new_only:
        new_stems.setdefault(stem(name), []).append(name)
    old_stems = {}
    for name in old_only:
        old_stems.setdefault(stem(name), []).append(name)
    result = {}
    for key, names in old_stems.items():
        if len(names) == 1 and len(new_stems.get(key, [])) == 1 and key != names[0]:
            result[names[0]] = new_stems[key][0]
    return result


def partnered(base, other, label, skip):
    base_registers = registers(base)
    added = []
    for name, (master, body) in sorted(registers(other).items()):
        if name in base_registers or name in skip:
            continue
        pins = []
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)", body):
            if pin in ("Q", "QN"):
                pins.append(f".{pin}()")
            elif pin == "CLK":
                pins.append(f".CLK({net})")
            else:
                pins.append(f".{pin}(1'b0)")
        added.append(f"  {master} {name} ({', '.join(pins)});\n")
    end = base.rindex("endmodule")
    sys.stdout.write(base[:end] + "".join(added) + base[end:])
    print(f"eco registers: {len(added)} registers only in the {label} netlist", file=sys.stderr)


def golden(args):
    old = open(args.old).read()
    new = open(args.new).read()
    mapping = renames(old, new)
    for old_name, new_name in mapping.items():
        old = re.sub(r"(?m)^(\s+(?:DFF|SDF)\w+\s+)" + re.escape(old_name) + r"(\s+\()",
                     lambda match: match.group(1) + new_name + match.group(2), old)
    print(f"eco registers: {len(mapping)} registers renamed to their new kind", file=sys.stderr)
    partnered(old, new, "new", set())


def candidate(args):
    old = open(args.old).read()
    new = open(args.new).read()
    partnered(new, old, "old", set(renames(old, new)))


def changed(args):
    kept = {name.lstrip("\\") for name in registers(open(args.new).read())} if args.new else None
    report = json.load(open(args.report))
    reasons = report.get("reasons") or [{}]
    reason = reasons[0]
    counts = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", reason.get("detail", ""))
    if report.get("exit_code") != 2 or reason.get("code") != "points-left" or not counts:
        sys.exit(f"eco registers: the sweep ended with exit {report.get('exit_code')} ({report.get('verdict')}, "
                 f"{reason.get('code')}), not with a list of the points that differ")
    differing, undecided = int(counts.group(1)), int(counts.group(2))
    points = [entry.split(" ", 1)[1] for entry in reason.get("objects", []) if entry.startswith("differs ")]
    if undecided or differing == 0 or len(points) != differing or reason.get("objects_count") != differing:
        sys.exit(f"eco registers: {differing} points differ, {undecided} undecided, {len(points)} listed")
    outputs = set()
    if args.new:
        outputs = set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", open(args.new).read(), re.M))
    names = set()
    ports = set()
    for point in points:
        register, _, _ = point.rpartition(":")
        if register:
            names.add(register)
        elif point.split("[")[0] in outputs:
            ports.add(point)
        else:
            sys.exit(f"eco registers: compare point {point} is neither a register's nor an output port")
    removed = sorted(name for name in names if kept is not None and name not in kept)
    for name in sorted(names):
        if name not in removed:
            print(name)
    for port in sorted(ports):
        print(f"port:{port}")
    print(f"eco registers: {len(names) - len(removed)} changed, {len(removed)} removed, {len(ports)} output ports, "
          f"{differing} points differ", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("golden")
    command.add_argument("--old", required=True)
    command.add_argument("--new", required=True)
    command.set_defaults(run=golden)
    command = commands.add_parser("candidate")
    command.add_argument("--old", required=True)
    command.add_argument("--new", required=True)
    command.set_defaults(run=candidate)
    command = commands.add_parser("changed")
    command.add_argument("--report", required=True)
    command.add_argument("--new")
    command.set_defaults(run=changed)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
