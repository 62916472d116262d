#!/usr/bin/env python3
# ============================================================
# scan_description.py  STIL scan structure traced from a final netlist
# ============================================================
"""Trace the scan chains of one level through its final netlist and write
them as a STIL scan description for test pattern generation.

A chain is followed from its scan_in port through buffers and inverters
to the SI pin of each scan flop, from the flop's output to the next
element, through lockup latches, and on to a scan_out port. At the top,
a scan_in port that reaches an engine's scan input is followed out of
the same engine's scan output, and the engine's own description gives
that chain. The trace must agree with the stitcher's chain order file,
and the holds of each mode with the mode's SDC; anything that differs,
cannot be traced or cannot be read stops the script before it writes.
"""

import argparse
import re
import sys
from pathlib import Path

# ------------------------------------------------------------
# Mode table
# ------------------------------------------------------------
# Held value of scan_en, test_mode and the BIST enable in each mode;
# None where the mode leaves the input free
MODES = {
    #          scan_en  test_mode  BIST enable
    "func":    (0,       0,         None),
    "shift":   (1,       1,         None),
    "capture": (0,       1,         None),
    "mbist":   (0,       0,         1),
}

# ------------------------------------------------------------
# Cell roles by master name
# ------------------------------------------------------------
TRANSPARENT = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
INVERTING   = re.compile(r"^(INV|CKINV)")
SCAN_FLOP   = re.compile(r"^SDF")
LATCH       = re.compile(r"^(DLL|DHL)")
CLOCK_GATE  = re.compile(r"^ICG")
FLOP        = re.compile(r"^(DFF|SDF|ASYNC)")
SCAN_IN     = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT    = re.compile(r"^scan_out\[(\d+)\]$")

SEARCH_LIMIT = 256


class TraceError(Exception):
    pass


# ============================================================
# Reading
# ============================================================
def read_lef_pins(paths):
    """Pin directions and class of every macro in the LEF files."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"class": None, "pins": {}}
            elif macro and words[0] == "CLASS" and pin is None:
                macros[macro]["class"] = words[1]
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                macros[macro]["pins"][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return macros


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:
    """One flat module of a gate-level netlist: ports, instances and nets."""

    def __init__(self, path, macros):
        self.path = path
        self.macros = macros
        self.ports = {}
        self.instances = {}
        self.buses = {}
        self.design = None
        self.parse(Path(path).read_text())
        self.connect()

    # --------------------------------------------------------
    # Statements
    # --------------------------------------------------------
    def parse(self, text):
        tokens = []
        for escaped, name, constant, number, symbol in TOKEN.findall(text):
            if escaped:
                tokens.append(("name", escaped))
            elif name:
                tokens.append(("name", name))
            elif constant:
                tokens.append(("constant", constant))
            elif number:
                tokens.append(("number", number))
            else:
                tokens.append(("symbol", symbol))
        self.tokens = tokens
        self.at = 0
        modules = 0
        while self.at < len(tokens):
            kind, word = self.take()
            if kind != "name":
                self.fail(f"unexpected '{word}'")
            if word == "module":
                modules += 1
                if modules > 1:
                    self.fail("more than one module")
                self.design = self.take("name")
                self.skip_to(";")
            elif word in ("input", "output", "inout"):
                self.declaration(word)
            elif word == "wire":
                self.declaration(None)
            elif word == "assign":
                self.fail("assign statements are not traced")
            elif word == "endmodule":
                continue
            else:
                self.instance(word)
        if self.design is None:
            self.fail("no module")

    def take(self, kind=None):
        if self.at >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.at]
        self.at += 1
        if kind is not None:
            if token[0] != kind:
                self.fail(f"'{token[1]}' where a {kind} was expected")
            return token[1]
        return token

    def expect(self, symbol):
        token = self.take()
        if token != ("symbol", symbol):
            self.fail(f"'{token[1]}' where '{symbol}' was expected")

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else (None, None)

    def skip_to(self, symbol):
        while self.take() != ("symbol", symbol):
            pass

    def fail(self, message):
        raise TraceError(f"{self.path}: token {self.at}: {message}")

    def bus_range(self):
        if self.peek() != ("symbol", "["):
            return None
        self.take()
        msb = int(self.take("number"))
        self.expect(":")
        lsb = int(self.take("number"))
        self.expect("]")
        return msb, lsb

    def declaration(self, direction):
        width = self.bus_range()
        while True:
            name = self.take("name")
            if width:
                self.buses[name] = width
            if direction:
                step = -1 if width and width[0] >= width[1] else 1
                bits = [f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step)] if width else [name]
                for bit in bits:
                    self.ports[bit] = direction
            token = self.take()
            if token == ("symbol", ";"):
                return
            if token != ("symbol", ","):
                self.fail(f"'{token[1]}' in a declaration")

    def net(self):
        kind, word = self.take()
        if kind == "constant":
            return [word]
        if kind != "name":
            self.fail(f"'{word}' where a net was expected")
        if self.peek() == ("symbol", "["):
            self.take()
            bit = self.take("number")
            self.expect("]")
            return [f"{word}[{bit}]"]
        if word in self.buses:
            msb, lsb = self.buses[word]
            step = -1 if msb >= lsb else 1
            return [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [word]

    def instance(self, master):
        name = self.take("name")
        self.expect("(")
        pins = {}
        while self.peek() != ("symbol", ")"):
            self.expect(".")
            pin = self.take("name")
            self.expect("(")
            nets = []
            if self.peek() == ("symbol", "{"):
                self.take()
                while True:
                    nets += self.net()
                    token = self.take()
                    if token == ("symbol", "}"):
                        break
                    if token != ("symbol", ","):
                        self.fail(f"'{token[1]}' in a concatenation on {name}.{pin}")
            elif self.peek() != ("symbol", ")"):
                nets = self.net()
            self.expect(")")
            pins[pin] = nets
            if self.peek() == ("symbol", ","):
                self.take()
        self.expect(")")
        self.expect(";")
        if name in self.instances:
            self.fail(f"instance {name} twice")
        self.instances[name] = (master, pins)

    # --------------------------------------------------------
    # Connectivity
    # --------------------------------------------------------
    def pin_bits(self, master, pin, count):
        """Names of the master's pin bits, most significant first."""
        lef = self.macros[master]["pins"]
        if count == 1 and pin in lef:
            return [pin]
        bits = sorted((int(match.group(1)) for other in lef
                       for match in [re.fullmatch(re.escape(pin) + r"\[(\d+)\]", other)] if match), reverse=True)
        if len(bits) != count:
            raise TraceError(f"{self.path}: {master} pin {pin} has {len(bits)} bits, {count} connected")
        return [f"{pin}[{bit}]" for bit in bits]

    def connect(self):
        self.loads = {}
        self.drivers = {}
        self.pin_net = {}
        for name, (master, pins) in self.instances.items():
            if master not in self.macros:
                raise TraceError(f"{self.path}: no LEF view of {master} ({name})")
            directions = self.macros[master]["pins"]
            for pin, nets in pins.items():
                if not nets:
                    continue
                for bit, net in zip(self.pin_bits(master, pin, len(nets)), nets):
                    self.pin_net[(name, bit)] = net
                    direction = directions.get(bit)
                    if direction == "OUTPUT":
                        self.drivers.setdefault(net, []).append((name, bit))
                    elif direction == "INPUT":
                        self.loads.setdefault(net, []).append((name, bit))
                    else:
                        raise TraceError(f"{self.path}: {master} pin {bit} has direction {direction}")

    def master(self, name):
        return self.instances[name][0]

    def is_block(self, name):
        return self.macros[self.master(name)]["class"] == "BLOCK"

    def output_of(self, name, pin):
        net = self.pin_net.get((name, pin))
        if net is None:
            raise TraceError(f"{name} ({self.master(name)}) has pin {pin} unconnected")
        return net

    # --------------------------------------------------------
    # Tracing
    # --------------------------------------------------------
    def successors(self, net, inverted):
        """Scan elements that a net reaches through buffers and inverters."""
        found = []
        queue = [(net, inverted)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if len(seen) > SEARCH_LIMIT:
                raise TraceError(f"net {net} fans out through more than {SEARCH_LIMIT} buffers")
            if self.ports.get(net) == "output" and SCAN_OUT.match(net):
                found.append(("port", net, inverted))
            for name, pin in self.loads.get(net, ()):
                master = self.master(name)
                if TRANSPARENT.match(master) and pin == "A":
                    queue.append((self.output_of(name, "Y"), inverted ^ bool(INVERTING.match(master))))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", name, inverted))
                elif self.is_block(name) and SCAN_IN.match(pin):
                    found.append(("block", (name, pin), inverted))
        return found

    def source(self, net, through_gates):
        """Input port behind a net, through buffers, inverters and, for
        clocks, clock gates; returns the port and whether it is inverted."""
        inverted = False
        for _ in range(SEARCH_LIMIT):
            if self.ports.get(net) == "input":
                return net, inverted
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                raise TraceError(f"net {net} has {len(drivers)} drivers")
            name, pin = drivers[0]
            master = self.master(name)
            if TRANSPARENT.match(master) and pin == "Y":
                inverted ^= bool(INVERTING.match(master))
                net = self.output_of(name, "A")
            elif through_gates and CLOCK_GATE.match(master) and pin == "GCLK":
                net = self.output_of(name, "CLK")
            else:
                raise TraceError(f"net {net} is driven by {name} ({master}) pin {pin}")
        raise TraceError(f"net {net} leads through more than {SEARCH_LIMIT} cells")

    def clock_of(self, name, pin="CLK"):
        port, inverted = self.source(self.output_of(name, pin), through_gates=True)
        return port + (" inverted" if inverted else "")


# ============================================================
# Chains of one level
# ============================================================
def trace_chains(netlist):
    """Every scan_in port followed to its scan_out port or engine pin."""
    chains = {}
    links = {}
    on_chain = set()
    widths = [int(SCAN_IN.match(port).group(1)) for port in netlist.ports if SCAN_IN.match(port)]
    if not widths:
        raise TraceError(f"{netlist.path}: no scan_in port")
    for port in range(max(widths) + 1):
        start = f"scan_in[{port}]"
        if netlist.ports.get(start) != "input":
            raise TraceError(f"{netlist.path}: no input port {start}")
        elements = []
        net, hop, total = start, False, False
        while True:
            found = netlist.successors(net, hop)
            where = elements[-1]["instance"] if elements else start
            if not found:
                raise TraceError(f"chain on {start}: {where} reaches no scan element or scan output")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                raise TraceError(f"chain on {start}: {where} reaches {len(found)} scan elements ({names})")
            kind, target, hop = found[0]
            if kind == "port":
                chains[port] = {"elements": elements, "scan_out": target, "inverted": total ^ hop}
                break
            if kind == "block":
                links[port] = {"instance": target[0], "pin": target[1], "in_inverted": hop}
                break
            if target in on_chain:
                raise TraceError(f"chain on {start}: {target} is reached a second time")
            on_chain.add(target)
            master = netlist.master(target)
            elements.append({"kind": kind, "instance": target, "master": master,
                             "clock": netlist.clock_of(target), "inverted": hop})

            # The inversion of each hop counts from the last cell's state,
            # which a lockup latch passes on unchanged
            if kind == "latch":
                net = netlist.output_of(target, "Q")
            else:
                total ^= hop
                output = "QN" if "QN" in netlist.macros[master]["pins"] else "Q"
                net = netlist.output_of(target, output)
                hop = output == "QN"

    outputs = {port for port in netlist.ports if SCAN_OUT.match(port)}
    if outputs != {f"scan_out[{port}]" for port in range(max(widths) + 1)}:
        raise TraceError(f"{netlist.path}: {len(outputs)} scan_out ports for {max(widths) + 1} scan_in ports")
    for port, chain in chains.items():
        if chain["scan_out"] != f"scan_out[{port}]":
            raise TraceError(f"chain on scan_in[{port}] ends at {chain['scan_out']}")
        if not any(element["kind"] == "flop" for element in chain["elements"]):
            raise TraceError(f"chain on scan_in[{port}] holds no scan flop")

    # Engine chains come back out of the same engine's scan output
    for port, link in links.items():
        index = int(SCAN_IN.match(link["pin"]).group(1))
        out_pin = f"scan_out[{index}]"
        found = netlist.successors(netlist.output_of(link["instance"], out_pin), False)
        if len(found) != 1 or found[0][0] != "port":
            raise TraceError(f"{link['instance']} {out_pin} reaches {len(found)} scan elements, not one scan output")
        if found[0][1] != f"scan_out[{port}]":
            raise TraceError(f"scan_in[{port}] enters {link['instance']} {link['pin']}, "
                             f"whose {out_pin} leaves at {found[0][1]}")
        link["chain"] = index
        link["out_inverted"] = found[0][2]

    # Every scan flop on a chain
    loose = [name for name, (master, _) in netlist.instances.items()
             if SCAN_FLOP.match(master) and name not in on_chain]
    if loose:
        raise TraceError(f"{len(loose)} scan flops are on no chain, {loose[0]} among them")
    return chains, links


def check_scan_enable(netlist):
    """Scan flops and clock gates take scan_en uninverted."""
    counts = {"flop": 0, "gate": 0}
    for name, (master, _) in netlist.instances.items():
        if SCAN_FLOP.match(master):
            role = "flop"
        elif CLOCK_GATE.match(master):
            role = "gate"
        else:
            continue
        port, inverted = netlist.source(netlist.output_of(name, "SE"), through_gates=False)
        if port != "scan_en" or inverted:
            raise TraceError(f"{name} SE comes from {'inverted ' if inverted else ''}{port}, not scan_en")
        counts[role] += 1
    return counts


# ============================================================
# Mode holds from the SDC of each mode
# ============================================================
CASE = re.compile(r"^set_case_analysis (\S+) \[get_(ports|pins) (?:\{([^}]*)\}|(\S+?))\]$")


def read_holds(path):
    holds = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line.startswith("set_case_analysis"):
            continue
        match = CASE.match(line)
        if not match:
            raise TraceError(f"{path}: case analysis not understood: {line}")
        value, kind, braced, bare = match.groups()
        for name in (braced or bare).split():
            holds[(kind, name)] = int(value) if value in ("0", "1") else value
    return holds


def mode_holds(netlist, sdc_files, with_engines):
    """Holds of every mode, checked against the mode table."""
    read = {name for name in ("scan_en", "test_mode") if netlist.loads.get(name)}
    modes = {}
    bist_flop = None
    for mode, (scan_en, test_mode, bist) in MODES.items():
        if mode not in sdc_files:
            raise TraceError(f"no SDC given for mode {mode}")
        holds = read_holds(sdc_files[mode])
        table = {"scan_en": scan_en, "test_mode": test_mode}
        for port, value in table.items():
            held = holds.pop(("ports", port), None)
            if port in read and held != value:
                raise TraceError(f"{sdc_files[mode]}: {port} held at {held}, the mode table gives {value}")
            if port not in read and held is not None:
                raise TraceError(f"{sdc_files[mode]}: {port} is held but read by nothing in {netlist.path}")
        pins = [(name, value) for (kind, name), value in holds.items() if kind == "pins"]
        if bist is None and pins:
            raise TraceError(f"{sdc_files[mode]}: {pins[0][0]} is held in {mode}, where the BIST enable is free")
        if bist is not None and with_engines:
            if pins:
                raise TraceError(f"{sdc_files[mode]}: {pins[0][0]} is held at a level without a BIST enable")
        elif bist is not None:
            if len(pins) != 1:
                raise TraceError(f"{sdc_files[mode]}: {len(pins)} pins held in {mode}, one BIST enable expected")
            pin, value = pins[0]
            instance, _, output = pin.rpartition("/")
            if instance not in netlist.instances or not FLOP.match(netlist.master(instance)):
                raise TraceError(f"{sdc_files[mode]}: held pin {pin} is not a flop output in {netlist.path}")
            enable = value ^ (output == "QN")
            if enable != bist:
                raise TraceError(f"{sdc_files[mode]}: {pin} at {value} holds the BIST enable at {enable}, not {bist}")
            bist_flop = instance
        others = {name: value for (kind, name), value in holds.items() if kind == "ports"}
        modes[mode] = {"scan_en": scan_en, "test_mode": test_mode, "bist": bist, "others": others,
                       "sdc": sdc_files[mode]}
    return modes, read, bist_flop


# ============================================================
# Stitcher's order file
# ============================================================
ORDER_CHAIN  = re.compile(r"^chain (\d+) (scan_in\[\d+\]) (scan_out\[\d+\]) (\d+) (\d+)$")
ORDER_MEMBER = re.compile(r"^(\d+) (\S+) (\S+) (\S+)$")
ORDER_ENGINE = re.compile(r"^engine_chain (\d+) (\S+) (\d+)$")


def read_order(path):
    chains = {}
    links = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = ORDER_CHAIN.match(line)
        if match:
            port = int(SCAN_IN.match(match.group(2)).group(1))
            current = chains[port] = {"scan_out": match.group(3), "members": []}
            continue
        match = ORDER_MEMBER.match(line)
        if match and current is not None:
            position, instance, cell, clock = match.groups()
            if int(position) != len(current["members"]) + 1:
                raise TraceError(f"{path}:{number}: position {position} out of order")
            kind = "flop" if SCAN_FLOP.match(cell) else "latch" if LATCH.match(cell) else cell
            current["members"].append((instance.replace("\\", ""), kind, clock, cell))
            continue
        match = ORDER_ENGINE.match(line)
        if match:
            links[int(match.group(1))] = (match.group(2).replace("\\", ""), int(match.group(3)))
            current = None
            continue
        raise TraceError(f"{path}:{number}: line not understood: {line[:80]}")
    return chains, links


def compare_order(chains, links, path):
    """Differences between the trace and the order file, and the number
    of elements whose cell was resized or swapped since stitching."""
    order_chains, order_links = read_order(path)
    differences = []
    resized = 0
    for port in sorted(set(chains) | set(order_chains)):
        if port not in order_chains or port not in chains:
            differences.append(f"scan_in[{port}]: chain only in the {'trace' if port in chains else 'order file'}")
            continue
        traced = [(element["instance"], element["kind"], element["clock"].split()[0])
                  for element in chains[port]["elements"]]
        listed = [member[:3] for member in order_chains[port]["members"]]
        resized += sum(1 for element, member in zip(chains[port]["elements"], order_chains[port]["members"])
                       if element["master"] != member[3])
        if chains[port]["scan_out"] != order_chains[port]["scan_out"]:
            differences.append(f"scan_in[{port}]: ends at {chains[port]['scan_out']}, "
                               f"the order file gives {order_chains[port]['scan_out']}")
        if len(traced) != len(listed):
            differences.append(f"scan_in[{port}]: {len(traced)} elements traced, {len(listed)} listed")
        for position, (mine, theirs) in enumerate(zip(traced, listed), 1):
            if mine != theirs:
                differences.append(f"scan_in[{port}] position {position}: traced {' '.join(mine)}, "
                                   f"listed {' '.join(theirs)}")
                break
    traced_links = {port: (link["instance"], link["chain"]) for port, link in links.items()}
    for port in sorted(set(traced_links) | set(order_links)):
        if traced_links.get(port) != order_links.get(port):
            differences.append(f"scan_in[{port}]: traced to engine chain {traced_links.get(port)}, "
                               f"listed {order_links.get(port)}")
    return differences, resized


# ============================================================
# Engine description read back at the top
# ============================================================
STIL_CHAIN = re.compile(r'ScanChain "(\w+)" \{(.*?)\n    \}', re.S)


def read_engine_description(path):
    text = Path(path).read_text()
    if not text.startswith("STIL 1.0"):
        raise TraceError(f"{path}: not a STIL file")
    chains = {}
    for name, body in STIL_CHAIN.findall(text):
        fields = dict(re.findall(r"^\s*(ScanLength|ScanIn|ScanOut|ScanInversion|ScanMasterClock) (.+);$", body, re.M))
        clocks = re.findall(r'"([^"]+)"', fields["ScanMasterClock"])
        if len(clocks) != 1:
            raise TraceError(f"{path}: chain {name} has clocks {clocks}, one expected")
        port = int(SCAN_IN.match(fields["ScanIn"].strip('"')).group(1))
        chains[port] = {"name": name, "length": int(fields["ScanLength"]),
                        "inverted": fields["ScanInversion"] == "1", "clock": clocks[0]}
    if not chains:
        raise TraceError(f"{path}: no scan chain")
    return chains


# ============================================================
# STIL
# ============================================================
def quoted(name):
    if '"' in name:
        raise TraceError(f"name {name} cannot be quoted in STIL")
    return f'"{name}"'


def group(names):
    return "'" + " + ".join(quoted(name) for name in names) + "'"


def port_order(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def write_stil(path, netlist, order_file, chains, links, engine_chains, modes, read, bist_flop, counts):
    inputs = sorted((name for name, way in netlist.ports.items() if way == "input"), key=port_order)
    outputs = sorted((name for name, way in netlist.ports.items() if way == "output"), key=port_order)
    scan_inputs = sorted((name for name in inputs if SCAN_IN.match(name)), key=port_order)
    scan_outputs = sorted((name for name in outputs if SCAN_OUT.match(name)), key=port_order)
    flops = sum(1 for chain in chains.values() for element in chain["elements"] if element["kind"] == "flop")
    latches = sum(1 for chain in chains.values() for element in chain["elements"] if element["kind"] == "latch")
    other_flops = sorted(name for name, (master, _) in netlist.instances.items()
                         if FLOP.match(master) and not SCAN_FLOP.match(master))

    lines = ["STIL 1.0 { Design 2005; }", ""]
    lines += [
        "Header {",
        f'    Title "{netlist.design} scan structure";',
        f'    Source "{netlist.path}";',
        "    Ann {* Written by scripts/scan_description.py, traced from the netlist through SI pins, *}",
        "    Ann {* lockup latches and the scan-out buffers. *}",
        f"    Ann {{* The trace equals the stitcher's order file {order_file}. *}}",
        "    Ann {* Cell names are the instance names of the flat netlist. Every SDFH flop shifts its QN, *}",
        "    Ann {* so a ! stands before each cell that takes its predecessor's data inverted. *}",
        f"    Ann {{* {len(chains)} chains of {flops} scan flops and {latches} lockup latches; "
        f"{counts['flop']} scan flops and {counts['gate']} clock gates take scan_en; "
        f"{len(other_flops)} flops are off the chains{', as listed below' if other_flops else ''}. *}}",
    ]
    lines += [f"    Ann {{* off the chains: {name} ({netlist.master(name)}) *}}" for name in other_flops]
    lines += [
        "}",
        "",
        "Signals {",
    ]
    for name in inputs:
        lines.append(f"    {quoted(name)} In{' { ScanIn; }' if name in scan_inputs else ''};")
    for name in outputs:
        lines.append(f"    {quoted(name)} Out{' { ScanOut; }' if name in scan_outputs else ''};")
    lines += ["}", "", "SignalGroups {",
              f"    \"all_inputs\" = {group(inputs)};",
              f"    \"all_outputs\" = {group(outputs)};",
              f"    \"scan_inputs\" = {group(scan_inputs)};",
              f"    \"scan_outputs\" = {group(scan_outputs)};",
              "}", ""]

    # Modes as holds on the inputs, one macro a mode
    lines += ["Timing {", '    WaveformTable "hold" {', "        Period '10ns';",
              '        Waveforms { "all_inputs" { 01 { \'0ns\' D/U; } } }', "    }", "}", "", "MacroDefs {"]
    for mode, hold in modes.items():
        held = [(port, hold[port]) for port in ("scan_en", "test_mode") if port in read]
        held += sorted(hold["others"].items())
        condition = " ".join(f"{quoted(port)} = {value};" for port, value in held)
        lines.append(f'    "{mode}_mode" {{')
        lines.append('        W "hold";')
        lines.append(f"        C {{ {condition} }}")
        for port in ("scan_en", "test_mode"):
            if port not in read:
                lines.append(f"        Ann {{* {port} is read by nothing at this level; the mode table holds it at "
                             f"{hold[port]} *}}")
        if hold["bist"] is None:
            lines.append("        Ann {* BIST enable free *}")
        elif bist_flop:
            lines.append(f"        Ann {{* BIST enable {bist_flop} held at {hold['bist']} by the BIST controller *}}")
        else:
            lines.append(f"        Ann {{* BIST enable held at {hold['bist']} inside each engine, "
                         "as the engine's description gives *}")
        lines.append(f"        Ann {{* checked against {hold['sdc']} *}}")
        lines.append("    }")
    lines += ["}", "", "ScanStructures {"]

    for port in sorted(set(chains) | set(links)):
        if port in chains:
            chain = chains[port]
            cells = [element for element in chain["elements"] if element["kind"] == "flop"]
            clocks = sorted({element["clock"] for element in chain["elements"]})
            lines += [f'    ScanChain "chain_{port}" {{',
                      f"        ScanLength {len(cells)};",
                      f'        ScanIn "scan_in[{port}]";',
                      f'        ScanOut "{chain["scan_out"]}";',
                      f"        ScanInversion {int(chain['inverted'])};",
                      '        ScanEnable "scan_en";',
                      f"        ScanMasterClock {' '.join(quoted(clock) for clock in clocks)};"]
            position = 0
            for element in chain["elements"]:
                if element["kind"] == "flop":
                    position += 1
                    continue
                where = "ahead of the first cell" if not position else f"after cell {position}"
                if position == len(cells):
                    where += ", ahead of the scan output"
                lines.append(f"        Ann {{* lockup {element['instance']} {element['master']} "
                             f"clock {element['clock']} {where} *}}")
            lines.append("        ScanCells")
            for index, element in enumerate(cells):
                mark = "! " if element["inverted"] else ""
                lines.append(f"            {mark}{quoted(element['instance'])}{';' if index == len(cells) - 1 else ''}")
            lines.append("    }")
        else:
            link = links[port]
            engine = engine_chains[link["chain"]]
            inverted = link["in_inverted"] ^ engine["inverted"] ^ link["out_inverted"]
            clock = netlist.clock_of(link["instance"], engine["clock"])
            lines += [f'    ScanChain "chain_{port}" {{',
                      f"        ScanLength {engine['length']};",
                      f'        ScanIn "scan_in[{port}]";',
                      f'        ScanOut "scan_out[{port}]";',
                      f"        ScanInversion {int(inverted)};",
                      '        ScanEnable "scan_en";',
                      f"        ScanMasterClock {quoted(clock)};",
                      f"        Ann {{* engine {link['instance']} {engine['name']} *}}",
                      "    }"]
    lines += ["}", ""]

    temporary = Path(str(path) + ".new")
    temporary.write_text("\n".join(lines))
    temporary.replace(path)
    return flops, latches


# ============================================================
# Main
# ============================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of every cell and block in the netlist")
    parser.add_argument("--chains", required=True, help="the stitcher's chain order file of the level")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE", help="SDC written for a mode")
    parser.add_argument("--engine-description", help="the engine's scan description, at a level with engines")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.unlink(missing_ok=True)
    try:
        netlist = Netlist(args.netlist, read_lef_pins(args.lef))
        chains, links = trace_chains(netlist)
        counts = check_scan_enable(netlist)
        sdc_files = dict(item.split("=", 1) for item in args.sdc)
        modes, read, bist_flop = mode_holds(netlist, sdc_files, bool(links))

        engine_chains = {}
        if links:
            if not args.engine_description:
                raise TraceError(f"{args.netlist} has engine chains; give --engine-description")
            engine_chains = read_engine_description(args.engine_description)

            # Engine e's chain k is on port e * chains + k
            per_engine = len(engine_chains)
            groups = {}
            for port, link in sorted(links.items()):
                if link["chain"] not in engine_chains:
                    raise TraceError(f"scan_in[{port}] reaches {link['instance']} {link['pin']}, "
                                     f"which the engine's description does not list")
                if link["chain"] != port % per_engine:
                    raise TraceError(f"scan_in[{port}] reaches chain {link['chain']} of {link['instance']}, "
                                     f"not chain {port % per_engine}")
                groups.setdefault(port // per_engine, set()).add(link["instance"])
            engines = [instance for members in groups.values() for instance in members]
            if any(len(members) != 1 for members in groups.values()) or len(set(engines)) != len(engines):
                raise TraceError(f"the engine ports are not grouped {per_engine} to an engine: {groups}")

        differences, resized = compare_order(chains, links, args.chains)
        if differences:
            for line in differences[:20]:
                print(f"scan_description: {line}", file=sys.stderr)
            raise TraceError(f"{len(differences)} differences between the trace and {args.chains}")

        flops, latches = write_stil(out, netlist, args.chains, chains, links, engine_chains,
                                    modes, read, bist_flop, counts)
    except (OSError, KeyError, ValueError, TraceError) as error:
        print(f"scan_description: FAIL {error}", file=sys.stderr)
        return 1

    lengths = [sum(1 for element in chain["elements"] if element["kind"] == "flop") for chain in chains.values()]
    print(f"scan_description {netlist.design}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops "
          f"({flops} flops, {latches} lockup latches), {len(links)} engine chains, "
          f"same as {args.chains} ({resized} cells resized since stitching); written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
