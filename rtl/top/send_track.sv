module send_track
  import masan_pkg::*;
#(
  localparam int BANK_COUNT = SLICES * BANKS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [BANK_COUNT-1:0] grant_far [CORES],
  output logic [BANK_COUNT-1:0] sent_next,
  output logic [BANK_COUNT-1:0] sent_now
);

  // banks that send in the next cycle and in this one, from the grant registers at mid-strip only
  always_comb begin
    sent_next = '0;
    for (int n = 0; n < CORES; n++) begin
      sent_next = sent_next | grant_far[n];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_now <= '0;
    end else begin
      sent_now <= sent_next;
    end
  end

endmodule
