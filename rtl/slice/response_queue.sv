module response_queue
  import masan_pkg::*;
#(
  localparam int BACK_DEPTH = RESPONSE_QUEUE_DEPTH - 1,
  localparam int BACK_W = $clog2(BACK_DEPTH),
  localparam int AHEAD = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      push,
  input  logic [REQ_ID_W-1:0]       push_id,
  input  logic [CORE_W-1:0]         push_port,
  input  logic [DATA_W-1:0]         push_data,
  input  logic                      later_push,
  input  logic [CORE_W-1:0]         later_port,
  input  logic                      send,
  output logic                      rsp_valid,
  output logic [REQ_ID_W-1:0]       rsp_id,
  output logic [CORE_W-1:0]         rsp_port,
  output logic [DATA_W-1:0]         rsp_data,
  output logic [AHEAD*(CORE_W+1)-1:0] rsp_ahead
);

  function automatic logic [BACK_W-1:0] wrap(input logic [BACK_W:0] index);
    return (index >= (BACK_W + 1)'(BACK_DEPTH)) ? BACK_W'(index - (BACK_W + 1)'(BACK_DEPTH)) : index[BACK_W-1:0];
  endfunction

  logic                 remove;
  logic                 head_free;
  logic                 head_load;
  logic                 back_pop;
  logic                 back_push;
  logic [BACK_W-1:0]    back_read;
  logic [BACK_W-1:0]    back_write;
  logic [BACK_W:0]      back_count;
  logic [REQ_ID_W-1:0]  back_id [BACK_DEPTH];
  logic [CORE_W-1:0]    back_port [BACK_DEPTH];
  logic [DATA_W-1:0]    back_data [BACK_DEPTH];
  logic                 head_clock;

  // the head register is the port; the back queue holds the rest in age order
  assign remove = send && rsp_valid;
  assign head_free = !rsp_valid || remove;
  assign back_pop = head_free && back_count != '0;
  assign head_load = head_free && (back_count != '0 || push);
  assign back_push = push && !(head_free && back_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      back_read <= '0;
      back_write <= '0;
      back_count <= '0;
    end else begin
      if (head_free) begin
        rsp_valid <= back_count != '0 || push;
      end
      if (back_pop) begin
        back_read <= wrap((BACK_W + 1)'(back_read) + 1'b1);
      end
      if (back_push) begin
        back_write <= wrap((BACK_W + 1)'(back_write) + 1'b1);
      end
      if (back_push && !back_pop) begin
        back_count <= back_count + 1'b1;
      end else if (back_pop && !back_push) begin
        back_count <= back_count - 1'b1;
      end
    end
  end

  clock_gate u_clock_gate_head (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  // oldest back entry
  logic [REQ_ID_W-1:0] oldest_id;
  logic [CORE_W-1:0]   oldest_port;
  logic [DATA_W-1:0]   oldest_data;

  always_comb begin
    oldest_id = '0;
    oldest_port = '0;
    oldest_data = '0;
    for (int i = 0; i < BACK_DEPTH; i++) begin
      if (back_read == BACK_W'(i)) begin
        oldest_id = back_id[i];
        oldest_port = back_port[i];
        oldest_data = back_data[i];
      end
    end
  end

  always_ff @(posedge head_clock) begin
    if (back_count != '0) begin
      rsp_id <= oldest_id;
      rsp_port <= oldest_port;
      rsp_data <= oldest_data;
    end else begin
      rsp_id <= push_id;
      rsp_port <= push_port;
      rsp_data <= push_data;
    end
  end

  for (genvar i = 0; i < BACK_DEPTH; i++) begin : g_back
    logic                entry_clock;
    logic [REQ_ID_W-1:0] stored_id;
    logic [CORE_W-1:0]   stored_port;
    logic [DATA_W-1:0]   stored_data;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(back_push && back_write == BACK_W'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_id <= push_id;
      stored_port <= push_port;
      stored_data <= push_data;
    end

    assign back_id[i] = stored_id;
    assign back_port[i] = stored_port;
    assign back_data[i] = stored_data;
  end

  // lookahead: the first three responses of the next cycle, before the sends from this cycle on
  logic [CORE_W-1:0]             order_port [RESPONSE_QUEUE_DEPTH+1];
  logic [AHEAD*(CORE_W+1)-1:0]   ahead_next;
  logic [BACK_W+1:0]             kept;
  logic [BACK_W+1:0]             slot;

  always_comb begin
    order_port[0] = rsp_port;
    for (int i = 1; i <= RESPONSE_QUEUE_DEPTH; i++) begin
      order_port[i] = '0;
      for (int j = 0; j < BACK_DEPTH; j++) begin
        if (i <= BACK_DEPTH && wrap((BACK_W + 1)'(back_read) + (BACK_W + 1)'(i - 1)) == BACK_W'(j)) begin
          order_port[i] = back_port[j];
        end
      end
    end
    kept = (BACK_W + 2)'(rsp_valid) + (BACK_W + 2)'(back_count) - (BACK_W + 2)'(remove);
    ahead_next = '0;
    for (int i = 0; i < AHEAD; i++) begin
      slot = (BACK_W + 2)'(i) - kept;
      if ((BACK_W + 2)'(i) < kept) begin
        ahead_next[(CORE_W+1)*i +: CORE_W+1] = {1'b1, remove ? order_port[i+1] : order_port[i]};
      end else if (slot == '0 && push) begin
        ahead_next[(CORE_W+1)*i +: CORE_W+1] = {1'b1, push_port};
      end else if (slot == '0 && later_push) begin
        ahead_next[(CORE_W+1)*i +: CORE_W+1] = {1'b1, later_port};
      end else if (slot == (BACK_W + 2)'(1) && push && later_push) begin
        ahead_next[(CORE_W+1)*i +: CORE_W+1] = {1'b1, later_port};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_ahead <= '0;
    end else begin
      rsp_ahead <= ahead_next;
    end
  end

endmodule
