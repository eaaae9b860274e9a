#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN_LINE = re.compile(r"^chain (\d+) length (\d+)$")
CELL_LINE = re.compile(r"^  (\S+) (\S+)$")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
INSTANCE_LINE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LOCKUP_LATCH = re.compile(r"^sg13g2_dll")


class Fault(Exception):
    pass


# READERS
def read_netlist(path, top):
    """Ports of the top module and the cell of every instance inside it."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Fault(f"cannot read netlist {path}: {error.strerror}")
    ports = {}
    cells = {}
    inside = False
    for line in lines:
        if re.match(r"^module\s+%s\b" % re.escape(top), line):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("endmodule"):
            break
        port = PORT_LINE.match(line)
        if port:
            width = int(port.group(3)) - int(port.group(4)) + 1 if port.group(2) else 0
            ports[port.group(5)] = (port.group(1), width)
            continue
        instance = INSTANCE_LINE.match(line)
        if instance and instance.group(1) not in ("module", "input", "output", "wire", "assign"):
            cells[instance.group(2).lstrip("\\")] = instance.group(1)
    if not inside:
        raise Fault(f"netlist {path} has no module {top}")
    if not cells:
        raise Fault(f"netlist {path} has no instances in {top}")
    return ports, cells


def read_chains(path):
    """Chains in port order: each a list of ("flop", name) and ("lockup", name)."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Fault(f"cannot read chain report {path}: {error.strerror}")
    chains = {}
    declared = {}
    current = None
    for number, line in enumerate(lines, 1):
        header = CHAIN_LINE.match(line)
        cell = CELL_LINE.match(line)
        if header:
            current = int(header.group(1))
            if current in chains:
                raise Fault(f"{path}:{number}: chain {current} is listed twice")
            chains[current] = []
            declared[current] = int(header.group(2))
        elif cell and current is not None:
            kind = "lockup" if cell.group(1) == "lockup" else "flop"
            chains[current].append((kind, cell.group(2)))
        elif line.strip():
            raise Fault(f"{path}:{number}: unreadable line: {line}")
    if not chains:
        raise Fault(f"chain report {path} lists no chain")
    if sorted(chains) != list(range(len(chains))):
        raise Fault(f"chain report {path} numbers its chains {sorted(chains)}")
    for chain, cells in chains.items():
        flops = sum(1 for kind, _ in cells if kind == "flop")
        if flops != declared[chain]:
            raise Fault(f"{path}: chain {chain} declares {declared[chain]} flops and lists {flops}")
        if not cells or cells[0][0] != "flop":
            raise Fault(f"{path}: chain {chain} does not start on a flop")
    return [chains[chain] for chain in range(len(chains))]


# CHECKS AGAINST THE NETLIST
def check_cells(label, chains, cells):
    problems = []
    listed = set()
    for chain, members in enumerate(chains):
        for kind, name in members:
            if name in listed:
                problems.append(f"{name} is listed twice")
            listed.add(name)
            cell = cells.get(name)
            if cell is None:
                problems.append(f"chain {chain}: {name} is not in the netlist")
            elif kind == "flop" and not SCAN_FLOP.match(cell):
                problems.append(f"chain {chain}: {name} is a {cell}, not a scan flop")
            elif kind == "lockup" and not LOCKUP_LATCH.match(cell):
                problems.append(f"chain {chain}: {name} is a {cell}, not a lockup latch")
    outside = sorted(name for name, cell in cells.items() if SCAN_FLOP.match(cell) and name not in listed)
    if outside:
        problems.append(f"{len(outside)} scan flops are in no chain, first {outside[0]}")
    total = sum(1 for name, cell in cells.items() if SCAN_FLOP.match(cell))
    for problem in problems[:10]:
        print(f"FAIL netlist {label}: {problem}")
    if problems:
        raise Fault(f"{label}: the chain report does not match the netlist ({len(problems)} problems)")
    print(f"PASS netlist {label}: {total} scan flops, each in exactly one chain")


# OUTPUT
def escaped(name):
    return "\\" + name + " "


def port_slices(ports, name, first, count):
    if name not in ports:
        raise Fault(f"the netlist has no port {name}")
    direction, width = ports[name]
    if width != count:
        raise Fault(f"port {name} has {width or 1} bits, the chain report {count} chains")
    return f"{first + count - 1}:{first}"


def main():
    parser = argparse.ArgumentParser(description="Chain tables and DUT instance for the scan shift testbench")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-top", default="tmu_channel")
    parser.add_argument("--partition-chains")
    parser.add_argument("--partition", action="append", default=[],
                        help="INSTANCE:SCAN_IN_PORT:SCAN_OUT_PORT of the level's netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        ports, cells = read_netlist(args.netlist, args.top)
        level_chains = read_chains(args.chains)
        check_cells(args.top, level_chains, cells)

        # (label, scan-in port, scan-out port, path prefix, members) for each chain
        chains = []
        for index, members in enumerate(level_chains):
            chains.append((f"scan_in[{index}] -> scan_out[{index}]", "scan_in", "scan_out", index, "dut.", members))
        if args.partition:
            if not args.partition_netlist or not args.partition_chains:
                raise Fault("partitions need --partition-netlist and --partition-chains")
            _, partition_cells = read_netlist(args.partition_netlist, args.partition_top)
            partition_chains = read_chains(args.partition_chains)
            check_cells(args.partition_top, partition_chains, partition_cells)
            for entry in args.partition:
                instance, scan_in, scan_out = entry.split(":")
                if cells.get(instance) != args.partition_top:
                    raise Fault(f"{instance} is not a {args.partition_top} in {args.top}")
                for index, members in enumerate(partition_chains):
                    chains.append((f"{scan_in}[{index}] -> {scan_out}[{index}]", scan_in, scan_out, index,
                                   f"dut.{instance}.", members))

        # Scan ports of the netlist, taken in chain order from the testbench's vectors
        scan_ports = {}
        for number, (_, scan_in, scan_out, index, _, _) in enumerate(chains):
            scan_ports.setdefault(scan_in, (scan_out, number, 0))
            first_port, first_number, count = scan_ports[scan_in]
            scan_ports[scan_in] = (first_port, first_number, count + 1)
        connections = {}
        for scan_in, (scan_out, first, count) in scan_ports.items():
            connections[scan_in] = f"scan_in[{port_slices(ports, scan_in, first, count)}]"
            connections[scan_out] = f"scan_out[{port_slices(ports, scan_out, first, count)}]"
        fixed = {"clk": "core_clock", "ring_clk": "ring_clock", "rst_n": "1'b1", "ring_rst_n": "1'b1",
                 "scan_en": "1'b1", "test_mode": "1'b1", "mbist_mode": "1'b0"}
        for name in fixed:
            if name not in ports:
                raise Fault(f"the netlist has no port {name}")
        connections.update(fixed)
    except Fault as fault:
        print(f"FAIL scan shift bench: {fault}")
        return 1

    longest = max(sum(1 for kind, _ in members if kind == "flop") for *_, members in chains)
    latches = [(number, position, prefix, name)
               for number, (*_, prefix, members) in enumerate(chains)
               for position, name in lockup_positions(members)]

    # CHAIN TABLES
    with open(f"{args.out}/scan_chains.svh", "w") as table:
        table.write("// Written by scripts/scan_shift/write_bench.py from the chain report.\n")
        table.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        table.write(f"localparam int LONGEST = {longest};\n")
        table.write(f"localparam int LATCH_COUNT = {len(latches)};\n")
        lengths = ", ".join(str(sum(1 for kind, _ in members if kind == "flop")) for *_, members in chains)
        table.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        labels = ", ".join(f'"{label}"' for label, *_ in chains)
        table.write(f"localparam string CHAIN_LABEL [CHAIN_COUNT] = '{{{labels}}};\n")
        if latches:
            table.write("localparam int LATCH_CHAIN [LATCH_COUNT] = '{%s};\n" % ", ".join(str(c) for c, *_ in latches))
            table.write("localparam int LATCH_AFTER [LATCH_COUNT] = '{%s};\n" % ", ".join(str(p) for _, p, *_ in latches))
        else:
            table.write("localparam int LATCH_CHAIN [1] = '{0};\nlocalparam int LATCH_AFTER [1] = '{0};\n")

    # DUT AND CELL ACCESS
    with open(f"{args.out}/scan_cells.svh", "w") as access:
        access.write("// Written by scripts/scan_shift/write_bench.py from the chain report.\n")
        access.write(f"{args.top} dut (\n")
        entries = []
        for name, (direction, _) in ports.items():
            if name in connections:
                entries.append(f"  .{name}({connections[name]})")
            elif direction == "input":
                entries.append(f"  .{name}('0)")
            else:
                entries.append(f"  .{name}()")
        access.write(",\n".join(entries) + "\n);\n\n")

        access.write("task automatic name_cells();\n")
        for number, (*_, prefix, members) in enumerate(chains):
            position = 0
            for kind, name in members:
                if kind == "flop":
                    position += 1
                    access.write(f'  flop_name[{number}][{position}] = "{prefix}{name}";\n')
        for index, (_, _, prefix, name) in enumerate(latches):
            access.write(f'  latch_name[{index}] = "{prefix}{name}";\n')
        access.write("endtask\n\n")

        access.write("task automatic read_cells();\n")
        for number, (*_, prefix, members) in enumerate(chains):
            position = 0
            for kind, name in members:
                if kind == "flop":
                    position += 1
                    access.write(f"  flop_value[{number}][{position}] = {prefix}{escaped(name)}.Q;\n")
        for index, (_, _, prefix, name) in enumerate(latches):
            access.write(f"  latch_value[{index}] = {prefix}{escaped(name)}.Q;\n")
        access.write("endtask\n")

    print(f"scan shift bench: {len(chains)} chains, longest {longest} flops, {len(latches)} lockup latches")
    return 0


def lockup_positions(members):
    """Each lockup latch with the position (from 1 at scan in) of the flop ahead of it."""
    position = 0
    for kind, name in members:
        if kind == "flop":
            position += 1
        else:
            yield position, name


if __name__ == "__main__":
    sys.exit(main())
