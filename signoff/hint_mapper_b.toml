include = ["signoff/hint_mapper.limits.toml", "signoff/hint_mapper_common.toml"]
name = "hint_mapper_b"
design = "build/b/design.json"
patience = 4

# The B netlist is the patched RTL synthesized by the A stepping's script, so
# equiv proves the ECO'd layout against the changed RTL.
[files]
synth = "build/flow_b/1_synth.v"
odb = "build/flow_b/6_final.odb"
gds = "build/flow_b/6_final.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the B stepping is a functional ECO on the A stepping's routed layout"

[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_moved + cells_resized"
max = 300
