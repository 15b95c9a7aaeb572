========================
Capua-IQ specification
========================

Design
======

Capua-IQ is the integer and memory issue scheduler of one core of a 64-core
server processor. It takes up to six renamed operations per cycle from rename,
holds them in eight issue queues, one per issue port, and issues up to eight
operations per cycle, one per queue. Dependent single-cycle operations issue in
consecutive cycles.

The scheduler uses tag elimination. A waiting entry compares only the source tag
that is predicted to arrive last against the eight result-tag buses, and the
other source is checked against a 256-bit ready scoreboard at register read. A
last-operand predictor of 2-bit counters makes the guess. A wrong guess cancels
the operation before it leaves the block, reissues it from the entry that it kept
and trains the predictor. Load cancels from the load/store unit clear the
wakeups that a missed load caused.

The block is one flat level in ASAP7, built for 850 MHz at the slow corner. At
12 entries per queue it synthesizes to about 85,500 standard cells. The last
routed pass, on earlier RTL, had about 94,000 with scan, the clock tree and
repair (section Sizes). The block also contains 14 SRAM macros (six predictor
copies and eight payload memories). Configuration and 16 event counters sit
behind an AXI4-Lite slave on a clock of half the core frequency.

The ports, their packing and every transfer rule are given in the Capua-IQ
interface specification. This document describes the behaviour behind them and
the physical design.

Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - name
     - value
     - meaning
   * - ``ENTRIES``
     - 12
     - entries per queue, legal 12 to 24 in steps of 4, chosen at the first
       synthesis (section Sizes)
   * - wakeup entries
     - ``ENTRIES - ENTRIES/4``
     - entries with one comparator, at indices 0 up to 8 (for 12)
   * - ready entries
     - ``ENTRIES/4``
     - entries without a comparator, at the top indices
   * - slots
     - 6
     - operations per dispatch group
   * - queues, ports, buses
     - 8
     - one of each per issue port
   * - tag
     - 8 bits
     - 256 physical register tags
   * - payload
     - 46 bits
     - opaque operation word, carried from dispatch to issue
   * - PC index
     - 12 bits
     - predictor index per operation
   * - counter
     - 2 bits
     - predictor counter

The port class fixes the result latency L(p) of each port.

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 36

   * - port
     - class
     - L(p)
     - output
   * - 0 to 3
     - single-cycle ALU and branch
     - 1
     - ``iss_*`` index 0 to 3
   * - 4
     - single-cycle ALU
     - 1
     - ``iss_*`` index 4
   * - 5
     - multiply
     - 3
     - ``iss_*`` index 5
   * - 6, 7
     - load and store, load pipes 0 and 1
     - 4 (load hit)
     - ``lsu_*`` index 0 and 1

Pipeline
========

Every operation passes through the same stages. We name the cycles as follows,
and a register written at the end of a cycle is visible in the next one.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - work
   * - P
     - Rename presents the predictor index of the next group, and each predictor
       copy registers its read address at the end of the cycle.
   * - D0
     - The group is on ``disp_*``. The predictor row is read and the counter of
       each slot selected. The tag and queue comparisons between the slots of
       the group are made from the pins. The group, its counters and the
       comparisons enter the dispatch buffer at the end of the cycle when
       ``disp_ready`` is high.
   * - D1
     - The group is the head of the dispatch buffer. Steering, readiness,
       choice of the compared source and of the entry. Each steered operation
       enters the write stage of its queue, and each steered destination the
       clear register, at the end of the cycle.
   * - D2
     - The write stage updates the operation's readiness with the buses and
       kills of the cycle, as for an entry in the array, and writes the entry
       and the payload word at the end of the cycle. The scoreboard clears the
       destinations held in the clear register.
   * - S
     - Wakeup and select in the queue (D2 + 1 at the earliest). Tag compare, OR
       of eight matches, request, 16-entry age pick and grant.
   * - S+1
     - The grant register drives the payload read address and, on single-cycle
       ports, the destination tag onto the port's bus.
   * - S+2
     - Payload data. Register-read check of the other source, kill check,
       confirmation or cancel, written into the output registers and into the
       queue's S+3 register at the end of the cycle.
   * - S+3
     - ``iss_*`` or ``lsu_*`` outputs from flops. The queue frees, releases or
       swaps the entry at the end of the cycle.
   * - S+4
     - Credit pulse of the freed entry.

The example below follows a single-cycle producer A on port 0 and a consumer B
on port 1 that reads A, both in one group, with every other source ready and no
contention.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - cycle
     - A (port 0)
     - B (port 1, compares A)
   * - D0
     - transfers with B at the end of the cycle
     - transfers with A
   * - D1
     - steered ready, A enters the clear register
     - steered waiting on A, because an older slot writes A in this cycle
   * - D2
     - written ready, scoreboard bit of A cleared
     - written waiting on A
   * - S of A
     - requests and is granted
     -
   * - S+1 of A
     - payload read, A's tag on bus 0
     - matches bus 0, requests and is granted (S of B)
   * - S+2 of A
     - check passes
     - payload read, B's tag on bus 1
   * - S+3 of A
     - ``iss_valid[0]``, entry freed at the end of the cycle
     - check passes
   * - S+4 of A
     - ``disp_credit[0]``
     - ``iss_valid[1]``
   * - S+5 of A
     - scoreboard marks A
     - ``disp_credit[1]``

From the edge at which a group transfers (end of D0) to the edge at which its
operation leaves on its port (end of S+3) there are six clock edges, the most
allowed. The write stage (D2) takes the one spare cycle of the plan, because the
steering and readiness of D1 together with the entry write missed the clock by
about 300 ps on global-route parasitics in the first full pass. The gap between
a single-cycle producer and its dependent is one cycle.

The slot comparisons of D0 and the clear register came later, for the same
reason. With the write stage in place, D1 still missed by up to 452 ps on
global-route parasitics, on paths from the dispatch buffer through the
same-group tag compare, the steering chain and the scoreboard clear decode.
Neither change moves an operation by a cycle at the ports.

The bus lookup of the source tags and their compare with the clear register are
made on both group registers, and each slot selects its head result after the
compare. The head pointer then meets the lookup next to the steering instead of
driving the fanout of the head tags. It was the start of the worst path in the
third to fifth full passes (-91.5 ps at SS on the fifth). The result equals the
lookup of the head's tags, so nothing changes at the ports.

Dispatch
========

Dispatch buffer
---------------

The dispatch buffer holds two groups, the head and the second. A group
transfers at the end of a cycle in which ``disp_ready`` is high and at least one
``disp_valid`` bit is set. ``disp_ready`` is a flop. It is high after an edge
when the buffer holds at most one group after that edge, and low at every edge
at which the clock domain is in reset or its reset is on its way (section
Resets). A group that arrives while the buffer is empty is the head in the next
cycle, so six operations per cycle are sustained when every slot can be written.

Each group register also holds the comparisons between the slots of its group,
made in D0 from the pins, because they depend on the group alone. For every
pair of slots i < j the buffer holds:

* ``same_queue[i][j]``, slots i and j name the same queue;
* ``feeds1[i][j]`` and ``feeds2[i][j]``, slot i has a valid destination and it
  equals the tag of slot j's valid src1 or src2.

Each slot's queue is also held one-hot. The comparisons are taken for the valid
bits of the group as it arrives. D1 combines them with the slots that are still
pending, so a group held over several cycles needs no new comparison. A group
register is loaded through two clock gates per slot (section Scan and clock
gating).

Steering
--------

Rename chooses the queue of each operation (``disp_queue``) and holds a credit
for it. The head group is steered into the write stages of the queues in slot
order, one operation per queue per cycle. In each cycle a valid slot j that is
not yet steered is steered when both of the following hold:

* every older valid slot was steered in an earlier cycle, or is steered in this
  cycle to a different queue;
* queue ``disp_queue[j]`` has a free entry of the kind that slot j needs.

So a group that names one queue twice takes one cycle more for each repeat, and
a slot that cannot be steered holds every younger slot of its group. The head
leaves the buffer at the end of the cycle in which its last valid slot is
steered, and the second group becomes the head in the next cycle. A steered
operation is always written into its entry at the end of the following cycle.
A blocked slot cannot deadlock, because every operation already in a queue
waits only on older operations, and those are all steered.

Readiness at write
------------------

For each valid source of a slot we compute two bits in D1.

* ``sb``, the scoreboard mark of the tag.
* ``r``, the readiness rule of section Wakeup, kill and replay, over bus ages 0
  to 3 with the kill bits of the current cycle applied.

When an older slot of the same group that is still pending writes the tag as
its destination, both bits are taken as 0, because the scoreboard clear of that
tag is not in the scoreboard until D2 + 1 of that slot. When the tag is in the
clear register, which covers the cycle after a producer's D1 (section
Scoreboard), ``sb`` is taken as 0, in ``r`` as well. The bus ages need no such
rule there, because under the tag reuse rule no bus carries a tag in the cycles
around its new producer's dispatch. So ``sb`` in D1 equals the scoreboard as it
would stand if each clear had been written at the end of the D1 of its producer.
An invalid source counts as ``sb = 1`` and ``r = 1``.

Kinds
-----

An operation is of the ready kind when ``sb`` is 1 for both sources. It takes the
lowest-numbered free ready entry, or the lowest-numbered free wakeup entry when
no ready entry is free. An entry is free when it is not valid and not held by
the write stage. Every other operation takes the lowest-numbered free
wakeup entry. A ready-kind operation in a ready entry has no comparator. In a
wakeup entry it is written ready and settled with src2 as its compared source.

Compared-source choice
----------------------

For an operation of the waiting kind the compared source is chosen as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - r(src1)
     - r(src2)
     - compared source
   * - 1
     - 0
     - src2
   * - 0
     - 1
     - src1
   * - 0
     - 0
     - the predicted one
   * - 1
     - 1
     - the source with ``sb = 0`` when exactly one has it, else the predicted one

The predicted source is src2 when the counter's upper bit is 1, when the
operation has no valid PC index, or when ``PRED_EN`` is 0. Otherwise it is
src1. The entry is written with its ready bit equal to ``r`` of the compared
source, and with the bus and age at which that source was found. When several
live matches exist, the oldest age wins and then the lowest bus. A source found
only in the scoreboard, or an invalid source, is settled.

At the end of D1 each steered slot with a valid destination enters that tag
into the clear register, which has one place per slot.

Write stage
-----------

Each queue has one write stage register, so at most one operation per queue is
in D2. At the end of D1 it takes the steered operation with its chosen entry,
its fields, and the ready bit, bus and age of its compared source as the entry
would have held them, with every kill bit of D1 applied, ``lsu_cancel``
included. In D2 the held
operation is treated as an entry of the array that is not yet valid.

* Its compared source matches the eight buses of D2 as an entry's does. A match
  makes it ready at age 0 on the lowest matching bus.
* Without a match, a kill on its wake bus at age two in D2 clears its ready bit,
  for every kill bit of D2, ``lsu_cancel`` included, and its age advances.
* It cannot be picked in D2, and no swap or release can reach it.

At the end of D2 the entry is written with the result and becomes valid, and the
payload memory of its queue is written at that entry with the slot's
``disp_op``. The entry is therefore in the same state as if it had been written
at the end of D1 and had spent D2 in the array. Reset of ``clk`` empties the
write stages.

Predictor
=========

The predictor holds six copies of 4,096 two-bit counters, one copy per dispatch
slot, each in one 128x64 macro. The row is ``index[11:5]`` and the counter is
``index[4:0]``, at bits ``[2c+1:2c]`` of the row.

Read a cycle ahead
------------------

Rename presents in each cycle the indices of the group it will present next,
after the current group transfers. Each copy registers its read address at the
end of the cycle, so its data in the next cycle is the row of the group then
presented. The address is taken from the pins when the current group transfers
or no group is presented (``disp_ready`` high or no ``disp_valid`` set). While
a group waits, the copy reads again the address it was given, which is kept in a
holding register, so a held group always reads its own counters. The counter of
each slot is selected from the row by the held ``index[4:0]``, and the operation
carries the held PC index, its valid bit and the counter into the dispatch
buffer.

Counters and training
---------------------

A counter whose upper bit is 1 predicts that src2 arrives last. On a wrong guess
the entry swaps its sources and the counter moves toward the source now
compared. A swap to src2 gives ``min(counter + 1, 3)`` and a swap to src1 gives
``max(counter - 1, 0)``. The entry keeps the new value for any later wrong
guess. Only operations with a valid PC index train, and training continues
while ``PRED_EN`` is 0.

The check stages of the eight queues decide training requests in S+2 and present
them from their S+3 registers. In each
cycle the lowest-numbered requesting port is accepted into the training
register, and every other request of that cycle is dropped and counted. A
request accepted at the end of cycle c (S+3) is written into all six copies
in c + 1, with a write mask that selects the two bits of the counter. One request
enters and one leaves per cycle, so a single place is enough and the register is
never full when a request arrives. A read of a row in the cycle in which it is written
returns the old word, so that operation sees the counter before training. The
row is read at the end of P, so a request accepted at the end of c is first seen
by a group whose D0 is c + 3.

The training register and the write port exist once per pair of copies (slots
0 and 1, 2 and 3, 4 and 5). The three registers take the accepted request at
the same edge, and each pair decodes its own write enable, address, data and
mask, with its own sweep row, for its two register files. The pairs stand about
70 um apart along the north edge and the register files block M1 to M4, so one
decoded port would put about 136 east-west wires across the whole predictor
band. With a register per pair only the 15 bits of the request cross it.
Each pair's register and decoder are kept as a module of their own in
synthesis (``iq_pred_write``), because the three copies would otherwise be
merged into one.

Reset sweep
-----------

Reset writes every row of every copy with all counters at ``2'b10`` (weakly
src2). The sweep row is set to 0 at the edge before the first reset edge and
advances by one at every reset edge, so any 128 consecutive reset edges write
every row, whatever row the sweep starts from. This sets the minimum length of
``rst_n``.

Queues
======

Entries
-------

Each queue holds ``ENTRIES`` entries. A wakeup entry contains:

* valid, issued and ready bits;
* the wake bus (3 bits) and wake age (2 bits) of its compared source, where age
  3 means settled;
* the compared tag and the other tag, each with a valid bit, and a swap bit that
  is set when the compared source is src2;
* the destination tag with its valid bit;
* the PC index with its valid bit, and the counter;
* its row of the age matrix.

A ready entry holds only the valid and issued bits, the destination, both
sources in their original order and its age-matrix row.

Comparator and ready tracking
-----------------------------

A wakeup entry has one comparator. It matches in a cycle when its compared tag
is valid and equal to the tag of any valid bus in that cycle. In each cycle,
also while the entry is issued:

* a match sets ready and records the matching bus (the lowest index when
  several match), and the source is at age 1 in the next cycle;
* without a match, a ready entry whose source is at age 2 and whose wake bus
  raises its kill clears ready, and the age advances by one up to settled.

A match overrides a kill in the same cycle.

Age matrix and picker
---------------------

An entry requests when it is valid, not issued, and ready or matching in that
cycle. Queues 6 and 7 do not request in a cycle in which their writeback skip is
set (section Writeback buffer). When entry j is written, its row of the age
matrix records every other valid entry as older, and column j is cleared in
every other row. The picker grants the oldest requesting entry. The grant
register (one-hot with a valid bit) is written at the end of S, and the granted
entry sets issued.

In S+1 the grant register addresses the payload memory and a one-hot mux reads
the entry's fields into a copy that travels with the operation. Queues 0 to 4
drive their bus with the destination tag in S+1. The copy notes whether a kill
hit its compared source in S (its ready bit is then 0 in S+1) or hits it in S+1
or S+2. A payload row is never read and written in one cycle, because a row is
read only after its entry was granted and written only while its entry is held
by the write stage, which follows a free.

Wakeup, kill and replay
=======================

Buses
-----

Each port owns one result-tag bus. A bus carries a valid tag, and a kill bit for
the tag that it carried two cycles before.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - port
     - tag on the bus
     - kill raised
     - kill source
   * - 0 to 4
     - S+1, from the grant
     - S+3
     - the copy broadcast in S+1 and was not confirmed in S+2
   * - 5
     - S+3, after confirmation
     - never
     - the tag is sent only once the operation is confirmed
   * - 6, 7
     - S+4 (load wakeup), or a writeback tag in a cycle without a load wakeup
     - S+6
     - ``lsu_cancel`` when age 2 holds the load's own wakeup

A writeback broadcast is never killed. A cancel that refers to a store, or to a
load without a destination, finds no load wakeup at age 2 and has no effect.

The scheduler keeps three cycles of history for each bus: the tag and its valid
bit at ages 1, 2 and 3, whether it was a load's own wakeup, and at age 3 whether
it was killed.

The readiness rule
------------------

Readiness is computed in four places by one rule: at dispatch, in every entry,
in the check stage and at a swap. A tag is present when

* the scoreboard marks it, or
* a bus at one of the ages allowed carried it with its valid bit and has not
  killed it.

Age 0 is the current cycle and ages 1 to 3 are the history. A tag at age 2 is
killed when its bus raises its kill in the current cycle, and a tag at age 3
when its kill was recorded. Ages 0 and 1 are never killed yet. The kill bits of
the current cycle include ``lsu_cancel``. Dispatch and swaps allow ages 0 to 3,
and the check stage allows ages 2 and 3 (the buses of S and S-1).

Copy drop and check stage
-------------------------

A copy is dropped in S+2 when its compared source was killed at age 2 in S, S+1
or S+2. In S+2 the check reads the other source, which is present when it is
invalid or when the rule above finds it. The copy is confirmed when it is not
dropped and the other source is present. A wrong guess is a missing other
source, whether or not the copy was also dropped.

The outputs take the decision at the end of S+2. The entry takes it one cycle
later, from the queue's S+3 register, so that ``lsu_cancel`` reaches only the
output valid bits, the kill bits and that register in its arrival cycle.

* Confirmed: the outputs are written at the end of S+2, the entry is freed at
  the end of S+3, and the credit pulse follows in S+4.
* Dropped without a wrong guess: the entry clears issued at the end of S+3 and
  waits again with its own ready tracking, which runs through S+1 to S+3 as in
  any cycle.
* Wrong guess: at the end of S+3 the entry clears issued, swaps its compared and
  other sources, takes its ready bit from the rule applied in S+3 to the new
  compared source over ages 0 to 3, stores the trained counter, and the
  training request is presented from the S+3 register. A kill of the old
  compared source only drops the copy.

A cancelled entry can therefore be picked again from S+4.

An entry keeps its age through a replay, so the replay is picked before younger
work. At most one entry per queue is freed per cycle, so one credit bit per
queue suffices. A failed check in a ready entry is an error and fires an
assertion, because only operations with both sources marked are written there.

Cancels ripple down a chain one level per cycle. A single-cycle producer that is
dropped in its S+2 raises its kill in S+3, which drops its consumer's copy in
that consumer's S+2, which raises the consumer's own kill one cycle later.

Scoreboard
==========

The scoreboard holds 256 bits, 1 when the value of the tag is present. Reset
marks every tag. A broadcast marks its tag when it leaves the three-cycle bus
history unkilled, so a result is always either on a bus in the history or in
the scoreboard, and the readiness rule is complete in every cycle. Every set
comes from registered history bits, so ``lsu_cancel`` never reaches the
scoreboard. A writeback tag is marked straight from its capture register,
because its broadcast may wait behind load wakeups, and a writeback broadcast
does not mark again.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - event
     - written at the end of
     - visible from
   * - dispatch of a new producer (clear), through the clear register
     - D2
     - D1 + 1 at dispatch, through the clear register, and D2 + 1 elsewhere
   * - single-cycle result (ports 0 to 4), broadcast in S+1
     - S+4, when not killed
     - S+5
   * - multiply result (port 5), broadcast in S+3
     - S+6
     - S+7
   * - load hit (ports 6 and 7), broadcast in S+4
     - S+7, when ``lsu_cancel`` was low in S+6
     - S+8
   * - writeback tag at the pin in cycle w
     - w + 1
     - w + 2

It has 20 read ports (12 for dispatch, 8 for the check stages), 10 set ports and
6 clear ports. A clear and a set of one tag in one cycle leave it clear. This
cannot happen under the tag reuse rule of section Contracts.

The clear ports are fed from the clear register, six tags with a valid bit each.
It is written at every edge: place s takes the destination tag of slot s of the
head group, valid when that slot was steered in the cycle with a valid
destination, so a tag stays exactly one cycle. Reset of ``clk`` empties it, and
at a reset edge the reset's mark of every tag wins over the clear ports. The
dispatch read ports see the register's tags as clear in the cycle after the
producer's D1 (section Readiness at write), and the check stages do not need to. A check stage reads a tag only for an
operation that names it as a source, and under the tag reuse rule no operation
that reads the previous producer of a tag is left when the tag is dispatched
again, while a reader of the new producer reaches its check stage at D1 + 4 of
that producer at the earliest.

Writeback buffer
================

A writeback tag is captured at the end of its pin cycle w into the writeback
buffer of its load pipe, which holds five tags including the capture register.
The scoreboard is set at the end of w + 1. The bus of that pipe carries the
oldest waiting tag in every cycle without a load wakeup, and the tag leaves the
buffer at the end of that cycle.

The load queue of that pipe does not pick in any cycle that starts with a tag
waiting (``wb_skip``). No new load wakeup can then be started, and the four
already in flight leave the bus free by w + 5 at the latest. The five places
cover that burst, so the buffer never overflows, even with ``wb_valid`` high in
every cycle. An overflow fires an assertion. When a writeback tag and a load
wakeup want one bus in one cycle, the wakeup goes first and the tag waits.

Contracts
=========

The block relies on the rules below. The bench agents obey them, and the
interface specification gives the cycle of every signal.

Rename
------

* Rename sends an operation to queue q only when it holds a credit for q. It
  starts with ``ENTRIES`` credits per queue after reset and gets one back for
  each ``disp_credit[q]`` pulse.
* A group that waits stays unchanged until it transfers. In each cycle the
  predictor index pins describe the group that will be presented after the
  current one transfers.
* Tag reuse. Rename gives tag T to a new producer (its D0) only when all of the
  following hold: T's previous producer has left the block on ``iss_*`` or
  ``lsu_*``; for a load, its cancel window has passed or its writeback tag has
  been presented; every operation that reads T's previous value has left the
  block; and at least 8 cycles have passed since the last of the previous
  producer's issue cycle (S+3), the end of its cancel window (S+6, loads) and
  its writeback pin cycle w.

The block has no flush input. Operations of a wrong path drain through the
queues like any other and keep their tags until they leave. The 8-cycle gap
keeps every stale broadcast of T out of the bus history by the time a consumer
of the new producer is written. The latest such broadcast is a writeback tag
that waited until w + 5, which is older than age 3 by w + 9, the earliest D1 of
the new producer. The gap also keeps a scoreboard set of the old producer away
from the clear by the new one. The condition on readers keeps that clear away
from an operation that still waits for the old value, which would otherwise fail
its check, or fire the assertion of a ready entry.

Load/store unit
---------------

* The issue ports have no backpressure. An operation is presented for exactly
  one cycle (S+3) and never as a cancelled copy.
* ``lsu_cancel[i]`` in cycle t refers to the operation presented on load pipe i
  in cycle t - 3. It arrives late in the cycle (765 ps) and acts in that cycle.
  For a load with a destination it kills the load's wakeup and the scoreboard
  set. The load has then missed and must present its tag on ``wb_*``.
* A missed load presents its writeback tag no earlier than the cycle of its
  cancel. A tag presented in cycle w promises that its value can be read by any
  operation whose check stage (S+2) is at w + 2 or later. Writeback port i
  carries the loads of pipe i.

Configuration and counters
==========================

The AXI4-Lite slave runs on ``aclk`` and holds the configuration register
(``PRED_EN``, ``COUNT_EN``, both 1 after reset), a clear register for the
counters and read access to 16 event counters of 48 bits on ``clk``. A read of
the low word latches the upper 16 bits, which the high-word read returns, so a
carry between the two reads cannot corrupt the value. A clear request crosses to
``clk`` as a toggle with a mask, and a clear wins over an increment at the same
edge. The register map, the counting cycle of each event and the channel
behaviour are given in the interface specification, sections Registers and
Event counters.

Every event count passes through one register in front of the counter adders.
The steering bits behind counters 2 and 12 are registered once more, in the
dispatch logic, and counted in the next cycle. This takes the count out of D1,
where the path from the steering through the count into the event register
missed the clock by 321 ps at global routing.

Resets
======

Each reset is synchronous, active low, and clears its own domain only.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 128 ``clk`` cycles
     - dispatch buffer, queues and in-flight stages, scoreboard (every tag
       marked), bus history, writeback buffers, training registers, event counters,
       output valids and credits, and sweeps the predictor
   * - ``aresetn``
     - 2 ``aclk`` cycles
     - AXI4-Lite slave state, configuration register, counter-clear toggle and
       mask, upper-word latch

A reset of ``rst_n`` alone leaves the AXI4-Lite slave running. Its ready signals
stay low until the ``clk`` logic has left reset, and responses that were already
pending complete. A reset of ``aresetn`` alone leaves the scheduler running with
the configuration at its reset value. Transfers in flight on the slave are
abandoned without a response. Both resets together behave as each one alone in
its own domain, and the slave accepts a transfer only after both have ended.

Reset pipeline
--------------

``rst_n`` passes through four flops without reset, ``rst_stage[0]`` to
``rst_stage[3]``. The ``clk`` logic is cleared at every edge at which
``rst_stage[3]`` is low, the reset edges. When ``rst_n`` is sampled low at edges
k to k+N-1, the reset edges are exactly k+4 to k+N+3. ``aresetn`` passes through
one flop, and the ``aclk`` logic is cleared at every ``aclk`` edge at which that
flop is low.

The AXI ready flops (``awready``, ``wready``, ``arready``) are forced low at the
next ``aclk`` edge when any of these is low: ``aresetn`` at the pin,
the ``aresetn`` flop, ``rst_stage[0]`` and ``rst_stage[3]``. No handshake then
takes place at an ``aclk`` edge at which logic behind the slave is in reset,
whatever the ``clk`` phase in which ``rst_n`` falls. ``disp_ready`` is forced
low by ``rst_stage[0]`` and by the reset edges, so no group transfers at a
reset edge.

We derive the depth from the worst phase.

#. ``rst_n`` is first sampled low at edge k, and ``rst_stage[0]`` shows it from
   k + 1.
#. The ready flops change only at ``aclk`` edges, every other ``clk`` edge. The
   first ``aclk`` edge that sees ``rst_stage[0]`` low is k + 1 or k + 2. A
   handshake can still take place at that edge, since the flop was high during
   the cycle before it. The last handshake is at k + 2 at the latest.
#. A read accepted at k + 2 samples the counters at that edge, and a group
   presented on the dispatch port is last taken at k + 1 (``disp_ready`` falls
   with ``rst_stage[0]``).
#. The first reset edge is k + 4. Three stages would already put it after the
   last handshake at k + 2, and the fourth keeps one ``clk`` edge between them.
   A counter-clear write performed after k + 2 only meets counters that the
   reset clears anyway.

The ready flops use the earliest registered form of each reset for the same
reason. If they saw only the delayed resets, they would fall at the first reset
edge, and a handshake would still be taken there, one ``aclk`` cycle too late.
For ``aresetn`` only the pin is early enough, because the slave is cleared at
the ``aclk`` edge right after the pin is first sampled low. ``rst_stage[3]``
keeps the ready flops low until the last reset edge has passed, which
``rst_stage[0]`` alone would not cover for its last two edges. The valid flops
(``bvalid``, ``rvalid``) take the ``aresetn`` pin as well, so they are 0 from the
first edge that samples it low, and a write performed or a read accepted at that
edge gets no response.

After ``rst_n`` returns high (first sampled high at k + N), ``disp_ready`` rises
at the first edge after the last reset edge, k + N + 4, and the first group can
transfer at k + N + 5. The AXI ready flops rise at the first ``aclk`` edge at or
after k + N + 4, so the first AXI handshake is two ``clk`` edges later. After
``aresetn`` is first sampled high at ``aclk`` edge j, the ready flops rise at
j + 1 and the first handshake is at j + 2 (in ``aclk`` edges).

``rst_n`` must be low for 128 ``clk`` cycles for the predictor sweep. Every other
``clk`` state is cleared at the first reset edge. The slave holds no state deeper
than one register behind the ``aresetn`` flop, so one low sample already gives
it a reset edge. We require two ``aclk`` cycles to keep one cycle of margin.

Bus history at reset
--------------------

The history needs no reset of its own at the minimum length. The first reset
edge k + 4 clears every register that drives a bus: the grant registers of
queues 0 to 4 (their pickers are blocked while ``rst_stage[3]`` is low), the
issue register of port 5, and the load wakeup registers, writeback capture
registers and buffer counts of load pipes 0 and 1. Every bus is therefore
invalid in each cycle from k + 4 to the end of the reset. The history shifts by
one age at every edge, so even with no reset of its valid bits it holds the
following.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - after edge
     - age 1
     - age 2
     - age 3
   * - k + 4
     - the bus of the cycle before k + 4
     - age 1 from before k + 4
     - age 2 from before k + 4
   * - k + 5
     - invalid
     - the bus of the cycle before k + 4
     - age 1 from before k + 4
   * - k + 6
     - invalid
     - invalid
     - the bus of the cycle before k + 4
   * - k + 7
     - invalid
     - invalid
     - invalid

The fourth reset edge, k + 7, leaves every place invalid whatever the reset
does, and the minimum length gives reset edges up to k + 131 at least. Between
k + 4 and k + 7 nothing carries the history into lasting state. No group
enters, because ``disp_ready`` is low from k + 1 and the dispatch buffer is
cleared at k + 4. The write stages, entries, check stages and S+3 registers are
cleared at k + 4 and the pickers are blocked. The scoreboard marks every tag at
each reset edge, so the sets from age 3 change nothing. The reset of the valid
bits is therefore invisible at the ports for any reset of the specified length,
and also from a random power-up state, whose valid bits leave the history by
the fourth reset edge in the same way. The mutant that removes it survives the
bench for this reason.

Clocks and modes
================

* ``clk`` runs at 850 MHz (1.176 ns). ``aclk`` runs at 425 MHz (2.352 ns), is
  divided upstream and is synchronous to ``clk``, with its rising edges aligned
  to every other rising edge of ``clk``.
* Both clocks are timed together as synchronous clocks. Every crossing runs
  from a flop in one domain to a flop in the other and is timed in one ``clk``
  period. There is no multicycle path and no false path between them.
* The crossings are the configuration bits read by ``clk`` logic, the counter
  values read into the read-data register, the clear toggle and mask, and the
  reset stages seen by the AXI ready flops.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - mode
     - clocks
     - use
   * - ``func``
     - ``clk`` 850 MHz, ``aclk`` 425 MHz
     - ``scan_en`` = 0
   * - ``shift``
     - both 100 MHz
     - ``scan_en`` = 1, scan chains shift, port budgets 4.0 ns of the 10 ns
       period

Hold is checked at the fast corner with 8 ps uncertainty in both modes.

The clock tree is built by the flow's tree builder from the placed registers.
Before it is built, the clock pins of the 14 register files are taken off the
clock nets, so that the builder does not give them a macro tree of their own
well ahead of the flops. Afterwards each register file gets a leaf buffer of its
own beside its pins, a copy of the nearest leaf buffer fed from the same net.
Hung on that leaf net instead, the pins and their wire made it the slowest leaf
of the tree, so the port registers on it were the latest of the block and the
predictor read address missed hold by about 65 ps at FF. Buffers at the root of
``aclk`` bring its mean arrival to that of ``clk``. The builder places the
buffers of a gated net on an H-tree over the box of all its flops, so a leaf
buffer can stand on the far side of a register file from its flops, where the
router takes the wire round the macro. A leaf whose flops lie on both sides of
a register file is split with a copy of its buffer, and a leaf buffer with a
register file between it and its flops moves to them.
Other leaves stay where the builder put them. The builder hangs no dummy loads
on its leaves for balance. The leaf step takes only leaves of flops, and a
dummy load used to hide a leaf from it, as it did the dispatch slot control
leaves with the worst clock pin slew of several passes. Scan inputs that miss hold
after the tree get buffers of their own, because the flop that drives them
often drives a critical path too. Leaf buffers that arrived late on the global
routes were once fed from one level higher up the tree. With the dispatch group
gates split, that step cost 31 ps of setup and 36 ps of hold at global routing,
and it was taken out.

On the global routes, before setup repair, registers that miss setup where
they capture but have slack where they launch get a later clock. One to three
BUFx4f go between their leaf net and their clock pins, about 21 ps each at SS,
as far as the launch slack less 10 ps allows and never past the mean arrival
plus 48.8 ps, which is the port window of 5% of the period less 10 ps. The
write stage registers behind D1 and the entry ready bits behind ``lsu_cancel``
are the main ones. After hold repair, inputs that repair leaves behind get a
buffer straight in front of them: scan inputs, and data inputs with more than
60 ps of setup slack, such as the dispatch link registers behind the dispatch
ports.

Scan and clock gating
=====================

Every flop is in one of 16 scan chains, balanced to within one flop. The 10,512
flops of the design at 12 entries, with the write stages, the slot comparisons,
the clear register, the registered steering events and a training register per
predictor pair, give 16 chains of 657.
After the floorplan every flop becomes the kit's SDFH of the same drive, which
has only an inverted output, so each stage of a chain inverts the shifted data.
After global placement the chains are stitched by location, in a serpentine
over horizontal bands, with the ``aclk`` flops first in the order. One chain
therefore passes from ``aclk`` to ``clk`` flops, and a lockup latch (DLLx1, on
the clock of the launching flop, open while that clock is low) sits at that
point. Each ``scan_out`` bit is driven by a buffer from the last flop of its
chain. The scan ports stand in the RTL with the outputs tied low until
stitching. The macros are not in the chains.

Once the clock tree is built, the chains are stitched again in the same way
from a new order, before timing repair. The flops of each clock are grouped by
the leaf net on their clock pin, the leaves follow the serpentine by the centre
of their flops, and the flops of one leaf follow the direction of their band.
Neighbouring flops of a chain then share a leaf wherever the chain length
allows, so their shift paths see no skew, and only the steps from one leaf to
the next need hold buffers. The chain lengths, the ``aclk`` flops at the head
and the single lockup latch stay as before, and the latch is clocked from the
leaf of the flop that launches into it.

Clocks are gated only through ``iq_clock_gate``, which wraps the kit's ICGx1
with its test enable driven by ``scan_en``, so every flop shifts in ``shift``
mode. The gates are:

* one per entry, for the fields that change only at write or swap (tags, swap
  bit, PC index, counter, destination);
* the event counters;
* two per slot of each group register of the dispatch buffer, 12 per group;
* the issue registers of each port.

Valid, issued, ready, wake and age-matrix bits are not gated.

The two gates of a dispatch slot share the load enable of their group
register. One clocks the slot's control fields (queue, valid bits and tags)
with its comparisons against older slots, and the other its payload (op, PC
index and counter). The group registers are placed in slot order across almost
the whole core width. With one gate per group register, each gated clock
reached about 620 flops across the die and arrived late on the global routes,
which cost setup out of the group registers and hold into them. Each gate now
clocks at most 61 flops of one slot. The gates of the entries, swaps and
counters clock flops that lie within about 40 um of each other and keep one
gate each.

Floorplan
=========

The core is a rectangle of 1.6 to 1, wide, sized at the first synthesis for 46%
utilisation of cells and macros (section Sizes). The data flows from north to
south. Groups enter on the north edge, pass the predictor and the dispatch
logic, are written into eight queue columns in port order, and leave from issue
registers under their columns on the south edge. The regions below are given for
the 185 x 115 um estimate, with x from the west edge and y from the south edge.

.. list-table::
   :header-rows: 1
   :widths: 24 20 20 36

   * - region
     - x (um)
     - y (um)
     - contents
   * - predictor and dispatch band
     - 0 to 185
     - 77 to 115
     - three mirrored predictor pairs (slots 0 and 1, 2 and 3, 4 and 5), the
       dispatch buffer and steering in slot order west to east
   * - configuration
     - 0 to 18
     - 24 to 77
     - AXI4-Lite slave, configuration register, event counters, reset stages of
       ``aclk``
   * - queue columns Q0 to Q7
     - 18 to 185
     - 24 to 77
     - one column of about 21 um per queue in port order, the eight tag buses
       east to west across all columns, the scoreboard strip across the middle
   * - issue band
     - 18 to 185
     - 0 to 24
     - payload macros at the foot of their columns, issue registers, bus
       history, writeback buffers in the centre

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - pins
   * - north
     - ``disp_*`` in slot order west to east, ``disp_pc_*``, ``disp_ready``,
       ``disp_credit``, ``clk`` and ``rst_n`` at the centre
   * - south
     - ``iss_*`` ports 0 to 5 under their columns, ``wb_*`` at the centre
   * - east
     - ``lsu_*`` (ports 6 and 7, next to their columns) and ``lsu_cancel``
   * - west
     - ``axi_*``, ``aclk``, ``aresetn``, ``scan_en``, ``scan_in``,
       ``scan_out``

Macro placement:

* The six predictor copies stand in mirrored pairs along the north edge, each
  pair over the dispatch logic of its two slots. The macro pins lie on one long
  side, so the west copy of a pair is mirrored and both pin sides face a shared
  channel between them.
* Each payload macro stands at the foot of its queue column, with its pin side
  toward the issue registers of its port. Ports 6 and 7 sit next to the east
  edge.
* Macros are unrotated or mirrored only, on the placement grid, with a 2 um
  halo and channels wide enough for their pins.

Layout rules
============

Three rules are applied by script and reported together on the placed and the
routed design.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - rule
     - implementation
   * - one site of padding on each side of every cell with six or more pins,
       counted in its LEF with the supply pins (SDFHx1, ICGx1, NAND3, AOI21 and
       larger)
     - placement padding on those masters before global placement and before
       every detailed placement, with the outline sized for it
   * - every fourth M6 and M7 track free of block shapes, counted from the
       first track of each grid
     - obstructions on those tracks before the power grid and routing, and a
       LEF abstract that leaves them open
   * - clock trunk, from the root to the last buffer level, on M6 and M7 only
     - trunk nets routed on M6 and M7, leaf nets below, checked net by net
       (open: the global router applies its clock layer range to every clock
       net, and with M6 and M7 alone the first full pass did not converge, so
       clock nets now route on M4 to M7 until the trunk nets get a range of
       their own)

Power grid
==========

Signals use M1 to M7 and the supply uses M8 and M9. Below M8 a supply net has
only via stacks and short jogs, and no stack comes within reach of a reserved
track. The grid has four parts:

* M9 straps, 1.2 um wide, VDD and VSS in turn every 2.304 um, run from die edge
  to die edge and are the block's supply pins. Each net repeats every
  4.608 um, so a rail is tapped every 4.608 um.
* M8 straps, 0.24 um wide, lie on rails of their own net, VDD and VSS in turn
  every nine rows (2.43 um), and join the M9 straps. They stop at the halo of
  each register file, where they would cover stripes of the other net.
* Where a rail crosses an M9 strap of its net, a single-cut stack joins them.
* Each register file's M4 supply stripes are joined the same way, one stack
  where a stripe crosses an M9 strap of its net.

The reserved tracks repeat every 256 nm on M6 and M7. A stack stands on the M7
track in the middle of a gap between two reserved M7 tracks, 128 nm from each.
Above M5 it stands on the nearest M6 track that is not reserved. A wire on a
reserved M6 track keeps 48 nm clear on each side (half its width and the
minimum spacing). On the next track, 64 nm away, the stack's 32 nm M6 pad ends
48 nm from the reserved track, so it just clears it. A pad on a track also
leaves both neighbouring tracks open, where one between two tracks would block
both. The step on M5 from the rail or stripe to that track is at most 64 nm.

The M8 strap width follows from the same step. A stack on the next rail of the
other net may stand 270 - 64 = 206 nm from a strap's centre line, with its M8
pad reaching 20 nm towards it and 40 nm of spacing, so the strap is at most
2 x 146 = 292 nm wide. A stack on the strap's own rail must stay inside it,
which needs at least 2 x (64 + 20) = 168 nm.

The static IR-drop limit is 3% per rail, 18.9 mV at 0.63 V, at the power of the
workload run. The macros are counted at 1.2 mW per 128x64 predictor macro and
0.6 mW per 32x46 payload macro, 12 mW for the fourteen. These powers are
assumed, since the macros have no power model.

Timing budgets
==============

All budgets hold at SS, 0.63 V, 100 C, with 5% OCV on cells, nets and clock and
the uncertainties below. Port budgets are counted from the mean clock arrival at
the port registers, so the insertion delay of the clock tree lies outside them,
and the port registers are held within 5% of the period of that mean.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - ``clk`` period
     - 1176 ps
   * - setup uncertainty
     - 35 ps
   * - hold uncertainty
     - 8 ps, checked at FF
   * - OCV
     - 5%
   * - macro arcs
     - derated by the kit's flop ratio between the typical library and each
       corner (about 1.40 at SS and 0.75 at FF from the LVT flop's clock-to-Q),
       with at least 10%. Delay and setup arcs take it at each corner. Hold
       checks take the slow figure at SS and keep the typical 50 ps at FF

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - ports
     - budget outside
     - direction
   * - ``lsu_*``
     - 765 ps
     - in and out
   * - ``disp_*``
     - 530 ps
     - in
   * - ``iss_*``
     - 470 ps
     - out
   * - ``wb_*``
     - 590 ps
     - in
   * - ``axi_*``
     - 940 ps
     - in and out, on ``aclk``
   * - ``aresetn``
     - 940 ps
     - in, on ``aclk``
   * - every other port (``disp_ready``, ``disp_credit``, ``rst_n``)
     - 765 ps
     - in and out

Every path that starts or ends at a macro (predictor read address and data,
payload write and read) is timed through that derate on a typical-only model, so
its figures are estimates.

Every input is captured by a flop close to its pin, and every output is driven by
a flop close to its pin. There is no path from port to port. The exceptions are
``lsu_cancel``, which acts in its arrival cycle, ``disp_pc_index``, which
goes to the predictor read address through the capture select, and the slot
fields ``disp_valid``, ``disp_queue``, ``disp_dst_*`` and ``disp_src*``, which
pass through the slot comparisons of D0 on their way into the dispatch buffer.

Derivations
-----------

We use the kit's SS LVT flop at a typical load, about 70 ps from clock to Q and
about 15 ps of setup.

``lsu_cancel``
   The cancel arrives 765 ps after the clock and must clear the ready bits of
   all 128 entries and of the eight write stages, reach the dispatch readiness
   and the eight check stages. 1176 - 765 - 35 = 376 ps remain. The setup of
   the ready flop leaves 361 ps, and the 5% derate leaves about 340 ps of path.
   Each queue makes its own kill bits of the two load buses from the cancel and
   the register that marks a load wakeup of two cycles before, so one net per
   cancel bit runs from the east edge to the eight columns, and each column
   fans it out to its own selects (about 270 pins) from there.

Issue outputs
   1176 - 470 - 35 = 671 ps lie between the mean clock arrival at the issue
   register and the pin. After the 5% derate about 640 ps remain for clock to Q
   and the wire to the pin, a little under 650 ps. The issue registers therefore
   sit in the south band under their columns.

Dispatch inputs
   1176 - 530 - 35 = 611 ps remain from the pin to the dispatch buffer, and
   about 565 ps after setup and derate. The tightest path runs from
   ``disp_valid`` through the capture select into the read address of the
   predictor macros. Its figure rests on the macros' typical-only Liberty and
   is an estimate. The slot comparisons compare the destination of slot 0 with
   the sources of slot 5, whose pins lie about 175 um apart on the north edge.
   That wire and an 8-bit compare must fit in the same 565 ps, so the compares
   are placed in the band under the pins. Its figure is known only from
   placement.

Catch-all outputs
   ``disp_ready`` and ``disp_credit`` have 1176 - 765 - 35 = 376 ps, so they are
   flops next to their north pins.

Wakeup and select loop
   The loop runs from the grant flop through the 16-to-1 tag mux, across the
   bus of eight columns, through the compare, the OR of eight matches, the
   request and the 16-entry age pick, back into the grant flop, in one cycle.
   1176 - 35 - 15 = 1126 ps, less the 5% derate, leave about 1070 ps. The
   allocation below is our target for the first placement and rests on no
   measured path yet.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - allocation (ps)
   * - grant flop, clock to Q
     - 70
   * - one-hot 16-to-1 tag mux (AND-OR)
     - 110
   * - bus across the eight columns, buffered
     - 300
   * - 8-bit compare and OR of eight buses
     - 150
   * - ready and request
     - 40
   * - 16-entry age pick
     - 180
   * - grant enable into the grant flop
     - 40
   * - reserve for skew and repair
     - 180

If placed timing misses, the first remedies lie in the RTL: a one-hot grant
driving an AND-OR tag mux, the match OR ahead of the age pick, and a flatter
pick tree.

Vt rule
-------

LVT cells may be used without limit. SLVT cells make up at most 28% of the
cells, for the chip's leakage budget.

Sizes
=====

Cells
-----

The planned size is that of the flat synthesis which the flow runs, at
``ENTRIES`` = 12. On commit 03024b4 (RTL of de27964) it gives 85,470 standard
cells, 10,512 of them flops, and the 14 register file macros. The standard
cells take 10,991 um² by their Liberty area. Of these cells,
80,728 sit at the top level and 4,742 in the 32 kill selects and the three
predictor write ports, which the RTL keeps as modules of their own. The
count includes 8,356 buffers from the mapper, which the flow removes at the
floorplan.

The bus lookup on both group registers (in ``iq_dispatch``) and the kill bits
per queue (in ``iq_queue``) were added after the freeze for timing. The flow's
synthesis gives 80,742 cells before them (fifth full pass), 87,811 with the
lookup (sixth full pass) and 87,685 with both (trial ``lk``). The split by unit
below was not run again.

For the split by unit we ran the same synthesis script with
``SYNTH_HIERARCHICAL=1`` and ``SYNTH_MINIMUM_KEEP_SIZE=0``, so that every module
is kept. Hierarchical synthesis optimises less across unit boundaries, so its
units add up to 2,281 cells (2.7%) and 114 flops more than the flat total. The
flops that the flat run saves are in the queues, ``iq_issue`` and ``iq_csr``.
The table gives the units of the hierarchical run, with both totals at the
bottom. Clock gates are counted in their units (168 in the queues, 24 in
dispatch and 32 in ``iq_csr``), and the shares are of the hierarchical total.

.. list-table::
   :header-rows: 1
   :widths: 36 16 12 16 20

   * - unit
     - cells
     - flops
     - other cells
     - share
   * - ``iq_queue``, all eight
     - 39,375
     - 6,992
     - 32,383
     - 44.9%
   * - ``iq_queue``, one
     - 4,866 to 5,100
     - 874
     - 3,992 to 4,226
     - 5.5 to 5.8%
   * - ``iq_kill_select``, four per queue
     - 4,112
     - 0
     - 4,112
     - 4.7%
   * - ``iq_dispatch``
     - 21,062
     - 1,342
     - 19,720
     - 24.0%
   * - ``iq_scoreboard``
     - 12,971
     - 256
     - 12,715
     - 14.8%
   * - ``iq_csr``
     - 5,522
     - 939
     - 4,583
     - 6.3%
   * - ``iq_issue``
     - 2,445
     - 948
     - 1,497
     - 2.8%
   * - ``iq_predictor`` with its three ``iq_pred_write``
     - 2,010
     - 144
     - 1,866
     - 2.3%
   * - ``iq_pred_write`` alone, three
     - 630
     - 66
     - 564
     - 0.7%
   * - ``iq_reset``
     - 9
     - 5
     - 4
     - below 0.1%
   * - ``iq_payload_ram`` (8) and ``iq_pred_ram`` (6)
     - 8
     - 0
     - 8
     - below 0.1%
   * - top level
     - 237
     - 0
     - 237
     - 0.3%
   * - total by unit
     - 87,751
     - 10,626
     - 77,125
     - 100%
   * - flat synthesis
     - 85,470
     - 10,512
     - 74,958
     - 97.4%

Queues 1 to 4 map to 4,866 cells each, queues 5 and 6 to 4,907, queue 7 to
4,997 and queue 0 to 5,100. The register file wrappers hold one tie cell each
besides their macro. The scoreboard has only 256 flops, but its 20 read ports,
10 set ports and 6 clear ports take the rest of its cells.

The queues and their kill selects make up half of the cells (49.6%), and they
scale with ``ENTRIES``. The first synthesis at 16 entries gave 79,045 cells
against the 50,000 placed cells of the requirements, so ``ENTRIES`` was set to
12, the smallest legal value. The issue rate does not depend on it. The
estimate of the plan, about 49,000 cells at 12 entries, was low mostly in
dispatch and the scoreboard, which it put at 9,000 and 1,000 cells. The runs
are in the run table.

Placement, scan, the clock tree and repair add cells on top of synthesis. The
last routed design is that of the second full pass (commit 134eef9). Its final
report counts 94,078 cells without the 4,897 tap cells, the fill and the
macros, and they follow from its synthesis as below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cells
   * - flat synthesis, kept modules included
     - 81,487
   * - mapper buffers removed at the floorplan
     - -8,067
   * - tie cells
     - 390
   * - scan lockup latch and scan-out buffers
     - 17
   * - port buffers
     - 1,250
   * - clock tree buffers (1,495) and inverters (507)
     - 2,002
   * - hold buffers (351 at placement, 7,527 at the tree)
     - 7,878
   * - other repair buffers (slew, capacitance, long wires, setup)
     - 9,121
   * - routed design
     - 94,078

Scan replaces each flop by a scan flop of the same drive, so scan itself adds
only the lockup latch and 16 buffers. That pass had no separate buffers on scan
inputs. The tree stage now stitches the chains again by clock leaf and buffers
the scan inputs that still miss hold, which took 622 buffers in its trial (run
record Scan reorder trial). Four RTL changes have gone in since the second full
pass (the dispatch split, clock gates per dispatch slot, registered steering
events and training per predictor pair), and the flat synthesis has grown from
81,487 to 85,470 cells.

Outline
-------

The first outline followed from the estimate of the plan, before any synthesis.

* Cells: about 12,000 flops, scan flops of 0.36 um² after scan insertion, and
  about 45,000 other cells averaging about 0.065 um², give about 0.128 um² per
  cell and 7,300 um² in all.
* Macros: six predictor macros of 8.36 x 33.6 um and eight payload macros of
  6.08 x 16.8 um give 2,500 um².
* At 46% utilisation the core needs (7,300 + 2,500) / 0.46 = 21,300 um². At
  1.6 to 1 this is about 185 x 115 um.

Padding of one site on each side of about 30,000 padded cells and the 2 um
macro halos take a further 900 um² and 2,000 um², so the rows outside the halos
are filled to about 49%. These figures rest on that estimate.

The outline was fixed at RTL freeze from the synthesis at 12 entries: a core of
210.816 x 131.760 um in a die of 215.136 x 136.080 um, with the height on the
2.16 um grid. It does not change after.

Pins
----

Pins on the north and south edges use M5 and pins on the east and west edges use
M4, both at a 48 nm pitch.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - edge
     - pins
     - length (um)
     - tracks
     - use at two tracks per pin
   * - north
     - 551
     - 185
     - 3,850
     - 29%
   * - south
     - 462
     - 185
     - 3,850
     - 24%
   * - east
     - 150
     - 115
     - 2,390
     - 13%
   * - west
     - 141
     - 115
     - 2,390
     - 12%

The north edge is the densest. Its 462 dispatch data pins and 72 index pins
spread over the whole width, in the slot order of the dispatch logic below
them, so no edge limits the outline.

Verification
============

The testbench is written from this specification and the interface
specification, and a reference model predicts every output cycle by cycle. The
replay rules are model-checked in Murphi before the queue RTL is written, in a
protocol model of the messages between rename, the scheduler and the load/store
unit, and in a pipeline model of two small queues cycle by cycle.

Two runs start from random values in every flop and memory bit, one with both
resets low from power-up and one with ``aresetn`` alone first and ``rst_n``
alone after it. Each then applies ``rst_n`` for exactly 128 ``clk`` cycles and
``aresetn`` for exactly two ``aclk`` cycles, alone and together, in traffic.
Through the end of every reset a group of six ready operations and an AXI4-Lite
read and write wait at the ports, and they must transfer at the first edge that
section Reset pipeline allows. Before ``rst_n`` has acted, only the registers of
the ``aclk`` domain are read.

The workload run measures four figures.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - figure
     - meaning
     - limit
   * - ``dispatch_per_cycle``
     - operations dispatched per cycle over at least 1,000 cycles of six
       operations to distinct queues with credit and ready sources
     - at least 6
   * - ``issue_per_cycle``
     - confirmed issues per cycle over at least 12 cycles, when all eight
       queues hold work that one writeback tag releases
     - at least 8
   * - ``dependent_issue_gap_cycles``
     - largest gap in cycles between the issues of a single-cycle producer and
       its dependent in a chain without contention
     - at most 1
   * - ``dispatch_to_issue_cycles``
     - largest count of clock edges from a dispatch transfer to the issue
       transfer of that operation, with ready sources and no contention
     - at most 6

Each operation is confirmed once and at most six enter per cycle, so confirmed
issues cannot exceed six per cycle over a long run. The issue rate is therefore
a burst figure. The expected values from the pipeline are 6, 8, 1 and 6, so the latency sits
at its limit.

Open points
===========

* The RTL is frozen. A later change needs a reason from a report, a review or a
  failing test, and the run record that gives it.
* The cell power of the workload run, and so the IR-drop margin, is not known
  before the first placement.
* The results of the protocol and pipeline models, and what each leaves out,
  are to be added here once they have run.
