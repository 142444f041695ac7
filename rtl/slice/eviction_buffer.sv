module eviction_buffer
  import masan_pkg::*;
#(
  localparam int EVICT_W = $clog2(EVICT_ENTRIES)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               capture,
  input  logic                               allocate,
  input  logic [BANK_ADDR_W-1:0]             allocate_line,
  input  logic [WAY_W-1:0]                   allocate_way,
  input  logic [1:0]                         allocate_owner,
  output logic                               free,
  output logic [EVICT_W-1:0]                 free_entry,
  output logic                               copy_request,
  output logic [EVICT_W-1:0]                 copy_entry,
  output logic [WAY_W-1:0]                   copy_way,
  output logic [SET_W-1:0]                   copy_set,
  output logic [BEAT_W-1:0]                  copy_beat,
  input  logic                               copy_issue,
  input  logic                               copy_arrival,
  input  logic [EVICT_W-1:0]                 copy_arrival_entry,
  input  logic [BEAT_W-1:0]                  copy_arrival_beat,
  input  logic [DATA_W-1:0]                  copy_arrival_data,
  output logic [EVICT_ENTRIES-1:0]           copy_complete,
  output logic [EVICT_ENTRIES-1:0]           busy,
  output logic [EVICT_ENTRIES-1:0]           copying,
  output logic [EVICT_ENTRIES*BANK_ADDR_W-1:0] line,
  output logic [EVICT_ENTRIES*WAY_W-1:0]     way,
  output logic [EVICT_ENTRIES-1:0]           send_request,
  input  logic                               send_start,
  input  logic [EVICT_W-1:0]                 send_entry,
  input  logic                               send_done,
  input  logic [EVICT_W-1:0]                 send_done_entry,
  output logic [EVICT_ENTRIES-1:0]           released,
  input  logic [EVICT_W-1:0]                 read_entry,
  input  logic [BEAT_W-1:0]                  read_beat,
  output logic [DATA_W-1:0]                  read_data,
  output logic [BANK_ADDR_W-1:0]             read_line,
  output logic [1:0]                         read_owner
);

  typedef enum logic [1:0] {
    FREE,
    COPY,
    READY,
    SEND
  } state_t;

  state_t            state [EVICT_ENTRIES];
  logic [BEAT_W:0]   issued [EVICT_ENTRIES];
  logic [1:0]        owner [EVICT_ENTRIES];
  logic [DATA_W-1:0] beat_data [EVICT_ENTRIES][BEATS];
  logic [EVICT_ENTRIES-1:0] copy_pending;

  // lowest free entry
  always_comb begin
    free = 1'b0;
    free_entry = '0;
    for (int e = EVICT_ENTRIES - 1; e >= 0; e--) begin
      if (state[e] == FREE) begin
        free = 1'b1;
        free_entry = EVICT_W'(e);
      end
    end
  end

  // copy-out reads, oldest entry first when both copy
  always_comb begin
    copy_request = 1'b0;
    copy_entry = '0;
    for (int e = EVICT_ENTRIES - 1; e >= 0; e--) begin
      if (copy_pending[e]) begin
        copy_request = 1'b1;
        copy_entry = EVICT_W'(e);
      end
    end
  end

  assign copy_way = way[WAY_W*copy_entry +: WAY_W];
  assign copy_set = line[BANK_ADDR_W*copy_entry +: SET_W];
  assign copy_beat = issued[copy_entry][BEAT_W-1:0];

  for (genvar e = 0; e < EVICT_ENTRIES; e++) begin : g_entry
    assign copy_pending[e] = state[e] == COPY && !issued[e][BEAT_W];
    assign copy_complete[e] = state[e] == COPY && copy_arrival && copy_arrival_entry == EVICT_W'(e) && copy_arrival_beat == BEAT_W'(BEATS - 1);
    assign released[e] = send_done && send_done_entry == EVICT_W'(e);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[e] <= FREE;
        issued[e] <= '0;
      end else begin
        case (state[e])
          FREE: begin
            if (allocate && free_entry == EVICT_W'(e)) begin
              state[e] <= COPY;
              issued[e] <= '0;
            end
          end
          COPY: begin
            if (copy_issue && copy_entry == EVICT_W'(e)) begin
              issued[e] <= issued[e] + 1'b1;
            end
            if (copy_complete[e]) begin
              state[e] <= READY;
            end
          end
          READY: begin
            if (send_start && send_entry == EVICT_W'(e)) begin
              state[e] <= SEND;
            end
          end
          SEND: begin
            if (released[e]) begin
              state[e] <= FREE;
            end
          end
          default: begin
            state[e] <= FREE;
          end
        endcase
      end
    end

    // victim line, loaded into the free entry by every lookup so that the gate needs no decision
    logic                   entry_clock;
    logic [BANK_ADDR_W-1:0] stored_line;
    logic [WAY_W-1:0]       stored_way;
    logic [1:0]             stored_owner;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(capture && free && free_entry == EVICT_W'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_line <= allocate_line;
      stored_way <= allocate_way;
      stored_owner <= allocate_owner;
    end

    assign line[BANK_ADDR_W*e +: BANK_ADDR_W] = stored_line;
    assign way[WAY_W*e +: WAY_W] = stored_way;
    assign owner[e] = stored_owner;

    // copied beats, one gate per beat
    for (genvar b = 0; b < BEATS; b++) begin : g_beat
      logic              beat_clock;
      logic [DATA_W-1:0] stored_beat;

      clock_gate u_clock_gate (
        .clk(clk),
        .enable(copy_arrival && copy_arrival_entry == EVICT_W'(e) && copy_arrival_beat == BEAT_W'(b)),
        .test_enable(scan_en),
        .gated_clk(beat_clock)
      );

      always_ff @(posedge beat_clock) begin
        stored_beat <= copy_arrival_data;
      end

      assign beat_data[e][b] = stored_beat;
    end

    assign busy[e] = state[e] != FREE;
    assign copying[e] = state[e] == COPY;
    assign send_request[e] = state[e] == READY;
  end

  assign read_data = beat_data[read_entry][read_beat];
  assign read_line = line[BANK_ADDR_W*read_entry +: BANK_ADDR_W];
  assign read_owner = owner[read_entry];

endmodule
