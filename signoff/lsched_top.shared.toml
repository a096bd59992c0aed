[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# The partition's line buffer, inside the partition's RTL.
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "lsched_port"
lef = "$port_views/lsched_port.lef"
gds = "$port_views/6_final.gds"
lib = { slow = "$port_views/lsched_port_slow.lib", fast = "$port_views/lsched_port_fast.lib", typical = "$port_views/lsched_port_typical.lib" }
report = "$port_report"

[[mode]]
name = "r1"
sdc = ["constraints/lsched_top.r1.sdc"]

[[mode]]
name = "r2"
sdc = ["constraints/lsched_top.r2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsched_top.shift.sdc"]

# PORT BUDGETS
# The locked limits give the camera, stream and AHB budgets. Every other clocked port has half
# of its clock's period; drivers and loads are the same at every port.
[[timing.port]]
name = ["scan_*"]
modes = ["r1", "r2"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["clk_sel"]
reason = "the clock select from outside, sampled on clk_a and on clk_b by the clock mux's select synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
reason = "resets from outside, each sampled by its own synchronizer in the domain that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.enable_a", "u_clock_mux.enable_b"]
reason = "each source's enable reaches the other source's domain, and clk_core for the status bit, through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_ahb.active", "u_ahb.acknowledge", "u_regs.irq_level"]
reason = "four-phase request and acknowledge of the AHB slave between hclk and clk_core, and the interrupt level into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.access_write", "u_ahb.access_addr", "u_ahb.access_wdata"]
to = ["u_ahb.bus_write", "u_ahb.bus_addr", "u_ahb.bus_wdata"]
reason = "the access is held on hclk while the request is high and taken on clk_core after the request has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.response_data"]
to = ["u_ahb.hrdata"]
reason = "the read data are held on clk_core while the acknowledge is high and taken on hclk after it has crossed"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
to = ["u_port*.rx_rst_n"]
reason = "each receiver reset goes straight to its partition, whose own sign-off checks the synchronizer behind the pin"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "scan data into the partitions' chains; in r1 and r2 scan_en is 0 and no flop takes it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains are stitched after global placement"

# FORWARDED CLOCK
# m_axis_aclk is clk_core at the output pin and takes its period and uncertainty.
[[timing.clock]]
name = ["m_axis_aclk"]
modes = ["r1"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["m_axis_aclk"]
modes = ["r2"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["m_axis_aclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "every register is a 32-bit word, so the byte address bits are read by nothing, and a transfer is told by htrans[1] alone"

# LOCK-UP LATCH
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "chain 19 passes from the clk_a select flops to the clk_b ones through one lock-up latch, which holds the shifted bit for half a cycle; the stitching names it after the first clk_b flop"
