#!/usr/bin/env python3
"""Copy a flat gate netlist from stdin with output ports turned into wires.

eqcheck compares every output, and scan outputs that the RTL ties low must be
taken off the netlist as well as off the reference.
"""

import re
import sys


def main():
    names = sys.argv[1:]
    if not names:
        sys.exit("usage: remove_output.py PORT.. < netlist.v > copy.v")
    text = sys.stdin.read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("remove_output.py: no module header found")
    for name in names:
        ports = [port.strip() for port in header.group(1).split(",")]
        if name not in ports:
            sys.exit(f"remove_output.py: {name} is not a port of the top")
        ports.remove(name)
        text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
        pattern = re.escape(name)
        text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + pattern + r"\s*;",
                              lambda match: "wire" + match.group(1) + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"remove_output.py: no output declaration of {name}")
        header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
