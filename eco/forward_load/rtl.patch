Forward-load fix of release 2.2, applied by make to a copy of rtl/

After a forward load the walk jumps to the transmit position plus MIN_AHEAD.
The position steps two core edges after every load, and the jump is taken one
or two edges after the load, as the allocator's phase falls. Taken before the
step, the jump lands on the new position plus MIN_AHEAD, but the step at the
jump's edge leaves a lead of MIN_AHEAD - 1, which the walk read as another
forward load: it jumped again by one and never built the landing slot. Taken
after the step, the jump landed one position later. Either way a grant whose
last slot is the landing sent nothing of its rest, and a header that the
buffer would discard there went uncounted. The specification bounds a begun
grant after a jump to open at the landing or one position later, which for
such a grant leaves the landing alone. The walk now jumps from the position as
it stood before its last step, and walks from the landing while its lead
stays at MIN_AHEAD - 1.

--- a/rtl/mcrs_tx_alloc.sv
+++ b/rtl/mcrs_tx_alloc.sv
@@ -70,6 +70,9 @@
   position_t walk;
   position_t lead;
   logic      outside;
+  logic      landed;
+  logic      landing;
+  logic      stepped;
   logic      behind;
   logic      back;
   logic      returning;
@@ -182,8 +185,29 @@
   assign lead = walk - position;
   assign outside = (lead < position_t'(MIN_AHEAD)) || (lead > position_t'(GRANT_LEAD));
 
+  // A jump lands the walk MIN_AHEAD past the position as it stood before
+  // its last step, so that a jump taken a cycle after a load and its step
+  // lands where one taken at once would. Where the position steps at the
+  // jump or stepped just before it, the walk lands with a lead of
+  // MIN_AHEAD - 1. Read as a new forward load, that lead would jump the walk
+  // again past the landing, and a grant whose last slot is the landing would
+  // lose it. The walk therefore keeps a lead of MIN_AHEAD - 1 from its jump
+  // on, as long as the lead stays there. The window of the channels' own
+  // burst ends is unchanged.
+  assign landing = landed && (lead == position_t'(MIN_AHEAD - 1));
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      landed <= 1'b0;
+      stepped <= 1'b0;
+    end else begin
+      landed <= (!phase && ending_next) || landing;
+      stepped <= advance;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    behind <= outside;
+    behind <= outside && !landing;
     back <= (lead > position_t'(GRANT_LEAD)) && !lead[POSITION_BITS-1];
     waiting <= (lead >= position_t'(AHEAD)) && (lead <= position_t'(GRANT_LEAD));
     max_minus_one <= envelope_max - 1'b1;
@@ -382,7 +406,7 @@
         ending <= ending_next;
         returning <= back;
         if (ending_next) begin
-          walk <= position + position_t'(MIN_AHEAD);
+          walk <= position + position_t'(MIN_AHEAD) - position_t'(stepped);
         end else if (go_next) begin
           walk <= walk + 1'b1;
         end
