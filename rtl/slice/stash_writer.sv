module stash_writer
  import masan_pkg::*;
#(
  localparam int EVICT_W = $clog2(EVICT_ENTRIES),
  localparam int QUEUE_W = $clog2(STASH_QUEUE_DEPTH)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [QUEUE_W:0]           unissued,
  output logic                       lookup_ready,
  output logic                       beat_ready,
  output logic [BEAT_W-1:0]          beat_index,
  input  logic                       lookup_issue,
  input  logic                       beat_issue,
  input  logic                       rewind,
  input  logic                       start,
  input  logic                       allocate,
  input  logic [BANK_ADDR_W-1:0]     allocate_line,
  input  logic [WAY_W-1:0]           allocate_way,
  input  logic                       allocate_port,
  input  logic [EVICT_W-1:0]         allocate_evict,
  input  logic [EVICT_ENTRIES-1:0]   copy_complete,
  input  logic                       last_commit,
  output logic                       busy,
  output logic [BANK_ADDR_W-1:0]     line,
  output logic [WAY_W-1:0]           way,
  output logic                       port
);

  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    WAIT_COPY,
    WRITE
  } state_t;

  state_t             state;
  logic [BEAT_W-1:0]  phase;
  logic [EVICT_W-1:0] evict;

  // a line is looked up only once all four beats are queued, so its follow-on beats never wait
  assign lookup_ready = phase == '0 && (state == IDLE || state == ACTIVE) && unissued >= (QUEUE_W + 1)'(BEATS);
  assign beat_ready = phase != '0 || state == WRITE;
  assign beat_index = phase;
  assign busy = state != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (rewind) begin
      phase <= '0;
    end else if (lookup_issue || beat_issue) begin
      phase <= phase + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE, ACTIVE: begin
          if (start) begin
            state <= ACTIVE;
          end else if (allocate) begin
            state <= WAIT_COPY;
          end else if (last_commit) begin
            state <= IDLE;
          end
        end
        WAIT_COPY: begin
          if (copy_complete[evict]) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (beat_issue && phase == BEAT_W'(BEATS - 1)) begin
            state <= ACTIVE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start || allocate) begin
      line <= allocate_line;
      way <= allocate_way;
      port <= allocate_port;
      evict <= allocate_evict;
    end
  end

endmodule
