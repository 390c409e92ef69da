import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# COLOURS
UNITS = [
    ("u_ingress", "#1f77b4"),
    ("u_build", "#ff7f0e"),
    ("u_crc", "#2ca02c"),
    ("u_fec", "#d62728"),
    ("u_pool", "#9467bd"),
    ("u_select", "#8c564b"),
    ("u_replay", "#e377c2"),
    ("u_staging", "#bcbd22"),
    ("u_txfifo", "#17becf"),
    ("u_pipe_tx", "#393b79"),
    ("u_regs", "#b5f03c"),
]
CLOCK_UNITS = {"u_txclk", "u_core_gate", "u_core_test_mux", "u_cfg_test_mux", "u_core_reset_sync",
               "u_tx_reset_sync", "u_cfg_reset_sync"}
CLOCK_COLOUR = "#000000"
FLOW_COLOUR = "#a3a3a3"
FILL_COLOUR = "#ebebeb"
MARKER_COLOUR = "#ffd700"
SPARE_COLOUR = "#ff00ff"
SPARE_GROUP = re.compile(r"^spare_(g\d+)_")
FILL_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")

MACRO_GROUPS = [
    ("fakeram7_256x256", "replay", "#f9dcef", "#a0306e"),
    ("fakeregfile_128x64", "staging", "#eef0b4", "#6b6c10"),
    ("fakeregfile_64x64", "TX FIFO", "#c9eef2", "#0b6f78"),
]

PIN_COLOURS = {"mc_": "#0b4f80", "rxl_": "#1b701b", "pipe_": "#a01010", "cfg_": "#5e3c8a",
               "scan_": "#c06000", "": "#000000"}
EDGE_LABELS = [
    ("west", "mc_", "mc_ndr_*, mc_drs_*"),
    ("north", "rxl_", "rxl_* (ack, nak, credit)"),
    ("south", "cfg_", "cfg_*"),
    ("south", "scan_", "scan_*"),
]

CORE_GATE = "u_core_gate/u_cell"
RATE_MUX = "u_txclk/u_rate_mux/u_cell"
DIVIDER = "u_txclk/divider_q$_SDFF_PP0_"
TX_REGION = "txclk"

# SIZES IN MICRONS
ROTATED = {"E", "W", "FE", "FW"}
TEXT = 4.4
ENTRY = 4.0
NOTE = 3.7
LINE = 5.8
TICK = 2.5
GAP = TICK + 1.0
LEGEND_WIDTH = 91.0
MAGNIFICATION = 4.5


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--height", type=int, default=1100)
    return parser.parse_args()


def fail(message):
    sys.exit(f"floorplan picture: {message}")


# LEF AND DEF
def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        master = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def def_statements(def_file, sections):
    section = None
    statement = []
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if section is None:
                if words[0] in sections:
                    section = words[0]
                    yield "COUNT", words
                elif words[0] in ("DIEAREA", "UNITS"):
                    yield "HEADER", words
                elif words[0] in ("SPECIALNETS", "NETS"):
                    return
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] == ";":
                yield section, statement
                statement = []


def placement(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            return float(words[index + 2]), float(words[index + 3]), words[index + 5]
    return None


def numbers(words):
    return [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]


def read_def(def_file):
    design = {"components": [], "pins": [], "regions": {}, "die": None, "units": None}
    declared = {}
    power_pins = 0
    for section, words in def_statements(def_file, ("COMPONENTS", "PINS", "REGIONS")):
        if section == "HEADER" and words[0] == "UNITS":
            design["units"] = float(words[3])
        elif section == "HEADER":
            design["die"] = numbers(words)[:4]
        elif section == "COUNT":
            declared[words[0]] = int(words[1])
        elif words[0] != "-":
            continue
        elif section == "COMPONENTS":
            design["components"].append((words[1], words[2], placement(words)))
        elif section == "PINS" and ("POWER" in words or "GROUND" in words):
            power_pins += 1
        elif section == "PINS":
            layer = words.index("LAYER")
            rectangle = [float(words[layer + offset]) for offset in (3, 4, 7, 8)]
            design["pins"].append((words[1], rectangle, placement(words)))
        elif section == "REGIONS":
            design["regions"][words[1]] = numbers(words)[:4]
    for key in ("die", "units"):
        if design[key] is None:
            fail(f"no {key} in {def_file}")
    found = {"COMPONENTS": len(design["components"]), "PINS": len(design["pins"]) + power_pins,
             "REGIONS": len(design["regions"])}
    for section, count in found.items():
        if declared.get(section) != count:
            fail(f"{def_file} declares {declared.get(section)} {section} and holds {count}")
    if TX_REGION not in design["regions"]:
        fail(f"no region {TX_REGION} in {def_file}")
    return design


def pin_group(name):
    for prefix in PIN_COLOURS:
        if prefix and name.startswith(prefix):
            return prefix
    return ""


# DRAWING
class Picture:
    def __init__(self, die):
        self.die = die
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("floorplan")
        self.styles = []

    def layer(self, fill, frame=None, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame or fill, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def outline(self, layer, box, width):
        outer = db.Region(box.enlarged(width / 2, width / 2).to_itype(self.layout.dbu))
        inner = db.Region(box.enlarged(-width / 2, -width / 2).to_itype(self.layout.dbu))
        self.top.shapes(layer).insert(outer - inner)

    def line(self, layer, start, end, width):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(*start), db.DPoint(*end)], width))

    def diamond(self, layer, centre, size):
        half = size / 2
        corners = [(-half, 0), (0, half), (half, 0), (0, -half)]
        self.top.shapes(layer).insert(db.DPolygon([db.DPoint(centre.x + x, centre.y + y) for x, y in corners]))

    def text(self, layer, text, x, y, size=TEXT, halign="left", valign="bottom", rotate=False, back=None):
        shape = db.DText(text, db.DTrans(1 if rotate else 0, False, db.DVector(x, y)))
        shape.size = size
        shape.halign = {"left": 0, "centre": 1, "right": 2}[halign]
        shape.valign = {"top": 0, "centre": 1, "bottom": 2}[valign]
        self.top.shapes(layer).insert(shape)
        if back is not None:
            self.top.shapes(back).insert(text_box(text, x, y, size, halign, valign, rotate))

    def save(self, out, window, height):
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("text-font", "2"), ("apply-text-trans", "true"),
                           ("text-lazy-rendering", "false"), ("text-color", "#000000")):
            view.set_config(key, value)
        index = view.create_layout(False)
        view.active_cellview().layout().assign(self.layout)
        view.active_cellview().cell_name = "floorplan"
        for layer, fill, frame, width in self.styles:
            info = self.layout.get_info(layer)
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@{index + 1}"
            node.fill_color = int(fill.lstrip("#"), 16)
            node.frame_color = int(frame.lstrip("#"), 16)
            node.dither_pattern = 0
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        width = int(round(height * window.width() / window.height()))
        # A line width of two pixels also draws the stroke font bold.
        view.save_image_with_options(out, width, height, 2, 1, 0, window, False)
        return width, height


def text_box(text, x, y, size, halign, valign, rotate):
    # The stroke font has no metrics to query, so its width is estimated.
    length = 0.86 * size * len(text)
    left = {"left": 0, "centre": -length / 2, "right": -length}[halign]
    bottom = {"bottom": 0, "centre": -size / 2, "top": -size}[valign]
    box = db.DBox(left - 0.8, bottom - 0.8 - 0.25 * size, left + length + 0.8, bottom + size + 0.8)
    if rotate:
        box = box.transformed(db.DTrans(1, False, db.DVector(0, 0)))
    return box.moved(db.DVector(x, y))


def make_layers(picture):
    layers = {"fill": picture.layer(FILL_COLOUR)}
    layers["units"] = {unit: picture.layer(colour) for unit, colour in UNITS}
    layers["flow"] = picture.layer(FLOW_COLOUR)
    layers["clock"] = picture.layer(CLOCK_COLOUR)
    layers["macros"] = {master: picture.layer(fill) for master, _, fill, _ in MACRO_GROUPS}
    layers["macro_edges"] = {master: picture.layer(edge) for master, _, _, edge in MACRO_GROUPS}
    layers["pins"] = {prefix: picture.layer(colour) for prefix, colour in PIN_COLOURS.items()}
    layers["line"] = picture.layer("#000000")
    layers["back"] = picture.layer("#ffffff")
    layers["marker"] = picture.layer(MARKER_COLOUR, "#000000", 2)
    layers["spares"] = picture.layer(SPARE_COLOUR, "#000000", 1)
    # Width zero keeps the view from marking each text origin.
    layers["text"] = picture.layer("#000000", width=0)
    return layers


# STANDARD CELLS
def draw_components(picture, layers, design, sizes, scale):
    boxes = {}
    counts = {}
    macros = []
    locations = {}
    missing = set()
    unknown = set()
    spare_groups = {}
    for name, master, place in design["components"]:
        if master not in sizes:
            missing.add(master)
            continue
        if place is None:
            fail(f"{name} has no placement")
        x, y, orient = place
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        box = db.DBox(x * scale, y * scale, x * scale + width, y * scale + height)
        locations[name] = box
        if master in layers["macros"]:
            macros.append((name, master, box))
            continue
        unit = name.split("/", 1)[0] if "/" in name else None
        spare = SPARE_GROUP.match(name)
        if spare:
            counts["spares"] = counts.get("spares", 0) + 1
            group = spare_groups.setdefault(spare.group(1), db.DBox())
            spare_groups[spare.group(1)] = group + box
            continue
        if FILL_MASTERS.match(master):
            key, layer = "fill", layers["fill"]
        elif unit in layers["units"]:
            key, layer = unit, layers["units"][unit]
        elif unit is None:
            key, layer = "flow", layers["flow"]
        elif unit in CLOCK_UNITS:
            key, layer = "clock", layers["clock"]
        else:
            unknown.add(unit)
            continue
        counts[key] = counts.get(key, 0) + 1
        boxes.setdefault(layer, db.Region()).insert(box.to_itype(picture.layout.dbu))
    if missing:
        fail(f"{len(missing)} masters missing from the LEFs, such as " + " ".join(sorted(missing)[:5]))
    if unknown:
        fail("units without a colour: " + " ".join(sorted(unknown)))
    for name in (CORE_GATE, RATE_MUX, DIVIDER):
        if name not in locations:
            fail(f"clock root {name} not in the DEF")
    for layer, region in boxes.items():
        picture.top.shapes(layer).insert(region.merged())

    # Each spare group is drawn as one box over its cells, a little enlarged
    # so that groups of a few sites stay visible.
    for group in spare_groups.values():
        picture.box(layers["spares"], group.enlarged(0.6, 0.6))
    counts["spare_groups"] = len(spare_groups)
    return counts, macros, locations


# MACROS
def draw_macros(picture, layers, macros):
    text = layers["text"]
    for name, master, box in macros:
        picture.box(layers["macros"][master], box)
        picture.outline(layers["macro_edges"][master], box, 0.8)
        centre = box.center()
        index = re.search(r"(\d+)\D*$", name.rsplit("/", 1)[0]).group(1)
        if master == "fakeram7_256x256":
            picture.text(text, "replay", centre.x, centre.y + 3, 6.0, "centre")
            picture.text(text, f"u_buffer_{index}", centre.x, centre.y - 3, 3.6, "centre", "top")
        elif master == "fakeregfile_128x64":
            picture.text(text, f"slice[{index}]", centre.x + 1.6, centre.y, TEXT, "centre", "centre", True)
        else:
            picture.text(text, f"lane{index}", centre.x + 1.6, centre.y, TEXT, "centre", "centre", True)

    count = {}
    for master, label, _, _ in MACRO_GROUPS:
        group = [box for _, kind, box in macros if kind == master]
        if not group:
            fail(f"no {master} macro in the DEF")
        count[master] = len(group)
        if master != "fakeram7_256x256":
            middle = (min(box.left for box in group) + max(box.right for box in group)) / 2
            top = max(box.top for box in group)
            picture.text(text, label, middle, top + 2.0, 5.0, "centre", back=layers["back"])
    return count


# DIE AND PINS
def draw_pins(picture, layers, design, scale):
    die = picture.die
    edges = {}
    pins = {}
    for name, (left, bottom, right, top), place in design["pins"]:
        if place is None:
            fail(f"pin {name} has no placement")
        x, y, orient = place
        if orient in ROTATED:
            left, bottom, right, top = -top, left, -bottom, right
        centre = db.DBox((x + left) * scale, (y + bottom) * scale, (x + right) * scale, (y + top) * scale).center()
        distances = {"west": centre.x - die.left, "east": die.right - centre.x,
                     "south": centre.y - die.bottom, "north": die.top - centre.y}
        side = min(distances, key=distances.get)
        if side == "west":
            mark = db.DBox(die.left - TICK, centre.y - 0.07, die.left, centre.y + 0.07)
        elif side == "east":
            mark = db.DBox(die.right, centre.y - 0.07, die.right + TICK, centre.y + 0.07)
        elif side == "south":
            mark = db.DBox(centre.x - 0.12, die.bottom - TICK, centre.x + 0.12, die.bottom)
        else:
            mark = db.DBox(centre.x - 0.12, die.top, centre.x + 0.12, die.top + TICK)
        group = pin_group(name)
        picture.box(layers["pins"][group], mark)
        pins[name] = mark.center()
        along = centre.y if side in ("west", "east") else centre.x
        extent = edges.setdefault((side, group), [along, along])
        extent[0], extent[1] = min(extent[0], along), max(extent[1], along)
    picture.outline(layers["line"], die, 0.6)

    for name in ("core_clk", "pclk"):
        if name not in pins:
            fail(f"clock pin {name} not in the DEF")

    text = layers["text"]
    for side, group, label in EDGE_LABELS:
        if (side, group) not in edges:
            fail(f"no {group}* pins on the {side} side")
        along = sum(edges[(side, group)]) / 2
        if side == "west":
            along = max(along, pins["core_clk"].y + 64.0)
            picture.text(text, label, die.left - GAP - 1.2, along, TEXT, "centre", rotate=True)
        elif side == "north":
            picture.text(text, label, along, die.top + GAP + 1.2, TEXT, "centre")
        else:
            picture.text(text, label, along, die.bottom - GAP, TEXT, "centre", "top")

    # The lower label sits low on the edge to stay clear of the inset's lead lines.
    low, high = edges[("east", "pipe_")]
    picture.text(text, "pipe_tx_data[0:511]", die.right + GAP + TEXT, low + 36.0, TEXT, "centre", rotate=True)
    picture.text(text, "pipe_tx_data[512:1023]", die.right + GAP + TEXT, (pins["pclk"].y + high) / 2 + 8.0,
                 TEXT, "centre", rotate=True)
    return pins


# CLOCK ROOTS
def draw_clock_roots(picture, layers, locations, pins, region):
    die = picture.die
    gate = locations[CORE_GATE].center()
    picture.diamond(layers["marker"], gate, 4.0)
    picture.line(layers["line"], (gate.x + 1.5, gate.y + 1.5), (gate.x + 6.0, gate.y + 6.0), 0.35)
    picture.text(layers["text"], "u_core_gate", gate.x + 6.5, gate.y + 6.0, back=layers["back"])

    picture.diamond(layers["marker"], pins["core_clk"], 4.0)
    picture.text(layers["text"], "core_clk", die.left - GAP - 1.2, pins["core_clk"].y, TEXT, "centre", rotate=True)
    picture.diamond(layers["marker"], pins["pclk"], 4.0)

    picture.outline(layers["line"], region, 0.35)
    for name in (RATE_MUX, DIVIDER):
        picture.diamond(layers["marker"], locations[name].center(), 1.8)


# LEGEND
def draw_legend(picture, layers, column, top, macro_count, counts):
    text = layers["text"]
    cursor = top
    picture.text(text, "fpk_top floorplan", column, cursor, 6.0)
    cursor -= LINE
    die = picture.die
    picture.text(text, f"die {die.width():.1f} x {die.height():.1f} um", column, cursor, ENTRY)
    cursor -= LINE * 1.4
    picture.text(text, "Macros", column, cursor)
    for master, label, _, _ in MACRO_GROUPS:
        cursor -= LINE
        swatch = db.DBox(column, cursor - 0.4, column + 5.0, cursor + 4.0)
        picture.box(layers["macros"][master], swatch)
        picture.outline(layers["macro_edges"][master], swatch, 0.6)
        picture.text(text, label, column + 7.5, cursor, ENTRY)
        cursor -= LINE * 0.8
        picture.text(text, f"{macro_count[master]} x {master}", column + 7.5, cursor, NOTE)
    cursor -= LINE * 1.4
    picture.text(text, "Standard cells", column, cursor)
    entries = [(unit, layers["units"][unit], unit) for unit, _ in UNITS]
    entries += [("clock", layers["clock"], "clock and reset"), ("flow", layers["flow"], "buffers, top level"),
                ("fill", layers["fill"], "fill, decap, taps")]
    for key, layer, label in entries:
        cursor -= LINE
        picture.box(layer, db.DBox(column, cursor - 0.4, column + 5.0, cursor + 4.0))
        picture.text(text, label, column + 7.5, cursor, ENTRY)
        picture.text(text, f"{counts.get(key, 0):,}", column + LEGEND_WIDTH - 3.0, cursor, ENTRY, "right")
    if counts.get("spares"):
        cursor -= LINE
        picture.box(layers["spares"], db.DBox(column, cursor - 0.4, column + 5.0, cursor + 4.0))
        picture.text(text, f"spares, {counts['spare_groups']} groups", column + 7.5, cursor, ENTRY)
        picture.text(text, f"{counts['spares']:,}", column + LEGEND_WIDTH - 3.0, cursor, ENTRY, "right")
    return cursor


def draw_key(picture, layers, column, cursor):
    picture.diamond(layers["marker"], db.DPoint(column + 2.5, cursor + 1.8), 4.0)
    picture.text(layers["text"], "clock root", column + 7.5, cursor, ENTRY)
    cursor -= LINE * 1.4
    picture.box(layers["line"], db.DBox(column, cursor, column + 50.0, cursor + 1.0))
    picture.text(layers["text"], "50 um", column + 52.0, cursor - 0.8, ENTRY)


# TX CLOCK INSET
def draw_inset(picture, layers, locations, pins, region, column, top):
    die = picture.die
    window = db.DBox(region.left - 1.5, region.center().y - 8.0, die.right + TICK + 1.5, region.center().y + 8.0)
    inset = db.DBox(column, top - window.height() * MAGNIFICATION,
                    column + window.width() * MAGNIFICATION, top)
    dbu = picture.layout.dbu
    shift = db.ICplxTrans(MAGNIFICATION, 0, False, int(round((inset.left - MAGNIFICATION * window.left) / dbu)),
                          int(round((inset.bottom - MAGNIFICATION * window.bottom) / dbu)))
    clip = db.Region(window.to_itype(dbu))
    for layer in [layers["fill"], *layers["units"].values(), layers["flow"], layers["clock"],
                  *layers["pins"].values()]:
        copy = db.Region(picture.top.begin_shapes_rec(layer)) & clip
        picture.top.shapes(layer).insert(copy.transformed(shift))

    def zoomed(point):
        return db.DPoint(inset.left + (point.x - window.left) * MAGNIFICATION,
                         inset.bottom + (point.y - window.bottom) * MAGNIFICATION)

    line = layers["line"]
    edge = zoomed(die.p2).x
    picture.box(line, db.DBox(edge - 0.3, inset.bottom, edge + 0.3, inset.top))
    picture.outline(line, db.DBox(zoomed(region.p1), zoomed(region.p2)), 0.35)
    picture.outline(line, inset, 0.5)
    picture.outline(line, window, 0.25)
    picture.line(line, (window.right, window.top), (inset.left, inset.top), 0.25)
    picture.line(line, (window.right, window.bottom), (inset.left, inset.bottom), 0.25)
    picture.text(layers["text"], f"region {TX_REGION}, {MAGNIFICATION:g}x", inset.left, inset.top + 1.5)

    mux = zoomed(locations[RATE_MUX].center())
    divider = zoomed(locations[DIVIDER].center())
    pclk = zoomed(pins["pclk"])
    for point in (mux, divider, pclk):
        picture.diamond(layers["marker"], point, 3.6)
    middle = inset.center().x - 4.0
    picture.line(line, (mux.x, mux.y + 1.5), (middle, mux.y + 14.0), 0.3)
    picture.text(layers["text"], "u_txclk/u_rate_mux", middle, mux.y + 15.0, ENTRY, "centre",
                 back=layers["back"])
    picture.line(line, (divider.x, divider.y - 1.5), (middle, divider.y - 14.0), 0.3)
    picture.text(layers["text"], "u_txclk/divider_q", middle, divider.y - 15.0, ENTRY, "centre", "top",
                 back=layers["back"])
    picture.text(layers["text"], "pclk", pclk.x - 2.0, pclk.y + 4.0, ENTRY, "right", back=layers["back"])
    return inset.bottom


def main():
    arguments = parse_arguments()
    def_file = Path(arguments.def_file)
    if not def_file.is_file():
        fail(f"no DEF at {def_file}")
    sizes = read_sizes(arguments.lef)
    design = read_def(def_file)
    scale = 1.0 / design["units"]
    die = db.DBox(*(value * scale for value in design["die"]))
    region = db.DBox(*(value * scale for value in design["regions"][TX_REGION]))

    picture = Picture(die)
    layers = make_layers(picture)
    counts, macros, locations = draw_components(picture, layers, design, sizes, scale)
    macro_count = draw_macros(picture, layers, macros)
    pins = draw_pins(picture, layers, design, scale)
    draw_clock_roots(picture, layers, locations, pins, region)

    column = die.right + 16.0
    cursor = draw_legend(picture, layers, column, die.top + 6.0, macro_count, counts)
    cursor = draw_inset(picture, layers, locations, pins, region, column, cursor - LINE * 1.4 - 1.5)
    draw_key(picture, layers, column, cursor - LINE * 1.3)

    view = db.DBox(die.left - 12.0, die.bottom - 12.0, column + LEGEND_WIDTH, die.top + 14.0)
    width, height = picture.save(arguments.out, view, arguments.height)
    cells = sum(value for key, value in counts.items() if key not in ("fill", "spare_groups"))
    print(f"floorplan picture: {arguments.out}, {width} x {height} pixels, "
          f"{len(macros)} macros, {cells:,} placed cells")


if __name__ == "__main__":
    main()
