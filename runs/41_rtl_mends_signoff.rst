Runs 40 and 41: the mended RTL laid out and signed off
======================================================

Four units changed after release 1.1: the overhead monitor's multiframe lock, the group aligner's
realignment after an underflow or overflow, the underflow and overflow counters, and the APB
bridge across an APB reset (interface specification, Frame and multiframe lock, Deskew and
alignment, APB reset). The flow and the floorplan are release 1.1's. Each change has a directed
test in the testbench that fails on release 1.1's RTL, and on the merged RTL the twelve runs pass
with 99.3% line and 99.6% branch coverage.

Run 40 is ``make signoff SIGNOFF_FLAGS=--record`` of commit 2a61afc from a fresh clone with an
empty build folder at 12 threads. Run 41 is ``make signoff SIGNOFF_FLAGS=--record`` of commit
f153155 in the same clone and build folder. The two commits differ in one message number of the
ECO (FLW-0715 for its test-mode hold count) and in documents, so make found every stage key up to
the finished block unchanged and ran the ECO and sign-off again. The ECO's database came out
byte for byte equal to run 40's (``6_final.odb``, MD5 d1129484...), and the figures below are
run 41's.

Layout
------

.. list-table:: release 1.1 (run 39) and the mended RTL (runs 40 and 41), stage by stage
   :header-rows: 1

   * - figure
     - run 39
     - runs 40 and 41
   * - synthesized cells, clock gates
     - 54,268, 434
     - 54,549, 440
   * - clock-tree stage: setup, hold
     - +31.29 ps, +4.91 ps
     - +21.68 ps, +5.52 ps
   * - bank clock lead at FF, clock-tree stage
     - 27.3 to 76.2 ps, 8 of 12 under 60
     - 38.9 to 76.7 ps, 5 of 12 under 60
   * - global route: setup, hold, overflow
     - +20.33 ps, +6.01 ps, 0
     - +20.42 ps, +6.02 ps, 0
   * - detailed route
     - 49 min 45 s, markers 20,004 to 0 in 8 iterations
     - 58 min 34 s, markers 20,617 to 0 in 7 iterations
   * - ECO
     - 2 clock buffers (6 pins), 33 delay cells
     - 2 clock buffers (24 pins), 48 delay cells and 18 for test-mode hold
   * - hold and ECO delay cells, clock census of the final database
     - 3,134
     - 2,968 (1,874 tree, 728 capture, 1 shift, 299 global route, 66 ECO)
   * - hold cells at bank inputs
     - 363
     - 65
   * - clock cells
     - 1,853
     - 1,893

The ECO printed

.. code-block:: text

   ECO: routed database, misses slew 0 capacitance 0 clock_slew 24 setup_slow 0 hold_slow 0 setup_fast 0 hold_fast 0 hold_test 1.
   ECO round 1: 2 clock buffers for 24 register clock pins over 65 ps.
   ECO round 1: 48 delay cells ahead of hold endpoints.
   ECO round 1: 18 delay cells ahead of test-mode hold endpoints.
   ECO round 1: misses slew 0 capacitance 0 clock_slew 0 setup_slow 0 hold_slow 0 setup_fast 0 hold_fast 0 hold_test 0.

In run 41 the census's hold cells equal the sum of the stages' logged counts; in run 39 they did
not (3,134 against 2,614), and that difference stays untraced.

Sign-off
--------

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       18 of 18 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS flexe_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone lies outside the checkout that holds the locked limits, so ``lock`` read not
applicable there; the release run below compared it. Run 41 wrote the same 17 figures to
``runs/signoff.csv`` as run 40 had.

.. list-table:: release 1.1 (run 39) and run 41, from sign-off unless named
   :header-rows: 1

   * - figure
     - release 1.1
     - run 41
   * - setup, func SS
     - +22.53 ps
     - +12.24 ps
   * - hold, worst of all modes and corners
     - +1.51 ps (output hold of ``apb_prdata[10]``)
     - +6.00 ps (a scan link into the crossbar, FF, every mode)
   * - clock network power at virus, TT
     - 8.64 mW
     - 8.90 mW
   * - standard-cell power at virus, TT (total less macros)
     - 21.84 mW
     - 25.45 mW
   * - total power at virus, TT (estimate)
     - 137.93 mW
     - 141.55 mW
   * - port registers against the mean, SS / TT / FF
     - 28.4 / 25.8 / 24.6 ps
     - 31.5 / 24.4 / 20.6 ps
   * - worst register clock-pin slew, TT
     - 47.5 ps
     - 48.1 ps
   * - IR drop at virus power, VDD / VSS (estimate)
     - 1.71% / 1.71%
     - 1.73% / 1.72%
   * - cell area
     - 9,244.6 um2
     - 9,264.5 um2
   * - wire length
     - 550,396 um
     - 552,172 um

Setup fell from release 1.1's +22.53 ps to +12.24 ps. The worst path now runs from the group
aligner's read pointer to bank 6's read address register::

   u_group_aligner.read_pointer[81]  clock arrives 366.3 ps (SS): root, ICG feed, the pointer gate,
                                     two clock slew buffers, the gate's leaf
   ... 13 cells, 714 ps ...
   g_bank[6].u_deskew_bank.bank_read_address[6]  clock arrives 253.3 ps (SS): free tree, 6 buffers
   slack 12.2 ps

The launch clock arrives 113 ps after the capture clock. The pointer registers sit behind a clock
gate whose leaf the clock slew repair split in two after the gates were balanced (design review
R4-15), and the bank address registers hang on the free tree. Whether the realignment mend also
lengthened the path's logic was not checked against run 39's netlist. The specification's
limit is met; release 1.1's own target of at least +14.46 ps, set against release 1.0, is missed
by 2.2 ps.

Standard-cell power at virus rose from 21.84 to 25.45 mW (clock network 8.64 to 8.90 mW,
sequential 10.20 to 11.76 mW, combinational 3.00 to 4.79 mW). The virus run itself changed
length with the later multiframe lock (24.9 us of workload against 17.8 us), and sign-off
averages over the whole run. How much of the rise is the longer run and how much the new logic
was not traced.

The own checks passed on the same database (``make checks`` and ``make ir-layers`` from the same
``make signoff``):

.. code-block:: text

   standard-cell power ratio virus / sustained = 1.415 (at least 1.3)
   SLVT share 4.98% (limit 32%)
   utilization 49.90% (cells, taps and macros over the core), target 48%, allowed -1 to +3 points
   FOUR STATE PASS (1043 cycles checked)
   formal: pass (table_read_stable proved by k-induction, a table read reached after reset)
   SCAN PASS
   march: all six March C- elements on 12 of 12 banks
   mbist_netlist_sim: pass
   VDD: 156137 rows, 1893 of 1893 clock cells, worst 1.57% at clock_slew_330 (limit 1.6%)
   VSS: 156137 rows, 1893 of 1893 clock cells, worst 1.42% at g_bank_2_u_deskew_bank_u_memory_u_macro_clock_buffer (limit 1.6%)

``tb/run_bench.sh swap_long`` passed on the same RTL in 52 s, outside sign-off.

Release run
-----------

The first release run (``signoff run signoff/flexe_slice.toml -D variant=eco --release -j 3``, in a
checkout beside the locked limits, on the same build folder) started while ``make signoff`` was
still in its own checks, and failed one check:

.. code-block:: text

   FAIL  rtl          3 of 6 items passed, 3788 s
           fail outputs: 11 of 853 outputs differ from the RTL: tx_valid[1], tx_valid[2], tx_valid[3], tx_valid[4], tx_valid[5] and 6 more
           fail registers: 1378 of 11601 registers' next states differ from the RTL: skew_overflow, ...
           fail macros: 48 of 1752 macro inputs differ from the RTL: g_bank[8].u_deskew_bank.u_memory.u_macro/waddr_in[0], ...
           note: 92 registers of the RTL have no partner: u_group_aligner.g_instance[4].row[5], ...
           note: 6 registers of the final netlist have no partner: u_group_aligner.skew_overflow[0], ...

The RTL and the final netlist were those whose ``rtl`` check had passed 7 of 7 in the make run an
hour before. The failing run's folder holds the RTL read a second time in the optimised style,
which the passing run never reached, and its unpaired names are that reading's (one flattened
``skew_overflow`` for the aligner's six registers, and register names such as
``u_group_aligner.g_instance[4].row[5]``, which is a wire in the source). ``signoff run ...
--only rtl -j 3`` on the same files then passed 7 of 7 in 215 s, with the same 70 CRC points
resting on random cycles as in the make run. The check's proof steps
run under time limits, and it ran 63 minutes in the failing run against 4 to 18 in the passing
ones, so we take the failure as the check's, under load, and not the design's. The run was
stopped and taken again at 11 jobs, with no other work on the machine after the ``rtl`` run's
first four minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 1056 s
   PASS  mutants      2 of 2 items passed, 1089 s
           note: survivor 0 (all): rtl/overhead_monitor.v:101: 'frame == 5'd16' stuck at 1, in the logic of g_instance[2].u_overhead_monitor.omf_expected
           note: survivor 26 (all): rtl/group_aligner.v:173: u_group_aligner.g_instance[1].age[7] stuck at 0 in '~age[7]', in the logic of u_connection_table.multiframe_ready
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS flexe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the extra run ``test=swap_long`` does not count towards the mutants, so mutant 26,
which only that run catches, survives there (28 of 30 caught, against the specification's 26).

The hand-off views of this database and their read-back are in ``runs/views.rst``.
