#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+ |\S+)(\s*\()(.*?)(\);)", re.MULTILINE | re.DOTALL)


def pin_pattern(pin):
    return re.compile(r"\.%s\(([^()]*)\)" % re.escape(pin))


def instances_of(text, cell):
    return [match for match in INSTANCE.finditer(text) if match.group(2) == cell]


def change_function(text, args):
    # Both cells have pins A, B and Y, so only the function changes.
    found = instances_of(text, args.cell)
    if len(found) <= args.index:
        sys.exit(f"fewer than {args.index + 1} instances of {args.cell}")
    match = found[args.index]
    print(f"{match.group(4).strip()}: {args.cell} becomes {args.into}")
    return text[:match.start(2)] + args.into + text[match.end(2):]


def swap_connection(text, args):
    found = instances_of(text, args.cell)
    if len(found) <= args.index + 1:
        sys.exit(f"fewer than {args.index + 2} instances of {args.cell}")
    first, second = found[args.index], found[args.index + 1]
    pattern = pin_pattern(args.pin)
    first_net = pattern.search(first.group(6))
    second_net = pattern.search(second.group(6))
    if not first_net or not second_net:
        sys.exit(f"pin {args.pin} is not connected on both instances")
    if first_net.group(1).strip() == second_net.group(1).strip():
        sys.exit(f"pin {args.pin} has the same net on both instances")
    print(f"{first.group(4).strip()}.{args.pin} ({first_net.group(1).strip()}) and "
          f"{second.group(4).strip()}.{args.pin} ({second_net.group(1).strip()}) are swapped")

    # Second instance first, so the offsets of the first stay valid.
    body_start = second.start(6)
    text = (text[:body_start + second_net.start(1)] + first_net.group(1)
            + text[body_start + second_net.end(1):])
    body_start = first.start(6)
    return (text[:body_start + first_net.start(1)] + second_net.group(1)
            + text[body_start + first_net.end(1):])


def main():
    parser = argparse.ArgumentParser(description="Copy of a gate-level netlist with one fault")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--kind", choices=["function", "swap"], default="function")
    parser.add_argument("--cell", default="sg13g2_nand2_1")
    parser.add_argument("--into", default="sg13g2_nor2_1")
    parser.add_argument("--pin", default="A")
    parser.add_argument("--index", type=int, default=0)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    mutant = change_function(text, args) if args.kind == "function" else swap_connection(text, args)
    if mutant == text:
        sys.exit("the mutant equals the netlist")
    with open(args.output, "w") as target:
        target.write(mutant)


if __name__ == "__main__":
    main()
