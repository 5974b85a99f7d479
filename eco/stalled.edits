# Release 1.2 on the 1.1 layout: STATUS.STALLED in spare cells, and revision bit 0 set to 1
# Cluster 36 lies beside the configuration unit's core-clock registers, and cluster 51 beside the
# event port's valid buffer and ready register.

# Move the flag's spare flop onto the free-running leaf of enable_seen and engine_busy
# No spare flop near the configuration unit runs every cycle: each one sits on a gated leaf, and the only
# free-running one (cluster 5) lies 150 um away. This clock pin moves, so both leaves are routed again.
connect spare_c36_sdf/CLK clknet_leaf_47_u_clock_mux_clk_out

# Restore the flag's true value from the flop's inverted output
net stalled_n
connect spare_c36_sdf/QN stalled_n
net stalled
connect spare_c36_inv0/A stalled_n
connect spare_c36_inv0/Y stalled

# Copy the event port's valid and inverted ready beside the port
# A spare buffer and inverter carry the long wires, so that the port's own nets gain one pin each.
net event_valid_copy
connect spare_c51_buf0/A port_net6823
connect spare_c51_buf0/Y event_valid_copy
net event_ready_n
connect spare_c51_inv0/A net364
connect spare_c51_inv0/Y event_ready_n

# Hold the flag, or set it on a refused beat while the core copy of ENABLE is high
net stalled_hold
connect spare_c36_ao32/A1 event_valid_copy
connect spare_c36_ao32/A2 event_ready_n
connect spare_c36_ao32/A3 _022391_
connect spare_c36_ao32/B1 stalled
connect spare_c36_ao32/B2 stalled
connect spare_c36_ao32/Y stalled_hold

# Clear the flag on a core reset or a counter clear (net _025180_ is low on either)
net stalled_next_n
connect spare_c36_nand2_0/A stalled_hold
connect spare_c36_nand2_0/B _025180_
connect spare_c36_nand2_0/Y stalled_next_n
net stalled_next
connect spare_c36_inv1/A stalled_next_n
connect spare_c36_inv1/Y stalled_next
connect spare_c36_sdf/D stalled_next

# Stitch the flag between enable_seen and engine_busy, which share its leaf
connect spare_c36_sdf/SI _005190_
connect u_cfg.engine_busy$_DFF_P_/SI stalled_n
connect spare_c36_sdf/SE net2320

# Read the flag as STATUS bit 1
# _043367_ is low when bit 1 of the read data is set, and _043370_ is low for an access to STATUS.
net status_bit1_n
connect spare_c36_ao22/A1 _043367_
connect spare_c36_ao22/A2 _043370_
connect spare_c36_ao22/B1 _043367_
connect spare_c36_ao22/B2 stalled_n
connect spare_c36_ao22/Y status_bit1_n
connect _077185_/B status_bit1_n

# Set revision bit 0 to 1, so that ID reads 0x4345_5003
tie u_cfg.u_revision0.tie.u_tie u_cfg.u_revision0.u_partner
