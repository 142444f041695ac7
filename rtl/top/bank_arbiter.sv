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
  logic                 credit_one;
  logic                 credit_two;
  logic [CORES-1:0]     refused_last;
  logic [CORES-1:0]     waiting;
  logic [CORES-1:0]     waiting_next;
  logic                 priority_valid;
  logic [CORE_W-1:0]    priority_lane;
  logic [CORE_W-1:0]    round_robin;
  logic [CORES-1:0]     eligible;
  logic                 priority_eligible;
  logic [CORE_W-1:0]    rotated_pick;
  logic                 grant_any;
  logic [CORE_W-1:0]    winner;
  logic [CORES-1:0]     granted;
  logic [CORES-1:0]     refused;
  logic [CORE_W-1:0]    waiting_pick;
  logic [PAYLOAD_W-1:0] winner_payload;

  // lowest candidate at or above start, else the lowest one
  function automatic logic [CORE_W-1:0] pick_from(input logic [CORES-1:0] candidates, input logic [CORE_W-1:0] start);
    logic [CORES-1:0] upper;
    logic [CORE_W-1:0] index;
    upper = '0;
    for (int l = 0; l < CORES; l++) begin
      upper[l] = candidates[l] && (l >= int'(start));
    end
    index = '0;
    for (int l = CORES - 1; l >= 0; l--) begin
      if (candidates[l]) begin
        index = CORE_W'(l);
      end
    end
    for (int l = CORES - 1; l >= 0; l--) begin
      if (upper[l]) begin
        index = CORE_W'(l);
      end
    end
    return index;
  endfunction

  // a freed queue entry can be granted in the cycle it returns
  assign credit_one = (credit != 3'd0) | core_free;
  assign credit_two = (credit >= 3'd2) | ((credit == 3'd1) & core_free);

  // a lane refused last cycle is refused again, which keeps its requests to this bank in order
  assign eligible = lane_request & ~refused_last;
  assign priority_eligible = priority_valid & eligible[priority_lane];
  assign rotated_pick = pick_from(eligible, round_robin);

  // the oldest waiting lane goes first, and keeps a credit for its next try
  always_comb begin
    if (priority_eligible) begin
      winner = priority_lane;
      grant_any = credit_one;
    end else begin
      winner = rotated_pick;
      grant_any = (|eligible) & (priority_valid ? credit_two : credit_one);
    end
  end

  always_comb begin
    granted = '0;
    granted[winner] = grant_any;
  end

  assign refused = eligible & ~granted;
  assign waiting_next = (waiting | refused) & ~granted;
  assign waiting_pick = pick_from(waiting_next, priority_lane + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 3'(CORE_QUEUE_DEPTH);
      refused_last <= '0;
      waiting <= '0;
      priority_valid <= 1'b0;
      priority_lane <= '0;
      round_robin <= '0;
      grant <= '0;
      core_valid <= 1'b0;
    end else begin
      credit <= credit + {2'b00, core_free} - {2'b00, grant_any};
      refused_last <= refused;
      waiting <= waiting_next;
      if (~priority_valid | granted[priority_lane]) begin
        priority_valid <= |waiting_next;
        priority_lane <= waiting_pick;
      end
      if (grant_any) begin
        round_robin <= winner + 1'b1;
      end
      grant <= granted;
      core_valid <= grant_any;
    end
  end

  // request register above the bank
  always_comb begin
    winner_payload = '0;
    for (int l = 0; l < CORES; l++) begin
      winner_payload = winner_payload | (lane_payload[l] & {PAYLOAD_W{granted[l]}});
    end
  end

  always_ff @(posedge clk) begin
    {core_addr, core_beat, core_write, core_id, core_data} <= winner_payload;
    core_port <= winner;
  end

endmodule
