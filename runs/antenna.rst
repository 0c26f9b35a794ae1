Antenna probe on the release layout
===================================

Sign-off's antenna check passed on runs 15 to 17. It reads the routed database, where each SRAM is an
abstract view with its pins' gate areas, and the kit's own antenna deck credits a net with a driver or a diode
even where only a higher metal joins them. Neither shows a gate that collects charge before its protection is
connected. ``make antenna-strict`` probes for that. It runs a copy of the kit's antenna deck, edited at run time
in four lines, so that every gate is judged by ``Ant.b`` (the cumulative metal ratio with no diode, limit
200) unless a diode of over 0.16 um² sits on its net, and ``scripts/check_antenna_strict.py`` lists each
flagged gate with the largest cumulative ratio that the deck attached to it. The check fails on any marker, on a
KLayout failure and on a database it cannot read (``make antenna-strict-cases``). It is a probe outside
sign-off.

What the process asks
---------------------

The kit's layout rules (SG13G2 Layout Rules, Rev. 0.4, section 7.1, Antenna Rules) set ``Ant.b`` at 200 for
the cumulative metal area from Metal1 to TopMetal2 over the connected gate area without a protection diode,
and ``Ant.e`` at 20,000 with one. The section's example (Figure 7.1) sums the layers one at a time, each
over the gate area that the metal joins on that layer, so charge taken up while a layer is etched counts
against the gates connected by then. The section does not say how a driver's output counts, but it
recommends joining the antenna node to the driver's output on a low metal, or to a diode, to keep the ratio
down. A driver or diode therefore protects a gate only from the layer on which it joins.

The kit's deck builds the ratios layer by layer in the same way, but decides whether a gate has a diode from
the finished net, where every driver's diffusion counts, and then holds every layer to ``Ant.e``. The strict
copy asks for the diffusion (over 0.16 um², ``Ant.g``) on each layer's own net and counts that layer's metal
only where none is joined yet, against ``Ant.b``. That is the reading of section 7.1, not a stricter one. It
credits a diode in the same way as a driver, so a diode that the router joins only on a high layer protects
nothing below it.

Release GDS
-----------

The probe first ran by hand on run 17's GDS, on four threads in 32 minutes at a peak of 3.8 GiB, with the same
four edits. The target writes a deck identical to that one (``cmp``), and its check reads the hand run's
database as::

   python3 scripts/check_antenna_strict.py <hand run>/antenna.lyrdb
   check_antenna_strict: FAIL (84 markers on 20 gate shapes)

The target then ran on the same GDS in 31 minutes at 3.8 GiB and gave the same list::

   make antenna-strict ANTENNA_STRICT_GDS=<run 17>/build/flow/final/chenille_chip.gds
   check_antenna_strict: FAIL (84 markers on 20 gate shapes)

The 20 shapes are the two gate fingers of ten gates. Nine lie inside SRAM macros, each under an input pin
that the design drives, and one in a standard cell. The pin of each SRAM gate was traced through the macro's
own layout: the gate's poly, contacts, Metal1 and Metal2 were extracted with KLayout from the kit's GDS of the
macro, and the Metal2 of the gate's net meets exactly one input pin of the LEF. The Metal2 area that the
trace found matches that pin's ``ANTENNAPARTIALMETALAREA`` within 0.07 um², and every gate has 0.2009 um²,
the LEF's ``ANTENNAGATEAREA``. The two ``A_DIN`` gates sit in a column cell nested deeper than the trace
followed, and are named by that area match alone. An earlier version of this table matched gates to pins by
x position and named the wrong pin for seven of the nine.

.. list-table::
   :header-rows: 1
   :widths: 26 16 9 17 10 12 10

   * - Gate
     - Pin
     - Ratio
     - Driver
     - Distance (um)
     - Driver joins on
     - Estimate
   * - ``u_core.u_accum.u_acc0.u_macro``
     - ``A_ADDR[4]``
     - 250.7
     - ``sg13g2_buf_8``
     - 798
     - TopMetal1
     - 250.5
   * - ``u_core.u_thresh.u_store.u_ls1.u_macro``
     - ``A_BIST_ADDR[7]``
     - 236.7
     - ``sg13g2_buf_8``
     - 734
     - Metal5
     - 234.9
   * - ``u_core.u_labeler.u_eq_void.u_macro``
     - ``A_BIST_ADDR[4]``
     - 226.8
     - ``sg13g2_buf_8``
     - 679
     - Metal4
     - 225.2
   * - ``u_core.u_accum.u_acc0.u_macro``
     - ``A_REN``
     - 219.4
     - ``sg13g2_buf_8``
     - 759
     - TopMetal2
     - 252.1
   * - ``u_core.u_labeler.u_eq_void.u_macro``
     - ``A_ADDR[5]``
     - 218.2
     - ``sg13g2_buf_4``
     - 405
     - Metal4
     - 216.6
   * - ``u_core.u_labeler.u_eq_void.u_macro``
     - ``A_BIST_ADDR[1]``
     - 210.5
     - ``sg13g2_buf_8``
     - 688
     - Metal4
     - 339.2
   * - ``u_core.u_thresh.u_store.u_ls1.u_macro``
     - ``A_DIN[6]``
     - 208.3
     - ``sg13g2_buf_2``
     - 300
     - TopMetal1
     - 204.0
   * - ``u_core.u_thresh.u_store.u_ls1.u_macro``
     - ``A_ADDR[5]``
     - 208.1
     - ``sg13g2_buf_8``
     - 695
     - Metal5
     - 206.2
   * - ``u_core.u_thresh.u_store.u_ls1.u_macro``
     - ``A_DIN[36]``
     - 201.6
     - ``sg13g2_buf_2``
     - 274
     - Metal5
     - 199.7
   * - ``_238933_`` (``sg13g2_a21oi_1``)
     - ``A1``
     - 200.3
     - ``sg13g2_inv_1``
     - 471
     - Metal4
     - 199.1

The driver is the one in run 17's final database, and the distance is the Manhattan distance from the pin to
its driver in run 17's ``cts.odb``, before global routing and the repeaters that it adds. The cell input is
``A1`` of ``_238933_``, the poly finger nearest the gate shape, on net ``_041933_``. That net runs 471 um from
an ``sg13g2_inv_1`` (``_238928_``) to this input, with a second load beside the driver.

Cause
-----

Every one of the ten nets is long, and its route climbs to a higher layer somewhere between the driver and the
gate. Below that layer, the gate's side of the net holds no diffusion, so the strict deck counts all of the
Metal2 to Metal5 on that side, plus the macro's own Metal2 behind the pin (8.6 to 13.9 um² on the address pins,
a ratio of 43 to 69 before any routing). With 0.2 um wires, each micron of that wire adds about one to the
ratio of a 0.2 um² gate. For example, ``A_ADDR[4]`` of ``u_acc0`` leaves the pin on Metal2, runs 179 um of
Metal4 up to a TopMetal1 trunk and only there meets its driver, which gives 62 + 5 + 179 + 5 = 250.

The estimate column repeats that sum from run 17's final database. For each layer it joins the net's wires
and vias up to that layer, takes the part that holds the gate, and counts its metal until the driver joins.
It comes within 2% of the deck for eight gates. It ignores the gate area of other loads on the same part, which
is why it reads high for ``A_REN`` and ``A_BIST_ADDR[1]``. The cell input has no macro metal behind it and a
gate of 0.24 um², and 198 um of Metal3 on its side of a Metal4 jump brings it to 200.

The stock deck does not flag any of them because it credits the driver's diffusion to the whole net, and
``check_antennas``, which takes the diffusion areas from the LEF, passed them too.

Diodes at global routing
------------------------

``flow/antenna_diodes.tcl`` places an ``sg13g2_antennanp`` beside every input that could reach the limit. The
query takes each input pin with a gate area in its LEF, on a net with one driver that is not a tie cell, and
works out the ratio that the gate would reach if the whole direct wire to the nearest diffusion on its net
(the driver or a diode already placed) lay on its side at 0.2 um:

   ratio = (partial metal area + 0.2 um × Manhattan distance) / gate area

The ten gates come to 281 to 856 on run 17's ``cts.odb`` (281 for ``A_DIN[36]``, 390 for the cell input), and
the deck's ratios on the routed layout were 0.27 to 0.72 of those figures. A diode goes beside every input
above 150. That is 1.9 times under the lowest of the ten and 2.6 times under the cell input, and an input
below it would need more than a third of detour on its own side to reach 200.

A macro pin's diode goes just outside the 40 um halo on the edge that holds the pin, and a cell's diode in
the cell's row. Detailed placement then finds each a legal site. Along a crowded macro edge it can push a
diode up to 40 um further, so the query runs again after each legalization, up to three times, and adds a
diode where the moved one no longer keeps the ratio under 150. The stage reports its counts by macro and pin
group, and lists every input that is still above 150. A diode protects its gate only if the router joins
the two on a low layer, which is likely over a few microns but has not been checked on a routed layout.

The stage first ran before the first global route and again after repair. On run 17's ``cts.odb`` it placed
4,957 diodes (596 at SRAM inputs), placement stayed legal and global routing had no overflow, but
``repair_design`` counted every diode against Liberty's fanout limit of 8::

   [INFO RSZ-0035] Found 640 fanout violations.
   [INFO RSZ-0038] Inserted 854 buffers in 854 nets.

Setup repair then started from -2.385 ns and ended at -0.190 ns with 107 endpoints failing, where run 17
ended at +0.117 ns. Sign-off sets antenna diodes aside in its fanout check, so those buffers served nothing.
The second call also stopped the run, because one gate's new diode was pushed out of range in every round::

   Error: grt.tcl, 55 antenna diodes after repair: still 1 gates above the threshold after 4 rounds

A second try placed the diodes once, after setup and hold repair. It gave 5,005 diodes and no fanout buffers,
but the cells that detailed placement pushed aside for them were never repaired again, and the stage ended
at a worst setup slack of -0.94 ns (TNS -5.34 ns).

The stage now runs after ``repair_design``, inside the incremental global route that follows it, so that
setup and hold repair see the diodes and the cells they moved. It runs again inside the incremental route
after timing repair, for the repeaters that it adds and the diodes that its legalization pushes away. An input
that is still above 150 after three rounds is listed in the log rather than stopping the run.

Global routing from run 17's clock tree
---------------------------------------

``make flow-grt`` ran on a copy of run 17's build, whose stamps left every stage before global routing as it
was, on 8 threads. The first two columns below are the attempts described above, and the last is the flow
as it stands. Figures come from each run's ``grt`` log.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * -
     - Run 17
     - Before global route
     - After timing repair
     - After ``repair_design``
   * - Diodes from the stage
     - none
     - 4,957
     - 5,005
     - 5,012 and 76
   * - Overflow, first global route
     - 0
     - 0
     - 0
     - 0
   * - First global route
     - 12:32
     - 18:29
     - 12:49
     - 14:06
   * - Buffers from ``repair_design``
     - 170
     - 854
     - 170
     - 170
   * - Setup after ``repair_timing`` (ns)
     - +0.117
     - -0.190
     - +0.117
     - +0.161
   * - ``repair_antennas``
     - 61 diodes, 314 jumpers
     - not reached
     - 21 jumpers
     - 1 diode, 26 jumpers
   * - ``check_placement``, ``check_antennas``
     - clean
     - not reached
     - clean
     - clean
   * - Worst setup, TNS, worst hold (ns)
     - -0.02, -0.02, +0.12
     - not reached
     - -0.94, -5.34, +0.13
     - +0.06, 0.00, +0.15
   * - Stage time (s)
     - 1,024
     - stopped
     - 1,061
     - 1,273

The last run placed 5,012 diodes after ``repair_design`` (574 at SRAM inputs, 4,438 at cell inputs, in two
rounds of 4,956 and 56) and 76 after timing repair, 50 of them at the delay cells that hold repair added::

   Antenna diodes after timing repair: 76 at a ratio above 150 (by round: 67 8 1)
     left above 150 with no diode near: 1
       u_core.u_labeler.u_lbl_line.u_macro/A_BIST_ADDR[7]              151

Each of the ten gates of the table above has a diode on its net in the new ``grt.odb``, 44 to 76 um from the
SRAM pins (the halo is 40 um) and 7.5 um from ``A1`` of ``_238933_``. One SRAM input is left at 151 by the
stage's own measure, just over its threshold and well under 200. The first global route took longer in the
last run than in run 17 on the same input, so its time varies with the load on the machine.

The release layout
------------------

The full builds of release 1.1 ran the stage as it stands. Run 18 placed 5,012 diodes after ``repair_design``
and 76 after timing repair, as on run 17's tree, and its final database holds 5,092 diodes (5,088 from the
stage and 4 from ``repair_antennas``, against 130 from ``repair_antennas`` alone in run 17). Run 19, the
release build, streams the same GDS as run 18 with its ECO change (``make gds-same``,
``runs/release-1.1.rst``). ``make antenna-strict`` found nothing on either::

   make antenna-strict ANTENNA_STRICT_GDS=<run 18>/build/flow/final/chenille_chip.gds
   check_antenna_strict: PASS (no marker in 31 rules)
   make antenna-strict ANTENNA_STRICT_GDS=<run 18, ECO change>/build/flow/final/chenille_chip.gds
   check_antenna_strict: PASS (no marker in 31 rules)

They took 35 and 38 minutes. To see how close the layout comes to the limit, the strict deck ran once more by
hand on the release GDS with ``Ant_b`` set to 100 in copies of the kit's rule files (36 minutes, 3.8 GiB).
It flagged 256 gate shapes, and the highest cumulative ratio was 188.0::

   check_antenna_strict: FAIL (1330 markers on 256 gate shapes)
      188.0  polygon: (1786.35,2215.67;1786.35,2216.41;1786.48,2216.41;1786.48,2215.67)  Ant.b_Metal3 ...

So the release layout keeps every gate under 200 by the strict reading, with 6% to spare at the worst.

That was the layout of the first release commit of 1.1 (run 19). The release build, run 20, routes the clock
tree's upper nets on Metal4 to TopMetal1 and again ahead of the signals (``runs/release-1.1.rst``). Its stage
placed 4,968 diodes after ``repair_design`` and 7 after timing repair, and ``repair_antennas`` 9 more, 4,984 in
all. ``make antenna-strict`` on its GDS, by way of the trial build that ``make gds-same`` shows equal to it,
found nothing in 29 minutes (3.7 GiB)::

   make antenna-strict ANTENNA_STRICT_GDS=<trial of 8a155d4>/chenille_chip.gds
   check_antenna_strict: PASS (no marker in 31 rules)

The release build of 1.1 is run 21 (``runs/release-1.1.rst``). Its first trial build (5e6c498) failed the
probe on one gate::

   check_antenna_strict: FAIL (12 markers on 2 gate shapes)
      200.0  polygon: (396.54,1601.41;396.54,1601.96;396.67,1601.96;396.67,1601.41)  Ant.b_Metal2 ...

It is the input of ``scan_in_split_436004``, on a net that hold repair in scan shift makes after the stage has
run: 180 um of Metal2 from the gate to the point where Metal3 joins the driver, ``hold36013``, 170 um away,
cumulative ratio 200.02 (Metal2 alone 199.3). Run 20 had the same net with 179 um of Metal2 and passed. Hold
repair in scan shift (``flow/shift_hold.tcl``) now runs the stage's query as well, which placed 14 more
diodes, 7 of them beside ``sg13g2_dlygate4sd3_1`` inputs. Run 21 has 4,968 diodes from the stage after
``repair_design``, 7 after timing repair, 14 after shift hold repair and 8 from ``repair_antennas``, 4,997 in
all. ``make antenna-strict`` on its GDS, by way of the trial build that ``make gds-same`` shows equal to it,
found nothing in 32 minutes (3.7 GiB)::

   make antenna-strict ANTENNA_STRICT_GDS=<trial of 0845186>/chenille_chip.gds
   check_antenna_strict: PASS (no marker in 31 rules)

The ECO stage's own hold repair can also make nets after the query; in run 21 it inserted no buffer, and the
probe covers the final layout whatever made its nets.

The run with ``Ant_b`` set to 100 was not repeated on the layouts of runs 20 and 21, so their worst ratio is
not known; the 188.0 above is run 19's.

Not checked
-----------

The diodes are credited by the probe only from the layer on which the router joins them, and the probe
passed, so no gate relies on a diode joined too high. The stage's own estimate was not compared gate by
gate with the probe's ratios on the release layout. Inputs of the output pads (``c2p``) have no gate area
in the kit's LEF and are not judged by the stage. The clock route that lengthened in run 19, and
its fix in run 20, are described in ``runs/release-1.1.rst``.

Release 1.2 candidate
---------------------

The probe failed on run 27's GDS, which ``make gds-same`` ties to run 28, the release 1.2 candidate::

   200.5  polygon: (1997.25,2191.11;1997.25,2191.85;1997.4,2191.85;1997.4,2191.11)  Ant.b_Metal3 ... Ant.b_TopMetal2
   200.5  polygon: (1997.25,2189.12;1997.25,2190.24;1997.4,2190.24;1997.4,2189.12)  Ant.b_Metal3 ... Ant.b_TopMetal2
   check_antenna_strict: FAIL (10 markers on 2 gate shapes)

Both shapes are the gate of input ``A1`` of ``_236564_`` (``sg13g2_o21ai_1``) on ``net35715``, which
``max_cap35716`` drives from 862 um away through 278 um of Metal3 and 573 um of Metal4. The stage had put a
diode (``antenna_input_13``) beside another load of the same net, 18.5 um from this gate, and then counted it
as this gate's diffusion, so the gate's estimate fell far under 150. The router, however, brought the Metal3
run from the driver straight to ``A1`` and joined the diode only through a Metal4 jog::

   Metal3  1994.40, 2189.04 to 1997.28, 2189.04   (end of the run from the driver)
   Metal2  1997.28, 2189.04 to 1997.28, 2190.72   (down to A1)
   Metal4  1997.28, 2189.04 to 1997.28, 2201.64   (up towards the diode's cluster)

So on Metal3 the gate carries the whole run, 200.5 times its gate area. The estimate assumed that a gate's
wire passes its nearest diffusion, which holds for the driver and for a diode beside the gate, but not for a
diode that a neighbour of the gate got. Release 1.1 (run 21) passed with the same stage, and the failing gate
is new with the release 1.2 placement.

A diode can therefore be counted for a gate only where the gate's own wire is likely to reach it first. Counting
it only for gates within 5 um gave 5,411 loads above 150 on run 27's routed database; on a trial from run 27's
tree stage the pass did not settle (8,276, 3,393 and 3,331 diodes in its three rounds), since legalization moved
each new diode out of its own gate's reach.

The stage now counts a diode for the gate it was placed for (kept as a property on the diode, so that
legalization cannot take it away), for any gate within 5 um of it, and for a gate farther from the driver
than the diode is, since the route from the driver then meets the diode first. The failing gate lies 862.1 um
from its driver and the diode 881.8 um, so it now gets a diode of its own. On run 27's routed database the
rule left at most 3,614 loads above 150 (an upper bound, since that database's diodes carry no owner).

Run 29 is a trial from run 27's tree stage with the new rule. The pass settled in three rounds (7,470, 242
and 6 diodes after ``repair_design``, 26 and 2 after timing repair, 13 after hold repair in shift), and the
final layout holds 7,762 diodes against 5,178. Detailed routing took 21 passes and its stubborn-tile
iterations to reach no marker, and the strict probe then passed on its GDS in 28.5 minutes::

   make antenna-strict
   check_antenna_strict: PASS (no marker in 31 rules)

Sign-off's timing and layout checks passed on it (``--only timing,layout``, 15 passed): setup +0.186 ns and hold
+0.070 ns, power 82.61 mW, cell area 1.327 mm² (1.314 mm² in run 27), and ``make check-clock-tree`` read a
register skew of 0.410, 0.267 and 0.184 ns at the slow, typical and fast corners (0.458 ns in ``shift``) with
2.609 ns of insertion. The worst setup path is now an SRAM read into ``u_acc1.read_data[13]`` and the worst hold
an SRAM input of ``u_eq_void``. Run 29 is not a release build: its lock, function, LVS, DRC, rebuilt and record
checks were not run.

Release 1.2
-----------

Run 29 then took the full sign-off with ``--record`` and became the release commit's trial build; run 30, the
release run in a clean checkout of that commit, gave a GDS equal to run 29's apart from dates::

   make gds-same GDS_SAME_A=<run 29>/chenille_chip.gds GDS_SAME_B=<run 30>/chenille_chip.gds
   3b243343425a913ae376e716f3401f652007d7cb9b059c614a07e3ef68692a31  158369350 bytes, 546 dates left out
   gds_same: PASS (equal apart from time stamps)

So the probe's pass above (no marker in 31 rules, 28.5 minutes) is the release layout's. Sign-off's own
antenna check passed in run 30 as well.

To see the margin, the strict deck ran once more by hand on run 30's GDS with ``Ant_b`` set to 100 in copies
of the kit's two rule value files, passed to KLayout as ``drc_json_default`` and ``drc_json`` (26 minutes,
3.6 GiB). It flagged 218 gate shapes, and the highest cumulative ratios lie just under the limit::

   198.9  polygon: (1975.22,888.8;1975.22,889.92;1975.37,889.92;1975.37,888.8)  Ant.b_Metal2 ... Ant.b_TopMetal2
   198.7  polygon: (1994.09,888.885;1994.09,890.005;1994.22,890.005;1994.22,888.885)  Ant.b_Metal2 ... Ant.b_TopMetal2
   177.4  polygon: (1628.61,1289.48;1628.61,1290.6;1628.76,1290.6;1628.76,1289.48)  Ant.b_Metal3 ... Ant.b_TopMetal2
   172.6  polygon: (2184.69,852.93;2184.69,853.67;2184.82,853.67;2184.82,852.93)  Ant.b_Metal3 ... Ant.b_TopMetal2
   check_antenna_strict: FAIL (1124 markers on 218 gate shapes)

The two highest lie in an ``sg13g2_o21ai_1`` (``_231178_``, inputs from ``place24003`` with no diode and
``place24091`` with three) and an ``sg13g2_inv_1`` (``_144812_``, on a labeler line-write register's output with
one diode), 19 um apart. Release 1.1's layout read 188.0 at most (run 19). So the release passes the strict
reading by 0.55%. How the stage estimated these two gates, against its target of 150, was not read, nor which
input of the ``o21ai_1`` the shape belongs to; a gate above 200 in a later layout would fail the probe.

The margin as a make target
---------------------------

Release 1.3 asks for 10% under ``Ant.b``, a highest strict ratio of 180. ``make antenna-margin`` now runs the
hand run above as a target. It writes the strict deck as ``make antenna-strict`` does, copies the kit's two
rule value files with ``Ant_b`` at 100 (and stops unless exactly one line changed in each), and runs the deck
on four threads. ``scripts/check_antenna_strict.py --probe 100 --margin 180`` then reads every gate over 100
with its cumulative ratio. It fails on any gate over 180, on a marker of a rule that the probe does not lower,
on a marker without a ratio, and on a database whose ``Ant.b`` rules state another limit than 100, which is
how a copy of the rule values that the deck did not read would show. ``make antenna-strict-cases`` holds the
last three to small databases (a gate at 185 fails, one at 175 passes, a deck run at 200 fails).

On release 1.2's layout (run 30's GDS) the target fails, as it must on a layout over 180, in 28 minutes::

   make antenna-margin ANTENNA_MARGIN_GDS=<run 30>/chenille_chip.gds
   check_antenna_margin: FAIL (highest ratio 198.9 against 180, 218 gate shapes over 100, 4 over 180)

It found the same 218 gate shapes and the same highest ratios as the hand run.

Ratios from the routed layout
-----------------------------

The diodes of release 1.2 come from a pre-route guess at which inputs a long wire could charge, so it takes
7,762 of them (7,170 beside cell inputs, 589 beside SRAM inputs and 3 from ``repair_antennas``, 42,250 um² in
all) and still leaves the strict reading 0.55% under the limit. For release 1.3 the flow reads each gate's
ratio from the routed wires instead and places a diode only where that reading is high.

``flow/antenna_ratios.py`` (``openroad -python``) reads a routed database as the strict deck reads the GDS. For
each signal net it joins the wire's segments, vias and pin shapes one layer at a time from Metal1 up, as the
deck connects its layers. On each layer, every part of the net that holds a gate and no diffusion adds that
layer's metal in it (shapes merged) over the gate area of all inputs in that part, and a part that has
reached a driver, a diode or any pin with over 0.16 um² of diffusion in its LEF adds nothing. An SRAM input
adds its pin's ``ANTENNAPARTIALMETALAREA`` on Metal2. The cumulative ratio is the sum over the layers. One
pass over run 30's final database (187,080 gates) takes 33 seconds.

On run 30's final database the estimate was held against the strict deck run by hand with ``Ant_b`` at 100
on the release GDS (218 gate shapes, 96 gates). A marker was matched to the input of the cell that holds it,
or for a gate inside an SRAM to the pin of that macro within 60 um whose estimate comes closest. The ratios
by layer then agree within 0.5 for cell inputs and within 1.7 for SRAM inputs.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Gates the deck puts over 100
     - Gates
     - Estimate minus deck, least
     - Mean
     - Most
   * - Cell inputs over 150
     - 8
     - -0.7
     - -0.3
     - 0.0
   * - Cell inputs 100 to 150
     - 56
     - -0.8
     - -0.1
     - 0.0
   * - SRAM inputs over 150
     - 1
     - -1.1
     - -1.1
     - -1.1
   * - SRAM inputs 100 to 150
     - 31
     - -2.3
     - -1.1
     - +0.8
   * - All
     - 96
     - -2.3
     - -0.5
     - +0.8

No gate of the deck's list is missing from the estimate, and both gates at 198.9 and 198.7 read 198.6 and
198.7. The SRAM inputs read about 1 low because the deck finds 0.9 of the macro's own Metal1 at each of them,
which the LEF does not give. The estimate also puts 15 SRAM inputs at 100.7 to 121.8 where the deck lists
nothing over 100, so it reads high there, which can only cost a diode.

The stage that uses it, ``flow/antenna.tcl``, runs after the ECO stage, as the last routing change before the
final database. It places an ``sg13g2_antennanp`` beside every gate that the estimate puts above 170, a cell input's
in the cell's row and an SRAM input's just outside the halo, legalizes the diodes alone, fills again and
routes the diodes' nets from scratch with the ECO stage's routing of changed nets (``flow/eco_route.tcl``). It
then reads the ratios again, for up to three rounds, and stops the flow if any gate stays above 177. The
threshold of 170 lies 10 under the 180 of release 1.3's target, four times the largest shortfall of the
estimate, and 177 keeps the deck under 180 with that shortfall.

Release 1.3 trials
------------------

The stage first ran by hand on a copy of run 30's ``eco.odb``, with its 7,762 diodes in place, on three
threads in about 10 minutes. It found 2 gates over 180, placed 4 diodes beside cell inputs, routed their 5
nets again with no marker and no other net changed, and read the ratios once more::

   round 1: 111 gates above 100, 9 above 150, 2 above 180, 0 above 200, highest 198.7
   round 2: 106 gates above 100, 4 above 150, 0 above 180, 0 above 200, highest 169.0

The final stage and the GDS made from that database read at most 170.1 on the strict deck with ``Ant_b`` at
100 (input ``A_DIN[26]`` of ``u_thresh.u_store.u_ls2``, estimate 169.0), on 208 gate shapes against 218, and
``make antenna-strict`` passed on it (27 minutes, 3.9 GiB).

Read with its diodes set aside (their stubs of wire still counted), run 30's own routed wires put 498 gates
over 150, 373 over 180 and 311 over 200, 92 of those over 180 at SRAM inputs. The worst is input ``A0`` of the
``pix_clk`` clock mux at 7,976, whose 1,097 um TopMetal1 run from the pad meets the pad's driver only on
TopMetal2. So the routed layout needs a diode at a few hundred gates, not at 7,762.

Run 31 took every pre-route diode out and left the diodes to OpenROAD's own repair and the new stage. It ran
from global routing on the chains ordered by branch (``doc/scan.rst``). OpenROAD's check then found 263 nets
over its limit at global routing, where ``repair_antennas`` inserted 317 jumpers on 245 nets and 116 diodes
(run 30: 23 jumpers on 18 nets). Detailed routing found 75, 12 and 4 nets over the limit after its first three
routes and inserted 243, 83 and 22 diodes, and every round of routing around the new diodes started again
from 800 to 2,000 markers::

   [INFO ANT-0002] Found 75 net violations.
   [INFO GRT-0015] Inserted 243 diodes.
   ...
   [INFO ANT-0002] Found 1 net violations.

The stage took 91 minutes beside other runs and ended with one net over OpenROAD's limit and one short
(``net26310`` against ``vdd`` on Metal5). The ECO stage then failed in the routing of its four resized
buffers' nets::

   [ERROR DRT-1231] Pin u_core.u_thresh.u_store.u_ls0.u_macro/A_ADDR[7] does not have access point

The net of that pin carries four of the router's diodes. The ECO stage of release 1.2, run by hand on the same
database, failed in the same way, so the failure comes from the routed database and not from the new ECO
routing procedure. The stage after the ECO never ran. Diodes that the router adds round by round cost a
whole route each and leave the layout harder to change, so the next trial keeps a coarse pre-route query for
the worst gates.

The pre-route estimate of ``flow/antenna_diodes.tcl``, taken on run 30's clock tree database without
placing anything, gives each gate a ratio. Held against the gates that run 30's routed wires put over 150
and 170 without diodes, a threshold of 300 in place of 150 leaves out 84 of the gates over 170 and asks for
3,304 diodes in place of 8,592:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Pre-route threshold
     - Gates above it
     - Routed over 170, not above it
     - Routed over 150, not above it
   * - 150
     - 8,592
     - 16
     - 21
   * - 200
     - 5,816
     - 29
     - 46
   * - 250
     - 4,352
     - 48
     - 69
   * - 300
     - 3,304
     - 84
     - 114
   * - 400
     - 1,962
     - 144
     - 192

The gates above each threshold are counted before the query's own diodes protect their neighbours, which
is why 150 gives 8,592 here against the 7,762 diodes that run 30 placed.

Run 32 kept the pre-route query at 300 and put the new stage after the ECO. The query placed 3,020 diodes
after ``repair_design``, 3 after timing repair and 14 after hold repair in scan shift (run 30: 7,718, 28 and
13). OpenROAD's check then found 42 nets over its limit at global routing (44 jumpers on 38 nets and 4
diodes) and 16 after detailed routing (19 diodes), and detailed routing took 11 minutes with no marker left.
The ECO stage ended at +0.122 ns of setup and +0.033 ns of hold on its own extraction. The stage after it read
the routed wires and placed 25 diodes::

   antenna_ratios: 184997 gates, 298 above 100, highest 198.7
   round 1: 298 gates above 100, 57 above 150, 19 above 180, 0 above 200, highest 198.7
   round 1: 25 diodes placed

The ECO routing of those 25 nets, each taken up whole, ended its 17 passes with two Metal2 shorts between
other signal nets (``net29483`` and ``_079523_``, ``net26709`` and ``_062807_``) and nets left unrouted, and
the stage stopped (``unrouted nets remain``). Run 33 therefore reads the strict ratios right after the first
detailed route, in the routing stage itself, and places those diodes there, where the router routes their
nets again in the same session as it does for its own antenna repair. The stage after the ECO then only has
to take the few gates that the ECO's changes raise.

Run 33 reads the strict ratios in the routing stage. It ran from detailed routing on run 32's global routing
(the same 3,037 pre-route diodes). After the first route the estimate put 34 gates over 180, the worst an
``sg13g2_dlygate4sd3_1`` input on the ``pix_data[3]`` pad net at 1,121 with 1,117 of it on Metal2. The stage
placed 40 diodes, routed again, and read 2 gates over 180, then placed 2 more twice; those two stayed at 1,121
and 254.5, because their diodes were joined to the net only above Metal2::

   round route_1: 311 gates above 100, 71 above 150, 34 above 180, 15 above 200, highest 1121.0
   round route_2: 271 gates above 100, 33 above 150, 2 above 180, 2 above 200, highest 1121.0
   round route_3: 271 gates above 100, 33 above 150, 2 above 180, 2 above 200, highest 1121.0
   diodes placed from the routed wires: 44

OpenROAD's own repair then added 4 diodes and left one net over its limit, and the ECO stage's repair added one
more. After the ECO the stage read no gate over 170, so it placed nothing::

   round eco_1: 271 gates above 100, 32 above 150, 0 above 180, 0 above 200, highest 168.3
   diodes placed after the ECO: 0

The chip holds 3,090 diodes against 7,762. On its GDS, ``make antenna-strict`` passed in 26 minutes, and
``make antenna-margin`` read a highest ratio of 168.8 in 27 minutes (3.7 GiB), under the 180 of the target and
0.5 above the estimate::

   check_antenna_strict: PASS (no marker in 31 rules)
   check_antenna_margin: PASS (highest ratio 168.8 against 180, 557 gate shapes over 100)

Sign-off's own antenna check (OpenROAD's, on the routed database) passed. What the two gates of the route
stage show is that a diode beside a gate protects it only when the router joins it on the gate's own layer,
which the router does not promise. After the ECO both read under 170. How the ECO changed their nets was not
read. A layout where they stay over 177 will stop at the stage after the ECO.

Runs 34 and 35 (release 1.3) take run 33's routing. The ECO's wider capacitance margin changed 30 cells and
routed 76 nets again, and the stage after the ECO read the same figures as in run 33 and placed nothing::

   round eco_1: 271 gates above 100, 32 above 150, 0 above 180, 0 above 200, highest 168.3
   diodes placed after the ECO: 0

``make antenna-strict`` and ``make antenna-margin`` passed on run 34's GDS (27 minutes each) and again on run
35's own GDS, which equals it apart from dates (26 minutes each)::

   check_antenna_strict: PASS (no marker in 31 rules)
   check_antenna_margin: PASS (highest ratio 168.8 against 180, 557 gate shapes over 100)

Sign-off's antenna check passed on both. The stage after the ECO reads the ECO's database, which keeps
guides only on the nets that the ECO routed (``runs/area.rst``, run 34), so the routing of any diode that it
places would find no global route to follow. Neither run needed one.

