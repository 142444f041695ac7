// Synthesis keeps this unit whole, so a request that arrives late from across the strip passes one
// AND-OR tree of two levels here and is not shared into deeper logic.
(* keep_hierarchy *)
module masked_any #(
  parameter int COUNT = 2
) (
  input  logic [COUNT-1:0] request,
  input  logic [COUNT-1:0] mask,
  output logic             any
);

  assign any = (request & mask) != '0;

endmodule
