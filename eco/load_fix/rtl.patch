--- a/rtl/mcrs.sv
+++ b/rtl/mcrs.sv
@@ -75,6 +75,7 @@
 
   // transmit, core side
   position_t        tx_position;
+  logic             tx_advance;
   logic             tx_position_loaded;
   logic [1:0]       head_valid;
   position_t [1:0]  head_start;
@@ -292,7 +293,8 @@
     .grant_time_load (grant_time_load),
     .grant_time      (grant_time),
     .position        (tx_position),
-    .loaded          (tx_position_loaded)
+    .loaded          (tx_position_loaded),
+    .advance         (tx_advance)
   );
 
   // MAC transmit port
@@ -313,6 +315,7 @@
     .clk                        (clk_core),
     .reset                      (core_reset),
     .position                   (tx_position),
+    .advance                    (tx_advance),
     .envelope_max               (envelope_max),
     .head_valid                 (head_valid),
     .head_start                 (head_start),
--- a/rtl/mcrs_tx_alloc.sv
+++ b/rtl/mcrs_tx_alloc.sv
@@ -6,6 +6,7 @@
   input  logic             clk,
   input  logic             reset,
   input  position_t        position,
+  input  logic             advance,
   input  logic [7:0]       envelope_max,
   input  logic [1:0]       head_valid,
   input  position_t [1:0]  head_start,
@@ -100,6 +101,12 @@
   logic [1:0] deadline_tag [2];
   logic [7:0] max_minus_one;
 
+  // line count of a released burst
+  logic [9:0] burst_start [2];
+  logic       released [2];
+  logic [9:0] line_position [2];
+  logic [1:0] line_low;
+
   // decision of the channel in its phase
   facts_t     fact;
   logic       make_header;
@@ -161,15 +168,57 @@
   // walk. Only a walk at most GRANT_LEAD ahead can wait without making an
   // on-time grant late. A lead above GRANT_LEAD and below 2^19 comes from a
   // load back, after which a begun grant resumes where it was cut.
+  //
+  // A released burst leaves in the count it was released in. When loads back
+  // hold the walk so long that the burst's buffered lead over the line falls
+  // below MIN_AHEAD, the burst ends as at a load back beyond GRANT_LEAD.
   always_ff @(posedge clk) begin
     position_t lead;
+    logic      outside;
     lead = walk - position;
-    behind <= (lead < position_t'(MIN_AHEAD)) || (lead > position_t'(GRANT_LEAD));
-    back <= (lead > position_t'(GRANT_LEAD)) && !lead[POSITION_BITS-1];
+    outside = (lead < position_t'(MIN_AHEAD)) || (lead > position_t'(GRANT_LEAD));
+    behind <= outside || (line_low != '0);
+    back <= ((lead > position_t'(GRANT_LEAD)) && !lead[POSITION_BITS-1]) || (!outside && (line_low != '0));
     waiting <= (lead >= position_t'(AHEAD)) && (lead <= position_t'(GRANT_LEAD));
     max_minus_one <= envelope_max - 1'b1;
   end
 
+  // Mark a burst released once the position comes within RELEASE_LEAD of its
+  // start, as the buffer releases it. From then on the line count follows
+  // the position's steps but not its loads, and never falls behind the
+  // position, since after a forward load the position's own deadline is the
+  // earlier one.
+  always_ff @(posedge clk) begin
+    for (int index = 0; index < 2; index++) begin
+      logic [9:0] to_start;
+      logic [9:0] line_base;
+      logic [9:0] line_ahead;
+      to_start = burst_start[index] - position[9:0];
+      line_ahead = line_position[index] - position[9:0];
+      line_base = (released[index] && ($signed(line_ahead) >= 0)) ? line_position[index] : position[9:0];
+      line_position[index] <= line_base + 10'(advance);
+      if (reset) begin
+        released[index] <= 1'b0;
+      end else if (make_header && !in_burst[index] && (channel == 1'(index))) begin
+        released[index] <= 1'b0;
+      end else if (in_burst[index] && ($signed(to_start) <= $signed(10'(RELEASE_LEAD)))) begin
+        released[index] <= 1'b1;
+      end
+      if (make_header && !in_burst[index] && (channel == 1'(index))) begin
+        burst_start[index] <= fact.position[9:0];
+      end
+    end
+  end
+
+  // lead of a released burst over the line
+  always_comb begin
+    for (int index = 0; index < 2; index++) begin
+      logic [9:0] line_lead;
+      line_lead = walk[9:0] - line_position[index];
+      line_low[index] = released[index] && in_burst[index] && $signed(line_lead) < $signed(10'(MIN_AHEAD));
+    end
+  end
+
   // entry credits and buffer room, checked for both channels at phase 0
   always_ff @(posedge clk) begin
     for (int index = 0; index < 2; index++) begin
@@ -326,12 +375,16 @@
     end
   end
 
-  // deadline of each open envelope, tagged so that a newer envelope ignores it
+  // Deadline of each open envelope, tagged so that a newer envelope ignores
+  // it. A released burst's envelope also closes on the line count.
   always_ff @(posedge clk) begin
     for (int index = 0; index < 2; index++) begin
-      position_t remaining;
+      position_t  remaining;
+      logic [9:0] line_remaining;
       remaining = envelope_position[index] - position;
-      deadline[index] <= open[index] && ($signed(remaining) <= $signed(20'(CLOSE_LEAD)));
+      line_remaining = envelope_position[index][9:0] - line_position[index];
+      deadline[index] <= open[index] && (($signed(remaining) <= $signed(20'(CLOSE_LEAD)))
+                         || (released[index] && ($signed(line_remaining) <= $signed(10'(CLOSE_LEAD)))));
       deadline_tag[index] <= tag[index];
     end
   end
--- a/rtl/mcrs_tx_timer.sv
+++ b/rtl/mcrs_tx_timer.sv
@@ -8,7 +8,8 @@
   input  logic      grant_time_load,
   input  position_t grant_time,
   output position_t position,
-  output logic      loaded
+  output logic      loaded,
+  output logic      advance
 );
 
   localparam logic [5:0] STEP = 6'd25;
@@ -44,4 +45,8 @@
     end
   end
 
+  // The line moves on one position whenever the fraction carries, whatever
+  // a load does to the count.
+  assign advance = (7'(fraction) + 7'(STEP)) >= 7'd64;
+
 endmodule
