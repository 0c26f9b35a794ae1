Release 1.2
===========

Release 1.2 is release 1.1 with its power on the workload brought from 125.0 to 82.6 mW at the same clock,
outline, macros, pads, modes and constraints, and with the function unchanged. The release commit is f4e1150,
and run 30 is its release run: ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of f4e1150 beside the
locked limits. It ended **SIGNOFF PASS** at the level ``chenille`` with 31 checks passed, the locked limits and
testbench, the committed hand-off views rebuilt and every recorded figure matched among them, and every own
check of the project passed (clock tree, TopMetal2 spacing, current density, outline, scan balance, scan flush,
BIST sequence on the final netlist, four-state reset check and the hand-off views' checks), in 1 hour 40
minutes at a peak of 10.1 GiB.

The views and recorded figures of f4e1150 come from run 29, the trial build of main with the diode rule below.
Run 30's GDS equals run 29's apart from dates (``make gds-same``). On that layout the kit's extra DRC rules
(``make drc-extra``) found no marker in 292 rules, the strict antenna probe (``make antenna-strict``) passed,
and the scan flush with the signed-off delays passed at the slow and fast corners.

An earlier candidate, commit 90f7dd1 (run 28), signed off but failed the strict antenna probe at one
``sg13g2_o21ai_1`` input (ratio 200.5 against 200), where a diode placed for another load of its net 18.5 um
away joined it only on Metal4. It was not released, and the diode rule below replaced it.

What changed
------------

* The clock tree's leaf buffers are ``sg13g2_buf_4`` in place of ``sg13g2_buf_16``
  (``-sink_clustering_buffer``), whose own power was 25.6 mW of release 1.1's total.
* 17 register-bank clock gates on the free clock stop 3,259 flops that hold their value for most of a frame
  (labeler merge tables, bundle words and label return buffers, the result FIFO, the accumulator's queue,
  terms FIFO tail, output word and frame slots, the fitter's operands and three register-file banks). Each
  gate is an ``sg13g2_slgcp_1`` with ``scan_en`` as its test enable, and each changed module is proved
  equivalent to release 1.1 by ``make formal`` (26 proofs).
* The four unit gates keep a gate branch of their own and the 17 bank gates take a second one, and the tree's
  balance raises the free tree to the latest gated group. On one branch over all 21 gates (run 26) the
  register skew was 0.790 ns at the slow corner. It is 0.410 ns in run 30 (``runs/clock-tree.rst``).
* Trunk buffers keep 6 sites of padding in every legalisation after the tree, and the rows beside them are
  cleared before it, so the trunk's wide wires reach their pins past no other cell.
* The antenna diode stage counts a diode only for its own gate, for gates within 5 um and for gates farther
  from the driver than the diode. That gives 7,762 diodes against the candidate's 5,178, and the strict
  antenna probe passes.
* ``make power-breakdown`` splits sign-off's power by cell class, clock network, unit, SRAM and register bank,
  with each bank's load share from the RTL workload (``make bank-activity``). ``make sram-access`` counts each
  SRAM's reads and writes, and ``make clock-stages`` lists each clock path stage by stage.

Figures of run 30
-----------------

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Target
     - Specification
     - Run 30
   * - Core clock, slow corner with OCV
     - 8.333 ns, setup slack >= 0 in func, bist
     - +0.186 ns (``u_core.u_accum.u_acc1.read_data[13]_reg``, an SRAM read; +0.127 ns in release 1.1)
   * - Core clock, typical and fast corners
     - setup slack >= 0
     - +1.566 ns (typical), +2.186 ns (fast)
   * - Hold, every mode and corner
     - slack >= 0
     - +0.070 ns (fast corner, every mode, an SRAM data input; +0.096 ns in release 1.1), +0.288 ns at the slow
       corner
   * - Scan shift and capture timing
     - 25 MHz, tester budgets 40% in, 50% out
     - setup +10.39 ns
   * - Slice throughput, densest 1,024 x 1,024 slice
     - at most 1,100,000 core cycles
     - 1,054,888 (bench ``+test=workload``)
   * - BIST run on all 11 macros
     - at most 6,000 cycles
     - 5,134 from the SPI start to the interrupt as the bench polls it (5,133 at the pin)
   * - Insertion delay from the clock pad
     - at most 3.5 ns
     - 2.609 ns (slow), 1.684 ns (typical), 1.167 ns (fast) in func and bist, 2.657, 1.747, 1.234 ns in shift
   * - Clock skew
     - at most 0.7 ns
     - 0.410 ns (slow), 0.267 ns (typical), 0.184 ns (fast) in func and bist, 0.458, 0.331, 0.250 ns in shift
   * - Static IR drop per rail
     - at most 3%
     - 0.54% (6.48 mV)
   * - Supply current density
     - within the technology LEF's DC limits
     - worst 58.2% (a Metal1 rail)
   * - Antenna ratio, strict reading
     - Ant.b at most 200
     - no marker, highest ratio 198.9 (run by hand with the limit set to 100)
   * - Scan chains
     - balance within 5%
     - 8 chains of 1,160 flops, 603 lockup latches
   * - Cells
     - about 31,000 planned
     - 88,127 placed (1.327 mm²), 7,762 of them antenna diodes
   * - Power on the workload, typical corner
     - at most 110 mW
     - 82.6 mW (clock 23.6 mW, ``runs/power.rst``)
   * - Mutants, coverage
     - 26 of 30 and 14 of 20, 90% of lines and branches
     - 27 of 30 and 18 of 20, 98.18% of lines and 97.25% of branches

Run time
--------

``make signoff`` took 1 hour 34 minutes on 15 cores in run 15, with the machine to itself: the flow 45 minutes,
the flush, the BIST sequence, the four-state check and the hand-off views with their checks 15, the sign-off
run 30 and the own checks 4. Runs 18 and 19 took 2 hours 0 minutes and 2 hours 40 minutes while other runs
shared the machine. Run 20 took 1 hour 20 minutes beside the extra DRC rules and the strict antenna probe, run 21
1 hour 54 minutes beside two extra-rule runs (the flow 45 minutes, the sign-off run 45), run 28 1 hour 50
minutes beside the extra rules and a trial build, and run 30 1 hour 40 minutes beside the extra rules.

What stayed open
----------------

Sign-off's mutant run uses the locked top-level bench alone, so its figure still lists the survivor at
``labeler_merges.sv:128`` (``insert_slot[5]`` inverted in the void merge table's ``into_label`` load), which the
bench does not reach and ``make labeler-merges-cases`` kills. The scan stitch placed 603 lockup latches against
284 in release 1.1, since the bank gates' registers lie among those of other branches. On the workload the
accumulator's terms FIFO tail gate opens on 9% of cycles while its three gated words never load. Sign-off
counted 14,776 excepted endpoints against 14,648 in the candidate (timed endpoints 91,768 against 91,704), and
which endpoints were added was not read. The strict antenna reading passed by 0.55%.
