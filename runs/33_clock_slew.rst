Runs 33 to 36: clock slew at the typical corner
===============================================

Run 30 failed sign-off on one item, clock-pin slew at the typical corner:

.. code-block:: text

   FAIL  clocks       15 of 18 items passed
         fail slew/func/TT: 96.393 ps (at most 60), u_read_sequencer.lane_bank[30]$_DFF_P_/CLK; 703 of 11522 pins over

The same pins fail in shift and capture, since the three modes share the tree. No stage of the
flow read clock slew at TT, and release 1.0's tree of BUFx12 alone had never come near the limit.

Diagnosis
---------

We read the slews on sign-off's own database and TT parasitics (its ``final.odb`` and
``TT.spef``, TT libraries, the functional SDC) and named the driver of every pin over 60 ps:

.. list-table:: run 30, register clock pins over 60 ps at TT, by driver
   :header-rows: 1

   * - driver
     - pins
     - what it is
   * - ICGx1
     - 657
     - clock gates driving up to 12 registers directly, 73 of the 242 gates with 9 registers
       (connection-table entries) and three gates driving four leaves (up to 119 ps)
   * - BUFx6f
     - 46
     - gate leaves of 24 registers spread over up to 71 um, behind a BUFx12 trunk of 14 leaves
       over 101 um (113 ps at the leaves' inputs)

Above them, a BUFx4 feed of eight table gates spread over 136 um gave 219 ps at the gates' clock
pins, and the bank feed net 172 ps at its six buffers. The same reading on run 30's clock-tree
database, with the flow's placement estimate (clock wires at M5's resistance), came within 10% of
the routed slews on 90% of the clock nets (median ratio 1.00), but the spread nets routed 1.3 to 2
times slower than estimated: the trunk 113 ps against 56, the feed 219 against 121, the 24-register
leaf 96 against 58. At the slow corner, which is the only one the flow times, the clock cells'
slews are about 1.45 times the typical ones.

Fix
---

``flow/clock_slew.tcl`` repairs clock slew on the slow corner's placement estimate against 55 ps
(about 38 ps at TT), twice: below the gates right after their leaves are built, before the gates
are balanced on the tree, and on the whole tree once every branch hangs where it stays. A net over
the limit gets a BUFx6f leaf if a gate drives it, an upsized driver if it has fewer than four
loads or its loads lie within 30 um, and otherwise is split in two halves. Only nets whose driver
sees a good input slew are repaired in a pass, so slow nets are taken from the top down.
``make clock-report`` now also prints clock-pin slew at TT on the placement estimate.

Trial 33 (3a32df0's first version, from run 30's placement) placed halves of split nets at their
centroids on the whole tree. The split reached the root buffer, whose new half stood at the end
of a long wire on the clock mux's output: the mux's slew went from 31 to 128 ps at SS and the tree
from 340.8 to 396.8 ps of mean insertion (SS). Trial 34 kept the root from splitting but still
lengthened the nets above each split; its repair passed on the same 125 ps net until the pass
limit, and it was stopped. Commit 3a32df0 therefore splits the whole tree with the new buffer
beside the old one (the net above gains a pin and no wire), never splits a buffer fed by the
clock mux, and reports what it cannot repair.

Run 36
------

Run 36 is ``make signoff SIGNOFF_FLAGS=--record`` of commit 3a32df0 from a fresh clone with an
empty build folder at 12 threads, started at 18:51. Its placement equals run 30's. The clock-tree
stage printed

.. code-block:: text

   [INFO FLW-0752] Clock slew repair: 284 leaf buffers below gates, 0 buffers upsized, 17 nets split.
   [INFO FLW-0643] Gated registers -13.2 to +47.4 ps from the free mean of 309.0 ps (slow, mean of each gate).
   [INFO FLW-0751] Clock slew pass 7: 1 nets over 55 ps (slow, placement), worst 125.4 ps, 0 repaired.
   [WARNING FLW-0753] Clock slew left over the limit: core_clock_bank_feed (BUFx16f_ASAP7_75t_L, 125.4 ps, no repair left).
   [INFO FLW-0752] Clock slew repair: 0 leaf buffers below gates, 36 buffers upsized, 20 nets split.
   [INFO FLW-0627] clock slew typical: 11522 register clock pins, worst 41.0 ps at u_group_aligner.read_pointer[7]$_DFF_P_/CLK, 0 over 60 ps, 0 over 45 ps (placement estimate)

The net left over the limit is the bank feed, fed by the clock mux, whose loads are the banks'
clock buffers; the banks' clock pins are not register pins, and release 1.0 and run 30 passed
sign-off with it as it is.

.. list-table:: clock-tree stage, census on the placement estimate (with derates)
   :header-rows: 1

   * - figure
     - trial 31 (c9ea04c)
     - run 36 (3a32df0)
   * - clock cells
     - 1,533
     - 1,836 (BUFx6f 599, BUFx8 485, BUFx12 146, BUFx16f 3)
   * - ``core_clk`` insertion SS mean, skew SS / FF
     - 340.8 ps, 67.9 / 48.4 ps
     - 323.1 ps, 101.9 / 55.4 ps
   * - hold cells functional / capture / shift
     - 1,448 / 740 / 5
     - 1,577 / 757 / 2
   * - worst setup after the test-mode hold repair
     - +24.07 ps
     - -18.89 ps

The census reads setup after the two test-mode hold repairs, which time the capture and shift
modes alone. The capture repair put a 127 ps (SS) delay cell on ``tx_strobe``, whose register
then missed functional setup by about 19 ps. Global routing's functional repair recovered it:

.. list-table:: global route
   :header-rows: 1

   * - figure
     - trial 31
     - run 36
   * - setup / hold
     - +16.92 / +6.02 ps
     - +10.06 / +6.06 ps
   * - hold cells added / in all
     - 203 / 2,396
     - 345 / 2,681
   * - overflow, wirelength
     - 0, 680,334 um
     - 0, 673,787 um

Run 36's worst path at global route starts at an aligner read pointer. Its gate drove four leaves
spread over the aligner, over 55 ps at SS, so the repair put a BUFx6f between the gate and its
leaves. The launch then arrives 362.7 ps after the clock source against 277 ps at the capturing
bank address register. That extra level is what the slew fix costs in setup: the gated registers
sit -13.2 to +47.4 ps from the free mean, as before, but the latest gates now carry an extra
35 ps of their own delay, which the tap search cannot fully meet.

Power on the project's own basis (``make check-power-ratio`` and ``scripts/power_breakdown.py``
on the clock-tree database, TT, placement estimate; the SRAMs' typical-only Liberty view, so
estimates):

.. list-table::
   :header-rows: 1

   * - figure
     - trial 31
     - run 36
   * - standard cells, virus / sustained
     - 41.42 / 29.13 mW
     - 41.78 / 29.42 mW
   * - virus to sustained
     - 1.422
     - 1.420
   * - clock network
     - 7.08 mW
     - 7.35 mW

How far the typical estimate can be trusted depends on how far a net's loads spread. On run 30,
the routed slew at the register clock pins (sign-off's TT extraction) against the clock-tree
stage's TT estimate of the same 1,037 nets:

.. list-table:: run 30, routed over estimated clock slew at TT, nets that clock registers
   :header-rows: 1

   * - loads spread over (half perimeter)
     - nets
     - mean
     - worst
   * - under 20 um
     - 937
     - 1.00
     - 1.21
   * - 20 to 40 um
     - 77
     - 1.04
     - 1.34
   * - 40 to 60 um
     - 22
     - 1.14
     - 1.59
   * - 60 to 80 um
     - 1
     - 1.67
     - 1.67

On run 36's clock-tree database only one net that clocks registers spreads over 60 um
(``clock_slew_294_clock``, 12 loads over 64.6 um, 35.2 ps estimated). A leaf of 24 registers over
47.7 um reads 37.7 ps and the aligner's pointer leaf over 38.9 um 41.1 ps. Scaled by the worst
ratios above, they could route to 59, 60 and 55 ps, at the limit. Run 36's sign-off decides it.

Trial 37 (from run 36's placement, 12 threads at low priority beside run 36's router, not
committed) scales the limit with the spread of a net's loads: the full 55 ps up to 20 um, falling
to 0.72 of it (about 40 ps) at 60 um and beyond, after the ratios above. Its clock-tree stage:

.. list-table:: clock-tree stage, census on the placement estimate
   :header-rows: 1

   * - figure
     - run 36
     - trial 37
   * - clock cells
     - 1,836
     - 1,851
   * - splits and upsizes, below the gates / whole tree
     - 17, 0 / 20, 36
     - 30, 0 / 34, 39
   * - worst TT estimate times the worst ratio for its spread
     - 59.9 ps
     - 51.6 ps
   * - ``core_clk`` insertion SS mean, skew SS / FF
     - 323.1 ps, 101.9 / 55.4 ps
     - 320.0 ps, 107.8 / 55.4 ps
   * - hold cells functional / capture / shift
     - 1,577 / 757 / 2
     - 1,900 / 477 / 0
   * - setup at the end of the functional repair / after the test-mode repair
     - +27.63 / -18.89 ps
     - +31.29 / -35.77 ps

At global route trial 37 read setup +20.33 ps and hold +6.01 ps with no overflow (run 36:
+10.06 and +6.06 ps), added 204 hold cells (2,581 in all, run 36 2,681) and 680,940 um of wire.
Its worst setup path ends at a connection-table entry's clock gate enable, from the APB
bridge's address register. Trial 37's
clock slew repair is the flow from the commit after 3a32df0, and run 38 rebuilds it.

Run 36's detailed routing started at 20:02 and ended clean after 2 h 6 min (this machine's
routing is faster today than in run 30's session). Its ECO followed at 22:07.

Run 36's ECO put 136 delay cells ahead of hold endpoints (2,817 hold and delay cells in all) and
left no timing miss after its first round, but its route held 49 markers (31 shorts, 15 end-of-line
keep-outs) to the end. Sign-off then failed on two checks:

.. code-block:: text

   fail slack     hold shift and capture, TT -4.6 ps, FF -19.7 ps,
                  u_apb_bridge.held_address[3] QN to u_apb_bridge.core_address[1] SI (a scan link)
   fail clocks    port skew func SS 45.5 ps (at most 44.45) on 30 of 1,615 port registers,
                  u_slot_crossbar.g_lane[11].output_block[7] at 354.8 ps against a mean of 309.3
                  clock slew func TT 107.8 ps (at most 60) on 7 of 11,522 pins,
                  worst u_read_sequencer.lane_bank[30]

The slew repair brought the pins over 60 ps from 703 (run 30) to 7, but not to none, and the same
register is again the worst. The scan link between the APB and core trees is a test-mode hold miss
that no stage after the clock tree looks at: the ECO repairs the functional mode only. Run 36's
build folder was lost with the machine's cache before its reports could be read further, and so
was run 38's (4bd7775's flow, which had reached global routing), so run 39 rebuilds 4bd7775's flow
from a fresh clone.
