# used spares of release 2.0's own top, each pin named with its release 2.0 net
# name master region group role pins
spare_g01_dff0  SDFHx1_ASAP7_75t_L  apb g01 u_apb_regs.lock D=spare_g01_lo,CLK=clknet_leaf_1_apb_pclk
spare_g01_nand0 NAND2x1_ASAP7_75t_L apb g01 gate            A=spare_g01_hi,B=spare_g01_hi
spare_g02_inv0  INVx1_ASAP7_75t_L   apb g02 gate            A=spare_g02_lo
