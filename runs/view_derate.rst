Timing views with the level's derate
====================================

``make view-timing`` on release 1.3 showed the engine's SS view reading up to
37.1 ps more setup slack and 51.0 ps more hold slack than the routed engine at
its inputs, and 9.5 and 28.5 ps more at its outputs. The comparison's limit
then was 60 ps in either direction, so it passed.

Cause
-----

``write_timing_model`` times the level without its ``set_timing_derate``, so
the views held nominal arcs. A top's derate reaches the clock-to-output arcs
but never the setup and hold arcs, so the 5% on the clock latency and the data
path behind each input was lost. A second loss came from the timer itself. It
keeps only the first of two arcs between the same pins, so a view cannot hold
a late and an early clock-to-output arc side by side (tried: the early arc was
never used). A third was found on the way. A load set after the parasitics is
timed wrongly until they are read again (``s_axis_tready`` at 30 fF read
910.8 ps and 971.2 ps once the SPEF was read again), so a load sweep must read
them for each load.

Fix
---

``flow/abstract.tcl`` now measures every arc again under the level's own
constraints and derates, for clock slews of 0 to 80 ps at the pin and the
seven loads of the view's tables, and ``scripts/view_arcs.py`` writes them
into the view:

- setup and hold arcs from the level's required time at each input (late data
  path against the early clock for setup, the reverse for hold), as tables
  over the clock slew;
- one clock-to-output arc per output over clock slew and load, which holds the
  late arrival, and an early derate on the view, stated in the library's
  comment (slice 0.845, engine 0.860). Where the late arrival times that
  derate misses the early one, the arc moves off the late arrival within
  +0 and -15 ps. The writer fails where that is impossible at loads up to
  23 fF;
- output pins with no load of their own, since their wires are inside the
  arcs.

The engine's SDCs give the slices' views ``-late 1.0`` and ``-early 0.845``,
and the slice's views check that they do. ``make view-timing`` now holds a
view to at most 5 ps more and 20 ps less slack than the level at every port,
corner and check.

Results
-------

Views written from release 1.3's routed databases, the engine's with the new
slice views, and compared with the sign-off run's parasitics (view minus
level over all port checks, ps):

.. list-table::
   :header-rows: 1

   * - view
     - release 1.3
     - derated views
   * - slice SS
     - +4.9 to +31.6
     - -9.9 to +3.9
   * - slice TT
     - +3.0 to +19.8
     - -9.0 to +3.3
   * - slice FF
     - +0.6 to +13.2
     - -6.6 to +3.0
   * - engine SS
     - -1.3 to +51.0
     - -13.4 to +4.4
   * - engine TT
     - -2.9 to +37.7
     - -14.0 to +2.8
   * - engine FF
     - -4.5 to +29.7
     - -12.3 to +2.1

The release 1.3 column comes from the comparison files of its
``make view-timing`` run. The most pessimistic ports are the engine's scan outputs and the
slices' scan outputs for hold. The most optimistic is the engine's
``s_axis_tuser[32]`` for hold at SS (+4.4 ps), which the arcs leave as they
do not follow the data slew at the input. Six bad inputs make the comparison
fail as they must (``tests/cases/view_timing``, run on these views): no view,
no reference register, the FF view at SS, an early derate of 0.95, a view
without derates in its arcs, and a view with one port's arcs removed.

The sign-off tool's timing checks on release 1.3's engine with the new
slice views (``--only sdc,slack``, then ``sdc`` again) pass: slack 30 of 30,
setup +27.9 ps and hold +6.6 ps as in the release, and sdc 20 of 20 once the
engine's configuration names the slice cells' derate under
``timing.depth_derates`` (without it, ``derate/func: tlsrx_slice -late:
under 5%``).

Not run: the engine built again on the new slice views (its flow then repairs
against these arcs), and the release. The views of the
engine above come from release 1.3's engine, whose tree and repair were made
against the old slice views. Writing the views now takes about 10 minutes a
corner for the slice and 8.5 for the engine, the three corners side by side.
