# flexe_slice: FlexE receive deskew and slot switch

`flexe_slice` is one slice of the receive side of a packet-optical cross-connect. It terminates six
100G FlexE instances on twelve ingress lanes of 66-bit blocks, locks to each instance's overhead
frame and multiframe, lines up the instances of each FlexE group in twelve deskew banks (one
`fakeregfile_128x64` SRAM per lane), and switches calendar slots onto twelve egress lanes through a
12 x 12 crossbar driven by two connection tables that swap at a multiframe boundary. It moves 12
blocks per cycle in each direction at 1.125 GHz (0.889 ns) in ASAP7, placed flat, with an APB
register port, full scan and a memory BIST. The chip carries eight of these slices.

![flexe_slice layout](runs/flexe_slice_layout.png)

The picture is the signed-off block of this commit, runs 41 and 42 (the drawing of either ECO
database is the same file; 141.5 x 184.0 um, the ECO's database), cells coloured by unit: ingress
lanes blue, overhead monitors orange, bank registers and flags green, aligner purple, connection
tables yellow, read sequencer pink, crossbar and egress registers red, registers and APB teal, and
cells whose names synthesis flattened grey. The twelve macros (dark) stand in three columns of four.
It is drawn by `scripts/placement_image.py`.

**This commit's block is signed off (run 42).** Its RTL carries four mends made after release 1.1
(section Since release 1.1). Run 42 built commit c7ccb3e from a fresh clone with an empty build
folder at 12 threads (`make eco`: synthesis, floorplan, placement, the clock tree, routing and the
ECO) and then ran `make signoff` at commit 5f72a49 in the same clone. That commit adds the memory
BIST tests (`runs/42_mbist_run_length.rst`) and changes no file that a stage key reads, so make
ran only sign-off and the own checks; no such file changed between 5f72a49 and this commit
either. Run 42 ended

    SIGNOFF PASS flexe_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and every own check passed on the same database. The figures of the table below that sign-off and
the own checks measure came out the same in run 42 as in run 41, which signed off the same stage
keys (runs 40 and 41, `runs/41_rtl_mends_signoff.rst`), and sign-off's `record` check found all 19
recorded figures within tolerance; figures that only the flow's stage logs or `make clock-report`
give are cited from runs 40 and 41. The release run on run 42's database (`signoff run --release` at
11 jobs on an otherwise idle machine, in a checkout of commit 5f72a49 beside the locked limits)
compared the locked limits and every recorded figure and ended `SIGNOFF PASS` with 29 passed. One
item of the specification is not met and stands in `signoff/pending` as the project's own row: the
skew tolerance (design review DR-6). The table gives each target with the run behind its figure.

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (29 in the release run) | run 42, commit 5f72a49 |
| core clock, setup | 0.889 ns at SS, 0.63 V, 100 C | +12.24 ps in sign-off (func, SS, the group aligner's read pointer to bank 6's read address register); +12.36 ps on the routed wires before the ECO; +20.42 ps at global route | runs 40 and 41 |
| hold | met at FF, func and shift | +6.00 ps in sign-off (func, shift and capture, FF, a scan link into the crossbar); output hold +32.4 ps (`apb_pslverr`, shift and capture, FF) | run 41 |
| bank clock lead (DR-11) | at least 60 ps at FF | 38.9 to 76.7 ps FF at the clock-tree stage, under 60 ps at 5 of 12 banks; 65 hold cells at bank inputs, and sign-off's hold at the macro pins is met | run 40 |
| port registers against the mean clock arrival | sign-off's 5% of the period (44.45 ps) at every corner | 31.5 ps at SS, 24.4 ps at TT, 20.6 ps at FF, 0 of 1,615 over | run 41 |
| register clock-pin slew | sign-off's 60 ps at TT | 48.1 ps, 0 of 11,557 over | run 41 |
| synthesized cells | about 50,000 (ceiling 150,000) | 54,549; 60,224 placed standard cells after the ECO | runs 40 and 41 |
| size setting | | `DESKEW_DEPTH` 256 (128 words a lane in each 128 x 64 macro): at 128 the count would come to about 51,500 cells but the skew tolerance would fall to about 35 to 46 ns (the plan, section Cell count) | plan; run 6 synthesis |
| ingress throughput | 12.0 blocks per cycle | 12.0 | run 41 sign-off bench |
| egress throughput | 12.0 blocks per cycle | 12.0 | run 41 sign-off bench |
| strobe to block at the pins | at most 8 cycles | 7, checked on every strobe | every bench run |
| skew tolerance | 140 ns | 116.5 to 128 ns (91 to 100 addresses), a listed miss | plan; bench test=deskew |
| die | at most 26,042.5 um2 | 141.536 x 183.997 um, 26,042.2 um2 | run 41 sign-off goals |
| utilization | 48% at the planned outline | 49.90% of a 137.484 x 178.470 um core | run 41, scripts/check_utilization on run 40's placement |
| SLVT share | at most 32% of cells | 4.98% | run 41 final netlist, scripts/check_vt_share |
| virus / sustained cell power | at least 1.3 | 1.415 (estimate) | run 41 final netlist, scripts/power_ratio |
| power at virus activity | | 141.55 mW at TT, 116.09 mW of it in the macros, 25.45 mW in standard cells, 8.90 mW in the clock network (estimates) | run 41 sign-off |
| static IR drop at 1.25 x virus | 3% per rail, 2% at clock cells (2.4% and 1.6% at virus power) | 1.73% VDD and 1.72% VSS at virus power (2.16% and 2.15% at 1.25 x), clock cells 1.57% VDD and 1.42% VSS (1.96% and 1.78%), estimates; before the grid work: 3.31% VDD, 3.17% VSS, clock cells 2.89% | run 41 sign-off and scripts/check_clock_cell_drop; before: run 21 |
| flat timing across levels | | not applicable: the block is one flat level, so there is no hierarchy to time flat | |
| RTL coverage | 90% of lines and branches | 99.3% and 99.6% | run 42 sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 96.7% over all modules (29 of 30) with the extra bench `test=swap_long`, 93.3% (28 of 30) by the main bench alone, which is what binds at a release; 100% in control | run 42 sign-off |
| memory BIST on the final netlist | | passes on 12 of 12 banks | runs 41 and 42, scripts/mbist_netlist_sim |
| scan | full scan | 16 chains (15 of 722 flops, 1 of 721) shifted through on the final netlist | run 41, scripts/scan_shift_sim |

IR drop at virus power, before the grid work (run 19's database, left) and on this commit's
signed-off database (run 41, right), each with VDD left and VSS right, on one colour scale: blue at
no drop, red at 2.4% or more (`scripts/ir_map.py`, estimates):

![IR drop before the grid work](runs/ir_map_run19.png)

![IR drop of run 41](runs/ir_map_run41.png)

Bench figures come from the testbench of this commit on its RTL. Power figures rest on the
typical-only SRAM model and the specification's 3.5 mW a macro, so they are estimates.

## Since release 1.1

Four units were mended after release 1.1, each with a directed test in the testbench that fails
on release 1.1's RTL. Multiframe lock comes from a frame count that one OMF change sets and the
next confirms, with OMF taken only from frames whose CRC matches, so one wrong OMF can no longer
lock an instance one frame off (interface specification, Frame and multiframe lock). A group
unaligned by underflow or overflow aligns again only on multiframe starts after that event, and
the two counters count one for each group (Deskew and alignment). An APB request stays up across
an APB reset until the core side answers it, so the next access never takes an abandoned access's
outcome, also when `core_clk` stops in mid-access (APB reset). The flow and the floorplan are
release 1.1's, and runs 40 and 41 laid the new RTL out and signed it off.

| figure | release 1.1 (run 39) | this commit (run 41) |
|---|---|---|
| setup, func SS | +22.53 ps | +12.24 ps |
| hold, worst mode and corner | +1.51 ps | +6.00 ps |
| synthesized cells, clock gates | 54,268, 434 | 54,549, 440 |
| clock cells | 1,853 | 1,893 |
| hold and ECO delay cells (the clock census) | 3,134 | 2,968 |
| clock network power at virus, TT | 8.64 mW | 8.90 mW |
| standard-cell power at virus, TT | 21.84 mW | 25.45 mW |
| worst clock-cell drop, VDD / VSS | 1.57% / 1.41% | 1.57% / 1.42% |
| port registers against the mean, SS | 28.4 ps | 31.5 ps |
| cell area | 9,244.6 um2 | 9,264.5 um2 |
| wire length | 550,396 um | 552,172 um |

Setup is 2.2 ps short of the +14.46 ps of release 1.0, which release 1.1 held as its floor. The
worst path now runs from the group aligner's read pointer, behind a clock gate whose leaf the clock
slew repair split after the gates were balanced, to a bank read address register on the free tree,
and its launch clock arrives 113 ps after its capture clock. The virus run lasts longer with the
later multiframe lock, and standard-cell power over it rose by 3.6 mW; the share of the longer run
and of the new logic was not separated.

## Release 1.1

Release 1.1 is commit e065328, the block of run 39. Run 39 began at commit
1e99408 and was carried on at c84c198, which adds the ECO's test-mode hold and clock-pin buffers;
the stage keys up to the finished block are the same at both, so make ran only the ECO again. No
file that a stage key reads changed between c84c198 and the release commit. On the same database

    signoff run signoff/flexe_slice.toml -D variant=eco --release -j 3 --out build/signoff_release

ended `SIGNOFF PASS flexe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`, with the locked limits compared and every recorded figure of `runs/signoff.csv` measured
again within its tolerance.

| figure | release 1.0 (run 26) | release 1.1 (run 39) |
|---|---|---|
| setup, func SS | +14.46 ps | +22.53 ps |
| hold, worst mode and corner | +5.35 ps | +1.51 ps |
| clock cells | 3,910 | 1,853 |
| hold and ECO delay cells (the clock census) | 5,445 after global route | 3,134 in all |
| clock network power at virus, TT | 12.20 mW | 8.64 mW |
| standard-cell power at virus, TT | 25.38 mW | 21.84 mW |
| worst clock-cell drop, VDD / VSS | 1.57% / 1.49% | 1.57% / 1.41% |
| port registers against the mean, SS | 24.3 ps | 28.4 ps |
| cell area | 9,870.6 um2 | 9,244.6 um2 |
| wire length | 540,019 um | 550,396 um |

Release 1.1 aimed at three more targets that it misses. Hold and ECO delay cells come to 3,134
against 2,776 (half of release 1.0's), 363 of them at bank inputs whose clock lead is short. The
clock network draws 8.64 mW against 8.5 mW, after the 285 leaves, 39 upsized buffers and 64 split nets
of the clock slew repair. The worst clock cell drops 1.57% on VDD against 1.5%, inside the
specification's 1.6%. Utilization stays at release 1.0's 49.75%, since the placement did not change.


## Release 1.0

Release 1.0 is commit fa3e324, the block of run 26. `make signoff SIGNOFF_FLAGS=--record` ran on a
checkout of commit a484f3a laid anew with no uncommitted change and an empty build folder, at 12
threads, rebuilt the block to GDS with the ECO and ended `SIGNOFF PASS` (28 passed); its main figures
are in the comparison of section Release 1.1, and `runs/signoff.csv` at fa3e324 is its record. On the same database

    signoff run signoff/flexe_slice.toml -D variant=eco --release -j 3 --out build/signoff_release

ended `SIGNOFF PASS flexe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`, with every recorded figure of `runs/signoff.csv` measured again within its tolerance. The
commits between a484f3a and fa3e324 change documents, run records and the views' read-back
script only; no file that a stage key reads changed, so both commits rebuild the same stages.
No tag is kept with the repository, so the release is named by its commit. To rebuild it, from
an empty build folder:

    git checkout fa3e324
    make signoff SIGNOFF_FLAGS=--record

What the release leaves open is listed under Status: the skew tolerance of design
review DR-6 (the project's own row in `signoff/pending`, which sign-off does not judge), the
macro power that sign-off counts above the statement of work's 3.5 mW, and the estimates that rest
on the typical-only SRAM model. The hand-off views come from `make views` on the final database
(`runs/views.rst`), and the chip team's notes are the FlexE slice integration notes
(`doc/integration.rst`).

## Using it

The test command, which CI runs on every landing:

    make ci

It runs `signoff run signoff/flexe_slice.toml --only lock,design,bench,coverage,mutants`, the
memory BIST run of the testbench on the RTL with the march seen at every bank macro and its
self-test (`make mbist-rtl-sim mbist-rtl-sim-selftest`), the flow through
global placement with its own checks (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies, and the floorplan and scan targets, with a self-test that the
floorplan check rejects a turned macro), `signoff run --early` on the placed database, and the
formal proof of the one multicycle path with its self-test (`make formal formal-selftest`). It ends
with a line `N passed, N failed`.

Other targets: `make bench` (the twelve testbench runs in Verilator), the stages `make synth`,
`floorplan`, `place`, `cts`, `global-route`, `route`, `finish` (fill, final report and GDS) and
`eco` (repairs on the routed database; `make finish ROUTE_END_ITERATION=0` stops the detailed
router after its first iteration, for a dirty but complete database), `make clock-report` (insertion, skew, bank leads and the
port registers against the mean), `make power-sources` (the bump feed points for the sign-off
configuration), `make views` (the hand-off views of the final database, each read back by the
tool that takes it at chip level, as the FlexE slice integration notes describe under Hand-off
views; `make views-selftest` feeds the read-back a copy whose LEF is cut in half), and the own
checks below. `make signoff` rebuilds the level to GDS where its
inputs changed, the ECO included, runs `signoff run signoff/flexe_slice.toml -D variant=eco` on
the ECO's database, then `make checks` and `make ir-layers`, and prints where the results are
(`SIGNOFF_VARIANT=base` signs off the routed database without the ECO). It takes hours and runs outside CI. Every stage is keyed on the content of
its inputs and the settings on make's command line, NUM_CORES included, and writes to `build/`,
which is never committed.

| own check | target | reads |
|---|---|---|
| virus to sustained standard-cell power, at least 1.3 | `make check-power-ratio` | final database |
| SLVT share of cells, at most 32% | `make check-vt-share` | final database |
| utilization 48% and aspect 1.3 of the outline | `make check-utilization` | placed database |
| no unknown control output after reset (Icarus) | `make four-state-sim` | RTL |
| the APB address stays for the two cycles the functional constraints give the table read (SymbiYosys, k-induction) | `make formal` | RTL |
| scan shift through all 16 chains | `make scan-shift-sim` | final netlist |
| memory BIST, every March C- element seen at all twelve bank macros | `make mbist-netlist-sim` | final netlist |
| the same on the RTL, in CI | `make mbist-rtl-sim` | RTL |
| IR drop at every clock buffer and clock gate, at most 1.6% at virus power | `make check-clock-cell-drop` | sign-off's voltage files |
| IR drop at the nodes of each grid layer (a report, no limit) | `make ir-layers` | sign-off's copy of the database and its instance power |

Each has a `-selftest` target that feeds it a bad input and passes only when the check rejects
it. `CHECK_ODB=` points the database checks at another database. `scripts/ir_map.py` draws the
drop map from sign-off's voltage files. `make ir-trial` puts the grid of `flow/pdn.tcl` (or `PDN_SCRIPT=`) on a
copy of a signed-off database (`SIGNOFF_OUT=`) and solves the drop per layer and at every clock
cell with that run's power, in about five minutes.

## Tools

The project needs the machine's sign-off command `signoff` (`signoff help`), which is its
sign-off, together with OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys, SymbiYosys with Yices, Verilator, Icarus Verilog and KLayout. Only `SIGNOFF PASS` from `signoff run
signoff/flexe_slice.toml` is sign-off. Items that are not met stand in `signoff/pending`, one row
each, with their figure.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; SRAMs, clock gates, clock muxes and synchronizers behind wrappers |
| `sim/` | simulation models of the bank macro and the clock-gate cell |
| `tb/` | the self-checking testbench and its reference model |
| `formal/` | the proof of the two-cycle APB table read |
| `constraints/` | SDC by mode: functional, scan shift and scan capture |
| `flow/` | the ORFS design configuration and the project's Tcl for synthesis, floorplan, macros, pins, power grid, scan, clock tree and routing |
| `scripts/` | the CI runner and the project's own checks |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | the plan, the interface specification, the design review and the integration notes |
| `runs/` | the run table, a record of each run that decided something, and the layout picture |

## Status

The RTL was frozen at commit 0394db2. Commit b7824df changed one module, the read sequencer's
conflict check, for run 23's setup miss; Yosys proved the new module equivalent to the old one,
and the bench, coverage and mutants ran again on it. Run 12 took it from
synthesis to global routing, run 13 repeated that with the macros on the routing tracks, and
run 14 added the clock gates' delay stages and went on to a first-iteration detailed route,
GDS and the whole sign-off run. The outline that 48% gives on it is a 137.484 x 178.470 um core
(24,536.8 um2) in a 141.536 x 183.997 um die (26,042.2 um2), from 11,803.8 um2 of cells and
macros after the scan swap (the plan, floorplan section). The flow gives that outline as a fixed
die and core area, so it stays when synthesis settings change the cell area.

Closed: the specification, the RTL of every unit, the testbench (twelve runs and the extra run
`test=swap_long`, all passing on this commit's RTL, with 99.3% line and 99.6% branch coverage, 29
of 30 mutants caught and 20 of 20 in control logic; the survivor is a frame compare in the
overhead monitor that the confirmed count makes redundant, and the main bench alone also misses a
group aligner age bit that `test=swap_long` catches, 28 of 30), the constraints of the three modes
with the one two-cycle path proved (`make formal`), and the implementation: run 42 signed this
commit's ECO database off (`SIGNOFF PASS`), as run 41 did the same stage keys, and the own checks
pass on it: scan shift through all 16 chains, the memory BIST with every march element on all
twelve banks, the drop at every clock buffer and clock gate, SLVT share, the power ratio,
utilization, the four-state simulation and the proof.
`make views` built the hand-off views of run 41's database and read each back (`runs/views.rst`);
they were not built again from run 42's.

Changed since run 14's sign-off run, each for one of its misses (run 19 carries them all):
- The testbench drives the APB pins 100 ps after the clock edge. Driven at the edge, Verilator ran
  the bench's nonblocking drives as blocking ones, Yosys's one-hot APB state machine saw old and
  new `apb_penable` in one edge, and every gate-level run on the synthesized netlist failed. With
  the delay, every run passes on run 14's synthesized and final netlists.
- Synthesis keeps the RTL's state encoding (`-nofsm`). The one-hot recode kept the register names
  with new meanings, so sign-off's RTL-to-netlist check paired the wrong bits. On the new
  synthesized netlist alone that check passes.
- The scan stitch puts a buffer on each `scan_in` port (three had none).
- `flow/port_clocks.tcl` moves bank clock loads off the free trunk of the tree while a port
  register is more than 35 ps after the mean. Run 19 has every port register within -16.7 to
  +24.0 ps at SS at the clock-tree stage.
- The sign-off IR analysis feeds each bump over its 20 um pad (a point every 2 um along each M9
  strap under it), not at one point, and `make ir-layers` gives the drop at every grid layer.
- The six AND-OR and OR-AND cell families that carried most of run 14's router markers get a free
  site on each side (`flow/pin_access_padding.tcl`), and global routing leaves M2 and M3 more
  room.

Changed in run 23 (`runs/23_grid_work_and_rebuild.rst`), each for one of run 21's misses:
- The power grid: M8 and M9 at 90% fill, the core M5 straps twice as dense, and M5 to M7 straps
  of their own over each bank macro, on whole routing tracks. Sign-off counts each macro at
  9.7 mW (the kit view's 6.17 mW and the specification's 3.5 mW added), so the grid is sized to
  116 mW in the macros. `make ir-trial` solves a grid on a signed-off database in minutes.
- The APB address into the connection table's read register is a two-cycle path, proved.
- The estimate before routing uses M7 capacitance and via resistance fitted to run 21's
  extraction, with 10 ps of setup margin; global routing repairs slew and capacitance with 15%
  margins and again after its last reroute (`flow/post_global_route.tcl`).
- The ECO stage extracts in a session of its own (the in-session extraction caused run 21's
  877,005 markers and its GDS's 10 missing M2 shapes), reroutes only the changed nets, repairs
  again after its own route, fails if a miss is left, and gates `scan_out`.
- Every stage runs at 12 threads from `make`, and the keys hold the top file's path within the
  checkout.

Changed in run 24 (`runs/24_conflict_check_and_eco.rst`), each for one of run 23's misses:
- The conflict check is one OR reduction per lane over the lower lanes' bank selects, not a
  chain through the lanes (commit b7824df).
- The final report and the ECO extract with the kit's cut resistances, as sign-off does. With
  the fitted ones they read run 23's worst path 22 ps worse than sign-off.
- The flow's repairs keep 20 ps of setup margin, which also keeps hold buffers off paths with
  less setup room than that.
- The ECO legalizes each new or changed cell with a free site on each side, and routes again
  the nets of a cell whose pin lost its access point (DRT-1231), twice at most.

Changed in run 26 (`runs/26_signoff_pass.rst`): nothing in the design or the flow. It is
run 24 again from an empty build folder, and it completed in one session, 4 h 15 min, with the
sign-off report, the own checks and the IR per layer read. The views' read-back no longer samples
`scan_out[0]`, which the ECO's `test_mode` gate holds constant under the functional constraints.

Changed from commit b0c5c56 on (release 1.1's clock tree, runs 27 to 29; signed off in release 1.1):
- The tree builder runs without its dummy loads or its padding for the gates, with BUFx4 to
  BUFx12. Every gate gets leaves of its own and is hung on the register tree where its registers
  meet the free mean, gates that drive their registers directly share feeds, and the bank buffers
  hang on feeds of their own (`flow/gate_clocks.tcl`, `flow/bank_clocks.tcl`).
- The scan chains are regrouped by clock leaf after the tree (`flow/scan_order.tcl`).
- The memory BIST and power runs no longer pass `+scan_out_unchecked`.
- `make clock-census` and `make ir-trial-tree` judge a tree before routing.

Changed from commit 597f885 on (runs 30 to 32):
- The ECO takes the tree builder's double-spacing rule off the routed nets for its route and puts
  it back after (`flow/eco.tcl`; on a cut of run 26's ECO database the first iteration read 42
  markers against 1,016, run 28).
- Clock cells beyond the last M5 strap pair before a macro in a channel row move to the middle of
  the last two pairs (`flow/clock_row_ends.tcl`). 597f885's first version moved no cell in run
  30; c9ea04c's moved 95 at the clock-tree stage of trial 31. A later version that also spread
  the channels' large clock buffers over rows (trial 32) cost 800 more hold cells for 0.02 points
  of drop and was taken out again.

Changed from commit 3a32df0 on (runs 33 to 39, `runs/33_clock_slew.rst`, `runs/39_release_1_1.rst`):
- The tree is held to 55 ps of clock slew at the slow corner on the placement estimate, less for
  nets whose loads spread past 20 um (`flow/clock_slew.tcl`), below the gates before they are
  balanced and on the whole tree at the end of the clock-tree stage: a gate over the limit gets
  one more leaf, a buffer is upsized or split by place. `make clock-report` also prints clock-pin
  slew at TT on the placement estimate (run 39: worst 34.8 ps).
- The ECO times hold in the shift and capture modes on its extracted wires
  (`flow/eco_test_hold.tcl`) and gives register clock pins over 65 ps at the slow corner a
  buffer of their own (run 39: two, for the leaf that runs round the bank array).

Open:
- Setup, +12.24 ps, is under release 1.0's +14.46 ps, and routing lost 8 ps against the estimate
  at global route (+12.36 ps routed, +20.42 ps at global route). The worst path launches from a
  gated leaf that the clock slew repair split after the gates were balanced (design review R4-15).
- The targets that release 1.1 aimed at on top of the specification's limits are still missed on
  this commit's block: 2,968 hold and ECO delay cells against 2,776, clock network power 8.90 mW
  against 8.5 mW, the worst clock cell's drop, 1.57% on VDD against 1.5% (inside the
  specification's 1.6%), and utilization 49.90% against 48%. Each has had one signed-off attempt,
  in release 1.1.
- The bank clock lead of design review DR-11 (60 ps at FF) is met at 7 of 12 banks (38.9 ps at
  the shortest), and 65 hold cells at the bank inputs make up for the rest.
- The virus run's standard-cell power rose from 21.84 mW (release 1.1) to 25.45 mW, with a
  longer virus run and the new logic; the two shares were not separated.
- Run 42's ECO database is not byte for byte equal to run 41's (`6_final.odb` MD5 65bacc6e...
  against d1129484...), although run 41's was to run 40's. The clone folder differed (run 42's
  path is not run 40's); the detailed route's marker counts, the ECO's lines and every figure
  compared agree, and where the bytes differ was not looked into.
- The surviving mutant (`frame == 5'd16` in the overhead monitor held at 1) is argued redundant
  under the confirmed frame count, not proved. With that count, multiframe lock comes a multiframe
  later than before, and `test=swap_long` takes about 50 s. A far-end stream that slips by exactly
  one frame while its instance stays locked is not caught by the lock rules.
- The testbench's check of the memory BIST's length is a lower bound: 640 cycles, the five read
  elements of March C- on one read port. A BIST that left out one read-and-write element (about
  1,030 cycles) would pass it, and at the pins would show only on a faulty macro. The march
  monitor finds it at the macros, but in `make mbist-rtl-sim` (CI) and `make mbist-netlist-sim`
  only: it binds into the macro models, which sign-off's bench may not reach, so sign-off's bench
  and mutants checks do not have it. The failed-bank mask and a failed BIST are likewise seen
  only in the two self-tests with the stuck-bit macro model.
- While `core_clk` stays stopped, the next APB access after an APB reset waits without a
  timeout (interface specification, APB reset). The held address and write data now launch at
  the request's edge, and the crossing has no check beyond sign-off's crossings.
- A group that underflows early in a multiframe also counts skew overflows while it waits for the
  next multiframe start. The aligner's term that stops a group from aligning at the round
  boundary where an aligned member's fill leaves its range has no test of its own.
- Sign-off's `rtl` check failed once on this database, in a release run at 3 jobs that began
  while `make signoff` was still in its own checks: it ran 63 minutes, fell back to a second,
  optimised reading of the RTL whose names do not pair with the netlist, and reported 1,378
  registers as differing. Alone at 3 jobs it passed in 215 s, and the release run at 11 jobs
  passed it. Release runs are therefore started on an idle machine.
- The capture-mode hold repair at the clock-tree stage (`flow/repair_test_hold.tcl`) does not
  see functional setup. In run 36 it put a 127 ps delay cell on `tx_strobe`'s path (setup
  -18.89 ps before global routing, whose repair recovered it).
- The bank feed net, fed by the clock mux, stays at 125 ps of slew at the slow corner on the
  placement estimate. Its loads are the bank clock buffers, not register clock pins.
- The clock slew repair resizes feeds after the gates are balanced and does not balance them
  again (design review R4-15), and the ICGx1 of the gate wrapper needs one more leaf behind 285
  gates (R4-13).
- The ECO lists test-mode hold endpoints under 3 ps, half the functional margin, on the evidence
  of run 26 (the ECO session read hold within 0.7 ps of sign-off) and run 39 only.
- The skew tolerance, which the 128-word macro cannot bring to the specification's 140 ns (design
  review DR-6), the one row of `signoff/pending`.
- Sign-off adds the specification's 3.5 mW a macro to the 6.17 mW that the kit's Liberty view
  of the macro already gives, where the statement of work asks for 3.5 mW in all. The grid is
  sized to sign-off's larger figure. Every power and IR figure rests on the typical-only SRAM
  view and is an estimate.
- The ECO's route ended clean in run 39 (133, 1 and 0 markers) but kept 34 and 49 markers to its
  end in runs 30 and 36, with the cause not found. The stage does not stop on markers left.
- Release 1.0's routed setup was 15.7 ps worse than the estimate at global route. With the new
  tree, run 39 routed at +25.67 ps against +20.33 ps at global route.
- The testbench's idle monitor judges `apb_prdata` outside a successful read, all three APB
  outputs during the APB reset and `scan_out` in functional mode, but not `apb_pready` and
  `apb_pslverr` outside a transfer, since AMBA APB leaves them free there (the monitor's
  comment). The APB clock-stop reads run each read with `core_clk` running first and then again
  with `core_clk` stopping after each falling edge.
- The views' read-back no longer samples an output with a long wire to its pin, since
  `scan_out[0]`, which it used to sample, has no functional path on the signed-off database.
- Release 1.0's memory BIST record ran with `+scan_out_unchecked`; the run without it passes on
  the same database (`runs/mbist_netlist.rst`).
