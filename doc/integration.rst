FlexE slice integration notes
=============================

``flexe_slice`` terminates six 100G FlexE instances from the shim on its west
edge and sends twelve egress lanes to the transmit mux on its east edge. APB,
status, test pins and the core clock and reset are on the south edge. It is a
flat ASAP7 block of 141.536 x 183.997 um with twelve ``fakeregfile_128x64``
macros inside, and its core of 137.484 x 178.470 um starts 2.052 um from the
west edge and 2.700 um from the south edge. The ports and registers are
specified in the interface specification (FlexE slice interface).

The figures on this page come from run 26, the signed-off database (the
ECO's), and from its sign-off run, which ended ``SIGNOFF PASS`` (run record
"Run 26: the whole flow from an empty build folder to SIGNOFF PASS"), except
where a figure names another run. The pins are those of every run since
run 21.

Pins
----

Every signal pin is on the west, east or south edge. West and east pins are
on M4, south pins on M5, and in a group they stand 0.096 um apart.
Coordinates are pin centres in um from the block's origin at its lower left
corner.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - span along the edge
   * - west
     - M4
     - ``rx_valid[11:0]``, ``rx_block[791:0]``
     - 804
     - y = 8.940 to 175.020
   * - east
     - M4
     - ``tx_strobe``, ``tx_overhead``, ``tx_valid[11:0]``,
       ``tx_block[791:0]``
     - 806
     - y = 8.748 to 175.212
   * - south
     - M5
     - APB (83), core clock and reset (2), test (35), status (14)
     - 134
     - x = 2.028 to 124.428
   * - north
     -
     - none
     - 0
     -

On the west and east edges each lane keeps its 67 pins (valid and the 66
block bits) together, lane 0 at the top and lane 11 at the bottom. The order
of the bits inside a lane is the pin placer's, and the block's LEF gives every
pin. On the east edge ``tx_strobe`` (y = 91.980) and ``tx_overhead``
(y = 92.076) sit at the middle, with lanes 0 to 5 above them and lanes 6 to 11
below.

.. list-table:: Lane pins, y of the lowest and the highest pin
   :header-rows: 1

   * - lane
     - west, ``rx_*``
     - east, ``tx_*``
   * - 0
     - 168.684 to 175.020
     - 168.876 to 175.212
   * - 1
     - 153.420 to 159.660
     - 153.708 to 160.044
   * - 2
     - 138.060 to 144.396
     - 138.540 to 144.876
   * - 3
     - 122.700 to 128.940
     - 123.372 to 129.708
   * - 4
     - 107.340 to 113.676
     - 108.204 to 114.540
   * - 5
     - 92.076 to 98.316
     - 93.036 to 99.372
   * - 6
     - 85.644 to 91.980
     - 84.588 to 90.924
   * - 7
     - 70.284 to 76.620
     - 69.420 to 75.756
   * - 8
     - 54.924 to 61.260
     - 54.252 to 60.588
   * - 9
     - 39.660 to 45.996
     - 39.084 to 45.420
   * - 10
     - 24.300 to 30.636
     - 23.916 to 30.252
   * - 11
     - 8.940 to 15.276
     - 8.748 to 15.084

Lanes 1, 3 and 5 of the west edge each have one pin apart from the rest. It
is the lower sync-header bit of the odd lane (``rx_block[130]``, ``[262]`` and
``[394]``, at y = 168.588, 137.964 and 107.244), which no register reads.

.. list-table:: South pins, west to east
   :header-rows: 1

   * - group
     - ports in order
     - x
   * - APB inputs that no register reads
     - ``apb_paddr[1:0]``, ``apb_pwdata[31:20]``
     - 2.028 to 3.276
   * - APB
     - ``apb_clk``, ``apb_rst_n``, then the other APB ports
     - 52.908 to 59.436
   * - core
     - ``core_rst_n``, ``core_clk``
     - 70.764, 70.860
   * - test
     - ``scan_clk``, ``test_mode``, ``scan_en``, then ``scan_in[k]`` and
       ``scan_out[k]`` in pairs from chain 0
     - 77.868 to 81.132
   * - status
     - ``status_*``
     - 123.180 to 124.428

The supply pins are the block's M9 straps, 1.8 um wide, from y = 2.691 to
181.179. VSS straps are centred at x = 2.352 + 4n and VDD straps at
x = 4.352 + 4n. Signals use M1 to M7 and the grid fills M8 and M9 at 90%, so
the chip routes nothing across the block. This is the grid of run 23 on, which run 26 signed off; run 21's
straps were 1.6 um wide, centred 0.1 um further east.

Bumps
-----

The block expects bumps on a 50 um grid from (25, 25) um of its origin, VDD
and VSS alternating in both directions with VDD at (25, 25). That is twelve
bumps, six a rail.

.. list-table:: Bump rails by centre
   :header-rows: 1

   * - y
     - x = 25
     - x = 75
     - x = 125
   * - 175
     - VSS
     - VDD
     - VSS
   * - 125
     - VDD
     - VSS
     - VDD
   * - 75
     - VSS
     - VDD
     - VSS
   * - 25
     - VDD
     - VSS
     - VDD

Each bump's 20 um pad lies over five M9 straps of its rail. For example, the
VDD pad at (25, 25) covers the VDD straps at x = 16.352 to 32.352. The
sign-off IR analysis feeds every pad as an ideal source, at a point every
2 um along each of those straps over the pad's length (the power sources of
the sign-off configuration, written by ``make power-sources``). The pads of
the top row reach 1 um past the north edge, and their feed points end at
y = 180 where the straps end.

So the block's origin must sit 25 um west and 25 um south of a VDD bump of the
chip's grid. The pattern holds for the block placed R0. A mirrored or rotated
block has its straps elsewhere under the bumps, and its feed points and IR
analysis must be made again.

IR drop
-------

The block's static drop is judged at its power-virus power with the bumps as
ideal sources at the nominal supply. Its limits are the whole of the
specification's budget, 2.4% per rail at virus power, which is 3% at 1.25
times that power, and 1.6% at every clock buffer and clock gate (2% at 1.25
times). Drops
at the levels of a hierarchy add, and the block has taken the whole budget.
The chip's share above the block is therefore nothing. The package, the bumps
and any chip-level metal between a bump and the block's M9 must add no drop to
what the block was judged with.

The chip must provide:

- A bump at each of the twelve positions above, on the rail shown, with its
  pad joined to every M9 strap of its rail along the pad's whole 20 um.
- The nominal supply at every bump at virus current. The drop in the package
  and the bumps is covered at the chip's supply and not taken from the block.
- No chip-level grid between the bumps and the block's M9.

If the chip needs a share of its own, the block must be judged again at a
tighter limit. For example, 0.5% of the 3% for package and bumps leaves the
block 2.5%, which is 2.0% at virus power.

The block meets its own limit after the grid work. Run 26's sign-off reads
1.72% on VDD (12.04 mV, at bank 4's macro pins) and 1.71% on VSS (11.98 mV,
at bank 1's) at virus power, 2.15% and 2.14% at 1.25 times it. The project's
clock-cell check reads at most 1.57% on VDD and 1.49% on VSS at every one of
the 3,910 clock buffers and clock gates (1.96% and 1.86% at 1.25 times), so
the worst clock buffer keeps only 0.2 mV to its limit. Of the worst cell
rail's 11.0 mV, 7.9 mV lie between the bumps and M9. Before the grid work
run 21 read 3.31% and 3.17% and 2.89% at the worst clock buffer. The virus
run draws 141.5 mW at TT, about 200 mA, or 34 mA a bump on each rail,
116.1 mW of it in the macros, since sign-off adds the specification's 3.5 mW
a macro to the 6.17 mW that the macro's Liberty view gives. Every one of
these figures rests on the typical-only SRAM model, so they are estimates.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - pin
     - period
     - entry
   * - ``core_clk``
     - south, x = 70.860
     - 889 ps
     - clock mux at the root of the core tree
   * - ``apb_clk``
     - south, x = 52.908
     - 5 ns
     - clock mux at the root of the APB tree
   * - ``scan_clk``
     - south, x = 77.868
     - 10 ns
     - input buffer, then both clock muxes

The three clocks are asynchronous to each other. Both clock muxes pass
``scan_clk`` while ``test_mode`` is 1.

Port budgets count from the mean clock arrival at the block's registers, not
from its clock pins. The table gives that arrival and the port register
furthest from it.

.. list-table:: Clock arrival at the registers, run 26 sign-off
   :header-rows: 1

   * - clock
     - mode
     - mean arrival, SS / TT / FF
     - worst port register against the mean, SS / TT / FF
     - limit
   * - ``core_clk``
     - func
     - 400.6 / 297.4 / 239.8 ps
     - 24.3 / 20.6 / 21.0 ps late (``output_block[25]`` of egress lane 3 at
       SS, ``status_frame_lock[5]`` at TT and FF)
     - 44.45 ps
   * - ``apb_clk``
     - func
     - 85.7 / 63.7 / 51.2 ps
     - 1.4 / 1.3 / 1.3 ps late
     - 250 ps
   * - ``scan_clk``
     - shift, capture
     - 455.2 / 335.2 / 267.5 ps
     - 320.5 / 236.9 / 189.7 ps early (APB address and read data registers)
     - 500 ps

The worst clock-pin slew is 46.8 ps at TT (limit 60 ps). The spread of the
core registers' arrivals was not read on run 26. In the test modes the APB registers clock far ahead of the
mean, because the APB tree is short and the core tree sets the mean.

The chip should clock the registers that exchange data with the block at the
block's mean arrival, 400.6 ps after the block's ``core_clk`` pin at SS and
after the table's arrival at the other corners. Any offset from it comes out
of the chip's side of the port budget.

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous at the pins.
Each enters a two-flop synchronizer on its own clock, so it acts two to three
cycles of that clock after the pin falls and ends two to three cycles after
it rises. The pins are sampled on clock edges, so ``core_clk`` must run while
``core_rst_n`` is low, and ``apb_clk`` while ``apb_rst_n`` is low. The path
from each reset pin to its first flop is held to one period of its clock
inside the block, so the chip may drive the pins from any clock. The two can
be asserted and released in any order, and a reset of one domain leaves the
other running. In test mode both synchronizers are held inactive.

While the core is in reset the block ignores ``rx_valid`` and ``tx_strobe``,
holds ``tx_valid``, ``tx_overhead`` and ``status_*`` low, and ends every APB
access with ``apb_pslverr``. An APB access that starts 8 ``apb_clk`` cycles
or more after ``core_rst_n`` rises is performed. Software should therefore
wait that long after a core reset before it loads the tables, and set
``control.rounds_per_overhead`` again, since it returns to 1023.

Port timing
-----------

The chip's side of each budget is the specification's port delay. For an
input it runs from the mean clock arrival to the data at the pin, and holds
the driving register's clock to output, the chip's wire and buffers, and the
offset of that register's clock from the block's mean. For an output it runs
from the data at the pin to the capturing edge, and holds the wire, the
buffers, the capturing register's setup and its clock offset. The block's
side is what the period leaves after 27 ps of setup uncertainty.

.. list-table:: Port budgets (setup)
   :header-rows: 1

   * - ports
     - clock
     - chip's side
     - block's side
     - block's slack at SS, run 26
   * - ``rx_valid``, ``rx_block``
     - ``core_clk``
     - input, 356 ps
     - 506 ps
     - 150.0 ps
   * - ``tx_strobe``
     - ``core_clk``
     - input, 580 ps
     - 282 ps
     - 37.0 ps
   * - ``tx_valid``, ``tx_overhead``, ``tx_block``
     - ``core_clk``
     - output, 580 ps
     - 282 ps
     - 56.2 ps
   * - ``status_*``
     - ``core_clk``
     - output, 400 ps
     - 462 ps
     - 294.5 ps
   * - APB inputs
     - ``apb_clk``
     - input, 2.5 ns
     - 2.473 ns
     - 2174.9 ps
   * - APB outputs
     - ``apb_clk``
     - output, 2.5 ns
     - 2.473 ns
     - 1631.7 ps
   * - ``scan_in``, ``scan_out`` in func
     - ``core_clk``
     - 444 ps each way
     - 418 ps
     - 133.0 ps in; ``scan_out`` held low by ``test_mode``

Minimum delays are 0 on every port. A neighbour clocked at the mean may
therefore send on a path of any length, and behind an output the chip's own
wire must cover its register's hold. The block's hold slack at FF is 17.9 ps
on the ingress pins, 55.4 ps on the strobe, 30.5 ps on the egress pins,
62.0 ps on status and 6.5 ps on the APB inputs. The slacks of the table and
of this paragraph are read from sign-off's table of the worst path at each
endpoint: an input's figure is the worst endpoint whose worst path starts at
that port.

Every input was timed driven by BUFx4_ASAP7_75t_L and every output with 5 fF
on it. A weaker driver or a heavier load must be timed by the chip with the
block's views. Hold uncertainty is 8 ps. No port path passes through a
macro, so the port figures do not rest on the SRAM model.

Egress interface
----------------

The transmit mux sits beyond the slice's SerDes column, so only 889 - 580 =
309 ps, 35% of the cycle, are left on this side for the strobe and for the
egress lanes. The egress output registers stand 4 to 11 um from the east
pins. The strobe register does not. It stands beside the read sequencer at
x = 52.7 um, so the strobe runs about 88 um inside the block before it is
registered, within the block's 282 ps. Run 26 meets that path with 37.0 ps to
spare at SS.

Each strobe at the pins in cycle t gives one block on all twelve lanes at the
pins in cycle t + 7. The strobe may be high in every cycle. After every R
calendar rounds (``control.rounds_per_overhead``) one strobe is an egress
overhead cycle, marked by ``tx_overhead``, in which the even lanes carry a
placeholder for the overhead block that the transmit side writes and the odd
lanes a pad block. The transmit side must strobe at the instances' block
rate so that the rates in and out are equal.

What the block assumes of the chip
----------------------------------

- The FlexE instances and the transmit side are frequency-locked to each
  other, since the block holds no rate adaptation beyond its deskew fill. A
  residual drift shows as fill drift, which the block flags as underflow or
  overflow and answers by realigning the group at its next multiframe start.
  Until then the group's slots carry error blocks, for up to one multiframe
  (about 2.3 ms at R = 1023).
- Valid and strobe cycles each follow a regular pattern at the same long-term
  rate (FlexE slice interface, section Deskew and alignment).
- The strobe drives every bank read, and that fanout is built inside the block
  after the strobe register. ``tx_strobe`` is one pin with one input buffer
  behind it, so the chip drives a single load within its 580 ps.
- The control plane assigns output slots so that no bank is read twice in one
  calendar position, that is, no two lanes name the same instance and slot
  parity. The hardware flags a conflict on ``status_conflict``, in
  ``conflict_count`` and in ``interrupt_status.conflict``, and the losing
  lanes send error blocks, but this is a fault and not a mode of operation.
- The chip's registers next to the block clock at the block's mean arrival
  (see Clocks and resets).
- The chip's supply path above the block's M9 adds no IR drop, and the bumps
  follow the block's pattern with the block placed R0 (see Bumps and IR
  drop).
- ``test_mode`` and ``scan_en`` are 0 in functional operation.

Test and scan
-------------

``test_mode`` is static. At 1 it puts every flop on ``scan_clk``, holds both
resets inactive and opens every clock gate. ``scan_en`` at 1 shifts the 16 chains from ``scan_in[k]`` to ``scan_out[k]``
on ``scan_clk`` at 10 ns, and at 0 the flops capture. The chains hold 11,516
scan flops, traced on run 26's final netlist by the project's scan shift
simulation (``make scan-shift-sim``), which shifts through all sixteen.

.. list-table:: Scan chains, run 26
   :header-rows: 1

   * - chains
     - flops each
     - ``scan_out`` against the bits shifted in
   * - 0 to 11
     - 720
     - true
   * - 12 to 15
     - 719
     - inverted

A load of the longest chain takes 720 cycles, 7.2 us. Every scan flop passes
its bit on from its inverting output, so the second, fourth and every other
even-numbered flop from ``scan_in`` holds the complement of the bit shifted
in, and a chain of odd length delivers its bits inverted. The six first
stages of the synchronizers (two resets and four APB handshake bits) are plain
flops and are on no chain. The SRAMs are not on the chains either and are
tested by the memory BIST.

In shift and capture every port has 5 ns outside on each side of the 10 ns
cycle, counted from the ``scan_clk`` mean arrival. ``scan_out[k]`` is driven
from the last flop of chain k through an AND with ``test_mode``, so it is low
in functional mode, as the interface specification says. The ECO stage adds
that gate (run 24 on); run 21's and run 23's routed netlists predate it.

Memory BIST
-----------

The BIST runs a March C- on all twelve banks in parallel and is started and
read over APB in functional mode, with ``core_clk`` running and the core out
of reset. No pin starts it.

1. Write 1 to ``mbist_control[0]`` (``0x014``). A start while it runs is
   ignored.
2. Poll ``mbist_control`` until bit 0 (running) falls. Or set bit 8 of
   ``interrupt_enable`` (``0x00C``), wait for ``status_interrupt``, and clear
   ``interrupt_status.mbist_done`` by writing ``0x100`` to ``0x008``.
3. Read ``mbist_control``. A pass reads ``0x0000_0006`` (done and pass). Bit
   16 + k is set if bank k, the bank of lane k, failed.

The test takes at most 2,000 core cycles. While it runs every instance is
unaligned, egress lanes whose entries select a bank send error blocks and
nothing is written from the ingress. Groups align again at their next multiframe start,
and the bank contents are undefined after the test. The memory BIST
simulation on run 26's final netlist passes, and names bank 5 alone when
one bit of it is stuck (``make mbist-netlist-sim``).

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/views/``
and then reads each one back with the tool that takes it at chip level
(``make check-views`` repeats the read-back alone). The final database is the
ECO's, or the routed one with ``SIGNOFF_VARIANT=base``. The target never
starts the flow, so that database must exist first.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``flexe_slice.gds``
     - the flow's GDS, top cell ``flexe_slice``
   * - ``flexe_slice.lef``
     - abstract from ``write_abstract_lef -bloat_occupied_layers``
   * - ``flexe_slice_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model from ``write_timing_model``, one OpenROAD session per
       corner with only that corner's libraries and parasitics loaded
   * - ``flexe_slice.v``, ``flexe_slice.pg.v``
     - netlist without and with supply pins, taps, fillers and decaps left
       out
   * - ``flexe_slice_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - OpenRCX extraction with the platform's rules, once per corner
   * - ``flexe_slice_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - each mode's constraints as OpenSTA holds them on the final database,
       written by ``write_sdc``

Signal pins are on M4 at the west and east edges and on M5 at the south
edge, where they are placed in the database. The supply pins are the M9
straps that the bumps feed, 1.8 um wide with VDD and VSS alternating every
2 um. M1 to M9 are obstructed over the whole block, straps included, as
OpenROAD's abstract does for every layer that the block occupies.

The platform has one extraction model, so the three SPEF files hold the same
parasitics.

The SDC files need nothing from the sign-off installation. The port delays
that the source constraints place at the mean clock arrival are written
with the register that sign-off would choose at the slow corner as
``-reference_pin``.

Using the timing model
~~~~~~~~~~~~~~~~~~~~~~

The figures here are from the views of run 26's signed-off database.

The clock must be propagated at the top. With an ideal clock, OpenSTA takes
the block's insertion delay (a mean of 400.6 ps for ``core_clk`` at SS) out of every arc, because
it assumes that the clock then reaches the internal registers ideally.

The model is written without OCV, since ``write_timing_model`` sets the
derates aside. Sign-off's 5% moves the block's pin
figures by 6.0 to 31.0 ps at SS. A derate at the top scales the clock-to-output
arcs but cannot rebuild the setup and hold checks.

Each clock-to-output arc holds the latest arrival only, so hold at the chip
registers that the block's outputs feed reads 18.5 to 24.9 ps optimistic at
SS and 9.2 to 11.6 ps at FF. Chip hold across the boundary must therefore be
judged in flat timing with the block's netlist and SPEF, not on the model.

VDD and VSS appear in the model as input pins with no timing.

.. list-table:: Timing-model corners
   :header-rows: 1

   * - corner
     - library operating condition
     - supply, temperature
   * - SS
     - ``PVT_0P63V_100C`` (``asap7sc7p5t_*_SS_nldm``)
     - 0.63 V, 100 C
   * - TT
     - ``PVT_0P7V_25C`` (``asap7sc7p5t_*_TT_nldm``)
     - 0.70 V, 25 C
   * - FF
     - ``PVT_0P77V_0C`` (``asap7sc7p5t_*_FF_nldm``)
     - 0.77 V, 0 C

Sign-off times setup and hold at all three corners. The SRAM's view is
typical only (0.7 V, 25 C) and is derated by 10% at every corner, so every
arc through a macro is an estimate.

Open items
----------

- The skew tolerance is 116.5 to 128 ns against the required 140 ns. This is
  a listed miss, because the 128-word macro cannot hold the 147 words a lane
  that 140 ns needs.
- The block takes the whole IR budget, and its worst clock buffer is 0.2 mV
  under its limit (see IR drop).
- Every SRAM timing and power figure rests on the macro's typical-only model
  and is an estimate.
