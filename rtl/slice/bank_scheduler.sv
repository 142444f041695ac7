module bank_scheduler (
  input  logic clk,
  input  logic rst_n,
  input  logic init_active,
  input  logic tag_write_pending,
  input  logic fill_ready,
  input  logic stash_beat_ready,
  input  logic copy_ready,
  input  logic replay_ready,
  input  logic core_ready,
  input  logic stash_lookup_ready,
  input  logic response_credit,
  input  logic core_reject,
  input  logic stash_reject,
  input  logic release_event,
  output logic grant_init,
  output logic grant_tag_write,
  output logic grant_fill,
  output logic grant_stash_beat,
  output logic grant_copy,
  output logic grant_replay,
  output logic grant_core,
  output logic grant_stash_lookup
);

  logic core_wait;
  logic stash_wait;
  logic stash_first;
  logic data_port_free;
  logic lookup_slot;
  logic core_eligible;
  logic stash_eligible;

  // a rejected queue sleeps until a miss entry, buffer entry, stash line or way mask changes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_wait <= 1'b0;
      stash_wait <= 1'b0;
    end else begin
      core_wait <= (core_wait || core_reject) && !release_event;
      stash_wait <= (stash_wait || stash_reject) && !release_event;
    end
  end

  // fixed priority down to the lookups
  assign grant_init = init_active;
  assign grant_tag_write = !init_active && tag_write_pending;
  assign grant_fill = !init_active && fill_ready;
  assign grant_stash_beat = !init_active && !fill_ready && stash_beat_ready;
  assign grant_copy = !init_active && !fill_ready && !stash_beat_ready && copy_ready;
  assign data_port_free = !fill_ready && !stash_beat_ready && !copy_ready;
  assign lookup_slot = !init_active && !tag_write_pending && data_port_free;
  assign grant_replay = lookup_slot && replay_ready && response_credit;

  // core and stash lookups alternate
  assign core_eligible = lookup_slot && !grant_replay && core_ready && !core_wait && response_credit;
  assign stash_eligible = lookup_slot && !grant_replay && stash_lookup_ready && !stash_wait;
  assign grant_core = core_eligible && !(stash_eligible && stash_first);
  assign grant_stash_lookup = stash_eligible && !(core_eligible && !stash_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stash_first <= 1'b0;
    end else if (grant_core) begin
      stash_first <= 1'b1;
    end else if (grant_stash_lookup) begin
      stash_first <= 1'b0;
    end
  end

endmodule
