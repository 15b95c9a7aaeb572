Closure trials on the eleventh pass
===================================

The eleventh full pass missed setup at SS by 5.8 ps on two dispatch clock gate
enables and hold at FF by 3.0 ps on a scan input, and its scan shift
simulation had no model for the SLVT clock gate that the ECO swapped in. The
trials below ran on copies of its databases in a build folder of their own.

Scan shift model
----------------

Every clock gate flavour other than LVT that the netlist holds now takes the
LVT gate's model (db5f20b). On the eleventh pass's final netlist::

    chain 15  length  657  pass
    balance 657 to 657, total 10512 of 10512
    SCAN SHIFT PASS

The reference register of the port budgets
------------------------------------------

The swap session of the ECO read the worst enable at -1.8 ps, sign-off at
-5.8 ps, on the same database and the same extraction. Both sessions count the
dispatch input budget from the register nearest the mean clock arrival, but
the flow's sessions load both corners, and ``at_mean_arrival`` then takes the
register whose largest offset over the two corners is smallest. That register
was clocked at 388.9 ps at SS, sign-off's at 392.8 ps, so every input budget
was 3.9 ps looser in the flow than at sign-off (0.8 ps on the eighth pass).

.. list-table::
   :header-rows: 1

   * - session on the eleventh pass's ECO database
     - worst enable of group 1 slot 0
     - setup WNS, TNS at SS
   * - ECO as run (both corners, reference over both)
     - -1.8 ps
     - -1.7 ps, -2.9 ps
   * - the slow corner alone
     - -5.8 ps
     - -5.8 ps, -11.1 ps
   * - both corners, reference nearest the slow mean (``at_slow_mean_arrival``)
     - -5.8 ps
     - -5.8 ps, -11.1 ps
   * - sign-off
     - -5.8 ps
     - -5.8 ps, -11.1 ps

The functional constraints now take the register nearest the slow corner's
mean in flow sessions (``at_slow_mean_arrival``, 58cc482), so the tree
stage, the repair on the global routes and the ECO time the input and output
budgets at SS as sign-off does. Sign-off's sessions, which set a role, keep
``at_mean_arrival``.

The enable path is wire-bound. Every cell on it was SLVT after the swaps, and
its last net runs 155.5 um from a BUFx6f to six gate enables, 73.1 um of it on
M4, with 58.9 ps of wire delay and a slew of 180 ps at the far gates, which
raises their library setup time to 62.6 ps. Placement estimates read the same
enable at +17.4 ps.

Buffers and the detailed router on the routed database
------------------------------------------------------

A form of the ECO that adds cells was tried on the eleventh pass's swapped
database: a session at SS alone chose the clock gates whose enables missed or
stood within 3 ps (slots 0, 1 and 2 of dispatch group 1, at -5.8, -5.3 and
+2.5 ps, whose 61 registers each launched with 278 ps or more to spare), and a
second session put a BUFx2 in front of each gate's clock pin and in front of
each scan input under 2 ps at FF (three), legalised the six cells with every
other cell locked (9.2 um at most), removed the wires of the nets that they
cut, and ran the incremental global route. The detailed router ran in a
session of its own.

* First attempt, 14 threads: the router stopped 40% into its first pass::

      [ERROR DRT-1231] Pin gen_queue\[3\].queue.g_entry\[2\].dst_tag_q\[2\]$_DFF_P_/SE does not have access point

  That flop stands 87 um from the nearest new cell, on a scan enable net that
  the ECO did not touch.
* Second attempt, the wires of that net removed too: the first pass took
  19 min and ended with 1,437 markers (531 M1 and 869 M2 metal spacing), the
  second took 21 min and ended with 1,402, and the third stopped at once with
  DRT-1231 on two further data pins of untouched nets. Peak 39.5 GB.

The router visits the whole block in every pass, about as long as a pass of
the first routing, and it did not converge, so it was stopped and this form is
not in the flow. The flow keeps the swap ECO on the routed database.

Hold at the scan input
----------------------

The scan input that missed, ``issue.disp_credit[6]`` behind a payload register
of dispatch group 1 slot 3, passed the step that holds scan inputs to the
flow's 10 ps on the global routes and missed by 3.0 ps at sign-off. Its launch
clock comes through a dispatch slot gate, its capture clock from a leaf of the
register tree that clocks five registers, and its data path is two LVT hold
buffers, so the ECO's hold swaps found nothing to swap: they took only a clock
buffer that clocks the endpoint's instance alone.

* The hold swaps now also take a leaf buffer of up to 12 registers. On the
  eleventh pass's routed database (``flow/eco.tcl`` in a build folder of its
  own, four threads) they swapped the leaves of ``issue.disp_credit[6]`` and
  ``predictor.pred_index[0]`` to SLVT, which brought each capture edge about
  3 ps earlier. Worst hold at FF went from -3.0 to -0.5 ps (the same scan
  input), setup stayed at -5.6 ps, and five cells were swapped for hold. The
  swaps alone do not meet this endpoint.
* Holding scan inputs to 20 ps at the pins on the global routes (e105ce3)
  was tried from the tree of the trial below. The step had not ended after
  more than 20 minutes, when the whole global-route stage of the eleventh pass
  took 28, and it was stopped without a figure. The step keeps the flow's
  10 ps.

Tree and global routes with the slow-corner reference
-----------------------------------------------------

The eleventh pass's placement was taken through the tree (e105ce3) and the
global routes (58cc482, scan inputs at 10 ps) again with 14 threads, in the
trial's build folder. The tree stage now times the port budgets at SS from
sign-off's register. Its hold repair added 301 more buffers than on the
eleventh pass; the cause was not analysed.

.. list-table::
   :header-rows: 1

   * - figure
     - eleventh pass
     - slow-corner reference
   * - hold buffers in the tree stage
     - 2,697
     - 2,998
   * - hold buffers on the global routes, and at the pins
     - 813, 2 scan and 367 data
     - 610, 3 scan and 268 data
   * - cells
     - 101,613
     - 101,642
   * - global route overflow, wire
     - 0, 1,098,093 um
     - 0, 1,100,160 um
   * - setup WNS, TNS after repair (flow's session)
     - -2.0 ps, -4.9 ps, 3.9 ps looser than sign-off's footing
     - +0.5 ps, 0, on sign-off's footing at SS
   * - hold WNS at FF (flow's session)
     - +4.7 ps
     - +3.8 ps

The global-route stage took 23 minutes. Detailed routing, the ECO and sign-off
were not run on these global routes, so whether the dispatch enables and the
scan input now meet sign-off is not known.

Sign-off script with the views beside the command
-------------------------------------------------

``scripts/signoff.sh`` (6435cbf) was run on the eleventh pass's final database
in the trial's build folder with eight jobs, while the global-route trial
above ran beside it. The views were written in 7 minutes beside the sign-off
command (22 minutes), and the script took 36 minutes in all, against 58 on the
eleventh pass, with the same results: views check and its test, scan shift,
four-state, DR-10, entries and clock pair pass, the layout report fails on the
trunk alone. The run also showed that the script counted the sign-off step as
passed::

    === signoff: passed
    SIGNOFF OPEN capua_iq (not signed off): 27 passed; open: slack; ...

With the slack row in ``signoff/pending`` the command ends with SIGNOFF OPEN
and exits with 0. The step now passes only on SIGNOFF PASS (05cedc0).

Not run
-------

A full pass with the slow-corner reference and the leaf hold swaps. Sign-off on
any database of these trials.
