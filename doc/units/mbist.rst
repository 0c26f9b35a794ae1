Memory BIST
===========

``mbist`` tests all 11 SRAM macros at once with March C- through their own BIST ports, so nothing of it
sits on the functional memory paths. It consists of a small start and end block on the core clock, one
clock gate, a sequencer and one collar per macro behind the gate. The sequencer decodes one command per
cycle, every collar registers that command at its macro and checks the macro's reads, and each collar
keeps one fail flag. A run takes 5,128 core cycles from the start pulse to the done pulse.

Start and end
-------------

A ``start`` pulse is accepted when ``units_idle`` is high and no run is busy. Otherwise ``refused_pulse``
is high in the next cycle and nothing else happens, which covers a start during a run. An accepted start
sets ``busy``, which is the enable of the clock gate. ``busy`` is cleared at the edge that sees the
sequencer's last state. That edge is still a gated edge, so the sequencer returns to idle before the gate
closes. The same edge loads one-cycle pulses on ``done_pulse``, ``rebuild``, and on ``fail_pulse`` if any
fail flag is set. These pulses and ``busy`` come from flops on the ungated clock, so they are clean while
the gate is closed. The fail flags and ``cycles`` are gated flops that hold their values between runs.

The clock gate is one ``clock_gate`` wrapper with ``scan_en`` as its test enable. ``busy`` is a flop, as
the gate's enable must be.

Sequence
--------

March C- runs six elements over the 512 words, one operation a cycle. An element moves to the next word
after its last operation, and the next element starts in the following cycle at address 0 (up) or 511
(down), with no idle cycle between elements.

.. list-table:: March C- elements
   :header-rows: 1
   :widths: 12 14 20 54

   * - Element
     - Order
     - Operations
     - Written value, or expected value of a read
   * - 0
     - up
     - w
     - 0
   * - 1
     - up
     - r, w
     - 0, 1
   * - 2
     - up
     - r, w
     - 1, 0
   * - 3
     - down
     - r, w
     - 0, 1
   * - 4
     - down
     - r, w
     - 1, 0
   * - 5
     - down
     - r
     - 0

Around the operations the sequencer steps through states that keep the macros' enable rule. The table
gives what every macro's BIST port carries, in cycles counted from the cycle of the accepted ``start``
pulse (cycle 0). It was measured in the unit bench.

.. list-table:: Run timeline at the macro pins
   :header-rows: 1
   :widths: 16 16 10 10 48

   * - Cycles
     - Sequencer state
     - hold
     - enable
     - Notes
   * - 1
     - idle
     - 0
     - 0
     - ``busy`` is high and the gate opens. The fail flags are cleared at the end of this cycle.
   * - 2
     - enter
     - 0
     - 0
     - The collars register the first command.
   * - 3
     - arm
     - 1
     - 0
     - Functional ``A_MEN`` and ``A_BIST_MEN`` are low in the cycle before ``A_BIST_EN`` rises.
   * - 4
     - run
     - 1
     - 1
     - No operation in the cycle after ``A_BIST_EN`` rises
   * - 5 to 5,124
     - run, disarm
     - 1
     - 1
     - 5,120 operations
   * - 5,125
     - leave
     - 1
     - 1
     - No operation in the cycle before ``A_BIST_EN`` falls
   * - 5,126
     - drain
     - 1
     - 0
     - No operation in the cycle after. The last read is compared at the end of this cycle.
   * - 5,127
     - finish
     - 0
     - 0
     - Functional access is free again.
   * - 5,128
     - idle
     - 0
     - 0
     - ``done_pulse``, ``rebuild``, and ``fail_pulse`` on a mismatch. ``busy`` is low and the gate closed.

``cycles`` counts the same way and reads 5,128 after every run, against the specification's limit of
6,000. ``hold`` covers every cycle in which ``enable`` is high and one cycle on each side, and the SRAM
wrappers block functional access while it is high. ``A_MEN`` therefore stays low from cycle 3 to cycle
5,126, and ``units_idle`` keeps the functional side quiet in cycles 1 and 2.

Collars
-------

Each collar registers the sequencer's hold, enable, memory enable, write enable, read enable, address and
pattern bit, and drives its macro's ``bist_port_t`` from those flops. The write data is the pattern bit on
every bit of the macro's width, and the bit mask is all ones on write cycles, taken from a registered
copy of the write enable so that no pin needs a tie cell. Bits above the macro's width are driven 0.

A read issued in cycle *t* reaches the wrapper's read register at the end of cycle *t* + 1. The collar
therefore delays a compare flag and the expected value by two cycles and compares at the end of cycle
*t* + 2. It first reduces the word (an AND of all bits for an expected 1, an OR for an expected 0) and only
then selects with the expected value, so the expected bit drives one gate instead of one gate per data
bit. A mismatch sets the collar's fail flag. The flags form ``fail_map`` in the order ``u_ls0``, ``u_ls1``,
``u_ls2``, ``u_lbl_line``, ``u_eq_ball``, ``u_eq_void``, ``u_acc0`` to ``u_acc3``, ``u_void_tab`` (bit 0
first).

While the BIST port is enabled, the wrapper's read register loads in every cycle, and it has no reset. A
``SOFT_RESET`` during a run clears the units that hold the wrappers but cannot change what the collars
compare.

The command registers of the 11 collars are identical, and Yosys merges them into one set when it
synthesizes ``mbist``, which leaves 71 flops. Each port net then runs from one flop to all 11 macros, a
one-cycle path that the placer buffers. The compare logic and the fail flags stay separate for each macro.

Ports
-----

.. list-table:: ``mbist`` ports
   :header-rows: 1
   :widths: 30 8 12 50

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and ``rst_core_n``
   * - ``scan_en``
     - in
     - 1
     - Test enable of the clock gate
   * - ``start``
     - in
     - 1
     - ``bist_start`` pulse from ``regs``
   * - ``units_idle``
     - in
     - 1
     - High when a run may start
   * - ``bist_ls0`` to ``bist_ls2``, ``bist_lbl_line``, ``bist_eq_ball``, ``bist_eq_void``, ``bist_acc0`` to
       ``bist_acc3``, ``bist_void_tab``
     - out
     - ``bist_port_t``
     - BIST port of each macro's wrapper
   * - ``ls0_read_data`` to ``void_tab_read_data``, named as the ports above
     - in
     - 64, 32 or 16
     - Each wrapper's registered read data
   * - ``busy``
     - out
     - 1
     - A run is in progress
   * - ``done_pulse``, ``fail_pulse``, ``refused_pulse``, ``rebuild``
     - out
     - 1
     - One-cycle pulses
   * - ``fail_map``
     - out
     - 11
     - One fail flag per macro, cleared when a run starts
   * - ``cycles``
     - out
     - 16
     - Length of the last run

Verification
------------

``make unit-mbist`` runs ``tests/unit/mbist_tb.sv`` on Verilator with the 11 SRAM wrappers around the
kit's behavioural SRAM models. The bench fills every memory with random words, runs BIST while it keeps
trying functional writes to ``u_lbl_line`` whenever ``hold`` is high, and then reads every word of every
memory back as zero. It compares the sequence at ``u_ls0``'s port with a March C- reference built in the
bench, operation by operation, and checks that the other ten ports carry the same commands. A monitor at
every macro checks, in every cycle, that ``hold`` is high and both memory enables are low in the cycles
before and after each change of ``enable``, and that ``hold`` is high whenever ``enable`` is. Faults are
injected by forcing a read-data bit of a wrapper: stuck at 1 in ``u_acc2`` bit 37, stuck at 0 in
``u_ls0`` bit 0 together with stuck at 1 in ``u_void_tab`` bit 31, and stuck at 0 in ``u_eq_void`` bit
15, each of which must set exactly its macros' bits in ``fail_map`` and one ``fail_pulse``. A clean run
afterwards must clear the map. A start with ``units_idle`` low and a second start during a run must both be
refused with no effect on the run. Every run checks that ``cycles`` equals the measured distance from the
start pulse to the done pulse and is at most 6,000.

The last run gave 197 passed and 0 failed, with 5,128 cycles in every run. ``make unit-mbist-bad`` reruns
the bench with five bad inputs (``units_idle`` low for the first run, a functional write after the run,
no forced fault, ``hold`` forced low in the cycle after ``enable`` falls at ``u_acc0``, and a forced
address at ``u_ls0``), and each one fails.

Size
----

Synthesis with Yosys (``read_slang``, mapped to the slow-corner library) gives 655 cells with 71 flops and
one clock gate cell. A timing check of the mapped netlist without wires gives 4.7 ns of setup slack at
8.333 ns between flops. The port nets that fan out to all 11 macros (up to 545 pins) are not buffered in
that check and are left to the placer.
