// Shared sizes and the bus readiness lookup of the issue scheduler.
package iq_pkg;

  localparam int SLOTS = 6;
  localparam int QUEUES = 8;
  localparam int BUSES = 8;
  localparam int TAG_W = 8;
  localparam int OP_W = 46;
  localparam int PC_W = 12;
  localparam int COUNTER_W = 2;
  localparam int HISTORY = 3;
  localparam logic [1:0] AGE_SETTLED = 2'd3;

  typedef struct packed {
    logic found;
    logic [2:0] bus;
    logic [1:0] age;
  } bus_match_t;

  // Result latency of each issue port
  function automatic int latency(input int port);
    if (port < 5)
      return 1;
    if (port == 5)
      return 3;
    return 4;
  endfunction

  // Live match of a tag on the buses, oldest age first, lowest bus first.
  // Age 2 is dead when the bus raises its kill this cycle, and age 3 when its
  // kill was recorded. ages selects which ages may answer.
  function automatic bus_match_t bus_lookup(
    input logic [TAG_W-1:0] tag,
    input logic [3:0] ages,
    input logic [BUSES-1:0] bus_valid,
    input logic [BUSES*TAG_W-1:0] bus_tag,
    input logic [BUSES-1:0] bus_kill,
    input logic [BUSES*HISTORY-1:0] hist_valid,
    input logic [BUSES*HISTORY*TAG_W-1:0] hist_tag,
    input logic [BUSES-1:0] hist_killed
  );
    bus_match_t result;
    logic live;
    result = '0;
    for (int age = 3; age >= 0; age--) begin
      for (int bus = 0; bus < BUSES; bus++) begin
        if (age == 0)
          live = bus_valid[bus] && bus_tag[bus*TAG_W +: TAG_W] == tag;
        else
          live = hist_valid[bus*HISTORY + age - 1] && hist_tag[(bus*HISTORY + age - 1)*TAG_W +: TAG_W] == tag;
        if (age == 2)
          live = live && !bus_kill[bus];
        if (age == 3)
          live = live && !hist_killed[bus];
        if (live && ages[age] && !result.found) begin
          result.found = 1'b1;
          result.bus = 3'(bus);
          result.age = 2'(age);
        end
      end
    end
    return result;
  endfunction

endpackage
