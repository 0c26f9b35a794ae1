Scan
====

Every flip-flop in Chenille-BVM is a scan flip-flop, and all of them sit on eight chains that shift at
25 MHz on ``clk``. Chain *i* enters on ``pix_data[i]`` and leaves on ``res_data[i]``, for *i* from 0 to 7,
so the tester needs sixteen data pads and the three control pads ``clk``, ``test_mode`` and ``scan_en``.
The chains are balanced within 5% of one another. They are stitched by location from west to east, which
is the direction from the scan-in pads to the scan-out pads, and each chain takes the flops of one clock
branch together, so that it needs few lockup latches.

Test mode in the RTL
--------------------

The RTL carries everything that scan needs except the chains themselves.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - What it does with ``test_mode`` or ``scan_en`` at 1
   * - ``clock_mux`` in ``clk_rst`` (two)
     - ``test_mode`` puts ``clk`` on the pixel and SPI domains, so every scan flop shifts on one clock.
   * - ``reset_sync`` (three)
     - ``test_mode`` bypasses the synchronizers, so ``rst_n`` reaches every flop directly.
   * - ``clock_gate`` (21, ``sg13g2_slgcp_1``)
     - ``scan_en`` is the test enable (``SCE``) of every gate, so a gated unit or register bank shifts
       whatever its functional enable holds. Four gates stop whole units, and 17 bank gates clock register
       banks that load on few cycles.
   * - ``scan_mux`` in front of ``res_data[7:0]``
     - ``test_mode`` selects the scan-out input, which the stitching connects to the end of a chain.
   * - ``spi_slave`` bit counter
     - Its reset is ``rst_n`` combined with ``spi_cs_n``, so the tester holds ``spi_cs_n`` at 0.

The flip-flops become scan flip-flops (``sg13g2_sdfrbpq_1`` and ``_2``) in ``flow/scan.tcl``, before the
power grid is built, because the swap crashes once the grid exists. Their scan enable pins are joined to
the core side of the ``scan_en`` pad there, so that placement and repair see its real fanout. The scan
data inputs stay open until global placement has put every flop in its place.

Stitching
---------

``flow/scan_stitch.tcl`` works on the global placement, as a hook of ``flow/place.tcl``, or alone on a
placed database. It stitches the whole chip in one pass.

1. Each flop's clock branch is found by tracing its clock pin back through buffers and inverters to the
   first other driver. That is the ``clk`` pad, the output of a clock mux, or the output of a clock gate,
   so the design has 24 branches: the ``clk`` pad, the two clock mux outputs and the 21 gate outputs. A
   falling-edge flop would stop the run.
2. The first stage of every synchronizer (instances named ``*.stage1_reg``, from ``sync_bit`` and
   ``reset_sync``, which include the Gray pointer synchronizers of ``pix_in``) is paired with the flop
   that its output feeds. The pair is ordered as one item, first stage ahead of second stage. No chain
   can then end on a first stage, and no lockup latch ever follows one, so the crossing check still
   finds a first stage that feeds only its second stage.
3. The flops are sorted by height and cut into eight bands of equal count, from south to north. Band *i*
   becomes chain *i*, because ``pix_data[i]`` and ``res_data[i]`` sit at the same height on the west
   and east sides, in the same south-to-north order.
4. A branch with at most 40 flops in a band moves to a neighbouring band that also holds it, the one
   with more of it. As many flops come back the other way, taken from the near edge of a branch that both
   bands already hold, so the bands keep their counts and a chain sheds the branches that only touch its
   band.
5. Inside a band the flops of each branch form one group, and the chain runs through every group in one
   piece. A group is run either as a serpentine of columns from one side to the other, or out along its
   southern or northern half and back along the other half, which leaves the chain on the side where it
   came in. For *n* flops spread over *W* by *H*, a serpentine's wire is about *H* *W* / *w* + *n* *w* / 3
   for a column width *w*, which is smallest at *w* = sqrt(3 *H* *W* / *n*). For 800 flops over 2,100 by
   265 um, that is about 46 um.
6. The order of the groups and the way through each are chosen for the shortest estimated wire from the
   scan-in pad to the scan-out mux. The groups start in the order of their middles from west to east,
   and one group at a time moves to any place in the order where the chain gets shorter, until no move
   helps. For each order, every way through a group is weighed against every way through the group
   before it, which gives the shortest combination. A chain thus changes branch once between two groups
   and has one lockup latch fewer than it has branches.
7. Scan inputs are connected in order. The first flop of chain *i* takes the net from the ``p2c`` pin
   of the ``pix_data[i]`` pad, and the last flop's ``Q`` replaces the tie on the ``A1`` input of
   ``u_core.g_scan_out[i].u_scan_mux.u_cell``. A tie cell left without a load is removed.
8. A lockup latch goes between two flops on different branches, as described below.
9. The new cells are legalized with ``detailed_placement``, with the flow's padding.

The script writes ``chains.txt`` (one line per chain with its length, lockup count, estimated wire,
pads and end flops, then one line per lockup latch) and ``chain_order.txt`` (every flop of every chain
in shift order, with its clock branch) into the scan build folder.

Lockup latches
--------------

The pixel and SPI domains reach their flops through the clock muxes, and four units and 17 register banks
run behind clock gates. Their trees are built separately, so two neighbouring flops on a chain can see the
same ``clk`` edge several hundred picoseconds apart. Where a chain goes from one branch to another, we
insert an ``sg13g2_dllrq_1`` latch (``u_scan_lockup_<chain>_<n>``) with its ``RESET_B`` tied high by its own
``sg13g2_tiehi``.

The latch's ``GATE_N`` takes the clock of the launching flop, the one before it on the chain. The latch
is then open while that clock is low and closed while it is high. Data launched at a rising edge is held
back until the falling edge, so the capturing flop, whose own rising edge may come late by anything up
to half a period, still takes the previous bit. Clocking the latch from the capturing branch would leave
it open at the launching edge whenever that branch is late, which is exactly the case it has to cover.
The latch adds no shift cycle, so a chain's length is its number of flops.

The latches are placed beside their launching flop. In the sign-off configuration they are latches in
the final netlist, so they must be listed under ``[[allow]]`` as ``u_scan_lockup_*`` with this reason.

Chain lengths
-------------

The placed chip of run 13 has 9,278 scan flops on seven clock branches, which gives these chains. The
figures come from ``chains.txt`` of that run's stitching and are copied into the hand-off file by a script.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 12 12 22

   * - Chain
     - Scan-in pad
     - Scan-out pad
     - Flops
     - Lockups
     - Wire (mm, estimate)
   * - 0
     - ``pix_data[0]`` west 1
     - ``res_data[0]`` east 1
     - 1,159
     - 16
     - 27.1
   * - 1
     - ``pix_data[1]`` west 2
     - ``res_data[1]`` east 2
     - 1,160
     - 12
     - 25.8
   * - 2
     - ``pix_data[2]`` west 3
     - ``res_data[2]`` east 3
     - 1,160
     - 56
     - 42.4
   * - 3
     - ``pix_data[3]`` west 4
     - ``res_data[3]`` east 4
     - 1,160
     - 63
     - 31.6
   * - 4
     - ``pix_data[4]`` west 7
     - ``res_data[4]`` east 7
     - 1,159
     - 52
     - 26.9
   * - 5
     - ``pix_data[5]`` west 8
     - ``res_data[5]`` east 8
     - 1,160
     - 47
     - 30.5
   * - 6
     - ``pix_data[6]`` west 9
     - ``res_data[6]`` east 9
     - 1,160
     - 26
     - 28.9
   * - 7
     - ``pix_data[7]`` west 10
     - ``res_data[7]`` east 10
     - 1,160
     - 12
     - 29.2

The chains differ by one flop (0.09%), against the 5% that the specification allows. Most of the 284 lockup
latches of run 13 join flops of the fitter, threshold and labeler behind their clock gates to ungated flops
placed among them. The bank gates add branches among the free flops of the accumulator, the result queue and
the register file, and among the gated flops of the labeler and the fitter. The chains of release 1.2 are
given by its trial build's ``chains.txt``. On run 26 they hold 1,160 flops each, with 603 lockup latches.

Lockup latches with the bank gates
----------------------------------

Run 26, the trial build with the 17 bank gates, has 603 lockup latches against 284 in run 21 (release 1.1).
We read both routed databases, tracing every chain back from its scan-out mux to its ``pix_data`` pad and
every clock pin back through the tree to its clock gate, its clock mux or the ``clk`` pad. In both, each
latch sits where its chain changes branch and takes the launching flop's clock, and no change of branch
lacks one.

Run 26 has 24 branches where run 21 has 7. The 3,259 flops of the bank gates come off the free clock, which
falls from 3,810 flops to 2,114, and off the labeler and fitter gates, which fall from 2,704 to 1,442 and
from 950 to 651. These flops are placed among those of the tree they left, so the columns of the stitch mix
more branches. Recomputed on the final placement, a column holds 2.3 branches on average against 1.6, and
281 of 433 columns hold more than one branch against 210 of 432. The table gives the latches by the branches
of the flops on their two sides.

.. list-table:: Lockup latches by the branches they join
   :header-rows: 1
   :widths: 52 24 24

   * - Branches
     - Run 21
     - Run 26
   * - Free clock and a unit gate
     - 195
     - 113
   * - Two unit gates
     - 50
     - 12
   * - Clock mux and a branch other than a bank gate
     - 39
     - 43
   * - Bank gate and the free clock
     -
     - 129
   * - Bank gate and a unit gate
     -
     - 174
   * - Two bank gates
     -
     - 118
   * - Bank gate and a clock mux
     -
     - 14
   * - Total
     - 284
     - 603

The stitch's own ordering, run again on run 26's final placement, gives 597 latches (the stitch itself ran
on the global placement). With every bank folded into the tree that it would hang on without its gate (the
labeler or fitter gate for the banks inside those units, the free clock for the others), it gives 286, about
as many as release 1.1. So about 310 of the latches come from the bank gates' own branches, and the new
placement adds almost none.

Ordering each chain by branch would cut the count to one latch for each branch that a chain crosses. We
recomputed that on the same flops, with every chain keeping its own 1,160 flops and every branch laid out as
a serpentine of its own, west to east. Run 26's chains cross 7 to 13 branches, which leaves 72 latches. The
estimated chain wire grows by 13%, because a bank's flops are spread along the band and each branch then
runs the band on its own. Cutting the whole chip into eight chains of whole branches leaves 23 latches, one
fewer than the branches, but a chain then no longer lies between its own pads.

.. list-table:: Lockup latches by chain order, recomputed on the final placement
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Order
     - Run 21 latches
     - Run 26 latches
     - Run 21 wire (mm)
     - Run 26 wire (mm)
   * - As stitched and routed
     - 284
     - 603
     - 246.8
     - 274.7
   * - Stitch recomputed
     - 282
     - 597
     - 242.6
     - 269.3
   * - Stitch recomputed, banks folded into their parent tree
     - 282
     - 286
     - 242.6
     - 246.1
   * - Each chain ordered by branch
     - 31
     - 72
     - 267.8
     - 311.1
   * - Whole chip ordered by branch, cut into eight
     - 6
     - 23
     - 411.3
     - 422.9

The wire is the Manhattan length through the flop centres, from the scan-in pad to the scan-out mux, as
``chains.txt`` counts it. Only the first row was built. The others were neither stitched nor routed, so
their hold repair and routed wire are not known.

The stitch is the same in release 1.2. The clock tree's skew and the hold margin in shift came right without
it (run 30, the release run: register skew 0.458 ns in ``shift`` at the slow corner, hold +0.070 ns at the fast
corner), and the latches cost 1.4 mW of the 82.6 mW on the workload.

Chains ordered by branch
------------------------

The stitch now orders each chain by branch, as steps 4 to 6 of the stitching describe. The trial of the
branch order is release 1.2's flow with only ``flow/scan_stitch.tcl`` changed, run with ``make flow-place``
and then ``make build/flow/grt_shift.odb`` through the clock tree, global routing and the hold repair in
shift. It was neither routed nor signed off. Its place log agrees with run 30's line for line up to the
stitch, apart from run times, so both stitches start from the same global placement.

The chains keep 1,160 flops each and have 51 lockup latches against 603. The estimated wire grows by 1.1%,
not by the 13% of the serpentine per branch computed above. A branch can be run from east to west, or out
along one half and back along the other, so the chain need not cross the band empty to start the next
branch from the west, and the branches are put in the order that gives the shortest wire. Chains 0, 3 and 4 grow by about 16%, and chains 2 and 6 get shorter by
21% and 10%.

.. list-table:: Chains of run 30 and of the trial of the branch order, from ``chains.txt``
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Chain
     - Run 30 lockups
     - Trial lockups
     - Run 30 wire (mm)
     - Trial wire (mm)
   * - 0
     - 39
     - 5
     - 27.1
     - 31.4
   * - 1
     - 68
     - 7
     - 30.9
     - 32.0
   * - 2
     - 106
     - 9
     - 50.5
     - 40.0
   * - 3
     - 103
     - 5
     - 33.7
     - 39.5
   * - 4
     - 96
     - 5
     - 29.6
     - 34.2
   * - 5
     - 111
     - 11
     - 34.5
     - 35.1
   * - 6
     - 49
     - 5
     - 34.2
     - 31.0
   * - 7
     - 31
     - 4
     - 29.7
     - 30.0
   * - Total
     - 603
     - 51
     - 270.3
     - 273.2

Fewer latches also need fewer hold cells. Run 30 has 381 delay cells in front of latch inputs, for the
latch's hold check at its closing edge, and the trial has 37. We counted the cells named ``hold*`` in each
database and followed each one's output, through further delay cells and latches, to the pins that it
feeds. The hold repair in shift adds 40 cells more than in run 30, 28 on scan inputs against 12 and 114
on capture paths against 90, so the saving comes from the repair after the clock tree.

.. list-table:: Hold delay cells of run 30 and of the trial of the branch order
   :header-rows: 1
   :widths: 52 24 24

   * - Cells
     - Run 30
     - Trial
   * - After the clock tree (``cts.odb``)
     - 1,513
     - 1,183
   * - Added in the hold repair in shift (``shift_hold.log``)
     - 103
     - 143
   * - After the hold repair in shift (``grt_shift.odb``)
     - 1,708
     - 1,431
   * - Of these, feeding a lockup latch
     - 381
     - 37
   * - Of these, feeding a scan input
     - 271
     - 313

The standard cells of ``grt_shift.odb`` cover 1,298,829 um² against 1,327,308 um² in run 30, of which
the lockup latches and their tie cells take 1,851 um² against 21,882 um² and the hold cells 23,359 um²
against 27,898 um². The worst setup slack of the placement's last repair is +0.051 ns against +0.050 ns
(``place.log``). ``scripts/check_floorplan.tcl`` and ``scripts/check_scan_balance`` pass on the trial's
placed database, and ``make scan-flush`` passes all eight chains on it, with a sequence file written from its
``chains.txt`` by ``scripts/scan_sequence``. The routed wire, the shift hold slack after routing, the
register skew and the power are not known until the trial is routed and signed off.

Release 1.3 is built with these chains (run 35, ``runs/area.rst``). ``make scan-wire`` on its final database
traces every scan input back to the flop, latch or pad that launches its bit. The nets that serve the chains
alone carry 18.6 mm of routed wire against 82.2 mm in release 1.2 (run 30), and the flop outputs that feed a
scan input and functional loads 823.6 mm against 792.0 mm, 4.0% more. The chains pass through 367 delay cells
against 691. Hold in the shift mode is +0.044 ns at the fast corner, at the SRAM input that is also the
functional worst; the register skew in shift is 0.502 ns at the slow corner against 0.458 ns; and the 51 lockup
latches take 0.11 mW against 1.41 mW on the workload.

Run 36, the layout of the interface mends, is stitched the same way. Without the pixel capture registers it
has 9,278 scan flops in chains of 1,159 and 1,160 flops (balance 0.09%) with 45 lockup latches, and chain 0
now starts at ``u_core.u_thresh.u_window.history_sum[55]_reg`` (``handoff/scan_sequence.txt``).

Shift sequence
--------------

The tester runs every cycle with the same timing, taken from the shift constraints (inputs 40% and
outputs 50% of the period, as for the SPI host at the same rate).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Timing in each 40 ns cycle
   * - ``clk``
     - Rises at 0 ns and falls at 20 ns
   * - ``pix_data[7:0]``, ``scan_en``
     - Change at 16 ns and hold until 16 ns of the next cycle
   * - ``res_data[7:0]``
     - Strobed at 20 ns

An input driven in a cycle is taken by the rising edge that starts the next cycle, and the strobe in a
cycle reads the state after the rising edge that started it. Throughout the test, ``test_mode`` is 1,
``rst_n`` is 1 once the start-up is done, ``spi_cs_n`` is 0, ``pix_clk`` and ``spi_sclk`` are 0, and the
other inputs are 0. The start-up sets ``test_mode`` while ``rst_n`` is 0, gives two ``clk`` cycles in
reset, and releases ``rst_n`` with ``clk`` stopped low, because in test mode the release reaches the flops
without a synchronizer.

``constraints/shift.sdc`` times shift and capture cycles together. It holds ``test_mode`` at 1, so ``clk``
reaches every register through the clock muxes, and leaves ``scan_en`` free, so that every register is timed
both from its scan input (shift) and from its functional input (capture). ``scan_en`` itself is a tester input
with the same budget as the scan data. Capture turns the paths between clock domains into paths on one
clock: the pixel FIFO's pointers and words between the pixel capture and the core, and the SPI holding
registers. The ports that are timed against ``pix_clk``, ``spi_sclk`` and ``res_clk`` in operation are
timed against ``clk`` with the tester's budgets, counted from the ``clk`` pin as sign-off counts budgets at
pads. Setup is easy at 25 MHz, but hold is checked at every corner like any other path, and the flow repairs
hold in this mode after global routing (``flow/shift_hold.tcl``). The 0 ns minimum at the pin asks for about
the insertion of ``clk`` as delay on each scan input's capture path, which that path's functional setup must
then carry. Hold repair in one mode overshoots what the other needs: in run 13 the six delay cells on
``pix_data[1]`` left 0.98 ns of shift hold slack at the fast corner and missed functional setup by 0.374 ns.
The post-route ECO therefore removes delay cells from functional setup misses as long as every mode and
corner keeps 0.15 ns of hold slack (``runs/eco.rst``). Capture at 25 MHz tests these crossings for stuck-at faults only, not against
their bounds in operation. The tester drives only ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and
``pix_data[7:0]``, and every other input, which it holds at 0, is held at 0 in the constraints too. Timed as
switching inputs against ``clk``, they would need hold delay for the 2 ns of ``clk`` insertion, on pins whose
windows in operation are short: in run 12 that delay took ``spi_mosi`` 1.2 ns past its functional setup, and
``spi_cs_n`` would get a removal check on a reset path with a 4 ns recovery window. The first flop of each
chain gets a buffer of its own off the scan input before the shift hold repair, so the delay that it needs
stays off the pixel FIFO's storage flops that share the pin.

A shift takes as many cycles as the longest chain (1,160). The first bit driven ends in the flop next to the
scan-out pad, and a shorter chain simply passes its first extra bits out through ``res_data``. A pattern
is a shift of 1,160 cycles with ``scan_en`` at 1, one capture cycle with ``scan_en`` at 0, and the next
shift, during which the captured values come out while the next pattern goes in. At 25 MHz a pattern
takes 1,161 cycles, or 46.4 us. The exact sequence for the tester, with the lengths and end flops of the
current layout, is in ``handoff/scan_sequence.txt``. It is generated by ``scripts/scan_sequence`` from the
chain report (``make scan-sequence``) and is not edited by hand. Its last section repeats the flush in a
fixed form, one item a line, which the tester's program and the flush simulation read.

Checks
------

``scripts/check_scan_balance`` reads the chain report and fails unless it lists exactly chains 0 to 7,
each from its own ``pix_data`` pad to its own ``res_data`` pad, with the longest at most 5% longer than
the shortest and as many lockup lines as the chain lines count. It also fails on a missing report or any
line it cannot parse. It was run on a report with one chain lengthened to 700 flops, one with a chain
missing and one with an extra unreadable line, and failed on each.

``scripts/scan_flush`` runs the tester's flush from ``handoff/scan_sequence.txt`` on the netlist that
OpenROAD writes from a placed or final database, on Verilator. The standard cells and pads are built from
the kit's Liberty with Yosys ``read_liberty``, the SRAMs use the kit's models, and bond pads and pad fillers
get empty modules. The clock gate and the clock mux cell come from ``tests/scan/scan_flush_cells.sv``,
because Liberty gives the clock gate no function. There the gated clocks rise 2 ns and the muxed clocks 3 ns
after the ``clk`` root. Otherwise the netlist has no delays, so a chain that steps onto a later branch
without a lockup latch, or through a latch on the wrong clock, takes the new bit at that step and comes out
short.

The bench ``tests/scan/scan_flush_tb.sv`` holds no figures of its own. It reads the flush data block at the
end of the sequence file (period, ``clk`` fall, input and strobe times, held pads, reset and idle cycles,
chain lengths and the stream) and runs the start-up as the file describes it: ``test_mode`` set with
``rst_n`` low, two ``clk`` cycles in reset, the release with ``clk`` stopped and one idle period. In cycle
*k* it drives bit *k* of the stream at 16 ns and strobes ``res_data`` at 20 ns, just ahead of the falling
edge. From cycle length(*i*) + 1 on, every strobe of chain *i* must equal the bit driven length(*i*) cycles
earlier, and the cycle in which the single one comes out gives the measured length. A file that the bench
cannot read whole (no block, an unknown item, a missing chain, held pad or timing line, a bad pattern)
stops the run before the first cycle with ``FAIL  sequence file:`` and the reason. The run prints
``N passed, N failed``, and the script fails unless all eight pass.

The stream is the same on every chain except for 16 copies of an 8-bit word of each chain's own. A single
one finds a chain of the wrong length, and the own word finds two chains of equal length whose ends reach
each other's scan-out pad.

On the final database of run 13, with the sequence file written from that run's chain report, all eight
chains passed (``make scan-flush``, 3,834 or 3,835 bits compared a chain, 225 s to build on two threads and
1 s to shift). The check was seen to fail on that netlist as follows:

* ``make scan-flush-cases`` gives it a copy of the sequence file with chain 3 one flop short, which fails
  chain 3 alone, a copy without the flush data, which stops with ``FAIL  sequence file: no complete flush
  data block``, and a missing file, which fails before the build.
* With the scan-out mux inputs of chains 1 and 2 swapped in a copy of the netlist, both chains still gave
  the single one after 1,160 cycles but failed 32 of 3,834 bits each, all in the own words. The other six
  passed.

Delay-annotated flush
~~~~~~~~~~~~~~~~~~~~~

``make scan-flush-sdf`` runs the same bench and the same sequence file with the signed-off delays of one
corner, on Icarus. ``SCAN_FLUSH_SDF_CORNER`` selects ``slow`` or ``fast``, and ``SCAN_FLUSH_SDF_DB`` and
``SCAN_FLUSH_SDF_SIGNOFF`` name the final database and sign-off's folder (``build/flow/final/chenille_chip.odb``
and ``build/signoff/chenille`` by default). ``scripts/scan_flush_sdf`` works in four steps.

#. OpenROAD reads the corner's Liberty as sign-off reads it (the kit's cells and pads, sign-off's own copy
   of the 512x64 SRAM view and the kit's views of the other two), the final database and sign-off's
   parasitics of that corner, and writes the netlist and the SDF (``flow/scan_sdf.tcl``).
#. ``scripts/sdf_for_icarus.py`` writes simulation copies of both, described below, and lists every SDF
   entry that it leaves out with the rule that left it out.
#. Icarus builds the bench of ``make scan-flush`` with the kit's Verilog models, at ``-Tmax`` for the slow
   corner and ``-Tmin`` for the fast one. A second top, ``tests/scan/scan_flush_sdf.sv``, annotates the
   chip at time 0, before the bench's first clock edge.
#. ``vvp -sdf-verbose`` annotates and runs the flush, which is judged as in ``make scan-flush``.

OpenSTA writes the corner's delays into both the minimum and the maximum field, so ``-Tmin`` and ``-Tmax``
pick the same figures to within 0.1 ps. We keep the usual choice all the same. The design's netlist is never
changed, only the copies.

.. list-table:: What the simulation copies change
   :header-rows: 1
   :widths: 22 38 40

   * - Item
     - In the copies
     - Reason
   * - Instances
     - Grouped 256 at a time into modules of their own (317 on run 15), with plain names
       (``u_core.u_accum.x_reg`` becomes ``u_core_u_accum_x_reg``). Fill and decap cells are left out.
     - Icarus splits SDF names at dots, and it finds every instance and pin by a linear search of the
       scope. With all 81,100 instances in one scope, the ``INTERCONNECT`` entries alone took 52 minutes on
       run 13. In groups the whole annotation takes a minute.
   * - SRAMs
     - Each macro sits in a wrapper whose ports are single bits, and the SDF names the wrapper's pins.
     - Where a net reaches a bus port through a concatenation, Icarus finds no interconnect path for one
       other load of that net (``Could not find intermodpath!``, 211 loads on run 15).
   * - ``INTERCONNECT`` at chip ports and bond pads
     - Left out (96), each after a check that its delay is zero
     - Icarus has no interconnect path into a chip port or an ``inout`` pin.
   * - ``COND`` ``IOPATH``
     - Left out (82,501), each after a check that an ``IOPATH`` without a condition joins the same pins
     - Icarus parses a ``COND`` written with ``&&`` (Liberty's single ``&`` is a syntax error to it) but
       does not apply it. The ``IOPATH`` without a condition goes onto every modpath between the two pins.
   * - SRAM ``IOPATH`` to single bus bits
     - One ``IOPATH`` per bus, with the smallest and the largest bit delay as minimum and maximum
     - The model has one modpath for the whole bus.
   * - ``TIMINGCHECK``
     - Left out (169,815 checks at slow)
     - Icarus runs no timing checks and warns at each one.
   * - Kit models
     - Copied with ``timescale 1ns/1ps``
     - At the models' 10 ps precision Icarus rounds every annotated delay to 10 ps.

A partial annotation is worse than none. On run 13 a run with the cell delays cut off at the first SRAM
lost 94 to 146 flops on every chain, because a flop with no delay on ``Q`` hands its new bit to a neighbour
whose clock comes later through the tree. The script therefore fails on any of these:

* an SDF entry or netlist statement that the copy cannot parse, an instance that the netlist lacks, a
  ``COND`` without its ``IOPATH`` between the same pins, or a nonzero delay at a chip port or bond pad;
* any build message other than the models' 68 ``ifnone`` edge paths, exactly those, and the timing checks;
* any ``SDF ERROR``, ``SDF WARNING``, ``sorry`` or other error at run time, except the bus modpath message
  below, an annotation that does not end, or an ``INTERCONNECT`` count read or annotated by Icarus that
  differs from the copy's;
* a clock or scan data arc that Icarus does not keep, or that has no delay in the SDF (below);
* a failing chain, a run without a result, or a run over 4 hours.

An ``IOPATH`` that matches no modpath gives an ``SDF ERROR``. Icarus prints nothing for an ``IOPATH`` that
it annotates, but with ``-sdf-verbose`` it prints a line for every ``INTERCONNECT`` that it reads and one for
every one it annotates. The copy ends on ``INTERCONNECT`` entries, so that the count also shows that the
reader got to the end of the file.

Icarus leaves out three things. It drops the models' ``ifnone`` paths with an edge at the build (``sorry:
ifnone with an edge-sensitive path is not supported``), 52 of them in the 13 cell types of the netlist that
have any. It drops every timing check and joins the checks' delayed signals to the original ones, so a
setup or hold violation shows only where it changes the shifted data. And at run time a bus modpath, which
only the SRAMs' read data have, takes the delay of its lowest bit's transition for every bit (``sorry:
multi-bit module path delays are currently not fully supported``, 20 times in each run 15 flush). The
script accepts that message only while no bus modpath lies on the flush.

To see what the flush depends on, the script traces every clock pin of a scan flop or lockup latch back to
the ``clk`` pad, and every scan input and every chain's scan-out pad back to the previous flop, latch or
``pix_data`` pad, through every input that the tester does not hold. Every arc on those paths must keep a
modpath in Icarus and have its ``IOPATH`` and ``INTERCONNECT`` entries in the SDF. On run 15 they are these.

.. list-table:: Arcs of the flush on run 15
   :header-rows: 1
   :widths: 14 40 12 34

   * - Path
     - Cell and arc
     - Instances
     - In Icarus
   * - clock
     - ``sg13g2_IOPadIn`` ``pad`` to ``p2c`` (``clk``)
     - 1
     - kept
   * - clock
     - ``sg13g2_buf_16``, ``_8`` and ``_4``, ``A`` to ``X``
     - 2,064, 93, 3
     - kept
   * - clock
     - ``sg13g2_mux2_2`` ``A1`` to ``X`` (clock muxes)
     - 2
     - kept
   * - clock
     - ``sg13g2_slgcp_1`` ``CLK`` to ``GCLK`` (clock gates)
     - 4
     - kept
   * - clock
     - ``sg13g2_dllrq_1`` ``GATE_N`` to ``Q`` (lockup latches)
     - 284
     - kept
   * - scan data
     - ``sg13g2_sdfrbpq_1`` and ``_2`` ``CLK`` to ``Q``
     - 9,249, 29
     - the paths under ``SCE == 1'b1`` and ``SCE == 1'b0``; the ``ifnone`` path is dropped
   * - scan data
     - ``sg13g2_dllrq_1`` ``D`` to ``Q``
     - 284
     - kept
   * - scan data
     - ``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_1``, ``_2`` and ``_8``, ``A`` to ``X``
     - 575, 39, 4, 6
     - kept
   * - scan data
     - ``sg13g2_IOPadIn`` ``pad`` to ``p2c`` (``pix_data[7:0]``)
     - 8
     - kept
   * - scan data
     - ``sg13g2_mux2_1`` ``A0`` and ``A1`` to ``X`` (scan-out muxes)
     - 8, 8
     - kept

The only arc with a dropped path is the flop's ``CLK`` to ``Q``. It keeps its paths under ``SCE == 1'b1`` and
``SCE == 1'b0``, and ``scan_en`` is 1 through the whole flush, so the first always applies. Its ``COND``
delays differ from the ``IOPATH`` without a condition by at most 0.4 ps at slow and 0.1 ps at fast. No flop,
latch or clock buffer path of the flush depends on what Icarus leaves out. The ``COND`` entries that differ
most (up to 0.55 ns on ``sg13g2_xnor2_1``) and the dropped ``ifnone`` paths all lie in functional logic,
which the flush does not time.

On run 15's layout (final database SHA-256 92347575..., sign-off's ``slow_1p08V_125C`` and
``fast_1p32V_m40C`` parasitics) all eight chains passed at both corners, with every one of the 188,458
``INTERCONNECT`` entries of the copy annotated and no SDF message.

.. list-table:: Delay-annotated flush on run 15
   :header-rows: 1
   :widths: 16 16 34 34

   * - Chain
     - Flops
     - Slow (``-Tmax``)
     - Fast (``-Tmin``)
   * - 0
     - 1,159
     - pass, 3,835 bits
     - pass, 3,835 bits
   * - 1
     - 1,160
     - pass, 3,834 bits
     - pass, 3,834 bits
   * - 2
     - 1,160
     - pass, 3,834 bits
     - pass, 3,834 bits
   * - 3
     - 1,160
     - pass, 3,834 bits
     - pass, 3,834 bits
   * - 4
     - 1,159
     - pass, 3,835 bits
     - pass, 3,835 bits
   * - 5
     - 1,160
     - pass, 3,834 bits
     - pass, 3,834 bits
   * - 6
     - 1,160
     - pass, 3,834 bits
     - pass, 3,834 bits
   * - 7
     - 1,160
     - pass, 3,834 bits
     - pass, 3,834 bits
   * - Time
     -
     - 6 min 6 s: SDF 17 s, copies 20 s, build 14 s, annotation 58 s, flush 241 s
     - 5 min 53 s: SDF 19 s, copies 20 s, build 14 s, annotation 58 s, flush 226 s

Each corner runs on one core, and its largest step peaks at 2.4 GB. The target is run by hand and is not part
of ``make signoff`` or ``make test``, because it needs sign-off's parasitics and takes about 6 minutes a corner
on top of a full sign-off. ``make scan-flush-sdf-cases`` shows its failures on eight chains of two flops
(``tests/cases/checks/scan_sdf``): one malformed ``IOPATH`` fails on ``SDF ERROR``, a 6 ns clock wire to the
second flop of chain 3 fails chain 3 as one flop short, a missing SDF fails before the build and a time limit
of 0 s fails the run, while the clean SDF passes. On run 15's netlist, a copy of the slow SDF with the clock wire to one flop of chain 3 set
to 15 ns failed chain 3 alone, one flop short. The record of the run 15 flush is ``runs/scan-flush-sdf.rst``.

Shift timing with its margins is still the ``shift`` mode of sign-off, which checks setup and hold at every
corner with the same parasitics. The flush shows that the chains shift with those delays, not by how much.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Make target
     - Action
   * - ``scan-stitch``
     - Stitches ``SCAN_DB`` (a placed database without chains) into ``build/flow/scan``
   * - ``check-scan-balance``
     - Runs ``scripts/check_scan_balance`` on ``SCAN_CHAINS``
   * - ``scan-flush``
     - Writes the netlist of ``SCAN_FLUSH_DB`` and runs ``scripts/scan_flush`` on it with ``SCAN_SEQUENCE``
       (``handoff/scan_sequence.txt``)
   * - ``scan-flush-cases``
     - Runs the same flush on the three bad sequence inputs above, each of which must fail
   * - ``scan-flush-sdf``
     - Writes the netlist and SDF of ``SCAN_FLUSH_SDF_DB`` at ``SCAN_FLUSH_SDF_CORNER`` (``slow`` or ``fast``)
       and runs the flush with them on Icarus into ``build/flow/scan/flush_sdf_<corner>``
   * - ``scan-flush-sdf-cases``
     - Runs the delay-annotated flush on the small chip of ``tests/cases/checks/scan_sdf``: one clean SDF that
       must pass and four bad inputs that must fail
   * - ``scan-sequence``
     - Writes ``handoff/scan_sequence.txt`` from ``SCAN_CHAINS``
