module stash_arbiter
  import masan_pkg::*;
#(
  localparam int PAYLOAD_W = BANK_ADDR_W + 1 + DATA_W
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             lane_request,
  input  logic [PAYLOAD_W-1:0]   lane_payload [2],
  output logic [1:0]             grant,
  input  logic                   stash_free,
  output logic                   stash_valid,
  output logic [BANK_ADDR_W-1:0] stash_addr,
  output logic                   stash_port,
  output logic [DATA_W-1:0]      stash_data,
  output logic                   stash_last
);

  logic [3:0]           credit;
  logic [3:0]           credit_kept;
  logic [3:0]           credit_taken;
  logic [4:0]           credit_next;
  logic                 credit_some;
  logic                 credit_one;
  logic                 locked;
  logic                 lock_lane;
  logic [1:0]           refused_last;
  logic [1:0]           waiting;
  logic                 round_robin;
  logic [1:0]           allowed;
  logic [1:0]           eligible;
  logic [1:0]           candidates;
  logic                 grant_any;
  logic                 winner;
  logic [1:0]           granted;
  logic [1:0]           refused;
  logic [PAYLOAD_W-1:0] winner_payload;
  logic                 winner_last;

  assign credit_one = credit_some | stash_free;

  // A locked line takes every beat up to its last, and a waiting lane starts the next line. The
  // lanes that may win are settled from registers, so a request meets one AND before the select.
  always_comb begin
    if (locked) begin
      allowed = lock_lane ? 2'b10 : 2'b01;
    end else if (|waiting) begin
      allowed = waiting;
    end else begin
      allowed = 2'b11;
    end
  end

  // a lane refused last cycle is refused again, which keeps its beats in order
  assign eligible = lane_request & ~refused_last;
  assign candidates = eligible & allowed;
  assign winner = candidates[1] & (~candidates[0] | round_robin);
  assign grant_any = (|candidates) & credit_one;
  assign granted = {winner, ~winner} & {2{grant_any}};
  assign refused = eligible & ~granted;
  assign winner_payload = winner ? lane_payload[1] : lane_payload[0];
  assign winner_last = winner_payload[DATA_W];

  // both credit counts prepared, the grant picks one
  assign credit_kept = credit + {3'b000, stash_free};
  assign credit_taken = credit_kept - 4'd1;

  late_select #(
    .WIDTH(5)
  ) u_credit_select (
    .select(grant_any),
    .when_set({credit_taken, credit_taken != 4'd0}),
    .when_clear({credit_kept, credit_kept != 4'd0}),
    .chosen(credit_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 4'(STASH_QUEUE_DEPTH);
      credit_some <= 1'b1;
      locked <= 1'b0;
      lock_lane <= 1'b0;
      refused_last <= '0;
      waiting <= '0;
      round_robin <= 1'b0;
      grant <= '0;
      stash_valid <= 1'b0;
    end else begin
      {credit, credit_some} <= credit_next;
      refused_last <= refused;
      waiting <= (waiting | refused) & ~granted;
      locked <= grant_any ? ~winner_last : locked;
      lock_lane <= grant_any ? winner : lock_lane;
      round_robin <= (grant_any & ~locked) ? ~winner : round_robin;
      grant <= granted;
      stash_valid <= grant_any;
    end
  end

  // beat register below the bank
  always_ff @(posedge clk) begin
    {stash_addr, stash_last, stash_data} <= winner_payload;
    stash_port <= winner;
  end

endmodule
