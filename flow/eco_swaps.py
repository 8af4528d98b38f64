#!/usr/bin/env python3
"""ECO, first step of a cell swap: which cells of the routed layout give way
to the cells that the patched sources instantiate, written as a Tcl file for
the ECO stage.

For each kept cell of the patched netlist (instance names matching --kept),
every input is followed back through buffers, delay cells and inverters to
its root: a port, or an output pin of a register or another cell, with the
number of inversions on the way. In the routed netlist of the release before,
the cell that takes its place is the one gate that reads the same register
root, whose inputs all come from the kept cell's roots, and whose output is
the same function of those roots (found by truth table). The kept cell then
takes that gate's output net, and each of its inputs the net among the
gate's inputs that carries its root at the same polarity. Anything else
(no such gate, several, an output of the other polarity, a root at the wrong
polarity) stops with a message, so that the ECO is never planned on a guess.

usage: eco_swaps.py --patched V --routed V --liberty LIB.. --kept PATTERN --prefix P > eco_swaps.tcl
"""

import argparse
import fnmatch
import itertools
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from reset_reach import ReadError, evaluate, parse_function, read_liberty, read_netlist  # noqa: E402

PASS_THROUGH = ("BUF", "HB", "INV")


class Netlist:
    def __init__(self, path, liberty_paths):
        self.ports, self.instances, assigns = read_netlist(path)
        for left, _ in assigns:
            if self.ports.get(left.split("[")[0]) != "output":
                raise ReadError(f"{path} assigns {left}, which is no output port")
        self.library = read_liberty(liberty_paths, {cell for cell, _ in self.instances.values()})
        self.driver = {}
        self.loads = {}
        for name, (cell, connections) in self.instances.items():
            pins = self.library.get(cell, {"pins": {}})["pins"]
            for pin, net in connections.items():
                direction = pins.get(pin, ("input", None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def sequential(self, name):
        cell = self.cell(name)
        return cell not in self.library or self.library[cell]["sequential"]

    def root(self, net):
        """(root, inversions) of a net: a port, a tie value or a driving pin"""
        inversions = 0
        for _ in range(1000):
            if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
                return (f"const {net[-1]}", inversions)
            if net in self.ports:
                return (f"port {net}", inversions)
            if net not in self.driver:
                raise ReadError(f"net {net} has no driver")
            name, pin = self.driver[net]
            cell = self.cell(name)
            if self.sequential(name) or not cell.startswith(PASS_THROUGH):
                return (f"pin {name}/{pin}", inversions)
            if cell.startswith("INV"):
                inversions += 1
            net = self.instances[name][1]["A"]
        raise ReadError(f"no root behind {net}")

    def function(self, name, out_pin):
        cell, connections = self.instances[name]
        text = self.library[cell]["pins"][out_pin][1]
        if text is None:
            raise ReadError(f"{cell}/{out_pin} has no function")
        tree = parse_function(text)
        inputs = {}
        for pin, net in connections.items():
            if self.library[cell]["pins"].get(pin, ("",))[0] == "input":
                inputs[pin] = self.root(net)
        return tree, inputs


def truth_table(tree, inputs, roots):
    """Output of a cell for every assignment of the roots, or None if an
    input comes from another root"""
    if any(root not in roots for root, _ in inputs.values()):
        return None
    table = []
    for values in itertools.product((0, 1), repeat=len(roots)):
        assignment = dict(zip(roots, values))
        pins = {pin: assignment[root] ^ (inversions & 1) for pin, (root, inversions) in inputs.items()}
        table.append(evaluate(tree, pins))
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--kept", required=True)
    arguments = parser.parse_args()

    try:
        patched = Netlist(arguments.patched, arguments.liberty)
        routed = Netlist(arguments.routed, arguments.liberty)
    except (OSError, ReadError) as error:
        sys.exit(f"eco swaps: {error}")

    kept = sorted(name for name in patched.instances if fnmatch.fnmatchcase(name.lstrip("\\"), arguments.kept))
    if not kept:
        sys.exit(f"eco swaps: no cell of {arguments.patched} matches {arguments.kept}")

    swaps = []
    for name in kept:
        cell, connections = patched.instances[name]
        out_pins = [pin for pin, (direction, _) in patched.library[cell]["pins"].items() if direction == "output"]
        if len(out_pins) != 1:
            sys.exit(f"eco swaps: {name} is a {cell} with {len(out_pins)} outputs")
        out_pin = out_pins[0]
        tree, inputs = patched.function(name, out_pin)
        tied = sorted(pin for pin, (root, _) in inputs.items() if root.startswith("const"))
        if tied:
            sys.exit(f"eco swaps: {name} has tied inputs ({', '.join(tied)}), which this step does not place")
        roots = sorted({root for root, _ in inputs.values() if not root.startswith("const")})
        registers = [root for root in roots if root.startswith("pin ") and patched.sequential(root[4:].split("/")[0])]
        if not registers:
            sys.exit(f"eco swaps: {name} reads no register, so its place in the layout cannot be found")
        target = truth_table(tree, inputs, roots)

        # Gates of the routed netlist that read the register root
        register, register_pin = registers[0][4:].rsplit("/", 1)
        routed_register = next((inst for inst in routed.instances if inst.lstrip("\\") == register.lstrip("\\")), None)
        if routed_register is None:
            sys.exit(f"eco swaps: register {register} is not in {arguments.routed}")
        start_net = routed.instances[routed_register][1][register_pin]
        frontier = [start_net]
        candidates = set()
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, _ in routed.loads.get(net, []):
                load_cell = routed.cell(load)
                if routed.sequential(load):
                    continue
                if load_cell.startswith(PASS_THROUGH):
                    frontier.append(routed.instances[load][1]["Y"])
                else:
                    candidates.add(load)
        matches = []
        for candidate in sorted(candidates):
            candidate_cell, candidate_pins = routed.instances[candidate]
            outputs = [pin for pin, (direction, _) in routed.library[candidate_cell]["pins"].items()
                       if direction == "output" and pin in candidate_pins]
            if len(outputs) != 1:
                continue
            candidate_tree, candidate_inputs = routed.function(candidate, outputs[0])
            table = truth_table(candidate_tree, candidate_inputs, roots)
            if table == target:
                matches.append((candidate, outputs[0], candidate_inputs, "same"))
            elif table is not None and table == [1 - value for value in target]:
                matches.append((candidate, outputs[0], candidate_inputs, "inverted"))
        if len(matches) != 1:
            found = ", ".join(match[0] for match in matches) or "none"
            sys.exit(f"eco swaps: {len(matches)} gates of the layout compute {name}'s function ({found})")
        old, old_out, old_inputs, polarity = matches[0]
        if polarity != "same":
            sys.exit(f"eco swaps: {old} gives the complement of {name}")

        # Nets for the kept cell's pins
        old_connections = routed.instances[old][1]
        pins = []
        for pin in sorted(inputs):
            root, inversions = inputs[pin]
            nets = sorted({old_connections[old_pin] for old_pin, (old_root, old_inversions) in old_inputs.items()
                           if old_root == root and old_inversions % 2 == inversions % 2})
            if not nets:
                sys.exit(f"eco swaps: no input of {old} carries {root} at the polarity that {name}/{pin} needs")
            pins += [pin, nets[0]]
        pins += [out_pin, old_connections[old_out]]
        swaps.append((old.lstrip("\\"), routed.cell(old), name.lstrip("\\"), cell, pins,
                      sorted(set(old_connections.values()) - set(pins[1::2]))))

    print(f"# Cell swaps of the ECO, written by flow/eco_swaps.py from {arguments.patched}")
    print("# and {}".format(arguments.routed))
    print("# old cell, its master, kept cell, its master, pins and nets, nets that lose the old cell")
    print("set eco_swaps {")
    for old, old_cell, new, new_cell, pins, released in swaps:
        print("  {" + " ".join(tcl_word(word) for word in (old, old_cell, new, new_cell)) + " {"
              + " ".join(tcl_word(word) for word in pins) + "} {" + " ".join(tcl_word(word) for word in released) + "}}")
    print("}")
    nets = {net for swap in swaps for net in swap[4][1::2]} | {net for swap in swaps for net in swap[5]}
    print(f"eco swaps: {len(swaps)} cells, {len(nets)} nets on their pins", file=sys.stderr)


def tcl_word(word):
    if any(character in word for character in " {}[]$\\\";"):
        return "{" + word + "}"
    return word


if __name__ == "__main__":
    main()
