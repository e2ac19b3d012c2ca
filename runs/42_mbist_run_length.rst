Run 42: the memory BIST's length and march under test, and the block signed off again
=====================================================================================

A fault that ends the memory BIST after its first element passed every CI test at commit
c7ccb3e. In ``rtl/memory_bist.v`` line 70 the condition that starts the drain after the last
address of the last element, ``element == 3'd5``, inverted to ``!(element == 3'd5)``, makes the
BIST drain after element 0: it writes zeros once to every address, reads nothing, and reports done
and passed. The testbench's ``test=mbist`` bounded the test only from above (the interface
specification's 2,000 cycles, section Memory BIST), and no CI step watched the macros.

Tests added (commit 5f72a49)
----------------------------

``test=mbist`` now fails when ``mbist_control`` reads not running sooner than 640 core cycles
after the start write began. March C- reads each of the 128 addresses in five of its six elements
(interface specification, Memory BIST) and a bank macro has one read port, so no complete test is
shorter. The run prints the window in which the BIST ended, between the start of the last read
that saw it running and the end of the first that saw it done.

``make mbist-rtl-sim`` runs the testbench's ``test=mbist`` on the RTL with
``scripts/mbist_march_monitor.sv`` bound to every bank macro, as ``make mbist-netlist-sim`` does
on the final netlist, and judges it by the same report (``scripts/mbist_march_report``): the
bench's verdict, all six March C- elements at each of the twelve macros, and no read that differs
from the word last written. ``make mbist-rtl-sim-selftest`` runs it with the macro model that
loses bit 17 of an all-ones word in bank 5 and passes only when the BIST reads 0x0020_0002 and
the monitor counts 256 wrong reads in bank 5 alone. CI runs both beside the flow.

Each was run on the RTL of commit 5f72a49 and on a copy with the line-70 fault
(``tb/run_bench.sh mbist`` and ``make mbist-rtl-sim``, Verilator 5.046):

.. list-table::
   :header-rows: 1

   * - run
     - RTL as committed
     - line 70 inverted
   * - ``test=mbist``, BIST done after the start write
     - 1,258 to 1,342 cycles, BENCH PASS
     - 225 to 309 cycles, BENCH FAIL ("memory BIST done 309 cycles after the start write began,
       under the 640 reads of a March C-")
   * - ``make mbist-rtl-sim``
     - every bank ``up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)``, no wrong read,
       pass
     - every bank ``up(w0) up(w0)`` (the test's second start, meant to be ignored while the BIST
       runs, finds it ended and runs it again), all six elements on 0 of 12 banks, FAIL
   * - ``make mbist-rtl-sim-selftest`` (stuck bit in bank 5)
     - 0x0020_0002, all six elements on 12 of 12 banks, 256 wrong reads in bank 5, pass
     - not run

CI (``.ci/run`` on a fresh clone of commit 5f72a49, empty HOME, ``FLOW_CORES=3
SIGNOFF_CORES=2``) ended ``5 passed, 0 failed``: flow, early, formal, mbist and function. In the
function checks coverage stayed at 99.3% of lines and 99.6% of branches, and mutants at 28 of 30
by the main bench (93.3%, what binds at a release) and 20 of 20 in control; with the
``test=swap_long`` bench the one survivor is again the overhead monitor's ``frame == 5'd16`` held
at 1. The draw holds one memory BIST mutant (``pass`` inverted at the end of the test), caught by
``test=mbist``; run 41's sign-off, on the same RTL and so the same draw, had the same one survivor.

Limits of the new tests
-----------------------

The length check is a lower bound. A BIST that skipped one read-and-write element would run about
1,024 cycles and pass it; at the pins only the failed-bank mask would show such a fault, and only
on a faulty macro. The march monitor sees it at the macros, on the RTL in CI and on the final
netlist in ``make checks``, but it reaches into the macro models, which the sign-off bench may not
do, so it runs outside sign-off's bench and mutants checks.

Run 42: the block rebuilt and signed off with the new bench
-----------------------------------------------------------

The testbench is read by sign-off's bench, gate-level, coverage and mutants checks but by no stage
key, so run 41's sign-off stood on the previous bench. Run 42 built commit c7ccb3e from a fresh
clone with an empty build folder at 12 threads (``make eco NUM_CORES=12``, 2 h 15 min), then
checked out commit 5f72a49 in the same clone, found every stage key unchanged, and ran ``make
signoff NUM_CORES=12``, which ran only sign-off, ``make -k checks`` and ``make ir-layers``.

.. list-table:: runs 40 and 41 against run 42, stage by stage
   :header-rows: 1

   * - figure
     - runs 40 and 41
     - run 42
   * - clock-tree stage: setup, hold
     - +21.68 ps, +5.52 ps
     - +21.68 ps, +5.52 ps
   * - global route: setup, hold
     - +20.42 ps, +6.02 ps
     - +20.42 ps, +6.02 ps
   * - detailed route
     - 58 min 34 s, markers 20,617 to 0 in 7 iterations
     - 57 min 4 s, markers 20,617, 3,343, 2,313, 44, 6, 6, 0
   * - routed setup before the ECO
     - +12.36 ps
     - +12.36 ps
   * - ECO
     - 2 clock buffers (24 pins), 48 delay cells and 18 for test-mode hold, misses 0 after round 1
     - the same lines
   * - ``6_final.odb`` of the ECO, MD5
     - d1129484...
     - 65bacc6e...

The two databases are not byte for byte equal; the clone folder differed, and where the bytes
differ was not looked into. ``scripts/placement_image.py`` at 600 dpi draws run 42's database
into a file byte for byte equal to the committed picture of run 41's: at that scale the two
placements draw the same. Sign-off ended

.. code-block:: text

   SIGNOFF PASS flexe_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with ``record`` (19 of 19 figures within tolerance) passed, since ``make signoff`` ran without
``--record``; the clone has no locked limits beside it, so ``lock`` is not applicable. Its
figures are run 41's: setup +12.243 ps (func, SS), hold +5.998 ps, 141.546 mW at virus activity
(116.09 mW in the macros, 8.90 mW in the clock network, estimates), IR drop 1.73%, clock-pin
slew 48.06 ps at TT, 54,549 synthesized and 60,224 placed cells, 552,172 um of wire, 99.3% line
and 99.6% branch coverage, mutants 96.7% (93.3% by the main bench alone) and 100% in control. The
gate-level runs on the synthesized and final netlists passed with the new ``test=mbist``.

Every own check passed: power ratio 1.415, SLVT share 4.98%, utilization 49.90%, the four-state
simulation, the proof, scan shift through 16 chains (15 of 722 flops, 1 of 721, 0 wrong bits),
the memory BIST on the final netlist through the shared report (all six elements on 12 of 12
banks, no wrong read, 587 s with the build), and the clock-cell drop, 1.57% VDD and 1.42% VSS.
``make mbist-netlist-sim-selftest``, run after the release run on the same database, passed with the
shared report: 0x0020_0002, all six elements on 12 of 12 banks, 256 wrong reads in bank 5 alone.

The release run, ``signoff run signoff/flexe_slice.toml -D variant=eco --release -j 11`` on run
42's database in a checkout of commit 5f72a49 beside the locked limits, started after ``make
signoff`` had ended, with nothing else running, and took 29 minutes:

.. code-block:: text

   SIGNOFF PASS flexe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``lock`` and ``record`` checks passed. At a release the ``test=swap_long`` bench does not
count, and its mutants check listed the two survivors that the main bench leaves: the overhead
monitor's ``frame == 5'd16`` held at 1 and ``group_aligner.v`` line 173, ``age[7]`` stuck at 0.
