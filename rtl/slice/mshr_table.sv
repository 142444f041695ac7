module mshr_table
  import masan_pkg::*;
#(
  localparam int EVICT_W = $clog2(EVICT_ENTRIES),
  localparam int REQUEST_W = BEAT_W + 1 + DATA_W + REQ_ID_W + CORE_W
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         capture,
  input  logic                         allocate,
  input  logic [BANK_ADDR_W-1:0]       allocate_line,
  input  logic [WAY_W-1:0]             allocate_way,
  input  logic                         allocate_wait_copy,
  input  logic [EVICT_W-1:0]           allocate_evict,
  input  logic [REQUEST_W-1:0]         allocate_request,
  output logic                         free,
  output logic [MSHR_W-1:0]            free_entry,
  input  logic [EVICT_ENTRIES-1:0]     copy_complete,
  output logic [MSHRS-1:0]             read_request,
  input  logic                         read_sent,
  input  logic [MSHR_W-1:0]            read_sent_entry,
  input  logic                         fill_arrival,
  input  logic [MSHR_W-1:0]            fill_arrival_entry,
  output logic                         fill_accept,
  output logic [BEAT_W-1:0]            fill_beat,
  input  logic                         fill_last_issue,
  input  logic [MSHR_W-1:0]            fill_last_entry,
  output logic [MSHRS-1:0]             replay_request,
  input  logic                         replay_issue,
  input  logic [MSHR_W-1:0]            replay_issue_entry,
  input  logic                         replay_accept,
  input  logic                         replay_reject,
  input  logic [MSHR_W-1:0]            replay_entry,
  output logic [MSHRS-1:0]             busy,
  output logic [MSHRS*BANK_ADDR_W-1:0] line,
  output logic [MSHRS*WAY_W-1:0]       way,
  input  logic [MSHR_W-1:0]            request_entry,
  output logic [REQUEST_W-1:0]         request
);

  typedef enum logic [2:0] {
    FREE,
    COPY,
    READ,
    FILL,
    REPLAY,
    REPLAYING
  } state_t;

  state_t               state [MSHRS];
  logic [BEAT_W:0]      arrived [MSHRS];
  logic [EVICT_W-1:0]   evict [MSHRS];
  logic [REQUEST_W-1:0] stored_request [MSHRS];

  // lowest free entry
  always_comb begin
    free = 1'b0;
    free_entry = '0;
    for (int e = MSHRS - 1; e >= 0; e--) begin
      if (state[e] == FREE) begin
        free = 1'b1;
        free_entry = MSHR_W'(e);
      end
    end
  end

  // entry states
  for (genvar e = 0; e < MSHRS; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[e] <= FREE;
        arrived[e] <= '0;
      end else begin
        case (state[e])
          FREE: begin
            if (allocate && free_entry == MSHR_W'(e)) begin
              state[e] <= allocate_wait_copy ? COPY : READ;
              arrived[e] <= '0;
            end
          end
          COPY: begin
            if (copy_complete[evict[e]]) begin
              state[e] <= READ;
            end
          end
          READ: begin
            if (read_sent && read_sent_entry == MSHR_W'(e)) begin
              state[e] <= FILL;
            end
          end
          FILL: begin
            if (fill_arrival && fill_arrival_entry == MSHR_W'(e) && !arrived[e][BEAT_W]) begin
              arrived[e] <= arrived[e] + 1'b1;
            end
            if (fill_last_issue && fill_last_entry == MSHR_W'(e)) begin
              state[e] <= REPLAY;
            end
          end
          REPLAY: begin
            if (replay_issue && replay_issue_entry == MSHR_W'(e)) begin
              state[e] <= REPLAYING;
            end
          end
          REPLAYING: begin
            if (replay_accept && replay_entry == MSHR_W'(e)) begin
              state[e] <= FREE;
            end else if (replay_reject && replay_entry == MSHR_W'(e)) begin
              state[e] <= REPLAY;
            end
          end
          default: begin
            state[e] <= FREE;
          end
        endcase
      end
    end

    // request payload, loaded into the free entry by every core lookup so that the gate needs no decision
    logic                   entry_clock;
    logic [BANK_ADDR_W-1:0] stored_line;
    logic [WAY_W-1:0]       stored_way;
    logic [EVICT_W-1:0]     stored_evict;
    logic [REQUEST_W-1:0]   stored_payload;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(capture && free && free_entry == MSHR_W'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_line <= allocate_line;
      stored_way <= allocate_way;
      stored_evict <= allocate_evict;
      stored_payload <= allocate_request;
    end

    assign line[BANK_ADDR_W*e +: BANK_ADDR_W] = stored_line;
    assign way[WAY_W*e +: WAY_W] = stored_way;
    assign evict[e] = stored_evict;
    assign stored_request[e] = stored_payload;

    assign busy[e] = state[e] != FREE;
    assign read_request[e] = state[e] == READ;
    assign replay_request[e] = state[e] == REPLAY;
  end

  // fill beats are numbered in arrival order
  assign fill_accept = fill_arrival && state[fill_arrival_entry] == FILL && !arrived[fill_arrival_entry][BEAT_W];
  assign fill_beat = arrived[fill_arrival_entry][BEAT_W-1:0];

  assign request = stored_request[request_entry];

endmodule
