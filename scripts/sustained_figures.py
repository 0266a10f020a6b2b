#!/usr/bin/env python3
"""Run the bench's sustained run and write its figures, with the commit and the command, as a hand-off file.

The run is the one that design.json lists for the test named by --test: its RTL and bench files, include
folders, plusargs and the period of the clock named by --clock, as the sign-off bench check runs it, here in the simulator
command given by --sim, with the kit's memory and cell models given by --models. The bench prints each figure
as 'FIGURE <name> <value>'. The script fails (exit 1) if the simulator fails or times out, if the bench does
not print BENCH PASS, or if any figure named by --figures is missing or not a whole number.
"""

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"sustained-figures: fail, {message}", file=sys.stderr)
    sys.exit(1)


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--test", required=True, help="the bench run's +test= name")
    parser.add_argument("--clock", default="clk", help="the clock whose period the bench takes as +period_ns")
    parser.add_argument("--figures", nargs="+", required=True, help="figure names the bench must print")
    parser.add_argument("--sim", required=True, help="simulator command, split on blanks")
    parser.add_argument("--models", nargs="*", default=[], help="kit memory and cell models")
    parser.add_argument("--log", required=True, help="the simulator's output")
    parser.add_argument("--out", required=True, help="the figures file")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    runs = [plusargs for plusargs in bench["plusargs"] if f"+test={args.test}" in plusargs.split()]
    if len(runs) != 1:
        fail(f"{args.design} lists {len(runs)} bench runs with +test={args.test}, not one")
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if not clocks:
        fail(f"{args.design} has no clock on port {args.clock}")

    for path in args.models:
        if not Path(path).is_file():
            fail(f"model {path} is missing")

    command = shlex.split(args.sim)
    command += ["--top", bench["top"], "--timescale", bench["timescale"]]
    command += [f"-I{folder}" for folder in bench["inc"] + design["inc"]]
    command += design["files"] + args.models + bench["files"]
    command += runs[0].split() + [f"+period_ns={clocks[0]['period_ns']}"]

    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the run took more than {args.timeout} s")
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    Path(args.log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"the simulator exited with {result.returncode}; log in {args.log}")
    lines = result.stdout.splitlines()
    if "BENCH PASS" not in lines:
        fail(f"the bench did not print BENCH PASS; log in {args.log}")

    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (\S+)", line.strip())
        if match:
            figures[match.group(1)] = match.group(2)
    missing = [name for name in args.figures if name not in figures]
    if missing:
        fail(f"the bench printed no figure {', '.join(missing)}; log in {args.log}")
    for name in args.figures:
        if not re.fullmatch(r"\d+", figures[name]):
            fail(f"figure {name} is '{figures[name]}', not a whole number of cycles")

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=all").splitlines()]
    tree = "clean" if not changed else "modified, " + ", ".join(changed)
    version = subprocess.run([command[0], "--version"], capture_output=True, text=True).stdout.strip()
    summary = [line for line in lines if re.search(r"\d+ steps, ", line)]

    text = [
        f"Sustained run of the bench, +test={args.test}, written by scripts/sustained_figures.py; do not edit.",
        "",
    ]
    text += [f"bench_{name} {figures[name]}" for name in args.figures]
    text += [
        "",
        f"commit {commit}",
        f"tree {tree}",
        f"run (in the checkout) {shlex.join(command)}",
        f"simulator {version or 'gave no version'}",
        f"bench {lines[0] if lines else ''}",
    ]
    text += [f"bench {line.split(' ns ', 1)[-1]}" for line in summary]
    text.append("bench BENCH PASS")
    Path(args.out).write_text("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
