// Synthesis keeps this unit whole, so each choice passes one AND-OR tree of two levels, with the
// select entering at the first level.
(* keep_hierarchy *)
module one_hot_select #(
  parameter int WIDTH = 1,
  parameter int COUNT = 2
) (
  input  logic [COUNT-1:0] select,
  input  logic [WIDTH-1:0] choice [COUNT],
  output logic [WIDTH-1:0] chosen
);

  always_comb begin
    chosen = '0;
    for (int i = 0; i < COUNT; i++) begin
      chosen = chosen | (choice[i] & {WIDTH{select[i]}});
    end
  end

endmodule
