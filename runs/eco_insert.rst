Cell insertion on the routed slice
==================================

The repair stage swaps cells between their L and R twins only. Twins share
their layout and leave every wire valid, so a hold miss through a cell that
is already R, or a slew miss that needs a stronger driver, is beyond it. The
insertion round closes those on the routed database. It puts a delay cell in
front of each endpoint that still misses the hold margin and gives each
buffer that drives a pin over its slew limit the next drive strength. Only
the new and resized cells are legalized, and only the nets whose pins changed
are routed again. The round is sourced by the repair stage after its swaps,
with the extracted parasitics loaded.

How a round works
-----------------

Each endpoint under the hold margin at FF gets the smallest of the kit's
``HB1xp67`` to ``HB4xp67`` (R flavour) that covers its miss. The endpoint's
SS setup slack, less the cell's SS delay, must stay above the setup guard.
The cell goes in with ``insert_buffer -load_pins`` at the endpoint's pin, and
a second round takes the endpoints that the first left short. Pin slack is
read only after every path has been expanded, because reading it in between
crashed the timer (signal 6).

Every other placed cell is set ``LOCKED`` around ``detailed_placement`` and
``PLACED`` again after it, so only the new and resized cells move. The wires
of every net on those cells are destroyed. The global router then runs over
the whole block, because its incremental mode needs the session's own routes
(GRT-0703). After that the guides of every other net are cleared, so the
detailed router routes the changed nets only.

The detailed router runs in a session of its own on a written copy, and that
session writes ``eco_inserted.odb``. If the router stops on a pin without an
access point (DRT-1231), the round destroys the wires of the nets it names,
routes globally again and starts a new session, up to three times. The
router's violation report must be empty, and each rerouted net must join all
of its pins. That second check rebuilds each net's wire segments and via
boxes from the database and groups the shapes that touch on one layer. On the
repair stage's result it found all 20,001 nets that it read closed. It also
found the open pin of a cell that we had moved 2 um off its wires. The DRC
count was seen to fail on a report with one short and on a missing report.

Timing after the round is read on parasitics that a separate session
extracts from ``eco_inserted.odb``. The extractor drops the router's patch
shapes from the database that it reads, so that database is never written
again.

Trials on the slice
-------------------

Every trial started from the repair stage's result (``5_3_eco.odb``), with 4
threads and a 30 ps setup guard. The swap stage had left hold at +4.6 ps.
With a 15 ps margin, 4,546 endpoints missed, which is far more than a round is
meant for. The counts at lower margins were:

.. list-table::
   :header-rows: 1

   * - hold margin (ps)
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 15
   * - endpoints under it
     - 1
     - 5
     - 6
     - 13
     - 344
     - 714
     - 4,546

We used 9 ps for the trials, which came to 344 delay cells in the first
round and 2 in the second. The slew pass resized 2 buffers.

First routed trial
~~~~~~~~~~~~~~~~~~

In the first routed trial the detailed router ran in the repair stage's own
session and put each delay cell at the load instance's origin. The router
stopped in its first pass (556 s, half of the die swept)::

    [ERROR DRT-1231] Pin u_tracker.record_number\[47\]$_DFFE_PP_/SE does not have access point

That is a scan enable net (``net1099``, 18 pins), which was not among the 696
changed nets. The round destroyed its wires and ran the router again in the
same session. The second attempt started with the first one's 217 violations
and ended with exactly 217 after 64 passes (1,739 s): 165 shorts, 39
end-of-line keep-outs and a few spacing errors, all beside rerouted nets. A
new session that read the written database and routed the 697 guided nets
once more (910 s) found no violation in any pass and no open net. So the 217
were left over from the stopped attempt, in the router's memory. Routing now
always runs in a session of its own, and every attempt starts from a written
database.

Timing on the extracted wires was as follows:

.. list-table::
   :header-rows: 1

   * - figure
     - before the round
     - after, delay cells at the instance origin
   * - setup at SS (WNS / TNS)
     - +3.5 ps / 0
     - -35.8 ps / -55.4 ps
   * - hold at FF
     - +4.6 ps
     - +7.3 ps
   * - hold endpoints under 9 ps
     - 344
     - 9
   * - delayed endpoints under the setup guard
     - (none)
     - 6

The setup misses were all on SRAM write-data pins::

    u_context.u_state0.u_macro/wd_in[5] (fakeram7_64x256) 1159.19 1195.03  -35.84 (VIOLATED)
       1    8.3  142.5  133.3 1188.7 v eco_hold_23615731/Y (HB1xp67_ASAP7_75t_R)

The instance origin of an SRAM lies up to 36 um from its pin. An ``HB1xp67``
placed there drove 8.3 fF at 142 ps of slew and took 133 ps at SS, where the
guard had allowed 28 ps. The cells now go at the pin. With that change the
largest legalization move fell from 36.2 um to 4.0 um, and the farthest delay
cell sits 4.3 um from its load pin.

Second routed trial
~~~~~~~~~~~~~~~~~~~

The second trial had the delay cells at their pins and routed in sessions of
their own. It stopped on the same pin in its first attempt (652 s). The
second attempt took 1,773 s, 25 minutes of it in the router. The first pass
left 537 violations, and the stubborn tiles pass ended with none, so the
router's report was empty::

    [INFO DRT-0199]   Number of violations = 537.
    [INFO DRT-0199]   Number of violations = 0.

The open check then stopped the round on ``net1099``, the scan enable net
that DRT-1231 had named::

    eco_insert: net1099 is open at u_tracker.record_number\[20\]$_DFFE_PP_/SE, u_tracker.number_part_next\[17\]$_DFF_P_/SE

We have not settled whether that net is open. The router reaches the first
pin with a ``VIA23`` at (133.785, 111.825) um. That via's M2 box ends 9 nm
below the pin's M2 shape, and neither of the pin's M1 shapes lies under it.
The net also has three patch shapes, which the check cannot read from Tcl
(``dbWireDecoder::getRect`` takes output references that the Tcl binding does
not pass). A patch between the via and the pin would close the gap, and the
router would normally report an unconnected pin. The same net, routed in the
first trial, read closed. An LVS run on this database, or a check that reads
the patches (through the Python binding), would settle it.

Timing on the database that the second trial wrote, extracted in a session
of its own, was as follows:

.. list-table::
   :header-rows: 1

   * - figure
     - before the round
     - after, first trial
     - after, second trial
   * - setup at SS (WNS / TNS)
     - +3.5 ps / 0
     - -35.8 ps / -55.4 ps
     - -2.8 ps / -2.8 ps
   * - hold at FF
     - +4.6 ps
     - +7.3 ps
     - +6.3 ps
   * - hold endpoints under 9 ps
     - 344
     - 9
     - 8
   * - delayed endpoints under the 30 ps setup guard
     - (none)
     - 6
     - 3 (worst -2.8 ps)

With the cells at their pins, the setup loss fell from 39 ps to 6 ps. The
guard still let three endpoints through. Their delay was judged with the
table's light load and no wire, and the extracted wires are slower than that.
The same estimate set hold at +9.0 ps before routing, against +6.3 ps
extracted. Four pins remain over the 320 ps slew limit at SS (worst
326.4 ps, on ``_53713_/B2``), and these were not traced to their drivers.

.. list-table::
   :header-rows: 1

   * - figure
     - first routed trial
     - second routed trial
   * - delay cells / resized buffers
     - 346 / 2
     - 346 / 2
   * - largest legalization move
     - 36.2 um
     - 4.0 um
   * - nets routed again
     - 697 (696 changed, 1 named by DRT-1231)
     - 697 (696 changed, 1 named by DRT-1231)
   * - routing attempts
     - 556 s (DRT-1231), then 1,739 s in the same session
     - 652 s (DRT-1231), then 1,773 s in a new session (25 minutes of routing)
   * - routing violations
     - 217 (stale), 0 once routed in a new session
     - 0
   * - open rerouted nets (own check)
     - 0
     - 1 (``net1099``, unsettled)
   * - whole round, from the repair stage's session
     - 2,419 s (stopped on the violations)
     - 2,565 s (stopped on the open check)
   * - peak memory
     - 12.7 GB
     - 12.0 GB

What is left
------------

- Each detailed routing attempt sweeps the whole die in its first pass
  (12 to 13 minutes at 4 threads, 11 to 12 GB), however few nets changed.
  Pin access adds 3.5 minutes.
- The guard uses fixed delays from the kit's tables at a light load, and the
  new nets have no parasitics until the extraction at the end. It let three
  endpoints down to -2.8 ps through in the second trial. A round that breaks
  the guard stops with an error after the database has been written.
- DRT-1231 stopped the first routing attempt on the same pin in both trials,
  and each stop cost 9 to 11 minutes.
- The repair stage must take ``eco_inserted.odb`` as its result, because its
  own session holds the new placement but not the new wires.
- The round has been tried once on the engine, below, and is still not
  part of the flow.

Trial on the engine's fifth routing
-----------------------------------

The engine's fifth routing (runs: Fourth and fifth routing of the engine)
ended its repair stage with two scan shift hold misses of -2.9 ps that no
threshold swap could mend. The round ran on that stage's result with a 3 ps
hold margin and the 30 ps setup guard, on 4 threads and at low priority
beside a sign-off run::

    eco_insert: round 0, 2 hold endpoints under 3 ps, 2 delay cells
    eco_insert: 4 nets to route
    eco_insert: routing attempt 0, 480 s
    eco_insert: u_merge.gen_ring\[1\].count\[4\]$_SDFFE_PN0P_/SE has no access point, net4811 is routed again
    eco_insert: routing attempt 1, 1995 s
    eco_insert: 0 routing violations
    eco_insert: 5 rerouted nets, none open

The routing session then stopped on its own last line, a ``return`` outside
any procedure, which only shows when the file runs as the session's script
rather than sourced, so the round took the attempt as failed. The line is an
``exit`` now. The database that the session had written was extracted and
timed by hand, as the round would have done:

.. list-table::
   :header-rows: 1

   * - figure
     - before the round
     - after
   * - setup at SS (flow's extraction)
     - +20.7 ps
     - +20.7 ps
   * - hold at FF
     - -2.9 ps (2 endpoints)
     - +4.7 ps
   * - routing violations, open rerouted nets
     - 0
     - 0, 0

Again the first attempt stopped on a scan enable pin that the changed nets
do not touch (DRT-1231), and the second attempt's detailed routing swept the
whole die (30 minutes under load). The patched database was not taken
further to fill, GDS or a sign-off run.
