module core_ingress
  import masan_pkg::*;
#(
  localparam int TARGETS = SLICES * BANKS,
  localparam int HALF_TARGETS = TARGETS / 2,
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
  input  logic                     relay_ready,
  output logic                     relay_valid,
  output logic                     relay_half,
  output logic [HALF_TARGETS-1:0]  relay_target,
  output logic [PAYLOAD_W-1:0]     relay_payload
);

  localparam int REST_W = BEAT_W + 1 + REQ_ID_W + DATA_W;

  logic                 ready_reg;
  logic                 init_seen;
  logic                 accept;
  logic                 send;
  logic [LINE_W-1:0]    port_line;
  logic [REST_W-1:0]    port_rest;
  logic [LINE_W-1:0]    entry_line [2];
  logic [REST_W-1:0]    entry_rest [2];
  logic [1:0]           entry_clock;
  logic                 write_index;
  logic                 read_index;
  logic [1:0]           held;
  logic [1:0]           held_next;
  logic                 held_any;
  logic [SLICE_W-1:0]   port_slice;
  logic                 port_bank;
  logic [TARGETS-1:0]   port_target;
  logic [HALF_TARGETS:0] port_route;
  logic [HALF_TARGETS:0] entry_route [2];
  logic [HALF_TARGETS+LINE_W+REST_W-1:0] entry_head [2];
  logic [HALF_TARGETS:0] head_route;
  logic [LINE_W-2:0]    head_line;
  logic [REST_W-1:0]    head_rest;

  // port handshake, forced low at once by the synchronized reset
  assign req_ready = ready_reg & rst_n;
  assign accept = req_valid & req_ready;
  assign port_line = req_addr[ADDR_W-1:ADDR_W-LINE_W];
  assign port_rest = {req_addr[5:4], req_write, req_id, req_data};

  // two-entry buffer; the relay's ready comes from the hub, so it feeds register inputs only
  assign send = held_any & relay_ready;
  assign held_next = held + {1'b0, accept} - {1'b0, send};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      held <= '0;
      held_any <= 1'b0;
      ready_reg <= 1'b0;
      init_seen <= 1'b0;
    end else begin
      write_index <= write_index ^ accept;
      read_index <= read_index ^ send;
      held <= held_next;
      held_any <= held_next != '0;
      ready_reg <= init_seen & (held_next != 2'd2);
      init_seen <= init_done;
    end
  end

  // The hash is taken at the port and kept with the request, so that only a select stands between
  // the buffer and the wire to the hub.
  slice_hash u_hash (
    .line(port_line),
    .slice(port_slice),
    .bank(port_bank)
  );

  always_comb begin
    for (int t = 0; t < TARGETS; t++) begin
      port_target[t] = {port_slice, port_bank} == (SLICE_W + 1)'(t);
    end
  end

  assign port_route = {port_target[TARGETS-1:HALF_TARGETS] != '0,
                       port_target[TARGETS-1:HALF_TARGETS] | port_target[HALF_TARGETS-1:0]};

  for (genvar e = 0; e < 2; e++) begin : gen_entry
    clock_gate u_gate (
      .clk(clk),
      .enable(accept & (write_index == e[0])),
      .test_enable(scan_en),
      .gated_clk(entry_clock[e])
    );

    logic [HALF_TARGETS:0] stored_route;
    logic [LINE_W-1:0]     stored_line;
    logic [REST_W-1:0]     stored_rest;

    always_ff @(posedge entry_clock[e]) begin
      stored_route <= port_route;
      stored_line <= port_line;
      stored_rest <= port_rest;
    end

    assign entry_route[e] = stored_route;
    assign entry_line[e] = stored_line;
    assign entry_rest[e] = stored_rest;
  end

  // Oldest entry. The select is a kept unit, so that synthesis leaves it here at the core and only
  // the head crosses to the hub.
  for (genvar e = 0; e < 2; e++) begin : gen_head
    assign entry_head[e] = {entry_route[e], entry_line[e][LINE_W-1:1], entry_rest[e]};
  end

  one_hot_select #(
    .WIDTH(HALF_TARGETS + LINE_W + REST_W),
    .COUNT(2)
  ) u_head_select (
    .select({read_index, ~read_index}),
    .choice(entry_head),
    .chosen({head_route, head_line, head_rest})
  );

  // the head goes straight to the relay at the hub, with its half and its bank within the half
  assign relay_valid = held_any;
  assign relay_half = head_route[HALF_TARGETS];
  assign relay_target = head_route[HALF_TARGETS-1:0];
  assign relay_payload = {head_line, head_rest};

endmodule
