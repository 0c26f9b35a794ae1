Post-route timing ECO on run 8
==============================

Run 8's sign-off missed on three things that a post-route ECO can close: setup on the accumulator forwarding
path (-0.181 ns, func and bist, slow corner), hold on tester inputs in scan shift (-0.131 ns at the fast
corner, -0.067 ns at the typical one) and the capacitance of one threshold flop output (317.8 fF, limit 300).
The ``eco`` stage of ``flow/flow.mk`` now sits between ``route`` and ``final``. It reads ``route.odb`` and
writes ``eco.odb``, in four OpenROAD sessions of ``flow/eco.tcl``:

1. ``parasitics`` extracts ``route.odb`` as sign-off does and writes nothing else but checksums of every net's
   wire and the list of cells.
2. ``trim`` lists the delay cells on each functional setup miss (within the 0.15 ns setup margin), with
   their functional hold slack and delay at each corner.
3. ``shift`` removes those delay cells that both modes can spare, then repairs hold in scan shift with delay
   cells.
4. ``func`` repairs capacitance, setup and hold in the functional mode, legalizes only the new and resized
   cells, routes the nets that lost their wires and checks every other net against its checksum.

A stage with nothing to repair copies ``route.odb`` through byte for byte.

Why the first attempt failed
----------------------------

The first attempt extracted, repaired and routed in one session. Detailed routing stopped on::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(419.875, 734.09) end=(419.52, 734.16),
   layer Metal2 on net net29683

and, with the wires of every net on a macro or pad pin destroyed, started from 598,097 violations. We took
``route.odb`` apart in small sessions to find out why.

* ``detailed_route`` in a fresh session reads each net's wire from the database and counts a net with a
  wire as routed. When any net is, passes 0 to 2 run in incremental mode and route only the nets without a
  wire. From pass 3 on, a marker rips up every net near it that has guides. Guides are stored on the nets in
  the database (755,495 on all 80,097 nets of ``route.odb``), and track assignment runs on all of them.
* Read again with nothing changed, ``route.odb`` routed clean. Pass 0 showed 6 markers, all spacing on the
  four clock trunk nets of the ``clk_trunk`` rule, and pass 3 cleared them by routing those four nets again.
  The other 80,093 wires came out unchanged.
* ``extract_parasitics`` rewrites the wire of every net in the session (80,097 of 80,097 changed their
  encoding). It orders each wire into one tree and drops the router's patches. As far as the router's
  source shows, its reader of a database wire ends a segment at a turn only if the next point carries no
  extension. In the rewritten wires that point often does, so the reader joins two legs into one slanted
  segment. The SRAM pin rows
  (y = 734.09, 914.53 and 2318.53 um) are full of such turns, hence DRT-1010 there.
* Extracted and with the 1,747 macro and pad nets' wires destroyed, an unchanged ``route.odb`` started
  routing from 614,198 violations (198,008 Min Area on Metal2, 227,421 Shorts on Metal3). Every other wire
  had been read back without its patches and with misjoined legs. Nothing was routed twice, and global
  routing was not to blame either: ``global_route -start_incremental``/``-end_incremental`` around one
  resized buffer removed the wires of its two nets and left every guide as it was.

So extraction must never run in a session that routes or writes the database. ``final.tcl`` already writes
before it extracts for the same reason.

The fix
-------

The parasitics come from their own session. With the kit's rules, the cut resistances of the kit's
technology LEF and the capacitance scaled by 1.12 and 0.88, the two SPEF files equal sign-off's
``parasitics/*.spef`` of run 8 byte for byte, apart from the date line. Each repair session reads them at
both corners, and the changed nets are estimated from global routing until they are routed.

Keeping the other nets needed four more things, each found on this run:

* With guides on every net, routing moved 4 neighbours of resized cells and the 4 trunk nets, and the stage
  stopped on its own check. Kept nets now give up their guides before routing, so the router cannot rip
  them up.
* With every kept net frozen, 6 Metal2 shorts stayed between new pins of resized cells and kept wires
  running over them. Kept nets whose Metal1 or Metal2 wiring crosses a new or resized cell keep their
  guides. 12 to 15 nets qualified in these runs, and 2 or 3 of them moved.
* Routed again, the trunk came out open. Sign-off's parasitics check found no full parasitics on
  ``clk_trunk_1``, ``clk_trunk_2`` and ``core_clk``, and a second ECO round stopped on DRT-0206 on
  ``clk_trunk_2``. The router reads the trunk's wires back at the default width (it skips the wire's rule),
  which is where its 6 markers come from. Even when it leaves the trunk in place, it writes the wires back
  that way. The trunk is now frozen like every other kept net. Its wires are copied aside before routing and
  put back after. Markers between a trunk net and itself or a supply rail are counted apart, and any other
  marker fails the stage. Since those 6 markers never clear, the wider passes from pass 17 on kept ripping up
  the new wires around them (6, then 17 to 23 markers). The routing therefore ends after pass 16.
* The functional setup repair swapped the shift step's neighbour ``hold35142`` from a delay cell to
  ``sg13g2_buf_1``. Once extracted, ``spi_mosi`` to ``command_address[0]_reg`` then missed shift hold by
  0.11 ns, which the functional session cannot see. Delay cells are now ``dont_touch`` during the functional
  repairs.

The setup margin is 0.15 ns. With 0.05 ns the repair ended at +0.069 ns on its estimates and at -0.009 ns once
routed and extracted.

Result
------

The run used a copy of run 8's ``route.odb`` on 4 threads, with 6 for the functional session. These were the
changes:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Step
     - Cells
     - Why
   * - shift
     - 4 ``sg13g2_dlygate4sd3_1`` added on ``core_pix_data[15]``, ``core_pix_data[3]``, ``core_pix_valid`` and
       ``core_res_ready``
     - hold of the tester inputs
   * - func
     - ``u_core.u_thresh.u_store.odd_column[66]_reg`` from ``sg13g2_sdfrbpq_1`` to ``_2``
     - its 317.8 fF load (``_2`` allows 600 fF)
   * - func
     - ``_129159_`` to ``sg13g2_nand2_2``, ``place30928`` and ``place24870`` to ``sg13g2_buf_2``, one pin swap
     - setup

The stage took 40 s for parasitics, 57 s for shift and 528 s for func (4 minutes 28 of them in detailed
routing). Legalization moved the shift step's delay cells by up to 62.9 um and no other cell. Routing took 23 nets and ran
144, 20 and 11 markers in passes 0 to 2. From pass 3 to 16 only the trunk's 6 remained. Antennas found
nothing. The stage's own lines:

.. code-block:: text

   route: trunk wires put back on 4 nets: clk_trunk_1 clk_trunk_2 clk_trunk_0 core_clk
   route: 23 nets routed again, 0 violations and 6 on the trunk as read back, 0 antenna nets
   route: 80078 nets kept, of which 12 were free to move over changed cells, and 2 moved: _052566_ _092024_
   route: 0 other kept nets changed:

Timing before and after, from ``signoff run signoff/chenille.toml --only timing`` on run 8 and on a copy of
its build folder where ``final.tcl`` had read ``eco.odb``. The stage's own extraction read the same functional
figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Run 8
     - Run 8 with the ECO
   * - setup, func and bist, slow corner
     - -0.181 ns, 3 endpoints, -0.230 ns in all
     - +0.018 ns
   * - hold, func and bist, fast corner
     - +0.043 ns
     - +0.043 ns
   * - hold, shift, fast corner
     - -0.131 ns, 3 endpoints, -0.208 ns in all
     - +0.043 ns
   * - hold, shift, typical corner
     - -0.067 ns
     - +0.098 ns
   * - capacitance, ``odd_column[66]_reg/Q``
     - 317.8 fF, limit 300
     - passes, limit 600
   * - parasitics on every loaded net
     - passes
     - passes

The sign-off ended ``SIGNOFF FAIL`` only because the pending rows ``chenille:slack`` and
``chenille:electrical`` no longer have anything under them. The last setup path is
``spi_mosi`` into ``mosi_shift[0]`` on ``spi_sclk``, which only a faster delay cell would shorten.

The checks were seen to fail. With one checksum of ``route_wires.txt`` changed, the functional step stopped
before any repair with ``1 routed nets differ from route.odb before any change: _000001_``, and the routing
that moved 4 neighbours stopped the stage as described above. Run again on its own ``eco.odb``, the stage
found nothing to repair in either mode (shift hold +0.043 ns, functional setup +0.018 ns) and wrote
``eco.odb`` identical to its input in 111 s.

Not checked
-----------

Only the timing group of sign-off was run on the result. Routing, antenna, DRC, LVS, power and IR drop were
not, and the GDS was not streamed. The new wires were placed against the trunk as the router reads it, at
the default width. So a new wire next to a trunk segment could break the trunk's spacing, and only the kit's
DRC would show it. None of the 23 routed nets was checked for that by hand. A second round of repairs on an
ECO database has not been run since the trunk was frozen. The one earlier second round stopped on DRT-0206
because its trunk had been routed again. The stage still times each mode in its own session. The functional
repairs cannot see shift hold beyond keeping the delay cells, and the ECO's rerun and sign-off are what show
it.

Delay cells that every mode can spare
-------------------------------------

Run 13 left one setup miss, ``pix_data[1]`` into its pixel capture flop (-0.374 ns at the slow corner), on a
path of six delay cells. Two came from the functional hold repair at the slow corner and four from the scan
shift repair, each repair adding its own margin on top of the cells that were already there. Timed on run
13's extraction, the path kept far more hold slack than either mode needs::

    shift hold, fast corner   +0.977 ns
    shift hold, slow corner   +2.991 ns
    func hold, fast corner    +2.242 ns
    func hold, slow corner    +4.433 ns
    func setup, slow corner   -0.374 ns

The ``trim`` session times the functional mode and writes each delay cell of each setup path within the
margin, with its hold slack and its delay on the hold path at both corners. The ``shift`` session adds the
shift mode's hold slack and delay for the same cells, and then, for each endpoint, removes the slowest cells
first while the removed delay at every corner stays within the hold slack through every cell of the path less
0.15 ns, in both modes, and stops when the miss and the setup margin are covered. That margin lies above the
hold repair's own (0.03 ns), so the repair that follows does not put the cells back. A removed cell's loads
move to its input net, whose wire goes, and the ``func`` session routes that net with the others.

On run 13's routed database the stage removed one cell (1.126 ns at the slow corner)::

    trim: u_core.u_pix_in.u_write.capture_data[1]_reg/D misses by 0.524 ns with 6 delay cells, 1.126 ns of them removed
    func before: setup -0.026 ns (total -0.026), hold 0.043 ns (total 0.000)
    func after, extracted: setup 0.275 ns (total 0.000), hold 0.043 ns (total 0.000)
