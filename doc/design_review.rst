Design review
=============

The plan was reviewed by reading and arithmetic against the requirements before design work
began, and again after a second reading of the fixed plan. Each row gives a case that fails, how
serious it is, the fix adopted or the reason for none, and the test or run that covers it. Runs
named in the last column are those of the testbench (``workload``, ``switch``, ``reset_core``, ``reset_r2``, ``reset_rx``, ``reset_ahb``, ``reset_all``,
``stall``, ``lines``, ``border``, ``stops``, ``late`` in the release 1.1 bench of ``eco/1.1/tb.patch``, and ``histogram``, ``window``, ``reset_copy``, ``flush_one_line`` and ``flush_no_history`` in the release 1.2 bench of ``eco/1.2/tb.patch``), the Murphi models (``line_link``, ``context_pass``), the cell
count of each synthesis in the run table, and sign-off checks by name.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Ready reaches a port through three channel registers and the port's input register, so a
       port goes on sending for about 8 cycles after the receive FIFO fills. With a three-word FIFO
       about six words of each new line are lost.
     - serious
     - 16-word receive FIFO, and ready only while the FIFO has room for every word that can be in
       flight from the farthest port (7 words or fewer held, 9 in flight).
     - ``stall`` (random TREADY on lines of ``u_port7``, every word checked); ``line_link``
   * - R2
     - The platform's SRAM models OR a write into the old word and drive X while idle. In the port
       ring, line 1 word 64 lands on line 0 word 0 and reads back as their OR, and in four states
       every first write reads back X.
     - serious
     - Our own models of the three macros (plain overwrite, read data for one cycle), named in
       both sign-off configurations; every read registered in the cycle after it.
     - ``lines`` (several lines through one port, so the ring wraps); sign-off ``bench`` and
       ``macros``; the four-state run after reset
   * - R3
     - Border replication copies an R sample into the G and B positions, so a saturated red patch
       at the edge gives (4095, 2048, 1024) in place of (4095, 0, 0).
     - minor
     - Mirror about the edge pixel, which keeps the Bayer phase.
     - ``border`` (saturated colour patches on all four borders, checked against the reference
       model)
   * - R4
     - The throughput figure was a mean, so one gap of 25 cycles among gaps of 10 passes 972.
     - minor
     - ``FIGURE line_cycles`` is the largest line period and ``FIGURE line_gap`` the largest gap,
       both held by locked goals (972 and 12).
     - ``workload``; sign-off ``goals``
   * - R5
     - The window is centred on the previous line, so a frame's last row is never output. A
       separate pass for it misses deadlines in r2 with frame-aligned cameras (the eighth line 0
       starts 14.9 us after its request, against 10.9 us).
     - serious
     - Each line's pass outputs the row above it. A frame's first line outputs the previous
       frame's last row, start of frame goes on the second line's pass, and a stopped camera's
       last row comes out with the flush.
     - ``lines`` (every frame of N lines gives exactly N rows per camera, in order, also when a
       camera stops)
   * - R6
     - With TREADY low for 3.4 us in r2, the camera's next line overwrites 67 words of the line
       being sent, which then leaves with correct framing and wrong pixels.
     - serious
     - The line writer never writes a slot holding an unsent word of a complete line; the incoming
       line is dropped and counted.
     - ``stall`` (TREADY low for 12 us in mid-line); ``line_link``
   * - R7
     - The stream port had no clock of its own. A sink on clk_a misses the 45% budget by an
       unknown tree delay, and after a switch to r2 takes one beat in three twice.
     - serious
     - Output ``m_axis_aclk``, forwarded from the clk_core tree and defined as a generated clock on
       the port; the stream budgets count from it at the pin.
     - ``switch`` (sink on ``m_axis_aclk``); sign-off ``sdc`` and ``slack`` in r1 and r2
   * - R8
     - The clock mux was reset by core_rst_n synchronized on clk_core. The reset closes both
       gates, clk_core stops, and the synchronizer never sees the edge that would release it.
     - serious
     - The mux's flops take no reset through clk_core. The first fix, a reset synchronized on
       each source, was itself faulty (case A), and case A's fix removes the reset from the mux.
     - ``reset_core`` and ``reset_r2`` (core reset in mid-traffic in r1, in r2 and during a switch); ``switch``; the four-state run
   * - R9
     - A one-bit line tag cannot tell frame k from frame k + 2, so after a stall of two frames the
       top builds a window from stale history and misses two starts of frame.
     - minor
     - The request carries the line number, a 4-bit frame number and a lost flag; the top drops
       the history when they show a gap.
     - ``stall`` (a two-frame stall on one camera)
   * - R10
     - The locked cell counts are twice each level's estimate, so the size check lets synthesis
       reach three times the estimate.
     - serious (as raised)
     - None. The counts are estimates, synthesis settings alone move a count by half, and the
       locked count is only a ceiling. The planned size is reached with ``HIST_BINS`` and
       measured at every synthesis.
     - synthesis cell count in the run table; sign-off ``size``
   * - R11
     - Setting ``HIST_BINS`` to reach 24,000 cells could add about 1,300 flip-flops of bins that
       nobody asked for.
     - minor
     - None. The requirements accept 48 to 96 bins and name the bins as the sizing parameter, and
       every bin is histogram function. Nothing else is added to reach a size.
     - synthesis cell count at 64 bins and at the chosen value
   * - A
     - A core reset bypassed the mux interlock. In reset each source's gate followed
       ``clk_sel`` on its own clock without waiting for the other gate, so with clk_core on clk_b,
       core reset low and ``clk_sel`` changing to clk_a, clk_core could be low for only 0.04 ns
       where 0.47 ns is required.
     - serious
     - The core reset is removed from the select synchronizers. Each enable is its own select
       AND NOT the other source's synchronized enable, which settles from any start state while
       both clocks run, and clk_core keeps running through a core reset.
     - ``switch`` (core reset during a switch, pulse widths measured); sign-off ``slack``
       (pulse width) and ``crossings``
   * - B
     - The last row of each frame took the next frame's white-balance gains, because the shadow
       copy was made at the pass of line 0, which outputs the previous frame's last row.
     - serious
     - The shadow settings are copied at the pass that outputs row 0 (the second line's pass, the
       one marked start of frame), and that pass takes its settings from the shadow word it read.
     - ``lines`` (gains changed during a frame, every row checked); ``context_pass``
   * - C
     - The top's IR analysis had no load for the eight partitions, which hold most of the cells
       and eight 3 mW SRAMs.
     - serious
     - The top's analysis loads each partition with its own sign-off run's power, the sign-off
       default for a hardened block, including its SRAM's 3 mW. The top's run fails when a
       partition has no such run.
     - sign-off ``power``, ``ir`` and ``levels`` at the top
   * - M1
     - Found by the line model. A line dropped while the previous line of its port waits for its
       grant, or while a complete line is queued behind the line being sent, was reported on the
       wrong request, and the request after the gap had ``req_lost`` = 0.
     - serious
     - The lost flag is kept with each completed line and shown by that line's request. A flush
       shows the flag and leaves it for the next line.
     - ``stall`` (both cases as directed tests); ``line_link``
   * - M2
     - Found by the line model. Without the grant mask a flush is granted twice, and if the port
       raises its next request in the cycle of a grant, the mask never clears and the port is
       never granted again.
     - serious
     - The scheduler masks a granted port until it sees ``req_valid`` low, and a port keeps
       ``req_valid`` low for at least one cycle after every grant.
     - ``lines`` (a flush followed at once by a queued line); ``line_link``
   * - M3
     - Found by the context model. An AHB ROWS read made in the free cycles of a pass sequence
       returns the count from before that pass.
     - minor
     - Camera register accesses run only between pass sequences.
     - ``workload`` (ROWS reads during traffic); ``context_pass``
   * - L1
     - Release 1.1. The first draft of the late-grant plan named ``pass_camera`` as the camera
       to set. In ``lsched_top`` that net belongs to the context unit's descriptor and still holds
       an earlier pass's camera in the cycle after a decision, so LATE would be set for the wrong
       camera.
     - serious
     - The scheduler sets the bit from its own ``pass_camera`` register (``request_camera`` at
       the top) in its ``late_event`` output, and the interface note says which signal it is.
     - ``late`` (each camera late alone, late winner against an on-time loser on the other half
       of the tree, and the reverse)
   * - L2
     - Release 1.1. The interface note first timed the slack from "the decision", which no pin
       shows, and left the cycle of the time base and of ``DEADLINE[k]`` one count apart between
       the note and the plan.
     - minor
     - The note takes the time base and ``DEADLINE[k]`` seven cycles before ``grant`` is high at
       the port's pin; the plan gives ``req_stamp + DEADLINE[k] - now(0) + 4`` and its cycles.
     - ``late`` (slack well on each side of zero); the ``late`` mutants of the sign select and the
       holdoff condition
   * - L3
     - Release 1.1. The plan left bits [23:17], the cycle of the event against a clearing write,
       irq's latency and the effect of hresetn on the new bits unstated.
     - minor
     - The interface note states each: [23:17] read 0, the event is the cycle before the bit reads
       1, irq follows one clk_core and two to three hclk cycles later, hresetn leaves the bits.
     - ``late`` (clears swept over late grants, irq with and without the enable); ``registers``
       (IRQ_ENABLE reads 0xFF01FFFF after all ones); ``reset_ahb`` and ``reset_core``
   * - L4
     - Release 1.1. With the reset ``DEADLINE`` the sustained workload must never set LATE; a
       flush raised at every frame end could queue behind eight lines and be late.
     - minor
     - With the default ``STOP.CYCLES`` a flush is raised only when a camera stops. The last of
       eight frame-aligned lines keeps about 1,380 cycles of slack in r1 and r2.
     - ``workload`` and ``switch`` of the 1.1 bench (LATE reads 0 at the end)
   * - L5
     - Release 1.1 ECO. The first net goal (400 rerouted) was below what the change itself
       implies, and the router renews the patches of every net it loads.
     - serious
     - The goal is twice an estimate of about 450 nets, and the ECO stage holds every untouched net
       of 1.0 as special wires during the route.
     - sign-off ``goals`` and ``frozen`` on ``lsched_top_eco``
   * - K1
     - Release 1.2. The filter's window takes data from outside a line of one or two slots, so the
       note's mirror cannot say what such a line gives, and releases 1.0 and 1.1 left its pixels out
       of the histogram, against the note (``known_tiny_line``).
     - serious
     - The note filters lines of three slots or more with their own mirror and passes lines of one
       or two slots unfiltered; ``port_hist`` takes the unfiltered slot where ``out_short`` is set.
     - ``histogram`` (lines of one, two, three and seven slots, a long line and a full line, with
       and without ``FILTER_BYPASS``, a frame of dropped lines only, a line dropped for a full
       ring, every bin against the model); ``known_tiny_line``
   * - K2
     - Release 1.2. A receiver setting reached the receiver before its AHB write had ended, so a
       frame whose frame valid rose in the last 10 to 26 ns of the write took the new value
       (``known_black_window``). Holding the copy until the acknowledge has gone out moves the
       uncertain window after the end of the write instead.
     - serious
     - The write is acknowledged at once and the copy is launched 20 clk_core cycles later. The
       note states the window (from the end of the data phase to 28 ns after it, 36 ns with a
       clock switch in the hold), and the plan derives
       it from the synchronizers and clocks in r1 and r2.
     - ``window`` (each receiver setting, write ends swept in steps under an rx_clk cycle across
       the window and past both ends, r1 and r2, several rx_clk phases against hclk);
       ``known_black_window``
   * - K3
     - Release 1.2. The port ignores a request that arrives while ``settle`` is high, and ``settle``
       now stays high after the acknowledge, so a request in the hold would be lost and the AHB
       access would never end.
     - serious
     - The next access cannot reach the port until at least 11.25 ns after the hold ends (plan,
       receiver settings). The bench may not look inside the design, so a lost request shows as an
       AHB access that never ends, which the bench's watchdog fails.
     - ``window`` and ``reset_copy`` (a receiver write followed by other accesses to the same port,
       and an access in the first cycle after each reset)
   * - K4
     - Release 1.2. The note did not say what a reset does to a setting whose copy is pending.
     - minor
     - The note says it: a core reset loses it with every setting, a receiver or AHB reset leaves it
       to arrive.
     - ``reset_copy`` (each reset alone with a copy pending, in mid-traffic, and an access in the
       first cycle after the reset)
   * - K5
     - Release 1.2. Two stops checks were placed by clock timing measured by hand; the settings
       change moves the register path's latency and would move them off the cycles they test.
     - minor
     - ``ties_across_pairs`` and ``reads_meet_passes`` find their cycles from events that the
       bench sees.
     - ``stops``; mutants 10 and 94 of the second draw
   * - K6
     - Release 1.2 ECO. The 1.1 trials that reused inner 1.0 nets failed equivalence for a reason
       that was not found, so a partition query that reuses nets could fail the same way.
     - serious
     - The queries copy cones whole, and the cause of the 1.1 failure is found before the
       partition query runs.
     - sign-off ``equiv`` on ``lsched_port_1_2`` and ``lsched_top_1_2``; the record of the
       partition ECO
   * - J1
     - Release 1.3 ECO. The plan had no goals, and its estimate was not filled when the first
       trials ran.
     - serious
     - The estimate comes from trials outside the build and run 019, and both configurations hold
       the goals before the build's stages run.
     - sign-off ``goals`` on ``lsched_port_1_3`` and ``lsched_top_1_3``
   * - J2
     - Release 1.3 ECO. The hold stage did not check its routed result, and its repair could stop
       short or eat setup slack with only a warning.
     - serious
     - ``flow/recover_check.tcl`` times the routed result on openroad's extraction and stops the
       build on any negative hold slack. Repair keeps every path above the r1 floor, and goals hold
       the worst setup slack of r1 and r2 to 1.2's.
     - ``make lsched_port_1_3``, ``lsched_top_1_3`` (``check.txt``); sign-off ``slack`` and
       ``goals``
   * - J3
     - Release 1.3 ECO. Taking back a class's false paths from a list of ports also took back the
       SDC's own hold exceptions on any of them (rx_rst_n, the top's asynchronous inputs), so later
       classes repaired paths that sign-off does not time.
     - serious
     - In each mode the port lists hold only inputs with a hold path there; the inputs without one
       are counted before and after the repair, and a change stops the stage. A trial on the 1.2
       partition showed the fault and the fix.
     - the hold stage's log; sign-off ``crossings`` and ``slack``
   * - J4
     - Release 1.3 ECO. The new scan order wired scan inputs straight to a flop's output even where
       a buffer that repaired a long wire stood on the hop, and a long hop could move to other flops
       of its window. Synchronizer stages could change their successor.
     - serious
     - Buffered hops end segments and stay, a scan input is rewired only where its flop follows
       another one, a hop over 20 um stays only between the flops that it joined, and every
       synchronizer stage is a window end.
     - ``check-chains-1-3`` (ends, length, sense, latches and flops of every chain against 1.2);
       the recovery stage's hop figures; sign-off ``crossings``
   * - J5
     - Release 1.3 ECO. The hold margins, the hop bound and the threshold floor were not derived,
       and rebuilding every hold chain left the top's camera inputs 356 ps short in a trial.
     - serious
     - ``eco/1.3/README.rst`` derives each from runs 010, 012, 019 and 020. The top keeps the
       buffers that its camera inputs, ports and partition pins need; the floors are the 1.2
       layouts' readings, fixed in the settings.
     - the routed check of both levels, ``check-flat-timing`` on the 1.3 layouts
   * - J6
     - Release 1.3 ECO. The new fault broke a chain in a way that only the tracer saw, and nothing
       compared the 1.3 chains with 1.2's.
     - serious
     - The 1.3 scan check flushes every chain and compares it with 1.2's. A second fault moves a
       flop between the partition's chains, which leaves both well formed.
     - sign-off ``faults`` (``broken_chain``, ``moved_flop``); ``check-chains-1-3``
