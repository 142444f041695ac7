module request_lane
  import masan_pkg::*;
#(
  parameter int PAYLOAD_W = 8,
  parameter int TARGETS = SLICES * BANKS,
  localparam int TARGET_W = SLICE_W + 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [TARGET_W-1:0]  in_target,
  input  logic [PAYLOAD_W-1:0] in_payload,
  output logic                 in_ready,
  output logic [TARGETS-1:0]   out_request,
  output logic [PAYLOAD_W-1:0] out_payload,
  input  logic                 accepted
);

  localparam int ENTRY_W = TARGET_W + PAYLOAD_W;

  logic [ENTRY_W-1:0]   fifo_entry [2];
  logic [1:0]           fifo_clock;
  logic [1:0]           fifo_load;
  logic                 read_index;
  logic                 write_index;
  logic [1:0]           fifo_count;
  logic [1:0]           fifo_count_next;
  logic                 push;
  logic                 pop;
  logic                 take_input;
  logic                 refused;
  logic                 next_valid;
  logic [ENTRY_W-1:0]   next_entry;
  logic [TARGETS-1:0]   next_request;
  logic [TARGET_W-1:0]  next_target;
  logic [PAYLOAD_W-1:0] next_payload;
  logic [TARGETS-1:0]   previous_request;
  logic [PAYLOAD_W-1:0] previous_payload;

  // the request sent last cycle learns its outcome now, and a refused one goes again at once
  assign refused = |previous_request & ~accepted;

  always_comb begin
    pop = 1'b0;
    take_input = 1'b0;
    next_valid = 1'b0;
    next_entry = {in_target, in_payload};
    if (refused) begin
      next_valid = 1'b0;
    end else if (fifo_count != 2'd0) begin
      pop = 1'b1;
      next_valid = 1'b1;
      next_entry = fifo_entry[read_index];
    end else if (in_valid) begin
      take_input = 1'b1;
      next_valid = 1'b1;
    end
  end

  assign push = in_valid & ~take_input;
  assign fifo_count_next = fifo_count + {1'b0, push} - {1'b0, pop};
  assign {next_target, next_payload} = next_entry;

  always_comb begin
    next_request = '0;
    for (int t = 0; t < TARGETS; t++) begin
      if (next_valid && next_target == TARGET_W'(t)) begin
        next_request[t] = 1'b1;
      end
    end
  end

  // input buffer for requests already on their way when ready falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 2'd0;
      read_index <= 1'b0;
      write_index <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      read_index <= read_index ^ pop;
      write_index <= write_index ^ push;
      in_ready <= ({1'b0, fifo_count_next} + {2'b00, in_ready}) <= 3'd1;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : gen_entry
    assign fifo_load[e] = push & (write_index == e[0]);

    clock_gate u_gate (
      .clk(clk),
      .enable(fifo_load[e]),
      .test_enable(scan_en),
      .gated_clk(fifo_clock[e])
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge fifo_clock[e]) begin
      stored <= {in_target, in_payload};
    end

    assign fifo_entry[e] = stored;
  end

  // lane register and the copy kept for a replay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_request <= '0;
      previous_request <= '0;
    end else begin
      out_request <= refused ? previous_request : next_request;
      previous_request <= out_request;
    end
  end

  always_ff @(posedge clk) begin
    out_payload <= refused ? previous_payload : next_payload;
    previous_payload <= out_payload;
  end

endmodule
