module fabric_chain_stage
  import masan_pkg::*;
#(
  localparam int FABRIC_BEAT_W = FABRIC_KIND_W + LINE_W + FABRIC_ID_W + 1 + DATA_W
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [2:0]        source_valid,
  input  logic [FABRIC_BEAT_W-1:0] source_beat [3],
  output logic [2:0]        source_ready,
  output logic              out_valid,
  output logic [FABRIC_BEAT_W-1:0] out_beat,
  input  logic              out_ready
);

  localparam int KIND_LSB = FABRIC_BEAT_W - FABRIC_KIND_W;
  localparam int LAST_BIT = DATA_W;

  logic              space;
  logic              skid_valid;
  logic [FABRIC_BEAT_W-1:0] skid_beat;
  logic              locked;
  logic [1:0]        lock_source;
  logic [1:0]        round_robin;
  logic [2:0]        candidates;
  logic [1:0]        chosen;
  logic [1:0]        second;
  logic [1:0]        third;
  logic              take;
  logic [FABRIC_BEAT_W-1:0] chosen_beat;
  logic              chosen_write_back;
  logic              chosen_last;
  logic              out_fire;
  logic              main_load;
  logic              skid_load;
  logic              main_clock;
  logic              skid_clock;

  // a write-back holds its source from the first beat to the last
  always_comb begin
    candidates = source_valid;
    if (locked) begin
      candidates = source_valid & (3'b001 << lock_source);
    end
    second = (round_robin == 2'd2) ? 2'd0 : round_robin + 2'd1;
    third = (second == 2'd2) ? 2'd0 : second + 2'd1;
    chosen = round_robin;
    if (!candidates[round_robin]) begin
      chosen = candidates[second] ? second : third;
    end
  end

  assign space = ~skid_valid;
  assign take = space & (|candidates);
  assign chosen_beat = source_beat[chosen];
  assign chosen_write_back = chosen_beat[KIND_LSB];
  assign chosen_last = chosen_beat[LAST_BIT];

  always_comb begin
    source_ready = '0;
    source_ready[chosen] = space & candidates[chosen];
  end

  // output register with a skid register behind it, so that ready is a register
  assign out_fire = out_valid & out_ready;
  assign main_load = ~out_valid | out_fire;
  assign skid_load = take & out_valid & ~out_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      locked <= 1'b0;
      lock_source <= '0;
      round_robin <= '0;
    end else begin
      if (main_load) begin
        out_valid <= skid_valid | take;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
      if (take) begin
        locked <= chosen_write_back & ~chosen_last;
        lock_source <= chosen;
      end
      if (take & ~locked) begin
        round_robin <= (chosen == 2'd2) ? 2'd0 : chosen + 2'd1;
      end
    end
  end

  clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .test_enable(scan_en),
    .gated_clk(main_clock)
  );

  always_ff @(posedge main_clock) begin
    out_beat <= skid_valid ? skid_beat : chosen_beat;
  end

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_beat <= chosen_beat;
  end

endmodule
