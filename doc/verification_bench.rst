Testbenches
===========

The engine and the slice each have a self-checking testbench in ``tb/``:
``tlsrx_engine_tb`` and ``tlsrx_slice_tb``. Both are written from the
*Mangaba-TLSRX interface* document and replay the vector files of the
reference model, which gives the input beats of a run and the output beats
that the design must return. A bench places its design once, as ``dut``, with
default parameters, and sees only its ports. It drives the inputs, compares
every output beat with the model's, checks the port rules as it goes, and
prints a reason followed by ``BENCH FAIL`` at the first error. A run passes when
its last line is ``BENCH PASS``.

The vector files are generated, never committed:

.. code-block:: sh

   python3 model/gen_vectors.py --out build/vectors

A bench is built with Verilator and run from the project root, for example:

.. code-block:: sh

   verilator --binary --timing -j 4 --top-module tlsrx_engine_tb -o bench \
     -Mdir build/bench/engine tb/tlsrx_engine_tb.sv rtl/*.sv tb/models/*.sv \
     icg_model.sv -Irtl
   build/bench/engine/bench +test=smoke +period_ns=0.943

Here ``icg_model.sv`` stands for a simulation model of the kit's clock gate
cell, which the RTL instantiates.

Settings
--------

A run is selected and shaped by plusargs, and the sign-off tool names a run
after them (``+test=splits +gaps=20 +seed=2`` becomes ``test=splits,gaps=20,seed=2``). The engine bench reads
``build/vectors/<run>.in.hex`` and ``.out.hex``, the slice bench
``build/vectors/slice_<run>.in.hex`` and ``.out.hex``.

.. list-table::
   :header-rows: 1

   * - plusarg
     - bench
     - meaning
     - default
   * - ``+test=<run>``
     - both
     - run name, which selects the vector files
     - ``smoke``
   * - ``+period_ns=<p>``
     - both
     - clock period in ns (the sign-off tool appends it to every run)
     - 0.943
   * - ``+seed=<n>``
     - both
     - seed of ``$urandom``
     - 1
   * - ``+ready=<percent>``
     - engine
     - probability that ``m_axis_tready`` is high in a cycle
     - 100
   * - ``+gaps=<percent>``
     - both
     - probability of an idle cycle before an input beat, and in the slice bench before a grant
     - 0
   * - ``+grant_gaps=<percent>``
     - slice
     - probability of an idle cycle before a grant, in place of ``+gaps``
     - the ``+gaps`` value
   * - ``+reset_holdoff=<n>``
     - slice
     - idle cycles after ``rst_n`` rises before the first ingress beat
     - 0
   * - ``+vectors=<dir>``
     - both
     - folder of the vector files
     - ``build/vectors``
   * - ``+max_cycles=<n>``
     - both
     - cycle limit of the run
     - 200,000 plus 40 (engine) or 100 (slice) per input beat, plus the last ``start_cycle``

Engine testbench
----------------

The bench holds ``rst_n`` low for 16 cycles, releases it and counts cycles
from there. It then offers the input beats in file order on ``s_axis``, each
no earlier than its ``start_cycle``, and keeps ``tvalid`` and the beat steady
until ``tready`` takes it. With ``+gaps`` it leaves random idle cycles between
beats, also inside packets. A beat marked ``reset_before`` is preceded by a
16-cycle reset and offered in the first cycle after ``rst_n`` rises. Bytes
outside ``tkeep``, the sideband of every beat but the first and all lines of an
idle bus carry random values, because the design must not read them.

The bench drives ``m_axis_tready`` at the falling edge of the clock, at random
with the ``+ready`` percentage and independently of ``m_axis_tvalid``. During a
reset it holds ``m_axis_tready`` low, so nothing is taken while a reset is
low.

.. list-table:: Engine checks
   :header-rows: 1

   * - check
     - rule
   * - reset
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low from the 9th cycle of a reset to its end and in the 16 cycles after ``rst_n`` rises
   * - output beats
     - ``tkeep`` and ``tlast`` equal, ``tdata`` equal on the kept bytes, ``tuser`` equal on the last beat
   * - handshake
     - a beat offered while ``m_axis_tready`` is low stays, unchanged, until it is taken
   * - tready independence
     - ``m_axis_tvalid`` does not change in the half cycle in which only ``m_axis_tready`` changes
   * - unknowns
     - no X on ``m_axis_tvalid`` or ``s_axis_tready`` once the first reset is over
   * - completeness
     - no beat beyond the expected ones, during the run or in 200 cycles after the last one; every expected beat of the last epoch arrives
   * - line rate (``small_packets``)
     - ``s_axis_tready`` is never low when a beat is offered after the 16 cycles that follow the reset

The first 8 cycles of a reset are not judged. The reset goes through a
synchronizer and a registered tree, so the outputs can only follow it a few
cycles later, and in a gate-level run the state before that is random.

Resets split a run into epochs, and every expected beat carries the epoch of
its input packet. What leaves the engine before a reset must be, packet by
packet, a prefix of the expected packets of that epoch. A packet cut by the
reset is dropped, and the scoreboard moves on to the first packet of the next
epoch. After the last reset every expected packet must arrive.

A mismatch is reported with the run, the packet number (counted over the
expected file from zero), the beat within the packet, the field, and the
expected and received values. A status word is also printed field by field.

Slice testbench
---------------

The slice bench takes the engine's side of the slice ports and follows the
rules of the interface exactly. It keeps 64 beat credits and 16 descriptor
credits, sends a beat only with a beat credit and a first beat only with a
descriptor credit as well, and sends at most one beat every two cycles. The
descriptor rides on the first beat and the tail word on the last, and both
carry random values on the other beats. Every ``egr_ready`` pulse is queued
with its ``egr_ready_last``. The bench grants only reported beats, at most one
every two cycles, with random pauses under ``+grant_gaps`` (or ``+gaps``).

.. list-table:: Slice checks
   :header-rows: 1

   * - check
     - rule
   * - egress timing
     - ``egr_valid`` is high exactly in the cycle from edge n+4 to n+5 for a grant captured at edge n, and low otherwise
   * - egress beats
     - ``egr_keep`` and ``egr_last`` equal, ``egr_data`` equal on the kept bytes, ``egr_status`` equal on the last beat
   * - reports
     - ``egr_last`` of a beat equals the ``egr_ready_last`` of its report
   * - credits
     - never more than 64 beat or 16 descriptor credits returned, and all of them back at the end of the run
   * - completeness
     - no beat or report beyond the expected ones; every expected beat of the last epoch arrives

A beat marked ``reset_before`` is preceded by a 16-cycle reset and sent in the
first cycle after ``rst_n`` rises, unless ``+reset_holdoff`` asks for idle
cycles first. During a reset the bench ignores the slice's outputs and then
restarts with full credits and no reports.

Corner cases
------------

The ``corners`` vector set holds the smoke traffic and then a set of corner
cases on slice 0, in slots that the smoke traffic leaves free (40 and 49 to
58). There is no reset between the two parts, so every packet of the run is
checked. The engine runs it as ``+test=corners +ready=10 +gaps=40 +seed=8`` and
the slice bench as ``+test=corners +gaps=60 +grant_gaps=90 +seed=7``. These two
runs take the place of the second smoke run in each list, whose traffic they
contain. The slow output is needed for the bursts below. With ``+ready=30``
the engine run never met a full egress buffer.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - part
     - traffic
     - covers
   * - tag count
     - One segment with 18 TLS 1.3 records of one byte and a longer one, and one with 20 TLS 1.2 records without ciphertext and a longer one
     - ``tags_checked`` saturating at 15, and TLS 1.2 headers at every byte of an entry, so that the header check also finds the end of an empty ciphertext
   * - record numbers
     - Four flows of four records whose first record numbers are 0xFFFE, 0xFFFF_FFFE, 0xFFFF_FFFF_FFFE and 2^64 - 2, in 200-byte segments
     - the record number carrying into each of its 16-bit parts, and wrapping
   * - long commands
     - An install, a stale answer, a rejected command and an evict, each 2,600 bytes long
     - commands that the slice starts before their last beat has arrived, and drops as they stream in
   * - bursts
     - Six rounds of three 1,500-byte packets to the free slot 40, each followed by an evict of that slot
     - a completion that finds the egress buffer full
   * - bad headers
     - A header shorter than the TLS 1.2 minimum inside a segment in offload. A header with version 0x0302 whose first two bytes end the previous segment, followed by a candidate whose record ends on a header that fails too
     - a header check failing in offload, the search restarting at the payload start when the header began in an earlier segment, and a failed confirm, all in slice 0

The last corner case is a split header in a segment with a payload offset of
1, where the first four bytes of a header that fails the check came in the
previous segment (slot 58). The search must restart at the start of the
payload and take the candidate 8 bytes in, which then confirms, so the status
word must read state request (3) with ``resync_request`` set and the
candidate's sequence. This case found a fault in the tracker, which worked out
the header's start as its position minus the record offset in 15 bits. That
difference wraps below zero here, so the search restarted far beyond the
packet and the flow stayed in search. Every payload offset below the number of
header bytes carried over failed in this way, while the usual offsets of 54 and
66 bytes passed. The tracker now keeps the borrow of that subtraction and
restarts the search at the payload start when it is set. The case is also
generated on its own as the ``header_wrap`` vector set (slot 9), which both
benches can run by name.

Coverage
--------

The sign-off coverage check counts the lines and branches of the RTL over all
runs of a bench. Adding the corner cases gave the figures below.

.. list-table::
   :header-rows: 1

   * - bench
     - lines before
     - lines after
     - branches before
     - branches after
   * - slice
     - 1,146 of 1,168 (98.1%)
     - 1,158 of 1,168 (99.1%)
     - 546 of 561 (97.3%)
     - 556 of 561 (99.1%)
   * - engine
     - 1,661 of 1,673 (99.3%)
     - 1,663 of 1,673 (99.4%)
     - 751 of 763 (98.4%)
     - 758 of 763 (99.3%)

Five branches stay uncovered at both levels. The default arms of the phase
cases in ``tlsrx_scheduler`` and ``tlsrx_tracker`` serve encodings that no
transition loads. In ``tlsrx_datapath`` the ``step_empty`` arm of the
completed block cannot be taken, because ``complete_from_entry`` is all ones
whenever ``step_empty`` is set (both are registered from the same
``block_empty``). The other two datapath branches wait for operations that the
tracker does not emit: a copy or drop that ends inside an entry (its copy and
drop operations end on whole ingress beats), and a positional operation that is
already finished when it is taken (it emits no empty operation). No exclusion
is used, because an exclusion matches by line text, and the text of each of
these lines also matches branches that are reached.

Figures
-------

The workload runs measure decrypted bytes over a steady window. The window
opens at the output packet with which the decrypted bytes received reach 20% of
the run's total. It closes at the first packet at or beyond 90% that completes
a whole number of rounds of six packets (one per slice, in the order in which
the workloads send them) since the opening. The figure counts the bytes of the
packets whose last beat falls inside the window:

   rate (Gb/s) = bytes x 8 x 1.06 / cycles

A window shorter than 20,000 cycles fails the run.

The two shares follow from the layout of the workloads (see Verification,
Workload runs). Their warm-up decrypts at most 13 bytes per flow and their
drain at most 8, under 0.3% of a run's total together. Both marks thus fall in
the full rounds, and the generator checks for either bench that the window
opens after the last warm-up packet and closes before the first drain packet.
In the engine bench, every round of full segments after the first took 892 to
908 cycles at AES-128 (90.5 blocks, 905 cycles) and 1,252 to 1,272 at AES-256
(1,267), up to the last round. The window opens once 6 of the 34 rounds
(AES-128) or 4 of the 24 (AES-256) have left, at least three rounds after the
rate has settled, and closes with three or two full rounds still to come.

We use whole rounds because the output keeps arrival order, so the slices'
packets leave in bursts (gaps of up to about 800 cycles in the workloads). A
window cut in mid-round counts some slices' bursts and not others'. On the
six-slice AES-256 workload, windows with edges at 10% to 30% and 80% to 95%
gave 9.38 to 9.99 Gb/s per slice, whereas every whole-round window gave 9.68 to
9.69, in line with a least-squares fit over the packets from 20% to 90% (9.67).
The slice bench measures one slice, whose packets leave one at a time, and uses
the 20% and 90% packets directly. The small-packet run counts packets in the
same way as the engine workloads.

The generator prints the ceiling of each workload window, the rate at which
the traffic in it keeps the AES engines busy in every cycle. With the six-slice
engine the benches gave the figures below.

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - window (cycles)
     - figure (Gb/s)
     - per slice
     - ceiling per slice
   * - ``workload_aes128``
     - engine
     - 21,700
     - 81.336
     - 13.556
     - 13.558
   * - ``workload_aes256``
     - engine
     - 21,512
     - 58.084
     - 9.681
     - 9.683
   * - ``workload_aes128``
     - slice
     - 21,700
     - 13.558
     - 13.558
     - 13.558
   * - ``workload_aes256``
     - slice
     - 21,512
     - 9.681
     - 9.681
     - 9.684

The round length and the ``slices`` figure come from a constant of the engine
bench, 6, which must equal the engine's default ``NUM_SLICES`` because the
bench sees only the ports.

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - figure
   * - ``workload_aes128``
     - engine
     - ``aes128_gbps``, ``slices`` (6)
   * - ``workload_aes256``
     - engine
     - ``aes256_gbps``, ``slices`` (6)
   * - ``small_packets``
     - engine
     - ``small_packet_mpps``: packets x 1060 / cycles, window as above with packets in place of bytes
   * - ``workload_aes128``
     - slice
     - ``slice_aes128_gbps``
   * - ``workload_aes256``
     - slice
     - ``slice_aes256_gbps``

Watchdog
--------

A run fails when no output beat arrives for 20,000 cycles while a packet is
outstanding, an input beat waits or input is complete, and when it exceeds its
cycle limit. The message names the packet that was awaited and the state of
the input side (credits and grants in the slice bench).
