Release 1.2: short lines in the histogram and the settings window
=================================================================

Release 1.2 fixes the two faults of the released partition that the bench of run 013 found, and
the top follows with ``ID`` 0x4C530102:

- every pixel of a dropped line counts in the histogram, lines of one and two slots included
  (interface note, camera input, pixel path, steps 3 and 4);
- a receiver setting reaches the receiver only after its AHB write has ended, within the window
  that the interface note gives under requests that meet on one resource.

The plan (short lines in the histogram, receiver settings) gives the logic and derives the window.
Nothing else moves: throughput, line gap, grant order, pins, every other register and the 1.1
late-grant bits stay as they are. Two side effects reach the integrator: each partition's receiver
chain grows by one flop and its core chain by five, and a receiver write ends with as many wait
states as any other port write, fewer than before.

Both levels are changed by ECOs on routed databases. The partition's ECO starts from the routed
database of release 1.0, which 1.1 kept, and the top's from the routed database of release 1.1.
The patches of 1.1 (``eco/1.1``) and of 1.2 (``eco/1.2``) stand apart: 1.1 is still built from
its own patches alone, and the 1.2 copy applies both sets in that order.

Patches
-------

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``rtl.patch``
     - ``port_filter``: the flop ``out_short`` marks a slot of a line of one or two slots. It is
       registered beside ``out_count``, from ``centre_valid`` and the same look-ahead (``tiny``,
       ``tiny_line``) that kept such slots out of the histogram before. The output ``out_plain`` offers the slot as it left the defect stage (the window
       register ``before_data``, which holds it in the cycle in which its filtered pixels stand in
       ``out_data``). ``out_count`` is kept as it is. ``port_hist``: a slot counts when
       ``in_count`` or ``in_short`` is set, and the bin index takes ``in_plain`` where ``in_short``
       is set. ``port_regs``: a receiver write is acknowledged at once, and the counter ``hold``
       (loaded with ``HOLD_CYCLES``, 19) sets ``dirty`` so that the copy is launched 20 cycles
       after the port took the write. ``settle`` covers the hold. ``top_regs``: ``ID`` 1.2. ``lsched_port``: the two new wires from ``u_filter`` to
       ``u_hist``.
   * - ``model.patch``
     - the pixel path for a line of any length, and the histogram of dropped lines
   * - ``tb.patch``
     - the histogram, settings-window and reset tests, the dropped lines in the camera model's
       expected histogram, event-timed stops checks and the new ``ID``

The faults are planted back for sign-off's ``faults`` check by ``faults/*.patch``, one a fault,
each applied on top of the 1.2 copy.

Method
------

The method is that of 1.1 (``eco/1.1/README.rst``), at each level:

1. Synthesis of the patched level with the 1.0 script and settings gives the reference of the
   equivalence check.
2. The query evaluates the routed netlist and the new one on random patterns of the nets that both
   have by name, with ``scan_en`` and ``test_mode`` at 0. The expected new and changed registers
   are listed in ``port_registers.txt`` and ``top_registers.txt``, and any other result stops the
   query. Each new or changed register's cone is copied whole, down to register outputs, ports and
   macro outputs of the routed netlist. The 1.1 trials that reused inner nets of 1.0 failed
   equivalence; the cause, found before the partition's query ran, is in
   ``runs/017-eco-1.2.rst``.
3. The stage script (``flow/eco_stage.tcl``, read by each level's ``eco.tcl``) adds the copied
   gates and the new flops as scan flops, moves the changed registers' data inputs, removes gates
   left without a load, legalizes with every cell of the start locked, stitches each new flop into
   the chain of its own clock leaf, repairs setup and hold on the new nets alone, routes the
   changed nets with every other net held, and stops on a routing violation or on any start cell
   that moved or changed.
4. The partition's stage writes ``build/lsched_port_1_2``, and ``make lsched_port_1_2`` streams its
   GDS and writes its abstract and timing views as the 1.0 partition's were written (one corner a
   session). The top's stage reads ``build/lsched_top_eco/6_final.odb`` with the 1.2 partition's
   views and writes ``build/lsched_top_1_2``.

Estimate
--------

The estimate comes from the RTL change, before the stages ran. The partition:

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - new flops: ``out_short`` (rx_clk), ``hold`` (five, clk_core)
     - 6
   * - ``out_short`` from the look-ahead, ``hit_valid`` as an OR
     - 8
   * - the bin index of four pixels, copied whole: a 48-bit select and four multiplications by 71
       (bits 18 to 12 of a three-term sum)
     - 330
   * - the hold counter, ``settle``, ``dirty`` and ``cfg_ack`` with the accept decode
     - 35
   * - buffers and hold repair on the new paths
     - 40
   * - total added
     - about 420
   * - removed: the 1.0 cones of the 28 bin-index registers, ``hit_valid``, ``settle``, ``dirty``
       and ``cfg_ack``
     - about 280

Nets routed again: one a new cell (about 420), the removed cells' nets (about 280), the 1.0 nets
that feed the copied cones (about 130: ``out_data``, ``before_data``, ``out_count``, the window's
valid and first flags, ``tiny_line``, the pin registers, ``hist_wait``, ``hist_done``, ``idle``),
the six split scan nets and the clock and scan-enable leaves of the new flops, about 850 in all.

The top: ``bus_rdata[1:0]`` take new cones for ``ID`` (the read multiplexer of two bits copied
whole, about 25 gates, and about 10 buffers), and about 25 gates of the 1.1 top, among them the
1.1 ECO's copy of the bit-0 cone, are left without a load. Nets routed again: about 35 new, 25 of
removed cells and 40 that feed the cones, about 100.

The goals are twice the estimates: partition at most 840 cells added, 560 removed and 1,700 nets
routed again; top at most 70 added, 50 removed and 200 nets; no start cell moved or resized at
either level. Each removed cell is named in the ``[frozen]`` table's ``except`` list, which
``make eco-removed-1-2`` writes from the stages' records.

Sign-off
--------

``signoff/lsched_port_1_2.toml`` and ``signoff/lsched_top_1_2.toml`` include the locked limits of
their level and the settings that they share with 1.0, with the patched copy's design file, the
patched synthesis as ``files.synth`` and a ``[frozen]`` table whose start is the 1.0 partition DEF
or the 1.1 top DEF. Both keep ports, pins, pin order, outline and placement. The top's
``[[macro]] lsched_port`` takes the 1.2 partition's LEF, GDS, Liberty and report, so the levels
check judges the top on the 1.2 partition. Each configuration plants its fixed faults back under
``[[fault]]``, and the bench must fail on each.

The margins to keep are those of 1.0 at the partition (setup in r1 at SS +155.8 ps, worst hold
+12.1 ps) and those of 1.1 at the top (+26.7 ps, +17.3 ps). The bin-index cones lie on rx_clk
paths with more than 5 ns to spare, and the hold counter's paths start and end in ``port_regs``.

``runs/017-eco-1.2.rst`` gives the queries, the trials and the partition's first whole sign-off,
and ``runs/018-release-1.2.rst`` the release run: a clean ``make signoff`` that built all three
releases and gave SIGNOFF PASS for both 1.2 configurations with the release bars, with every own
check passing on the 1.2 layouts. ``make check-known-faults`` shows both fault tests failing on
1.0 and passing on 1.2, and ``make switch-test-1-2`` runs the switching test on the 1.2 RTL and
netlists.
