"""Hold the partition's port budgets to the top's share of each crossing.

Reads the shares that crossbar_budgets.tcl wrote for each corner and the
budgets that the partition's constraints carry ('set share_max_CLASS N' and
'set share_min_CLASS N'), and fails where a late share exceeds its -max budget
or an early share lies below its -min budget, or where a class or a corner is
missing. It also prints the budget that the shares give: the worst late share
plus a 25 ps guard, rounded up to 25 ps, and the worst early share less a
10 ps guard, rounded down to 25 ps and never above zero.
"""

import argparse
import math
import re
import sys

CLASSES = ["fetch_in", "fetch_out", "rsp_out", "rsp_in", "req_out", "req_in",
           "fill_in", "credit", "cfg", "rst"]
LATE_GUARD = 25.0
EARLY_GUARD = 10.0
GRID = 25.0


def read_budgets(path):
    budgets = {}
    with open(path) as sdc:
        for line in sdc:
            match = re.match(r"^set share_(max|min)_(\w+) (-?\d+)\s*$", line)
            if match:
                side, name, value = match.groups()
                budgets[(name, side)] = float(value)
    return budgets


def read_shares(path):
    """{class: [(late, early, instance, pin)]}, and the corner's header."""
    shares = {}
    ended = False
    header = ""
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if line == "# end":
                ended = True
                continue
            if line.startswith("# corner"):
                header = line[2:]
                continue
            if line.startswith("#") or not line:
                continue
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: unparsed line '{line}'")
            instance, name, pin, late, early = fields
            shares.setdefault(name, []).append((float(late), float(early), instance, pin))
    if not ended:
        raise ValueError(f"{path}: ends before its last line")
    return header, shares


def proposal(late, early):
    high = math.ceil((late + LATE_GUARD) / GRID) * GRID
    low = min(0.0, math.floor((early - EARLY_GUARD) / GRID) * GRID)
    return high, low


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--shares", action="append", required=True,
                        help="one file for each corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    budgets = read_budgets(args.sdc)
    corners = [read_shares(path) for path in args.shares]
    lines = []
    failures = []
    for header, _ in corners:
        lines.append(header)
    lines.append("")
    lines.append(f"{'class':<10} {'late':>7} {'max':>6} {'gives':>6} {'early':>7} {'min':>6} {'gives':>6}  "
                 f"{'worst late at':<44} verdict")
    for name in CLASSES:
        rows = []
        for header, shares in corners:
            if name not in shares:
                failures.append(f"{name}: no share at {header}")
                continue
            rows.extend(shares[name])
        if not rows:
            lines.append(f"{name:<10} no share: fail")
            continue
        worst_late = max(rows)
        worst_early = min(rows, key=lambda row: row[1])
        high, low = proposal(worst_late[0], worst_early[1])
        budget_max = budgets.get((name, "max"))
        budget_min = budgets.get((name, "min"))
        verdict = "pass"
        if budget_max is None or budget_min is None:
            verdict = f"fail: the constraints set no share_max_{name} or share_min_{name}"
        elif worst_late[0] > budget_max:
            verdict = "fail: late share over the budget"
        elif worst_early[1] < budget_min:
            verdict = "fail: early share under the budget"
        if verdict != "pass":
            failures.append(f"{name}: {verdict}")
        shown_max = "-" if budget_max is None else f"{budget_max:.0f}"
        shown_min = "-" if budget_min is None else f"{budget_min:.0f}"
        lines.append(f"{name:<10} {worst_late[0]:7.1f} {shown_max:>6} {high:6.0f} {worst_early[1]:7.1f} "
                     f"{shown_min:>6} {low:6.0f}  {worst_late[3]:<44} {verdict}")
    lines.append("")
    if failures:
        lines.append(f"FAIL budgets: {len(failures)} of {len(CLASSES)} classes")
    else:
        lines.append(f"PASS budgets: {len(CLASSES)} classes within the partition's budgets")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
