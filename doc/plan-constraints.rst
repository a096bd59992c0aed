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
``scan_clk`` is the only clock, and every port is timed on it at half its period. The paths that
these settings hide are listed with the other exceptions under Timing exceptions below.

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
``clk_sel`` is sampled on clk_a and on clk_b, ``core_rst_n`` on clk_core and by the AHB slave on
hclk, and the partition's ``rx_rst_n`` on rx_clk and on clk_core. Each input has an input delay of
0 on one clock that samples it, a ``set_max_delay -ignore_clock_latency`` from the port of one
clk_core period of the mode (943 ps in r1 and shift, 1,250 ps in r2) and no hold check. Paths
between unrelated clocks get the same bound and no hold check:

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
ordinary synchronous paths. In r2 the same holds for clk_b. No clock groups are used, since they
would remove the bounds. The flat timing check reads the partitions' netlists under the top, so it
adds each partition's rx_clk and clk_core bounds for its camera. The SRAM views are typical only,
so the SRAM cells get 10% derates early and late on top of the 5% on every cell and net.

Timing exceptions
-----------------

The table lists every exception of both levels, from the mode and common SDC files and from the
flat timing check. The layout scripts add only bounds of their own for repair, which sign-off
never reads. Hold repair in shift keeps a margin (``set_min_delay``) between the partition's
receiver and core registers and from chosen inputs, which only tightens hold, and some repair
steps take the case analysis off ``scan_en`` and ``test_mode`` and set it again afterwards, which
times more paths, not fewer. The clock that the top's tree step puts on the mux output is replaced
when the SDC is read again after the tree.

An exception lies inside one clock when its paths launch and capture on the same clock in that
mode. It then hides paths that the timer would otherwise check, so each such row names the proof
or assertion of the fact that it rests on. A case analysis rests on the value that it sets, and
the timer works out from the netlist itself which paths that value blocks. The rows between
unrelated clocks rest on the synchronizers, whose structure sign-off's crossing check judges.

.. list-table::
   :header-rows: 1

   * - mode
     - level
     - from
     - to
     - kind
     - reason
     - inside one clock, covered by
   * - r1, r2
     - partition
     - ``test_mode``
     - the clock-gate test enables and the reset ORs behind it
     - case analysis 0
     - the functional modes run with the test enables off
     - no, since no clock launches from the port
   * - r1, r2
     - partition
     - ``scan_en``
     - SE and SI of every scan flop, so the chains and the paths from ``scan_in[0]`` and
       ``scan_in[1]``
     - case analysis 0
     - scan shift is off in the functional modes
     - yes (rx_clk, clk_core). ``scan_off_receiver`` and ``scan_off_core`` hold the mode, and the
       equivalence proof of the placed partition with ``scan_en`` at 0 holds the netlist
   * - r1, r2
     - partition
     - ``rx_rst_n``
     - first stages of ``u_rx_pin_reset`` (rx_clk) and ``u_core_rx_reset`` (clk_core)
     - max delay of one core period without clock latency, no hold
     - the receiver reset enters its own synchronizers
     - yes for ``u_rx_pin_reset`` (rx_clk), by ``async_inputs``
   * - r1, r2
     - partition
     - rx_clk, clk_core
     - clk_core, rx_clk
     - max delay of one core period without clock latency, no hold
     - the FIFO pointers, the histogram swap count, the settings handshake and the core reset
       cross through synchronizers
     - no
   * - shift
     - partition
     - ``test_mode``
     - the clock-gate enables and the reset synchronizer outputs
     - case analysis 1
     - the clock gates are held open by their test enable
     - yes (scan_clk), by the scan flush
   * - shift
     - partition
     - ``scan_en``
     - D of every scan flop
     - case analysis 1
     - every scan flop takes SI
     - yes (scan_clk), by the scan flush
   * - shift
     - partition
     - ``rx_rst_n``
     - first stages of both receiver reset synchronizers
     - max delay of 943 ps without clock latency, no hold
     - as in r1
     - yes (scan_clk), by ``async_inputs``
   * - r1, r2
     - top
     - ``test_mode``
     - the scan_clk legs of the test muxes, the clock-gate test enables and the reset ORs
     - case analysis 0
     - every test mux passes its functional clock and the test enables are off
     - no, since no clock launches from the port and scan_clk is no clock in these modes
   * - r1, r2
     - top
     - ``scan_en``
     - SE and SI of the top's scan flops (chains 16 to 19) and the partitions' scan pins
     - case analysis 0
     - the scan flops take their functional data
     - yes (clk_core, hclk, clk_a, clk_b). The five ``scan_off_*`` assertions hold the mode, and
       sign-off's rtl check, which proves the final netlist with ``scan_en`` at 0 equal to the
       RTL, holds the netlist
   * - r1, r2
     - top
     - ``scan_clk``
     - the test muxes
     - case analysis 0
     - the tester holds scan_clk low
     - no, since scan_clk is no clock in these modes (see the notes below)
   * - r1
     - top
     - ``u_clock_mux.u_gate_b.u_icg/ENA``
     - clk_b through its gate into the OR, and the gate's enable check
     - case analysis 0
     - clk_core carries the selected source alone
     - yes (clk_b), by ``idle_gate_off``, task r1. The same enable check is timed in r2 on the
       same clk_b
   * - r2
     - top
     - ``u_clock_mux.u_gate_a.u_icg/ENA``
     - clk_a through its gate into the OR, and the gate's enable check
     - case analysis 0
     - as in r1
     - yes (clk_a), by ``idle_gate_off``, task r2. The enable check is timed in r1
   * - r1, r2
     - top
     - ``scan_in*``
     - every endpoint
     - false path, setup
     - scan_en is 0, so no flop takes SI
     - yes (the clock of each chain), as for ``scan_en``
   * - r1, r2
     - top
     - every startpoint
     - ``scan_out*``
     - false path, setup
     - no scan output is read
     - yes (the clock of each chain). The ``scan_off_*`` assertions hold scan_en low, and the
       rest is a rule of the interface (see the notes below)
   * - r1, r2
     - top
     - ``clk_sel``
     - first stages of ``u_clock_mux.u_select_a_sync`` (clk_a) and ``u_select_b_sync`` (clk_b)
     - max delay of one core period without clock latency, no hold
     - the clock select enters the select synchronizers only
     - yes for the clk_a stage, by ``async_inputs``
   * - r1, r2
     - top
     - ``core_rst_n``
     - first stages of ``u_core_reset_sync`` (clk_core) and ``u_ahb.u_core_reset_sync`` (hclk)
     - max delay of one core period without clock latency, no hold
     - the core reset enters synchronizers only
     - yes for the clk_core stage, by ``async_inputs``
   * - r1, r2
     - top
     - ``hresetn``
     - first stage of ``u_ahb_reset_sync`` (hclk)
     - max delay of one core period without clock latency, no hold
     - the AHB reset enters its synchronizer only
     - yes (hclk), by ``async_inputs``
   * - r1, r2
     - top
     - ``rx_rst_n0`` to ``rx_rst_n7``
     - the partitions' ``rx_rst_n`` pins, behind which stand both receiver reset synchronizers
     - max delay of one core period without clock latency, no hold
     - each receiver reset goes straight to its partition
     - yes (rx_clk0 to rx_clk7), by ``async_inputs``
   * - r1
     - top
     - clk_a, clk_b, hclk, clk_core
     - clk_b, clk_a, clk_core, hclk
     - max delay of one core period without clock latency, no hold
     - the select flops, the AHB handshake and the status bit cross through synchronizers
     - no
   * - r2
     - top
     - clk_a, clk_b, hclk, clk_core
     - clk_b, clk_a, clk_core, hclk
     - max delay of one core period without clock latency, no hold
     - as in r1
     - no
   * - shift
     - top
     - ``test_mode``
     - the functional legs of the test muxes, the clock-gate enables and the reset synchronizer
       outputs
     - case analysis 1
     - every clock mux passes scan_clk and the clock gates are held open
     - yes (scan_clk), by the scan flush
   * - shift
     - top
     - ``scan_en``
     - D of every scan flop
     - case analysis 1
     - every scan flop takes SI
     - yes (scan_clk), by the scan flush
   * - shift
     - top
     - ``clk_sel``, ``core_rst_n``, ``hresetn``, ``rx_rst_n0`` to ``rx_rst_n7``
     - first stages of their synchronizers
     - max delay of 943 ps without clock latency, no hold
     - asynchronous inputs enter synchronizers only
     - yes (scan_clk), by ``async_inputs``
   * - r1, r2
     - flat top
     - rx_clk0 to rx_clk7, clk_core
     - clk_core, rx_clk0 to rx_clk7
     - max delay of one core period without clock latency, no hold
     - the partition's own crossing bounds, which the top's SDC does not see through the timing
       views
     - no

Proofs and assertions
^^^^^^^^^^^^^^^^^^^^^

Each new proof or assertion was seen to fail on a bad input made by a generator in
``tests/cases`` before it was taken as passing on the design.

.. list-table::
   :header-rows: 1

   * - name, file
     - what it shows
     - passing run
     - bad input and its result
   * - ``scan_off_core``, ``scan_off_ahb``, ``scan_off_select_a``, ``scan_off_select_b``,
       ``scan_off_receiver``, in ``tb/lsched_tb_exceptions.sv``, which the bench instantiates
     - with test_mode low, scan_en is low at every edge of clk_core, hclk, clk_a, clk_b and each
       rx_clk, the clocks of all 20 chains
     - sign-off's design and bench checks with the checker instantiated, at both levels. Both
       pass, the bench with 14 and 24 items, 960 line cycles and a line gap of 0 as without the
       checker, and every run prints the same lines as without it. The simulator's workload run
       passes with it too
     - ``scan_en_bad.py`` raises scan_en for 20 ns after power-on. The bench's own checks still
       pass, and the checker fails the run in the simulator (87 failures of all five assertions)
       and in sign-off's bench
   * - ``first_stage_settled``, ``second_stage_settled``, ``idle_gate_off``, in
       ``tests/formal/clock_mux_idle``, bound into ``top_clock_mux``
     - from any start state, with test_mode low and clk_sel held, the idle source's gate enable is
       low from the third edge of that source on
     - both tasks proved by k-induction
     - ``clock_mux_bad.py`` inverts clk_sel at both enable flops, and ``idle_gate_off`` fails in
       the base case of both tasks
   * - ``async_inputs``, ``tests/formal/async_inputs/async_inputs.tcl``
     - in the flattened RTL of both levels, each asynchronous input reaches no flop, latch, SRAM or
       output but the first stages of its synchronizers, and reaches each of them, and each first
       stage feeds its second stage alone
     - passed at both levels, for the partition's one input and the top's eleven
     - ``async_input_bad.py`` also feeds the raw rx_rst_n into the receiver reset. The proof
       finds 3,535 more endpoints in the partition and in each of the top's eight ports
   * - the scan flush (``scripts/scan_bench.py``)
     - with test_mode and scan_en at 1, a pattern shifts through every chain of the final
       netlists, which needs every clock gate open, no register in reset and every flop on SI
     - both levels, 2 and 20 chains, in the own checks of run 008
     - a netlist with one SE pin tied low fails (existing refusal)
   * - the equivalence proof of the placed partition
     - the netlist with scan_en at 0 equals the RTL, which reads no scan input
     - equivalent in its last run here, and run by CI
     - not part of this work
   * - sign-off's rtl check
     - the same for the final netlist of either level
     - passed in the whole sign-off of run 008 at both levels
     - sign-off's own

Sign-off's design check refuses a bind in the bench, so the bench instantiates the checker with
its own clocks and test controls, which changes nothing that the bench checks or prints. The runs
above used a copy of the bench with that one instance added. The checker joins sign-off's bench
once the bench has the instance and both design descriptions list the checker's file.

Notes on the reasons
^^^^^^^^^^^^^^^^^^^^

- The reason of the top's case analysis on ``scan_clk`` says that the tester holds it low. The
  bench runs scan_clk in r1 in its border and registers tests, and the design still passes,
  because with test_mode low every test mux blocks scan_clk at whatever level. The case analysis
  hides nothing that the one on ``test_mode`` does not, and its reason should say so. The SDC is
  left as it is while the layout is rebuilt from it.
- The false path to ``scan_out*`` also rests on nothing outside sampling the scan outputs in r1
  and r2. The interface note times them on scan_clk alone, and no check of ours can see the
  outside.
- In shift the case analysis on ``scan_en`` hides every D pin, so no mode times a capture cycle on
  scan_clk. That is the hold that the flat timing check misses in shift, among the open items.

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
