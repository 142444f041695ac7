module response_return
  import masan_pkg::*;
#(
  parameter int PORT = 0,
  localparam int BANK_COUNT = SLICES * BANKS,
  localparam int BANK_W = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [BANK_COUNT-1:0]    bank_rst_n,
  input  logic                     port_rst_n,
  input  logic [12*BANK_COUNT-1:0] rsp_ahead,
  input  logic [BANK_COUNT-1:0]    sent_now,
  input  logic [BANK_COUNT-1:0]    sent_next,
  input  logic [REQ_ID_W-1:0]      rsp_id [BANK_COUNT],
  input  logic [DATA_W-1:0]        rsp_data [BANK_COUNT],
  output logic [BANK_COUNT-1:0]    grant_far,
  output logic [BANK_COUNT-1:0]    grant_near,
  output logic                     port_valid,
  output logic [REQ_ID_W-1:0]      port_id,
  output logic [DATA_W-1:0]        port_data
);

  logic [2:0]            entry_match [BANK_COUNT];
  logic [BANK_COUNT-1:0] eligible;
  logic [BANK_COUNT-1:0] upper_mask;
  logic [BANK_COUNT-1:0] upper;
  logic [BANK_COUNT-1:0] above_upper;
  logic [BANK_COUNT-1:0] above_eligible;
  logic                  upper_any;
  logic [BANK_COUNT-1:0] granted;
  logic                  bus_select_valid;
  logic [BANK_W-1:0]     bus_select_bank;
  logic [BANK_W-1:0]     grant_far_bank;
  logic                  bus_valid;
  logic [REQ_ID_W-1:0]   bus_id;
  logic [DATA_W-1:0]     bus_data;
  logic [REQ_ID_W-1:0]   gated_id;
  logic [DATA_W-1:0]     gated_data;
  logic                  port_valid_reg;

  // positions that have a set bit below them
  function automatic logic [BANK_COUNT-1:0] has_lower(input logic [BANK_COUNT-1:0] value);
    logic [BANK_COUNT-1:0] result;
    for (int b = 0; b < BANK_COUNT; b++) begin
      result[b] = (value & ({BANK_COUNT{1'b1}} >> (BANK_COUNT - b))) != '0;
    end
    return result;
  endfunction

  // the head of each bank two cycles ahead, past the sends already granted for this cycle and the next
  always_comb begin
    for (int b = 0; b < BANK_COUNT; b++) begin
      for (int i = 0; i < 3; i++) begin
        entry_match[b][i] = rsp_ahead[12*b + 4*i + 3] && (rsp_ahead[12*b + 4*i +: 3] == CORE_W'(PORT));
      end
      eligible[b] = (entry_match[b][0] & ~sent_now[b] & ~sent_next[b])
                  | (entry_match[b][1] & (sent_now[b] ^ sent_next[b]))
                  | (entry_match[b][2] & sent_now[b] & sent_next[b]);
    end
  end

  // round robin over the banks
  assign upper = eligible & upper_mask;
  assign above_upper = has_lower(upper);
  assign above_eligible = has_lower(eligible);
  assign upper_any = upper != '0;
  assign granted = upper_any ? upper & ~above_upper : eligible & ~above_eligible;

  // grant registered at mid-strip, then again near each bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_mask <= '0;
      grant_far <= '0;
    end else begin
      if (eligible != '0) begin
        upper_mask <= upper_any ? above_upper : above_eligible;
      end
      grant_far <= granted;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANK_COUNT; b++) begin
      if (!bank_rst_n[b]) begin
        grant_near[b] <= 1'b0;
      end else begin
        grant_near[b] <= grant_far[b];
      end
    end
  end

  // bus select, a mid-strip copy kept apart from the near copies
  always_comb begin
    grant_far_bank = '0;
    for (int b = 0; b < BANK_COUNT; b++) begin
      grant_far_bank = grant_far_bank | (BANK_W'(b) & {BANK_W{grant_far[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_select_valid <= 1'b0;
      bus_valid <= 1'b0;
    end else begin
      bus_select_valid <= grant_far != '0;
      bus_valid <= bus_select_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_select_bank <= grant_far_bank;
  end

  // the granted head onto this port's bus
  always_comb begin
    gated_id = '0;
    gated_data = '0;
    for (int b = 0; b < BANK_COUNT; b++) begin
      if (bus_select_valid && bus_select_bank == BANK_W'(b)) begin
        gated_id = gated_id | rsp_id[b];
        gated_data = gated_data | rsp_data[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    bus_id <= gated_id;
    bus_data <= gated_data;
  end

  // port register at the core
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      port_valid_reg <= 1'b0;
    end else begin
      port_valid_reg <= bus_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_id <= bus_id;
    port_data <= bus_data;
  end

  assign port_valid = port_valid_reg & port_rst_n;

endmodule
