Verification
============

The engine and the slice are checked against a reference model written in
Python from the *Mangaba-TLSRX interface* document. The model turns a stream
of input packets into the packets, status words and slice traffic that the
design must produce. A generator builds the bench runs from it as vector
files, and the testbenches (see Testbenches) replay those files against the
RTL.

Reference model
---------------

``model/tlsrx_model.py`` works at the level of whole packets. Packets go in
with their sideband in arrival order, and each one comes out with its bytes,
its status word and the number of record bytes that were decrypted. The model
holds the 64 flow contexts of each of the ``NUM_SLICES`` slices (6 by default)
and follows the interface document step by step: the header search with its
first four candidates, the record tracker across segment boundaries, the flow
states with search, confirm, request and wait, the resync answers, and the
install, evict and answer commands with their completion records. For every
packet it also gives the slice that handles it, the descriptor and tail word
that the slice sees at its ingress port, and the slice's output, which is
where the slice vectors come from.

Cycle timing is not modelled. Only arrival order matters, with one exception
that the interface makes visible: a packet of more than 64 beats is started
before its tail arrives, so a flow in search takes no candidate from it, and a
malformed packet of that size is handled up to its last byte.

AES-128, AES-256, GHASH and GCM are written in ``model/aes_gcm.py`` and used
on the model's path. GHASH multiplies with an 8-bit table per hash subkey.
The model uses the hash subkey of the install command, as the design does,
rather than computing it from the key.

The self-test runs in about a second and exits non-zero on any failure:

.. code-block:: sh

   python3 model/test_model.py

It checks AES against the FIPS 197 known answers, the table multiply against
the bitwise one of SP 800-38D, and GCM against the ``cryptography`` package for
both key sizes with TLS 1.2 and TLS 1.3 nonces and additional data. It then
sends records sealed by ``cryptography`` through the model (offload over odd
segment boundaries, a corrupted tag, a loss with search, request, answer and
resume, a reject answer, and the configuration commands), and it writes the
smoke run to a scratch folder, reads the files back and replays them through a
fresh engine and slice model. With ``--bad-tag`` a tag bit is flipped before
the comparison and the test must fail.

Points the interface leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where the interface document is silent, the model settles the case as below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome in the model
   * - segment with a sequence mismatch
     - the flow enters search and the segment is searched from its first byte, so it can give the candidate itself
   * - malformed packet of at most 64 beats
     - every byte passes and no candidate is taken from it
   * - zero-length payload in a packet shorter than its payload offset
     - passes unchanged and changes nothing, like any zero-length payload
   * - ``resume``
     - set in the segment that holds the first byte of the header where decryption restarts; ``[45:32]`` is that byte's payload offset
   * - ``sequence`` of a completion
     - bytes 4 to 7 of the command for every kind, evict and rejected commands included; bytes missing from a short command read as zero
   * - ``flow_index`` of a rejected command
     - bits [8:0] of command bytes 2 and 3
   * - install flags bits 2 to 7
     - ignored
   * - record number
     - counts modulo 2^64
   * - slice of a non-resident packet
     - round robin over the slices (the engine's choice depends on credit, so any slice is correct; this only shapes the slice vectors)
   * - descriptor of a configuration packet
     - ``tcp_seq``, ``payload_offset`` and ``payload_length`` copied from the sideband, which the slice ignores; the tail has the byte count and no candidates
   * - tail of a data packet
     - candidates are found for every data packet, also non-resident ones

A few cases have no outcome that can be taken from the interface: a header
that is not plausible while the flow waits, a request cancelled within the
segment that raised it, a request and a resume in one segment, a malformed
packet longer than the ingress buffer in confirm or wait, and a resume at a
header that turns out not plausible. The model marks them, and the generator
stops if a run meets one, so no vector depends on them.

Vector files
------------

The generator writes every run from fixed seeds, so the files are the same on
every machine. It takes about 3 seconds with four processes:

.. code-block:: sh

   python3 model/gen_vectors.py --out build/vectors
   python3 model/gen_vectors.py --out build/vectors --runs smoke resync
   python3 model/gen_vectors.py --trace resync

``--trace`` prints one line per packet (slice, flow, sequence, status and the
model's events) and writes nothing.

The sender side builds each flow as a TLS record stream: plaintext from a
seeded generator, sealed with the model's own AES-GCM, and cut into TCP
segments inside Ethernet, IPv4 and TCP headers of 54 bytes, or 66 with the TCP
timestamp option. Frames shorter than 60 bytes are padded, sometimes with
bytes that look like a record header. The first complete record of every flow
is also sealed by ``cryptography`` and compared. While it builds a run, the
generator checks the model's answers as a second opinion: every segment sent
in offload must decrypt to the sender's plaintext, every byte outside the
payload must pass unchanged, every payload byte must be either as sent or the
sender's plaintext, and each run must reach the cases it was written for (for
example, the resync run fails unless an answer lands on a record boundary,
inside a header and inside a record body).

Each file starts with a line holding the number K of entry lines that follow.
Every line is one hex word of fixed width, most significant digit first. Fields
that have no meaning on a beat are zero, and so are bytes with a clear keep
bit.

.. list-table:: Engine input, ``<run>.in.hex``, one 384-bit word per input beat
   :header-rows: 1

   * - bits
     - field
   * - [255:0]
     - ``tdata``
   * - [287:256]
     - ``tkeep``
   * - [288]
     - ``tlast``
   * - [355:289]
     - ``tuser``, on the first beat of a packet
   * - [356]
     - reset before this beat: ``rst_n`` low for 16 cycles, then this beat is offered in the first cycle after it rises
   * - [383:360]
     - earliest cycle for this beat, counted from the end of the first reset (0: no limit)

.. list-table:: Engine output, ``<run>.out.hex``, one 384-bit word per output beat
   :header-rows: 1

   * - bits
     - field
   * - [255:0]
     - ``tdata``
   * - [287:256]
     - ``tkeep``
   * - [288]
     - ``tlast``
   * - [352:289]
     - status word, on the last beat
   * - [368:353]
     - record bytes decrypted in the packet, on the last beat
   * - [374:369]
     - epoch: resets before the input packet, on every beat

.. list-table:: Slice input, ``slice_<run>.in.hex``, one 512-bit word per ingress beat
   :header-rows: 1

   * - bits
     - field
   * - [255:0]
     - ``ing_data``
   * - [287:256]
     - ``ing_keep``
   * - [288], [289]
     - ``ing_first``, ``ing_last``
   * - [357:290]
     - ``ing_desc``, on the first beat
   * - [492:358]
     - ``ing_tail``, on the last beat
   * - [493]
     - reset before this beat, as for the engine
   * - [511:494]
     - earliest cycle for this beat

The slice output ``slice_<run>.out.hex`` has the layout of the engine output,
with ``egr_data``, ``egr_keep``, ``egr_last`` and ``egr_status``. The slice
files hold the traffic of slice 0 in each run, with its own reset flags and
epochs: a slice reset is placed before the first slice 0 packet that follows
one or more engine resets.

Runs
----

Sizes are in beats (engine input and output, slice input and output) as
generated. The sign-off tool allows the twelve engine runs of the bench list
40 seconds of simulation together, so the runs are sized for about 190,000
cycles in all. Most of a run's time goes into decryption in its busiest slice
(about 1.6 bytes a cycle with AES-128 and 1.15 with AES-256), and a packet
longer than the ingress buffer holds up the input of every slice while it
streams in. Long segments are therefore used only where a case needs them, and
a scripted flow stops after the first segment that it decrypts from the start
once it has resumed. The workload runs give a steady window of about 21,500
(AES-256) and 21,700 (AES-128) cycles, 7% to 8% above the bench's minimum, in
the engine and in the slice bench.

.. list-table::
   :header-rows: 1
   :widths: 14 52 16 18

   * - run
     - traffic
     - beats
     - covers
   * - ``smoke``
     - Three flows (TLS 1.2 and 1.3, AES-128 and AES-256) in offload with a corrupted tag, a pure ACK, non-resident packets including a 1-byte one and one with ``flow_valid`` set and a flow index beyond the last slice, a stale answer, a rejected command, an evict, and one loss with search, request, answer and resume. Then one flow in every slice goes through the same story, so that every slice instance sees every feature: install, segments cut inside a ciphertext block, a header and a tag, a pure ACK with an old sequence, a stale answer, a malformed packet longer than the ingress buffer (a record header straddles the end of beat 66), a segment with a payload offset of 8 to 24 bytes whose first beat holds a header pattern before the payload and the true header after its start, a request, a segment in wait, an answer whose record-number sum carries through every 16-bit part and wraps to zero, a resume in the streamed part of a 2,950-byte segment behind a 3,000-byte record that passes, an evict and a segment after it. Over the six slices the pattern and the header take twelve positions of the first beat.
     - 2,090, 2,070, 443, 437
     -
   * - ``workload_aes128``
     - 64 TLS 1.2 flows, flow f at index ((f mod 6) << 6) | (f / 6), so that slices 0 to 3 hold eleven flows and slices 4 and 5 ten. Installs first, then a warm-up in which every flow sends its first segment of 13 to 26 bytes (record header, explicit nonce and at most 13 bytes of ciphertext). Then 34 rounds of six segments of 1,448 bytes in 1,514-byte frames, one to each slice in slice order, with the flows of a slice taking turns, ``tvalid`` as fast as taken, so every slice gets the same traffic. Last, an 8-byte segment for each flow whose final full segment ends inside a keystream block. 16 KiB records after a first record that is cut short (see Workload runs). 295,424 decrypted bytes.
     - 10,266, 10,138, 1,713, 1,691
     - R6, R7
   * - ``workload_aes256``
     - The same with AES-256 keys and 24 rounds. 208,736 decrypted bytes.
     - 7,386, 7,258, 1,233, 1,211
     - R6, R7
   * - ``small_packets``
     - 2,000 non-resident 64-byte frames, one every 7.1 cycles by ``start_cycle`` from cycle 64.
     - 4,000, 4,000, 668, 668
     - R9
   * - ``splits``
     - Eight flows, both versions and key sizes, records of 0 to 500 bytes in the four flows of slice 0 and up to 2,000 bytes in the others, in all four record types. For each version, the slice 0 flows put a segment boundary once at every byte of the header, of the explicit nonce and of the tag and at every offset inside a ciphertext block, several to a record. The other flows are cut once a record at one of these positions. One header arrives a byte at a time. Padded pure ACKs, 1- to 5-byte payloads, padding that looks like a header, a TCP sequence that wraps, and corrupted tags. Last, a slice 0 flow sends a record of the largest length (16,640 bytes) cut where its ciphertext offset reaches 16,384 and 16,407.
     - 2,138, 2,122, 1,158, 1,150
     - R7, C2
   * - ``resync``
     - Six scripted flows: loss before and during wait, a mismatching segment that holds the true header, a true header 1,200 bytes into a 1,514-byte packet behind a short candidate and one that fails to confirm, four short candidates hiding the true header, candidates in the padding of 1- and 2-byte segments, a malformed segment, answers late, repeated, stale, with a wrong sequence and after a new mismatch, and applied answers at a record boundary, inside a header and inside a body. After them a seventh flow in slice 0 takes a header pattern in ciphertext whose length lands on a true header, confirms it and requests it, and then a chain of two patterns that ends on a true header. The driver rejects both requests, the flow resynchronizes and resumes, and a duplicate of one of its offloaded segments then costs it exactly one more resync. Last, an eighth flow in slice 0 loses a segment inside a 16,401-byte TLS 1.3 record, and the first candidate that it sees is the header of the next 16,401-byte record, a length with bit 14 set. It confirms that header 16,406 bytes on, requests its sequence and resumes after the answer.
     - 2,121, 2,107, 1,155, 1,147
     - R1, R5, flow protocol model
   * - ``config``
     - Most segments carry at most 300 bytes. Installs in mid-traffic, 1- to 10-byte segments of other slots between the segments of one flow, evict right behind a segment, a segment, evict, install and a segment of the new flow of one slot back to back, install over an installed slot, ten rejected commands (one an install to a flow index beyond the last slice), commands to free slots, a reinstall at a later record, an install whose sequence the next segment misses, and a 1,448-byte segment of slot 5, a 64-byte one of slot 7 and a 1,448-byte one of slot 5 back to back. Last, a flow is evicted while its request for sequence S is pending, and the next flow of the slot, with the same record layout from the same sequence, requests S and takes its own answer.
     - 723, 697, 665, 643
     - R3, R4, both protocol models
   * - ``bursts``
     - Bursts of 24 short packets to slice 0 behind a long AES-256 segment, 200 short non-resident packets behind a long segment, a slow segment heading the order in slices 0, 5, 3 and 2 with ready short packets of every other slice behind it, and long segments in all slices followed by short packets, among them packets to the free slot 50 of every slice and to flow indices beyond the last slice.
     - 1,340, 1,302, 511, 493
     - R2, C3
   * - ``ready_random``
     - 12 flows, two in every slice, with random versions, key sizes, header sizes and segment lengths, pure ACKs and non-resident packets; the bench drives ``m_axis_tready`` at random.
     - 1,851, 1,827, 372, 368
     - R8, C3
   * - ``reset``
     - Three epochs. The first reset comes in mid-traffic and the first packet after it is a segment of a flow that the reset removed; the second is followed straight away by an install.
     - 715, 697, 384, 374
     - reset
   * - ``jumbo``
     - 9,014-byte frames of two resident flows (one decrypted in slice 3) and of non-resident ones, mixed with short packets, a 16,383-byte packet of each kind, a flow in search that gets its true headers in a jumbo frame and must not take them, packets of 2,048 and 2,049 bytes on either side of the candidate rule, and a 2,500-byte packet that ends before its payload does.
     - 2,509, 2,499, 1,704, 1,696
     - C1
   * - ``corners``
     - The smoke traffic, then corner cases in slice 0: records that saturate the tag count, record numbers that carry into each 16-bit part and wrap, 2,600-byte commands, bursts that fill the egress buffer ahead of a completion, bad headers in offload, a failed confirm and a split header in a segment whose payload starts at byte 1 (see the bench document). It takes the place of a second smoke run.
     - 3,500, 3,138, 1,849, 1,501
     - coverage

Workload runs
~~~~~~~~~~~~~

The workloads are built so that the benches' steady window (see Testbenches,
Figures) holds full 1,448-byte segments of flows in steady state and nothing
else. A slice's AES engine is busy in every cycle under this load, so the rate
follows from the decrypted bytes per AES block that the traffic needs. In the
steady state of 16 KiB TLS 1.2 records this is 16,384 / 1,025 = 15.984, because
every record needs 1,024 counter blocks and E_K(J0). A window that holds the
first or last segments of flows needs more. The final keystream block of a flow
is computed in full but only partly used, and a flow's first segment starts on
a record header with no partial block carried in to make up for that. The
generator therefore lays the workloads out as follows.

* Every flow's first, header-carrying segment goes out in a warm-up before the
  full rounds. A flow whose last full segment ends inside a keystream block
  completes that block with a short segment after them. Both phases lie
  outside the window, and the generator checks this against the window rule of
  both benches.
* The first record of each flow holds a whole number of blocks. Its length is
  set so that a slice sees one record end per 16,413 bytes of its traffic, at
  the same rounds in every slice (rounds 6, 18 and 27 of 34 counted from 0,
  or 6 and 18 of 24).
  Each such record end falls in a different flow, in the middle of a segment,
  and the next record follows in the same segment. In the other flows the
  first record outlasts the run, with lengths staggered up to 16,384 bytes.
* The first segment of a flow is 13 to 26 bytes long, so that its full
  segments start at a ciphertext offset of 0 or 8 modulo 16 (13 or 5 before a
  record end, which moves the offset by 3). A 1,448-byte segment needs 91 or
  90 counter blocks by this offset, and the offset alternates from one flow of
  a slice to the next, so a slice's segments mostly take 91 and 90 blocks in
  turn.

While it writes a workload, the generator counts the AES blocks that each
packet in the window needs: the counter blocks that begin in the segment, and
E_K(J0) in the segment where a record's ciphertext ends. It prints the result
as the workload's ceiling, in bytes per block and in Gb/s, for the engine
window (all slices) and the slice window (slice 0), and stops if the ceiling of
either window, or of any slice in the engine window, is more than 0.1% from
the steady state. The figures that the benches print can be compared with
these lines directly.

.. list-table::
   :header-rows: 1

   * - run
     - window
     - packets
     - bytes per block
     - ceiling (Gb/s per slice)
   * - ``workload_aes128``
     - engine
     - 144
     - 15.9882 (+0.024%)
     - 13.558
   * - ``workload_aes128``
     - slice
     - 24
     - 15.9880 (+0.023%)
     - 13.558
   * - ``workload_aes256``
     - engine
     - 102
     - 15.9865 (+0.013%)
     - 9.683
   * - ``workload_aes256``
     - slice
     - 17
     - 15.9883 (+0.024%)
     - 9.684

The findings R1 to R9 and C1 to C3 are those of the design review. R10 and C4
concern the layout and are covered by the floorplan checks and placed timing.

Mutants that no run can catch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off tool inverts or sticks one bit of the RTL at a time and runs both
benches on each such mutant. The mutants below survive every run, and we
believe no run can catch them: they change no output data or order under any
input that the *Mangaba-TLSRX interface* allows, or change only the cycle in
which a beat leaves, which the benches do not compare. We applied each by hand
to a copy of the RTL (in every slice for the slice modules) and every run of
both benches still passed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutation
     - why the outputs stay the same
   * - keystream queue, ``write_ptr[1]`` stuck at 0 in the clock-gate enable of word 4
     - the queue has six words, so the write pointer never reaches 6, the only value where the compare changes
   * - configuration decoder, bit 0 of ``beat_index + 1`` stuck at 1
     - the index runs 1, 3 instead of 1, 2, 3, and only ``beat_index == 1`` is ever tested
   * - scheduler, ``step == 1`` stuck at 1 in ``config_clear_valid``
     - an evict clears its slot in steps 0 and 1 instead of step 1, and nothing reads the valid bits in between
   * - scheduler, ``step == 1`` stuck at 1 for ``sum_carry``
     - the carry is also cleared in answer steps 0 and 6, where it is not used, and step 2 still adds a cleared carry. The answers of the ``smoke`` sweep, whose sums carry through every 16-bit part, pass with it.
   * - ingress, ``beat_count != 10'h3FF`` stuck at 1
     - a packet has at most 512 beats, so the count never reaches 1,023
   * - context, enable of the state word 0 macro stuck at 1
     - the macro also reads the scheduler's slot in idle cycles. This changes only the word that the tracker loads at the start of a non-resident packet or a command, and the tracker uses none of its fields for those.
   * - tracker, ``phase == PLAN`` stuck at 1 for ``plan_target``
     - the target is read only by an advance step, and it changes while that step waits for room in the operation queue. In every run this happened only while a packet that is no longer walked still streams in, so one copy operation then reaches a later end of the same packet.
   * - datapath, ``!entry_index[0]`` stuck at 1 in ``step_ready``
     - the second entry of a beat, which goes into a slot already taken, also waits while the egress buffer is full, so the beat leaves up to a cycle later
   * - datapath, ``step_skip`` stuck at 1 in ``skipped``
     - a cipher or tag operation that ends in a processed entry finishes one cycle later, through ``op_finished``, with the same data
