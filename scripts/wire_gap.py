# ----------------------------------------------------------------------------
# wire_gap.py : wire estimates against extracted wires, by term
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import statistics
import sys

import numpy

VIEWS = ("placement", "global_route", "routed")
LAYERS = ["M%d" % level for level in range(1, 8)]


def fail(message):
    sys.exit("wire_gap: FAIL %s" % message)


def plain(name):
    # The database escapes brackets in some names and the timer does not
    return name.replace("\\", "")


def need(directory, name):
    path = os.path.join(directory, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail("missing or empty %s" % path)
    return path


# ============================================================================
# Readers
# ============================================================================
def read_tsv(path):
    with open(path) as stream:
        rows = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    return rows


def read_pins(path):
    rows = read_tsv(path)
    if rows[0][0] != "pin":
        fail("no header in %s" % path)
    pins = {}
    for row in rows[1:]:
        pins[row[0]] = [float(value) for value in row[1:]]
    return pins


def read_net_reports(path):
    # report_net blocks: capacitances in fF, driver and load pin names
    nets, current, section = {}, None, None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if line.startswith("Net "):
                current = {"pin_cap": 0.0, "wire_cap": 0.0, "drivers": [], "loads": []}
                nets[plain(line[4:].strip())] = current
                section = None
            elif current is None or not text:
                continue
            elif text.startswith("Pin capacitance:"):
                current["pin_cap"] = float(text.split(":")[1].split("-")[-1])
            elif text.startswith("Wire capacitance:"):
                current["wire_cap"] = float(text.split(":")[1].split("-")[-1])
            elif text == "Driver pins":
                section = "drivers"
            elif text == "Load pins":
                section = "loads"
            elif section and not text.startswith("Number"):
                current[section].append(text.split()[0])
    return nets


def read_lengths(path):
    # report_wire_length -verbose: total, pins, vias, then one column a layer
    lengths = {}
    with open(path) as stream:
        header = stream.readline().split()
        columns = [name[:-3] for name in header[5:]]
        for line in stream:
            fields = line.split()
            if len(fields) != len(header):
                fail("unparsed line in %s: %s" % (path, line.strip()))
            layers = dict(zip(columns, (float(value) for value in fields[5:])))
            lengths[plain(fields[1])] = {"total": float(fields[2]), "vias": int(fields[4]), "layers": layers}
    return lengths


def read_spef(path, wanted=None):
    # Total capacitance (fF) and summed resistance (ohm) of every net
    scale_c = {"PF": 1000.0, "FF": 1.0}
    scale_r = {"OHM": 1.0, "KOHM": 1000.0}
    unit_c = unit_r = None
    names, nets = {}, {}
    current, section, in_map = None, None, False
    with open(path) as stream:
        for line in stream:
            if not line.strip():
                continue
            head = line.split(None, 1)[0]
            if head == "*C_UNIT":
                unit_c = scale_c[line.split()[2]]
            elif head == "*R_UNIT":
                unit_r = scale_r[line.split()[2]]
            elif head == "*NAME_MAP":
                in_map = True
            elif in_map and not head[1:].isdigit():
                in_map = False
            elif head == "*D_NET":
                in_map = False
                fields = line.split()
                name = plain(names.get(fields[1], fields[1]))
                current = None
                if wanted is None or name in wanted:
                    current = nets[name] = {"cap": float(fields[2]) * unit_c, "res": 0.0}
                section = None
            elif head in ("*CONN", "*CAP"):
                section = head
            elif head == "*RES":
                section = head
            elif head == "*END":
                current, section = None, None
            elif in_map and head[1:].isdigit():
                fields = line.split()
                names[fields[0]] = fields[1]
            elif current is not None and section == "*RES":
                current["res"] += float(line.split()[3]) * unit_r
    if unit_c is None or unit_r is None:
        fail("no units in %s" % path)
    return nets


def read_segments(path, wanted):
    # Global route vias by cut layer: a segment between levels L and L+1 is
    # one cut of layer V(L).
    vias, current = {}, None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text in ("(", ")") or not text:
                continue
            fields = text.split()
            if len(fields) == 1:
                current = plain(fields[0]) if plain(fields[0]) in wanted else None
                if current:
                    vias[current] = {}
                continue
            if current is None:
                continue
            low, high = sorted((int(fields[2][1:]), int(fields[5][1:])))
            for level in range(low, high):
                cut = "V%d" % level
                vias[current][cut] = vias[current].get(cut, 0) + 1
    return vias


def read_paths(path):
    decoder = json.JSONDecoder()
    with open(path) as stream:
        text = stream.read()
    checks, position = {}, 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        document, position = decoder.raw_decode(text, position)
        for check in document.get("checks", []):
            checks.setdefault(check["endpoint"], check)
    return checks


# ============================================================================
# Per net terms
# ============================================================================
def wire_terms(net, report, pins):
    # Largest wire delay and slew over the loads, slack at the driver (ps)
    if not report["drivers"] or not report["loads"]:
        return None
    driver = pins.get(report["drivers"][0])
    loads = [pins[name] for name in report["loads"] if name in pins]
    if driver is None or not loads:
        return None
    delay = max(max(load[0] - driver[0], load[1] - driver[1]) for load in loads)
    slew = max(load[2] for load in loads)
    return {"delay": delay, "slew": slew, "slack": driver[3]}


def before_eco(name, table):
    # The ECO renames a net that bears an instance's or a port's name (suffix
    # _net), so the global route database knows it by its old name.
    if name in table:
        return table[name]
    return table.get(re.sub(r"_net_*$", "", name))


def via_resistance(counts, cut_res):
    return sum(count * cut_res.get(cut, 0.0) for cut, count in counts.items())


def ratio(numerator, denominator):
    if denominator in (None, 0) or numerator is None:
        return None
    return numerator / denominator


def figure(value, digits=2):
    if value is None:
        return "-"
    return "%.*f" % (digits, value)


# ============================================================================
# Report
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", help="folder that flow/wire_gap.tcl wrote")
    args = parser.parse_args()
    folder = args.directory

    groups = {}
    for group, name in read_tsv(need(folder, "nets.tsv")):
        groups.setdefault(group, []).append(plain(name))
    chosen = set(name for names in groups.values() for name in names)

    cut_res = {row[0]: float(row[1]) for row in read_tsv(need(folder, "vias.tsv"))}
    estimate_rc = {row[0]: (float(row[1]), float(row[2])) for row in read_tsv(need(folder, "estimate.rc.tsv"))}
    routed_vias = {}
    for name, cut, count in read_tsv(need(folder, "routed.vias.tsv")):
        routed_vias.setdefault(plain(name), {})[cut] = int(count)
    grt_vias = read_segments(need(folder, "global_route.segments"),
                             chosen | set(re.sub(r"_net_*$", "", name) for name in chosen))

    lengths = {"global_route": read_lengths(need(folder, "global_route.length.csv")),
               "routed": read_lengths(need(folder, "routed.length.csv"))}
    with open(need(folder, "routed.spef.path")) as stream:
        routed_spef = stream.read().strip()
    spefs = {"placement": read_spef(need(folder, "placement.spef")),
             "global_route": read_spef(need(folder, "global_route.spef")),
             "routed": read_spef(routed_spef)}
    reports = {view: read_net_reports(need(folder, view + ".nets.rpt")) for view in VIEWS}
    pins = {view: read_pins(need(folder, view + ".pins.tsv")) for view in VIEWS}
    paths = {view: read_paths(need(folder, view + ".paths.json")) for view in VIEWS}
    figures = {}
    for view in VIEWS:
        figures[view] = {row[0]: float(row[1]) for row in read_tsv(need(folder, view + ".figures"))}

    out = []
    emit = out.append

    # Figures of each view
    emit("wire_gap: %s" % os.path.abspath(folder))
    emit("")
    emit("%-14s %12s %12s %8s" % ("view", "worst (ps)", "tns (ps)", "misses"))
    for view in VIEWS:
        values = figures[view]
        emit("%-14s %12.2f %12.1f %8d" % (view, values["worst_slack"] * 1e12, values["tns"] * 1e12,
                                           values["setup_misses"]))

    # Per layer fit over every net routed in both views
    common = [name for name in lengths["routed"] if name in lengths["global_route"]
              and name in spefs["routed"] and name in spefs["global_route"]
              and lengths["routed"][name]["total"] > 0 and lengths["global_route"][name]["total"] > 0]
    if len(common) < 20:
        fail("only %d nets in both views" % len(common))
    fits = {}
    for view in ("global_route", "routed"):
        used = [layer for layer in LAYERS if sum(lengths[view][n]["layers"].get(layer, 0.0) for n in common) > 0]
        matrix = numpy.array([[lengths[view][n]["layers"].get(layer, 0.0) for layer in used] for n in common])
        vias = numpy.array([[lengths[view][n]["vias"]] for n in common])
        caps = numpy.array([spefs[view][n]["cap"] for n in common])
        resistances = numpy.array([spefs[view][n]["res"] for n in common])
        cap_fit = numpy.linalg.lstsq(matrix, caps, rcond=None)[0]
        res_fit = numpy.linalg.lstsq(numpy.hstack([matrix, vias]), resistances, rcond=None)[0]
        fits[view] = {"cap": dict(zip(used, cap_fit)), "res": dict(zip(used, res_fit[:-1])), "via": res_fit[-1],
                      "length": {layer: float(matrix[:, i].sum()) for i, layer in enumerate(used)}}
    emit("")
    emit("Per layer: the estimate's own values (set), and least-squares fits of each view's")
    emit("capacitance (fF/um) and resistance (ohm/um) against its wire length by layer, with")
    emit("resistance also against the via count, over every net with wire in both views.")
    emit("%-6s %10s %10s %7s %7s %7s %6s %6s %6s" % (
        "layer", "L grt", "L routed", "c set", "c grt", "c ext", "r set", "r grt", "r ext"))
    for layer in LAYERS:
        emit("%-6s %10s %10s %7s %7s %7s %6s %6s %6s" % (
            layer, figure(fits["global_route"]["length"].get(layer), 0),
            figure(fits["routed"]["length"].get(layer), 0), figure(estimate_rc[layer][1], 4),
            figure(fits["global_route"]["cap"].get(layer), 4), figure(fits["routed"]["cap"].get(layer), 4),
            figure(estimate_rc[layer][0], 1), figure(fits["global_route"]["res"].get(layer), 1),
            figure(fits["routed"]["res"].get(layer), 1)))
    emit("%-6s %10s %10s %7s %7s %7s %6s %6s %6s" % (
        "via", "", "", "", "", "", "", figure(fits["global_route"]["via"], 1), figure(fits["routed"]["via"], 1)))
    for label in ("signal", "clock"):
        emit("%-6s %10s %10s %7s %7s %7s %6s" % (label, "", "", figure(estimate_rc[label][1], 4), "", "",
                                                figure(estimate_rc[label][0], 1)))
    emit("cut resistance (ohm): " + ", ".join("%s %.1f" % (cut, value) for cut, value in sorted(cut_res.items())
                                               if value > 0))
    total_grt = sum(lengths["global_route"][n]["total"] for n in common)
    total_routed = sum(lengths["routed"][n]["total"] for n in common)
    emit("%d nets, %.0f um at global route, %.0f um routed (%.3f)" % (
        len(common), total_grt, total_routed, total_routed / total_grt))

    # Chosen nets: lengths, per um values and vias in each view. The
    # estimate's effective length is its wire capacitance over the per um
    # value of its layers, so that L and c multiply to the wire capacitance.
    rows = {}
    for name in chosen:
        row = {"net": name}
        for view in VIEWS:
            report = before_eco(name, reports[view])
            row[view] = wire_terms(name, report, pins[view]) if report else None
            row[view + "_cw"] = report["wire_cap"] if report else None
            row[view + "_fanout"] = len(report["loads"]) if report else None
            spef = before_eco(name, spefs[view])
            row[view + "_r"] = spef["res"] if spef else None
        grt_layers = (before_eco(name, lengths["global_route"]) or {}).get("layers", {})
        grt_length = sum(grt_layers.values())
        if grt_length > 0:
            row["c_set"] = sum(estimate_rc[layer][1] * value for layer, value in grt_layers.items()) / grt_length
            row["r_set"] = sum(estimate_rc[layer][0] * value for layer, value in grt_layers.items()) / grt_length
        else:
            row["c_set"] = row["r_set"] = None
        kind = "clock" if name in groups.get("clock", []) else "signal"
        row["placement_l"] = ratio(row["placement_cw"], estimate_rc[kind][1])
        row["global_route_l"] = ratio(row["global_route_cw"], row["c_set"])
        row["routed_l"] = lengths["routed"].get(name, {}).get("total")
        row["grt_report_l"] = grt_length
        for view, vias in (("global_route", before_eco(name, grt_vias) or {}), ("routed", routed_vias.get(name, {}))):
            row[view + "_nv"] = sum(vias.values())
            row[view + "_rv"] = via_resistance(vias, cut_res)
        row["routed_c_um"] = ratio(row["routed_cw"], row["routed_l"])
        row["routed_r_um"] = None
        if row["routed_r"] is not None and row["routed_l"]:
            row["routed_r_um"] = (row["routed_r"] - row["routed_rv"]) / row["routed_l"]
        row["grt_r_um"] = None
        if row["global_route_r"] is not None and row["global_route_l"]:
            row["grt_r_um"] = (row["global_route_r"] - row["global_route_rv"]) / row["global_route_l"]
        rows[name] = row

    header = ("%-40s %3s %6s %6s %6s %6s %5s %6s %6s %5s %5s %5s %5s %4s %4s %5s %5s %6s %6s %6s %6s %6s %7s" % (
        "net", "fo", "L pl", "L grt", "L rpt", "L rte", "L x", "c set", "c ext", "c x", "r grt", "r ext", "r x",
        "v g", "v r", "Rv g", "Rv r", "d pl", "d grt", "d ext", "s grt", "s ext", "slack"))

    def net_line(row):
        grt, routed, placement = row["global_route"], row["routed"], row["placement"]
        return ("%-40s %3s %6s %6s %6s %6s %5s %6s %6s %5s %5s %5s %5s %4d %4d %5s %5s %6s %6s %6s %6s %6s %7s" % (
            row["net"][-40:], row["routed_fanout"] or "-",
            figure(row["placement_l"], 1), figure(row["global_route_l"], 1), figure(row["grt_report_l"], 1),
            figure(row["routed_l"], 1), figure(ratio(row["routed_l"], row["global_route_l"])),
            figure(row["c_set"], 3), figure(row["routed_c_um"], 3),
            figure(ratio(row["routed_c_um"], row["c_set"])),
            figure(row["grt_r_um"], 1), figure(row["routed_r_um"], 1),
            figure(ratio(row["routed_r_um"], row["grt_r_um"])),
            row["global_route_nv"], row["routed_nv"],
            figure(row["global_route_rv"], 0), figure(row["routed_rv"], 0),
            figure(placement and placement["delay"], 1), figure(grt and grt["delay"], 1),
            figure(routed and routed["delay"], 1),
            figure(grt and grt["slew"], 1), figure(routed and routed["slew"], 1),
            figure(routed and routed["slack"], 1)))

    def medians(names):
        terms = [("length", lambda r: ratio(r["routed_l"], r["global_route_l"])),
                 ("c per um", lambda r: ratio(r["routed_c_um"], r["c_set"])),
                 ("r per um", lambda r: ratio(r["routed_r_um"], r["grt_r_um"])),
                 ("via ohm", lambda r: ratio(r["routed_rv"], r["global_route_rv"])),
                 ("wire cap", lambda r: ratio(r["routed_cw"], r["global_route_cw"])),
                 ("wire delay", lambda r: ratio(r["routed"]["delay"], r["global_route"]["delay"])
                  if r["routed"] and r["global_route"] and r["global_route"]["delay"] > 0.5 else None)]
        parts = []
        for label, term in terms:
            values = [value for value in (term(rows[n]) for n in names) if value is not None]
            parts.append("%s %s" % (label, figure(statistics.median(values)) if values else "-"))
        delays = [(rows[n]["routed"]["delay"], rows[n]["global_route"]["delay"]) for n in names
                  if rows[n]["routed"] and rows[n]["global_route"]]
        total = " (wire delay summed %.1f ps routed, %.1f at global route)" % (
            sum(a for a, _ in delays), sum(b for _, b in delays)) if delays else ""
        return "median routed over global route: " + ", ".join(parts) + total

    titles = {"worst": "Nets on the worst paths (extracted), worst first",
              "long": "Nets of more than eight pins with the widest spread of pins",
              "sample": "Random sample of routed signal nets",
              "clock": "Clock nets of the worst path's launch"}
    emit("")
    emit("Columns: fanout; length (um) of the placement estimate, of the global route")
    emit("estimate, as global route reports it, and routed, with routed over estimate;")
    emit("capacitance per um of the estimate's layers and extracted, with their ratio;")
    emit("wire resistance per um less vias; vias and their resistance; largest wire delay")
    emit("and load slew (ps); extracted slack at the driver (ps).")
    for group in ("worst", "long", "sample", "clock"):
        names = groups.get(group, [])
        if not names:
            continue
        emit("")
        emit("%s: %d nets" % (titles[group], len(names)))
        emit(medians(names))
        emit(header)
        for name in names:
            emit(net_line(rows[name]))

    # Worst endpoints: slack and its parts in each view
    emit("")
    emit("Worst endpoints (extracted): slack and its parts, ps. launch and capture are the")
    emit("clock arrivals at the registers, wire and cell the sums along the data path.")
    emit("%-50s %8s %8s %8s %7s %7s %7s %7s %7s %7s %7s %5s" % (
        "endpoint", "pl", "grt", "ext", "ext-grt", "launch", "wire g", "wire e", "cell g", "cell e",
        "capture", "start"))
    with open(need(folder, "endpoints.txt")) as stream:
        endpoints = [line.strip() for line in stream if line.strip()]
    shifts = []
    for endpoint in endpoints:
        parts = {}
        for view in VIEWS:
            check = paths[view].get(endpoint)
            if check is None:
                continue
            launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
            target = check.get("target_clock_path")
            capture = target[-1]["arrival"] if target else 0.0
            wire = cell = 0.0
            previous = None
            for point in check["source_path"]:
                if previous is not None:
                    step = point["arrival"] - previous["arrival"]
                    if "capacitance" in point:
                        cell += step
                    else:
                        wire += step
                previous = point
            parts[view] = {"slack": check["slack"] * 1e12, "launch": launch * 1e12, "capture": capture * 1e12,
                           "wire": wire * 1e12, "cell": cell * 1e12, "start": check["startpoint"]}
        if "routed" not in parts or "global_route" not in parts:
            fail("endpoint %s missing in a view" % endpoint)
        grt, ext = parts["global_route"], parts["routed"]
        shifts.append(ext["slack"] - grt["slack"])
        emit("%-50s %8s %8.2f %8.2f %7.2f %7.2f %7.2f %7.2f %7.2f %7.2f %7.2f %5s" % (
            endpoint[-50:], figure(parts.get("placement", {}).get("slack")), grt["slack"], ext["slack"],
            ext["slack"] - grt["slack"], ext["launch"] - grt["launch"], grt["wire"], ext["wire"],
            grt["cell"], ext["cell"], ext["capture"] - grt["capture"],
            "same" if grt["start"] == ext["start"] else "other"))
    emit("slack extracted less global route over %d endpoints: median %.2f ps, least %.2f ps" % (
        len(shifts), statistics.median(shifts), min(shifts)))

    text = "\n".join(out) + "\n"
    with open(os.path.join(folder, "wire_gap.rpt"), "w") as stream:
        stream.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
