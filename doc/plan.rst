FlexE slice plan
================

The slice ``flexe_slice`` receives six 100G FlexE instances on twelve ingress
lanes, lines up the instances of each FlexE group in twelve deskew banks, and
switches calendar slots onto twelve egress lanes through a 12 x 12 crossbar.
It moves 12 blocks per cycle in each direction at 1.125 GHz (889 ps) and is
built flat in ASAP7 with twelve SRAM macros. The chip carries eight of these
slices. What is seen at the ports and in the registers is fixed by the
interface specification (FlexE slice interface). This plan says how the block
is built and derives its main sizes and margins.

Data flow
---------

Lanes 2i and 2i+1 carry instance i (i = 0 to 5) and move in step. In a data
cycle the even lane carries calendar slot 2m and the odd lane slot 2m+1 (m = 0
to 9), so a calendar round is ten cycles. After every R rounds the instance
sends one overhead cycle, with the overhead block on the even lane and a pad
block on the odd lane. Overhead and pad blocks are never written.

Each instance's overhead monitor locks to the overhead frame and multiframe,
checks the CRC-16 and keeps the group number, instance number, calendar in use
and switch request of the last good frame. It also owns the instance's write
pointer, a 16-bit count of data cycles. In every data cycle the two payloads go
to banks 2i and 2i+1 at address ``write_pointer mod D``, and each header is
kept as one flag bit in flops beside its bank. D is ``DESKEW_DEPTH``/2 = 128
words a lane.

The group aligner groups the locked instances by group number and gives each
member a read pointer, so that all members of a group read the same calendar
round of the same multiframe position. At every egress round boundary an
aligned read pointer advances by 10.

Egress runs on ``tx_strobe``. Each strobe is one calendar position (0 to 9)
of an egress round, and after every R rounds one strobe is an egress overhead
cycle in which the read pointers hold. At position p, egress lane j looks up
entry 10j + p of the active connection table, which names a source instance i
and slot s. The read sequencer turns that into bank 2i + (s mod 2) at address
``read_pointer(i) + floor(s/2)``, checks that no bank is read twice, and the
slot crossbar sends the word to the lane. For example, if entry 23 (lane 2,
position 3) names instance 4 and slot 7, lane 2 reads bank 9 at
``read_pointer(4) + 3``.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - count
     - job
   * - ``ingress_lane``
     - 12
     - input register at the west pins, write data register with the header
       flag
   * - ``overhead_monitor``
     - 6
     - frame and multiframe lock, CRC-16, overhead fields, write enable,
       address and pointer, multiframe start and age
   * - ``deskew_bank``
     - 12
     - ``bank_memory`` around one ``fakeregfile_128x64``, 128 flag flops,
       write and read registers, MBIST mux
   * - ``group_aligner``
     - 1
     - grouping, alignment, read pointers, fill, underflow, overflow and skew
       overflow
   * - ``connection_table``
     - 1
     - copies A and B of 120 entries (valid, instance, slot), marks, swap at
       the named group's multiframe start
   * - ``read_sequencer``
     - 1
     - strobe register, egress position, table lookup, bank and address per
       lane, conflict resolution
   * - ``slot_crossbar``
     - 1
     - 12:1 mux of 65 bits per lane, fixed blocks, egress output registers
   * - ``apb_bridge``, ``register_file``
     - 1
     - APB completer, handshake into ``core_clk``, registers, counters and
       status pins
   * - ``memory_bist``
     - 1
     - March C- over the twelve banks in parallel

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - used by
   * - ``core_clk``
     - 889 ps
     - every unit but the APB front end
   * - ``apb_clk``
     - 5 ns
     - APB front end of ``apb_bridge``
   * - ``scan_clk``
     - 10 ns
     - every flop in shift mode

The three clocks are asynchronous to each other. A ``clock_mux`` wrapper at
the root of the core tree and another at the root of the APB tree select
``scan_clk`` when ``test_mode`` is high. In shift mode every flop is then on
one clock, and the chains need no lockup latches. The functional trees are
not timed against each other.

The bank macros' clock pins are fed ahead of the registers that drive them
(see SRAM read and hold below). Tables, flags
and counters are clock gated through the ``clock_gate`` wrapper around ICGx1,
whose test enable is ``test_mode``.

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous at the pins.
Each enters through a two-flop ``reset_synchronizer`` and is used
synchronously from there, because no ASAP7 scan flop has an asynchronous
reset. In test mode the synchronizer output is forced inactive, so the scan
chains alone set every flop. ``core_clk`` must run while ``core_rst_n`` is
low, since the reset only acts on clock edges. A reset of one domain leaves
the other running.

An APB access reaches the core through a four-phase request and acknowledge.
The core returns the outcome (done or refused) with the acknowledge, so
``apb_pslverr`` always matches what happened, even for a core reset that the
APB side is too slow to see. A request that is already high when the core
leaves reset is refused, because it may have been raised before the reset. The
handshake's synchronizer flops have no reset. The interface specification
(sections Core reset and APB reset) gives the exact rules.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - ``core_clk``, ``apb_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk`` only

In scan capture (``test_mode`` 1, ``scan_en`` 0) both trees carry
``scan_clk``, so the paths between the APB and core trees become synchronous
and can race for hold. Neither sign-off mode times them, so the flow adds a
capture-mode timing check (design review R2-4).

Clock tree
~~~~~~~~~~

The core tree has 11,470 clock pins: 3,723 free registers, 7,723 registers
behind 434 clock gates and the 24 bank clock pins. The APB side's 76 registers
have a tree of their own. The port budgets count from the mean arrival of the
core registers, so the port registers must clock close to it, and a scan link
or a short path between two branches holds only on the part of the two clock
paths that they share. The tree is built in five steps, at the slow corner
with placement parasitics and clock wires on M5.

1. The tree builder makes the register tree of the free registers and a tree
   for the gates, with LVT buffers from BUFx4 to BUFx12 and a BUFx12 root.
   Its dummy loads (inverters that drive nothing, 932 of them in release 1.0)
   are off, and so is its padding of the register tree to the insertion delay
   below the gates, which release 1.0 paid for with free registers 12 cells
   deep.
2. Every buffer that the builder put below a gate is taken out. A gate with
   up to 12 registers drives them itself. A larger gate gets one leaf buffer
   (BUFx4 up to 12 registers, BUFx6f up to 24) for each group, found by
   halving its registers across the longer side of their box until a group
   fits, and a gate with more than four leaves drives them through one BUFx12
   at their centroid. The gate moves to the centroid of what it drives.
3. Each gate is then hung on the net of the register tree whose arrival, plus
   the gate's own delay (gate, leaf and wire, read once), lands its registers
   on the mean of the free registers. Gates that drive their registers
   directly sit in groups (the 240 table gates fill the south band), so up to
   eight neighbours share one BUFx4 feed and load their tap with one pin. A
   gate that no tap suits takes a BUFx4 feed of its own, about 25 ps at the
   slow corner, which reaches the middle between two tree levels. A tap costs
   0.5 ps/um of distance and 0.5 ps for each gate already on it, taps beyond
   100 um are skipped, and five passes settle the choice against the loads it
   adds. The builder's tree for the gates is taken out once no gate hangs on
   it.
4. The bank clock buffers are hung as described under SRAM read and hold, but
   never on a tree net itself. Each tree net that feeds banks gets one BUFx12
   in parallel with its driver, and the banks hang on that copy, so the wires
   out to the bank array load no register's clock. The port registers are
   then read against the mean.
5. Each scan chain keeps its flops, its first and its last, and the flops
   between are regrouped so that the flops of one leaf follow each other.
   A scan link is QN straight into SI, about 30 ps at the fast corner.
   Between two leaves it loses the 5% derates on every clock buffer that the
   two paths do not share, so most such links need a hold cell, while a link
   inside one leaf shares the whole clock path. At the fast corner a link
   holds by about 28.5 - 7 - 8 - 6 = 7.5 ps before the skew and the derates
   of the unshared path, and the regrouping leaves about one link in seven
   between leaves.

Clock pins must see at most 60 ps of slew at the typical corner, a sign-off
limit for ASAP7. The slow corner's slews of the clock cells are about 1.45
times the typical ones, and routed clock nets came within 10% of the
placement estimate except where their loads spread widely (run 30: up to
1.21, 1.34, 1.59 and 1.67 times the estimate for loads within 20, 40, 60 and
80 um). So the tree is held to 55 ps at the slow corner on the placement
estimate for nets whose loads lie within 20 um, falling to 40 ps at 60 um and
beyond. The repair runs twice: below the gates after step 2, before the gates
are balanced, and on the whole tree after step 5. A gate over the
limit drives its registers or leaves through one more BUFx6f beside them. A
buffer with fewer than four loads, or loads within 30 um, is upsized (up to
BUFx16f), and any other is split in two by place, the new half beside the
old driver so that the net above gains no wire. The buffer fed by the clock
mux is only ever upsized. Trial 37 ended this with 285 more leaves, and its
worst typical estimate, times the worst ratio for the net's spread, is
51.6 ps. The extra leaf adds about 35 ps to a gate's own
delay, which the tap search of step 3 does not always meet.

The placement estimate does not see a wire that has to run round the bank
array. In run 39 one register of a six-register leaf was placed across the
array from the other five and read 186 ps at the typical corner after
routing. The ECO therefore reads register clock pins on the extracted wires
and gives any over 65 ps at the slow corner a BUFx6f of its own, placed among
them, so that the long wire ends at the buffer's input.

Every tree buffer, leaf, feed and gate is LVT (only the four cells of the two clock muxes are
SLVT, as synthesis chose them), and the timing repair never sizes a clock net. The
tree levels are about 50 ps apart at the slow corner and a gate's own delay
is 55 to 95 ps, which sets the residual of step 3. Gated registers sit within
about -18 to +45 ps of the free mean at the slow corner (mean of each gate)
and within a few picoseconds of it on average at the fast corner, where hold
is judged.

The input registers are the weak point. An input port's hold counts from the
mean arrival with a minimum input delay of 0. The port driver and input
buffer give 33 x 0.95 = 31 ps at the fast corner, and the register's hold,
8 ps of uncertainty, the flow's 6 ps margin and the late derate on the
register's 170 ps of clock (about 8 ps) take 29 ps. An input register that
clocks after the mean at the fast corner therefore needs hold cells, and the
ingress registers fill the west edge, the periphery of the register tree,
where they clock up to 20 ps after the mean. Moving their leaves up the tree
loads the nets that clock most of the block (a trial that moved all 116 late
leaves made the whole tree 70 ps later), so their hold cells stay, about two
a port.

.. list-table:: Expected tree against release 1.0 (placement estimates after global routing, run 28's trial B)
   :header-rows: 1

   * - figure
     - release 1.0 (run 26)
     - this tree
   * - clock cells
     - 3,910
     - 1,533: 434 gates, 484 BUFx8 and 129 BUFx12 (tree, gate trunks, bank
       buffers and their feeds), 272 BUFx6f and 209 BUFx4 (gate leaves and
       feeds), the 4 mux cells and the scan clock's input buffer
   * - ``core_clk`` mean insertion, SS / FF, with the derates
     - 434 / 229 ps
     - 341 / 173 ps
   * - free registers, min to max, SS
     - 415 to 456 ps
     - 306 to 352 ps
   * - clock network power at virus, TT
     - 12.20 mW (sign-off)
     - about 7.7 mW
   * - hold cells after global routing
     - 5,445
     - 2,735
   * - setup at global routing
     - +17.8 ps
     - +21.7 ps

The clock network figure scales run 26's sign-off figure by the ratio of
the two trees' clock power on one basis (the project's virus activity,
placement parasitics, TT, on the clock-tree stage's database): 7.08 mW for
trial B against 11.19 mW for release 1.0, so 12.20 x 7.08 / 11.19 = 7.7 mW.
The ECO adds hold cells of its own (108 in release 1.0), so the release's
count is expected near the 2,776 of half release 1.0's.

.. list-table:: Hold cells of trial B by class (after global routing)
   :header-rows: 1

   * - class
     - release 1.0 (final)
     - trial B
   * - input port to register
     - 1,676
     - 1,439
   * - scan link
     - 2,927
     - 459
   * - functional, between branches
     - 296
     - 349
   * - bank input
     - 0
     - 161
   * - output port (APB outputs, capture mode)
     - 180
     - 105
   * - bank read register
     - 173
     - 86
   * - no functional path (APB to core, capture mode)
     - 160
     - 69
   * - functional, within one branch
     - 142
     - 67

Pipelines
---------

Ingress, for a block at the west pins in cycle c:

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - c+1
     - input register in ``ingress_lane`` (valid is 0 in reset)
   * - c+2
     - write data (header flag and payload, 65 bits) in ``ingress_lane``,
       and in the monitor the write enable, write address, write pointer,
       multiframe start, pointer and age
   * - c+3
     - bank write register beside the macro, with the MBIST mux in front of
       it
   * - c+4
     - the macro writes the payload and the flag flop of that address takes
       the header flag

Write latency is free, so a long write path can take another register.

Egress, for a strobe at the east pin in cycle t:

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - register and the logic in front of it
   * - t+1
     - 0
     - strobe input register in ``read_sequencer``
   * - t+2
     - 1
     - table lookup register per lane. In cycle t+1 the sequencer drives the
       position and round start, the table returns the entries (a swap at
       this boundary already counts) and the aligner decides which groups
       align. At this edge the aligner moves the read pointers and the table
       swaps.
   * - t+3
     - 2
     - bank read enable and address in ``deskew_bank``, lane bank and kind
       (data, idle, error) and the conflict flag in ``read_sequencer``. The
       lowest-numbered lane wins a contested bank.
   * - t+4
     - 3
     - the macro reads (218 ps after its clock in the typical model), and
       the flag of the same address is registered at the same edge
   * - t+5
     - 4
     - bank read register beside each macro (65 bits)
   * - t+6
     - 5
     - crossbar register per lane: the 12:1 mux, or the idle, error or
       overhead placeholder block
   * - t+7
     - 6
     - egress output registers at the east pins, with ``status_conflict``

A read and a write of one address at one edge return the old word. Because
the flag is registered at the read edge from the same address, it is the old
flag too, so payload and header always come from one write.

Memories
--------

Each bank is ASAP7's ``fakeregfile_128x64``, one write port and one read port
of 64 bits and 128 words. Its LEF view makes it 8.36 x 33.6 um with every
signal pin on the west edge on M4, supply stripes on M4, and obstructions on
M1 to M4. Its Liberty view is typical only (0.7 V, 25 C). Sign-off therefore
derates the macro's delays by 10% at every corner, and every figure below that
rests on it is an estimate. The same view asks 50 ps of setup and 50 ps of
hold on every input and gives read data 218 ps after ``rclk``. The statement
of work counts each macro at 3.5 mW, reading and writing every cycle. The view
does carry power tables, and sign-off adds the 3.5 mW to what they give (see
IR drop below).

The kit's simulation model of this macro has the wrong ports, so the project
writes its own behind ``bank_memory``. It returns the old word for a read and
a write of one address in one cycle. The write mask is tied to all ones, which
leaves 80 timed inputs a macro (64 data, two 7-bit addresses, two enables),
960 over the block. The MBIST mux sits in front of the bank's input registers,
never between them and the macro.

Floorplan
---------

The outline is a rectangle 1.3 times as tall as wide, fixed at RTL freeze for
48% utilization because the crossbar is wire-bound. The planning figure is
about 150 x 195 um. It comes from about 14,000 scan flops at 0.36 um2
(SDFHx1_ASAP7_75t_L), 36,000 other cells at an assumed 0.15 um2 and twelve
macros at 8.36 x 33.6 um:

.. code-block:: text

   cells   14,000 x 0.36 + 36,000 x 0.15   = 5,040 + 5,400 = 10,440 um2
   macros  12 x 8.36 x 33.6                 =  3,371 um2
   core    (10,440 + 3,371) / 0.48          = 28,770 um2
   width   sqrt(28,770 / 1.3) = 149 um, height 1.3 x 149 = 193 um

The first synthesis gives the real cell area, and the outline is corrected
then.

At RTL freeze (run 12) the synthesized netlist with its scan flops has
11,803.8 um2 of cells and macros, 8,433 um2 of them standard cells. At 48%
that gives the outline the flow builds:

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - item
     - width x height
     - area
   * - core
     - 137.484 x 178.470 um
     - 24,536.8 um2
   * - die (margins of about 2.0 um east and west and 2.7 um north and south)
     - 141.536 x 183.997 um
     - 26,042.2 um2

The die is 1.30 times as tall as it is wide. Placement fills 49.7% of the core
once taps, port buffers and repair are in. The flow gives this outline as a
fixed die and core area, so later changes to synthesis settings (which move
the cell area by a fraction of a percent) leave it in place.

.. list-table:: Regions
   :header-rows: 1

   * - region
     - contents
   * - west band, about 30 um
     - ingress registers and overhead monitors, lane 0 at the top to lane 11
       at the bottom, in the order of the pins
   * - bank array, 49 x 134 um
     - 4 rows of 3 macros, orientation R0 so the pins face west, each with an
       8 um channel on its west side for its write, read and flag registers.
       Banks follow lane order from the top row down, so each bank stays near
       its lane's pins and monitor.
   * - east half
     - crossbar, each egress lane's 12:1 mux in the band of its pins, read
       sequencer beside it
   * - east edge, about 5 um
     - strobe register and egress output registers
   * - south band
     - APB bridge, register file and counters, connection tables, MBIST

The bank array is 3 x (8 + 8.36) = 49.1 um wide and 4 x 33.6 = 134.4 um tall.
Its macros are placed by a script that finds them by master name and puts them
on the manufacturing grid, stacked flush in each column so that no thin row is
left between them. Soft blockages keep standard cells out of the mouths of the
channels until detailed placement.

M1 to M4 are blocked over the macros, so M6 is the only horizontal signal
layer across the bank array. A macro row is 33.6 um, 525 M6
tracks at the 64 nm pitch, and carries about 220 wires east (three banks of 65
read bits and their controls). That is why M6 power straps over the macros
must stay sparse.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - ports
     - count
   * - west
     - ``rx_valid[11:0]``, ``rx_block[791:0]``, in lane order
     - 804
   * - east
     - ``tx_strobe``, ``tx_valid[11:0]``, ``tx_overhead``,
       ``tx_block[791:0]``, in lane order
     - 806
   * - south
     - APB (83), status (14), test (35), ``core_clk`` and ``core_rst_n`` at
       the centre
     - 134

Spread over the horizontal layers M4 and M6, the 804 or 806 pins of a 195 um
edge leave about 0.48 um a pin on each layer, ten M4 tracks.

Power grid
----------

The supplies are VDD and VSS, 0.7 V at the typical corner. M1 and M2 carry the
followpins, M5 to M7 carry straps over the whole core, and M8 and M9 carry the
bump grid. Bumps lie on a 50 um grid from (25, 25) um, alternating VDD and VSS
in both directions with VDD at (25, 25). Over the 141.5 x 184.0 um die that is
3 x 4 = 12 bumps, six a rail. Each bump feeds the M9 straps of its rail under
its 20 um pad. The sign-off IR analysis takes a feed point every 2 um along each
of those straps, over the pad's length, because one point at the pad's centre
would force all of the bump's current through a 1.6 um square of M9 (on run
14's database that alone read 5.8 mV more at the worst cell).

.. list-table:: Straps (width, spacing within a VDD and VSS pair, and pitch of the pair, um)
   :header-rows: 1

   * - layer
     - over the core
     - over each bank macro and its 1 um halo
   * - M9, vertical
     - 1.8, 0.2, 4.0 (90% fill)
     - as the core
   * - M8, horizontal
     - 1.8, 0.2, 4.0 (90% fill)
     - as the core
   * - M7, vertical
     - 0.544, 0.16, 10.752
     - 0.544, 0.16, 2.688
   * - M6, horizontal
     - 0.288, 0.096, 10.752
     - 0.288, 0.096, 5.376
   * - M5, vertical
     - 0.12, 0.072, 2.688
     - 0.12, 0.072, 2.16, joined to the macro's M4 stripes
   * - M2 and M1
     - followpins, 0.018 wide, on every row
     - none (no rows)

Most of the drop is the spread from six bumps a rail through thin M8 and M9
(0.4 ohm per square), so those two layers run at 90% fill. Their 0.2 um gaps
are below the 1.0 um that the technology LEF asks between wires wider than
1 um. That falls in a class of the kit's deck (M8.S.8 and M9.S.8) that stock
blocks break too, as the earlier grid's 0.4 um gaps did, and signals never use
these layers. Narrow straps that keep the LEF's spacing were tried: at the same
80% as the earlier grid they read 1 mV more at the cells, because sign-off
feeds each strap over a square only as wide as the strap. Straps below M8 lie
on routing tracks, at pitches of whole tracks. The
bank array is where the current is densest, because sign-off counts each
macro at about 9.7 mW (see IR drop below). Over each macro the grid has its
own M5 to M7 straps, so a macro's current climbs to M8 within its own width
instead of running along sparse M6 straps to the next core M7 strap. The core
M5 straps are as dense as the macro ones because every via stack to the
followpins hangs from M5. With half the stacks, the M2 rails between them were
the largest step at the cells in the bank channels.

Strap tracks are counted against the signals that need them. A track is lost
where a minimum-width wire on it would come closer to a strap than the LEF's
0.072 um spacing to a wide wire. Across the bank array M6 is the only
horizontal signal layer. One macro row is 33.6 um, 524 M6 tracks. The macro
grid's M6 straps take 35 of them and the core's M6 straps stop at the macro
grid, which leaves 489 for the read bus and the crossing nets, about 220 a row.
Over a macro column the M7 straps take 65 of 130 tracks, where signals only
cross the array north to south, and the channels between the columns keep the
core's 18%. The core M5 straps take 18% of the M5 tracks in the crossbar (9%
before the grid work), the price of the via stacks at the cells.

Test
----

The block has full scan. Flops are swapped to SDFH by an odb script after the
floorplan and stitched into 16 chains by placement, balanced within one flop,
on ``scan_clk``. SDFH has only an inverting output (QN), so a chain inverts at
some positions, and the shift simulation reports each chain's length and
inversions. At the planning count of 14,000 flops a chain holds about 875
flops, 8.75 us of shift at 100 MHz. The scan ports stand in the RTL and
``scan_out`` is tied low until the chains are stitched. The flow buffers its
ports before the chains exist, so the stitch puts a buffer on each ``scan_in``
and ``scan_out`` itself. The banks are not on
the chains and are covered by the memory BIST, a March C- with solid
backgrounds of zeros and ones over all 128 addresses in under 2,000 cycles.

Sizes and margins
-----------------

Port budgets
~~~~~~~~~~~~

Every port is driven by BUFx4_ASAP7_75t_L and every output carries 5 fF.
Budgets count from the mean clock arrival at the registers. Every path that
ends at a pin is a register and a port buffer with no logic. Cell figures are
from the kit's LVT Liberty at SS, 0.63 V, 100 C, with 40 ps of clock slew and
2 fF between a register and its buffer. The data path is derated by 5%. The
derate on the clock paths cancels against the mean arrival except on the
branch that the port register does not share, and that and the register's
offset from the mean come out of the last row.

.. list-table:: Setup at the slow corner (ps)
   :header-rows: 1

   * -
     - ingress
     - strobe
     - egress lanes
     - status
   * - period less 27 ps uncertainty
     - 862
     - 862
     - 862
     - 862
   * - outside delay
     - 356
     - 580
     - 580
     - 400
   * - setup of SDFHx1_ASAP7_75t_L
     - 24
     - 24
     -
     -
   * - left on the chip side
     - 482
     - 258
     - 282
     - 462
   * - BUFx4 driver at 2 fF, then BUFx4 input buffer at 2 fF
     - 29 + 32
     - 29 + 32
     -
     -
   * - SDFHx1 clock to QN, then BUFx4 port buffer at 5.5 fF
     -
     -
     - 72 + 37
     - 72 + 37
   * - cells times 1.05
     - 64
     - 64
     - 114
     - 114
   * - left for wire and buffering
     - 418
     - 194
     - 168
     - 348

The egress lanes and the strobe keep the least, about 170 and 190 ps. A wire
does not use it up quickly. A 50 um signal wire (32 ohm/um and 0.17 fF/um in
the platform's estimate) adds 8.7 fF, which costs the driving buffer about 10 ps
and the wire itself 0.5 x 1.6 kohm x 8.7 fF = 7 ps. We still put these
registers within a few microns of their pins, for three reasons. The margin is
all that covers the port register's clock offset from the mean and the derate
on its branch, at the east edge where the clock tree is densest. The
crossbar register before each egress register has a whole cycle, so the
distance to the edge is spent there. And 806 east pins at 0.24 um pitch would
otherwise pull 806 nets into the crossbar's tracks. The strobe register at
its pin likewise makes the strobe's large fanout an internal path with a full
cycle.

Hold at the inputs has less room than setup. With the minimum input delay of
0, a BUFx4 driver and input buffer at the fast corner take 15 + 18 = 33 ps,
31 ps after the early derate, against about 7 ps of SDFHx1 hold and 8 ps of
uncertainty. The flow keeps 6 ps of hold margin, and the late derate on the
register's 170 ps of clock takes about 8 ps, so about 2 ps are left for an
input register clocked after the mean (see Clock tree).

SRAM read and hold
~~~~~~~~~~~~~~~~~~

The macro clock pins are clocked ahead of the registers that drive them. The
lead is at least 60 ps at the fast corner. It is made of buffer delay, and
BUFx4 is 15.3 ps at FF against 28.8 ps at SS (ratio 0.53), so the lead is
60 / 0.53 = 113 ps, about 110 ps, at the slow corner. A register that drives
a macro input sees about 6 fF (5 fF of pin in the macro's view and a short
wire), so SDFHx1 clock to QN is 96 ps at SS and 48 ps at FF. Figures that use
the macro's typical-only view are estimates.

.. list-table:: Macro paths (ps, estimates)
   :header-rows: 1

   * - path
     - arithmetic
     - margin
   * - read data to bank read register, SS
     - 889 + 113 lead - 27 - 24 setup - 218 x 1.10
     - 711 for the wire in the channel
   * - macro inputs, setup at SS
     - 889 - 113 lead - 27 - 50 setup - 96 x 1.05
     - 598 for the wire to the macro
   * - macro inputs, hold at FF, 60 ps lead
     - 48 x 0.95 clock to QN - (50 hold + 8 - 60)
     - 48
   * - the same with a 32 ps lead
     - 46 - (50 + 8 - 32)
     - 20
   * - the same with no lead
     - 46 - (50 + 8)
     - -12

Without the lead, every one of the 960 macro inputs would need hold buffers.
A lead of 60 ps set at the slow corner shrinks to 60 x 0.53 = 32 ps at the
fast one and leaves 20 ps, which the skew between a macro's clock pin and its
input registers and the derates on their separate branches can take away.
That is the case of design review DR-11. So the lead is specified at the fast
corner. The read path gains the same time.

The tree of release 1.1 is about 90 ps shallower than release 1.0's, and its
top no longer gives 60 ps to every bank. In run 28's trial B five banks reach
the clock mux output with 38 to 41 ps at FF. A lead of 40 ps leaves
48 x 0.95 - (50 + 8 - 40) = 28 ps before the derates on the two unshared
clock paths (about 14 ps at FF), and the 161 macro inputs that the timer
found short after global routing took hold cells. The flow keeps aiming at 65 ps, so every bank that can have the lead
gets it. A bank's lead is read against its earliest input register, so an
input whose own register clocks earlier than that, or whose path takes more
derate than the estimate, can still fall short and take a hold cell.

Skew tolerance
~~~~~~~~~~~~~~

A group aligns at an egress round boundary when its youngest member's
multiframe start is at least 10 + G data cycles old and its oldest is at most
D - 10 - G old. The first bound lets every member have written a whole round.
The second keeps the oldest member's round from being overwritten before it is
read. The guard G = 4 covers one overhead pause, the pattern of gaps the
interface specification allows (section Deskew and alignment) and one cycle of
the write pipeline. Round boundaries come every ten data cycles, so the
youngest age at the first boundary that allows alignment is 14 + phase, with
phase 0 to 9.

.. code-block:: text

   D          = DESKEW_DEPTH / 2 = 256 / 2 = 128 addresses a lane
   tolerance  = (D - 10 - G) - (10 + G) - phase = D - 20 - 2G - phase
              = 128 - 20 - 8 - phase = 100 - phase
              = 91 to 100 addresses
   lane rate  = 103.125 Gb/s / 66 / 2 lanes = 0.78125 addresses per ns
   tolerance  = 91 / 0.78125 to 100 / 0.78125 = 116.5 to 128 ns
   required   = 140 ns x 0.78125 = 109.4 addresses
   D needed   = 109.4 + 20 + 8 + 9 = 146.4, so 147 at the worst phase

The macro holds 128 words and the statement of work accepts 128 to 256
entries an instance, so 140 ns cannot be met within it. The shortfall stays a listed miss
(design review DR-6). The deskew test runs at the worst phase.

Strobe to block
~~~~~~~~~~~~~~~

The strobe is at the pin in cycle t and sampled at edge t+1. The egress output
register loads at edge t+7, so the block is at the pins in cycle t+7, seven
cycles after the strobe (design review DR-7). The limit is eight, which leaves
one register stage in reserve for the crossbar if placement needs it.

Power
~~~~~

These were the planning estimates at the typical corner. Sign-off's virus run
on run 21's routed database reads 141.6 mW: 116.1 mW in the macros (9.7 mW
each, see IR drop) and 25.5 mW in the standard cells, 12.4 mW of it in the
clock network. The power grid is sized to those figures, 17 W/mm2 over the
bank array from the macros alone.

.. list-table::
   :header-rows: 1

   * - figure
     - arithmetic
     - value
   * - block, virus
     - planning estimate
     - about 100 mW
   * - SRAMs, virus
     - 12 x 3.5 mW
     - 42 mW
   * - standard cells, virus
     - 100 - 42
     - about 58 mW
   * - density over the block
     - 100 mW / (150 x 195 um)
     - 3.4 W/mm2
   * - density over the bank array
     - (42 + 7.2) mW / (49.1 x 134.4 um), the 7.2 mW being the channels at
       the block's average cell density
     - 7.5 W/mm2, about 8 with the busy channels
   * - flop clock pins alone
     - 14,000 x 0.6 fJ (SDFHx1_ASAP7_75t_L, TT) x 1.125 GHz
     - 9.5 mW

The virus run must draw at least 1.3 times the standard-cell power of the
sustained run. Clock power C is the same in both. The sustained payload
toggles each bit with probability one half, the virus toggles every bit, so at
most the data power D doubles and the ratio is (C + 2D) / (C + D). That ratio
is 1.3 at C = 2.33 D and falls below it as soon as clock, hold or IR buffers
add to C (design review DR-10). Tables, flags and counters are clock gated to
keep C down, both powers are measured from the first placed netlist, and the
virus may add any further activity the design allows, such as standby table
writes at the APB's full rate.

IR drop
~~~~~~~

The statement of work allows 3% of static drop at 1.25 times virus power on
each rail, and 2% at every clock buffer and clock gate. Static drop scales
with current, so at virus power these are 3 / 1.25 = 2.4% (the specification's
``ir_drop_pct``) and 2 / 1.25 = 1.6%. Clock cells stand everywhere, the bank
channels included, so the whole supply path to the cells is sized to 1.6%,
and the path to the macros' M4 pins to 2.4%.

Sign-off's virus power is larger than the planning estimate above. On run 21's
routed database it reads 141.6 mW, of which 116.1 mW is in the twelve macros:
each macro gets 6.17 mW from the kit's Liberty view of ``fakeregfile_128x64``
and the specification's 3.5 mW on top (sign-off adds ``macro_mw`` to the
view's own figure). The statement of work asks for 3.5 mW a macro in all, so
the macros' current in sign-off is 2.8 times the specification's, and the bank
array carries 166 mA of the block's 202 mA. We size the grid to sign-off's
figure, since that is what is judged, and list the difference as an open item.
All of these figures rest on the typical-only SRAM view and are estimates.

.. list-table:: Drop at virus power by part of the grid, at the worst cell rail and at the worst macro pin (mV; sign-off's power on run 21's database, solved by ``make ir-layers`` before and after the grid change)
   :header-rows: 1

   * - part of the grid
     - budget at a cell
     - cell, run 21 grid
     - cell, this grid
     - macro pin, this grid (worst node of each layer)
   * - bumps to M7, through M9 and M8
     - 1.1% (7.7 mV)
     - 11.4 VDD, 10.8 VSS
     - 7.8 VDD, 6.8 VSS
     - 8.6 VDD, 8.9 VSS
   * - M7 to M5 straps and vias
     - 0.2% (1.4 mV)
     - 4.2 VDD, 3.6 VSS
     - 1.4 VDD, 1.3 VSS
     - 3.2 VDD, 2.9 VSS
   * - M5 to the cell rails, or to the macro's M4 stripes
     - 0.3% (2.1 mV)
     - 4.7 VDD, 5.6 VSS
     - 1.3 VDD, 2.5 VSS
     - 0.3 VDD, 0.2 VSS
   * - total, against 1.6% (11.2 mV) at cells and 2.4% (16.8 mV) at macros
     - 1.6%
     - 20.2 VDD, 20.0 VSS (2.89%, 2.86%)
     - 10.4 VDD, 10.6 VSS (1.49%, 1.52%)
     - 12.1 VDD, 12.0 VSS (1.72%, 1.71%)

The worst cells stand in the bank channels, beside the array where the spread
from the bumps is largest, so the budget is set there. On run 21's database
this grid leaves every one of the 4,051 clock cells within 1.6% (worst 1.49%
on VDD at a level-3 clock buffer, ``clkbuf_3_7_0_core_clock_regs``, and 1.52%
on VSS), and the macro pins at 1.72% against 2.4%. VSS's worst cell takes
2.5 mV below M5, over that share, and 1.0 mV less above it. The spread over
the macros themselves is up to 8.9 mV, so a clock cell in a channel row right
beside the hottest macro, where run 21 placed none, could read about 1.8%.
The margin is therefore small, and each rebuilt database is judged again by
the clock-cell script on sign-off's voltage files.

Release 1.1's tree leaves tree buffers in those channel rows. After the tree is
built, a clock cell that stands beyond the last M5 strap pair before a macro
moves to the middle of the last two pairs, since the end of such a row is fed
from one side only. On the project's IR trial basis this took the worst clock
cell from 1.76% to 1.64% (run 30's record, an estimate). The rest is the
grid's, since the bump-to-M9 step alone is 1.23% beside bank 5.

Cell count
~~~~~~~~~~

.. list-table:: Planning sizes
   :header-rows: 1

   * - unit
     - cells
   * - ingress lanes
     - 3,500
   * - overhead monitors
     - 9,000
   * - deskew banks (flags, pointers, BIST mux)
     - 6,000
   * - group aligner
     - 2,000
   * - connection tables
     - 6,000
   * - read sequencer
     - 2,500
   * - crossbar and egress registers
     - 7,200
   * - APB, registers, counters
     - 6,000
   * - MBIST
     - 1,500
   * - total
     - 43,700, about 14,000 of them flops

The statement of work's size is 50,000 cells. The specification's ``cells``
is 100,000, a ceiling at twice the target because synthesis settings alone move
the count by half, and sign-off allows 1.5 times it, 150,000 synthesized cells.
We report the count against 50,000 (design review DR-4).

The first synthesis of the whole RTL (run 6 in ``runs/``) gave 54,072 cells,
11,449 of them flops, at ``DESKEW_DEPTH`` 256. The connection table and the
banks' flag arrays are the largest overruns against the planning sizes.
``DESKEW_DEPTH`` is the one setting that moves the count: at 128 the slice
would come to roughly 51,500 cells, nearer the 50,000, but each lane would hold
64 words and the skew tolerance would fall to about 35 to 46 ns. We keep 256,
which already misses the required 140 ns, and the count stays 8% over the
estimate. The outline was sized from the synthesized area at 48%: die 141.3 x
183.7 um, core 137.2 x 178.2 um.
