#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_chain_faults.py   Netlist copy with broken scan chains
# ------------------------------------------------------------------

# python3 tests/cases/scan_chain_faults.py NETLIST CHAINS FAULTY_NETLIST

import re
import sys

netlist_file, chain_file, faulty_file = sys.argv[1:4]


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


# ---- chains and instances ----------------------------------------

chains = {}
for line in open(chain_file):
    if line.strip() and not line.startswith("#"):
        chain, _, name = line.split()
        chains.setdefault(int(chain), []).append(plain_name(name))

text = open(netlist_file).read()
instances = {}
for match in re.finditer(r"^\s+[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s+\((.*?)\);", text, re.M | re.S):
    instances[plain_name(match.group(1))] = match


def pin(chain, position, name):
    match = instances[chains[chain][position - 1]]
    return re.search(rf"\.{name}\(([^)]*)\)", match.group(2)).group(1)


# ---- faults --------------------------------------------------------

# Each entry sets the SI of one flop, by chain and position from 1.
middle = len(chains[1]) // 2
new_si = {
    (1, middle): "1'b0",
    (3, 100): pin(4, 700, "SI"),
    (4, 700): pin(3, 100, "SI"),
    (6, 501): pin(6, 500, "SI"),
    (7, 1): pin(0, len(chains[0]), "QN"),
}
print(f"chain 1: SI of flop {middle} tied low")
print("chains 3 and 4: SI of flop 100 of chain 3 and flop 700 of chain 4 swapped")
print("chain 6: flop 500 bypassed, flop 501 takes its SI")
print("chain 7: starts from the end of chain 0 instead of scan_in[7]")

edits = []
for (chain, position), net in new_si.items():
    match = instances[chains[chain][position - 1]]
    start, end = match.span(2)
    body, count = re.subn(r"\.SI\([^)]*\)", f".SI({net})", match.group(2))
    if count != 1:
        sys.exit(f"scan_chain_faults: {chains[chain][position - 1]} has {count} SI pins")
    edits.append((start, end, body))

for start, end, body in sorted(edits, reverse=True):
    text = text[:start] + body + text[end:]
with open(faulty_file, "w") as handle:
    handle.write(text)
