"""Turns output ports of a flat netlist into plain wires, for the equivalence job."""
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()
head, body = text.split(";", 1)
ports = [port.strip() for port in head[head.index("(") + 1:head.rindex(")")].split(",")]
kept = [port for port in ports if port not in names]
head = head[:head.index("(") + 1] + ",\n    ".join(kept) + ")"


def declaration(match):
    if match.group(2) in names:
        return f"wire {match.group(1) or ''}{match.group(2)};"
    return match.group(0)


body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?([^\s;]+)\s*;", declaration, body)
sys.stdout.write(head + ";" + body)
