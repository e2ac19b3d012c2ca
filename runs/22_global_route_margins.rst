Trial 22: repair margins at global route
========================================

Run 20's routed wires read 46.6 ps more setup delay than global route predicted on the worst
path (+0.89 ps there, -46.4 ps in sign-off), and the scan links that held +6 ps at global route
missed hold by up to 6.05 ps at FF. Trial 22 asks what it costs to take that margin at global
route instead of in the ECO. It repeats run 21's global-route stage on run 21's clock-tree
database, with only the repair margins changed on the flow's command line, at 3 threads beside
run 21's detailed route. It was not routed further.

.. list-table:: global route, run 21 against trial 22
   :header-rows: 1

   * - figure
     - run 21
     - trial 22
   * - margins: setup / hold / slew / capacitance
     - 0 / 6 ps / none / none
     - 50 ps / 12 ps / 20% / 5%
   * - repair_design
     - 23 slew violations repaired
     - 84 slew violations, 165 buffers on 81 nets
   * - setup repair
     - 35 endpoints under 0 ps
     - 203 endpoints under 50 ps; 60 buffers, 260 cells resized (179 by Vt), 1 cloned
   * - hold repair
     - 18 hold buffers; one endpoint left (``RSZ-0064``)
     - 2,571 endpoints under 12 ps, 791 hold buffers, none left
   * - worst setup slack after the stage
     - +0.89 ps
     - +11.34 ps
   * - slew pins over 320 ps in the stage's report
     - 57 (worst 396.5 ps)
     - 51 (worst 417.6 ps)
   * - overflow
     - none
     - none
   * - cell area
     - 13,360 um2 (54%)
     - 13,588 um2 (55%)
   * - stage time
     - 15 min at 8 threads
     - 57 min at 3 threads

A setup margin of 50 ps costs little at global route: only 203 endpoints lie within it. The
hold buffers that follow take most of it back, because the hold repair keeps setup slack only
above zero, so the worst path ends at +11.34 ps, not +50 ps. With run 20's 46.6 ps of
difference between global route and the routed wires, that would still leave about -35 ps of
setup at sign-off. The slew pins that the report still lists sit on nets whose loads the
repair leaves over the limit at both margins. They have not been traced to a cause. The margins
are not taken into the flow: the ECO on the routed database remains the way to close timing.
