package iq_bench_tests_pkg;
  import iq_tb_types_pkg::*;
  import iq_bench_pkg::*;

  // Cycles from the transfer cycle of a group (D0) to its earliest select
  localparam int TRANSFER_TO_SELECT = 3;

  function automatic bit [31:0] id_value();
    return {16'h4951, 8'(entries), 8'h01};
  endfunction

  class bench_tests extends bench_env;
    virtual iq_bench_if bench;
    string test_name;

    function new(bit [63:0] seed, virtual iq_bench_if bench_port, string name);
      super.new(seed);
      bench = bench_port;
      test_name = name;
      start_apart = 1'b0;
      if (name == "random_start") begin
        string start;
        if ($value$plusargs("start=%s", start))
          start_apart = start == "apart";
        rst_level = start_apart;
      end
    endfunction

    task finish_run();
      if (error_count == 0 && model.assertion_count() == 0)
        $display("BENCH PASS");
      else begin
        mismatch_summary();
        $display("BENCH FAIL %0d errors (%0d output mismatches), test %s, cycle %0d", error_count, mismatches, test_name, cycle);
      end
      $finish;
    endtask

    // ONE CLOCK CYCLE
    // Inputs are set and outputs read at the falling edge of clk. aclk does
    // not move at a falling clk edge, so its level there tells whether the
    // rising edge before was also an aclk edge.
    task tick();
      bench.drive = next_inputs();
      @(posedge bench.clk);
      @(negedge bench.clk);
      if (edge_done(bench.got, bench.aclk))
        finish_run();
    endtask

    task ticks(int count);
      for (int i = 0; i < count; i++)
        tick();
    endtask

    task wait_cycle(int target);
      while (cycle < target)
        tick();
    endtask

    task wait_left(bench_op op, int limit = 1500);
      int start = cycle;
      while (op.leave_cycle < 0) begin
        tick();
        if (cycle - start > limit) begin
          fail($sformatf("%s did not leave within %0d cycles", op.name(), limit));
          return;
        end
      end
    endtask

    task wait_axi(axi_request request, int limit = 1000);
      int start = cycle;
      while (!request.done) begin
        tick();
        if (cycle - start > limit) begin
          fail($sformatf("AXI %s of %h did not finish", request.write ? "write" : "read", request.address));
          return;
        end
      end
    endtask

    // Wait until every group has been written into the queues
    task settle(int extra = 3);
      int start = cycle;
      while (!rename.idle() && cycle - start < 1000)
        tick();
      ticks(extra);
    endtask

    task drain(int limit = 3000);
      int start = cycle;
      stop_random();
      while (!(rename.idle() && lsu.idle() && ports.outstanding == 0 && master.idle())) begin
        tick();
        if (cycle - start > limit) begin
          fail($sformatf("drain did not finish in %0d cycles (%0d ops in flight)", limit, ports.outstanding));
          ports.final_check();
          return;
        end
      end
      ticks(4);
    endtask

    // OPERATIONS AND GROUPS
    function bench_op op_on(int queue, bit dst = 1'b1, string label = "");
      bench_op op = new(queue, dst);
      op.label = label;
      return op;
    endfunction

    function bench_op ready_op(int queue, string label = "");
      bench_op op = op_on(queue, 1'b1, label);
      op.ready_source(0);
      return op;
    endfunction

    function bench_op missed_load(int queue, string label = "");
      bench_op op = op_on(queue, 1'b1, label);
      op.cancel_choice = 1;
      op.writeback_hold = 1'b1;
      return op;
    endfunction

    function void send_at(int not_before, bench_op a, bench_op b = null, bench_op c = null,
                                    bench_op d = null, bench_op e = null, bench_op f = null);
      bench_group g = new();
      bench_op list [6];
      int next = 0;
      list[0] = a;
      list[1] = b;
      list[2] = c;
      list[3] = d;
      list[4] = e;
      list[5] = f;
      g.not_before = not_before;
      foreach (list[i]) begin
        int s;
        if (list[i] == null)
          continue;
        s = list[i].slot;
        if (s < 0) begin
          while (g.slot_op[next] != null)
            next++;
          s = next;
        end
        g.slot_op[s] = list[i];
        g.pc_valid[s] = list[i].pc_valid;
        g.pc_index[s] = list[i].pc_index;
      end
      rename.pending.push_back(g);
    endfunction

    function void send(bench_op a, bench_op b = null, bench_op c = null,
                                 bench_op d = null, bench_op e = null, bench_op f = null);
      send_at(0, a, b, c, d, e, f);
    endfunction

    // A missed load with nothing else in flight: it leaves, its cancel passes,
    // and its writeback waits for free_writeback().
    task park_load(bench_op load);
      send(load);
      wait_left(load);
      wait_cycle(load.cancel_cycle + 1);
    endtask

    task park_loads(bench_op first, bench_op second);
      send(first, second);
      wait_left(first);
      wait_left(second);
      wait_cycle((first.cancel_cycle > second.cancel_cycle ? first.cancel_cycle : second.cancel_cycle) + 1);
    endtask

    // RESETS
    task power_on();
      rst_level = 1'b0;
      aresetn_level = 1'b0;
      ticks(8);
      aresetn_level = 1'b1;
      ticks(122);
      rst_level = 1'b1;
      ticks(8);
      if (model.size == 0) begin
        bit [31:0] id;
        bit [1:0] resp;
        axi_read(12'h000, id, resp);
        if (id[31:16] != 16'h4951 || id[7:0] != 8'h01 || resp != RESP_OKAY)
          fail($sformatf("ID register reads %h/%0d", id, resp));
        choose_size(int'(id[15:8]));
      end
    endtask

    task clk_reset(int length);
      rst_level = 1'b0;
      ticks(length);
      rst_level = 1'b1;
    endtask

    // aresetn changes only after an aclk edge
    task aclk_reset(int aclk_cycles);
      while (!last_edge_aclk)
        tick();
      aresetn_level = 1'b0;
      ticks(2 * aclk_cycles);
      aresetn_level = 1'b1;
    endtask

    // Tick until the next clk edge is (or is not) also an aclk edge
    task align(bit next_is_aclk);
      while (last_edge_aclk == next_is_aclk)
        tick();
    endtask

    // AXI HELPERS
    task axi_read(bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
      axi_request r = new(1'b0, address);
      master.push(r);
      wait_axi(r);
      data = r.read_data;
      response = r.response;
    endtask

    task axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, output bit [1:0] response);
      axi_request r = new(1'b1, address, data, strobe);
      master.push(r);
      wait_axi(r);
      response = r.response;
    endtask

    task expect_read(bit [11:0] address, bit [31:0] value, bit [1:0] response);
      bit [31:0] data;
      bit [1:0] resp;
      axi_read(address, data, resp);
      if (resp != response || data != value)
        fail($sformatf("AXI read of %h gave %h/%0d, expected %h/%0d", address, data, resp, value, response));
    endtask

    task expect_write(bit [11:0] address, bit [31:0] value, bit [3:0] strobe, bit [1:0] response);
      bit [1:0] resp;
      axi_write(address, value, strobe, resp);
      if (resp != response)
        fail($sformatf("AXI write of %h gave response %0d, expected %0d", address, resp, response));
    endtask

    // Counters are compared with the model through rdata
    task read_counters();
      bit [31:0] data;
      bit [1:0] resp;
      for (int n = 0; n < 16; n++) begin
        axi_read(12'h100 + 12'(8 * n), data, resp);
        axi_read(12'h104 + 12'(8 * n), data, resp);
      end
    endtask

    // WORKLOAD
    function void sustained_group(int index);
      bench_op ops [6];
      int skip_a = index % 8;
      int skip_b = (index + 4) % 8;
      int s = 0;
      for (int q = 0; q < QUEUES; q++) begin
        if (q == skip_a || q == skip_b)
          continue;
        ops[s] = op_on(q, rng.chance(90));
        if (rng.chance(60))
          ops[s].ready_source(0);
        if (rng.chance(60))
          ops[s].ready_source(1);
        if (rng.chance(50))
          ops[s].predict(rng.bits(12));
        s++;
      end
      send(ops[0], ops[1], ops[2], ops[3], ops[4], ops[5]);
    endfunction

    // One group of ready operations to the queues with the most credit left
    // after the groups already waiting
    function void top_up(int not_before);
      int left [QUEUES];
      bench_op ops [6];
      int n = 0;
      foreach (left[q])
        left[q] = rename.credits[q];
      foreach (rename.pending[i])
        foreach (rename.pending[i].slot_op[s])
          if (rename.pending[i].slot_op[s] != null)
            left[rename.pending[i].slot_op[s].queue]--;
      foreach (ops[j])
        ops[j] = null;
      for (int k = 0; k < QUEUES && n < 6; k++) begin
        int q = (cycle + k) % QUEUES;
        if (left[q] > 0) begin
          ops[n] = ready_op(q, "top-up");
          n++;
        end
      end
      if (n > 0)
        send_at(not_before, ops[0], ops[1], ops[2], ops[3], ops[4], ops[5]);
    endfunction

    task run_workload();
      int group_index = 0;
      int window_start;
      int window_ops;
      real dispatch_rate;
      real issue_rate;
      int best_window;
      int gap;
      int latency;
      int release_cycle;
      bench_op load;
      bench_op chain [$];
      bench_op batch [6];

      power_on();

      // SUSTAINED DISPATCH
      window_start = -1;
      window_ops = 0;
      for (int i = 0; i < 1060; i++) begin
        while (rename.pending.size() < 2)
          sustained_group(group_index++);
        if (i == 40) begin
          window_start = cycle;
          window_ops = dispatched_total;
        end
        tick();
      end
      window_ops = dispatched_total - window_ops;
      dispatch_rate = real'(window_ops) / real'(cycle - window_start);
      drain();

      // BURST RELEASED BY ONE WRITEBACK
      // Every wakeup entry waits on one missed load. The writeback also
      // makes queue 6 skip its first pick, so the other queues are topped up
      // with ready work through the credits that come back.
      load = missed_load(6, "burst load");
      park_load(load);
      for (int k = 0; k < wake_entries * 8 / 6; k++) begin
        for (int j = 0; j < 6; j++) begin
          batch[j] = op_on((k * 6 + j) % 8);
          batch[j].depend(1, load);
        end
        send(batch[0], batch[1], batch[2], batch[3], batch[4], batch[5]);
      end
      settle(4);
      release_cycle = cycle + 2;
      lsu.free_writeback(load, release_cycle);
      while (cycle < release_cycle + 12) begin
        if (rename.pending.size() < 2)
          top_up(release_cycle);
        tick();
      end
      drain();
      best_window = 0;
      for (int start = release_cycle; start < release_cycle + 30; start++) begin
        int sum = 0;
        for (int c = start; c < start + 12; c++)
          if (issues_at.exists(c))
            sum += issues_at[c];
        if (sum > best_window)
          best_window = sum;
      end
      issue_rate = real'(best_window) / 12.0;

      // DEPENDENT CHAIN
      for (int g = 0; g < 4; g++) begin
        for (int k = 0; k < 5; k++) begin
          batch[k] = op_on(k, 1'b1, "chain");
          if (chain.size() == 0)
            batch[k].ready_source(0);
          else
            batch[k].depend(1, chain[chain.size() - 1]);
          chain.push_back(batch[k]);
        end
        send(batch[0], batch[1], batch[2], batch[3], batch[4]);
      end
      drain();
      gap = 0;
      for (int k = 1; k < chain.size(); k++)
        if (chain[k].leave_cycle - chain[k-1].leave_cycle > gap)
          gap = chain[k].leave_cycle - chain[k-1].leave_cycle;

      // DISPATCH TO ISSUE
      latency = 0;
      for (int q = 0; q < QUEUES; q++) begin
        bench_op op = ready_op(q, "latency");
        send(op);
        wait_left(op);
        if (op.leave_cycle - op.dispatch_cycle > latency)
          latency = op.leave_cycle - op.dispatch_cycle;
        ticks(4);
      end
      for (int j = 0; j < 6; j++)
        batch[j] = ready_op(j + 1, "latency");
      send(batch[0], batch[1], batch[2], batch[3], batch[4], batch[5]);
      drain();
      for (int j = 0; j < 6; j++)
        if (batch[j].leave_cycle - batch[j].dispatch_cycle > latency)
          latency = batch[j].leave_cycle - batch[j].dispatch_cycle;

      read_counters();
      drain();
      ports.final_check();
      $display("FIGURE dispatch_per_cycle %0.3f", dispatch_rate);
      $display("FIGURE issue_per_cycle %0.3f", issue_rate);
      $display("FIGURE dependent_issue_gap_cycles %0d", gap);
      $display("FIGURE dispatch_to_issue_cycles %0d", latency);
    endtask

    // RANDOM TRAFFIC
    task run_random(int length, bit heavy);
      power_on();
      rename.random_traffic = 1'b1;
      rename.group_percent = heavy ? 80 : 60;
      rename.depend_percent = heavy ? 70 : 55;
      lsu.cancel_percent = heavy ? 55 : 25;
      lsu.delay_max = heavy ? 20 : 8;
      lsu.burst_percent = heavy ? 50 : 5;
      lsu.store_cancel_percent = heavy ? 20 : 5;
      random_axi = 1'b1;
      random_axi_percent = 20;
      for (int phase = 0; phase < 4; phase++) begin
        rename.slot_percent = phase == 2 ? 95 : 70;
        rename.same_queue_percent = phase == 1 ? 50 : 15;
        ticks(length / 4);
      end
      drain();
      read_counters();
      drain();
      ports.final_check();
    endtask

    // WAKEUP CASES
    // The other source of C is produced by B, picked d cycles after C (a
    // single-cycle B) or with its load wakeup d cycles after C's select.
    task other_source_case(bit load_b, int d);
      bench_op la = missed_load(6, "LA");
      bench_op lb = missed_load(7, "LB");
      bench_op a = op_on(0, 1'b1, "A");
      bench_op b = op_on(load_b ? 6 : 1, 1'b1, "B");
      bench_op c = op_on(2, 1'b1, "C");
      int wa;
      park_loads(la, lb);
      a.depend(1, la);
      b.depend(1, lb);
      c.depend(0, b);
      c.depend(1, a);
      send(a, b, c);
      settle();
      wa = cycle + 6;
      lsu.free_writeback(la, wa);
      lsu.free_writeback(lb, load_b ? wa + d - 3 : wa + 1 + d);
      wait_left(c);
      wait_left(b);
      $display("other source case load %0d d %0d: wb A %0d B %0d, A left %0d, B left %0d, C left %0d", load_b, d, la.writeback_cycle, lb.writeback_cycle, a.leave_cycle, b.leave_cycle, c.leave_cycle);
      drain();
    endtask

    // Y compares load L and loses the pick to k older consumers of L
    task cancel_in_select_case(int k);
      bench_op l = missed_load(6, "L");
      bench_op older [3];
      bench_op y = op_on(2, 1'b1, "Y");
      send(l);
      for (int i = 0; i < 3; i++) begin
        older[i] = null;
        if (i < k) begin
          older[i] = op_on(2, 1'b1, "older");
          older[i].depend(1, l);
        end
      end
      y.depend(1, l);
      send(older[0], older[1], older[2], y);
      wait_left(l);
      lsu.free_writeback(l, l.leave_cycle + 12);
      wait_left(y);
      $display("cancel in select case %0d: L left %0d cancel %0d, Y left %0d", k, l.leave_cycle, l.cancel_cycle, y.leave_cycle);
      drain();
    endtask

    // X is presented m cycles after load L leaves. For m = 1 X is in its
    // write stage (D2) in the cycle of L's cancel, with L's wakeup at age 2,
    // and for m = 2 it is steered (D1) in that cycle.
    task cancel_in_write_case(int m);
      bench_op l = missed_load(6, "L");
      bench_op x = op_on(3, 1'b1, "X");
      send(l);
      wait_left(l);
      x.depend(1, l);
      send_at(l.leave_cycle + m, x);
      lsu.free_writeback(l, l.leave_cycle + 14);
      wait_left(x);
      if (x.dispatch_cycle + 3 - m != l.cancel_cycle)
        fail($sformatf("bench: cancel in write case %0d missed its cycle (X transfer %0d, cancel %0d)", m, x.dispatch_cycle, l.cancel_cycle));
      $display("cancel in write case %0d: L left %0d cancel %0d, X steered %0d, written %0d, left %0d", m, l.leave_cycle, l.cancel_cycle,
               x.dispatch_cycle + 1, x.dispatch_cycle + 2, x.leave_cycle);
      drain();
    endtask

    // X compares the tag of a producer whose bus carries it "offset" cycles
    // after X's write stage (D2), so offset 0 must be caught by the write
    // stage itself. The producer is the writeback of parked load L (kind 0),
    // or is woken by it: a single-cycle operation (1), a multiply (2) or a
    // load that hits (3). Each is broadcast a fixed delay after the writeback.
    task write_stage_wakeup_case(int kind, int queue, int offset);
      int delay [4] = '{1, 2, 4, 5};
      bench_op l = missed_load(6, "L");
      bench_op p = null;
      bench_op x = op_on(queue, 1'b1, "X");
      int transfer;
      int broadcast;
      park_load(l);
      case (kind)
        1: p = op_on(0, 1'b1, "single-cycle producer");
        2: p = op_on(5, 1'b1, "multiply producer");
        3: p = op_on(7, 1'b1, "load producer");
        default: ;
      endcase
      if (p != null) begin
        p.depend(1, l);
        send(p);
        settle();
      end

      transfer = cycle + 8;
      x.ready_source(0);
      x.depend(1, p == null ? l : p);
      send_at(transfer, x);
      lsu.free_writeback(l, transfer + 2 + offset - delay[kind]);
      wait_left(x);

      case (kind)
        0: broadcast = l.writeback_cycle + 1;
        1: broadcast = p.leave_cycle - 2;
        2: broadcast = p.leave_cycle;
        default: broadcast = p.leave_cycle + 1;
      endcase
      if (broadcast - (x.dispatch_cycle + 2) != offset)
        fail($sformatf("bench: write stage wakeup case %0d/%0d missed its cycle (X transfer %0d, broadcast %0d)", kind, offset, x.dispatch_cycle, broadcast));
      $display("write stage wakeup case kind %0d queue %0d offset %0d: X transfer %0d, broadcast %0d, X left %0d", kind, queue, offset,
               x.dispatch_cycle, broadcast, x.leave_cycle);
      drain();
    endtask

    // X compares producer P, whose tag at age 2 is killed "offset" cycles
    // after X's write stage (D2). A single-cycle P compares load LA and guesses
    // wrong, because its other source LB missed, so its kill follows two
    // cycles after its broadcast. A load P misses and is cancelled.
    task write_stage_kill_case(bit load_producer, int offset);
      bench_op la = missed_load(6, "LA");
      bench_op lb = missed_load(7, "LB");
      bench_op p = load_producer ? missed_load(7, "P") : op_on(0, 1'b1, "P");
      bench_op x = op_on(3, 1'b1, "X");
      bit [47:0] guesses;
      int transfer;
      int kill;
      park_loads(la, lb);
      if (!load_producer)
        p.depend(0, lb);
      p.depend(1, la);
      send(p);
      settle();

      guesses = model.counter(5);
      transfer = cycle + 8;
      x.ready_source(0);
      x.depend(1, p);
      send_at(transfer, x);
      lsu.free_writeback(la, transfer + 2 + offset - (load_producer ? 7 : 4));
      wait_cycle(transfer + 16);
      if (load_producer)
        lsu.free_writeback(p, cycle + 1);
      lsu.free_writeback(lb, cycle + 2);
      wait_left(x);

      kill = load_producer ? p.cancel_cycle : la.writeback_cycle + 4;
      if (kill - (x.dispatch_cycle + 2) != offset)
        fail($sformatf("bench: write stage kill case %0d/%0d missed its cycle (X transfer %0d, kill %0d)", load_producer, offset, x.dispatch_cycle, kill));
      if (!load_producer && model.counter(5) == guesses)
        fail($sformatf("%s made no wrong guess", p.name()));
      $display("write stage kill case load %0d offset %0d: X transfer %0d, kill %0d, P left %0d, X left %0d", load_producer, offset,
               x.dispatch_cycle, kill, p.leave_cycle, x.leave_cycle);
      drain();
    endtask

    // Z compares load L and guesses wrong in the cycle of L's cancel, while
    // its other source P is broadcast around that swap
    task cancel_in_swap_case(int offset);
      bench_op l2 = missed_load(7, "L2");
      bench_op l = missed_load(6, "L");
      bench_op p = op_on(1, 1'b1, "P");
      bench_op z = op_on(2, 1'b1, "Z");
      park_load(l2);
      send(l);
      p.depend(1, l2);
      z.depend(0, p);
      z.depend(1, l);
      send(p, z);
      while (l.dispatch_cycle < 0)
        tick();
      lsu.free_writeback(l2, l.dispatch_cycle + TRANSFER_TO_SELECT + 3 + offset);
      wait_left(l);
      lsu.free_writeback(l, l.leave_cycle + 16);
      wait_left(z);
      wait_left(p);
      $display("cancel in swap case %0d: L left %0d cancel %0d, P left %0d, Z left %0d", offset, l.leave_cycle, l.cancel_cycle, p.leave_cycle, z.leave_cycle);
      drain();
    endtask

    // P0 guesses wrong, and its kill ripples down four dependents
    task kill_ripple_case(int late);
      bench_op lx = missed_load(6, "LX");
      bench_op ly = missed_load(7, "LY");
      bench_op chain [5];
      int wy;
      park_loads(lx, ly);
      for (int k = 0; k < 5; k++) begin
        chain[k] = op_on(k, 1'b1, "ripple");
        if (k == 0) begin
          chain[k].depend(0, lx);
          chain[k].depend(1, ly);
        end
        else
          chain[k].depend(1, chain[k-1]);
      end
      send(chain[0], chain[1], chain[2], chain[3], chain[4]);
      settle();
      wy = cycle + 2;
      lsu.free_writeback(ly, wy);
      lsu.free_writeback(lx, wy + late);
      wait_left(chain[4]);
      $display("kill ripple case %0d: writebacks %0d %0d, chain left %0d %0d %0d %0d %0d", late, ly.writeback_cycle, lx.writeback_cycle,
               chain[0].leave_cycle, chain[1].leave_cycle, chain[2].leave_cycle, chain[3].leave_cycle, chain[4].leave_cycle);
      drain();
    endtask

    // C compares LY and guesses wrong. Its other source X comes from P and is
    // broadcast d - 1 cycles after C's check, then killed at age 2. Loads K6
    // and K7 are cancelled d + 2 cycles after C's select, so for d = 1 both
    // load kills fall in C's swap cycle. A single-cycle P is woken by K6 and
    // dropped by its cancel. A load P is cancelled itself.
    task swap_kill_case(int consumer_queue, int producer_queue, int d);
      bench_op v0 = missed_load(6, "V0");
      bench_op v1 = missed_load(7, "V1");
      bench_op ly = missed_load(consumer_queue == 7 ? 6 : 7, "LY");
      bench_op k6 = missed_load(6, "K6");
      bench_op k7 = missed_load(7, "K7");
      bench_op p = producer_queue >= 6 ? missed_load(producer_queue, "P") : op_on(producer_queue, 1'b1, "P");
      bench_op c = op_on(consumer_queue, 1'b1, "C");
      int select_cycle;
      int t;

      // parked tags
      send(v0, v1, ly);
      wait_left(v0);
      wait_left(v1);
      wait_left(ly);
      wait_cycle(ly.cancel_cycle + 1);

      // K6 and K7 are picked two cycles after the V writebacks, a load P one
      // cycle later behind its K
      k6.depend(1, v0);
      k7.depend(1, v1);
      send(k6, k7);
      if (producer_queue >= 6)
        p.depend(1, producer_queue == 6 ? v0 : v1);
      else begin
        p.ready_source(0);
        p.depend(1, k6);
      end
      c.depend(0, p);
      c.depend(1, ly);
      send(p, c);
      settle();

      // release
      t = cycle + 2;
      lsu.free_writeback(v0, t);
      lsu.free_writeback(v1, t);
      lsu.free_writeback(ly, t + 5 - d);
      select_cycle = t + 6 - d;
      wait_cycle(t + 24);
      lsu.free_writeback(k6, cycle + 1);
      lsu.free_writeback(k7, cycle + 2);
      if (producer_queue >= 6)
        lsu.free_writeback(p, cycle + 6);
      wait_left(c);
      $display("swap kill case C %0d P %0d d %0d: C select due %0d, K6 left %0d, P left %0d, C left %0d", consumer_queue, producer_queue, d,
               select_cycle, k6.leave_cycle, p.leave_cycle, c.leave_cycle);
      drain();
    endtask

    // W and X on queue 0 compare load Y and wake on its bus in one cycle, and
    // X loses that pick to the older W. Load K leaves on Y's pipe one cycle
    // before Y and is cancelled in the next cycle, so the kill names K's tag
    // while X holds Y's at age 1, and X must issue one cycle after W. With
    // "both" a load on the other pipe is cancelled in the same cycle.
    // Consumers of the parked load H put W and X in entries "fillers" and
    // "fillers" + 1.
    task woken_entry_kill_case(int pipe, bit both, int fillers);
      bench_op h = missed_load(6, "H");
      bench_op k = missed_load(6 + pipe, "K");
      bench_op other = both ? missed_load(7 - pipe, "other K") : null;
      bench_op y = op_on(6 + pipe, 1'b1, "Y");
      bench_op w = op_on(0, 1'b1, "W");
      bench_op x = op_on(0, 1'b1, "X");
      park_load(h);
      for (int i = 0; i < fillers; i++) begin
        bench_op filler = op_on(0, 1'b1, "filler");
        filler.depend(1, h);
        send(filler);
      end
      w.depend(1, y);
      x.depend(1, y);
      if (both)
        send(k, other, y, w, x);
      else
        send(k, y, w, x);
      wait_left(x, 200);

      if (y.leave_cycle != k.leave_cycle + 1 || k.cancel_cycle != y.leave_cycle + 2 || w.leave_cycle != y.leave_cycle + 4
          || (both && other.cancel_cycle != k.cancel_cycle))
        fail($sformatf("bench: woken entry kill case %0d/%0d/%0d missed its cycle (K left %0d, Y left %0d, W left %0d)", pipe, both, fillers,
                       k.leave_cycle, y.leave_cycle, w.leave_cycle));
      if (x.leave_cycle != y.leave_cycle + 5)
        fail($sformatf("%s left in cycle %0d, expected %0d", x.name(), x.leave_cycle, y.leave_cycle + 5));
      $display("woken entry kill case pipe %0d both %0d entry %0d: Y left %0d, K cancel %0d, W left %0d, X left %0d", pipe, both, fillers + 1,
               y.leave_cycle, k.cancel_cycle, w.leave_cycle, x.leave_cycle);

      // release
      lsu.free_writeback(k, cycle + 1);
      if (both)
        lsu.free_writeback(other, cycle + 1);
      lsu.free_writeback(h, cycle + 2);
      drain();
    endtask

    // X compares load P and finds its wakeup at age 0 when steered (D1), so
    // the write stage holds it at age 1 and writes it at age 2. Loads K6 and
    // K7 leave one cycle before P, and those that "kills" selects are
    // cancelled in X's write stage. P is cancelled one cycle later, which
    // must clear X's ready bit, so X waits for P's writeback.
    task write_stage_age_case(int queue, bit [1:0] kills);
      bench_op k6 = kills[0] ? missed_load(6, "K6") : op_on(6, 1'b1, "K6");
      bench_op k7 = kills[1] ? missed_load(7, "K7") : op_on(7, 1'b1, "K7");
      bench_op p = missed_load(6, "P");
      bench_op x = op_on(queue, 1'b1, "X");
      send(k6, k7, p);
      wait_left(k6);
      x.depend(1, p);
      send_at(k6.leave_cycle + 1, x);
      wait_left(p);
      lsu.free_writeback(p, p.leave_cycle + 14);
      wait_left(x);

      if (x.dispatch_cycle != k6.leave_cycle + 1 || k7.leave_cycle != k6.leave_cycle || p.leave_cycle != k6.leave_cycle + 1
          || p.cancel_cycle != x.dispatch_cycle + 3)
        fail($sformatf("bench: write stage age case %0d/%0d missed its cycle (X transfer %0d, K6 left %0d, K7 left %0d, P left %0d)", queue, kills,
                       x.dispatch_cycle, k6.leave_cycle, k7.leave_cycle, p.leave_cycle));
      if ((kills[0] && k6.cancel_cycle != x.dispatch_cycle + 2) || (kills[1] && k7.cancel_cycle != x.dispatch_cycle + 2))
        fail($sformatf("bench: write stage age case %0d/%0d cancels missed the write stage (X transfer %0d, cancels %0d %0d)", queue, kills,
                       x.dispatch_cycle, k6.cancel_cycle, k7.cancel_cycle));
      if (p.writeback_cycle < 0 || x.leave_cycle <= p.writeback_cycle)
        fail($sformatf("%s left in cycle %0d, before the writeback of its source in cycle %0d", x.name(), x.leave_cycle, p.writeback_cycle));
      $display("write stage age case queue %0d kills %0d: X transfer %0d, P cancel %0d, writeback %0d, X left %0d", queue, kills,
               x.dispatch_cycle, p.cancel_cycle, p.writeback_cycle, x.leave_cycle);

      // release
      if (kills[0])
        lsu.free_writeback(k6, cycle + 1);
      if (kills[1])
        lsu.free_writeback(k7, cycle + 1);
      drain();
    endtask

    task run_wakeup_cases();
      int swap_pairs [6][2] = '{'{1, 4}, '{4, 1}, '{6, 1}, '{4, 6}, '{6, 7}, '{1, 6}};
      int write_stage_queues [3] = '{6, 7, 3};
      power_on();
      for (int d = 0; d <= 2; d++)
        foreach (swap_pairs[i])
          swap_kill_case(swap_pairs[i][0], swap_pairs[i][1], d);
      for (int kind = 0; kind < 2; kind++)
        for (int d = -3; d <= 3; d++)
          other_source_case(kind[0], d);
      for (int k = 0; k < 4; k++)
        cancel_in_select_case(k);
      for (int m = 1; m <= 5; m++)
        cancel_in_write_case(m);
      for (int offset = -3; offset <= 2; offset++)
        cancel_in_swap_case(offset);
      kill_ripple_case(6);
      kill_ripple_case(3);
      for (int pipe = 0; pipe < 2; pipe++)
        for (int both = 0; both < 2; both++)
          for (int fillers = 0; fillers < wake_entries - 1; fillers++)
            woken_entry_kill_case(pipe, both[0], fillers);
      foreach (write_stage_queues[i])
        for (int kills = 0; kills < 4; kills++)
          write_stage_age_case(write_stage_queues[i], 2'(kills));

      // A missed wakeup hangs its consumer, so these cases run last
      for (int offset = -1; offset <= 1; offset++) begin
        write_stage_kill_case(1'b0, offset);
        write_stage_kill_case(1'b1, offset);
      end
      for (int kind = 0; kind < 4; kind++)
        for (int offset = -2; offset <= 1; offset++) begin
          write_stage_wakeup_case(kind, 1, offset);
          write_stage_wakeup_case(kind, 7, offset);
        end
      drain();
      read_counters();
      drain();
      ports.final_check();
    endtask

    // DISPATCH CASES
    task slot_pair_groups();
      int rotation = 0;
      for (int i = 0; i < SLOTS - 1; i++)
        for (int j = i + 1; j < SLOTS; j++) begin
          bench_op ops [6];
          for (int s = 0; s < SLOTS; s++) begin
            ops[s] = op_on((s + rotation) % 8);
            ops[s].slot = s;
            if (s != j)
              ops[s].ready_source(rng.below(2));
          end
          ops[j].depend((i + j) % 2, ops[i]);
          if (rng.chance(50))
            ops[j].ready_source(1 - (i + j) % 2);
          if (ops[i].queue >= 6)
            ops[i].cancel_choice = (i + j) % 3 == 0;
          send(ops[0], ops[1], ops[2], ops[3], ops[4], ops[5]);
          rotation++;
        end
      drain();

      // both sources from older slots of the group
      for (int k = 0; k < 6; k++) begin
        bench_op ops [6];
        for (int s = 0; s < SLOTS; s++) begin
          ops[s] = op_on((s + k) % 8);
          if (s < 2)
            ops[s].ready_source(0);
        end
        ops[5].depend(0, ops[k % 3]);
        ops[5].depend(1, ops[3 + k % 2]);
        ops[3].depend(1, ops[0]);
        ops[4].depend(0, ops[1]);
        send(ops[0], ops[1], ops[2], ops[3], ops[4], ops[5]);
      end
      drain();
    endtask

    task same_queue_groups();
      int layouts [4][6] = '{'{3, 1, 3, 5, 3, 0}, '{2, 2, 2, 2, 2, 2}, '{6, 6, 7, 7, 0, 6}, '{4, 0, 1, 2, 3, 4}};
      for (int k = 0; k < 4; k++) begin
        bench_op ops [6];
        for (int s = 0; s < SLOTS; s++) begin
          ops[s] = op_on(layouts[k][s]);
          if (s > 0 && rng.chance(50))
            ops[s].depend(rng.below(2), ops[rng.below(s)]);
          else
            ops[s].ready_source(0);
        end
        send(ops[0], ops[1], ops[2], ops[3], ops[4], ops[5]);
      end
      drain();
    endtask

    // Consumers of a parked load fill the wakeup entries of a queue
    task fill_wakeup_entries(bench_op load, int queue);
      for (int k = 0; k < wake_entries; k++) begin
        bench_op op = op_on(queue);
        op.depend(1, load);
        send(op);
      end
      settle(2);
    endtask

    // A group waits behind a head group that has no free wakeup entry.
    // Its own counters come from index first and the next group's from
    // index second, so a slip shows as a different compared source.
    task held_group_case(int hold, bit [11:0] first, bit [11:0] second);
      bench_op block = missed_load(7, "block");
      bench_op la = missed_load(6, "LA");
      bench_op lb = missed_load(7, "LB");
      bench_op head = op_on(4, 1'b1, "head");
      bench_op filler = ready_op(1, "filler");
      bench_op held [2];
      bench_op after [2];
      int presented;
      park_load(block);
      park_loads(la, lb);
      fill_wakeup_entries(block, 4);
      head.depend(1, block);
      send(head, ready_op(2));
      send(filler);
      for (int k = 0; k < 2; k++) begin
        held[k] = op_on(k == 0 ? 0 : 3, 1'b1, "held");
        held[k].depend(0, la);
        held[k].depend(1, lb);
        held[k].predict(k == 0 ? first : second);
        after[k] = op_on(k == 0 ? 0 : 3, 1'b1, "after");
        after[k].depend(0, la);
        after[k].depend(1, lb);
        after[k].predict(k == 0 ? second : first);
      end
      send(held[0], held[1]);
      send(after[0], after[1]);
      while (held[0].present_cycle < 0)
        tick();
      presented = held[0].present_cycle;
      lsu.free_writeback(block, presented + hold);
      wait_cycle(presented + hold + 12);
      lsu.free_writeback(la, cycle + 2);
      lsu.free_writeback(lb, cycle + 8);
      drain();
    endtask

    // Train one index towards source 1 with a wrong guess
    task train_index(bit [11:0] index);
      bench_op lx = missed_load(6, "LX");
      bench_op ly = missed_load(7, "LY");
      bench_op trainee = op_on(0, 1'b1, "trainee");
      park_loads(lx, ly);
      trainee.depend(0, lx);
      trainee.depend(1, ly);
      trainee.predict(index);
      send(trainee);
      settle();
      lsu.free_writeback(ly, cycle + 1);
      lsu.free_writeback(lx, cycle + 9);
      drain();
    endtask

    // C compares its early source and guesses wrong, so it swaps and waits on
    // the late source, which is broadcast d cycles after the early one and
    // so after the swap. The late source is a load writeback, or an operation
    // on queue 3 that this writeback wakes. An index trained towards src1
    // makes C compare src1 first. The early load uses the other pipe than C,
    // because a writeback stops the picker of its own load queue for a cycle.
    // Waiting consumers of load H fill the lower wakeup entries, so C takes
    // entry "fillers". Loads K6 and K7, chosen by "kills", are cancelled in
    // C's swap cycle.
    task late_source_case(int queue, bit src1_first, bit late_op, int d, int fillers = 0, bit [1:0] kills = 2'b00);
      bench_op early = missed_load(queue == 6 ? 7 : 6, "early");
      bench_op late = missed_load(queue == 6 ? 6 : 7, "late");
      bench_op h = missed_load(7, "H");
      bench_op v0 = missed_load(6, "V0");
      bench_op v1 = missed_load(7, "V1");
      bench_op k6 = missed_load(6, "K6");
      bench_op k7 = missed_load(7, "K7");
      bench_op producer = op_on(3, 1'b1, "late producer");
      bench_op c = op_on(queue, 1'b1, "C");
      bit [47:0] guesses;
      int t;

      // trained index and parked loads
      if (src1_first) begin
        train_index(12'h2c5);
        if (model.predictor_counter(0, 12'h2c5) > 2'd1)
          fail("index 2c5 still predicts src2");
        c.predict(12'h2c5);
      end
      send(early, late);
      send(h, v0, v1);
      wait_left(early);
      wait_left(late);
      wait_left(h);
      wait_left(v0);
      wait_left(v1);
      wait_cycle(v1.cancel_cycle + 1);

      // fillers, cancelled loads and C
      for (int k = 0; k < fillers; k++) begin
        bench_op filler = op_on(queue, 1'b1, "filler");
        filler.depend(1, h);
        send(filler);
      end
      producer.depend(1, late);
      c.depend(src1_first ? 0 : 1, early);
      c.depend(src1_first ? 1 : 0, late_op ? producer : late);
      if (late_op)
        send(producer, c);
      else
        send(c);
      k6.depend(1, v0);
      k7.depend(1, v1);
      if (kills[0])
        send(k6);
      if (kills[1])
        send(k7);
      settle();

      // C is picked a cycle after the early writeback and swaps three cycles
      // later. A K load is picked two cycles after its V writeback and is
      // cancelled six cycles after that.
      guesses = model.counter(5);
      t = cycle + 2;
      lsu.free_writeback(v0, kills[0] ? t : t + 40);
      lsu.free_writeback(v1, kills[1] ? t : t + 40);
      lsu.free_writeback(early, t + 4);
      lsu.free_writeback(late, t + 4 + d);
      wait_left(c);
      if (model.counter(5) == guesses)
        fail($sformatf("%s made no wrong guess", c.name()));
      $display("late source case queue %0d src1 first %0d op %0d d %0d entry %0d kills %0d: wb early %0d late %0d, cancels %0d %0d, C left %0d",
               queue, src1_first, late_op, d, fillers, kills, early.writeback_cycle, late.writeback_cycle, k6.cancel_cycle, k7.cancel_cycle, c.leave_cycle);

      // release
      lsu.free_writeback(k6, cycle + 1);
      lsu.free_writeback(k7, cycle + 2);
      lsu.free_writeback(h, cycle + 3);
      drain();
    endtask

    // Ready operations arrive while older woken entries hold the picker, so
    // they overflow the ready entries into wakeup entries
    task ready_overflow_case();
      bench_op load = missed_load(7, "load");
      bench_op waiting [8];
      int release_cycle;
      park_load(load);
      for (int k = 0; k < 8; k++) begin
        waiting[k] = op_on(3);
        waiting[k].depend(1, load);
      end
      send(waiting[0], waiting[1], waiting[2], waiting[3], waiting[4], waiting[5]);
      send(waiting[6], waiting[7]);
      settle();
      release_cycle = cycle + 2;
      lsu.free_writeback(load, release_cycle);
      for (int k = 0; k < 9; k++)
        send_at(release_cycle, ready_op(3, "ready"));
      drain();
    endtask

    task run_dispatch_cases();
      bench_op block;
      power_on();
      slot_pair_groups();
      same_queue_groups();

      // no free wakeup entry for the head slot, a ready entry still free
      block = missed_load(7, "block");
      park_load(block);
      fill_wakeup_entries(block, 4);
      send(ready_op(4, "ready kind"), ready_op(5));
      begin
        bench_op stuck = op_on(4, 1'b1, "no entry");
        stuck.depend(1, block);
        send(stuck, ready_op(2), ready_op(3));
      end
      send(ready_op(0), ready_op(1));
      send(ready_op(5), ready_op(6));
      send(ready_op(7));
      ticks(12);
      lsu.free_writeback(block, cycle + 1);
      drain();

      train_index(12'h155);
      for (int hold = 1; hold <= 4; hold++)
        held_group_case(hold, 12'h155, 12'h9a3);
      ready_overflow_case();
      for (int queue = 0; queue < 8; queue++)
        for (int src1_first = 0; src1_first < 2; src1_first++) begin
          late_source_case(queue, src1_first[0], 1'b0, 5);
          late_source_case(queue, src1_first[0], 1'b0, 9);
          late_source_case(queue, src1_first[0], 1'b1, 6);
          for (int kills = 0; kills < 4; kills++)
            for (int fillers = 0; fillers < 4; fillers++)
              late_source_case(queue, src1_first[0], 1'b0, 6, fillers, 2'(kills));
        end
      read_counters();
      drain();
      ports.final_check();
    endtask

    // WRITEBACK CASES
    // A store on pipe 0 is cancelled while a writeback tag uses bus 6 at
    // the age that the cancel looks at
    task store_cancel_case(int offset);
      bench_op miss = missed_load(6, "miss");
      bench_op user = op_on(1, 1'b1, "user");
      bench_op store = op_on(6, 1'b0, "store");
      park_load(miss);
      user.depend(1, miss);
      send(user);
      settle();
      store.ready_source(0);
      store.cancel_choice = 1;
      send(store);
      while (store.dispatch_cycle < 0)
        tick();
      lsu.free_writeback(miss, store.dispatch_cycle + TRANSFER_TO_SELECT + 3 + offset);
      wait_left(user);
      drain();
    endtask

    // Five writeback tags in consecutive cycles behind four load wakeups
    task writeback_burst_case(int pipe);
      bench_op misses [5];
      bench_op users [5];
      bench_op loads [4];
      int d0;
      for (int k = 0; k < 5; k++)
        misses[k] = missed_load(6 + pipe, "miss");
      send(misses[0], misses[1], misses[2], misses[3], misses[4]);
      for (int k = 0; k < 5; k++)
        wait_left(misses[k]);
      wait_cycle(misses[4].cancel_cycle + 1);
      for (int k = 0; k < 5; k++) begin
        users[k] = op_on(k);
        users[k].depend(1, misses[k]);
      end
      send(users[0], users[1], users[2], users[3], users[4]);
      settle();
      for (int k = 0; k < 4; k++)
        loads[k] = ready_op(6 + pipe, "load");
      send(loads[0], loads[1], loads[2], loads[3]);
      while (loads[0].dispatch_cycle < 0)
        tick();
      d0 = loads[0].dispatch_cycle;
      for (int k = 0; k < 5; k++)
        lsu.free_writeback(misses[k], d0 + TRANSFER_TO_SELECT + 3 + k);
      drain();
    endtask

    // Writeback tags on one pipe in every cycle for a long stretch while
    // loads keep arriving on that pipe
    task writeback_stream_case();
      bench_op misses [20];
      bench_op users [20];
      int start;
      for (int k = 0; k < 20; k += 5) begin
        for (int j = 0; j < 5; j++)
          misses[k + j] = missed_load(7, "stream");
        send(misses[k], misses[k+1], misses[k+2], misses[k+3], misses[k+4]);
      end
      for (int k = 0; k < 20; k++)
        wait_left(misses[k]);
      wait_cycle(misses[19].cancel_cycle + 1);
      for (int k = 0; k < 20; k += 5) begin
        for (int j = 0; j < 5; j++) begin
          users[k + j] = op_on((k + j) % 7);
          users[k + j].depend(rng.below(2), misses[k + j]);
        end
        send(users[k], users[k+1], users[k+2], users[k+3], users[k+4]);
      end
      settle();
      start = cycle + 2;
      for (int k = 0; k < 20; k++)
        lsu.free_writeback(misses[k], start + k);
      for (int k = 0; k < 8; k++)
        send(ready_op(7, "load"), ready_op(6, "load"));
      drain();
    endtask

    // A writeback tag captured just seen a load wakeup on its bus
    task writeback_against_wakeup_case(int offset);
      bench_op miss = missed_load(7, "miss");
      bench_op user = op_on(2, 1'b1, "user");
      bench_op load = ready_op(7, "load");
      bench_op load_user = op_on(3, 1'b1, "load user");
      park_load(miss);
      user.depend(1, miss);
      send(user);
      settle();
      load_user.depend(1, load);
      send(load, load_user);
      while (load.dispatch_cycle < 0)
        tick();
      lsu.free_writeback(miss, load.dispatch_cycle + TRANSFER_TO_SELECT + 3 + offset);
      drain();
    endtask

    task run_writeback_cases();
      power_on();
      for (int offset = -1; offset <= 1; offset++)
        store_cancel_case(offset);
      writeback_burst_case(0);
      writeback_burst_case(1);
      writeback_stream_case();
      for (int offset = -1; offset <= 1; offset++)
        writeback_against_wakeup_case(offset);
      read_counters();
      drain();
      ports.final_check();
    endtask

    // TAG REUSE
    // A wrong-path producer of tag T waits on a missed load and drains.
    // T goes to a new producer at the first cycle the reuse rule allows, and
    // consumers of the new producer must wait for it.
    task reuse_case(bit load_producer, int consumer_delay);
      bench_op miss = missed_load(6, "miss");
      bench_op wrong = load_producer ? missed_load(7, "wrong-path load") : op_on(0, 1'b1, "wrong path");
      bench_op gate = missed_load(6, "gate");
      bench_op fresh = op_on(1, 1'b1, "new producer");
      bench_op users [2];
      bench_op loads [4];
      park_loads(miss, gate);
      if (load_producer) begin
        wrong.ready_source(0);
        send(wrong);
        wait_left(wrong);
        wait_cycle(wrong.cancel_cycle + 1);
        for (int k = 0; k < 4; k++)
          loads[k] = ready_op(7, "load");
        send(loads[0], loads[1], loads[2], loads[3]);
        while (loads[0].dispatch_cycle < 0)
          tick();
        lsu.free_writeback(wrong, loads[0].dispatch_cycle + TRANSFER_TO_SELECT + 3);
        lsu.free_writeback(miss, cycle + 1);
      end
      else begin
        wrong.depend(1, miss);
        send(wrong);
        settle();
        lsu.free_writeback(miss, cycle + 1);
        wait_left(wrong);
      end
      fresh.forced_tag = wrong.dst_tag;
      fresh.depend(1, gate);
      users[0] = op_on(2, 1'b1, "user");
      users[0].depend(1, fresh);
      users[1] = op_on(3, 1'b1, "late user");
      users[1].depend(0, fresh);
      users[1].ready_source(1);
      send(fresh, users[0]);
      while (fresh.present_cycle < 0)
        tick();
      $display("tag %0d reused in cycle %0d, its last event in cycle %0d", wrong.dst_tag, fresh.present_cycle, wrong.last_event());
      send_at(cycle + consumer_delay, users[1]);
      wait_cycle(cycle + 20);
      lsu.free_writeback(gate, cycle + 1);
      drain();
    endtask

    task run_tag_reuse();
      power_on();
      for (int delay = 1; delay <= 3; delay++) begin
        reuse_case(1'b0, delay);
        reuse_case(1'b1, delay);
      end
      read_counters();
      drain();
      ports.final_check();
    endtask

    // AXI AND RESET
    task register_map();
      bit [31:0] data;
      bit [1:0] resp;
      expect_read(12'h000, id_value(), RESP_OKAY);
      expect_read(12'h004, 32'h3, RESP_OKAY);
      expect_read(12'h008, 32'h0, RESP_OKAY);
      expect_write(12'h004, 32'hffff_fffe, 4'hf, RESP_OKAY);
      expect_read(12'h004, 32'h2, RESP_OKAY);
      expect_write(12'h004, 32'h0000_0003, 4'he, RESP_OKAY);
      expect_read(12'h004, 32'h2, RESP_OKAY);
      expect_write(12'h004, 32'h0000_0003, 4'h1, RESP_OKAY);
      expect_read(12'h004, 32'h3, RESP_OKAY);
      expect_write(12'h000, 32'h0, 4'hf, RESP_SLVERR);
      expect_read(12'h000, id_value(), RESP_OKAY);
      expect_write(12'h100, 32'h0, 4'hf, RESP_SLVERR);
      expect_write(12'h12c, 32'h0, 4'hf, RESP_SLVERR);
      expect_write(12'h005, 32'h0, 4'hf, RESP_SLVERR);
      expect_read(12'h004, 32'h3, RESP_OKAY);
      expect_read(12'h00c, 32'h0, RESP_SLVERR);
      expect_read(12'h0fc, 32'h0, RESP_SLVERR);
      expect_read(12'h180, 32'h0, RESP_SLVERR);
      expect_read(12'hffc, 32'h0, RESP_SLVERR);
      expect_read(12'h001, 32'h0, RESP_SLVERR);
      expect_read(12'h106, 32'h0, RESP_SLVERR);
      expect_write(12'hffc, 32'h0, 4'hf, RESP_SLVERR);
      for (int n = 0; n < 16; n++) begin
        axi_read(12'h100 + 12'(8 * n), data, resp);
        if (resp != RESP_OKAY)
          fail($sformatf("COUNT_LO %0d read response %0d", n, resp));
        expect_read(12'h104 + 12'(8 * n), 32'h0, RESP_OKAY);
      end
    endtask

    // The write and the read of CONFIG act at one aclk edge
    task read_write_same_edge();
      axi_request w = new(1'b1, 12'h004, 32'h1, 4'hf);
      axi_request r = new(1'b0, 12'h004);
      r.address_delay = 1;
      master.push(w);
      master.push(r);
      wait_axi(w);
      wait_axi(r);
      if (r.address_cycle != w.address_cycle + 2 || w.address_cycle != w.data_cycle)
        fail($sformatf("bench: same-edge case timing off (AW %0d, W %0d, AR %0d)", w.address_cycle, w.data_cycle, r.address_cycle));
      if (r.read_data != 32'h3)
        fail($sformatf("CONFIG read at its write edge returned %h, expected the old value 3", r.read_data));
      expect_read(12'h004, 32'h1, RESP_OKAY);
      expect_write(12'h004, 32'h3, 4'hf, RESP_OKAY);
    endtask

    // Counter 0 counts every cycle, so its clear meets an increment
    task clear_against_increment();
      bit [31:0] data;
      bit [1:0] resp;
      rename.random_traffic = 1'b1;
      ticks(60);
      expect_write(12'h008, 32'h0000_0005, 4'h1, RESP_OKAY);
      axi_read(12'h100, data, resp);
      axi_read(12'h110, data, resp);
      if (data > 32'd200)
        fail($sformatf("counter 2 reads %0d after its clear", data));
      expect_write(12'h008, 32'h0000_8000, 4'h2, RESP_OKAY);
      expect_write(12'h008, 32'h0000_00ff, 4'h2, RESP_OKAY);
      read_counters();
      drain();
    endtask

    // The latch of the upper counter bits follows the last COUNT_LO read
    task upper_word_latch();
      bit [31:0] low;
      bit [31:0] high;
      bit [1:0] resp;
      axi_read(12'h100, low, resp);
      ticks(20);
      axi_read(12'h110, low, resp);
      axi_read(12'h104, high, resp);
      axi_read(12'h114, high, resp);
      for (int n = 0; n < 16; n++) begin
        axi_read(12'h100 + 12'(8 * n), low, resp);
        axi_read(12'h104 + 12'(8 * (15 - n)), high, resp);
      end
    endtask

    // Counters 2 and 12 show a steering one edge later than the other
    // counters. Three ready operations transfer at edge t and are steered
    // in D1, so a COUNT_LO read accepted at t + 3 still returns the old
    // count and one accepted at t + 4 the new count.
    task steering_count_case(int counter, int offset);
      bench_op ops [3];
      axi_request r;
      bit [11:0] address;
      bit [31:0] previous;
      bit [31:0] expected;
      bit [1:0] resp;
      int accept;
      address = 12'h100 + 12'(8 * counter);
      axi_read(address, previous, resp);
      for (int i = 0; i < 3; i++)
        ops[i] = ready_op(2 * i + offset % 2, "counted");

      while (!last_edge_aclk)
        tick();
      accept = cycle + 8;
      r = new(1'b0, address);
      r.address_delay = 2;
      master.push(r);
      send_at(accept - offset - 1, ops[0], ops[1], ops[2]);
      wait_axi(r);
      foreach (ops[i])
        wait_left(ops[i]);

      if (r.address_cycle != accept || ops[0].dispatch_cycle + 1 != accept - offset)
        fail($sformatf("bench: steering count case %0d/%0d missed its cycle (transfer at edge %0d, read at edge %0d, planned %0d and %0d)",
                       counter, offset, ops[0].dispatch_cycle + 1, r.address_cycle, accept - offset, accept));
      expected = offset >= 4 ? previous + 3 : previous;
      if (r.read_data != expected)
        fail($sformatf("COUNT_LO %0d read at edge t + %0d after a transfer at t gave %0d, expected %0d", counter, offset,
                       r.read_data, expected));
      $display("steering count case counter %0d read at t + %0d: transfer at edge %0d, count %0d before it, %0d read", counter, offset,
               ops[0].dispatch_cycle + 1, previous, r.read_data);
    endtask

    // COUNT_EN changes at the edge that ends D1, so the steering is counted
    // by the COUNT_EN of D1 + 1 alone
    task steering_enable_case(bit enable_after);
      bench_op ops [3];
      axi_request w;
      bit [31:0] previous [2];
      bit [31:0] after;
      bit [31:0] expected;
      bit [1:0] resp;
      int perform;
      axi_read(12'h110, previous[0], resp);
      axi_read(12'h160, previous[1], resp);
      expect_write(12'h004, enable_after ? 32'h1 : 32'h3, 4'h1, RESP_OKAY);
      for (int i = 0; i < 3; i++)
        ops[i] = ready_op(2 * i + 1, "enable edge");

      while (!last_edge_aclk)
        tick();
      perform = cycle + 6;
      w = new(1'b1, 12'h004, enable_after ? 32'h3 : 32'h1, 4'h1);
      master.push(w);
      send_at(perform - 2, ops[0], ops[1], ops[2]);
      wait_axi(w);
      foreach (ops[i])
        wait_left(ops[i]);
      expect_write(12'h004, 32'h3, 4'h1, RESP_OKAY);

      if (w.address_cycle != perform - 2 || w.data_cycle != perform - 2 || ops[0].dispatch_cycle + 2 != perform)
        fail($sformatf("bench: steering enable case %0d missed its cycle (AW %0d, W %0d, transfer at edge %0d, planned write at edge %0d)",
                       enable_after, w.address_cycle, w.data_cycle, ops[0].dispatch_cycle + 1, perform));
      for (int k = 0; k < 2; k++) begin
        expected = enable_after ? previous[k] + 3 : previous[k];
        axi_read(k == 0 ? 12'h110 : 12'h160, after, resp);
        if (after != expected)
          fail($sformatf("COUNT_LO %0d after COUNT_EN %0d in D1 and %0d in D1 + 1 reads %0d, expected %0d", k == 0 ? 2 : 12,
                         !enable_after, enable_after, after, expected));
      end
      $display("steering enable case, COUNT_EN %0d from the end of D1: transfer at edge %0d, CONFIG written at edge %0d",
               enable_after, ops[0].dispatch_cycle + 1, perform);
    endtask

    // rst_n falls in one clk phase while the AXI port is in a given state
    task axi_state_reset(int state, bit on_aclk_edge);
      axi_request w = null;
      axi_request r = null;
      bit [31:0] data;
      bit [1:0] resp;
      case (state)
        0: ;
        1: begin
          w = new(1'b1, 12'h008, 32'h1, 4'hf);
          w.data_delay = 1000;
        end
        2: begin
          w = new(1'b1, 12'h004, 32'h2, 4'hf);
          w.address_delay = 1000;
        end
        3: w = new(1'b1, 12'h008, 32'hffff, 4'h3);
        4: begin
          w = new(1'b1, 12'h004, 32'h1, 4'hf);
          w.response_delay = 1000;
        end
        5: r = new(1'b0, 12'h100);
        6: begin
          r = new(1'b0, 12'h110);
          r.response_delay = 1000;
        end
        default: ;
      endcase
      if (w != null)
        master.push(w);
      if (r != null)
        master.push(r);
      case (state)
        1: while (!w.address_done) tick();
        2: while (!w.data_done) tick();
        3: while (!(w.address_done && w.data_done)) tick();
        4: while (!seen.axi_bvalid) tick();
        5: while (!r.address_done) tick();
        6: while (!r.address_done) tick();
        default: ticks(3);
      endcase
      align(on_aclk_edge);
      rst_level = 1'b0;
      ticks(10);
      case (state)
        0: begin
          w = new(1'b1, 12'h004, 32'h2, 4'hf);
          r = new(1'b0, 12'h000);
          master.push(w);
          master.push(r);
        end
        1: master.data_wait = 0;
        2: master.address_wait = 0;
        4: master.response_wait = 0;
        6: master.read_response_wait = 0;
        default: ;
      endcase
      ticks(118);
      rst_level = 1'b1;
      if (w != null)
        wait_axi(w);
      if (r != null)
        wait_axi(r);
      if (state == 0 && r.read_data != id_value())
        fail($sformatf("ID read after reset gave %h", r.read_data));
      expect_write(12'h004, 32'h3, 4'hf, RESP_OKAY);
      expect_read(12'h004, 32'h3, RESP_OKAY);
      drain();
    endtask

    // aresetn for two aclk cycles while the AXI port is in a given state;
    // the master drops what the reset ends and tries again at once
    task axi_state_aresetn(int state);
      axi_request w = new(1'b1, 12'h004, 32'h0, 4'hf);
      axi_request r = new(1'b0, 12'h000);
      axi_request again;
      if (state == 1)
        w.data_delay = 1000;
      if (state == 2)
        w.response_delay = 1000;
      if (state == 3)
        r.response_delay = 1000;
      if (state < 3)
        master.push(w);
      else
        master.push(r);
      ticks(6);
      aclk_reset(2);
      again = new(1'b0, 12'h004);
      master.push(again);
      wait_axi(again);
      if (again.read_data != 32'h3)
        fail($sformatf("CONFIG after aresetn reads %h", again.read_data));
      drain();
    endtask

    // aresetn for two aclk cycles with responses pending at j, the first
    // aclk edge that samples it low: B and R (case 0), R and a write
    // performed at j (case 1), B and a read accepted at j (case 2). Neither
    // valid may be 1 after j, and no request is answered later. The requests
    // of j have bready or rready high, so a response would be taken at j + 1.
    // The write of case 1 clears COUNT_EN from j to j + 1, which the model
    // sees in counter 0.
    task responses_at_aresetn(int variant);
      axi_request w = new(1'b1, 12'h004, variant == 1 ? 32'h1 : 32'h3, 4'hf);
      axi_request r = new(1'b0, 12'h000);
      int low;

      // Responses pending before j
      if (variant != 1)
        w.response_delay = 1000;
      if (variant != 2)
        r.response_delay = 1000;
      case (variant)
        0: begin
          master.push(w);
          master.push(r);
          while (!(seen.axi_bvalid && seen.axi_rvalid))
            tick();
        end
        1: begin
          master.push(r);
          while (!seen.axi_rvalid)
            tick();
          master.push(w);
          while (!(w.address_done && w.data_done))
            tick();
        end
        default: begin
          master.push(w);
          while (!seen.axi_bvalid)
            tick();
          master.push(r);
          while (!master.arvalid)
            tick();
        end
      endcase

      // Two aclk cycles of aresetn
      align(1'b0);
      low = cycle + 2;
      no_response_from = low;
      no_response_to = low + 16;
      aclk_reset(2);
      wait_cycle(no_response_to);
      no_response_from = -1;
      no_response_to = -1;

      if (w.address_cycle != w.data_cycle || (variant == 0 && (r.address_cycle != w.address_cycle || low != w.address_cycle + 4))
          || (variant == 1 && w.data_cycle + 2 != low) || (variant == 2 && r.address_cycle != low))
        fail($sformatf("bench: responses at aresetn case %0d missed its cycle (AW %0d, W %0d, AR %0d, j %0d)", variant,
                       w.address_cycle, w.data_cycle, r.address_cycle, low));
      if (!w.aborted)
        fail($sformatf("write of %h was answered at edge %0d, with aresetn sampled low from edge %0d", w.address, w.done_cycle, low));
      if (!r.aborted)
        fail($sformatf("read of %h was answered at edge %0d, with aresetn sampled low from edge %0d", r.address, r.done_cycle, low));
      $display("responses at aresetn case %0d: AW and W at edge %0d, AR at edge %0d, aresetn low at edges %0d and %0d",
               variant, w.address_cycle, r.address_cycle, low, low + 2);
      expect_read(12'h004, 32'h3, RESP_OKAY);
      drain();
    endtask

    task run_axi_reset();
      power_on();
      register_map();
      read_write_same_edge();
      clear_against_increment();
      upper_word_latch();
      for (int offset = 3; offset <= 4; offset++) begin
        steering_count_case(2, offset);
        steering_count_case(12, offset);
      end
      steering_enable_case(1'b0);
      steering_enable_case(1'b1);
      for (int state = 0; state < 7; state++) begin
        axi_state_reset(state, 1'b1);
        axi_state_reset(state, 1'b0);
      end
      for (int state = 0; state < 4; state++)
        axi_state_aresetn(state);
      for (int variant = 0; variant < 3; variant++)
        responses_at_aresetn(variant);
      read_counters();
      drain();
      ports.final_check();
    endtask

    // RESET CASES
    task traffic_on();
      rename.random_traffic = 1'b1;
      rename.group_percent = 70;
      lsu.cancel_percent = 30;
      random_axi = 1'b1;
      random_axi_percent = 30;
    endtask

    // A COUNTER_CLEAR write whose crossing meets rst_n or aresetn. AW and W
    // are shown after aclk edge a and accepted at a + 2, the write acts at
    // a + 4 and the clear at the clk edge after it. Offset 0 samples rst_n
    // low first at a + 1, so its clear lands on the first reset edge.
    task reset_in_clear_crossing(int offset, bit use_aresetn);
      axi_request w = new(1'b1, 12'h008, 32'h0000_ffff, 4'h3);
      bit [31:0] data;
      bit [1:0] resp;
      master.push(w);
      while (!master.awvalid)
        tick();
      if (use_aresetn) begin
        ticks(2 * offset);
        aresetn_level = 1'b0;
        ticks(4);
        aresetn_level = 1'b1;
      end
      else begin
        ticks(offset);
        clk_reset(128);
      end
      ticks(8);
      wait_axi(w, 400);
      axi_read(12'h100, data, resp);
      axi_read(12'h110, data, resp);
    endtask

    // A counter read whose AR handshake meets the start of rst_n
    task reset_in_counter_read(int offset, bit use_aresetn);
      axi_request r = new(1'b0, 12'h100);
      master.push(r);
      while (!master.arvalid)
        tick();
      if (offset > 0)
        ticks(offset);
      if (use_aresetn) begin
        while (!last_edge_aclk)
          tick();
        aresetn_level = 1'b0;
        ticks(4);
        aresetn_level = 1'b1;
      end
      else
        clk_reset(128);
      wait_axi(r, 400);
      ticks(6);
    endtask

    // rst_n falls while the tags of the last issues are still on the buses.
    // Groups presented during the reset give those tags to fresh producers,
    // whose readers in the same and the next group must wait for them.
    task stale_tag_reset(int round);
      int stale [$];
      bench_op producers [3];
      bench_op readers [3];
      bench_op late [3];
      traffic_on();
      ticks(120 + 13 * round);
      foreach (rename.recent[i]) begin
        bench_op op = rename.recent[i];
        if (op.dst_valid && stale.size() < 3 && (op.leave_cycle < 0 || op.leave_cycle >= cycle - 3))
          stale.push_back(op.dst_tag);
      end
      stop_random();
      rst_level = 1'b0;
      ticks(8);
      foreach (stale[j]) begin
        producers[j] = op_on((j + round) % 8, 1'b1, "stale tag");
        producers[j].forced_tag = stale[j];
        producers[j].ready_source(0);
        readers[j] = op_on((j + round + 3) % 8, 1'b1, "same group");
        readers[j].depend(1, producers[j]);
        readers[j].ready_source(0);
        late[j] = op_on((j + round + 6) % 8, 1'b1, "next group");
        late[j].depend(0, producers[j]);
        send(producers[j], readers[j]);
      end
      foreach (stale[j])
        send(late[j]);
      ticks(120);
      rst_level = 1'b1;
      foreach (stale[j])
        wait_left(late[j]);
      $display("stale tag reset %0d: %0d tags, rst_n high from cycle %0d", round, stale.size(), cycle);
      drain();
    endtask

    // A group steered over three cycles transfers at edge "transfer", and
    // rst_n is first sampled low at edge transfer + offset. For offsets -1
    // and 0 the first reset edge meets operations in D1 and in the write
    // stages of queues 2 and 3. Whatever the write stages held must not
    // reach an entry after the reset.
    task reset_in_write_stage(int offset);
      bench_op ops [6];
      bench_op after [2];
      int transfer;
      for (int s = 0; s < SLOTS; s++)
        ops[s] = ready_op(2 + s % 2, "steered at reset");
      transfer = cycle + 4;
      send_at(transfer, ops[0], ops[1], ops[2], ops[3], ops[4], ops[5]);
      wait_cycle(transfer + offset);
      clk_reset(128);
      if (ops[0].dispatch_cycle != transfer)
        fail($sformatf("bench: reset in write stage case %0d missed its cycle (transfer %0d, planned %0d)", offset, ops[0].dispatch_cycle, transfer));
      after[0] = ready_op(2, "after reset");
      after[1] = ready_op(3, "after reset");
      send(after[0], after[1]);
      wait_left(after[1]);
      $display("reset in write stage %0d: transfer %0d, rst_n low from %0d, after reset left %0d %0d", offset, ops[0].dispatch_cycle,
               transfer + offset, after[0].leave_cycle, after[1].leave_cycle);
      drain();
    endtask

    task run_reset_cases();
      bench_op first;
      int high;
      power_on();

      // rst_n alone in mid-traffic
      traffic_on();
      ticks(300);
      clk_reset(128);
      ticks(300);

      // aresetn alone in mid-traffic
      for (int k = 0; k < 3; k++) begin
        ticks(40 + 7 * k);
        aclk_reset(2);
      end
      ticks(100);

      // both at their minimum lengths from a busy state, together and overlapping
      while (!last_edge_aclk)
        tick();
      rst_level = 1'b0;
      aresetn_level = 1'b0;
      ticks(4);
      aresetn_level = 1'b1;
      ticks(124);
      rst_level = 1'b1;
      ticks(200);
      rst_level = 1'b0;
      ticks(125);
      aclk_reset(2);
      rst_level = 1'b1;
      ticks(200);
      drain();

      // resets in each cycle of the two crossings
      for (int offset = 0; offset <= 5; offset++)
        reset_in_clear_crossing(offset, 1'b0);
      for (int offset = 0; offset <= 2; offset++)
        reset_in_clear_crossing(offset, 1'b1);
      for (int offset = 0; offset <= 3; offset++) begin
        reset_in_counter_read(offset, 1'b0);
        reset_in_counter_read(offset, 1'b1);
      end
      drain();

      // dispatch presented through the end of rst_n
      rst_level = 1'b0;
      ticks(60);
      first = ready_op(3, "first after reset");
      send(first);
      ticks(68);
      rst_level = 1'b1;
      high = cycle;
      wait_left(first);
      $display("first group after reset: rst_n high from cycle %0d, transfer at edge %0d", high, first.dispatch_cycle + 1);
      for (int offset = -1; offset <= 1; offset++)
        reset_in_write_stage(offset);
      for (int round = 0; round < 3; round++)
        stale_tag_reset(round);
      traffic_on();
      ticks(200);
      drain();
      read_counters();
      drain();
      ports.final_check();
    endtask

    // RANDOM START
    // The run starts from the simulator's random values in every flop and
    // memory bit (+verilator+rand+reset+2). "+start=together" holds both
    // resets low from power-up, "+start=apart" applies aresetn alone from
    // power-up and rst_n alone after it.
    bit start_apart;
    bench_op first_group [6];
    axi_request first_read;
    axi_request first_write;

    // The tag outputs come from data flops that no reset clears, so zeros
    // there mean that the simulator started from zeros.
    function void show_power_up_state();
      iq_outputs_t now = bench.got;
      $display("power-up outputs: iss_dst_tag %h iss_src1_tag %h lsu_src2_tag %h disp_credit %b iss_valid %b lsu_valid %b disp_ready %b axi_arready %b",
               now.iss_dst_tag, now.iss_src1_tag, now.lsu_src2_tag, now.disp_credit, now.iss_valid, now.lsu_valid, now.disp_ready, now.axi_arready);
      if (now.iss_dst_tag == '0 && now.iss_src1_tag == '0 && now.lsu_src2_tag == '0)
        fail("every tag output is 0 before reset, so the run did not start from a random state");
    endfunction

    // Bench cycle of the first aclk edge at or after cycle c
    function int aclk_edge_from(int c);
      return (((c - cycle) % 2 == 0) == last_edge_aclk) ? c : c + 1;
    endfunction

    // rst_n was raised in cycle high, so k + N + 4 is cycle high + 5. The
    // ready flops rise at the first aclk edge from there, and the first
    // handshake is at the aclk edge after it.
    function int handshake_after_rst(int high);
      return aclk_edge_from(high + 5) + 2;
    endfunction

    // aresetn sampled low first at the aclk edge of cycle low, for two aclk
    // cycles, gives its first handshake at j + M + 2
    function int handshake_after_aresetn(int low);
      return low + 2 * (2 + 2);
    endfunction

    // Six ready operations to six queues that wait for the end of a reset
    function void group_at_port();
      shuffle_queues();
      for (int s = 0; s < SLOTS; s++) begin
        first_group[s] = op_on(order[s], 1'b1, "first after reset");
        first_group[s].slot = s;
        first_group[s].ready_source(0);
        first_group[s].ready_source(1);
      end
      send(first_group[0], first_group[1], first_group[2], first_group[3], first_group[4], first_group[5]);
    endfunction

    // A read and a counter clear that wait for the end of a reset
    function void axi_at_port(bit [11:0] read_address);
      first_read = new(1'b0, read_address);
      first_write = new(1'b1, 12'h008, 32'h0000_0002, 4'h3);
      master.push(first_read);
      master.push(first_write);
    endfunction

    task expect_first_accesses(string what, int transfer_due, int handshake_due);
      int transfer = -1;
      if (transfer_due >= 0) begin
        expect_ready_group(first_group, what);
        transfer = first_group[0].dispatch_cycle + 1;
        if (transfer != transfer_due)
          fail($sformatf("%s: first group transferred in cycle %0d, expected %0d", what, transfer, transfer_due));
      end
      wait_axi(first_read);
      wait_axi(first_write);
      if (first_read.address_cycle != handshake_due)
        fail($sformatf("%s: first AR handshake in cycle %0d, expected %0d", what, first_read.address_cycle, handshake_due));
      if (first_write.address_cycle != handshake_due || first_write.data_cycle != handshake_due)
        fail($sformatf("%s: first AW and W handshakes in cycles %0d and %0d, expected %0d", what,
                       first_write.address_cycle, first_write.data_cycle, handshake_due));
      $display("%s: group transfer in cycle %0d, AR, AW and W handshakes in cycles %0d %0d %0d (expected %0d and %0d)", what,
               transfer, first_read.address_cycle, first_write.address_cycle, first_write.data_cycle, transfer_due, handshake_due);
    endtask

    // Random traffic, then the AXI master is left idle so that the requests
    // of the first cycle after the next reset are not queued behind others
    task traffic(int length);
      traffic_on();
      ticks(length);
      random_axi = 1'b0;
      while (!master.idle())
        tick();
    endtask

    // rst_n for 128 clk cycles and aresetn for two aclk cycles, starting
    // right after an aclk edge, aresetn after aresetn_offset cycles. The
    // group is handed over in the middle of rst_n. The AXI requests wait
    // until aresetn has been sampled low for the last time, because its
    // reset edges drop whatever the master shows.
    task minimum_resets(bit use_rst, bit use_aresetn, int aresetn_offset, string what);
      int rst_end = use_rst ? 128 : 0;
      int aresetn_end = use_aresetn ? aresetn_offset + 4 : 0;
      int high = -1;
      int low = -1;
      int handshake_due = -1;
      while (!last_edge_aclk)
        tick();
      if (use_rst)
        rst_level = 1'b0;
      for (int t = 0; t <= rst_end || t <= aresetn_end; t++) begin
        if (use_aresetn && t == aresetn_offset) begin
          aresetn_level = 1'b0;
          low = cycle + 2;
        end
        if (use_rst && t == 64) begin
          stop_random();
          group_at_port();
          if (!use_aresetn)
            axi_at_port(12'h100);
        end
        if (use_aresetn && t == aresetn_end) begin
          aresetn_level = 1'b1;
          axi_at_port(12'h100);
        end
        if (use_rst && t == rst_end) begin
          rst_level = 1'b1;
          high = cycle;
        end
        if (t < rst_end || t < aresetn_end)
          tick();
      end
      if (use_rst)
        handshake_due = handshake_after_rst(high);
      if (use_aresetn && handshake_after_aresetn(low) > handshake_due)
        handshake_due = handshake_after_aresetn(low);
      expect_first_accesses(what, use_rst ? high + 6 : -1, handshake_due);
    endtask

    // Both resets low from power-up: aresetn sampled low at the first two
    // aclk edges, rst_n at the first 128 clk edges. The first edge comes
    // before the first tick.
    task power_up_together();
      int high;
      ticks(2);
      aresetn_level = 1'b1;
      ticks(62);
      group_at_port();
      axi_at_port(12'h000);
      ticks(63);
      rst_level = 1'b1;
      high = cycle;
      expect_first_accesses("both resets from power-up", high + 6, handshake_after_rst(high));
    endtask

    // aresetn alone from power-up, sampled low at the first two aclk edges,
    // while the clk logic runs on from its random state
    task power_up_apart();
      ticks(2);
      aresetn_level = 1'b1;
      axi_at_port(12'h000);
      expect_first_accesses("aresetn alone from power-up", -1, handshake_after_aresetn(0));
    endtask

    task run_random_start();
      bit [31:0] id;
      show_power_up_state();
      if (start_apart)
        power_up_apart();
      else
        power_up_together();
      id = first_read.read_data;
      if (id[31:16] != 16'h4951 || id[7:0] != 8'h01 || first_read.response != RESP_OKAY)
        fail($sformatf("ID register reads %h/%0d", id, first_read.response));
      choose_size(int'(id[15:8]));

      // Only registers of the aclk domain are defined before rst_n
      if (start_apart) begin
        expect_read(12'h004, 32'h3, RESP_OKAY);
        minimum_resets(1'b1, 1'b0, 0, "rst_n alone after aresetn");
      end

      traffic(400);
      minimum_resets(1'b1, 1'b0, 0, "rst_n alone in traffic");
      traffic(300);
      minimum_resets(1'b0, 1'b1, 0, "aresetn alone in traffic");
      traffic(300);
      if (start_apart) begin
        minimum_resets(1'b1, 1'b1, 0, "aresetn at the start of rst_n");
        traffic(300);
        minimum_resets(1'b1, 1'b1, 128, "aresetn after rst_n");
      end
      else
        minimum_resets(1'b1, 1'b1, 126, "aresetn at the end of rst_n");
      traffic(300);
      drain();
      read_counters();
      drain();
      ports.final_check();
    endtask

    // GROUP CASES
    int order [QUEUES];

    // Queues in a random order, so the first six are distinct
    function void shuffle_queues();
      foreach (order[q])
        order[q] = q;
      for (int q = QUEUES - 1; q > 0; q--) begin
        int k = rng.below(q + 1);
        int swap = order[q];
        order[q] = order[k];
        order[k] = swap;
      end
    endfunction

    // Cycle in which slot j is steered, counted from the head cycle (D1),
    // when every queue has a free entry
    function int steer_offset(bench_op ops [6], int j);
      int offset [6];
      for (int s = 0; s <= j; s++) begin
        offset[s] = s == 0 ? 0 : offset[s - 1];
        if (ops[s] == null)
          continue;
        for (int o = 0; o < s; o++)
          if (ops[o] != null && ops[o].queue == ops[s].queue && offset[o] == offset[s])
            offset[s] = offset[s] + 1;
      end
      return offset[j];
    endfunction

    // Ready operations of one group in idle queues leave six cycles after
    // the transfer, plus one for every cycle that steering holds them
    task expect_ready_group(bench_op ops [6], string what);
      for (int s = 0; s < SLOTS; s++)
        if (ops[s] != null)
          wait_left(ops[s]);
      for (int s = 0; s < SLOTS; s++) begin
        int due;
        if (ops[s] == null)
          continue;
        due = ops[s].dispatch_cycle + 6 + steer_offset(ops, s);
        if (ops[s].leave_cycle != due)
          fail($sformatf("%s: %s in slot %0d left in cycle %0d, expected %0d", what, ops[s].name(), s, ops[s].leave_cycle, due));
      end
    endtask

    task wait_dispatched(bench_op op, int limit = 400);
      int start = cycle;
      while (op.dispatch_cycle < 0 && cycle - start < limit)
        tick();
    endtask

    // Group N+1 transfers in the cycle after group N, so its first steering
    // cycle is the write stage cycle of the last producers of group N.
    // Reader j takes source k from producer (j + shift) % 6, and its other
    // source is ready (other 0), invalid (1) or from producer
    // (j + second) % 6 (2). Group N names a queue again "repeats" times, so
    // it is steered over more than one cycle. Blocked producers wait on a
    // parked load, so a reader that finds its tag marked too early leaves
    // before its producer.
    task consecutive_group_case(int shift, int k, int other, int second, bit blocked, int repeats = 0);
      bench_op park = blocked ? missed_load(6 + rng.below(2), "park") : null;
      bench_op producers [6];
      bench_op readers [6];
      if (blocked)
        park_load(park);

      shuffle_queues();
      for (int s = 0; s < SLOTS; s++) begin
        producers[s] = op_on(order[s], 1'b1, "producer");
        producers[s].slot = s;
        if (blocked)
          producers[s].depend(1, park);
        else
          producers[s].ready_source(1);
        if (rng.chance(60))
          producers[s].ready_source(0);
      end
      for (int r = 0; r < repeats; r++) begin
        int m = rng.between(1, SLOTS - 1);
        producers[m].queue = producers[rng.below(m)].queue;
      end

      shuffle_queues();
      for (int j = 0; j < SLOTS; j++) begin
        readers[j] = op_on(order[j], 1'b1, "reader");
        readers[j].slot = j;
        readers[j].depend(k, producers[(j + shift) % SLOTS]);
        case (other)
          0: readers[j].ready_source(1 - k);
          2: readers[j].depend(1 - k, producers[(j + second) % SLOTS]);
          default: ;
        endcase
      end
      send(producers[0], producers[1], producers[2], producers[3], producers[4], producers[5]);
      send(readers[0], readers[1], readers[2], readers[3], readers[4], readers[5]);
      wait_dispatched(readers[0]);
      if (readers[0].dispatch_cycle != producers[0].dispatch_cycle + 1)
        fail($sformatf("bench: consecutive group case %0d/%0d/%0d missed its cycle (transfers %0d and %0d)", shift, k, other,
                       producers[0].dispatch_cycle, readers[0].dispatch_cycle));
      if (blocked) begin
        ticks(16);
        lsu.free_writeback(park, cycle + 1);
      end
      drain();
      $display("consecutive group case shift %0d src%0d other %0d second %0d blocked %0d repeats %0d: transfer %0d, producers left %0d..%0d, readers left %0d..%0d",
               shift, k + 1, other, second, blocked, repeats, producers[0].dispatch_cycle,
               producers[0].leave_cycle, producers[5].leave_cycle, readers[0].leave_cycle, readers[5].leave_cycle);
    endtask

    // Slot i writes T and slot j reads it as source k, with its other
    // source ready. Slot j is steered "hold" cycles after slot i, because
    // slots after slot i, up to slot j, repeat the queue of an older slot
    // (by_entry 0), or because the queue of slot j has no free wakeup entry
    // until then (by_entry 1).
    task held_reader_case(int i, int j, int k, int hold, bit by_entry, bit blocked);
      bench_op park = null;
      bench_op block = null;
      bench_op ops [6];
      int queue [6];
      int transfer;
      int free_seen [3];

      shuffle_queues();
      foreach (queue[s])
        queue[s] = order[s];
      if (blocked)
        park = missed_load(queue[j] == 7 ? 7 : 6, "park");
      if (by_entry)
        block = missed_load(queue[j] == 7 ? 6 : 7, "block");
      else begin
        // the first repeat comes after slot i, the second after the first
        int m = j > i + 1 && !(hold == 2 && j == i + 2) ? rng.between(i + 1, j - 1) : (hold == 2 ? i + 1 : j);
        queue[m] = queue[rng.below(m)];
        if (hold == 2) begin
          int m2 = rng.between(m + 1, j);
          queue[m2] = queue[m];
        end
      end

      if (block != null && park != null)
        park_loads(block, park);
      else if (block != null)
        park_load(block);
      else if (park != null)
        park_load(park);
      if (by_entry)
        fill_wakeup_entries(block, queue[j]);

      for (int s = 0; s < SLOTS; s++) begin
        ops[s] = op_on(queue[s], 1'b1, s == i ? "writer" : (s == j ? "held reader" : ""));
        ops[s].slot = s;
        if (s != j && rng.chance(70))
          ops[s].ready_source(0);
      end
      if (blocked)
        ops[i].depend(1, park);
      else
        ops[i].ready_source(1);
      ops[j].depend(k, ops[i]);
      ops[j].ready_source(1 - k);

      transfer = cycle + 6;
      send_at(transfer, ops[0], ops[1], ops[2], ops[3], ops[4], ops[5]);
      if (by_entry) begin
        // the first entry of the queue frees four cycles after the writeback
        lsu.free_writeback(block, transfer + hold - 4);
        wait_cycle(transfer + 1);
        for (int c = 0; c <= hold; c++) begin
          free_seen[c] = model.free_entries(queue[j], 1'b0);
          tick();
        end
      end
      wait_dispatched(ops[j]);
      if (ops[j].dispatch_cycle != transfer || (by_entry && (free_seen[hold - 1] != 0 || free_seen[0] != 0 || free_seen[hold] == 0)))
        fail($sformatf("bench: held reader case %0d/%0d/%0d/%0d/%0d missed its cycle (transfer %0d, planned %0d)", i, j, k, hold, by_entry,
                       ops[j].dispatch_cycle, transfer));
      if (blocked) begin
        ticks(16);
        lsu.free_writeback(park, cycle + 1);
      end
      drain();
      $display("held reader case slots %0d to %0d src%0d hold %0d by %s blocked %0d: transfer %0d, writer left %0d, reader left %0d",
               i, j, k + 1, hold, by_entry ? "entry" : "order", blocked, transfer, ops[i].leave_cycle, ops[j].leave_cycle);
    endtask

    // Pins of invalid fields carry a marked tag that a younger slot, or a
    // slot of the next group, reads as a ready source. Variants:
    // 0, slot i has no destination and shows the tag on its destination pins;
    // 1, the invalid source of slot j shows the destination of slot i;
    // 2, empty slot i shows a valid destination with the tag, on the queue of slot j;
    // 3 and 4, as 0 and 2, read by group N+1 in the next cycle.
    // Every operation is ready, so each must leave exactly on time.
    task idle_pin_case(int variant, int i, int j);
      bench_op ops [6];
      bench_op next [6];
      bench_group g;
      int x;
      int k = (i + j) % 2;
      int first;

      x = rename.pick_settled_tag(cycle);
      rename.reserved[x] = 1'b1;
      shuffle_queues();
      for (int s = 0; s < SLOTS; s++) begin
        ops[s] = ready_op(order[s], "idle pins");
        ops[s].slot = s;
        next[s] = null;
      end
      if (variant == 0 || variant == 3) begin
        ops[i].want_dst = 1'b0;
        ops[i].idle_dst_pin = x;
      end
      if (variant == 0 || variant == 2) begin
        ops[j].ready_source(k);
        ops[j].forced_source[k] = x;
      end
      if (variant == 1) begin
        ops[j].source_kind[k] = SOURCE_NONE;
        ops[j].ready_source(1 - k);
        ops[j].idle_source_copy[k] = ops[i];
      end
      send(ops[0], ops[1], ops[2], ops[3], ops[4], ops[5]);
      if (variant == 2 || variant == 4) begin
        bit [31:0] pins = 32'(rng.bits(32));
        pins[2:0] = 3'(ops[j].queue);
        pins[3] = 1'b1;
        pins[15:8] = 8'(x);
        g = rename.pending[rename.pending.size() - 1];
        g.slot_op[i] = null;
        g.idle_set[i] = 1'b1;
        g.idle_pins[i] = pins;
        ops[i] = null;
      end
      if (variant >= 3) begin
        shuffle_queues();
        for (int s = 0; s < SLOTS; s++) begin
          next[s] = ready_op(order[s], "next group");
          next[s].slot = s;
        end
        next[j].ready_source(k);
        next[j].forced_source[k] = x;
        send(next[0], next[1], next[2], next[3], next[4], next[5]);
      end

      expect_ready_group(ops, $sformatf("idle pin case %0d slots %0d and %0d", variant, i, j));
      if (variant >= 3) begin
        expect_ready_group(next, $sformatf("idle pin case %0d slots %0d and %0d, next group", variant, i, j));
        first = i == 0 ? 1 : 0;
        if (next[0].dispatch_cycle != ops[first].dispatch_cycle + 1)
          fail($sformatf("bench: idle pin case %0d missed its cycle (transfers %0d and %0d)", variant, ops[first].dispatch_cycle, next[0].dispatch_cycle));
      end
      drain();
      rename.reserved[x] = 1'b0;
    endtask

    // One group with queue[s] for each slot. Ready groups go to idle queues
    // and are timed exactly. Other groups take sources from older slots and
    // from the group before, which they follow without a gap.
    bench_op last_layout [6];

    task queue_layout_group(int queue [6], bit ready_only);
      bench_op ops [6];
      for (int s = 0; s < SLOTS; s++) begin
        ops[s] = op_on(queue[s], 1'b1, ready_only ? "ready layout" : "layout");
        ops[s].slot = s;
        ops[s].fallback_ready = 1'b1;
        if (ready_only || s == 0 || rng.chance(40))
          ops[s].ready_source(0);
        else
          ops[s].depend(0, ops[rng.below(s)]);
        if (ready_only || rng.chance(30))
          ops[s].ready_source(1);
        else if (last_layout[0] != null)
          ops[s].depend(1, last_layout[rng.below(SLOTS)]);
      end
      send(ops[0], ops[1], ops[2], ops[3], ops[4], ops[5]);
      if (ready_only) begin
        expect_ready_group(ops, "queue layout");
        drain();
      end
      else
        last_layout = ops;
    endtask

    // Groups that name one queue two, three and six times, and groups on six
    // distinct queues, first alone and timed, then back to back
    task queue_layout_groups();
      int queue [6];
      foreach (last_layout[s])
        last_layout[s] = null;
      for (int pass = 0; pass < 2; pass++) begin
        bit ready_only = pass == 0;
        for (int q = 0; q < QUEUES; q++) begin
          foreach (queue[s])
            queue[s] = q;
          queue_layout_group(queue, ready_only);
        end
        for (int a = 0; a < SLOTS - 1; a++)
          for (int b = a + 1; b < SLOTS; b++) begin
            shuffle_queues();
            foreach (queue[s])
              queue[s] = order[s];
            queue[b] = queue[a];
            queue_layout_group(queue, ready_only);
          end
        for (int a = 0; a < SLOTS - 2; a++)
          for (int b = a + 1; b < SLOTS - 1; b++)
            for (int c = b + 1; c < SLOTS; c++) begin
              shuffle_queues();
              foreach (queue[s])
                queue[s] = order[s];
              queue[b] = queue[a];
              queue[c] = queue[a];
              queue_layout_group(queue, ready_only);
            end
        for (int r = 0; r < QUEUES; r++) begin
          foreach (queue[s])
            queue[s] = (s + r) % QUEUES;
          queue_layout_group(queue, ready_only);
          shuffle_queues();
          foreach (queue[s])
            queue[s] = order[s];
          queue_layout_group(queue, ready_only);
        end
        drain();
      end
    endtask

    // A group of producers transfers at the end of cycle "transfer", and
    // rst_n is low from cycle transfer + 1 + low_offset, the head cycle (D1)
    // for offset 0. Over one queue the group is steered in six cycles, so
    // the first reset edge meets it in steering. The first group that the
    // end of the reset lets in reads every tag of the producers and must
    // find them marked.
    task reset_after_steer_case(bit one_queue, int low_offset);
      bench_op producers [6];
      bench_op readers [6];
      int transfer;
      int high;
      shuffle_queues();
      for (int s = 0; s < SLOTS; s++) begin
        producers[s] = op_on(one_queue ? order[0] : order[s], 1'b1, "steered before reset");
        producers[s].slot = s;
        producers[s].ready_source(0);
        if (s > 0 && rng.chance(40))
          producers[s].depend(1, producers[rng.below(s)]);
      end
      transfer = cycle + 4;
      send_at(transfer, producers[0], producers[1], producers[2], producers[3], producers[4], producers[5]);
      wait_cycle(transfer + 1 + low_offset);
      rst_level = 1'b0;
      ticks(40);
      if (producers[0].dispatch_cycle != transfer)
        fail($sformatf("bench: reset after steer case %0d/%0d missed its cycle (transfer %0d, planned %0d)", one_queue, low_offset,
                       producers[0].dispatch_cycle, transfer));
      for (int s = 0; s < SLOTS; s++)
        rename.reserved[producers[s].dst_tag] = 1'b1;

      // readers wait at the port through the end of the reset
      shuffle_queues();
      for (int j = 0; j < SLOTS; j++) begin
        readers[j] = op_on(order[j], 1'b1, "first after reset");
        readers[j].slot = j;
        readers[j].ready_source(0);
        readers[j].ready_source(1);
        readers[j].forced_source[0] = producers[j].dst_tag;
        readers[j].forced_source[1] = producers[(j + 1 + rng.below(SLOTS - 1)) % SLOTS].dst_tag;
      end
      send(readers[0], readers[1], readers[2], readers[3], readers[4], readers[5]);
      ticks(128 - 40);
      rst_level = 1'b1;
      high = cycle;
      expect_ready_group(readers, "reset after steer");
      if (readers[0].dispatch_cycle != high + 5)
        fail($sformatf("bench: reset after steer case %0d/%0d: first transfer after reset at edge %0d, expected %0d", one_queue, low_offset,
                       readers[0].dispatch_cycle + 1, high + 6));
      $display("reset after steer case one queue %0d low from cycle %0d: transfer %0d, high from %0d, readers left %0d..%0d", one_queue,
               transfer + 1 + low_offset, transfer, high, readers[0].leave_cycle, readers[5].leave_cycle);
      drain();
      foreach (producers[s])
        rename.reserved[producers[s].dst_tag] = 1'b0;
    endtask

    task run_group_cases();
      power_on();
      queue_layout_groups();

      // consecutive groups, every slot pair and both sources
      for (int shift = 0; shift < SLOTS; shift++)
        for (int k = 0; k < 2; k++) begin
          consecutive_group_case(shift, k, 0, 0, 1'b1);
          consecutive_group_case(shift, k, 1 + k, (shift + 1 + rng.below(5)) % SLOTS, 1'b0);
          consecutive_group_case(shift, k, 0, 0, 1'b0, 1 + (shift + k) % 2);
        end
      for (int shift = 0; shift < SLOTS; shift++)
        consecutive_group_case(shift, shift % 2, 2, (shift + 3) % SLOTS, 1'b1, shift % 3);

      // held readers, every slot pair and both sources
      for (int i = 0; i < SLOTS - 1; i++)
        for (int j = i + 1; j < SLOTS; j++)
          for (int k = 0; k < 2; k++) begin
            held_reader_case(i, j, k, 1, 1'b0, (i + j + k) % 3 != 0);
            if (j >= i + 2)
              held_reader_case(i, j, k, 2, 1'b0, (i + j + k) % 3 != 1);
            held_reader_case(i, j, k, 1, 1'b1, (i + j + k) % 3 != 2);
            held_reader_case(i, j, k, 2, 1'b1, (i + j + k) % 3 != 0);
          end

      // invalid fields
      for (int variant = 0; variant < 5; variant++)
        for (int i = 0; i < SLOTS - 1; i++)
          idle_pin_case(variant, i, rng.between(i + 1, SLOTS - 1));

      // reset right after steering
      for (int low_offset = -2; low_offset <= 2; low_offset++)
        reset_after_steer_case(1'b0, low_offset);
      for (int low_offset = -2; low_offset <= 3; low_offset++)
        reset_after_steer_case(1'b1, low_offset);

      read_counters();
      drain();
      ports.final_check();
    endtask

    task run();
      // A random start can give clk a falling edge at time 0, so the run
      // waits for the first rising edge before it.
      @(posedge bench.clk);
      @(negedge bench.clk);
      $display("capua_iq_tb: test %s", test_name);
      cycle_limit = 9000;
      if (test_name == "random_a" || test_name == "random_b")
        cycle_limit = 12000;
      if (test_name == "dispatch_cases" || test_name == "group_cases")
        cycle_limit = 30000;
      case (test_name)
        "workload": run_workload();
        "random_a": run_random(6000, 1'b0);
        "random_b": run_random(6000, 1'b1);
        "wakeup_cases": run_wakeup_cases();
        "dispatch_cases": run_dispatch_cases();
        "group_cases": run_group_cases();
        "writeback_cases": run_writeback_cases();
        "tag_reuse": run_tag_reuse();
        "axi_reset": run_axi_reset();
        "reset_cases": run_reset_cases();
        "random_start": run_random_start();
        default: fail({"unknown test ", test_name});
      endcase
      $display("test %s: %0d cycles, %0d operations dispatched, %0d issued", test_name, cycle, dispatched_total, issued_total);
      $display("model events: wrong guesses %0d, kill drops %0d, load cancels %0d, writebacks %0d, skips %0d, training writes %0d, training drops %0d, ready writes %0d, kind stalls %0d, order stalls %0d, holds %0d",
               model.counter(5), model.counter(6), model.counter(7), model.counter(8), model.counter(9), model.counter(10),
               model.counter(11), model.counter(12), model.counter(13), model.counter(14), model.counter(3));
      finish_run();
    endtask
  endclass

endpackage
