020: release 1.3, the recovery ECOs of the partition and the top
================================================================

Release 1.3 recovers area and power on the routed 1.2 layouts of both levels with two stage scripts
a level (``eco/1.3/README.rst``): the recovery stage takes out hold-repair buffers, orders the scan
chains and swaps gates to regular Vt, and the hold stage gives the delay that is still needed with
the library's hold cells. Both are timed on openroad's extraction of their input, and a routed check
stops the build on any hold miss. The causes come from run 019.

Extraction and timer
--------------------

On the routed 1.2 partition the router's own extraction gave 23.88 pF of net capacitance, sign-off's
21.63 pF. ``flow/extract_def.tcl`` gave 21.6255 pF, sign-off's figure, on all 28,596 nets that both
hold (the largest difference on any net under 1e-9 pF). On that SPEF the router's timer read:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - partition, router
     - partition, sign-off
     - top, router
     - top, sign-off
   * - setup r1, SS
     - 150.12
     - 155.68
     - 27.0
     - 26.7
   * - setup r2, SS
     - 375.92
     - 395.10
     - 186.6
     - 186.3
   * - setup shift, SS
     - 843.38
     - 843.39
     - 729.7
     - 729.8
   * - hold, FF (r1; shift at the top)
     - 12.21
     - 12.12
     - 23.8; 16.5
     - 23.8; 17.4
   * - hold, SS
     - 37.01
     - 37.00
     -
     -

Hold agrees within 1 ps, setup in r1 and r2 reads up to 19 ps lower in the partition. The gap sits at
the ports: the router gives ``clk_core`` 17.3 ps of input arrival against sign-off's 23.6 ps, and
reads a few ps more on some gates (``u_request.slot[0][40]``, 150.1 against 160.0 ps). The hold
stage's estimate of its new cells, which it times without wires, read hold 0.2 to 0.3 ps above the
routed result in every trial.

Trials
------

All trials ran on copies outside the build, from the routed 1.2 databases.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - partition 1
     - every hold buffer out; a nearest-neighbour walk over each chain with the arrival falling
     - the walk left flops behind and reached them by hops of up to 168 um; scan wire 9,938 to
       10,335 um; the hold stage lost 32 ps of r1 setup at ``lnk_data[104]``, whose scan hop now ran
       100 um to the chain's last flop
   * - partition 2
     - class exceptions set in r1 alone
     - paths of other classes were repaired in r2 and shift: 2,161 cells added for 1,875 removed
   * - partition 3
     - windows of six flops, no window longer than before; HB1 on scan hops of late flops;
       every class rebuilt
     - sign-off on it: 1,875 removed, 823 added, 5,713 nets; setup r1 156.08 ps, r2 400.07 ps; hold
       7.98 ps; power 8.6580 mW against 8.6604 mW
   * - top 3
     - every class rebuilt
     - camera inputs 355.8 ps short in shift at SS, r1 setup at 4.9 ps: camera, port and partition
       chains stay where needed
   * - top 4
     - rebuild of scan inputs, data and SRAM pins only; margins of the plan
     - 8,500 removed, 713 added (476 for scan loads); router: r1 33.4 ps, r2 239.4 ps, hold 2.2 ps;
       every Vt swap was taken back, since the start read 26.97 ps against a floor of 27.0 ps
   * - partition 4
     - as top 4
     - 1,556 removed, 781 added; router's r2 374.4 ps, hold 8.2 ps

Two faults of the stages came out of the review of the plan (doc/design_review.rst, J1 to J6) and a
probe. Taking back a class's false paths with ``unset_path_exceptions -hold -from`` a list of ports
also took back the SDC's own hold exception on any port of the list: on the 1.2 partition, hold
paths from ``rx_rst_n`` appeared after such a take-back. And the scan order wired scan inputs straight
to a flop's output where a repair buffer stood on the hop.

The build
---------

The review of the plan (J1 to J6) and the first builds changed the stages three more times before
the layouts below:

- The first partition build padded its ports to 25 ps and took 22 ps of r2 setup from ``cfg_req``
  (sign-off r2 373.6 ps against 395.1 ps). Ports, camera inputs and partition pins now keep the
  buffers that their margin needs and get cells only where hold is missed, and a chain behind a
  gate fed by a data input counts as a port's (``lnk_ready``).
- Flat timing of the second build read shift hold 10.7 ps short at SS and 3.2 ps at FF on the
  partitions' receiver-core paths (``u_port4``, ``rd_gray[0]`` into its synchronizer), which the
  rebuilt chains held at the flow's 50 ps bound where 1.2's buffers gave more. The 1.3 settings
  keep 80 ps. Flat shift hold then read +5.1 ps at SS and +1.1 ps at FF.
- Rebuilding those chains for 80 ps cost r1 setup at sign-off (151.75 ps against 155.68 ps), and
  power rose to 8.6602 mW. A chain whose logic joins registers of different clocks in r1 is now a
  crossing chain and stays where needed, and hold repair keeps every path above the 1.2 worst r1
  slack as sign-off read it (156 ps in the partition, 27 ps at the top).

``make lsched_port_1_3 lsched_top_1_3`` in the working build at ea81741 gave the partition that
was signed off below and a top whose stages ran again after the partition's last change (its DEF
byte for byte that of the build before it):

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - hold-repair buffers removed (of 1.2's)
     - 1,102 of 1,875 (523 data, 574 scan, 5 SRAM)
     - 8,169 of 11,076
   * - buffers kept: camera, port, crossing, partition pins
     - 143, 194, 436, 0
     - 2,333, 406, 168, 0
   * - hold cells added, of them for scan loads
     - 577, 356
     - 705, 477
   * - gates swapped to regular Vt
     - 7
     - 313 (984 candidates, 671 taken back)
   * - scan inputs rewired; scan wire
     - 1,576; 9,938 to 9,304 um
     - 1,506; 13,849 to 13,213 um
   * - hops clocked later at the scan input, in all
     - 2,564 to 2,385 ps
     - 1,649 to 1,492 ps
   * - routed check, router's timer on openroad's extraction
     - hold +7.99 ps (FF), setup r1 149.55 ps, r2 378.96 ps
     - hold +0.32 ps (FF, shift), setup r1 33.45 ps, r2 252.65 ps

Sign-off
--------

``signoff run signoff/lsched_port_1_3.toml --record`` (55 minutes)::

   SIGNOFF FAIL lsched_port_1_3 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, record
   FAIL  goals        9 of 10 items passed, 0 s
           fail power_mw: 8.6616 (at most 8.6594)
   PASS  faults       4 of 4 items passed, 931 s

The row ``lsched_port_1_3:goals:power_mw`` in ``tb/pending`` now lists the miss, so the partition
stands at SIGNOFF OPEN. Every other goal passed: 577 added, 1,102 removed, 7 resized, 0 moved,
4,375 nets rerouted, cell area 4,463.0 um2 (goal 4,474.75), setup r1 156.25 ps and r2 396.09 ps at
SS. The four faults failed as they must: both fixed faults of 1.2 in the bench, the broken chain
("cannot trace the chains") and the moved flop ("CHAINS differ") in the 1.3 scan check.

The partition's power went up by 1.2 uW. Its hold buffers drew 8.8 uW in all (run 019). Of the
groups, the clock network rose by 3.5 uW (0.9689 to 0.9724 mW) with no clock cell changed: its wires
were held, and the rerouted nets beside them add coupling. The hold cells that 1.3 adds switch with
the same nets as the buffers that they replace.

The top's full sign-off was started after the partition's and stopped when the clock check below
found the swapped clock buffers. Before it, ``signoff run signoff/lsched_top_1_3.toml --only slack``
on that layout passed: setup r1 36.7 ps,
r2 252.7 ps, shift 729.8 ps at SS; hold 0.95 ps (at FF, at the history SRAMs' write data) and
14.3 ps at SS.

Hold slack of every endpoint at sign-off (``scripts/hold_histogram.py``), partition, in ps:

.. list-table::
   :header-rows: 1

   * - release, corner
     - worst
     - 0 to 8
     - 8 to 16
     - 16 to 30
     - 30 to 60
     - 60 or more
   * - 1.2, FF (r1)
     - 12.1
     - 0
     - 266
     - 5,623
     - 4,072
     - 3,000
   * - 1.3, FF (r1)
     - 8.0
     - 1
     - 761
     - 4,982
     - 4,210
     - 3,007
   * - 1.2, SS (r1)
     - 37.0
     - 0
     - 0
     - 0
     - 1,241
     - 11,720
   * - 1.3, SS (r1)
     - 32.1
     - 0
     - 0
     - 0
     - 1,696
     - 11,265

Own checks and tests
--------------------

``make checks-1-3`` on these layouts: clocks, flat timing, SLVT share, floorplan, scan flush of all
20 chains, the four-state reset run, the exception proofs and the comparison of the chains with
1.2's all passed. Flat timing with the 1.3 partition's netlist and parasitics under every copy::

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  (ps)
   r1     SS           33.5          0.0       14.3          0.0
   r1     FF          296.6          0.0        1.6          0.0
   r2     SS          252.7          0.0       14.3          0.0
   r2     FF          399.1          0.0        1.6          0.0
   shift  SS          729.7          0.0       14.3          0.0
   shift  FF          825.7          0.0        0.7          0.0

The clock check passed but read clk_core at 421.6 ps of insertion and 94.0 ps of skew at SS, against
383.0 ps and 69.9 ps in 1.2. The recovery stage had swapped the eight history SRAMs' clock pin
buffers (``clock_pin_buffer_*``) to regular Vt: their names were not on the stage's list of clock
cells, and they have setup slack of their own. The stage now keeps every gate that drives a clock
pin or net (49da197). The partition's layout does not change with it (same DEF hash). The top was
built again: 304 gates swapped, the same 8,169 buffers removed, 705 hold cells added, and the
router's check read hold +2.18 ps at FF in r1 and +0.32 ps in shift. On that top ``make
checks-1-3`` passed again, every check, with clk_core at 399.1 ps of insertion and 73.2 ps of skew
at SS (64.8 ps at FF), rx_clk at 185.0 ps and 13.6 ps, SLVT at 6.62%, and flat timing:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - r1
     - +33.5
     - +14.3
     - +296.6
     - +2.2
   * - r2
     - +252.6
     - +14.3
     - +399.1
     - +2.2
   * - shift
     - +729.7
     - +14.3
     - +825.7
     - +0.7

clk_core still reaches the history SRAMs 16 ps later than in 1.2 with no clock cell changed; we did
not find the cause, and the coupling of rerouted nets beside held clock wires is the likely one, as
in the partition. ``make switch-test-1-3`` passed on these netlists too (1,072 s, twelve switches,
471.5 ps). The SLVT share of
the top is 6.61% (1.2: 5.81%), since it lost 8,169 RVT buffers, and that of the partition 1.04%.

Every chain keeps its ends, length, sense, lock-up latches and flops; 1,217 of the partition's
4,471 receiver hops and 359 of its 1,759 core hops changed, and 767, 722, 17 and 0 of the top's
chains 16 to 19. ``make switch-test-1-3`` passed on the 1.3 netlists of ea81741 in 1,123 s on two threads:
twelve switches, clk_core high and low for at least 471.5 ps, no line lost, repeated or late.

Savings that need RTL
---------------------

Registers and clock trees hold most of the power that the levels control. From sign-off's power of
the final layouts (r1, TT), the flops whose clock runs through no clock gate draw:

.. list-table::
   :header-rows: 1

   * - level
     - flops behind a clock gate
     - flops with an enable, clock free
     - other flops, clock free
   * - partition (1.3)
     - 3,058, 0.006 mW
     - 1,030, 1.088 mW
     - 2,144, 0.528 mW
   * - top (1.2)
     - none (its two clock gates stop whole clocks)
     - 4,803, 6.141 mW
     - 1,926, 2.562 mW

A flop behind one of the partition's gates draws about 2 nW, one with a free clock about 1 uW. Clock
gates on the registers with an enable, one a group of 8 to 32, would save about 1.0 mW in each
partition (8 mW on the chip) and about 5.5 mW at the top, less the gates' own power. That needs RTL
and a new synthesis, so it is left to a later release.


Open
----

- The top's whole sign-off on the layout of 49da197 (``--record``) fails ``electrical``: one pin,
  ``rebuffer10005/Y``, reaches 0.3245 ns of slew at SS in every mode against 0.32 ns. The recovery
  swapped that BUFx3 from super-low to regular Vt on its setup slack alone; the swap does not look
  at slew. The row ``lsched_top_1_3:electrical:slew/*`` in ``tb/pending`` lists it. The fix is to
  take back a swap whose output slew comes within 10% of the limit, and to build and sign off the
  top again. ``goals`` passed 12 of 12: power, cell area, counts and the setup of r1 and r2 at SS.
  ``levels`` failed for two reasons. The partition's GDS was streamed again after the partition's
  sign-off, when the top's build rehashed its stages (same DEF hash, new write times), so no run of
  the partition's own judged that GDS, and a new partition sign-off ahead of the top's clears that.
  ``levels`` also needs the partition's own run to say PASS, and that run is OPEN on its power goal,
  which the recovery misses by its make-up (the hold cells switch with the same nets as the buffers
  they replace). Its row in ``tb/pending`` stands, and the top cannot sign off, until the partition
  meets its power goal. Every other check passed (faults 2 of 2), and ``--record`` wrote the top's
  rows. Since ``levels`` failed, sign-off left the partitions out of the top's power: it read
  85.43 mW (1.2: 154.89 mW, of which 69.28 mW the partitions), so the top's own cells save 0.18 mW,
  and with eight times the partition's 8.6616 mW the chip reads 154.72 mW, under the goal of 154.78 mW.
  The other figures: 599 cells added, 8,169 removed, 304 resized, 0 moved, 16,101 nets rerouted,
  cell area 5,913.3 to 5,310.3 um2, setup r1 +36.7 ps and r2 +252.7 ps, hold +2.2 ps, mutants 29 and
  16, coverage 99.5% and 99.1%, IR drop 1.79%.
- The partition's power goal is missed (above), and listed in ``tb/pending``.
- The top's hold at sign-off is +2.2 ps (+0.95 ps on the top of ea81741) and flat shift hold at FF
  +0.7 ps, on the history SRAMs' write data and the partitions' crossings. The margins keep 2 ps at the top, of which routing the
  new cells took about 1 ps.
- 356 of the partition's and 477 of the top's new hold cells only move scan loads off late flops.
  They are chosen by a floor in the router's terms, which reads r2 up to 22 ps under sign-off at the
  partition's ports; a loss-based rule would need fewer.
- The scan order gains little hold: the hops clocked later sum to 7% less at the partition and 10%
  less at the top, and the chains' wire is 5 to 6% shorter. The measurement had found the scan hops
  within 10 ps of skew (run 019).
- No clean release run and no CI time on an idle machine were made in this run. ``make handoff``
  wrote the 1.3 views of both levels (14 each) beside the earlier ones, from the layouts of 49da197.
