Run 20: detailed routing to the end, GDS and sign-off
=====================================================

Run 20 routes run 19's global-route database with the router's full 64 iterations, then fills,
streams the GDS and runs the whole sign-off on it. The netlist, placement, clock tree and global
route are run 19's (frozen RTL 0394db2, flow bbd6498); the files that detailed routing and
finishing read are the same at flow commit 7505573. Routing and finishing ran by direct calls of
the flow at 12 threads, the rest of run 19 at 8.

The router finished in 3 h 19 min with no violation left. Its first iteration ended with exactly
run 19's 19,637 markers, although run 19 routed at 8 threads, so the router repeats across
thread counts here.

.. list-table:: detailed router by iteration
   :header-rows: 1

   * - iteration
     - violations at the end
     - time
     - run 17
   * - 0
     - 19,637
     - 46.0 min
     - 20,230 in 85.8 min
   * - 1
     - 2,535
     - 77.7 min
     - 2,657 in 111.1 min
   * - 2
     - 1,954
     - 42.1 min
     - stopped at 60% with 2,167
   * - 3
     - 29
     - 22.3 min
     -
   * - 4
     - 2
     - 2.9 min
     -
   * - 5 (guide tiles)
     - 2
     - 0.1 min
     -
   * - 6 (stubborn tiles)
     - 0
     - 0.9 min
     -

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 534979 um.
   Total number of vias = 707574.
   [INFO DRT-0267] cpu time = 35:31:42, elapsed time = 03:12:20, memory = 25175.45 (MB), peak = 29573.24 (MB)

The markers went in the fourth iteration (1,954 to 29), after three long ones. Run 17 was
stopped in the third and so never showed that.

The flow's final report reads -46.45 ps of setup (TNS -255.8 ps) on the routed wires, against
the repaired +0.89 ps at global route (run 21's report of the same database). Cell area
stays 13,360 um2, 54% of the core.

Sign-off run
------------

``signoff run signoff/flexe_slice.toml -D variant=base -j 8 --record`` ran on the routed
database and its GDS. The build folder was lost with the machine while the run was in its last
checks, before the report and the record were written, so the figures below were read from the
run's log as each check ended. The clocks and antenna checks had not reported by then. Run 21
rebuilds the same inputs from the repository for a complete report.

.. list-table:: sign-off, run 19 (first-iteration routing) against run 20 (routed)
   :header-rows: 1

   * - check
     - run 19
     - run 20
   * - lvs
     - 1,071 shorts
     - no short or open; fails only on the pending row that must go
   * - routing
     - markers in 35 of 39 items, 1,617 shorts
     - clean; fails only on the pending rows that must go
   * - drc
     - 223 markers in 15 rules
     - no marker in a judged rule (57 of 285 windows drawn); 61,557 markers in 19 rules that a
       stock block also breaks are not judged
   * - slew
     - 121 pins at SS, worst 421 ps
     - 143 pins at SS (worst 406.4 ps at ``_79888_/B``), 109 at TT, 119 at FF
   * - capacitance
     - ``_85881_/Y`` 23.38 fF against 23.04 fF
     - ``_85881_/Y`` 23.37 fF at SS, 23.41 at TT, 23.48 at FF
   * - setup, func, SS
     - -32.5 ps, 27 endpoints
     - -46.4 ps, 12 endpoints, TNS -255.8 ps (``u_apb_bridge.core_address[0]`` into
       ``u_connection_table.table_read_data[9]``)
   * - hold
     - -6.8 ps at FF, 23 endpoints
     - -6.05 ps at FF, 22 endpoints (scan links such as ``u_apb_bridge.core_write_data[0]`` into
       the SI pin of ``u_register_file.control[8]``), -1.08 ps at TT (3), -1.8 ps at SS on
       bank 7's ``read_data[20]`` from its macro; the same in every mode
   * - ir
     - 3.31% VDD, 3.17% VSS
     - 3.31% VDD (23.2 mV, at bank 0's macro), 3.17% VSS (22.2 mV, at bank 3's)

lock, placement, size, structure, design, grid, equiv, crossings, macros, parasitics, corners,
power, bench, coverage, gatesim, rtl and mutants passed. The routed wires make setup 14 ps worse
than the first-iteration wires of run 19 and leave the hold misses where they were: the scan
links at FF, each a QN to SI hop of a few microns, and bank 7's read register at SS.

ECO trial
---------

``flow/eco.tcl`` was tried on the routed database at 6 threads beside the sign-off run. Its
extracted timing agreed with sign-off's (setup -46.45 ps, hold -6.05 ps). repair_design put 7
buffers on 11 nets, repair_timing brought setup to +0.477 ps with 9 resized cells and hold to
+6.0 ps with 164 hold buffers, and no delay cell was needed after it. 372 nets were to be
routed again. The ECO's detailed_route then spent 10 minutes on pin access and 15 minutes on
the first 10% of its first iteration, which covers the whole die, not only the touched nets, and
it was stopped. The ECO has not produced a database.
