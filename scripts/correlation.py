#!/usr/bin/env python3
"""Slack of sign-off's worst setup paths at each stage of the flow"""

import argparse
import csv
import pathlib
import re
import sys

STAGES = [
    ("placement, global route", "4_place"),
    ("tree, Steiner wires", "5_cts_tree"),
    ("tree, global route", "5_cts_global"),
    ("tree, repaired", "5_cts"),
    ("route stage, global route", "6_route_global"),
    ("route stage, repaired", "6_route_repaired"),
    ("detailed route, extracted", "final"),
    ("timing ECO, extracted", "7_eco"),
]
ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")


def read_endpoints(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            found = ENDPOINT.match(line.strip())
            if found:
                slacks.setdefault(found.group(1), float(found.group(5)))
    return slacks


def read_signoff(path, count):
    worst = []
    seen = set()
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if len(row) >= 6 and row[0] == "slack" and row[1] == "max" and row[2] == "setup":
                worst.append((float(row[4]) * 1000.0, row[5], row[6] if len(row) > 6 else ""))
    worst.sort()
    chosen = []
    for slack, end, start in worst:
        if end not in seen:
            seen.add(end)
            chosen.append((slack, end, start))
        if len(chosen) == count:
            break
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--flow", required=True, help="flow results folder")
    parser.add_argument("--count", type=int, default=5)
    options = parser.parse_args()

    flow = pathlib.Path(options.flow)
    sta = pathlib.Path(options.signoff) / "timing/func/SS/sta.tsv"
    if not sta.exists():
        sys.exit(f"correlation: ERROR {sta} is missing")
    paths = read_signoff(sta, options.count)
    if len(paths) < options.count:
        sys.exit(f"correlation: ERROR only {len(paths)} setup endpoints in {sta}")

    columns = []
    for label, stage in STAGES:
        report = flow / f"{stage}_endpoints.rpt"
        if not report.exists():
            report = flow / "reports" / f"{stage}_endpoints.rpt"
        if not report.exists():
            sys.exit(f"correlation: ERROR no endpoint report for stage {stage}")
        columns.append((label, read_endpoints(report)))

    print("| Endpoint | " + " | ".join(label for label, _ in columns) + " | sign-off |")
    print("|---" * (len(columns) + 2) + "|")
    for slack, end, start in paths:
        cells = []
        for _, slacks in columns:
            cells.append(f"{slacks[end]:.1f}" if end in slacks else "> 200")
        print(f"| {end} | " + " | ".join(cells) + f" | {slack:.1f} |")
    print("correlation: slack in ps at the slow corner, func mode; '> 200' is an endpoint off the stage's list")


if __name__ == "__main__":
    main()
