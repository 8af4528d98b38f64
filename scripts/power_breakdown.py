#!/usr/bin/env python3
"""Power of a routed design by group and by kind, from sign-off's power check.

Reads, from a sign-off output folder, report.json (the power check's figures),
power/instances.tsv (each instance's internal, switching and leakage power)
and power/clocks.log (the GROUP lines by which sign-off told the clock network
and the registers), and from the sign-off configuration the power that
power.macro_mw adds to each macro. The hold buffers (hold<N>) are taken out of
the combinational logic. The groups and kinds must add up to sign-off's own
figures within 1%, or the script stops.
"""

import argparse
import json
import pathlib
import re
import sys
import tomllib

TOLERANCE = 0.01
HOLD_NAME = re.compile(r"hold[0-9]+")
HOLD_MASTERS = ("BUF", "HB")
KINDS = ("switching", "internal", "leakage")
# Sign-off's groups, as report.json names them, and the rows of the table
GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
ROWS = (("clock", "clock network"), ("sequential", "registers"), ("combinational", "combinational logic"),
        ("hold", "hold buffers"), ("macro", "SRAM macros"), ("pad", "pads"))
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Stop(Exception):
    pass


def read_config(path, seen=()):
    """The configuration with its includes, as far as macros and power.macro_mw go."""
    if path.resolve() in seen:
        raise Stop(f"{path} includes itself")
    try:
        config = tomllib.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Stop(f"{path}: {error}") from None
    macro_mw = dict(config.get("power", {}).get("macro_mw", {}))
    macros = {entry["name"] for entry in config.get("macro", [])}
    included = config.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        more_mw, more_macros = read_config(pathlib.Path(other), (*seen, path.resolve()))
        if more_mw.keys() & macro_mw.keys():
            raise Stop(f"{path}: power.macro_mw set twice for {sorted(more_mw.keys() & macro_mw.keys())}")
        macro_mw |= more_mw
        macros |= more_macros
    return macro_mw, macros


def read_report(path):
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Stop(f"{path}: {error}") from None
    check = report.get("checks", {}).get("power")
    if not check:
        raise Stop(f"{path}: no power check")
    if check.get("status") != "pass":
        raise Stop(f"{path}: the power check did not pass ({check.get('status')})")
    figures = {}
    for name in ["power_mw"] + [f"{part}_power_mw" for part in KINDS + GROUPS]:
        entry = check.get("figures", {}).get(name)
        if not isinstance(entry, dict) or not isinstance(entry.get("value"), (int, float)):
            raise Stop(f"{path}: no figure {name}")
        figures[name] = float(entry["value"])
    return report, figures


def read_instances(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Stop(str(error)) from None
    if not lines or lines[0].split("\t") != HEADER:
        raise Stop(f"{path} line 1: not the header {' '.join(HEADER)}")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError(f"{len(fields)} fields")
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError as error:
            raise Stop(f"{path} line {number}: unparsed ({error}): {line!r}") from None
        # The timer keeps single precision: the parts add up to 1e-7 of the total
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise Stop(f"{path} line {number}: the parts do not add up to the total: {line!r}")
        if fields[0] in instances:
            raise Stop(f"{path} line {number}: {fields[0]} listed twice")
        instances[fields[0]] = (fields[1], {"internal": internal, "switching": switching, "leakage": leakage})
    if not instances:
        raise Stop(f"{path}: no instances")
    return instances


def read_groups(path, instances):
    """Sign-off's groups: registers, then the clock network, which overrides them."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Stop(str(error)) from None
    if "SCRIPT FINISHED" not in lines:
        raise Stop(f"{path}: the session did not finish")
    group_of = {}
    for line in lines:
        if line.startswith("GROUP"):
            match = re.fullmatch(r"GROUP (sequential|clock) (\S+)", line)
            if not match:
                raise Stop(f"{path}: unparsed line {line!r}")
            if match[2] not in instances:
                raise Stop(f"{path}: {match[2]} is not in instances.tsv")
            group_of[match[2]] = match[1]
    if not group_of:
        raise Stop(f"{path}: no GROUP lines")
    return group_of


def near(value, reference):
    return abs(value - reference) <= TOLERANCE * abs(reference) + 1e-9


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def breakdown(folder, config_path):
    report, figures = read_report(folder / "report.json")
    config_name = tomllib.loads(config_path.read_text()).get("name", config_path.stem) if config_path.exists() else None
    if config_name is None:
        raise Stop(f"no file {config_path}")
    if report.get("name") != config_name:
        raise Stop(f"{folder / 'report.json'} is the run of {report.get('name')}, not of {config_path}")
    macro_mw, macros = read_config(config_path)
    instances = read_instances(folder / "power" / "instances.tsv")
    group_of = read_groups(folder / "power" / "clocks.log", instances)

    # Power in mW of each row by kind, with what power.macro_mw adds to each
    # macro as a kind of its own: sign-off adds it to the total, not to a kind
    power = {key: dict.fromkeys(KINDS + ("macro_mw",), 0.0) for key, _ in ROWS}
    counts = dict.fromkeys(power, 0)
    macro_masters = macros | macro_mw.keys()
    seen_masters = set()
    for name, (cell, parts) in instances.items():
        if cell in macro_masters:
            group = "macro"
            seen_masters.add(cell)
        else:
            group = group_of.get(name, "combinational")
        if HOLD_NAME.fullmatch(name):
            if not cell.startswith(HOLD_MASTERS):
                raise Stop(f"{name} is a {cell}, not a buffer or a delay cell")
            if group != "combinational":
                raise Stop(f"{name} is in sign-off's group {group}, not in the combinational logic")
            group = "hold"
        for kind in KINDS:
            power[group][kind] += parts[kind] * 1e3
        power[group]["macro_mw"] += macro_mw.get(cell, 0.0)
        counts[group] += 1
    if missing := sorted(macro_mw.keys() - seen_masters):
        raise Stop(f"power.macro_mw names {missing}, which no instance is")

    # Against sign-off's figures
    total = sum(sum(row.values()) for row in power.values())
    faults = []
    if not near(total, figures["power_mw"]):
        faults.append(f"the instances add up to {total:.4f} mW, sign-off's total is {figures['power_mw']:.4f} mW")
    for kind in KINDS:
        value = sum(row[kind] for row in power.values())
        if not near(value, figures[f"{kind}_power_mw"]):
            faults.append(f"{kind} power adds up to {value:.4f} mW, sign-off has {figures[f'{kind}_power_mw']:.4f} mW")
    for group in GROUPS:
        value = sum(power[group].values()) + (sum(power["hold"].values()) if group == "combinational" else 0.0)
        if not near(value, figures[f"{group}_power_mw"]):
            faults.append(f"{group} power adds up to {value:.4f} mW, sign-off has {figures[f'{group}_power_mw']:.4f} mW")
    if faults:
        raise Stop("; ".join(faults))

    power_check = report["checks"]["power"]
    run = next((item["text"] for item in power_check.get("items", []) if item.get("name") == "total"), "")
    print(f"Power of {report.get('name')} ({folder}): {run}")
    idle = sum(1 for _, parts in instances.values() if not any(parts.values()))
    print(f"{len(instances)} instances, {idle} of them (fill and taps among them) with no power; "
          f"sign-off's figures met within {TOLERANCE:.0%}\n")
    rows = []
    for key, label in ROWS:
        row = power[key]
        group_total = sum(row.values())
        rows.append([label, counts[key]] + [f"{row[kind]:.3f}" for kind in KINDS]
                    + [f"{row['macro_mw']:.3f}", f"{group_total:.3f}", f"{100 * group_total / total:.1f}"])
    rows.append(["total", len(instances)] + [f"{sum(row[kind] for row in power.values()):.3f}" for kind in KINDS]
                + [f"{sum(row['macro_mw'] for row in power.values()):.3f}", f"{total:.3f}", "100.0"])
    print(table(["Group", "Instances", "Switching (mW)", "Internal (mW)", "Leakage (mW)",
                 "power.macro_mw (mW)", "Total (mW)", "Share (%)"], rows))
    print()
    print("power.macro_mw: " + ", ".join(f"{value} mW on each {master}" for master, value in sorted(macro_mw.items()))
          + "; sign-off adds it to the total and to the macros' group, not to a kind")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", type=pathlib.Path, help="sign-off output folder of a run with the power check")
    parser.add_argument("--config", type=pathlib.Path, required=True, help="the sign-off configuration of that run")
    args = parser.parse_args()
    try:
        breakdown(args.folder, args.config)
    except Stop as error:
        sys.exit(f"POWER BREAKDOWN FAIL: {error}")


if __name__ == "__main__":
    main()
