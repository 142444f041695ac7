module send_track
  import masan_pkg::*;
#(
  localparam int BANK_COUNT = SLICES * BANKS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [BANK_COUNT-1:0] grant_far [CORES],
  input  logic [REQ_ID_W-1:0]   rsp_id [BANK_COUNT],
  input  logic [DATA_W-1:0]     rsp_data [BANK_COUNT],
  output logic [BANK_COUNT-1:0] sent_next,
  output logic [BANK_COUNT-1:0] sent_now,
  output logic [REQ_ID_W-1:0]   sent_id [BANK_COUNT],
  output logic [DATA_W-1:0]     sent_data [BANK_COUNT]
);

  logic [BANK_COUNT-1:0] capture_clock;

  // banks that send in the next cycle and in this one, from the grant registers at mid-strip only
  always_comb begin
    sent_next = '0;
    for (int n = 0; n < CORES; n++) begin
      sent_next = sent_next | grant_far[n];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_now <= '0;
    end else begin
      sent_now <= sent_next;
    end
  end

  // The head that a bank sends is captured at mid-strip as it arrives, with no select in front,
  // because the wire from the far banks takes most of the cycle. The ports select among the
  // captures in the next cycle.
  for (genvar b = 0; b < BANK_COUNT; b++) begin : gen_capture
    logic [REQ_ID_W-1:0] stored_id;
    logic [DATA_W-1:0]   stored_data;

    clock_gate u_gate (
      .clk(clk),
      .enable(sent_now[b]),
      .test_enable(scan_en),
      .gated_clk(capture_clock[b])
    );

    always_ff @(posedge capture_clock[b]) begin
      stored_id <= rsp_id[b];
      stored_data <= rsp_data[b];
    end

    assign sent_id[b] = stored_id;
    assign sent_data[b] = stored_data;
  end

endmodule
