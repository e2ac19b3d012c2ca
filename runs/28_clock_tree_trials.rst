Run 28: clock tree trials to global routing
============================================

Run 27 found the cost of release 1.0's core tree: 932 dummy-load inverters, BUFx12 everywhere,
three BUFx12 levels under gates of 9 to 66 registers, free registers padded to 12 cells deep to
match, 324 delay stages in front of the gates, and 2,805 scan links between branches that took
hold cells. Run 28 tried trees that remove those causes. Every trial starts from run 26's placed
database (the stage keys up to placement are the same at 12 threads), runs ``make global-route``
at 12 threads in a build folder of its own, and is judged by ``make clock-census`` (placement
estimates, with the 5% derates), the hold cells by class, setup at global routing, overflow and
the clock power on one basis.

Quick experiments
-----------------

Before the trials, the tree builder alone was run on the placed database in sessions of a few
minutes, with the post-tree scripts, and the arrivals of free and gated registers read at both
corners. The lines below are from those sessions (slow corner, placement estimate, no derate).

.. list-table::
   :header-rows: 1

   * - builder and scripts
     - clock cells
     - free registers, mean
     - gated registers, mean
   * - release 1.0's arguments (BUFx12 only)
     - 3,548
     - 409 ps
     - 403 ps
   * - the same without dummy loads
     - 2,622
     - 406 ps
     - 393 ps
   * - BUFx4 to BUFx12, no dummy loads, no padding for the gates
     - 2,628 to 2,717
     - 281 to 382 ps
     - 372 to 384 ps
   * - the same, gates' subtrees replaced by leaves and the gates re-hung
     - 1,319 to 1,506
     - 305 to 323 ps
     - 330 to 348 ps

Removing the dummy loads took 926 cells and changed nothing else. The gates' subtrees are where
the BUFx12 went (1,629 of 2,197), and without the builder's padding the free registers sit about
110 ps earlier. A gate with its own leaves has 55 to 95 ps of own delay, and the register tree's
levels are about 50 ps apart, so re-hanging gates leaves a residual of tens of picoseconds.

Trials
------

**A.** Gates' subtrees replaced by leaves after the builder, each gate hung on the register tree
at 0.2 ps/um of distance, bank buffers hung on tree nets as in release 1.0. The banks moved up to
the clock mux output, and twelve bank wires on that net made the whole tree about 110 ps later
(434 ps mean at SS against about 320 ps possible). Gates went up to 68 um away for a tap, and
global routing read 49 ps of wire on one of them:

.. code-block:: text

   151.87   49.04  471.18 ^ g_instance[1].u_overhead_monitor.u_field_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
   ...
   worst slack max -12.51

**B.** Bank buffers on a BUFx12 feed in parallel with their tap's driver, so no bank wire loads a
tree net. Gates that drive their registers directly share a BUFx4 feed with up to eight
neighbours, a gate may take a feed of its own to reach between two levels, distance costs
0.5 ps/um, and the scan chains are regrouped by clock leaf (``flow/scan_order.tcl``, 1,673 links
between leaves of about 11,500). This is the tree of commit b0c5c56.

**C.** The gates' leaves built before the builder, which then makes only the trees of the two
muxes (``-clk_nets``), and the gates hung on either of its trees, at most 60 um away. The bank
lead target lowered to 40 ps at FF and the mux output kept free of banks. The builder's tree for
the gates has long leaf wires (84 ps to one leaf buffer at global routing), and global routing
added 968 hold cells between branches that the placement estimate had not shown.

**D.** C with the core input ports repaired against -2 ps of minimum input delay in the
functional session, to save the capture session's second cell. The 116 cells only moved from
the capture repair to the functional one (2,382 against 2,383 after the tree), so D was stopped
after the clock-tree stage.

A further session moved the leaves of late ingress registers up one net. All 116 moved at once
made the whole tree 70 ps later, and with two a net only two moved, so the input ports keep
their hold cells (plan, Clock tree).

.. list-table:: Trials against release 1.0 (census: placement estimate, with derates)
   :header-rows: 1

   * - figure
     - run 26
     - A
     - B
     - C
   * - clock cells
     - 3,910
     - 1,381
     - 1,533
     - 1,387
   * - ``core_clk`` mean insertion SS / FF
     - 434 / 229 ps
     - 433 / 210 ps
     - 341 / 173 ps
     - 329 / 166 ps
   * - hold cells after the tree (functional / capture / shift)
     - 4,838 (4,381 / 457 / 0)
     - 4,753 (3,748 / 1,003 / 2)
     - 2,229 (1,453 / 770 / 6)
     - 2,383 (1,747 / 634 / 2)
   * - hold cells after global routing
     - 5,445
     - not counted
     - 2,735
     - 3,575
   * - setup / hold at global routing
     - +17.78 / +6.00 ps
     - -12.51 / +5.94 ps
     - +21.67 / +6.03 ps
     - +7.23 / +6.00 ps
   * - overflow, wirelength
     - 0, 670,158 um
     - 0, 672,540 um
     - 0, 681,615 um
     - 0, 677,957 um

.. list-table:: Hold cells by class after global routing
   :header-rows: 1

   * - class
     - run 26 (final)
     - B
     - C
   * - input port to register
     - 1,676
     - 1,439
     - 1,597
   * - scan link
     - 2,927
     - 459
     - 521
   * - functional, between branches
     - 296
     - 349
     - 1,156
   * - bank input
     - 0
     - 161
     - 3
   * - output port (capture)
     - 180
     - 105
     - 99
   * - bank read register
     - 173
     - 86
     - 33
   * - no functional path (capture)
     - 160
     - 69
     - 78
   * - functional, within one branch
     - 142
     - 67
     - 86

B has the best setup and the fewest hold cells and goes to the rebuild. Its 161 bank input cells
come from five banks that reach the mux output with 38 to 41 ps of lead at FF, short of the 65 ps
aimed at (C's lower target and C's tree gave those banks 44 to 55 ps, but C lost far more
elsewhere). The input ports are now half of B's hold cells.

Clock power
-----------

On one basis (the project's virus and sustained SAIF, TT, placement estimate, on the clock-tree
stage's database, ``scripts/power_ratio.tcl``), the clock network draws 11.19 mW in release 1.0
and 7.08 mW in B, 37% less. Scaled to sign-off's figure for release 1.0 (12.20 mW), B's tree is
expected at about 7.7 mW. The standard cells draw 45.78 and 41.47 mW at virus and 33.31 and
29.14 mW sustained, so the ratio rises from 1.375 to 1.423. These figures rest on placement
estimates; sign-off's own come from run 29.

IR drop at clock cells
----------------------

Design review R4-1 asked for the clock-cell drop of the new tree before it is accepted. ``make
ir-trial-tree`` gives a database before routing a virus power table of its own (the project's
SAIF at TT, placement estimate, macros at sign-off's 9.67 mW) and solves the drop on its grid
with sign-off's feed points. That basis reads high, since the SAIF's steady window toggles the
ingress about five times as often as sign-off's whole run, so trials are compared with release
1.0's database run through the same target. Trial C was solved (its tree buffers above the gates
are the builder's, as in B):

.. list-table:: Worst clock cell, % of 0.7 V at virus power
   :header-rows: 1

   * - database
     - VDD
     - VSS
   * - release 1.0, sign-off's voltage files
     - 1.57 (``clkbuf_3_7_0_core_clock_regs``)
     - 1.49
   * - release 1.0, trial basis
     - 1.71
     - 1.54
   * - trial C after global routing, trial basis
     - 1.68 (``clkbuf_3_7_0_core_clock_regs``)
     - 1.51
   * - trial C, sign-off's power for shared cells, the rest scaled (estimate)
     - 1.54
     - 1.47

The 43 gates in the bank channels, the flag gates among them, read at most 1.25% on the trial
basis. The worst cell is a level-3 buffer of the register tree at (71.44, 124.88) um, at the east
end of a channel row beside bank 5. The last core M5 straps stand at x = 67.06 and 69.74 um there,
so the last 2.2 um of the row is fed from one side only, and the rest of the row reads 1.28 to
1.37%. Moved 3 um west, between the straps, the cell reads 1.39% (estimate). 77 clock cells of
the trial stand in such row ends. Keeping clock cells out of them is left for the next rebuild,
since run 29 had started on commit b0c5c56.

Input port feeds (trial E)
--------------------------

The input ports are half of B's hold cells. Trial E grouped the 131 leaf buffers of the input
registers under 22 BUFx12 feeds of their own and hung each feed where its registers clock 12 ps
ahead of the free mean at SS, as the gates are hung. The input registers then clocked -10.8 to
+2.2 ps from the mean at FF (B: up to +17.6 ps) and -31.0 to -3.8 ps at SS, inside the 44.45 ps
port skew limit. After the tree the input port cells fell from about 1,410 to 1,097 and the total
from 2,229 to 1,948, but global routing then added 846 cells where B's added 506 (bank inputs 247
against 161, gate-to-gate paths 578 against 349), so E ended at 2,794 against B's 2,735, with
setup +20.55 ps. E was not adopted. Global routing moves the gated branches against each other
by more than the clock-tree stage's estimate sees, which is where the hold cells of both trials
are decided.

Clock cells at the channel row ends
-----------------------------------

``flow/clock_row_ends.tcl`` (in the flow from run 30, not in run 29's) moves every clock cell whose centre stands east
of the last M5 strap pair of its bank channel to the middle between the last two pairs. On B's
tree it moved 75 of 1,533 clock cells and changed the mean arrivals by under 1 ps. On the trial
basis the worst clock cell went from 1.76% to 1.65% VDD (``clkbuf_3_7_0_core_clock``, now at
x = 68.42 um beside bank 5) and from 1.52% to 1.51% VSS, against 1.71% and 1.54% for release 1.0
on the same basis. Release 1.0 read 1.57% at sign-off, so B's tree may read near 1.6% at sign-off
without the move. The next worst cells are a second BUFx12 and BUFx8 leaves of the same branch
point of the register tree, within 2 um of each other. Moving the branch buffers of the register
tree out of the bank array instead made the free registers 20 ps later and their skew 40 ps
wider, so it was dropped.

ECO route markers of release 1.0
--------------------------------

Every ECO route carried about 2,300 M1 and M2 spacing markers through its first three
iterations. On a cut of run 26's ECO database (x 40 to 100 um, y 3 to 40 um, every net that
reaches the window kept whole) the first iteration reads 1,016 markers, and the routed input
without any ECO edit reads 976 of the same ones, so the ECO's own changes cause almost none. 973
are Metal Spacing with a clock net that carries the tree builder's non-default rule (double
spacing, 437 rules on 882 nets) on one side, against a rail (839), a cell pin (65) or another net
(67):

.. code-block:: text

   Metal Spacing, srcs: net:VSS net:clknet_0_u_connection_table.g_entry\[27\].clock_a,
     bbox = (42.8940, 41.5890) - (42.9300, 41.6070) on Layer M1

The router tapers such a net to default spacing at its pins, but reads routed wires back without
the taper and checks them at the rule's spacing, and its first three iterations on a routed
design never rip up a net that has wires. The fourth does, which is why the markers vanish there.
Taking the rule off every routed net for the ECO's route and putting it back after (the routes
keep their geometry, since every rule here keeps the default width) cut the first iterations on
the same window to 42, 3 and 2 markers in 13.5 min, against 1,016 in 25 min. The change is not in
run 29's flow, it was not run on the whole die, and the timing and crosstalk of new ECO wires
beside clock wires at default spacing were not checked.

What was not checked
--------------------

- The trials stop at global routing and read placement estimates for the census; routed figures
  come from run 29 alone.
- The review of the revised plan ran while trials A and B ran, so its findings (design review
  R4-1 to R4-6) reached C, D and the rebuild only.
- The IR drop at the trials' clock cells was solved on a basis of its own (design review R4-1),
  not by sign-off, and on trial C, not B.
