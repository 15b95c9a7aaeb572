Useful skew at global routing
=============================

After trial ``k`` the worst setup paths at global routing fell into three
classes: D1 steering into the queue write stage (``stage_wake`` and
``stage_entry``, -70.8 ps and -51.6 ps), the load cancel into the entry ready
bits (``view``, -61.9 ps) and the select loop (``grant_q``, -40.0 ps). Setup
repair stopped at -69.1 ps on ``stage_wake`` for more than 300 iterations, so
gate sizing had nothing left on those paths.

We read the clock arrival and the worst capture and launch slack of every
register group on the global routes of trial ``k``
(``exp6/k_5_1_grt.odb``, slow corner, late arrivals):

.. list-table::
   :header-rows: 1

   * - register group
     - clock arrival min, mean, max (ps)
     - worst slack as capture point (ps)
     - worst slack as launch point (ps)
   * - ``gen_queue[].queue.stage_wake``
     - 386.3, 395.4, 403.4
     - -70.8
     - +255.7
   * - ``gen_queue[].queue.stage_entry``
     - 390.0, 404.7, 430.9
     - -51.6
     - +56.6
   * - ``gen_queue[].queue.view``
     - 389.4, 402.4, 430.0
     - -61.9
     - +567.1
   * - ``gen_queue[].queue.ready``
     - 389.8, 404.7, 427.1
     - -40.2
     - +718.0
   * - ``gen_queue[].queue.grant_q``
     - 390.3, 401.0, 425.8
     - -40.0
     - -56.4
   * - ``dispatch.gen_group[].gen_slot[].control``
     - 389.8, 419.6, 465.5
     - +254.1
     - -57.2
   * - ``dispatch.slot_ptr``
     - 394.4, 398.4, 400.3
     - +24.0
     - -70.8

Most failing endpoints have hundreds of picoseconds to spare on the paths that
they launch, and the mean arrival of all ``clk`` registers is 404.0 ps, so a
later clock on those registers moves the slack to where it is free. The port
budgets count from the mean arrival, and the sign-off clock check keeps port
registers within 5% of the period (58.8 ps) of it, so every delay is capped at
the mean plus 48.8 ps. The same cap keeps the tree within the skew and
insertion bars of the layout check.

The new step (``flow/useful_skew.tcl``, called in ``route_post.tcl`` ahead of
setup repair) takes every ``clk`` register whose data input misses setup and
gives it one to three BUFx4f stages between its leaf net and its clock pin,
about 25 ps each, as far as its launch slack less 10 ps and the cap allow.
Registers of one leaf and one delay share a chain, placed at the centre of
their clock pins. Hold repair and the scan input step follow as before.

Runs
----

* On the repaired global routes of trial ``k``, without any repair afterwards
  (``s7/skew_test.tcl``): 415 registers on 109 chains, 125 buffers, setup
  -70.8 to -40.3 ps, TNS -13.7 to -4.8 ns, hold -1.2 to -7.0 ps. Every new
  net had its global route after the incremental route.
* Global routing from the tree database of trial ``si`` (third pass
  placement, tree of trial ``k``) with the step in the hook, four threads
  (``trial_us_build``):

.. list-table::
   :header-rows: 1

   * - figure
     - trial ``si``
     - trial ``us``
   * - registers delayed, chains, buffers
     - none
     - 683, 167, 232
   * - setup before repair on the global routes
     - -190.3 ps
     - -161.2 ps
   * - setup after repair, endpoints over
     - -69.8 ps, 607
     - -36.7 ps, 423
   * - cells resized by setup repair (threshold voltage swaps)
     - 2,458 (2,331)
     - 1,633 (1,519)
   * - hold buffers, scan input buffers
     - 1,028 and 2
     - 1,312 and 4
   * - final setup, TNS, hold
     - -70.8 ps, -16.6 ns, +1.2 ps
     - -33.1 ps, -3.8 ns, +0.3 ps
   * - overflow
     - 0
     - 0
   * - ``clk`` at SS: mean, earliest, latest, skew (``timing_snapshot.tcl``)
     - 404.0, 355.5, 465.5, 110.0 ps
     - 406.1, 355.5, 465.5, 110.0 ps

The delayed registers stay inside the spread of the tree, so its skew and
latest arrival do not change. The worst path after repair is the load cancel into ``gen_queue[4].queue.view``
at the cap. Setup on the global routes is now within 5% of the period, so the
step went into the main line and into the next full pass. Not yet checked on
detailed routes or extracted parasitics: the clock pin slew of the new leaves
at TT, the port register skew as the sign-off command measures it, and the
trunk share. The hold figure of the snapshot session (-2.1 ps) differs from
the flow's +0.3 ps, because that session does not load the global-route layer
settings.
