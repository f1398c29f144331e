#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[1]
NOTE = PROJECT / "doc" / "gray_buses.rst"
POINTERS = ("write_pointer_gray", "read_pointer_gray")

# REPORT LINES
COMMAND = re.compile(r"mkdir -p \S+ && cd \S+ && env .* tclsh \S*gray_bus_report\.tcl")
MAKE = re.compile(r"make(\[\d+\])?: .*")
SESSION = re.compile(r"session \w+ \w+: \d+ rows in \d+ s \(.*\)")
HEADER = re.compile(r"corner +bus +bits +max ps +min ps +skew ps +skew\+clk ps")
NUMBER = r"(-?\d+\.\d)"
ROW = re.compile(rf"(\w+) +(\S+) +(\d+) +{NUMBER} +{NUMBER} +{NUMBER} +{NUMBER}")
LIMITS = re.compile(rf"Limits: delay under {NUMBER} ps, skew under {NUMBER} ps\.")
VERDICT = re.compile(r"(PASS) gray_bus_report|(FAIL) gray_bus_report: (.*)")
LEGEND = (
    "Delay is from the launching register's clock pin to the synchronizer's D pin, with the launch",
    "clock's latency left out (late at max, early at min). Skew is the latest bit's late delay less",
    "the earliest bit's early delay. skew+clk adds each launch register's own clock latency.",
)
LANE_BUS = re.compile(r"(u_lane\d+)/(.*)")


class ReportError(Exception):
    pass


def parse(path):
    report = {"rows": {}, "limits": None, "verdict": None}
    header_seen = False
    for number, text in enumerate(path.read_text().splitlines(), 1):
        line = text.rstrip()
        if report["verdict"] and not MAKE.fullmatch(line) and line:
            raise ReportError(f"line {number} follows the verdict: {line}")
        if not line or line in LEGEND or any(pattern.fullmatch(line) for pattern in (COMMAND, MAKE, SESSION)):
            continue
        if HEADER.fullmatch(line):
            header_seen = True
        elif (match := ROW.fullmatch(line)) and header_seen:
            corner, bus, bits = match.group(1), match.group(2), int(match.group(3))
            longest, shortest, skew, clocked = (float(value) for value in match.groups()[3:])
            if (corner, bus) in report["rows"]:
                raise ReportError(f"line {number} repeats {corner} {bus}")
            if abs(longest - shortest - skew) > 0.15:
                raise ReportError(f"line {number}: skew {skew} is not max {longest} less min {shortest}")
            report["rows"][corner, bus] = {"bits": bits, "delay": longest, "skew": skew, "clocked": clocked}
        elif match := LIMITS.fullmatch(line):
            report["limits"] = (float(match.group(1)), float(match.group(2)))
        elif match := VERDICT.fullmatch(line):
            report["verdict"] = "PASS" if match.group(1) else f"FAIL: {match.group(3)}"
        else:
            raise ReportError(f"line {number} does not parse: {line}")
    if not report["verdict"]:
        raise ReportError("no PASS or FAIL line, the report did not finish")
    if not header_seen:
        raise ReportError("no bus table")
    if not report["limits"]:
        raise ReportError("no limits line")
    return report


# Every lane instance must show both pointers at every corner.
def check(report, corners, lanes):
    missing = []
    for corner in corners:
        if corner not in {row_corner for row_corner, _ in report["rows"]}:
            missing.append(f"corner {corner}")
            continue
        for lane in lanes:
            buses = [bus for row_corner, bus in report["rows"]
                     if row_corner == corner and bus.startswith(lane + "/")]
            if not buses:
                missing.append(f"{corner} {lane}")
                continue
            for pointer in POINTERS:
                if not any(bus.endswith("/" + pointer) for bus in buses):
                    missing.append(f"{corner} {lane} {pointer}")
    if missing:
        raise ReportError("missing from the report: " + ", ".join(missing))


def table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(text.ljust(width) if column < 2 else text.rjust(width)
                              for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return lines


def lane_order(key):
    match = LANE_BUS.fullmatch(key[1])
    return (0, int(match.group(1)[6:]), match.group(2)) if match else (1, 0, key[1])


def corner_section(report, corner):
    delay_limit, skew_limit = report["limits"]
    rows = []
    keys = sorted((key for key in report["rows"] if key[0] == corner), key=lane_order)
    for key in keys:
        row = report["rows"][key]
        match = LANE_BUS.fullmatch(key[1])
        instance, bus = match.groups() if match else ("top", key[1])
        rows.append([instance, bus, str(row["bits"]), f"{row['delay']:.1f}", f"{delay_limit - row['delay']:.1f}",
                     f"{row['skew']:.1f}", f"{skew_limit - row['skew']:.1f}", f"{row['clocked']:.1f}"])
    delay_margin = min(delay_limit - report["rows"][key]["delay"] for key in keys)
    skew_margin = min(skew_limit - report["rows"][key]["skew"] for key in keys)
    header = ["instance", "bus", "bits", "delay", f"margin to {delay_limit:.0f}",
              "skew", f"margin to {skew_limit:.0f}", "skew+clk"]
    lines = [corner, "~" * len(corner), "",
             f"The smallest margins at {corner} are {delay_margin:.1f} ps on delay and {skew_margin:.1f} ps on skew.",
             "All figures are in ps.", ""]
    return lines + table(header, rows) + [""]


def write_note(report, corners, run, commit, output):
    delay_limit, skew_limit = report["limits"]
    top_buses = sorted({bus for _, bus in report["rows"] if not LANE_BUS.fullmatch(bus)})
    if report["verdict"] == "PASS":
        verdict = "The report passed."
    else:
        verdict = f"The report failed ({report['verdict'][6:]})."
    top = ("The top has no Gray bus of its own." if not top_buses else
           f"The top has {len(top_buses)} Gray buses of its own, listed as instance top.")
    lines = [
        f".. Generated by scripts/gray_doc.py from the output of scripts/gray_bus_report.tcl,"
        f" rerun with make gray-doc RUN='{run}'",
        "",
        "Gray-coded pointer buses",
        "========================",
        "",
        "Each dps_lane carries its lane words from rx_clk to core_clk through an",
        "eight-entry elastic buffer (u_elastic). Its 4-bit write pointer crosses to the",
        "core side and its read pointer crosses back, each in Gray code through a",
        "two-flop synchronizer for every bit. With eight lanes, horcajo_dps has 16 such",
        "buses. The set_max_delay bound on the crossings keeps each bit within one",
        "receiving cycle, but two bits of one bus that arrive in different cycles give",
        "the reader a value that is neither the old nor the new pointer. Every bus must",
        f"therefore keep its worst delay under {delay_limit:.0f} ps and its bit-to-bit skew under",
        f"{skew_limit:.0f} ps (horcajo-dps plan, section Resets and crossings).",
        "",
        "Measurement",
        "-----------",
        "",
        "scripts/gray_bus_report.tcl times the flat design: the top netlist with each",
        "lane instance linked to the lane's netlist and annotated with the lane's",
        "parasitics, in functional mode, one STA session per corner.",
        "",
        "- A bus is found from its synchronizers' first stages. Every register named",
        "  g_NAME_pointer_sync[BIT].u_sync/stage1 is bit BIT of the bus NAME_pointer_gray",
        "  of the lane instance that leads its path.",
        "- The launching register of a bit is not found by name, because synthesis may",
        "  keep one register for a Gray bit and a binary bit of equal value (the read",
        "  pointer's top bit). It is the one register in the fan-in of the first stage's",
        "  D pin whose clock differs from the first stage's clock. None or more than one",
        "  such register fails the report.",
        "- The delay of a bit runs from the launching register's clock pin to the first",
        "  stage's D pin, with the launch clock's latency left out. Late delays come from",
        "  max paths and early delays from min paths of the unconstrained search, because",
        "  the crossings have a hold false path.",
        "- The worst delay of a bus is its latest late delay. The skew is that latest",
        "  late delay less the earliest early delay of its bits.",
        "- skew+clk adds each launching register's own clock latency. It is given for",
        "  information, and the limit applies to the skew without it.",
        "",
        "The report fails on a missing lane instance, on a bus with fewer than two",
        "bits, on a bit that reaches more than one synchronizer, and on a delay or",
        "skew at or above its limit.",
        "",
        "Results",
        "-------",
        "",
    ]
    lines += textwrap.wrap(f"These figures are from run {run} at commit {commit}. {verdict} {top}", 80)
    lines += [""]
    for corner in corners:
        lines += corner_section(report, corner)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the Gray-bus note from the report's output.")
    parser.add_argument("log", type=Path, help="standard output of scripts/gray_bus_report.tcl")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--output", type=Path, default=NOTE)
    options = parser.parse_args()

    corners = options.corners.split()
    lanes = [f"u_lane{index}" for index in range(options.lanes)]
    try:
        report = parse(options.log)
        check(report, corners, lanes)
    except (OSError, ReportError) as error:
        print(f"FAIL gray_doc: {options.log}: {error}", file=sys.stderr)
        return 1
    write_note(report, corners, options.run, options.commit, options.output)
    print(f"gray_doc: {len(report['rows'])} buses, report {report['verdict'].split(':')[0]}, written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
