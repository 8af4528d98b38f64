#!/usr/bin/env python3
"""Write an eqcheck job that proves a netlist against gatesyn's reference."""

import argparse
import sys

# Findings of the reference under which an x of the RTL may take any value
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True, help="reference Verilog from gatesyn ref, or a gate netlist")
    parser.add_argument("--candidate", required=True, help="gate netlist")
    parser.add_argument("--boxes", required=True, help="ports of the black boxes (reference.v.boxes)")
    parser.add_argument("--findings", help="findings of the reference; x findings make golden_x dont_care")
    parser.add_argument("--gate-golden", action="store_true", help="the golden is a gate netlist, not a reference")
    parser.add_argument("--hints", action="append", default=[], help="stages or hints folder")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--paired", action="store_true",
                        help="compare register by register in one sweep that lists every point that differs")
    parser.add_argument("--report", help="JSON report")
    args = parser.parse_args()

    golden_x = "free"
    if args.findings:
        with open(args.findings) as findings:
            kinds = {line.split()[0] for line in findings if line.strip() and not line.startswith("#")}
        if kinds & X_FINDINGS:
            golden_x = "dont_care"
            print(f"note: the reference has {sorted(kinds & X_FINDINGS)}, so golden_x is dont_care",
                  file=sys.stderr)

    lines = [
        "input_paths:",
        f"  - {quoted([args.golden, args.boxes])}",
        f"  - {quoted([args.candidate, args.boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "registers: paired" if args.paired else "mode: replace",
        f"golden_x: {golden_x}",
        f"coarse_cells: {'false' if args.gate_golden else 'true'}",
        f"clock: {quoted(args.clock)}",
    ]
    # Several clocks: the pulse guard can't judge crossings, and crossings are
    # sign-off's own check.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.constant:
        pairs = (entry.split("=") for entry in args.constant)
        lines.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in pairs) + "}")
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    if args.paired:
        lines.append("search: points")
    if args.report:
        lines.append(f"report_json: {args.report}")
    lines.append(f"threads: {args.threads}")
    lines.append(f"budget_wall_s: {args.budget}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
