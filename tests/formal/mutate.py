#!/usr/bin/env python3
"""Write a copy of an RTL file with one line changed and its module renamed

The copy stands for one mutant of the sign-off's draw in the project's own proofs.
The line must hold the old text exactly once, and the file must declare the module
once, so that an RTL edit that moves or changes the line stops the proof instead of
proving something else.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--line", type=int, required=True, help="line number, counted from 1")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--module", required=True, help="module to rename")
    parser.add_argument("--rename", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")
    if not 1 <= args.line <= len(lines):
        sys.exit(f"mutate: {args.source} has no line {args.line}")
    text = lines[args.line - 1]
    if text.count(args.old) != 1:
        sys.exit(f"mutate: line {args.line} of {args.source} does not hold '{args.old}' exactly once: '{text.strip()}'")
    lines[args.line - 1] = text.replace(args.old, args.new)

    declaration = re.compile(r"^module\s+" + re.escape(args.module) + r"\b")
    found = [n for n, line in enumerate(lines) if declaration.match(line)]
    if len(found) != 1:
        sys.exit(f"mutate: {args.source} declares module {args.module} {len(found)} times")
    lines[found[0]] = declaration.sub(f"module {args.rename}", lines[found[0]])

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"mutate: {args.out}: line {args.line} '{args.old}' -> '{args.new}', module {args.rename}")


if __name__ == "__main__":
    main()
