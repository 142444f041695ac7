// Synthesis keeps this unit whole, so that it stays beside the port that feeds it.
(* keep_hierarchy *)
module line_residues
  import masan_pkg::*;
(
  input  logic [LINE_W-1:0] line,
  output logic [7:0]        residues
);

  localparam int DIGITS = (LINE_W + 1) / 2;

  logic [1:0]          residue_0 [16];
  logic [1:0]          residue_1 [8];
  logic [2*DIGITS-1:0] line_padded;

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
      residues[2*i +: 2] = add_mod_3(residue_1[2*i], residue_1[2*i+1]);
    end
  end

endmodule
