`timescale 1ns / 1ps

module reset_x_tb;

  import masan_pkg::*;

  localparam realtime CLK_PERIOD = 0.952ns;
  localparam realtime RING_PERIOD = 8ns;
  localparam int RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam int REPORT_LIMIT = 10;

  int check_cycles = 600;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;

  // ports; every valid input is low and the payloads are zero
  logic core_req_valid [CORES] = '{default: 1'b0};
  logic core_req_ready [CORES];
  logic [ADDR_W-1:0] core_req_addr [CORES] = '{default: '0};
  logic core_req_write [CORES] = '{default: 1'b0};
  logic [DATA_W-1:0] core_req_data [CORES] = '{default: '0};
  logic [REQ_ID_W-1:0] core_req_id [CORES] = '{default: '0};
  logic core_rsp_valid [CORES];
  logic [DATA_W-1:0] core_rsp_data [CORES];
  logic [REQ_ID_W-1:0] core_rsp_id [CORES];

  logic stash_valid [STASH_PORTS] = '{default: 1'b0};
  logic [LINE_W-1:0] stash_addr [STASH_PORTS] = '{default: '0};
  logic [DATA_W-1:0] stash_data [STASH_PORTS] = '{default: '0};
  logic stash_last [STASH_PORTS] = '{default: 1'b0};
  logic stash_credit [STASH_PORTS];

  logic fabric_out_valid;
  logic fabric_out_ready = 1'b1;
  logic [FABRIC_KIND_W-1:0] fabric_out_kind;
  logic [LINE_W-1:0] fabric_out_addr;
  logic [FABRIC_ID_W-1:0] fabric_out_id;
  logic [DATA_W-1:0] fabric_out_data;
  logic fabric_out_last;
  logic fabric_in_valid = 1'b0;
  logic fabric_in_ready;
  logic [FABRIC_KIND_W-1:0] fabric_in_kind = '0;
  logic [LINE_W-1:0] fabric_in_addr = '0;
  logic [FABRIC_ID_W-1:0] fabric_in_id = '0;
  logic [DATA_W-1:0] fabric_in_data = '0;
  logic fabric_in_last = 1'b0;

  logic ring_in_valid = 1'b0;
  logic [RING_DATA_W-1:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [RING_DATA_W-1:0] ring_out_data;

  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  stash_cache dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core0_req_valid(core_req_valid[0]),
    .core0_req_ready(core_req_ready[0]),
    .core0_req_addr(core_req_addr[0]),
    .core0_req_write(core_req_write[0]),
    .core0_req_data(core_req_data[0]),
    .core0_req_id(core_req_id[0]),
    .core0_rsp_valid(core_rsp_valid[0]),
    .core0_rsp_data(core_rsp_data[0]),
    .core0_rsp_id(core_rsp_id[0]),
    .core1_req_valid(core_req_valid[1]),
    .core1_req_ready(core_req_ready[1]),
    .core1_req_addr(core_req_addr[1]),
    .core1_req_write(core_req_write[1]),
    .core1_req_data(core_req_data[1]),
    .core1_req_id(core_req_id[1]),
    .core1_rsp_valid(core_rsp_valid[1]),
    .core1_rsp_data(core_rsp_data[1]),
    .core1_rsp_id(core_rsp_id[1]),
    .core2_req_valid(core_req_valid[2]),
    .core2_req_ready(core_req_ready[2]),
    .core2_req_addr(core_req_addr[2]),
    .core2_req_write(core_req_write[2]),
    .core2_req_data(core_req_data[2]),
    .core2_req_id(core_req_id[2]),
    .core2_rsp_valid(core_rsp_valid[2]),
    .core2_rsp_data(core_rsp_data[2]),
    .core2_rsp_id(core_rsp_id[2]),
    .core3_req_valid(core_req_valid[3]),
    .core3_req_ready(core_req_ready[3]),
    .core3_req_addr(core_req_addr[3]),
    .core3_req_write(core_req_write[3]),
    .core3_req_data(core_req_data[3]),
    .core3_req_id(core_req_id[3]),
    .core3_rsp_valid(core_rsp_valid[3]),
    .core3_rsp_data(core_rsp_data[3]),
    .core3_rsp_id(core_rsp_id[3]),
    .core4_req_valid(core_req_valid[4]),
    .core4_req_ready(core_req_ready[4]),
    .core4_req_addr(core_req_addr[4]),
    .core4_req_write(core_req_write[4]),
    .core4_req_data(core_req_data[4]),
    .core4_req_id(core_req_id[4]),
    .core4_rsp_valid(core_rsp_valid[4]),
    .core4_rsp_data(core_rsp_data[4]),
    .core4_rsp_id(core_rsp_id[4]),
    .core5_req_valid(core_req_valid[5]),
    .core5_req_ready(core_req_ready[5]),
    .core5_req_addr(core_req_addr[5]),
    .core5_req_write(core_req_write[5]),
    .core5_req_data(core_req_data[5]),
    .core5_req_id(core_req_id[5]),
    .core5_rsp_valid(core_rsp_valid[5]),
    .core5_rsp_data(core_rsp_data[5]),
    .core5_rsp_id(core_rsp_id[5]),
    .core6_req_valid(core_req_valid[6]),
    .core6_req_ready(core_req_ready[6]),
    .core6_req_addr(core_req_addr[6]),
    .core6_req_write(core_req_write[6]),
    .core6_req_data(core_req_data[6]),
    .core6_req_id(core_req_id[6]),
    .core6_rsp_valid(core_rsp_valid[6]),
    .core6_rsp_data(core_rsp_data[6]),
    .core6_rsp_id(core_rsp_id[6]),
    .core7_req_valid(core_req_valid[7]),
    .core7_req_ready(core_req_ready[7]),
    .core7_req_addr(core_req_addr[7]),
    .core7_req_write(core_req_write[7]),
    .core7_req_data(core_req_data[7]),
    .core7_req_id(core_req_id[7]),
    .core7_rsp_valid(core_rsp_valid[7]),
    .core7_rsp_data(core_rsp_data[7]),
    .core7_rsp_id(core_rsp_id[7]),
    .stash0_valid(stash_valid[0]),
    .stash0_addr(stash_addr[0]),
    .stash0_data(stash_data[0]),
    .stash0_last(stash_last[0]),
    .stash0_credit(stash_credit[0]),
    .stash1_valid(stash_valid[1]),
    .stash1_addr(stash_addr[1]),
    .stash1_data(stash_data[1]),
    .stash1_last(stash_last[1]),
    .stash1_credit(stash_credit[1]),
    .fabric_out_valid(fabric_out_valid),
    .fabric_out_ready(fabric_out_ready),
    .fabric_out_kind(fabric_out_kind),
    .fabric_out_addr(fabric_out_addr),
    .fabric_out_id(fabric_out_id),
    .fabric_out_data(fabric_out_data),
    .fabric_out_last(fabric_out_last),
    .fabric_in_valid(fabric_in_valid),
    .fabric_in_ready(fabric_in_ready),
    .fabric_in_kind(fabric_in_kind),
    .fabric_in_addr(fabric_in_addr),
    .fabric_in_id(fabric_in_id),
    .fabric_in_data(fabric_in_data),
    .fabric_in_last(fabric_in_last),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // checks
  bit clk_checking = 1'b0;
  bit ring_checking = 1'b0;
  int cycle = 0;
  int unknown_count = 0;
  int first_ready = -1;

  logic [63:0] history [string];

  function automatic void unknown(string name, string value);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT) begin
      $display("reset_x: cycle %0d: %s is %s", cycle, name, value);
    end
  endfunction

  // A control output must be known. Its history over the cycles is kept as well, so that runs
  // from different start states can be compared: the history of an output set by reset alone
  // does not depend on the start state.
  function automatic void observe(string name, logic [63:0] value);
    if (!history.exists(name)) begin
      history[name] = '0;
    end
    history[name] = {history[name][58:0], history[name][63:59]} ^ value;
    if ($isunknown(value)) begin
      unknown(name, $sformatf("%0b", value));
    end
  endfunction

  // outputs sampled in the middle of each clk cycle; cycle k follows edge k, and edge 0 is the
  // first that samples rst_n high
  always @(negedge clk) begin
    if (clk_checking) begin
      for (int n = 0; n < CORES; n++) begin
        observe($sformatf("core%0d_req_ready", n), 64'(core_req_ready[n]));
        observe($sformatf("core%0d_rsp_valid", n), 64'(core_rsp_valid[n]));
        if (core_rsp_valid[n] === 1'b1 && $isunknown({core_rsp_id[n], core_rsp_data[n]})) begin
          unknown($sformatf("core%0d_rsp_id and data", n), $sformatf("%b %h", core_rsp_id[n], core_rsp_data[n]));
        end
      end
      for (int p = 0; p < STASH_PORTS; p++) begin
        observe($sformatf("stash%0d_credit", p), 64'(stash_credit[p]));
      end
      observe("fabric_out_valid", 64'(fabric_out_valid));
      // kind and last are fields of the transfer, like the address, and count only with valid
      if (fabric_out_valid === 1'b1 && $isunknown({fabric_out_kind, fabric_out_last, fabric_out_addr, fabric_out_id, fabric_out_data})) begin
        unknown("fabric_out_kind, last, addr, id and data", $sformatf("%b %b %h %h %h", fabric_out_kind, fabric_out_last,
          fabric_out_addr, fabric_out_id, fabric_out_data));
      end
      observe("fabric_in_ready", 64'(fabric_in_ready));
      observe("scan_out", 64'(scan_out));
      if (first_ready < 0 && core_req_ready[0] === 1'b1) begin
        first_ready = cycle;
      end
      cycle++;
    end
    if (ring_checking) begin
      observe("ring_out_valid", 64'(ring_out_valid));
      observe("ring_out_data", 64'(ring_out_data));
    end
  end

  // The design's own assertions hold only once its registers are reset. From a random start they
  // would read that state in the first edges, before the reset synchronizers assert.
  initial begin
    $assertoff(0, dut);
    @(posedge rst_n);
    $asserton(0, dut);
  end

  // each reset is held for its minimum length and released between edges; every register starts
  // unknown
  initial begin
    void'($value$plusargs("check_cycles=%d", check_cycles));
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        clk_checking = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(posedge ring_clk);
        ring_checking = 1'b1;
      end
    join
    wait (cycle == check_cycles);
    $display("reset_x: core0_req_ready first high in cycle %0d after the release of rst_n", first_ready);
    foreach (history[name]) begin
      $display("reset_x: history %s %h", name, history[name]);
    end
    if (unknown_count == 0) begin
      $display("reset_x: PASS, no control output unknown in %0d cycles after reset", check_cycles);
    end else begin
      $display("reset_x: FAIL, %0d unknown control outputs in %0d cycles after reset", unknown_count,
               check_cycles);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
