module response_send
  import masan_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [CORES-1:0] grant,
  output logic             rsp_send
);

  logic [CORES-1:0] granted;

  // No register may stand between these copies and rsp_send: the bank's six response entries
  // cover the loop from a lookup's issue to its send exactly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
    end else begin
      granted <= grant;
    end
  end

  assign rsp_send = granted != '0;

endmodule
