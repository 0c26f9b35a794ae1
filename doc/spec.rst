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
frame-start word also carries the frame's 8-bit number, the number of frame starts discarded just before it
(the gap) and a flag that the previous kept frame lost words to an overflow. ``thresh`` sends ``labeler``
one classified pixel a word, with its coordinates, an end-of-row mark and an invalid flag, for the rows 4 to
*H* - 5 only, and a ``FRAME_END`` word that closes the frame. ``labeler`` sends ``accum`` an in-order stream
of beats, each carrying a pixel, a command or both (below). ``accum`` hands each closed ball's sums to
``fitter``, followed after a frame's last ball by a frame-done word with the frame's ball count, and
``fitter`` passes records to ``result_out``. Because every stream is in order, the records of a frame always
leave after those of the frame before.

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
background, so every window of a classed pixel lies inside the frame. Border pixels below ``BG_LEVEL``
still count in *N* and *S*. *W* and *H* are the frame's
``FRAME_WIDTH`` and ``FRAME_HEIGHT``, and the threshold takes them, with ``BG_LEVEL`` and ``OFFSET``, when
it reads the frame-start word. A column that a short line did not deliver reads as background in the
window sums and in the class. The line store keeps each line's length for that and writes no padding.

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
to one void. A word therefore holds one 9-bit ball label and one 9-bit void label, each with a bit that
marks it provisional, and the two pixels' 2-bit classes, 24 of its 32 bits. The ball label is written for
every ball pixel of the pair, void pixels included, so a ball whose only link between two parts runs
through void pixels of the previous row is joined like any other.

A run that starts with no upper neighbour takes a provisional label. If it reaches an upper run later in
the row, it takes that run's label, and the provisional label becomes an alias of it in the equivalence
table. This keeps merges rare, because the upper half of a ball widens to the left on many rows. The line
reader resolves a provisional label through its alias once, a word ahead of need, and then returns it to
the pool. A label that was merged away after the word was written is replaced through the merge table as
the word enters the window.

Merges and closes
~~~~~~~~~~~~~~~~~

When a run touches two labels, the two are merged. The label of the upper run is merged into the run's own
label, which never changes once taken, and the accumulator adds the two records. A merge of balls adds the
moment sums, the areas and the void totals and keeps the larger of the two largest voids. A merge of voids
adds the areas and ORs the open-edge flags. A ball closes in the row after its last row, at the column after
its rightmost run of the row above, when no pixel of the current row up to that column has touched it. A
ball whose last row is the frame's last classified row, or that is still open when the frame ends early,
closes at the end of its frame. A void closes in the same way. A nested void closes at an earlier row than
its ball, and when both close at a frame end the labeler sends the void's close first. When a nested void
closes, its area is added to its parent's void total, and the parent's largest void becomes the larger of
the two.

The labeler keeps the labels merged away in the current and the previous row in a merge table of 16
entries a mask, in flops, so that a label read back from ``u_lbl_line`` is resolved with one lookup. With
at most 8 merges a row the table never fills. If it does (more than 16 merges of one mask within two
rows), the labeler drops the merge instead of waiting for a row end that only further pixels can bring.
It pulses ``LABEL_STALL``, and every ball that closes after that in the frame gets an invalid record. The
two parts stay separate balls unless a later run joins them, so no pixel is lost.

Command stream
~~~~~~~~~~~~~~

``labeler`` drives ``accum`` with one in-order stream of beats (``acc_cmd_t`` in the package). A beat can
carry a pixel and a command together. The pixel part (``pixel_valid``, *x*, *y*, ``ball``,
``void_pixel``) extends the open runs in the accumulator's run-sum stage. The command part is ``ACC_NONE``
when the beat has no command. When a beat carries both, the pixel counts first.

A ball run ends at the first pixel that does not continue it (ball bit clear, another row, or a column
that is not the next one), or at its own ``BALL_RUN`` when that comes right after its last pixel. The run
command then assigns the oldest ended run to a label. The labeler sends a run's label on the beat of the
first pixel after the run, which is outside the mask, or on a beat of its own. Void runs work in the same
way with the void bit.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Command
     - Fields
     - Effect in ``accum``
   * - (pixel part)
     - ``pixel_valid``, *x*, *y*, ``ball``, ``void_pixel``
     - Extends the open ball run (count, sum of *x*, sum of *x*\ :sup:`2`) and the open void run (count)
   * - ``ACC_NONE``
     -
     - Nothing beyond the pixel
   * - ``BALL_RUN``
     - label, first
     - The oldest ended ball run belongs to the label. Its row terms (*n* *y*, *n* *y*\ :sup:`2`,
       *y* times the sum of *x*) are multiplied in. With first set the record is written, else added to.
   * - ``VOID_RUN``
     - label (void), other (parent), first
     - The oldest ended void run belongs to the void. Its area is added and the void's parent is replaced
       by the one sent with the run.
   * - ``BALL_MERGE``
     - label (from), other (into)
     - Record *into* += record *from*, as described above
   * - ``VOID_MERGE``
     - label (from), other (into)
     - Void area added, open-edge flags ORed
   * - ``VOID_OPEN_EDGE``
     - label (void)
     - Marks the void as not nested
   * - ``VOID_CLOSE``
     - label (void), other (parent)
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

A void run's parent is the resolved label of the ball run that holds it. It can still be provisional when
the ball run has not yet reached the row above, and it is then sent again with the void's next run.
``VOID_CLOSE`` always names the resolved root, and the accumulator uses the parent of the close, so a void
is never added to a label that was merged away and used again.

Labels
~~~~~~

Each pool has 512 labels. A spare register holds the next free label, so that a run start never waits for
a table read. It is refilled first from an 8-entry buffer of returned labels, then from a fresh-label
counter, which hands out 0 to 511 once, and then from a stack of recycled labels linked through the
equivalence entries of the free labels. A reset or the end of a BIST run clears the counter, the buffer,
the stack and the merge tables, which rebuilds the pool in one cycle.

A label comes back to its pool in four ways, at most one ball and one void label a cycle from the
accumulator and one from the line reader:

* A closed ball's label returns once its record has been handed to the fitter.
* A void label returns when its ``VOID_CLOSE`` executes.
* A label that was merged away returns with ``BALL_RELEASE`` or ``VOID_RELEASE``. The labeler sends that
  command only after every run and close of the row after the merge. By then no stored label of the
  previous line and no command still in the stream can name it, so a new ball can take it safely.
* A provisional label returns when the line reader has resolved it through its alias.

When a run needs a label and the spare register is empty, the column waits only while a label can still
come back without further pixels. For each kind the labeler counts the close checks whose answer has not
yet left the output, and the closes and releases that it has decided and whose label has not yet returned.
The column waits while that count is above zero or a label sits in the return buffer or the recycled
stack. ``LABEL_STALL`` is pulsed once when the whole pool is empty and a close or release is counted, so a
wait that only covers close checks that find the object still open is not reported. No pixel is lost
inside the core, and if the wait is long the input FIFO overflows under the usual rules.

When the pool is empty and the count is zero, every label of the kind is held by objects of the current
frame (open balls or voids, provisional aliases, and merged labels waiting for their row to end), and
only further pixels of the frame could free one. The run then gets no label and the column goes on. A ball
run without a label is written to ``u_lbl_line`` and sent to the accumulator as background for its whole
length, so it touches and keeps open no upper run, and the next row sees background there. Every void run
inside it goes without a label too. A void run without a label is written and sent as solder. Each run
without a label adds one to ``UNLABELED_RUNS``, so a column can add two (a ball run and a void run that
start there), and ``STATUS.LABEL_SHORTAGE`` is set. As after a dropped merge, every later close of the
frame carries the invalid flag. ``LABEL_STALL`` is not set. The frame's labels come back as its objects
close, so a later frame is measured exactly.

The count and the flag that lets a run go without a label are registered, which keeps them off the
decision loop. The flag used in a cycle was formed in the cycle before, so it also waits out a close
check, a release or a returned label of that cycle. A close decided at column *c* therefore frees its
label for a run that starts at column *c* + 1.

At most 84 balls are open on the densest slice of the design conditions, so a shortage needs an image far
outside them, with one-pixel runs and gaps over most of the width together with merges. Take a
1,024-pixel row of single pixels on the 32 odd columns from 5 to 67 and on every even column from 70 to
1,018. The next row continues the even ones and joins each pair of odd pixels (5 and 7, 9 and 11, and so
on) with one pixel between them, on columns 6, 10 and so on to 66. The row after it has a pixel on every
even column from 4 to 1,018, so the 17 pixels on columns 4, 8 and so on to 68 start new balls and the
others continue. When the new pixels ask for labels, 507 are held, 16 of them merged away, so the pixels
on columns 4 to 20 take the last five labels and the 12 runs from column 24 on go without a label.

The reference model replays both pools run by run with the same rules. A label is held from the first
column of the run that takes it until the close of its object (the column after the end of its rightmost
run in its last row), until the end of the row after its merge, or, for a provisional alias, until the
decision reaches the first column of its run in the next row. The line reader can free an alias up to 16
columns ahead of that, so the model reports a frame as uncertain when a refused run depends on it. It
replays the merge table as well and reports a frame as uncertain when a merge meets a table that the
releases of an earlier row may still be leaving. Otherwise it predicts exactly which runs get no label,
the count, and which records are invalid.

Frames
~~~~~~

The threshold classes pixel (*x*, *y*) when it takes pixel (*x* + 4, *y* + 4). The last four columns of a
row have no such pixel, but they are border columns and always background. Their words ride on the first
four pixels of the next line, which complete no window of their own, and go out on positions without
input only while that line's start is not yet in the FIFO, and after the frame's last line. With the next
line waiting, a row takes the threshold *W* cycles, or *W* + 1 for an odd width, whose last column pair
needs one position without input. The labeler spends one more cycle at each row end, which for an odd
width falls on that position, so a row takes the core *W* + 1 cycles against the 1.2 *W* in which a
100 MHz source sends it. At the narrowest width of 16 that leaves 2.2 cycles a row for the labeler's
further commands. From a continuous source the carrying pixel arrives 4 pixel periods after
(*x*, *y* + 4) for these columns too, so the look-ahead in the latency table below holds for every column.

A short line of *L* pixels still has the row four lines up classified over the whole width, and takes
*W* - *L* cycles more without input than a full line. A short line can therefore cost up to *W* cycles,
and the FIFO may overflow meanwhile, in which case the overflow rules apply to the rest of the frame.
Nothing is written into the line store for the missing pixels, and the stored line length hides whatever
the fill positions wrote there.

At a frame's normal end the threshold sends ``FRAME_END`` as soon as row *H* - 5 has been classified,
which happens when row *H* - 1 is complete. An early frame start never pads. At an early frame start or
after an overflow the threshold stops the old frame at once, sends the border columns still due and
``FRAME_END`` with the invalid flag, and starts the new frame at row 0, column 0. The labeler closes every
open ball and void of the old frame before the new frame's first classified row (row 4) arrives, which
normally leaves it four rows of time. If it needs more, the threshold waits.

A frame with an error has an error row *r*, as given in the interface specification. For a short or a
long line at input line *k* it is *k* + 1, and for an early frame start or an overflow it is the first
line that did not arrive complete. Every ball of the frame whose last row is *r* - 5 or later carries the
invalid flag, and a ball whose last row is *r* - 6 or earlier is valid and exact.

A short line has error row *k* + 1 because the ball mask of a row depends only on the row's own pixels.
The missing pixels change only void classes within 4 rows of line *k*, so a ball whose last row is
*k* - 5 = *r* - 6 is exact. It closes in row *r* - 5. The threshold learns of a short line when the next
line start arrives, and of a long line when a pixel arrives where the next line start is due.
Both happen before the first word of output row *r* - 4 (input row *r*) is formed. From that word on, the
threshold sets the invalid flag on every word of the frame, ``PIXEL`` and ``FRAME_END``. When the labeler
decides a close, it copies the invalid flag of the word that it is processing into ``BALL_CLOSE``, and it
keeps the flag set for every later close of the frame. A ball whose last row is *r* - 5 closes in row
*r* - 4, at a marked word, and a ball whose last row is *r* - 6 or earlier closes in row *r* - 5 or
earlier, before any marked word.

An early frame start or an overflow is found only when the frame start is read, after part of row *r* - 4
may have been classified and sent. Those words are not marked, and only ``FRAME_END`` carries the flag.
Every ball still open at that point closes at the frame end with the flag. A ball whose last row is
exactly *r* - 5 closes at the column after its rightmost run in row *r* - 5. If the cut came after that
column of row *r* - 4 had been classified, the ball has already closed, and its record is valid and exact.
Otherwise it closes at the frame end and is invalid. The outcome for such a ball therefore depends on how
far row *r* - 4 got. When the frame start comes at a line boundary, no word of row *r* - 4 has been
classified, every ball whose last row is *r* - 5 or later is invalid, and the invalid records hold exact
measurements of the rows up to *r* - 5, so the reference model predicts this case fully. A frame start
after a short part of a line is an early frame start, not a short line.

The accumulator keeps the frame numbers of its closed balls in four small registers rather than in the
memories, so it holds closed balls of at most four frames. A ``BALL_CLOSE`` of a fifth frame waits in the
command stream until the oldest frame's frame-done word has gone to the fitter. At most six frames are then
between their start and their last record: four in the accumulator, one in the fitter and one arriving.

Frame accounting
~~~~~~~~~~~~~~~~

``regs`` counts ``FRAME_CYCLES`` for each frame from the threshold's frame-start pulse to the fitter's
frame-done pulse for that frame, both included, less the cycles in which the threshold reported that it
waited on an empty FIFO before it read the frame's last word. The RTL has six 32-bit counters, one for
each frame that can be between these two pulses. A frame start takes a free counter, and only the counter
of the newest frame holds while the threshold waits on the FIFO. Frames complete in the order in which
they started, so the frame-done pulse reads and frees the counter of the oldest frame. A seventh frame in
flight finds no free counter and its completion reads 0xFFFFFFFF. At a soft reset every counter is freed,
so a frame in the core at that time reports nothing.

Ball records and the void table
-------------------------------

A ball record is 256 bits across the four accumulator memories, addressed by the ball label. No arithmetic
field straddles two memories, so no carry crosses between them. Each memory keeps 4 spare bits. Together
they hold the link of the closed-ball list (9 bits) and the invalid flag of the next ball in the list, and
they are written with one masked write across all four when a ball is linked behind the tail. A ball's
first run sets them to zero, so a live record has no flags to combine in a merge.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Memory
     - Fields
     - Spare bits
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

``u_void_tab`` holds one 32-bit word a void label: area (20 bits), parent ball label (9), the open-edge
flag and two bits written as zero. A void with the open-edge flag clear is nested. The parent field is
written with every void run but is not read, because ``VOID_CLOSE`` carries the parent itself.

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

The fitter must take a new ball at most every 128 core cycles. Done one after another, with one bit a
cycle, the four divisions by *n* and the three square roots would take about 190 cycles, so the RTL
overlaps them: three multiply-accumulate lanes, two square-root units and two dividers run in a fixed
schedule of 114 core cycles a ball, which is the designed figure of the RTL. The fitter raises
``frame_done`` for ``regs`` in the cycle after a frame's last record has entered the record queue, or
after the frame-done word of a frame without balls has been taken.

Pipeline latency
----------------

A pixel's label must reach the accumulator at most 4 lines plus 20 core cycles after the pixel arrives. We
measure from the ``pix_clk`` edge that captures pixel (*x*, *y*) at the pins to the beat that carries
that pixel entering the accumulator's run-sum stage, by which time the labeler has decided the pixel's
label. "4 lines" is the time between the captures of (*x*, *y*) and (*x*, *y* + 4). The stage count below
holds when the input FIFO is empty and no command beat goes ahead of the pixel.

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
   * - ``pix_in``: FIFO entry and Gray write pointer written at the capturing ``pix_clk`` edge itself,
       two-flop pointer synchronizer in ``clk`` and the edge at which the threshold takes the word (at
       most 25 ns), which with the 40 ns above is 65 ns
     - 3
     - 8
   * - ``thresh``: line-store read and its register at the memory pins, column sums, window sum, class
       compare, output queue
     - 6
     - 14
   * - ``labeler``: input buffer, decision of both masks, command register
     - 3
     - 17

The threshold and labeler figures are the designed figures of the RTL, measured by their unit benches
without stalls. The total is 17 core cycles after the 4 lines, against 20. A ball run's ``BALL_RUN``
command rides on the beat of the first pixel after the run or follows it, well within 20 core cycles of
the run's last pixel. With nothing else queued, the first beat of a ball's record appears at most 4 lines
plus 200 core cycles after the last pixel of its closing row arrives: 17 to the labeler, at most 24 to
detect the close and emit ``BALL_CLOSE``, 24 through the accumulator to the fitter, 114 in the fitter,
and 5 to the first beat (``res_clk`` phase and launch cycle), 184 in all.
The ``geometry`` bench run checks this bound with a one-pixel probe ball.

``make unit-latency`` measures the label latency of every pixel of the ball and void runs in a 1,024 x
1,024 frame within the design conditions, sent back to back at 100 MHz, and fails when any pixel is over
the bound. Most pixels take about the stage count, but command beats that go ahead of a pixel add to its
latency. A close check whose table read is still pending holds the command stream for two cycles before
its close beat. The release commands of a row after merges leave before the next row's first pixels, one
beat each, so after a row of 8 merges those pixels wait 8 beats more, and the RTL misses the requirement
there (README, targets table).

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
     - One column pair: ball label, void label, their provisional bits, two classes (24 of 32 bits)
     - One read (previous row, one pair ahead) and one write (current row) every 2 cycles
     - 1.0
   * - ``u_eq_ball``
     - One ball label: the row parity and last column of an open label, the root of a provisional alias,
       or the link of the recycled stack while the label is free
     - Root write at the end of each run (0.25), alias write of a provisional run that found an upper run,
       resolve read of an upper run with a provisional label, close-check read of an upper run that nothing
       touched; stack pops and spills only when the return buffer is empty or half full
     - at most 0.75
   * - ``u_eq_void``
     - One void label, as for balls
     - As for ``u_eq_ball``, with void runs
     - at most 0.75
   * - ``u_acc0`` to ``u_acc3``
     - One ball label: 64 bits of its record
     - Read and write each ball run (0.5), three a merge (0.02), two a void close (0.25), and two a
       ball close for the closed-list link and the hand-off to the fitter (0.16 in a row where 84 balls
       close)
     - at most 0.93
   * - ``u_void_tab``
     - One void label: area, parent, flags
     - Read and write each void run (0.5), three a merge (0.02), one a close (0.125), one an edge mark
       (0.125)
     - at most 0.77

A void run's parent is the label of the ball run that holds it, which the labeler already has, so it costs
no access. Merges cost no table access either, because the merge tables are in flops. The recycled stacks
are linked through the equivalence entries of the free labels, which nothing else uses while a label is
free. A label from the return buffer or the fresh counter needs no stack read.

The line store and the label line are full at one pixel a cycle, which is why the threshold writes no
padding for missing pixels and instead records each line's length. The accumulator memories are the busiest
shared resource. A ball run costs 2 slots and comes at most every 4 pixels, and the rest of the budget
serves merges, void closes, and the up to 84 closes of one ball row (balls at least 8 pixels across on a
12-pixel pitch in 1,016 classed columns) with their hand-off to the fitter. Void closes are bounded by the
new void labels, at most one every 8 pixels. The run queue absorbs the burst of closes at a row's end. The
accumulator sustains one ball update every 2 cycles.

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
operation. Four unit clock gates (the ``clock_gate`` wrapper around ``sg13g2_slgcp_1``, test enable from
``scan_en``) stop four units when idle, each with its own gate: the threshold and the labeler between
frames, the fitter between balls, and the BIST sequencer with its collars between runs. Each unit gate's
enable comes from a register on the free-running clock, and a unit whose gate is closed takes no input word
until the gate has opened. Register banks that hold their value for most of a frame have gates of their
own, listed under Power below. The memories stay on the free-running clock, so that BIST works while the units are
stopped, and their functional enables are forced low while a unit's gate is closed.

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

Power
-----

The chip takes at most 110 mW at the typical corner on the workload, the testbench's sustained run of one
1024 x 1024 frame at the full clock rates, as sign-off's power check measures it on the final netlist with
extracted parasitics. Release 1.1 took 125 mW, and two thirds of that was the clock: the tree's buffers and
the clock pins of flops that load on few cycles.

The tree's leaf buffers are ``sg13g2_buf_4``. A leaf drives at most 8 clock pins within 60 um, which
``sg13g2_buf_4`` drives with a slew below 0.1 ns at the slow corner for a quarter of the internal power of
``sg13g2_buf_16``.

Register banks that load on few cycles are clocked through a bank gate, the same ``clock_gate`` wrapper as
the unit gates. A bank gate takes the free-running ``clk``, never a unit's gated clock, so no gate is
cascaded. For a bank inside a gated unit the enable is the unit's clock-enable register ANDed with the bank's
own condition, so the bank gate passes an edge only when the unit gate does. Each enable is a register or
one level of logic on registers. Where the enable is wider than the load condition (a word decode in front
of a push), the register keeps its full old condition on its D side. A bank gate is worth its own tree from
32 flops, which sets the smallest gated bank: the gate's clock pin costs about 2 uW, against about 5 uW for
the clock pin of an idle flop.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Bank
     - Flops
     - Gates
     - Enable
   * - Labeler merge tables (``from_label``, ``into_label``, tag), ball and void
     - 608
     - 2
     - Labeler clock enable and a copy of the run decision's held-merge flag
   * - Labeler output bundle FIFO words
     - 512
     - 4
     - Labeler clock enable and the write pointer on the word. The push stays on the D side.
   * - Labeler label return buffers, ball and void
     - 144
     - 2
     - Labeler clock enable and a free-label valid
   * - Result FIFO entries
     - 504
     - 1
     - Push
   * - Accumulator closed-run terms FIFO, entries 1 to 3
     - 420
     - 1
     - Push or pop
   * - Accumulator run queue entries
     - 256
     - 1
     - Push
   * - Accumulator ``out_word`` and ``out_label``
     - 275
     - 1
     - No clear, and a fit done or a frame word ready
   * - Accumulator frame slots (``frame_balls``, ``frame_number``)
     - 96
     - 1
     - A frame push, or a ball close or frame done at the queue head. The slot select stays on the D side.
   * - Fitter operands and results
     - 299
     - 1
     - Fitter clock enable and the ball or frame-done accept and the states that load them
   * - Register file configuration
     - 57
     - 1
     - SPI write strobe
   * - Register file last-frame results
     - 56
     - 1
     - Frame-done pulse
   * - Register file read holding
     - 32
     - 1
     - SPI read strobe

Banks in or beside the three one-cycle paths stay on the free clock: the labeler's left-neighbour decision,
the accumulator's read-modify-write with its forwarding compare (its forward registers, its SRAM read
registers and the head entry of the terms FIFO) and the threshold window. So do banks that load on most
cycles while a frame streams (the threshold pipeline, the line-store read registers), registers that load on
every cycle and rely on an unused value, and the pixel input FIFO on ``pix_clk``, whose tree has no early
branch for a gate.

Every bank gate opens in scan shift through its test pin. In capture and in BIST it follows its functional
enable, and no gated bank is written by BIST. Asynchronous resets act without the clock. A bank gate sits on
an early branch of the trunk beside the unit gates' own branch and is placed at the middle of its registers,
and its own tree is built below it (see Clock tree).

Resets
------

Sources
~~~~~~~

``rst_n`` asserts asynchronously in every domain and is released through two-flop ``reset_sync``
wrappers. ``SOFT_RESET`` is a register output of ``regs``, held for 16 core cycles, and is combined with
``rst_n`` ahead of the synchronizers of ``rst_unit_n`` and ``pix_rst_n``. The pixel side, both sides of the
FIFO with their pointer synchronizers, and the measurement pipeline therefore assert together. In test
mode the synchronizers are bypassed, ``rst_n`` acts directly, and ``SOFT_RESET`` is blocked, because it
comes from a scan flop and would otherwise reset the chains while they shift.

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
       ``spi_sclk``), ``mbist``, the enable register of ``pix_in``
   * - ``rst_unit_n``
     - ``rst_n`` or ``SOFT_RESET``
     - ``clk``
     - ``pix_in`` read side, ``thresh``, ``labeler``, ``accum``, ``fitter``
   * - ``pix_rst_n``
     - ``rst_n`` or ``SOFT_RESET``
     - ``pix_clk``
     - ``pix_in`` write side, with the frame counter, but not its enable synchronizer, which has no reset
   * - ``spi_cs_n`` high
     - the pin
     - none
     - The SPI bit counter only, not the holding register or the request toggles

The SRAM wrappers in the units under ``rst_unit_n`` keep their read data registers out of reset, because
a BIST run goes on through a ``SOFT_RESET`` and reads every macro through those registers. While the BIST
hold is high the wrappers keep every functional enable low, so nothing that a unit drives in its reset
reaches a macro.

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
* the pointers of the FIFO, which need the pixel side held across at least 3 ``pix_clk`` edges (30 ns at
  100 MHz) so that no word written before the assertion can appear after the release;
* the ``clk`` side's synchronizer, 2 edges, plus one for phase, 3 core cycles (25 ns);
* the record queue flush and the frame counters in ``regs``, each one core cycle at the start.

The longest need is 3 ``pix_clk`` periods plus the ``clk`` synchronizer, about 55 ns. 16 core cycles cover
it with more than a factor of two, and still cover 3 ``pix_clk`` periods for a pixel clock down to about 28
MHz. If ``pix_clk`` is stopped, the write side stays in reset until 2 edges after it resumes, and then
discards words until a frame start is kept. The two sides may leave reset in either order. If the core side
is first it sees an empty FIFO. If the pixel side is first, a kept frame start waits in the FIFO until the
core side reads it. The pixel side's flops leave reset at the second ``pix_clk`` edge, and the first word is
captured at the third. The write side takes every word at that edge as with ``ENABLE`` at 0, so a frame
start captured there is dropped and counted in ``DROPPED_FRAMES``. The pixel side's copy of ``ENABLE`` is a
register in ``clk`` that only ``rst_n`` clears and a two-flop synchronizer in ``pix_clk`` without a reset,
which the two edges of the reset release flush. With ``ENABLE`` at 1 a ``SOFT_RESET`` leaves both at 1, so
frame starts are kept from the fourth edge on. After ``rst_n``, ``ENABLE`` is 0. We drop the start at the
third edge after both resets, so that they follow one rule, and a source that starts a frame at that very
edge loses only that frame, which is counted.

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
overflow occurs. Outside them the labeler can fall below one pixel a cycle. In the ``errors`` bench run,
rows of 2 x 2 balls on a 4-pixel pitch (a new label every 4 pixels) let the labeler advance 888 columns in
1,080 core cycles, because it waited 70 cycles for its previous-row words and its input then restarted,
so a 100 MHz source overflowed the FIFO in the tenth input line, long before the labels ran out.
The ``workload`` bench run uses the densest slice within these conditions (8-pixel balls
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
   * - Positions without input for the last four columns of each of rows 8 to 1,023, at most, since
       none are needed where the next line start is already waiting
     - 4,064
   * - Waiting for the 100 MHz source
     - 0 (not counted)
   * - Fitting the last ball row: 84 balls x 114 cycles, less the 8 rows (at least 8 x 1,024 = 8,192
       cycles) between its closing row and the frame end
     - 1,384
   * - Last record into the record queue, frame-done pulse
     - about 10
   * - Total
     - about 1,054,000

The fitter figure of 114 cycles a ball is the designed figure of the RTL. The margin of about 46,000
cycles (4.2%) is for accumulator slot conflicts, short waits in the run queue, and the labeler's extra
cycles (one at each row end and one for each further command of a column), which mostly fall within the
cycles in which the core waits for the source. The fitter needs 7,056 x 114 = 804,384 cycles for the
slice, which overlaps the frame, and a ball row of 84 closes in one row and takes 9,576 cycles, less than
the 12,288 or more of its 12-row pitch. At most 84 balls are open and at most about 84 closed balls wait
for the fitter, well below 512 labels. The record port takes a record in 32 core cycles, more than three
times faster than the fitter produces them. Frames may arrive back to back, and the closing work of one
frame overlaps the first rows of the next.

BIST
----

March C- runs on all 11 memories at once, because every memory has 512 words. The elements are {up w0},
{up r0 w1}, {up r1 w0}, {down r0 w1}, {down r1 w0} and {down r0}, with all-zero and all-one words, which
is 10 operations a word, one a cycle, and leaves every word at zero. Each element starts in the cycle after
the previous one ends, with no turn cycle between them. A read is compared two cycles after it is issued,
when the registered read data arrives, and a mismatch sets the memory's fail bit. The table gives the
designed figures of the RTL, counted from the cycle of the accepted start (cycle 0).

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Part
     - Core cycles
   * - Clock gate opened, fail flags cleared, first command registered at the collars (cycles 1 and 2)
     - 2
   * - Memories' enables low in the cycle before and the cycle after ``A_BIST_EN`` rises (3 and 4)
     - 2
   * - 10 operations x 512 words (5 to 5,124)
     - 5,120
   * - Enables low in the cycle before and the cycle after ``A_BIST_EN`` falls, last read compared
       (5,125 and 5,126)
     - 2
   * - Functional access free again, then done, rebuild and fail pulses (5,127 and 5,128)
     - 2
   * - Total
     - 5,128

The limit is 6,000 cycles from the accepted start to ``BIST_DONE``, which leaves 872 cycles of margin. The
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
   * - Standard cells at RTL freeze, buffers aside
     - 64,242 cells, of which 9,293 flops
     - 0.943 mm²
   * - Scan flops in place of plain flops
     - 9,293 flops, 14.5 um² each
     - 0.135 mm²
   * - Core at 53%
     - (1.301 + 0.943 + 0.135) / 0.53
     - 4.49 mm²

The plan estimated about 31,000 cells and 0.58 mm², which gave a 1,890 um core and a 2,650 um die. The
first synthesis replaced that estimate, and the outline was fixed at RTL freeze with a core of 2,116.80 um
and a die of 2,904 um (``signoff/outline.txt``, derived in ``doc/floorplan.rst``). The frozen RTL's own
figures start the layout at 52.8% utilization in that outline.

.. list-table:: Size by unit at RTL freeze (``make flow-units``, cells and area without the mapper's buffers,
   the macros and the pads)
   :header-rows: 1
   :widths: 28 18 18 18

   * - Unit
     - Cells
     - Flops
     - Area (um²)
   * - ``labeler``
     - 17,550
     - 2,793
     - 264,603
   * - ``accum``
     - 17,499
     - 2,486
     - 253,042
   * - ``fitter``
     - 11,585
     - 951
     - 143,458
   * - ``thresh``
     - 7,801
     - 1,314
     - 122,091
   * - ``regs``
     - 3,393
     - 469
     - 48,099
   * - ``pix_in``
     - 3,003
     - 590
     - 50,049
   * - ``result_out``
     - 2,359
     - 542
     - 46,167
   * - ``mbist``
     - 763
     - 71
     - 10,107
   * - ``spi_slave``, ``clk_rst`` and the top
     - 289
     - 77
     - 5,634
   * - Total
     - 64,242
     - 9,293
     - 943,250

The count is about twice the estimate for three reasons. The labeler and the accumulator hold most of their
state in flops rather than in the macros: the labeler's merge tables, aliases and run queues, and the
accumulator's run queue, closed list and forwarding registers, which together are 5,279 flops, each with an
asynchronous reset. The accumulator's read-modify-write handles four 64-bit macro words a cycle with its
forwarding compare and the adders for two records at a merge. The fitter has its own multiply-accumulate,
square-root and divider lanes for the ellipse and the void ratios. The hierarchical count above is about 3%
higher than the flat synthesis that the flow places, because flat synthesis shares logic between units.

``WINDOW_LINES`` stays at 9. The threshold unit, which is the only one that the window height sizes, has
7,850 of about 61,700 logic cells at the first synthesis (7,801 of 64,242 now). Seven lines would remove
only part of that unit, so the total would move by a few percent at most and stay far from 31,000. The change
would also alter the look-ahead of four lines through the threshold, the labeler, the reference model, the
benches and the cases after freeze, for no gain in the outline, which is fixed.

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
buffered trunk on the upper metals (Metal4 to TopMetal1), at double width and spacing, from the pad to the core centre, and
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
