#!/usr/bin/env python3
"""Expand the top's pin order in doc/interface.rst into one port bit a line.

Each output line is the edge and the port bit, west to east along the south
edge and south to north along the west edge, for the floorplan to place.
"""

import argparse
import re
from pathlib import Path

EDGES = (("south", "from west to east along the south edge"),
         ("west", "from south to north along the west edge"))


def literal_block(text, phrase):
    """The indented block that follows the paragraph naming the edge."""
    start = text.index(phrase)
    lines = text[start:].splitlines()[1:]
    while lines and not lines[0].strip():
        lines.pop(0)
    block = []
    for line in lines:
        if line.strip() and not line.startswith("    "):
            break
        block.append(line.strip())
    return " ".join(block).split()


def expand_bits(token):
    match = re.fullmatch(r"(\w+)\[(\d+)\.\.(\d+)\]", token)
    if not match:
        return [token]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{i}]" for i in range(first, last + step, step)]


def expand_ellipsis(tokens):
    """'a0_x a0_y ... a3_x a3_y' stands for the groups a0 to a3."""
    result = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "...":
            result.append(tokens[index])
            index += 1
            continue
        before = re.match(r"([a-z]+)(\d+)_", result[-1])
        after = re.match(r"([a-z]+)(\d+)_", tokens[index + 1])
        if not before or not after or before.group(1) != after.group(1):
            raise SystemExit(f"cannot expand '...' between {result[-1]} and {tokens[index + 1]}")
        prefix, low, high = before.group(1), int(before.group(2)), int(after.group(2))
        group = [t for t in result if t.startswith(f"{prefix}{low}_")]
        for number in range(low + 1, high):
            result += [t.replace(f"{prefix}{low}_", f"{prefix}{number}_", 1) for t in group]
        index += 1
    return result


def pin_order(rst_path):
    text = Path(rst_path).read_text()
    section = text[text.index("Pin order\n---------"):]
    order = []
    for edge, phrase in EDGES:
        tokens = expand_ellipsis(literal_block(section, phrase))
        for token in tokens:
            order += [(edge, bit) for bit in expand_bits(token)]
    names = [bit for _, bit in order]
    if len(names) != len(set(names)):
        raise SystemExit("a port appears twice in the pin order")
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    order = pin_order(args.interface)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(f"{edge} {bit}\n" for edge, bit in order))


if __name__ == "__main__":
    main()
