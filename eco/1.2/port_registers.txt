# The registers that release 1.2 adds to the partition, and those whose next state it changes.
new u_filter.out_short$_DFF_P_
new u_regs.hold[0]$_DFFE_PP_
new u_regs.hold[1]$_DFFE_PP_
new u_regs.hold[2]$_DFFE_PP_
new u_regs.hold[3]$_DFFE_PP_
new u_regs.hold[4]$_DFFE_PP_
changed u_hist.hit_bin[0][0]$_DFF_P_
changed u_hist.hit_bin[0][1]$_DFF_P_
changed u_hist.hit_bin[0][2]$_DFF_P_
changed u_hist.hit_bin[0][3]$_DFF_P_
changed u_hist.hit_bin[0][4]$_DFF_P_
changed u_hist.hit_bin[0][5]$_DFF_P_
changed u_hist.hit_bin[0][6]$_DFF_P_
changed u_hist.hit_bin[1][0]$_DFF_P_
changed u_hist.hit_bin[1][1]$_DFF_P_
changed u_hist.hit_bin[1][2]$_DFF_P_
changed u_hist.hit_bin[1][3]$_DFF_P_
changed u_hist.hit_bin[1][4]$_DFF_P_
changed u_hist.hit_bin[1][5]$_DFF_P_
changed u_hist.hit_bin[1][6]$_DFF_P_
changed u_hist.hit_bin[2][0]$_DFF_P_
changed u_hist.hit_bin[2][1]$_DFF_P_
changed u_hist.hit_bin[2][2]$_DFF_P_
changed u_hist.hit_bin[2][3]$_DFF_P_
changed u_hist.hit_bin[2][4]$_DFF_P_
changed u_hist.hit_bin[2][5]$_DFF_P_
changed u_hist.hit_bin[2][6]$_DFF_P_
changed u_hist.hit_bin[3][0]$_DFF_P_
changed u_hist.hit_bin[3][1]$_DFF_P_
changed u_hist.hit_bin[3][2]$_DFF_P_
changed u_hist.hit_bin[3][3]$_DFF_P_
changed u_hist.hit_bin[3][4]$_DFF_P_
changed u_hist.hit_bin[3][5]$_DFF_P_
changed u_hist.hit_bin[3][6]$_DFF_P_
changed u_hist.hit_valid$_DFF_P_
changed u_regs.cfg_ack$_DFF_P_
changed u_regs.dirty$_DFF_P_
changed u_regs.settle$_DFFE_PP_
