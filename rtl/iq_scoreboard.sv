// Ready scoreboard of the result tags, one bit per tag.
module iq_scoreboard
  import iq_pkg::SLOTS, iq_pkg::QUEUES, iq_pkg::TAG_W;
#(
  localparam int READS = 2*SLOTS + QUEUES,  // dispatch sources, then check stages
  localparam int SETS = QUEUES + 2,         // issue ports, then writeback pipes
  localparam int CLEARS = SLOTS
)
(
  input  logic                     clk,
  input  logic                     clk_reset,

  input  logic [READS*TAG_W-1:0]   read_tag,
  output logic [READS-1:0]         read_ready,

  input  logic [SETS-1:0]          set_valid,
  input  logic [SETS*TAG_W-1:0]    set_tag,

  input  logic [CLEARS-1:0]        clear_valid,
  input  logic [CLEARS*TAG_W-1:0]  clear_tag
);

  localparam int TAGS = 1 << TAG_W;
  localparam int HALF_W = TAG_W / 2;
  localparam int HALF = 1 << HALF_W;

  logic [TAGS-1:0] marked;
  logic [TAGS-1:0] set_hit;
  logic [TAGS-1:0] clear_hit;

  // PORT DECODE
  // Every port tag is decoded into two one-hot halves, so a bit needs only a
  // two-input product per port and a read is an AND-OR rather than a mux tree.
  // The valid selects the low half rather than being shifted, so that an unknown tag on an idle
  // port stays out of the table in four-state simulation.
  logic [HALF-1:0] set_low [SETS];
  logic [HALF-1:0] set_high [SETS];
  logic [HALF-1:0] clear_low [CLEARS];
  logic [HALF-1:0] clear_high [CLEARS];
  logic [HALF-1:0] read_low [READS];
  logic [HALF-1:0] read_high [READS];

  always_comb begin
    for (int p = 0; p < SETS; p++) begin
      set_low[p] = set_valid[p] ? HALF'(1) << set_tag[p*TAG_W +: HALF_W] : '0;
      set_high[p] = HALF'(1) << set_tag[p*TAG_W + HALF_W +: HALF_W];
    end
    for (int p = 0; p < CLEARS; p++) begin
      clear_low[p] = clear_valid[p] ? HALF'(1) << clear_tag[p*TAG_W +: HALF_W] : '0;
      clear_high[p] = HALF'(1) << clear_tag[p*TAG_W + HALF_W +: HALF_W];
    end
    for (int p = 0; p < READS; p++) begin
      read_low[p] = HALF'(1) << read_tag[p*TAG_W +: HALF_W];
      read_high[p] = HALF'(1) << read_tag[p*TAG_W + HALF_W +: HALF_W];
    end
  end

  // SET AND CLEAR
  for (genvar t = 0; t < TAGS; t++) begin : gen_tag
    logic [SETS-1:0]   set_match;
    logic [CLEARS-1:0] clear_match;

    always_comb begin
      for (int p = 0; p < SETS; p++)
        set_match[p] = set_low[p][t % HALF] & set_high[p][t / HALF];
      for (int p = 0; p < CLEARS; p++)
        clear_match[p] = clear_low[p][t % HALF] & clear_high[p][t / HALF];
    end

    assign set_hit[t] = |set_match;
    assign clear_hit[t] = |clear_match;
  end

  // A dispatch clear wins over a set of the same tag, because the set then
  // belongs to the tag's previous producer.
  always_ff @(posedge clk) begin
    if (clk_reset)
      marked <= '1;
    else
      marked <= (marked | set_hit) & ~clear_hit;
  end

  // READ PORTS
  for (genvar p = 0; p < READS; p++) begin : gen_read
    logic [HALF-1:0] row_hit;

    always_comb
      for (int row = 0; row < HALF; row++)
        row_hit[row] = read_high[p][row] & |(marked[row*HALF +: HALF] & read_low[p]);

    assign read_ready[p] = |row_hit;
  end

endmodule
