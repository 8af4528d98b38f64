#!/usr/bin/env python3
"""Copy a netlist with one scan fault, for the shift simulation's self-test."""

import argparse
import re
import sys
from pathlib import Path

# Chain and position of the faulty flop, well inside the chain
FAULT_CHAIN = {"swapped": 2, "reconnected": 4, "scan_enable": 5}
FAULT_POSITION = 600


def read_order(path, chain):
    flops = []
    for line in Path(path).read_text().splitlines():
        fields = line.split(maxsplit=4)
        if int(fields[0]) == chain and fields[2] == "flop":
            flops.append(fields[4])
    return flops


def find_instance(text, name):
    match = re.search(r"\s" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
    if match is None:
        sys.exit(f"instance {name} not found")
    return match


def pin_net(body, pin):
    match = re.search(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)", body)
    if match is None:
        sys.exit(f"pin {pin} not found in {body[:80]}")
    return match.group(1)


def set_pin(text, name, pin, net):
    match = find_instance(text, name)
    body = re.sub(r"\." + pin + r"\s*\(\s*[^()]*?\s*\)", lambda _: f".{pin}({net})", match.group(1), count=1)
    return text[:match.start(1)] + body + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True, help="chain order written by scan_chains.py")
    parser.add_argument("--fault", required=True, choices=sorted(FAULT_CHAIN))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    flops = read_order(args.order, FAULT_CHAIN[args.fault])
    if len(flops) < FAULT_POSITION + 2:
        sys.exit(f"chain {FAULT_CHAIN[args.fault]} has only {len(flops)} flops")
    first, second = flops[FAULT_POSITION], flops[FAULT_POSITION + 1]
    first_body = find_instance(text, first).group(1)

    # Two neighbours exchange their scan inputs, which leaves the first in a loop of its own
    if args.fault == "swapped":
        second_si = pin_net(find_instance(text, second).group(1), "SI")
        text = set_pin(text, second, "SI", pin_net(first_body, "SI"))
        text = set_pin(text, first, "SI", second_si)

    # The scan input comes from the flop's own functional input
    elif args.fault == "reconnected":
        text = set_pin(text, first, "SI", pin_net(first_body, "D"))

    # The flop never shifts
    elif args.fault == "scan_enable":
        text = set_pin(text, first, "SE", "1'b0")

    Path(args.out).write_text(text)
    print(f"{args.fault}: {first} in chain {FAULT_CHAIN[args.fault]}")


if __name__ == "__main__":
    main()
