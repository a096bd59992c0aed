003: buffers added by placement at the top
==========================================

The top's synthesized netlist has 24,573 cells, 17 of them macros. After
timing-driven placement and repair the placed design held 46,505 cells. The
placed DEF shows where they went:

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - tap cells
     - 18,229
   * - repair buffers named ``rebuffer*``
     - 20,214
   * - long-wire buffers (``max_length*``)
     - 891
   * - slew buffers (``load_slew*``)
     - 578

Almost all repair buffers sit in chains on a few thousand nets, among them the
camera inputs (41 a port) and the links, requests and configuration bus that
run up to 500 um along the channel. The placement's wire estimate takes the
average resistance of the signal layers, while these nets are meant for M5 to
M7, so we read the buffers as the cost of an estimate that is too pessimistic
for the channel. The tap cells follow from the die: the left arm and the
channel hold about 1,400 rows.

Placed slack stayed positive (r1 +75.5 ps, r2 +311.3 ps), so the run went on.
The next layout run gives the channel nets their layers before placement and
compares the buffer count.
