Run 10: detailed routing and finishing
======================================

``make finish`` started on the global-route database of run 9 and ran
detailed routing with the flow's defaults (up to 64 iterations, M2 to M7). The first iteration of a flat block of this
size is slow on this machine:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 10257 violations.
       elapsed time = 00:05:13, memory = 19297.07 (MB).
       Completing 60% with 20123 violations.
       elapsed time = 00:14:26, memory = 21417.95 (MB).

The first iteration ended after 35:16 of wall time (4:33:48 of CPU, 25.0 GB
at peak) with 34,999 violations, most of them end-of-line keep-out, spacing
and shorts on M2 to M5:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 34999.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      459      0    638      0   1969      0   2066      0    541      0     23      0      2
   Short                0      1   2264    105    782     29    255    184    357      9     52      3     13
   eolKeepOut           0      0   6594      0   1120      0   3508      0   2538      0     27      0      3
   Total wire length = 552988 um.
   Total number of vias = 779096.

No signal wire was put on M8 or M9. The second iteration had just started when
the session that ran it ended, which stopped the router, so there is no routed
database, no fill, no final report and no GDS from this run. Whether the later
iterations clear the markers was not seen. The same chain was started again on
the same global-route database (run 11).

The target chain is ``make finish NUM_CORES=8``: detailed route, filler cells,
density fill, the final report with extracted parasitics (M8 and M9 get their
resistance in flow/final_report_rc.tcl), and the GDS. ``make final-timing
NUM_CORES=8`` then reads the final database with the extracted parasitics per
corner and prints setup and hold for each, and ``make layout-image`` draws
runs/flexe_slice_layout.png from the GDS.

Not checked
-----------

Routing violations, the final slack per corner, the GDS and the layout
picture are all still open. None of the finishing scripts (final_report_rc.tcl,
final_timing.tcl, scripts/layout_image.py on a GDS) has run on this design yet.
final_timing.tcl was tried once on the global-route database without
parasitics, only to check that it runs.
