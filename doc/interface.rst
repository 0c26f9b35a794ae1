Chenille-BVM interface
======================

Chenille-BVM takes X-ray slices one pixel per cycle on a forwarded pixel clock, and sends one 128-bit
record per solder ball on a 16-bit result port with its own forwarded clock. A host configures the chip,
reads its status and runs the memory BIST over SPI, and an interrupt line tells it when something needs
attention. This page gives everything that can be seen at the pins and in the registers. The pixel
processing behind it is specified in the design specification.

Pads
----

The chip sits in a 64-pad ring with 16 pads on each side. Positions are counted from the west end of the
south and north sides, and from the south end of the west and east sides. Positions 5 and 6 of every side
are the core supply (``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``, 1.2 V), and positions 11 and 12 are the
I/O supply (``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``, 3.3 V). Every input uses ``sg13g2_IOPadIn``
and every output uses ``sg13g2_IOPadOut16mA``, rated here for a 10 pF board load. No pad is bidirectional
or three-state.

.. list-table:: Signal pads
   :header-rows: 1
   :widths: 10 8 20 8 54

   * - Side
     - Position
     - Port
     - Direction
     - Function
   * - south
     - 1
     - ``clk``
     - in
     - Core clock, 120 MHz (25 MHz in scan shift)
   * - south
     - 2
     - ``pix_clk``
     - in
     - Pixel clock forwarded by the source, at most 100 MHz
   * - south
     - 3
     - ``pix_frame_start``
     - in
     - Marks the first pixel of a frame
   * - south
     - 4
     - ``pix_line_start``
     - in
     - Marks the first pixel of a line
   * - south
     - 7
     - ``pix_valid``
     - in
     - Qualifies ``pix_data`` and both start marks
   * - south
     - 8 to 10
     - ``pix_data[12]`` to ``pix_data[14]``
     - in
     - Upper pixel bits, must be zero
   * - south
     - 13
     - ``pix_data[15]``
     - in
     - Upper pixel bit, must be zero
   * - south
     - 14
     - ``rst_n``
     - in
     - Chip reset, active low, asynchronous
   * - south
     - 15
     - ``test_mode``
     - in
     - Low in operation. High selects ``clk`` for every domain and the scan outputs.
   * - south
     - 16
     - ``scan_en``
     - in
     - Low in operation. High shifts the scan chains.
   * - west
     - 1 to 4
     - ``pix_data[0]`` to ``pix_data[3]``
     - in
     - Pixel bits, and scan chains 0 to 3 in test mode
   * - west
     - 7 to 10
     - ``pix_data[4]`` to ``pix_data[7]``
     - in
     - Pixel bits, and scan chains 4 to 7 in test mode
   * - west
     - 13 to 16
     - ``pix_data[8]`` to ``pix_data[11]``
     - in
     - Pixel bits
   * - east
     - 1 to 4
     - ``res_data[0]`` to ``res_data[3]``
     - out
     - Result beat bits, and scan chains 0 to 3 in test mode
   * - east
     - 7 to 10
     - ``res_data[4]`` to ``res_data[7]``
     - out
     - Result beat bits, and scan chains 4 to 7 in test mode
   * - east
     - 13 to 16
     - ``res_data[8]`` to ``res_data[11]``
     - out
     - Result beat bits
   * - north
     - 1
     - ``spi_sclk``
     - in
     - SPI clock, at most 25 MHz
   * - north
     - 2
     - ``spi_cs_n``
     - in
     - SPI chip select, active low
   * - north
     - 3
     - ``spi_mosi``
     - in
     - SPI data from the host
   * - north
     - 4
     - ``spi_miso``
     - out
     - SPI data to the host
   * - north
     - 7
     - ``irq``
     - out
     - Interrupt, active high, level
   * - north
     - 8
     - ``res_ready``
     - in
     - Receiver ready for a result beat
   * - north
     - 9
     - ``res_valid``
     - out
     - A result beat is on ``res_data``
   * - north
     - 10
     - ``res_clk``
     - out
     - Result clock, ``clk`` divided by 4 (30 MHz)
   * - north
     - 13 to 16
     - ``res_data[12]`` to ``res_data[15]``
     - out
     - Result beat bits

``test_mode`` and ``scan_en`` must be tied low in operation. ``test_mode`` may change only while ``rst_n``
is low, because it switches the clock multiplexers.

Timing at the pins
------------------

Every figure below is taken at the package pins, against the named clock at its own pin, with a 10 pF
load on every output. The core clock may have any phase relation to ``pix_clk`` and ``spi_sclk``.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 8.333 ns (120 MHz)
     - 40 ns in scan shift. Duty cycle 50%.
   * - ``pix_clk``
     - at least 10 ns
     - Duty cycle 50%. It may stop between frames and during resets.
   * - ``spi_sclk``
     - at least 40 ns
     - High and low phases of at least 20 ns each. Idle low (mode 0).
   * - ``res_clk``
     - 4 core periods, 33.333 ns
     - Output. High for two core periods and low for two, free running while the chip is out of reset.

.. list-table:: Port timing
   :header-rows: 1
   :widths: 26 74

   * - Ports
     - Requirement or guarantee
   * - ``pix_data``, ``pix_valid``, ``pix_line_start``, ``pix_frame_start``
     - Sampled on the rising edge of ``pix_clk``. They change between 1.0 ns and 4.5 ns after a rising edge
       of ``pix_clk`` and are captured at the next rising edge, which gives 5.5 ns of setup and 1.0 ns of
       hold at the pins at 100 MHz.
   * - ``res_data``, ``res_valid``
     - Launched by the core clock edge one core period after the core edge that raises ``res_clk``. At the
       pins they change no earlier than the ``res_clk`` rising edge (0 ns hold) and are settled at least
       14 ns before the next ``res_clk`` rising edge. The receiver samples them on the rising edge of
       ``res_clk``.
   * - ``res_ready``
     - May change between 0 ns and 14 ns after a ``res_clk`` rising edge at the pins and must then stay
       stable until the next rising edge, where it is sampled.
   * - ``spi_mosi``, ``spi_cs_n``
     - Change on or after the falling edge of ``spi_sclk`` and are settled no later than 16 ns (40% of the
       period) after it. They are sampled on the next rising edge and must stay stable until the
       following falling edge. At 25 MHz this is 4 ns of setup and 20 ns of hold at the pins.
   * - ``spi_miso``
     - Changes only after a rising edge of ``spi_sclk`` and is valid no later than 20 ns (50% of the
       period) after it, so a mode-0 host samples it at the next rising edge.
   * - ``irq``
     - Asynchronous to the host. Registered on ``clk``, so it never glitches.
   * - ``rst_n``
     - Asynchronous. Assertion takes effect without a clock, and release is synchronized inside the chip.
   * - ``test_mode``, ``scan_en``
     - Static in operation. In scan test ``test_mode`` stays at 1 and is not timed, and ``scan_en`` is
       timed like the scan data inputs.
   * - scan data (``pix_data[7:0]`` in, ``res_data[7:0]`` out) and the other tester inputs in scan test
     - Against ``clk`` at 25 MHz. Inputs settle no later than 16 ns (40%) after a ``clk`` rising edge and
       hold until the next one. Outputs change only after a ``clk`` rising edge and are valid within 20 ns
       (50%) of it. ``spi_cs_n``, ``pix_clk`` and ``spi_sclk`` are held at 0.

Pixel input
-----------

Words and marks
~~~~~~~~~~~~~~~

A pixel word moves on every rising edge of ``pix_clk`` at which ``pix_valid`` is high. ``pix_data[11:0]``
is the pixel value, an unsigned 12-bit intensity in which solder is dark and the board is bright.
``pix_line_start`` and ``pix_frame_start`` count only when ``pix_valid`` is high, and mark the word they
come with as the first pixel of a line or of a frame. A frame start is also a line start, whatever
``pix_line_start`` says. ``pix_valid`` may be low in any cycle, inside a line or between lines and frames,
for as long as the source likes. The pixel port has no back-pressure, so the source never waits.

``pix_data[15:12]`` must be zero. A word with any of these bits set that arrives while the port accepts
frames (``CONTROL.ENABLE`` at 1 and no BIST run) sets ``STATUS.HIGH_BITS``, whether the word is kept or
discarded, and the low 12 bits of a kept word are used as usual.

Frame geometry
~~~~~~~~~~~~~~

The pixel stream has no end markers, so the frame size comes from the registers. A line has
``FRAME_WIDTH`` pixels (columns *x* = 0 to ``FRAME_WIDTH`` - 1 from its line start) and a frame has
``FRAME_HEIGHT`` lines (rows *y* = 0 to ``FRAME_HEIGHT`` - 1 from its frame start). Every line begins with a
line start, and every frame with a frame start. A frame is complete when the last pixel of its last line
has arrived, and the core then finishes it without any further input. A frame takes the values of
``FRAME_WIDTH``, ``FRAME_HEIGHT``, ``BG_LEVEL`` and ``OFFSET`` that the registers hold when the core reads
its frame start, and keeps them to its end.

The four rows and four columns nearest each frame edge are border and are always background, so a ball
touching them is cut at the border. Each record's coordinates are frame coordinates.

The core accepts frames only while ``CONTROL.ENABLE`` is 1 and no BIST run is busy. A word that arrives
before the first frame start after a reset, after an overflow, after ``ENABLE`` was 0, or during a BIST
run, is discarded until the next frame start is kept. Such discarded pixels set no status bit other than
``HIGH_BITS``. The pixel port follows ``ENABLE`` and BIST runs through a synchronizer in ``pix_clk``, so a
word that arrives within one core cycle and three ``pix_clk`` periods of a change may be handled by either
setting, and ``ENABLE`` at 0 for less than that, or only while ``pix_clk`` is stopped, may go unseen.

Errors in the stream
~~~~~~~~~~~~~~~~~~~~

Departures from the geometry are handled as in the table below. None of them stops the chip, and the
frame that follows an error is measured normally. An invalid record has bit 119 set.

Each error inside a frame has an error row *r*. For a short or a long line at line *k* it is the next line,
*k* + 1, and for an early frame start or an overflow it is the first line of the old frame that did not
arrive complete. A ball whose last row is *r* - 6 or earlier is valid and exact, and every ball of that
frame whose last row is *r* - 5 or later gets an invalid record, with the one exception below. A short line
at line *k* changes only the void classes of rows *k* - 4 to *k* + 4, because a pixel's ball mask depends on
its own value alone, so a ball that ends on row *k* - 5 is not touched. With several errors in one frame,
the lowest error row counts.

After a short or long line the frame goes on, and the invalid records still hold exact measurements of the
pixels as classified. After an early frame start or an overflow at a line boundary, no pixel of row
*r* - 4 has been classified, and the invalid records are exact measurements of the rows up to *r* - 5.
When the frame start or the overflow cuts a line, the core may have classified part of row *r* - 4. A ball
whose last row is exactly *r* - 5 is then valid and exact if its close was decided before the cut, and
invalid otherwise, and the number and the contents of the invalid records depend on how far that row got.
Only their frame number and flag are specified.

The labeler keeps the labels merged in the current and the previous row in a table of 16 entries for each
mask. A frame with more than 16 merges of balls, or of voids, within two rows (outside the design
conditions of the specification) overflows that table. The labeler then drops the merge, sets
``LABEL_STALL``, and every ball of the frame that closes after that point gets an invalid record.

Label shortage
~~~~~~~~~~~~~~

Each kind of object (ball and void) has 512 labels. A label is held from the column in which the labeler
gives it to a run until the column in which the labeler decides to give it back: the close of its ball or
void, the release of a merged-away label after the following row, or the resolution of a provisional label
through its alias. From that column on, the label is on its way back, and it returns to the pool once the
accumulator, the fitter or the line reader has finished with it, with no further pixel needed as long as
the receiver takes records.

When a run needs a label and none of its kind is free, the labeler waits if a label of that kind is on its
way back, and sets ``LABEL_STALL``. If the wait lasts (the receiver holds ``res_ready`` low), the input FIFO
overflows under the rules below. When all 512 labels of the kind are held, only later pixels of the frame
could free one, and the labeler does not wait. The run is given no label and the column goes on, so the
core keeps taking one pixel a cycle. A run without a label is treated as background. It touches, merges
and keeps open no run of the row above, it sends no run command, its pixels count in no area or moment, and
runs of the next row see background where it was. A void run inside a ball run that has no label gets no
label either. The labeler adds one to ``UNLABELED_RUNS`` for each run without a label, so the count can
rise by two in a column (one ball and one void run), and sets ``STATUS.LABEL_SHORTAGE``. A shortage does
not set ``LABEL_STALL``.

Every ball of the frame that closes after the first run without a label gets an invalid record. The number
of those records, their contents and the frame's ``BALL_COUNT`` are not specified, only the frame number
and the invalid flag of each record. The balls that closed before that column are valid and exact. The
frame's objects close by its end at the latest, and every label of the frame has come back when the
frame's ``FRAME_DONE`` is set. A frame whose first pixel reaches the pins after that is measured exactly.
A frame that follows closer can find few labels back, since the fitter frees one ball label in about 114
core cycles, and may then wait with ``LABEL_STALL`` and overflow. The same holds after any frame that ends
with hundreds of balls open.

A shortage needs more than 512 labels of one kind held at once. Provisional labels and merged-away labels
waiting for their row to end count as held. A 1,024-pixel line holds at most 508 runs inside its border
columns, so this takes one-pixel runs and gaps over most of the width together with merges, far outside
the design conditions of the specification. For example, a row of single pixels in columns 4, 6, ... 1,018,
a row below it with single pixels in columns 5, 9, ... 1,017, and a third row of two-pixel runs in columns
7 and 8, 11 and 12, and so on, holds about 521 ball labels at once.

.. list-table:: Stream errors
   :header-rows: 1
   :widths: 18 30 30 22

   * - Case
     - What the core does
     - Records
     - Status
   * - Short line (a line start after *L* < ``FRAME_WIDTH`` pixels)
     - The missing columns of the line read as background. The row four lines up is still classified over
       the whole width, which takes ``FRAME_WIDTH`` - *L* core cycles more without reading input than a
       full line, so the input FIFO can overflow after a much shortened line. The new line then
       starts. A line start after a short last line ends the frame and counts as a late frame start.
     - Balls whose last row is *r* - 5 or later are invalid.
     - ``GEOMETRY_ERROR``
   * - Long line (a pixel after ``FRAME_WIDTH`` pixels without a line start)
     - The extra pixels are discarded until the next line or frame start.
     - As for a short line. None when the extra pixels follow the frame's last line.
     - ``GEOMETRY_ERROR``
   * - Early frame start (before the frame's last pixel, also in the middle of a line)
     - The new frame starts at row 0, column 0 at once, without any fill cycles. The old frame's rows that
       were not yet classified are dropped, and the old frame ends.
     - Balls whose last row is *r* - 5 or later are closed and invalid, except a ball that ends on row
       *r* - 5 and closed before a cut in mid-line (above). Earlier balls are valid.
     - ``GEOMETRY_ERROR``, unless the old frame had overflowed
   * - Late frame start (a line start after the frame is complete)
     - The extra lines are discarded until the next frame start.
     - None, since the complete frame has already ended normally.
     - ``GEOMETRY_ERROR``
   * - Overflow (the input FIFO is full)
     - The word and all that follow are discarded until the next frame start that finds room. The damaged
       frame ends when that frame start is read, exactly as for an early frame start.
     - As for an early frame start, with *r* the first line that did not arrive complete. None when the
       frame was already complete.
     - ``OVERFLOW``, and frame starts lost meanwhile add to ``DROPPED_FRAMES``
   * - Label shortage (all 512 labels of one kind held by the frame's open objects)
     - Each run that needs a label gets none and is treated as background, and the core keeps one pixel a
       cycle (see label shortage)
     - Every ball that closes after the first run without a label is invalid
     - ``LABEL_SHORTAGE``, and the runs are counted in ``UNLABELED_RUNS``

Clearing ``ENABLE`` in mid-frame discards the rest of that frame. The frame then stays open until the next
kept frame start, which ends it as an early frame start with ``GEOMETRY_ERROR`` set.
The host should change ``ENABLE`` only between frames.

Overflow and frame numbering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input FIFO holds 16 words and is written in the ``pix_clk`` domain. The last free entry is kept for a
frame-start word. An ordinary word that finds 15 entries in use overflows, while a frame-start word is
written as long as any entry is free. A frame start that finds no free entry while ``ENABLE`` is 1 is lost
too: it overflows, and it counts as a discarded frame. An overflow sets ``STATUS.OVERFLOW`` within 4 core
cycles of the lost word, not when the core reaches it. The core reads the FIFO at one word per core cycle when it is not
stalled, except for one cycle at the end of every line from line 8 on (of every line for an odd
``FRAME_WIDTH``), a few cycles at line 8 and at each frame's end, and ``FRAME_WIDTH`` - *L* more cycles after
a short line of *L* pixels. A line of ``FRAME_WIDTH`` pixels, which a 100 MHz source sends in
1.2 ``FRAME_WIDTH`` core cycles, thus takes the core ``FRAME_WIDTH`` + 1 when nothing stalls, for every
width from 16 to 1,024. The FIFO therefore overflows only after a much shortened line, when the
labeler waits for a free label (``LABEL_STALL``), or when the measurement pipeline is otherwise held up,
for instance by a receiver that keeps ``res_ready`` low. An image outside the design conditions of the
specification can also hold it up. With a new ball every 4 pixels of a row, for example, the labeler takes
fewer pixels than one a core cycle in that row, and a 100 MHz source overflows the FIFO within the row.

Every frame start seen at the pins while the pixel side is out of reset is numbered, whether the frame is
kept or discarded (``ENABLE`` at 0, a BIST run, an overflow, or no free FIFO entry). The number has 8 bits,
starts at 0 for the first frame start after ``rst_n`` or ``SOFT_RESET``, and wraps after 255. It travels
with the frame-start word, so every record carries the number of the frame on the pins that it came from.
When the core reads a kept frame start, the frame starts discarded since the previous kept one are added
to ``DROPPED_FRAMES``. A discarded frame is therefore counted when the next kept frame start is read, and a
run of more than 255 discarded frames in a row adds 255.

For any sequence of frames, each frame start sent while the pixel side is out of reset is either counted
in ``DROPPED_FRAMES`` or completes once, setting ``FRAME_DONE`` with its number in ``FRAME_NUMBER``. The
only exceptions are the frames still in the chip and the frames lost to a ``SOFT_RESET``.

Result output
-------------

Handshake
~~~~~~~~~

Each record is sent as eight 16-bit beats on ``res_data``, least significant beat first: beat 0 carries
record bits [15:0], beat 1 bits [31:16], and beat 7 bits [127:112]. A beat moves at a rising edge of
``res_clk`` at which both ``res_valid`` and ``res_ready`` are high at the pins. ``res_data`` and
``res_valid`` change only in the core cycle after a ``res_clk`` rising edge, about one core period after it.
Once ``res_valid`` is high it stays high, with ``res_data`` unchanged, until the beat has moved. The eight
beats of a record follow each other without a gap when ``res_ready`` stays high, and so do records when
more are queued, so the port carries up to one beat per ``res_clk`` period (a record in 32 core cycles).
There is no start-of-record mark. The receiver counts beats from reset, and the chip never cuts a record
short, not even at ``SOFT_RESET``. While ``res_valid`` is low, ``res_data`` keeps its last value, and it is
zero after ``rst_n``.

The receiver may hold ``res_ready`` low for as long as it likes. Up to four records wait in the record
queue, and behind it closed balls wait in the accumulator until the labels run out. The labeler then waits
(``LABEL_STALL``) and, if it stays stopped, the input FIFO overflows with the consequences described above.
Nothing is lost until then. ``STATUS.RECORD_READY`` is 1 while a record is queued or being sent.

Record
~~~~~~

.. list-table:: Record fields
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Meaning
   * - [127:120]
     - frame number
     - Number of the frame on the pins (see frame numbering)
   * - [119]
     - invalid
     - The ball's last row is at or after the row given under errors in the stream, or the ball closed
       after a dropped merge or after a run without a label in its frame
   * - [118]
     - saturated
     - An axis or a ratio was clipped to 65,535
   * - [117:116]
     - reserved
     - 0
   * - [115:96]
     - area
     - Pixel count of the ball, voids included, unsigned
   * - [95:80]
     - centroid x
     - Mean column, unsigned 10.6 fixed point, rounded down
   * - [79:64]
     - centroid y
     - Mean row, unsigned 10.6 fixed point, rounded down
   * - [63:48]
     - major semi-axis
     - Of the ellipse with the ball's second moments, unsigned 10.6
   * - [47:32]
     - minor semi-axis
     - As above, unsigned 10.6
   * - [31:16]
     - void ratio
     - Total area of the ball's nested voids over its area, unsigned 0.16
   * - [15:0]
     - largest void ratio
     - Area of its largest nested void over its area, unsigned 0.16

A ball closes at the row after its last row, or at the end of its frame if its last row is the frame's last
processed row. Records leave in the order of their closing rows, and every record of a frame leaves before
any record of a later frame. The order among balls that close at the same row is free. The exact integer
arithmetic of every field is given in the design specification, and the reference model implements it bit
for bit.

Host interface
--------------

Transfers
~~~~~~~~~

The host is an SPI master in mode 0 (clock idle low, data sampled on the rising edge), most significant
bit first. A transfer is 32 rising edges of ``spi_sclk`` with ``spi_cs_n`` low. Rising edges are numbered 1
to 32 from the fall of ``spi_cs_n``, and bit *b* of the transfer is sampled from ``spi_mosi`` at edge
32 - *b*.

.. list-table:: Transfer format
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Edges
     - Content
   * - [31]
     - 1
     - 1 for a write, 0 for a read
   * - [30:24]
     - 2 to 8
     - Register address
   * - [23:16]
     - 9 to 16
     - Turnaround. ``spi_mosi`` is ignored and ``spi_miso`` is 0.
   * - [15:0]
     - 17 to 32
     - Write data on ``spi_mosi``, or read data on ``spi_miso``

On a read, the chip fetches the register after edge 8 and launches read data bit *b* on ``spi_miso`` at
edge 31 - *b*, so the host samples it at edge 32 - *b* together with the matching ``spi_mosi`` bit. Bit 15
is launched at edge 16 and bit 0 at edge 31. ``spi_miso`` is 0 at every other time, except that after a
read aborted in its data phase it keeps its last bit until the next rising edge of ``spi_sclk``. A read has
no side effect, except that a read of ``FRAME_CYCLES_LO`` takes the snapshot of ``FRAME_CYCLES_HI``, which
happens after edge 8 even if the transfer is then aborted.

On a write, the chip takes address and data at edge 32 and applies the write in the core within 5 core
cycles of that edge. ``spi_cs_n`` may rise as early as the falling edge of ``spi_sclk`` after edge 32, and
the write still completes. A transfer with fewer than 32 rising edges writes nothing, and rising edges
beyond the 32nd are ignored until ``spi_cs_n`` rises. ``spi_cs_n`` must stay high for at least one
``spi_sclk`` period (40 ns) between transfers, and must be low at least 20 ns before edge 1. While
``spi_cs_n`` is high only the bit counter is cleared, so a write taken at edge 32 is never lost.

Transfers are handled one at a time, so a read always returns the value left by every earlier write. The
host must keep ``spi_cs_n`` high and ``spi_sclk`` low while ``rst_n`` is low and for 8 core cycles (67 ns)
after it rises. A transfer made while the core is in reset does nothing, and a read then returns 0.

Register map
~~~~~~~~~~~~

Registers are 16 bits wide with 7-bit addresses. Bits not listed read 0 and ignore writes. A write to a
read-only or unused address is ignored, and a read of an unused address returns 0. Access is R (read only),
RW (read and write), W1C (write 1 to clear) or WC (any write clears).

.. list-table:: Registers
   :header-rows: 1
   :widths: 8 22 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - R
     - 0xB5A1
     - Chip identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000
     - Enable and commands, see below
   * - 0x02
     - ``STATUS``
     - R, W1C
     - 0x0000
     - Events and levels, see below
   * - 0x03
     - ``IRQ_MASK``
     - RW
     - 0x0000
     - [7:0] and [10] enable ``STATUS`` bit *i* onto ``irq``. Bits [9:8] and [15:11] read 0.
   * - 0x04
     - ``BG_LEVEL``
     - RW
     - 0x07D0
     - [11:0] background level (2,000). A pixel at or above it is background.
   * - 0x05
     - ``OFFSET``
     - RW
     - 0x1F9C
     - [12:0] signed two's complement offset (-100). Bits [15:13] read 0.
   * - 0x06
     - ``FRAME_WIDTH``
     - RW
     - 0x0400
     - [10:0] pixels a line (1,024), see below
   * - 0x07
     - ``FRAME_HEIGHT``
     - RW
     - 0x0400
     - [10:0] lines a frame (1,024), see below
   * - 0x08
     - ``FRAME_CYCLES_LO``
     - R
     - 0x0000
     - Bits [15:0] of the last completed frame's cycle count. A read also snapshots bits [31:16].
   * - 0x09
     - ``FRAME_CYCLES_HI``
     - R
     - 0x0000
     - Bits [31:16] of the cycle count, as snapshot by the last read of ``FRAME_CYCLES_LO``
   * - 0x0A
     - ``DROPPED_FRAMES``
     - R, WC
     - 0x0000
     - [15:0] discarded frames, saturating at 65,535
   * - 0x0B
     - ``FRAME_NUMBER``
     - R
     - 0x0000
     - [7:0] number of the last completed frame
   * - 0x0C
     - ``BALL_COUNT``
     - R
     - 0x0000
     - [15:0] records of the last completed frame, saturating at 65,535
   * - 0x0D
     - ``BIST_FAIL_MAP``
     - R
     - 0x0000
     - [10:0] one bit for each memory that failed in the last BIST run
   * - 0x0E
     - ``BIST_CYCLES``
     - R
     - 0x0000
     - [15:0] core cycles of the last BIST run, saturating at 65,535
   * - 0x0F
     - ``UNLABELED_RUNS``
     - R, WC
     - 0x0000
     - [15:0] runs given no label (see label shortage), saturating at 65,535

.. list-table:: CONTROL fields
   :header-rows: 1
   :widths: 8 16 76

   * - Bit
     - Name
     - Function
   * - 0
     - ``ENABLE``
     - 1 accepts frames. At 0 the pixel port discards every word and counts each frame start as dropped.
       Reset value 0.
   * - 1
     - ``SOFT_RESET``
     - Writing 1 starts a soft reset of 16 core cycles. Reads 0.
   * - 2
     - ``BIST_START``
     - Writing 1 requests a BIST run. Reads 0.

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 8 20 10 62

   * - Bit
     - Name
     - Kind
     - Set when
   * - 0
     - ``OVERFLOW``
     - sticky
     - The input FIFO overflowed
   * - 1
     - ``GEOMETRY_ERROR``
     - sticky
     - A short line, long line, early frame start or late frame start was seen
   * - 2
     - ``HIGH_BITS``
     - sticky
     - A word with ``pix_data[15:12]`` not zero arrived while the port accepted frames
   * - 3
     - ``LABEL_STALL``
     - sticky
     - The labeler waited for a free ball or void label, or dropped a merge
   * - 4
     - ``BIST_REFUSED``
     - sticky
     - A BIST start was refused
   * - 5
     - ``BIST_DONE``
     - sticky
     - A BIST run finished
   * - 6
     - ``BIST_FAIL``
     - sticky
     - A BIST run found a mismatch
   * - 7
     - ``FRAME_DONE``
     - sticky
     - A frame completed, which means that its last record entered the record queue or that it ended
       with no ball
   * - 8
     - ``RECORD_READY``
     - level
     - A record is queued or being sent
   * - 9
     - ``BIST_BUSY``
     - level
     - A BIST run is in progress
   * - 10
     - ``LABEL_SHORTAGE``
     - sticky
     - A run was given no label because every label of its kind was held by open objects

Sticky bits are cleared by writing 1 to them. Writing 0 has no effect, and writes to bits 8 and 9 are
ignored.

``FRAME_WIDTH`` and ``FRAME_HEIGHT`` hold values from 16 to 1,024. Only bits [10:0] of a write are used,
like any field. A field value below 16 is stored as 16 and one above 1,024 as 1,024, and a read returns
the stored value. For example, 0xF810 is stored as 16 and 0x07FF as 1,024. Widths and heights need not
be even.

``FRAME_CYCLES`` is the frame's processing time in core cycles. It counts from the cycle in which the core
reads the frame's first pixel from the input FIFO to the cycle in which the frame's last record enters the
record queue (or the frame ends, if it has no ball), less the cycles in which the core waited on an empty
FIFO before it had read the frame's last word. Waiting for a slow source is therefore not counted, while
waiting for the result receiver is. For a frame ended by an early frame start, the wait for that frame
start is not counted. The count saturates at 2\ :sup:`32` - 1. The core counts up to six
frames in flight at once, and a seventh, which only a receiver that holds ``res_ready`` low for long can
cause, reads 0xFFFFFFFF. ``FRAME_CYCLES``,
``FRAME_NUMBER``, ``BALL_COUNT`` and ``STATUS.FRAME_DONE`` change together, in the cycle in which the frame
completes. Frames complete in the order in which they started, and a frame still in the core at a
``SOFT_RESET`` never completes.

Interrupt
~~~~~~~~~

``irq`` is high while any sticky ``STATUS`` bit is set whose ``IRQ_MASK`` bit is also set. It is a
registered level that follows ``STATUS`` and ``IRQ_MASK`` one core cycle later and falls one core cycle
after the host clears the last such bit or its mask bit. ``RECORD_READY`` and ``BIST_BUSY`` cannot raise
it. ``irq`` is 0 while ``rst_n`` is low.

BIST
----

The memory BIST tests all 11 memories at once with March C- and leaves every word at zero. The host
requests a run by writing ``CONTROL.BIST_START``. The core accepts the request only when it holds no
frame, which means that every frame whose start it has read has completed (``FRAME_DONE``), no word waits in
the input FIFO, and no BIST run is busy. Records waiting in the record queue do not prevent a run and are
sent during it. A request made at any other time, or in the same write as ``SOFT_RESET``, or during a soft
reset, is refused. Nothing is started and ``STATUS.BIST_REFUSED`` is set. A frame that the source left incomplete
keeps BIST refused until a ``SOFT_RESET`` clears it, since a later frame start ends it but opens another
frame.

While a run is busy, ``STATUS.BIST_BUSY`` is 1, the pixel port discards every word and counts each frame
start as dropped, and the result port keeps sending queued records. The registers stay accessible.
``SOFT_RESET`` does not stop a run, and ``rst_n`` aborts it.

A run ends with ``BIST_BUSY`` falling and ``BIST_DONE`` set in the same cycle. ``BIST_CYCLES`` then holds
the number of core cycles from the cycle in which the request was accepted to the cycle in which
``BIST_DONE`` is set, which is at most 6,000. If any word of a memory read back wrong, ``BIST_FAIL`` is set
and that memory's bit is set in ``BIST_FAIL_MAP``. Both are final when ``BIST_DONE`` is set.
``BIST_FAIL_MAP`` is cleared when a run is accepted. A frame that starts after ``BIST_DONE`` is processed
normally, except that a start within one core cycle and three ``pix_clk`` periods of it may still be
discarded and counted.

.. list-table:: BIST_FAIL_MAP bits
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Memory
     - Use
   * - 0 to 2
     - ``u_ls0`` to ``u_ls2``
     - Line store, 512 x 64 each
   * - 3
     - ``u_lbl_line``
     - Previous-line labels, 512 x 32
   * - 4
     - ``u_eq_ball``
     - Ball equivalence table, 512 x 16
   * - 5
     - ``u_eq_void``
     - Void equivalence table, 512 x 16
   * - 6 to 9
     - ``u_acc0`` to ``u_acc3``
     - Ball records, 512 x 64 each
   * - 10
     - ``u_void_tab``
     - Void table, 512 x 32

Resets
------

The chip has two resets, the ``rst_n`` pin and the ``SOFT_RESET`` command, and ``spi_cs_n`` high also acts
as a reset of the SPI bit counter alone.

.. list-table:: What each reset clears
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` low
     - Everything in every clock domain, that is the registers (to their reset values), the pixel side, the
       measurement pipeline, the record queue, the ``res_clk`` divider, the SPI shifter and the BIST
       sequencer
     - The memory contents, which the core does not rely on after a reset
   * - ``SOFT_RESET``
     - The pixel side on both sides of the input FIFO, including the frame counter, and the whole
       measurement pipeline (threshold, labeler, accumulator, fitter). Records queued but not started
       are dropped.
     - The registers (configuration, status, counters), a record already started on the result port,
       the ``res_clk`` divider, the SPI interface and a BIST run
   * - ``spi_cs_n`` high
     - The SPI bit counter
     - Everything else, including a write taken at edge 32

``rst_n`` must be low for at least 4 core periods (33.3 ns). No clock needs to run while it is low,
because every flop is cleared asynchronously. The core leaves reset two ``clk`` edges after ``rst_n``
rises and the pixel side two ``pix_clk`` edges after it. The SPI interface leaves reset with the core, and
the host waits 8 core cycles before its first transfer. In test mode the synchronizers are bypassed and
``rst_n`` acts directly.

``SOFT_RESET`` lasts exactly 16 core cycles from the core cycle in which the write is applied. A write of
``SOFT_RESET`` during a soft reset starts the 16 cycles again. ``pix_clk`` need not run, and if it is
stopped the pixel side leaves reset at its second rising edge after it resumes.

After either reset the pixel side takes its first word at the third rising edge of ``pix_clk`` after the
reset ends, counted from the rise of ``rst_n``, from the end of ``SOFT_RESET``, or from the moment
``pix_clk`` resumes if it was stopped, whichever is last. A frame start at that third edge is numbered 0
and always dropped, whatever ``ENABLE`` holds, and it is counted in ``DROPPED_FRAMES`` when the next kept
frame start is read. From the fourth edge on, frame starts are kept or discarded by the usual rules, so
with ``ENABLE`` at 1 a frame start at the fourth edge is kept. When the reset ends within a setup time of
a ``pix_clk`` edge, that edge may or may not count as the first.

.. list-table:: Ports during and after a reset
   :header-rows: 1
   :widths: 16 28 28 28

   * - Port
     - ``rst_n`` low
     - During ``SOFT_RESET``
     - After it ends
   * - pixel input
     - Ignored
     - Ignored. Frame starts are neither numbered nor counted.
     - Words are discarded until a frame start is kept (``ENABLE`` is 0 after ``rst_n``). Frame numbers
       restart at 0. A frame start at the third ``pix_clk`` edge after the reset ends is dropped and
       counted in ``DROPPED_FRAMES``, and one at the fourth edge or later is handled normally.
   * - result output
     - ``res_clk``, ``res_valid`` and ``res_data`` are 0
     - ``res_clk`` runs. A started record finishes its 8 beats and other queued records are dropped.
     - Records of frames that start after the reset
   * - SPI
     - Transfers do nothing and ``spi_miso`` is 0
     - Normal
     - Normal, 8 core cycles after ``rst_n`` rises
   * - ``irq``
     - 0
     - Normal, and ``STATUS`` keeps its bits
     - Normal

Concurrent requests
-------------------

Where two requests meet on one register or resource, the outcome is as follows. Core cycles are the unit
of "the same cycle". The host cannot place an SPI write in a chosen core cycle, so a testbench must accept
either outcome wherever the order is stated as free.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - A write of 1 to a sticky ``STATUS`` bit and a new event for that bit in the same cycle
     - The bit stays set (the event wins), and ``irq`` stays high if the bit is masked in.
   * - A host read of ``STATUS`` and a hardware update
     - The read returns the value before or after the update, and the order is free. No event is lost.
   * - A write to ``DROPPED_FRAMES`` and a count of discarded frames in the same cycle
     - The count is applied after the clear, so the register then holds that count.
   * - A write to ``UNLABELED_RUNS`` and a count of runs without a label in the same cycle
     - The count is applied after the clear, so the register then holds that count.
   * - A read of ``UNLABELED_RUNS`` and a count in the same cycle
     - The read returns the value before or after the count, and the order is free.
   * - A read of ``FRAME_CYCLES_LO`` and the completion of a frame in the same cycle
     - The read and the snapshot both take the old count. A later ``FRAME_CYCLES_HI`` read returns the
       snapshot, so a LO then HI pair is always from one frame.
   * - Reads of ``FRAME_NUMBER``, ``BALL_COUNT`` or ``FRAME_CYCLES`` while a frame completes
     - Each read returns the old or the new value, and the order is free. The host should read them after
       ``FRAME_DONE`` and before the next frame completes.
   * - A write of ``BG_LEVEL``, ``OFFSET``, ``FRAME_WIDTH`` or ``FRAME_HEIGHT`` while a frame is being
       processed
     - The frame keeps the values it took at its start, and the new value applies from the next frame start.
       A write that is applied as the core reads a frame start may apply to either frame, and the order
       is free.
   * - A write of ``ENABLE`` while a frame start arrives
     - The frame start is kept or discarded (and counted), and the order is free.
   * - ``BIST_START`` while a frame is open, a word waits in the input FIFO, the accumulator holds a run,
       a merge, a close or a closed ball, or the fitter is busy
     - Refused with ``BIST_REFUSED``. The frame and its records are not disturbed.
   * - ``BIST_START`` while a frame start arrives at the pins
     - Either the start is refused (the frame is processed) or the run is accepted (the frame is
       discarded and counted in ``DROPPED_FRAMES``), and the order is free. A frame is never opened during a
       run.
   * - ``BIST_START`` during a BIST run, during a soft reset, or in one write with ``SOFT_RESET``
     - Refused with ``BIST_REFUSED``. A running BIST continues.
   * - ``SOFT_RESET`` while a record is on the result port
     - A record whose beat 0 has been presented (``res_valid`` high) finishes all 8 beats, however long
       ``res_ready`` stays low. Queued records not started are dropped, and so are balls and frames in the
       pipeline. ``FRAME_DONE`` is not set for them.
   * - ``SOFT_RESET`` while a pixel word crosses into the core
     - The word is lost with the rest of its frame, and no stale word is ever read after the reset.
   * - A frame start while the input side discards after an overflow
     - The frame start ends the discarding if the FIFO has a free entry. It is written, and the damaged
       frame ends when the core reads it. With no free entry it is dropped, discarding continues, and the
       next kept frame start carries the count.
   * - A frame start while the core is still finishing the previous frame (its last balls closing, the
       fitter busy)
     - Normal operation. The new frame starts at once, and its records follow every record of the previous
       frame.
   * - ``spi_cs_n`` rising at the falling edge of ``spi_sclk`` after edge 32 of a write
     - The write completes.
   * - Two consecutive writes
     - Both apply in order. The second is taken at least 32 ``spi_sclk`` periods after the first.

Test mode
---------

With ``test_mode`` at 1 the pixel and SPI domains run on ``clk``, the reset synchronizers are bypassed,
and ``res_data[7:0]`` carry the ends of the eight scan chains. Chain *i* enters on ``pix_data[i]`` and
leaves on ``res_data[i]``, for *i* from 0 to 7. With ``scan_en`` at 1 the chains shift on each rising edge
of ``clk`` at up to 25 MHz. The scan shift sequence and the chain lengths are part of the hand-off data.
