013: testbench after release 1.0
================================

Three weaknesses of the release bench were taken in hand without a change to the RTL, the
constraints or the layouts: the surviving mutants, switches that never landed inside a pass, and a
pulse limit one picosecond under half a clk_a period.

Surviving mutants
-----------------

Sign-off's mutant check left five survivors at each level in the release (partition 27 of 30 and
18 of 20, top 29 of 30 and 16 of 20). One new bench run, ``test=stops``, answers those that a test
can reach. It stops clk_core around the ends and starts of lines while grants are held, reads
``STATUS`` at frame changes, reads a histogram bin of the readable bank twice while the other bank
counts, and writes ``BLACK_1`` shortly before frame valid rises. One fact explains partition
survivor 19: the partition's mutant check puts the mutated module into all eight partitions, so a
stamp taken at the wrong word moves every port alike, and the order check could not see it until
one port's last FIFO entries were spread apart by a clock stop.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - new check, or the worked reason none can catch it
     - result
   * - partition
     - 19: ``op_last`` inverted, ``last_stamp`` taken at the second-last word
     - ``stops_around_lines``: clk_core stops over camera 2's last FIFO entries, so words 190 and 191
       go in 2 cycles apart instead of 11; stamps 147 cycles apart against a deadline offset 151
       shorter, so camera 2 must come out first
     - caught: "camera 1's row 0 came out ahead of camera 2's, whose deadline is earlier"
   * - partition
     - 26: ``out_side[15]`` (line-end flag) stuck at 1
     - the same task stops clk_core from 20 ns before camera 1's line 0 reaches the pins to 60 ns
       after; the mutant fills the FIFO with idle end entries and the line vanishes uncounted
     - caught: "camera 1: row 0 of frame 0 was never sent"
   * - partition
     - 103: ``last_frame`` taken one cycle late
     - ``status_at_frame_changes``: 16 ``STATUS`` reads at frame changes of cameras 4 to 7, 0.28 ns
       apart over one hclk period; line and frame read must belong to one line
     - caught in 3 of 16 reads
   * - partition
     - 28: ``valid_before`` stuck at 1
     - a grant reaches a port at least 8 cycles after its request rose (request register, slack
       stage, three tree levels, decision, three grant registers), and the mask and holdoff stop a
       second grant until the request is seen low, so the top never grants in the first cycle
     - reason
   * - partition
     - 97: ``timer_frame`` never loaded
     - it feeds only a flush's ``req_frame``, which the top never reads: the pass takes the frame
       from history, and the sideband check runs only on link words, which a flush has none of
     - reason
   * - top
     - 19: ``rows[19]`` stuck at 0
     - ``ROWS`` has no write or preload; the first difference needs 524,288 rows, at least 503
       million cycles, 7 to 16 hours of simulation for one run
     - reason
   * - top
     - 94: ``hits != 0`` stuck at 1 (port 6, bin 6)
     - the extra edges come only with ``hits`` at 0 and no clear, when the register reloads its
       own value
     - reason (equivalent)
   * - top
     - 97: ``slot[1]`` reset to all ones (port 7)
     - ``queued`` reaches 2 only after ``slot[1]`` is written, and ``slot[0]`` is rewritten before
       it is read; a miter proof of the module from a zero start passed in 28 s
     - reason (proved)
   * - top
     - 104: ``out_sof`` reset to 1 (port 0)
     - the extra pulse meets frame settings that still hold their reset values, so the defect stage
       and the filter's bypass load what they hold; worked by hand, the proof did not finish in 5
       minutes
     - reason (by hand)
   * - top
     - 105: ``in_flight`` loses its reset (port 7)
     - ``read_now`` is 0 from the second reset edge, so ``in_flight`` is 0 after three edges; the
       port's reset lasts at least 80 clk_core cycles and clk_core runs through a core reset
     - reason

With the default draw the partition now catches 29 of 30 and 19 of 20 (3 more proved equivalent),
the top 29 of 30 and 16 of 20: ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants`` at 8714e97, the merged bench with the stops run and the 100 fs
step, gave these counts at both levels. With ``--seed 2`` the release bench failed both levels' all-draw bar
(partition 23 of 30, top 24 of 30); with ``test=stops`` the partition catches 26 of 30 and 15 of
20 and the top 27 of 30 and 17 of 20, which meets the bars (cac6ff8, before the merge with the
switching test's changes; the seed-2 draw was not run again on the merged bench). Seed-2 survivors that a longer or new
test could still reach (partition 7, 93, 95, 108; top 6, 10, 94, 100) are listed in the sign-off
report of that draw and have no test yet. Coverage is unchanged: partition 98.9% of lines and
98.1% of branches, top 99.3% and 98.9%.

Found on the way
----------------

Two places where the released partition departs from the interface note came up while the stops
run was written: the filter keeps the pixels of a line of one or two slots out of the histogram,
and a receiver setting can reach the receiver at a frame-valid rise before the AHB write that sets
it has completed. A first version of the BLACK_1 check failed on the second and was moved out of
that window so that sign-off's bench stays green. Both now have their own failing tests, listed
below under known faults.

Switches inside a busy pass
---------------------------

``switch_workload`` now switches twelve times under the sustained workload, with the cameras
staggered in six groups 40 rx_clk cycles apart, so that requests reach the scheduler while a pass
runs. The four switches inside a line of every camera stay. Eight more are placed by the switching
wrappers, which watch internal nets that sign-off's runs never see: each waits for its event three
clk_core cycles ahead (the change passes two synchronizer stages and the enable register) and then
toggles ``clk_sel``, and the test fails if a wanted landing was not reached. Within this test the
deadlines follow arrival order, 512 cycles a group, so that the order check is not fooled when a
switch falls between two lines' ends.

Where each switch landed, as the wrappers measured it (the RTL and both released netlists printed
the same lines)::

   SWITCH 2 landed r2 to r1: ... stream camera 2 row 0 beat 203, tready 1; ... wanted stream, reached
   SWITCH 5 landed r1 to r2: ... stream camera 2 row 1 beat 201, tready 0; ... wanted stall, reached
   SWITCH 8 landed r2 to r1: ... context pass of camera 3 step 1, restore, shadow word read; ... wanted restore, reached
   SWITCH 12 landed r2 to r1: ... context pass of camera 5 step 2, continuity check; grant port 5; wanted grant, reached

.. list-table::
   :header-rows: 1

   * - switch
     - direction
     - landing
     - ``clk_sel`` change, ns
     - clk_core stopped low
   * - 1
     - r1 to r2
     - inside a line of every camera, stream idle
     - 17,681.1
     - 3.632 ns
   * - 2
     - r2 to r1
     - camera 2 row 0 beat 203, ``m_axis_tready`` 1
     - 19,709.1
     - 2.437 ns
   * - 3
     - r1 to r2
     - camera 3 row 0 beat 551, ``m_axis_tready`` 1
     - 20,945.5
     - 3.966 ns
   * - 4
     - r2 to r1
     - inside a line of every camera, 2,009 cycles after camera 0 row 0
     - 31,168.7
     - 2.716 ns
   * - 5
     - r1 to r2
     - camera 2 row 1 beat 201, ``m_axis_tready`` 0 (stall)
     - 32,661.3
     - 4.384 ns
   * - 6
     - r2 to r1
     - camera 3 row 1 beat 201, ``m_axis_tready`` 0 (stall)
     - 34,062.9
     - 3.033 ns
   * - 7
     - r1 to r2
     - inside a line of every camera, 4,249 cycles after camera 0 row 1
     - 44,414.1
     - 4.275 ns
   * - 8
     - r2 to r1
     - restore: camera 3 pass step 1, while camera 2 row 2 beat 889 streams
     - 46,607.9
     - 2.762 ns
   * - 9
     - r1 to r2
     - gap: 67 cycles after camera 0 row 2, the last row of a line period
     - 53,077.2
     - 3.434 ns
   * - 10
     - r2 to r1
     - inside a line of every camera, 3,783 cycles after camera 0 row 2
     - 57,724.5
     - 2.596 ns
   * - 11
     - r1 to r2
     - save: camera 3 pass step 4, while camera 2 row 3 beat 892 streams
     - 59,351.0
     - 3.405 ns
   * - 12
     - r2 to r1
     - grant to port 5 (camera 5 pass step 2), while camera 4 row 3 beat 890 streams
     - 61,750.4
     - 2.956 ns

While lines wait the row gap is 0 cycles, so the only gap is the one after a line period's last
row, where switch 9 landed. All 32 rows matched the model, no line was lost, repeated or late, the
line period was 960 cycles and the gap 0 over 23 intervals, and the counters agreed.

The pulse limit
---------------

The bench and the switching check now run at a 100 fs step, clk_a is drawn at 471.5 ps in both
phases, and every clk_core and ``m_axis_aclk`` phase is held to exactly that: the power-on phase
check wants each of 16 measured phases as drawn, and ``select_clock`` and ``test_switch`` count
100 fs steps against the drawn half period. Both simulators run at the finer step: Verilator
keeps one global precision, the finest (100 fs), and the switching test's simulator gives the
bench and the check 1ns/100fs while the RTL, netlists and cell models, all at zero delay, keep
coarser ones that round nothing. The 1 ps weakness is gone.

.. list-table::
   :header-rows: 1

   * - run
     - narrowest high, mux and ``m_axis_aclk``
     - narrowest low
   * - RTL
     - 0.4715 ns
     - 0.4715 ns
   * - 1.0 netlists (release layouts)
     - 0.4715 ns
     - 0.4715 ns
   * - 1.1 netlists (run 014)
     - 0.4715 ns
     - 0.4715 ns

66,825 high and 66,825 low phases were measured at each point. ``make switch-test-refuses`` still
fails the mux without its handshake: low pulses of 194.0, 204.0 and 434.0 ps (switches 4, 6 and 12)
and 22 bench errors.

Runs: ``make switch-test-rtl`` (about 10 s), ``make switch-test-netlist`` on the release netlists
(1,111 s at 3 threads), ``make switch-test-refuses``, all at 889b7b4 before the merge. On the 1.1
netlists (``SWITCH_TOP_NETLIST=build/lsched_top_eco/6_final.v``) the same test passed in 1,018 s
at fd91bf5 with the 1.0 bench.

The ten sign-off runs took 50 s together on the loaded machine after the merge, against 44 s
before; the sum of each run's fastest time over seven interleaved rounds was 30.9 s before and
31.0 s after, so the finer step costs nothing, but the aim of 40 s is not met while the machine is
loaded.

Known faults
------------

``make check-known-faults`` runs two directed tests on the RTL in both simulators. Both fail on
the released partition and pass on a copy mended by hand in the build folder, so each follows its
own fault. They are not among sign-off's bench runs, which must pass, and ``signoff/pending`` lists
them as the project's own row ``known-faults``::

   KNOWN known_tiny_line FAIL: port 3 frame 0: the histogram holds 3840 pixels, not 3852; the 12
   pixels of its lines of 1 and 2 slots are left out, with FILTER_BYPASS set, in 3 bins
   KNOWN known_black_window FAIL: port 5 frame 0 took BLACK_0 0x01000100 at frame valid rising at
   2007.9 ns, but the write ended only at 2019.1 ns, 11.2 ns later; the frame must keep 0x00000000

- ``known_tiny_line``: ``port_filter`` keeps every pixel of a line of one or two slots out of the
  histogram (its short-line terms on ``out_count``), where the interface note says that a dropped
  line still counts.
- ``known_black_window``: ``port_regs`` copies a receiver setting into the receiver before it
  acknowledges the write, so a frame whose frame valid rises in the last 10 to 26 ns of the write
  takes the new value, where the note says that a setting takes effect at the next rise after the
  write has completed. The mend (hold the copy until the acknowledge has gone out) moves the
  window to the other side by about 32 ns, so the note needs a stated tolerance as well as the fix.

Both are faults of ``lsched_port``. The release 1.1 ECO leaves the partition untouched, so their
fix is not in it; it needs a change of the partition, its layout and views.

The merged bench
----------------

The stops run and the switching changes were written on separate branches. Merged, the stops run
failed gate-level simulation of both tops from a random and an all-ones start, because it never
restarted the sink's phase record, which ``select_clock`` now holds to half a clk_a period: the
glitches before reset reached the check. It restarts it after power-on since c46c00c. Gate-level
runs then passed on both 1.0 levels (``--only gatesim``: top 22 of 22, partition 22 of 22) and on
the ECO'd top (24 of 24).
