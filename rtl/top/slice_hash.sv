module slice_hash
  import masan_pkg::*;
(
  input  logic [LINE_W-1:0]  line,
  output logic [SLICE_W-1:0] slice,
  output logic               bank
);

  logic [7:0] residues;

  line_residues u_residues (
    .line(line),
    .residues(residues)
  );

  residue_slice u_slice (
    .residues(residues),
    .low_bit(line[0]),
    .mixed_bit(line[7]),
    .slice(slice),
    .bank(bank)
  );

endmodule
