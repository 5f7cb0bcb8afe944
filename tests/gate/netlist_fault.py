#!/usr/bin/env python3
# ============================================================================
# netlist_fault.py
# Copy of a netlist with one scan or reset fault
# ============================================================================

import argparse
import re
import sys


def plain(name):
    return name.strip().lstrip("\\").strip()


def instances(text):
    return re.finditer(r"^ (\S+) (\\\S+ |\S+) +\((.*?)\);", text, re.M | re.S)


def find_register(text, register):
    """The flop whose Q pin drives the net named after the register."""
    found = []
    for match in instances(text):
        pins = dict((pin, plain(net)) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        if "SCD" in pins and pins.get("Q") == register:
            found.append(match)
    if len(found) != 1:
        sys.exit(f"{len(found)} flops drive {register}, one is needed")
    return found[0]


def retie(text, match, pin, value):
    body = match.group(3)
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", body)
    if count != 1:
        sys.exit(f"{plain(match.group(2))} has no pin {pin}")
    start, end = match.span(3)
    print(f"{plain(match.group(2))}: {pin} tied to {value}")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut-scan", metavar="REGISTER", help="tie the scan input of the register low")
    fault.add_argument("--drop-reset", metavar="REGISTER", help="tie the reset of the register high")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if args.cut_scan:
        text = retie(text, find_register(text, args.cut_scan), "SCD", "1'b0")
    else:
        text = retie(text, find_register(text, args.drop_reset), "RESET_B", "1'b1")
    with open(args.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
