#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*(SDF\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def main(argv):
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan flop's SI left undriven.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--index", type=int, default=100, help="which scan flop, in file order")
    arguments = parser.parse_args(argv)

    with open(arguments.netlist) as handle:
        text = handle.read()
    flops = [match for match in SCAN_FLOP.finditer(text)
             if (SCAN_INPUT.search(match.group(3)) and "scan_in[" not in SCAN_INPUT.search(match.group(3)).group(1))]
    if len(flops) <= arguments.index:
        sys.stderr.write(f"cut_link: only {len(flops)} chained scan flops in {arguments.netlist}\n")
        return 1
    flop = flops[arguments.index]
    body = SCAN_INPUT.sub(".SI(scan_cut)", flop.group(3), count=1)
    text = text[:flop.start(3)] + body + text[flop.end(3):]

    # The new net goes with the first wire declaration.
    declaration = re.search(r"^ *wire\b", text, re.M)
    if declaration is None:
        sys.stderr.write("cut_link: no wire declaration to follow\n")
        return 1
    text = text[:declaration.start()] + " wire scan_cut;\n" + text[declaration.start():]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    old = SCAN_INPUT.search(flop.group(3)).group(1).strip()
    print(f"cut_link: SI of {flop.group(2).lstrip(chr(92))} disconnected from {old}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
