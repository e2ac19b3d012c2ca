Run 7: why the first clock tree stalled
========================================

Before the clock-tree stage was scripted, we rebuilt the block to detailed
placement (``make place``, 13:57 of wall time, the same placement as run 6:
54,120 cells and 10,881 um2 after synthesis, 12,195 um2 and 50% after detailed
placement, setup slack +20.3 ps and no setup violation with ideal clocks) and
built trees by hand on a copy of the placed database. Each trial took about
80 seconds to the first timing report. The trees used BUFx12_ASAP7_75t_L and
``set_wire_rc -clock -layer M5``, with the bank clock pins taken off the clock
net first.

What the 297 ps was
-------------------

``report_clock_skew`` gave the same kind of figure as the first attempt:

.. code-block:: text

   Clock core_clk
    446.42 source latency u_core_reset_synchronizer.stage2$_DFF_P_/CLK ^
   -175.08 target latency u_connection_table.u_active_gate.u_icg/CLK ^
   --------------
    290.66 setup skew

The target of that pair is the CLK pin of a clock gate, where the enable is
checked. A gate sits at the top of its own branch, so its clock pin is early
by construction, and this is not skew between registers. With both corners
loaded, the latency report also pairs the fast corner's earliest pin with the
slow corner's latest (167 ps against 410 ps for one flop that is at 325 ps in
the slow corner alone). Read one corner at a time and at register clock pins
only, the core tree was:

.. list-table::
   :header-rows: 1

   * - core_clk registers (11,443)
     - slow corner
     - fast corner
   * - ungated (3,720 on the register tree), 10% to max
     - 380 to 405 ps
     - 201 to 217 ps
   * - behind the 434 clock gates, min to max
     - 325 to 410 ps
     - 167 to 209 ps
   * - clock gate CLK pins
     - 205 to 329 ps
     - 107 to 172 ps

The tree builder puts the 434 clock gates on one tree and the ungated
registers on another, and balances the two with a chain of 46 delay buffers
at the root. Gates with a small branch leave their registers up to 55 ps
early at the slow corner, and the two trees are built differently (delay
buffers against long leaf wires), so they do not track between corners. About
85 ps at the slow corner and 50 ps at the fast corner is the real spread.
``-balance_levels`` gave the same tree, and smaller sink clusters (10 sinks,
30 um) a wider one (322 to 441 ps).

Why hold repair stalled
-----------------------

Most hold endpoints are scan links, a QN straight into the next SI, about
30 ps at the fast corner. With ``HOLD_SLACK_MARGIN = 20`` almost every link
needs a buffer:

.. list-table::
   :header-rows: 1

   * - endpoints below
     - 0 ps
     - 20 ps
   * - SI pins
     - 1,260
     - 8,414
   * - D pins
     - 848
     - 2,244

The platform's dont-use list also bars the HB delay cells (``*xp*``), so each
buffer was a BUFx2 of about 10 ps. Repeating the functional repair with a
6 ps margin and BUFx2 only gave:

.. code-block:: text

   [INFO RSZ-0046] Found 2773 endpoints with hold violations.
           0 |  0 |    0 | 0 |  +0.0% | -133.405 | -130184.961 | u_core_reset_synchronizer.stage1$_DFF_P_/D
        1330 |  0 | 2156 | 0 |  +1.2% |  -99.711 |  -88155.461 | u_register_file.status_interrupt$_SDFF_PN0_/SI

and with the four HB cells allowed for hold repair alone:

.. code-block:: text

   [INFO RSZ-0046] Found 2994 endpoints with hold violations.
        1010 |  0 | 1808 | 0 |  +1.4% |  -68.918 |  -34185.562 | g_bank[7].u_deskew_bank.read_data[16]$_DFF_P_/SI

Fixes
-----

- ``HOLD_SLACK_MARGIN`` is 6 ps, the 4 to 6 ps that flat chip-level timing
  loses, in place of 20.
- The HB1xp67 to HB4xp67 delay cells are allowed during hold repair only
  (flow/hold_cells.tcl). The dont-use list is set again right after.
- Skew is reported per corner, at the registers, by ``make clock-report``.
- The bank clock pins hang on the register tree after it is built
  (flow/bank_clocks.tcl). A first version took the lead from the arrival
  difference alone and came out at 38 to 69 ps at the fast corner, because
  the bank buffer and the wire back up the tree take about 40 ps of it, so the
  script now measures the lead and moves a bank up the tree until it holds.

Not done
--------

The spread between gated and ungated registers is left as the tree builder
makes it. Delaying the gates that have small branches would take most of it
out, but was not tried in this session. The trial databases were not routed.
