#!/usr/bin/env python3
"""Scan chain table of the integration notes, from a chain list."""
import sys
from collections import OrderedDict


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: chain_table.py CHAIN_LIST")
    chains = OrderedDict()
    with open(sys.argv[1]) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit():
                sys.exit(f"{sys.argv[1]}:{number}: not a chain entry: {line.rstrip()}")
            chain, clock, name = fields
            chains.setdefault(int(chain), (clock, []))[1].append(name)
    if sorted(chains) != list(range(16)):
        sys.exit(f"{sys.argv[1]} holds chains {sorted(chains)}, not 0 to 15")

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("Chain", "Clock", "Flip-flops", "``scan_out``",
                    "First flip-flop (from ``scan_in``)", "Last flip-flop (to ``scan_out``)"):
        print(f"   {'*' if heading == 'Chain' else ' '} - {heading}")
    for chain in sorted(chains):
        clock, names = chains[chain]
        # SDFH has only QN, so an odd chain inverts
        polarity = "inverted" if len(names) % 2 else "true"
        print(f"   * - {chain}")
        for value in (f"``{clock}``", str(len(names)), polarity, f"``{names[0]}``", f"``{names[-1]}``"):
            print(f"     - {value}")


if __name__ == "__main__":
    main()
