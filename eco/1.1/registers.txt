# The registers that release 1.1 adds to the top, and those whose next state it changes.
new u_regs.irq_enable[17]$_DFFE_PP_
new u_regs.irq_enable[18]$_DFFE_PP_
new u_regs.irq_enable[19]$_DFFE_PP_
new u_regs.irq_enable[20]$_DFFE_PP_
new u_regs.irq_enable[21]$_DFFE_PP_
new u_regs.irq_enable[22]$_DFFE_PP_
new u_regs.irq_enable[23]$_DFFE_PP_
new u_regs.irq_enable[24]$_DFFE_PP_
new u_regs.irq_status[17]$_DFF_P_
new u_regs.irq_status[18]$_DFF_P_
new u_regs.irq_status[19]$_DFF_P_
new u_regs.irq_status[20]$_DFF_P_
new u_regs.irq_status[21]$_DFF_P_
new u_regs.irq_status[22]$_DFF_P_
new u_regs.irq_status[23]$_DFF_P_
new u_regs.irq_status[24]$_DFF_P_
new u_sched.late_sign$_DFF_P_
new u_sched.sign_l3[0]$_DFF_P_
new u_sched.sign_l3[1]$_DFF_P_
changed u_regs.bus_rdata[0]$_DFFE_PP_
changed u_regs.bus_rdata[24]$_DFFE_PP_
changed u_regs.bus_rdata[25]$_DFFE_PP_
changed u_regs.bus_rdata[26]$_DFFE_PP_
changed u_regs.bus_rdata[27]$_DFFE_PP_
changed u_regs.bus_rdata[28]$_DFFE_PP_
changed u_regs.bus_rdata[29]$_DFFE_PP_
changed u_regs.bus_rdata[30]$_DFFE_PP_
changed u_regs.bus_rdata[31]$_DFFE_PP_
changed u_regs.irq_level$_DFF_P_
