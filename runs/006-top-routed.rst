006: top clock tree and route
=============================

The top was placed with the settings of run 005 (clock mux region, noise
repair off, channel nets on upper layers) and the partition views of run 004,
then taken through ``cts``, ``grt``, ``route`` and ``final`` under
``flow/lsched_top``. Three clock faults and one routing fault decided the
scripts.

clk_core grown from the clk_a port
----------------------------------

In r1 clk_core is a generated clock through the clock mux. The tree builder
took its master instead and built one tree of 6,620 sinks from the clk_a pin
on the left edge across the gates and the OR::

   Clock net "clk_a" has 6620 sinks.
   Latency 437.1 - 639.7 ps, skew 202.6 ps ... Path depth 6 - 30

For the tree step alone a clock of the same name is created on the mux output,
which makes that pin the root. The SDC is read again after the tree. The
clk_core tree then has 6,614 sinks (top registers and the eight partition
pins) at 297 to 456 ps by the builder's count.

SRAM clock pins
---------------

The nine SRAM clock pins were taken off before the tree and hung on it after.
The nearest leaf driver stood up to 176 um from a history SRAM's pin, so each
SRAM now gets a BUFx12f of its own beside its pin, fed from the net above that
leaf.

scan_clk and the AHB tree in shift
----------------------------------

scan_clk is held at 0 in r1, so its net from the left edge to the clock mux,
the hclk mux and the eight receiver muxes had no tree: about 1.3 ns of
latency at the registers in shift. It gets its own tree in the shift mode
after the r1 trees (33 buffers). In shift the AHB registers then still led the
clk_core registers by 437 ps, and the hold repair padded the AHB crossing
(``u_ahb.bus_wdata``, -247 ps after 5,000 hold buffers) into its r1 bound of
one core period. A chain of 24 BUFx4f behind the hclk mux delays the AHB tree.
Hold then closed with 1,959 buffers at the tree and 1,130 at global route.

Channel on M5 to M7
-------------------

With the 2,290 channel nets on M5 to M7, global route left 20 gcell edges over
their adjusted capacity, and the detailed route diverged from the second pass
on, with shorts on M6 along the top edge of the partitions::

   [INFO DRT-0199]   Number of violations = 7265.
   [INFO DRT-0199]   Number of violations = 26890.
   [INFO DRT-0199]   Number of violations = 106956.
   Short   M6  97388

M6 is the only layer of that range that runs along the channel. The run was
stopped at the sixth pass. With M4 to M7 the route closed to 0 violations in
133 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - note
   * - placement, channel on M4 to M7
     - +66.1
     -
     - 30,391 cells, 5,292 rebuffer cells
   * - clock tree and repair
     - +3.2
     - +10.1
     - 1,987 hold buffers
   * - global route, before repair
     - -192.7
     - -68.9
     -
   * - global route and repair
     - +8.2
     - +15.0
     - 8 gcell edges over the adjusted capacity, none over the tracks
   * - detailed route
     -
     -
     - 0 violations
   * - final, extracted, all scenes
     - +10.2
     - +10.2
     - 33,646 cells, 108,996 um2, SLVT 3.6%

Slacks are the worst over r1 and shift at SS and FF. The worst setup is the
AHB crossing's bound of one core period (``u_ahb.bus_addr[14]``).

Clock insertion of clk_core at SS, r1, extracted, late arrival with the 5%
derate, from the mux output: top registers 321 to 390 ps, SRAM clock pins 341
to 390 ps, partition clk_core pins 173 to 203 ps. With the partition's own
160 to 177 ps the partition registers stand at about 335 to 380 ps. The top's
trunk to the far partitions is thus about 200 ps against the planned 300.
These figures come from our own report, not from the project's clock checks.

Receiver clocks in shift
------------------------

The project's flat timing check on this layout found hold in shift missing by
519 ps (SS) and 319 ps (FF) inside the partitions, on the receiver-to-core
synchronizers and FIFO words: in shift, scan_clk reaches each partition's
rx_clk pin from its receiver mux on the bottom edge about 580 ps before the
clk_core trunk brings it to the clk_core pin. The tree step now puts a chain
behind each receiver mux (31 to 33 BUFx4f, 22.3 ps a stage as measured) that
brings the rx_clk pin to the clk_core pin less the 40 ps by which the
partition's rx_clk tree is the longer. After the chains the rx_clk pins lead by
18 to 27 ps at SS. The AHB chain behind the hclk mux, by the same measure,
moved the AHB registers by only 32 ps; its effect was not followed further.

This layout was built beside the signed-off one (``build/pd/alt``), while the
whole sign-off of the first ran.

.. list-table::
   :header-rows: 1

   * - figure
     - without the chains
     - with the chains
   * - flat hold, shift, FF (ps)
     - -318.8 (TNS -211,068)
     - -58.5 (TNS -17,298)
   * - flat hold, shift, SS (ps)
     - -518.8
     - -30.5
   * - flat scan hold, shift, FF (ps)
     - -179.3
     - -4.2
   * - flat setup r1 SS / hold r1 FF (ps)
     - +10.2 / +12.4
     - +8.2 / +10.3
   * - top hold, shift SS, flow's extraction (ps)
     - +10.2
     - -7.0 (camera inputs of u_port2 and u_port3)
   * - cells, hold buffers
     - 33,646, 3,184
     - 35,528, 4,819
   * - detailed route
     - 0 violations
     - 0 violations

The remaining flat misses are the same synchronizer and FIFO paths, now within
the derates of two 600 ps clock paths that part at the scan_clk root. Not run
on the second layout: the whole sign-off.
