module init_control
  import masan_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [SLICES-1:0] slice_rst_n,
  input  logic [SLICES-1:0] slice_init_done,
  output logic              drain_done,
  output logic              init_done
);

  logic [8:0]        drain_count;
  logic              drain_done_next;
  logic [SLICES-1:0] slice_done_seen;

  // each slice's flag registered beside the slice
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!slice_rst_n[s]) begin
        slice_done_seen[s] <= 1'b0;
      end else begin
        slice_done_seen[s] <= slice_init_done[s];
      end
    end
  end

  // drain window for fills of reads sent before the reset; init_done rises with drain_done, a cycle
  // ahead of the ports, because every unit that uses it registers it on arrival
  assign drain_done_next = drain_done | (drain_count == 9'(DRAIN_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
      drain_done <= 1'b0;
      init_done <= 1'b0;
    end else begin
      if (~drain_done) begin
        drain_count <= drain_count + 1'b1;
      end
      drain_done <= drain_done_next;
      init_done <= drain_done_next & (&slice_done_seen);
    end
  end

endmodule
