Run 8: clock tree with early bank clocks
========================================

``make cts`` built the trees with BUFx12_ASAP7_75t_L and the M5 wire estimate
(flow/pre_cts.tcl), hung the banks on the register tree
(flow/bank_clocks.tcl), repaired setup and then hold in the functional mode
(flow/post_cts.tcl), and repaired hold in capture and then shift mode in
sessions of their own (flow/repair_test_hold.tcl). The stage took 13:30 of
wall time, 7:54 of it in the functional repair. ``make clock-report`` read the
finished database again in a functional session of its own.

Tree
----

.. list-table:: Register clock pins of the finished stage
   :header-rows: 1

   * - clock
     - corner
     - insertion
     - mean
     - skew
     - middle 90%
   * - core_clk (11,443)
     - slow
     - 325 to 454 ps
     - 394 ps
     - 129 ps
     - 104 ps
   * - core_clk
     - fast
     - 167 to 236 ps
     - 203 ps
     - 69 ps
     - 53 ps
   * - apb_clk (78)
     - slow
     - 93 to 97 ps
     - 96 ps
     - 4 ps
     - 3 ps
   * - apb_clk
     - fast
     - 47 to 50 ps
     - 49 ps
     - 3 ps
     - 2 ps

scan_clk reaches both trees through the clock muxes and has no tree of its
own. In capture mode the APB flops sit at 126 ps and the core flops up to
519 ps on scan_clk, which is what the capture repair below pays for.

The core skew is wider than in the trials of run 7 (85 ps at the slow corner),
because the twelve bank buffers now hang from the delay chain at the root of
the register tree and load it with about 100 um of wire each.

Bank clocks
-----------

Each bank's wclk and rclk are driven by a BUFx12 of their own, fed from the
first ungated net up the register tree that leaves at least 70 ps of lead at
the fast corner:

.. code-block:: text

   [INFO FLW-0612] g_bank\[11\]...u_macro: clock from core_clock_regs, lead 73.8 ps early (fast), 136.0 ps late (slow)
   [INFO FLW-0612] g_bank\[6\]...u_macro: clock from delaynet_45_core_clk, lead 83.3 ps early (fast), 156.5 ps late (slow)
   [INFO FLW-0612] g_bank\[7\]...u_macro: clock from delaynet_44_core_clk, lead 103.6 ps early (fast), 200.8 ps late (slow)
   [INFO FLW-0612] g_bank\[5\]...u_macro: clock from delaynet_43_core_clk, lead 92.5 ps early (fast), 199.5 ps late (slow)

Over the twelve banks the lead is 74 to 104 ps at the fast corner and 136 to
201 ps at the slow one, against the plan's 60 ps and about 110 ps. Hold at the
960 bank inputs is met by the lead alone, with no buffer in front of any
macro:

.. code-block:: text

   fast: g_bank[2]...u_macro/wdata_in[5]  198.08  265.54   67.46 (MET)
   slow: g_bank[6]...u_macro/wdata_in[2]  302.08  459.69  157.62 (MET)

The banks move up the tree together, one net a round, and all of them share
the same few root nets, so each move also changes the others' lead. Seven
banks ended at 190 to 201 ps at the slow corner. That is more than the read
data can hold against at the bank read register (218 ps less 10%, less the
derate on the register's own branch), so global routing later found 1,467
hold misses, most of them on ``read_data`` D pins, and spent 24 minutes on
them with BUFx2 only. The next run should stop at the first net that gives
60 to 70 ps at the fast corner for each bank alone, or cap the slow-corner
lead at about 160 ps.

Repair
------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - hold WNS
     - hold endpoints
     - hold buffers
   * - tree built, SDC read again
     - -72.4 ps (203 endpoints)
     - -118.7 ps
     - 3,476
     -
   * - functional setup, then hold (HB cells allowed)
     - +0.08 ps
     - +5.61 ps
     -
     - 4,605
   * - capture
     -
     - -329.8 ps, then +5.86 ps
     - 103
     - 381
   * - shift
     -
     - +5.86 ps, then +6.02 ps
     - 1
     - 1

The database holds 4,987 cells named ``hold*`` after the stage, so the
functional repair added 4,605 of them (its own counter restarts between
passes and reports only the last, 1,066). The capture
misses are the paths between the APB and core trees, which only that mode
times. Shift needed almost nothing, because the functional repair already
fixed the SI pins, which OpenSTA checks in every mode.

Read back in a fresh functional session, the stage's database shows setup
-1.7 ps at ``tx_valid[11]`` (TNS -0.51 ns), hold -33.8 ps at the slow corner
and -21.3 ps at the fast corner (TNS -5.0 ns), and -241 ps on the
``scan_out[6]`` budget. The last one is the shift-mode hold repair putting
delay in front of a chain end whose functional budget is 444 ps. Those are
left to the repair at global routing.
