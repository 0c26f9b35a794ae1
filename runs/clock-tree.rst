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
