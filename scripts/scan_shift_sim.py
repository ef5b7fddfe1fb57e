#!/usr/bin/env python3
# Scan shift simulation of a final netlist

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from cell_models import write_cell_models  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")
LOCKUP_NAME = re.compile(r"^\\?scan_lockup_")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
MARGIN = 96


class ChainError(Exception):
    pass


# Follow scan chains
class Tracer:
    def __init__(self, module, directions, blocks):
        self.module = module
        self.connectivity = netlist.Connectivity(module, directions)
        self.blocks = blocks
        self.used = set()

    # Find scan pins behind a net
    def scan_pins(self, net, parity=0, depth=0):
        found = []
        if depth > 64:
            raise ChainError(f"buffer loop behind net {net}")
        for port in self.connectivity.output_ports.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, parity))
        for instance, pin in self.connectivity.loads.get(net, []):
            cell = instance.cell
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, parity))
            elif LOCKUP.match(cell) and pin == "D":
                found.append(("latch", instance, parity))
            elif cell in self.blocks and pin.startswith("scan_in["):
                found.append(("block", (instance, pin), parity))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                flip = 1 if INVERTER.match(cell) else 0
                for _, output in self.connectivity.outputs_of(instance):
                    found.extend(self.scan_pins(output, parity ^ flip, depth + 1))
        return found

    # Trace one chain from its input
    def trace(self, port):
        net = self.connectivity.net_of(port)
        if net not in self.connectivity.input_ports:
            raise ChainError(f"{port} is not an input port")
        flops = 0
        latches = 0
        parity = 0
        elements = []
        last = None
        last_name = None
        own_after_blocks = 0
        members = []
        while True:
            found = self.scan_pins(net)
            if len(found) != 1:
                names = ", ".join(describe(kind, item) for kind, item, _ in found) or "nothing"
                raise ChainError(f"net {net} after {flops} flops reaches {names}")
            kind, item, flip = found[0]
            parity ^= flip
            if kind == "port":
                return {"out": item, "flops": flops, "latches": latches, "parity": parity, "elements": elements,
                        "last": last, "last_name": last_name, "own_after_blocks": own_after_blocks,
                        "members": members}
            if kind == "block":
                instance, pin = item
                if (instance.name, pin) in self.used:
                    raise ChainError(f"{instance.name}/{pin} is on a chain already")
                self.used.add((instance.name, pin))
                chain = self.blocks[instance.cell].get(pin)
                if chain is None:
                    raise ChainError(f"{instance.name}/{pin} starts no chain of {instance.cell}")
                flops += chain["flops"]
                latches += chain["latches"]
                last = chain["last"]
                last_name = f"{instance.name}/{chain['last_name']}"
                parity ^= chain["parity"]
                elements.append((instance.name, pin, chain["out"], chain["flops"]))
                net = self.connectivity.pin_net.get((instance.name, chain["out"]))
                if net is None:
                    raise ChainError(f"{instance.name}/{chain['out']} is not connected")
                continue
            instance = item
            if instance.name in self.used:
                raise ChainError(f"{instance.name} is on a chain already")
            self.used.add(instance.name)
            last = kind
            last_name = instance.name
            members.append(instance)
            if elements:
                own_after_blocks += 1
            if kind == "flop":
                flops += 1
                parity ^= 1
                net = self.connectivity.pin_net.get((instance.name, "QN"))
            else:
                latches += 1
                net = self.connectivity.pin_net.get((instance.name, "Q"))
            if net is None:
                raise ChainError(f"{instance.name} drives no next element")

    # Find the clock port behind a flop or latch, through buffers, inverters
    # and clock gates; None where the tree holds anything else
    def clock_of(self, instance):
        net = self.connectivity.pin_net.get((instance.name, "CLK"))
        for _ in range(256):
            if net is None:
                return None
            if net in self.connectivity.input_ports:
                return self.connectivity.input_ports[net]
            drivers = self.connectivity.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            driver = drivers[0][0]
            if BUFFER.match(driver.cell) or INVERTER.match(driver.cell):
                net = self.connectivity.pin_net.get((driver.name, "A"))
            elif CLOCK_GATE.match(driver.cell):
                net = self.connectivity.pin_net.get((driver.name, "CLK"))
            else:
                return None
        return None

    def unused_flops(self):
        return [instance.name for instance in self.module.instances
                if SCAN_FLOP.match(instance.cell) and instance.name not in self.used]


def describe(kind, item):
    if kind == "port":
        return f"port {item}"
    if kind == "block":
        return f"{item[0].name}/{item[1]}"
    return f"{item.name} ({item.cell})"


def trace_level(path, top, directions, blocks, chains):
    print(f"Reading {path}", flush=True)
    modules = netlist.read_netlist(path)
    if top not in modules:
        raise ChainError(f"{path} has no module {top}")
    tracer = Tracer(modules[top], directions, blocks)
    unknown = {cell for cell in tracer.connectivity.unknown_cells if not netlist.is_physical_only(cell)}
    unknown -= set(blocks) | {"fakeregfile_128x64"}
    if unknown:
        raise ChainError(f"cells without a Liberty view: {', '.join(sorted(unknown))}")
    result = {}
    failures = []
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        try:
            result[port] = tracer.trace(port)
            result[port]["clocks"] = [tracer.clock_of(member) for member in result[port]["members"]]
        except ChainError as error:
            failures.append(f"{top} chain {chain}: {error}")
    return modules[top], result, tracer.unused_flops(), failures, cascade_order(tracer, blocks)


# Order blocks by the site stream
def cascade_order(tracer, blocks):
    connectivity = tracer.connectivity
    instances = [instance for instance in tracer.module.instances if instance.cell in blocks]
    fed_by = {}
    for instance in instances:
        net = connectivity.pin_net.get((instance.name, "site_in_valid"))
        drivers = connectivity.drivers.get(net, [])
        fed_by[instance.name] = drivers[0][0].name if len(drivers) == 1 else None
    order = [instance.name for instance in instances if fed_by[instance.name] not in fed_by]
    while order and len(order) < len(instances):
        following = [name for name, source in fed_by.items() if source == order[-1]]
        if len(following) != 1:
            break
        order.append(following[0])
    return order


# Check that a chain's own flops start and end on the clock of the scan ports,
# and that a lockup latch on the launching clock sits at each change of clock
def check_clocks(chain, entry, port_clock):
    members, clocks = entry["members"], entry["clocks"]
    flops = [position for position, member in enumerate(members) if SCAN_FLOP.match(member.cell)]
    if not flops:
        return [], "no flops of its own"
    misses = []
    for verb, position in (("starts", flops[0]), ("ends", flops[-1])):
        if clocks[position] != port_clock:
            misses.append(f"chain {chain} {verb} on {members[position].name}, clocked by "
                          f"{clocks[position] or 'no port'}, not {port_clock}")
    runs = []
    previous = None
    latch = None
    for position, member in enumerate(members):
        if not SCAN_FLOP.match(member.cell):
            latch = position
            runs.append([member.name, None])
            continue
        clock = clocks[position] or "no port"
        if previous is not None and clocks[position] != clocks[previous]:
            if latch is None or clocks[latch] != clocks[previous]:
                launch = clocks[previous] or "no port"
                misses.append(f"chain {chain} changes from {launch} to {clock} at {member.name} "
                              f"without a lockup latch on {launch}")
        if runs and runs[-1][1] is not None and runs[-1][0] == clock:
            runs[-1][1] += 1
        else:
            runs.append([clock, 1])
        previous = position
        latch = None
    summary = ", ".join(label if count is None else f"{count} on {label}" for label, count in runs)
    return misses, f"{summary}; starts on {members[flops[0]].name}, ends on {members[flops[-1]].name}"


# Write a copy of the netlist with one scan fault
def inject(path, output, chains, kind):
    def middle(chain):
        flops = [member for member in chains[f"scan_in[{chain}]"]["members"] if SCAN_FLOP.match(member.cell)]
        if not flops:
            raise ChainError(f"chain {chain} has no flop of its own to fault")
        return flops[len(flops) // 2].name

    with open(path) as handle:
        text = handle.read()
    if kind == "cut":
        flop = middle(3)
        text, old = netlist.replace_pin(text, flop, "SI", "1'b0")
        note = f"chain 3 cut at {flop}, its SI tied low instead of {old}"
    elif kind == "swap":
        first, second = middle(2), middle(5)
        text, old_first = netlist.replace_pin(text, first, "SI", "scan_fault_swap")
        text, old_second = netlist.replace_pin(text, second, "SI", old_first)
        text, _ = netlist.replace_pin(text, first, "SI", old_second)
        note = f"scan inputs of {first} (chain 2) and {second} (chain 5) swapped"
    elif kind == "enable":
        flop = middle(6)
        text, old = netlist.replace_pin(text, flop, "SE", "1'b0")
        note = f"scan enable of {flop} on chain 6 tied low instead of {old}"
    elif kind == "head":
        # Move the segment after the first change of clock to the head of its
        # chain, which keeps the chain whole and its length
        for chain in range(len(chains)):
            entry = chains[f"scan_in[{chain}]"]
            members, clocks = entry["members"], entry["clocks"]
            changes = [position for position in range(1, len(members))
                       if SCAN_FLOP.match(members[position].cell) and clocks[position] != clocks[0]]
            if not changes:
                continue
            inner = changes[0]
            returns = [position for position in range(inner + 1, len(members))
                       if SCAN_FLOP.match(members[position].cell) and clocks[position] == clocks[0]]
            if not returns:
                continue
            head, inner, after = members[0].name, members[inner].name, members[returns[0]].name
            text, old_head = netlist.replace_pin(text, head, "SI", "scan_fault_head")
            text, old_inner = netlist.replace_pin(text, inner, "SI", old_head)
            text, old_after = netlist.replace_pin(text, after, "SI", old_inner)
            text, _ = netlist.replace_pin(text, head, "SI", old_after)
            note = f"chain {chain} starts on {inner} ({clocks[changes[0]]}), its segment moved ahead of {head}"
            break
        else:
            raise ChainError("no chain changes clock and back")
    else:
        raise ChainError(f"no fault named {kind}")
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as handle:
        handle.write(text)
    print(f"Fault {kind}: {note}, written to {output}", flush=True)


# Sort blocks by their generate index
def block_index(name):
    match = re.search(r"\[(\d+)\]", name)
    return (int(match.group(1)) if match else -1, name)


def write_bench(path, module, chains, cycles, seed):
    inputs = [name for name in module.port_order if module.ports[name][0] == "input"]
    clocks = [name for name in inputs if name in ("core_clk", "fabric_clk")]
    if not clocks:
        raise ChainError(f"{module.name} has no clock port")
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_bench;", "",
             "  logic clock = 1'b0;",
             f"  logic [{chains - 1}:0] scan_in = '0;",
             f"  wire [{chains - 1}:0] scan_out;",
             f"  logic [31:0] state [{chains}];", ""]
    connections = []
    for name in module.port_order:
        direction, (msb, lsb) = module.ports[name]
        width = 1 if msb is None else abs(msb - lsb) + 1
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines += ["",
              "  // Shift one pseudo-random bit a chain each cycle, and sample the outputs",
              "  // before the rising edge, after the lockup latches have opened",
              "  initial begin",
              f"    for (int chain = 0; chain < {chains}; chain++) state[chain] = 32'h{seed:08x} ^ (chain * 32'h9e3779b9);",
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      #1;",
              f"      for (int chain = 0; chain < {chains}; chain++) begin",
              "        state[chain] = state[chain] ^ (state[chain] << 13);",
              "        state[chain] = state[chain] ^ (state[chain] >> 17);",
              "        state[chain] = state[chain] ^ (state[chain] << 5);",
              "        scan_in[chain] = state[chain][0];",
              "      end",
              "      #3;",
              "      $display(\"shift %0d %b %b\", cycle, scan_in, scan_out);",
              "      #1 clock = 1'b1;",
              "      #5 clock = 1'b0;",
              "    end",
              "    $display(\"shift done\");",
              "    $finish;",
              "  end", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(command, files, work, log):
    file_list = os.path.abspath(os.path.join(work, "files.f"))
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in files) + "\n")
    words = [word.replace("{files}", file_list).replace("{top}", "scan_shift_bench") for word in shlex.split(command)]
    print(f"Simulating: {' '.join(words)}", flush=True)
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(words, stdout=output, stderr=subprocess.STDOUT, cwd=work).returncode
    print(f"Simulation ended with {status} after {time.time() - start:.0f} s, log {log}", flush=True)
    samples = {}
    done = False
    with open(log) as handle:
        for line in handle:
            match = re.match(r"\s*shift (\d+) ([01xXzZ]+) ([01xXzZ]+)\s*$", line)
            if match:
                samples[int(match.group(1))] = (match.group(2), match.group(3))
            elif line.strip() == "shift done":
                done = True
    if status or not done:
        raise ChainError(f"the simulation did not finish (exit {status}), see {log}")
    return samples


# Judge each chain's output
def judge(samples, chains, lengths, parities, cycles):
    misses = []
    for chain in range(chains):
        if chain not in lengths:
            misses.append(f"chain {chain}: no traced length to judge against")
            continue
        length, parity = lengths[chain], parities[chain]
        bit = chains - 1 - chain
        sent = [samples[cycle][0][bit] for cycle in range(cycles)]
        seen = [samples[cycle][1][bit].lower() for cycle in range(cycles)]
        expected = {"0": "1", "1": "0"} if parity else {"0": "0", "1": "1"}
        window = range(length, cycles)
        wrong = [cycle for cycle in window if seen[cycle] != expected[sent[cycle - length]]]
        unknown = sum(1 for cycle in window if seen[cycle] not in "01")
        shifted = {}
        for offset in (length - 1, length + 1):
            if 0 <= offset < cycles:
                shifted[offset] = sum(1 for cycle in range(max(offset, length), cycles)
                                      if seen[cycle] == expected[sent[cycle - offset]])
        polarity = "inverted" if parity else "true"
        if wrong:
            first = wrong[0]
            misses.append(f"chain {chain}: {len(wrong)} of {len(window)} bits wrong after {length} cycles "
                          f"({polarity}), {unknown} unknown; first at cycle {first}: "
                          f"{seen[first]} for {expected[sent[first - length]]}")
        else:
            near = ", ".join(f"{count} of {cycles - max(offset, length)} at {offset}" for offset, count in shifted.items())
            print(f"  pass  chain {chain}: {len(window)} bits arrive after {length} cycles, {polarity} "
                  f"(matches one cycle off: {near})", flush=True)
    return misses


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a final netlist.")
    parser.add_argument("--key", required=True, help="name of the check in the verdict line")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a block that the top instantiates")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a cell without Liberty function")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--port-clock", default="core_clk", help="clock that every chain starts and ends on")
    parser.add_argument("--inject", choices=("cut", "swap", "enable", "head"),
                        help="write a faulted copy instead of simulating")
    parser.add_argument("--inject-output", help="path of the faulted copy")
    arguments = parser.parse_args()
    if arguments.inject and not arguments.inject_output:
        parser.error("--inject needs --inject-output")

    misses = []
    try:
        command = os.environ.get("SIMULATE_NETLIST", "")
        if not command and not arguments.inject:
            raise ChainError("SIMULATE_NETLIST names no simulator command")
        os.makedirs(arguments.work, exist_ok=True)
        directions = netlist.liberty_pins(netlist.kit_liberty(arguments.liberty))

        # Trace each block's chains, then the top's through them
        blocks = {}
        block_files = []
        physical = set()
        for entry in arguments.block:
            name, path = entry.split("=", 1)
            module, chains, unused, failures, _ = trace_level(path, name, directions, {}, arguments.chains)
            misses.extend(failures)
            if unused:
                misses.append(f"{name}: {len(unused)} scan flops on no chain, {unused[0]} first")
            blocks[name] = {port: chain for port, chain in chains.items()}
            directions[name] = {port: entry[0] for port, entry in module.ports.items()}
            for port, chain in chains.items():
                print(f"  {name} {port} -> {chain['out']}: {chain['flops']} flops, {chain['latches']} latches, "
                      f"{'inverted' if chain['parity'] else 'true'}", flush=True)
            block_files.append(path)
            physical |= {instance.cell for instance in module.instances if netlist.is_physical_only(instance.cell)}
        module, chains, unused, failures, order = trace_level(arguments.netlist, arguments.top, directions, blocks,
                                                              arguments.chains)
        indexed = sorted((instance.name for instance in module.instances if instance.cell in blocks), key=block_index)
        if blocks:
            print(f"  {len(order)} blocks in cascade order: {' '.join(order)}", flush=True)
            if order != indexed:
                misses.append(f"the cascade order differs from the index order {' '.join(indexed)}")
        misses.extend(failures)
        physical |= {instance.cell for instance in module.instances if netlist.is_physical_only(instance.cell)}
        if unused:
            misses.append(f"{arguments.top}: {len(unused)} scan flops on no chain, {unused[0]} first")

        # Fault a copy of a good netlist and stop
        if arguments.inject:
            if misses:
                raise ChainError("the netlist to fault is not whole: " + "; ".join(misses))
            inject(arguments.netlist, arguments.inject_output, chains, arguments.inject)
            return 0

        lengths = {}
        parities = {}
        for chain in range(arguments.chains):
            entry = chains.get(f"scan_in[{chain}]")
            if entry is None:
                continue
            if entry["out"] != f"scan_out[{chain}]":
                misses.append(f"chain {chain} ends at {entry['out']}, not scan_out[{chain}]")
                continue
            if entry["last"] != "latch" or not LOCKUP_NAME.match(entry["last_name"].split("/")[-1]):
                misses.append(f"chain {chain} ends in {entry['last_name'] or 'a wire'}, not a lockup latch scan_lockup_*")
                continue
            if entry["own_after_blocks"]:
                misses.append(f"chain {chain} has {entry['own_after_blocks']} cells of {arguments.top} after its first block")
                continue
            through = " ".join(f"{instance}" for instance, *_ in entry["elements"])
            passed = [instance for instance, *_ in entry["elements"]]
            pins = {pin for _, pin, *_ in entry["elements"]}
            if blocks and (passed != order or passed != indexed or pins != {f"scan_in[{chain}]"}):
                misses.append(f"chain {chain} passes {' '.join(passed) or 'no block'} through {sorted(pins)}, "
                              f"not chain {chain} of each block in index and cascade order")
                continue
            own = entry["flops"] - sum(element[3] for element in entry["elements"])
            print(f"  chain {chain}: {entry['flops']} flops ({own} of {arguments.top}), {entry['latches']} latches, "
                  f"{'inverted' if entry['parity'] else 'true'}{', through ' + through if through else ''}", flush=True)
            clock_misses, summary = check_clocks(chain, entry, arguments.port_clock)
            print(f"  chain {chain} clocks: {summary}", flush=True)
            misses.extend(clock_misses)
            lengths[chain] = entry["flops"]
            parities[chain] = entry["parity"]
        if not lengths:
            raise ChainError("no chain could be traced")

        # Write the models and the bench at run time
        cells = os.path.join(arguments.work, "cell_models.v")
        print("Writing cell models from Liberty", flush=True)
        write_cell_models(netlist.kit_liberty(arguments.liberty), cells, physical)
        cycles = max(lengths.values()) + MARGIN
        bench = os.path.join(arguments.work, "scan_shift_bench.sv")
        write_bench(bench, module, arguments.chains, cycles, random.Random(arguments.seed).getrandbits(32) | 1)
        files = [cells] + arguments.model + block_files + [arguments.netlist, bench]
        samples = simulate(command, files, arguments.work, os.path.join(arguments.work, "simulation.log"))
        missing = [cycle for cycle in range(cycles) if cycle not in samples]
        if missing:
            raise ChainError(f"{len(missing)} cycles missing from the simulation's output")
        misses.extend(judge(samples, arguments.chains, lengths, parities, cycles))
    except (ChainError, netlist.NetlistError, OSError) as error:
        misses.append(str(error))

    for miss in misses:
        print(f"  MISS  {miss}")
    if misses:
        print(f"check {arguments.key} miss {len(misses)} misses in the scan shift of {arguments.top}")
        return 1
    print(f"check {arguments.key} pass {arguments.chains} chains of {arguments.top} shift through, "
          f"{min(lengths.values())} to {max(lengths.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
