`timescale 1ns / 1ps

module scan_shift_tb;

  import masan_pkg::*;

  localparam int WORD_BITS = 16;
  localparam int HEAD_BITS = 2 + WORD_BITS;
  localparam int TAIL_EDGES = 8;
  localparam realtime HALF_PERIOD = 5ns;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [31:0] chain_length [SCAN_CHAINS];
  int first_output [SCAN_CHAINS];
  int mismatches [SCAN_CHAINS];

  // functional ports are left open, since shift does not depend on them
  stash_cache dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // the flush of one chain: a 0, a 1, the chain's own word, then zeros
  function automatic logic flush_bit(int chain, int index);
    logic [5:0] number;
    logic [WORD_BITS-1:0] word;
    number = chain[5:0];
    word = {number, ~number, 4'b0011};
    if (index < 0) begin
      return 1'bx;
    end
    if (index == 0) begin
      return 1'b0;
    end
    if (index == 1) begin
      return 1'b1;
    end
    if (index < HEAD_BITS) begin
      return word[WORD_BITS - 1 - (index - 2)];
    end
    return 1'b0;
  endfunction

  // scan_out after edge k of a chain of n flops: bit k-n+1 of the flush, inverted n times
  function automatic logic expected_bit(int chain, int length, int edge_index);
    logic value;
    value = flush_bit(chain, edge_index - length + 1);
    return length % 2 == 1 ? ~value : value;
  endfunction

  initial begin
    string table_file;
    int longest;
    int edges;
    int passed;
    logic expected;

    // The shift constraints set no value on the resets, which reach only the reset synchronizers.
    // They are held released, or asserted with +resets_low.
    if ($test$plusargs("resets_low")) begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
    end

    table_file = "scan_chains.hex";
    void'($value$plusargs("scan_chains=%s", table_file));
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      chain_length[chain] = 'x;
      first_output[chain] = -1;
      mismatches[chain] = 0;
    end
    $readmemh(table_file, chain_length);

    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (!$isunknown(chain_length[chain]) && int'(chain_length[chain]) > longest) begin
        longest = int'(chain_length[chain]);
      end
    end
    edges = longest + HEAD_BITS + TAIL_EDGES;
    $display("scan_shift_tb: %0d edges, longest chain %0d", edges, longest);

    // both domains shift on the same edges; each has chains of its own
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        scan_in[chain] = flush_bit(chain, edge_index);
      end
      #HALF_PERIOD;
      clk = 1'b1;
      ring_clk = 1'b1;
      #HALF_PERIOD;
      clk = 1'b0;
      ring_clk = 1'b0;

      // before the first bit arrives the chain still shows its unknown start state
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if ($isunknown(chain_length[chain])) begin
          continue;
        end
        if (first_output[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_output[chain] = edge_index + 1;
        end
        expected = expected_bit(chain, int'(chain_length[chain]), edge_index);
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
        end
      end
    end

    passed = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if ($isunknown(chain_length[chain]) || chain_length[chain] == 0) begin
        $display("scan_shift: chain %0d length 0 first_output_edge %0d mismatches %0d FAIL", chain,
                 first_output[chain], edges);
        continue;
      end
      if (mismatches[chain] == 0 && first_output[chain] == int'(chain_length[chain])) begin
        passed++;
      end
      $display("scan_shift: chain %0d length %0d first_output_edge %0d mismatches %0d %s", chain,
               chain_length[chain], first_output[chain], mismatches[chain],
               mismatches[chain] == 0 && first_output[chain] == int'(chain_length[chain]) ? "PASS" : "FAIL");
    end
    $display("scan_shift: done, %0d of %0d chains shift", passed, SCAN_CHAINS);
    if (passed != SCAN_CHAINS) begin
      $error("scan shift failed on %0d chains", SCAN_CHAINS - passed);
    end
    $finish;
  end

endmodule
