module cache_bank
  import masan_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [SLICE_W-1:0]       slice_id,
  input  logic                     core_valid,
  input  logic [BANK_ADDR_W-1:0]   core_addr,
  input  logic [BEAT_W-1:0]        core_beat,
  input  logic                     core_write,
  input  logic [DATA_W-1:0]        core_data,
  input  logic [REQ_ID_W-1:0]      core_id,
  input  logic [CORE_W-1:0]        core_port,
  output logic                     core_free,
  input  logic                     stash_valid,
  input  logic [BANK_ADDR_W-1:0]   stash_addr,
  input  logic                     stash_port,
  input  logic [DATA_W-1:0]        stash_data,
  output logic                     stash_free,
  output logic [STASH_PORTS-1:0]   stash_done,
  input  logic                     fill_valid,
  input  logic [MSHR_W-1:0]        fill_entry,
  input  logic [DATA_W-1:0]        fill_data,
  output logic                     fabric_valid,
  input  logic                     fabric_ready,
  output logic [FABRIC_KIND_W-1:0] fabric_kind,
  output logic [LINE_W-1:0]        fabric_addr,
  output logic [FABRIC_ID_W-1:0]   fabric_id,
  output logic [DATA_W-1:0]        fabric_data,
  output logic                     fabric_last,
  output logic                     rsp_valid,
  output logic [REQ_ID_W-1:0]      rsp_id,
  output logic [CORE_W-1:0]        rsp_port,
  output logic [DATA_W-1:0]        rsp_data,
  input  logic                     rsp_send,
  output logic [3*(CORE_W+1)-1:0]  rsp_ahead,
  input  logic [WAYS-1:0]          core_way_mask,
  input  logic [WAYS-1:0]          stash_way_mask,
  input  logic                     follower_rank5,
  output logic                     duel_mru_miss,
  output logic                     duel_alt_miss,
  output logic                     parity_error,
  output logic                     init_done
);

  localparam int EVICT_W = $clog2(EVICT_ENTRIES);
  localparam int REQUEST_W = BEAT_W + 1 + DATA_W + REQ_ID_W + CORE_W;
  localparam int CORE_ENTRY_W = REQUEST_W + BANK_ADDR_W;
  localparam int STASH_ISSUE_W = BANK_ADDR_W + 1;
  localparam int FILL_ISSUE_W = BEAT_W + MSHR_W;
  localparam int CORE_INDEX_W = $clog2(CORE_QUEUE_DEPTH);
  localparam int STASH_INDEX_W = $clog2(STASH_QUEUE_DEPTH);
  localparam int FILL_INDEX_W = $clog2(FILL_QUEUE_DEPTH);
  localparam int CREDIT_W = $clog2(RESPONSE_QUEUE_DEPTH + 1);

  // registered settings
  logic [WAYS-1:0] core_mask;
  logic [WAYS-1:0] stash_mask;
  logic            insert_rank5;
  logic            mask_changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_mask <= 8'hFC;
      stash_mask <= 8'h03;
      insert_rank5 <= 1'b0;
    end else begin
      core_mask <= core_way_mask;
      stash_mask <= stash_way_mask;
      insert_rank5 <= follower_rank5;
    end
  end

  assign mask_changed = core_mask != core_way_mask || stash_mask != stash_way_mask;

  // pipeline state
  logic                     b1_core;
  logic                     b1_replay;
  logic                     b1_stash;
  logic                     b1_fill;
  logic                     b1_stash_beat;
  logic                     b1_copy;
  logic [TAG_W-1:0]         b1_tag;
  logic [SET_W-1:0]         b1_set;
  logic [BEAT_W-1:0]        b1_beat;
  logic [STASH_INDEX_W-1:0] b1_index;
  logic [MSHR_W-1:0]        b1_entry;
  logic [WAY_W-1:0]         b1_way;
  logic                     b1_port;
  logic                     b1_rank_alt;

  logic                     b2_access;
  logic                     b2_write;
  logic [WAYS-1:0]          b2_way;
  logic [SET_W+BEAT_W-1:0]  b2_addr;
  logic [DATA_W-1:0]        b2_data;
  logic                     b2_respond;
  logic [REQ_ID_W-1:0]      b2_id;
  logic [CORE_W-1:0]        b2_port;
  logic                     b2_copy;
  logic [EVICT_W-1:0]       b2_evict;
  logic [BEAT_W-1:0]        b2_beat;
  logic                     b2_stash_done;
  logic                     b2_stash_port;

  logic                     b3_respond;
  logic [REQ_ID_W-1:0]      b3_id;
  logic [CORE_W-1:0]        b3_port;
  logic                     b3_copy;
  logic [EVICT_W-1:0]       b3_evict;
  logic [BEAT_W-1:0]        b3_beat;
  logic [WAYS-1:0]          b3_way;
  logic [DATA_W-1:0]        b4_data;

  logic                     pending_same_set;
  logic [MSHRS-1:0]         mshr_same_set;
  logic [EVICT_ENTRIES-1:0] evict_same_set;
  logic                     stash_same_set;
  logic                     squash_core;
  logic                     squash_stash;
  logic                     pending_valid;
  logic [SET_W-1:0]         pending_set;
  logic [WAY_W-1:0]         pending_way;
  logic [TAG_WORD_W-1:0]    pending_word;
  logic [CREDIT_W-1:0]      credits;

  // initialization walk
  logic             init_active;
  logic [SET_W-1:0] init_set;

  init_walker u_init_walker (
    .clk(clk),
    .rst_n(rst_n),
    .active(init_active),
    .set(init_set),
    .done(init_done)
  );

  // input queues
  logic                     core_issue_valid;
  logic [BANK_ADDR_W-1:0]   core_issue_addr;
  logic [CORE_INDEX_W-1:0]  core_issue_index;
  logic [CORE_INDEX_W:0]    core_unissued;
  logic [REQUEST_W-1:0]     core_request;
  logic                     core_commit;
  logic                     core_rewind;

  logic                     stash_issue_valid;
  logic [STASH_ISSUE_W-1:0] stash_issue_entry;
  logic [STASH_INDEX_W-1:0] stash_issue_index;
  logic [STASH_INDEX_W:0]   stash_unissued;
  logic [DATA_W-1:0]        stash_beat_data;
  logic                     stash_commit;
  logic                     stash_rewind;

  logic                     fill_push;
  logic [BEAT_W-1:0]        fill_push_beat;
  logic                     fill_issue_valid;
  logic [FILL_ISSUE_W-1:0]  fill_issue_entry;
  logic [FILL_INDEX_W-1:0]  fill_issue_index;
  logic [FILL_INDEX_W:0]    fill_unissued;
  logic [DATA_W-1:0]        fill_beat_data;

  logic grant_init;
  logic grant_tag_write;
  logic grant_fill;
  logic grant_stash_beat;
  logic grant_copy;
  logic grant_replay;
  logic grant_core;
  logic grant_stash_lookup;

  request_queue #(
    .DEPTH(CORE_QUEUE_DEPTH),
    .WIDTH(CORE_ENTRY_W),
    .ISSUE_W(BANK_ADDR_W),
    .PEEK_LSB(BANK_ADDR_W)
  ) u_core_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(core_valid),
    .push_data({core_port, core_id, core_data, core_write, core_beat, core_addr}),
    .issue_valid(core_issue_valid),
    .issue_data(core_issue_addr),
    .issue_index(core_issue_index),
    .unissued(core_unissued),
    .issue(grant_core),
    .commit(core_commit),
    .rewind(core_rewind),
    .peek_index(b1_index[CORE_INDEX_W-1:0]),
    .peek_data(core_request)
  );

  request_queue #(
    .DEPTH(STASH_QUEUE_DEPTH),
    .WIDTH(STASH_ISSUE_W + DATA_W),
    .ISSUE_W(STASH_ISSUE_W),
    .PEEK_LSB(STASH_ISSUE_W)
  ) u_stash_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(stash_valid),
    .push_data({stash_data, stash_port, stash_addr}),
    .issue_valid(stash_issue_valid),
    .issue_data(stash_issue_entry),
    .issue_index(stash_issue_index),
    .unissued(stash_unissued),
    .issue(grant_stash_lookup || grant_stash_beat),
    .commit(stash_commit),
    .rewind(stash_rewind),
    .peek_index(b1_index),
    .peek_data(stash_beat_data)
  );

  request_queue #(
    .DEPTH(FILL_QUEUE_DEPTH),
    .WIDTH(FILL_ISSUE_W + DATA_W),
    .ISSUE_W(FILL_ISSUE_W),
    .PEEK_LSB(FILL_ISSUE_W)
  ) u_fill_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(fill_push),
    .push_data({fill_data, fill_push_beat, fill_entry}),
    .issue_valid(fill_issue_valid),
    .issue_data(fill_issue_entry),
    .issue_index(fill_issue_index),
    .unissued(fill_unissued),
    .issue(grant_fill),
    .commit(b1_fill),
    .rewind(1'b0),
    .peek_index(b1_index[FILL_INDEX_W-1:0]),
    .peek_data(fill_beat_data)
  );

  // miss-status entries, eviction buffer, stash line
  logic                             mshr_free;
  logic [MSHR_W-1:0]                mshr_free_entry;
  logic [MSHRS-1:0]                 mshr_read_request;
  logic                             mshr_read_sent;
  logic [MSHR_W-1:0]                mshr_read_sent_entry;
  logic                             fill_accept;
  logic [MSHRS-1:0]                 mshr_replay_request;
  logic [MSHR_W-1:0]                replay_index;
  logic [MSHRS-1:0]                 mshr_busy;
  logic [MSHRS*BANK_ADDR_W-1:0]     mshr_line;
  logic [MSHRS*WAY_W-1:0]           mshr_way;
  logic [REQUEST_W-1:0]             mshr_request;

  logic                             evict_free;
  logic [EVICT_W-1:0]               evict_free_entry;
  logic                             copy_request;
  logic [EVICT_W-1:0]               copy_entry;
  logic [WAY_W-1:0]                 copy_way;
  logic [SET_W-1:0]                 copy_set;
  logic [BEAT_W-1:0]                copy_beat;
  logic [EVICT_ENTRIES-1:0]         copy_complete;
  logic [EVICT_ENTRIES-1:0]         evict_busy;
  logic [EVICT_ENTRIES-1:0]         evict_copying;
  logic [EVICT_ENTRIES*BANK_ADDR_W-1:0] evict_line;
  logic [EVICT_ENTRIES*WAY_W-1:0]   evict_way;
  logic [EVICT_ENTRIES-1:0]         evict_send_request;
  logic                             evict_send_start;
  logic [EVICT_W-1:0]               evict_send_entry;
  logic                             evict_send_done;
  logic [EVICT_W-1:0]               evict_send_done_entry;
  logic [EVICT_ENTRIES-1:0]         evict_released;
  logic [EVICT_W-1:0]               evict_read_entry;
  logic [BEAT_W-1:0]                evict_read_beat;
  logic [DATA_W-1:0]                evict_read_data;
  logic [BANK_ADDR_W-1:0]           evict_read_line;
  logic [1:0]                       evict_read_owner;

  logic                             stash_lookup_ready;
  logic                             stash_beat_ready;
  logic [BEAT_W-1:0]                stash_beat_index;
  logic                             stash_busy;
  logic [BANK_ADDR_W-1:0]           stash_line;
  logic [WAY_W-1:0]                 stash_way;
  logic                             stash_line_port;
  logic                             stash_last_commit;

  // lookup decision
  logic [REQUEST_W-1:0]             request;
  logic [BEAT_W-1:0]                request_beat;
  logic                             request_write;
  logic [DATA_W-1:0]                request_data;
  logic [REQ_ID_W-1:0]              request_id;
  logic [CORE_W-1:0]                request_port;
  logic [WAYS*TAG_WORD_W-1:0]       tag_words;
  logic [WAYS-1:0]                  candidates;
  logic [WAYS-1:0]                  victim;
  logic                             victim_dirty;
  logic                             accept;
  logic                             reject;
  logic                             rewind;
  logic                             respond;
  logic                             data_access;
  logic [WAYS-1:0]                  data_way;
  logic                             tag_write;
  logic [WAY_W-1:0]                 tag_write_way;
  logic [TAG_WORD_W-1:0]            tag_write_word;
  logic                             mshr_allocate;
  logic                             evict_allocate;
  logic [BANK_ADDR_W-1:0]           victim_line;
  logic [1:0]                       victim_owner;
  logic [WAY_W-1:0]                 victim_way;
  logic                             stash_start;
  logic                             stash_allocate;
  logic                             update_hit;
  logic                             update_miss;
  logic [WAYS-1:0]                  way_dirty;
  logic                             hit_any;
  logic [WAYS-1:0]                  hit;
  logic                             recency_parity_error;
  logic                             lookup_valid;
  logic                             release_event;

  // scheduler
  assign fill_push = fill_valid && fill_accept;

  always_comb begin
    replay_index = '0;
    for (int e = MSHRS - 1; e >= 0; e--) begin
      if (mshr_replay_request[e]) begin
        replay_index = MSHR_W'(e);
      end
    end
  end

  assign release_event = (b1_replay && accept) || |evict_released || stash_last_commit || mask_changed;

  bank_scheduler u_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .init_active(init_active),
    .tag_write_pending(pending_valid),
    .fill_ready(fill_issue_valid),
    .stash_beat_ready(stash_beat_ready && stash_issue_valid),
    .copy_ready(copy_request),
    .replay_ready(|mshr_replay_request),
    .core_ready(core_issue_valid),
    .stash_lookup_ready(stash_lookup_ready),
    .response_credit(credits != '0),
    .core_reject(b1_core && reject),
    .stash_reject(b1_stash && reject),
    .release_event(release_event),
    .grant_init(grant_init),
    .grant_tag_write(grant_tag_write),
    .grant_fill(grant_fill),
    .grant_stash_beat(grant_stash_beat),
    .grant_copy(grant_copy),
    .grant_replay(grant_replay),
    .grant_core(grant_core),
    .grant_stash_lookup(grant_stash_lookup)
  );

  // issue: the op and its set
  logic                     issue_lookup;
  logic [TAG_W-1:0]         issue_tag;
  logic [SET_W-1:0]         issue_set;
  logic [BEAT_W-1:0]        issue_beat;
  logic [STASH_INDEX_W-1:0] issue_index;
  logic [MSHR_W-1:0]        issue_entry;
  logic [WAY_W-1:0]         issue_way;
  logic                     insert_alt;
  logic [MSHR_W-1:0]        fill_issue_mshr;
  logic [BANK_ADDR_W-1:0]   replay_line;

  assign issue_lookup = grant_core || grant_stash_lookup || grant_replay;
  assign fill_issue_mshr = fill_issue_entry[MSHR_W-1:0];
  assign replay_line = mshr_line[BANK_ADDR_W*replay_index +: BANK_ADDR_W];

  always_comb begin
    issue_tag = '0;
    issue_set = '0;
    issue_beat = '0;
    issue_index = '0;
    issue_entry = '0;
    issue_way = '0;
    if (grant_fill) begin
      issue_tag = mshr_line[BANK_ADDR_W*fill_issue_mshr + SET_W +: TAG_W];
      issue_set = mshr_line[BANK_ADDR_W*fill_issue_mshr +: SET_W];
      issue_beat = fill_issue_entry[MSHR_W +: BEAT_W];
      issue_index = STASH_INDEX_W'(fill_issue_index);
      issue_entry = fill_issue_mshr;
      issue_way = mshr_way[WAY_W*fill_issue_mshr +: WAY_W];
    end else if (grant_stash_beat || grant_stash_lookup) begin
      issue_tag = stash_issue_entry[SET_W +: TAG_W];
      issue_set = stash_issue_entry[SET_W-1:0];
      issue_beat = stash_beat_index;
      issue_index = stash_issue_index;
    end else if (grant_copy) begin
      issue_set = copy_set;
      issue_beat = copy_beat;
      issue_entry = MSHR_W'(copy_entry);
      issue_way = copy_way;
    end else if (grant_replay) begin
      issue_tag = replay_line[SET_W +: TAG_W];
      issue_set = replay_line[SET_W-1:0];
      issue_entry = replay_index;
    end else begin
      issue_tag = core_issue_addr[SET_W +: TAG_W];
      issue_set = core_issue_addr[SET_W-1:0];
      issue_index = STASH_INDEX_W'(core_issue_index);
    end
  end

  // stash insertion rank from the set's dueling role
  always_comb begin
    if (issue_set == LEADER_MRU_A || issue_set == LEADER_MRU_B) begin
      insert_alt = 1'b0;
    end else if (issue_set == LEADER_ALT_A || issue_set == LEADER_ALT_B) begin
      insert_alt = 1'b1;
    end else begin
      insert_alt = insert_rank5;
    end
  end

  // B1 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_core <= 1'b0;
      b1_replay <= 1'b0;
      b1_stash <= 1'b0;
      b1_fill <= 1'b0;
      b1_stash_beat <= 1'b0;
      b1_copy <= 1'b0;
    end else begin
      b1_core <= grant_core;
      b1_replay <= grant_replay;
      b1_stash <= grant_stash_lookup;
      b1_fill <= grant_fill;
      b1_stash_beat <= grant_stash_beat;
      b1_copy <= grant_copy;
    end
  end

  always_ff @(posedge clk) begin
    b1_tag <= issue_tag;
    b1_set <= issue_set;
    b1_beat <= issue_beat;
    b1_index <= issue_index;
    b1_entry <= issue_entry;
    b1_way <= issue_way;
    b1_port <= stash_issue_entry[BANK_ADDR_W];
    b1_rank_alt <= grant_stash_lookup && insert_alt;
  end

  // set matches for the next lookup, taking in the allocation that the current one makes
  always_ff @(posedge clk) begin
    pending_same_set <= lookup_valid && b1_set == issue_set;
    for (int e = 0; e < MSHRS; e++) begin
      if (mshr_allocate && mshr_free_entry == MSHR_W'(e)) begin
        mshr_same_set[e] <= b1_set == issue_set;
      end else begin
        mshr_same_set[e] <= mshr_line[BANK_ADDR_W*e +: SET_W] == issue_set;
      end
    end
    for (int e = 0; e < EVICT_ENTRIES; e++) begin
      if (evict_allocate && evict_free_entry == EVICT_W'(e)) begin
        evict_same_set[e] <= b1_set == issue_set;
      end else begin
        evict_same_set[e] <= evict_line[BANK_ADDR_W*e +: SET_W] == issue_set;
      end
    end
    if (stash_start || stash_allocate) begin
      stash_same_set <= b1_set == issue_set;
    end else begin
      stash_same_set <= stash_line[SET_W-1:0] == issue_set;
    end
  end

  // tag macros and data macros, one of each per way
  logic [SET_W-1:0]      tag_addr;
  logic [TAG_WORD_W-1:0] tag_write_data;
  logic [DATA_W-1:0]     data_out [WAYS];

  assign tag_addr = grant_init ? init_set : grant_tag_write ? pending_set : issue_set;
  assign tag_write_data = grant_init ? '0 : pending_word;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic tag_port_write;

    assign tag_port_write = grant_init || (grant_tag_write && pending_way == WAY_W'(w));

    tag_ram u_tag_ram (
      .clk(clk),
      .enable(tag_port_write || issue_lookup),
      .write(tag_port_write),
      .addr(tag_addr),
      .write_data(tag_write_data),
      .read_data(tag_words[TAG_WORD_W*w +: TAG_WORD_W])
    );

    data_ram u_data_ram (
      .clk(clk),
      .enable(b2_access && b2_way[w]),
      .write(b2_write),
      .addr(b2_addr),
      .write_data(b2_data),
      .read_data(data_out[w])
    );
  end

  // recency loop
  recency_unit u_recency (
    .clk(clk),
    .rst_n(rst_n),
    .read_enable(issue_lookup),
    .read_set(issue_set),
    .init_write(grant_init),
    .init_set(init_set),
    .candidates(candidates),
    .victim(victim),
    .victim_dirty(victim_dirty),
    .update_hit(update_hit),
    .update_miss(update_miss),
    .way_dirty(way_dirty),
    .evict_free(evict_free),
    .hit_any(hit_any),
    .hit(hit),
    .update_rank(b1_rank_alt ? RANK_ALT : RANK_MRU),
    .update_unread(b1_stash),
    .parity_error(recency_parity_error)
  );

  // B2: the request of a core lookup or replay
  assign request = b1_replay ? mshr_request : core_request;
  assign request_beat = request[BEAT_W-1:0];
  assign request_write = request[BEAT_W];
  assign request_data = request[BEAT_W + 1 +: DATA_W];
  assign request_id = request[BEAT_W + 1 + DATA_W +: REQ_ID_W];
  assign request_port = request[BEAT_W + 1 + DATA_W + REQ_ID_W +: CORE_W];

  bank_lookup u_lookup (
    .core_lookup(b1_core),
    .replay_lookup(b1_replay),
    .stash_lookup(b1_stash),
    .squash_core(squash_core),
    .squash_stash(squash_stash),
    .lookup_tag(b1_tag),
    .lookup_set(b1_set),
    .lookup_write(request_write && !b1_stash),
    .lookup_owner(b1_stash ? {b1_port, !b1_port} : OWNER_CORE),
    .replay_entry(b1_entry),
    .tag_words(tag_words),
    .pending_same_set(pending_same_set),
    .pending_valid(pending_valid),
    .pending_way(pending_way),
    .pending_word(pending_word),
    .mshr_busy(mshr_busy),
    .mshr_same_set(mshr_same_set),
    .mshr_line(mshr_line),
    .mshr_way(mshr_way),
    .mshr_free(mshr_free),
    .evict_busy(evict_busy),
    .evict_copying(evict_copying),
    .evict_same_set(evict_same_set),
    .evict_line(evict_line),
    .evict_way(evict_way),
    .evict_free(evict_free),
    .stash_busy(stash_busy),
    .stash_same_set(stash_same_set),
    .stash_line(stash_line),
    .stash_way(stash_way),
    .core_way_mask(core_mask),
    .stash_way_mask(stash_mask),
    .candidates(candidates),
    .victim(victim),
    .victim_dirty(victim_dirty),
    .accept(accept),
    .reject(reject),
    .rewind(rewind),
    .respond(respond),
    .data_access(data_access),
    .data_way(data_way),
    .tag_write(tag_write),
    .tag_write_way(tag_write_way),
    .tag_write_word(tag_write_word),
    .mshr_allocate(mshr_allocate),
    .evict_allocate(evict_allocate),
    .victim_line(victim_line),
    .victim_owner(victim_owner),
    .victim_way(victim_way),
    .stash_start(stash_start),
    .stash_allocate(stash_allocate),
    .update_hit(update_hit),
    .update_miss(update_miss),
    .way_dirty(way_dirty),
    .hit_any(hit_any),
    .hit(hit)
  );

  assign lookup_valid = b1_core || b1_replay || b1_stash;

  // queue pointers follow the decision
  assign core_commit = b1_core && accept;
  assign core_rewind = b1_core && rewind;
  assign stash_commit = (b1_stash && accept) || (b1_stash_beat && !squash_stash);
  assign stash_rewind = b1_stash && rewind;
  assign stash_last_commit = b1_stash_beat && !squash_stash && b1_beat == BEAT_W'(BEATS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      squash_core <= 1'b0;
      squash_stash <= 1'b0;
      pending_valid <= 1'b0;
      core_free <= 1'b0;
      stash_free <= 1'b0;
      duel_mru_miss <= 1'b0;
      duel_alt_miss <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      squash_core <= core_rewind;
      squash_stash <= stash_rewind;
      pending_valid <= tag_write;
      core_free <= core_commit;
      stash_free <= stash_commit;
      duel_mru_miss <= mshr_allocate && (b1_set == LEADER_MRU_A || b1_set == LEADER_MRU_B);
      duel_alt_miss <= mshr_allocate && (b1_set == LEADER_ALT_A || b1_set == LEADER_ALT_B);
      parity_error <= recency_parity_error;
    end
  end

  always_ff @(posedge clk) begin
    pending_set <= b1_set;
    pending_way <= tag_write_way;
    pending_word <= tag_write_word;
  end

  // response credits: one per queue entry, taken at issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(RESPONSE_QUEUE_DEPTH);
    end else begin
      credits <= credits - CREDIT_W'(grant_core || grant_replay) + CREDIT_W'((b1_core || b1_replay) && !respond) + CREDIT_W'(rsp_send && rsp_valid);
    end
  end

  // B2 register: the data macro access
  logic [DATA_W-1:0] access_data;

  always_comb begin
    if (b1_fill) begin
      access_data = fill_beat_data;
    end else if (b1_stash || b1_stash_beat) begin
      access_data = stash_beat_data;
    end else begin
      access_data = request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2_access <= 1'b0;
      b2_respond <= 1'b0;
      b2_copy <= 1'b0;
      b2_stash_done <= 1'b0;
    end else begin
      b2_access <= data_access || b1_fill || (b1_stash_beat && !squash_stash) || b1_copy;
      b2_respond <= respond;
      b2_copy <= b1_copy;
      b2_stash_done <= stash_last_commit;
    end
  end

  always_ff @(posedge clk) begin
    b2_write <= b1_fill || b1_stash || b1_stash_beat || (lookup_valid && request_write);
    b2_addr <= {b1_set, (b1_core || b1_replay) ? request_beat : b1_beat};
    b2_data <= access_data;
    b2_id <= request_id;
    b2_port <= request_port;
    b2_evict <= b1_entry[EVICT_W-1:0];
    b2_beat <= b1_beat;
    b2_stash_port <= stash_line_port;
    if (lookup_valid) begin
      b2_way <= data_way;
    end else if (b1_stash_beat) begin
      b2_way <= WAYS'(1) << stash_way;
    end else begin
      b2_way <= WAYS'(1) << b1_way;
    end
  end

  // B3 register, then the way mux
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b3_respond <= 1'b0;
      b3_copy <= 1'b0;
      stash_done <= '0;
    end else begin
      b3_respond <= b2_respond;
      b3_copy <= b2_copy;
      stash_done <= b2_stash_done ? STASH_PORTS'(1) << b2_stash_port : '0;
    end
  end

  always_ff @(posedge clk) begin
    b3_id <= b2_id;
    b3_port <= b2_port;
    b3_evict <= b2_evict;
    b3_beat <= b2_beat;
    b3_way <= b2_way;
  end

  always_comb begin
    b4_data = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (b3_way[w]) begin
        b4_data = b4_data | data_out[w];
      end
    end
  end

  response_queue u_response_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(b3_respond),
    .push_id(b3_id),
    .push_port(b3_port),
    .push_data(b4_data),
    .later_push(b2_respond),
    .later_port(b2_port),
    .send(rsp_send),
    .rsp_valid(rsp_valid),
    .rsp_id(rsp_id),
    .rsp_port(rsp_port),
    .rsp_data(rsp_data),
    .rsp_ahead(rsp_ahead)
  );

  mshr_table u_mshr (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .capture(b1_core),
    .allocate(mshr_allocate),
    .allocate_line({b1_tag, b1_set}),
    .allocate_way(victim_way),
    .allocate_wait_copy(evict_allocate),
    .allocate_evict(evict_free_entry),
    .allocate_request(request),
    .free(mshr_free),
    .free_entry(mshr_free_entry),
    .copy_complete(copy_complete),
    .read_request(mshr_read_request),
    .read_sent(mshr_read_sent),
    .read_sent_entry(mshr_read_sent_entry),
    .fill_arrival(fill_valid),
    .fill_arrival_entry(fill_entry),
    .fill_accept(fill_accept),
    .fill_beat(fill_push_beat),
    .fill_last_issue(grant_fill && issue_beat == BEAT_W'(BEATS - 1)),
    .fill_last_entry(fill_issue_mshr),
    .replay_request(mshr_replay_request),
    .replay_issue(grant_replay),
    .replay_issue_entry(replay_index),
    .replay_accept(b1_replay && accept),
    .replay_reject(b1_replay && reject),
    .replay_entry(b1_entry),
    .busy(mshr_busy),
    .line(mshr_line),
    .way(mshr_way),
    .request_entry(b1_entry),
    .request(mshr_request)
  );

  eviction_buffer u_eviction_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .capture(b1_core || b1_stash),
    .allocate(evict_allocate),
    .allocate_line(victim_line),
    .allocate_way(victim_way),
    .allocate_owner(victim_owner),
    .free(evict_free),
    .free_entry(evict_free_entry),
    .copy_request(copy_request),
    .copy_entry(copy_entry),
    .copy_way(copy_way),
    .copy_set(copy_set),
    .copy_beat(copy_beat),
    .copy_issue(grant_copy),
    .copy_arrival(b3_copy),
    .copy_arrival_entry(b3_evict),
    .copy_arrival_beat(b3_beat),
    .copy_arrival_data(b4_data),
    .copy_complete(copy_complete),
    .busy(evict_busy),
    .copying(evict_copying),
    .line(evict_line),
    .way(evict_way),
    .send_request(evict_send_request),
    .send_start(evict_send_start),
    .send_entry(evict_send_entry),
    .send_done(evict_send_done),
    .send_done_entry(evict_send_done_entry),
    .released(evict_released),
    .read_entry(evict_read_entry),
    .read_beat(evict_read_beat),
    .read_data(evict_read_data),
    .read_line(evict_read_line),
    .read_owner(evict_read_owner)
  );

  stash_writer u_stash_writer (
    .clk(clk),
    .rst_n(rst_n),
    .unissued(stash_unissued),
    .lookup_ready(stash_lookup_ready),
    .beat_ready(stash_beat_ready),
    .beat_index(stash_beat_index),
    .lookup_issue(grant_stash_lookup),
    .beat_issue(grant_stash_beat),
    .rewind(stash_rewind),
    .start(stash_start),
    .allocate(stash_allocate),
    .allocate_line({b1_tag, b1_set}),
    .allocate_way(tag_write_way),
    .allocate_port(b1_port),
    .allocate_evict(evict_free_entry),
    .copy_complete(copy_complete),
    .last_commit(stash_last_commit),
    .busy(stash_busy),
    .line(stash_line),
    .way(stash_way),
    .port(stash_line_port)
  );

  fabric_request #(
    .BANK(BANK)
  ) u_fabric_request (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slice_id(slice_id),
    .send_request(evict_send_request),
    .send_start(evict_send_start),
    .send_entry(evict_send_entry),
    .send_done(evict_send_done),
    .send_done_entry(evict_send_done_entry),
    .read_entry(evict_read_entry),
    .read_beat(evict_read_beat),
    .read_data(evict_read_data),
    .read_line(evict_read_line),
    .read_owner(evict_read_owner),
    .read_request(mshr_read_request),
    .mshr_line(mshr_line),
    .read_sent(mshr_read_sent),
    .read_sent_entry(mshr_read_sent_entry),
    .fabric_valid(fabric_valid),
    .fabric_ready(fabric_ready),
    .fabric_kind(fabric_kind),
    .fabric_addr(fabric_addr),
    .fabric_id(fabric_id),
    .fabric_data(fabric_data),
    .fabric_last(fabric_last)
  );

endmodule
