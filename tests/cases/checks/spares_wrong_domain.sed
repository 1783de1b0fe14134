# a register clock side module renamed into the register main side, whose flops run on clk
s/u_regs\.spare_01_/u_regs.u_main.spare_09_/g
