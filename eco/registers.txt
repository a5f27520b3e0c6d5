# Registers of release 1.3 whose next state ECO 1 changes (RTL names)
u_regs.axi_rdata[0]
u_regs.axi_rdata[1]
u_regs.axi_bresp[1]
