module send_track
  import masan_pkg::*;
#(
  localparam int HALF_BANKS = SLICES * BANKS / 2,
  localparam int SENT_W = REQ_ID_W + DATA_W
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [HALF_BANKS-1:0] grant [CORES],
  input  logic [REQ_ID_W-1:0]   rsp_id [HALF_BANKS],
  input  logic [DATA_W-1:0]     rsp_data [HALF_BANKS],
  output logic [HALF_BANKS-1:0] sent_next,
  output logic [HALF_BANKS-1:0] sent_now,
  output logic [REQ_ID_W-1:0]   port_id [CORES],
  output logic [DATA_W-1:0]     port_data [CORES]
);

  logic [HALF_BANKS-1:0] capture_clock;
  logic [SENT_W-1:0]     captured [HALF_BANKS];

  // banks that send in the next cycle and in this one, from the grant registers at the hub only
  always_comb begin
    sent_next = '0;
    for (int n = 0; n < CORES; n++) begin
      sent_next = sent_next | grant[n];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_now <= '0;
    end else begin
      sent_now <= sent_next;
    end
  end

  // The head that a bank sends is captured at the hub as it arrives, with no select in front,
  // because the wire from the far banks takes most of the cycle. The ports select among the
  // captures in the next cycle.
  for (genvar b = 0; b < HALF_BANKS; b++) begin : gen_capture
    clock_gate u_gate (
      .clk(clk),
      .enable(sent_now[b]),
      .test_enable(scan_en),
      .gated_clk(capture_clock[b])
    );

    logic [SENT_W-1:0] stored;

    always_ff @(posedge capture_clock[b]) begin
      stored <= {rsp_id[b], rsp_data[b]};
    end

    assign captured[b] = stored;
  end

  // each port's bus to its merge carries the capture of the bank granted two cycles before
  for (genvar n = 0; n < CORES; n++) begin : gen_port
    logic [HALF_BANKS-1:0] send_select;
    logic [HALF_BANKS-1:0] bus_select;

    always_ff @(posedge clk) begin
      send_select <= grant[n];
      bus_select <= send_select;
    end

    one_hot_select #(
      .WIDTH(SENT_W),
      .COUNT(HALF_BANKS)
    ) u_bus_select (
      .select(bus_select),
      .choice(captured),
      .chosen({port_id[n], port_data[n]})
    );
  end

endmodule
