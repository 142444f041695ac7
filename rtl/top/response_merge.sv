module response_merge
  import masan_pkg::*;
#(
  localparam int ENTRIES = 3,
  localparam int SENT_W = REQ_ID_W + DATA_W
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                scan_en,
  input  logic [1:0]          grant,
  input  logic [REQ_ID_W-1:0] head_id [2],
  input  logic [DATA_W-1:0]   head_data [2],
  output logic [1:0]          stop,
  output logic                rsp_valid,
  output logic [REQ_ID_W-1:0] rsp_id,
  output logic [DATA_W-1:0]   rsp_data
);

  logic [1:0]          arrival_next;
  logic [1:0]          arrival;
  logic [2:0]          held;
  logic [2:0]          held_next;
  logic [2:0]          count_base;
  logic [2:0]          count_second;
  logic [2:0]          count_second_next;
  logic [2:0]          count_fifth [3];
  logic [2:0]          stop_both;
  logic [2:0]          stop_one;
  logic [1:0]          stop_next [4];
  logic                east_last;
  logic                east_granted_last;
  logic [ENTRIES-1:0]  write_select;
  logic [ENTRIES-1:0]  write_second;
  logic [ENTRIES-1:0]  read_select;
  logic [ENTRIES-1:0]  take_west;
  logic [ENTRIES-1:0]  take_east;
  logic [ENTRIES-1:0]  entry_clock;
  logic [SENT_W-1:0]   entry [ENTRIES];
  logic [SENT_W-1:0]   oldest;
  logic                port_valid;
  logic [REQ_ID_W-1:0] port_id;
  logic [DATA_W-1:0]   port_data;

  // count after one edge: the oldest response leaves, then the arrivals are appended
  function automatic logic [2:0] after_edge(input logic [2:0] count, input logic [1:0] arrivals);
    return count - {2'b00, count != '0} + {1'b0, arrivals};
  endfunction

  function automatic logic [1:0] ones(input logic [1:0] value);
    return {1'b0, value[0]} + {1'b0, value[1]};
  endfunction

  function automatic logic [ENTRIES-1:0] turned(input logic [ENTRIES-1:0] value);
    return {value[ENTRIES-2:0], value[ENTRIES-1]};
  endfunction

  // A grant registered at the hub at edge g arrives here at edge g + 3. With two copies of each
  // half's grant, the arrivals of the next three edges are known.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_next <= '0;
      arrival <= '0;
    end else begin
      arrival_next <= grant;
      arrival <= arrival_next;
    end
  end

  // Stop rule: step the count through the next four edges, taking every half that is not stopped
  // now as granted at the coming edge, and stop the halves whose grant at the edge after would
  // overflow the three entries. The grants of this cycle come from the hubs late in the cycle, so
  // the count is stepped for each number of them from registers alone, and they only pick the
  // result. The count after the next two edges is itself kept in a register, a cycle ahead.
  assign held_next = after_edge(held, ones(arrival));
  assign count_base = after_edge(held_next, ones(arrival_next));
  assign count_second_next = after_edge(count_base, ones(grant));

  for (genvar g = 0; g < 3; g++) begin : gen_grants
    logic [2:0] count_fourth;

    assign count_fourth = after_edge(after_edge(count_second, 2'(g)), ones(~stop));
    assign count_fifth[g] = count_fourth - {2'b00, count_fourth != '0};
    assign stop_both[g] = count_fifth[g] > 3'd2;
    assign stop_one[g] = count_fifth[g] == 3'd2;
  end

  // the half granted last is stopped first, the west one when both were granted together
  assign stop_next[0] = {stop_both[0] | (stop_one[0] & east_last), stop_both[0] | (stop_one[0] & ~east_last)};
  assign stop_next[1] = {stop_both[1], stop_both[1] | stop_one[1]};
  assign stop_next[2] = {stop_both[1] | stop_one[1], stop_both[1]};
  assign stop_next[3] = {stop_both[2], stop_both[2] | stop_one[2]};
  assign east_granted_last = (grant != '0) ? (grant == 2'b10) : east_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop <= '0;
      east_last <= 1'b0;
      held <= '0;
      count_second <= '0;
      write_select <= ENTRIES'(1);
      read_select <= ENTRIES'(1);
    end else begin
      stop <= stop_next[grant];
      east_last <= east_granted_last;
      held <= held_next;
      count_second <= count_second_next;
      if (arrival != '0) begin
        write_select <= (arrival == 2'b11) ? turned(turned(write_select)) : turned(write_select);
      end
      if (held != '0) begin
        read_select <= turned(read_select);
      end
    end
  end

  // The stop rule keeps at most three responses here. Synthesis drops the check, and the RTL's
  // testbench runs stop at the first cycle that breaks it.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (held <= 3'(ENTRIES)) else $error("response merge holds %0d responses", held);
    end
  end

  // entries, in arrival order with the west response first
  assign write_second = turned(write_select);
  assign take_west = write_select & {ENTRIES{arrival[0]}};
  assign take_east = (arrival[0] ? write_second : write_select) & {ENTRIES{arrival[1]}};

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    clock_gate u_gate (
      .clk(clk),
      .enable(take_west[e] | take_east[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clock[e])
    );

    logic [SENT_W-1:0] stored;

    always_ff @(posedge entry_clock[e]) begin
      stored <= take_west[e] ? {head_id[0], head_data[0]} : {head_id[1], head_data[1]};
    end

    assign entry[e] = stored;
  end

  one_hot_select #(
    .WIDTH(SENT_W),
    .COUNT(ENTRIES)
  ) u_oldest_select (
    .select(read_select),
    .choice(entry),
    .chosen(oldest)
  );

  // port register at the core, held low while the port's region is in reset
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= held != '0;
    end
  end

  always_ff @(posedge clk) begin
    {port_id, port_data} <= oldest;
  end

  assign rsp_valid = port_valid & port_rst_n;
  assign rsp_id = port_id;
  assign rsp_data = port_data;

endmodule
