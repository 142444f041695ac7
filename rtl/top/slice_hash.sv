// Synthesis keeps this unit whole, so that the hash stays beside the buffer that feeds it and only
// its result crosses the strip.
(* keep_hierarchy *)
module slice_hash
  import masan_pkg::*;
(
  input  logic [LINE_W-1:0]  line,
  output logic [SLICE_W-1:0] slice,
  output logic               bank
);

  localparam int DIGITS = (LINE_W + 1) / 2;

  logic [1:0] residue_0 [16];
  logic [1:0] residue_1 [8];
  logic [1:0] residue_2 [4];
  logic [1:0] residue_3 [2];
  logic [1:0] line_mod_3;
  logic [2*DIGITS-1:0] line_padded;

  // residues modulo 3 added in a tree
  function automatic logic [1:0] add_mod_3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= 3'd3) begin
      sum = sum - 3'd3;
    end
    return sum[1:0];
  endfunction

  // every base-4 digit weighs 1 modulo 3
  assign line_padded = {{(2 * DIGITS - LINE_W){1'b0}}, line};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      residue_0[i] = 2'd0;
    end
    for (int i = 0; i < DIGITS; i++) begin
      residue_0[i] = (line_padded[2*i +: 2] == 2'd3) ? 2'd0 : line_padded[2*i +: 2];
    end
    for (int i = 0; i < 8; i++) begin
      residue_1[i] = add_mod_3(residue_0[2*i], residue_0[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      residue_2[i] = add_mod_3(residue_1[2*i], residue_1[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      residue_3[i] = add_mod_3(residue_2[2*i], residue_2[2*i+1]);
    end
    line_mod_3 = add_mod_3(residue_3[0], residue_3[1]);
  end

  assign slice = {line_mod_3, line[0] ^ line[7]};
  assign bank = line[0];

endmodule
