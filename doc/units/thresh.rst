Threshold (``thresh``)
======================

``thresh`` classes every pixel as background, solder or void against the pixels of its 9x9
window, one pixel a cycle, and sends the classes of rows 4 to H-5 to the labeler. The eight lines
above the current one are kept in the line store, three 512x64 macros. The current line comes
from the input FIFO. For each column a column sum and count over the nine lines is formed, and
a running sum over the last nine columns gives the window sum *S* and count *N*. A pixel *p* is
background if *p* >= BG_LEVEL. Otherwise it is void if *N* (*p* + OFFSET) > *S*, and solder if
not. *S* and *N* include only window pixels below BG_LEVEL. Rows and columns within four pixels
of the frame edge are background.

The unit has five files: ``thresh.sv`` (top, clock gate, frame count), ``thresh_control.sv``
(frame, line and column control, stage A), ``thresh_store.sv`` (line store), ``thresh_window.sv``
(stages B to D) and ``thresh_decide.sv`` (stage E and the output queue). The stages are listed
under Pipeline.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - core clock, unit reset, test enable of the clock gate
   * - ``bg_level[11:0]``, ``offset[12:0]``, ``frame_width[10:0]``, ``frame_height[10:0]``
     - in
     - register values, taken at each frame start (see Frame settings); sizes 16 to 1,024
   * - ``in_valid``, ``in_ready``, ``in_data``, ``in_line_start``, ``in_frame_start``,
       ``in_frame_number``, ``in_frame_gap``, ``in_damaged``
     - in, out
     - words from ``pix_in``
   * - ``out_word`` (``class_word_t``), ``out_valid``, ``out_ready``
     - out, in
     - class words and FRAME_END to the labeler
   * - ``geometry_error_pulse``
     - out
     - one cycle for each geometry event (below)
   * - ``frame_start_pulse``, ``frame_gap_valid``, ``frame_gap[7:0]``
     - out
     - one cycle when a frame-start word is taken; the gap from that word
   * - ``input_wait``
     - out
     - registered; high for each cycle in which the current frame needed a word, the pipeline
       could take it and the FIFO was empty
   * - ``frame_open``
     - out
     - high from taking a frame start until that frame's FRAME_END has left the output
   * - ``bist_ls0`` .. ``bist_ls2``, ``ls0_read_data`` .. ``ls2_read_data``
     - in, out
     - BIST ports and registered read data of ``u_ls0`` .. ``u_ls2``

Output words
------------

A PIXEL word carries the class, the frame coordinates *x* and *y* of the classified pixel, the
frame number, and ``row_end`` on column W-1. Each row from 4 to H-5 is sent whole, columns 0 to
W-1 in order, and columns 0 to 3 and W-4 to W-1 are sent as background. After a short or long line at input line
*k*, every word from the first word of output row *k* - 3 (the error row less 4) to the end of the frame
carries ``invalid``. A FRAME_END word carries ``invalid`` and the frame number of the frame it closes.
Its *x*, *y* and class are 0. Every frame that was opened by a frame-start word is closed by
exactly one FRAME_END.

Pipeline
--------

The control turns input words into *positions*, one per cycle, each with its row *r* and column
*x*. A position is an input pixel, a *fill* position that does not take a word, or a FRAME_END.
The classes for centre (*x* - 4, *r* - 4) are formed when position (*x*, *r*) passes. Every row
runs over its input pixels, plus one fill position (*x* = W) when the line has an odd length, so
that the last pair of columns is written. Rows 0 to 7 produce no output.

In a row *r* of 8 or more, positions 4 to W-1 send columns 0 to W-5 of row *r* - 4, and the fill
position of an odd width sends column W-4. The remaining border columns, up to W-1 with
``row_end``, ride on positions 0 to 3 of row *r* + 1, which send no class of their own. While the
next line start is not yet waiting in the FIFO, and always after the frame's last row, they go out
on *tail* positions of their own instead, which take no word and read and write nothing in the
line store. With input waiting, a row therefore takes W cycles, or W+1 for an odd width. A gap in
the input within the first four pixels of the next line holds them back, as a gap in the
look-ahead holds back any class. A border column is background whatever the window holds, and the
word carries the coordinates and the invalid flag of row *r* - 4. At W = 16, for example, column
12 of row *r* - 4 rides on position (0, *r* + 1).

All stages move together while the output queue has room (``advance``).

Each stage is named after the registers at its end (``a_*`` to ``e_*`` in the RTL).

.. list-table::
   :header-rows: 1

   * - stage
     - formed from the stage before and registered
   * - A
     - the position, presence of the nine lines at column *x*, and its line-store actions
   * - B
     - the nine pixels that are present and below BG_LEVEL, their flags, the centre-line pixel
       plus OFFSET (signed 14 bits) and its background flag (missing or at least BG_LEVEL)
   * - C
     - column sum (16 bits) and count (0 to 9)
   * - D
     - running window sum *S* (19 bits) and count *N* (0 to 81); *p* + OFFSET and the
       background flag of the centre four columns back, with the border columns added to the flag
   * - E
     - partial products (*p* + OFFSET) *N*\ [3:0] and (*p* + OFFSET) *N*\ [6:4]
   * - output queue
     - product summed and compared with *S*; the class word

The running sum adds the new column sum and subtracts the one nine positions back, which a
nine-entry history holds. At column 0 the sum restarts. The output queue's room flag is a
register, so ``out_ready`` does not reach the roughly one thousand flop enables of the pipeline
in the same cycle.

Frame settings
--------------

``thresh.sv`` copies ``frame_width``, ``frame_height``, ``bg_level`` and ``offset`` into four
registers at the edge that takes a frame-start word, and the control and the window use only
these copies until the next frame start. A register write in mid-frame therefore applies from
the next frame. The frame-start position itself (row 0, column 0) does not depend on any of the
four values, so the copies are ready one cycle later, when they are first needed.

Stage A is the only stage whose logic reads the copies. The window compares the centre pixel with
BG_LEVEL and adds OFFSET on the way into stage B and carries the results along, instead of doing
so at stage D. Words of an old frame that are still further down the pipeline when the next
frame starts were therefore all classed with their own frame's values.

Latency: a position taken from the FIFO at edge *t* has its class in the output queue, and
``out_valid`` high, after edge *t* + 5. The labeler can take it at edge *t* + 6 at the earliest,
so the class leaves six core cycles after the window's last pixel entered. The testbench
measures exactly 6 cycles without stalls.

Line store
----------

The line store keeps, for each pair of columns, one 24-bit slot per stored line (line number
mod 8, even column in bits 11:0 and odd column in bits 23:12). The eight slots make one 192-bit
word across ``u_ls0`` (bits 63:0), ``u_ls1`` (127:64) and ``u_ls2`` (191:128). Slots 2 and 5
straddle two macros. A pixel is written once, into the slot of its row, and never moved. When
row *r* reads a word, slot *r* mod 8 still holds row *r* - 8, the top line of the window, and the
other seven slots hold rows *r* - 7 to *r* - 1.

.. list-table::
   :header-rows: 1

   * - access
     - when
     - what
   * - read (prefetch)
     - an even position of a row of 8 or more leaves stage A
     - the next pair of the row, or pair 0 of the next row after the row's last pair (not after
       the last row)
   * - read (fallback)
     - an even position needs a pair that is not loaded and stage A is empty
     - that pair; the position waits two cycles (once per frame, at row 8)
   * - write
     - an odd position with *x* <= W leaves stage A
     - the two pixels of the pair into slot *r* mod 8, with a bit mask; only macros that hold
       part of the slot are enabled

Reads happen when even positions leave stage A and writes when odd positions leave, so the single
port is never asked for both in one cycle. The even position uses the macro read register
directly, and the odd half is copied into a 96-bit register as the even position leaves, because
the next prefetch lands in the macro read register one cycle later. A small tag (pair number and
state none, in flight or landed) tells the control whether the pair for the next even position
is there. It is cleared when a frame starts.

The macros run on the free ``clk``, not on the gated clock, so that BIST works while the threshold
is stopped. Their enables are forced low while the clock gate is off.

Line lengths
------------

Eight 11-bit registers hold the number of pixels received in the line held by each slot, and the
current line's count is kept while it runs. A stored pixel counts as present only when its column
is below its line's length. The current line's pixel is present only at input positions. The
presence bits are computed in the control from registers and travel with the position, so a
missing pixel reads as background in the sums and in the class. A line's length is written to
its slot when the line's last position has been generated, not earlier, because the fill
positions of the same row still need the old line's length in that slot. Fill positions write
whatever word waits at the input into the line store, which the length then hides.

Frame rules
-----------

The control has five states: idle (no frame), wait for a line start, input, fill and FRAME_END.

.. list-table::
   :header-rows: 1

   * - event
     - response
   * - frame start while idle
     - frame opened at row 0, column 0; ``frame_start_pulse`` and ``frame_gap_valid``
   * - row complete (W pixels) or fill done
     - row length stored; next row waits for a line start while the row's border columns go out
       (see Pipeline); after row H-1, its border columns and then FRAME_END with the frame's invalid
       flag
   * - line start before W pixels (short line)
     - geometry error, frame invalid; the row is filled without input up to W-1, or W for an odd
       width (rows of 8 or more), so the output row four lines up is sent whole; the missing pixels
       are background
   * - pixel where a line start is due (long line)
     - word discarded, geometry error, frame invalid
   * - frame start before the frame is complete (early)
     - FRAME_END with invalid = 1 at once; no fill; geometry error unless the start word has
       ``in_damaged`` set (then the loss is already an overflow); the new frame then starts at
       row 0, column 0
   * - any word other than a frame start while idle (late lines)
     - word discarded, geometry error; the previous frame is already closed and keeps its flag

After an early frame start, output rows whose window was complete have been sent whole, because
tail positions send the border columns still due before FRAME_END. The row
in progress is sent up to column *x* - 5 when *x* pixels of its bottom line had arrived, without
``row_end``. Rows after it are not sent. ``in_damaged`` always comes with the start of the frame
after the damaged one, which is by then an early start, so the damaged frame's FRAME_END carries
``invalid``.

A short line of L pixels in a row of 8 or more costs W - L more cycles of fill without input than a
full row. These cycles are needed because the four lines above still have to be classed at
those columns. The FIFO may overflow during them, and then the normal overflow rules apply to
the rest of the frame, which is already invalid. A frame start never causes fill.

Clock gate
----------

One ``clock_gate`` wrapper clocks all of ``thresh`` except the gate-enable register and the
macros. The enable register runs on the free clock and is set to ``in_valid`` OR busy, where busy
means that the control is not idle, a stage or the output queue holds a word, a frame is open,
or a status pulse is high. A word arriving at an idle threshold therefore waits one cycle while
the clock starts. ``in_ready`` is forced low while the enable register is low. The test enable
is ``scan_en``.

Size and timing
---------------

A quick synthesis (Yosys ``synth``, ``abc`` on the slow library) gives 5,705 cells including the
three macros and one clock gate cell, of which 1,252 are flops (192 of them the macro read
registers in the wrappers) and 835 are enable multiplexers. After fan-out buffering in OpenROAD
(``repair_design`` without placement, so wires are ideal), the worst register-to-register path
in the threshold logic has 4.7 ns of slack at 8.333 ns on the slow corner, with 0.25 ns
uncertainty and 5% derates. The macro read register (``A_DOUT`` at 6.74 ns, then one
multiplexer) has 0.97 ns. ``in_frame_start`` to ``in_ready`` takes 3.06 ns. These figures have
not been checked on a placed design, and they predate the frame-setting copies. The copies and the
centre compare at stage A add about 60 flops, and a generic Yosys synthesis (not mapped to the
library) goes from 4,863 to 4,939 cells. The stage A to B path now also holds the 8-to-1 centre
multiplexer, a 12-bit compare and a 14-bit add, which has not been timed yet.

Sending the border columns on the next line's positions adds 8 flops to the control: the tail count,
its pending and invalid flags, and four stage A bits of ``a_x``, ``a_y`` and ``a_centre_slot`` that
synthesis no longer shares with other fields. Mapped alone on the slow library (Yosys and ABC),
``thresh_control`` grows from 1,368 cells and 23,249 um² to 1,390 cells and 23,701 um². The new selects
come from registers, and the logic from the FIFO word to the line-store fetch check is unchanged.

Verification
------------

``make unit-thresh`` builds ``tests/unit/thresh_tb.sv`` with Verilator and the kit's SRAM models,
runs it, and runs it again with a corrupted expectation (``+corrupt``), which must fail. The
first run also writes every frame it sent and every word it received. ``tests/unit/thresh_check.py``
then replays each frame through the reference model (``model/chenille_model.py``, ``run_stream``)
and checks that every class sent matches the model, that every pixel the model classes as solder
or void was sent, and that FRAME_END carries the model's invalid flag. All 72 frames agree, and
the same check fails on a copy with one class changed. The
bench drives words as the FIFO would, with random gaps and random ``out_ready`` stalls. It
compares every output word with a direct reference in the bench, which sums each 9x9 window
from the frame image and the rules above, including presence for short and cut lines. It also
checks the frame-start and gap pulses, that geometry pulses occur exactly when an event was sent,
``input_wait`` against the input, and that ``frame_open`` is low at the end. The run prints
``33 passed, 0 failed``. The scenarios are:

- the clock gate stays stopped while idle and starts on a word;
- the worked example (solder 800, void 1,400, board 3,000, BG_LEVEL 2,000, OFFSET -100), where
  all 29 void pixels are void and every solder pixel is solder;
- an 8x8 solder ball of 800 with a 2x2 void of 1,100 at its centre, which must be void (for the
  void pixel at (11, 11), *N* = 64, *S* = 52,400 and 64 x 1,000 > *S*);
- the latency, 6 cycles without stalls;
- the row timing at widths 16, 17 and 1,024 with back-to-back input and no stalls, where every row
  from row 8 on takes exactly W cycles, or W+1 for an odd width, between its line start and the
  next (the RTL that filled four positions after each such row takes W+4 and fails);
- random slices of 16 to 48 by 16 to 40 pixels (a third of them with an odd width), with random
  BG_LEVEL and OFFSET, both of random pixels and of balls on a 12-pixel pitch, with and without
  30% stalls;
- 18 geometry cases with and without stalls: short line in a border row and in an output row,
  long lines, early frame start between lines, inside an output row and inside a border row,
  two extra lines, an early start with the damaged flag, and a short last line, each followed by
  a normal frame that must be classed normally;
- back-to-back frames of 16 rows and width 17;
- three frames back to back with their own width, height, BG_LEVEL and OFFSET, where the inputs
  change to the next frame's values in the cycle after each frame start is taken, with and
  without 30% stalls. The first frame is cut in mid-row by the next frame start, so its last words
  are still in the pipeline when the next frame begins, and they lie in a flat band of solder
  that the next frame's positive OFFSET would make void. The RTL from before the settings were
  copied fails this scenario (455 wrong words);
- stale line-store data behind a short line, a stale fetch after an early start, and the
  equality case *N* (*p* + OFFSET) = *S*, which is solder;
- a reset in mid-frame, after which only the next frame comes out;
- a full-width frame, 1,024 x 24 by default, or 1,024 x 1,024 with ``THRESH_PLUSARGS=+long``
  (1,040,385 words checked in about 2 s).

The bench was also run with 30 random seeds. Hand-made faults in the comparison, the column
limits, the presence compare, the centre slot, the strict void test, the partial-product shift
and the fetch reset after a frame start were all detected. Faults that only change timing (one
more fill position in a border row, an extra prefetch, the clock-gate busy term of the output
stage) were not detected, since they do not change any output.
