005: repair buffers and the clock mux at the top
================================================

Run 003 left 20,214 ``rebuffer`` cells in the placed top and put them down to
the estimate of the channel wires. With the partition's routed views the top
placed at -287 ps (r1), and the placed design again held about 20,000 of them.
We measured where they sit before changing anything.

Where the buffers were
----------------------

Tracing each ``rebuffer`` back to the first cell that is not a repair buffer
gave 8,452 driving nets. 5,972 of them carry one buffer and 1,259 two; 11,134
of the buffers sit on nets under 10 um, behind full adders, gates and flops in
the left arm. Only about 2,000 are on the channel nets (1,001 on the links, 407
on the request stamps, 284 on the camera inputs). The estimate of the channel
was therefore not the main cause.

The router's own repair also cures coupling noise on resets, inputs of blocks
and wires over blocks, unasked and with no limit of the project behind it. It
was on in this flow. Turning it off (``skip_noise_repair`` in the tools' hooks)
removed three quarters of the buffers.

The worst path
--------------

The -287 ps path ran from the clock mux's ``enable_b`` flop to ``u_status_sync``
over 1,200 ps, with a slew of 614 ps at the flop::

   u_clock_mux.enable_b$_DFF_P_/QN   37.8 fF  613.7  274.9
   _30068_/Y (INVx2)                 39.7 fF  486.4  432.5
   rebuffer1458/Y (BUFx16f)                         275.5

The clock pins sit low on the left edge, and the placer had put the mux and its
synchronizers between u_port0 and u_port1, 190 um from the clk_core register of
the status synchronizer. The plan has the mux in the left arm at the corner of
the L. The floorplan now gives the 21 cells of ``u_clock_mux`` a region of
20 x 12 um below the last history column, at the corner.

Channel layers
--------------

The 2,140 nets between the partitions and the top's logic were then kept to
M5 to M7 (C) or M4 to M7 (D) from the first estimate on. Within M5 to M7 only
M6 runs along the channel.

Results
-------

Placement at r1, SS, placement estimates; cells without taps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - rebuffer cells
     - cells
     - WNS (ps)
   * - 003 rerun
     - none (old mux place)
     - 19,595
     -
     - -287.1
   * - A
     - mux region, input port buffers
     - 20,496
     - 46,946
     - +45.9
   * - B
     - A, noise repair off
     - 5,771
     - 31,046
     - +46.4
   * - C
     - B, channel nets on M5 to M7
     - 5,668
     - 30,986
     - +32.1
   * - D
     - B, channel nets on M4 to M7
     - 5,633
     - 30,895
     - +41.4

The flow takes C, since the plan routes the channel on M5 to M7; its global
route is in run 006. In the flow's own placement of C, 5,188 ``rebuffer`` cells
remain on 1,971 nets: about 2,000 behind gates, 429 on scan_en, 630 on the
window's unpack registers that write the history SRAMs, 425 on the link data
and 275 on the request stamps.
