#!/usr/bin/env python3
"""Static drop of each rail at each row phase, from the sign-off's IR reports."""

import argparse
import json
import re
import sys


def drops(report_path):
    """Drop in percent and mV of each rail, and the sign-off's verdict of the IR check."""
    try:
        with open(report_path) as text:
            report = json.load(text)
        check = report["checks"]["ir"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"ir_phase_table: no IR check in {report_path}: {error}")
    rails = {}
    for item in check.get("items", []):
        found = re.match(r"drop/(\w+)$", item["name"])
        value = re.match(r"([\d.]+) % .*?, ([\d.]+) mV at (\S+)", item["text"])
        if not found or not value:
            sys.exit(f"ir_phase_table: unparsed IR item in {report_path}: {item}")
        rails[found.group(1)] = (float(value.group(1)), float(value.group(2)), value.group(3))
    if set(rails) != {"VDD", "VSS"}:
        sys.exit(f"ir_phase_table: {report_path} gives the rails {sorted(rails)}, not VDD and VSS")
    return check["status"], rails


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of each sign-off run, NAME as config_phase")
    parser.add_argument("--limit", type=float, default=3.0, help="the block's share of the supply, in percent")
    arguments = parser.parse_args()

    failed = []
    print("run\tVDD %\tVDD mV\tVDD worst at\tVSS %\tVSS mV\tVSS worst at\tworst %\tverdict")
    for run in arguments.runs:
        name, folder = run.split("=", 1)
        status, rails = drops(f"{folder}/report.json")
        worst = max(rails["VDD"][0], rails["VSS"][0])
        verdict = "pass" if status == "pass" and worst <= arguments.limit else "FAIL"
        if verdict != "pass":
            failed.append(name)
        print(f"{name}\t{rails['VDD'][0]:.2f}\t{rails['VDD'][1]:.2f}\t{rails['VDD'][2]}"
              f"\t{rails['VSS'][0]:.2f}\t{rails['VSS'][1]:.2f}\t{rails['VSS'][2]}\t{worst:.2f}\t{verdict}")
    if failed:
        sys.exit(f"ir_phase_table: over {arguments.limit}% or failed: {' '.join(failed)}")
    print(f"ir_phase_table: every phase within {arguments.limit}%")


if __name__ == "__main__":
    main()
