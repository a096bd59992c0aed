015: the clean release run of 1.0 and the 1.1 ECO
=================================================

Run 014 signed off the ECO'd top in the working checkout only. This run builds release 1.0 at
both levels and the 1.1 ECO from a clean checkout, and runs the whole sign-off of all three with
the release bars, then every own check, in one ``make signoff``.

How it ran
----------

A clean clone of 660bab1, beside the lock folder so that sign-off's lock check runs, with
``build/`` a link to an empty folder, and one command::

   make NUM_CORES=8 CHECK_THREADS=4 signoff SIGNOFF_ARGS="--release -j 12"

It built the partition, its views, the 1.0 top, the patched copy of the sources, the changed
top's synthesis, the query and the ECO stage, streamed the three GDS files, and ran
``signoff run signoff/NAME.toml --release -j 12`` for ``lsched_port``, ``lsched_top`` and
``lsched_top_eco`` in turn, then the own checks on 1.0 and on the ECO'd top. It took 3 h 27 min,
of which the three sign-offs took 25, 64 and 70 minutes; the build took about 10 minutes. Make
ended with status 0.

A trial ``--release`` run of the partition alone in the working checkout, started beside the
build to learn whether the project's own pending row stops the release bars, was ended after its
first checks, since the clean run's partition sign-off came first and answered it.

The release bars passed with the project's own row ``known-faults`` in ``signoff/pending``. Sign-off
leaves rows whose key names no configuration to the project, and the release bars did not count
it as open.

Sign-off::

   lsched_port: SIGNOFF PASS lsched_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lsched_top: SIGNOFF PASS lsched_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   lsched_top_eco: SIGNOFF PASS lsched_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

   lsched_top_eco
   PASS  bench        26 of 26 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       17 of 17 items passed
   figures: ... setup_slack_ns=0.026697 hold_slack_ns=0.017299 ...

Own checks, in the same make::

   check-clocks: pass        check-floorplan: pass     check-exceptions: pass
   check-flat-timing: pass   check-scan: pass
   check-vt: pass            check-reset-x: pass
   lsched_top_eco check-clocks: pass       lsched_top_eco check-scan: pass
   lsched_top_eco check-flat-timing: pass  lsched_top_eco check-reset-x: pass
   lsched_top_eco check-vt: pass           lsched_top_eco check-exceptions: pass
   lsched_top_eco check-floorplan: pass

The layouts
-----------

Every stage repeated the working build. The DEF files are those of run 012 (1.0) and run 014
(the ECO), byte for byte, and the GDS files are the same without their write times
(``scripts/gds_digest.py``).

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``lsched_port/6_final.def``
     - 361f66ada10eb9f03d6dd43c079ed1b53cb3250b6dcd93793de069072300af19
   * - ``lsched_top/6_final.def``
     - f473997ad01804380c9087a10f9ebed41df226093cb0f7a3e14cdd75e0d467e5
   * - ``lsched_top_eco/6_final.def``
     - d45d05a74a53771f3838cea8d8661b675f9744b67dda94a403ffa4bc9dd91a2e
   * - ``lsched_port/6_final.gds``, without write times
     - a03e8a67590e228f64bff0328a120103f4db2af1a77b964aa23439dca7fe4dc9
   * - ``lsched_top/6_final.gds``, without write times
     - bda10f9c8c67b76660483829c8971fe8a59c19af1e96e2b046d8020fc5b8c3de
   * - ``lsched_top_eco/6_final.gds``, without write times
     - 640ff5c10c60ef81055fc87a907a3c1b897dd482fae7b8135d4e43699f097adb

Figures
-------

The same as runs 012 and 014, to the digit.

.. list-table::
   :header-rows: 1

   * - figure
     - lsched_port
     - lsched_top 1.0
     - lsched_top_eco (1.1)
   * - setup r1 / r2 / shift, SS
     - +155.8 / +395.9 / +843.4 ps
     - +23.9 / +183.6 / +731.0 ps
     - +26.7 / +186.3 / +731.0 ps
   * - worst hold
     - +12.1 ps (FF)
     - +19.0 ps (shift, FF)
     - +17.3 ps (shift, FF)
   * - flat timing: setup r1 SS, hold shift SS / FF
     -
     - +26.9, +18.3 / +12.7 ps
     - +26.9, +18.8 / +12.7 ps
   * - clk_core insertion and skew, r1 SS
     -
     - 380.7 ps, 70.0 ps
     - 383.0 ps, 69.9 ps
   * - SLVT share
     - 1.03%
     - 5.83%
     - 5.82%
   * - static IR drop, power (estimates)
     - 0.20%, 8.65 mW
     - 1.79%, 154.73 mW
     - 1.79%, 154.77 mW
   * - cells added / removed / moved / resized, nets rerouted
     -
     -
     - 176 / 42 / 0 / 0, 508
   * - mutants caught, all / control
     - 29 of 30, 19 of 20
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - bench runs, all together (machine loaded)
     - 58 s
     - 44 s
     - 42 s

After the make
--------------

The clone was then brought to f8d17cc, which adds ``make eco-switch-test`` and changes no input
of a stage, and in the same checkout, on the same layouts:

- ``make eco-switch-test``: the switching test with the patched bench, on the patched RTL and on
  the ECO'd top's final netlist with the 1.0 partition's. Both passed (8 s and 986 s at 3
  threads): all twelve switches landed where they waited to, the narrowest clk_core and
  m_axis_aclk phases were 471.5 ps high and low, and every camera sent 4 rows of its 5 lines, as
  in run 013.
- ``make NUM_CORES=4 handoff``: the fourteen views of each of ``lsched_port``, ``lsched_top`` and
  ``lsched_top_eco``, with their listings, in 13 minutes.

Not run here: ``make check-known-faults``, which fails on the released partition and stays in
``signoff/pending`` (run 013); and the mutant draw with ``--seed 2``.
