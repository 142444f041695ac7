module response_arbiter
  import masan_pkg::*;
#(
  parameter int PORT = 0,
  localparam int HALF_BANKS = SLICES * BANKS / 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [12*HALF_BANKS-1:0] rsp_ahead,
  input  logic [HALF_BANKS-1:0]    sent_now,
  input  logic [HALF_BANKS-1:0]    sent_next,
  input  logic                     stop,
  output logic [HALF_BANKS-1:0]    grant,
  output logic                     grant_any
);

  logic [HALF_BANKS-1:0] take_first;
  logic [HALF_BANKS-1:0] take_second;
  logic [HALF_BANKS-1:0] take_third;
  logic [2:0]            entry_match [HALF_BANKS];
  logic [HALF_BANKS-1:0] eligible;
  logic [HALF_BANKS-1:0] upper_held;
  logic [HALF_BANKS-1:0] upper_mask;
  logic [HALF_BANKS-1:0] ahead [HALF_BANKS];
  logic [HALF_BANKS-1:0] allowed;
  logic [HALF_BANKS-1:0] granted;
  logic                  granted_any;

  // positions that have a set bit below them
  function automatic logic [HALF_BANKS-1:0] has_lower(input logic [HALF_BANKS-1:0] value);
    logic [HALF_BANKS-1:0] result;
    for (int b = 0; b < HALF_BANKS; b++) begin
      result[b] = (value & ({HALF_BANKS{1'b1}} >> (HALF_BANKS - b))) != '0;
    end
    return result;
  endfunction

  // The lookahead arrives from banks up to 566 um away, so only the entry match and the winner's
  // AND stand behind it. The round-robin mask and the banks that beat each bank are settled from
  // registers at the hub before it arrives.

  // round-robin mask after the last grant, formed from registers only
  assign upper_mask = (grant != '0) ? has_lower(grant) : upper_held;

  always_comb begin
    for (int b = 0; b < HALF_BANKS; b++) begin
      for (int k = 0; k < HALF_BANKS; k++) begin
        if (k == b) begin
          ahead[b][k] = 1'b0;
        end else if (k < b) begin
          ahead[b][k] = upper_mask[k] | ~upper_mask[b];
        end else begin
          ahead[b][k] = upper_mask[k] & ~upper_mask[b];
        end
      end
    end
  end

  // which entry will be the head two cycles on, past the sends granted for this cycle and the next
  assign take_first = ~sent_now & ~sent_next;
  assign take_second = sent_now ^ sent_next;
  assign take_third = sent_now & sent_next;

  always_comb begin
    for (int b = 0; b < HALF_BANKS; b++) begin
      for (int i = 0; i < 3; i++) begin
        entry_match[b][i] = rsp_ahead[12*b + 4*i + 3] && (rsp_ahead[12*b + 4*i +: 3] == CORE_W'(PORT));
      end
      eligible[b] = (entry_match[b][0] & take_first[b])
                  | (entry_match[b][1] & take_second[b])
                  | (entry_match[b][2] & take_third[b]);
    end
  end

  // the merge's stop enters at the winner's last AND, beside the reset
  assign allowed = {HALF_BANKS{rst_n & ~stop}};

  ordered_winner #(
    .COUNT(HALF_BANKS)
  ) u_winner (
    .request(eligible),
    .allowed(allowed),
    .ahead(ahead),
    .winner(granted)
  );

  masked_any #(
    .COUNT(HALF_BANKS)
  ) u_granted_any (
    .request(eligible),
    .mask(allowed),
    .any(granted_any)
  );

  // grant registered at the hub, without reset because no bank is granted while the reset is on
  always_ff @(posedge clk) begin
    grant <= granted;
    grant_any <= granted_any;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_held <= '0;
    end else begin
      upper_held <= upper_mask;
    end
  end

endmodule
