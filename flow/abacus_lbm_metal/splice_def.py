#!/usr/bin/env python3
# Splice the routed changed nets into the base's final DEF

import argparse
import re
import sys


def net_entries(lines):
    """Return {name: (first, last)} line spans of the NETS section's entries."""
    spans = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if inside and line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"^\s*- (\S+)", line)
        if match and start is None:
            start = number
            name = match.group(1).replace("\\", "")
        if start is not None and line.rstrip().endswith(";"):
            spans[name] = (start, number)
            start = None
    return spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final DEF of the base")
    parser.add_argument("--routed", required=True, help="DEF of the route session")
    parser.add_argument("--nets", required=True, help="file with the changed nets, one a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    with open(arguments.base) as handle:
        base = handle.readlines()
    with open(arguments.routed) as handle:
        routed = handle.readlines()
    base_spans = net_entries(base)
    routed_spans = net_entries(routed)

    # Take each changed net's entry from the route; a net that the base lacks
    # goes in ahead of END NETS
    replacements = []
    added = []
    for name in changed:
        if name not in routed_spans:
            sys.exit(f"splice: net {name} is not a regular net of {arguments.routed}")
        first, last = routed_spans[name]
        entry = routed[first:last + 1]
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"splice: net {name} has no wires in {arguments.routed}")
        points = sum(line.count("(") for line in entry if "ROUTED" in line or "NEW" in line)
        if name in base_spans:
            replacements.append((base_spans[name], entry))
            print(f"splice: {name} replaced, {points} route points")
        else:
            added.extend(entry)
            print(f"splice: {name} added, {points} route points")

    # Replace from the end, so that earlier spans stay valid
    for (first, last), entry in sorted(replacements, key=lambda item: item[0][0], reverse=True):
        base[first:last + 1] = entry
    end = next(number for number, line in enumerate(base) if line.startswith("END NETS"))
    base[end:end] = added
    new_nets = len(added and [line for line in added if re.match(r"^\s*- ", line)])
    for number, line in enumerate(base):
        match = re.match(r"^NETS (\d+) ;", line)
        if match:
            base[number] = f"NETS {int(match.group(1)) + new_nets} ;\n"
            break

    with open(arguments.output, "w") as handle:
        handle.writelines(base)
    print(f"splice: {len(replacements)} nets replaced and {new_nets} added in {arguments.output}")


if __name__ == "__main__":
    main()
