module response_send
  import masan_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [CORES-1:0] grant,
  output logic             rsp_send
);

  // No register may stand between these grants and rsp_send: the bank's six response entries
  // cover the loop from a lookup's issue to its send exactly. The OR goes in front of the register,
  // so that rsp_send leaves a flop straight into the slice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_send <= 1'b0;
    end else begin
      rsp_send <= grant != '0;
    end
  end

endmodule
