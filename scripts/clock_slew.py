#!/usr/bin/env python3
# Clock-path slew of the final layouts

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys


class SlewError(Exception):
    pass


# Read an SDC's commands
def commands(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


# Find clock-path slew limits
def clock_limits(path):
    limits = []
    for line in commands(path):
        if not re.match(r"set_max_transition\b", line):
            continue
        if "-clock_path" not in line:
            continue
        value = re.search(r"set_max_transition\s+(?:-\S+\s+)*?([\d.]+)", line)
        if re.search(r"\[\s*all_clocks\s*\]", line):
            patterns = ["*"]
        else:
            target = re.search(r"\[\s*get_clocks\s+\{?([^\]}]+)\}?\s*\]", line)
            patterns = target.group(1).split() if target else []
        if not value or not patterns:
            raise SlewError(f"{path}: cannot read '{line}'")
        limits.extend((pattern, float(value.group(1))) for pattern in patterns)
    return limits


def corner_liberty(folder, corner, vts):
    files = sorted(glob.glob(f"{folder}/asap7sc7p5t_SEQ_{vts[0]}_{corner}_nldm_*.lib"))
    for vt in vts:
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            files += sorted(glob.glob(f"{folder}/asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib"))
    if len(files) != 1 + 4 * len(vts):
        raise SlewError(f"{len(files)} Liberty files of {corner} in {folder}")
    return files


def main():
    parser = argparse.ArgumentParser(description="Measure clock-path slew where the constraints limit it.")
    parser.add_argument("--key", default="clock_slew")
    parser.add_argument("--level", action="append", required=True,
                        help="NAME:DEF:SPEF:SDC,SDC:LEF,LEF:LIBERTY,LIBERTY; {corner} in a Liberty path is the corner")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--vts", default="LVT SLVT")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    misses = []
    rows = []
    try:
        levels = []
        for entry in arguments.level:
            fields = entry.split(":")
            if len(fields) != 6:
                raise SlewError(f"--level '{entry}' has {len(fields)} fields, not 6")
            name, def_path, spef, sdcs, lefs, liberty = fields
            levels.append((name, def_path, spef, [sdc for sdc in sdcs.split(",") if sdc],
                           [lef for lef in lefs.split(",") if lef], [lib for lib in liberty.split(",") if lib]))
        command = os.environ.get("LAYOUT_SESSION", "")
        if not command:
            raise SlewError("LAYOUT_SESSION names no layout tool command")
        os.makedirs(arguments.work, exist_ok=True)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_slew.tcl")

        # Measure every level, mode and corner in a session of its own
        for name, def_path, spef, sdcs, lefs, liberty in levels:
            if not sdcs:
                raise SlewError(f"{name} has no constraints")
            for sdc in sdcs:
                limits = clock_limits(sdc)
                mode = os.path.splitext(os.path.basename(sdc))[0].rsplit("_", 1)[-1]
                print(f"{name} {mode}: {', '.join(f'{pattern} at most {value:g} ps' for pattern, value in limits) or 'no limit on clock paths'}"
                      f" in {sdc}", flush=True)
                for corner in arguments.corners.split():
                    libraries = corner_liberty(arguments.liberty, corner, arguments.vts.split())
                    libraries += [path.replace("{corner}", corner.lower()) for path in liberty]
                    missing = [path for path in [def_path, spef, sdc] + lefs + libraries if not path or not os.path.exists(path)]
                    if missing:
                        misses.append(f"{name} {mode} {corner}: missing {', '.join(path or 'parasitics' for path in missing)}")
                        print(f"  {corner}: not run, missing {', '.join(path or 'parasitics' for path in missing)}", flush=True)
                        continue
                    log = os.path.join(arguments.work, f"{name}_{mode}_{corner}.log")
                    environment = dict(os.environ, SLEW_CORNER=corner, SLEW_DEF=def_path, SLEW_SPEF=spef, SLEW_SDC=sdc,
                                       SLEW_LEF=" ".join(lefs), SLEW_LIBERTY=" ".join(libraries),
                                       SLEW_LIMITS=" ".join(f"{pattern} {value}" for pattern, value in limits))
                    with open(log, "w") as output:
                        status = subprocess.run(shlex.split(command) + [script], env=environment, stdout=output,
                                                stderr=subprocess.STDOUT).returncode
                    with open(log) as handle:
                        lines = [line.rstrip() for line in handle if line.startswith("clock slew:")]
                    clocks = [re.match(r"clock slew: clock (\S+) (\d+) pins, worst ([\d.]+) ps at (\S+), (.*)$", line)
                              for line in lines if line.startswith("clock slew: clock ")]
                    result = [re.match(r"clock slew: result (\d+) pins, (\d+) judged, (\d+) over$", line)
                              for line in lines if line.startswith("clock slew: result ")]
                    if not clocks or None in clocks or len(result) != 1 or result[0] is None:
                        misses.append(f"{name} {mode} {corner}: no result (exit {status}), see {log}")
                        print(f"  {corner}: no result (exit {status}), see {log}", flush=True)
                        for line in lines[-5:]:
                            print(f"    {line}", flush=True)
                        continue
                    for match in clocks:
                        clock, count, worst, pin, verdict = match.groups()
                        print(f"  {corner}: {clock} {count} pins, worst {float(worst):.1f} ps at {pin}, {verdict}", flush=True)
                        rows.append((name, mode, corner, clock, int(count), float(worst), pin, verdict))
                    for line in lines:
                        if line.startswith("clock slew: over "):
                            print(f"    {line[len('clock slew: '):]}", flush=True)
                    pins, judged, over = (int(value) for value in result[0].groups())
                    if over:
                        misses.append(f"{name} {mode} {corner}: {over} of {judged} limited clock pins over")
                    elif status:
                        misses.append(f"{name} {mode} {corner}: session ended with {status}, see {log}")
    except (SlewError, OSError) as error:
        misses.append(str(error))

    # Write the table of every session
    if rows:
        with open(os.path.join(arguments.work, "summary.txt"), "w") as handle:
            handle.write(f"{'Level':14} {'Mode':6} {'Corner':6} {'Clock':11} {'Pins':>6} {'Worst ps':>9}  Verdict\n")
            for name, mode, corner, clock, count, worst, pin, verdict in rows:
                handle.write(f"{name:14} {mode:6} {corner:6} {clock:11} {count:6d} {worst:9.1f}  {verdict}\n")

    for miss in misses:
        print(f"  MISS  {miss}")
    if misses:
        print(f"check {arguments.key} miss {len(misses)} misses in clock-path slew")
        return 1
    limited = [row for row in rows if row[7] != "not limited"]
    worst = max(rows, key=lambda row: row[5])
    if not limited:
        print(f"check {arguments.key} pass nothing to judge: no SDC sets a clock-path limit "
              f"(set_max_transition -clock_path); {len(rows)} clock trees measured, worst {worst[5]:.1f} ps "
              f"({worst[0]} {worst[1]} {worst[2]})")
    else:
        print(f"check {arguments.key} pass {len(limited)} limited clock trees within their limits, "
              f"{len(rows) - len(limited)} without a limit; worst {worst[5]:.1f} ps ({worst[0]} {worst[1]} {worst[2]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
