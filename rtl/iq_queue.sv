// Issue queue of one port with tag-elimination wakeup, age-ordered pick and register-read check.
module iq_queue
  import iq_pkg::*;
#(
  parameter int QUEUE = 0,
  parameter int ENTRIES = 16
) (
  input  logic         clk,
  input  logic         clk_reset,
  input  logic         scan_en,

  // WRITE FROM DISPATCH
  output logic         free_ready_entry,
  output logic         free_wake_entry,
  output logic [4:0]   free_ready_index,
  output logic [4:0]   free_wake_index,
  input  logic         write_valid,
  input  logic         write_ready_kind,
  input  logic         write_dst_valid,
  input  logic [7:0]   write_dst_tag,
  input  logic         write_src1_valid,
  input  logic [7:0]   write_src1_tag,
  input  logic         write_src2_valid,
  input  logic [7:0]   write_src2_tag,
  input  logic         write_compare_src2,
  input  logic         write_ready,
  input  logic [2:0]   write_wake_bus,
  input  logic [1:0]   write_wake_age,
  input  logic         write_pc_valid,
  input  logic [11:0]  write_pc_index,
  input  logic [1:0]   write_counter,

  // TAG BUSES
  input  logic [7:0]   bus_valid,
  input  logic [63:0]  bus_tag,
  input  logic [7:0]   bus_kill,
  input  logic [23:0]  hist_valid,
  input  logic [191:0] hist_tag,
  input  logic [7:0]   hist_killed,
  input  logic         pick_block,

  // GRANT AND BROADCAST
  output logic         grant_valid,
  output logic [4:0]   grant_index,
  output logic         own_bus_valid,
  output logic [7:0]   own_bus_tag,

  // CHECK STAGE
  output logic [7:0]   check_tag,
  input  logic         check_marked,
  output logic         s2_valid,
  output logic         s2_confirm,
  output logic         s2_broadcast,
  output logic         s2_wrong_guess,
  output logic         s2_kill_drop,
  output logic         s2_dst_valid,
  output logic [7:0]   s2_dst_tag,
  output logic         s2_src1_valid,
  output logic [7:0]   s2_src1_tag,
  output logic         s2_src2_valid,
  output logic [7:0]   s2_src2_tag,
  output logic         train_valid,
  output logic [11:0]  train_index,
  output logic [1:0]   train_counter
);

  localparam int WAKE_ENTRIES = ENTRIES - ENTRIES / 4;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;
  localparam bit BROADCAST = latency(QUEUE) == 1;

  // Fields of one entry as seen by the grant multiplexer
  typedef struct packed {
    logic                 dst_valid;
    logic [TAG_W-1:0]     dst_tag;
    logic                 src1_valid;
    logic [TAG_W-1:0]     src1_tag;
    logic                 src2_valid;
    logic [TAG_W-1:0]     src2_tag;
    logic                 swap;
    logic                 pc_valid;
    logic [PC_W-1:0]      pc_index;
    logic [COUNTER_W-1:0] counter;
    logic [2:0]           wake_bus;
    logic [1:0]           wake_age;
    logic                 ready;
  } entry_view_t;

  localparam int VIEW_W = 3 * (1 + TAG_W) + 2 + PC_W + COUNTER_W + 6;

  function automatic logic [1:0] next_age(input logic [1:0] age);
    if (age == AGE_SETTLED)
      return AGE_SETTLED;
    return age + 2'd1;
  endfunction

  // Position of the age bit of entries j and k (k < j) in the packed triangle
  function automatic int pair(input int j, input int k);
    return j * (j - 1) / 2 + k;
  endfunction

  // ENTRY STATE
  logic [ENTRIES-1:0]                       valid;
  logic [ENTRIES-1:0]                       issued;
  logic [WAKE_ENTRIES-1:0]                  ready;
  logic [WAKE_ENTRIES-1:0][2:0]             wake_bus;
  logic [WAKE_ENTRIES-1:0][1:0]             wake_age;
  logic [PAIRS-1:0]                         older_pair;   // entry k older than entry j
  entry_view_t                              view [ENTRIES];

  // CHECK STAGE STATE
  logic                     s2_valid_q;
  logic [ENTRIES-1:0]       s2_entry;
  logic                     s2_killed;
  logic [BUSES-1:0]         s2_kill_select;   // wake bus of the compared source at age 2
  logic                     s2_swap;
  logic                     s2_other_valid;
  logic [TAG_W-1:0]         s2_other_tag;
  logic [BUSES-1:0]         s2_other_age2;    // other source on these buses at age 2
  logic                     s2_other_age3;    // other source live at age 3
  logic                     s2_other_age1;    // other source at age 1, on bus s2_other_bus1
  logic [2:0]               s2_other_bus1;
  logic                     s2_pc_valid;
  logic [PC_W-1:0]          s2_pc_index;
  logic [COUNTER_W-1:0]     s2_counter;
  logic                     s2_dst_valid_q;
  logic [TAG_W-1:0]         s2_dst_tag_q;
  logic                     s2_src1_valid_q;
  logic [TAG_W-1:0]         s2_src1_tag_q;
  logic                     s2_src2_valid_q;
  logic [TAG_W-1:0]         s2_src2_tag_q;

  // FREE ENTRIES
  logic [ENTRIES-1:0] first_free;
  logic               wake_full;
  logic               ready_full;
  logic               use_ready_entry;
  logic [ENTRIES-1:0] write_entry;

  always_comb begin
    wake_full = 1'b1;
    for (int i = 0; i < WAKE_ENTRIES; i++) begin
      first_free[i] = !valid[i] && wake_full;
      wake_full = wake_full && valid[i];
    end
    ready_full = 1'b1;
    for (int i = WAKE_ENTRIES; i < ENTRIES; i++) begin
      first_free[i] = !valid[i] && ready_full;
      ready_full = ready_full && valid[i];
    end
  end

  always_comb begin
    free_wake_index = '0;
    for (int i = 0; i < WAKE_ENTRIES; i++)
      free_wake_index = free_wake_index | ({5{first_free[i]}} & 5'(i));
    free_ready_index = '0;
    for (int i = WAKE_ENTRIES; i < ENTRIES; i++)
      free_ready_index = free_ready_index | ({5{first_free[i]}} & 5'(i));
  end

  assign free_wake_entry = !wake_full;
  assign free_ready_entry = !ready_full;
  assign use_ready_entry = write_ready_kind && free_ready_entry;

  always_comb
    for (int i = 0; i < ENTRIES; i++)
      if (i < WAKE_ENTRIES)
        write_entry[i] = write_valid && !use_ready_entry && first_free[i];
      else
        write_entry[i] = write_valid && use_ready_entry && first_free[i];

  // WAKEUP
  logic [WAKE_ENTRIES-1:0]      match;
  logic [WAKE_ENTRIES-1:0][2:0] match_bus;
  logic [WAKE_ENTRIES-1:0]      kill_hit;

  // AGE-ORDERED PICK
  logic                            pick_blocked;
  logic [ENTRIES-1:0]              request;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0]              grant;
  logic [ENTRIES-1:0]              grant_q;

  assign pick_blocked = pick_block || clk_reset;

  always_comb
    for (int i = 0; i < ENTRIES; i++)
      if (i < WAKE_ENTRIES)
        request[i] = valid[i] && !issued[i] && !pick_blocked && (ready[i] || match[i]);
      else
        request[i] = valid[i] && !issued[i] && !pick_blocked;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_older
    for (genvar k = 0; k < ENTRIES; k++) begin : g_pair
      if (k < i) begin : g_lower
        assign older[i][k] = older_pair[pair(i, k)];
      end else if (k > i) begin : g_upper
        assign older[i][k] = !older_pair[pair(k, i)];
      end else begin : g_self
        assign older[i][k] = 1'b0;
      end
    end
  end

  always_comb
    for (int i = 0; i < ENTRIES; i++)
      grant[i] = request[i] && !(|(request & older[i]));

  always_ff @(posedge clk)
    grant_q <= grant;

  // A written entry is younger than every valid entry. Its bit against an invalid entry is
  // rewritten when that entry is written, so it can be cleared without looking at valid.
  always_ff @(posedge clk)
    for (int j = 1; j < ENTRIES; j++)
      for (int k = 0; k < ENTRIES - 1; k++)
        if (k < j && write_entry[j])
          older_pair[pair(j, k)] <= valid[k];
        else if (k < j && write_entry[k])
          older_pair[pair(j, k)] <= 1'b0;

  // CHECK RESULT
  logic                 kill_now;
  logic                 kill_drop;
  logic                 other_present;
  logic                 confirm;
  logic                 wrong_guess;
  // verilator lint_off UNUSEDSIGNAL
  bus_match_t           now_match;      // age is known to be 0
  // verilator lint_on UNUSEDSIGNAL
  logic                 swap_found;
  logic [2:0]           swap_bus;
  logic [1:0]           swap_age;
  logic [COUNTER_W-1:0] trained_counter;
  logic [ENTRIES-1:0]   release_entry;
  logic [ENTRIES-1:0]   swap_entry;

  // ENTRY STATUS
  always_ff @(posedge clk)
    if (clk_reset) begin
      valid <= '0;
      issued <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (write_entry[i])
          valid[i] <= 1'b1;
        else if (release_entry[i] && confirm)
          valid[i] <= 1'b0;
        if (grant[i])
          issued[i] <= 1'b1;
        else if (release_entry[i])
          issued[i] <= 1'b0;
      end
    end

  // A swap takes its readiness from the new compared source alone, ahead of any match or kill.
  // The swap select comes from the late check result, so it is applied last.
  always_ff @(posedge clk)
    for (int i = 0; i < WAKE_ENTRIES; i++)
      if (swap_entry[i]) begin
        ready[i] <= swap_found;
        wake_bus[i] <= swap_bus;
        wake_age[i] <= swap_age;
      end else if (write_entry[i]) begin
        ready[i] <= write_ready;
        wake_bus[i] <= write_wake_bus;
        wake_age[i] <= next_age(write_wake_age);
      end else if (match[i]) begin
        ready[i] <= 1'b1;
        wake_bus[i] <= match_bus[i];
        wake_age[i] <= 2'd1;
      end else begin
        if (kill_hit[i])
          ready[i] <= 1'b0;
        wake_age[i] <= next_age(wake_age[i]);
      end

  // GATED ENTRY FIELDS
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                 field_clk;
    logic                 dst_valid_q;
    logic [TAG_W-1:0]     dst_tag_q;
    logic                 src1_valid_q;
    logic [TAG_W-1:0]     src1_tag_q;
    logic                 src2_valid_q;
    logic [TAG_W-1:0]     src2_tag_q;

    iq_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (write_entry[i]),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      dst_valid_q <= write_dst_valid;
      dst_tag_q <= write_dst_tag;
      src1_valid_q <= write_src1_valid;
      src1_tag_q <= write_src1_tag;
      src2_valid_q <= write_src2_valid;
      src2_tag_q <= write_src2_tag;
    end

    if (i < WAKE_ENTRIES) begin : g_wake
      logic                 swap_clk;
      logic                 swap_enable;
      logic                 pc_valid_q;
      logic [PC_W-1:0]      pc_index_q;
      logic                 swap_q;
      logic [COUNTER_W-1:0] counter_q;

      // Sources stay in their original order, so only the swap bit and the counter change at a swap.
      assign swap_enable = write_entry[i] || swap_entry[i];

      iq_clock_gate u_swap_gate (
        .clk         (clk),
        .enable      (swap_enable),
        .test_enable (scan_en),
        .gated_clk   (swap_clk)
      );

      always_ff @(posedge field_clk) begin
        pc_valid_q <= write_pc_valid;
        pc_index_q <= write_pc_index;
      end

      always_ff @(posedge swap_clk)
        if (write_entry[i]) begin
          swap_q <= write_compare_src2;
          counter_q <= write_counter;
        end else begin
          swap_q <= !swap_q;
          counter_q <= trained_counter;
        end

      // Comparator on the compared source
      always_comb begin
        logic             compare_valid;
        logic [TAG_W-1:0] compare_tag;
        logic [BUSES-1:0] bus_hit;
        compare_valid = swap_q ? src2_valid_q : src1_valid_q;
        compare_tag = swap_q ? src2_tag_q : src1_tag_q;
        for (int b = 0; b < BUSES; b++)
          bus_hit[b] = bus_valid[b] && bus_tag[b*TAG_W +: TAG_W] == compare_tag;
        match[i] = compare_valid && |bus_hit;
        match_bus[i] = '0;
        for (int b = BUSES - 1; b >= 0; b--)
          if (bus_hit[b])
            match_bus[i] = 3'(b);
      end

      // The kill bits of the load buses arrive late, so they meet an early decode of the wake bus.
      always_comb begin
        logic [BUSES-1:0] wake_select;
        wake_select = BUSES'(1) << wake_bus[i];
        kill_hit[i] = ready[i] && wake_age[i] == 2'd2 && |(wake_select & bus_kill);
      end

      // Fields in the order of entry_view_t
      assign view[i] = {
        dst_valid_q,
        dst_tag_q,
        src1_valid_q,
        src1_tag_q,
        src2_valid_q,
        src2_tag_q,
        swap_q,
        pc_valid_q,
        pc_index_q,
        counter_q,
        wake_bus[i],
        wake_age[i],
        ready[i]
      };
    end else begin : g_ready
      // Ready entries are settled, check src1 and never train.
      assign view[i] = {
        dst_valid_q,
        dst_tag_q,
        src1_valid_q,
        src1_tag_q,
        src2_valid_q,
        src2_tag_q,
        1'b1,
        1'b0,
        PC_W'(0),
        COUNTER_W'(0),
        3'd0,
        AGE_SETTLED,
        1'b1
      };
    end
  end

  // GRANT MULTIPLEXER
  logic [VIEW_W-1:0] selected;
  entry_view_t       copy;
  logic              copy_other_valid;
  logic [TAG_W-1:0]  copy_other_tag;
  logic [BUSES-1:0]  copy_wake_select;
  logic              copy_kill;

  always_comb begin
    selected = '0;
    for (int i = 0; i < ENTRIES; i++)
      selected = selected | (view[i] & {VIEW_W{grant_q[i]}});
  end

  assign copy = selected;
  assign grant_valid = |grant_q;

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < ENTRIES; i++)
      grant_index = grant_index | ({5{grant_q[i]}} & 5'(i));
  end

  assign own_bus_valid = BROADCAST && copy.dst_valid;
  assign own_bus_tag = copy.dst_tag;

  assign copy_other_valid = copy.swap ? copy.src1_valid : copy.src2_valid;
  assign copy_other_tag = copy.swap ? copy.src1_tag : copy.src2_tag;
  assign copy_wake_select = BUSES'(1) << copy.wake_bus;
  assign copy_kill = copy.wake_age == 2'd2 && |(copy_wake_select & bus_kill);

  // EARLY LOOKUP OF THE OTHER SOURCE
  // The history moves one age per cycle, so the ages 1 to 3 seen by the check stage are looked up
  // here at ages 0 to 2, and the kill recorded at age 3 is the kill of age 2 in this cycle. This
  // leaves only the kill bits of the check cycle, which carry the late load cancel, in front of the
  // check result.
  logic [BUSES-1:0] early_age2;
  // verilator lint_off UNUSEDSIGNAL
  bus_match_t       early_age1_match;   // age is known to be 0
  bus_match_t       early_age3_match;   // only its presence is needed
  // verilator lint_on UNUSEDSIGNAL

  always_comb
    for (int b = 0; b < BUSES; b++)
      early_age2[b] = hist_valid[b*HISTORY] && hist_tag[b*HISTORY*TAG_W +: TAG_W] == copy_other_tag;

  assign early_age1_match = bus_lookup(copy_other_tag, 4'b0001, bus_valid, bus_tag, bus_kill, hist_valid, hist_tag, hist_killed);
  assign early_age3_match = bus_lookup(copy_other_tag, 4'b0100, bus_valid, bus_tag, bus_kill, hist_valid, hist_tag, hist_killed);

  // COPY REGISTER
  always_ff @(posedge clk)
    if (clk_reset)
      s2_valid_q <= 1'b0;
    else
      s2_valid_q <= grant_valid;

  // A copy that was requesting in S and has lost its ready bit was killed in S.
  always_ff @(posedge clk) begin
    s2_entry <= grant_q;
    s2_killed <= !copy.ready || copy_kill;
    s2_kill_select <= copy.wake_age == 2'd1 ? copy_wake_select : '0;
    s2_swap <= copy.swap;
    s2_other_valid <= copy_other_valid;
    s2_other_tag <= copy_other_tag;
    s2_other_age2 <= early_age2;
    s2_other_age3 <= early_age3_match.found;
    s2_other_age1 <= early_age1_match.found;
    s2_other_bus1 <= early_age1_match.bus;
    s2_pc_valid <= copy.pc_valid;
    s2_pc_index <= copy.pc_index;
    s2_counter <= copy.counter;
    s2_dst_valid_q <= copy.dst_valid;
    s2_dst_tag_q <= copy.dst_tag;
    s2_src1_valid_q <= copy.src1_valid;
    s2_src1_tag_q <= copy.src1_tag;
    s2_src2_valid_q <= copy.src2_valid;
    s2_src2_tag_q <= copy.src2_tag;
  end

  // CHECK STAGE
  assign kill_now = |(s2_kill_select & bus_kill);
  assign kill_drop = s2_killed || kill_now;
  assign check_tag = s2_other_tag;
  assign other_present = !s2_other_valid || check_marked || s2_other_age3 || |(s2_other_age2 & ~bus_kill);
  assign confirm = !kill_drop && other_present;
  assign wrong_guess = !other_present;

  // Readiness of the new compared source. A wrong guess means the source is neither marked nor
  // live at ages 2 and 3, so the oldest live match is at age 1 or else on the current buses.
  assign now_match = bus_lookup(s2_other_tag, 4'b0001, bus_valid, bus_tag, bus_kill, hist_valid, hist_tag, hist_killed);
  assign swap_found = s2_other_age1 || now_match.found;
  assign swap_bus = s2_other_age1 ? s2_other_bus1 : now_match.bus;

  always_comb
    if (s2_other_age1)
      swap_age = 2'd2;
    else if (now_match.found)
      swap_age = 2'd1;
    else
      swap_age = AGE_SETTLED;

  always_comb
    if (!s2_swap)
      trained_counter = s2_counter == 2'd3 ? 2'd3 : s2_counter + 2'd1;
    else
      trained_counter = s2_counter == 2'd0 ? 2'd0 : s2_counter - 2'd1;

  assign release_entry = s2_entry & {ENTRIES{s2_valid_q}};

  always_comb
    for (int i = 0; i < ENTRIES; i++)
      swap_entry[i] = i < WAKE_ENTRIES && release_entry[i] && wrong_guess;

  // CHECK OUTPUTS
  assign s2_valid = s2_valid_q;
  assign s2_confirm = s2_valid_q && confirm;
  assign s2_broadcast = s2_valid_q && BROADCAST && s2_dst_valid_q;
  assign s2_wrong_guess = s2_valid_q && wrong_guess;
  assign s2_kill_drop = s2_valid_q && kill_drop && other_present;
  assign s2_dst_valid = s2_dst_valid_q;
  assign s2_dst_tag = s2_dst_tag_q;
  assign s2_src1_valid = s2_src1_valid_q;
  assign s2_src1_tag = s2_src1_tag_q;
  assign s2_src2_valid = s2_src2_valid_q;
  assign s2_src2_tag = s2_src2_tag_q;
  assign train_valid = s2_valid_q && wrong_guess && s2_pc_valid;
  assign train_index = s2_pc_index;
  assign train_counter = trained_counter;

  // ASSERTIONS
  always_ff @(posedge clk)
    if (!clk_reset && write_valid)
      assert (use_ready_entry || free_wake_entry);

  // Both sources of a ready entry were marked at write, so its check cannot fail.
  always_ff @(posedge clk)
    if (!clk_reset && s2_valid_q && |s2_entry[ENTRIES-1:WAKE_ENTRIES])
      assert (confirm);

endmodule
