Chenille-BVM integration notes
==============================

Chenille-BVM is a flat 2,904 um square die with 64 pads, sixteen on each side, in the kit's I/O ring. Every
port has its pin on a 70 um bond pad in TopMetal2, 7 um outside its I/O cell and joined to the cell's pad
pin by a TopMetal2 bridge, and the sealed and filled GDS holds the seal ring and all metal fill. The chip takes pixels on a forwarded clock from the west and south, sends records on a forwarded
clock from the east and north, and is set up and read over SPI on the north side. These notes are for the
team that puts the die in its package and on the board. The pins and registers are specified in
``doc/interface.rst``, and the pad list with board timing is ``handoff/pads.rst``.

Supplies
--------

There are two supplies and no on-chip regulator. Each net has one pad on every side, so the sixteen supply
pads sit at the same four positions of all four sides.

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 56

   * - Net
     - Voltage
     - Pads (position)
     - Feeds
   * - ``vdd``
     - 1.2 V
     - 5 on every side
     - The core, the SRAM macros and the core side of every I/O cell, through the core ring
   * - ``vss``
     - 0 V
     - 6 on every side
     - Ground of ``vdd``
   * - ``iovdd``
     - 3.3 V
     - 11 on every side
     - The pad drivers and receivers, along the I/O ring
   * - ``iovss``
     - 0 V
     - 12 on every side
     - Ground of ``iovdd``

Every supply pad must be bonded. The core ring joins the four ``vdd`` and four ``vss`` pads, and the static IR
drop at the workload's activity was 0.50% (6.0 mV) with the core fed from those eight pads alone, for a chip
power of 79.6 mW at the typical corner (run 36). The output pads drive the board's
10 pF from ``iovdd``, so the result port's switching current is drawn there and returns on ``iovss``, not on
the core rail.


Power-up and resets
-------------------

The chip has no power-on reset of its own. Hold ``rst_n`` low while the supplies ramp and until both are
stable. Every flop is cleared asynchronously while ``rst_n`` is low, so no clock needs to run then. The memory
contents are undefined after power-up, and the design does not rely on them. We have not simulated the supply
ramp, and the order of the two supplies is left to the kit's I/O cell rules.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Reset
     - Minimum length
     - After it ends
   * - ``rst_n`` low
     - 4 core periods (33.3 ns)
     - The core leaves reset at the second ``clk`` edge after ``rst_n`` rises and the pixel side at the
       second ``pix_clk`` edge. The host keeps ``spi_cs_n`` high and ``spi_sclk`` low while ``rst_n`` is low
       and for 8 core cycles (67 ns) after it rises.
   * - ``SOFT_RESET`` (``CONTROL`` bit 1)
     - exactly 16 core cycles (133 ns), set by the chip
     - The pixel side and the measurement pipeline restart. Registers, the result clock, a record already
       started on the result port and a BIST run are kept.
   * - ``spi_cs_n`` high
     - one ``spi_sclk`` period (40 ns) between transfers
     - Only the SPI bit counter is cleared.

After either reset the first pixel word is taken at the third rising edge of ``pix_clk``, and a frame start at
that edge is dropped and counted in ``DROPPED_FRAMES``. ``test_mode`` may change only while ``rst_n`` is low,
because it switches the clock multiplexers. The reset rules in full, with what each reset clears, are in the
interface specification under Resets.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 24 52

   * - Clock
     - Dir.
     - Frequency
     - Notes
   * - ``clk``
     - in
     - 120 MHz (8.333 ns), 25 MHz in scan shift
     - Duty cycle 50%. Runs whenever the chip is out of reset.
   * - ``pix_clk``
     - in
     - at most 100 MHz (10 ns)
     - Duty cycle 50%. Forwarded by the pixel source with its data, in any phase to ``clk``. May stop between
       frames and during resets.
   * - ``spi_sclk``
     - in
     - at most 25 MHz (40 ns)
     - High and low phases of at least 20 ns each, idle low (SPI mode 0).
   * - ``res_clk``
     - out
     - ``clk`` divided by 4, 30 MHz
     - High for two core periods and low for two. Forwarded with ``res_data`` and ``res_valid``.

The constraints give every clock 0.25 ns of setup uncertainty and 0.05 ns of hold uncertainty. That is what
we allow for the board clocks' period jitter, so ``clk``, ``pix_clk`` and ``spi_sclk`` must each keep their
cycle-to-cycle jitter within 0.25 ns. The constraints take every clock at a 50% duty cycle. A duty-cycle error
comes straight off the paths that span half a period, which are the SPI inputs (launched on the falling edge
of ``spi_sclk``) and, in scan shift, the lockup latches between clock branches.

Interface timing
----------------

The board budgets below are the interface specification's, taken at the pins with 10 pF on every output and
a 1.0 ns edge on every input. ``handoff/pads.rst`` lists, pin by pin, the budget and the setup and hold that the
chip needs, or for outputs the earliest and latest change, at the slow and fast corners in every mode.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Pins
     - Against
     - Board budget
   * - ``pix_data``, ``pix_valid``, ``pix_line_start``, ``pix_frame_start``
     - ``pix_clk`` rise
     - Change 1.0 ns to 4.5 ns after the edge, sampled at the next one (5.5 ns setup, 1.0 ns hold).
   * - ``res_data``, ``res_valid``
     - ``res_clk`` rise
     - The chip changes them no earlier than the edge and at least 14 ns before the next one.
   * - ``res_ready``
     - ``res_clk`` rise
     - Change 0 ns to 14 ns after the edge, stable until the next one.
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sclk`` fall
     - Settled 16 ns (40%) after the fall, stable until the following fall (4 ns setup, 20 ns hold at 25 MHz).
   * - ``spi_miso``
     - ``spi_sclk`` rise
     - Valid 20 ns (50%) after the rise, for the host's next rising edge.
   * - ``rst_n``, ``irq``
     - none
     - Asynchronous. Inside the chip each is held within one core period of its registers.

The SPI inputs leave the least margin. At the slow corner ``spi_mosi`` needs 3.98 ns of its 4 ns setup, and
the pixel inputs need up to 4.91 ns of their 5.5 ns (``pix_data[1]``, run 8). The board must therefore not add
skew between ``spi_sclk`` and ``spi_mosi`` beyond what the budget already allows. ``res_ready`` is sampled by
the core clock before ``res_clk`` reaches its pin, so the chip needs it stable from about 10 ns to 7.6 ns ahead
of the ``res_clk`` edge at the pins (slow corner, run 8), well inside the board's window.

Every output uses the kit's ``sg13g2_IOPadOut16mA``. No output pad of the kit meets 10 pF within its own
Liberty limit, and ``handoff/pads.rst`` shows how the 4, 16 and 30 mA pads compare at that load.

Register access
---------------

The host is an SPI master in mode 0, most significant bit first, with 32 rising edges of ``spi_sclk`` per
transfer and ``spi_cs_n`` low throughout. The transfer format and the register map are in the interface
specification under Host interface. The rules the host firmware must follow are these.

* Wait 8 core cycles after ``rst_n`` rises before the first transfer, and hold ``spi_cs_n`` low at least
  20 ns before the first edge and high at least 40 ns between transfers.
* A write applies in the core within 5 core cycles of edge 32. ``spi_cs_n`` may rise at the falling edge
  after edge 32, and the write still completes. A transfer of fewer than 32 edges writes nothing.
* Reads have no side effect, except that a read of ``FRAME_CYCLES_LO`` takes the snapshot that
  ``FRAME_CYCLES_HI`` returns. Read LO, then HI.
* Sticky ``STATUS`` bits clear on a write of 1. A new event in the same cycle wins, so no event is lost.
* ``BG_LEVEL``, ``OFFSET``, ``FRAME_WIDTH`` and ``FRAME_HEIGHT`` take effect at the next frame start. Read
  ``FRAME_NUMBER``, ``BALL_COUNT`` and ``FRAME_CYCLES`` after ``FRAME_DONE`` and before the next frame
  completes.

Test mode and scan
------------------

Scan needs ``clk``, ``test_mode``, ``scan_en`` and ``rst_n``, with the eight chains entering on
``pix_data[7:0]`` and leaving on ``res_data[7:0]``. The tester sets ``test_mode`` while ``rst_n`` is low, gives
two ``clk`` cycles in reset, and releases ``rst_n`` with ``clk`` stopped low, because in test mode the reset
reaches every flop without a synchronizer. It then holds ``spi_cs_n`` at 0, ``pix_clk``, ``spi_sclk`` and the
other inputs at 0, and shifts at 25 MHz with inputs changing 16 ns after each rising edge and outputs strobed
at 20 ns. A shift takes 1,160 cycles, the length of the longest chain. The cycle-by-cycle sequence, with the
chain lengths and end flops of the current layout, is ``handoff/scan_sequence.txt``, and the design of the
chains is in ``doc/scan.rst``.

The shift constraints allow a tester input to change as early as the ``clk`` edge, and the flow repairs hold
on that basis. The sequence above changes inputs 16 ns after the edge, which leaves far more hold than the
chip needs. The capture cycle between two shifts runs with ``scan_en`` low at the shift clock. The shift
mode times it together with the shift cycles, because its constraints leave ``scan_en`` free, and the
``scan_en`` pin is timed with the tester's budget like the scan data.

Memory BIST
-----------

The host starts BIST with ``CONTROL.BIST_START`` over SPI, between frames, and reads the result from
``STATUS``, ``BIST_FAIL_MAP`` and ``BIST_CYCLES``. A run tests all 11 SRAM macros with March C- at 120 MHz and
leaves every word at zero. The chip refuses a start while it holds a frame and sets ``BIST_REFUSED``. A run
takes 5,128 core cycles, and the testbench measured 5,134 from the start write to ``irq`` against a limit of
6,000 (run 8). The transfers of one run, with the expected values, are in ``handoff/bist_sequence.rst``.

Hand-off files
--------------

``make handoff`` builds every view from the final database into ``build/flow/handoff``, and
``make handoff-check`` holds them to the GDS and the database. The small text views (LEF, SDC and Liberty)
are committed under ``handoff/`` by ``make handoff-commit-views``, which runs the checks first, and each
carries a first line naming its generator and run. The committed views come from run 36, and every ``make
signoff`` builds them again and compares them (``[[rebuilt]]`` in ``signoff/chenille.toml``). The hand-off
checks passed on the final databases of runs 36 and 37. The README gives the sizes and checksums of run 37's
GDS, netlists and parasitics, which are built and not committed. In the LEF,
each signal port's pin is the whole bond pad cell, the 70 um pad and its 7 um bridge.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - File
     - Made by
     - Checked by
   * - ``chenille_chip.gds`` (build only)
     - ``make flow-gds``: the routed database streamed with the kit's cell layouts, then the seal ring and
       fill. ``make handoff`` copies it.
     - Sign-off DRC with the kit's deck and density rules, sign-off LVS, ``make check-tm2``
   * - ``chenille_chip.lef``
     - ``write_abstract_lef``, with its obstructions widened to the whole die on every routing layer,
       because the GDS adds the seal ring and fill beyond the database's shapes
     - ``scripts/check_abstract.py``: outline, every pin shape by name, layer and position against the GDS's
       pin labels, and all metal of the GDS, fill and seal ring included, under the obstructions
   * - ``chenille_chip.v``, ``chenille_chip_pg.v`` (build only)
     - ``write_verilog`` without fill cells, the second with supply pins
     - ``scripts/check_netlist.tcl``: each netlist is read back with the flow's LEFs, and its instances by
       master and its net names must equal the database's
   * - ``chenille_chip_<corner>.spef`` (build only, three corners)
     - One extraction with the kit's rules and the technology LEF's cut resistances. The slow and fast files
       scale capacitance by 1.12 and 0.88, as the sign-off timing does.
     - No own check. On run 8 the typical file equalled sign-off's own extraction line for line.
   * - ``chenille_chip_<mode>.sdc`` (three modes)
     - ``write_sdc`` after reading the mode's constraints on the final layout
     - Read back by the model check, whose flat timing runs under these files
   * - ``chenille_chip_<mode>_<corner>.lib`` (three modes, three corners)
     - ``write_timing_model``, one session per mode and corner, with ``res_clk`` timed as a data output of
       ``clk`` and the bounded paths of ``rst_n`` and the scan inputs left out
     - ``scripts/check_timing_model.py`` against ``scripts/pin_timing.tcl`` at the slow and fast corners:
       every arc and every flat figure must pair up, within 10 ps or 1%
   * - ``handoff/pads.rst``
     - ``make pad-table`` (``scripts/pad_table.py``) from the database and the port slacks of the final layout
     - Every port slack must agree within 2 ps with the sign-off run's timing report
   * - ``handoff/scan_sequence.txt``
     - ``make scan-sequence`` from the chain report of the stitching
     - ``make check-scan-balance`` and ``make scan-flush`` on the final netlist
   * - ``handoff/bist_sequence.rst``
     - Written from the specification and the ``bist`` bench run
     - The bench run ``+test=bist``

The timing models are written without on-chip variation and without clock uncertainty, which the user's own
constraints add, and their delays are read from 1 pF to 15 pF of load. Each output arc holds one delay, that
of the latest change. The earliest change can come sooner, by up to 0.21 ns at ``res_clk`` in scan shift and
0.05 ns at the result outputs in the functional mode (run 8), and ``handoff/pads.rst`` gives both. The models
hold no arc for ``rst_n``, nor from the scan inputs to ``clk`` outside scan shift. These paths are asynchronous
and bounded inside the chip, and the SDC of the mode keeps their bounds.

Each check was seen to fail on a bad input (``make handoff-check-cases``): a pin moved by 10 um, a supply bond
pad left out of the LEF, the Metal3 obstruction stopped at the pad ring, the outline 4 um narrow and a missing
GDS for the abstract check, a setup figure 0.2 ns low, the forwarded clock's arcs as the writer leaves them, a
setup arc on ``rst_n``, the fast model against slow timing and a missing flat file for the model check, and one
antenna diode dropped and a missing file for the netlist check.

Known limits
------------

Release 1.3 (commit cdfb81d, run 35, ``runs/release-1.3.rst``) is signed off with nothing on its pending list.
The layout of the interface mends (runs 36 and 37, ``runs/interface-mends.rst``) passes the sign-off command
(run 37, SIGNOFF PASS), but the label latency misses its target and stands in ``signoff/pending``. At a release
the top-level bench alone would catch 25 of the 30 drawn mutants against 26. What remains besides are
limits of the design itself and of the checks that were run:

* The kit's extra DRC rules, which the sign-off leaves out at this size, ran by hand on release 1.3's layout
  and found no marker in 292 rules, as they did on run 37's layout.
* The strict antenna probe (``make antenna-strict``), a probe outside sign-off, passed on run 36's layout.
  With the limit set to 100 (``make antenna-margin``), its highest ratio is 168.7, 16% under the limit of 200
  (release 1.3: 168.8).
* The chip takes 79.6 mW at the typical corner on the workload, against 82.6 mW in release 1.2 and 125.0 mW
  in release 1.1. The 21 clock gates take their enables from registers or from one gate after them, and
  ``scan_en`` opens all of them in scan test, so shift and capture clock every flop as before.
* The scan chains are ordered by clock branch and hold 45 lockup latches (``doc/scan.rst``); the tester's
  sequence is ``handoff/scan_sequence.txt``.
* The scan flush with the signed-off delays (``make scan-flush-sdf``) runs by hand at the slow and fast
  corners, outside sign-off, and Icarus simulates no timing checks. Shift margins rest on the sign-off's
  static timing in the ``shift`` mode.
* The label latency misses its requirement of 4 lines plus 20 core cycles on images within the design
  conditions (``make unit-latency``, whose miss stands in ``signoff/pending``, and the specification under
  Pipeline latency). The
  measured worst case is in the README's targets table.
* A frame that follows within a few lines of a frame that ended with hundreds of balls open may wait for
  labels and overflow the input FIFO, as the interface specification describes under label shortage. When
  every label of one kind is held by open objects, the runs that need one go unmeasured, the rest of that
  frame's records are marked invalid, and ``UNLABELED_RUNS`` counts them. Both need patterns far outside the
  design conditions.
