#!/usr/bin/env python3
# Port timing and insertion delay tables

import argparse
import fnmatch
import statistics
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
CFG_PERIOD = 4000.0
SHIFT_PERIOD = 10000.0
SHIFT_BUDGET = 4000.0

# Port groups: name, direction, patterns, clock, budget in ps (a callable takes the core period)
GROUPS = [
    ("inputs desc_*, smp_*", "input", ["desc_*", "smp_*"], "core_clk", lambda period: 380.0),
    ("outputs desc_ready, smp_ready", "output", ["desc_ready", "smp_ready"], "core_clk", lambda period: 380.0),
    ("outputs coef_*", "output", ["coef_*"], "core_clk", lambda period: 515.0),
    ("outputs rec_*", "output", ["rec_*"], "core_clk", lambda period: 425.0),
    ("inputs pt_in_*", "input", ["pt_in_*"], "core_clk", lambda period: 470.0),
    ("outputs pt_out_*", "output", ["pt_out_*"], "core_clk", lambda period: 470.0),
    ("inputs cfg_*", "input", ["cfg_*"], "cfg_clk", lambda period: 1600.0),
    ("outputs cfg_*", "output", ["cfg_*"], "cfg_clk", lambda period: 1600.0),
    ("scan_en", "input", ["scan_en"], "core_clk", lambda period: 0.4 * period),
    ("scan_in[23:1]", "input", ["scan_in*"], "core_clk", lambda period: 0.4 * period),
    ("scan_out[23:1]", "output", ["scan_out*"], "core_clk", lambda period: 0.4 * period),
    ("scan_in[0]", "input", ["scan_in[[]0[]]"], "cfg_clk", lambda period: 1600.0),
    ("scan_out[0]", "output", ["scan_out[[]0[]]"], "cfg_clk", lambda period: 1600.0),
]
CHAIN_ZERO = {"scan_in[0]", "scan_out[0]"}


class Missing(Exception):
    pass


def number(text):
    return float("inf") if text == "INF" else float(text)


def read_session(path):
    """Read one session's rows: clocks, latencies, means, references and ports."""
    if not path.is_file():
        raise Missing(f"{path} is missing")
    session = {"slew": {}, "latency": [], "mean": {}, "reference": {}, "ports": {}}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "clock":
            session["slew"][fields[1]] = float(fields[3])
        elif kind == "latency":
            session["latency"].append((fields[1], fields[2], float(fields[3]), fields[4]))
        elif kind == "mean":
            session["mean"][fields[1]] = float(fields[2])
        elif kind == "reference":
            session["reference"][fields[1]] = fields[2]
        elif kind == "port":
            _, label, name, direction, setup, setup_end, hold, hold_end = fields
            session["ports"][name] = (direction, number(setup), setup_end, number(hold), hold_end)
        else:
            raise Missing(f"{path}: unparsed line {line[:80]}")
    if not session["ports"] and "insertion" not in path.name:
        raise Missing(f"{path} holds no port")
    return session


def members(group, ports):
    name, direction, patterns, _, _ = group
    found = []
    for port, row in ports.items():
        if row[0] != direction or not any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            continue
        if name in ("scan_in[23:1]", "scan_out[23:1]") and port in CHAIN_ZERO:
            continue
        found.append(port)
    return found


def port_rows(sessions, periods, shift=False):
    """One row a group, bin and corner: budget, block's side, its use, worst setup and hold."""
    rows = []
    for group in GROUPS:
        name, direction, _, clock, budget_of = group
        # The functional constraints hold scan_en at 0, so it is timed in the shift mode alone
        if name == "scan_en" and not shift:
            continue
        for period in periods:
            for corner in CORNERS:
                ports = sessions[(corner, period)]["ports"]
                found = members(group, ports)
                if not found:
                    raise Missing(f"group {name} has no port at {corner}, {period} ps")
                if shift:
                    clock_period, budget = SHIFT_PERIOD, SHIFT_BUDGET
                else:
                    clock_period = period if clock == "core_clk" else CFG_PERIOD
                    budget = budget_of(period)
                setup_port = min(found, key=lambda port: ports[port][1])
                hold_port = min(found, key=lambda port: ports[port][3])
                setup = ports[setup_port][1]
                hold = ports[hold_port][3]
                timed = sum(1 for port in found if ports[port][1] != float("inf"))
                block_side = clock_period - budget
                rows.append({
                    "group": name, "bits": len(found), "timed": timed, "period": period, "corner": corner,
                    "clock": clock, "budget": budget, "block_side": block_side, "use": block_side - setup,
                    "setup": setup, "setup_port": setup_port, "setup_end": ports[setup_port][2],
                    "hold": hold, "hold_port": hold_port, "hold_end": ports[hold_port][4],
                })
    return rows


def insertion_rows(sessions):
    rows = []
    for corner, session in sessions.items():
        for clock in ("core_clk", "cfg_clk"):
            flops = [value for name, kind, value, _ in session["latency"] if name == clock and kind == "flop"]
            memories = [value for name, kind, value, _ in session["latency"] if name == clock and kind == "memory"]
            if not flops:
                raise Missing(f"no flop latency of {clock} at {corner}")
            rows.append({
                "clock": clock, "corner": corner, "slew": session["slew"][clock], "flops": len(flops),
                "least": min(flops), "mean": statistics.fmean(flops), "largest": max(flops),
                "memories": len(memories), "memory_least": min(memories) if memories else None,
                "memory_largest": max(memories) if memories else None,
            })
    return rows


def main():
    parser = argparse.ArgumentParser(description="Summarize the port and insertion sessions into tables.")
    parser.add_argument("folder", help="folder of the sessions' TSV files")
    parser.add_argument("--periods", nargs="+", type=int, default=[943, 833], help="core periods in ps")
    options = parser.parse_args()
    folder = Path(options.folder)
    periods = options.periods

    try:
        sessions = {(corner, period): read_session(folder / f"ports.{corner}.{period}.tsv")
                    for corner in CORNERS for period in periods}
        ideal = {corner: read_session(folder / f"insertion.{corner}.{periods[0]}.tsv") for corner in CORNERS}
        rows = port_rows(sessions, periods)
        shift_sessions = {(corner, "shift"): read_session(folder / f"shift.{corner}.{periods[0]}.tsv")
                          for corner in CORNERS}
        shift_rows = port_rows(shift_sessions, ["shift"], shift=True)
        insertion = insertion_rows(ideal)
        with_driver = insertion_rows({corner: sessions[(corner, periods[0])] for corner in CORNERS})
    except Missing as error:
        print(f"port_tables: ERROR {error}")
        return 2

    # Print the insertion delays from an ideal source and with the BUFx4
    print("Insertion delay from the clock pin, ideal source at the BUFx4's slew (ps)")
    print("clock     corner  slew   flops  least   mean    largest  memories  least   largest")
    for row in insertion:
        memory = (f"{row['memories']:<8}  {row['memory_least']:<6.1f}  {row['memory_largest']:.1f}"
                  if row["memories"] else "0")
        print(f"{row['clock']:<9} {row['corner']:<7} {row['slew']:<6.1f} {row['flops']:<6} {row['least']:<7.1f} "
              f"{row['mean']:<7.1f} {row['largest']:<8.1f} {memory}")
    print()
    print("Insertion delay with the constraints' BUFx4 in front of the pin (ps)")
    for row in with_driver:
        memory = (f"memories {row['memory_least']:.1f} to {row['memory_largest']:.1f}" if row["memories"] else "")
        print(f"{row['clock']:<9} {row['corner']:<3} flops {row['least']:.1f}, mean {row['mean']:.1f}, "
              f"{row['largest']:.1f} {memory}")
    for corner in CORNERS:
        for period in periods:
            session = sessions[(corner, period)]
            print(f"{corner} {period} ps: mean arrival core_clk {session['mean']['core_clk']:.1f}, cfg_clk "
                  f"{session['mean']['cfg_clk']:.1f}; reference {session['reference'].get('core_clk')}, "
                  f"{session['reference'].get('cfg_clk')}")
    print()

    # Print the ports by group, bin and corner
    print("Port timing by group (ps): budget, block's side, block's use, worst setup, worst hold")
    for row in rows:
        print(f"{row['group']:<30} {row['period']:>4} {row['corner']} bits {row['bits']:>3} timed {row['timed']:>3} "
              f"budget {row['budget']:>6.1f} side {row['block_side']:>6.1f} use {row['use']:>6.1f} "
              f"setup {row['setup']:>7.1f} {row['setup_port']:<16} hold {row['hold']:>6.1f} {row['hold_port']:<16} "
              f"{row['setup_end']} | {row['hold_end']}")
    print()
    print("Scan shift mode, every port at 4 ns of 10 ns (ps)")
    for row in shift_rows:
        print(f"{row['group']:<30} {row['corner']} bits {row['bits']:>3} timed {row['timed']:>3} "
              f"use {row['use']:>7.1f} setup {row['setup']:>7.1f} {row['setup_port']:<16} "
              f"hold {row['hold']:>6.1f} {row['hold_port']:<16} {row['setup_end']} | {row['hold_end']}")
    untimed = [row for row in rows + shift_rows if row["timed"] < row["bits"]]
    for row in untimed:
        print(f"port_tables: note {row['group']} at {row['corner']}, {row['period']} ps: "
              f"{row['bits'] - row['timed']} of {row['bits']} ports have no setup path")
    print("port_tables: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
