Chenille-BVM specification
==========================

Chenille-BVM measures solder balls and the voids inside them on X-ray slices of a board. Pixels stream in
from the reconstruction engine at up to 100 MHz. Each pixel is classed as background, solder or void
against the mean of its 9 x 9 neighbourhood, a single-pass labeler groups the classes into balls and the
voids nested in them, and per-ball moment sums are kept in SRAM. When a ball is complete, a fitter derives
its centroid, ellipse axes and void ratios and sends a 128-bit record out on the result port. The chip is
one flat level, ``chenille``, with the top module ``chenille_chip`` (pad ring) around ``chenille_core``,
in IHP SG13G2 at a 120 MHz core clock. What is seen at the pins and registers is given in the interface
specification. Here we give what happens inside, the rules that the reference model follows bit for bit,
and the budgets that the design must meet.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 46 24 16

   * - Module
     - Job
     - Memories
     - Reset
   * - ``pix_in``
     - Captures words on ``pix_clk``, numbers frame starts, discards words outside kept frames, and
       crosses into ``clk`` through a 16-entry asynchronous FIFO with Gray-coded pointers
     - none
     - soft
   * - ``thresh``
     - Line store, column sums, 9 x 9 window sums, the class decision, frame geometry and errors
     - ``u_ls0`` to ``u_ls2``
     - soft
   * - ``labeler``
     - Two single-pass 8-connected labelers, one on the ball mask and one on the void mask, with
       label allocation and the command stream to the accumulator
     - ``u_lbl_line``, ``u_eq_ball``, ``u_eq_void``
     - soft
   * - ``accum``
     - Run sums, run queue, ball records with a one-cycle read-modify-write and forwarding, merges, the
       void table and the list of closed balls
     - ``u_acc0`` to ``u_acc3``, ``u_void_tab``
     - soft
   * - ``fitter``
     - Centroid, central moments, axes, void ratios and the 128-bit record
     - none
     - soft
   * - ``result_out``
     - 4-entry record queue, 16-bit beats, the ``res_clk`` divider
     - none
     - chip
   * - ``spi_slave``
     - SPI shifter on ``spi_sclk`` with its write holding register and request toggles
     - none
     - chip
   * - ``regs``
     - Register file, status, frame accounting, interrupt, soft-reset pulse
     - none
     - chip
   * - ``mbist``
     - March C- sequencer with one collar per memory, through the memories' BIST ports
     - all 11
     - chip
   * - ``clk_rst``
     - Test clock multiplexers, reset synchronizers, the combination of ``rst_n`` with ``SOFT_RESET``
     - none
     - chip

Units pass words with a valid and ready pair in ``clk``, and a word moves when both are high at a rising
edge. The stream from ``pix_in`` to ``thresh`` carries pixel words with their line and frame starts. A
frame-start word also carries the frame's 8-bit number, the number of frame starts discarded just before
it (the gap) and a flag that the previous kept frame lost words to an overflow. ``thresh`` sends
``labeler`` one classified pixel a word, with its coordinates and an end-of-row mark, for the rows 4 to
*H* - 5 only, and a ``FRAME_END`` word that closes the frame. ``labeler`` sends ``accum`` an in-order
command stream (below). ``accum`` hands each closed ball's sums to ``fitter``, followed after a frame's last
ball by a frame-done word with the frame's ball count, and ``fitter`` passes records to ``result_out``.
Because every stream is in order, the records of a frame always leave after those of the frame before.

Classification
--------------

Pixel values are the low 12 bits of the word. Slices are transmission images, so solder is dark and the
board is bright. A pixel *p* is classed from the 9 x 9 window centred on it, using only the window's
pixels below ``BG_LEVEL``, whose count is *N* (1 to 81, since *p* itself counts) and whose sum is *S*.

* *p* is background if *p* >= ``BG_LEVEL``.
* Otherwise *p* is void if *N* x (*p* + ``OFFSET``) > *S*, and solder if not.

The rule compares *p* + ``OFFSET`` with the mean of the ball pixels around it, without a division.
``OFFSET`` is a signed 13-bit value and is normally negative, so a void must be brighter than the
surrounding solder by at least -``OFFSET``. Leaving the bright board out of the mean makes the rule the same
for a small ball, for the edge of a large ball and for its centre. *S* needs 19 bits (at most 81 x 4,094),
*p* + ``OFFSET`` is a signed 14-bit value, and the product is a signed 21-bit value.

The examples below use solder 800, void 1,400 or 1,100, board 3,000, ``BG_LEVEL`` 2,000 and ``OFFSET``
-100. The reference model and the ``classes`` bench run use the same figures.

.. list-table:: Class examples
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pixel and window
     - *N* x (*p* + ``OFFSET``)
     - *S*
     - Class
   * - Solder inside a large ball, window all solder
     - 81 x 700 = 56,700
     - 64,800
     - solder
   * - Void pixel of 1,400 inside a large ball, rest solder
     - 81 x 1,300 = 105,300
     - 65,400
     - void
   * - Void pixel of 1,100 in a 2 x 2 void at the centre of an 8 x 8 ball (60 solder, 4 void, 17 board)
     - 64 x 1,000 = 64,000
     - 52,400
     - void
   * - Solder pixel just above that void (52 solder, 4 void, 25 board)
     - 56 x 700 = 39,200
     - 46,000
     - solder
   * - Solder pixel on the straight edge of a large ball (45 solder, 36 board)
     - 45 x 700 = 31,500
     - 36,000
     - solder

Rows 0 to 3 and *H* - 4 to *H* - 1, and columns 0 to 3 and *W* - 4 to *W* - 1, are border and always
background, so every window of a classed pixel lies inside the frame. *W* and *H* are the frame's
``FRAME_WIDTH`` and ``FRAME_HEIGHT``, and the threshold takes them, with ``BG_LEVEL`` and ``OFFSET``, when
it reads the frame-start word. A column that a short line did not deliver reads as background in the
window sums and in the class. The line store keeps each line's length for that, and writes no padding.

Labeling
--------

Masks and runs
~~~~~~~~~~~~~~

The ball mask is every pixel that is not background, and the void mask is every void pixel. Both are
labeled with 8-connectivity, so a ball's area and moments include its voids. A ball run is a maximal
horizontal run of ball-mask pixels in a row and a void run a maximal run of void pixels. Ball runs are
separated by background and void runs by solder or background.

Nesting and parents
~~~~~~~~~~~~~~~~~~~

A void is nested when none of its pixels is 8-adjacent to a background pixel. Border pixels are
background, so a void that reaches the border is not nested either. A nested void's parent is the ball that
contains it, which always exists because void pixels are ball pixels. Only nested voids are measured.
Non-nested voids are labeled like the others, because nesting is known only when the void closes, and
are then dropped.

A ball's record holds its area *n*, the sums of *x*, *y*, *x*\ :sup:`2`, *y*\ :sup:`2` and *xy* over all
its pixels, the total area of its nested voids and the area of its largest nested void. Coordinates are
frame coordinates from 0 to 1,023.

Previous line
~~~~~~~~~~~~~

``u_lbl_line`` keeps the previous row's labels, one word for each pair of columns (2*k*, 2*k* + 1). Two
ball pixels of one pair are 8-adjacent and so belong to one ball, and two void pixels of one pair belong
to one void. A word therefore holds one 9-bit ball label, one 9-bit void label and the two pixels' 2-bit
classes, 22 of its 32 bits. This gives the labeler the ball label of every upper pixel, void pixels
included, without a read of the void table. A ball whose only link between two parts runs through void
pixels of the previous row is therefore joined like any other. Stored labels are resolved through the
equivalence tables when they are read, because merges made after the word was written are not in it.

Merges and closes
~~~~~~~~~~~~~~~~~

When a run touches two labels, the two are merged. The equivalence table's entry of the label that is
merged away points to the label kept, and the accumulator adds the two records. A merge of balls adds the
moment sums, the areas and the void totals, keeps the larger of the two largest voids, and ORs the flags.
A merge of voids adds the areas and ORs the flags. A ball closes at the row after its last row, when that
row has ended and none of its pixels was in it, or at the end of its frame. A void closes in the same way.
A nested void closes at an earlier row than its ball, and when both close at a frame end the labeler sends
the void's close first. When a nested void closes, its area is added to its parent's void total, and the
parent's largest void becomes the larger of the two.

Command stream
~~~~~~~~~~~~~~

``labeler`` drives ``accum`` with one in-order stream of commands (``acc_cmd_t`` in the package). The run
terms are summed in the accumulator's run-sum stage from the ``PIXEL`` commands, and a run command then
assigns the oldest completed run to a label.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Command
     - Fields
     - Effect in ``accum``
   * - ``PIXEL``
     - *x*, *y*, ball, void
     - Extends the open ball run (count, sum of *x*, sum of *x*\ :sup:`2`) and the open void run (count)
   * - ``BALL_RUN``
     - label, first
     - The oldest completed ball run belongs to the label. Its row terms (*n* *y*, *n* *y*\ :sup:`2`,
       *y* times the sum of *x*) are multiplied in. With first set the record is written, else added to.
   * - ``VOID_RUN``
     - void, parent, first
     - The oldest completed void run belongs to the void. Its area is added and its parent is replaced by
       the resolved parent sent with every run, so a void never holds a label that was merged away and
       used again.
   * - ``BALL_MERGE``
     - from, into
     - Record *into* += record *from*, as described above
   * - ``VOID_MERGE``
     - from, into
     - Void area added, flags ORed
   * - ``VOID_OPEN_EDGE``
     - void
     - Marks the void as not nested
   * - ``VOID_CLOSE``
     - void, parent
     - If nested, the parent's void total and largest void are updated. The void label is free again.
   * - ``BALL_CLOSE``
     - label, invalid, frame number
     - The ball joins the closed list for the fitter
   * - ``BALL_RELEASE``, ``VOID_RELEASE``
     - label
     - A label that was merged away is free again
   * - ``FRAME_DONE``
     - frame number
     - Every ``BALL_CLOSE`` of that frame is ahead of it

Labels
~~~~~~

Each pool has 512 labels. A label is taken first from a fresh-label counter, which hands out 0 to 511 once,
and after that from a list of recycled labels. A reset or the end of a BIST run sets the counter back to 0
and empties the list, which rebuilds the pool in one cycle.

A label comes back to its pool in three ways, and the accumulator returns each one when the command that
frees it executes, at most one ball and one void label a cycle:

* A closed ball's label returns once its record has been handed to the fitter.
* A void label returns when its ``VOID_CLOSE`` executes.
* A label that was merged away returns with ``BALL_RELEASE`` or ``VOID_RELEASE``. The labeler sends that
  command only after every run and close of the row after the merge. By then no stored label of the
  previous line and no command still in the stream can name it, so a new ball can take it safely.

When the labeler needs a label and the pool is empty, it waits and sets ``STATUS.LABEL_STALL``, as long as a
label is on its way back. That is a closed ball not yet handed to the fitter, or a release or void close
still in the command stream. No pixel is lost inside the core, and if the wait is long the input FIFO
overflows under the usual rules. If no label is on its way back, every label is held by an open ball or by a
merged label that waits for the next row, and only further pixels could free one. Waiting would then hang
the chip, so the labeler does not wait. It leaves that run without a label, so its pixels join no ball, sets
``LABEL_STALL``, and every ball of the frame whose last row is that row or later gets an invalid record.
Balls that closed before it are not touched, because a run that needs a new label touches no open ball. The
number of invalid records depends on timing.

Frames
~~~~~~

The threshold never pads. At a frame's normal end it sends ``FRAME_END`` as soon as row *H* - 5 has been
classified, which happens when row *H* - 1 is complete. At an early frame start or after an overflow it
stops the old frame at once, sends ``FRAME_END`` with the invalid flag, and starts the new frame at row 0,
column 0. The labeler closes every open ball and void of the old frame before the new frame's first
classified row (row 4) arrives, which normally leaves it four rows of time. If it needs more, the
threshold waits.

A frame with an error has an error row *r*, as given in the interface specification, and every ball of the
frame whose last row is *r* - 5 or later carries the invalid flag. The threshold learns of a short line when
the next line or frame start arrives, and it cannot finish row *r* - 4 before then, because that row's last
windows reach into row *r*. It marks the end of row *r* - 4 and every later row of the frame as invalid,
and the labeler puts the flag on every close from there on. A long line is found only after row *r* - 4 has
ended, which is why its error row is the line after it. At an early end the labeler closes what is still
open with the flag.

The accumulator keeps the frame numbers of its closed balls in four small registers rather than in the
memories, so it holds closed balls of at most four frames. A ``BALL_CLOSE`` of a fifth frame waits in the
command stream until the oldest frame's frame-done word has gone to the fitter. At most six frames are then
between their start and their last record: four in the accumulator, one in the fitter and one arriving.

Frame accounting
~~~~~~~~~~~~~~~~

``regs`` counts ``FRAME_CYCLES`` for each frame from the threshold's frame-start pulse to the fitter's
frame-done pulse for that frame, less the cycles in which the threshold reported that it waited on an
empty FIFO before it read the frame's last word. Since up to six frames overlap, the start of each, less
its waits, is kept in a 6-entry queue of 32-bit stamps. At a soft reset the queue is emptied, so a frame
in the core at that time reports nothing.

Ball records and the void table
-------------------------------

A ball record is 256 bits across the four accumulator memories, addressed by the ball label. No arithmetic
field straddles two memories, so no carry crosses between them. Each memory keeps 4 bits for flags and for
the link of the closed-ball list, and the link is written with one masked write across all four.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Memory
     - Fields
     - Flags and link bits
   * - ``u_acc0``
     - sum of *x*\ :sup:`2` (40 bits), area (20)
     - 4
   * - ``u_acc1``
     - sum of *y*\ :sup:`2` (40), void total (20)
     - 4
   * - ``u_acc2``
     - sum of *xy* (40), largest void (20)
     - 4
   * - ``u_acc3``
     - sum of *x* (30), sum of *y* (30)
     - 4

A ball update reads at edge *t*, registers the data at *t* + 1 and writes at *t* + 2. A second read may be
issued at *t* + 1, and if it names the same label, the sum being written replaces the stale data read from
the memory. This forwarding loop is one of the two single-cycle loops of the design, and the other is the
labeler's left-neighbour decision.

``u_void_tab`` holds one 32-bit word a void label: area (20 bits), parent ball label (9) and three flags
(nested status, in use, spare).

Closed balls wait in a list linked through the records, so a burst of closes costs no flops. The fitter
takes them in order of closing.

Fitter
------

The fitter turns one ball's sums into one record. The arithmetic is exact integer arithmetic, and the
reference model and the RTL agree bit for bit. Inputs are the area *n* (20 bits, at least 1), *Sx* and *Sy*
(30 bits), *Sxx*, *Syy* and *Sxy* (40 bits), the void total *Vt* and the largest void *Vm* (20 bits). isqrt
is the floor of the square root, and bitlen the number of bits of a non-negative integer (0 for 0).

#. *cx* = floor(*Sx* x 64 / *n*) and *cy* = floor(*Sy* x 64 / *n*). They fit in 16 bits because every
   coordinate is below 1,024.
#. *Cxx* = *n* *Sxx* - *Sx*\ :sup:`2` and *Cyy* = *n* *Syy* - *Sy*\ :sup:`2`, both non-negative and below
   2\ :sup:`61`. *Cxy* = *n* *Sxy* - *Sx* *Sy*, signed.
#. *T* = *Cxx* + *Cyy*, *D* = *Cxx* - *Cyy* (signed) and *E* = 2 *Cxy* (signed).
#. *s* = max(0, bitlen(max(\|\ *D*\ \|, \|\ *E*\ \|)) - 31), *d* = \|\ *D*\ \| >> *s*,
   *e* = \|\ *E*\ \| >> *s*, and *R* = isqrt(*d*\ :sup:`2` + *e*\ :sup:`2`) << *s*.
#. *P* = *T* + *R* and *Q* = max(0, *T* - *R*).
#. major = min(65,535, floor(isqrt(2 *P*) x 64 / *n*)) and minor = min(65,535, floor(isqrt(2 *Q*) x 64 /
   *n*)). This is the semi-axis 2 sqrt(lambda) of the ellipse with the ball's second moments, where lambda
   is an eigenvalue of the covariance, (*T* +- *R*) / (2 *n*\ :sup:`2`).
#. void ratio = min(65,535, floor(*Vt* x 65,536 / *n*)) and largest ratio = min(65,535, floor(*Vm* x
   65,536 / *n*)).
#. saturated = 1 if any of the min() above clipped.

The record takes *cx*, *cy*, major, minor and the two ratios in the fields given in the interface
specification, with the frame number and the invalid flag from the ``BALL_CLOSE`` and the area *n*.

The fitter issues a new ball at most every 128 core cycles. Done one after another, with one bit a cycle,
the four divisions by *n* and the three square roots take about 190 cycles, so the design must overlap
them or retire two bits a cycle. The fitter also raises ``frame_done`` for ``regs`` in the cycle in which a
frame's last record enters the record queue, or in which a frame without balls passes it.

Pipeline latency
----------------

A pixel's label must reach the accumulator at most 4 lines plus 20 core cycles after the pixel arrives. We
measure from the ``pix_clk`` edge that captures pixel (*x*, *y*) at the pins to the ``PIXEL`` command of
that pixel entering the accumulator's run-sum stage, by which time the labeler has decided the pixel's
label. "4 lines" is the time between the captures of (*x*, *y*) and (*x*, *y* + 4). The count holds when
the input FIFO is empty and nothing stalls, which the design conditions below ensure.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Core cycles
     - Running total
   * - Look-ahead: the class of (*x*, *y*) needs (*x* + 4, *y* + 4), 4 pixel periods (40 ns) after
       (*x*, *y* + 4)
     - 5
     - 5
   * - ``pix_in``: FIFO entry written at the capture edge, two-flop Gray pointer synchronizer in ``clk``,
       read register
     - 4
     - 9
   * - ``thresh``: line-store read and its register at the memory pins, column sums, window sum, class
       compare, output register
     - 6
     - 15
   * - ``labeler``: neighbour labels (read ahead of the pixel), left-neighbour decision, label register,
       command register
     - 4
     - 19

The total is 19 core cycles after the 4 lines, against 20. A ball run's ``BALL_RUN`` command follows the
``PIXEL`` command of its last pixel by at most 20 core cycles. With nothing else queued, the first beat of a
ball's record appears at most 4 lines plus 200 core cycles after the last pixel of its closing row arrives:
19 to the labeler, at most 24 to detect the close and emit ``BALL_CLOSE`` after the row's end, 24 through
the accumulator to the fitter, 128 in the fitter, and 5 to the first beat (res_clk phase and launch cycle).
The ``geometry`` bench run checks this bound with a one-pixel probe ball.

Memories and their schedules
----------------------------

Every memory is a single-port 512-word macro, so one access (read or write) can issue each cycle. Reads are
registered at the macro pins before any logic, because the macro's clock-to-output is 6.4 ns at the slow
corner. The slot counts below are accesses a pixel at one pixel a cycle, for an image within the design
conditions, in which every ball run, void run and gap is at least 2 pixels long, so a row has at most one
run start every 4 pixels.

.. list-table::
   :header-rows: 1
   :widths: 14 30 40 16

   * - Memory
     - Word
     - Accesses
     - Slots a pixel
   * - ``u_ls0`` to ``u_ls2``
     - One column pair: the 8 previous lines of both columns, 192 bits across the three
     - One read and one write every 2 cycles, at the pair's address
     - 1.0
   * - ``u_lbl_line``
     - One column pair: ball label, void label, two classes (22 of 32 bits)
     - One read (previous row, one pair ahead) and one write (current row) every 2 cycles
     - 1.0
   * - ``u_eq_ball``
     - One ball label: its equivalence pointer, or the link of the recycled list while the label is free
     - Resolve each upper ball run (0.25), take each new label from the list and set it up (2 x 0.125),
       put back each returned label (0.125), and two writes a merge (at most 8 a row)
     - at most 0.64
   * - ``u_eq_void``
     - One void label, as for balls
     - As for ``u_eq_ball``, with void runs
     - at most 0.64
   * - ``u_acc0`` to ``u_acc3``
     - One ball label: 64 bits of its record
     - Read and write each ball run (0.5), three a merge (0.02), two a nested void close (0.25), and two a
       ball close for the closed-list link and the hand-off to the fitter (0.16 in a row where 84 balls
       close)
     - at most 0.93
   * - ``u_void_tab``
     - One void label: area, parent, flags
     - Read and write each void run (0.5), three a merge (0.02), one a close (0.125), one an edge mark
       (0.125)
     - at most 0.77

A void run's parent is the label of the ball run that holds it, which the labeler already has in resolved
form, so it costs no access. The recycled lists are linked through the equivalence entries of the free
labels, which nothing else uses while a label is free. A label from the fresh counter needs no list read.

The line store and the label line are full at one pixel a cycle, which is why the threshold cannot pad
missing pixels and instead records each line's length. The accumulator memories are the busiest shared
resource. A ball run costs 2 slots and comes at most every 4 pixels, and the rest of the budget serves
merges, void closes, and the up to 84 closes of one ball row (balls at least 8 pixels across on a 12-pixel
pitch in 1,016 classed columns) with their hand-off to the fitter. Void closes are bounded by the new void
labels, at most one every 8 pixels. The run queue absorbs the burst of closes at a row's end.
The accumulator sustains one ball update every 2 cycles.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 34 18 34

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - Pad ``clk``, south position 1
     - 8.333 ns, 40 ns in shift
     - The core
   * - ``pix_clk``
     - Pad ``pix_clk``, forwarded by the source
     - 10 ns
     - Pixel capture and the FIFO write side
   * - ``spi_sclk``
     - Pad ``spi_sclk``
     - 40 ns
     - SPI shifter
   * - ``res_clk_div``
     - Generated at the output of the gate cell after the divide-by-4 register, from ``clk``
     - 33.333 ns, 160 ns in shift
     - None, it drives the ``res_clk`` pad only
   * - ``res_clk``
     - Generated on port ``res_clk`` from ``res_clk_div``
     - as ``res_clk_div``
     - Forwarded to the receiver

Only rising-edge flops are used. The result clock is the top bit of a 2-bit counter on ``clk``, so it is
high for two core cycles and low for two. The counter's output passes a kit AND cell (the ``clock_and``
wrapper), and ``res_clk_div`` is created on that cell's output, so the clock
tree builder never takes a flop output as a clock source. Result data and ``res_valid`` are launched in the
core cycle after the cycle in which the counter raises ``res_clk``, which gives the receiver about 8 ns of
hold and 25 ns less the pad delays of setup. The constraints state this with a multicycle path against
``res_clk``, and the testbench asserts that the result outputs change only in that cycle.

Two clock multiplexers (the ``clock_mux`` wrapper, one kit mux cell each) put ``clk`` on the pixel and SPI
domains when ``test_mode`` is 1. Their select changes only while ``rst_n`` is low, so they cannot glitch in
operation. One clock gate (the ``clock_gate`` wrapper around ``sg13g2_slgcp_1``, test enable from
``scan_en``) stops each of three groups when idle: the fitter, the BIST sequencer with its collars, and the
threshold with the labeler between frames. Each gate's enable comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Mode
     - Pins
     - Operation
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - Every clock at its functional rate, with the memories on their functional ports
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``clk`` at 25 MHz drives every scan flop. Eight chains, from ``pix_data[i]`` to ``res_data[i]``,
       balanced within 5%, shift through ``scan_mux`` cells in front of ``res_data[7:0]``
   * - ``bist``
     - ``test_mode`` 0, ``scan_en`` 0
     - Clocks as in ``func``, while the memories' BIST ports carry March C- at 120 MHz

Each memory's ``A_CLK`` and ``A_BIST_CLK`` are driven by one clock net. The sequencer keeps every
``A_MEN`` and ``A_BIST_MEN`` low in the cycle before and the cycle after each change of ``A_BIST_EN``, as
the macro datasheet requires, and functional access is blocked meanwhile.

Resets
------

Sources
~~~~~~~

``rst_n`` asserts asynchronously in every domain and is released through two-flop ``reset_sync``
wrappers. ``SOFT_RESET`` is a register output of ``regs``, held for 16 core cycles, and is combined with
``rst_n`` ahead of the synchronizers of ``rst_unit_n`` and ``pix_rst_n``. The pixel side, both sides of the
FIFO with their pointer synchronizers, and the measurement pipeline therefore assert together. In test
mode the synchronizers are bypassed and ``rst_n`` acts directly.

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 48

   * - Reset
     - Asserted by
     - Released in
     - Units
   * - ``rst_core_n``
     - ``rst_n``
     - ``clk``
     - ``result_out`` with the ``res_clk`` divider, ``regs``, ``spi_slave`` (used asynchronously in
       ``spi_sclk``), ``mbist``
   * - ``rst_unit_n``
     - ``rst_n`` or ``SOFT_RESET``
     - ``clk``
     - ``pix_in`` read side, ``thresh``, ``labeler``, ``accum``, ``fitter``
   * - ``pix_rst_n``
     - ``rst_n`` or ``SOFT_RESET``
     - ``pix_clk``
     - ``pix_in`` capture and write side, with the frame counter
   * - ``spi_cs_n`` high
     - the pin
     - none
     - The SPI bit counter only, not the holding register or the request toggles

``result_out`` gets a one-cycle ``flush`` pulse from ``regs`` at the start of a soft reset instead of a
reset. It drops every queued record that has not started, and a record whose first beat is already on the
port finishes all eight beats, so a receiver counting beats stays aligned.

Minimum lengths
~~~~~~~~~~~~~~~

Every flop that a reset clears is cleared asynchronously, so no reset needs a clock while it is asserted.
A reset must still be long enough to reach every flop, and its release must come through each domain's
synchronizer after every pipeline and handshake between the domains holds reset values.

``rst_n`` must be low for at least 4 core periods (33.3 ns). The reset net from the pad to every flop is
bounded by a maximum delay of one core period in the constraints, so one period covers its spread and
the flops' minimum reset pulse width. The remaining 3 periods are margin, and they also cover a reset
pulse seen by the ``reset_sync`` flops at any phase of their clock. No clock needs to run, and in
particular ``spi_sclk`` may be stopped: the SPI flops are cleared by ``rst_core_n``, which follows ``rst_n``
low at once. What the SPI side needs is a clean release, because ``rst_core_n`` rises asynchronously to
``spi_sclk``. The host therefore keeps ``spi_sclk`` low and ``spi_cs_n`` high for 8 core cycles after
``rst_n`` rises: two synchronizer edges, one period for the phase of ``clk`` and one for the reset net
delay, 4 cycles, doubled for margin.

A reset of one clock domain alone happens in two cases. ``spi_cs_n`` high clears the SPI bit counter and
nothing else. A ``SOFT_RESET`` with ``pix_clk`` stopped keeps the pixel side in reset after the core side
has left it, as described below.

``SOFT_RESET`` lasts exactly 16 core cycles (133 ns). What it must clear sets its length:

* the flops of the reset units in both domains, cleared at once, which needs the reset net delay of one
  core period;
* a word that ``pix_in`` is capturing at the assertion and the pointers of the FIFO, which need the pixel
  side held across at least 3 ``pix_clk`` edges (30 ns at 100 MHz) so that no word written before the
  assertion can appear after the release;
* the ``clk`` side's synchronizer, 2 edges, plus one for phase, 3 core cycles (25 ns);
* the record queue flush and the frame-accounting queue in ``regs``, each one core cycle at the start.

The longest need is 3 ``pix_clk`` periods plus the ``clk`` synchronizer, about 55 ns. 16 core cycles cover
it with more than a factor of two, and still cover 3 ``pix_clk`` periods for a pixel clock down to about 28
MHz. If ``pix_clk`` is stopped, the write side stays in reset until 2 edges after it resumes, and then
discards words until a frame start is kept. The two sides may leave reset in either order. If the core side
is first it sees an empty FIFO. If the pixel side is first, a kept frame start waits in the FIFO until the
core side reads it.

Throughput
----------

Design conditions
~~~~~~~~~~~~~~~~~

The budgets below hold for images that meet these conditions:

* balls at least 8 pixels across, on a pitch of at least 12 pixels (at most 84 x 84 = 7,056 balls in the
  1,016 x 1,016 classed area of a 1,024 x 1,024 slice);
* every ball run, void run and gap at least 2 pixels long in each row;
* at most 8 merges a row, of balls and voids together;
* at most one new ball label and one new void label every 8 pixels of a row;
* open balls plus closed balls not yet fitted below 512, and likewise for void labels;
* a receiver that takes a record every 128 core cycles or faster;
* a source at most 100 MHz.

Within them nothing ahead of the run queue stalls, the input FIFO stays nearly empty, and no label wait or
overflow occurs. The ``workload`` bench run uses the densest slice within these conditions (8-pixel balls
with voids on a 12-pixel pitch, 1,024 x 1,024) and checks that ``OVERFLOW`` and ``LABEL_STALL`` stay clear.

Frame budget
~~~~~~~~~~~~

``FRAME_CYCLES`` must be at most 1,100,000 for that slice.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Part
     - Core cycles
   * - Reading 1,048,576 pixels at one a cycle (border rows are read and stored too)
     - 1,048,576
   * - Waiting for the 100 MHz source
     - 0 (not counted)
   * - Pipeline from the last pixel to the labeler
     - 19
   * - Fitting the last ball row: 84 balls x 128 cycles, less the 8 rows (8,192 cycles) between its
       closing row and the frame end
     - 2,560
   * - Last record into the record queue
     - about 10
   * - Total
     - about 1,051,200

The margin of about 49,000 cycles (4.4%) is for accumulator slot conflicts and short waits in the run
queue. The fitter needs 7,056 x 128 = 903,168 cycles for the slice, which overlaps the frame, and a ball
row of 84 closes in one row and takes 10,752 cycles, less than the 12,288 cycles of its 12-row pitch. At
most 84 balls are open and at most about 84 closed balls wait for the fitter, well below 512 labels. The
record port takes a record in 32 core cycles, four times faster than the fitter produces them. Frames may
arrive back to back, and the closing work of one frame overlaps the first rows of the next.

BIST
----

March C- runs on all 11 memories at once, because every memory has 512 words. The elements are {up w0},
{up r0 w1}, {up r1 w0}, {down r0 w1}, {down r1 w0} and {down r0}, with all-zero and all-one words, which
is 10 operations a word, one a cycle, and leaves every word at zero. A read is compared two cycles after it
is issued, when the registered read data arrives, and a mismatch sets the memory's fail bit.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Part
     - Core cycles
   * - 10 operations x 512 words
     - 5,120
   * - Start accepted, memories' enables low before and after ``A_BIST_EN`` rises
     - 4
   * - Turn between the six elements
     - 6
   * - Last read compared
     - 2
   * - Enables low before and after ``A_BIST_EN`` falls, done, rebuild pulse
     - 4
   * - Total
     - 5,136

The limit is 6,000 cycles from the accepted start to ``BIST_DONE``, which leaves 864 cycles of margin. The
``bist`` bench run measures it from the SPI start to the interrupt and prints it. At the end the labeler and
the accumulator rebuild their label pools, and no other state needs rebuilding because the fresh-label
counter never reads the memories for a free label.

Floorplan
---------

The core is square and sized for 53% utilization with the macros counted.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Figure
     - Area
   * - 7 macros 512 x 64, 784.48 x 191.34 um
     - ``u_ls0`` to ``u_ls2``, ``u_acc0`` to ``u_acc3``
     - 1.051 mm²
   * - 2 macros 512 x 32, 416.64 x 191.34 um
     - ``u_lbl_line``, ``u_void_tab``
     - 0.159 mm²
   * - 2 macros 512 x 16, 236.8 x 191.34 um
     - ``u_eq_ball``, ``u_eq_void``
     - 0.091 mm²
   * - Standard cells, estimated before synthesis
     - about 31,000 cells with 1,000 hold buffers
     - 0.58 mm²
   * - Core at 53%
     - (1.30 + 0.58) / 0.53
     - 3.55 mm²

This gives a core of 1,884 um on a side, rounded up to 1,890 um. Each side of the die then adds 60 um for
the core ring and pin escape, 180 um of pad cell and 140 um to the die edge for the bond pads and the seal
ring, 380 um in all, so the die is 1,890 + 2 x 380 = 2,650 um on a side. Each pad row has 2,370 um between
its corner cells' outer edges, 2,010 um between the 180 um corner cells, and 16 pads of 80 um at a pitch
of 125.6 um. The first synthesis replaces the cell estimate, and the outline is fixed at RTL freeze.

Data flows from the southwest, where the pixel pads and the clock pad are, to the northeast. Macros keep
the R0 or MX orientation, keep a halo of at least 40 um, and face their pin edge toward the logic that uses
them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - southwest corner
     - Clock pad buffer and the start of the clock trunk, pixel capture and FIFO, reset synchronizers
   * - west band
     - ``u_ls0`` to ``u_ls2`` stacked (3 x 191.34 um plus halos, about 650 um high). ``u_ls0`` and
       ``u_ls1`` face a shared channel, ``u_ls2`` faces the threshold datapath
   * - centre
     - ``u_lbl_line``, ``u_eq_ball`` and ``u_eq_void`` in a row (890 um plus halos) facing the labeler,
       then the run sums and the run queue
   * - northeast
     - ``u_acc0`` to ``u_acc3`` stacked at the east edge in two facing pairs, each pair around the channel
       that holds its half of the read-modify-write datapath, and ``u_void_tab`` beside them
   * - southeast
     - Fitter and record queue, near the east result pads
   * - northwest
     - SPI, register file and BIST sequencer, near the SPI pads

The accumulator pairs are the tightest spot. The forwarding loop runs from the registered read data
through the forwarding compare and the adder into the macro data pins in one cycle, using the pins'
negative setup time of about -0.9 ns. A pair facing one channel keeps that path within the channel's
width instead of crossing a macro.

Clock tree
~~~~~~~~~~

``clk`` enters at the southwest corner while the accumulator memories and the result pads sit across the
die, about 2.0 mm of Manhattan distance from the pad to the core centre. It therefore gets a pre-placed
buffered trunk on Metal5 and TopMetal1, at double width and spacing, from the pad to the core centre, and
the tree is built from there with clusters of at most 8, the kit's fanout limit.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part of the insertion delay from the pad pin
     - Budget
     - Running total
   * - Pad cell
     - 0.3 ns
     - 0.3 ns
   * - Trunk to the core centre, about 2.0 mm
     - 0.8 ns
     - 1.1 ns
   * - Distribution from the centre to the farthest quarter, about 1.9 mm
     - 1.2 ns
     - 2.3 ns
   * - Leaf buffers and clock gates
     - 0.6 ns
     - 2.9 ns

The limit is 3.5 ns, so the budget keeps 0.6 ns of margin. Skew must stay within 0.7 ns, and we aim at
0.35 ns. Macro clock pins are balanced with the flops that capture their outputs. ``pix_clk`` and
``spi_sclk`` have small local trees next to their pads.

Power
~~~~~

A core ring on TopMetal1 and TopMetal2 joins the four ``VDD`` and four ``VSS`` pads. TopMetal1 (vertical)
and TopMetal2 (horizontal) straps cover the core, Metal1 rails follow the rows, and each SRAM gets Metal5
straps across its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, joined up to TopMetal1. TopMetal2
lines wider than 5 um keep 5 um from any neighbour that runs beside them for over 50 um, in the ring too.
Static IR drop must stay within 3% of 1.2 V (36 mV) on each rail at the workload's activity, fed only from
the pads, and current density within the technology's DC limits.
