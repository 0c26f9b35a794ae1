Pixel input (``pix_in``)
========================

``pix_in`` captures the pixel port at the rising edge of ``pix_clk`` and hands the words to the
threshold in ``clk`` through a 16-word asynchronous FIFO. The write side decides which words
enter the FIFO. It keeps only words of an accepted frame, numbers every frame start it sees, and
reserves the last free slot for a frame-start word, so that a frame is never merged with the
next one after an overflow. The read side is a plain valid/ready source. Two status events,
overflow and nonzero high bits, cross to ``clk`` as one-cycle pulses.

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
     - pixel port, captured straight into flops
   * - ``clk``, ``rst_n``
     - in
     - ``clk``
     - core clock and reset
   * - ``enable``
     - in
     - ``clk``
     - CONTROL.ENABLE and not BIST busy; synchronized into ``pix_clk`` here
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

The four pixel inputs are registered at the pins with no logic in front of them. In the next
``pix_clk`` cycle the captured word is classified. A word is a frame start when ``pix_valid`` and
``pix_frame_start`` are both high, and a pixel otherwise.

The write side has one state bit, *accepting*, which is set by a kept frame start. It is cleared
by a dropped frame start and by a pixel that could not be written. Words are treated as follows
(*enabled* is ``enable`` after its two-flop synchronizer, *used* is the write pointer less the
synchronized read pointer, 0 to 16):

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
     - accepting, otherwise
     - lost; damaged set; accepting cleared; an overflow event if enabled
   * - pixel
     - not accepting
     - discarded silently (before the first frame start, after an overflow, or in a dropped frame)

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

The enable synchronizer restarts at 0 with ``pix_rst_n``. ``pix_rst_n`` rises after the second
``pix_clk`` edge of the release, so the first word is captured at the third edge, and a frame start
captured there is dropped and counted in the gap, as if ``enable`` were low. This holds for the
chip reset and the soft reset alike. From the fourth edge on, words are taken normally.

``high_bits_pulse`` is raised for any valid word with ``pix_data[15:12]`` nonzero while
*enabled* is high, whether or not the word is kept. The low 12 bits are used as the pixel.

FIFO
----

The storage is 16 words of flops written in ``pix_clk``. The write and read pointers are 5-bit
binary counters with a registered Gray copy. Each Gray bit crosses through one ``sync_bit``
instance (two flops), so only registered signals cross. The read side is empty when its Gray
pointer equals the synchronized write pointer. ``out_valid`` is that comparison and the output
word is read straight from the storage flops at the read pointer. The read side needs no output
register, because the pointer synchronizer guarantees that the addressed word has been stable
for at least two ``clk`` edges.

A word captured at a ``pix_clk`` edge is written one ``pix_clk`` cycle later and becomes visible
to the read side two or three ``clk`` edges after that. At 100 MHz and 120 MHz this is about four
core cycles from the pin to ``out_valid``.

Status events
-------------

Each event sets a pending bit in ``pix_clk``. A toggle flop changes when an event is pending and
the previous toggle has been acknowledged. The toggle is synchronized into ``clk``, where a change
gives a one-cycle pulse, and the synchronized value returns through a second synchronizer as the
acknowledgement. Events that arrive while a toggle is in flight are merged into the next toggle.
No event is lost at any ratio of the two clocks, which is all that sticky status bits need.

Resets
------

``pix_rst_n`` resets the capture, the write side, the storage pointer and the read-pointer
synchronizers. ``rst_n`` resets the read side and the write-pointer synchronizers. Both are
driven by the same reset request (``rst_n`` pad or SOFT_RESET), asserted at once in both domains
and released through ``reset_sync`` in each clock, so the pointers restart together. The two
resets are never asserted apart. While ``rst_n`` is low, ``out_valid`` is 0. After a reset the
write side discards words until the next frame start, so nothing that was in flight before the
reset can reappear.

Size and timing
---------------

A quick synthesis (Yosys ``synth``, ``abc`` on the slow library, no buffering) gives 1,837
cells, of which 589 are flops (496 in the storage) and 498 are the hold multiplexers in front of
the storage flops. The longest ``pix_clk`` path, from the synchronized read pointer through the
room check to a storage enable, has about 3 ns of slack at 10 ns on the slow corner with ideal
wires. The longest ``clk`` path is from the read pointer through the 16-to-1 word multiplexer to
the outputs. It continues in ``thresh`` to ``in_ready`` and back to the read pointer, and that
whole loop is estimated at about 5.5 ns once the pointer fan-out is buffered. This has not been
checked on a placed design.

Verification
------------

``make unit-pix_in`` builds ``tests/unit/pix_in_tb.sv`` with Verilator and runs it. It then runs
it again with a corrupted expectation (``+corrupt``), which must fail, and finally runs the same
bench four-state in Icarus, where it also checks that no control output is unknown after reset.
The bench drives random frames with random valid gaps and checks every word that leaves. Each
word must be the next word of the frame whose start came last. Each frame start must carry the
number of a frame that was sent, a gap equal to the number of frames skipped, and a damaged flag
equal to whether the previous delivered frame lost words. These phases run at five clock pairs
(``pix_clk``/``clk`` of 10/8.333, 10/13.1, 7.1/8.333, 10/10 and 23.7/8.333 ns):

- a stream with the sink always ready, and one with random sink stalls, in which every frame must
  arrive whole and no overflow pulse may occur;
- an overflow, in which the sink stops during a frame. The frame start that follows must be kept
  with damaged set, the frame starts after it must be dropped, and the frame after the stall
  must arrive whole;
- ``enable`` low for some frames, which must be dropped and counted, and a high-bits word, which
  must give a pulse.

At 10/8.333 ns the bench also runs 300 short frames with some dropped by ``enable``, to check the
numbering through its wrap. It then sweeps a reset across one word's crossing in 60 steps of
0.61 ns, in mid-traffic, and checks that the old frame's remaining words are dropped and that the
next frame arrives whole. The sweep is repeated at 10/13.1 ns. A frame start in the first and in
the second ``pix_clk`` cycle after a reset checks the rule above. The run prints
``24 passed, 0 failed``. Four hand-made faults in the write side (no reserved slot, damaged never
set, gap never cleared, only kept starts counted) were each detected by the bench.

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
