Design review
=============

The plan was reviewed before design work, with only the requirements and the
plan as input, by working concrete cases through it. A second pass took four
more cases (C1 to C4) against the plan and the requirements. Each row gives the
failing case, its severity, the fix now in the specification and the run that
covers it. Run names are those of the engine bench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A flow in search whose next header lies 900 bytes into a 1,514-byte
       packet: the search reports it about 60 cycles after the first beat left
       with the descriptor, so no descriptor ever carries a candidate.
     - serious
     - Candidates travel in a tail word with the last beat, and a slice starts a
       packet only once its tail has arrived (or its ingress buffer is full).
     - ``resync`` (true header late in the packet, false candidates ahead)
   * - R2
     - Seventeen 60-byte ACKs behind a 1,448-byte segment overflow the
       16-entry descriptor queue; 60-byte packets every 4 cycles fill the
       128-entry order queue behind one slow segment.
     - serious
     - The steer sends a packet only with beat credit, descriptor credit and a
       free order-queue entry.
     - ``bursts``
   * - R3
     - Segment D1 of flow A in slot 5, then evict and install of flow B in
       slot 5, then D3 of B: D3 sees A's write-back, or A's late write-back
       lands on B.
     - serious
     - A configuration command waits until the pipeline holds no write-back,
       and an install replaces all four context words.
     - ``config``; context pipeline model
   * - R4
     - A1 (slot 5), X (another slot), A2 (slot 5): A2 reads slot 5 from the
       SRAM before A1's write-back lands.
     - serious
     - A scoreboard holds every slot between context read and write-back; a
       read of such a slot waits for the write-back.
     - ``config`` (short packets of other slots between segments of one
       flow); context pipeline model
   * - R5
     - A segment is lost while the flow waits for an answer, or a late or
       repeated answer arrives after a second request: offload resumes at a
       false boundary or with a wrong record number.
     - serious
     - A mismatch in any state returns the flow to search and cancels its
       request; an answer carries the header's TCP sequence and applies only in
       wait when that sequence matches, else it completes as stale.
     - ``resync``; flow protocol model
   * - R6
     - A 16 KiB TLS 1.2 record in 1,448-byte segments with four switch cycles
       each takes 10,295 cycles against 10,292 allowed.
     - serious
     - The next context is read while the current segment is still in the
       tracker, and each AES slot has its own key schedule, so a segment switch
       costs no AES cycle.
     - ``workload_aes128`` (``aes128_gbps``)
   * - R7
     - Segment 2 of a TLS 1.2 record needs the explicit nonce after the header
       has passed; the tag needs E_K(J0), which nothing stored.
     - serious
     - The explicit nonce stays in the state word for the whole record;
       E_K(J0) is computed in the segment where the ciphertext ends.
     - ``splits``
   * - R8
     - A beat taken with ``m_axis_tready`` high must be replaced at that same
       edge; a registered ``tready`` repeats the beat.
     - serious
     - ``m_axis_tready`` drives the output register's load enable and the
       queue pop directly, with both at the east pins (445 ps).
     - ``ready_random``; placed timing of that path
   * - R9
     - The merge learned of a packet's end only at the east end and paid a
       grant round trip per packet: 60-byte frames passed at 47% to 79% of
       line rate.
     - serious
     - Grants to the next packet's slice start while the current packet's
       last beats are still on their way (see C3 for how the end is known).
     - ``small_packets`` (``small_packet_mpps``)
   * - R10
     - A 154 um column pitch puts column 1 to 3 pins off the top's M3 and M5
       tracks, and a north row at y = 180 um puts reserved M6 tracks half a
       pitch off.
     - minor
     - Column pitch a multiple of 0.144 um; slice origins and heights on the
       0.064 um M6 grid.
     - floorplan check in CI; reserved-track report at the top
   * - C1
     - A 9,014-byte frame has 282 beats against 64 beats of ingress buffer:
       the slice waits for a tail that cannot arrive, and the steer blocks for
       good, even for a non-resident flow.
     - serious
     - A slice starts a packet when its tail has arrived or its ingress buffer
       is full; the order entry is queued at the first beat, and the merge ends
       a packet at the beat marked last. A flow in search takes no candidate
       from such a packet.
     - ``jumbo``
   * - C2
     - A pure ACK of 54 header bytes padded to 60: the slice counts 6 padding
       bytes as payload, expects S+6, and the next segment at S mismatches.
     - serious
     - ``s_axis_tuser`` carries the TCP payload length from the IP length; the
       slice tracks only those bytes, and a zero-length payload changes
       nothing.
     - ``splits`` (padded ACKs, 1- to 5-byte payloads)
   * - C3
     - Packet A (column 0, still decrypting) heads the order; with early
       grants, beats of packet B (column 3, ready) reach the east end before
       A's last beat.
     - serious
     - Each slice reports every beat that it has made ready, with its last
       flag; the merge grants only reported beats, a slice answers a grant after
       exactly 4 cycles, and grants are delayed per column so that every beat
       reaches the east end a fixed time after its grant.
     - ``ready_random``, ``bursts``
   * - C4
     - The port budgets count from the clock port, so the m_axis registers
       628 um from the clock entry lose their insertion delay from the 445 ps
       output budget, and the receive inputs need about that much hold delay.
     - serious
     - The port budgets count from the mean register arrival (the sign-off's
       convention), so the insertion delay no longer comes out of them, and the
       port registers must be clocked within 30 ps of that mean (see the
       specification, Clocking). The first latency targets (150 ps at the east
       pins, 200 ps in the slice) cannot be met from a west clock pin and stay
       as recorded figures.
     - the sign-off's clocks check on the routed engine, and the flat clock
       report

Changes to the plan from this review and their own check: the receive sideband
grew from 51 to 67 bits (C2), the slice interface gained ready reports (C3), and
the order entry moved from the last beat to the first (C1). These were worked
through the same cases again: the credit argument of R2 still holds because the
order entry is still taken before the first beat is sent, and R1 holds for every
packet that fits the ingress buffer.

Clock distribution
------------------

The balanced trunk and local trees of the Clocking document changed the
architecture, so they were reviewed the same way, with only the requirements
and the specification as input. The reviewer worked skew at SS and FF against
the 100 ps budget, derates on the uncommon clock path of crossings between the
levels, hold at the slices' egress pins, the port registers against the mean
and the ``m_axis_tready`` enable. These passed on the figures of the design's
global-route run: skew 72.8 ps at SS and 49.4 ps at FF, slice egress hold with
about 14 ps over the repair margin, ingress hold 64.7 ps of allowance against
41.4 ps measured, and every port register within 47 ps of the mean at both
corners. The faults found are below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - ``m_axis_tready`` into the merge's credit registers: the placer put
       them 270 um from the pin, where the path missed setup by 0.5 ps on
       global routes, and clocking them late breaks the 47 ps port limit.
     - serious
     - Fixed in the RTL after release 1.1. Two placements were tried first:
       moving the seven registers alone beside the pin (the pop and grant
       logic that feeds them stayed 270 um west, so the path ran east, west
       and east again and missed by 244 ps at the tree stage), and a
       placement region in global placement, which made the placer diverge
       on its seven cells (GPL-0304). The sixth routing's first attempt kept
       -25.4 ps on this path after the repair at global routing, where its
       second attempt reached +5.7 ps, so its margin depended on the repair.
       The pop now returns its credit through a register beside the output
       queue (``u_output_queue.freed``), and the queue grows from 7 to 8
       entries so that one slice's stream keeps a beat every two cycles
       (Engine document, section Merge timing). ``m_axis_tready`` then
       reaches only the queue's registers and gate at the east pins.
     - the engine bench (cycle counts in the Engine document); an engine
       placement and global routing with this RTL on the slice's fourth
       routing (runs: Registered output credit and split clock leaves): worst setup +19.6 ps before
       and after the repair at global routing, against -26.3 and +5.7 ps on
       the sixth routing, with the queue's own registers as the worst paths
       and no credit register among them
   * - K2
     - The port budgets of the specification left out the derate on the
       insertion delay: at SS both latencies of a port path are derated, which
       leaves about 379 ps of the 445 ps at the outputs and 288 ps less the
       gate's setup for ``m_axis_tready`` into the output register's gate.
     - minor
     - The working budgets are stated with the derate term (0.1 ps per ps of
       mean latency at SS for setup and at FF for hold).
     - the sign-off's slack check, which applies the derate
   * - K3
     - The top's registers run up to 32.5 ps behind the slices' mean on
       global routes against the 20 ps allowed, because the tree stage balances
       with every clock wire at M5's resistance.
     - minor
     - Met after the tap balance, open in release 1.0. Once routed (third
       routing) the late side held, but the input
       registers stood 45.8 ps ahead against 35 ps. Building them 15 ps
       ahead and moving registers off upper-level clock nets brought the top
       within its window in the fourth and fifth routings, but those runs'
       trunks drove the columns' slice pins 8.8 and 16.6 ps apart, against
       5 ps in the split. The repair stage now balances the slice taps by
       threshold swaps of their buffers on the extracted wires. On the fifth
       routing that put the columns within 0.3 ps, and flat timing met every
       window (top 26.2 ps ahead and 17.6 ps behind, slices 23.5 and 32.8 ps,
       at SS). Release 1.0 was built before this change and keeps the third
       routing's 45.8 ps. The slices' views give their insertion for an ideal
       edge (239.6 ps), while the taps' 40 ps edge makes it about 249 ps.
       Release 1.1 and the split-leaf run missed again (53.0 and 51.3 ps
       ahead), as the middle column's branch came out of routing about 20 ps
       late and only the slice taps followed it. The repair stage now
       balances the trunk's columns, then the slice taps, then each register
       tap against the slices' mean at the pins' slew, and the tree stage
       builds to that slew-aware target. On the split-leaf run's routing the
       top then stood 19.9 ps ahead and 17.4 ps behind at SS.
     - flat timing (``make flat-timing``); runs: Fourth and fifth routing of
       the engine, Trunk tap balance on the engine's fifth routing, Trunk
       balance by level, register taps set against the slices
   * - K4
     - Column 2's registers that face its slices hang partly on column 1's
       tap, so their clock path parts from the slices' at the centre, which
       adds about 11 ps of derate in setup at SS and 7 ps in hold at FF.
     - minor
     - Open: assign those registers to their own column's tap by hierarchy.
       The measured slacks pass. On the placement of the split-leaf run, 60%
       of ``gen_column[2]``'s 884 registers lie at x = 240 to 330 um, beside
       column 1's node at 343 um, and ``gen_column[0]``'s spread from 12 to
       390 um, so a tap by hierarchy would give column 2's tree a span of
       about 400 um. It needs the columns' logic placed by column first.
     - the engine's slack check and flat timing

Open points that the reviewer could not show to fail, each waiting on one
measured figure: the header-search gates fire about 130 ps ahead of their
registers, which leaves about 60 ps for their enables; the output register's
gate stands 103 ps ahead of the mean, which matters only if the sign-off's
port check counted clock gates; no clock slew figure is given for the output
gate's leaves; and the slices' timing views carry no derate on the insertion
delay inside their arcs, which flat timing covers.
