# Spare cells that release 1.2 puts to use
# A flop names the register of the reference netlist that it stands for; logic cells give '-'.
spare_c36_sdf      u_cfg.stalled$_DFF_P_
spare_c36_inv0     -
spare_c36_inv1     -
spare_c36_ao32     -
spare_c36_nand2_0  -
spare_c36_ao22     -
spare_c51_buf0     -
spare_c51_inv0     -
