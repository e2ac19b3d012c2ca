Run 9: global routing
=====================

``make global-route`` routed the clock-tree database on M2 to M7 with the
platform's layer adjustment of 0.25, after flow/pre_global_route.tcl had read
the functional SDC again (the stage otherwise loads the placement SDC, whose
port budgets still count from the clock source). The stage took 44:22 of wall
time: 4:22 of pin access, 2:36 for the first route, 24 minutes of hold repair
and 9 minutes for the incremental route that followed it.

Congestion
----------

The router needed eleven extra iterations and then reported no overflow:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 11/30
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              558807        204514           36.60%             0 /  0 /  0
   M3              780183        331925           42.54%             0 /  0 /  0
   M4              602728        122485           20.32%             0 /  0 /  0
   M5              609864        150644           24.70%             0 /  0 /  0
   M6              450881         98051           21.75%             0 /  0 /  0
   M7              426874         31823            7.45%             0 /  0 /  0
   Total          3429337        939442           27.39%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 663675 um

The snapshot at the fifth congestion iteration had 374 gcells over capacity by
one track, all of them horizontal. 306 of them lie between x = 70 and 80 um,
which is the east column of the bank array (72.7 to 81.1 um), and between
y = 60 and 140 um. Their nets are ``macro_read_data`` and read-sequencer nets
crossing the macros, where M6 is the only horizontal layer. This is the hot
spot the plan expects, one column further west than the crossbar itself.
By the tenth iteration one gcell was left, and none at the end, so the
adjustment was left as it is.

Timing
------

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS
     - hold
     - other
   * - before repair (global-route parasitics)
     - 168 endpoints failing
     - 1,467 endpoints failing, worst -46 ps (``read_data`` D)
     - 50 slew, 1 capacitance
   * - after repair_design and repair_timing
     - +0.34 ps, TNS 0
     - 43 endpoints, worst about -0.7 ps
     - 18 slew (worst 956 ps against 320), 1 capacitance

Most of the hold misses were the bank read registers, where the read data
comes 218 ps after an rclk that leads the register by up to 200 ps at the
slow corner (run 8). The repair used BUFx2 only, because the dont-use list is
set again at this stage, and took 24 minutes. It added 3,050 hold buffers
(8,037 in the design, out of 72,083 instances with 5,480 taps), and area went
from 12,778 to 13,531 um2 (52% to 55%).

The 18 slew violations appeared after the last detailed placement. The worst
is a ``lane_bank_select`` register whose QN also breaks its capacitance limit
(63 fF against 46 fF). No further repair_design pass was run on them.

Not done
--------

No layout picture of the global route was made: the GUI of this OpenROAD
build could not write images (GUI-0078), so the hot spot was judged from the
congestion snapshots' coordinates.
