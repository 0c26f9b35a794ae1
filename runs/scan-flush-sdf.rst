Delay-annotated scan flush on run 15
====================================

The hand-off asks for the scan flush on the final netlist and, where Icarus can take the signed-off delays,
also with them. On run 13 that attempt was given up: Icarus found none of the flat netlist's escaped names,
stopped reading the SDF at the first ``COND`` written with a single ``&`` and at the SRAMs' bus-bit
``IOPATH`` entries, and spent over an hour looking up instances one by one in a scope of 81,100. A run with
the cell delays cut off at the first SRAM lost 94 to 146 flops on every chain.

``make scan-flush-sdf`` now writes simulation copies of the netlist and SDF that Icarus reads whole
(``doc/scan.rst`` lists each change and its reason). The cells go into groups of 256 with plain names, which
brings the annotation from over an hour down to a minute. ``COND`` entries, timing checks and the zero
entries at chip ports and bond pads are left out by rules that the script checks, and the SRAM bus delays go
in as one ``IOPATH`` per bus. One more fault showed up on the way. Where a net reaches an SRAM bus port
through a concatenation, Icarus found no interconnect path for one other load of the same net::

    SDF ERROR: sim.sdf:543357: Could not find intermodpath!

This happened 211 times, plus 20 for the zero entries from the pads to their bond pads. Each SRAM now sits in
a wrapper with single-bit ports, and the errors are gone. The first runs of the target then failed on 20
run-time messages that Icarus gives the SRAMs' read data bus the delay of its lowest bit
(``sorry: multi-bit module path delays are currently not fully supported``). The script accepts that
message only while no bus modpath lies on a clock or scan data path, which its arc trace shows.

Both corners were run side by side under ``/usr/bin/time -v`` on run 15's layout, read from its build
folder (final database SHA-256 92347575..., sign-off's ``slow_1p08V_125C`` and ``fast_1p32V_m40C``
parasitics)::

    make scan-flush-sdf SCAN_FLUSH_SDF_CORNER=slow SCAN_FLUSH_SDF_DB=<run 15>/flow/final/chenille_chip.odb \
      SCAN_FLUSH_SDF_SIGNOFF=<run 15>/signoff/chenille

    annotation: 58 s, 188458 INTERCONNECT entries read, 188458 interconnect paths annotated
    8 passed, 0 failed
    scan_flush_sdf: slow corner (-Tmax), SDF 77020 cells, 241359 IOPATH (82501 COND), 188554 INTERCONNECT;
      annotated 158325 IOPATH and 188458 INTERCONNECT; times sdf 17 s, rewrite 20 s, build 14 s, annotate 58 s,
      shift 241 s
    scan_flush_sdf: PASS, 8 chains as scan_sequence.txt gives them, slow corner

The fast corner printed the same counts with ``-Tmin`` and passed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * -
     - Run 13, slow corner
     - Run 15, slow and fast corners
   * - SDF read by Icarus
     - up to the first ``COND`` with ``&``, then up to the first SRAM
     - every entry, or left out by a listed rule
   * - ``INTERCONNECT`` annotated
     - none usable (not finished after 52 minutes)
     - 188,458 of 188,458 in the copy (96 zero entries at ports and bond pads left out)
   * - Annotation time
     - over 64 minutes
     - 58 s at each corner
   * - Whole run
     - stopped at the 40-minute limit
     - 6 min 6 s (slow) and 5 min 53 s (fast), one core each, 2.4 GB peak
   * - Chains
     - 94 to 146 flops short with cell delays only
     - 8 of 8 pass at each corner, 3,834 or 3,835 bits compared a chain

The check was seen to fail. ``make scan-flush-sdf-cases`` fails a malformed ``IOPATH`` on ``SDF ERROR``, a
6 ns clock wire on a small chip on chain 3, a missing SDF before the build and a run with a 0 s time limit,
and passes the clean SDF. On
run 15's netlist, a copy of the slow SDF with the clock wire to ``u_core.u_result_out.entries[38]_reg``
(chain 3, position 601) set to 15 ns failed chain 3 alone::

    FAIL  chain 3: single one after 1159 cycles (file: 1160), 164 of 3834 bits wrong, first at cycle 2328

The same Icarus build with an SDF that annotates nothing also passes all eight chains, with every cell
switching in zero time. So run 15's delays do not break a chain, and a clock that does come late is caught.

Not checked: the typical corner, which is not run. Icarus runs no timing checks, so setup, hold and pulse
widths are judged only through the data they shift, and the margins remain the ``shift`` mode of sign-off.
The capture cycle is not simulated. In functional logic the ``COND`` delays (up to 0.55 ns apart) and the
dropped ``ifnone`` paths are not simulated as the SDF gives them, and the SRAM read data take one delay for
the whole bus. The SDF is written without the shift constraints, so the pads' input slews are OpenSTA's
default rather than the tester's.

Release build
-------------

The same target ran on run 17's build, the clean build of the release commit, at both corners side by side::

    make scan-flush-sdf SCAN_FLUSH_SDF_CORNER=slow SCAN_FLUSH_SDF_DB=<run 17>/flow/final/chenille_chip.odb \
      SCAN_FLUSH_SDF_SIGNOFF=<run 17>/signoff/chenille

    scan_flush_sdf: slow corner (-Tmax), SDF 77020 cells, 241359 IOPATH (82501 COND), 188554 INTERCONNECT;
      annotated 158325 IOPATH and 188458 INTERCONNECT; times sdf 21 s, rewrite 21 s, build 15 s, annotate 61 s,
      shift 282 s
    scan_flush_sdf: PASS, 8 chains as scan_sequence.txt gives them, slow corner

The fast corner gave the same counts and passed (annotation 59 s, shift 278 s). The whole runs took 6 min 56 s
(slow) and 6 min 48 s (fast) of wall time.

Release 1.1
-----------

On run 20's build, the clean build of the release 1.1 commit, one corner after the other::

    make scan-flush-sdf SCAN_FLUSH_SDF_CORNER=slow

    8 passed, 0 failed
    scan_flush_sdf: slow corner (-Tmax), SDF 76738 cells, 241077 IOPATH (82501 COND), 193126 INTERCONNECT;
      annotated 158043 IOPATH and 193030 INTERCONNECT; times sdf 18 s, rewrite 20 s, build 14 s, annotate 58 s,
      shift 236 s
    scan_flush_sdf: PASS, 8 chains as scan_sequence.txt gives them, slow corner

The fast corner gave the same counts and passed (annotation 58 s, shift 242 s). The whole runs took 6 min 1 s
(slow) and 6 min 7 s (fast) of wall time, beside the extra DRC rules.


On the release build of 1.1, run 21, by way of the trial build of 0845186, whose GDS ``make gds-same`` shows equal
to run 21's (``runs/release-1.1.rst``), one corner after the other, beside the release run and the extra DRC
rules::

    make scan-flush-sdf SCAN_FLUSH_SDF_CORNER=slow

    8 passed, 0 failed
    scan_flush_sdf: slow corner (-Tmax), SDF 76763 cells, 241102 IOPATH (82501 COND), 193164 INTERCONNECT;
      annotated 158068 IOPATH and 193068 INTERCONNECT; times sdf 20 s, rewrite 23 s, build 19 s, annotate 77 s,
      shift 348 s
    scan_flush_sdf: PASS, 8 chains as scan_sequence.txt gives them, slow corner

The fast corner gave the same counts and passed (annotation 72 s, shift 323 s).

Release 1.2 candidate
---------------------

The flush ran on run 27, whose GDS ``make gds-same`` shows equal to run 28's, with its sign-off parasitics
and the chains of release 1.2 (8 of 1,160 flops, 603 lockup latches)::

    make scan-flush-sdf SCAN_FLUSH_SDF_CORNER=slow SCAN_FLUSH_SDF_SIGNOFF=build/signoff/t2

    8 passed, 0 failed
    scan_flush_sdf: slow corner (-Tmax), SDF 76346 cells, 241266 IOPATH (83334 COND), 192397 INTERCONNECT;
      annotated 157399 IOPATH and 192301 INTERCONNECT
    scan_flush_sdf: PASS, 8 chains as scan_sequence.txt gives them, slow corner

The fast corner gave the same counts and passed (8 minutes for each corner).

Release 1.2
-----------

The flush ran on run 29, the trial build whose views and figures release 1.2 holds and whose GDS ``make
gds-same`` shows equal to run 30's, the release run, with the parasitics of its full sign-off run and the same
chains (8 of 1,160 flops, 603 lockup latches)::

    make scan-flush-sdf SCAN_FLUSH_SDF_CORNER=slow

    8 passed, 0 failed
    scan_flush_sdf: slow corner (-Tmax), SDF 76323 cells, 241243 IOPATH (83334 COND), 194958 INTERCONNECT;
      annotated 157376 IOPATH and 194862 INTERCONNECT; times sdf 16 s, rewrite 18 s, build 14 s, annotate 56 s,
      shift 227 s
    scan_flush_sdf: PASS, 8 chains as scan_sequence.txt gives them, slow corner

The fast corner gave the same counts and passed (shift 210 s; 5.8 and 5.5 minutes for the two corners). The
SDF has 2,561 more INTERCONNECT entries than the candidate's, close to the 2,584 diodes that the stage added;
which entries are new was not compared.

Release 1.3
-----------

The flush ran on run 35, the release run of release 1.3, with the parasitics of its sign-off run and the
branch-ordered chains (8 of 1,160 flops, 51 lockup latches), and before that on run 34, whose GDS equals run
35's, with the same result::

    make scan-flush-sdf SCAN_FLUSH_SDF_CORNER=slow

    scan_flush_sdf: slow corner (-Tmax), SDF 75344 cells, 238608 IOPATH (83334 COND), 188203 INTERCONNECT;
      annotated 154741 IOPATH and 188107 INTERCONNECT; times sdf 18 s, rewrite 19 s, build 14 s, annotate 54 s,
      shift 230 s
    scan_flush_sdf: PASS, 8 chains as scan_sequence.txt gives them, slow corner

The fast corner gave the same counts and passed (shift 246 s on run 34). The chains now run through 367
delay cells and 51 latches, against 691 and 603 in release 1.2 (``make scan-wire``).

