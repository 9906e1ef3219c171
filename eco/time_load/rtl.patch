--- a/rtl/mcrs_tx_alloc.sv
+++ b/rtl/mcrs_tx_alloc.sv
@@ -65,6 +65,8 @@
   logic      phase;
   position_t walk;
   logic      behind;
+  logic      back;
+  logic      returning;
   logic      waiting;
   logic      go_next;
   logic      ending_next;
@@ -74,6 +76,7 @@
   logic      room_ok;
   logic      step_normal;
   logic      step_ending;
+  logic      step_returning;
   logic      channel;
   logic      other;
 
@@ -88,6 +91,7 @@
   position_t  envelope_position [2];
   logic [7:0] envelope_index [2];
   logic       envelope_start [2];
+  logic       resuming [2];
   logic [5:0] holdoff [2];
   logic [7:0] tail [2];
   logic [2:0] credit [2];
@@ -105,6 +109,7 @@
   logic       ends;
   logic       close_step;
   logic       late;
+  logic       resume_here;
   logic [11:0] close_length;
   logic       nodata_close;
   logic       deadline_close;
@@ -131,10 +136,22 @@
     return result;
   endfunction
 
+  // While a channel resumes a grant after a load back, the positions up to the
+  // one held in envelope_position were built before the load and are skipped,
+  // and so are the next two. The resumed header is released by the position
+  // while the ending idle leaves with the older burst, up to a slot apart, so
+  // two idle slots keep the enable low between the bursts.
   always_ff @(posedge clk) begin
     for (int index = 0; index < 2; index++) begin
-      facts[index] <= facts_of(walk, head_valid[index], head_start[index], head_end[index],
-                               head_llid[index], head_continued[index]);
+      facts_t    result;
+      position_t to_resume;
+      result = facts_of(walk, head_valid[index], head_start[index], head_end[index],
+                        head_llid[index], head_continued[index]);
+      to_resume = envelope_position[index] - walk + 2'd2;
+      if (resuming[index] && !to_resume[POSITION_BITS-1]) begin
+        result.covered = 1'b0;
+      end
+      facts[index] <= result;
     end
   end
 
@@ -142,11 +159,13 @@
   // MIN_AHEAD to GRANT_LEAD. A time load can move the position by any amount,
   // so a lead outside that window, even one that looks far ahead, restarts the
   // walk. Only a walk at most GRANT_LEAD ahead can wait without making an
-  // on-time grant late.
+  // on-time grant late. A lead above GRANT_LEAD and below 2^19 comes from a
+  // load back, after which a begun grant resumes where it was cut.
   always_ff @(posedge clk) begin
     position_t lead;
     lead = walk - position;
     behind <= (lead < position_t'(MIN_AHEAD)) || (lead > position_t'(GRANT_LEAD));
+    back <= (lead > position_t'(GRANT_LEAD)) && !lead[POSITION_BITS-1];
     waiting <= (lead >= position_t'(AHEAD)) && (lead <= position_t'(GRANT_LEAD));
     max_minus_one <= envelope_max - 1'b1;
   end
@@ -168,6 +187,7 @@
   assign other = !phase;
   assign step_normal = phase ? go : go_next;
   assign step_ending = phase ? ending : ending_next;
+  assign step_returning = phase ? returning : back;
   assign fact = facts[channel];
   assign ends = fact.last && !fact.continued;
 
@@ -185,10 +205,10 @@
       close_step = in_burst[channel] && open[channel];
     end else if (step_normal && fact.passed) begin
       pop[channel] = 1'b1;
-      late = !started[channel];
+      late = !started[channel] && !resuming[channel];
     end else if (step_normal && fact.covered) begin
       pop[channel] = fact.last;
-      late = !started[channel] && !fact.first;
+      late = !started[channel] && !fact.first && !resuming[channel];
       slot_burst_end = ends;
       if (!in_burst[channel] || fact.first || (!open[channel] && (holdoff[channel] == '0))) begin
         make_header = 1'b1;
@@ -202,6 +222,10 @@
     end
   end
 
+  // The idle that ends a burst at a load back takes the walk's position, and
+  // the grant resumes three positions later.
+  assign resume_here = step_ending && step_returning && in_burst[channel];
+
   // closes of the other channel: a "no data" answer or the deadline
   assign merge = slots[MERGE_DELAY];
   assign nodata_close = merge.valid && merge.payload && !answer_valid && open[other]
@@ -217,8 +241,10 @@
       walk <= '0;
       go <= 1'b0;
       ending <= 1'b0;
+      returning <= 1'b0;
       for (int index = 0; index < 2; index++) begin
         started[index] <= 1'b0;
+        resuming[index] <= 1'b0;
         in_burst[index] <= 1'b0;
         open[index] <= 1'b0;
         tag[index] <= '0;
@@ -234,6 +260,7 @@
       if (!phase) begin
         go <= go_next;
         ending <= ending_next;
+        returning <= back;
         if (ending_next) begin
           walk <= position + position_t'(MIN_AHEAD);
         end else if (go_next) begin
@@ -263,6 +290,13 @@
         envelope_start[channel] <= !in_burst[channel];
         holdoff[channel] <= '0;
       end
+      if (resume_here) begin
+        resuming[channel] <= 1'b1;
+        envelope_position[channel] <= fact.position;
+      end
+      if (!step_ending && step_normal && (fact.covered || (fact.passed && !fact.continued))) begin
+        resuming[channel] <= 1'b0;
+      end
       if (make_idle) begin
         holdoff[channel] <= (holdoff[channel] == '0) ? '0 : holdoff[channel] - 1'b1;
       end
--- a/rtl/mcrs_tx_buffer.sv
+++ b/rtl/mcrs_tx_buffer.sv
@@ -33,7 +33,6 @@
   localparam int ENTRY_SLOTS = TX_ENTRY_QUEUE;
   localparam int HEADER_SLOTS = 2;
   localparam int PASSED_LEAD = RELEASE_LEAD - 4;
-  localparam int GRANT_LEAD = 256;
 
   // control word without its upper zero bits
   typedef logic [19:0] word_t;
@@ -108,15 +107,15 @@
   logic        leave_resync;
   logic        parity_error;
 
-  // A start more than GRANT_LEAD ahead was built before a time load moved the
-  // position back, so it counts as passed like one already behind.
+  // A start counts as passed only once it lies behind the position, read the
+  // shorter way round the count. A start far ahead after a load back waits.
   function automatic logic [2:0] position_flags(input position_t start, input position_t now);
     position_t difference;
     difference = start - now - position_t'(PASSED_LEAD);
     return {difference <= position_t'(RELEASE_LEAD - PASSED_LEAD),
-            difference > position_t'(GRANT_LEAD - PASSED_LEAD),
+            difference[$bits(position_t)-1],
             (difference >= position_t'(RELEASE_LEAD - PASSED_LEAD))
-              && (difference <= position_t'(GRANT_LEAD - PASSED_LEAD))};
+              && !difference[$bits(position_t)-1]};
   endfunction
 
   // entry queue
