#!/usr/bin/env python3
"""Write a copy of one RTL file with source changes."""

import argparse
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--change", nargs=3, action="append", required=True,
                        metavar=("LINE", "OLD", "NEW"), help="replace OLD by NEW on that line")
    parser.add_argument("--module", nargs=2, metavar=("NAME", "RENAMED"),
                        help="rename the module, so that both copies fit in one design")
    args = parser.parse_args()

    lines = pathlib.Path(args.source).read_text().splitlines(keepends=True)
    # Each change must match exactly once on its own line, so that an edit of
    # the RTL stops the proof instead of moving it to other logic.
    for line, old, new in args.change:
        index = int(line) - 1
        if lines[index].count(old) != 1:
            sys.exit(f"{args.source}:{line}: '{old}' found {lines[index].count(old)} times")
        lines[index] = lines[index].replace(old, new)

    if args.module:
        name, renamed = args.module
        header = f"module {name}\n"
        if header not in lines:
            sys.exit(f"{args.source}: no line '{header.strip()}'")
        lines[lines.index(header)] = f"module {renamed}\n"

    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text("".join(lines))


if __name__ == "__main__":
    main()
