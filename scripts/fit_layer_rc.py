#!/usr/bin/env python3
"""Unit wire R and C fitted to OpenRCX, from the folders that scripts/fit_layer_rc.tcl writes."""

import argparse
import os
import re
import statistics
import sys
import time

LAYERS = [f"M{number}" for number in range(1, 8)]
CUTS = [f"V{number}" for number in range(1, 8)]
R_UNITS = {"OHM": 1e-3, "KOHM": 1.0}
C_UNITS = {"FF": 1.0, "PF": 1e3}
LONG_NET = 20.0


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_spef(path):
    """Total C (fF) and total R (kohm) per net."""
    nets = {}
    names = {}
    r_scale = c_scale = None
    section = None
    net = None
    try:
        with open(path) as channel:
            for line in channel:
                fields = line.split()
                if not fields or fields[0].startswith("//"):
                    continue
                key = fields[0]
                if key == "*R_UNIT":
                    r_scale = float(fields[1]) * R_UNITS[fields[2].upper()]
                elif key == "*C_UNIT":
                    c_scale = float(fields[1]) * C_UNITS[fields[2].upper()]
                elif key == "*NAME_MAP":
                    section = "map"
                elif key == "*D_NET":
                    net = [float(fields[2]) * c_scale, 0.0]
                    nets[names.get(fields[1], fields[1]).replace("\\", "")] = net
                    section = None
                elif key == "*RES":
                    section = "res"
                elif key in ("*CONN", "*CAP", "*END", "*PORTS"):
                    section = None
                elif section == "map" and key.startswith("*"):
                    names[key] = fields[1]
                elif section == "res":
                    net[1] += float(fields[3]) * r_scale
    except (OSError, ValueError, IndexError, KeyError, TypeError) as error:
        fail(f"cannot parse {path}: {error!r}")
    if not nets:
        fail(f"{path} has no net")
    return nets


def read_folder(folder):
    path = os.path.join(folder, "nets.txt")
    try:
        with open(path) as channel:
            header = channel.readline().split()
            rows = [line.rstrip("\n").split("\t") for line in channel]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if len(header) != 5 or header[0] != "#":
        fail(f"{path} has no header")
    level, database, top = header[1], header[2], header[4]
    estimate = read_spef(os.path.join(folder, "estimate.spef"))
    vias = read_spef(os.path.join(folder, "vias.spef"))
    steiner = read_spef(os.path.join(folder, "steiner.spef"))
    rcx = read_spef(os.path.join(folder, "rcx.spef"))
    nets = []
    for row in rows:
        if len(row) != 3:
            fail(f"{path}: bad line {row}")
        name, lengths, cuts = row
        name = name.replace("\\", "")
        if any(name not in spef for spef in (estimate, vias, steiner, rcx)):
            continue
        lengths = lengths.split()
        cuts = cuts.split()
        routed = dict(zip(lengths[::2], map(float, lengths[1::2])))
        routed.update(zip(cuts[::2], map(float, cuts[1::2])))
        # Unit C, and unit R of 1 and 2 (signal) or 3 and 4 (clock) per um
        length, resistance = steiner[name]
        extra = resistance - length
        kind = "clock" if extra > 1.5 * length else "signal"
        vertical = min(max(extra - (2 * length if kind == "clock" else 0), 0.0), length)
        nets.append({
            "level": level, "kind": kind, "routed": routed,
            "h": length - vertical, "v": vertical, "length": length, "pin_r": vias[name][1] - resistance,
            "est_c": estimate[name][0], "est_r": estimate[name][1],
            "rcx_c": rcx[name][0], "rcx_r": rcx[name][1]})
    print(f"fit: {level}: {len(nets)} of {len(rows)} routed nets in every SPEF file")
    if len(nets) < 0.99 * len(rows) or not nets:
        fail(f"{folder}: {len(rows) - len(nets)} routed nets are missing from the SPEF files")
    return level, database, top, nets


def solve(rows, columns, weight, target):
    """Non-negative weighted least squares by coordinate descent on the normal equations."""
    size = len(columns)
    gram = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for row in rows:
        values = [row["x"].get(column, 0.0) for column in columns]
        w = weight(row)
        y = target(row)
        for i in range(size):
            if values[i]:
                right[i] += w * values[i] * y
                for j in range(size):
                    gram[i][j] += w * values[i] * values[j]
    used = [i for i in range(size) if gram[i][i] > 0]
    result = [0.0] * size
    for sweep in range(20000):
        change = 0.0
        for i in used:
            rest = right[i] - sum(gram[i][j] * result[j] for j in used if j != i)
            value = max(0.0, rest / gram[i][i])
            if value != result[i]:
                change = max(change, abs(value - result[i]) / max(value, result[i]))
            result[i] = value
        if change < 1e-9:
            break
    else:
        fail(f"the fit over {' '.join(columns)} does not converge")
    return dict(zip(columns, result)), {columns[i] for i in used}


def quality(rows, predict, actual, weight):
    """Weighted R squared, total ratio, and per-net ratio quartiles on long nets."""
    pairs = [(weight(row), predict(row), actual(row)) for row in rows]
    total = sum(w for w, _, _ in pairs)
    mean = sum(w * y for w, _, y in pairs) / total
    error = sum(w * (p - y) ** 2 for w, p, y in pairs)
    spread = sum(w * (y - mean) ** 2 for w, _, y in pairs)
    ratios = sorted(predict(row) / actual(row) for row in rows if row["length"] >= LONG_NET and actual(row) > 0)
    if len(ratios) >= 4:
        quartiles = statistics.quantiles(ratios, n=4)
    else:
        quartiles = [float("nan")] * 3
    return (1 - error / spread if spread else float("nan"),
            sum(p for _, p, _ in pairs) / sum(y for _, _, y in pairs), quartiles)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--fit", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()

    kit = {}
    with open(arguments.tech) as channel:
        for key, layer, value in re.findall(r"^set tech\(([rc]),(M\d)\) (\S+)$", channel.read(), re.M):
            kit[key, layer] = float(value)

    levels = [read_folder(folder) for folder in arguments.folders]
    nets = [net for level in levels for net in level[3]]
    top = max(int(level[2][1:]) for level in levels)
    fitted_layers = [f"M{number}" for number in range(2, top + 1)]

    # Delay weights
    # A C error costs the same delay on any net through its driver, so C is
    # fitted on absolute values. An R error costs in proportion to the C
    # behind it, so R is weighted by length as well.
    def c_weight(row):
        return 1.0

    def r_weight(row):
        return row["length"]

    # Unit R and C per layer from routed length
    for net in nets:
        net["x"] = net["routed"]
    layer_c, used_c = solve(nets, LAYERS, c_weight, lambda row: row["rcx_c"])
    layer_r, used_r = solve(nets, LAYERS + CUTS, r_weight, lambda row: row["rcx_r"])
    missing = [layer for layer in fitted_layers if layer not in used_c or layer not in used_r]
    if missing:
        fail(f"no routed wire on {' '.join(missing)}")
    layer_c_quality = quality(nets, lambda row: sum(layer_c[k] * row["x"].get(k, 0) for k in LAYERS),
                              lambda row: row["rcx_c"], c_weight)
    layer_r_quality = quality(nets, lambda row: sum(layer_r[k] * row["x"].get(k, 0) for k in LAYERS + CUTS),
                              lambda row: row["rcx_r"], r_weight)

    # Wire RC for the estimate from Steiner length, per level
    # The levels differ in net length and so in layer mix (long top nets run
    # on M4 to M7), which one unit R and C per um can't follow. Signal nets get
    # R and C by direction. The clock nets that take the clock RC are few trunk
    # nets, whose horizontal and vertical lengths go together, so they get one
    # value for both.
    for net in nets:
        net["x"] = {"h": net["h"], "v": net["v"], "length": net["length"]}
    wire = {}
    for level in [level[0] for level in levels]:
        for kind, columns in (("signal", ["h", "v"]), ("clock", ["length"])):
            rows = [net for net in nets if net["level"] == level and net["kind"] == kind]
            if not rows:
                fail(f"{level} has no {kind} net to fit")
            values = []
            for target, weight in ((lambda row: row["rcx_r"] - row["pin_r"], r_weight),
                                   (lambda row: row["rcx_c"], c_weight),
                                   (lambda row: row["est_r"] - row["pin_r"], r_weight),
                                   (lambda row: row["est_c"], c_weight)):
                result, used = solve(rows, columns, weight, target)
                if used != set(columns):
                    fail(f"{level} {kind} nets have no Steiner length in {' or '.join(sorted(set(columns) - used))}")
                values.append({"h": result.get("h", result.get("length")), "v": result.get("v", result.get("length"))})
            wire[level, kind] = values
            resistance, capacitance = values[:2]
            for net in rows:
                net["fit_c"] = capacitance["h"] * net["h"] + capacitance["v"] * net["v"]
                net["fit_r"] = resistance["h"] * net["h"] + resistance["v"] * net["v"] + net["pin_r"]

    # Report
    runs = " and ".join(f"{level} ({database})" for level, database, _, _ in levels)
    made = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime())
    lines = [f"Unit wire R and C fitted to OpenRCX extraction of {runs}, {made}", ""]
    lines.append("Per layer, from routed length (R in kohm/um, C in fF/um, via R in kohm):")
    lines.append(f"{'layer':6} {'length_um':>12} {'kit_r':>10} {'fit_r':>10} {'kit_c':>10} {'fit_c':>10}")
    for layer in LAYERS:
        length = sum(net["routed"].get(layer, 0.0) for net in nets)
        lines.append(f"{layer:6} {length:12.0f} {kit.get(('r', layer), 0):10.5f} {layer_r[layer]:10.5f} "
                     f"{kit.get(('c', layer), 0):10.5f} {layer_c[layer]:10.5f}")
    for cut in CUTS:
        count = sum(net["routed"].get(cut, 0.0) for net in nets)
        lines.append(f"{cut:6} {count:12.0f} {'':10} {layer_r[cut]:10.5f}")
    lines.append("Layer fit quality: R squared %.3f for C and %.3f for R, totals %.3f and %.3f of extracted."
                 % (layer_c_quality[0], layer_r_quality[0], layer_c_quality[1], layer_r_quality[1]))
    lines.append("")
    lines.append("Estimate against extraction, per net kind, before (flow's estimate) and after the fit. C is")
    lines.append("fitted on absolute values, R weighted by Steiner length. Ratios are estimate over extracted:")
    lines.append("in total, and quartiles over nets of at least %.0f um Steiner length." % LONG_NET)
    lines.append(f"{'level':10} {'kind':7} {'nets':>6} {'value':5} {'total':>7} {'q1':>7} {'median':>7} {'q3':>7}"
                 f" {'total':>7} {'q1':>7} {'median':>7} {'q3':>7}")
    for name in [level[0] for level in levels]:
        for kind in ("signal", "clock"):
            rows = [net for net in nets if net["kind"] == kind and net["level"] == name]
            for value, weight in (("c", c_weight), ("r", r_weight)):
                before = quality(rows, lambda row: row[f"est_{value}"], lambda row: row[f"rcx_{value}"], weight)
                after = quality(rows, lambda row: row[f"fit_{value}"], lambda row: row[f"rcx_{value}"], weight)
                lines.append(f"{name:10} {kind:7} {len(rows):6d} {value.upper():5} {before[1]:7.3f} "
                             + " ".join(f"{q:7.3f}" for q in before[2]) + f" {after[1]:7.3f} "
                             + " ".join(f"{q:7.3f}" for q in after[2]))
    lines.append("")
    lines.append("Wire RC for set_wire_rc, from Steiner length by direction (kohm/um, fF/um):")
    lines.append(f"{'level':10} {'kind':7} {'':8} {'h_r':>9} {'v_r':>9} {'h_c':>9} {'v_c':>9}")
    for (level, kind), (resistance, capacitance, current_r, current_c) in wire.items():
        lines.append(f"{level:10} {kind:7} {'current':8} {current_r['h']:9.5f} {current_r['v']:9.5f} "
                     f"{current_c['h']:9.5f} {current_c['v']:9.5f}")
        lines.append(f"{level:10} {kind:7} {'fitted':8} {resistance['h']:9.5f} {resistance['v']:9.5f} "
                     f"{capacitance['h']:9.5f} {capacitance['v']:9.5f}")
    with open(arguments.report, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(f"fit: {line}" for line in lines))

    # Fit file
    sources = " and ".join(re.sub(r"^build/|/final\.odb$", "", database) for _, database, _, _ in levels)
    text = [f"# Generated by scripts/fit_layer_rc.tcl from {sources} (OpenRCX, rcx_patterns.rules), {made}", ""]
    for layer in fitted_layers:
        text.append(f"set tech(fit,r,{layer}) {layer_r[layer]:.6g}")
        text.append(f"set tech(fit,c,{layer}) {layer_c[layer]:.6g}")
    for (level, kind), (resistance, capacitance, _, _) in wire.items():
        if kind == "signal":
            options = (f"-h_resistance {resistance['h']:.6g} -v_resistance {resistance['v']:.6g}"
                       f" -h_capacitance {capacitance['h']:.6g} -v_capacitance {capacitance['v']:.6g}")
        else:
            options = f"-resistance {resistance['h']:.6g} -capacitance {capacitance['h']:.6g}"
        text.append(f"set tech(fit,{kind}_rc,{level}) {{{options}}}")
    with open(arguments.fit, "w") as channel:
        channel.write("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
