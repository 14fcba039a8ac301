#!/usr/bin/env python3
"""Compare two outputs of scripts/clock_gate_arrivals.tcl or of
scripts/clock_net_delays.tcl (estimate against guides) on one database.

usage: scripts/clock_compare.py gates ESTIMATE GUIDES [ROWS]
       scripts/clock_compare.py nets ESTIMATE GUIDES [ROWS]

gates: the ROWS latest gates on the guides (default 20): registers behind
the gate, arrival at CLK and the mean delay from GCLK to the registers, and
the latest register, on each source, and the differences.
nets: mean and worst wire-delay difference and mean slew difference by leaf
class and half-perimeter, then the ROWS nets with the largest difference.
"""
import sys


def load(path, skip):
    rows = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        values = dict(field.split("=", 1) for field in fields[skip:])
        rows[fields[0]] = values
    if not rows:
        sys.exit("no rows in " + path)
    return rows


def gates(estimate, guides, count):
    est = load(estimate, 2)
    grt = load(guides, 2)
    missing = set(est) ^ set(grt)
    if missing:
        sys.exit("gates in one file only: " + " ".join(sorted(missing)[:5]))

    def parts(row):
        return (float(row["clk"]), float(row["mean"]) - float(row["gclk"]), float(row["max"]))

    print("%-52s %4s | %-20s | %-20s | %s" % ("gate", "regs", "estimate clk tree max",
                                              "guides clk tree max", "difference clk tree"))
    for name in sorted(grt, key=lambda key: -float(grt[key]["max"]))[:count]:
        first, second = parts(est[name]), parts(grt[name])
        print("%-52s %4s | %6.1f %6.1f %6.1f | %6.1f %6.1f %6.1f | %+6.1f %+6.1f" % (
            name[:52], grt[name]["n"], *first, *second, second[0] - first[0], second[1] - first[1]))


def nets(estimate, guides, count):
    est = load(estimate, 1)
    grt = load(guides, 1)
    bins = {}
    rows = []
    for name in est:
        if name not in grt:
            continue
        first, second = est[name], grt[name]
        wire = float(second["wire"]) - float(first["wire"])
        slew = float(second["slew"]) - float(first["slew"])
        span = float(first["hpwl"])
        band = next(label for limit, label in ((15, "<15"), (30, "15-30"), (60, "30-60"),
                                               (120, "60-120"), (1e9, ">120")) if span < limit)
        bins.setdefault((first["leaf"], band), []).append((wire, slew))
        rows.append((wire, name, first, second))
    print("%-4s %-7s %5s %10s %10s %10s" % ("leaf", "hpwl um", "nets", "mean wire", "max wire", "mean slew"))
    for key in sorted(bins, key=lambda key: (key[0], ["<15", "15-30", "30-60", "60-120", ">120"].index(key[1]))):
        values = bins[key]
        print("%-4s %-7s %5d %+10.1f %+10.1f %+10.1f" % (key[0], key[1], len(values),
              sum(value[0] for value in values) / len(values), max(value[0] for value in values),
              sum(value[1] for value in values) / len(values)))
    print()
    for wire, name, first, second in sorted(rows, reverse=True)[:count]:
        print("%+6.1f %-58s leaf=%s loads=%s hpwl=%s wire %s -> %s slew %s -> %s" % (
            wire, name[:58], first["leaf"], first["n"], first["hpwl"], first["wire"], second["wire"],
            first["slew"], second["slew"]))


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[1] not in ("gates", "nets"):
        sys.exit(__doc__)
    count = int(sys.argv[4]) if len(sys.argv) == 5 else 20
    (gates if sys.argv[1] == "gates" else nets)(sys.argv[2], sys.argv[3], count)


if __name__ == "__main__":
    main()
