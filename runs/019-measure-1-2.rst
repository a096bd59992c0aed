019: hold cells and power of the 1.2 levels
===========================================

Release 1.3 is to take back power and area by ECO on the routed 1.2 databases. Before any ECO
script, we measured the hold-repair cells, the power by group and the threshold flavours of both
1.2 levels on the outputs of the 1.2 sign-off (run 018) in ``build/signoff/lsched_port_1_2`` and
``build/signoff/lsched_top_1_2``: the databases that sign-off built from the routed DEFs, its one
extraction, its per-instance power at r1 and TT with the workload's activity, its reports, the SEQ
Liberty copies that it timed with and, at the top, the 1.2 partition's timing views. No layout was
changed.

``make measure NAME=lsched_port_1_2`` and ``make measure NAME=lsched_top_1_2``
(``scripts/measure.mk``) run ``scripts/hold_census.tcl`` in openroad once a mode and corner (r1, r2
and shift at SS and FF, six sessions side by side), and ``scripts/hold_census.py`` and
``scripts/power_groups.py`` join the sessions, the power table and the DEF into
``build/measure_<name>/tables.txt``, with every chain and the modes and corners that need it in
``chains.tsv`` beside it. Each session's worst setup and hold slack equals sign-off's to 0.05 ps
(the join checks this), and the power groups add up to sign-off's ``power_mw``, internal, switching
and leakage power exactly. The partition took 2 min 45 s, the top 6 to 7.5 min a session and one
more minute to join. A second partition run gave the same tables.

Given a missing SPEF (a copy of the partition's sign-off folder without ``parasitics``), the target
stopped with ``hold_census: cannot read .../parasitics/SS.spef`` and status 2; the join refused a
session cut short (``does not end with 'finished', so its session did not finish``), and the power
script refused an instance line whose power is not a number.

What was computed
-----------------

- Hold cells are the instances named ``hold<N>``, which ``repair_timing -hold`` inserted in the
  build and in the ECO stages. All are buffers, BUFx2 and BUFx4, and all RVT but two SLVT at the
  top. There are no delay cells. Nothing else looks like hold repair. The ``rebuffer<N>`` and unnamed
  inverter pairs on 198 of the top's scan hops are repair of long wires, and the
  ``u_*_mux_delay*`` buffers sit in the clock paths of the clock muxes.
- A chain starts at a hold cell whose driver is no hold cell and takes in every hold cell that it
  reaches through hold cells. Its endpoints are the other loads. Where a hold cell drives a gate,
  the endpoint is that of the worst hold path through the gate. The class is ``port`` for a chain
  fed by an input port or by the buffer of one, else that of its endpoints (``macro`` before
  ``port``, ``scan-in`` and ``data`` where they are mixed, in 2 partition and 195 top chains).
  An ICG enable counts as ``data``.
- The slack without a chain is an estimate: the worse transition's present hold slack at the
  endpoint, less the chain's delay (min arrival at the endpoint less min arrival at the chain's
  input pin, same transition), plus the Elmore delay of a direct wire from the chain's input to
  the endpoint (the platform's signal RC of 0.0323 kOhm and 0.173 fF a micron, 0.6 fF of pin and
  the 0.95 early derate). That wire is under 1 ps at all but 2 partition endpoints and 806 of the
  top's 7,018, but reaches 47 ps on the top's longest chains, whose direct wire would need buffers
  of its own. The driver's change of load, the route of the new wire and any change of the worst
  path are left out, so the bins near zero must be confirmed by timing the ECO itself. The SDCs hold the 8 ps hold uncertainty, so a chain is
  needed where this slack is below zero.
- A scan hop is traced from each scan flop's SI back through buffers and inverters to the cell
  that launches it. Its skew is the clock arrival at the capturing CLK less that at the launching
  CLK, each midway between early and late, in shift at FF. Its length is the Manhattan distance
  between the launching pin's cell and the capturing flop.
- Clock cells are the drivers of nets that the DEF marks ``USE CLOCK``, the clock gates, and gates
  between two clock cells (the OR of the core clock mux). Registers are flops and latches. Hold
  cells are counted apart from the rest of the logic.

Causes
------

Most hold cells buy only the flow's own margin. In the partition 823 of 1,055 chains (1,120 of 1,875
cells) are needed in no mode and corner, at the top 5,991 of 6,561 (7,372 of 11,076 cells). The
scan-in chains show it best: 575 of 576 in the partition and 4,660 of 4,689 at the top are needed
nowhere, and their slack without lies mostly between 8 and 16 ps in the partition (503, and 72
between 0 and 8 ps) and between 16 and 30 ps at the top (4,234, and 406 between 0 and 16 ps). That
is the band between sign-off's limit and the margins that hold repair kept after global route, 15 ps
in the partition and 30 ps at the top (the level settings' ``hold_margin``). The scan hops that have
no hold cell show the same: 12.1 ps of worst hold slack in the partition and 25.4 ps at the top.

The clock trees do not clock the capturing end of a hop later. In shift at FF the skew of 6,697
of the top's 6,725 hops, and of every partition hop but one, lies within 10 ps either way, with a
median of 0.0 ps; 3,364 top hops and 3,069 partition hops have the capture later, about half. The
hops with hold cells have the skew of those without (medians of 0.0 ps at the top and 0.8 ps in the
partition, against 0.0 ps), and they are short (median 1.2 um at the top and 1.0 um in the
partition), as the stitching by place made them. Only 22 top hops need any delay, 5 to 8 ps on
average, and one partition hop needs 0.5 ps. The 9 top hops with 10 to 20 ps of skew and hold
cells take 24 cells between them.

Some chains are not needed even for the flow's margins: 74 of 162 data chains and 88 port chains in
the partition, and 402 of 607 data chains at the top, have 30 ps or more to spare without them. In
the partition the data chains end on the FIFO's read data (56) and on first stages of the
synchronizers between rx_clk and clk_core, where the flow keeps 50 ps more hold in shift between
receiver and core registers (``hold_margin_across_receiver``), a bound that sign-off does not have.
The port chains end on the ``req_*`` and ``lnk_data`` outputs. At the top about half of the data
endpoints take their worst hold path from ``m_axis_tready`` and the rest from registers of
``u_link`` and ``u_pipe``. We did not find what asked for the port chains of the partition or the
data chains of the top.

The chains that are needed are few and known. In the partition they are the line buffer's write
data (138 of 139 macro chains, 10 to 30 ps short without them at FF in r1, r2 and shift) and 90
port chains. At the top the camera inputs need theirs: 360 chains of 2,779 cells behind the input
buffers of ``cam*_data``, ``cam*_fv`` and ``cam*_lv``, up to 35 cells long, of which 406 port
chains are needed in shift at SS.

Hold cells cost area, hardly power. Their power is 0.009 mW of the partition's 8.660 mW and
0.252 mW of the top's 154.9 mW, and the unneeded chains hold 0.001 and 0.061 mW of that. Their area
is 161 um2 of 4,517 um2 of cells in the partition and 883 of 5,913 um2 at the top, of which the
unneeded chains hold 90 and 573 um2. The top's 154.9 mW is 41.6 mW of its own instances, 44.0 mW
that sign-off adds for the SRAMs from the limits, and 8 x 8.660 mW of partitions, which the power
table lists at 0 W and sign-off adds from the partition's own report. Within the instances, the
registers' internal power (8.54 mW at the top, 1.61 mW in a partition) and the clock network (4.21
and 0.97 mW) lead.

The threshold flavours leave little leakage to take. The standard cells leak 0.041 mW at the top
and 0.016 mW in a partition, against 1.160 and 0.129 mW of SRAMs. SLVT logic leaks 0.027 mW at the
top, and 2,019 of those 2,326 cells have 100 ps or more of setup slack at SS in r1 and r2. In the
partition every logic cell has more than 100 ps, as its r1 setup slack is 155.7 ps.

Our clock group differs from sign-off's own by 0.0002 mW at the top: we count the 22 scan_clk tree
buffers and the idle gate of clk_b, which it counts elsewhere. In the partition they agree.

Partition
---------

Chains by endpoint class
~~~~~~~~~~~~~~~~~~~~~~~~

=======  ======  =====  =========  ==============
class    chains  cells  endpoints  through a gate
=======  ======  =====  =========  ==============
scan-in  576     576    578        2
data     162     462    162        6
macro    139     516    139        137
port     178     321    178        11
logic    0       0      0          0
all      1055    1875   1057       156
=======  ======  =====  =========  ==============

2 chains reach endpoints of more than one class, each counted once, as macro, port, scan-in, data or
logic in that order.

Chains that a mode and corner needs (slack without the chain < 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ======  =====  =====  =====  =====  ========  ========  ===  ====  =============
class    chains  r1_SS  r1_FF  r2_SS  r2_FF  shift_SS  shift_FF  any  none  cells of none
=======  ======  =====  =====  =====  =====  ========  ========  ===  ====  =============
scan-in  576     0      1      0      1      0         1         1    575   575
data     162     0      3      0      3      0         3         3    159   456
macro    139     0      138    0      138    0         138       138  1     1
port     178     38     40     38     40     85        90        90   88    88
logic    0       0      0      0      0      0         0         0    0     0
all      1055    38     182    38     182    85        232       232  823   1120
=======  ======  =====  =====  =====  =====  ========  ========  ===  ====  =============

Slack without the chain, worst mode and corner (ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =====  ==========  ========  ======  =======  ========  =====  =======
class    < -20  -20 .. -10  -10 .. 0  0 .. 8  8 .. 16  16 .. 30  >= 30  untimed
=======  =====  ==========  ========  ======  =======  ========  =====  =======
scan-in  0      0           1         72      503      0         0      0
data     0      0           3         3       15       67        74     0
macro    120    18          0         0       0        1         0      0
port     52     19          19        0       0        0         88     0
logic    0      0           0         0       0        0         0      0
=======  =====  ==========  ========  ======  =======  ========  =====  =======

Present hold slack at the endpoints, worst mode and corner (ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =====  ==========  ========  ======  =======  ========  =====  =======
class    < -20  -20 .. -10  -10 .. 0  0 .. 8  8 .. 16  16 .. 30  >= 30  untimed
=======  =====  ==========  ========  ======  =======  ========  =====  =======
scan-in  0      0           0         0       2        564       10     0
data     0      0           0         0       1        16        145    0
macro    0      0           0         0       0        12        127    0
port     0      0           0         0       6        47        125    0
logic    0      0           0         0       0        0         0      0
=======  =====  ==========  ========  ======  =======  ========  =====  =======

Scan hops in shift at FF by clock skew, capture less launch (ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ====  ===============  ==========  =====================  =============  ======================  ==================
skew        hops  with hold cells  hold cells  mean chain delay (ps)  needing delay  mean delay needed (ps)  median length (um)
==========  ====  ===============  ==========  =====================  =============  ======================  ==================
< -20       0     0                0           -                      0              -                       -
-20 .. -10  0     0                0           -                      0              -                       -
-10 .. 0    3154  128              128         15.5                   0              -                       1.2
0 .. 10     3075  447              447         15.7                   1              0.5                     1.3
10 .. 20    1     1                1           16.4                   0              -                       0.8
20 .. 40    0     0                0           -                      0              -                       -
>= 40       0     0                0           -                      0              -                       -
==========  ====  ===============  ==========  =====================  =============  ======================  ==================

A hop needs delay where its slack without its hold cells, in shift at FF, is below zero; the delay
needed is that shortfall.

6232 scan flops. 6230 hops start at a register, 3069 of them with the capture clocked later. 576
hops have hold cells (576 cells), 448 of them with the capture clocked later. 5654 hops have no hold
cell, with a worst present hold slack of 12.1 ps. Other launches: 2 from port. 2 hops also pass
other buffers.

Hops with hold cells: skew median 0.8 ps (range -3.8 to 10.2), length median 1.0 um (range 0.3 to
15.7). Hops without: skew median -0.0 ps, length median 1.3 um.

Power at r1, TT, workload activity (mW)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ======  =======  ========  =========  =======  ======
group                                       cells   dynamic  internal  switching  leakage  total
==========================================  ======  =======  ========  =========  =======  ======
clock                                       396     0.9605   0.3897    0.5708     0.0084   0.9689
register                                    6232    1.6218   1.6090    0.0128     0.0019   1.6237
logic                                       19099   0.0692   0.0240    0.0452     0.0050   0.0742
hold                                        1875    0.0086   0.0067    0.0019     0.0003   0.0088
macro                                       1       2.8558   2.8533    0.0026     0.1289   2.9847
physical                                    117586  0.0000   0.0000    0.0000     0.0000   0.0000
fakeram_256x128 from the limits, 1 x 3.000          3.0000                                 3.0000
total                                       145189           4.8826    0.6333     0.1445   8.6604
==========================================  ======  =======  ========  =========  =======  ======

The total matches sign-off's power_mw of 8.6604 mW. Sign-off's own groups: clock_power_mw 0.9689,
sequential_power_mw 1.6237, combinational_power_mw 0.0831, macro_power_mw 5.9847 mW.

Cells and area by threshold flavour
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========  =========  ============  =========  ============  ==========  =============
group     RVT cells  RVT area um2  LVT cells  LVT area um2  SLVT cells  SLVT area um2
========  =========  ============  =========  ============  ==========  =============
register  6209       2266.46       22         8.68          1           0.36
clock     0          0.00          275        82.20         121         45.53
hold      1875       160.74        0          0.00          0           0.00
logic     18690      1911.57       248        24.84         161         16.36
all       26774      4338.77       545        115.72        283         62.26
========  =========  ============  =========  ============  ==========  =============

Leakage by threshold flavour at TT (mW)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========  ======  ======  ======
group     RVT     LVT     SLVT
========  ======  ======  ======
register  0.0018  0.0001  0.0000
clock     0.0000  0.0017  0.0066
hold      0.0003  0.0000  0.0000
logic     0.0021  0.0003  0.0026
all       0.0041  0.0021  0.0093
========  ======  ======  ======

Cells by setup slack at SS, worse of r1 and r2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========  =======  =====  ========  ==========  =========  ==========  =========  ==========  =========  ==========  =============
group     flavour  cells  >= 50 ps  leakage mW  >= 100 ps  leakage mW  >= 200 ps  leakage mW  >= 300 ps  leakage mW  no setup path
========  =======  =====  ========  ==========  =========  ==========  =========  ==========  =========  ==========  =============
logic     RVT      18690  18690     0.0021      18690      0.0021      18518      0.0020      15957      0.0017      346
logic     LVT      248    248       0.0003      248        0.0003      95         0.0002      10         0.0000      0
logic     SLVT     161    161       0.0026      161        0.0026      100        0.0018      53         0.0009      0
hold      RVT      1875   1875      0.0003      1875       0.0003      1871       0.0003      1569       0.0002      0
hold      LVT      0      0         0.0000      0          0.0000      0          0.0000      0          0.0000      0
hold      SLVT     0      0         0.0000      0          0.0000      0          0.0000      0          0.0000      0
register  RVT      6209   6209      0.0018      6209       0.0018      6192       0.0018      5920       0.0017      0
register  LVT      22     22        0.0001      22         0.0001      13         0.0001      3          0.0000      0
register  SLVT     1      1         0.0000      1          0.0000      0          0.0000      0          0.0000      0
========  =======  =====  ========  ==========  =========  ==========  =========  ==========  =========  ==========  =============

Top
---

Chains by endpoint class
~~~~~~~~~~~~~~~~~~~~~~~~

=======  ======  =====  =========  ==============
class    chains  cells  endpoints  through a gate
=======  ======  =====  =========  ==============
scan-in  4689    4886   4779       89
data     607     1416   785        267
macro    678     1121   867        308
port     583     3645   583        220
logic    4       8      4          4
all      6561    11076  7018       888
=======  ======  =====  =========  ==============

195 chains reach endpoints of more than one class, each counted once, as macro, port, scan-in, data
or logic in that order.

Chains that a mode and corner needs (slack without the chain < 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ======  =====  =====  =====  =====  ========  ========  ===  ====  =============
class    chains  r1_SS  r1_FF  r2_SS  r2_FF  shift_SS  shift_FF  any  none  cells of none
=======  ======  =====  =====  =====  =====  ========  ========  ===  ====  =============
scan-in  4689    1      28     1      28     2         29        29   4660  4795
data     607     22     22     23     23     22        49        52   555   1150
macro    678     4      76     4      76     3         72        76   602   862
port     583     35     37     35     37     406       40        412  171   559
logic    4       0      1      0      1      0         0         1    3     6
all      6561    62     164    63     165    433       190       570  5991  7372
=======  ======  =====  =====  =====  =====  ========  ========  ===  ====  =============

Slack without the chain, worst mode and corner (ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =====  ==========  ========  ======  =======  ========  =====  =======
class    < -20  -20 .. -10  -10 .. 0  0 .. 8  8 .. 16  16 .. 30  >= 30  untimed
=======  =====  ==========  ========  ======  =======  ========  =====  =======
scan-in  1      5           23        31      375      4234      20     0
data     24     0           28        16      12       125       402    0
macro    9      9           58        95      122      206       179    0
port     350    39          23        11      5        3         152    0
logic    0      0           1         2       1        0         0      0
=======  =====  ==========  ========  ======  =======  ========  =====  =======

Present hold slack at the endpoints, worst mode and corner (ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =====  ==========  ========  ======  =======  ========  =====  =======
class    < -20  -20 .. -10  -10 .. 0  0 .. 8  8 .. 16  16 .. 30  >= 30  untimed
=======  =====  ==========  ========  ======  =======  ========  =====  =======
scan-in  0      0           0         0       0        12        4677   0
data     0      0           0         0       0        0         607    0
macro    0      0           0         0       0        36        642    0
port     0      0           0         0       0        1         582    0
logic    0      0           0         0       0        1         3      0
=======  =====  ==========  ========  ======  =======  ========  =====  =======

Scan hops in shift at FF by clock skew, capture less launch (ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ====  ===============  ==========  =====================  =============  ======================  ==================
skew        hops  with hold cells  hold cells  mean chain delay (ps)  needing delay  mean delay needed (ps)  median length (um)
==========  ====  ===============  ==========  =====================  =============  ======================  ==================
< -20       1     0                0           -                      0              -                       113.3
-20 .. -10  15    7                8           20.3                   0              -                       11.6
-10 .. 0    3327  2339             2402        16.5                   1              5.3                     1.4
0 .. 10     3370  2460             2608        17.0                   15             7.6                     1.2
10 .. 20    11    9                24          44.6                   6              6.4                     13.3
20 .. 40    1     0                0           -                      0              -                       164.6
>= 40       0     0                0           -                      0              -                       -
==========  ====  ===============  ==========  =====================  =============  ======================  ==================

A hop needs delay where its slack without its hold cells, in shift at FF, is below zero; the delay
needed is that shortfall.

6729 scan flops. 6725 hops start at a register, 3364 of them with the capture clocked later. 4815
hops have hold cells (5042 cells), 2456 of them with the capture clocked later. 1910 hops have no
hold cell, with a worst present hold slack of 25.4 ps. Other launches: 4 from port. 198 hops also
pass other buffers.

Hops with hold cells: skew median 0.0 ps (range -12.5 to 16.5), length median 1.2 um (range 0.3 to
123.4). Hops without: skew median -0.0 ps, length median 1.6 um.

Power at r1, TT, workload activity (mW)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================================  =======  =======  ========  =========  =======  ========
group                                        cells    dynamic  internal  switching  leakage  total
===========================================  =======  =======  ========  =========  =======  ========
clock                                        479      4.2095   1.3247    2.8848     0.0014   4.2110
register                                     6730     8.7030   8.5442    0.1588     0.0079   8.7109
logic                                        24576    1.4467   0.4050    1.0417     0.0305   1.4772
hold                                         11076    0.2507   0.1729    0.0778     0.0014   0.2521
macro                                        17       25.7958  25.6987   0.0971     1.1601   26.9559
physical                                     1428124  0.0000   0.0000    0.0000     0.0000   0.0000
fakeram7_256x256 from the limits, 8 x 5.000           40.0000                                40.0000
fakeram7_64x256 from the limits, 1 x 4.000            4.0000                                 4.0000
lsched_port from its sign-off, 8 x 8.6604             69.2834                                69.2834
total                                        1471002           36.1455   4.2602     1.2014   154.8905
===========================================  =======  =======  ========  =========  =======  ========

The total matches sign-off's power_mw of 154.8905 mW. Sign-off's own groups: clock_power_mw 4.2108,
sequential_power_mw 8.7109, combinational_power_mw 1.7295, macro_power_mw 140.2393 mW.

Cells and area by threshold flavour
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========  =========  ============  =========  ============  ==========  =============
group     RVT cells  RVT area um2  LVT cells  LVT area um2  SLVT cells  SLVT area um2
========  =========  ============  =========  ============  ==========  =============
register  6244       2291.13       330        123.78        156         59.69
clock     150        18.11         321        69.66         8           1.98
hold      11074      882.94        0          0.00          2           0.20
logic     19978      1961.14       2272       259.26        2326        245.41
all       37446      5153.32       2923       452.71        2492        307.29
========  =========  ============  =========  ============  ==========  =============

Leakage by threshold flavour at TT (mW)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========  ======  ======  ======
group     RVT     LVT     SLVT
========  ======  ======  ======
register  0.0017  0.0010  0.0052
clock     0.0000  0.0011  0.0003
hold      0.0014  0.0000  0.0000
logic     0.0020  0.0020  0.0266
all       0.0051  0.0041  0.0321
========  ======  ======  ======

Cells by setup slack at SS, worse of r1 and r2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========  =======  =====  ========  ==========  =========  ==========  =========  ==========  =========  ==========  =============
group     flavour  cells  >= 50 ps  leakage mW  >= 100 ps  leakage mW  >= 200 ps  leakage mW  >= 300 ps  leakage mW  no setup path
========  =======  =====  ========  ==========  =========  ==========  =========  ==========  =========  ==========  =============
logic     RVT      19978  19811     0.0020      19440      0.0019      17934      0.0018      13627      0.0014      656
logic     LVT      2272   2200      0.0019      1784       0.0015      965        0.0007      469        0.0002      274
logic     SLVT     2326   2245      0.0258      2019       0.0239      1431       0.0187      740        0.0115      28
hold      RVT      11074  10889     0.0013      10648      0.0013      10634      0.0013      10532      0.0013      216
hold      LVT      0      0         0.0000      0          0.0000      0          0.0000      0          0.0000      0
hold      SLVT     2      2         0.0000      2          0.0000      2          0.0000      2          0.0000      0
register  RVT      6244   6221      0.0017      6120       0.0017      5996       0.0017      5723       0.0016      0
register  LVT      330    330       0.0010      295        0.0009      158        0.0005      91         0.0003      0
register  SLVT     156    149       0.0050      129        0.0044      81         0.0027      23         0.0007      0
========  =======  =====  ========  ==========  =========  ==========  =========  ==========  =========  ==========  =============

Not done
--------

No chain was removed and no layout timed without one, so every slack without a chain is the
estimate above. The skew was read at FF in shift only. The power of the partitions is sign-off's
total for each, so the top's figures do not split it by group.

The top's shift session at FF ran before a line that silences the timer's warning about clocks
without a common period was added to ``scripts/hold_census.tcl``, and was not run again.
