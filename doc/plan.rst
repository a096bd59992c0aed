Line scheduler and shared front end: specification
==================================================

``lsched_top`` takes RAW12 lines from eight camera receivers and sends them, one line at a
time and in earliest-deadline order, through one shared demosaic pipeline to a 96-bit AXI4-Stream
port. Each camera has its own port partition, ``lsched_port``, hardened once and placed eight times
as ``u_port0`` to ``u_port7``. A port cleans and pre-filters its camera's lines on the receiver
clock, counts a luminance histogram, and holds each finished line in a 256x128 SRAM until the top
grants it. The top holds the scheduler, the receive FIFO, the context and history SRAMs, the
window, demosaic and white-balance stages, the stream port and the AHB-Lite slave.

The target is ASAP7 at 1.06 GHz at the slow corner (SS, 0.63 V, 100 C). The modes are ``r1``
(clk_core from clk_a, 943 ps), ``r2`` (clk_core from clk_b, 1,250 ps) and ``shift`` (every register
on scan_clk, 10 ns). What is seen at the ports and registers is given in the interface note. This
note gives the structure, the cycle-level behaviour behind it, the floorplan and clocking, and the
sizes and margins that follow from them. Figures that rest on the
typical-only SRAM views, or on the planning estimates that the first synthesis replaces, are marked
as estimates. Measured figures are kept in the run table under ``runs/``.

Units and pipeline
------------------

Port partition
^^^^^^^^^^^^^^

A camera delivers four pixels a cycle at 150 MHz, 480 cycles for a 1,920-pixel line. At 60 fps
and 1,280 lines the line period is 13.02 us, so a line arrives as a 3.2 us burst.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - camera input
     - rx_clk
     - registers ``cam_data``, ``cam_fv``, ``cam_lv``; counts pixels and lines; marks a line of
       the wrong length as bad
   * - black level
     - rx_clk
     - offset per Bayer phase, clamped at zero
   * - defect correction
     - rx_clk
     - compares each pixel with its same-colour neighbours at x - 2 and x + 2
   * - pre-filter
     - rx_clk
     - nine fixed taps on same-colour samples, shifts and adds over two adder stages, bypass
   * - histogram
     - rx_clk
     - ``HIST_BINS`` bins of 22 bits, two banks, four pixels a cycle
   * - port FIFO
     - rx_clk to clk_core
     - asynchronous FIFO, Gray-coded pointers, two-stage pointer synchronizers
   * - line writer
     - clk_core
     - packs ten pixels and the sideband into a word, writes the 256-word ring, applies the drop
       rule
   * - line request
     - clk_core
     - time base, queue of three complete lines or flushes, the request register, the lost flag
   * - link sender
     - clk_core
     - reads the granted line ahead into its output registers and sends one word a cycle while
       ready, less a cycle for each word that the writer writes meanwhile
   * - configuration
     - clk_core
     - the port registers; receiver settings cross to rx_clk, and a frame takes them when frame
       valid rises

The filter taps are the 9/7 low-pass filter of "Wavelet transform for intra frame coding",
section 3.1, which also notes that such fixed coefficients need no multiplier, only shifts and
additions. We apply the horizontal pass to the pixel stream between the sensor and the line
memory, as in section 4.1.1 of that report, so that the port stores only filtered pixels. As in
its section 4.2, only the lines that the vertical window needs are kept near the pipeline, which
here are the two history lines of each camera.

``HIST_BINS`` is the sizing parameter (48 to 96, 64 planned). It is set once, after the first
synthesis, to the value that brings the port nearest 24,000 cells. Nothing else is added or removed
to reach a size.

Short lines in the histogram
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The filter's window holds the slot at its centre, two slots before it and two after it. At a line
end the missing slots are built from pixel pairs of the slots on the other side, which reach two
slots into the line, so a line of three slots or more is filtered with the mirror that the
interface note gives, whatever its length. A line of one or two slots has no such slots, and the
window then takes data from outside the line.

The histogram takes every slot. ``port_filter`` marks a slot of a line of one or two slots
(``out_short``, from the look-ahead that finds such lines), and offers the histogram its
unfiltered pixels beside the filtered ones: the slot register behind the window centre holds, in
the cycle in which the filtered slot stands in ``out_data``, the same slot as it left the defect
stage. ``port_hist`` takes those where ``out_short`` is set. Lines of one or two slots are always
dropped as bad, so the FIFO receives only filtered slots of kept lines. This takes one flop and a
48-bit select ahead of the histogram's bin index, and nothing in the FIFO path.

Receiver settings
^^^^^^^^^^^^^^^^^

``port_regs`` copies ``CTRL``, ``BLACK_0``, ``BLACK_1`` and ``DEFECT`` to the receiver through a
held transfer word and a toggle with two-stage synchronizers both ways, and ``port_input`` takes the
copy into the frame's settings in the cycle after it sees frame valid rise. A receiver write is
acknowledged when the port takes it, like every other write, and the transfer word and its toggle
are loaded 20 clk_core cycles later, so that the copy reaches the receiver only after the data phase
has ended. The counter ``hold`` is loaded with ``HOLD_CYCLES`` (19) when the port takes the write
and counts down to 1, the edge after that sets ``dirty``, and the next one launches the copy.
Receiver writes therefore take as many wait states as any other port write.

We count from the clk_core edge E0 at which the port takes the write, with c the clk_core period
(0.943 ns in r1, 1.25 ns in r2), P the rx_clk period (6.667 ns) and the hclk period of 4 ns. Edges
are taken as ideal, and the margins below cover clock skew between the trees and clock-to-output
delays, which are below 1 ns.

- The acknowledge passes two or three registers of the configuration bus (ports 2 to 5 skip the
  far stage), ``bus_done`` and two states of the AHB slave's core side, and reaches
  ``acknowledge`` at E0 + 5c or E0 + 6c. Two hclk synchronizer stages and the slave's state
  register follow, and the master samples HREADY high one hclk edge later. The data phase ends at
  w, with E0 + 5c + 12 ns < w <= E0 + 6c + 16 ns.
- ``hold`` is loaded at E0 and reads 1 after E0 + 18c, ``dirty`` is set at E0 + 19c, and the
  transfer word and the toggle are loaded at E0 + 20c. ``idle`` is true by then, since the copy
  before it was answered within 3P + 3c of its own launch, long before the next write can reach
  the port. The toggle is taken by the first rx_clk edge after it changes, passes a second stage,
  and the receiver's settings load one edge later, at e_c with E0 + 20c + 2P < e_c <= E0 + 20c + 3P.
- Frame valid changes 3.0 ns (2.9 to 3.1 ns) after an rx_clk edge, so ``port_input`` registers a
  rise at r at the edge e_1 = r + 3.57 to 3.77 ns, and takes the settings at the next edge. A
  frame takes the new value exactly when e_c <= e_1.

A write that ends after the rise (w > r) gives e_c > E0 + 20c + 2P >= w - 6c - 16 + 20c + 2P,
which exceeds r + 3.77 ns, and so e_1, when 14c + 2P - 16 > 3.77 ns: 13.2 + 13.3 - 16 = 10.5 ns in
r1, with 6.8 ns to spare. The frame keeps the old value. A write that ends at w <= r - T gives
e_c <= w - 5c - 12 + 20c + 3P <= r - T + 15c + 8 ns, which is at most r + 3.57 ns < e_1 when
T >= 15c + 4.4 ns: 18.6 ns in r1 and 23.2 ns in r2. The note states 28 ns, with 4.8 ns to spare
in r2. Between the two the frame takes either value. The 63 bits of the transfer word load at one
rx_clk edge and the frame's settings at another, so a frame never takes a mix of an old and a new
register.

A clock switch stretches one clk_core cycle to the handover, which takes up to about 8 ns (clocks
and the clock mux). A stretch among the first six cycles after E0 delays the acknowledge and the
copy alike, and a later one delays only the copy, so a switch never lets a write that ends after
the rise reach that frame, but it can widen the early side of the window by up to 8 ns. The note
says so.

While the copy is held, ``settle`` stays high and the port takes no other access. ``settle`` falls
at E0 + 19c. The master's next transfer raises the AHB slave's request no earlier than w + 8 ns, and
from the first clk_core edge after that the request synchronizer, the core side, the decode and the
two bus registers take 7c to the port's accept edge, so the next access reaches the port 20 ns - 7c
(13.4 ns in r1, 11.25 ns in r2) after ``settle`` has fallen, and about 3.7 ns less with a switch in
the hold. A core reset clears the counter, ``settle``, ``dirty`` and the settings on both sides, so
a pending copy is lost with the values it carried. A receiver or AHB reset does not reach the
counter or the transfer word, and the copy goes on.

Top
^^^

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - function
   * - clock mux
     - ``top_clock_mux``
     - clk_a, clk_b
     - glitch-free switch, scan clock override
   * - AHB slave
     - ``top_ahb``
     - hclk
     - AHB-Lite slave, four-phase request and acknowledge into clk_core
   * - registers
     - ``top_regs``, ``top_cfg_bus``
     - clk_core
     - global and DEADLINE registers, interrupt status, the pipelined bus to the port registers
   * - scheduler
     - ``top_scheduler``
     - clk_core
     - request registers, slack, earliest-deadline tree, grant mask and grant pipeline
   * - link receiver
     - ``top_link_rx``
     - clk_core
     - AND-OR chain of the eight links, 16-word receive FIFO, ready broadcast
   * - context
     - ``top_context``
     - clk_core
     - context SRAM, init after reset, restore, compute and save of each pass, shadow copy,
       camera register accesses
   * - pipe
     - ``top_pipe``
     - clk_core
     - unpack, history SRAMs, 3x3 window, demosaic, white balance (two stages), stream out with
       a skid buffer

Every SRAM output is registered in the cycle after the read, before any logic except the history
select chain. The link and the configuration bus carry a register about every 150 um of the
channel. The earliest-deadline tree resolves one level a cycle. ``m_axis_tready`` reaches only
registers.

Line request, grant and link
----------------------------

The request, the grant and the link words are the whole protocol between a port and the top.
A request carries one complete line (or a flush). The scheduler grants one request at a time, the
granted port sends the line's 192 words, and the top decides the next grant when the last of them
has entered the receive FIFO.

Cycle by cycle
^^^^^^^^^^^^^^

The latencies below are those of the farthest ports (``u_port0``, ``u_port1``, ``u_port6``,
``u_port7``), which lie more than 150 um from the scheduler and get one extra channel register on
the request path. Cycle 0 is the cycle in which the scheduler decides.

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - event
   * - -6 or earlier
     - port
     - ``req_valid`` rises with the line's fields
   * - -5 to 0
     - channel, top
     - channel register, request register, slack stage and three tree levels, one cycle each
   * - 0
     - top
     - decision from the last tree level; the winner is masked and the pass goes to the context
       unit
   * - 1 to 3
     - top, channel
     - grant pipeline, three registers; ``grant`` is high at the port pin in cycle 3
   * - 4
     - port
     - the port registers ``grant``; the first words are already in its output registers
   * - 5
     - port
     - ``req_valid`` is low (the second cycle after the grant at the pin) and the first word is
       on ``lnk_data`` if the port sampled ``lnk_ready`` high in cycle 4
   * - 6 to 8
     - channel
     - AND-OR chain: far pair, near pair, corner register
   * - 9
     - top
     - the first word is at the head of the receive FIFO
   * - 10
     - pipe
     - the pipe pops and unpacks it

The round trip from decision to the first word in the pipe is therefore about 10 cycles.

Ready and words in flight
^^^^^^^^^^^^^^^^^^^^^^^^^

``lnk_ready`` leaves a register at the FIFO and passes two channel registers to the far ports.
A port that samples it high may send a word in the next cycle, and that word passes three chain
registers into the FIFO. A ready cycle can therefore still bring a word 9 cycles after the FIFO
count from which it was computed, and each of those 9 cycles can start one. The top gives ready
only while the FIFO holds 16 - 9 = 7 words or fewer, counted after the cycle's write and pop. The
FIFO then never overflows: a word arrives only against a ready computed from a count of at most 7,
and at most 9 words can follow that count. Near ports see ready earlier and their words arrive
sooner, so the same bound covers them.

While a line streams, the FIFO holds at most 16 words and never falls below about 5, since the
pipe takes at most two words in the 9 cycles before a refill arrives. Five words are 50 pixels, 25
cycles of pipe work, which is more than twice the round trip below, so the pipe sees no bubble
while lines are waiting.

Scheduler rules
^^^^^^^^^^^^^^^

- The scheduler decides only when no line is open (the last word of the previous line has entered
  the FIFO, or the previous grant was a flush), ``CTRL.RUN`` is 1, the context unit can take the
  pass, and the tree holds a valid request.
- The winner is masked at the decision and stays out of the tree until its ``req_valid`` is seen
  low at the request register. After each decision the scheduler waits four cycles, until the tree
  output reflects the new mask.
- A port keeps ``req_valid`` low for at least one cycle after every grant. This matters after a
  flush, which is done at its grant and can be followed at once by a line already queued behind it.
  Without the low cycle the mask would never clear (see the models below).
- Only the granted port drives the chain. Because the next decision waits for the last word to
  enter the FIFO, no word of a previous line is left in any chain register when the next port
  starts, so the AND-OR chain never joins two words.

Line buffer, drop rule and lost flag
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ring has 256 words. A line takes 192, so one complete line leaves 64 free words for the next
one. The sender reads a word into its output registers ahead of sending it, and the word's slot is
free from that read on. The SRAM has one port; a write and a read wanted in one cycle go write
first, and the read waits a cycle. The sender therefore loses a cycle of sending for each word that
the writer writes while it sends, which the interface note allows and the receive FIFO hides from
the pipe. The writer never writes a slot that holds an unread word of a complete line. When it
would, the incoming line is dropped: its written words are freed, the rest of its pixels are
discarded, ``DROPS.FULL`` counts it and ``cfg_event[1]`` pulses. The line waiting or being sent
stays whole.

The lost flag belongs to the gap in front of a line. A line that completes takes the flag (set by
any line dropped since the previous line completed, or since reset) into its queue entry, and the
flag is cleared. Its request later shows that value, whatever happened after it completed. A flush
request shows the flag as it stands when the flush is queued and leaves it set for the next line.
The top then outputs nothing at that flush and drops the camera's history, because the frame's
last line is missing. This is stricter than taking the flag when
the request rises, which the line model rejects: with one line being sent and the next one
complete behind it, a line dropped then would be reported on the wrong request, and the line after
it would follow a gap with ``req_lost`` = 0.

Flushes
^^^^^^^

When frame valid has fallen and no line of the next frame has completed within ``STOP.CYCLES``,
the port queues a flush. A flush that falls due while the last queue entry is a flush is merged
into it, since no line has completed between the two. Three entries are enough: a line completes
only while at most one line is in the ring ahead of it, so while a line is sent the queue holds at
most one line, with a flush ahead of it and one behind it. A flush is a request with ``req_line``
= 2047 and no words, and ``port_input`` keeps that number from every line: ``over`` is set when the
line numbered 2047 starts, and that line and the rest of its frame are dropped as bad. The scheduler treats it as done at its grant, and the context unit uses it to
output the last row of the ended frame. A camera running at 60 fps with 1,280 lines has almost no
vertical blanking, so with the default ``STOP.CYCLES`` (65,536 cycles, 62 us at 1.06 GHz) a flush
is raised only when a camera stops.

Deadlines and the EDF order
---------------------------

Each port stamps a request with its 24-bit time base at the write of the line's last word. All
eight time bases and the scheduler's own count leave reset in the same cycle, because the core
reset reaches every port through registers of equal latency and the scheduler's count takes one
more register to match the port's input register.

The slack of a request is ``stamp + DEADLINE[k] - now``, taken in one stage with a carry-save add
ahead of one 24-bit adder. The tree compares slacks as signed 24-bit numbers, one level a cycle,
and keeps the lower camera number on equal slack. The time base wraps every 2^24 cycles (15.8 ms
at 1.06 GHz), and a signed difference stays correct while no request waits more than 2^23 cycles
(7.9 ms), which is far beyond any wait that the drop rule allows.

With the same ``DEADLINE`` for every camera the order is that of arrival. A smaller offset for
one camera moves its lines ahead of lines that arrived up to the difference earlier.

Late grants
^^^^^^^^^^^

``IRQ_STATUS.LATE`` tells software when a line was scheduled after its deadline. The slack that
counts is the one that decided the grant. In cycle -4 the slack stage adds ``stamp_r``,
``DEADLINE[k]`` and the negated ``now`` as they stand in that cycle, the slack register holds the
sum in cycle -3 (the slack stage of the table above), and the three tree levels compare it up to
cycle -1. The slack that counts is therefore ``req_stamp + DEADLINE[k] - now(0) + 4``, and a grant
whose slack is negative (bit 23 set) sets ``IRQ_STATUS.LATE[k]``. A flush's grant counts too, since
it outputs the last row of its frame.

The tree keeps no slack at its last level, so two flops take the sign bits of the two level-2
slacks in the cycle in which the level-3 index is taken. In cycle 0 the index's top bit selects
the winner's sign, and a third flop, ``late_sign``, holds it into cycle 1. The holdoff count reads
4 only in the cycle after a decision, and the scheduler's ``pass_camera`` register then holds the
winner. The scheduler's ``late_event`` output carries the bit of ``pass_camera`` in cycle 1 when
``late_sign`` is 1 and the holdoff count is 4, and ``top_regs`` takes it into ``IRQ_STATUS`` as it
takes the other events. The bit reads 1 from cycle 2, one cycle before ``grant`` is high at the
port's pin, and ``irq`` follows through ``irq_level`` and its synchronizer on hclk when
``IRQ_ENABLE.LATE[k]`` is 1. A clearing write in cycle 1 leaves the bit set and one in cycle 2
clears it. A core reset in cycles 0 to 2 cancels the grant and leaves no bit set.

The late-grant logic is 19 flops (three in the scheduler, eight LATE bits and eight enables) and
about a hundred gates. The three scheduler flops only observe the tree, so they change neither the
order of grants nor the cycle of any decision. With the reset ``DEADLINE`` of 8,192 cycles for every
camera, the slack of the last of eight frame-aligned lines is taken at most about 7 x 972 + 10
cycles after its stamp, which leaves about 1,380 cycles in r1 and in r2. This holds with the default
``STOP.CYCLES``, at which a flush is raised only when a camera stops and then waits no longer than a
line, so the sustained workload never sets LATE. In r2 a line at the reset ``DEADLINE`` (10.24 us)
is late only about 0.7 us before the drop limit of 10.9 us. A request that waits ``DEADLINE`` + 2^23
cycles or more (7.9 ms, with ``CTRL.RUN`` at 0 or a stalled sink) wraps to a positive slack and sets
no bit, as the earliest-deadline order is already wrong by then.

Context and history SRAMs
-------------------------

History
^^^^^^^

Each camera has one 256x256 history SRAM holding its two previous lines, ten pixels of each in one
word. Word w holds pixels 10w to 10w + 9 of the newer line in bits [119:0] and of the older line in
bits [239:120], pixel i at [12i+11:12i] of each half, and bits [255:240] are written 0. The pipe
reads and rewrites a word once every five cycles, so the single port is busy two cycles in five. A
pass with words rewrites the history with the newer line taking this pass's line and the older line
taking the old newer line, whether or not it outputs a row. A flush never writes the history.

Context
^^^^^^^

The 64x256 context SRAM holds eight words for each camera, four active and four shadow, at address
{camera, half, word}. The fields that the interface note implies are these:

.. list-table::
   :header-rows: 1

   * - half
     - field
     - bits
     - use
   * - active
     - gains R, G, B
     - 3 x 16
     - settings in use, copied from the shadow half at the pass that outputs row 0
   * - active
     - Bayer pattern
     - 2
     - as the gains
   * - active
     - ROWS, LOST
     - 2 x 16
     - the camera's counters
   * - active
     - last line, last frame
     - 11, 4
     - the line and frame of the newer history line
   * - active
     - history flags
     - 3
     - newer line held, older line is the row above it, the newer line was output by a flush
   * - shadow
     - gains R, G, B, Bayer pattern
     - 50
     - the camera's registers, read back as written

The word map is as given in ``top_context.sv``. Unused words and bits are written 0 at init.
``DEADLINE`` is a register of ``top_regs`` and is not in the context SRAM.

Pass sequence
^^^^^^^^^^^^^

Each granted request is one uninterrupted sequence of restore, compute and save. Cycle 0 is the
cycle in which the sequence starts.

.. list-table::
   :header-rows: 1

   * - cycle
     - SRAM
     - work
   * - 0
     - read the camera's active word
     - take the granted request
   * - 1
     - read the camera's shadow word
     - register the active word
   * - 2
     -
     - register the shadow word; continuity check from the restored state
   * - 3
     -
     - build the saved word and the descriptor; load the descriptor register
   * - 4
     - write the active word
     -
   * - 5
     -
     - the next sequence or access may start

A camera register access uses the same port between sequences. It reads the addressed word in its
first cycle, registers it in the second, answers or merges the write data in the third, and writes
the shadow word back in the fourth (writes only). ROWS and LOST are read from the active word.

Rules of the port:

- Init after core reset writes the defaults into all 64 words, one a cycle. Sequences and accesses
  wait for it.
- A sequence starts only when no access is in progress and the descriptor register is empty. It
  has priority over an access that is waiting.
- An access starts only in a cycle in which no sequence is running or starting. A waiting sequence
  therefore loses at most three cycles to an access, and an access waits five cycles for each
  sequence that runs ahead of it.
- The scheduler decides only while the context unit can take the pass, so grants wait when the
  context unit is behind.

The only bypass is the shadow copy. The pass that outputs row 0 of a frame takes its settings for
the descriptor from the shadow word read in cycle 1, and saves them as the active settings in
cycle 4. Every other pass uses the active settings it restored. Because a frame's first line
outputs the previous frame's last row, the copy must not happen at the pass of line 0. It is made
at the pass that outputs row 0, which is the pass of the second line and the one that carries start
of frame, and a flush never copies.

The counters count a pass when its sequence builds the saved word, so an access, which runs only
between sequences, returns the count of every pass whose sequence has started.

A sequence takes 5 cycles and may wait 3 for an access, against the 25 cycles or more of work
that the FIFO holds when the next pass is decided, so the context unit never delays a row.

Line timing and throughput
--------------------------

A 1,920-pixel row takes 960 cycles at two pixels a clock, and the budget is 972 cycles a line,
which leaves at most 12 cycles from the last beat of one row to the first beat of the next. The
grant, the context SRAM read, the port's line-buffer read and the port and channel registers are
all done while the previous row is still being output:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - done during the previous row
   * - decision at the last word of the previous line entering the FIFO
     - 1
     - yes
   * - grant pipeline and port input register
     - 4
     - yes
   * - first words read into the port's output registers
     - 2
     - yes, before the grant
   * - link chain and FIFO write
     - 4
     - yes
   * - context sequence and descriptor hand-over
     - 5 to 8
     - yes, the pipe takes the descriptor ahead
   * - first history word of the next camera
     - 3
     - yes, fetched ahead by the pipe
   * - window start-up of the new row (first columns), demosaic and white balance
     - a few
     - no; this is what the 12 cycles hold

The workload run measures both figures while lines wait and ``m_axis_tready`` is high and prints
them as ``FIGURE line_cycles`` (largest number of cycles between the first beats of two
consecutive rows) and ``FIGURE line_gap`` (largest number of cycles from a row's last beat to the
next row's first beat). The limits are 972 and 12.

Load. Eight cameras at 60 fps send 614,400 lines a second. At 972 cycles a line that is 597.2
million cycles a second, 56% of the pipeline at 1.06 GHz in r1 and 75% at 800 MHz in r2.

Deadlines. With all eight cameras frame-aligned, the last of eight waiting lines starts 7 x 972 =
6,804 cycles after the first, 8.5 us at 800 MHz. A waiting line is safe until the next line of its
camera reaches it, 10.9 us after its request: 9.8 us until that line starts (13.02 us less the
3.2 us burst) and 64 free words at 16.7 ns a word. That leaves 2.4 us in r2 and more in r1. Once a
line is being sent, reading outruns writing while ``m_axis_tready`` is high. When the sink stalls
for longer than the margin, the writer reaches unsent words, and the drop rule drops the incoming
line and keeps the line being sent whole.

Clocks and the clock mux
------------------------

The clocks, their periods and their constraints are given in the note on constraints and floorplan
sizes. Clocks in different rows of its clock table are asynchronous, and every crossing has a
synchronizer scheme and a delay bound of one clk_core period of the mode.

The glitch-free mux has one select synchronizer on each source clock. Each source's enable is its
own synchronized select and NOT the other source's enable, synchronized in its own domain:

- on clk_a, ``enable_a`` is NOT ``clk_sel`` AND NOT (``enable_b`` seen through two clk_a flops);
- on clk_b, ``enable_b`` is ``clk_sel`` AND NOT (``enable_a`` seen through two clk_b flops).

Each enable drives an ICG on its own source, the two gated clocks are joined by an OR, and a scan
mux after the OR passes scan_clk in test mode. The ICG latch takes a new enable only while its
clock is low, so each source stops low and starts with a whole pulse. A switch stops the old
source, and the new one starts only after it has seen the old enable low, so every clk_core high
and low phase is at least half a clk_a period (471.5 ps) once both sources have run for about 7 ns
after power-on.

None of these flops is reset. An earlier version cleared them with the core reset synchronized on
each source, and in reset each gate then followed ``clk_sel`` on its own clock without waiting for
the other gate. With clk_core on clk_b, core reset low and ``clk_sel`` changing to clk_a, clk_core
could be low for only 0.04 ns. Without the reset the two enables settle from any start state within
a few cycles of each clock while both clocks run, and clk_core runs through a core reset.

The handover takes two synchronizer stages and one enable register on each side, about 3 x 1.25 +
3 x 0.943 = 6.6 ns, plus the gate's low phase. ``clk_sel`` must stay stable for at least 20 ns after
each change, because a change back within the handover can let both sides see the other stopped.
``STATUS.CLK_B`` is ``enable_b`` synchronized on clk_core.

The core logic needs no reset or drain at a switch. clk_core stops for a few cycles of the sources,
and the port FIFOs and the camera side absorb them.

Resets
------

Registers use synchronous resets behind ``reset_sync`` (two stages), because the ASAP7 scan
flip-flop has no asynchronous reset. ``test_mode`` holds every reset inactive so that the chains
shift. The minimum low times and the effects on the other side of each crossing are stated in the
interface note. Here we give what each reset reaches and why its minimum length is enough.

.. list-table::
   :header-rows: 1

   * - reset
     - path
     - what it must clear and how long that takes
   * - ``core_rst_n``
     - synchronized on clk_core at the top, then two registers to the eight ports, so that their
       time bases leave reset together; inside each port also synchronized on rx_clk for the
       receiver and the FIFO's write side
     - 2 + 2 + 1 clk_core cycles to reach the port registers (6.3 ns in r2); on rx_clk two
       synchronizer stages and one clearing edge (3 x 6.67 = 20 ns); the AHB side must see the
       core in reset (2 hclk stages, 8 ns) and end an access with an ERROR response (2 hclk
       cycles, 8 ns); a clock switch under way can stop clk_core for up to about 7 ns
   * - ``rx_rst_n<k>``
     - synchronized on rx_clk in port k, and on clk_core in port k for the FIFO's read side and
       the line writer
     - two rx_clk stages and one edge (20 ns); the read side needs two clk_core cycles and is in
       reset while the write side is
   * - ``hresetn``
     - synchronized on hclk at the top
     - two hclk stages and one edge (12 ns); the request of the four-phase handshake is held low
       in reset, so the core side finishes its access and drops its acknowledge, which crosses
       back in 2 clk_core and 2 hclk cycles (about 11 ns)

The longest of these chains, a core reset during a clock switch, needs about 20 + 6.3 + 7 = 33 ns,
and an AHB access caught by a core reset needs about 16 ns on top of the 6.3 ns to reach the
crossing. The 100 ns minimum of every reset covers each of them about three times over.

Behaviour on each side of a crossing, in addition to the interface note's table:

- Core reset alone. The ports' receivers, FIFOs and histograms are cleared with the core side,
  so the receiver ignores lines until the next rise of frame valid. After the reset the context
  unit writes its defaults (64 cycles) before any pass or camera register access. The clock mux
  and the AHB side are not reset; an AHB access finds the core in reset and ends with ERROR.
- Receiver reset alone. The port's configuration registers and its line buffer are on clk_core
  and keep their contents; a complete line in the ring is still requested and sent. The counting
  histogram bank is cleared. The readable bank, its frame number and the receiver's copy of the
  settings are kept, and frame numbering restarts at 0. A partly written line is dropped and counted in ``DROPS.BAD``, and it sets the lost flag.
- AHB reset alone. The core keeps running. An access that the core side has begun is finished
  there and its response is lost, so a write may have taken effect.

Error handling
--------------

- Short and long lines. A line of other than 480 cycles is dropped at the line writer, counted in
  ``DROPS.BAD`` (in ``DROPS.FULL`` if it meets a full ring), and sets the lost flag of the next
  request. Its pixels still count in the histogram.
- Missing frame valid. Line valid outside frame valid is ignored. A receiver that leaves reset, or
  is enabled, mid-frame waits for the next rise of frame valid, so a frame is never entered in its
  middle.
- Lost lines and lost frames. The top sees a gap from the line number, the 4-bit frame number and
  the lost flag. A gap drops the camera's history, counts ``LOST`` and makes the pass output
  nothing, and the next continuous pass starts with a mirrored window. A stall of up to 15 whole
  frames is seen by the frame number alone, and any longer one also by the lost flag.
- Stalled sink. The pipe stops, the FIFO fills, ready falls, and the port holds its line. The drop
  rule then protects the line being sent and drops incoming lines, which are counted in
  ``DROPS.FULL`` with ``cfg_event[1]`` and the DROP interrupt.
- Stopped camera. The flush outputs the last row of the last frame once ``STOP.CYCLES`` have
  passed, so every frame of N lines gives exactly N rows. A camera that stops with frame valid high
  gives no flush, and its last row waits for the next frame.
- Link error. A word whose sideband (first and last word flags, frame and line bits) does not
  match its pass sets ``IRQ_STATUS.LINK``. It is a fault of the design or of a reset during a
  line, not of the camera.

Floorplan
---------

Partition outline
^^^^^^^^^^^^^^^^^

The partition is a 1:3 rectangle at 54% starting utilization, with cells and SRAM counted over
the core::

   A_core = (A_cells + A_SRAM) / 0.54,   W = sqrt(A_core / 3),   H = 3 W

with A_SRAM = 16.72 x 84.0 = 1,404.5 um2. A_cells is the cell area of the first synthesis, as
recorded in the run table. The planning estimate of 24,000 cells at about 0.138 um2 a cell
(A_cells = 3,320 um2) gives A_core = 8,748 um2 and a core of 54 x 162 um. The die adds a margin of
a few rows around the core.

The SRAM stands in R0 against the right edge in the upper part, its pins on its left edge facing
the core-side logic. It takes 84 um of the 162 um height and 16.7 um of the width. The receiver,
filter and histogram logic fill the lower part, and the FIFO sits between the two. The camera pins
are on the bottom edge and all other signal pins on the top edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - top
     - ``lnk_data``, ``lnk_valid``, ``lnk_ready``, ``req_*``, ``grant``, ``cfg_*``, ``clk_core``,
       ``core_rst_n``, scan ports
     - 257
   * - bottom
     - ``cam_data``, ``cam_fv``, ``cam_lv``, ``rx_clk``, ``rx_rst_n``
     - 52

At 54 um the top edge has 1,125 M5 tracks, so the 257 pins fit on M5 at every fourth track, with M3
in reserve.

Top outline
^^^^^^^^^^^

The top's outline follows from the row of partitions. Its width is eight partitions, seven gaps
of 10 um (the limit is 12 um) and a margin at each end: 8 x 54 + 7 x 10 + 2 x 9 = 520 um at the
planning size. The bottom arm is the 4 um strip for the camera port buffers and the rx_clk test
muxes, the partitions and the 24 um channel, 4 + 162 + 24 = 190 um. The die is twice that height,
380 um, and the notch at the upper right is half the width and half the height, 260 x 190 um, kept
empty for the safety island's lockstep controller. The left arm above the channel is then 260 x
190 um. Every dimension grows with the partition, and the floorplan script computes them from the
partition's outline.

Channel. The channel carries, on each side of the corner of the L, the link chain (129 wires), the
ready line, the requests of four ports (4 x 41), their grants, the configuration bus (45 out and 33
back), the events (8), the core reset, 16 scan wires with ``scan_en`` and ``test_mode``, and the
clk_core trunk, about 400 wires at the corner. The horizontal layers M2, M4 and M6 give 24 / 0.036
+ 24 / 0.048 + 24 / 0.064 = 666 + 500 + 375 = 1,541 tracks across the 24 um, so the channel is 26%
full, or 46% counting M4 and M6 alone, and M2 is left mostly to the pipeline registers in the
channel.

SRAM fit in the left arm. The eight history SRAMs (33.25 x 84 um) stand in four columns of two,
168 um of the 190 um height, which leaves a 22 um strip at the bottom of the arm, where the channel
meets it, for the receive FIFO and the scheduler. The columns form two back-to-back pairs (R0 then
MY), so that every SRAM's pins face a logic column. The context SRAM (33.25 x 46.8 um) stands at
the upper left in MY, its pins facing a band for the stream, AHB and context logic along the left
edge. Across the arm that is 33.25 + 24 + 4 x 33.25 + 2 x 34 + keep-outs, about 260 um. The SRAMs
take 8 x 2,793 + 1,556 = 23,900 um2 of the arm's 49,400 um2, and the top's own logic (an estimate of
19,000 cells) about 2,500 um2, so the arm is about 53% full. The window and demosaic logic sits in
the two logic columns between the history SRAMs.

Measured outlines and RTL freeze
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The RTL was frozen at commit 8f56e97. After it an RTL change needs a reason from a report, a
review or a failing test. Synthesis at 70 and 72 histogram bins (run 001) gives the port about
3,650 um2 of cells without the SRAM, so the formula above gives a larger partition than the planning
estimate, and the top grows with it. The routed outlines (runs 004 and 006) are:

.. list-table::
   :header-rows: 1

   * - level
     - die width (um)
     - die height (um)
     - bounding-box area (um2)
   * - ``lsched_port``
     - 57.51
     - 172.53
     - 9,922
   * - ``lsched_top``
     - 538.43
     - 403.38
     - 217,194

The top's bounding box includes the empty notch.

Clock tree
----------

The limit is 600 ps of insertion from the mux output to every flop and SRAM clock pin, and 100 ps
of skew across the top and all partitions with either source. We plan 300 ps for the top's trunk
to the farthest partition pin and 200 ps inside a partition, 500 ps in all, and keep 100 ps as
margin.

The mux stands in the left arm near the corner of the L, close to the middle of the sinks. The
partitions' clk_core pins are at most about 225 um along the channel and 24 um down from it, and the
far history SRAMs at the upper left about 420 um away. A BUFx12f stage takes 27 to 37 ps at SS
with 10 to 20 ps of input slew and 11.5 to 23 fF of load. With a stage about every 60 um of M5 to
M7, the run to the partition pins takes about five stages (about 180 ps with wire) and the run to
the far SRAMs about eight (about 300 ps). Inside a partition the farthest core-side flop is about
130 um from the pin, three stages and a three-level local tree, about 200 ps. The partition flops
then see about 450 ps, so the top's own sinks must lie between 350 and 550 ps, and we delay the
near branches to match. SRAM clock pins join the register tree.

rx_clk is held to 350 ps from the partition pin and 80 ps of skew. Its sinks lie in the lower part
of the partition, within about 110 um of the bottom pin, which needs about four stages.

Power grid
----------

The partition has M1 and M2 rails and M5 and M6 straps, and its M6 straps are its supply pins.
The top's grid is carried by M8 and M9 straps. They reach the partitions' M6 pins through M7
straps that cross the pins, and the top's own rails through its M5 to M7 straps. The top routes
signals on M1 to M7, and M8 and M9 carry power only.

The static drop limit is 3% per rail. A cell inside a partition sees the drop of the top's grid
from the top's supply to the partition's pins and then the drop of the partition's grid from its
pins to the cell. Each level's analysis sees only its own part: the partition's is fed at its own
pins, and the top's takes each partition as a load at its pins. The two drops add, so we share the
limit as 1% inside the partition and 2% at the top, and each level's sign-off holds its own share.

Loads. The SRAMs count in r1 as 3 mW (256x128), 4 mW (64x256) and 5 mW (256x256). The top's IR
analysis loads each partition with its own sign-off run's power, which is the sign-off default for
a hardened block and includes its SRAM's 3 mW. A top run whose partition has no sign-off run to
take that power from must fail, because the eight partitions hold most of the cells and eight of
the SRAMs.

Test
----

Every register is on a scan chain. The chains stay within one clock domain, or cross with a
lock-up latch, and none ends on a synchronizer's first stage, so that no scan output follows a flop
that samples an asynchronous input in function. Clock gates take ``test_mode`` on their test
enable.

.. list-table::
   :header-rows: 1

   * - chain
     - level
     - domain
   * - ``scan_in[2k]``, ``scan_out[2k]``
     - port k, its ``scan_in[0]`` and ``scan_out[0]``
     - rx_clk: receiver, filter, histogram, FIFO write side
   * - ``scan_in[2k+1]``, ``scan_out[2k+1]``
     - port k, its ``scan_in[1]`` and ``scan_out[1]``
     - clk_core: FIFO read side, writer, request, sender, registers
   * - 16, 17
     - top
     - clk_core
   * - 18
     - top
     - hclk
   * - 19
     - top
     - the clock mux's select flops on clk_a and clk_b, with a lock-up latch between them

In shift, ``test_mode`` and ``scan_en`` are 1, the clock mux passes scan_clk, and each rx_clk
and hclk has its own test mux at the top, so a partition sees scan_clk on both of its clock pins
and its two chains shift together. The partition's scan ports are on its top edge and are
registered like every other port. A scan shift simulation runs every chain of both levels.

In shift the two clock pins of a partition take scan_clk over separate paths: clk_core through the
clock mux and the clk_core tree, rx_clk through its receiver mux and a chain of LVT buffers that
brings it to the clk_core pin. The partition is timed with both pins arriving together. Each path
is about 450 ps long at FF and 800 ps at SS, so 5% OCV alone takes 45 to 80 ps from every hold
check between the receiver and core sides of a partition. We close this in three places:

- The partition's hold repair keeps 50 ps more on paths between its receiver and core registers in
  shift. This is a bound of the flow, not of sign-off.
- The top's routed ECO trims each chain on the extracted wires, by swapping stages between LVT,
  RVT and SLVT buffers of one footprint, so that the two pins arrive together at FF.
- The top's routed ECO keeps 20 ps more hold on the camera inputs in shift, where flat timing
  reads the partition's input registers below the top's reading through the timing view.

Flat timing with every partition's netlist and parasitics checks the result in every mode.

Protocol models
---------------

Two Murphi models under ``model/murphi/`` were checked with Rumur before the protocol RTL was
frozen. ``make model`` runs both, and ``make model-counterexamples`` runs each rejected choice and
expects its error. Both run outside CI. Each is cycle by cycle: one rule is one clk_core cycle, the
rule's parameters are that cycle's inputs, and every register takes its next value from the
previous cycle's state. Idle fields are undefined, so a read of a stale register is an error.

.. list-table::
   :header-rows: 1

   * - model
     - scope
     - states
     - time (8 threads)
     - result
   * - ``line_link``
     - two ports and the scheduler, lines of 2 words, rings of 3 words, 6-word FIFO
     - 9,353,050
     - 99 s
     - no error
   * - ``context_pass``
     - two cameras, frames of 2 lines, the context words of the pass sequence and an AHB
       read-modify-write
     - 4,347,048
     - 9 s
     - no error

Line protocol model
^^^^^^^^^^^^^^^^^^^

The ring is the smallest at which a waiting line and the next line collide (3 words against lines
of 2), and two ports are the fewest at which requests meet at the scheduler. The far port joins the
chain one register ahead of the near one. The model has the request, grant and link registers of
both ports, each port's writer, queue, SRAM read with its one-cycle data, output register and
sender, the writer's drop rule and the lost flag, the scheduler with its mask, and the FIFO with
its ready rule. Its checks:

- Ownership. A grant reaches a port only while its request is high, and the chain never joins
  two words.
- Data and order. Every word entering the FIFO is the next word of the granted line, from the
  granted port, and a granted request without the lost flag follows the previous line of its port.
  The FIFO never overflows.
- Deadlock. In a mode where the cameras stop and the sink is always ready, every state must reach
  the drained state, and a state that a cycle leaves unchanged before that is reported.

Context model
^^^^^^^^^^^^^

The model has the SRAM with one access a cycle and read data valid for one cycle, the init after
reset, the pass sequence of the table above, the descriptor register and the pipe taking it at any
time, granted lines, lost lines and flushes of two cameras in any order, and an AHB ROWS read or
gain write (read, merge, write) at any time. Its checks:

- Ownership. The SRAM gets one access a cycle, and read data is used only in the cycle after its
  read.
- Data. Every restore sees the last saved count and the last AHB write, every ROWS read returns
  the count of the passes that have started, and every output row uses the settings copied at its
  frame's row-0 pass.
- Order. Rows of a frame leave in order.
- Deadlock, as in the line model.

What the models found and what we decided
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each rejected choice is a constant of its model, and ``make model-counterexamples`` reproduces
its counterexample. The traces are 15 to 45 cycles long. The checker runs on 8 threads, so a run
may find another trace of the same error.

.. list-table::
   :header-rows: 1

   * - choice
     - model
     - counterexample
     - decision
   * - lost flag cleared at every grant
     - line_link
     - a line is dropped while the previous one waits; the grant clears the flag, and the next
       request follows a gap with ``req_lost`` = 0
     - flag kept per completed line
   * - lost flag taken when the request rises
     - line_link
     - with a line being sent and the next complete behind it, a third line is dropped; the queued
       line's request takes the flag and the one after the gap has ``req_lost`` = 0
     - flag kept per completed line; a flush shows the flag and leaves it for the next line
   * - ready with room for one word
     - line_link
     - the FIFO overflows with words in flight
     - ready only while 16 - 9 words or fewer are held
   * - no grant mask
     - line_link
     - a flush is granted twice, and the second grant finds ``req_valid`` low
     - mask until ``req_valid`` is seen low
   * - next request in the grant cycle
     - line_link
     - after a flush the queued line's request stays high, the mask never clears and the port
       is never granted again (deadlock)
     - ``req_valid`` low for at least one cycle after every grant
   * - AHB access inside a sequence
     - context_pass
     - a ROWS read in the free cycles of a pass misses that pass's count
     - accesses only between sequences
   * - shadow copy at the pass of line 0
     - context_pass
     - rows use the gains of another frame: a write made between the passes of lines 0 and 1
       misses row 0 of its frame, and one made before line 0 reaches the previous frame's last
       row, which line 0 outputs
     - copy at the pass that outputs row 0
   * - no shadow bypass
     - context_pass
     - row 0 of a frame uses the previous frame's gains
     - the copying pass takes its settings from the shadow word it read

We also decided:

- a pass counts in ``LOST`` when it drops a history that held a line, so the first pass after
  reset or after a flush is not counted;
- the top restarts a camera's history after a flush, so the line after a flush needs no
  continuity;
- ``clk_sel`` is held for 20 ns after a change.

What the models leave out
^^^^^^^^^^^^^^^^^^^^^^^^^

The first line model (lines of 3 words, rings of 4 and Rumur's liveness check) did not finish in
ten minutes, so it was cut down to the size in the table, and the liveness check was replaced by
the drain mode. Its line numbers are compared modulo 3 (a gap of one or two lines is seen), its lines are two words
long and its sender sends one word in two cycles, so at most two words are ever in flight. It
therefore shows that the ready rule is safe and that a rule ignoring the words in flight is not,
but not that 9 is the smallest allowance; that follows from the register count above and is
tested by the stall run on ``u_port7``. The ring's address arithmetic is replaced by an ordered
buffer, and the model has no time base, so the earliest-deadline order is replaced by any order (a
free choice between the two ports' requests), which covers every deadline. The tree's latency, the
configuration bus and the camera's pixel timing are left out.

The first context model, with four words a camera and two settings fields, had not finished after
236 million states and was cut down. The present one has one gain and a two-valued ROWS counter,
frames of two lines and frame numbers modulo 2. Window rows (above and below) and the history SRAM are left to the bench and the
reference model.

Counterexamples as tests
^^^^^^^^^^^^^^^^^^^^^^^^

Each counterexample becomes a directed case of the bench, at full size:

- a line dropped while the previous line of its port waits (``CTRL.RUN`` = 0), then released:
  the request after the drop has ``req_lost`` = 1 and its pass outputs nothing;
- a sink stall while a line is sent, with the next line complete behind it and a third line
  dropped: the queued line's request has ``req_lost`` = 0 and the following one 1;
- random ``m_axis_tready`` on lines of ``u_port0`` and ``u_port7``: no word lost;
- a flush followed at once by a line queued behind it: one grant each, ``req_valid`` low for at
  least one cycle after each grant, and the line is output;
- ROWS reads of a camera throughout its traffic: a read that ends after a row's first beat counts
  that row;
- gain writes before the first frame, in mid-frame and between frames: row 0 of each frame and
  every later row of it, including the last row output by the next frame's line 0, use the gains
  copied at that frame's row 0.
