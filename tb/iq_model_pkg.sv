package iq_model_pkg;

  import iq_tb_types_pkg::*;

  // SIZES
  localparam int SLOTS = 6;
  localparam int QUEUES = 8;
  localparam int BUSES = 8;
  localparam int TAGS = 256;
  localparam int OP_W = 46;
  localparam int PC_W = 12;
  localparam int PRED_ROWS = 128;
  localparam int TRAIN_DEPTH = 4;
  localparam int WB_PLACES = 5;
  localparam int COUNTERS = 16;
  localparam int HISTORY = 3;
  localparam bit [1:0] SETTLED = 2'd3;

  localparam bit [63:0] SWEEP_WORD = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam bit [1:0] CONFIG_RESET = 2'b11;
  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // EVENT NUMBERS
  localparam int EV_CYCLE = 0;
  localparam int EV_GROUP = 1;
  localparam int EV_WRITE = 2;
  localparam int EV_HOLD = 3;
  localparam int EV_CONFIRM = 4;
  localparam int EV_WRONG_GUESS = 5;
  localparam int EV_KILL_DROP = 6;
  localparam int EV_LOAD_CANCEL = 7;
  localparam int EV_WB_CAPTURE = 8;
  localparam int EV_WB_SKIP = 9;
  localparam int EV_TRAIN_WRITE = 10;
  localparam int EV_TRAIN_DROP = 11;
  localparam int EV_READY_WRITE = 12;
  localparam int EV_KIND_STALL = 13;
  localparam int EV_ORDER_STALL = 14;
  localparam int EV_SELECT = 15;

  typedef bit [7:0] tag_t;
  typedef bit [OP_W-1:0] op_t;

  typedef struct {
    bit dst_valid;
    tag_t dst_tag;
    bit src1_valid;
    tag_t src1_tag;
    bit src2_valid;
    tag_t src2_tag;
    op_t op;
    bit pc_valid;
    bit [PC_W-1:0] pc_index;
    bit [1:0] counter;
  } operation_t;

  typedef struct {
    bit valid;
    bit [2:0] queue;
    bit written;
    operation_t operation;
  } slot_t;

  typedef struct {
    slot_t slot [SLOTS];
  } group_t;

  typedef struct {
    bit valid;
    bit issued;
    bit ready;
    bit [2:0] wake_bus;
    bit [1:0] wake_age;
    bit swap;                   // compared source is src2
    longint unsigned stamp;     // write order, smaller is older
    operation_t operation;
  } entry_t;

  typedef struct {
    bit valid;
    int index;
    bit ready_entry;
    bit killed;
    bit [2:0] wake_bus;
    bit [1:0] wake_age;
    bit swap;
    operation_t operation;
  } copy_t;

  typedef struct {
    bit valid;
    int index;
    bit confirm;
    bit wrong_guess;
    bit kill_drop;
    bit [1:0] trained;
    bit train;
    bit [PC_W-1:0] pc_index;
  } outcome_t;

  typedef struct {
    bit valid;
    tag_t tag;
    bit load_own;
    bit killed;
  } bus_t;

  typedef struct {
    bit found;
    bit [2:0] bus;
    bit [1:0] age;
  } match_t;

  typedef struct {
    bit valid;
    operation_t operation;
  } port_t;

  class iq_model #(int ENTRIES = 12);

    localparam int WAKE_ENTRIES = ENTRIES - ENTRIES / 4;

    typedef struct {
      // reset pipeline
      bit [3:0] rst_stage;
      bit [3:0] rst_stage_known;
      bit clk_reset_seen;
      bit aresetn_q;
      bit aresetn_known;
      bit aclk_reset_seen;

      // dispatch buffer
      group_t buffer [2];
      int buffered;
      bit disp_ready;

      // predictor
      bit [63:0] pred_row [SLOTS][PRED_ROWS];
      bit [63:0] pred_read [SLOTS];
      bit [PC_W-1:0] held_index [SLOTS];
      bit held_pc_valid [SLOTS];
      bit [6:0] sweep_row;
      bit sweep_row_known;
      int blind_sweeps;
      bit row_known [PRED_ROWS];
      bit [PC_W-1:0] train_index [TRAIN_DEPTH];
      bit [1:0] train_counter [TRAIN_DEPTH];
      int train_count;

      // scoreboard
      bit [TAGS-1:0] marked;

      // queues
      entry_t entry [QUEUES][ENTRIES];
      longint unsigned next_stamp [QUEUES];
      bit grant_valid [QUEUES];
      int grant_index [QUEUES];
      copy_t check [QUEUES];
      outcome_t outcome [QUEUES];         // S+3 stage

      // write stages (D2), valid while an operation is held
      entry_t staged [QUEUES];
      int staged_index [QUEUES];

      // buses and writeback
      bus_t history [BUSES][HISTORY+1];   // ages 1..3, index 0 unused
      bit kill_next [BUSES];              // ports 0..4
      bus_t multiply;
      bus_t load_wake [2][2];
      tag_t wb_tag [2][WB_PLACES];
      int wb_count [2];
      bus_t wb_capture [2];

      // output registers
      port_t port [QUEUES];
      bit [QUEUES-1:0] credit;

      // event counters
      bit [47:0] count [COUNTERS];
      bit [3:0] event_q [COUNTERS];
      bit [3:0] steered_q;                // counter 2 events of the last D1
      bit [3:0] ready_steered_q;          // counter 12 events of the last D1
      bit clear_seen;

      // AXI slave and configuration
      bit awready;
      bit wready;
      bit arready;
      bit aw_held;
      bit [11:0] aw_addr;
      bit w_held;
      bit [31:0] w_data;
      bit [3:0] w_strb;
      bit bvalid;
      bit [1:0] bresp;
      bit rvalid;
      bit [31:0] rdata;
      bit [1:0] rresp;
      bit [1:0] config_bits;
      bit clear_toggle;
      bit [15:0] clear_mask;
      bit [15:0] high_latch;
    } state_t;

    state_t cur;
    state_t nxt;

    // VALUES OF THE CURRENT CYCLE
    iq_inputs_t in;
    bit reset_edge;
    bus_t bus [BUSES];
    bit wb_skip [2];
    bit wb_broadcast [2];
    int events [COUNTERS];
    bit [TAGS-1:0] set_now;
    bit [TAGS-1:0] clear_now;
    bit train_request [QUEUES];
    bit [PC_W-1:0] train_request_index [QUEUES];
    bit [1:0] train_request_counter [QUEUES];

    // Also hold disp_ready low while rst_stage[0] shows the reset coming, so no
    // group transfers at the two edges before the first reset edge.
    bit early_dispatch_block;

    int assertions;
    string last_assertion;

    function new();
      cur = '{default: 0};
      foreach (cur.pred_row[s, r])
        cur.pred_row[s][r] = SWEEP_WORD;
      cur.rst_stage = 4'b1111;
      cur.aresetn_q = 1'b1;
      cur.marked = '1;
      cur.config_bits = CONFIG_RESET;
      nxt = cur;
      early_dispatch_block = 1'b1;
      assertions = 0;
      last_assertion = "";
    endfunction

    // PUBLIC QUERIES

    function bit out_of_reset();
      return cur.clk_reset_seen;
    endfunction

    function bit axi_out_of_reset();
      return cur.aclk_reset_seen;
    endfunction

    function bit clk_in_reset();
      return cur.rst_stage_known[3] && !cur.rst_stage[3];
    endfunction

    function bit [47:0] counter(int n);
      return cur.count[n];
    endfunction

    function int free_entries(int queue_number, bit ready_kind);
      int free = 0;
      for (int i = 0; i < ENTRIES; i++)
        if (entry_free(queue_number, i) && ((i >= WAKE_ENTRIES) == ready_kind))
          free++;
      return free;
    endfunction

    function int occupied_entries(int queue_number);
      return ENTRIES - free_entries(queue_number, 1'b0) - free_entries(queue_number, 1'b1);
    endfunction

    function int buffered_groups();
      return cur.buffered;
    endfunction

    function bit scoreboard_marked(int tag);
      return cur.marked[tag];
    endfunction

    function bit [1:0] predictor_counter(int slot, bit [PC_W-1:0] index);
      return cur.pred_row[slot][index[11:5]][2*index[4:0] +: 2];
    endfunction

    function bit predictor_defined();
      for (int r = 0; r < PRED_ROWS; r++)
        if (!cur.row_known[r])
          return 1'b0;
      return 1'b1;
    endfunction

    function int training_queue_depth();
      return cur.train_count;
    endfunction

    function int writeback_waiting(int pipe);
      return cur.wb_count[pipe];
    endfunction

    function bit [1:0] configuration();
      return cur.config_bits;
    endfunction

    function int assertion_count();
      return assertions;
    endfunction

    function string assertion_text();
      return last_assertion;
    endfunction

    // OUTPUT PORTS

    function iq_outputs_t outputs();
      iq_outputs_t o;
      o = '0;
      o.disp_ready = cur.disp_ready;
      o.disp_credit = cur.credit;
      for (int p = 0; p < 6; p++) begin
        operation_t op;
        if (!cur.port[p].valid)
          continue;
        op = cur.port[p].operation;
        o.iss_valid[p] = 1'b1;
        o.iss_op[p*OP_W +: OP_W] = op.op;
        o.iss_dst_valid[p] = op.dst_valid;
        o.iss_dst_tag[p*8 +: 8] = op.dst_valid ? op.dst_tag : 8'd0;
        o.iss_src1_valid[p] = op.src1_valid;
        o.iss_src1_tag[p*8 +: 8] = op.src1_valid ? op.src1_tag : 8'd0;
        o.iss_src2_valid[p] = op.src2_valid;
        o.iss_src2_tag[p*8 +: 8] = op.src2_valid ? op.src2_tag : 8'd0;
      end
      for (int i = 0; i < 2; i++) begin
        operation_t op;
        if (!cur.port[6+i].valid)
          continue;
        op = cur.port[6+i].operation;
        o.lsu_valid[i] = 1'b1;
        o.lsu_op[i*OP_W +: OP_W] = op.op;
        o.lsu_dst_valid[i] = op.dst_valid;
        o.lsu_dst_tag[i*8 +: 8] = op.dst_valid ? op.dst_tag : 8'd0;
        o.lsu_src1_valid[i] = op.src1_valid;
        o.lsu_src1_tag[i*8 +: 8] = op.src1_valid ? op.src1_tag : 8'd0;
        o.lsu_src2_valid[i] = op.src2_valid;
        o.lsu_src2_tag[i*8 +: 8] = op.src2_valid ? op.src2_tag : 8'd0;
      end
      o.axi_awready = cur.awready;
      o.axi_wready = cur.wready;
      o.axi_arready = cur.arready;
      o.axi_bvalid = cur.bvalid;
      o.axi_bresp = cur.bvalid ? cur.bresp : 2'b00;
      o.axi_rvalid = cur.rvalid;
      o.axi_rdata = cur.rvalid ? cur.rdata : 32'd0;
      o.axi_rresp = cur.rvalid ? cur.rresp : 2'b00;
      o.scan_out = '0;
      return o;
    endfunction

    // ONE CLK EDGE

    function void clock_edge(iq_inputs_t inputs, bit aclk_edge);
      in = inputs;
      nxt = cur;
      reset_edge = cur.rst_stage_known[3] && !cur.rst_stage[3];
      foreach (events[n])
        events[n] = 0;
      set_now = '0;
      clear_now = '0;
      foreach (train_request[q])
        train_request[q] = 1'b0;

      reset_pipeline();
      if (reset_edge) begin
        reset_clk_domain();
        predictor_sweep();
      end
      else begin
        drive_buses();
        select_stage();
        grant_stage();
        check_stage();
        update_stage();
        write_stage();
        load_and_writeback();
        shift_history();
        dispatch_write();
        dispatch_transfer();
        train_predictor();
        update_scoreboard();
      end
      predictor_read();
      update_counters();
      if (aclk_edge)
        axi_edge();

      cur = nxt;
    endfunction

    // HELPERS

    local function void flag(string text);
      assertions++;
      last_assertion = text;
    endfunction

    local function bit compared_valid(entry_t e);
      return e.swap ? e.operation.src2_valid : e.operation.src1_valid;
    endfunction

    local function tag_t compared_tag(entry_t e);
      return e.swap ? e.operation.src2_tag : e.operation.src1_tag;
    endfunction

    local function bit other_valid(entry_t e);
      return e.swap ? e.operation.src1_valid : e.operation.src2_valid;
    endfunction

    local function tag_t other_tag(entry_t e);
      return e.swap ? e.operation.src1_tag : e.operation.src2_tag;
    endfunction

    local function bit [1:0] next_age(bit [1:0] age);
      return (age == SETTLED) ? SETTLED : age + 2'd1;
    endfunction

    // An entry held by the write stage is not free yet
    local function bit entry_free(int q, int index);
      if (cur.entry[q][index].valid)
        return 1'b0;
      return !(cur.staged[q].valid && cur.staged_index[q] == index);
    endfunction

    // Comparator and ready tracking of a wakeup entry over one cycle
    local function entry_t track(entry_t e, output bit match);
      entry_t n;
      n = e;
      match = 1'b0;
      for (int b = 0; b < BUSES; b++)
        if (!match && compared_valid(e) && bus[b].valid && bus[b].tag == compared_tag(e)) begin
          match = 1'b1;
          n.ready = 1'b1;
          n.wake_bus = 3'(b);
          n.wake_age = 2'd1;
        end
      if (!match) begin
        if (e.ready && e.wake_age == 2'd2 && bus[e.wake_bus].killed)
          n.ready = 1'b0;
        n.wake_age = next_age(e.wake_age);
      end
      return n;
    endfunction

    // Live bus match of a tag in this cycle, oldest age first, then lowest bus.
    local function match_t find_on_bus(tag_t tag, bit [3:0] ages);
      match_t m;
      m = '{default: 0};
      for (int age = 3; age >= 0; age--) begin
        for (int b = 0; b < BUSES; b++) begin
          bit live;
          if (!ages[age] || m.found)
            continue;
          if (age == 0)
            live = bus[b].valid && bus[b].tag == tag;
          else
            live = cur.history[b][age].valid && cur.history[b][age].tag == tag;
          if (age == 2 && bus[b].killed)
            live = 1'b0;
          if (age == 3 && cur.history[b][3].killed)
            live = 1'b0;
          if (live) begin
            m.found = 1'b1;
            m.bus = 3'(b);
            m.age = 2'(age);
          end
        end
      end
      return m;
    endfunction

    // Readiness rule: marked, or live on a bus at one of the ages
    local function bit present(tag_t tag, bit [3:0] ages, output match_t m);
      m = find_on_bus(tag, ages);
      return cur.marked[tag] || m.found;
    endfunction

    // RESET PIPELINE

    local function void reset_pipeline();
      nxt.rst_stage = {cur.rst_stage[2:0], in.rst_n};
      nxt.rst_stage_known = {cur.rst_stage_known[2:0], 1'b1};
      if (cur.rst_stage_known[3:2] == 2'b11 && !cur.rst_stage[2] && cur.rst_stage[3]) begin
        nxt.sweep_row = '0;
        nxt.sweep_row_known = 1'b1;
      end
    endfunction

    local function void reset_clk_domain();
      nxt.clk_reset_seen = 1'b1;
      nxt.buffered = 0;
      foreach (nxt.buffer[g])
        nxt.buffer[g] = '{default: 0};
      nxt.disp_ready = 1'b0;
      nxt.train_count = 0;
      nxt.marked = '1;
      foreach (nxt.entry[q, i])
        nxt.entry[q][i] = '{default: 0};
      foreach (nxt.grant_valid[q]) begin
        nxt.staged[q] = '{default: 0};
        nxt.staged_index[q] = 0;
        nxt.grant_valid[q] = 1'b0;
        nxt.grant_index[q] = 0;
        nxt.check[q] = '{default: 0};
        nxt.outcome[q] = '{default: 0};
        nxt.port[q] = '{default: 0};
      end
      foreach (nxt.history[b, a])
        nxt.history[b][a] = '{default: 0};
      foreach (nxt.kill_next[b])
        nxt.kill_next[b] = 1'b0;
      nxt.multiply = '{default: 0};
      foreach (nxt.load_wake[i, k])
        nxt.load_wake[i][k] = '{default: 0};
      foreach (nxt.wb_count[i]) begin
        nxt.wb_count[i] = 0;
        nxt.wb_capture[i] = '{default: 0};
      end
      nxt.credit = '0;
    endfunction

    // Every reset edge writes one row of every copy.
    local function void predictor_sweep();
      for (int s = 0; s < SLOTS; s++)
        nxt.pred_row[s][cur.sweep_row] = SWEEP_WORD;
      nxt.sweep_row = cur.sweep_row + 7'd1;
      // Until a sweep start has been seen the row is unknown, so only a full round defines the rows.
      if (cur.sweep_row_known)
        nxt.row_known[cur.sweep_row] = 1'b1;
      else begin
        nxt.blind_sweeps = cur.blind_sweeps + 1;
        if (nxt.blind_sweeps >= PRED_ROWS)
          foreach (nxt.row_known[r])
            nxt.row_known[r] = 1'b1;
      end
    endfunction

    // BUSES OF THIS CYCLE

    local function void drive_buses();
      for (int b = 0; b < 5; b++) begin
        bus[b] = '{default: 0};
        if (cur.grant_valid[b]) begin
          entry_t e;
          e = cur.entry[b][cur.grant_index[b]];
          bus[b].valid = e.operation.dst_valid;
          bus[b].tag = e.operation.dst_tag;
        end
        bus[b].killed = cur.kill_next[b];
      end

      bus[5] = cur.multiply;
      bus[5].killed = 1'b0;

      for (int i = 0; i < 2; i++) begin
        int b;
        b = 6 + i;
        wb_skip[i] = cur.wb_count[i] > 0;
        wb_broadcast[i] = 1'b0;
        bus[b] = '{default: 0};
        if (cur.load_wake[i][1].valid) begin
          bus[b].valid = 1'b1;
          bus[b].tag = cur.load_wake[i][1].tag;
          bus[b].load_own = 1'b1;
        end
        else if (cur.wb_count[i] > 0) begin
          bus[b].valid = 1'b1;
          bus[b].tag = cur.wb_tag[i][0];
          wb_broadcast[i] = 1'b1;
        end
        bus[b].killed = in.lsu_cancel[i] && cur.history[b][2].valid && cur.history[b][2].load_own;
        events[EV_LOAD_CANCEL] += int'(bus[b].killed);
        events[EV_WB_SKIP] += int'(wb_skip[i]);
      end
    endfunction

    // S: WAKEUP AND SELECT

    local function void select_stage();
      for (int q = 0; q < QUEUES; q++) begin
        int pick;
        pick = -1;
        for (int i = 0; i < ENTRIES; i++) begin
          entry_t e;
          entry_t tracked;
          bit match;
          bit request;
          e = cur.entry[q][i];
          if (!e.valid)
            continue;
          match = 1'b0;
          if (i < WAKE_ENTRIES) begin
            tracked = track(e, match);
            nxt.entry[q][i].ready = tracked.ready;
            nxt.entry[q][i].wake_bus = tracked.wake_bus;
            nxt.entry[q][i].wake_age = tracked.wake_age;
          end
          request = !e.issued && (e.ready || match);
          if (q >= 6 && wb_skip[q-6])
            request = 1'b0;
          if (request && (pick < 0 || e.stamp < cur.entry[q][pick].stamp))
            pick = i;
        end
        nxt.grant_valid[q] = pick >= 0;
        nxt.grant_index[q] = (pick >= 0) ? pick : 0;
        if (pick >= 0)
          nxt.entry[q][pick].issued = 1'b1;
      end
    endfunction

    // S+1: GRANT REGISTER AND COPY

    local function void grant_stage();
      for (int q = 0; q < QUEUES; q++) begin
        copy_t c;
        entry_t e;
        c = '{default: 0};
        if (cur.grant_valid[q]) begin
          e = cur.entry[q][cur.grant_index[q]];
          c.valid = 1'b1;
          c.index = cur.grant_index[q];
          c.ready_entry = cur.grant_index[q] >= WAKE_ENTRIES;
          c.wake_bus = e.wake_bus;
          c.wake_age = next_age(e.wake_age);
          c.swap = e.swap;
          c.operation = e.operation;
          if (!c.ready_entry)
            c.killed = !e.ready || (e.wake_age == 2'd2 && bus[e.wake_bus].killed);
          events[EV_SELECT]++;
        end
        nxt.check[q] = c;
      end
    endfunction

    // S+2: REGISTER-READ CHECK, CONFIRM OR CANCEL

    local function void check_stage();
      for (int q = 0; q < QUEUES; q++) begin
        copy_t c;
        entry_t e;
        match_t m;
        outcome_t o;
        bit kill_drop;
        bit other_present;
        bit confirm;
        c = cur.check[q];
        o = '{default: 0};
        confirm = 1'b0;
        if (c.valid) begin
          e = cur.entry[q][c.index];
          kill_drop = c.killed || (c.wake_age == 2'd2 && bus[c.wake_bus].killed);
          if (c.ready_entry) begin
            bit first_present;
            bit second_present;
            first_present = !c.operation.src1_valid || present(c.operation.src1_tag, 4'b1100, m);
            second_present = !c.operation.src2_valid || present(c.operation.src2_tag, 4'b1100, m);
            if (!first_present || !second_present)
              flag($sformatf("queue %0d ready entry %0d failed its register-read check", q, c.index));
            other_present = 1'b1;
          end
          else
            other_present = !other_valid(e) || present(other_tag(e), 4'b1100, m);
          confirm = !kill_drop && other_present;

          // outcome for S+3
          o.valid = 1'b1;
          o.index = c.index;
          o.confirm = confirm;
          o.wrong_guess = !other_present;
          o.kill_drop = kill_drop;
          o.trained = e.operation.counter;
          if (!e.swap)
            o.trained = (o.trained == 2'd3) ? 2'd3 : o.trained + 2'd1;
          else
            o.trained = (o.trained == 2'd0) ? 2'd0 : o.trained - 2'd1;
          o.train = o.wrong_guess && e.operation.pc_valid;
          o.pc_index = e.operation.pc_index;
        end
        nxt.outcome[q] = o;

        // S+3 registers
        nxt.port[q].valid = confirm;
        nxt.port[q].operation = confirm ? c.operation : '{default: 0};
        if (q < 5)
          nxt.kill_next[q] = c.valid && c.operation.dst_valid && !confirm;
        if (q == 5)
          nxt.multiply = '{valid: confirm && c.operation.dst_valid, tag: c.operation.dst_tag, load_own: 1'b0, killed: 1'b0};
        if (q >= 6)
          nxt.load_wake[q-6][0] = '{valid: confirm && c.operation.dst_valid, tag: c.operation.dst_tag, load_own: 1'b1, killed: 1'b0};
      end
    endfunction

    // S+3: ENTRY UPDATE, CREDIT AND TRAINING REQUEST

    // The entry is still issued in S+3, so it cannot be picked before S+4.
    local function void update_stage();
      for (int q = 0; q < QUEUES; q++) begin
        outcome_t o;
        o = cur.outcome[q];
        nxt.credit[q] = o.valid && o.confirm;
        if (!o.valid)
          continue;

        events[EV_CONFIRM] += int'(o.confirm);
        events[EV_WRONG_GUESS] += int'(o.wrong_guess);
        events[EV_KILL_DROP] += int'(o.kill_drop && !o.wrong_guess);

        if (o.confirm)
          nxt.entry[q][o.index].valid = 1'b0;
        else begin
          nxt.entry[q][o.index].issued = 1'b0;
          if (o.wrong_guess)
            swap_entry(q, o.index, o.trained);
        end

        if (o.train) begin
          train_request[q] = 1'b1;
          train_request_index[q] = o.pc_index;
          train_request_counter[q] = o.trained;
        end
      end
    endfunction

    // A wrong guess compares the other source from now on. Its readiness is
    // taken in S+3 and overrides the entry's own tracking of that cycle.
    local function void swap_entry(int q, int index, bit [1:0] trained);
      entry_t e;
      match_t m;
      e = cur.entry[q][index];
      nxt.entry[q][index].swap = !e.swap;
      nxt.entry[q][index].ready = present(other_tag(e), 4'b1111, m);
      if (m.found) begin
        nxt.entry[q][index].wake_bus = m.bus;
        nxt.entry[q][index].wake_age = next_age(m.age);
      end
      else begin
        nxt.entry[q][index].wake_bus = 3'd0;
        nxt.entry[q][index].wake_age = SETTLED;
      end
      nxt.entry[q][index].operation.counter = trained;
    endfunction

    // D2: WRITE STAGE

    // The held operation sees the buses and kills of D2 as an entry would,
    // cannot request, and is written as a valid entry at the end of D2.
    local function void write_stage();
      for (int q = 0; q < QUEUES; q++) begin
        entry_t e;
        bit match;
        int index;
        nxt.staged[q].valid = 1'b0;
        if (!cur.staged[q].valid)
          continue;
        e = cur.staged[q];
        index = cur.staged_index[q];
        if (index < WAKE_ENTRIES)
          e = track(e, match);
        nxt.entry[q][index] = e;
      end
    endfunction

    // LOAD WAKEUP DELAY AND WRITEBACK BUFFERS

    local function void load_and_writeback();
      for (int i = 0; i < 2; i++) begin
        nxt.load_wake[i][1] = cur.load_wake[i][0];

        nxt.wb_count[i] = cur.wb_count[i];
        nxt.wb_tag[i] = cur.wb_tag[i];
        if (wb_broadcast[i]) begin
          for (int k = 0; k < WB_PLACES - 1; k++)
            nxt.wb_tag[i][k] = cur.wb_tag[i][k+1];
          nxt.wb_count[i]--;
        end
        if (in.wb_valid[i]) begin
          if (nxt.wb_count[i] >= WB_PLACES)
            flag($sformatf("writeback buffer %0d overflow", i));
          else begin
            nxt.wb_tag[i][nxt.wb_count[i]] = in.wb_tag[i*8 +: 8];
            nxt.wb_count[i]++;
          end
        end

        nxt.wb_capture[i] = '{valid: in.wb_valid[i], tag: in.wb_tag[i*8 +: 8], load_own: 1'b0, killed: 1'b0};
        events[EV_WB_CAPTURE] += int'(cur.wb_capture[i].valid);
      end
    endfunction

    // BUS HISTORY

    local function void shift_history();
      for (int b = 0; b < BUSES; b++) begin
        nxt.history[b][1] = bus[b];
        nxt.history[b][1].killed = 1'b0;
        nxt.history[b][2] = cur.history[b][1];
        nxt.history[b][3] = cur.history[b][2];
        nxt.history[b][3].killed = bus[b].killed;
      end
    endfunction

    // D1: STEERING INTO THE WRITE STAGES

    local function void dispatch_write();
      group_t head;
      bit queue_used [QUEUES];
      bit [TAGS-1:0] group_dst;
      bit stopped;
      int stall_event;
      if (cur.buffered == 0)
        return;
      head = cur.buffer[0];
      foreach (queue_used[q])
        queue_used[q] = 1'b0;
      group_dst = '0;
      stopped = 1'b0;
      stall_event = -1;

      for (int j = 0; j < SLOTS; j++) begin
        operation_t op;
        int q;
        int index;
        bit ready_kind;
        bit marked1;
        bit marked2;
        bit ready1;
        bit ready2;
        bit compare_src2;
        bit predicted_src2;
        match_t m1;
        match_t m2;
        match_t mc;
        entry_t e;

        if (!head.slot[j].valid || head.slot[j].written || stopped)
          continue;
        q = int'(head.slot[j].queue);
        op = head.slot[j].operation;

        // one write per queue per cycle
        if (queue_used[q]) begin
          stopped = 1'b1;
          stall_event = EV_ORDER_STALL;
          continue;
        end

        // readiness with same-group producers
        m1 = '{default: 0};
        m2 = '{default: 0};
        marked1 = 1'b1;
        ready1 = 1'b1;
        if (op.src1_valid) begin
          ready1 = present(op.src1_tag, 4'b1111, m1) && !group_dst[op.src1_tag];
          marked1 = cur.marked[op.src1_tag] && !group_dst[op.src1_tag];
        end
        marked2 = 1'b1;
        ready2 = 1'b1;
        if (op.src2_valid) begin
          ready2 = present(op.src2_tag, 4'b1111, m2) && !group_dst[op.src2_tag];
          marked2 = cur.marked[op.src2_tag] && !group_dst[op.src2_tag];
        end
        ready_kind = marked1 && marked2;

        // entry choice
        index = -1;
        if (ready_kind)
          index = lowest_free(q, 1'b1);
        if (index < 0)
          index = lowest_free(q, 1'b0);
        if (index < 0) begin
          stopped = 1'b1;
          stall_event = EV_KIND_STALL;
          continue;
        end

        // compared source
        predicted_src2 = op.counter[1] || !op.pc_valid || !cur.config_bits[0];
        if (ready1 && !ready2)
          compare_src2 = 1'b1;
        else if (!ready1 && ready2)
          compare_src2 = 1'b0;
        else if (!ready1 && !ready2)
          compare_src2 = predicted_src2;
        else if (!marked1 && marked2)
          compare_src2 = 1'b0;
        else if (marked1 && !marked2)
          compare_src2 = 1'b1;
        else
          compare_src2 = predicted_src2;

        e = '{default: 0};
        e.valid = 1'b1;
        e.operation = op;
        e.stamp = nxt.next_stamp[q];
        nxt.next_stamp[q]++;
        e.wake_age = SETTLED;
        if (ready_kind) begin
          e.ready = 1'b1;
          e.swap = 1'b1;
        end
        else begin
          e.swap = compare_src2;
          e.ready = compare_src2 ? ready2 : ready1;
          mc = compare_src2 ? m2 : m1;
          // The match was found in D1, so the tag is one cycle older in the write stage.
          if (e.ready && mc.found) begin
            e.wake_bus = mc.bus;
            e.wake_age = next_age(mc.age);
          end
        end
        nxt.staged[q] = e;
        nxt.staged_index[q] = index;

        queue_used[q] = 1'b1;
        head.slot[j].written = 1'b1;
        if (op.dst_valid) begin
          group_dst[op.dst_tag] = 1'b1;
          clear_now[op.dst_tag] = 1'b1;
        end
        events[EV_WRITE]++;
        if (index >= WAKE_ENTRIES)
          events[EV_READY_WRITE]++;
      end

      if (stall_event >= 0)
        events[stall_event] = 1;
      nxt.buffer[0] = head;
    endfunction

    local function int lowest_free(int q, bit ready_kind);
      int first;
      int last;
      first = ready_kind ? WAKE_ENTRIES : 0;
      last = ready_kind ? ENTRIES : WAKE_ENTRIES;
      for (int i = first; i < last; i++)
        if (entry_free(q, i))
          return i;
      return -1;
    endfunction

    // D0: GROUP TRANSFER

    local function void dispatch_transfer();
      bit head_done;
      bit transfer;
      group_t g;

      head_done = 1'b0;
      if (cur.buffered > 0) begin
        head_done = 1'b1;
        for (int j = 0; j < SLOTS; j++)
          if (nxt.buffer[0].slot[j].valid && !nxt.buffer[0].slot[j].written)
            head_done = 1'b0;
      end
      if (head_done) begin
        nxt.buffer[0] = cur.buffer[1];
        nxt.buffer[1] = '{default: 0};
        nxt.buffered = cur.buffered - 1;
      end

      transfer = cur.disp_ready && (in.disp_valid != 0);
      if (transfer) begin
        g = '{default: 0};
        for (int s = 0; s < SLOTS; s++) begin
          g.slot[s].valid = in.disp_valid[s];
          g.slot[s].queue = in.disp_queue[s*3 +: 3];
          g.slot[s].operation.dst_valid = in.disp_dst_valid[s];
          g.slot[s].operation.dst_tag = in.disp_dst_tag[s*8 +: 8];
          g.slot[s].operation.src1_valid = in.disp_src1_valid[s];
          g.slot[s].operation.src1_tag = in.disp_src1_tag[s*8 +: 8];
          g.slot[s].operation.src2_valid = in.disp_src2_valid[s];
          g.slot[s].operation.src2_tag = in.disp_src2_tag[s*8 +: 8];
          g.slot[s].operation.op = in.disp_op[s*OP_W +: OP_W];
          g.slot[s].operation.pc_valid = cur.held_pc_valid[s];
          g.slot[s].operation.pc_index = cur.held_index[s];
          g.slot[s].operation.counter = cur.pred_read[s][2*cur.held_index[s][4:0] +: 2];
        end
        if (nxt.buffered >= 2)
          flag("dispatch buffer overflow");
        else begin
          nxt.buffer[nxt.buffered] = g;
          nxt.buffered++;
        end
      end

      nxt.disp_ready = nxt.buffered <= 1;
      if (early_dispatch_block && !cur.rst_stage[0])
        nxt.disp_ready = 1'b0;
      events[EV_GROUP] = int'(transfer);
      events[EV_HOLD] = int'(!cur.disp_ready && in.disp_valid != 0);
    endfunction

    // PREDICTOR READ PORT AND HELD INDEX

    // The macro registers the address of the group that presents next, or holds
    // the waiting group's own address, so each group reads its own counters.
    local function void predictor_read();
      bit capture;
      capture = cur.disp_ready || in.disp_valid == 0;
      for (int s = 0; s < SLOTS; s++) begin
        bit [PC_W-1:0] address;
        address = capture ? in.disp_pc_index[s*PC_W +: PC_W] : cur.held_index[s];
        nxt.held_index[s] = address;
        nxt.held_pc_valid[s] = capture ? in.disp_pc_valid[s] : cur.held_pc_valid[s];
        if (!reset_edge)
          nxt.pred_read[s] = cur.pred_row[s][address[11:5]];
      end
    endfunction

    // PREDICTOR TRAINING QUEUE

    local function void train_predictor();
      bit pop;
      int requests;
      int accepted;
      pop = cur.train_count > 0;
      nxt.train_count = cur.train_count;
      nxt.train_index = cur.train_index;
      nxt.train_counter = cur.train_counter;

      if (pop) begin
        bit [6:0] row;
        int place;
        row = cur.train_index[0][11:5];
        place = int'(cur.train_index[0][4:0]);
        for (int s = 0; s < SLOTS; s++)
          nxt.pred_row[s][row][2*place +: 2] = cur.train_counter[0];
        for (int k = 0; k < TRAIN_DEPTH - 1; k++) begin
          nxt.train_index[k] = cur.train_index[k+1];
          nxt.train_counter[k] = cur.train_counter[k+1];
        end
        nxt.train_count--;
        events[EV_TRAIN_WRITE] = 1;
      end

      // only the lowest requesting port may enter
      requests = 0;
      accepted = 0;
      for (int q = 0; q < QUEUES; q++) begin
        if (!train_request[q])
          continue;
        requests++;
        if (requests == 1 && nxt.train_count < TRAIN_DEPTH) begin
          nxt.train_index[nxt.train_count] = train_request_index[q];
          nxt.train_counter[nxt.train_count] = train_request_counter[q];
          nxt.train_count++;
          accepted = 1;
        end
      end
      events[EV_TRAIN_DROP] = requests - accepted;
    endfunction

    // SCOREBOARD

    // A broadcast is marked once it leaves the history at age 3 unkilled.
    // Writeback broadcasts are left out, because their capture register marks them.
    local function void update_scoreboard();
      for (int b = 0; b < BUSES; b++) begin
        bus_t h;
        h = cur.history[b][3];
        if (h.valid && !h.killed && (b < 6 || h.load_own))
          set_now[h.tag] = 1'b1;
      end
      for (int i = 0; i < 2; i++)
        if (cur.wb_capture[i].valid)
          set_now[cur.wb_capture[i].tag] = 1'b1;
      nxt.marked = (cur.marked | set_now) & ~clear_now;
    endfunction

    // EVENT COUNTERS

    // Counts are registered once and added at the next edge.
    local function void update_counters();
      bit clear;
      if (reset_edge) begin
        foreach (nxt.count[n]) begin
          nxt.count[n] = '0;
          nxt.event_q[n] = '0;
        end
        nxt.steered_q = '0;
        nxt.ready_steered_q = '0;
        nxt.clear_seen = cur.clear_toggle;
        return;
      end
      events[EV_CYCLE] = 1;

      // Counters 2 and 12 take the steering of D1 in D1 + 1, under the
      // COUNT_EN of that cycle.
      nxt.steered_q = 4'(events[EV_WRITE]);
      nxt.ready_steered_q = 4'(events[EV_READY_WRITE]);
      events[EV_WRITE] = int'(cur.steered_q);
      events[EV_READY_WRITE] = int'(cur.ready_steered_q);

      clear = cur.clear_toggle != cur.clear_seen;
      for (int n = 0; n < COUNTERS; n++) begin
        bit [47:0] value;
        if (events[n] > 15)
          flag($sformatf("event %0d count %0d exceeds its 4-bit field", n, events[n]));
        nxt.event_q[n] = cur.config_bits[1] ? 4'(events[n]) : 4'd0;
        value = cur.count[n] + 48'(cur.event_q[n]);
        if (clear && cur.clear_mask[n])
          value = '0;
        nxt.count[n] = value;
      end
      nxt.clear_seen = cur.clear_toggle;
    endfunction

    // AXI4-LITE SLAVE

    local function void axi_edge();
      bit aclk_reset;
      bit blocked;
      bit aw_hs;
      bit perform;
      bit w_hs;
      bit ar_hs;

      aclk_reset = cur.aresetn_known && !cur.aresetn_q;
      nxt.aresetn_q = in.aresetn;
      nxt.aresetn_known = 1'b1;

      if (aclk_reset) begin
        nxt.aclk_reset_seen = 1'b1;
        nxt.awready = 1'b0;
        nxt.wready = 1'b0;
        nxt.arready = 1'b0;
        nxt.aw_held = 1'b0;
        nxt.w_held = 1'b0;
        nxt.bvalid = 1'b0;
        nxt.bresp = RESP_OKAY;
        nxt.rvalid = 1'b0;
        nxt.rdata = '0;
        nxt.rresp = RESP_OKAY;
        nxt.config_bits = CONFIG_RESET;
        nxt.clear_toggle = 1'b0;
        nxt.clear_mask = '0;
        nxt.high_latch = '0;
        return;
      end

      blocked = !in.aresetn || !cur.rst_stage[0] || !cur.rst_stage[3];

      // write address and data, performed at the edge after both are held
      perform = cur.aw_held && cur.w_held;
      aw_hs = in.axi_awvalid && cur.awready;
      w_hs = in.axi_wvalid && cur.wready;
      if (aw_hs) begin
        nxt.aw_held = 1'b1;
        nxt.aw_addr = in.axi_awaddr;
      end
      if (w_hs) begin
        nxt.w_held = 1'b1;
        nxt.w_data = in.axi_wdata;
        nxt.w_strb = in.axi_wstrb;
      end

      // write response
      if (cur.bvalid && in.axi_bready)
        nxt.bvalid = 1'b0;
      if (perform) begin
        nxt.bresp = register_write(cur.aw_addr, cur.w_data, cur.w_strb);
        nxt.bvalid = 1'b1;
        nxt.aw_held = 1'b0;
        nxt.w_held = 1'b0;
      end

      // read
      ar_hs = in.axi_arvalid && cur.arready;
      if (cur.rvalid && in.axi_rready)
        nxt.rvalid = 1'b0;
      if (ar_hs) begin
        register_read(in.axi_araddr);
        nxt.rvalid = 1'b1;
      end

      nxt.awready = !nxt.aw_held && !nxt.bvalid && !blocked;
      nxt.wready = !nxt.w_held && !nxt.bvalid && !blocked;
      nxt.arready = !nxt.rvalid && !blocked;

      // Responses are dropped from the first edge that samples aresetn low,
      // one edge before the slave is cleared. A write performed or a read
      // accepted at that edge still acts but is never answered.
      nxt.bvalid = nxt.bvalid && in.aresetn;
      nxt.rvalid = nxt.rvalid && in.aresetn;
    endfunction

    local function bit [1:0] register_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
      if (addr[1:0] != 2'b00)
        return RESP_SLVERR;
      if (addr == 12'h004) begin
        if (strb[0])
          nxt.config_bits = data[1:0];
        return RESP_OKAY;
      end
      if (addr == 12'h008) begin
        nxt.clear_toggle = !cur.clear_toggle;
        nxt.clear_mask = {strb[1] ? data[15:8] : 8'h00, strb[0] ? data[7:0] : 8'h00};
        return RESP_OKAY;
      end
      return RESP_SLVERR;
    endfunction

    local function void register_read(bit [11:0] addr);
      nxt.rdata = '0;
      nxt.rresp = RESP_OKAY;
      if (addr[1:0] != 2'b00)
        nxt.rresp = RESP_SLVERR;
      else if (addr == 12'h000)
        nxt.rdata = {16'h4951, 8'(ENTRIES), 8'h01};
      else if (addr == 12'h004)
        nxt.rdata = {30'd0, cur.config_bits};
      else if (addr == 12'h008)
        nxt.rdata = '0;
      else if (addr >= 12'h100 && addr < 12'h180) begin
        int n;
        n = int'(addr[6:3]);
        if (!addr[2]) begin
          nxt.rdata = cur.count[n][31:0];
          nxt.high_latch = cur.count[n][47:32];
        end
        else
          nxt.rdata = {16'd0, cur.high_latch};
      end
      else
        nxt.rresp = RESP_SLVERR;
    endfunction

  endclass

endpackage
