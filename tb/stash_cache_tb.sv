`timescale 1ns / 1ps

module stash_cache_tb;

  import masan_pkg::*;
  import stash_cache_model::*;

  localparam longint FABRIC_BOUND = longint'(FABRIC_MAX_READ_CYCLES);
  localparam longint DRAIN_BOUND = longint'(DRAIN_CYCLES);

  // from the release of rst_n to the first ready edge, as the specification states it
  localparam longint INIT_CYCLES = 260;
  localparam longint HIT_CYCLES = 12;
  localparam longint HIT_LIMIT = 12;
  localparam longint RING_ACCESS_LIMIT = 16;

  // run settings

  string test_name = "random";
  int seed = 1;
  real period_ns = 0.952;
  real ring_period_ns = 8.0;
  longint watchdog_cycles = 80000;
  longint response_timeout = 3000;
  int error_limit = 8;

  // ports

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;

  logic core_req_valid[CORES];
  logic core_req_ready[CORES];
  logic [ADDR_W-1:0] core_req_addr[CORES];
  logic core_req_write[CORES];
  logic [DATA_W-1:0] core_req_data[CORES];
  logic [REQ_ID_W-1:0] core_req_id[CORES];
  logic core_rsp_valid[CORES];
  logic [DATA_W-1:0] core_rsp_data[CORES];
  logic [REQ_ID_W-1:0] core_rsp_id[CORES];

  logic stash_valid[STASH_PORTS];
  logic [LINE_W-1:0] stash_addr[STASH_PORTS];
  logic [DATA_W-1:0] stash_data[STASH_PORTS];
  logic stash_last[STASH_PORTS];
  logic stash_credit[STASH_PORTS];

  logic fabric_out_valid;
  logic fabric_out_ready = 1'b0;
  logic [FABRIC_KIND_W-1:0] fabric_out_kind;
  logic [LINE_W-1:0] fabric_out_addr;
  logic [FABRIC_ID_W-1:0] fabric_out_id;
  logic [DATA_W-1:0] fabric_out_data;
  logic fabric_out_last;
  logic fabric_in_valid = 1'b0;
  logic fabric_in_ready;
  logic [FABRIC_KIND_W-1:0] fabric_in_kind = '0;
  logic [LINE_W-1:0] fabric_in_addr = '0;
  logic [FABRIC_ID_W-1:0] fabric_in_id = '0;
  logic [DATA_W-1:0] fabric_in_data = '0;
  logic fabric_in_last = 1'b0;

  logic ring_in_valid = 1'b0;
  logic [RING_DATA_W-1:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [RING_DATA_W-1:0] ring_out_data;

  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  stash_cache dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core0_req_valid(core_req_valid[0]),
    .core0_req_ready(core_req_ready[0]),
    .core0_req_addr(core_req_addr[0]),
    .core0_req_write(core_req_write[0]),
    .core0_req_data(core_req_data[0]),
    .core0_req_id(core_req_id[0]),
    .core0_rsp_valid(core_rsp_valid[0]),
    .core0_rsp_data(core_rsp_data[0]),
    .core0_rsp_id(core_rsp_id[0]),
    .core1_req_valid(core_req_valid[1]),
    .core1_req_ready(core_req_ready[1]),
    .core1_req_addr(core_req_addr[1]),
    .core1_req_write(core_req_write[1]),
    .core1_req_data(core_req_data[1]),
    .core1_req_id(core_req_id[1]),
    .core1_rsp_valid(core_rsp_valid[1]),
    .core1_rsp_data(core_rsp_data[1]),
    .core1_rsp_id(core_rsp_id[1]),
    .core2_req_valid(core_req_valid[2]),
    .core2_req_ready(core_req_ready[2]),
    .core2_req_addr(core_req_addr[2]),
    .core2_req_write(core_req_write[2]),
    .core2_req_data(core_req_data[2]),
    .core2_req_id(core_req_id[2]),
    .core2_rsp_valid(core_rsp_valid[2]),
    .core2_rsp_data(core_rsp_data[2]),
    .core2_rsp_id(core_rsp_id[2]),
    .core3_req_valid(core_req_valid[3]),
    .core3_req_ready(core_req_ready[3]),
    .core3_req_addr(core_req_addr[3]),
    .core3_req_write(core_req_write[3]),
    .core3_req_data(core_req_data[3]),
    .core3_req_id(core_req_id[3]),
    .core3_rsp_valid(core_rsp_valid[3]),
    .core3_rsp_data(core_rsp_data[3]),
    .core3_rsp_id(core_rsp_id[3]),
    .core4_req_valid(core_req_valid[4]),
    .core4_req_ready(core_req_ready[4]),
    .core4_req_addr(core_req_addr[4]),
    .core4_req_write(core_req_write[4]),
    .core4_req_data(core_req_data[4]),
    .core4_req_id(core_req_id[4]),
    .core4_rsp_valid(core_rsp_valid[4]),
    .core4_rsp_data(core_rsp_data[4]),
    .core4_rsp_id(core_rsp_id[4]),
    .core5_req_valid(core_req_valid[5]),
    .core5_req_ready(core_req_ready[5]),
    .core5_req_addr(core_req_addr[5]),
    .core5_req_write(core_req_write[5]),
    .core5_req_data(core_req_data[5]),
    .core5_req_id(core_req_id[5]),
    .core5_rsp_valid(core_rsp_valid[5]),
    .core5_rsp_data(core_rsp_data[5]),
    .core5_rsp_id(core_rsp_id[5]),
    .core6_req_valid(core_req_valid[6]),
    .core6_req_ready(core_req_ready[6]),
    .core6_req_addr(core_req_addr[6]),
    .core6_req_write(core_req_write[6]),
    .core6_req_data(core_req_data[6]),
    .core6_req_id(core_req_id[6]),
    .core6_rsp_valid(core_rsp_valid[6]),
    .core6_rsp_data(core_rsp_data[6]),
    .core6_rsp_id(core_rsp_id[6]),
    .core7_req_valid(core_req_valid[7]),
    .core7_req_ready(core_req_ready[7]),
    .core7_req_addr(core_req_addr[7]),
    .core7_req_write(core_req_write[7]),
    .core7_req_data(core_req_data[7]),
    .core7_req_id(core_req_id[7]),
    .core7_rsp_valid(core_rsp_valid[7]),
    .core7_rsp_data(core_rsp_data[7]),
    .core7_rsp_id(core_rsp_id[7]),
    .stash0_valid(stash_valid[0]),
    .stash0_addr(stash_addr[0]),
    .stash0_data(stash_data[0]),
    .stash0_last(stash_last[0]),
    .stash0_credit(stash_credit[0]),
    .stash1_valid(stash_valid[1]),
    .stash1_addr(stash_addr[1]),
    .stash1_data(stash_data[1]),
    .stash1_last(stash_last[1]),
    .stash1_credit(stash_credit[1]),
    .fabric_out_valid(fabric_out_valid),
    .fabric_out_ready(fabric_out_ready),
    .fabric_out_kind(fabric_out_kind),
    .fabric_out_addr(fabric_out_addr),
    .fabric_out_id(fabric_out_id),
    .fabric_out_data(fabric_out_data),
    .fabric_out_last(fabric_out_last),
    .fabric_in_valid(fabric_in_valid),
    .fabric_in_ready(fabric_in_ready),
    .fabric_in_kind(fabric_in_kind),
    .fabric_in_addr(fabric_in_addr),
    .fabric_in_id(fabric_in_id),
    .fabric_in_data(fabric_in_data),
    .fabric_in_last(fabric_in_last),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state

  class core_op;
    int core;
    int id;
    bit write;
    line_t line;
    int beat;
    bit [ADDR_W-1:0] addr;
    data_t data;
    longint accept = -1;
    longint order;
    longint answered = -1;
    data_t returned;
    bit timed;
    bit reported;
    int delay;
    write_record record;
  endclass

  class stash_item;
    int port;
    line_t line;
    data_t data[BEATS];
    longint accept = -1;
    longint written = NEVER;
    longint serial;
    write_record records[BEATS];
  endclass

  class fabric_read;
    line_t line;
    int id;
    longint accept;
    int sent;
    longint due[BEATS];
    data_t data[BEATS];
    bit stale;
  endclass

  class ring_op;
    bit write;
    int address;
    int data;
    int result = -1;
    bit done;
    bit lost;
    bit bounced;
    longint launch_cycle = -1;
    bit clk_reset_during;
    int prior_values[$];
  endclass

  memory_model memory = new();
  cache_model exact = new();
  random_source stimulus = new(64'd1);
  random_source core_random[CORES];
  random_source stash_random = new(64'd2);
  random_source fabric_random = new(64'd3);
  random_source ring_random = new(64'd4);

  longint cycle = 0;
  longint ring_edge = 0;
  int errors = 0;
  int write_serial = 1;
  longint stash_serial = 0;

  // agent settings, changed by the tests
  int core_gap_percent = 0;
  bit cores_hold_in_reset = 1'b0;
  int stash_gap_percent = 0;
  bit stash_junk_address = 1'b0;
  int fabric_ready_percent = 100;
  bit fabric_stall = 1'b0;
  int fabric_delay_min = 8;
  int fabric_delay_max = 40;
  int fabric_beat_gap = 2;
  bit fabric_junk_fields = 1'b0;
  bit fabric_fill_hold = 1'b0;
  bit fabric_interleave = 1'b0;
  int fabric_delay_script[$];
  int stash_pause = 0;
  int ring_through_percent = 0;
  int ring_probe_percent = 0;
  bit ring_hold = 1'b0;

  // reset and initialization state
  bit reset_applied = 1'b0;
  bit ring_reset_applied = 1'b0;
  bit release_seen = 1'b0;
  longint release_edge = 0;
  bit init_seen = 1'b0;
  longint init_edge = 0;
  longint init_cycles = -1;
  longint last_reset_cycle = 0;
  longint last_reset_ring_edge = 0;

  // figures
  longint core_accepts = 0;
  longint core_answers = 0;
  longint stash_beats = 0;
  longint fabric_read_count = 0;
  longint fabric_write_back_count = 0;
  int selector_value = 512;
  longint max_timed_latency = 0;
  longint timed_reads = 0;
  longint max_exact_latency = 0;
  bit timing_window = 1'b0;
  longint credit_starved = 0;
  longint credit_log[STASH_PORTS * 64];
  int credit_count[STASH_PORTS];

  // +recency_fault=E1,E2 gives the clk edges at which the recency macros take a fault
  longint fault_edges[$];

  // +trace=LINE prints every event of one line
  bit trace_on = 1'b0;
  line_t trace_line = '0;

  function automatic void trace(line_t line, string message);
    if (trace_on && line == trace_line)
      $display("trace cycle %0d: %s", cycle, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic string access_name(bit write);
    return write ? "write" : "read";
  endfunction

  function automatic longint min_of(longint first, longint second);
    return first < second ? first : second;
  endfunction

  // numbers separated by commas
  typedef longint longint_queue_t[$];

  function automatic longint_queue_t edge_list(string text);
    longint_queue_t values;
    longint value;
    bit digits;
    value = 0;
    digits = 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] >= "0" && text[i] <= "9") begin
        value = value * 10 + longint'(text[i] - "0");
        digits = 1'b1;
      end else if (digits) begin
        values.push_back(value);
        value = 0;
        digits = 1'b0;
      end
    end
    if (digits)
      values.push_back(value);
    return values;
  endfunction

  // the number of clk edges so far; the first rising edge comes half a period after time 0
  function automatic longint edge_index();
    return longint'($floor($realtime / period_ns + 0.5 + 1.0e-6));
  endfunction

  task automatic wait_edge(longint target);
    while (edge_index() < target)
      @(posedge clk);
  endtask

  // clocks

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_edge <= ring_edge + 1;

  always @(posedge clk)
    if (errors >= error_limit || cycle > watchdog_cycles) begin
      if (cycle > watchdog_cycles)
        fail("watchdog: the run did not finish");
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end

  // fabric state

  fabric_read fabric_reads[$];
  fabric_read fabric_current;
  bit fabric_id_busy[64];
  bit write_back_active = 1'b0;
  line_t write_back_line;
  logic [FABRIC_ID_W-1:0] write_back_id;
  logic [FABRIC_KIND_W-1:0] write_back_kind;
  int write_back_count;
  data_t write_back_data[BEATS];
  longint write_back_start;
  bit exact_mode = 1'b0;
  fabric_expect_t fabric_seen[$];
  logic out_valid_before = 1'b0;
  logic out_ready_before = 1'b0;
  logic [FABRIC_KIND_W-1:0] out_kind_before;
  logic [LINE_W-1:0] out_addr_before;
  logic [FABRIC_ID_W-1:0] out_id_before;
  logic [DATA_W-1:0] out_data_before;
  logic out_last_before;

  // core agents

  core_op core_queue[CORES][$];
  core_op core_current[CORES];
  core_op core_outstanding[CORES][16];
  core_op open_ops[$];
  int free_ids[CORES][$];
  longint core_order[CORES];

  function automatic longint horizon();
    longint oldest;
    oldest = cycle;
    foreach (open_ops[i])
      if (!open_ops[i].write)
        oldest = min_of(oldest, open_ops[i].accept);
    if (write_back_active)
      oldest = min_of(oldest, write_back_start);
    return oldest;
  endfunction

  function automatic void core_answer(int core);
    core_op op;
    beat_key_t key;
    string legal;
    int id;
    if ($isunknown(core_rsp_id[core])) begin
      fail($sformatf("core %0d: response id unknown", core));
      return;
    end
    id = int'(core_rsp_id[core]);
    op = core_outstanding[core][id];
    if (op == null) begin
      fail($sformatf("core %0d: response with id %0d and no request", core, id));
      return;
    end
    foreach (open_ops[i])
      if (open_ops[i] == op) begin
        open_ops.delete(i);
        break;
      end
    foreach (open_ops[i])
      if (open_ops[i].core == core && open_ops[i].line == op.line && open_ops[i].order < op.order)
        fail($sformatf("core %0d: response id %0d overtakes id %0d on line %h", core, id, open_ops[i].id, op.line));
    core_outstanding[core][id] = null;
    free_ids[core].push_back(id);
    op.answered = cycle;
    op.returned = core_rsp_data[core];
    core_answers++;
    trace(op.line, $sformatf("core %0d answers %s id %0d beat %0d {%s}", core, access_name(op.write), id, op.beat,
                             op.write ? "" : token_text(core_rsp_data[core])));
    if (op.write) begin
      op.record.done = min_of(op.record.done, cycle);
      return;
    end
    key = key_of(op.line, op.beat);
    if ($isunknown(core_rsp_data[core])) begin
      fail($sformatf("core %0d: read of line %h beat %0d returns unknown data", core, op.line, op.beat));
      return;
    end
    memory.prune(key, horizon());
    if (!memory.check_read(key, core_rsp_data[core], op.accept, cycle, core, op.order, legal))
      fail($sformatf("core %0d: read id %0d of line %h beat %0d accepted at %0d returns {%s}, legal:%s", core, id, op.line,
                     op.beat, op.accept, token_text(core_rsp_data[core]), legal));
    if (op.timed) begin
      timed_reads++;
      if (cycle - op.accept > max_timed_latency)
        max_timed_latency = cycle - op.accept;
    end
  endfunction

  function automatic void core_accept(int core);
    core_op op;
    op = core_current[core];
    if (op == null) begin
      fail($sformatf("core %0d: accepted with no request", core));
      return;
    end
    op.accept = cycle;
    op.order = core_order[core];
    core_order[core]++;
    op.timed = timing_window && !op.write;
    if (op.write)
      op.record = memory.add_write(key_of(op.line, op.beat), op.data, cycle, core, op.order);
    core_outstanding[core][op.id] = op;
    open_ops.push_back(op);
    trace(op.line, $sformatf("core %0d accepts %s id %0d beat %0d {%s}", core, access_name(op.write), op.id, op.beat,
                             op.write ? token_text(op.data) : ""));
    core_current[core] = null;
    core_accepts++;
  endfunction

  function automatic void core_clear(int core);
    core_op kept[$];
    int held;
    foreach (open_ops[i])
      if (open_ops[i].core != core)
        kept.push_back(open_ops[i]);
    open_ops = kept;
    free_ids[core].delete();
    held = -1;
    if (core_current[core] != null)
      held = core_current[core].id;
    for (int id = 0; id < 16; id++) begin
      core_outstanding[core][id] = null;
      if (id != held)
        free_ids[core].push_back(id);
    end
  endfunction

  always @(posedge clk) begin : core_agents
    core_op op;
    int pick;
    bit waiting;
    bit gap;
    for (int core = 0; core < CORES; core++) begin
      if (!rst_n) begin
        if (!cores_hold_in_reset)
          core_current[core] = null;
        core_clear(core);
      end else begin
        if (core_rsp_valid[core] === 1'b1)
          core_answer(core);
        if (core_req_valid[core] === 1'b1 && core_req_ready[core] === 1'b1)
          core_accept(core);
      end
      waiting = 1'b0;
      if (core_current[core] == null && core_queue[core].size() > 0) begin
        op = core_queue[core][0];
        if (op.delay > 0) begin
          op.delay--;
          waiting = 1'b1;
        end
      end
      gap = core_random[core].chance(core_gap_percent);
      if (core_current[core] == null && core_queue[core].size() > 0 && !waiting && (rst_n || cores_hold_in_reset) && !gap) begin
        if (free_ids[core].size() > 0) begin
          op = core_queue[core].pop_front();
          pick = core_random[core].below(free_ids[core].size());
          op.id = free_ids[core][pick];
          free_ids[core].delete(pick);
          core_current[core] = op;
        end
      end
      if (core_current[core] != null) begin
        core_req_valid[core] <= 1'b1;
        core_req_addr[core] <= core_current[core].addr;
        core_req_write[core] <= core_current[core].write;
        core_req_data[core] <= core_current[core].data;
        core_req_id[core] <= core_current[core].id[REQ_ID_W-1:0];
      end else begin
        core_req_valid[core] <= 1'b0;
      end
    end
  end

  function automatic core_op core_request(int core, line_t line, int beat, bit write);
    core_op op;
    op = new();
    op.core = core;
    op.line = line;
    op.beat = beat;
    op.write = write;
    op.addr = {line, beat[1:0], 4'(stimulus.below(16))};
    if (write) begin
      op.data = make_token(TOKEN_CORE, core, write_serial, line, beat);
      write_serial++;
    end else begin
      op.data = stimulus.wide();
    end
    core_queue[core].push_back(op);
    return op;
  endfunction

  // stash agents, each the DMA of one port

  stash_item stash_queue[STASH_PORTS][$];
  stash_item stash_current[STASH_PORTS];
  int stash_next_beat[STASH_PORTS];
  int stash_credits[STASH_PORTS];
  stash_item stash_unwritten[STASH_PORTS][$];
  int stash_pulses[STASH_PORTS];
  longint stash_first_credit[STASH_PORTS];
  int stash_hold[STASH_PORTS];

  always @(posedge clk) begin : stash_agents
    stash_item line;
    int beat;
    bit gap;
    for (int port = 0; port < STASH_PORTS; port++) begin
      if (!rst_n) begin
        stash_current[port] = null;
        stash_credits[port] = 0;
        stash_pulses[port] = 0;
        stash_unwritten[port].delete();
        stash_valid[port] <= 1'b0;
        continue;
      end

      // credits
      if (stash_credit[port] === 1'b1) begin
        stash_credits[port]++;
        if (stash_credits[port] > STASH_CREDITS)
          fail($sformatf("stash %0d: credit count rises to %0d", port, stash_credits[port]));
        if (stash_pulses[port] == 0)
          stash_first_credit[port] = cycle;
        stash_pulses[port]++;
        if (credit_count[port] < 64)
          credit_log[64 * port + credit_count[port]] = cycle;
        credit_count[port]++;
        if (stash_credits[port] == STASH_CREDITS) begin
          for (int i = 0; i < stash_unwritten[port].size(); i++) begin
            stash_unwritten[port][i].written = cycle;
            trace(stash_unwritten[port][i].line, $sformatf("stash %0d credits all back", port));
            for (int beat_index = 0; beat_index < BEATS; beat_index++)
              stash_unwritten[port][i].records[beat_index].done = min_of(stash_unwritten[port][i].records[beat_index].done, cycle);
          end
          stash_unwritten[port].delete();
        end
      end else if (stash_pulses[port] > 0 && stash_pulses[port] < STASH_CREDITS) begin
        fail($sformatf("stash %0d: the initial credits are not on consecutive cycles (%0d so far)", port, stash_pulses[port]));
        stash_pulses[port] = STASH_CREDITS;
      end

      // beat sent in the cycle that ends here
      if (stash_valid[port] === 1'b1) begin
        line = stash_current[port];
        beat = stash_next_beat[port] - 1;
        if (beat == 0) begin
          line.accept = cycle;
          for (int beat_index = 0; beat_index < BEATS; beat_index++)
            line.records[beat_index] = memory.add_write(key_of(line.line, beat_index), line.data[beat_index], cycle, CORES + port, line.serial);
          stash_unwritten[port].push_back(line);
          trace(line.line, $sformatf("stash %0d line starts, serial %0d", port, line.serial));
        end
        if (beat == BEATS - 1)
          trace(line.line, $sformatf("stash %0d line ends", port));
        stash_beats++;
        if (beat == BEATS - 1)
          stash_current[port] = null;
      end

      // next beat
      if (stash_current[port] == null && stash_queue[port].size() > 0 && stash_credits[port] == 0 && init_seen)
        credit_starved++;
      gap = stash_random.chance(stash_gap_percent);
      if (stash_current[port] == null && stash_queue[port].size() > 0 && stash_credits[port] > 0 && !gap) begin
        stash_current[port] = stash_queue[port].pop_front();
        stash_credits[port]--;
        stash_next_beat[port] = 0;
      end
      if (stash_current[port] != null && stash_next_beat[port] == 1 && stash_hold[port] < stash_pause) begin
        stash_hold[port]++;
        stash_valid[port] <= 1'b0;
        stash_last[port] <= 1'b0;
      end else if (stash_current[port] != null && stash_next_beat[port] < BEATS && (stash_next_beat[port] == 0 || !gap)) begin
        if (stash_next_beat[port] == 0)
          stash_hold[port] = 0;
        beat = stash_next_beat[port];
        stash_valid[port] <= 1'b1;
        stash_data[port] <= stash_current[port].data[beat];
        stash_last[port] <= beat == BEATS - 1;
        if (beat == 0 || !stash_junk_address)
          stash_addr[port] <= stash_current[port].line;
        else
          stash_addr[port] <= LINE_W'(stash_random.next());
        stash_next_beat[port] = beat + 1;
      end else begin
        stash_valid[port] <= 1'b0;
        stash_last[port] <= 1'b0;
      end
    end
  end

  function automatic stash_item stash_request(int port, line_t line);
    stash_item item;
    item = new();
    item.port = port;
    item.line = line;
    item.serial = stash_serial;
    stash_serial++;
    for (int beat = 0; beat < BEATS; beat++) begin
      item.data[beat] = make_token(TOKEN_STASH, port, write_serial, line, beat);
      write_serial++;
    end
    stash_queue[port].push_back(item);
    return item;
  endfunction

  // fabric model
  // reads are answered from the memory as it stands when the read is accepted; a write-back enters the
  // memory with its fourth beat. Fills of reads from before a reset are still delivered, with data that no
  // request may ever return.

  function automatic void fabric_accept_read();
    fabric_read read;
    fabric_expect_t seen;
    longint due;
    beat_key_t key;
    string legal;
    bit reported;
    if (fabric_out_kind !== 3'b000 || fabric_out_last !== 1'b1 || fabric_out_data !== '0)
      fail($sformatf("fabric read of %h: kind %b last %b data %h", fabric_out_addr, fabric_out_kind, fabric_out_last, fabric_out_data));
    if (fabric_id_busy[fabric_out_id])
      fail($sformatf("fabric read of %h reuses id %h before its fill", fabric_out_addr, fabric_out_id));
    foreach (fabric_reads[i])
      if (fabric_reads[i].stale && fabric_reads[i].id == int'(fabric_out_id) && cycle - fabric_reads[i].accept < FABRIC_BOUND)
        fail($sformatf("fabric read id %h reused within %0d cycles of a read from before the reset", fabric_out_id, FABRIC_BOUND));
    reported = 1'b0;
    read = new();
    read.line = fabric_out_addr;
    read.id = int'(fabric_out_id);
    read.accept = cycle;
    read.sent = 0;
    if (fabric_delay_script.size() > 0)
      due = cycle + longint'(fabric_delay_script.pop_front());
    else
      due = cycle + longint'(fabric_random.range(fabric_delay_min, fabric_delay_max));
    for (int beat = 0; beat < BEATS; beat++) begin
      read.due[beat] = due;
      read.data[beat] = memory.fabric_value(key_of(read.line, beat));
      due += longint'(fabric_random.range(1, fabric_beat_gap));
      key = key_of(read.line, beat);
      memory.prune(key, horizon());
      if (!memory.check_fabric(key, cycle, legal) && !reported) begin
        fail($sformatf("read of %h leaves fabric_out while beat %0d holds {%s} in the fabric, legal:%s", read.line, beat,
                       token_text(read.data[beat]), legal));
        reported = 1'b1;
      end
    end
    fabric_reads.push_back(read);
    trace(read.line, $sformatf("fabric read id %02h", read.id));
    fabric_id_busy[fabric_out_id] = 1'b1;
    fabric_read_count++;
    // every core miss that allocates sends exactly one read, so the reads of leader sets move the selector
    if ((set_of(read.line) == SET_MRU_A || set_of(read.line) == SET_MRU_B) && selector_value < 1023)
      selector_value++;
    if ((set_of(read.line) == SET_ALT_A || set_of(read.line) == SET_ALT_B) && selector_value > 0)
      selector_value--;
    if (exact_mode) begin
      seen.write_back = 0;
      seen.line = read.line;
      seen.owners = 3'b001;
      fabric_seen.push_back(seen);
    end
  endfunction

  function automatic void fabric_accept_write_back();
    fabric_expect_t seen;
    beat_key_t key;
    string legal;
    bit reported;
    if (fabric_out_kind[2:1] == 2'b11)
      fail($sformatf("write-back of %h with owner 11", fabric_out_addr));
    if (int'(fabric_out_id[MSHR_W-1:0]) >= EVICT_ENTRIES)
      fail($sformatf("write-back of %h with eviction entry %0d", fabric_out_addr, fabric_out_id[MSHR_W-1:0]));
    if ($isunknown(fabric_out_data))
      fail($sformatf("write-back of %h carries unknown data", fabric_out_addr));
    if (!write_back_active) begin
      write_back_active = 1'b1;
      write_back_line = fabric_out_addr;
      write_back_id = fabric_out_id;
      write_back_kind = fabric_out_kind;
      write_back_count = 0;
      write_back_start = cycle;
      trace(write_back_line, $sformatf("write-back starts id %h kind %b", fabric_out_id, fabric_out_kind));
      foreach (fabric_reads[i])
        if (!fabric_reads[i].stale && fabric_reads[i].line == write_back_line)
          fail($sformatf("write-back of %h while a read of the line waits for its fill", write_back_line));
    end else if (fabric_out_addr != write_back_line || fabric_out_id != write_back_id || fabric_out_kind != write_back_kind) begin
      fail($sformatf("write-back beats differ: %h id %h kind %b after %h id %h kind %b", fabric_out_addr, fabric_out_id, fabric_out_kind,
                     write_back_line, write_back_id, write_back_kind));
    end
    if (fabric_out_last !== (write_back_count == BEATS - 1))
      fail($sformatf("write-back of %h: last is %b on beat %0d", write_back_line, fabric_out_last, write_back_count));
    write_back_data[write_back_count] = fabric_out_data;
    write_back_count++;
    if (write_back_count == BEATS) begin
      reported = 1'b0;
      for (int beat = 0; beat < BEATS; beat++) begin
        key = key_of(write_back_line, beat);
        memory.prune(key, horizon());
        if (!memory.check_write_back(key, write_back_data[beat], write_back_start, legal) && !reported) begin
          fail($sformatf("write-back of %h (kind %b) beat %0d carries {%s}, legal:%s", write_back_line, write_back_kind, beat,
                         token_text(write_back_data[beat]), legal));
          reported = 1'b1;
        end
        memory.write_back(key, write_back_data[beat]);
      end
      write_back_active = 1'b0;
      fabric_write_back_count++;
      trace(write_back_line, $sformatf("write-back ends {%s}", token_text(write_back_data[0])));
      if (exact_mode) begin
        seen.write_back = 1;
        seen.line = write_back_line;
        seen.owners = 3'b001 << write_back_kind[2:1];
        fabric_seen.push_back(seen);
      end
    end
  endfunction

  function automatic void fabric_accept();
    if ($isunknown({fabric_out_kind, fabric_out_addr, fabric_out_id, fabric_out_last})) begin
      fail("fabric_out fields unknown in a transfer");
      return;
    end
    if (int'(fabric_out_id[5:3]) != slice_of(fabric_out_addr) || int'(fabric_out_id[2]) != bank_of(fabric_out_addr))
      fail($sformatf("fabric id %h does not name the slice %0d and bank %0d of line %h", fabric_out_id, slice_of(fabric_out_addr),
                     bank_of(fabric_out_addr), fabric_out_addr));
    if (fabric_out_kind[0] == 1'b0) begin
      if (write_back_active)
        fail($sformatf("read of %h between the beats of the write-back of %h", fabric_out_addr, write_back_line));
      fabric_accept_read();
    end else begin
      fabric_accept_write_back();
    end
  endfunction

  always @(posedge clk) begin : fabric_agent
    fabric_read best;
    fabric_read urgent;
    int work;
    bit swap;
    bit ready;
    logic [LINE_W-1:0] junk_addr;
    logic [FABRIC_KIND_W-1:0] junk_kind;
    if (!rst_n) begin
      write_back_active = 1'b0;
      foreach (fabric_reads[i])
        if (!fabric_reads[i].stale) begin
          fabric_reads[i].stale = 1'b1;
          for (int beat = 0; beat < BEATS; beat++)
            fabric_reads[i].data[beat] = make_token(TOKEN_STALE, 0, beat, fabric_reads[i].line, beat);
        end
      for (int id = 0; id < 64; id++)
        fabric_id_busy[id] = 1'b0;
    end else begin
      if (fabric_out_valid === 1'b1 && fabric_out_ready === 1'b1)
        fabric_accept();
      if (out_valid_before === 1'b1 && out_ready_before !== 1'b1) begin
        if (fabric_out_valid !== 1'b1)
          fail("fabric_out_valid falls before the transfer");
        else if (fabric_out_kind !== out_kind_before || fabric_out_addr !== out_addr_before || fabric_out_id !== out_id_before
                 || fabric_out_data !== out_data_before || fabric_out_last !== out_last_before)
          fail("fabric_out fields change while waiting for ready");
      end
    end

    // fill beats
    if (fabric_in_valid === 1'b1 && fabric_in_ready === 1'b1 && rst_n) begin
      trace(fabric_current.line, $sformatf("fill beat %0d id %02h%s", fabric_current.sent, fabric_current.id, fabric_current.stale ? " (stale)" : ""));
      fabric_current.sent++;
      if (fabric_current.sent == BEATS && !fabric_current.stale && cycle - fabric_current.accept > FABRIC_BOUND)
        fail($sformatf("bench fabric: fill of %h took %0d cycles, over its bound", fabric_current.line, cycle - fabric_current.accept));
      if (fabric_current.sent == BEATS && !fabric_current.stale)
        memory.fill_done(fabric_current.line, cycle);
      if (fabric_current.sent == BEATS) begin
        foreach (fabric_reads[i])
          if (fabric_reads[i] == fabric_current) begin
            fabric_reads.delete(i);
            break;
          end
        if (!fabric_current.stale)
          fabric_id_busy[fabric_current.id] = 1'b0;
      end
      fabric_current = null;
    end
    // fills go oldest first, with a random one now and then to interleave them
    // A read turns urgent, and is served before its due time, once the cycles left before its bound
    // barely cover its own beats and those of every older read.
    if (fabric_current == null && !fabric_fill_hold) begin
      best = null;
      urgent = null;
      foreach (fabric_reads[i]) begin
        swap = fabric_random.chance(20);
        work = 4 * i + 4 * (BEATS - fabric_reads[i].sent) + 12;
        if (urgent == null && fabric_reads[i].accept + FABRIC_BOUND - cycle <= longint'(work))
          urgent = fabric_reads[i];
        if (fabric_reads[i].due[fabric_reads[i].sent] <= cycle) begin
          if (best == null)
            best = fabric_reads[i];
          else if (fabric_interleave) begin
            if (fabric_reads[i].sent < best.sent)
              best = fabric_reads[i];
          end else if (fabric_reads[i].accept < best.accept || swap) begin
            best = fabric_reads[i];
          end
        end
      end
      if (urgent != null && !fabric_interleave)
        best = urgent;
      fabric_current = best;
    end
    if (fabric_current != null) begin
      fabric_in_valid <= 1'b1;
      fabric_in_id <= fabric_current.id[FABRIC_ID_W-1:0];
      fabric_in_data <= fabric_current.data[fabric_current.sent];
      fabric_in_last <= fabric_current.sent == BEATS - 1;
      junk_addr = LINE_W'(fabric_random.next());
      junk_kind = FABRIC_KIND_W'(fabric_random.next());
      fabric_in_addr <= fabric_junk_fields ? junk_addr : fabric_current.line;
      fabric_in_kind <= fabric_junk_fields ? junk_kind : 3'b000;
    end else begin
      fabric_in_valid <= 1'b0;
    end

    out_valid_before = fabric_out_valid;
    out_ready_before = fabric_out_ready;
    out_kind_before = fabric_out_kind;
    out_addr_before = fabric_out_addr;
    out_id_before = fabric_out_id;
    out_data_before = fabric_out_data;
    out_last_before = fabric_out_last;
    if (!rst_n)
      out_valid_before = 1'b0;
    ready = fabric_random.chance(fabric_ready_percent);
    fabric_out_ready <= !fabric_stall && ready;
  end

  // ring master
  // the node's output slot two ring edges after a frame is sent shows what the node made of it.

  typedef enum int {
    SLOT_IDLE,
    SLOT_FORWARD,
    SLOT_NODE
  } slot_kind_t;

  slot_kind_t ring_slot_kind[2];
  logic [RING_DATA_W-1:0] ring_slot_frame[2];
  ring_op ring_slot_op[2];
  ring_op ring_queue[$];
  ring_op ring_pending;
  longint ring_pending_edge = 0;
  longint ring_answer_edge = -10;
  int ring_reset_edges = 0;
  int ring_quiet = 0;
  int ring_bounces = 0;
  int ring_answers = 0;
  longint ring_longest = 0;
  bit ring_frame_in_reset = 1'b0;
  int core_mask_values[$];
  int stash_mask_values[$];

  function automatic int write_effect(int old_value, int data);
    return data[7:0] == 8'h00 ? old_value : int'(data[7:0]);
  endfunction

  function automatic bit contains(int values[$], int value);
    foreach (values[i])
      if (values[i] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void add_value(ref int values[$], input int value);
    if (!contains(values, value))
      values.push_back(value);
  endfunction

  function automatic void sync_exact_masks();
    if (core_mask_values.size() == 1)
      exact.core_mask = core_mask_values[0][7:0];
    if (stash_mask_values.size() == 1)
      exact.stash_mask = stash_mask_values[0][7:0];
  endfunction

  function automatic void ring_check_answer(ring_op op, int value);
    int allowed[$];
    int prior[$];
    int reset_value;
    bit mask_register;
    mask_register = op.address == 1 || op.address == 2;
    reset_value = op.address == 1 ? 'hfc : 'h03;
    if (mask_register) begin
      prior = op.address == 1 ? core_mask_values : stash_mask_values;
      if (op.clk_reset_during)
        prior = op.prior_values;
      foreach (prior[i])
        add_value(allowed, op.write ? write_effect(prior[i], op.data) : prior[i]);
      if (op.clk_reset_during)
        add_value(allowed, op.write ? write_effect(reset_value, op.data) : reset_value);
      if (!contains(allowed, value)) begin
        fail($sformatf("ring %s of register %0d returns %h", access_name(op.write), op.address, value));
        return;
      end
      if (op.clk_reset_during) begin
        allowed.delete();
        if (!op.write) begin
          allowed.push_back(reset_value);
        end else begin
          if (value == write_effect(reset_value, op.data))
            allowed.push_back(value);
          foreach (op.prior_values[i])
            if (write_effect(op.prior_values[i], op.data) == value)
              add_value(allowed, reset_value);
        end
      end else begin
        allowed.delete();
        allowed.push_back(value);
      end
      if (op.address == 1)
        core_mask_values = allowed;
      else
        stash_mask_values = allowed;
      sync_exact_masks();
      return;
    end
    case (op.address)
      0: if (value[15:1] != 15'h0080)
          fail($sformatf("ring status reads %h", value));
      3: if (value != 0)
          fail($sformatf("ring register %0d reads %h", op.address, value));
      5: begin
        if (op.write && value != 0)
          fail($sformatf("parity_errors holds %0d after a write", value));
        else if (!op.write && value != exact.parity_errors)
          fail($sformatf("parity_errors reads %0d, expected %0d", value, exact.parity_errors));
        if (op.write)
          exact.parity_errors = 0;
      end
      4: if (value[15:10] != 0)
          fail($sformatf("ring selector reads %h", value));
      default: if (value != 0)
          fail($sformatf("ring register %0d (unused) reads %h", op.address, value));
    endcase
  endfunction

  function automatic void ring_answer(logic [RING_DATA_W-1:0] frame);
    ring_op op;
    op = ring_pending;
    if (!op.clk_reset_during && ring_through_percent == 0 && ring_edge - ring_pending_edge > RING_ACCESS_LIMIT)
      fail($sformatf("ring access to register %0d answered after %0d ring cycles", op.address, ring_edge - ring_pending_edge));
    if (!op.clk_reset_during && ring_edge - ring_pending_edge > ring_longest)
      ring_longest = ring_edge - ring_pending_edge;
    ring_pending = null;
    ring_answer_edge = ring_edge;
    ring_answers++;
    if (frame[28] !== 1'b1 || frame[26] !== 1'b0 || frame[25:24] !== 2'b00 || int'(frame[23:16]) != op.address || frame[27] !== op.write)
      fail($sformatf("ring answer %h to a %s of register %0d", frame, access_name(op.write), op.address));
    op.result = int'(frame[15:0]);
    ring_check_answer(op, op.result);
    op.done = 1'b1;
  endfunction

  // a ring reset loses the access in flight; a write may or may not have been performed
  function automatic void ring_lose(ring_op op);
    int values[$];
    if (op == null)
      return;
    if (op.done)
      return;
    op.lost = 1'b1;
    op.done = 1'b1;
    if (op.write && (op.address == 1 || op.address == 2)) begin
      values = op.address == 1 ? core_mask_values : stash_mask_values;
      foreach (values[i])
        add_value(values, write_effect(values[i], op.data));
      if (op.address == 1)
        core_mask_values = values;
      else
        stash_mask_values = values;
    end
  endfunction

  function automatic void ring_mark_clk_reset(ring_op op);
    if (op == null)
      return;
    if (op.done || op.clk_reset_during)
      return;
    op.clk_reset_during = 1'b1;
    op.prior_values = op.address == 1 ? core_mask_values : stash_mask_values;
  endfunction

  function automatic void ring_check_slot();
    logic [RING_DATA_W-1:0] bounce;
    ring_op op;
    if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid unknown");
      return;
    end
    case (ring_slot_kind[0])
      SLOT_FORWARD: begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== ring_slot_frame[0])
          fail($sformatf("ring forwards %b %h, expected %h", ring_out_valid, ring_out_data, ring_slot_frame[0]));
      end
      SLOT_NODE: begin
        op = ring_slot_op[0];
        bounce = ring_slot_frame[0] | 32'h1400_0000;
        if (ring_out_valid === 1'b1 && ring_out_data === bounce && (ring_pending != null || ring_answer_edge == ring_edge - 1)) begin
          op.bounced = 1'b1;
          ring_bounces++;
          ring_queue.push_front(op);
        end else if (ring_out_valid === 1'b0 && ring_pending == null) begin
          ring_pending = op;
          ring_pending_edge = ring_edge;
        end else if (ring_pending != null) begin
          fail($sformatf("ring frame %h for the busy node comes back as %b %h", ring_slot_frame[0], ring_out_valid, ring_out_data));
          ring_queue.push_front(op);
        end else begin
          fail($sformatf("ring frame %h for the idle node comes back as %b %h", ring_slot_frame[0], ring_out_valid, ring_out_data));
          ring_pending = op;
          ring_pending_edge = ring_edge;
        end
      end
      default: begin
        if (ring_out_valid === 1'b1) begin
          if (ring_pending != null && ring_out_data[28] === 1'b1 && ring_out_data[26] === 1'b0)
            ring_answer(ring_out_data);
          else
            fail($sformatf("ring sends %h in a free slot with no access waiting", ring_out_data));
        end
      end
    endcase
  endfunction

  always @(posedge ring_clk) begin : ring_agent
    ring_op op;
    bit probe;
    bit through;
    logic [RING_DATA_W-1:0] frame;
    int hop;
    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (ring_reset_edges == 1) begin
        if (ring_out_valid === 1'b1 && ring_slot_kind[0] == SLOT_IDLE && ring_pending != null && ring_out_data[28] === 1'b1
            && ring_out_data[26] === 1'b0)
          ring_answer(ring_out_data);
        ring_lose(ring_pending);
        ring_pending = null;
        for (int slot = 0; slot < 2; slot++)
          if (ring_slot_kind[slot] == SLOT_NODE)
            ring_lose(ring_slot_op[slot]);
      end else if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is not low in ring reset");
      end
      ring_slot_kind[0] = SLOT_IDLE;
      ring_slot_kind[1] = SLOT_IDLE;
      ring_quiet = 3;
      ring_in_valid <= ring_frame_in_reset;
      ring_in_data <= {3'd0, 1'b0, 1'b1, 1'b0, 2'b00, 8'h01, 16'h0055};
    end else begin
      ring_reset_edges = 0;
      ring_check_slot();
      ring_slot_kind[0] = ring_slot_kind[1];
      ring_slot_frame[0] = ring_slot_frame[1];
      ring_slot_op[0] = ring_slot_op[1];
      ring_slot_kind[1] = SLOT_IDLE;
      probe = ring_random.chance(ring_probe_percent);
      through = ring_random.chance(ring_through_percent);
      if (ring_quiet > 0) begin
        ring_quiet--;
      end else if (ring_queue.size() > 0 && !ring_hold && ring_slot_kind[0] != SLOT_NODE && (ring_pending == null || probe)) begin
        op = ring_queue.pop_front();
        if (op.launch_cycle < 0)
          op.launch_cycle = cycle;
        frame = {3'd0, 1'b0, op.write, 1'b0, 2'b00, op.address[7:0], op.data[15:0]};
        ring_slot_kind[1] = SLOT_NODE;
        ring_slot_frame[1] = frame;
        ring_slot_op[1] = op;
      end else if (through) begin
        hop = ring_random.range(0, 7);
        frame = 32'(ring_random.next());
        frame[31:29] = hop[2:0];
        frame[28] = ring_random.chance(40);
        if (hop == 0)
          frame[28] = 1'b1;
        frame[27] = ring_random.chance(50);
        frame[26] = ring_random.chance(20);
        frame[25:24] = 2'b00;
        ring_slot_kind[1] = SLOT_FORWARD;
        ring_slot_frame[1] = frame[28] ? frame : {frame[31:29] - 3'd1, frame[28:0]};
      end
      if (ring_slot_kind[1] == SLOT_IDLE) begin
        ring_in_valid <= 1'b0;
        ring_in_data <= 32'(ring_random.next());
      end else begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_slot_kind[1] == SLOT_NODE ? frame : (frame[28] ? ring_slot_frame[1] : frame);
      end
    end
  end

  always @(posedge ring_clk)
    if (ring_pending != null && rst_n && ring_edge - ring_pending_edge > 80 && ring_edge - last_reset_ring_edge > 80) begin
      fail($sformatf("ring access to register %0d not answered in 80 ring cycles", ring_pending.address));
      ring_pending.done = 1'b1;
      ring_pending = null;
    end

  task automatic ring_access(bit write, int address, int data, output int result);
    ring_op op;
    longint start;
    op = new();
    op.write = write;
    op.address = address;
    op.data = data;
    ring_queue.push_back(op);
    start = cycle;
    while (!op.done) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("ring access to register %0d never completes", address));
        break;
      end
    end
    result = op.lost ? -1 : op.result;
  endtask

  function automatic ring_op ring_start(bit write, int address, int data);
    ring_op op;
    op = new();
    op.write = write;
    op.address = address;
    op.data = data;
    ring_queue.push_back(op);
    return op;
  endfunction

  // reset and initialization monitors

  always @(posedge clk) begin : reset_monitor
    if (!rst_n) begin
      release_seen = 1'b0;
      init_seen = 1'b0;
      for (int core = 0; core < CORES; core++)
        if (core_req_ready[core] !== 1'b0 || core_rsp_valid[core] !== 1'b0)
          fail($sformatf("core %0d: ready %b or response %b while rst_n is low", core, core_req_ready[core], core_rsp_valid[core]));
      for (int port = 0; port < STASH_PORTS; port++)
        if (stash_credit[port] !== 1'b0)
          fail($sformatf("stash %0d: credit %b while rst_n is low", port, stash_credit[port]));
      if (fabric_out_valid !== 1'b0 || fabric_in_ready !== 1'b0)
        fail($sformatf("fabric_out_valid %b or fabric_in_ready %b while rst_n is low", fabric_out_valid, fabric_in_ready));
    end else if (reset_applied) begin
      if (!release_seen) begin
        release_seen = 1'b1;
        release_edge = cycle;
      end
      for (int core = 0; core < CORES; core++)
        if ($isunknown({core_req_ready[core], core_rsp_valid[core]}))
          fail($sformatf("core %0d: ready or response unknown", core));
      for (int port = 0; port < STASH_PORTS; port++)
        if ($isunknown(stash_credit[port]))
          fail($sformatf("stash %0d: credit unknown", port));
      if ($isunknown({fabric_out_valid, fabric_in_ready}))
        fail("fabric_out_valid or fabric_in_ready unknown");
      if (cycle - release_edge >= 4 && fabric_in_ready !== 1'b1)
        fail($sformatf("fabric_in_ready low %0d cycles after the reset", cycle - release_edge));
      if (!init_seen) begin
        for (int port = 0; port < STASH_PORTS; port++)
          if (stash_credit[port] === 1'b1 && cycle - release_edge < DRAIN_BOUND)
            fail($sformatf("stash %0d: credit %0d cycles after the reset, before the drain window ends", port, cycle - release_edge));
        for (int core = 0; core < CORES; core++)
          if (core_req_ready[core] === 1'b1 && !init_seen) begin
            if (cycle - release_edge < DRAIN_BOUND)
              fail($sformatf("core %0d: ready %0d cycles after the reset, before the drain window ends", core, cycle - release_edge));
            init_seen = 1'b1;
            init_edge = cycle;
            init_cycles = cycle - release_edge;
            if (init_cycles != INIT_CYCLES)
              fail($sformatf("initialization ends %0d cycles after the release of rst_n, not %0d", init_cycles, INIT_CYCLES));
          end
      end
    end
    if (ring_reset_applied && ring_rst_n && $isunknown(ring_out_valid))
      fail("ring_out_valid unknown");
  end

  // reset drivers
  // rst_n falls a quarter cycle after an edge and rises in the middle of a cycle, so that it is low
  // at exactly the given number of rising edges and for at least that many periods.

  function automatic void clk_reset_asserted();
    memory.reset();
    exact.reset();
    selector_value = 512;
    last_reset_cycle = cycle;
    last_reset_ring_edge = ring_edge;
    ring_mark_clk_reset(ring_pending);
    for (int slot = 0; slot < 2; slot++)
      if (ring_slot_kind[slot] == SLOT_NODE)
        ring_mark_clk_reset(ring_slot_op[slot]);
    foreach (ring_queue[i])
      if (ring_queue[i].launch_cycle >= 0)
        ring_mark_clk_reset(ring_queue[i]);
    core_mask_values.delete();
    core_mask_values.push_back('hfc);
    stash_mask_values.delete();
    stash_mask_values.push_back('h03);
  endfunction

  task automatic check_gated_outputs();
    for (int core = 0; core < CORES; core++)
      if (core_req_ready[core] !== 1'b0 || core_rsp_valid[core] !== 1'b0)
        fail($sformatf("core %0d: ready or response does not fall with rst_n", core));
    for (int port = 0; port < STASH_PORTS; port++)
      if (stash_credit[port] !== 1'b0)
        fail($sformatf("stash %0d: credit does not fall with rst_n", port));
    if (fabric_out_valid !== 1'b0 || fabric_in_ready !== 1'b0)
      fail("fabric_out_valid or fabric_in_ready does not fall with rst_n");
  endtask

  task automatic assert_clk_reset();
    #(period_ns * 0.25);
    rst_n = 1'b0;
    reset_applied = 1'b1;
    clk_reset_asserted();
    #(period_ns * 0.1);
    check_gated_outputs();
  endtask

  task automatic release_clk_reset(int edges);
    repeat (edges) @(posedge clk);
    #(period_ns * 0.5);
    rst_n = 1'b1;
  endtask

  task automatic clk_reset(int edges);
    @(posedge clk);
    assert_clk_reset();
    release_clk_reset(edges);
  endtask

  task automatic ring_reset(int edges);
    @(posedge ring_clk);
    #(ring_period_ns * 0.25);
    ring_rst_n = 1'b0;
    ring_reset_applied = 1'b1;
    repeat (edges) @(posedge ring_clk);
    #(ring_period_ns * 0.5);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    longint start;
    start = cycle;
    while (!init_seen) begin
      @(posedge clk);
      if (cycle - start > 4000) begin
        fail("initialization does not end");
        break;
      end
    end
    @(posedge clk);
  endtask

  // quiet: nothing queued, in flight or owed at any port
  function automatic bit quiet();
    if (open_ops.size() > 0)
      return 1'b0;
    for (int core = 0; core < CORES; core++)
      if (core_queue[core].size() > 0 || core_current[core] != null)
        return 1'b0;
    for (int port = 0; port < STASH_PORTS; port++)
      if (stash_queue[port].size() > 0 || stash_current[port] != null || stash_credits[port] != STASH_CREDITS)
        return 1'b0;
    return fabric_reads.size() == 0 && !write_back_active && fabric_out_valid !== 1'b1 && fabric_current == null;
  endfunction

  task automatic wait_quiet(longint limit);
    longint start;
    int calm;
    start = cycle;
    calm = 0;
    while (calm < 16) begin
      @(posedge clk);
      calm = quiet() ? calm + 1 : 0;
      if (cycle - start > limit) begin
        fail($sformatf("traffic does not drain in %0d cycles", limit));
        report_stuck();
        break;
      end
    end
  endtask

  function automatic void report_stuck();
    foreach (open_ops[i])
      $display("  core %0d id %0d %s line %h beat %0d accepted at %0d", open_ops[i].core, open_ops[i].id, access_name(open_ops[i].write),
               open_ops[i].line, open_ops[i].beat, open_ops[i].accept);
    for (int port = 0; port < STASH_PORTS; port++)
      $display("  stash %0d: %0d queued, %0d credits", port, stash_queue[port].size(), stash_credits[port]);
    $display("  fabric: %0d reads waiting, write-back %b", fabric_reads.size(), write_back_active);
  endfunction

  // requests that never answer
  always @(posedge clk)
    if (cycle % 64 == 0 && rst_n)
      foreach (open_ops[i])
        if (!open_ops[i].reported && cycle - open_ops[i].accept > response_timeout) begin
          open_ops[i].reported = 1'b1;
          fail($sformatf("core %0d: id %0d (line %h) not answered in %0d cycles", open_ops[i].core, open_ops[i].id, open_ops[i].line,
                         response_timeout));
        end

  // exact sequences
  // one request at a time, so the block's order is the issue order and the replacement model predicts
  // every fabric transfer.

  function automatic string transfer_name(bit write_back);
    return write_back ? "write-back" : "read";
  endfunction

  task automatic expect_fabric(fabric_expect_t wanted[$], string what);
    bit matched;
    foreach (fabric_seen[i]) begin
      matched = 1'b0;
      foreach (wanted[j])
        if (wanted[j].write_back == fabric_seen[i].write_back && wanted[j].line == fabric_seen[i].line
            && (wanted[j].owners & fabric_seen[i].owners) != 0) begin
          wanted.delete(j);
          matched = 1'b1;
          break;
        end
      if (!matched)
        fail($sformatf("%s: unexpected %s of %h (owner mask %b)", what, transfer_name(fabric_seen[i].write_back),
                       fabric_seen[i].line, fabric_seen[i].owners));
    end
    foreach (wanted[j])
      fail($sformatf("%s: no %s of %h (owner mask %b)", what, transfer_name(wanted[j].write_back), wanted[j].line, wanted[j].owners));
    fabric_seen.delete();
  endtask

  task automatic exact_core(int core, line_t line, int beat, bit write);
    core_op op;
    fabric_expect_t wanted[$];
    longint start;
    string set_state;
    set_state = exact.set_text(unit_of(line), set_of(line));
    exact.expected.delete();
    exact.core_access(line, write);
    wanted = exact.expected;
    fabric_seen.delete();
    op = core_request(core, line, beat, write);
    start = cycle;
    while (op.answered < 0 || fabric_seen.size() < wanted.size()) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("core %0d %s of %h does not complete", core, access_name(write), line));
        break;
      end
    end
    repeat (6) @(posedge clk);
    if (fabric_seen.size() != wanted.size())
      $display("  set before the access:%s", set_state);
    expect_fabric(wanted, $sformatf("core %0d %s of %h", core, access_name(write), line));
    if (exact.last_hit && !write && op.answered >= 0) begin
      if (op.answered - op.accept > HIT_LIMIT)
        fail($sformatf("read hit of %h answers in %0d cycles", line, op.answered - op.accept));
      if (op.answered - op.accept > max_exact_latency)
        max_exact_latency = op.answered - op.accept;
    end
  endtask

  task automatic exact_stash(int port, line_t line);
    stash_item item;
    fabric_expect_t wanted[$];
    longint start;
    exact.expected.delete();
    exact.stash_access(line, port);
    wanted = exact.expected;
    fabric_seen.delete();
    item = stash_request(port, line);
    start = cycle;
    while (item.written == NEVER || fabric_seen.size() < wanted.size()) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("stash %0d line %h is not written", port, line));
        break;
      end
    end
    repeat (6) @(posedge clk);
    expect_fabric(wanted, $sformatf("stash %0d line %h", port, line));
  endtask

  task automatic exact_mask(int address, int value);
    int result;
    ring_access(1'b1, address, value, result);
    repeat (24) @(posedge clk);
  endtask

  // exact batches
  // one request a bank, all banks at once: each bank's order is still the issue order. The selector moves
  // only in batches of core requests, so a stash line's insertion rank never races a leader-set miss.

  typedef struct {
    bit stash;
    int requester;
    line_t line;
    int beat;
    bit write;
  } exact_step_t;

  task automatic exact_batch(exact_step_t steps[$], string what);
    core_op ops[$];
    stash_item items[$];
    fabric_expect_t wanted[$];
    longint start;
    bit busy;
    exact.expected.delete();
    foreach (steps[i])
      if (steps[i].stash)
        exact.stash_access(steps[i].line, steps[i].requester);
      else
        exact.core_access(steps[i].line, steps[i].write);
    wanted = exact.expected;
    fabric_seen.delete();
    foreach (steps[i])
      if (steps[i].stash)
        items.push_back(stash_request(steps[i].requester, steps[i].line));
      else
        ops.push_back(core_request(steps[i].requester, steps[i].line, steps[i].beat, steps[i].write));
    start = cycle;
    busy = 1'b1;
    while (busy) begin
      @(posedge clk);
      busy = 1'b0;
      foreach (ops[i])
        if (ops[i].answered < 0)
          busy = 1'b1;
      foreach (items[i])
        if (items[i].written == NEVER)
          busy = 1'b1;
      if (cycle - start > 3000) begin
        fail($sformatf("%s does not complete", what));
        break;
      end
    end

    // a write-back may leave after the credit of the stash line that evicted it
    start = cycle;
    while (fabric_seen.size() < wanted.size() && cycle - start < 200)
      @(posedge clk);
    repeat (6) @(posedge clk);
    expect_fabric(wanted, what);
  endtask

  function automatic exact_step_t core_step(int core, line_t line, int beat, bit write);
    exact_step_t step;
    step.stash = 1'b0;
    step.requester = core;
    step.line = line;
    step.beat = beat;
    step.write = write;
    return step;
  endfunction

  function automatic exact_step_t stash_step(int port, line_t line);
    exact_step_t step;
    step.stash = 1'b1;
    step.requester = port;
    step.line = line;
    step.beat = 0;
    step.write = 1'b1;
    return step;
  endfunction

  task automatic check_selector(int expected);
    int result;
    ring_access(1'b0, 4, 0, result);
    if (result != expected)
      fail($sformatf("selector reads %0d, expected %0d", result, expected));
  endtask

  task automatic check_registers(bit selector_known);
    int result;
    ring_access(1'b0, 0, 0, result);
    if (result != 'h0101)
      fail($sformatf("status reads %h after initialization", result));
    ring_access(1'b0, 5, 0, result);
    ring_access(1'b0, 3, 0, result);
    if (selector_known)
      check_selector(exact_mode ? exact.selector : selector_value);
  endtask

  // traffic helpers
  // draws are made one per statement, as the order of calls inside one expression differs between simulators

  function automatic core_op random_request(int core, line_t pool[$], int first, int count, int write_percent);
    int index;
    int beat;
    bit write;
    index = first + stimulus.below(count);
    beat = stimulus.below(BEATS);
    write = stimulus.chance(write_percent);
    return core_request(core, pool[index], beat, write);
  endfunction

  function automatic void random_core_ops(int core, line_t pool[$], int count, int write_percent);
    core_op op;
    for (int i = 0; i < count; i++)
      op = random_request(core, pool, 0, pool.size(), write_percent);
  endfunction

  function automatic void random_stash_lines(int port, line_t pool[$], int count);
    stash_item item;
    for (int i = 0; i < count; i++)
      item = stash_request(port, pool[stimulus.below(pool.size())]);
  endfunction

  task automatic read_back(line_t lines[$]);
    core_op op;
    int core;
    core = 0;
    foreach (lines[i])
      for (int beat = 0; beat < BEATS; beat++) begin
        op = core_request(core, lines[i], beat, 1'b0);
        core = (core + 1) % CORES;
      end
    wait_quiet(20000);
  endtask

  function automatic void set_fabric(int ready_percent, int delay_min, int delay_max, int beat_gap);
    fabric_ready_percent = ready_percent;
    fabric_delay_min = delay_min;
    fabric_delay_max = delay_max;
    fabric_beat_gap = beat_gap;
  endfunction

  // first accesses after a reset
  // a core request waits at the port through the reset and initialization and must be taken at the first
  // ready edge; the DMA starts a line in the cycle after its first credit.

  core_op first_request;
  stash_item first_line;

  function automatic void queue_first_accesses(line_t core_line, line_t stash_line);
    first_request = core_request(0, core_line, 1, 1'b0);
    first_line = stash_request(0, stash_line);
  endfunction

  task automatic check_first_accesses();
    longint start;
    start = cycle;
    while ((first_request.accept < 0 || first_line.accept < 0) && cycle - start < 100)
      @(posedge clk);
    if (first_request.accept != init_edge)
      fail($sformatf("first request accepted at %0d, the first ready edge is %0d", first_request.accept, init_edge));
    if (first_line.accept != stash_first_credit[0] + 1)
      fail($sformatf("first stash beat taken at %0d, the first credit is at %0d", first_line.accept, stash_first_credit[0]));
  endtask

  // tests

  task automatic begin_test();
    line_t core_line;
    line_t stash_line;
    core_line = make_line(10, 40, 0, 'h7000);
    stash_line = make_line(11, 41, 0, 'h7000);
    queue_first_accesses(core_line, stash_line);
    wait_ready();
    check_first_accesses();
    wait_quiet(2000);
    exact.core_access(core_line, 1'b0);
    exact.stash_access(stash_line, 0);
    exact.expected.delete();
    $display("FIGURE init_cycles %0d", init_cycles);
  endtask

  function automatic void random_ring_op();
    ring_op op;
    bit write;
    int choice;
    int value;
    choice = stimulus.below(10);
    case (stimulus.below(5))
      0: value = 0;
      1: value = 1 << stimulus.below(8);
      2: value = 'hff;
      3: value = stimulus.below('h10000);
      default: value = stimulus.below(256);
    endcase
    case (choice)
      0, 1: op = ring_start(1'b0, stimulus.below(6), 0);
      2, 3: op = ring_start(1'b1, 1, value);
      4, 5: op = ring_start(1'b1, 2, value);
      6: op = ring_start(1'b1, 3, stimulus.chance(50) ? 1 : value);
      7: op = ring_start(1'b1, 5, value);
      8: op = ring_start(1'b1, stimulus.chance(50) ? 0 : 4, value);
      default: begin
        write = stimulus.chance(50);
        op = ring_start(write, 6 + stimulus.below(250), value);
      end
    endcase
  endfunction

  task automatic ring_settle();
    longint start;
    start = cycle;
    while ((ring_queue.size() > 0 || ring_pending != null || ring_slot_kind[0] == SLOT_NODE || ring_slot_kind[1] == SLOT_NODE)
           && cycle - start < 20000)
      @(posedge clk);
  endtask

  task automatic restore_masks();
    int result;
    ring_access(1'b1, 1, 'hfc, result);
    ring_access(1'b1, 2, 'h03, result);
    repeat (24) @(posedge clk);
  endtask

  // ten requesters, each streaming hits to a bank of its own
  task automatic test_workload();
    line_t lines[$];
    line_t ring_lines[$];
    int next_ring[STASH_PORTS];
    longint beats_start;
    longint fabric_start;
    longint window_start;
    longint window_cycles;
    longint beats;
    core_op op;
    stash_item item;
    begin_test();
    set_fabric(100, 20, 60, 2);
    for (int core = 0; core < CORES; core++)
      for (int index = 0; index < 24; index++)
        lines.push_back(make_line(core, 8 + index, 0, 'h100));
    for (int port = 0; port < STASH_PORTS; port++) begin
      next_ring[port] = 0;
      for (int index = 0; index < 12; index++)
        ring_lines.push_back(make_line(CORES + port, 8 + index / 2, index % 2, 'h300));
    end

    // warm up: every line written once, so it is resident and dirty
    for (int core = 0; core < CORES; core++)
      for (int index = 0; index < 24; index++)
        for (int beat = 0; beat < BEATS; beat++)
          op = core_request(core, lines[core * 24 + index], beat, 1'b1);
    for (int port = 0; port < STASH_PORTS; port++)
      for (int index = 0; index < 12; index++)
        item = stash_request(port, ring_lines[port * 12 + index]);
    wait_quiet(20000);

    // stream
    window_cycles = 3000;
    beats_start = 0;
    fabric_start = 0;
    window_start = 0;
    for (longint step = 0; step < 300 + window_cycles; step++) begin
      if (step == 300) begin
        timing_window = 1'b1;
        beats_start = core_accepts + stash_beats;
        fabric_start = fabric_read_count + fabric_write_back_count;
        window_start = cycle;
        $display("FIGURE window_start_ns %0d", longint'($realtime));
      end
      for (int core = 0; core < CORES; core++)
        while (core_queue[core].size() < 4)
          op = random_request(core, lines, core * 24, 24, 50);
      for (int port = 0; port < STASH_PORTS; port++)
        while (stash_queue[port].size() < 2) begin
          item = stash_request(port, ring_lines[port * 12 + next_ring[port]]);
          next_ring[port] = (next_ring[port] + 1) % 12;
        end
      @(posedge clk);
    end
    beats = core_accepts + stash_beats - beats_start;
    window_cycles = cycle - window_start;
    timing_window = 1'b0;
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    if (fabric_read_count + fabric_write_back_count != fabric_start)
      fail($sformatf("%0d fabric transfers in the workload window, which should only hit", fabric_read_count + fabric_write_back_count - fabric_start));
    wait_quiet(5000);

    $display("workload: %0d beats in %0d cycles, %0d timed reads", beats, window_cycles, timed_reads);
    $display("FIGURE beats_per_kcycle %0d", beats * 1000 / window_cycles);
    $display("FIGURE hit_latency_cycles %0d", max_timed_latency);
    if (beats * 1000 / window_cycles < 9500)
      fail($sformatf("throughput %0d beats per 1000 cycles, below 9500", beats * 1000 / window_cycles));
    if (max_timed_latency > HIT_LIMIT || timed_reads == 0)
      fail($sformatf("longest read hit %0d cycles over %0d reads", max_timed_latency, timed_reads));
    check_registers(1'b1);
  endtask

  // mixed traffic over hot sets, leader sets and a spread of lines
  task automatic test_random();
    line_t pool[$];
    line_t hot[$];
    int unit;
    int set;
    begin_test();
    for (int pair = 0; pair < 3; pair++) begin
      unit = stimulus.below(UNITS);
      set = 1 + stimulus.below(SETS - 1);
      for (int index = 0; index < 11; index++)
        hot.push_back(make_line(unit, set, index, 'h900 + 'h100 * pair));
    end
    for (int index = 0; index < 4; index++) begin
      pool.push_back(make_line(stimulus.below(UNITS), SET_MRU_A, index, 'h400));
      pool.push_back(make_line(stimulus.below(UNITS), SET_ALT_B, index, 'h400));
    end
    for (int index = 0; index < 40; index++)
    begin
      unit = stimulus.below(UNITS);
      set = stimulus.below(SETS);
      pool.push_back(make_line(unit, set, 0, 'h2000 + index * 'h40));
    end
    foreach (hot[i])
      pool.push_back(hot[i]);
    core_gap_percent = 15 + stimulus.below(20);
    stash_gap_percent = 20;
    stash_junk_address = 1'b1;
    fabric_junk_fields = 1'b1;
    ring_through_percent = 30;
    ring_probe_percent = 30;
    for (int phase = 0; phase < 3; phase++) begin
      set_fabric(phase == 1 ? 35 : 75, 4, phase == 2 ? 190 : 120, 4);
      for (int core = 0; core < CORES; core++)
        random_core_ops(core, core % 3 == 0 ? hot : pool, 160, 45);
      for (int port = 0; port < STASH_PORTS; port++)
        random_stash_lines(port, port == 0 ? hot : pool, 24);
      fork
        begin
          for (int op = 0; op < 8; op++) begin
            random_ring_op();
            if (stimulus.chance(50))
              random_ring_op();
            ring_settle();
          end
        end
        begin
          if (phase == 1) begin
            repeat (300) @(posedge clk);
            fabric_stall = 1'b1;
            repeat (250) @(posedge clk);
            fabric_stall = 1'b0;
          end
          wait_quiet(40000);
        end
      join
      restore_masks();
      check_registers(1'b1);
    end
    core_gap_percent = 0;
    set_fabric(100, 4, 30, 2);
    read_back(pool);
  endtask

  // back-to-back accesses to one set on both banks of slice 0
  task automatic test_one_set();
    line_t lines[$];
    line_t line;
    int beat;
    bit write;
    core_op op;
    stash_item item;
    begin_test();
    set_fabric(100, 6, 16, 1);
    for (int unit = 0; unit < 2; unit++)
      for (int index = 0; index < 12; index++)
        lines.push_back(make_line(unit, 5, index, 'h40));

    // eight resident dirty lines in each set, filled in a known order
    exact_mode = 1'b1;
    exact_mask(1, 'hff);
    for (int index = 0; index < 8; index++)
      for (int unit = 0; unit < 2; unit++)
        exact_core(unit, lines[unit * 12 + index], 0, 1'b1);

    // one core per bank streams hits, every cycle
    // one requester per bank, all hits: the bank takes them in issue order, so the rank stack is known.
    for (int step = 0; step < 240; step++)
      for (int unit = 0; unit < 2; unit++) begin
        line = lines[unit * 12 + stimulus.below(8)];
        beat = stimulus.below(BEATS);
        write = stimulus.chance(50);
        op = core_request(unit, line, beat, write);
        exact.core_access(line, write);
      end
    wait_quiet(5000);
    if (fabric_seen.size() != 0)
      fail($sformatf("%0d fabric transfers while streaming hits", fabric_seen.size()));
    fabric_seen.delete();
    exact.expected.delete();

    // misses show the order of the stack through their write-backs
    for (int index = 8; index < 12; index++)
      for (int unit = 0; unit < 2; unit++)
        exact_core(2, lines[unit * 12 + index], 1, 1'b0);
    check_selector(exact.selector);

    // several requesters on the set every cycle, with replacements and stash lines
    exact_mode = 1'b0;
    for (int core = 0; core < 4; core++)
      random_core_ops(core, lines, 250, 50);
    random_stash_lines(0, lines, 20);
    random_stash_lines(1, lines, 20);
    wait_quiet(20000);
    read_back(lines);
  endtask

  localparam int SPREAD_BANKS = 3;
  localparam int SPREAD_LINES = 2;
  localparam int SPREAD_REQUESTS = 64;

  core_op spread_ops[CORES][$];

  // a core sends one request a cycle over two lines in each of three banks, two of its own half and one
  // of the other, and no other requester touches them. Responses of the two halves then come in
  // consecutive cycles. Each line keeps the core's order, so every read returns the core's last write to
  // its beat, while the order between lines and banks is free.
  task automatic spread_requests(int core, int units[SPREAD_BANKS]);
    line_t lines[$];
    core_op op;
    int index;
    int beat;
    bit write;
    spread_ops[core].delete();
    foreach (units[i])
      for (int line = 0; line < SPREAD_LINES; line++) begin
        lines.push_back(make_line(units[i], 50 + line, 0, 'h2a00));
        op = core_request(core, lines[lines.size() - 1], 0, 1'b1);
      end
    for (int count = 0; count < SPREAD_REQUESTS; count++) begin
      index = stimulus.below(lines.size());
      beat = stimulus.below(BEATS);
      write = stimulus.chance(50);
      spread_ops[core].push_back(core_request(core, lines[index], beat, write));
    end
  endtask

  // every core that took part must have seen answers of both halves in consecutive cycles, or the case
  // tested nothing
  function automatic void check_spread();
    core_op sorted[$];
    int switches;
    for (int core = 0; core < CORES; core++) begin
      if (spread_ops[core].size() == 0)
        continue;
      sorted = spread_ops[core];
      sorted.sort() with (item.answered);
      switches = 0;
      for (int i = 1; i < sorted.size(); i++)
        if (sorted[i].answered == sorted[i - 1].answered + 1
            && half_of_unit(unit_of(sorted[i].line)) != half_of_unit(unit_of(sorted[i - 1].line)))
          switches++;
      if (switches == 0)
        fail($sformatf("core %0d: no answers of the two halves in consecutive cycles", core));
      $display("collisions: core %0d got %0d answers from one half in the cycle after the other half", core, switches);
      spread_ops[core].delete();
    end
  endfunction

  // requests that meet on one line or one resource
  task automatic test_collisions();
    longint starved;
    line_t fresh[$];
    line_t shared_line;
    line_t missed_line;
    line_t victim_line;
    line_t other_line;
    line_t lines[$];
    line_t pool[$];
    core_op op;
    stash_item item;
    int result;
    begin_test();
    set_fabric(100, 10, 40, 2);

    // two cores on one line
    shared_line = make_line(4, 9, 0, 'h500);
    lines.push_back(shared_line);
    for (int step = 0; step < 60; step++)
      for (int core = 0; core < 2; core++)
        op = random_request(core, lines, 0, 1, 50);
    wait_quiet(5000);

    // a core and the stash ports on one line
    shared_line = make_line(5, 10, 0, 'h500);
    lines.push_back(shared_line);
    for (int step = 0; step < 48; step++) begin
      op = random_request(2, lines, 1, 1, 40);
      op = core_request(3, shared_line, stimulus.below(BEATS), 1'b0);
      if (step % 4 == 0)
        item = stash_request(step % 8 == 0 ? 0 : 1, shared_line);
    end
    wait_quiet(5000);

    // one core to two banks of its own half and one of the other half, two cores at once
    spread_requests(2, '{0, 4, 7});
    spread_requests(5, '{8, 10, 3});
    wait_quiet(5000);
    check_spread();

    // requests to a line with a miss outstanding
    set_fabric(100, 150, 185, 3);
    missed_line = make_line(6, 11, 0, 'h500);
    lines.push_back(missed_line);
    op = core_request(3, missed_line, 0, 1'b0);
    repeat (2) @(posedge clk);
    op = core_request(4, missed_line, 1, 1'b1);
    op = core_request(3, missed_line, 2, 1'b1);
    op = core_request(5, missed_line, 0, 1'b0);
    op = core_request(3, missed_line, 2, 1'b0);
    item = stash_request(1, missed_line);
    op = core_request(6, missed_line, 3, 1'b0);
    wait_quiet(5000);

    // an eviction and a fill of one line: the victim is asked for again before its write-back leaves
    set_fabric(100, 10, 40, 2);
    victim_line = make_line(7, 12, 0, 'h500);
    other_line = make_line(7, 12, 1, 'h500);
    lines.push_back(victim_line);
    lines.push_back(other_line);
    for (int beat = 0; beat < BEATS; beat++)
      op = core_request(5, victim_line, beat, 1'b1);
    wait_quiet(5000);
    ring_access(1'b1, 1, 'h04, result);
    repeat (24) @(posedge clk);
    fabric_stall = 1'b1;
    op = core_request(5, other_line, 0, 1'b0);
    repeat (40) @(posedge clk);
    op = core_request(6, victim_line, 0, 1'b0);
    op = core_request(6, victim_line, 1, 1'b1);
    op = core_request(7, victim_line, 1, 1'b0);
    op = core_request(7, other_line, 2, 1'b1);
    repeat (120) @(posedge clk);
    fabric_stall = 1'b0;
    wait_quiet(5000);
    restore_masks();

    // a way-mask write while misses are in flight
    set_fabric(100, 100, 160, 3);
    for (int index = 0; index < 6; index++) begin
      lines.push_back(make_line(8, 20, index, 'h500));
      op = core_request(index, lines[lines.size() - 1], index % BEATS, index % 2 == 1);
    end
    repeat (30) @(posedge clk);
    ring_access(1'b1, 1, 'h30, result);
    ring_access(1'b1, 2, 'hc0, result);
    for (int index = 0; index < 6; index++)
      op = core_request(index, lines[lines.size() - 1 - index], 0, 1'b1);
    wait_quiet(5000);
    restore_masks();

    // fabric backpressure with misses and evictions everywhere
    for (int index = 0; index < 40; index++)
      pool.push_back(make_line(index % UNITS, 24 + index % 4, index / UNITS, 'h600));
    set_fabric(10, 5, 60, 3);
    for (int core = 0; core < CORES; core++)
      random_core_ops(core, pool, 50, 60);
    random_stash_lines(0, pool, 10);
    wait_quiet(30000);

    // credit exhaustion: stash lines wait behind misses with slow fills
    set_fabric(100, 150, 190, 4);
    for (int index = 0; index < 8; index++) begin
      fresh.push_back(make_line(index, 30, 0, 'h700));
      op = core_request(index, fresh[index], 0, 1'b0);
    end
    repeat (20) @(posedge clk);
    for (int index = 0; index < 14; index++) begin
      item = stash_request(0, fresh[index % 4]);
      item = stash_request(1, fresh[4 + index % 4]);
    end
    starved = credit_starved;
    wait_quiet(10000);
    if (credit_starved == starved)
      fail("credit exhaustion case: the stash ports never ran out of credits");

    set_fabric(100, 4, 30, 2);
    foreach (pool[i])
      lines.push_back(pool[i]);
    foreach (fresh[i])
      lines.push_back(fresh[i]);
    read_back(lines);
    check_registers(1'b1);
  endtask

  // after a reset the requests held at the ports must be taken at the first chance
  task automatic check_after_reset(core_op held[$], stash_item line);
    longint start;
    wait_ready();
    start = cycle;
    while (cycle - start < 50) begin
      @(posedge clk);
      if (line == null)
        break;
      if (line.accept >= 0)
        break;
    end
    foreach (held[i])
      if (held[i].accept != init_edge)
        fail($sformatf("core %0d: request held through the reset accepted at %0d, first ready edge %0d", held[i].core, held[i].accept, init_edge));
    if (line != null)
      if (line.accept != stash_first_credit[0] + 1)
        fail($sformatf("stash 0: first line after the reset taken at %0d, first credit at %0d", line.accept, stash_first_credit[0]));
  endtask

  function automatic void held_requests(ref core_op held[$]);
    held.delete();
    for (int core = 0; core < CORES; core++)
      if (core_current[core] != null)
        held.push_back(core_current[core]);
  endfunction

  task automatic clk_reset_in_traffic(int edges, ref core_op held[$], ref stash_item line);
    @(posedge clk);
    assert_clk_reset();
    if (stash_queue[0].size() > 0)
      line = stash_queue[0][0];
    else
      line = stash_request(0, make_line(9, 30, 0, 'h800));
    release_clk_reset(edges);
    held_requests(held);
  endtask

  task automatic test_resets();
    line_t pool[$];
    core_op held[$];
    stash_item line;
    ring_op op;
    int result;
    longint launch;
    longint crossing;
    begin_test();
    for (int index = 0; index < 80; index++)
      pool.push_back(make_line(index % 4, 2 + index / 4 % 2, index / 8, 'h800));
    cores_hold_in_reset = 1'b1;
    ring_through_percent = 25;

    // rst_n alone in mid-traffic, at its minimum length, with fills and a ring write in flight
    set_fabric(80, 60, 190, 4);
    for (int core = 0; core < CORES; core++)
      random_core_ops(core, pool, 80, 50);
    random_stash_lines(0, pool, 20);
    random_stash_lines(1, pool, 20);
    repeat (300) @(posedge clk);
    op = ring_start(1'b1, 1, 'h3c);
    while (op.launch_cycle < 0)
      @(posedge clk);
    repeat (20) @(posedge clk);
    if (fabric_reads.size() == 0)
      $display("note: no fill outstanding at the first reset");
    clk_reset_in_traffic(4, held, line);
    check_after_reset(held, line);
    while (!op.done)
      @(posedge clk);
    wait_quiet(40000);
    ring_access(1'b0, 1, 0, result);

    // ring_rst_n alone in mid-traffic, at its minimum length, with a ring write in flight
    for (int core = 0; core < CORES; core++)
      random_core_ops(core, pool, 60, 50);
    random_stash_lines(1, pool, 12);
    repeat (100) @(posedge clk);
    op = ring_start(1'b1, 2, 'h0e);
    while (op.launch_cycle < 0)
      @(posedge clk);
    repeat (30) @(posedge clk);
    ring_frame_in_reset = 1'b1;
    ring_reset(4);
    ring_frame_in_reset = 1'b0;
    wait_quiet(40000);
    ring_access(1'b0, 2, 0, result);
    ring_access(1'b0, 1, 0, result);
    if (result == 'h55)
      fail("a ring write sent during ring reset was performed");
    restore_masks();

    // both resets together at their minimum lengths
    for (int core = 0; core < CORES; core++)
      random_core_ops(core, pool, 60, 50);
    random_stash_lines(0, pool, 12);
    repeat (200) @(posedge clk);
    op = ring_start(1'b1, 1, 'hf0);
    while (op.launch_cycle < 0)
      @(posedge clk);
    repeat (10) @(posedge clk);
    fork
      clk_reset_in_traffic(4, held, line);
      ring_reset(4);
    join
    check_after_reset(held, line);
    wait_quiet(40000);
    ring_access(1'b0, 1, 0, result);
    restore_masks();

    // two resets close together, fills of the first epoch arriving after the second
    set_fabric(100, 170, 190, 2);
    for (int core = 0; core < CORES; core++)
      random_core_ops(core, pool, 12, 50);
    repeat (60) @(posedge clk);
    clk_reset_in_traffic(4, held, line);
    repeat (40) @(posedge clk);
    clk_reset_in_traffic(6, held, line);
    check_after_reset(held, line);
    set_fabric(100, 10, 60, 3);
    wait_quiet(40000);

    // longer resets from a busy state
    for (int core = 0; core < CORES; core++)
      random_core_ops(core, pool, 40, 50);
    random_stash_lines(0, pool, 8);
    repeat (150) @(posedge clk);
    clk_reset_in_traffic(13, held, line);
    check_after_reset(held, line);
    ring_reset(7);
    wait_quiet(40000);

    // rst_n at each cycle of a ring write crossing into clk
    cores_hold_in_reset = 1'b0;
    ring_through_percent = 0;
    op = ring_start(1'b1, 2, 'h05);
    while (op.launch_cycle < 0)
      @(posedge clk);
    launch = op.launch_cycle;
    while (!op.done)
      @(posedge clk);
    crossing = cycle - launch;
    $display("ring write: %0d clk cycles from launch to answer", crossing);
    for (longint offset = 0; offset <= crossing + 4; offset++) begin
      op = ring_start(1'b1, 2, offset % 2 == 0 ? 'h30 : 'h0c);
      while (op.launch_cycle < 0)
        @(posedge clk);
      repeat (int'(offset)) @(posedge clk);
      clk_reset(4);
      while (!op.done)
        @(posedge clk);
      if (offset % 16 == 0) begin
        wait_ready();
        short_access(int'(offset));
      end
      ring_access(1'b0, 2, 0, result);
    end
    wait_ready();
    wait_quiet(4000);

    // ring_rst_n at each ring cycle of a ring write
    for (int offset = 0; offset < 14; offset++) begin
      op = ring_start(1'b1, 1, offset % 2 == 0 ? 'h81 : 'h7e);
      while (op.launch_cycle < 0)
        @(posedge clk);
      repeat (offset) @(posedge ring_clk);
      ring_reset(4);
      ring_access(1'b0, 1, 0, result);
    end
    restore_masks();
    set_fabric(100, 4, 30, 2);
    read_back(pool);
    check_registers(1'b0);
  endtask

  // a short core access after a reset in the sweep
  task automatic short_access(int offset);
    core_op op;
    op = core_request(offset % CORES, make_line(offset % UNITS, 50, 0, 'h880), 0, 1'b1);
    op = core_request((offset + 1) % CORES, make_line(offset % UNITS, 50, 0, 'h880), 0, 1'b0);
    wait_quiet(2000);
  endtask

  localparam int STREAM_READS = 16;
  localparam longint PAIR_WAIT_CYCLES = 1;
  localparam int STASH_RUN = 16;

  // V1: both stash ports stream lines to one bank, so each lane is refused while the other holds the
  // bank, and each port writes two lines of its own over and over, often the same line twice in a row.
  // Every beat of a line must end with the data of the port's last line to it.
  task automatic stash_lane_order(int unit, int gap_percent);
    stash_item latest[STASH_PORTS][2];
    line_t own[STASH_PORTS][2];
    core_op reads[$];
    core_op op;
    int pick;
    int index;
    longint starved;
    for (int port = 0; port < STASH_PORTS; port++)
      for (int line = 0; line < 2; line++)
        own[port][line] = make_line(unit, 36 + 2 * port + line, 0, 'h2600);
    stash_gap_percent = gap_percent;
    starved = credit_starved;
    for (int count = 0; count < STASH_RUN; count++)
      for (int port = 0; port < STASH_PORTS; port++) begin
        pick = count % 3 == 2 ? 1 : 0;
        latest[port][pick] = stash_request(port, own[port][pick]);
      end
    wait_quiet(5000);
    stash_gap_percent = 0;
    if (credit_starved == starved)
      fail($sformatf("bank %0d: the stash ports never waited for a credit, so their lanes did not contend", unit));
    for (int port = 0; port < STASH_PORTS; port++)
      for (int line = 0; line < 2; line++)
        for (int beat = 0; beat < BEATS; beat++)
          reads.push_back(core_request((2 * port + line + beat) % CORES, own[port][line], beat, 1'b0));
    wait_quiet(2000);
    index = 0;
    for (int port = 0; port < STASH_PORTS; port++)
      for (int line = 0; line < 2; line++)
        for (int beat = 0; beat < BEATS; beat++) begin
          op = reads[index];
          index++;
          if (op.answered >= 0 && op.returned != latest[port][line].data[beat])
            fail($sformatf("stash %0d: line %h beat %0d holds {%s}, the port's last line wrote {%s}", port, own[port][line], beat,
                           token_text(op.returned), token_text(latest[port][line].data[beat])));
        end
  endtask

  localparam int MERGE_HITS = 6;
  localparam int MERGE_RUN_LIMIT = 4;

  // V4 and V15: a bank in each half holds a burst of reads of one core behind a read of a line whose fill
  // is held, and the two fills end a cycle apart, so both halves then send to the port in every cycle.
  // Each response must arrive exactly once and the port must carry one in every cycle of the burst.
  // The merge stops the half granted last, so the halves take turns in pairs once both have started.
  // The first stop can leave one half three or four in a row, depending on whether the bit that records
  // the last grant already holds the grant of the edge before, so four is the limit.
  task automatic merge_burst(int core, int west, int east, int base);
    line_t missed[2];
    line_t hits[2][MERGE_HITS];
    int units[2];
    int remaining[2];
    bit started[2];
    core_op burst[$];
    core_op sorted[$];
    core_op op;
    longint reads_before;
    int half;
    int run;
    int previous;
    int longest;
    units[0] = west;
    units[1] = east;
    for (half = 0; half < 2; half++) begin
      missed[half] = make_line(units[half], 30, 0, base);
      for (int index = 0; index < MERGE_HITS; index++) begin
        hits[half][index] = make_line(units[half], 24 + index, 0, 'h2800);
        op = core_request(core, hits[half][index], 0, 1'b1);
      end
    end
    wait_quiet(3000);

    fabric_fill_hold = 1'b1;
    fabric_interleave = 1'b1;
    reads_before = fabric_read_count;
    for (half = 0; half < 2; half++)
      op = core_request((core + 3) % CORES, missed[half], 0, 1'b0);
    wait_fabric_reads(reads_before + 2);
    for (half = 0; half < 2; half++)
      burst.push_back(core_request(core, missed[half], 1, 1'b0));
    for (int index = 0; index < MERGE_HITS; index++)
      for (half = 0; half < 2; half++)
        burst.push_back(core_request(core, hits[half][index], (index + 1) % BEATS, 1'b0));
    repeat (40) @(posedge clk);
    foreach (burst[i])
      if (burst[i].answered >= 0) begin
        fail($sformatf("core %0d: read of %h answered while the fill of its bank's queue head is held", core, burst[i].line));
        break;
      end
    fabric_fill_hold = 1'b0;
    wait_quiet(3000);
    fabric_interleave = 1'b0;

    sorted = burst;
    sorted.sort() with (item.answered);
    foreach (sorted[i])
      if (sorted[i].answered < 0) begin
        fail($sformatf("core %0d: read of %h in the burst of both halves not answered", core, sorted[i].line));
        return;
      end
    for (int i = 1; i < sorted.size(); i++)
      if (sorted[i].answered != sorted[i - 1].answered + 1) begin
        fail($sformatf("core %0d: no response in cycle %0d of a burst from both halves", core, sorted[i - 1].answered + 1));
        break;
      end
    for (half = 0; half < 2; half++) begin
      remaining[half] = 1 + MERGE_HITS;
      started[half] = 1'b0;
    end
    run = 0;
    previous = -1;
    longest = 0;
    foreach (sorted[i]) begin
      half = half_of_unit(unit_of(sorted[i].line));
      remaining[half]--;
      started[half] = 1'b1;
      run = half == previous ? run + 1 : 1;
      previous = half;
      if (started[0] && started[1] && remaining[1 - half] > 0)
        longest = run > longest ? run : longest;
    end
    if (longest > MERGE_RUN_LIMIT)
      fail($sformatf("core %0d: one half sends %0d responses in a row while the other waits", core, longest));
    $display("review: core %0d takes %0d responses of both halves in %0d cycles, at most %0d of one half in a row", core,
             sorted.size(), sorted[sorted.size() - 1].answered - sorted[0].answered + 1, longest);
  endtask

  localparam int PAIR_SET = 61;

  // the one of two cores that comes first after the last winner, in core order
  function automatic int next_after(int last, int first, int second);
    return (first - last + CORES - 1) % CORES < (second - last + CORES - 1) % CORES ? first : second;
  endfunction

  // Two cores read from one idle bank in the same cycle, one cycle after a single read of a third core
  // or of one of the two, so the arbiter holds that core as its last winner. The core that comes first
  // after the last winner, in core order, is granted first and answered first. Every pair of cores
  // meets, where it exists, a last winner below both, the lower core itself and core 7, so that each
  // term of the round robin decides some pair.
  task automatic arbiter_pairs();
    line_t lines[UNITS];
    core_op leaders[$];
    core_op firsts[$];
    core_op seconds[$];
    core_op op;
    int last;
    int first;
    int beat;
    int checked;
    for (int unit = 0; unit < UNITS; unit++) begin
      lines[unit] = make_line(unit, PAIR_SET, 0, 'h3400);
      op = core_request(unit % CORES, lines[unit], 0, 1'b0);
    end
    wait_quiet(3000);

    // One trial every three cycles, queued between clock edges so that the agents take it at the next
    // edge. A core's second read waits one cycle less when it also leads. The banks take turns with a
    // gap, so that no port has answers of two banks to merge.
    beat = 0;
    @(negedge clk);
    for (int unit = 0; unit < UNITS; unit++) begin
      for (int low = 0; low < CORES - 1; low++)
        for (int high = low + 1; high < CORES; high++)
          for (int state = 0; state < 3; state++) begin
            last = state == 0 ? low - 1 : (state == 1 ? low : CORES - 1);
            if (last < 0)
              continue;
            first = next_after(last, low, high);
            leaders.push_back(core_request(last, lines[unit], beat % BEATS, 1'b0));
            op = core_request(first, lines[unit], (beat + 1) % BEATS, 1'b0);
            op.delay = first == last ? 0 : 1;
            firsts.push_back(op);
            op = core_request(first == low ? high : low, lines[unit], (beat + 2) % BEATS, 1'b0);
            op.delay = op.core == last ? 0 : 1;
            seconds.push_back(op);
            beat++;
            repeat (3) @(negedge clk);
          end
      repeat (16) @(negedge clk);
    end
    wait_quiet(3000);

    checked = 0;
    foreach (firsts[i]) begin
      if (firsts[i].answered < 0 || seconds[i].answered < 0) begin
        fail($sformatf("bank %0d: reads of cores %0d and %0d after a read of core %0d not answered", unit_of(firsts[i].line),
                       firsts[i].core, seconds[i].core, leaders[i].core));
        break;
      end
      if (firsts[i].accept != seconds[i].accept || leaders[i].accept != firsts[i].accept - 1) begin
        fail($sformatf("bank %0d: reads of cores %0d and %0d accepted at %0d and %0d, the read of core %0d at %0d",
                       unit_of(firsts[i].line), firsts[i].core, seconds[i].core, firsts[i].accept, seconds[i].accept,
                       leaders[i].core, leaders[i].accept));
        break;
      end
      if (firsts[i].answered >= seconds[i].answered) begin
        fail($sformatf("bank %0d: after core %0d, core %0d is answered at %0d and core %0d at %0d", unit_of(firsts[i].line),
                       leaders[i].core, firsts[i].core, firsts[i].answered, seconds[i].core, seconds[i].answered));
        break;
      end
      checked++;
    end
    $display("review: %0d pairs of reads in one cycle granted in round-robin order", checked);
  endtask

  // Stash lines over every base-4 digit of the line address. The slice comes from the sum of the
  // sixteen digits modulo 3, so each port sends, for every digit, a line with that digit at each of
  // its values and the other bits at random. A line written into a wrong slice would miss, so every
  // beat is read back and no read may leave fabric_out. Each line has a set of a bank to itself, so
  // that none evicts another.
  task automatic residue_lines();
    stash_item items[$];
    bit taken[UNITS * SETS];
    line_t line;
    core_op op;
    longint reads_before;
    int values;
    for (int port = 0; port < STASH_PORTS; port++)
      for (int digit = 0; digit < 16; digit++) begin
        values = digit == 15 ? 2 : 4;
        for (int value = 0; value < values; value++) begin
          do begin
            line = LINE_W'(stimulus.next());
            if (digit == 15)
              line[30] = value[0];
            else
              line[2 * digit +: 2] = value[1:0];
          end while (taken[unit_of(line) * SETS + set_of(line)]);
          taken[unit_of(line) * SETS + set_of(line)] = 1'b1;
          items.push_back(stash_request(port, line));
        end
      end
    wait_quiet(5000);

    reads_before = fabric_read_count;
    foreach (items[i])
      for (int beat = 0; beat < BEATS; beat++)
        op = core_request((i + beat) % CORES, items[i].line, beat, 1'b0);
    wait_quiet(5000);
    if (fabric_read_count != reads_before)
      fail($sformatf("%0d reads of stash lines over every address digit leave fabric_out", fabric_read_count - reads_before));
    $display("review: %0d stash lines over every address digit read back with no fabric read", items.size());
  endtask

  // the cases that the design reviews found
  task automatic test_review();
    line_t lines[$];
    line_t set_lines[$];
    line_t packet[$];
    line_t stream_lines[$];
    stash_item items[$];
    core_op stream[$];
    core_op op;
    stash_item item;
    int result;
    int unit;
    int neighbour;
    int trials;
    ring_op ring;
    longint reads_before;
    longint begun;
    longint start;
    longint span;
    longint last;
    begin_test();
    set_fabric(100, 6, 20, 1);

    // R1: responses of one core from several banks in one cycle
    for (int unit = 0; unit < 3; unit++)
      for (int index = 0; index < 4; index++) begin
        lines.push_back(make_line(unit, 3 + index, 0, 'ha00));
        op = core_request(unit, lines[lines.size() - 1], 0, 1'b1);
      end
    wait_quiet(5000);
    for (int step = 0; step < 120; step++) begin
      op = random_request(0, lines, (step % 3) * 4, 4, 0);
      op = random_request(1, lines, 0, 4, 50);
      op = random_request(2, lines, 0, 4, 50);
      op = random_request(3, lines, 4, 4, 0);
    end
    wait_quiet(5000);

    // two cores stream to one bank
    for (int step = 0; step < 160; step++) begin
      op = random_request(4, lines, 8, 4, 50);
      op = random_request(5, lines, 8, 4, 50);
    end
    wait_quiet(5000);

    // R2: writes to clean lines back to back, and lookups to a set after each replacement
    for (int index = 0; index < 8; index++) begin
      set_lines.push_back(make_line(6, 7, index, 'hb00));
      op = core_request(6, set_lines[index], 0, 1'b0);
    end
    wait_quiet(5000);
    for (int index = 0; index < 6; index++)
      for (int beat = 0; beat < BEATS; beat++) begin
        op = core_request(6, set_lines[index], beat, 1'b1);
        op = core_request(7, set_lines[(index + 1) % 6], beat, 1'b0);
      end
    wait_quiet(5000);
    for (int index = 8; index < 14; index++)
      set_lines.push_back(make_line(6, 7, index, 'hb00));
    for (int step = 0; step < 80; step++) begin
      op = core_request(6, set_lines[6 + step % 8], 0, step % 3 == 0);
      op = random_request(7, set_lines, 0, set_lines.size(), 0);
      op = random_request(5, set_lines, 0, set_lines.size(), 0);
    end
    wait_quiet(10000);

    // R4 and a dirty victim read back before its write-back: fabric_out held
    ring_access(1'b1, 1, 'h08, result);
    repeat (24) @(posedge clk);
    lines.push_back(make_line(9, 14, 0, 'hc00));
    lines.push_back(make_line(9, 14, 1, 'hc00));
    for (int beat = 0; beat < BEATS; beat++)
      op = core_request(1, lines[lines.size() - 2], beat, 1'b1);
    wait_quiet(5000);
    fabric_stall = 1'b1;
    op = core_request(1, lines[lines.size() - 1], 0, 1'b1);
    repeat (30) @(posedge clk);
    op = core_request(2, lines[lines.size() - 2], 0, 1'b0);
    op = core_request(3, lines[lines.size() - 2], 3, 1'b0);
    repeat (150) @(posedge clk);
    fabric_stall = 1'b0;
    wait_quiet(5000);
    restore_masks();

    // fills while the eviction buffer is full and fabric_out is stalled
    for (int index = 0; index < 8; index++) begin
      lines.push_back(make_line(10, 20 + index, 0, 'hd00));
      op = core_request(index, lines[lines.size() - 1], 0, 1'b1);
    end
    wait_quiet(5000);
    ring_access(1'b1, 1, 'h04, result);
    repeat (24) @(posedge clk);
    set_fabric(100, 10, 30, 2);
    fabric_stall = 1'b1;
    for (int index = 0; index < 8; index++) begin
      lines.push_back(make_line(10, 20 + index, 1, 'hd00));
      op = core_request(index, lines[lines.size() - 1], 1, 1'b0);
      lines.push_back(make_line(11, 20 + index, 1, 'hd00));
      op = core_request(index, lines[lines.size() - 1], 2, 1'b0);
    end
    repeat (400) @(posedge clk);
    fabric_stall = 1'b0;
    wait_quiet(10000);
    restore_masks();

    // R8: narrow masks with misses to one set, a mask write in mid-traffic
    set_fabric(100, 30, 80, 2);
    ring_access(1'b1, 1, 'h80, result);
    ring_access(1'b1, 2, 'h01, result);
    repeat (24) @(posedge clk);
    set_lines.delete();
    for (int index = 0; index < 6; index++)
      set_lines.push_back(make_line(3, 33, index, 'he00));
    for (int step = 0; step < 24; step++)
      op = core_request(step % 4, set_lines[step % 4], step % BEATS, step % 3 == 0);
    item = stash_request(0, set_lines[4]);
    item = stash_request(1, set_lines[5]);
    item = stash_request(0, set_lines[5]);
    repeat (150) @(posedge clk);
    ring_access(1'b1, 1, 'h60, result);
    for (int step = 0; step < 24; step++)
      op = core_request(4 + step % 4, set_lines[step % 6], step % BEATS, step % 2 == 0);
    wait_quiet(20000);
    foreach (set_lines[i])
      lines.push_back(set_lines[i]);
    restore_masks();

    // a core miss, then a stash line, that waits for a way goes on when a mask write allows another
    // one, while the fill that holds the only allowed way is kept back within the fabric's bound
    set_lines.delete();
    for (int index = 0; index < 4; index++)
      set_lines.push_back(make_line(5, 52 + index / 2, index % 2, 'h1c00));
    for (int stash = 0; stash < 2; stash++) begin
      set_masks('h01, 'h01);
      fabric_fill_hold = 1'b1;
      reads_before = fabric_read_count;
      op = core_request(0, set_lines[2 * stash], 0, 1'b0);
      wait_fabric_reads(reads_before + 1);
      if (stash == 0)
        op = core_request(1, set_lines[1], 1, 1'b0);
      else
        item = stash_request(0, set_lines[3]);
      repeat (30) @(posedge clk);
      if (fabric_read_count != reads_before + 1 || (stash == 1 && item.written != NEVER))
        fail("a request took the way that a miss holds");
      ring = ring_start(1'b1, stash == 0 ? 1 : 2, 'h03);
      begun = cycle;
      start = -1;
      while ((start < 0 || cycle - start < 40) && cycle - begun < 2000) begin
        @(posedge clk);
        if (start < 0 && ring.done)
          start = cycle;
        if (stash == 0 ? fabric_read_count == reads_before + 2 : item.written != NEVER)
          break;
      end
      if (stash == 0 && fabric_read_count != reads_before + 2)
        fail("a core miss that waits for a way does not try again after the core mask write");
      if (stash == 1 && item.written == NEVER)
        fail("a stash line that waits for a way does not try again after the stash mask write");
      fabric_fill_hold = 1'b0;
      wait_quiet(5000);
    end
    foreach (set_lines[i])
      lines.push_back(set_lines[i]);
    restore_masks();

    // a descriptor published after the credits of its packet lines: the core sees the packet
    set_fabric(100, 6, 20, 1);
    for (int index = 0; index < 6; index++) begin
      packet.push_back(make_line(index * 2 % UNITS, 44 + index, 0, 'hf00));
      items.push_back(stash_request(index % 2, packet[index]));
    end
    while (stash_credits[0] != STASH_CREDITS || stash_credits[1] != STASH_CREDITS || stash_queue[0].size() > 0 || stash_queue[1].size() > 0)
      @(posedge clk);
    foreach (items[i])
      if (items[i].written == NEVER)
        fail($sformatf("packet line %h has no credit back", items[i].line));
    foreach (packet[i])
      for (int beat = 0; beat < BEATS; beat++)
        op = core_request(i % CORES, packet[i], beat, 1'b0);
    wait_quiet(5000);
    foreach (packet[i])
      lines.push_back(packet[i]);

    // S1 and A2: a stream of hits into an idle bank meets one read of a neighbouring core. The arbiter
    // moves past each winner and a lane drops its head only when granted, so the neighbour waits for at
    // most one grant of the stream and the stream gives up exactly that one grant.
    for (unit = 0; unit < UNITS; unit++)
      for (int index = 0; index < WAYS; index++) begin
        stream_lines.push_back(make_line(unit, 56 + index, 0, 'h1e00));
        op = core_request(unit % CORES, stream_lines[stream_lines.size() - 1], 0, 1'b0);
      end
    wait_quiet(5000);
    trials = 0;
    for (int core = 0; core < CORES; core++)
      for (int side = 0; side < 2; side++) begin
        neighbour = (core + (side == 0 ? CORES - 1 : 1)) % CORES;
        unit = (2 * core + side) % UNITS;
        stream.delete();
        for (int index = 0; index < STREAM_READS; index++)
          stream.push_back(core_request(core, stream_lines[WAYS * unit + index % WAYS], index % BEATS, 1'b0));
        op = core_request(neighbour, stream_lines[WAYS * unit], 1, 1'b0);
        wait_quiet(3000);
        span = stream[STREAM_READS - 1].accept - stream[0].accept;
        last = stream[STREAM_READS - 1].answered - stream[0].accept;
        if (stream[STREAM_READS - 1].answered < 0 || op.answered < 0)
          fail($sformatf("core %0d: stream into bank %0d beside a read of core %0d not answered", core, unit, neighbour));
        else if (span > STREAM_READS - 1 + PAIR_WAIT_CYCLES)
          fail($sformatf("core %0d: %0d reads into bank %0d beside a read of core %0d accepted over %0d cycles", core, STREAM_READS,
                         unit, neighbour, span + 1));
        else if (last > STREAM_READS - 1 + PAIR_WAIT_CYCLES + HIT_CYCLES)
          fail($sformatf("core %0d: last of %0d reads into bank %0d beside a read of core %0d answered %0d cycles after the first accept",
                         core, STREAM_READS, unit, neighbour, last));
        else if (op.answered - op.accept > PAIR_WAIT_CYCLES + HIT_CYCLES)
          fail($sformatf("core %0d: read into bank %0d beside a stream of core %0d answers in %0d cycles", neighbour, unit, core,
                         op.answered - op.accept));
        else
          trials++;
      end
    if (trials == 0)
      fail("no stream beside a neighbour's read was timed");
    $display("review: %0d streams of %0d reads, each beside one read of a neighbouring core, lose at most %0d cycles", trials,
             STREAM_READS, PAIR_WAIT_CYCLES);

    // V1 on the stash lanes, in a bank of each half, with beats back to back and with gaps
    stash_lane_order(1, 0);
    stash_lane_order(UNITS - 2, 25);

    // V4 and V15: responses of both halves for one port, a west and an east core
    set_fabric(100, 6, 20, 1);
    merge_burst(1, 2, 9, 'h2900);
    merge_burst(6, 4, 7, 'h2a00);

    // round robin of every bank arbiter, and the slice hash of every address digit
    arbiter_pairs();
    residue_lines();

    read_back(lines);
    check_registers(1'b1);
  endtask

  // recency parity
  // +recency_fault=E1,E2 makes every recency macro set bit (set mod 33) of each word at edges E1 and E2.
  // A reset is timed so that E1 comes in the initialization walk, which writes set s at edge s + 3 after
  // the release: sets 0 to 31 keep the fault and sets 32 and up are written after it. E2 comes on
  // resident lines while the block is idle. The replacement model predicts every error and repair.

  localparam int WALK_WRITE_EDGE = 3;
  localparam int WALK_LAST_FAULTY = 31;
  localparam int FAULT_SET_HIT = 25;
  localparam int FAULT_SET_STASH = 0;

  task automatic parity_count(string what);
    int result;
    ring_access(1'b0, 5, 0, result);
    $display("parity: %0d errors %s", result, what);
    ring_access(1'b1, 5, 0, result);
  endtask

  task automatic parity_cases();
    exact_step_t steps[$];
    int walk_sets[$];
    int extra_sets[$];
    core_op ops[$];
    stash_item items[$];
    longint release_at;
    longint start;
    bit busy;
    line_t line;

    if (fault_edges.size() != 2) begin
      fail($sformatf("+recency_fault gives %0d edges, the parity cases take two", fault_edges.size()));
      return;
    end

    // E1 in the walk: bits 3 and 9 are already 1 in the initial word, so sets 3 and 9 stay good
    release_at = fault_edges[0] - WALK_WRITE_EDGE - WALK_LAST_FAULTY;
    if (edge_index() > release_at - 6) begin
      fail($sformatf("edge %0d is too late for a release at edge %0d", edge_index(), release_at));
      return;
    end
    wait_edge(release_at - 5);
    assert_clk_reset();
    release_clk_reset(4);
    wait_ready();
    wait_quiet(2000);
    exact.fault(0, WALK_LAST_FAULTY);
    walk_sets = '{1, 3, 9, 24, 25, 26, 27, 28, 29, 30, 31, 32, 33};
    foreach (walk_sets[i]) begin
      steps.delete();
      for (int unit = 0; unit < UNITS; unit++)
        steps.push_back(core_step(unit % CORES, make_line(unit, walk_sets[i], 0, 'h4000), i % BEATS, 1'b0));
      exact_batch(steps, $sformatf("read of set %0d after the fault in the walk", walk_sets[i]));
    end

    // slice k reads k more faulty sets, so that no two slices count alike
    extra_sets = '{2, 4, 5, 6, 8};
    foreach (extra_sets[i]) begin
      steps.delete();
      for (int unit = 0; unit < UNITS; unit++)
        if (unit / BANKS > i)
          steps.push_back(core_step(unit % CORES, make_line(unit, extra_sets[i], 0, 'h4000), 0, 1'b0));
      exact_batch(steps, $sformatf("read of set %0d after the fault in the walk", extra_sets[i]));
    end
    parity_count("after the fault in the walk");

    // resident lines for E2: eight dirty lines in one set, a dirty line in way 2 of sets 40 and 41, a
    // stash line in sets 57 and 58, and set 0 as the walk left it
    exact_mask(1, 'hff);
    for (int index = 0; index < WAYS; index++) begin
      steps.delete();
      for (int unit = 0; unit < UNITS; unit++)
        steps.push_back(core_step(unit % CORES, make_line(unit, FAULT_SET_HIT, 1 + index, 'h4000), index % BEATS, 1'b1));
      exact_batch(steps, $sformatf("write %0d of set %0d", index, FAULT_SET_HIT));
    end
    exact_mask(1, 'h04);
    for (int set = 40; set <= 41; set++) begin
      steps.delete();
      for (int unit = 0; unit < UNITS; unit++)
        steps.push_back(core_step(unit % CORES, make_line(unit, set, 0, 'h4000), 0, 1'b1));
      exact_batch(steps, $sformatf("write of set %0d", set));
    end
    for (int set = 57; set <= 58; set++) begin
      steps.delete();
      for (int unit = 0; unit < UNITS; unit++)
        steps.push_back(stash_step(unit % STASH_PORTS, make_line(unit, set, 0, 'h4000)));
      exact_batch(steps, $sformatf("stash line of set %0d", set));
    end

    // one more lookup of each set read after the first fault, so that a bit that a lookup's write gets
    // wrong is not put right by the replay's write
    foreach (walk_sets[i]) begin
      if (walk_sets[i] == FAULT_SET_HIT)
        continue;
      steps.delete();
      for (int unit = 0; unit < UNITS; unit++)
        steps.push_back(core_step(unit % CORES, make_line(unit, walk_sets[i], 0, 'h4000), 3, 1'b0));
      exact_batch(steps, $sformatf("second read of set %0d", walk_sets[i]));
    end
    if (edge_index() > fault_edges[1] - 16) begin
      fail($sformatf("edge %0d is too late for the fault at edge %0d", edge_index(), fault_edges[1]));
      return;
    end
    wait_edge(fault_edges[1] + 2);
    exact.fault(0, SETS - 1);

    // two dirty victims fill each bank's eviction buffer while fabric_out is held, then a stash line
    // misses in set 0 with a clean victim: its word is repaired and the stash way must still move
    exact.expected.delete();
    fabric_seen.delete();
    fabric_stall = 1'b1;
    for (int set = 40; set <= 41; set++)
      for (int unit = 0; unit < UNITS; unit++) begin
        line = make_line(unit, set, 1, 'h4000);
        exact.core_access(line, 1'b0);
        ops.push_back(core_request(unit % CORES, line, 1, 1'b0));
      end
    repeat (60) @(posedge clk);
    for (int unit = 0; unit < UNITS; unit++) begin
      line = make_line(unit, FAULT_SET_STASH, 0, 'h4400);
      exact.stash_access(line, unit % STASH_PORTS);
      items.push_back(stash_request(unit % STASH_PORTS, line));
    end
    start = cycle;
    busy = 1'b1;
    while (busy && cycle - start < 1000) begin
      @(posedge clk);
      busy = 1'b0;
      foreach (items[i])
        if (items[i].written == NEVER)
          busy = 1'b1;
    end
    if (busy)
      fail("stash lines beside full eviction buffers are not written");
    fabric_stall = 1'b0;
    foreach (ops[i])
      wait_answer(ops[i]);
    start = cycle;
    while (fabric_seen.size() < exact.expected.size() && cycle - start < 400)
      @(posedge clk);
    repeat (6) @(posedge clk);
    expect_fabric(exact.expected, "misses with dirty victims and stash lines after the fault");

    // the next stash line of set 0 takes the other stash way
    steps.delete();
    for (int unit = 0; unit < UNITS; unit++)
      steps.push_back(stash_step(unit % STASH_PORTS, make_line(unit, FAULT_SET_STASH, 1, 'h4400)));
    exact_batch(steps, $sformatf("second stash line of set %0d after the fault", FAULT_SET_STASH));

    // hits on the stash lines of sets 57 and 58 and on way 4 of the set of eight dirty lines, each the
    // first lookup of its set after the fault, then a hit on way 0. A rank that the repair left on two
    // ways would make way 0 the victim before way 4. Misses then show the ranks.
    for (int set = 57; set <= 58; set++) begin
      steps.delete();
      for (int unit = 0; unit < UNITS; unit++)
        steps.push_back(core_step(unit % CORES, make_line(unit, set, 0, 'h4000), 3, 1'b0));
      exact_batch(steps, $sformatf("read of the stash line of set %0d after the fault", set));
    end
    for (int way = 4; way >= 0; way -= 4) begin
      steps.delete();
      for (int unit = 0; unit < UNITS; unit++)
        steps.push_back(core_step(unit % CORES, exact.line_at(unit, FAULT_SET_HIT, way), 2, 1'b0));
      exact_batch(steps, $sformatf("hit on way %0d of set %0d after the fault", way, FAULT_SET_HIT));
    end
    exact_mask(1, 'hff);
    for (int index = 0; index < WAYS; index++) begin
      steps.delete();
      for (int unit = 0; unit < UNITS; unit++)
        steps.push_back(core_step(unit % CORES, make_line(unit, FAULT_SET_HIT, 9 + index, 'h4000), 0, 1'b0));
      exact_batch(steps, $sformatf("miss %0d in set %0d after the fault", index, FAULT_SET_HIT));
    end

    // the words that lookups wrote after the first fault, each with its own bit set by the second
    foreach (walk_sets[i]) begin
      if (walk_sets[i] == FAULT_SET_HIT)
        continue;
      steps.delete();
      for (int unit = 0; unit < UNITS; unit++)
        steps.push_back(core_step(unit % CORES, make_line(unit, walk_sets[i], 0, 'h4000), 0, 1'b0));
      exact_batch(steps, $sformatf("read of set %0d after the fault on resident lines", walk_sets[i]));
    end
    parity_count("after the fault on resident lines");
    exact_mask(1, 'hfc);
  endtask

  localparam int TRIAL_SETS = 6;
  localparam int TRIAL_LINES = 11;

  // one request a bank at a time against the replacement model, all banks at once: victims, masks,
  // insertion ranks, selector
  task automatic test_replacement();
    exact_step_t steps[$];
    line_t lines[$];
    int sets[TRIAL_SETS];
    int port_lines[STASH_PORTS];
    int choice;
    int value;
    int port;
    int core;
    int beat;
    bit write;
    bit stash_batch;
    bit near_bound;
    bit [63:0] generator_state;
    core_op op;
    line_t line;
    begin_test();
    set_fabric(100, 6, 14, 1);
    exact_mode = 1'b1;

    // the parity cases leave the generator as they found it and the block reset, so that the batches
    // below are those of a run without faults
    if (fault_edges.size() > 0) begin
      generator_state = stimulus.state;
      parity_cases();
      stimulus.state = generator_state;
      clk_reset(4);
      wait_ready();
      wait_quiet(2000);
    end

    // six sets a bank: the four leaders, set bits all high, and alternate bits
    for (int unit = 0; unit < UNITS; unit++) begin
      sets[0] = SET_MRU_A;
      sets[1] = 63;
      sets[2] = SET_ALT_A;
      sets[3] = SET_MRU_B;
      sets[4] = SET_ALT_B;
      sets[5] = unit % 2 == 0 ? 42 : 21;
      for (int index = 0; index < TRIAL_SETS; index++)
        for (int way = 0; way < TRIAL_LINES; way++)
          lines.push_back(make_line(unit, sets[index], way, 'h1000));
    end

    // eight dirty lines of set 5 in every bank, hits and stash lines that take each way through the ranks,
    // then misses that write the lines back in rank order
    exact_mask(1, 'hff);
    for (int step = 0; step < 3 * WAYS + 40; step++) begin
      steps.delete();
      for (int unit = 0; unit < UNITS; unit++) begin
        if (step < WAYS)
          line = make_line(unit, 5, step, 'h1800);
        else if (step < WAYS + 40)
          line = make_line(unit, 5, stimulus.below(WAYS), 'h1800);
        else
          line = make_line(unit, 5, step - 40, 'h1800);
        if (step >= WAYS && step < WAYS + 40 && step % 8 == 7)
          steps.push_back(stash_step(unit % STASH_PORTS, line));
        else
          steps.push_back(core_step(unit % CORES, line, step % BEATS, step < WAYS || step % 3 == 0));
      end
      exact_batch(steps, $sformatf("ranks step %0d", step));
    end
    exact_mask(1, 'hfc);

    // random batches, masks changing now and then
    for (int batch = 0; batch < 170; batch++) begin
      choice = stimulus.below(100);
      if (choice < 6) begin
        value = stimulus.below(256);
        if (stimulus.chance(15))
          value = 0;
        exact_mask(1 + stimulus.below(2), value);
        continue;
      end
      if (choice < 8) begin
        check_selector(exact.selector);
        continue;
      end
      stash_batch = choice < 36;
      near_bound = exact.selector < 16 || exact.selector > 1007;
      steps.delete();
      port_lines[0] = 0;
      port_lines[1] = 0;
      // near the selector's ends the order of leader-set misses would matter, so core requests go to set 63 only
      for (int unit = 0; unit < UNITS; unit++) begin
        if (!stimulus.chance(85))
          continue;
        line = lines[TRIAL_SETS * TRIAL_LINES * unit + stimulus.below(TRIAL_SETS * TRIAL_LINES)];
        if (near_bound && !stash_batch)
          line = lines[TRIAL_SETS * TRIAL_LINES * unit + TRIAL_LINES + stimulus.below(TRIAL_LINES)];
        if (stash_batch) begin
          port = stimulus.below(STASH_PORTS);
          if (port_lines[port] == STASH_CREDITS)
            port = 1 - port;
          port_lines[port]++;
          steps.push_back(stash_step(port, line));
        end else begin
          core = stimulus.below(CORES);
          beat = stimulus.below(BEATS);
          write = stimulus.chance(50);
          steps.push_back(core_step(core, line, beat, write));
        end
      end
      exact_batch(steps, $sformatf("batch %0d", batch));
    end
    check_selector(exact.selector);
    $display("replacement: selector %0d", exact.selector);
    exact_mode = 1'b0;
    check_registers(1'b0);

    // selector to both ends: misses in the leader sets of all twelve banks
    if (selector_value != exact.selector)
      fail($sformatf("selector count from the fabric reads %0d, from the model %0d", selector_value, exact.selector));
    set_fabric(100, 4, 12, 1);
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < (round == 0 ? 32 : 46); index++)
        for (int unit = 0; unit < UNITS; unit++)
          for (int leader = 0; leader < 2; leader++) begin
            line = make_line(unit, round == 0 ? (leader == 0 ? SET_MRU_A : SET_MRU_B) : (leader == 0 ? SET_ALT_A : SET_ALT_B),
                             index, 'h3000);
            op = core_request((unit + leader) % CORES, line, index % BEATS, 1'b0);
          end
      wait_quiet(20000);
      if (selector_value != (round == 0 ? 1023 : 0))
        fail($sformatf("selector count %0d after the leader misses", selector_value));
      check_selector(selector_value);
    end
  endtask

  // lines of the banks test: one a way in sets 13, 21 and 42 of every bank, then spares
  function automatic line_t bank_line(int unit, int set, int index);
    return make_line(unit, set, index, 'h2400);
  endfunction

  // a bank for each core, distinct among the cores of one side, in the core's own half for side 0 and in
  // the other half for side 1
  function automatic int stream_unit(int core, int side);
    return (half_of_core(core) ^ side) * (UNITS / 2) + core % (CORES / 2) + 2 * side;
  endfunction

  localparam int SINGLE_STREAM = 32;

  // every core streams reads into a bank of its own. The merge never stops a port that one half feeds, so
  // every read answers in the hit latency and the answers come one a cycle.
  task automatic single_streams();
    core_op reads[CORES][$];
    core_op op;
    int unit;
    int timed;
    timed = 0;
    for (int side = 0; side < 2; side++) begin
      for (int core = 0; core < CORES; core++) begin
        reads[core].delete();
        unit = stream_unit(core, side);
        for (int index = 0; index < SINGLE_STREAM; index++)
          reads[core].push_back(core_request(core, bank_line(unit, 42, (index + core) % WAYS), index % BEATS, 1'b0));
      end
      wait_quiet(3000);
      for (int core = 0; core < CORES; core++)
        for (int index = 0; index < SINGLE_STREAM; index++) begin
          op = reads[core][index];
          unit = stream_unit(core, side);
          if (op.answered < 0) begin
            fail($sformatf("core %0d: read %0d of a stream into bank %0d not answered", core, index, unit));
            break;
          end
          if (index > 0 && op.accept != reads[core][index - 1].accept + 1) begin
            fail($sformatf("core %0d: read %0d of a stream into bank %0d accepted %0d cycles after the one before", core, index, unit,
                           op.accept - reads[core][index - 1].accept));
            break;
          end
          if (op.answered - op.accept != HIT_CYCLES) begin
            fail($sformatf("core %0d: read %0d of a stream into bank %0d answers in %0d cycles", core, index, unit,
                           op.answered - op.accept));
            break;
          end
          timed++;
        end
    end
    $display("banks: %0d reads of single streams answered one a cycle in %0d cycles", timed, HIT_CYCLES);
  endtask

  localparam int CONTENDED_REQUESTS = 16;

  // all cores stream to one bank, each writing a beat of its own line and reading it back. The arbiter
  // grants one lane a cycle and moves past each winner, so the bank takes one request a cycle and a lane
  // waits for at most seven grants of the others. Request k of a core is then answered within
  // HIT_CYCLES + 8k + 7 cycles of the first accept. The latency of a write is not specified, so only the
  // reads are timed.
  task automatic contended_bank(int unit, ref longint slowest);
    core_op ops[CORES][$];
    core_op op;
    longint first;
    longint wait_grants;
    first = NEVER;
    for (int core = 0; core < CORES; core++)
      for (int index = 0; index < CONTENDED_REQUESTS; index++)
        ops[core].push_back(core_request(core, bank_line(unit, 42, core), index / 2 % BEATS, index % 2 == 0));
    wait_quiet(3000);
    for (int core = 0; core < CORES; core++)
      first = min_of(first, ops[core][0].accept);
    for (int core = 0; core < CORES; core++)
      for (int index = 1; index < CONTENDED_REQUESTS; index += 2) begin
        op = ops[core][index];
        wait_grants = op.answered - first - HIT_CYCLES - CORES * index;
        if (op.answered < 0 || wait_grants > CORES - 1) begin
          fail($sformatf("core %0d: request %0d of %0d into bank %0d beside seven other cores answers %0d cycles after the first accept",
                         core, index, CONTENDED_REQUESTS, unit, op.answered - first));
          break;
        end
        slowest = wait_grants > slowest ? wait_grants : slowest;
      end
  endtask

  localparam int LATE_STREAM = 24;
  localparam int LATE_READS = 4;

  // seven cores stream to one bank and the eighth sends single reads among them. Each single read waits
  // for at most one grant of each other lane.
  task automatic late_reads(int unit, int late, ref longint slowest);
    core_op reads[$];
    core_op op;
    longint wait_grants;
    for (int core = 0; core < CORES; core++)
      if (core != late)
        for (int index = 0; index < LATE_STREAM; index++)
          op = core_request(core, bank_line(unit, 42, core), index % BEATS, 1'b0);
    for (int index = 0; index < LATE_READS; index++) begin
      op = core_request(late, bank_line(unit, 42, late), index % BEATS, 1'b0);
      op.delay = 8 + stimulus.below(8);
      reads.push_back(op);
    end
    wait_quiet(3000);
    foreach (reads[i]) begin
      wait_grants = reads[i].answered - reads[i].accept - HIT_CYCLES;
      if (reads[i].answered < 0 || wait_grants > CORES - 1) begin
        fail($sformatf("core %0d: single read %0d into bank %0d beside seven streams answers in %0d cycles", late, i, unit,
                       reads[i].answered - reads[i].accept));
        break;
      end
      slowest = wait_grants > slowest ? wait_grants : slowest;
    end
  endtask

  // every bank alike: data through every way, responses queued for every port, a full eviction buffer and
  // queue heads that wait
  task automatic test_banks();
    core_op held[$];
    core_op reads[$];
    core_op op;
    stash_item item;
    line_t lines[$];
    line_t resident[$];
    int unit;
    longint start;
    longint span;
    longint slowest;
    int bursts;
    int position;
    begin_test();
    set_fabric(100, 6, 20, 2);

    // one way at a time in every bank: two fills with core writes and a stash line, each read back
    // the lines in ways 2 and 6 of set 21 stay clean
    for (int way = 0; way < WAYS; way++) begin
      set_masks(1 << way, 1 << way);
      for (unit = 0; unit < UNITS; unit++) begin
        op = core_request(unit % CORES, bank_line(unit, 21, way), way % BEATS, way % 4 != 2);
        op = core_request((unit + 3) % CORES, bank_line(unit, 42, way), (way + 1) % BEATS, 1'b1);
        item = stash_request(unit % STASH_PORTS, bank_line(unit, 13, way));
      end
      wait_quiet(5000);
      for (unit = 0; unit < UNITS; unit++)
        for (int beat = 0; beat < BEATS; beat++) begin
          op = core_request((unit + beat) % CORES, bank_line(unit, 21, way), beat, 1'b0);
          op = core_request((unit + beat + 4) % CORES, bank_line(unit, 42, way), beat, 1'b0);
          op = core_request((unit + beat + 2) % CORES, bank_line(unit, 13, way), beat, 1'b0);
        end
      wait_quiet(5000);
    end
    set_masks('hff, 'h03);

    // every core reads from every bank at once, then all from three banks, so that each bank holds
    // responses for several ports
    for (unit = 0; unit < UNITS; unit++)
      for (int way = 0; way < WAYS; way++)
        resident.push_back(bank_line(unit, 42, way));
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 96; index++)
        for (int core = 0; core < CORES; core++) begin
          unit = round == 0 ? (index + 5 * core) % UNITS : (index / 8 + core) % 3;
          op = random_request(core, resident, WAYS * unit, WAYS, 10);
        end
      wait_quiet(10000);
    end

    // read bursts from one core into idle banks: the bank looks up one read a cycle and the response
    // return picks each head two cycles ahead, so every read of a burst answers in the hit latency
    bursts = 0;
    for (int round = 0; round < UNITS; round++) begin
      reads.delete();
      for (int core = 0; core < CORES; core++) begin
        unit = (round + core) % UNITS;
        for (int index = 0; index < 2 + (round + core) % 3; index++)
          reads.push_back(core_request(core, bank_line(unit, 42, (index + core) % WAYS), index % BEATS, 1'b0));
      end
      wait_quiet(2000);
      position = 0;
      foreach (reads[i]) begin
        position = i > 0 && reads[i].core == reads[i - 1].core ? position + 1 : 0;
        if (position > 0 && reads[i].accept != reads[i - 1].accept + 1)
          fail($sformatf("core %0d: read %0d of a burst accepted %0d cycles after the one before", reads[i].core, position,
                         reads[i].accept - reads[i - 1].accept));
        else if (reads[i].answered < 0)
          fail($sformatf("core %0d: read %0d of a burst into bank %0d not answered", reads[i].core, position, unit_of(reads[i].line)));
        else if (reads[i].answered - reads[i].accept != HIT_CYCLES)
          fail($sformatf("core %0d: read %0d of a burst into bank %0d answers in %0d cycles", reads[i].core, position,
                         unit_of(reads[i].line), reads[i].answered - reads[i].accept));
        else
          bursts++;
      end
    end
    if (bursts == 0)
      fail("no burst read was timed");
    $display("banks: %0d burst reads answered in %0d cycles", bursts, HIT_CYCLES);
    single_streams();

    // hit streams beside replays for the same port: each replay that takes the port delays the rest of
    // the stream by a cycle, so after two of them every response waits in its bank behind an unsent head
    for (int round = 0; round < UNITS; round++) begin
      for (int core = 0; core < CORES; core++) begin
        for (int index = 0; index < 4; index++)
          op = core_request(core, bank_line((round + core + 1 + 3 * index) % UNITS, 52 + index, round), index, 1'b0);
        for (int index = 0; index < 128; index++)
          op = core_request(core, bank_line((round + core) % UNITS, 42, (index + core) % WAYS), index % BEATS, 1'b0);
      end
      wait_quiet(5000);
    end

    // all cores on one bank, then seven of them with single reads of the eighth
    slowest = 0;
    for (unit = 0; unit < UNITS; unit++)
      contended_bank(unit, slowest);
    $display("banks: with all cores on one bank, a lane waits for at most %0d grants of the others", slowest);
    slowest = 0;
    for (unit = 0; unit < UNITS; unit++)
      late_reads(unit, (unit + 5) % CORES, slowest);
    $display("banks: a single read beside seven streams waits for at most %0d grants", slowest);

    // two dirty victims fill each bank's eviction buffer while fabric_out is held: a hit behind them and a
    // miss with a clean victim still go on, and a third dirty victim waits
    fabric_stall = 1'b1;
    for (unit = 0; unit < UNITS; unit++) begin
      op = core_request(unit % CORES, bank_line(unit, 21, 8), 0, 1'b0);
      op = core_request(unit % CORES, bank_line(unit, 21, 9), 1, 1'b0);
      held.push_back(core_request(unit % CORES, bank_line(unit, 21, 7), 2, 1'b0));
      op = core_request(unit % CORES, bank_line(unit, 21, 10), 2, 1'b0);
      held.push_back(core_request(unit % CORES, bank_line(unit, 21, 6), 3, 1'b0));
      op = core_request(unit % CORES, bank_line(unit, 21, 11), 3, 1'b1);
      op = core_request(unit % CORES, bank_line(unit, 21, 5), 0, 1'b0);
    end
    repeat (200) @(posedge clk);
    foreach (held[i])
      if (held[i].answered < 0)
        fail($sformatf("core %0d: hit of %h behind two dirty victims waits for fabric_out", held[i].core, held[i].line));
    fabric_stall = 1'b0;
    wait_quiet(10000);

    // a core queue head that waits for a miss-status entry issues again only when a line is released, so
    // a port's stream of stash hits keeps a line every five cycles at worst once the bank's stash queue is
    // full. The fills come late.
    set_fabric(100, 185, 195, 1);
    slowest = 0;
    for (int round = 0; round < UNITS / 2; round++) begin
      for (int port = 0; port < STASH_PORTS; port++)
        for (int index = 0; index <= MSHRS; index++)
          op = core_request(port, bank_line(round + port * UNITS / 2, 30 + index, 0), 0, 1'b0);
      repeat (24) @(posedge clk);
      credit_count[0] = 0;
      credit_count[1] = 0;
      for (int index = 0; index < 30; index++)
        for (int port = 0; port < STASH_PORTS; port++)
          item = stash_request(port, bank_line(round + port * UNITS / 2, 13, 2 + index % 6));
      start = cycle;
      while ((credit_count[0] < 30 || credit_count[1] < 30) && cycle - start < 1000)
        @(posedge clk);
      for (int port = 0; port < STASH_PORTS; port++) begin
        span = credit_count[port] < 30 ? NEVER : credit_log[64 * port + 29] - credit_log[64 * port + 14];
        if (span > 5 * 15 + 5)
          fail($sformatf("bank %0d beside a waiting core head writes 15 stash lines in %0d cycles", round + port * UNITS / 2, span));
        slowest = span > slowest ? span : slowest;
      end
      wait_quiet(5000);
    end
    $display("banks: beside a waiting core head, 15 stash lines take at most %0d cycles", slowest);

    // a stash queue head that waits for a miss of its line leaves every lookup slot to the core queue
    slowest = 0;
    for (int round = 0; round < UNITS / 2; round++) begin
      reads.delete();
      for (int side = 0; side < 2; side++)
        op = core_request(side, bank_line(round + side * UNITS / 2, 36, 0), 0, 1'b0);
      repeat (12) @(posedge clk);
      for (int side = 0; side < 2; side++)
        item = stash_request(side, bank_line(round + side * UNITS / 2, 36, 0));
      repeat (20) @(posedge clk);
      for (int index = 0; index < 40; index++)
        for (int side = 0; side < 2; side++)
          reads.push_back(core_request(2 + side, bank_line(round + side * UNITS / 2, 13, 2 + index % 6), index % BEATS, 1'b0));
      start = cycle;
      while ((reads[78].answered < 0 || reads[79].answered < 0) && cycle - start < 1000)
        @(posedge clk);
      for (int side = 0; side < 2; side++) begin
        span = reads[78 + side].answered - reads[side].accept;
        if (span > 39 + HIT_CYCLES + 6)
          fail($sformatf("bank %0d beside a waiting stash head answers 40 core hits in %0d cycles", round + side * UNITS / 2, span));
        slowest = span > slowest ? span : slowest;
      end
      wait_quiet(5000);
    end
    $display("banks: beside a waiting stash head, 40 core hits take at most %0d cycles", slowest);
    set_fabric(100, 6, 20, 2);

    // core hits beside stash lines that evict dirty lines of the same bank: each line takes eight data
    // slots and a tag write, the hits take the rest, and the last answer follows within the hit latency
    // and a margin of 17 cycles
    slowest = 0;
    for (int round = 0; round < UNITS / 2; round++) begin
      reads.delete();
      for (int side = 0; side < 2; side++) begin
        unit = round + side * UNITS / 2;
        for (int index = 0; index < 40; index++)
          reads.push_back(core_request(2 + side, bank_line(unit, 21, 4 + index % 4), index % BEATS, 1'b0));
        for (int index = 0; index < 8; index++)
          item = stash_request(side, bank_line(unit, 13, 9 + index));
      end
      start = cycle;
      while ((reads[39].answered < 0 || reads[79].answered < 0) && cycle - start < 2000)
        @(posedge clk);
      for (int side = 0; side < 2; side++) begin
        span = reads[40 * side + 39].answered - reads[40 * side].accept;
        if (span > 40 + 8 * 9 + HIT_CYCLES + 17)
          fail($sformatf("bank %0d answers 40 core hits in %0d cycles beside eight stash lines with dirty victims", round + side * UNITS / 2, span));
        slowest = span > slowest ? span : slowest;
      end
      wait_quiet(3000);
    end
    $display("banks: beside stash lines with dirty victims, 40 core hits take at most %0d cycles", slowest);

    // every core reads from the six banks of slices 3 to 5 at once, more than these banks can look up, so
    // that each of them queues responses for several ports behind its head
    for (int index = 0; index < 96; index++)
      for (int core = 0; core < CORES; core++) begin
        unit = UNITS / 2 + (index + core) % (UNITS / 2);
        op = core_request(core, bank_line(unit, 42, (index + core) % WAYS), index % BEATS, 1'b0);
      end
    wait_quiet(5000);

    for (unit = 0; unit < UNITS; unit++) begin
      for (int index = 0; index < 12; index++)
        lines.push_back(bank_line(unit, 21, index));
      for (int index = 0; index < 13; index++)
        lines.push_back(bank_line(unit, 42, index));
      for (int index = 0; index < 17; index++)
        lines.push_back(bank_line(unit, 13, index));
      for (int index = 0; index <= MSHRS; index++)
        lines.push_back(bank_line(unit, 30 + index, 0));
      lines.push_back(bank_line(unit, 36, 0));
    end
    read_back(lines);
    check_registers(1'b1);
  endtask

  // cases from the protocol models' counterexamples, each from a fresh reset

  localparam line_t CASE_A = 31'h00a;
  localparam line_t CASE_B = 31'h30a;
  localparam line_t CASE_C = 31'h60a;
  localparam line_t CASE_D = 31'h90a;

  task automatic fresh_start();
    clk_reset(4);
    wait_ready();
    wait_quiet(2000);
    exact_mode = 1'b0;
    set_fabric(100, 20, 20, 1);
  endtask

  task automatic set_masks(int core_mask, int stash_mask);
    int result;
    ring_access(1'b1, 1, core_mask, result);
    ring_access(1'b1, 2, stash_mask, result);
    repeat (24) @(posedge clk);
  endtask

  task automatic wait_answer(core_op op);
    longint start;
    start = cycle;
    while (op.answered < 0) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("core %0d %s of %h beat %0d not answered", op.core, access_name(op.write), op.line, op.beat));
        break;
      end
    end
  endtask

  task automatic wait_fabric_reads(longint count);
    longint start;
    start = cycle;
    while (fabric_read_count < count && cycle - start < 2000)
      @(posedge clk);
  endtask

  task automatic case_lines_back();
    line_t lines[$];
    lines.push_back(CASE_A);
    lines.push_back(CASE_B);
    lines.push_back(CASE_C);
    read_back(lines);
  endtask

  function automatic void retime_stale(longint first);
    foreach (fabric_reads[i])
      if (fabric_reads[i].stale)
        for (int beat = 0; beat < BEATS; beat++)
          fabric_reads[i].due[beat] = first + longint'(beat);
  endfunction

  task automatic protocol_case(int number);
    int limit;
    core_op op;
    core_op other;
    core_op reads[$];
    stash_item item;
    line_t first;
    line_t second;
    line_t line;
    line_t lines[$];
    longint reads_before;
    longint start;
    longint accepted;
    longint slowest;
    case (number)
      1: begin
        // a stash line evicts a dirty line; then the same right behind the tag write that dirties it
        set_masks('h01, 'h01);
        op = core_request(0, CASE_A, 1, 1'b1);
        wait_answer(op);
        item = stash_request(0, CASE_B);
        wait_quiet(3000);
        for (int offset = -6; offset <= 12; offset++) begin
          op = core_request(0, CASE_A, 0, 1'b0);
          wait_quiet(3000);
          if (offset < 0) begin
            item = stash_request(0, CASE_B);
            repeat (-offset) @(posedge clk);
            op = core_request(0, CASE_A, 1, 1'b1);
          end else begin
            op = core_request(0, CASE_A, 1, 1'b1);
            repeat (offset) @(posedge clk);
            item = stash_request(0, CASE_B);
          end
          wait_quiet(3000);
        end
        case_lines_back();
      end
      2: begin
        // the retry of a blocked read meets the last write-back beat
        set_masks('h01, 'h01);
        op = core_request(0, CASE_A, 0, 1'b1);
        wait_quiet(3000);
        for (int offset = 0; offset <= 16; offset++) begin
          fabric_stall = 1'b1;
          item = stash_request(0, CASE_B);
          repeat (40) @(posedge clk);
          other = core_request(1, CASE_A, 0, 1'b0);
          while (other.accept < 0)
            @(posedge clk);
          repeat (offset) @(posedge clk);
          fabric_stall = 1'b0;
          wait_answer(other);
          wait_quiet(3000);
          op = core_request(0, CASE_A, 0, 1'b1);
          wait_quiet(3000);
        end
        case_lines_back();
      end
      3: begin
        // a lookup right behind the replacement of its own line
        set_masks('h01, 'h01);
        op = core_request(0, CASE_A, 0, 1'b0);
        wait_quiet(3000);
        op = core_request(0, CASE_B, 0, 1'b0);
        op = core_request(0, CASE_A, 0, 1'b1);
        wait_quiet(3000);
        case_lines_back();
      end
      4: begin
        // a write to a clean line just before a miss takes it as victim
        set_masks('h01, 'h01);
        op = core_request(0, CASE_A, 0, 1'b0);
        wait_quiet(3000);
        op = core_request(0, CASE_A, 2, 1'b1);
        op = core_request(0, CASE_B, 0, 1'b0);
        wait_quiet(3000);
        case_lines_back();
      end
      5: begin
        // recency bypass at distances one, two and three, in either order
        exact_mode = 1'b1;
        exact_mask(1, 'h03);
        exact_mask(2, 'h03);
        for (int run = 0; run < 6; run++) begin
          lines.delete();
          for (int index = 0; index < 3; index++)
            lines.push_back(make_line(4, 8 + run, index, 'h100));
          exact_core(0, lines[0], 0, 1'b0);
          exact_core(0, lines[1], 0, 1'b0);
          first = run < 3 ? lines[0] : lines[1];
          second = run < 3 ? lines[1] : lines[0];
          op = core_request(0, first, 0, 1'b0);
          exact.core_access(first, 1'b0);
          other = core_request(0, second, 0, 1'b0);
          other.delay = run % 3;
          exact.core_access(second, 1'b0);
          wait_quiet(3000);
          if (fabric_seen.size() != 0)
            fail($sformatf("case 5 run %0d: two hits made fabric transfers", run));
          fabric_seen.delete();
          exact.expected.delete();
          exact_core(0, lines[2], 0, 1'b0);
          exact_core(0, second, 1, 1'b0);
          exact_core(0, first, 1, 1'b0);
        end
        exact_mode = 1'b0;
      end
      6: begin
        // one core: a miss then a hit on the same line; then two cores alternating
        op = core_request(0, CASE_A, 0, 1'b1);
        op = core_request(0, CASE_A, 0, 1'b0);
        op = core_request(0, CASE_C, 0, 1'b0);
        wait_quiet(3000);
        for (int step = 0; step < 16; step++)
          op = core_request(step % 2, CASE_A, 0, step % 3 != 2);
        wait_quiet(3000);
        case_lines_back();
      end
      7: begin
        // sixteen fill beats on consecutive cycles, interleaved, while hits stream
        set_masks('hff, 'h03);
        for (int index = 0; index < 4; index++) begin
          lines.push_back(make_line(4, 20 + index, 0, 'h200));
          op = core_request(index, lines[index], 0, 1'b1);
        end
        wait_quiet(3000);
        fabric_fill_hold = 1'b1;
        fabric_interleave = 1'b1;
        reads_before = fabric_read_count;
        op = core_request(0, CASE_A, 0, 1'b0);
        op = core_request(1, CASE_B, 1, 1'b1);
        op = core_request(2, CASE_C, 2, 1'b0);
        op = core_request(3, CASE_D, 3, 1'b1);
        wait_fabric_reads(reads_before + 4);
        for (int step = 0; step < 40; step++)
          for (int core = 1; core < CORES; core++)
            op = core_request(core, lines[(step + core) % 4], step % BEATS, 1'b0);
        repeat (30) @(posedge clk);
        fabric_fill_hold = 1'b0;
        wait_quiet(3000);
        fabric_interleave = 1'b0;
        lines.push_back(CASE_A);
        lines.push_back(CASE_B);
        lines.push_back(CASE_C);
        lines.push_back(CASE_D);
        read_back(lines);
      end
      8: begin
        // the line of a waiting write-back is asked for by a core and by a stash line
        set_masks('h01, 'h03);
        op = core_request(0, CASE_A, 0, 1'b1);
        wait_quiet(3000);
        fabric_stall = 1'b1;
        op = core_request(0, CASE_B, 0, 1'b0);
        repeat (30) @(posedge clk);
        op = core_request(1, CASE_A, 0, 1'b0);
        item = stash_request(0, CASE_A);
        repeat (100) @(posedge clk);
        fabric_stall = 1'b0;
        wait_quiet(3000);
        case_lines_back();

        // the same, and then a second stash line that evicts the line again before the first write-back leaves
        fresh_start();
        set_masks('h01, 'h03);
        op = core_request(0, CASE_A, 0, 1'b1);
        wait_quiet(3000);
        fabric_stall = 1'b1;
        op = core_request(0, CASE_B, 0, 1'b0);
        repeat (30) @(posedge clk);
        item = stash_request(0, CASE_A);
        repeat (60) @(posedge clk);
        item = stash_request(1, CASE_C);
        repeat (100) @(posedge clk);
        fabric_stall = 1'b0;
        wait_quiet(3000);
        case_lines_back();
      end
      9: begin
        // a fill one cycle after its read, behind a dirty victim
        set_masks('h01, 'h01);
        set_fabric(100, 1, 1, 1);
        op = core_request(0, CASE_A, 3, 1'b1);
        wait_quiet(3000);
        op = core_request(0, CASE_B, 0, 1'b0);
        wait_quiet(3000);
        case_lines_back();
      end
      10: begin
        // two misses to one set with one allowed way, fills in reverse order where they can be
        set_masks('h01, 'h01);
        fabric_delay_script.push_back(60);
        fabric_delay_script.push_back(10);
        op = core_request(0, CASE_A, 0, 1'b0);
        other = core_request(1, CASE_B, 0, 1'b0);
        wait_quiet(3000);
        fabric_delay_script.delete();
        case_lines_back();
      end
      11: begin
        // a reset with a fill in flight, delivered at five places in the drain window
        for (int run = 0; run < 5; run++) begin
          if (run > 0)
            fresh_start();
          reads_before = fabric_read_count;
          fabric_delay_script.push_back(5000);
          op = core_request(0, CASE_A, run % BEATS, 1'b0);
          wait_fabric_reads(reads_before + 1);
          accepted = cycle;
          repeat (10) @(posedge clk);
          start = cycle;
          clk_reset(4);
          while (!release_seen)
            @(posedge clk);
          case (run)
            0: retime_stale(release_edge);
            1: retime_stale(release_edge + 100);
            2: retime_stale(release_edge + 196);
            3: retime_stale(release_edge + 252);
            default: retime_stale(release_edge + 3 + FABRIC_BOUND - (start - accepted) - 3);
          endcase
          wait_ready();
          if (fabric_reads.size() != 0)
            fail("case 11: the fill from before the reset was not taken during the drain window");
          op = core_request(0, CASE_B, run % BEATS, 1'b0);
          wait_quiet(3000);
          case_lines_back();
        end
      end
      12: begin
        // fabric_out held for a long time with fills pending
        set_masks('hff, 'h03);
        op = core_request(0, CASE_A, 0, 1'b1);
        wait_quiet(3000);
        for (int index = 1; index < 8; index++) begin
          lines.push_back(make_line(4, 5, index, 'h400));
          op = core_request(index % CORES, lines[index - 1], 0, 1'b0);
          wait_quiet(3000);
        end
        reads_before = fabric_read_count;
        op = core_request(1, make_line(4, 6, 0, 'h400), 0, 1'b0);
        wait_fabric_reads(reads_before + 1);
        fabric_stall = 1'b1;
        other = core_request(2, make_line(4, 5, 9, 'h400), 0, 1'b0);
        start = cycle;
        while (op.answered < 0 && cycle - start < 1000)
          @(posedge clk);
        if (op.answered < 0)
          fail("case 12: a fill is not taken while fabric_out is held");
        while (cycle - start < 1000)
          @(posedge clk);
        fabric_stall = 1'b0;
        wait_quiet(3000);
        lines.push_back(CASE_A);
        read_back(lines);
      end
      13: begin
        // a stash line with a long pause after its first beat, core hits streaming in the bank
        for (int index = 0; index < 4; index++) begin
          lines.push_back(make_line(4, 24 + index, 0, 'h500));
          op = core_request(0, lines[index], 0, 1'b1);
        end
        wait_quiet(3000);
        stash_pause = 40;
        item = stash_request(0, CASE_B);
        repeat (4) @(posedge clk);
        for (int step = 0; step < 40; step++) begin
          op = core_request(0, lines[step % 4], step % BEATS, 1'b0);
          reads.push_back(op);
        end
        wait_quiet(3000);
        stash_pause = 0;
        slowest = 0;
        foreach (reads[i])
          if (reads[i].answered - reads[i].accept > slowest)
            slowest = reads[i].answered - reads[i].accept;
        if (slowest > HIT_LIMIT)
          fail($sformatf("case 13: read hits take up to %0d cycles during a paused stash line", slowest));
        $display("case 13: read hits during a paused stash line take at most %0d cycles", slowest);
        lines.push_back(CASE_B);
        read_back(lines);
      end
      14: begin
        // owner bits of write-backs after stash hits on clean and on dirty lines
        exact_mode = 1'b1;
        exact_mask(1, 'h01);
        exact_mask(2, 'h01);
        exact_core(0, CASE_A, 0, 1'b0);
        exact_stash(1, CASE_A);
        exact_core(0, CASE_B, 0, 1'b0);
        exact_core(0, CASE_A, 0, 1'b1);
        exact_stash(1, CASE_A);
        exact_core(0, CASE_B, 0, 1'b0);
        exact_mode = 1'b0;
        case_lines_back();
      end
      default: begin
        // a stash line to a line whose miss is being filled and replayed, at each offset
        set_fabric(100, 40, 40, 1);
        for (int offset = -12; offset <= 24; offset++) begin
          line = make_line(4, 40, offset + 12, 'h600);
          lines.push_back(line);
          reads_before = fabric_read_count;
          op = core_request(0, line, 2, 1'b1);
          wait_fabric_reads(reads_before + 1);
          start = cycle;
          limit = 40 + offset - 1;
          while (cycle - start < longint'(limit))
            @(posedge clk);
          item = stash_request(0, line);
          wait_quiet(3000);
        end
        set_masks('hff, 'hff);
        for (int index = 0; index < 8; index++)
          op = core_request(index, make_line(4, 40, 40 + index, 'h600), 0, 1'b0);
        wait_quiet(3000);
        read_back(lines);
      end
    endcase
  endtask

  task automatic test_protocol();
    int only;
    begin_test();
    if (!$value$plusargs("case=%d", only))
      only = 0;
    for (int number = 1; number <= 15; number++)
      if (only == 0 || only == number) begin
        $display("protocol case %0d", number);
        fresh_start();
        protocol_case(number);
      end
    fresh_start();
    check_registers(1'b1);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "one_set": test_one_set();
      "collisions": test_collisions();
      "resets": test_resets();
      "review": test_review();
      "replacement": test_replacement();
      "protocol": test_protocol();
      "banks": test_banks();
      default: fail($sformatf("no test named %s", test_name));
    endcase
  endtask

  // run

  initial begin : main
    real ring_phase;
    string fault_text;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    if ($value$plusargs("error_limit=%d", error_limit))
      ;
    if ($value$plusargs("trace=%h", trace_line))
      trace_on = 1'b1;
    if ($value$plusargs("recency_fault=%s", fault_text))
      fault_edges = edge_list(fault_text);
    stimulus = new(64'(seed) * 64'd7919 + 64'd17);
    stash_random = new(64'(seed) * 64'd104729 + 64'd3);
    fabric_random = new(64'(seed) * 64'd1299709 + 64'd5);
    ring_random = new(64'(seed) * 64'd15485863 + 64'd11);
    for (int core = 0; core < CORES; core++) begin
      core_random[core] = new(64'(seed) * 64'd32452843 + 64'(core) * 64'd977 + 64'd13);
      core_req_valid[core] = 1'b0;
      core_req_addr[core] = '0;
      core_req_write[core] = 1'b0;
      core_req_data[core] = '0;
      core_req_id[core] = '0;
      core_order[core] = 0;
      core_current[core] = null;
      core_clear(core);
    end
    for (int port = 0; port < STASH_PORTS; port++) begin
      stash_valid[port] = 1'b0;
      stash_addr[port] = '0;
      stash_data[port] = '0;
      stash_last[port] = 1'b0;
      stash_credits[port] = 0;
      stash_pulses[port] = 0;
      stash_next_beat[port] = 0;
      stash_first_credit[port] = 0;
      stash_hold[port] = 0;
      stash_current[port] = null;
    end
    for (int id = 0; id < 64; id++)
      fabric_id_busy[id] = 1'b0;
    for (int slot = 0; slot < 2; slot++) begin
      ring_slot_kind[slot] = SLOT_IDLE;
      ring_slot_frame[slot] = '0;
      ring_slot_op[slot] = null;
    end
    core_mask_values.push_back('hfc);
    stash_mask_values.push_back('h03);
    ring_phase = 0.1 + 0.001 * (seed % 977);
    $display("test %s seed %0d clk %0.3f ns ring_clk %0.3f ns", test_name, seed, period_ns, ring_period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    // power-on reset of both domains
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    reset_applied = 1'b1;
    ring_reset_applied = 1'b1;
    clk_reset_asserted();
    repeat (6) @(posedge ring_clk);
    #(ring_period_ns * 0.5);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.5);
    rst_n = 1'b1;

    run_test();

    $display("ring: longest access %0d ring cycles", ring_longest);
    $display("traffic: %0d core requests, %0d stash beats, %0d fabric reads, %0d write-backs, %0d ring answers, %0d ring bounces, %0d cycles with no stash credit",
             core_accepts, stash_beats, fabric_read_count, fabric_write_back_count, ring_answers, ring_bounces, credit_starved);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
