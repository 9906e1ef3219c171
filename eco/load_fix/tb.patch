diff -ruN a/tb/mcrs_model.sv b/tb/mcrs_model.sv
--- a/tb/mcrs_model.sv
+++ b/tb/mcrs_model.sv
@@ -22,6 +22,7 @@
   localparam int RELEASE_TOLERANCE = 2;
   localparam int RELEASE_FLIGHT = 8;
   localparam int SPLIT_GAP = 2;
+  localparam int LEAD_TOLERANCE = 2;
   localparam int ANSWERS_IN_FLIGHT = 3;
   localparam real POSITIONS_PER_NS = 0.390625;
 
@@ -766,6 +767,8 @@
     real         taken_ns;
     bit          sent[longint];
     bit          left_idle[longint];
+    int          discarded;
+    bit          lost[longint];
 
     function longint finish();
       return start + length;
@@ -787,6 +790,7 @@
     longint      last_line_seq[2];
     longint      illegal_every;
     longint      header_slots;
+    longint      rest_slots;
   endclass
 
   class tx_quantum;
@@ -807,6 +811,10 @@
     string       settle_failure;
     bit          strict_holdoff;
 
+    // every line failure in order, for a run that goes on after one
+    bit          keep_failures;
+    string       kept_failures[$];
+
     // lane state
     bit          in_burst[2];
     longint      slot_position[2];
@@ -836,6 +844,27 @@
     longint      resumed_at[2];
     longint      opened_at[2];
 
+    // the allocator's walk as the line shows it, and bursts ended when their lead over the line runs out
+    bit          walk_valid;
+    real         walk;
+    int          lead_rule[2];
+    bit          lead_shared[2];
+    longint      lead_low[2];
+    longint      lead_high[2];
+    longint      lead_splits[2];
+    longint      lead_split_at[2];
+
+    // forward jumps
+    int          jump_rule[2];
+    longint      jump_low[2];
+    longint      jump_high[2];
+    longint      target_low[2];
+    longint      target_high[2];
+    bit          jump_due[2];
+    longint      jump_from[2];
+    longint      jump_end[2];
+    count_range  rest_discards[2];
+
     // counts since the last checkpoint
     longint      headers_seen[2];
     longint      grants_taken[2];
@@ -858,6 +887,8 @@
       failure = "";
       settle_failure = "";
       late_grants = new();
+      rest_discards[0] = new();
+      rest_discards[1] = new();
       strict_holdoff = 1'b1;
       resume_at[0] = -1;
       resume_at[1] = -1;
@@ -873,6 +904,9 @@
       if (failure == "") begin
         failure = text;
       end
+      if (keep_failures) begin
+        kept_failures.push_back(text);
+      end
     endfunction
 
     function void settle_fail(input string text);
@@ -921,8 +955,194 @@
     endfunction
 
     function bit split_open(input int channel, input longint at_position);
-      return (split_rule[channel] != 0) && (at_position >= split_low[channel]) &&
-             (at_position <= split_high[channel]);
+      return ((split_rule[channel] != 0) && (at_position >= split_low[channel]) &&
+              (at_position <= split_high[channel])) || lead_open(channel, at_position) ||
+             jump_open(channel, at_position);
+    endfunction
+
+    function bit lead_open(input int channel, input longint at_position);
+      return (lead_rule[channel] != 0) && (at_position >= lead_low[channel]) && (at_position <= lead_high[channel]);
+    endfunction
+
+    function bit jump_open(input int channel, input longint at_position);
+      return (jump_rule[channel] != 0) && (at_position >= jump_low[channel]) && (at_position <= jump_high[channel]);
+    endfunction
+
+    // A forward load that leaves the walk below MIN_AHEAD ends the burst with an idle at p, between low and high.
+    // The positions after p up to the landing are never built, and the grant goes on there with a header that
+    // opens a new burst, between target_from and target_to.
+    function void expect_jump(input int channel, input int rule, input longint low, input longint high,
+                              input longint target_from, input longint target_to);
+      jump_rule[channel] = rule;
+      jump_low[channel] = low;
+      jump_high[channel] = high;
+      target_low[channel] = target_from;
+      target_high[channel] = target_to;
+    endfunction
+
+    // whether the walk at a position still builds the burst on the line, across abutting grants
+    function bit builds_burst(input int channel, input longint at_position);
+      bit found;
+      longint reach;
+      found = 1'b0;
+      reach = 0;
+      if (burst_grant[channel] == null) begin
+        return 1'b0;
+      end
+      for (int index = 0; index < grants[channel].size(); index++) begin
+        if (grants[channel][index] == burst_grant[channel]) begin
+          found = 1'b1;
+          reach = grants[channel][index].finish();
+        end else if (found && (grants[channel][index].start == reach)) begin
+          reach = grants[channel][index].finish();
+        end else if (found) begin
+          break;
+        end
+      end
+      return found && (at_position >= burst_grant[channel].start) && (at_position < reach);
+    endfunction
+
+    // One core cycle of the walk: one position in two cycles below AHEAD, a wait up to GRANT_LEAD, and a
+    // jump to the position plus MIN_AHEAD outside MIN_AHEAD to GRANT_LEAD.
+    function void walk_cycle(input real position, input bit valid);
+      longint now;
+      longint lead;
+      if (!valid) begin
+        walk_valid = 1'b0;
+        return;
+      end
+      now = longint'($floor(position));
+      if (!walk_valid) begin
+        walk = real'(now + MIN_AHEAD);
+        walk_valid = 1'b1;
+      end
+      lead = longint'($floor(walk)) - now;
+      if ((lead < MIN_AHEAD) || (lead > GRANT_LEAD)) begin
+        walk = real'(now + MIN_AHEAD);
+      end else if (lead < AHEAD) begin
+        walk += 0.5;
+      end
+      line_lead(position, longint'($floor(walk)) - now);
+    endfunction
+
+    // A released burst keeps a line count that ignores loads, and the walk must stay MIN_AHEAD ahead of it.
+    // Only a waiting walk falls back against the line, and the burst is then ended at the walk's position as
+    // at a load back beyond GRANT_LEAD. Estimates of the walk and the line are good to a slot or two, so a
+    // lead near MIN_AHEAD allows the end and a lead clearly below it requires it.
+    function void line_lead(input real position, input longint lead);
+      longint at;
+      int rule;
+      int own[2];
+      if (lead < AHEAD - 1) begin
+        return;
+      end
+      at = longint'($floor(walk));
+      rule = 0;
+      for (int channel = 0; channel < 2; channel++) begin
+        real ahead;
+        own[channel] = 0;
+        if (!in_burst[channel] || !lead_free(channel) || !builds_burst(channel, at)) begin
+          continue;
+        end
+        ahead = real'(at) - (position + line_shift[channel]);
+        if ((ahead < real'(MIN_AHEAD - LEAD_TOLERANCE)) && (lead > AHEAD)) begin
+          own[channel] = 2;
+        end else if (ahead < real'(MIN_AHEAD + LEAD_TOLERANCE)) begin
+          own[channel] = 1;
+        end
+        if (own[channel] > rule) begin
+          rule = own[channel];
+        end
+      end
+      if (rule == 0) begin
+        return;
+      end
+
+      // The channels share the walk, so the end at p also ends the burst that the other channel builds there,
+      // released or not, and that burst goes on at p + 3 as well.
+      for (int channel = 0; channel < 2; channel++) begin
+        int channel_rule;
+        channel_rule = own[channel];
+        if ((channel_rule == 0) && lead_free(channel) && (covering(channel, at) != null)) begin
+          channel_rule = ((rule == 2) && builds_around(channel, at)) ? 2 : 1;
+          if (lead_rule[channel] == 0) begin
+            lead_shared[channel] = 1'b1;
+          end
+        end else if (channel_rule != 0) begin
+          lead_shared[channel] = 1'b0;
+        end
+        if (channel_rule == 0) begin
+          continue;
+        end
+        if (lead_rule[channel] == 0) begin
+          lead_low[channel] = at - LEAD_TOLERANCE;
+          lead_high[channel] = at + LEAD_TOLERANCE;
+        end else if (at + LEAD_TOLERANCE > lead_high[channel]) begin
+          lead_high[channel] = at + LEAD_TOLERANCE;
+        end
+        if (channel_rule > lead_rule[channel]) begin
+          lead_rule[channel] = channel_rule;
+        end
+      end
+
+      // the end restarts the walk at the position plus MIN_AHEAD, as a load back beyond GRANT_LEAD does
+      if (rule == 2) begin
+        walk = $floor(position) + MIN_AHEAD;
+      end
+    endfunction
+
+    // no other rule of a load holds the channel
+    function bit lead_free(input int channel);
+      return !lane_relaxed[channel] && (split_rule[channel] == 0) && (jump_rule[channel] == 0) && !jump_due[channel];
+    endfunction
+
+    // The allocator builds a begun grant of the channel at every position the walk may be at, so it surely
+    // ends a burst there.
+    function bit builds_around(input int channel, input longint at);
+      tx_grant grant;
+      grant = covering(channel, at - LEAD_TOLERANCE);
+      return (grant != null) && (grant.start < at - LEAD_TOLERANCE) && (grant.finish() > at + LEAD_TOLERANCE);
+    endfunction
+
+    // Where the burst ended at a jump was released and still leaves after the landing, the new header reaches
+    // the buffer's head after its slot and is discarded with the rest of the grant. Rule 2 requires that, rule 1
+    // allows it, and rule 0 requires the grant to go on at the landing.
+    function int rest_rule(input int channel);
+      if (jump_end[channel] > target_high[channel] + LEAD_TOLERANCE) begin
+        return 2;
+      end
+      if (jump_end[channel] >= target_low[channel] - LEAD_TOLERANCE) begin
+        return 1;
+      end
+      return 0;
+    endfunction
+
+    // take the positions jumped over and the rest of the grant from the landing on as lost in the buffer
+    function void discard_rest(input int channel);
+      tx_grant rest;
+      for (longint position = jump_from[channel] + 1; position < target_low[channel]; position++) begin
+        tx_grant passed;
+        passed = covering(channel, position);
+        if ((passed != null) && !passed.sent.exists(position) && !passed.left_idle.exists(position)) begin
+          passed.skipped++;
+          passed.left_idle[position] = 1'b1;
+        end
+      end
+      rest = covering(channel, target_low[channel]);
+      if (rest == null) begin
+        return;
+      end
+      for (longint position = target_low[channel]; position < rest.finish(); position++) begin
+        if (!rest.sent.exists(position) && !rest.left_idle.exists(position) && !rest.lost.exists(position)) begin
+          rest.discarded++;
+          rest.lost[position] = 1'b1;
+        end
+      end
+
+      // one envelope at least, the new header's, and at most one a position
+      rest_discards[channel].low++;
+      rest_discards[channel].high += rest.finish() - target_low[channel];
+      link(rest.llid).rest_slots += rest.finish() - target_low[channel];
     endfunction
 
     // MAC answer to a request of one link
@@ -985,11 +1205,27 @@
 
     // the end of a burst
     function void close_burst(input int channel, input bit cut);
-      if (last_idle[channel] && split_open(channel, slot_position[channel]) && (remaining[channel] == 0)) begin
+      if (last_idle[channel] && jump_open(channel, slot_position[channel]) && (remaining[channel] == 0)) begin
+        splits[channel]++;
+        split_at[channel] = slot_position[channel];
+        split_rule[channel] = 0;
+        lead_rule[channel] = 0;
+        jump_rule[channel] = 0;
+        jump_due[channel] = 1'b1;
+        jump_from[channel] = slot_position[channel];
+        jump_end[channel] = longint'($floor(real'(slot_position[channel]) - line_shift[channel]));
+        resume_at[channel] = -1;
+        resume_due[channel] = 1'b0;
+      end else if (last_idle[channel] && split_open(channel, slot_position[channel]) && (remaining[channel] == 0)) begin
         tx_grant gap;
         tx_grant rest;
         splits[channel]++;
+        if (lead_open(channel, slot_position[channel])) begin
+          lead_splits[channel]++;
+          lead_split_at[channel] = slot_position[channel];
+        end
         split_rule[channel] = 0;
+        lead_rule[channel] = 0;
         split_at[channel] = slot_position[channel];
         resume_at[channel] = slot_position[channel] + SPLIT_GAP + 1;
         for (int offset = 1; offset <= SPLIT_GAP; offset++) begin
@@ -1041,7 +1277,10 @@
         end
         return;
       end
-      if (split_idle[channel]) begin
+      // After a forward jump the grant's new burst may follow the ending idle with the enable still high.
+      if (split_idle[channel] && header && jump_open(channel, slot_position[channel])) begin
+        close_burst(channel, 1'b0);
+      end else if (split_idle[channel]) begin
         fail($sformatf("pcs_tx%0d idle at %0d inside a burst did not end it", channel, slot_position[channel]));
         split_idle[channel] = 1'b0;
       end
@@ -1080,6 +1319,32 @@
                          start));
           return;
         end
+        if (jump_due[channel]) begin
+          tx_grant rest;
+          rest = covering(channel, target_low[channel]);
+          if ((rest_rule(channel) == 2) && (rest != null) && (start >= target_low[channel]) &&
+              (start < rest.finish()) && !lane_relaxed[channel]) begin
+            fail($sformatf("pcs_tx%0d grant went on at %0d after the jump from %0d, at transmit position %0.2f behind the released burst that left until %0d, instead of being discarded from %0d",
+                           channel, start, jump_from[channel], reference, jump_end[channel], target_low[channel]));
+          end
+          if ((start >= target_low[channel]) && (start <= target_high[channel])) begin
+            for (longint position = jump_from[channel] + 1; position < start; position++) begin
+              tx_grant passed;
+              passed = covering(channel, position);
+              if ((passed != null) && !passed.sent.exists(position) && !passed.left_idle.exists(position)) begin
+                passed.skipped++;
+                passed.left_idle[position] = 1'b1;
+              end
+            end
+            resume_at[channel] = start;
+          end else if ((rest_rule(channel) != 0) && ((rest == null) || (start >= rest.finish()))) begin
+            discard_rest(channel);
+          end else if (!lane_relaxed[channel] && (rest_rule(channel) != 2)) begin
+            fail($sformatf("pcs_tx%0d burst after the jump from %0d opened at position %0d, expected %0d to %0d",
+                           channel, jump_from[channel], start, target_low[channel], target_high[channel]));
+          end
+          jump_due[channel] = 1'b0;
+        end
         if ((start != grant.start) && (start != resume_at[channel]) && !grant.late && !grant.cut && !grant.relaxed &&
             !lane_relaxed[channel]) begin
           fail($sformatf("pcs_tx%0d burst opened at position %0d inside a grant that starts at %0d",
@@ -1145,6 +1410,10 @@
         fail($sformatf("pcs_tx%0d position %0d of the grant at %0d went out, but the split before it leaves it idle",
                        channel, slot_position[channel], grant.start));
       end
+      if (grant.lost.exists(slot_position[channel]) && !relaxed) begin
+        fail($sformatf("pcs_tx%0d position %0d of the grant at %0d went out, but the buffer discarded the rest of the grant after the jump",
+                       channel, slot_position[channel], grant.start));
+      end
       grant.sent[slot_position[channel]] = 1'b1;
       grant.slots++;
       if (reference_valid) begin
@@ -1319,13 +1588,34 @@
           settle_fail($sformatf("pcs_tx%0d burst did not end with an idle between %0d and %0d after the load back",
                                 channel, split_low[channel], split_high[channel]));
         end
+        if ((lead_rule[channel] == 2) && lead_shared[channel]) begin
+          settle_fail($sformatf("pcs_tx%0d burst did not end with an idle between %0d and %0d when the other channel's lead over the line fell below %0d",
+                                channel, lead_low[channel], lead_high[channel], MIN_AHEAD));
+        end else if (lead_rule[channel] == 2) begin
+          settle_fail($sformatf("pcs_tx%0d burst did not end with an idle between %0d and %0d when its lead over the line fell below %0d",
+                                channel, lead_low[channel], lead_high[channel], MIN_AHEAD));
+        end
+        if (jump_rule[channel] == 2) begin
+          settle_fail($sformatf("pcs_tx%0d burst did not end with an idle between %0d and %0d at the forward load",
+                                channel, jump_low[channel], jump_high[channel]));
+        end
+        if (jump_due[channel] && (rest_rule(channel) != 0)) begin
+          discard_rest(channel);
+        end else if (jump_due[channel]) begin
+          settle_fail($sformatf("pcs_tx%0d grant did not go on after the jump from %0d", channel, jump_from[channel]));
+        end
         split_rule[channel] = 0;
+        lead_rule[channel] = 0;
+        lead_shared[channel] = 1'b0;
+        jump_rule[channel] = 0;
+        jump_due[channel] = 1'b0;
         resume_at[channel] = -1;
         resume_due[channel] = 1'b0;
       end
       if (complete) begin
         foreach (links[key]) begin
-          if (links[key].requests != links[key].header_slots) begin
+          if ((links[key].requests < links[key].header_slots) ||
+              (links[key].requests > links[key].header_slots + links[key].rest_slots)) begin
             settle_fail($sformatf("LLID %h had %0d MAC requests but its headers on the line count %0d payload slots",
                            links[key].llid, links[key].requests, links[key].header_slots));
           end
@@ -1335,8 +1625,20 @@
         foreach (links[key]) begin
           longint last_key;
           longint last_seq;
+          int last_sent;
           last_key = -1;
           last_seq = -1;
+
+          // a discarded rest takes the link's last quanta with it
+          last_sent = -1;
+          foreach (links[key].answered_seq[index]) begin
+            if (links[key].line_seq.exists(links[key].answered_seq[index])) begin
+              last_sent = index;
+            end
+          end
+          if (links[key].answered_seq.size() - 1 - last_sent > links[key].rest_slots) begin
+            last_sent = links[key].answered_seq.size() - 1 - links[key].rest_slots;
+          end
           foreach (links[key].answered_seq[index]) begin
             longint seq;
             seq = links[key].answered_seq[index];
@@ -1348,7 +1650,7 @@
               end
               last_key = links[key].line_seq[seq];
               last_seq = seq;
-            end else begin
+            end else if ((links[key].rest_slots == 0) || (index <= last_sent)) begin
               lost_quanta++;
               if (complete) begin
                 settle_fail($sformatf("LLID %h quantum %0d was answered by the MAC but never sent",
@@ -1364,6 +1666,7 @@
         links[key].answered_epoch.delete();
         links[key].requests = 0;
         links[key].header_slots = 0;
+        links[key].rest_slots = 0;
         links[key].line_seq.delete();
         links[key].last_line_seq[0] = -1;
         links[key].last_line_seq[1] = -1;
diff -ruN a/tb/mcrs_tb.sv b/tb/mcrs_tb.sv
--- a/tb/mcrs_tb.sv
+++ b/tb/mcrs_tb.sv
@@ -114,6 +114,15 @@
   string        test_name;
   real          watchdog_ns;
   int           failures;
+
+  // In a sweep a failure belongs to the open case, and the run goes on.
+  bit           sweep_open;
+  string        case_message[2];
+  int           case_failures[2];
+  int           sweep_failed;
+
+  // granted slots of the begun grant that never left, after a forward load over it
+  int           case_lost[2];
   rx_scoreboard scoreboard;
   rx_channel    rx_lane[2];
   tx_model      tx;
@@ -192,18 +201,72 @@
 
   function automatic void bench_fail(input string text);
     failures++;
+    if (sweep_open) begin
+      if (case_failures[0] + case_failures[1] < 4) begin
+        $display("[%9.3f us] %s: CASE FAIL %s", now_us(), test_name, text);
+      end
+      case_failed(text);
+      return;
+    end
     $display("[%9.3f us] %s: BENCH FAIL %s", now_us(), test_name, text);
     $error("%s", text);
     $finish;
   endfunction
 
+  function automatic bit text_has(input string text, input string part);
+    for (int index = 0; index + part.len() <= text.len(); index++) begin
+      if (text.substr(index, index + part.len() - 1) == part) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // A message that names one channel alone is that channel's, and any other is both channels'. A
+  // checkpoint's label names both, so only the part after it counts.
+  function automatic void case_failed(input string text);
+    bit names[2];
+    string body;
+    body = text;
+    if (text_has(text, "checkpoint ")) begin
+      for (int index = 0; index + 1 < text.len(); index++) begin
+        if (text.substr(index, index + 1) == ": ") begin
+          body = text.substr(index + 2, text.len() - 1);
+          break;
+        end
+      end
+    end
+    for (int channel = 0; channel < 2; channel++) begin
+      names[channel] = text_has(body, $sformatf("pcs_tx%0d", channel)) || text_has(body, $sformatf("channel %0d", channel)) ||
+                       text_has(body, $sformatf("%0d rose", channel));
+    end
+    for (int channel = 0; channel < 2; channel++) begin
+      if (names[1 - channel] && !names[channel]) begin
+        continue;
+      end
+      case_failures[channel]++;
+      if (case_message[channel] == "") begin
+        case_message[channel] = text;
+      end
+    end
+  endfunction
+
   function automatic void poll_models();
     if (scoreboard.failure != "") begin
       bench_fail(scoreboard.failure);
+      scoreboard.failure = "";
     end
     if (tx.failure != "") begin
-      bench_fail(tx.failure);
+      if (tx.keep_failures) begin
+        foreach (tx.kept_failures[index]) begin
+          bench_fail(tx.kept_failures[index]);
+        end
+      end else begin
+        bench_fail(tx.failure);
+      end
+      tx.failure = "";
     end
+    tx.kept_failures.delete();
   endfunction
 
   // ---------------------------------------------------------------- clocks
@@ -766,6 +829,8 @@
     discards_expected.clear();
     lane_discards[0].clear();
     lane_discards[1].clear();
+    tx.rest_discards[0].clear();
+    tx.rest_discards[1].clear();
     underruns_expected.clear();
     timeouts_expected.clear();
   endtask
@@ -1125,10 +1190,12 @@
       for (int index = 0; index < tx.grants[channel].size(); index++) begin
         tx_grant grant;
         grant = tx.grants[channel][index];
-        if (!grant.late && !grant.cut && !grant.relaxed && (grant.slots + grant.skipped != grant.length)) begin
-          tx.settle_fail($sformatf("grant of channel %0d at %0d for %0d slots sent %0d slots%s", channel,
+        if (!grant.late && !grant.cut && !grant.relaxed &&
+            (grant.slots + grant.skipped + grant.discarded != grant.length)) begin
+          tx.settle_fail($sformatf("grant of channel %0d at %0d for %0d slots sent %0d slots%s%s", channel,
                             grant.start, grant.length, grant.slots,
-                            (grant.skipped != 0) ? $sformatf(" and left %0d idle", grant.skipped) : ""));
+                            (grant.skipped != 0) ? $sformatf(" and left %0d idle", grant.skipped) : "",
+                            (grant.discarded != 0) ? $sformatf(", %0d discarded after a jump", grant.discarded) : ""));
         end
       end
       tx.grants[channel].delete();
@@ -1138,11 +1205,12 @@
     for (int channel = 0; channel < 2; channel++) begin
       expected[channel ? TX_GRANTS1 : TX_GRANTS0] = exact(tx.grants_taken[channel]);
       expected[channel ? TX_UNDERRUNS1 : TX_UNDERRUNS0] = underruns_expected;
-      expected[channel ? TX_DISCARDS1 : TX_DISCARDS0] = between(discards_expected.low + lane_discards[channel].low,
-                                                                discards_expected.high + lane_discards[channel].high);
+      expected[channel ? TX_DISCARDS1 : TX_DISCARDS0] =
+        between(discards_expected.low + lane_discards[channel].low + tx.rest_discards[channel].low,
+                discards_expected.high + lane_discards[channel].high + tx.rest_discards[channel].high);
       expected[channel ? TX_ENVELOPES1 : TX_ENVELOPES0] =
-        between(tx.headers_seen[channel],
-                tx.headers_seen[channel] + discards_expected.high + lane_discards[channel].high);
+        between(tx.headers_seen[channel], tx.headers_seen[channel] + discards_expected.high +
+                lane_discards[channel].high + tx.rest_discards[channel].high);
       expected[channel ? RX_HEADERS1 : RX_HEADERS0] = rx_lane[channel].headers;
       expected[channel ? RX_CRC_ERRORS1 : RX_CRC_ERRORS0] = rx_lane[channel].crc_errors;
       expected[channel ? RX_POSITION_ERRORS1 : RX_POSITION_ERRORS0] = rx_lane[channel].position_errors;
@@ -1221,6 +1289,8 @@
     discards_expected.clear();
     lane_discards[0].clear();
     lane_discards[1].clear();
+    tx.rest_discards[0].clear();
+    tx.rest_discards[1].clear();
     underruns_expected.clear();
     timeouts_expected.clear();
     tx_complete = 1'b1;
@@ -2824,6 +2894,11 @@
         bench_fail($sformatf("pcs_tx%0d burst ended at %0d after the forward load of %0d, expected an idle at %0d",
                              channel, tx.split_at[channel], step, p));
       end
+      if (begun[channel] != null) begin
+        case_lost[channel] = begun[channel].length - begun[channel].slots;
+        note($sformatf("case %0d: pcs_tx%0d begun grant at %0d sent %0d of its %0d slots", case_count, channel,
+                       begun[channel].start, begun[channel].slots, begun[channel].length));
+      end
       if (jumps && !on_line) begin
         longint jump;
         jump = tx.opened_at[channel];
@@ -2855,6 +2930,372 @@
     end
   endtask
 
+  // ---------------------------------------------------------------- runs: load fix
+
+  // Lead of the walk when the load lands, as the model follows it. A waiting walk sits at AHEAD there, and
+  // one that steps is known to a position either way.
+  function automatic void walk_lead(output longint p, output longint low, output longint high);
+    longint lead;
+    p = longint'($floor(tx.walk));
+    lead = p - position_now();
+    low = ((lead == AHEAD - 1) || (lead == AHEAD)) ? AHEAD : lead - 1;
+    high = ((lead == AHEAD - 1) || (lead == AHEAD)) ? AHEAD : lead + 1;
+  endfunction
+
+  // Expectations for a load back of back positions from the walk. The load lands a few cycles after this
+  // call, so the walk may step once more. A rule already set for an earlier load is kept until the line shows
+  // it.
+  function automatic void expect_back_walk(input int channel, input longint back);
+    longint p;
+    longint low;
+    longint high;
+    int rule;
+    walk_lead(p, low, high);
+    rule = 0;
+    if ((high + back > GRANT_LEAD) && (tx.covering(channel, p) != null)) begin
+      rule = (low - 1 + back > GRANT_LEAD) ? 2 : 1;
+    end
+    if ((rule != 0) || (tx.split_rule[channel] == 0)) begin
+      tx.expect_split(channel, rule, p - 1, p + 2);
+    end
+  endfunction
+
+  // Expectations for a forward load of step positions from the walk: below MIN_AHEAD it ends the burst at its
+  // position and jumps to the position plus MIN_AHEAD. The landing is set once the load is known.
+  function automatic void expect_forward_walk(input int channel, input longint step);
+    longint p;
+    longint low;
+    longint high;
+    int rule;
+    walk_lead(p, low, high);
+    rule = 0;
+    if ((low - step < MIN_AHEAD) && (tx.covering(channel, p) != null)) begin
+      rule = (high - step < MIN_AHEAD) ? 2 : 1;
+    end
+    tx.expect_jump(channel, rule, p - 1, p + 2, 0, -1);
+  endfunction
+
+  // lead of the walk over the position and over channel 0's line, as the model follows them
+  function automatic string walk_text();
+    real now;
+    now = reference_at($realtime);
+    return $sformatf("walk at %0d, lead %0d, lead over the line %0.1f / %0.1f", longint'($floor(tx.walk)),
+                     longint'($floor(tx.walk)) - longint'($floor(now)), tx.walk - now - tx.line_shift[0],
+                     tx.walk - now - tx.line_shift[1]);
+  endfunction
+
+  // wait for a position, a core cycle at a time
+  task automatic wait_near(input longint target);
+    while (!ref_valid || (position_now() < target)) begin
+      wait_core(1);
+    end
+  endtask
+
+  // One grant on each channel in the new count, after the case's grants, and the checkpoint. After a forward
+  // load a burst released before it ends that much later in the new count, so the grant keeps clear of it.
+  task automatic close_case(input longint after, input longint step, input string label);
+    longint counted[COUNTER_COUNT];
+    longint splits_before[2];
+    longint lead_before[2];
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
+      offer(make_grant(channel, start + 16 + ((step > 0) ? step : 0), 100, 16'h3F00 + channel));
+      splits_before[channel] = tx.splits[channel];
+      lead_before[channel] = tx.lead_splits[channel];
+    end
+    counted = baseline;
+    checkpoint(label);
+    note($sformatf("case %0d: TX_DISCARDS %0d/%0d, TX_LATE_GRANTS %0d, TX_UNDERRUNS %0d/%0d, bursts ended %0d/%0d, for the line lead %0d/%0d",
+                   case_count, baseline[TX_DISCARDS0] - counted[TX_DISCARDS0],
+                   baseline[TX_DISCARDS1] - counted[TX_DISCARDS1], baseline[TX_LATE_GRANTS] - counted[TX_LATE_GRANTS],
+                   baseline[TX_UNDERRUNS0] - counted[TX_UNDERRUNS0], baseline[TX_UNDERRUNS1] - counted[TX_UNDERRUNS1],
+                   tx.splits[0] - splits_before[0], tx.splits[1] - splits_before[1],
+                   tx.lead_splits[0] - lead_before[0], tx.lead_splits[1] - lead_before[1]));
+  endtask
+
+  // A burst released at a low lead on both channels. Both are idle when a forward load of 200 makes the walk
+  // jump to the position plus MIN_AHEAD, a long grant on each starts 12 past the landing, and the case's load
+  // comes once that grant's burst is on the line, with the walk about 40 ahead.
+  task automatic low_case(input longint step);
+    longint at;
+    longint start;
+    string label;
+    case_count++;
+    label = $sformatf("case %0d, both channels in a burst released at a low lead, %s %0d", case_count,
+                      (step < 0) ? "back" : "forward", (step < 0) ? -step : step);
+    note(label);
+    at = position_now() + 900;
+    case_at = at;
+    start = at + 200 + MIN_AHEAD + 12;
+    for (int channel = 0; channel < 2; channel++) begin
+      offer(make_grant(channel, start, 1200, 16'h3000 + 16 * (case_count % 200) + 8 * channel));
+      tx.expect_split(channel, 0, 0, 0);
+    end
+    wait (grant_offers.size() == 0);
+    wait_core(10);
+    load_relative_at(at, 200);
+
+    // the case's load, with the burst's header on the line
+    wait_near(start + 6);
+    note(walk_text());
+    for (int channel = 0; channel < 2; channel++) begin
+      if (step < 0) begin
+        expect_back_walk(channel, -step);
+      end else begin
+        expect_forward_walk(channel, step);
+      end
+    end
+    load_relative_at(position_now(), step);
+    for (int channel = 0; channel < 2; channel++) begin
+      tx.target_low[channel] = load_replaced + step + MIN_AHEAD;
+      tx.target_high[channel] = load_replaced + step + MIN_AHEAD + 1;
+    end
+    close_case(load_replaced + step, step, label);
+  endtask
+
+  // A forward load at the same point on both channels, held to the rule of the specification: below
+  // MIN_AHEAD the burst ends with an idle at the walk's position, and the grant goes on where the jump lands
+  // with a header that opens a new burst. Nothing else of the grant is lost.
+  task automatic forward_line_case(input point_t point, input longint step);
+    longint at;
+    string label;
+    case_count++;
+    label = $sformatf("case %0d, both channels %s, forward %0d, the grant going on after a jump", case_count,
+                      point_name(point), step);
+    note(label);
+    at = position_now() + 900;
+    case_at = at;
+    place_point(0, point, at);
+    place_point(1, point, at);
+    wait (grant_offers.size() == 0);
+    wait_core(10);
+    wait_near(at - 1);
+    note(walk_text());
+    for (int channel = 0; channel < 2; channel++) begin
+      expect_forward_walk(channel, step);
+    end
+    load_relative_at(at, step);
+    for (int channel = 0; channel < 2; channel++) begin
+      tx.target_low[channel] = load_replaced + step + MIN_AHEAD;
+      tx.target_high[channel] = load_replaced + step + MIN_AHEAD + 1;
+    end
+    close_case(load_replaced + step, step, label);
+  endtask
+
+  // Loads back of back positions, spacing positions apart on the line, inside a burst of length slots on
+  // channel 0 that was released long before, with the walk at the waiting lead. Channel 1 has the same burst,
+  // or a grant of other_length slots from other_start, or none when other_length is 0.
+  task automatic sequence_case(input int count, input longint back, input longint spacing, input int length,
+                               input longint other_start, input int other_length);
+    longint at;
+    longint here;
+    longint after;
+    string label;
+    case_count++;
+    label = $sformatf("case %0d, channel 0 in a %0d-slot burst at the waiting lead, channel 1 %s, %0d loads back of %0d, %0d apart",
+                      case_count, length, (other_length == 0) ? "idle" :
+                      $sformatf("in a %0d-slot grant from %0d", other_length, other_start), count, back, spacing);
+    note(label);
+    at = position_now() + 900;
+    case_at = at;
+    offer(make_grant(0, at - 600, length, 16'h3000 + 16 * (case_count % 200)));
+    if (other_length > 0) begin
+      offer(make_grant(1, at + other_start, other_length, 16'h3000 + 16 * (case_count % 200) + 8));
+    end
+    for (int channel = 0; channel < 2; channel++) begin
+      tx.expect_split(channel, 0, 0, 0);
+    end
+    wait (grant_offers.size() == 0);
+    wait_core(10);
+    here = at;
+    for (int index = 0; index < count; index++) begin
+      wait_near(here - 1);
+      note(walk_text());
+      for (int channel = 0; channel < 2; channel++) begin
+        expect_back_walk(channel, back);
+      end
+      load_relative_at(here, -back);
+      here = load_replaced - back + spacing;
+    end
+    after = load_replaced - back;
+    close_case(after, -back, label);
+  endtask
+
+  // loads of a sweep kind
+  function automatic bit sweep_known(input string kind);
+    return kind inside {"waiting_back", "waiting_forward", "low_back", "low_forward", "begun_back", "begun_forward",
+                        "sequence"};
+  endfunction
+
+  // Sequences of loads back: count, size, spacing, channel 0's burst length, and channel 1's grant. In the
+  // last two, channel 1 has no burst on the line when channel 0's lead over the line runs out.
+  localparam int SEQUENCES = 9;
+
+  function automatic void sequence_plan(input int index, output int count, output longint back,
+                                        output longint spacing, output int length, output longint other_start,
+                                        output int other_length);
+    other_start = -600;
+    other_length = 2000;
+    length = 2000;
+    case (index)
+      1:       begin count = 7;  back = 32; spacing = 40; end
+      2:       begin count = 6;  back = 32; spacing = 40; end
+      3:       begin count = 5;  back = 32; spacing = 40; end
+      4:       begin count = 8;  back = 32; spacing = 40; end
+      5:       begin count = 10; back = 24; spacing = 30; end
+      6:       begin count = 14; back = 16; spacing = 20; end
+      7:       begin count = 7;  back = 32; spacing = 34; end
+      8:       begin count = 7;  back = 32; spacing = 40; other_start = 150; other_length = 1250; end
+      default: begin count = 7;  back = 32; spacing = 40; other_length = 0; end
+    endcase
+  endfunction
+
+  // one case of a sweep
+  task automatic sweep_case(input string kind, input int size);
+    int count;
+    longint back;
+    longint spacing;
+    int length;
+    longint other_start;
+    int other_length;
+    sweep_open = 1'b1;
+    for (int channel = 0; channel < 2; channel++) begin
+      case_message[channel] = "";
+      case_failures[channel] = 0;
+      case_lost[channel] = -1;
+    end
+    case (kind)
+      "waiting_back":    load_case(POINT_LONG, POINT_LONG, -size, 0);
+      "waiting_forward": forward_line_case(POINT_LONG, size);
+      "begun_back":      load_case(POINT_BEGUN, POINT_BEGUN, -size, 0);
+      "begun_forward":   forward_case(POINT_BEGUN, size, 0);
+      "low_back":        low_case(-size);
+      "low_forward":     low_case(size);
+      default: begin
+        sequence_plan(size, count, back, spacing, length, other_start, other_length);
+        sequence_case(count, back, spacing, length, other_start, other_length);
+      end
+    endcase
+    poll_models();
+    sweep_open = 1'b0;
+
+    // A failed case leaves its messages behind in the models, and the next case starts clean.
+    tx.failure = "";
+    tx.kept_failures.delete();
+    tx.settle_failure = "";
+    scoreboard.failure = "";
+    scoreboard.sweep_failure = "";
+    for (int channel = 0; channel < 2; channel++) begin
+      if ((case_failures[channel] == 0) && (case_lost[channel] >= 0)) begin
+        $display("SWEEP kind=%s size=%0d channel=%0d result=pass lost=%0d", kind, size, channel, case_lost[channel]);
+      end else if (case_failures[channel] == 0) begin
+        $display("SWEEP kind=%s size=%0d channel=%0d result=pass", kind, size, channel);
+      end else if (case_lost[channel] >= 0) begin
+        sweep_failed++;
+        $display("SWEEP kind=%s size=%0d channel=%0d result=fail lost=%0d failures=%0d message=%s", kind, size,
+                 channel, case_lost[channel], case_failures[channel], case_message[channel]);
+      end else begin
+        sweep_failed++;
+        $display("SWEEP kind=%s size=%0d channel=%0d result=fail failures=%0d message=%s", kind, size, channel,
+                 case_failures[channel], case_message[channel]);
+      end
+    end
+  endtask
+
+  // ---------------------------------------------------------------- run: load_fix_leads
+
+  // loads that leave the walk 32, 223, 224, 256 and 257 ahead of the position, from the waiting lead of 224
+  task automatic run_load_fix_leads();
+    start_bench(longint'($urandom_range(900000, 1000)), 0.0, 1, 100.0, 100.0, longint'($urandom_range(900000, 1000)));
+    forward_case(POINT_LONG, 192, 0);
+    forward_case(POINT_LONG, 1, 0);
+    forward_case(POINT_LONG, 0, 0);
+    load_case(POINT_LONG, POINT_LONG, -32, 0);
+    load_case(POINT_LONG, POINT_LONG, -33, 0);
+  endtask
+
+  // ---------------------------------------------------------------- run: load_fix_back_low
+
+  // Loads back inside a burst released at a low lead. Those of 200 and 216 hold the walk long enough for its
+  // lead over the line to fall below MIN_AHEAD.
+  task automatic run_load_fix_back_low();
+    longint backs[7];
+    start_bench(longint'($urandom_range(900000, 1000)), 0.0, 1, 100.0, 100.0, longint'($urandom_range(900000, 1000)));
+    backs = '{23, 24, 25, 32, 33, 200, 216};
+    foreach (backs[index]) begin
+      low_case(-backs[index]);
+    end
+  endtask
+
+  // ---------------------------------------------------------------- run: load_fix_back_waiting
+
+  // loads back inside a burst released long before, with the walk at the waiting lead
+  task automatic run_load_fix_back_waiting();
+    longint backs[5];
+    start_bench(longint'($urandom_range(900000, 1000)), 0.0, 1, 100.0, 100.0, longint'($urandom_range(900000, 1000)));
+    backs = '{23, 24, 25, 32, 33};
+    foreach (backs[index]) begin
+      load_case(POINT_LONG, POINT_LONG, -backs[index], 0);
+    end
+  endtask
+
+  // ---------------------------------------------------------------- run: load_fix_sequence
+
+  // Seven loads back of 32, 40 positions apart, inside a 2,000-slot burst at the waiting lead. Each holds the
+  // walk 33 positions while the line takes them, so the lead over the line falls from 224 below MIN_AHEAD and
+  // the burst must be ended exactly once on each channel.
+  task automatic run_load_fix_sequence();
+    longint ended_before[2];
+    start_bench(longint'($urandom_range(900000, 1000)), 0.0, 1, 100.0, 100.0, longint'($urandom_range(900000, 1000)));
+    ended_before = tx.lead_splits;
+    sequence_case(7, 32, 40, 2000, -600, 2000);
+    for (int channel = 0; channel < 2; channel++) begin
+      note($sformatf("pcs_tx%0d ended %0d times for the line lead, the last at %0d", channel,
+                     tx.lead_splits[channel] - ended_before[channel], tx.lead_split_at[channel]));
+      if (tx.lead_splits[channel] - ended_before[channel] != 1) begin
+        bench_fail($sformatf("pcs_tx%0d burst ended %0d times when its lead over the line fell, expected once",
+                             channel, tx.lead_splits[channel] - ended_before[channel]));
+      end
+    end
+  endtask
+
+  // ---------------------------------------------------------------- run: load_sweep
+
+  // One kind of load at every size from sweep_from to sweep_to. A failing case is reported with its kind,
+  // size and channel, and the run goes on to the next and fails at the end.
+  task automatic run_load_sweep();
+    string kind;
+    int from;
+    int to;
+    if (!$value$plusargs("sweep_kind=%s", kind) || !sweep_known(kind)) begin
+      bench_fail("load_sweep needs +sweep_kind= waiting_back, waiting_forward, low_back, low_forward, begun_back, begun_forward or sequence");
+    end
+    if (!$value$plusargs("sweep_from=%d", from) || !$value$plusargs("sweep_to=%d", to) || (from < 0) || (to < from)) begin
+      bench_fail("load_sweep needs +sweep_from=N and +sweep_to=M with N <= M");
+    end
+    if ((kind == "sequence") && ((from < 1) || (to > SEQUENCES))) begin
+      bench_fail($sformatf("sequences run from 1 to %0d", SEQUENCES));
+    end
+    tx.keep_failures = 1'b1;
+    start_bench(longint'($urandom_range(900000, 1000)), 0.0, 1, 100.0, 100.0, longint'($urandom_range(900000, 1000)));
+    for (int size = from; size <= to; size++) begin
+      sweep_case(kind, size);
+    end
+    $display("SWEEP DONE kind=%s from=%0d to=%0d cases=%0d failed=%0d", kind, from, to, 2 * (to - from + 1),
+             sweep_failed);
+    if (sweep_failed != 0) begin
+      bench_fail($sformatf("%0d of %0d sweep cases failed", sweep_failed, 2 * (to - from + 1)));
+    end
+  endtask
+
   // ---------------------------------------------------------------- run processes
 
   bit run_go;
@@ -3133,7 +3574,9 @@
     if (!(test_name inside {"workload", "zero_skew", "skew", "rx_errors", "rx_outage", "reset_core", "reset_tx",
                             "reset_rx_reg", "grants", "tx_phases", "tx_links", "registers", "time_load_back",
                             "time_load_burst", "time_load_pairs", "time_load_wide", "time_load_keep",
-                            "time_load_far", "time_load_resume", "time_load_forward", "time_load_forward_begun", "time_load_32"})) begin
+                            "time_load_far", "time_load_resume", "time_load_forward", "time_load_forward_begun", "time_load_32",
+                            "load_fix_leads", "load_fix_back_low", "load_fix_back_waiting", "load_fix_sequence",
+                            "load_sweep"})) begin
       bench_fail($sformatf("unknown test %s", test_name));
     end
     run_go = 1'b1;
@@ -3156,10 +3599,76 @@
       if ($value$plusargs("test=%s", name) && (name.substr(0, 8) == "time_load")) begin
         watchdog_ns = 1000.0;
       end
+      if ($value$plusargs("test=%s", name) && (name.substr(0, 7) == "load_fix")) begin
+        watchdog_ns = 1000.0;
+      end
+
+      // a sweep takes about 20 us a case
+      if ($value$plusargs("test=%s", name) && (name == "load_sweep")) begin
+        int from;
+        int to;
+        from = 0;
+        to = 0;
+        void'($value$plusargs("sweep_from=%d", from));
+        void'($value$plusargs("sweep_to=%d", to));
+        watchdog_ns = 1000.0 + 60.0 * ((to > from) ? to - from + 1 : 1);
+      end
     end
     watchdog_ns *= 1000.0;
     #(watchdog_ns);
+    sweep_open = 1'b0;
     bench_fail($sformatf("watchdog: the run did not finish in %0.0f us of simulated time", watchdog_ns / 1000.0));
   end
 
+  // ---------------------------------------------------------------- load fix processes
+
+  // Keep these last, so that every earlier process draws the random stream it drew before them.
+
+  // follow the allocator's walk
+  always @(posedge clk_core) begin
+    if (tx != null) begin
+      tx.walk_cycle(reference_at($realtime), ref_valid && (rst_core_n === 1'b1));
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "load_fix_leads") begin
+      run_load_fix_leads();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "load_fix_back_low") begin
+      run_load_fix_back_low();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "load_fix_back_waiting") begin
+      run_load_fix_back_waiting();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "load_fix_sequence") begin
+      run_load_fix_sequence();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "load_sweep") begin
+      run_load_sweep();
+      run_done = 1'b1;
+    end
+  end
+
 endmodule
