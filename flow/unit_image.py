#!/usr/bin/env python3
# ----------------------------------------------------------------------
# unit_image.py  Placed core shaded by top-level unit
# ----------------------------------------------------------------------
import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"unit_image: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: unit_image.py DEF PNG")
def_file, image_file = sys.argv[1:3]
if not os.path.isfile(def_file):
    fail(f"{def_file}: no such DEF")

# ----------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------
GROUPS = [
    ("ports",        "ports and elastic buffers",  0x1f77b4),
    ("scheduler",    "input scheduler",            0xff7f0e),
    ("trackers",     "ratio trackers",             0xbcbd22),
    ("resampler",    "resampler",                  0xd62728),
    ("interpolator", "interpolator",               0x9467bd),
    ("engine0",      "modulator engine 0",         0x2ca02c),
    ("engine1",      "modulator engine 1",         0x17becf),
    ("output",       "output buffer",              0x8c564b),
    ("control",      "SPI and registers",          0xe377c2),
    ("common",       "clocks, resets, clock tree", 0x8c8c8c),
    ("pads",         "pad ring",                   0xd4d4d4),
    ("none",         "no unit found",              0x000000),
]
UNIT_PATTERNS = [
    ("ports",        r"u_(tdm|eb)\d+|u_(port|bclk)\d+_sync"),
    ("scheduler",    r"u_scheduler"),
    ("trackers",     r"u_tracker\d+"),
    ("resampler",    r"u_resampler"),
    ("interpolator", r"u_interpolator"),
    ("engine0",      r"u_engine0"),
    ("engine1",      r"u_engine1"),
    ("output",       r"u_output"),
    ("control",      r"u_spi|u_registers"),
]
CLOCK_TREE = re.compile(r"clkbuf_|clkload|clk_stray|clk_hang|clk_part|u_clk_trunk")
UNATTRIBUTED_LIMIT = 0.02


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2 or parts[0] != "u_core":
        return None
    first = re.sub(r"[\[$].*", "", parts[1])
    for key, pattern in UNIT_PATTERNS:
        if re.fullmatch(pattern, first):
            return key
    return "common"


# ----------------------------------------------------------------------
# Macro sizes and classes from the LEFs
# ----------------------------------------------------------------------
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
lef_files = [
    f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
    f"{kit}/sg13g2_io/lef/sg13g2_io.lef",
    f"{platform}/lef/bondpad_70x70.lef",
]

sizes = {}
classes = {}
for lef_file in lef_files:
    if not os.path.isfile(lef_file):
        fail(f"{lef_file}: no such LEF")
    macro = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "END" and words[1:2] == [macro]:
                macro = None
            elif macro and words[0] == "SIZE" and macro not in sizes:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and macro not in classes:
                classes[macro] = " ".join(w for w in words[1:] if w != ";")

# ----------------------------------------------------------------------
# DEF components and nets
# ----------------------------------------------------------------------
COMPONENT = re.compile(
    r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?.*;")

components = {}
nets = []
die = None
scale = None
section = None
statement = ""
with open(def_file) as def_text:
    for line in def_text:
        stripped = line.strip()

        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                scale = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif stripped.startswith("COMPONENTS"):
                section = "components"
            elif stripped.startswith("NETS"):
                section = "nets"
                connection = None
            continue

        if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
            section = None
            continue

        if section == "components":
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            match = COMPONENT.fullmatch(statement.strip())
            statement = ""
            if not match:
                fail(f"unparsed component: {stripped}")
            name, master, x, y, orient = match.groups()
            if x is None:
                fail(f"component {name} has no location")
            components[name.replace("\\", "")] = (master, int(x), int(y), orient)
            continue

        # Connections come before the first '+' of a net. Routing after it is skipped unread.
        if stripped.startswith("- "):
            words = stripped.split()
            nets.append((words[1].replace("\\", ""), []))
            connection = []
            words = words[2:]
        elif connection is not None:
            words = stripped.split()
        else:
            continue
        for word in words:
            if word not in ("+", ";"):
                connection.append(word)
                continue
            if len(connection) % 4 or any(connection[i] != "(" or connection[i + 3] != ")"
                                          for i in range(0, len(connection), 4)):
                fail(f"unparsed connections of net {nets[-1][0]}")
            nets[-1][1].extend((connection[i + 1].replace("\\", ""), connection[i + 2])
                               for i in range(0, len(connection), 4))
            connection = None
            break

if scale is None or die is None:
    fail(f"{def_file}: no UNITS or DIEAREA")
if not components:
    fail(f"{def_file}: no COMPONENTS")
if not nets:
    fail(f"{def_file}: no NETS")

# ----------------------------------------------------------------------
# Unit by instance name
# ----------------------------------------------------------------------
label = {}
pending = set()
macros = []
skipped = 0
for name, (master, *_) in components.items():
    if master not in sizes:
        fail(f"component {name}: master {master} not in the LEFs")
    kind = classes.get(master, "")
    if kind == "CORE SPACER":
        skipped += 1
        continue
    if kind == "BLOCK":
        macros.append(name)
    if not kind.startswith("CORE") and kind != "BLOCK":
        label[name] = "pads"
    elif CLOCK_TREE.match(name):
        label[name] = "common"
    elif unit := unit_of(name):
        label[name] = unit
    else:
        pending.add(name)
named = dict(label)

# ----------------------------------------------------------------------
# Unit by connection
# ----------------------------------------------------------------------
# Each unnamed cell takes the majority unit of the cells on its nets, and a
# hierarchical net name counts as one more vote. Scan data pins (SCD) are left
# out because the stitched chain crosses unit boundaries.
cell_nets = defaultdict(list)
net_members = []
net_hint = []
for net_name, pins in nets:
    members = [cell for cell, pin in pins if cell in components and pin != "SCD"]
    net_members.append(members)
    hint = unit_of(net_name)
    net_hint.append(hint if hint != "common" else None)
    for cell in members:
        if cell in pending:
            cell_nets[cell].append(len(net_members) - 1)

rounds = 0
while pending:
    rounds += 1
    found = {}
    for cell in pending:
        votes = defaultdict(float)
        for net in cell_nets[cell]:
            members = net_members[net]
            if net_hint[net]:
                votes[net_hint[net]] += 1.0
            for other in members:
                unit = label.get(other)
                if other != cell and unit and unit != "pads":
                    votes[unit] += 1.0 / len(members)
        if votes:
            found[cell] = max(sorted(votes), key=votes.get)
    if not found:
        break
    label.update(found)
    pending -= found.keys()
for cell in pending:
    label[cell] = "none"

# ----------------------------------------------------------------------
# Counts per unit
# ----------------------------------------------------------------------
by_name = defaultdict(int)
by_net = defaultdict(int)
area = defaultdict(float)
for cell, unit in label.items():
    if cell in named:
        by_name[unit] += 1
    elif unit != "none":
        by_net[unit] += 1
    width, height = sizes[components[cell][0]]
    area[unit] += width * height

print(f"{def_file}: {len(components)} components, {skipped} fill and decap cells not drawn, "
      f"{rounds} connection rounds")
print(f"{'unit':30s} {'by name':>8s} {'by net':>8s} {'total':>8s} {'area um2':>11s}")
for key, title, _ in GROUPS:
    total = len(pending) if key == "none" else by_name[key] + by_net[key]
    print(f"{title:30s} {by_name[key]:8d} {by_net[key]:8d} {total:8d} {area[key]:11.0f}")

logic = sum(1 for unit in label.values() if unit != "pads")
share = len(pending) / logic if logic else 1.0
print(f"no unit found for {len(pending)} of {logic} core cells ({100 * share:.2f} %, limit "
      f"{100 * UNATTRIBUTED_LIMIT:.0f} %)")
if share > UNATTRIBUTED_LIMIT:
    fail(f"{len(pending)} cells ({100 * share:.1f} %) have no unit")

# ----------------------------------------------------------------------
# Layout with one layer per unit
# ----------------------------------------------------------------------
layout = db.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("UNITS")
layers = {key: layout.layer(index + 1, 0) for index, (key, _, _) in enumerate(GROUPS)}
macro_layers = {key: layout.layer(index + 1, 1) for index, (key, _, _) in enumerate(GROUPS)}
text_layer = layout.layer(100, 0)
die_layer = layout.layer(101, 0)
gate_layer = layout.layer(102, 0)

for cell, unit in label.items():
    master, x, y, orient = components[cell]
    width, height = (round(size * scale) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    target = macro_layers[unit] if cell in macros else layers[unit]
    top.shapes(target).insert(db.Box(x, y, x + width, y + height))

# Clock gates as black squares of 24 um, far larger than the cell, so
# that each shows at this scale
gates = 0
for cell, (master, x, y, orient) in components.items():
    if master.startswith("sg13g2_slgcp"):
        half = 12 * scale
        top.shapes(gate_layer).insert(db.Box(x - half, y - half, x + half, y + half))
        gates += 1
print(f"{gates} clock gates marked")

die_box = db.Box(*die)
top.shapes(die_layer).insert(db.Path([db.Point(die_box.left, die_box.bottom),
                                      db.Point(die_box.left, die_box.top),
                                      db.Point(die_box.right, die_box.top),
                                      db.Point(die_box.right, die_box.bottom),
                                      db.Point(die_box.left, die_box.bottom)], 4 * scale))

generator = db.TextGenerator.default_generator()


def write(text, x, y, height, centred=False):
    region = generator.text(text, layout.dbu, height / generator.dheight())
    box = region.bbox()
    if centred:
        x -= box.width() // 2
        y -= box.height() // 2
    top.shapes(text_layer).insert(region.moved(x - box.left, y - box.bottom))


# Macro names
for cell in macros:
    master, x, y, orient = components[cell]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    parts = [part for part in cell.split(".") if part not in ("u_core", "u_sram", "u_macro")]
    write(parts[-1].removeprefix("u_").upper(), x + round(width * scale / 2),
          y + round(height * scale / 2), 50, centred=True)

# Legend below the die
die_width = die_box.width() / scale
column = die_width / 3
row = 95
legend_top = die_box.bottom / scale - 80
for index, (key, title, _) in enumerate(GROUPS):
    left = die_box.left / scale + (index % 3) * column
    bottom = legend_top - (index // 3 + 1) * row
    top.shapes(layers[key]).insert(db.Box(round(left * scale), round(bottom * scale),
                                          round((left + 60) * scale), round((bottom + 60) * scale)))
    write(title, round((left + 80) * scale), round((bottom + 12) * scale), 34)
left = die_box.left / scale
bottom = legend_top - 5 * row
top.shapes(gate_layer).insert(db.Box(round((left + 18) * scale), round((bottom + 18) * scale),
                                     round((left + 42) * scale), round((bottom + 42) * scale)))
write("CLOCK GATES", round((left + 80) * scale), round((bottom + 12) * scale), 34)
caption_bottom = legend_top - 6 * row
write(os.path.basename(def_file), round(die_box.left), round(caption_bottom * scale), 40)

# ----------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("drawing-workers", "1")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, fill, frame, width=0):
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def tint(colour):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [channel + (255 - channel) * 55 // 100 for channel in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


show(die_layer, 0x404040, 0x404040)
for key, _, colour in GROUPS:
    show(layers[key], colour, colour)
for key, _, colour in GROUPS:
    show(macro_layers[key], tint(colour), 0x000000, 2)
show(gate_layer, 0x000000, 0x000000)
show(text_layer, 0x000000, 0x000000)

canvas = db.DBox(die_box.left / scale - 20, caption_bottom - 20,
                 die_box.right / scale + 20, die_box.top / scale + 20)
height_px = 1200
width_px = round(height_px * canvas.width() / canvas.height())
view.save_image_with_options(image_file, width_px, height_px, 0, 1, 0, canvas, False)
print(f"{image_file}: {width_px} x {height_px} px, {os.path.getsize(image_file)} bytes")
