Pixel input (``pix_in``)
========================

``pix_in`` takes the pixel port at the rising edge of ``pix_clk`` and hands the words to the
threshold in ``clk`` through a 16-word asynchronous FIFO. The write side decides at that same edge
which words enter the FIFO, so a word needs no later ``pix_clk`` edge to reach the core. It keeps
only words of an accepted frame, numbers every frame start it sees, and reserves the last free slot
for a frame-start word, so that a frame is never merged with the next one after an overflow. The
read side is a valid/ready source that drops the words reaching it during a BIST run. Two status
events, overflow and nonzero high bits, cross to ``clk`` as one-cycle pulses.

The unit has four files: ``pix_in.sv`` (top), ``pix_in_write.sv`` (``pix_clk`` side and the
storage flops), ``pix_in_read.sv`` (``clk`` side) and ``pix_in_event.sv`` (event crossing, used
twice).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - meaning
   * - ``pix_clk``, ``pix_rst_n``
     - in
     - ``pix_clk``
     - pixel clock and its reset (asserted asynchronously, released in ``pix_clk``)
   * - ``pix_data[15:0]``, ``pix_valid``, ``pix_line_start``, ``pix_frame_start``
     - in
     - ``pix_clk``
     - pixel port, decided and written into the FIFO at the edge that samples it
   * - ``clk``, ``rst_n``
     - in
     - ``clk``
     - core clock and the unit reset (``rst_n`` or SOFT_RESET)
   * - ``rst_core_n``
     - in
     - ``clk``
     - chip reset alone, for the enable register
   * - ``enable``
     - in
     - ``clk``
     - CONTROL.ENABLE and not BIST busy; registered and synchronized into ``pix_clk`` here
   * - ``bist_busy``
     - in
     - ``clk``
     - a BIST run is busy; the read side drops the words that reach it
   * - ``out_valid``, ``out_ready``
     - out, in
     - ``clk``
     - FIFO read handshake; a word moves when both are high at a rising edge
   * - ``out_data[11:0]``, ``out_line_start``, ``out_frame_start``
     - out
     - ``clk``
     - pixel and markers; ``out_line_start`` is also set on a frame start
   * - ``out_frame_number[7:0]``, ``out_frame_gap[7:0]``, ``out_damaged``
     - out
     - ``clk``
     - meaningful with ``out_frame_start`` only (see below)
   * - ``overflow_pulse``, ``high_bits_pulse``
     - out
     - ``clk``
     - one-cycle event pulses for the sticky STATUS bits in ``regs``

Write side
----------

The four pixel inputs go straight into the write side's decision, and a word is decided and written
at the ``pix_clk`` edge that samples it. A word is a frame start when ``pix_valid`` and
``pix_frame_start`` are both high, and a pixel otherwise.

The write side has one state bit, *accepting*, which is set by a kept frame start. It is cleared
by a dropped frame start, by a pixel that could not be written, and at every edge at which
*enabled* is low, whether a word arrives or not. *Enabled* is ``enable`` after its register in
``clk`` and its two-flop synchronizer, and it is low at the first edge after a reset (below).
*Used* is the write pointer less the synchronized read pointer, 0 to 16. Words are treated as
follows:

.. list-table::
   :header-rows: 1

   * - word
     - condition
     - action
   * - frame start
     - enabled and used < 16
     - written; accepting set; the frame is kept
   * - frame start
     - not enabled, or used = 16
     - dropped; counted in the gap; accepting cleared; an overflow event if enabled
   * - pixel
     - accepting, enabled and used < 15
     - written
   * - pixel
     - accepting, enabled and used = 15 or 16
     - lost; damaged set; accepting cleared; an overflow event
   * - pixel
     - not accepting, or not enabled
     - discarded silently (before the first frame start, after an overflow, in a dropped frame, or
       after the enable was low)

A pixel discarded with the enable low does not set damaged, so a frame cut by clearing ENABLE ends
at the next kept frame start as an early frame start with ``GEOMETRY_ERROR``, while one that lost
words to a full FIFO ends without it.

Because pixels may use only 15 of the 16 slots, a frame start that follows an overflow always
finds a slot as long as the read side has taken at least one word since the slot filled. A second
frame start before that is dropped, and its frame is counted in the next kept start's gap.

Every frame start increments the 8-bit frame counter, whether it is kept or not, and the word
carries the count before the increment as its frame number. The first frame start after a reset
is number 0. A saturating 8-bit gap counter counts the frame starts dropped since the last kept
one. It travels with the next kept start and is then cleared. The damaged flag says that the
previous kept frame lost words, and it also travels with the next kept start. The stored word is
31 bits wide::

    {damaged, gap[7:0], number[7:0], frame_start, line_start, data[11:0]}

The entry at the write pointer is not visible to the read side until the pointer moves past it, so
it takes the word on the pins at every edge while an entry is free, and the pointer moves when the
word is kept. The storage enables therefore depend on registers alone, and the pins reach the
storage flops through their hold multiplexers only. The pins do pass through logic into the write
pointer, the frame and gap counters, *accepting*, *damaged* and the two event crossings.

``pix_rst_n`` rises after the second ``pix_clk`` edge of the release, so the first word is taken
at the third edge. A ``started`` flop, cleared by ``pix_rst_n``, holds *enabled* low at that edge,
so a frame start there is dropped and counted in the gap, as if ``enable`` were low. The enable
register is cleared only by ``rst_core_n``, and the synchronizer has no reset, since the two edges
of the release flush it. A soft reset with ENABLE at 1 therefore leaves *enabled* high from the
fourth edge on, and a frame start there is kept. After the chip reset ``enable`` is 0.

``high_bits_pulse`` is raised for any valid word with ``pix_data[15:12]`` nonzero while
*enabled* is high, whether or not the word is kept. The low 12 bits are used as the pixel.

FIFO
----

The storage is 16 words of flops written in ``pix_clk``. The write and read pointers are 5-bit
binary counters with a registered Gray copy. Each Gray bit crosses through one ``sync_bit``
instance (two flops), so only registered signals cross. The read side sees the FIFO empty when its
Gray pointer equals the synchronized write pointer, and it reads the word at the head straight from
the storage flops at the read pointer. The read side needs no output register, because the pointer
synchronizer guarantees that the addressed word has been stable for at least two ``clk`` edges.
``out_valid`` is the head's presence while ``bist_busy`` is low.

While ``bist_busy`` is high, the read side takes every word at the head itself and shows none. The
core accepts a run only when no word is visible and no frame is open, but the run reaches the write
side only through the enable register and its synchronizer, so a frame start that arrives at the
pins around the acceptance can still be kept and reach the read side during the run. A frame start
dropped there adds one, and its own gap, to a saturating 8-bit count that is added to the gap of the
next frame start shown and then cleared, so the frame is counted in ``DROPPED_FRAMES`` like one
dropped at the pins and never opened.

A word is written at the ``pix_clk`` edge that samples it and becomes visible to the read side two
or three ``clk`` edges after that. At 100 MHz and 120 MHz this is about three core cycles from the
pin to ``out_valid``, and the last word of a frame arrives even if ``pix_clk`` stops after it.

Status events
-------------

Each event sets a pending bit in ``pix_clk``. A toggle flop changes when an event is pending and
the previous toggle has been acknowledged. The toggle is synchronized into ``clk``, where a change
gives a one-cycle pulse, and the synchronized value returns through a second synchronizer as the
acknowledgement. Events that arrive while a toggle is in flight are merged into the next toggle.
No event is lost at any ratio of the two clocks, which is all that sticky status bits need.

Resets
------

``pix_rst_n`` resets the write side, the storage pointer and the read-pointer synchronizers, but
not the enable synchronizer. ``rst_n`` resets the read side, its dropped-frame count and the
write-pointer synchronizers. Both are driven by the same reset request (``rst_n`` pad or
SOFT_RESET), asserted at once in both domains and released through ``reset_sync`` in each clock,
so the pointers restart together. The two resets are never asserted apart. While ``rst_n`` is low,
``out_valid`` is 0. After a reset the write side discards words until the next frame start, so
nothing that was in flight before the reset can reappear. ``rst_core_n`` clears the enable register
alone.

Size and timing
---------------

A quick synthesis (Yosys ``synth``, ``abc`` on the slow library, no buffering) gives 2,041
cells, of which 580 are flops (496 in the storage). Mapped as the flow maps it (ABC's delay
script at the slow corner, with buffering) and timed with ideal clocks and wires against the pins'
4.5 ns input delay, the deepest pin path runs from ``pix_valid`` through the keep decision into the
frame counter, 9 cells and 1.43 ns, with 3.6 ns of setup slack. ``pix_valid`` reaches the write
pointer through 8 cells, and the data and mark pins reach the storage flops through at most 4. Every one of these flops is a register
on a port path, so the ``pix_clk`` tree must keep all of them within the sign-off's skew window at
the pins. The longest ``clk`` path is from the read pointer through the 16-to-1 word multiplexer
and the gap adder into the dropped-frame count, with 2.6 ns of slack. The read pointer's loop
through ``thresh`` to ``in_ready`` and back was estimated at about 5.5 ns once the pointer fan-out
is buffered. None of this has been checked on a placed design.

Verification
------------

``make unit-pix_in`` builds ``tests/unit/pix_in_tb.sv`` with Verilator and runs it. It then runs
it again with a corrupted expectation (``+corrupt``), which must fail, and finally runs the same
bench four-state in Icarus, where it also checks that no control output is unknown after reset.
The bench drives random frames with random valid gaps and checks every word that leaves. Each
word must be the next word of the frame whose start came last. Each frame start must carry the
number of a frame that was sent, a gap equal to the number of frames skipped, and a damaged flag
equal to whether the previous delivered frame lost words other than to a cleared enable. These
phases run at five clock pairs (``pix_clk``/``clk`` of 10/8.333, 10/13.1, 7.1/8.333, 10/10 and
23.7/8.333 ns):

- a stream with the sink always ready, and one with random sink stalls, in which every frame must
  arrive whole and no overflow pulse may occur;
- an overflow, in which the sink stops during a frame. The frame start that follows must be kept
  with damaged set, the frame starts after it must be dropped, and the frame after the stall
  must arrive whole;
- ``enable`` low for some frames, which must be dropped and counted, and a high-bits word, which
  must give a pulse;
- ``enable`` cleared in mid-frame while words arrive, and toggled with no word after a complete
  frame and in the middle of one. The words after each cut and the lines sent after each toggle
  without a frame start must not arrive, and the next frame start must carry damaged clear;
- a BIST run accepted, as the core accepts it, only while no word is visible and the frame is not
  yet open, swept in 64 steps of 0.61 ns against a frame start on its way through the FIFO. The
  frame must arrive whole or not at all, and if not, the next frame start's gap must count it;
- ``pix_clk`` stopped after the edge that captures a frame's last word, which must arrive within
  40 core cycles;
- 20 soft resets at swept phases, with a frame start in the first ``pix_clk`` cycle after the reset,
  which must be dropped and counted, or in the second, which must be kept, and 4 chip resets with a
  start in the first cycle.

At 10/8.333 ns the bench also runs 300 short frames with some dropped by ``enable``, to check the
numbering through its wrap. It then sweeps a reset across one word's crossing in 60 steps of
0.61 ns, in mid-traffic, and checks that the old frame's remaining words are dropped and that the
next frame arrives whole. The sweep is repeated at 10/13.1 ns. The run prints
``43 passed, 0 failed``. Four hand-made faults in the write side (no reserved slot, damaged never set, gap never
cleared, only kept starts counted) were each detected by the bench, and so was each mend undone on
its own: damaged set by a word discarded with the enable low, accepting kept with the enable low,
no drop or no count on the read side, the enable register or its synchronizer cleared by the soft
reset, no ``started`` flop, and the previous write side that writes a word one edge after capture.

The port's rules that involve the rest of the chip are checked at the pins of ``chenille_chip`` by
``make unit-chip_input`` (``tests/unit/chip_input_tb.sv``, built like the top-level bench). It runs five
cases, each of which sweeps the timing that its rule depends on:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Input and expected outcome
   * - ``enable_cut``
     - ``ENABLE`` cleared 0.6 to 3.95 us into a 32 x 32 frame. The frame stays open with no status bit,
       and the next frame start ends it early with ``GEOMETRY_ERROR``.
   * - ``enable_toggle``
     - ``ENABLE`` at 0 and back to 1 with no word between, then a line start and 7 pixels, or the rest of
       a frame cut at row 16. The words are discarded with no status bit, and the cut frame ends at the
       next frame start with exact and invalid records by its error row.
   * - ``bist_race``
     - ``BIST_START`` with a frame start captured from 30 ns before to 80 ns after SPI edge 32. Either the
       run is refused and the frame measured, or the frame is discarded and counted in ``DROPPED_FRAMES``
       and a second BIST start is accepted.
   * - ``soft_reset_edge``
     - ``SOFT_RESET`` with a frame start at every ``pix_clk`` edge around its end, at six phases of ``clk``
       against ``pix_clk``. ``DROPPED_FRAMES`` reads 1.
   * - ``pix_clk_stop``
     - ``pix_clk`` stops after the edge that captures a frame's last pixel. ``FRAME_DONE`` and every record
       come within 200 core cycles, and a BIST start is then accepted.

In every case the frame that follows is measured exactly. A run of the bench with ``+corrupt`` changes
the expected records and must fail.
