#!/usr/bin/env python3
"""Hand-written mutants of a patched copy of the sources, each run through the sign-off bench."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys


def read_mutants(path):
    mutants = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = re.split(r"(?<!\\)\|", line.rstrip("\n"))
        if len(fields) != 4:
            raise SystemExit(f"{path}:{number}: expected NAME|FILE|OLD|NEW")
        name, file, old, new = fields
        mutants.append((name, file, unescape(old), unescape(new)))
    return mutants


def unescape(text):
    return text.replace("\\|", "|").replace("\\&", "&").replace("\\n", "\n")


def prepare(name, file, old, new, arguments):
    folder = os.path.join(arguments.work, name)
    shutil.rmtree(folder, ignore_errors=True)
    source = os.path.join(folder, "src")
    shutil.copytree(arguments.src, source)
    if file:
        path = os.path.join(source, file)
        text = open(path).read()
        if text.count(old) != 1:
            return None, f"mutant text found {text.count(old)} times in {file}"
        open(path, "w").write(text.replace(old, new))
    design = open(os.path.join(arguments.src, "design.json")).read()
    open(os.path.join(source, "design.json"), "w").write(design.replace(arguments.src.rstrip("/") + "/", source + "/"))
    config = open(arguments.config).read()
    config, count = re.subn(r'(?m)^design = ".*"$', f'design = "{source}/design.json"', config)
    if count != 1:
        return None, f"no design line in {arguments.config}"
    config_path = os.path.join(folder, "bench.toml")
    open(config_path, "w").write(config)
    return config_path, None


def run(mutant, arguments):
    name, file, old, new = mutant
    config, error = prepare(name, file, old, new, arguments)
    if error:
        return name, "error", error
    folder = os.path.dirname(config)
    result = subprocess.run([arguments.signoff, "run", config, "--only", "design,bench", "--out",
                             os.path.join(folder, "signoff")], capture_output=True, text=True)
    with open(os.path.join(folder, "signoff.txt"), "w") as log:
        log.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if not any(line.startswith("PASS  design") for line in lines):
        return name, "error", "the design check did not pass"
    failing = sorted({match.group(1) for line in lines
                      for match in [re.search(r"fail run/test=([\w]+)", line)] if match})
    if any(line.startswith("PASS  bench") for line in lines):
        return name, "survived", ""
    if any(line.startswith("FAIL  bench") for line in lines):
        return name, "caught", ",".join(failing)
    return name, "error", "no bench verdict"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--src", required=True, help="patched copy with its design.json, from the project root")
    parser.add_argument("--config", required=True, help="sign-off configuration whose design line is replaced")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--signoff", default="signoff")
    arguments = parser.parse_args()

    mutants = read_mutants(arguments.mutants)
    os.makedirs(arguments.work, exist_ok=True)

    # The copy without a mutant must pass, or no verdict means anything
    name, verdict, detail = run(("unmutated", "", "", ""), arguments)
    print(f"{name:24} {'passes' if verdict == 'survived' else verdict:9} {detail}")
    if verdict != "survived":
        print("FAIL: the bench does not pass on the unmutated copy")
        return 1

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda mutant: run(mutant, arguments), mutants))
    with open(os.path.join(arguments.work, "table.txt"), "w") as table:
        for name, verdict, detail in results:
            line = f"{name:24} {verdict:9} {detail}"
            print(line)
            table.write(line + "\n")
    caught = sum(verdict == "caught" for name, verdict, detail in results)
    print(f"mutants caught: {caught} of {len(results)}")
    return 0 if caught == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
