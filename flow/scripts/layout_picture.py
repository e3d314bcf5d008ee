# Layout picture, drawing

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Colours by kind: flops green, logic blue, buffers orange, clock gates and latches red
KIND_STYLE = {
    "macro": 0xa0a0a0,
    "tap": 0xd0d0d0,
    "logic": 0x4f7fbf,
    "buffer": 0xe0a030,
    "flop": 0x40a050,
    "gate": 0xd02020,
    "pin": 0xff00ff,
}

# Units of each level, first match wins
UNIT_GROUPS = {
    "vpe_tile": [
        (r"^queue", "token queues", 0x1f77b4),
        (r"^datapath$", "datapath", 0xd62728),
        (r"^table_unit$", "context table", 0x2ca02c),
        (r"^issue_stage$", "issue stage", 0xff7f0e),
        (r"^picker$", "picker", 0x9467bd),
        (r"^(read_port|credit_unit)$", "read port, credits", 0x17becf),
        (r"^generator", "address generators", 0xe377c2),
        (r"^top$", "tile port registers", 0x8c564b),
    ],
    "vpe_cluster": [
        (r"^u_chain", "chain stages", 0x1f77b4),
        (r"^u_feeder", "bank feeders", 0xd62728),
        (r"^u_drain_merge$", "drain merge", 0x2ca02c),
        (r"^u_fill_dist$", "fill distribution", 0xff7f0e),
        (r"^u_apb_slave$", "APB slave", 0x9467bd),
        (r"^u_cfg_bus$", "configuration bus", 0x17becf),
    ],
}
OTHER_COLOUR = 0xa8a8a8
MACRO_COLOURS = {"vpe_tile": 0xe4e4f4}
SRAM_COLOUR = 0xf4ece0
TEXT_COLOUR = 0x202020


def read_boxes(box_file):
    """Return design name, DBU per micron, die box and a list of (kind, label, box)."""
    design, dbu, die, items = None, None, None, []
    for number, line in enumerate(open(box_file), 1):
        fields = line.split()
        if fields[0] == "design":
            design = fields[1]
        elif fields[0] == "dbu":
            dbu = int(fields[1])
        elif len(fields) in (5, 6):
            box = db.Box(*(int(value) for value in fields[-4:]))
            label = fields[1] if len(fields) == 6 else None
            if fields[0] == "die":
                die = box
            else:
                items.append((fields[0], label, box))
        else:
            sys.exit(f"layout_picture: {box_file}:{number}: unexpected line: {line.strip()}")
    if die is None:
        sys.exit(f"layout_picture: {box_file} has no die line")
    return design, dbu or 1000, die, items


class Picture:
    """Boxes on numbered layers, each with its own colour, drawn with klayout."""

    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, pattern=0):
        number = len(self.styles)
        self.styles.append((number, fill, frame, pattern))
        return self.top.shapes(self.layout.layer(number, 0))

    def text(self, shapes, string, x, y, height):
        # The default font's capitals are 0.7 um tall at magnification 1
        glyphs = db.TextGenerator.default_generator().text(string, self.layout.dbu, height * self.layout.dbu / 0.7)
        shapes.insert(glyphs.moved(x, y))

    def legend(self, entries, die, title):
        """Draw a colour key to the right of the die, one row per (colour, text)."""
        row = die.height() // max(18, len(entries) + 3)
        left = die.right + row
        words = self.layer(TEXT_COLOUR)
        y = die.top - row
        self.text(words, title, left, y, int(row * 0.6))
        for colour, string in entries:
            y -= row
            if colour is not None:
                swatch = self.layer(colour)
                swatch.insert(db.Box(left, y, left + int(row * 0.7), y + int(row * 0.7)))
            self.text(words, string, left + row, y + row // 10, int(row * 0.55))

    def save(self, png_file, width, height=0):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, pattern in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0"
            node.fill_color = fill
            node.frame_color = fill if frame is None else frame
            node.dither_pattern = pattern
            node.width = 0 if frame is None else 1
            view.insert_layer(view.end_layers(), node)
        margin = self.top.bbox().width() // 100
        bbox = self.top.bbox().enlarged(margin, margin)
        if height == 0:
            height = round(width * bbox.height() / bbox.width())
        view.max_hier()
        view.zoom_box(bbox.to_dtype(self.layout.dbu))
        view.save_image(png_file, width, height)
        print(f"layout_picture: wrote {png_file} ({width} x {height})")


def draw_kinds(die, dbu, items, png_file, width, height):
    picture = Picture(dbu)
    picture.layer(0xffffff, 0x808080, 1).insert(die)
    layers = {kind: picture.layer(colour) for kind, colour in KIND_STYLE.items()}
    for kind, label, box in items:
        layers[kind].insert(box)
    picture.save(png_file, width, height)


def draw_units(design, die, dbu, items, png_file, width, height):
    if design not in UNIT_GROUPS:
        sys.exit(f"layout_picture: no unit groups for design {design}")
    groups = UNIT_GROUPS[design]
    picture = Picture(dbu)

    # Lay the die and the macros under the cells
    picture.layer(0xffffff, 0x808080, 1).insert(die)
    macro_layers = {}
    tap_layer = picture.layer(0xe8e8e8)
    other_layer = picture.layer(OTHER_COLOUR)
    group_layers = [picture.layer(colour) for pattern, name, colour in groups]
    pin_layer = picture.layer(0x000000)

    # Sort the boxes by unit
    counts = [0] * len(groups)
    other = 0
    macros = {}
    labels = {}
    for kind, label, box in items:
        if kind == "macro":
            colour = MACRO_COLOURS.get(label, SRAM_COLOUR)
            if label not in macro_layers:
                macro_layers[label] = picture.layer(colour, 0x606060)
            macro_layers[label].insert(box)
            macros[label] = macros.get(label, 0) + 1
        elif kind == "tap":
            tap_layer.insert(box)
        elif kind == "pin":
            pin_layer.insert(box)
        elif kind == "cell":
            for index, (pattern, name, colour) in enumerate(groups):
                if re.search(pattern, label):
                    group_layers[index].insert(box)
                    counts[index] += 1
                    break
            else:
                other_layer.insert(box)
                other += 1
            labels[label] = labels.get(label, 0) + 1
        else:
            sys.exit(f"layout_picture: unexpected kind {kind} in unit mode")

    # Print and draw the key
    entries = []
    print(f"layout_picture: {design} cells by unit")
    for (pattern, name, colour), count in zip(groups, counts):
        print(f"  {name:24s} {count:7d}")
        entries.append((colour, f"{name} {count}"))
    print(f"  {'other (grey)':24s} {other:7d}")
    entries.append((OTHER_COLOUR, f"buffers, other {other}"))
    for master, count in sorted(macros.items()):
        name = f"{master} tiles" if master in MACRO_COLOURS else f"{master} SRAMs"
        print(f"  {name:24s} {count:7d}")
        entries.append((MACRO_COLOURS.get(master, SRAM_COLOUR), name))
    unlabelled = labels.get("unlabelled", 0)
    if unlabelled:
        print(f"  of which unlabelled     {unlabelled:7d}")
    picture.legend(entries, die, f"{design} units")
    picture.save(png_file, width, height)


if __name__ == "__main__":
    box_file, png_file, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    mode = os.environ.get("PICTURE_MODE", "kind")
    design, dbu, die, items = read_boxes(box_file)
    if mode == "kind":
        draw_kinds(die, dbu, items, png_file, width, height)
    elif mode == "unit":
        draw_units(design, die, dbu, items, png_file, width, height)
    else:
        sys.exit(f"layout_picture: PICTURE_MODE must be kind or unit, not {mode}")
