module core_lane
  import masan_pkg::*;
#(
  localparam int TARGETS = SLICES * BANKS / 2,
  localparam int PAYLOAD_W = BANK_ADDR_W + BEAT_W + 1 + REQ_ID_W + DATA_W
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [TARGETS-1:0]   in_target,
  input  logic [PAYLOAD_W-1:0] in_payload,
  output logic [TARGETS-1:0]   request,
  output logic [PAYLOAD_W-1:0] payload,
  input  logic [TARGETS-1:0]   grant
);

  logic                 take;
  logic                 head_valid;
  logic                 pop;
  logic                 head_load;
  logic                 next_load;
  logic                 next_valid;
  logic                 next_valid_next;
  logic [TARGETS-1:0]   request_next;
  logic                 head_clock;
  logic                 next_clock;
  logic [TARGETS-1:0]   next_target;
  logic [PAYLOAD_W-1:0] next_payload;

  // head offered to its bank's arbiter
  assign take = in_valid & in_ready;
  assign head_valid = request != '0;
  assign pop = grant != '0;

  assign head_load = ~head_valid | pop;
  assign next_load = take & head_valid;
  assign next_valid_next = (head_valid & ~pop) ? (next_valid | take) : (next_valid & take);

  always_comb begin
    if (!head_load) begin
      request_next = request;
    end else if (next_valid) begin
      request_next = next_target;
    end else if (take) begin
      request_next = in_target;
    end else begin
      request_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
      next_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      request <= request_next;
      next_valid <= next_valid_next;
      in_ready <= ~((request_next != '0) & next_valid_next);
    end
  end

  // payload entries
  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  clock_gate u_next_gate (
    .clk(clk),
    .enable(next_load),
    .test_enable(scan_en),
    .gated_clk(next_clock)
  );

  always_ff @(posedge head_clock) begin
    payload <= next_valid ? next_payload : in_payload;
  end

  always_ff @(posedge next_clock) begin
    next_target <= in_target;
    next_payload <= in_payload;
  end

endmodule
