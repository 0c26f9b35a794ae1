Clock tree
==========

The first trees were built on the placed database of commit 2056812 in scratch folders, one change at a time,
and measured with ``scripts/check_clock_tree.tcl`` in the ``func`` mode at the slow corner. Until the last two
rows the parasitics are the check's placement estimate, which prices every clock net at the platform's clock
wire (2.5 ohm/um), so those figures run high. The last two rows are read from global routing, where the tree
nets lie on Metal5 and TopMetal1.

The stock tree, built straight from the pad, gave 4.49 ns of insertion and 1.14 ns of skew. A trunk of six
``sg13g2_buf_16`` about 350 um apart made it worse, 5.17 ns and 2.45 ns, and the path to the latest register
showed why::

     1    0.18    1.10    1.10    3.29 ^ u_core.u_labeler.u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
     2    0.08    0.10    0.68    3.97 ^ clkbuf_0_u_core.u_labeler.gated_clk/X (sg13g2_buf_16)

The labeler's clock gate, a single-strength cell, stood where placement had put it beside its enable logic and
drove 0.18 pF of wire to the root of its own tree. It had also been clustered as a leaf of the free tree, 2.2 ns
down. The gates and muxes were moved to the middle of the registers they drive, and later fed from a branch of
their own that leaves the trunk one stage before the centre. That made up for the gate's delay, and the gated
and free registers came within 0.35 ns of each other.

At global route a different cause showed. Tree nets that clock no register stay on Metal5 and TopMetal1, but a
level-5 net of the threshold tree also drove one register directly, so the router treated it as a leaf net and
took it 400 um over Metal2 and Metal3::

     6    0.28    0.05    0.14    1.99 ^ clkbuf_5_4__f_u_core.u_thresh.gated_clk/X (sg13g2_buf_16)
     8    0.05    0.06    0.59    2.57 ^ clkbuf_leaf_168_u_core.u_thresh.gated_clk/X (sg13g2_buf_16)

Every load other than a buffer on such a mixed net, or on a tree net longer than 150 um, now gets a buffer
beside it (87 buffers). The BIST tree's root drove 16 loads, above the Liberty fanout of 8, and is split. The
BIST gate and the SRAM clock pins are then raised in rounds to the registers' median.

.. list-table::
   :header-rows: 1
   :widths: 52 14 14 20

   * - Tree
     - Insertion (ns)
     - Skew (ns)
     - Parasitics
   * - stock, from the pad
     - 4.49
     - 1.14
     - placement
   * - trunk of 6 buffers, gates where placement left them
     - 5.17
     - 2.45
     - placement
   * - trunk of 3 buffers 700 um apart, gates and muxes moved to their registers
     - 3.42
     - 1.24
     - placement
   * - gates on a branch off the trunk
     - 3.31
     - 0.97
     - placement
   * - tree builder on the tap and gated nets only, Metal5 wire for its estimates
     - 3.12
     - 0.97
     - placement
   * - the same, commit f8ca640 (first routed pass)
     - 2.61
     - 0.93
     - global route
   * - fanout split, loads buffered off upper nets, gates and SRAM pins balanced, commit e4bd6c4
     - 2.39
     - 0.53
     - global route

With the last tree the typical and fast corners read 1.61 and 1.16 ns of insertion and 0.42 and 0.34 ns of
skew, and the ``shift`` mode 2.43 ns and 0.60 ns at the slow corner. The SRAM clock pins arrive 1.91 to 2.05 ns
after the pad, against registers from 1.85 to 2.39 ns. The final figures come from the sign-off's extracted
parasitics and are in the run table.

Release 1.1
-----------

The tree's buffers are those of the last tree above, but its upper nets are routed again after global
routing, on a map that holds only themselves (``flow/clock_route.tcl``). With Metal5 and TopMetal1 as their
layers, TopMetal1 was their only vertical layer, and over an SRAM the only vertical layer at all: upper nets of
the threshold unit's gated tree went around the line-store SRAMs, and run 19 kept one such detour (0.271
against 0.183 pF), with a register skew of 0.653 ns at the slow corner. Run 20 gave them Metal4 as well, and
the router then put nearly all their vertical wire on Metal4, which has forty times TopMetal1's resistance:
skew 0.489 ns, but ``pix_clk``'s insertion rose from 2.038 to 2.416 ns and the ``shift`` mode's skew from
0.562 to 0.579 ns. The stage now routes them on Metal5 and TopMetal1 first and gives Metal4 only to the nets
that then go round (12 of 521), and a second stage routes the nets from the pix_clk and spi_sclk pads to
their trees on TopMetal1 and TopMetal2 (``flow/clock_pads.tcl``). Run 21: register skew 0.447, 0.324 and
0.242 ns at the slow, typical and fast corners in ``func`` and ``bist`` (0.562, 0.429 and 0.346 ns in release
1.0), 0.511 ns in ``shift`` at the slow corner, insertion 2.491 ns (2.555 ns in ``shift``), and ``pix_clk``
insertion 1.925 ns. Figures and trial builds are in ``runs/release-1.1.rst``.

Release 1.2
-----------

Release 1.2 puts 17 bank gates beside the four unit gates, all on the free clock, and in run 26 (the first
trial build of that RTL) ``make check-clock-tree`` read a register skew of 0.790 ns at the slow corner in
``func``, ``bist`` and ``shift``, against 0.514 ns in run 23 (release 1.1's RTL with the same
``sg13g2_buf_4`` leaves). ``make clock-stages`` lists each clock path from the pad stage by stage, from
sign-off's parasitics. The latest register of run 26 is ``u_thresh.u_window.d_sum[13]`` at 2.768 ns; in run 23
the same register came at 2.322 ns::

    run 26                                  arrival    cell    wire
    u_clk_trunk_gates/X                       0.655   0.151
    clkbuf_0_clk_trunk_gates/X                0.896   0.186   0.055
    clkbuf_1_1_0_clk_trunk_gates/X            1.084   0.167   0.021
    clkbuf_2_3_0_clk_trunk_gates/X            1.321   0.191   0.047
    clk_leaf_2233689/X  (sg13g2_buf_8)        1.540   0.163   0.056
    u_thresh.u_clock_gate.u_cell/GCLK         1.751   0.211   0.000
    clkbuf_5_3__f_u_core.u_thresh.gated_clk   2.420
    clkbuf_leaf_136_..._gated_clk/X           2.767   0.262   0.085
    d_sum[13]_reg/CLK                         2.768           0.002

    run 23
    u_clk_trunk_gates/X                       0.643   0.150
    clkbuf_0_clk_trunk_gates/X                0.833   0.159   0.031
    clkbuf_1_1__f_clk_trunk_gates/X           0.995   0.148   0.013
    clk_leaf_4634065/X  (sg13g2_buf_8)        1.158   0.136   0.028
    u_thresh.u_clock_gate.u_cell/GCLK         1.371   0.212   0.001
    clkbuf_leaf_157_..._gated_clk/X           2.320   0.189   0.010
    d_sum[13]_reg/CLK                         2.322           0.001

.. list-table:: Clock path of ``u_thresh.u_window.d_sum[13]`` at the slow corner, ns
   :header-rows: 1
   :widths: 52 16 16 16

   * - Stage
     - Run 23
     - Run 26
     - Change
   * - Pad to the gate branch's trunk buffer
     - 0.643
     - 0.655
     - +0.012
   * - Gate branch, to the gate's clock pin
     - 0.516
     - 0.885
     - +0.369
   * - Gate (``sg13g2_slgcp_1``)
     - 0.212
     - 0.211
     - -0.001
   * - Tree below the gate, to the register
     - 0.951
     - 1.017
     - +0.066

The gate branch took almost all of the change. In release 1.1 it carried four gates and the tree builder gave
it two levels of ``sg13g2_buf_16``. With 21 gates spread over the core it got a third level, and its nets grew
longer (0.09 to 0.26 pF against 0.07 to 0.15 pF), so every stage on it is slower. The labeler, threshold and
fitter gates now see their clock 0.35 to 0.39 ns later than in run 23, and the BIST gate 0.17 ns later. The
tree below the threshold gate is about as deep as before, and its extra 0.07 ns is one leaf buffer 480 um from
its final buffer that the leaf move found no room for. The free tree did not change. Its earliest register,
``u_accum.u_run_sum.event_x_square[6]``, comes at 1.978 ns behind an isolation buffer on a final buffer, and
the free registers' median is 2.120 ns against 2.123 ns in run 23.

The tree stage saw only part of this. The flow's estimate prices every clock net as Metal5, and on the gate
branch it was 0.21 to 0.25 ns fast at the gates' clock pins (the branch's root buffer alone 0.077 ns, each level
below it 0.03 to 0.04 ns, each isolation buffer 0.05 ns), against 0.15 ns for the whole free tree. The balance
loop then brought the gates up to the median of all registers (2.176 ns at the tree stage). Three quarters of
the registers now sit behind gates, so that median lay among the gated trees, the free tree sat 0.2 ns below
it, and the loop, which only delays an early gate, had nothing to move. A balance that works both ways would
have brought the free tree up to the latest group instead. At the tree stage that group was the labeler's
(median 2.351 ns), so two ``sg13g2_buf_16`` between the tap and the free tree (about 0.25 ns) and a buffer in
front of the early bank gates would have cut the estimated skew from 0.505 to about 0.3 ns. Routed, with the
gate branch's error, that gives about 0.55 ns, from the free registers, now at 2.23 ns, to the threshold
unit's 2.768 ns.

The fix works at both causes:

* The four unit gates in front of 500 registers or more (labeler, threshold, fitter, result queue) keep a
  branch of their own, as in release 1.1, and the 17 smaller gates take a second branch from the same trunk
  buffer. The deepest trees get the short branch back.
* The balance brings every group (the free tree, and the registers behind each gate) up to the latest group's
  median as the tree builder left it. An early gate gets buffers in front of its clock pin as before, and an
  early free tree gets ``sg13g2_buf_16`` between the tap and its root. The target is set once, since a padded
  group that overshoots would otherwise become the next target.

Run 27 is a trial build of main with the fix, from run 26's placement. At the tree stage the balance took
the fitter's operand gate as its target (median 2.282 ns by the flow's estimate) and added two
``sg13g2_buf_16`` between the tap and the free tree and 72 buffers in front of early gates and SRAM clock
pins (65 in run 26). The threshold unit's register now sees its gate at 1.305 ns, through two levels and one
delay buffer, where run 26 took three levels to reach 1.540 ns::

    u_clk_trunk_gates/X                       0.664   0.159
    clkbuf_0_clk_trunk_gates/X                0.811   0.135   0.012
    clkbuf_1_0__f_clk_trunk_gates/X           0.977   0.156   0.010
    clk_leaf_5233719/X  (sg13g2_buf_8)        1.176   0.155   0.044
    clk_delay_133889/X  (sg13g2_buf_4)        1.304   0.128   0.000
    u_thresh.u_clock_gate.u_cell/GCLK         1.517   0.213   0.000
    d_sum[13]_reg/CLK                         2.505           0.002

The routed tree spans 2.204 to 2.701 ns. The earliest register is on the free tree, whose median moved from
2.120 to 2.346 ns, and the latest is behind the fitter's operand gate on the second branch. The four unit
gates' registers now end at 2.505 to 2.515 ns.

.. list-table:: Register skew in ``func`` at the slow corner, ns
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - Tree stage, flow estimate
     - Tree stage, clock-tree check
     - Routed, sign-off parasitics
     - Latest register
   * - 23, release 1.1 RTL with the new leaves
     - 0.450
     - 0.603
     - 0.514
     - 2.538
   * - 26, bank gates on one branch
     - 0.505
     - 0.710
     - 0.790
     - 2.768
   * - 27, two branches and the balance both ways
     - 0.303
     - 0.478
     - 0.497
     - 2.701
   * - 29 and 30 (release 1.2), run 27's tree with the new diode rule
     - 0.303
     - 0.478
     - 0.410
     - 2.609

The flow's estimate (clock nets as Metal5) is what the balance works on, and the clock-tree check's estimate
prices clock nets at a wire fitted to all routed clock nets. Neither follows the routed figure closely at this
stage. The flow's estimate was 0.19 to 0.29 ns short in these three runs, and in run 27 the gap came mostly
from the far ends of two trees, the free tree's latest register (2.236 ns estimated, 2.579 ns routed) and the
operand gate's (2.335 and 2.701 ns). Run 27 read 0.497, 0.346 and 0.242 ns at the slow, typical and fast
corners in every mode, and the clock-tree check passed in all nine scenes.

Release 1.2 build
~~~~~~~~~~~~~~~~~

Run 29 rebuilt run 27 from its tree stage with the diode rule of ``runs/antenna.rst``, so its tree, buffers
and tree-stage figures are run 27's; only global routing, the diodes and everything after them differ. Run
30, the release run in a clean checkout of release 1.2, rebuilt the whole flow and gave a GDS equal to run
29's. ``make check-clock-tree`` on run 30 (inside ``make signoff``)::

    PASS  func slow_1p08V_125C clk: insertion 2.609 ns at u_core.u_labeler.u_output.u_bundles.entries[350]_reg/CLK (limit 3.5), register skew 0.410 ns over 9221 registers (limit 0.7)
          macros: 11 clock pins from 2.293 to 2.403 ns (skew 0.110); registers from 2.199 to 2.609 ns
          pix_clk: insertion 1.935 ns, skew 0.428 ns over 587 registers
          spi_sclk: insertion 1.072 ns, skew 0.022 ns over 75 registers
    PASS  shift slow_1p08V_125C clk: insertion 2.657 ns at u_core.u_pix_in.u_write.capture_line_start_reg/CLK (limit 3.5), register skew 0.458 ns over 9883 registers (limit 0.7)

The skew was 0.410, 0.267 and 0.184 ns at the slow, typical and fast corners in ``func`` and ``bist``, and
0.458, 0.331 and 0.250 ns in ``shift``; insertion 2.609, 1.684 and 1.167 ns (2.657, 1.747 and 1.234 ns in
``shift``), within the 0.63 ns aim and the 3.5 ns limit in all nine scenes. The earliest register is at 2.199
ns as in run 27 (2.204 ns); the latest moved from the fitter's operand gate (2.701 ns in run 27) to a bundle
word behind its bank gate (2.609 ns), so the far end of the operand gate's tree routed shorter with the same
buffers. Which clock wires changed between runs 27 and 29 was not read stage by stage. The spread of 0.09 ns
between two routings of one tree is the reason for the 0.63 ns aim, and the release has 0.29 ns below the
limit.

