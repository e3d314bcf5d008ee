# Global route congestion map

import os
import re
import sys

import klayout.db as db

from layout_picture import Picture, read_boxes

GROUP_COLOURS = [0xd62728, 0x1f77b4, 0x2ca02c, 0xff7f0e, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf]
SHARED_COLOUR = 0x202020

TYPE_LINE = re.compile(r"violation type: (.+)$")
SOURCES_LINE = re.compile(r"\tsrcs:( .*)?$")
COMMENT_LINE = re.compile(r"\tcomment: capacity:(-?\d+) usage:(-?\d+) (?:overflow|congestion):(-?\d+)( \(.*\))?$")
BOX_LINE = re.compile(r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")
TOOK_LINE = re.compile(r"Took \d+ seconds: global_route .*-congestion_report_file (\S+)")
TOTAL_LINE = re.compile(r"Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)$")
LAYER_LINE = re.compile(r"(\S+)\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)$")


def fail(message):
    sys.exit(f"congestion_map: FAIL: {message}")


def read_report(report_file):
    """Return the overflow markers as (group, capacity, usage, overflow, box in microns)."""
    markers = []
    kind = None
    capacity = usage = overflow = None
    for number, line in enumerate(open(report_file), 1):
        line = line.rstrip("\n")
        where = f"{report_file}:{number}"
        if match := TYPE_LINE.match(line):
            if kind is not None:
                fail(f"{where}: marker '{kind}' above has no bbox line")
            kind = match.group(1)
            capacity = usage = overflow = None
        elif SOURCES_LINE.match(line):
            if kind is None:
                fail(f"{where}: srcs line outside a marker")
        elif match := COMMENT_LINE.match(line):
            if kind is None:
                fail(f"{where}: comment line outside a marker")
            capacity, usage, overflow = (int(value) for value in match.group(1, 2, 3))
        elif match := BOX_LINE.match(line):
            if kind is None or overflow is None:
                fail(f"{where}: bbox line without a marker type and comment above it")
            layer = match.group(5)
            direction = kind.split()[0].lower()
            group = direction if layer == "-" else f"{layer} {direction}"
            box = tuple(float(value) for value in match.group(1, 2, 3, 4))
            markers.append((group, capacity, usage, overflow, box))
            kind = None
        elif line.strip():
            fail(f"{where}: line not understood: {line.strip()[:80]}")
    if kind is not None:
        fail(f"{report_file}: last marker '{kind}' has no bbox line")
    return markers


def read_log_table(log_file, report_file):
    """Return the per-layer (max H, max V, total) overflow of the run that wrote the report."""
    if not os.path.isfile(log_file):
        fail(f"no global route log at {log_file}")
    # Iteration reports (congestion-5.rpt) come from the run that names congestion.rpt
    written = re.sub(r"-\d+\.rpt$", ".rpt", os.path.basename(report_file))
    table = None
    lines = open(log_file).read().splitlines()
    for index, line in enumerate(lines):
        if line.startswith("[INFO GRT-0096] Final congestion report"):
            table = {}
            for row in lines[index + 3:]:
                if row.startswith("---"):
                    continue
                if match := TOTAL_LINE.match(row):
                    table["Total"] = tuple(int(value) for value in match.group(1, 2, 3))
                    break
                if match := LAYER_LINE.match(row):
                    table[match.group(1)] = tuple(int(value) for value in match.group(2, 3, 4))
                else:
                    fail(f"{log_file}:{index + 1}: congestion table row not understood: {row.strip()[:80]}")
        match = TOOK_LINE.match(line)
        if match and os.path.basename(match.group(1)) == written:
            if table is None or "Total" not in table:
                fail(f"{log_file}: no final congestion table before the global route that names {report_file}")
            return table
    fail(f"{log_file} has no global route that writes {written}")


def draw(box_file, markers, log_table, note, png_file, width):
    design, dbu, die, items = read_boxes(box_file)
    picture = Picture(dbu)

    # Draw the die, the cells faintly and the macros as outlines
    picture.layer(0xffffff, 0x808080, 1).insert(die)
    cells = picture.layer(0xececec)
    macros = picture.layer(0xf8f8f8, 0x909090)
    for kind, label, box in items:
        if kind == "macro":
            macros.insert(box)
        elif kind != "pin":
            cells.insert(box)

    # Group the boxes, marking gcells that overflow in more than one group
    # Boxes are widened to two pixels, since a single gcell is smaller than one.
    groups = sorted({marker[0] for marker in markers})
    smallest = 2 * die.width() // width
    seen = {}
    for group, capacity, usage, overflow, box in markers:
        corners = tuple(round(value * dbu) for value in box)
        seen.setdefault(corners, set()).add(group)
    layers = [picture.layer(GROUP_COLOURS[index % len(GROUP_COLOURS)]) for index in range(len(groups))]
    shared = picture.layer(SHARED_COLOUR)
    for corners, owners in seen.items():
        box = db.Box(*corners)
        if box.width() < smallest or box.height() < smallest:
            box = box.enlarged(max(0, (smallest - box.width()) // 2), max(0, (smallest - box.height()) // 2))
        if len(owners) > 1:
            shared.insert(box)
        else:
            layers[groups.index(next(iter(owners)))].insert(box)

    # Print and draw the key
    entries = []
    print(f"congestion_map: {design} overflow boxes by layer")
    print(f"  {'group':26s} {'boxes':>6s} {'overflow':>9s} {'worst':>6s}")
    for index, group in enumerate(groups):
        mine = [marker for marker in markers if marker[0] == group]
        total = sum(marker[3] for marker in mine)
        worst = max(marker[3] for marker in mine)
        print(f"  {group:26s} {len(mine):6d} {total:9d} {worst:6d}")
        entries.append((GROUP_COLOURS[index % len(GROUP_COLOURS)], f"{group} {len(mine)} boxes, {total} over"))
    if len(groups) > 1:
        count = sum(1 for owners in seen.values() if len(owners) > 1)
        print(f"  {'in more than one group':26s} {count:6d}")
        entries.append((SHARED_COLOUR, f"several {count}"))
    if note:
        print(f"congestion_map: {note}")
        entries.append((None, note))
    if log_table:
        print("congestion_map: final congestion table of the log, max H / max V / total overflow")
        for layer, (horizontal, vertical, total) in log_table.items():
            print(f"  {layer:8s} {horizontal:6d} {vertical:6d} {total:6d}")
            if total or layer == "Total":
                entries.append((None, f"log {layer.lower()} overflow {total}"))
    picture.legend(entries, die, f"{design} overflow")
    picture.save(png_file, width)


if __name__ == "__main__":
    if len(sys.argv) not in (5, 6):
        sys.exit("usage: congestion_map.py BOXES REPORT PICTURE WIDTH [GRT_LOG]")
    box_file, report_file, png_file, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    log_file = sys.argv[5] if len(sys.argv) == 6 else None
    print(f"congestion_map: reading {report_file}")

    # Read the report, or the log when global route left no overflow to report
    # OpenROAD writes no report at all when the route ends without overflow, so a
    # missing report only passes when the log's final table says so.
    log_table = read_log_table(log_file, report_file) if log_file else None
    if os.path.isfile(report_file):
        markers = read_report(report_file)
        note = "" if markers else "empty report, no overflow"
    elif log_table is None:
        fail(f"no report at {report_file} and no global route log to read")
    elif log_table["Total"][2] != 0:
        fail(f"no report at {report_file}, but the log shows total overflow {log_table['Total'][2]}")
    else:
        markers = []
        note = "no report, no overflow"
    if log_table and markers and log_table["Total"][2] == 0:
        print("congestion_map: the report lists overflow, but the log's final table shows none "
              "(an iteration report, or a log of another run)")
    draw(box_file, markers, log_table, note, png_file, width)
