# The registers that release 1.4 adds to the partition, and those whose next state it changes.
new u_input.over$_DFFE_PP_
new u_request.slot[2][0]$_DFFE_PP_
new u_request.slot[2][1]$_DFFE_PP_
new u_request.slot[2][2]$_DFFE_PP_
new u_request.slot[2][3]$_DFFE_PP_
new u_request.slot[2][4]$_DFFE_PP_
new u_request.slot[2][5]$_DFFE_PP_
new u_request.slot[2][6]$_DFFE_PP_
new u_request.slot[2][7]$_DFFE_PP_
new u_request.slot[2][8]$_DFFE_PP_
new u_request.slot[2][9]$_DFFE_PP_
new u_request.slot[2][10]$_DFFE_PP_
new u_request.slot[2][11]$_DFFE_PP_
new u_request.slot[2][12]$_DFFE_PP_
new u_request.slot[2][13]$_DFFE_PP_
new u_request.slot[2][14]$_DFFE_PP_
new u_request.slot[2][15]$_DFFE_PP_
new u_request.slot[2][16]$_DFFE_PP_
new u_request.slot[2][17]$_DFFE_PP_
new u_request.slot[2][18]$_DFFE_PP_
new u_request.slot[2][19]$_DFFE_PP_
new u_request.slot[2][20]$_DFFE_PP_
new u_request.slot[2][21]$_DFFE_PP_
new u_request.slot[2][22]$_DFFE_PP_
new u_request.slot[2][23]$_DFFE_PP_
new u_request.slot[2][24]$_DFFE_PP_
new u_request.slot[2][25]$_DFFE_PP_
new u_request.slot[2][26]$_DFFE_PP_
new u_request.slot[2][27]$_DFFE_PP_
new u_request.slot[2][28]$_DFFE_PP_
new u_request.slot[2][29]$_DFFE_PP_
new u_request.slot[2][30]$_DFFE_PP_
new u_request.slot[2][31]$_DFFE_PP_
new u_request.slot[2][32]$_DFFE_PP_
new u_request.slot[2][33]$_DFFE_PP_
new u_request.slot[2][34]$_DFFE_PP_
new u_request.slot[2][35]$_DFFE_PP_
new u_request.slot[2][36]$_DFFE_PP_
new u_request.slot[2][37]$_DFFE_PP_
new u_request.slot[2][38]$_DFFE_PP_
new u_request.slot[2][39]$_DFFE_PP_
new u_request.slot[2][40]$_DFFE_PP_
changed u_input.out_bad$_DFF_P_
changed u_request.queued[0]$_DFFE_PP_
changed u_request.queued[1]$_DFFE_PP_
changed u_request.slot[1][0]$_DFFE_PP_
changed u_request.slot[1][1]$_DFFE_PP_
changed u_request.slot[1][2]$_DFFE_PP_
changed u_request.slot[1][3]$_DFFE_PP_
changed u_request.slot[1][4]$_DFFE_PP_
changed u_request.slot[1][5]$_DFFE_PP_
changed u_request.slot[1][6]$_DFFE_PP_
changed u_request.slot[1][7]$_DFFE_PP_
changed u_request.slot[1][8]$_DFFE_PP_
changed u_request.slot[1][9]$_DFFE_PP_
changed u_request.slot[1][10]$_DFFE_PP_
changed u_request.slot[1][11]$_DFFE_PP_
changed u_request.slot[1][12]$_DFFE_PP_
changed u_request.slot[1][13]$_DFFE_PP_
changed u_request.slot[1][14]$_DFFE_PP_
changed u_request.slot[1][15]$_DFFE_PP_
changed u_request.slot[1][16]$_DFFE_PP_
changed u_request.slot[1][17]$_DFFE_PP_
changed u_request.slot[1][18]$_DFFE_PP_
changed u_request.slot[1][19]$_DFFE_PP_
changed u_request.slot[1][20]$_DFFE_PP_
changed u_request.slot[1][21]$_DFFE_PP_
changed u_request.slot[1][22]$_DFFE_PP_
changed u_request.slot[1][23]$_DFFE_PP_
changed u_request.slot[1][24]$_DFFE_PP_
changed u_request.slot[1][25]$_DFFE_PP_
changed u_request.slot[1][26]$_DFFE_PP_
changed u_request.slot[1][27]$_DFFE_PP_
changed u_request.slot[1][28]$_DFFE_PP_
changed u_request.slot[1][29]$_DFFE_PP_
changed u_request.slot[1][30]$_DFFE_PP_
changed u_request.slot[1][31]$_DFFE_PP_
changed u_request.slot[1][32]$_DFFE_PP_
changed u_request.slot[1][33]$_DFFE_PP_
changed u_request.slot[1][34]$_DFFE_PP_
changed u_request.slot[1][35]$_DFFE_PP_
changed u_request.slot[1][36]$_DFFE_PP_
changed u_request.slot[1][37]$_DFFE_PP_
changed u_request.slot[1][38]$_DFFE_PP_
changed u_request.slot[1][39]$_DFFE_PP_
changed u_request.slot[1][40]$_DFFE_PP_
