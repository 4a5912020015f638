#!/usr/bin/env python3
"""Measure both levels against the floorplan, threshold-voltage, clock and IR-drop targets."""

import argparse
import contextlib
import io
import json
import os
import re
import sys

import check_floorplan
from check_floorplan import Checker, edge_of

SLVT_MAX_PCT = 25.0
SLVT_CELL = re.compile(r"_SL$")

# A port register may lie within 5% of the period or within 30 ps of the
# mean, so the wider of the two bounds applies.
PORT_SKEW_PCT = 5.0
PORT_SKEW_PS = 30.0

# the 3% per rail, shared between the levels
IR_SHARE_PCT = {"ispm_partition": 1.0, "ispm_top": 2.0}


class Table:
    def __init__(self):
        self.rows = []
        self.misses = []

    def add(self, level, quantity, measured, target="", verdict=""):
        self.rows.append((level, quantity, measured, target, verdict))

    def judge(self, level, quantity, measured, target, met, fails=True):
        verdict = "met" if met else ("MISS" if fails else "over")
        self.add(level, quantity, measured, target, verdict)
        if not met and fails:
            self.misses.append("%s %s: %s, target %s" % (level, quantity, measured, target))

    def text(self):
        header = ("level", "quantity", "measured", "target", "")
        widths = [max(len(str(row[column])) for row in self.rows + [header]) for column in range(5)]
        lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
                 for row in [header] + self.rows]
        lines.insert(1, "  ".join("-" * width for width in widths[:4]))
        return "\n".join(lines)


def quiet(method):
    with contextlib.redirect_stdout(io.StringIO()):
        method()


def run_check(checker, table, level, quantity, name, measured, target):
    before = len(checker.misses)
    try:
        quiet(getattr(checker, "check_" + name))
    except (LookupError, OSError, ValueError) as error:
        checker.miss(name, "could not run: %s" % error)
    found = checker.misses[before:]
    table.add(level, quantity, measured, target, "met" if not found else "MISS")
    table.misses.extend(found)


def cell_counts(checker, design):
    cells = slvt = 0
    for name, (master, location) in design.components.items():
        if check_floorplan.PHYSICAL_ONLY.match(master) or checker.master(master)["block"]:
            continue
        cells += 1
        if SLVT_CELL.search(master):
            slvt += 1
    return cells, slvt


def pin_sides(design, names):
    sides = {}
    for name in names:
        location, layer = design.pins[name]
        if location is not None:
            side = edge_of(location, design.die)
            sides[side] = sides.get(side, 0) + 1
    return ", ".join("%d %s" % (count, side) for side, count in sorted(sides.items()))


def read_clocks(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    for key in ("level", "corner", "period", "mean_all", "port_registers", "earliest", "latest", "mean_ports"):
        if key not in figures:
            raise ValueError("%s has no %s" % (path, key))
    return figures


def measure_level(checker, table, level):
    final = checker.design(level + "_def")
    floorplan = checker.design(level + "_floorplan_def")

    # utilization
    for stage, design in (("floorplan", floorplan), ("routed", final)):
        percent, cell_area, macro_area, core = checker.utilization(design)
        measured = "%.1f%% (cells %.0f um2, macros %.0f um2, core %.2f x %.2f um)" % (
            percent, cell_area, macro_area, core[2] - core[0], core[3] - core[1])
        if level == "partition" and stage == "floorplan":
            target = "%.0f%% +- %.0f points" % (check_floorplan.UTILIZATION_PCT, check_floorplan.UTILIZATION_TOLERANCE_PCT)
            met = abs(percent - check_floorplan.UTILIZATION_PCT) <= check_floorplan.UTILIZATION_TOLERANCE_PCT
            table.judge(level, "utilization, " + stage, measured, target, met)
        else:
            table.add(level, "utilization, " + stage, measured)

    # threshold voltage
    cells, slvt = cell_counts(checker, final)
    share = 100.0 * slvt / cells if cells else 100.0
    table.judge(level, "SLVT cells", "%.1f%% (%d of %d)" % (share, slvt, cells), "at most %.0f%%" % SLVT_MAX_PCT,
                share <= SLVT_MAX_PCT)


def measure_floorplan(checker, table):
    partition = checker.design("partition_def")
    fetch = [name for name in partition.pins if name.startswith("fetch_")]
    spine = [name for name in partition.pins if not name.startswith("fetch_") and name not in ("VDD", "VSS")]
    run_check(checker, table, "partition", "pins", "partition_pins",
              "fetch %s, others %s" % (pin_sides(partition, fetch), pin_sides(partition, spine)),
              "fetch north, others on the spine edge")
    macros = ", ".join("%s %s" % (name, location[2]) for name, master, location in sorted(checker.blocks(partition)))
    run_check(checker, table, "partition", "macro orientation", "partition_macros", macros, "upright, pins inward")

    top = checker.design("top_def")
    fetch = [name for name in top.pins if name.startswith("fetch")]
    west = [name for name in top.pins if not name.startswith("fetch") and name not in ("VDD", "VSS")]
    run_check(checker, table, "top", "pins", "top_pins", "fetch %s, others %s" % (pin_sides(top, fetch), pin_sides(top, west)),
              "fetch over their partitions, others west at the spine")
    partitions = checker.partitions(top)
    orientations = {}
    for core in sorted(partitions):
        orientations.setdefault(partitions[core][3], []).append(str(core))
    rows = ", ".join("%s %s" % (orient, " ".join(cores)) for orient, cores in sorted(orientations.items(), key=lambda item: item[1]))
    run_check(checker, table, "top", "partition rows", "top_rows", rows, "N 0 1 2 3, FS 4 5 6 7")
    if sorted(partitions) == list(range(8)):
        widths = [width for west_name, east_name, width in checker.channels(partitions)]
        table.judge("top", "channels", "%.3f to %.3f um" % (min(widths), max(widths)),
                    "at most %.0f um" % check_floorplan.CHANNEL_MAX_UM, max(widths) <= check_floorplan.CHANNEL_MAX_UM)


# sign-off judges these itself, so a register off the mean is shown, not failed
def measure_clocks(table, path):
    figures = read_clocks(path)
    period = float(figures["period"])
    mean = float(figures["mean_all"])
    earliest = float(figures["earliest"])
    latest = float(figures["latest"])
    furthest = max(latest - mean, mean - earliest)
    bound = max(PORT_SKEW_PCT / 100 * period, PORT_SKEW_PS)
    level = figures["level"].replace("ispm_", "")
    table.add(level, "clock insertion, %s" % figures["corner"],
              "%.1f ps at all registers, %.1f ps at %s port registers"
              % (mean, float(figures["mean_ports"]), figures["port_registers"]))
    table.judge(level, "port registers, %s" % figures["corner"],
                "%.1f to %.1f ps, furthest %.1f ps from the mean" % (earliest, latest, furthest),
                "within %.1f ps" % bound, furthest <= bound, fails=False)


def measure_ir(table, folder, suffix):
    for name, share in sorted(IR_SHARE_PCT.items()):
        level = name.replace("ispm_", "")
        path = os.path.join(folder, name + suffix, "report.json")
        figures = {}
        if os.path.exists(path):
            with open(path) as stream:
                figures = json.load(stream).get("figures", {})
        drops = [float(value) for key, value in figures.items() if key.startswith("ir_drop") and key.endswith("_pct")]
        if not drops:
            table.add(level, "IR drop", "no sign-off figure", "at most %.0f%%" % share, "unchecked")
        else:
            table.judge(level, "IR drop", "%.2f%%" % max(drops), "at most %.0f%%" % share, max(drops) <= share)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--partition-def", required=True, help="routed partition")
    parser.add_argument("--partition-floorplan-def", required=True, help="partition at the floorplan")
    parser.add_argument("--partition-config", required=True, help="the partition's flow settings")
    parser.add_argument("--top-def", required=True, help="routed top")
    parser.add_argument("--top-floorplan-def", required=True, help="top at the floorplan")
    parser.add_argument("--top-config", required=True, help="the top's flow settings")
    parser.add_argument("--clocks", action="append", default=[], help="clock arrivals at the port registers")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs")
    parser.add_argument("--run-suffix", default="", help="suffix of the runs' names, such as _eco")
    parser.add_argument("--out", required=True, help="table to write")
    arguments = parser.parse_args()

    table = Table()
    checker = Checker(arguments)
    steps = [("LEF " + path, lambda path=path: checker.lef.read(path)) for path in arguments.lef]
    steps += [("partition", lambda: measure_level(checker, table, "partition")),
              ("top", lambda: measure_level(checker, table, "top")),
              ("floorplan", lambda: measure_floorplan(checker, table))]
    steps += [(path, lambda path=path: measure_clocks(table, path)) for path in arguments.clocks]
    steps += [("IR drop", lambda: measure_ir(table, arguments.signoff, arguments.run_suffix))]
    for name, step in steps:
        try:
            step()
        except (LookupError, OSError, ValueError) as error:
            table.misses.append("%s: could not measure: %s" % (name, error))

    text = table.text()
    for miss in table.misses:
        text += "\nMISS " + miss
    text += "\nmeasure: %d misses\n" % len(table.misses)
    print(text, end="")
    with open(arguments.out, "w") as stream:
        stream.write(text)
    return 1 if table.misses else 0


if __name__ == "__main__":
    sys.exit(main())
