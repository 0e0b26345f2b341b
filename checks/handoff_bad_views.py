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

# abstract whose obstructions lack their design rule width, so the top's
# router keeps the wide-metal spacing to them
with open(os.path.join(handoff_dir, "utr.lef")) as lef:
    text = lef.read()
with open(os.path.join(bad_dir, "utr_wide_obstruction.lef"), "w") as lef:
    lef.write(re.sub(r" DESIGNRULEWIDTH \S+ ;", " ;", text))
print("bad views: utr_wide_obstruction.lef without the obstructions' design rule width")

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
    if line.startswith("set_max_delay"):
        continue
    if not re.search(r"get_pins|get_cells|get_nets|get_lib_cells|set_timing_derate|set_driving_cell|current_design", line):
        kept.append(line)

# the bounds as the real file has them, so that only the budgets are at fault
with open(os.path.join(handoff_dir, constraints)) as real:
    kept += [line.rstrip("\n") for line in real if line.startswith("set_max_delay")]
with open(os.path.join(timing_dir, constraints), "w") as bad:
    bad.write("\n".join(kept) + "\n")
print(f"bad views: timing/{constraints} with the budgets counted from the clock edge")

# timing views whose fast functional model lacks the clock insertion
model_dir = os.path.join(bad_dir, "timing-model")
os.makedirs(model_dir, exist_ok=True)
model = "utr_func_ff_n40C_1v95.lib"
for name in os.listdir(handoff_dir):
    link = os.path.join(model_dir, name)
    if os.path.lexists(link):
        os.remove(link)
    if name not in ("work", model):
        os.symlink(os.path.abspath(os.path.join(handoff_dir, name)), link)
with open(os.path.join(handoff_dir, model)) as written:
    text = written.read()
text, removed = re.subn(r"      timing\(\) \{\n[^}]*?timing_type : m(?:in|ax)_clock_tree_path;.*?\n      \}\n", "",
                        text, flags=re.S)
with open(os.path.join(model_dir, model), "w") as bad:
    bad.write(text)
print(f"bad views: timing-model/{model} without its {removed} clock insertion arcs")

# timing views whose fast functional model keeps the clock-to-output arcs as
# the model writer leaves them, without the block's derates
derate_dir = os.path.join(bad_dir, "timing-derates")
os.makedirs(derate_dir, exist_ok=True)
for name in os.listdir(handoff_dir):
    link = os.path.join(derate_dir, name)
    if os.path.lexists(link):
        os.remove(link)
    if name not in ("work", model):
        os.symlink(os.path.abspath(os.path.join(handoff_dir, name)), link)
shutil.copy(os.path.join(handoff_dir, "work", model), os.path.join(derate_dir, model))
print(f"bad views: timing-derates/{model} with the clock-to-output arcs undivided")

# Timing views whose fast functional constraints keep each asynchronous bound
# at the block's figure, which the model's arcs count from the clock pin.
bound_dir = os.path.join(bad_dir, "timing-bounds")
os.makedirs(bound_dir, exist_ok=True)
for name in os.listdir(handoff_dir):
    link = os.path.join(bound_dir, name)
    if os.path.lexists(link):
        os.remove(link)
    if name not in ("work", constraints):
        os.symlink(os.path.abspath(os.path.join(handoff_dir, name)), link)
with open(os.path.join(handoff_dir, constraints)) as written:
    text = written.read()
figures = dict(re.findall(r"^# (\S+) bound (\S+) ns from ", text, re.M))
text, changed = re.subn(r"^set_max_delay \S+ (-ignore_clock_latency -(?:from|to) \[get_ports \{([^}]+)\}\])",
                        lambda match: f"set_max_delay {figures[match.group(2)]} {match.group(1)}", text, flags=re.M)
with open(os.path.join(bound_dir, constraints), "w") as bad:
    bad.write(text)
print(f"bad views: timing-bounds/{constraints} with {changed} bounds at the block's figure")
