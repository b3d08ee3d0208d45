#!/usr/bin/env python3
# Outline, pins and pin order of two abstracts

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"compare_views: ERROR {message}")
    sys.exit(2)


def read_lef(path, macro):
    """The macro's class, origin, size and every pin with its direction, use and port shapes."""
    text = Path(path).read_text()
    found = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not found:
        fail(f"{path}: no MACRO {macro}")
    body = found.group(1)
    outline = {}
    for key in ("CLASS", "SIZE"):
        line = re.search(rf"^\s*{key}\s+([^;]*);", body, re.M)
        if not line:
            fail(f"{path}: MACRO {macro} has no {key}")
        outline[key] = " ".join(line.group(1).split())
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        lines = [" ".join(line.split()) for line in pin.group(2).splitlines() if line.strip()]
        pins[pin.group(1)] = lines
    if not pins:
        fail(f"{path}: MACRO {macro} has no pins")
    return outline, pins


def read_order(path):
    lines = [line.strip() for line in Path(path).read_text().splitlines()]
    # The first line names the file's maker and inputs, which differ between builds
    rows = [line for line in lines if line and not line.startswith("#")]
    if not rows:
        fail(f"{path}: no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Hold a new abstract's outline, pins and pin order to a reference.")
    parser.add_argument("lef")
    parser.add_argument("pin_order")
    parser.add_argument("reference_lef")
    parser.add_argument("reference_pin_order")
    parser.add_argument("--macro", default="tqr")
    options = parser.parse_args()
    for path in (options.lef, options.pin_order, options.reference_lef, options.reference_pin_order):
        if not Path(path).is_file():
            fail(f"{path} is missing")

    differences = []
    outline, pins = read_lef(options.lef, options.macro)
    reference_outline, reference_pins = read_lef(options.reference_lef, options.macro)
    for key, value in reference_outline.items():
        if outline[key] != value:
            differences.append(f"{key} {outline[key]} against {value}")
    for name in sorted(set(pins) | set(reference_pins)):
        if name not in pins:
            differences.append(f"pin {name} is missing")
        elif name not in reference_pins:
            differences.append(f"pin {name} is new")
        elif pins[name] != reference_pins[name]:
            differences.append(f"pin {name} differs")
    print(f"compare_views: outline {outline['SIZE']}, {len(pins)} pins against {len(reference_pins)}")

    order = read_order(options.pin_order)
    reference_order = read_order(options.reference_pin_order)
    if order != reference_order:
        changed = sum(1 for new, old in zip(order, reference_order) if new != old) + abs(len(order) - len(reference_order))
        differences.append(f"pin order differs in {changed} of {len(reference_order)} rows")
    print(f"compare_views: pin order of {len(order)} rows against {len(reference_order)}")

    for line in differences[:20]:
        print(f"compare_views: FAIL {line}")
    if differences:
        print(f"compare_views: FAIL {len(differences)} differences")
        return 1
    print("compare_views: PASS outline, pins and pin order equal the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
