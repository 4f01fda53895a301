--- a/tb/rtr_tile_tb.sv
+++ b/tb/rtr_tile_tb.sv
@@ -194,6 +194,7 @@
   // Run control
   bit running;
   string test_name;
+  string test_list [$];
   int seed;
   bit trace;
   int errors;
@@ -263,6 +264,8 @@
   int send_credit [PORTS][2];
   bit send_loaded [PORTS];
   int send_rate [PORTS];
+  bit send_whole [PORTS];
+  int sent_flits [PORTS];
   bit stray [PORTS];
   int stray_vc [PORTS];
   int credit_log [8][$];
@@ -858,7 +861,9 @@
           else
             can[v] = send_queue[p * 2 + v].size() > 0 && send_credit[p][v] == VC_DEPTH && send_loaded[p];
         end
-        if (can[0] && can[1])
+        if (can[0] && can[1] && send_whole[p] && (send_current[p][0] >= 0) != (send_current[p][1] >= 0))
+          vc = send_current[p][0] >= 0 ? 0 : 1;
+        else if (can[0] && can[1])
           vc = random32() % 2 == 0 ? 0 : 1;
         else if (can[0])
           vc = 0;
@@ -893,6 +898,7 @@
           $display("%0d in %s vc %0d head %0d tail %0d %h", cyc, port_name(p), vc, packet_head_sent[id][k],
                    packet_tail_sent[id][k], packet_flit[id][k]);
         send_credit[p][vc]--;
+        sent_flits[p]++;
         send_index[p][vc] = k + 1;
         if (k + 1 == packet_sent_flits[id])
           send_current[p][vc] = -1;
@@ -1153,6 +1159,7 @@
       receive_min[p] = 1;
       receive_max[p] = 3;
       send_rate[p] = 100;
+      send_whole[p] = 1'b0;
       stray[p] = 1'b0;
       stray_vc[p] = -1;
       window_until[p] = -1;
@@ -1838,6 +1845,7 @@
   // Arbitration
 
   int latency_to_local [PORTS];
+  int grants_most;
 
   function automatic int priority_rank(int port);
     int value;
@@ -1877,6 +1885,8 @@
       if (trace && !(unicast_only && packet_eject[ids[i]]))
         $display("grants: %s packet %0d from %s passed over by %0d", what, ids[i], port_name(packet_port[ids[i]]),
                  other_grants);
+      if (!(unicast_only && packet_eject[ids[i]]) && other_grants > grants_most)
+        grants_most = other_grants;
       if (!arb_static && other_grants > bound && !(unicast_only && packet_eject[ids[i]]))
         fail($sformatf("%s: packet %0d from %s waited through %0d other grants", what, ids[i],
                        port_name(packet_port[ids[i]]), other_grants));
@@ -2665,8 +2675,11 @@
     end
   endtask
 
-  // Heads inside an open packet at the local input (Design review, section Depth-2 round, finding D1)
-  task automatic run_open_head();
+  // Heads inside an open packet at the local input (Design review, section Depth-2 round, finding D1). The open
+  // packet goes on loc VC vc. With held set, the X+ receiver keeps the credits of an earlier packet, so the open
+  // packet's head still waits in its buffer when the second head arrives, and the rest of the second packet
+  // follows once the head has left.
+  task automatic run_open_head(int vc, bit held);
     int list [$];
     int to_xplus [$];
     int to_yplus [$];
@@ -2674,9 +2687,11 @@
     int row;
     int yplus_vc;
     int blocker;
+    int holder;
     int open_id;
     int follower;
     int limit;
+    int returned;
     logic [31:0] inner_head;
     tile = 0;
     row = 1;
@@ -2694,65 +2709,125 @@
         to_yplus.push_back(list[i]);
     end
     if (to_xplus.size() < 2 || to_yplus.size() < 2) begin
-      fail($sformatf("open_head: no cases from loc to X+ VC 0 and Y+ at tile %0d row %0d", tile, row));
+      fail($sformatf("%s: no cases from loc to X+ VC 0 and Y+ at tile %0d row %0d", test_name, tile, row));
       return;
     end
 
     // Y+ is held short of credits, so a second head that the input takes as a new packet stays in its buffer
     yplus_vc = int'(entry_out_vc(route_table[to_yplus[0]]));
     receive_block[YP][yplus_vc] = 1'b1;
-    blocker = long_packet(route_table[to_yplus[1]], 1, 1'b0);
+    blocker = long_packet(route_table[to_yplus[1]], 1 - vc, 1'b0);
     limit = cyc + 100;
     while (packet_state_out[blocker] != ST_DONE && cyc < limit)
       tick();
     if (packet_state_out[blocker] != ST_DONE) begin
-      fail($sformatf("open_head: packet %0d to Y+ was not delivered", blocker));
+      fail($sformatf("%s: packet %0d to Y+ was not delivered", test_name, blocker));
       return;
     end
 
-    // Write head for X+ without tail, then a head for Y+ with tail as its second flit.
-    // The second head carries the tile's own position as source, since the local input may
+    // X+ VC 0 held short of credits by a packet from the core's other VC. X+ then serves the open packet's VC
+    // first, because it served that VC less recently.
+    if (held) begin
+      receive_min[XE] = 1;
+      receive_max[XE] = 1;
+      receive_block[XE][0] = 1'b1;
+      holder = long_packet(route_table[to_xplus[1]], 1 - vc, 1'b0);
+      limit = cyc + 100;
+      while (packet_state_out[holder] != ST_DONE && cyc < limit)
+        tick();
+      if (packet_state_out[holder] != ST_DONE) begin
+        fail($sformatf("%s: packet %0d to X+ VC 0 was not delivered", test_name, holder));
+        return;
+      end
+    end
+
+    // Write head for X+ without tail, then a head for Y+ as its second flit, with tail or, when held, with a
+    // data flit after it. The second head carries the tile's own position as source, since the local input may
     // rewrite that field also when the head is taken as the tail of the open packet.
-    open_id = new_packet(route_table[to_xplus[0]], 0, 1'b0, 1, 0, 1'b0, 4'h0, 16'h0);
+    open_id = new_packet(route_table[to_xplus[0]], vc, 1'b0, 1, held ? 1 : 0, 1'b0, 4'h0, 16'h0);
     inner_head = entry_head(route_table[to_yplus[0]]);
     inner_head[18:13] = packet_head_expected[open_id][18:13];
     packet_flit[open_id][1][31:0] = inner_head;
     packet_head_sent[open_id][1] = 1'b1;
-    limit = cyc + 50;
-    while (packet_out_cycle[open_id] == NEVER && cyc < limit)
-      tick();
-    if (packet_out_cycle[open_id] == NEVER) begin
-      fail($sformatf("open_head: head of packet %0d did not leave on X+ VC 0", open_id));
-      return;
-    end
 
-    // Next packet for X+ VC 0, from the core's other VC
-    follower = long_packet(route_table[to_xplus[1]], 1, 1'b0);
-    limit = cyc + 200;
-    while (packet_out_cycle[follower] == NEVER && cyc < limit)
-      tick();
-    if (packet_out_cycle[follower] == NEVER && packet_state_out[open_id] != ST_DONE) begin
-      fail($sformatf("open_head: X+ VC 0 still owned %0d cycles after packet %0d left without a tail, packet %0d waits",
-                     cyc - packet_out_cycle[open_id], open_id, follower));
-      return;
-    end
-    if (packet_out_cycle[follower] == NEVER) begin
-      fail($sformatf("open_head: packet %0d waited %0d cycles for X+ VC 0 after packet %0d was delivered", follower,
-                     cyc - packet_head_cycle[follower], open_id));
-      return;
+    if (!held) begin
+      limit = cyc + 50;
+      while (packet_out_cycle[open_id] == NEVER && cyc < limit)
+        tick();
+      if (packet_out_cycle[open_id] == NEVER) begin
+        fail($sformatf("%s: head of packet %0d did not leave on X+ VC 0", test_name, open_id));
+        return;
+      end
+
+      // Next packet for X+ VC 0, from the core's other VC
+      follower = long_packet(route_table[to_xplus[1]], 1 - vc, 1'b0);
+      limit = cyc + 200;
+      while (packet_out_cycle[follower] == NEVER && cyc < limit)
+        tick();
+      if (packet_out_cycle[follower] == NEVER && packet_state_out[open_id] != ST_DONE) begin
+        fail($sformatf("%s: X+ VC 0 still owned %0d cycles after packet %0d left without a tail, packet %0d waits",
+                       test_name, cyc - packet_out_cycle[open_id], open_id, follower));
+        return;
+      end
+      if (packet_out_cycle[follower] == NEVER) begin
+        fail($sformatf("%s: packet %0d waited %0d cycles for X+ VC 0 after packet %0d was delivered", test_name,
+                       follower, cyc - packet_head_cycle[follower], open_id));
+        return;
+      end
+    end else begin
+      // The cut is made while the head waits, and the next packet for X+ VC 0 waits on the other VC
+      ticks(12);
+      if (packet_out_cycle[open_id] != NEVER) begin
+        fail($sformatf("bench: %s: packet %0d left before X+ VC 0 had its credits back", test_name, open_id));
+        return;
+      end
+      follower = long_packet(route_table[to_xplus[1]], 1 - vc, 1'b0);
+      ticks(12);
+
+      // The receiver returns the two credits in the next two cycles. A credit on xe_out_credit in cycle t lets
+      // the tile grant the head in t + 1, which it drives on X+ in t + 3 (grant in c + 2, output in c + 4 for a
+      // flit driven in c), so the closing tail leaves by t + 4. Its credit comes back in t + 5, and the next
+      // packet's head leaves by t + 8.
+      receive_block[XE][0] = 1'b0;
+      returned = cyc + 2;
+      limit = returned + 40;
+      while ((packet_state_out[open_id] != ST_DONE || packet_out_cycle[follower] == NEVER) && cyc < limit)
+        tick();
+      if (packet_state_out[open_id] != ST_DONE || packet_flit_out_cycle[open_id][1] > returned + 4) begin
+        fail($sformatf("%s: packet %0d was not closed on X+ VC 0 within 4 cycles of its credits' return (cycle %0d)",
+                       test_name, open_id, returned));
+        return;
+      end
+      if (packet_out_cycle[follower] > returned + 8) begin
+        fail($sformatf("%s: packet %0d left X+ VC 0 in cycle %0d, more than 8 cycles after the credits' return",
+                       test_name, follower, packet_out_cycle[follower]));
+        return;
+      end
     end
 
     receive_block[YP][yplus_vc] = 1'b0;
-    drain("open_head", 2000);
-    check_status(0, 1, "open_head");
+    drain(test_name, 2000);
+    check_status(0, 1, test_name);
   endtask
 
   // Multicast barrier token against write streams under round-robin (Design review, section Depth-2 round,
-  // finding D2)
-  task automatic run_barrier_wait();
+  // finding D2). The unicasts for X+ VC 0 come from the core, from the token's own input on its other VC, or
+  // from ym, and three other inputs stream writes to the own core.
+  // X+ credit delay of the late-credit case (+credit_delay=N, 6 by default). +prio=N selects static priority
+  // with PRIO set to N for any barrier_wait case.
+  function automatic int late_credit_delay();
+    int delay;
+    if (!$value$plusargs("credit_delay=%d", delay))
+      delay = 6;
+    return delay;
+  endfunction
+
+  task automatic run_barrier_wait(int unicast_port, int credit_delay = 5);
     int list [$];
     int feeds [PORTS][$];
+    int writer;
     int token_entry;
+    int token_vc;
     int tile;
     int row;
     int token;
@@ -2762,6 +2837,8 @@
     int left;
     int unicasts;
     int waited;
+    int prio;
+    string source;
     logic [3:0] sem;
     logic [15:0] inc;
     route_entry_t e;
@@ -2769,35 +2846,47 @@
     row = 1;
     sem = 4'd5;
     inc = 16'd3;
+    writer = unicast_port == YM ? LOC : YM;
+    source = unicast_port == LOC ? "the core" : port_name(unicast_port);
     reset_tile(tile, row, 3);
     reset_partners();
     cfg_write_reg(REG_CTRL, 32'h1);
+    if ($value$plusargs("prio=%d", prio)) begin
+      cfg_write_reg(REG_CTRL, 32'h3);
+      cfg_write_reg(REG_PRIO, 32'(prio));
+    end
     cfg_write_reg(REG_SEM_TARGET + 6'(sem), {16'h0, inc});
-    receive_min[XE] = 5;
-    receive_max[XE] = 5;
+    receive_min[XE] = credit_delay;
+    receive_max[XE] = credit_delay;
     core_min = 1;
     core_max = 1;
     collect(list, tile, row, 1'b1, -1, 1'b0);
 
-    // Writes to the own core from xe, xw and ym, core writes to X+ VC 0, and a token for the own core and X+
+    // Writes to the own core from xe, xw and ym or loc, unicasts to X+ VC 0, and a token for the own core and X+
     token_entry = -1;
     foreach (list[i]) begin
       e = route_table[list[i]];
       if (entry_category(e) == CAT_UNICAST && entry_eject(e) && (entry_in(e) == XE || entry_in(e) == XW
-                                                                 || entry_in(e) == YM))
+                                                                 || entry_in(e) == writer))
         feeds[entry_in(e)].push_back(list[i]);
-      if (entry_category(e) == CAT_UNICAST && entry_in(e) == LOC && entry_out(e) == XE && !entry_out_vc(e))
-        feeds[LOC].push_back(list[i]);
+      if (entry_category(e) == CAT_UNICAST && entry_in(e) == unicast_port && entry_out(e) == XE && !entry_out_vc(e))
+        feeds[unicast_port].push_back(list[i]);
       if (entry_category(e) == CAT_MC_FIRST && entry_in(e) == YP && entry_out(e) == XE && !entry_out_vc(e)
           && token_entry < 0)
         token_entry = list[i];
     end
-    if (token_entry < 0 || feeds[LOC].size() == 0 || feeds[XE].size() == 0 || feeds[XW].size() == 0
-        || feeds[YM].size() == 0) begin
-      fail($sformatf("barrier_wait: no multicast from yp or no write streams at tile %0d row %0d", tile, row));
+    if (token_entry < 0 || feeds[unicast_port].size() == 0 || feeds[XE].size() == 0 || feeds[XW].size() == 0
+        || feeds[writer].size() == 0) begin
+      fail($sformatf("%s: no multicast from yp or no write streams at tile %0d row %0d", test_name, tile, row));
       return;
     end
 
+    // Every packet from yp reaches this tile on VC 1, since its last hop crossed the Y dateline. When the
+    // unicasts share the token's input, the token comes on VC 0, which gives it the same route.
+    token_vc = int'(entry_in_vc(route_table[token_entry]));
+    if (unicast_port == YP)
+      token_vc = 1 - int'(entry_in_vc(route_table[feeds[YP][0]]));
+
     // The streams run until the token leaves, or for 1000 cycles after it reached its VC buffer
     start = cyc;
     token = -1;
@@ -2806,8 +2895,7 @@
     flag_rise[sem] = NEVER;
     while (cyc < stop) begin
       if (token < 0 && cyc == start + 60) begin
-        token = new_packet(route_table[token_entry], int'(entry_in_vc(route_table[token_entry])), 1'b1, 0, 0, 1'b0,
-                           sem, inc);
+        token = new_packet(route_table[token_entry], token_vc, 1'b1, 0, 0, 1'b0, sem, inc);
         receive_head_log[XE].delete();
       end
       if (token >= 0 && arrival == NEVER && packet_head_cycle[token] != NEVER) begin
@@ -2823,43 +2911,44 @@
         end
       tick();
     end
-    drain("barrier_wait", 3000);
+    drain(test_name, 3000);
 
-    // Unicasts from the core that took X+ VC 0 while the token waited
+    // Unicasts that took X+ VC 0 while the token waited
     left = packet_out_cycle[token];
     unicasts = 0;
     foreach (receive_head_log[XE][i]) begin
       int id;
       id = receive_head_log[XE][i];
-      if (packet_port[id] == LOC && packet_out_cycle[id] >= arrival && packet_out_cycle[id] < left)
+      if (packet_port[id] == unicast_port && packet_out_cycle[id] >= arrival && packet_out_cycle[id] < left)
         unicasts++;
     end
     waited = left - arrival;
     if (left == NEVER)
-      fail($sformatf("barrier_wait: token waited in its VC buffer from cycle %0d and never left", arrival));
+      fail($sformatf("%s: token waited in its VC buffer from cycle %0d and never left", test_name, arrival));
     else if (waited > 30)
-      fail({$sformatf("barrier_wait: token waited %0d cycles in its VC buffer while %0d unicasts ", waited, unicasts),
-            "from the core took X+ VC 0",
+      fail({$sformatf("%s: token waited %0d cycles in its VC buffer while %0d unicasts ", test_name, waited,
+                      unicasts),
+            $sformatf("from %s took X+ VC 0", source),
             left > stop ? $sformatf(", and left %0d cycles after the streams stopped", left - stop) : ""});
     else
-      $display("barrier_wait: token waited %0d cycles in its VC buffer while %0d unicasts from the core took X+ VC 0",
-               waited, unicasts);
+      $display("%s: token waited %0d cycles in its VC buffer while %0d unicasts from %s took X+ VC 0", test_name,
+               waited, unicasts, source);
 
     // The flag rises only after every write ahead of the token is complete
     if (left != NEVER) begin
       if (flag_rise[sem] == NEVER)
-        fail("barrier_wait: semaphore flag never rose after the token");
+        fail($sformatf("%s: semaphore flag never rose after the token", test_name));
       foreach (eject_log[i])
         if (packet_write_cycle[eject_log[i]] < left && packet_last_done_cycle[eject_log[i]] >= flag_rise[sem])
-          fail($sformatf("barrier_wait: semaphore flag rose in cycle %0d before packet %0d was written", flag_rise[sem],
-                         eject_log[i]));
+          fail($sformatf("%s: semaphore flag rose in cycle %0d before packet %0d was written", test_name,
+                         flag_rise[sem], eject_log[i]));
     end
     clear_next = 16'h1 << sem;
     ticks(3);
     sem_sum[sem] = sem_sum[sem] - 32'(inc);
     cfg_write_reg(REG_SEM_TARGET + 6'(sem), 32'h0);
-    check_sem_sums("barrier_wait");
-    check_status(0, 0, "barrier_wait");
+    check_sem_sums(test_name);
+    check_status(0, 0, test_name);
   endtask
 
   // Uncontended head latency and ejection throughput
@@ -2946,6 +3035,179 @@
     drain("throughput", 3000);
   endtask
 
+  // Round-robin bound of the arbiters, which rank the input VCs: a waiting packet is passed over by at most eight
+  // grants to other inputs at the local output and six at a link output (Design review, section Depth-2 round,
+  // finding D3). The tile does not check the VC of a head from a link, so packets for the own core and packets
+  // that turn into Y are sent on both VCs of every input.
+  task automatic run_round_robin_bound();
+    int list [$];
+    int to_local [PORTS];
+    int to_yp [PORTS][2];
+    int latency_yp [PORTS];
+    int id;
+    int most_local;
+    int most_yp;
+
+    // Local output at tile 0 of row 1
+    reset_tile(0, 1, 3);
+    reset_partners();
+    core_min = 1;
+    core_max = 1;
+    collect(list, 0, 1, 1'b0, -1, 1'b0);
+    for (int p = 0; p < PORTS; p++)
+      to_local[p] = -1;
+    foreach (list[i])
+      if (entry_category(route_table[list[i]]) == CAT_UNICAST && entry_eject(route_table[list[i]])
+          && to_local[entry_in(route_table[list[i]])] < 0)
+        to_local[entry_in(route_table[list[i]])] = list[i];
+    for (int p = 0; p < PORTS; p++) begin
+      if (to_local[p] < 0) begin
+        fail($sformatf("%s: no case from %s to the own tile", test_name, port_name(p)));
+        return;
+      end
+      id = long_packet(route_table[to_local[p]], 0, 1'b0);
+      wait_quiet(2);
+      latency_to_local[p] = packet_write_cycle[id] - packet_head_cycle[id];
+    end
+
+    // The core's writes take every write credit, so loc VC 0 was served last, and then every input VC waits
+    grants_most = 0;
+    core_block = 1'b1;
+    for (int w = 0; w < 4 / (VC_DEPTH - 1); w++)
+      void'(long_packet(route_table[to_local[LOC]], 0, 1'b0));
+    ticks(30);
+    eject_log.delete();
+    for (int p = 0; p < PORTS; p++)
+      for (int v = 0; v < 2; v++)
+        void'(long_packet(route_table[to_local[p]], v, 1'b0));
+    ticks(40);
+    core_block = 1'b0;
+    drain($sformatf("%s: every input VC waiting for loc", test_name), 3000);
+    void'(check_grants(eject_log, 1, latency_to_local, 8, 1'b0, "round-robin at loc, every input VC waiting"));
+
+    // Streams on all ten input VCs
+    core_max = 2;
+    eject_log.delete();
+    for (int n = 0; n < 30; n++)
+      for (int p = 0; p < PORTS; p++)
+        for (int v = 0; v < 2; v++)
+          void'(long_packet(route_table[to_local[p]], v, 1'b0));
+    drain($sformatf("%s: streams on every input VC to loc", test_name), 6000);
+    void'(check_grants(eject_log, 1, latency_to_local, 8, 1'b0, "round-robin at loc, streams on every input VC"));
+    most_local = grants_most;
+
+    // yp at tile 3 of row 2, where ym VC 1 stays on VC 1 and every other input VC turns or enters on VC 0
+    reset_tile(3, 2, 3);
+    reset_partners();
+    for (int p = 1; p < PORTS; p++) begin
+      receive_min[p] = 1;
+      receive_max[p] = 1;
+    end
+    collect(list, 3, 2, 1'b0, -1, 1'b0);
+    for (int p = 0; p < PORTS; p++) begin
+      to_yp[p][0] = -1;
+      to_yp[p][1] = -1;
+    end
+    foreach (list[i]) begin
+      route_entry_t e;
+      e = route_table[list[i]];
+      if (entry_category(e) == CAT_UNICAST && entry_out(e) == YP)
+        for (int v = 0; v < 2; v++)
+          if (to_yp[entry_in(e)][v] < 0 && (entry_in(e) != YM || int'(entry_in_vc(e)) == v))
+            to_yp[entry_in(e)][v] = list[i];
+    end
+    foreach (to_yp[p]) begin
+      if (p != YP && (to_yp[p][0] < 0 || to_yp[p][1] < 0)) begin
+        fail($sformatf("%s: no cases from %s to yp on both VCs", test_name, port_name(p)));
+        return;
+      end
+      latency_yp[p] = 0;
+      if (p != YP) begin
+        id = long_packet(route_table[to_yp[p][0]], 0, 1'b0);
+        wait_quiet(2);
+        latency_yp[p] = packet_out_cycle[id] - packet_head_cycle[id];
+      end
+    end
+
+    // ym VC 0 is served last before yp VC 0 runs out of credits, so it waits behind the six other input VCs
+    grants_most = 0;
+    for (int p = LOC; p <= XW; p++)
+      for (int v = 0; v < 2; v++) begin
+        void'(long_packet(route_table[to_yp[p][v]], v, 1'b0));
+        wait_quiet(2);
+      end
+    receive_block[YP][0] = 1'b1;
+    void'(long_packet(route_table[to_yp[YM][0]], 0, 1'b0));
+    wait_quiet(8);
+    receive_head_log[YP].delete();
+    for (int p = LOC; p <= XW; p++)
+      for (int v = 0; v < 2; v++)
+        void'(long_packet(route_table[to_yp[p][v]], v, 1'b0));
+    void'(long_packet(route_table[to_yp[YM][0]], 0, 1'b0));
+    ticks(40);
+    receive_block[YP][0] = 1'b0;
+    drain($sformatf("%s: every input VC waiting for yp", test_name), 3000);
+    void'(check_grants(receive_head_log[YP], 0, latency_yp, 6, 1'b0, "round-robin at yp, every input VC waiting"));
+
+    // Streams on both VCs of the four inputs
+    receive_head_log[YP].delete();
+    for (int n = 0; n < 30; n++)
+      foreach (to_yp[p])
+        if (p != YP)
+          for (int v = 0; v < 2; v++)
+            void'(long_packet(route_table[to_yp[p][v]], v, 1'b0));
+    drain($sformatf("%s: streams on both VCs of four inputs to yp", test_name), 6000);
+    void'(check_grants(receive_head_log[YP], 0, latency_yp, 6, 1'b0, "round-robin at yp, streams on every input VC"));
+    most_yp = grants_most;
+    $display("%s: a waiting packet was passed over by at most %0d grants to other inputs at loc and %0d at yp",
+             test_name, most_local, most_yp);
+  endtask
+
+  // Local link: maximum-length writes to the own core on both loc VCs, with the core returning each write credit
+  // in the next cycle (Design review, section Depth-2 round, finding D4). A VC can start its next packet
+  // VC_DEPTH + 3 cycles after its last, since the credit of a flit driven in cycle c comes back in c + 3.
+  task automatic run_local_link();
+    int list [$];
+    int to_local [$];
+    int first_cycle;
+    int first_flits;
+    int measured;
+    int expected;
+    reset_tile(0, 1, 3);
+    reset_partners();
+    core_min = 1;
+    core_max = 1;
+    send_whole[LOC] = 1'b1;
+    collect(list, 0, 1, 1'b0, LOC, 1'b0);
+    foreach (list[i])
+      if (entry_category(route_table[list[i]]) == CAT_UNICAST && entry_eject(route_table[list[i]])
+          && entry_out(route_table[list[i]]) == NO_PORT)
+        to_local.push_back(list[i]);
+    if (to_local.size() == 0) begin
+      fail($sformatf("%s: no case from loc to the own tile", test_name));
+      return;
+    end
+    for (int n = 0; n < 1000; n++)
+      void'(long_packet(route_table[to_local[n % to_local.size()]], n % 2, 1'b0));
+
+    // Flits accepted over 2,000 cycles, after the streams have settled
+    ticks(100);
+    first_cycle = cyc;
+    first_flits = sent_flits[LOC];
+    ticks(2000);
+    if (send_queue[LOC * 2 + 0].size() == 0 || send_queue[LOC * 2 + 1].size() == 0)
+      fail($sformatf("bench: %s: the core ran out of packets before the measurement ended", test_name));
+    measured = (sent_flits[LOC] - first_flits) * 1000 / (cyc - first_cycle);
+    expected = 2 * VC_DEPTH * 1000 / (VC_DEPTH + 3);
+    if (expected > 1000)
+      expected = 1000;
+    $display("FIGURE loc_flits_per_kcycle %0d", measured);
+    if (measured < expected)
+      fail($sformatf("%s: loc_in accepted %0d flits per 1,000 cycles, expected %0d", test_name, measured, expected));
+    drain(test_name, 3000);
+    check_status(0, 0, test_name);
+  endtask
+
   // Power virus: row-wide multicasts of alternating data on every input
   task automatic run_workload();
     int list [$];
@@ -3316,11 +3578,13 @@
     end
   endtask
 
-  // Whole run
-  task automatic run();
-    cyc = 0;
-    errors = 0;
-    packets = 0;
+  // One test of the run
+  task automatic run_test(string name);
+    int errors_before;
+    int packets_before;
+    test_name = name;
+    errors_before = errors;
+    packets_before = packets;
     dropped_expected = 0;
     cut_expected = 0;
     cut_seen = 0;
@@ -3328,15 +3592,53 @@
     delivered_local = 0;
     delivered_out = 0;
     lost_packets = 0;
+    for (int c = 0; c < 8; c++)
+      category_done[c] = 0;
+    cycle_limit = test_name == "workload" ? 20000 : cyc + 150000;
+
+    case (test_name)
+      "route_xy": run_route(1'b0);
+      "route_yx": run_route(1'b1);
+      "multicast": run_multicast();
+      "semaphores": run_semaphores();
+      "arbitration": run_arbitration();
+      "backpressure": run_backpressure();
+      "registers": run_registers();
+      "malformed": run_malformed();
+      "open_head": run_open_head(0, 1'b0);
+      "open_head_vc1": run_open_head(1, 1'b0);
+      "open_head_held": run_open_head(0, 1'b1);
+      "barrier_wait": run_barrier_wait(LOC);
+      "barrier_wait_yp": run_barrier_wait(YP);
+      "barrier_wait_ym": run_barrier_wait(YM);
+      "barrier_wait_late_credit": run_barrier_wait(LOC, late_credit_delay());
+      "round_robin_bound": run_round_robin_bound();
+      "local_link": run_local_link();
+      "reset_partner": run_reset_partner();
+      "reset_tile": run_reset_tile();
+      "throughput": run_throughput();
+      "workload": run_workload();
+      default: fail($sformatf("unknown test %s", test_name));
+    endcase
+
+    $display("%s: %0d packets, %0d written to loc, %0d sent on links, %0d lost to resets, %0d cut, %0d cycles",
+             test_name, packets - packets_before, delivered_local, delivered_out, lost_packets, cut_seen, cyc);
+    if (errors == errors_before && packets == packets_before && test_name != "registers")
+      fail("no packets were sent");
+  endtask
+
+  // Whole run, one test after another
+  task automatic run();
+    cyc = 0;
+    errors = 0;
+    packets = 0;
     cfg_acks = 0;
     cfg_request_cycle = -10;
     request_partners = 1'b0;
     request_mark_all = 1'b0;
     request_drain = 1'b0;
-    for (int c = 0; c < 8; c++)
-      category_done[c] = 0;
     rng_state = 32'h9e37_79b9 ^ 32'(seed * 7919);
-    cycle_limit = test_name == "workload" ? 20000 : 150000;
+    cycle_limit = 150000;
 
     route_entries = 0;
     while (route_entries < ROUTE_ENTRIES && route_table[route_entries] !== '1)
@@ -3398,28 +3700,29 @@
     reset_partners();
     ticks(4);
 
-    case (test_name)
-      "route_xy": run_route(1'b0);
-      "route_yx": run_route(1'b1);
-      "multicast": run_multicast();
-      "semaphores": run_semaphores();
-      "arbitration": run_arbitration();
-      "backpressure": run_backpressure();
-      "registers": run_registers();
-      "malformed": run_malformed();
-      "open_head": run_open_head();
-      "barrier_wait": run_barrier_wait();
-      "reset_partner": run_reset_partner();
-      "reset_tile": run_reset_tile();
-      "throughput": run_throughput();
-      "workload": run_workload();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
-
-    $display("%s: %0d packets, %0d written to loc, %0d sent on links, %0d lost to resets, %0d cut, %0d cycles",
-             test_name, packets, delivered_local, delivered_out, lost_packets, cut_seen, cyc);
-    if (errors == 0 && packets == 0 && test_name != "registers")
-      fail("no packets were sent");
+    foreach (test_list[n]) begin
+      // A later test starts with the tile held in reset, every partner idle and the random sequence reseeded
+      if (n > 0) begin
+        request_mark_all = 1'b1;
+        for (int p = 0; p < PORTS; p++)
+          window_until[p] = NEVER;
+        rst_next = 1'b0;
+        ticks(2);
+        for (int p = 0; p < PORTS; p++) begin
+          partner_reset[p] = 1'b0;
+          partner_late_ready[p] = 1'b0;
+          receive_head_log[p].delete();
+          credit_log[p].delete();
+        end
+        reset_partners();
+        active.delete();
+        for (int s = 0; s < PORTS * 2 * PORTS; s++)
+          stream[s].delete();
+        eject_log.delete();
+        rng_state = 32'h9e37_79b9 ^ 32'(seed * 7919);
+      end
+      run_test(test_list[n]);
+    end
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -3456,8 +3759,19 @@
       if (p != LOC)
         out_credit[p] = '0;
     end
+    // +test names one test or a list with commas between them
     if (!$value$plusargs("test=%s", test_name))
       test_name = "route_xy";
+    begin
+      int from;
+      from = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          test_list.push_back(test_name.substr(from, i - 1));
+          from = i + 1;
+        end
+      end
+    end
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     trace = $test$plusargs("trace");
