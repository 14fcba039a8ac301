#!/usr/bin/env python3
import gzip
import os
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SOURCES = ["placement", "global_routing", "extracted"]
CLASSES = [
    ("clock leaf", lambda net: net["class"] == "clock_leaf"),
    ("clock trunk", lambda net: net["class"] == "clock_trunk"),
    ("signal < 20 um", lambda net: is_signal(net) and net["length"] < 20),
    ("signal 20-100 um", lambda net: is_signal(net) and 20 <= net["length"] <= 100),
    ("signal > 100 um", lambda net: is_signal(net) and net["length"] > 100),
    ("scan_en, test_mode", lambda net: net["class"] == "scan_test"),
    ("repeater-driven", lambda net: net["class"] == "repeater"),
    ("hold-buffer-driven", lambda net: net["class"] == "hold"),
]
# Nets below these figures are left out of the ratios of delay and slew,
# where rounding to 0.01 ps alone would make the ratio.
MIN_DELAY = 0.5
MIN_SLEW = 5.0
SLEW_LIMIT = 320.0
NEAR = {"setup": 150.0, "hold": 50.0}


def is_signal(net):
    return net["class"] in ("signal", "repeater", "hold")


def plain(name):
    return name.replace("\\", "")


def quantile(values, fraction):
    if not values:
        return float("nan")
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * (len(values) - 1) + 0.5))]


def read_nets(folder):
    nets = {}
    with open(f"{folder}/nets.txt") as lines:
        next(lines)
        for line in lines:
            fields = line.split()
            routed = dict(zip(LAYERS, map(float, fields[4:11])))
            guides = dict(zip(LAYERS, map(float, fields[11:18])))
            nets[plain(fields[0])] = {
                "class": fields[1], "fanout": int(fields[2]), "driver": fields[3],
                "routed": routed, "guides": guides, "length": sum(routed.values()),
            }
    return nets


def read_spef(path, nets, source):
    """Total capacitance (fF) and the sum of resistances (ohm) of each net."""
    opener = gzip.open if path.endswith(".gz") else open
    names = {}
    c_scale = {"PF": 1000.0, "FF": 1.0}
    r_scale = {"OHM": 1.0, "KOHM": 1000.0}
    c_unit = r_unit = 1.0
    net = None
    section = None
    with opener(path, "rt") as lines:
        for line in lines:
            if line.startswith("*C_UNIT"):
                c_unit = float(line.split()[1]) * c_scale[line.split()[2]]
            elif line.startswith("*R_UNIT"):
                r_unit = float(line.split()[1]) * r_scale[line.split()[2]]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                name = plain(names.get(name, name))
                net = nets.get(name)
                section = None
                if net is not None:
                    net[f"c_{source}"] = float(total) * c_unit
                    net[f"r_{source}"] = 0.0
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
            elif net is not None and section == "res":
                fields = line.split()
                if len(fields) == 4:
                    net[f"r_{source}"] += float(fields[3]) * r_unit
            elif line.startswith("*") and net is None and section is None:
                match = re.match(r"^(\*\d+)\s+(\S+)$", line.strip())
                if match:
                    names[match.group(1)] = match.group(2)


def read_timing(folder, nets, source):
    with open(f"{folder}/timing_{source}.txt") as lines:
        for line in lines:
            name, slew, delay = line.split()
            nets[plain(name)][f"slew_{source}"] = float(slew)
            nets[plain(name)][f"delay_{source}"] = float(delay)


def read_slacks(path):
    slacks = {}
    with open(path) as lines:
        for line in lines:
            match = re.match(r"^(\S+)(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)", line)
            if match and match.group(1) not in slacks:
                slacks[match.group(1)] = float(match.group(4))
    return slacks


def ratio_row(label, group, quantity, estimate, minimum=0.0):
    pairs = [(net[f"{quantity}_extracted"], net[f"{quantity}_{estimate}"]) for net in group
             if net.get(f"{quantity}_{estimate}", 0) > minimum and f"{quantity}_extracted" in net]
    ratios = [extracted / estimated for extracted, estimated in pairs]
    total = sum(estimated for _, estimated in pairs)
    overall = sum(extracted for extracted, _ in pairs) / total if total else float("nan")
    return f"| {label} | {len(pairs)} | {overall:.2f} | {quantile(ratios, 0.5):.2f} | " \
        f"{quantile(ratios, 0.9):.2f} | {quantile(ratios, 0.1):.2f} |"


def fit_layers(group, kind, quantity="c"):
    """Least squares of an extracted total (C in fF, R in ohm) on length by
    layer plus one term per pin."""
    columns = LAYERS[1:] + ["pin"]
    rows = []
    for net in group:
        if f"{quantity}_extracted" not in net:
            continue
        row = [net[kind][layer] for layer in LAYERS[1:]] + [net["fanout"] + 1]
        rows.append((row, net[f"{quantity}_extracted"]))
    size = len(columns)
    used = [k for k in range(size) if sum(row[k] for row, _ in rows) > 0]
    matrix = [[sum(row[i] * row[j] for row, _ in rows) for j in used] for i in used]
    vector = [sum(row[i] * value for row, value in rows) for i in used]
    count = len(used)
    for pivot in range(count):
        best = max(range(pivot, count), key=lambda k: abs(matrix[k][pivot]))
        matrix[pivot], matrix[best] = matrix[best], matrix[pivot]
        vector[pivot], vector[best] = vector[best], vector[pivot]
        for k in range(pivot + 1, count):
            factor = matrix[k][pivot] / matrix[pivot][pivot]
            for j in range(pivot, count):
                matrix[k][j] -= factor * matrix[pivot][j]
            vector[k] -= factor * vector[pivot]
    solution = [0.0] * count
    for pivot in reversed(range(count)):
        solution[pivot] = (vector[pivot] - sum(matrix[pivot][j] * solution[j]
                                               for j in range(pivot + 1, count))) / matrix[pivot][pivot]
    return {columns[used[k]]: solution[k] for k in range(count)}


def main():
    folder, extracted = sys.argv[1], sys.argv[2]
    nets = read_nets(folder)
    read_spef(f"{folder}/placement_slow.spef", nets, "placement")
    read_spef(f"{folder}/global_routing_slow.spef", nets, "global_routing")
    # Nets whose guides miss a pin of the final netlist (buffers added after
    # global routing) have no complete global-route estimate.
    unrouted = set()
    if os.path.exists(f"{folder}/session.log"):
        with open(f"{folder}/session.log") as lines:
            for line in lines:
                match = re.search(r"EST-0026\] Missing route to pin \S+ in net (\S+)\.$", line)
                if match:
                    unrouted.add(plain(match.group(1)))
    for name in unrouted:
        for key in ("c_global_routing", "r_global_routing"):
            nets.get(name, {}).pop(key, None)
    read_spef(extracted, nets, "extracted")
    for source in SOURCES:
        read_timing(folder, nets, source)
    for name in unrouted:
        for key in ("slew_global_routing", "delay_global_routing"):
            nets.get(name, {}).pop(key, None)
    print(f"nets: {len(nets)}, without a complete global route: {len(unrouted)}\n")
    groups = [(label, [net for net in nets.values() if test(net)]) for label, test in CLASSES]

    print("Layer mix of routed wire and of guides (share of length, %)\n")
    print("| class | nets | routed um | M1 | M2 | M3 | M4 | M5 | M6 | M7 | guide um | M2 | M3 | M4 | M5 | M6 | M7 |")
    for label, group in groups:
        routed = {layer: sum(net["routed"][layer] for net in group) for layer in LAYERS}
        guides = {layer: sum(net["guides"][layer] for net in group) for layer in LAYERS}
        routed_total = sum(routed.values()) or 1
        guide_total = sum(guides.values()) or 1
        print(f"| {label} | {len(group)} | {sum(routed.values()):.0f} | "
              + " | ".join(f"{100 * routed[layer] / routed_total:.1f}" for layer in LAYERS)
              + f" | {sum(guides.values()):.0f} | "
              + " | ".join(f"{100 * guides[layer] / guide_total:.1f}" for layer in LAYERS[1:]) + " |")

    for estimate in ("placement", "global_routing"):
        print(f"\nExtracted over {estimate} estimate: ratio of sums, median, 90th and 10th percentile\n")
        for quantity, minimum in (("c", 0.0), ("r", 0.0), ("slew", MIN_SLEW), ("delay", MIN_DELAY)):
            print(f"{quantity}:")
            print("| class | nets | sum ratio | median | p90 | p10 |")
            for label, group in groups:
                print(ratio_row(label, group, quantity, estimate, minimum))

        print(f"\nSlew and delay, extracted minus {estimate} estimate (ps): median, p90, p99, max\n")
        print("| class | slew median | p90 | p99 | max | delay median | p90 | p99 | max |")
        for label, group in groups:
            slews = [net["slew_extracted"] - net[f"slew_{estimate}"] for net in group if f"slew_{estimate}" in net]
            delays = [net["delay_extracted"] - net[f"delay_{estimate}"] for net in group if f"delay_{estimate}" in net]
            print(f"| {label} | " + " | ".join(f"{quantile(slews, q):.1f}" for q in (0.5, 0.9, 0.99, 1.0))
                  + " | " + " | ".join(f"{quantile(delays, q):.1f}" for q in (0.5, 0.9, 0.99, 1.0)) + " |")

        print(f"\nNets that a repair at {estimate} with a slew margin would leave over the limit "
              f"after extraction (limit {SLEW_LIMIT:.0f} ps)\n")
        print("| margin % | nets at or under the margin | of them over the limit extracted | worst extracted ps |")
        for margin in (0, 10, 20, 25, 30, 35, 40):
            target = SLEW_LIMIT * (1 - margin / 100)
            passed = [net for net in nets.values() if 0 < net.get(f"slew_{estimate}", 0) <= target]
            failed = [net for net in passed if net["slew_extracted"] > SLEW_LIMIT]
            worst = max((net["slew_extracted"] for net in passed), default=0)
            print(f"| {margin} | {len(passed)} | {len(failed)} | {worst:.1f} |")
        for floor in (5.0, 10.0):
            loaded = [net for net in nets.values() if net.get(f"c_{estimate}", 0) > floor and "c_extracted" in net]
            ratios = [net["c_extracted"] / net[f"c_{estimate}"] for net in loaded]
            print(f"\nNets over {floor:.0f} fF of {estimate} wire C: {len(loaded)}, extracted over estimate "
                  f"median {quantile(ratios, 0.5):.3f}, p90 {quantile(ratios, 0.9):.3f}, "
                  f"p99 {quantile(ratios, 0.99):.3f}, max {quantile(ratios, 1.0):.3f}")

        loaded = [net for net in nets.values() if net.get(f"slew_{estimate}", 0) > 100]
        ratios = [net["slew_extracted"] / net[f"slew_{estimate}"] for net in loaded]
        print(f"\nNets over 100 ps of {estimate} slew: {len(loaded)}, extracted over estimate "
              f"median {quantile(ratios, 0.5):.3f}, p90 {quantile(ratios, 0.9):.3f}, "
              f"p99 {quantile(ratios, 0.99):.3f}, max {quantile(ratios, 1.0):.3f}")

    print("\nEffective extracted wire RC per um of routed length and of guide length\n")
    print("| class | C fF/um routed | R ohm/um routed | C fF/um guide | R ohm/um guide | placement C fF/um | placement R ohm/um |")
    for label, group in groups:
        pool = [net for net in group if "c_extracted" in net and net["length"] > 0]
        routed = sum(net["length"] for net in pool) or 1
        guide = sum(sum(net["guides"].values()) for net in pool) or 1
        c_total = sum(net["c_extracted"] for net in pool)
        r_total = sum(net["r_extracted"] for net in pool)
        c_place = sum(net.get("c_placement", 0) for net in pool)
        r_place = sum(net.get("r_placement", 0) for net in pool)
        print(f"| {label} | {c_total / routed:.4f} | {r_total / routed:.2f} | {c_total / guide:.4f} | "
              f"{r_total / guide:.2f} | {c_place / routed:.4f} | {r_place / routed:.2f} |")

    print("\nLeast-squares fit of extracted C (fF/um, fF a pin) and R (ohm/um, ohm a pin) "
          "on length by layer\n")
    fits = (("signal", is_signal), ("clock leaf", lambda net: net["class"] == "clock_leaf"),
            ("clock trunk", lambda net: net["class"] == "clock_trunk"))
    for kind in ("routed", "guides"):
        for quantity in ("c", "r"):
            for label, test in fits:
                fit = fit_layers([net for net in nets.values() if test(net)], kind, quantity)
                print(f"{kind} {label} {quantity.upper()}: "
                      + ", ".join(f"{key} {value:.4f}" for key, value in fit.items()))

    # Placement estimates a wire of length C / c, with R = r * length plus a
    # fixed resistance at each pin, so the unit RC that matches extraction is
    # the extracted sum over that length once the pin share is taken out.
    print("\nUnit RC that makes the placement estimate's sums match extraction\n")
    print("| class | set_wire_rc C fF/um | R kohm/um | estimated length um |")
    for label, group in groups:
        clock = label.startswith("clock")
        c_unit, r_unit = (0.171593, 0.0193005) if clock else (0.173323, 0.0323151)
        pool = [net for net in group if net.get("c_placement", 0) > 0 and "c_extracted" in net]
        length = sum(net["c_placement"] for net in pool) / c_unit
        pins = sum(net["r_placement"] for net in pool) - 1000 * r_unit * length
        c_fit = sum(net["c_extracted"] for net in pool) / length
        r_fit = (sum(net["r_extracted"] for net in pool) - pins) / length / 1000
        print(f"| {label} | {c_fit:.4f} | {r_fit:.5f} | {length:.0f} |")

    print("\nWorst endpoints by extracted slack, slack difference estimate minus extracted (ps)\n")
    print("| check | estimate | endpoints | worst extracted | worst estimate | median | p90 | max | min | missing |")
    for check in ("setup", "hold"):
        reference = read_slacks(f"{folder}/{check}_extracted.txt")
        worst = sorted(reference, key=reference.get)[:200]
        for estimate in ("placement", "global_routing"):
            slacks = read_slacks(f"{folder}/{check}_{estimate}.txt")
            found = [endpoint for endpoint in worst if endpoint in slacks]
            differences = [slacks[endpoint] - reference[endpoint] for endpoint in found]
            print(f"| {check} | {estimate} | {len(worst)} | {reference[worst[0]]:.1f} | "
                  f"{min(slacks.values()):.1f} | " + " | ".join(
                      f"{quantile(differences, q):.1f}" for q in (0.5, 0.9, 1.0, 0.0))
                  + f" | {len(worst) - len(found)} |")

    print("\nEndpoints under 150 ps of setup or 50 ps of hold slack by the estimate, slack "
          "difference estimate minus extracted (ps)\n")
    print("| check | estimate | endpoints | median | p90 | p99 | max | extracted < 0 with estimate >= 0, 5, 10, 15, 20, 30 ps |")
    for check in ("setup", "hold"):
        reference = read_slacks(f"{folder}/{check}_extracted.txt")
        for estimate in ("placement", "global_routing"):
            slacks = read_slacks(f"{folder}/{check}_{estimate}.txt")
            near = [endpoint for endpoint, slack in slacks.items()
                    if slack < NEAR[check] and endpoint in reference]
            differences = [slacks[endpoint] - reference[endpoint] for endpoint in near]
            escapes = [sum(1 for endpoint in near if slacks[endpoint] >= margin and reference[endpoint] < 0)
                       for margin in (0, 5, 10, 15, 20, 30)]
            print(f"| {check} | {estimate} | {len(near)} | " + " | ".join(
                f"{quantile(differences, q):.1f}" for q in (0.5, 0.9, 0.99, 1.0))
                + " | " + ", ".join(map(str, escapes)) + " |")

    arrivals = {}
    for source in SOURCES:
        path = f"{folder}/clocks_{source}.txt"
        if os.path.exists(path):
            with open(path) as lines:
                for line in lines:
                    pin, cell, arrival = (line.split() + [""])[:3]
                    try:
                        value = float(arrival)
                    except ValueError:
                        continue
                    if abs(value) < 1e6:
                        arrivals.setdefault(source, {})[pin] = (cell, value)
    if len(arrivals) == len(SOURCES):
        print("\nClock arrival at SS, extracted minus estimate (ps), by sink type\n")
        print("| sinks | estimate | pins | mean estimate | mean extracted | median | p10 | p90 | min | max |")
        kinds = (("registers", lambda cell: not cell.startswith(("agg_part", "fakeram"))),
                 ("SRAM macros", lambda cell: cell.startswith("fakeram")),
                 ("partitions", lambda cell: cell.startswith("agg_part")))
        for label, test in kinds:
            for estimate in ("placement", "global_routing"):
                pins = [pin for pin, (cell, _) in arrivals["extracted"].items()
                        if test(cell) and pin in arrivals[estimate]]
                if not pins:
                    continue
                differences = [arrivals["extracted"][pin][1] - arrivals[estimate][pin][1] for pin in pins]
                mean_estimate = sum(arrivals[estimate][pin][1] for pin in pins) / len(pins)
                mean_extracted = sum(arrivals["extracted"][pin][1] for pin in pins) / len(pins)
                print(f"| {label} | {estimate} | {len(pins)} | {mean_estimate:.1f} | {mean_extracted:.1f} | "
                      + " | ".join(f"{quantile(differences, q):.1f}" for q in (0.5, 0.1, 0.9, 0.0, 1.0)) + " |")

    for source in SOURCES:
        with open(f"{folder}/worst_{source}.txt") as lines:
            print(f"{source}: " + "; ".join(line.strip() for line in lines))


main()
