# Hand-off GDS and LEF abstract

import re
import sys

import klayout.db as db

gds_path, lef_path, netlist_path = sys.argv[1:4]

# sky130 metal layers in the GDS and the datatypes of drawing, pin and label
metal_numbers = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
drawing, pin, label = 20, 16, 5
boundary_layer = (235, 4)
signal_layers = {"met2": ("bottom", "top"), "met3": ("left", "right")}
obstructed_layers = ("met1", "met2", "met3", "met4")
supply_uses = {"VPWR": "POWER", "VGND": "GROUND"}

# pin sides as the pin placement constrains them
pin_sides = [
    (r"clk_dsp$|clk_cnv$", "bottom"),
    (r"afe_", "bottom"),
    (r"net_", "top"),
    (r"reg_|clk_host$|rst_host_n$", "right"),
    (r"scan_|test_|rst_dsp_n$|rst_cnv_n$", "left"),
]
fast_clock_span = (40.0, 160.0)

failures = []


def report(item, problems, detail=""):
    if problems:
        failures.append(item)
        print(f"handoff layout: {item} FAIL")
        for problem in problems[:10]:
            print(f"  {problem}")
        if len(problems) > 10:
            print(f"  ... {len(problems)} in all")
    else:
        print(f"handoff layout: {item} pass{detail}")


# ports of the netlist, one name a bit
def netlist_ports(path):
    ports = {}
    with open(path) as netlist:
        text = netlist.read(4_000_000)
    header = re.search(r"\bmodule\s+utr\s*\(.*?\);(.*?)\b(?:wire|sky130_|endmodule)", text, re.S)
    if not header:
        raise SystemExit(f"handoff layout: no module utr in {path}\nHANDOFF LAYOUT FAIL")
    for direction, msb, lsb, name in re.findall(r"\b(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", header.group(1)):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


# macro of the abstract: size, class, pins and obstructions
def read_lef(path):
    macro = {"pins": {}, "obs": {}}
    section = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "CLASS" and section is None:
                macro["class"] = words[1]
            elif key == "FOREIGN":
                macro["foreign"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                section = words[1]
                macro["pins"][section] = {"direction": None, "use": "SIGNAL", "shapes": {}}
            elif key == "OBS":
                section = "OBS"
            elif key == "END" and len(words) > 1 and section not in (None, "OBS") and words[1] == section:
                section = None
            elif key == "END" and len(words) == 1 and section == "OBS":
                section = None
            elif key == "DIRECTION" and section:
                macro["pins"][section]["direction"] = words[1].lower()
            elif key == "USE" and section:
                macro["pins"][section]["use"] = words[1]
            elif key == "LAYER" and section:
                layer = words[1]
            elif key == "RECT" and section:
                x0, y0, x1, y1 = (round(float(value) * 1000) for value in words[1:5])
                box = db.Box(x0, y0, x1, y1)
                if section == "OBS":
                    macro["obs"].setdefault(layer, db.Region()).insert(box)
                else:
                    macro["pins"][section]["shapes"].setdefault(layer, db.Region()).insert(box)
            elif key in ("POLYGON",) and section:
                raise SystemExit(f"handoff layout: POLYGON in {section}, which this check does not read\nHANDOFF LAYOUT FAIL")
    return macro


print(f"handoff layout: reading {gds_path}, {lef_path} and the ports of {netlist_path}")
ports = netlist_ports(netlist_path)
macro = read_lef(lef_path)
layout = db.Layout()
layout.read(gds_path)
if layout.dbu != 0.001:
    raise SystemExit(f"handoff layout: GDS unit {layout.dbu} um, not 0.001\nHANDOFF LAYOUT FAIL")
tops = list(layout.top_cells())
top = layout.cell("utr")


def gds_region(name, datatype, recursive=False):
    index = layout.find_layer(metal_numbers[name], datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index)) if recursive else db.Region(top.shapes(index))


# GDS top cell and outline
problems = []
if top is None or len(tops) != 1:
    problems.append(f"top cells {[cell.name for cell in tops]}, not utr alone")
    report("GDS top cell", problems)
    print("HANDOFF LAYOUT FAIL")
    sys.exit(1)
boundary_index = layout.find_layer(*boundary_layer)
outline = db.Region(top.shapes(boundary_index)) if boundary_index is not None else db.Region()
size = macro.get("size", (0, 0))
die = db.Box(0, 0, round(size[0] * 1000), round(size[1] * 1000))
if outline.bbox() != die:
    problems.append(f"GDS boundary {outline.bbox()} against the LEF size {die}")
if not top.bbox().inside(die):
    problems.append(f"GDS extends to {top.bbox()}, beyond the die {die}")
report("GDS top cell and outline", problems, f" ({die.width() / 1000} x {die.height() / 1000} um)")

# every cell that the top places has a layout
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
         and cell.is_empty() and cell.child_cells() == 0]
report("GDS cell layouts", [f"cell {name} is empty" for name in empty], f" ({layout.cells()} cells)")

# labels on the label datatype, each on a pin shape of its layer
labels = {}
problems = []
for name in metal_numbers:
    index = layout.find_layer(metal_numbers[name], label)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.setdefault(shape.text_string, []).append((name, shape.text_pos))
expected = set(ports) | set(supply_uses)
for name in sorted(expected - set(labels)):
    problems.append(f"no label for {name}")
for name in sorted(set(labels) - expected):
    problems.append(f"label {name} names no port")
for name, places in labels.items():
    if len(places) != 1:
        problems.append(f"{name} has {len(places)} labels")
pin_shapes = {name: gds_region(name, pin) for name in metal_numbers}
drawn_shapes = {name: gds_region(name, drawing) for name in metal_numbers}
for name, places in labels.items():
    for layer, position in places:
        spot = db.Region(db.Box(position.x - 1, position.y - 1, position.x + 1, position.y + 1))
        if spot.interacting(pin_shapes[layer]).is_empty():
            problems.append(f"label {name} on {layer} lies on no pin shape")
report("GDS labels", problems, f" ({len(labels)} labels)")

# pin shapes copied to the drawing datatype
problems = []
pin_count = 0
for name in metal_numbers:
    pin_count += pin_shapes[name].count()
    bare = pin_shapes[name] - drawn_shapes[name]
    if not bare.is_empty():
        problems.append(f"{name}: {bare.count()} pin shapes with no drawing copy, first at {list(bare.each())[0].bbox()}")
if pin_count == 0:
    problems.append("no shape on the pin datatype")
report("GDS pin shapes on the pin and drawing datatypes", problems, f" ({pin_count} pin shapes)")

# abstract: class, size and the pin list
problems = []
if macro.get("name") != "utr" or macro.get("class") != "BLOCK" or macro.get("foreign") != "utr":
    problems.append(f"MACRO {macro.get('name')} CLASS {macro.get('class')} FOREIGN {macro.get('foreign')}")
lef_signals = {name: pin_data for name, pin_data in macro["pins"].items() if pin_data["use"] not in ("POWER", "GROUND")}
for name in sorted(set(ports) - set(lef_signals)):
    problems.append(f"port {name} has no LEF pin")
for name in sorted(set(lef_signals) - set(ports)):
    problems.append(f"LEF pin {name} is no port")
for name in sorted(set(ports) & set(lef_signals)):
    if lef_signals[name]["direction"] != ports[name]:
        problems.append(f"{name} is {lef_signals[name]['direction']} in the LEF, {ports[name]} in the netlist")
report("LEF macro and pins", problems, f" ({len(lef_signals)} signal pins)")

# signal pins on met2 and met3 at the edges that the pin placement gives
problems = []
for name, pin_data in sorted(lef_signals.items()):
    layers = list(pin_data["shapes"])
    if len(layers) != 1 or layers[0] not in signal_layers:
        problems.append(f"{name} on {layers}, not on met2 or met3 alone")
        continue
    box = pin_data["shapes"][layers[0]].bbox()
    sides = [side for side, touches in (("bottom", box.bottom == die.bottom), ("top", box.top == die.top),
                                        ("left", box.left == die.left), ("right", box.right == die.right)) if touches]
    if len(sides) != 1 or sides[0] not in signal_layers[layers[0]]:
        problems.append(f"{name} on {layers[0]} at {box} touches edges {sides}")
        continue
    wanted = next((side for pattern, side in pin_sides if re.match(pattern, name)), None)
    if wanted != sides[0]:
        problems.append(f"{name} on the {sides[0]} edge, expected {wanted}")
    if re.match(r"clk_dsp$|clk_cnv$", name):
        centre = box.center().x / 1000
        if not fast_clock_span[0] <= centre <= fast_clock_span[1]:
            problems.append(f"{name} at {centre} um along the south edge, outside {fast_clock_span}")
report("LEF signal pin layers and edges", problems)

# LEF pin shapes against the GDS pin shapes under each label
problems = []
for name, pin_data in sorted(lef_signals.items()):
    if name not in labels:
        continue
    layer, position = labels[name][0]
    spot = db.Region(db.Box(position.x - 1, position.y - 1, position.x + 1, position.y + 1))
    gds_pin = pin_shapes[layer].merged().interacting(spot)
    lef_pin = pin_data["shapes"].get(layer, db.Region())
    if lef_pin.is_empty():
        problems.append(f"{name}: GDS pin on {layer}, LEF pin on {list(pin_data['shapes'])}")
    elif not (gds_pin ^ lef_pin).is_empty():
        problems.append(f"{name} on {layer}: GDS {gds_pin.bbox()} against LEF {lef_pin.bbox()}")
report("LEF signal pins against the GDS", problems)

# supply pins on met5, as in the GDS
problems = []
supply_regions = {}
for name, use in supply_uses.items():
    pin_data = macro["pins"].get(name)
    if pin_data is None:
        problems.append(f"no LEF pin {name}")
        continue
    if pin_data["use"] != use:
        problems.append(f"{name} has USE {pin_data['use']}, not {use}")
    if set(pin_data["shapes"]) != {"met5"}:
        problems.append(f"{name} on {list(pin_data['shapes'])}, not on met5 alone")
    supply_regions[name] = pin_data["shapes"].get("met5", db.Region()).merged()
    for layer, position in labels.get(name, []):
        spot = db.Region(db.Box(position.x - 1, position.y - 1, position.x + 1, position.y + 1))
        if layer != "met5" or supply_regions[name].interacting(spot).is_empty():
            problems.append(f"the GDS label {name} on {layer} lies outside the LEF pin {name}")
if len(supply_regions) == 2:
    if not (supply_regions["VPWR"] & supply_regions["VGND"]).is_empty():
        problems.append("VPWR and VGND pins overlap")
    lef_supply = supply_regions["VPWR"] + supply_regions["VGND"]
    difference = lef_supply ^ pin_shapes["met5"]
    if not difference.is_empty():
        problems.append(f"LEF supply pins and GDS met5 pin shapes differ over {difference.merged().area() / 1e6:.1f} um2")
straps = sum(region.count() for region in supply_regions.values())
report("LEF supply pins against the GDS", problems, f" ({straps} met5 shapes)")

# obstructions over the block except at the pins
problems = []
for layer in obstructed_layers:
    obstruction = macro["obs"].get(layer, db.Region()).merged()
    if obstruction.is_empty():
        problems.append(f"no obstruction on {layer}")
        continue
    pins_here = db.Region()
    for pin_data in lef_signals.values():
        pins_here += pin_data["shapes"].get(layer, db.Region())
    if not (obstruction & pins_here).is_empty():
        problems.append(f"{layer}: obstruction over {(obstruction & pins_here).count()} pin shapes")
    if not (db.Region(die) - obstruction - pins_here.sized(1000)).is_empty():
        open_area = db.Region(die) - obstruction - pins_here.sized(1000)
        problems.append(f"{layer}: {open_area.area() / 1e6:.1f} um2 open away from the pins, first at {open_area.bbox()}")
    notches = db.Region(die) - obstruction
    index = layout.find_layer(metal_numbers[layer], drawing)
    metal = db.Region()
    for box in notches.each():
        metal += db.Region(top.begin_shapes_rec_touching(index, box.bbox()))
    loose = ((metal & notches) - pins_here).not_interacting(pins_here)
    if not loose.is_empty():
        problems.append(f"{layer}: block metal open to the top at {loose.bbox()}")
obstruction = macro["obs"].get("met5", db.Region())
if not (obstruction & pin_shapes["met5"]).is_empty():
    problems.append("met5: obstruction over the supply pins")
hidden = gds_region("met5", drawing, recursive=True) - obstruction - pin_shapes["met5"]
if not hidden.is_empty():
    problems.append(f"met5: block metal neither pin nor obstruction over {hidden.area() / 1e6:.1f} um2")
report("LEF obstructions", problems, f" (met1 to met4 closed but at the pins, met5 open)")

if failures:
    print(f"HANDOFF LAYOUT FAIL ({', '.join(failures)})")
    sys.exit(1)
print("HANDOFF LAYOUT PASS")
