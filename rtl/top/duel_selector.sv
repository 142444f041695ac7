module duel_selector
  import masan_pkg::*;
#(
  localparam int BANK_COUNT = SLICES * BANKS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [BANK_COUNT-1:0] mru_miss,
  input  logic [BANK_COUNT-1:0] alt_miss,
  output logic [PSEL_W-1:0]     selector,
  output logic [SLICES-1:0]     follower_rank5
);

  localparam logic [PSEL_W+1:0] SELECTOR_MAX = (PSEL_W + 2)'((1 << PSEL_W) - 1);

  logic [BANK_COUNT-1:0] mru_seen;
  logic [BANK_COUNT-1:0] alt_seen;
  logic [3:0]            mru_count;
  logic [3:0]            alt_count;
  logic [PSEL_W+1:0]     raised;
  logic [PSEL_W+1:0]     lowered;
  logic [PSEL_W-1:0]     selector_next;

  // every bank's leader-set misses of one cycle are summed, then the selector saturates
  always_comb begin
    mru_count = '0;
    alt_count = '0;
    for (int b = 0; b < BANK_COUNT; b++) begin
      mru_count = mru_count + {3'd0, mru_seen[b]};
      alt_count = alt_count + {3'd0, alt_seen[b]};
    end
    raised = {2'b00, selector} + {8'd0, mru_count};
    lowered = raised - {8'd0, alt_count};
    if (raised < {8'd0, alt_count}) begin
      selector_next = '0;
    end else if (lowered > SELECTOR_MAX) begin
      selector_next = '1;
    end else begin
      selector_next = lowered[PSEL_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mru_seen <= '0;
      alt_seen <= '0;
      selector <= PSEL_RESET;
    end else begin
      mru_seen <= mru_miss;
      alt_seen <= alt_miss;
      selector <= selector_next;
    end
  end

  // follower policy, one register beside each slice
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        follower_rank5[s] <= PSEL_RESET[PSEL_W-1];
      end else begin
        follower_rank5[s] <= selector[PSEL_W-1];
      end
    end
  end

endmodule
