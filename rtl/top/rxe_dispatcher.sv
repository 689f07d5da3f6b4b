// Flow dispatcher

module rxe_dispatcher (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       switch_want,
  output logic [3:0]       switch_start,
  input  logic [3:0][15:0] port_flow,
  input  logic [3:0][15:0] resident_tag,
  input  logic [3:0]       leaving_valid,
  output logic [3:0]       restore,
  output logic [3:0][4:0]  slot,
  output logic [3:0][1:0]  kind,
  input  logic             probe_start,
  input  logic             probe_way,
  input  logic [7:0]       probe_set,
  output logic             probe_done,
  output logic [31:0]      probe_data,
  input  logic             flush_start,
  input  logic             lanes_switching,
  output logic             flush_hold,
  output logic             flush_clear,
  output logic             flush_done
);

  localparam int LANES        = 4;
  localparam int SETS         = 256;
  localparam int BUFFER_DEPTH = 8;

  localparam logic [1:0] KIND_HIT      = 2'd0;
  localparam logic [1:0] KIND_MISS     = 2'd1;
  localparam logic [1:0] KIND_EVICTION = 2'd2;

  function automatic logic [7:0] set_of(input logic [15:0] tag);
    set_of = tag[7:0] ^ tag[15:8];
  endfunction

  // Directory state
  logic [1:0][SETS-1:0] valid_q;
  logic [SETS-1:0]      age_q;

  // Arbitration
  logic [LANES-1:0]       lookup_wait_q;
  logic [LANES-1:0]       candidate;
  logic [LANES-1:0]       grant;
  logic [LANES-1:0][7:0]  lane_set;
  logic                   lookup_read;
  logic [1:0]             lookup_lane;
  logic [7:0]             lookup_set;
  logic [4:0]             occupancy;
  logic [LANES-1:0]       room;
  logic [LANES-1:0]       room_wait;
  logic [LANES-1:0][1:0]  wait_count_q;
  logic [LANES-1:0]       claim_q;
  logic [LANES-1:0]       claim_next;
  logic [LANES-1:0]       new_claim;
  logic [LANES-1:0][LANES-1:0] before_q;
  logic [LANES-1:0][LANES-1:0] before_next;
  logic [LANES-1:0][1:0]  rank_q;
  logic [LANES-1:0][1:0]  rank_next;
  logic                   probe_pending_q;
  logic                   probe_taken;

  // Stage A, macro read in flight
  logic             stage_a_lookup_q;
  logic             stage_a_probe_q;
  logic [1:0]       stage_a_lane_q;
  logic             stage_a_way_q;
  logic [15:0]      stage_a_tag;
  logic [7:0]       stage_a_set;
  logic [1:0]       set_valid;
  logic             set_age;
  logic [1:0]       found;
  logic [1:0][22:0] found_entry;
  logic [1:0]       found_tag_equal;
  logic [1:0]       found_tile_equal;
  logic             same_set;
  logic             same_victim_set;
  logic             same_tag;
  logic             same_tile;
  logic [4:0]       evict_slot;
  logic [7:0]       victim_set;
  logic             victim_way;

  // Stage B, deciding
  logic             stage_b_lookup_q;
  logic             stage_b_probe_q;
  logic [1:0]       stage_b_lane_q;
  logic             stage_b_way_q;
  logic [15:0]      stage_b_tag_q;
  logic [7:0]       stage_b_set_q;
  logic [1:0]       stage_b_valid_q;
  logic             stage_b_age_q;
  logic [1:0]       stage_b_found_q;
  logic [1:0][22:0] stage_b_found_entry_q;
  logic [1:0]       stage_b_found_tag_equal_q;
  logic [1:0]       stage_b_found_tile_equal_q;
  logic             stage_b_same_set_q;
  logic             stage_b_same_victim_set_q;
  logic             stage_b_same_tag_q;
  logic             stage_b_same_tile_q;
  logic [1:0][22:0] stage_b_read_q;
  logic [4:0]       stage_b_evict_slot_q;
  logic [7:0]       stage_b_victim_set_q;
  logic             stage_b_victim_way_q;

  // Previous decision, for the lookup right behind it
  logic             decision_install_q;
  logic [7:0]       decision_set_q;
  logic             decision_way_q;
  logic [22:0]      decision_entry_q;
  logic             decision_evict_q;
  logic             decision_victim_way_q;

  // Decision
  logic [1:0]       newest;
  logic [1:0]       cleared;
  logic [1:0][22:0] entry;
  logic [1:0]       entry_valid;
  logic [1:0]       tag_equal;
  logic [1:0]       tile_equal;
  logic             age;
  logic [1:0]       tag_match;
  logic [1:0]       hit_way;
  logic             hit;
  logic             set_full;
  logic             target;
  logic             dropped;
  logic [1:0]       drop_tile;
  logic [4:0]       drop_slot;
  logic [4:0]       hit_slot;
  logic [4:0]       aged_slot;
  logic             aged_own;
  logic [31:0]      free_slots;
  logic             any_free;
  logic [4:0]       lowest_free;
  logic [4:0]       lower_of_two;
  logic             slot_evict;
  logic [4:0]       chosen_slot;
  logic [1:0]       chosen_kind;
  logic             install;
  logic             victim_clear;
  logic [22:0]      install_entry;

  // Buffer and macros
  logic [3:0]       buffer_count;
  logic             head_valid;
  logic [7:0]       head_set;
  logic             head_way;
  logic [22:0]      head_entry;
  logic             write_taken;
  logic [1:0][22:0] read_entry;

  // Flush
  logic                  flush_q;
  logic                  quiet;
  logic                  quiet_q;

  // Per-lane results
  logic [LANES-1:0]      restore_q;
  logic [LANES-1:0][4:0] slot_q;
  logic [LANES-1:0][1:0] kind_q;

  assign restore = restore_q;
  assign slot    = slot_q;
  assign kind    = kind_q;

  // Start switches while the buffer has room for every lookup in flight
  // Each lane keeps room for the lanes ranked ahead of it, whether they
  // start or not, so that no lane's start waits on another lane's port tag
  // in the same cycle. The lanes sit far apart on the die, so the ranks are
  // registers.
  always_comb begin
    occupancy = {1'b0, buffer_count} + {4'd0, stage_a_lookup_q} + {4'd0, stage_b_lookup_q};
    for (int lane = 0; lane < LANES; lane++)
      occupancy = occupancy + {4'd0, lookup_wait_q[lane]};
    for (int lane = 0; lane < LANES; lane++) begin
      room[lane]         = (occupancy + {3'd0, rank_q[lane]} < 5'(BUFFER_DEPTH));
      switch_start[lane] = switch_want[lane] & room[lane] & ~flush_q;
      room_wait[lane]    = switch_want[lane] & ~switch_start[lane] & ~flush_q;
    end
  end

  // Rank the lanes for the room
  // A lane claims a place at its fourth cycle of waiting since its last
  // switch, with or without an offer in between, and keeps it until its
  // switch starts. Claimed lanes rank first, oldest claim first, then the
  // others by lane number, so a lane that stops offering never stops the
  // lanes behind it.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      new_claim[lane]  = room_wait[lane] & (wait_count_q[lane] == 2'd3) & ~claim_q[lane];
      claim_next[lane] = (claim_q[lane] | new_claim[lane]) & ~switch_start[lane];
    end
    for (int lane = 0; lane < LANES; lane++)
      for (int other = 0; other < LANES; other++)
        before_next[other][lane] = new_claim[lane] ? (claim_q[other] | (new_claim[other] & other < lane))
                                                   : (new_claim[other] ? 1'b0 : before_q[other][lane]);
    for (int lane = 0; lane < LANES; lane++) begin
      rank_next[lane] = 2'd0;
      for (int other = 0; other < LANES; other++)
        if (other != lane && (claim_next[other] ? (!claim_next[lane] || before_next[other][lane])
                                                : (!claim_next[lane] && other < lane)))
          rank_next[lane] = rank_next[lane] + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count_q <= '0;
      claim_q      <= '0;
      before_q     <= '0;
      for (int lane = 0; lane < LANES; lane++)
        rank_q[lane] <= 2'(lane);
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (switch_start[lane])
          wait_count_q[lane] <= 2'd0;
        else if (room_wait[lane] && wait_count_q[lane] != 2'd3)
          wait_count_q[lane] <= wait_count_q[lane] + 2'd1;
      end
      claim_q  <= claim_next;
      before_q <= before_next;
      rank_q   <= rank_next;
    end
  end

  // Serve the lowest waiting lane
  // A lane that starts now reads at the hash of the port's tag, a waiting
  // lane at that of its resident tag.
  assign candidate   = lookup_wait_q | switch_start;
  assign lookup_read = |candidate;

  always_comb begin
    lookup_lane = 2'd0;
    lookup_set  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_set[lane] = lookup_wait_q[lane] ? set_of(resident_tag[lane]) : set_of(port_flow[lane]);
      grant[lane]    = candidate[lane];
      for (int lower = 0; lower < lane; lower++)
        grant[lane] = grant[lane] & ~candidate[lower];
      lookup_set = lookup_set | ({8{grant[lane]}} & lane_set[lane]);
      if (grant[lane])
        lookup_lane = 2'(lane);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_wait_q <= '0;
    else
      lookup_wait_q <= (lookup_wait_q | switch_start) & ~grant;
  end

  // Flush of every context
  // The lanes hold still until no switch runs, no lookup is open and the
  // buffer has drained. The quiet state must last two cycles, so that the
  // slot map has recorded the last install, and then every entry, slot and
  // resident flow is dropped at one edge.
  assign quiet = ~lanes_switching & ~|lookup_wait_q & ~stage_a_lookup_q & ~stage_b_lookup_q &
                 (buffer_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
      quiet_q <= 1'b0;
    end else begin
      quiet_q <= quiet & flush_q;
      if (flush_start)
        flush_q <= 1'b1;
      else if (flush_clear)
        flush_q <= 1'b0;
    end
  end

  assign flush_hold  = flush_q;
  assign flush_clear = flush_q & quiet_q & quiet;

  always_ff @(posedge clk) begin
    if (!rst_n)
      flush_done <= 1'b0;
    else
      flush_done <= flush_clear;
  end

  // Hold a register read until the macros are free
  always_ff @(posedge clk) begin
    if (!rst_n)
      probe_pending_q <= 1'b0;
    else if (probe_start)
      probe_pending_q <= 1'b1;
    else if (probe_taken)
      probe_pending_q <= 1'b0;
  end

  rxe_flow_directory u_directory (
    .clk         (clk),
    .lookup_read (lookup_read),
    .lookup_set  (lookup_set),
    .probe_read  (probe_pending_q),
    .probe_way   (probe_way),
    .probe_set   (probe_set),
    .write_valid (head_valid),
    .write_way   (head_way),
    .write_set   (head_set),
    .write_entry (head_entry),
    .probe_taken (probe_taken),
    .write_taken (write_taken),
    .read_entry  (read_entry)
  );

  // Stage A
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_a_lookup_q <= 1'b0;
      stage_a_probe_q  <= 1'b0;
    end else begin
      stage_a_lookup_q <= lookup_read;
      stage_a_probe_q  <= probe_taken;
    end
  end

  always_ff @(posedge clk) begin
    stage_a_lane_q <= lookup_lane;
    stage_a_way_q  <= probe_way;
  end

  // Take the lookup's tag from its lane
  // The served lane's resident tag is the looked-up tag from n+1 on, so the
  // tag need not pass a register on its way from the port.
  assign stage_a_tag = resident_tag[stage_a_lane_q];
  assign stage_a_set = stage_a_probe_q ? probe_set : set_of(stage_a_tag);

  // Read the set's valid and age bits and search the buffer while the macros read
  assign set_valid[0] = valid_q[0][stage_a_set];
  assign set_valid[1] = valid_q[1][stage_a_set];
  assign set_age      = age_q[stage_a_set];

  rxe_pending_buffer u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (install),
    .push_set    (stage_b_set_q),
    .push_way    (target),
    .push_entry  (install_entry),
    .pop         (write_taken),
    .head_valid  (head_valid),
    .head_set    (head_set),
    .head_way    (head_way),
    .head_entry  (head_entry),
    .count       (buffer_count),
    .search_set  (stage_a_set),
    .found       (found),
    .found_entry (found_entry)
  );

  // Compare ahead with what the buffer and the lookup in stage B hold
  // The decision in stage B lands one edge before this lookup is decided,
  // and these matches let the decision take it in with few gates.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      found_tag_equal[w]  = (found_entry[w][15:0] == stage_a_tag);
      found_tile_equal[w] = (found_entry[w][17:16] == stage_a_lane_q);
    end
    same_set        = (stage_b_set_q == stage_a_set);
    same_victim_set = (stage_b_victim_set_q == stage_a_set);
    same_tag        = (stage_b_tag_q == stage_a_tag);
    same_tile       = (stage_b_lane_q == stage_a_lane_q);
  end

  // Choose each tile's eviction candidate before the read returns
  rxe_slot_alloc u_slots (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_tile     (stage_a_lane_q),
    .leaving_valid (leaving_valid[stage_a_lane_q]),
    .leaving_slot  (slot_q[stage_a_lane_q]),
    .evict_slot    (evict_slot),
    .victim_set    (victim_set),
    .victim_way    (victim_way),
    .decide_tile   (stage_b_lane_q),
    .free_slots    (free_slots),
    .take          (install),
    .take_tile     (stage_b_lane_q),
    .take_slot     (chosen_slot),
    .advance       (victim_clear),
    .clear         (flush_clear),
    .release_slot  (install & dropped),
    .release_tile  (drop_tile),
    .release_index (drop_slot),
    .record        (decision_install_q),
    .record_tile   (decision_entry_q[17:16]),
    .record_slot   (decision_entry_q[22:18]),
    .record_set    (decision_set_q),
    .record_way    (decision_way_q)
  );

  // Stage B
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_b_lookup_q <= 1'b0;
      stage_b_probe_q  <= 1'b0;
    end else begin
      stage_b_lookup_q <= stage_a_lookup_q;
      stage_b_probe_q  <= stage_a_probe_q;
    end
  end

  always_ff @(posedge clk) begin
    stage_b_lane_q             <= stage_a_lane_q;
    stage_b_way_q              <= stage_a_way_q;
    stage_b_tag_q              <= stage_a_tag;
    stage_b_set_q              <= stage_a_set;
    stage_b_valid_q            <= set_valid;
    stage_b_age_q              <= set_age;
    stage_b_found_q            <= found;
    stage_b_found_entry_q      <= found_entry;
    stage_b_found_tag_equal_q  <= found_tag_equal;
    stage_b_found_tile_equal_q <= found_tile_equal;
    stage_b_same_set_q         <= same_set;
    stage_b_same_victim_set_q  <= same_victim_set;
    stage_b_same_tag_q         <= same_tag;
    stage_b_same_tile_q        <= same_tile;
    stage_b_read_q             <= read_entry;
    stage_b_evict_slot_q       <= evict_slot;
    stage_b_victim_set_q       <= victim_set;
    stage_b_victim_way_q       <= victim_way;
  end

  // Bring the set up to date with the decision made one edge earlier
  // Entries come from that decision, else the buffer, else the macro.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      newest[w]  = decision_install_q & stage_b_same_set_q & (decision_way_q == 1'(w));
      cleared[w] = decision_evict_q & stage_b_same_victim_set_q & (decision_victim_way_q == 1'(w));
      if (newest[w]) begin
        entry[w]      = decision_entry_q;
        tag_equal[w]  = stage_b_same_tag_q;
        tile_equal[w] = stage_b_same_tile_q;
      end else if (stage_b_found_q[w]) begin
        entry[w]      = stage_b_found_entry_q[w];
        tag_equal[w]  = stage_b_found_tag_equal_q[w];
        tile_equal[w] = stage_b_found_tile_equal_q[w];
      end else begin
        entry[w]      = stage_b_read_q[w];
        tag_equal[w]  = (stage_b_read_q[w][15:0] == stage_b_tag_q);
        tile_equal[w] = (stage_b_read_q[w][17:16] == stage_b_lane_q);
      end
      entry_valid[w] = newest[w] | (stage_b_valid_q[w] & ~cleared[w]);
    end
    if (decision_install_q && stage_b_same_set_q)
      age = ~decision_way_q;
    else
      age = stage_b_age_q;
  end

  // Hit, or the way to install into
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      tag_match[w] = entry_valid[w] & tag_equal[w];
      hit_way[w]   = tag_match[w] & tile_equal[w];
    end
    hit      = |hit_way;
    set_full = &entry_valid & ~|tag_match;
    if (|tag_match)
      target = tag_match[1];
    else if (!entry_valid[0])
      target = 1'b0;
    else if (!entry_valid[1])
      target = 1'b1;
    else
      target = age;
  end

  // The replaced entry's slot is freed
  assign dropped   = entry_valid[target] & ~hit;
  assign drop_tile = entry[target][17:16];
  assign drop_slot = entry[target][22:18];

  // Choose the lowest free slot, else the replacement pointer's
  // Only a directory eviction can free a slot of the lookup's own tile, and
  // that slot counts as free, so the choice is prepared for that case from
  // the aged way alone.
  assign hit_slot  = hit_way[1] ? entry[1][22:18] : entry[0][22:18];
  assign aged_slot = age ? entry[1][22:18] : entry[0][22:18];
  assign aged_own  = age ? tile_equal[1] : tile_equal[0];
  assign any_free  = |free_slots;

  always_comb begin
    lowest_free = 5'd0;
    for (int s = 31; s >= 0; s--) begin
      if (free_slots[s])
        lowest_free = 5'(s);
    end
  end

  assign lower_of_two = (aged_slot < lowest_free) ? aged_slot : lowest_free;
  assign slot_evict   = ~hit & ~any_free & ~(set_full & aged_own);

  always_comb begin
    if (hit)
      chosen_slot = hit_slot;
    else if (set_full && aged_own)
      chosen_slot = any_free ? lower_of_two : aged_slot;
    else if (any_free)
      chosen_slot = lowest_free;
    else
      chosen_slot = stage_b_evict_slot_q;
    if (hit)
      chosen_kind = KIND_HIT;
    else if (set_full || slot_evict)
      chosen_kind = KIND_EVICTION;
    else
      chosen_kind = KIND_MISS;
  end

  assign install       = stage_b_lookup_q & ~hit;
  assign victim_clear  = stage_b_lookup_q & slot_evict;
  assign install_entry = {chosen_slot, stage_b_lane_q, stage_b_tag_q};

  // Update valid and age bits
  // The evicted slot's entry is never the one being installed.
  always_ff @(posedge clk) begin
    if (!rst_n || flush_clear) begin
      valid_q <= '0;
      age_q   <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < 2; w++) begin
          if (install && stage_b_set_q == 8'(s) && target == 1'(w))
            valid_q[w][s] <= 1'b1;
          else if (victim_clear && stage_b_victim_set_q == 8'(s) && stage_b_victim_way_q == 1'(w))
            valid_q[w][s] <= 1'b0;
        end
        if (install && stage_b_set_q == 8'(s))
          age_q[s] <= ~target;
      end
    end
  end

  // Keep the decision for the next lookup
  always_ff @(posedge clk) begin
    if (!rst_n || flush_clear) begin
      decision_install_q <= 1'b0;
      decision_evict_q   <= 1'b0;
    end else begin
      decision_install_q <= install;
      decision_evict_q   <= victim_clear;
    end
  end

  always_ff @(posedge clk) begin
    decision_set_q        <= stage_b_set_q;
    decision_way_q        <= target;
    decision_entry_q      <= install_entry;
    decision_victim_way_q <= stage_b_victim_way_q;
  end

  // Per-lane results
  // A lane's result is set at n+6 at the latest, the edge that launches its
  // sw_load, and stays until its next lookup is decided.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_q <= '0;
      slot_q    <= '0;
      kind_q    <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (stage_b_lookup_q && stage_b_lane_q == 2'(lane)) begin
          restore_q[lane] <= hit;
          slot_q[lane]    <= chosen_slot;
          kind_q[lane]    <= chosen_kind;
        end
      end
    end
  end

  // Register read of one entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_done <= 1'b0;
      probe_data <= '0;
    end else begin
      probe_done <= stage_b_probe_q;
      if (stage_b_probe_q)
        probe_data <= entry_valid[stage_b_way_q] ? {1'b1, 8'd0, entry[stage_b_way_q]} : 32'd0;
    end
  end

  // A tag has one valid entry at most
  single_entry: assert property (@(posedge clk) disable iff (!rst_n)
    !stage_b_lookup_q || !(tag_match[0] && tag_match[1]));

  // A slot eviction replaces a valid entry
  victim_valid: assert property (@(posedge clk) disable iff (!rst_n)
    !victim_clear || valid_q[stage_b_victim_way_q][stage_b_victim_set_q]);

  // Every lookup is served within three cycles of its switch
  for (genvar lane = 0; lane < LANES; lane++) begin : g_served
    served_in_time: assert property (@(posedge clk) disable iff (!rst_n)
      !(lookup_wait_q[lane] && $past(lookup_wait_q[lane]) && $past(lookup_wait_q[lane], 2)) || grant[lane]);
  end

endmodule
