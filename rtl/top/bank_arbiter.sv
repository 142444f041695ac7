module bank_arbiter
  import masan_pkg::*;
#(
  localparam int PAYLOAD_W = BANK_ADDR_W + BEAT_W + 1 + REQ_ID_W + DATA_W
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [CORES-1:0]       lane_request,
  input  logic [PAYLOAD_W-1:0]   lane_payload [CORES],
  output logic [CORES-1:0]       grant,
  input  logic                   core_free,
  output logic                   core_valid,
  output logic [BANK_ADDR_W-1:0] core_addr,
  output logic [BEAT_W-1:0]      core_beat,
  output logic                   core_write,
  output logic [DATA_W-1:0]      core_data,
  output logic [REQ_ID_W-1:0]    core_id,
  output logic [CORE_W-1:0]      core_port
);

  logic [2:0]           credit;
  logic [2:0]           credit_next;
  logic                 credit_some;
  logic                 credit_many;
  logic                 credit_one;
  logic                 credit_two;
  logic [CORES-1:0]     refused_last;
  logic [CORES-1:0]     waiting;
  logic [CORES-1:0]     waiting_next;
  logic [CORES-1:0]     priority_lane;
  logic                 priority_live;
  logic [CORES-1:0]     priority_pick;
  logic [CORES-1:0]     upper_mask;
  logic [CORES-1:0]     eligible;
  logic [CORES-1:0]     upper;
  logic [CORES-1:0]     above_upper;
  logic [CORES-1:0]     above_eligible;
  logic                 upper_any;
  logic [CORES-1:0]     rotated_pick;
  logic [CORES-1:0]     upper_mask_next;
  logic                 priority_hit;
  logic [CORES-1:0]     winner;
  logic                 grant_any;
  logic [CORES-1:0]     granted;
  logic [CORES-1:0]     refused;
  logic [PAYLOAD_W-1:0] winner_payload;
  logic [CORE_W-1:0]    winner_index;

  // positions that have a set bit below them
  function automatic logic [CORES-1:0] has_lower(input logic [CORES-1:0] value);
    logic [CORES-1:0] result;
    for (int l = 0; l < CORES; l++) begin
      result[l] = (value & ({CORES{1'b1}} >> (CORES - l))) != '0;
    end
    return result;
  endfunction

  // first candidate above a one-hot lane, wrapping round
  function automatic logic [CORES-1:0] next_after(input logic [CORES-1:0] candidates, input logic [CORES-1:0] current);
    logic [CORES-1:0] later;
    later = candidates & has_lower(current);
    if (later != '0) begin
      return later & ~has_lower(later);
    end
    return candidates & ~has_lower(candidates);
  endfunction

  // a freed queue entry can be granted in the cycle it returns
  assign credit_one = credit_some | core_free;
  assign credit_two = credit_many | (credit_some & core_free);

  // a lane refused last cycle is refused again, which keeps its requests to this bank in order
  assign eligible = lane_request & ~refused_last;

  // round robin after the last winner
  assign upper = eligible & upper_mask;
  assign above_upper = has_lower(upper);
  assign above_eligible = has_lower(eligible);
  assign upper_any = upper != '0;
  assign rotated_pick = upper_any ? upper & ~above_upper : eligible & ~above_eligible;
  assign upper_mask_next = upper_any ? above_upper : above_eligible;

  // the waiting lane with priority goes first, and keeps a credit back for its next try
  assign priority_hit = (eligible & priority_lane) != '0;
  assign winner = priority_hit ? priority_lane : rotated_pick;

  always_comb begin
    if (priority_hit) begin
      grant_any = credit_one;
    end else begin
      grant_any = (eligible != '0) & (priority_live ? credit_two : credit_one);
    end
  end

  assign granted = winner & {CORES{grant_any}};
  assign credit_next = credit + {2'b00, core_free} - {2'b00, grant_any};
  assign refused = eligible & ~granted;
  assign waiting_next = (waiting | refused) & ~granted;

  // the next priority lane comes from the registered waiting set, so it stays off the request path
  assign priority_live = (priority_lane & waiting) != '0;
  assign priority_pick = next_after(waiting & ~priority_lane, priority_lane);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 3'(CORE_QUEUE_DEPTH);
      credit_some <= 1'b1;
      credit_many <= 1'b1;
      refused_last <= '0;
      waiting <= '0;
      priority_lane <= '0;
      upper_mask <= '0;
      grant <= '0;
      core_valid <= 1'b0;
    end else begin
      credit <= credit_next;
      credit_some <= credit_next != 3'd0;
      credit_many <= credit_next >= 3'd2;
      refused_last <= refused;
      waiting <= waiting_next;
      if (~priority_live | (priority_hit & grant_any)) begin
        priority_lane <= priority_pick;
      end
      if (grant_any & ~priority_hit) begin
        upper_mask <= upper_mask_next;
      end
      grant <= granted;
      core_valid <= grant_any;
    end
  end

  // request register above the bank
  always_comb begin
    winner_payload = '0;
    winner_index = '0;
    for (int l = 0; l < CORES; l++) begin
      winner_payload = winner_payload | (lane_payload[l] & {PAYLOAD_W{winner[l]}});
      winner_index = winner_index | (CORE_W'(l) & {CORE_W{winner[l]}});
    end
  end

  always_ff @(posedge clk) begin
    {core_addr, core_beat, core_write, core_id, core_data} <= winner_payload;
    core_port <= winner_index;
  end

endmodule
