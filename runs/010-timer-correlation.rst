010: the flow's timer against sign-off
======================================

Run 008 found 53 pins over the 0.32 ns slew limit at the top that the flow's timer read under
0.16 ns, and the top's routed ECO stage has since made drivers of long wires stronger by a length
rule. We looked for the cause on the current top layout (``build/lsched_top/6_final``, built with
that rule) and on the routed database ahead of the ECO stage (``5_2_route.odb``, with the weak
drivers still in place).

Cause
-----

- laypnr's timer gives a net that case analysis holds constant no slew of its own: the driver reads
  0 ps, and its loads only what the wire adds. OpenSTA, which sign-off runs, times such a net as if
  it switched. ``scan_en`` is held at 0 in r1 and r2 and at 1 in shift, so the scan enable tree is
  constant in every mode and the flow never saw its slews. Seven of the eight nets of run 008 belong
  to it; the eighth, ``scan_out[6]``, switches in shift, and the flow read it as OpenSTA did.
- The rest is ruled out. On the same SPEF the two timers agree on nets that switch to within 1 ps,
  with the wires' resistance and without it (every resistance of the net set to 0.001 ohm). Both use
  ``dmp_ceff_elmore``, and laypnr keeps it for any other calculator name. A SPEF written by the flow
  and read again times exactly as the flow's own extraction. Taking the case analysis off the scan
  controls makes laypnr read the constant nets as sta does, to 0.2 ps on ``6_final`` and to 1.4 ps on
  the 70 pins over the limit in ``5_2_route``.
- Two smaller gaps stay. The flow's extraction carries 5.5% more capacitance than sign-off's and
  reads the worst slew of the layout (``hold18533/A``) at 301.0 ps against 315.3; with sign-off's
  SPEF, laypnr reads 315.3 and every setup and hold slack of r1 and r2 within 2.7 ps of sign-off.
  The SDC's port budgets in shift take their reference pins from the clock arrivals when the SDC is
  read, which the flow does before extraction; read again afterwards, shift hold on sign-off's SPEF
  moves from 16.1 to 9.6 ps at FF, against sign-off's 9.0.

The evidence, pin by pin, is in ``tools/README.rst`` (Slews on nets held constant).

Slack and slew
--------------

Sign-off is ``signoff run signoff/lsched_top.toml --only slack,electrical -j 4`` on ``6_final``,
which passed both checks (24 minutes). The flow's figures come from laypnr on ``6_final.odb`` read as
the ECO stage reads it (SS and FF in one session, ``extract_parasitics -for_timing``), one mode a
session. After the fix, the SDC is read again on the extracted wires and slews are taken with the
scan controls freed. The third column is laypnr on sign-off's own SPEF, after the fix. Slacks are
setup / hold in ps.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flow, before
     - flow, after
     - flow's timer on sign-off's SPEF
     - sign-off
   * - r1, SS
     - 7.1 / 62.1
     - 7.1 / 62.1
     - 22.0 / 59.7
     - 21.7 / 59.7
   * - r1, FF
     - 258.9 / 25.5
     - 258.9 / 25.5
     - 270.9 / 19.2
     - 271.0 / 19.2
   * - r2, SS
     - 166.7 / 62.1
     - 166.7 / 62.1
     - 181.6 / 59.7
     - 181.4 / 59.7
   * - r2, FF
     - 380.3 / 25.5
     - 380.3 / 25.5
     - 382.2 / 19.2
     - 384.9 / 19.2
   * - shift, SS
     - 659.3 / 28.0
     - 659.3 / 20.0
     - 649.4 / 31.3
     - 649.4 / 30.9
   * - shift, FF
     - 799.4 / 5.0
     - 799.4 / -2.1
     - 794.4 / 9.6
     - 794.5 / 9.0

The worst slew is the same pin in every mode, ``hold18533/A``, which switches: the flow reads
301.0 ps at SS and 258.8 ps at FF before and after the fix, sign-off 315.3 and 272.9. On this layout
the length rule has already made the constant nets' drivers strong, so freeing the scan controls
changes no worst figure; it does change what the flow reads on those nets.

The eight nets
--------------

Worst slew on each net in shift at SS, in ps. On ``5_2_route`` all three read the flow's extraction
of it; on ``6_final`` the flow reads its own extraction and sta reads sign-off's SPEF, and the two
extractions make the difference there (freed on sign-off's SPEF, the flow's timer reads within
0.2 ps of the last column).

.. list-table::
   :header-rows: 1

   * - net
     - 5_2_route, flow before
     - flow after
     - sta
     - 6_final, flow before
     - flow after
     - sta on sign-off's SPEF
   * - ``_10669_``
     - 155.3
     - 619.4
     - 620.5
     - 99.5
     - 163.2
     - 165.4
   * - ``net519``
     - 74.4
     - 439.9
     - 440.4
     - 64.8
     - 99.7
     - 95.3
   * - ``net298``
     - 141.1
     - 393.5
     - 394.5
     - 149.2
     - 205.4
     - 210.1
   * - ``net248``
     - 101.6
     - 358.0
     - 358.9
     - 83.1
     - 138.3
     - 141.7
   * - ``net296``
     - 127.2
     - 354.9
     - 355.2
     - 142.9
     - 237.1
     - 212.9
   * - ``net4``
     - 58.1
     - 340.3
     - 340.8
     - 35.5
     - 98.7
     - 98.2
   * - ``scan_out[6]``
     - 324.6
     - 324.6
     - 323.2
     - 115.3
     - 115.3
     - 112.8
   * - ``net5306``
     - 119.4
     - 324.1
     - 323.3
     - 128.2
     - 170.2
     - 176.4

Fix
---

Two procs in ``tools/pnr_hooks.tcl``, ``release_case_analysis`` and ``restore_case_analysis``, take
the case analysis off given ports in every mode and set it again. Between them a stage may repair or
report slew limits, but not setup or hold, since the freed ports' paths are timed then. The ECO
stages are not changed here. We tried three versions of the top's stage on ``5_2_route.odb`` outside
the build folder and checked each result with sta on its SPEF, r1 and shift at SS:

.. list-table::
   :header-rows: 1

   * - ECO stage
     - cells changed by the slew steps
     - pins over 0.32 ns (sta)
     - final setup / hold (flow, ps)
   * - freed ``repair_design``, no length rule
     - 7 resized, 6 buffers
     - 1, ``scan_out_6__port_buffer/Y`` at 323.2 ps (kept from repair)
     - 7.5 / 11.6
   * - length rule, then freed ``repair_design -slew_margin 10``
     - 590 by the rule, 2 resized, 1 buffer
     - none, worst 282.3 ps
     - 9.2 / 11.4
   * - as above, SDC read again after each extraction
     - the same; 454 hold buffers against 333
     - none, worst 282.2 ps
     - 7.7 / 5.5

The trials used the flow files of that hour, with other changes to the flow still open. None of
these layouts went through sign-off. The closing rebuild (run 009) takes the second version into the
top's routed ECO stage. We keep the length rule: the port buffer of ``scan_out[6]`` is dont_touch, and only the rule, which
lifts that for the swap, reaches it. The partition reads 184.9 ps at worst in the flow and 292.7 ps with the scan controls
freed (``rebuffer5/A``, on its scan enable tree), under the limit; its ECO stage does no repair, so it
only reports with the scan controls freed.

Open
----

- The flow's extraction differs from sign-off's by 5.5% in total capacitance, and at one load pin
  in a hundred its Elmore delay runs 20% or more short (``rc::compare_spef``). The slew margin of
  10% covers the gap seen here, 4.7% at the worst pin.
- With the SDC read again, the flow reads shift hold at FF as -2.1 ps on ``6_final`` (sign-off +9.0),
  so the ECO stage then adds hold buffers that sign-off would not ask for.
- Both extractions leave about 306 drivers without parasitics (309 in sign-off's SPEF); we did not
  look into them.
