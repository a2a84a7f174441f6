"""Turn an output port of a flat netlist into an internal wire, for an equivalence check that compares without it."""

import re
import sys

port = sys.argv[1]
text = sys.stdin.read()

header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"drop_output: no port {port} in the module header")
kept = ", ".join(name for name in ports if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", text, flags=re.M)
if count != 1:
    sys.exit(f"drop_output: found {count} declarations of output {port}")
sys.stdout.write(text)
