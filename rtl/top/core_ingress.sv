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
  logic [7:0]           port_residues;
  logic [7:0]           entry_residues [2];
  logic [8+LINE_W+REST_W-1:0] entry_head [2];
  logic [7:0]           head_residues;
  logic [SLICE_W-1:0]   head_slice;
  logic                 head_bank;
  logic [TARGETS-1:0]   head_target;
  logic [LINE_W-1:0]    head_line;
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

  // The hash is split across the two cycles: the residues of the line are taken at the port and
  // kept with the request, and the head finishes them, so that neither cycle carries the whole
  // tree.
  line_residues u_residues (
    .line(port_line),
    .residues(port_residues)
  );

  for (genvar e = 0; e < 2; e++) begin : gen_entry
    clock_gate u_gate (
      .clk(clk),
      .enable(accept & (write_index == e[0])),
      .test_enable(scan_en),
      .gated_clk(entry_clock[e])
    );

    logic [7:0]        stored_residues;
    logic [LINE_W-1:0] stored_line;
    logic [REST_W-1:0] stored_rest;

    always_ff @(posedge entry_clock[e]) begin
      stored_residues <= port_residues;
      stored_line <= port_line;
      stored_rest <= port_rest;
    end

    assign entry_residues[e] = stored_residues;
    assign entry_line[e] = stored_line;
    assign entry_rest[e] = stored_rest;
  end

  // Oldest entry. The select and the finish of the hash are kept units, so that synthesis leaves
  // them here at the core and only the head crosses to the hub. The head carries the whole line,
  // bit 0 included, which the hash needs.
  for (genvar e = 0; e < 2; e++) begin : gen_head
    assign entry_head[e] = {entry_residues[e], entry_line[e], entry_rest[e]};
  end

  one_hot_select #(
    .WIDTH(8 + LINE_W + REST_W),
    .COUNT(2)
  ) u_head_select (
    .select({read_index, ~read_index}),
    .choice(entry_head),
    .chosen({head_residues, head_line, head_rest})
  );

  residue_slice u_hash (
    .residues(head_residues),
    .low_bit(head_line[0]),
    .mixed_bit(head_line[7]),
    .slice(head_slice),
    .bank(head_bank)
  );

  always_comb begin
    for (int t = 0; t < TARGETS; t++) begin
      head_target[t] = {head_slice, head_bank} == (SLICE_W + 1)'(t);
    end
  end

  // the head goes straight to the relay at the hub, with its half and its bank within the half
  assign relay_valid = held_any;
  assign relay_half = head_target[TARGETS-1:HALF_TARGETS] != '0;
  assign relay_target = head_target[TARGETS-1:HALF_TARGETS] | head_target[HALF_TARGETS-1:0];
  assign relay_payload = {head_line[LINE_W-1:1], head_rest};

endmodule
