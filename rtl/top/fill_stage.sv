module fill_stage
  import masan_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [FABRIC_ID_W-1:0] in_id,
  input  logic [DATA_W-1:0]      in_data,
  output logic                   out_valid,
  output logic [FABRIC_ID_W-1:0] out_id,
  output logic [DATA_W-1:0]      out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_id <= in_id;
    out_data <= in_data;
  end

endmodule
