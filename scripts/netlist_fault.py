#!/usr/bin/env python3
# ============================================================
# netlist_fault.py  Netlist copies with one deliberate fault
# ============================================================
"""Write a copy of a routed netlist with one deliberate fault, for the
failure demonstrations of the netlist simulations. Chain flops are taken
from the chain order file, and the scan ports whose chains the fault must
break are written to --expect, one a line.
"""

import argparse
import re
import sys

MEMBER = re.compile(r"^(\d+) (\S+) (SDFH\S*) (\S+)$")
CHAIN = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[\d+\] (\d+) (\d+)$")


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = CHAIN.match(line)
            if match:
                current = {"port": int(match.group(2)), "flops": []}
                chains[int(match.group(1))] = current
                continue
            match = MEMBER.match(line)
            if match and current is not None:
                current["flops"].append(match.group(2).replace("\\", ""))
    return chains


def instance_pattern(name):
    # Escaped identifiers end at the first blank
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        escaped = re.escape(name)
    else:
        escaped = re.escape("\\" + name)
    return re.compile(r"^ (\w+) " + escaped + r" +\(", re.M)


def pin_span(text, instance, pin):
    """Start and end of the connection text of PIN on INSTANCE."""
    match = instance_pattern(instance).search(text)
    if not match:
        sys.exit(f"instance {instance} not found")
    end = text.index(");", match.end())
    body = re.compile(r"\." + re.escape(pin) + r"\(([^()]*)\)")
    connection = body.search(text, match.end(), end)
    if not connection:
        sys.exit(f"{instance} has no pin {pin}")
    return connection.start(1), connection.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("fault", choices=["scan-swap", "scan-cut", "open-pin"],
                        help="swap the scan inputs of two flops in different chains, tie the scan input "
                             "of one chain flop low, or leave one pin of one instance unconnected")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", help="chain order file (scan faults)")
    parser.add_argument("--chain", type=int, default=2, help="chain to break (scan faults)")
    parser.add_argument("--other-chain", type=int, default=3, help="second chain (scan-swap)")
    parser.add_argument("--instance", help="instance (open-pin)")
    parser.add_argument("--pin", help="pin (open-pin)")
    parser.add_argument("--expect", help="file for the scan ports that must fail")
    args = parser.parse_args()

    text = open(args.netlist).read()
    expected_ports = []

    if args.fault in ("scan-swap", "scan-cut"):
        if not args.chains:
            sys.exit("scan faults need --chains")
        chains = read_chains(args.chains)
        if args.chain not in chains:
            sys.exit(f"{args.chains}: no chain {args.chain}")
        first = chains[args.chain]
        first_flop = first["flops"][len(first["flops"]) // 2]

        if args.fault == "scan-cut":
            start, end = pin_span(text, first_flop, "SI")
            print(f"{first_flop}: SI {text[start:end]} tied low")
            text = text[:start] + "1'b0" + text[end:]
            expected_ports = [first["port"]]
        else:
            if args.other_chain not in chains or args.other_chain == args.chain:
                sys.exit(f"{args.chains}: no second chain {args.other_chain}")
            second = chains[args.other_chain]
            second_flop = second["flops"][len(second["flops"]) // 3]
            first_span = pin_span(text, first_flop, "SI")
            second_span = pin_span(text, second_flop, "SI")
            first_net = text[first_span[0]:first_span[1]]
            second_net = text[second_span[0]:second_span[1]]
            print(f"{first_flop}: SI {first_net} -> {second_net}")
            print(f"{second_flop}: SI {second_net} -> {first_net}")
            # Replace the later span first so that the earlier offsets hold
            for (start, end), net in sorted([(first_span, second_net), (second_span, first_net)], reverse=True):
                text = text[:start] + net + text[end:]
            expected_ports = [first["port"], second["port"]]

    else:
        if not args.instance or not args.pin:
            sys.exit("open-pin needs --instance and --pin")
        start, end = pin_span(text, args.instance, args.pin)
        print(f"{args.instance}: {args.pin} {text[start:end]} left open")
        text = text[:start] + text[end:]

    with open(args.out, "w") as handle:
        handle.write(text)
    if args.expect:
        with open(args.expect, "w") as handle:
            handle.writelines(f"{port}\n" for port in expected_ports)


if __name__ == "__main__":
    main()
