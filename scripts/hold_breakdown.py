#!/usr/bin/env python3
"""Tables of hold buffers and hold misses from the four runs of hold_breakdown.tcl."""

import argparse
import collections
import fnmatch
import pathlib
import statistics
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SESSIONS = [(mode, corner) for mode in MODES for corner in CORNERS]

# Masters that hold repair may use: buffers and the library's delay cells
HOLD_MASTERS = ("BUF*", "HB*")

# Classes of the ends that hold buffers serve
# Synchronizer stages by their names: every synchronizer register of the
# design is a stage<N>_q under an instance or a register name holding "sync"
# (u_*_sync.sync_stage<N>_q, u_*rst_sync*.stage<N>_q, u_*.u_reset_sync.stage<N>_q,
# u_ahb.u_core_rst_seen.sync_stage<N>_q). The scan input of such a register is
# counted with the scan inputs.
SYNC_PATTERNS = ("*sync*stage[0-9]_q*",)
FLOP_MASTERS = ("SDF*", "DFF*")
LATCH_MASTERS = ("DLL*",)
CLASSES = ("SRAM input", "flop D", "flop SI", "lockup latch", "synchronizer stage", "output port", "other")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def end_class(end, kind, master):
    """Class of a timing end from its name, its kind (port, macro, cell) and its master."""
    if kind == "port":
        return "output port"
    instance, _, pin = end.rpartition("/")
    if kind == "macro":
        return "SRAM input" if master.startswith("fakeram") else "other"
    if matches(master, LATCH_MASTERS):
        return "lockup latch"
    flop = matches(master, FLOP_MASTERS)
    if flop and pin == "SI":
        return "flop SI"
    if matches(instance, SYNC_PATTERNS):
        return "synchronizer stage"
    if flop and pin == "D":
        return "flop D"
    return "other"


class Unparsed(Exception):
    pass


def read_session(path):
    buffers = {}
    missed = {}
    served = {}
    buffered = {}
    removed = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line:
            continue
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "buffer" and len(fields) in (3, 4):
                if not matches(fields[2], HOLD_MASTERS):
                    raise Unparsed(f"{fields[1]} is a {fields[2]}, not a buffer or a delay cell")
                buffers[fields[1]] = (fields[2], fields[3].split() if len(fields) > 3 else [])
            elif kind == "removed" and len(fields) == 2:
                removed = int(fields[1])
            elif kind == "endpoint" and len(fields) == 8:
                missed[fields[1]] = (float(fields[2]), fields[3], fields[4], end_class(fields[1], fields[6], fields[7]))
            elif kind in ("served", "buffered") and len(fields) == 3 and fields[2] == "untimed":
                (served if kind == "served" else buffered)[fields[1]] = None
            elif kind in ("served", "buffered") and len(fields) == 8:
                (served if kind == "served" else buffered)[fields[1]] = (
                    float(fields[2]), fields[3], fields[4], fields[5], end_class(fields[5], fields[6], fields[7]))
            else:
                raise Unparsed("unparsed line")
        except (Unparsed, ValueError) as error:
            raise Unparsed(f"{path} line {number}: {error}: {line!r}") from None
    if removed is None or removed != len(buffers):
        raise Unparsed(f"{path}: {len(buffers)} buffers listed, removal line says {removed}")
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
        try:
            sessions[mode, corner] = read_session(path)
        except Unparsed as error:
            sys.exit(str(error))

    buffers = sessions[SESSIONS[0]][0]
    for key, (other, *_) in sessions.items():
        if other != buffers:
            sys.exit(f"{key}: the hold buffers differ from those of {SESSIONS[0]}")
    if not buffers:
        sys.exit("no hold buffers listed")

    # Endpoints missing hold without the buffers
    masters = collections.Counter(master for master, _ in buffers.values())
    print(f"Hold buffers (hold<N>) found by name and removed: {len(buffers)} exactly, "
          + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) + "\n")
    rows = []
    for key in SESSIONS:
        missed = sessions[key][1]
        slacks = [slack for slack, *_ in missed.values()]
        rows.append([*key, len(missed), f"{min(slacks):.1f}" if slacks else "--",
                     f"{sum(slacks):.0f}" if slacks else "0"])
    print(table(["Mode", "Corner", "Endpoints", "WNS (ps)", "TNS (ps)"], rows))
    print()

    pairs = collections.Counter()
    pair_sessions = collections.defaultdict(set)
    for key in SESSIONS:
        for slack, launch, capture, _ in sessions[key][1].values():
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
    end_of = {}
    end_pin = {}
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
        end_of[name] = best[4] if best else "untimed"
        end_pin[name] = best[3] if best else None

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
    print()

    # By the class of the end: the ends missing hold without the buffers, in
    # each session and in any, and the buffers by the end of the worst path
    # through the pins they serve
    classes = [label for label in CLASSES] + sorted({end_of[name] for name in buffers} - set(CLASSES))
    missed_by = collections.defaultdict(collections.Counter)
    missed_any = collections.defaultdict(set)
    for key in SESSIONS:
        for end, (_, _, _, label) in sessions[key][1].items():
            missed_by[label][key] += 1
            missed_any[label].add(end)
    classes += sorted(set(missed_by) - set(classes))
    print(table(["End class, missing hold"] + [f"{mode} {corner}" for mode, corner in SESSIONS] + ["Any"],
                [[label] + [missed_by[label][key] for key in SESSIONS] + [len(missed_any[label])] for label in classes]
                + [["all"] + [sum(missed_by[label][key] for label in classes) for key in SESSIONS]
                   + [sum(len(missed_any[label]) for label in classes)]]))
    print()

    # Hold slack in hand at the buffered ends, with the buffers: the worst
    # over the four sessions of each end that a buffer's worst path reaches
    in_hand = {}
    for key in SESSIONS:
        for entry in sessions[key][3].values():
            if entry:
                slack, _, _, end, label = entry
                if end not in in_hand or slack < in_hand[end][0]:
                    in_hand[end] = (slack, label)
    mode_column = {}
    for name in buffers:
        func = needed_in(name, [("func", corner) for corner in CORNERS])
        shift = needed_in(name, [("shift", corner) for corner in CORNERS])
        mode_column[name] = {(True, True): "both", (True, False): "func", (False, True): "shift",
                             (False, False): "neither"}[func, shift]
    by_class = collections.defaultdict(collections.Counter)
    for name in buffers:
        by_class[end_of[name]][mode_column[name]] += 1
    rows = []
    for label in classes:
        counts = by_class[label]
        slacks = [slack for slack, end_label in in_hand.values() if end_label == label]
        rows.append([label, sum(counts.values()), f"{100 * sum(counts.values()) / len(buffers):.1f}",
                     len(slacks), f"{statistics.median(slacks):.1f}" if slacks else "--",
                     f"{min(slacks):.1f}" if slacks else "--"])
    rows.append(["all", len(buffers), "100.0", len(in_hand),
                 f"{statistics.median(s for s, _ in in_hand.values()):.1f}" if in_hand else "--",
                 f"{min(s for s, _ in in_hand.values()):.1f}" if in_hand else "--"])
    print(table(["End class", "Buffers", "Share (%)", "Buffered ends", "Median slack (ps)", "Worst slack (ps)"], rows))
    print()
    print(table(["End class", "Both modes", "Shift only", "Func only", "Neither", "All"],
                [[label, by_class[label]["both"], by_class[label]["shift"], by_class[label]["func"],
                  by_class[label]["neither"], sum(by_class[label].values())] for label in classes]
                + [["all"] + [sum(by_class[label][column] for label in classes)
                              for column in ("both", "shift", "func", "neither")] + [len(buffers)]]))
    print()

    # The buffers by the pin of the end they serve (bus bits together)
    pins = collections.Counter()
    for name in buffers:
        if end_pin[name]:
            pin = end_pin[name].rpartition("/")[2] if "/" in end_pin[name] else "port"
            pins[end_of[name], pin.split("[")[0]] += 1
    print(table(["End class", "End pin", "Buffers"],
                [[label, pin, count] for (label, pin), count in sorted(pins.items(), key=lambda item: -item[1])]))
    print()

    # Buffers at ends that meet hold without them, by the worst slack that
    # those ends keep without them, against the flow's repair margins
    bands = (("under 5 ps", 0, 5), ("5 to 10 ps", 5, 10), ("10 ps and more", 10, float("inf")))
    rows = []
    for label in classes:
        slacks = [min(value for value in need[name].values() if value is not None)
                  for name in buffers if end_of[name] == label and mode_column[name] == "neither"]
        rows.append([label] + [sum(low <= slack < high for slack in slacks) for _, low, high in bands] + [len(slacks)])
    rows.append(["all"] + [sum(row[column] for row in rows) for column in range(1, len(bands) + 2)])
    print(table(["End class, buffers not needed"] + [band for band, _, _ in bands] + ["All"], rows))


if __name__ == "__main__":
    main()
