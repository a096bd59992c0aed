Constraints and floorplan sizes
===============================

Every level has one SDC for each mode, in ps and fF, under ``constraints/``. The mode files set
the period and the core source and read a common file for the functional modes, so that r1 and r2
differ only where the plan makes them differ. ``derates.sdc`` holds the 5% on-chip variation that
both levels share. The figures below are those of the locked limits and the plan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - defined on
     - r1
     - r2
     - shift
     - setup / hold uncertainty
   * - clk_a
     - top
     - port ``clk_a``
     - 943 ps
     - 943 ps
     - none
     - 28.3 / 8 ps
   * - clk_b
     - top
     - port ``clk_b``
     - 1,250 ps
     - 1,250 ps
     - none
     - 37.5 / 8 ps
   * - clk_core
     - top
     - the scan mux output ``u_clock_mux.u_scan_mux.u_mux/Y``, from clk_a in r1 and clk_b in r2
     - 943 ps
     - 1,250 ps
     - none
     - 28.3 or 37.5 / 8 ps
   * - clk_core
     - partition
     - port ``clk_core``
     - 943 ps
     - 1,250 ps
     - none
     - 28.3 or 37.5 / 8 ps
   * - m_axis_aclk
     - top
     - output port ``m_axis_aclk``, from clk_core
     - 943 ps
     - 1,250 ps
     - none
     - as clk_core
   * - rx_clk0 to rx_clk7, rx_clk
     - top, partition
     - ports ``rx_clk<k>``, ``rx_clk``
     - 6,667 ps
     - 6,667 ps
     - none
     - 200 / 8 ps
   * - hclk
     - top
     - port ``hclk``
     - 4,000 ps
     - 4,000 ps
     - none
     - 120 / 8 ps
   * - scan_clk
     - both
     - port ``scan_clk`` at the top, both clock ports of the partition
     - none
     - none
     - 10,000 ps
     - 300 / 8 ps

clk_core is created once, as a combinational generated clock of the selected source. The gate
of the unused source is held off by case analysis on its ICG enable
(``u_clock_mux.u_gate_b.u_icg/ENA`` in r1, ``u_gate_a`` in r2), so that no second clock reaches the
OR and the tree builder sees one clock on the mux output. In r1 and r2 ``test_mode``, ``scan_en``
and, at the top, ``scan_clk`` are held at 0. In shift ``test_mode`` and ``scan_en`` are 1 and
``scan_clk`` is the only clock; every port is then timed on it at half its period.

Interfaces of the top
---------------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``cam<k>_data``, ``cam<k>_fv``, ``cam<k>_lv``
     - rx_clk<k> at the pin
     - input 3.0 ns, min and max
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``, ``m_axis_tready``
     - m_axis_aclk at the pin
     - 45% of the clk_core period (424 ps in r1, 563 ps in r2), min 0
   * - AHB inputs, ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - hclk, mean arrival
     - 2.2 ns, min 0
   * - ``scan_in``, ``scan_out``
     - the clock of each chain's domain
     - half its period, min 0

Budgets that count from the mean clock arrival at the registers use ``at_mean_arrival``, which
gives ``-clock`` alone before the tree and adds the reference pin after it.

Partition port budgets
----------------------

Every port of the partition is registered inside it, so a path across the boundary is a top
register, wire and buffers in the channel, the partition pin, and a partition register (or the same
the other way). We size the two halves from the floorplan:

- Top side: the channel has a pipeline register about every 150 um, so a pin lies at most about
  75 um from its register. An SDFH flop's clock to output at SS is 100 to 145 ps with its load,
  and a buffer and 75 um of M4 or M5 add about 60 ps, so the top needs about 200 ps.
- Partition side: the core-side ports sit on the top edge and their registers within about 40 um
  of it. A port buffer, the wire and the setup time of 35 ps take about 120 ps.
- Skew between the top's registers and the partition's is limited to 100 ps.

These add to about 420 ps against 915 ps (943 ps less 28.3 ps of uncertainty) in r1, so we split
the period evenly and keep the rest as margin on both sides.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - max
     - min
   * - ``grant``, ``lnk_ready``, ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``core_rst_n``, ``scan_in[1]``
     - clk_core, mean arrival
     - 50% of the period (471.5 ps in r1, 625 ps in r2)
     - 0
   * - ``req_*``, ``lnk_data``, ``lnk_valid``, ``cfg_ack``, ``cfg_rdata``, ``cfg_event``, ``scan_out[1]``
     - clk_core, mean arrival
     - 50% of the period
     - 0
   * - ``cam_data``, ``cam_fv``, ``cam_lv``
     - rx_clk at the pin
     - 3.1 ns
     - 2.9 ns
   * - ``scan_in[0]``, ``scan_out[0]``
     - rx_clk, mean arrival
     - 3.333 ns
     - 0

The camera data pass a strip buffer at the top and rx_clk passes its test mux, each about 20 to
40 ps at SS, so we keep 100 ps either way around the top's 3.0 ns. ``core_rst_n`` arrives
registered from the top's reset pipeline and is an ordinary clk_core input. Inputs are driven by
BUFx2 and outputs carry 4 fF at both levels. The partition's timing views are written from the r1
SDC without its driving cells, since the view would count the driver's delay into every arc.

Asynchronous inputs and crossings
---------------------------------

``clk_sel``, ``core_rst_n`` (at the top), ``hresetn`` and ``rx_rst_n`` enter synchronizers only.
Each has an input delay of 0 on the clock that samples it, a ``set_max_delay
-ignore_clock_latency`` from the port of one clk_core period of the mode (943 or 1,250 ps; 943 ps
in shift) and no hold check. Paths between unrelated clocks get the same bound and no hold check:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - clock pairs
   * - partition
     - r1, r2
     - rx_clk and clk_core, both ways
   * - top
     - r1
     - clk_a and clk_b both ways, clk_b to clk_core, hclk and clk_core both ways
   * - top
     - r2
     - clk_a and clk_b both ways, hclk and clk_core both ways

In r1 clk_core comes from clk_a, so the paths from the clk_a select flops into clk_core are
ordinary synchronous paths; in r2 the same holds for clk_b. No clock groups are used, since they
would remove the bounds. The SRAM views are typical only, so the SRAM cells get 10% derates early
and late on top of the 5% on every cell and net.

Floorplan sizes
---------------

The first synthesis at 943 ps and SS gave these figures, from which the flow derives both outlines.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (LEF)
     - macros
   * - lsched_port
     - 22,341
     - 5,916
     - 3,443.0 um2
     - one fakeram_256x128, 1,404.5 um2
   * - lsched_top (own logic)
     - 24,556
     - 6,710
     - 3,900 um2
     - eight fakeram7_256x256, one fakeram7_64x256, eight partitions

Partition. The core holds the cells and the SRAM at 54%: (3,443.0 + 1,404.5) / 0.54 =
8,977 um2. A 1:3 die with a margin of 1.08 um (four rows, twenty sites) on every side gives a die
of 56.16 x 168.48 um and a core of 54.00 x 166.05 um, so the starting utilization is 54.1%. The
SRAM (16.72 x 84.0 um) stands in R0 in the upper right corner against the right edge, its pins on
its left edge facing the core-side logic, with a 2 um keep-out. Its y sits on the 48 nm M4 track
pitch so that its pins land on tracks. The scan flops swapped in after the floorplan bring the
placed utilization to about 61%. Global placement aims at a density of 0.68 here and 0.60 at the
top, whose free area is larger and whose long nets need room for buffers.

Top. The bottom arm holds the strip (4 um, 5.09 um above the die edge with the margin, on the
track grid), the eight partitions and the 24 um channel, 197.64 um in all on the row grid. The
partitions stand 10.03 um apart (a pitch of 66.192 um on the 48 nm grid) with 3 um at each end,
which makes the die 527.69 x 395.28 um. The notch starts at (263.84, 197.64). The left arm, 262.8
x 196.6 um, holds from left to right the context SRAM (MY, upper left), a 24 um band for the
stream, AHB and context logic, and four columns of two history SRAMs (R0, MY, R0, MY) in two
back-to-back pairs 2 um apart. The two logic channels between and beside the pairs are 34 um wide,
and every SRAM's pin edge faces the band or a channel. The stacks leave a 24 um strip along the
bottom of the left arm for the receive FIFO and the scheduler, where the channel meets the arm.

Power grid. The partition has M1 and M2 rails, M5 straps every 4.32 um and M6 straps every
5.4 um, which also form its supply pins. The top adds M5 straps every 8.64 um, M6 every 10.8 um,
and M7 (0.544 um), M8 and M9 (1.6 um) every 21.6 um; the M7 straps cross the partitions' M6 pins.
The static drop has not been analysed yet, so these pitches are not yet held to the 1% and 2%
shares of the plan.
