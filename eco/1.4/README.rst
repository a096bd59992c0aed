Release 1.4: line numbers, the flush queue and LOST after a flush
=================================================================

Release 1.4 fixes three faults of release 1.2 in the line request and context logic, and the top
follows with ``ID`` 0x4C530104:

- No line carries the flush code. The line numbered 2047, the 2,048th line of a frame, and every
  later line of that frame are dropped as bad. Before, such a line was requested with
  ``req_line`` = 2047, and the top took it for a flush and its words for a link error.
- A flush that falls due is never lost. The port's request queue holds three entries, since while
  a line is sent a flush can stand ahead of the next line and another behind it. Before, the second
  flush found two entries taken and was dropped, and with it the last row of a one-line frame.
- ``LOST`` counts a pass only when it drops a history that holds a line that no flush has ended.
  Before, the first pass after a flush counted whenever it was not continuous or carried the lost
  flag.

Nothing else moves: throughput, line gap, grant order, pins and every other register stay as in
1.2. The receiver chain of each partition grows by one flop and its core chain by 41. Release 1.3,
the power and area recovery, is not part of 1.4, which starts from the routed 1.2 databases.

Patches
-------

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``rtl.patch``
     - ``port_input``: the flop ``over`` is set when the line numbered 2047 starts and cleared at
       the next rise of frame valid. ``out_bad`` takes it, so the line and the rest of the frame
       are dropped and counted in ``DROPS.BAD``. ``port_request``: a third queue entry,
       ``slot[2]``, with the full test and the shift that follow. ``top_context``: the drop check
       reads ``ENDED`` as it reads ``NEWER``. ``top_regs``: ``ID`` 1.4.
   * - ``tb.patch``, ``model.patch``
     - the three directed tests, which fail on the 1.2 RTL, and the bench and model changes that
       the new behaviour needs
   * - ``faults/*.patch``
     - one fault each, the 1.2 module again, applied on top of the 1.4 copy for sign-off's
       ``faults`` check

Method
------

The method is that of 1.2 (``eco/1.2/README.rst``), with the prefix ``eco14``:

1. Synthesis of the patched level with the 1.0 script and settings gives the reference of the
   equivalence check.
2. The query compares the routed 1.2 netlist with the new one and stops unless the new and changed
   registers are those of ``port_registers.txt`` and ``top_registers.txt``. Each of their cones is
   copied whole.
3. ``flow/eco_stage.tcl`` adds the gates and the new flops as scan flops, removes the gates left
   without a load, legalizes with every start cell locked, stitches the new flops into the chains
   of their clock leaves, repairs the new nets and routes the changed nets with the rest held.
4. The partition's stage reads ``build/lsched_port_1_2/6_final.odb`` and writes
   ``build/lsched_port_1_4`` with its GDS and views; the top's stage reads
   ``build/lsched_top_1_2/6_final.odb`` with the 1.4 partition's views and writes
   ``build/lsched_top_1_4``.

Estimate
--------

The partition's query (make eco-query-1-4) found 42 new registers (``over`` and the 41 bits of
``slot[2]``) and 44 changed ones (``out_bad``, ``queued`` and ``slot[1]``), and copies 461 gates.
The removed gates are those left without a load once the changed registers' inputs move, counted on
the routed 1.2 netlist before the stage ran: 55, most of them the enable muxes of ``slot[1]``.
The goals below were set from these figures. The first two stages left routing violations (see
the layout section), and the query that the release uses joins the copied gates to routed nets
proved equal to their inputs, as the top's queries of 1.1 and 1.2 do. It copies 213 gates, so
the goals are looser than twice its estimate.

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - new flops
     - 42
   * - copied gates: the entry mux of ``slot[1]`` and ``slot[2]``, the queue count, ``out_bad``
     - 461
   * - buffers and hold repair on the new paths
     - about 20
   * - total added
     - about 525
   * - removed
     - 55

Nets routed again: the new cells' nets (about 525), the routed nets that feed the copied cones, the
removed cells' nets, the split scan nets and the clock and scan-enable leaves of the new flops, and
the nets of neighbours that the pin-access repair moves off the M1 track. In 1.2 these came to four
nets for each added cell (1,512 for 370), so we expect about 2,200.

The partition's goals are twice the estimate: at most 1,050 cells added, 110 removed and 4,400 nets
routed again, and no start cell moved or resized.

The top's query found the three changed registers of ``top_registers.txt`` (``check_drop`` and
bits 2 and 1 of ``bus_rdata``) and copies 25 gates, joined to routed nets. 27 gates of the routed
1.2 top are left without a load. With about 10 buffers for hold on the new nets and at the
partitions' changed views, we expect about 35 cells added, 27 removed and 150 nets routed again,
so the top's goals are at most 70 cells added, 54 removed and 300 nets, and no start cell moved or
resized.

Layout
------

The partition's first stage, with whole cones (461 gates) and a free margin of 0.3 um, left four
routing violations on M2 at x = 6.6 um, y = 157 um: shorts and spacing between the clock leaf
``clknet_leaf_24_clk_core`` and the pins of a new ``slot[2]`` flop. The legalizer had moved 90 new
cells up to 11.5 um from their logic, into rows where the stage held the start's clock wires for the
router. A free margin of 1.0 um left the same four, and the joined query (213 gates) two, at the
same place. The stage now frees clock wires near new cells too when ``ECO_FREE_CLOCK`` is 1, which
only the 1.4 partition's stage sets. With it the partition routed clean: 260 cells added, 55
removed, 0 moved, and 1,878 nets in the stage's own count. The 1.1 and 1.2 stages, which leave the
option unset, were built again and gave the DEFs of run 018 bit for bit.

The top's first stage routed clean, but a copied gate of the drop check stood far from the flop
that drives two of its inputs, and that net's slew reached 0.43 ns against 0.32 ns. The top's stage
now repairs the new nets' slew before timing, as the partition's does (``ECO_REPAIR_DESIGN``), which
added one buffer: 26 cells added, 20 removed, 0 moved.
