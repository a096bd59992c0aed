Runs
====

Each row is one run of the flow. Slacks are at SS in ps, with 5% derates and
the specification's uncertainty; before the clock tree they use ideal clocks
and placement estimates of the wires. Hold, overflow and DRC stay empty until
the stage that measures them has run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS r1 / r2
     - TNS r1 / r2
     - hold
     - overflow
     - DRC
     - area (um2)
     - cells
   * - 001
     - 165789e
     - lsched_port
     - synthesis, HIST_BINS 64 to 72
     - see record
     -
     -
     -
     -
     - 4,819 at 64
     - 22,341 at 64
   * - 002
     - 165789e
     - lsched_port
     - placement, HIST_BINS 64
     - +149.3 / +404.2
     - 0 / 0
     -
     -
     -
     - 9,335 die
     - 23,369 placed
   * - 003
     - 165789e
     - lsched_top
     - placement, HIST_BINS 64
     - +75.5 / +311.3
     - 0 / 0
     -
     -
     -
     - 208,583 die
     - 46,505 placed
   * - 004
     - 402be2d + flow
     - lsched_port
     - placement, HIST_BINS 71
     - +99.0 / n/a
     - 0 / n/a
     -
     -
     -
     - 9,922 die
     - 25,293 placed
   * - 004
     - 402be2d + flow
     - lsched_port
     - routed and filled, flow's extraction
     - +136.6 (worst scene)
     - 0
     - +10.3
     - 0
     - 0 (router)
     - 5,934 cells
     - 27,292 cells
   * - 004
     - 402be2d + flow
     - lsched_port
     - sign-off, all checks
     - +141.9 / +339.0
     - 0 / 0
     - +4.0 (shift, FF)
     - 0
     - 1 (deck, 36 of 108 windows)
     - 4,479 cells, 9,922 die
     - 27,292 placed
   * - 005
     - 402be2d + flow
     - lsched_top
     - placement, four settings
     - see record
     -
     -
     -
     -
     -
     - 30,895 to 46,946
   * - 006
     - 402be2d + flow
     - lsched_top
     - detailed route stopped, channel on M5 to M7
     - n/a
     -
     -
     - 20 edges
     - 106,956 after pass 6
     -
     -
   * - 006
     - 402be2d + flow
     - lsched_top
     - routed and filled, channel on M4 to M7, flow's extraction
     - +10.2 (worst scene)
     - 0
     - +10.2
     - 8 edges over adjusted capacity, none over tracks
     - 0 (router)
     - 108,996 design
     - 33,646 cells
   * - 006
     - 402be2d + flow
     - lsched_top
     - routed, with receiver clock chains (build/pd/alt)
     - +8.2 (worst scene)
     - 0
     - -7.0 (shift, SS)
     - 9 edges over adjusted capacity, none over tracks
     - 0 (router)
     - 109,160 design
     - 35,528 cells
   * - 007
     - 270f17c
     - lsched_top
     - sign-off, all checks but drc (run 006 layout)
     - +16.1 / +323.1
     - 0 / 0
     - +8.9 (shift, FF)
     - 8 edges over adjusted capacity
     - drc not ended
     - 108,996 design
     - 33,646 cells
   * - 008
     - a1b1362
     - lsched_port
     - rebuilt, routed ECO, filled; flow's extraction
     - +105.8 (worst scene)
     - 0
     - +12.9
     - 0
     - 0 (router); 0 V0.M1.AUX.3 over the whole GDS
     - 5,917 cells
     - 27,001 cells
   * - 008
     - a1b1362
     - lsched_port
     - whole sign-off, SIGNOFF PASS
     - +109.2 / +407.0
     - 0 / 0
     - +9.3 (shift, FF)
     - 0
     - 0 (36 of 108 windows)
     - 4,462 cells, 9,922 die
     - 27,001 cells
   * - 008
     - a18efab
     - lsched_top
     - rebuilt, routed ECO, filled; flow's extraction
     - +7.6 (worst scene)
     - 0
     - +5.8
     - 28 edges over adjusted capacity, none over tracks
     - 0 (router)
     - 109,792 design
     - 43,472 cells
   * - 008
     - a18efab
     - lsched_top
     - whole sign-off, SIGNOFF FAIL on drc alone
     - +23.0 / +182.6
     - 0 / 0
     - +11.9 (shift, FF)
     - 28 edges over adjusted capacity
     - 2 V0.M1.AUX.3 (443 of 2,214 windows)
     - 5,972 cells (top's own), 217,190 die
     - 43,472 cells

   * - 009
     - fc82ec9
     - lsched_port
     - clean checkout to GDS, whole sign-off, SIGNOFF PASS
     - +155.8 / +395.9
     - 0 / 0
     - +12.1 (every mode, FF)
     - 0
     - 0 (36 of 108 windows)
     - 4,499 cells, 9,922 die
     - 27,371 cells
   * - 009
     - fc82ec9
     - lsched_top
     - clean checkout to GDS, whole sign-off, SIGNOFF PASS; own checks pass
     - +2.9 / +162.6
     - 0 / 0
     - +22.4 (shift, SS)
     - 0
     - 0 (sampled windows)
     - 5,859 cells (top's own), 217,194 die
     - 42,283 cells
   * - 012
     - 2eda6bc
     - lsched_top
     - routed ECO takes hold buffers off paths short of setup; trial on the working build,
       sign-off slack only
     - +23.9 / +183.6
     - 0 / 0
     - +19.0 (shift, FF)
     -
     -
     - 109,717 design (flow)
     -
   * - 012
     - 2eda6bc
     - both
     - clean checkout to GDS, ``make signoff`` with ``--release --record``: SIGNOFF ERROR at each
       level (a release run cannot record); own checks pass
     -
     -
     -
     -
     -
     -
     -
   * - 012
     - 3624557
     - lsched_port
     - release: clean checkout, ``make signoff`` with ``--release``, SIGNOFF PASS
     - +155.8 / +395.9
     - 0 / 0
     - +12.1 (every mode, FF)
     - 0
     - 0 (36 of 108 windows)
     - 4,499 cells, 9,922 die
     - 27,371 cells
   * - 012
     - 3624557
     - lsched_top
     - release: clean checkout, ``make signoff`` with ``--release``, SIGNOFF PASS; own checks pass
     - +23.9 / +183.6
     - 0 / 0
     - +19.0 (shift, FF)
     - 0
     - 0 (443 of 2,214 windows)
     - 5,897 cells (top's own), 217,194 die
     - 42,736 cells
   * - 013
     - 8714e97
     - both
     - bench only: ``--only lock,design,bench,coverage,mutants`` with the stops run and twelve
       switches; mutants partition 29 of 30 and 19 of 20, top 29 of 30 and 16 of 20
     -
     -
     -
     -
     -
     -
     -
   * - 014
     - 8f202a3
     - lsched_top (1.1 ECO)
     - trial 4 of the late-grant ECO on the 1.0 routed top: sign-off's layout, timing and logic
       checks pass, bench not yet patched
     - +26.9 / +186.5
     - 0 / 0
     - +17.3 (shift, FF)
     - 0
     - 0 (router)
     - 5,911.5 cells (top's own)
     - 176 added, 42 removed
   * - 014
     - d98a763 layout
     - lsched_top (1.1 ECO)
     - whole sign-off of ``lsched_top_eco`` with ``--record``: SIGNOFF PASS; own checks pass
     - +26.7 / +186.3
     - 0 / 0
     - +17.3 (shift, FF)
     - 0
     - 0 (443 of 2,214 windows)
     - 5,913.8 cells (top's own)
     - 176 added, 42 removed

   * - 015
     - 660bab1
     - both levels and the 1.1 ECO
     - clean ``make signoff`` with the release bars: SIGNOFF PASS at all three; own checks pass
     - +23.9 / +183.6 (1.0), +26.7 / +186.3 (ECO)
     - 0 / 0
     - +19.0 (1.0), +17.3 (ECO)
     - 0
     - 0
     - as runs 012 and 014 (same DEFs)
     - as runs 012 and 014

   * - 016
     - f3928ff + bench
     - both levels and the 1.1 ECO, bench only
     - lock, design, bench, coverage and mutants in both draws; gatesim on the new bench
     -
     -
     -
     -
     -
     -
     -

   * - 017
     - 0b35c87
     - lsched_port (1.2 ECO)
     - trials 1 and 2 of the ECO on the routed 1.0 partition: goals met at 0.3 um of freed wire;
       electrical failed on the histogram's new select
     - +145.1 / (stage)
     -
     - +12.7 (stage)
     - 0
     - 0 (router)
     - 370 cells added in trial 3
     - 368 added, 139 removed
   * - 017
     - 6500470 layout
     - lsched_port (1.2 ECO)
     - trial 3 (slew repair of new nets): whole sign-off, 30 checks pass, record not yet written
     - +155.7 / +395.1
     - 0 / 0
     - +12.1 (FF)
     - 0
     - 0
     - 4,516.8 cell area
     - 370 added, 139 removed
   * - 017
     - 0b35c87 to 6500470
     - lsched_top (1.2 ECO)
     - trials 1 to 5 of the ID ECO on the routed 1.1 top: name clash, net goal missed with whole
       cones, met with proved reuse (137 nets); equivalence 6 of 6
     - +26.9 (stage)
     -
     - +24.9 (stage)
     - 0
     - 0 (router)
     - 5,913.3 cell area
     - 15 added, 24 removed
   * - 018
     - bad1727
     - both 1.2 levels
     - clean ``make signoff`` with the release bars: SIGNOFF PASS at both; own checks on the 1.2 layouts pass
     - +155.7 / +395.1 (port), +26.7 / +186.3 (top)
     - 0 / 0
     - +12.1 (port), +17.4 (top)
     - 0
     - 0
     - as run 017 (same DEFs)
     - as run 017
   * - 019
     - 08e5fa8
     - both 1.2 levels
     - measurement of hold-repair cells, power by group and threshold flavours on sign-off's outputs
     - as run 018
     -
     - as run 018
     -
     -
     - 160.7 (port), 883.1 (top) of hold buffers
     - 1,875 (port), 11,076 (top) hold buffers
   * - 020
     - ea81741 (port), 49da197 (top)
     - both 1.3 levels
     - recovery ECOs on the routed 1.2 layouts; whole sign-off of both: partition fails its power
       goal, top fails electrical (one slew) and levels; own checks and switching test pass
     - +156.3 / +396.1 (port), +36.7 / +252.7 (top)
     - 0 / 0
     - +8.0 (port), +2.2 (top)
     - 0
     - 0
     - 4,463.0 (port), 5,310.3 (top) cell area
     - port 577 added, 1,102 removed; top 599 added, 8,169 removed
   * - 021
     - efe2e90
     - both 1.4 levels
     - ECOs of the routed 1.2 layouts for three faults; release run from a clean clone: SIGNOFF PASS
       at both levels; own checks, fault tests and switching test pass
     - +122.0 / +391.8 (port), +26.7 / +186.3 (top)
     - 0 / 0
     - +9.2 (port), +17.8 (top)
     - 0
     - 0
     - 4,549.5 (port), 5,914.2 (top) cell area
     - port 260 added, 55 removed; top 26 added, 20 removed

Rows marked "402be2d + flow" ran on that commit with the clock tree, routing and
final stages added to the flow. Cells count neither taps nor fillers.

Records:

- ``001-port-size.rst``: the histogram size that brings the port nearest its
  planned 24,000 cells.
- ``003-top-buffers.rst``: the buffers that placement adds along the channel.
- ``004-port-routed.rst``: the partition to a routed database and its first
  whole sign-off.
- ``005-top-buffers.rst``: where the top's repair buffers came from, and the
  clock mux region.
- ``006-top-routed.rst``: the top's clock trees, the channel layers and the
  route.
- ``007-signoff.rst``: excerpts of the first whole sign-off of both levels.
- ``008-rebuild-signoff.rst``: the causes of run 007's misses, the flow changes that
  mended them, and the whole sign-off of both rebuilt levels.
- ``009-closure.rst``: the causes of the top's V0.M1.AUX.3 markers and of the flat
  shift hold miss, their fixes, and the clean ``make signoff`` of fc82ec9.
- ``010-timer-correlation.rst``: the flow's timer against sign-off, and why it read
  no slew on the scan enable tree.
- ``011-switching-test.rst``: the switching test under the sustained workload on the
  RTL and the final netlists.
- ``012-release.rst``: where the top's r1 margin went, the routed ECO that gives it back, and the
  release runs of both levels.
- ``013-testbench.rst``: tests for the surviving mutants, switches inside busy passes, the pulse
  limit at exactly half a clk_a period, and two faults of the partition that the new tests found.
- ``014-eco-1.1.rst``: the late-grant interrupts of release 1.1 as an ECO on the routed 1.0 top.
- ``015-release-1.1.rst``: the clean ``make signoff`` of both 1.0 levels and the 1.1 ECO, the
  switching test with the patched bench, and the hand-off.
- ``016-seed2-survivors.rst``: tests for the survivors of sign-off's second mutant draw.
- ``017-eco-1.2.rst``: the release 1.2 ECOs of the partition and the top, the cause of the 1.1
  trials' equivalence failure, the trials and the new tests.
- ``018-release-1.2.rst``: the clean ``make signoff`` of release 1.2, the layouts' hashes and the
  figures.
- ``019-measure-1-2.rst``: the hold-repair cells, power by group and threshold flavours of both 1.2
  levels, and their causes.
- ``020-eco-1.3.rst``: the release 1.3 recovery ECOs, their trials, the extraction and timer
  correlation, the sign-off of the 1.3 levels and the savings that need RTL.
- ``021-eco-1.4.rst``: the three faults of 1.2 that 1.4 fixes, their tests, the ECO trials of both
  levels, and the sign-off and release runs of 1.4.
