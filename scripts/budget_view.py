"""Write the partition's budget view: its timing view with every functional
port's arcs moved by the partition's own slack at that port.

The top is laid out against this view, not against the partition's real
one, so that the top's share of each crossing is held to the partition's
port budget and does not grow into whatever slack the partition has left at
that pin. For a port with setup slack s and hold slack h at this corner
(scripts: flow/partition/port_slacks.tcl), for each edge:

- input: the setup constraints grow by s, the hold constraints by h;
- output: the late clock-to-output delays (the groups without sdf_cond) grow
  by s, the early ones (with sdf_cond) shrink by h.

A top path that meets the moved arc then meets the budget: an input arrives
by the partition's mean clock plus its -max budget and not before the mean
plus its -min budget, and an output's required time leaves the partition the
time that its -max budget promises and its hold no more than the -min budget
promises. A guard in ps (--hold-guard) is taken off the hold side as well.
Outputs named by --keep-early keep their early clock-to-output. Transition
tables, the clock pin and the scan ports stay as they are. The view keeps its
library and cell names.

Fails on an unparsed line, a port of the slack table that the view lacks, or a
moved arc whose port has no slack for that edge.
"""

import argparse
import fnmatch
import re
import sys

EDGE_OF_TABLE = {"rise_constraint": "rise", "fall_constraint": "fall",
                 "cell_rise": "rise", "cell_fall": "fall"}


def read_slacks(path):
    slacks = {}
    ended = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if line == "# end":
                ended = True
                continue
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: unparsed line '{line}'")
            values = [None if field == "-" else float(field) for field in fields[1:]]
            slacks[fields[0]] = {("max", "rise"): values[0], ("max", "fall"): values[1],
                                 ("min", "rise"): values[2], ("min", "fall"): values[3]}
    if not ended:
        raise ValueError(f"{path}: ends before its last line")
    return slacks


def shifted(values_text, offset):
    def move(match):
        return f"{float(match.group(0)) + offset:.2f}"
    return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", move, values_text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True)
    parser.add_argument("--slacks", required=True)
    parser.add_argument("--hold-guard", type=float, default=0.0)
    parser.add_argument("--keep-early", action="append", default=[], metavar="PATTERN",
                        help="outputs whose early clock-to-output stays as it is")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    slacks = read_slacks(args.slacks)
    lines = open(args.lib).read().split("\n")
    out = []
    pin = None
    direction = None
    timing_type = None
    early = False
    table = None
    in_values = False
    offset = None
    seen = set()
    moved = {"setup": 0, "hold": 0, "late": 0, "early": 0, "kept": 0}
    failures = []
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{$', stripped)
        if match:
            pin = match.group(1)
            direction = None
            timing_type = None
            table = None
        elif stripped.startswith("direction :"):
            direction = stripped.split(":")[1].strip(" ;")
        elif stripped == "timing() {":
            timing_type = None
            early = False
            table = None
        elif stripped.startswith("timing_type :"):
            timing_type = stripped.split(":")[1].strip(" ;")
        elif stripped.startswith("sdf_cond :"):
            early = True
        else:
            match = re.match(r"(\w+)\(\w*\)\s*\{$", stripped)
            if match:
                table = match.group(1)
        if pin in slacks and table in EDGE_OF_TABLE and stripped.startswith("values("):
            # a table to move: its offset holds for each of its lines
            in_values = True
            offset = None
            edge = EDGE_OF_TABLE[table]
            kind = None
            if direction == "input" and timing_type == "setup_rising":
                kind, side, sign, guard = "setup", "max", 1, 0.0
            elif direction == "input" and timing_type == "hold_rising":
                kind, side, sign, guard = "hold", "min", 1, args.hold_guard
            elif direction == "output" and timing_type == "rising_edge" and not early:
                kind, side, sign, guard = "late", "max", 1, 0.0
            elif direction == "output" and timing_type == "rising_edge" and early:
                kind, side, sign, guard = "early", "min", -1, args.hold_guard
                if any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.keep_early):
                    kind = "kept"
            if kind is None:
                failures.append(f"{args.lib}:{number}: {pin}: arc {timing_type} of a {direction} not understood")
            elif kind == "kept":
                moved[kind] += 1
                seen.add(pin)
            elif slacks[pin][(side, edge)] is None:
                failures.append(f"{pin}: no {side} slack for the {edge} edge, which arc {timing_type} needs")
            else:
                offset = sign * (slacks[pin][(side, edge)] + guard)
                moved[kind] += 1
                seen.add(pin)
        if in_values:
            if offset is not None:
                line = shifted(line, offset)
            if stripped.endswith(");"):
                in_values = False
        out.append(line)
    missing = sorted(set(slacks) - seen - {p for p, s in slacks.items() if all(v is None for v in s.values())})
    for name in missing:
        failures.append(f"{name}: has slacks but no arc of the view was moved")
    if failures:
        for failure in failures[:20]:
            sys.stderr.write(f"budget_view: {failure}\n")
        sys.stderr.write(f"budget_view: FAIL, {len(failures)} faults\n")
        return 1
    text = "\n".join(out)
    text = text.replace("/* Early times stand in the groups with an sdf_cond. */",
                        "/* Early times stand in the groups with an sdf_cond. */\n"
                        "  /* Budget view: arcs moved by the partition's port slacks (scripts/budget_view.py). */", 1)
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(f"budget_view: {len(seen)} ports; tables moved: {moved['setup']} setup, {moved['hold']} hold, "
                     f"{moved['late']} late and {moved['early']} early clock-to-output; "
                     f"{moved['kept']} early clock-to-output kept\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
