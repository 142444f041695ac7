module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:63];

  // fault injection
  // +recency_fault=E1,E2,... sets bit (address mod 33) of every word at those write-clock edges, the
  // first edge being 1. The fault lands after the edge's own write, so a word written on that edge is
  // hit too. Each word gets its own bit of the parity range, and a word whose bit is already 1 stays good.
  longint fault_edges[$];
  longint edge_count = 0;

  initial begin
    string text;
    longint value;
    bit digits;
    if ($value$plusargs("recency_fault=%s", text)) begin
      value = 0;
      digits = 1'b0;
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] >= "0" && text[i] <= "9") begin
          value = value * 10 + longint'(text[i] - "0");
          digits = 1'b1;
        end else if (digits) begin
          fault_edges.push_back(value);
          value = 0;
          digits = 1'b0;
        end
      end
      if (digits) begin
        fault_edges.push_back(value);
      end
    end
  end

  always @(posedge wclk) begin
    edge_count <= edge_count + 1;
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
    if (fault_edges.size() > 0 && edge_count + 1 == fault_edges[0]) begin
      void'(fault_edges.pop_front());
      for (int address = 0; address < 64; address++) begin
        mem[address][address % 33] <= 1'b1;
      end
    end
  end

  // a read on the edge of a write to the same word returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
