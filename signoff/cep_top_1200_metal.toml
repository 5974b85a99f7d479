# Sign-off of a metal-only change of cep_top_1200, the 1.2 GHz grade
# The released configuration comes whole, with its locked limits. Its files follow the build folder,
# which make metal-signoff points at the change (-D build=build/metal/NAME), and the frozen check
# holds the change to its start (-D start=...).
include = ["signoff/cep_top_1200.toml"]

[vars]
start = "build/flow_1200/5_2_final.def"

# Wires and vias alone may change
[frozen]
start = "$start"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change keeps every cell, fill included, and the pins and outline of the released layout"
