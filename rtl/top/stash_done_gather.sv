module stash_done_gather
  import masan_pkg::*;
#(
  localparam int BANK_COUNT = SLICES * BANKS
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [SLICES-1:0]                 slice_rst_n,
  input  logic [BANK_COUNT*STASH_PORTS-1:0] stash_done,
  output logic [3:0]                        lines_done [STASH_PORTS]
);

  logic [1:0] slice_done [SLICES][STASH_PORTS];
  logic [1:0] slice_done_next [SLICES][STASH_PORTS];
  logic [1:0] gathered_done [SLICES][STASH_PORTS];
  logic [3:0] lines_done_next [STASH_PORTS];

  // lines finished in each slice, per stash port, registered beside the slice
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < STASH_PORTS; p++) begin
        slice_done_next[s][p] = '0;
        for (int b = 0; b < BANKS; b++) begin
          slice_done_next[s][p] = slice_done_next[s][p] + {1'b0, stash_done[STASH_PORTS*(BANKS*s+b) + p]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < STASH_PORTS; p++) begin
        if (!slice_rst_n[s]) begin
          slice_done[s][p] <= '0;
        end else begin
          slice_done[s][p] <= slice_done_next[s][p];
        end
      end
    end
  end

  // Each slice's counts are registered again at mid-strip before they are summed, because the
  // wire from the end slices takes most of a cycle.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < STASH_PORTS; p++) begin
        if (!rst_n) begin
          gathered_done[s][p] <= '0;
        end else begin
          gathered_done[s][p] <= slice_done[s][p];
        end
      end
    end
  end

  // the six slices summed at mid-strip for each port's credit counter
  always_comb begin
    for (int p = 0; p < STASH_PORTS; p++) begin
      lines_done_next[p] = '0;
      for (int s = 0; s < SLICES; s++) begin
        lines_done_next[p] = lines_done_next[p] + {2'b00, gathered_done[s][p]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < STASH_PORTS; p++) begin
      if (!rst_n) begin
        lines_done[p] <= '0;
      end else begin
        lines_done[p] <= lines_done_next[p];
      end
    end
  end

endmodule
