016: tests for the survivors of the second mutant draw
=====================================================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and
``--seed 2`` gives another draw. On the bench with ``test=stops`` the default draw meets both bars
at every level, and the second draw did too, but it left survivors that a test can reach. We traced
each survivor from the RTL to what it changes at the pins. Eight now fail a check in an existing
bench run, and the others have a reason worked out from the RTL. The design and the draw are
unchanged. No plusargs entry was added, so the 1.0 bench keeps its 11 runs and the 1.1 bench of
``eco/tb.patch`` its 12.

Counts
------

Every run below is ``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 2``
with an output folder of its own, and ``--seed 2`` for the second draw. The seed-2 runs before the
change are at 660bab1; the runs after it are at 660bab1 with the bench changes of this note, which
land on f3928ff unchanged, and the ECO's runs follow ``make eco-src`` on that tree. Bench,
coverage and mutants passed in every run.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before (all, control)
     - after (all, control)
   * - ``lsched_port``
     - default
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - ``lsched_port``
     - seed 2
     - 26 of 30, 15 of 20
     - 27 of 30, 18 of 20
   * - ``lsched_top``
     - default
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - ``lsched_top``
     - seed 2
     - 27 of 30, 17 of 20
     - 29 of 30, 19 of 20
   * - ``lsched_top_eco``
     - default
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - ``lsched_top_eco``
     - seed 2
     - not run
     - 29 of 30, 19 of 20

Gate-level simulation with the new bench (``signoff run signoff/NAME.toml --only gatesim -j 5``
on the routed layouts of run 015) passed at every level: partition 22 of 22 runs, top 22 of 22 and
ECO'd top 24 of 24. The simulator's own runs of the bench were not repeated, apart from
``test=reset_r2``, which passed.

The default draw's counts before the change are those of run 013 and run 014. Its survivors after
the change are the ones that run 013 explains: partition 28 and 97, and at the top and the ECO'd
top 19, 94, 97, 104 and 105. Coverage rose at every level, since the new clock stop is the first to
overflow a port FIFO: the partition from 98.9% to 99.2% of lines and from 98.1% to 98.5% of
branches, the top from 99.3% to 99.5% and from 98.9% to 99.1%, and the ECO'd top has 99.5% and
99.1%.

Survivors of the second draw
----------------------------

In the partition's check the mutated module stands in all eight ports. In the top's check it
stands in the one instance named.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - what it changes
     - test, or the reason none can catch it
     - result
   * - partition
     - 7: ``filter_first`` inverted in the clear of ``overrun``
     - An overrun is cleared by the next pixel slot written, not by the next line's first slot. A
       clk_core stop that loses the end of one line and the start of the next joins what is left of
       both, which the mutant sends as one line.
     - ``stop_across_lines`` (``test=stops``): clk_core stops for 2.8 us from 240 rx_clk cycles
       into camera 1's line 0 until line 1, which follows 10 cycles later, is 170 cycles in. Neither
       line is whole, so neither may be sent.
     - caught: "IRQ_STATUS.LINK is set"
   * - partition
     - 93: ``drops_full[3]`` stuck at 0
     - ``DROPS.FULL`` from 8 on
     - ``drops_behind_held_line`` (``test=stall``): with ``CTRL.RUN`` at 0, line 0 of camera 7's
       frame waits whole and every later line of the frame is dropped as FULL. The lines come back
       to back until the count reaches 8.
     - caught: "port 7 DROPS.FULL is 0, expected 8 to 8"
   * - partition
     - 95: ``launch`` inverted as the enable of ``transfer``
     - The copy of the receiver settings follows the registers in every cycle but the launch, so
       the receiver can take the copy of the cycle before the write.
     - ``receiver_write_slow_core`` (``test=stops``): a ``BLACK_0`` write while clk_core makes one
       edge every 30 ns, then a frame of one short line of spots. Two histogram bins must hold the
       counts of the new offsets, from the model's pixel path.
     - caught: "port 3 bin 5 holds 0 ..., expected 70"
   * - partition
     - 108: ``out_sof`` of the black-level stage inverted
     - The defect and filter stages take a frame's settings one or two cycles early, so the last
       slot of a frame meets the next frame's filter bypass if frame valid is low for one cycle.
     - ``test=lines``: camera 7's first frame, filtered, ends with its last line, and frame valid
       rises again one cycle later for a frame that bypasses the filter. A new plan field,
       ``joined``, gives the one-cycle gap.
     - caught: camera 7 row 1, beat 958 differs
   * - partition
     - 2: ``tiny_line`` stuck at 0
     - A line of two slots counts its second slot in the histogram.
     - The interface note counts all 8 pixels, the released RTL none (the known fault
       ``known_tiny_line``) and the mutant 4. A check from the note fails on the released RTL as
       well, so it cannot stand among sign-off's runs, and the known fault's own test already
       expects all 8.
     - reason (known fault)
   * - partition
     - 11: the clock of the ICG of sender word 3 inverted
     - Word 3 is taken at the falling edge in the middle of its cycle.
     - The line SRAM's read data changes only at rising edges, so the word taken half a cycle early
       is the same. A read is made only while fewer than four words are stored or in flight, so
       the slot that it fills has already been sent. The mutant changes timing, not function.
     - reason (equivalent in simulation)
   * - partition
     - 13: reset value of the bad flag in the black-level stage's sideband set to 1
     - The flag leaves the stage in the first cycle after a reset of the receiver side.
     - That slot has no valid, no line end and no frame end, and the FIFO writes only slots with
       one of them, so the flag is never stored.
     - reason (equivalent)
   * - partition
     - 105: ``op_last`` inverted in the set of ``got_last``
     - A line end finds ``got_last`` set after any word instead of after word 191.
     - An end entry reaches the writer without its bad flag only if no FIFO entry was lost
       since the line's first slot (an overrun keeps the flag set until then) and the line was 480
       cycles long (the input stage flags every other length). Such a line writes word 191, so
       ``got_last`` is set at every such end in both designs.
     - reason (equivalent in practice)
   * - partition
     - 109: ``drops_bad[13]`` stuck at 0
     - ``DROPS.BAD`` from 8,192 on
     - A bad line takes at least two rx_clk cycles (one slot and one cycle of line valid
       low), so 8,192 of them take 109 us of one camera, about 7 s of simulation and a fifth of
       the bench's time.
     - reason (counter too long)
   * - top
     - 6: ``count_zero[2]`` of bin 37 of port 6 inverted
     - Bin 37 of bank 0 reads wrong after most frames. After single hits only, an odd count reads
       right.
     - ``test=lines``: the whole histogram of camera 6's second frame, counted in bank 0. Its 77
       hits in bin 37 include cycles of two hits. (``test=border``'s second frame of camera 6
       gives 35 single hits and reads right.)
     - caught: "port 6 histogram bin 37 is 65, expected 77"
   * - top
     - 10: bit 0 of ``slack_l1[1]`` inverted in the second-level compare of ports 0 to 3
     - On equal slacks with the right one odd, the pair of ports 2 and 3 wins over ports 0 and 1.
     - ``ties_across_pairs`` (``test=stops``): camera 2's rx_clk is started again on camera 1's, so
       both ports stamp their lines in the same cycle. With grants held and equal offsets camera 1
       must come out first. clk_core is restarted on rx_clk before the lines end and on hclk before
       the release, and the two lines take offsets one cycle apart, so both parities are compared.
     - caught on line 1: "camera 2's row came out first"
   * - top
     - 94: ``state == IDLE`` stuck at 1 in ``start_pass``
     - The context takes a granted pass in any state, and one that arrives during a camera register
       access is lost.
     - ``reads_meet_passes`` (``test=stops``): clk_core stands over the last FIFO entries of a line
       of cameras 2, 3 and 4 and starts again on hclk with a camera register read. The stops begin
       5, 6 and 7 rx_clk cycles after the line's last slot, which brings the pass to the context in
       the cycle after the read and in the read's two cycles. Each line must give its row.
     - caught: cameras 3 and 4, "row ... was never sent"
   * - top
     - 100: ``~flush`` stuck at 1 in port 7's ``start``
     - A flush's grant starts the sender, which then stays busy, or sends the next line ungranted.
     - ``test=reset_r2``: a shorter ``STOP.CYCLES`` makes the flush of port 7's last frame due at
       once; after it ``STATUS[16]`` must read 0.
     - caught: "STATUS ... reads 0x00010010"
   * - top
     - 3: bit 6 of the low product of the odd pixel's blue stuck at 1
     - 64 is added to the low product where that bit is 0.
     - The rounded sum adds 128, so with bit 6 at 0 the low byte of the sum is below 192
       and the added 64 never carries into bit 8 or above. Checked for every low product.
     - reason (equivalent)
   * - top
     - 91: ``ready`` of the context stuck at 1
     - The scheduler may decide during the 64 cycles in which the context writes its defaults.
     - A core reset clears every port's queue and ring, and ``CTRL.RUN``. A line request
       needs a new frame and 480 rx_clk cycles (3.2 us), and a flush needs ``CTRL.ENABLE`` written
       again, a frame and its frame end through the port. No request or ``CTRL.RUN`` can be there
       within 64 cycles (60 to 80 ns).
     - reason (equivalent in practice)

ECO draw
--------

The ECO'd top draws the same mutants as the 1.0 top in both draws, at the line numbers of the
patched copy, and each ends as it does at the 1.0 top. Its second draw leaves 3 and 91, with the
reasons above.

Bench time
----------

The new phases add 64 us of simulated time to the 446 us of the 11 runs: ``test=stall`` 39.4 to
64.7 us, ``test=stops`` 40.9 to 73.3 us, ``test=lines`` 55.5 to 59.0 us and ``test=reset_r2``
30.6 to 33.5 us. We built the bench before and after the change with sign-off's Verilator options
and ran the 11 runs three times, interleaved, on the machine loaded by a release run (load 13 to
15). The sums of each run's fastest time are 36.7 s before and 41.1 s after, 12% more, most of it
in the stall run (2.7 to 3.9 s) and the stops run (3.3 to 5.8 s). The same share on the idle
machine's 31 s gives about 35 s, under sign-off's 40 s. Sign-off's own bench reports follow the
load more than the bench: 40 s (``port_seed2``) and 42 s (``top_seed2``) before the change, 48 to
58 s at the 1.0 levels after it, and 46 to 60 s for the ECO'd top's 12 runs.

Found on the way
----------------

- The camera model of the bench counts only good lines into its expected histogram, while the
  interface note counts dropped lines too. ``receiver_write_slow_core`` therefore takes its
  expected bin counts from the model's pixel path directly.
- ``eco/tb.patch`` makes the same changes as before; only its hunk positions moved.
