Interface mends (runs 36 and 37)
================================

Run 36 lays out the RTL with the eight mends against the interface specification from synthesis to the sealed,
filled GDS, and signs it off. The outline, macros, pads, clocks, modes and constraints are those of release 1.3
(commit cdfb81d, run 35), which stays buildable from its own commit.

The mends
---------

Each mend has a test that fails on the RTL of release 1.3 and passes now. The chip-level cases drive
``chenille_chip`` at its pins.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Fault
     - Mend
     - Test
   * - A dropped merge closed a label that a later run of the same row still carried, so records were doubled
       and the next frame lost a ball
     - ``labeler_run``: a run that starts on the upper run whose merge was dropped, or in the column after its
       end, takes its label and clears the forced close check
     - ``make unit-chip_core`` (``merge_drop``, 12 frames, each followed by an exact frame)
   * - Frames of 16 to 20 pixels overflowed the input FIFO at 100 MHz, since an output row took W + 4 core
       cycles
     - ``thresh_control``: the four border columns at a row's end ride on the next line's first four
       positions, or go out alone when no line waits, so a row takes W cycles (W + 1 for odd W)
     - ``make unit-chip_core`` (``narrow_rate``, widths 16 to 23, 24 and 40), ``make unit-thresh``
   * - A soft reset during a BIST run failed every memory
     - SRAM wrappers: the read data register has no reset and loads in every cycle of a BIST run
     - ``make unit-chip_core`` (``bist_soft_reset``)
   * - A frame cut by clearing ENABLE ended without ``GEOMETRY_ERROR``
     - ``pix_in_write``: only a word lost to a full FIFO marks the frame damaged
     - ``make unit-chip_input`` (``enable_cut``)
   * - Words after ENABLE went to 0 and back with no word between were kept
     - ``pix_in_write``: every ``pix_clk`` edge with the enable low ends the accepted frame
     - ``make unit-chip_input`` (``enable_toggle``)
   * - A frame start racing an accepted BIST start opened a frame during the run
     - ``pix_in_read``: words that reach the read side during a run are taken and hidden there, and a frame
       start among them counts as dropped
     - ``make unit-chip_input`` (``bist_race``)
   * - After a soft reset a frame start at the fourth ``pix_clk`` edge was dropped
     - ``pix_in``: only the chip reset clears the enable register, and the enable synchronizer has no reset
     - ``make unit-chip_input`` (``soft_reset_edge``)
   * - The last word of a frame waited for another ``pix_clk`` edge
     - ``pix_in_write``: each word is decided and written at the edge that captures it, and the capture
       registers are gone
     - ``make unit-chip_input`` (``pix_clk_stop``)

The pixel input now takes 3 core cycles where it took 4, and the labeler's designed total is 17 core cycles
after the 4 lines. ``make unit-latency`` measures the label latency pixel by pixel and finds it missed (see
below).

The layout
----------

The first route of run 36 ended in the ECO. With each word written at its capture edge, ``pix_data[7:0]``
reach the pixel FIFO's storage flops through the write mux, and the same pins are the scan inputs. The shift
hold stage had put the chain head's hold delay ahead of the split buffer that was meant to keep it off the
storage paths, so four delay cells (4.3 ns at the slow corner) sat on ``pix_data[0]``'s path to the storage
flops::

    Startpoint: pix_data[0] (input port clocked by pix_clk)
       4.50    4.50 v input external delay
       1.56    6.06 v u_pad_west_01_pix_data_0/p2c (sg13g2_IOPadIn)
       0.84    6.90 v hold36776/X (sg13g2_dlygate4sd3_1)
       0.64    7.54 v hold36647/X (sg13g2_dlygate4sd3_1)
       1.03    8.57 v hold36636/X (sg13g2_dlygate4sd3_1)
       1.59   10.16 v hold36648/X (sg13g2_dlygate4sd3_1)
      ...
              11.49   data arrival time
              -0.75   slack (VIOLATED)

The ECO's trim could not take the cells out without breaking shift hold at the chain head, and its setup
repair stopped in buffering (RSZ-0074). The shift hold stage (``flow/shift_hold.tcl``) now holds the nets
between each scan input pad and its split during the repair, so the chain head's delay goes after its split
buffer and the storage paths get only the delay their own shift hold needs. From that stage on the build was
run again: 185 hold buffers, shift hold +0.15 ns and ``pix_clk`` setup +0.25 ns on the global-route estimate,
and the ECO closed at +0.150 ns setup and +0.030 ns hold on its extraction.

Sign-off
--------

Run 36's sign-off is ``make signoff SIGNOFF_ARGS=--record`` on the build of commit 3235d46, which holds the views
the build made. It ended **SIGNOFF OPEN** with 29 checks passed and the mutant check open (listed in
``signoff/pending``), and the scan flush, the BIST sequence on the final netlist, the four-state check, the
hand-off views' checks and every own check passed. The flow took 55 minutes over its two passes and the rest
61 minutes. ``make pad-table`` then wrote ``handoff/pads.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (run 35)
     - Run 36
   * - Cells, cell area
     - 81,924, 1.273 mm²
     - 83,774, 1.286 mm²
   * - Scan flops, lockup latches
     - 9,280, 51
     - 9,278, 45
   * - Power on the workload (clock)
     - 79.64 mW (21.93)
     - 79.63 mW (21.49)
   * - Setup, slow corner
     - +0.122 ns
     - +0.150 ns
   * - Hold, fast corner
     - +0.044 ns
     - +0.030 ns
   * - ``pix_clk`` insertion, slow corner
     - 1.814 ns
     - 1.519 ns
   * - Register skew, slow corner
     - 0.502 ns
     - 0.447 ns
   * - IR drop
     - 0.53%
     - 0.50%
   * - Workload cycles, probe record
     - 1,054,888, 96
     - 1,052,049, 92
   * - Timed and excepted endpoints
     - 90,017, 14,426
     - 88,402, 13,448

Which endpoints account for the fall of 1,615 timed and 978 excepted endpoints was not read.

The cells grew by 1,850 and the area by 12,833 um², within the release 1.3 target of 1.29 mm². Which units and
flow steps account for the growth was not read (``make area-inventory`` was not run on run 36). The 549
``pix_clk`` registers are within 0.058 ns of one another at the slow corner, and the worst pixel input path has
+0.341 ns (``pix_data[1]`` to ``entries[125]_reg``). The
hold of +0.030 ns is the ECO's margin on an SRAM data input. The worst setup path, ``record_add_terms[0]_reg``
to ``forward_data[58]_reg`` in the accumulator, carries a hold delay cell (``hold35468``, 0.625 ns at the slow
corner), as release 1.3's worst path did. Which repair put it there, and why, was not read.

On run 36's GDS the strict antenna probe (``make antenna-strict``) passed, with no marker in 31 rules, and the
margin target (``make antenna-margin``) passed with a highest ratio of 168.7 against 180 and 478 gate shapes
over 100 (each run 39 minutes with 4 threads). On run 36's build the scan flush with the signed-off delays
(``make scan-flush-sdf``) passed at the slow and fast corners, 8 chains as ``handoff/scan_sequence.txt`` gives
them. The kit's extra DRC rules ran on run 37's GDS, which equals run 36's (below).

Sign-off of run 37
------------------

Run 36's mutant figure was one short of the bar. The survivor ``pix_in.sv:39`` drops the chip reset of the
enable register, and every bench resets the chip with ``clk`` running, so the register loads the cleared
``ENABLE`` at the first edge and the mutant shows nowhere. The interface allows ``rst_n`` with no clock running,
so we added the chip-level case ``reset_clk_stopped`` (``make unit-chip_input``). With ``ENABLE`` at 1, ``clk``
stops low, ``rst_n`` falls and rises, and one to three frames arrive before ``clk`` runs again. The pixel side
must discard them, number them and count them in ``DROPPED_FRAMES`` when the next frame is kept. On a copy of
the RTL without that reset every step fails::

    FAIL 44414.491 ns reset_clk_stopped.status: STATUS 0x0001 after 1 frames sent with clk stopped, expected 0x0000
    FAIL 63747.819 ns reset_clk_stopped.dropped: DROPPED_FRAMES 0, expected 1

Sign-off runs the case as an extra bench (``signoff/chenille.toml``), and the mutant check then catches
``pix_in.sv:39``, 26 of 30 and 17 of 20, so its row left ``signoff/pending``.

Run 37 is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit cc4e3a4 with an empty build. It
ended **SIGNOFF PASS** with 30 checks passed (frozen, levels, faults and record not applicable), and the scan
flush, the BIST sequence on the final netlist, the four-state check (5,128 samples, none unknown), the hand-off
views' checks and every own check passed. It took 1 hour 57 minutes, the flow 52 of them, beside a CI dry run
of the same commit (passed, 1,388 s). Its GDS equals run 36's apart from time stamps (``make gds-same``), its
netlists equal run 36's byte for byte, and every figure of its sign-off report equals run 36's. On its GDS the
kit's extra DRC rules (``make drc-extra``) found no marker in 292 rules (3 hours 48 minutes, 12.6 GB).

What stayed open
----------------

* The label latency misses its target: 23.27 core cycles after the 4 lines at the worst pixel against 20, 214
  of 343,837 pixels over (``make unit-latency``). After a row with merges the labeler sends one release beat a
  merge before the next row's first pixels, and a close check with a pending table read holds the command
  stream for two cycles. The miss stands in ``signoff/pending`` as ``label_latency``.
* Four mutants of the draw survive. ``thresh_control.sv:350`` (row bit 10 stuck at 0) came in with the mends,
  and only a 1,024-row frame reaches it, after its last row. Read from the RTL, it changes only the emit flag of
  the frame-end position, which the decide stage ignores for a frame-end word (``push`` in
  ``thresh_decide.sv``), so it changes no output. The three earlier survivors stay. Sign-off's
  proofs left all four undecided, also at ``patience = 10``, and a chip-level case written for
  ``labeler_alloc.sv:90`` (``label_recycle``) catches a wrong popped label but not the drawn mutant, whose
  inverted output restores its own bit two edges after the load. At a release only the top-level bench
  counts, and it catches 25 of the 30 against 26.
* The reference model keeps a ball whose merge was dropped as one ball, where the chip gives its parts as
  separate invalid records. No committed case holds a dropped merge, and the chip-level case computes the
  parts from the specification.
* The top-level bench still pauses for ``FRAME_WIDTH`` - *L* + 4 core cycles after a short line, 4 more than
  the fill now takes, and ``tb/README.rst`` still maps design review case 10 to the ``geometry`` run. The
  top-level bench files were left as they are.
