--- a/tb/rtr_row_scoreboard.sv
+++ b/tb/rtr_row_scoreboard.sv
@@ -39,6 +39,7 @@
     int start_edge = -1;
     int sent_edge = -1;
     int first_write_edge = -1;
+    int write_edge [TILES];
     int y_head_edge = -1;
     int y_tail_edge = -1;
     bit zero_tail;
@@ -312,6 +313,7 @@
       pk.fill = $urandom();
       pk.sem = $urandom_range(15);
       pk.inc = $urandom_range(1, 9);
+      for (int t = 0; t < TILES; t++) pk.write_edge[t] = -1;
       return pk;
     endfunction
 
@@ -768,6 +770,7 @@
             fail($sformatf("tile %0d: %s started without write credits for a whole packet", t, describe(pk)));
           end
           if (k == 1 && pk.first_write_edge < 0) pk.first_write_edge = e;
+          if (k == 1 && pk.write_edge[t] < 0) pk.write_edge[t] = e;
           core_current[t] = (k < pk.out_flits - 1) ? id : -1;
           core_next_k[t] = k + 1;
           pk.writes_left--;
--- a/tb/rtr_row_tb.sv
+++ b/tb/rtr_row_tb.sv
@@ -1701,6 +1701,106 @@
     drain(2000);
   endtask
 
+  // Rule 2 of "Two VCs of one input" while X- VC 0 of logical X 6 (tile 3) is in its turn. A token on ym VC 0
+  // leaves through a reservation, so X- yields and the VC's turn begins. Then a multicast write on ym VC 0, a
+  // multicast from yp for X- and a unicast token from the core for X- VC 0 meet the allocator in one cycle.
+  // The unicast waits in the turn, so neither multicast takes a claim, and the earlier grants rank yp first at
+  // X- and ym VC 0 first at the local output, so ym's multicast reserves the local output and yp's wins
+  // nothing. In the next cycle a unicast on ym VC 1 for X- VC 0 arrives and the core offers a head on its
+  // VC 1. The unicast beside the reservation goes first by rule 2, and X- ranks it above the core's token.
+  task automatic run_reserve_turn();
+    int xs[$];
+    int tile;
+    int next_tile;
+    int core;
+    int start_edge;
+    int flag_edge;
+    int beside;
+    int heads[$];
+    packet pk;
+    sb.my_y = logical_of(row_id);
+    sb.partners(0, 2, 100, 0);
+    set_ctrl_all(YX, 0, 0);
+    xs = '{6};
+    tile = physical_of(6);
+    next_tile = physical_of(5);
+    core = 3 * tile + LOC;
+    set_target(next_tile, 3, 1);
+
+    // The core's VC 0 goes last at X- and its flit is the core's last
+    pk = sb.new_packet(core, KIND_WRITE, 0, 0, 5, sb.my_y, 0, DEPTH);
+    pk.core_vc = 0;
+    void'(sb.submit(pk));
+    tick(30);
+
+    // Token through a reservation, then ym VC 1 and yp VC 0 at the local output
+    hold_writes(xs, 1'b1, 0);
+    void'(sb.submit(y_arrival(tile, YM, 1, 1'b0)));
+    tick(20);
+    void'(sb.submit(minus_packet(0, 1'b1, KIND_TOKEN)));
+    tick(20);
+    hold_writes(xs, 1'b0, cycle + 1);
+    tick(30);
+    void'(sb.submit(y_arrival(tile, YM, 1, 1'b0)));
+    tick(20);
+    void'(sb.submit(y_arrival(tile, YP, 0, 1'b0)));
+    tick(30);
+
+    // Three heads in one cycle, two in the next
+    @(posedge clk);
+    start_edge = cycle + 4;
+    heads.delete();
+    pk = minus_packet(0, 1'b1, KIND_WRITE);
+    pk.not_before = start_edge;
+    heads.push_back(sb.submit(pk));
+    pk = y_arrival(tile, YP, 0, 1'b0);
+    pk.mcast = 1'b1;
+    pk.mc_dir = 1'b1;
+    pk.mc_len = 1;
+    pk.flits = 1;
+    pk.not_before = start_edge;
+    heads.push_back(sb.submit(pk));
+    pk = sb.new_packet(core, KIND_TOKEN, 0, 0, 5, sb.my_y, 0, 1);
+    pk.core_vc = 0;
+    pk.sem = 3;
+    pk.inc = 1;
+    pk.not_before = start_edge;
+    heads.push_back(sb.submit(pk));
+    pk = minus_packet(1, 1'b0, KIND_WRITE);
+    pk.not_before = start_edge + 1;
+    beside = sb.submit(pk);
+    heads.push_back(beside);
+    pk = sb.new_packet(core, KIND_WRITE, 0, 0, 6, sb.my_y + 1, 0, 1);
+    pk.core_vc = 1;
+    pk.not_before = start_edge + 1;
+    heads.push_back(sb.submit(pk));
+
+    flag_edge = -1;
+    while (cycle < start_edge + 200) begin
+      @(posedge clk);
+      if (flag_edge < 0 && loc_sem_flag[16 * next_tile + 3] === 1'b1) flag_edge = cycle;
+    end
+    drain(2000);
+    foreach (heads[i]) begin
+      pk = sb.packets[heads[i]];
+      if (pk.start_edge != start_edge + (i >= 3 ? 1 : 0)) begin
+        sb.fail($sformatf("bench: reserve_turn: %s was driven at edge %0d, not %0d", sb.describe(pk), pk.start_edge,
+                          start_edge + (i >= 3 ? 1 : 0)));
+      end
+    end
+    pk = sb.packets[beside];
+    if (flag_edge < 0 || pk.write_edge[next_tile] < 0 || pk.write_edge[next_tile] > flag_edge) begin
+      sb.fail({$sformatf("reserve_turn: the token from tile %0d's core reached X 5 at edge %0d, ", tile, flag_edge),
+               $sformatf("ahead of %s beside the reservation, written at edge %0d", sb.describe(pk),
+                         pk.write_edge[next_tile])});
+    end
+    if (verbose) begin
+      $display("reserve_turn: heads from edge %0d, the unicast beside the reservation written at edge %0d, token at %0d",
+               start_edge, pk.write_edge[next_tile], flag_edge);
+    end
+    final_checks();
+  endtask
+
   // The two VCs of one input: less recently served first, and a unicast behind a yielding reservation
   task automatic run_turns();
     int xs[$];
@@ -1822,13 +1922,309 @@
     final_checks();
   endtask
 
-  // Power-on reset, then the selected test
+  // Row-wide multicasts toward X+ (finding G3)
+  function automatic int span_out_vc(int x0, int step);
+    return (x0 + step + 1 >= 8) ? 1 : 0;
+  endfunction
+
+  // Packets written at the next core of the span, and the claims ahead there, while one multicast travels a hop
+  function automatic void span_hop(int id, int step, int ids[$], output int written, output int ahead);
+    packet pk;
+    packet other;
+    int x0;
+    int x;
+    int tile;
+    int other_step;
+    int from;
+    int to;
+    pk = sb.packets[id];
+    x0 = logical_of(pk.party / 3);
+    x = (x0 + step) & 7;
+    tile = physical_of(x);
+    from = pk.write_edge[physical_of((x - 1) & 7)];
+    to = pk.write_edge[tile];
+    written = 0;
+    ahead = 0;
+    foreach (ids[i]) begin
+      other = sb.packets[ids[i]];
+      if (ids[i] == id || other.write_edge[tile] <= from || other.write_edge[tile] >= to) continue;
+      written++;
+      if (!other.mcast) continue;
+      other_step = (x - logical_of(other.party / 3)) & 7;
+      if (step < 7 && other_step < 7
+          && span_out_vc(logical_of(other.party / 3), other_step) == span_out_vc(x0, step)) ahead++;
+    end
+  endfunction
+
+  task automatic run_claim_span();
+    int multicasts[$];
+    int every[$];
+    int passes[$];
+    int length;
+    int stop_at;
+    int written;
+    int ahead;
+    int bound;
+    int hops;
+    int over;
+    int first_over;
+    int worst;
+    int worst_bound;
+    int longest;
+    int last_write;
+    bit per_core;
+    packet pk;
+    sb.my_y = logical_of(row_id);
+    set_ctrl_all(XY, 0, 0);
+    sb.partners(0, 0, 100, 0);
+    if (!$value$plusargs("span_cycles=%d", length)) length = 2500;
+    per_core = !$test$plusargs("no_per_core_count");
+
+    // Multicasts alone, then on loc VC 1 beside unicasts to the next tile on loc VC 0
+    passes = '{0, 1};
+    foreach (passes[pass]) begin
+      multicasts.delete();
+      every.delete();
+      stop_at = cycle + length;
+      while (cycle < stop_at) begin
+        for (int t = 0; t < tile_count; t++) begin
+          if (sb.send_queue[3 * t + LOC].size() < 2) begin
+            pk = sb.new_packet(3 * t + LOC, KIND_WRITE, 1, 0, logical_of(t), sb.my_y, 7, DEPTH);
+            if (pass == 1) pk.core_vc = 1;
+            multicasts.push_back(sb.submit(pk));
+            every.push_back(multicasts[$]);
+            if (pass == 1) begin
+              pk = sb.new_packet(3 * t + LOC, KIND_WRITE, 0, 0, logical_of(t) + 1, sb.my_y, 0, DEPTH);
+              pk.core_vc = 0;
+              every.push_back(sb.submit(pk));
+            end
+          end
+        end
+        tick(1);
+      end
+      drain(20000);
+
+      // At most 10 (K + 1) + 3 other packets at each next core of the span
+      hops = 0;
+      over = 0;
+      first_over = -1;
+      worst = 0;
+      worst_bound = 13;
+      longest = 0;
+      foreach (multicasts[i]) begin
+        pk = sb.packets[multicasts[i]];
+        last_write = pk.write_edge[physical_of((logical_of(pk.party / 3) + 7) & 7)];
+        if (last_write - pk.start_edge > longest) longest = last_write - pk.start_edge;
+        for (int step = 1; step < 8; step++) begin
+          span_hop(multicasts[i], step, every, written, ahead);
+          bound = 10 * ((ahead > 7 ? 7 : ahead) + 1) + 3;
+          hops++;
+          if (written * worst_bound > worst * bound) begin
+            worst = written;
+            worst_bound = bound;
+          end
+          if (written > bound) begin
+            if (over == 0) first_over = multicasts[i];
+            over++;
+          end
+          if (verbose && written > bound) begin
+            $display("claim_span: %s sent at edge %0d, step %0d: %0d packets written, %0d claims ahead",
+                     sb.describe(pk), pk.start_edge, step, written, ahead);
+          end
+        end
+      end
+      $display("claim_span, pass %0d: %0d of %0d hops of %0d multicasts within 10 (K + 1) + 3, worst %0d against %0d",
+               pass, hops - over, hops, multicasts.size(), worst, worst_bound);
+      $display("claim_span, pass %0d: longest time from the source's drive to the last write %0d cycles", pass,
+               longest);
+      // The per-core count does not hold under this load (the ring's bandwidth splits upstream), so
+      // +no_per_core_count leaves it to make known-misses and keeps the delivery checks.
+      if (over > 0 && per_core) begin
+        sb.fail({$sformatf("claim_span, pass %0d: at %0d hops the next core took more than 10 (K + 1) + 3 ", pass,
+                           over),
+                 $sformatf("other packets, the first on %s sent at edge %0d", sb.describe(sb.packets[first_over]),
+                           sb.packets[first_over].start_edge)});
+      end
+      if (multicasts.size() < 100) sb.fail($sformatf("bench: only %0d row-wide multicasts sent", multicasts.size()));
+    end
+    final_checks();
+  endtask
+
+  // Claims at logical X 2. The core's multicasts on loc VC 1 ask for X+ VC 0 while unicasts for that VC
+  // come from loc VC 0 and ym VC 0, and writes from yp VC 0 and ym VC 1 keep the slow core's output busy.
+  // Once a multicast is at the front of its empty VC, its claim keeps every later head off the VC. Only
+  // the head that ends a turn left by the previous multicast may still pass it.
+  task automatic run_claim_pass();
+    int multicasts[$];
+    int unicasts[$];
+    int tile;
+    int next_tile;
+    int s;
+    int length;
+    int stop_at;
+    int passed;
+    int worst;
+    packet pk;
+    packet other;
+    sb.my_y = logical_of(row_id);
+    set_ctrl_all(YX, 0, 0);
+    sb.partners(0, 0, 100, 0);
+    tile = physical_of(2);
+    next_tile = physical_of(3);
+    if (!$value$plusargs("claim_cycles=%d", length)) length = 3000;
+    s = 3 * tile + LOC;
+    sb.delay_min[s] = 14;
+    sb.delay_max[s] = 16;
+
+    stop_at = cycle + length;
+    while (cycle < stop_at) begin
+      if (sb.send_queue[s].size() < 2) begin
+        pk = sb.new_packet(s, KIND_WRITE, 0, 0, 3, sb.my_y, 0, DEPTH);
+        pk.core_vc = 0;
+        unicasts.push_back(sb.submit(pk));
+      end
+      if (multicasts.size() == 0 || sb.packets[multicasts[$]].write_edge[next_tile] >= 0) begin
+        pk = sb.new_packet(s, KIND_WRITE, 1, 0, 2, sb.my_y, 1, DEPTH);
+        pk.core_vc = 1;
+        pk.not_before = cycle + $urandom_range(0, 12);
+        multicasts.push_back(sb.submit(pk));
+      end
+      if (sb.send_queue[3 * tile + YM].size() < 2) begin
+        pk = y_arrival(tile, YM, 0, 1'b0);
+        pk.dest_x = 3;
+        unicasts.push_back(sb.submit(pk));
+        void'(sb.submit(y_arrival(tile, YM, 1, 1'b0)));
+      end
+      if (sb.send_queue[3 * tile + YP].size() < 2) void'(sb.submit(y_arrival(tile, YP, 0, 1'b0)));
+      @(posedge clk);
+    end
+    drain(4000);
+
+    // Heads on X+ VC 0 reach the next core in the order of their grants
+    worst = 0;
+    foreach (multicasts[i]) begin
+      pk = sb.packets[multicasts[i]];
+      passed = 0;
+      foreach (unicasts[j]) begin
+        other = sb.packets[unicasts[j]];
+        if (other.start_edge > pk.start_edge && other.write_edge[next_tile] < pk.write_edge[next_tile]) passed++;
+      end
+      if (passed > worst) worst = passed;
+      if (passed > 1) begin
+        sb.fail($sformatf("claim_pass: %0d later heads took X+ VC 0 of tile %0d ahead of %s sent at edge %0d",
+                          passed, tile, sb.describe(pk), pk.start_edge));
+      end
+    end
+    $display("claim_pass: %0d multicasts, at most %0d later heads ahead of one", multicasts.size(), worst);
+    if (multicasts.size() < 40) sb.fail($sformatf("bench: only %0d multicasts sent", multicasts.size()));
+    sb.delay_min[s] = 0;
+    sb.delay_max[s] = 0;
+    final_checks();
+  endtask
+
+  // At every tile a unicast token reserves the local output while the core holds an earlier write. A
+  // later write from the core must wait until that write completes and the token has gone.
+  task automatic run_reserve_hold();
+    int xs[$];
+    int later[TILES];
+    int release_edge;
+    packet pk;
+    sb.my_y = logical_of(row_id);
+    set_ctrl_all(YX, 0, 0);
+    sb.partners(0, 2, 100, 0);
+    for (int x = 0; x < tile_count; x++) xs.push_back(x);
+    for (int round = 0; round < 2; round++) begin
+      hold_writes(xs, 1'b1, 0);
+      for (int t = 0; t < tile_count; t++) void'(sb.submit(y_arrival(t, YM, round, 1'b0)));
+      tick(20);
+
+      // The token's input VC was the last one served, so the core's write ranks above it
+      for (int t = 0; t < tile_count; t++) begin
+        pk = y_arrival(t, YM, round, 1'b0);
+        pk.kind = KIND_TOKEN;
+        pk.flits = 1;
+        void'(sb.submit(pk));
+      end
+      tick(20);
+      for (int t = 0; t < tile_count; t++) begin
+        later[t] = sb.submit(sb.new_packet(3 * t + LOC, KIND_WRITE, 0, 0, logical_of(t), sb.my_y, 0, DEPTH));
+      end
+      tick(30);
+      @(posedge clk);
+      release_edge = cycle + 1;
+      hold_writes(xs, 1'b0, release_edge);
+      drain(2000);
+      for (int t = 0; t < tile_count; t++) begin
+        pk = sb.packets[later[t]];
+        if (pk.write_edge[t] <= release_edge) begin
+          sb.fail($sformatf("reserve_hold: tile %0d wrote %s at edge %0d, before the token ahead could go at edge %0d",
+                            t, sb.describe(pk), pk.write_edge[t], release_edge));
+        end
+      end
+    end
+    final_checks();
+  endtask
+
+  // Physical row of each test
+  function automatic int test_row(string name);
+    case (name)
+      "route_xy": return 1;
+      "route_yx": return 0;
+      "multicast": return 3;
+      "arbitration": return 6;
+      "backpressure": return 5;
+      "regs": return 2;
+      "reset_block": return 4;
+      "reset_partner": return 7;
+      "xvc": return 0;
+      "cut": return 2;
+      "turns": return 2;
+      "workload": return 2;
+      "claim_span": return 5;
+      "claim_pass": return 4;
+      "reserve_hold": return 4;
+      "reserve_turn": return 2;
+      default: return -1;
+    endcase
+  endfunction
+
+  task automatic run_test(string name);
+    case (name)
+      "route_xy": run_route(XY);
+      "route_yx": run_route(YX);
+      "multicast": run_multicast();
+      "arbitration": run_arbitration();
+      "backpressure": run_backpressure();
+      "regs": run_regs();
+      "reset_block": run_reset_block();
+      "reset_partner": run_reset_partner();
+      "xvc": run_xvc();
+      "cut": run_cut();
+      "turns": run_turns();
+      "claim_span": run_claim_span();
+      "claim_pass": run_claim_pass();
+      "reserve_hold": run_reserve_hold();
+      "reserve_turn": run_reserve_turn();
+      default: run_workload();
+    endcase
+  endtask
+
+  // Power-on reset, then the tests
   initial begin
+    string tests[$];
+    int from;
     if (!$value$plusargs("test=%s", test_name)) test_name = "route_xy";
     void'($value$plusargs("seed=%d", seed));
     verbose = $test$plusargs("verbose");
     void'($value$plusargs("strap_fault=%s", strap_fault));
     void'($urandom(seed));
+    from = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
     sb.test_name = test_name;
     for (int s = 0; s < party_count; s++) begin
       party_reset[s] = 1'b0;
@@ -1842,42 +2238,21 @@
       drv_credit[s] = 2'b00;
     end
     for (int t = 0; t < tile_count; t++) drv_clear[t] = '0;
-    case (test_name)
-      "route_xy": row_id = 3'd1;
-      "route_yx": row_id = 3'd0;
-      "multicast": row_id = 3'd3;
-      "arbitration": row_id = 3'd6;
-      "backpressure": row_id = 3'd5;
-      "regs": row_id = 3'd2;
-      "reset_block": row_id = 3'd4;
-      "reset_partner": row_id = 3'd7;
-      "xvc": row_id = 3'd0;
-      "cut": row_id = 3'd2;
-      "turns": row_id = 3'd2;
-      "workload": row_id = 3'd2;
-      default: begin
-        sb.fail($sformatf("unknown test %s", test_name));
+    foreach (tests[i]) begin
+      if (test_row(tests[i]) < 0) begin
+        sb.fail($sformatf("unknown test %s", tests[i]));
         finish_run();
       end
-    endcase
+    end
+    row_id = 3'(test_row(tests[0]));
     sb.my_y = logical_of(row_id);
     // The ready levels may start high from a random power-up state, so we wait for reset to act first.
     while (!powered_up || !all_rdy(1'b1)) tick(1);
     tick(4);
-    case (test_name)
-      "route_xy": run_route(XY);
-      "route_yx": run_route(YX);
-      "multicast": run_multicast();
-      "arbitration": run_arbitration();
-      "backpressure": run_backpressure();
-      "regs": run_regs();
-      "reset_block": run_reset_block();
-      "reset_partner": run_reset_partner();
-      "xvc": run_xvc();
-      "cut": run_cut();
-      "turns": run_turns();
-      default: run_workload();
-    endcase
+    foreach (tests[i]) begin
+      if (i > 0) restrap(test_row(tests[i]));
+      run_test(tests[i]);
+    end
     finish_run();
   end
 
