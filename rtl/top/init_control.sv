module init_control
  import masan_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [SLICES-1:0] slice_init_done,
  output logic              drain_done,
  output logic              init_done
);

  logic [8:0] drain_count;

  // fills of reads sent before the reset are dropped until the count ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
      drain_done <= 1'b0;
      init_done <= 1'b0;
    end else begin
      if (~drain_done) begin
        drain_count <= drain_count + 1'b1;
      end
      drain_done <= drain_done | (drain_count == 9'(DRAIN_CYCLES - 1));
      init_done <= drain_done & (&slice_init_done);
    end
  end

endmodule
