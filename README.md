# flexe_slice: FlexE receive deskew and slot switch

`flexe_slice` is one slice of the receive side of a packet-optical cross-connect. It terminates six
100G FlexE instances on twelve ingress lanes of 66-bit blocks, locks to each instance's overhead
frame and multiframe, lines up the instances of each FlexE group in twelve deskew banks (one
`fakeregfile_128x64` SRAM per lane), and switches calendar slots onto twelve egress lanes through a
12 x 12 crossbar driven by two connection tables that swap at a multiframe boundary. It moves 12
blocks per cycle in each direction at 1.125 GHz (0.889 ns) in ASAP7, placed flat, with an APB
register port, full scan and a memory BIST. The chip carries eight of these slices.

![flexe_slice layout](runs/flexe_slice_layout.png)

The picture is the globally routed block of run 14 (141.5 x 184.0 um), cells coloured by unit:
ingress lanes blue, overhead monitors orange, bank registers and flags green, aligner purple,
connection tables yellow, read sequencer pink, crossbar and egress registers red, registers and
APB teal, and cells whose names synthesis flattened grey. The twelve macros (dark) stand in three
columns of four. It is drawn by `scripts/placement_image.py`.

**The block is not signed off.** The only routed database and GDS (run 14) stop after the
detailed router's first iteration, and the whole sign-off run on them ended `SIGNOFF FAIL` (17
checks passed, 11 failed on routing, timing, IR drop and configuration items), each miss listed
in `signoff/pending`, its figures in `runs/signoff.csv`. The
RTL is frozen at commit 0394db2 (see Status). The table gives each target with the run behind its
figure.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup | 0.889 ns at SS, 0.63 V, 100 C | -1.67 ps at global route (TNS -3.78 ps); -31.5 ps in sign-off on first-iteration routing (13 endpoints) | run 14, flow 894e1ff |
| hold | met at FF, func and shift | -13.1 ps at FF in sign-off on first-iteration routing (115 scan-link endpoints, every mode); -4.28 ps at global route | run 14, flow 894e1ff |
| bank clock lead (DR-11) | at least 60 ps at FF | 65.4 to 84.1 ps FF, 125.1 to 164.6 ps SS, SRAM input hold +50.9 ps FF | run 14, flow 894e1ff |
| port registers against the mean clock arrival | sign-off's 5% of the period (44.4 ps) at every corner | 53.1 ps at SS in sign-off, 15 of 1,629 port registers over (status and ingress); at the clock-tree stage ingress +25.4 to +49.4 ps, egress -30.0 to +37.6 ps, status +39.5 to +41.2 ps | run 14, signoff clocks and make clock-report |
| synthesized cells | about 50,000 (ceiling 150,000) | 54,260 | run 12 |
| ingress throughput | 12.0 blocks per cycle | 12.0 | bench test=sustained |
| egress throughput | 12.0 blocks per cycle | 12.0 | bench test=sustained |
| strobe to block at the pins | at most 8 cycles | 7, checked on every strobe | every bench run |
| skew tolerance | 140 ns | 116.5 to 128 ns (91 to 100 addresses), a listed miss | plan; bench test=deskew |
| utilization | 48% at the planned outline | 49.70% of a 137.484 x 178.470 um core | run 12, scripts/check_utilization |
| SLVT share | at most 32% of cells | 4.99% | run 14 final netlist, scripts/check_vt_share |
| virus / sustained cell power | at least 1.3 | 1.374 (estimate) | run 14 final netlist, scripts/power_ratio |
| static IR drop at 1.25 x virus | 3% per rail, 2% at clock cells (2.4% and 1.6% at virus power) | 4.19% VDD, 3.94% VSS at virus power; 3.66% at the worst clock cell, before the grid work (estimate) | run 14, signoff ir and scripts/check_clock_cell_drop |
| flat timing across levels | | not applicable: the block is one flat level, so there is no hierarchy to time flat | |
| RTL coverage | 90% of lines and branches | 98.9% and 99.1% | signoff coverage, commit fbb64c5 (CI) |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control; 29 of 30 without the extra bench `test=swap_long`, which a release does not count | signoff mutants, commit 82335b3 |

Bench figures come from the testbench of this commit on its RTL. Power figures rest on the
typical-only SRAM model and the specification's 3.5 mW a macro, so they are estimates.

## Using it

The test command, which CI runs on every landing:

    make ci

It runs `signoff run signoff/flexe_slice.toml --only lock,design,bench,coverage,mutants`, the flow through
global placement with its own checks (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies, and the floorplan and scan targets, with a self-test that the
floorplan check rejects a turned macro), and `signoff run --early` on the placed database. It ends
with a line `N passed, N failed`.

Other targets: `make bench` (the twelve testbench runs in Verilator), the stages `make synth`,
`floorplan`, `place`, `cts`, `global-route`, `route`, `finish` (fill, final report and GDS) and
`eco` (repairs on the routed database; `make finish ROUTE_END_ITERATION=0` stops the detailed
router after its first iteration, for a dirty but complete database), `make clock-report` (insertion, skew, bank leads and the
port registers against the mean), `make power-sources` (the bump feed points for the sign-off
configuration), and the own checks below. `make signoff` rebuilds the level to GDS where its
inputs changed, runs `signoff run signoff/flexe_slice.toml` and then `make checks`, and prints
where the results are. It takes hours and runs outside CI. Every stage is keyed on the content of
its inputs and the settings on make's command line, NUM_CORES included, and writes to `build/`,
which is never committed.

| own check | target | reads |
|---|---|---|
| virus to sustained standard-cell power, at least 1.3 | `make check-power-ratio` | final database |
| SLVT share of cells, at most 32% | `make check-vt-share` | final database |
| utilization 48% and aspect 1.3 of the outline | `make check-utilization` | placed database |
| no unknown control output after reset (Icarus) | `make four-state-sim` | RTL |
| scan shift through all 16 chains | `make scan-shift-sim` | final netlist |
| memory BIST | `make mbist-netlist-sim` | final netlist |
| IR drop at every clock buffer and clock gate, at most 1.6% at virus power | `make check-clock-cell-drop` | sign-off's voltage files |

Each has a `-selftest` target that feeds it a bad input and passes only when the check rejects
it. `CHECK_ODB=` points the database checks at another database. `scripts/ir_map.py` draws the
drop map from sign-off's voltage files.

## Tools

The project needs the machine's sign-off command `signoff` (`signoff help`), which is its
sign-off, together with OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys, Verilator, Icarus Verilog and KLayout. Only `SIGNOFF PASS` from `signoff run
signoff/flexe_slice.toml` is sign-off. Items that are not met stand in `signoff/pending`, one row
each, with their figure.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; SRAMs, clock gates, clock muxes and synchronizers behind wrappers |
| `sim/` | simulation models of the bank macro and the clock-gate cell |
| `tb/` | the self-checking testbench and its reference model |
| `constraints/` | SDC by mode: functional, scan shift and scan capture |
| `flow/` | the ORFS design configuration and the project's Tcl for synthesis, floorplan, macros, pins, power grid, scan, clock tree and routing |
| `scripts/` | the CI runner and the project's own checks |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | the plan, the interface specification, the design review and the integration notes |
| `runs/` | the run table, a record of each run that decided something, and the layout picture |

## Status

The RTL is frozen at commit 0394db2: no file under `rtl/` has changed since. Run 12 took it from
synthesis to global routing, run 13 repeated that with the macros on the routing tracks, and
run 14 added the clock gates' delay stages and went on to a first-iteration detailed route,
GDS and the whole sign-off run. The
outline that 48% gives on it is a 137.484 x 178.470 um core (24,536.8 um2) in a 141.536 x
183.997 um die (26,042.2 um2), from 11,803.8 um2 of cells and macros after the scan swap (the
plan, floorplan section).

Closed: the specification, the RTL of every unit, the testbench (twelve runs and the extra run
`test=swap_long`, all passing on the RTL, with 98.9% line and 99.1% branch coverage, 30 of 30
mutants caught and 20 of 20 in control logic), the constraints of the three modes, the flow through global routing with no overflow,
scan chains that end on core flops (no shift-mode hold buffer on any chain end), early bank clocks
with the slow-corner lead capped, and the bump feed points of the plan as `power.sources`. The own
checks pass on run 14's final netlist: scan shift through all 16 chains, the memory BIST, SLVT
share and the power ratio; utilization passed on run 12's placed database, whose outline run 14
keeps. The drop at clock cells fails (3.66% against 1.6%).

Open, and not signed off:
- Detailed routing has not completed. Run 14's first iteration leaves 24,972 markers in 73
  minutes, mostly on M2 and M3, and its second was on course for well over an hour. The routed
  database and GDS of run 14 stop after that first iteration (`ROUTE_END_ITERATION=0`), so
  sign-off's lvs (1,470 shorts), drc, slew and the extracted timing on them reflect the
  unfinished routing. Run 16 moved a fifth of the M2 wire to the upper layers at global route
  (more adjustment on M2 and M3) with timing unchanged; whether that shortens detailed routing is
  not yet known. `make eco` (flow/eco.tcl) has not run.
- Static IR drop at virus power is 4.19% on VDD and 3.94% on VSS against 2.4%, worst at the bank
  macros' supply pins (`runs/ir_map_run14.png`), and 3.66% at the worst clock cell against 1.6%.
  This is the map before the grid work (design review DR-9). Sign-off's voltage files give the
  cells' pins only, so the drop per grid layer is not known.
- Three scan inputs have no port buffer. The testbench fails on the synthesized netlist (every
  run) while it passes on the final one, and sign-off's RTL-to-netlist check finds the APB
  bridge's state registers re-encoded; the cause has not been looked at. (The unread and
  constant APB bits and the APB bridge's crossings that the run also found are now listed in
  the sign-off configuration, and `--only structure,crossings` passes on run 14.)
- Setup in sign-off misses by 31.5 ps on the APB address into the table read mux, a path three
  cycles long by construction that has no exception (one would need a proof or an assertion).
  Hold misses by 13.1 ps at FF on scan links.
- The clock gates now get delay stages that bring their registers level with the free tree
  (run 14). Setup at global route went from -36.1 ps (run 13) to -1.67 ps. The ingress
  registers still clock up to 49.4 ps after the mean at the slow corner, against sign-off's
  44.4 ps. Sizing the stages after the bank clocks (run 15, a trial to global route) puts every
  port register within 22 ps, but the fully balanced tree then misses setup by 55.8 ps on an
  overhead monitor path.
- The skew tolerance, which the 128-word macro cannot bring to the specification's 140 ns (design
  review DR-6).
