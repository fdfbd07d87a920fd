Flow slice
==========

The flow slice (``tlsrx_slice``) holds 64 resident flows and decrypts one
segment at a time. A packet is written into the ingress buffer as it arrives,
its descriptor waits in a queue until its tail word is in, and the record
tracker then works out what every payload byte is: header, explicit nonce,
ciphertext, tag or something to pass. The tracker hands counter jobs to the
AES engine and a stream of operations to the crypto datapath, which decrypts,
authenticates and writes the packet into the egress buffer. The engine pulls
finished beats out with grants.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - ingress buffer
     - ``tlsrx_ingress``
     - port registers, two ``tlsrx_regfile_128x64`` side by side (128 entries
       of 16 bytes, 64 beat slots), descriptor queue of 16 clock-gated
       entries with the tail word attached, credits, one read port shared by
       two readers
   * - context store
     - ``tlsrx_context``
     - four ``tlsrx_sram_64x256`` (key words 0 and 1, state words 0 and 1)
       and 64 valid bits in flops
   * - segment scheduler
     - ``tlsrx_scheduler``
     - starts the head packet, reads its context, runs configuration commands
   * - record tracker
     - ``tlsrx_tracker``
     - flow-state decisions, record walk, operations and counter jobs, state
       word 0 write-back
   * - counter issuer
     - ``tlsrx_keystream``
     - job queue, AES requests, keystream queue
   * - AES counter engine
     - ``tlsrx_aes_ctr``
     - E_K of a counter block, two blocks in flight
   * - GHASH unit
     - ``tlsrx_ghash``
     - one block per 8 cycles
   * - crypto datapath
     - ``tlsrx_datapath``
     - byte rotation, decryption, GHASH input, tag compare, state word 1,
       egress writes, status word
   * - egress buffer
     - ``tlsrx_egress``
     - two ``tlsrx_regfile_128x64``, status queue, ready reports, grant
       pipeline
   * - queue
     - ``tlsrx_fifo``
     - first-in first-out queue with one clock gate per word, used for the
       operation, job, keystream and status queues

Every input port goes into a register and every output port comes from one.
``rst_n`` is registered once and the registered reset drives every unit.
``scan_out`` is tied low in the RTL and ``ing_keep`` is not used, because the
keep pattern of each beat follows from the tail's byte count.

Packet path
-----------

Ingress
~~~~~~~

A beat is written from its port register as the low entry of a slot and,
one cycle later, from a holding register as the high entry. Beats come at
most every other cycle, so one write port is enough. The valid port register
has no reset, so that a beat offered in the first cycle after ``rst_n``
rises is taken although the slice registers its reset once more. The first beat pushes
the descriptor together with the beat slot it starts in. The last beat writes
the tail word into the same queue entry, and the tail is marked valid only
after the beat's high entry is written, so a reader that sees a valid tail
never reads an entry in its write cycle.

The scheduler and the tracker see the head of the queue (descriptor, base
slot, tail word, tail valid and the count of arrived beats) through registers
that copy it every cycle, so they see the queue as it stood one cycle earlier.
The read pointer is one-hot, which keeps the head multiplexer shallow. The copy
is stale in the cycle after a pop, so the head is shown as not valid in that
cycle. A view that lags by a cycle is safe because the tail and the beat count
only grow while a packet is at the head.

The scheduler starts the head packet when its tail is valid, or when 64 beats
of it are in the buffer without a tail (a packet longer than the buffer). The
second case is a streaming packet: the tracker reads only beats that are
complete, and a flow in search takes no candidate from it.

The descriptor stays at the head of the queue while the tracker walks its
packet and is popped when the tracker finishes, which returns the descriptor
credit. A beat credit is returned for each slot after the datapath has used
both its entries (or its only entry, for the last beat).

Scheduler and context read
~~~~~~~~~~~~~~~~~~~~~~~~~~

When the tracker is idle, the scheduler reads state word 0 and key word 1 of
the head packet's slot in one cycle. In the next cycle the tracker loads them
and compares ``tcp_seq`` with the expected sequence straight off the SRAM
output into a register. The decision on the flow state follows in the cycle
after that (see `Flow-state decisions`_). Pass-through packets (descriptor
kind 0) go to the tracker without a context read.

Record tracker
~~~~~~~~~~~~~~

The tracker walks the packet with a byte position. Each step is chosen in one
cycle (plan) and carried out in the next (apply), so the arithmetic of a step
never shares a cycle with its effects. A step covers one field, or the part
of it up to the end of the payload or of the bytes received so far (a limit
that trails the ingress by up to two cycles, which is safe because it only
grows):

* Header and explicit nonce bytes are read from the ingress buffer, one
  entry per step, and collected into the state word's header and nonce
  fields. The step after the fifth header byte checks the header.
* Ciphertext is stepped over in one step. The tracker emits a cipher
  operation for the byte range and a counter job for the blocks that start
  in it. A block that started in an earlier segment is not requested again:
  its keystream is carried in state word 1.
* When the ciphertext of a record is complete, the next step emits the
  ciphertext-end operation and a job for E_K(nonce || 1). This is always done
  in the segment in which the ciphertext ends.
* Tag bytes become a tag operation; outside offload the body of a record is
  skipped in one step.

At the end of the walk the tracker writes state word 0 back, emits the end
operation with its part of the status word, and pops the descriptor.

.. list-table:: Operations from the tracker to the datapath
   :header-rows: 1

   * - code
     - operation
     - fields
     - action
   * - 0
     - start
     - ingress base slot, crypto, slot, fill, tag phase, tag index
     - begin a packet; for crypto, read state word 1 and key word 1 and load
       GHASH
   * - 1
     - copy
     - end
     - pass bytes up to the end position (used for streaming packets)
   * - 2
     - drop
     - end
     - free entries up to the end position without output (configuration
       packets)
   * - 3
     - cipher
     - start, end
     - decrypt the bytes, gather the ciphertext for GHASH
   * - 4
     - tag
     - start, end
     - compare the bytes with the computed tag
   * - 5
     - additional data
     - TLS 1.3 flag, record number, type, length field
     - start a record: GHASH block of the additional data from a zero
       accumulator
   * - 6
     - ciphertext end
     - TLS 1.3 flag, ciphertext length
     - last partial block, length block, tag = S xor E_K(J0)
   * - 7
     - end
     - status word part, byte count, configuration flag
     - pass the rest of the packet, write state word 1, push the status word

Bytes between operations pass unchanged. Positions are byte offsets from the
start of the packet.

Counter issuer and AES engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A job carries the slot, the AES-256 flag, the 12-byte nonce and a range of
counter values. The issuer turns it into one request per counter block. Since
the AES engine cannot be held, a request is only made while fewer than six
results are outstanding or waiting in the keystream queue. For the first job
of a segment, the issuer reads key word 0 in the cycle in which the previous
request is taken. The SRAM output changes after that edge, so the new key is
on ``req_key`` in the next cycle and a segment switch costs the AES engine no
cycle.

Crypto datapath
~~~~~~~~~~~~~~~

The datapath reads the packet's entries in order through the second ingress
read port (the tracker's reads go first) and holds one work entry and one
prefetched entry, which gives one entry per cycle for passing bytes. For each
entry it processes the part that the current operation covers and writes the
entry to the egress buffer once all its bytes are done. An operation is taken
from the queue in the cycle after the previous one is finished, so the step
control does not reach the queue pointers; this costs about ten cycles a
segment, which the datapath has to spare.

The step control never compares the cursor with the operation's range. When an
operation is taken, the datapath registers whether the work entry is its first
and its last entry and whether it is already finished, and it moves these flags
along with the cursor. A copy, drop or end step is decided from these flags in
the cycle in which it goes. A cipher or tag step takes two cycles: the first
registers the byte range, rotation, fill and byte selects of the step, the second
rotates, decrypts or compares and updates the block register. That gives at
most 8 bytes a cycle for ciphertext and tag bytes, still far above the AES rate.

Ciphertext is handled with a 16-byte block register and a fill mark. Below
the mark the register holds the ciphertext bytes of the current block, above
it the unused keystream bytes of the same block. An entry's ciphertext bytes
are rotated into block position and written into the register, and the
keystream bytes are rotated into entry position and XORed with the entry to
give the plaintext. When the block is full it goes to
GHASH and the next keystream block is taken from the queue. A block split
across segments is simply this register, saved in state word 1. The fill
mark is not saved: the tracker gives it in the start operation from the
record offset.

After the ciphertext end, the block register holds the computed tag, and the
tag bytes are compared through the same rotator. A tag result counts only
once all 16 bytes have been compared, which may be several segments later.
Plaintext is written even when the tag then fails.

At the end of a crypto segment the datapath sends a full pending block to
GHASH, waits until GHASH is idle and writes state word 1. It then pushes the
status word with its decrypted, tags-checked and authentication fields.

Egress
~~~~~~

Each packet starts in a new beat slot, so beat boundaries are those of the
input. A beat is reported with ``egr_ready`` when the next beat of its packet
starts, or when the status word of its packet is pushed, so its last flag is
known. A grant taken at edge n reads the low and high entries of the oldest
unsent beat in the two cycles after edge n+1, and the beat is in the port
registers from edge n+4. The keep of the last beat comes from the byte count
in the status queue (8 for a completion record). A completion record is a
one-beat packet whose first entry holds the status word and whose second
entry is zero.

Context words
-------------

Byte strings are stored with byte i at bits [8i+7:8i] of their field.

.. list-table:: Key word 0
   :header-rows: 1

   * - bits
     - field
   * - [255:0]
     - AES key (AES-128 uses [127:0])

.. list-table:: Key word 1
   :header-rows: 1

   * - bits
     - field
   * - [127:0]
     - hash subkey H
   * - [223:128]
     - static IV, 12 bytes
   * - [224]
     - AES-256
   * - [225]
     - TLS 1.3
   * - [255:226]
     - zero

.. list-table:: State word 0 (tracker)
   :header-rows: 1

   * - bits
     - field
   * - [31:0]
     - expected TCP sequence
   * - [34:32]
     - flow state: 0 offload, 1 search, 2 confirm, 4 wait
   * - [35]
     - resume: offload, waiting for the next header to start decryption
   * - [50:36]
     - record offset: bytes of the current record seen, 0 at a record
       boundary
   * - [90:51]
     - header bytes 0 to 4 (type, version, length)
   * - [154:91]
     - TLS 1.2 explicit nonce, 8 bytes
   * - [218:155]
     - record number of the current record; in confirm and wait, the count
       of records since the candidate header
   * - [250:219]
     - candidate TCP sequence (confirm) or requested sequence (wait)
   * - [255:251]
     - zero

.. list-table:: State word 1 (datapath)
   :header-rows: 1

   * - bits
     - field
   * - [127:0]
     - GHASH accumulator; during the tag bytes, bit 0 is the tag mismatch so
       far
   * - [255:128]
     - block register: ciphertext bytes of a split block followed by its
       unused keystream bytes; during the tag bytes, the computed tag

An install writes all four words and sets the valid bit: key word 0 from
command beat 1, key word 1 from the hash subkey, static IV and flags, state
word 0 with offload, the command's sequence and record number, and state word
1 as zero.

Ordering and the scoreboard
---------------------------

Every word has one writer in normal operation: key word 0 and key word 1 are
written only by configuration commands, state word 0 by the tracker at the
end of a segment, and state word 1 by the datapath at the end of a segment.
Configuration commands write whole words too, but only when the pipeline is
empty.

The scheduler reads the context of a segment only when the tracker is idle,
and the tracker is idle only after its write-back of the previous segment has
been done. So a context read never sees a stale state word 0, whether the
previous segment was of the same slot or not, and nothing needs to be
forwarded. The tracker is fast enough that this costs no AES cycle (see
`Throughput`_). The datapath handles segments in order and reads state word 1
at a segment's start after it has written it at the previous segment's end,
so state word 1 needs no forwarding either.

A configuration packet at the head of the queue waits until the tracker is
idle, the operation queue is empty and the datapath is idle. Then nothing of
any earlier segment is left in the pipeline: no write-back is pending and the
counter issuer has no job. The scheduler reads the command entries from the
ingress buffer, writes the context, and passes the completion status to the
tracker, which drops the packet's entries and emits the completion record in
its place in the output order. So a command takes effect exactly between the
packets before and after it, and every case of the interface's table of
requests that meet follows: an evicted or replaced flow's segment finishes
with the old context, and no write-back of it reaches the new flow.

An answer reads state word 0 and its command entry, checks that the slot is
valid, in wait and that the requested sequence equals the answer's, and then
writes state word 0 with offload, the resume flag and record number =
answer's number + the counted records. The 64-bit sum is formed 16 bits a
cycle in four steps, and state word 0 is read again before the write, so the
answer takes seven cycles.

Flow-state decisions
--------------------

.. list-table:: At the start of a packet
   :header-rows: 1

   * - case
     - handling
     - status
   * - descriptor kind 0, or slot not valid
     - pass, no context change
     - kind 0, state 7
   * - payload length 0
     - pass, no context change
     - kind 1, current state
   * - tail known and packet shorter than its payload
     - pass, flow to search, expected sequence updated
     - kind 1, search, ``seq_mismatch``
   * - ``tcp_seq`` differs from the expected sequence
     - flow to search (request cancelled, resume cleared), then walk the
       segment in search from payload offset 0
     - kind 1, ``seq_mismatch``
   * - otherwise
     - walk the segment in the flow's state
     - kind 1

During the walk:

* Search takes the first candidate at or after the search position. A
  candidate shorter than the version's minimum moves the position to its
  offset plus one. Otherwise the flow goes to confirm with the candidate's
  sequence, record count 0, and the walk continues after the candidate's
  header.
* At a header in confirm, a plausible header moves the flow to wait and
  raises the resync request; the record at the second header is counted as
  one.
* At a header in offload with the resume flag set, decryption starts at this
  header and the status word reports ``resume`` with its payload offset.
* A header that is not plausible, in offload, confirm or wait, moves the flow
  to search from that header's offset plus one (offset 0 if the header began
  in an earlier segment). The record in progress is abandoned without a tag
  result, and a request raised earlier in the same segment is dropped.
* A streaming packet that turns out shorter than its payload is walked up to
  its end and then moves the flow to search with ``seq_mismatch``.

The status word reports state 3 (request) with ``resync_request`` and the
candidate's sequence when a request was raised in the segment and the flow
ends it in wait.

Throughput
----------

The AES engine gives one block every 10 cycles for AES-128 (14 for AES-256),
which is 1.6 bytes per cycle and the rate of the slice. The budget allows no
idle AES cycle inside a segment and about three per segment switch. The slice
is built so that the AES engine never waits:

* The tracker plans and applies a step in two cycles and steps over a whole
  ciphertext field at once. In the AES-128 workload run below it was busy
  for 2,140 cycles over 56 packets (about 38 cycles a packet, not counting
  cycles in which the operation queue was full), against about 905 cycles of
  AES work for a 1448-byte segment. The operation queue (8 entries) and the
  job queue (2 entries) let it finish a segment and start the next one while
  the AES engine is still on the first.
* The counter issuer switches keys without a gap, as described above.
* The keystream queue has room for six results. The datapath stops taking
  keystream for about 20 cycles at a segment switch (GHASH drain, state
  word 1 write and read, GHASH load) and for about 30 cycles at a record end
  (last block, length block, tag, additional data). With two blocks in the
  AES engine, four waiting blocks cover 40 cycles. GHASH takes a block every
  8 cycles against one every 10 from the AES engine, so the datapath catches
  up by 2 cycles per block afterwards.

In Verilator runs of the slice with an earlier version of the reference
model's AES-128 workload vectors (8 flows, 1448-byte payloads in 1514-byte
frames, 16 KiB records, segments of one flow back to back or with other flows
between), the AES engine never had a free slot without a request while input
was pending: 4,341 blocks in 43,656 cycles. With a keystream queue of four
results, one such cycle appeared inside a segment, so the queue has six. On
the current workload vectors (11 flows of slice 0), a probe of the AES request
handshake in a private copy of the slice bench counted no free slot without a
request after the first 5,000 cycles: 500 blocks per 5,000 cycles at AES-128
and 357 at AES-256. The slice bench reports 13.558 and 9.681 Gb/s against
window ceilings of 13.558 and 9.684.

Interface choices
-----------------

These points are not fixed by the interface document; the slice does the
following.

* The segment whose sequence does not match is walked in search, so it can
  take a candidate and move the flow to confirm.
* A header that is not plausible in wait moves the flow to search, like one
  in offload or confirm.
* The status sequence of a completion is bytes 4 to 7 of the command, read
  as zero where the packet is shorter (rejected commands).
* The flow index of a status word is the descriptor's, also for kind 0.
* Only the byte count of the tail sets the keep of the last beat;
  ``ing_keep`` is not read.

Size
----

Yosys 0.69 (``read_slang``, ``synth -flatten``, ``abc -D 943`` on the ASAP7
RVT SS libraries, macros as black boxes) gives 41,023 cells for the whole
slice, of which 10,201 are flops and 52 are clock gates. The table gives each
unit synthesized alone in the same way. These are cell counts before
placement, scan insertion and repair. The ORFS synthesis of the flow's slice
settings gives 50,794 cells with the same 10,201 flops. At 450 flops a chain
the slice needs 23 scan chains (``SLICE_CHAINS``).

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - flops
   * - ``tlsrx_ingress``
     - 6,690
     - 4,184
   * - ``tlsrx_datapath``
     - 7,732
     - 834
   * - ``tlsrx_tracker``
     - 6,284
     - 693
   * - ``tlsrx_keystream``
     - 2,056
     - 1,162
   * - ``tlsrx_context``
     - 1,894
     - 64
   * - ``tlsrx_scheduler``
     - 1,643
     - 173
   * - ``tlsrx_egress``
     - 1,427
     - 742
   * - ``tlsrx_aes_ctr``
     - 6,838
     - 1,081
   * - ``tlsrx_ghash``
     - 6,530
     - 517

The descriptor queue dominates the ingress unit: 16 entries of 207 bits
(descriptor, base slot and tail word), their read multiplexer and the 208-bit
copy of the head. The operation queue (8 entries of 93 bits) sits at the slice
level.

Timing
------

The ORFS netlist above, timed with OpenSTA at the SS corner with the slice's
functional constraints, the macros' Liberty views and an ideal clock, has a
worst slack of 166 ps, in the S-box cycle of the AES engine. The slice's own
logic has at least 178 ps (the ingress read address). Note that ABC relaxes
every path towards its delay target, so a single long path anywhere in the
slice lowers the slack of unrelated paths as well.
