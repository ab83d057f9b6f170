#!/usr/bin/env python3
"""Write a routed DEF as a placed one: without filler cells and without the nets' wires."""
import argparse
import pathlib
import re


def section(text, name, edit):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        return text
    statements = [part.strip() for part in match.group(1).split(";") if part.strip()]
    kept = [edited for edited in map(edit, statements) if edited is not None]
    body = "".join(f"{statement} ;\n" for statement in kept)
    return text[:match.start()] + f"{name} {len(kept)} ;\n{body}END {name}" + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--filler", default=r"FILLER\w*", help="masters of the filler cells, a regular expression")
    args = parser.parse_args()

    filler = re.compile(rf"- \S+ {args.filler}\s")
    text = args.routed.read_text()
    text = section(text, "COMPONENTS", lambda statement: None if filler.match(statement + " ") else statement)
    text = section(text, "NETS", lambda statement: re.split(r"\s\+ ", statement, maxsplit=1)[0])
    args.out.write_text(text)


if __name__ == "__main__":
    main()
