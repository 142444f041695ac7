module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic sync_stage1;
  logic sync_stage2;

  // asserted at once, released on the second clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  assign rst_n_sync = sync_stage2;

endmodule
