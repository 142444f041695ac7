// Synthesis keeps this unit whole, so the requests, which arrive late from across the strip, pass
// only the AND of the winner. The order, in which ahead[i] holds the allowed requesters that beat
// requester i, comes from registers.
(* keep_hierarchy *)
module ordered_winner #(
  parameter int COUNT = 2
) (
  input  logic [COUNT-1:0] request,
  input  logic [COUNT-1:0] allowed,
  input  logic [COUNT-1:0] ahead [COUNT],
  output logic [COUNT-1:0] winner
);

  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      winner[i] = request[i] & allowed[i] & ((request & ahead[i]) == '0);
    end
  end

endmodule
