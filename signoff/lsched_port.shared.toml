[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# The top's SRAMs, for the testbench that runs the partition where it stands.
[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[mode]]
name = "r1"
sdc = ["constraints/lsched_port.r1.sdc"]

[[mode]]
name = "r2"
sdc = ["constraints/lsched_port.r2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsched_port.shift.sdc"]

# PORT BUDGETS
# The camera inputs keep the top's 3.0 ns with 0.1 ns either way for the strip buffers. Every other
# port has half of its clock's period, counted from the mean clock arrival at the registers.
[[timing.port]]
name = ["cam_*"]
modes = ["r1", "r2"]
input_ns = [2.9, 3.1]
against = "pin"

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_pin"]
reason = "the receiver reset from outside, and the registered core reset into the receiver side, each into its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray", "u_hist.swap_count", "u_regs.transfer_toggle", "u_regs.answer_toggle"]
reason = "Gray pointers of the port FIFO, the histogram's bank swap count and the settings handshake toggles, each through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_word[*].word"]
to = ["u_fifo.rd_data"]
reason = "a FIFO word is read only after the write pointer that covers it has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_regs.transfer"]
to = ["u_regs.rx_black", "u_regs.rx_ctrl", "u_regs.rx_threshold"]
reason = "the settings word is held while its toggle crosses, and taken on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_hist.swap_frame"]
to = ["u_hist.readable_frame"]
reason = "the frame number is held from one bank swap to the next and taken once the swap count has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_hist.g_bin[*].count_one", "u_hist.g_bin[*].count_zero"]
to = ["u_hist.read_data"]
reason = "the readable bank stands still between swaps, and a capture that meets a swap is repeated once the swap count has crossed"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register of the partition is wider than 28 bits, so the top four bits of the configuration write data are read by nothing"
