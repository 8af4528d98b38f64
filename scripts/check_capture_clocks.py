#!/usr/bin/env python3
"""Hold an ECO layout's lane capture flops and their clock trees to the start."""

import argparse
import re
import sys

CAPTURE = re.compile(r"^u_lane[0-3]\.(rise|fall)_q\\\[\d+\\\]")
CAPTURE_PER_LANE = 26
CLOCK_OUTPUTS = ("Y", "GCLK")
CLOCK_INPUTS = ("A", "CLK")


def read_def(path):
    """Components (master and place) and nets (pins and routing) of a DEF."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                statement = []
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if not text.startswith("- "):
                continue
            fields = text.split()
            if section == "components":
                components[fields[1]] = (fields[2], " ".join(fields[3:]))
            else:
                head, _, routing = text.partition(" + ")
                pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
                nets[fields[1]] = (pins, routing)
    if not components or not nets:
        raise SystemExit(f"capture clocks: no components or nets read from {path}")
    return components, nets


def clock_cells(components, nets):
    """Capture flops, the cells of their clock paths and the nets between."""
    pin_net = {}
    for name, (pins, _) in nets.items():
        for pin in pins:
            pin_net[pin] = name
    flops = sorted(name for name in components if CAPTURE.match(name))
    lanes = {}
    for flop in flops:
        lanes[flop[6]] = lanes.get(flop[6], 0) + 1
    if len(flops) != 4 * CAPTURE_PER_LANE or any(count != CAPTURE_PER_LANE for count in lanes.values()):
        raise SystemExit(f"capture clocks: {len(flops)} capture flops found, expected {CAPTURE_PER_LANE} in each of 4 lanes")
    cells = set(flops)
    clock_nets = set()
    for flop in flops:
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                raise SystemExit(f"capture clocks: clock path of {flop} is open")
            clock_nets.add(net)
            drivers = [(inst, pin) for inst, pin in nets[net][0] if inst != "PIN" and pin in CLOCK_OUTPUTS]
            if not drivers:
                break
            driver = drivers[0][0]
            cells.add(driver)
            inputs = [pin_net.get((driver, pin)) for pin in CLOCK_INPUTS if (driver, pin) in pin_net]
            net = inputs[0] if inputs else None
        else:
            raise SystemExit(f"capture clocks: clock path of {flop} has no end")
    return flops, cells, clock_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the layout that the ECO started from")
    parser.add_argument("eco", help="DEF of the ECO layout")
    parser.add_argument("--wires", action="store_true",
                        help="compare the clock nets' wires too, not only their pins")
    args = parser.parse_args()
    label = "CAPTURE CLOCK WIRES" if args.wires else "CAPTURE CLOCKS"

    start_components, start_nets = read_def(args.start)
    eco_components, eco_nets = read_def(args.eco)
    flops, cells, clock_nets = clock_cells(start_components, start_nets)
    misses = []
    for cell in sorted(cells):
        if eco_components.get(cell) != start_components[cell]:
            misses.append(f"cell {cell}: {start_components[cell]} -> {eco_components.get(cell)}")
    for net in sorted(clock_nets):
        if eco_nets.get(net) is None:
            misses.append(f"net {net}: gone")
        elif eco_nets[net][0] != start_nets[net][0]:
            misses.append(f"net {net}: pins changed")
        elif args.wires and eco_nets[net][1] != start_nets[net][1]:
            misses.append(f"net {net}: wires changed")
    for miss in misses[:20]:
        print(f"{label} FAIL {miss}")
    status = "FAIL" if misses else "PASS"
    print(f"{label} {status}: {len(flops)} capture flops, {len(cells) - len(flops)} clock cells and "
          f"{len(clock_nets)} clock nets compared, {len(misses)} changed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
