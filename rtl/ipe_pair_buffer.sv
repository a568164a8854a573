// Pair buffer

module ipe_pair_buffer #(
  parameter int ENTRIES = 8,
  parameter int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [7:0]             search_pair,
  output logic [ENTRIES-1:0]     search_match,
  output logic [ENTRIES-1:0]     free_match,

  input  logic [ENTRIES-1:0]     lookup_match,
  output logic                   lookup_hit,
  output logic                   lookup_ready,
  output logic                   full,

  input  logic                   store_capture,
  input  logic                   store_allocate,
  input  logic                   store_replace,
  input  logic [7:0]             store_pair,
  input  logic [121:0]           store_word,

  input  logic [7:0]             probe_pair,
  output logic                   probe_hit,
  output logic                   probe_ready,
  output logic [121:0]           probe_word,
  input  logic                   probe_mark_ready,

  output logic                   claim_available,
  output logic [INDEX_WIDTH-1:0] claim_index,
  input  logic                   claim_take,

  input  logic [INDEX_WIDTH-1:0] writeback_index,
  input  logic                   writeback_drop,
  input  logic                   writeback_done,
  input  logic [INDEX_WIDTH-1:0] writeback_done_index,
  output logic [7:0]             writeback_pair,
  output logic [121:0]           writeback_word
);

  logic [ENTRIES-1:0]     entry_valid;
  logic [ENTRIES-1:0]     entry_ready;
  logic [ENTRIES-1:0]     entry_claimed;
  logic [7:0]             entry_pair [ENTRIES];
  logic [121:0]           entry_word [ENTRIES];

  // Match the pair being decoded
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      search_match[i] = entry_valid[i] & (entry_pair[i] == search_pair);
    end
  end

  // Check the decision stage's match, found a cycle earlier
  // An entry freed since then no longer counts, and none can be allocated to
  // another pair while the stage holds its quote.
  assign lookup_hit   = |(lookup_match & entry_valid);
  assign lookup_ready = |(lookup_match & entry_valid & entry_ready);

  // Pick the first free entry
  // With every entry valid, no entry is free and free_match is zero.
  logic [INDEX_WIDTH-1:0] free_index;

  always_comb begin
    free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (~entry_valid[i]) begin
        free_index = INDEX_WIDTH'(i);
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      free_match[i] = ~entry_valid[i] & (free_index == INDEX_WIDTH'(i));
    end
  end

  assign full = &entry_valid;

  // Match the pair at the edge-table port
  // The match is registered for the cycle in which the SRAM word appears, so
  // the word select starts from flops. No entry can be freed in between,
  // because the port cycle in between is the read itself.
  logic [ENTRIES-1:0] probe_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_match <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        probe_match[i] <= entry_valid[i] & (entry_pair[i] == probe_pair);
      end
    end
  end

  always_comb begin
    probe_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      probe_word = probe_word | ({122{probe_match[i]}} & entry_word[i]);
    end
  end

  assign probe_hit   = |probe_match;
  assign probe_ready = |(probe_match & entry_ready);

  // Offer the first ready entry for write-back
  always_comb begin
    claim_available = 1'b0;
    claim_index     = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (entry_valid[i] & entry_ready[i] & ~entry_claimed[i]) begin
        claim_available = 1'b1;
        claim_index     = INDEX_WIDTH'(i);
      end
    end
  end

  assign writeback_pair = entry_pair[writeback_index];
  assign writeback_word = entry_word[writeback_index];

  // Update the entry flags
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid   <= '0;
      entry_ready   <= '0;
      entry_claimed <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (store_allocate & free_match[i]) begin
          entry_valid[i]   <= 1'b1;
          entry_ready[i]   <= 1'b0;
          entry_claimed[i] <= 1'b0;
        end else begin
          if (writeback_done & (writeback_done_index == INDEX_WIDTH'(i))) begin
            entry_valid[i] <= 1'b0;
          end
          if (probe_mark_ready & probe_match[i]) begin
            entry_ready[i] <= 1'b1;
          end
          if (claim_take & (claim_index == INDEX_WIDTH'(i))) begin
            entry_claimed[i] <= 1'b1;
          end else if (writeback_drop & (writeback_index == INDEX_WIDTH'(i))) begin
            entry_claimed[i] <= 1'b0;
          end
        end
      end
    end
  end

  // Store the quote
  // The free entry, if there is one, takes every staged quote, so that its
  // data enables do not wait for the allocation decision.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        entry_pair[i] <= '0;
        entry_word[i] <= '0;
      end else if ((store_capture & free_match[i]) | (store_replace & lookup_match[i])) begin
        entry_pair[i] <= store_pair;
        entry_word[i] <= store_word;
      end
    end
  end

endmodule
