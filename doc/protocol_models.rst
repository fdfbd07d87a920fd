Protocol models
===============

The flow state machine and the slice's context pipeline are checked in Murphi
with Rumur before their RTL is written. The flow model is about the messages of
one context slot: segments, configuration commands and resync answers, taken
one at a time in arrival order. The pipeline model is about the cycles in which
those messages read and write the slot's context. Both are sized at the
smallest point at which requests collide, and both pass as written.

``make model`` runs ``model/murphi/run.sh``. The script generates each
verifier with ``rumur``, compiles it with ``gcc -O2 -mcx16``, runs it with four
threads and a 300 s limit, and fails unless it reports no error. It then turns
off, one at a time, each fix that the models led to, and fails unless the model
reports the counterexample that the fix resolved. A missing tool, a failed
compile, a time-out or a missing summary line fails the run.

.. list-table:: Results of ``model/murphi/run.sh`` (Rumur 2025.02.02, 4 threads)
   :header-rows: 1

   * - model
     - state
     - states explored
     - rules fired
     - wall time
     - result
   * - flow protocol
     - 65 bits
     - 3,657,272
     - 26,782,192
     - 47 s
     - no error
   * - context pipeline
     - 193 bits
     - 626,820
     - 2,679,844
     - 64 s
     - no error

The whole script, with the four runs that must fail, took 3 min 15 s.

Flow protocol model
-------------------

The model holds one slot, the TCP stream that feeds it, the host receiver
behind the engine and the driver. The stream is counted in units. A record
header fills one unit and a segment carries two. The records repeat every
eight units with headers at units 0, 3 and 5 (lengths 3, 2 and 3). Sequence
numbers wrap at 16 units, so record numbers wrap at 6. One of four layouts is
chosen at the start:

.. list-table::
   :header-rows: 1

   * - layout
     - header patterns inside ciphertext
     - what it exercises
   * - 0
     - none
     - plain resync
   * - 1
     - unit 6, claimed length 2
     - a false candidate whose length lands exactly on the next true header
   * - 2
     - unit 6, claimed length 3
     - a false candidate that fails its confirm, with the search going on in the same segment
   * - 3
     - unit 6 (length 3) and unit 1 (length 2)
     - a chain of two false candidates that ends on a true header

The sender sends segments in order within a window of two segments and may
retransmit any unacknowledged one. The network holds up to two segments, may
lose any of them and delivers them in any order. The host acknowledges
in-order data. At any point the network may stop losing for good. From then on
it delivers in order, the sender retransmits only what the host is missing, and
the driver no longer installs or evicts.

The driver remembers the last two requests it saw in status words and may
answer either of them at any time, any number of times, or never. It answers a
record start with its true record number. The driver installs flow A or flow B
(the same stream, record numbers offset by one) at unit 0 or unit 8 in any state
and evicts in any state.

The slot follows the Flow states section of the Interface document. Every
state handles every message explicitly, and any other combination stops the
model with an error. A segment is handled whole when it arrives, header by
header.

The model checks:

- in offload, every header that the slice decrypts from is a true record start
  and carries its true record number (this is also how a stale answer that got
  applied would show);
- an applied answer came from the flow that is installed;
- the tracker never falls behind the expected sequence;
- once the network stops losing, offload is reachable from every state in
  which a flow is installed, with the driver answering (a Rumur liveness
  property);
- no deadlock.

It leaves out header bytes split over segments, the limit of four candidates per
packet and long packets that give none, malformed and empty segments, tags and
decrypted data, retransmissions cut at other boundaries, and more than one
slot. Its sequence space is 16 units, so it cannot see an answer that arrives
half a sequence space late, and with only one stream for both flows their
sequence numbers always coincide, which is the worst case for a late answer.

Context pipeline model
----------------------

The model runs the slice cycle by cycle with three slots, a descriptor queue of
three entries, a scoreboard of three entries and five items, each a segment,
install, evict or answer for any slot. Items arrive in any cycle while the
queue has room. Both state SRAMs start with one installed flow per slot. Word
contents are abstracted to the flow that owns the word and a version, which
every item of the slot advances by one. A second copy of the contexts is kept
as sequential execution in arrival order gives it, and every read is compared
with it.

In each cycle the tracker may finish its oldest item and write its state word
back to state SRAM 0, and the datapath may finish its oldest item and write the
accumulator and carry word back to state SRAM 1. Both units work in item order,
the datapath finishes an item only after the tracker has, and the time each
takes is free. The scheduler then acts on the head of the queue as follows.

.. list-table::
   :header-rows: 1

   * - item
     - scheduler action
   * - segment, slot free
     - passes without a context read
   * - segment, slot installed
     - reads both words and enters the scoreboard (see the read rules below); waits while the scoreboard is full
   * - install
     - waits until no scoreboard entry holds its slot, then writes both words in a cycle in which neither SRAM is written back
   * - evict
     - waits until no scoreboard entry holds its slot, then clears the valid bit
   * - answer, slot free
     - completes as stale
   * - answer, slot installed
     - waits until no scoreboard entry holds its slot, reads the state word and enters the scoreboard; its state word goes back through the tracker in order, and it writes no data word

The read rules for a segment, per word:

- If no scoreboard entry of the slot has that word pending, the word is read
  from its SRAM. The SRAMs have one port, so a read waits for a cycle in which
  its SRAM is not written.
- State word pending: the read waits, except in the cycle in which the youngest
  pending write-back of the slot lands, when it takes the value from the
  tracker's write-back.
- Data word pending: the segment goes ahead without it and takes it from the
  datapath's write-back when the youngest pending write-back of the slot lands.
  This keeps segments of one flow back to back, since the accumulator is only
  needed by the datapath, which handles items in order anyway.

The model checks:

- every read and every forwarded word equals the latest write-back of its slot
  in arrival order (data);
- a segment sees its slot installed or free exactly as the commands before it
  in arrival order left it, and an answer reads the state left by every
  earlier segment of its slot (order);
- no write-back lands on a slot that has since been given to another flow
  (ownership);
- the pipeline always drains (liveness) and never deadlocks.

It leaves out the flow state machine itself, the key SRAMs, the ingress and
egress buffers with their credits, the AES and GHASH timing, and cycles in
which the slice is empty. A queue of 16 entries and longer item sequences are
not covered: six items with three slots took 8 min, over the limit.

Decisions
---------

The Interface document and the plan leave the points below open. The models
take them as follows, and the specification should state them.

Flow protocol:

#. A segment with a sequence mismatch is itself searched, from payload offset
   0.
#. In wait, the tracker checks every header it reaches as in offload. A header
   that is not plausible sends the flow to search, cancels the request, and the
   search goes on from that header's offset plus one.
#. In wait the candidate is record 0, the confirmed header record 1, and so
   on. An applied answer with number n gives the next header that the tracker
   reaches n plus its count.
#. The driver answers only sequences that it knows to be record starts. For a
   requested sequence that is not a record start it sends a reject answer: an
   answer with flag bit 0 set (bits [15:8] of beat 0, unused by answers so
   far). A reject that meets the flow in wait with the same sequence sends it
   to search; anywhere else it is stale. We propose kind 4 with state 1 as its
   completion.
#. The driver sends no answer for a flow after it has sent that flow's evict
   or another install of its slot. An answer carries no flow identity, so the
   slice cannot tell a late answer of the old flow from one of the new flow.
#. An answer from an earlier request for the same header (the flow lost sync
   and requested the same header again) is applied. It carries the right
   number, so this is safe.
#. A duplicate of a segment that has already passed is a mismatch as the
   Interface document states, so each spurious retransmission costs an
   offloaded flow a resync. The models show that the flow comes back; they do
   not measure the cost.

Context pipeline:

#. The scoreboard holds every item from its context read until both its
   write-backs have landed, and a read compares its slot with every entry, not
   only the youngest.
#. Write-backs have the SRAM port. A context read waits for a cycle in which
   the SRAM it needs is not written, and a stalled read does not occupy the
   port.
#. Forwarding is taken only from the tracker's and the datapath's write-back in
   the cycle in which it lands. There is no store of past write-backs, so an
   install that waits for its slot finds nothing to clear.
#. Install, evict and answer wait until their slot has no scoreboard entry.
   Waiting for the whole pipeline to drain, as the Specification's section Flow
   state and resync has it, is a stricter form of the same rule and equally
   safe. An answer for a free slot completes at once.
#. A segment of a free slot takes no context read and no scoreboard entry.

Counterexamples and bench cases
-------------------------------

Each counterexample below was found by the model, resolved by the change named,
and is replayed by ``model/murphi/run.sh`` with that change turned off.

.. list-table::
   :header-rows: 1

   * - counterexample
     - resolution
     - bench case
   * - Flow protocol, layout 1: the flow loses sync, takes the pattern at unit 6 of the second period (claimed length 2), confirms it on the true header at unit 0 and requests unit 14. The driver never answers, since unit 14 is not a record start. The network then stops losing, the tracker stays on true headers, and the flow sits in wait for good.
     - reject answer (decision 4 of the flow protocol)
     - Resync with a header pattern planted in ciphertext whose length field points exactly at the next true header, found before any true header of its segment. The bench's driver rejects the request. Expected: search, then a confirm and a request at a true header, an answer and ``resume``, with every later tag passing.
   * - Flow protocol: flow A requests unit 0 and is replaced by flow B. B loses sync, confirms unit 0 and requests it. The driver sends A's answer for unit 0, which is applied to B with A's record number.
     - the driver stops answering a flow at its evict or replacement (decision 5 of the flow protocol)
     - Install A, make it request at sequence S, evict A, install B in the same slot with B's stream placed so that B requests at S, then send the answer for B. Expected: applied with B's number and tags passing. The bench's driver drops A's pending answers at the evict and counts any answer it would have sent.
   * - Context pipeline, scoreboard that compares only the youngest entry: segment A1 of slot 1 is read, a segment X of slot 0 is read, then A2 of slot 1 compares only with X and reads slot 1's SRAM copy while both of A1's write-backs are pending.
     - compare with every scoreboard entry (decision 1 of the context pipeline)
     - A 1,448-byte segment of slot 5, a 64-byte segment of slot 7, then the next segment of slot 5 back to back. Expected: the second segment of slot 5 decrypts with every tag passing and no ``seq_mismatch``.
   * - Context pipeline, commands that do not wait: a segment of slot 1 is read, an install for slot 1 is applied in the next cycle, and the segment's state write-back lands on the new flow's context one cycle later.
     - commands wait until their slot has no scoreboard entry (decision 4 of the context pipeline)
     - A segment of flow A in slot 5, then evict and install of flow B in slot 5, then a segment of B, all back to back. Expected: A's segment completes with A's context, B's segment decrypts with B's install values and its tags pass.

The decisions that did not come from a counterexample should be benched too:

- An answer applied while the flow sits exactly at a record boundary, so that
  decryption restarts at the header at that boundary.
- A confirm that fails on a header that is not plausible and a search that goes
  on in the same segment (layout 2), and a chain of two false candidates that
  ends on a true header (layout 3).
- A lost segment while the flow waits, then the late answer (stale), a new
  request and its answer.
- Two answers for the same header (the second is stale), and an answer and a
  mismatch in both orders.
- A duplicate retransmission of a segment of an offloaded flow, followed by
  in-order traffic, with the flow expected back in offload after one resync.
