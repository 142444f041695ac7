module stash_cache
  import masan_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic                     core0_req_valid,
  output logic                     core0_req_ready,
  input  logic [ADDR_W-1:0]        core0_req_addr,
  input  logic                     core0_req_write,
  input  logic [DATA_W-1:0]        core0_req_data,
  input  logic [REQ_ID_W-1:0]      core0_req_id,
  output logic                     core0_rsp_valid,
  output logic [DATA_W-1:0]        core0_rsp_data,
  output logic [REQ_ID_W-1:0]      core0_rsp_id,
  input  logic                     core1_req_valid,
  output logic                     core1_req_ready,
  input  logic [ADDR_W-1:0]        core1_req_addr,
  input  logic                     core1_req_write,
  input  logic [DATA_W-1:0]        core1_req_data,
  input  logic [REQ_ID_W-1:0]      core1_req_id,
  output logic                     core1_rsp_valid,
  output logic [DATA_W-1:0]        core1_rsp_data,
  output logic [REQ_ID_W-1:0]      core1_rsp_id,
  input  logic                     core2_req_valid,
  output logic                     core2_req_ready,
  input  logic [ADDR_W-1:0]        core2_req_addr,
  input  logic                     core2_req_write,
  input  logic [DATA_W-1:0]        core2_req_data,
  input  logic [REQ_ID_W-1:0]      core2_req_id,
  output logic                     core2_rsp_valid,
  output logic [DATA_W-1:0]        core2_rsp_data,
  output logic [REQ_ID_W-1:0]      core2_rsp_id,
  input  logic                     core3_req_valid,
  output logic                     core3_req_ready,
  input  logic [ADDR_W-1:0]        core3_req_addr,
  input  logic                     core3_req_write,
  input  logic [DATA_W-1:0]        core3_req_data,
  input  logic [REQ_ID_W-1:0]      core3_req_id,
  output logic                     core3_rsp_valid,
  output logic [DATA_W-1:0]        core3_rsp_data,
  output logic [REQ_ID_W-1:0]      core3_rsp_id,
  input  logic                     core4_req_valid,
  output logic                     core4_req_ready,
  input  logic [ADDR_W-1:0]        core4_req_addr,
  input  logic                     core4_req_write,
  input  logic [DATA_W-1:0]        core4_req_data,
  input  logic [REQ_ID_W-1:0]      core4_req_id,
  output logic                     core4_rsp_valid,
  output logic [DATA_W-1:0]        core4_rsp_data,
  output logic [REQ_ID_W-1:0]      core4_rsp_id,
  input  logic                     core5_req_valid,
  output logic                     core5_req_ready,
  input  logic [ADDR_W-1:0]        core5_req_addr,
  input  logic                     core5_req_write,
  input  logic [DATA_W-1:0]        core5_req_data,
  input  logic [REQ_ID_W-1:0]      core5_req_id,
  output logic                     core5_rsp_valid,
  output logic [DATA_W-1:0]        core5_rsp_data,
  output logic [REQ_ID_W-1:0]      core5_rsp_id,
  input  logic                     core6_req_valid,
  output logic                     core6_req_ready,
  input  logic [ADDR_W-1:0]        core6_req_addr,
  input  logic                     core6_req_write,
  input  logic [DATA_W-1:0]        core6_req_data,
  input  logic [REQ_ID_W-1:0]      core6_req_id,
  output logic                     core6_rsp_valid,
  output logic [DATA_W-1:0]        core6_rsp_data,
  output logic [REQ_ID_W-1:0]      core6_rsp_id,
  input  logic                     core7_req_valid,
  output logic                     core7_req_ready,
  input  logic [ADDR_W-1:0]        core7_req_addr,
  input  logic                     core7_req_write,
  input  logic [DATA_W-1:0]        core7_req_data,
  input  logic [REQ_ID_W-1:0]      core7_req_id,
  output logic                     core7_rsp_valid,
  output logic [DATA_W-1:0]        core7_rsp_data,
  output logic [REQ_ID_W-1:0]      core7_rsp_id,
  input  logic                     stash0_valid,
  input  logic [LINE_W-1:0]        stash0_addr,
  input  logic [DATA_W-1:0]        stash0_data,
  input  logic                     stash0_last,
  output logic                     stash0_credit,
  input  logic                     stash1_valid,
  input  logic [LINE_W-1:0]        stash1_addr,
  input  logic [DATA_W-1:0]        stash1_data,
  input  logic                     stash1_last,
  output logic                     stash1_credit,
  output logic                     fabric_out_valid,
  input  logic                     fabric_out_ready,
  output logic [FABRIC_KIND_W-1:0] fabric_out_kind,
  output logic [LINE_W-1:0]        fabric_out_addr,
  output logic [FABRIC_ID_W-1:0]   fabric_out_id,
  output logic [DATA_W-1:0]        fabric_out_data,
  output logic                     fabric_out_last,
  input  logic                     fabric_in_valid,
  output logic                     fabric_in_ready,
  input  logic [FABRIC_KIND_W-1:0] fabric_in_kind,
  input  logic [LINE_W-1:0]        fabric_in_addr,
  input  logic [FABRIC_ID_W-1:0]   fabric_in_id,
  input  logic [DATA_W-1:0]        fabric_in_data,
  input  logic                     fabric_in_last,
  input  logic                     ring_in_valid,
  input  logic [RING_DATA_W-1:0]   ring_in_data,
  output logic                     ring_out_valid,
  output logic [RING_DATA_W-1:0]   ring_out_data,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int BANK_COUNT = SLICES * BANKS;
  localparam int CORE_PAYLOAD_W = BANK_ADDR_W + BEAT_W + 1 + REQ_ID_W + DATA_W;
  localparam int STASH_PAYLOAD_W = BANK_ADDR_W + 1 + DATA_W;
  localparam int FABRIC_BEAT_W = FABRIC_KIND_W + LINE_W + FABRIC_ID_W + 1 + DATA_W;
  localparam int WEST_SLICES = SLICES / 2;
  localparam int HALVES = 2;
  localparam int HALF_BANKS = BANK_COUNT / HALVES;
  localparam int HALF_CORES = CORES / HALVES;
  localparam int HALF_STASH_PORTS = STASH_PORTS / HALVES;

  logic [CORES-1:0]          core_rst_n;
  logic [STASH_PORTS-1:0]    stash_rst_n;
  logic [SLICES-1:0]         north_rst_n;
  logic [SLICES-1:0]         south_rst_n;
  logic                      middle_north_rst_n;
  logic                      middle_south_rst_n;
  logic                      ring_domain_rst_n;
  logic [HALVES-1:0]         hub_rst_n;
  logic [HALVES-1:0]         south_hub_rst_n;

  logic [CORES-1:0]          core_req_valid;
  logic [CORES-1:0]          core_req_ready;
  logic [ADDR_W-1:0]         core_req_addr [CORES];
  logic [CORES-1:0]          core_req_write;
  logic [DATA_W-1:0]         core_req_data [CORES];
  logic [REQ_ID_W-1:0]       core_req_id [CORES];
  logic [CORES-1:0]          core_rsp_valid;
  logic [DATA_W-1:0]         core_rsp_data [CORES];
  logic [REQ_ID_W-1:0]       core_rsp_id [CORES];

  logic [CORES-1:0]          core_relay_valid;
  logic [CORES-1:0]          core_relay_ready;
  logic [CORES-1:0]          core_relay_half;
  logic [HALF_BANKS-1:0]     core_relay_target [CORES];
  logic [CORE_PAYLOAD_W-1:0] core_relay_payload [CORES];
  logic [HALVES-1:0]         core_offer_valid [CORES];
  logic [HALVES-1:0]         core_offer_ready [CORES];
  logic [HALF_BANKS-1:0]     core_offer_target [CORES];
  logic [CORE_PAYLOAD_W-1:0] core_offer_payload [CORES];
  logic [HALF_BANKS-1:0]     core_lane_request [HALVES][CORES];
  logic [CORE_PAYLOAD_W-1:0] core_lane_payload [HALVES][CORES];
  logic [HALF_BANKS-1:0]     core_lane_grant [HALVES][CORES];
  logic [CORES-1:0]          core_grant [BANK_COUNT];
  logic [BANK_COUNT-1:0]     bus_valid;
  logic [BANK_ADDR_W-1:0]    bus_addr [BANK_COUNT];
  logic [BEAT_W-1:0]         bus_beat [BANK_COUNT];
  logic [BANK_COUNT-1:0]     bus_write;
  logic [DATA_W-1:0]         bus_data [BANK_COUNT];
  logic [REQ_ID_W-1:0]       bus_id [BANK_COUNT];
  logic [CORE_W-1:0]         bus_port [BANK_COUNT];

  logic [STASH_PORTS-1:0]     stash_port_valid;
  logic [LINE_W-1:0]          stash_port_addr [STASH_PORTS];
  logic [DATA_W-1:0]          stash_port_data [STASH_PORTS];
  logic [STASH_PORTS-1:0]     stash_port_last;
  logic [STASH_PORTS-1:0]     stash_port_credit;
  logic [3:0]                 stash_lines_done [STASH_PORTS];
  logic [STASH_PORTS-1:0]     stash_relay_valid;
  logic [STASH_PORTS-1:0]     stash_relay_ready;
  logic [STASH_PORTS-1:0]     stash_relay_half;
  logic [HALF_BANKS-1:0]      stash_relay_target [STASH_PORTS];
  logic [STASH_PAYLOAD_W-1:0] stash_relay_payload [STASH_PORTS];
  logic [HALVES-1:0]          stash_offer_valid [STASH_PORTS];
  logic [HALVES-1:0]          stash_offer_ready [STASH_PORTS];
  logic [HALF_BANKS-1:0]      stash_offer_target [STASH_PORTS];
  logic [STASH_PAYLOAD_W-1:0] stash_offer_payload [STASH_PORTS];
  logic [HALF_BANKS-1:0]      stash_lane_request [HALVES][STASH_PORTS];
  logic [STASH_PAYLOAD_W-1:0] stash_lane_payload [HALVES][STASH_PORTS];
  logic [HALF_BANKS-1:0]      stash_lane_grant [HALVES][STASH_PORTS];
  logic [STASH_PORTS-1:0]     stash_grant [BANK_COUNT];

  logic [BANK_COUNT-1:0]                bank_core_valid;
  logic [BANK_COUNT*BANK_ADDR_W-1:0]    bank_core_addr;
  logic [BANK_COUNT*BEAT_W-1:0]         bank_core_beat;
  logic [BANK_COUNT-1:0]                bank_core_write;
  logic [BANK_COUNT*DATA_W-1:0]         bank_core_data;
  logic [BANK_COUNT*REQ_ID_W-1:0]       bank_core_id;
  logic [BANK_COUNT*CORE_W-1:0]         bank_core_port;
  logic [BANK_COUNT-1:0]                bank_core_free;
  logic [BANK_COUNT-1:0]                bank_stash_valid;
  logic [BANK_COUNT*BANK_ADDR_W-1:0]    bank_stash_addr;
  logic [BANK_COUNT-1:0]                bank_stash_port;
  logic [BANK_COUNT*DATA_W-1:0]         bank_stash_data;
  logic [BANK_COUNT-1:0]                bank_stash_last;
  logic [BANK_COUNT-1:0]                bank_stash_free;
  logic [BANK_COUNT*STASH_PORTS-1:0]    bank_stash_done;
  logic [BANK_COUNT-1:0]                bank_fabric_valid;
  logic [BANK_COUNT-1:0]                bank_fabric_ready;
  logic [BANK_COUNT*FABRIC_KIND_W-1:0]  bank_fabric_kind;
  logic [BANK_COUNT*LINE_W-1:0]         bank_fabric_addr;
  logic [BANK_COUNT*FABRIC_ID_W-1:0]    bank_fabric_id;
  logic [BANK_COUNT*DATA_W-1:0]         bank_fabric_data;
  logic [BANK_COUNT-1:0]                bank_fabric_last;
  logic [FABRIC_BEAT_W-1:0]             bank_fabric_beat [BANK_COUNT];
  logic [BANK_COUNT-1:0]                bank_rsp_valid;
  logic [BANK_COUNT*REQ_ID_W-1:0]       bank_rsp_id;
  logic [BANK_COUNT*CORE_W-1:0]         bank_rsp_port;
  logic [BANK_COUNT*DATA_W-1:0]         bank_rsp_data;
  logic [BANK_COUNT-1:0]                bank_rsp_send;
  logic [BANK_COUNT*12-1:0]             bank_rsp_ahead;
  logic [REQ_ID_W-1:0]                  bank_rsp_id_array [BANK_COUNT];
  logic [DATA_W-1:0]                    bank_rsp_data_array [BANK_COUNT];
  logic [BANK_COUNT-1:0]                bank_duel_mru_miss;
  logic [BANK_COUNT-1:0]                bank_duel_alt_miss;
  logic [BANK_COUNT-1:0]                bank_parity_error;

  logic [HALF_BANKS-1:0]     response_grant [HALVES][CORES];
  logic [HALVES-1:0]         response_grant_any [CORES];
  logic [HALVES-1:0]         response_stop [CORES];
  logic [HALF_BANKS-1:0]     sent_next [HALVES];
  logic [HALF_BANKS-1:0]     sent_now [HALVES];
  logic [REQ_ID_W-1:0]       track_id [HALVES][CORES];
  logic [DATA_W-1:0]         track_data [HALVES][CORES];

  logic [SLICES-1:0]         slice_init_done;
  logic                      drain_done;
  logic                      init_done;
  logic                      fill_valid;
  logic [FABRIC_ID_W-1:0]    fill_id;
  logic [DATA_W-1:0]         fill_data;
  logic                      west_fill_valid;
  logic [FABRIC_ID_W-1:0]    west_fill_id;
  logic [DATA_W-1:0]         west_fill_data;
  logic                      east_fill_valid;
  logic [FABRIC_ID_W-1:0]    east_fill_id;
  logic [DATA_W-1:0]         east_fill_data;
  logic [SLICES-1:0]         slice_fill_valid;
  logic [FABRIC_ID_W-1:0]    slice_fill_id [SLICES];
  logic [DATA_W-1:0]         slice_fill_data [SLICES];

  logic [PSEL_W-1:0]         selector;
  logic [SLICES-1:0]         follower_rank5;
  logic [WAYS-1:0]           slice_core_way_mask [SLICES];
  logic [WAYS-1:0]           slice_stash_way_mask [SLICES];
  logic                      ring_start;
  logic                      ring_start_write;
  logic [RING_ADDR_W-1:0]    ring_start_addr;
  logic [RING_REG_W-1:0]     ring_start_data;
  logic                      ring_sync_idle;
  logic                      ring_done;
  logic [RING_REG_W-1:0]     ring_done_data;
  logic                      access_valid;
  logic                      access_write;
  logic [RING_ADDR_W-1:0]    access_addr;
  logic [RING_REG_W-1:0]     access_data;
  logic [RING_REG_W-1:0]     access_read_data;

  // resets, one synchronizer per region of the strip
  reset_sync u_reset_sync_north_middle (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_sync(middle_north_rst_n)
  );

  reset_sync u_reset_sync_south_middle (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_sync(middle_south_rst_n)
  );

  for (genvar s = 0; s < SLICES; s++) begin : gen_slice_reset
    reset_sync u_reset_sync_north (
      .clk(clk),
      .rst_n(rst_n),
      .rst_n_sync(north_rst_n[s])
    );

    reset_sync u_reset_sync_south (
      .clk(clk),
      .rst_n(rst_n),
      .rst_n_sync(south_rst_n[s])
    );
  end

  reset_sync u_reset_sync_ring (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .rst_n_sync(ring_domain_rst_n)
  );

  // each hub stands above or below the middle slice of its half
  for (genvar h = 0; h < HALVES; h++) begin : gen_hub_reset
    assign hub_rst_n[h] = north_rst_n[WEST_SLICES * h + WEST_SLICES / 2];
    assign south_hub_rst_n[h] = south_rst_n[WEST_SLICES * h + WEST_SLICES / 2];
  end

  // core ports
  assign core_req_valid[0] = core0_req_valid;
  assign core_req_addr[0] = core0_req_addr;
  assign core_req_write[0] = core0_req_write;
  assign core_req_data[0] = core0_req_data;
  assign core_req_id[0] = core0_req_id;
  assign core0_req_ready = core_req_ready[0];
  assign core0_rsp_valid = core_rsp_valid[0];
  assign core0_rsp_data = core_rsp_data[0];
  assign core0_rsp_id = core_rsp_id[0];

  assign core_req_valid[1] = core1_req_valid;
  assign core_req_addr[1] = core1_req_addr;
  assign core_req_write[1] = core1_req_write;
  assign core_req_data[1] = core1_req_data;
  assign core_req_id[1] = core1_req_id;
  assign core1_req_ready = core_req_ready[1];
  assign core1_rsp_valid = core_rsp_valid[1];
  assign core1_rsp_data = core_rsp_data[1];
  assign core1_rsp_id = core_rsp_id[1];

  assign core_req_valid[2] = core2_req_valid;
  assign core_req_addr[2] = core2_req_addr;
  assign core_req_write[2] = core2_req_write;
  assign core_req_data[2] = core2_req_data;
  assign core_req_id[2] = core2_req_id;
  assign core2_req_ready = core_req_ready[2];
  assign core2_rsp_valid = core_rsp_valid[2];
  assign core2_rsp_data = core_rsp_data[2];
  assign core2_rsp_id = core_rsp_id[2];

  assign core_req_valid[3] = core3_req_valid;
  assign core_req_addr[3] = core3_req_addr;
  assign core_req_write[3] = core3_req_write;
  assign core_req_data[3] = core3_req_data;
  assign core_req_id[3] = core3_req_id;
  assign core3_req_ready = core_req_ready[3];
  assign core3_rsp_valid = core_rsp_valid[3];
  assign core3_rsp_data = core_rsp_data[3];
  assign core3_rsp_id = core_rsp_id[3];

  assign core_req_valid[4] = core4_req_valid;
  assign core_req_addr[4] = core4_req_addr;
  assign core_req_write[4] = core4_req_write;
  assign core_req_data[4] = core4_req_data;
  assign core_req_id[4] = core4_req_id;
  assign core4_req_ready = core_req_ready[4];
  assign core4_rsp_valid = core_rsp_valid[4];
  assign core4_rsp_data = core_rsp_data[4];
  assign core4_rsp_id = core_rsp_id[4];

  assign core_req_valid[5] = core5_req_valid;
  assign core_req_addr[5] = core5_req_addr;
  assign core_req_write[5] = core5_req_write;
  assign core_req_data[5] = core5_req_data;
  assign core_req_id[5] = core5_req_id;
  assign core5_req_ready = core_req_ready[5];
  assign core5_rsp_valid = core_rsp_valid[5];
  assign core5_rsp_data = core_rsp_data[5];
  assign core5_rsp_id = core_rsp_id[5];

  assign core_req_valid[6] = core6_req_valid;
  assign core_req_addr[6] = core6_req_addr;
  assign core_req_write[6] = core6_req_write;
  assign core_req_data[6] = core6_req_data;
  assign core_req_id[6] = core6_req_id;
  assign core6_req_ready = core_req_ready[6];
  assign core6_rsp_valid = core_rsp_valid[6];
  assign core6_rsp_data = core_rsp_data[6];
  assign core6_rsp_id = core_rsp_id[6];

  assign core_req_valid[7] = core7_req_valid;
  assign core_req_addr[7] = core7_req_addr;
  assign core_req_write[7] = core7_req_write;
  assign core_req_data[7] = core7_req_data;
  assign core_req_id[7] = core7_req_id;
  assign core7_req_ready = core_req_ready[7];
  assign core7_rsp_valid = core_rsp_valid[7];
  assign core7_rsp_data = core_rsp_data[7];
  assign core7_rsp_id = core_rsp_id[7];

  for (genvar n = 0; n < CORES; n++) begin : gen_core
    localparam int HALF = n / HALF_CORES;

    logic [REQ_ID_W-1:0] merge_id [HALVES];
    logic [DATA_W-1:0]   merge_data [HALVES];

    reset_sync u_reset_sync_core (
      .clk(clk),
      .rst_n(rst_n),
      .rst_n_sync(core_rst_n[n])
    );

    core_ingress u_core_ingress (
      .clk(clk),
      .rst_n(core_rst_n[n]),
      .scan_en(scan_en),
      .init_done(init_done),
      .req_valid(core_req_valid[n]),
      .req_ready(core_req_ready[n]),
      .req_addr(core_req_addr[n]),
      .req_write(core_req_write[n]),
      .req_data(core_req_data[n]),
      .req_id(core_req_id[n]),
      .relay_ready(core_relay_ready[n]),
      .relay_valid(core_relay_valid[n]),
      .relay_half(core_relay_half[n]),
      .relay_target(core_relay_target[n]),
      .relay_payload(core_relay_payload[n])
    );

    request_relay #(
      .PAYLOAD_W(CORE_PAYLOAD_W)
    ) u_relay (
      .clk(clk),
      .rst_n(hub_rst_n[HALF]),
      .scan_en(scan_en),
      .in_valid(core_relay_valid[n]),
      .in_ready(core_relay_ready[n]),
      .in_half(core_relay_half[n]),
      .in_target(core_relay_target[n]),
      .in_payload(core_relay_payload[n]),
      .out_valid(core_offer_valid[n]),
      .out_ready(core_offer_ready[n]),
      .out_target(core_offer_target[n]),
      .out_payload(core_offer_payload[n])
    );

    for (genvar h = 0; h < HALVES; h++) begin : gen_merge_input
      assign merge_id[h] = track_id[h][n];
      assign merge_data[h] = track_data[h][n];
    end

    response_merge u_response_merge (
      .clk(clk),
      .rst_n(hub_rst_n[HALF]),
      .port_rst_n(core_rst_n[n]),
      .scan_en(scan_en),
      .grant(response_grant_any[n]),
      .head_id(merge_id),
      .head_data(merge_data),
      .stop(response_stop[n]),
      .rsp_valid(core_rsp_valid[n]),
      .rsp_id(core_rsp_id[n]),
      .rsp_data(core_rsp_data[n])
    );
  end

  // stash ports
  assign stash_port_valid = {stash1_valid, stash0_valid};
  assign stash_port_addr[0] = stash0_addr;
  assign stash_port_addr[1] = stash1_addr;
  assign stash_port_data[0] = stash0_data;
  assign stash_port_data[1] = stash1_data;
  assign stash_port_last = {stash1_last, stash0_last};
  assign stash0_credit = stash_port_credit[0];
  assign stash1_credit = stash_port_credit[1];

  for (genvar p = 0; p < STASH_PORTS; p++) begin : gen_stash
    localparam int HALF = p / HALF_STASH_PORTS;

    reset_sync u_reset_sync_stash (
      .clk(clk),
      .rst_n(rst_n),
      .rst_n_sync(stash_rst_n[p])
    );

    stash_ingress u_stash_ingress (
      .clk(clk),
      .rst_n(stash_rst_n[p]),
      .scan_en(scan_en),
      .init_done(init_done),
      .stash_valid(stash_port_valid[p]),
      .stash_addr(stash_port_addr[p]),
      .stash_data(stash_port_data[p]),
      .stash_last(stash_port_last[p]),
      .stash_credit(stash_port_credit[p]),
      .lines_done(stash_lines_done[p]),
      .relay_ready(stash_relay_ready[p]),
      .relay_valid(stash_relay_valid[p]),
      .relay_half(stash_relay_half[p]),
      .relay_target(stash_relay_target[p]),
      .relay_payload(stash_relay_payload[p])
    );

    request_relay #(
      .PAYLOAD_W(STASH_PAYLOAD_W)
    ) u_relay (
      .clk(clk),
      .rst_n(south_hub_rst_n[HALF]),
      .scan_en(scan_en),
      .in_valid(stash_relay_valid[p]),
      .in_ready(stash_relay_ready[p]),
      .in_half(stash_relay_half[p]),
      .in_target(stash_relay_target[p]),
      .in_payload(stash_relay_payload[p]),
      .out_valid(stash_offer_valid[p]),
      .out_ready(stash_offer_ready[p]),
      .out_target(stash_offer_target[p]),
      .out_payload(stash_offer_payload[p])
    );
  end

  // stash credits: lines written, gathered beside each slice and then at mid-strip
  stash_done_gather u_stash_done_gather (
    .clk(clk),
    .rst_n(middle_south_rst_n),
    .slice_rst_n(south_rst_n),
    .stash_done(bank_stash_done),
    .lines_done(stash_lines_done)
  );

  // hubs of each half: a lane for each core and stash port, and the response arbiters and captures
  for (genvar h = 0; h < HALVES; h++) begin : gen_half
    logic [REQ_ID_W-1:0] half_rsp_id [HALF_BANKS];
    logic [DATA_W-1:0]   half_rsp_data [HALF_BANKS];
    logic [REQ_ID_W-1:0] half_track_id [CORES];
    logic [DATA_W-1:0]   half_track_data [CORES];

    for (genvar n = 0; n < CORES; n++) begin : gen_core_lane
      core_lane u_lane (
        .clk(clk),
        .rst_n(hub_rst_n[h]),
        .scan_en(scan_en),
        .in_valid(core_offer_valid[n][h]),
        .in_ready(core_offer_ready[n][h]),
        .in_target(core_offer_target[n]),
        .in_payload(core_offer_payload[n]),
        .request(core_lane_request[h][n]),
        .payload(core_lane_payload[h][n]),
        .grant(core_lane_grant[h][n])
      );

      for (genvar b = 0; b < HALF_BANKS; b++) begin : gen_grant
        assign core_lane_grant[h][n][b] = core_grant[HALF_BANKS * h + b][n];
      end
    end

    for (genvar p = 0; p < STASH_PORTS; p++) begin : gen_stash_lane
      request_lane #(
        .PAYLOAD_W(STASH_PAYLOAD_W),
        .TARGETS(HALF_BANKS)
      ) u_lane (
        .clk(clk),
        .rst_n(south_hub_rst_n[h]),
        .scan_en(scan_en),
        .in_valid(stash_offer_valid[p][h]),
        .in_target(stash_offer_target[p]),
        .in_payload(stash_offer_payload[p]),
        .in_ready(stash_offer_ready[p][h]),
        .out_request(stash_lane_request[h][p]),
        .out_payload(stash_lane_payload[h][p]),
        .grant(stash_lane_grant[h][p])
      );

      for (genvar b = 0; b < HALF_BANKS; b++) begin : gen_grant
        assign stash_lane_grant[h][p][b] = stash_grant[HALF_BANKS * h + b][p];
      end
    end

    for (genvar b = 0; b < HALF_BANKS; b++) begin : gen_head
      assign half_rsp_id[b] = bank_rsp_id_array[HALF_BANKS * h + b];
      assign half_rsp_data[b] = bank_rsp_data_array[HALF_BANKS * h + b];
    end

    send_track u_send_track (
      .clk(clk),
      .rst_n(hub_rst_n[h]),
      .scan_en(scan_en),
      .grant(response_grant[h]),
      .rsp_id(half_rsp_id),
      .rsp_data(half_rsp_data),
      .sent_next(sent_next[h]),
      .sent_now(sent_now[h]),
      .port_id(half_track_id),
      .port_data(half_track_data)
    );

    for (genvar n = 0; n < CORES; n++) begin : gen_port
      response_arbiter #(
        .PORT(n)
      ) u_response_arbiter (
        .clk(clk),
        .rst_n(hub_rst_n[h]),
        .rsp_ahead(bank_rsp_ahead[12*HALF_BANKS*h +: 12*HALF_BANKS]),
        .sent_now(sent_now[h]),
        .sent_next(sent_next[h]),
        .stop(response_stop[n][h]),
        .grant(response_grant[h][n]),
        .grant_any(response_grant_any[n][h])
      );

      assign track_id[h][n] = half_track_id[n];
      assign track_data[h][n] = half_track_data[n];
    end
  end

  // arbiters of each bank, the core's at the hub of its half and the stash's below the bank
  for (genvar g = 0; g < BANK_COUNT; g++) begin : gen_bank
    localparam int HALF = g / HALF_BANKS;
    localparam int INDEX = g % HALF_BANKS;

    logic [CORES-1:0]       core_request;
    logic [STASH_PORTS-1:0] stash_request;
    logic [CORES-1:0]       send_grant;

    for (genvar n = 0; n < CORES; n++) begin : gen_core_request
      assign core_request[n] = core_lane_request[HALF][n][INDEX];
      assign send_grant[n] = response_grant[HALF][n][INDEX];
    end

    for (genvar p = 0; p < STASH_PORTS; p++) begin : gen_stash_request
      assign stash_request[p] = stash_lane_request[HALF][p][INDEX];
    end

    bank_arbiter u_bank_arbiter (
      .clk(clk),
      .rst_n(hub_rst_n[HALF]),
      .lane_request(core_request),
      .lane_payload(core_lane_payload[HALF]),
      .grant(core_grant[g]),
      .core_free(bank_core_free[g]),
      .bus_valid(bus_valid[g]),
      .bus_addr(bus_addr[g]),
      .bus_beat(bus_beat[g]),
      .bus_write(bus_write[g]),
      .bus_data(bus_data[g]),
      .bus_id(bus_id[g]),
      .bus_port(bus_port[g])
    );

    bank_request_stage u_request_stage (
      .clk(clk),
      .rst_n(north_rst_n[g / BANKS]),
      .scan_en(scan_en),
      .bus_valid(bus_valid[g]),
      .bus_addr(bus_addr[g]),
      .bus_beat(bus_beat[g]),
      .bus_write(bus_write[g]),
      .bus_data(bus_data[g]),
      .bus_id(bus_id[g]),
      .bus_port(bus_port[g]),
      .core_free(bank_core_free[g]),
      .core_valid(bank_core_valid[g]),
      .core_addr(bank_core_addr[BANK_ADDR_W*g +: BANK_ADDR_W]),
      .core_beat(bank_core_beat[BEAT_W*g +: BEAT_W]),
      .core_write(bank_core_write[g]),
      .core_data(bank_core_data[DATA_W*g +: DATA_W]),
      .core_id(bank_core_id[REQ_ID_W*g +: REQ_ID_W]),
      .core_port(bank_core_port[CORE_W*g +: CORE_W])
    );

    stash_arbiter u_stash_arbiter (
      .clk(clk),
      .rst_n(south_rst_n[g / BANKS]),
      .lane_request(stash_request),
      .lane_payload(stash_lane_payload[HALF]),
      .grant(stash_grant[g]),
      .stash_free(bank_stash_free[g]),
      .stash_valid(bank_stash_valid[g]),
      .stash_addr(bank_stash_addr[BANK_ADDR_W*g +: BANK_ADDR_W]),
      .stash_port(bank_stash_port[g]),
      .stash_data(bank_stash_data[DATA_W*g +: DATA_W]),
      .stash_last(bank_stash_last[g])
    );

    response_send u_response_send (
      .clk(clk),
      .rst_n(north_rst_n[g / BANKS]),
      .grant(send_grant),
      .rsp_send(bank_rsp_send[g])
    );

    assign bank_fabric_beat[g] = {bank_fabric_kind[FABRIC_KIND_W*g +: FABRIC_KIND_W], bank_fabric_addr[LINE_W*g +: LINE_W], bank_fabric_id[FABRIC_ID_W*g +: FABRIC_ID_W], bank_fabric_last[g], bank_fabric_data[DATA_W*g +: DATA_W]};
    assign bank_rsp_id_array[g] = bank_rsp_id[REQ_ID_W*g +: REQ_ID_W];
    assign bank_rsp_data_array[g] = bank_rsp_data[DATA_W*g +: DATA_W];
  end

  // fills: the broadcast from mid-strip is registered again at each stash port, one stage a half
  fill_stage u_fill_west (
    .clk(clk),
    .rst_n(south_hub_rst_n[0]),
    .in_valid(fill_valid),
    .in_id(fill_id),
    .in_data(fill_data),
    .out_valid(west_fill_valid),
    .out_id(west_fill_id),
    .out_data(west_fill_data)
  );

  fill_stage u_fill_east (
    .clk(clk),
    .rst_n(south_hub_rst_n[1]),
    .in_valid(fill_valid),
    .in_id(fill_id),
    .in_data(fill_data),
    .out_valid(east_fill_valid),
    .out_id(east_fill_id),
    .out_data(east_fill_data)
  );

  for (genvar s = 0; s < SLICES; s++) begin : gen_fill
    if (s < WEST_SLICES) begin : gen_west
      assign slice_fill_valid[s] = west_fill_valid;
      assign slice_fill_id[s] = west_fill_id;
      assign slice_fill_data[s] = west_fill_data;
    end else begin : gen_east
      assign slice_fill_valid[s] = east_fill_valid;
      assign slice_fill_id[s] = east_fill_id;
      assign slice_fill_data[s] = east_fill_data;
    end
  end

  // slices
  cache_slice u_slice0 (
    .clk(clk),
    .rst_n(rst_n),
    .slice_id(SLICE_W'(0)),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .core_valid(bank_core_valid[BANKS*0 +: BANKS]),
    .core_addr(bank_core_addr[BANKS*BANK_ADDR_W*0 +: BANKS*BANK_ADDR_W]),
    .core_beat(bank_core_beat[BANKS*BEAT_W*0 +: BANKS*BEAT_W]),
    .core_write(bank_core_write[BANKS*0 +: BANKS]),
    .core_data(bank_core_data[BANKS*DATA_W*0 +: BANKS*DATA_W]),
    .core_id(bank_core_id[BANKS*REQ_ID_W*0 +: BANKS*REQ_ID_W]),
    .core_port(bank_core_port[BANKS*CORE_W*0 +: BANKS*CORE_W]),
    .core_free(bank_core_free[BANKS*0 +: BANKS]),
    .stash_valid(bank_stash_valid[BANKS*0 +: BANKS]),
    .stash_addr(bank_stash_addr[BANKS*BANK_ADDR_W*0 +: BANKS*BANK_ADDR_W]),
    .stash_port(bank_stash_port[BANKS*0 +: BANKS]),
    .stash_data(bank_stash_data[BANKS*DATA_W*0 +: BANKS*DATA_W]),
    .stash_last(bank_stash_last[BANKS*0 +: BANKS]),
    .stash_free(bank_stash_free[BANKS*0 +: BANKS]),
    .stash_done(bank_stash_done[BANKS*STASH_PORTS*0 +: BANKS*STASH_PORTS]),
    .fill_valid(slice_fill_valid[0]),
    .fill_id(slice_fill_id[0]),
    .fill_data(slice_fill_data[0]),
    .fabric_valid(bank_fabric_valid[BANKS*0 +: BANKS]),
    .fabric_ready(bank_fabric_ready[BANKS*0 +: BANKS]),
    .fabric_kind(bank_fabric_kind[BANKS*FABRIC_KIND_W*0 +: BANKS*FABRIC_KIND_W]),
    .fabric_addr(bank_fabric_addr[BANKS*LINE_W*0 +: BANKS*LINE_W]),
    .fabric_id(bank_fabric_id[BANKS*FABRIC_ID_W*0 +: BANKS*FABRIC_ID_W]),
    .fabric_data(bank_fabric_data[BANKS*DATA_W*0 +: BANKS*DATA_W]),
    .fabric_last(bank_fabric_last[BANKS*0 +: BANKS]),
    .rsp_valid(bank_rsp_valid[BANKS*0 +: BANKS]),
    .rsp_id(bank_rsp_id[BANKS*REQ_ID_W*0 +: BANKS*REQ_ID_W]),
    .rsp_port(bank_rsp_port[BANKS*CORE_W*0 +: BANKS*CORE_W]),
    .rsp_data(bank_rsp_data[BANKS*DATA_W*0 +: BANKS*DATA_W]),
    .rsp_send(bank_rsp_send[BANKS*0 +: BANKS]),
    .rsp_ahead(bank_rsp_ahead[BANKS*12*0 +: BANKS*12]),
    .core_way_mask(slice_core_way_mask[0]),
    .stash_way_mask(slice_stash_way_mask[0]),
    .follower_rank5(follower_rank5[0]),
    .duel_mru_miss(bank_duel_mru_miss[BANKS*0 +: BANKS]),
    .duel_alt_miss(bank_duel_alt_miss[BANKS*0 +: BANKS]),
    .parity_error(bank_parity_error[BANKS*0 +: BANKS]),
    .init_done(slice_init_done[0])
  );

  cache_slice u_slice1 (
    .clk(clk),
    .rst_n(rst_n),
    .slice_id(SLICE_W'(1)),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .core_valid(bank_core_valid[BANKS*1 +: BANKS]),
    .core_addr(bank_core_addr[BANKS*BANK_ADDR_W*1 +: BANKS*BANK_ADDR_W]),
    .core_beat(bank_core_beat[BANKS*BEAT_W*1 +: BANKS*BEAT_W]),
    .core_write(bank_core_write[BANKS*1 +: BANKS]),
    .core_data(bank_core_data[BANKS*DATA_W*1 +: BANKS*DATA_W]),
    .core_id(bank_core_id[BANKS*REQ_ID_W*1 +: BANKS*REQ_ID_W]),
    .core_port(bank_core_port[BANKS*CORE_W*1 +: BANKS*CORE_W]),
    .core_free(bank_core_free[BANKS*1 +: BANKS]),
    .stash_valid(bank_stash_valid[BANKS*1 +: BANKS]),
    .stash_addr(bank_stash_addr[BANKS*BANK_ADDR_W*1 +: BANKS*BANK_ADDR_W]),
    .stash_port(bank_stash_port[BANKS*1 +: BANKS]),
    .stash_data(bank_stash_data[BANKS*DATA_W*1 +: BANKS*DATA_W]),
    .stash_last(bank_stash_last[BANKS*1 +: BANKS]),
    .stash_free(bank_stash_free[BANKS*1 +: BANKS]),
    .stash_done(bank_stash_done[BANKS*STASH_PORTS*1 +: BANKS*STASH_PORTS]),
    .fill_valid(slice_fill_valid[1]),
    .fill_id(slice_fill_id[1]),
    .fill_data(slice_fill_data[1]),
    .fabric_valid(bank_fabric_valid[BANKS*1 +: BANKS]),
    .fabric_ready(bank_fabric_ready[BANKS*1 +: BANKS]),
    .fabric_kind(bank_fabric_kind[BANKS*FABRIC_KIND_W*1 +: BANKS*FABRIC_KIND_W]),
    .fabric_addr(bank_fabric_addr[BANKS*LINE_W*1 +: BANKS*LINE_W]),
    .fabric_id(bank_fabric_id[BANKS*FABRIC_ID_W*1 +: BANKS*FABRIC_ID_W]),
    .fabric_data(bank_fabric_data[BANKS*DATA_W*1 +: BANKS*DATA_W]),
    .fabric_last(bank_fabric_last[BANKS*1 +: BANKS]),
    .rsp_valid(bank_rsp_valid[BANKS*1 +: BANKS]),
    .rsp_id(bank_rsp_id[BANKS*REQ_ID_W*1 +: BANKS*REQ_ID_W]),
    .rsp_port(bank_rsp_port[BANKS*CORE_W*1 +: BANKS*CORE_W]),
    .rsp_data(bank_rsp_data[BANKS*DATA_W*1 +: BANKS*DATA_W]),
    .rsp_send(bank_rsp_send[BANKS*1 +: BANKS]),
    .rsp_ahead(bank_rsp_ahead[BANKS*12*1 +: BANKS*12]),
    .core_way_mask(slice_core_way_mask[1]),
    .stash_way_mask(slice_stash_way_mask[1]),
    .follower_rank5(follower_rank5[1]),
    .duel_mru_miss(bank_duel_mru_miss[BANKS*1 +: BANKS]),
    .duel_alt_miss(bank_duel_alt_miss[BANKS*1 +: BANKS]),
    .parity_error(bank_parity_error[BANKS*1 +: BANKS]),
    .init_done(slice_init_done[1])
  );

  cache_slice u_slice2 (
    .clk(clk),
    .rst_n(rst_n),
    .slice_id(SLICE_W'(2)),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .core_valid(bank_core_valid[BANKS*2 +: BANKS]),
    .core_addr(bank_core_addr[BANKS*BANK_ADDR_W*2 +: BANKS*BANK_ADDR_W]),
    .core_beat(bank_core_beat[BANKS*BEAT_W*2 +: BANKS*BEAT_W]),
    .core_write(bank_core_write[BANKS*2 +: BANKS]),
    .core_data(bank_core_data[BANKS*DATA_W*2 +: BANKS*DATA_W]),
    .core_id(bank_core_id[BANKS*REQ_ID_W*2 +: BANKS*REQ_ID_W]),
    .core_port(bank_core_port[BANKS*CORE_W*2 +: BANKS*CORE_W]),
    .core_free(bank_core_free[BANKS*2 +: BANKS]),
    .stash_valid(bank_stash_valid[BANKS*2 +: BANKS]),
    .stash_addr(bank_stash_addr[BANKS*BANK_ADDR_W*2 +: BANKS*BANK_ADDR_W]),
    .stash_port(bank_stash_port[BANKS*2 +: BANKS]),
    .stash_data(bank_stash_data[BANKS*DATA_W*2 +: BANKS*DATA_W]),
    .stash_last(bank_stash_last[BANKS*2 +: BANKS]),
    .stash_free(bank_stash_free[BANKS*2 +: BANKS]),
    .stash_done(bank_stash_done[BANKS*STASH_PORTS*2 +: BANKS*STASH_PORTS]),
    .fill_valid(slice_fill_valid[2]),
    .fill_id(slice_fill_id[2]),
    .fill_data(slice_fill_data[2]),
    .fabric_valid(bank_fabric_valid[BANKS*2 +: BANKS]),
    .fabric_ready(bank_fabric_ready[BANKS*2 +: BANKS]),
    .fabric_kind(bank_fabric_kind[BANKS*FABRIC_KIND_W*2 +: BANKS*FABRIC_KIND_W]),
    .fabric_addr(bank_fabric_addr[BANKS*LINE_W*2 +: BANKS*LINE_W]),
    .fabric_id(bank_fabric_id[BANKS*FABRIC_ID_W*2 +: BANKS*FABRIC_ID_W]),
    .fabric_data(bank_fabric_data[BANKS*DATA_W*2 +: BANKS*DATA_W]),
    .fabric_last(bank_fabric_last[BANKS*2 +: BANKS]),
    .rsp_valid(bank_rsp_valid[BANKS*2 +: BANKS]),
    .rsp_id(bank_rsp_id[BANKS*REQ_ID_W*2 +: BANKS*REQ_ID_W]),
    .rsp_port(bank_rsp_port[BANKS*CORE_W*2 +: BANKS*CORE_W]),
    .rsp_data(bank_rsp_data[BANKS*DATA_W*2 +: BANKS*DATA_W]),
    .rsp_send(bank_rsp_send[BANKS*2 +: BANKS]),
    .rsp_ahead(bank_rsp_ahead[BANKS*12*2 +: BANKS*12]),
    .core_way_mask(slice_core_way_mask[2]),
    .stash_way_mask(slice_stash_way_mask[2]),
    .follower_rank5(follower_rank5[2]),
    .duel_mru_miss(bank_duel_mru_miss[BANKS*2 +: BANKS]),
    .duel_alt_miss(bank_duel_alt_miss[BANKS*2 +: BANKS]),
    .parity_error(bank_parity_error[BANKS*2 +: BANKS]),
    .init_done(slice_init_done[2])
  );

  cache_slice u_slice3 (
    .clk(clk),
    .rst_n(rst_n),
    .slice_id(SLICE_W'(3)),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .core_valid(bank_core_valid[BANKS*3 +: BANKS]),
    .core_addr(bank_core_addr[BANKS*BANK_ADDR_W*3 +: BANKS*BANK_ADDR_W]),
    .core_beat(bank_core_beat[BANKS*BEAT_W*3 +: BANKS*BEAT_W]),
    .core_write(bank_core_write[BANKS*3 +: BANKS]),
    .core_data(bank_core_data[BANKS*DATA_W*3 +: BANKS*DATA_W]),
    .core_id(bank_core_id[BANKS*REQ_ID_W*3 +: BANKS*REQ_ID_W]),
    .core_port(bank_core_port[BANKS*CORE_W*3 +: BANKS*CORE_W]),
    .core_free(bank_core_free[BANKS*3 +: BANKS]),
    .stash_valid(bank_stash_valid[BANKS*3 +: BANKS]),
    .stash_addr(bank_stash_addr[BANKS*BANK_ADDR_W*3 +: BANKS*BANK_ADDR_W]),
    .stash_port(bank_stash_port[BANKS*3 +: BANKS]),
    .stash_data(bank_stash_data[BANKS*DATA_W*3 +: BANKS*DATA_W]),
    .stash_last(bank_stash_last[BANKS*3 +: BANKS]),
    .stash_free(bank_stash_free[BANKS*3 +: BANKS]),
    .stash_done(bank_stash_done[BANKS*STASH_PORTS*3 +: BANKS*STASH_PORTS]),
    .fill_valid(slice_fill_valid[3]),
    .fill_id(slice_fill_id[3]),
    .fill_data(slice_fill_data[3]),
    .fabric_valid(bank_fabric_valid[BANKS*3 +: BANKS]),
    .fabric_ready(bank_fabric_ready[BANKS*3 +: BANKS]),
    .fabric_kind(bank_fabric_kind[BANKS*FABRIC_KIND_W*3 +: BANKS*FABRIC_KIND_W]),
    .fabric_addr(bank_fabric_addr[BANKS*LINE_W*3 +: BANKS*LINE_W]),
    .fabric_id(bank_fabric_id[BANKS*FABRIC_ID_W*3 +: BANKS*FABRIC_ID_W]),
    .fabric_data(bank_fabric_data[BANKS*DATA_W*3 +: BANKS*DATA_W]),
    .fabric_last(bank_fabric_last[BANKS*3 +: BANKS]),
    .rsp_valid(bank_rsp_valid[BANKS*3 +: BANKS]),
    .rsp_id(bank_rsp_id[BANKS*REQ_ID_W*3 +: BANKS*REQ_ID_W]),
    .rsp_port(bank_rsp_port[BANKS*CORE_W*3 +: BANKS*CORE_W]),
    .rsp_data(bank_rsp_data[BANKS*DATA_W*3 +: BANKS*DATA_W]),
    .rsp_send(bank_rsp_send[BANKS*3 +: BANKS]),
    .rsp_ahead(bank_rsp_ahead[BANKS*12*3 +: BANKS*12]),
    .core_way_mask(slice_core_way_mask[3]),
    .stash_way_mask(slice_stash_way_mask[3]),
    .follower_rank5(follower_rank5[3]),
    .duel_mru_miss(bank_duel_mru_miss[BANKS*3 +: BANKS]),
    .duel_alt_miss(bank_duel_alt_miss[BANKS*3 +: BANKS]),
    .parity_error(bank_parity_error[BANKS*3 +: BANKS]),
    .init_done(slice_init_done[3])
  );

  cache_slice u_slice4 (
    .clk(clk),
    .rst_n(rst_n),
    .slice_id(SLICE_W'(4)),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_CHAINS*4 +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_CHAINS*4 +: SLICE_CHAINS]),
    .core_valid(bank_core_valid[BANKS*4 +: BANKS]),
    .core_addr(bank_core_addr[BANKS*BANK_ADDR_W*4 +: BANKS*BANK_ADDR_W]),
    .core_beat(bank_core_beat[BANKS*BEAT_W*4 +: BANKS*BEAT_W]),
    .core_write(bank_core_write[BANKS*4 +: BANKS]),
    .core_data(bank_core_data[BANKS*DATA_W*4 +: BANKS*DATA_W]),
    .core_id(bank_core_id[BANKS*REQ_ID_W*4 +: BANKS*REQ_ID_W]),
    .core_port(bank_core_port[BANKS*CORE_W*4 +: BANKS*CORE_W]),
    .core_free(bank_core_free[BANKS*4 +: BANKS]),
    .stash_valid(bank_stash_valid[BANKS*4 +: BANKS]),
    .stash_addr(bank_stash_addr[BANKS*BANK_ADDR_W*4 +: BANKS*BANK_ADDR_W]),
    .stash_port(bank_stash_port[BANKS*4 +: BANKS]),
    .stash_data(bank_stash_data[BANKS*DATA_W*4 +: BANKS*DATA_W]),
    .stash_last(bank_stash_last[BANKS*4 +: BANKS]),
    .stash_free(bank_stash_free[BANKS*4 +: BANKS]),
    .stash_done(bank_stash_done[BANKS*STASH_PORTS*4 +: BANKS*STASH_PORTS]),
    .fill_valid(slice_fill_valid[4]),
    .fill_id(slice_fill_id[4]),
    .fill_data(slice_fill_data[4]),
    .fabric_valid(bank_fabric_valid[BANKS*4 +: BANKS]),
    .fabric_ready(bank_fabric_ready[BANKS*4 +: BANKS]),
    .fabric_kind(bank_fabric_kind[BANKS*FABRIC_KIND_W*4 +: BANKS*FABRIC_KIND_W]),
    .fabric_addr(bank_fabric_addr[BANKS*LINE_W*4 +: BANKS*LINE_W]),
    .fabric_id(bank_fabric_id[BANKS*FABRIC_ID_W*4 +: BANKS*FABRIC_ID_W]),
    .fabric_data(bank_fabric_data[BANKS*DATA_W*4 +: BANKS*DATA_W]),
    .fabric_last(bank_fabric_last[BANKS*4 +: BANKS]),
    .rsp_valid(bank_rsp_valid[BANKS*4 +: BANKS]),
    .rsp_id(bank_rsp_id[BANKS*REQ_ID_W*4 +: BANKS*REQ_ID_W]),
    .rsp_port(bank_rsp_port[BANKS*CORE_W*4 +: BANKS*CORE_W]),
    .rsp_data(bank_rsp_data[BANKS*DATA_W*4 +: BANKS*DATA_W]),
    .rsp_send(bank_rsp_send[BANKS*4 +: BANKS]),
    .rsp_ahead(bank_rsp_ahead[BANKS*12*4 +: BANKS*12]),
    .core_way_mask(slice_core_way_mask[4]),
    .stash_way_mask(slice_stash_way_mask[4]),
    .follower_rank5(follower_rank5[4]),
    .duel_mru_miss(bank_duel_mru_miss[BANKS*4 +: BANKS]),
    .duel_alt_miss(bank_duel_alt_miss[BANKS*4 +: BANKS]),
    .parity_error(bank_parity_error[BANKS*4 +: BANKS]),
    .init_done(slice_init_done[4])
  );

  cache_slice u_slice5 (
    .clk(clk),
    .rst_n(rst_n),
    .slice_id(SLICE_W'(5)),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_CHAINS*5 +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_CHAINS*5 +: SLICE_CHAINS]),
    .core_valid(bank_core_valid[BANKS*5 +: BANKS]),
    .core_addr(bank_core_addr[BANKS*BANK_ADDR_W*5 +: BANKS*BANK_ADDR_W]),
    .core_beat(bank_core_beat[BANKS*BEAT_W*5 +: BANKS*BEAT_W]),
    .core_write(bank_core_write[BANKS*5 +: BANKS]),
    .core_data(bank_core_data[BANKS*DATA_W*5 +: BANKS*DATA_W]),
    .core_id(bank_core_id[BANKS*REQ_ID_W*5 +: BANKS*REQ_ID_W]),
    .core_port(bank_core_port[BANKS*CORE_W*5 +: BANKS*CORE_W]),
    .core_free(bank_core_free[BANKS*5 +: BANKS]),
    .stash_valid(bank_stash_valid[BANKS*5 +: BANKS]),
    .stash_addr(bank_stash_addr[BANKS*BANK_ADDR_W*5 +: BANKS*BANK_ADDR_W]),
    .stash_port(bank_stash_port[BANKS*5 +: BANKS]),
    .stash_data(bank_stash_data[BANKS*DATA_W*5 +: BANKS*DATA_W]),
    .stash_last(bank_stash_last[BANKS*5 +: BANKS]),
    .stash_free(bank_stash_free[BANKS*5 +: BANKS]),
    .stash_done(bank_stash_done[BANKS*STASH_PORTS*5 +: BANKS*STASH_PORTS]),
    .fill_valid(slice_fill_valid[5]),
    .fill_id(slice_fill_id[5]),
    .fill_data(slice_fill_data[5]),
    .fabric_valid(bank_fabric_valid[BANKS*5 +: BANKS]),
    .fabric_ready(bank_fabric_ready[BANKS*5 +: BANKS]),
    .fabric_kind(bank_fabric_kind[BANKS*FABRIC_KIND_W*5 +: BANKS*FABRIC_KIND_W]),
    .fabric_addr(bank_fabric_addr[BANKS*LINE_W*5 +: BANKS*LINE_W]),
    .fabric_id(bank_fabric_id[BANKS*FABRIC_ID_W*5 +: BANKS*FABRIC_ID_W]),
    .fabric_data(bank_fabric_data[BANKS*DATA_W*5 +: BANKS*DATA_W]),
    .fabric_last(bank_fabric_last[BANKS*5 +: BANKS]),
    .rsp_valid(bank_rsp_valid[BANKS*5 +: BANKS]),
    .rsp_id(bank_rsp_id[BANKS*REQ_ID_W*5 +: BANKS*REQ_ID_W]),
    .rsp_port(bank_rsp_port[BANKS*CORE_W*5 +: BANKS*CORE_W]),
    .rsp_data(bank_rsp_data[BANKS*DATA_W*5 +: BANKS*DATA_W]),
    .rsp_send(bank_rsp_send[BANKS*5 +: BANKS]),
    .rsp_ahead(bank_rsp_ahead[BANKS*12*5 +: BANKS*12]),
    .core_way_mask(slice_core_way_mask[5]),
    .stash_way_mask(slice_stash_way_mask[5]),
    .follower_rank5(follower_rank5[5]),
    .duel_mru_miss(bank_duel_mru_miss[BANKS*5 +: BANKS]),
    .duel_alt_miss(bank_duel_alt_miss[BANKS*5 +: BANKS]),
    .parity_error(bank_parity_error[BANKS*5 +: BANKS]),
    .init_done(slice_init_done[5])
  );

  // fabric
  fabric_egress u_fabric_egress (
    .clk(clk),
    .rst_n(middle_south_rst_n),
    .stage_rst_n(south_rst_n),
    .scan_en(scan_en),
    .bank_valid(bank_fabric_valid),
    .bank_beat(bank_fabric_beat),
    .bank_ready(bank_fabric_ready),
    .fabric_out_valid(fabric_out_valid),
    .fabric_out_ready(fabric_out_ready),
    .fabric_out_kind(fabric_out_kind),
    .fabric_out_addr(fabric_out_addr),
    .fabric_out_id(fabric_out_id),
    .fabric_out_data(fabric_out_data),
    .fabric_out_last(fabric_out_last)
  );

  fabric_ingress u_fabric_ingress (
    .clk(clk),
    .rst_n(middle_south_rst_n),
    .drain_done(drain_done),
    .fabric_in_valid(fabric_in_valid),
    .fabric_in_ready(fabric_in_ready),
    .fabric_in_id(fabric_in_id),
    .fabric_in_data(fabric_in_data),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .fill_data(fill_data)
  );

  // initialization
  init_control u_init_control (
    .clk(clk),
    .rst_n(middle_north_rst_n),
    .slice_rst_n(north_rst_n),
    .slice_init_done(slice_init_done),
    .drain_done(drain_done),
    .init_done(init_done)
  );

  // set dueling
  duel_selector u_duel_selector (
    .clk(clk),
    .rst_n(middle_north_rst_n),
    .slice_rst_n(north_rst_n),
    .mru_miss(bank_duel_mru_miss),
    .alt_miss(bank_duel_alt_miss),
    .selector(selector),
    .follower_rank5(follower_rank5)
  );

  // ring and configuration
  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_domain_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .start(ring_start),
    .start_write(ring_start_write),
    .start_addr(ring_start_addr),
    .start_data(ring_start_data),
    .sync_idle(ring_sync_idle),
    .done(ring_done),
    .done_data(ring_done_data)
  );

  config_sync u_config_sync (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_domain_rst_n),
    .start(ring_start),
    .start_write(ring_start_write),
    .start_addr(ring_start_addr),
    .start_data(ring_start_data),
    .idle(ring_sync_idle),
    .done(ring_done),
    .done_data(ring_done_data),
    .clk(clk),
    .rst_n(middle_north_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_data(access_data),
    .read_data(access_read_data)
  );

  config_registers u_config_registers (
    .clk(clk),
    .rst_n(middle_north_rst_n),
    .slice_rst_n(north_rst_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_data(access_data),
    .read_data(access_read_data),
    .init_done(init_done),
    .selector(selector),
    .parity_error(bank_parity_error),
    .slice_core_way_mask(slice_core_way_mask),
    .slice_stash_way_mask(slice_stash_way_mask)
  );

  // the top's own chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

endmodule
