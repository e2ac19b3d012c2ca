Run 30: release 1.1 rebuild with the ECO route change
======================================================

Run 30 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 597f885, from an
empty build folder at 12 threads, with no other checkout beside it. It started at 09:28. Commit
597f885 adds two changes to run 29's flow: the ECO routes with the tree builder's double-spacing
rule taken off the routed nets (run 28), and clock cells move out of the bank channels' row ends.

Row ends: the move did nothing
------------------------------

The clock-tree stage printed

.. code-block:: text

   [INFO FLW-0723] clock_row_ends: 0 of 1533 clock cells moved off the bank channels' row ends.

The script took the last M5 strap pair of the whole row, and a channel row goes on past the macro
with straps on its far side, so no cell ever stood beyond it. Run 30's database is therefore
run 29's to the end of detailed routing: the clock-tree and global-route figures are equal (2,735
hold cells, setup +21.67 ps and hold +6.03 ps at global route, no overflow), and the detailed
router's first iterations read the same 23,536 and 3,996 markers.

Commit c9ea04c ends the row's segment at the macro edge and takes the last pair before it, and
collects the macro boxes once (7 s on the whole die, where the first fix took 11 min). Trial 31
ran it on run 30's placement to global route (same keys, 12 threads, at low priority beside run
30's router):

.. list-table:: run 30 (597f885) and trial 31 (c9ea04c) from the same placement
   :header-rows: 1

   * - figure
     - run 30
     - trial 31
   * - clock cells moved off the row ends
     - 0
     - 95 of 1,533
   * - hold cells: functional / capture / shift / global route
     - 1,453 / 770 / 6 / 506
     - 1,448 / 740 / 5 / 203
   * - hold cells after global route
     - 2,735
     - 2,396
   * - global route: setup / hold, overflow, wirelength
     - +21.67 / +6.03 ps, 0, 681,615 um
     - +16.92 / +6.02 ps, 0, 680,334 um

The gated registers (-17.5 to +44.7 ps from the free mean at SS), the port registers and the bank
leads read the same in both, since the moves are 2 to 4 um. Global route's hold repair added 303
fewer cells, and its setup repair stopped 4.8 ps lower. Trial 31 is the flow of the next rebuild.

Clock-cell drop on the trial basis
----------------------------------

``make ir-trial-tree`` solved both clock-tree databases with the virus SAIF of trial 31's own
``make check-power-ratio`` run (standard cells 41.42 mW virus and 29.13 mW sustained, ratio 1.422,
clock network 7.08 mW, TT, placement estimate). On this basis release 1.0 read 1.71% VDD and sign-off
read it at 1.57% (run 28).

.. code-block:: text

   run 30:   VDD worst 1.76% at clkbuf_3_7_0_core_clock (BUFx12) at (71.44, 126.77), west of bank 5
             VSS worst 1.52% at clkbuf_leaf_125_core_clock (BUFx8), west of bank 7
   trial 31: VDD clkbuf_6_56__f_core_clock (BUFx12): 1.64% (11.5 mV)
             VDD clkbuf_3_7_0_core_clock (BUFx12): 1.62% (11.3 mV), now at (67.88, 126.63)
             VDD clkbuf_leaf_332_core_clock (BUFx8): 1.60% (11.2 mV)
             VSS worst 1.50% at clkbuf_leaf_125_core_clock

Scaled by release 1.0's ratio of sign-off to this basis (0.918), run 30's tree would read about
1.62% at sign-off, over the specification's 1.6% at virus power, and trial 31's about 1.51%
(estimates). The move took the worst buffer off the row end, but it now stands 1.4 um from a
second BUFx12 of the same branch point (``clkbuf_6_56__f_core_clock`` went from 1.60% to 1.64%),
and a BUFx8 leaf sits within 1 um. The three cells draw from the same M1 and M2 rails between two
strap pairs, and the bump-to-M9 step alone is 1.23% there. 
Two faults of the move showed on trial 31's database. The legalizer put 40 of the moved cells
back, since a moved cell landed on other cells and its old sites were the nearest free ones.
And the cells of one branch point stay within 2 um of each other. The script now moves a cell
only to free sites (between the last two strap pairs, or the two before), and it spreads the
large clock buffers (BUFx8 and BUFx12) of the channels: each keeps one strap pitch across and
three rows up or down from the others, and one too close moves by an even number of rows, so
that it keeps its orientation. Applied again to trial 31's clock-tree database and legalized:

.. code-block:: text

   [INFO FLW-0723] clock_row_ends: 38 of 1533 clock cells moved off the bank channels' row ends, 2 left for want of a free spot.
   [INFO FLW-0724] clock_row_ends: 42 of 207 large clock buffers in the channels spread over other rows, 4 left for want of a free spot.
   VDD clkbuf_3_7_0_core_clock (BUFx12_ASAP7_75t_L): 1.62% (11.3 mV)
   VDD clkbuf_leaf_332_core_clock (BUFx8_ASAP7_75t_L): 1.60% (11.2 mV)
   VSS: worst 1.50% at clkbuf_leaf_125_core_clock

The legalizer then moved 8 of the 80 cells by up to 1 um. The worst clock cell fell from 1.64% to
1.62% on the trial basis (about 1.49% at sign-off by release 1.0's ratio, an estimate). Most of
the drop there is the grid's: the bump-to-M9 step alone is 1.23% beside bank 5, so moving cells
within the channel gains little more, and what is left belongs to the grid. This version has not
run inside the flow; the next rebuild runs it.

Trial 32 ran that version inside the flow from run 30's placement to global route (commit
0e454b9, at low priority beside run 30's router and a CI run):

.. code-block:: text

   [INFO FLW-0723] clock_row_ends: 92 of 1533 clock cells moved off the bank channels' row ends, 3 left for want of a free spot.
   [INFO FLW-0724] clock_row_ends: 33 of 207 large clock buffers in the channels spread over other rows, 5 left for want of a free spot.

The clock-tree stage added 1,444 / 721 / 9 hold cells (trial 31: 1,448 / 740 / 5), but global
routing then added 1,029 where trial 31's added 203, so trial 32 ended with 3,203 hold cells
against 2,396, with setup +20.81 ps and hold +5.02 ps. The moves reach up to 16 rows and into the
strap interval before the last, which shifts branches that the clock-tree stage balanced, and the
hold cells were not classified. A gain of 0.02 points of drop does not pay for 800 hold cells, so
the flow goes back to c9ea04c's move, and the spread is not adopted.

Detailed route and the ECO route
--------------------------------

Run 30's detailed route ended clean after nine iterations with run 29's marker counts, but took
4 h 31 min at 12 threads (46 h of processor time; run 26 took 1 h 20 min and run 29 2 h 1 min on
earlier machines), so this machine routes the block about three times slower. A full ``make
signoff`` then takes longer than one session here.

The ECO found no miss on the routed wires and put 154 delay cells ahead of hold endpoints with
less than the margin, as in run 29. Its route is the first on the whole die with the trunk rule
taken off the routed nets:

.. code-block:: text

   [INFO FLW-0709] ECO: the non-default rule taken off 440 nets for the route.
   [ERROR DRT-1231] Pin u_read_sequencer.lane_instance_select\[0\]$_DFF_P_/SE does not have access point
   [WARNING FLW-0708] ECO round 1: no access point on pins of 1 cells; 5 of their nets routed again.
   [INFO DRT-0199]   Number of violations = 238.

.. list-table:: markers after the ECO route's first iteration
   :header-rows: 1

   * - run
     - markers
   * - run 26 (release 1.0)
     - 2,497
   * - run 29 (same database, trunk rule kept)
     - 8,537
   * - run 30
     - 238

The access retry of ``flow/eco.tcl`` mended the one pin that lost its access point. The timing
and crosstalk of the new wires beside clock wires at default spacing are judged by sign-off's
extraction alone; no separate check was made.

The ECO route did not end clean: after 238, 44 and 41 markers it held 34 from the fourth
iteration to the 64th (21 shorts, 9 end-of-line keep-outs, 3 spacing and 1 end-of-line spacing,
on signal nets across the die; ``eco_route_drc_1.rpt``). Release 1.0's ECO route reached 0. The
stage does not judge the router's markers, and sign-off's ``drc`` and ``routing`` checks passed
on the result, but the cause of the stuck markers was not found.

Sign-off
--------

.. code-block:: text

   FAIL  clocks       15 of 18 items passed, 2012 s
           fail slew/func/TT: 96.393 ps (at most 60), u_read_sequencer.lane_bank[30]$_DFF_P_/CLK; 703 of 11522 pins over
   SIGNOFF FAIL flexe_slice (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed. Release 1.1's tree misses sign-off's clock slew limit at TT on 703
register clock pins (96.4 ps against 60 ps), in all three modes. The leaves of the new tree drive
up to 24 registers from a BUFx4 or BUFx6f (``flow/gate_clocks.tcl``), and the flow's own slew
repair keeps away from the clock nets, so nothing before sign-off reads the clock slew at TT.
The fix is in the leaf sizing (at most 60 ps at TT after extraction) and a check of clock slew at
the clock-tree stage; it was not made in this session. The figures of this run, which are not
signed off:

.. list-table:: sign-off figures, release 1.0 (run 26) and run 30
   :header-rows: 1

   * - figure
     - run 26
     - run 30
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 26 passed, clocks failed (clock slew)
   * - setup, func SS / hold, func FF
     - +14.46 / +5.35 ps
     - +22.29 / +5.68 ps
   * - clock network power at virus (TT)
     - 12.20 mW
     - 8.17 mW
   * - standard-cell power at virus (TT), total less macros
     - 25.38 mW
     - 21.36 mW (137.45 less 116.09)
   * - IR drop, worst, at virus power
     - 1.72% VDD
     - 1.71%
   * - hold and ECO delay cells
     - 5,553
     - 2,889 (2,735 + 154)

``--record`` wrote ``runs/signoff.csv`` in run 30's clone; it is not carried into the repository,
since the run did not sign off. The project's own checks (clock-cell drop among them) were still
running at the end of the session and have no result here.
