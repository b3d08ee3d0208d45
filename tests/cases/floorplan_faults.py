#!/usr/bin/env python3
# Faulty layouts for the floorplan check

import argparse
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


def flop_as_spare(text):
    """Give the first design flop the spare prefix, so that it would leave the scan coverage unnoticed."""
    flop = re.compile(r"^\s*- (?!spare_)(\S+) SDFH\w+ ", re.M).search(text, text.index("\nCOMPONENTS "))
    if flop is None:
        return text
    name = flop.group(1)
    return re.sub(rf"(^\s*- |\( ){re.escape(name)}(?= )", lambda match: f"{match.group(1)}spare_{name}", text,
                  flags=re.M)


def spares_removed(text):
    """Remove every spare cell and its tie net."""
    return re.sub(r"^\s*- spare_\S+ [^;]*;\n", "", text, flags=re.M)


def spare_group_removed(text):
    """Remove the last spare group, as a keep-out that dropped it would."""
    groups = sorted(set(re.findall(r"^\s*- spare_(\d+)_\S+ ", text, flags=re.M)))
    if not groups:
        return text
    return re.sub(rf"^\s*- spare_{groups[-1]}_\S+ [^;]*;\n", "", text, flags=re.M)


def first_routed_net(text, extra):
    """Add a piece of route to the first routed signal net."""
    nets = text.index("\nNETS ")
    match = re.compile(r"\+ ROUTED [^;]*?( ;)").search(text, nets)
    if match is None:
        return text
    return text[:match.start(1)] + "\n      " + extra + text[match.start(1):]


def signal_on_m8(text):
    """Give a signal net a wire on M8, which only the supplies may use."""
    return first_routed_net(text, "NEW M8 ( 20000 20000 ) ( 24000 * )")


def via_to_m8(text):
    """End a signal net's M7 wire in a via up to M8."""
    return first_routed_net(text, "NEW M7 ( 20000 20000 ) VIA78")


def signal_on_m9(text):
    """Add scan_en to the special nets with a stripe on M9."""
    section = text.index("\nEND SPECIALNETS")
    stripe = "\n    - scan_en ( PIN scan_en ) + USE SIGNAL\n      + ROUTED M9 800 ( 20000 20000 ) ( 20000 40000 ) ;"
    return text[:section] + stripe + text[section:]


def strip_routes(text):
    """Remove every signal wire, so that the layer check would have nothing to judge."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    return text[:start] + re.sub(r"\s*\+ ROUTED [^;]*", "", text[start:end]) + text[end:]


FAULTS = [
    ("bank turned", turn_bank, "FAIL macro u_fwd_bank2 orientation"),
    ("pin moved", move_pin, "FAIL pins"),
    ("design flop named as a spare", flop_as_spare, "FAIL spare cells"),
    ("spare cells removed", spares_removed, "FAIL spare cells"),
    ("one spare group removed", spare_group_removed, "FAIL spare cells"),
]

ROUTED_FAULTS = [
    ("signal wire on M8", signal_on_m8, "FAIL routing layers"),
    ("signal via to M8", via_to_m8, "FAIL routing layers"),
    ("signal stripe on M9", signal_on_m9, "FAIL supply layers"),
    ("routes removed", strip_routes, "FAIL routed nets"),
]


def main():
    parser = argparse.ArgumentParser(description="Plant faults in a layout and see the floorplan check fail on each.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--routed", action="store_true", help="the DEF is routed: plant the routing faults too")
    parser.add_argument("--part", default="mission", help="the part whose settings the check applies")
    arguments = parser.parse_args()
    with open(arguments.def_file) as text:
        good = text.read()
    faults = FAULTS + (ROUTED_FAULTS if arguments.routed else [])
    check = [sys.executable, CHECK, "--part", arguments.part] + (["--routed"] if arguments.routed else [])
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, fault, expected in faults:
            bad = fault(good)
            if bad == good:
                print(f"FAIL {name}: the fault could not be made in {arguments.def_file}")
                failures += 1
                continue
            path = os.path.join(folder, "faulty.def")
            with open(path, "w") as text:
                text.write(bad)
            print(f"checking a layout with the fault: {name}", flush=True)
            result = subprocess.run(check + [path], capture_output=True, text=True)
            found = [line for line in result.stdout.splitlines() if line.startswith(expected)]
            if result.returncode == 1 and found:
                print(f"PASS {name}: the check failed with '{found[0]}'")
            else:
                print(f"FAIL {name}: the check returned {result.returncode} without '{expected}'")
                failures += 1
    print(f"{'FAIL' if failures else 'PASS'}: {len(faults) - failures} of {len(faults)} faults found")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
