# flexe_slice: FlexE receive deskew and slot switch

`flexe_slice` is one slice of the receive side of a packet-optical cross-connect. It terminates six
100G FlexE instances on twelve ingress lanes of 66-bit blocks, locks to each instance's overhead
frame and multiframe, lines up the instances of each FlexE group in twelve deskew banks (one
`fakeregfile_128x64` SRAM per lane), and switches calendar slots onto twelve egress lanes through a
12 x 12 crossbar driven by two connection tables that swap at a multiframe boundary. It moves 12
blocks per cycle in each direction at 1.125 GHz (0.889 ns) in ASAP7, placed flat, with an APB
register port, full scan and a memory BIST. The chip carries eight of these slices.

![flexe_slice layout](runs/flexe_slice_layout.png)

The picture is the routed block of run 23 (141.5 x 184.0 um), cells coloured by unit:
ingress lanes blue, overhead monitors orange, bank registers and flags green, aligner purple,
connection tables yellow, read sequencer pink, crossbar and egress registers red, registers and
APB teal, and cells whose names synthesis flattened grey. The twelve macros (dark) stand in three
columns of four. It is drawn by `scripts/placement_image.py`.

**The block is not signed off.** Run 24 rebuilt the block from synthesis with `make` at 12
threads, after the read sequencer's conflict check became one OR reduction per lane (commit
b7824df) and the extraction took the kit's cut resistances. Its routed database met setup
before the ECO (+2.09 ps at SS in the final report) and missed hold on 5 endpoints at FF
(-2.46 ps in sign-off). The ECO repaired them in one round, and its sign-off run recorded setup
+14.46 ps and hold +5.35 ps over every mode and corner (`runs/signoff.csv`). The machine was
replaced before that run's verdict was read, so the verdict, the IR drop of the new grid on a
database of its own and the own checks on it are not known. Run 25 rebuilds the same commit
from an empty build folder to find them, and repeats run 24's figures exactly up to global
routing. Every known miss stands in `signoff/pending`. The table gives each target with the run
behind its figure.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup | 0.889 ns at SS, 0.63 V, 100 C | +14.46 ps in sign-off after the ECO; +2.09 ps on the routed wires before it (final report); +17.78 ps at global route | run 24, commit d166325 |
| hold | met at FF, func and shift | +5.35 ps in sign-off after the ECO; -2.46 ps at FF on 5 endpoints before it | run 24, commit d166325 |
| bank clock lead (DR-11) | at least 60 ps at FF | 65.2 to 79.6 ps FF at the clock-tree stage | runs 24 and 25, commit d166325 |
| port registers against the mean clock arrival | sign-off's 5% of the period (44.4 ps) at every corner | -17.3 to +29.1 ps at SS and -12.6 to +21.4 ps at FF at the clock-tree stage; sign-off's clocks check on the ECO database not read | run 25, commit d166325 |
| synthesized cells | about 50,000 (ceiling 150,000) | 54,268 | signoff size, commit b7824df |
| ingress throughput | 12.0 blocks per cycle | 12.0 | bench test=sustained |
| egress throughput | 12.0 blocks per cycle | 12.0 | bench test=sustained |
| strobe to block at the pins | at most 8 cycles | 7, checked on every strobe | every bench run |
| skew tolerance | 140 ns | 116.5 to 128 ns (91 to 100 addresses), a listed miss | plan; bench test=deskew |
| utilization | 48% at the planned outline | 49.74% of a 137.484 x 178.470 um core (49.70% at run 12, where the outline was fixed) | run 23, scripts/check_utilization |
| SLVT share | at most 32% of cells | 5.84% | run 23 routed netlist, scripts/check_vt_share |
| virus / sustained cell power | at least 1.3 | 1.374 (estimate) | run 23 routed netlist, scripts/power_ratio |
| static IR drop at 1.25 x virus | 3% per rail, 2% at clock cells (2.4% and 1.6% at virus power) | before the grid work 3.31% VDD, 3.17% VSS and 2.89% at the worst clock cell at virus power (run 21, sign-off); run 23's grid on run 21's database and sign-off power reads 1.72% at the macro pins and at most 1.52% at every clock cell (estimate, `make ir-trial`); not measured on run 23's own database, whose power run could not run | run 21 signoff ir; trial t10 in run 23 |
| flat timing across levels | | not applicable: the block is one flat level, so there is no hierarchy to time flat | |
| RTL coverage | 90% of lines and branches | 98.9% and 99.1% | signoff coverage, commit 4e2cd34 (passed again at b7824df) |
| mutants caught | 26 of 30, 14 of 20 in control | 96.7% over all modules, 100% in control | signoff mutants, commit b7824df |

Bench figures come from the testbench of this commit on its RTL. Power figures rest on the
typical-only SRAM model and the specification's 3.5 mW a macro, so they are estimates.

## Using it

The test command, which CI runs on every landing:

    make ci

It runs `signoff run signoff/flexe_slice.toml --only lock,design,bench,coverage,mutants`, the flow through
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
`test=swap_long`, all passing on the RTL, with 98.9% line and 99.1% branch coverage, 30 of 30
mutants caught and 20 of 20 in control logic), the constraints of the three modes with the one
two-cycle path proved (`make formal`), the flow through global routing with no overflow and
detailed routing with no marker left (runs 20, 21 and 23), scan chains that end on core flops,
early bank clocks with the slow-corner lead capped, and the bump feed points of the plan as
`power.sources`. The own checks pass on run 23's routed netlist: scan shift through all 16 chains,
the memory BIST with every march element on all twelve banks (`runs/mbist_netlist.rst`), SLVT
share, the power ratio, utilization, the four-state simulation and the proof. The drop at clock
cells was not measured on run 23 (see Open).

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

Open, and not signed off:
- The verdict of run 24's ECO database is not known: its sign-off run recorded setup and hold
  met (`runs/signoff.csv`), but the report was lost when the machine was replaced, before the
  own checks and `make ir-layers` ran. Run 25 repeats it from an empty build folder.
- The IR drop and the drop at clock cells of the new grid stand only as the trial on run 21's
  database (1.72% and 1.52%, estimates), until a sign-off report of a database with this grid
  is read.
- The ECO's route of about 220 changed nets holds about 2,300 M1 and M2 spacing markers for its
  first three iterations before they clear (runs 23 and 24). Its cause is not found, and it
  costs about 20 minutes a round.
- Sign-off adds the specification's 3.5 mW a macro to the 6.17 mW that the kit's Liberty view
  of the macro already gives, where the statement of work asks for 3.5 mW in all. The grid is
  sized to sign-off's larger figure.
- The routed setup is still 16 ps worse than the estimate at global route (+2.09 ps against
  +17.78 ps in run 24). The 20 ps setup margin of the repairs covers it, with 2 ps to spare.
- The skew tolerance, which the 128-word macro cannot bring to the specification's 140 ns (design
  review DR-6).
