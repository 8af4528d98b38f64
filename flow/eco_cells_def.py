#!/usr/bin/env python3
"""Copy a routed ECO DEF with only the macros and the cells that the ECO
added against its start DEF, and no nets or groups, for a picture."""

import re
import sys


def components(text):
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("eco cells: no COMPONENTS section")
    return re.findall(r"^\s*- (\S+) (\S+) .*?;\n", section.group(1), re.M | re.S), section


def main():
    start, eco, out = sys.argv[1:4]
    start_names = {name for name, master in components(open(start).read())[0]}
    text = open(eco).read()
    entries, section = components(text)
    keep = []
    added = 0
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?;\n", section.group(1), re.M | re.S):
        name, master = match.group(1), match.group(2)
        if master.startswith("fakeram"):
            keep.append(match.group(0))
        elif name not in start_names and not master.startswith("FILLER"):
            keep.append(match.group(0))
            added += 1
    if not added:
        sys.exit("eco cells: the ECO DEF adds no cell to its start")
    body = f"COMPONENTS {len(keep)} ;\n" + "".join(keep) + "END COMPONENTS"
    text = text[:section.start()] + body + text[section.end():]
    text = re.sub(r"^NETS \d+ ;\n.*?^END NETS\n", "", text, flags=re.M | re.S)
    text = re.sub(r"^SPECIALNETS \d+ ;\n.*?^END SPECIALNETS\n", "", text, flags=re.M | re.S)
    text = re.sub(r"^GROUPS \d+ ;\n.*?^END GROUPS\n", "", text, flags=re.M | re.S)
    open(out, "w").write(text)
    print(f"eco cells: {added} added cells and the macros in {out}")


if __name__ == "__main__":
    main()
