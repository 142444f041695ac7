module fabric_ingress
  import masan_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   drain_done,
  input  logic                   fabric_in_valid,
  output logic                   fabric_in_ready,
  input  logic [FABRIC_ID_W-1:0] fabric_in_id,
  input  logic [DATA_W-1:0]      fabric_in_data,
  output logic                   fill_valid,
  output logic [FABRIC_ID_W-1:0] fill_id,
  output logic [DATA_W-1:0]      fill_data
);

  logic ready_reg;

  assign fabric_in_ready = ready_reg & rst_n;

  // beats in the drain window are taken and dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      ready_reg <= 1'b1;
      fill_valid <= fabric_in_valid & fabric_in_ready & drain_done;
    end
  end

  // port register, broadcast to every slice
  always_ff @(posedge clk) begin
    fill_id <= fabric_in_id;
    fill_data <= fabric_in_data;
  end

endmodule
