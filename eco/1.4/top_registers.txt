# The registers whose next state release 1.4 changes at the top: the drop check of the context, and bits 2 and 1 of the read data, for ID.
changed u_context.check_drop$_DFFE_PP_
changed u_regs.bus_rdata[1]$_DFFE_PP_
changed u_regs.bus_rdata[2]$_DFFE_PP_
