# Sign-off of cep_top release 1.2, the input-stall flag made in metal on the 1.1 layout
# The patched sources and the change's reference netlist come from make eco-synth, the layout from
# make eco-metal. The targets are the locked limits, as for 1.1.
include = ["signoff/cep_top.limits.toml", "signoff/cep_top.bumps.toml", "signoff/cep_top.setup.toml"]

[vars]
design = "eco/design.json"
synth = "build/eco/flow/synth/cep_top.v"
build = "build/metal/stalled"
start = "build/flow/5_2_final.def"

# Wires and vias alone may change
[frozen]
start = "$start"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 1.2 is a metal-only change, which keeps every cell of 1.1, fill included, and its pins and outline"
