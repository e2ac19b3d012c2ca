# flexe_slice: FlexE receive deskew and slot switch

`flexe_slice` is one slice of the receive side of a packet-optical cross-connect. It terminates six
100G FlexE instances on twelve ingress lanes of 66-bit blocks, locks to each instance's overhead
frame and multiframe, lines up the instances of each FlexE group in twelve deskew banks (one
`fakeregfile_128x64` SRAM per lane), and switches calendar slots onto twelve egress lanes through a
12 x 12 crossbar driven by two connection tables that swap at a multiframe boundary. It moves 12
blocks per cycle in each direction at 1.125 GHz (0.889 ns) in ASAP7, placed flat, with an APB
register port, full scan and a memory BIST. The chip carries eight of these slices.

![flexe_slice layout](runs/flexe_slice_layout.png)

The picture is the globally routed block of run 9 (141.4 x 183.9 um), cells coloured by unit:
ingress lanes blue, overhead monitors orange, bank registers and flags green, aligner purple,
connection tables yellow, read sequencer pink, crossbar and egress registers red, registers and
APB teal, and cells whose names synthesis flattened grey. The twelve macros (dark) stand in three
columns of four. It is drawn by `scripts/placement_image.py`.

**The block is not signed off.** The table below gives each target with the run behind its figure.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup | 0.889 ns at SS, 0.63 V, 100 C | +20 ps at detailed placement (ideal clocks); +0.3 ps at global route | runs 7 and 9, 37a30cf |
| hold | met at FF, func and shift | -0.7 ps at global route, 43 endpoints | run 9, 37a30cf |
| synthesized cells | about 50,000 (ceiling 150,000) | 54,072 | run 6, first synthesis record |
| ingress throughput | 12.0 blocks per cycle | 12.0 | bench test=sustained |
| egress throughput | 12.0 blocks per cycle | 12.0 | bench test=sustained |
| strobe to block at the pins | at most 8 cycles | 7, checked on every strobe | every bench run |
| skew tolerance | 140 ns | 116.5 to 128 ns (91 to 100 addresses), a listed miss | plan; bench test=deskew |
| utilization | 48% at the planned outline | 49.7% of a 137.4 x 178.5 um core | run 7, 37a30cf |
| SLVT share | at most 32% of cells | 5.1% | run 7, 37a30cf |
| virus / sustained cell power | at least 1.3 | 1.66 before the clock tree (estimate) | run 7, 37a30cf |
| static IR drop at 1.25 x virus | 3% per rail, 2% at clock cells | not measured | |
| RTL coverage | 90% of lines and branches | 98.9% and 98.6% | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control | signoff mutants |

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

Other targets: `make bench` (the twelve testbench runs in Verilator), `make synth`, `make floorplan`,
`make place`, `make cts`, and the own checks below. Every stage is keyed on the content of its
inputs and writes to `build/`, which is never committed.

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

Closed: the specification, the RTL of every unit, the testbench (twelve runs, all passing on the
RTL, with 98.9% line and 98.6% branch coverage, 29 of 30 mutants caught and 19 of 20 in control
logic), the constraints of the three modes, the flow through placement, the clock tree with early bank clocks, and global
routing with no overflow. The own checks pass on the placed netlist: power ratio, SLVT share,
utilization, four-state simulation, scan shift through all 16 chains and the memory BIST.

Open, and not signed off:
- Detailed routing, fill and GDS have not completed, so no full sign-off run, IR map or routed
  timing exists yet. The physical runs are of the RTL of commit 37a30cf; a later fix to the skew
  overflow counter changes one counter and needs the flow to run again.
- After global routing 43 hold endpoints (worst -0.7 ps), 18 slew and one capacitance violation
  remain, and the chain end `scan_out[6]` misses its functional budget by 241 ps (run 9).
- The skew tolerance, which the 128-word macro cannot bring to the specification's 140 ns (design
  review DR-6).
- The drop at clock cells and on each rail, which waits for a sign-off IR run.
- RTL freeze has not been declared.
