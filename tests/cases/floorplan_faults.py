#!/usr/bin/env python3
# Faulty floorplans for the floorplan check

import os
import re
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "check_floorplan.py")


def turn_bank(text):
    """Turn forward bank 2 to R0, so that its pins face away from the channel."""
    return re.sub(r"(- u_fwd_bank2[./\\]+u_macro fakeram7_128x64 \+ \w+ \( -?\d+ -?\d+ \) )FN", r"\1N", text, count=1)


def move_pin(text):
    """Move pt_in_data[0] from the west edge to the south edge."""
    def to_south(match):
        return re.sub(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \)", r"+ \1 ( 70000 40 )", match.group(0))
    return re.sub(r"- pt_in_data\\?\[0\\?\] .*?;", to_south, text, count=1, flags=re.S)


FAULTS = [
    ("bank turned", turn_bank, "FAIL macro u_fwd_bank2 orientation"),
    ("pin moved", move_pin, "FAIL pins"),
]


def main():
    if len(sys.argv) != 2:
        print("usage: floorplan_faults.py PLACED.def")
        return 1
    with open(sys.argv[1]) as text:
        good = text.read()
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, fault, expected in FAULTS:
            bad = fault(good)
            if bad == good:
                print(f"FAIL {name}: the fault could not be made in {sys.argv[1]}")
                failures += 1
                continue
            path = os.path.join(folder, "faulty.def")
            with open(path, "w") as text:
                text.write(bad)
            print(f"checking a floorplan with the fault: {name}", flush=True)
            result = subprocess.run([sys.executable, CHECK, path], capture_output=True, text=True)
            found = [line for line in result.stdout.splitlines() if line.startswith(expected)]
            if result.returncode == 1 and found:
                print(f"PASS {name}: the check failed with '{found[0]}'")
            else:
                print(f"FAIL {name}: the check returned {result.returncode} without '{expected}'")
                failures += 1
    print(f"{'FAIL' if failures else 'PASS'}: {len(FAULTS) - failures} of {len(FAULTS)} faults found")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
