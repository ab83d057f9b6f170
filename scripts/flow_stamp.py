#!/usr/bin/env python3
"""Write the hash of a stage's inputs, touching the stamp only when it changes.

A make rule that depends on the stamp then reruns when the content of its
inputs or settings changes, whatever the files' dates say.
"""
import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--setting", action="append", default=[],
                        help="a setting that the stage depends on, as text")
    args = parser.parse_args()

    digest = hashlib.sha256()
    lines = []
    for path in args.inputs:
        if not path.is_file():
            sys.exit(f"flow_stamp: {path} is missing")
        file_digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{file_digest}  {path}")
    for setting in args.setting:
        lines.append(f"setting  {setting}")
    text = "\n".join(lines) + "\n"
    digest.update(text.encode())
    content = f"{digest.hexdigest()}\n{text}"

    old = args.stamp.read_text() if args.stamp.is_file() else None
    if old != content:
        args.stamp.parent.mkdir(parents=True, exist_ok=True)
        args.stamp.write_text(content)


if __name__ == "__main__":
    main()
