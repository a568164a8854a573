// Update sequencer

module ipe_update_sequencer #(
  parameter int MONTHS = 16
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         md_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] md_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         md_ready,

  input  logic         rc_cycle0,
  input  logic [1:0]   n_cur,
  input  logic [1:0]   n_next,

  output logic [122:0] upd_lane,
  output logic [31:0]  start_cut,
  output logic [31:0]  taken_count,
  output logic [31:0]  rejected_count,
  output logic         cut_closed,
  output logic         buffer_full,

  input  logic         et_rd_req,
  input  logic [7:0]   et_rd_addr,
  output logic         et_rd_done,
  output logic [127:0] et_rd_data,
  output logic         et_rd_word_valid
);

  localparam int HALF    = MONTHS / 2;
  localparam int SLOTS   = 3 * MONTHS + HALF - 2;
  localparam int OFFSETS = MONTHS + SLOTS;
  localparam int ENTRIES = 8;

  // A slot is read from the edge table two cycles ahead of its send. A
  // reservation made in the decision stage must be read at least five cycles
  // later, because md_ready has already promised the four port cycles after
  // it, so the current timeline starts seven slots after the present one.
  localparam int         READ_LEAD     = 2;
  localparam logic [6:0] RESERVE_LEAD  = 7'd7;
  localparam logic [6:0] NOW_SATURATE  = 7'd100;

  function automatic logic [1:0] effective_sweeps(input logic [1:0] sweeps);
    effective_sweeps = (sweeps == 2'd0) ? 2'd1 : sweeps;
  endfunction

  function automatic logic slot_reservable(input int slot);
    slot_reservable = (slot % 8) != 7;
  endfunction

  function automatic logic [3:1] sweep_select(input logic [1:0] sweeps);
    sweep_select = {sweeps == 2'd3, sweeps == 2'd2, sweeps != 2'd2 && sweeps != 2'd3};
  endfunction

  // Bit i of the extended window stands for slot i + MONTHS * (n - 3)
  function automatic logic [SLOTS-1:0] sweep_window(input logic [OFFSETS+MONTHS-1:0] extended,
                                                   input logic [3:1] select);
    for (int i = 0; i < SLOTS; i++) begin
      sweep_window[i] = (select[1] & extended[i + 2 * MONTHS])
                      | (select[2] & extended[i + MONTHS])
                      | (select[3] & extended[i]);
    end
  endfunction

  function automatic logic [SLOTS-1:0] earliest_slot(input logic [SLOTS-1:0] candidate);
    logic [SLOTS-1:0] below;
    below = candidate;
    for (int span = 1; span < SLOTS; span = span * 2) begin
      below = below | (below << span);
    end
    earliest_slot = candidate & ~(below << 1);
  endfunction

  // Bit i of point marks the present slot i, so shifting it gives the slot ahead
  function automatic logic slot_ahead(input logic [SLOTS-1:0] vector, input logic [SLOTS-1:0] point,
                                      input int ahead);
    slot_ahead = |(vector & (point << ahead));
  endfunction

  // Timeline and pipeline state
  logic [SLOTS-1:0] current_slot_valid;
  logic [SLOTS-1:0] next_slot_valid;
  logic [7:0]       current_slot_pair [SLOTS];
  logic [7:0]       next_slot_pair [SLOTS];
  logic [3:1]       current_sweeps;
  logic [3:1]       next_sweeps;
  logic [6:0]       current_length;
  logic [6:0]       now;
  logic [SLOTS-1:0] now_point;
  logic             started;
  logic             md_ready_q;
  logic             blocked;
  logic [31:0]      processed;
  logic [31:0]      processed_ahead;
  logic             ahead_carry;
  logic             taken;
  logic             taken_carry;
  logic             decided;
  logic             decided_carry;
  logic             closing;
  logic             rejecting;
  logic             rejected_carry;
  logic [31:0]      closed_cut;

  // Take beats into the holding queue
  logic         take;
  logic         queue_pop;
  logic [1:0]   queue_valid;
  logic [1:0]   queue_valid_next;
  logic [1:0]   queue_full;
  logic         queue_read;
  logic         queue_write;
  logic [121:0] queue_beat [2];

  assign md_ready = md_ready_q & ~rst;
  assign take     = md_valid & md_ready;

  always_comb begin
    queue_valid_next = queue_valid;
    if (queue_pop) begin
      queue_valid_next = {1'b0, queue_valid[1]};
    end
    if (take) begin
      if (queue_valid_next[0]) begin
        queue_valid_next[1] = 1'b1;
      end else begin
        queue_valid_next[0] = 1'b1;
      end
    end
  end

  // Capture md_data into every empty entry
  // The capture does not wait for md_valid, which arrives late, and the beat
  // only counts once the entry is marked full.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid   <= '0;
      queue_full    <= '0;
      queue_read    <= 1'b0;
      queue_write   <= 1'b0;
      queue_beat[0] <= '0;
      queue_beat[1] <= '0;
    end else begin
      queue_valid <= queue_valid_next;
      for (int i = 0; i < 2; i++) begin
        if (~queue_full[i]) begin
          queue_beat[i] <= md_data[121:0];
        end
        if (take & (queue_write == 1'(i))) begin
          queue_full[i] <= 1'b1;
        end else if (queue_pop & (queue_read == 1'(i))) begin
          queue_full[i] <= 1'b0;
        end
      end
      if (take) begin
        queue_write <= ~queue_write;
      end
      if (queue_pop) begin
        queue_read <= ~queue_read;
      end
    end
  end

  // Decode both entries and pick the head
  // Picking after the decode keeps the read pointer's fanout out of the
  // window arithmetic.
  logic               head_reject;
  logic [7:0]         head_pair;
  logic [121:0]       head_word;
  logic               head_outright;
  logic [OFFSETS-1:0] head_window;
  logic               entry_reject   [2];
  logic [7:0]         entry_pair     [2];
  logic [121:0]       entry_word     [2];
  logic               entry_outright [2];
  logic [OFFSETS-1:0] entry_window   [2];

  for (genvar i = 0; i < 2; i++) begin : g_decode
    ipe_md_decode #(
      .MONTHS (MONTHS)
    ) u_decode (
      .beat     (queue_beat[i]),
      .reject   (entry_reject[i]),
      .pair     (entry_pair[i]),
      .word     (entry_word[i]),
      .outright (entry_outright[i]),
      .window   (entry_window[i])
    );
  end

  assign head_reject   = entry_reject[queue_read];
  assign head_pair     = entry_pair[queue_read];
  assign head_word     = entry_word[queue_read];
  assign head_outright = entry_outright[queue_read];
  assign head_window   = entry_window[queue_read];

  // Decision stage
  logic               stage_valid;
  logic               stage_reject;
  logic [7:0]         stage_pair;
  logic [121:0]       stage_word;
  logic               stage_outright;
  logic [OFFSETS-1:0] stage_window;
  logic [SLOTS-1:0]   stage_current_window;
  logic [SLOTS-1:0]   stage_next_window;
  logic [SLOTS-1:0]   stage_current_match;
  logic [SLOTS-1:0]   stage_next_match;
  logic [ENTRIES-1:0] stage_buffer_match;
  logic               stage_done;
  logic               stage_load;

  // Look up the head pair in both timelines and the pair buffer
  // The decision stage uses these matches a cycle later. A quote decided in
  // the same cycle on the same pair adds its own reservation or entry.
  logic [SLOTS-1:0]   head_current_match;
  logic [SLOTS-1:0]   head_next_match;
  logic [ENTRIES-1:0] head_buffer_match;
  logic [ENTRIES-1:0] free_match;
  logic               same_pair;

  // Compare the slots with both month orders of the raw beat
  // A stored pair is canonical, so it equals at most one order, and the
  // canonical swap stays out of the lookup.
  logic [7:0] head_forward;
  logic [7:0] head_reverse;

  assign head_forward = {queue_beat[queue_read][117:114], queue_beat[queue_read][121:118]};
  assign head_reverse = {queue_beat[queue_read][121:118], queue_beat[queue_read][117:114]};

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      head_current_match[i] = current_slot_valid[i] & ((current_slot_pair[i] == head_forward)
                                                     | (current_slot_pair[i] == head_reverse));
      head_next_match[i]    = next_slot_valid[i] & ((next_slot_pair[i] == head_forward)
                                                  | (next_slot_pair[i] == head_reverse));
    end
  end

  assign same_pair = stage_pair == head_pair;

  // Select the windows of both timelines for the head beat
  logic [SLOTS-1:0] current_usable;
  logic [SLOTS-1:0] next_usable;
  logic [SLOTS-1:0] head_current_window;
  logic [SLOTS-1:0] head_next_window;
  logic [SLOTS-1:0] head_following_window;
  logic [SLOTS-1:0] stage_following_window;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      current_usable[i] = slot_reservable(i);
      next_usable[i]    = slot_reservable(i) & (i >= 3);
    end
  end

  assign head_current_window    = current_usable & sweep_window({head_window, {MONTHS{head_outright}}}, current_sweeps);
  assign head_next_window       = next_usable & sweep_window({head_window, {MONTHS{head_outright}}}, next_sweeps);
  assign head_following_window  = next_usable & sweep_window({head_window, {MONTHS{head_outright}}}, sweep_select(n_next));
  assign stage_following_window = next_usable & sweep_window({stage_window, {MONTHS{stage_outright}}}, sweep_select(n_next));

  // Load the decision stage
  logic [SLOTS-1:0]   current_choice;
  logic [SLOTS-1:0]   next_choice;
  logic               reserve_current;
  logic               reserve_next;
  logic               buffer_allocate;

  assign stage_load = ~stage_valid | stage_done;
  assign queue_pop  = queue_valid[0] & stage_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid          <= 1'b0;
      stage_reject         <= 1'b0;
      stage_pair           <= '0;
      stage_word           <= '0;
      stage_outright       <= 1'b0;
      stage_window         <= '0;
      stage_current_window <= '0;
      stage_next_window    <= '0;
      stage_current_match  <= '0;
      stage_next_match     <= '0;
      stage_buffer_match   <= '0;
    end else if (stage_load) begin
      stage_valid <= queue_valid[0];
      if (queue_valid[0]) begin
        stage_reject       <= head_reject;
        stage_pair         <= head_pair;
        stage_word         <= head_word;
        stage_outright     <= head_outright;
        stage_window       <= head_window;
        stage_buffer_match <= head_buffer_match
                            | ({ENTRIES{stage_valid & same_pair & buffer_allocate}} & free_match);
        if (rc_cycle0) begin
          stage_current_window <= head_next_window;
          stage_next_window    <= head_following_window;
          stage_current_match  <= head_next_match;
          stage_next_match     <= '0;
        end else begin
          stage_current_window <= head_current_window;
          stage_next_window    <= head_next_window;
          stage_current_match  <= head_current_match
                                | ({SLOTS{stage_valid & same_pair & reserve_current}} & current_choice);
          stage_next_match     <= head_next_match
                                | ({SLOTS{stage_valid & same_pair & reserve_next}} & next_choice);
        end
      end
    end else if (rc_cycle0) begin
      stage_current_window <= stage_next_window;
      stage_next_window    <= stage_following_window;
      stage_current_match  <= stage_next_match;
      stage_next_match     <= '0;
    end
  end

  // Find the slot read for the next port cycle
  // The slot is looked up a cycle early. Only the first read after cycle 0
  // comes straight from the next timeline.
  logic       issue_valid;
  logic [7:0] issue_pair;
  logic       issue_ahead_valid;
  logic [7:0] issue_ahead_pair;
  logic       issue_early_valid;
  logic [7:0] issue_early_pair;

  always_comb begin
    issue_early_valid = 1'b0;
    issue_early_pair  = '0;
    if (rc_cycle0) begin
      issue_early_valid = next_slot_valid[4];
      issue_early_pair  = next_slot_pair[4];
    end else begin
      issue_early_valid = slot_ahead(current_slot_valid, now_point, READ_LEAD + 2);
      for (int i = READ_LEAD + 2; i < SLOTS; i++) begin
        issue_early_pair = issue_early_pair | ({8{now_point[i - READ_LEAD - 2]}} & current_slot_pair[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_ahead_valid <= 1'b0;
      issue_ahead_pair  <= '0;
    end else begin
      issue_ahead_valid <= issue_early_valid;
      issue_ahead_pair  <= issue_early_pair;
    end
  end

  assign issue_valid = rc_cycle0 ? next_slot_valid[3] : issue_ahead_valid;
  assign issue_pair  = rc_cycle0 ? next_slot_pair[3] : issue_ahead_pair;

  // Grant the register read the first port cycle without a lane read
  logic read_busy;
  logic read_issue;

  assign read_issue = et_rd_req & ~read_busy & ~issue_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy <= 1'b0;
    end else if (read_issue) begin
      read_busy <= 1'b1;
    end else if (~et_rd_req) begin
      read_busy <= 1'b0;
    end
  end

  // Pair buffer
  logic         lookup_hit;
  logic         lookup_ready;
  logic         buffer_capture;
  logic         buffer_replace;
  logic [7:0]   probe_pair;
  logic         probe_hit;
  logic         probe_ready;
  logic [121:0] probe_word;
  logic         probe_mark_ready;
  logic         claim_available;
  logic [2:0]   claim_index;
  logic         claim_take;
  logic [2:0]   writeback_index;
  logic         writeback_issue;
  logic         writeback_drop;
  logic [7:0]   writeback_pair;
  logic [121:0] writeback_word;
  logic         port_writeback;
  logic [2:0]   port_writeback_index;

  ipe_pair_buffer #(
    .ENTRIES (ENTRIES)
  ) u_pair_buffer (
    .clk                  (clk),
    .rst                  (rst),
    .search_pair          (head_pair),
    .search_match         (head_buffer_match),
    .free_match           (free_match),
    .lookup_match         (stage_buffer_match),
    .lookup_hit           (lookup_hit),
    .lookup_ready         (lookup_ready),
    .full                 (buffer_full),
    .store_capture        (buffer_capture),
    .store_allocate       (buffer_allocate),
    .store_replace        (buffer_replace),
    .store_pair           (stage_pair),
    .store_word           (stage_word),
    .probe_pair           (probe_pair),
    .probe_hit            (probe_hit),
    .probe_ready          (probe_ready),
    .probe_word           (probe_word),
    .probe_mark_ready     (probe_mark_ready),
    .claim_available      (claim_available),
    .claim_index          (claim_index),
    .claim_take           (claim_take),
    .writeback_index      (writeback_index),
    .writeback_drop       (writeback_drop),
    .writeback_done       (port_writeback),
    .writeback_done_index (port_writeback_index),
    .writeback_pair       (writeback_pair),
    .writeback_word       (writeback_word)
  );

  // Carry write-back claims to their port cycle
  logic [3:1] claim_valid;
  logic [2:0] claim_entry [3:1];

  assign writeback_index = claim_entry[1];
  assign writeback_issue = claim_valid[1] & ~issue_valid & ~read_issue;
  assign writeback_drop  = claim_valid[1] & (issue_valid | read_issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      claim_valid <= '0;
      for (int k = 1; k <= 3; k++) begin
        claim_entry[k] <= '0;
      end
    end else begin
      for (int k = 1; k <= 2; k++) begin
        claim_valid[k]      <= claim_valid[k+1];
        claim_entry[k] <= claim_entry[k+1];
      end
      claim_valid[3]      <= claim_take;
      claim_entry[3] <= claim_index;
    end
  end

  // Register the reservation floors of both timelines
  // A next-timeline slot below six is read within four cycles of the next
  // cycle 0, so it is only taken while that cycle 0 is still far enough away.
  logic [6:0]       now_next;
  logic [6:0]       length_next;
  logic [SLOTS-1:0] current_floor;
  logic [SLOTS-1:0] next_floor;

  assign now_next    = rc_cycle0 ? 7'd1 : ((now == NOW_SATURATE) ? now : now + 7'd1);
  assign length_next = rc_cycle0 ? 7'(MONTHS) * 7'(effective_sweeps(n_cur)) + 7'(HALF) : current_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_floor <= '0;
      next_floor    <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        current_floor[i] <= 7'(i) >= now_next + RESERVE_LEAD;
      end
      for (int i = 0; i < SLOTS; i++) begin
        if (i < 6) begin
          next_floor[i] <= {1'b0, now_next} + {1'b0, RESERVE_LEAD} <= 8'(i) + {1'b0, length_next};
        end else begin
          next_floor[i] <= 1'b1;
        end
      end
    end
  end

  // Search the earliest free slot in each window
  // Taking the earliest slot uses the lane before its slots pass unused,
  // which keeps the cut open longer than taking the latest one.
  logic             current_found;
  logic             next_found;
  logic [SLOTS-1:0] current_candidate;
  logic [SLOTS-1:0] next_candidate;

  assign current_candidate = stage_current_window & ~current_slot_valid & current_floor;
  assign next_candidate    = stage_next_window & ~next_slot_valid & next_floor;

  assign current_choice = earliest_slot(current_candidate);
  assign next_choice    = earliest_slot(next_candidate);
  assign current_found  = |current_candidate;
  assign next_found     = |next_candidate;

  // Decide where the staged quote goes
  logic port_free;
  logic current_hit;
  logic next_hit;
  logic close_now;
  logic block_now;
  logic write_edge;

  assign port_free      = ~issue_valid & ~read_issue & ~claim_valid[1];
  // Copy every staged quote into the free entry, which is unused until an
  // allocation marks it valid, so the copy need not wait for the decision.
  // While the buffer is full there is no free entry and nothing is copied.
  assign buffer_capture = stage_valid;

  // Keep the staged matches that are still unread
  assign current_hit = |(stage_current_match & current_slot_valid);
  assign next_hit    = |(stage_next_match & next_slot_valid);

  always_comb begin
    stage_done      = 1'b0;
    close_now       = 1'b0;
    block_now       = 1'b0;
    write_edge      = 1'b0;
    reserve_current = 1'b0;
    reserve_next    = 1'b0;
    buffer_allocate = 1'b0;
    buffer_replace  = 1'b0;
    if (stage_valid & ~rc_cycle0) begin
      if (stage_reject) begin
        stage_done = 1'b1;
      end else if (lookup_hit & lookup_ready) begin
        // wait for the buffered quote to reach the edge table
      end else if (~cut_closed & current_hit) begin
        write_edge = port_free;
        stage_done = port_free;
      end else if (~cut_closed & current_found) begin
        write_edge      = port_free;
        reserve_current = port_free;
        stage_done      = port_free;
      end else begin
        close_now = ~cut_closed;
        if (lookup_hit) begin
          buffer_replace = 1'b1;
          stage_done     = 1'b1;
        end else if (current_hit) begin
          if (~buffer_full & next_hit) begin
            buffer_allocate = 1'b1;
            stage_done      = 1'b1;
          end else if (~buffer_full & next_found) begin
            buffer_allocate = 1'b1;
            reserve_next    = 1'b1;
            stage_done      = 1'b1;
          end else if (~buffer_full) begin
            block_now = 1'b1;
          end
        end else if (next_hit) begin
          write_edge = port_free;
          stage_done = port_free;
        end else if (next_found) begin
          write_edge   = port_free;
          reserve_next = port_free;
          stage_done   = port_free;
        end else begin
          block_now = 1'b1;
        end
      end
    end
  end

  // Keep both timelines and rotate them at cycle 0
  always_ff @(posedge clk) begin
    if (rst) begin
      current_slot_valid <= '0;
      next_slot_valid    <= '0;
      current_sweeps     <= 3'b001;
      next_sweeps        <= 3'b001;
      current_length     <= 7'(MONTHS + HALF);
      now                <= '0;
      now_point          <= SLOTS'(1);
      started            <= 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        current_slot_pair[i] <= '0;
        next_slot_pair[i]    <= '0;
      end
    end else if (rc_cycle0) begin
      current_slot_valid    <= next_slot_valid;
      current_slot_valid[3] <= next_slot_valid[3] & ~issue_valid;
      for (int i = 0; i < SLOTS; i++) begin
        current_slot_pair[i] <= next_slot_pair[i];
        next_slot_pair[i]    <= '0;
      end
      next_slot_valid <= '0;
      current_sweeps  <= sweep_select(n_cur);
      next_sweeps     <= sweep_select(n_next);
      current_length  <= 7'(MONTHS) * 7'(effective_sweeps(n_cur)) + 7'(HALF);
      now             <= 7'd1;
      now_point       <= SLOTS'(2);
      started         <= 1'b1;
    end else begin
      if (now != NOW_SATURATE) begin
        now <= now + 7'd1;
      end
      now_point <= now_point << 1;
      if (issue_valid) begin
        for (int i = READ_LEAD + 1; i < SLOTS; i++) begin
          if (now_point[i - READ_LEAD - 1]) begin
            current_slot_valid[i] <= 1'b0;
          end
        end
      end
      if (reserve_current) begin
        for (int i = 0; i < SLOTS; i++) begin
          if (current_choice[i]) begin
            current_slot_valid[i] <= 1'b1;
            current_slot_pair[i]  <= stage_pair;
          end
        end
      end
      if (reserve_next) begin
        for (int i = 0; i < SLOTS; i++) begin
          if (next_choice[i]) begin
            next_slot_valid[i] <= 1'b1;
            next_slot_pair[i]  <= stage_pair;
          end
        end
      end
    end
  end

  // Count beats in 16-bit halves
  // Each count steps a cycle after its event, and the upper half steps on a
  // registered carry, so that no path runs from the decision or md_valid
  // through a 32-bit carry chain.
  always_ff @(posedge clk) begin
    if (rst) begin
      taken           <= 1'b0;
      taken_carry     <= 1'b0;
      taken_count     <= '0;
      decided         <= 1'b0;
      decided_carry   <= 1'b0;
      processed       <= '0;
      ahead_carry     <= 1'b0;
      processed_ahead <= 32'd1;
      rejecting       <= 1'b0;
      rejected_carry  <= 1'b0;
      rejected_count  <= '0;
    end else begin
      taken       <= take;
      taken_carry <= (taken_count[15:0] == (taken ? 16'hfffe : 16'hffff));
      if (taken) begin
        taken_count[15:0] <= taken_count[15:0] + 16'd1;
      end
      if (taken & taken_carry) begin
        taken_count[31:16] <= taken_count[31:16] + 16'd1;
      end

      decided       <= stage_done;
      decided_carry <= (processed[15:0] == (decided ? 16'hfffe : 16'hffff));
      if (decided) begin
        processed[15:0] <= processed[15:0] + 16'd1;
      end
      if (decided & decided_carry) begin
        processed[31:16] <= processed[31:16] + 16'd1;
      end

      ahead_carry <= (processed_ahead[15:0] == (decided ? 16'hfffe : 16'hffff));
      if (decided) begin
        processed_ahead[15:0] <= processed_ahead[15:0] + 16'd1;
      end
      if (decided & ahead_carry) begin
        processed_ahead[31:16] <= processed_ahead[31:16] + 16'd1;
      end

      rejecting      <= stage_done & stage_reject;
      rejected_carry <= (rejected_count[15:0] == (rejecting ? 16'hfffe : 16'hffff));
      if (rejecting) begin
        rejected_count[15:0] <= rejected_count[15:0] + 16'd1;
      end
      if (rejecting & rejected_carry) begin
        rejected_count[31:16] <= rejected_count[31:16] + 16'd1;
      end
    end
  end

  // Track the cut
  // processed lags the decisions by a cycle, and processed_ahead is one
  // more. A cut closed in the cycle before is therefore copied a cycle late,
  // and it is also what a cycle 0 right after it must report.
  always_ff @(posedge clk) begin
    if (rst) begin
      closing    <= 1'b0;
      closed_cut <= '0;
      cut_closed <= 1'b0;
      blocked    <= 1'b0;
      start_cut  <= '0;
    end else begin
      closing <= close_now;
      if (closing) begin
        closed_cut <= processed;
      end
      if (rc_cycle0) begin
        if (closing) begin
          start_cut <= processed;
        end else if (cut_closed) begin
          start_cut <= closed_cut;
        end else begin
          start_cut <= decided ? processed_ahead : processed;
        end
        cut_closed <= 1'b0;
        blocked    <= 1'b0;
      end else begin
        if (close_now) begin
          cut_closed <= 1'b1;
        end
        if (block_now) begin
          blocked <= 1'b1;
        end
      end
    end
  end

  // Look ahead at the lane reads of the next four port cycles
  logic [4:2] lane_ahead;
  logic       rotation_hazard;
  logic       read_lands_late;

  always_comb begin
    for (int k = 2; k <= 4; k++) begin
      if (rc_cycle0) begin
        lane_ahead[k] = next_slot_valid[2 + k];
      end else begin
        lane_ahead[k] = slot_ahead(current_slot_valid, now_point, READ_LEAD + k);
      end
    end
  end

  // Cycle 0 of the next recompute may come in any of the next three cycles
  // once the current one has run its length, which would put next-timeline
  // slots 3 to 5 on the port cycle being promised now.
  assign rotation_hazard = ~rc_cycle0
                         & (((now + 7'd1 >= current_length) & next_slot_valid[5])
                          | ((now + 7'd2 >= current_length) & next_slot_valid[4])
                          | ((now + 7'd3 >= current_length) & next_slot_valid[3]));

  assign read_lands_late = et_rd_req & ~read_busy & ~read_issue & lane_ahead[2] & lane_ahead[3];

  assign claim_take = started & claim_available & ~lane_ahead[4] & ~rotation_hazard & ~read_lands_late;

  // Promise the port cycle four cycles ahead to market data
  always_ff @(posedge clk) begin
    if (rst) begin
      md_ready_q <= 1'b0;
    end else begin
      md_ready_q <= (started | rc_cycle0)
                  & ~lane_ahead[4]
                  & ~rotation_hazard
                  & ~read_lands_late
                  & ~claim_take
                  & ~buffer_full
                  & ~blocked
                  & ~queue_valid_next[1];
    end
  end

  // Drive the edge-table port from flops
  // A written-back entry stays in the buffer until its port cycle, so that a
  // read in the cycle before still finds the newer quote there.
  logic         port_access;
  logic         port_write;
  logic [7:0]   port_address;
  logic [121:0] port_word;
  logic         port_lane;
  logic         port_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_access          <= 1'b0;
      port_write           <= 1'b0;
      port_address         <= '0;
      port_word            <= '0;
      port_lane            <= 1'b0;
      port_read            <= 1'b0;
      port_writeback       <= 1'b0;
      port_writeback_index <= '0;
    end else begin
      port_access          <= issue_valid | read_issue | writeback_issue | write_edge;
      port_write           <= ~issue_valid & ~read_issue & (writeback_issue | write_edge);
      port_lane            <= issue_valid;
      port_read            <= ~issue_valid & read_issue;
      port_writeback       <= writeback_issue;
      port_writeback_index <= writeback_index;
      if (issue_valid) begin
        port_address <= issue_pair;
      end else if (read_issue) begin
        port_address <= et_rd_addr;
      end else if (writeback_issue) begin
        port_address <= writeback_pair;
        port_word    <= writeback_word;
      end else if (write_edge) begin
        port_address <= stage_pair;
        port_word    <= stage_word;
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         read_valid;

  ipe_edge_table u_edge_table (
    .clk        (clk),
    .rst        (rst),
    .access     (port_access),
    .write      (port_write),
    .address    (port_address),
    .write_data ({6'd0, port_word}),
    .read_data  (read_data),
    .read_valid (read_valid)
  );

  // Follow each read to the cycle its word appears
  logic result_lane;
  logic result_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_lane <= 1'b0;
      result_read <= 1'b0;
    end else begin
      result_lane <= port_lane;
      result_read <= port_read;
    end
  end

  assign probe_pair = port_address;

  // A buffered quote that is newer than the edge-table word replaces it. A
  // lane read uses it only once the pair's read of the closed cut is done.
  logic [121:0] lane_word;

  assign probe_mark_ready = result_lane & probe_hit & ~probe_ready;
  assign lane_word        = (probe_hit & probe_ready) ? probe_word : read_data[121:0];

  // Register the register-read result
  always_ff @(posedge clk) begin
    if (rst) begin
      et_rd_done       <= 1'b0;
      et_rd_data       <= '0;
      et_rd_word_valid <= 1'b0;
    end else begin
      et_rd_done <= result_read;
      if (result_read) begin
        et_rd_data       <= {6'd0, probe_hit ? probe_word : read_data[121:0]};
        et_rd_word_valid <= probe_hit | read_valid;
      end
    end
  end

  // Load the update-lane end register
  logic         lane_valid;
  logic [121:0] lane_quote;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      lane_quote <= '0;
    end else begin
      lane_valid <= result_lane;
      if (result_lane) begin
        lane_quote <= lane_word;
      end
    end
  end

  assign upd_lane = {lane_quote[113], lane_quote[112:89], lane_quote[88:57],
                     lane_quote[56], lane_quote[55:32], lane_quote[31:0],
                     lane_quote[121:118], lane_quote[117:114], lane_valid};

endmodule
