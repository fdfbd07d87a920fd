Mangaba-TLSRX specification
===========================

Mangaba-TLSRX decrypts and authenticates TLS 1.2 and TLS 1.3 records protected
with AES-128-GCM or AES-256-GCM in the receive path of one 100GbE port. The NIC
has one engine per port. The engine sits between the NIC's packet parser, which
abuts its west edge, and the DMA engine across the die to the east. Every packet
that enters leaves again, in arrival order, with the ciphertext of the records
it could follow replaced by plaintext and a 64-bit status word on its last beat.

The work is split over ``NUM_SLICES`` identical flow slices. Each slice owns 64
resident flows and decrypts one segment at a time. Shared logic at the top
parses the input stream, searches it for TLS headers, decodes configuration
packets, steers each packet to a slice and merges the slices' outputs back into
arrival order. The ports, packet formats, status word and the outcome of every
request are given in the Interface document; this document gives the structure,
the budgets and the reasoning behind them.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - engine top (module, sign-off level)
     - ``tlsrx_engine``
   * - flow slice (module, sign-off level, hardened once)
     - ``tlsrx_slice``, instances ``gen_slice[s].u_slice``
   * - clock
     - ``clk``: 0.943 ns in mode ``func``, 10 ns in mode ``shift``
   * - reset
     - ``rst_n``, active low
   * - port prefixes
     - ``s_axis_`` (west), ``m_axis_`` (east), ``ing_`` and ``egr_`` (slice), ``scan_``
   * - slice count
     - ``NUM_SLICES``, 6 (6 to 8 allowed)

Flow index bits [8:6] select the slice and bits [5:0] the context slot; with
six slices, indices 384 to 511 are non-resident. Column
``c`` of the floorplan holds slices ``2c`` (north row) and ``2c+1`` (south
row); column 0 is at the west end.

Data flow
---------

A packet enters on ``s_axis`` at up to one 256-bit beat per cycle. The receive
parser registers every input, captures the first beat's sideband and builds a
descriptor. The header search looks at the 32 byte positions of each beat and the
last 4 bytes of the previous one for a plausible TLS header, in two register
stages, and keeps the first four candidates lying inside the payload. The data
path is delayed by the same two stages, so the tail word with the packet's byte
count and its candidates leaves with the last beat. The configuration decoder
turns configuration packets into context commands for their slot.

The steer picks the slice (the flow index, or for a non-resident or rejected
packet the next slice in turn with credit) and sends the packet east along the
spine with one register stage per column. A packet starts only with a
descriptor credit for its slice and a free order-queue entry, and each beat
needs a beat credit, so no queue can overflow. A slice takes at most one beat
every two cycles, because its ingress buffer writes 16 bytes per cycle. The
engine input therefore carries at most 16 bytes per cycle for one packet
stream (135.7 Gb/s), against 113 Gb/s for a 100GbE stream of 1,514-byte frames.

In the slice, the segment scheduler pops a descriptor once its tail is in,
reads the flow's context, compares the TCP sequence with the expected one in
the SRAM read cycle and hands the segment to the record tracker. The tracker
follows the record headers, forms nonce and additional data, and sends counter
blocks to the AES engine and byte runs with their data to the crypto datapath.
The datapath XORs keystream into the ciphertext bytes, feeds the GHASH unit,
checks tags and writes the output beats into the egress buffer. The slice
reports every finished beat to the merge.

The order queue at the east end holds one entry (the slice number) per accepted
packet, pushed by a token that travels east with the packet's first beat. The
merge grants the head packet's slice one reported beat at a time. Grants travel
west and are delayed per column so that every granted beat reaches the east end
a fixed time after its grant, whatever its column. Grants to the next packet's
slice therefore start while the current packet's last beats are still on their
way, and a change of slice costs no round trip. An output queue at the east
pins covers the grant round trip. ``m_axis_tready`` drives the output
register's load enable and the queue pop directly; a pop returns its credit
to the grant one cycle later, through a register at the east pins.

Slice structure
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ingress buffer
     - two 128x64 macros side by side: 128 entries of 16 bytes (2 KiB), a beat in two entries; descriptor queue of 16 entries in flops
   * - context store
     - four 64x256 SRAMs (key 0, key 1, state 0, state 1) and 64 valid bits in flops
   * - segment scheduler
     - descriptor pop, context read, sequence compare, flow-state decision, scoreboard, configuration commands
   * - record tracker
     - record headers across segment boundaries, nonce and additional data for both versions, counter-block requests, byte runs
   * - AES counter engine
     - one round over two cycles, two blocks in flight in alternate cycles, each with its own on-the-fly key schedule
   * - GHASH unit
     - 16-bit digit-serial multiply by H, 8 cycles per block
   * - crypto datapath
     - keystream XOR, block assembly for GHASH, tag computation and compare
   * - egress buffer
     - two 128x64 macros, 64 beats; ready reports and fixed-latency answers to grants
   * - wrappers
     - one for each macro type, the clock gate and the synchronizer

The Slice microarchitecture document gives the context word layouts, the
pipeline and the scoreboard in detail; the Crypto units document gives the AES
and GHASH units.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - kit cell
     - per slice
     - contents
   * - key SRAM 0
     - ``fakeram7_64x256``
     - 1
     - AES key (AES-128 uses the low half)
   * - key SRAM 1
     - ``fakeram7_64x256``
     - 1
     - hash subkey H, static IV, cipher and version bits
   * - state SRAM 0
     - ``fakeram7_64x256``
     - 1
     - tracker state: expected sequence, record position and length, next record number, TLS 1.2 explicit nonce, flow state, candidate or requested sequence
   * - state SRAM 1
     - ``fakeram7_64x256``
     - 1
     - GHASH accumulator or computed tag, and the carry of a split block
   * - ingress
     - ``fakeregfile_128x64``
     - 2
     - packet bytes
   * - egress
     - ``fakeregfile_128x64``
     - 2
     - packet bytes

Six slices give 48 macros. The 64x256 macros have no write mask, so each
word has one owner: the tracker writes state 0 and the datapath writes state 1.
A split ciphertext block is carried as its ciphertext bytes followed by its
unused keystream bytes, so that the block is computed once. The kit ships only
stubs for these macros, so the project has its own behavioural models, and
their Liberty is typical only. Timing through them carries a 10% derate, and
figures that rest on it are estimates.

Flow state and resync
---------------------

A resident flow is in offload, search, confirm, request or wait; the
Interface document gives each transition and the outcome where requests meet.
In short: a sequence mismatch in any state sends the flow to search and cancels
any request. In search the slice follows the first header candidate, confirms it
when the next header is plausible where the candidate's length puts it, and then
asks the driver for the record number in the status word of that segment. The
driver's answer carries the TCP sequence of the header that it answers and is
applied only in wait and only when that sequence matches, so a late, repeated
or stale answer completes as stale and changes nothing. Offload resumes at the
next record boundary after the answer.

Configuration commands travel through the ingress buffer in order with the data
of their slice and are applied when the scheduler reaches them, after the
pipeline holds no write-back. A configuration therefore never overtakes an
earlier segment of its flow, and no write-back of an evicted flow lands on a
new one.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - path
     - rate per slice
     - need at 108 Gb/s
   * - AES-128
     - 16 B every 10 cycles, 1.6 B/cycle
     - 1.6 B/cycle
   * - AES-256
     - 16 B every 14 cycles, 1.14 B/cycle
     -
   * - GHASH
     - 16 B every 8 cycles
     - 1.6 B/cycle
   * - ingress write, egress read
     - 16 B/cycle
     -

A 16 KiB TLS 1.2 record holds 1,024 data blocks and needs E_K(J0) as well:
1,025 AES blocks, or 10,250 cycles at AES-128. That gives
16,384 x 8 x 1.06 GHz / 10,250 = 13.55 Gb/s per slice, against the goal of
13.5 Gb/s per slice, or 81.3 Gb/s for the engine at six slices (108.4 Gb/s
at eight). These engine figures need each slice's packets to arrive spaced
out, as in turn over the slices. A packet whose slice's ingress buffer is full
holds the input for every slice, so other orders give less: two 1,514-byte
frames in a row to each slice give about 34 Gb/s whatever the slice count.

The margin is 42 cycles per
record, about 3.7 cycles per 1,448-byte segment, so a segment switch must cost
no AES cycle. The tracker runs ahead of the AES engine and the next context is
read while the current segment is still being tracked, so the AES request queue
does not run dry at a switch between segments of 144 bytes or more. Shorter
AES-128 segments cost AES cycles at each switch (about 13.4 Gb/s per slice at
128 bytes and 11.0 at 64). At AES-256, 1,025 blocks take 14,350 cycles: 9.68
Gb/s per slice against the goal of 9.64.

The sustained workload in the engine bench measures these figures. A second run
sends 64-byte frames of non-resident flows at 100GbE line rate, one every 7.1
cycles, which the engine must pass without backpressure.

Clocking
--------

There is one functional clock, and each level builds its own tree. The slice's
tree starts at its clock pin in the middle of the spine-facing edge and gives
each SRAM a leaf of its own beside the registers that it talks to. The engine
builds a balanced trunk along the spine, equal in delay to every tap, with
local trees built to the slices' insertion delay, so that the slices' and the
top's registers see each edge together. The Clocking document gives the
design, its skew budget and its measured figures.

The port budgets count from the mean clock arrival at the registers, so the
insertion delay does not come out of them. An ``m_axis`` output has
943 - 470 - 28 = 445 ps from that arrival for clock-to-output and the output
buffer, and ``m_axis_tready`` has the same 445 ps to reach the output register's
enable. The ``s_axis`` inputs have 943 - 425 - 28 = 490 ps of setup budget, and
with a minimum input delay of 0 they need as much hold delay as their
registers' clock is late against the mean. Port registers must be clocked
within 47 ps of the mean. The derate still applies to the whole latency of a
port path, since the register and the budget's reference share no clock path:
at SS about 0.1 ps per ps of mean latency comes off each budget, which leaves
about 380 ps of the 445 ps at the outputs and about 290 ps, less the gate's
setup, for ``m_axis_tready`` into the output register's gate, which fires about
100 ps ahead of the mean. The clock enters at the west edge and must reach the
east end of about 650 um of spine, so the 150 ps first planned for the east pins
and the 200 ps planned inside the slice are kept only as figures in the run
records.

Reset
-----

Every register has a synchronous reset or none, because the kit's scan flops
have no asynchronous reset. ``rst_n`` passes a two-stage synchronizer at the
west end and a registered tree with one stage per column into each slice, which
registers it once more. The minimum reset pulse is 16 cycles: 2 for the
synchronizer, up to 4 for the tree (one stage and three columns), 1 in the slice,
and the rest for margin, so that every register sees at least 8 cycles of reset.
During reset and for 16 cycles after ``rst_n`` rises, ``s_axis_tready`` and
``m_axis_tvalid`` are low, so no port accepts or offers a transfer while the
logic behind it is in reset.

Slice count
-----------

The slice count follows the first synthesis. The slice came to 50,794 cells
(9,793 flops) and the top without slices to about 25,700, so six slices give
about 330,000 cells, seven about 381,000 and eight about 432,000. Six is
nearest the planned 206,000 and is the count the design ships at. The engine
then decrypts 81 Gb/s of AES-128 records when each slice's packets arrive
spaced out, as in turn over the slices (about 34 Gb/s with two frames in a row
to each slice, see Throughput), and the per-slice goals are unchanged. The
RTL works at 6, 7 and 8 slices.

Design for test
---------------

Scan is full scan with muxed scan flops. Every clock gate is the kit's
integrated clock gate, with its test enable on ``scan_en``. In mode ``shift``
``scan_en`` is timed as data from its port to every scan flop's SE pin and
every test enable, for setup against the 10 ns shift clock and for hold, at
both levels; in mode ``func`` it is held low. Each level stitches
its own chains of at most 450 flops, which leaves room for ECO flops under the
500-flop limit. ``SLICE_CHAINS`` and ``TOP_CHAINS`` follow the flop counts of
the first synthesis and are declared in the RTL.

The chains are first stitched by location after global placement, so that
placement sees their wires. Once the clock tree is built they are stitched
again, one leaf net after another: each chain takes a run of whole leaves
(up its strip's west half and down its east half in a slice, west to east at
the top) and, inside a leaf, goes from each flop to the nearest one left. A
shift path between two flops of one leaf net then sees no skew beyond the
leaf wire's and needs no hold delay. Stitched by location alone, about 7,000
of the slice's 9,452 hold buffers sat on scan inputs (third routing), on
paths whose two flops hung on different leaves up to 43 ps apart at FF.

Floorplan
---------

The outline was reset at RTL freeze so that each slice lands at 56%
utilization (standard cells, taps and macros over the slice's core area). The
floorplan stage sizes the core from the synthesized cell area times 1.28, the
growth that the clock tree, hold repair and routing repair gave, plus the
macros. The outline set at RTL freeze was 209.520 x 141.888 um, and the slice
of the second routing came to 55.87% in it. The netlist that keeps the RTL's
register names, without the four registers that the RTL duplicated, is 27 um2
smaller, so the same rule now gives the slice below, 0.4% smaller in area,
and the engine follows it. The third routing came to 57.48%, because its
repair margins added about 400 um2 of cells. The fourth routing, whose scan
chains follow the clock tree's leaves, needs a third as many hold buffers
and came to 55.77%.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - slice
     - 209.088 x 141.632 um (29,614 um2), core 29,469 um2: macros 7,348 um2, standard cells and taps 9,591 um2 after the tree and repair (third routing)
   * - slice rows
     - two rows of three, the south row mirrored about the x axis so both rows face the spine
   * - channels between slices
     - 7.92 um, no standard cells
   * - spine
     - 48 um high, full die width
   * - west and east end strips
     - 10.08 um
   * - die
     - 663.264 x 331.264 um (219,716 um2), 2.00:1

Inside a slice the key SRAMs stand in a column on the west side and the state
SRAMs on the east side, each on a multiple of 2.16 um so that their M4 pins lie
on the track grid. The segment buffer macros stand at the spine edge, ingress
at the west end and egress at the east end, and no pin sits under them. Nor
does a pin sit under an M5 supply strap pair, since the straps reach the spine
edge, and every port of either level has a buffer between its pin and the
logic.

Power
-----

Slices have M1 and M2 rails and M5 and M6 straps, with their supply pins on M6.
The M5 straps stand 5.4 um apart, and each segment buffer macro, only 8.36 um
wide, gets M5 straps of its own every 1.08 um over its M4 supply pins. The
rows beside a segment buffer macro end at its placement halo, which can fall
up to 5 um from the nearest core strap, so each such row end gets a strap pair
of its own just inside the row. The
engine adds M7, M8 and M9 straps and joins the slices' M6 pins from M7. The M7
supply wires must stay off the reserved tracks, so they are of minimum width,
and the M8 straps stand 10 um apart so that no M7 wire carries its current far.
Supply enters at bumps over the M9 straps on a 50 um grid for each rail, the
VDD and VSS grids offset by 25 um. Each bump sits on a pair of M9 straps 5.6 um apart,
and its pad covers 16 um of them. The static IR drop limit of 2% per rail is
split 0.5% inside a slice and 1.5% at the top, since the drops add. Power
figures use 2.5 mW per 64x256 macro and 1.5 mW per 128x64 macro.

The macros' power is counted twice over, which is conservative. In the
slice's power and IR figures each macro carries the internal power that its
Liberty view gives for the workload's activity (about 2.98 mW for a 64x256
macro and 5.83 mW for a 128x64 macro in the AES-128 workload) and, on top of
it, the 2.5 or 1.5 mW above, 16 mW per slice in all. At the top each slice is
one instance with the slice's whole power from its own sign-off run, so the
same sum reaches the top's grid.

Manufacturability rules
-----------------------

.. list-table::
   :header-rows: 1

   * - rule
     - how it is met
   * - clock nets on M5 or higher
     - every clock net except the leaf nets into register and SRAM macro clock pins is routed on M5 to M6 in a slice and M5 to M7 at the top, the nets into the slices' clock pins included; a lower segment is an exception unless it is the via stack or pin access inside the footprint of a cell on the net, or on a block's pin
   * - padding
     - one site on each side of every cell with five or more signal pins (clock pins count) and of every clock gate, set before every legalization
   * - reserved tracks
     - every fourth M6 track in a slice and every fourth M7 track at the top is kept free of all metal by routing blockages, counted from the first track of the layer's grid in that level's die

Each level's routed database gets a report for each rule.

RTL freeze
----------

The RTL is frozen at commit ``cf3c05d``, the first full pass through layout.
The last change before it came from a failing test: a record header that fails
the check after some of its bytes arrived in the previous segment, in a segment
whose payload starts before that many bytes, made the tracker restart its
search beyond the packet. From the freeze on, CI also runs the coverage check,
and every RTL change needs a reason from a report, a review or a failing test,
which its commit message names.
