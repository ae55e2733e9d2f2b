import collections
import os
import re
import sys

import odb
import klayout.db as kdb
import klayout.lay as lay

# UNITS
# In data-flow order: key, legend text, colour and the top-level instances that the unit holds.
UNITS = [
    ("intake", "Intake", 0xe69f00, ["u_intake"]),
    ("pipe0", "Filter pipeline 0 (even)", 0x1f5fb4, ["u_pipe0"]),
    ("pipe1", "Filter pipeline 1 (odd)", 0x74b9e8, ["u_pipe1"]),
    ("fw0", "Frequency-word write 0", 0x1a9850, ["u_fw0"]),
    ("fw1", "Frequency-word write 1", 0x98d98e, ["u_fw1"]),
    ("time", "Reference-time crossing", 0xc5569a, ["u_time_core", "u_time_ts"]),
    ("nco", "NCO bank", 0xd73027, ["u_nco"]),
    ("apb", "APB unit and registers", 0xe0c800, ["u_apb", "u_regs"]),
    ("test", "Clock controllers, resets, test", 0x6a3d9a,
     ["u_occ_core", "u_occ_ts", "u_pclk_mux", "u_test_seq", "u_rst_core", "u_rst_ts", "u_rst_p"]),
    ("clock", "Clock tree buffers (no unit)", 0x202020, []),
]
unit_of_prefix = {prefix: key for key, _, _, prefixes in UNITS for prefix in prefixes}
caption_of = {key: caption for key, caption, _, _ in UNITS}
color_of = {key: color for key, _, color, _ in UNITS}
rank = {key: position for position, (key, _, _, _) in enumerate(UNITS)}

# The scan stage adds the RAM write-enable gates and the scan-enable inverter under flat names.
TEST_NAMES = re.compile(r"(_wen_shift_gate$|^scan_en_inv$)")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload)")

APB_PORTS = {"psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"}
CLOCK_PORTS = {"clk_shift", "clk_core", "clk_ts", "pclk"}
RESET_PORTS = {"core_rst_n", "ts_rst_n", "presetn", "ts_sync"}
TEST_PORTS = {"test_mode", "scan_en", "scan_in", "scan_out"}


def pin_group(name):
    base = name.split("[")[0]
    for prefix, unit in (("fab0_", "intake"), ("fab1_", "intake"), ("map_", "nco")):
        if base.startswith(prefix):
            return prefix + "*", unit
    for group, members, unit in (("APB", APB_PORTS, "apb"), ("clocks", CLOCK_PORTS, "test"),
                                 ("resets", RESET_PORTS, "test"), ("test", TEST_PORTS, "test")):
        if base in members:
            return group, unit
    return None, None


def macro_role(name):
    match = re.match(r"u_(pipe|fw|nco)(\d?)\.u_(state_lo|state_hi|config|ram|phase)(\d?)\.", name)
    if not match:
        return None
    unit, number, ram, phase = match.groups()
    if unit == "pipe":
        return f"pipe {number}\n" + ram.replace("_", "\n")
    if unit == "fw":
        return f"freq\nword {number}"
    return f"NCO\nphase {phase}"


def fail(message):
    print(f"ERROR unit image: {message}", file=sys.stderr)
    sys.exit(1)


def majority(votes):
    return min(votes, key=lambda unit: (-votes[unit], rank[unit]))


database_file = os.environ["UNITS_DB"]
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
microns = database.getTech().getDbUnitsPerMicron()

# NAMED CELLS
cells = []
index_of = {}
for instance in block.getInsts():
    if instance.getMaster().getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    if not instance.isPlaced():
        fail(f"{instance.getName()} is not placed")
    index_of[instance.getId()] = len(cells)
    cells.append(instance)

label = [None] * len(cells)
for index, instance in enumerate(cells):
    name = instance.getName()
    prefix = name.split(".")[0]
    if "." in name and prefix in unit_of_prefix:
        label[index] = unit_of_prefix[prefix]
    elif TEST_NAMES.search(name):
        label[index] = "test"
    elif CLOCK_NAMES.match(name):
        label[index] = "clock"
named = [unit is not None for unit in label]

for key, _, _, prefixes in UNITS:
    if prefixes and key not in label:
        fail(f"no instance under {' '.join(prefixes)}")

macros = [instance for instance in cells if instance.getMaster().getType() == "BLOCK"]
if len(macros) != 10:
    fail(f"{len(macros)} RAMs where 10 were expected")
for macro in macros:
    if macro_role(macro.getName()) is None:
        fail(f"no role for RAM {macro.getName()}")

# NET GRAPH
# Resets, scan enable and other nets wider than FANOUT_LIMIT would join every unit, so they carry no votes in the
# first pass. The buffers on them are assigned afterwards by their loads.
FANOUT_LIMIT = 32
neighbours = [[] for _ in cells]
loads = [[] for _ in cells]
port_votes = collections.defaultdict(collections.Counter)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    members = []
    drivers = []
    for iterm in net.getITerms():
        index = index_of.get(iterm.getInst().getId())
        if index is None:
            continue
        members.append(index)
        if iterm.isOutputSignal():
            drivers.append(index)
    for driver in drivers:
        loads[driver].extend(member for member in members if member != driver)
    if len(members) > FANOUT_LIMIT or net.getSigType() == "CLOCK":
        continue
    for bterm in net.getBTerms():
        unit = pin_group(bterm.getName())[1]
        if unit:
            for member in members:
                port_votes[member][unit] += 1
    if len(members) > 1:
        for member in members:
            neighbours[member].append(members)

# LABEL PROPAGATION
# Breadth first from the named registers, RAMs and ports: an unnamed cell takes the unit that most of its labelled
# net neighbours hold when the front first reaches it, a tie going to the unit listed first.
for index, votes in port_votes.items():
    if label[index] is None:
        label[index] = majority(votes)

front = [index for index in range(len(cells)) if label[index] not in (None, "clock")]
while front:
    reached = {other for index in front for members in neighbours[index] for other in members
               if label[other] is None}
    decided = {}
    for index in reached:
        votes = collections.Counter(label[other] for members in neighbours[index] for other in members
                                    if label[other] not in (None, "clock"))
        decided[index] = majority(votes)
    for index, unit in decided.items():
        label[index] = unit
    front = list(decided)

# Buffer trees on wide nets and the clock inverters in front of the controllers are labelled from the leaves up.
while True:
    decided = {}
    for index in range(len(cells)):
        if label[index] is None:
            votes = collections.Counter(label[load] for load in loads[index] if label[load] not in (None, "clock"))
            if votes:
                decided[index] = majority(votes)
    if not decided:
        break
    for index, unit in decided.items():
        label[index] = unit
if None in label:
    fail(f"{label.count(None)} cells are connected to no unit")

# CELL COUNTS
counts = collections.Counter(label)
named_counts = collections.Counter(unit for unit, by_name in zip(label, named) if by_name)
print(f"{'unit':32} {'cells':>7} {'named':>7} {'assigned':>9}")
for key in rank:
    if counts[key]:
        print(f"{caption_of[key]:32} {counts[key]:7d} {named_counts[key]:7d} {counts[key] - named_counts[key]:9d}")
print(f"{'total':32} {len(cells):7d} {sum(named_counts.values()):7d} {len(cells) - sum(named_counts.values()):9d}")

# DRAWING
# Text uses the bitmap font of the layout view, which is fixed in pixels and cannot be turned, so offsets are
# worked out in pixels and converted with the image scale. The view also marks the anchor of every text with a
# dot, so anchors are put on a pin bar, a leader or a legend swatch, and the text starts or ends with a space.
IMAGE_WIDTH = 1600
CHARACTER = 8
LINE = 14
SIDE_MARGIN = 130
scale = (IMAGE_WIDTH - 2 * SIDE_MARGIN) * microns / block.getDieArea().xMax()


def um(pixels):
    return pixels / scale


layout = kdb.Layout()
layout.dbu = 1.0 / microns
top = layout.create_cell("units")
layers = {}


def shapes(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return top.shapes(layers[key])


def text(key, string, x, y, horizontal="left", vertical="bottom"):
    label_text = kdb.DText(string, kdb.DTrans(kdb.DVector(x, y)))
    label_text.halign = {"left": kdb.Text.HAlignLeft, "center": kdb.Text.HAlignCenter,
                         "right": kdb.Text.HAlignRight}[horizontal]
    label_text.valign = {"bottom": kdb.Text.VAlignBottom, "center": kdb.Text.VAlignCenter,
                         "top": kdb.Text.VAlignTop}[vertical]
    shapes(key).insert(label_text)


die_width = block.getDieArea().xMax() / microns
die_height = block.getDieArea().yMax() / microns
shapes("die").insert(kdb.DBox(0, 0, die_width, die_height))
for row in block.getRows():
    bounds = row.getBBox()
    shapes("rows").insert(kdb.Box(bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax()))

for index, instance in enumerate(cells):
    bounds = instance.getBBox()
    key = label[index]
    if instance.getMaster().getType() == "BLOCK":
        key = "ram_" + key
    shapes(key).insert(kdb.Box(bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax()))

for macro in macros:
    bounds = macro.getBBox()
    text("ram_text", macro_role(macro.getName()), (bounds.xMin() + bounds.xMax()) / 2 / microns,
         (bounds.yMin() + bounds.yMax()) / 2 / microns, "center", "center")

# PINS
pin_length = um(12)
pin_width = um(2) / 2
pins = collections.defaultdict(list)
for bterm in block.getBTerms():
    group, unit = pin_group(bterm.getName())
    if group is None:
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        fail(f"pin {bterm.getName()} is in no group")
    bounds = bterm.getBBox()
    x = (bounds.xMin() + bounds.xMax()) / 2 / microns
    y = (bounds.yMin() + bounds.yMax()) / 2 / microns
    if x < 1:
        edge = "west"
        shapes(unit).insert(kdb.DBox(-pin_length, y - pin_width, 0, y + pin_width))
    elif x > die_width - 1:
        edge = "east"
        shapes(unit).insert(kdb.DBox(die_width, y - pin_width, die_width + pin_length, y + pin_width))
    elif y < 1:
        edge = "south"
        shapes(unit).insert(kdb.DBox(x - pin_width, -pin_length, x + pin_width, 0))
    else:
        fail(f"pin {bterm.getName()} is not on the west, east or south edge")
    pins[(edge, group)].append(x if edge == "south" else y)

# The south groups are narrow and close together. Each caption hangs on a leader from the middle pin of its group,
# eastmost first, and drops a line where it would overlap a caption already placed.
south_lines = []
for (edge, group), places in sorted(pins.items(), key=lambda item: -min(item[1])):
    caption = f"{group} ({len(places)})"
    middle = sorted(places)[len(places) // 2]
    if edge == "west":
        text("text", caption + "  ", -pin_length + um(4), middle, "right", "center")
    elif edge == "east":
        text("text", "  " + caption, die_width + pin_length - um(4), middle, "left", "center")
    else:
        end = middle + um(len(caption) * CHARACTER + 12)
        line = 0
        while line < len(south_lines) and south_lines[line] < end:
            line += 1
        if line == len(south_lines):
            south_lines.append(die_width)
        for above in range(line + 1):
            south_lines[above] = min(south_lines[above], middle)
        caption_y = -pin_length - um(10 + line * LINE)
        shapes("text").insert(kdb.DBox(middle - um(0.5), caption_y, middle + um(0.5), -pin_length))
        shapes("text").insert(kdb.DBox(middle, caption_y - um(0.5), middle + um(4), caption_y + um(0.5)))
        text("text", " " + caption, middle + um(4), caption_y, "left", "center")

# SCALE BAR
legend_top = -pin_length - um(10 + len(south_lines) * LINE + 10)
SCALE_UM = 20
scale_x = die_width - SCALE_UM
shapes("text").insert(kdb.DBox(scale_x, legend_top - um(4), die_width, legend_top))
for end in (scale_x, die_width):
    shapes("text").insert(kdb.DBox(end - um(1), legend_top - um(4), end + um(1), legend_top + um(6)))
text("text", f"{SCALE_UM} um ", scale_x - um(1), legend_top, "right", "center")

# LEGEND
entries = [(key, f"{caption_of[key]:<32} {counts[key]:>7,}") for key in rank if counts[key]]
entries.append(("rows", "Fill and tap cells"))
entries.append(("ram_pipe0", f"RAM ({macros[0].getMaster().getName()}), shaded by unit"))
swatch = um(LINE - 4)
row_y = legend_top
for key, caption in entries:
    shapes(key).insert(kdb.DBox(0, row_y - swatch, um(16), row_y))
    text("text", " " + caption, um(15), row_y - swatch / 2, "left", "center")
    row_y -= um(LINE + 2)
legend_bottom = row_y - um(6)

NOTES = f"""{block.getName()}, final layout, placed cells coloured by unit

Registers and RAMs are put in a unit by their instance name.
Every unnamed gate, hold and repair buffer takes the unit that
most of its net neighbours hold when a breadth-first pass from
the named cells and the pins first reaches it. Clock nets and
nets of more than {FANOUT_LIMIT} pins carry no votes, so the buffers on
resets and scan enable take the unit of most of their loads.
Pins are drawn on their edges with the pin count of each group.

drawn by flow/unit_image.py from {os.path.basename(database_file)}"""
notes_x = um(58 * CHARACTER)
shapes("text").insert(kdb.DBox(notes_x - um(0.5), legend_bottom + um(6), notes_x + um(0.5), legend_top))
text("text", "\n".join(" " + line for line in NOTES.split("\n")), notes_x, legend_top, "left", "top")

# IMAGE
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "true")
view.set_config("default-font-size", "0")
view.clear_layers()


def shade(color, amount):
    return sum(round(((color >> shift) & 0xff) * amount) << shift for shift in (0, 8, 16))


# The layer listed last is drawn on top.
styles = {"rows": 0xe4e4e4, "text": 0x000000, "ram_text": 0xffffff}
for key, color in color_of.items():
    styles[key] = color
    styles["ram_" + key] = shade(color, 0.62)
drawing_order = ["rows"] + list(color_of) + ["ram_" + key for key in color_of] + ["text", "ram_text"]
for key in drawing_order:
    if key in layers:
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layers[key]).layer}/0"
        properties.frame_color = styles[key]
        properties.fill_color = styles[key]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
properties = lay.LayerProperties()
properties.source = f"{layout.get_info(layers['die']).layer}/0"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)

view.max_hier()
canvas = kdb.DBox(-um(SIDE_MARGIN), legend_bottom, die_width + um(SIDE_MARGIN), die_height + um(12))
image_height = round(canvas.height() * scale)
view.save_image_with_options(os.environ["UNITS_IMAGE"], IMAGE_WIDTH, image_height, 0, 1, 0, canvas, False)
print(f"wrote {os.environ['UNITS_IMAGE']} ({IMAGE_WIDTH} x {image_height})")
