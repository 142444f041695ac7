module config_registers
  import masan_pkg::*;
#(
  localparam int BANK_COUNT = SLICES * BANKS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [SLICES-1:0]      slice_rst_n,
  input  logic                   scan_en,
  input  logic                   access_valid,
  input  logic                   access_write,
  input  logic [RING_ADDR_W-1:0] access_addr,
  input  logic [RING_REG_W-1:0]  access_data,
  output logic [RING_REG_W-1:0]  read_data,
  input  logic                   init_done,
  input  logic [PSEL_W-1:0]      selector,
  input  logic [BANK_COUNT-1:0]  parity_error,
  output logic [WAYS-1:0]        slice_core_way_mask [SLICES],
  output logic [WAYS-1:0]        slice_stash_way_mask [SLICES]
);

  localparam logic [RING_ADDR_W-1:0] ADDR_STATUS = 8'h00;
  localparam logic [RING_ADDR_W-1:0] ADDR_CORE_WAY_MASK = 8'h01;
  localparam logic [RING_ADDR_W-1:0] ADDR_STASH_WAY_MASK = 8'h02;
  localparam logic [RING_ADDR_W-1:0] ADDR_POLICY = 8'h03;
  localparam logic [RING_ADDR_W-1:0] ADDR_DUEL_SELECTOR = 8'h04;
  localparam logic [RING_ADDR_W-1:0] ADDR_PARITY_ERRORS = 8'h05;
  localparam logic [7:0] DESIGN_VERSION = 8'h01;
  localparam logic [WAYS-1:0] CORE_WAY_MASK_RESET = 8'hFC;
  localparam logic [WAYS-1:0] STASH_WAY_MASK_RESET = 8'h03;

  logic [WAYS-1:0]       core_way_mask;
  logic [WAYS-1:0]       stash_way_mask;
  logic                  init_seen;
  logic [15:0]           parity_errors;
  logic [1:0]            slice_parity [SLICES];
  logic [1:0]            slice_parity_next [SLICES];
  logic [3:0]            parity_count;
  logic                  parity_seen;
  logic [1:0]            gathered_parity [SLICES];
  logic [16:0]           parity_sum;
  logic                  write_core_mask;
  logic                  write_stash_mask;
  logic                  write_parity;
  logic                  core_mask_clock;
  logic                  stash_mask_clock;
  logic                  parity_clock;

  // a write that would leave a class without ways is dropped
  assign write_core_mask = access_valid & access_write & (access_addr == ADDR_CORE_WAY_MASK) & (access_data[WAYS-1:0] != '0);
  assign write_stash_mask = access_valid & access_write & (access_addr == ADDR_STASH_WAY_MASK) & (access_data[WAYS-1:0] != '0);
  assign write_parity = access_valid & access_write & (access_addr == ADDR_PARITY_ERRORS);

  // way masks
  clock_gate u_core_mask_gate (
    .clk(clk),
    .enable(write_core_mask | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(core_mask_clock)
  );

  always_ff @(posedge core_mask_clock) begin
    if (!rst_n) begin
      core_way_mask <= CORE_WAY_MASK_RESET;
    end else begin
      core_way_mask <= access_data[WAYS-1:0];
    end
  end

  clock_gate u_stash_mask_gate (
    .clk(clk),
    .enable(write_stash_mask | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(stash_mask_clock)
  );

  always_ff @(posedge stash_mask_clock) begin
    if (!rst_n) begin
      stash_way_mask <= STASH_WAY_MASK_RESET;
    end else begin
      stash_way_mask <= access_data[WAYS-1:0];
    end
  end

  // recency parity errors, counted beside each slice, summed at mid-strip and added saturating;
  // any write clears the count
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_parity_next[s] = '0;
      for (int b = 0; b < BANKS; b++) begin
        slice_parity_next[s] = slice_parity_next[s] + {1'b0, parity_error[BANKS*s+b]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!slice_rst_n[s]) begin
        slice_parity[s] <= '0;
      end else begin
        slice_parity[s] <= slice_parity_next[s];
      end
    end
  end

  // each slice's count registered again at mid-strip before the sum, since the wire from the end
  // slices takes most of a cycle
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        gathered_parity[s] <= '0;
      end else begin
        gathered_parity[s] <= slice_parity[s];
      end
    end
  end

  always_comb begin
    parity_count = '0;
    parity_seen = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      parity_count = parity_count + {2'b00, gathered_parity[s]};
      parity_seen = parity_seen | (gathered_parity[s] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_seen <= 1'b0;
    end else begin
      init_seen <= init_done;
    end
  end

  assign parity_sum = {1'b0, parity_errors} + {13'd0, parity_count};

  clock_gate u_parity_gate (
    .clk(clk),
    .enable(write_parity | parity_seen | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(parity_clock)
  );

  always_ff @(posedge parity_clock) begin
    if (!rst_n) begin
      parity_errors <= '0;
    end else if (write_parity) begin
      parity_errors <= {12'd0, parity_count};
    end else if (parity_sum[16]) begin
      parity_errors <= '1;
    end else begin
      parity_errors <= parity_sum[15:0];
    end
  end

  // read back, with no flop behind the policy register in this revision
  always_comb begin
    case (access_addr)
      ADDR_STATUS: read_data = {DESIGN_VERSION, 7'd0, init_seen};
      ADDR_CORE_WAY_MASK: read_data = {8'd0, core_way_mask};
      ADDR_STASH_WAY_MASK: read_data = {8'd0, stash_way_mask};
      ADDR_POLICY: read_data = '0;
      ADDR_DUEL_SELECTOR: read_data = {6'd0, selector};
      ADDR_PARITY_ERRORS: read_data = parity_errors;
      default: read_data = '0;
    endcase
  end

  // one copy of the masks beside each slice
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!slice_rst_n[s]) begin
        slice_core_way_mask[s] <= CORE_WAY_MASK_RESET;
        slice_stash_way_mask[s] <= STASH_WAY_MASK_RESET;
      end else begin
        slice_core_way_mask[s] <= core_way_mask;
        slice_stash_way_mask[s] <= stash_way_mask;
      end
    end
  end

endmodule
