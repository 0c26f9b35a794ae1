Power recovery for release 1.2
==============================

Release 1.1 (commit d0c4c72, run 21) signs off at 125.0 mW at the typical corner on the workload, the
testbench's run of one 1024 x 1024 frame (10.514 ms, 1,054,888 frame cycles at 8.333 ns). Release 1.2 must
take at most 110 mW on the same workload, with the function, pads, clocks, modes, constraints, outline and
macros unchanged. Sign-off's power check runs as in release 1.1, with no ``[power]`` settings: the workload,
the ``func`` mode and the typical corner, over the whole run.

Where the power goes
--------------------

``make power-breakdown`` reads sign-off's own power table (``power/instances.tsv``), the activity it annotated
and its report, walks the clock network of the final database from the three clock pads
(``scripts/power_clock.tcl``), and runs the workload on the RTL with a monitor on every register bank
(``make bank-activity``). The full tables for run 21 are in `power-run21 <power-run21.rst>`_. The figures
below are from there.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Cell class (run 21)
     - Cells
     - Internal mW
     - Switching mW
     - Total mW
   * - Clock buffers
     - 2,228
     - 34.43
     - 16.96
     - 51.39
   * - Flip-flops
     - 9,278
     - 43.17
     - 0.64
     - 43.82
   * - SRAM macros
     - 11
     - 15.26
     - 0.04
     - 15.31
   * - Combinational cells
     - 68,962
     - 2.29
     - 5.73
     - 8.03
   * - Pads
     - 64
     - 0.65
     - 4.64
     - 5.28
   * - Lockup latches
     - 284
     - 1.14
     - 0.02
     - 1.16
   * - Clock gates and clock muxes
     - 6
     - 0.01
     - 0.02
     - 0.03
   * - Antenna diodes
     - 4,997
     - 0.00
     - 0.00
     - 0.00

Sign-off's own groups for the same run are ``clock_power_mw`` 51.42, ``sequential_power_mw`` 44.98,
``combinational_power_mw`` 8.03, ``macro_power_mw`` 15.31 and ``pad_power_mw`` 5.28. The antenna diodes'
pins add 0.031 mW of switching power to the nets they sit on (4,987 of the 4,997 diodes are on signal nets).

The clock network is most of it, and in two places:

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 10 10 12

   * - Clock network part (run 21)
     - Cells
     - Internal mW
     - Wire mW
     - Pins mW
     - Total mW
   * - Leaf buffers, ``sg13g2_buf_16``
     - 1,599
     - 25.59
     - 3.01
     - 4.57
     - 33.16
   * - Upper tree and trunk, ``sg13g2_buf_16``
     - 477
     - 7.89
     - 3.40
     - 5.86
     - 17.15
   * - Other tree buffers (``sg13g2_buf_8``, ``sg13g2_buf_4``)
     - 152
     - 0.95
     - 0.05
     - 0.07
     - 1.08
   * - Clock gates and muxes
     - 6
     - 0.01
     - 0.00
     - 0.01
     - 0.03
   * - Flip-flop clock pins (estimate)
     - 9,278
     - 45.06
     -
     -
     - 45.06

A flip-flop whose output never changes on the full core clock takes 5.19 uW (the median of 3,338 such
flops), so nearly all of a flop's power is its clock pin. The pin estimate scales that by each flop's clock
rate, so it is slightly above the flops' 43.8 mW, which include flops behind the fitter's gate. Wire and pins
split each clock net's switching power by the Liberty capacitance of the pins on it.

The tree builder chose ``sg13g2_buf_16`` for every leaf. A leaf drives at most 8 clock pins of 2.9 fF within
60 um, and ``sg13g2_buf_16`` spends 0.156 pJ of internal energy a cycle against 0.038 pJ for
``sg13g2_buf_4``, with an input pin of 17 fF against 3.7 fF. Of the flops, most sit in banks that hold their
value for most of the frame. The unit gates are open on 99.7% (threshold), 99.0% (labeler) and 63.8%
(fitter) of the cycles, and the workload's registers take a new value on 24% of their clock edges on
average (12% counted word by word for arrays).

.. list-table::
   :header-rows: 1
   :widths: 40 8 8 14 14

   * - Register bank (run 21, largest)
     - Flops
     - mW
     - Cycles with a new value
     - Same, one word
   * - ``u_accum.u_terms.entries``
     - 560
     - 2.94
     - 0.0895
     - 0.0224
   * - ``u_labeler.u_output.u_bundles.entries``
     - 512
     - 2.36
     - 0.8246
     - 0.2061
   * - ``u_result_out.entries``
     - 504
     - 2.44
     - 0.0056
     - 0.0014
   * - ``u_pix_in.u_write.entries`` (``pix_clk``)
     - 496
     - 2.02
     - 0.9942
     - 0.0621
   * - ``u_accum.u_control.out_word``
     - 266
     - 1.27
     - 0.0056
     -
   * - ``u_accum.u_queue.entries``
     - 256
     - 1.20
     - 0.0711
     - 0.0089
   * - ``u_accum.u_record_path.forward_data``
     - 256
     - 1.23
     - 0.1158
     -
   * - ``u_regs.slot_count``
     - 192
     - 0.99
     - 0.8360
     - 0.1393
   * - ``u_labeler`` merge tables, four banks
     - 576
     - 2.96
     - 0
     - 0
   * - ``u_thresh.u_window.history_sum``
     - 144
     - 0.90
     - 0.8125
     - 0.6042
   * - ``u_labeler`` label return buffers, two banks
     - 144
     - 0.60
     - 0.0056
     - 0.0007

Per SRAM, the three line stores take 3.9 to 4.2 mW each and the label line store 2.7 mW, because they are
accessed on 57 to 82% of the cycles. The seven others are below 0.15 mW. The power check prices an access
by the state of ``A_MEN``, ``A_WEN`` and ``A_REN`` taken as independent from their duty cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 12 12

   * - SRAM (run 21)
     - mW
     - ``A_MEN`` high
     - ``A_REN`` high
     - ``A_WEN`` high
   * - ``u_thresh.u_store.u_ls0`` to ``u_ls2``
     - 3.88, 4.21, 3.89
     - 0.568, 0.620, 0.568
     - 0.412
     - 0.416
   * - ``u_labeler.u_lbl_line``
     - 2.71
     - 0.825
     - 0.412
     - 0.412
   * - ``u_accum.u_acc0`` to ``u_acc3``
     - 0.14 to 0.15
     - 0.106
     - 0.050
     - 0.056
   * - ``u_accum.u_void_tab``, ``u_labeler.u_eq_ball``, ``u_eq_void``
     - 0.01 to 0.02
     - 0.027 to 0.065
     - 0.012 to 0.016
     - 0.015 to 0.049

Measures and estimates
----------------------

Two measures cover the 15 mW, each on its own:

#. Leaf buffers of ``sg13g2_buf_4``. From the Liberty energies, 1,599 leaves save about 19 mW of internal
   power and about 3 mW on the nets above them (their input pins), so about 22 mW. The upper tree keeps
   ``sg13g2_buf_16``, since its nets run up to 400 um on the upper metals.
#. Register-bank clock gates on banks that load on few cycles. A gate's clock pin costs about 2 uW, an idle
   flop 4 to 5 uW of clock pin and about 0.7 uW of its leaf buffer, so the power break-even is a flop or two.
   Every gate is a new clock branch with its own tree, scan lockup latches and balance buffers, which sets
   the smallest gated bank at 32 flops. The banks and enables are in the specification's power section: 17
   gates over 3,259 flops, estimated at 12 to 15 mW after the leaf change, counting each bank's own clock
   rate and load share.

Operand isolation was not taken: combinational logic is 8.0 mW in all, and the threshold pipeline's
datapath, the largest, toggles with its data while a frame streams.

The review of the plan, before the RTL, is in the design review's "Register-bank clock gates" table.

SRAM accesses
-------------

``make sram-access`` runs the workload on the RTL with a monitor on every macro's pins, and counts the
reads, the writes, and the reads whose data the requesting logic never took before the next read replaced it.
The figures are the same on release 1.1's RTL and on the gated RTL (commit 65b31db).

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 16 38

   * - SRAM
     - Reads
     - Writes
     - Unneeded reads
     - Note
   * - ``u_ls0``, ``u_ls1``, ``u_ls2``
     - 520,192 each
     - 196,608, 262,144, 196,608
     - 0
     - ``A_WEN`` is the shared write strobe and is high while the macro is off on 327,680, 262,144 and
       327,680 cycles. The 512 writes of the frame's last row to ``u_ls2`` are never read.
   * - ``u_lbl_line``
     - 520,192
     - 520,192
     - 0
     -
   * - ``u_eq_ball``, ``u_eq_void``
     - 19,633, 19,400
     - 62,339, 20,916
     - 138, 0
     - A pop answer is dropped when a returned label reaches the buffer during the two-cycle read.
   * - ``u_acc0`` to ``u_acc3``
     - 63,504 each
     - 70,308 each
     - 7,056, 1,008, 1,008, 7,056
     - 1,008 reads each are replaced by forwarded data. A void add reads and writes back ``u_acc0`` and
       ``u_acc3`` unchanged (6,048 reads each), since the four macros share one enable.
   * - ``u_void_tab``
     - 15,120
     - 19,152
     - 0
     -

No access was changed. The unneeded reads are 16,266 of 2.39 million, all in macros that take 0.01 to 0.15
mW each, and removing those of the accumulator's macros needs a compare on the enable at the SRAM end of the
read-modify-write loop or separate enables for the four macros of one record. The line stores' write strobe
is a pin duty, not an access.

Trial builds
------------

Run 22 built release 1.1's RTL with ``sg13g2_buf_4`` leaves alone, from run 21's placement. The tree kept its
shape (the same 1,570 leaves and 477 upper buffers, median latency 2.072 ns against 2.059), but the
post-route ECO stopped on three Metal2 markers between ``clk_trunk_2`` and a signal net whose pin sat 1 um
from the branch buffer ``u_clk_trunk_mux_0_0``::

    violation type: Metal Spacing
        srcs: net:clk_trunk_2 net:_047256_
        bbox = (1463.1400, 771.8150) - (1463.4200, 772.9000) on Layer Metal2
    Error: eco.tcl, 698 detailed routing ended with 3 violations besides the trunk's, see eco_drc.rpt

The ECO's router reads the trunk's double-width wires back at the default width and keeps their own markers,
and routing the offending net again twice put it back in the same place. The trunk buffers now keep 6 sites
of padding on each side in every legalisation after the tree (``flow_placement_padding`` in
``flow/settings.tcl``). Run 23, the same build with that padding and with the gates and muxes moved in the
placement script, passed the ECO (no marker besides the trunk's) and reached the GDS. Sign-off's timing and
layout checks on it (``--only timing,layout``) passed:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Run 21 (release 1.1)
     - Run 23 (``sg13g2_buf_4`` leaves)
   * - ``power_mw``
     - 125.02
     - 102.18
   * - ``clock_power_mw``
     - 51.42
     - 28.95
   * - Leaf buffers, internal
     - 25.59 mW
     - 6.55 mW
   * - Upper tree, input pins below it
     - 5.86 mW
     - 2.43 mW
   * - Setup, slow corner
     - +0.127 ns
     - +0.170 ns (``record_forward[2]`` to ``forward_data[177]``)
   * - Hold, fast corner
     - +0.096 ns
     - +0.058 ns (``forward_data[15]`` to ``u_acc0`` ``A_DIN[15]``)
   * - IR drop
     - 0.78%
     - 0.67%

The leaf change alone saved 22.8 mW, against the estimate of 22. Its tables are in
`power-run23 <power-run23.rst>`_.

Run 24 was the first build of the gated RTL. The tree stage stopped twice on names: the four bundle-word
gates stand in a generate block, so their nets carry brackets, which a Tcl list braces
(``CTS-0056 Error when finding -clk_nets in DB``), and the balance loop could not find their clock pins by
name. Both were mended (``join`` for the net list, ``sta::sta_to_db_pin`` for the pins). Its detailed routing
then stood at 790 violations after 15 passes (run 21: none after 5), with four trunk buffers stacked at the
gate branch and the bundle words' new tree buffers abutting them (one of them 0.96 um from
``u_clk_trunk_gates``), and it was stopped there. It had no trunk padding.

Run 25 was the same RTL with the trunk padding and the name fixes. Global routing still overflowed by one
track in one cell, beside ``u_clk_trunk_2``, where ``clk_trunk_1`` and ``clk_trunk_2`` cross the rows of the
stacked trunk buffers::

    violation type: Vertical congestion
        srcs: net:clk_trunk_2 net:clk_trunk_1 ... net:u_core.u_labeler.u_output.u_bundles.entries\[344\] ...
        comment: capacity:16 usage:17 overflow:1
        bbox = (1461.6000, 748.8000) - (1468.8000, 756.0000) on Layer -

Four trunk buffers stand there in a column (``u_clk_trunk_2``, ``u_clk_trunk_mux_0_0``, ``u_clk_trunk_gates``
and ``u_clk_trunk_mux_1_0``, at y = 752.2 to 771.1 um), and bundle-word flops of the labeler's output FIFO
filled the two rows between them. Detailed routing came down to 24 to 52 markers from its 12th pass on and
stayed there to its 25th (run 21: none after the 6th); it was stopped. The tree script now clears the rows
just above and below each trunk buffer, over its width and padding, before the tree is built, and lets
detailed placement move those cells out (573 um of displacement in all). Run 26, with that change, had no
global routing overflow and routed clean after 21 passes (1,270 s against run 21's 818 s).

Run 26: the gated build
-----------------------

Run 26 is a trial build of commit e85f320 with the trunk rows cleared (the tree script of the commit that
follows this record). The whole sign-off run on it passed 29 checks and failed two, as a trial build must:
``rebuilt`` (the committed hand-off views are run 21's) and ``record`` (``power_mw`` 82.427 against the
recorded 125.02, ``wire_length_um`` 4.972e6 against 4.844e6, 14,648 excepted endpoints against 14,612). The
scan flush passed on the final netlist with the scan sequence written again from its chains (8 chains of
1,160 flops, 603 lockup latches against 284); with release 1.1's sequence it failed on two chains, which now
hold 1,160 flops where the file gives 1,159. The BIST sequence on the final netlist and the four-state check
passed, and the hand-off views built from it passed ``make handoff-check``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 21 (release 1.1)
     - Run 23 (leaves only)
     - Run 26 (leaves and gates)
   * - ``power_mw``
     - 125.02
     - 102.18
     - 82.43
   * - ``clock_power_mw``
     - 51.42
     - 28.95
     - 23.40
   * - ``sequential_power_mw``
     - 44.98
     - 44.64
     - 30.64
   * - ``combinational_power_mw``
     - 8.03
     - 8.01
     - 7.80
   * - ``macro_power_mw``
     - 15.31
     - 15.31
     - 15.30
   * - ``pad_power_mw``
     - 5.28
     - 5.28
     - 5.28
   * - Labeler, accumulator, threshold unit (cells and tree share)
     - 32.08, 26.60, 26.39 mW
     - not split
     - 15.97, 14.16, 23.63 mW
   * - Result FIFO, register file, fitter
     - 5.49, 4.99, 7.08 mW
     - not split
     - 0.39, 2.87, 3.85 mW
   * - Clock gates, lockup latches
     - 4, 284
     - 4, 284
     - 21, 603
   * - Cell area
     - 1.338 mm²
     - 1.287 mm²
     - 1.316 mm²
   * - Setup, slow corner
     - +0.127 ns
     - +0.170 ns
     - +0.169 ns (``u_ls1`` ``A_DOUT[31]`` to ``read_data[31]``)
   * - Hold, fast corner
     - +0.096 ns (shift)
     - +0.058 ns
     - +0.025 ns (shift, ``scan_en`` to ``history_sum[68]`` ``SCE``); +0.068 ns in func
   * - Register skew and insertion, slow corner
     - 0.447 ns, 2.491 ns
     - 0.514 ns, 2.538 ns (0.623 ns in shift)
     - 0.790 ns, 2.768 ns (limit 0.7 ns): ``make check-clock-tree`` fails
   * - Register skew, typical and fast
     - 0.324, 0.242 ns
     - 0.382, 0.292 ns
     - 0.564, 0.407 ns
   * - IR drop
     - 0.78% (9.3 mV)
     - 0.67%
     - 0.54% (6.4 mV)

The tables of run 26 are in `power-run26 <power-run26.rst>`_. The SRAMs and pads are unchanged, so the 42.6 mW
saved are all clock: 28.0 mW in the tree's buffers and 14.3 mW in flop clock pins.

The gated build misses the project's skew target at the slow corner, where the leaf change alone (run 23,
``make check-clock-tree`` on its sign-off parasitics) kept it at 0.514 ns. The accumulator's free registers arrive
from 1.978 ns (``u_run_sum.event_x_square[6]``), as in run 21, while the threshold unit's and the labeler's
registers, behind their unit gates, now arrive up to 2.768 ns (``u_window.d_sum[13]``), 0.28 ns later than
run 21's latest. The four unit gates hang on the trunk's early gate branch, which now reaches 21 gates
across the core instead of 4 (8 tree nets against 4), and the balance loop pads only gates that are early, so
a unit gate that comes late stays late. Where along the unit gates' paths the 0.28 ns was added was not read. On run 26's slow-corner parasitics
the 21 gates' clock pins arrive between 1.465 ns (the fitter's operand gate) and 1.727 ns (the register
file's read gate), the threshold unit's at 1.540 ns with its output at 1.751 ns, so the threshold unit's own
tree takes about 1.0 ns below its gate; the same figures were not taken on run 21 or run 23. Per unit, in ns at the slow corner (mean, earliest, latest):
accumulator 2.262, 1.978, 2.583; register file 2.163, 2.041, 2.464; result port 2.526, 2.087, 2.645; labeler
2.551, 2.115, 2.747; threshold unit 2.563, 2.083, 2.768; fitter 2.568, 2.095, 2.653. Hold at the fast corner
fell from +0.096 to +0.025 ns in shift, on ``scan_en`` to a scan enable pin; its cause was not read.

What failed or went unchecked in this work:

* ``make check-clock-tree`` on run 26: register skew 0.790 ns at the slow corner in func, bist and shift
  (limit 0.7). Release 1.2 cannot be released on this tree.
* ``make power-breakdown`` stops on the gated RTL: the bank monitor refuses the bundle FIFO, whose words are
  written on four clocks (``u_bundles.entries is written on two clocks``). Run 26's tables above are without
  the RTL load shares.
* Sign-off's mutant run on the gated RTL (make test and run 26) caught 27 of 30 and 18 of 20, as release 1.1
  did. A new survivor, ``labeler_merges.sv:128``, inverts ``insert_slot[5]`` in the void merge table's
  ``into_label`` load; the locked bench does not reach it, and the unit benches are not among sign-off's.
* ``make drc-extra`` and ``make antenna-strict`` were not run on run 26, and the hand-off views built from it
  are not committed, since its tree is not the release's.

Release 1.2
-----------

The skew that stopped run 26 came from the gate branch, which over 21 gates grew a third level, and from a
balance that could only delay early gates (``runs/clock-tree.rst``). The four unit gates now keep a branch of
their own and the balance raises the free tree to the latest group. Run 27, a trial build of main with that
change, passed the whole sign-off and the project's checks, and its views and figures went into the release
candidate 90f7dd1. Run 28 is ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of 90f7dd1. The
candidate is not released, since the strict antenna probe fails on its layout at one cell input
(``runs/antenna.rst``), and the diode rule that fixes it changes the layout. Run 28's tables are in
`power-run28 <power-run28.rst>`_, from ``make power-breakdown``, now with every bank's load share from the
RTL workload.

The diode rule that passes the probe came next (``runs/antenna.rst``). Run 29, a trial from run 27's tree
stage with it, took the full sign-off with ``--record``, and its views and figures went into the release
commit f4e1150. Run 30 is ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of f4e1150: SIGNOFF PASS
with 31 checks passed (lock, rebuilt and record among them) and every own check passing, in 1 h 40 min. Its
GDS equals run 29's apart from dates (``make gds-same``), and on that GDS the extra DRC rules, the strict
antenna probe and the scan flush with signed-off delays ran (``runs/drc_extra.rst``, ``runs/antenna.rst``,
``runs/scan-flush-sdf.rst``). Run 30's tables are in `power-run30 <power-run30.rst>`_.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 21 (release 1.1)
     - Run 28 (release 1.2 candidate)
     - Run 30 (release 1.2)
   * - ``power_mw``
     - 125.02
     - 82.65
     - 82.61
   * - ``clock_power_mw``
     - 51.42
     - 23.66
     - 23.63
   * - ``sequential_power_mw``
     - 44.98
     - 30.65
     - 30.65
   * - ``combinational_power_mw``
     - 8.03
     - 7.75
     - 7.75
   * - ``macro_power_mw``
     - 15.31
     - 15.30
     - 15.30
   * - ``pad_power_mw``
     - 5.28
     - 5.28
     - 5.28
   * - Labeler, accumulator, threshold unit (cells and tree share)
     - 32.08, 26.60, 26.39 mW
     - 16.79, 14.27, 23.65 mW
     - 16.78, 14.25, 23.65 mW
   * - Fitter, result FIFO, register file, pixel input
     - 7.08, 5.49, 4.99, 5.27 mW
     - 3.86, 0.40, 2.89, 4.09 mW
     - 3.86, 0.40, 2.88, 4.09 mW
   * - SRAM macros (line stores, label line, accumulators and tables)
     - 15.31 mW
     - 15.30 mW
     - 15.30 mW
   * - Clock gates, registers of ``clk`` behind them
     - 4, 4,993 of 8,910
     - 21, 6,979 of 9,221
     - 21, 6,979 of 9,221
   * - Clock buffers, lockup latches
     - 2,228, 284
     - 2,583, 603
     - 2,583, 603
   * - Cell area
     - 1.338 mm²
     - 1.314 mm²
     - 1.327 mm² (7,762 antenna diodes against 5,178)
   * - Setup at the slow, typical and fast corners
     - +0.127, +1.626, +2.207 ns
     - +0.209, +1.639, +2.233 ns
     - +0.186, +1.566, +2.186 ns
   * - Hold at the fast and slow corners
     - +0.096 ns (shift), +0.293 ns
     - +0.077 ns (every mode), +0.258 ns
     - +0.070 ns (every mode), +0.288 ns
   * - Register skew, ``func`` and ``bist``, slow, typical and fast
     - 0.447, 0.324, 0.242 ns
     - 0.497, 0.346, 0.242 ns
     - 0.410, 0.267, 0.184 ns
   * - Register skew, ``shift``
     - 0.511, 0.339, 0.262 ns
     - 0.497, 0.346, 0.256 ns
     - 0.458, 0.331, 0.250 ns
   * - Insertion, ``func`` and ``bist`` (``shift``), slow, typical and fast
     - 2.491, 1.639, 1.147 ns (2.555, 1.655, 1.167)
     - 2.701, 1.765, 1.227 ns (2.701, 1.765, 1.240)
     - 2.609, 1.684, 1.167 ns (2.657, 1.747, 1.234)
   * - ``pix_clk`` insertion, slow
     - 1.925 ns
     - 1.934 ns
     - 1.935 ns
   * - IR drop
     - 0.78% (9.3 mV)
     - 0.54% (6.49 mV)
     - 0.54% (6.48 mV)

Of the 42.4 mW saved, 27.8 mW are the clock tree's (the leaves' own power and the 17 bank gates' smaller
trees) and 14.3 mW the flip-flops' clock pins behind the bank gates. The skew fix itself cost little: run 27
took 0.22 mW more than run 26, and its clock buffers, 15 more than run 26's 2,568 with the second branch, the
two delay buffers of the free tree and the balance's own, took 23.58 mW against 23.32 mW.

Sign-off's report lines for run 28::

    figures: ... power_mw=82.647 period_ns=8.333 setup_slack_ns=0.209 hold_slack_ns=0.076741 ...
    PASS  func slow_1p08V_125C clk: insertion 2.701 ns (limit 3.5), register skew 0.497 ns over 9221 registers (limit 0.7)

Setup at the slow corner moved from the ``u_ls1`` read path (+0.169 ns in run 26) to the accumulator's record
path (``u_void_path.capture_flags[0]`` to ``u_record_path.forward_data[183]``, +0.189 ns in run 26 and +0.209
ns now). The free tree's registers now see their clock 0.23 ns later, which the SRAM read paths into them
gained (``u_ls1`` +0.422 ns), while the SRAM clock pins stayed where they were (2.349 ns at ``u_ls1``). Hold
in shift rose from +0.025 to +0.077 ns (release 1.1: +0.096 ns), on the same SRAM input as in ``func``. The
``scan_en`` path to ``u_thresh.u_window.history_sum[68]`` that gave run 26's +0.025 ns is no longer the worst:
in run 26 that register's clock came at 1.180 ns at the fast corner behind the threshold unit's late gate
branch, against 1.139 ns of data on ``scan_en`` through one delay cell and four fanout buffers, and the unit's
gate now comes a level earlier. The same pin now holds by +0.161 ns.

Run 30 against run 28: the 2,584 added diodes cost nothing measurable in power (82.61 against 82.65 mW; their
pins add 0.046 mW of switching power to their drivers, against 0.029 mW for the candidate's 5,178) and 0.013
mm² of cell area. The routed clock tree came out tighter with the same buffers (0.410 against 0.497 ns of
register skew at the slow corner), from routing alone (``runs/clock-tree.rst``). Setup at the slow corner is
now the read of ``u_acc1`` into ``read_data[13]`` (+0.186 ns): the macro's clock pin at 2.363 ns and the
register's at 2.144 ns, 6.788 ns from ``A_CLK`` to ``A_DOUT[13]``, and 0.443 ns in an ``sg13g2_nand2_1``
that drives 52.5 fF (a long wire, one diode and one gate). The candidate's worst path, into
``u_record_path.forward_data[183]``, no longer leads the list. Hold at the fast corner is +0.070 ns at the
``A_DIN[0]`` input of ``u_eq_void`` in every mode. Both stay above run 26's (+0.169 and +0.025 ns).

Sign-off's report lines for run 30::

    SIGNOFF PASS chenille: 31 passed; not applicable: frozen, levels, faults
    PASS  func slow_1p08V_125C clk: insertion 2.609 ns at u_core.u_labeler.u_output.u_bundles.entries[350]_reg/CLK (limit 3.5), register skew 0.410 ns over 9221 registers (limit 0.7)
    PASS  shift slow_1p08V_125C clk: insertion 2.657 ns at u_core.u_pix_in.u_write.capture_line_start_reg/CLK (limit 3.5), register skew 0.458 ns over 9883 registers (limit 0.7)

Not measured: glitch power (sign-off's activity comes from a run without cell delays), and power in scan shift
or BIST, which the workload does not exercise.
