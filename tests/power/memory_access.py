#!/usr/bin/env python3
"""Memory accesses of the power workload, by memory and reason."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
MONITOR_FILES = ["tqr_access_held_use.sv", "tqr_access_monitor.sv", "tqr_access_prediction.sv", "tqr_access_bind.sv"]

# readers and writers of each memory
REASONS = {
    "u_fwd_bank0": ("column pass", "row results"),
    "u_fwd_bank1": ("column pass", "row results"),
    "u_fwd_bank2": ("column pass", "row results"),
    "u_fwd_bank3": ("column pass", "row results"),
    "u_inv_bank0": ("first pass", "levels"),
    "u_inv_bank1": ("first pass", "levels"),
    "u_inv_bank2": ("second pass", "first-pass results"),
    "u_inv_bank3": ("second pass", "first-pass results"),
    "u_resid_mem": ("row pass", "residual beats"),
    "u_pred_mem": ("reconstruction", "prediction beats"),
}
MACROS = {"u_resid_mem": "fakeram_256x64", "u_pred_mem": "fakeram_256x64"}


def fail(message):
    print(f"memory_access: FAIL {message}")
    sys.exit(1)


def build_and_run(checkout, build):
    design = json.loads((checkout / "design.json").read_text())
    sources = sorted(str(path) for path in (checkout / "tb/models").glob("*.sv"))
    sources += design["files"]
    sources += [str(HERE / name) for name in MONITOR_FILES]
    sources += design["bench"]["files"]

    # Build the bench with the monitors bound in
    print(f"memory_access: building the bench with the access monitors in {build}", flush=True)
    build.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--top-module", design["bench"]["top"], "-Wno-fatal", "-Wno-lint",
               "-j", "4", "-Mdir", str(build / "obj")] + sources
    with open(build / "build.log", "w") as log:
        if subprocess.run(command, cwd=checkout, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the build failed, see {build / 'build.log'}")

    # Run the workload from the top of the checkout, where the bench finds its cases
    print("memory_access: running +test=workload", flush=True)
    binary = build / "obj" / f"V{design['bench']['top']}"
    run = subprocess.run([str(binary), "+test=workload", "+verilator+quiet"], cwd=checkout, capture_output=True,
                         text=True, timeout=600)
    (build / "workload.log").write_text(run.stdout + run.stderr)
    return build / "workload.log"


def parse_log(path):
    text = Path(path).read_text()
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"{path} holds no BENCH PASS")
    cycles = re.search(r"^access cycles (\d+) reset (\d+) lanes (\d+)$", text, re.M)
    if not cycles:
        fail(f"{path} has no cycle count")
    memories = {}
    for match in re.finditer(r"^access memory (\S+) (.*)$", text, re.M):
        fields = match.group(2).split()
        memories[match.group(1)] = {fields[i]: int(fields[i + 1]) for i in range(0, len(fields), 2)}
    missing = [name for name in REASONS if name not in memories]
    if missing:
        fail(f"{path} has no counts for {', '.join(missing)}")
    passes = {}
    for match in re.finditer(r"^access (held|strided) (\S+) (.*)$", text, re.M):
        fields = match.group(3).split()
        passes[match.group(2)] = {fields[i]: int(fields[i + 1]) for i in range(0, len(fields), 2)}
    if set(passes) != {"row", "column", "first", "second"}:
        fail(f"{path} lacks the counts of some pass")
    kernels = re.findall(r"^access pass (\S+) starts (\d+) dct2 (\d+) dst7 (\d+) dct8 (\d+)$", text, re.M)
    regions = re.findall(r"^access region (\S+) (\d+)$", text, re.M)
    return int(cycles.group(1)), int(cycles.group(3)), memories, passes, kernels, regions


def clock_energy(liberty):
    # Add the energy of one rise and one fall on the macro's clock pin, in pJ
    text = Path(liberty).read_text()
    pin = re.search(r"pin\(clk\)\s*\{(.*?)\n    \}", text, re.S)
    if not pin:
        fail(f"{liberty} has no clock pin")
    values = re.findall(r"(rise|fall)_power\(\w+\)\s*\{[^}]*values\s*\(\"([\d.]+)", pin.group(1))
    if len(values) != 2:
        fail(f"{liberty} has no rise and fall energy on its clock pin")
    return sum(float(value) for _, value in values)


def workload_units(checkout):
    # Decode the descriptors by the field table of the bench cases
    lines = (checkout / "tests/cases/workload_desc.hex").read_text().split()
    units = []
    for item in lines[1:int(lines[0], 16) + 1]:
        value = int(item, 16)
        units.append({"size": f"{4 << (value & 3)}x{4 << ((value >> 2) & 3)}", "split": (value >> 4) & 3,
                      "intra": (value >> 8) & 1, "implicit": (value >> 9) & 1, "qp": (value >> 10) & 0x7F,
                      "implicit_en": (value >> 44) & 1})
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--checkout", type=Path, default=Path.cwd())
    parser.add_argument("--build", type=Path, default=Path("build/memory_access"))
    parser.add_argument("--log", type=Path, help="read the counts from this workload log instead of running the bench")
    parser.add_argument("--liberty-dir", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM")
    parser.add_argument("--period-ns", type=float, default=0.943)
    arguments = parser.parse_args()

    checkout = arguments.checkout.resolve()
    log = arguments.log or build_and_run(checkout, arguments.build.resolve())
    cycles, lanes, memories, passes, kernels, regions = parse_log(log)

    # Match every cycle with ce asserted to exactly one read or write request
    for name, counts in memories.items():
        if counts["unmatched"] != 0:
            fail(f"{name}: {counts['unmatched']} cycles whose ce matches no single request")
        if counts["ce"] != counts["read"] + counts["write"]:
            fail(f"{name}: ce {counts['ce']} is not reads {counts['read']} plus writes {counts['write']}")

    units = workload_units(checkout)
    intra = sum(unit["intra"] for unit in units)
    implicit = sum(unit["intra"] and unit["implicit"] and unit["implicit_en"] for unit in units)
    print(f"workload: {len(units)} units of {', '.join(sorted({unit['size'] for unit in units}))}, "
          f"split kinds {sorted({unit['split'] for unit in units})}, {intra} intra, {implicit} with implicit DST-VII, "
          f"QP {min(unit['qp'] for unit in units)} to {max(unit['qp'] for unit in units)}")
    for name, starts, dct2, dst7, dct8 in kernels:
        print(f"workload: {name} pass {starts} starts, DCT-II {dct2}, DST-VII {dst7}, DCT-VIII {dct8}")
    print(f"workload: regions {', '.join(f'{size} x{count}' for size, count in regions)}, {lanes} lanes, "
          f"{cycles} core cycles")

    # Print the accesses and the kit's clock-pin charge for them
    print(f"{'memory':12} {'ce':>6} {'share':>6} {'read':>6} {'by':15} {'write':>6} {'by':19} {'repeat':>6} "
          f"{'unused':>6} {'model mW':>8} {'repeat mW':>9}")
    total_mw = 0.0
    repeat_mw = 0.0
    for name, (reader, writer) in REASONS.items():
        counts = memories[name]
        energy = clock_energy(arguments.liberty_dir / f"{MACROS.get(name, 'fakeram7_128x64')}.lib")
        scale = energy / (cycles * arguments.period_ns)
        power = counts["ce"] * scale
        saving = counts["repeat"] * scale
        total_mw += power
        repeat_mw += saving
        print(f"{name:12} {counts['ce']:6} {100.0 * counts['ce'] / cycles:5.1f}% {counts['read']:6} {reader:15} "
              f"{counts['write']:6} {writer:19} {counts['repeat']:6} {counts['reads_without_use']:6} {power:8.3f} "
              f"{saving:9.3f}")
    print(f"{'all':12} {'':6} {'':6} {'':6} {'':15} {'':6} {'':19} {'':6} {'':6} {total_mw:8.3f} {repeat_mw:9.3f}")

    # Compare the reads with the words that the operands need
    for name in ("row", "first"):
        counts = passes[name]
        print(f"pass {name}: {counts['reads']} reads, {counts['windows']} slot windows need a word, "
              f"{counts['unused']} words read and never taken")
    for name in ("column", "second"):
        counts = passes[name]
        print(f"pass {name}: {counts['reads']} reads in {counts['operand_cycles']} operand cycles")
    print("memory_access: done")


if __name__ == "__main__":
    main()
