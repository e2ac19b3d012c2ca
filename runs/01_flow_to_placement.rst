Run 1 to 6: constraints and the flow to detailed placement
==========================================================

The flow runs OpenROAD-flow-scripts on the ASAP7 platform from the top Makefile, with our own
hooks in flow/ and constraints by mode in constraints/. These notes record what was run up to
detailed placement, what each run showed and what is still open. All runs used 8 threads, the
slow and fast NLDM corners and the 889 ps core clock. SRAM timing rests on the typical-only
fakeregfile view, so slack figures next to the banks are estimates.

Runs
----

The RTL was being written while these runs were made. The first runs used a throwaway stand-in
top with the real ports, the twelve banks and the wrappers. The later ones used the real
rtl/flexe_slice.v once every module it instantiates existed. Every stage reran whenever the RTL
changed, so each row is one consistent run.

.. csv-table::
   :header: "run", "top", "cells (synth)", "area um2 (synth)", "die um", "utilization at global placement", "setup WNS / TNS at global placement (func)", "hold at global placement (func)", "global placement time, peak memory"

   "1","stand-in","34,359","8,058","not placed","","","",""
   "2","stand-in","40,677","8,987","124.5 x 161.8","52.6%","+58.9 ps / 0","+5.6 ps","3:34, 1.25 GB"
   "3","real","54,052","10,856","stopped at macro placement","","","",""
   "4","real","not kept","not kept","141.3 x 183.7","49.0%","+46.3 ps / 0","-9.6 ps","3:04, 1.35 GB"
   "5","real","54,011","10,855","141.3 x 183.7","49.0%","+31.9 ps / 0","-8.4 ps","3:16, 1.38 GB"
   "6","real","54,072","10,863","141.3 x 183.7","49.0%","+18.1 ps / 0","-9.2 ps","2:56, 1.44 GB"


Slack at global placement comes from placement parasitics with ideal clocks. Hold is repaired
after the clock tree, so a small negative hold figure here is expected.

Runs 5 and 6 went on through resizing and detailed placement, and the flow-ci checks passed on
both. Run 6 is the last one:

.. csv-table::
   :header: "stage", "run 6"

   "synthesis","54,072 cells, 10,863 um2 (3,371 um2 of it the twelve macros), 1:06, 0.47 GB"
   "floorplan","die 141.317 x 183.712 um, core 137.214 x 178.200 um, 48.1%, 0:44"
   "scan","11,455 flops swapped, 16 chains of 715 and 716"
   "global placement","49.0% (check_floorplan), 2:56, 1.44 GB"
   "resizing","60,160 to 60,615 instances, 1:34, 1.06 GB"
   "detailed placement","12,162 um2, 50% utilization, 1:32, 1.15 GB"
   "setup at detailed placement","worst slack +11.2 ps, TNS 0, no setup violations"
   "hold at detailed placement","495 violations with ideal clocks, left to the repair after the tree"
   "slew, capacitance, fanout","no violations"


The whole run, synthesis to detailed placement with the flow-ci checks, took 10.6 minutes of wall time.

What the runs decided
---------------------

**Array against the north edge (runs 1 and 2).** The first plan centred the bank array
vertically. At 48% the stand-in cores were 148 and 156 um tall, which would have left 7 to 11 um
of rows above and below the 134.4 um array, short of the 14 um that a strip of rows beside a macro
needs. The array now sits flush
with the north edge of the core and leaves one south band, which is where the plan puts APB, the
tables and the MBIST anyway. The real design has a 44 um south band. The macro script stops with
FLW-0303 if the band would be under 14 um.

**Scan swap before the core is sized (run 2).** With the swap after the floorplan, CORE_UTILIZATION
sized the core from plain flops, and global placement reported 53% instead of 48%:

.. code-block:: text

   Design area 9894 um^2 53% utilization.


SDFHx1 is 0.36 um2 against 0.29 for DFFHQNx1, and a quarter of the area is flops. The swap now
runs in PRE_FLOORPLAN_TCL, so the 48% counts the scan flops. Run 4 reads 48.1% at the floorplan
and 49.0% at global placement, where the extra point is taps, end caps and port buffers.

**Scan ports in the functional mode (run 2).** A false path to scan_out and scan_in without a
delay left 32 endpoints unconstrained (16 ports and the 16 first SI pins). Both now carry plain
budgets on core_clk, half the cycle outside, and the exception is gone.

**Macro names (run 3).** The real RTL names the macros ``g_bank[k].u_deskew_bank.u_memory.u_macro``,
not ``u_deskew_bank_k``. Macros are still found by master, and the lane is now the first number
after "bank" in the name.

**Clock gates in the test modes (run 4).** The first flow-ci on the real design failed in shift
mode:

.. code-block:: text

   check_setup: shift: 10138 unconstrained endpoints


OpenSTA passes no clock edge through an ICG whose SE is held at 1, and test_mode drives SE on
all 434 gates of the real RTL. The committed SDCs keep test_mode as it is, because sign-off times
the gates correctly. The flow's own test-mode sessions (flow/test_clock_gates.tcl) hold SE at 0
instead, which times the gated branches as live clocks. All three modes then passed check_setup.

**Test nets left unbuffered (run 5).** After detailed placement the ORFS report showed 11,883 SE
pins over the 320 ps slew limit, with about 2 ns at the worst:

.. code-block:: text

   g_instance[5].u_overhead_monitor.u_pointer_gate.u_icg/SE  320.00 2121.51 -1801.51 (VIOLATED)


The functional SDC holds test_mode and scan_en constant, and repair_design leaves constant nets
alone, so neither got a buffer tree. flow/buffer_test_nets.tcl drops that case analysis in the
resizing session only, and run 6 has no slew, capacitance or fanout violations.

Constraints
-----------

.. csv-table::
   :header: "mode", "clocks", "case analysis", "ports"

   "func","core_clk 889 ps, apb_clk 5000 ps","test_mode 0, scan_en 0","budgets of the specification, scan ports 444 ps on core_clk"
   "shift","scan_clk 10000 ps","test_mode 1, scan_en 1","every port 5000 ps on scan_clk"
   "capture","scan_clk 10000 ps","test_mode 1, scan_en 0","every port 5000 ps on scan_clk"


In the test modes the tester and the chip-level scan routing get half the shift cycle on each
side of the block. The functional ports get the same budget there only so that every endpoint
is timed. The reset pins carry an input delay of 0 on their own clock, so their hold checks
stay, plus a set_max_delay of one period of their domain. The core and APB crossings are bounded
by one period of the capturing clock with set_max_delay -ignore_clock_latency, and hold between
them is cut. There are no multicycle paths and no false paths within one clock.

**Capture mode.** Both clock muxes pass scan_clk, so the APB tree (78 flops) and the core tree
(11,378 flops) are timed together. At global placement of run 4: No functional mode times the five paths that cross between
them.

.. csv-table::
   :header: "direction", "endpoints", "setup slack", "hold slack, ideal clocks"

   "APB to core","request synchronizer stage 1, core_write","+9.79 ns","+60.7 ps, +121.1 ps"
   "core to APB","done and refused synchronizer stage 1, pslverr","+9.78 ns","+54.6 ps, +55.9 ps, +116.1 ps"


Each path is a flop, an inverter and the capturing flop. With ideal clocks they hold by 55 ps or
more. The first clock tree (below) puts the APB flops at 78 to 97 ps and the core flops at 283 to
564 ps, so a capture-mode path from the APB tree into the core tree loses 200 ps or more and
misses hold. That is why the clock-tree step repairs hold in capture mode as well
(flow/repair_test_hold.tcl).

First clock tree (partial)
--------------------------

After run 6 the clock-tree step was started by hand on the placed database, with the same ORFS
commands as the cts target. The functional hold repair in POST_CTS_TCL did not converge. After
24 minutes it had inserted 7,597 hold buffers (+4.2% area) and brought hold TNS only from -83.2 ns
to -68.5 ns, with the worst endpoint stuck, so the run was stopped. The capture and shift hold
sessions never ran. What the log showed:

.. csv-table::
   :header: "point", "figure"

   "tree latency, apb_clk","78 to 97 ps, setup skew 35.9 ps"
   "tree latency, core_clk","283 ps (a clock gate) to 564 ps (u_core_reset_synchronizer.stage2), setup skew 297 ps"
   "setup before POST_CTS_TCL, port budgets still ideal","WNS -448 ps, TNS -276.7 ns, 1,021 endpoints"
   "setup after the SDC is read again against the tree","WNS -115.5 ps, 189 endpoints"
   "setup after repair_timing","WNS -0.85 ps, 5 endpoints"
   "hold, functional mode, before repair","12,333 endpoints, worst -117.9 ps at u_slot_crossbar.status_conflict SI"
   "hold after 7,597 buffers, when stopped","worst -117.9 ps, TNS -68.5 ns"


The skew of the core tree is the main open point for the clock-tree stage, and most of the hold
misses probably follow from it. OpenSTA also checks hold at the SI pins in the functional mode, where
scan_en is held low, so the functional repair spends its buffers on shift paths too. A balanced
tree (the plan's early bank clocks included) should come before another hold repair.

Floorplan and pins
------------------

The core is sized by CORE_UTILIZATION 48 and CORE_ASPECT_RATIO 1.3 until the RTL freezes. The
margins are 2.6 um top and bottom and 2.0 um at the sides, so the die keeps 1.3 as well. In run 6
the die is 141.3 x 183.7 um (aspect 1.3000) and the core 137.2 x 178.2 um. The bank array starts after a 30 um
ingress band. Each column is an 8 um channel and an 8.36 um macro, and the array spans
x = 32.0 to 81.1 um and y = 46.5 to 180.9 um. The crossbar gets the 58 um east of it. Soft
blockages 4 um deep sit in the mouth of each channel, where it opens to the south band.

Ingress lanes use 1/12 of the west edge each, lane 0 at the top. Egress lanes do the same on the
east edge around 2 um at the middle for tx_strobe and tx_overhead. The south edge holds APB to the
west, core_rst_n and core_clk at the centre, then the test pins with each chain's scan_in and
scan_out side by side, then status.

Power grid
----------

The grid is sized to the drop budget at virus power for the clock cells (1.6% in total). The
figures below are hand estimates at the planned 3.4 W/mm2 over the block, 0.7 V, layer resistance
from the platform's RC table and 0.4 ohm/sq for M8 and M9. They are not an IR analysis.

.. csv-table::
   :header: "part", "straps (width, pitch of one rail)", "estimate", "budget"

   "M1, M2 followpins","0.018 um, 0.54 um","0.13% (rail 0.04%, via stacks to M5 0.09%)","0.4%"
   "M5","0.12 um, 5.4 um (2.16 um over the banks)","0.21%",""
   "M6","0.288 um, 10.8 um","0.14%",""
   "M5 to M7 together","","0.35%","0.4%"
   "M7","0.544 um, 10.8 um","small, fed by M8 every 4 um",""
   "M8, M9","1.6 um, 4.0 um (80% fill for both rails)","0.5%","0.8%"


The bump spread is I x Rs / 2 pi x (ln(R/r0) - 1/2), with 24 mA a bump, R = 40 um, a 10 um pad
half-width and Rs = 1.0 ohm/sq for one rail at 40% fill. Over the bank array, at about 8 W/mm2,
the same estimate gives about 1.1%, over the 0.8% share. The first IR map must show whether that
holds. The straps take about 7% of the M5 tracks, 7% of M6 and 12% of M7. Over one macro row
the M6 straps take about 37 of the 525 tracks, which leaves the 220 read wires room. pdngen cuts
are spaced with -cut_pitch 0.078 between M6 and M7 and 0.114 between M8 and M9.

Scan
----

The swap replaces every DFFHQN with the SDFH of its drive (11,455 flops in run 6) and keeps the six
synchronizer first stages as plain flops, so that no chain runs through them. The stitcher cuts
the flops into 16 stripes of equal count, west to east. Each chain runs up the west half of its
stripe and down the east half, and a buffer drives scan_out in place of the RTL's tie. Run 6 has
chains of 715 and 716 flops.

Checks
------

make flow-ci runs check_setup in the three modes, check_placement on the fixed cells,
check_power_grid on the fixed cells and the grid, and scripts/check_floorplan.tcl. Standard cells
are left out of the placement and grid checks because they are not legal before detailed
placement. Each check was seen to fail once on a bad input:

.. csv-table::
   :header: "check", "bad input", "result"

   "check_setup","func SDC with get_ports {state_*}","constraint matches nothing: [WARNING STA-0366] port 'state_*' not found, and 14 unconstrained endpoints"
   "check_setup","func SDC without the status output delays","14 unconstrained endpoints"
   "check_placement","bank 10 moved 2 um onto bank 0","DPL-0033, the macro overlaps a tap"
   "check_power_grid","the M4 to M5 vias over bank 0 removed","PSM-0038 Unconnected shape on net VDD ... layer: M4"
   "check_floorplan","bank 0 turned to MX (make check-floorplan-selftest)","bank 0 ... is MX, not R0"


A first try at the grid check moved bank 0 45 um east after the grid was built. It passed,
because the core grid's via stacks land on the macro's M4 stripes there, so the macro was in fact
connected. Removing the macro's own vias is the fault that matters.

Early sign-off
--------------

signoff/flexe_slice.toml on the globally placed database of run 4 (run from the project root as
``signoff run signoff/flexe_slice.toml --early <placed .odb> --out build/signoff_early``) passes lock, placement (taps),
exceptions and constrained, and fails sdc:

.. code-block:: text

   fail input_delay/func: scan_in[0], ...: no [[timing.port]] gives input_ns
   fail input_delay/shift: apb_paddr[10], ... and 847 more: no [[timing.port]] gives input_ns


The configuration has no port budgets for the scan ports or for the test modes, and no capture
mode. A draft with those entries (build/flow/flexe_slice_draft.toml, three [[timing.port]]
entries, a capture [[mode]] and its scan_clk period) gave SIGNOFF PARTIAL, with lock, placement,
exceptions, constrained and sdc passing in all three modes. The first early run had also failed
exceptions on two uncommented set_case_analysis lines in the shift SDC, which now have reasons.

Not run, and open points
------------------------

- The clock-tree step was only started by hand and stopped (above). The cts make target, the
  capture and shift hold sessions, routing and everything after them were not run.
- No IR analysis was run. The grid figures above are hand estimates.
- check_placement found the overlapping macro only through the tap beneath it. A macro that
  overlaps only another macro was not tried.
- The stage keys hash whole files, so every RTL change, and any edit of flow/config.mk or an SDC,
  comments included, reruns synthesis and everything after it (about 10 minutes to detailed
  placement).
- The scan pins share 30% of the south edge, while the chains cover the whole width, so the
  westmost chains run about 75 um to their pins. Shift runs at 10 ns, so this costs wire only.
- No design has negative-edge flops yet, so the SDFL branch of the swap is untried.
- signoff/flexe_slice.toml still needs the three [[timing.port]] entries and the capture [[mode]]
  of the draft before its early run passes.
- The flow's setup slack at global placement was positive throughout, but the SRAM read path
  rests on the typical-only view and the ideal clocks of placement.
