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

  logic [ENTRY_W-1:0]   fifo_entry [DEPTH];
  logic [DEPTH-1:0]     fifo_clock;
  logic [DEPTH-1:0]     read_select;
  logic [DEPTH-1:0]     write_select;
  logic [1:0]           fifo_count;
  logic [1:0]           fifo_count_next;
  logic                 fifo_filled;
  logic                 push;
  logic                 pop;
  logic                 refused;
  logic                 use_fifo;
  logic                 use_input;
  logic [ENTRY_W-1:0]   fifo_head;
  logic [TARGETS-1:0]   head_target;
  logic [PAYLOAD_W-1:0] head_payload;
  logic                 out_valid;
  logic                 previous_valid;
  logic [TARGETS-1:0]   previous_request;
  logic [PAYLOAD_W-1:0] previous_payload;
  logic [2:0]           promised;

  // the request sent last cycle learns its outcome now, and a refused one goes again at once
  assign refused = previous_valid & ~(|grant);
  assign use_fifo = ~refused & fifo_filled;
  assign use_input = ~refused & ~fifo_filled;
  assign pop = use_fifo;
  assign push = in_valid & (refused | fifo_filled);
  assign fifo_count_next = fifo_count + {1'b0, push} - {1'b0, pop};

  // input buffer for the request already on its way when ready falls
  assign promised = {1'b0, fifo_count_next} + {2'b00, in_ready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_filled <= 1'b0;
      read_select <= DEPTH'(1);
      write_select <= DEPTH'(1);
      in_ready <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      fifo_filled <= fifo_count_next != '0;
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      in_ready <= promised <= 3'(DEPTH - 1);
    end
  end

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

  // lane register and the copy kept for a replay, one three-way choice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_request <= '0;
      out_valid <= 1'b0;
      previous_request <= '0;
      previous_valid <= 1'b0;
    end else begin
      out_request <= (previous_request & {TARGETS{refused}}) | (head_target & {TARGETS{use_fifo}}) | (in_target & {TARGETS{use_input}});
      out_valid <= refused | fifo_filled | in_valid;
      previous_request <= out_request;
      previous_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_payload <= (previous_payload & {PAYLOAD_W{refused}}) | (head_payload & {PAYLOAD_W{use_fifo}}) | (in_payload & {PAYLOAD_W{use_input}});
    previous_payload <= out_payload;
  end

endmodule
