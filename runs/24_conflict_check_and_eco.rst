Run 24: the conflict check, extraction with the kit's cuts, and the ECO
=======================================================================

Run 23's routed database missed setup by 39.7 ps in the read sequencer's conflict check, its ECO
stopped twice on pins without an access point, and sign-off's power and IR checks could not run
because the chains drove ``scan_out`` in functional mode. Run 24 fixes each at its cause and
rebuilds the block from synthesis with ``make`` at 12 threads.

Why the ECO read setup 22 ps worse than sign-off
------------------------------------------------

The ECO session of run 23 read the worst setup path at -62.19 ps, the flow's final report read
the same, and sign-off read -39.7 ps on the same database. The estimates before routing use a
via resistance fitted to routed nets (``flow/layer_rc.tcl``, 24.9 ohm on V1 to V6), and
``set_layer_rc`` writes it into the technology that ``extract_parasitics`` reads, so both
extracted with 1.45 to 3 times the kit's cut resistance. Sign-off sets the kit's figures (17.2,
11.8 and 8.2 ohm) before it extracts. We extracted run 23's routed database both ways and timed
it in func at SS:

.. list-table:: run 23's routed database, func at SS
   :header-rows: 1

   * - cut resistance in the extraction
     - worst setup slack
     - TNS
   * - fitted (24.9 ohm on V1 to V6)
     - -62.19 ps
     - -429.9 ps
   * - the kit's (as in the platform's setRC.tcl)
     - -39.72 ps
     - -188.5 ps
   * - sign-off
     - -39.7 ps
     - -188.5 ps

The final report's hook (``flow/final_report_rc.tcl``), which the ECO sources too, now restores
the kit's cut resistances. On run 23's database the ECO session then counted the same misses as
sign-off: 13 slew pins, 20 setup endpoints at SS, 6 hold endpoints at FF and one at SS (before:
40, 30, 105 and 1), and asked for 154 delay cells instead of 405.

The conflict check
------------------

The worst path of run 23 started at ``lane_bank_select`` and ran through the request of every
lower lane for the same bank, an OR chain across the twelve lanes that synthesis kept as a chain
of AND3 and AND2 gates (six levels for lane 7), into ``stage2_conflict``:

.. code-block:: text

   u_read_sequencer.lane_bank_select[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    0.6253
   _51757_/Y (AND3x1_ASAP7_75t_L) ... _51810_/Y (AND3x1_ASAP7_75t_L)       1.0458
   _80121_/Y (OA21x2_ASAP7_75t_SL)                                          1.2236
   u_read_sequencer.stage2_conflict$_SDFF_PN0_/D                            1.2507
   slack (VIOLATED)                                                        -0.0397

Run 23's ECO stalled on it at -17.9 ps, since sizing cannot shorten a chain. Each lane's lower
requests are now one OR reduction over the lower lanes' selects of that bank (``rtl/read_sequencer.v``,
commit b7824df). The function is unchanged: ``yosys`` (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct``) proved all 2,238 points of the new module against the old one, and a copy with
one planted difference failed. All twelve bench runs pass, and sign-off's function checks on the
new RTL passed (``--only lock,design,bench,coverage,mutants,size``): mutants 96.7% over all
modules and 100% in control logic by the design's own bench, 54,268 synthesized cells.

The setup margin of the flow's repairs goes from 10 to 20 ps, the difference between run 23's
global-route estimate and sign-off on its worst path. It also keeps hold repair off paths with
less setup room than that: OpenROAD's hold repair inserts a buffer only where the setup slack
less the setup margin exceeds the hold shortfall. Run 23 had put a 142 ps delay cell on the
position select into ``lane_bank_select``, which then missed setup by 18 ps routed.

The ECO's placement and route
-----------------------------

In run 23 the router stopped with DRT-1231 on two SE pins of scan flops beside new delay cells.
Each cell that the ECO adds or changes now carries one free site on each side while it is
legalized, and the padding is taken off again after. If the router still stops on DRT-1231, the
stage reads the pins it names from its log, removes the wires of their cells' nets and routes
again, twice at most. The log reader was run on run 23's database with its two logged pins
(both found), an unknown name (rejected) and a log without the error (none).

Rebuild
-------

.. list-table:: run 23 and run 24 by stage (flow's own figures; hold buffers counted by name in each stage's database)
   :header-rows: 1

   * - stage
     - run 23
     - run 24
   * - clock tree: hold buffers
     - 4,644
     - 4,838
   * - clock tree: setup / hold after repair
     - +18.59 / +5.35 ps
     - +20.47 / +4.35 ps
   * - global route: setup / hold (estimate)
     - -17.89 / +6.0 ps
     - +17.78 / +6.00 ps
   * - global route: hold buffers
     - 6,243
     - 5,445
   * - global route: overflow
     - 0
     - 0
   * - detailed route: time at 12 threads
     - 1 h 25 min
     - 1 h 12 min
   * - detailed route: markers by iteration
     - 21,743 / 3,180 / 2,346 ... 0
     - 21,060 / 2,985 / 2,270 / 49 / 2 / 2 / 0
   * - wire / vias
     - 549,874 um / 737,444
     - 539,901 um / 721,562
   * - final report: setup (kit cuts from run 24 on)
     - -62.19 ps (fitted cuts)
     - +2.09 ps, TNS 0
   * - final report: hold at FF
     - -11.59 ps (fitted cuts)
     - -3.93 ps (a connection table word)

The routed database meets setup before the ECO. The ECO session counted no slew, capacitance or
setup miss on it, and 6 hold endpoints at FF.

Sign-off of the routed database
-------------------------------

The whole sign-off run on the routed database (``SIGNOFF_VARIANT=base``) was run beside the ECO
and stopped after its mutant check, because the two runs together ran out of memory and the
kernel killed the routing check's ``openroad``. So routing stands as an error of that run, not a
miss of the design. Size, structure, design, grid, lvs, equiv, placement, crossings, parasitics,
corners, rtl and mutants passed. Setup was met at every corner. Slack failed on hold alone:
-2.46 ps at FF on 5 endpoints and -1.72 ps at TT on 2. Electrical passed, apart from the
pending row that still named run 23's slew pins.

The ECO
-------

The ECO session counted 0 slew, 0 setup and 6 hold endpoints at FF on the routed database. Its
first round added 108 delay cells, padded 111 cells for legalization and changed 221 nets. Its
route of those nets started at 2,497 markers and kept about 2,300 for three iterations
(2,309 and 2,308, all metal spacing on M1 and M2, 956 and 1,344), as run 23's ECO did, then
fell to 21, 6, 6 and 0. No pin lost its access point (no DRT-1231), so the retry was not used.
After its own route and extraction the session read::

   ECO round 1: misses ... all 0

and no second round ran. We did not find why the first three iterations hold about 2,300
spacing markers; they are cleared by the later iterations, which cost about 20 minutes.

Sign-off of the ECO database
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` then ran on the ECO's database and wrote its figures to
``runs/signoff.csv``. The machine was shut down after that, and its report, its verdict, the
own checks (``make -k checks``) and ``make ir-layers`` were lost with the build folder. The
recorded figures:

.. list-table:: run 24, sign-off figures before and after the ECO
   :header-rows: 1

   * - figure
     - routed database (base sign-off)
     - ECO database (``runs/signoff.csv``)
   * - setup slack, worst mode and corner
     - met (final report +2.09 ps at SS)
     - +14.46 ps
   * - hold slack, worst mode and corner
     - -2.46 ps at FF, 5 endpoints
     - +5.35 ps
   * - timed endpoints
     -
     - 75,877 (246 excepted)
   * - cell area
     -
     - 9,870.62 um2
   * - wire length
     - 539,901 um (router)
     - 540,019 um
   * - power
     -
     - 141.466 mW (estimate: typical-only SRAM model)

What is not known from run 24: the verdict of the ECO database, the IR drop and the drop at
clock cells of the new grid on a database of its own, and the own checks on that database.
Run 25 rebuilds the same commit to find them.
