# Hand-off parasitics at each corner

import os
import sys

# corner views, slowest first
corners = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")

handoff_dir = sys.argv[1]
reference_dir = sys.argv[2] if len(sys.argv) > 2 and sys.argv[2] else None
failures = []


def report(item, problems, detail=""):
    if problems:
        failures.append(item)
        print(f"handoff spef: {item} FAIL")
        for problem in problems[:10]:
            print(f"  {problem}")
    else:
        print(f"handoff spef: {item} pass{detail}")


# header fields and the total capacitance of each net, in pF
def read_spef(path):
    header = {}
    names = {}
    nets = {}
    scale = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                _, name, capacitance = line.split()[:3]
                nets[names.get(name, name)] = float(capacitance) * scale
            elif line.startswith("*") and not nets:
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1].replace("\\", "")
                elif len(words) >= 2:
                    header[words[0]] = " ".join(words[1:]).strip('"')
                    if words[0] == "*C_UNIT":
                        scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
    return header, nets


views = {}
problems = []
for corner in corners:
    path = os.path.join(handoff_dir, f"utr_{corner}.spef")
    if not os.path.exists(path):
        problems.append(f"missing {path}")
        continue
    header, nets = read_spef(path)
    views[corner] = nets
    if header.get("*DESIGN") != "utr" or header.get("*T_UNIT") != "1 NS":
        problems.append(f"{corner}: design {header.get('*DESIGN')}, time unit {header.get('*T_UNIT')}")
    print(f"handoff spef: {corner} has {len(nets)} nets, {sum(nets.values()):.1f} pF in all")
report("headers", problems)

# the same nets at every corner, more capacitance towards the slow corner
problems = []
if len(views) == len(corners):
    names = set(views[corners[0]])
    for corner in corners[1:]:
        if set(views[corner]) != names:
            problems.append(f"{corner} differs in {len(names ^ set(views[corner]))} nets from {corners[0]}")
    totals = [sum(views[corner].values()) for corner in corners]
    if not totals[0] > totals[1] > totals[2]:
        problems.append(f"totals {', '.join(f'{total:.1f}' for total in totals)} pF do not fall from ss to ff")
else:
    problems.append("not every corner was read")
report("corners", problems)

# against the reference extraction of every corner
# Two extractors differ by a few percent, and neighbouring corners by about
# 12%, so each corner's total must lie nearest the reference of its own.
if reference_dir is None:
    print("handoff spef: no reference extraction given, the comparison was not run")
else:
    problems = []
    references = {}
    for corner in corners:
        path = os.path.join(reference_dir, f"{corner}.spef")
        if not os.path.exists(path):
            problems.append(f"missing reference {path}")
            continue
        references[corner] = read_spef(path)[1]
    for corner, nets in views.items():
        if corner not in references:
            continue
        reference = references[corner]
        common = set(nets) & set(reference)
        only_here = len(set(nets) - set(reference))
        only_there = len(set(reference) - set(nets))
        spread = sorted(abs(nets[name] / reference[name] - 1.0) for name in common if reference[name] > 0)
        ratios = {}
        for other, other_nets in references.items():
            ratios[other] = sum(nets[name] for name in common) / sum(other_nets.get(name, 0.0) for name in common) - 1.0
        print(f"handoff spef: {corner} against {reference_dir}: {len(common)} nets in both, {only_here} here only, "
              f"{only_there} there only; per net median {spread[len(spread) // 2]:.1%}, "
              f"99th percentile {spread[int(len(spread) * 0.99)]:.1%}")
        print("handoff spef:   total " + ", ".join(f"{ratio:+.2%} from {other}" for other, ratio in ratios.items()))
        nearest = min(ratios, key=lambda other: abs(ratios[other]))
        if nearest != corner:
            problems.append(f"{corner}: total capacitance lies nearest the reference of {nearest}")
        if only_there > 0 or only_here > 0:
            problems.append(f"{corner}: {only_there} nets of the reference missing, {only_here} not in it")
    report("reference extraction", problems)

if failures:
    print(f"HANDOFF SPEF FAIL ({', '.join(failures)})")
    sys.exit(1)
print("HANDOFF SPEF PASS")
