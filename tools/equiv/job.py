#!/usr/bin/env python3
# ============================================================================
# job.py
# Job file of one equivalence check
# ============================================================================

import argparse


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--hints")
    parser.add_argument("--several-clocks", action="store_true")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("output")
    options = parser.parse_args()

    constants = ", ".join("%s: %s" % tuple(item.split("=")) for item in options.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % options.top,
        "verilog_design2_top: '%s'" % options.top,
        "liberty_files: " + quoted(options.lib),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: " + quoted(options.clock),
    ]
    # The control rule cannot stand with several clocks. Glitches and clock
    # crossings are then left to the timing constraints.
    if options.several_clocks:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {%s}" % constants)
    if options.hints:
        lines.append("hints: ['%s']" % options.hints)
    lines += [
        "threads: %d" % options.threads,
        "budget_wall_s: %d" % options.wall,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]

    with open(options.output, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
