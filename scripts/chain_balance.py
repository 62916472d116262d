#!/usr/bin/env python3
# ============================================================
# chain_balance.py  Scan chain count and balance per level
# ============================================================
"""Hold each level's scan chains to their count and to a spread around the mean.

The chain length is the number of scan flops on the chain, which is the
number of shift cycles a load takes. Lockup latches add no cycle and are
counted apart.
"""

import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^# Scan chains of (\S+) ")
CHAIN = re.compile(r"^chain (\d+) (\S+) (\S+) (\d+) (\d+)$")
ENTRY = re.compile(r"^(\d+) (\S+) (\S+) (\S+)$")
ENGINE_CHAIN = re.compile(r"^engine_chain (\d+) (\S+) (\d+)$")

# Scan flops are the SDF masters, lockup latches the DLL and DHL masters
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^DHL|^DLL")


class ChainFileError(Exception):
    pass


def read_chains(path):
    """Return the design name, the chains and the engine chain references."""
    design = None
    chains = []
    engine_chains = []
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        line = line.strip()
        if not line:
            continue
        if line.startswith("#"):
            match = HEADER.match(line)
            if match:
                design = match.group(1)
            continue
        match = CHAIN.match(line)
        if match:
            index, scan_in, scan_out, flops, latches = match.groups()
            current = {
                "index": int(index),
                "scan_in": scan_in,
                "scan_out": scan_out,
                "stated_flops": int(flops),
                "stated_latches": int(latches),
                "flops": 0,
                "latches": 0,
                "positions": 0,
                "line": number,
            }
            chains.append(current)
            continue
        match = ENGINE_CHAIN.match(line)
        if match:
            engine_chains.append(match.groups())
            continue
        match = ENTRY.match(line)
        if match and current is not None:
            position, instance, cell, clock = match.groups()
            current["positions"] += 1
            if int(position) != current["positions"]:
                raise ChainFileError(f"{path} line {number}: position {position}, "
                                     f"{current['positions']} expected")
            if SCAN_FLOP.match(cell):
                current["flops"] += 1
            elif LATCH.match(cell):
                current["latches"] += 1
            else:
                raise ChainFileError(f"{path} line {number}: {cell} is neither a scan flop nor a latch")
            continue
        raise ChainFileError(f"{path} line {number}: not understood: {line[:80]}")

    if design is None:
        raise ChainFileError(f"{path}: no header naming the design")
    for chain in chains:
        if (chain["flops"], chain["latches"]) != (chain["stated_flops"], chain["stated_latches"]):
            raise ChainFileError(
                f"{path} line {chain['line']}: chain {chain['index']} lists {chain['flops']} flops and "
                f"{chain['latches']} latches, its header {chain['stated_flops']} and {chain['stated_latches']}")
    return design, chains, engine_chains


def check_level(level, expected, path, tolerance):
    """Return the verdict line and the table of one level."""
    design, chains, engine_chains = read_chains(path)
    if design != level:
        raise ChainFileError(f"{path} holds the chains of {design}, not {level}")

    faults = []
    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(len(chains))):
        faults.append(f"chain indices {indices} are not 0 to {len(chains) - 1}")
    if len(chains) != expected:
        faults.append(f"{len(chains)} chains, {expected} expected")
    for port in ("scan_in", "scan_out"):
        names = [chain[port] for chain in chains]
        if len(set(names)) != len(names):
            faults.append(f"a {port} port serves two chains")
    if not chains:
        return f"chain_balance {level}: FAIL no chain in {path}", []

    lengths = [chain["flops"] for chain in chains]
    mean = sum(lengths) / len(lengths)
    if mean == 0:
        return f"chain_balance {level}: FAIL every chain is empty", []
    low = mean * (1 - tolerance / 100)
    high = mean * (1 + tolerance / 100)
    table = []
    worst = 0.0
    for chain in sorted(chains, key=lambda item: item["index"]):
        deviation = 100 * (chain["flops"] - mean) / mean
        worst = max(worst, abs(deviation))
        inside = low <= chain["flops"] <= high
        if not inside:
            faults.append(f"chain {chain['index']} has {chain['flops']} flops ({deviation:+.1f}%)")
        table.append(f"  {chain['index']:>5}  {chain['scan_in']:<13} {chain['scan_out']:<13} "
                     f"{chain['flops']:>6}  {chain['latches']:>7}  {deviation:>+8.2f}%  "
                     f"{'within' if inside else 'outside'}")
    if engine_chains:
        table.append(f"  The file also maps {len(engine_chains)} engine chains to top scan ports "
                     "(judged at the engine level).")

    verdict = "FAIL" if faults else "PASS"
    line = (f"chain_balance {level}: {verdict} {len(chains)} chains ({expected} required), "
            f"{sum(lengths)} flops, mean {mean:.1f}, range {min(lengths)} to {max(lengths)}, "
            f"largest deviation {worst:.2f}% (limit {tolerance:g}%, {low:.1f} to {high:.1f})")
    if faults:
        line += "; " + "; ".join(faults)
    return line, table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "CHAINS", "FILE"), help="level, required chain count, chains file")
    parser.add_argument("--tolerance", type=float, default=10.0, help="allowed deviation from the mean, in percent")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    failed = False
    for level, expected, path in arguments.level:
        try:
            line, table = check_level(level, int(expected), path, arguments.tolerance)
        except (OSError, ValueError, ChainFileError) as error:
            line, table = f"chain_balance {level}: FAIL cannot be read: {error}", []
        failed = failed or ": FAIL" in line
        lines.append(line)
        if table:
            lines.append(f"  {'chain':>5}  {'scan in':<13} {'scan out':<13} {'flops':>6}  {'latches':>7}  {'from mean':>9}")
            lines.extend(table)
        lines.append("")
    lines.append(f"chain_balance: {'FAIL' if failed else 'PASS'}")

    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
