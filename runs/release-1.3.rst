Release 1.3
===========

Release 1.3 is release 1.2 with the area that the flow added without a function taken back: antenna diodes
placed where the routed layout needs them, and scan chains ordered by clock branch. The RTL, outline, macros,
pads, clock, modes and constraints are those of release 1.2 (commit f4e1150, run 30), which stays buildable
from its own commit. The release commit is cdfb81d, and run 35 is its release run: ``make signoff
SIGNOFF_ARGS=--release`` in a clean checkout of cdfb81d beside the locked limits. It ended **SIGNOFF PASS** at
the level ``chenille`` with 31 checks passed, the locked limits and testbench, the committed hand-off views rebuilt
and every recorded figure matched among them, and every own check of the project passed (clock tree at every
corner and mode, TopMetal2 spacing, current density, outline, scan balance, scan flush, BIST sequence on the
final netlist, four-state reset check and the hand-off views' checks), in 1 hour 38 minutes (5,858 s).

The views and recorded figures of cdfb81d come from run 34, the trial build of the same flow, which took run
33's routed database through the changed ECO. Run 35's GDS equals run 34's apart from the dates that its writer
stamps (``make gds-same``), and every figure of its sign-off report equals run 34's but the RTL simulation's
time. On that layout the kit's extra DRC rules (``make drc-extra``) found no marker in 292 rules
(``runs/drc_extra.rst``). On run 35's own GDS the strict antenna probe (``make antenna-strict``)
passed and the margin target (``make antenna-margin``) passed with a highest ratio of 168.8 against 180, and on
its build the scan flush with the signed-off delays (``make scan-flush-sdf``) passed at the slow and fast
corners.

What changed
------------

* Antenna diodes before routing only where the coarse pre-route estimate passes 300, and from the routed
  wires after the first detailed route: ``flow/antenna_ratios.py`` reads each gate's strict cumulative ratio,
  within -2.3 and +0.8 of the strict deck on release 1.2's layout, and a diode goes beside every gate over 170.
  A stage after the ECO reads the ratios again and stops over 177 (``runs/antenna.rst``).
* Scan chains ordered by clock branch within the 5% balance (``flow/scan_stitch.tcl``, ``doc/scan.rst``), and
  ``handoff/scan_sequence.txt`` regenerated from the new chains.
* The ECO sizes up every driver within 15% of its capacitance limit (3% before), since a net that the ECO
  routes beside a kept net adds its coupling (run 33, ``runs/area.rst``).
* ``make area-inventory`` counts a build's cells by the flow step that added them, and ``make antenna-margin``
  gives the highest strict ratio. ``make scan-wire``, which gives the routed wire of the chains, came after the
  release commit and was run from main on run 35's database.

Figures
-------

The targets table of the README holds run 35's figures, and ``runs/area.rst`` sets them against release 1.2
by group. In short: 81,924 cells of 1.273 mm² (release 1.2: 88,127 and 1.327 mm²), 3,090 antenna diodes
(7,762), 51 lockup latches (603), 79.64 mW on the workload (82.61), highest strict antenna ratio 168.8 (198.9),
setup +0.122 ns and hold +0.044 ns (+0.186 and +0.070 ns), register skew 0.502 ns at the slow corner (0.410 ns),
IR drop 0.53% (0.54%).

Trial runs
----------

Runs 31 and 32 failed in routing: without pre-route diodes the router's own repair took four routes and the ECO
stopped at DRT-1231, and with the strict diodes placed only after the ECO their routing left two shorts
(``runs/antenna.rst``). Run 33, the flow of release 1.3 without the ECO's wider capacitance margin, signed off on
every check but one pin over its capacitance limit. Run 34 is the trial of the release commit's flow.

Run time
--------

Run 35 took 1 hour 38 minutes on 15 cores: the flow 51 minutes (detailed routing 26), the scan flush, the BIST
sequence, the four-state check and the hand-off views with their checks 12, the sign-off run 31 and the own
checks 4. The kit's extra DRC rules ran beside it on run 34's GDS, and the two antenna probes on run 35's GDS
beside its sign-off run. The ECO stage and everything after it took 44 minutes in run 34.

What stayed open
----------------

* The worst setup path carries ``hold35750`` (0.639 ns at the slow corner), a delay cell that the shift-mode
  hold repair put on a functional path for the hold of ``u_core.u_accum.u_acc2.u_macro/A_DIN[1]``, which has
  +0.431 ns at the fast corner on sign-off's extraction, 0.247 ns of it from the cell. Why the stage read that
  input as short was not read.
* The stage after the ECO routes new diodes from the ECO's database, which keeps guides only on the nets that the
  ECO routed, so that its routing cannot work as written; it placed no diode in runs 33 to 35. Whether the
  routing stage's later diode rounds join their gates on the gate's own metal was not read.
* The timed endpoints fell by 1,751 and the excepted ones by 350 against release 1.2, and which endpoints went
  was not read.
* The 3,499 tie cells (25,394 um²) take one tie a pin, and sharing them was not tried. No cell was downsized.
* Sign-off's mutant run still lists the survivor at ``labeler_merges.sv:128``, which the locked bench does not
  reach and ``make labeler-merges-cases`` kills. The accumulator's terms FIFO tail gate opens on 9% of cycles
  while its three gated words never load.

Work closed up to release 1.3
-----------------------------

The project holds: the specification and interface with the label shortage behaviour, the reference model
and cases, the full RTL with unit benches, the top-level bench (15 runs, all passing), constraints for func,
shift and bist with capture cycles timed, the flow from synthesis to the sealed, filled GDS with measured wire
RC and margins (``runs/correlation.rst``), the test clock branches, the tree's far-leaf rule, the post-route ECO
stage with its delay-cell trim (``runs/eco.rst``), slew repair and capacitance margin, scan stitching by clock
branch with the flush simulation and the scan sequence, the flush with the signed-off delays at slow and fast
(``runs/scan-flush-sdf.rst``), the BIST sequence run on RTL and on the final netlist with planted macro faults,
the bond pad without TopVia2 under its opening and clear of the I/O cells' Activ, antenna diodes from the routed
wires with the strict antenna probe and its margin target, the clock routing that keeps the upper clock nets
off detours and on TopMetal1 and the clock pads' nets on the top metals, the power measures of release 1.2 with
their proofs, the two gate branches and the balance that raises the free tree, the power breakdown with the
bank monitor on the gated RTL, the area inventory by flow step, a bench of the merge table that kills the slot
5 mutant which the locked bench does not reach, the hand-off views held to every build by ``[[rebuilt]]``, the
pad list, the release builds and release runs of 1.0, 1.1, 1.2 and 1.3 (the extra DRC rules and the strict
antenna probe pass on the layouts of 1.1, 1.2 and 1.3), and the project's own checks.
