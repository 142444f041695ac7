module fabric_egress
  import masan_pkg::*;
#(
  localparam int BANK_COUNT = SLICES * BANKS,
  localparam int FABRIC_BEAT_W = FABRIC_KIND_W + LINE_W + FABRIC_ID_W + 1 + DATA_W
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [SLICES-1:0]        stage_rst_n,
  input  logic                     scan_en,
  input  logic [BANK_COUNT-1:0]    bank_valid,
  input  logic [FABRIC_BEAT_W-1:0] bank_beat [BANK_COUNT],
  output logic [BANK_COUNT-1:0]    bank_ready,
  output logic                     fabric_out_valid,
  input  logic                     fabric_out_ready,
  output logic [FABRIC_KIND_W-1:0] fabric_out_kind,
  output logic [LINE_W-1:0]        fabric_out_addr,
  output logic [FABRIC_ID_W-1:0]   fabric_out_id,
  output logic [DATA_W-1:0]        fabric_out_data,
  output logic                     fabric_out_last
);

  localparam int WEST_END = SLICES / 2 - 1;
  localparam int EAST_END = SLICES / 2;

  logic [SLICES-1:0]        stage_valid;
  logic [FABRIC_BEAT_W-1:0] stage_beat [SLICES];
  logic [SLICES-1:0]        stage_ready;
  logic [2:0]               stage_source_ready [SLICES];
  logic [2:0]               middle_source_ready;
  logic                     middle_valid;
  logic [FABRIC_BEAT_W-1:0] middle_beat;
  logic [FABRIC_BEAT_W-1:0] middle_source_beat [3];

  // one stage below each slice, the west half chained eastward and the east half westward
  for (genvar s = 0; s < SLICES; s++) begin : gen_stage
    logic [2:0]               source_valid;
    logic [FABRIC_BEAT_W-1:0] source_beat [3];

    if (s == 0 || s == SLICES - 1) begin : gen_chain_end
      assign source_valid[0] = 1'b0;
      assign source_beat[0] = '0;
    end else if (s <= WEST_END) begin : gen_west
      assign source_valid[0] = stage_valid[s-1];
      assign source_beat[0] = stage_beat[s-1];
    end else begin : gen_east
      assign source_valid[0] = stage_valid[s+1];
      assign source_beat[0] = stage_beat[s+1];
    end

    if (s < WEST_END) begin : gen_west_ready
      assign stage_ready[s] = stage_source_ready[s+1][0];
    end else if (s == WEST_END) begin : gen_west_last
      assign stage_ready[s] = middle_source_ready[0];
    end else if (s == EAST_END) begin : gen_east_last
      assign stage_ready[s] = middle_source_ready[1];
    end else begin : gen_east_ready
      assign stage_ready[s] = stage_source_ready[s-1][0];
    end

    assign source_valid[2:1] = bank_valid[BANKS*s +: BANKS];
    assign source_beat[1] = bank_beat[BANKS*s];
    assign source_beat[2] = bank_beat[BANKS*s+1];
    assign bank_ready[BANKS*s +: BANKS] = stage_source_ready[s][2:1];

    fabric_chain_stage u_stage (
      .clk(clk),
      .rst_n(stage_rst_n[s]),
      .scan_en(scan_en),
      .source_valid(source_valid),
      .source_beat(source_beat),
      .source_ready(stage_source_ready[s]),
      .out_valid(stage_valid[s]),
      .out_beat(stage_beat[s]),
      .out_ready(stage_ready[s])
    );
  end

  // the two chains meet at mid-strip in front of the port register
  assign middle_source_beat[0] = stage_beat[WEST_END];
  assign middle_source_beat[1] = stage_beat[EAST_END];
  assign middle_source_beat[2] = '0;

  fabric_chain_stage u_middle (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .source_valid({1'b0, stage_valid[EAST_END], stage_valid[WEST_END]}),
    .source_beat(middle_source_beat),
    .source_ready(middle_source_ready),
    .out_valid(middle_valid),
    .out_beat(middle_beat),
    .out_ready(fabric_out_ready)
  );

  assign fabric_out_valid = middle_valid & rst_n;
  assign {fabric_out_kind, fabric_out_addr, fabric_out_id, fabric_out_last, fabric_out_data} = middle_beat;

endmodule
