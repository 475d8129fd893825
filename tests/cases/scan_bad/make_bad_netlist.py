#!/usr/bin/env python3
# Bad netlist for the scan check. Usage: make_bad_netlist.py NETLIST CHAIN_FILE OUT_NETLIST

import re
import sys
from pathlib import Path

CHAIN = 1

if len(sys.argv) != 4:
    sys.exit("usage: make_bad_netlist.py NETLIST CHAIN_FILE OUT_NETLIST")
netlist_path, chain_path, out_path = (Path(argument) for argument in sys.argv[1:4])
text = netlist_path.read_text()

cells = {}
for cell, instance in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
    cells[instance.lstrip("\\")] = cell

chains = {}
for line in chain_path.read_text().splitlines():
    fields = line.split()
    if fields:
        chains[int(fields[0])] = [re.sub(r"\\(.)", r"\1", field) for field in fields[1:]]
lengths = {chain: sum(1 for name in names if cells.get(name, "").startswith("SDF")) for chain, names in chains.items()}

# Chain 1 must be one of the longest, so that one flop less keeps the chains
# within one flop of each other and only the planted fault shows.
if lengths.get(CHAIN, 0) != max(lengths.values()) or lengths[CHAIN] < 3:
    sys.exit(f"chain {CHAIN} is not one of the longest chains: {lengths}")

names = chains[CHAIN]
bypassed = names[len(names) // 2]
following = names[len(names) // 2 + 1]


def instance_span(name):
    written = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "
    match = re.search(r"^\s*[A-Za-z_]\w*\s+" + re.escape(written) + r"\s*\(", text, re.M)
    if match is None:
        sys.exit(f"no instance {name} in {netlist_path}")
    return match.start(), text.index(";", match.end())


def scan_input(name):
    start, end = instance_span(name)
    match = re.compile(r"\.SI\s*\(\s*([^()]*?)\s*\)").search(text, start, end)
    if match is None:
        sys.exit(f"{name} has no SI connection")
    return match


# The flop after the bypassed one takes its SI from the bypassed flop's SI.
source = scan_input(bypassed).group(1)
target = scan_input(following)
text = text[:target.start(1)] + source + text[target.end(1):]
out_path.parent.mkdir(parents=True, exist_ok=True)
out_path.write_text(text)
print(f"chain {CHAIN}: {bypassed} bypassed, {following} SI now on {source.strip()}")
