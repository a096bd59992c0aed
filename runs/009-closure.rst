009: closure of both levels and the clean sign-off
==================================================

Run 008 left the top failing drc on two V0.M1.AUX.3 markers and our flat timing check missing hold
in shift by 51.0 ps at SS and 46.0 ps at FF. This run mends both at their causes, shares the stage
scripts of the two levels, and ends with one ``make signoff`` from a clean checkout with ``build/``
empty.

V0.M1.AUX.3
-----------

Many kit cells have a signal pin with a short horizontal M1 stub, exactly as tall as M1's width
(18 nm), with a V0 in it and M1 going on past it on both sides (OR2x2 pin B: stub x 0.018 to
0.077 um, V0 x 0.054 to 0.072 um). The V0 meets the rule only because the stub's top and bottom
edges lie on its own. The router may cross such a stub vertically, in M1's direction, with an
18 nm wire or with the M1 of a VIA12 (18 by 22 nm). Where the crossing lies on the V0's column, M1
reaches past the V0 on all four sides. Both top markers of run 008 were such crossings: a vertical
M1 jumper between two VIA12 through pin B of ``_36539_`` and ``_35340_``, on the M1 track at
x 50.445 and 40.293 um.

A crossing on a track covers a V0 whole only if the V0's centre lies on that track. From the kit's
LEF and GDS, 189 stub V0 in 144 cells (R, L and SL) fall on the M1 track grid at one of the two
site parities, among them OR2x2 B, AO21x1 A1 and MAJx2 B. Mirroring moves such a V0 off its track
only in a cell of an even number of sites, which is why run 008's mirroring helped for OR2x2. A
move by one site works for every cell.

The routed ECO stages of both levels now query the database for every router M1 (wire or via) that
crosses a horizontal pin stub away from its ends (``pin_stub_crossings`` in ``flow/eco.tcl``), move
each such cell one site off its track, and route its nets again. The query does not know where the
V0 lie, so it flags more cells than can fail. A KLayout probe of the rule over the whole GDS (kept
outside the project; sign-off's drc is the project's check) was run on the layouts of run 008:

.. list-table::
   :header-rows: 1

   * - layout
     - V0 in the GDS
     - markers, whole GDS
     - cells the query flags
   * - partition, routed (run 008)
     - 1,075,284
     - 0
     - 18
   * - partition, final (run 008)
     - 1,292,396
     - 0
     - 18
   * - top, routed (run 008, a18efab)
     - 23,431,157
     - 2 (``_36539_``, ``_35340_``)
     - 26, both marked cells among them
   * - top, final (run 008, c0ca294)
     - 29,016,524
     - 0
     - 24

Flat hold in shift
------------------

In shift both clock pins of a partition take scan_clk, and the partition is timed with the two
arriving together. At the top, clk_core reaches its pin through the clock mux and the clk_core
tree, and rx_clk reaches its pin from the receiver mux on the bottom edge through a chain of 30 to
33 LVT buffers. Each path is about 450 ps at FF and 800 ps at SS from the scan_clk net where they
part. We probed the failing paths of run 008's layout (c0ca294) with flat timing, by the side of
each crossing inside the partitions:

.. list-table::
   :header-rows: 1

   * - hold in shift at FF (ps)
     - core to receiver
     - receiver to core
   * - partition alone, both pins together
     - +25.7
     - +34.4
   * - flat, u_port0 (rx_clk pin 4.7 ps after clk_core)
     - -29.5
     - -3.3
   * - flat, u_port4 (rx_clk pin 14.6 ps after clk_core)
     - -33.7
     - +11.8
   * - flat, worst partition (u_port6)
     - -46.0
     - +11.7

Both directions lost 22 to 72 ps at once, more than any skew between the pins explains. The cause
is 5% OCV over the two separate paths: a hold check between the two sides launches on one path at
0.95 and captures on the other at 1.05, which takes about 5% of their sum, 45 ps at FF and 80 ps at
SS. Aligning the pins alone could not close it.

We first tried to shorten the separate paths by feeding each receiver mux's test input from the
clk_core tree above the partition, with a branch of buffers down a channel to the mux. On placement
estimates the rx_clk pins then arrived 3 to 166 ps after their clk_core pins from every level of the
tree, because the rx_clk pin lies 172 um below the clk_core pin and the branch cannot overtake the
trunk. We dropped that trial.

What closed it:

- The partition's hold repair keeps 50 ps more on the paths between its receiver and core registers
  in shift (``hold_margin_across_receiver``, a bound of the flow only). The partition took 1,032
  hold buffers in its tree stage against 725, and its design area rose from 5,853 to 5,954 um2.
- The top's tree stage aims each receiver chain 70 ps early on placement estimates, and its routed
  ECO trims each chain on the extracted wires by swapping stages to SLVT or RVT buffers of the same
  footprint until rx_clk and clk_core arrive together at FF.
- After that, flat timing read the camera inputs into the partitions 3 to 11 ps short in shift,
  15 to 18 ps below the top's own reading through the timing view. The routed ECO keeps 20 ps more
  hold on the camera inputs in shift.
- Flat timing read the stream outputs -13.5 ps in shift at FF against +37.2 ps at the top: read in
  the flat session, the mode file took the mean clock arrival over every partition register and
  moved the port budgets' reference pin into a partition, with 43 ps less common-path credit. Flat
  timing now reads each mode's constraints as the top alone holds them at that corner, written out
  whole, so that the budgets count from the same reference registers as the top's own timing.

The forwarded clock's slew
--------------------------

Before its whole sign-off we read the flow's worst setup, hold and slew of the rebuilt top at
f0c9fd7, one mode a session, as the routed ECO stage reads them. The worst slew, 324.0 ps at SS
against the 320 ps limit, sat on the input of the port buffer of ``m_axis_aclk``: the clock mux, a
kept AO22x2, drove both the clk_core tree's root buffer and 260 um of wire to that buffer on the
left edge (256 um in run 008, which passed). A tree buffer beside the mux now drives that wire
(fc82ec9). The flow's worst slew on the layout of fc82ec9 is 264.2 ps at SS (``hold14068/A``).

Unloading the mux made the clk_core tree faster, and the receiver chains, still aimed 70 ps early,
came out 55 to 64 ps early at FF once routed, more than the routed trim can take back (every stage
swapped to RVT left 14 to 26 ps). The chains are now aimed 15 ps early. We stopped the clean run of
f0c9fd7 after the partition's sign-off (SIGNOFF PASS) and started it again at fc82ec9.

On the layout of fc82ec9 the routed ECO found each rx_clk pin 19.6 to 33.7 ps early at FF and
swapped 12 to 20 of the 26 to 28 stages of each chain to RVT, which brought FF within 1.4 ps. The
same swaps slow the chain about three times as much at SS, where the rx_clk pins now arrive 70 to
90 ps after their clk_core pins. The partition's 50 ps of crossing margin covers that: flat timing
reads shift hold at +12.2 ps at SS and +12.7 ps at FF. The two corners cannot both be aligned by
swapping flavours of one buffer; a chain whose delay scales from SS to FF as the clk_core trunk's
does is the next step if the margin is needed elsewhere.

Stage scripts and checks
------------------------

- The clock tree, global route, detailed route and final stages are one script each for both
  levels (``flow/cts.tcl``, ``grt.tcl``, ``route.tcl``, ``final.tcl``); each level gives its
  settings in ``flow/LEVEL/settings.tcl`` and its tree steps in ``flow/LEVEL/trees.tcl``. Rerun
  at 8 threads from the same inputs before any other change, every stage of both levels came out
  byte-identical to the per-level scripts (databases, DEF, netlist and SPEF compared with ``cmp``).
- The final stage reads the router's own violation count from the markers it stores and fails
  unless it is zero; the top's log had printed no number. ``check-routing-count-refuses`` shows the
  stage failing on a routed partition with one cell mirrored under its wires.
- The flow's timer against sign-off is run 010. The top's routed ECO now repairs slew limits with
  the scan controls freed from case analysis, and keeps the wire-length rule for the kept port
  buffers.
- Each timing exception inside one clock names its proof or assertion in the constraints plan
  (``check-exceptions``, and assertions in the bench).
- CI runs coverage at both levels and its independent steps side by side: 961 s from a clean
  clone at 8 cores against 1,778 s before (both on a loaded machine). The bench took 40.2 s at the
  partition and 34.2 s at the top, against 67.4 s and 58.2 s, with the same outputs, figures,
  coverage and mutant verdicts.

The clean sign-off
------------------

``git clone`` of fc82ec9 into an empty folder, then
``make NUM_CORES=8 CHECK_THREADS=4 signoff SIGNOFF_ARGS="--record -j 12"``: both levels from
synthesis to GDS with their routed ECO stages, the whole sign-off of each level in turn, then every
own check. Each level's sign-off ended SIGNOFF PASS (partition 20 minutes, top 74 minutes)::

   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       21 of 21 items passed
   PASS  crossings    12 of 12 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS lsched_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

   SIGNOFF PASS lsched_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clean checkout has no lock folder beside it, so lock was not applicable there; the same
command with ``--only lock`` in the working checkout passed at both levels (2 of 2 items each).
The routed ECO moved 22 partition cells (4 of them mirrored after the move) and 13 top cells off
the M1 track; the query then found no crossing left at either level, and sign-off's drc, on its
sampled windows, found nothing.

Every own check then passed (``make signoff`` ended with status 0 after 2 hours 2 minutes):

.. code-block:: text

   check-clocks: pass        clk_core 380.2 ps insertion, 69.2 ps skew at SS (59.8 ps at FF)
   check-flat-timing: pass   r1 setup +8.3 ps at SS; shift hold +12.2 ps at SS, +12.7 ps at FF
   check-vt: pass            SLVT 1.03% of the partition's cells, 5.89% of the top's
   check-floorplan: pass
   check-scan: pass          all 20 chains flushed in the final netlists
   check-reset-x: pass
   check-exceptions: pass

The switching test ran beside the sign-offs on the same netlists (run 011) and passed. After the
sign-offs, ``make handoff pictures`` in the same checkout wrote the 14 views of each level with
their listings; every written SDC, read alone in a fresh timer, gave the same worst slack in every
path group as the mode file (574 s with the pictures).

.. list-table::
   :header-rows: 1

   * - figure
     - run 008
     - run 009
   * - partition setup r1 / r2 / shift at SS (ps)
     - +109.2 / +407.0 / +842.2
     - +155.8 / +395.9 / +843.4
   * - partition hold at FF, every mode (ps)
     - +12.6 / +12.6 / +9.3
     - +12.1
   * - top setup r1 / r2 / shift at SS (ps)
     - +23.0 / +182.6 / +649.4
     - +2.9 / +162.6 / +730.9
   * - top hold at FF, every mode (ps)
     - +19.0 / +19.0 / +11.9
     - +23.7 (worst corner +22.4, shift at SS)
   * - flat setup r1 at SS / flat shift hold at SS, FF (ps)
     - +7.6 / -51.0, -46.0
     - +8.3 / +12.2, +12.7
   * - clk_core insertion / skew, r1 SS (ps)
     - 414.0 / 90.6
     - 380.2 / 69.2
   * - IR drop, partition / top
     - 0.20% / 1.79%
     - 0.20% / 1.79%
   * - power, partition / top (r1, TT, workload)
     - 8.646 / 154.8 mW
     - 8.647 / 154.7 mW
   * - partition design area (flow)
     - 5,917 um2
     - 5,954 um2 (hold repair on the crossings)

The top's setup in r1 at SS fell from +23.0 to +2.9 ps. The worst path runs from ``m_axis_tready``,
whose budget counts from ``m_axis_aclk`` at the port, through 13 hold buffers that shift mode asks
for, into ``u_pipe.u_stream.skid_data``. The tree buffer that now drives the forwarded clock's wire
brings ``m_axis_aclk`` to the port later (415.8 ps of clock network at SS), which moves the input's
launch later by as much. The margin is eaten but not missed; moving the shift hold delay of that
input off the r1 path is the next step.
