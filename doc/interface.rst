Interfaces and registers
========================

This note gives what is seen at the ports and registers of ``lsched_top`` and
``lsched_port``, fully enough to verify the block from. Times are in cycles of
the named clock. The plan (``doc/plan.rst``) gives the reasons.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``cam<k>_data``, k = 0 to 7
     - in
     - 48
     - ``rx_clk<k>``
     - four RAW12 pixels, pixel i in bits [12i+11:12i], pixel 0 first in the line
   * - ``cam<k>_fv``
     - in
     - 1
     - ``rx_clk<k>``
     - frame valid
   * - ``cam<k>_lv``
     - in
     - 1
     - ``rx_clk<k>``
     - line valid; data is taken in every cycle in which both are high
   * - ``rx_clk<k>``
     - in
     - 1
     -
     - receiver clock, 150 MHz
   * - ``rx_rst_n<k>``
     - in
     - 1
     - async
     - receiver reset of port k, low active
   * - ``m_axis_aclk``
     - out
     - 1
     -
     - clk_core forwarded to the stream sink
   * - ``m_axis_tdata``
     - out
     - 96
     - ``m_axis_aclk``
     - two RGB pixels, see the stream section
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - ``m_axis_aclk``
     - AXI4-Stream valid; last beat of a row
   * - ``m_axis_tuser``
     - out
     - 4
     - ``m_axis_aclk``
     - [2:0] camera number, [3] start of frame
   * - ``m_axis_tready``
     - in
     - 1
     - ``m_axis_aclk``
     - AXI4-Stream ready
   * - ``hclk``, ``hresetn``
     - in
     - 1
     -
     - AHB clock (250 MHz) and reset, low active
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hready``, ``hwdata``
     - in
     - 1, 16, 2, 1, 3, 1, 32
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - 32, 1, 1
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - high while any enabled interrupt status bit is set, except during an AHB reset
   * - ``clk_a``, ``clk_b``
     - in
     - 1
     -
     - PLL A (1.06 GHz) and PLL B (800 MHz)
   * - ``clk_sel``
     - in
     - 1
     - async
     - 0 selects clk_a, 1 selects clk_b as clk_core
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, low active
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan clock (100 MHz), shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - ``scan_clk``
     - chains: 2k and 2k+1 are port k's receiver and core chains, 16 to 19 the top's

In r1 and r2 ``test_mode`` and ``scan_en`` are 0. With ``test_mode`` high every
clock of the block is ``scan_clk``.

Partition ports (``lsched_port``)
---------------------------------

Every output is driven by a register and every input goes into a register, so
no path runs from an input to an output inside the partition.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 1
     -
     - receiver clock and reset (bottom edge)
   * - ``cam_data``, ``cam_fv``, ``cam_lv``
     - in
     - 48, 1, 1
     - ``rx_clk``
     - camera input (bottom edge)
   * - ``clk_core``
     - in
     - 1
     -
     - core clock (top edge; all other ports below are on the top edge)
   * - ``core_rst_n``
     - in
     - 1
     - ``clk_core``
     - core reset, already synchronized at the top, low active
   * - ``req_valid``, ``req_stamp``, ``req_line``, ``req_frame``, ``req_lost``
     - out
     - 1, 24, 11, 4, 1
     - ``clk_core``
     - line request
   * - ``grant``
     - in
     - 1
     - ``clk_core``
     - one-cycle grant of the waiting line
   * - ``lnk_data``, ``lnk_valid``
     - out
     - 128, 1
     - ``clk_core``
     - link word and its valid
   * - ``lnk_ready``
     - in
     - 1
     - ``clk_core``
     - room in the receive FIFO
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - ``clk_core``
     - register access to this port; the others are valid with ``cfg_req``
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - ``clk_core``
     - one-cycle end of the access, with read data
   * - ``cfg_event``
     - out
     - 2
     - ``clk_core``
     - one-cycle events: [0] a histogram became readable, [1] a line was dropped
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - ``scan_clk``
     - chain 0 on the receiver side, chain 1 on the core side

The port takes an access in every cycle in which ``cfg_req`` is high, so
``cfg_req`` is high for one cycle per access. The next access may come from the
cycle of ``cfg_ack`` on. After a write of n = 0 to 3 it may come from the 20th
cycle after that write's ``cfg_req``, and the port ignores one that comes
earlier.

The partition takes the parameter ``HIST_BINS`` (48 to 96). The top
instantiates it as ``u_port0`` to ``u_port7`` without overriding it.

Camera input
------------

A frame starts when ``cam_fv`` rises and ends when it falls. A line is the run of
cycles in which ``cam_fv`` and ``cam_lv`` are both high, and it must be exactly
480 cycles (1,920 pixels). Frame valid and line valid may be low for a single
rx_clk cycle between frames and between lines. Lines are numbered from 0 within
their frame, and frames are numbered modulo 16 from the first frame after reset.

- A line longer than 480 cycles is cut after 480 cycles at the input, and the
  rest is ignored. A line that is shorter, or was cut, is dropped and counted in
  ``DROPS.BAD``.
- A frame keeps at most 2,047 lines. The 2,048th line of a frame and every
  later one are dropped and counted in ``DROPS.BAD``, so no line takes the
  number 2047, which marks a flush.
- Line valid outside frame valid is ignored.
- After any reset that reaches the receiver, and while ``CTRL.ENABLE`` is 0,
  lines are ignored until the next rising edge of frame valid. A frame that the
  port ignores takes no frame number, swaps no histogram bank, and raises no
  ``cfg_event[0]`` and no flush.
- Settings of the receiver (``CTRL``, ``BLACK_0``, ``BLACK_1``, ``DEFECT``) are
  taken by a frame when frame valid rises, within the window given under requests
  that meet on one resource.

Pixel path
^^^^^^^^^^

Pixels are processed in this order. Column x counts from 0 at the left of the
line, row y from 0 at the top of the frame. The Bayer phase of a pixel is
(y mod 2, x mod 2), and same-colour samples of a row are the pixels of one
column parity.

1. Black level: ``p = max(0, raw - offset[phase])``, with the four offsets of
   ``BLACK_0`` and ``BLACK_1`` (phase index 2 * (y mod 2) + (x mod 2)).
2. Defect correction, when ``CTRL.DEFECT_EN`` is 1: with ``a`` and ``b`` the
   same-colour neighbours at x - 2 and x + 2, the pixel becomes
   ``(a + b + 1) >> 1`` if ``p > a + T`` and ``p > b + T``, or if ``p + T < a``
   and ``p + T < b``, where T is ``DEFECT.THRESHOLD``. The comparisons use
   unclipped sums. A neighbour beyond the line's end is taken from the mirror
   position (x - 2 at x = 0 or 1 is x + 2, and likewise at the right end).
   The neighbours are the black-level outputs, not corrected pixels.
3. Pre-filter, unless ``CTRL.FILTER_BYPASS`` is 1: on the same-colour samples
   s[j] of a row (j = 0 to 959), the output is
   ``(s[j-4] - 8 s[j-2] + 16 s[j-1] + 46 s[j] + 16 s[j+1] - 8 s[j+2] + s[j+4] + 32) >> 6``
   with an arithmetic shift, clamped to 0 to 4095. Samples beyond the ends
   are mirrored about the edge sample: s[-i] = s[i] and s[959 + i] = s[959 - i].
   Its input is the output of step 2. A shorter line of n cycles (a dropped
   line) is filtered in the same way with its own last sample: there are
   m = 2n same-colour samples of each parity, and s[m - 1 + i] = s[m - 1 - i].
   From three cycles up, every mirrored tap lies in the line. The taps of a line
   of one or two cycles reach past both of its ends, so such a line is not
   filtered: its pixels are the output of step 2, as with
   ``CTRL.FILTER_BYPASS`` set.
4. Histogram: each pixel v that leaves step 3 adds 1 to bin
   ``(v * HIST_BINS) >> 12`` of the counting bank. Bins are 22 bits and stop at
   their maximum. When frame valid falls, the counting bank becomes readable,
   the other bank is cleared and counts the next frame, and ``cfg_event[0]``
   pulses. A line that frame valid cuts counts in the bank of its own frame. A
   dropped line still counts, every pixel of it, whether it is dropped for its
   length or for a full line buffer. A receiver reset clears the counting bank,
   and with it the pixels of a line that it cuts.
5. The filtered pixels go through the port FIFO to the line buffer.

Line buffer, request and link
-----------------------------

The line writer packs 10 pixels into a 128-bit word: pixel 10w + i of the line
in bits [12i+11:12i] of word w (w = 0 to 191). Bits [127:120] are sideband:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 120
     - first word of the line (w = 0)
   * - 121
     - last word of the line (w = 191)
   * - 125:122
     - frame number
   * - 127:126
     - line number, bits 1:0

The buffer is a ring of 256 words. The writer never writes a word that holds an
unsent word of a complete line: when it would, the incoming line is dropped
(``DROPS.FULL``, ``cfg_event[1]``), and the line waiting or being sent stays
whole. A line of bad length that meets a full ring is counted once, in
``DROPS.FULL``. A line that is dropped for any reason sets the lost flag of the
next request.

A line is complete in the line buffer, or dropped, and a fall of frame valid
takes effect (bank swap, ``cfg_event[0]``, the ``STOP.CYCLES`` count) at most 13
rx_clk cycles after the last pixel or the fall at the pins. A receiver reset
that begins within that time may cut the line, and may cancel the frame end or
only its ``STOP.CYCLES`` count. A flush that falls due within that time may come
before or after the line's drop, so its lost flag may or may not count that
drop.

Request. When a line is complete in the buffer and no earlier line of the port
is still waiting or being sent, ``req_valid`` rises with:

- ``req_stamp``: the port's 24-bit time base when the last word was written;
  the time base counts clk_core cycles from core reset and wraps, and all eight
  ports count alike;
- ``req_line``, ``req_frame``: the line's number and frame number;
- ``req_lost``: 1 if a line of this port was dropped after the previous
  complete line, or since reset. Each complete line keeps its own flag while it
  waits, so a drop behind a waiting line is reported with the line after it. A
  flush shows the flag and leaves it for the next line.

``req_valid`` and the fields stay unchanged until the port receives ``grant``.
``req_valid`` is low from the second cycle after ``grant`` is high at the
port's pin. A grant while ``req_valid`` is low has no effect.

End of frame. When frame valid has fallen and no line of the next frame has
completed within ``STOP.CYCLES`` clk_core cycles, the port raises a request
with ``req_line`` = 2047 (a flush). A flush sends no link words. It carries the
frame number of the frame that ended, and as ``req_stamp`` the time base of the
cycle in which it fell due. If the next frame ends first with no line
completed, the flush falls due at that frame end. A flush that falls due while
the last entry of the port's queue is a flush, queued with no line completed
since, is merged into that entry and adds no request. Every other flush is
queued, and none is lost. A write of ``STOP.CYCLES``
applies to a count already running, so the flush falls due when the count
reaches the new value, or at once if the count has passed it. A write of 0
therefore makes a running count's flush due at once, and frames that end after
it get no flush.

Link. After the grant the port sends the line's 192 words in order. It may
send one word (``lnk_valid`` high for one cycle, ``lnk_data`` the word) in each
cycle in which it sampled ``lnk_ready`` high one cycle before; ``lnk_ready`` is
a level common to all ports. Only the granted port drives ``lnk_valid``; the
others hold it and ``lnk_data`` at 0. The top keeps ``lnk_ready`` low unless its
receive FIFO has room for every word that can be in flight from the farthest
port.

Top line scheduling
-------------------

- Each port request has the deadline ``req_stamp + DEADLINE[k]`` (24 bits,
  wrapping). The scheduler grants the request whose deadline is earliest, read
  as the signed 24-bit difference from the time base; among equal deadlines the
  lower camera number wins. A request takes part in decisions from the sixth
  cycle after ``req_valid`` rises at ports 0, 1, 6 and 7, and from the fifth at
  ports 2 to 5, so a near port's request can be decided alone one cycle before
  an equal one of a far port that rose in the same cycle.
- The next grant is decided when the last word of the current line has entered
  the receive FIFO (a flush counts as done when it is granted). A write of 0 to
  ``CTRL.RUN`` stops decisions before its data phase ends, and passes already
  decided are still output.
- A request whose line is granted is not granted again while its ``req_valid``
  is still seen high.
- Late grants. The slack of a grant is ``req_stamp + DEADLINE[k]``
  less the time base, read as a signed 24-bit number, with the time base and
  ``DEADLINE[k]`` as they stand seven clk_core cycles before ``grant`` is high
  at port k's pin. This is the slack that the earliest-deadline order compared.
  A grant whose slack is below zero sets ``IRQ_STATUS.LATE[k]``, which reads 1
  from the cycle before ``grant`` is high at the pin. A flush's grant counts as a
  line's does, and so does a grant whose pass outputs nothing. A grant that a
  core reset cancels sets no bit.
- A write of ``DEADLINE[k]`` counts for a grant only if the register holds the
  new value seven cycles before the grant at the pin, so a write made while a
  request of camera k waits may or may not count for it.

Pass and output rows
^^^^^^^^^^^^^^^^^^^^

Every granted request is one pass of the pipeline, for camera k. A pass of line
L of frame F outputs one row of 1,920 pixels, 960 beats, or nothing:

- The camera's history holds up to the two previous lines. It is continuous
  when the request has ``req_lost`` = 0 and either L = last + 1 in the same
  frame, or L = 0 in frame last_frame + 1 (mod 16). Otherwise the history is
  dropped and the pass outputs nothing. ``LOST`` counts the drop only if the
  history held a line that no flush has output or dropped, so a history that
  holds no line, after reset or after a flush, is not counted.
- With continuous history and L > 0, the pass outputs row L - 1. With L = 0 it
  outputs the last row of the previous frame. A flush outputs the newest line
  of the history, which is normally the last row of the frame that has ended,
  whatever frame the flush carries. It outputs nothing if a flush has already
  output that line, if the history holds no line, or if the flush shows the lost
  flag. The first pass after reset, after a dropped history and after a flush
  outputs nothing.
- Window rows: above is row r - 1 when it is in the history of the same frame,
  else row r + 1; below is row r + 1 (the line of this pass) when it belongs to
  the same frame, else row r - 1. A row with neither neighbour uses itself for
  both.
- Columns beyond the ends are mirrored about the edge pixel: column -1 is
  column 1, column 1,920 is column 1,918.
- Start of frame (``tuser[3]``) is set on the first beat of row 0.
- The white-balance gains and the Bayer pattern in use are the camera's active
  settings. The shadow settings (the camera's registers) are copied to the
  active ones at the start of the pass that outputs row 0, so the last row of a
  frame keeps the gains of that frame. A flush never copies them, so the single
  row of a one-line frame keeps the gains of the frame before.

Demosaic is bilinear on the 3x3 window around each pixel, with
``(sum + 2) >> 2`` for four neighbours and ``(sum + 1) >> 1`` for two. The
Bayer pattern (``FORMAT.BAYER``) names the colour at phase (0, 0), (0, 1),
(1, 0), (1, 1): 0 is RGGB, 1 GRBG, 2 GBRG, 3 BGGR. White balance gives each
colour ``min(65535, (c * gain + 128) >> 8)``, gain in 8.8 fixed point.

Stream
^^^^^^

Beat j of a row carries pixels 2j and 2j + 1: ``tdata`` [15:0] R, [31:16] G,
[47:32] B of pixel 2j, then [63:48] R, [79:64] G, [95:80] B of pixel 2j + 1.
``tlast`` is high on beat 959 and ``tuser[2:0]`` is the camera on every beat. The
port keeps to AXI4-Stream: while ``tvalid`` is high and ``tready`` low, the beat
stays unchanged.

While lines are waiting and ``tready`` is high, the first beats of two
consecutive rows are at most 972 clk_core cycles apart, and a row's first beat
follows the previous row's last beat by at most 12 cycles. Each line pass that
outputs nothing between the two rows adds up to 972 cycles to both bounds, and a
flush that outputs nothing adds none.

Clock switch
------------

``clk_sel`` is synchronized in each source's domain, and must stay unchanged
for at least 20 ns after each change. A switch stops the old
source with clk_core low and then starts the new one, so every clk_core high
and low phase is at least half a clk_a period (471.5 ps) once both sources have
run for about 7 ns after power-on. clk_core runs through a core reset.
``STATUS.CLK_B`` gives the source in use. No line is lost at a switch.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - effect on the other side of its crossings
   * - ``core_rst_n``
     - 100 ns
     - all clk_core logic of the top and the ports, the port receivers and FIFOs,
       the histograms; not the clock mux
     - the AHB side ends an access in progress, or one that starts while the
       core is in reset, with an ERROR response
   * - ``rx_rst_n<k>``
     - 100 ns
     - port k's receiver and the write side of its FIFO; the read side is
       cleared with it
     - a partly written line is dropped and counted as bad; a line waiting or
       being sent is kept and sent
   * - ``hresetn``
     - 100 ns
     - the AHB slave and its side of the crossing
     - an access that the core side has begun is completed there, and its
       response is not given

After ``core_rst_n`` rises the top writes the default settings into the
context SRAM (64 cycles), and accesses to camera registers wait for it.
A transfer whose address phase is sampled at the first or second rising edge of
hclk after ``hresetn`` rises is ignored (OKAY response, read data 0). The AHB
side sees the core reset through a two-stage synchronizer, so a transfer in the
first two ``hclk`` cycles after ``core_rst_n`` rises can still end with ERROR. A
frame whose frame valid, or a line whose line valid, is first sampled high at
the first or second rising edge of rx_clk after ``rx_rst_n`` rises is ignored,
as are all lines until the next rising edge of frame valid after that.

A receiver setting whose copy to the receiver is still pending is lost with
``core_rst_n``, which returns every setting to its reset value on both sides.
``rx_rst_n<k>`` and ``hresetn`` leave a pending copy alone: it reaches the
receiver as if no reset had come, and frames take it by the rule under requests
that meet on one resource.

AHB-Lite registers
------------------

Only word accesses (``hsize`` = 2) are accepted; another size gets an ERROR
response. Addresses that are not listed, and bits outside the listed fields,
read 0 and ignore writes. Every access to a register takes wait states while it
crosses into clk_core and back.
``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not 0, and follows it one
clk_core cycle and two to three hclk cycles later. A write of 1 clears a bit of
``IRQ_STATUS``, and an event in the cycle in which the clearing write takes
effect leaves the bit set. For LATE the event is the cycle before the bit
reads 1. A core reset clears both registers, the LATE bits and their enables
included, and ``hresetn`` leaves them unchanged. ``irq`` falls two to three
hclk cycles after ``hresetn`` falls, and follows the bits again three to four
hclk cycles after ``hresetn`` rises.

Global registers:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x4C530104
     - [31:16] block identity, 0x4C53; [15:8] major and [7:0] minor version of
       the release as binary counts
   * - 0x0004
     - CTRL
     - RW
     - 0
     - [0] RUN: the scheduler grants lines
   * - 0x0008
     - STATUS
     - RO
     -
     - [0] CLK_B: clk_core runs from clk_b; [1] BUSY: a pass is in progress
   * - 0x000C
     - IRQ_STATUS
     - RW1C
     - 0
     - [7:0] FRAME: port k's histogram became readable; [15:8] DROP: port k
       dropped a line; [16] LINK: a link word's sideband did not match its pass;
       [31:24] LATE: a line or flush of camera k was granted with negative slack
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - 0
     - as IRQ_STATUS
   * - 0x0014
     - ROWS
     - RO
     - 0
     - rows output, all cameras, wrapping

Camera k registers, at 0x0100 + 0x20 k:

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - DEADLINE
     - RW
     - 0x002000
     - [23:0] deadline offset in clk_core cycles, used at once
   * - 0x04
     - GAIN_R
     - RW
     - 0x0100
     - [15:0] red gain, 8.8, shadow
   * - 0x08
     - GAIN_G
     - RW
     - 0x0100
     - [15:0] green gain, shadow
   * - 0x0C
     - GAIN_B
     - RW
     - 0x0100
     - [15:0] blue gain, shadow
   * - 0x10
     - FORMAT
     - RW
     - 0
     - [1:0] BAYER, shadow
   * - 0x14
     - ROWS
     - RO
     - 0
     - [15:0] rows output for this camera, wrapping
   * - 0x18
     - LOST
     - RO
     - 0
     - [15:0] passes that dropped a history holding a line, wrapping

Shadow settings read back as written. They and the counters are kept in the
context SRAM.

Port k registers, at 0x1000 + 0x400 k + 4 n, reach the port as ``cfg_addr`` = n:

.. list-table::
   :header-rows: 1

   * - n
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CTRL
     - RW
     - 0
     - [0] ENABLE, [1] FILTER_BYPASS, [2] DEFECT_EN
   * - 0x01
     - BLACK_0
     - RW
     - 0
     - [11:0] offset of phase 0, [27:16] of phase 1
   * - 0x02
     - BLACK_1
     - RW
     - 0
     - [11:0] offset of phase 2, [27:16] of phase 3
   * - 0x03
     - DEFECT
     - RW
     - 0xFFF
     - [11:0] THRESHOLD
   * - 0x04
     - STOP
     - RW
     - 0x010000
     - [23:0] CYCLES
   * - 0x05
     - STATUS
     - RO
     -
     - [3:0] frame number of the last line completed in the line buffer, [14:4]
       its line number, [16] a line is waiting or being sent
   * - 0x06
     - DROPS
     - RO
     - 0
     - [15:0] FULL, [31:16] BAD, each wrapping
   * - 0x07
     - HIST_INFO
     - RO
     -
     - [7:0] HIST_BINS, [11:8] frame number of the readable bank, [16] a bank is
       readable
   * - 0x80 + i
     - HIST
     - RO
     - 0
     - [21:0] bin i of the readable bank (i below HIST_BINS)

Requests that meet on one resource
----------------------------------

- Context SRAM: the pipeline's save, restore and shadow copy of a camera come
  before an AHB access. An AHB write of a shadow setting that ends before the
  restore of the pass that outputs row 0 reads the shadow words applies to that
  frame; one that ends later applies to the next frame. Either order is
  allowed to the software, which can only rely on a write made while the camera
  is between frames.
- Receiver settings: a write of ``CTRL``, ``BLACK_0``, ``BLACK_1``
  or ``DEFECT`` is acknowledged as soon as the port takes it, and its copy
  reaches the receiver later. A write whose data phase ends at least 28 ns
  before frame valid rises at the port's pins applies to that frame. One whose
  data phase ends at or after the rise applies to the next frame. A frame whose
  frame valid rises less than 28 ns after the end of the data phase takes
  either the whole old or the whole new value of that register, never a mix of
  their bits. The times hold in r1 and r2. A switch of clk_core in the 20
  clk_core cycles after the port takes the write can move the first time to
  36 ns. After an AHB reset during the write, the copy still arrives, and which
  frame takes it is not specified.
- Port line buffer: one access a cycle. When the writer and the sender want
  it in one cycle, the write goes first and the read takes the next cycle, and
  the writer's limit above keeps them on different words.
- Link: only the granted port sends; a grant never overlaps a line in flight.
- AHB against the pipeline on counters: a camera's ROWS and LOST count passes
  when they start, and a read returns the count saved by the last pass that
  has started. The global ROWS counts rows whose last beat has entered the
  stream output.
