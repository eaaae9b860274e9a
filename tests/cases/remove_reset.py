#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy of an RTL file with the reset of one register removed")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--register", required=True, help="register whose reset assignment is dropped")
    args = parser.parse_args()

    lines = open(args.source).read().splitlines(keepends=True)
    assignment = re.compile(r"^\s*%s\s*<=" % re.escape(args.register))
    reset_branch = re.compile(r"^\s*if\s*\(\s*!\s*\w*rst_n\w*\s*\)\s*begin")
    found = []
    inside = False
    for number, line in enumerate(lines):
        if reset_branch.match(line):
            inside = True
        elif inside and re.match(r"^\s*end\b", line):
            inside = False
        elif inside and assignment.match(line):
            found.append(number)

    # Exactly one reset assignment, so the copy differs from the source in one known place.
    if len(found) != 1:
        sys.exit(f"{args.source}: {len(found)} reset assignments of {args.register}, one expected")
    print(f"{args.source}:{found[0] + 1}: removed {lines[found[0]].strip()}")
    del lines[found[0]]
    with open(args.output, "w") as target:
        target.writelines(lines)


if __name__ == "__main__":
    main()
