// Synthesis keeps this unit whole, so that it stays beside the buffer that feeds it and only its
// result crosses the strip.
(* keep_hierarchy *)
module residue_slice
  import masan_pkg::*;
(
  input  logic [7:0]         residues,
  input  logic               low_bit,
  input  logic               mixed_bit,
  output logic [SLICE_W-1:0] slice,
  output logic               bank
);

  logic [1:0] line_mod_3;

  assign line_mod_3 = add_mod_3(add_mod_3(residues[1:0], residues[3:2]), add_mod_3(residues[5:4], residues[7:6]));
  assign slice = {line_mod_3, low_bit ^ mixed_bit};
  assign bank = low_bit;

endmodule
