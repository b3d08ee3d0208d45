"""Macro places, regions, areas and spare groups of a square core, as the flow's floorplan scripts set them."""

import argparse
import math
import re

DBU = 1000
SITE = 0.054
ROW = 0.27
ROW_GRID = 2.16
BANK = (16.72, 21.6)
WIDE = (16.72, 42.0)
SPARE_ROWS = [["TIELOx1", "INVx2", "INVx2", "BUFx2", "NAND2x1", "NAND2x1", "NOR2x1", "NOR2x1"],
              ["AOI21x1", "OAI21x1", "XOR2x1", "SDFHx1"]]


def snap(value, grid):
    return math.floor(value / grid + 1e-6) * grid


def cell_widths(lef):
    widths = {}
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            widths[macro.replace("_ASAP7_75t_L", "")] = float(words[1])
    return widths


def place_macros(core, channel, band, halo):
    """Follow the macro placement script: bank columns about the channel, residual and prediction macros."""
    x0, y0, x1, y1 = core
    middle = (x0 + x1) / 2
    pitch = BANK[1] + ROW_GRID
    column = 4 * pitch - ROW_GRID
    bottom = snap((y0 + y1 - band - column) / 2, ROW_GRID)
    forward_x = x0 + snap(middle - channel / 2 - BANK[0] - x0, SITE)
    inverse_x = x0 + snap(middle + channel / 2 - x0 + SITE - 1e-6, SITE)
    macros = {}
    for bank in range(4):
        y = bottom + (3 - bank) * pitch
        macros[f"u_fwd_bank{bank}"] = (forward_x, y, forward_x + BANK[0], y + BANK[1])
        macros[f"u_inv_bank{bank}"] = (inverse_x, y, inverse_x + BANK[0], y + BANK[1])
    resid_y = snap(y1 - band - halo - WIDE[1], ROW_GRID)
    macros["u_resid_mem"] = (x0, resid_y, x0 + WIDE[0], resid_y + WIDE[1])
    pred_x = x0 + snap(x1 - WIDE[0] - x0, SITE)
    macros["u_pred_mem"] = (pred_x, y0, pred_x + WIDE[0], y0 + WIDE[1])
    return macros


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def row_segments(core, macros, halo):
    """Cut each row where a macro and its halo stand, as the flow's row cutting does."""
    x0, y0, x1, y1 = core
    rows = {}
    count = round((y1 - y0) / ROW)
    for index in range(count):
        y = round(y0 + index * ROW, 3)
        spans = [(x0, x1)]
        for box in macros.values():
            bx0, by0, bx1, by1 = grow(box, halo)
            if y + ROW > by0 and y < by1:
                cut = []
                for start, end in spans:
                    if bx1 <= start or bx0 >= end:
                        cut.append((start, end))
                        continue
                    if bx0 > start:
                        cut.append((start, snap(bx0 - x0, SITE) + x0))
                    if bx1 < end:
                        cut.append((x0 + math.ceil((bx1 - x0) / SITE - 1e-6) * SITE, end))
                spans = cut
        rows[y] = spans
    return rows


def spare_grid(core, macros, halo, widths, grid=7):
    """Follow the spare script: a group at the centre of each grid cell, dropped where its rows meet a keep-out."""
    x0, y0, x1, y1 = core
    rows = row_segments(core, macros, halo)
    heights = sorted(rows)
    keep_outs = [grow(box, 2 * halo) for box in macros.values()]
    pitch_x = (x1 - x0) / grid
    pitch_y = (y1 - y0) / grid
    kept = []
    dropped = []
    for column in range(grid):
        for line in range(grid):
            target_x = int((x0 + (column + 0.5) * pitch_x) * DBU) / DBU
            target_y = int((y0 + (line + 0.5) * pitch_y) * DBU) / DBU
            lower = 0
            while lower < len(heights) - 2 and heights[lower + 1] <= target_y:
                lower += 1
            lower -= lower % 2
            reason = ""
            for cells, y in zip(SPARE_ROWS, heights[lower:lower + 2]):
                width = sum(widths[cell] for cell in cells)
                x = target_x - width / 2
                segment = [span for span in rows[y] if span[0] <= x < span[1]]
                if not segment:
                    reason = f"row at y {y:.2f} is cut there by a macro's halo"
                    break
                start = segment[0][0] + math.ceil((x - segment[0][0]) / SITE - 1e-6) * SITE
                if start + width > segment[0][1]:
                    reason = f"row at y {y:.2f} ends before the group fits"
                    break
                box = (start, y, start + width, y + ROW)
                hit = [name for name, keep_out in zip(macros, keep_outs) if overlap(box, keep_out) > 0]
                if hit:
                    reason = f"row at y {y:.2f} meets the keep-out of {hit[0]}"
                    break
            entry = (column, line, target_x, target_y, reason)
            (dropped if reason else kept).append(entry)
    return kept, dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--core", nargs=4, type=float, required=True, help="x0 y0 x1 y1 in um")
    parser.add_argument("--die", type=float, required=True, help="side of the square die in um")
    parser.add_argument("--channel", type=float, default=24.0)
    parser.add_argument("--band", type=float, default=15.12)
    parser.add_argument("--halo", type=float, default=2.16)
    parser.add_argument("--cells", type=float, nargs="*", default=[], help="placed standard cell areas in um2")
    parser.add_argument("--lef", required=True, help="the kit's LVT cell LEF, for the spare cells' widths")
    args = parser.parse_args()

    core = tuple(args.core)
    x0, y0, x1, y1 = core
    macros = place_macros(core, args.channel, args.band, args.halo)
    core_area = (x1 - x0) * (y1 - y0)
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macros.values())
    halo_area = 0.0
    for box in macros.values():
        grown = grow(box, args.halo)
        halo_area += overlap(grown, core) - overlap(box, core)
    # the halos of stacked banks share the 2.16 um gap between them
    for side in ("fwd", "inv"):
        for bank in range(3):
            upper = grow(macros[f"u_{side}_bank{bank}"], args.halo)
            lower = grow(macros[f"u_{side}_bank{bank + 1}"], args.halo)
            halo_area -= overlap(upper, lower)
    free = core_area - macro_area - halo_area

    print(f"die {args.die:.3f} um square, {args.die ** 2:.1f} um2")
    print(f"core {x1 - x0:.3f} x {y1 - y0:.3f} um ({round((x1 - x0) / SITE)} sites, {round((y1 - y0) / ROW)} rows), "
          f"{core_area:.1f} um2")
    print(f"macros {macro_area:.1f} um2, halos inside the core {halo_area:.1f} um2, free {free:.1f} um2")
    for name, box in macros.items():
        print(f"  {name:<12} {box[0]:8.3f} {box[1]:8.3f} {box[2]:8.3f} {box[3]:8.3f}")
    forward = macros["u_fwd_bank0"]
    inverse = macros["u_inv_bank0"]
    resid = macros["u_resid_mem"]
    pred = macros["u_pred_mem"]
    band_bottom = y1 - args.band
    print(f"channel {inverse[0] - forward[2]:.3f} um between columns, band y {band_bottom:.2f} to {y1:.2f} um")
    print(f"logic north of the columns {band_bottom - forward[3] - args.halo:.2f} um high "
          f"(y {forward[3] + args.halo:.2f} to {band_bottom:.2f})")
    print(f"logic south of the columns {macros['u_fwd_bank3'][1] - args.halo - y0:.2f} um high")
    print(f"west engine region {forward[0] - args.halo - (resid[2] + args.halo):.2f} um wide, "
          f"east {pred[0] - args.halo - (inverse[2] + args.halo):.2f} um wide")
    for area in args.cells:
        print(f"cells {area:.0f} um2: utilization {100 * (area + macro_area) / core_area:.1f}%, "
              f"density outside macros and halos {100 * area / free:.1f}%")

    widths = cell_widths(args.lef)
    kept, dropped = spare_grid(core, macros, args.halo, widths)
    print(f"spare groups kept {len(kept)} of {len(kept) + len(dropped)}")
    for column, line, target_x, target_y, reason in dropped:
        print(f"  dropped grid point {column} {line} at ({target_x:.2f}, {target_y:.2f}): {reason}")


if __name__ == "__main__":
    main()
