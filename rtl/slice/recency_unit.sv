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

  function automatic logic [WAYS-1:0] highest_rank(input logic [WORD_W-1:0] word, input logic [WAYS-1:0] allowed);
    logic [WAYS-1:0] pick;
    logic [RANK_W-1:0] rank_i;
    logic [RANK_W-1:0] rank_j;
    for (int i = 0; i < WAYS; i++) begin
      pick[i] = allowed[i];
      rank_i = word[RANK_W*i +: RANK_W];
      for (int j = 0; j < WAYS; j++) begin
        rank_j = word[RANK_W*j +: RANK_W];
        if (j > i && allowed[j] && rank_i < rank_j) begin
          pick[i] = 1'b0;
        end
        if (j < i && allowed[j] && rank_i <= rank_j) begin
          pick[i] = 1'b0;
        end
      end
    end
    return pick;
  endfunction

  // the way mask is one-hot and arrives late, so every rank comparison is made before it is known
  function automatic logic [WORD_W-1:0] move_way(input logic [WORD_W-1:0] word, input logic [WAYS-1:0] way,
                                                 input logic [RANK_W-1:0] new_rank, input logic unread);
    logic [WORD_W-1:0] moved;
    logic toward_front;
    logic toward_back;
    logic below_old;
    logic above_old;
    logic [RANK_W-1:0] rank_i;
    logic [RANK_W-1:0] rank_j;
    toward_front = 1'b0;
    toward_back = 1'b0;
    for (int i = 0; i < WAYS; i++) begin
      rank_i = word[RANK_W*i +: RANK_W];
      toward_front = toward_front | (way[i] & (rank_i > new_rank));
      toward_back = toward_back | (way[i] & (rank_i < new_rank));
    end
    moved = word;
    for (int j = 0; j < WAYS; j++) begin
      rank_j = word[RANK_W*j +: RANK_W];
      below_old = 1'b0;
      above_old = 1'b0;
      for (int i = 0; i < WAYS; i++) begin
        rank_i = word[RANK_W*i +: RANK_W];
        below_old = below_old | (way[i] & (rank_i > rank_j));
        above_old = above_old | (way[i] & (rank_j > rank_i));
      end
      if (way[j]) begin
        moved[RANK_W*j +: RANK_W] = new_rank;
        moved[RECENCY_UNREAD_LSB + j] = unread;
      end else if (toward_front && below_old && rank_j >= new_rank) begin
        moved[RANK_W*j +: RANK_W] = rank_j + 1'b1;
      end else if (toward_back && above_old && rank_j <= new_rank) begin
        moved[RANK_W*j +: RANK_W] = rank_j - 1'b1;
      end
    end
    return moved;
  endfunction

  logic [RECENCY_W-1:0] macro_word;
  logic                 lookup_valid;
  logic [SET_W-1:0]     lookup_set;
  logic                 select_previous;
  logic                 select_older;
  logic                 update_valid;
  logic [SET_W-1:0]     update_set;
  logic                 update_bad;
  logic [WORD_W-1:0]    update_read_word;
  logic [WORD_W-1:0]    update_initial_word;
  logic [WORD_W-1:0]    update_word;
  logic [WORD_W-1:0]    older_word;
  logic [WORD_W-1:0]    current_word;
  logic                 macro_bad;
  logic [WORD_W-1:0]    read_next;
  logic [WORD_W-1:0]    initial_next;
  logic [WAYS-1:0]      read_victim;
  logic [WAYS-1:0]      initial_victim;
  logic                 read_update;
  logic                 initial_update;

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

  // victim and update from the word as read and from the initial word; the parity check only picks between them
  assign read_victim = highest_rank(current_word, candidates);
  assign initial_victim = highest_rank(INITIAL_WORD, candidates);
  assign victim = macro_bad ? initial_victim : read_victim;

  assign read_update = update_hit || (update_miss && (!(|(read_victim & way_dirty)) || evict_free));
  assign initial_update = update_hit || (update_miss && (!(|(initial_victim & way_dirty)) || evict_free));

  // the hit and the victim each get their own rank adjust, so that the hit's arrival is not held up by a select
  always_comb begin
    if (!read_update) begin
      read_next = current_word;
    end else if (hit_any) begin
      read_next = move_way(current_word, hit, update_rank, update_unread);
    end else begin
      read_next = move_way(current_word, read_victim, update_rank, update_unread);
    end
    if (!initial_update) begin
      initial_next = INITIAL_WORD;
    end else if (hit_any) begin
      initial_next = move_way(INITIAL_WORD, hit, update_rank, update_unread);
    end else begin
      initial_next = move_way(INITIAL_WORD, initial_victim, update_rank, update_unread);
    end
  end

  // update register; every lookup writes its set back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= init_write || lookup_valid;
    end
  end

  // both outcomes are registered and the parity check picks one after the register, to keep the parity tree out of the loop
  always_ff @(posedge clk) begin
    if (init_write) begin
      update_set <= init_set;
      update_bad <= 1'b0;
      update_read_word <= INITIAL_WORD;
    end else begin
      update_set <= lookup_set;
      update_bad <= macro_bad;
      update_read_word <= read_next;
    end
    update_initial_word <= initial_next;
    older_word <= update_word;
  end

  assign update_word = update_bad ? update_initial_word : update_read_word;

  recency_ram u_recency_ram (
    .clk(clk),
    .read_enable(read_enable),
    .read_addr(read_set),
    .read_data(macro_word),
    .write_enable(update_valid),
    .write_addr(update_set),
    .write_data({{(RECENCY_W - WORD_W - 1){1'b0}}, ^update_word, update_word})
  );

endmodule
