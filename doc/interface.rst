==================================
Capua-IQ interface specification
==================================

Capua-IQ connects to rename on the north edge, to the integer execution ports
and the load writeback on the south edge, to the load/store unit on the east
edge and to an AXI4-Lite master on the west edge. This document gives every top
port, the transfer rules of each interface, the registers and the event
counters, fully enough to verify the block from its pins. The behaviour behind
the ports is described in the Capua-IQ specification.

Conventions
===========

* All ports are scalars or packed vectors. A field of slot s or port p with width
  W occupies bits ``[s*W +: W]`` of its vector.
* Slot 0 is the oldest operation of a group in program order.
* Issue ports 0 to 5 appear on ``iss_*`` at index p. Issue ports 6 and 7 are
  load pipes 0 and 1 and appear on ``lsu_*`` at index p - 6.
* Inputs are sampled at rising edges of their clock. Every output is driven by a
  flop. ``lsu_cancel`` and the predictor index act in the cycle in which they
  arrive, the dispatch slot fields pass through the slot comparisons on their
  way into the dispatch buffer, and every other input is captured by a flop
  near its pin.
* A cycle is named by the edge that ends it. A register written at the end of a
  cycle is visible in the next one.
* Budgets are the delays outside the block, counted from the mean clock arrival
  at the port registers, in ``func`` mode at SS. In ``shift`` mode every port has
  4.0 ns of the 10 ns period.
* When a valid bit is 0, the fields that it qualifies carry no meaning.

Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 10 10 50

   * - name
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 765 ps
     - reset of the ``clk`` domain, synchronous, active low, at least 128
       cycles
   * - ``aclk``
     - in
     - 1
     -
     -
     - AXI4-Lite clock, 425 MHz, rising edges on every other ``clk`` rising edge
   * - ``aresetn``
     - in
     - 1
     - ``aclk``
     - 940 ps
     - reset of the ``aclk`` domain, synchronous, active low, at least 2 cycles
   * - ``scan_en``
     - in
     - 1
     - both
     - 765 ps
     - scan shift enable and test enable of every clock gate, 0 in ``func``
   * - ``scan_in``
     - in
     - 16
     - both
     - 4.0 ns
     - chain inputs, bit i starts chain i, used in ``shift``
   * - ``scan_out``
     - out
     - 16
     - both
     - 4.0 ns
     - chain outputs, bit i ends chain i

Before the chains are stitched after placement, ``scan_in`` is unread and
``scan_out`` is 0.

Dispatch
--------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 8 8 52

   * - name
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``disp_valid``
     - in
     - 6
     - ``clk``
     - 530 ps
     - slot s carries an operation
   * - ``disp_queue``
     - in
     - 18
     - ``clk``
     - 530 ps
     - 3 per slot, queue (issue port) 0 to 7 of the operation
   * - ``disp_dst_valid``
     - in
     - 6
     - ``clk``
     - 530 ps
     - the operation has a destination
   * - ``disp_dst_tag``
     - in
     - 48
     - ``clk``
     - 530 ps
     - 8 per slot, destination tag
   * - ``disp_src1_valid``
     - in
     - 6
     - ``clk``
     - 530 ps
     - the operation has a first source
   * - ``disp_src1_tag``
     - in
     - 48
     - ``clk``
     - 530 ps
     - 8 per slot, first source tag
   * - ``disp_src2_valid``
     - in
     - 6
     - ``clk``
     - 530 ps
     - the operation has a second source
   * - ``disp_src2_tag``
     - in
     - 48
     - ``clk``
     - 530 ps
     - 8 per slot, second source tag
   * - ``disp_op``
     - in
     - 276
     - ``clk``
     - 530 ps
     - 46 per slot, payload word, opaque to the block
   * - ``disp_pc_valid``
     - in
     - 6
     - ``clk``
     - 530 ps
     - slot s of the next group has a predictor index
   * - ``disp_pc_index``
     - in
     - 72
     - ``clk``
     - 530 ps
     - 12 per slot, predictor index of the next group (row ``[11:5]``,
       counter ``[4:0]``)
   * - ``disp_ready``
     - out
     - 1
     - ``clk``
     - 765 ps
     - a group presented in this cycle transfers at its end
   * - ``disp_credit``
     - out
     - 8
     - ``clk``
     - 765 ps
     - bit q pulses for one cycle for each freed entry of queue q

Issue ports 0 to 5
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 8 8 52

   * - name
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``iss_valid``
     - out
     - 6
     - ``clk``
     - 470 ps
     - port p presents an operation in this cycle
   * - ``iss_op``
     - out
     - 276
     - ``clk``
     - 470 ps
     - 46 per port, payload word as dispatched
   * - ``iss_dst_valid``
     - out
     - 6
     - ``clk``
     - 470 ps
     - the operation has a destination
   * - ``iss_dst_tag``
     - out
     - 48
     - ``clk``
     - 470 ps
     - 8 per port, destination tag
   * - ``iss_src1_valid``
     - out
     - 6
     - ``clk``
     - 470 ps
     - first source valid, as dispatched
   * - ``iss_src1_tag``
     - out
     - 48
     - ``clk``
     - 470 ps
     - 8 per port, first source tag
   * - ``iss_src2_valid``
     - out
     - 6
     - ``clk``
     - 470 ps
     - second source valid, as dispatched
   * - ``iss_src2_tag``
     - out
     - 48
     - ``clk``
     - 470 ps
     - 8 per port, second source tag

Load/store unit and writeback
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 8 8 52

   * - name
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``lsu_valid``
     - out
     - 2
     - ``clk``
     - 765 ps
     - load pipe i presents an operation in this cycle
   * - ``lsu_op``
     - out
     - 92
     - ``clk``
     - 765 ps
     - 46 per pipe, payload word
   * - ``lsu_dst_valid``
     - out
     - 2
     - ``clk``
     - 765 ps
     - the operation has a destination (a load)
   * - ``lsu_dst_tag``
     - out
     - 16
     - ``clk``
     - 765 ps
     - 8 per pipe, destination tag
   * - ``lsu_src1_valid``
     - out
     - 2
     - ``clk``
     - 765 ps
     - first source valid
   * - ``lsu_src1_tag``
     - out
     - 16
     - ``clk``
     - 765 ps
     - 8 per pipe, first source tag
   * - ``lsu_src2_valid``
     - out
     - 2
     - ``clk``
     - 765 ps
     - second source valid
   * - ``lsu_src2_tag``
     - out
     - 16
     - ``clk``
     - 765 ps
     - 8 per pipe, second source tag
   * - ``lsu_cancel``
     - in
     - 2
     - ``clk``
     - 765 ps
     - bit i, the operation presented on pipe i three cycles before missed
   * - ``wb_valid``
     - in
     - 2
     - ``clk``
     - 590 ps
     - port i presents the tag of a load of pipe i that missed
   * - ``wb_tag``
     - in
     - 16
     - ``clk``
     - 590 ps
     - 8 per port, the tag

AXI4-Lite
---------

All AXI4-Lite ports are on ``aclk`` with a budget of 940 ps. The slave has no
protection inputs.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - name
     - dir
     - width
     - meaning
   * - ``axi_awvalid``
     - in
     - 1
     - write address valid
   * - ``axi_awready``
     - out
     - 1
     - write address ready, a flop
   * - ``axi_awaddr``
     - in
     - 12
     - byte address of the write
   * - ``axi_wvalid``
     - in
     - 1
     - write data valid
   * - ``axi_wready``
     - out
     - 1
     - write data ready, a flop
   * - ``axi_wdata``
     - in
     - 32
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - byte strobes, bit b for ``wdata[8b+7:8b]``
   * - ``axi_bvalid``
     - out
     - 1
     - write response valid
   * - ``axi_bready``
     - in
     - 1
     - write response ready
   * - ``axi_bresp``
     - out
     - 2
     - ``2'b00`` OKAY or ``2'b10`` SLVERR
   * - ``axi_arvalid``
     - in
     - 1
     - read address valid
   * - ``axi_arready``
     - out
     - 1
     - read address ready, a flop
   * - ``axi_araddr``
     - in
     - 12
     - byte address of the read
   * - ``axi_rvalid``
     - out
     - 1
     - read data valid
   * - ``axi_rready``
     - in
     - 1
     - read data ready
   * - ``axi_rdata``
     - out
     - 32
     - read data
   * - ``axi_rresp``
     - out
     - 2
     - ``2'b00`` OKAY or ``2'b10`` SLVERR

Bit packing
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 10 26 30

   * - field
     - W
     - bits of slot s or port p
     - slot 5 or port 5
   * - ``disp_valid``, ``disp_dst_valid``, ``disp_src1_valid``,
       ``disp_src2_valid``, ``disp_pc_valid``
     - 1
     - ``[s]``
     - ``[5]``
   * - ``disp_queue``
     - 3
     - ``[3s+2:3s]``
     - ``[17:15]``
   * - ``disp_dst_tag``, ``disp_src1_tag``, ``disp_src2_tag``
     - 8
     - ``[8s+7:8s]``
     - ``[47:40]``
   * - ``disp_pc_index``
     - 12
     - ``[12s+11:12s]``
     - ``[71:60]``
   * - ``disp_op``
     - 46
     - ``[46s+45:46s]``
     - ``[275:230]``
   * - ``iss_valid`` and the other 1-bit ``iss_*``
     - 1
     - ``[p]``
     - ``[5]``
   * - ``iss_dst_tag``, ``iss_src1_tag``, ``iss_src2_tag``
     - 8
     - ``[8p+7:8p]``
     - ``[47:40]``
   * - ``iss_op``
     - 46
     - ``[46p+45:46p]``
     - ``[275:230]``
   * - ``lsu_*`` and ``wb_*``, pipe i
     - 1, 8, 46
     - ``[i]``, ``[8i+7:8i]``, ``[46i+45:46i]``
     - pipe 1 at ``[1]``, ``[15:8]``, ``[91:46]``
   * - ``disp_credit``
     - 1
     - ``[q]`` for queue q
     - ``[7]`` for queue 7

Dispatch
========

Group transfer
--------------

A group transfers at the end of a cycle in which ``disp_ready`` is 1 and at
least one ``disp_valid`` bit is 1. Slots with ``disp_valid`` at 0 carry nothing,
and the valid slots need not be contiguous. ``disp_ready`` is a flop and can be
read by rename at the start of the cycle. It is 1 after an edge when the
dispatch buffer holds at most one group after that edge, so with every slot
writable a group can transfer in every cycle.

While ``disp_ready`` is 0 a presented group waits, and rename keeps it unchanged
until it transfers. A group may contain at most one operation for each credit
that rename holds.

Predictor index
---------------

``disp_pc_valid`` and ``disp_pc_index`` in a cycle describe the group that will
be presented in the next cycle after the current group transfers, or the next
group presented when none is presented now. They are read when ``disp_ready``
is 1 or no ``disp_valid`` bit is set, and ignored while a group waits. A slot
whose index is not valid uses the default prediction (src2 last) and does not
train the predictor. A wrong index affects only the prediction, never the
result.

Credits
-------

Rename holds ``ENTRIES`` credits per queue after reset. It spends one for each
operation it transfers to a queue and gets one back for each cycle in which
``disp_credit[q]`` is 1. A queue frees at most one entry per cycle, so a pulse
always means one credit. The pulse of an operation is in the cycle after its
issue cycle, one cycle after it is presented on ``iss_*`` or ``lsu_*``, because
the entry is freed at the end of that issue cycle.

Write timing
------------

A transferred group is steered into the queues from the next cycle on, in slot
order, at most one operation per queue per cycle, and each operation is written
into its entry one cycle after it is steered. An operation with ready sources
and no contention leaves on its port at the sixth edge after the edge at which
its group transferred, and is presented in the cycle that ends there. A group
that names one queue n times takes n cycles to steer, and a slot whose queue has no free entry of the kind it needs
waits with every younger slot of its group. Outside reset, ``disp_ready``
falls only when a second group is waiting behind the head.

Tag reuse
---------

Rename gives tag T to a new producer only when:

* T's previous producer has been presented on ``iss_*`` or ``lsu_*``;
* for a load, ``lsu_cancel`` of its pipe was 0 in its cancel cycle (three cycles
  after it was presented), or its tag has been presented on ``wb_*``;
* every operation that reads the previous value of T has been presented;
* at least 8 cycles have passed since the last of the previous producer's issue
  cycle, its cancel cycle (loads) and its writeback cycle.

The block has no flush input. Operations of a wrong path are issued like any
other and keep their tags until they have been presented.

Issue ports
===========

An operation is presented on its port for exactly one cycle, with its valid bit
at 1, and the receiving unit takes it at the end of that cycle. There is no
backpressure. Every presented operation is confirmed, so a cancelled copy is
never presented. The payload, the destination and both sources are given as
dispatched, with the sources in their original order.

The destination of a single-cycle port (0 to 4) must be readable by an operation
presented on any port one cycle later. A multiply result (port 5) must be
readable three cycles after the multiply is presented, and a load hit four
cycles after the load is presented. The block never presents an operation
earlier than that.

Load/store unit
===============

``lsu_cancel[i]`` in cycle t refers to the operation presented on pipe i in
cycle t - 3. It arrives up to 765 ps into the cycle and is used in that cycle.

* For a load with a destination, 1 means that the load missed. Consumers that
  started on its wakeup are cancelled and wait again, and its tag stays unmarked
  until its writeback.
* For a load, 0 means that it hit and its value is readable.
* For a store, an operation without a destination, or a cycle in which nothing
  was presented three cycles before, the bit has no effect.

A load that missed presents its tag on ``wb_*`` of its pipe, in the cycle of its
cancel or later. ``wb_valid[i]`` with ``wb_tag[i]`` in cycle w promises that the
value can be read by any operation presented at w + 3 or later. There is no
backpressure, and ``wb_valid`` may be 1 in every cycle. The block captures the
tag at the end of w and marks it ready at the end of w + 1. It broadcasts the
tag to the waiting operations by w + 5. After a reset of ``rst_n``, ``wb_*``
presents no tag of a load presented before the reset.

AXI4-Lite
=========

The slave samples its inputs only at rising edges of ``aclk``. Its ready and
valid outputs are flops. One read and one write may be in progress at a time,
and they proceed independently of each other.

Write address and write data
----------------------------

``axi_awready`` and ``axi_wready`` are flops. AW is accepted at an ``aclk`` edge
with ``axi_awvalid`` and ``axi_awready`` both 1, and W likewise. The two are
accepted independently and held. The write is performed at the first ``aclk``
edge at which both are held, which is one ``aclk`` edge after the later of the
two handshakes (AW and W accepted together at edge e are performed at the next
``aclk`` edge). At that edge the register is written, ``axi_bvalid`` is set with
``axi_bresp``, and the held address and data are released. ``axi_awready`` is 1 after an edge when
no address is held, no response is pending and no reset blocks the slave, and
``axi_wready`` likewise for the data.

Write response
--------------

``axi_bvalid`` stays 1 with a stable ``axi_bresp`` until an ``aclk`` edge with
``axi_bready`` at 1. The next address and data are accepted at the edge after
that, so a write completes at best every three ``aclk`` cycles.

Read address and read data
--------------------------

``axi_arready`` is a flop. At the ``aclk`` edge with ``axi_arvalid`` and
``axi_arready`` both 1, ``axi_rdata`` and ``axi_rresp`` are loaded from the
register at ``axi_araddr``, with counter values as they are just before that
edge, and ``axi_rvalid`` is set. ``axi_rvalid`` stays 1 with stable data until an
edge with ``axi_rready`` at 1. ``axi_arready`` is 1 after an edge when no read
data is pending and no reset blocks the slave, so a read completes at best every
two ``aclk`` cycles.

Blocking
--------

The three ready flops are cleared at the next ``aclk`` edge whenever either
domain behind the slave is in reset or about to enter it (section Reset). No
handshake on AW, W or AR takes place at an ``aclk`` edge at which any logic
behind the slave is in reset. ``axi_bvalid`` and ``axi_rvalid`` are cleared by
``aresetn`` (section Reset) and not blocked by ``rst_n``.

Registers
=========

The word address is ``addr[11:2]``. An address with ``addr[1:0]`` not 0, an
address not in the map, and a write to a read-only register give SLVERR. Such an
access has no effect, and a read with SLVERR returns 0.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 18 38

   * - offset
     - name
     - access
     - reset value
     - content
   * - 0x000
     - ``ID``
     - RO
     - constant
     - ``0x4951_1001`` for 16 entries
   * - 0x004
     - ``CONFIG``
     - RW
     - ``0x0000_0003`` (``aresetn``)
     - enables
   * - 0x008
     - ``COUNTER_CLEAR``
     - WO
     - reads 0
     - clear request per counter
   * - 0x100 + 8n
     - ``COUNT_LO`` n, n = 0 to 15
     - RO
     - 0 (``rst_n``)
     - bits [31:0] of counter n
   * - 0x104 + 8n
     - ``COUNT_HI`` n, n = 0 to 15
     - RO
     - 0 (``aresetn``)
     - upper-word latch

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - register
     - bits
     - field
   * - ``ID``
     - [31:16]
     - ``0x4951``
   * - ``ID``
     - [15:8]
     - ``ENTRIES``
   * - ``ID``
     - [7:0]
     - ``0x01``
   * - ``CONFIG``
     - [0]
     - ``PRED_EN``. At 1 the counter chooses the compared source of an
       operation whose readiness leaves the choice open. At 0 src2 is compared.
       Training continues either way.
   * - ``CONFIG``
     - [1]
     - ``COUNT_EN``. At 1 the event counters count.
   * - ``CONFIG``
     - [31:2]
     - read 0, writes ignored
   * - ``COUNTER_CLEAR``
     - [15:0]
     - bit n at 1 clears counter n. Byte 0 is taken when ``wstrb[0]`` is 1 and
       byte 1 when ``wstrb[1]`` is 1.
   * - ``COUNTER_CLEAR``
     - [31:16]
     - ignored
   * - ``COUNT_LO`` n
     - [31:0]
     - bits [31:0] of counter n. The read also copies bits [47:32] of counter n
       into the upper-word latch.
   * - ``COUNT_HI`` n
     - [15:0]
     - the upper-word latch, as loaded by the last ``COUNT_LO`` read of any
       counter
   * - ``COUNT_HI`` n
     - [31:16]
     - read 0

``CONFIG`` is written as a whole byte 0 when ``wstrb[0]`` is 1, and a write
without it changes nothing and answers OKAY. A written ``CONFIG`` value acts on
the ``clk`` logic from the ``clk`` cycle after the ``aclk`` edge of the write.

A write to ``COUNTER_CLEAR`` answers OKAY. The counters selected are cleared at
the ``clk`` edge after the ``aclk`` edge of the write. A read of a counter at
the next ``aclk`` edge or later returns the cleared value plus the events
counted since.

Event counters
==============

The 16 counters are 48 bits wide on ``clk`` and wrap at 2^48. The events of a
cycle are registered at the edge that ends it, while ``COUNT_EN`` is 1 in that
cycle, and the counter adds them at the next edge, so a counter shows an event
one ``clk`` edge after the end of the cycle named below. The register keeps the
late event decisions away from the 48-bit adders. Nothing is registered or
added at a reset edge of ``clk``. A clear request and a registered increment of
one counter at one edge leave it at 0.

.. list-table::
   :header-rows: 1
   :widths: 6 54 24 16

   * - n
     - event
     - counted at the end of
     - per cycle
   * - 0
     - cycles out of reset
     - every cycle
     - 1
   * - 1
     - group transfers (``disp_ready`` and any ``disp_valid``)
     - D0
     - 0 or 1
   * - 2
     - operations steered into the write stages
     - D1 + 1
     - 0 to 6
   * - 3
     - hold cycles, any ``disp_valid`` with ``disp_ready`` at 0
     - that cycle
     - 0 or 1
   * - 4
     - confirmed issues
     - S+3
     - 0 to 8
   * - 5
     - wrong guesses, the other source not present at the check
     - S+3
     - 0 to 8
   * - 6
     - copies dropped by a kill while the other source was present
     - S+3
     - 0 to 8
   * - 7
     - load cancels that killed a load wakeup
     - the cancel cycle
     - 0 to 2
   * - 8
     - writeback tags captured
     - the cycle after the pin cycle
     - 0 to 2
   * - 9
     - load picker skip cycles (a writeback tag waiting at the start of the
       cycle)
     - that cycle
     - 0 to 2
   * - 10
     - predictor training writes
     - the write cycle
     - 0 or 1
   * - 11
     - training requests dropped
     - S+3 of the request
     - 0 to 8
   * - 12
     - operations steered into ready entries
     - D1 + 1
     - 0 to 6
   * - 13
     - head-group cycles whose oldest slot not yet steered has no free entry
       of its kind
     - that cycle
     - 0 or 1
   * - 14
     - head-group cycles whose oldest slot not yet steered waits behind an
       older slot of its queue steered in the cycle
     - that cycle
     - 0 or 1
   * - 15
     - selects, counted from the grant registers
     - S+1
     - 0 to 8

Counters 2 and 12 register the steering bits of D1 and count them in the next
cycle, so their ``COUNT_EN`` is that of D1 + 1, and an operation steered in a D1
that ends at a reset edge is not counted. Counters 13 and 14 count in a cycle
with a head group in which some valid slot is not yet steered at the end of the
cycle. Exactly one of them counts, by the cause that blocks the oldest such
slot. When both block it, counter 14 counts. A wrong guess whose copy was also
killed counts in 5 and not in 6. A writeback tag captured at a reset edge is not
counted.

Requests on one resource
========================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a group naming one queue twice
     - the older slot is steered first and the younger one, with every slot
       after it, one cycle later
   * - a queue with no free entry of the kind an operation needs
     - the slot and every younger slot of its group wait, and a ready-kind
       operation takes a free wakeup entry when no ready entry is free
   * - several slots of one group waiting in one cycle
     - steered in slot order only
   * - a payload row read and written in one cycle
     - never happens, because a row is read only after its entry was granted
       and written only while its entry is held by the write stage, which
       follows a free
   * - a predictor row read and trained in one cycle
     - the read returns the old word
   * - training requests from several ports in one cycle
     - the lowest-numbered port is accepted, the others are dropped and
       counted
   * - a training request while the training register holds one
     - cannot happen, because the held request is written in the next cycle
       and at most one request is taken per cycle
   * - a writeback tag and a load wakeup wanting one bus
     - the wakeup goes first, the tag waits, and the load picker of that pipe
       skips every cycle that starts with a tag waiting
   * - several buses matching one entry in one cycle
     - the entry records the lowest-numbered bus
   * - several live matches for one source at dispatch or a swap
     - the oldest age wins, then the lowest-numbered bus
   * - a match and a kill on one entry in one cycle
     - the match wins and the entry is ready
   * - a kill of the old compared source in the cycle of a swap
     - the copy is dropped, and the entry's ready bit comes only from the new
       compared source
   * - several requesting entries in one queue
     - the oldest is granted
   * - a scoreboard set and clear of one tag in one cycle
     - the clear wins, and this cannot happen under the tag reuse rule
   * - AXI4-Lite read and write of one register at one ``aclk`` edge
     - the read returns the old value
   * - a counter clear and a registered increment at one edge
     - the counter becomes 0, and the increment is lost
   * - a ``COUNT_LO`` read and a clear of that counter at one ``aclk`` edge
     - the read returns the value before the clear
   * - a ``CONFIG`` write and the ``clk`` logic using it at one edge
     - the logic uses the old value at that edge and the new one from the next
       ``clk`` cycle

Reset
=====

Reset timing at the ports
-------------------------

``rst_n`` is sampled at every ``clk`` edge. When it is sampled low at edges k to
k+N-1 (N at least 128), the ``clk`` logic is cleared at the reset edges k+4 to
k+N+3.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - port
     - behaviour around ``rst_n``
   * - ``disp_ready``
     - 0 after every edge from k + 1 to k + N + 3, 1 after k + N + 4, so the
       last group before the reset can transfer at k + 1 and the first after it
       at k + N + 5
   * - ``disp_credit``
     - pulses of entries freed before k + 4 are still shown, and 0 after every
       reset edge
   * - ``iss_*``, ``lsu_*``
     - operations confirmed before k + 4 are still presented, and every valid
       is 0 after every reset edge
   * - ``wb_*``, ``lsu_cancel``
     - a tag captured before k + 4 is discarded at k + 4, and inputs at the
       reset edges are ignored
   * - AXI ready flops
     - 0 after every ``aclk`` edge from the first one after k (k + 1 or
       k + 2) up to the last one before k + N + 4, and 1 after the first
       ``aclk`` edge at or after k + N + 4, so the first handshake is at the
       ``aclk`` edge after that
   * - ``axi_bvalid``, ``axi_rvalid``
     - unchanged by ``rst_n``
   * - event counters
     - 0 after the first reset edge

``aresetn`` is sampled at every ``aclk`` edge. When it is sampled low at
``aclk`` edges j to j+M-1 (M at least 2), the slave is cleared at ``aclk`` edges
j+1 to j+M. The ready flops are 0 after edges j to j+M and 1 after j+M+1, so the
first handshake is at j+M+2. ``axi_bvalid`` and ``axi_rvalid`` are 0 after
every edge that samples ``aresetn`` low, that is from edge j. ``CONFIG`` reads
``0x3`` and the upper-word latch 0 after edge j+1. The ``clk`` logic keeps
running.

Rename must restore ``ENTRIES`` credits for every queue after a reset of
``rst_n`` and must not count any ``disp_credit`` pulse from before the first
reset edge. Pulses shown in the four cycles after ``rst_n`` is first sampled low
belong to entries that the reset frees. After the reset every tag is marked
ready and the bus history is empty, so the tag reuse rule starts afresh.

Reset during a transfer
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - transfer in progress
     - ``rst_n``
     - ``aresetn``
   * - dispatch group waiting (``disp_ready`` 0)
     - not transferred. Rename may keep it at the pins, and it transfers after
       the reset with the predictor index it was announced with, or rename
       presents it again later as a new group.
     - no effect
   * - dispatch group transferred at k + 1 or earlier
     - discarded at k + 4 with every operation not yet presented
     - no effect
   * - issue output presented in the cycle ending at k + 4 or earlier
     - complete, the receiving unit takes it
     - no effect
   * - writeback tag at the pin
     - captured tags are discarded at k + 4, which is harmless because every
       tag is marked ready
     - no effect
   * - ``lsu_cancel``
     - acts until k + 4, no effect after it because no load wakeup remains
     - no effect
   * - AXI idle
     - no handshake until the ready flops return
     - no handshake until j + M + 2
   * - AW held, W not yet
     - held, W is accepted after the ``clk`` reset and the write is performed
       then
     - discarded at j + 1, no write and no response
   * - W held, AW not yet
     - held, as above
     - discarded at j + 1, no write and no response
   * - AW and W both held
     - the write is performed at the next ``aclk`` edge; a counter clear that
       lands at or after the first reset edge is covered by the reset, which
       clears the counters anyway, and a configuration write is unaffected
       because the configuration belongs to the ``aclk`` domain
     - performed if the edge is j or earlier. A write performed at j gets no
       response, and the response of an earlier write is dropped at j.
   * - B pending
     - completes on ``axi_bready``
     - ``axi_bvalid`` falls at j without a handshake
   * - AR accepted
     - the read data are loaded at that edge, never later than k + 2, with the
       counters before reset
     - loaded if the edge is j or earlier. A read accepted at j gets no
       response, and the data of an earlier read are dropped at j.
   * - R pending
     - completes on ``axi_rready``
     - ``axi_rvalid`` falls at j without a handshake
   * - counter clear crossing to ``clk``
     - a clear written at k + 2 or earlier acts at the next ``clk`` edge,
       before the first reset edge
     - a clear written at j or earlier still acts, and the reset of the toggle
       and mask causes no clear
   * - counter read crossing to ``aclk``
     - reads value before the edge, so a read after the reset ends returns 0
       plus the events since
     - no effect on the counters

After ``rst_n`` ends, a group presented in the first cycle in which
``disp_ready`` is 1 transfers. After either reset ends, an AXI4-Lite request
presented in the first cycle waits for its ready and is then handled normally.
