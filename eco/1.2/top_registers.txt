# The registers whose next state release 1.2 changes at the top: bits 1 and 0 of the read data, for ID.
changed u_regs.bus_rdata[0]$_DFFE_PP_
changed u_regs.bus_rdata[1]$_DFFE_PP_
