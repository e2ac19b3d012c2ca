Run 16: more room on M2 and M3 at global route (trial)
=====================================================

Run 14's detailed router left 24,972 markers after its first iteration, two thirds of them on M2,
while global route had used M2 to 35.7% and M4 to M7 to 7 to 24% of their resources. The
platform reduces every layer's capacity by the same 0.25, so the global router fills M2, where the
cells' pins are reached, as freely as the empty upper layers. Run 16 took run 14's clock-tree
database and ran global route again with ``set_global_routing_layer_adjustment`` at 0.5 on M2 and
0.4 on M3 in ``pre_global_route.tcl``, from a separate work tree and build folder.

.. list-table:: global route, same clock-tree database
   :header-rows: 1

   * - figure
     - run 14 (0.25 on every layer)
     - run 16 (M2 0.5, M3 0.4)
   * - M2 demand
     - 200,226 (35.7%)
     - 158,807 (42.7% of the reduced resource)
   * - M3 demand
     - 323,935 (41.4%)
     - 279,283 (46.6%)
   * - M4 / M5 / M6 / M7 demand
     - 125,468 / 148,843 / 99,453 / 28,460
     - 159,365 / 190,423 / 108,068 / 43,025
   * - overflow
     - none
     - none
   * - wire length
     - 655,857 um
     - 666,732 um
   * - hold buffers added
     - 1,022
     - 1,014
   * - setup
     - -1.67 ps (TNS -3.78 ps)
     - -2.92 ps (TNS -5.00 ps)
   * - hold
     - -4.28 ps (five endpoints)
     - +4.47 ps

The wires that left M2 and M3 (21% and 14% of their demand) went to M4 to M7, for 1.7% more wire
and no loss of timing to speak of. Whether the detailed router is faster on this database is not
known from global route alone.
