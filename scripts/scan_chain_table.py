#!/usr/bin/env python3
# ============================================================
# scan_chain_table.py  Expected shift length of every scan port
# ============================================================
"""Read the chain order files that scan stitching writes and give, for
every scan port of a level, the number of shift cycles from scan_in to
scan_out and whether the data arrives inverted.

Each SDFH flop takes one cycle and inverts, since it shifts its QN on.
A lockup latch passes its input in the low phase of the clock before
the next flop's edge, so it adds neither a cycle nor an inversion. A
line that does not parse, a count that disagrees with its chain header
or a cell of another kind stops the script.
"""

import argparse
import re
import sys

CHAIN = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) (\d+)$")
MEMBER = re.compile(r"^(\d+) (\S+) (\S+) (\S+)$")
ENGINE_CHAIN = re.compile(r"^engine_chain (\d+) (\S+) (\d+)$")


def fail(path, number, message):
    sys.exit(f"{path}:{number}: {message}")


def read_chains(path):
    chains = {}
    engine_chains = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue

            match = CHAIN.match(line)
            if match:
                index, port_in, port_out, flops, latches = map(int, match.groups())
                if port_in != port_out:
                    fail(path, number, f"chain {index} starts at port {port_in} and ends at {port_out}")
                if port_in in chains:
                    fail(path, number, f"port {port_in} holds two chains")
                current = {"index": index, "port": port_in, "flops": flops, "latches": latches,
                           "seen_flops": 0, "seen_latches": 0, "last": 0, "line": number}
                chains[port_in] = current
                continue

            match = MEMBER.match(line)
            if match and current is not None:
                position, instance, cell, clock = match.groups()
                if int(position) != current["last"] + 1:
                    fail(path, number, f"position {position} follows {current['last']}")
                current["last"] = int(position)
                if cell.startswith("SDFH"):
                    current["seen_flops"] += 1
                elif cell.startswith("DLL"):
                    current["seen_latches"] += 1
                else:
                    fail(path, number, f"{instance}: cell {cell} has no known shift behaviour")
                continue

            match = ENGINE_CHAIN.match(line)
            if match:
                port, instance, chain = match.groups()
                engine_chains.append((int(port), instance, int(chain), number))
                current = None
                continue

            fail(path, number, f"line not understood: {line}")

    for chain in chains.values():
        if (chain["seen_flops"], chain["seen_latches"]) != (chain["flops"], chain["latches"]):
            fail(path, chain["line"],
                 f"chain {chain['index']} lists {chain['seen_flops']} flops and {chain['seen_latches']} "
                 f"latches, its header {chain['flops']} and {chain['latches']}")
    if not chains:
        sys.exit(f"{path}: no chain found")
    return chains, engine_chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="the level's scan_chains.txt")
    parser.add_argument("--engine-chains", help="the engine's scan_chains.txt, for a top with engine chains")
    parser.add_argument("--ports", type=int, required=True, help="width of scan_in and scan_out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains, engine_chains = read_chains(args.chains)
    rows = {}
    for port, chain in chains.items():
        rows[port] = (chain["flops"], chain["flops"] % 2, f"chain_{chain['index']}")

    # Engine chains pass the top unchanged from port to port
    if engine_chains:
        if not args.engine_chains:
            sys.exit(f"{args.chains} names engine chains; give --engine-chains")
        engine, _ = read_chains(args.engine_chains)
        by_index = {chain["index"]: chain for chain in engine.values()}
        for port, instance, index, number in engine_chains:
            if port in rows:
                fail(args.chains, number, f"port {port} holds two chains")
            if index not in by_index:
                fail(args.chains, number, f"the engine has no chain {index}")
            flops = by_index[index]["flops"]
            rows[port] = (flops, flops % 2, f"{instance.replace(chr(92), '')}.chain_{index}")

    missing = [port for port in range(args.ports) if port not in rows]
    extra = [port for port in rows if port >= args.ports]
    if missing or extra:
        sys.exit(f"ports without a chain: {missing}, chains past the last port: {extra}")

    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/scan_chain_table.py from {args.chains}"
                     f"{' and ' + args.engine_chains if args.engine_chains else ''}\n")
        handle.write("# PORT SHIFT_CYCLES INVERTED CHAIN\n")
        for port in sorted(rows):
            length, inverted, label = rows[port]
            handle.write(f"{port} {length} {inverted} {label}\n")
    lengths = [row[0] for row in rows.values()]
    print(f"{args.out}: {len(rows)} chains, {min(lengths)} to {max(lengths)} shift cycles")


if __name__ == "__main__":
    main()
