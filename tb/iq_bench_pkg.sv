package iq_bench_pkg;
  import iq_tb_types_pkg::*;
  import iq_model_pkg::*;

  // Entries per queue of the design, read from its ID register after reset
  int entries = 16;
  int wake_entries = 12;
  localparam int SLOTS = 6;
  localparam int QUEUES = 8;
  localparam int TAGS = 256;
  localparam int OP_W = 46;
  localparam int SERIAL_W = 20;
  localparam int REUSE_GAP = 8;   // cycles between the last event of a tag and its next producer

  // RUN STATE
  int cycle;
  int error_count;
  int error_lines;

  // Class methods are not inlined by Verilator, package functions are
  class bench_log;
    static int mismatch_lines = 0;

    static function void report(string text);
      error_count++;
      if (error_lines < 40) begin
        $display("ERROR cycle %0d: %s", cycle, text);
        error_lines++;
      end
    endfunction

    // Model mismatches have their own print budget, so the checks that do
    // not use the model stay visible behind a storm of them
    static function void mismatch(string text);
      error_count++;
      if (mismatch_lines < 40) begin
        $display("ERROR cycle %0d: %s", cycle, text);
        mismatch_lines++;
      end
    endfunction
  endclass

  function automatic void fail(string text);
    bench_log::report(text);
  endfunction

  function automatic int port_latency(int port);
    if (port < 5)
      return 1;
    if (port == 5)
      return 3;
    return 4;
  endfunction

  // RANDOM NUMBERS
  class bench_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // Width-limited values. Casts of next() are avoided because Verilator
    // 5.046 was seen to leave stray upper bits in narrow class members after
    // them, which then spilled into neighbouring fields of a packed struct.
    function bit [63:0] bits(int width);
      return next() & ((64'h1 << width) - 64'h1);
    endfunction

    function int below(int count);
      if (count <= 1)
        return 0;
      return int'(next() % 64'(count));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // OPERATIONS
  typedef enum int {SOURCE_NONE, SOURCE_READY, SOURCE_OP} source_kind_t;

  class bench_op;
    int id;
    string label;
    int queue;
    int slot;                       // -1 takes the next free slot of its group
    bit [OP_W-1:0] payload;
    bit want_dst;
    int forced_tag;                 // -1 takes a tag from the free list
    int forced_source [2];          // tag of a ready source, -1 takes a settled tag
    int idle_dst_pin;               // pin value of an invalid destination, -1 random
    int idle_source_pin [2];        // pin value of an invalid source, -1 random
    bench_op idle_source_copy [2];  // an invalid source shows this operation's destination
    source_kind_t source_kind [2];
    bench_op source_op [2];
    bit fallback_ready;             // random traffic: a lost producer becomes a ready source
    bit pc_valid;
    bit [11:0] pc_index;

    // resolved when the group is first presented
    bit dst_valid;
    bit [7:0] dst_tag;
    bit src_valid [2];
    bit [7:0] src_tag [2];
    bench_op producer [2];

    // load/store directives
    int cancel_choice;              // -1 random, 0 never, 1 always
    bit writeback_hold;
    int writeback_due;

    // observed at the ports
    int present_cycle;
    int dispatch_cycle;             // D0, the cycle that ends with the transfer
    int leave_cycle;                // the cycle in which iss_* or lsu_* show it
    bit discarded;
    bit cancelled;
    int cancel_cycle;
    int writeback_cycle;

    function new(int queue_number = 0, bit destination = 1'b0);
      id = -1;
      label = "";
      queue = queue_number;
      slot = -1;
      payload = '0;
      want_dst = destination;
      forced_tag = -1;
      forced_source[0] = -1;
      forced_source[1] = -1;
      idle_dst_pin = -1;
      idle_source_pin[0] = -1;
      idle_source_pin[1] = -1;
      idle_source_copy[0] = null;
      idle_source_copy[1] = null;
      source_kind[0] = SOURCE_NONE;
      source_kind[1] = SOURCE_NONE;
      source_op[0] = null;
      source_op[1] = null;
      fallback_ready = 1'b0;
      producer[0] = null;
      producer[1] = null;
      pc_valid = 1'b0;
      pc_index = '0;
      dst_valid = 1'b0;
      dst_tag = '0;
      src_valid[0] = 1'b0;
      src_valid[1] = 1'b0;
      src_tag[0] = '0;
      src_tag[1] = '0;
      cancel_choice = 0;
      writeback_hold = 1'b0;
      writeback_due = -1;
      present_cycle = -1;
      dispatch_cycle = -1;
      leave_cycle = -1;
      discarded = 1'b0;
      cancelled = 1'b0;
      cancel_cycle = -1;
      writeback_cycle = -1;
    endfunction

    function void depend(int index, bench_op producer_op);
      source_kind[index] = SOURCE_OP;
      source_op[index] = producer_op;
    endfunction

    function void ready_source(int index);
      source_kind[index] = SOURCE_READY;
    endfunction

    function void predict(bit [11:0] index);
      pc_valid = 1'b1;
      pc_index = index;
    endfunction

    function bit is_load();
      return queue >= 6 && dst_valid;
    endfunction

    function string name();
      return $sformatf("op %0d%s (queue %0d)", id, label == "" ? "" : {" ", label}, queue);
    endfunction

    // Last cycle at which this producer's tag can still show up at the ports
    // or on a bus of the scheduler, or -1 while that is still open.
    function int last_event();
      int last;
      if (leave_cycle < 0)
        return -1;
      last = leave_cycle;
      if (is_load())
        last = leave_cycle + 3;
      if (cancelled) begin
        if (writeback_cycle < 0)
          return -1;
        if (writeback_cycle > last)
          last = writeback_cycle;
      end
      return last;
    endfunction
  endclass

  bench_op op_table [$];

  function automatic void register_op(bench_op op, bench_random rng);
    op.id = op_table.size();
    op.payload = (rng.bits(OP_W - SERIAL_W) << SERIAL_W) | 64'(op.id);
    op_table.push_back(op);
  endfunction

  // DISPATCH GROUPS
  class bench_group;
    bench_op slot_op [SLOTS];
    bit pc_valid [SLOTS];
    bit [11:0] pc_index [SLOTS];
    int not_before;
    bit random_content;
    bit idle_set [SLOTS];           // an empty slot shows idle_pins
    bit [31:0] idle_pins [SLOTS];   // queue, valid bits and tags, packed as the random junk

    function new();
      foreach (slot_op[s]) begin
        slot_op[s] = null;
        pc_valid[s] = 1'b0;
        pc_index[s] = '0;
        idle_set[s] = 1'b0;
        idle_pins[s] = '0;
      end
      not_before = 0;
      random_content = 1'b0;
    endfunction

    function int count();
      int n = 0;
      foreach (slot_op[s])
        if (slot_op[s] != null)
          n++;
      return n;
    endfunction
  endclass

  // RENAME AGENT
  class rename_agent;
    bench_random rng;
    int credits [QUEUES];
    bench_op tag_owner [TAGS];
    int tag_readers [TAGS];
    bit reserved [TAGS];            // never given out from the free list
    bench_group pending [$];
    bench_group current;
    bench_group shown;
    bench_group captured;
    bit capture_now;
    bit [5:0] pc_valid_lines;
    bit [71:0] pc_index_lines;
    bench_op recent [$];

    bit random_traffic;
    bit ready_sources_only;
    int group_percent;
    int slot_percent;
    int dst_percent;
    int source_percent;
    int depend_percent;
    int load_percent;
    int pc_valid_percent;
    int same_queue_percent;
    int junk_percent;
    bit [11:0] pc_pool [16];

    function new(bench_random generator);
      rng = generator;
      random_traffic = 1'b0;
      ready_sources_only = 1'b0;
      group_percent = 60;
      slot_percent = 70;
      dst_percent = 80;
      source_percent = 70;
      depend_percent = 60;
      load_percent = 70;
      pc_valid_percent = 80;
      same_queue_percent = 15;
      junk_percent = 30;
      foreach (pc_pool[i])
        pc_pool[i] = rng.bits(12);
      pc_valid_lines = '0;
      pc_index_lines = '0;
      foreach (reserved[t])
        reserved[t] = 1'b0;
      reset_state();
    endfunction

    function void reset_state();
      foreach (credits[q])
        credits[q] = entries;
      foreach (tag_owner[t]) begin
        tag_owner[t] = null;
        tag_readers[t] = 0;
      end
      // A waiting directed group is presented again after the reset with
      // fresh tags. Random groups are dropped.
      for (int i = pending.size() - 1; i >= 0; i--)
        if (pending[i].random_content)
          pending.delete(i);
      if (current != null && !current.random_content) begin
        foreach (current.slot_op[s])
          if (current.slot_op[s] != null) begin
            current.slot_op[s].present_cycle = -1;
            current.slot_op[s].dst_valid = 1'b0;
            current.slot_op[s].src_valid[0] = 1'b0;
            current.slot_op[s].src_valid[1] = 1'b0;
          end
        pending.push_front(current);
      end
      recent.delete();
      current = null;
      shown = null;
      captured = null;
      capture_now = 1'b0;
    endfunction

    function bit idle();
      return current == null && pending.size() == 0;
    endfunction

    // TAG RULES
    function bit tag_free(int tag, int now);
      int last;
      if (tag_readers[tag] != 0)
        return 1'b0;
      if (tag_owner[tag] == null)
        return 1'b1;
      last = tag_owner[tag].last_event();
      return last >= 0 && now >= last + REUSE_GAP;
    endfunction

    function bit tag_settled(int tag, int now);
      int last;
      if (tag_owner[tag] == null)
        return 1'b1;
      last = tag_owner[tag].last_event();
      return last >= 0 && now >= last + 4;
    endfunction

    function int pick_free_tag(int now);
      int start;
      for (int i = 0; i < 24; i++) begin
        int t = rng.below(TAGS);
        if (tag_free(t, now) && !reserved[t])
          return t;
      end
      start = rng.below(TAGS);
      for (int i = 0; i < TAGS; i++)
        if (tag_free((start + i) % TAGS, now) && !reserved[(start + i) % TAGS])
          return (start + i) % TAGS;
      return -1;
    endfunction

    function int pick_settled_tag(int now);
      int start;
      for (int i = 0; i < 24; i++) begin
        int t = rng.below(TAGS);
        if (tag_settled(t, now))
          return t;
      end
      start = rng.below(TAGS);
      for (int i = 0; i < TAGS; i++)
        if (tag_settled((start + i) % TAGS, now))
          return (start + i) % TAGS;
      return -1;
    endfunction

    // Tags and readers of one operation, in slot order within its group
    function void resolve(bench_op op, int now);
      for (int k = 0; k < 2; k++) begin
        op.src_valid[k] = 1'b0;
        op.producer[k] = null;
        case (op.source_kind[k])
          SOURCE_READY: begin
            int t = op.forced_source[k] >= 0 ? op.forced_source[k] : pick_settled_tag(now);
            if (t >= 0) begin
              op.src_valid[k] = 1'b1;
              op.src_tag[k] = 8'(t);
              op.producer[k] = tag_owner[t];
            end
          end
          SOURCE_OP: begin
            bench_op p = op.source_op[k];
            if (p == null || !p.dst_valid || tag_owner[p.dst_tag] != p) begin
              if (op.fallback_ready) begin
                int t = pick_settled_tag(now);
                if (t >= 0) begin
                  op.src_valid[k] = 1'b1;
                  op.src_tag[k] = 8'(t);
                  op.producer[k] = tag_owner[t];
                end
              end
              else
                fail($sformatf("bench: %s names a producer that holds no tag", op.name()));
            end
            else begin
              op.src_valid[k] = 1'b1;
              op.src_tag[k] = p.dst_tag;
              op.producer[k] = p;
            end
          end
          default: ;
        endcase
        if (op.src_valid[k])
          tag_readers[op.src_tag[k]]++;
      end
      op.dst_valid = 1'b0;
      if (op.want_dst) begin
        int t = op.forced_tag >= 0 ? op.forced_tag : pick_free_tag(now);
        if (t >= 0) begin
          op.dst_valid = 1'b1;
          op.dst_tag = 8'(t);
          tag_owner[t] = op;
          recent.push_back(op);
          if (recent.size() > 24)
            void'(recent.pop_front());
        end
      end
      op.present_cycle = now;
    endfunction

    function bit can_present(bench_group g, int now);
      int need [QUEUES];
      if (now < g.not_before)
        return 1'b0;
      foreach (need[q])
        need[q] = 0;
      foreach (g.slot_op[s]) begin
        bench_op op = g.slot_op[s];
        if (op == null)
          continue;
        need[op.queue]++;
        if (op.want_dst && op.forced_tag >= 0 && !tag_free(op.forced_tag, now))
          return 1'b0;
      end
      foreach (need[q])
        if (need[q] > credits[q])
          return 1'b0;
      return 1'b1;
    endfunction

    function void fill_random(bench_group g, int now);
      bit used [QUEUES];
      int budget [QUEUES];
      foreach (used[q]) begin
        used[q] = 1'b0;
        budget[q] = credits[q];
      end
      for (int s = 0; s < SLOTS; s++) begin
        int q = -1;
        bench_op op;
        if (!rng.chance(slot_percent))
          continue;
        for (int tries = 0; tries < 8 && q < 0; tries++) begin
          int choice = rng.below(QUEUES);
          if (budget[choice] > 0 && (!used[choice] || rng.chance(same_queue_percent)))
            q = choice;
        end
        if (q < 0)
          continue;
        used[q] = 1'b1;
        budget[q]--;
        op = new(q, rng.chance(q >= 6 ? load_percent : dst_percent));
        op.cancel_choice = -1;
        op.fallback_ready = 1'b1;
        op.slot = s;
        op.pc_valid = g.pc_valid[s];
        op.pc_index = g.pc_index[s];
        for (int k = 0; k < 2; k++) begin
          if (!rng.chance(source_percent))
            continue;
          op.source_kind[k] = SOURCE_READY;
          if (!ready_sources_only && recent.size() > 0 && rng.chance(depend_percent)) begin
            bench_op p = recent[rng.below(recent.size())];
            if (p.dst_valid && tag_owner[p.dst_tag] == p)
              op.depend(k, p);
          end
        end
        g.slot_op[s] = op;
      end
    endfunction

    function bench_group random_shell();
      bench_group g = new();
      g.random_content = 1'b1;
      foreach (g.pc_valid[s]) begin
        g.pc_valid[s] = rng.chance(pc_valid_percent);
        g.pc_index[s] = pc_pool[rng.below(16)];
      end
      return g;
    endfunction

    function void try_present(int now);
      bench_group g;
      if (pending.size() == 0 || pending[0] != captured)
        return;
      g = pending[0];
      if (g.random_content) begin
        if (!rng.chance(group_percent))
          return;
        fill_random(g, now);
        if (g.count() == 0)
          return;
      end
      else if (!can_present(g, now))
        return;
      void'(pending.pop_front());
      foreach (g.slot_op[s]) begin
        bench_op op = g.slot_op[s];
        if (op == null)
          continue;
        register_op(op, rng);
        credits[op.queue]--;
        resolve(op, now);
      end
      current = g;
    endfunction

    function bit [7:0] idle_pin(int forced);
      return forced >= 0 ? 8'(forced) : 8'(rng.bits(8));
    endfunction

    function bit [7:0] idle_source(bench_op op, int k);
      if (op.idle_source_copy[k] != null)
        return op.idle_source_copy[k].dst_tag;
      return idle_pin(op.idle_source_pin[k]);
    endfunction

    // Inputs of the dispatch port for this cycle
    function iq_inputs_t prepare(iq_inputs_t in, bit ready_now, int now);
      bit presented_now = 1'b0;
      if (current == null) begin
        try_present(now);
        presented_now = current != null;
      end
      in.disp_valid = '0;
      for (int s = 0; s < SLOTS; s++) begin
        bench_op op = current == null ? null : current.slot_op[s];
        if (op != null) begin
          in.disp_valid[s] = 1'b1;
          in.disp_queue[s*3 +: 3] = 3'(op.queue);
          in.disp_dst_valid[s] = op.dst_valid;
          in.disp_dst_tag[s*8 +: 8] = op.dst_valid ? op.dst_tag : idle_pin(op.idle_dst_pin);
          in.disp_src1_valid[s] = op.src_valid[0];
          in.disp_src1_tag[s*8 +: 8] = op.src_valid[0] ? op.src_tag[0] : idle_source(op, 0);
          in.disp_src2_valid[s] = op.src_valid[1];
          in.disp_src2_tag[s*8 +: 8] = op.src_valid[1] ? op.src_tag[1] : idle_source(op, 1);
          in.disp_op[s*OP_W +: OP_W] = op.payload;
        end
        else if (current != null && current.idle_set[s]) begin
          bit [31:0] junk = current.idle_pins[s];
          in.disp_queue[s*3 +: 3] = junk[2:0];
          in.disp_dst_valid[s] = junk[3];
          in.disp_dst_tag[s*8 +: 8] = junk[15:8];
          in.disp_src1_valid[s] = junk[4];
          in.disp_src1_tag[s*8 +: 8] = junk[23:16];
          in.disp_src2_valid[s] = junk[5];
          in.disp_src2_tag[s*8 +: 8] = junk[31:24];
          in.disp_op[s*OP_W +: OP_W] = rng.bits(OP_W);
        end
        else if (rng.chance(junk_percent)) begin
          bit [63:0] junk = rng.next();
          in.disp_queue[s*3 +: 3] = junk[2:0];
          in.disp_dst_valid[s] = junk[3];
          in.disp_dst_tag[s*8 +: 8] = junk[15:8];
          in.disp_src1_valid[s] = junk[4];
          in.disp_src1_tag[s*8 +: 8] = junk[23:16];
          in.disp_src2_valid[s] = junk[5];
          in.disp_src2_tag[s*8 +: 8] = junk[31:24];
          in.disp_op[s*OP_W +: OP_W] = rng.bits(OP_W);
        end
      end

      // Predictor lines describe the group after the current one. They move
      // when a group is first presented or when they are captured, and are
      // held while a group waits.
      capture_now = current == null || ready_now;
      if (capture_now || presented_now) begin
        if (random_traffic && pending.size() < 2)
          pending.push_back(random_shell());
        shown = pending.size() > 0 ? pending[0] : null;
        for (int s = 0; s < SLOTS; s++) begin
          if (shown != null) begin
            pc_valid_lines[s] = shown.pc_valid[s];
            pc_index_lines[s*12 +: 12] = shown.pc_valid[s] ? shown.pc_index[s] : rng.bits(12);
          end
          else begin
            pc_valid_lines[s] = 1'b0;
            pc_index_lines[s*12 +: 12] = rng.bits(12);
          end
        end
      end
      in.disp_pc_valid = pc_valid_lines;
      in.disp_pc_index = pc_index_lines;
      return in;
    endfunction

    function void after_edge();
      if (capture_now)
        captured = shown;
    endfunction

    function void take_credit(int q);
      credits[q]++;
    endfunction

    function void release_sources(bench_op op);
      for (int k = 0; k < 2; k++)
        if (op.src_valid[k] && tag_readers[op.src_tag[k]] > 0)
          tag_readers[op.src_tag[k]]--;
    endfunction
  endclass

  // LOAD/STORE UNIT AGENT
  class lsu_agent;
    bench_random rng;
    int cancel_percent;
    int store_cancel_percent;
    int delay_max;
    int burst_percent;
    int burst_period;
    bench_op cancels [$];
    bench_op writebacks [$];

    function new(bench_random generator);
      rng = generator;
      cancel_percent = 25;
      store_cancel_percent = 5;
      delay_max = 10;
      burst_percent = 0;
      burst_period = 24;
    endfunction

    function void reset_state();
      cancels.delete();
      writebacks.delete();
    endfunction

    function bit idle();
      return cancels.size() == 0 && writebacks.size() == 0;
    endfunction

    // An operation shown on lsu port pipe in cycle now
    function void on_issue(bench_op op, int pipe, int now);
      bit cancel;
      if (op.cancel_choice < 0)
        cancel = rng.chance(op.dst_valid ? cancel_percent : store_cancel_percent);
      else
        cancel = op.cancel_choice == 1;
      if (!cancel)
        return;
      op.cancelled = 1'b1;
      op.cancel_cycle = now + 3;
      cancels.push_back(op);
      if (!op.dst_valid)
        return;
      if (op.writeback_hold)
        op.writeback_due = -1;
      else if (op.writeback_due >= 0) begin
        if (op.writeback_due < op.cancel_cycle)
          op.writeback_due = op.cancel_cycle;
      end
      else if (rng.chance(burst_percent))
        op.writeback_due = ((op.cancel_cycle / burst_period) + 1) * burst_period + rng.below(3);
      else
        op.writeback_due = op.cancel_cycle + rng.below(delay_max + 1);
      writebacks.push_back(op);
    endfunction

    function void free_writeback(bench_op op, int due);
      op.writeback_hold = 1'b0;
      op.writeback_due = due;
      if (op.cancel_cycle >= 0 && due < op.cancel_cycle)
        op.writeback_due = op.cancel_cycle;
    endfunction

    function iq_inputs_t prepare(iq_inputs_t in, int now);
      in.lsu_cancel = '0;
      in.wb_valid = '0;
      in.wb_tag = rng.bits(16);
      for (int i = cancels.size() - 1; i >= 0; i--) begin
        if (cancels[i].cancel_cycle == now)
          in.lsu_cancel[cancels[i].queue - 6] = 1'b1;
        if (cancels[i].cancel_cycle <= now)
          cancels.delete(i);
      end
      for (int pipe = 0; pipe < 2; pipe++) begin
        int best = -1;
        for (int i = 0; i < writebacks.size(); i++) begin
          bench_op op = writebacks[i];
          if (op.queue - 6 != pipe || op.writeback_hold || op.writeback_due < 0 || op.writeback_due > now)
            continue;
          if (best < 0 || op.writeback_due < writebacks[best].writeback_due)
            best = i;
        end
        if (best >= 0) begin
          in.wb_valid[pipe] = 1'b1;
          in.wb_tag[pipe*8 +: 8] = writebacks[best].dst_tag;
          writebacks[best].writeback_cycle = now;
          writebacks.delete(best);
        end
      end
      return in;
    endfunction
  endclass

  // AXI4-LITE MASTER
  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  class axi_request;
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int address_delay;              // aclk cycles before AW or AR is shown
    int data_delay;                 // aclk cycles before W is shown
    int response_delay;             // aclk cycles of bready or rready low
    bit address_done;
    bit data_done;
    bit done;
    bit aborted;
    bit [1:0] response;
    bit [31:0] read_data;
    int address_cycle;
    int data_cycle;
    int done_cycle;

    function new(bit is_write = 1'b0, bit [11:0] addr = '0, bit [31:0] value = '0, bit [3:0] strb = 4'hf);
      write = is_write;
      address = addr;
      data = value;
      strobe = strb;
      address_delay = 0;
      data_delay = 0;
      response_delay = 0;
      address_done = 1'b0;
      data_done = 1'b0;
      done = 1'b0;
      aborted = 1'b0;
      response = '0;
      read_data = '0;
      address_cycle = -1;
      data_cycle = -1;
      done_cycle = -1;
    endfunction
  endclass

  class axi_master;
    bench_random rng;
    axi_request write_queue [$];
    axi_request read_queue [$];
    axi_request write_active;
    axi_request read_active;
    int address_wait;
    int data_wait;
    int response_wait;
    int read_wait;
    int read_response_wait;
    bit awvalid;
    bit [11:0] awaddr;
    bit wvalid;
    bit [31:0] wdata;
    bit [3:0] wstrb;
    bit bready;
    bit arvalid;
    bit [11:0] araddr;
    bit rready;

    function new(bench_random generator);
      rng = generator;
      write_active = null;
      read_active = null;
      awvalid = 1'b0;
      awaddr = '0;
      wvalid = 1'b0;
      wdata = '0;
      wstrb = '0;
      bready = 1'b0;
      arvalid = 1'b0;
      araddr = '0;
      rready = 1'b0;
    endfunction

    function bit idle();
      return write_active == null && read_active == null && write_queue.size() == 0 && read_queue.size() == 0;
    endfunction

    function void push(axi_request request);
      if (request.write)
        write_queue.push_back(request);
      else
        read_queue.push_back(request);
    endfunction

    function void abort_all();
      if (write_active != null) begin
        write_active.aborted = 1'b1;
        write_active.done = 1'b1;
        write_active = null;
      end
      if (read_active != null) begin
        read_active.aborted = 1'b1;
        read_active.done = 1'b1;
        read_active = null;
      end
    endfunction

    // One aclk edge: handshakes with the values shown before it, then the
    // values for the next aclk cycle.
    function void on_edge(iq_inputs_t shown, iq_outputs_t seen, bit reset_edge, int now);
      if (write_active != null) begin
        if (shown.axi_awvalid && seen.axi_awready && !write_active.address_done) begin
          write_active.address_done = 1'b1;
          write_active.address_cycle = now;
        end
        if (shown.axi_wvalid && seen.axi_wready && !write_active.data_done) begin
          write_active.data_done = 1'b1;
          write_active.data_cycle = now;
        end
        if (seen.axi_bvalid && shown.axi_bready) begin
          write_active.response = seen.axi_bresp;
          write_active.done = 1'b1;
          write_active.done_cycle = now;
          write_active = null;
        end
      end
      else if (seen.axi_bvalid && shown.axi_bready)
        fail("AXI write response with no write outstanding");
      if (read_active != null) begin
        if (shown.axi_arvalid && seen.axi_arready && !read_active.address_done) begin
          read_active.address_done = 1'b1;
          read_active.address_cycle = now;
        end
        if (seen.axi_rvalid && shown.axi_rready) begin
          read_active.response = seen.axi_rresp;
          read_active.read_data = seen.axi_rdata;
          read_active.done = 1'b1;
          read_active.done_cycle = now;
          read_active = null;
        end
      end
      else if (seen.axi_rvalid && shown.axi_rready)
        fail("AXI read response with no read outstanding");
      if (reset_edge)
        abort_all();

      if (write_active == null && write_queue.size() > 0) begin
        write_active = write_queue.pop_front();
        address_wait = write_active.address_delay;
        data_wait = write_active.data_delay;
        response_wait = write_active.response_delay;
      end
      awvalid = 1'b0;
      wvalid = 1'b0;
      bready = 1'b0;
      if (write_active != null) begin
        if (!write_active.address_done) begin
          if (address_wait > 0)
            address_wait--;
          else
            awvalid = 1'b1;
        end
        if (!write_active.data_done) begin
          if (data_wait > 0)
            data_wait--;
          else
            wvalid = 1'b1;
        end
        awaddr = write_active.address;
        wdata = write_active.data;
        wstrb = write_active.strobe;
        if (write_active.address_done && write_active.data_done) begin
          if (response_wait > 0)
            response_wait--;
          else
            bready = 1'b1;
        end
      end
      if (!awvalid)
        awaddr = rng.bits(12);
      if (!wvalid) begin
        wdata = rng.bits(32);
        wstrb = rng.bits(4);
      end

      if (read_active == null && read_queue.size() > 0) begin
        read_active = read_queue.pop_front();
        read_wait = read_active.address_delay;
        read_response_wait = read_active.response_delay;
      end
      arvalid = 1'b0;
      rready = 1'b0;
      if (read_active != null) begin
        if (!read_active.address_done) begin
          if (read_wait > 0)
            read_wait--;
          else
            arvalid = 1'b1;
        end
        else if (read_response_wait > 0)
          read_response_wait--;
        else
          rready = 1'b1;
        araddr = read_active.address;
      end
      if (!arvalid)
        araddr = rng.bits(12);
    endfunction

    function iq_inputs_t prepare(iq_inputs_t in);
      in.axi_awvalid = awvalid;
      in.axi_awaddr = awaddr;
      in.axi_wvalid = wvalid;
      in.axi_wdata = wdata;
      in.axi_wstrb = wstrb;
      in.axi_bready = bready;
      in.axi_arvalid = arvalid;
      in.axi_araddr = araddr;
      in.axi_rready = rready;
      return in;
    endfunction
  endclass

  // PORT CHECKS THAT DO NOT USE THE MODEL
  class port_checker;
    int credit [QUEUES];
    int outstanding;
    bench_op in_flight [int];
    bit [7:0] last_leaving;

    function new();
      reset_state();
    endfunction

    function void reset_state();
      foreach (in_flight[id])
        in_flight[id].discarded = 1'b1;
      in_flight.delete();
      outstanding = 0;
      last_leaving = '0;
      foreach (credit[q])
        credit[q] = entries;
    endfunction

    function void on_transfer(bench_op op, int d0);
      op.dispatch_cycle = d0;
      credit[op.queue]--;
      if (credit[op.queue] < 0)
        fail($sformatf("bench: %s dispatched without a credit", op.name()));
      in_flight[op.id] = op;
      outstanding++;
    endfunction

    // The entry of an issued operation is freed at the end of its issue
    // cycle, so its credit pulse comes in the cycle after it.
    function void on_credits(bit [7:0] pulses, bit [7:0] leaving);
      for (int q = 0; q < QUEUES; q++) begin
        if (!pulses[q])
          continue;
        credit[q]++;
        if (credit[q] > entries)
          fail($sformatf("credit of queue %0d rose to %0d, above %0d entries", q, credit[q], entries));
        if (!last_leaving[q])
          fail($sformatf("credit pulse of queue %0d without an issue on its port in the cycle before", q));
      end
      for (int q = 0; q < QUEUES; q++)
        if (last_leaving[q] && !pulses[q])
          fail($sformatf("issue on port %0d in the cycle before without a credit pulse", q));
      last_leaving = leaving;
    endfunction

    function void check_source(bench_op op, int k, int now);
      bench_op p = op.producer[k];
      int gap;
      if (p == null)
        return;
      if (p.leave_cycle < 0) begin
        fail($sformatf("%s left with source tag %0d before its producer %s", op.name(), op.src_tag[k], p.name()));
        return;
      end
      gap = now - p.leave_cycle;
      if (p.queue < 6 || !p.dst_valid) begin
        if (gap < port_latency(p.queue))
          fail($sformatf("%s left %0d cycles after its producer %s on port %0d (needs %0d)",
                         op.name(), gap, p.name(), p.queue, port_latency(p.queue)));
      end
      else if (p.cancelled) begin
        if (p.writeback_cycle < 0)
          fail($sformatf("%s left with tag %0d of cancelled load %s before its writeback", op.name(), op.src_tag[k], p.name()));
        else if (now - 1 < p.writeback_cycle + 2)
          fail($sformatf("%s checked in cycle %0d, writeback of tag %0d in cycle %0d", op.name(), now - 1, op.src_tag[k], p.writeback_cycle));
      end
      else if (gap < 4)
        fail($sformatf("%s left %0d cycles after its producer load %s (needs 4)", op.name(), gap, p.name()));
    endfunction

    // One valid issue port: the operation must be in flight on that port
    // with its own payload and tags.
    function bench_op on_leave(int port, bit [OP_W-1:0] payload, bit dst_valid, bit [7:0] dst_tag,
                               bit src1_valid, bit [7:0] src1_tag, bit src2_valid, bit [7:0] src2_tag, int now);
      int id = int'(payload[SERIAL_W-1:0]);
      bench_op op;
      if (id >= op_table.size()) begin
        fail($sformatf("port %0d issued unknown payload %h", port, payload));
        return null;
      end
      op = op_table[id];
      if (op.leave_cycle >= 0) begin
        fail($sformatf("%s left a second time on port %0d (first in cycle %0d)", op.name(), port, op.leave_cycle));
        return null;
      end
      if (!in_flight.exists(id)) begin
        fail($sformatf("%s left on port %0d but is not in flight (%s)", op.name(), port,
                       op.discarded ? "dropped by reset" : "never dispatched"));
        return null;
      end
      if (port != op.queue)
        fail($sformatf("%s left on port %0d", op.name(), port));
      if (payload != op.payload)
        fail($sformatf("%s left with payload %h, dispatched %h", op.name(), payload, op.payload));
      if (dst_valid != op.dst_valid || (dst_valid && dst_tag != op.dst_tag))
        fail($sformatf("%s left with destination %0d/%0d, dispatched %0d/%0d", op.name(), dst_valid, dst_tag, op.dst_valid, op.dst_tag));
      if (src1_valid != op.src_valid[0] || (src1_valid && src1_tag != op.src_tag[0]))
        fail($sformatf("%s left with source 1 %0d/%0d, dispatched %0d/%0d", op.name(), src1_valid, src1_tag, op.src_valid[0], op.src_tag[0]));
      if (src2_valid != op.src_valid[1] || (src2_valid && src2_tag != op.src_tag[1]))
        fail($sformatf("%s left with source 2 %0d/%0d, dispatched %0d/%0d", op.name(), src2_valid, src2_tag, op.src_valid[1], op.src_tag[1]));
      check_source(op, 0, now);
      check_source(op, 1, now);
      op.leave_cycle = now;
      in_flight.delete(id);
      outstanding--;
      return op;
    endfunction

    function void final_check();
      int shown = 0;
      foreach (in_flight[id]) begin
        if (shown < 8) begin
          bench_op op = in_flight[id];
          string sources = "";
          for (int k = 0; k < 2; k++) begin
            if (!op.src_valid[k])
              continue;
            sources = {sources, $sformatf(" src%0d tag %0d", k + 1, op.src_tag[k])};
            if (op.producer[k] != null)
              sources = {sources, $sformatf(" from %s left %0d cancelled %0d writeback %0d", op.producer[k].name(),
                                            op.producer[k].leave_cycle, op.producer[k].cancelled, op.producer[k].writeback_cycle)};
          end
          fail($sformatf("%s dispatched in cycle %0d never left:%s", op.name(), op.dispatch_cycle, sources));
        end
        shown++;
      end
      foreach (credit[q])
        if (credit[q] != entries)
          fail($sformatf("queue %0d ends with %0d credits", q, credit[q]));
    endfunction
  endclass

  // MODELS OF EVERY LEGAL SIZE
  // The bench may not set the design's parameter, so it runs a model of each
  // legal ENTRIES from power-up and keeps the one that the ID register names.
  class model_port;
    iq_model #(12) m12;
    iq_model #(16) m16;
    iq_model #(20) m20;
    iq_model #(24) m24;
    int size;                     // 0 until chosen

    function new();
      m12 = new();
      m16 = new();
      m20 = new();
      m24 = new();
      size = 0;
    endfunction

    function void clock_edge(iq_inputs_t in, bit aclk_edge);
      if (size == 0 || size == 12) m12.clock_edge(in, aclk_edge);
      if (size == 0 || size == 16) m16.clock_edge(in, aclk_edge);
      if (size == 0 || size == 20) m20.clock_edge(in, aclk_edge);
      if (size == 0 || size == 24) m24.clock_edge(in, aclk_edge);
    endfunction

    function iq_outputs_t outputs_of(int n);
      case (n)
        12: return m12.outputs();
        20: return m20.outputs();
        24: return m24.outputs();
        default: return m16.outputs();
      endcase
    endfunction

    function iq_outputs_t outputs();
      return outputs_of(size);
    endfunction

    function bit out_of_reset();
      return m16.out_of_reset();
    endfunction

    function bit axi_out_of_reset();
      return m16.axi_out_of_reset();
    endfunction

    function int assertion_count();
      case (size)
        12: return m12.assertion_count();
        20: return m20.assertion_count();
        24: return m24.assertion_count();
        16: return m16.assertion_count();
        default: return 0;
      endcase
    endfunction

    function string assertion_text();
      case (size)
        12: return m12.assertion_text();
        20: return m20.assertion_text();
        24: return m24.assertion_text();
        default: return m16.assertion_text();
      endcase
    endfunction

    function bit [47:0] counter(int n);
      case (size)
        12: return m12.counter(n);
        20: return m20.counter(n);
        24: return m24.counter(n);
        default: return m16.counter(n);
      endcase
    endfunction

    function int free_entries(int queue_number, bit ready_kind);
      case (size)
        12: return m12.free_entries(queue_number, ready_kind);
        20: return m20.free_entries(queue_number, ready_kind);
        24: return m24.free_entries(queue_number, ready_kind);
        default: return m16.free_entries(queue_number, ready_kind);
      endcase
    endfunction

    function bit [1:0] predictor_counter(int slot, bit [11:0] index);
      case (size)
        12: return m12.predictor_counter(slot, index);
        20: return m20.predictor_counter(slot, index);
        24: return m24.predictor_counter(slot, index);
        default: return m16.predictor_counter(slot, index);
      endcase
    endfunction
  endclass

  // ONE BENCH: MODEL, AGENTS AND CHECKS, ADVANCED ONE CLK EDGE AT A TIME
  class bench_env;
    model_port model;
    bench_random rng;
    rename_agent rename;
    lsu_agent lsu;
    axi_master master;
    port_checker ports;

    int cycle_limit;
    bit rst_level;
    bit aresetn_level;
    iq_inputs_t drive;
    iq_outputs_t seen;            // outputs in the cycle that the latest edge ended
    bit [7:0] rst_history;        // bit 0 is rst_n at the latest edge
    bit aresetn_previous;
    int aclk_edges;
    bit last_edge_aclk;
    bit clk_reset_edge;
    bit aclk_reset_edge;
    bit clk_reset_done;           // a reset edge of clk has passed
    bit aclk_reset_done;          // a reset edge of aclk has passed
    int model_assertions;
    int mismatches;
    int dispatched_total;
    int issued_total;
    int issues_at [int];
    bit random_axi;
    int random_axi_percent;
    int mismatch_ports [string];
    int first_mismatch [string];
    bit quiet;                    // count mismatches without reporting them
    int quiet_size;
    int quiet_mismatches [int];
    int no_response_from;         // bvalid and rvalid 0 after these edges
    int no_response_to;

    function new(bit [63:0] seed);
      rng = new(seed);
      model = new();
      quiet = 1'b0;
      quiet_size = 0;
      rename = new(rng);
      lsu = new(rng);
      master = new(rng);
      ports = new();
      cycle_limit = 10000;
      rst_level = 1'b0;
      aresetn_level = 1'b0;
      drive = '0;
      seen = '0;
      rst_history = '0;
      aresetn_previous = 1'b0;
      aclk_edges = 0;
      last_edge_aclk = 1'b0;
      clk_reset_edge = 1'b0;
      aclk_reset_edge = 1'b0;
      clk_reset_done = 1'b0;
      aclk_reset_done = 1'b0;
      model_assertions = 0;
      mismatches = 0;
      dispatched_total = 0;
      issued_total = 0;
      random_axi = 1'b0;
      random_axi_percent = 0;
      no_response_from = -1;
      no_response_to = -1;
    endfunction

    // OUTPUT COMPARISON
    function void check_value(string port, int index, logic [63:0] expected, logic [63:0] actual);
      if (expected !== actual && quiet)
        quiet_mismatches[quiet_size]++;
      else if (expected !== actual) begin
        mismatches++;
        if (mismatch_ports.exists(port))
          mismatch_ports[port]++;
        else begin
          mismatch_ports[port] = 1;
          first_mismatch[port] = cycle;
        end
        bench_log::mismatch($sformatf("mismatch %s%s expected %0h got %0h", port, index < 0 ? "" : $sformatf("[%0d]", index), expected, actual));
      end
    endfunction

    function void check_port(string prefix, int index, bit ev, bit gv, logic [45:0] eop, logic [45:0] gop,
                             logic edv, logic gdv, logic [7:0] edt, logic [7:0] gdt,
                             logic es1v, logic gs1v, logic [7:0] es1t, logic [7:0] gs1t,
                             logic es2v, logic gs2v, logic [7:0] es2t, logic [7:0] gs2t);
      check_value({prefix, "_valid"}, index, 64'(ev), 64'(gv));
      if (!(ev && gv))
        return;
      check_value({prefix, "_op"}, index, 64'(eop), 64'(gop));
      check_value({prefix, "_dst_valid"}, index, 64'(edv), 64'(gdv));
      if (edv && gdv)
        check_value({prefix, "_dst_tag"}, index, 64'(edt), 64'(gdt));
      check_value({prefix, "_src1_valid"}, index, 64'(es1v), 64'(gs1v));
      if (es1v && gs1v)
        check_value({prefix, "_src1_tag"}, index, 64'(es1t), 64'(gs1t));
      check_value({prefix, "_src2_valid"}, index, 64'(es2v), 64'(gs2v));
      if (es2v && gs2v)
        check_value({prefix, "_src2_tag"}, index, 64'(es2t), 64'(gs2t));
    endfunction

    function void compare_outputs(iq_outputs_t e, iq_outputs_t g, bit axi_known);
      check_value("disp_ready", -1, 64'(e.disp_ready), 64'(g.disp_ready));
      for (int q = 0; q < QUEUES; q++)
        check_value("disp_credit", q, 64'(e.disp_credit[q]), 64'(g.disp_credit[q]));
      for (int p = 0; p < 6; p++)
        check_port("iss", p, e.iss_valid[p], g.iss_valid[p], e.iss_op[p*46 +: 46], g.iss_op[p*46 +: 46],
                   e.iss_dst_valid[p], g.iss_dst_valid[p], e.iss_dst_tag[p*8 +: 8], g.iss_dst_tag[p*8 +: 8],
                   e.iss_src1_valid[p], g.iss_src1_valid[p], e.iss_src1_tag[p*8 +: 8], g.iss_src1_tag[p*8 +: 8],
                   e.iss_src2_valid[p], g.iss_src2_valid[p], e.iss_src2_tag[p*8 +: 8], g.iss_src2_tag[p*8 +: 8]);
      for (int i = 0; i < 2; i++)
        check_port("lsu", i, e.lsu_valid[i], g.lsu_valid[i], e.lsu_op[i*46 +: 46], g.lsu_op[i*46 +: 46],
                   e.lsu_dst_valid[i], g.lsu_dst_valid[i], e.lsu_dst_tag[i*8 +: 8], g.lsu_dst_tag[i*8 +: 8],
                   e.lsu_src1_valid[i], g.lsu_src1_valid[i], e.lsu_src1_tag[i*8 +: 8], g.lsu_src1_tag[i*8 +: 8],
                   e.lsu_src2_valid[i], g.lsu_src2_valid[i], e.lsu_src2_tag[i*8 +: 8], g.lsu_src2_tag[i*8 +: 8]);
      if (!axi_known)
        return;
      check_value("axi_awready", -1, 64'(e.axi_awready), 64'(g.axi_awready));
      check_value("axi_wready", -1, 64'(e.axi_wready), 64'(g.axi_wready));
      check_value("axi_arready", -1, 64'(e.axi_arready), 64'(g.axi_arready));
      check_value("axi_bvalid", -1, 64'(e.axi_bvalid), 64'(g.axi_bvalid));
      if (e.axi_bvalid && g.axi_bvalid)
        check_value("axi_bresp", -1, 64'(e.axi_bresp), 64'(g.axi_bresp));
      check_value("axi_rvalid", -1, 64'(e.axi_rvalid), 64'(g.axi_rvalid));
      if (e.axi_rvalid && g.axi_rvalid) begin
        if (e.axi_rdata != g.axi_rdata && master.read_active != null && !quiet)
          bench_log::mismatch($sformatf("read of %h accepted at edge %0d", master.read_active.address, master.read_active.address_cycle));
        check_value("axi_rdata", -1, 64'(e.axi_rdata), 64'(g.axi_rdata));
        check_value("axi_rresp", -1, 64'(e.axi_rresp), 64'(g.axi_rresp));
      end
    endfunction

    function axi_request random_request();
      axi_request r;
      int pick = rng.below(100);
      if (pick < 60)
        r = new(1'b0, 12'h100 + 12'(8 * rng.below(16)) + (rng.chance(30) ? 12'h4 : 12'h0));
      else if (pick < 70)
        r = new(1'b0, rng.chance(50) ? 12'h000 : 12'h004);
      else if (pick < 75)
        r = new(1'b0, rng.bits(12));
      else if (pick < 90)
        r = new(1'b1, 12'h004, rng.bits(32) & 32'hffff_fffc | (rng.chance(80) ? 32'h2 : 32'h0) | (rng.chance(80) ? 32'h1 : 32'h0), rng.bits(4));
      else if (pick < 96)
        r = new(1'b1, 12'h008, rng.bits(16), rng.bits(4));
      else
        r = new(1'b1, rng.bits(12), rng.bits(32), rng.bits(4));
      r.address_delay = rng.below(3);
      r.data_delay = rng.below(3);
      r.response_delay = rng.below(3);
      return r;
    endfunction

    // Inputs for the current cycle
    function iq_inputs_t next_inputs();
      iq_inputs_t next_in;
      if (random_axi && master.idle() && rng.chance(random_axi_percent))
        master.push(random_request());
      next_in = drive;
      next_in.rst_n = rst_level;
      next_in.aresetn = aresetn_level;
      next_in.scan_en = 1'b0;
      next_in = rename.prepare(next_in, clk_reset_done && seen.disp_ready, cycle);
      next_in = lsu.prepare(next_in, cycle);
      next_in = master.prepare(next_in);
      drive = next_in;
      return next_in;
    endfunction

    // One clk edge, with the outputs that the design shows after it.
    // Returns 1 when the run must stop.
    function bit edge_done(iq_outputs_t got, bit aclk_edge);
      iq_outputs_t expected;
      bit transfer;
      bit [7:0] leaving;
      int issued_now;

      cycle++;
      last_edge_aclk = aclk_edge;
      model.clock_edge(drive, aclk_edge);

      rst_history = {rst_history[6:0], drive.rst_n};
      clk_reset_edge = cycle > 4 && !rst_history[4];
      aclk_reset_edge = 1'b0;
      if (aclk_edge) begin
        aclk_reset_edge = aclk_edges > 0 && !aresetn_previous;
        aresetn_previous = drive.aresetn;
        aclk_edges++;
      end

      if (model.size == 0) begin
        quiet = 1'b1;
        for (int n = 12; n <= 24; n += 4) begin
          quiet_size = n;
          if (model.out_of_reset())
            compare_outputs(model.outputs_of(n), got, model.axi_out_of_reset());
        end
        quiet = 1'b0;
      end
      else begin
        expected = model.outputs();
        if (model.out_of_reset())
          compare_outputs(expected, got, model.axi_out_of_reset());
      end
      if (model.assertion_count() != model_assertions) begin
        model_assertions = model.assertion_count();
        fail({"model assertion: ", model.assertion_text()});
      end

      // Responses that a test rules out
      if (cycle >= no_response_from && cycle <= no_response_to) begin
        if (got.axi_bvalid)
          fail($sformatf("axi_bvalid is 1 after edge %0d, with aresetn sampled low from edge %0d", cycle, no_response_from));
        if (got.axi_rvalid)
          fail($sformatf("axi_rvalid is 1 after edge %0d, with aresetn sampled low from edge %0d", cycle, no_response_from));
      end

      transfer = seen.disp_ready && |drive.disp_valid;
      leaving = {got.lsu_valid, got.iss_valid};
      // Nothing is counted before the first reset edge, because the outputs
      // are unknown until then.
      if (clk_reset_edge) begin
        rename.reset_state();
        lsu.reset_state();
        ports.reset_state();
        clk_reset_done = 1'b1;
      end
      else if (clk_reset_done) begin
        if (transfer) begin
          if (rename.current == null)
            fail("bench: transfer without a presented group");
          else begin
            foreach (rename.current.slot_op[s])
              if (rename.current.slot_op[s] != null) begin
                ports.on_transfer(rename.current.slot_op[s], cycle - 1);
                dispatched_total++;
              end
            rename.current = null;
          end
        end
        issued_now = 0;
        for (int p = 0; p < QUEUES; p++) begin
          bench_op op;
          if (!leaving[p])
            continue;
          issued_now++;
          if (p < 6)
            op = ports.on_leave(p, got.iss_op[p*46 +: 46], got.iss_dst_valid[p], got.iss_dst_tag[p*8 +: 8],
                                got.iss_src1_valid[p], got.iss_src1_tag[p*8 +: 8], got.iss_src2_valid[p], got.iss_src2_tag[p*8 +: 8], cycle);
          else
            op = ports.on_leave(p, got.lsu_op[(p-6)*46 +: 46], got.lsu_dst_valid[p-6], got.lsu_dst_tag[(p-6)*8 +: 8],
                                got.lsu_src1_valid[p-6], got.lsu_src1_tag[(p-6)*8 +: 8], got.lsu_src2_valid[p-6], got.lsu_src2_tag[(p-6)*8 +: 8], cycle);
          if (op == null)
            continue;
          rename.release_sources(op);
          if (p >= 6)
            lsu.on_issue(op, p - 6, cycle);
        end
        if (issued_now > 0)
          issues_at[cycle] = issued_now;
        issued_total += issued_now;
        ports.on_credits(got.disp_credit, leaving);
        for (int q = 0; q < QUEUES; q++)
          if (got.disp_credit[q])
            rename.take_credit(q);
      end
      rename.after_edge();

      // No AW, W or AR handshake at an aclk edge at which either domain is
      // in reset
      if (aclk_edge) begin
        if (cycle > 4 && aclk_edges > 1 && (clk_reset_edge || aclk_reset_edge)) begin
          if (drive.axi_awvalid && seen.axi_awready)
            fail($sformatf("AXI AW handshake at an edge in reset (clk %0d, aclk %0d)", clk_reset_edge, aclk_reset_edge));
          if (drive.axi_wvalid && seen.axi_wready)
            fail($sformatf("AXI W handshake at an edge in reset (clk %0d, aclk %0d)", clk_reset_edge, aclk_reset_edge));
          if (drive.axi_arvalid && seen.axi_arready)
            fail($sformatf("AXI AR handshake at an edge in reset (clk %0d, aclk %0d)", clk_reset_edge, aclk_reset_edge));
        end
        master.on_edge(drive, aclk_reset_done ? seen : iq_outputs_t'('0), aclk_reset_edge, cycle);
        aclk_reset_done |= aclk_reset_edge;
      end
      seen = got;

      if (cycle >= cycle_limit) begin
        fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
        return 1'b1;
      end
      return error_count > 200;
    endfunction

    // Keep the model of the size that the design reports and size the
    // agents from it. Mismatches of that model so far count as errors.
    function void choose_size(int n);
      int assumed = entries;
      if (n != 12 && n != 16 && n != 20 && n != 24) begin
        fail($sformatf("ID register names %0d entries, not a legal size", n));
        n = 16;
      end
      model.size = n;
      entries = n;
      wake_entries = n - n / 4;

      // A group can transfer before the ID read returns, so the credits that
      // it spent stay spent.
      foreach (rename.credits[q])
        rename.credits[q] += n - assumed;
      foreach (ports.credit[q])
        ports.credit[q] += n - assumed;
      if (quiet_mismatches.exists(n) && quiet_mismatches[n] > 0) begin
        mismatches += quiet_mismatches[n];
        fail($sformatf("%0d output mismatches before the size was known", quiet_mismatches[n]));
      end
      $display("design has %0d entries per queue", n);
    endfunction

    function void stop_random();
      rename.random_traffic = 1'b0;
      for (int i = rename.pending.size() - 1; i >= 0; i--)
        if (rename.pending[i].random_content)
          rename.pending.delete(i);
      random_axi = 1'b0;
    endfunction

    function bit idle();
      return rename.idle() && lsu.idle() && ports.outstanding == 0 && master.idle();
    endfunction

    function void mismatch_summary();
      foreach (mismatch_ports[port])
        $display("mismatches on %s: %0d, first in cycle %0d", port, mismatch_ports[port], first_mismatch[port]);
    endfunction
  endclass

endpackage
