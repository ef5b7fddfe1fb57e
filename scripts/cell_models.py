#!/usr/bin/env python3
# Simulation models of the kit's cells

import argparse
import os
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


# Write cell models
def write_cell_models(liberty, path, physical_cells):
    work = os.path.dirname(os.path.abspath(path))
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "cell_models.ys")
    with open(script, "w") as handle:
        for lib in liberty:
            handle.write(f"read_liberty -ignore_miss_func {lib}\n")
        handle.write(f"write_verilog -noattr {path}.partial\n")
    log = os.path.join(work, "cell_models.log")
    with open(log, "w") as output:
        status = subprocess.run(["yosys", "-q", "-s", script], stdout=output, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp")).returncode
    if status:
        raise netlist.NetlistError(f"cell models failed, see {log}")
    with open(f"{path}.partial", "a") as handle:
        for cell in sorted(physical_cells):
            handle.write(f"module {cell};\nendmodule\n")
    os.replace(f"{path}.partial", path)


def main():
    parser = argparse.ArgumentParser(description="Write simulation models of the cells that netlists use.")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--netlist", action="append", default=[], help="netlist whose physical-only cells need a model")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        physical = set()
        for path in arguments.netlist:
            print(f"Reading {path}", flush=True)
            for module in netlist.read_netlist(path).values():
                physical |= {instance.cell for instance in module.instances if netlist.is_physical_only(instance.cell)}
        print(f"Writing {arguments.output} from Liberty, with {len(physical)} physical-only cells", flush=True)
        write_cell_models(netlist.kit_liberty(arguments.liberty), arguments.output, physical)
    except (netlist.NetlistError, OSError) as error:
        print(f"cell models: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
