module stash_ingress
  import masan_pkg::*;
#(
  localparam int TARGETS = SLICES * BANKS,
  localparam int HALF_TARGETS = TARGETS / 2,
  localparam int PAYLOAD_W = BANK_ADDR_W + 1 + DATA_W
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    init_done,
  input  logic                    stash_valid,
  input  logic [LINE_W-1:0]       stash_addr,
  input  logic [DATA_W-1:0]       stash_data,
  input  logic                    stash_last,
  output logic                    stash_credit,
  input  logic [3:0]              lines_done,
  input  logic                    relay_ready,
  output logic                    relay_valid,
  output logic                    relay_half,
  output logic [HALF_TARGETS-1:0] relay_target,
  output logic [PAYLOAD_W-1:0]    relay_payload
);

  localparam int BEAT_ENTRIES = STASH_CREDITS * BEATS;
  localparam int LINE_ENTRY_W = BANK_ADDR_W + 1 + HALF_TARGETS;

  logic                     port_valid;
  logic [LINE_W-1:0]        port_addr;
  logic [DATA_W-1:0]        port_data;
  logic                     port_last;
  logic                     in_line;
  logic                     first_beat;
  logic [SLICE_W-1:0]       hash_slice;
  logic                     hash_bank;
  logic [TARGETS-1:0]       hash_target;
  logic                     hash_half;
  logic [HALF_TARGETS-1:0]  hash_half_target;
  logic [DATA_W:0]          beat_entry [BEAT_ENTRIES];
  logic [BEAT_ENTRIES-1:0]  beat_clock;
  logic [LINE_ENTRY_W-1:0]  line_entry [STASH_CREDITS];
  logic [STASH_CREDITS-1:0] line_clock;
  logic [BEAT_ENTRIES-1:0]  beat_write;
  logic [BEAT_ENTRIES-1:0]  beat_read;
  logic [5:0]               beat_count;
  logic [5:0]               beat_count_next;
  logic                     beat_held;
  logic [STASH_CREDITS-1:0] line_write;
  logic [STASH_CREDITS-1:0] line_read;
  logic                     send;
  logic [DATA_W:0]          head_beat;
  logic [LINE_ENTRY_W-1:0]  head_line;
  logic                     head_last;
  logic                     init_seen;
  logic                     credits_started;
  logic [4:0]               owed;
  logic [4:0]               owed_total;
  logic                     credit_reg;

  // port register, taking every beat because the DMA sends only against credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      in_line <= 1'b0;
    end else begin
      port_valid <= stash_valid;
      if (port_valid) begin
        in_line <= ~port_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    port_addr <= stash_addr;
    port_data <= stash_data;
    port_last <= stash_last;
  end

  // line address and target bank from the first beat
  assign first_beat = port_valid & ~in_line;

  slice_hash u_hash (
    .line(port_addr),
    .slice(hash_slice),
    .bank(hash_bank)
  );

  always_comb begin
    for (int t = 0; t < TARGETS; t++) begin
      hash_target[t] = {hash_slice, hash_bank} == (SLICE_W + 1)'(t);
    end
  end

  assign hash_half = hash_target[TARGETS-1:HALF_TARGETS] != '0;
  assign hash_half_target = hash_target[TARGETS-1:HALF_TARGETS] | hash_target[HALF_TARGETS-1:0];

  // beat and line buffers, deep enough for every credit's line, with one-hot pointers
  for (genvar e = 0; e < BEAT_ENTRIES; e++) begin : gen_beat
    clock_gate u_gate (
      .clk(clk),
      .enable(port_valid & beat_write[e]),
      .test_enable(scan_en),
      .gated_clk(beat_clock[e])
    );

    // The entry holds the beat inverted, so that the flops' inverted output feeds the kept head
    // select directly. Stored true, every one of the 24 x 129 bits took an inverter there.
    logic [DATA_W:0] stored_inverted;

    always_ff @(posedge beat_clock[e]) begin
      stored_inverted <= ~{port_last, port_data};
    end

    assign beat_entry[e] = ~stored_inverted;
  end

  for (genvar e = 0; e < STASH_CREDITS; e++) begin : gen_line
    clock_gate u_gate (
      .clk(clk),
      .enable(first_beat & line_write[e]),
      .test_enable(scan_en),
      .gated_clk(line_clock[e])
    );

    logic [LINE_ENTRY_W-1:0] stored;

    always_ff @(posedge line_clock[e]) begin
      stored <= {port_addr[LINE_W-1:1], hash_half, hash_half_target};
    end

    assign line_entry[e] = stored;
  end

  // head selects kept whole, so that synthesis leaves them at the port and only the head beat
  // crosses to the hub
  one_hot_select #(
    .WIDTH(DATA_W + 1),
    .COUNT(BEAT_ENTRIES)
  ) u_beat_select (
    .select(beat_read),
    .choice(beat_entry),
    .chosen(head_beat)
  );

  one_hot_select #(
    .WIDTH(LINE_ENTRY_W),
    .COUNT(STASH_CREDITS)
  ) u_line_select (
    .select(line_read),
    .choice(line_entry),
    .chosen(head_line)
  );

  assign head_last = head_beat[DATA_W];

  // the relay's ready comes from the hub and reaches only register inputs here
  assign send = relay_ready & beat_held;
  assign beat_count_next = beat_count + {5'd0, port_valid} - {5'd0, send};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write <= BEAT_ENTRIES'(1);
      beat_read <= BEAT_ENTRIES'(1);
      beat_count <= '0;
      beat_held <= 1'b0;
      line_write <= STASH_CREDITS'(1);
      line_read <= STASH_CREDITS'(1);
    end else begin
      if (port_valid) begin
        beat_write <= {beat_write[BEAT_ENTRIES-2:0], beat_write[BEAT_ENTRIES-1]};
      end
      if (send) begin
        beat_read <= {beat_read[BEAT_ENTRIES-2:0], beat_read[BEAT_ENTRIES-1]};
      end
      beat_count <= beat_count_next;
      beat_held <= beat_count_next != 6'd0;
      if (first_beat) begin
        line_write <= {line_write[STASH_CREDITS-2:0], line_write[STASH_CREDITS-1]};
      end
      if (send & head_last) begin
        line_read <= {line_read[STASH_CREDITS-2:0], line_read[STASH_CREDITS-1]};
      end
    end
  end

  // the head beat goes straight to the relay at the hub
  assign relay_valid = beat_held;
  assign {relay_half, relay_target} = head_line[HALF_TARGETS:0];
  assign relay_payload = {head_line[LINE_ENTRY_W-1:HALF_TARGETS+1], head_beat};

  // credits, six after initialization and then one per line written in any bank
  always_comb begin
    owed_total = owed + {1'b0, lines_done};
    if (init_seen & ~credits_started) begin
      owed_total = owed_total + 5'(STASH_CREDITS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_seen <= 1'b0;
      credits_started <= 1'b0;
      owed <= '0;
      credit_reg <= 1'b0;
    end else begin
      init_seen <= init_done;
      credits_started <= credits_started | init_seen;
      owed <= owed_total - {4'd0, owed_total != 5'd0};
      credit_reg <= owed_total != 5'd0;
    end
  end

  assign stash_credit = credit_reg & rst_n;

endmodule
