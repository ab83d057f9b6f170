#!/usr/bin/env python3
"""Build the top-level testbench and run the runs that design.json lists."""

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIM = os.path.join("tools", "sim_bench.sh")


def file_list(design, rtl_dir, models_dir):
    files = []
    for path in design["files"]:
        if rtl_dir and path.startswith("rtl/"):
            path = os.path.join(rtl_dir, path[len("rtl/"):])
        files.append(path)
    models = sorted(os.path.join(models_dir, name) for name in os.listdir(models_dir)
                    if name.endswith(".sv"))
    return files + models + design["bench"]["files"]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def last_line(text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    return lines[-1] if lines else ""


def one_run(args, folder, list_path, plusargs, period):
    binary = os.path.join(folder, "obj")
    words = plusargs.split() + ["+period_ns=%g" % period]
    name = run_name(plusargs)
    log_path = os.path.join(folder, "logs", name + ".log")
    if args.simulator == "four-state":
        seed = "1"
        for word in words:
            if word.startswith("+seed="):
                seed = word.split("=", 1)[1]
        command = [SIM, "four-state", list_path, seed]
        if args.random_start is not None:
            command += ["--random-start", str(args.random_start)]
        command += words
    else:
        command = [SIM, "run", binary] + words
    start = time.time()
    with open(log_path, "w") as log:
        status = subprocess.call(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                 timeout=args.timeout)
    seconds = time.time() - start
    with open(log_path) as log:
        text = log.read()
    figures = [line.split(None, 2)[1:] for line in text.splitlines() if line.startswith("FIGURE ")]
    failed = ("BENCH FAIL" in text or "$error" in text or last_line(text) != "BENCH PASS")
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    return name, not failed and status == 0, seconds, figures, errors, log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--only", action="append", default=[], help="runs whose plusargs contain this text")
    parser.add_argument("--rtl", help="folder that stands in for rtl/")
    parser.add_argument("--name", default="verilator", help="build folder under build/bench")
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--simulator", choices=["verilator", "four-state"], default="verilator")
    parser.add_argument("--random-start", type=int, metavar="SEED",
                        help="four-state simulator only: random two-state start of mfa_top")
    parser.add_argument("--plusargs", action="append", default=[],
                        help="run these plusargs instead of design.json's list")
    args = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    folder = os.path.join(ROOT, "build", "bench", args.name)
    os.makedirs(os.path.join(folder, "logs"), exist_ok=True)
    list_path = os.path.join(folder, "files.f")
    with open(list_path, "w") as handle:
        handle.write("\n".join(file_list(design, args.rtl, os.path.join(ROOT, "tb", "models"))) + "\n")

    if args.simulator == "verilator" and not args.no_build:
        start = time.time()
        with open(os.path.join(folder, "logs", "build.log"), "w") as log:
            status = subprocess.call([SIM, "build", list_path, os.path.join(folder, "obj")],
                                     cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        print("build: %s in %.0f s" % ("done" if status == 0 else "FAILED", time.time() - start))
        if status != 0:
            return 1

    runs = args.plusargs or design["bench"]["plusargs"]
    if args.only:
        runs = [run for run in runs if any(text in run for text in args.only)]

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = []
        for plusargs in runs:
            jobs.append(pool.submit(one_run, args, folder, list_path, plusargs, period))
        for job in jobs:
            results.append(job.result())

    total = 0.0
    passed = 0
    for name, ok, seconds, figures, errors, log_path in results:
        total += seconds
        passed += ok
        shown = "  ".join("%s %s" % (figure[0], figure[1]) for figure in figures if len(figure) == 2)
        print("%-28s %-4s %6.1f s  %s" % (name, "pass" if ok else "FAIL", seconds, shown))
        for line in errors[:6]:
            print("    " + line)
    print("%d of %d runs passed, %.1f s of runs together" % (passed, len(results), total))
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
