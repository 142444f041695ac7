// Synthesis keeps this unit whole, so the late select stays the last gate in front of the
// registers it feeds and is not folded into the logic that prepares the two choices.
(* keep_hierarchy *)
module late_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_set,
  input  logic [WIDTH-1:0] when_clear,
  output logic [WIDTH-1:0] chosen
);

  assign chosen = select ? when_set : when_clear;

endmodule
