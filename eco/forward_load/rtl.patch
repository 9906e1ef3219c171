Forward-load fix of release 2.2, applied by make to a copy of rtl/

A jump sets the walk to the transmit position plus MIN_AHEAD. Where the
position steps at the edge that takes the jump, the walk lands with a lead of
MIN_AHEAD - 1, reads that as a new forward load and jumps again by one. The
landing slot is then never built. The specification bounds a begun grant after
a jump to open at the landing or one position later, and to go on with a
header at the first slot the walk reaches, so a grant whose last slot is the
landing must still open there. The allocator now walks from the landing while
its lead stays at MIN_AHEAD - 1 after a jump.

--- a/rtl/mcrs_tx_alloc.sv
+++ b/rtl/mcrs_tx_alloc.sv
@@ -70,6 +70,8 @@
   position_t walk;
   position_t lead;
   logic      outside;
+  logic      landed;
+  logic      landing;
   logic      behind;
   logic      back;
   logic      returning;
@@ -182,8 +184,25 @@
   assign lead = walk - position;
   assign outside = (lead < position_t'(MIN_AHEAD)) || (lead > position_t'(GRANT_LEAD));
 
+  // A jump sets the walk to the position plus MIN_AHEAD. Where the position
+  // steps at the same edge, the walk lands with a lead of MIN_AHEAD - 1, and
+  // read as a new forward load that lead would jump the walk again and pass
+  // the slot it landed on: a grant whose last slot is the landing would lose
+  // it. The walk keeps a lead of MIN_AHEAD - 1 from its jump on, as long as
+  // the lead stays there, and walks from the landing; any other lead clears
+  // the flag. The window of the channels' own burst ends is unchanged.
+  assign landing = landed && (lead == position_t'(MIN_AHEAD - 1));
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      landed <= 1'b0;
+    end else begin
+      landed <= (!phase && ending_next) || landing;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    behind <= outside;
+    behind <= outside && !landing;
     back <= (lead > position_t'(GRANT_LEAD)) && !lead[POSITION_BITS-1];
     waiting <= (lead >= position_t'(AHEAD)) && (lead <= position_t'(GRANT_LEAD));
     max_minus_one <= envelope_max - 1'b1;
