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
  logic                 credit_one;
  logic                 locked;
  logic                 lock_lane;
  logic [1:0]           refused_last;
  logic [1:0]           waiting;
  logic                 round_robin;
  logic [1:0]           eligible;
  logic [1:0]           candidates;
  logic                 grant_any;
  logic                 winner;
  logic [1:0]           granted;
  logic [1:0]           refused;
  logic [PAYLOAD_W-1:0] winner_payload;
  logic                 winner_last;

  assign credit_one = (credit != 4'd0) | stash_free;

  // a locked line takes every beat up to its last, and a waiting lane starts the next line
  always_comb begin
    eligible = lane_request & ~refused_last;
    if (locked) begin
      candidates = eligible & (lock_lane ? 2'b10 : 2'b01);
    end else if (|waiting) begin
      candidates = eligible & waiting;
    end else begin
      candidates = eligible;
    end
    if (candidates == 2'b11) begin
      winner = round_robin;
    end else begin
      winner = candidates[1];
    end
    grant_any = (|candidates) & credit_one;
    granted = '0;
    granted[winner] = grant_any;
  end

  // a lane refused last cycle is refused again, which keeps its beats in order
  assign refused = eligible & ~granted;
  assign winner_payload = winner ? lane_payload[1] : lane_payload[0];
  assign winner_last = winner_payload[DATA_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 4'(STASH_QUEUE_DEPTH);
      locked <= 1'b0;
      lock_lane <= 1'b0;
      refused_last <= '0;
      waiting <= '0;
      round_robin <= 1'b0;
      grant <= '0;
      stash_valid <= 1'b0;
    end else begin
      credit <= credit + {3'b000, stash_free} - {3'b000, grant_any};
      refused_last <= refused;
      waiting <= (waiting | refused) & ~granted;
      if (grant_any) begin
        locked <= ~winner_last;
        lock_lane <= winner;
      end
      if (grant_any & ~locked) begin
        round_robin <= ~winner;
      end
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
