module core_ingress
  import masan_pkg::*;
#(
  localparam int PAYLOAD_W = BANK_ADDR_W + BEAT_W + 1 + REQ_ID_W + DATA_W
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     init_done,
  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [ADDR_W-1:0]        req_addr,
  input  logic                     req_write,
  input  logic [DATA_W-1:0]        req_data,
  input  logic [REQ_ID_W-1:0]      req_id,
  input  logic                     lane_ready,
  output logic                     lane_valid,
  output logic [SLICE_W:0]         lane_target,
  output logic [PAYLOAD_W-1:0]     lane_payload
);

  localparam int ENTRY_W = LINE_W + BEAT_W + 1 + REQ_ID_W + DATA_W;

  logic                 ready_reg;
  logic                 accept;
  logic                 main_valid;
  logic                 skid_valid;
  logic                 send;
  logic                 main_load;
  logic                 skid_load;
  logic                 skid_valid_next;
  logic [ENTRY_W-1:0]   port_entry;
  logic [ENTRY_W-1:0]   main_entry;
  logic [ENTRY_W-1:0]   skid_entry;
  logic                 main_clock;
  logic                 skid_clock;
  logic [LINE_W-1:0]    main_line;
  logic [BEAT_W-1:0]    main_beat;
  logic                 main_write;
  logic [REQ_ID_W-1:0]  main_id;
  logic [DATA_W-1:0]    main_data;
  logic [SLICE_W-1:0]   hash_slice;
  logic                 hash_bank;

  // port handshake, forced low at once by the synchronized reset
  assign req_ready = ready_reg & rst_n;
  assign accept = req_valid & req_ready;
  assign port_entry = {req_addr[ADDR_W-1:ADDR_W-LINE_W], req_addr[5:4], req_write, req_id, req_data};

  // main register and skid register
  assign send = main_valid & lane_ready;
  assign main_load = (~main_valid | send) & (skid_valid | accept);
  assign skid_load = accept & main_valid & ~send;

  always_comb begin
    skid_valid_next = skid_valid;
    if (~main_valid | send) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_reg <= 1'b0;
    end else begin
      main_valid <= (main_valid & ~send) | skid_valid | accept;
      skid_valid <= skid_valid_next;
      ready_reg <= init_done & ~skid_valid_next;
    end
  end

  clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .test_enable(scan_en),
    .gated_clk(main_clock)
  );

  always_ff @(posedge main_clock) begin
    main_entry <= skid_valid ? skid_entry : port_entry;
  end

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_entry <= port_entry;
  end

  // slice and bank of the line
  assign {main_line, main_beat, main_write, main_id, main_data} = main_entry;

  slice_hash u_hash (
    .line(main_line),
    .slice(hash_slice),
    .bank(hash_bank)
  );

  // lane driver
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    lane_target <= {hash_slice, hash_bank};
    lane_payload <= {main_line[LINE_W-1:1], main_beat, main_write, main_id, main_data};
  end

endmodule
