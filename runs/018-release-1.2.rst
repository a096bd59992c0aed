018: release 1.2
================

A clean clone of 5d17cc0 with ``build/`` an empty cache folder ran ``make NUM_CORES=8
CHECK_THREADS=4 signoff``. It built releases 1.0, 1.1 and 1.2 and every own check on the 1.2
layouts passed, but no sign-off ran: ``runs/signoff.csv`` had no row for the two new
configurations, and sign-off refuses to write the record in a release run (we had restarted the
target with ``--release --record`` during the build to write it, and stopped the first start for
that). The rows were written by ``signoff run ... --record`` with the checks that measure them,
the partition's in that clone and the top's in the working build, whose 1.2 DEFs are the clone's,
and committed as 04b09e8 and bad1727. Each changes only ``runs/signoff.csv``, the first comment
line of the removed-cell lists and a make recipe that writes them.

The clone was then brought to 04b09e8 and ran ``make NUM_CORES=8 CHECK_THREADS=4 signoff
SIGNOFF_ARGS="--release -j 12"`` with no stage rebuilt. While the partition's sign-off ran, the
clone was brought to bad1727, which adds only the top's row, so the top's sign-off and the own
checks ran at bad1727. Release 1.2 is declared at bad1727.

The layouts
-----------

Every stage of 1.0 and 1.1 repeated runs 012 and 015, and the 1.2 layouts are those of the
working build of run 017. The GDS hashes leave out the write times (``scripts/gds_digest.py``).

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``lsched_port/6_final.def`` (1.0)
     - 361f66ada10eb9f03d6dd43c079ed1b53cb3250b6dcd93793de069072300af19
   * - ``lsched_top/6_final.def`` (1.0)
     - f473997ad01804380c9087a10f9ebed41df226093cb0f7a3e14cdd75e0d467e5
   * - ``lsched_top_eco/6_final.def`` (1.1)
     - d45d05a74a53771f3838cea8d8661b675f9744b67dda94a403ffa4bc9dd91a2e
   * - ``lsched_port_1_2/6_final.def`` (1.2)
     - 73cd465dcbdbc9bce16ad86144b87af5d4c4b8f0605e76fe4d8a677e20fbce1c
   * - ``lsched_top_1_2/6_final.def`` (1.2)
     - f350f75b17a702bfa5f4133e6a3f5deaad1d265edbe05703c495d8a587056ba6
   * - ``lsched_port/6_final.gds`` (1.0), without write times
     - a03e8a67590e228f64bff0328a120103f4db2af1a77b964aa23439dca7fe4dc9
   * - ``lsched_top/6_final.gds`` (1.0), without write times
     - bda10f9c8c67b76660483829c8971fe8a59c19af1e96e2b046d8020fc5b8c3de
   * - ``lsched_top_eco/6_final.gds`` (1.1), without write times
     - 640ff5c10c60ef81055fc87a907a3c1b897dd482fae7b8135d4e43699f097adb
   * - ``lsched_port_1_2/6_final.gds`` (1.2), without write times
     - 956886bb1f7c13a4b4d048479db750cd8871fed2ee0fac34b15256bb1697f309
   * - ``lsched_top_1_2/6_final.gds`` (1.2), without write times
     - 28228f22616f5cac538390d6aef52444ed426bc447abd76cd566c911e60b2e03

The 1.0 and 1.1 hashes are those of runs 012 and 015, so ``make signoff-1-0-1-1`` would judge
the layouts that those runs signed off; it was not run again here.

Verdicts
--------

Both with the release bars, one at a time, the partition first::

   SIGNOFF PASS lsched_port_1_2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS lsched_top_1_2: 32 passed; not applicable: antenna, rebuilt

Own checks on the 1.2 layouts, in the first pass of the clone at 5d17cc0 (the same layouts and
sources)::

   release 1.2 check-clocks: pass
   release 1.2 check-flat-timing: pass
   release 1.2 check-vt: pass
   release 1.2 check-floorplan: pass
   release 1.2 check-scan: pass
   release 1.2 check-reset-x: pass
   release 1.2 check-exceptions: pass

The same ``make signoff`` at bad1727 ran them again on the same layouts after both sign-offs, with
the same seven passes, and ended with status 0.

Flat timing of the 1.2 layouts, the 1.2 partition's netlist and parasitics under each copy::

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  (ps)
   r1     SS           26.9          0.0       37.1          0.0
   r1     FF          258.7          0.0       12.7          0.0
   r2     SS          191.5          0.0       37.1          0.0
   r2     FF          382.0          0.0       12.7          0.0
   shift  SS          727.3          0.0       18.9          0.0
   shift  FF          825.1          0.0       12.7          0.0

The scan check flushed all 20 chains of the 1.2 netlists: each partition's receiver chain holds
4,472 flops and its core chain 1,760, both now non-inverting; the top's chains 16 to 19 keep 3,303,
3,321, 95 and 10. clk_core reaches 20,721 sinks (1.1: 20,681) with 383.0 ps of insertion and
69.9 ps of skew at SS in r1 and r2; each rx_clk reaches 4,472 sinks with 185.3 ps and 13.6 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lsched_port 1.0 (run 012)
     - lsched_port 1.2
     - lsched_top 1.1 (run 015)
     - lsched_top 1.2
   * - setup slack r1 / r2 / shift, SS
     - +155.8 / +395.9 / +843.4 ps
     - +155.7 / +395.1 / +843.4 ps
     - +26.7 / +186.3 / +731.0 ps
     - +26.7 / +186.3 / +729.8 ps
   * - worst hold slack
     - +12.1 ps
     - +12.1 ps
     - +17.3 ps
     - +17.4 ps
   * - cells added / removed / moved / resized; nets rerouted
     -
     - 370 / 139 / 0 / 0; 863
     - 176 / 42 / 0 / 0; 508
     - 15 / 24 / 0 / 0; 127
   * - mutants all / control, default draw
     - 29 / 19
     - 28 / 18
     - 29 / 16
     - 29 / 16
   * - line and branch coverage
     - 99.2%, 98.5%
     - 99.2%, 98.5%
     - 99.5%, 99.1%
     - 99.5%, 99.1%
   * - power (r1, TT), IR drop
     - 8.647 mW, 0.20%
     - 8.660 mW, 0.20%
     - 154.8 mW, 1.79%
     - 154.9 mW, 1.79%

The partition's r1 setup is 0.07 ps under 1.0's and run 017 gives the path. The top's r1 setup and
worst hold are 1.1's to within 0.1 ps: the 14 new gates lie on read-data paths with more than
100 ps to spare. Its shift setup is 1.2 ps lower than 1.1's, on the partition's new timing views.

The top's default draw left mutants 19, 97, 104 and 105, whose reasons run 013 gives, and 94, which
holds the clock gate of one histogram bin enabled: the bin then clocks while no pixel hits it and
takes its own value again, so only power changes. The partition's survivors are in run 017.

Around the sign-off
-------------------

- ``make check-known-faults`` in the working build: both tests fail on the 1.0 RTL with their own
  cause and pass on the 1.2 copy, in the simulator and in Verilator. With the short-line fault
  planted back in a scratch clone (``eco/1.2/faults/short_lines.patch``), the check failed on
  ``known_tiny_line`` of the 1.2 copy, as it must.
- ``make switch-test-1-2`` in the working build, on the 1.2 bench of d652a0a: the RTL run passed in
  7 s, and the run on the 1.2 netlists of both levels passed in 1,194 s on two threads, twelve
  switches landing where they waited, clk_core high and low for at least 471.5 ps, clk_core
  stopped for 2.2 to 4.4 ns at each switch, every camera's rows.
- ``make handoff`` in the working build wrote the 14 views of each 1.2 level into
  ``build/handoff/lsched_port_1_2`` and ``build/handoff/lsched_top_1_2``, and each written SDC
  read alone timed as its mode file.
- The window test gained eight points just after the rise and a DEFECT write inside a frame after
  this run (d652a0a, run 017). ``bash .ci/run`` in a clean clone of d652a0a with an empty HOME and
  ``NUM_CORES=4``, while the top's release sign-off shared the machine: 12 passed, 0 failed, in
  5,300 s. Its partition run of the 1.2 configuration, on the new bench, left mutants 5, 28 and 97
  of the default draw (28 of 30, 19 of 20): 101 is caught.

