Run 7: own checks on the detailed-placed netlist
================================================

The project's own checks ran on ``3_place.odb`` of run 7 (RTL of commit 37a30cf, scan swapped
and stitched, before the clock tree). Each script is in ``scripts/`` and each has a self-test
that it rejects a bad input.

.. list-table::
   :header-rows: 1

   * - check
     - measured
     - target
     - result
   * - standard-cell power, virus and sustained runs
     - 29.153 mW and 17.546 mW, ratio 1.662
     - at least 1.3
     - pass
   * - SLVT share
     - 2,812 of 55,265 standard cells, 5.09%
     - at most 32%
     - pass
   * - utilization of the core
     - 49.74% (8,665 um2 of cells, 160 um2 of taps, 3,371 um2 of macros over 24,518 um2)
     - 48%, allowed -1 to +3 points
     - pass
   * - outline
     - die 141.45 x 183.88 um, aspect 1.300
     - 1.3
     - pass
   * - four-state simulation of the RTL
     - 1,043 cycles after reset, none with an unknown control output
     - none
     - pass
   * - scan shift on the netlist
     - 16 chains, 719 or 720 flops, 11,515 scan flops, chains 11 to 15 inverting
     - every chain shifts
     - pass
   * - memory BIST on the netlist
     - ``test=mbist`` ends BENCH PASS
     - passes
     - pass

The power figures come from SAIF of each run's steady window (2,670 ns sustained, 2,225 ns
virus) with every one of 213,373 pins annotated, at the typical corner, with placement
parasitics. The macros are left out of the ratio. With the specification's estimate of 3.5 mW a
macro, the block draws about 71.2 mW on the virus run and 59.5 mW sustained; these are
estimates.

The clock tree is not built in this database, so clock power is only 0.83 mW here. It adds the
same amount to both runs, so the ratio will fall after the tree (design review DR-10) and must be
measured again on the routed database.

The drop at clock cells has not run on real data: it reads the voltage files of a sign-off IR
run, and none exists yet.
