Mangaba-TLSRX interface
=======================

This document gives what is seen at the ports of the engine (``tlsrx_engine``)
and of the flow slice (``tlsrx_slice``): signals, packet formats, the status
word, and the outcome of every request, including those that meet on one flow
or one resource. A bench written from this document alone must be able to check
the design.

Conventions
-----------

Byte ``i`` of a beat is ``tdata[8*i+7:8*i]`` and is valid when ``tkeep[i]`` is
set. Only the last beat of a packet may have clear keep bits, and those are the
high bytes. Multi-byte integers inside packets (TLS header fields, the TCP
payload itself) are big-endian, as on the wire. Fields of the configuration
packet and of the status word are given as bit ranges of ``tdata`` or
``tuser``. Cryptographic byte strings (key, static IV, hash subkey) are stored
with string byte ``i`` at ``tdata[8*i+7:8*i]`` of their field.

A cycle is one period of ``clk``. A transfer happens on a rising edge with
``tvalid`` and ``tready`` both high.

Engine ports
------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 943 ps in mode ``func``, 10 ns in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - asynchronous active-low reset, synchronized inside
   * - ``s_axis_tdata``
     - in
     - 256
     - receive data
   * - ``s_axis_tkeep``
     - in
     - 32
     - byte enables
   * - ``s_axis_tvalid``
     - in
     - 1
     -
   * - ``s_axis_tready``
     - out
     - 1
     -
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a packet
   * - ``s_axis_tuser``
     - in
     - 67
     - packet sideband, read on the first beat only (see below)
   * - ``m_axis_tdata``
     - out
     - 256
     - output data
   * - ``m_axis_tkeep``
     - out
     - 32
     -
   * - ``m_axis_tvalid``
     - out
     - 1
     -
   * - ``m_axis_tready``
     - in
     - 1
     -
   * - ``m_axis_tlast``
     - out
     - 1
     -
   * - ``m_axis_tuser``
     - out
     - 64
     - status word, valid on the beat with ``m_axis_tlast``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in mode ``func``
   * - ``scan_in``
     - in
     - TOP_CHAINS + NUM_SLICES x SLICE_CHAINS (158 at 20 + 6 x 23)
     - scan chain inputs
   * - ``scan_out``
     - out
     - TOP_CHAINS + NUM_SLICES x SLICE_CHAINS (158 at 20 + 6 x 23)
     - scan chain outputs

Receive sideband
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``s_axis_tuser`` bits
     - field
     - meaning
   * - [0]
     - ``cfg``
     - the packet is a configuration packet
   * - [1]
     - ``flow_valid``
     - the packet belongs to a TCP flow that the parser looked up
   * - [10:2]
     - ``flow_index``
     - flow index; bits [8:6] select the slice, bits [5:0] the context slot
   * - [42:11]
     - ``tcp_seq``
     - TCP sequence number of the first payload byte
   * - [50:43]
     - ``payload_offset``
     - byte offset of the TCP payload from the start of the packet
   * - [66:51]
     - ``payload_length``
     - TCP payload length in bytes, taken by the parser from the IP length

Bytes of the packet beyond ``payload_offset + payload_length`` (Ethernet
padding) are not payload and pass unchanged. A packet with
``flow_valid`` low, or with a ``flow_index`` above ``NUM_SLICES x 64 - 1``, is
non-resident.

Packets are at least 1 byte and at most 16,383 bytes long. There is no other
limit on length: a packet longer than a slice's ingress buffer (2 KiB) streams
through it.

Configuration packets
---------------------

A packet with ``cfg`` set is a configuration packet. Its command is in the
packet bytes from byte 0; ``flow_valid``, ``flow_index``, ``tcp_seq``,
``payload_offset`` and ``payload_length`` of the sideband are ignored.

.. list-table::
   :header-rows: 1

   * - beat
     - ``tdata`` bits
     - field
   * - 0
     - [7:0]
     - opcode: 1 install, 2 evict, 3 resync answer
   * - 0
     - [15:8]
     - flags: install bit 0 AES-256, bit 1 TLS 1.3; answer bit 0 reject; all other flag bits are ignored
   * - 0
     - [31:16]
     - flow index, bits [8:0] used, bits [15:9] zero
   * - 0
     - [63:32]
     - TCP sequence: of the next record header (install), of the answered header (answer)
   * - 0
     - [127:64]
     - record sequence number of the record whose header is at that TCP sequence (install, answer)
   * - 0
     - [223:128]
     - static IV, 12 bytes (install); TLS 1.2 uses bytes 0 to 3 as the salt
   * - 1
     - [255:0]
     - AES key, 32 bytes (install); AES-128 uses bytes 0 to 15
   * - 2
     - [127:0]
     - hash subkey H = E_K(0^128), 16 bytes (install)

An install is at least 80 bytes long (three beats), an evict or answer at least
16 bytes. A configuration packet is rejected when its opcode is not 1 to 3, when
it is shorter than its opcode needs, when bits [15:9] of its flow index are not
zero, or when its flow index is above ``NUM_SLICES x 64 - 1``. A rejected
packet changes no state.

Every configuration packet leaves the engine as a one-beat completion record in
its place in the output order: ``tkeep`` is ``32'h0000_00FF``, ``tdata[63:0]``
and ``tuser`` both hold the status word, the rest of ``tdata`` is zero, and
``tlast`` is set.

Output packets
--------------

Every input packet leaves as exactly one output packet, in arrival order. A
data packet leaves with its length, its ``tkeep`` pattern and every byte
unchanged, except the ciphertext bytes of records that the engine decrypts,
which carry plaintext. The beat boundaries of an output packet equal those of
its input packet.

Status word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``m_axis_tuser`` bits
     - field
     - meaning
   * - [2:0]
     - ``kind``
     - 0 pass-through (non-resident or slot not installed), 1 segment of an installed flow, 2 install done, 3 evict done, 4 answer applied, 5 answer stale, 6 configuration rejected
   * - [11:3]
     - ``flow_index``
     - the packet's flow index (the command's for a configuration packet, 0 when ``flow_valid`` is low)
   * - [14:12]
     - ``state``
     - flow state after the packet: 0 offload, 1 search, 2 confirm, 3 request, 4 wait, 7 none (kinds 0, 3, 6)
   * - [15]
     - ``decrypted``
     - at least one byte of the packet was replaced by plaintext
   * - [16]
     - ``seq_mismatch``
     - the segment's sequence did not match the expected one, or the packet ended before its payload
   * - [17]
     - ``auth_fail``
     - a record whose tag ended in this segment failed authentication
   * - [21:18]
     - ``tags_checked``
     - records whose last tag byte is in this segment and whose tag was checked, saturating at 15
   * - [22]
     - ``resync_request``
     - the flow confirmed a header in this segment and ends the segment in wait; [63:32] hold the TCP sequence of the header that the flow waits on
   * - [23]
     - ``resume``
     - the segment holds the first byte of the header at which decryption restarts after an answer, whether or not that header then proves plausible; [45:32] hold that byte's payload offset
   * - [31:24]
     - zero
     -
   * - [63:32]
     - ``sequence``
     - as given by ``resync_request`` or ``resume`` (with both set, the request's); for a completion, the command's TCP sequence; zero otherwise

Decryption and authentication
-----------------------------

An installed flow in state offload follows the TLS records in its TCP payload.
A record starts with a 5-byte header: type, version (0x03 0x03) and length.
The header is plausible when the type is 20 to 23, the version is 0x0303 and
the length is at most 16,640 and at least 24 (TLS 1.2) or 17 (TLS 1.3). Then:

.. list-table::
   :header-rows: 1

   * - version
     - record layout after the header
     - nonce
     - additional data
   * - TLS 1.2
     - explicit nonce (8 bytes), ciphertext (length - 24), tag (16)
     - salt (static IV bytes 0 to 3) followed by the explicit nonce
     - record number (8 bytes), type, version, length - 24 (2 bytes)
   * - TLS 1.3
     - ciphertext (length - 16), tag (16)
     - static IV XOR the record number (8 bytes, right-aligned)
     - the 5-byte header

The ciphertext is decrypted with AES-GCM (counter blocks from nonce || 2) and
the tag is computed from the additional data and the ciphertext with E_K(nonce ||
1), and compared with the received tag. Plaintext replaces ciphertext in the
output; header, explicit nonce and tag bytes pass unchanged. Plaintext is
written even when the tag then fails. A record may span any number of segments
and a segment may hold any number of records. The first record after an install
has the install's record number; each later record has the next number.

A header that is not plausible moves the flow to search.

Flow states
-----------

Each slot of a slice holds one flow in one of five states. A segment is a
packet of an installed flow with ``payload_length`` above zero. Its payload
covers the sequence range [``tcp_seq``, ``tcp_seq + payload_length``). The
flow's expected sequence is then ``tcp_seq + payload_length`` in every state.
A packet of an installed flow with ``payload_length`` zero passes unchanged
and changes nothing (kind 1, the current state).

.. list-table::
   :header-rows: 1

   * - state
     - segment handling
   * - offload
     - records are decrypted and authenticated
   * - search
     - the segment passes unchanged; the slice follows a header candidate (see below)
   * - confirm
     - the segment passes unchanged; the slice tracks records from the candidate and checks that the next header is plausible where the candidate's length puts it
   * - request
     - reported only in the status word of the segment that carries a resync request; the flow is then in wait
   * - wait
     - the segment passes unchanged; the slice tracks records and counts them from the confirmed header

Transitions:

- A segment whose ``tcp_seq`` differs from the expected sequence moves the flow
  to search in every state, passes unchanged, and reports ``seq_mismatch``. Any
  outstanding request is cancelled.
- Search: the slice takes the first header candidate of the segment whose
  payload offset is at or beyond its position (zero at the start of the
  segment), treats it as a record start and moves to confirm, remembering the
  candidate's TCP sequence.
- Confirm: when the tracker reaches the next header, a plausible header moves
  the flow to wait and sets ``resync_request`` with the candidate's TCP
  sequence. A header that is not plausible moves it back to search, and the
  search resumes at that position.
- Wait: an answer whose TCP sequence equals the requested one is applied
  (kind 4): the record at that sequence gets the answer's record number. The
  record in progress passes unchanged and decryption starts at the next header
  (``resume`` in that segment's status word). The flow is in offload from the
  answer on.
- A reject (an answer with flag bit 0 set) in wait with the requested TCP
  sequence moves the flow to search (kind 4, state search). The driver sends
  it when no record starts at the requested sequence, which happens when a
  false candidate's length lands on a true header.
- An answer or reject in any other state, or with another TCP sequence, is
  stale (kind 5) and changes nothing.
- The driver sends no answer for a flow after it has sent that flow's evict
  or another install of its slot, because an answer carries no flow identity.
- Install is accepted in every state and replaces the slot: offload, expected
  sequence and next header at the command's TCP sequence, with its record number.
- Evict is accepted in every state (also for a slot not installed) and frees
  the slot. Later packets of the flow are kind 0.

Details that a checker needs:

- Taking a candidate means parsing it as a header. If the slice finds it not
  plausible (for example shorter than the version's minimum), the search goes
  on from the candidate's offset plus one. After a failed confirm, the search
  goes on from the rejected header's offset plus one, in the same segment.
- A plausible header found in confirm gives the confirmed header's record the
  number the answer will carry; the record that starts at the second header is
  counted as one record after it, and so on.
- A header in offload that is not plausible moves the flow to search, and the
  search goes on in the same segment from that header's offset plus one.
- If an answer is applied while the flow sits exactly at a record boundary,
  decryption restarts at the next header, which is the one at that boundary.
- ``tags_checked`` and ``auth_fail`` cover only records that were decrypted from
  their first ciphertext byte. A record cut off by a mismatch or by a header
  check is abandoned without a tag result.
- A TLS 1.2 record of length 24 has no ciphertext; its tag still covers the
  additional data.
- A packet that ends before its payload does (fewer than ``payload_offset +
  payload_length`` bytes) is a malformed segment: the flow moves to search
  with ``seq_mismatch`` set and the expected sequence becomes ``tcp_seq +
  payload_length``. If the slice sees the packet's end before it starts the
  packet, every byte passes unchanged; otherwise the bytes before the end are
  handled as usual.
- A completion reports the state after the command: offload for an install and
  for an applied answer, the current state (7 if the slot is free) for a stale
  answer, and 7 for an evict and a rejected packet.
- A packet of a free slot is kind 0 with state 7.
- A segment with a sequence mismatch is itself searched from its first
  payload byte, so it can supply the candidate that the flow follows.
- ``resume`` is reported in the segment that holds the first byte of the
  header where decryption restarts, and [45:32] give that byte's payload
  offset.
- A malformed packet of 64 beats or fewer passes every byte unchanged, and no
  candidate is taken from it.
- A packet with ``payload_length`` zero changes nothing, even if it is shorter
  than ``payload_offset``.
- The ``sequence`` field of a completion is bytes 4 to 7 of the command for
  every kind, evict and rejected included; bytes missing from a short command
  read as zero. A rejected command's ``flow_index`` is bits [8:0] of bytes 2
  and 3.
- Flag bits that the flags row does not define are ignored. The record number wraps at 2^64.
- A header that is not plausible in confirm or wait moves the flow to search
  and drops any request, as in offload.

Header candidates come from the engine's search of every packet for plausible
headers (type 20 to 23, version 0x0303, length at most 16,640) lying wholly
inside the payload. A slice sees the first four candidates of a packet. A packet
that is longer than the ingress buffer is started before its last beat arrives,
and a flow in search takes no candidate from it.

Requests that meet
------------------

Within one slice, packets and configuration commands take effect in arrival
order. So a configuration packet affects exactly the packets of its flow that
arrive after it and none before it, whatever the state of the pipeline. Between
slices there is no shared state, so their order is free, except that the output
keeps arrival order.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - evict while a segment of the slot is being decrypted
     - the segment completes as if the evict had not arrived; packets after the evict are kind 0
   * - evict and install of a slot whose segment is still in the pipeline
     - the segment completes with the old flow's context; no state of the old flow reaches the new one
   * - install of a slot already installed
     - the old flow is replaced
   * - answer and a sequence mismatch of the same flow
     - the one that arrives first takes effect; an answer after the mismatch is stale
   * - two answers for the same header
     - the first is applied, the second is stale
   * - segments of one slot back to back, or with packets of other slots between them
     - each segment sees the context that the previous one of its slot left

Reset
-----

``rst_n`` is the only reset and the design has one clock. ``rst_n`` is
asynchronous and is synchronized inside the engine, and ``s_axis_tready`` and
``m_axis_tvalid`` come straight from registers, so the ports follow the reset
a few cycles late. Counted in rising edges of ``clk``, edge 1 being the first
edge after ``rst_n`` changes, the ports change at these edges:

.. list-table::
   :header-rows: 1

   * - ``rst_n``
     - port
     - edge
   * - falls
     - ``s_axis_tready`` low
     - 4
   * - falls
     - ``m_axis_tvalid`` low
     - ``NUM_COLUMNS + 4``, where ``NUM_COLUMNS = ceil(NUM_SLICES / 2)`` (8 for
       7 or 8 slices, 7 for 6)
   * - rises
     - ``s_axis_tready`` high, at the earliest
     - 17

When ``rst_n`` changes close to an edge, the synchronizer can add one cycle.
From these edges on, both ports stay low while ``rst_n`` is low and for 16
cycles after it rises, and ``m_axis_tvalid`` stays low until the first packet
taken after the reset leaves. The minimum reset pulse is 16 cycles of ``clk``.

Until the edges above, both interfaces work as usual. A beat taken at
``s_axis`` after ``rst_n`` falls is dropped with its packet, and beats of
packets already in the engine can still leave on ``m_axis``, so the last
output packet before a reset can end without ``tlast``. A reset clears every
slot (all flows become non-resident), empties every buffer and queue, and
drops packets in flight; output resumes with the first packet that arrives
after the reset. A packet being received when the reset starts is lost, and
the source must start a new packet after the reset.

Slice ports
-----------

The slice is placed ``NUM_SLICES`` times. Every port is registered inside the
slice, and its partner register at the engine sits in the same spine column.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - synchronous active-low reset from the engine's reset tree
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, SLICE_CHAINS, SLICE_CHAINS
     - scan
   * - ``ing_valid``
     - in
     - 1
     - an ingress beat
   * - ``ing_first``, ``ing_last``
     - in
     - 1, 1
     - first and last beat of a packet
   * - ``ing_data``, ``ing_keep``
     - in
     - 256, 32
     - packet bytes
   * - ``ing_desc``
     - in
     - 68
     - descriptor, valid with ``ing_first``
   * - ``ing_tail``
     - in
     - 135
     - tail word, valid with ``ing_last``
   * - ``ing_beat_credit``
     - out
     - 1
     - one pulse for each 32-byte ingress slot freed
   * - ``ing_desc_credit``
     - out
     - 1
     - one pulse for each descriptor taken from the descriptor queue
   * - ``egr_ready``
     - out
     - 1
     - one pulse for each output beat made ready in the egress buffer
   * - ``egr_ready_last``
     - out
     - 1
     - with ``egr_ready``: that beat ends its packet
   * - ``egr_grant``
     - in
     - 1
     - send the oldest ready beat not yet sent
   * - ``egr_valid``, ``egr_last``
     - out
     - 1, 1
     - egress beat, exactly ``EGRESS_LATENCY`` cycles after its grant
   * - ``egr_data``, ``egr_keep``
     - out
     - 256, 32
     -
   * - ``egr_status``
     - out
     - 64
     - status word, valid with ``egr_last``

Descriptor ``ing_desc``: [2:0] kind (0 pass, 1 segment of a resident flow
index, 2 install, 3 evict, 4 answer, 5 rejected configuration), [11:3] flow
index, [43:12] ``tcp_seq``, [51:44] ``payload_offset``, [67:52]
``payload_length``. For configuration packets the engine copies
the command's flow index; the command itself stays in the packet bytes.

Tail ``ing_tail``: [15:0] byte count of the packet, [18:16] number of header
candidates (0 to 4), then candidate ``i`` (0 to 3) at [19+29*i +: 29] with
payload offset [13:0] and record length [28:14]. Candidates are in payload
order.

Flow control: the engine holds 64 beat credits and 16 descriptor credits for
each slice, and sends a beat only with a beat credit and a first beat only with
a descriptor credit as well. It sends a slice at most one beat every two cycles.
A slice frees a beat's slot once it has read it, and takes a descriptor when its
tail has arrived or its ingress buffer is full.

Egress: the slice pulses ``egr_ready`` once for each beat whose bytes are all
in the egress buffer, in output order. The engine grants a slice only beats that
it has reported, at most one grant every two cycles, and the slice answers each
grant with that beat exactly ``EGRESS_LATENCY`` (4) cycles after the grant's
port register took it: a grant captured at clock edge n gives ``egr_valid`` high
from edge n+4 to edge n+5. A beat's ``egr_last`` equals the ``egr_ready_last`` of
its report.
