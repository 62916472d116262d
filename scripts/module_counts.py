#!/usr/bin/env python3
# ============================================================
# module_counts.py  Cells and registers by unit of a top
# ============================================================
"""Count the cells, registers and cell area under each instance of a
synthesized top, or compare two such counts.

  module_counts.py count --netlist synth.v --top wdc_top --liberty L.. \
      [--macro M..] [--cells N --registers N] -o counts.tsv
  module_counts.py compare --base A.tsv --base-engines 6 --new B.tsv \
      --new-engines 8 [--base-flat F.tsv --new-flat G.tsv] -o table.txt
"""

import argparse
import collections
import gzip
import re
import sys

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][\w$]*"
    r"|\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+|.",
    re.S,
)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam"}
IDENTIFIER = re.compile(r"[A-Za-z_\\]")
CELL = re.compile(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
AREA = re.compile(r"\barea\s*:\s*([0-9.eE+-]+)")
FLIP_FLOP = re.compile(r"\bff\s*\(")


class CountError(Exception):
    pass


# ------------------------------------------------------------
# Liberty
# ------------------------------------------------------------
def read_liberty(path):
    """Area and register flag of every cell of one Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    starts = list(CELL.finditer(text))
    if not starts:
        raise CountError(f"{path}: no cell found")
    cells = {}
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        area = AREA.search(body)
        if not area:
            raise CountError(f"{path}: cell {match.group(1)} has no area")
        cells[match.group(1)] = (float(area.group(1)), bool(FLIP_FLOP.search(body)))
    return cells


# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------
def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word[0].isspace() or word.startswith(("//", "/*", "(*")):
            continue
        yield word


def statements(text):
    current = []
    for word in tokens(text):
        if word == "endmodule":
            if current:
                raise CountError("statement without ';' before endmodule: " + " ".join(current[:8]))
            yield [word]
        elif word == ";":
            yield current
            current = []
        else:
            current.append(word)
    if current:
        raise CountError("netlist ends inside a statement: " + " ".join(current[:8]))


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances of each module as (type, name) pairs."""
    with open(path) as handle:
        text = handle.read()
    modules = {}
    instances = None
    for words in statements(text):
        head = words[0] if words else ""
        if head == "module":
            instances = modules.setdefault(plain(words[1]), [])
        elif head == "endmodule":
            instances = None
        elif head in DECLARATIONS:
            continue
        else:
            if instances is None:
                raise CountError("statement outside a module: " + " ".join(words[:8]))
            position = 1
            if len(words) > 1 and words[1] == "#":
                depth = 0
                for position in range(2, len(words)):
                    depth += {"(": 1, ")": -1}.get(words[position], 0)
                    if depth == 0:
                        break
                position += 1
            shaped = (len(words) > position + 2 and IDENTIFIER.match(words[position])
                      and words[position + 1] == "(" and words[-1] == ")")
            if not IDENTIFIER.match(head) or not shaped:
                raise CountError("unparsed statement: " + " ".join(words[:8]))
            instances.append((plain(head), plain(words[position])))
    if not modules:
        raise CountError(f"{path}: no module")
    return modules


# ------------------------------------------------------------
# Count
# ------------------------------------------------------------
def unit_name(module):
    """Module of the text behind the variants that synthesis writes."""
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", module)


def count(arguments):
    cells = {}
    for path in arguments.liberty:
        cells.update(read_liberty(path))
    macros = {}
    for path in arguments.macro:
        macros.update(read_liberty(path))
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        raise CountError(f"top {arguments.top} not in {arguments.netlist}")

    totals = {}

    def total(module, trail=()):
        if module in totals:
            return totals[module]
        if module in trail:
            raise CountError("module instantiates itself: " + module)
        figures = [0, 0, 0.0]
        for kind, name in modules[module]:
            if kind in modules:
                inner = total(kind, trail + (module,))
                figures = [a + b for a, b in zip(figures, inner)]
            elif kind in cells:
                area, register = cells[kind]
                figures[0] += 1
                figures[1] += register
                figures[2] += area
            elif kind in macros:
                raise CountError(f"macro {name} ({kind}) below the top, in {module}")
            else:
                raise CountError(f"cell {name} in {module} has an unknown type {kind}")
        totals[module] = figures
        return figures

    rows = []
    own = [0, 0, 0.0]
    for kind, name in modules[arguments.top]:
        if kind in modules:
            rows.append(["unit", name, unit_name(kind)] + total(kind))
        elif kind in cells:
            area, register = cells[kind]
            own = [own[0] + 1, own[1] + register, own[2] + area]
        elif kind in macros:
            rows.append(["macro", name, kind, 1, 0, macros[kind][0]])
        else:
            raise CountError(f"cell {name} in the top has an unknown type {kind}")
    rows.append(["top", "-", arguments.top] + own)

    # Synthesis counts the macros among its cells
    all_cells = sum(row[3] for row in rows)
    all_registers = sum(row[4] for row in rows)
    if arguments.cells is not None and all_cells != arguments.cells:
        raise CountError(f"{all_cells} cells counted, synthesis reported {arguments.cells}")
    if arguments.registers is not None and all_registers != arguments.registers:
        raise CountError(f"{all_registers} registers counted, synthesis reported {arguments.registers}")

    with open(arguments.output, "w") as handle:
        handle.write("kind\tinstance\tmodule\tcells\tregisters\tarea\n")
        for kind, name, module, cell_count, registers, area in rows:
            handle.write(f"{kind}\t{name}\t{module}\t{cell_count}\t{registers}\t{area:.3f}\n")
    standard = [row for row in rows if row[0] != "macro"]
    print(f"{arguments.top}: {sum(row[3] for row in standard)} standard cells, "
          f"{sum(row[4] for row in standard)} registers, {sum(row[5] for row in standard):.1f} um2, "
          f"{len(rows) - len(standard)} macros")


# ------------------------------------------------------------
# Compare
# ------------------------------------------------------------
def read_counts(path):
    """Standard-cell figures of each unit, summed over its instances."""
    units = collections.OrderedDict()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["kind", "instance", "module", "cells", "registers", "area"]:
            raise CountError(f"{path}: not a count file")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] not in ("unit", "top", "macro"):
                raise CountError(f"{path}:{number}: unparsed line")
            if fields[0] == "macro":
                continue
            name = "top logic" if fields[0] == "top" else fields[2]
            figures = units.setdefault(name, [0, 0, 0, 0.0])
            figures[0] += 1
            figures[1] += int(fields[3])
            figures[2] += int(fields[4])
            figures[3] += float(fields[5])
    return units


def sums(units):
    return [sum(figures[index] for figures in units.values()) for index in (1, 2, 3)]


def compare(arguments):
    base = read_counts(arguments.base)
    new = read_counts(arguments.new)
    added = arguments.new_engines - arguments.base_engines
    if added <= 0:
        raise CountError("the new top must have more engines")
    missing = set(base) ^ set(new)
    if missing:
        raise CountError("units in one top only: " + ", ".join(sorted(missing)))

    header = ("Unit", "Inst.", "Cells old", "Cells new", "Per engine",
              "Regs old", "Regs new", "Per engine", "Area old", "Area new")
    lines = []

    def row(name, instances, old, now):
        share_cells = (now[0] - old[0]) / added
        share_registers = (now[1] - old[1]) / added
        lines.append((name, instances, f"{old[0]:,}", f"{now[0]:,}", f"{share_cells:+,.1f}",
                      f"{old[1]:,}", f"{now[1]:,}", f"{share_registers:+,.1f}",
                      f"{old[2]:,.1f}", f"{now[2]:,.1f}"))

    order = sorted(new, key=lambda name: (name == "top logic", -(new[name][1] - base[name][1]), name))
    for name in order:
        count_text = str(new[name][0]) if new[name][0] == base[name][0] else f"{base[name][0]}/{new[name][0]}"
        row(name, count_text, base[name][1:], new[name][1:])
    row("kept hierarchy", "", sums(base), sums(new))
    if arguments.base_flat and arguments.new_flat:
        flat_base = sums(read_counts(arguments.base_flat))
        flat_new = sums(read_counts(arguments.new_flat))
        row("flat", "", flat_base, flat_new)
        row("kept minus flat", "", [a - b for a, b in zip(sums(base), flat_base)],
            [a - b for a, b in zip(sums(new), flat_new)])

    widths = [max(len(str(item[column])) for item in lines + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    with open(arguments.output, "w") as handle:
        handle.write(f"{arguments.base_engines} engines (old) against {arguments.new_engines} engines (new), "
                     f"standard cells only, area in um2\n\n{rule}\n")
        for item in [header, None] + lines:
            if item is None:
                handle.write(rule + "\n")
                continue
            handle.write("  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                                   for column, (value, width) in enumerate(zip(item, widths))).rstrip() + "\n")
        handle.write(rule + "\n")


# ------------------------------------------------------------
# Command line
# ------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    counting = commands.add_parser("count")
    counting.add_argument("--netlist", required=True)
    counting.add_argument("--top", required=True)
    counting.add_argument("--liberty", nargs="+", required=True)
    counting.add_argument("--macro", nargs="*", default=[])
    counting.add_argument("--cells", type=int)
    counting.add_argument("--registers", type=int)
    counting.add_argument("-o", "--output", required=True)

    comparing = commands.add_parser("compare")
    comparing.add_argument("--base", required=True)
    comparing.add_argument("--base-engines", type=int, required=True)
    comparing.add_argument("--new", required=True)
    comparing.add_argument("--new-engines", type=int, required=True)
    comparing.add_argument("--base-flat")
    comparing.add_argument("--new-flat")
    comparing.add_argument("-o", "--output", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "count":
            count(arguments)
        else:
            compare(arguments)
    except (CountError, OSError) as error:
        sys.exit(f"module_counts: {error}")


if __name__ == "__main__":
    main()
