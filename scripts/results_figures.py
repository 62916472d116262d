#!/usr/bin/env python3
# ============================================================
# results_figures.py  Figures of the results datasheet, table by table
# ============================================================

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture", "mbist")
LEVELS = ("wdc_engine", "wdc_top")

# The three checks of each mode in the timing tables: (label, corner, side)
TIMING_CHECKS = (("setup SS", "SS", "max"), ("hold SS", "SS", "min"), ("hold FF", "FF", "min"))

# Port groups at each level: (name, mode, input patterns, output patterns)
PORT_GROUPS = {
    "wdc_top": (
        ("request", "func", ["req*_valid", "req*_tile*"], ["req*_ready"]),
        ("return", "func", ["ret*_ready"], ["ret*_valid", "ret*_data*", "ret*_last", "ret*_err"]),
        ("axi", "func", ["m_axi_arready", "m_axi_r*"], ["m_axi_ar*", "m_axi_rready"]),
        ("ahb", "func", ["s_ahb_*"], ["s_ahb_hreadyout", "s_ahb_hrdata*", "s_ahb_hresp"]),
        ("jtag", "func", ["tms", "tdi"], ["tdo"]),
        ("scan", "func", ["scan_in*"], ["scan_out*"]),
        ("scan", "shift", ["scan_in*"], ["scan_out*"]),
        ("resets", "shift", ["rst_n", "hresetn"], []),
    ),
    "wdc_engine": (
        ("reset", "func", ["rst_n"], []),
        ("dispatch, release", "func", ["dsp_*", "rel_beat*"], []),
        ("fetch", "func", ["fch_ar_pop", "fch_r_*"], ["fch_ar_valid", "fch_ar_addr*", "fch_ar_len*", "sts_credit"]),
        ("return, slot state", "func", [], ["ret_*", "sts_done*", "sts_idle"]),
        ("configuration", "func", ["cfg_*"], []),
        ("bist", "func", ["bist_start"], ["bist_done", "bist_fail*"]),
        ("scan", "func", ["scan_in*"], ["scan_out*"]),
        ("scan", "shift", ["scan_in*"], ["scan_out*"]),
    ),
}

SRAM_PIN = re.compile(r"\.u_macro/")
MACROS = ("fine index", "reorder buffer", "input buffer 0", "input buffer 1")


class FigureError(Exception):
    pass


def need(condition, text):
    if not condition:
        raise FigureError(text)


def read_text(path):
    need(Path(path).is_file(), f"{path}: missing")
    return Path(path).read_text()


def ps(value_ns):
    return f"{1000 * value_ns:+.1f}"


# ============================================================
# Sign-off results of one level
# ============================================================
class Level:

    def __init__(self, name, folder):
        self.name = name
        self.folder = Path(folder)
        try:
            self.report = json.loads(read_text(self.folder / "report.json"))
        except json.JSONDecodeError as error:
            raise FigureError(f"{self.folder / 'report.json'}: {error}")
        need(self.report.get("name") == name, f"{self.folder / 'report.json'}: not a report of {name}")
        self.sessions = {}

    def figure(self, key):
        figures = self.report.get("figures", {})
        need(key in figures, f"{self.folder / 'report.json'}: no figure {key}")
        return figures[key]

    def item(self, check, item):
        checks = self.report.get("checks", {})
        need(check in checks, f"{self.folder / 'report.json'}: no check {check}")
        for entry in checks[check]["items"]:
            if entry["name"] == item:
                return entry["text"]
        raise FigureError(f"{self.folder / 'report.json'}: check {check} has no item {item}")

    def notes(self, check):
        checks = self.report.get("checks", {})
        need(check in checks, f"{self.folder / 'report.json'}: no check {check}")
        return checks[check]["notes"]

    # The facts of one timing session: endpoint slacks, SDC lines and ports
    def session(self, mode, corner):
        if (mode, corner) in self.sessions:
            return self.sessions[(mode, corner)]
        path = self.folder / "timing" / mode / corner / "sta.tsv"
        facts = {"max": [], "min": [], "worst": {}, "sdc": [], "ports": {}}
        for line in read_text(path).splitlines():
            fields = line.split("\t")
            if fields[0] == "slack" and len(fields) >= 7:
                facts[fields[1]].append((float(fields[4]), fields[6], fields[5]))
            elif fields[0] == "worst":
                facts["worst"][fields[1]] = float(fields[2])
            elif fields[0] == "sdc":
                facts["sdc"].append(fields[1:])
            elif fields[0] == "port":
                facts["ports"][fields[1]] = fields[2]
        for side in ("max", "min"):
            need(facts[side], f"{path}: no {side} slack")
            need(side in facts["worst"], f"{path}: no worst {side} slack")
            figure = self.figure(f"{'setup' if side == 'max' else 'hold'}_slack_{mode}_{corner}_ns")
            need(abs(facts["worst"][side] - figure) < 1e-6,
                 f"{path}: worst {side} {facts['worst'][side]} against {figure} in the report, not the same run")
        self.sessions[(mode, corner)] = facts
        return facts

    def summary(self, mode, corner, side):
        slacks = self.session(mode, corner)[side]
        worst = min(slacks)
        failing = [slack for slack, _, _ in slacks if slack < 0]
        return worst, sum(failing), len(failing)


def path_text(start, end):
    text = f"{start} to {end}"
    if SRAM_PIN.search(start) or SRAM_PIN.search(end):
        text += " (SRAM, estimate)"
    return text


def conditions(level):
    print(f"{level.name}:")
    for mode in ("func", "shift"):
        for fields in level.session(mode, "SS")["sdc"]:
            if fields[0] == "create_clock":
                print(f"  clock {fields[2]:5} period {float(fields[4]):g} ns in {mode}")
    sdc = level.session("func", "SS")["sdc"]
    for fields in sdc:
        if fields[0] == "set_clock_uncertainty":
            print(f"  uncertainty {fields[3]:5} {fields[1][1:]:5} {1000 * float(fields[2]):.0f} ps")
    for fields in sdc:
        if fields[0] == "set_timing_derate":
            objects = fields[-1] if fields[-1].startswith("lib_cells:") else "cells and nets"
            values = [value for value in fields[1:] if re.match(r"^\d", value)]
            flags = " ".join(value for value in fields[1:] if value.startswith("-"))
            print(f"  derate {flags:22} {values[0]:9} {objects}")
    for note in level.notes("slack"):
        print(f"  note: {note}")


def timing_table(level):
    print(f"{level.name}:")
    for mode in MODES:
        for label, corner, side in TIMING_CHECKS:
            worst, total, failing = level.summary(mode, corner, side)
            print(f"  {mode:8} {label:9} WNS {ps(worst[0]):>8} ps  TNS {1000 * total:8.1f} ps  "
                  f"{failing:5} failing  {path_text(worst[1], worst[2])}")


# ============================================================
# Flat timing of the hierarchy
# ============================================================
FLAT_LINE = re.compile(r"^flat_timing (\w+) (\w+): (PASS|FAIL) setup WNS ([-+][\d.]+) ps TNS ([-+]?[\d.]+) ps "
                       r"\((\d+) endpoints\), hold WNS ([-+][\d.]+) ps TNS ([-+]?[\d.]+) ps \((\d+) endpoints\)$")


def flat_paths(path):
    blocks = []
    block = {}
    for line in read_text(path).splitlines():
        match = re.match(r"^(Startpoint|Endpoint): (\S+)", line)
        if match:
            if match.group(1) == "Startpoint":
                block = {"start": match.group(2)}
            else:
                block["end"] = match.group(2)
            continue
        match = re.match(r"^Path Type: (max|min)", line)
        if match:
            block["side"] = match.group(1)
            continue
        match = re.match(r"^\s+([-\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match and "side" in block:
            block["slack"] = float(match.group(1))
            blocks.append(block)
            block = {}
    return blocks


def flat_table(reports):
    sessions = {}
    for report in reports:
        for line in read_text(report).splitlines():
            match = FLAT_LINE.match(line)
            if match:
                sessions[(match.group(1), match.group(2))] = (Path(report), match.groups())
            elif line.startswith("flat_timing ") and not line.startswith("flat_timing:"):
                raise FigureError(f"{report}: line not understood: {line}")
    print("flat:")
    for mode in MODES:
        for label, corner, side in TIMING_CHECKS:
            need((mode, corner) in sessions, f"flat timing: no session {mode} {corner} in {', '.join(reports)}")
            report, fields = sessions[(mode, corner)]
            worst, total, failing = (fields[3:6] if side == "max" else fields[6:9])
            detail = report.parent / report.stem / f"{mode}_{corner}.paths"
            blocks = [block for block in flat_paths(detail) if block["side"] == side]
            need(blocks, f"{detail}: no {side} path")
            path = min(blocks, key=lambda block: block["slack"])
            need(abs(path["slack"] - float(worst)) < 0.051,
                 f"{detail}: worst {side} path {path['slack']} ps against {worst} ps in {report}")
            print(f"  {mode:8} {label:9} WNS {worst:>8} ps  TNS {float(total):8.1f} ps  "
                  f"{int(failing):5} failing  {path_text(path['start'], path['end'])}")
    session_report = next(iter(sessions.values()))[0]
    detail = read_text(session_report.parent / session_report.stem / "func_SS.rpt")
    match = re.search(r"^Derates\s+(.+)$", detail, re.MULTILINE)
    need(match, f"{session_report.parent / session_report.stem / 'func_SS.rpt'}: no derates line")
    print(f"  derates: {match.group(1)}")


# ============================================================
# Port budgets and clock arrival
# ============================================================
def matches(name, patterns):
    base = re.sub(r"\[\d+\]$", "", name)
    return any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base, pattern) for pattern in patterns)


def budgets(facts, command, ports):
    values = set()
    for fields in facts["sdc"]:
        if fields[0] == command and "-min" not in fields and fields[-1].startswith("ports:"):
            if fields[-1][len("ports:"):] in ports:
                values.add(float(fields[1]))
    return "/".join(f"{value:g}" for value in sorted(values)) if values else "none"


def port_table(level):
    print(f"{level.name}:")
    for name, mode, inputs, outputs in PORT_GROUPS[level.name]:
        setup = level.session(mode, "SS")
        hold = level.session(mode, "FF")
        ports = setup["ports"]
        inside = {port for port, direction in ports.items() if direction == "input" and matches(port, inputs)}
        outside = {port for port, direction in ports.items() if direction == "output" and matches(port, outputs)}
        need(inside or outside, f"{level.name}: no port of group {name}")
        slacks = []
        for facts, side in ((setup, "max"), (hold, "min")):
            found = [slack for slack, start, end in facts[side] if start in inside or end in outside]
            slacks.append(ps(min(found)) if found else "none")
        budget_in = budgets(setup, "set_input_delay", inside)
        budget_out = budgets(setup, "set_output_delay", outside)
        print(f"  {name:18} {mode:6} {len(inside):4} in {len(outside):4} out  "
              f"budget in {budget_in:>5} ns out {budget_out:>5} ns  "
              f"setup SS {slacks[0]:>8} ps  hold FF {slacks[1]:>8} ps")


def arrival_table(level, clocks):
    print(f"{level.name}:")
    for clock in clocks:
        arrivals = [f"{1000 * level.figure(f'clock_arrival_{clock}_func_{corner}_ns'):6.1f}"
                    for corner in ("SS", "TT", "FF")]
        text = level.item("clocks", f"port_skew/func/SS/{clock}")
        match = re.match(r"^([\d.e-]+) ns .*; (\d+) of (\d+) port registers over$", text)
        need(match, f"{level.name}: port_skew/func/SS/{clock} not understood: {text}")
        print(f"  {clock:5} mean arrival SS {arrivals[0]} TT {arrivals[1]} FF {arrivals[2]} ps  "
              f"largest deviation {1000 * float(match.group(1)):5.1f} ps over {match.group(3)} port registers")


# ============================================================
# Power and static drop
# ============================================================
def power_table(levels):
    print(f"  workload: {levels[-1].figure('bench_weights_per_cycle'):.2f} weights per cycle")
    for level in levels:
        total = level.figure("power_mw")
        macros = level.figure("macro_power_mw")
        clock = level.figure("clock_power_mw")
        run = level.item("power", "total")
        print(f"  {level.name:11} {total:7.2f} mW  macros {macros:7.2f} mW  rest {total - macros:6.2f} mW  "
              f"clock network {clock:5.2f} mW  ({run})")
        for note in level.notes("power"):
            print(f"    note: {note}")


def drop_table(levels):
    sums = {}
    for level in levels:
        for rail in ("VDD", "VSS"):
            text = level.item("ir", f"drop/{rail}")
            match = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$", text)
            need(match, f"{level.name}: drop/{rail} not understood: {text}")
            drop = float(match.group(1))
            sums[rail] = sums.get(rail, 0.0) + drop
            print(f"  {level.name:11} {rail}  {drop:6.3f} %  {float(match.group(3)):5.2f} mV  "
                  f"limit {match.group(2)} %  at {match.group(4)}")
        for note in level.notes("ir"):
            print(f"    note: {note}")
    for rail in ("VDD", "VSS"):
        print(f"  sum         {rail}  {sums[rail]:6.3f} %  at 1.25 times full load {1.25 * sums[rail]:6.3f} %")


# ============================================================
# Scan chains and memory BIST of the netlist checks
# ============================================================
def sim_report(folder, check):
    text = read_text(Path(folder) / f"{check}.rpt")
    first = text.splitlines()[0] if text else ""
    need(first.startswith(("PASS ", "FAIL ")), f"{folder}/{check}.rpt: no verdict line")
    inputs = re.findall(r"^input\s+\S+\s+(\S+)$", text, re.MULTILINE)
    return first.split()[0], inputs, text


def sim_figure(check, text, key):
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", text, re.MULTILINE))
    need(key in figures, f"{check}: no figure {key}")
    return int(figures[key])


# A failure demonstration passes when its check failed on the broken input.
def fault_demonstrations(sim, checks, key, unit):
    for check in checks:
        verdict, _, text = sim_report(sim, check)
        print(f"  {check}: {verdict}, {sim_figure(check, text, key)} {unit} failing")


def chain_lengths(checks):
    text = read_text(Path(checks) / "layout" / "chain_balance.rpt")
    levels = {}
    level = None
    for line in text.splitlines():
        match = re.match(r"^chain_balance (\w+): (PASS|FAIL) ", line)
        if match:
            level = levels.setdefault(match.group(1), {"verdict": match.group(2), "chains": []})
            continue
        match = re.match(r"^\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+(\d+)\s+", line)
        if match and level is not None:
            level["chains"].append(tuple(int(value) for value in match.groups()))
    for name in LEVELS:
        need(name in levels and levels[name]["chains"], f"{checks}/layout/chain_balance.rpt: no chains of {name}")
    return levels


def shift_results(text, report):
    results = {}
    for match in re.finditer(r"^SCAN chain (\d+) (\S+): (.+)$", text, re.MULTILINE):
        index = int(match.group(1))
        passed = re.match(r"^(\d+) shifts, (inverted|true), as expected$", match.group(3))
        if passed:
            results.setdefault(index, (match.group(2), int(passed.group(1)), passed.group(2), "pass"))
        else:
            results[index] = (match.group(2), 0, "none", "FAIL")
    need(results, f"{report}: no chain result")
    return results


def chain_result(results, index, flops, report):
    need(index in results, f"{report}: no result for chain {index}")
    _, shifts, polarity, verdict = results[index]
    if verdict == "pass" and shifts != flops:
        verdict = "FAIL"
    return polarity, verdict


def scan_table(checks):
    lengths = chain_lengths(checks)
    sim = Path(checks) / "sim"
    engine_verdict, engine_inputs, engine_text = sim_report(sim, "scan-shift-wdc_engine")
    top_verdict, top_inputs, top_text = sim_report(sim, "scan-shift-wdc_top")
    engine_results = shift_results(engine_text, "scan-shift-wdc_engine")
    top_results = shift_results(top_text, "scan-shift-wdc_top")
    engine_count = len({name.split(".")[0] for name, _, _, _ in top_results.values() if name.startswith("g_engine[")})
    need(engine_count, "scan-shift-wdc_top: no engine chain")
    print(f"  netlists: engine check {' '.join(engine_inputs)} ({engine_verdict}); "
          f"top check {' '.join(top_inputs)} ({top_verdict})")
    engine_chains = len(lengths["wdc_engine"]["chains"])
    for index, _, _, flops, latches in lengths["wdc_engine"]["chains"]:
        ports = [engine_chains * engine + index for engine in range(engine_count)]
        polarity, alone = chain_result(engine_results, index, flops, "scan-shift-wdc_engine")
        copies = [chain_result(top_results, port, flops, "scan-shift-wdc_top")[1] for port in ports]
        print(f"  engine chain {index}  ports {', '.join(map(str, ports))}  {flops} flops  latches {latches}  "
              f"{polarity}  engine netlist {alone}  top netlist {copies.count('pass')} of {engine_count} pass")
    for index, port, _, flops, latches in lengths["wdc_top"]["chains"]:
        polarity, verdict = chain_result(top_results, port, flops, "scan-shift-wdc_top")
        print(f"  top chain {index}     port {port}  {flops} flops  latches {latches}  "
              f"{polarity}  top netlist {verdict}")
    print(f"  shift cycles simulated: {sim_figure('scan-shift-wdc_top', top_text, 'scan_shift_cycles')}")
    fault_demonstrations(sim, ("scan-shift-wdc_engine-fault", "scan-shift-wdc_top-fault"),
                         "scan_chains_failed", "chains")


def bist_table(checks):
    sim = Path(checks) / "sim"
    verdict, inputs, text = sim_report(sim, "bist-netlist")
    log = read_text(sim / "bist-netlist" / "sim.log")
    results = {}
    for match in re.finditer(r"^BIST engine (\d+) macro (\d+): (\S+)$", log, re.MULTILINE):
        results[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    macros = sim_figure("bist-netlist", text, "bist_macros")
    need(len(results) == macros, f"bist-netlist: {len(results)} macro results for {macros} macros")
    print(f"  netlists: {' '.join(inputs)} ({verdict}), "
          f"done {sim_figure('bist-netlist', text, 'bist_done_seen_ns')} ns after the start")
    for engine in sorted({engine for engine, _ in results}):
        row = "  ".join(f"{MACROS[macro]} {results[(engine, macro)]}" for macro in range(len(MACROS)))
        print(f"  engine {engine}  {row}")
    fault_demonstrations(sim, ("bist-netlist-fault", "bist-netlist-fault-all"), "bist_macros_failed", "macros")


# ============================================================
# Tables in the datasheet's order
# ============================================================
def main():
    parser = argparse.ArgumentParser(description="Print the figures of the results datasheet, table by table.")
    parser.add_argument("--engine", required=True, help="sign-off output folder of wdc_engine")
    parser.add_argument("--top", required=True, help="sign-off output folder of wdc_top")
    parser.add_argument("--checks", required=True, help="folder of the own checks, with layout/ and sim/")
    parser.add_argument("--flat", action="append", help="flat timing report (default CHECKS/layout/flat_timing.rpt)")
    args = parser.parse_args()
    flat = args.flat or [str(Path(args.checks) / "layout" / "flat_timing.rpt")]

    try:
        engine = Level("wdc_engine", args.engine)
        top = Level("wdc_top", args.top)
        for level in (engine, top):
            print(f"run {level.name}: {level.folder / 'report.json'}, verdict {level.report.get('verdict')}")

        print("\n1 Timing, conditions")
        conditions(engine)
        conditions(top)
        print("\n1 Timing, sign-off of each level")
        timing_table(engine)
        timing_table(top)
        print("\n1 Timing, flat hierarchy")
        flat_table(flat)

        print("\n2 Port budgets, worst slack at the ports")
        port_table(top)
        port_table(engine)
        print("\n2 Port budgets, clock arrival at the port registers")
        arrival_table(top, ("clk", "hclk", "tck"))
        arrival_table(engine, ("clk",))

        print("\n3 Power of the workload run")
        power_table((engine, top))
        print("\n3 Static drop at full load")
        drop_table((engine, top))

        print("\n4 Scan chains")
        scan_table(args.checks)

        print("\n5 Memory BIST")
        bist_table(args.checks)
    except (FigureError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"results_figures: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
