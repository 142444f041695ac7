module cache_slice
  import masan_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [SLICE_W-1:0]             slice_id,
  input  logic                           scan_en,
  input  logic [SLICE_CHAINS-1:0]        scan_in,
  output logic [SLICE_CHAINS-1:0]        scan_out,
  input  logic [BANKS-1:0]               core_valid,
  input  logic [BANKS*BANK_ADDR_W-1:0]   core_addr,
  input  logic [BANKS*BEAT_W-1:0]        core_beat,
  input  logic [BANKS-1:0]               core_write,
  input  logic [BANKS*DATA_W-1:0]        core_data,
  input  logic [BANKS*REQ_ID_W-1:0]      core_id,
  input  logic [BANKS*CORE_W-1:0]        core_port,
  output logic [BANKS-1:0]               core_free,
  input  logic [BANKS-1:0]               stash_valid,
  input  logic [BANKS*BANK_ADDR_W-1:0]   stash_addr,
  input  logic [BANKS-1:0]               stash_port,
  input  logic [BANKS*DATA_W-1:0]        stash_data,
  input  logic [BANKS-1:0]               stash_last,
  output logic [BANKS-1:0]               stash_free,
  output logic [BANKS*STASH_PORTS-1:0]   stash_done,
  input  logic                           fill_valid,
  input  logic [FABRIC_ID_W-1:0]         fill_id,
  input  logic [DATA_W-1:0]              fill_data,
  output logic [BANKS-1:0]               fabric_valid,
  input  logic [BANKS-1:0]               fabric_ready,
  output logic [BANKS*FABRIC_KIND_W-1:0] fabric_kind,
  output logic [BANKS*LINE_W-1:0]        fabric_addr,
  output logic [BANKS*FABRIC_ID_W-1:0]   fabric_id,
  output logic [BANKS*DATA_W-1:0]        fabric_data,
  output logic [BANKS-1:0]               fabric_last,
  output logic [BANKS-1:0]               rsp_valid,
  output logic [BANKS*REQ_ID_W-1:0]      rsp_id,
  output logic [BANKS*CORE_W-1:0]        rsp_port,
  output logic [BANKS*DATA_W-1:0]        rsp_data,
  input  logic [BANKS-1:0]               rsp_send,
  output logic [BANKS*3*(CORE_W+1)-1:0]  rsp_ahead,
  input  logic [WAYS-1:0]                core_way_mask,
  input  logic [WAYS-1:0]                stash_way_mask,
  input  logic                           follower_rank5,
  output logic [BANKS-1:0]               duel_mru_miss,
  output logic [BANKS-1:0]               duel_alt_miss,
  output logic [BANKS-1:0]               parity_error,
  output logic                           init_done
);

  localparam int AHEAD_W = 3 * (CORE_W + 1);

  logic                   rst_n_sync;
  logic [BANKS-1:0]       fill_valid_in;
  logic [MSHR_W-1:0]      fill_entry_in;
  logic [DATA_W-1:0]      fill_data_in;
  logic [WAYS-1:0]        core_mask_in;
  logic [WAYS-1:0]        stash_mask_in;
  logic [BANKS-1:0]       bank_done;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_sync(rst_n_sync)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // fill input registers
  // the beat's slice and bank are matched ahead of the register to keep the compare out of the
  // banks' issue logic
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      fill_valid_in <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        fill_valid_in[b] <= fill_valid && fill_id[FABRIC_ID_W-1 -: SLICE_W] == slice_id && (BANKS == 1 || fill_id[MSHR_W] == b[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_entry_in <= fill_id[MSHR_W-1:0];
    fill_data_in <= fill_data;
  end

  // way masks arrive late from mid-strip and are registered here before any compare
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      core_mask_in <= 8'hFC;
      stash_mask_in <= 8'h03;
    end else begin
      core_mask_in <= core_way_mask;
      stash_mask_in <= stash_way_mask;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    cache_bank #(
      .BANK(b)
    ) u_bank (
      .clk(clk),
      .rst_n(rst_n_sync),
      .scan_en(scan_en),
      .slice_id(slice_id),
      .core_valid(core_valid[b]),
      .core_addr(core_addr[BANK_ADDR_W*b +: BANK_ADDR_W]),
      .core_beat(core_beat[BEAT_W*b +: BEAT_W]),
      .core_write(core_write[b]),
      .core_data(core_data[DATA_W*b +: DATA_W]),
      .core_id(core_id[REQ_ID_W*b +: REQ_ID_W]),
      .core_port(core_port[CORE_W*b +: CORE_W]),
      .core_free(core_free[b]),
      .stash_valid(stash_valid[b]),
      .stash_addr(stash_addr[BANK_ADDR_W*b +: BANK_ADDR_W]),
      .stash_port(stash_port[b]),
      .stash_data(stash_data[DATA_W*b +: DATA_W]),
      .stash_free(stash_free[b]),
      .stash_done(stash_done[STASH_PORTS*b +: STASH_PORTS]),
      .fill_valid(fill_valid_in[b]),
      .fill_entry(fill_entry_in),
      .fill_data(fill_data_in),
      .fabric_valid(fabric_valid[b]),
      .fabric_ready(fabric_ready[b]),
      .fabric_kind(fabric_kind[FABRIC_KIND_W*b +: FABRIC_KIND_W]),
      .fabric_addr(fabric_addr[LINE_W*b +: LINE_W]),
      .fabric_id(fabric_id[FABRIC_ID_W*b +: FABRIC_ID_W]),
      .fabric_data(fabric_data[DATA_W*b +: DATA_W]),
      .fabric_last(fabric_last[b]),
      .rsp_valid(rsp_valid[b]),
      .rsp_id(rsp_id[REQ_ID_W*b +: REQ_ID_W]),
      .rsp_port(rsp_port[CORE_W*b +: CORE_W]),
      .rsp_data(rsp_data[DATA_W*b +: DATA_W]),
      .rsp_send(rsp_send[b]),
      .rsp_ahead(rsp_ahead[AHEAD_W*b +: AHEAD_W]),
      .core_way_mask(core_mask_in),
      .stash_way_mask(stash_mask_in),
      .follower_rank5(follower_rank5),
      .duel_mru_miss(duel_mru_miss[b]),
      .duel_alt_miss(duel_alt_miss[b]),
      .parity_error(parity_error[b]),
      .init_done(bank_done[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      init_done <= 1'b0;
    end else begin
      init_done <= &bank_done;
    end
  end

endmodule
