#!/usr/bin/env python3
# Tile LEF obstructions over the whole outline
#
# The abstract's obstructions cover only the box of the shapes that a layer already holds, which
# changes from placement to routing. The top must never route inside a tile below M7, so every
# routing layer of the tile is obstructed over the whole outline. The pins stay as written.

import re
import sys

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]


def main(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not size or not obs:
        sys.exit(f"tile_lef_obstruct: no SIZE or OBS section in {path}")
    width, height = size.group(1), size.group(2)

    # Keep the other layers' rectangles
    kept = []
    layer = None
    for line in obs.group(1).splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            if layer not in ROUTING_LAYERS:
                kept.append(line)
            continue
        if re.match(r"\s*RECT\s", line):
            if layer not in ROUTING_LAYERS:
                kept.append(line)
            continue
        sys.exit(f"tile_lef_obstruct: unexpected line in OBS: {line.strip()}")

    # Cover the outline on every routing layer
    body = "\n".join(kept) + "\n" if kept else ""
    for name in ROUTING_LAYERS:
        body += f"    LAYER {name} ;\n     RECT  0 0 {width} {height} ;\n"
    text = text[:obs.start(1)] + body + text[obs.end(1):]
    open(path, "w").write(text)
    print(f"tile_lef_obstruct: {path}: M1 to M6 obstructed over 0 0 {width} {height}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: tile_lef_obstruct.py LEF")
    main(sys.argv[1])
