Run 15: gate delay stages after the bank clocks (trial to global route)
=======================================================================

Run 15 asked whether the gate delay stages of run 14 should be set after the bank clocks
instead of before them. In run 14 the bank buffers, hung on the root and the upper nets of the
register tree, loaded those nets after the stages had been sized, so the free registers moved
later by about 20 ps and the ingress registers kept up to +49 ps of offset. Run 15 took run 14's
placed database and ran the clock-tree stage and global route with only the order of the two
scripts swapped in ``post_cts.tcl``. It ran from a separate work tree and build folder, by the
flow's own stage commands, and that order was not committed.

Results
-------

.. list-table:: make clock-report and global route, same placed database
   :header-rows: 1

   * - figure
     - run 14 (stages, then banks)
     - run 15 (banks, then stages)
   * - free register mean when the stages are sized, slow
     - 386.7 ps
     - 442.9 ps
   * - delay stages
     - 285
     - 1,389
   * - core_clk insertion, slow
     - 374.0 to 458.7 ps (mean 409.2)
     - 421.8 to 464.1 ps (mean 444.6)
   * - core_clk skew, slow / fast
     - 84.7 / 45.8 ps
     - 42.3 / 23.1 ps
   * - ingress registers from the mean, slow
     - +25.4 to +49.4 ps
     - -10.0 to +14.0 ps
   * - egress registers from the mean, slow
     - -30.0 to +37.6 ps
     - -9.7 to +7.1 ps
   * - status registers from the mean, slow
     - +39.5 to +41.2 ps
     - +4.1 to +5.8 ps
   * - functional hold endpoints after the tree
     - 3,261
     - 4,710
   * - hold buffers after the tree stage
     - 4,615
     - 5,894
   * - setup at global route
     - -1.67 ps (TNS -3.78 ps)
     - -55.81 ps (TNS -160.0 ps)
   * - hold at global route
     - -4.28 ps
     - -5.31 ps

Reading
-------

The bank buffers on the root nets add about 56 ps to every free register at the slow corner,
which the run 15 order measures and run 14's does not. With the gates levelled against that,
every port register is within 22 ps of the mean at both corners, well inside sign-off's
limit. The price is a fully balanced tree. The skew that run 14's tree keeps appears to help
the longest logic paths, and without it the worst setup path at global route is an
overhead monitor's multiframe age into the read sequencer's bank select
(``multiframe_age[5]`` to ``u_read_sequencer.lane_bank[25]``), 55.8 ps short. The worst hold
path moved to a bank's read data register, because the stages also delay the read registers
and so lengthen the bank lead at the slow corner, where the read data's hold is short. It
also needed 1,279 more hold buffers.

Run 14 therefore stays the main line. A later run can size the stages against the free mean
measured after the bank clocks, but stop short of full balance on the gates behind the long
paths and the bank read registers, or keep both runs' orders and target the port registers
alone. Detailed routing was not run on run 15.
