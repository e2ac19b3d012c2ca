Run 26: the whole flow from an empty build folder to SIGNOFF PASS
=================================================================

The machine that held run 25 was replaced before run 25 left detailed routing. Run 26 starts
``make signoff SIGNOFF_FLAGS=--record`` again from an empty build folder, on a clean checkout of
commit a484f3a (RTL b7824df, flow d166325), at 12 threads. Every stage key is content-based, so
nothing earlier is reused. ``make signoff`` builds the block to GDS with the ECO, runs
``signoff run signoff/flexe_slice.toml -D variant=eco -j 12 --record`` on the ECO's database, and
then ``make -k checks`` and ``make ir-layers``.

It ended ``SIGNOFF PASS``, and every own check passed.

Stages
------

Every figure up to the ECO repeats run 24 (``runs/24_conflict_check_and_eco.rst``) exactly, as
run 25 had up to global routing:

.. list-table:: run 24 and run 26
   :header-rows: 1

   * - figure
     - run 24
     - run 26
   * - bank clock lead at FF (clock-tree stage)
     - 65.2 to 79.6 ps
     - 65.2 to 79.6 ps
   * - port registers from the mean after the bank-load moves (FLW-0653, slow)
     - -17.3 to +29.1 ps
     - -17.3 to +29.1 ps
   * - global route: setup / hold, overflow
     - +17.78 / +6.00 ps, 0
     - +17.78 / +6.00 ps, 0
   * - detailed route: markers by iteration
     - 21,060 / 2,985 / 2,270 / 49 / 2 / 2 / 0
     - 21,060 / 2,985 / 2,270 / 49 / 2 / 2 / 0
   * - ECO session on the routed database: setup / hold
     - +2.09 / -2.46 ps
     - +2.09 / -2.46 ps
   * - ECO: delay cells, changed nets
     - 108, 221
     - 108, 221
   * - ECO route: markers by iteration
     - 2,497 / 2,309 / 2,308 / 21 / 6 / 6 / 0
     - 2,497 / 2,309 / 2,308 / 21 / 6 / 6 / 0
   * - ECO after its own route: setup / hold, misses
     - +14.46 / +5.35 ps, all 0
     - +14.46 / +5.35 ps, all 0

``runs/signoff.csv``, which run 26's ``--record`` wrote again, is byte for byte the file that run
24 wrote.

Times from the flow's logs: synthesis 1 min 25 s, floorplan 1 min 18 s, placement 6 min 40 s,
clock tree 15 min 50 s, global route 12 min 38 s, detailed route 1 h 19 min 47 s (peak memory
32.0 GB), ECO about 1 h 20 min (18:02 to 19:22 by the files' times), sign-off about 19 minutes
(its longest checks, clocks and sdc, 1,110 s each), own checks and ``make ir-layers`` about
27 minutes. The whole run took 4 h 15 min.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS flexe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: sign-off items of run 26 (build/signoff/flexe_slice/report.json)
   :header-rows: 1

   * - check
     - result
   * - slack
     - 54 of 54; setup +14.46 ps (func SS), hold +5.35 ps (FF)
   * - electrical
     - 19 of 19; worst slew 0.317 ns of 0.32 at SS (``_80918_/B``), worst load 19.83 fF of 23.04
   * - clocks
     - 18 of 18; core_clk port registers within 24.3 ps of the mean at SS (limit 44.45), 20.6 at
       TT, 21.0 at FF; clock slew 46.8 ps of 60 at TT
   * - ir
     - VDD 1.7201% (12.04 mV, bank 4's macro), VSS 1.7109% (11.98 mV, bank 1's macro), limit 2.4%
   * - power
     - 141.47 mW on test=virus at TT, 116.09 mW of it in the macros (estimate)
   * - routing, drc, lvs
     - 0 opens, 0 shorts, 0 rule violations; no wire, via, pin or cell of the database missing
       from the GDS
   * - bench, coverage, mutants, gatesim, equiv, rtl
     - pass; lines 98.9%, branches 99.1%; mutants 96.7% over all modules, 100% in control
   * - goals
     - die 26,042.2 um2 (at most 26,042.5); 12.0 blocks per cycle in and out

Sign-off's own notes on this run, quoted so that nobody reads more into the pass: the DRC deck ran
on 57 of the die's 285 windows; the equivalence checks compare with ``scan_en`` at 0 and leave the
16 ``scan_out`` ports out; the RTL-to-netlist comparison rests on 20,000 random cycles for 65 of
37,457 points; power and IR rest on the typical-only SRAM view and the specification's macro
power, so they are estimates; paths through the macros are estimates for the same reason. The
two-cycle table read that the exceptions check names is proved by ``make formal``, which passed
in this run.

Own checks
----------

All ran on the ECO database that sign-off passed (``make -k checks``, then ``make ir-layers``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-power-ratio``
     - virus / sustained standard-cell power 1.378 (at least 1.3), estimate
   * - ``check-vt-share``
     - SLVT 3,586 of 64,632 standard cells, 5.55% (at most 32%)
   * - ``check-utilization``
     - 49.75% of the core (target 48%, -1 to +3 points)
   * - ``four-state-sim``
     - pass, 1,043 cycles checked
   * - ``formal``
     - ``table_read_stable`` proved by k-induction
   * - ``scan-shift-sim``
     - all 16 chains: 0 to 11 with 720 flops (true), 12 to 15 with 719 (inverted), 0 wrong bits
   * - ``mbist-netlist-sim``
     - all six March C- elements on 12 of 12 banks, no wrong read (``runs/mbist_netlist.rst``)
   * - ``check-clock-cell-drop``
     - 3,910 clock cells: worst 1.57% on VDD (``clkbuf_3_7_0_core_clock_regs``), 1.49% on VSS
       (bank 2's macro clock buffer), limit 1.6%
   * - ``ir-layers``
     - done; figures below

The self-test of the memory BIST ran again on this netlist and passed (bank 5 alone named).
``make views`` and its read-back ran on this database; see ``runs/views.rst``.

IR drop before and after the grid work
--------------------------------------

Both maps are drawn by ``scripts/ir_map.py`` from sign-off's voltage files at 4 pixels a micron,
blue at no drop and red at 2.4% or more, VDD left and VSS right. ``runs/ir_map_run19.png`` is the
grid before the work (run 19's database, whose grid run 21 signed off with the same figures);
``runs/ir_map_run26.png`` is the grid of run 23 on run 26's signed-off database.

.. list-table:: static drop at virus power, and at 1.25 times it (the specification's 3% and 2%)
   :header-rows: 1

   * - place
     - before (run 21 sign-off)
     - after (run 26 sign-off)
     - after at 1.25 x virus
     - limit at 1.25 x virus
   * - worst node, VDD
     - 3.31% (23.2 mV)
     - 1.72% (12.04 mV)
     - 2.15%
     - 3%
   * - worst node, VSS
     - 3.17% (22.2 mV)
     - 1.71% (11.98 mV)
     - 2.14%
     - 3%
   * - worst clock cell, VDD
     - 2.89%, 437 clock-cell rails over 1.6%
     - 1.57%, none over
     - 1.96%
     - 2%
   * - worst clock cell, VSS
     - 2.86%
     - 1.49%, none over
     - 1.86%
     - 2%

The figure at 1.25 times is the virus figure times 1.25, since the static solve is linear in
the current. The clock cells keep 0.2 mV on VDD to the limit at virus power, against the 0.6 mV
that the grid trial t10 foretold on run 21's database (run 23's record); the macro pins came out
as foretold (12.04 / 11.98 mV against 12.05 / 11.98 mV).

``make ir-layers`` on run 26's database, worst node of each layer and the drop at the stack above
the worst M1 node, in mV:

.. list-table::
   :header-rows: 1

   * - layer
     - VDD worst
     - VDD stack
     - VSS worst
     - VSS stack
   * - M9
     - 8.29
     - 7.87
     - 8.52
     - 8.23
   * - M8
     - 8.31
     - 7.81
     - 8.54
     - 8.25
   * - M7
     - 8.58
     - 7.96
     - 8.93
     - 8.27
   * - M6
     - 9.35
     - 8.05
     - 9.60
     - 8.28
   * - M5
     - 11.77
     - 9.02
     - 11.81
     - 8.70
   * - M4 (the macros' pins)
     - 12.04
     - 9.20
     - 11.98
     - 8.93
   * - M1 (the cell rails)
     - 10.96
     - 10.96
     - 10.43
     - 10.43

Before the grid work the worst clock cell's 20.3 mV had 10.0 mV in the spread from the bumps
along M9 and 4.2 mV from M7 to M5 (run 21). Now the bumps to M9 take 7.9 mV of the worst cell
rail's 11.0 mV and M7 to M5 1.1 mV. What changed is in run 23's record: straps of their own over
each macro on M5 to M7, M8 and M9 at 90% fill, and the core M5 straps twice as dense. Every IR
figure rests on the typical-only SRAM view and sign-off's 9.7 mW a macro, so it is an estimate.

Release run
-----------

``signoff run signoff/flexe_slice.toml -D variant=eco --release -j 3 --out build/signoff_release``
ran on the same database beside the sign-off run, at low priority, in about an hour (19:37 to 20:37). It applied the
release bars and compared every figure of ``runs/signoff.csv`` with its own measurement:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS flexe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The skew tolerance is the project's own row in ``signoff/pending``, which sign-off does not
judge, so it is open in the project and not in the release run.

Not checked, and weaknesses
---------------------------

- The ECO route again held about 2,300 M1 and M2 spacing markers for its first three iterations
  (about 20 minutes each) before clearing them. The cause is not found.
- The routed setup is 15.7 ps below the global-route estimate (+2.09 against +17.78 ps), inside
  the flow's 20 ps margin with 4 ps to spare.
- The clock cells are within 0.2 mV of their 1.6% limit on VDD.
- Sign-off counts 9.7 mW a macro, where the statement of work gives 3.5 mW in all; the grid is
  sized to the larger figure.
- The memory BIST simulation passes ``+scan_out_unchecked`` although the ECO database gates
  ``scan_out``; that port is checked by sign-off's gate-level runs, not by this one.
- The skew tolerance stays a listed miss (design review DR-6).
