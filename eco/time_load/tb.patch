diff -ruN a/tb/mcrs_model.sv b/tb/mcrs_model.sv
--- a/tb/mcrs_model.sv
+++ b/tb/mcrs_model.sv
@@ -20,6 +20,8 @@
   localparam int ENVELOPE_MAX_DEFAULT = 192;
   localparam int ENVELOPE_MAX_LIMIT = 200;
   localparam int RELEASE_TOLERANCE = 2;
+  localparam int RELEASE_FLIGHT = 8;
+  localparam int SPLIT_GAP = 2;
   localparam int ANSWERS_IN_FLIGHT = 3;
   localparam real POSITIONS_PER_NS = 0.390625;
 
@@ -760,7 +762,10 @@
     bit          relaxed;
     bit          dropped;
     int          slots;
+    int          skipped;
     real         taken_ns;
+    bit          sent[longint];
+    bit          left_idle[longint];
 
     function longint finish();
       return start + length;
@@ -776,6 +781,7 @@
     logic [71:0] answered_word[longint];
     longint      answered_epoch[longint];
     longint      requests;
+    longint      asked;
     longint      nodata;
     longint      line_seq[longint];
     longint      last_line_seq[2];
@@ -814,6 +820,22 @@
     tx_grant     burst_grant[2];
     bit          lane_relaxed[2];
 
+    // time loads
+    real         line_shift[2];
+    real         recent_shift[2];
+    int          recent_slots[2];
+    int          split_rule[2];
+    longint      split_low[2];
+    longint      split_high[2];
+    longint      resume_at[2];
+    bit          resume_due[2];
+    bit          last_idle[2];
+    bit          split_idle[2];
+    longint      splits[2];
+    longint      split_at[2];
+    longint      resumed_at[2];
+    longint      opened_at[2];
+
     // counts since the last checkpoint
     longint      headers_seen[2];
     longint      grants_taken[2];
@@ -837,6 +859,14 @@
       settle_failure = "";
       late_grants = new();
       strict_holdoff = 1'b1;
+      resume_at[0] = -1;
+      resume_at[1] = -1;
+      split_at[0] = -1;
+      split_at[1] = -1;
+      resumed_at[0] = -1;
+      resumed_at[1] = -1;
+      opened_at[0] = -1;
+      opened_at[1] = -1;
     endfunction
 
     function void fail(input string text);
@@ -869,12 +899,39 @@
       grants_taken[grant.channel]++;
     endfunction
 
+    // A burst already released keeps the count it was released in, so its slots are checked against the
+    // position before the load. A header released just before the load may reach the port a few slots after it.
+    function void time_load(input real shift);
+      for (int channel = 0; channel < 2; channel++) begin
+        if (in_burst[channel]) begin
+          line_shift[channel] += shift;
+        end
+        recent_shift[channel] = (recent_slots[channel] > 0) ? recent_shift[channel] + shift : shift;
+        recent_slots[channel] = RELEASE_FLIGHT;
+      end
+    endfunction
+
+    // After a load back the allocator ends the burst it is building with an idle at its own position p, between
+    // low and high. Slots p + 1 and p + 2 are never built, and the rest of the grant opens a new burst at p + 3.
+    // Rule 1 allows this split, and rule 2 requires it before the next checkpoint.
+    function void expect_split(input int channel, input int rule, input longint low, input longint high);
+      split_rule[channel] = rule;
+      split_low[channel] = low;
+      split_high[channel] = high;
+    endfunction
+
+    function bit split_open(input int channel, input longint at_position);
+      return (split_rule[channel] != 0) && (at_position >= split_low[channel]) &&
+             (at_position <= split_high[channel]);
+    endfunction
+
     // MAC answer to a request of one link
     function void answer(input logic [15:0] llid, output bit valid, output logic [63:0] data,
                          output logic [7:0] ctrl);
       tx_link queue;
       queue = link(llid);
       queue.requests++;
+      queue.asked++;
       valid = 1'b0;
       data = {$urandom(), $urandom()};
       ctrl = $urandom();
@@ -928,7 +985,25 @@
 
     // the end of a burst
     function void close_burst(input int channel, input bit cut);
-      if (!cut && !lane_relaxed[channel] && (burst_grant[channel] != null) && !burst_grant[channel].relaxed &&
+      if (last_idle[channel] && split_open(channel, slot_position[channel]) && (remaining[channel] == 0)) begin
+        tx_grant gap;
+        tx_grant rest;
+        splits[channel]++;
+        split_rule[channel] = 0;
+        split_at[channel] = slot_position[channel];
+        resume_at[channel] = slot_position[channel] + SPLIT_GAP + 1;
+        for (int offset = 1; offset <= SPLIT_GAP; offset++) begin
+          gap = covering(channel, slot_position[channel] + offset);
+          if (gap != null) begin
+            gap.skipped++;
+            gap.left_idle[slot_position[channel] + offset] = 1'b1;
+          end
+        end
+
+        // the grant that covers p + 3, the rest of this one or an abutting one, must open there
+        rest = covering(channel, resume_at[channel]);
+        resume_due[channel] = (rest != null) && !rest.late && !rest.cut && !rest.relaxed && !lane_relaxed[channel];
+      end else if (!cut && !lane_relaxed[channel] && (burst_grant[channel] != null) && !burst_grant[channel].relaxed &&
           !burst_grant[channel].cut) begin
         if (slot_position[channel] != burst_grant[channel].finish() - 1) begin
           fail($sformatf("pcs_tx%0d burst ended at position %0d, its grant ends at %0d", channel,
@@ -942,6 +1017,8 @@
       in_burst[channel] = 1'b0;
       remaining[channel] = 0;
       holdoff_due[channel] = 1'b0;
+      line_shift[channel] = 0.0;
+      split_idle[channel] = 1'b0;
     endfunction
 
     // one slot on a PCS transmit lane; reference is the expected transmit position
@@ -952,6 +1029,9 @@
       bit relaxed;
       bit cut;
       header = is_header(ctrl, data);
+      if (recent_slots[channel] > 0) begin
+        recent_slots[channel]--;
+      end
       if (!enable) begin
         if (!is_idle(ctrl, data)) begin
           fail($sformatf("pcs_tx%0d carried data %h ctrl %h with the enable low", channel, data, ctrl));
@@ -961,6 +1041,11 @@
         end
         return;
       end
+      if (split_idle[channel]) begin
+        fail($sformatf("pcs_tx%0d idle at %0d inside a burst did not end it", channel, slot_position[channel]));
+        split_idle[channel] = 1'b0;
+      end
+      last_idle[channel] = is_idle(ctrl, data);
 
       // open a burst
       if (!in_burst[channel]) begin
@@ -974,16 +1059,44 @@
         end
         start = unwrap(reference_valid ? longint'($floor(reference)) : slot_position[channel],
                        data[43:24]);
+        line_shift[channel] = 0.0;
+
+        // a header that fits only the count before a load was released before it
+        if (reference_valid && (recent_slots[channel] > 0)) begin
+          real error;
+          longint earlier;
+          error = reference - real'(start);
+          earlier = unwrap(longint'($floor(reference + recent_shift[channel])), data[43:24]);
+          if (((error > RELEASE_TOLERANCE + 1.0) || (error < -RELEASE_TOLERANCE)) &&
+              (reference + recent_shift[channel] - real'(earlier) <= RELEASE_TOLERANCE + 1.0) &&
+              (reference + recent_shift[channel] - real'(earlier) >= -RELEASE_TOLERANCE)) begin
+            start = earlier;
+            line_shift[channel] = recent_shift[channel];
+          end
+        end
         grant = covering(channel, start);
         if (grant == null) begin
           fail($sformatf("pcs_tx%0d burst opened at position %0d, in no grant of that channel", channel,
                          start));
           return;
         end
-        if ((start != grant.start) && !grant.late && !grant.cut && !grant.relaxed && !lane_relaxed[channel]) begin
+        if ((start != grant.start) && (start != resume_at[channel]) && !grant.late && !grant.cut && !grant.relaxed &&
+            !lane_relaxed[channel]) begin
           fail($sformatf("pcs_tx%0d burst opened at position %0d inside a grant that starts at %0d",
                          channel, start, grant.start));
         end
+        if (resume_due[channel] && (start != resume_at[channel])) begin
+          fail($sformatf("pcs_tx%0d burst after the split at %0d opened at position %0d, expected %0d", channel,
+                         resume_at[channel] - SPLIT_GAP - 1, start, resume_at[channel]));
+        end
+        if (start == resume_at[channel]) begin
+          resumed_at[channel] = start;
+        end
+        if (opened_at[channel] == -1) begin
+          opened_at[channel] = start;
+        end
+        resume_at[channel] = -1;
+        resume_due[channel] = 1'b0;
         in_burst[channel] = 1'b1;
         burst_count[channel]++;
         slot_position[channel] = start;
@@ -1016,7 +1129,7 @@
           fail($sformatf("pcs_tx%0d envelope ran across a grant boundary at %0d", channel,
                          slot_position[channel]));
         end
-        if (!header) begin
+        if (!header && !(is_idle(ctrl, data) && (cut || split_open(channel, slot_position[channel])))) begin
           fail($sformatf("pcs_tx%0d first slot of the grant at %0d is not a header", channel,
                          grant.start));
         end
@@ -1024,13 +1137,22 @@
         remaining[channel] = 0;
         holdoff_due[channel] = 1'b0;
       end
+      if (grant.sent.exists(slot_position[channel]) && !relaxed) begin
+        fail($sformatf("pcs_tx%0d position %0d of the grant at %0d went out twice", channel, slot_position[channel],
+                       grant.start));
+      end
+      if (grant.left_idle.exists(slot_position[channel]) && !relaxed) begin
+        fail($sformatf("pcs_tx%0d position %0d of the grant at %0d went out, but the split before it leaves it idle",
+                       channel, slot_position[channel], grant.start));
+      end
+      grant.sent[slot_position[channel]] = 1'b1;
       grant.slots++;
       if (reference_valid) begin
         real error;
-        error = reference - real'(slot_position[channel]);
+        error = reference + line_shift[channel] - real'(slot_position[channel]);
         if (((error > RELEASE_TOLERANCE + 1.0) || (error < -RELEASE_TOLERANCE)) && !relaxed) begin
           fail($sformatf("pcs_tx%0d slot %0d left at transmit position %0.2f, off by more than %0d slots",
-                         channel, slot_position[channel], reference, RELEASE_TOLERANCE));
+                         channel, slot_position[channel], reference + line_shift[channel], RELEASE_TOLERANCE));
         end
         if (header && (slot_position[channel] == grant.start) && !relaxed) begin
           if (error < release_low) begin
@@ -1132,8 +1254,12 @@
       end
       idle_in_burst[channel]++;
       if (!holdoff_due[channel] && strict_holdoff && !cut) begin
-        fail($sformatf("pcs_tx%0d idle at %0d inside a burst with no \"no data\" answer before it",
-                       channel, slot_position[channel]));
+        if (split_open(channel, slot_position[channel])) begin
+          split_idle[channel] = 1'b1;
+        end else begin
+          fail($sformatf("pcs_tx%0d idle at %0d inside a burst with no \"no data\" answer before it",
+                         channel, slot_position[channel]));
+        end
       end
     endfunction
 
@@ -1186,6 +1312,17 @@
     // order of each link across both lanes, and nothing answered left behind
     function void settle(input bit complete, input bit check_order, output longint lost_quanta);
       lost_quanta = 0;
+
+      // a load back must have ended the burst being built at the allocator's position
+      for (int channel = 0; channel < 2; channel++) begin
+        if (split_rule[channel] == 2) begin
+          settle_fail($sformatf("pcs_tx%0d burst did not end with an idle between %0d and %0d after the load back",
+                                channel, split_low[channel], split_high[channel]));
+        end
+        split_rule[channel] = 0;
+        resume_at[channel] = -1;
+        resume_due[channel] = 1'b0;
+      end
       if (complete) begin
         foreach (links[key]) begin
           if (links[key].requests != links[key].header_slots) begin
diff -ruN a/tb/mcrs_tb.sv b/tb/mcrs_tb.sv
--- a/tb/mcrs_tb.sv
+++ b/tb/mcrs_tb.sv
@@ -147,6 +147,12 @@
   longint       load_driven;
   bit           grants_paused;
 
+  // time load taken at a given position, relative to the position it replaces
+  bit           load_relative;
+  longint       load_at;
+  longint       load_step;
+  longint       load_replaced;
+
   // reset tracking
   int           core_reset_cycles;
   bit           core_reset_acted;
@@ -167,6 +173,7 @@
   // checkpoint baseline
   longint       baseline[COUNTER_COUNT];
   count_range   discards_expected;
+  count_range   lane_discards[2];
   count_range   underruns_expected;
   count_range   timeouts_expected;
   count_range   extra_lost[2];
@@ -419,10 +426,28 @@
 
     // a load sampled at this edge sets the position from here on, from the third edge after a core reset
     if ((grant_time_load === 1'b1) && (rst_core_n === 1'b1) && (core_release_edges >= 2)) begin
+      if (ref_valid) begin
+        tx.time_load(reference_at($realtime) - real'(load_driven));
+      end
       ref_valid = 1'b1;
       ref_value = load_driven;
       ref_time_ns = $realtime;
     end
+
+    // Drive a relative load only where the count does not step at the sampling edge, so the position it
+    // replaces is the same whichever side of that edge it is read.
+    if (load_relative && ref_valid && (load_cycles == 0)) begin
+      longint here;
+      longint sampled;
+      here = longint'($floor(reference_at($realtime)));
+      sampled = longint'($floor(reference_at($realtime + 1.0)));
+      if ((sampled == here) && (sampled >= load_at)) begin
+        load_replaced = sampled;
+        load_value = sampled + load_step;
+        load_cycles = 1;
+        load_relative = 1'b0;
+      end
+    end
     if (load_cycles > 0) begin
       load_driven = load_value;
       grant_time_load <= 1'b1;
@@ -739,6 +764,8 @@
     ref_valid = 1'b0;
     clear_tx_counts();
     discards_expected.clear();
+    lane_discards[0].clear();
+    lane_discards[1].clear();
     underruns_expected.clear();
     timeouts_expected.clear();
   endtask
@@ -1098,9 +1125,10 @@
       for (int index = 0; index < tx.grants[channel].size(); index++) begin
         tx_grant grant;
         grant = tx.grants[channel][index];
-        if (!grant.late && !grant.cut && !grant.relaxed && (grant.slots != grant.length)) begin
-          tx.settle_fail($sformatf("grant of channel %0d at %0d for %0d slots sent %0d slots", channel,
-                            grant.start, grant.length, grant.slots));
+        if (!grant.late && !grant.cut && !grant.relaxed && (grant.slots + grant.skipped != grant.length)) begin
+          tx.settle_fail($sformatf("grant of channel %0d at %0d for %0d slots sent %0d slots%s", channel,
+                            grant.start, grant.length, grant.slots,
+                            (grant.skipped != 0) ? $sformatf(" and left %0d idle", grant.skipped) : ""));
         end
       end
       tx.grants[channel].delete();
@@ -1110,9 +1138,11 @@
     for (int channel = 0; channel < 2; channel++) begin
       expected[channel ? TX_GRANTS1 : TX_GRANTS0] = exact(tx.grants_taken[channel]);
       expected[channel ? TX_UNDERRUNS1 : TX_UNDERRUNS0] = underruns_expected;
-      expected[channel ? TX_DISCARDS1 : TX_DISCARDS0] = discards_expected;
-      expected[channel ? TX_ENVELOPES1 : TX_ENVELOPES0] = between(tx.headers_seen[channel],
-                                                                  tx.headers_seen[channel] + discards_expected.high);
+      expected[channel ? TX_DISCARDS1 : TX_DISCARDS0] = between(discards_expected.low + lane_discards[channel].low,
+                                                                discards_expected.high + lane_discards[channel].high);
+      expected[channel ? TX_ENVELOPES1 : TX_ENVELOPES0] =
+        between(tx.headers_seen[channel],
+                tx.headers_seen[channel] + discards_expected.high + lane_discards[channel].high);
       expected[channel ? RX_HEADERS1 : RX_HEADERS0] = rx_lane[channel].headers;
       expected[channel ? RX_CRC_ERRORS1 : RX_CRC_ERRORS0] = rx_lane[channel].crc_errors;
       expected[channel ? RX_POSITION_ERRORS1 : RX_POSITION_ERRORS0] = rx_lane[channel].position_errors;
@@ -1189,6 +1219,8 @@
     clear_tx_counts();
     tx.nodata_answers = 0;
     discards_expected.clear();
+    lane_discards[0].clear();
+    lane_discards[1].clear();
     underruns_expected.clear();
     timeouts_expected.clear();
     tx_complete = 1'b1;
@@ -2235,6 +2267,594 @@
     checkpoint("registers");
   endtask
 
+  // ---------------------------------------------------------------- runs: time loads
+
+  // Where a channel stands when the time is loaded at position T. In full traffic the allocator waits at a
+  // lead of 224, so it is about to build T + 224, and a burst-end idle after a load back is looked for from
+  // FRONTIER_LOW to FRONTIER_HIGH past T.
+  typedef enum int {
+    POINT_IDLE, POINT_LONG, POINT_FIRST, POINT_RELEASED, POINT_LAST, POINT_BEGUN, POINT_BUFFERED, POINT_ABUT,
+    POINT_END, POINT_PAST_END, POINT_NEAR, POINT_SHORT, POINT_END_ABUT, POINT_LONG_ABUT, POINT_LONG_NEXT
+  } point_t;
+
+  localparam longint FRONTIER_LOW = 222;
+  localparam longint FRONTIER_HIGH = 226;
+  localparam longint HALF_MODULUS = 64'd1 << 19;
+
+  int case_count;
+  longint case_at;
+
+  function automatic string point_name(input point_t point);
+    case (point)
+      POINT_IDLE:     return "idle";
+      POINT_LONG:     return "inside a long burst";
+      POINT_FIRST:    return "at a burst's first slot";
+      POINT_RELEASED: return "burst released, its header not yet out";
+      POINT_LAST:     return "at a burst's last slot";
+      POINT_BEGUN:    return "grant begun by the allocator";
+      POINT_BUFFERED: return "50-slot burst buffered 150 ahead";
+      POINT_ABUT:     return "allocator between abutting grants";
+      POINT_END:      return "allocator at a grant's last slot";
+      POINT_NEAR:     return "50-slot burst buffered 150 ahead, nothing queued";
+      POINT_SHORT:    return "allocator in a grant that ends 250 ahead";
+      POINT_END_ABUT: return "allocator at a grant's last slot, an abutting grant next";
+      POINT_LONG_ABUT: return "inside a long burst that an abutting grant continues at 250";
+      POINT_LONG_NEXT: return "inside a long burst that ends at 250, the next grant at 280";
+      default:        return "allocator just past a grant's last slot";
+    endcase
+  endfunction
+
+  // grants of one channel around the load position, as start and end offsets
+  task automatic place_point(input int channel, input point_t point, input longint at);
+    longint bounds[$];
+    logic [15:0] llid;
+    case (point)
+      POINT_IDLE:     bounds = '{-640, -300, 420, 700};
+      POINT_LONG:     bounds = '{-600, 600};
+      POINT_FIRST:    bounds = '{-640, -300, 0, 600};
+      POINT_RELEASED: bounds = '{-640, -300, 2, 600};
+      POINT_LAST:     bounds = '{-400, 1, 100, 600};
+      POINT_BEGUN:    bounds = '{-640, -300, 100, 600};
+      POINT_BUFFERED: bounds = '{-500, -200, 150, 200, 400, 600};
+      POINT_ABUT:     bounds = '{-300, 224, 224, 600};
+      POINT_END:      bounds = '{-300, 225, 400, 600};
+      POINT_NEAR:     bounds = '{-500, -200, 150, 200};
+      POINT_SHORT:    bounds = '{-300, 250};
+      POINT_END_ABUT: bounds = '{-300, 225, 225, 600};
+      POINT_LONG_ABUT: bounds = '{-600, 250, 250, 600};
+      POINT_LONG_NEXT: bounds = '{-600, 250, 280, 600};
+      default:        bounds = '{-300, 224, 400, 600};
+    endcase
+    for (int index = 0; index < bounds.size(); index += 2) begin
+      llid = 16'h3000 + 16 * (case_count % 200) + 8 * channel + index / 2;
+      offer(make_grant(channel, at + bounds[index], int'(bounds[index + 1] - bounds[index]), llid));
+    end
+  endtask
+
+  // positions of the allocator's window that a channel's grants cover
+  function automatic int frontier_cover(input int channel, input longint at);
+    int covered;
+    covered = 0;
+    for (longint position = at + FRONTIER_LOW; position <= at + FRONTIER_HIGH; position++) begin
+      if (tx.covering(channel, position) != null) begin
+        covered++;
+      end
+    end
+    return covered;
+  endfunction
+
+  // Expectations for a load back that leaves the allocator lead_low to lead_high ahead. Up to 256 it waits
+  // and nothing is split. From 257 it ends the burst it is building at its own position, which must happen
+  // where the channel's grants cover the whole window and may happen where they cover part of it.
+  function automatic void expect_load_back(input int channel, input longint at, input longint lead_low,
+                                           input longint lead_high);
+    int covered;
+    int rule;
+    covered = frontier_cover(channel, at);
+    rule = 0;
+    if ((lead_high > GRANT_LEAD) && (covered > 0)) begin
+      rule = ((lead_low > GRANT_LEAD) && (covered == FRONTIER_HIGH - FRONTIER_LOW + 1)) ? 2 : 1;
+    end
+    tx.expect_split(channel, rule, at + FRONTIER_LOW, at + FRONTIER_HIGH);
+  endfunction
+
+  // Expectations for a load back of back positions that leaves the allocator 2^19 or more ahead, so the
+  // position has passed the walk. A burst already released finishes and the grant being built is cut. A
+  // queued grant whose start now lies behind the position is late with every slot passed. A buffered burst
+  // whose start lies behind the position, read the shorter way round, is discarded with its envelopes, and
+  // one whose start is still ahead is kept.
+  function automatic void expect_passed(input int channel, input longint at, input longint back);
+    longint chain_start;
+    longint previous_end;
+    chain_start = 0;
+    previous_end = 0;
+    for (int index = 0; index < tx.grants[channel].size(); index++) begin
+      tx_grant grant;
+      longint built;
+      grant = tx.grants[channel][index];
+      if ((index == 0) || (grant.start != previous_end)) begin
+        chain_start = grant.start;
+      end
+      previous_end = grant.finish();
+      grant.dropped = 1'b1;
+      if (grant.start > at + FRONTIER_HIGH) begin
+        if (((grant.start - at + back) & (POSITION_MODULUS - 1)) >= HALF_MODULUS) begin
+          grant.late = 1'b1;
+          tx.late_grants.add(1'b1);
+        end
+        continue;
+      end
+      if (grant.finish() > at + FRONTIER_LOW) begin
+        grant.cut = 1'b1;
+        if (grant.start >= at + FRONTIER_LOW) begin
+          tx.late_grants.add(1'b0);
+        end
+      end
+
+      // bursts that were not released when the load came
+      if (chain_start > at - RELEASE_FLIGHT) begin
+        if (((chain_start - at + back) & (POSITION_MODULUS - 1)) >= HALF_MODULUS) begin
+          built = ((grant.finish() < at + FRONTIER_HIGH) ? grant.finish() : at + FRONTIER_HIGH) - grant.start;
+          grant.cut = 1'b1;
+          if ((grant.start == chain_start) && (chain_start >= at + RELEASE_FLIGHT) &&
+              (chain_start < at + FRONTIER_LOW)) begin
+            lane_discards[channel].low++;
+          end
+          lane_discards[channel].high += (built + ENVELOPE_MAX_DEFAULT) / (ENVELOPE_MAX_DEFAULT + 1) + 1;
+        end else if (!grant.cut) begin
+          grant.dropped = 1'b0;
+        end
+      end
+    end
+  endfunction
+
+  // wait for the position at, then load the time step positions away from the position it replaces
+  task automatic load_relative_at(input longint at, input longint step);
+    load_at = at;
+    load_step = step;
+    load_relative = 1'b1;
+    wait (!load_relative);
+    wait (load_cycles == 0);
+    wait_core(3);
+    note($sformatf("transmit position %0d loaded with %0d (%0d modulo 2^20), %s %0d", load_replaced, load_value,
+                   load_value & (POSITION_MODULUS - 1), (step < 0) ? "back by" : "forward by",
+                   (step < 0) ? -step : step));
+  endtask
+
+  // One case: grants of both channels around position at, a load of step positions there and, unless second
+  // is 0, a load of second positions 20 positions later, then one grant on each channel in the new count and
+  // a checkpoint.
+  task automatic load_case(input point_t point0, input point_t point1, input longint step, input longint second);
+    longint at;
+    longint back;
+    longint after;
+    longint counted[COUNTER_COUNT];
+    longint splits_before[2];
+    string label;
+    case_count++;
+    splits_before[0] = tx.splits[0];
+    splits_before[1] = tx.splits[1];
+    label = $sformatf("case %0d, channel 0 %s, channel 1 %s, %s %0d", case_count, point_name(point0),
+                      point_name(point1), (step < 0) ? "back" : "forward", (step < 0) ? -step : step);
+    if (second != 0) begin
+      label = $sformatf("%s, then %s %0d 20 later", label, (second < 0) ? "back" : "forward",
+                        (second < 0) ? -second : second);
+    end
+    note(label);
+    at = position_now() + 900;
+    case_at = at;
+    place_point(0, point0, at);
+    place_point(1, point1, at);
+    wait (grant_offers.size() == 0);
+    wait_core(10);
+
+    // the first load, read modulo 2^20 as the block reads it
+    back = (-step) & (POSITION_MODULUS - 1);
+    if (back + AHEAD - 1 >= HALF_MODULUS) begin
+      for (int channel = 0; channel < 2; channel++) begin
+        expect_passed(channel, at, back);
+      end
+      tx_complete = (lane_discards[0].high + lane_discards[1].high == 0);
+      load_relative_at(at, step);
+    end else if ((back + AHEAD <= GRANT_LEAD) && (second < 0)) begin
+      // the allocator waits after the first load back, so the second decides
+      for (int channel = 0; channel < 2; channel++) begin
+        expect_load_back(channel, at, 0, 0);
+      end
+      load_relative_at(at, step);
+      for (int channel = 0; channel < 2; channel++) begin
+        expect_load_back(channel, at, AHEAD - 1 + back - 20 - second, AHEAD + back - 20 - second);
+      end
+    end else begin
+      for (int channel = 0; channel < 2; channel++) begin
+        expect_load_back(channel, at, AHEAD - 1 + back, AHEAD + back);
+      end
+      load_relative_at(at, step);
+    end
+    after = at + step;
+    if (second != 0) begin
+      load_relative_at(at + step + 20, second);
+      after += 20 + second;
+    end
+
+    // one grant on each channel after the loads, in the new count and after the channel's grants near it
+    for (int channel = 0; channel < 2; channel++) begin
+      longint start;
+      start = after + 300;
+      for (int index = 0; index < tx.grants[channel].size(); index++) begin
+        longint finish;
+        finish = tx.grants[channel][index].finish();
+        if ((finish > start) && (finish - after < HALF_MODULUS / 2)) begin
+          start = finish;
+        end
+      end
+      offer(make_grant(channel, start + 16, 100, 16'h3F00 + channel));
+    end
+    counted = baseline;
+    checkpoint(label);
+    note($sformatf("case %0d: TX_DISCARDS %0d/%0d, TX_LATE_GRANTS %0d, TX_UNDERRUNS %0d/%0d, bursts split %0d/%0d",
+                   case_count, baseline[TX_DISCARDS0] - counted[TX_DISCARDS0],
+                   baseline[TX_DISCARDS1] - counted[TX_DISCARDS1], baseline[TX_LATE_GRANTS] - counted[TX_LATE_GRANTS],
+                   baseline[TX_UNDERRUNS0] - counted[TX_UNDERRUNS0], baseline[TX_UNDERRUNS1] - counted[TX_UNDERRUNS1],
+                   tx.splits[0] - splits_before[0], tx.splits[1] - splits_before[1]));
+  endtask
+
+  // one case for each load back in backs, at the same pair of points
+  task automatic load_sweep(input point_t point0, input point_t point1, input longint backs[$]);
+    foreach (backs[index]) begin
+      load_case(point0, point1, -backs[index], 0);
+    end
+  endtask
+
+  // ---------------------------------------------------------------- run: time_load_back
+
+  // Loads back with channel 1 in a long burst, at points where channel 0 has no burst on the line. The
+  // buffered burst takes every load, because its start crosses 256 ahead between 100 and 120. Each other
+  // point takes one load that leaves the allocator waiting, the load of 33 and two that split.
+  task automatic run_time_load_back();
+    start_bench(longint'($urandom_range(900000, 1000)), 0.0, 1, 100.0, 100.0, POSITION_MODULUS - 60000);
+    load_sweep(POINT_BUFFERED, POINT_LONG, '{1, 20, 33, 100, 120, 224, 256, 257, 1000});
+    load_sweep(POINT_IDLE, POINT_LONG, '{1, 33, 120, 257});
+    load_sweep(POINT_END, POINT_LONG, '{20, 33, 224, 1000});
+    load_sweep(POINT_PAST_END, POINT_LONG, '{1, 33, 100, 256});
+    load_sweep(POINT_ABUT, POINT_LONG, '{20, 33, 120, 1000});
+  endtask
+
+  // ---------------------------------------------------------------- run: time_load_burst
+
+  // loads back while both channels have a burst on the line, then the other points on channel 1
+  task automatic run_time_load_burst();
+    start_bench(longint'($urandom_range(900000, 1000)), 0.0, 1, 100.0, 100.0, longint'($urandom_range(900000, 1000)));
+    load_sweep(POINT_LONG, POINT_LONG, '{1, 33, 224, 1000});
+    load_sweep(POINT_FIRST, POINT_LONG, '{20, 33, 100, 257});
+    load_sweep(POINT_RELEASED, POINT_LONG, '{1, 33, 120, 256});
+    load_sweep(POINT_LONG, POINT_FIRST, '{33, 1000});
+    load_sweep(POINT_LONG, POINT_ABUT, '{33, 257});
+    load_sweep(POINT_LONG, POINT_BUFFERED, '{100, 257});
+    load_sweep(POINT_LONG, POINT_END, '{33, 1000});
+  endtask
+
+  // ---------------------------------------------------------------- run: time_load_pairs
+
+  // two loads back of 32, 20 positions apart
+  task automatic run_time_load_pairs();
+    point_t points[6];
+    point_t others[3];
+    start_bench(longint'($urandom_range(900000, 1000)), 0.0, 1, 100.0, 100.0, 40);
+    points = '{POINT_IDLE, POINT_LONG, POINT_FIRST, POINT_BUFFERED, POINT_ABUT, POINT_END};
+    foreach (points[point]) begin
+      load_case(points[point], POINT_LONG, -32, -32);
+    end
+    others = '{POINT_FIRST, POINT_ABUT, POINT_END};
+    foreach (others[point]) begin
+      load_case(POINT_LONG, others[point], -32, -32);
+    end
+  endtask
+
+  // ---------------------------------------------------------------- run: time_load_wide
+
+  // loads of about half the count either way, and loads back that leave a buffered burst just inside and
+  // just outside 2^19 before a forward load brings it close again
+  task automatic run_time_load_wide();
+    point_t points[8];
+    point_t few[3];
+
+    // the bench counts positions without wrapping, so start high enough for eight loads back of 2^19 - 1
+    start_bench(longint'($urandom_range(900000, 1000)), 0.0, 1, 100.0, 100.0,
+                8 * POSITION_MODULUS + longint'($urandom_range(900000, 1000)));
+    points = '{POINT_IDLE, POINT_LONG, POINT_FIRST, POINT_LAST, POINT_BEGUN, POINT_BUFFERED, POINT_ABUT, POINT_END};
+    foreach (points[point]) begin
+      load_case(points[point], POINT_LONG, -(HALF_MODULUS - 1), 0);
+    end
+    few = '{POINT_IDLE, POINT_BEGUN, POINT_BUFFERED};
+    foreach (few[point]) begin
+      load_case(few[point], POINT_LONG, HALF_MODULUS - 1, 0);
+    end
+    few = '{POINT_LONG, POINT_BEGUN, POINT_ABUT};
+    foreach (few[point]) begin
+      load_case(few[point], POINT_LONG, HALF_MODULUS, 0);
+    end
+    load_case(POINT_LONG, POINT_BEGUN, HALF_MODULUS + 1, 0);
+    load_case(POINT_BUFFERED, POINT_LONG, HALF_MODULUS + 1, 0);
+    load_case(POINT_BEGUN, POINT_ABUT, HALF_MODULUS + 1, 0);
+
+    // the buffered burst starts 150 ahead, so it is left 2^19 - 1 and 2^19 ahead
+    load_case(POINT_BUFFERED, POINT_LONG, -(HALF_MODULUS - 151), HALF_MODULUS - 211);
+    load_case(POINT_BUFFERED, POINT_LONG, -(HALF_MODULUS - 150), HALF_MODULUS - 210);
+
+    // the largest load back that keeps every burst buffered within 256 of the position
+    load_case(POINT_NEAR, POINT_NEAR, -(HALF_MODULUS - 257), HALF_MODULUS - 317);
+  endtask
+
+  // ---------------------------------------------------------------- run: time_load_keep
+
+  // loads back with no grant begun on either channel, so buffered bursts wait for their start in the new
+  // count and a burst is ended only at its grant's last slot
+  task automatic run_time_load_keep();
+    start_bench(longint'($urandom_range(900000, 1000)), 0.0, 1, 100.0, 100.0, longint'($urandom_range(900000, 1000)));
+    load_sweep(POINT_BUFFERED, POINT_IDLE, '{33, 257});
+    load_sweep(POINT_IDLE, POINT_BUFFERED, '{33, 257});
+    load_sweep(POINT_END, POINT_BUFFERED, '{33, 257});
+    load_sweep(POINT_PAST_END, POINT_END, '{33, 257});
+  endtask
+
+  // ---------------------------------------------------------------- run: time_load_far
+
+  // Loads back of 300,000 and of 2^19 - 257 while a grant is being built, each brought back 20 positions later
+  // to a net load back of 60. At the second, every grant ends within 256 of the position, so each stays short
+  // of 2^19 ahead.
+  task automatic run_time_load_far();
+    start_bench(longint'($urandom_range(900000, 1000)), 0.0, 1, 100.0, 100.0,
+                POSITION_MODULUS + longint'($urandom_range(900000, 1000)));
+    load_case(POINT_BUFFERED, POINT_LONG, -300000, 299940);
+    load_case(POINT_SHORT, POINT_SHORT, -(HALF_MODULUS - 257), HALF_MODULUS - 317);
+  endtask
+
+  // ---------------------------------------------------------------- run: time_load_resume
+
+  // loads back while the allocator builds a grant whose first part is still buffered, so that part and the
+  // rest of the grant leave one after the other in the new count
+  task automatic run_time_load_resume();
+    longint backs[7];
+    longint few[4];
+    point_t points[2];
+    start_bench(longint'($urandom_range(900000, 1000)), 0.0, 1, 100.0, 100.0, longint'($urandom_range(900000, 1000)));
+    backs = '{33, 100, 120, 224, 256, 257, 1000};
+    points = '{POINT_BEGUN, POINT_LAST};
+    foreach (points[point]) begin
+      foreach (backs[index]) begin
+        load_case(points[point], POINT_LONG, -backs[index], 0);
+      end
+    end
+    few = '{33, 100, 257, 1000};
+    foreach (points[point]) begin
+      foreach (few[index]) begin
+        load_case(POINT_LONG, points[point], -few[index], 0);
+      end
+    end
+    load_case(POINT_BEGUN, POINT_LONG, -32, -32);
+    load_case(POINT_LAST, POINT_LONG, -32, -32);
+    load_case(POINT_LONG, POINT_BEGUN, -32, -32);
+
+    // the allocator at the last slot of a grant that an abutting grant continues
+    for (int channel = 0; channel < 2; channel++) begin
+      resume_across_case(channel, 300);
+      resume_across_case(channel, 1000);
+    end
+  endtask
+
+  // A load back that lands while the allocator builds the last slot of a grant, at + 224, that an abutting grant
+  // continues. The idle takes that slot, the abutting grant leaves its first two slots idle and opens with a
+  // header at its third, and it is not late.
+  task automatic resume_across_case(input int channel, input longint back);
+    longint splits_before;
+    longint late_before;
+    longint at;
+    late_before = baseline[TX_LATE_GRANTS];
+    splits_before = tx.splits[channel];
+    tx.split_at[channel] = -1;
+    tx.resumed_at[channel] = -1;
+    if (channel == 0) begin
+      load_case(POINT_END_ABUT, POINT_LONG, -back, 0);
+    end else begin
+      load_case(POINT_LONG, POINT_END_ABUT, -back, 0);
+    end
+    at = case_at;
+    note($sformatf("case %0d: pcs_tx%0d split at %0d, resumed at %0d, the abutting grant starts at %0d", case_count,
+                   channel, tx.split_at[channel], tx.resumed_at[channel], at + 225));
+    if (tx.splits[channel] - splits_before != 1) begin
+      bench_fail($sformatf("pcs_tx%0d split %0d times at the load back of %0d, expected once", channel,
+                           tx.splits[channel] - splits_before, back));
+    end
+    if (tx.split_at[channel] != at + 224) begin
+      bench_fail($sformatf("pcs_tx%0d split idle at %0d, expected at the grant's last slot %0d", channel,
+                           tx.split_at[channel], at + 224));
+    end
+    if (tx.resumed_at[channel] != at + 227) begin
+      bench_fail($sformatf("pcs_tx%0d abutting grant at %0d opened at %0d, expected its third slot %0d", channel,
+                           at + 225, tx.resumed_at[channel], at + 227));
+    end
+    if (((baseline[TX_LATE_GRANTS] - late_before) & 64'hFFFF_FFFF) != 0) begin
+      bench_fail($sformatf("TX_LATE_GRANTS rose by %0d at the load back of %0d",
+                           (baseline[TX_LATE_GRANTS] - late_before) & 64'hFFFF_FFFF, back));
+    end
+  endtask
+
+  // ---------------------------------------------------------------- run: time_load_forward
+
+  // Forward loads of 193 and 194 leave the allocator 31 and 30 ahead, so it jumps to p + 1 or p + 2, and the
+  // begun grant goes on from there. Loads of 100 leave it stepping, and loads of 300 pass the first slot of the
+  // grant after the one being built.
+  task automatic run_time_load_forward();
+    start_bench(longint'($urandom_range(900000, 1000)), 0.0, 1, 100.0, 100.0, longint'($urandom_range(900000, 1000)));
+    forward_case(POINT_LONG, 193, 0);
+    forward_case(POINT_LONG, 194, 0);
+    forward_case(POINT_ABUT, 100, 0);
+    forward_case(POINT_ABUT, 300, 2);
+    forward_case(POINT_LONG_ABUT, 100, 0);
+    forward_case(POINT_LONG_ABUT, 300, 2);
+    forward_case(POINT_LONG_NEXT, 300, 2);
+  endtask
+
+  // The begun grant's first part is still buffered, so it is discarded and the rest must open a burst on the
+  // line at the slot the jump reaches.
+  task automatic run_time_load_forward_begun();
+    start_bench(longint'($urandom_range(900000, 1000)), 0.0, 1, 100.0, 100.0, longint'($urandom_range(900000, 1000)));
+    forward_case(POINT_BEGUN, 193, 0);
+    forward_case(POINT_BEGUN, 194, 0);
+  endtask
+
+  // One forward load of step positions at the same point on both channels. Where the lead falls below
+  // MIN_AHEAD, the allocator ends the burst it builds with an idle at p = at + 224 and jumps to the position
+  // plus MIN_AHEAD. The position may step once between the load and the jump, so the jump lands at
+  // at + step + 32 or one later. Every granted position is built once (a header or a MAC request) except the
+  // idle at p and the positions jumped over, whatever then happens to the bursts in the buffer.
+  task automatic forward_case(input point_t point, input longint step, input int late_expected);
+    longint at;
+    longint p;
+    longint late_before;
+    longint envelopes_before[2];
+    longint asked_before[2][$];
+    tx_grant case_grants[2][$];
+    tx_grant begun[2];
+    bit jumps;
+    bit on_line;
+    string label;
+    case_count++;
+    label = $sformatf("case %0d, both channels %s, forward %0d", case_count, point_name(point), step);
+    note(label);
+    at = position_now() + 900;
+    case_at = at;
+    p = at + AHEAD;
+    jumps = (AHEAD - step < MIN_AHEAD);
+    on_line = (point != POINT_BEGUN);
+    place_point(0, point, at);
+    place_point(1, point, at);
+    wait (grant_offers.size() == 0);
+    wait_core(10);
+
+    // what the load leaves to the line
+    for (int channel = 0; channel < 2; channel++) begin
+      tx.expect_split(channel, (jumps && on_line) ? 2 : 0, p, p);
+      tx.split_at[channel] = -1;
+      begun[channel] = tx.covering(channel, p);
+      for (int index = 0; index < tx.grants[channel].size(); index++) begin
+        tx_grant grant;
+        grant = tx.grants[channel][index];
+        case_grants[channel].push_back(grant);
+        asked_before[channel].push_back(tx.link(grant.llid).asked);
+        if (jumps && (grant.finish() > p)) begin
+          grant.cut = 1'b1;
+          lane_discards[channel].high += grant.length;
+        end
+      end
+      envelopes_before[channel] = baseline[channel ? TX_ENVELOPES1 : TX_ENVELOPES0];
+    end
+    if (jumps || (point == POINT_LONG_NEXT)) begin
+      tx_complete = 1'b0;
+    end
+    if (point == POINT_LONG_NEXT) begin
+      lane_discards[0].high += 320;
+      lane_discards[1].high += 320;
+    end
+    for (int count = 0; count < late_expected; count++) begin
+      tx.late_grants.add(1'b1);
+    end
+    late_before = baseline[TX_LATE_GRANTS];
+    load_relative_at(at, step);
+    tx.opened_at[0] = -1;
+    tx.opened_at[1] = -1;
+
+    // one grant on each channel in the new count, after the case's grants
+    for (int channel = 0; channel < 2; channel++) begin
+      tx_grant after;
+      after = make_grant(channel, at + step + 1000, 100, 16'h3F00 + channel);
+      case_grants[channel].push_back(after);
+      asked_before[channel].push_back(tx.link(after.llid).asked);
+      offer(after);
+    end
+    checkpoint(label);
+
+    // exact outcome of the jump on each channel
+    for (int channel = 0; channel < 2; channel++) begin
+      longint built;
+      longint expected_low;
+      longint expected_high;
+      longint envelopes;
+      envelopes = (baseline[channel ? TX_ENVELOPES1 : TX_ENVELOPES0] - envelopes_before[channel]) & 64'hFFFF_FFFF;
+      built = envelopes;
+      expected_low = 0;
+      for (int index = 0; index < case_grants[channel].size(); index++) begin
+        built += tx.link(case_grants[channel][index].llid).asked - asked_before[channel][index];
+        expected_low += case_grants[channel][index].length;
+      end
+      expected_high = expected_low;
+      if (jumps) begin
+        for (longint position = p; position < at + step + MIN_AHEAD; position++) begin
+          for (int index = 0; index < case_grants[channel].size(); index++) begin
+            if ((position >= case_grants[channel][index].start) && (position < case_grants[channel][index].finish())) begin
+              expected_low--;
+              expected_high--;
+            end
+          end
+        end
+        for (int index = 0; index < case_grants[channel].size(); index++) begin
+          if ((at + step + MIN_AHEAD >= case_grants[channel][index].start) &&
+              (at + step + MIN_AHEAD < case_grants[channel][index].finish())) begin
+            expected_low--;
+          end
+        end
+
+        // A grant whose end the jump passes is taken off its queue at the step that lands, and that step may
+        // build nothing.
+        for (int index = 0; index < case_grants[channel].size(); index++) begin
+          if ((case_grants[channel][index].finish() > p + 1) &&
+              (case_grants[channel][index].finish() <= at + step + MIN_AHEAD + 1)) begin
+            expected_low--;
+          end
+        end
+      end
+      note($sformatf("case %0d: pcs_tx%0d split at %0d, first burst after the load opened at %0d, %0d positions built, %0d envelopes",
+                     case_count, channel, tx.split_at[channel], tx.opened_at[channel], built, envelopes));
+      if ((built < expected_low) || (built > expected_high)) begin
+        bench_fail($sformatf("pcs_tx%0d built %0d granted positions after the forward load of %0d, expected %0d..%0d",
+                             channel, built, step, expected_low, expected_high));
+      end
+      if (jumps && on_line && (tx.split_at[channel] != p)) begin
+        bench_fail($sformatf("pcs_tx%0d burst ended at %0d after the forward load of %0d, expected an idle at %0d",
+                             channel, tx.split_at[channel], step, p));
+      end
+      if (jumps && !on_line) begin
+        longint jump;
+        jump = tx.opened_at[channel];
+        if ((jump != at + step + MIN_AHEAD) && (jump != at + step + MIN_AHEAD + 1)) begin
+          bench_fail($sformatf("pcs_tx%0d begun grant went on at %0d after the forward load of %0d, expected %0d or %0d",
+                               channel, jump, step, at + step + MIN_AHEAD, at + step + MIN_AHEAD + 1));
+        end else if (begun[channel].slots != begun[channel].finish() - jump) begin
+          bench_fail($sformatf("pcs_tx%0d begun grant sent %0d slots from %0d, expected %0d", channel,
+                               begun[channel].slots, jump, begun[channel].finish() - jump));
+        end
+      end
+    end
+    if (((baseline[TX_LATE_GRANTS] - late_before) & 64'hFFFF_FFFF) != late_expected) begin
+      bench_fail($sformatf("TX_LATE_GRANTS rose by %0d at the forward load of %0d, expected %0d",
+                           (baseline[TX_LATE_GRANTS] - late_before) & 64'hFFFF_FFFF, step, late_expected));
+    end
+  endtask
+
+  // ---------------------------------------------------------------- run: time_load_32
+
+  // a load back of 32, which leaves the allocator waiting, at every point with channel 1 in a long burst
+  task automatic run_time_load_32();
+    point_t points[9];
+    start_bench(longint'($urandom_range(900000, 1000)), 0.0, 1, 100.0, 100.0, longint'($urandom_range(900000, 1000)));
+    points = '{POINT_IDLE, POINT_LONG, POINT_FIRST, POINT_LAST, POINT_BEGUN, POINT_BUFFERED, POINT_ABUT, POINT_END,
+               POINT_PAST_END};
+    foreach (points[point]) begin
+      load_case(points[point], POINT_LONG, -32, 0);
+    end
+  endtask
+
   // ---------------------------------------------------------------- run processes
 
   bit run_go;
@@ -2336,6 +2956,86 @@
     end
   end
 
+  initial begin
+    wait (run_go);
+    if (test_name == "time_load_back") begin
+      run_time_load_back();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "time_load_burst") begin
+      run_time_load_burst();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "time_load_pairs") begin
+      run_time_load_pairs();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "time_load_wide") begin
+      run_time_load_wide();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "time_load_resume") begin
+      run_time_load_resume();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "time_load_forward") begin
+      run_time_load_forward();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "time_load_forward_begun") begin
+      run_time_load_forward_begun();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "time_load_32") begin
+      run_time_load_32();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "time_load_keep") begin
+      run_time_load_keep();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "time_load_far") begin
+      run_time_load_far();
+      run_done = 1'b1;
+    end
+  end
+
   // ---------------------------------------------------------------- main
 
   initial begin
@@ -2348,6 +3048,8 @@
     rx_lane[0].llids = '{16'h0A01, 16'h0A02, 16'h0A03};
     rx_lane[1].llids = '{16'h0B01, 16'h0B02, 16'h0A01};
     discards_expected = new();
+    lane_discards[0] = new();
+    lane_discards[1] = new();
     underruns_expected = new();
     timeouts_expected = new();
     extra_lost[0] = new();
@@ -2429,7 +3131,9 @@
 
     note("start");
     if (!(test_name inside {"workload", "zero_skew", "skew", "rx_errors", "rx_outage", "reset_core", "reset_tx",
-                            "reset_rx_reg", "grants", "tx_phases", "tx_links", "registers"})) begin
+                            "reset_rx_reg", "grants", "tx_phases", "tx_links", "registers", "time_load_back",
+                            "time_load_burst", "time_load_pairs", "time_load_wide", "time_load_keep",
+                            "time_load_far", "time_load_resume", "time_load_forward", "time_load_forward_begun", "time_load_32"})) begin
       bench_fail($sformatf("unknown test %s", test_name));
     end
     run_go = 1'b1;
@@ -2446,8 +3150,12 @@
 
   // watchdog
   initial begin
+    string name;
     if (!$value$plusargs("watchdog_us=%f", watchdog_ns)) begin
       watchdog_ns = 400.0;
+      if ($value$plusargs("test=%s", name) && (name.substr(0, 8) == "time_load")) begin
+        watchdog_ns = 1000.0;
+      end
     end
     watchdog_ns *= 1000.0;
     #(watchdog_ns);
