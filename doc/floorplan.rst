Floorplan, pad ring, power grid and clocks
==========================================

Chenille-BVM is one flat level in a square die with the kit's 64-pad ring. The core was sized for 53%
utilization with the macros counted, and data flows across it from the southwest, where the clock and the
pixels enter, to the east side, where the results leave. The outline was derived from the first synthesis
of the full RTL (``WINDOW_LINES`` = 9), recorded in ``runs/first-placement.rst``, and fixed at RTL freeze in
``signoff/outline.txt``. The flow in ``flow/`` builds the rest of this floorplan from the synthesized netlist
on every run, and takes the die and core from that file, so that a small change in the cell count cannot
move the die.

Outline
-------

The core side followed from the cell area. The first synthesis gave 0.922 mm² of cells once the mapper's
buffers are removed, and turning every flop into a scan flop adds 0.133 mm², since ``sg13g2_sdfrbpq_1`` is
14.5 um² larger than ``sg13g2_dfrbpq_1``. With 1.301 mm² of macros the total was 2.356 mm², and at 53% the
core needs 4.445 mm², or 2,108 um a side. The core side and its origin are whole multiples of 30.24 um, which
is 63 sites of 0.48 um and 8 rows of 3.78 um, so that rows, sites and routing tracks line up. That rounds the
side up to 2,116.80 um. The frozen RTL, with the label shortage handling of the labeler, starts at 52.8% in
this outline, and the floorplan stage prints the figure on every run.

Outward from the core, each side needs these margins.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Width (um)
     - Note
   * - Seal ring and bond pad
     - 140
     - 77 um bond pad cell (``bondpad_70x70_tm2``, a 70 um pad and its 7 um bridge) outside each pad, and 63 um
       for the seal ring
   * - Pad row
     - 180
     - Height of every I/O cell and of the corner cells
   * - Core ring and its joins to the pads
     - 73.12
     - At least 60 um, rounded up so that the core origin lands on the 30.24 um step (13 steps, 393.12 um)

The die side is the core plus twice the origin, rounded up to a whole micron: 2,116.80 + 786.24 = 2,903.04,
so 2,904 um. The whole micron matters because the pad rows sit on a 1 um site, and a fractional die would
put the north and east pads 0.36 um further from the edge than the south and west ones.

The plan estimated 0.58 mm² of cells, a 1,890 um core and a 2,650 um die. The first synthesis has 61,747
cells without buffers against the 31,000 planned, and the cell area is 1.6 times the estimate. The split by
unit is in ``runs/first-placement.rst``.

Pad ring
--------

Each side holds sixteen pads between two ``sg13g2_Corner`` cells, in the order of the interface
specification. The row between the corners is 2,904 - 2 x 320 = 2,264 um long, so the pads stand on a
141.5 um pitch, with centres at 320 + (*i* - 0.5) x 141.5 um for position *i*, rounded to the 1 um site. Every
gap of about 61.5 um between two pads is closed with I/O filler cells (``sg13g2_Filler10000`` down to
``sg13g2_Filler200``), so that no supply pad abuts another pad, which the kit's rules do not allow for some
supply pads. A bond pad is placed outside the outer pin of every pad, and each chip port has its pin on its
bond pad.

The bond pad is drawn at build time by ``flow/bondpad.py`` with the kit's bond pad generator (``bondpad`` in
the kit's ``SG13_dev`` library: square, 70 um, TopMetal2 only, without stacked metals). It has no metal or
via below TopMetal2, so no TopVia2 lies under the passivation opening (``Pad.kR``). The pad stands 7 um off
the I/O cell and a TopMetal2 bridge of the pad's full 70 um width joins it to the cell's pad pin. The 7 um
gap keeps the opening 15.1 um from the I/O cell's active area (``Pad.d1R`` asks for 11.2 um), gives the
7 um of exit metal that ``Pad.fR`` recommends, and leaves 28.7 um from the opening to the seal ring
(``Pad.dR`` asks for 25 um). The bridge carries the worst DC current that any pad sees. If every output
sourced its rated current at once (22 outputs of 16 mA, one of 30 mA and one of 4 mA) through a single I/O
supply pad, that pad would carry 386 mA, which needs 24.1 um of TopMetal2 at the technology LEF's 16 mA/um.
The core's 104 mA through one core supply pad needs 6.5 um. The script checks the bridge against that
figure.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Side
     - Pads by position (supplies at 5, 6, 11 and 12 on every side)
   * - South
     - 1 ``clk``, 2 ``pix_clk``, 3 ``pix_frame_start``, 4 ``pix_line_start``, 5 ``VDD``, 6 ``VSS``,
       7 ``pix_valid``, 8 to 10 ``pix_data[12..14]``, 11 ``IOVDD``, 12 ``IOVSS``, 13 ``pix_data[15]``,
       14 ``rst_n``, 15 ``test_mode``, 16 ``scan_en``
   * - West
     - 1 to 4 ``pix_data[0..3]``, 7 to 10 ``pix_data[4..7]``, 13 to 16 ``pix_data[8..11]``
   * - East
     - 1 to 4 ``res_data[0..3]``, 7 to 10 ``res_data[4..7]``, 13 to 16 ``res_data[8..11]``
   * - North
     - 1 ``spi_sclk``, 2 ``spi_cs_n``, 3 ``spi_mosi``, 4 ``spi_miso``, 7 ``irq``, 8 ``res_ready``,
       9 ``res_valid``, 10 ``res_clk``, 13 to 16 ``res_data[12..15]``

Positions count from the west end on the south and north sides and from the south end on the west and
east sides. The floorplan script finds each pad by its instance name (``u_pad_<side>_<position>_<signal>``)
and fails if a position does not match exactly one pad.

Macros
------

All eleven SRAMs keep the orientation R0 or MX. Their pins are all on one long edge, the bottom in R0 and
the top in MX, and each macro turns that edge toward the logic that uses it. Every macro has a 40 um halo in
which no standard cell is placed, made by cutting the rows under it. Two macros whose pin edges face each
other stand 180 um apart, which leaves a 100 um band of cells between the two halos. Macros side by side
share one halo, since no pins lie on their short edges.

.. list-table::
   :header-rows: 1
   :widths: 18 16 10 22 34

   * - Wrapper instance
     - Macro
     - Orientation
     - Lower left in the core (um)
     - Region and what the pins face
   * - ``u_ls1``
     - 512x64
     - MX
     - 0, 149.76
     - West band, bottom; faces the line-store channel above
   * - ``u_ls0``
     - 512x64
     - R0
     - 0, 521.28
     - West band; faces the same channel from above
   * - ``u_ls2``
     - 512x64
     - MX
     - 0, 792.48
     - West band, top; faces the threshold datapath above it
   * - ``u_acc0``
     - 512x64
     - R0
     - 1332.00, 1925.28
     - Northeast, top pair; faces its read-modify-write channel
   * - ``u_acc1``
     - 512x64
     - MX
     - 1332.00, 1553.76
     - Northeast, top pair; faces the same channel
   * - ``u_acc2``
     - 512x64
     - R0
     - 1332.00, 1282.56
     - Northeast, lower pair; faces its channel
   * - ``u_acc3``
     - 512x64
     - MX
     - 1332.00, 911.04
     - Northeast, lower pair; faces the same channel
   * - ``u_void_tab``
     - 512x32
     - R0
     - 835.20, 1925.28
     - Beside the top pair; faces the run sums and run queue below
   * - ``u_lbl_line``
     - 512x32
     - MX
     - 1145.76, 540.00
     - Centre row under the accumulators; faces the labeler logic above
   * - ``u_eq_ball``
     - 512x16
     - MX
     - 1602.72, 540.00
     - Centre row; faces the labeler logic
   * - ``u_eq_void``
     - 512x16
     - MX
     - 1879.68, 540.00
     - Centre row, flush east; faces the labeler logic

The west band starts 150 um above the core's south edge, which leaves the southwest corner for the clock
pad's buffer, the pixel capture, the input FIFO and the reset synchronizers. The accumulator stack hangs
from the core's northeast corner and takes 4 x 191.34 + 2 x 180 + 80 = 1,205 um of height. The label
tables cannot stand in one row between the west band and the accumulator stack, because two 784.48 um
macros already take 1,569 um of the 2,117 um core width. They form a row under the accumulator stack
instead, flush with the east edge, 180 um below it, with their pins up toward the labeler logic and the
run-sum stage in the band between them and ``u_acc3``. The fitter and the record queue fill the southeast
under the row, near the east result pads, and the SPI, register file and BIST sequencer the northwest, near
the SPI pads.

Macros are found by query: the script looks for the one block instance whose name ends in
``<wrapper>.u_macro``. Positions are snapped down to the 0.48 um site grid, which also lies on the 5 nm
manufacturing grid, and macros placed in sequence take the snapped position of the one before, so that a
gap never shrinks below its halo. The script stops if a macro leaves the core or comes nearer than a halo to
another.

Power grid
----------

The core ring runs on TopMetal1 and TopMetal2, two 10 um lines per layer (``vdd`` and ``vss``) 5 um apart and
10 um outside the core, and it is joined to the four ``VDD`` and four ``VSS`` pads. TopMetal1 straps run
north to south, 6 um wide on a 75.6 um pitch for each net, and TopMetal2 straps run east to west, 5 um wide on
the same pitch. Metal1 rails follow every row and are joined to TopMetal1 where the straps cross them. The
kit's rule TM2.bR asks for 5 um between TopMetal2 lines wider than 5 um that run side by side for over 50 um,
so the ring lines keep 5 um and the straps stay at 5 um wide, 37.8 um from the neighbouring strap of the
other net.

Each SRAM has its supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` as upright Metal4 stripes. ``VDD!`` covers
only the 38.8 um next to the pin edge, apart from four full-height stripes, and ``VDDARRAY!`` the rest. A
macro grid crosses them with Metal5 stripes 3 um wide, alternating ``vdd`` and ``vss`` every 10 um, so that at
least two ``vdd`` stripes cross the short ``VDD!`` pins in both R0 and MX. The Metal5 stripes are joined
down to the Metal4 pins and up to the TopMetal1 straps that pass over the macro.

The placement stage runs ``check_power_grid`` on both nets and fails if any shape, pin or pad is left
unconnected. Static IR drop is judged at sign-off. ``make check-current-density`` then takes every resistor of
the sign-off IR run's solver (its ``vdd.current.csv`` and ``vss.current.csv``) and holds its current to the
technology LEF's DC limit on the final layout. A wire segment gets the limit per um times the narrowest metal
along it, where each point counts the widest shape of the net over it. A via segment is matched to the via
arrays of its two layers by geometry. The solver keeps its nodes ten routing pitches apart, at most 10 um, and
merges every node within half that spacing into a neighbour on the same shape. So a via segment's end may lie up
to 2.1 um from its cut on Metal1 to Metal5 and up to 5 um on the top metals, and that is the tolerance we
allow. An array shorter than the node spacing is a single node at its origin. A larger array is split over
several segments, and we count a cut for a segment only when no other segment can reach it. A segment whose
cuts are all within reach of another one is held to a single cut, which is conservative. On the run 8 layout
this puts the worst via at 22% of its limit, against 6% when every segment got its whole array. Any segment
that lies on no wire, pin or via fails the check, as does any segment over its limit.

The LEF gives each cut layer one DCCURRENTDENSITY figure. The LEF/DEF Language Reference (LEF syntax, Layer
(Cut), DCCURRENTDENSITY) reads that figure per um² of cut area. The kit's figures are the per-via limits of the
SG13G2 Process Specification, section 2.15 Maximum Current Densities (0.4 mA for Via1 to Via4, 1.4 mA for
TopVia1 and 10 mA for TopVia2). Read per area, a 0.19 um Via1 cut would be held to 0.014 mA, so we apply the
figures per cut as the process specification does. The same table allows Metal1 to Metal5 lines at their
minimum width a fixed 0.36 mA or 0.6 mA, which is more than the LEF's figure per um gives them, so the check is
slightly stricter than the kit there.

Clocks
------

``clk`` enters at the southwest corner (south position 1). The two forwarded clocks, ``pix_clk`` and
``spi_sclk``, drive only their capture logic next to their pads, and in test mode the clock muxes in
``clk_rst`` replace them by ``clk``. The result clock ``res_clk_div`` is defined on the output of the AND
cell in ``result_out`` that follows the divide-by-4 register, and ``res_clk`` is generated from it on the
port. Placement figures are taken with ideal clocks.

The ``clk`` tree is built after placement in ``flow/cts.tcl``. A trunk of ``sg13g2_buf_16`` buffers about
700 um apart runs from the pad east along the core's south edge, clear of the west SRAM band, and then north
to the core centre. Every legalisation after the trunk keeps 6 sites free on each side of a trunk buffer, and the rows just above
and below each trunk buffer are cleared once before the tree is built, so that the trunk's wide wires reach
the buffers' pins past no other cell. Its nets carry a double-width, double-spacing rule, and the global router keeps them, with
every tree net that clocks no register directly, on Metal4 to TopMetal1 (Metal4 and TopMetal1 vertical,
Metal5 horizontal). After global routing those upper nets are routed again on a map that holds only
themselves, so that no signal takes the one TopMetal1 track that a clock net needs over an SRAM
(``flow/clock_route.tcl``, ``runs/release-1.1.rst``): first on Metal5 and TopMetal1, whose vertical wire has
a fortieth of Metal4's resistance, and then, for the few that go round one another where they cross the
line-store SRAMs, again with Metal4. The nets from the pix_clk and spi_sclk pads to their trees, which the
router counts among the signals, are routed again on TopMetal1 and TopMetal2 alone (``flow/clock_pads.tcl``),
since the input pad's core-side driver is weak and the pix_clk net crosses 1.1 mm of the die. The last trunk buffer stands at the
centre and feeds every sink except the 21 clock gates and the two clock muxes. The gates hang on two branches
that leave the trunk one stage earlier, so that the gate's own delay is made up. The four unit gates in front
of 500 registers or more (labeler, threshold, fitter and result queue) have one branch to themselves, as the
unit gates had in release 1.1, and the 17 smaller gates share the other. On a single branch over all 21 gates
the tree builder gave it a third level, and the deepest gated trees came 0.38 ns later than before
(``runs/clock-tree.rst``). No gate is cascaded below another, so every gated tree starts at one of those
branches. Each gate and mux is moved to the middle of the registers
it drives by a query in the placement script (``flow/place.tcl``) after global placement, and detailed
placement legalises it there, because a single-strength gate output driving a long wire to its subtree cost
1.1 ns. The tree builder then builds a tree below every gate, with ``sg13g2_buf_4`` leaves, and the tree
script stops if a gate still drives more than 8 pins.

The test input of each clock mux (``clk`` in test mode) has a branch of its own. It leaves the trunk at the
nearest trunk buffer from which an L-shaped path to the mux clears every macro and its halo, with a buffer at
least every 600 um, and with the default wire rule. Both muxes sit west of the core centre, where the
registers they drive are, and the west SRAM band lies between them and the south leg of the trunk, so both
branches leave the last trunk stage, run north and then west. Taken from the gate branch at the core centre,
as it first was, the pixel clock in test mode came 0.5 ns after the rest (2.71 ns at the slow corner in run 8),
which also made the tester's ``pix_valid`` miss hold at the pixel capture flop. A first branch straight across
the SRAM band crowded the upper layers over the macros' grid, and global routing did not converge. A branch
that is too early is padded: with test mode on, buffers go in front of the mux's test input until its
registers' median latency is within 0.1 ns of the median of all registers. The functional
input of each mux is not changed.

Below the trunk the tree builder works on the tap and on each gated net, with leaf clusters of at most 8
sinks (the Liberty fanout limit binds clock nets too) and buffers at most 400 um apart. The builder splits each
tree's sinks in halves by count, so where a gate's registers lie in two groups of unequal size, clusters of the
larger group can hang on a branch built for the other. In run 13 nine leaf buffers of the threshold unit's tree
stood beside its gate but hung on final buffers 600 to 740 um to the south, and their registers came 0.4 ns
after their neighbours at the slow corner. A leaf buffer more than 400 um from its driver is therefore moved to
the nearest final buffer of the same tree that stands within half that distance and drives fewer than 8 pins.
Three passes follow:

* a net that drives more than 8 loads is split by position behind extra buffers;
* a load other than a buffer on a long or mixed tree net gets a buffer beside it, so that the net stays on
  the upper layers;
* the free tree and the gated trees are brought level in rounds, one buffer per pin each round. The target is
  the latest median latency among the free registers and the registers behind each gate, as the tree builder
  left them. A gate whose registers' median is more than 0.1 ns early gets a buffer in front of its clock
  input, and an early free tree gets an ``sg13g2_buf_16`` between the tap and its root. Three quarters of the
  registers sit behind gates, so the free tree is usually the group that is raised. A macro clock pin is held
  within 0.23 ns before the registers' median and no later, because the read path from the macro binds and
  the macro inputs need 1 ns of hold at the slow corner.

The insertion delay from the pad and the skew are measured by ``scripts/check_clock_tree.tcl`` in every mode
and corner.

.. list-table::
   :header-rows: 1
   :widths: 16 24 14 14 32

   * - Clock
     - Source
     - func, bist (ns)
     - shift (ns)
     - Reaches
   * - ``clk``
     - port ``clk``
     - 8.333
     - 40
     - the core; in shift, every scan flop
   * - ``pix_clk``
     - port ``pix_clk``
     - 10
     - not defined
     - pixel capture and the FIFO write side
   * - ``spi_sclk``
     - port ``spi_sclk``
     - 40
     - not defined
     - the SPI shifter
   * - ``res_clk_div``
     - AND cell output in ``result_out``
     - 33.333
     - not defined
     - the ``res_clk`` pad
   * - ``res_clk``
     - port ``res_clk``
     - 33.333
     - not defined
     - the board, with ``res_data`` and ``res_valid``

The constraints are in ``constraints/``: ``func.sdc`` and ``bist.sdc`` both read ``functional.tcl``, and
``shift.sdc`` holds scan test, shift and capture cycles alike (see ``doc/scan.rst``). ``common.tcl`` has what every mode shares: 10 pF on every output, a 1 ns
input transition, 5% derates early and late on cells and nets, and 0.25 ns setup and 0.05 ns hold
uncertainty.

Routing and finishing
---------------------

After the tree, ``flow/post_cts.tcl`` repairs setup and hold with the slow and fast corners loaded together.
The scan enable is left free there, so that the shift paths along the chains get hold repair, while test
mode stays low. With both corners in one session the forwarded ``res_clk`` carries the slow corner's
latency at the fast corner too, so the flow leaves hold at the result port to sign-off, which takes one
corner at a time.

Global routing (``flow/grt.tcl``) holds back 65% of Metal2, 50% of Metal3 and 15% of the layers above, which
keeps detailed routing to about 20 minutes on 12 threads. Setup and hold are repaired again on the global
routes. After ``repair_design`` and before timing repair, ``flow/antenna_diodes.tcl`` puts an antenna diode
(``sg13g2_antennanp``) beside every input whose gate would pass a ratio of 300 if the whole direct wire to its
driver were charged to it. The estimate is coarse, so it only takes the worst gates ahead of routing, and the
antenna stage after the ECO takes the rest from the routed wires. A diode already on the net counts for the
gate it was placed for, for gates within 5 um of it and for gates farther from the driver than it is. A macro
input's diode stands just outside the halo, and the query runs again for the repeaters that timing repair and
hold repair in scan shift add. Last, ``repair_antennas`` adds diodes with a 30% margin on the ratio where
OpenROAD's own check still finds a violation. ``flow/shift_hold.tcl`` then reads the shift constraints and
repairs hold alone: the scan inputs are budgeted from the ``clk`` pin, while the first flop of each chain sees
``clk`` about 2 ns later.
``flow/drt.tcl`` places the fill cells (``sg13g2_fill_*``, no decap cells, because those break M1.b), routes,
and repeats antenna repair and routing up to three times. After the ECO stage, ``flow/antenna.tcl`` reads
every gate's cumulative antenna ratio from the routed wires as the strict reading of the kit's ``Ant.b`` rule
does (``make antenna-strict``), which credits a driver or diode only from the layer that joins it
(``runs/antenna.rst``). It puts an antenna diode (``sg13g2_antennanp``) beside every gate above 170, a macro
input's just outside the halo, routes those nets again and reads the ratios once more, for up to three rounds,
and stops the flow if a gate stays above 177. ``flow/final.tcl`` extracts the routed chip with the platform's
rules, reports its timing and writes the final database and netlist.

The GDS (``flow/gds.mk``) is streamed from the final database with the kit's cell, pad and SRAM layouts and
the bond pad drawn by ``flow/bondpad.py``, and every port is labelled on its bond pad. The kit's seal ring
generator then draws the ring at the die edge, and ``flow/fill.py`` adds our own fill in tiles. Active and
poly fill keep 1.2 um from every cell, and metal fill keeps the kit's spacing to existing metal, with smaller
shapes in the gaps that routing leaves. Front-end fill keeps 12 um from the bond pads, and Metal1 to Metal5
fill runs under them, inside each pad's outline, as the kit's own bond pad allows. Without it Metal2 came to
32.0% against the global 35%, because the pads no longer carry the lower metals. The kit's density rules are
checked by sign-off's DRC.
