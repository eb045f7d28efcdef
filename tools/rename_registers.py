"""Gives spare flops in a flat netlist the names of the registers that they took, for the equivalence job.

The checker pairs registers by name, and a spare flop keeps its own name in
the layout. Only instance names change.
"""
import json
import re
import sys

names = json.load(open(sys.argv[1]))
text = sys.stdin.read()
for spare, register in sorted(names.items()):
    text, count = re.subn(r"(\s)" + re.escape(spare) + r"(\s+\()", lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
    if count != 1:
        sys.exit(f"rename_registers: {spare} found {count} times")
sys.stdout.write(text)
