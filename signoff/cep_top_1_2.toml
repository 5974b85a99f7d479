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

# Release faults of the change's own checks, each planted in a copy of the project and its build

# Flag register left on its spare flop's gated leaf, which the equivalence proof compares as an enable
[[fault]]
name = "stalled_gated_leaf"
patch = "tests/faults/stalled_gated_leaf.patch"
command = "make eco-metal eco-equiv"
says = "equiv: FAIL"
needs = ["build/flow/5_2_final.odb", "build/flow/5_2_final.def", "build/flow/5_2_final.v", "build/flow/fakeram_256x64.lib", "build/flow/synth/cep_top.v"]
release = true

# Flag register taken off its chain in the changed layout
[[fault]]
name = "stalled_off_chain"
build = "python3 tests/faults/stalled_off_chain.py"
command = "make check-scan CHECK_LAYOUT=build/metal/stalled/5_2_final CHECK_SPARES=eco/stalled.spares"
says = "scan: FAIL"
needs = ["build/metal/stalled/5_2_final.odb", "build/metal/stalled/5_2_final.v"]
release = true
