#!/usr/bin/env python3
# Title line of a released view

import argparse
import re
import sys

# A writer's own stamp, such as a generated-by or libraries line at the head
WRITER_STAMP = re.compile(r'^\s*(#|/\*)\s*(generated-by|libraries):')


def main():
    parser = argparse.ArgumentParser(description="Replace a writer's stamp with the title line of the set.")
    parser.add_argument("--title", required=True)
    parser.add_argument("--comment", choices=["#", "/*"], required=True)
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.input) as source:
        lines = source.readlines()
    if not lines:
        sys.exit(f"handoff stamp: {args.input} is empty")

    # Drop the stamp lines at the head only
    head = 0
    while head < len(lines) and WRITER_STAMP.match(lines[head]):
        head += 1
    title = f"# {args.title}\n" if args.comment == "#" else f"/* {args.title} */\n"
    with open(args.output, "w") as out:
        out.write(title)
        out.writelines(lines[head:])
    print(f"handoff stamp: {args.output} ({head} writer lines replaced by the title)")


if __name__ == "__main__":
    main()
