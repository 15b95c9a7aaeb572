========================
Capua-IQ design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show. The table keeps each failing case, its severity,
the fix now in the Capua-IQ specification, and the run that covers it. S is the
select cycle of an operation and L the port latency. Bench runs are named by
their ``+test`` value.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - C compares A and also reads B. B is picked in C's S, so B's tag is on a
       bus in S+1 but marked only from S+3. C fails its check, swaps to B, and
       B is never broadcast again, so C hangs with its credit. A load as B is
       marked only from S+7 and hangs C the same way.
     - serious
     - one readiness rule everywhere (scoreboard, or bus now or in three
       cycles of history and not killed), applied to the new compared source
       at a swap, and the other source counts as present when its tag was on a
       bus in or before the copy's S
     - pipeline model, ``wakeup_cases``
   * - DR-2
     - Y wakes on load L at S_L+4, loses the pick twice and is picked at
       S_L+6. The cancel arrives late in that cycle, after the select, so the
       kill clears only the entry while its copy goes ahead, and Y leaves with
       the missed data.
     - serious
     - each copy carries the wake bus and age of its compared source, and of a
       bus-found other source, and is dropped in its check if that bus killed
       at age two in S, S+1 or S+2
     - pipeline model, ``wakeup_cases``
   * - DR-3
     - X is written at S_L+6 and finds L at age two in the history, so it is
       written ready. The cancel of that cycle reaches only entries already
       written, and X leaves with the missed data.
     - serious
     - the kill bits of the current cycle, ``lsu_cancel`` included, apply to
       readiness at write and at swap
     - pipeline model, ``wakeup_cases``
   * - DR-4
     - Slot 0 writes T5 and slot 1 reads it in one group. The scoreboard clear
       is not yet visible, slot 1 goes to a ready entry, fails its check and
       never wakes, having no comparator.
     - serious
     - a source written by an older slot in the same cycle is waiting, ready
       entries take only operations with both sources marked, and a failed
       check there is an assertion
     - ``dispatch_cases``
   * - DR-5
     - ``rst_n`` is captured at an edge shared with ``aclk``. The AXI ready
       flops see it one ``aclk`` edge late, a write is accepted while the
       counters are in reset, answered OKAY and lost.
     - serious
     - four-stage ``rst_n`` pipeline, and AXI ready flops cleared from the
       ``aresetn`` pin, its flop, the first and the last ``rst_n`` stage
     - ``axi_reset``, ``reset_cases``
   * - DR-6
     - Each operation is confirmed once and at most six enter per cycle, so a
       sustained run cannot show eight confirmed issues per cycle.
     - serious
     - the workload run measures the dispatch rate, gap and latency sustained,
       and the issue rate in a burst released by one writeback tag
     - ``workload`` (four figures)
   * - DR-7
     - The plan padded cells with six or more signal pins. The rule counts LEF
       pins with the supplies, so SDFHx1, ICGx1, NAND3 and AOI21 would stand
       unpadded, about 12,000 violations.
     - serious
     - pad every master with six or more LEF pins, supplies included, and size
       the outline for it
     - layout rule report on the placed and the routed design
   * - DR-8
     - Rename cannot know a cycle ahead that a group will wait, so a held
       group would read the counters of the next group.
     - minor
     - the index leads by one group and the read address is held while a
       group waits
     - ``dispatch_cases``
   * - DR-9
     - At 12 entries there are three ready entries, each busy about four
       cycles, so a queue takes only 0.75 ready operations per cycle.
     - minor
     - a ready operation takes a free wakeup entry when no ready entry is free
     - ``dispatch_cases``
   * - DR-10
     - A 48-bit counter read as two words is off by 2^32 when a carry falls
       between the reads.
     - minor
     - a low-word read latches the upper bits
     - ``axi_reset`` checks the latch in simulation with the upper bits at 0,
       and the proof ``formal/csr_counter_read.sby`` (``make formal``) shows
       for any counter value and any AXI4-Lite input that a high-word read
       returns the upper bits as they stood at the low-word read, a carry into
       bit 32 included
   * - DR-11
     - The plan has every input captured at its pin, but ``lsu_cancel`` must
       act in its arrival cycle.
     - minor
     - the exception is stated, with its own buffer tree from the east edge
     - timing run at SS, cancel paths
   * - DR-12
     - The macros have a typical view only. The kit's flops slow by about 40%
       from TT to SS, so a 10% derate leaves macro paths about 60 ps
       optimistic.
     - minor
     - macro arcs derated by the kit's flop ratio between the typical library
       and each corner, and figures resting on them marked as estimates
     - timing runs at SS and FF with that derate
   * - DR-13
     - The 20 scoreboard reads and the bus-history compares were missing, so
       the estimate is nearer 57,000 cells than 50,000.
     - minor
     - estimate updated, ``ENTRIES`` and the outline taken from the first
       synthesis
     - cell count of the first synthesis

Not accepted
------------

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - finding
     - reason
   * - The 376 ps left by a 765 ps output budget must also hold the insertion
       delay of the clock tree.
     - Port budgets are counted from the mean clock arrival at the port
       registers, so the insertion delay lies outside them. What matters is
       that the port registers stay near that mean, which the skew check at
       the port registers holds to 5% of the period. No change. Covered by the
       sign-off timing run (port budgets and skew at the port registers).

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - There is no flush input. A wrong-path producer still waits on a missed
       load when rename gives its tag to a new producer. The old producer's
       late broadcast or scoreboard set then wakes the new producer's
       consumers with the wrong value.
     - serious
     - tag reuse rule in the rename contract: a tag is given again only after
       its producer has left and its cancel window or writeback has passed,
       plus 8 cycles, so wrong-path operations drain with their tags
     - ``tag_reuse``, with the rule kept by the rename agent of every run
   * - R2-2
     - An entry swaps at a wrong guess in the cycle in which the bus of its old
       compared source raises a kill. Applying that kill to the ready bit after
       the swap clears the readiness of the new compared source, whose
       broadcast is over, and the entry never wakes.
     - serious
     - after a swap the ready bit comes only from the new compared source, and
       the kill of the old one only drops the copy
     - pipeline model, ``wakeup_cases``
   * - R2-3
     - ``lsu_cancel`` refers to a store, so no load wakeup was sent, and the
       bus carried a writeback tag instead. Killing whatever sits at age two
       kills the writeback broadcast, and its consumers lose a wakeup that is
       never repeated.
     - serious
     - a cancel kills only when age two holds the load's own wakeup, and a
       writeback broadcast is never killed
     - ``writeback_cases``
   * - R2-4
     - Writeback tags arrive in consecutive cycles while four load wakeups are
       already in flight on the same bus. A smaller buffer, or a picker that
       keeps starting load wakeups, overflows and loses a tag.
     - serious
     - five places per pipe including the capture register, and the load
       picker skips every cycle that starts with a tag waiting, with
       ``wb_valid`` allowed high in every cycle
     - ``writeback_cases``, ``random_b``

Write stage review
==================

The write stage (D2) was added after the first full pass, where the dispatch
write missed the clock by about 300 ps. The change was reviewed in the same way,
with the requirements and the changed specification only. No fault was found in
the readiness and kill rules. The findings were in the documents, and each is
fixed there.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W-1
     - The interface still gave the fifth edge after the transfer for an
       operation with ready sources. A testbench written from it expects every
       operation one cycle early.
     - serious
     - the interface gives the sixth edge, and a group is steered from the
       next cycle on and written one cycle after it is steered
     - ``workload`` (``dispatch_to_issue_cycles`` is 6)
   * - W-2
     - The expected workload figures still named 5 for the latency, which
       hides that the figure now sits at its limit of 6.
     - minor
     - expected values 6, 8, 1 and 6, with the latency at its limit
     - ``workload``
   * - W-3
     - "Written" meant both D1 and D2. Read as the D2 write, the head group
       would leave the buffer one cycle late, one group every two cycles, which
       is three operations per cycle.
     - minor
     - "steered" for D1 in the dispatch and interface documents, and the
       payload row rule restated for the write stage
     - ``workload`` (``dispatch_per_cycle`` is 6)
   * - W-4
     - The write stages add about 850 flops, so the flop count, chain lengths
       and utilisation of the specification are stale.
     - minor
     - figures restated from the synthesis of the changed RTL
     - flow run of the changed RTL
   * - W-5
     - ``lsu_cancel`` in an operation's D2 must clear the ready bit of the
       write stage, which the cancel budget did not list.
     - minor
     - the eight write stage ready bits are in the cancel budget
     - pipeline model (``FIX_DR3_STAGE``), ``wakeup_cases``, timing of the
       cancel paths

Dispatch split review
=====================

With the write stage in place, D1 still missed the clock by up to 452 ps on
global-route parasitics, on paths from the dispatch buffer through the
same-group tag compare, the steering chain and the scoreboard clear decode. The
slot comparisons moved to D0 and the scoreboard clear moved behind a clear
register. The change was reviewed in the same way, with the requirements and
the changed specification only. No fault was found in the timing of the clear
for a reader in the same group, in the next group, in a held group or in a check
stage. One gap in the text could hide a deadlock, and each finding is fixed in
the specification.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - The text did not say when a place of the clear register becomes
       invalid. A tag left in it clears the scoreboard again in every cycle,
       so the producer's own mark at S+4 is lost to the clear, and a later
       reader compares a tag that no bus will carry again and waits forever.
     - serious
     - the register is written at every edge, a place is valid only in the
       cycle after its slot was steered, and a tag stays exactly one cycle
     - ``group_cases`` (consecutive and held groups), pipeline model
       (``FIX_CLEAR_BYPASS``)
   * - S-2
     - The slot fields no longer reach a flop at the pin, because they pass
       through the slot comparisons first. The exceptions of the timing
       section and of the interface did not list them, and the slot 0 to
       slot 5 compare spans about 175 um of the north edge.
     - minor
     - the exception is stated in both documents, and the dispatch input
       derivation adds the compare path, with its figure known from placement
     - timing of the ``disp_*`` input paths at SS
   * - S-3
     - The flop count and chain lengths of the scan section leave out the
       comparison bits, the one-hot queues and the clear register.
     - minor
     - figures restated from the synthesis of the changed RTL
     - flow run of the changed RTL
   * - S-4
     - The readiness text still said a same-cycle clear is visible in the
       next cycle, and stated the same-group rule in two different ways.
     - minor
     - the clear is in the scoreboard from D2 + 1, and the rule is stated
       once, on older slots still pending
     - ``group_cases``
   * - S-5
     - "The dispatch read ports see the register's tags as clear in D2" named
       the producer's cycle where the reader is in its own D1.
     - minor
     - restated as the cycle after the producer's D1
     - ``group_cases``
   * - S-6
     - At a reset edge the reset's mark of every tag and a clear from the
       register meet, and the text did not say which wins.
     - minor
     - the reset wins
     - ``group_cases`` (reset after steering)
   * - S-7
     - Outside the change, the cancel budget said ``lsu_cancel`` suppresses
       two scoreboard sets, which contradicts the scoreboard section, where
       every set comes from registered history bits.
     - minor
     - the sentence is removed from the cancel budget
     - none needed

Closure review
==============

The items below come from the timing and layout reports of the second full
pass and from the global-route trials since. C-1 to C-4, C-17 and C-18
changed the RTL under the freeze, each with its report as the reason, and
passed the bench, mutants and coverage again. The other cases changed the flow
and the hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - Each dispatch group register, about 620 flops, sat behind one clock
       gate, and placement spread its flops over x 30 to 201 um of the 211 um
       core. The gated clock reached most of the die and arrived late on the
       global routes. Setup from the group registers into the queues missed
       by 363 ps at global routing, and hold into the group registers by
       101 ps at FF. The gates of the entry fields, swaps and counters clock
       flops within about 40 um of each other and need no change.
     - serious
     - two gates per slot with the load enable of the group register, one for
       the control fields and comparisons and one for the payload, 12 per
       group and each at most 61 flops
     - synthesized netlist (24 gates under dispatch, each with its own
       flops), every bench run, mutants, setup and hold of the group
       registers in the next full pass
   * - C-2
     - Counters 2 and 12 were summed from the steering result of D1 in the
       same cycle. The path from the steering through the count into the
       event register missed by 321 ps at global routing.
     - serious
     - the 6 steering bits and the 8 ready entry write bits are registered
       and counted in D1 + 1, 14 flops more, with the counting cycle stated
       in the interface
     - ``random_a``, ``random_b``, ``axi_reset`` and ``reset_cases``, which
       read counters 2 and 12, with the reference model counting them in
       D1 + 1. A case in ``axi_reset`` reads both counters at t + 3 (old
       count) and t + 4 (new count) after a transfer at edge t, and moves
       ``COUNT_EN`` at the end of D1 in both directions. Mutants, the event
       register paths in the next full pass
   * - C-3
     - The RTL assertions were enabled by the reset stage alone. A simulation
       from a random state starts with random reset stages, so the checks
       ran on random queue and writeback buffer state before the first reset.
       From Verilator's random initial state (``+verilator+rand+reset+2``)
       the bench stopped at the first edge in 4 of 10 seeds, on the
       writeback buffer and ready entry assertions.
     - minor
     - every assertion also waits for a simulation flag that is set at the
       first reset edge of ``clk``, and the flag is left out of synthesis
     - ``workload``, ``random_a`` and ``reset_cases`` from the random initial
       state, seeds 1 to 10, synthesis with and without the flag (same flops,
       same cells before mapping), ``make four-state``
   * - C-4
     - The six predictor register files stand as three mirrored pairs of
       8.4 x 33.6 um along the north edge (x 24 to 50, 95 to 121 and 165 to
       191 um, y 99 to 133 um) and block M1 to M4. An east-west net that
       crosses a pair must climb to M6, a quarter of which is reserved for
       chip routing. On the global routes east-west nets in this band
       detoured up to five times their length (a 58 um connection was routed
       at 282 um), which cost up to about 200 ps on the worst setup paths,
       and the clock trunk could not stay on M6 and M7 there. One decoded
       training write port (enable, 7 address bits, 64 data bits and 64 mask
       bits) drove all six register files over 170 um.
     - serious
     - a training register, sweep row and write decode for each pair, loaded
       from the same request at the same edge and kept as a module of their
       own, so that only the 15 request bits cross the band, 44 flops more
     - every bench run unchanged, mutants, three training registers and
       decoders in the synthesized netlist, global-route congestion and the
       trunk layers in the next full pass
   * - C-5
     - The tree is built with the M6 wire model while the clock nets route on
       M4 to M7, and some leaves came out a buffer stage late on the global
       routes. On the second full pass the ``clk`` mean arrival at SS moved
       from 495.4 ps after the tree to 480.9 ps at global routing and
       458.6 ps extracted, and the skew from 123.6 to 142.9 and 134.3 ps, so
       the tree accounts for tens of picoseconds of the 400 ps that setup lost
       between the tree and global routing.
     - serious
     - the tree is built with the M5 wire model and a characterization slew
       of 60 ps, the clock pin limit at SS, so that the builder shortens the
       routes to the clock gate clusters. The late leaf step, which fed late
       leaves from higher up after global routing, cost 31 ps of setup and
       36 ps of hold once the gates were split (C-1) and was taken out. A
       clock pin slew step on the global routes was tried and not kept (C-9).
     - ``runs/estimate_correlation.rst`` (arrival table at the three stages),
       ``runs/closure_grt_trials.rst`` (trial ``k``: skew at SS 139.4 to
       110.0 ps and hold -51.3 to -1.2 ps at global routing); on the fourth
       full pass ``clk`` skew 119.0 ps and insertion up to 464.0 ps at SS,
       port register skew 72.2 ps on 13 registers of one gated leaf
       (``runs/fourth_full_pass.rst``)
   * - C-6
     - Nothing repaired setup or hold on global-route parasitics, and the ECO
       on the routed database that the flow left timing to did not exist. The
       second full pass signed off at -525.1 ps setup and -81.9 ps hold.
     - serious
     - slew and capacitance (20% margins), setup and hold are repaired on the
       global routes before detailed routing; an ECO stage swaps LVT cells on
       failing paths to SLVT on the routed database. An ECO with new buffers
       and incremental routing ran over 40 GB and left 1.75 million markers,
       so the routed database takes swaps only. A later form, with fill
       removed and every placed cell locked, kept every other wire in its
       detailed routing but stopped with DRT-1231 on a scan enable pin beside
       the new cells (``runs/eco_stage_trial.rst``), and is not in the flow.
       The stage now extracts in a session of its own (C-11).
     - ``runs/closure_grt_trials.rst`` (-247.7 ps to -134.5 ps by the repair at
       global routing), ``runs/eco_stage_trial.rst`` (-525.1 ps to -388.7 ps on
       the second pass's routed database), ``runs/third_full_pass.rst``
       (-187.5 ps to -124.5 ps by 2,770 swaps)
   * - C-7
     - Placement timing did not predict routed timing: the worst hundred
       routed endpoints averaged -23.4 ps after the tree and -425.7 ps at
       global routing. East-west nets in the predictor band detoured up to
       five times their length. The signal wire model matches the layers that
       the router uses (31.1 against 32.3 ohm/um).
     - serious
     - the global router keeps a quarter of M6 and M7 for the reserved
       tracks, which it does not count itself, and 0.15 and 0.10 on M2 to M5
       in place of the platform's quarter; the predictor write port leaves the
       band (C-4)
     - ``runs/estimate_correlation.rst`` (same tree routed with four sets of
       adjustments: -660.3 ps to -445.0 ps without repair), detailed routing
       of the next full pass
   * - C-8
     - Chains stitched by location before the tree cross clock subtrees, and
       7,527 scan inputs needed a hold buffer at the tree (8,481 on the main
       line before C-1), about 8% of the cells.
     - minor
     - the chains are stitched again after the tree, leaf by leaf, with the
       same lengths, lockup latch and ports
     - ``runs/scan_reorder_trial.rst`` (622 scan input buffers, chain trace and
       shift simulation pass), the scan shift simulation of the next full pass
   * - C-9
     - 30 clock pins saw up to 242.5 ps of slew at TT against 60 ps, all on
       leaves whose buffer was already the largest, driving long routes.
     - serious
     - the tree builder's characterization is held to 60 ps (C-5). A step
       that upsized or split late leaves on the global routes made them late
       and ended in congestion, and was not kept.
     - ``runs/closure_grt_trials.rst`` (92 clock pins over 60 ps at SS on the
       global routes of trial ``k``, worst 115.3 ps, against 98 and 138.3 ps);
       the third full pass read 147.2 ps at TT on 72 pins with the old tree;
       open in ``signoff/pending``
   * - C-10
     - The timing views counted the 10 fF port load twice in every
       clock-to-output arc (26.5 ps late on average at SS) and left the input
       driver's delay in the input figures, because ``write_timing_model``
       kept the loads once the port budgets had timed the block. A view holds
       one clock-to-output arc, the latest.
     - serious
     - views are written without port loads; ``make views-check`` reads each
       view back against the routed block within 5 ps
     - ``runs/view_check.rst``; the earliest clock-to-output and outputs with
       long port wires stay open in ``signoff/pending``
   * - C-11
     - The ECO stage extracted the routed wires and wrote its database in the
       same session. Extraction drops the router's patch shapes, so the third
       full pass reached sign-off with 25,775 M2 minimum area markers among
       53,484 routing markers, and DRC and LVS failed as well; the second
       pass, without the stage, had passed all three.
     - serious
     - the routed wires are extracted in a session of their own, which writes
       no database, and the swap session reads that SPEF
     - ``runs/third_full_pass.rst``, ``runs/eco_stage_trial.rst`` (routing
       check on the third pass's database with the split stage)
   * - C-12
     - Hold repair stopped at -51.3 ps on scan inputs in the dispatch groups,
       because it weighs a hold buffer against the setup slack of the whole
       driving net, and the chain predecessor also drives failing setup paths.
       All 165 hold misses of the third pass at FF are such scan inputs.
     - serious
     - after hold repair on the global routes (and in the ECO trial), a
       buffer goes straight in front of each scan input that still misses
       hold, in rounds; a scan input has a setup check only in the shift mode
     - ``runs/closure_grt_trials.rst`` (hold -1.2 to +1.2 ps on the tree of
       trial ``k``); on the fourth pass the same stall left two dispatch
       link data inputs behind the dispatch ports at -31.4 ps, and the step
       now also buffers data inputs with over 60 ps of setup slack
       (``runs/fourth_full_pass.rst``, +0.8 ps with 6 buffers on that
       pass's global routes); on the fifth pass nothing missed on the global
       routes, and 86 dispatch port inputs missed by up to 18.7 ps at FF
       after extraction (``runs/fifth_full_pass.rst``), open

   * - C-13
     - Setup repair on the global routes stopped at -69.1 ps on D1 into
       ``stage_wake`` after more than 300 iterations, with the load cancel
       into the entry ready bits at -61.9 ps. Those registers capture late
       paths but launch paths with 250 to 700 ps of slack, while their clock
       arrives near or before the mean.
     - serious
     - a later clock, one to three buffers between leaf and clock pin, for
       each register that misses setup as a capture point and has launch
       slack, capped at the mean arrival plus the port window less 10 ps;
       the D1 split stays open if the routed figure still misses
     - ``runs/useful_skew_trial.rst`` (-70.8 to -33.1 ps at global
       routing), ``runs/fourth_full_pass.rst`` (-77.5 ps extracted against
       -124.5 ps on the third pass, TT and FF met)
   * - C-14
     - The scan inputs had no load when global placement buffered the ports,
       so the chains started at the pin, and on the third pass
       ``scan_in[5]`` and ``scan_in[8]`` reached a scan flop with no port
       buffer.
     - minor
     - the stitch puts a buffer at the pin of every chain head
     - stitch on the third pass's global placement (16 buffers), the fourth
       full pass (the port buffer item of the electrical check passes)
   * - C-15
     - The tree builder places the buffers of a gated net on an H-tree over
       the box of all its sinks. One dispatch slot leaf drove 13 flops 34 um
       away across the centre predictor pair; the estimate took the wire
       straight, the router took it round, and those flops carried the port
       register skew (72.2 ps), the clock pin slew (190.4 ps at TT) and the
       clk skew miss of the fourth full pass.
     - serious
     - after the tree, a flop leaf whose flops lie on both sides of a
       register file is split with a copy of its buffer, and a leaf buffer
       with a register file between it and its flops moves to them; other
       leaves stay, because moving every far leaf pushed the long wires one
       level up (latest arrival 572.3 ps against 469.7 ps)
     - ``runs/clock_leaf_trial.rst`` (global routing: port register skew
       83.4 to 53.4 ps, clk skew 132.4 to 103.9 ps, clock pin slew at SS
       194.5 to 81.5 ps); ``runs/fifth_full_pass.rst`` (port register skew
       44.6 ps, clk skew 90.1 ps, clock pin slew at TT 73.6 ps on 22 pins of
       two leaves that carry a dummy load and were skipped, open)
   * - C-16
     - Setup repair on the global routes took placement buffers with 80 to
       110 um of wire back over the slew limit after design repair had fixed
       them (419.4 ps on the global routes, 487.3 ps extracted, 80 pins at
       SS in the fourth full pass).
     - minor
     - design repair runs again after setup repair and ahead of hold repair
     - ``runs/clock_leaf_trial.rst``; ``runs/fifth_full_pass.rst`` (no slew
       pin on the global routes, 35 pins at SS after extraction, worst
       349.8 ps)
   * - C-17
     - The head pointer started the worst setup path of the third to fifth
       full passes: ``dispatch.slot_ptr`` through the head multiplexer and the
       buffer trees of the head tags into the bus compare, the steering and
       the write stage (-91.5 ps extracted on the fifth pass, about 400 ps
       from the pointer to the compare inputs).
     - serious
     - the bus lookup and the clear register compare are made on both group
       registers, and each slot selects its head result after the compare;
       the result equals the lookup of the head tags (7,069 cells more after
       synthesis, 87,811 against 80,742)
     - bench 16 of 16, coverage and mutants on a020e84; sixth full pass (D1
       class at global routing -8.9 ps from the slot pointers and -12.5 ps
       from the slot control registers, against -73.7 ps on the fifth pass;
       extracted, no D1 endpoint among the 362 that fail setup at SS)
   * - C-18
     - Each ``lsu_cancel`` bit was ANDed once, at the east edge, and the AND
       drove the kill selects of all eight queues (2,147 pins on load pipe 1).
       Repair buffered it as chains of six or more buffers, 237 ps from the
       AND to the select, and the cancel paths were the largest class of
       failing setup endpoints (412 of them at global routing on the sixth
       pass, worst -43.8 ps).
     - serious
     - each queue makes its own kill bits from the cancel and the registered
       load wakeup of two cycles before, in a kept module of two AND gates,
       so only the cancel crosses the die
     - bench 16 of 16, coverage and mutants on 3dd4412; trial ``lk`` at global
       routing (``runs/sixth_full_pass.rst``): 124 failing cancel endpoints,
       worst -17.9 ps, design setup -17.9 ps and TNS -0.8 ns;
       ``runs/seventh_full_pass.rst`` (routed: 86 cancel endpoints at -27.6
       ps, TNS -0.86 ns, against 360 at -55.6 ps on the sixth pass)
   * - C-19
     - Routed wires came out longer than their global routes on some nets,
       and 35 pins ended over the slew limit at SS on the fifth pass with
       none over on the global routes.
     - minor
     - the ECO stage swaps the drivers of pins over the limit on the
       extracted wires to SLVT, on the same layout
     - the fifth pass's routed database (35 pins, 11 drivers swapped, 9 left
       whose drivers were SLVT already); ``runs/sixth_full_pass.rst`` (no pin over the limit at any corner, worst 311.0 ps at SS, so no swap was needed); ``runs/seventh_full_pass.rst`` (one pin at 322.1 ps, whose driver was SLVT already, still over)
   * - C-20
     - Hold on the dispatch port inputs read +0.9 ps at FF on the global
       routes of the fifth pass and -18.7 ps extracted (86 endpoints), while
       every path between registers held.
     - serious
     - the hold step at the pins repairs paths from the ports to a margin of
       25 ps on the global routes, where the flow aims at 10 ps elsewhere
     - ``runs/sixth_full_pass.rst`` (615 port input buffers on the global routes; hold extracted +1.7 ps at FF, +5.0 ps at TT and +13.5 ps at SS, no port input among the thinnest paths)
   * - C-21
     - The Liberty views gave clock-to-output up to 34.4 ps sooner than the
       block on 54 outputs at SS on the sixth pass. Placement had left 117
       output port buffers more than 20 um from their pins (the scan output
       buffers up to 275 um), and a timing model counts only the port net's
       driver, not its wire.
     - serious
     - every output buffer is moved onto its pin ahead of placement repair,
       and the scan stitch puts each scan output buffer at its pin
     - trials ``ob`` and ``ob2`` at global routing
       (``runs/port_buffer_trial.rst``): 0 port nets over 20 um, 0 of 656
       clock-to-output max figures more than 5 ps off at SS (73 before, on
       placement parasitics); setup -29.0 ps against -17.9 ps on the same
       seed, all in the load cancel class; ``runs/eighth_full_pass.rst``
       (routed: every latest clock-to-output within 3.1 ps of its view at SS
       and 2.5 ps at FF)
   * - C-22
     - The load cancel still missed setup at SS by 27.6 ps on 86 endpoints on
       the seventh pass. Their capture flops are clocked about 48 ps ahead of
       the arrival from which the cancel's input delay counts and launch with
       over 500 ps to spare, but useful skew took only registers that failed
       before setup repair and rounded their delay down to whole stages, so a
       register 15 ps short got none.
     - serious
     - useful skew also takes registers within its 10 ps margin, rounds the
       delay up to whole stages within the room, and runs once more after
       setup repair; the hold step at the pins holds scan inputs to the
       flow's margin, since the later capture clocks left hold repair short
       there
     - trials ``us2`` and ``us3`` at global routing
       (``runs/seventh_full_pass.rst``): cancel class 283 endpoints at -29.0
       ps to 59 at -14.7 ps, TNS -2.5 to -0.3 ns, hold +6.5 ps;
       ``runs/eighth_full_pass.rst`` (routed with C-23: -17.1 ps on 96
       endpoints extracted, against -27.6 ps on 86; open)
   * - C-23
     - The worst clock pin slew of the fifth to seventh passes (73.6, 66.9
       and 88.5 ps at TT against 60 ps) sat on dispatch slot control leaves
       whose buffer stood across a predictor register file from their flops.
       The leaf step takes only leaves that drive flops, and the tree builder
       had hung a dummy load on each of those leaves for balance, so the step
       passed over them.
     - serious
     - the tree is built without dummy loads (``-dont_use_dummy_load``), so
       the leaf step sees every leaf of flops
     - trial ``nd`` at global routing and the eighth full pass
       (``runs/eighth_full_pass.rst``): clock pins over 50 ps at SS on the
       global routes 31 to 9, setup -14.7 to -2.6 ps; routed, clock pin slew
       48.0 ps at TT with none over, port register skew 44.3 ps, clk skew at
       SS 78.0 ps
   * - C-24
     - The port budgets count from the register nearest the mean clock
       arrival, which the constraints pick on the wires loaded when they are
       read. The global-route stage kept the register picked by the tree stage
       on placement estimates, and the ECO read the constraints before the
       extracted wires. On the eighth pass the global routes read the load
       cancel at -2.6 ps where they read -10.5 ps with the register picked on
       them, and the ECO stopped at -8.4 ps where sign-off read -17.1 ps.
     - serious
     - the global-route stage reads the constraints again on the global
       routes and after each round of useful skew; the ECO and the timing
       snapshot read the parasitics ahead of the constraints and again after
       them
     - probes on the eighth pass's databases (``runs/ninth_full_pass.rst``):
       the ECO session with the SPEF read first gives -16.3 ps on the
       routed database that sign-off read at -17.1 ps; trial ``pb`` and the
       clean pass of 8ba6f7a at global routing: -19.7 ps, TNS -0.39 ns, now
       on sign-off's footing
   * - C-25
     - Between the global routes and extraction on the eighth pass, paths
       between registers lost 30 ps at the median (52 ps at the tenth
       percentile) and the load cancel stayed where the global routes had
       it, on nets routed mostly on M2 to M4 (the 39-load kill net of queue 4:
       90 um on M2 and M3). Useful skew had no room left there: on the
       global routes of trial ``pb`` the cancel's capture flops were clocked
       31 to 39 ps after the mean, with 9 to 18 ps of the window left, less
       than one stage.
     - serious
     - resistance-aware global routing (``-resistance_aware``,
       ``-critical_nets_percentage 10``) on the first and the incremental
       global routes, so that the critical nets take the upper layers, at a
       quarter to a third of the resistance per micron of M2 and M3
     - trial ``ra`` at global routing (``runs/ninth_full_pass.rst``): setup
       -19.7 to +4.6 ps, TNS -0.39 ns to 0, hold +6.8 to +8.5 ps, 0 overflow;
       the ninth full pass: 0 router markers, extracted setup -25.4 ps
       before and +0.1 ps after 462 swaps in the ECO's session, hold -0.3 ps
       at FF there; with C-26, sign-off setup +4.4 ps at SS, TNS 0; the
       trunk wire on M6 and M7 rose from 3.6% to 73.4%
   * - C-26
     - The ECO stage repaired setup by swaps and left hold to the global
       routes' margin. On the ninth pass the swaps and detailed routing used
       up that margin on one read address of predictor copy 3: -0.27 ps at FF
       through three hold buffers, all LVT already, so no swap on the data
       path could slow it.
     - moderate
     - hold swaps in the ECO: the clock buffer that drives only the
       endpoint's instance goes to SLVT, so the capture edge comes earlier,
       otherwise SLVT data cells go back to LVT where their setup allows; a
       swap that costs setup or the worst hold is undone. The setup swaps
       also take paths within 3 ps of the limit.
     - the ninth pass's ECO run again with the hold swaps
       (``runs/ninth_full_pass.rst``): two register-file clock buffers
       swapped, worst hold at FF -0.3 to +3.3 ps in the flow's session;
       with the 3 ps setup margin 674 swaps in place of 462, setup +0.1 to
       +3.2 ps, SLVT share 11.2%; sign-off: hold +3.3 ps at FF in both
       modes, setup +4.4 ps at SS; the tenth full pass
       (``runs/tenth_full_pass.rst``): SIGNOFF PASS
   * - C-27
     - On the eleventh pass sign-off missed setup at SS by 5.8 ps on the
       enables of two dispatch slot clock gates, where the repair on the
       global routes read -2.0 ps and the ECO -1.8 ps. Flow sessions load
       both corners, and the port budgets then count from the register
       nearest the mean over both, clocked 3.9 ps earlier at SS than the one
       that sign-off takes at SS alone. A scan input behind a dispatch payload
       register missed hold by 3.0 ps at FF, where its leaf buffer clocked
       five registers and the ECO's hold swaps took only a buffer of one.
     - moderate
     - flow sessions count the functional budgets from the register nearest
       the slow corner's mean; the ECO's hold swaps take a leaf buffer of up
       to 12 registers and then the buffers above it on the capture clock
       path, one at a time, until the endpoint meets the margin. Buffers added
       on the routed database did not route
       (``runs/eleventh_pass_closure_trials.rst``) and are not in the flow.
     - on the eleventh pass's ECO database a session with both corners reads
       -5.8 ps, as sign-off; the hold swaps there give -3.0 to -0.5 ps. The
       twelfth full pass (``runs/twelfth_full_pass.rst``): setup +2.7 ps at
       SS, TNS 0; hold at FF -4.5 ps on the same scan input with the leaf
       swap alone. Thirteenth full pass (``runs/thirteenth_full_pass.rst``),
       with the walk up the tree: hold at FF +1.5 ps after five buffers on
       that path, setup +0.7 ps at SS, SIGNOFF PASS.

Release 1.1 review
==================

Four faults were found in release 1.1, one each in the RTL, the constraints,
the timing views and the integration notes, and a fifth in the fix of the
constraints. The fixes go into one new layout for release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - B and R pending, ``aresetn`` sampled low first at edge j. Both valids
       stayed 1 after j and fell only after j + 1, half of a minimum reset. A
       write performed at j, or a read accepted at j, raised its valid after
       j. The AXI protocol asks for both valids low during reset.
     - serious
     - the ``bvalid`` and ``rvalid`` flops take the ``aresetn`` pin, as the
       ready flops do through their blocking term
     - ``axi_reset`` (``responses_at_aresetn``, three cases): 30 errors on
       the release 1.1 RTL, passes now
   * - R-2
     - The register file derates reached only delay arcs, so setup and hold
       checks kept the view's 50 ps at every corner. Setup into a predictor
       address or a payload write was up to 25.5 ps optimistic at SS.
     - serious
     - setup checks take the late macro derate at each corner in both modes
       (75.5 ps at SS). Hold checks as in R-5.
     - eleventh full pass (``make clock-pair``): library setup time 75.5 ps at
       SS and 55.0 ps at FF at the register files, worst setup into them
       +43.3 ps at SS; sign-off's constraints check passes
   * - R-3
     - ``write_timing_model`` sets derates aside, so the models asked up to
       tens of ps less setup and hold at the inputs than the block with its
       OCV, and the views check hid it by unsetting the block's derates.
     - serious
     - each model is shifted port by port by the block's derated figures,
       and the check compares with the derated block, also with the chip's
       OCV on the models, failing on any optimistic figure
     - views check on the eleventh full pass: passes at SS and FF;
       ``views-check-test`` fails the raw models as required
   * - R-4
     - The notes gave no bound on the skew between ``clk`` and ``aclk`` at
       the pins, although the crossings are inside the block and ``aclk`` is
       divided upstream.
     - moderate
     - the bounds in each sign at SS and FF, from the crossing slack
       (integration notes, section Clocks)
     - ``make clock-pair`` on the eleventh full pass: 80.8 and 83.9 ps at SS,
       53.7 and 12.4 ps at FF
   * - R-5
     - The fix of R-2 kept the register files' hold checks at the typical
       50 ps at every corner. At SS the kit's own flop needs 1.48 times its
       TT hold time, so the rule gives 75.5 ps with the OCV. One flop straight
       into a read address held by +22.1 ps against 50 ps and missed by
       3.4 ps against 75.5 ps.
     - minor
     - hold checks on the register files take 1.510 at SS in every session
       that times SS alone (sign-off, the SS model and its check, the clock
       pair report, the hand-off constraints, now one file per mode and
       corner). FF keeps 50 ps. The flow loads both corners, where OpenSTA
       cannot derate one alone, and sizes its hold buffers for 50 ps.
     - eleventh full pass's database, SS alone: worst hold into a register
       file +65.4 ps at 50 ps and +39.9 ps at 75.5 ps, 0 of 1,724 inputs
       under 5 ps; the hand-off constraints check fails on a corner file
       without the derate; thirteenth full pass: clock pair report at SS
       library hold time 75.5 ps, slack +37.0 ps, and SIGNOFF PASS
