module bank_arbiter
  import masan_pkg::*;
#(
  localparam int PAYLOAD_W = BANK_ADDR_W + BEAT_W + 1 + REQ_ID_W + DATA_W,
  localparam int COPIES = 3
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

  logic [CORES-1:0]     request_seen;
  logic                 priority_won;
  logic [CORES-1:0]     refused_last;
  logic [CORES-1:0]     allowed;
  logic [CORES-1:0]     waiting;
  logic [CORES-1:0]     waiting_held;
  logic [2:0]           credit;
  logic [2:0]           credit_held;
  logic                 credit_some;
  logic                 credit_many;
  logic                 credit_one;
  logic                 credit_two;
  logic                 credit_rest;
  logic [CORES-1:0]     priority_lane;
  logic [CORES-1:0]     priority_held;
  logic                 priority_live;
  logic                 priority_live_held;
  logic [CORES-1:0]     priority_pick;
  logic [CORES-1:0]     priority_pick_held;
  logic [CORES-1:0]     last_winner;
  logic                 last_moved;
  logic [CORES-1:0]     upper_held;
  logic [CORES-1:0]     upper_mask;
  logic [CORES-1:0]     ahead [CORES];
  logic [CORES-1:0]     winner;
  logic [CORES-1:0]     winner_copy [COPIES];
  logic                 priority_hit;
  logic                 request_any;
  logic                 grant_any;
  logic [CORES-1:0]     granted;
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

  // The requests arrive from mid-strip late in the cycle, so only the winner, the grant, the
  // payload select and a copy of the requests are registered behind them. The arbiter's state
  // (refused and waiting lanes, credits, priority lane, round-robin mask) is brought up to date
  // from those registers early in the next cycle, before the next requests arrive.

  // outcome of the last cycle
  assign refused_last = request_seen & ~grant;
  assign waiting = (waiting_held | refused_last) & ~grant;
  assign credit = credit_held - {2'b00, core_valid};
  assign credit_some = credit != 3'd0;
  assign credit_many = credit >= 3'd2;
  assign priority_lane = (~priority_live_held | (priority_won & core_valid)) ? priority_pick_held : priority_held;
  assign last_moved = core_valid & ~priority_won;

  // round-robin mask after the last winner
  assign upper_mask = last_moved ? has_lower(last_winner) : upper_held;

  // A lane refused last cycle is refused again, which keeps its requests to this bank in order. No
  // lane is allowed while the reset is on, so the registers behind the requests need no reset.
  assign allowed = ~refused_last & {CORES{rst_n}};

  // for each lane the allowed lanes that beat it: the priority lane, then round robin after the last winner
  always_comb begin
    for (int l = 0; l < CORES; l++) begin
      for (int k = 0; k < CORES; k++) begin
        if (k == l) begin
          ahead[l][k] = 1'b0;
        end else if (k < l) begin
          ahead[l][k] = allowed[k] & (priority_lane[k] | (~priority_lane[l] & (upper_mask[k] | ~upper_mask[l])));
        end else begin
          ahead[l][k] = allowed[k] & (priority_lane[k] | (~priority_lane[l] & upper_mask[k] & ~upper_mask[l]));
        end
      end
    end
  end

  // the waiting lane with priority goes first, and keeps a credit back for its next try
  assign priority_live = (priority_lane & waiting) != '0;
  assign priority_pick = next_after(waiting & ~priority_lane, priority_lane);
  assign credit_one = credit_some | core_free;
  assign credit_two = credit_many | (credit_some & core_free);
  assign credit_rest = priority_live ? credit_two : credit_one;

  // The winner is built three times, each copy steering a third of the payload select, so that the
  // request is not held up by the fan-out of one winner to all 165 bits.
  for (genvar c = 0; c < COPIES; c++) begin : gen_winner
    ordered_winner #(
      .COUNT(CORES)
    ) u_winner (
      .request(lane_request),
      .allowed(allowed),
      .ahead(ahead),
      .winner(winner_copy[c])
    );
  end

  assign winner = winner_copy[0];

  masked_any #(
    .COUNT(CORES)
  ) u_priority_hit (
    .request(lane_request),
    .mask(allowed & priority_lane),
    .any(priority_hit)
  );

  masked_any #(
    .COUNT(CORES)
  ) u_request_any (
    .request(lane_request),
    .mask(allowed),
    .any(request_any)
  );

  assign grant_any = (priority_hit & credit_one) | (request_any & credit_rest);
  assign granted = winner & {CORES{grant_any}};

  // registers behind the requests
  always_ff @(posedge clk) begin
    request_seen <= lane_request & allowed;
    priority_won <= priority_hit;
    last_winner <= winner;
    grant <= granted;
    core_valid <= grant_any;
  end

  // state registers, loaded from early signals only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_held <= '0;
      credit_held <= 3'(CORE_QUEUE_DEPTH);
      priority_held <= '0;
      priority_pick_held <= '0;
      priority_live_held <= 1'b0;
      upper_held <= '0;
    end else begin
      waiting_held <= waiting;
      credit_held <= credit + {2'b00, core_free};
      priority_held <= priority_lane;
      priority_pick_held <= priority_pick;
      priority_live_held <= priority_live;
      upper_held <= upper_mask;
    end
  end

  // request register above the bank, loaded from the winner whether or not a credit is left,
  // because the slice reads it only with core_valid
  for (genvar c = 0; c < COPIES; c++) begin : gen_payload
    localparam int LOW = c * PAYLOAD_W / COPIES;
    localparam int HIGH = (c + 1) * PAYLOAD_W / COPIES;

    logic [HIGH-LOW-1:0] part [CORES];

    for (genvar l = 0; l < CORES; l++) begin : gen_part
      assign part[l] = lane_payload[l][HIGH-1:LOW];
    end

    one_hot_select #(
      .WIDTH(HIGH - LOW),
      .COUNT(CORES)
    ) u_payload_select (
      .select(winner_copy[c]),
      .choice(part),
      .chosen(winner_payload[HIGH-1:LOW])
    );
  end

  always_comb begin
    winner_index = '0;
    for (int l = 0; l < CORES; l++) begin
      winner_index = winner_index | (CORE_W'(l) & {CORE_W{winner[l]}});
    end
  end

  always_ff @(posedge clk) begin
    {core_addr, core_beat, core_write, core_id, core_data} <= winner_payload;
    core_port <= winner_index;
  end

endmodule
