FlexE slice interface
=====================

The slice ``flexe_slice`` takes twelve ingress lanes of 66-bit blocks, six
FlexE instances of two lanes each, stores the payload of every data block in
the instance's deskew banks, and sends calendar slots out on twelve egress
lanes as the connection table selects them. This page gives what is seen at
the ports and in the APB registers. Internal structure is in the plan.

A cycle is one period of ``core_clk`` unless another clock is named. Cycle t
runs from rising edge t to rising edge t + 1, so a value at the pins in cycle
t is sampled at edge t + 1.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 889 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rx_valid``
     - in
     - 12
     - core_clk
     - lane k carries a block in this cycle
   * - ``rx_block``
     - in
     - 792
     - core_clk
     - lane k is bits 66k+65 to 66k; bits 66k+65 and 66k+64 are the sync
       header
   * - ``tx_strobe``
     - in
     - 1
     - core_clk
     - read strobe: one block per egress lane, seven cycles later
   * - ``tx_valid``
     - out
     - 12
     - core_clk
     - lane k carries a block; all twelve bits are equal
   * - ``tx_overhead``
     - out
     - 1
     - core_clk
     - the blocks in this cycle are the egress overhead cycle
   * - ``tx_block``
     - out
     - 792
     - core_clk
     - egress lane k, same layout as ``rx_block``
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 5 ns, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``
     - in
     -
     - apb_clk
     - APB requester signals (AMBA APB, with ``pready`` and ``pslverr``)
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     -
     - apb_clk
     - APB completer signals
   * - ``status_frame_lock``
     - out
     - 6
     - core_clk
     - bit i: instance i has overhead frame lock
   * - ``status_multiframe_lock``
     - out
     - 6
     - core_clk
     - bit i: instance i has overhead multiframe lock
   * - ``status_conflict``
     - out
     - 1
     - core_clk
     - high in the cycle whose egress blocks lost a bank conflict
   * - ``status_interrupt``
     - out
     - 1
     - core_clk
     - any enabled bit of ``interrupt_status`` is set
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift and capture clock, 10 ns
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` for every flop and holds the resets inactive
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 1 shifts the scan chains
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - scan_clk
     - sixteen scan chains; ``scan_out`` is low in functional mode

Every status and egress output comes straight from a register.
``status_frame_lock`` and ``status_multiframe_lock`` follow the instance's
lock at most 8 cycles late.
``test_mode`` and ``scan_en`` are 0 in functional operation.

Blocks and sync headers
-----------------------

A block has a two-bit sync header (its top two bits) and a 64-bit payload.
Header ``2'b01`` is a data block and ``2'b10`` a control block. The slice
stores one flag bit for the header, equal to the header's upper bit, and sends
``2'b10`` for a stored 1 and ``2'b01`` for a stored 0. Invalid headers
(``2'b00``, ``2'b11``) are therefore not kept: ``2'b11`` leaves as ``2'b10``
and ``2'b00`` as ``2'b01``.

The slice sends these fixed blocks (header, payload in hexadecimal):

.. list-table::
   :header-rows: 1

   * - name
     - header
     - payload
     - sent for
   * - idle
     - ``10``
     - ``1E00_0000_0000_0000``
     - an invalid table entry; the odd lanes of an egress overhead cycle (pad)
   * - error
     - ``10``
     - ``1E1E_1E1E_1E1E_1E1E``
     - a valid entry whose source instance is not aligned, or a lane that lost
       a bank conflict
   * - overhead placeholder
     - ``10``
     - ``4B50_0000_0000_0000``
     - the even lanes of an egress overhead cycle

Ingress
-------

Lanes 2i and 2i+1 carry instance i (i = 0 to 5). A block is taken when its
``rx_valid`` bit is high. The two lanes of an instance must be valid in the
same cycles. A cycle with both valid is a two-lane cycle. A cycle with exactly
one of them valid is a lane error: both blocks are dropped, the instance's
``lane_error_count`` counts one, ``interrupt_status.lane_error`` is set, and
the instance loses frame lock at once (it hunts again). A cycle with neither
valid does nothing.

The overhead frame
~~~~~~~~~~~~~~~~~~

Each instance carries ``R`` calendar rounds of data between overhead cycles,
where R is ``control.rounds_per_overhead`` (1 to 1023; 0 acts as 1; 1023 in
service). Each overhead period uses the value of R set at its own overhead
cycle (while hunting, at the cycle of the marker that is taken), so a change of
R applies from an instance's next overhead cycle on. After a core reset R is
1023 again, so the control plane sets R before it expects lock. A calendar round is ten two-lane cycles, in which the even lane
carries slots 0, 2, ..., 18 and the odd lane slots 1, 3, ..., 19. So an
overhead period is one overhead cycle followed by 10R data cycles. In an
overhead cycle the even lane carries an overhead block and the odd lane a pad
block, which is ignored. Eight overhead blocks make an overhead frame and 32
frames a multiframe.

.. list-table:: Overhead blocks (payload bit 63 is the most significant)
   :header-rows: 1

   * - block of the frame
     - header
     - payload fields
   * - 0
     - ``10``
     - [63:56] ``8'h4B``, [55:52] ``4'h5`` (the marker), [51] OMF, [50]
       calendar in use (C), [49] calendar switch request (CR), [48:40]
       reserved, [39:20] group number, [19:0] reserved
   * - 1
     - ``01``
     - [63:56] instance number, [55:0] reserved
   * - 2
     - ``01``
     - [63:16] reserved, [15:0] CRC-16
   * - 3 to 7
     - ``01``
     - not interpreted

OMF is 0 in frames 0 to 15 of a multiframe and 1 in frames 16 to 31. The
first frame of a multiframe is the frame whose OMF is 0 after a frame whose
OMF was 1.

The CRC-16 has the polynomial x^16 + x^12 + x^5 + 1, starts from ``16'hFFFF``,
and runs over 176 bits most significant bit first: the payload of block 0, the
payload of block 1, and bits 63 to 16 of block 2, with no reflection and no
final inversion. Reserved bits are included as received. One step of the
serial definition is ``feedback = crc[15] ^ bit; crc = {crc[14:0], 1'b0} ^
(feedback ? 16'h1021 : 16'h0)``. A frame whose CRC matches updates the
instance's group number, instance number, C and CR. A frame whose CRC does not
match changes none of them, counts one in ``crc_error_count`` and sets
``interrupt_status.crc_error``. Reserved fields are not checked.

Frame and multiframe lock
~~~~~~~~~~~~~~~~~~~~~~~~~

After reset an instance hunts. In the hunt every two-lane cycle whose even
block carries the marker (header ``10``, payload [63:52] = ``12'h4B5``) is
taken as block 0 of a frame. The instance then expects block 0 again eight
overhead periods later, that is after 8 overhead cycles and 80R data cycles
counted in two-lane cycles. Overhead cycles are known by counting from then
on: the instance does not look for the marker in other cycles.

- Found again at the expected cycle: frame lock (``status_frame_lock[i]``).
- Not found at that first check: back to the hunt.
- Under frame lock, three expected block-0 cycles in a row without the
  marker: frame lock is lost, ``interrupt_status.lock_lost`` is set and the
  instance hunts. One marker resets the count of misses.

``interrupt_status.lock_lost`` is set whenever frame lock is lost, by missed
markers or by a lane error. The CRC is checked on the frame whose marker was
taken in the hunt and, under frame lock, on every frame, whether its marker was
found or not.

Multiframe lock (``status_multiframe_lock[i]``) follows OMF, and an instance
takes OMF only from a frame whose CRC matches. OMF is taken once block 2 has
been checked, so a frame whose CRC fails gives none. The frame whose marker was
taken in the hunt and a frame whose marker was missed under frame lock give
their OMF like any other frame, because the CRC covers OMF and the sync header
is not part of it.

Two frames in a row whose CRCs match and whose OMFs differ make an OMF change.
A change from 1 to 0 says that the later frame is frame 0, and a change from 0
to 1 that it is frame 16. An instance under frame lock that has no frame count
sets one at the first change, and the count then advances by one at every
block 0. The count is confirmed by the next change that falls where the count
expects it, 0 to 1 into frame 16 or 1 to 0 into frame 0. Until then, one frame
whose OMF disagrees with the count (0 in frames 0 to 15, 1 in frames 16 to 31)
drops the count, because a single wrong OMF can set a count one frame off.
Multiframe lock is gained at block 0 of the first frame 0 of a confirmed
count, and the instance's first multiframe starts there. Frame lock and
multiframe lock therefore never come on the same block 0. With no errors,
multiframe lock comes 33 to 64 frames after the marker taken in the hunt.

Under multiframe lock a multiframe starts at frame 0 of the count, whether its
marker was found or not. Multiframe lock is lost with frame lock, or once
block 2 has been checked in the second frame whose OMF disagrees with the count
with no agreeing frame between the two. Frames whose CRC fails are passed over. A frame that drops a count and
is itself an OMF change sets a new count at once. Without multiframe lock an
instance is never aligned.

For example, an instance that takes the marker of frame 29 in the hunt has
frame lock at frame 30. Its count is set at frame 0 and confirmed at frame 16,
and multiframe lock comes at the next frame 0. If that first frame 0 carried
OMF 1 and failed its CRC, frames 31 and 1 would not be in a row, so the count
would be set at frame 16 and confirmed at the next frame 0, and lock would
come a multiframe later. If the wrong frame 0 had a good CRC, it would set a
count at frame 1, and frame 16 would drop that count and set the true one, with
lock again a multiframe later.

What is stored
~~~~~~~~~~~~~~

The write pointer of an instance counts its data cycles. In a data cycle the
payload of the even block is written to bank 2i and the odd block's to bank
2i+1, both at address ``write_pointer mod D`` with D = ``DESKEW_DEPTH``/2 =
128 addresses a lane, and each lane's header flag is kept beside its word. A
data cycle is a two-lane cycle that is not an overhead cycle. Under frame lock
the overhead cycles are those that the count gives; while hunting, only a
cycle whose even block carries the marker. Overhead and pad blocks are never
stored.

Deskew and alignment
--------------------

The instances that have multiframe lock and carry the same group number form a
group. A group's members are read together: in an egress round every member
reads its own data from the same calendar round of the same multiframe
position.

Each instance has a read pointer. It is a count of data cycles like the write
pointer, and ``fill = write pointer - read pointer``. The age of an
instance's multiframe start is the number of data cycles written since the
first data cycle of its current multiframe.

Alignment. A group aligns at an egress round boundary (see Egress) at which:

1. every member has multiframe lock and none is aligned, or some member is not
   aligned (a new member, or one that lost alignment);
2. every member's multiframe start is at most D - 10 - G = 114 data cycles
   old, and the youngest is at least 10 + G = 14 old, where the guard G = 4;
3. after an underflow or overflow of the group (see Running), every member's
   multiframe start came after that event. The start that a member has at the
   round boundary of the underflow or overflow is never aligned on again,
   because the group may have sent its first rounds already.

A round boundary takes group membership as it stands within 2 cycles of its
strobe at the pins. Every member's read pointer is then set to the first data
cycle of its current multiframe, so the group reads round 0 of that multiframe
first. All members are aligned from that round on. The guard covers one overhead pause, a pattern
of gaps (below) and one cycle of the write pipeline.

Blocks count toward the ages at a round boundary if they were at the ingress
pins at least one cycle before the strobe that starts the round: for a round
whose first strobe is at the pins in cycle t, data cycles at the pins up to
cycle t - 1 count.

Skew overflow. When a member's multiframe start reaches an age of D - 13 =
115 data cycles while some member of its group is not aligned, the group has
missed its alignment in that multiframe. ``interrupt_status.skew_overflow`` is
set, and ``skew_overflow_count`` counts one for every member that reaches the
age. The group tries again at its next multiframe. A member that has not yet started the multiframe still
has the large age of its previous one, so it blocks the alignment until its
own start. A start that item 3 rules out counts as well, so a group that
underflows or overflows while its starts are at most 114 old also counts a
skew overflow for each member when they reach 115.

Tolerance. A group aligns when its members' multiframe starts lie at most
``D - 20 - 2G - phase`` data cycles apart, where phase (0 to 9) is how many
data cycles past 14 the youngest age is at the first round boundary that
allows the alignment. That is 91 data cycles at the worst phase and 100 at the
best with D = 128, or 116.5 ns to 128 ns at 0.78125 data cycles per ns. The
specification's 140 ns needs D of at least 147 at the worst phase, which the
128-word macro does not hold.

Running. At each egress round boundary every aligned member's read pointer
advances by 10, so the fill of an aligned member moves only with the pattern of
gaps and overhead cycles on the two sides. The egress overhead cycle holds the
read pointers, as the ingress overhead cycle holds the write pointer. If after
the advance an aligned member's fill is below 10 (underflow) or above D - 10
= 118 (overflow), every member of its group becomes unaligned,
``interrupt_status.underflow`` or ``.overflow`` is set and its counter counts
one for each group. Members of one group that cross at the same boundary
count once, and two groups that cross there count two. The group realigns at
its next multiframe start after the event (Alignment, item 3). For example, at
R = 1 a group that underflows 30 data cycles into its multiframe sends error
blocks until its next multiframe start, about 2,800 cycles later.

An aligned instance becomes unaligned when it loses multiframe lock or changes
group number, when the BIST starts, or when its group is realigned. Strobes at
the pins up to 5 cycles after the event may still read it as aligned, with
correct data, and later strobes read it as unaligned. An instance that is not
aligned is read by no egress lane (see Egress). Members that stay aligned are
not touched when a new member joins, unless the group realigns.

Gaps. The slice assumes that valid and strobe cycles each follow a regular
pattern at the same long-term rate, so that over any window the number of
two-lane cycles and of strobes differ from their shared mean rate by at most
one each. An input that breaks this moves the fill further, and ends in
underflow or overflow once it passes the guard.

Egress
------

Each strobe at the pins in cycle t gives one block on every egress lane at
the pins in cycle t + 7 (the strobe is sampled at edge t + 1 and the output
register loads at edge t + 7), with
``tx_valid`` high on all twelve lanes. In a cycle whose strobe seven cycles
earlier was low, ``tx_valid`` is low, ``tx_overhead`` is low and ``tx_block``
is undefined. The strobe may be high in every cycle.

The egress counts strobes in calendar positions 0 to 9 (an egress round),
with one overhead strobe after every R rounds: R rounds of positions 0 to 9,
then one overhead strobe, and again. The first strobe after the core reset is
position 0 of the first round. Each egress period uses the R in force at the overhead strobe
that starts it, so a change of R takes effect at the next egress overhead
strobe, and the first period after a core reset uses the reset value, 1023. The strobe at position 0 starts an egress round: that is the
round boundary at which read pointers advance and groups align or swap.

For the blocks of an overhead strobe, ``tx_overhead`` is high, even lanes send
the overhead placeholder and odd lanes the idle block, and no bank is read.

At position p, egress lane j looks up entry e = 10j + p of its active
connection table. An entry holds valid, source instance i and source slot s.
The lane sends:

.. list-table::
   :header-rows: 1

   * - entry
     - block sent
   * - invalid, or i > 5, or s > 19
     - idle
   * - valid, instance i not aligned
     - error
   * - valid, instance i aligned
     - slot s of instance i in the round read: bank 2i + (s mod 2), address
       ``(read pointer of i + floor(s/2)) mod D``, payload and header flag
       as written

A payload and its header flag always come from the same write, also when a
read and a write meet on one address in one cycle: the read then returns the
older block, payload and flag together.

Conflicts. Two or more lanes whose entries read the same bank (same instance,
same slot parity) at one position conflict, whether or not they name the same
slot. The lowest-numbered of those lanes gets the bank; each other lane of the
conflict sends the error block. ``status_conflict`` is high in the cycle in
which those blocks leave on ``tx_*``, ``conflict_count`` counts one for that
position (however many lanes lost), and ``interrupt_status.conflict`` is set.
Only lanes that would read (valid entry, aligned source) take part.

Connection tables and the swap
------------------------------

Each of the 120 entries has two copies, A and B. One copy is active and the
other is standby; which one is active is kept for each entry, so the names A
and B only say which copy is which. At reset every copy is invalid, copy A is
active and no entry is marked.

A write to the standby table stores the standby copy of an entry and marks the
entry. A write to ``swap_control`` requests a swap for a group number and
sets swap pending. At the egress round boundary at which an aligned member of
that group has its read pointer on the first data cycle of a multiframe, every
marked entry swaps (its standby copy becomes active), all marks clear, swap
pending clears and ``interrupt_status.swap_done`` is set. The round that starts
there is read with the new entries on every lane. The read pointer is
compared with the multiframe start as a whole count, not only in its low 16
bits, so a multiframe gives one swap boundary however long it is (2,618,880
data cycles at R = 1023). If no aligned instance carries the named group
number at a round boundary, the swap is made at that boundary.

While a swap is pending, a write to the standby table or to
``swap_control`` ends with ``apb_pslverr`` and changes nothing. Reads are
always allowed.

Core reset
----------

``core_rst_n`` low resets the core domain, which is everything but the APB
front end. The reset is synchronized into ``core_clk`` by two flops, so it
acts two to three cycles after the pin falls and ends two to three cycles after
it rises, and ``core_clk`` must run while it is low. While the core is in
reset and in the first cycle after it:

- ``rx_valid`` is ignored and nothing is written;
- ``tx_strobe`` is ignored, ``tx_valid`` and ``tx_overhead`` are low, and
  ``status_*`` are low;
- an APB access to any register ends with ``apb_pslverr`` and has no effect.

After the core reset every register of the table below has its reset value,
every table entry is invalid, every instance hunts and is unaligned, and the
egress starts at position 0 of a round. The APB domain keeps running. Blocks
in the egress pipeline when the reset starts are lost: every ``tx_valid``
bit is low from the fourth cycle after ``core_rst_n`` falls.

APB access across the core reset. Each APB access is carried into
``core_clk`` with a request and acknowledge handshake, and the core returns
the outcome (done or refused) with the acknowledge. So ``apb_pslverr`` is high
exactly when the access was refused, which leaves it without effect, and low
when the core performed it. In detail:

- An access that the APB side starts while it sees the core in reset ends with
  ``apb_pslverr`` and no effect.
- A request that the core finds already raised when it leaves reset is refused
  (``apb_pslverr``, no effect), because it may have been raised before the
  reset. This holds for a core reset of any length, including one of a single
  cycle that the APB side never sees.
- A request that rises while ``core_rst_n`` is low, in a reset too short for
  the APB side to see, may be performed after the reset ends, and the response
  matches the effect.
- An access in the first APB cycle after ``core_rst_n`` rises may therefore be
  refused or done: the order is free, but the response always matches the
  effect. An access that starts 8 APB cycles or more after ``core_rst_n``
  rises is done.

APB reset
---------

``apb_rst_n`` low resets the APB front end only. The reset is synchronized
into ``apb_clk`` by two flops, so the front end enters reset two to three
``apb_clk`` cycles after the pin falls and leaves it two to three cycles after
the pin rises. While the front end is in reset and in the first ``apb_clk``
cycle after it, ``apb_pready`` and ``apb_pslverr`` are low and ``apb_prdata``
is zero, so no transfer completes. Core traffic, tables and registers are not
touched by an APB reset.

An access in flight when the reset acts is abandoned. A request that it has
already raised to the core side is not cleared by the APB reset and stays up
until the core has performed or refused the access, so a write abandoned this
way may or may not have taken effect. The next access raises its own request
only once the core side has answered the abandoned one and seen its request
drop, so it always gets its own outcome, also when ``core_clk`` stops in
mid-access. While ``core_clk`` is stopped the next access waits. It neither
times out nor ends with ``apb_pslverr``, and completes normally once the clock
runs again.

With both clocks running, an access that starts in the fifth ``apb_clk`` cycle
after ``apb_rst_n`` rises, or later, completes normally. One that starts
earlier either completes normally or ends with ``apb_pslverr`` and no effect.

APB access timing
-----------------

Every access has wait states: ``apb_pready`` rises no earlier than the second
cycle of the access phase and, with both clocks running, by the 16th
``apb_clk`` cycle of the access phase. Reads and writes complete in order, one at a time. A write takes effect in
the core domain before ``apb_pready`` rises for it, so a core output that
depends on the register (for example ``status_interrupt`` after a write to
``interrupt_enable``) can change a few cycles before the response.
``apb_prdata`` is zero except in the cycle of a read that ends without error.
The core side answers with the read data and outcome complete, so once the
access has reached the core, a read returns the same value and outcome even if
``core_clk`` stops before ``apb_pready`` rises (the response then simply takes
longer than 16 cycles).
Byte address bits [1:0] are ignored.

Registers
---------

Widths not shown read as zero. RW1C bits clear where a 1 is written. RC
registers are counters: a read returns the count and has no side effect. A write
to a counter clears it, whatever the data. A write to a read-only register is
ignored and ends without error. An access to an address not listed ends with
``apb_pslverr``, returns zero and has no effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``id``
     - RO
     - ``0x4658_5301``
     - block identifier
   * - ``0x004``
     - ``control``
     - RW
     - ``0x0000_03FF``
     - [9:0] ``rounds_per_overhead`` (R)
   * - ``0x008``
     - ``interrupt_status``
     - RW1C
     - 0
     - [0] conflict, [1] skew_overflow, [2] underflow, [3] overflow,
       [4] lane_error, [5] crc_error, [6] lock_lost, [7] swap_done,
       [8] mbist_done
   * - ``0x00C``
     - ``interrupt_enable``
     - RW
     - 0
     - same bits; ``status_interrupt`` = OR of status AND enable
   * - ``0x010``
     - ``swap_control``
     - RW
     - 0
     - write: [19:0] group number, requests a swap; read: [19:0] last
       requested group, [31] swap pending
   * - ``0x014``
     - ``mbist_control``
     - RW
     - 0
     - write [0] = 1 starts the memory BIST; read: [0] running, [1] done,
       [2] pass, [27:16] failed bank mask
   * - ``0x018``
     - ``conflict_count``
     - RC
     - 0
     - [15:0] positions with a conflict
   * - ``0x01C``
     - ``skew_overflow_count``
     - RC
     - 0
     - [15:0]
   * - ``0x020``
     - ``underflow_count``
     - RC
     - 0
     - [15:0]
   * - ``0x024``
     - ``overflow_count``
     - RC
     - 0
     - [15:0]
   * - ``0x028``
     - ``alignment``
     - RO
     - 0
     - [5:0] instance i aligned
   * - ``0x100 + 0x20i``
     - ``instance_status`` (i = 0 to 5)
     - RO
     - 0
     - [0] frame lock, [1] multiframe lock, [2] aligned, [3] calendar in use
       (C), [4] switch request (CR), [15:8] instance number
   * - ``0x104 + 0x20i``
     - ``instance_group``
     - RO
     - 0
     - [19:0] group number
   * - ``0x108 + 0x20i``
     - ``crc_error_count``
     - RC
     - 0
     - [15:0]
   * - ``0x10C + 0x20i``
     - ``lane_error_count``
     - RC
     - 0
     - [15:0]
   * - ``0x110 + 0x20i``
     - ``instance_fill``
     - RO
     - 0
     - [7:0] fill of an aligned instance at the last round boundary, 0 when
       not aligned
   * - ``0x400 + 4e``
     - ``standby_entry`` (e = 0 to 119)
     - RW
     - 0
     - [15] valid, [10:8] source instance, [4:0] source slot; read also
       [31] marked
   * - ``0x600 + 4e``
     - ``active_entry`` (e = 0 to 119)
     - RO
     - 0
     - [15] valid, [10:8] source instance, [4:0] source slot

``e`` is 10j + p for egress lane j and position p. Addresses ``0x400 + 4e``
and ``0x600 + 4e`` with e from 120 to 127 are not listed.

Counters are 16 bits and stop at ``0xFFFF``. An event in the same cycle as
the write that clears a counter is counted, so the counter reads 1 after it.
A counter or ``interrupt_status`` bit takes its event at most 12 cycles after
the cycle at the pins that causes it.
An event in the same cycle as the write that clears its ``interrupt_status``
bit leaves the bit set. ``instance_group``, the instance number, C and CR hold
the values of the last frame with a good CRC, and keep them when lock is lost.

Memory BIST
-----------

Writing 1 to ``mbist_control[0]`` while the BIST is not running starts a
March C- test of all twelve banks in parallel over all 128 addresses, with the
solid backgrounds all zeros and all ones. A start clears ``done``, ``pass``
and the failed bank mask. A start while it runs is ignored and ends without
error. While it runs, every instance is unaligned (egress lanes whose entries
select a bank send error blocks), nothing is written from the ingress, and frame lock is not
affected. When it ends, ``running`` falls, ``done`` and
``interrupt_status.mbist_done`` are set, ``pass`` is 1 if no bank failed, and
bit 16 + k of ``mbist_control`` is 1 if bank k (lane k) failed. Groups align
again at their next multiframe start. The test takes at most 2,000 cycles.
The bank contents are undefined after it.

Scan
----

With ``test_mode`` at 1 every flop runs on ``scan_clk``, the resets are held
inactive and clock gates are open. With ``scan_en`` at 1 chain k shifts from
``scan_in[k]`` to ``scan_out[k]``. The chains are stitched after placement:
their lengths differ by at most one, and some flops shift through an inverting
output, so a pattern may leave inverted at some positions. The project's shift
simulation gives the length and inversion of each chain. The banks are not on
the chains, and their contents are tested by the memory BIST.

``test_mode`` selects the clock of every flop through a plain multiplexer, so
it must change only while ``core_clk``, ``apb_clk`` and ``scan_clk`` are
stopped. After a return to functional mode the flops hold scan data, so
``core_rst_n`` and ``apb_rst_n`` must be asserted before traffic or an APB
access.
