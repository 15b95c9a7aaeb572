Output buffer trial
===================

On the sixth full pass the Liberty views missed the block's latest
clock-to-output by more than 5 ps on 54 outputs at SS and 57 at FF, up to
34.4 ps on ``scan_out[12]``. On that pass's final database 117 output port
nets were longer than 20 um: the 16 scan output buffers stood beside the last
flop of their chain, up to 275 um from the west edge, and global placement had
left the port buffers of ``iss_dst_tag`` and ``lsu_op`` up to 117 um from their
pins. ``write_timing_model`` counts the driver of a port net at the load that
the chip puts on the pin, and the port net's own wire is lost. On a short port
net that costs nothing, so the fix is in the layout.

Change
------

* ``flow/port_buffers.tcl`` runs ahead of the placement repair (3_4). It moves
  every output buffer onto its pin, and detailed placement then takes it to the
  nearest free site. It stops the flow if an output is not driven by exactly
  one buffer (a tie cell is left alone).
* ``flow/scan_chains.tcl`` puts each scan output buffer at its pin each time
  the chains are stitched, after global placement and again after the tree, in
  place of the last flop's location.

Runs
----

Both trials started from ``3_3_place_gp.odb`` of the trial ``lk`` (RTL and flow
of 3dd4412, the same content as the seventh full pass up to that stage) and
ran placement repair, the tree and global routing with four threads beside
the seventh pass, in build folders of their own. ``ob`` had the first change
only, ``ob2`` both. The views were written from each ``5_1_grt.odb`` with
placement parasitics (``VIEWS_PARASITICS=estimate``) and checked at SS with
``make views-check-slow``. The timing figures are from the flow's report at the
end of global routing and from ``find_timing_paths`` on the same database.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lk``
     - ``ob``
     - ``ob2``
   * - output buffers moved
     - none
     - 656
     - 656, scan outputs at their pins
   * - port nets over 20 um, longest
     - not read (117 on the sixth pass, 275 um)
     - 16, 293.0 um (``scan_out[12]``)
     - 0, 13.7 um (``lsu_dst_tag[5]``)
   * - views check at SS, clock-to-output max over 5 ps, worst
     - 73 of 656, 62.9 ps
     - 16, 62.2 ps (all ``scan_out``)
     - 0, 2.1 ps
   * - clock-to-output min over 5 ps, worst
     - 648, 49.5 ps
     - 654, 49.5 ps
     - 656, 22.2 ps
   * - input setup and hold
     - exact on 625
     - exact on 625
     - exact on 625
   * - setup at global routing, TNS
     - -17.9 ps, -0.8 ns
     - -23.3 ps, -1.4 ns
     - -29.0 ps, -2.5 ns
   * - hold at FF
     - +9.5 ps
     - +7.1 ps
     - +6.5 ps
   * - load cancel class (endpoints, worst)
     - 124, -17.9 ps
     - 195, -23.3 ps
     - 283, -29.0 ps

With both changes every output's latest clock-to-output agrees with the block
within 2.1 ps. The earliest does not, and cannot: the model holds one arc per
output, the latest arrival, and the kit's pin capacitances are given as ranges,
so the block's own earliest arrival at the same corner comes 17 to 25 ps
sooner before any derate. ``write_timing_model`` has no option for a second
arc, and this part of the check stays a miss (``timing-views`` in
``signoff/pending``).

Setup at global routing was worse in both trials, always in the load cancel
class. The worst paths differ from ``lk`` inside queue 1, far from the moved
buffers: in ``ob2`` the kill net of that queue reaches its selects through a
clone that setup repair placed away from its driver (104.9 ps for one BUFx8
stage), and in ``ob`` through two BUFx6f stages of 63 and 59 ps. The first
stages from the ``lsu_cancel`` pins are within 4 ps of ``lk``. These runs cannot
tell how much of the 5 to 11 ps comes from the new placement of the output
buffers and how much from the repair of the cancel fanout, which has moved by
that much between runs before. The change is kept, because the views need it
and the specification asks for every output to leave the block from beside its
pin. The next routed pass is its real test.

Not run
-------

Detailed routing, extraction and the views check at FF on either trial. The
scan shift simulation was not run on the trial netlists; the stitch itself
changed only the buffer's location.
