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

Records:

- ``001-port-size.rst``: the histogram size that brings the port nearest its
  planned 24,000 cells.
- ``003-top-buffers.rst``: the buffers that placement adds along the channel.
