#!/usr/bin/env python3
"""Count the hold buffers of a routed DEF against a limit."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: hold_buffers.py DEF LIMIT")
    def_file, limit = sys.argv[1], int(sys.argv[2])
    text = open(def_file).read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL  no COMPONENTS section in {def_file}")
    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        sys.exit(f"FAIL  read {len(components)} components, the DEF declares {section.group(1)}")

    # Hold repair names its cells hold<N>: buffers, or delay cells where
    # the flow lets it use them
    masters = {}
    for name, master in components:
        if re.fullmatch(r"hold\d+", name):
            if not re.match(r"(BUF|HB)", master):
                sys.exit(f"FAIL  {name} is a {master}, neither a buffer nor a delay cell")
            masters[master] = masters.get(master, 0) + 1
    count = sum(masters.values())
    for master in sorted(masters):
        print(f"INFO  {master}: {masters[master]}")
    verdict = "PASS" if count <= limit else "FAIL"
    print(f"{verdict}  hold buffers {count} of {len(components)} cells, limit {limit}")
    sys.exit(0 if count <= limit else 1)


if __name__ == "__main__":
    main()
