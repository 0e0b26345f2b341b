# Hand-off netlists with and without supplies

import re
import sys

plain_path, supply_path, reference_path = sys.argv[1:4]
lef_paths = sys.argv[4:]
supply_nets = {"POWER": "VPWR", "GROUND": "VGND"}

failures = []


def report(item, problems, detail=""):
    if problems:
        failures.append(item)
        print(f"handoff netlist: {item} FAIL")
        for problem in problems[:10]:
            print(f"  {problem}")
        if len(problems) > 10:
            print(f"  ... {len(problems)} in all")
    else:
        print(f"handoff netlist: {item} pass{detail}")


# supply pins of every master in the LEF views
def supply_pins(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "USE" and macro and pin and words[1] in supply_nets:
                    masters[macro][pin] = words[1]
                elif words[0] == "END" and words[1] == pin:
                    pin = None
    return masters


# ports and instances of module utr, connections by pin
def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    body = re.search(r"\bmodule\s+utr\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not body:
        raise SystemExit(f"handoff netlist: no module utr in {path}\nHANDOFF NETLIST FAIL")
    ports = {}
    instances = {}
    for statement in body.group(2).split(";\n"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
        if declaration:
            direction, msb, lsb, name = declaration.groups()
            ports[name] = (direction, msb, lsb)
            continue
        if not statement or statement.startswith(("wire", "assign", "//")):
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise SystemExit(f"handoff netlist: unread statement in {path}: {statement[:120]}\nHANDOFF NETLIST FAIL")
        master, name, pins = instance.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\((.*?)\)(?=\s*,\s*\.|\s*$)", pins, re.S):
            connections[pin] = " ".join(net.split())
        instances[name] = (master, connections)
    return ports, instances


print(f"handoff netlist: reading {plain_path}, {supply_path} and {reference_path}")
masters = supply_pins(lef_paths)
plain_ports, plain = read_netlist(plain_path)
supply_ports, supplied = read_netlist(supply_path)
reference_ports, reference = read_netlist(reference_path)

# ports: the supply netlist adds VPWR and VGND alone
problems = []
for name in supply_nets.values():
    if supply_ports.get(name, ("",))[0] != "inout":
        problems.append(f"{name} is no inout port of the supply netlist")
    if name in plain_ports:
        problems.append(f"{name} is a port of the netlist without supplies")
extra = {name: port for name, port in supply_ports.items() if name not in supply_nets.values()}
if extra != plain_ports:
    problems.append(f"signal ports differ: {sorted(set(extra) ^ set(plain_ports))[:10]}")
if plain_ports != reference_ports:
    problems.append(f"ports differ from {reference_path}: {sorted(set(plain_ports) ^ set(reference_ports))[:10]}")
report("ports", problems, f" ({len(plain_ports)} signal ports and buses)")

# the same instances and signal connections in all three
problems = []
for other_name, other in (("supply netlist", supplied), (reference_path, reference)):
    for name in sorted(set(plain) ^ set(other))[:20]:
        problems.append(f"instance {name} is in only one of the netlist and the {other_name}")
for name, (master, connections) in plain.items():
    if name not in supplied or name not in reference:
        continue
    supply_master, supply_connections = supplied[name]
    pins = masters.get(master, {})
    signals = {pin: net for pin, net in supply_connections.items() if pin not in pins}
    if supply_master != master or signals != connections:
        problems.append(f"{name}: signal connections differ with supplies")
    if reference[name] != (master, connections):
        problems.append(f"{name}: differs from {reference_path}")
report("instances and signal connections", problems, f" ({len(plain)} instances)")

# supply pins: none without, every one to its net with
problems = []
for name, (master, connections) in plain.items():
    if master not in masters:
        problems.append(f"{name}: master {master} is in no LEF view")
        continue
    for pin in masters[master]:
        if pin in connections:
            problems.append(f"{name}: supply pin {pin} in the netlist without supplies")
connected = 0
for name, (master, connections) in supplied.items():
    for pin, use in masters.get(master, {}).items():
        net = connections.get(pin)
        if net != supply_nets[use]:
            problems.append(f"{name}: {master} pin {pin} on {net}, not {supply_nets[use]}")
        else:
            connected += 1
report("supply connections", problems, f" ({connected} supply pins on VPWR and VGND)")

if failures:
    print(f"HANDOFF NETLIST FAIL ({', '.join(failures)})")
    sys.exit(1)
print("HANDOFF NETLIST PASS")
