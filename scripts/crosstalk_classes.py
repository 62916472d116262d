#!/usr/bin/env python3
# ============================================================
# crosstalk_classes.py  Crosstalk bound's failing paths by class
# ============================================================

import argparse
import collections
import json
import os
import re
import sys

# ------------------------------------------------------------
# Classes
# ------------------------------------------------------------
# First match wins. Each rule reads the startpoint and the endpoint.
CLASSES = {
    "wdc8_top": [
        ("scan", lambda s, e: s.startswith("scan_in") or e.startswith("scan_out") or "/scan_in" in e
                               or "/scan_out" in s),
        ("read-data feed", lambda s, e: e.startswith("u_axi_master.half_data_q")),
        ("read-data branches", lambda s, e: s.startswith("u_axi_master.half_") or "/fch_r_" in e),
        ("configuration broadcast", lambda s, e: "/cfg_" in e),
        ("return ready", lambda s, e: re.match(r"ret\d_ready", s) is not None),
        ("dispatch", lambda s, e: "/dsp_" in e),
        ("engine status", lambda s, e: "/sts_" in s or "/bist_" in s),
        ("return data", lambda s, e: "/ret_" in s),
        ("input ports", lambda s, e: "/" not in s and "." not in s),
    ],
    "wdc8_engine": [
        ("scan", lambda s, e: s.startswith("scan_in") or e.startswith("scan_out")),
        ("reorder returns", lambda s, e: "ret_data_q" in e or "ret_" in e.split("/")[0]),
        ("input ports", lambda s, e: "/" not in s and "." not in s),
        ("SRAM write data", lambda s, e: "u_ibuf" in e or "fakeram" in e),
    ],
}


def classify(level, start, end):
    for name, rule in CLASSES[level]:
        if rule(start, end):
            return name
    return "other"


# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------
def read_ends(path):
    """Endpoint slacks in ps from a report in the end format"""
    slacks = {}
    if not os.path.exists(path):
        sys.exit(f"crosstalk_classes: {path} missing")
    for line in open(path):
        match = re.match(r"^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)", line)
        if match:
            name, slack = match.group(1), float(match.group(2))
            slacks[name] = min(slack, slacks.get(name, slack))
    return slacks


def read_signoff(folder, mode, corner):
    """Sign-off's slack of every endpoint in ps, setup at SS, hold at FF"""
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    kind = "max" if corner == "SS" else "min"
    slacks = {}
    if not os.path.exists(path):
        sys.exit(f"crosstalk_classes: {path} missing")
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == kind:
            name, slack = fields[5], 1000.0 * float(fields[4])
            slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        sys.exit(f"crosstalk_classes: no slack lines in {path}")
    return slacks


def read_spef(path, wanted):
    """Grounded and coupled wire capacitance in fF of each wanted net"""
    names = {}
    caps = {}
    section = ""
    net = None
    unit = 1.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*"):
                head = line.split()[0] if line.split() else ""
                section = head
                if head == "*C_UNIT":
                    unit = {"PF": 1000.0, "FF": 1.0}[line.split()[2]]
                elif head == "*D_NET":
                    name = names.get(line.split()[1], line.split()[1])
                    net = name if name in wanted else None
                    if net:
                        caps[net] = [0.0, 0.0]
                elif head not in ("*CAP", "*RES", "*CONN", "*END", "*I", "*P") and section != "*D_NET":
                    match = re.match(r"^(\*\d+) (\S+)$", line.strip())
                    if match:
                        names[match.group(1)] = match.group(2).replace("\\", "")
                continue
            if section == "*CAP" and net:
                fields = line.split()
                if len(fields) == 3:
                    caps[net][0] += float(fields[2]) * unit
                elif len(fields) == 4:
                    caps[net][1] += float(fields[3]) * unit
    return caps


def read_def_routes(path, wanted):
    """Routed length in um by layer of each wanted net"""
    lengths = {}
    scale = 1000.0
    in_nets = False
    net = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                net = name if name in wanted else None
                if net:
                    lengths[net] = collections.Counter()
                continue
            if not net:
                continue
            match = re.match(r"^(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)$", stripped)
            if not match or "RECT" in match.group(2):
                continue
            layer, rest = match.groups()
            points = point.findall(rest)[:2]
            if len(points) < 2:
                continue
            (x0, y0), (x1, y1) = points[0], points[1]
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            lengths[net][layer] += (abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))) / scale
    return lengths


# ------------------------------------------------------------
# Report
# ------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CLASSES))
    parser.add_argument("--sessions", required=True, help="the level's folder of bound sessions")
    parser.add_argument("--signoff", help="the level's sign-off output folder, for the comparison at x1.0")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--setup-factor", default="2.0")
    parser.add_argument("--hold-factor", default="0.0")
    parser.add_argument("--modes", default="func shift capture mbist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    modes = args.modes.split()

    def session(mode, corner, factor, suffix):
        return os.path.join(args.sessions, f"{mode}_{corner}_x{factor}.{suffix}")

    # Failing paths of the bound
    failing = []
    for mode in modes:
        for corner, factor in (("SS", args.setup_factor), ("FF", args.hold_factor)):
            path = session(mode, corner, factor, "json")
            if not os.path.exists(path):
                sys.exit(f"crosstalk_classes: {path} missing")
            for check in json.load(open(path))["checks"]:
                failing.append((mode, corner, check))

    nets = set()
    for _, _, check in failing:
        for pin in check["source_path"]:
            if "net" in pin and "capacitance" in pin:
                nets.add(pin["net"])
    caps = read_spef(args.spef, nets)
    lengths = read_def_routes(args.layout, nets)

    out = []
    out.append(f"Crosstalk bound of {args.level} by class")
    out.append("")
    out.append(f"Sessions   {args.sessions}")
    out.append(f"Sign-off   {args.signoff or 'not read'}")
    out.append(f"Extraction {args.spef}")
    out.append(f"Layout     {args.layout}")

    # x1.0 against sign-off, endpoint by endpoint
    compare = {}
    for mode in modes:
        for corner in ("SS", "FF"):
            compare[mode, corner] = (read_ends(session(mode, corner, "1.0", "ends")),
                                     read_signoff(args.signoff, mode, corner) if args.signoff else {})
    out.append("")
    out.append("1 Bound at x1.0 against sign-off, endpoints within 300 ps of failing in the bound")
    out.append("")
    out.append(f"{'mode':8} {'corner':6} {'endpoints':>9} {'over 10 ps':>10} {'mean':>7} {'largest':>8}  endpoint of the largest")
    for mode in modes:
        for corner in ("SS", "FF"):
            bound, signoff = compare[mode, corner]
            common = [name for name in bound if name in signoff]
            diffs = {name: bound[name] - signoff[name] for name in common}
            if not diffs:
                out.append(f"{mode:8} {corner:6} {0:9d}  no endpoint in common")
                continue
            largest = max(diffs, key=lambda name: abs(diffs[name]))
            over = sum(1 for value in diffs.values() if abs(value) > 10.0)
            mean = sum(diffs.values()) / len(diffs)
            out.append(f"{mode:8} {corner:6} {len(diffs):9d} {over:10d} {mean:+7.1f} {diffs[largest]:+8.1f}  {largest}")
    out.append("")
    out.append("Differences are the bound's slack less sign-off's, in ps. Endpoints over 10 ps:")
    for (mode, corner), (bound, signoff) in compare.items():
        rows = sorted((abs(bound[n] - signoff[n]), n) for n in bound if n in signoff and abs(bound[n] - signoff[n]) > 10.0)
        for _, name in rows[::-1][:12]:
            out.append(f"  {mode:8} {corner} {name:70} bound {bound[name]:+8.1f} sign-off {signoff[name]:+8.1f}")

    # Classes
    out.append("")
    out.append(f"2 Failing endpoints by class, setup at SS x{args.setup_factor} and hold at FF x{args.hold_factor}")
    groups = collections.defaultdict(list)
    for mode, corner, check in failing:
        groups[classify(args.level, check["startpoint"], check["endpoint"]), corner].append((mode, check))
    for (name, corner), items in sorted(groups.items(), key=lambda item: min(c["slack"] for _, c in item[1])):
        by_mode = collections.Counter(mode for mode, _ in items)
        worst_mode, worst = min(items, key=lambda item: item[1]["slack"])
        bound, signoff = compare[worst_mode, corner]
        endpoint = worst["endpoint"]
        out.append("")
        out.append(f"Class {name}, {'setup' if corner == 'SS' else 'hold'} at {corner}: "
                   + ", ".join(f"{mode} {count}" for mode, count in by_mode.items()) + " endpoints")
        out.append(f"  worst     {1e12 * worst['slack']:+.1f} ps in {worst_mode}, from {worst['startpoint']} to {endpoint}")
        out.append(f"  same end  x1.0 {bound.get(endpoint, float('nan')):+.1f} ps, sign-off {signoff.get(endpoint, float('nan')):+.1f} ps")
        starts = collections.Counter(re.sub(r"\[\d+\]", "[*]", c["startpoint"]) for _, c in items)
        ends = collections.Counter(re.sub(r"\[\d+\]", "[*]", c["endpoint"]) for _, c in items)
        out.append("  starts    " + ", ".join(f"{s} ({n})" for s, n in starts.most_common(4)))
        out.append("  ends      " + ", ".join(f"{s} ({n})" for s, n in ends.most_common(4)))

        # Nets of the class's paths in the mode with the worst one
        class_nets = {}
        for mode, check in items:
            if mode != worst_mode:
                continue
            for pin in check["source_path"]:
                if "net" in pin and "capacitance" in pin:
                    class_nets[pin["net"]] = pin["cell"]
        rows = []
        for net, driver in class_nets.items():
            ground, coupled = caps.get(net, (0.0, 0.0))
            layers = lengths.get(net, collections.Counter())
            rows.append((sum(layers.values()), net, driver, ground, coupled, layers))
        rows.sort(reverse=True)
        total_ground = sum(r[3] for r in rows)
        total_coupled = sum(r[4] for r in rows)
        share = total_coupled / (total_ground + total_coupled) if total_ground + total_coupled else 0.0
        out.append(f"  nets      {len(rows)}, {sum(r[0] for r in rows):.0f} um routed, coupled share of wire capacitance {100 * share:.0f}%")
        out.append(f"  {'net':44} {'driver':22} {'um':>6} {'gnd fF':>7} {'cpl fF':>7} {'share':>5}  layers (um)")
        for length, net, driver, ground, coupled, layers in rows[:8]:
            part = coupled / (ground + coupled) if ground + coupled else 0.0
            layer_text = " ".join(f"{layer} {value:.0f}" for layer, value in sorted(layers.items()) if value >= 1.0)
            out.append(f"  {net[:44]:44} {driver[:22]:22} {length:6.0f} {ground:7.1f} {coupled:7.1f} {100 * part:4.0f}%  {layer_text}")

    text = "\n".join(out) + "\n"
    open(args.out, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
