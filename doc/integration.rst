Integration notes
=================

``lsched_top`` goes into the chip as one hard block. It is an L-shaped die whose eight camera
ports sit on the bottom edge and whose stream, AHB, clock and test ports sit on the left edge. The
eight copies of the partition ``lsched_port`` are inside its GDS and need nothing from the chip. One
routed database closes r1, r2 and shift, with no mode-specific netlist or fix (run 012, release 1.0).

These notes are for the engineer who places the block. Measured figures come from run 012, the
release runs of commit 3624557: the whole sign-off of each level with the release bars, which
passed, and our own checks on the same layouts. Pin tables come from the final DEF of that run;
the pins and the outline are those of run 009, since only the top's routed ECO changed. Release
1.1 is an ECO of this top, and release 1.2 an ECO of both levels; the sections on them at the end
give what differs for the chip.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - lower left (um)
     - upper right (um)
     - size (um)
   * - die (bounding box)
     - 0, 0
     - 538.434, 403.380
     - 538.434 x 403.380
   * - notch, kept free
     - 269.244, 201.690
     - 538.434, 403.380
     - 269.190 x 201.690
   * - partitions ``u_port0`` to ``u_port7``, R0
     - 4.080 + 67.536 k, 5.088
     -
     - 57.510 x 172.530 each

The notch at the upper right is left for the safety island's lockstep controller. No cell, wire,
pin or supply strap of the block lies in it. The LEF abstract gives the bounding box as its size
and obstructs every layer that the block uses (the threshold layers and M1 to M9) over the L
only, so the notch carries no obstruction. A placer that checks overlap by the size alone will not
put the controller there by itself, so we place it as a fixed instance.

Signal pins
-----------

Every signal pin is on the bottom or the left edge; the top and right edges and the notch's edges
have none. Pins are 24 nm wide and 84 nm deep and stand at least two tracks apart. The table is
written by ``scripts/def_pins.py`` from the final DEF; ``make handoff`` writes it again beside the
views.

.. list-table::
   :header-rows: 1
   :widths: 6 5 5 12 10 40

   * - edge
     - layer
     - pins
     - span (um)
     - pitch min / usual (um)
     - ports
   * - bottom
     - M5
     - 416
     - 6.060 to 491.532
     - 0.096 / 0.096
     - ``cam<k>_data[47:0]``, ``cam<k>_fv``, ``cam<k>_lv``, ``rx_clk<k>``, ``rx_rst_n<k>``, each
       camera under its own partition
   * - left
     - M4
     - 244
     - 2.028 to 307.692
     - 0.096 / 0.096
     - ``clk_a``, ``clk_b``, ``clk_sel``, ``core_rst_n``, ``hclk``, ``hresetn``, ``hsel``,
       ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``, ``hwdata[31:0]``,
       ``hrdata[31:0]``, ``hreadyout``, ``hresp``, ``irq``, ``m_axis_aclk``,
       ``m_axis_tdata[95:0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser[3:0]``,
       ``m_axis_tready``, ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[19:0]``,
       ``scan_out[19:0]``

Each input has a buffer of its own behind the pin and each output is driven by one, so the chip
sees one cell load on an input and one driver on an output. The block is timed with a BUFx2 driving
every input and 4 fF on every output.

Power
-----

The supply pins are the M9 straps of the top's grid.

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - straps
     - count
     - width (um)
     - pitch (um)
     - centres (um)
     - lengths (um)
   * - VDD
     - M9
     - vertical
     - 25
     - 1.600
     - 21.600
     - 15.080 to 533.480
     - 199.673 below the notch, 401.238 in the left half
   * - VSS
     - M9
     - vertical
     - 25
     - 1.600
     - 21.600
     - 11.880 to 530.280
     - as VDD

Inside the block the grid has these layers. The M8 straps are the block's own; the chip routes no
M8 or M9 of its own across the L and meets the block on the M9 pins, either from above through
V9 or with M9 straps of the same width and pitch carried on in line.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails of the top's rows
   * - M5
     - vertical
     - 0.120
     - 8.64 (2.16 over the SRAMs)
     - the top's cells and SRAMs
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - the top's cells
   * - M7
     - vertical
     - 0.544
     - 21.6
     - across the partitions' M6 supply pins and up to M8
   * - M8
     - horizontal
     - 1.600
     - 21.6
     - mesh over the L
   * - M9
     - vertical
     - 1.600
     - 21.6
     - mesh and supply pins

IR drop
^^^^^^^

The block's share of static drop is 3% a rail, split as 1% inside the partition and 2% in the
top's grid. Each level's analysis holds its own supply ideal: the partition at its M6 pins, the
top at every point of its M9 straps.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD, run 012
     - VSS, run 012
   * - ``lsched_port``
     - 1%
     - 0.19%
     - 0.20%
   * - ``lsched_top``
     - 2%
     - 1.79%
     - 1.54%

A cell in a partition therefore sees up to 1.99% in series with the chip's own drop. The chip must
hold the supply on every M9 strap along its whole length, within what its own limit leaves after
the block's 3%. A supply brought to the straps at a few points instead adds drop in the block's
own M9 that neither analysis counted, so the chip's bumps or straps should run along the block's
M9 straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - defined on
     - r1
     - r2
     - shift
   * - clk_a
     - port ``clk_a``
     - 943 ps, source of clk_core
     - 943 ps, select flops only
     -
   * - clk_b
     - port ``clk_b``
     - 1,250 ps, select flops only
     - 1,250 ps, source of clk_core
     -
   * - clk_core
     - ``u_clock_mux.u_scan_mux.u_mux/Y``, generated (combinational) from the source
     - 943 ps
     - 1,250 ps
     -
   * - m_axis_aclk
     - output port ``m_axis_aclk``, generated (combinational) from the mux output
     - 943 ps
     - 1,250 ps
     - 10,000 ps, from scan_clk
   * - rx_clk0 to rx_clk7
     - ports ``rx_clk<k>``
     - 6,667 ps
     - 6,667 ps
     -
   * - hclk
     - port ``hclk``
     - 4,000 ps
     - 4,000 ps
     -
   * - scan_clk
     - port ``scan_clk``
     - held at 0
     - held at 0
     - 10,000 ps, every register

Setup and hold uncertainty are 28.3 and 8 ps on clk_a, 37.5 and 8 ps on clk_b, 120 and 8 ps on hclk,
200 and 8 ps on the receiver clocks and 300 and 8 ps on scan_clk. clk_core and m_axis_aclk take those
of their source. The clocks of different rows are asynchronous. Their paths meet only at
synchronizers, each bounded to one clk_core period with no hold check.

What the block measured in run 012, with the flow's extraction or sign-off's as stated:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion
     - skew
     - source
   * - clk_core, from the mux output to all 20,662 sinks of top and partitions
     - 380.7 ps at SS, 250.2 ps at FF
     - 70.0 ps at SS, 60.2 ps at FF (limit 100)
     - own clock check, r1
   * - clk_core inside a partition, from its pin
     - 163 ps mean at the registers
     - port skew 14.2 ps, r1 SS
     - own clock check; sign-off of the partition
   * - rx_clk inside a partition, from its pin
     - 185.4 to 193.5 ps at SS (limit 350)
     - 13.6 ps (limit 80)
     - own clock check; sign-off of the partition
   * - hclk, from the port to its 95 registers
     - 422.8 ps mean at SS
     - port skew 0.5 ps (limit 200)
     - flow's extraction; sign-off
   * - m_axis_aclk
     - clk_core at the output pin
     - not measured apart; the stream budgets below count from this pin
     -

In sign-off's r1 timing at SS (run 012), the clk_a edge leaves the mux output 250 ps after the
``clk_a`` pin on the late path (259 ps after the clock's edge, 9 ps of it on the input), with the
5% derates. With the 380.7 ps from the mux output, a clk_core register sees its edge up to about
630 ps after the ``clk_a`` pin in r1. The path from
``clk_b`` in r2 has not been measured apart.

Port budgets
------------

A budget counts either from the clock at the pin or from the mean arrival of that clock at the
block's registers, as the table says. Every minimum is 0 unless given.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - clock
     - budget
   * - ``cam<k>_data``, ``cam<k>_fv``, ``cam<k>_lv``
     - r1, r2
     - rx_clk<k> at the pin
     - input 3.0 ns, minimum and maximum
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``, ``m_axis_tready``
     - r1, r2
     - m_axis_aclk at the pin
     - 45% of the period, 424.35 ps in r1 and 562.5 ps in r2
   * - AHB inputs, ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - r1, r2
     - hclk, mean arrival
     - 2.2 ns
   * - ``scan_in[2k]``, ``scan_out[2k]``
     - r1, r2
     - rx_clk<k> at the pin
     - 3.333 ns; hold only, since scan_en is 0
   * - ``scan_in[2k+1]``, ``scan_out[2k+1]``, chains 16 and 17
     - r1, r2
     - clk_core, mean arrival
     - half the period; hold only
   * - ``scan_in[18]``, ``scan_out[18]``
     - r1, r2
     - hclk, mean arrival
     - 2.0 ns; hold only
   * - ``scan_in[19]``, ``scan_out[19]``
     - r1, r2
     - clk_a in, clk_b out, mean arrival
     - 471.5 ps in, 625 ps out; hold only
   * - every clocked port
     - shift
     - scan_clk, mean arrival
     - 5.0 ns
   * - ``clk_sel``, ``core_rst_n``, ``hresetn``, ``rx_rst_n<k>``
     - all
     - the clock that samples it at the pin (scan_clk in shift)
     - input delay 0, at most one clk_core period to the first stage (943 ps in shift), no hold

Resets
------

All resets are low active and synchronous behind two-stage synchronizers, because the ASAP7 scan
flop has no asynchronous reset. Their clocks must run while they are low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clock that must run
     - clears
   * - ``core_rst_n``
     - 100 ns
     - clk_core, and rx_clk<k> for the receivers
     - all clk_core logic of top and ports, the port receivers, FIFOs and histograms; not the
       clock mux
   * - ``rx_rst_n<k>``
     - 100 ns
     - rx_clk<k>, clk_core
     - port k's receiver and both sides of its FIFO
   * - ``hresetn``
     - 100 ns
     - hclk, clk_core
     - the AHB slave and its side of the crossing

No order between the three is required. At power-on we assert all of them together for at least
100 ns with every clock running, as the bench does, and release them in any order. clk_a and clk_b
must both run before clk_core is needed: the clock mux has no reset, and its enables settle from any
start state within a few cycles of each clock only while both run.

After release:

- the top writes the default settings into the context SRAM for 64 clk_core cycles, and camera
  register accesses wait for it;
- an AHB transfer whose address phase is sampled at the first or second rising edge of hclk after
  ``hresetn`` rises is ignored (OKAY, read data 0), and one in the first two hclk cycles after
  ``core_rst_n`` rises can still end with ERROR;
- a port ignores a frame whose frame valid, or a line whose line valid, is first sampled high at
  the first or second rising edge of rx_clk after ``rx_rst_n`` rises, and every line until the next
  rising edge of frame valid after that.

``test_mode`` holds every reset inactive so that the chains shift.

Clock switch
------------

``clk_sel`` selects the source of clk_core (0 for clk_a, 1 for clk_b) and may change at any time
while both sources run. The chip holds it unchanged for at least 20 ns after each change. Each
source samples it through its own synchronizer:

1. The old source's enable falls on its own clock, and its ICG stops the old source with clk_core
   low.
2. The new source sees the old enable low through two of its own flops, raises its enable, and
   its ICG starts clk_core with a whole pulse.
3. ``STATUS.CLK_B`` follows through a synchronizer on clk_core.

The handover takes about 6.6 ns plus the old gate's low phase. Once both sources have run for about
7 ns after power-on, every clk_core high and low phase is at least half a clk_a period (471.5 ps),
and no line is lost. The core needs no reset or drain, and clk_core keeps running through a core
reset.

On the stream, ``m_axis_aclk`` stops low for a few source cycles and then runs at the new period.
No beat changes while it is stopped, and a beat that is valid stays valid with its data until it
is taken, as AXI4-Stream requires. The sink must accept the pause and the change of period; from
then on the r2 (or r1) budgets apply. The bench switches r1 to r2 and back twice while eight
cameras run at the real line period, checks ``STATUS.CLK_B`` 1 us after each change, checks every
row in order, and fails on an ``m_axis_aclk`` phase narrower than the drawn half clk_a period of
471.5 ps. ``make switch-test`` runs twelve switches under the sustained workload with the cameras
staggered: four inside a line of every camera, and eight placed on a streaming row with
``m_axis_tready`` high and inside a stall (both directions), a context restore and save, the gap
after a line period's last row and a grant. In run 013 on the RTL and the 1.0 netlists, and in run
014 on the 1.1 netlists, every switch landed where it was placed, clk_core stopped low for 2.4 to
4.4 ns, the narrowest phases at the mux and at ``m_axis_aclk`` were 471.5 ps high and low on a
100 fs step, and no line was lost, repeated or late. The chip's timing uses
the r1 and r2 constraints as two modes; the switch itself is no timing mode.

Scan
----

There are 20 chains, all shifted by scan_clk with ``test_mode`` and ``scan_en`` at 1, when the
clock mux and the test muxes of every rx_clk and of hclk pass scan_clk. The domain column gives the
clock that a chain's registers have in r1 and r2. Lengths are from the scan check of
run 012 on the final netlists, which flushes every chain; they are those of run 009.

.. list-table::
   :header-rows: 1

   * - chain
     - level
     - domain in function
     - registers
     - inverting
   * - 2k, k = 0 to 7
     - ``u_port<k>``, its ``scan_in[0]`` to ``scan_out[0]``
     - rx_clk<k>: receiver, filter, histogram, FIFO write side
     - 4,471
     - yes
   * - 2k + 1, k = 0 to 7
     - ``u_port<k>``, its ``scan_in[1]`` to ``scan_out[1]``
     - clk_core: FIFO read side, writer, request, sender, registers
     - 1,755
     - yes
   * - 16
     - top
     - clk_core
     - 3,303
     - yes
   * - 17
     - top
     - clk_core
     - 3,302
     - no
   * - 18
     - top
     - hclk
     - 95
     - yes
   * - 19
     - top
     - clk_a select flops, one lock-up latch, clk_b select flops
     - 10
     - no

Chain k enters at ``scan_in[k]`` and leaves at ``scan_out[k]``. An inverting chain gives out the
complement of the bit shifted in. The longest chain takes 4,471 shift cycles, 44.7 us at 100 MHz.

Estimates
---------

The SRAMs (``fakeram_256x128`` in each partition, ``fakeram7_256x256`` and ``fakeram7_64x256`` in
the top) have typical views only. They are timed at every corner from that view with 10% derates
early and late on their own delays. The following therefore rest on those views and are estimates:

- the slack of either level at SS and at FF wherever the worst path starts or ends at an SRAM,
  in sign-off and in the hand-off's check of the written SDCs;
- the clock arrival at the SRAM clock pins, which load the tree with the typical view's pin
  capacitance.

The IR drop is an estimate as well, though not from the views: its power counts each SRAM at the
plan's fixed 3, 4 or 5 mW in r1.

Hand-off files
--------------

``make handoff`` writes each level of release 1.0 into ``build/handoff/<level>/`` and the release
1.1 top into ``build/handoff/lsched_top_eco/``. None of these files is committed. A listing beside them gives each file's size, SHA-256 and the stage or script that wrote
it, and the target fails if a view is missing or empty.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``<level>.odb``, ``<level>.def``
     - the routed database and its DEF, as the final stage wrote them
   * - ``<level>.gds``
     - the merged GDS; the top's includes the partitions' GDS, and the SRAMs stay black boxes that
       the chip fills with their own layout
   * - ``<level>.lef``
     - the abstract; the top's has the notch open
   * - ``<level>_slow.lib``, ``<level>_fast.lib``, ``<level>_typical.lib``
     - timing views at SS, FF and TT
   * - ``<level>.v``
     - the final netlist without fill and tap cells (there are no decap cells)
   * - ``<level>_physical.v``
     - the final netlist with fill and tap cells and the supply connections
   * - ``<level>_slow_fast_typical.spef``
     - the flow's extraction of the routed wires
   * - ``<level>.r1.sdc``, ``<level>.r2.sdc``, ``<level>.shift.sdc``
     - each mode's constraints, to be read alone
   * - ``<level>.pins.rst``
     - the pin tables of this note, from the DEF
   * - ``listing.txt``
     - the listing

Parasitics. ASAP7's extraction rules have a single corner, and sign-off too uses one extraction
for SS, FF and TT. So each level has one SPEF, whose name says that it serves all three corners.

Timing views. Each corner's view is written in a session of its own, with only that corner
loaded, from the r1 constraints with the routed tree propagated on extracted wires. The drivers
are left out, since the view would count the driver's delay into every arc. The partition's views
are those that the top was built with. The top's come from its own routed database with the
partition's view of the same corner.

Constraints. The project's mode files read a helper of the sign-off command and variables set in
other files, which the chip has neither of. For each mode we read the mode file on the final
netlist with the flow's parasitics at SS, propagate the routed tree and write what the timer then
holds with ``write_sdc``. The written file has every value expanded, ties each budget that counts
from the mean arrival to the register clock pin nearest that mean at SS (``-reference_pin``), and
sets the clocks propagated. A second, fresh timer session in another folder then reads the written file alone with
the same netlist, Liberty and parasitics. Any warning while reading fails the target, and so does
any difference from the original constraints in the worst setup or hold slack of any path group.
At FF the reference pins stay those picked at SS, while sign-off picks them at each corner, so a
budget can move against sign-off's by the spread of those registers' arrivals, which sign-off holds
to 30 ps of their mean.

Release 1.1
-----------

Release 1.1 adds the late-grant interrupts to the top. It is an ECO of the routed 1.0 top, made by
``scripts/eco.mk`` and ``flow/eco_stage.tcl``, and the block keeps its name
``lsched_top`` and its ports. The ECO added 176 cells and removed 42. Every other cell of 1.0
stayed where it was, and the wires of 521 nets changed, new and removed ones included (run 014).

``make handoff`` writes the views of 1.1 into ``build/handoff/lsched_top_eco/``, beside the two
folders of 1.0, with the same views and the same file names (``lsched_top.lef``,
``lsched_top_slow.lib`` and so on). The constraints are ``constraints/lsched_top.*.sdc``, as in
1.0. The folder's listing says that the layout is the release 1.1 ECO.

What the chip keeps from 1.0:

- The pins and the outline. The LEF abstract of 1.1 is byte for byte that of 1.0, and the pin
  tables written from its DEF are those of this note.
- The partition's views. The top of 1.1 holds the 1.0 ``lsched_port``, so
  ``build/handoff/lsched_port/`` serves both releases.

Software sees these changes (``doc/interface.rst`` gives the whole register map):

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - release 1.0
     - release 1.1
   * - ID, 0x0000
     - [31:0]
     - 0x4C530100
     - 0x4C530101
   * - IRQ_STATUS, 0x000C
     - [31:24] LATE
     - read 0, writes ignored
     - RW1C, bit k set when a line or flush of camera k was granted with negative slack
   * - IRQ_ENABLE, 0x0010
     - [31:24] LATE
     - read 0, writes ignored
     - RW, enables LATE[k] onto ``irq``

Bits [23:17] of both registers still read 0 and ignore writes, and a core reset clears the LATE
bits and their enables. Software written for 1.0 that sets every bit of ``IRQ_ENABLE`` now enables
LATE too.

The hand-off's check of the written SDCs gives these worst slacks, at SS on the flow's extraction
with the partition's slow view. The written SDCs of 1.1 read alone gave the same slack in every
path group as the mode files. These are not sign-off figures. The path delay group holds the
paths bounded by a maximum delay, which in shift are those from ``clk_sel`` and the resets to their
first synchronizer stage.

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup (ps), 1.0
     - worst setup (ps), 1.1
     - worst hold (ps), 1.0
     - worst hold (ps), 1.1
   * - r1
     - 29.449, clk_core
     - 30.087, clk_core
     - 57.433, clk_core
     - 57.423, clk_core
   * - r2
     - 189.099, clk_core
     - 191.133, clk_core
     - 57.433, clk_core
     - 57.423, clk_core
   * - shift
     - 730.603, path delay
     - 730.609, path delay
     - 18.302, scan_clk
     - 20.241, scan_clk

The new registers are scan flops on clk_core leaves of the top, and all 19 went into chain 17,
which in 1.1 holds 3,321 registers (1.0: 3,302) and becomes inverting. Every other chain keeps its
length and sense. The scan check of run 014 flushed all 20 chains of the 1.1 netlist.

Release 1.2
-----------

Release 1.2 fixes two faults of the partition and gives the top a new ``ID``. Both levels are
ECOs: the partition of the routed 1.0 partition, the top of the routed 1.1 top, made by
``scripts/eco12.mk`` and ``flow/eco_stage.tcl``. Both blocks keep their names and ports. ``make
handoff`` writes the 1.2 views into ``build/handoff/lsched_port_1_2/`` and
``build/handoff/lsched_top_1_2/``, beside those of 1.0 and 1.1, with the same file names, and each
folder's listing names its layout. The constraints are those of 1.0.

What the chip keeps:

- The pins and the outline of both levels. The partition's LEF abstract of 1.2 equals that of 1.0
  line for line, so the eight copies stand where they stood.
- Every register but ``ID``, the throughput, the line gap and the order of grants.

What changes:

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.0 and 1.1
     - release 1.2
   * - ``ID``, 0x0000
     - 0x4C530100, 0x4C530101
     - 0x4C530102
   * - pixels of lines of one or two cycles in the histogram
     - left out
     - counted, unfiltered
   * - a receiver setting (``CTRL``, ``BLACK_0``, ``BLACK_1``, ``DEFECT``) against frame valid
     - the copy reached the receiver before the AHB write ended, so a frame whose frame valid rose
       in the last 10 to 26 ns of the write took the new value
     - the write is acknowledged when the port takes it and the copy follows 20 clk_core cycles
       later; the interface note gives the window (from the end of the data phase to 28 ns after
       it)
   * - wait states of a receiver write
     - until the receiver had answered
     - as for any other port write

The partition gains one scan flop on rx_clk and five on clk_core, so in each copy chain 2k holds
4,472 registers and chain 2k + 1 holds 1,760, and each flips its sense. The top's own chains keep
their lengths.


Release 1.3
-----------

Release 1.3 recovers area and power on the routed 1.2 layouts of both levels, made by
``scripts/eco13.mk`` with ``flow/recover_stage.tcl`` and ``flow/hold_stage.tcl``. It changes no
function: the RTL of both levels is that of 1.2, and ``ID`` keeps 0x4C530102. ``make handoff``
writes the 1.3 views into ``build/handoff/lsched_port_1_3/`` and ``build/handoff/lsched_top_1_3/``
beside the earlier ones.

What the chip keeps:

- The pins and the outline of both levels, so the eight copies stand where they stood, and every
  register, throughput, line gap and order of grants of 1.2.
- Every scan chain's ports, clock, lock-up latches, length and sense: chain 2k holds 4,472 registers
  and chain 2k + 1 holds 1,760 in each copy, and the top's chains 16 to 19 hold 3,303, 3,321, 95
  and 10.

What changes:

- The order of the registers within each chain. A pattern shifted in lands in other registers than
  in 1.2, so test patterns must be generated from the 1.3 netlists.
- Most hold-repair buffers are gone, and the hold delay that remains is made by the library's hold
  cells (HB1 to HB4).
- Cells of low or super-low threshold voltage off the critical paths are regular-Vt cells of the
  same footprint.


Release 1.4
-----------

Release 1.4 fixes three faults of the line request and context logic of 1.2 and gives the top a
new ``ID``. Both levels are ECOs of the routed 1.2 layouts, made by ``scripts/eco14.mk`` and
``flow/eco_stage.tcl``; the recovery of release 1.3 is not part of it. ``make handoff`` writes the
1.4 views into ``build/handoff/lsched_port_1_4/`` and ``build/handoff/lsched_top_1_4/`` beside the
earlier ones. The constraints are those of 1.0.

What the chip keeps:

- The pins and the outline of both levels, so the eight copies stand where they stood.
- Every other register, the throughput, the line gap and the order of grants.

What changes:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.4
   * - ``ID``, 0x0000
     - 0x4C530102
     - 0x4C530104
   * - the 2,048th line of a frame and later ones
     - numbered 2047 and onwards, and the one numbered 2047 was requested as a flush, which raised
       ``IRQ_STATUS.LINK`` and could stop every camera
     - dropped and counted in ``DROPS.BAD``
   * - a flush that falls due while the port's queue holds a flush and a line
     - lost, and with it the last row of its frame
     - queued in a third entry
   * - ``LOST`` after a flush
     - counted the first pass after a flush when it was not continuous or showed the lost flag
     - counts only a drop of a history that holds a line

The partition gains one scan flop on rx_clk and 41 on clk_core, so in each copy chain 2k holds
4,473 registers and chain 2k + 1 holds 1,801, and each flips its sense. The top's own chains keep
their lengths. clk_core reaches 21,049 sinks and each rx_clk 4,473.
