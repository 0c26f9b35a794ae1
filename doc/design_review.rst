Chenille-BVM design review
==========================

Before design work the plan was checked by working concrete cases through it, step by step, and
recomputing its budgets. Each row below is a case in which the plan as first written failed, with the fix
that the specification now carries and what covers it. Bench runs are runs of ``tb/chenille_tb.sv``
selected with ``+test=``, and sign-off items are checks of ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An SPI write is lost when ``spi_cs_n`` rises at the SCLK fall after the last bit and clears the
       shifter before the core has taken the word, so a register such as ``BG_LEVEL`` is silently written
       as zero.
     - serious
     - ``spi_cs_n`` clears only the bit counter. Address and data go to a holding register with a request
       toggle, reset only by the chip reset, and the core takes them on the synchronized toggle. The
       shifter is held while the core is in reset, and the host waits 8 core cycles after ``rst_n`` rises.
     - ``+test=spi``: ``spi_cs_n`` rising at that SCLK fall, in every phase of ``clk``, then read back.
       ``+test=resets``: a write in the first cycle after each reset ends.
   * - 2
     - With an unsigned offset the class rule makes every ball centre a nested void: a ball of radius 20
       with a 29-pixel void reports 721 void pixels.
     - serious
     - Slices have dark solder. A pixel is void if *N* (*p* + ``OFFSET``) > *S*, with ``OFFSET`` signed
       and normally negative.
     - ``+test=classes``: the worked ball (solder 800, void 1,400, board 3,000, ``OFFSET`` -100) gives the
       true void area, against the model.
   * - 3
     - ``SOFT_RESET`` during a record stops the port after some beats, so a receiver that counts beats is
       misaligned for every later record. A divider reset can also leave an 8.3 ns ``res_clk`` pulse.
     - serious
     - ``result_out``, the ``res_clk`` divider, ``regs``, ``spi_slave`` and ``mbist`` are outside
       ``SOFT_RESET``. A started record finishes its 8 beats and unstarted queued records are dropped.
     - ``+test=resets``: ``SOFT_RESET`` at each beat position, receiver alignment checked after it, and the
       bench assertion that result outputs change only in the launch cycle.
   * - 4
     - ``SOFT_RESET`` does not reach the pixel side of the input FIFO: the read pointer jumps back while
       the write side keeps writing, and stale words, a frame start among them, are read again.
     - serious
     - ``SOFT_RESET`` is combined with ``rst_n`` ahead of the ``clk`` and ``pix_clk`` synchronizers and
       held 16 core cycles. The pixel side then drops words until the next frame start.
     - ``+test=resets``: soft reset at its minimum length in each cycle of a FIFO transfer, then a clean
       frame, and the four-state reset simulation.
   * - 5
     - The core never learns where a frame ends, so after a single frame the balls on its last rows never
       close and ``FRAME_CYCLES`` never stops. A short line between full lines leaves stale line-store
       columns.
     - serious
     - ``FRAME_WIDTH`` and ``FRAME_HEIGHT`` registers (16 to 1,024). The core closes each frame itself,
       and short, long, early and late lines and frames are geometry errors with invalid records from a
       defined row on. Missing columns of a short line read as background through a stored line length.
     - ``+test=geometry``: one frame with nothing after it, a 16 x 16 frame, a short line, a long line, an
       early and a late frame start.
   * - 6
     - An overflow drops a frame-start word, so the core continues one frame with a later frame's pixels
       and two slices are lost behind one status bit.
     - serious
     - One FIFO entry is kept for a frame start. After an overflow the input side discards until the next
       frame start, where the core ends the damaged frame with invalid records. Every record carries an
       8-bit frame number, and ``DROPPED_FRAMES`` counts discarded frames (see also 17).
     - ``+test=errors``: ``res_ready`` held low across two frame starts, then frame numbers, flags and
       ``DROPPED_FRAMES`` checked.
   * - 7
     - BIST started in mid-frame raises ``A_BIST_EN`` while the line store is in use, loses functional
       writes for 5,120 cycles, and leaves the label pool at zero, so later balls share label 0.
     - serious
     - BIST starts only with the core idle and is otherwise refused. During a run the pixel port discards
       and counts frames. ``A_MEN`` and ``A_BIST_MEN`` are low the cycle before and after each
       ``A_BIST_EN`` change. The label pools are rebuilt after a run. ``A_CLK`` and ``A_BIST_CLK`` share
       one net.
     - ``+test=bist``: a start during a frame (refused), a run then a frame (exact records), a frame start
       during a run (dropped and counted), and the bench assertion of the enable rule at every memory.
   * - 8
     - ``u_lbl_line`` has 16 bits a column, too few for a ball label and a void label, and a twelfth memory
       is not allowed.
     - serious
     - A word holds one column pair, and the non-background pixels of a pair always belong to one ball and
       its void pixels to one void. One ball label and one void label, each with a provisional bit, and
       two classes fit in 24 bits, so the word gives the ball label of every upper pixel, void pixels
       included.
     - ``+test=labels``: a ball whose only link between two parts runs through void pixels of the previous
       row.
   * - 9
     - On the densest slice (8-pixel balls on a 12-pixel pitch, 7,056 balls) a fitter at 250 cycles a
       ball needs 1.76 M cycles, and the backlog of closed balls uses up the 512 labels.
     - serious
     - The design conditions are stated. The fitter takes at most 128 cycles a ball (114 in the RTL).
       Open balls plus unfitted closed balls below 512 is a design condition, met with 168 at most on that
       slice.
     - ``+test=workload``: ``FIGURE cycles`` from ``FRAME_CYCLES`` at most 1,100,000, with ``OVERFLOW``
       and ``LABEL_STALL`` clear.
   * - 10
     - The label latency cannot be met where the plan measured it: a 40-pixel run reaches the run queue
       about 68 cycles after the 4-line point.
     - serious
     - The latency runs from the pins to the beat carrying the pixel entering the accumulator's run-sum
       stage. The stage count is 8 (look-ahead and input FIFO) + 6 (threshold) + 3 (labeler) = 17 core
       cycles after the 4 lines, against 20.
     - ``make unit-latency``, every pixel of a full-rate 1,024 x 1,024 frame from the pins to the run-sum
       stage. The RTL misses the bound (specification, Pipeline latency). ``+test=geometry`` checks the
       record delay of a one-pixel probe ball against its own bound of 4 lines plus 200 core cycles.
   * - 11
     - The 256-bit ball record cannot be laid out without a field straddling two memories, and adding two
       records on a merge reports a largest void of 250 pixels from voids of 150 and 100.
     - minor
     - Fixed field map per memory with 4 flag and link bits in each. A merge adds sums, areas and void
       totals, keeps the larger largest void and ORs the flags.
     - ``+test=labels``: two balls bridged below their closed voids, largest-void ratio against the model.
   * - 12
     - Hold binds on the memory inputs at the slow corner (about 1 ns), so a short path into ``A_DIN``
       fails by 0.5 ns and about 1,000 pins need delay cells that the cell budget did not hold.
     - minor
     - Hold is repaired with the slow and fast libraries loaded, and 1,000 delay cells are reserved in
       the cell and area budget.
     - Sign-off hold slack at the slow and fast corners in every mode.
   * - 13
     - The window mean counts bright board pixels: a 2 x 2 void of 1,100 in an 8 x 8 ball gives
       *S* = 103,400 against 81 x 1,000, so it is solder, while an offset large enough to find it turns the
       interior of a larger ball into void.
     - serious
     - The mean is taken over the window's pixels below ``BG_LEVEL`` only: void if
       count x (*p* + ``OFFSET``) > sum.
     - ``+test=classes``: the 8 x 8 ball with its 2 x 2 void and a large solid ball at one ``OFFSET``,
       against the model.
   * - 14
     - After one aborted frame the core pads the short line at one column a cycle while the next frame
       arrives faster than it can be stored, so that frame overflows, and so does every later one.
     - serious
     - An early frame start never pads. It restarts the threshold at row 0, column 0 at once, and the
       labeler ends the old frame before the new frame's first classified row. Missing columns of a short
       line read as background through the stored line length, and the short line costs W - L cycles
       without input more than a full line, once, to classify the row four lines up over the whole width.
     - ``+test=geometry``: an early frame start in mid-line followed by back-to-back frames, which are
       measured exactly. ``+test=errors``: an overflow in mid-line, and the next frame measured exactly.
   * - 15
     - A merged-away ball label is reused while a void still names it as parent, so the void's area goes
       to the new ball. Holding merged labels until their ball closes exhausts the pool and hangs
       the chip.
     - serious
     - The resolved parent is written with every void run. A merged-away label is released with a
       ``BALL_RELEASE`` or ``VOID_RELEASE`` command sent after every run and close of the following row,
       so it is free only once they have passed the accumulator. Closed balls give their labels back once
       fitted, so a label wait ends as long as closed balls hold labels (see 18 for the case where they do
       not).
     - ``+test=labels``: a void in an arm that merges away, then a new ball taking that label, and a mesh
       with four merges a row over 200 rows. ``+test=errors``: a slice whose closed balls use up the
       labels faster than the result port drains them, with no hang and the next frame exact.
   * - 16
     - BIST is accepted after a frame's last row while closed balls still wait for the fitter in the
       accumulator memories, and March C- erases them without a trace.
     - serious
     - A start is accepted only with no frame open, the input FIFO empty and the accumulator (run queue,
       closed list) and the fitter idle, and is refused otherwise with ``BIST_REFUSED``.
     - ``+test=bist``: a start just after a frame's end with ``res_ready`` low and closed balls waiting is
       refused, and every record of the frame arrives.
   * - 17
     - With ``res_ready`` held low over several frames, a frame start finds even the kept FIFO entry full
       and is lost, so every later record carries the wrong frame number and the dropped count is short.
     - serious
     - Frame starts are numbered in the ``pix_clk`` domain, discarded ones included. The number travels
       with the frame-start word, and the gap to the previous kept frame is added to ``DROPPED_FRAMES``.
     - ``+test=errors``: ``res_ready`` low for more than two frames, then every frame number and
       ``DROPPED_FRAMES`` checked.
   * - 18
     - Every one of the 512 labels of one kind is held by objects still open in the current frame (open
       balls or voids, provisional aliases, merged labels waiting for their row to end), which needs runs
       or gaps narrower than the design conditions allow. The labeler waits for a label that only further
       pixels of the frame could free, takes no further pixel, and the chip stops measuring until
       ``SOFT_RESET`` or ``rst_n``.
     - serious
     - The labeler waits only while a label of the kind is on its way back. With all 512 held, the run
       gets no label, is treated as background, and is counted in ``UNLABELED_RUNS``, with
       ``STATUS.LABEL_SHORTAGE`` set and every later close of the frame invalid. The column goes on, so
       the core keeps one pixel a cycle (interface, label shortage).
     - ``+test=shortage``: the ``shortage`` and ``voidshortage`` cases, 524 labels asked for at the full
       pixel rate, 12 runs without a label, then a frame checked record for record. ``make unit-labeler``:
       shortage rows taken one column a cycle.

Label shortage change
---------------------

The label shortage behaviour of case 18 was reviewed in the same way on the interface text, before the
RTL was merged. The reviewer had only the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18.1
     - A frame that ends with about 500 balls open frees one ball label every 114 cycles. A frame that
       follows at once needs labels 8 lines later, finds about 86, waits, and overflows, so "the next frame
       is measured exactly" was not true as written.
     - moderate
     - The promise is for a frame whose first pixel reaches the pins after the shortage frame's
       ``FRAME_DONE``, when every label of that frame is back. A frame closer behind may wait with
       ``LABEL_STALL``, as after any frame that ends with hundreds of balls open.
     - ``+test=shortage``: the frame after each shortage frame, measured exactly with no ``LABEL_STALL``.
   * - 18.2
     - Whether a run waits or gets no label depended on commands still queued in the labeler (a release
       decided but not yet sent), so the outcome followed RTL timing, and no model could predict it.
     - moderate
     - A label counts as held until the column in which the labeler decides to give it back. The
       reference model replays both pools and the merge table and marks the two timing cases it cannot
       decide (an early alias return, a merge meeting the previous row's releases) as uncertain.
     - ``make unit-labeler``: 39 runs without a label in every timing. ``model/test_model.py``: labels on
       their way back, uncertain outcomes.
   * - 18.3
     - An unlabeled run that touches the only upper run of a ball kept that ball open with no run below
       it, so the ball never closed and its label never came back. Unlabeled ``PIXEL`` beats marked as ball
       pixels would shift the accumulator's run pairing for every later record.
     - serious
     - A run without a label is background: it touches, merges and keeps open nothing, sends no run
       command, and its ``PIXEL`` beats carry no ball or void pixel. A void run inside it gets no label
       either.
     - ``+test=shortage``: the ``voidshortage`` case. ``model/test_model.py``: void runs inside unlabeled
       balls.
   * - 18.4
     - Values that verification needs were missing: a clear and a count in one cycle, two counts in one
       column, ``BALL_COUNT`` of the frame, whether ``LABEL_STALL`` is set, and the meaning of record bit
       119.
     - minor
     - Given in the interface: the count applies after the clear, the count can rise by two, only the
       frame number and flag are specified, a shortage does not set ``LABEL_STALL``, and bit 119 names
       dropped merges and shortages.
     - ``+test=shortage``: ``UNLABELED_RUNS`` read, cleared by a write, ``STATUS`` bits and ``irq``.
       ``make unit-host``.

Test clock branches and capture timing
--------------------------------------

The clock mux branches of the floorplan's clock section and the capture timing of the scan chapter were
reviewed on the specification and the shift constraints, with the same rules.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19.1
     - The tester's inputs have a 0 ns minimum delay at the ``clk`` pin, so ``pix_valid`` must still be
       delayed by its flop's clock latency past the pad, about 2.1 ns at the slow corner, and the same
       delay cells sit on the SPI and pixel paths in operation.
     - moderate
     - The branch lowers the pixel registers' latency in test, which cuts the delay that hold repair must
       add. The 0 ns minimum is the specification's tester budget and stays. Inputs that the tester holds
       at 0 are held at 0 in ``shift.sdc`` (run 12 showed 1.2 ns of setup lost on ``spi_mosi`` otherwise),
       and each chain's first flop is split off its scan input before the shift hold repair, so only the
       pixel capture flop's own need lands on the functional path.
     - Sign-off ``slack`` in shift, func and bist, every corner.
   * - 19.2
     - ``spi_cs_n`` is held at 0 by the tester but was timed as a switching input, which gave a removal
       check on the SPI bit counter's reset and hold buffers on a reset path with a 4 ns recovery window.
     - moderate
     - ``shift.sdc`` holds every input that the tester holds at 0 at 0, ``spi_cs_n``, ``pix_clk`` and
       ``spi_sclk`` among them.
     - Sign-off ``sdc`` and ``slack`` in shift.
   * - 19.3
     - The interface said ``test_mode`` is timed in scan shift, while the constraints hold it at 1.
     - minor
     - The interface row now says so.
     - Reading.
   * - 19.4
     - The scan chapter listed the result divider, the result port registers and the lockup latches among
       the paths that capture turns into one clock. They are on ``clk`` in every mode or on scan paths only.
     - minor
     - The list now names the pixel FIFO's pointers and words and the SPI holding registers, and the ports
       that change reference clock.
     - Reading.
   * - 19.5
     - The figure given for the change put a latency (2.71 ns) beside a skew limit.
     - minor
     - Measured in run 12: in shift at the slow corner 2.828 ns of insertion and 0.784 ns of skew, the same as
       the functional tree, against 2.712 ns and 0.843 ns in run 8.
     - ``make check-clock-tree`` on run 12.
   * - 19.6
     - With the tester's 0 ns minimum counted from the ``clk`` pin, each scan input still needed about 2 ns
       of delay against the insertion of ``clk``. On ``pix_data[1]`` four such cells sat on the pixel
       capture path and took it 0.374 ns past its functional setup at the slow corner (run 13).
     - serious
     - The 0 ns minimum stays at the pin, where sign-off counts budgets at pads (run 14 counted it from the
       mean arrival of ``clk`` and failed sign-off's ``sdc`` check). The cells came from two hold repairs
       that each overshoot, and left 0.98 ns of shift hold slack at the fast corner. The post-route ECO
       removes delay cells from functional setup misses while every mode and corner keeps 0.15 ns of hold.
     - Sign-off ``slack`` in shift, func and bist, every corner, run 15.

Register-bank clock gates
-------------------------

The power plan of release 1.2 (which register banks get a clock gate, their enables, test behaviour, enable
timing and the tree below the gates) was reviewed before the RTL was written, by working each bank's load
conditions and the tree's latencies through the RTL and the clock-tree script. The reviewer had the
requirements, the specification and the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20.1
     - The closed-run terms FIFO's head entry feeds the adders of the accumulator's read-modify-write loop.
       Behind a gate its clock would share about 1.1 ns less path with the SRAM clock, and 5% OCV and the
       SRAM's 1 ns input hold would land inside the loop.
     - serious
     - The head entry stays on the free clock. Only the three entries behind it are gated.
     - Sign-off ``slack`` at slow and fast, paths from ``u_terms`` to the accumulator SRAM pins. The
       equivalence proof of ``accum_shift_fifo``.
   * - 20.2
     - Moving a gate's clock pin up its branch to an upper tree net would take that net off the upper
       layers (it would then clock a gate), slowing every other sink below it past the skew and insertion
       limits.
     - serious
     - Every new gate takes the free clock and hangs on an early branch of the trunk. The four unit gates
       have one branch and the 17 bank gates the other. Its own tree is built below it, and the tree
       script's balance pads its clock input while its registers are early and raises the free tree when
       that is early. No gate is placed on an upper tree net.
     - ``make check-clock-tree`` in func, bist and shift at every corner (run 30: 0.410 ns at the slow
       corner in func and bist, 0.458 ns in shift).
   * - 20.3
     - The tree script builds trees only for the nets it lists. A gate under a unit gate would get none,
       and the fanout split would hang about 1.1 pF of buffers on a 0.3 pF output.
     - moderate
     - No gate is cascaded: a bank under a unit gate takes the free clock with the unit's clock-enable
       register ANDed into its enable. The tree script stops if any gate drives more than 8 pins after
       the tree.
     - The clock-tree stage's own check. Sign-off ``electrical``.
   * - 20.4
     - The balance aims at the median of each gate's registers while the skew check takes maximum minus
       minimum, and in scan shift the pixel mux's padding would align to gated FIFO words.
     - moderate
     - The pixel input FIFO stays ungated in this release. Small gated trees have a narrow spread, and skew
       is measured with every gate in place.
     - ``make check-clock-tree`` in every mode and corner. Run 26, with all 21 gates on one branch,
       measured 0.790 ns at the slow corner. With the unit gates on a branch of their own and the free tree
       raised, run 28 measured 0.497 ns and run 30, the release run, 0.410 ns (``runs/clock-tree.rst``).
   * - 20.5
     - Dropping the D-side hold bank by bank would overwrite all four result entries on a push, or reload
       the fitter's void ratio with the centroid quotient.
     - moderate
     - Every select that the gate enable does not imply (word, slot, state, address) stays on the D side.
       Only the bank-wide term that equals the gate enable is dropped.
     - The equivalence proofs of every changed module against release 1.1 (``make formal``).
   * - 20.6
     - Gated run-queue words and frame counters launch into the SRAM address and enable pins, and gated
       bundle words capture the end of the labeler's decision.
     - moderate
     - The free tree and every gate's registers are balanced to the latest group's median, so these paths
       keep their clocks.
     - Sign-off ``slack`` at slow and fast, compared with release 1.1 in the power record.
   * - 20.7
     - The merge tables' gate enable would load ``merge_held_valid``, a net of the left-neighbour loop.
     - minor
     - The gate takes a copy register of it.
     - Sign-off ``slack`` on the labeler's decision paths.
   * - 20.8
     - ``sg13g2_buf_4`` leaves slow the clock edge at every register by about 25 ps of clock-to-Q.
     - minor
     - Measured on a trial build before the RTL change.
     - The power record's trial build.
   * - 20.9
     - The pixel FIFO words are timed with ``-ignore_clock_latency``, so a gate's latency there would be
       invisible to timing.
     - minor
     - The pixel FIFO stays ungated (20.4).
     - Reading.
   * - 20.10
     - The estimate counted 5.19 uW for every idle flop, above the 43.8 mW of all flops, and treated
       banks under a unit gate and per-word gates as idle.
     - minor
     - The record gives the measured figure of each trial, and the estimate bank by bank.
     - Sign-off ``power`` on the workload.
   * - 20.11
     - A proof with the default solver may pass on a 65-bit sum, a proof never seen to fail shows little,
       and no bench exercised a clear in the cycle a gated bank loads.
     - minor
     - Sums run on smtbmc with z3. ``make formal-cases`` runs a wrongly gated FIFO that must fail. Unit
       benches gain a clear, a flush and a soft reset in the loading cycle.
     - ``make formal``, ``make formal-cases``, the unit benches.
   * - 20.12
     - Where a D-side hold stays, forcing the gate enable high changes no output, so such a mutant
       survives every bench.
     - minor
     - Sign-off's mutant analysis proves such a mutant changes no output and replaces it.
     - Sign-off ``mutants``.
   * - 20.13
     - The specification named four gates with register enables, and the scan chapter counted seven clock
       branches.
     - minor
     - The specification's power section lists every gate and its enable. The scan chapter and the
       floorplan follow.
     - Reading.
   * - 20.14
     - Every gate adds a clock branch, and each branch change in a chain adds a lockup latch that toggles
       on every cycle.
     - minor
     - Counted in the chain report (603 lockup latches in runs 28 and 30, against 284) and in the power figure.
       ``doc/scan.rst`` gives them by the branches they join.
     - ``make check-scan-balance``. Sign-off ``power``.
   * - 20.15
     - Whether the change is an engineering change order on the frozen database or a new release from RTL.
     - minor
     - A new release from RTL. Release 1.1 stays buildable from its commit.
     - ``make signoff`` from a clean checkout.
