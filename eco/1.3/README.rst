Release 1.3: power and area recovery
====================================

Release 1.3 takes out of the routed 1.2 layouts of both levels the hold-repair buffers that sign-off
does not need, gives the delay that is still needed with the library's hold cells, puts the scan
chains in an order that follows the routed clock trees where the place allows, and moves gates off
low threshold voltage where setup allows. The RTL of both levels is 1.2's and ``ID`` keeps its value
0x4C530102. Pins, outlines and the place of every kept cell stay, so the eight partitions stay where
they are in the top.

Causes
------

Run 019 measured the 1.2 layouts on sign-off's own extraction and timer:

- The partition holds 1,875 hold-repair buffers (160.7 um2, 3.6% of its cell area) and the top
  11,076 (883.1 um2, 14.9%). No mode and corner needs 1,120 of the partition's and 7,372 of the
  top's: without them the hold slack of their paths would still be 0 or more.
- The flow's hold repair at global route kept one margin for every endpoint (15 ps in the
  partition, 30 ps at the top), and most of the unneeded cells sit where that margin and nothing
  else asked for them. On scan inputs, the slack without the cells lies between 0 and 16 ps for 575
  of the partition's 576 chains and between 16 and 30 ps for 4,234 of the top's 4,689.
- Some cells are needed: the partition's SRAM write data (138 chains, 10 to 30 ps short without
  them at FF), the camera inputs at both levels (the top's 360 camera chains hold 2,779 cells and
  are needed in shift at SS), and 29 scan hops and 52 data chains at the top.
- The scan hops are not clocked late as a rule. At FF in shift the capture end of 6,229 of the
  partition's 6,230 hops and 6,697 of the top's 6,725 is clocked within 10 ps of the launch, and the
  hops with hold cells show the same skew as those without. 22 hops of the top need 5 to 8 ps. The
  new order can therefore gain little hold, and it must not cost wire.
- Hold-repair cells cost area rather than power: 0.0088 mW of the partition's 8.660 mW and 0.252 mW
  of the top's 154.9 mW. The SRAMs, the partitions, the registers and the clock trees hold the rest.
- Low threshold voltage leaks 0.011 mW in the partition and 0.036 mW at the top (TT), most of it in
  the top's 2,326 super-low-Vt gates.

Method
------

Both stages of each level are timed on the extraction that sign-off makes of their input.
``flow/extract_def.tcl`` extracts a DEF with openroad, the kit's rules and the platform's cut
resistances, as sign-off does. Run 020 compares it with sign-off's SPEF and the router's timer on it
with sign-off's timer.

1. ``flow/recover_stage.tcl`` on the routed 1.2 database:

   a. Threshold flavours. A low or super-low-Vt gate with at least ``vt_headroom`` (60 ps) of setup
      slack in r1 and r2 above the floor goes to the regular-Vt gate of the same footprint. The
      floor is the worst slack of the 1.2 layout as the router's timer reads it. Every swapped gate
      whose paths then come within ``vt_guard`` (30 ps) of the floor is swapped back, until none is
      left. Registers, latches, clock gates, clock-network cells and hold cells keep their flavour,
      and in the partition so do the gates on paths from its inputs or to its outputs, since the top
      times those paths again with less slack than the partition's budgets leave.
   b. Hold-repair buffers. Those of the classes that the hold stage rebuilds go in any case (below).
      Every other one goes where the hold slack of the paths through it, less its delay and that of
      the buffers already taken out ahead of it on its chain, keeps the margin of its class in every
      mode. The delay is taken from the late arrivals, which bound it at both corners. A chain is a
      port's (or a camera input's) where logic reaches its input from a data input of the level,
      and a crossing chain where its logic joins registers of different clocks in r1.
   c. Scan order. Each chain is cut into segments at its ports, lock-up latches and inverters and at
      buffers that repaired a long scan wire. A segment keeps its first and last flop, its clock and
      its length. Its place order is cut into windows of six flops, and every synchronizer stage is
      a window end. Each window takes, of three orders (the place order, its flops sorted by falling
      clock arrival at FF in shift, and a nearest-neighbour walk that keeps the arrival falling), the
      one whose hops are clocked later at their scan inputs by the least beyond 1 ps, and then the
      shortest. No window may get longer than in the place order, and a hop over 20 um stays only
      between the flops that it joined before. A scan input is rewired only where its flop follows
      another one than before.
   d. The changed nets are routed with every other net held.

2. ``flow/hold_stage.tcl`` on the result of 1:

   a. Scan loads off late nets. Where a flop drives a scan input and its output has less than 5 ps
      of setup slack above the floor in r1 or r2, an HB1 cell beside the flop drives the scan input,
      as a hold buffer did in 1.2.
   b. Hold repair, class by class, with the paths of the other classes set false for hold in every
      mode, adding only the library's hold cells (HB1 to HB4). One hold cell gives the delay of two
      or three buffers in less area. A rebuilt class is padded to its margin. The classes whose
      buffers stay get cells only where hold is missed, so that the paths that the recovery left
      alone keep the delay of 1.2: padding the partition's ports to 25 ps took 22 ps of r2 setup
      from ``cfg_req`` in the first build (run 020). Repair keeps every path's setup slack above the
      r1 floor, and every cell of the start keeps its size and place.
   c. The new cells are legalised with every other cell locked, and routed with every other net
      held.

3. ``flow/recover_check.tcl`` times the routed result on openroad's extraction of it and stops the
   build where any hold slack is below 0, and reports setup against the floors.

The 20 um bound follows from the load that a hop puts on the launching flop. Wire on M2 to M4 adds
0.173 fF/um, and an SDFHx1 output at SS slows by about 6.5 ps/fF (an output of 12.9 fF took 177 ps,
one of 16.2 fF 199 ps, in the partition's routed trial), so 20 um cost up to 23 ps, within the 30 ps
of room that the Vt guard leaves and the scan-load step restores. The window rule binds first in
practice: no window of the trials grew.

Hold margins
------------

A margin is the hold slack that the stages keep above sign-off's, whose SDC already holds the
specification's 8 ps hold uncertainty. It adds up three gaps: the router's timer against sign-off's
on the same SPEF (1 ps, run 020), the new cells' wires, which the hold stage times unrouted (1 ps,
run 020), and the gap between the level's own timing and flat timing for that class.

.. list-table::
   :header-rows: 1

   * - class of path
     - partition
     - top
     - flat gap
   * - camera inputs, other ports, partition pins
     - 25 ps
     - 25 ps (ports of the top: 2 ps)
     - 23 ps: flat timing read the camera input ``cam7_fv`` into ``u_port7`` 23 ps below the top's
       reading through the partition's views (run 012). The same trunks clock every partition pin.
       The top's own ports are timed flat as at the top.
   * - SRAM pins, register data, clock crossings, scan inputs
     - 8 ps
     - 2 ps
     - 6 ps inside the partition: flat timing reads hold inside a block 4 to 6 ps lower than the
       block alone (sign-off command's help, closing topic, section "asap7, at 20,000 cells and
       more"). None at the top.

The partition's stages also keep a bound on shift hold between its receiver and core registers
(``hold_margin_across_receiver``). At the top the two clock pins take scan_clk over separate
trunks, whose OCV took 45 to 80 ps from those checks in flat timing on the layouts of run 008. The
flow kept 50 ps from the first repair on, and 1.2's chains of buffers gave more than that. With
50 ps the first 1.3 build read flat shift hold 10.7 ps short at SS (run 020), so the 1.3 stages
keep 80 ps, the upper end of that range (``recover_bounds`` in the partition's settings).

Rebuilt classes
---------------

The hold stage rebuilds with hold cells the delay that scan inputs, register data within one clock
and SRAM pins still need. Camera inputs, other ports, partition pins and clock crossings keep the
buffers that they need, because the paths that they sit on are timed again across the top's trunks
and ports. The top's camera chains are up to 35 buffers long, and a trial that rebuilt them left
camera inputs 356 ps short in shift at SS and r1 setup at 4.9 ps. Rebuilding the partition's
receiver-core chains for the 80 ps bound cost 4 ps of r1 setup at sign-off (run 020).

Estimate
--------

The estimate comes from trials of both stages at each level on copies outside the build, made before
the build's stages ran, and from run 019.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - hold-repair buffers removed
     - 1,556
     - 8,500
   * - hold cells added
     - 750, 355 of them for scan loads
     - 720, 476 of them for scan loads
   * - gates swapped to regular Vt
     - 7
     - 320
   * - nets routed again
     - 5,300
     - 10,000
   * - cell area saved
     - 84 um2 (1.9%)
     - 625 um2 (10.6%)
   * - power saved (r1, TT)
     - 0.002 mW
     - 0.22 mW, of which 8 x 0.002 mW in the partitions

The cell counts are those of the last trial of each level. Nets follow the trials' stage records,
less the 12% that sign-off counted fewer in the partition's first trial (5,713 against 6,458). The
area is that of the removed buffers less that of the added hold cells. The power saved is that of the
removed buffers in sign-off's power report of 1.2 less the added cells at the mean power of a 1.2
hold buffer, scaled by the partition's first trial, where sign-off read 2.4 uW saved against 4.9 uW
so estimated. The threshold swaps save under 0.01 mW of leakage at TT, which the estimate leaves
out. The partition's trial left 319 buffers on camera and port paths, the top's 2,576 on camera,
port and partition pins.

The goals of each sign-off configuration are twice these figures for cells and nets, no cell moved,
power and cell area at most the 1.2 figure less half the saving, and the worst setup slack of r1
and r2 at SS at least 1.2's. The top's power holds eight times the partition's.

Savings that need RTL are not made here; the release record gives them with an estimate.

Checks
------

- ``[frozen]`` starts from the 1.2 DEF and keeps ports, pins, pin order, outline and placement. The
  removed hold-repair buffers are listed under ``except`` by ``make eco-removed-1-3``.
- The top's ``[[macro]] lsched_port`` takes the 1.3 partition's views through ``port_views``.
- ``[[fault]]``: the two faults of 1.2 at both levels. In the partition, a scan input tied to the
  flop two places ahead breaks a chain, and a flop moved from one chain into the other keeps both
  well formed; the 1.3 scan check must refuse each.
- The 1.3 scan check flushes every chain and compares each with 1.2's: ends, length, sense, lock-up
  latches and the set of flops.
- The own checks of 1.2 run on the 1.3 layouts (``make checks-1-3``), and the switching test on the
  1.3 netlists (``make switch-test-1-3``). ``scripts/hold_histogram.py`` gives the hold slack of
  every endpoint of both releases from sign-off's reports.
