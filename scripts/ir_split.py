#!/usr/bin/env python3
"""Worst static drop by group of instances, from the voltage files of
ir_probe.tcl (make ir-probe).

Usage: ir_split.py SUPPLY_V PREFIX
Reads PREFIX_VDD.csv and PREFIX_VSS.csv (instance, terminal, layer, x, y,
voltage) and prints the worst drop in mV and percent of the supply at the
register files, the SRAMs and the other cells. A missing file, an empty file
or a line that does not parse ends it with an error.
"""
import csv
import sys


def group(instance):
    if instance.endswith(("u_regfile/u_ram", "u_strobes/u_ram")):
        return "register files"
    if instance.endswith("/u_ram"):
        return "SRAMs"
    return "cells"


def main():
    supply = float(sys.argv[1])
    prefix = sys.argv[2]
    for net in ("VDD", "VSS"):
        worst = {}
        rows = 0
        with open(f"{prefix}_{net}.csv", newline="") as handle:
            for row in csv.DictReader(handle):
                volts = float(row["Voltage"])
                drop = supply - volts if net == "VDD" else volts
                key = group(row["Instance"])
                worst[key] = max(worst.get(key, 0.0), drop)
                rows += 1
        if rows == 0 or set(worst) != {"register files", "SRAMs", "cells"}:
            sys.exit(f"ir_split: {prefix}_{net}.csv lacks a group ({rows} rows)")
        for key in ("cells", "register files", "SRAMs"):
            print(f"ir_split: {net} {key}: {worst[key] * 1e3:.2f} mV "
                  f"({100 * worst[key] / supply:.2f}%)")


if __name__ == "__main__":
    main()
