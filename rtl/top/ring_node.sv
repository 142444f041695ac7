module ring_node
  import masan_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic [RING_DATA_W-1:0] ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_DATA_W-1:0] ring_out_data,
  output logic                   start,
  output logic                   start_write,
  output logic [RING_ADDR_W-1:0] start_addr,
  output logic [RING_REG_W-1:0]  start_data,
  input  logic                   sync_idle,
  input  logic                   done,
  input  logic [RING_REG_W-1:0]  done_data
);

  logic [2:0]            in_hop;
  logic                  in_response;
  logic                  for_node;
  logic                  busy;
  logic                  response_ready;
  logic [2:0]            held_hop;
  logic                  held_write;
  logic [9:0]            held_address;
  logic [RING_REG_W-1:0] held_result;
  logic                  send_response;
  logic                  out_valid_reg;

  // frame fields: hop [31:29], response [28], write [27], busy [26], address [23:16], data [15:0]
  assign in_hop = ring_in_data[31:29];
  assign in_response = ring_in_data[28];
  assign for_node = ring_in_valid & ~in_response & (in_hop == 3'd0);
  assign start = for_node & ~busy & sync_idle;
  assign start_write = ring_in_data[27];
  assign start_addr = ring_in_data[23:16];
  assign start_data = ring_in_data[15:0];

  // the result goes out in the first slot with nothing to forward
  assign send_response = ~ring_in_valid & response_ready;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid_reg <= 1'b0;
      ring_out_data <= '0;
      busy <= 1'b0;
      response_ready <= 1'b0;
    end else begin
      out_valid_reg <= (ring_in_valid & ~start) | send_response;
      if (ring_in_valid & ~for_node & ~in_response) begin
        ring_out_data <= {in_hop - 3'd1, ring_in_data[28:0]};
      end else if (ring_in_valid & ~for_node) begin
        ring_out_data <= ring_in_data;
      end else if (for_node & ~start) begin
        ring_out_data <= {ring_in_data[31:29], 1'b1, ring_in_data[27], 1'b1, ring_in_data[25:0]};
      end else if (send_response) begin
        ring_out_data <= {held_hop, 1'b1, held_write, 1'b0, held_address, held_result};
      end
      if (start) begin
        busy <= 1'b1;
      end else if (send_response) begin
        busy <= 1'b0;
      end
      if (done) begin
        response_ready <= 1'b1;
      end else if (send_response) begin
        response_ready <= 1'b0;
      end
    end
  end

  assign ring_out_valid = out_valid_reg & ring_rst_n;

  always_ff @(posedge ring_clk) begin
    if (start) begin
      held_hop <= ring_in_data[31:29];
      held_write <= ring_in_data[27];
      held_address <= ring_in_data[25:16];
    end
    if (done) begin
      held_result <= done_data;
    end
  end

endmodule
