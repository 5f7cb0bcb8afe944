#!/usr/bin/env python3
# ============================================================================
# scan_off.py
# Netlist copy with the scan connections taken off
# ============================================================================

import argparse
import re
import sys

DECLARATIONS = ("wire", "input", "output", "inout", "assign", "module")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\([^;]*?\);\n", re.M)


# Header and declaration
def remove_outputs(text, ports):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("ports not in the header: " + " ".join(missing))
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;"
        text, count = re.subn(declaration, r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if count != 1:
            sys.exit("no output declaration for " + port)
    return text


# The reference loses a removed output's pad along with the port, so every
# cell that connects to the port goes from the copy too
def remove_drivers(text, ports):
    on_port = re.compile(r"\(\s*(" + "|".join(map(re.escape, ports)) + r")(\[\d+\])?\s*\)")
    removed = []

    def drop(match):
        if match.group(1) in DECLARATIONS or not on_port.search(match.group(0)):
            return match.group(0)
        removed.append(match.group(2))
        return ""

    return STATEMENT.sub(drop, text), removed


def tie_low(text, master, pin):
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\([^()]*\)")
    tied = []

    def tie(match):
        if match.group(1) != master:
            return match.group(0)
        body, count = connection.subn("." + pin + "(1'b0)", match.group(0))
        if count != 1:
            sys.exit("instance %s has no pin %s" % (match.group(2), pin))
        tied.append(match.group(2))
        return body

    return STATEMENT.sub(tie, text), tied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--tie-low", action="append", default=[], metavar="MASTER/PIN")
    options = parser.parse_args()

    with open(options.netlist) as source:
        text = source.read()

    if options.remove_port:
        text = remove_outputs(text, options.remove_port)
        text, removed = remove_drivers(text, options.remove_port)
        for name in removed:
            print("removed " + name)

    for item in options.tie_low:
        master, pin = item.split("/")
        text, tied = tie_low(text, master, pin)
        if not tied:
            sys.exit("no instance of " + master)
        print("%s tied low on %d instances of %s" % (pin, len(tied), master))

    with open(options.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
