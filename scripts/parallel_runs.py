#!/usr/bin/env python3
# ============================================================
# parallel_runs.py  Longest parallel runs of the top's wide buses
# ============================================================
"""Report how far the top's 128-bit buses run beside a neighbouring wire.

Two wires run side by side where they lie on adjacent tracks of one layer
and their spans overlap. A bus's wires are the nets from its register or
engine pin to its far end, through the buffers and inverters between them.
"""

import argparse
import bisect
import re
import sys
from collections import defaultdict
from pathlib import Path

BUFFER = re.compile(r"^(BUF|INV|HB)")
TRACKS = re.compile(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
COMPONENT = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
PORT_BIT = re.compile(r"^ret(\d+)_data\[(\d+)\]$")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class LayoutError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------
def parse_wiring(tokens, start, net, segments):
    """Add the wire segments of one wiring block; return the index after it."""
    index = start
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        layer = tokens[index]
        index += 1
        previous = None
        via_seen = False
        while index < len(tokens) and tokens[index] not in ("+", ";", "NEW"):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) not in (2, 3):
                    raise LayoutError(f"net {net}: point {' '.join(values)} not understood")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None:
                    if via_seen:
                        raise LayoutError(f"net {net}: a wire continues after a via on {layer}")
                    if previous != (x, y):
                        segments[net].append((layer, previous[0], previous[1], x, y))
                previous = (x, y)
                index = end + 1
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token == "VIRTUAL":
                raise LayoutError(f"net {net}: virtual points are not read")
            elif token in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
            elif token == "TAPER":
                index += 1
            else:
                via_seen = True
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTATIONS:
                    index += 1
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
    return index


def parse_net(tokens, connections, segments):
    net = unescape(tokens[1])
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        instance, pin = tokens[index + 1], tokens[index + 2]
        if tokens[index + 3] != ")":
            raise LayoutError(f"net {net}: connection not understood")
        connections[net].append((unescape(instance), unescape(pin)))
        index += 4
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            raise LayoutError(f"net {net}: {tokens[index]} not understood")
        keyword = tokens[index + 1]
        if keyword in ("SUBNET", "VPIN"):
            raise LayoutError(f"net {net}: {keyword} is not read")
        if keyword == "USE" and tokens[index + 2] in ("POWER", "GROUND"):
            connections.pop(net, None)
            segments.pop(net, None)
            return
        if keyword in WIRING:
            index = parse_wiring(tokens, index + 2, net, segments)
        else:
            index += 2
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                index += 1


def read_def(path):
    layout = {
        "units": None,
        "tracks": defaultdict(set),
        "masters": {},
        "places": {},
        "connections": defaultdict(list),
        "segments": defaultdict(list),
    }
    section = None
    record = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                elif text.startswith("SPECIALNETS "):
                    section = "special"
                elif text.startswith("UNITS "):
                    match = UNITS.match(text)
                    if not match:
                        raise LayoutError(f"{path}: units not understood: {text}")
                    layout["units"] = int(match.group(1))
                elif text.startswith("TRACKS "):
                    match = TRACKS.match(text)
                    if not match:
                        raise LayoutError(f"{path}: tracks not understood: {text}")
                    axis, first, count, step, layer = match.groups()
                    layout["tracks"][(layer, axis)].update(
                        int(first) + i * int(step) for i in range(int(count)))
                continue
            if text.startswith("END "):
                if record:
                    raise LayoutError(f"{path}: a record of {section} has no end")
                section = None
                continue
            if section == "special" or not text:
                continue
            if section == "components":
                match = COMPONENT.match(text)
                if match:
                    name, master, x, y, orientation = match.groups()
                    layout["places"][unescape(name)] = (int(x), int(y), orientation)
                elif not text.startswith("- "):
                    raise LayoutError(f"{path}: component line not understood: {text[:80]}")
                else:
                    name, master = text.split()[1:3]
                layout["masters"][unescape(name)] = master
                continue
            record.extend(text.split())
            if record[-1] == ";":
                if record[0] != "-":
                    raise LayoutError(f"{path}: net record not understood: {' '.join(record[:6])}")
                parse_net(record, layout["connections"], layout["segments"])
                record = []
    if section is not None:
        raise LayoutError(f"{path}: ends inside its {section} section")
    if layout["units"] is None or not layout["masters"] or not layout["segments"]:
        raise LayoutError(f"{path}: no units, components or routed nets found")
    return layout


def engine_size(path, macro):
    """Width and height of the engine's abstract, in microns."""
    inside = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["SIZE"] and len(words) >= 4:
            return float(words[1]), float(words[3])
        elif inside and words[:2] == ["END", macro]:
            break
    raise LayoutError(f"{path}: no SIZE of macro {macro}")


# ------------------------------------------------------------
# Buses
# ------------------------------------------------------------
class Netlist:
    def __init__(self, layout):
        self.masters = layout["masters"]
        self.connections = layout["connections"]
        self.net_of = {}
        for net, pins in self.connections.items():
            for pin in pins:
                self.net_of[pin] = net

    def is_buffer(self, instance):
        return bool(BUFFER.match(self.masters.get(instance, "")))

    def back(self, net):
        """The net and those behind it through buffers, up to a register or logic."""
        nets = [net]
        while True:
            drivers = [instance for instance, pin in self.connections[net]
                       if pin == "Y" and self.is_buffer(instance)]
            if not drivers or (drivers[0], "A") not in self.net_of:
                return nets
            net = self.net_of[(drivers[0], "A")]
            if net in nets:
                return nets
            nets.append(net)

    def forward(self, net):
        """The net and those it feeds through buffers, up to the first logic."""
        nets = [net]
        for current in nets:
            for instance, pin in self.connections[current]:
                if pin == "A" and self.is_buffer(instance) and (instance, "Y") in self.net_of:
                    following = self.net_of[(instance, "Y")]
                    if following not in nets:
                        nets.append(following)
        return nets


def engine_bus(netlist, engine, port, width, trace):
    """{net: bit} of one engine's bus port, traced through its buffers."""
    nets = {}
    for bit in range(width):
        net = netlist.net_of.get((engine, f"{port}[{bit}]"))
        if net is None:
            raise LayoutError(f"{port}[{bit}] of {engine} is not connected")
        for found in trace(net):
            nets[found] = bit
    return nets


def find_buses(netlist, engines, clusters, width):
    """{bus name: {net: bit}}, in report order."""
    buses = {"fch_r_data": {}}
    for engine in engines:
        buses["fch_r_data"].update(engine_bus(netlist, engine, "fch_r_data", width, netlist.back))
    for engine in engines:
        buses[f"{engine} ret_data"] = engine_bus(netlist, engine, "ret_data", width, netlist.forward)

    ports = defaultdict(dict)
    for (instance, pin), net in netlist.net_of.items():
        match = PORT_BIT.match(pin) if instance == "PIN" else None
        if match:
            ports[int(match.group(1))][int(match.group(2))] = net
    if sorted(ports) != list(range(clusters)):
        raise LayoutError(f"ret<c>_data ports of clusters {sorted(ports)} found, 0 to {clusters - 1} expected")
    for cluster in sorted(ports):
        if sorted(ports[cluster]) != list(range(width)):
            raise LayoutError(f"ret{cluster}_data has {len(ports[cluster])} of {width} bits")
        buses[f"ret{cluster}_data"] = {found: bit for bit, net in ports[cluster].items()
                                       for found in netlist.back(net)}
    return buses


# ------------------------------------------------------------
# Tracks and runs
# ------------------------------------------------------------
def track_intervals(layout):
    """{(layer, axis, track index): {net: merged spans}} and each net's wire length."""
    tracks = {key: sorted(values) for key, values in layout["tracks"].items()}
    spans = defaultdict(lambda: defaultdict(list))
    length = defaultdict(int)
    for net, segments in layout["segments"].items():
        for layer, x1, y1, x2, y2 in segments:
            if y1 == y2:
                axis, fixed, low, high = "Y", y1, min(x1, x2), max(x1, x2)
            elif x1 == x2:
                axis, fixed, low, high = "X", x1, min(y1, y2), max(y1, y2)
            else:
                raise LayoutError(f"net {net}: diagonal wire on {layer}")
            lines = tracks.get((layer, axis))
            if not lines:
                raise LayoutError(f"net {net}: no {axis} tracks on {layer}")
            position = bisect.bisect_left(lines, fixed)
            nearest = min((i for i in (position - 1, position) if 0 <= i < len(lines)),
                          key=lambda i: abs(lines[i] - fixed))
            spans[(layer, axis, nearest)][net].append((low, high, fixed))
            length[net] += high - low

    merged = {}
    for key, nets in spans.items():
        merged[key] = {}
        for net, pieces in nets.items():
            pieces.sort()
            joined = [list(pieces[0])]
            for low, high, fixed in pieces[1:]:
                if low <= joined[-1][1]:
                    joined[-1][1] = max(joined[-1][1], high)
                else:
                    joined.append([low, high, fixed])
            merged[key][net] = joined
    return merged, length


def longest_runs(buses, merged):
    """Per bus and kind ('bus' or 'other'), every run as (length, layer, axis, fixed, low, high, net, neighbour)."""
    by_track = defaultdict(list)
    for key, nets in merged.items():
        for net, spans in nets.items():
            for low, high, fixed in spans:
                by_track[key].append((low, high, fixed, net))
    for key in by_track:
        by_track[key].sort()
    longest_span = {key: max(high - low for low, high, _, _ in spans) for key, spans in by_track.items()}

    runs = {name: {"bus": [], "other": []} for name in buses}
    for name, bits in buses.items():
        for key, nets in merged.items():
            layer, axis, track = key
            for net in nets:
                if net not in bits:
                    continue
                for low, high, fixed in nets[net]:
                    for side in (track - 1, track + 1):
                        neighbours = by_track.get((layer, axis, side))
                        if not neighbours:
                            continue
                        first = bisect.bisect_left(neighbours, (low - longest_span[(layer, axis, side)],))
                        for other_low, other_high, _, other in neighbours[first:]:
                            if other_low >= high:
                                break
                            overlap = min(high, other_high) - max(low, other_low)
                            if overlap <= 0 or other == net:
                                continue
                            if other in bits:
                                if bits[other] == bits[net]:
                                    continue
                                kind = "bus"
                            else:
                                kind = "other"
                            runs[name][kind].append((overlap, layer, axis, fixed,
                                                     max(low, other_low), min(high, other_high), net, other))
    return runs


# ------------------------------------------------------------
# Places
# ------------------------------------------------------------
def engine_outlines(layout, engines, size):
    units = layout["units"]
    width, height = (round(value * units) for value in size)
    outlines = {}
    for engine in engines:
        x, y, orientation = layout["places"][engine]
        across, up = (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)
        outlines[engine] = (x, y, x + across, y + up)
    return outlines


def region(x, y, outlines):
    for engine, (left, bottom, right, top) in outlines.items():
        if left <= x <= right and bottom <= y <= top:
            return f"over {engine}"
    left = min(box[0] for box in outlines.values())
    right = max(box[2] for box in outlines.values())
    rows = sorted({(box[1], box[3]) for box in outlines.values()})
    if left <= x <= right:
        for bottom, top in rows:
            if bottom <= y <= top:
                return "channel"
        for (_, lower_top), (upper_bottom, _) in zip(rows, rows[1:]):
            if lower_top < y < upper_bottom:
                return "spine"
    return "edge strip"


def describe(run, bits, buses_of, units, outlines):
    length, layer, axis, fixed, low, high, net, other = run
    if axis == "Y":
        start, end = (low, fixed), (high, fixed)
    else:
        start, end = (fixed, low), (fixed, high)
    middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
    where = region(middle[0], middle[1], outlines)
    neighbour = f"{other} [{bits[other]}]" if other in bits else f"{other} ({buses_of.get(other, 'other signal')})"
    return (f"{length / units:9.2f}  {layer:<5} ({start[0] / units:7.2f}, {start[1] / units:7.2f}) to "
            f"({end[0] / units:7.2f}, {end[1] / units:7.2f})  {where:<26} {net} [{bits[net]}] beside {neighbour}")


# ------------------------------------------------------------
# Report
# ------------------------------------------------------------
def report(arguments):
    layout = read_def(arguments.def_file)
    size = engine_size(arguments.engine_lef, arguments.engine)
    engines = sorted(name for name, master in layout["masters"].items() if master == arguments.engine)
    if len(engines) != arguments.engines:
        raise LayoutError(f"{arguments.def_file}: {len(engines)} instances of {arguments.engine}, "
                          f"{arguments.engines} expected")
    netlist = Netlist(layout)
    buses = find_buses(netlist, engines, arguments.clusters, arguments.width)
    merged, length = track_intervals(layout)
    runs = longest_runs(buses, merged)
    outlines = engine_outlines(layout, engines, size)
    units = layout["units"]
    buses_of = {net: name for name, bits in buses.items() for net in bits}

    lines = [f"parallel_runs wdc_top: {arguments.def_file}, {len(buses)} buses of {arguments.width} bits, "
             f"{len(engines)} engines", ""]
    lines.append("Longest run of each bus beside another bit of the same bus and beside any other signal "
                 "wire (um, adjacent tracks of one layer):")
    lines.append("")
    lines.append(f"  {'Bus':<28} {'Nets':>5} {'Wire (um)':>10}  {'Beside':<6} {'Run (um)':>9}  {'Layer':<5} "
                 f"{'From (x, y)':<18}    {'To (x, y)':<18}  {'Region':<26} Wires")
    for name, bits in buses.items():
        wire = sum(length[net] for net in bits) / units
        for kind, label in (("bus", "bus"), ("other", "other")):
            found = sorted(runs[name][kind], reverse=True)
            head = f"  {name:<28} {len(bits):>5} {wire:>10.0f}" if kind == "bus" else f"  {'':<28} {'':>5} {'':>10}"
            if not found:
                lines.append(f"{head}  {label:<6} {'none':>9}")
                continue
            lines.append(f"{head}  {label:<6} {describe(found[0], bits, buses_of, units, outlines)}")
    lines.append("")

    layers = sorted({key[0] for key in merged}, key=lambda layer: (len(layer), layer))
    lines.append("Longest run of each bus on each layer, beside its own bits and beside other wires (um):")
    lines.append("")
    lines.append(f"  {'Bus':<28} " + " ".join(f"{layer:>15}" for layer in layers))
    for name in buses:
        cells = []
        for layer in layers:
            pair = []
            for kind in ("bus", "other"):
                on_layer = [run[0] for run in runs[name][kind] if run[1] == layer]
                pair.append(f"{max(on_layer) / units:.1f}" if on_layer else "-")
            cells.append(f"{' / '.join(pair):>15}")
        lines.append(f"  {name:<28} " + " ".join(cells))
    lines.append("")

    lines.append(f"The {arguments.top} longest runs of each bus, either kind:")
    for name, bits in buses.items():
        lines.append(f"  {name}")
        found = sorted(runs[name]["bus"] + runs[name]["other"], reverse=True)
        seen = set()
        shown = 0
        for run in found:
            pair = frozenset((run[6], run[7], run[1], run[4], run[5]))
            if pair in seen:
                continue
            seen.add(pair)
            lines.append(f"    {describe(run, bits, buses_of, units, outlines)}")
            shown += 1
            if shown == arguments.top:
                break
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--engine-lef", required=True, help="abstract of the engine, for its outline")
    parser.add_argument("--engine", default="wdc_engine", help="master name of the engines")
    parser.add_argument("--engines", type=int, default=6, help="engine instances in the top")
    parser.add_argument("--clusters", type=int, default=4, help="return ports ret<c>_data")
    parser.add_argument("--width", type=int, default=128, help="bits of each bus")
    parser.add_argument("--top", type=int, default=5, help="runs listed for each bus")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        lines = report(arguments)
        status = 0
    except OSError as error:
        lines = [f"parallel_runs wdc_top: FAIL cannot be read: {error}"]
        status = 1
    except (ValueError, IndexError, KeyError, LayoutError) as error:
        lines = [f"parallel_runs wdc_top: FAIL {error}"]
        status = 1
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
