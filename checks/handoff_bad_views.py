# Faulty copies of the hand-off views

import os
import re
import shutil
import sys

import klayout.db as db

handoff_dir, bad_dir = sys.argv[1:3]
os.makedirs(bad_dir, exist_ok=True)

# GDS whose met2 and met3 pins stand on the pin datatype alone
layout = db.Layout()
layout.read(os.path.join(handoff_dir, "utr.gds"))
top = layout.top_cell()
removed = 0
for number in (69, 70):
    pins = {shape.bbox() for shape in top.shapes(layout.layer(number, 16)).each()}
    drawn = top.shapes(layout.layer(number, 20))
    for shape in list(drawn.each()):
        if shape.bbox() in pins:
            drawn.erase(shape)
            removed += 1
layout.write(os.path.join(bad_dir, "utr.gds"))
print(f"bad views: utr.gds without the drawing copy of {removed} pin shapes")

# abstract as the router writes it, with obstructions over every pin
shutil.copy(os.path.join(handoff_dir, "work", "utr.lef"), os.path.join(bad_dir, "utr.lef"))
print("bad views: utr.lef as the router wrote it")

# abstract cut back at each pin by the plain spacing, which the top's
# router cannot reach past the wide obstruction inside
with open(os.path.join(handoff_dir, "utr.lef")) as lef:
    text = lef.read()
die = db.Box(*(round(float(value) * 1000) for value in
               ("0", "0", *re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())))
pins = {}
for layer, rect in re.findall(r"LAYER (met[23]) ;\n\s+RECT\s+([^;]+);\n\s+END", text):
    x0, y0, x1, y1 = (round(float(value) * 1000) for value in rect.split())
    pins.setdefault(layer, db.Region()).insert(db.Box(x0, y0, x1, y1))
obstruction = ""
for layer, spacing in (("met2", 140), ("met3", 300)):
    region = (db.Region(die) - pins[layer].sized(spacing)).decompose_trapezoids_to_region()
    rects = "".join(f"     RECT {box.left / 1000:.3f} {box.bottom / 1000:.3f} {box.right / 1000:.3f} "
                    f"{box.top / 1000:.3f} ;\n" for box in (polygon.bbox() for polygon in region.each()))
    obstruction += f"    LAYER {layer} ;\n{rects}"
obs_start = text.index("\n  OBS\n")
section = text[obs_start:text.index("\n  END", obs_start)]
for layer in ("met2", "met3"):
    section = re.sub(rf"    LAYER {layer} ;\n(     RECT[^\n]*\n)+", "", section + "\n")
    section = section.rstrip("\n")
section += "\n" + obstruction.rstrip("\n")
with open(os.path.join(bad_dir, "utr_plain_notch.lef"), "w") as lef:
    lef.write(text[:obs_start] + section + text[text.index("\n  END", obs_start):])
print(f"bad views: utr_plain_notch.lef with the met2 and met3 pins cut back by the plain spacing")

# supply netlist with one cell's power pin on ground
with open(os.path.join(handoff_dir, "utr_pg.v")) as netlist:
    text = netlist.read()
with open(os.path.join(bad_dir, "utr_pg.v"), "w") as netlist:
    netlist.write(text.replace(".VPWR(VPWR)", ".VPWR(VGND)", 1))
print("bad views: utr_pg.v with the first VPWR pin on VGND")

# parasitics with the slow and fast corners swapped
spef_dir = os.path.join(bad_dir, "spef")
os.makedirs(spef_dir, exist_ok=True)
for corner, source in (("ss_100C_1v60", "ff_n40C_1v95"), ("tt_025C_1v80", "tt_025C_1v80"),
                       ("ff_n40C_1v95", "ss_100C_1v60")):
    link = os.path.join(spef_dir, f"utr_{corner}.spef")
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(os.path.abspath(os.path.join(handoff_dir, f"utr_{source}.spef")), link)
print("bad views: spef/ with ss and ff swapped")

# Timing views whose fast functional constraints keep the budgets but drop
# the reference registers, as the block's own constraints read without its
# registers give them.
timing_dir = os.path.join(bad_dir, "timing")
os.makedirs(timing_dir, exist_ok=True)
constraints = "utr_func_ff_n40C_1v95.sdc"
for name in os.listdir(handoff_dir):
    link = os.path.join(timing_dir, name)
    if os.path.lexists(link):
        os.remove(link)
    if name not in ("work", constraints):
        os.symlink(os.path.abspath(os.path.join(handoff_dir, name)), link)
with open(os.path.join(handoff_dir, "work", constraints)) as written:
    text = re.sub(r"\\\n\s*", " ", written.read())
kept = []
for line in text.splitlines():
    line = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\] ", "", line)
    if not re.search(r"get_pins|get_cells|get_nets|get_lib_cells|set_timing_derate|set_driving_cell|current_design", line):
        kept.append(line)
with open(os.path.join(timing_dir, constraints), "w") as bad:
    bad.write("\n".join(kept) + "\n")
print(f"bad views: timing/{constraints} with the budgets counted from the clock edge")
