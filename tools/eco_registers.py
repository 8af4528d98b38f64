#!/usr/bin/env python3
"""Registers that a patch changes, from eqcheck's register-by-register compare.

golden: copies the old netlist and adds each register that only the new one
has, with its inputs tied low and its outputs open, so that every register
has a partner and the compare runs register by register.
changed: lists the registers of the points that the sweep finds to differ,
one a line, and fails unless every point was decided.
"""

import argparse
import json
import re
import sys

REGISTER = re.compile(r"^\s+((?:DFF|SDF)\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\((.*?)\);", re.M | re.S)


def registers(text):
    return {match.group(2): (match.group(1), match.group(3)) for match in REGISTER.finditer(text)}


def golden(args):
    old = open(args.old).read()
    new = open(args.new).read()
    old_registers = registers(old)
    added = []
    for name, (master, body) in sorted(registers(new).items()):
        if name in old_registers:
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
    end = old.rindex("endmodule")
    sys.stdout.write(old[:end] + "".join(added) + old[end:])
    print(f"eco registers: {len(added)} registers only in the new netlist", file=sys.stderr)


def changed(args):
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
    names = set()
    for point in points:
        register, _, _ = point.rpartition(":")
        if not register:
            sys.exit(f"eco registers: compare point {point} is not a register's")
        names.add(register)
    for name in sorted(names):
        print(name)
    print(f"eco registers: {len(names)} changed, {differing} points differ", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("golden")
    command.add_argument("--old", required=True)
    command.add_argument("--new", required=True)
    command.set_defaults(run=golden)
    command = commands.add_parser("changed")
    command.add_argument("--report", required=True)
    command.set_defaults(run=changed)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
