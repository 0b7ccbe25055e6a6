# ----------------------------------------------------------------------------
# splice.py : revision netlist from changed and frozen modules
# ----------------------------------------------------------------------------
#   splice.py BASE_NETLIST NEW_NETLIST BASE_RTL NEW_RTL > NETLIST
#
# Synthesis of the patched RTL maps modules whose source did not change to
# other gates than the base did, so each of them is taken from the base
# netlist, and only the changed modules from the new synthesis.

import os
import re
import sys


def modules(path):
    found = {}
    order = []
    chunk = []
    name = None
    with open(path) as handle:
        for line in handle:
            chunk.append(line)
            match = re.match(r"^module\s+([^\s(]+)", line)
            if match:
                name = match.group(1)
            if line.startswith("endmodule"):
                found[name] = "".join(chunk)
                order.append(name)
                chunk = []
                name = None
    return found, order


def source_module(name):
    return name.lstrip("\\").split("$")[0]


def main():
    base_netlist, new_netlist, base_rtl, new_rtl = sys.argv[1:5]
    changed = set()
    for name in sorted(os.listdir(new_rtl)):
        base_file = os.path.join(base_rtl, name)
        with open(os.path.join(new_rtl, name)) as handle:
            text = handle.read()
        if not os.path.exists(base_file) or open(base_file).read() != text:
            changed.add(os.path.splitext(name)[0])

    base, _ = modules(base_netlist)
    new, order = modules(new_netlist)
    taken = 0
    for name in order:
        if source_module(name) in changed:
            sys.stdout.write(new[name])
            continue
        if name not in base:
            sys.exit("splice: module %s is not in %s" % (name, base_netlist))
        sys.stdout.write(base[name])
        taken += 1
    sys.stderr.write("splice: %d modules from the base netlist, %d synthesized anew (%s)\n" % (
        taken, len(order) - taken, " ".join(sorted(changed))))


if __name__ == "__main__":
    main()
