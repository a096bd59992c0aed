Release 1.1: late-grant interrupts
==================================

Release 1.1 adds one interrupt a camera, ``IRQ_STATUS.LATE[k]``, set when the scheduler grants a
line or flush of camera k with negative slack, and its enable ``IRQ_ENABLE.LATE[k]``. ``ID`` reads
0x4C530101. The interface note (AHB-Lite registers, top line scheduling) gives the fields and the
specification (late grants) gives the cycles. Everything else stays as in 1.0.

The change is made as an ECO on the routed database of release 1.0. The committed RTL,
constraints and stage scripts of 1.0 are not edited, so ``make`` still rebuilds the 1.0 database
byte for byte, and the ECO is a stage script on that database with its own build folder and its
own sign-off configuration.

Patches
-------

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``rtl.patch``
     - ``top_scheduler``: two flops take the sign bits of the level-2 slacks beside the level-3
       index, ``late_sign`` holds the winner's sign into the cycle after the decision, and the new
       output ``late_event`` carries the bit of the scheduler's own ``pass_camera`` register while
       the holdoff count is 4. ``top_regs``: LATE and its enables in bits [31:24] of ``IRQ_STATUS``
       and ``IRQ_ENABLE``, set from ``late_event``, and ``ID`` 1.1. ``lsched_top``: the wire
       ``late_event`` from ``u_sched`` to ``u_regs``. The net ``pass_camera`` of ``lsched_top``
       belongs to the context unit and is not used.
   * - ``model.patch``
     - the expected LATE bits of a grant from its stamp, offset and time base
   * - ``tb.patch``
     - late-grant tests, LATE in the register and reset tests, and the new ``ID``

``make eco-src`` copies the checkout's RTL, model, testbench and design files to ``build/eco/src``,
applies every patch with ``patch -p1`` and no fuzz, and writes ``build/eco/lsched_top.json``, the
design file of the copy. It fails where a patch does not apply exactly.

Method
------

1. Synthesis of the patched top with the 1.0 script and settings gives ``build/eco/synth.v``,
   the reference for the equivalence check (``make eco-synth``).
2. The query (``scripts/eco_query.py``, ``make eco-query``) evaluates both the routed 1.0 netlist
   and the new one on 8,192 random patterns of the nets that both have by name: input ports,
   register outputs and the outputs of SRAMs and partitions, with ``scan_en`` and ``test_mode``
   at 0. A register that only the new netlist has is new, and one whose data input differs is
   changed. An output port or macro input that differs stops the query, since the stage copies
   register cones only. The expected result is 19 new registers (``u_sched.sign_l3[1:0]``,
   ``u_sched.late_sign``, ``u_regs.irq_status[24:17]``, ``u_regs.irq_enable[24:17]``) and 10
   changed ones (``u_regs.bus_rdata[31:24]``, ``u_regs.bus_rdata[0]`` and ``u_regs.irq_level``),
   and any other result stops it.
3. For each new or changed register the query copies its cone from the new netlist, down to the
   leaves that the routed netlist has by name (register outputs, ports, macro outputs). Gate and
   net names of the copy are new. A constant must come from a tie cell or a constant in the
   netlist, never from the patterns alone. Sign-off's equivalence check proves the result.
4. The stage script (``flow/eco_stage.tcl``) reads ``build/lsched_top/6_final.odb``,
   takes out the fillers, adds the copied gates and the new flops as scan flops, and moves the
   changed registers' data inputs. Gates of 1.0 left with no load are removed, back through their
   inputs. New cells start at the mean of the pins that they join and are legalized with every
   cell of 1.0 locked.
5. Each new flop goes into the chain ahead of the nearest 1.0 flop on its own clock leaf net, and
   takes that flop's scan enable. The scan check traces the chains from the final netlist, and the
   integration note gives their new lengths.
6. Setup and hold are repaired on the new nets alone, on global routes, with every cell and every
   other net of 1.0 held, so that only new cells are sized or buffered. The changed nets are
   routed again (incremental global route, detailed route), the fillers go back, and the stage
   stops on a routing violation or on any 1.0 cell that moved or changed. During the detailed
   route every untouched net of 1.0 is held as special wires (a copy of its own wires), since the
   router otherwise moves neighbours and renews the metal patches of every net that it loads. Nets
   with wire on M1 to M3 over or beside a new cell are left free, because a held wire there shorts
   or crowds the new cell's pins.
7. The stage writes its database, DEF, netlist and SPEF under ``build/lsched_top_eco``, and
   ``make lsched_top_eco`` streams the GDS. The partitions are untouched, and the ECO'd top reads
   the 1.0 partition database and views.

Estimate
--------

The estimate comes from the RTL change, before the ECO ran.

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - flops: three in the scheduler, eight LATE bits, eight enables
     - 19
   * - LATE set, clear and hold, one bit a camera, with the camera decode
     - 40
   * - enable writes
     - 8
   * - ``irq_level``: the AND-OR of 25 bits, copied whole
     - 35
   * - read data bits [31:24] and bit 0 (``ID``), the read multiplexer copied whole
     - 90
   * - buffers and hold repair on the new paths
     - 20
   * - total added
     - about 210
   * - removed: the 1.0 cones of the rewired read-data bits and ``irq_level``
     - about 90

Nets routed again: one a new cell (about 210), the removed cells' nets (about 90), the 1.0 nets
that feed the copied cones (about 105: ``irq_status``, ``irq_enable``, ``bus_addr[7:2]``,
``bus_wdata[31:24]``, ``rows``, ``port_rdata``, the access state, ``holdoff``, ``pass_camera``,
``slack_l2[*][23]``, ``index_l3[2]``), the 19 split scan nets and the clock and scan-enable leaves
of the new flops, about 450 in all.

The ECO's goals follow from it: at most 420 cells added and 900 nets routed again (twice the
estimates), at most 180 cells removed, and no 1.0 cell moved or resized. A 1.0 cell may only be
removed where the change leaves it dead, and each removed cell is named in the ``[frozen]`` table's
``except`` list, which ``make eco-removed`` writes from the stage's record.

Sign-off
--------

``signoff/lsched_top_eco.toml`` includes the top's locked limits and the settings that it shares
with the 1.0 top (``signoff/lsched_top.shared.toml``), with the patched copy's design file,
``files.synth`` set to the patched synthesis and a ``[frozen]`` table whose start is the 1.0 DEF.
It keeps ports, pins, pin order, outline and placement. The equivalence check compares the ECO'd
netlist with the resynthesized patched RTL. The bench, coverage and mutant checks run on the
patched copy.

The margins of 1.0 (run 012) are the aim: setup in r1 at SS of +23.9 ps and a worst hold of
+19.0 ps. Most new paths start and end at clk_core registers of the register unit and the
scheduler. The exception is ``irq_level``, which stands beside the AHB slave's interrupt
synchronizer, about 130 um from the interrupt registers, so the copied AND-OR drives a long wire
into it. 1.0 nets that gain a load (``slack_l2[*][23]``, ``index_l3[2]``, the ``bus_addr`` bits)
lie on 1.0 paths that the stage does not repair, so their slack is compared with 1.0's at
sign-off.

In run 014 the whole sign-off of ``signoff/lsched_top_eco.toml`` gave SIGNOFF PASS (30 checks), and
every own check passed on the ECO'd top; ``runs/014-eco-1.1.rst`` has the trials and figures.
The clean ``make signoff`` of run 015 repeated the layout byte for byte and gave SIGNOFF PASS with
the release bars (31 checks). ``make eco-switch-test`` runs the switching test with the patched
bench on the patched RTL and on the ECO'd netlist, and ``make eco-picture`` draws the new cells.
