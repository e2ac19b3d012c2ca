Design review
=============

The plan of the FlexE slice was checked three times against the statement of
work by working concrete cases through it. DR-1 to DR-11 are the findings on
the architecture, R2-1 to R2-4 those on the plan with its floorplan and
budgets, R3-1 to R3-6 those on the revised power grid, and R4-1 to R4-6
those on the rebuilt clock tree of release 1.1 (R4-7 to R4-10 from a second
review of the section as the trials left it, R4-11 to R4-16 from a third, of
its clock slew repair). The reviewers of the last two
had only the statement of work and the plan.
Each row gives the failing case, the fix now in the design and what covers
it. A testbench run is named by its ``+test`` name. A run of the flow that
does not exist yet is marked pending.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - With R = 1 and a strobe every cycle, a lane writes 10 addresses in 11
       cycles while reads advance 11. The fill falls by one every 11 cycles
       and egress drops to 10.9 blocks a cycle.
     - high
     - An egress overhead cycle after every R rounds holds the read pointers
       and is sent with ``tx_valid`` high and ``tx_overhead``. Figures count
       every block.
     - sustained, at small R over many overhead periods
   * - DR-2
     - A swap keyed on one reference instance never happens while it is
       unlocked. Keyed on a bank address it fires 4R times a multiframe, and
       one swap instant hits every group not aligned with the reference.
     - high
     - Written standby entries are marked, a swap names a group and takes
       effect at its next multiframe start by wide counts. Standby writes
       are refused while a swap is pending.
     - swap
   * - DR-3
     - ``core_rst_n`` pulses low for 4 cycles during an APB write. The core
       still performs the write while the APB side answers
       ``apb_pslverr``, and a toggle handshake replays the last access.
     - medium
     - Four-phase handshake with the outcome returned on the acknowledge. A
       request already high when the core leaves reset is refused.
     - core_reset, apb_reset, apb
   * - DR-4
     - Sign-off reads ``cells`` = 100,000 as the planned size and allows
       150,000 synthesized cells.
     - medium
     - No change to the limit, which is a ceiling at twice the estimate. The
       target stays 50,000.
     - first synthesis record
   * - DR-5
     - ``rx_valid[0]`` is high and ``rx_valid[1]`` low for one cycle. The
       odd bank ends one position late for every later slot, and nothing is
       flagged.
     - medium
     - The write address moves only when both lanes are valid. A single valid
       is a counted lane error that drops frame lock.
     - lane_error
   * - DR-6
     - At 128 words a lane the group tolerates 91 to 100 addresses of skew
       (116.5 to 128 ns with the guard), not the 140 ns required.
     - medium
     - None within the 128-word macro, which would need 147 words. The
       shortfall stays a listed miss.
     - deskew, at the worst phase, at the tolerance and one beyond
   * - DR-7
     - The block leaves 7 cycles after the strobe at the pins, not 6. Two
       reserve stages would make 9, over the limit of 8.
     - medium
     - Latency is stated at the pins as 7, with one reserve stage.
     - sustained, which checks it on every strobe
   * - DR-8
     - A read and a write meet on one address. The SRAM returns the old word
       but a flag read a cycle later is the new block's, so a data block can
       leave as a control block.
     - low
     - The flag is registered from the same address at the SRAM read edge.
     - deskew, at the tolerance edge
   * - DR-9
     - 100 mW over 150 x 195 um is 3.4 W/mm2, about 8 over the bank array,
       from six bumps a rail. Scaled from a grid of this pitch that is 2.8%
       or more against 2.4%, mostly in M8 and M9.
     - high
     - A drop budget per layer, M8 and M9 sized over the bank array in the
       first grid, M5 to M7 straps reserved before the crossbar, sparse M6
       over the macros.
     - IR map of run 19 before the grid work (3.31% at the macros, 2.89% at
       a clock cell, sign-off's power); IR trial of the revised grid on run
       21's database (1.72% and 1.52%); the map after the grid work on the
       rebuilt database (pending)
   * - DR-10
     - Clock power is common to the virus and sustained runs, so the ratio
       is about 1.29 to 1.32 and falls as clock and hold buffers are added.
     - medium
     - Tables, flags and counters are clock gated, and the virus adds any
       further activity the design allows.
     - power ratio of virus and sustained from the first placed netlist,
       then at every full pass (pending)
   * - DR-11
     - A 60 ps bank clock lead built at SS is about 32 ps at FF, while the
       macro needs 50 ps of hold plus 8 ps. Hundreds of the 960 macro inputs
       fail hold at FF.
     - medium
     - The lead is at least 60 ps at FF (about 110 ps at SS). The MBIST mux
       stays ahead of the input registers.
     - FF hold at the macro pins after the clock tree, with the count of hold
       buffers, first full pass (pending)
   * - R2-1
     - The alignment window had no margin for overhead pauses and gap
       jitter. A group aligned at the window edge could read words not yet
       written or lose words not yet read.
     - high
     - A guard of 4 addresses at both ends of the window at alignment, and a
       stated rule on gaps in the interface specification.
     - guard
   * - R2-2
     - An instance that fails kept sending old client data as valid blocks,
       and a table loaded before its source aligned read undefined memory.
     - high
     - A valid entry whose source is not aligned sends the error block.
     - conflict, where a source loses its input while its slots are selected
       and a table is loaded before its sources align
   * - R2-3
     - The per-layer IR budget of 1.2, 0.6 and 0.6% summed to 2.4% at virus
       power, while clock buffers and gates must stay within 1.6%.
     - high
     - The whole supply path is sized to 1.6%, split 0.8, 0.4 and 0.4%.
     - IR map of the first full pass and the project's clock-cell drop script
       (pending)
   * - R2-4
     - In scan capture the APB and core trees both carry ``scan_clk``, and
       paths between them race for hold. No mode times them.
     - medium
     - A capture mode in the constraints and in sign-off, with its own hold
       repair in the flow after the clock tree.
     - capture mode of the full sign-off run (pending); at placement its five
       paths between the trees met hold by 55 ps or more
   * - R3-1
     - The 1.8 um M8 and M9 straps stand 0.2 um apart, where the technology
       LEF asks 1.0 um between wires wider than 1 um. Spaced legally, the
       fill falls to 64% and the worst clock cell to about 1.7%.
     - high
     - Kept. The kit's deck reports these gaps as M8.S.8 and M9.S.8, a class
       that stock blocks break too and that the earlier grid's 0.4 um gaps
       already broke (86 and 68 markers in run 21's sign-off). No signal uses
       M8 or M9. Narrow straps at the LEF's spacing and 80% fill read 1 mV
       more at the cells in an IR trial, since sign-off feeds each strap over
       a square as wide as the strap.
     - sign-off drc on the rebuilt database; IR trials of run 23
   * - R3-2
     - The spread over the macros reaches 8.9 mV, so a clock cell in a
       channel row beside the hottest macro could read about 12.7 mV (1.8%).
     - medium
     - No change before the rebuild. Run 21's placement had no clock cell
       there, and the rebuilt database is judged by the clock-cell script.
       If one lands there, the fix is to keep clock buffers out of those
       rows.
     - clock-cell drop script on the rebuilt database (pending)
   * - R3-3
     - The twelve bumps hold only if the slice's origin sits 25 um west and
       south of a VDD bump. Slices abutted on the chip's 50 um array at
       other phases get as few as six bumps.
     - medium
     - The phase and polarity are a placement rule in the integration notes.
     - integration notes
   * - R3-4
     - The plan's strap track counts took one strap of each pair and no
       clearance, so M6 over a macro row loses 35 or more tracks, not 29.
     - low
     - Counts redone with the LEF's 0.072 um clearance to wide wires. About
       489 of 524 M6 tracks stay free against about 220 needed.
     - plan, power grid
   * - R3-5
     - Strap pitches of 10.8, 5.4 and 2.7 um are not whole tracks, and the
       M7 pair's 0.672 um between centres is 10.5 tracks, so straps fall off
       the routing tracks.
     - low
     - Pitches of 10.752, 5.376 and 2.688 um, offsets on the tracks, and
       0.16 um between the M7 straps of a pair.
     - flow/pdn.tcl
   * - R3-6
     - The plan's memory and power sections still counted 3.5 mW a macro and
       42 mW in the SRAMs, while the grid is sized to sign-off's 9.7 mW a
       macro, and two differences in the IR text were misstated.
     - low
     - Both sections now state sign-off's figures and where the 9.7 mW comes
       from, and the figures are corrected.
     - plan
   * - R4-1
     - The new tree puts each gate at the centroid of its registers, so the
       flag gates of every bank stand in its 8 um channel, also beside the
       hottest macro, where the plan estimates about 1.8% against the 1.6%
       limit. The plan's clock-cell figure was measured on the old tree.
     - high
     - The clock-cell drop was solved on a trial database on the same basis
       as the release. The gates in the channels read at most 1.25%, and the
       worst cell is a tree buffer at a channel row end beyond the last M5
       strap (about 1.54%). Clock cells are kept out of those row ends by
       ``flow/clock_row_ends.tcl``.
     - run 28, IR at clock cells; ``make check-clock-cell-drop`` at sign-off
   * - R4-2
     - The APB tree (about 90 ps at SS) and the core tree (about 330 ps)
       share only ``scan_clk`` ahead of their muxes, so a scan link from an
       APB flop to a core flop and the handshake paths in capture race by
       more than 200 ps.
     - medium
     - No change to the structure. Shift runs at 100 MHz, so the hold cells
       that the shift and capture repair put on these few paths cost no
       timing. Their count is a class of the hold cell table.
     - run 28, hold cells by class
   * - R4-3
     - The plan's hold cell estimate did not follow from its own classes: at
       least 550 links between leaves stay, and gates up to 45 ps late at SS
       make gate-to-gate paths fail.
     - medium
     - The estimate is now by class, from the trials' census.
     - run 28, hold cells by class
   * - R4-4
     - The reference of the input port hold was left open, and with 16 ps of
       room the late derate on the register's clock and the gated registers'
       pull on the mean decide it.
     - medium
     - The plan states the reference (the mean arrival of all core registers
       at each corner, as a number) and the room, about 2 ps, and counts the
       input port hold cells as the largest class.
     - plan, Clock tree; run 28
   * - R4-5
     - ``test_mode`` is asynchronous to every clock and the clock mux is not
       glitch-free, so a change of mode can send a runt pulse to every flop,
       and the core leaves test mode with scan data in its flops.
     - medium
     - The interface specification states that ``test_mode`` changes only
       while both clocks are stopped, and that a core and an APB reset
       follow a return to functional mode.
     - interface specification, Scan
   * - R4-6
     - The macro input setup row used 110 ps of lead where the text derived
       113 ps, and a lead built at SS against a gated register that is early
       could fall short.
     - low
     - The rows use 113 ps. The flow reads the lead at the fast corner only,
       against the earliest register that drives the macro, gated or not.
     - ``flow/bank_clocks.tcl`` report at the clock-tree stage
   * - R4-7
     - The clock-cell figure of the plan is still the old tree's, and the new
       one keeps tree buffers in the channel rows beside the macros, where
       the plan's own estimate is about 1.8%.
     - high
     - On the trial basis trial B's worst clock cell reads 1.76% against
       release 1.0's 1.71% (1.57% at sign-off), so it may come near the limit
       at sign-off. Moving clock cells out of the channel row ends brings it
       to 1.64% on that basis (``flow/clock_row_ends.tcl``, trial 31).
       Each rail is judged alone, against the 0.7 V supply.
     - runs 28 and 30, ``make ir-trial-tree``; ``make check-clock-cell-drop`` at the next sign-off
   * - R4-8
     - Hold is worked only at the fast corner, while a scan link or a short
       path between a gate 18 ps early and one 45 ps late at SS sees 63 ps of
       skew there.
     - medium
     - The hold repair and sign-off judge hold at SS and FF together, and the
       hold cell counts are totals over both corners. The plan's arithmetic
       stays at FF, where the margins are smallest for most paths.
     - run 29, sign-off slack at SS and FF
   * - R4-9
     - The plan asks 60 ps of bank lead at FF, which five banks of this tree
       cannot get even from the clock mux output, and by the plan's own
       arithmetic 32 ps would hold, so the 161 macro inputs that took hold
       cells are not explained by the bank figure.
     - medium
     - The lead is read against each bank's earliest input register, and
       inputs whose own register clocks earlier than that, or whose derates
       exceed the estimate, take hold cells. The plan states what this tree
       gives and that hold cells cover the rest.
     - plan, SRAM read and hold; run 28, bank input class
   * - R4-10
     - The port budgets treat the clock derate as cancelling against the
       mean for setup, but charge the whole late derate for input hold.
     - low
     - The mean is a number from the propagated arrivals, so the
       hold estimate bounds the worst case. Applied to setup it would cost
       the egress lanes 17 ps of their 168 ps, which still pass.
     - sign-off port budgets, run 29

   * - R4-11
     - The 55 ps limit at SS on the placement estimate is about 38 ps at TT
       for the cells, but the wire's share does not scale with the corner,
       and nets spread over 70 um or more routed up to twice their estimate
       (run 30). A 120 um net at 55 ps could route to about 76 ps at TT.
     - high
     - No change before run 36, whose sign-off reads routed clock slew at TT
       on every register clock pin. If it fails, the next tree bounds the
       spread of every clock net (about 60 um) instead of its estimated slew.
     - run 36 sign-off, clocks (pending)
   * - R4-12
     - Upsizing, or a split with the new half beside the old driver, cannot
       repair a net whose slew is mostly wire, and the repair has no step
       after BUFx16f.
     - medium
     - The split beside the driver stays on the whole tree, because halves
       placed at their centroids lengthened the nets above up to the root in
       trials 33 and 34. A net left over the limit is printed (FLW-0753);
       run 36 left one, the bank feed, whose loads are bank clock buffers.
     - runs 33 to 36; run 36 sign-off (pending)
   * - R4-13
     - ICGx1 cannot drive 9 registers over 20 um within the limit (about
       120 ps at SS), so 284 gates took one more leaf. ICGx4 or ICGx5 have
       the same clock-pin capacitance and would drive them with less delay.
     - high
     - No change. The plan fixes the gate wrapper's cell as ICGx1, so the
       leaf stays, and its delay is inside the gate's own delay that step 3
       balances.
     - run 36 clock-tree stage, FLW-0752
   * - R4-14
     - A gate that the tap search misses by 35 ps at SS clocks its registers
       about 18 ps late at FF, which fails a scan link from another leaf and
       costs setup on the paths it launches. The plan's table still showed
       trial B's figures.
     - high
     - The miss shows as setup: run 36's worst path at global route (+10.06
       ps) launches from the aligner's pointer gate behind its new leaf.
       Hold cells repair the links. The figures of the new tree are in the
       run 36 record.
     - run 36, global route and sign-off (pending)
   * - R4-15
     - The shared BUFx4 feed of eight gates is over the limit and slower than
       the 25 ps the tap search assumes, and the repair at the end of the
       tree stage upsizes it after the gates are balanced, moving up to 96
       registers earlier with nothing to balance them again.
     - medium
     - No change for run 36: its repair at the end upsized 36 buffers and
       split 20 nets after balancing, and the clock report reads the gated
       registers and port registers afterwards. A later tree should size the
       feeds at their load before step 3.
     - run 36 clock report
   * - R4-16
     - Upsizing the buffer fed by the clock mux loads the mux's output as a
       split would, and nothing checks the mux output, whose cell synthesis
       chose.
     - low
     - The mux output reads 39.7 ps at SS at global route in run 36, with
       three loads. It is read in the clock report's paths.
     - run 36, global route report
