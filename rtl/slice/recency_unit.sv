module recency_unit
  import masan_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              read_enable,
  input  logic [SET_W-1:0]  read_set,
  input  logic              init_write,
  input  logic [SET_W-1:0]  init_set,
  input  logic [WAYS-1:0]   candidates,
  output logic [WAYS-1:0]   victim,
  output logic              victim_dirty,
  input  logic              update_hit,
  input  logic              update_miss,
  input  logic [WAYS-1:0]   way_dirty,
  input  logic              evict_free,
  input  logic              hit_any,
  input  logic [WAYS-1:0]   hit,
  input  logic [RANK_W-1:0] update_rank,
  input  logic              update_unread,
  output logic              parity_error
);

  localparam int WORD_W = RECENCY_PARITY_BIT;
  localparam logic [WORD_W-1:0] INITIAL_WORD = {8'h00, 3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};

  typedef logic [WAYS-1:0] order_t [WAYS];

  function automatic logic [RANK_W-1:0] rank_of(input logic [WORD_W-1:0] word, input int way);
    return word[RANK_W*way +: RANK_W];
  endfunction

  // above[i][j]: way i has a higher rank than way j
  function automatic order_t rank_order(input logic [WORD_W-1:0] word);
    order_t above;
    for (int i = 0; i < WAYS; i++) begin
      for (int j = 0; j < WAYS; j++) begin
        above[i][j] = rank_of(word, i) > rank_of(word, j);
      end
    end
    return above;
  endfunction

  // highest rank among the allowed ways, the lowest way on a tie
  function automatic logic [WAYS-1:0] highest_rank(input order_t above, input logic [WAYS-1:0] allowed);
    logic [WAYS-1:0] pick;
    for (int i = 0; i < WAYS; i++) begin
      pick[i] = allowed[i];
      for (int j = 0; j < WAYS; j++) begin
        if (j > i && allowed[j] && above[j][i]) begin
          pick[i] = 1'b0;
        end
        if (j < i && allowed[j] && !above[i][j]) begin
          pick[i] = 1'b0;
        end
      end
    end
    return pick;
  endfunction

  // one way takes the new rank, and the ways between its old and new rank shift by one
  function automatic logic [WORD_W-1:0] shift_ranks(input logic [WORD_W-1:0] word, input logic [WAYS-1:0] moving,
                                                    input logic toward_front, input logic toward_back,
                                                    input logic [WAYS-1:0] below_old, input logic [WAYS-1:0] above_old,
                                                    input logic [RANK_W-1:0] new_rank, input logic unread);
    logic [WORD_W-1:0] moved;
    logic [RANK_W-1:0] rank_j;
    moved = word;
    for (int j = 0; j < WAYS; j++) begin
      rank_j = rank_of(word, j);
      if (moving[j]) begin
        moved[RANK_W*j +: RANK_W] = new_rank;
        moved[RECENCY_UNREAD_LSB + j] = unread;
      end else if (toward_front && below_old[j] && rank_j >= new_rank) begin
        moved[RANK_W*j +: RANK_W] = rank_j + 1'b1;
      end else if (toward_back && above_old[j] && rank_j <= new_rank) begin
        moved[RANK_W*j +: RANK_W] = rank_j - 1'b1;
      end
    end
    return moved;
  endfunction

  // move of a known way (a hit), from the order of the ways
  function automatic logic [WORD_W-1:0] move_way(input logic [WORD_W-1:0] word, input order_t above,
                                                 input logic [WAYS-1:0] way, input logic [RANK_W-1:0] new_rank,
                                                 input logic unread);
    logic            toward_front;
    logic            toward_back;
    logic [WAYS-1:0] below_old;
    logic [WAYS-1:0] above_old;
    toward_front = 1'b0;
    toward_back = 1'b0;
    below_old = '0;
    above_old = '0;
    for (int i = 0; i < WAYS; i++) begin
      toward_front = toward_front | (way[i] & (rank_of(word, i) > new_rank));
      toward_back = toward_back | (way[i] & (rank_of(word, i) < new_rank));
      for (int j = 0; j < WAYS; j++) begin
        below_old[j] = below_old[j] | (way[i] & above[i][j]);
        above_old[j] = above_old[j] | (way[i] & above[j][i]);
      end
    end
    return shift_ranks(word, way, toward_front, toward_back, below_old, above_old, new_rank, unread);
  endfunction

  // move of the victim, whose rank is the highest allowed one; each way is compared with all allowed
  // ways at once instead of waiting for the victim's choice
  function automatic logic [WORD_W-1:0] move_victim(input logic [WORD_W-1:0] word, input order_t above,
                                                    input logic [WAYS-1:0] allowed, input logic [WAYS-1:0] pick,
                                                    input logic [RANK_W-1:0] new_rank, input logic unread);
    logic            toward_front;
    logic            toward_back;
    logic [WAYS-1:0] below_old;
    logic [WAYS-1:0] above_old;
    toward_front = 1'b0;
    toward_back = |allowed;
    below_old = '0;
    above_old = {WAYS{|allowed}};
    for (int i = 0; i < WAYS; i++) begin
      toward_front = toward_front | (allowed[i] & (rank_of(word, i) > new_rank));
      toward_back = toward_back & (!allowed[i] | (rank_of(word, i) < new_rank));
      for (int j = 0; j < WAYS; j++) begin
        below_old[j] = below_old[j] | (allowed[i] & above[i][j]);
        above_old[j] = above_old[j] & (!allowed[i] | above[j][i]);
      end
    end
    return shift_ranks(word, pick, toward_front, toward_back, below_old, above_old, new_rank, unread);
  endfunction

  logic [RECENCY_W-1:0] macro_word;
  logic                 lookup_valid;
  logic [SET_W-1:0]     lookup_set;
  logic                 select_previous;
  logic                 select_older;
  logic                 update_valid;
  logic [SET_W-1:0]     update_set;
  logic [WORD_W-1:0]    update_word;
  logic                 write_enable;
  logic [SET_W-1:0]     write_set;
  logic [WORD_W-1:0]    write_word;
  logic [WORD_W-1:0]    older_word;
  logic [WORD_W-1:0]    current_word;
  logic                 macro_bad;
  order_t               current_order;
  order_t               initial_order;
  logic [WAYS-1:0]      read_victim;
  logic [WAYS-1:0]      initial_victim;
  logic                 read_victim_dirty;
  logic                 initial_victim_dirty;
  logic                 read_update;
  logic                 initial_update;
  logic [WORD_W-1:0]    read_hit_move;
  logic [WORD_W-1:0]    read_victim_move;
  logic [WORD_W-1:0]    initial_hit_move;
  logic [WORD_W-1:0]    initial_victim_move;
  logic [WORD_W-1:0]    read_next;
  logic [WORD_W-1:0]    initial_next;
  logic [WORD_W-1:0]    next_word;

  // bypass selects, decided at issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      select_previous <= 1'b0;
      select_older <= 1'b0;
    end else begin
      lookup_valid <= read_enable;
      select_previous <= read_enable && lookup_valid && lookup_set == read_set;
      select_older <= read_enable && update_valid && update_set == read_set;
    end
  end

  always_ff @(posedge clk) begin
    lookup_set <= read_set;
  end

  // current word of the set in the lookup stage
  assign current_word = select_previous ? update_word : select_older ? older_word : macro_word[WORD_W-1:0];
  assign macro_bad = lookup_valid && !select_previous && !select_older && ^macro_word[RECENCY_PARITY_BIT:0];
  assign parity_error = macro_bad;

  // victim from the word as read and from the initial word; the parity check picks one at the end
  assign current_order = rank_order(current_word);
  assign initial_order = rank_order(INITIAL_WORD);
  assign read_victim = highest_rank(current_order, candidates);
  assign initial_victim = highest_rank(initial_order, candidates);
  assign read_victim_dirty = |(read_victim & way_dirty);
  assign initial_victim_dirty = |(initial_victim & way_dirty);
  assign victim = macro_bad ? initial_victim : read_victim;
  assign victim_dirty = macro_bad ? initial_victim_dirty : read_victim_dirty;

  assign read_update = update_hit || (update_miss && (!read_victim_dirty || evict_free));
  assign initial_update = update_hit || (update_miss && (!initial_victim_dirty || evict_free));

  // the hit and the victim moves are built side by side and chosen last
  assign read_hit_move = move_way(current_word, current_order, hit, update_rank, update_unread);
  assign read_victim_move = move_victim(current_word, current_order, candidates, read_victim, update_rank, update_unread);
  assign initial_hit_move = move_way(INITIAL_WORD, initial_order, hit, update_rank, update_unread);
  assign initial_victim_move = move_victim(INITIAL_WORD, initial_order, candidates, initial_victim, update_rank, update_unread);

  always_comb begin
    if (!read_update) begin
      read_next = current_word;
    end else if (hit_any) begin
      read_next = read_hit_move;
    end else begin
      read_next = read_victim_move;
    end
    if (!initial_update) begin
      initial_next = INITIAL_WORD;
    end else if (hit_any) begin
      initial_next = initial_hit_move;
    end else begin
      initial_next = initial_victim_move;
    end
  end

  assign next_word = macro_bad ? initial_next : read_next;

  // update register; every lookup writes its set back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      update_valid <= init_write || lookup_valid;
      write_enable <= init_write || lookup_valid;
    end
  end

  // the macro's write port has registers of its own to keep the hold repair on its pins off the
  // bypass and the set compare
  always_ff @(posedge clk) begin
    if (init_write) begin
      update_set <= init_set;
      update_word <= INITIAL_WORD;
      write_set <= init_set;
      write_word <= INITIAL_WORD;
    end else begin
      update_set <= lookup_set;
      update_word <= next_word;
      write_set <= lookup_set;
      write_word <= next_word;
    end
    older_word <= update_word;
  end

  recency_ram u_recency_ram (
    .clk(clk),
    .read_enable(read_enable),
    .read_addr(read_set),
    .read_data(macro_word),
    .write_enable(write_enable),
    .write_addr(write_set),
    .write_data({{(RECENCY_W - WORD_W - 1){1'b0}}, ^write_word, write_word})
  );

endmodule
