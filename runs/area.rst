Area inventory of release 1.2 (run 30)
======================================

Release 1.2 places 88,127 cells of 1,327,353 um² (sign-off's ``placed_cells`` and ``cell_area_um2`` on run 30).
Synthesis gave 61,167 of them, the flip-flops and the logic. The rest were added by the flow on the way to the
routed chip: tie cells, lockup latches, the clock tree, repair buffers, hold cells and antenna diodes. This
record counts them by the step that added them, on run 30's own databases, before any of them is taken out.

``make area-inventory AREA_RUN="run 30"`` (scripts/area_inventory.tcl, scripts/area_inventory.py) wrote every
table below on a copy of run 30's build tree (``AREA_BUILD`` names it). The Tcl script reads the 13 stage
databases in flow order (``floorplan.odb`` to ``eco.odb``) and the final database, which it times in the
functional mode at the slow corner on sign-off's extraction. The Python script gives each cell of the final
database the first stage that holds it, and reads the synthesized netlist, the stage logs and sign-off's
per-instance power of the workload. It fails unless the final database is the one that sign-off judged
(its checksum in ``report.json``), every counted cell has a known step, and the cells add up to sign-off's
count and area. Run 30 reconciles exactly::

   run 30: 88127 cells of 1327353.35 um2, 82.61 mW; sign-off 88127 cells of 1327353.35 um2
   area_inventory: PASS
   func slow setup worst slack 0.186 ns            (tables.log; sign-off: 0.186143 ns)

Sign-off counts row cells with a signal pin, so fill cells (167,735) are out and tie cells and diodes are in.
IHP needs no tap cells, and the layout has none. The power column is the cells' own power on the workload at
the typical corner, from ``power/instances.tsv``, the table that ``make power-breakdown`` reads. Its counted
cells take 62.02 mW and the macros and pads the other 20.58 mW of 82.61. A cell toggles when one of its
outputs has a non-zero transition rate in the workload's activity, which runs in the functional mode.

How the names are read
----------------------

The flow's own cells carry the names its scripts give them (``u_scan_lockup_*``, ``u_clk_trunk_*``,
``clk_delay_*``, ``antenna_input_*``, ``scan_in_split_*``). The resizer names an inserted cell after its
reason, and the stage that first holds the cell says which command inserted it:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Name
     - Step
   * - ``place*``
     - ``repair_design`` inside timing-driven global placement, whose changes are kept (``GPL-0101 ... keep
       resizer changes at: 1``). One name covers every cause: the first iteration found 575 slew, 1,214
       fanout, 9 capacitance and 13 long-wire violations and inserted 8,025 buffers.
   * - ``fanout*``, ``wire*``, ``load_slew*``, ``max_cap*``
     - ``repair_design`` for fanout, a long wire (a repeater along one wire for its length, slew or
       capacitance), slew at a load and capacitance. In place.tcl both ``repair_design`` calls use these
       names; the second inserted one buffer. In cts.tcl one ``wire*`` comes from the tree builder's
       ``-repair_clock_nets``.
   * - ``rebuffer*``, ``split*``, ``clone*``
     - Setup repair. Placement's ``rebuffer*`` cells are removed by place.tcl, and no ``split*`` or
       ``clone*`` cell remains.
   * - ``hold*``
     - Hold repair. In post_cts.tcl and grt.tcl it runs in the functional mode with ``scan_en`` free, so it
       repairs scan paths too. A hold cell counts as a scan-path cell when every load that it reaches
       through buffers is a scan input or a lockup latch's ``D``.
   * - ``ANTENNA_*``
     - ``repair_antennas`` of detailed routing. These diodes record no gate.

Two counts differ from the logs. ``cts.log`` reports ``Inserted 1122 hold buffers`` and ``cts.odb`` holds
1,512 new ``hold*`` cells, and we take the database's figure. The diode counts by pass come from the log lines
of flow/antenna_diodes.tcl (7,718, 28 and 13), whose sum the script holds to the 7,759 ``antenna_input_*``
cells of the database.

Inventory
---------

Cells by the step that added them, in flow order (run 30, ``make area-inventory``):

===================================================  =====  ========  ==============  ========  ==============
group                                                cells  area um2  % of cell area  power mW  cells toggling
===================================================  =====  ========  ==============  ========  ==============
synthesis: flip-flops                                9280   589,362   44.40           29.24     5255
synthesis: logic                                     51887  471,760   35.54           3.51      32661
floorplan: tie cells                                 3499   25,394    1.91            0.00      0
placement: repair_design in timing-driven placement  7943   63,744    4.80            3.68      6016
scan: lockup latches                                 603    17,505    1.32            1.41      354
placement: repair_design: fanout                     1757   12,782    0.96            0.05      71
scan: lockup latch tie cells                         603    4,376     0.33            0.00      0
placement: repair_design: long wire                  71     1,294     0.10            0.07      28
placement: repair_design: slew                       44     591       0.04            0.01      33
placement: repair_design: capacitance                5      118       0.01            0.00      4
clock tree: upper levels                             766    34,746    2.62            11.95     723
clock tree: leaf buffers                             1473   21,381    1.61            9.46      1370
clock tree: isolated loads                           220    5,189     0.39            1.06      217
clock tree: root splits                              34     1,542     0.12            0.21      30
clock tree: balance delay                            74     1,136     0.09            0.45      74
clock tree: trunk                                    6      272       0.02            0.20      6
clock tree: test clock branches                      5      227       0.02            0.16      5
clock tree: test clock delay                         4      58        0.00            0.02      4
clock tree: long wire repair                         1      45        0.00            0.04      1
post-CTS repair: hold repair, functional paths       971    15,863    1.20            0.16      577
post-CTS repair: hold repair, scan paths             541    8,834     0.67            0.05      331
post-CTS repair: repair_design: slew                 97     1,363     0.10            0.01      9
post-CTS repair: repair_design: long wire            40     689       0.05            0.02      21
post-CTS repair: setup repair                        16     176       0.01            0.01      11
antenna diodes after repair_design                   7718   42,011    3.16            0.00      0
global route: repair_design: long wire               95     1,960     0.15            0.11      61
global route: setup repair                           112    1,205     0.09            0.03      68
global route: hold repair, functional paths          47     767       0.06            0.01      29
global route: hold repair, scan paths                46     751       0.06            0.02      38
global route: repair_design: slew                    11     169       0.01            0.01      10
antenna diodes after timing repair                   28     152       0.01            0.00      0
global route: repair_design: capacitance             3      62        0.00            0.00      2
shift hold: hold repair, functional paths            90     1,470     0.11            0.06      78
shift hold: hold repair, scan paths                  13     212       0.02            0.00      9
antenna diodes after shift hold repair               13     71        0.01            0.00      0
shift hold: scan input splits                        8      58        0.00            0.00      8
detailed route: repair_antennas diodes               3      16        0.00            0.00      0
===================================================  =====  ========  ==============  ========  ==============

The same cells by cause (run 30, ``make area-inventory``):

=====================================================  =====  =========  ==============  ========  ==============
group                                                  cells  area um2   % of cell area  power mW  cells toggling
=====================================================  =====  =========  ==============  ========  ==============
synthesis: flip-flops                                  9280   589,362    44.40           29.24     5255
synthesis: logic                                       51887  471,760    35.54           3.51      32661
repair_design (slew, capacitance, fanout, long wires)  10066  82,771     6.24            3.97      6255
clock tree                                             2583   64,596     4.87            23.55     2430
antenna diodes                                         7762   42,250     3.18            0.00      0
floorplan: tie cells                                   3499   25,394     1.91            0.00      0
hold repair, functional paths                          1108   18,100     1.36            0.23      684
scan: lockup latches                                   603    17,505     1.32            1.41      354
hold repair, scan paths                                608    9,856      0.74            0.08      386
scan: lockup latch tie cells                           603    4,376      0.33            0.00      0
setup repair                                           128    1,381      0.10            0.04      79
total                                                  88127  1,327,353  100.00          62.02
=====================================================  =====  =========  ==============  ========  ==============

A few lines from the stage logs of run 30::

   floorplan.log   [INFO RSZ-0026] Removed 67584 buffers.
   place.log       [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   place.log       [INFO RSZ-0038] Inserted 8025 buffers in 1583 nets.
   place.log       Scan chains: lengths 1160 1160 1160 1160 1160 1160 1160 1160, 603 lockup latches, ...
   cts.log         [INFO RSZ-0046] Found 1528 endpoints with hold violations.
   cts.log         [INFO RSZ-0032] Inserted 1122 hold buffers.
   grt.log         Antenna diodes after repair_design: 7718 at a ratio above 150 (by round: 7470 242 6)
   shift_hold.log  [INFO RSZ-0032] Inserted 103 hold buffers.

Synthesis leaves no buffer: floorplan.tcl removes all 67,584 of the mapper's buffers, and the resizer puts back
what the layout needs. The flip-flops' area includes 134,701 um² that the scan stage adds by swapping each
flop for its scan twin (14.5 um² a flop, table of resized cells below). floorplan.tcl's
``repair_tie_fanout -separation 5`` gives every tied pin a tie cell of its own: 3,483 ``sg13g2_tiehi`` and 16
``sg13g2_tielo``, 25,394 um². 3,386 of them hold the ``RESET_B`` of a flop without a reset.

Of the 10,066 ``repair_design`` buffers, 7,943 come from timing-driven placement. By the driver of the net
they buffer (run 30, ``make area-inventory``):

===============  ===========  =====  ========  ========  ==============
stage            driver       cells  area um2  power mW  cells toggling
===============  ===========  =====  ========  ========  ==============
placement        logic        6316   51,094    2.74      4955
placement        flip-flops   1828   15,183    1.07      1196
placement        scan_en pad  1671   12,180    0.00      0
post-CTS repair  flip-flops   103    1,618     0.03      7
global route     logic        67     1,344     0.09      60
global route     flip-flops   41     822       0.03      13
post-CTS repair  logic        34     434       0.01      23
placement        other pads   5      73        0.00      1
global route     scan_en pad  1      24        0.00      0
===============  ===========  =====  ========  ========  ==============

The 1,672 buffers on ``scan_en`` carry the scan enable to 9,280 scan flops and never toggle in functional
operation.

Hold cells by the path they sit on (run 30, ``make area-inventory``):

===============  =============================  =====  ========  ========  ==============
stage            path                           cells  area um2  power mW  cells toggling
===============  =============================  =====  ========  ========  ==============
global route     functional, from a cell        47     767       0.010     29
global route     scan, flop to flop             44     719       0.020     36
global route     scan, flop to lockup latch     2      33        0.001     2
post-CTS repair  functional, from a cell        933    15,243    0.134     539
post-CTS repair  functional, from an input pad  38     621       0.024     38
post-CTS repair  scan, flop to flop             199    3,250     0.030     135
post-CTS repair  scan, flop to lockup latch     342    5,585     0.023     196
shift hold       functional, from a cell        62     1,012     0.018     51
shift hold       functional, from an input pad  28     457       0.043     27
shift hold       scan, flop to flop             11     180       0.002     8
shift hold       scan, flop to lockup latch     1      16        0.000     0
shift hold       scan, from a scan input pad    1      16        0.001     1
===============  =============================  =====  ========  ========  ==============

Diodes by the pin that they were placed for (run 30, ``make area-inventory``):

======================================  =========  ===========  ================  ========
diodes                                  SRAM pins  cell inputs  no recorded gate  area um2
======================================  =========  ===========  ================  ========
antenna diodes after shift hold repair  0          13           0                 71
antenna diodes after timing repair      3          25           0                 152
antenna diodes after repair_design      586        7132         0                 42,011
detailed route: repair_antennas diodes  0          0            3                 16
======================================  =========  ===========  ================  ========

Cells resized between stages, among the cells of both (run 30, ``make area-inventory``):

===========================  ===============  =============  ==============  ===============
stages                       script           cells resized  of them larger  area change um2
===========================  ===============  =============  ==============  ===============
synthesis to floorplan       floorplan.tcl    0              0               +0
floorplan to scan            scan.tcl         9280           9280            +134,701
scan to pdn                  pdn.tcl          0              0               +0
pdn to place                 place.tcl        63             63              +290
place to cts_tree            cts.tcl          0              0               +0
cts_tree to cts              post_cts.tcl     15             15              +58
cts to grt                   grt.tcl          168            168             +552
grt to grt_clock             clock_route.tcl  0              0               +0
grt_clock to grt_clock_pads  clock_pads.tcl   0              0               +0
grt_clock_pads to grt_shift  shift_hold.tcl   0              0               +0
grt_shift to route           drt.tcl          0              0               +0
route to eco_shift           eco.tcl shift    0              0               +0
eco_shift to eco             eco.tcl func     8              8               +29
eco to final                 final.tcl        0              0               +0
===========================  ===============  =============  ==============  ===============

The ECO stage resized 8 drivers for capacitance and slew (``eco_func.txt``) and added no cell.

Sizing of the logic
-------------------

The last table of the inventory takes every cell above the smallest drive of its function (``sg13g2_nand2_2``
against ``sg13g2_nand2_1``) and gives the area that the smallest drive would save, by the worst setup slack
through the cell in the functional mode at the slow corner on sign-off's extraction. Clock tree cells, ties,
latches and diodes are left out. It is an estimate of what downsizing could recover at most, not a result: a
smaller drive slows the cell and its driver's load changes. Cells on scan paths alone have no timed path in
the functional mode (run 30, ``make area-inventory``):

=====================================================  =============================================  =====  ======================
group                                                  worst setup slack through the cell, func slow  cells  area over smallest um2
=====================================================  =============================================  =====  ======================
hold repair, functional paths                          slack above 1 ns                               1      16
repair_design (slew, capacitance, fanout, long wires)  no timed path                                  14     138
repair_design (slew, capacitance, fanout, long wires)  slack above 1 ns                               1117   7,261
repair_design (slew, capacitance, fanout, long wires)  slack 0.3 to 1 ns                              378    2,277
repair_design (slew, capacitance, fanout, long wires)  slack below 0.3 ns                             6      40
setup repair                                           slack above 1 ns                               15     160
setup repair                                           slack 0.3 to 1 ns                              29     292
synthesis: flip-flops                                  slack above 1 ns                               12     22
synthesis: flip-flops                                  slack 0.3 to 1 ns                              13     24
synthesis: logic                                       no timed path                                  1      2
synthesis: logic                                       slack above 1 ns                               2199   7,488
synthesis: logic                                       slack 0.3 to 1 ns                              1625   6,176
synthesis: logic                                       slack below 0.3 ns                             11     44
total                                                                                                 5421   23,939
=====================================================  =============================================  =====  ======================

Power and functional operation
------------------------------

Every group of added cells toggles in functional operation except the ties and the diodes, although the
repair buffers on ``scan_en`` never do. The 603 lockup
latches take 1.41 mW. Their ``GATE_N`` pins hang on the launching flop's clock net, so 354 of them follow the
functional data on their flop's ``Q``. The hold cells on scan paths are driven by a flop's ``Q`` (or a lockup
latch's), and 386 of the 608 toggle with the functional data although only the shift needs them. The scan
enable's 1,672 buffers, the 4,102 tie cells and the 7,762 diodes never toggle. A diode's pin adds 0.046 mW to
its driver's switching power in all (runs/power-run30.rst).

``make power-breakdown`` gives 10.55 mW to the cells of no unit (runs/power-run30.rst). That row takes every
instance whose name does not begin with a unit's instance, and it holds 3.43 mW of synthesized logic, whose
Yosys names carry no unit, and 1.40 mW of the clock tree shared out to the 603 lockup latches as registers.
The cells that the flow adds outside the clock tree take 5.72 mW of their own: 3.97 mW of ``repair_design``
buffers, 1.41 mW of lockup latches, 0.31 mW of hold cells and 0.04 mW of setup repair buffers.

What each recovery can gain
---------------------------

Release 1.3 aims at 1.29 mm², 37,353 um² under run 30. Each figure below is derived from the tables above
(run 30, ``make area-inventory``) and is an estimate until a build measures it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 44

   * - Recovery
     - Area um²
     - Power mW
     - Basis
   * - Diodes from the routed layout
     - up to 41,700
     - 0.05
     - The 7,762 diodes take 42,250 um² (5.44 um² each). Release 1.0's routed layout without them had ten
       gates over the strict limit, so we count on at most 100 diodes staying.
   * - Chains ordered by clock branch (603 to 72 lockup latches)
     - about 24,000
     - about 1.26
     - 531 latches (29.0 um² each) and their ties (7.3 um²) are 19,268 um². 345 hold cells (5,634 um²) sit
       between a flop and its lockup latch, 0.57 a latch hop, against 254 on the 8,669 plain hops (0.029 a
       hop). 88% of them go with the latches (4,961 um²), less about 16 cells for the new plain hops.
   * - Downsizing cells with over 1 ns of setup slack
     - at most 14,947
     - not estimated
     - 3,344 cells above the smallest drive of their function. The 0.3 to 1 ns band adds at most 8,769 um².
   * - Hold cells and repair buffers
     - not estimated
     - 0.31 and 3.97
     - 1,716 hold cells take 27,956 um² and 10,066 repair buffers 82,771 um². Their need depends on the
       repair margins (0.15 ns of hold at post-CTS and global routing) and on the loads, and is not read here.

The diodes alone nearly reach the area target, and together with the branch-ordered chains they would bring
the cell area to about 1.261 mm².

What was not measured
---------------------

* No cell was removed or resized; every gain above is an estimate from run 30's tables.
* Which of the 1,716 hold cells the signed-off timing still needs: the inventory reads setup slack only, and
  a hold cell's need shows only when it is taken out and the chip is timed again.
* Which buffers served loads that the diodes added: global routing's ``repair_design`` runs before the
  diodes, but setup repair, after them, gives its 112 ``rebuffer*`` cells no reason in their names.
* The 90 hold cells that the shift hold stage put on functional paths (their loads include pins other than
  scan inputs) were not traced to the shift-mode endpoints that they repaired.
* Sharing tie cells between nearby loads, which could take back part of the 25,394 um² of ties.
* The clock-pin load that the lockup latches put on the tree, and the power of a chip without them.
* ``make area-inventory-cases`` ran (each case failed as it must); the inventory ran on run 30 alone.

Run 33, the first full trial of release 1.3
-------------------------------------------

Run 33 is main's flow with the chains ordered by clock branch (``doc/scan.rst``) and the antenna diodes taken
mostly from the routed wires (``runs/antenna.rst``), run through ``make signoff SIGNOFF_ARGS=--record``. It
signed off on every check but one: sign-off's electrical check found one pin over its capacitance limit, at
the slow corner in each mode::

   FAIL  electrical   25 of 28 items passed, 129 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place29694/X 310 fF (at most 300)
   SIGNOFF FAIL chenille (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record

The net of that ``sg13g2_buf_1`` had 0.264 pF of wire in the ECO's extraction before its changes and 0.305 pF
after them, so the ECO's routing of the nets around its changed cells lengthened it past the 3% margin at
which the ECO sizes a driver up. A second sizing pass on the ECO's own extraction, as a further step of
``flow/eco.tcl`` run by hand on a copy of run 33's database, sized the driver to ``sg13g2_buf_2`` and then
stopped at ``DRT-0626 Guide loading failed`` in the routing of the changed nets, both with the driver's nets
kept and with their wires taken up. The step is not in the flow, and the next section gives the cause of
the failure and the change that replaced the step.

``make area-inventory AREA_RUN="run 33"`` reconciles with sign-off (81,924 cells of 1,272,880 um²). By cause,
against run 30:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Group
     - Run 30 cells
     - Run 33 cells
     - Run 30 um²
     - Run 33 um²
     - Run 30 mW
     - Run 33 mW
   * - Antenna diodes
     - 7,762
     - 3,090
     - 42,250
     - 16,819
     - 0.00
     - 0.00
   * - Lockup latches and their ties
     - 1,206
     - 102
     - 21,881
     - 1,851
     - 1.41
     - 0.11
   * - Hold cells, scan paths
     - 608
     - 313
     - 9,856
     - 5,039
     - 0.08
     - 0.05
   * - Hold cells, functional paths
     - 1,108
     - 1,100
     - 18,100
     - 17,953
     - 0.23
     - 0.22
   * - Clock tree
     - 2,583
     - 2,430
     - 64,596
     - 60,057
     - 23.55
     - 21.84
   * - repair_design buffers
     - 10,066
     - 10,097
     - 82,771
     - 83,413
     - 3.97
     - 4.04
   * - Setup repair
     - 128
     - 126
     - 1,381
     - 1,270
     - 0.04
     - 0.04
   * - Synthesis and tie cells
     - 64,666
     - 64,666
     - 1,086,516
     - 1,086,477
     - 32.75
     - 32.75
   * - Total
     - 88,127
     - 81,924
     - 1,327,353
     - 1,272,880
     - 62.02
     - 59.04

The diodes fall from 7,762 to 3,090: 3,037 from the pre-route query at 300 (331 of them at SRAM inputs), 44
from the strict reading of the routed wires (4 at SRAM inputs), and 9 from OpenROAD's own repair. The branch
order leaves 51 lockup latches, and the hold repair after the clock tree puts 263 cells on scan paths against
541 (34 before a lockup latch against 342). The clock tree has 153 fewer cells, with 552 fewer latch clock pins
on it. Macros and pads take 20.59 mW, as before.

.. list-table:: Sign-off figures, run 30 against run 33
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 30 (release 1.2)
     - Run 33
   * - Cell area (``cell_area_um2``)
     - 1.327 mm²
     - 1.273 mm² (target 1.29)
   * - Power on the workload (``power_mw``)
     - 82.61 mW
     - 79.63 mW
   * - Setup, slow corner
     - +0.186 ns
     - +0.144 ns
   * - Hold, every mode and corner
     - +0.070 ns
     - +0.033 ns
   * - Register skew, slow corner, func and bist / shift
     - 0.410 / 0.458 ns
     - 0.502 / 0.502 ns (aim 0.63)
   * - Insertion, slow / typical / fast, func
     - 2.609 / 1.684 / 1.167 ns
     - 2.598 / 1.679 / 1.155 ns
   * - ``pix_clk`` and ``spi_sclk`` insertion, slow
     - 1.935 and 1.072 ns
     - 1.810 and 1.072 ns
   * - Static IR drop
     - 0.54% (6.48 mV)
     - 0.53% (6.31 mV)
   * - Highest strict antenna ratio
     - 198.9
     - 168.8 (``make antenna-margin``)
   * - Lockup latches
     - 603
     - 51
   * - Timed and excepted endpoints
     - 91,768 and 14,776
     - 90,017 and 14,426

Setup fell by 0.042 ns, hold by 0.037 ns and the register skew rose by 0.092 ns at the slow corner. The
causes, read from the reports of runs 30 and 33, are in the section on run 34 below. The timed endpoints fell
by 1,751 and the excepted ones by 350, and which endpoints went was not read.

Not run on run 33: ``make drc-extra``, ``make scan-flush-sdf`` at either corner, and the power breakdown by
unit (``make power-breakdown``). The scan flush without delays (``make scan-flush``), the BIST sequence on the
final netlist, the four-state check, the hand-off views' checks and every own check passed inside ``make
signoff``.

Run 34, the capacitance margin of the ECO
-----------------------------------------

Run 34 takes run 33's routed database through the ECO again with one change, and then through ``make signoff
SIGNOFF_ARGS=--record`` with the hand-off views named for run 35. Every stage before the ECO has the same inputs
as run 33's and was not run again.

Why place29694 went over its limit. Its net, ``net29693``, kept its wire through the ECO, as the ECO's routing
report says of every kept net (``route: 0 other kept nets changed``). In the ECO's own extraction of the net,
before and after its changes, the wire is the same and one coupling capacitor is new: 0.0411 pF to a net that
the ECO routed beside it, against the net's 0.2359 pF before (both at the extraction's unit, which the slow corner
scales by 1.12). Coupling that a changed net brings to a kept neighbour is thus a cause of its own, besides a
net that is routed again or moves.

Why the second sizing pass failed. A test on run 33's ECO database read the guides in a fresh OpenROAD session.
60 nets held 897 guides, both before and after ``global_route -start_incremental``, a resize of place29694 to
``sg13g2_buf_2`` and ``global_route -end_incremental``, and ``net29693`` was left with neither guides nor wire.
``estimate_parasitics -global_routing`` stops there with ``EST-0005 Run global_route before estimating
parasitics for global routing``. The ECO's routing takes the guides off every net that it keeps, so that the
detailed router leaves them alone. The database that it writes then holds guides for the nets that it routed
alone, and a later session's incremental global router has no routes to start from and routes nothing. The
stage after the ECO, ``flow/antenna.tcl``, reads the same database in the same way. It placed no diode in runs
33 and 34, so its routing has not run on these layouts; in run 32, where it placed 25, that routing left two
Metal2 shorts and unrouted nets.

The change. ``flow/eco.tcl`` sizes up every driver within 15% of its capacitance limit, in place of 3%, by the
net's largest total over the corners and edges on the routed extraction. This covers the 15.5% that net29693
took, and it runs in the ECO's own session, before its routing. On run 34 it found 17 drivers: 14
``sg13g2_buf_1`` long-wire buffers, an inverter, an ``sg13g2_a21o_1`` and a scan flop, each sized to the next
drive. With the five drivers sized for slew as in run 33, the ECO resized 22 cells and changed 30 in all
(``eco_func.txt``). The ECO then routed 76 nets
again, against 42 in run 33, with no violation. Of the 36 kept nets free to move over changed cells 4 moved, and
no other kept net changed. On the ECO's extraction after routing, no core pin is over its limit. The nearest is
place29344 (``sg13g2_buf_1``), whose wire alone takes 87% of its 0.3 pF in the ECO's slow extraction (read by
a one-off script that the project does not keep). The stage after the ECO placed no diode (``antenna_eco.txt``: 271 gates over
100, highest 168.3 by the estimate).

Sign-off of run 34::

   PASS  electrical   28 of 28 items passed, 134 s
   SIGNOFF PASS chenille: 30 passed; not applicable: frozen, levels, faults, record

and ``make own-checks`` passed, as did the scan flush, the BIST sequence on the final netlist, the four-state
check and the hand-off views' checks inside ``make signoff``. ``runs/signoff.csv`` holds its figures: cell area
1,272,905 um² (81,924 cells; 25 um² over run 33, from the drivers sized up), 79.64 mW on the workload, setup +0.122 ns, hold
+0.044 ns, IR drop 0.53% (6.31 mV). ``make antenna-margin`` on its GDS passed with a highest ratio of 168.8 and
557 gate shapes over 100 (27 min), and ``make antenna-strict`` ran on the same GDS.

The causes of the figures that moved against run 30, read from the sign-off reports of runs 30, 33 and 34
(``timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt``) and from the clock-tree check's sink lists
(``make check-clock-tree``):

* Setup, +0.186 ns in run 30, +0.144 ns in run 33 and +0.122 ns in run 34. The worst path is new: from
  ``u_core.u_accum.u_control.record_forward_body[2]_reg`` to ``u_core.u_accum.u_record_path.forward_data[171]_reg``.
  Right after the launching flop it carries ``hold35750`` (``sg13g2_dlygate4sd3_1``, 0.639 ns at the slow
  corner), which the shift hold stage put on a functional path (``make area-inventory``, group "shift hold:
  hold repair, functional paths"), and further on ``_129313_`` (``sg13g2_o21ai_1``) drives 87 to 89 fF at a
  slew of 1.3 ns (1.14 to 1.16 ns of delay). The ECO's trim found the path 0.189 ns short of its 0.15 ns
  margin before any change, and could remove neither of its two delay cells within the hold budget
  (``eco_trim.txt``, ``eco_shift.txt``); the ECO's sizing brought it from -0.039 ns on the routed extraction to
  +0.144 ns in run 33. In run 34 the o21ai's load grew by 1.9 fF with the new routing around the sized drivers
  (+0.022 ns of delay), to +0.122 ns. In run 30 the worst path was an SRAM read at +0.186 ns, which is +0.180
  ns in runs 33 and 34. The hold path through ``hold35750`` ends at ``u_core.u_accum.u_acc2.u_macro/A_DIN[1]``:
  on run 35's sign-off extraction at the fast corner it has +0.431 ns of hold slack in both the shift and the
  functional mode, 0.247 ns of it from the delay cell (read with OpenSTA under sign-off's effective SDC of each
  mode, by a one-off script). Why the shift hold stage, on global-route estimates with its 0.15 ns margin, read
  that SRAM input as short when the functional repairs before it did not was not read.
* Hold, +0.070 ns in run 30, +0.033 ns in run 33, +0.044 ns in run 34, at the fast corner in every mode, at an
  SRAM input (``u_acc1`` in run 33, ``u_acc0`` in run 34). After routing, the worst hold slack on the ECO's
  extraction was +0.004 ns in runs 33 and 34, under the ECO's margin of 0.03 ns, so its hold repair added four
  delay cells and the figure ends near that margin. Run 30 came out of routing above the margin, and its ECO
  repaired no hold.
* Register skew at the slow corner, 0.410 ns in run 30 and 0.502 ns in runs 33 and 34 (func and bist; shift
  0.458 and 0.502). The latest registers arrive as before (2.609 and 2.598 ns); the earliest arrive 0.10 ns
  sooner (2.199 and 2.096 ns), and the whole accumulator and fitter moved with them. Those registers hang on
  the free tree, which the tree's balance step (``flow/cts.tcl``) delays with a ``sg13g2_buf_16`` between the
  tap and its root while its median latency lies more than 0.1 ns under the latest group's. In run 30 the
  target was 2.282 ns and the median reached 2.039, 2.166 and 2.219 ns over the rounds: two buffers. In run 33
  the target was 2.245 ns and the median 2.036 and then 2.157 ns, 0.088 ns under the target, within the 0.1 ns
  band: one buffer (``cts_tree.log``). One buffer step is about 0.12 ns, a little more than the band, so
  which side of the band the free tree ends on depends on the placement.
* ``pix_clk`` insertion at the slow corner, 1.935 ns in run 30, 1.810 ns in run 33 and 1.814 ns in run 34
  (typical 1.254, 1.163 and 1.165 ns), by the clock-tree check. The tree has 568 sinks against 587, 19 lockup latches fewer. In run 30 the latest sinks were
  ``capture_line_start_reg`` and ``u_scan_lockup_0_4`` at 1.935 ns; in run 33 they are the capture data flops
  at 1.810 ns.
* The clock sinks counted by the clock-tree check fell by 552 in all, the lockup latches taken out (``clk``
  9,232 to 8,708, ``pix_clk`` 587 to 568 and ``spi_sclk`` 75 to 66 in func).

Release 1.3 against release 1.2
-------------------------------

Run 35 is the release run of release 1.3: ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of
commit cdfb81d (``runs/release-1.3.rst``). Its figures below come from its own sign-off output, from ``make
area-inventory AREA_RUN="run 35"`` and ``make power-breakdown POWER_RUN="run 35"`` on its build
(``runs/power-run35.rst``), and from ``make scan-wire`` on its final database. Run 30, the release run of
release 1.2, gives the other column. Run 35's GDS equals run 34's apart from the dates that its writer stamps
(``make gds-same``), every figure of its sign-off report equals run 34's but the RTL simulation's time, and
``make area-inventory`` and ``make power-breakdown`` give the same tables on both.

.. list-table:: Cells, area and power by cause (``make area-inventory``, workload power at the typical corner)
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Group
     - Run 30 cells
     - Run 35 cells
     - Run 30 um²
     - Run 35 um²
     - Run 30 mW
     - Run 35 mW
   * - Antenna diodes
     - 7,762
     - 3,090
     - 42,250
     - 16,819
     - 0.00
     - 0.00
   * - Lockup latches and their ties
     - 1,206
     - 102
     - 21,881
     - 1,851
     - 1.41
     - 0.11
   * - Hold cells, scan paths
     - 608
     - 313
     - 9,856
     - 5,039
     - 0.08
     - 0.05
   * - Hold cells, functional paths
     - 1,108
     - 1,100
     - 18,100
     - 17,953
     - 0.23
     - 0.22
   * - Clock tree
     - 2,583
     - 2,430
     - 64,596
     - 60,057
     - 23.55
     - 21.85
   * - repair_design buffers
     - 10,066
     - 10,097
     - 82,771
     - 83,433
     - 3.97
     - 4.03
   * - Setup repair
     - 128
     - 126
     - 1,381
     - 1,270
     - 0.04
     - 0.04
   * - Synthesis: flip-flops, logic and tie cells
     - 64,666
     - 64,666
     - 1,086,516
     - 1,086,482
     - 32.75
     - 32.75
   * - Total (``cell_area_um2``, ``power_mw`` less macros and pads)
     - 88,127
     - 81,924
     - 1,327,353
     - 1,272,905
     - 62.02
     - 59.05

Macros and pads take 20.59 mW in both, so ``power_mw`` is 82.61 mW in run 30 and 79.64 mW in run 35. Of the
2.97 mW taken out, the clock tree gives 1.70 mW (153 fewer cells, and 552 fewer latch clock pins on it) and
the lockup latches 1.30 mW. By unit (``make power-breakdown``), the cells of no unit fall from 10.55 to 7.96
mW, the accumulator from 14.25 to 13.51 mW (its share of the clock tree, 6.27 to 5.54 mW), and the other units
move by 0.17 mW or less.

The drivers that the ECO sized add 25 um² against run 33. No recovery step of its own was built for hold
cells, repair buffers or cell sizes: the hold cells on scan paths fell from 608 to 313 through the flow's
existing hold repair on the branch-ordered chains, the ``repair_design`` buffers stayed at 10,097 against
10,066, and no cell was downsized. The cells above the smallest drive of their function, an estimate of what
downsizing could take back at most, are 5,421 cells and 23,939 um² over the smallest in run 30 and 5,435 cells
and 24,229 um² in run 35 (``make area-inventory``).

.. list-table:: Antenna diodes by the stage that placed them and the pin they protect
   :header-rows: 1
   :widths: 46 18 18 18

   * - Stage
     - Run 30
     - Run 35
     - Run 35 at SRAM pins / cell inputs
   * - Before global routing, from the coarse estimate (threshold 300 in run 35)
     - 7,718 (586 at SRAM pins)
     - 3,020
     - 331 / 2,689
   * - After timing repair and after the shift hold repair (same estimate)
     - 41 (3 at SRAM pins)
     - 17
     - 0 / 17
   * - Detailed routing, from the routed wires (strict ratio over 170)
     - none
     - 44
     - 4 / 40
   * - OpenROAD's ``repair_antennas``, global route, detailed route and ECO
     - 3
     - 9
     - no gate recorded
   * - Total, and area
     - 7,762, 42,250 um²
     - 3,090, 16,819 um²
     -

.. list-table:: Scan chains (8 chains of 1,160 flops in both, balance 0.00%)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Run 30
     - Run 35
   * - Lockup latches
     - 603
     - 51
   * - Estimated chain wire, placement (``doc/scan.rst``)
     - 270.3 mm
     - 273.2 mm
   * - Routed wire of nets that serve the chains alone (``make scan-wire``)
     - 82.2 mm
     - 18.6 mm
   * - Routed wire of flop outputs that feed a scan input and functional loads
     - 792.0 mm
     - 823.6 mm
   * - Hold cells on scan paths (``make area-inventory``)
     - 608
     - 313
   * - Buffers and delay cells traced on the chains (``make scan-wire``)
     - 734 (691 delay cells)
     - 417 (367 delay cells)

The flop outputs carry 31.6 mm (4.0%) more wire, since a branch-ordered chain takes its next flop farther away,
and the wire that serves the chains alone falls by 63.6 mm with the latches and their delay cells. The two
measures of ``make scan-wire`` count a shared net whole and do not split its wire between its loads.

.. list-table:: Timing, clock tree and supply (sign-off and ``make check-clock-tree``)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 30
     - Run 35
   * - Setup, slow corner, func and bist
     - +0.186 ns (an SRAM read)
     - +0.122 ns (``forward_data[171]_reg``)
   * - Setup, fast corner
     - +2.186 ns
     - +2.452 ns
   * - Setup, shift, slow corner
     - +10.392 ns
     - +10.720 ns
   * - Hold, slow corner
     - +0.288 ns
     - +0.257 ns
   * - Hold, fast corner, every mode
     - +0.070 ns
     - +0.044 ns
   * - Register skew, func and bist: slow / typical / fast
     - 0.410 / 0.267 / 0.184 ns
     - 0.502 / 0.326 / 0.216 ns
   * - Register skew, shift: slow / typical / fast
     - 0.458 / 0.331 / 0.250 ns
     - 0.502 / 0.345 / 0.255 ns
   * - Insertion, func and bist: slow / typical / fast
     - 2.609 / 1.684 / 1.167 ns
     - 2.598 / 1.679 / 1.155 ns
   * - Insertion, shift: slow / typical / fast
     - 2.657 / 1.747 / 1.234 ns
     - 2.598 / 1.697 / 1.194 ns
   * - ``pix_clk`` and ``spi_sclk`` insertion, slow corner
     - 1.935 and 1.072 ns
     - 1.814 and 1.072 ns
   * - Static IR drop
     - 0.54% (6.48 mV)
     - 0.53% (6.31 mV)
   * - Supply current density, worst
     - 58.2% (a Metal1 rail)
     - 50.7% (a Metal1 rail)
   * - Highest strict antenna ratio (``make antenna-margin``)
     - 198.9
     - 168.8
   * - Wire length
     - 4,976.8 mm
     - 4,929.9 mm

The causes of the moved timing figures are given in the section on run 34 above. Every target of release 1.3
is met: cell area 1.273 mm² (at most 1.29), 51 lockup latches (at most 150), highest strict ratio 168.8 (at most
180) with the strict probe passing, and 79.64 mW (at most 82.6).

The report lines of run 35::

   PASS  rebuilt      13 of 13 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 70 s
   PASS  electrical   28 of 28 items passed, 141 s
   PASS  slack        60 of 60 items passed, 151 s
   PASS  power        5 of 5 items passed, 1445 s
   PASS  ir           2 of 2 items passed, 1544 s
   PASS  lvs          25 of 25 items passed, 1738 s
   PASS  drc          3 of 3 items passed, 1818 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chenille: 31 passed; not applicable: frozen, levels, faults
   PASS  func slow_1p08V_125C clk: insertion 2.598 ns at u_core.u_mbist.u_sequencer.state[3]_reg/CLK (limit 3.5), register skew 0.502 ns over 8697 registers (limit 0.7)
   PASS  shift slow_1p08V_125C clk: insertion 2.598 ns at u_core.u_mbist.u_sequencer.state[3]_reg/CLK (limit 3.5), register skew 0.502 ns over 9331 registers (limit 0.7)
   check_current_density: PASS
   check_scan_balance: PASS: 8 chains of 1160 to 1160 flops (0.00%, limit 5%), 51 lockup latches
   check_tm2_spacing: PASS (no wide TopMetal2 line within 5 um of a neighbour over more than 50 um)
   handoff-check: PASS
   own-checks: PASS
   scan_flush: PASS, 8 chains as scan_sequence.txt gives them

``make antenna-strict`` (no marker in 31 rules, 26 min) and ``make antenna-margin`` (highest 168.8, 557 gate
shapes over 100, 26 min) ran on run 35's own GDS, and ``make scan-flush-sdf`` passed at the slow and fast corners
on its build (6 min each). ``make drc-extra`` found no marker in 292 rules on run 34's GDS, equal to run 35's
(``runs/drc_extra.rst``).

Not measured: why the shift hold stage put ``hold35750`` on the SRAM input that it serves, the endpoints behind
the changes in the timed and excepted counts, and what downsizing or shared tie cells could take back; no cell was downsized.
