004: partition to a routed database
===================================

The partition was synthesized again at 71 histogram bins (23,983 cells) and
taken through placement, clock tree, global route, detailed route, fill and
the GDS merge with the stages ``cts``, ``grt``, ``route`` and ``final`` under
``flow/lsched_port``. Repairs after the tree see r1 and shift at SS and FF in
one session. Four faults were found on the way, each in the flow.

Shift scenes defined too late
-----------------------------

The first tree run put 2,296 hold buffers into the partition, and global
route another 1,347. The hold report of the shift mode showed the camera
inputs failing by 228 ps, against an input delay that did not follow the tree::

   u_input.data_pin[28]$_DFF_P_/D   316.94   88.43  -228.51 (VIOLATED)
                    0.0    0.0   clock network delay (propagated)
                    0.0    0.0 v input external delay

The SDC of a mode takes its port delays from the mean clock arrival at its
registers, and that mean is measured on the mode's own scenes. The shift SDC
was read before its scenes existed, so its port delays fell back to the ideal
clock. The scenes are now defined before any SDC is read.

Clock trees in LVT
------------------

With RVT BUFx12f the trees reached 204 to 214 ps (clk_core) and 282 to 297 ps
(rx_clk). In shift both pins take scan_clk, so every path from the core side
to the receiver side became a hold path across 80 ps of tree difference, and
the repair padded 690 endpoints. LVT BUFx12f brought the trees to 160 to 164 ps
and 206 to 222 ps, and the padded endpoints to 633 with 1,031 buffers.

No parasitics in the final report
---------------------------------

``extract_parasitics`` without ``-for_timing`` hands nothing to the timer, and
the final report timed bare wires (hold -23.9 ps in shift). The final stage and
the timing views now extract with ``-for_timing``. The views of the first
routed run lacked their wires for the same reason.

Sign-off findings on the first layout
-------------------------------------

``signoff run --only slack,electrical`` and the first whole run showed:

- ``electrical:port_buffers``: cfg_req, grant, lnk_ready and rx_rst_n drove
  logic straight. Placement now buffers every input port.
- ``slack:hold/shift/FF``: -1.9 ps on cam_data[12], where the flow had read
  +3.9 ps. The hold margin at global route went from 10 to 15 ps.
- ``lvs``: 524,166 shapes missing from the GDS. The GDS rule hung on the DEF,
  which has no recipe of its own, so make kept a GDS of an earlier layout. The
  rule now depends on the database.
- ``structure:unread_input``: cfg_wdata[31:28] feed no register. They are
  listed under ``[[allow]]`` with that reason.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS r1 SS (ps)
     - hold (ps)
     - note
   * - placement
     - +99.0
     -
     - 93 input buffers
   * - clock tree and repair
     - +118.2
     - +10.0
     - 1,031 hold buffers
   * - global route and repair
     - +122.7
     - +15.0
     - overflow 0, 771 hold buffers
   * - detailed route
     -
     -
     - 0 violations after 5 passes
   * - final, extracted
     - +136.6
     - +10.3
     - 27,292 cells, 5,934 um2, SLVT 0.7%

Clock insertion at SS by the tree builder: clk_core 160 to 164 ps, rx_clk 206
to 222 ps, with the line buffer's clock pin on the leaf nearest to it (8.4 um).
Not measured here: insertion and skew as the project's own checks count them.
