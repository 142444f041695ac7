`timescale 1ns / 1ps

package stash_cache_model;

  import masan_pkg::*;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int UNITS = SLICES * BANKS;
  localparam int INITIATOR_NONE = -1;
  localparam int SET_MRU_A = int'(LEADER_MRU_A);
  localparam int SET_MRU_B = int'(LEADER_MRU_B);
  localparam int SET_ALT_A = int'(LEADER_ALT_A);
  localparam int SET_ALT_B = int'(LEADER_ALT_B);
  localparam int INSERT_MRU = int'(RANK_MRU);
  localparam int INSERT_ALT = int'(RANK_ALT);

  typedef bit [LINE_W-1:0] line_t;
  typedef bit [LINE_W+BEAT_W-1:0] beat_key_t;
  typedef bit [DATA_W-1:0] data_t;

  // address map

  function automatic int slice_of(line_t line);
    return 2 * int'({1'b0, line} % 32'd3) + (int'(line[0]) ^ int'(line[7]));
  endfunction

  function automatic int bank_of(line_t line);
    return int'(line[0]);
  endfunction

  function automatic int set_of(line_t line);
    return int'(line[6:1]);
  endfunction

  function automatic bit [TAG_W-1:0] tag_of(line_t line);
    return line[30:7];
  endfunction

  function automatic int unit_of(line_t line);
    return BANKS * slice_of(line) + bank_of(line);
  endfunction

  function automatic beat_key_t key_of(line_t line, int beat);
    return {line, beat[1:0]};
  endfunction

  // halves of the strip: slices 0 to 2 and cores 0 to 3 in the west, the rest in the east
  function automatic int half_of_unit(int unit);
    return unit / (UNITS / 2);
  endfunction

  function automatic int half_of_core(int core);
    return core / (CORES / 2);
  endfunction

  function automatic line_t line_from(int unit, int set, bit [TAG_W-1:0] tag);
    return {tag, set[5:0], unit[0]};
  endfunction

  // the index-th line of a bank and set, counting tags upward from base
  function automatic line_t make_line(int unit, int set, int index, int base);
    line_t line;
    int found;
    found = 0;
    for (int tag = base; tag < base + 64 * (index + 1) + 64; tag++) begin
      line = line_from(unit, set, tag[TAG_W-1:0]);
      if (slice_of(line) == unit / BANKS) begin
        if (found == index)
          return line;
        found++;
      end
    end
    return '0;
  endfunction

  // data tokens
  // every written beat carries a value that no other write uses, so a read names the write it saw. The
  // name {kind, source, serial, beat, line} is XORed with its own hash, which is sent in the low bits, so
  // that every data bit takes both values over a few writes.

  localparam bit [3:0] TOKEN_FABRIC = 4'h1;
  localparam bit [3:0] TOKEN_CORE = 4'hc;
  localparam bit [3:0] TOKEN_STASH = 4'h5;
  localparam bit [3:0] TOKEN_STALE = 4'hd;

  typedef bit [64:0] token_name_t;

  function automatic bit [62:0] mix(bit [63:0] seed);
    bit [63:0] value;
    value = seed * 64'h9e37_79b9_7f4a_7c15;
    value = value ^ (value >> 29);
    value = value * 64'hbf58_476d_1ce4_e5b9;
    value = value ^ (value >> 32);
    return value[62:0];
  endfunction

  function automatic token_name_t spread(bit [62:0] hash);
    return {hash[40:39], hash[20:0], hash[62:21]};
  endfunction

  function automatic data_t make_token(bit [3:0] kind, int source, int serial, line_t line, int beat);
    token_name_t name;
    bit [62:0] hash;
    name = {kind, source[3:0], serial[23:0], beat[1:0], line};
    hash = mix({kind[2:0], source[3:0], serial[23:0], beat[1:0], line});
    return {name ^ spread(hash), hash};
  endfunction

  function automatic data_t fabric_initial(beat_key_t key);
    return make_token(TOKEN_FABRIC, 0, 0, key[LINE_W+1:2], int'(key[1:0]));
  endfunction

  function automatic string token_text(data_t value);
    string kind;
    token_name_t name;
    name = value[127:63] ^ spread(value[62:0]);
    case (name[64:61])
      TOKEN_FABRIC: kind = "memory";
      TOKEN_CORE: kind = "core";
      TOKEN_STASH: kind = "stash";
      TOKEN_STALE: kind = "stale fill";
      default: kind = "unknown";
    endcase
    if (make_token(name[64:61], int'(name[60:57]), int'(name[56:33]), name[30:0], int'(name[32:31])) != value)
      kind = {kind, " (damaged)"};
    return $sformatf("%s %0d #%0d line %h beat %0d", kind, name[60:57], name[56:33], name[30:0], name[32:31]);
  endfunction

  // writes of one beat
  // only the order of writes that the ports constrain is known: a write that has answered precedes every
  // request accepted later, and the accesses of one requester to one line keep their order, the stash
  // lines of one port included. Any other order is free, so a read may return any write that it may
  // follow and that no known-earlier write hides.

  class write_record;
    data_t value;
    longint accept;
    longint done;
    int initiator;
    longint order;

    function new(data_t value, longint accept, longint done, int initiator, longint order);
      this.value = value;
      this.accept = accept;
      this.done = done;
      this.initiator = initiator;
      this.order = order;
    endfunction
  endclass

  // initiators 0 to CORES - 1 are the cores and CORES + s stash port s
  function automatic bit program_order(int first_initiator, longint first_order, int second_initiator, longint second_order);
    return first_initiator >= 0 && first_initiator < CORES + STASH_PORTS && first_initiator == second_initiator
           && first_order < second_order;
  endfunction

  function automatic bit precedes(write_record first, longint accept, int initiator, longint order);
    return first.done < accept || program_order(first.initiator, first.order, initiator, order);
  endfunction

  class beat_history;
    write_record writes[$];
  endclass

  class memory_model;
    data_t fabric[beat_key_t];
    beat_history beats[beat_key_t];
    longint refilled[line_t];
    write_record saved[beat_key_t];

    function data_t fabric_value(beat_key_t key);
      if (fabric.exists(key))
        return fabric[key];
      return fabric_initial(key);
    endfunction

    function beat_history history(beat_key_t key);
      write_record first;
      if (!beats.exists(key)) begin
        beats[key] = new();
        first = new(fabric_value(key), -1, -1, INITIATOR_NONE, 0);
        beats[key].writes.push_back(first);
      end
      return beats[key];
    endfunction

    function write_record add_write(beat_key_t key, data_t value, longint accept, int initiator, longint order);
      write_record record;
      beat_history entry;
      entry = history(key);
      record = new(value, accept, NEVER, initiator, order);
      entry.writes.push_back(record);
      return record;
    endfunction

    // victim choice
    // a dirty victim is chosen after its line's last fill, since the miss keeps its way until the replay, but
    // its write-back may reach fabric_out long after the bank let newer writes to the line go on.
    function longint victim_floor(beat_key_t key);
      line_t line;
      line = key[LINE_W+1:2];
      if (refilled.exists(line))
        return refilled[line];
      return -1;
    endfunction

    function void fill_done(line_t line, longint at);
      refilled[line] = at;
    endfunction

    // drop writes that a finished write hides from every request accepted from horizon on, and from every
    // write-back still to come
    function void prune(beat_key_t key, longint horizon);
      beat_history entry;
      write_record kept[$];
      bit hidden;
      longint limit;
      entry = history(key);
      limit = horizon < victim_floor(key) ? horizon : victim_floor(key);
      foreach (entry.writes[i]) begin
        hidden = 0;
        foreach (entry.writes[j])
          if (i != j && entry.writes[j].done < limit && precedes(entry.writes[i], entry.writes[j].accept, entry.writes[j].initiator, entry.writes[j].order))
            hidden = 1;
        if (!hidden)
          kept.push_back(entry.writes[i]);
      end
      entry.writes = kept;
    endfunction

    // the writes that a read accepted and answered at the given edges may return, and that do not precede after
    function bit check_value(beat_key_t key, data_t value, longint accept, longint respond, int initiator, longint order,
                             write_record after, output string legal, output write_record seen);
      beat_history entry;
      bit may;
      bit hidden;
      bit found;
      entry = history(key);
      legal = "";
      seen = null;
      found = 0;
      foreach (entry.writes[i]) begin
        may = entry.writes[i].accept < respond && !program_order(initiator, order, entry.writes[i].initiator, entry.writes[i].order);
        if (after != null && entry.writes[i] != after && precedes(entry.writes[i], after.accept, after.initiator, after.order))
          may = 0;
        hidden = 0;
        foreach (entry.writes[j])
          if (i != j && precedes(entry.writes[j], accept, initiator, order) && precedes(entry.writes[i], entry.writes[j].accept, entry.writes[j].initiator, entry.writes[j].order))
            hidden = 1;
        if (may && !hidden) begin
          legal = {legal, " {", token_text(entry.writes[i].value), "}"};
          if (entry.writes[i].value == value) begin
            found = 1;
            seen = entry.writes[i];
            if (entry.writes[i].done > respond)
              entry.writes[i].done = respond;
          end
        end
      end
      return found;
    endfunction

    // a read of one beat, accepted and answered at the given edges
    function bit check_read(beat_key_t key, data_t value, longint accept, longint respond, int initiator, longint order, output string legal);
      write_record seen;
      return check_value(key, value, accept, respond, initiator, order, null, legal, seen);
    endfunction

    // a fabric read needs every finished write of its line in the fabric, because the egress keeps the
    // line's write-backs ahead of it
    function bit check_fabric(beat_key_t key, longint at, output string legal);
      return check_read(key, fabric_value(key), at, at, INITIATOR_NONE, 0, legal);
    endfunction

    // a write-back that starts at fabric_out at the given edge; it is never older than the write-back before it
    function bit check_write_back(beat_key_t key, data_t value, longint start, output string legal);
      write_record after;
      write_record seen;
      bit found;
      after = saved.exists(key) ? saved[key] : null;
      found = check_value(key, value, victim_floor(key), start, INITIATOR_NONE, 0, after, legal, seen);
      if (found)
        saved[key] = seen;
      return found;
    endfunction

    function void write_back(beat_key_t key, data_t value);
      fabric[key] = value;
    endfunction

    // clk reset: the cache loses its contents and the memory behind the fabric is what remains
    function void reset();
      beats.delete();
      refilled.delete();
      saved.delete();
    endfunction
  endclass

  // replacement model
  // followed only while requests come one at a time, so that the block's serial order is the issue order.

  typedef struct {
    bit write_back;
    line_t line;
    bit [2:0] owners;
  } fabric_expect_t;

  class cache_model;
    bit valid[UNITS*SETS*WAYS];
    bit dirty[UNITS*SETS*WAYS];
    bit [TAG_W-1:0] tag[UNITS*SETS*WAYS];
    bit [2:0] owners[UNITS*SETS*WAYS];
    int rank[UNITS*SETS*WAYS];
    bit unread[UNITS*SETS*WAYS];
    bit [7:0] core_mask;
    bit [7:0] stash_mask;
    int selector;
    fabric_expect_t expected[$];
    int last_way;
    bit last_hit;
    bit faulty[UNITS*SETS];
    int parity_errors;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (valid[i]) begin
        valid[i] = 0;
        dirty[i] = 0;
        tag[i] = '0;
        owners[i] = 3'b001;
        rank[i] = i % WAYS;
        unread[i] = 0;
      end
      foreach (faulty[i])
        faulty[i] = 0;
      core_mask = 8'hfc;
      stash_mask = 8'h03;
      selector = 512;
      parity_errors = 0;
      expected.delete();
    endfunction

    function int index(int unit, int set, int way);
      return (unit * SETS + set) * WAYS + way;
    endfunction

    function int find(int unit, int set, bit [TAG_W-1:0] line_tag);
      for (int way = 0; way < WAYS; way++)
        if (valid[index(unit, set, way)] && tag[index(unit, set, way)] == line_tag)
          return way;
      return -1;
    endfunction

    function int victim(int unit, int set, bit [7:0] mask);
      int best;
      best = -1;
      for (int way = 0; way < WAYS; way++)
        if (mask[way] && (best < 0 || rank[index(unit, set, way)] > rank[index(unit, set, best)]))
          best = way;
      return best;
    endfunction

    function void move_rank(int unit, int set, int way, int target);
      int old;
      old = rank[index(unit, set, way)];
      for (int other = 0; other < WAYS; other++) begin
        if (target < old && rank[index(unit, set, other)] >= target && rank[index(unit, set, other)] < old)
          rank[index(unit, set, other)]++;
        if (target > old && rank[index(unit, set, other)] > old && rank[index(unit, set, other)] <= target)
          rank[index(unit, set, other)]--;
      end
      rank[index(unit, set, way)] = target;
    endfunction

    function line_t line_at(int unit, int set, int way);
      return line_from(unit, set, tag[index(unit, set, way)]);
    endfunction

    // recency parity
    // a fault sets bit (set mod 33) of the recency word of each set. The next lookup of the set reads the
    // word; if the bit was 0 the parity is bad, the error is counted and the lookup starts from the
    // initial word.

    function bit [32:0] recency_word(int unit, int set);
      bit [32:0] word;
      word = '0;
      for (int way = 0; way < WAYS; way++) begin
        word[3 * way +: 3] = 3'(rank[index(unit, set, way)]);
        word[24 + way] = unread[index(unit, set, way)];
      end
      word[32] = ^word[31:0];
      return word;
    endfunction

    function void fault(int first_set, int last_set);
      for (int unit = 0; unit < UNITS; unit++)
        for (int set = first_set; set <= last_set; set++)
          faulty[unit * SETS + set] = 1;
    endfunction

    function void lookup(int unit, int set);
      bit [32:0] word;
      if (!faulty[unit * SETS + set])
        return;
      faulty[unit * SETS + set] = 0;
      word = recency_word(unit, set);
      if (word[set % 33])
        return;
      parity_errors++;
      for (int way = 0; way < WAYS; way++) begin
        rank[index(unit, set, way)] = way;
        unread[index(unit, set, way)] = 0;
      end
    endfunction

    function int insertion_rank(int set);
      if (set == SET_MRU_A || set == SET_MRU_B)
        return INSERT_MRU;
      if (set == SET_ALT_A || set == SET_ALT_B)
        return INSERT_ALT;
      return selector[9] ? INSERT_ALT : INSERT_MRU;
    endfunction

    function void evict(int unit, int set, int way);
      fabric_expect_t item;
      if (valid[index(unit, set, way)] && dirty[index(unit, set, way)]) begin
        item.write_back = 1;
        item.line = line_from(unit, set, tag[index(unit, set, way)]);
        item.owners = owners[index(unit, set, way)];
        expected.push_back(item);
      end
    endfunction

    function void core_access(line_t line, bit write);
      int unit;
      int set;
      int way;
      int slot;
      fabric_expect_t item;
      unit = unit_of(line);
      set = set_of(line);
      lookup(unit, set);
      way = find(unit, set, tag_of(line));
      last_hit = way >= 0;
      if (way < 0) begin
        way = victim(unit, set, core_mask);
        evict(unit, set, way);
        slot = index(unit, set, way);
        valid[slot] = 1;
        dirty[slot] = 0;
        tag[slot] = tag_of(line);
        owners[slot] = 3'b001;
        item.write_back = 0;
        item.line = line;
        item.owners = 3'b001;
        expected.push_back(item);
        if ((set == SET_MRU_A || set == SET_MRU_B) && selector < 1023)
          selector++;
        if ((set == SET_ALT_A || set == SET_ALT_B) && selector > 0)
          selector--;
      end
      slot = index(unit, set, way);
      move_rank(unit, set, way, INSERT_MRU);
      unread[slot] = 0;
      if (write)
        dirty[slot] = 1;
      last_way = way;
    endfunction

    // a stash hit on a clean line takes the port as owner. On a dirty line the owner may stay or become the
    // port, since the rules that write the owner disagree for that case.
    function void stash_access(line_t line, int port);
      int unit;
      int set;
      int way;
      int slot;
      unit = unit_of(line);
      set = set_of(line);
      lookup(unit, set);
      way = find(unit, set, tag_of(line));
      last_hit = way >= 0;
      if (way < 0) begin
        way = victim(unit, set, stash_mask);
        evict(unit, set, way);
        slot = index(unit, set, way);
        valid[slot] = 1;
        tag[slot] = tag_of(line);
        owners[slot] = 3'b000;
      end
      slot = index(unit, set, way);
      if (!last_hit || !dirty[slot])
        owners[slot] = 3'b010 << port;
      else
        owners[slot] = owners[slot] | (3'b010 << port);
      dirty[slot] = 1;
      move_rank(unit, set, way, insertion_rank(set));
      unread[slot] = 1;
      last_way = way;
    endfunction

    function string set_text(int unit, int set);
      string text;
      text = "";
      for (int way = 0; way < WAYS; way++)
        text = {text, $sformatf(" w%0d:%s%s r%0d %h", way, valid[index(unit, set, way)] ? "v" : "-", dirty[index(unit, set, way)] ? "d" : "-",
                                rank[index(unit, set, way)], line_from(unit, set, tag[index(unit, set, way)]))};
      return text;
    endfunction
  endclass

  // small generator, the same sequence in every simulator

  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h2545_f491_4f6c_dd1d;
      if (state == 0)
        state = 1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      value = next();
      return int'({1'b0, value[62:32]} % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function data_t wide();
      return {next(), next()};
    endfunction
  endclass

endpackage
