#!/usr/bin/env python3
"""Writes a copy of a final netlist in which the flop behind hint_valid has lost its data input."""
import os
import re
import sys

# hint_valid is head_valid gated with the hint port's copy of the core reset
FLOP = r"\u_hint_out.head_valid"

if len(sys.argv) != 3:
    sys.exit("usage: cut_hint_valid.py FINAL.v OUT.v")
with open(sys.argv[1]) as text:
    netlist = text.read()

# The synchronous reset reaches the flop through D, so an open D leaves
# hint_valid unknown from power-up on, whatever the resets do.
instance = re.compile(r"(^\s*\w+\s+" + re.escape(FLOP) + r"\s*\([^;]*?\.D\()([^()]*)(\))", re.M)
cut, count = instance.subn(r"\1\3", netlist)
if count != 1:
    sys.exit(f"cut_hint_valid.py: {FLOP} with a D pin found {count} times in {sys.argv[1]}")

os.makedirs(os.path.dirname(os.path.abspath(sys.argv[2])), exist_ok=True)
with open(sys.argv[2], "w") as text:
    text.write(cut)
print(f"{sys.argv[2]}: D of {FLOP} left open")
