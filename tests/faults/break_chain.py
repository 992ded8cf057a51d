#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


def instance_span(text, name):
    pattern = re.escape(f"\\{name} ") if not re.fullmatch(r"[A-Za-z_][\w$]*", name) else rf"\b{re.escape(name)}\b"
    match = re.search(rf"^\s*[A-Za-z_]\w*\s+{pattern}\s*\(.*?\);", text, re.DOTALL | re.MULTILINE)
    if match is None:
        sys.exit(f"no instance {name} in the netlist")
    return match.start(), match.end()


def shift_input(text, span):
    match = re.search(r"\.SI\((\\\S+ |[^)\s]+)\s*\)", text[span[0]:span[1]])
    if match is None:
        sys.exit("the flop has no SI connection")
    return match


parser = argparse.ArgumentParser(
    description="Write a copy of a netlist in which one flop's SI takes the net that feeds the flop before it, "
    "so that its chain skips that flop.")
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=3, help="scan_in bit of the chain")
parser.add_argument("--flop", type=int, default=40, help="position in the chain, from scan_in")
arguments = parser.parse_args()

data = json.loads(Path(arguments.chains).read_text())
chain = next((entry for entry in data["chains"] if entry["scan_in"] == f"scan_in[{arguments.chain}]"), None)
if chain is None or not 0 < arguments.flop < chain["length"]:
    sys.exit(f"no flop {arguments.flop} in chain {arguments.chain}")
target = chain["flops"][arguments.flop]
skipped = chain["flops"][arguments.flop - 1]

text = Path(arguments.netlist).read_text()
feed = shift_input(text, instance_span(text, skipped)).group(1)
span = instance_span(text, target)
old = shift_input(text, span)
start, end = span[0] + old.start(1), span[0] + old.end(1)
broken = text[:start] + feed + text[end:]

Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.output).write_text(broken)
print(f"chain {arguments.chain}: SI of {target} moved from {old.group(1).strip()} to {feed.strip()}, "
      f"so {skipped} drops out")
