#!/usr/bin/env python3
"""Derives stage margins from a build's endpoint dumps and compares them with the flow's margin table."""

import argparse
import math
import os
import statistics
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_margins import CHECKS, STAGES, InputError, merge_signoff, read_dump, read_margins  # noqa: E402

SIGNOFF_CORNERS = ("slow", "fast")


def round_up(value, step):
    return int(math.ceil(value / step) * step)


def read_level(folder):
    """Stage dumps and the merged sign-off dump of one level, as run_own_checks.sh names them."""
    stages = {}
    for stage in STAGES:
        path = os.path.join(folder, f"endpoints_{stage}.txt")
        named, slacks = read_dump(path)
        if named != stage:
            raise InputError(f"{path} is a dump of stage {named}")
        stages[stage] = slacks
    corners = [read_dump(os.path.join(folder, f"endpoints_signoff_{corner}.txt"))[1] for corner in SIGNOFF_CORNERS]
    return stages, merge_signoff(corners)


def endpoints_that_matter(signoff, column, worst):
    """The given number of worst endpoints by sign-off slack, and every failing one."""
    timed = sorted((slacks[column], endpoint) for endpoint, slacks in signoff.items()
                   if not math.isinf(slacks[column]))
    chosen = {endpoint for _, endpoint in timed[:worst]}
    chosen.update(endpoint for slack, endpoint in timed if slack < 0)
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--margins", required=True, help="the flow's margin table (flow/margins.tcl), only read")
    parser.add_argument("--dumps", action="append", default=[], metavar="LEVEL=FOLDER", required=True,
                        help="folder with the stage and sign-off dumps of one level (dmt_lane=build/own_checks/lane)")
    parser.add_argument("--worst", type=int, default=1000, help="worst endpoints by sign-off slack that count")
    parser.add_argument("--guard", type=float, default=5.0, help="added to the largest loss (ps)")
    parser.add_argument("--step", type=int, default=5, help="margins are rounded up to this (ps)")
    parser.add_argument("--coverage", type=float, default=95.0,
                        help="least share of those endpoints that each stage dump must time (percent)")
    parser.add_argument("--run", default="", help="the build measured, for the first lines of the outputs")
    parser.add_argument("--output", required=True, metavar="FOLDER",
                        help="folder for stage_margins.tcl (derived) and margin_comparison.txt")
    arguments = parser.parse_args()

    derived_path = os.path.join(arguments.output, "stage_margins.tcl")
    comparison_path = os.path.join(arguments.output, "margin_comparison.txt")
    if os.path.realpath(arguments.margins) in (os.path.realpath(derived_path), os.path.realpath(comparison_path)):
        print(f"derive_margins: the outputs in {arguments.output} would overwrite {arguments.margins}", file=sys.stderr)
        return 2

    # An output of an earlier run must not outlive a run that fails on its inputs.
    for path in (derived_path, comparison_path):
        if os.path.exists(path):
            os.remove(path)

    levels = []
    table = {}
    try:
        for entry in arguments.dumps:
            level, separator, folder = entry.partition("=")
            if not separator or not level.isidentifier():
                raise InputError(f"--dumps {entry}: expected LEVEL=FOLDER")
            table[level] = read_margins(arguments.margins, level)
            levels.append((level, *read_level(folder)))
    except InputError as error:
        print(f"derive_margins: {error}", file=sys.stderr)
        return 2

    # measured loss from each stage to sign-off
    margins = {}
    for level, stages, signoff in levels:
        for column, check in enumerate(CHECKS):
            chosen = endpoints_that_matter(signoff, column, arguments.worst)
            if not chosen:
                print(f"derive_margins: {level} has no endpoint timed for {check} at sign-off", file=sys.stderr)
                return 2
            failing = [endpoint for endpoint in chosen if signoff[endpoint][column] < 0]
            print(f"{level} {check}: {len(chosen)} endpoints, {len(failing)} failing at sign-off, "
                  f"sign-off slack up to {max(signoff[e][column] for e in chosen):.1f} ps")
            for stage in STAGES:
                slacks = stages[stage]
                losses = []
                unjudged = 0
                for endpoint in chosen:
                    if endpoint not in slacks or math.isinf(slacks[endpoint][column]):
                        unjudged += 1
                        continue
                    losses.append((slacks[endpoint][column] - signoff[endpoint][column], endpoint))
                if not losses or len(losses) < arguments.coverage / 100.0 * len(chosen):
                    print(f"derive_margins: {level} {stage} times only {len(losses)} of {len(chosen)} "
                          f"endpoints ({check})", file=sys.stderr)
                    return 2
                losses.sort()
                largest, worst_endpoint = losses[-1]
                values = [loss for loss, _ in losses]
                percentile = values[math.ceil(0.99 * len(values)) - 1]
                # A failing endpoint always loses more than its stage slack, so the largest loss
                # is above every failing endpoint's stage slack, and the margin too.
                stage_slacks = [slacks[e][column] for e in failing if e in slacks]
                highest_failing = f"{max(stage_slacks):.1f} ps" if stage_slacks else "none"
                margin = max(round_up(largest + arguments.guard, arguments.step), 0)
                print(f"  {stage:5} median {statistics.median(values):6.1f}  99th {percentile:6.1f}  "
                      f"largest {largest:6.1f} ps ({worst_endpoint})  failing endpoint at most {highest_failing}  "
                      f"untimed {unjudged}  margin {margin} ps")
                margins[level, stage, check] = margin

    # derived table, never the flow's
    os.makedirs(arguments.output, exist_ok=True)
    source = f" of {arguments.run}" if arguments.run else ""
    with open(derived_path, "w") as output:
        output.write(f"# Derived by scripts/derive_margins.py from the endpoint dumps{source}, for comparison with\n"
                     f"# {arguments.margins}. Each margin is the largest slack lost from the stage to sign-off by the\n"
                     f"# {arguments.worst} worst and every failing endpoint of the level, plus {arguments.guard:g} ps, "
                     f"rounded up to {arguments.step} ps.\n")
        for level, _, _ in levels:
            for stage in STAGES:
                for check in CHECKS:
                    output.write(f"set stage_margin({level},{stage},{check}) {margins[level, stage, check]}\n")
    print(f"derive_margins: wrote {derived_path}")

    # derived against the flow's table
    misses = []
    with open(comparison_path, "w") as output:
        output.write(f"# stage margins (ps) derived from the endpoint dumps{source}, against {arguments.margins}\n")
        output.write("level stage check derived table\n")
        for level, _, _ in levels:
            for stage in STAGES:
                for column, check in enumerate(CHECKS):
                    derived = margins[level, stage, check]
                    committed = table[level][stage][column]
                    output.write(f"{level} {stage} {check} {derived} {committed:g}\n")
                    if derived > committed:
                        misses.append((level, stage, check, derived, committed))
    print(f"derive_margins: wrote {comparison_path}")
    for level, stage, check, derived, committed in misses:
        print(f"MISS {level} {stage} {check}: derived {derived} ps, table {committed:g} ps")
    if misses:
        print(f"FAIL {len(misses)} derived stage margins exceed {arguments.margins}")
        return 1
    print(f"PASS no derived stage margin exceeds {arguments.margins}")
    return 0


if __name__ == "__main__":
    # A crash exits 2, so that the selftest, which expects 1, cannot take it for a miss.
    try:
        sys.exit(main())
    except Exception as error:
        print(f"derive_margins: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
