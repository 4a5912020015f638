#!/usr/bin/env python3
"""Copy a netlist with one pin of one chain flop tied low, to make a broken chain."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flops", required=True, help="chain order written by trace_chains.py")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--pin", choices=["SE", "SI"], required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    instance = None
    with open(arguments.flops) as stream:
        for line in stream:
            chain, position, name = line.split(None, 2)
            if int(chain) == arguments.chain and int(position) == arguments.position:
                instance = name.strip()
    if instance is None or "/" in instance:
        sys.exit("no flop of this netlist at chain %d position %d" % (arguments.chain, arguments.position))

    text = open(arguments.netlist).read()
    pattern = re.compile(r"(\s%s\s*\([^;]*?\.%s\()[^)]*\)" % (re.escape(instance), arguments.pin))
    text, edits = pattern.subn(lambda match: match.group(1) + "1'b0)", text, count=1)
    if edits != 1:
        sys.exit("pin %s of %s not found in %s" % (arguments.pin, instance, arguments.netlist))
    open(arguments.out, "w").write(text)
    print("%s: %s tied low" % (instance, arguments.pin))


if __name__ == "__main__":
    main()
