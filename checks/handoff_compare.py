# Port slack of the top against the block's flat timing

import math
import os
import sys

# largest gain in slack that the top may show over the flat timing, ns
tolerance = 0.05

checks_dir = sys.argv[1]
modes = sys.argv[2].split()
corners = sys.argv[3:]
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


print(f"handoff compare: top slack less flat slack by port, ns; the top may gain at most {tolerance} ns")
print(f"{'mode':8} {'corner':13} {'ports':>5} {'setup gain':>22} {'setup loss':>22} "
      f"{'hold gain':>22} {'hold loss':>22}  constrained in one only")
for corner in corners:
    for mode in modes:
        paths = [os.path.join(checks_dir, f"{role}_{mode}_{corner}.txt") for role in ("flat", "top")]
        try:
            flat, top = (read_table(path) for path in paths)
        except (OSError, ValueError) as error:
            print(f"{mode:8} {corner:13} no table: {error}")
            failures.append(f"{mode}/{corner}")
            continue
        faults = []
        for role in ("flat", "top"):
            log = os.path.join(checks_dir, f"{role}_{mode}_{corner}.log")
            faults += [f"{role}: {fault}" for fault in (log_faults(log) if os.path.exists(log) else ["no log"])]
        try:
            flat_setup, top_setup = (read_setup(f"{path}.setup") for path in paths)
        except OSError as error:
            faults.append(f"no check_setup report: {error}")
            flat_setup = top_setup = set()
        for warning, name in sorted(top_setup):
            port = name.removeprefix("u_utr/")
            if "/" in port:
                continue
            timed = port in flat and not all(math.isinf(value) for value in flat[port])
            if (name != port and timed) or (name == port and (warning, name) not in flat_setup):
                faults.append(f"top: {warning}: {name}")
        if faults:
            print(f"{mode:8} {corner:13} " + "\n    ".join(faults[:10]))
            failures.append(f"{mode}/{corner}")
            continue
        if set(flat) != set(top) or not flat:
            print(f"{mode:8} {corner:13} the tables name different ports")
            failures.append(f"{mode}/{corner}")
            continue
        extremes = []
        one_sided = []
        for index, check in enumerate(("setup", "hold")):
            gains = []
            for port in flat:
                flat_slack, top_slack = flat[port][index], top[port][index]
                if math.isinf(flat_slack) and math.isinf(top_slack):
                    continue
                if math.isinf(flat_slack) or math.isinf(top_slack):
                    one_sided.append(f"{check} {port} ({'flat' if math.isinf(top_slack) else 'top'})")
                    continue
                gains.append((top_slack - flat_slack, port))
            if gains:
                extremes.append(max(gains))
                extremes.append(min(gains))
            else:
                extremes.extend([(0.0, "-"), (0.0, "-")])
        cells = [f"{value:+7.3f} {port[:14]:14}" for value, port in extremes]
        print(f"{mode:8} {corner:13} {len(flat):5} {cells[0]} {cells[2 - 1]} {cells[2]} {cells[3]}  "
              f"{len(one_sided)}{': ' + ', '.join(one_sided[:4]) if one_sided else ''}")
        if extremes[0][0] > tolerance or extremes[2][0] > tolerance or any("(flat)" in item for item in one_sided):
            failures.append(f"{mode}/{corner}")

if failures:
    print(f"HANDOFF TIMING FAIL ({', '.join(failures)})")
    sys.exit(1)
print("HANDOFF TIMING PASS")
