#!/usr/bin/env python3
import argparse
import re
import sys


def read_chain(path, number):
    """Members of one chain in order from scan in: ("flop" or "lockup", name)."""
    members = None
    for line in open(path):
        header = re.match(r"^chain (\d+) length \d+$", line)
        if header:
            if members is not None:
                break
            if int(header.group(1)) == number:
                members = []
        elif members is not None and line.strip():
            kind, name = line.split()
            members.append(("lockup" if kind == "lockup" else "flop", name))
    if not members:
        sys.exit(f"chain {number} is not in {path}")
    return members


def instance_span(text, name):
    """Start and end of the connection list of one instance."""
    match = re.search(r"^\s*\w+\s+(?:\\%s |%s)\s*\(" % (re.escape(name), re.escape(name)), text, re.MULTILINE)
    if not match:
        sys.exit(f"instance {name} is not in the netlist")
    end = text.index(");", match.end())
    return match.end(), end


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    connection = re.search(r"\.%s\(([^()]*)\)" % pin, text[start:end])
    if not connection:
        sys.exit(f"{name}.{pin} is not connected")
    # An escaped name keeps the space that ends it.
    return connection.group(1)


def connect(text, name, pin, net):
    start, end = instance_span(text, name)
    body, count = re.subn(r"\.%s\([^()]*\)" % pin, lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"{name} has {count} connections of {pin}")
    return text[:start] + body + text[end:]


def flop_at(members, position):
    flops = [name for kind, name in members if kind == "flop"]
    if not 1 <= position <= len(flops):
        sys.exit(f"the chain has no flop at position {position}")
    return flops[position - 1]


def main():
    parser = argparse.ArgumentParser(description="Copy of a stitched netlist with one scan chain fault")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", required=True, help="chain report of the netlist")
    parser.add_argument("--kind", choices=["cut", "swap", "bypass"], required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=100, help="flop position from scan in, counted from 1")
    args = parser.parse_args()

    text = open(args.netlist).read()
    members = read_chain(args.chains, args.chain)

    # The scan input of one flop is left open.
    if args.kind == "cut":
        flop = flop_at(members, args.position)
        print(f"chain {args.chain}: {flop}.SCD ({pin_net(text, flop, 'SCD').strip()}) is left open")
        mutant = connect(text, flop, "SCD", "")

    # Two neighbouring flops change places, so the length stays and the order
    # does not.
    elif args.kind == "swap":
        first, second, third = (flop_at(members, args.position + offset) for offset in range(3))
        names = [name for _, name in members]
        start = names.index(first)
        if names[start:start + 3] != [first, second, third]:
            sys.exit(f"a lockup latch lies between positions {args.position} and {args.position + 2}")
        into_first, into_second, into_third = (pin_net(text, flop, "SCD") for flop in (first, second, third))
        mutant = connect(text, second, "SCD", into_first)
        mutant = connect(mutant, first, "SCD", into_third)
        mutant = connect(mutant, third, "SCD", into_second)
        print(f"chain {args.chain}: {first} and {second} change places")

    # The flop behind a lockup latch reads the latch's input instead of its
    # output.
    else:
        index = next((i for i, (kind, _) in enumerate(members) if kind == "lockup"), None)
        if index is None or index + 1 >= len(members):
            sys.exit(f"chain {args.chain} has no lockup latch with a flop behind it")
        latch, flop = members[index][1], members[index + 1][1]
        print(f"chain {args.chain}: {flop} bypasses {latch}")
        mutant = connect(text, flop, "SCD", pin_net(text, latch, "D"))

    if mutant == text:
        sys.exit("the copy equals the netlist")
    with open(args.output, "w") as target:
        target.write(mutant)


if __name__ == "__main__":
    main()
