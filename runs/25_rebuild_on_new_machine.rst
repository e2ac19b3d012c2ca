Run 25: the same commit rebuilt on a new machine
================================================

The machine that held run 24's build folder was replaced before its sign-off report was read.
Run 25 starts ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on the files of
commit d166325, at 12 threads, as run 24 was. Every stage key is content-based, so nothing of
run 24 is reused.

Up to global routing, run 25 gives exactly run 24's figures, so the flow repeats at a fixed
thread count on another machine:

.. list-table:: run 24 and run 25
   :header-rows: 1

   * - figure
     - run 24
     - run 25
   * - bank clock lead at FF (clock-tree stage)
     - 65.2 to 79.6 ps
     - 65.2 to 79.6 ps
   * - port registers from the mean after the first bank-load move (FLW-0653, slow)
     - -22.3 to +39.5 ps
     - -22.3 to +39.5 ps
   * - global route: setup / hold
     - +17.78 / +6.00 ps
     - +17.78 / +6.00 ps
   * - global route: wire estimate
     - 670,158 um
     - 670,158 um
   * - global route: overflow
     - 0
     - 0
