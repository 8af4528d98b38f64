#!/usr/bin/env python3
"""Tables of hold buffers and hold misses from the four runs of hold_breakdown.tcl."""

import argparse
import collections
import pathlib
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SESSIONS = [(mode, corner) for mode in MODES for corner in CORNERS]


def read_session(path):
    buffers = {}
    missed = {}
    served = {}
    buffered = {}
    removed = None
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line:
            continue
        fields = line.split("\t")
        kind = fields[0]
        if kind == "buffer":
            buffers[fields[1]] = (fields[2], fields[3].split() if len(fields) > 3 else [])
        elif kind == "removed":
            removed = int(fields[1])
        elif kind == "endpoint":
            missed[fields[1]] = (float(fields[2]), fields[3], fields[4])
        elif kind in ("served", "buffered"):
            pins = served if kind == "served" else buffered
            if fields[2] == "untimed":
                pins[fields[1]] = None
            else:
                pins[fields[1]] = (float(fields[2]), fields[3], fields[4], fields[5])
        else:
            raise ValueError(f"{path}: unknown line {line!r}")
    if removed is None or removed != len(buffers):
        raise ValueError(f"{path}: {len(buffers)} buffers listed, removal line says {removed}")
    return buffers, missed, served, buffered


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path, help="folder with MODE_CORNER.tsv for each mode and corner")
    args = parser.parse_args()

    sessions = {}
    for mode, corner in SESSIONS:
        path = args.folder / f"{mode}_{corner}.tsv"
        if not path.exists():
            sys.exit(f"missing {path}")
        sessions[mode, corner] = read_session(path)

    buffers = sessions[SESSIONS[0]][0]
    for key, (other, *_) in sessions.items():
        if other != buffers:
            sys.exit(f"{key}: the hold buffers differ from those of {SESSIONS[0]}")

    # Endpoints missing hold without the buffers
    print(f"Hold buffers found by name and removed: {len(buffers)}\n")
    rows = []
    for key in SESSIONS:
        missed = sessions[key][1]
        slacks = [slack for slack, _, _ in missed.values()]
        rows.append([*key, len(missed), f"{min(slacks):.1f}" if slacks else "--",
                     f"{sum(slacks):.0f}" if slacks else "0"])
    print(table(["Mode", "Corner", "Endpoints", "WNS (ps)", "TNS (ps)"], rows))
    print()

    pairs = collections.Counter()
    pair_sessions = collections.defaultdict(set)
    for key in SESSIONS:
        for slack, launch, capture in sessions[key][1].values():
            pairs[launch, capture, key] += 1
            pair_sessions[launch, capture].add(key)
    rows = []
    for launch, capture in sorted(pair_sessions):
        rows.append([f"{launch} to {capture}"] + [pairs[launch, capture, key] or "" for key in SESSIONS])
    print(table(["Launch to capture tree"] + [f"{mode} {corner}" for mode, corner in SESSIONS], rows))
    print()

    # Each buffer by the worst slack, in each session, of the pins it serves
    need = {}
    tree_pair = {}
    for name, (master, pins) in buffers.items():
        worst = {}
        for key in SESSIONS:
            served = sessions[key][2]
            slacks = [served[pin][0] for pin in pins if served.get(pin)]
            worst[key] = min(slacks) if slacks else None
        need[name] = worst
        # Trees of the path through the worst pin, taken from the session where it is worst
        best = None
        for key in SESSIONS:
            served = sessions[key][2]
            for pin in pins:
                entry = served.get(pin)
                if entry and (best is None or entry[0] < best[0]):
                    best = entry
        tree_pair[name] = f"{best[1]} to {best[2]}" if best else "untimed"

    def needed_in(name, keys):
        return any(need[name][key] is not None and need[name][key] < 0 for key in keys)

    by_mode = collections.Counter()
    by_corner = collections.Counter()
    for name in buffers:
        func = needed_in(name, [("func", corner) for corner in CORNERS])
        shift = needed_in(name, [("shift", corner) for corner in CORNERS])
        by_mode[{(True, True): "both modes", (True, False): "func only",
                 (False, True): "shift only", (False, False): "neither"}[func, shift]] += 1
        slow = needed_in(name, [(mode, "slow") for mode in MODES])
        fast = needed_in(name, [(mode, "fast") for mode in MODES])
        by_corner[{(True, True): "both corners", (True, False): "slow only",
                   (False, True): "fast only", (False, False): "neither"}[slow, fast]] += 1
    print(table(["Buffers needed in", "Buffers"],
                [[label, by_mode[label]] for label in ("func only", "shift only", "both modes", "neither")]))
    print()
    print(table(["Buffers needed at", "Buffers"],
                [[label, by_corner[label]] for label in ("fast only", "slow only", "both corners", "neither")]))
    print()

    rows = collections.defaultdict(collections.Counter)
    for name in buffers:
        pair = tree_pair[name]
        func = needed_in(name, [("func", corner) for corner in CORNERS])
        shift = needed_in(name, [("shift", corner) for corner in CORNERS])
        column = "func" if func else "shift" if shift else "neither"
        rows[pair][column] += 1
    print(table(["Launch to capture tree", "Needed in func", "Shift only", "Neither", "All"],
                [[pair, counts["func"], counts["shift"], counts["neither"], sum(counts.values())]
                 for pair, counts in sorted(rows.items(), key=lambda item: -sum(item[1].values()))]))


if __name__ == "__main__":
    main()
