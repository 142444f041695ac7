module request_lane
  import masan_pkg::*;
#(
  parameter int PAYLOAD_W = 8,
  parameter int TARGETS = SLICES * BANKS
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

  localparam int DEPTH = 2;
  localparam int ENTRY_W = TARGETS + PAYLOAD_W;
  localparam int CONTROL_W = 2 + 1 + DEPTH + DEPTH + 1 + TARGETS + 1;
  localparam logic [CONTROL_W-1:0] CONTROL_RESET = {2'b00, 1'b0, DEPTH'(1), DEPTH'(1), 1'b0, TARGETS'(0), 1'b0};

  logic [ENTRY_W-1:0]   fifo_entry [DEPTH];
  logic [DEPTH-1:0]     fifo_clock;
  logic [DEPTH-1:0]     read_select;
  logic [DEPTH-1:0]     read_select_turned;
  logic [DEPTH-1:0]     write_select;
  logic [DEPTH-1:0]     write_select_turned;
  logic [1:0]           fifo_count;
  logic [1:0]           count_refused;
  logic [1:0]           count_taken;
  logic [DEPTH-1:0]     write_select_refused;
  logic [DEPTH-1:0]     read_select_taken;
  logic [DEPTH-1:0]     write_select_taken;
  logic                 ready_refused;
  logic                 ready_taken;
  logic [CONTROL_W-1:0] control_refused;
  logic [CONTROL_W-1:0] control_taken;
  logic [CONTROL_W-1:0] control_next;
  logic [1:0]           fifo_count_next;
  logic                 fifo_filled_next;
  logic [DEPTH-1:0]     read_select_next;
  logic [DEPTH-1:0]     write_select_next;
  logic                 in_ready_next;
  logic [TARGETS-1:0]   out_request_next;
  logic                 out_valid_next;
  logic [PAYLOAD_W-1:0] out_payload_next;
  logic                 fifo_filled;
  logic                 refused;
  logic [ENTRY_W-1:0]   fifo_head;
  logic [TARGETS-1:0]   head_target;
  logic [PAYLOAD_W-1:0] head_payload;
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

  // buffer state for both outcomes: a refusal keeps the head and takes the input, otherwise the
  // head moves on, and the ready covers the request already on its way when ready falls
  assign count_refused = fifo_count + {1'b0, in_valid};
  assign count_taken = fifo_count + {1'b0, in_valid & fifo_filled} - {1'b0, fifo_filled};
  assign read_select_turned = {read_select[DEPTH-2:0], read_select[DEPTH-1]};
  assign write_select_turned = {write_select[DEPTH-2:0], write_select[DEPTH-1]};
  assign write_select_refused = in_valid ? write_select_turned : write_select;
  assign read_select_taken = fifo_filled ? read_select_turned : read_select;
  assign write_select_taken = (in_valid & fifo_filled) ? write_select_turned : write_select;
  assign ready_refused = {1'b0, count_refused} + {2'b00, in_ready} <= 3'(DEPTH - 1);
  assign ready_taken = {1'b0, count_taken} + {2'b00, in_ready} <= 3'(DEPTH - 1);

  // every arriving request is written at the write pointer, which moves only when it is kept
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic [ENTRY_W-1:0] stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(in_valid & write_select[e]),
      .test_enable(scan_en),
      .gated_clk(fifo_clock[e])
    );

    always_ff @(posedge fifo_clock[e]) begin
      stored <= {in_target, in_payload};
    end

    assign fifo_entry[e] = stored;
  end

  always_comb begin
    fifo_head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      fifo_head = fifo_head | (fifo_entry[e] & {ENTRY_W{read_select[e]}});
    end
  end

  assign {head_target, head_payload} = fifo_head;

  // the request taken when the last one was granted: the buffer's head, else the input
  assign fresh_request = fifo_filled ? head_target : in_target;
  assign fresh_payload = fifo_filled ? head_payload : in_payload;

  // Lane register, with the buffer's state and the copy kept for a replay. The replay copy is taken
  // from a local twin of the lane register, so that each request bit drives only its wire to the
  // bank arbiter.
  // both choices hold the reset values while the reset is on, so no reset gate follows the select
  assign control_refused = rst_n ? {count_refused, count_refused != '0, read_select, write_select_refused,
                                    ready_refused, previous_request, 1'b1} : CONTROL_RESET;
  assign control_taken = rst_n ? {count_taken, count_taken != '0, read_select_taken, write_select_taken,
                                  ready_taken, fresh_request, fifo_filled | in_valid} : CONTROL_RESET;

  late_select #(
    .WIDTH(CONTROL_W)
  ) u_control_select (
    .select(refused),
    .when_set(control_refused),
    .when_clear(control_taken),
    .chosen(control_next)
  );

  assign {fifo_count_next, fifo_filled_next, read_select_next, write_select_next, in_ready_next,
          out_request_next, out_valid_next} = control_next;

  late_select #(
    .WIDTH(PAYLOAD_W)
  ) u_payload_select (
    .select(refused),
    .when_set(previous_payload),
    .when_clear(fresh_payload),
    .chosen(out_payload_next)
  );

  always_ff @(posedge clk) begin
    fifo_count <= fifo_count_next;
    fifo_filled <= fifo_filled_next;
    read_select <= read_select_next;
    write_select <= write_select_next;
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
