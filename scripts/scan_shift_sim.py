#!/usr/bin/env python3
# Scan shift netlist for the kit's models

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Map every Vt flavor onto the RVT models, which are the only ones the kit ships
text, renamed = re.subn(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text)

# Delay every storage output by 50 ps.
# The kit's models have no delay, so a flop behind a clock gate would see its
# neighbour's new value in the same time step and a chain would lose bits.
storage = re.compile(r"^ (?:SDFH|DLL)\w+ .*?;\n", re.MULTILINE | re.DOTALL)
output_pin = re.compile(r"\.(QN?)\(([^()]*(?:\([^()]*\))?[^()]*)\)")
wires = []
assigns = []


def delay_output(match):
    cell = match.group(0)
    pin = output_pin.search(cell)
    if pin is None or not pin.group(2).strip():
        return cell
    name = f"scan_sim_q_{len(wires)}"
    wires.append(f"  wire {name};\n")
    assigns.append(f"  assign #0.05 {pin.group(2).strip()} = {name};\n")
    return cell[: pin.start(2)] + name + cell[pin.end(2) :]


text = storage.sub(delay_output, text)
if not wires:
    sys.exit(f"scan: no scan flop found in {source}")

# Declare the new wires after the port list, and drive the old nets at the end
header_end = text.index(");\n", text.index("module yasawa_l2")) + 3
closing = text.rindex("endmodule")
text = (
    "`timescale 1ns / 1ps\n"
    + text[:header_end]
    + "".join(wires)
    + text[header_end:closing]
    + "".join(assigns)
    + text[closing:]
)
open(target, "w").write(text)
print(f"scan: {renamed} cells mapped to RVT models, {len(wires)} storage outputs delayed by 50 ps")
