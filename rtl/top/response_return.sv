module response_return
  import masan_pkg::*;
#(
  parameter int PORT = 0,
  localparam int BANK_COUNT = SLICES * BANKS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [12*BANK_COUNT-1:0] rsp_ahead,
  input  logic [BANK_COUNT-1:0] sent_now,
  input  logic [BANK_COUNT-1:0] sent_next,
  input  logic [REQ_ID_W-1:0]   rsp_id [BANK_COUNT],
  input  logic [DATA_W-1:0]     rsp_data [BANK_COUNT],
  output logic [BANK_COUNT-1:0] grant_far,
  output logic [BANK_COUNT-1:0] grant_mid,
  output logic [BANK_COUNT-1:0] grant_near,
  output logic                  port_valid,
  output logic [REQ_ID_W-1:0]   port_id,
  output logic [DATA_W-1:0]     port_data
);

  localparam int BANK_W = 4;

  logic [1:0]            ahead_index [BANK_COUNT];
  logic [3:0]            ahead_entry [BANK_COUNT];
  logic [BANK_COUNT-1:0] eligible;
  logic [BANK_COUNT-1:0] upper;
  logic [BANK_W-1:0]     round_robin;
  logic [BANK_W-1:0]     winner;
  logic [BANK_COUNT-1:0] granted;
  logic                  bus_valid;
  logic [REQ_ID_W-1:0]   bus_id;
  logic [DATA_W-1:0]     bus_data;
  logic [REQ_ID_W-1:0]   gated_id;
  logic [DATA_W-1:0]     gated_data;
  logic                  port_valid_reg;

  // the head of each bank two cycles ahead, past the sends already granted for this cycle and the next
  always_comb begin
    for (int b = 0; b < BANK_COUNT; b++) begin
      ahead_index[b] = {1'b0, sent_now[b]} + {1'b0, sent_next[b]};
      ahead_entry[b] = rsp_ahead[12*b + 4*ahead_index[b] +: 4];
      eligible[b] = ahead_entry[b][3] && (ahead_entry[b][2:0] == CORE_W'(PORT));
    end
  end

  // round robin over the banks
  always_comb begin
    for (int b = 0; b < BANK_COUNT; b++) begin
      upper[b] = eligible[b] && (b >= int'(round_robin));
    end
    winner = '0;
    for (int b = BANK_COUNT - 1; b >= 0; b--) begin
      if (eligible[b]) begin
        winner = BANK_W'(b);
      end
    end
    for (int b = BANK_COUNT - 1; b >= 0; b--) begin
      if (upper[b]) begin
        winner = BANK_W'(b);
      end
    end
    granted = '0;
    granted[winner] = |eligible;
  end

  // grant registered at mid-strip, then again near each bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= '0;
      grant_far <= '0;
      grant_mid <= '0;
      grant_near <= '0;
    end else begin
      if (|eligible) begin
        round_robin <= (winner == BANK_W'(BANK_COUNT - 1)) ? '0 : winner + 1'b1;
      end
      grant_far <= granted;
      grant_mid <= grant_far;
      grant_near <= grant_far;
    end
  end

  // the granted head onto this port's bus
  always_comb begin
    gated_id = '0;
    gated_data = '0;
    for (int b = 0; b < BANK_COUNT; b++) begin
      gated_id = gated_id | (rsp_id[b] & {REQ_ID_W{grant_near[b]}});
      gated_data = gated_data | (rsp_data[b] & {DATA_W{grant_near[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      port_valid_reg <= 1'b0;
    end else begin
      bus_valid <= |grant_near;
      port_valid_reg <= bus_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_id <= gated_id;
    bus_data <= gated_data;
    port_id <= bus_id;
    port_data <= bus_data;
  end

  assign port_valid = port_valid_reg & rst_n;

endmodule
