"""Group the endpoint slacks of flow/stage_timing.tcl by pipeline stage, for the timing records in runs/.

Usage: python3 flow/stage_groups.py ENDPOINTS.tsv [PERIOD_PS]

Prints one row a stage group: failing endpoints, worst slack, total negative slack, and the share of SLVT cells on
the failing endpoints' worst paths. Every endpoint must fall in a group; one that does not stops the script, so that
a renamed register can't drop out of the table unnoticed.
"""

import re
import sys

LANE = r"u_(fwd|inv)_engine\.g_lane\[\]\.u_lane\."

# (group, pattern on the endpoint with its indices taken out), first match wins
GROUPS = [
    ("port outputs", r"^(coef|rec|pt_out|desc_ready|smp_ready|cfg_ack|cfg_rdata|scan_out)"),
    ("forward lane: operand register", r"^u_fwd_engine\.g_lane\[\]\.u_lane\.operand_q"),
    ("forward lane: kernel lookup", r"^u_fwd_engine\.g_lane\[\]\.u_lane\.coefficient_q"),
    ("forward lane: multiply", r"^u_fwd_engine\.g_lane\[\]\.u_lane\.(product_q|load_q)"),
    ("forward lane: accumulate", r"^u_fwd_engine\.g_lane\[\]\.u_lane\.accumulator_q"),
    ("forward lane: round, shift and clip", r"^u_fwd_engine\.g_lane\[\]\.u_lane\.result"),
    ("inverse lane: operand register", r"^u_inv_engine\.g_lane\[\]\.u_lane\.(operand_q|g_zero_skip\.(operand_zero_q|u_operand_gate))"),
    ("inverse lane: kernel lookup", r"^u_inv_engine\.g_lane\[\]\.u_lane\.coefficient_q"),
    ("inverse lane: multiply", r"^u_inv_engine\.g_lane\[\]\.u_lane\.(product_q|load_q|g_zero_skip\.(product_zero_q|u_product_gate))"),
    ("inverse lane: accumulate", r"^u_inv_engine\.g_lane\[\]\.u_lane\.(accumulator_q|g_zero_skip\.u_accumulate_gate)"),
    ("inverse lane: round, shift and clip", r"^u_inv_engine\.g_lane\[\]\.u_lane\.result"),
    ("engine control", r"^u_(fwd|inv)_engine\."),
    ("quantizer: capture", r"^u_quant\.(g_queue|u_queue_gate|coefficient_q|count_q|multiplier_q|offset_q|shift_code_q|first_q|last_q|parity_enable_q|parity_odd_q|u_capture_gate|valid_delay)"),
    ("quantizer: multiply half", r"^u_quant\.(product_low_q|product_high_q|addend_q|negative_q|active_q|level_shift_q|clear_q|u_multiply_gate)"),
    ("quantizer: level half", r"^u_quant\."),
    ("dequantizer", r"^u_dequant\."),
    ("packers", r"^u_network\.u_[a-z]+_packer\."),
    ("network issue", r"^u_network\.u_[a-z]+_issue\."),
    ("inverse operand register", r"^u_network\.(dequant_in_|u_inv_operand_gate)"),
    ("network selection", r"^u_network\."),
    ("sequencer", r"^u_seq\."),
    ("memories", r"^u_[a-z0-9_]*(mem|bank[0-9]*)\."),
    ("input queues", r"^u_input\."),
    ("reconstruction", r"^u_recon\."),
    ("pass-through", r"^u_passthru\."),
    ("register file and crossings", r"^(u_regs|u_regs_core|u_core_reset_sync|u_cfg_reset_sync)\."),
    ("spare cells", r"^spare_"),
]


def group_of(endpoint, start):
    name = re.sub(r"\[[0-9]+\]", "[]", endpoint)
    if re.match(r"^(desc_|smp_|pt_in_|cfg_req|cfg_write|cfg_addr|cfg_wdata|scan_in|scan_en)", start):
        return "port inputs"
    for group, pattern in GROUPS:
        if re.match(pattern, name):
            return group
    raise SystemExit(f"stage_groups: endpoint {endpoint} is in no group")


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    rows = {}
    order = ["port inputs"] + [group for group, _ in GROUPS]
    with open(sys.argv[1]) as tsv:
        for line in tsv:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise SystemExit(f"stage_groups: unparsed line: {line!r}")
            endpoint, slack, cells, slvt, start = fields
            slack = float(slack)
            group = group_of(endpoint, start)
            row = rows.setdefault(group, {"ends": 0, "failing": 0, "worst": None, "tns": 0.0, "cells": 0, "slvt": 0})
            row["ends"] += 1
            if row["worst"] is None or slack < row["worst"]:
                row["worst"] = slack
            if slack < 0:
                row["failing"] += 1
                row["tns"] += slack
                row["cells"] += int(cells)
                row["slvt"] += int(slvt)
    if not rows:
        raise SystemExit("stage_groups: no endpoints read")
    print(f"{'stage group':40s} {'ends':>6s} {'failing':>8s} {'worst ps':>9s} {'TNS ps':>10s} {'SLVT on failing':>16s}")
    total = {"ends": 0, "failing": 0, "tns": 0.0, "cells": 0, "slvt": 0}
    for group in order:
        if group not in rows:
            continue
        row = rows[group]
        share = f"{100.0 * row['slvt'] / row['cells']:.1f}%" if row["cells"] else "-"
        print(f"{group:40s} {row['ends']:6d} {row['failing']:8d} {row['worst']:9.1f} {row['tns']:10.1f} {share:>16s}")
        for key in total:
            total[key] += row[key]
    share = f"{100.0 * total['slvt'] / total['cells']:.1f}%" if total["cells"] else "-"
    worst = min(row["worst"] for row in rows.values())
    print(f"{'all':40s} {total['ends']:6d} {total['failing']:8d} {worst:9.1f} {total['tns']:10.1f} {share:>16s}")


if __name__ == "__main__":
    main()
