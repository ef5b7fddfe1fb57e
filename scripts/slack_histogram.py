#!/usr/bin/env python3
"""Histogram and group table of a slack survey (scripts/slack_survey.tcl).

Reads the survey's CSV (level,kind,start,end,slack_ps,group,loss_833_ps) and
prints the slack at 943 ps in 10 ps bins, register and port paths apart, then one
row per group: endpoints, worst slack at 943 ps, what the group loses at 833 ps
and its worst slack there. Any line that does not parse, and an input without
rows, end the run with status 1. With --measured PERIOD the slack was taken on a
layout built for PERIOD, such as the 1.2 GHz grade's, and the group table gives
each group's worst slack there alone.
"""

import csv
import math
import sys

HEADER = ["level", "kind", "start", "end", "slack_ps", "group", "loss_833_ps"]
KINDS = ("register", "port")
BIN = 10.0


def fail(message):
    print(f"slack_histogram: {message}", file=sys.stderr)
    sys.exit(1)


def number(text, what, line):
    try:
        value = float(text)
    except ValueError:
        fail(f"line {line}: {what} '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"line {line}: {what} '{text}' is not finite")
    return value


def read(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            fail(f"line 1: header {header} is not {HEADER}")
        rows = []
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(HEADER):
                fail(f"line {line}: {len(fields)} fields, not {len(HEADER)}: {fields}")
            level, kind, start, end, slack, group, loss = fields
            if not level or not start or not end or not group:
                fail(f"line {line}: an empty field: {fields}")
            if kind not in KINDS:
                fail(f"line {line}: kind '{kind}' is not register or port")
            rows.append({
                "level": level, "kind": kind, "start": start, "end": end, "group": group,
                "slack": number(slack, "slack", line), "loss": number(loss, "loss", line),
            })
    if not rows:
        fail(f"{path} has no rows")
    return rows


def histogram(rows, kind, period):
    slacks = [row["slack"] for row in rows if row["kind"] == kind]
    print(f"{kind.capitalize()} paths: {len(slacks)}")
    if not slacks:
        print()
        return
    low = math.floor(min(slacks) / BIN) * BIN
    high = math.floor(max(slacks) / BIN) * BIN
    print(f"  {'Slack at ' + period + ' ps':<16} {'Paths':>6}")
    edge = low
    while edge <= high:
        count = sum(1 for slack in slacks if edge <= slack < edge + BIN)
        label = f"{edge:+.0f} to {edge + BIN:+.0f}"
        print(f"  {label:<16} {count:>6}  {'#' * math.ceil(count / 5)}")
        edge += BIN
    print()


def main():
    arguments = sys.argv[1:]
    measured = None
    if len(arguments) == 3 and arguments[0] == "--measured" and arguments[1].isdigit():
        measured = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 1:
        fail("usage: slack_histogram.py [--measured PERIOD] SURVEY.csv")
    rows = read(arguments[0])
    levels = sorted({row["level"] for row in rows})
    period = measured or "943"
    print(f"Slack survey of {', '.join(levels)}: {len(rows)} endpoints under 110 ps at {period} ps")
    print("(histogram bars: one # for up to 5 paths)")
    print()
    for kind in KINDS:
        histogram(rows, kind, period)

    groups = {}
    for row in rows:
        groups.setdefault((row["group"], row["kind"]), []).append(row)
    if measured:
        print(f"{'Group':<34} {'Kind':<9} {'Endpoints':>9} {'Worst ' + measured:>10}")
        ordered = sorted(groups.items(), key=lambda item: min(row["slack"] for row in item[1]))
        for (group, kind), members in ordered:
            print(f"{group:<34} {kind:<9} {len(members):>9} {min(row['slack'] for row in members):>+10.1f}")
        print()
        print("Worst paths of each group:")
        for (group, kind), members in ordered:
            for row in sorted(members, key=lambda row: row["slack"])[:3]:
                print(f"  {group}: {row['start']} -> {row['end']}  {row['slack']:+.1f} ps")
        return
    print(f"{'Group':<34} {'Kind':<9} {'Endpoints':>9} {'Worst 943':>10} {'Loss':>11} {'Worst 833':>10}")
    ordered = sorted(groups.items(), key=lambda item: min(row["slack"] - row["loss"] for row in item[1]))
    for (group, kind), members in ordered:
        losses = sorted({row["loss"] for row in members})
        loss = f"{losses[0]:.0f}" if len(losses) == 1 else f"{losses[0]:.0f}-{losses[-1]:.0f}"
        worst = min(row["slack"] for row in members)
        worst_833 = min(row["slack"] - row["loss"] for row in members)
        print(f"{group:<34} {kind:<9} {len(members):>9} {worst:>+10.1f} {loss:>11} {worst_833:>+10.1f}")
    print()
    for kind in KINDS:
        members = [row for row in rows if row["kind"] == kind]
        if not members:
            continue
        below = sum(1 for row in members if row["slack"] - row["loss"] < 0)
        print(f"{kind.capitalize()} paths below zero at 833 ps: {below} of {len(members)}")
    print()
    print("Worst paths of each group:")
    for (group, kind), members in ordered:
        for row in sorted(members, key=lambda row: row["slack"])[:3]:
            print(f"  {group}: {row['start']} -> {row['end']}  {row['slack']:+.1f} ps")


if __name__ == "__main__":
    main()
