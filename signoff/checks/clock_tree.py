#!/usr/bin/env python3
# Clock tree figures at every corner and mode

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "signoff/checks/clock_tree.tcl"
CORNERS = ("slow", "fast")
MODES = {"func": "constraints/tqr_func.sdc", "shift": "constraints/tqr_shift.sdc"}


def run_corner(layout, spef, mode, sdc, corner, folder):
    """Run one corner and mode in an OpenROAD process of its own, so that no figure mixes corners."""
    report = folder / f"{mode}.{corner}.tsv"
    environment = dict(os.environ, CLOCK_TREE_DEF=str(layout), CLOCK_TREE_SPEF=str(spef), CLOCK_TREE_SDC=sdc,
                       CLOCK_TREE_CORNER=corner, CLOCK_TREE_MODE=mode, CLOCK_TREE_REPORT=str(report))
    log = folder / f"{mode}.{corner}.log"
    try:
        run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(SCRIPT)], cwd=ROOT,
                             env=environment, capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return mode, corner, 2, [f"clock_tree: ERROR {mode} {corner}: {error}"]
    log.write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith("clock_tree:")]
    verdict = [line for line in lines if line.startswith(("clock_tree: PASS", f"clock_tree: FAIL {mode} at"))]
    if run.returncode not in (0, 1) or not verdict:
        lines.append(f"clock_tree: ERROR {mode} at the {corner} corner ended with {run.returncode}, see {log}")
        lines.extend((run.stdout + run.stderr).splitlines()[-5:])
        return mode, corner, 2, lines
    return mode, corner, run.returncode, lines


def main():
    parser = argparse.ArgumentParser(description="Measure the clock tree of the final layout at each corner and mode.")
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("spef", help="parasitics of the final layout")
    parser.add_argument("--mode", action="append", metavar="NAME=SDC",
                        help="a mode and its constraints; the default is func and shift")
    parser.add_argument("--out", default=str(ROOT / "build/checks/clock_tree"), help="work folder")
    parser.add_argument("--jobs", type=int, default=2, help="OpenROAD runs at once")
    options = parser.parse_args()

    modes = dict(entry.split("=", 1) for entry in options.mode) if options.mode else MODES
    folder = Path(options.out)
    folder.mkdir(parents=True, exist_ok=True)
    for path in (options.layout, options.spef, *modes.values()):
        if not (ROOT / path).is_file():
            print(f"clock_tree: ERROR {path} is missing")
            return 2

    # Run every corner and mode
    runs = [(mode, sdc, corner) for mode, sdc in modes.items() for corner in CORNERS]
    print(f"clock_tree: {len(runs)} corner and mode runs on {options.layout}", flush=True)
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda run: run_corner(Path(options.layout).resolve(), Path(options.spef).resolve(),
                                                       run[0], run[1], run[2], folder), runs))

    # Print each run's figures and the verdict
    worst = 0
    for mode, corner, status, lines in results:
        print("\n".join(lines), flush=True)
        worst = max(worst, status)
    if worst == 0:
        print("clock_tree: PASS every corner and mode")
    elif worst == 1:
        print("clock_tree: FAIL")
    else:
        print("clock_tree: ERROR a corner or mode could not be measured")
    return worst


if __name__ == "__main__":
    sys.exit(main())
