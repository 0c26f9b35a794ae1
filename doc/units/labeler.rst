Labeler
=======

The labeler turns the threshold's classified pixels into the accumulator's command stream. It runs two
single-pass 8-connected labelers side by side, one on the ball mask (every pixel that is not background)
and one on the void mask (void pixels only). Both work on runs: a run takes its label from the previous
row when it touches it, merges what it joins, and an object closes once a row has passed without any of
its pixels. The unit processes one column a cycle. Its memories are ``u_lbl_line`` (the previous row's
labels), ``u_eq_ball`` and ``u_eq_void`` (one equivalence table for each mask), and it keeps no table of
512 entries in flops.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Port
     - Dir
     - Use
   * - ``clk``, ``rst_n``
     - in
     - Core clock; ``rst_unit_n`` (chip or soft reset)
   * - ``scan_en``
     - in
     - Test enable of the unit's clock gate and of its eight bank gates
   * - ``rebuild``
     - in
     - One-cycle pulse after BIST: empties both label pools and the merge tables
   * - ``in_word``, ``in_valid``, ``in_ready``
     - in, in, out
     - Classified pixels and ``FRAME_END`` words (``class_word_t``)
   * - ``cmd``, ``cmd_valid``, ``cmd_ready``
     - out, out, in
     - Command stream to ``accum`` (``acc_cmd_t``)
   * - ``ball_free_valid``, ``ball_free_label``
     - in
     - A ball label returned by ``accum``, at most one a cycle, no handshake
   * - ``void_free_valid``, ``void_free_label``
     - in
     - A void label returned by ``accum``, at most one a cycle, no handshake
   * - ``label_stall_pulse``
     - out
     - One cycle at the start of each wait for a label that is on its way back, and at each dropped merge
   * - ``unlabeled_count``
     - out
     - Runs given no label in this cycle, 0 to 2 (2 bits)
   * - ``idle``
     - out
     - No frame open, nothing queued, no table access pending
   * - ``bist_lbl_line``, ``bist_eq_ball``, ``bist_eq_void``
     - in
     - BIST ports of the three memories
   * - ``lbl_line_read_data``, ``eq_ball_read_data``, ``eq_void_read_data``
     - out
     - The wrappers' registered read data, for ``mbist``

The unit needs no port to the void table in ``accum``. ``frame_number`` must be valid on every ``PIXEL``
word, because a ball that closes inside a frame takes its frame number from the pixel being processed.

Memory words
------------

``u_lbl_line`` holds one word for each column pair (2*k*, 2*k* + 1) of the previous row. Two ball pixels of
one pair are 8-adjacent and so belong to one run, and two void pixels of one pair belong to one void run,
so a word needs only one label of each kind.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [1:0]
     - Class of column 2*k*
   * - [3:2]
     - Class of column 2*k* + 1
   * - [12:4]
     - Ball label written for the pair's ball pixels
   * - [13]
     - The ball label is provisional (see below)
   * - [22:14]
     - Void label written for the pair's void pixels
   * - [23]
     - The void label is provisional
   * - [31:24]
     - 0

An entry of ``u_eq_ball`` or ``u_eq_void`` has one of three forms, depending on the state of its label.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Label state
     - Entry
     - Written
   * - Open root
     - bit 15 = 0, bit 10 = parity of the row of its last run, bits 9:0 = last column of that run
     - at the end of every run of the label
   * - Provisional alias
     - bit 15 = 1, bits 8:0 = root
     - at the end of a run that started without an upper neighbour and found one later
   * - Free, in the recycled stack
     - bits 8:0 = next free label
     - when the return buffer spills

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Work
   * - Input buffer
     - Two words in flops, so that ``in_ready`` comes from a register
   * - Line reader
     - Reads the previous row's words one pair ahead of need, resolves provisional labels through the
       equivalence table, and queues the words (four raw, two resolved)
   * - Window
     - Three word slots around the current column. A word is looked up in the merge tables as it enters a
       slot, and every slot is corrected for the merge of the cycle before.
   * - Decision
     - Both masks' run decisions for one column, the line store write, the table operations, and one bundle
       of commands
   * - Output
     - A queue of four bundles, sent one beat a cycle through the command register

Memory access schedule
----------------------

The line store carries one read and one write every two columns. The writer packs a pair once its odd
column has been decided and queues the word (four entries). The reader reads a word of the row being
written only once that word is in the memory, and a word of a finished row until the row's last word. When
both want the port, the reader goes first while fewer than two words wait for the window, and the writer
goes first otherwise. The window needs the next word one cycle before an odd column is processed, so the
reader's lead of two to six words covers the table read of a provisional label.

Each equivalence table serves, in this order of priority: a spill of the return buffer when it is nearly
full, a resolve read for the line reader, the oldest operation of the decision stage, a pop of the
recycled stack, and an ordinary spill. The decision stage queues at most two operations a column and
stalls when its queue of four has fewer than two free entries.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Access
     - When
     - Count
   * - Root entry write
     - end of a run
     - one a run
   * - Alias write
     - end of a run that was provisional and then touched an upper run
     - one a run, at most
   * - Close check read
     - end of an upper run that no pixel of the row touched
     - one a closing run, answer used by the output two cycles later
   * - Resolve read
     - first word of an upper run with a provisional label
     - one an upper run, at most
   * - Stack pop, spill
     - only when the return buffer is empty, or at least half full
     - none in steady state

With runs and gaps of at least 2 pixels a mask has at most one run start every 4 columns, so the table of
one mask is busy at most three cycles in four, and usually far less.

Left-neighbour decision
-----------------------

The decision for column *x* uses the pixel's two mask bits, the previous row's classes at *x* - 1, *x* and
*x* + 1, and their resolved labels. An upper run is new to the current run when it starts at *x* + 1 (the
upper pixel at *x* is not in the mask), or, at the run's first pixel, when it covers *x* - 1 or *x*.

* At a run's first pixel, the run takes the label of the upper run at *x* - 1 or *x*. If a different upper
  run starts at *x* + 1 (a one-pixel gap above) with another label, that label is merged into it.
* If nothing touches the first pixel, the run takes a provisional label from the pool. If the run later
  reaches an upper run, it takes that run's label, and the provisional label becomes an alias of it. A
  provisional run that never touches anything keeps its label, which becomes a new ball or void.
* A later upper run with a different label is merged into the run's label (``BALL_MERGE`` *from* = the
  upper label, *into* = the run's label). The run's own label never changes once it is taken, so the
  decision loop is a compare of two 9-bit labels and a 2-way select.

The loop runs from the window slots through a correction for the merge registered in the cycle before,
the candidate select, a 9-bit compare with the run label, and back into the run label register. The
merge decided in a cycle is registered, entered into the merge table at the next edge, and corrected in the
window meanwhile, so the table's compare logic is not in the loop.

Provisional labels are what keep merges rare. A ball's upper half widens to the left on many rows; without
them each such row would cost a merge. The line store keeps the provisional label for the whole run, and
the reader resolves it once through the alias entry, then hands the label back to the pool. A resolve
waits while the label's run is still open or its entry still queued, because the reader may follow the row
being written.

Merge table and releases
------------------------

Each mask keeps 16 merge slots in flops (label merged away, root, row parity). Every label that was merged
away in the current or the previous row has a slot, and a slot's root is updated when that root is merged
away in turn, so a label read from the line store needs one lookup. At the end of row *y* the slots of row
*y* - 1 are marked for release, and the row-end bundle carries the marks. When the output reaches that
bundle it sends ``BALL_RELEASE`` or ``VOID_RELEASE`` for each marked slot and frees it. So a release follows
every run and close of the row after the merge, as the interface requires. With at most 8 merges a row and
mask, a merge finds a free slot, at worst after the releases of the row end have left.

When a merge finds every slot taken (more than 16 merges of one mask within two rows, outside the design
conditions), the labeler drops it rather than wait for a row end that only further pixels can bring. It
raises ``label_stall_pulse`` and flags every later close of the frame invalid. Both labels stay open and
close on their own, and a later run that joins them merges them as usual, so no pixel is lost and no label
leaks. The upper run whose merge was dropped is checked for a close at its end like an untouched one. When
that column already has a run end or a merge of the same mask, the check takes one cycle of its own after
the column. A run of the row that starts on that upper run, or in the column after its end, takes its label
and keeps the object open, so the check is left out. It would read the root entry before that run writes it
and close a label that is still in use.

Closes
------

An upper run that no pixel of the row touched may end its object. When such a run ends (the decision is
at the column after its last pixel), the labeler reads its root's entry. The object is closed when that
entry still names the previous row and the run's last column, because then no run of the current row has
reached the object and no upper run of it lies further right. The read is queued behind every earlier
entry write, so a run of the object that ended earlier in the row has already written its entry with the
current row's parity. A merge made by a later run of the row can only join an upper run that lies further
right, so it never turns a decided close into a live object.

The void mask also keeps, for each run and each upper void run, whether it touched background (8-adjacent,
with the rows before the first and after the last classed row as background). Either sends
``VOID_OPEN_EDGE`` for its void. A void run's parent is the label of the ball run that holds it, taken from
the ball decision of the same column, and a void close names the root of the ball label stored for the
void's last upper pixel. A nested void always closes at least one row before its ball, and at a frame end
the void commands of a column go out before the ball command.

Frame end
---------

``FRAME_END`` in the middle of a row finishes that row with background columns; the first of them carries
a ``PIXEL`` with ball and void 0 when the row stopped inside a ball run, so that the accumulator sees the run
complete. After the frame's last row the labeler processes one background row, which touches nothing and so
checks every upper run, and then sends ``FRAME_DONE``. Every close from ``FRAME_END`` on carries its invalid
flag and frame number. A close also carries invalid once a ``PIXEL`` word of the frame has had its invalid
bit set. A row also gets background columns at its end when the previous row is longer or a run or upper
run reaches the last column, which never happens with the 4 background border columns.

Label pools
-----------

Each mask has a spare register that always holds the next free label, so a run start never waits for a
table read. It is refilled from an 8-entry buffer of returned labels (``accum``'s returns and the
provisional labels freed by the reader), then from the fresh-label counter (0 to 511, once after reset or
rebuild), then from a stack linked through the equivalence entries of free labels. The buffer spills its
newest label into the stack when it holds 4 or more, and at 6 or more the spill takes the table port
first. Returns need no handshake, at most one from ``accum`` and one from the reader a cycle, and the
reader stops resolving while the buffer holds 4 or more, so the buffer never overflows. ``rebuild``
clears the counter, the buffer, the stack and the merge tables in one cycle.

When a run needs a label and the spare is empty, the column waits if a label can still come back. Each
``labeler_equiv`` keeps two counters for that. ``checks_open`` counts the close checks from the cycle they
are queued until their answer is popped by the output. ``returning`` counts the checks that found their
object closed and the releases of each row end (the population count of the release marks) until the
label arrives from ``accum``. Every ``BALL_CLOSE``, ``VOID_CLOSE`` and release gives exactly one label back, so
the counters return to zero once the accumulator and the fitter are done. From them the flag
``label_short`` is registered every cycle. It is set when the return buffer, the fresh-label counter and
the stack are empty, no pop is pending, both counters are zero, and no check was queued, no release marked,
no label returned and no alias resolved in that cycle.

A run start that finds the spare empty with ``label_short`` set gets no label. The run decision then keeps
that run out of the mask until it ends (``skipping``), so it takes no label, touches no upper run, writes
no table entry and sends no run command. The sequencer writes background to ``u_lbl_line`` and sends the
pixels with ball and void at 0. A void run inside such a ball run is suppressed in the same way and counts
as a run without a label as well. A void run without a label is written and sent as solder. Every run
without a label sets ``frame_damaged``, as a dropped merge does, and is counted on ``unlabeled_count``.
``label_stall_pulse`` is raised once at the start of a wait when the pool is empty and ``returning`` is
above zero, so neither a run without a label nor a short wait on open close checks reports a stall.

Since ``label_short`` is formed a cycle early, a close check, a release or a returned label of the cycle
before also keeps the column waiting. A close decided at column *c* therefore frees its label for a run
that starts at *c* + 1, which is the rule that the reference model follows. A provisional alias is
different, since the line reader resolves it 2 to 6 words ahead of the decision, and the model knows only
the latest column at which it comes back.

The skip logic sits at the mask input of each run decision (``mask`` and ``suppress`` give ``kept``). Its
inputs are the head word's class, the window classes, ``run_active``, ``skipping``, the spare's valid bit
and the registered ``label_short``, so it adds a few gates beside the left-neighbour loop and none in it.

Clock gates
-----------

Most flops of the unit run on one ``clock_gate`` (``u_clock_gate``). The exceptions are the gate enable,
three capture registers and the register banks in the table below. The enable is a register in the
free-running clock, set by ``in_valid``, a returned label, ``rebuild`` or any work left in the unit, so the
gate closes only between frames with nothing queued. Returned labels and the rebuild pulse are registered
in the free-running clock and reach the gated flops one cycle later, when the gate is open. ``in_ready`` is
ANDed with the enable register, so a word is taken only at an edge that the gated flops see. The memories
run on the free-running clock for BIST, and their functional enables are ANDed with the enable register.

Three kinds of register bank load on few cycles and have gates of their own, eight in all. A bank gate takes
the free-running ``clk``, not the unit's gated clock, and its enable is the unit's enable register
(``gate_enable``) ANDed with the bank's own condition. It therefore passes an edge only at an edge that
``u_clock_gate`` passes and at which the bank can load. Every gate has ``scan_en`` as its test enable.

.. list-table:: Bank gates
   :header-rows: 1
   :widths: 34 36 30

   * - Gate
     - Registers
     - Enable, with ``gate_enable``
   * - ``u_ball_merges.u_table_clock_gate``, ``u_void_merges.u_table_clock_gate``
     - ``from_label``, ``into_label`` and ``tag`` of the 16 merge slots (304 flops each)
     - ``table_enable``, a copy of the run decision's ``merge_held_valid``
   * - ``u_ball_equiv.u_alloc.u_buffer_clock_gate``, ``u_void_equiv.u_alloc.u_buffer_clock_gate``
     - The 8-entry return buffer (72 flops each)
     - ``external_free_valid`` or ``internal_free_valid``
   * - ``u_output.u_bundles.g_word_gates.g_word[i].u_word_clock_gate``, *i* = 0 to 3
     - Word *i* of the bundle queue (128 flops each)
     - ``write_pointer`` at word *i*

The copy of ``merge_held_valid`` is a register of its own in ``labeler_run`` (``merge_table_enable``), so
the wire to the two merge-table gates hangs on the copy and not on the left-neighbour loop. Inside the
merge tables every load keeps its slot select (the insert slot or an ``into_label`` match) on the D side.
The push decision comes too late in the cycle for a gate enable, so a word gate opens whenever the write
pointer is at its word, and the word still loads only on ``push``. The queue's head is read through a loop
over the four words, because an indexed read would let synthesis turn words on different clocks into one
memory. ``rebuild`` clears only the slots' active and releasing bits and the buffer's pointers, so it needs
no edge on a gated bank.

.. list-table:: Submodule ports and parameter of the bank gates
   :header-rows: 1
   :widths: 36 64

   * - Module
     - Ports and parameter
   * - ``labeler_merges``
     - ``free_clk``, ``scan_en``, ``unit_enable`` and ``table_enable`` in
   * - ``labeler_equiv``, ``labeler_alloc``, ``labeler_output``
     - ``free_clk``, ``scan_en`` and ``unit_enable`` in
   * - ``labeler_fifo``
     - Parameter ``WORD_GATES`` (default 0) puts one gate on each word. The ports ``free_clk``, ``scan_en``
       and ``unit_enable`` are used only with it. Only ``u_output.u_bundles`` sets it, and every other
       instance ties the three ports to 0.
   * - ``labeler_run``
     - ``merge_table_enable`` out
   * - ``labeler_sequencer``
     - ``ball_merge_table_enable`` and ``void_merge_table_enable`` out

Latency and throughput
----------------------

A pixel word taken at edge *t* is decided at *t* + 1, its ``PIXEL`` command is in the command register after
*t* + 2, and ``accum`` can take it at *t* + 3. The bench measures 3 cycles from input handshake to command
handshake when nothing stalls, against a budget of 4. A run's ``BALL_RUN`` follows the ``PIXEL`` of the
first pixel after the run, in the same bundle.

A beat carries the bundle's pixel together with its first event that is ready, and the remaining events
of the bundle follow one a beat. A run label rides only on a pixel outside its own mask, which has already
closed the run in ``accum``, and a close check whose table read is still pending lets the pixel go alone.
The command port therefore costs one cycle only for each event beyond the first of a column. The labeler's
own stages take one column a cycle, plus one cycle at each row's end.

.. list-table:: Bench measurements (``make unit-labeler``, command port always ready)
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Stream
     - Pixels
     - Commands
     - Cycles
     - Cycles a pixel
   * - 8-pixel balls on a 12-pixel pitch with voids, 256 x 64
     - 16,384
     - 16,604
     - 16,960
     - 1.035
   * - Same pattern 1,024 wide, 14 rows, and one random 1,024 x 6 frame
     - 20,480
     - 21,370
     - 23,195
     - 1.13

Limits
------

* More than 16 merges of one mask in two consecutive rows split balls, with invalid records (see above).
* A label that was merged away stays in its slot for up to two rows. With every label held by open
  objects, by provisional runs and by merged labels, the next run that needs a label gets none (see label
  pools). The frame's later records are invalid, and the runs are counted in ``UNLABELED_RUNS``.
* A ball is closed at the column after the end of its last upper run, not at the end of that row. A close
  is flagged invalid from the first ``PIXEL`` word with the invalid bit on. The threshold marks every word
  from the first word of row *r* - 4 after a short or long line, so such closes are flagged as the
  specification asks.
* A void run that ends inside a ball run that has not yet touched the previous row sends the ball run's
  provisional label as its parent. The parent is sent again with the void's next run, and ``VOID_CLOSE``
  always names the resolved root.

Verification
------------

The unit bench (``tests/unit/labeler_tb.sv``, target ``unit-labeler``) plays class-word streams made by
``tests/unit/labeler_check.py``: U, W and spiral shapes, a comb under a bar, nested voids, voids open to
background, a ball joined only through void pixels of the row above, random blobs with single-pixel noise,
frames that end with an error in the middle of an object or of a row, an empty frame, 1,024-wide frames, a
dense pattern of small balls, and a comb whose bar makes 22 merges in one row. For that comb only the
valid records are compared, every pixel must be in one record, and the frame after it must be exact.

The ``shortage`` stream runs the pools dry. Its first frame holds 16 pairs of single pixels, a row that
joins each pair (16 merges) and starts a single pixel on every odd column from 65, which takes the 512th
label, and a row that keeps the pairs open and starts 16 runs between them. None of those gets a label,
and two of them hold void pixels, one at the run's first column, so the frame counts 18 runs without a
label. The second frame draws the same pattern in void pixels inside one ball (16 runs). The third is the
merge overflow of the interface specification, single pixels on every even column, a row that merges
them in pairs (the table takes 16 of 254 merges) and two-pixel runs that join the row above late (5 runs
without a label). In the fourth, 512 single pixels close in one row and the next row asks for 512 labels
that are all on their way back, so the labeler must wait for every one and give none up. A shapes frame
follows. The script replays the pools with the reference model to find the runs without a label, the
first damaged column and the classes that the labeler keeps, and compares the records with a flood fill
of those classes, records that close after the first damaged column being invalid. The bench counts
``unlabeled_count``, which must match (39 a pass). With a source that never pauses, columns 2 to 63 of the
shortage rows must be taken one a cycle. The first two words of a row wait in the input buffer while the
row before ends, which is why the count starts at column 2. Four runs play the stream: at full rate (checked one a
cycle), with gaps and back-pressure, with a fitter delay of 300 cycles and a rebuild and second pass,
and from random flop and memory contents. A log with the count raised by one, and one with a late input
time, must fail, and do. The labeler before this change takes 2,050 of the stream's 20,709 words and then
stops at the first run without a label. The bench drives the stream with random gaps, takes commands with random
back-pressure, and returns labels as ``accum`` would, closed balls after a fitter delay of 20 to 2,000
cycles a ball. Six runs start with random flop and memory contents (Verilator ``+verilator+rand+reset+2``
with five seeds) or with every bit at one, as the gate-level runs do, so that a flop without reset that
reaches control can make them fail. Note that Verilator gives every word of one memory the same random
value, so these runs cover a read of an unwritten memory word only loosely.
The script replays each command log on a behavioural accumulator (run sums from the ``PIXEL``
commands, records, merges, void nesting, releases) and compares the closed balls of each frame with a flood
fill of the same frame. It also checks that no label is reused while in use and that nothing is left open
at the end. One run repeats the stream after a ``rebuild`` pulse. A log with one merge altered must fail,
and does.

The bench also watches the banks behind the bank gates. At every falling edge the merge tables, the return
buffers and each word of the bundle queue must equal their values of the falling edge before, unless that
cycle had their load with ``gate_enable`` high (a merge, a returned label, a push at that word). After the
last pass a label returned in the cycle of a rebuild must be dropped, and one returned in the first cycle
after it must be the only label in each return buffer.

The merge table has a bench of its own (``tests/unit/labeler_merges_tb.sv``, target ``unit-labeler_merges``),
which checks one ``labeler_merges`` against a model of the table and looks up every stored label and a few
others in every cycle. Directed rows come first. The first row holds six merges and two more, one into
another root and one that moves the root of two stored entries, the second row fills the 16 slots, and the
releases of both rows follow. Then 3,000 random rows of up to 40 columns merge, close and release labels,
some with more merges than the table holds, with a reset and a clear in mid-traffic. The bench also checks
the row-end marks, the label of each release and ``no_room``, which is set while the slots in use fill the
table once the merge being entered is counted. ``make labeler-merges-cases`` builds a copy of the table in
which slot 5 loads its root on the inverted insert select, and the bench must fail on it in the first row.
