module request_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8,
  parameter int ISSUE_W = WIDTH,
  parameter int PEEK_LSB = 0,
  localparam int INDEX_W = $clog2(DEPTH)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      push,
  input  logic [WIDTH-1:0]          push_data,
  output logic                      issue_valid,
  output logic [ISSUE_W-1:0]        issue_data,
  output logic [INDEX_W-1:0]        issue_index,
  output logic [INDEX_W:0]          unissued,
  input  logic                      issue,
  input  logic                      commit,
  input  logic                      rewind,
  input  logic [INDEX_W-1:0]        peek_index,
  output logic [WIDTH-PEEK_LSB-1:0] peek_data
);

  logic [INDEX_W:0] head;
  logic [INDEX_W:0] read_pointer;
  logic [INDEX_W:0] tail;
  logic [WIDTH-1:0] entry [DEPTH];
  logic             read_behind_tail;

  // pointers: head commits, read_pointer issues ahead of it and falls back on a rewind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      read_pointer <= '0;
      tail <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (commit) begin
        head <= head + 1'b1;
      end
      if (rewind) begin
        read_pointer <= head;
      end else if (issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // entry storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] stored;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(push && tail[INDEX_W-1:0] == INDEX_W'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // issue port, bypassed when every stored entry has been issued
  assign read_behind_tail = read_pointer != tail;
  assign issue_valid = read_behind_tail || push;
  assign issue_data = read_behind_tail ? entry[read_pointer[INDEX_W-1:0]][ISSUE_W-1:0] : push_data[ISSUE_W-1:0];
  assign issue_index = read_pointer[INDEX_W-1:0];
  assign unissued = tail - read_pointer;

  assign peek_data = entry[peek_index][WIDTH-1:PEEK_LSB];

endmodule
