// Four-way select of precomputed results by the two load kill bits.
// Kept as its own cells, so that synthesis cannot fold the late kill bits into the logic in
// front of the select and the select stays the last gate before the registers.
(* keep_hierarchy *)
module iq_kill_select #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] value0,   // taken when kill == 2'b00
  input  logic [WIDTH-1:0] value1,
  input  logic [WIDTH-1:0] value2,
  input  logic [WIDTH-1:0] value3,
  input  logic [1:0]       kill,     // {bus_kill[7], bus_kill[6]}
  output logic [WIDTH-1:0] value
);

  assign value = kill[1] ? (kill[0] ? value3 : value2) : (kill[0] ? value1 : value0);

endmodule
