Run 39: release 1.1 signed off
==============================

Run 39 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone with an empty build folder at
12 threads. It began at commit 1e99408, whose flow is 4bd7775's (the spread-scaled clock slew
limit), because run 38, the same rebuild, was lost with the machine's cache before it reached
detailed routing, and so was run 36's build folder. Its clock-tree and global-route stages
equal trial 37's figure for figure (``runs/33_clock_slew.rst``), and detailed routing ended clean
after 49 min 45 s (markers 20,004, 2,757, 1,935, 54, 6, 5, 5 and 0).

Before the ECO we read the routed block with the flow's own extraction, to see which of run 36's
three sign-off misses it still had:

.. list-table:: run 39's routed block before the ECO
   :header-rows: 1

   * - run 36's miss at sign-off
     - run 39, routed
   * - port registers 45.5 ps from the mean (SS), against 44.45
     - -31.4 to +31.1 ps (SS)
   * - clock-pin slew at TT 107.8 ps on 7 pins, worst lane_bank[30]
     - lane_bank[30] 186 ps, its five neighbours up to 54.9 ps, every other pin at most 47.5 ps
   * - test-mode hold -19.7 ps on a scan link between the APB and core trees
     - one endpoint at -0.09 ps, 8 under 3 ps, 34 under 6 ps (shift and capture alike)

``u_read_sequencer.lane_bank[30]`` sits 30 um right of and 27 um above the five other registers
of its leaf, across the bank array, and its wire runs round the macros. The clock-tree stage
times it on the placement estimate, which does not see that detour (41 ps in run 36). The test-mode
hold is not timed by any stage after the clock tree, and the ECO repaired the functional mode only.

Fix
---

Commits 77c6352 and c84c198 add both to the ECO (``flow/eco.tcl``):

- Register clock pins over 65 ps at the slow corner on the extracted wires get a BUFx6f of their
  own, placed among them, one for the pins of a net within 20 um of each other. The long wire then
  ends at the buffer's input, and sign-off's limit is on register clock pins.
- Each test mode is timed in a session of its own on the ECO's SPEF (``flow/eco_test_hold.tcl``).
  Endpoints under 3 ps get delay cells on the functional terms (80 ps of setup in hand), and a
  test-mode miss left after the ECO fails the stage like any other. The margin is half the
  functional one, because the ECO session read run 26's hold within 0.7 ps of sign-off.

Make keys every stage on the content of its inputs, and the keys up to the finished block are the
same at 1e99408 and c84c198, so the build was stopped as the ECO began and ``make signoff`` went on
at c84c198, where only the ECO ran again. The ECO printed

.. code-block:: text

   ECO: routed database, misses slew 0 capacitance 0 clock_slew 6 setup_slow 0 hold_slow 0 setup_fast 0 hold_fast 1 hold_test 1.
   ECO round 1: 2 clock buffers for 6 register clock pins over 65 ps.
   ECO round 1: 33 delay cells ahead of hold endpoints.
   ECO round 1: 0 delay cells ahead of test-mode hold endpoints.
   ECO round 1: misses slew 0 capacitance 0 clock_slew 0 setup_slow 0 hold_slow 0 setup_fast 0 hold_fast 0 hold_test 0.

The one test-mode miss was also a functional hold miss, whose delay cell mended both. The ECO's
route ended clean after three iterations (133, 1 and 0 markers), where runs 30 and 36 had kept
34 and 49 markers to the end, and the stage took 18 minutes.

Sign-off
--------

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       18 of 18 items passed
   SIGNOFF PASS flexe_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone lies outside the checkout that holds the locked limits, so the make run's ``lock`` check
read not applicable; the release run below compared the lock and passed it.

.. list-table:: release 1.0 (run 26) and release 1.1 (run 39), both from sign-off unless named
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, func SS
     - +14.46 ps
     - +22.53 ps (tx_strobe to the read sequencer's strobe register)
   * - hold, worst of all modes and corners
     - +5.35 ps
     - +1.51 ps (output hold of ``apb_prdata[10]``, shift and capture FF)
   * - clock network power at virus, TT
     - 12.20 mW
     - 8.64 mW
   * - standard-cell power at virus, TT (total less macros)
     - 25.38 mW
     - 21.84 mW
   * - total power at virus, TT (estimate)
     - 141.47 mW
     - 137.93 mW
   * - port registers against the mean, SS / TT / FF
     - 24.3 / 20.6 / 21.0 ps
     - 28.4 / 25.8 / 24.6 ps
   * - worst register clock-pin slew, TT
     - not recorded
     - 47.5 ps
   * - IR drop at virus power, VDD / VSS (estimate)
     - 1.72% / 1.71%
     - 1.71% / 1.71%
   * - cell area
     - 9,870.6 um2
     - 9,244.6 um2
   * - wire length
     - 540,019 um
     - 550,396 um

The own checks passed on the same database (``make checks`` and ``make ir-layers`` from the same
``make signoff``):

.. code-block:: text

   standard-cell power ratio virus / sustained = 1.425 (at least 1.3)
   SLVT share 5.31% (limit 32%)
   utilization 49.75% (cells, taps and macros over the core), target 48%, allowed -1 to +3 points
   FOUR STATE PASS (1043 cycles checked)
   formal: pass (table_read_stable proved by k-induction, a table read reached after reset)
   SCAN PASS
   mbist_netlist_sim: pass
   VDD: 156337 rows, 1853 of 1853 clock cells, worst 1.57% at clkbuf_3_7_0_core_clock (limit 1.6%)
   VSS: 156337 rows, 1853 of 1853 clock cells, worst 1.41% at g_bank_2_u_deskew_bank_u_memory_u_macro_clock_buffer (limit 1.6%)

The release run (``signoff run signoff/flexe_slice.toml -D variant=eco --release -j 3`` in a
checkout beside the locked limits, on the same build folder) ended ``SIGNOFF PASS flexe_slice: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with ``lock`` and ``record``
(19 of 19 figures) passed.

The clock census of the final database (``scripts/clock_census.tcl`` on the ECO's SPEF) counts
1,853 clock cells (434 ICGx1, 610 BUFx6f, 486 BUFx8, 162 BUFx12, 151 BUFx4, 5 BUFx16f, the clock
muxes) and 3,134 hold cells: 1,900 from the clock-tree stage's functional repair, 477 from the
capture-mode repair, 724 from global routing and 33 from the ECO. The run table's 2,581 for trial
37 and run 39 at global route is the sum of the stages' logged hold-buffer counts (1,900 + 477 +
204), while the census, on whose basis the plan's table of hold cells by class stands, counts
3,101 there. The difference was not traced in this run. By class: 1,596 at input ports, 499 on
scan links, 363 at bank inputs, 95 at output ports in capture mode, the rest functional.

What release 1.1 misses:

- Hold and ECO delay cells, 3,134 against 2,776. The 363 at bank inputs come from banks whose
  clock lead at FF is 27.3 to 48.8 ps at the clock-tree stage on 8 of 12 banks (design review
  DR-11 asks for 60 ps). The plan already notes that the shallower tree does not give every bank
  the lead; the cause of the shortest leads was not traced in this run.
- Clock network power, 8.64 mW against 8.5 mW. Run 30, the same tree before the slew repair,
  read 8.17 mW. The repair added 285 gate leaves, 39 upsized buffers and 64 splits, and this run
  does not separate their shares.
- The worst clock cell's drop, 1.57% on VDD against the 1.5% aimed at (the specification's limit
  is 1.6%), at ``clkbuf_3_7_0_core_clock``.
- Utilization, 49.75% against 48%, as in release 1.0: the placement was not changed.

Not run here: the hand-off views of this database, whose read-back is in ``runs/views.rst``.
