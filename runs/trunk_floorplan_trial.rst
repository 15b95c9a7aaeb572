Clock trunk and predictor floorplan trial
=========================================

The layout rule puts the clock trunk, from the root to the last buffer level,
on M6 and M7. In the first full pass and in the write stage trial the global
router overflowed when the trunk was held to those layers, always over the
predictor pair at the north centre. This trial asked whether the floorplan can
give the trunk room there. It started from the synthesis of the write stage
trial (RTL of 0c22d18) in a build folder of its own, four threads, with three
changes to the flow of commit 134eef9:

* the centre predictor pair split to the outer ends of the bands of slots 2 and
  3 (copy 2 at x 74.7 um, copy 3 at x 132.2 um), so the north centre is open;
* clock nets without a register clock pin (the trunk) routed on M6 and M7;
* each register file given a leaf buffer of its own after the tree (kept, commit
  d99439b).

It was stopped after global routing.

Where the congestion comes from
-------------------------------

In the write stage trial (pair at the centre, clock nets on M4 to M7) global
routing needed 17 extra passes before the overflow was gone, and the overflow
of every pass sat over predictor copies 2 and 3 (x 90 to 122 um, y 99 to 133
um), on horizontal edges::

    congestion-5.rpt   519 overflowing edges, 503 horizontal, all at x 90 to 130
    congestion-15.rpt    3 overflowing edges

The register files block M1 to M4, so over them only M6 runs east-west. The
nets named at those edges are mostly two-pin nets between cells on both sides
of the pair, and nets of the predictor write port: the training write
(64 data, 64 mask and 7 address bits) goes to all six copies, so about 135
nets run the length of the predictor band.

With the pair split, the overflow moved to copy 3 (x 130 to 140 um), again on
horizontal edges, and again with predictor write masks among the nets, but the
router cleared it::

    congestion-5.rpt   1,307 overflowing edges, 1,119 horizontal
    congestion-10.rpt    869
    congestion-20.rpt      2
    Total          3811114       1559471           40.92%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:08:32

So the trunk on M6 and M7 routes with zero overflow once the centre is open.

What the trunk cost
-------------------

On the global-route parasitics, with the sign-off constraints, timing was far
worse than with the pair at the centre and clock nets on M4 to M7:

.. list-table::
   :header-rows: 1

   * - figure (global-route parasitics)
     - write stage trial 2
     - this trial
   * - setup WNS and TNS at SS
     - -452.3 ps, -215.1 ns
     - -1,019.6 ps, -530.6 ns
   * - hold WNS and TNS at FF
     - -94.3 ps, -32.6 ns
     - -478.2 ps, -164.6 ns
   * - overflow, usage, wire length
     - 0, 41.96%, 1,120,947 um
     - 0, 40.92%, 1,108,949 um

The worst setup path starts at a scoreboard register whose leaf buffer stage
takes 523.8 ps, because the trunk net above it carries 97.0 fF::

    11   97.0   19.7   34.7  414.3 ^ clkbuf_5_26__f_clk_regs/Y (BUFx24_ASAP7_75t_L)
    10   16.1   67.9  523.8  938.1 ^ clkbuf_leaf_73_clk_regs/Y (BUFx24_ASAP7_75t_L)

That is over 500 um of wire on a net that the tree builder planned for a
fraction of it. Held to M6 and M7 through the congested north band, the trunk
nets there were routed around the congestion, and the worst hold misses are
the predictor read addresses whose register files sit behind such nets. The
trunk rule therefore needs less horizontal demand in the predictor band, not
only room at the centre.

Decision
--------

* The split pair and the trunk on M6 and M7 are not taken into the flow. Clock
  nets stay on M4 to M7, and the trunk rule stays open in ``signoff/pending``.
* The next step is to take the predictor write port off the band: a copy of the
  training write register for each pair, placed below its pair, so that the
  write bus runs east-west under the register files and only short nets climb
  to their pins. That is an RTL change and gets the review, model and bench
  work of any other.
* The register file leaf buffers are kept (commit d99439b).
