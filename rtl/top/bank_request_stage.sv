module bank_request_stage
  import masan_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   bus_valid,
  input  logic [BANK_ADDR_W-1:0] bus_addr,
  input  logic [BEAT_W-1:0]      bus_beat,
  input  logic                   bus_write,
  input  logic [DATA_W-1:0]      bus_data,
  input  logic [REQ_ID_W-1:0]    bus_id,
  input  logic [CORE_W-1:0]      bus_port,
  input  logic                   core_free,
  output logic                   core_valid,
  output logic [BANK_ADDR_W-1:0] core_addr,
  output logic [BEAT_W-1:0]      core_beat,
  output logic                   core_write,
  output logic [DATA_W-1:0]      core_data,
  output logic [REQ_ID_W-1:0]    core_id,
  output logic [CORE_W-1:0]      core_port
);

  logic [2:0] free_entries;
  logic [2:0] free_entries_next;
  logic       held;
  logic       held_next;
  logic       load;
  logic       request_clock;

  // The free count takes core_free a cycle before the hub's credit does. The hub therefore grants
  // only while this stage is empty or presenting, and a grant never meets a request that stays.
  assign free_entries_next = free_entries - {2'b00, core_valid} + {2'b00, core_free};
  assign held_next = bus_valid | (held & ~core_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entries <= 3'(CORE_QUEUE_DEPTH);
      held <= 1'b0;
      core_valid <= 1'b0;
    end else begin
      free_entries <= free_entries_next;
      held <= held_next;
      core_valid <= held_next & (free_entries_next != '0);
    end
  end

  // request register, loaded from the bus whenever it is empty or its request leaves
  assign load = ~held | core_valid;

  clock_gate u_request_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    core_addr <= bus_addr;
    core_beat <= bus_beat;
    core_write <= bus_write;
    core_data <= bus_data;
    core_id <= bus_id;
    core_port <= bus_port;
  end

endmodule
