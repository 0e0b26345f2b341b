# Port slack of the top against the block's flat timing

import math
import os
import re
import sys

# largest gain in slack that the top may show over the flat timing, ns
tolerance = 0.05

checks_dir, handoff_dir = sys.argv[1:3]
modes = sys.argv[3].split()
corners = sys.argv[4:]
failures = []


# what check_setup lists, as {(warning, name)}
def read_setup(path):
    items = set()
    warning = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("Warning"):
                warning = line.split(" ", 2)[-1].strip().rstrip(".")
                warning = " ".join(word for word in warning.split() if not word.isdigit())
            elif line.startswith("  ") and warning:
                items.add((warning, line.strip()))
    return items


# error lines and failed items of a session's log
def log_faults(path):
    with open(path) as lines:
        return [line.strip() for line in lines if line.startswith("Error") or " FAIL" in line]


def read_table(path):
    table = {}
    with open(path) as lines:
        header = lines.readline().split()
        if header != ["port", "setup", "hold"]:
            raise ValueError(f"{path} has the header {header}")
        for line in lines:
            port, setup, hold = line.split()
            table[port] = (float(setup.replace("INF", "inf")), float(hold.replace("INF", "inf")))
    return table


# clock ports by clock, ports with budgets by clock, the ports under bounds
# alone, and the ports held constant
def read_constraints(path):
    clocks, budgets, bounds, constants = {}, {}, set(), set()
    with open(path) as lines:
        for line in lines:
            ports = set(re.findall(r"get_ports \{([^}]+)\}", line))
            if line.startswith("create_clock"):
                clock = re.search(r"-name (\S+)", line).group(1)
                clocks[clock] = re.search(r"get_ports \{([^}]+)\}", line).group(1)
            elif line.startswith(("set_input_delay", "set_output_delay")):
                clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line).group(1)
                for port in re.findall(r"get_ports \{([^}]+)\}\]\s*$", line):
                    budgets.setdefault(port, set()).add(clock)
            elif line.startswith("set_max_delay"):
                bounds |= ports
            elif line.startswith("set_case_analysis"):
                constants |= ports
    budgets = {port: port_clocks for port, port_clocks in budgets.items() if port not in constants}
    others = set(budgets) | set(clocks.values())
    return clocks, budgets, bounds - constants - others, constants - others


# timing types of the model's arcs, as {pin: {(related pin, type)}}
def read_model(path):
    arcs = {}
    with open(path) as model:
        text = model.read()
    for pin, body in re.findall(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        for group in body.split("timing() {")[1:]:
            related = re.search(r'related_pin : "([^"]+)"', group)
            kind = re.search(r"timing_type : (\w+)", group)
            if kind:
                arcs.setdefault(pin, set()).add((related.group(1) if related else "", kind.group(1)))
    return arcs


# model arcs that the budgets and the clocks need
def model_faults(arcs, clocks, budgets, timed):
    faults = []
    for clock, port in clocks.items():
        kinds = {kind for _, kind in arcs.get(port, set())}
        if not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
            faults.append(f"model: no clock insertion on {port}")
    for port, port_clocks in budgets.items():
        if port not in timed:
            continue
        for clock in port_clocks:
            kinds = {kind for related, kind in arcs.get(port, set()) if related == clocks.get(clock)}
            wanted = [("setup_rising", "setup_falling"), ("hold_rising", "hold_falling")]
            if not any(kind in kinds for kind in ("rising_edge", "falling_edge")) and \
                    not all(any(kind in kinds for kind in pair) for pair in wanted):
                faults.append(f"model: {port} has no setup and hold or clock-to-output arc from {clock}")
    return faults


print(f"handoff compare: top slack less flat slack by port, ns; the top may gain at most {tolerance} ns")
print(f"{'mode':8} {'corner':13} {'ports':>5} {'setup gain':>22} {'setup loss':>22} "
      f"{'hold gain':>22} {'hold loss':>22}")
constant_lines = []
for corner in corners:
    for mode in modes:
        paths = [os.path.join(checks_dir, f"{role}_{mode}_{corner}.txt") for role in ("flat", "top")]
        faults = []
        try:
            flat, top = (read_table(path) for path in paths)
            flat_setup, top_setup = (read_setup(f"{path}.setup") for path in paths)
            clocks, budgets, bounds, constants = read_constraints(
                os.path.join(handoff_dir, f"utr_{mode}_{corner}.sdc"))
        except (OSError, ValueError) as error:
            print(f"{mode:8} {corner:13} unread input: {error}")
            failures.append(f"{mode}/{corner}")
            continue
        for role in ("flat", "top"):
            log = os.path.join(checks_dir, f"{role}_{mode}_{corner}.log")
            faults += [f"{role}: {fault}" for fault in (log_faults(log) if os.path.exists(log) else ["no log"])]
        if set(flat) != set(top) or not flat:
            faults.append("the tables name different ports")

        # ports that the flat timing checks and the top leaves out
        timed = {port for port, slacks in flat.items() if not all(math.isinf(value) for value in slacks)}
        try:
            faults += model_faults(read_model(os.path.join(handoff_dir, f"utr_{mode}_{corner}.lib")),
                                   clocks, budgets, timed)
        except OSError as error:
            faults.append(f"no model: {error}")
        for warning, name in sorted(top_setup):
            port = name.removeprefix("u_utr/")
            if port in timed and port not in clocks.values() and port not in bounds | constants:
                faults.append(f"top: {warning}: {name}")

        # gains and losses of the ports with budgets or bounds
        extremes = []
        for index, check in enumerate(("setup", "hold")):
            gains = []
            for port in sorted(set(flat) - set(clocks.values()) - constants):
                flat_slack, top_slack = flat[port][index], top.get(port, (math.inf, math.inf))[index]
                if math.isinf(flat_slack) and math.isinf(top_slack):
                    continue
                if math.isinf(top_slack):
                    faults.append(f"{check} of {port} timed flat only")
                    continue
                if math.isinf(flat_slack):
                    continue
                gains.append((top_slack - flat_slack, port))
            gains = gains or [(0.0, "-")]
            extremes += [max(gains), min(gains)]
        for port in sorted(constants):
            constant_lines.append(f"{mode:8} {corner:13} {port:16} flat {flat[port][0]:8.3f}, top {top[port][0]:8.3f}")
        if faults:
            print(f"{mode:8} {corner:13} " + "\n    ".join(faults[:10]))
            failures.append(f"{mode}/{corner}")
            continue
        cells = [f"{value:+7.3f} {port[:14]:14}" for value, port in extremes]
        print(f"{mode:8} {corner:13} {len(flat):5} {cells[0]} {cells[1]} {cells[2]} {cells[3]}")
        if extremes[0][0] > tolerance or extremes[2][0] > tolerance:
            failures.append(f"{mode}/{corner}")

# Ports held by case analysis have no check in the model, so they are listed
# and left out of the verdict.
print("handoff compare: setup slack of the ports held constant, not judged")
for line in constant_lines:
    print(f"  {line}")

if failures:
    print(f"HANDOFF TIMING FAIL ({', '.join(failures)})")
    sys.exit(1)
print("HANDOFF TIMING PASS")
