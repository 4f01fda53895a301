--- a/rtl/rtr_alloc.sv
+++ b/rtl/rtr_alloc.sv
@@ -75,8 +75,8 @@
   // Reservation of the local output. It ends when its input is flushed or its X VC is taken or
   // short of credits. Nothing else can change the reserving head, so we check only these. The
   // other requests see only the reservation register, which keeps this check off their path and
-  // costs one idle cycle when a reservation ends. Unicast heads for the reserved X VC still
-  // offer, and the X output masks them while the reservation is urgent.
+  // costs one idle cycle when a reservation ends. Heads for the X VC of a multicast write's
+  // reservation still offer, and the X output masks them while the reservation is urgent.
   logic [NUM_PORTS-1:1] reserved_ports;
   logic                 reserved_yield;
   logic                 reserved_live;
@@ -94,6 +94,17 @@
   assign reserved_go = reserved_live && (!reserved_token || write_idle);
   assign local_free = !local_owned && !reserved;
 
+  // While a barrier token holds a reservation, its X VC is free only for the token. Every other
+  // head, the other VC of the token's own input included, sees that VC as taken, or unicasts
+  // could take it each time it frees while the token waits for the core's writes. The mask has a
+  // register of its own, loaded with the reservation, so the heads' requests gain no gate.
+  localparam int X_TARGETS = 2 * NUM_VCS;
+
+  logic [X_TARGETS-1:0] x_vc_open;
+  logic [LINK_VCS-1:0]  vc_free_head;
+
+  assign vc_free_head = vc_free & {{(LINK_VCS - X_TARGETS){1'b1}}, x_vc_open};
+
   // requests of every input VC
   logic [NUM_PORTS-1:0][NUM_VCS-1:0] link_head_req;
   logic [NUM_PORTS-1:0][NUM_VCS-1:0] link_body_req;
@@ -127,7 +138,7 @@
       end
 
       assign multicast[i][v] = to_local && to_link;
-      assign link_free = |(route.target & vc_free);
+      assign link_free = |(route.target & vc_free_head);
       assign link_credit = |(route.target & vc_credit);
 
       assign link_head_req[i][v] = head && !to_local && link_free;
@@ -355,6 +366,23 @@
     end
   end
 
+  logic                reserved_next;
+  logic                reserved_token_next;
+  logic [LINK_VCS-1:0] reserved_target_next;
+
+  always_comb begin
+    reserved_next = reserved;
+    reserved_token_next = reserved_token;
+    reserved_target_next = reserved_target;
+    if (reserved_live) begin
+      reserved_next = !reserved_granted;
+    end else begin
+      reserved_next = |reserve;
+      reserved_token_next = |(reserve & pick_token);
+      reserved_target_next = reserve_target;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       local_owned <= 1'b0;
@@ -363,18 +391,18 @@
       reserved_vc <= 1'b0;
       reserved_target <= '0;
       reserved_token <= 1'b0;
+      x_vc_open <= '1;
     end else begin
       if (local_grant) begin
         local_owned <= !local_grant_tail;
       end
-      if (reserved_live) begin
-        reserved <= !reserved_granted;
-      end else begin
-        reserved <= |reserve;
+      reserved <= reserved_next;
+      reserved_token <= reserved_token_next;
+      reserved_target <= reserved_target_next;
+      x_vc_open <= ~({X_TARGETS{reserved_next && reserved_token_next}} & reserved_target_next[X_TARGETS-1:0]);
+      if (!reserved_live) begin
         reserved_input <= reserve;
         reserved_vc <= |(reserve & pick);
-        reserved_token <= |(reserve & pick_token);
-        reserved_target <= reserve_target;
       end
     end
   end
--- a/rtl/rtr_input_unit.sv
+++ b/rtl/rtr_input_unit.sv
@@ -89,10 +89,13 @@
   logic accept;
   logic write;
   logic forced_tail;
+  logic head_in;
 
   assign flush = !peer_ready_q;
   assign accept = link_valid && peer_ready_q;
 
+  logic cut_head;
+
   logic [NUM_VCS-1:0] push;
   logic [NUM_VCS-1:0] pop;
   logic [NUM_VCS-1:0] close_pending;
@@ -123,14 +126,19 @@
     logic                                stray;
     logic                                drop;
 
-    assign bad_head = link_head && malformed;
-    assign stray = !link_head && !receiving[link_vc];
+    // A head that arrives while its VC is receiving is taken as a data flit of the open packet,
+    // so the rule below writes it as that packet's tail and the rest of its own packet is dropped.
+    // This needs the open packet to hold VC_DEPTH - 1 flits, which at depth 2 is always so.
+    assign head_in = link_head && !receiving[link_vc];
+    assign bad_head = head_in && malformed;
+    assign stray = !head_in && !receiving[link_vc];
     assign drop = accept && (discarding[link_vc] || bad_head || stray);
     assign write = accept && !drop;
     assign forced_tail = write
-                         && !link_head
+                         && !head_in
                          && !link_tail
                          && (received[link_vc] == COUNT_WIDTH'(VC_DEPTH - 1));
+    assign cut_head = accept && link_head && receiving[link_vc];
 
     // The drop event is registered, which keeps the status counter off the head check's path.
     always_ff @(posedge clk) begin
@@ -154,7 +162,7 @@
         end else if (arrive) begin
           if (discarding[v]) begin
             discarding[v] <= !link_tail;
-          end else if (link_head) begin
+          end else if (head_in) begin
             receiving[v] <= !malformed && !link_tail;
             discarding[v] <= malformed && !link_tail;
             received[v] <= COUNT_WIDTH'(1);
@@ -194,6 +202,8 @@
 
     assign write = accept;
     assign forced_tail = 1'b0;
+    assign head_in = link_head;
+    assign cut_head = 1'b0;
     assign drop_event = 1'b0;
     assign owed_credit = '0;
 
@@ -205,13 +215,13 @@
 
   always_comb begin
     write_data = link_data;
-    if (LOCAL && link_head) begin
+    if (LOCAL && head_in) begin
       write_data[SRC_X_LSB +: 3] = own_x;
       write_data[SRC_Y_LSB +: 3] = own_y;
     end
   end
 
-  assign write_flit = {link_head, link_tail || forced_tail, write_data};
+  assign write_flit = {head_in, link_tail || forced_tail, write_data};
 
   // VC buffers in gated flops
   flit_t [NUM_VCS-1:0][VC_DEPTH-1:0] slot;
@@ -301,7 +311,7 @@
 
   for (genvar v = 0; v < NUM_VCS; v++) begin : packet
     always_ff @(posedge clk) begin
-      if (push[v] && link_head) begin
+      if (push[v] && head_in) begin
         route[v] <= link_route;
       end
     end
@@ -362,10 +372,10 @@
     logic move_tail;
 
     assign stay_valid = count[v][0] || push[v];
-    assign stay_head = count[v][0] ? head_at_read : link_head;
+    assign stay_head = count[v][0] ? head_at_read : head_in;
     assign stay_tail = count[v][0] ? tail_at_read : write_tail[v];
     assign move_valid = count[v][1] || push[v];
-    assign move_head = count[v][1] ? head_after_read : link_head;
+    assign move_head = count[v][1] ? head_after_read : head_in;
     assign move_tail = count[v][1] ? tail_after_read : write_tail[v];
 
     // outcome without a grant
@@ -421,7 +431,7 @@
 
     always_ff @(posedge clk) begin
       if (!close_next) begin
-        if (push[v] && link_head) begin
+        if (push[v] && head_in) begin
           front_q[v] <= write_front;
         end else if (close_pending[v]) begin
           front_q[v] <= front_of(route[v]);
@@ -441,7 +451,7 @@
     end else begin
       for (int v = 0; v < NUM_VCS; v++) begin
         cut_event[v] <= (flush && still_open[v] && !close_pending[v])
-                        || (forced_tail && (link_vc == 1'(v)));
+                        || ((forced_tail || cut_head) && (link_vc == 1'(v)));
       end
     end
   end
