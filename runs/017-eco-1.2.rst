017: release 1.2, ECOs of the partition and the top
===================================================

Release 1.2 fixes the two partition faults of run 013 (every pixel of a dropped line counts in the
histogram, and a receiver setting reaches the receiver only after its AHB write has ended) and
gives the top ``ID`` 0x4C530102. The partition's change is an ECO on
``build/lsched_port/6_final.odb`` of release 1.0, the top's an ECO on
``build/lsched_top_eco/6_final.odb`` of release 1.1, both made by ``scripts/eco12.mk`` from the
patches in ``eco/1.2`` (``eco/1.2/README.rst``). The 1.0 and 1.1 layouts in the working build kept
their DEF SHA-256 of runs 012 and 015 throughout.

Before the patches
------------------

The specification change and the ECO plan (0cee8ec) were read against the RTL before any patch was
written. The reading gave 13 findings, three of them serious: the hold count was one cycle off
between the plan and the patch table, a clock switch inside the hold widens the early side of the
window, and the note said nothing of lines longer than 480 cycles, which the receiver cuts. All 13
went into that commit: the copy is launched 20 clk_core cycles after the port takes the write, the
window is 28 ns (36 ns with a switch in the hold), the margins count the camera input delay, the
request path to the port is 7 cycles, and the top's cell goal is 70.

The 1.1 trials that reused nets
-------------------------------

Run 014's trials 1 and 3 reused inner nets of the 1.0 top and failed sign-off's equivalence check
on ``u_regs.bus_rdata[31:24]`` and ``u_regs.irq_level``. We found the cause before the partition's
query ran. Both trials joined two copied gates to ``_06531_``, the raw QN output of
``u_core_reset_sync.stage[1]``, where the new netlist has ``_10763_``, the same reset behind the
synchronizer's test-mode bypass (an AND with the inverted ``test_mode``). The two nets are equal
only while ``test_mode`` is 0. The query held ``scan_en`` and ``test_mode`` at 0 in its patterns and
in its exact proof, while sign-off's equivalence check holds only ``scan_en``, so the netlists
differed in test mode. The right 1.0 net existed (``_10754_``), but the query's table of nets by
value let register outputs take a value's slot ahead of inner nets.

We showed it with the equivalence tool on text rebuilds of trial 3's netlist against the patched
synthesis: with ``scan_en`` held and registers matched, exactly the nine registers failed, each
counterexample with ``test_mode`` at 1 and ``_06531_`` the sole suspect; with ``test_mode`` also
held, or with the two gates copied instead of joined, it passed. Of the 213 pins that trial 3
joined to 1.0 nets, only these two differ with both test ports free. Sign-off itself was not run on
the rebuilds, which lack the trial's scan flops and dead-gate removal.

The query's ``--reuse`` option now proves each reused net over every assignment of its leaves with
``scan_en`` and ``test_mode`` free, and tries up to eight routed nets of the same functional value.
The partition's query copies cones whole. The top's uses ``--reuse``, and sign-off's equivalence
check passed on it (6 of 6).

The queries
-----------

The patched partition synthesizes to 24,175 cells (1.0: 23,944), the patched top to 24,506.

.. list-table::
   :header-rows: 1

   * - level
     - new registers
     - registers whose next state changes
     - gates copied
   * - ``lsched_port``
     - 6: ``u_filter.out_short``, ``u_regs.hold[4:0]``
     - 32: ``u_hist.hit_bin[3:0][6:0]``, ``u_hist.hit_valid``, ``u_regs.cfg_ack``, ``u_regs.dirty``,
       ``u_regs.settle``
     - 362, whole cones
   * - ``lsched_top``
     - none
     - 2: ``u_regs.bus_rdata[1:0]``
     - 14, with 32 routed nets proved equal and reused (63 as whole cones)

The new flops went into the chains of their own clock leaves: ``out_short`` ahead of
``u_filter.out_side[5]`` in the receiver chain, the five ``hold`` bits ahead of
``u_regs.hist_start`` in the core chain.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - port 1
     - the stage as for 1.1: nets with M1 to M3 wire within 1 um of a new cell left free
     - 368 cells added, 139 removed; the stage routed 2,436 nets again, 1,796 of them freed beside
       new cells, against a goal of 1,700
   * - port 2
     - free only within 0.3 um (``PORT12_FREE_MARGIN``)
     - 870 nets freed, 0 routing violations, 865 nets rerouted by sign-off's count; electrical
       failed, 101 pins over the 0.32 ns slew limit (worst 0.367 ns at ``eco12_cell_66/B2``), on
       the two nets from ``out_short`` that select the histogram's 48 pixel bits
   * - port 3
     - ``repair_design`` on the new nets before timing repair (``ECO_REPAIR_DESIGN``)
     - 2 buffers inserted, 1 cell resized: 370 cells added, 139 removed, none moved or resized;
       electrical 19 of 19
   * - top 1
     - whole cones
     - stopped at once: ``eco_cell_0`` already names a cell of the 1.1 ECO. Names now take a
       prefix a release (``eco12``), and the stage refuses a name the database holds
   * - top 2
     - prefix ``eco12``
     - 65 cells added, 42 removed, 287 nets rerouted by sign-off's count, against a goal of 200
   * - top 3
     - free only within 0.3 um
     - 244 nets rerouted
   * - top 4
     - ``--reuse``
     - 15 cells added (14 gates, one buffer), 24 removed, 137 nets rerouted; equivalence 6 of 6
   * - top 5
     - trial 4 on the views of port trial 3
     - 15 added, 24 removed, none moved or resized

The estimate of the top's cone (25 gates) was low: the read multiplexer of a bit takes about 30.
Copied whole, the cone alone took the top over its net goal, which the proved reuse meets. The
stage frees a net with lower-layer wire near a new cell so that the router can reach the cell's
pins; at 1 um the dense partition freed 1,796 nets, at 0.3 um 870, with no routing violation.

The partition's sign-off
------------------------

``signoff run signoff/lsched_port_1_2.toml --release -j 10`` on trial 3's layout (0b35c87 with the
stage change of 6500470) passed 30 checks; only ``record`` failed, as ``runs/signoff.csv`` had no row
for the new configuration yet, which the release run writes. ``faults`` passed 2 of 2: with either
fault planted back (``eco/1.2/faults``) the bench failed. ``levels`` and ``antenna`` do not apply.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (run 012)
     - 1.2 (this run)
   * - setup slack r1 / r2 / shift, SS
     - +155.8 / +395.9 / +843.4 ps
     - +155.7 / +395.1 / +843.4 ps
   * - worst hold slack (FF)
     - +12.1 ps
     - +12.1 ps
   * - cells added / removed / moved / resized, nets rerouted
     -
     - 370 / 139 / 0 / 0, 863 (goals 840 / 560 / 0 / 0, 1,700)
   * - mutants all / control, default draw
     - 29 / 19 (runs 013, 016)
     - 28 / 18
   * - line and branch coverage
     - 99.2%, 98.5%
     - 99.2%, 98.5%
   * - power, IR drop
     - 8.647 mW, 0.20%
     - 8.660 mW, 0.20%

The worst setup path in r1 at SS is the 1.0 path from ``u_request.time_base[0]`` to
``u_request.time_base[21]``, 0.07 ps below 1.0's (+155.68 against +155.75 ps). Its cells and wires
are untouched; the load of ``_26373_`` rose from 2.319 to 2.358 fF, as a neighbouring net that ran
beside a new cell was routed again, and the path's arrival moved by 0.1 ps. We kept it: it is
coupling on an unchanged path, far inside the margin, and holding those neighbours too would have
shorted new cells' pins (1.1's trial 2). Worst hold is the 1.0 figure, +12.12 ps against +12.11.

Through the new logic, an own OpenSTA run on the stage's netlist and SPEF with the r1 constraints
and propagated clocks (not a sign-off figure) gives, at SS, setup +433.7 ps from
``u_regs.addr_pin[7]`` to ``u_regs.hold[1]`` (clk_core) and +5,118 ps from ``u_filter.out_short`` to
``u_hist.hit_bin[0][5]`` (rx_clk); at FF, hold +43.8 ps from ``u_filter.out_count`` to
``u_hist.hit_valid`` and +54.2 ps on ``u_regs.dirty``. At the top, through its 14 new gates:
setup +140.8 ps from ``u_ahb.bus_addr[7]`` to ``u_regs.bus_rdata[1]`` at SS, hold +47.4 ps at FF.

The default draw left four survivors at the partition. Mutants 28 and 97 are those of 1.0, with
their reasons in run 013. Two are new:

- Mutant 101 (bit 2 of the hold counter's decrement stuck at 0) launches the copy 8 clk_core
  cycles early. On a hand-made copy it breaks the window only for writes that end within about
  0.7 ns after the rise, at the clk_a phases that give the earliest copy and on ports behind the
  far bus stage; the sweep's points, 3 ns apart, missed them. The window test now ends with eight
  writes that end 0.01 to 0.02 ns after the rise in r1 at those phases (d652a0a, after the release
  run), and ``late,window`` fails on the mutant in both simulators.
- Mutant 5 (``frame_rise`` inverted as the load condition of ``u_input.frame_threshold``) makes
  the threshold follow the receiver's copy in every cycle but the rise. The defect stage takes its
  own copy of the threshold at each frame's first slot, so a DEFECT copy that lands inside a frame
  never reaches its pixels, and the mutant only takes a copy one rx_clk cycle later at the rise.
  By the plan's derivation a write that ends at or after the rise lands at least two rx_clk cycles
  after the frame has latched its settings, so the shift stays inside the window where the note
  allows either value. A DEFECT write inside a three-line frame, added to the window test, passes
  on it as the note requires. We count it as equivalent at the pins.

The bench
---------

The tests were written from the note by others than the author of the RTL patch, on the patched
copy, and each was run on the 1.1 RTL, where the tests of the two fixes fail.

.. list-table::
   :header-rows: 1

   * - test
     - checks
     - on the 1.1 RTL
   * - ``histogram``
     - lines of 1, 2, 3 and 7 slots and a long line (500 cycles), all dropped, with the filter on; the
       same short lines and a full line with ``FILTER_BYPASS``; a line dropped for a full ring;
       every bin of each readable bank against the model, on a steep ramp pattern with defect
       correction, so that a wrong mirror moves pixels
     - fails: 1,960 of 1,980 pixels, the 20 of lines of 1 and 2 slots missing
   * - ``window``
     - each receiver setting, write ends from about -41 to +11 ns around the rise in steps of 3 ns
       over two ports, r1 and r2, two rx_clk phases against hclk; each frame judged bit for bit
       through its histogram; eight ends just after the rise and a DEFECT write inside a frame
       (d652a0a)
     - fails: seven frames took the new value 2 to 11.5 ns after frame valid rose
   * - ``reset_copy``
     - each reset alone as a BLACK_0 write ends, before its copy lands, with traffic on another
       camera, and an access in the first cycle after each reset
     - passes (1.1 has no pending copy after the end of a write)
   * - ``flush_one_line``, ``flush_no_history``
     - the two cases the README listed where the model departed from the note; rows, gains, ROWS
       and LOST at the pins
     - pass on the RTL; the model was wrong in both, and is mended (``eco/1.2/model.patch``)

The model now has the pixel path of a line of any length, and the camera model counts every pixel
of a dropped line in the expected histogram. The stops checks ``ties_across_pairs`` and
``reads_meet_passes`` take their clock stops from rx_clk edges counted from frame valid and line
valid, and still catch mutants 10 and 94 of the second draw (checked on hand-made copies). The
STATUS-read count of the stops run waits for the last read to return, a race that the shorter
receiver writes exposed.

Sign-off allows twelve runs and no reach into the design. The bench takes several tests in one run
(``+test=lines,histogram``), each from its own power-on, and the flush tests judge rows and
counters at the pins only. The runs take 82 s together in sign-off on the loaded machine, against
its 40 s guide.

The bench work found three cases that the note leaves open, and no test reaches: which bank counts
a line that frame valid cuts, which counter takes a line of bad length that meets a full ring, and
the least line blanking. The window test reaches bits 9 to 11 of the black offsets only from a zero
old value.
