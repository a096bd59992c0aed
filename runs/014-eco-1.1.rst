014: release 1.1, the late-grant ECO on the routed 1.0 top
==========================================================

Release 1.1 adds ``IRQ_STATUS.LATE[7:0]``, its enables and the new ``ID`` (interface note, AHB-Lite
registers and top line scheduling). The change is an ECO on ``build/lsched_top/6_final.odb`` of
release 1.0, made by ``make lsched_top_eco`` from the patches in ``eco/`` (``eco/README.rst``). The
1.0 RTL, constraints and stage scripts are unchanged, and the 1.0 layouts in the working build are
the release build's (DEF SHA-256 as in run 012).

What the query found
--------------------

The patched top synthesized with the 1.0 script gives 24,523 cells (1.0: 24,671). Compared with
the routed 1.0 netlist on 8,192 random patterns of the shared register, port and macro outputs::

   new registers: 19
   registers whose next state changes: 10
   gates copied from the new netlist: 157

The new registers are ``u_sched.sign_l3[1:0]``, ``u_sched.late_sign``, ``u_regs.irq_status[24:17]``
and ``u_regs.irq_enable[24:17]``; the changed ones are ``u_regs.bus_rdata[31:24]``,
``u_regs.bus_rdata[0]`` and ``u_regs.irq_level``, as ``eco/registers.txt`` expects.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - cones copied with inner 1.0 nets reused where they simulated equal; plain detailed route
     - equivalence failed on the nine registers that read the new flops; 5,289 nets rerouted
       against a goal of 900 (1,899 moved by the router, 3,229 with renewed metal patches)
   * - 2
     - query takes a 1.0 net only where proved equal over every assignment of its leaves;
       every untouched 1.0 net held as special wires during the route
     - 29 routing violations: held M1 and M2 wires over new cells shorted their pins
   * - 3
     - nets with M1 to M3 wire over or beside a new cell left free
     - 0 routing violations, 429 nets rerouted; equivalence still failed on the same nine registers
   * - 4
     - cones copied whole down to register, port and macro leaves
     - equivalence 6 of 6, 521 nets rerouted; every partial sign-off check passed (below), worst
       hold +17.3 ps against 1.0's +19.0
   * - 5
     - clock nets held unless they gain a sink (d98a763)
     - the same cells; setup r1 SS +26.7 ps, worst hold +17.3 ps on the same path; the layout of
       the whole sign-off below

The equivalence failure of trials 1 and 3 was not explained. By our own evaluation the nine
registers' data inputs were equal to the patched synthesis over all 2^19 assignments of
``bus_rdata[24]``'s leaves, and a gate-level run of trial 3's netlist read ``ID`` 0x4C530101 and
``IRQ_ENABLE`` 0xFF01FFFF after a write of all ones, as the specification gives. We did not
pursue it: copying whole cones costs 53 gates more and proves.

Trial 4
-------

``make lsched_top_eco`` at 8f202a3: 176 cells added (157 gates, 19 scan flops), 42 dead gates of 1.0
removed, no 1.0 cell moved or resized. ``signoff run signoff/lsched_top_eco.toml --only
frozen,goals,equiv,structure,placement,routing,antenna,slack,electrical,clocks,crossings,constrained,exceptions,sdc,parasitics,corners``
passed every check it ran but goals, whose bench figures need the bench (108 minutes at -j 8)::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 42 changes
   PASS  slack        54 of 54 items passed
   PASS  routing      6 of 6 items passed
   figures: setup_slack_ns=0.026898 hold_slack_ns=0.017324

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (run 012)
     - trial 4
   * - setup r1 / r2 / shift, SS
     - +23.9 / +183.6 / +731.0 ps
     - +26.9 / +186.5 / +731.0 ps
   * - worst hold
     - +19.0 ps (shift, FF)
     - +17.3 ps (shift, FF)
   * - cells added / removed / moved / resized
     -
     - 176 / 42 / 0 / 0
   * - nets rerouted (sign-off's count, new and removed nets included)
     -
     - 521 (goal at most 900)

The worst hold path is the same as 1.0's: ``scan_in[16]`` into ``u_context.save_word[56]`` in shift
at FF. Its capture clock, through ``clknet_leaf_11``, came 3.6 ps later than in 1.0, and its data
1.9 ps later, because the input's budget now counts from a register on another leaf
(``clknet_leaf_55`` against ``clknet_leaf_4``). Four clock trunk nets (``clknet_4_1_0``,
``clknet_5_2_0``, ``clknet_6_6__f``, ``clknet_6_8__f``) lay beside new cells and were rerouted in
trial 4; trial 5 holds every clock net that gains no sink, and the path read the same, so the
trunks were not the cause. The capture leaf's wire is unchanged; the upstream net
``clknet_6_0__f``, whose wire did not change either, reads 5.7 fF more load in sign-off's report
(49.4 to 55.0 fF), and we did not find why. We
kept the 1.7 ps: the margin stays +17.3 ps, and taking it back needs a hold buffer on the 1.0 scan
input chain, a change of a 1.0 net that this ECO was not to make.

The whole sign-off
------------------

After the patched bench was rebased (77d2777) and the stops run's phase record was mended
(c46c00c), ``signoff run signoff/lsched_top_eco.toml --record -j 12`` ran in the working checkout
at c46c00c on the layout of trial 5 (made by ``make lsched_top_eco`` at d98a763), with the 1.0
partition. 88 minutes::

   PASS  bench        26 of 26 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        8 of 8 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lsched_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures: setup r1 / r2 / shift at SS +26.7 / +186.3 / +731.0 ps, worst hold +17.3 ps (shift, FF),
IR 1.79%, power 154.8 mW (estimates, as for 1.0), cells added 176, removed 42, moved 0, resized 0,
nets rerouted 508. The mutant draw and its five survivors are those of the 1.0 top; none falls in
the new logic, which the ``late`` run was tried against with thirteen hand-made mutants of the
patched RTL, of which twelve failed it (the thirteenth, a clear that wins over a set in the same
cycle, only moves a sweep step by one cycle, and no pin can place a clear in that cycle). A first
whole run at 77d2777 failed gatesim on the stops run and was stopped.

Own checks on the ECO'd top (``make eco-checks``, build/checks_eco): clocks (clk_core 383.0 ps
insertion, 69.9 ps skew at SS), flat timing (setup r1 SS +26.9 ps, hold shift SS +18.8 and FF +12.7
ps), SLVT 5.82%, floorplan, scan flush of all 20 chains (chain 17 now 3,321 flops, inverting), the
four-state reset run on the patched RTL and the exception proofs all pass. ``make
switch-test-netlist SWITCH_TOP_NETLIST=build/lsched_top_eco/6_final.v`` passed with the 1.0 bench
at fd91bf5 (all twelve landings reached, narrowest phases 471.5 ps). ``make handoff`` wrote the
ECO'd top's fourteen views into build/handoff/lsched_top_eco.

Not run: a clean-checkout ``make signoff`` that builds 1.0 and the ECO and signs off all three;
the switching test with the patched bench (its late checks are in ``test_switch``, which sign-off
ran on the netlists in gatesim); the ECO's mutants with ``--seed 2`` on the final bench (on the
bench without the stops run that draw caught 24 of 30, under the bar, all survivors in 1.0 logic).
