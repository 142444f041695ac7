module fabric_request
  import masan_pkg::*;
#(
  parameter int BANK = 0,
  localparam int EVICT_W = $clog2(EVICT_ENTRIES)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [SLICE_W-1:0]           slice_id,
  input  logic [EVICT_ENTRIES-1:0]     send_request,
  output logic                         send_start,
  output logic [EVICT_W-1:0]           send_entry,
  output logic                         send_done,
  output logic [EVICT_W-1:0]           send_done_entry,
  output logic [EVICT_W-1:0]           read_entry,
  output logic [BEAT_W-1:0]            read_beat,
  input  logic [DATA_W-1:0]            read_data,
  input  logic [BANK_ADDR_W-1:0]       read_line,
  input  logic [1:0]                   read_owner,
  input  logic [MSHRS-1:0]             read_request,
  input  logic [MSHRS*BANK_ADDR_W-1:0] mshr_line,
  output logic                         read_sent,
  output logic [MSHR_W-1:0]            read_sent_entry,
  output logic                         fabric_valid,
  input  logic                         fabric_ready,
  output logic [FABRIC_KIND_W-1:0]     fabric_kind,
  output logic [LINE_W-1:0]            fabric_addr,
  output logic [FABRIC_ID_W-1:0]       fabric_id,
  output logic [DATA_W-1:0]            fabric_data,
  output logic                         fabric_last
);

  logic               load;
  logic               burst;
  logic [EVICT_W-1:0] burst_entry;
  logic [BEAT_W-1:0]  burst_beat;
  logic               start_any;
  logic [EVICT_W-1:0] start_entry;
  logic               read_any;
  logic [MSHR_W-1:0]  read_index;
  logic               payload_load;
  logic               payload_clock;

  // write-backs go first, then reads, lowest entry first
  always_comb begin
    start_any = 1'b0;
    start_entry = '0;
    for (int e = EVICT_ENTRIES - 1; e >= 0; e--) begin
      if (send_request[e]) begin
        start_any = 1'b1;
        start_entry = EVICT_W'(e);
      end
    end
    read_any = 1'b0;
    read_index = '0;
    for (int e = MSHRS - 1; e >= 0; e--) begin
      if (read_request[e]) begin
        read_any = 1'b1;
        read_index = MSHR_W'(e);
      end
    end
  end

  assign load = !fabric_valid || fabric_ready;
  assign send_start = load && !burst && start_any;
  assign send_entry = start_entry;
  assign read_sent = load && !burst && !start_any && read_any;
  assign read_sent_entry = read_index;
  assign read_entry = burst ? burst_entry : start_entry;
  assign read_beat = burst ? burst_beat : '0;

  // a write-back leaves as four transfers with nothing between them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst <= 1'b0;
      burst_beat <= '0;
    end else if (load) begin
      if (burst) begin
        burst_beat <= burst_beat + 1'b1;
        if (burst_beat == BEAT_W'(BEATS - 1)) begin
          burst <= 1'b0;
        end
      end else if (start_any) begin
        burst <= 1'b1;
        burst_beat <= BEAT_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && !burst && start_any) begin
      burst_entry <= start_entry;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fabric_valid <= 1'b0;
    end else if (load) begin
      fabric_valid <= burst || start_any || read_any;
    end
  end

  assign payload_load = load && (burst || start_any || read_any);

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(payload_load),
    .test_enable(scan_en),
    .gated_clk(payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    if (burst || start_any) begin
      fabric_kind <= {read_owner, 1'b1};
      fabric_addr <= {read_line, BANK[0]};
      fabric_id <= {slice_id, BANK[0], {(MSHR_W - EVICT_W){1'b0}}, read_entry};
      fabric_data <= read_data;
      fabric_last <= burst && burst_beat == BEAT_W'(BEATS - 1);
    end else begin
      fabric_kind <= '0;
      fabric_addr <= {mshr_line[BANK_ADDR_W*read_index +: BANK_ADDR_W], BANK[0]};
      fabric_id <= {slice_id, BANK[0], read_index};
      fabric_data <= '0;
      fabric_last <= 1'b1;
    end
  end

  // the buffer entry is released with its last beat
  assign send_done = fabric_valid && fabric_ready && fabric_kind[0] && fabric_last;
  assign send_done_entry = fabric_id[EVICT_W-1:0];

endmodule
