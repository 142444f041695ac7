module duel_selector
  import masan_pkg::*;
#(
  localparam int BANK_COUNT = SLICES * BANKS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [SLICES-1:0]     slice_rst_n,
  input  logic [BANK_COUNT-1:0] mru_miss,
  input  logic [BANK_COUNT-1:0] alt_miss,
  output logic [PSEL_W-1:0]     selector,
  output logic [SLICES-1:0]     follower_rank5
);

  localparam logic signed [PSEL_W+1:0] SELECTOR_MAX = (PSEL_W + 2)'((1 << PSEL_W) - 1);

  logic signed [2:0]        slice_change [SLICES];
  logic signed [2:0]        slice_change_next [SLICES];
  logic signed [4:0]        total_change;
  logic signed [4:0]        total_change_next;
  logic signed [2:0]        gathered_change [SLICES];
  logic signed [PSEL_W+1:0] moved;
  logic [PSEL_W-1:0]        selector_next;

  // each slice's leader-set misses of one cycle, net of the two kinds, registered beside the slice
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_change_next[s] = '0;
      for (int b = 0; b < BANKS; b++) begin
        slice_change_next[s] = slice_change_next[s] + 3'(mru_miss[BANKS*s+b]) - 3'(alt_miss[BANKS*s+b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!slice_rst_n[s]) begin
        slice_change[s] <= '0;
      end else begin
        slice_change[s] <= slice_change_next[s];
      end
    end
  end

  // Each slice's change is registered again at mid-strip, because the wire from the end slices
  // takes most of a cycle. The six are then summed into a register, and the selector moves by the
  // sum and saturates.
  always_comb begin
    total_change_next = '0;
    for (int s = 0; s < SLICES; s++) begin
      total_change_next = total_change_next + 5'(gathered_change[s]);
    end
    moved = $signed({2'b00, selector}) + (PSEL_W + 2)'(total_change);
    if (moved < 0) begin
      selector_next = '0;
    end else if (moved > SELECTOR_MAX) begin
      selector_next = '1;
    end else begin
      selector_next = moved[PSEL_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        gathered_change[s] <= '0;
      end else begin
        gathered_change[s] <= slice_change[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_change <= '0;
      selector <= PSEL_RESET;
    end else begin
      total_change <= total_change_next;
      selector <= selector_next;
    end
  end

  // follower policy, one register beside each slice
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!slice_rst_n[s]) begin
        follower_rank5[s] <= PSEL_RESET[PSEL_W-1];
      end else begin
        follower_rank5[s] <= selector[PSEL_W-1];
      end
    end
  end

endmodule
