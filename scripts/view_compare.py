#!/usr/bin/env python3
"""Compare partition-pin slack read through a timing view with flat slack.

Usage: view_compare.py FLAT VIEW [VIEW...]

Each file is one output of scripts/view_against_flat.tcl for the same mode
and corner. A difference is view slack less flat slack, so a positive one is
optimistic. Clock pins and rx_rst_n, which the top bounds by an exception
of its own, are left out. Inputs that a top input port feeds through
buffers alone (port in the table) are listed apart, since their port
budgets count from a mean register arrival that flat timing takes over the
lanes' registers too.
"""
import sys

SKIPPED = ("core_clk", "rx_clk", "rx_rst_n")


def read(path):
    pins = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 6 or fields[5] not in ("0", "1", "-"):
                sys.exit(f"view_compare: {path} line {number}: can't read: {line.strip()}")
            name, direction, setup, hold = fields[0].strip("{}"), fields[1], fields[2], fields[3]
            pins[name] = (direction, setup, hold, fields[5] == "1")
    if not pins:
        sys.exit(f"view_compare: {path} has no pins")
    return pins


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: view_compare.py FLAT VIEW [VIEW...]")
    flat = read(sys.argv[1])
    print(f"{'view':<28} {'pins':<6} {'check':<5} {'count':>5} {'optimistic':>10} {'pin':<28} "
          f"{'p50':>7} {'p95':>7} {'pessimistic':>11} {'>3 ps':>6}")
    for path in sys.argv[2:]:
        view = read(path)
        missing = [name for name in flat if name not in view]
        if missing:
            sys.exit(f"view_compare: {path} lacks {len(missing)} pins, first {missing[0]}")
        for kind in ("input", "output", "port"):
            for column, check in ((1, "setup"), (2, "hold")):
                differences = []
                for name, row in flat.items():
                    direction, fed = view[name][0], view[name][3]
                    if (kind == "port") != fed or direction != ("input" if fed else kind):
                        continue
                    if name.split("/")[-1].split("[")[0] in SKIPPED:
                        continue
                    flat_slack, view_slack = row[column], view[name][column]
                    if "INF" in (flat_slack, view_slack):
                        continue
                    differences.append((float(view_slack) - float(flat_slack), name))
                if not differences:
                    continue
                values = [difference for difference, name in differences]
                worst, worst_pin = max(differences)
                print(f"{path.split('/')[-1]:<28} {kind:<6} {check:<5} {len(values):>5} {worst:>10.1f} "
                      f"{worst_pin:<28} {percentile(values, 0.5):>7.1f} {percentile(values, 0.95):>7.1f} "
                      f"{min(values):>11.1f} {sum(value > 3 for value in values):>6}")


if __name__ == "__main__":
    main()
