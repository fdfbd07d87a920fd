Engine top
==========

The engine top (``tlsrx_engine``) holds everything outside the flow slices. At
the west end it takes packets from ``s_axis``, searches them for TLS record
headers, checks configuration packets and steers every packet to one slice. The
spine between the two rows of slices carries the packets east to the slices and
their output beats east to the merge. At the east end the merge grants the slices'
beats in arrival order and the output queue drives ``m_axis``. The ports and
packet formats are in the interface document (Mangaba-TLSRX interface). This page
describes how the top is built and why its numbers are what they are.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - place
     - job
   * - receive port
     - ``tlsrx_receive``
     - west end
     - pin registers, skid buffer, ``s_axis_tready``
   * - configuration decoder
     - ``tlsrx_config_decoder``
     - west end
     - checks configuration packets, queues their descriptor kind
   * - header search
     - ``tlsrx_header_search``
     - west end
     - marks plausible headers, keeps the first four of each packet
   * - steer
     - ``tlsrx_steer``
     - west end
     - picks the slice, holds the credits, builds descriptor and tail word
   * - spine column
     - ``tlsrx_column``
     - one per column (``gen_column[c].u_column``)
     - the register stages of every spine bus
   * - order queue
     - ``tlsrx_order_queue``
     - east end
     - slice number of every accepted packet, in arrival order
   * - merge
     - ``tlsrx_merge``
     - east end
     - ready tracking, grants, output queue credits
   * - output queue
     - ``tlsrx_output_queue``
     - east pins
     - output queue and the ``m_axis`` output register

Column ``c`` holds slice ``2c`` in the north row and slice ``2c+1`` in the south
row, column 0 at the west end. There are ``NUM_COLUMNS = ceil(NUM_SLICES / 2)``
columns. With an odd slice count the last column has no south slice. Slice ``s`` is
``gen_slice[s].u_slice`` and gets scan bits ``[TOP_CHAINS + s*SLICE_CHAINS +:
SLICE_CHAINS]``. The top's own ``scan_out[TOP_CHAINS-1:0]`` is tied low in the RTL
and stitched by the flow. Synthesis gives the top 8,836 flops of its
own, so at 450 flops a chain it needs 20 chains (``TOP_CHAINS``) of 441 and 442
flops.

.. list-table::
   :header-rows: 1

   * - parameter
     - value
     - set by
   * - ``NUM_SLICES``
     - 6 to 8 (default 6)
     - port
   * - skid buffer depth
     - 2
     - receive port timing
   * - verdict queue depth
     - 3
     - skid depth + 1
   * - reset hold
     - 13 cycles after the west reset ends
     - 16-cycle rule at ``s_axis_tready``
   * - output queue depth
     - ``NUM_COLUMNS + 5`` (9 for 7 or 8 slices, 8 for 6)
     - grant round trip
   * - grant delay of column ``c``
     - ``2c`` cycles
     - equal grant-to-arrival latency

Receive port
------------

The ``s_axis`` inputs go straight into pin registers that load every cycle, with
no enable and no logic in front. A beat is taken when the captured ``tvalid`` and
the captured copy of our own ``tready`` are both high, and it is written into a
two-entry skid buffer in the next cycle. The buffer keeps its entries in arrival
order, so its head is always the same register and the search reads it without a
multiplexer. A registered full flag selects the head register's input, which comes
from the second entry or from the pin registers. ``s_axis_tready`` comes from a register.
Because it is registered, one more beat can land in the pin register after we
lower it, and one more can be taken at the edge where we lower it. So ``tready``
for the next cycle is high only when

``count_next + tready < DEPTH``

where ``count_next`` is the buffer count after this edge. With depth 2 the port
takes two beats back to back from an empty buffer, which covers a 64-byte frame
offered in consecutive cycles. A longer packet is limited to one beat every two
cycles by the steer anyway.

Both ``s_axis_tready`` and ``m_axis_tvalid`` come straight from their
registers, which are cleared by the synchronized reset. So the ports go quiet a
few cycles after ``rst_n`` falls (see Reset below), and ``rst_n`` only reaches
the synchronizer.

Header search
-------------

The search looks at 32 byte positions per beat, namely the positions whose
header would end in this beat. Its window is the beat plus the last four bytes of
the previous beat of the same packet, so position ``j`` of beat ``k`` starts at
packet byte ``32k - 4 + j``. A position is marked when

* the type byte is 20 to 23, the next two bytes are 0x03 0x03 and the length is at
  most 16,640,
* the header starts at or after ``payload_offset`` and ends at or before
  ``payload_offset + payload_length``,
* its last byte is a kept byte of the packet.

The payload bounds are two registers that take ``payload_offset + 4`` and
``payload_offset + payload_length`` on the first beat and drop by 32 per beat
(not below zero). The mark stage works out the bound tests twice and picks one
by the first-beat flag. For a later beat they come from the registers, so each
position compares ``j`` with a 5-bit value. For a first beat they come straight
from the sideband: the lower test is ``payload_offset <= j - 4`` and the upper
test adds only the low five bits of the offset and the length, because any
higher bit already puts the end beyond the beat. No adder sits in front of the
32 compares, since the pin registers leave this stage little of the cycle.

The search has two register stages. The mark stage works on the beat in the pin
registers, so it sees every beat in arrival order and never waits, and its 32
marks are stored with the beat in the skid buffer together with the beat number
and a first-beat flag. The rank stage takes the beat at the buffer head and counts
the marks with a saturating prefix count, thermometer coded so that two counts add
with a small AND-OR. Its register holds the beat, the byte count and four 32-bit
one-hot vectors that mark the first, second, third and fourth hit of the beat, and
it holds them while the steer is stalled.

Behind the rank register, each one-hot vector selects its position and record
length, and the beat's candidates are placed behind those already kept for the
packet, up to four. This result goes to the steer, and the kept set is updated
when the steer takes the beat, so the last beat carries the packet's first four
candidates. A candidate is kept as its payload offset ``32k + j - 4 -
payload_offset`` and its record length. The rank stage registers the beat's
part, ``32k - 4 - payload_offset``, as its low five bits and two versions of
its upper bits, so a candidate needs only a 5-bit add of ``j`` and a select by
the carry. The steer copies the candidates into the tail word as they are, and
slots beyond the count are zero. Splitting the work this way keeps the prefix
count and the candidate select in different cycles without delaying the beat by
a third register stage. The slot of each candidate in the tail word follows from
the number already kept, which is known when the rank register loads, so the
register also holds the slot selects and the select behind it is a plain AND-OR.
The kept set loads through a clock gate, so the steer's decision drives one
enable instead of 119 multiplexers.

For example, a packet with ``payload_offset`` 54 and headers at bytes 60 and 2,000
gives the candidates (6, length) and (1946, length), and the second is found in
beat 62 while beat 1 has long gone to the slice. This is why the candidates travel
in the tail word with the last beat.

Configuration decoder
---------------------

The decoder watches the beats as they leave the pin registers. For the first beat
of a configuration packet it checks the opcode (1 to 3), bits [15:9] of the flow
index (zero) and the slice field ``index[8:6]`` (below ``NUM_SLICES``). The length
rule needs more than the first beat for an install, which must reach 80 bytes: its
verdict comes with the second beat if that beat is the last one, otherwise with
the third. An evict or an answer needs 16 bytes, which the first beat shows. The
verdict (descriptor kind 2, 3, 4 or 5) goes into a three-entry shift queue in
packet order, whose oldest entry is always the same register.

The steer takes a verdict with the first beat of every configuration packet and
waits while the queue is empty. Since the verdict is made at the pin registers, an
install's later beats can always arrive while its first beat waits in the rank
stage, so the wait cannot block itself. At most one packet per skid entry plus the
one in the rank stage can have its verdict queued, which gives the depth of 3.

Steer
-----

The steer works on the rank stage output and sends one beat per cycle at most on
the steer bus. Its decision is registered in column 0's steer stage.

.. list-table::
   :header-rows: 1

   * - packet
     - slice
     - descriptor kind
   * - ``flow_valid`` and ``index[8:6] < NUM_SLICES``
     - ``index[8:6]``
     - 1
   * - other data packets
     - next in turn
     - 0
   * - accepted configuration packet
     - command's ``index[8:6]``
     - 2, 3 or 4
   * - rejected configuration packet
     - next in turn
     - 5

"Next in turn" is the first slice at or after a rotating pointer that has a beat
credit and a descriptor credit and did not get a beat in the previous cycle. The
pointer moves past the slice it picked. All beats of a packet go to the slice of
its first beat.

A first beat is sent when its slice has a beat credit and a descriptor credit, the
order queue has a free entry and, for a configuration packet, its verdict is
queued. Every later beat needs a beat credit. No slice gets beats in two
consecutive cycles. The descriptor index is the command's index for a
configuration packet, the flow index when ``flow_valid`` is set, and zero
otherwise.

The send decision is the late signal of the west end, so the steer keeps slices
one-hot and the readiness of every slice (a beat credit, and a descriptor credit
as well for a first beat) in registers. The slice counters take a send one cycle
late, from the registered one-hot of the slices sent to. Only the slice that was
just sent to could see a stale count in that cycle, and its ready flags are
cleared for that cycle anyway, because no slice gets beats in consecutive
cycles. The order counter is shared by all slices, so its flag is formed for
both outcomes of the decision, which then picks one. In the same way the verdict
queue and the kept set of the search are built so that the decision only
selects between values formed before it.

Spine columns
-------------

Every bus crosses one column per cycle, and every slice port has its partner
register in its own column.

.. list-table::
   :header-rows: 1

   * - bus
     - direction
     - register per column
   * - reset
     - east
     - 1 bit, drives both slices' ``rst_n``
   * - steer bus
     - east
     - data, keep, first, last, descriptor, tail, slice number, valid (497 bits),
       plus one ``ing_valid`` per slice
   * - beat and descriptor credits
     - west
     - 2 bits per slice
   * - order-queue returns
     - west
     - 1 bit
   * - ready reports
     - east
     - ``egr_ready`` and ``egr_ready_last``, 2 bits per slice
   * - grants
     - west
     - valid and slice number, then a ``2c``-stage delay line and the two
       ``egr_grant`` port registers
   * - merge bus
     - east
     - data, keep, status, last, valid (354 bits)

The merge stage of column ``c`` passes its north slice's beat, its south slice's
beat or the beat coming from column ``c-1``. At most one of them is valid in any
cycle (see the merge timing below), so it is a masked OR.

Credits, and why no queue can overflow
--------------------------------------

.. list-table::
   :header-rows: 1

   * - queue
     - size
     - what keeps it from overflowing
   * - skid buffer
     - 2 beats
     - ``s_axis_tready`` rule above
   * - verdict queue
     - 3
     - at most one queued verdict per packet between pins and steer
   * - slice ingress buffer
     - 64 beats
     - 64 beat credits per slice, one spent per beat, one back per slot freed
   * - slice descriptor queue
     - 16
     - 16 descriptor credits per slice, one spent per first beat, one back per
       descriptor taken
   * - order queue
     - 128 packets
     - 128 credits, one spent per first beat, one back per packet the merge ends
   * - ready rings
     - 64 flags per slice
     - a slice reports only beats in its 64-beat egress buffer
   * - slice egress buffer
     - 64 beats
     - the merge grants only reported beats
   * - output queue
     - ``NUM_COLUMNS + 5`` (9 for 7 or 8 slices, 8 for 6)
     - one credit per entry, spent per grant, back when the beat leaves the queue

Credits are spent when the steer sends and come back as pulses on the west-bound
lanes, so the counters are never above the true free space. A packet longer than
the 2 KiB ingress buffer does not hang the engine: its order entry is queued with
its first beat, the slice starts it once the buffer is full, and the merge streams
its beats out while the rest arrives. Short packets behind a slow segment stop at
the descriptor or order-queue credit, never inside a queue.

Order queue and merge
---------------------

The order queue takes the slice number of every first beat that leaves the last
column. Its two oldest entries sit in registers, so the merge sees the next
packet's slice in the cycle after it ends a packet. The head is also kept
one-hot for the merge, and the oldest token of the storage has a register of
its own, which the 128-entry read refills, so no long read lies on the way to
the head. An entry moves from the
storage into these registers whenever the second one is free, so the storage
pointers do not wait on the merge's decision in the same cycle, and the queue
still follows one packet end per cycle.

Each slice's ready reports reach the east end in order on their own lane. For
every slice the merge keeps a ring of 64 flags with the ``egr_ready_last`` of
every reported beat that has not been granted, and a count of those beats. The
oldest flag of each ring is kept in a register, and the ring itself is read
only at the second oldest beat, to refill that register after a grant. It
grants the head packet's slice when that slice has a reported beat, did not get a
grant in the previous cycle and the output queue has a credit. The grant takes the
oldest flag, and a grant whose flag is set ends the packet, pops the
order queue and returns an order credit. So a packet ends at the beat marked last,
whatever its length, and the next packet's slice can be granted in the next cycle.

Merge timing
------------

The merge's grant register counts as cycle 0. Grants run west one column per
cycle, and column ``c`` decodes them from its east neighbour's register. A grant
for column ``c`` is then delayed ``2c`` cycles before the ``egr_grant`` port
register, so every grant takes the same time to come back as a beat.

.. list-table::
   :header-rows: 1

   * - event
     - cycle after the grant register
   * - grant in the port register of column ``c``
     - ``NUM_COLUMNS + c``
   * - grant in the slice's input register
     - ``NUM_COLUMNS + c + 1``
   * - ``egr_valid`` high (4 cycles later)
     - ``NUM_COLUMNS + c + 5``
   * - beat in the merge register of column ``c``
     - ``NUM_COLUMNS + c + 6``
   * - beat in the last column's merge register
     - ``2 * NUM_COLUMNS + 5`` (13 for 8 slices)
   * - beat written into the output queue
     - ``2 * NUM_COLUMNS + 6``
   * - beat in the output register, earliest
     - ``2 * NUM_COLUMNS + 7``
   * - its credit usable for the next grant register
     - ``2 * NUM_COLUMNS + 8`` (16 for 8 slices)

Because the latency from grant to the last column does not depend on the column,
beats reach the east end in grant order, and since at most one grant is made per
cycle, no two beats meet in a merge stage.

A credit comes back ``R = 2 * NUM_COLUMNS + 9`` cycles after it was spent, when
``m_axis_tready`` is high: the pop returns it through a register at the east pins
(see Output port). One slice gets at most one grant every two cycles, so a
packet streams at one beat every two cycles only if ``R / 2`` credits, rounded
up, are in flight, which gives ``NUM_COLUMNS + 5`` entries: 9 for 7 or 8 slices
and 8 for 6. Packets from alternating slices can leave at up to one beat per
cycle while the queue has credits.

Output port
-----------

The output register drives ``m_axis``. The queue pops when
``m_axis_tready || !m_axis_tvalid`` and it is not empty, and the output register
loads the queue head at every pop. ``m_axis_tready`` reaches the pop and the read
pointer with no register in between. That is the one input that is not
registered, within the 445 ps that the specification (section Clocking) gives
it. The pop is registered beside the queue (``freed``) before it returns a
credit to the merge's credit counter, which the placer puts near the grant
logic on the spine: an unregistered pop reached that counter 270 um from the
pin and made its setup margin depend on the repair (design review, K1). The data bits of the
output register load through a clock gate whose enable is the pop, so
``m_axis_tready`` drives one enable pin and a handful of flops rather than 352
multiplexers. The head is read through a one-hot copy of the read pointer, whose
bits drive an AND-OR of the eight entries without a decoder in front. The merge
keeps its credit count as a thermometer code, so the pop only selects between
two shifts. ``m_axis_tlast`` is reset and loads only at a pop, so it is never
unknown. The queue entries are written through clock gates, so the queue needs
no enable multiplexers.

Reset
-----

``rst_n`` passes the two-stage synchronizer (``tlsrx_sync``). The synchronized
reset is registered once for the west end units and once in column 0, and each
column registers it again for the next column and for its own slices' ``rst_n``.
The east end takes one more register after the last column. Counted in clock edges
from the rise of ``rst_n``, the bench measured:

.. list-table::
   :header-rows: 1

   * - event
     - edges after ``rst_n`` rises
   * - column ``c`` and its slices' ``rst_n`` released
     - ``3 + c``
   * - ``s_axis_tready`` high
     - 17
   * - first beat in slice 0's ``ing_valid`` register, earliest
     - 21

The reset and the first beat travel east at the same speed, so in every column
the slice's ``rst_n`` rises 19 cycles before the first beat can reach the slice's
input registers.

The ports follow the fall of ``rst_n`` through the same registers. The unit
rows below follow from the register count above, and the port rows were
measured in a simulation of the engine that held ``m_axis_tready`` low behind a
waiting output beat and then dropped ``rst_n`` just after an edge, for 6 and 8
slices and pulses of 2, 16 and 20 cycles:

.. list-table::
   :header-rows: 1

   * - event
     - edges after ``rst_n`` falls
   * - west end units in reset (synchronizer and one register)
     - 3
   * - ``s_axis_tready`` low
     - 4
   * - east end in reset
     - ``NUM_COLUMNS + 3``
   * - ``m_axis_tvalid`` low
     - ``NUM_COLUMNS + 4`` (7 for 6 slices, 8 for 8)

A beat taken at ``s_axis`` in these cycles is ahead of the reset and is cleared
like any other beat in flight. Until the east end is in reset, the output port
keeps sending the beats that have already reached the merge bus or the output
queue.

The reset runs east one column per cycle, at the speed of the steer bus, the ready
lanes and the merge bus. A beat or token that is ahead of the reset stays ahead
and is cleared where it arrives, in a slice or at the east end, which is still in
reset. The west-bound lanes (credits, order returns, grants) run into the reset
and are cleared in the first column they meet that is in reset. Nothing from
before a reset can therefore reach logic that has already left it, whatever the
pulse length, and the top needs only one cycle of reset at each register. With the
synchronizer's one cycle of uncertainty at each end, that is 2 cycles of
``rst_n``. The 16-cycle minimum of the interface leaves the rest to the slice's
own reset sequence. The 16-cycle rule for ``s_axis_tready`` comes from the hold
counter, not from the pulse length.

Timing
------

We time the top before placement as follows. Yosys maps it with the slices as
black boxes to the ASAP7 LVT and RVT SS libraries (ABC with a 943 ps target).
OpenROAD then buffers every net above a fanout of 16, with all cells within a
2 um square so that wires add almost nothing, and OpenSTA times the result with
the functional constraints of the top and ideal clocks. Each slice pin counts
as a register with 300 ps from the clock to the output and 300 ps of setup, and
the scan ports, which only pass through to the slices, are left out. Placed
timing must come within 47 ps of the period, so we aim for at least +150 ps
here.

.. list-table::
   :header-rows: 1

   * - slices
     - worst slack
     - 10th worst
     - endpoints below +150 ps
   * - 6
     - +190 ps
     - +198 ps
     - 0
   * - 8
     - +132 ps
     - +176 ps
     - 2

The worst paths left are the steer's send decision into its registered ready
flags (8 slices), the refill of the order queue's oldest token from its
128-entry storage, and the candidate select behind the search's rank register
into the kept set and the tail word. ``m_axis_tready`` reaches its last flop
about 215 ps after its 470 ps input delay, and the enable of the output
register's clock gate about 130 ps after it, which leaves room for the clock
tree behind that gate.

Size
----

Yosys synthesis of the top without the slices (``synth -flatten``, ABC mapping to
the ASAP7 RVT SS libraries, eight slices as black boxes):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - whole top
     - 23,186
     - 9,951
   * - output queue and output register
     - 4,771
     - 3,194
   * - header search
     - 4,413
     - 742
   * - merge
     - 3,372
     - 700
   * - receive port
     - 2,391
     - 1,162
   * - order queue
     - 2,200
     - 440
   * - steer
     - 902
     - 154
   * - each column
     - 1,315
     - 905
   * - configuration decoder
     - 154
     - 23

The unit figures are separate runs of each module and add up to more than the
whole, where Yosys removes logic across module boundaries. The whole-top figure
excludes 120 tie cells on internal constant nets. With the default of six slices
the whole top has 20,282 cells and 8,480 flops. The top's limit is 28,000 cells,
and the spine buses will add repeaters after placement.
