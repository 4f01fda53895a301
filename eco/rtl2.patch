--- a/rtl/rtr_alloc.sv
+++ b/rtl/rtr_alloc.sv
@@ -4,8 +4,9 @@
 // first, and an input whose two VCs want the same output offers the one that output ranks higher,
 // so the two VCs of one input count as two streams. A multicast needs the local output and an X
 // output in the same cycle, so when only the local output picks it we reserve the local output, and
-// the X output serves it first in a later cycle while that X VC stays free with full credits. The
-// loop starts from registered flags: the output units and the ejection unit register whether each
+// the X output serves it first in a later cycle while that X VC stays free with full credits. A
+// multicast that waits for the local output first claims its X VC, which keeps other heads off it.
+// The loop starts from registered flags: the output units and the ejection unit register whether each
 // output VC is free with full credits, and the input units register their front flits.
 module rtr_alloc
   import rtr_pkg::*;
@@ -23,6 +24,9 @@
   input  logic         [NUM_PORTS-1:0]                peer_ready,
   input  logic                                        write_room,
   input  logic                                        write_idle,
+  input  logic         [NUM_PORTS-1:0][NUM_VCS-1:0]   read_pop,
+  input  logic         [NUM_PORTS-1:0]                read_head,
+  input  logic         [NUM_PORTS-1:0]                read_vc,
   output logic         [NUM_PORTS-1:0][NUM_VCS-1:0]   granted,
   output logic                                        local_grant,
   output logic                                        local_grant_body,
@@ -61,6 +65,21 @@
     end
   endfunction
 
+  // matrix arbiter over input VCs, one-hot result
+  function automatic logic [STREAMS-1:0] arbitrate_streams(logic [STREAMS-1:0] request,
+                                                           logic [STREAM_PAIRS-1:0] beats);
+    for (int a = 0; a < STREAMS; a++) begin
+      arbitrate_streams[a] = request[a];
+      for (int b = 0; b < STREAMS; b++) begin
+        if (a < b) begin
+          arbitrate_streams[a] = arbitrate_streams[a] && (!request[b] || beats[pair(a, b, STREAMS)]);
+        end else if (a > b) begin
+          arbitrate_streams[a] = arbitrate_streams[a] && (!request[b] || !beats[pair(b, a, STREAMS)]);
+        end
+      end
+    end
+  endfunction
+
   // state
   logic                    local_owned;
   logic                    reserved;
@@ -96,14 +115,13 @@
 
   // While a barrier token holds a reservation, its X VC is free only for the token. Every other
   // head, the other VC of the token's own input included, sees that VC as taken, or unicasts
-  // could take it each time it frees while the token waits for the core's writes. The mask has a
-  // register of its own, loaded with the reservation, so the heads' requests gain no gate.
+  // could take it each time it frees while the token waits for the core's writes. Each head reads
+  // this mask and the claims below through an open bit of its own (head_open), so the heads'
+  // requests gain no gate.
   localparam int X_TARGETS = 2 * NUM_VCS;
 
-  logic [X_TARGETS-1:0] x_vc_open;
-  logic [LINK_VCS-1:0]  vc_free_head;
-
-  assign vc_free_head = vc_free & {{(LINK_VCS - X_TARGETS){1'b1}}, x_vc_open};
+  logic [X_TARGETS-1:0]                             x_vc_open;
+  logic [NUM_PORTS-1:0][NUM_VCS-1:0][X_TARGETS-1:0] head_open;
 
   // requests of every input VC
   logic [NUM_PORTS-1:0][NUM_VCS-1:0] link_head_req;
@@ -138,7 +156,7 @@
       end
 
       assign multicast[i][v] = to_local && to_link;
-      assign link_free = |(route.target & vc_free_head);
+      assign link_free = |(route.target & vc_free & {{(LINK_VCS - X_TARGETS){1'b1}}, head_open[i][v]});
       assign link_credit = |(route.target & vc_credit);
 
       assign link_head_req[i][v] = head && !to_local && link_free;
@@ -427,6 +445,111 @@
     end
   end
 
+  // X VC claims
+  // A multicast head that wants the local output and X VC x claims x when no claim holds it, in
+  // the X output's own order. From the next cycle x counts as taken for every other head that
+  // does not rank above the claimant, the other VC of its own input included, so x stays free
+  // for it once x's owner has gone and its credits are back. A claim holds no output and never
+  // holds back a reservation, and it ends when the claimant's head leaves or its input is
+  // emptied. Under round-robin, once a claimant has left, x takes no new claim and no multicast
+  // without one while a head that needs only the X output waits for x, until some head is
+  // granted x. Everything here reads registers: the pops, the flits that cross the crossbar and
+  // the selects show the last cycle's grants.
+  logic [X_TARGETS-1:0][STREAMS-1:0]                claim;
+  logic [X_TARGETS-1:0][STREAMS-1:0]                claim_next;
+  logic [X_TARGETS-1:0]                             unicast_turn;
+  logic [X_TARGETS-1:0]                             unicast_turn_next;
+  logic [X_TARGETS-1:0]                             claim_blocked;
+  logic [X_TARGETS-1:0][STREAMS-1:0]                claim_wanted;
+  logic [X_TARGETS-1:0][STREAMS-1:0]                unicast_waiting;
+  logic [STREAMS-1:0]                               popped;
+  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]              ranks_above;
+  logic [NUM_PORTS-1:0][NUM_VCS-1:0][X_TARGETS-1:0] head_open_next;
+
+  for (genvar i = 0; i < NUM_PORTS; i++) begin : claim_input
+    for (genvar v = 0; v < NUM_VCS; v++) begin : claim_vc
+      logic head;
+
+      assign head = front_valid[i][v] && front_head[i][v] && peer_ready[i];
+      assign popped[i*NUM_VCS+v] = read_pop[i][v];
+
+      for (genvar x = 0; x < X_TARGETS; x++) begin : claim_target
+        assign claim_wanted[x][i*NUM_VCS+v] = head && front_route[i][v].eject && front_route[i][v].target[x];
+        assign unicast_waiting[x][i*NUM_VCS+v] = head && !front_route[i][v].eject && front_route[i][v].target[x];
+      end
+    end
+
+    // Under static priority ties go to the lower port number.
+    for (genvar c = 0; c < NUM_PORTS; c++) begin : claim_rank
+      if (c == i) begin : same
+        assign ranks_above[i][c] = 1'b0;
+      end else begin : other
+        assign ranks_above[i][c] = prio[3*i +: 3] > prio[3*c +: 3]
+                                   || (prio[3*i +: 3] == prio[3*c +: 3] && i < c);
+      end
+    end
+  end
+
+  for (genvar x = 0; x < X_TARGETS; x++) begin : claim_target
+    localparam int OUTPUT = 1 + x / NUM_VCS;
+    localparam int VC = x % NUM_VCS;
+
+    logic                 claim_left;
+    logic                 claim_hold;
+    logic                 head_taken;
+    logic [NUM_PORTS-1:0] claimant_input;
+
+    assign claim_left = |(claim[x] & popped);
+    assign claim_hold = |(claim[x] & claim_wanted[x]) && !claim_left;
+    assign head_taken = |(select[OUTPUT] & read_head & (VC == 1 ? read_vc : ~read_vc));
+    assign unicast_turn_next[x] = !arb_static && (claim_left || (unicast_turn[x] && !head_taken));
+    assign claim_blocked[x] = unicast_turn_next[x] && |unicast_waiting[x];
+
+    // Under static priority the claim goes again in every cycle to the highest-ranked waiting
+    // multicast, or a claimant that never wins the local output would keep the VC from one that
+    // ranks above it.
+    always_comb begin
+      if (claim_hold && !arb_static) begin
+        claim_next[x] = claim[x] & claim_wanted[x];
+      end else if (claim_blocked[x]) begin
+        claim_next[x] = '0;
+      end else begin
+        claim_next[x] = arbitrate_streams(claim_wanted[x], order[OUTPUT]);
+      end
+    end
+
+    for (genvar c = 0; c < NUM_PORTS; c++) begin : claimant
+      assign claimant_input[c] = |claim_next[x][c*NUM_VCS +: NUM_VCS];
+    end
+
+    for (genvar i = 0; i < NUM_PORTS; i++) begin : open_input
+      for (genvar v = 0; v < NUM_VCS; v++) begin : open_vc
+        localparam int STREAM = i * NUM_VCS + v;
+
+        logic own;
+        logic claimed;
+        logic turn_closed;
+
+        assign own = claim_next[x][STREAM];
+        assign claimed = |claim_next[x] && !own && !(arb_static && |(claimant_input & ranks_above[i]));
+        assign turn_closed = claim_blocked[x] && !own && !unicast_waiting[x][STREAM];
+        assign head_open_next[i][v][x] = x_vc_open[x] && !claimed && !turn_closed;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      claim <= '0;
+      unicast_turn <= '0;
+      head_open <= '1;
+    end else begin
+      claim <= claim_next;
+      unicast_turn <= unicast_turn_next;
+      head_open <= head_open_next;
+    end
+  end
+
   // VC turn of each input, handed to the other VC by every grant
   always_ff @(posedge clk) begin
     if (reset) begin
--- a/rtl/rtr_input_unit.sv
+++ b/rtl/rtr_input_unit.sv
@@ -34,6 +34,7 @@
   input  logic         [NUM_VCS-1:0]    granted,
   output flit_t                         read_flit,
   output logic                          read_vc,
+  output logic         [NUM_VCS-1:0]    read_pop,
   output logic         [NUM_VCS-1:0]    cut_event,
   output logic                          drop_event
 );
@@ -470,6 +471,10 @@
     end
   end
 
+  for (genvar v = 0; v < NUM_VCS; v++) begin : read_popped
+    assign read_pop[v] = |read_select[v];
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       read_close <= 1'b0;
--- a/rtl/rtr_tile.sv
+++ b/rtl/rtr_tile.sv
@@ -212,6 +212,8 @@
   logic         [NUM_PORTS-1:0][NUM_VCS-1:0] granted;
   flit_t        [NUM_PORTS-1:0]              read_flit;
   logic         [NUM_PORTS-1:0]              read_vc;
+  logic         [NUM_PORTS-1:0][NUM_VCS-1:0] read_pop;
+  logic         [NUM_PORTS-1:0]              read_head;
   logic         [NUM_PORTS-1:0]              drop_events;
 
   for (genvar p = 0; p < NUM_PORTS; p++) begin : input_port
@@ -242,11 +244,16 @@
       .granted      (granted[p]),
       .read_flit    (read_flit[p]),
       .read_vc      (read_vc[p]),
+      .read_pop     (read_pop[p]),
       .cut_event    (cut_events[p]),
       .drop_event   (drop_events[p])
     );
   end
 
+  for (genvar p = 0; p < NUM_PORTS; p++) begin : read_head_port
+    assign read_head[p] = read_flit[p].head;
+  end
+
   // Only the local input drops packets.
   assign drop_event = drop_events[PORT_LOC];
 
@@ -276,6 +283,9 @@
     .peer_ready       (peer_ready_q),
     .write_room       (write_room),
     .write_idle       (write_idle),
+    .read_pop         (read_pop),
+    .read_head        (read_head),
+    .read_vc          (read_vc),
     .granted          (granted),
     .local_grant      (local_grant),
     .local_grant_body (local_grant_body),
