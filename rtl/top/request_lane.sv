module request_lane
  import masan_pkg::*;
#(
  parameter int PAYLOAD_W = 8,
  parameter int TARGETS = SLICES * BANKS / 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [TARGETS-1:0]   in_target,
  input  logic [PAYLOAD_W-1:0] in_payload,
  output logic                 in_ready,
  output logic [TARGETS-1:0]   out_request,
  output logic [PAYLOAD_W-1:0] out_payload,
  input  logic [TARGETS-1:0]   grant
);

  localparam int CONTROL_W = 1 + 1 + TARGETS + 1;

  logic                 take;
  logic                 buffer_clock;
  logic                 buffer_filled;
  logic [TARGETS-1:0]   buffer_target;
  logic [PAYLOAD_W-1:0] buffer_payload;
  logic                 filled_refused;
  logic [CONTROL_W-1:0] control_refused;
  logic [CONTROL_W-1:0] control_taken;
  logic [CONTROL_W-1:0] control_next;
  logic                 buffer_filled_next;
  logic                 in_ready_next;
  logic [TARGETS-1:0]   out_request_next;
  logic                 out_valid_next;
  logic [PAYLOAD_W-1:0] out_payload_next;
  logic                 refused;
  logic [TARGETS-1:0]   fresh_request;
  logic [PAYLOAD_W-1:0] fresh_payload;
  logic                 out_valid;
  logic [TARGETS-1:0]   sent_request;
  logic                 previous_valid;
  logic [TARGETS-1:0]   previous_request;
  logic [PAYLOAD_W-1:0] previous_payload;

  // The request sent last cycle learns its outcome now from grants that cross half the strip, and
  // a refused one goes again at once. Every register below is prepared for both outcomes from
  // early signals, so the grants only steer the last 2:1 select.
  assign refused = previous_valid & ~(|grant);

  // The relay sends only against the registered ready, so no request is on its way when the ready
  // falls and one entry covers a refusal.
  assign take = in_valid & in_ready;
  assign filled_refused = buffer_filled | take;

  clock_gate u_buffer_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer_target <= in_target;
    buffer_payload <= in_payload;
  end

  // the request taken when the last one was granted: the buffer's, else the input
  assign fresh_request = buffer_filled ? buffer_target : (in_target & {TARGETS{take}});
  assign fresh_payload = buffer_filled ? buffer_payload : in_payload;

  // Lane register, with the buffer's state and the copy kept for a replay. The replay copy is taken
  // from a local twin of the lane register, so that each request bit drives only its wire to the
  // stash arbiter.
  // both choices hold the reset values while the reset is on, so no reset gate follows the select
  assign control_refused = rst_n ? {filled_refused, ~filled_refused, previous_request, 1'b1} : '0;
  assign control_taken = rst_n ? {1'b0, 1'b1, fresh_request, buffer_filled | take} : '0;

  late_select #(
    .WIDTH(CONTROL_W)
  ) u_control_select (
    .select(refused),
    .when_set(control_refused),
    .when_clear(control_taken),
    .chosen(control_next)
  );

  assign {buffer_filled_next, in_ready_next, out_request_next, out_valid_next} = control_next;

  late_select #(
    .WIDTH(PAYLOAD_W)
  ) u_payload_select (
    .select(refused),
    .when_set(previous_payload),
    .when_clear(fresh_payload),
    .chosen(out_payload_next)
  );

  always_ff @(posedge clk) begin
    buffer_filled <= buffer_filled_next;
    in_ready <= in_ready_next;
    out_request <= out_request_next;
    sent_request <= out_request_next;
    out_valid <= out_valid_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_request <= '0;
      previous_valid <= 1'b0;
    end else begin
      previous_request <= sent_request;
      previous_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_payload <= out_payload_next;
    previous_payload <= out_payload;
  end

endmodule
