#!/usr/bin/env python3
# ============================================================
# eco_cones.py  Fan-in cones of a functional ECO
# ============================================================
"""Finds the registers that a functional change adds or changes and writes
their fan-in cones, from the resynthesized netlist, as a Tcl list that the
ECO stage builds into the routed database."""

import argparse
import fnmatch
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
CLOCK_PINS = {"CLK"}


def fail(message):
    sys.exit(f"eco_cones: {message}")


# ------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------
def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [identifier(part) for part in text[1:-1].split(",")]
    if text == "":
        return []
    return [identifier(text)]


def read_netlist(path):
    """Cells as {name: (master, {pin: [net, ...]})} and input ports"""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^module\b(.*?)^endmodule", text, flags=re.S | re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, expected one flat module")
    body = modules[0]

    inputs = set()
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", body, flags=re.M):
        for name in names.split(","):
            name = identifier(name)
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{bit}]")
            else:
                inputs.add(name)

    cells = {}
    pattern = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", flags=re.S)
    statements = re.split(r";\s*\n", body)
    for statement in statements[1:]:
        statement = statement.strip()
        keyword = statement.split()[0] if statement else ""
        if keyword == "assign":
            fail(f"{path} has an assign statement, which this reader does not take: {statement[:60]}")
        if keyword in ("", "input", "output", "wire", "inout"):
            continue
        match = pattern.match(statement)
        if not match:
            fail(f"{path}: cannot read the statement '{statement[:80]}'")
        master, name, connections = match.groups()
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = split_nets(nets)
        cells[identifier(name)] = (master, pins)
    return cells, inputs


def read_lef_outputs(path):
    """Output pins of a hardened block, by bus name and bit"""
    outputs = set()
    current = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            current = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and current:
            if words[1] == "OUTPUT":
                outputs.add(current)
            current = None
    if not outputs:
        fail(f"{path} gives no output pin")
    return outputs


def instance_names(path):
    """Instance names of a layout netlist, without escapes"""
    names = set()
    for match in re.finditer(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", open(path).read(), flags=re.M):
        names.add(identifier(match.group(1)))
    if not names:
        fail(f"{path} holds no instance")
    return names


def base_name(name):
    """A register's name without the suffix that synthesis gives its kind"""
    return name.split("$", 1)[0]


# ------------------------------------------------------------
# Cones
# ------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the resynthesized netlist")
    parser.add_argument("--layout-netlist", required=True, help="netlist of the routed database")
    parser.add_argument("--changed", required=True, help="globs of the new registers and of released registers whose logic changes")
    parser.add_argument("--block-lef", action="append", default=[], help="MASTER=LEF of a hardened block")
    parser.add_argument("--no-new-registers", action="store_true",
                        help="fail when the resynthesized netlist has a register that the layout lacks")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, inputs = read_netlist(args.netlist)
    released = {base_name(name): name for name in instance_names(args.layout_netlist)}
    block_outputs = {}
    for item in args.block_lef:
        master, path = item.split("=", 1)
        block_outputs[master] = read_lef_outputs(path)

    changed_globs = [line.split("#")[0].strip() for line in open(args.changed)]
    changed_globs = [glob for glob in changed_globs if glob]
    if not changed_globs:
        fail(f"{args.changed} names no register")

    # Drivers of every net
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if master in block_outputs:
                bus = [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))] if len(nets) > 1 else [pin]
                for bit_name, net in zip(bus, nets):
                    if bit_name in block_outputs[master] or pin in block_outputs[master]:
                        drivers[net] = (name, bit_name)
            elif pin in CELL_OUTPUTS:
                for net in nets:
                    drivers[net] = (name, pin)

    registers = [name for name, (master, _) in cells.items() if REGISTER.match(master) and not master.startswith("ICG")]
    new_registers = sorted(name for name in registers if base_name(name) not in released)
    changed = set()
    for glob in changed_globs:
        matched = [name for name in registers if fnmatch.fnmatchcase(name, glob)]
        if not matched:
            fail(f"the register pattern '{glob}' matches no register of the resynthesized netlist")
        changed.update(name for name in matched if base_name(name) in released)
    changed = sorted(changed - set(new_registers))
    if args.no_new_registers and new_registers:
        fail(f"{len(new_registers)} registers are not in the layout, such as {new_registers[0]}")

    # Reference to the routed database's net that a boundary net stands for
    def reference(net):
        if net in inputs:
            return f"port {net}"
        if net not in drivers:
            fail(f"net {net} has no driver")
        cell, pin = drivers[net]
        master = cells[cell][0]
        if master in block_outputs or REGISTER.match(master):
            if cell in new_registers:
                return f"new {net}"
            return f"pin {released.get(base_name(cell), cell)} {pin}"
        return None

    # Walk back from the inputs of every new and changed register
    copied = []
    seen = set()
    net_refs = {}

    def visit(net):
        if net in net_refs:
            return
        boundary = reference(net)
        if boundary is not None:
            net_refs[net] = boundary
            return
        net_refs[net] = f"new {net}"
        cell, _ = drivers[net]
        if cell in seen:
            return
        seen.add(cell)
        master, pins = cells[cell]
        for pin, nets in pins.items():
            if pin in CELL_OUTPUTS:
                continue
            for input_net in nets:
                visit(input_net)
        copied.append(cell)

    for register in new_registers + changed:
        master, pins = cells[register]
        for pin, nets in pins.items():
            if pin in CELL_OUTPUTS or pin in CLOCK_PINS:
                continue
            for net in nets:
                visit(net)
    for register in new_registers:
        for net in cells[register][1].get("QN", []) + cells[register][1].get("Q", []):
            net_refs[net] = f"new {net}"

    def connections(cell, skip_clock, inputs_only=False):
        master, pins = cells[cell]
        items = []
        for pin, nets in sorted(pins.items()):
            if skip_clock and pin in CLOCK_PINS:
                continue
            if inputs_only and pin in CELL_OUTPUTS:
                continue
            if len(nets) != 1:
                fail(f"{cell} pin {pin} has {len(nets)} nets")
            net = nets[0]
            if net not in net_refs:
                if pin in CELL_OUTPUTS:
                    net_refs[net] = f"new {net}"
                else:
                    fail(f"{cell} pin {pin}: net {net} was not resolved")
            items.append(f"{pin} {{{net_refs[net]}}}")
        return " ".join(items)

    with open(args.out, "w") as out:
        out.write("# Fan-in cones of the functional change, written by scripts/eco_cones.py\n")
        out.write(f"# {len(new_registers)} new registers, {len(changed)} changed registers, {len(copied)} cone cells\n")
        out.write("set eco_new_registers {\n")
        for register in new_registers:
            out.write(f"    {{{{{register}}} {cells[register][0]} {{{connections(register, True)}}}}}\n")
        out.write("}\n")
        out.write("set eco_changed_registers {\n")
        for register in changed:
            out.write(f"    {{{{{released[base_name(register)]}}} {{{connections(register, True, True)}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for cell in copied:
            out.write(f"    {{{{{cell}}} {cells[cell][0]} {{{connections(cell, False)}}}}}\n")
        out.write("}\n")
    print(f"eco_cones: {len(new_registers)} new registers, {len(changed)} changed registers, "
          f"{len(copied)} cone cells")


if __name__ == "__main__":
    main()
