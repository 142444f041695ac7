module bank_arbiter
  import masan_pkg::*;
#(
  localparam int PAYLOAD_W = BANK_ADDR_W + BEAT_W + 1 + REQ_ID_W + DATA_W,
  localparam int CREDITS = CORE_QUEUE_DEPTH + 1,
  localparam int COPIES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [CORES-1:0]       lane_request,
  input  logic [PAYLOAD_W-1:0]   lane_payload [CORES],
  output logic [CORES-1:0]       grant,
  input  logic                   core_free,
  output logic                   bus_valid,
  output logic [BANK_ADDR_W-1:0] bus_addr,
  output logic [BEAT_W-1:0]      bus_beat,
  output logic                   bus_write,
  output logic [DATA_W-1:0]      bus_data,
  output logic [REQ_ID_W-1:0]    bus_id,
  output logic [CORE_W-1:0]      bus_port
);

  logic [2:0]           credit;
  logic                 free_seen;
  logic                 credit_any;
  logic [CORES-1:0]     allowed;
  logic [CORES-1:0]     last_winner;
  logic [CORES-1:0]     upper_held;
  logic [CORES-1:0]     upper_mask;
  logic [CORES-1:0]     ahead [CORES];
  logic [CORES-1:0]     winner_copy [COPIES];
  logic                 grant_any;
  logic [PAYLOAD_W-1:0] winner_payload;

  // positions that have a set bit below them
  function automatic logic [CORES-1:0] has_lower(input logic [CORES-1:0] value);
    logic [CORES-1:0] result;
    for (int l = 0; l < CORES; l++) begin
      result[l] = (value & ({CORES{1'b1}} >> (CORES - l))) != '0;
    end
    return result;
  endfunction

  // Five credits cover the slice's core queue and the request stage above the bank. The free pulse
  // is registered here after its long wire and counts in the grant of the same cycle.
  assign credit_any = (credit != '0) | free_seen;

  // no lane is allowed while the reset is on, so the registers behind the requests need no reset
  assign allowed = {CORES{credit_any & rst_n}};

  // round robin, moved past each winner, settled from registers before the requests arrive
  assign upper_mask = (last_winner != '0) ? has_lower(last_winner) : upper_held;

  always_comb begin
    for (int l = 0; l < CORES; l++) begin
      for (int k = 0; k < CORES; k++) begin
        if (k == l) begin
          ahead[l][k] = 1'b0;
        end else if (k < l) begin
          ahead[l][k] = upper_mask[k] | ~upper_mask[l];
        end else begin
          ahead[l][k] = upper_mask[k] & ~upper_mask[l];
        end
      end
    end
  end

  // The winner is built three times, each copy steering a third of the payload select, so that the
  // request is not held up by the fan-out of one winner to all 165 bits.
  for (genvar c = 0; c < COPIES; c++) begin : gen_winner
    ordered_winner #(
      .COUNT(CORES)
    ) u_winner (
      .request(lane_request),
      .allowed(allowed),
      .ahead(ahead),
      .winner(winner_copy[c])
    );
  end

  masked_any #(
    .COUNT(CORES)
  ) u_request_any (
    .request(lane_request),
    .mask(allowed),
    .any(grant_any)
  );

  assign grant = winner_copy[0];
  assign bus_valid = grant_any;

  always_ff @(posedge clk) begin
    last_winner <= grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 3'(CREDITS);
      free_seen <= 1'b0;
      upper_held <= '0;
    end else begin
      credit <= credit + {2'b00, free_seen} - {2'b00, grant_any};
      free_seen <= core_free;
      upper_held <= upper_mask;
    end
  end

  // the bus to the request stage above the bank
  for (genvar c = 0; c < COPIES; c++) begin : gen_payload
    localparam int LOW = c * PAYLOAD_W / COPIES;
    localparam int HIGH = (c + 1) * PAYLOAD_W / COPIES;

    logic [HIGH-LOW-1:0] part [CORES];

    for (genvar l = 0; l < CORES; l++) begin : gen_part
      assign part[l] = lane_payload[l][HIGH-1:LOW];
    end

    one_hot_select #(
      .WIDTH(HIGH - LOW),
      .COUNT(CORES)
    ) u_payload_select (
      .select(winner_copy[c]),
      .choice(part),
      .chosen(winner_payload[HIGH-1:LOW])
    );
  end

  assign {bus_addr, bus_beat, bus_write, bus_id, bus_data} = winner_payload;

  always_comb begin
    bus_port = '0;
    for (int l = 0; l < CORES; l++) begin
      bus_port = bus_port | (CORE_W'(l) & {CORE_W{winner_copy[0][l]}});
    end
  end

endmodule
