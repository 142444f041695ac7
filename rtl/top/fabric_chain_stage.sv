module fabric_chain_stage
  import masan_pkg::*;
#(
  localparam int FABRIC_BEAT_W = FABRIC_KIND_W + LINE_W + FABRIC_ID_W + 1 + DATA_W
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [2:0]               source_valid,
  input  logic [FABRIC_BEAT_W-1:0] source_beat [3],
  output logic [2:0]               source_ready,
  output logic                     out_valid,
  output logic [FABRIC_BEAT_W-1:0] out_beat,
  input  logic                     out_ready
);

  localparam int KIND_LSB = FABRIC_BEAT_W - FABRIC_KIND_W;
  localparam int LAST_BIT = DATA_W;

  logic [2:0]               offer;
  logic [2:0]               offer_next;
  logic [2:0]               home;
  logic [2:0]               upper_mask;
  logic [2:0]               pending_upper;
  logic [2:0]               pending;
  logic [2:0]               pending_pick;
  logic                     take;
  logic [FABRIC_BEAT_W-1:0] chosen_beat;
  logic [2:0]               beat_select;
  logic [2:0]               write_back_open;
  logic                     locked;
  logic                     locked_next;
  logic [2:0]               lock_source;
  logic [2:0]               lock_source_next;
  logic                     skid_valid;
  logic                     skid_valid_next;
  logic [FABRIC_BEAT_W-1:0] skid_beat;
  logic                     out_fire;
  logic                     main_load;
  logic                     skid_load;
  logic                     main_clock;
  logic                     skid_clock;

  // positions that have a set bit below them, and the lowest set bit
  function automatic logic [2:0] has_lower(input logic [1:0] value);
    return {value[1] | value[0], value[0], 1'b0};
  endfunction

  function automatic logic [2:0] lowest(input logic [2:0] value);
    return value & ~has_lower(value[1:0]);
  endfunction

  // a transfer takes place where a source is valid and was offered the slot; the offer is a register,
  // so the banks and the stage upstream see a ready that does not wait for their own valid
  assign take = (source_valid & offer) != '0;

  // beat mux, on its own copy of the offer
  always_comb begin
    chosen_beat = '0;
    for (int i = 0; i < 3; i++) begin
      chosen_beat = chosen_beat | (source_beat[i] & {FABRIC_BEAT_W{beat_select[i]}});
      write_back_open[i] = source_beat[i][KIND_LSB] & ~source_beat[i][LAST_BIT];
    end
  end

  assign source_ready = offer;

  // a write-back holds its source from the first beat to the last
  assign locked_next = take ? (offer & write_back_open) != '0 : locked;
  assign lock_source_next = take ? offer : lock_source;

  // output register with a skid register behind it
  assign out_fire = out_valid & out_ready;
  assign main_load = ~out_valid | out_fire;
  assign skid_load = take & ~main_load;
  assign skid_valid_next = ~main_load & (skid_valid | take);

  // next offer: none while the skid register is held, else the locked source, a waiting source in
  // round robin, the source that just sent, or the last one offered
  assign pending = source_valid & ~offer;
  assign pending_upper = pending & upper_mask;
  assign pending_pick = (pending_upper != '0) ? lowest(pending_upper) : lowest(pending);

  always_comb begin
    if (skid_valid_next) begin
      offer_next = '0;
    end else if (locked_next) begin
      offer_next = lock_source_next;
    end else if (pending != '0) begin
      offer_next = pending_pick;
    end else if (take) begin
      offer_next = offer;
    end else begin
      offer_next = home;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      locked <= 1'b0;
      lock_source <= 3'b001;
      offer <= '0;
      beat_select <= '0;
      home <= 3'b010;
      upper_mask <= '0;
    end else begin
      if (main_load) begin
        out_valid <= skid_valid | take;
      end
      skid_valid <= skid_valid_next;
      locked <= locked_next;
      lock_source <= lock_source_next;
      offer <= offer_next;
      beat_select <= offer_next;
      if (offer_next != '0) begin
        home <= offer_next;
      end
      if (take) begin
        upper_mask <= has_lower(offer[1:0]);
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
