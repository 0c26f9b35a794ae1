Scan
====

Every flip-flop in Chenille-BVM is a scan flip-flop, and all of them sit on eight chains that shift at
25 MHz on ``clk``. Chain *i* enters on ``pix_data[i]`` and leaves on ``res_data[i]``, for *i* from 0 to 7,
so the tester needs sixteen data pads and the three control pads ``clk``, ``test_mode`` and ``scan_en``.
The chains are balanced within 5% of one another and are stitched by location from west to east, which
is the direction from the scan-in pads to the scan-out pads.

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
   * - ``clock_gate`` (four, ``sg13g2_slgcp_1``)
     - ``scan_en`` is the test enable, so a gated unit shifts whatever its functional enable holds.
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
   so the design has seven branches. A falling-edge flop would stop the run.
2. The first stage of every synchronizer (instances named ``*.stage1_reg``, from ``sync_bit`` and
   ``reset_sync``, which include the Gray pointer synchronizers of ``pix_in``) is paired with the flop
   that its output feeds. The pair is ordered as one item, first stage ahead of second stage. No chain
   can then end on a first stage, and no lockup latch ever follows one, so the crossing check still
   finds a first stage that feeds only its second stage.
3. The flops are sorted by height and cut into eight bands of equal count, from south to north. Band *i*
   becomes chain *i*, because ``pix_data[i]`` and ``res_data[i]`` sit at the same height on the west
   and east sides, in the same south-to-north order.
4. Each band is cut into columns and run through from west to east, up one column and down the next.
   For *n* flops spread over a band *W* wide and *H* high, a serpentine's wire is about
   *H* *W* / *w* + *n* *w* / 3 for a column width *w*, which is smallest at *w* = sqrt(3 *H* *W* / *n*).
   For 1,160 flops in a band of 2,100 by 265 um, that is about 38 um.
5. Inside a column the flops of one clock branch go together. The column starts with the branch on
   which the previous column ended and finishes with the branch that has the most flops in the next
   column, so a chain changes branch about once a column where branches mix, and never otherwise.
6. Scan inputs are connected in order. The first flop of chain *i* takes the net from the ``p2c`` pin
   of the ``pix_data[i]`` pad, and the last flop's ``Q`` replaces the tie on the ``A1`` input of
   ``u_core.g_scan_out[i].u_scan_mux.u_cell``. A tie cell left without a load is removed.
7. A lockup latch goes between two flops on different branches, as described below.
8. The new cells are legalized with ``detailed_placement``, with the flow's padding.

The script writes ``chains.txt`` (one line per chain with its length, lockup count, estimated wire,
pads and end flops, then one line per lockup latch) and ``chain_order.txt`` (every flop of every chain
in shift order, with its clock branch) into the scan build folder.

Lockup latches
--------------

The pixel and SPI domains reach their flops through the clock muxes, and four units run behind clock
gates. Their trees are built separately, so two neighbouring flops on a chain can see the same ``clk``
edge several hundred picoseconds apart. Where a chain goes from one branch to another, we insert an
``sg13g2_dllrq_1`` latch (``u_scan_lockup_<chain>_<n>``) with its ``RESET_B`` tied high by its own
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
latches join flops of the fitter, threshold and labeler behind their clock gates to ungated flops placed
among them.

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
stays off the pixel capture flop that shares the pin.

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

The flush is not run with the signed-off delays, because Icarus cannot annotate this netlist in useful time.
We tried it on run 13 at the slow corner. OpenROAD wrote the SDF from the final database in 22 s
(``read_db``, the corner's Liberty as sign-off reads it, ``read_spef`` of sign-off's ``slow_1p08V_125C``
parasitics, ``write_sdf``), and the same at the fast corner took 18 s. Each file holds 77,103 cells and
188,638 ``INTERCONNECT`` entries, and only the slow one was given to Icarus. Icarus 13.0
(``iverilog -g2012 -gspecify -ginterconnect -Tmax``, with the kit's cell, pad and SRAM models and the final
netlist without fill) built the simulation in 15 s to 18 s, leaving
out the kit models' ``ifnone`` edge paths (``sorry: ifnone with an edge-sensitive path is not supported``)
and every timing check. ``$sdf_annotate`` then failed in four ways:

#. Icarus splits every instance name in the SDF at its dots, so it finds none of the flat netlist's
   escaped names (``SDF ERROR: ... Submodule u_core in port path not found!``). Renaming them in copies of
   the netlist and the SDF cured this.
#. The 95 zero-delay entries between the ports, the pads and the bond pads gave ``Could not find
   intermodpath!``.
#. The Liberty's condition for ``sg13g2_mux2_1`` is written with a single ``&`` (``COND A0 == 1'b1 &
   A1 == 1'b0``), which the Icarus SDF reader does not parse. At the first one it printed ``Invalid/malformed
   COND`` and ``Invalid DELAYFILE format`` and annotated nothing more. The SRAM delays to single bits of a
   bus (``IOPATH A_CLK A_DOUT[0]``) stop it in the same way (``Invalid/malformed IOPATH``).
#. Icarus looks up every instance and pin with a linear search of the top scope, which holds all 81,100
   instances. The ``INTERCONNECT`` entries alone took 52 minutes, and the cell entries up to the first SRAM
   (84% of the file) another 12 minutes, before the first clock edge.

A flush therefore takes over an hour at each corner before it shifts a bit, well past the 40 minutes that
we allow it, so it is not part of ``make signoff``. A run with only the cell delays, cut off at the first
SRAM by the parse error above, showed the hazard of a partial annotation: all eight chains came out 94 to
146 flops short (16 minutes in all), because a flop with no delay on ``Q`` hands its new bit to a
neighbour whose clock comes later through the tree, and the chain loses a stage.
Shift timing with real clock trees is left to the ``shift`` mode of sign-off, which checks setup and hold
at every corner with the same parasitics.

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
   * - ``scan-sequence``
     - Writes ``handoff/scan_sequence.txt`` from ``SCAN_CHAINS``
