module request_relay
  import masan_pkg::*;
#(
  parameter int PAYLOAD_W = 8,
  localparam int TARGETS = SLICES * BANKS / 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic                 in_half,
  input  logic [TARGETS-1:0]   in_target,
  input  logic [PAYLOAD_W-1:0] in_payload,
  output logic [1:0]           out_valid,
  input  logic [1:0]           out_ready,
  output logic [TARGETS-1:0]   out_target,
  output logic [PAYLOAD_W-1:0] out_payload
);

  localparam int ENTRY_W = 1 + TARGETS + PAYLOAD_W;

  logic               take;
  logic               send;
  logic               head_valid;
  logic               head_valid_next;
  logic               next_valid;
  logic               next_valid_next;
  logic               head_load;
  logic               next_load;
  logic               head_clock;
  logic               next_clock;
  logic [ENTRY_W-1:0] head_entry;
  logic [ENTRY_W-1:0] next_entry;
  logic               head_half;

  // The head keeps a register of its own, so the buses to both hubs start at flops.
  assign take = in_valid & in_ready;
  assign send = head_valid & (head_half ? out_ready[1] : out_ready[0]);

  assign head_load = ~head_valid | send;
  assign next_load = take & head_valid;
  assign head_valid_next = (head_valid & ~send) | next_valid | take;
  assign next_valid_next = (head_valid & ~send) ? (next_valid | take) : (next_valid & take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      next_valid <= next_valid_next;
      in_ready <= ~(head_valid_next & next_valid_next);
    end
  end

  // entries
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
    head_entry <= next_valid ? next_entry : {in_half, in_target, in_payload};
  end

  always_ff @(posedge next_clock) begin
    next_entry <= {in_half, in_target, in_payload};
  end

  assign {head_half, out_target, out_payload} = head_entry;
  assign out_valid = {head_valid & head_half, head_valid & ~head_half};

endmodule
