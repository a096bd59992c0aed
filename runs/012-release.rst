012: the r1 margin at the top, and release 1.0
==============================================

Run 009 closed both levels, but the top's setup in r1 at SS fell from +23.0 ps (run 008) to
+2.9 ps. This run finds where that margin went, gives it back in the top's routed ECO stage, and
ends with the release runs of both levels from a clean checkout.

Where the r1 margin went
------------------------

The worst r1 paths of run 009 ran from ``m_axis_tready`` into ``u_pipe.u_stream.skid_data``:
the input buffer, an OR2 and an OR3, then nine hold buffers in a row (about 260 ps at SS), a
fan-out inverter and a BUFx4 hold buffer driving 22 loads. Run 009's record took them for hold
delay that shift asks for. It is not. We timed those paths on run 009's layout with sign-off's
parasitics and mode files, one mode and one corner a session (a probe kept outside the project;
endpoints are the D pins of the stream's registers):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst hold slack from ``m_axis_tready``
     - setup slack of the same paths
   * - r1, FF
     - +73.5 ps (``m_axis_tvalid``)
     - +254.8 ps
   * - r2, FF
     - +61.5 ps (``m_axis_tdata[55]``, not through the chain)
     - +414.5 ps
   * - shift, FF
     - +97.6 ps
     -
   * - shift, SS
     - +209.8 ps
     -
   * - r1, SS
     - +141.4 ps
     - +2.9 ps

The chain came from the hold repair at global route, which keeps 30 ps of margin on estimated
wires: once routed and extracted, the paths through it had 74 ps or more of hold slack at FF in
every mode. The routed ECO adds hold delay but never took any away.

The fix
-------

``flow/lsched_top/eco.tcl`` (commit 2eda6bc) now takes hold delay off paths that are short of
setup before its setup and hold repairs: on each path whose setup slack in r1 is under 25 ps, it
removes each hold buffer with a single load while the hold slack through it, less its own delay at
the fast corner, keeps 30 ps in every scene (r1 and shift, SS and FF, on the extracted routed
wires). The nets that join each removed buffer's driver and load are routed again with the changed
cells' nets. In the clean build it removed 57 of the 106 hold buffers that stood on such paths.

A first trial kept the camera inputs' extra shift hold margin at 20 ps. Sign-off then read the
top's worst hold at +12.3 ps (``cam7_fv`` into ``u_port7`` in shift at SS) and our flat check
+1.8 ps on the same input, 23 ps under the 25 ps that the flow kept there through the partition's
timing views. That input had more hold slack in run 009's layout (it was not among the five worst
flat paths there, the fifth at +19.05 ps). The margin is
now 40 ps (their setup slack in r1 is 3.7 ns). The second trial, which the release build repeats
byte for byte (same DEF hash), gave the figures below.

.. list-table::
   :header-rows: 1

   * - figure
     - run 009 (fc82ec9)
     - this run (2eda6bc)
   * - top setup r1 / r2 / shift at SS, sign-off
     - +2.9 / +162.6 / +730.9 ps
     - +23.9 / +183.6 / +731.0 ps
   * - top worst hold, sign-off
     - +22.4 ps (shift, SS); +23.7 ps at FF
     - +19.0 ps (shift, FF: ``scan_in[16]`` into ``u_context.save_word[56]``, whose clock
       arrives 5.7 ps later than in run 009); shift at SS +29.6 ps
   * - flat setup r1 at SS
     - +8.3 ps
     - +26.9 ps
   * - flat hold in shift at SS / FF
     - +12.2 / +12.7 ps
     - +18.3 / +12.7 ps
   * - clk_core insertion / skew, r1 SS (FF)
     - 380.2 / 69.2 ps (250.0 / 59.8)
     - 380.7 / 70.0 ps (250.2 / 60.2)
   * - SLVT share of the top's cells
     - 5.89%
     - 5.83%
   * - hold buffers that the routed ECO inserted
     - 1,838
     - 2,348 (the camera inputs' 40 ps)
   * - top design area in the flow (cells and macros)
     - 109,680 um2
     - 109,717 um2

The partition did not change: its DEF built in the clean checkout is identical to run 009's.

The record
----------

``signoff run signoff/lsched_top.toml --only slack --record`` on the working build of 2eda6bc
(whose DEF is identical to the clean build's) renewed the top's setup and hold figures in
``runs/signoff.csv`` (commit 3624557). The other figures stand from run 009; the release runs below
judge them against the new layout with their record check.

A failed attempt first: ``make signoff SIGNOFF_ARGS="--release --record -j 12"`` in a clean
checkout of 2eda6bc built both levels and then stopped at each level with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``. The own checks of that
make all passed on the same layouts. Before that, a trial ``--release`` run of the partition on
run 009's layout in the working checkout had passed (SIGNOFF PASS, 29 passed), which showed no
release bar beyond the whole sign-off's.

Layout hashes
-------------

The release build's final layouts, for comparing a later rebuild. The DEF is written by the final
stage and repeats byte for byte. The GDS holds its write time in the library and structure
headers, so its file hash differs between builds; ``scripts/gds_digest.py`` also gives the hash
with those time stamps zeroed, which a rebuild repeats (the partition's GDS streamed again in the
working build on 2026-12-25 gave a new file hash and the same hash without write times).

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``lsched_port/6_final.def``
     - 361f66ada10eb9f03d6dd43c079ed1b53cb3250b6dcd93793de069072300af19
   * - ``lsched_top/6_final.def``
     - f473997ad01804380c9087a10f9ebed41df226093cb0f7a3e14cdd75e0d467e5
   * - ``lsched_port/6_final.gds``
     - bb712b5caaf1e3055a4f80fd504c35859a4172f258ac10f9aa7969d221f1f443 (file),
       a03e8a67590e228f64bff0328a120103f4db2af1a77b964aa23439dca7fe4dc9 (without write times)
   * - ``lsched_top/6_final.gds``
     - 2d2c56f78145a2d5097d2846ddd2da27c60cee2c983d428d175870df9d2ee4b1 (file),
       bda10f9c8c67b76660483829c8971fe8a59c19af1e96e2b046d8020fc5b8c3de (without write times)

The release runs
----------------

A clean clone of 2eda6bc, with ``build/`` a link to an empty folder, beside the lock folder so that
sign-off's lock check runs. Its first ``make`` (the failed attempt above) built both levels from
synthesis to GDS: the partition's DEF is identical to run 009's and the top's to the working
build's. The clone was then fast-forwarded to 3624557, which changes only ``runs/signoff.csv``,
and ``make NUM_CORES=8 CHECK_THREADS=4 signoff SIGNOFF_ARGS="--release -j 12"`` rebuilt no stage
and ran ``signoff run signoff/NAME.toml --release -j 12`` on each level in turn, then every own
check. The release bars let nothing stand open. Both levels passed (partition 22 minutes, top
76 minutes)::

   lsched_port
   PASS  lock         2 of 2 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed      (36 of 108 windows)
   PASS  record       17 of 17 items passed
   SIGNOFF PASS lsched_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   lsched_top
   PASS  lock         2 of 2 items passed
   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       21 of 21 items passed
   PASS  ir           2 of 2 items passed      VDD 1.7949 %, VSS 1.5427 % (at most 2)
   PASS  drc          3 of 3 items passed      (443 of 2214 windows)
   PASS  routing      6 of 6 items passed
   PASS  record       17 of 17 items passed
   figures: ... cell_area_um2=5897 wire_length_um=7.5798e+05 power_mw=154.74 period_ns=0.943
            setup_slack_ns=0.02394 hold_slack_ns=0.018962 ...
   SIGNOFF PASS lsched_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's record check passed on the figures that the slack-only record left from run 009: cell
area 5,897 um2 against 5,859 (+0.6%), wire length 757,977 um against 756,714, power 154.74 mW
against 154.73.

Own checks, in the same make::

   check-clocks: pass        clk_core 380.7 ps insertion, 70.0 ps skew at SS (60.2 ps at FF)
   check-flat-timing: pass   r1 setup +26.9 ps at SS; shift hold +18.3 ps at SS, +12.7 ps at FF
   check-vt: pass            SLVT 1.03% of the partition's cells, 5.83% of the top's
   check-floorplan: pass
   check-scan: pass          all 20 chains flushed in the final netlists
   check-reset-x: pass
   check-exceptions: pass

In the same checkout and on the same layouts, ``make switch-test switch-test-refuses`` passed: the
switching test under the sustained workload on the RTL (7 s) and the final netlists (1,159 s) gave
the switch times, stops and pulses of run 011 to the digit (narrowest clk_core and m_axis_aclk
phases 471 ps high and 472 ps low; every camera 5 lines, 4 rows sent of 4 expected), and failed on
the clock mux without its handshake. ``make NUM_CORES=3 handoff`` wrote the 14 views of each level
with their listings in 646 s.

Compared with the README
------------------------

The README's targets table now gives these figures. Against run 009 the partition's figures are
unchanged; at the top setup in r1 rose by 21.0 ps, the worst hold fell by 3.4 ps (shift at FF, as
above), the SLVT share fell from 5.89 to 5.83%, clk_core skew rose by 0.8 ps, and IR drop,
hclk port skew, coverage and mutants are unchanged. Release 1.0 is declared at 3624557.
