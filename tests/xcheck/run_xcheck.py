#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "signoff/checks"))
import verilog_netlist  # noqa: E402

BENCH = ROOT / "tests/xcheck/tqr_xcheck_tb.sv"


def rtl_sources(design, folder, patch):
    """List the RTL of design.json and the bench models, with one file patched in a copy where asked."""
    description = json.loads(Path(design).read_text())
    files = [ROOT / name for name in description["files"]]
    includes = [ROOT / name for name in description.get("inc") or []]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise verilog_netlist.NetlistError(f"missing RTL files {missing}")

    if patch:
        target, pattern = patch
        copies = folder / "rtl"
        copies.mkdir(parents=True, exist_ok=True)
        matched = [path for path in files if path.name == target]
        if not matched:
            raise verilog_netlist.NetlistError(f"no RTL file named {target}")
        text = matched[0].read_text()
        kept = [line for line in text.splitlines(keepends=True) if not re.search(pattern, line)]
        dropped = len(text.splitlines()) - len(kept)
        if dropped == 0:
            raise verilog_netlist.NetlistError(f"the patch '{pattern}' matches no line of {target}")
        print(f"xcheck: patched copy of {target} without {dropped} lines matching '{pattern}'", flush=True)
        copy = copies / target
        copy.write_text("".join(kept))
        files = [copy if path == matched[0] else path for path in files]

    models = sorted((ROOT / "tb/models").glob("*.sv"))
    return [f"+incdir+{path}" for path in includes] + [str(path) for path in files + models]


def netlist_sources(netlist, folder):
    """List the netlist with the kit's cell models, stubs for physical cells and the macro models."""
    cells = verilog_netlist.instantiated_cells(netlist)
    models = verilog_netlist.write_cell_models(folder / "cells")
    kit_cells = verilog_netlist.module_names(models)
    stubs = folder / "physical_cells.v"
    verilog_netlist.physical_stubs(cells, stubs)

    # Take the bench models of whatever the kit's models do not define, the memory macros
    macro_models = [path for path in sorted((ROOT / "tb/models").glob("*.sv"))
                    if not verilog_netlist.module_names([path]) & kit_cells]
    known = kit_cells | verilog_netlist.module_names(macro_models + [stubs])
    missing = sorted(cells - known)
    if missing:
        raise verilog_netlist.NetlistError(f"no model for cells {missing[:5]}")
    print(f"xcheck: {len(cells)} cell types, models for all of them", flush=True)
    return [str(path) for path in models + macro_models + [stubs, Path(netlist).resolve()]]


def main():
    parser = argparse.ArgumentParser(description="Check that no output is unknown after reset.")
    parser.add_argument("--simulator", required=True, help="command that runs a bench: TOP FILELIST PLUSARGS...")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="source list of the RTL")
    parser.add_argument("--netlist", help="simulate this netlist instead of the RTL")
    parser.add_argument("--patch", nargs=2, metavar=("FILE", "REGEX"),
                        help="drop the lines that match REGEX from a copy of RTL file FILE")
    parser.add_argument("--cfg-offset-ps", type=int, default=1237, help="start of the register clock")
    parser.add_argument("--out", help="work folder")
    options = parser.parse_args()

    kind = "netlist" if options.netlist else ("patched" if options.patch else "rtl")
    folder = Path(options.out or ROOT / "build/checks" / f"xcheck_{kind}")
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    # Gather the sources
    try:
        if options.netlist:
            print(f"xcheck: netlist {options.netlist}", flush=True)
            sources = netlist_sources(options.netlist, folder)
        else:
            print(f"xcheck: RTL of {options.design}", flush=True)
            sources = rtl_sources(options.design, folder, options.patch)
    except (OSError, KeyError, ValueError, verilog_netlist.NetlistError) as error:
        print(f"xcheck: ERROR {error}")
        return 2
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{line}\n" for line in sources + [str(BENCH)]))

    # Run the bench
    print(f"xcheck: simulating, register clock offset {options.cfg_offset_ps} ps", flush=True)
    command = options.simulator.split() + ["tqr_xcheck_tb", str(file_list), f"+cfg_offset_ps={options.cfg_offset_ps}"]
    try:
        run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"xcheck: ERROR the simulator did not finish: {error}")
        return 2
    (folder / "simulation.log").write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("xcheck:"):
            print(line, flush=True)

    # Judge by the bench's own verdict and the simulator's exit; an error once the bench has started is a miss
    output = run.stdout + run.stderr
    started = "xcheck: start" in run.stdout
    if run.returncode == 0 and "xcheck: PASS" in run.stdout:
        return 0
    if started and ("xcheck: FAIL" in run.stdout or run.returncode != 0):
        lines = output.splitlines()
        for number, line in enumerate(lines):
            if re.search(r"error|assert", line, re.I) and not line.startswith("xcheck:"):
                where = lines[number + 1].strip() if number + 1 < len(lines) and "Time:" in lines[number + 1] else ""
                print(f"xcheck: {line.strip()} {where}")
        print(f"xcheck: FAIL on the {kind}, simulator exit {run.returncode}")
        return 1
    print(f"xcheck: ERROR the simulator ended with {run.returncode} before the bench ran, see {folder}/simulation.log")
    print("\n".join(output.splitlines()[-10:]))
    return 2

if __name__ == "__main__":
    sys.exit(main())
