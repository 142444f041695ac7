module bank_lookup
  import masan_pkg::*;
(
  input  logic                                core_lookup,
  input  logic                                replay_lookup,
  input  logic                                stash_lookup,
  input  logic                                squash_core,
  input  logic                                squash_stash,
  input  logic [TAG_W-1:0]                    lookup_tag,
  input  logic [SET_W-1:0]                    lookup_set,
  input  logic                                lookup_write,
  input  logic [1:0]                          lookup_owner,
  input  logic [MSHR_W-1:0]                   replay_entry,
  input  logic [WAYS*TAG_WORD_W-1:0]          tag_words,
  input  logic                                pending_same_set,
  input  logic                                pending_valid,
  input  logic [WAY_W-1:0]                    pending_way,
  input  logic [TAG_WORD_W-1:0]               pending_word,
  input  logic [MSHRS-1:0]                    mshr_busy,
  input  logic [MSHRS-1:0]                    mshr_same_set,
  input  logic [MSHRS*BANK_ADDR_W-1:0]        mshr_line,
  input  logic [MSHRS*WAY_W-1:0]              mshr_way,
  input  logic                                mshr_free,
  input  logic [EVICT_ENTRIES-1:0]            evict_busy,
  input  logic [EVICT_ENTRIES-1:0]            evict_copying,
  input  logic [EVICT_ENTRIES-1:0]            evict_same_set,
  input  logic [EVICT_ENTRIES*BANK_ADDR_W-1:0] evict_line,
  input  logic [EVICT_ENTRIES*WAY_W-1:0]      evict_way,
  input  logic                                evict_free,
  input  logic                                stash_busy,
  input  logic                                stash_same_set,
  input  logic [BANK_ADDR_W-1:0]              stash_line,
  input  logic [WAY_W-1:0]                    stash_way,
  input  logic [WAYS-1:0]                     core_way_mask,
  input  logic [WAYS-1:0]                     stash_way_mask,
  output logic [WAYS-1:0]                     candidates,
  input  logic [WAYS-1:0]                     victim,
  input  logic                                victim_dirty,
  output logic                                accept,
  output logic                                reject,
  output logic                                rewind,
  output logic                                respond,
  output logic                                data_access,
  output logic [WAYS-1:0]                     data_way,
  output logic                                tag_write,
  output logic [WAY_W-1:0]                    tag_write_way,
  output logic [TAG_WORD_W-1:0]               tag_write_word,
  output logic                                mshr_allocate,
  output logic                                evict_allocate,
  output logic [BANK_ADDR_W-1:0]              victim_line,
  output logic [1:0]                          victim_owner,
  output logic [WAY_W-1:0]                    victim_way,
  output logic                                stash_start,
  output logic                                stash_allocate,
  output logic                                update_hit,
  output logic                                update_miss,
  output logic [WAYS-1:0]                     way_dirty,
  output logic                                hit_any,
  output logic [WAYS-1:0]                     hit
);

  function automatic logic [WAY_W-1:0] way_index(input logic [WAYS-1:0] onehot);
    logic [WAY_W-1:0] index;
    index = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (onehot[w]) begin
        index = index | WAY_W'(w);
      end
    end
    return index;
  endfunction

  logic [BANK_ADDR_W-1:0] line;
  logic [TAG_WORD_W-1:0]  word [WAYS];
  logic [WAYS-1:0]        bypass;
  logic                   pending_hit;
  logic [TAG_WORD_W-1:0]  hit_word;
  logic [TAG_WORD_W-1:0]  victim_word;
  logic                   victim_found;
  logic                   hit_dirty;
  logic [1:0]             hit_owner;
  logic                   line_blocked;
  logic [WAYS-1:0]        reserved;
  logic                   squash;
  logic                   live;
  logic                   core_hit;
  logic                   core_miss;
  logic                   stash_hit;
  logic                   stash_clean_miss;
  logic                   stash_dirty_miss;
  logic                   stash_retag;

  assign line = {lookup_tag, lookup_set};

  // the tag write still waiting for the tag port replaces one way's word; its select is known early
  assign pending_hit = pending_word[TAG_VALID_BIT] && pending_word[TAG_W-1:0] == lookup_tag;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      bypass[w] = pending_same_set && pending_valid && pending_way == WAY_W'(w);
      word[w] = bypass[w] ? pending_word : tag_words[TAG_WORD_W*w +: TAG_WORD_W];
    end
  end

  // tag compare on the macro word, then the bypass
  always_comb begin
    hit_word = '0;
    victim_word = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit[w] = bypass[w] ? pending_hit : tag_words[TAG_WORD_W*w + TAG_VALID_BIT] && tag_words[TAG_WORD_W*w +: TAG_W] == lookup_tag;
      if (hit[w]) begin
        hit_word = hit_word | word[w];
      end
      if (victim[w]) begin
        victim_word = victim_word | word[w];
      end
    end
  end

  assign hit_any = |hit;
  assign hit_dirty = hit_word[TAG_DIRTY_BIT];
  assign hit_owner = hit_word[TAG_OWNER_LSB +: 2];
  assign victim_found = |candidates;
  assign victim_owner = victim_word[TAG_OWNER_LSB +: 2];
  assign victim_line = {victim_word[TAG_W-1:0], lookup_set};
  assign victim_way = way_index(victim);

  // lines in flight, and reserved ways from set matches made at issue
  always_comb begin
    line_blocked = stash_busy && stash_line == line;
    reserved = '0;
    if (stash_busy && stash_same_set) begin
      reserved[stash_way] = 1'b1;
    end
    for (int e = 0; e < MSHRS; e++) begin
      if (mshr_busy[e] && mshr_line[BANK_ADDR_W*e +: BANK_ADDR_W] == line && !(replay_lookup && replay_entry == MSHR_W'(e))) begin
        line_blocked = 1'b1;
      end
      if (mshr_busy[e] && mshr_same_set[e]) begin
        reserved[mshr_way[WAY_W*e +: WAY_W]] = 1'b1;
      end
    end
    for (int e = 0; e < EVICT_ENTRIES; e++) begin
      if (evict_busy[e] && evict_line[BANK_ADDR_W*e +: BANK_ADDR_W] == line) begin
        line_blocked = 1'b1;
      end
      if (evict_copying[e] && evict_same_set[e]) begin
        reserved[evict_way[WAY_W*e +: WAY_W]] = 1'b1;
      end
    end
  end

  assign candidates = (stash_lookup ? stash_way_mask : core_way_mask) & ~reserved;

  // outcome
  assign squash = (core_lookup && squash_core) || (stash_lookup && squash_stash);
  assign live = (core_lookup || replay_lookup || stash_lookup) && !squash && !line_blocked;
  assign core_hit = live && !stash_lookup && hit_any;
  assign core_miss = live && core_lookup && !hit_any && mshr_free && victim_found && (!victim_dirty || evict_free);
  assign stash_hit = live && stash_lookup && hit_any;
  assign stash_clean_miss = live && stash_lookup && !hit_any && victim_found && !victim_dirty;
  assign stash_dirty_miss = live && stash_lookup && !hit_any && victim_found && victim_dirty && evict_free;

  assign accept = core_hit || core_miss || stash_hit || stash_clean_miss;
  assign reject = (core_lookup || replay_lookup || stash_lookup) && !squash && !accept && !stash_dirty_miss;
  assign rewind = reject || stash_dirty_miss;
  assign respond = core_hit;

  assign data_access = core_hit || stash_hit || stash_clean_miss;
  assign data_way = hit_any ? hit : victim;

  // tag writes: dirty on a write to a clean line, the new tag on an allocation
  assign stash_retag = stash_hit && !hit_dirty;
  assign tag_write = (core_hit && lookup_write && !hit_dirty) || core_miss || stash_retag || stash_clean_miss || stash_dirty_miss;
  assign tag_write_way = hit_any ? way_index(hit) : victim_way;

  always_comb begin
    tag_write_word = '0;
    tag_write_word[TAG_W-1:0] = lookup_tag;
    tag_write_word[TAG_VALID_BIT] = 1'b1;
    tag_write_word[TAG_DIRTY_BIT] = !core_miss;
    tag_write_word[TAG_OWNER_LSB +: 2] = core_hit ? hit_owner : lookup_owner;
  end

  assign mshr_allocate = core_miss;
  assign evict_allocate = (core_miss || stash_dirty_miss) && victim_dirty;
  assign stash_start = stash_hit || stash_clean_miss;
  assign stash_allocate = stash_dirty_miss;

  // rank update: hits and stash lines move, a core miss keeps its victim's rank; a stash miss still
  // needs the victim's dirty bit, which the recency unit takes for each of its two candidate words
  assign update_hit = core_hit || stash_hit;
  assign update_miss = live && stash_lookup && !hit_any && victim_found;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_dirty[w] = word[w][TAG_VALID_BIT] && word[w][TAG_DIRTY_BIT];
    end
  end

endmodule
