008: both levels rebuilt and signed off whole
=============================================

The misses of run 007 led to the flow changes of commits 91b723d to a18efab. Both
levels were rebuilt from synthesis on those files; the partition's whole sign-off ran
on the layout of a1b1362 (unchanged since: the later commits touch the top alone, and
the partition rebuilt at a18efab gave the same DEF and timing views), and the top's on
the layout of a18efab.

What each miss of run 007 came from, and what mended it
--------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - miss in run 007
     - cause found
     - change
   * - partition drc, V0.M1.AUX.3
     - the router widened M1 beside a V0 at the pin of one AOI21x1 (two OAI21x1
       cells in the rebuilt layout)
     - routed ECO stage 5_3_eco mirrors the listed cells and routes their nets
       again; the rule alone over the whole GDS then finds none (it found 2 before)
   * - top crossings, clk_sel synchronizer
     - stitching only kept the chain's end off a first stage, not the flop ahead of
       the lock-up latch, and it found first stages through buffers only
     - every run of one root ends on a flop that samples no other domain, found
       through the logic ahead of its D
   * - top clocks, hclk port skew 0.49 ns
     - placement's setup repair copied the hclk mux fifteen times; the shift delay
       chain hung behind the original alone, on six AHB registers
     - the hand-built clock cells are kept from repair; 95 hclk registers arrive
       within 567.0 to 568.4 ps (r1, SS, flow's extraction)
   * - top electrical, port buffers
     - outputs had no buffer; m_axis_aclk was the clk_core root net
     - a buffer of its own on every port, kept from repair; a later partial run
       found the partition's rx_rst_n buffer removed by repair, which the same
       change mended at that level too
   * - top ir, 2.05% at the context SRAM
     - four M5 straps of each net crossed the SRAM
     - SRAM grid with M5 straps at 2.16 um (15 of each net over the context SRAM)
       and a halo of 1 um

Found on the way
----------------

- The shift clock chains were sized on placement estimates; with the low-Vt buffer of
  the trees they now track the trees from SS to FF, and each is sized in rounds from
  the lag that the last round measured (16.5 ps a stage).
- Reading three modes in one session gave the second and third modes' scenes no
  parasitics in the probes used here, so r2 and shift looked 300 ps off; one mode a
  session agrees with sign-off. The flow's own stages were not affected in this way
  as far as their reports show, but the probes of this run read one mode at a time.
- Hold repair on global routes now keeps 30 ps (7,584 hold buffers in that step).
- The rebuilt top met setup on global routes and missed it by 3.1 ps once routed
  and extracted. A routed ECO stage (5_3_eco) repairs setup and hold on the
  extracted wires and routes only the changed nets (about 2 minutes).
- A partial sign-off of the top then failed the 0.32 ns slew limit on 53 pins: 8 nets
  of 75 to 207 um driven by x1 and x2 inverters and buffers. The flow's timer read
  under 0.16 ns there, OpenSTA on the flow's own parasitics 0.59 to 0.62 ns, as
  sign-off did. The ECO stage makes such drivers four times as strong from 70 um of
  wire and eight times from 140 um (590 cells); OpenSTA then finds no violator.
- The output buffers first left the driven net with the port's name, which the
  netlist that sign-off writes read as 149 loops; the port's net now takes its name.

Partition
---------

``signoff run signoff/lsched_port.toml --record -j 6`` took 49 minutes::

   PASS  electrical   19 of 19 items passed, 465 s
   PASS  slack        54 of 54 items passed, 402 s
   PASS  drc          3 of 3 items passed, 1332 s
   PASS  ir           2 of 2 items passed, 1871 s
   PASS  mutants      2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lsched_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack r1 / r2 / shift at SS (ps)
     - +109.2 / +407.0 / +842.2
   * - hold slack r1 / r2 / shift at FF (ps)
     - +12.6 / +12.6 / +9.3
   * - port skew clk_core / rx_clk (r1, SS)
     - 14.0 ps (limit 47.2) / 3.8 ps
   * - IR drop VDD / VSS
     - 0.19% / 0.20% (limit 1%)
   * - power (r1, TT, workload)
     - 8.646 mW
   * - mutants all / control; coverage lines / branches
     - 27 of 30, 18 of 20; 98.9% / 98.1%
   * - die, cell area
     - 9,922 um2, 4,462 um2 (62.7% of the core with taps and buffers)

Top
---

``signoff run signoff/lsched_top.toml --record -j 12`` took 71 minutes; every check but
drc passed::

   PASS  crossings    12 of 12 items passed, 306 s
   PASS  electrical   19 of 19 items passed, 1898 s
   PASS  slack        54 of 54 items passed, 1900 s
   PASS  clocks       21 of 21 items passed, 3651 s
   PASS  ir           2 of 2 items passed, 3679 s
   FAIL  drc          3 of 4 items passed, 4158 s
           fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 ...' at (50.45, 217.75) in lsched_top, (40.29, 246.11) in lsched_top; stock blocks have none
   PASS  routing      6 of 6 items passed, 4243 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL lsched_top (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack r1 / r2 / shift at SS (ps)
     - +23.0 / +182.6 / +649.4
   * - hold slack r1 / r2 / shift at FF (ps)
     - +19.0 / +19.0 / +11.9
   * - hclk port skew (r1, SS)
     - 0.6 ps (limit 200), against 492 ps in run 007
   * - IR drop VDD / VSS, at the context SRAM
     - 1.79% / 1.54% (limit 2%), against 2.05% in run 007
   * - power (r1, TT, workload, partitions at 8.646 mW each)
     - 154.8 mW
   * - mutants all / control; coverage lines / branches
     - 29 of 30, 16 of 20; 99.3% / 98.9%

The two markers sit in the OR2x2 cells ``_36539_`` and ``_35340_``, the same pattern as
the partition's. The top's ECO stage now mirrors both; that layout has had no drc run.

Own checks
----------

``make checks`` on the layouts of a18efab: clocks, SLVT share, floorplan, scan flush of
all 20 chains and the four-state reset run pass; flat timing misses hold in shift (see
signoff/pending).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clk_core insertion / skew, r1 SS (FF)
     - 414.0 ps / 90.6 ps (269.9 ps / 84.7 ps)
   * - rx_clk insertion / skew, r1 SS
     - 186.9 to 193.9 ps / 14.2 ps
   * - SLVT share port / top
     - 0.93% / 4.00%
   * - flat timing, shift hold SS / FF
     - -49.0 / -44.8 ps on D pins (SI pins +37.0 / +13.1 ps); r1 and r2 pass
   * - flat timing, r1 setup / hold at SS
     - +7.6 / +37.0 ps

On the top layout of c0ca294 (the two cells mirrored) the same checks give shift hold
-51.0 / -46.0 ps on D pins, with the scan path at +37.0 / +13.1 ps.
