module response_return
  import masan_pkg::*;
#(
  parameter int PORT = 0,
  localparam int BANK_COUNT = SLICES * BANKS,
  localparam int SENT_W = REQ_ID_W + DATA_W
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic [12*BANK_COUNT-1:0] rsp_ahead,
  input  logic [BANK_COUNT-1:0]    sent_now,
  input  logic [BANK_COUNT-1:0]    sent_next,
  input  logic [REQ_ID_W-1:0]      sent_id [BANK_COUNT],
  input  logic [DATA_W-1:0]        sent_data [BANK_COUNT],
  output logic [BANK_COUNT-1:0]    grant_far,
  output logic [BANK_COUNT-1:0]    grant_near,
  output logic                     port_valid,
  output logic [REQ_ID_W-1:0]      port_id,
  output logic [DATA_W-1:0]        port_data
);

  logic [BANK_COUNT-1:0] take_first;
  logic [BANK_COUNT-1:0] take_second;
  logic [BANK_COUNT-1:0] take_third;
  logic [2:0]            entry_match [BANK_COUNT];
  logic [BANK_COUNT-1:0] eligible;
  logic [BANK_COUNT-1:0] upper_held;
  logic [BANK_COUNT-1:0] upper_mask;
  logic [BANK_COUNT-1:0] ahead [BANK_COUNT];
  logic [BANK_COUNT-1:0] granted;
  logic [BANK_COUNT-1:0] send_select;
  logic                  send_valid;
  logic [BANK_COUNT-1:0] bus_select;
  logic                  bus_valid;
  logic [SENT_W-1:0]     sent_head [BANK_COUNT];
  logic [SENT_W-1:0]     bus_head;
  logic [REQ_ID_W-1:0]   bus_id;
  logic [DATA_W-1:0]     bus_data;
  logic                  port_valid_reg;

  // positions that have a set bit below them
  function automatic logic [BANK_COUNT-1:0] has_lower(input logic [BANK_COUNT-1:0] value);
    logic [BANK_COUNT-1:0] result;
    for (int b = 0; b < BANK_COUNT; b++) begin
      result[b] = (value & ({BANK_COUNT{1'b1}} >> (BANK_COUNT - b))) != '0;
    end
    return result;
  endfunction

  // The lookahead arrives from banks up to 950 um away, so only the entry match and the winner's
  // AND stand behind it. The round-robin mask and the banks that beat each bank are settled from
  // registers at mid-strip before it arrives.

  // round-robin mask after the last grant, formed from registers only
  assign upper_mask = (grant_far != '0) ? has_lower(grant_far) : upper_held;

  always_comb begin
    for (int b = 0; b < BANK_COUNT; b++) begin
      for (int k = 0; k < BANK_COUNT; k++) begin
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
    for (int b = 0; b < BANK_COUNT; b++) begin
      for (int i = 0; i < 3; i++) begin
        entry_match[b][i] = rsp_ahead[12*b + 4*i + 3] && (rsp_ahead[12*b + 4*i +: 3] == CORE_W'(PORT));
      end
      eligible[b] = (entry_match[b][0] & take_first[b])
                  | (entry_match[b][1] & take_second[b])
                  | (entry_match[b][2] & take_third[b]);
    end
  end

  ordered_winner #(
    .COUNT(BANK_COUNT)
  ) u_winner (
    .request(eligible),
    .allowed({BANK_COUNT{rst_n}}),
    .ahead(ahead),
    .winner(granted)
  );

  // grant registered at mid-strip, then again near each bank for its send; no bank is granted while
  // the reset is on, so the grant register needs no reset of its own
  always_ff @(posedge clk) begin
    grant_far <= granted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_held <= '0;
    end else begin
      upper_held <= upper_mask;
    end
  end

  // The near copy follows the far one a cycle later and needs no reset of its own: the far copy is
  // cleared in the first cycle of a reset, and a gate on the near flop's input would stand at
  // mid-strip with the rest of this unit.
  always_ff @(posedge clk) begin
    grant_near <= grant_far;
  end

  // the bank that sends in this cycle, and the cycle after, whose head the mid-strip capture holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      bus_valid <= 1'b0;
    end else begin
      send_valid <= grant_far != '0;
      bus_valid <= send_valid;
    end
  end

  always_ff @(posedge clk) begin
    send_select <= grant_far;
    bus_select <= send_select;
  end

  // the captured head onto this port's bus, selected at mid-strip and registered at the core
  for (genvar b = 0; b < BANK_COUNT; b++) begin : gen_sent
    assign sent_head[b] = {sent_id[b], sent_data[b]};
  end

  one_hot_select #(
    .WIDTH(SENT_W),
    .COUNT(BANK_COUNT)
  ) u_bus_select (
    .select(bus_select),
    .choice(sent_head),
    .chosen(bus_head)
  );

  assign {bus_id, bus_data} = bus_head;

  // port register at the core; its output is held low while the port's region is in reset
  always_ff @(posedge clk) begin
    port_valid_reg <= bus_valid;
    port_id <= bus_id;
    port_data <= bus_data;
  end

  assign port_valid = port_valid_reg & port_rst_n;

endmodule
