--- a/tb/rtr_tile_tb.sv
+++ b/tb/rtr_tile_tb.sv
@@ -820,6 +820,7 @@
     end
 
     serve_requests();
+    feed_streams();
     if (cyc % 64 == 0)
       prune_active();
 
@@ -2810,6 +2811,187 @@
     check_status(0, 1, test_name);
   endtask
 
+  // Claim measurements
+  int claim_bound_last;
+  int claim_ahead_last;
+  int claim_tokens_last;
+  int sweep_seeds;
+  // Power-of-two size, as for stream
+  int feed_list [16][$];
+
+  // Five points allow for the window's phase against the VC's loop, one or two packets in a hundred
+  localparam int SHARE_TOLERANCE = 5;
+
+  function automatic int x_plus_port(int tile);
+    return tile % 2 == 0 ? XE : XW;
+  endfunction
+
+  // Cases of one input VC
+  function automatic void select_cases(output int cases [$], input int list [$], input int in_port, input int vc,
+                                       input int kind, input int out, input int out_vc);
+    route_entry_t e;
+    cases.delete();
+    foreach (list[i]) begin
+      e = route_table[list[i]];
+      if (entry_in(e) == in_port && (in_port == LOC || vc < 0 || int'(entry_in_vc(e)) == vc) && case_kind(e) == kind
+          && (out < 0 || entry_out(e) == out) && (out_vc < 0 || int'(entry_out_vc(e)) == out_vc)
+          && (kind == CASE_MULTICAST || entry_category(e) == CAT_UNICAST))
+        cases.push_back(list[i]);
+    end
+  endfunction
+
+  // Two packets queued per fed VC, topped up by the partner step so that Verilator inlines it once
+  function automatic void feed_streams();
+    route_entry_t e;
+    for (int s = 0; s < PORTS * 2; s++) begin
+      if (feed_list[s].size() > 0 && send_queue[s].size() < 2) begin
+        e = route_table[feed_list[s][random_range(0, feed_list[s].size() - 1)]];
+        void'(long_packet(e, s % 2, 1'b0));
+      end
+    end
+  endfunction
+
+  // Link cases on their table VC
+  function automatic void feed_add(int cases [$], int port, int vc);
+    foreach (cases[i])
+      feed_list[port * 2 + (port == LOC ? vc : int'(entry_in_vc(route_table[cases[i]])))].push_back(cases[i]);
+  endfunction
+
+  // The tile does not check the VC of a head from a link, so a stream may use both VCs of a link input
+  function automatic void feed_add_both(int cases [$], int port);
+    foreach (cases[i]) begin
+      feed_list[port * 2].push_back(cases[i]);
+      feed_list[port * 2 + 1].push_back(cases[i]);
+    end
+  endfunction
+
+  function automatic void feed_stop();
+    for (int s = 0; s < 16; s++)
+      feed_list[s].delete();
+  endfunction
+
+  task automatic stream_until_left(int ids [$], int limit);
+    int stop;
+    bit waiting;
+    stop = cyc + limit;
+    waiting = 1'b1;
+    while (waiting && cyc < stop) begin
+      tick();
+      waiting = 1'b0;
+      foreach (ids[i])
+        if (packet_out_cycle[ids[i]] == NEVER)
+          waiting = 1'b1;
+    end
+  endtask
+
+  task automatic claim_setup(int tile, int row, bit policy_static, logic [14:0] prio, int delay, int core_delay);
+    reset_tile(tile, row, 3);
+    reset_partners();
+    cfg_write_reg(REG_CTRL, {30'h0, policy_static, 1'b1});
+    if (prio != 15'h0)
+      cfg_write_reg(REG_PRIO, {17'h0, prio});
+    receive_min[x_plus_port(tile)] = delay;
+    receive_max[x_plus_port(tile)] = delay;
+    core_min = 1;
+    core_max = core_delay;
+    feed_stop();
+  endtask
+
+  // Inputs that W covers
+  function automatic bit claim_bounded(int port);
+    if (!arb_static)
+      return 1'b1;
+    for (int p = 0; p < PORTS; p++)
+      if (p != port && priority_rank(p) > priority_rank(port))
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // Multicasts leaving while one waits, at the pins
+  function automatic int multicasts_ahead(int id, bit tokens);
+    int other;
+    int count;
+    count = 0;
+    for (int port = XE; port <= XW; port++) begin
+      foreach (receive_head_log[port][i]) begin
+        other = receive_head_log[port][i];
+        if (other != id && packet_eject[other] && packet_out_cycle[other] >= packet_head_cycle[id]
+            && packet_out_cycle[other] < packet_out_cycle[id]
+            && (tokens ? packet_token[other] : port == packet_out[id] && packet_out_vc[other] == packet_out_vc[id]))
+          count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // W = (2K + 2) L + (K + 1) (A + T), with our receiver's credit delay and our core's write time core_max
+  function automatic int claim_bound(int ahead, int tokens, int delay);
+    int loop;
+    int local_wait;
+    int core_wait;
+    loop = VC_DEPTH + 2 + delay;
+    core_wait = core_max + 3;
+    local_wait = 9 * (VC_DEPTH + 1) + 2 + tokens * core_wait;
+    return (2 * ahead + 2) * loop + (ahead + 1) * (local_wait + core_wait);
+  endfunction
+
+  // Wait from VC front to grant
+  function automatic int claim_wait(int id, int delay);
+    claim_ahead_last = 0;
+    claim_tokens_last = 0;
+    claim_bound_last = claim_bound(0, 0, delay);
+    if (packet_out_cycle[id] == NEVER)
+      return NEVER;
+    claim_ahead_last = multicasts_ahead(id, 1'b0);
+    claim_tokens_last = multicasts_ahead(id, 1'b1);
+    claim_bound_last = claim_bound(claim_ahead_last > 7 ? 7 : claim_ahead_last,
+                                   claim_tokens_last > 9 ? 9 : claim_tokens_last, delay);
+    return packet_out_cycle[id] - 2 - (packet_head_cycle[id] + 2);
+  endfunction
+
+  function automatic int check_claim_wait(int id, int delay, string what);
+    int waited;
+    waited = claim_wait(id, delay);
+    if (waited == NEVER) begin
+      fail($sformatf("%s: multicast %0d from %s VC %0d reached the front of its VC in cycle %0d and never left", what,
+                     id, port_name(packet_port[id]), packet_vc[id], packet_head_cycle[id] + 2));
+      return NEVER;
+    end
+    if (claim_ahead_last > 7)
+      fail($sformatf("%s: %0d multicasts took %s VC %0d ahead of multicast %0d, more than the seven claims possible",
+                     what, claim_ahead_last, port_name(packet_out[id]), packet_out_vc[id], id));
+    if (waited > claim_bound_last) begin
+      fail({$sformatf("%s: multicast %0d (%s) from %s VC %0d waited %0d cycles for %s VC %0d ", what, id,
+                      packet_token[id] ? "token" : "write", port_name(packet_port[id]), packet_vc[id], waited,
+                      port_name(packet_out[id]), packet_out_vc[id]),
+            $sformatf("with %0d claims and %0d tokens ahead, over the bound W of %0d (credit delay %0d)",
+                      claim_ahead_last, claim_tokens_last, claim_bound_last, delay)});
+    end else if (trace) begin
+      $display("%s: multicast %0d from %s VC %0d waited %0d cycles with %0d claims ahead, bound %0d", what, id,
+               port_name(packet_port[id]), packet_vc[id], waited, claim_ahead_last, claim_bound_last);
+    end
+    return waited;
+  endfunction
+
+  // Unicast grants in a window
+  function automatic int heads_from(int out, int vc, int port, int from, int to);
+    int count;
+    int id;
+    count = 0;
+    foreach (receive_head_log[out][i]) begin
+      id = receive_head_log[out][i];
+      if (packet_out_vc[id] == vc && packet_port[id] == port && !packet_eject[id] && packet_out_cycle[id] - 2 >= from
+          && packet_out_cycle[id] - 2 < to)
+        count++;
+    end
+    return count;
+  endfunction
+
+  // Share of VC capacity, percent
+  function automatic int share_percent(int out, int vc, int port, int from, int to, int delay);
+    return heads_from(out, vc, port, from, to) * (VC_DEPTH + 2 + delay) * 100 / (to - from);
+  endfunction
+
   // Multicast barrier token against write streams under round-robin (Design review, section Depth-2 round,
   // finding D2). The unicasts for X+ VC 0 come from the core, from the token's own input on its other VC, or
   // from ym, and three other inputs stream writes to the own core.
@@ -2837,6 +3019,7 @@
     int left;
     int unicasts;
     int waited;
+    int bounded_wait;
     int prio;
     string source;
     logic [3:0] sem;
@@ -2922,17 +3105,23 @@
       if (packet_port[id] == unicast_port && packet_out_cycle[id] >= arrival && packet_out_cycle[id] < left)
         unicasts++;
     end
+
+    // The limit of 30 cycles from release 1.1 lies below W at every credit delay, so it stays the check
     waited = left - arrival;
+    bounded_wait = claim_wait(token, credit_delay);
     if (left == NEVER)
       fail($sformatf("%s: token waited in its VC buffer from cycle %0d and never left", test_name, arrival));
     else if (waited > 30)
       fail({$sformatf("%s: token waited %0d cycles in its VC buffer while %0d unicasts ", test_name, waited,
                       unicasts),
             $sformatf("from %s took X+ VC 0", source),
-            left > stop ? $sformatf(", and left %0d cycles after the streams stopped", left - stop) : ""});
+            left > stop ? $sformatf(", and left %0d cycles after the streams stopped", left - stop) : "",
+            claim_bounded(YP) ? $sformatf(", %0d cycles to its grant against W of %0d", bounded_wait,
+                                          claim_bound_last) : ""});
     else
-      $display("%s: token waited %0d cycles in its VC buffer while %0d unicasts from %s took X+ VC 0", test_name,
-               waited, unicasts, source);
+      $display("%s: token waited %0d cycles in its VC buffer while %0d unicasts from %s took X+ VC 0%s", test_name,
+               waited, unicasts, source, claim_bounded(YP) ? $sformatf(", %0d cycles to its grant against W of %0d",
+                                                                       bounded_wait, claim_bound_last) : "");
 
     // The flag rises only after every write ahead of the token is complete
     if (left != NEVER) begin
@@ -2951,6 +3140,857 @@
     check_status(0, 0, test_name);
   endtask
 
+  // Multicast among barrier_wait streams
+  task automatic claim_single(bit token, int delay, bit policy_static, int case_seed, output int waited,
+                              output int bound);
+    int list [$];
+    int cases [$];
+    int ids [$];
+    int id;
+    route_entry_t e;
+    claim_setup(0, 1, policy_static, policy_static ? 15'o07000 : 15'o0, delay, 1 + case_seed % 3);
+    rng_state = 32'h9e37_79b9 ^ 32'(case_seed * 7919);
+    collect(list, 0, 1, 1'b1, -1, 1'b0);
+    for (int p = XE; p <= YM; p++) begin
+      if (p == YP)
+        continue;
+      select_cases(cases, list, p, -1, CASE_EJECT, -1, -1);
+      feed_add(cases, p, 0);
+    end
+    select_cases(cases, list, LOC, -1, CASE_LINK, XE, 0);
+    feed_add(cases, LOC, 0);
+    feed_add(cases, LOC, 1);
+    select_cases(cases, list, YP, -1, CASE_MULTICAST, XE, 0);
+    if (cases.size() == 0 || feed_list[LOC * 2].size() == 0 || feed_list[XE * 2].size() == 0) begin
+      fail($sformatf("%s: no multicast from yp or no streams at tile 0 row 1", test_name));
+      waited = NEVER;
+      bound = 0;
+      return;
+    end
+
+    ticks(random_range(40, 80));
+    e = route_table[cases[random_range(0, cases.size() - 1)]];
+    id = new_packet(e, int'(entry_in_vc(e)), token, token ? 0 : VC_DEPTH - 1, 0, 1'b0, 4'd5, 16'd3);
+    ids.push_back(id);
+    stream_until_left(ids, 1000);
+    feed_stop();
+    drain(test_name, 3000);
+    waited = check_claim_wait(id, delay, $sformatf("%s, %s, credit delay %0d, seed %0d", test_name,
+                                                   policy_name(policy_static), delay,
+                                                   case_seed));
+    bound = claim_bound_last;
+    check_sem_sums(test_name);
+  endtask
+
+  // Delay, policy and kind sweep
+  task automatic run_claim_sweep();
+    int delays [$];
+    int waited;
+    int bound;
+    int met;
+    int total;
+    int worst_wait;
+    int worst_bound;
+    int policies [$];
+    int kinds [$];
+    delays = '{4, 6, 8, 10};
+    policies = '{0, 1};
+    kinds = '{0, 1};
+    foreach (policies[policy]) begin
+      foreach (delays[d]) begin
+        foreach (kinds[kind]) begin
+          met = 0;
+          total = 0;
+          worst_wait = 0;
+          worst_bound = 1;
+          for (int s = 1; s <= sweep_seeds; s++) begin
+            claim_single(kind == 0, delays[d], policy == 1, s, waited, bound);
+            total++;
+            if (waited <= bound)
+              met++;
+            if (waited == NEVER || longint'(waited) * worst_bound > longint'(worst_wait) * bound) begin
+              worst_wait = waited;
+              worst_bound = bound;
+            end
+          end
+          $display("%s: %-15s credit delay %2d, %-5s: %0d of %0d within W, worst wait %0d against W %0d", test_name,
+                   policy_name(policy), delays[d], kind == 0 ? "token" : "write",
+                   met, total, worst_wait, worst_bound);
+        end
+      end
+    end
+  endtask
+
+  // Multicasts meeting on X+ VC 0 (finding G3)
+  task automatic claim_group(int count, int delay, int case_seed, bit writers, output int worst_wait,
+                             output int worst_bound, output int met);
+    int list [$];
+    int cases [$];
+    int sources [$];
+    int ids [$];
+    int tile;
+    int row;
+    int x_plus;
+    int waited;
+    bit owned;
+    string what;
+    route_entry_t e;
+    tile = count == 3 ? 0 : 2;
+    row = count == 3 ? 1 : 3;
+    x_plus = x_plus_port(tile);
+    claim_setup(tile, row, 1'b0, 15'h0, delay, 1 + case_seed % 3);
+    rng_state = 32'h9e37_79b9 ^ 32'(case_seed * 7919);
+    collect(list, tile, row, 1'b1, -1, 1'b0);
+    select_cases(cases, list, LOC, -1, CASE_LINK, x_plus, 0);
+    feed_add(cases, LOC, 0);
+    if (writers) begin
+      select_cases(cases, list, XE, -1, CASE_EJECT, -1, -1);
+      feed_add(cases, XE, 0);
+      select_cases(cases, list, XW, 1, CASE_EJECT, -1, -1);
+      feed_add(cases, XW, 1);
+    end
+
+    // One case per source
+    sources.delete();
+    for (int p = LOC; p <= YM; p++) begin
+      if (p == XE || (p == XW && count == 3))
+        continue;
+      select_cases(cases, list, p, p == XW ? 0 : -1, CASE_MULTICAST, x_plus, 0);
+      if (cases.size() == 0) begin
+        fail($sformatf("%s: no multicast from %s for X+ VC 0 at tile %0d row %0d", test_name, port_name(p), tile,
+                       row));
+        return;
+      end
+      sources.push_back(cases[random_range(0, cases.size() - 1)]);
+    end
+
+    // Until loc owns X+ VC 0
+    owned = 1'b0;
+    for (int c = 0; c < 200 && !owned; c++) begin
+      tick();
+      foreach (receive_head_log[x_plus][i])
+        if (packet_out_cycle[receive_head_log[x_plus][i]] == cyc && packet_port[receive_head_log[x_plus][i]] == LOC
+            && packet_out_vc[receive_head_log[x_plus][i]] == 0)
+          owned = 1'b1;
+    end
+    if (!owned)
+      fail($sformatf("%s: no unicast from loc took X+ VC 0", test_name));
+
+    ids.delete();
+    foreach (sources[i]) begin
+      bit token;
+      e = route_table[sources[i]];
+      token = random_range(0, 1) == 0;
+      ids.push_back(new_packet(e, entry_in(e) == LOC ? 1 : int'(entry_in_vc(e)), token, token ? 0 : VC_DEPTH - 1, 0,
+                               1'b0, 4'(i), 16'd1));
+    end
+    stream_until_left(ids, 2000);
+    feed_stop();
+    drain(test_name, 3000);
+
+    worst_wait = 0;
+    worst_bound = 1;
+    met = 0;
+    foreach (ids[i]) begin
+      what = $sformatf("%s, %0d multicasts, credit delay %0d, seed %0d", test_name, count, delay, case_seed);
+      if (writers)
+        what = {what, ", writes to the core"};
+      waited = check_claim_wait(ids[i], delay, what);
+      if (waited <= claim_bound_last)
+        met++;
+      if (waited == NEVER || longint'(waited) * worst_bound > longint'(worst_wait) * claim_bound_last) begin
+        worst_wait = waited;
+        worst_bound = claim_bound_last;
+      end
+    end
+    check_sem_sums(test_name);
+  endtask
+
+  task automatic run_claim_groups();
+    int delays [$];
+    int worst_wait;
+    int worst_bound;
+    int met;
+    int total;
+    int group_worst;
+    int group_bound;
+    int group_met;
+    int counts [$];
+    delays = '{4, 6, 8, 10};
+    counts = '{3, 4};
+    foreach (counts[n]) begin
+      foreach (delays[d]) begin
+        total = 0;
+        met = 0;
+        worst_wait = 0;
+        worst_bound = 1;
+        for (int s = 1; s <= sweep_seeds; s++) begin
+          claim_group(counts[n], delays[d], s, s % 2 == 0, group_worst, group_bound, group_met);
+          total += counts[n];
+          met += group_met;
+          if (group_worst == NEVER || longint'(group_worst) * worst_bound > longint'(worst_wait) * group_bound) begin
+            worst_wait = group_worst;
+            worst_bound = group_bound;
+          end
+        end
+        $display("%s: %0d multicasts for one X VC, credit delay %2d: %0d of %0d within W, worst wait %0d against W %0d",
+                 test_name, counts[n], delays[d], met, total, worst_wait, worst_bound);
+      end
+    end
+  endtask
+
+  // Turn on X+ VC 0 (findings G2 and H3)
+  task automatic run_claim_turn();
+    int list [$];
+    int cases [$];
+    int start;
+    int stop;
+    int id;
+    int arrival;
+    int passes;
+    int most;
+    int between;
+    int most_between;
+    int last_unicast;
+    int unicasts;
+    int multicasts;
+    int waited;
+    int worst_wait;
+    int worst_bound;
+    int met;
+    int checked;
+    int crowded;
+    int first_crowded;
+    int passes_run [$];
+    string heads;
+    string extra;
+    passes_run = '{0, 1, 2};
+    foreach (passes_run[pass]) begin
+      claim_setup(0, 1, 1'b0, 15'h0, 5, 1);
+      collect(list, 0, 1, 1'b1, -1, 1'b0);
+      heads = pass == 2 ? "multicasts before their span" : "unicasts";
+      extra = pass == 1 ? " (unicasts on X+ VC 1 too)" : "";
+      if (pass == 2) begin
+        cases.delete();
+        foreach (list[i])
+          if (entry_in(route_table[list[i]]) == LOC && entry_category(route_table[list[i]]) == CAT_MC_FORWARD
+              && entry_out(route_table[list[i]]) == XE && !entry_out_vc(route_table[list[i]]))
+            cases.push_back(list[i]);
+      end else begin
+        select_cases(cases, list, LOC, -1, CASE_LINK, XE, 0);
+      end
+      feed_add(cases, LOC, 0);
+      select_cases(cases, list, YP, -1, CASE_MULTICAST, XE, 0);
+      feed_add(cases, YP, 0);
+      select_cases(cases, list, YM, -1, CASE_MULTICAST, XE, 0);
+      feed_add(cases, YM, 0);
+      if (pass == 1) begin
+        select_cases(cases, list, XW, 1, CASE_LINK, XE, 1);
+        feed_add(cases, XW, 1);
+      end
+      receive_head_log[XE].delete();
+      ticks(20);
+      start = cyc;
+      ticks(1500);
+      stop = cyc;
+      feed_stop();
+      drain(test_name, 3000);
+
+      most = 0;
+      crowded = 0;
+      first_crowded = -1;
+      most_between = 0;
+      between = 0;
+      last_unicast = -1;
+      unicasts = 0;
+      multicasts = 0;
+      checked = 0;
+      met = 0;
+      worst_wait = 0;
+      worst_bound = 1;
+      foreach (receive_head_log[XE][i]) begin
+        id = receive_head_log[XE][i];
+        if (packet_out_vc[id] != 0 || packet_out_cycle[id] - 2 < start || packet_out_cycle[id] - 2 >= stop)
+          continue;
+        if (packet_eject[id]) begin
+          multicasts++;
+          between++;
+          waited = check_claim_wait(id, 5, $sformatf("%s, pass %0d", test_name, pass));
+          checked++;
+          if (waited <= claim_bound_last)
+            met++;
+          if (waited == NEVER || longint'(waited) * worst_bound > longint'(worst_wait) * claim_bound_last) begin
+            worst_wait = waited;
+            worst_bound = claim_bound_last;
+          end
+          continue;
+        end
+        unicasts++;
+        if (last_unicast >= 0 && between > most_between)
+          most_between = between;
+        between = 0;
+        last_unicast = id;
+
+        // Multicasts passing this unicast
+        arrival = packet_head_cycle[id] + 2;
+        passes = 0;
+        foreach (receive_head_log[XE][j]) begin
+          int other;
+          other = receive_head_log[XE][j];
+          if (packet_eject[other] && packet_out_vc[other] == 0 && packet_out_cycle[other] - 2 >= arrival
+              && packet_out_cycle[other] < packet_out_cycle[id])
+            passes++;
+        end
+        if (passes > most)
+          most = passes;
+        if (passes > 1 && crowded == 0)
+          first_crowded = id;
+        if (passes > 1)
+          crowded++;
+      end
+      if (crowded > 0)
+        fail({$sformatf("%s, pass %0d: %0d %s from loc were passed by more than one multicast, ", test_name, pass,
+                        crowded, heads),
+              $sformatf("the first %0d from cycle %0d to %0d", first_crowded, packet_head_cycle[first_crowded] + 2,
+                        packet_out_cycle[first_crowded] - 2)});
+      $display("%s, pass %0d%s: X+ VC 0 took %0d %s from loc and %0d multicasts in %0d cycles", test_name, pass,
+               extra, unicasts, heads, multicasts, stop - start);
+      $display("%s, pass %0d: %s took %0d%% of the heads and %0d%% of the VC's capacity", test_name, pass, heads,
+               unicasts + multicasts == 0 ? 0 : unicasts * 100 / (unicasts + multicasts),
+               share_percent(XE, 0, LOC, start, stop, 5));
+      $display("%s, pass %0d: at most %0d multicasts passed one waiting, %0d between two", test_name, pass, most,
+               most_between);
+      $display("%s, pass %0d: %0d of %0d multicasts within W, worst wait %0d against W %0d", test_name, pass, met,
+               checked, worst_wait, worst_bound);
+      if (unicasts < 20 || multicasts < 20)
+        fail($sformatf("bench: %s, pass %0d: only %0d %s and %0d multicasts on X+ VC 0", test_name, pass,
+                       unicasts, heads, multicasts));
+    end
+  endtask
+
+  // Low-ranked claim under static priority (finding G1)
+  task automatic claim_static_share(int part, bit with_token, output int share);
+    int list [$];
+    int cases [$];
+    int tile;
+    int row;
+    int claimant;
+    int x_plus;
+    int token;
+    int from;
+    route_entry_t e;
+    tile = part == 1 ? 2 : 0;
+    row = part == 1 ? 3 : 1;
+    claimant = part == 1 ? XW : YP;
+    x_plus = x_plus_port(tile);
+    claim_setup(tile, row, part != 2, part == 1 ? 15'o77077 : 15'o0, 5, 1);
+    collect(list, tile, row, 1'b1, -1, 1'b0);
+    for (int p = XE; p <= YM; p++) begin
+      if (p == claimant)
+        continue;
+      select_cases(cases, list, p, -1, CASE_EJECT, -1, -1);
+      feed_add_both(cases, p);
+    end
+    select_cases(cases, list, LOC, -1, CASE_LINK, x_plus, 0);
+    feed_add_both(cases, LOC);
+    select_cases(cases, list, claimant, claimant == XW ? 0 : -1, CASE_MULTICAST, x_plus, 0);
+    if (cases.size() == 0) begin
+      fail($sformatf("%s: no multicast from %s for X+ VC 0 at tile %0d row %0d", test_name, port_name(claimant), tile,
+                     row));
+      share = 0;
+      return;
+    end
+    e = route_table[cases[0]];
+
+    // A write on the token's VC first, so that round-robin serves the token last and its claim holds at the switch
+    if (part == 2) begin
+      select_cases(cases, list, claimant, int'(entry_in_vc(e)), CASE_EJECT, -1, -1);
+      if (cases.size() > 0)
+        void'(long_packet(route_table[cases[0]], int'(entry_in_vc(e)), 1'b0));
+    end
+    ticks(60);
+    token = -1;
+    if (with_token) begin
+      token = new_packet(e, int'(entry_in_vc(e)), 1'b1, 0, 0, 1'b0, 4'd7, 16'd1);
+      for (int c = 0; c < 20 && packet_head_cycle[token] == NEVER; c++)
+        tick();
+      from = packet_head_cycle[token] + 2;
+    end else begin
+      tick();
+      from = cyc + 1;
+    end
+    while (cyc < from)
+      tick();
+    if (part == 2) begin
+      cfg_write_reg(REG_CTRL, 32'h3);
+      if (with_token && packet_out_cycle[token] != NEVER)
+        fail($sformatf("bench: %s, part 2: the token left in cycle %0d, before CTRL.arb changed", test_name,
+                       packet_out_cycle[token]));
+      from = cyc;
+    end
+    ticks(900);
+    share = share_percent(x_plus, 0, LOC, from + 10, cyc, 5);
+    if (with_token && packet_out_cycle[token] != NEVER)
+      fail($sformatf("bench: %s, part %0d: the token left in cycle %0d, inside the window", test_name, part,
+                     packet_out_cycle[token]));
+    feed_stop();
+    drain(test_name, 3000);
+    check_sem_sums(test_name);
+  endtask
+
+  // Top-ranked multicast above a low claim
+  task automatic claim_above(bit token);
+    int list [$];
+    int cases [$];
+    int ids [$];
+    int sources [$];
+    int low;
+    int high;
+    int waited;
+    route_entry_t e;
+    claim_setup(0, 1, 1'b1, 15'o07555, 5, 1);
+    collect(list, 0, 1, 1'b1, -1, 1'b0);
+    for (int p = XE; p <= XW; p++) begin
+      select_cases(cases, list, p, -1, CASE_EJECT, -1, -1);
+      feed_add_both(cases, p);
+    end
+    select_cases(cases, list, LOC, -1, CASE_LINK, XE, 0);
+    feed_add_both(cases, LOC);
+    ticks(40);
+
+    // ym ranks below the writes, so its token only claims
+    ids.delete();
+    sources = '{YM, YP};
+    foreach (sources[i]) begin
+      select_cases(cases, list, sources[i], -1, CASE_MULTICAST, XE, 0);
+      if (cases.size() == 0) begin
+        fail($sformatf("%s: no multicast from %s for X+ VC 0 at tile 0 row 1", test_name, port_name(sources[i])));
+        return;
+      end
+      e = route_table[cases[0]];
+      ids.push_back(new_packet(e, int'(entry_in_vc(e)), i == 0 || token, i == 0 || token ? 0 : VC_DEPTH - 1, 0, 1'b0,
+                               4'(i), 16'd1));
+      ticks(60);
+    end
+    low = ids[0];
+    high = ids[1];
+    if (packet_out_cycle[low] != NEVER)
+      fail($sformatf("bench: %s: the token from ym left in cycle %0d", test_name, packet_out_cycle[low]));
+    ids.delete();
+    ids.push_back(high);
+    stream_until_left(ids, 1000);
+    waited = check_claim_wait(high, 5, $sformatf("%s, %s from yp above a claim from ym", test_name,
+                                                 token ? "token" : "write"));
+    if (waited != NEVER)
+      $display("%s: the %s from yp waited %0d cycles above the claim from ym, W %0d", test_name,
+               token ? "token" : "write", waited, claim_bound_last);
+    feed_stop();
+    drain(test_name, 3000);
+  endtask
+
+  task automatic run_claim_static();
+    int shares [2];
+    int parts [$];
+    int modes [$];
+    parts = '{0, 1, 2};
+    modes = '{0, 1};
+    foreach (parts[part]) begin
+      foreach (modes[with_token])
+        claim_static_share(part, with_token == 1, shares[with_token]);
+      $display("%s, part %0d: loc's unicasts took %0d%% of X+ VC 0 without the token and %0d%% with its claim",
+               test_name, part, shares[0], shares[1]);
+      if (shares[1] + SHARE_TOLERANCE < shares[0])
+        fail($sformatf("%s, part %0d: loc's unicasts took %0d%% of X+ VC 0 while the token waited, %0d%% without it",
+                       test_name, part, shares[1], shares[0]));
+    end
+    foreach (modes[token])
+      claim_above(token == 1);
+  endtask
+
+  // Claim ended by ready and reset
+  task automatic run_claim_end();
+    int list [$];
+    int writes [$];
+    int unicasts [$];
+    int multicasts [$];
+    int write;
+    int multicast;
+    int claimed;
+    int fall;
+    int taken;
+    int first;
+    int id;
+    int share;
+    int ready_from;
+    int parts [$];
+    string ended;
+    route_entry_t e;
+    parts = '{0, 1};
+    foreach (parts[part]) begin
+      claim_setup(0, 1, 1'b0, 15'h0, 5, 1);
+      collect(list, 0, 1, 1'b1, -1, 1'b0);
+      select_cases(writes, list, XE, -1, CASE_EJECT, -1, -1);
+      select_cases(unicasts, list, LOC, -1, CASE_LINK, XE, 0);
+      select_cases(multicasts, list, YP, -1, CASE_MULTICAST, XE, 0);
+      if (writes.size() == 0 || unicasts.size() == 0 || multicasts.size() == 0) begin
+        fail($sformatf("%s: no cases at tile 0 row 1", test_name));
+        return;
+      end
+      feed_add(unicasts, LOC, 0);
+      ticks(40);
+
+      // A unicast token behind an incomplete write holds loc, so the claim lasts
+      core_block = 1'b1;
+      write = long_packet(route_table[writes[0]], int'(entry_in_vc(route_table[writes[0]])), 1'b0);
+      void'(new_packet(route_table[writes[0]], int'(entry_in_vc(route_table[writes[0]])), 1'b1, 0, 0, 1'b0, 4'd9,
+                       16'd1));
+      ticks(30);
+      if (packet_write_cycle[write] == NEVER)
+        fail($sformatf("bench: %s: the write ahead of the token was not written", test_name));
+      e = route_table[multicasts[0]];
+      multicast = long_packet(e, int'(entry_in_vc(e)), 1'b0);
+      for (int c = 0; c < 20 && packet_head_cycle[multicast] == NEVER; c++)
+        tick();
+      claimed = packet_head_cycle[multicast] + 3;
+      ticks(60);
+
+      // Claim keeps loc off
+      taken = heads_from(XE, 0, LOC, claimed, cyc);
+      if (taken > 0)
+        fail($sformatf("%s, part %0d: %0d unicasts from loc took X+ VC 0 while multicast %0d claimed it from cycle %0d",
+                       test_name, part, taken, multicast, claimed));
+
+      if (part == 0) begin
+        partner_reset_begin(YP);
+        tick();
+        fall = cyc;
+        ticks(12);
+        partner_reset_end(YP);
+      end else begin
+        feed_stop();
+        send_rate[LOC] = 0;
+        reset_tile(0, 1, 3);
+        reset_partners();
+        cfg_write_reg(REG_CTRL, 32'h1);
+        receive_min[XE] = 5;
+        receive_max[XE] = 5;
+        core_min = 1;
+        core_max = 1;
+        feed_add(unicasts, LOC, 0);
+        fall = cyc;
+      end
+
+      // Unicasts after the claim
+      ended = part == 0 ? "yp's ready fell" : "the reset";
+      ticks(30);
+      first = -1;
+      foreach (receive_head_log[XE][i]) begin
+        id = receive_head_log[XE][i];
+        if (first < 0 && packet_port[id] == LOC && packet_out_cycle[id] > fall)
+          first = id;
+      end
+      if (first < 0)
+        fail($sformatf("%s, part %0d: no unicast from loc took X+ VC 0 within 30 cycles after %s in cycle %0d",
+                       test_name, part, ended, fall));
+      else begin
+        ready_from = packet_head_cycle[first] + 2 > fall ? packet_head_cycle[first] + 2 : fall;
+        if (packet_out_cycle[first] - 2 > ready_from + VC_DEPTH + 7)
+          fail($sformatf("%s, part %0d: the first unicast from loc took X+ VC 0 in cycle %0d, %0d cycles after %s",
+                         test_name, part, packet_out_cycle[first] - 2, packet_out_cycle[first] - 2 - fall, ended));
+      end
+      first = cyc;
+      ticks(450);
+      share = share_percent(XE, 0, LOC, first, cyc, 5);
+      $display("%s, part %0d: loc's unicasts took %0d%% of X+ VC 0 after the claim ended", test_name, part, share);
+      if (share < 100 - SHARE_TOLERANCE)
+        fail($sformatf("%s, part %0d: loc's unicasts took only %0d%% of X+ VC 0 after the claim ended", test_name, part,
+                       share));
+      core_block = 1'b0;
+      feed_stop();
+      drain(test_name, 3000);
+    end
+  endtask
+
+  task automatic wait_driven(int id, int limit);
+    for (int c = 0; c < limit && packet_head_cycle[id] == NEVER; c++)
+      tick();
+  endtask
+
+  task automatic wait_left(int id, int limit);
+    for (int c = 0; c < limit && packet_out_cycle[id] == NEVER; c++)
+      tick();
+  endtask
+
+  // Claim kept against an input VC that the X output ranks higher (round-robin)
+  // At tile 0 every head from loc for xw (X-) leaves on VC 1. A unicast from loc VC 1 goes there first, so
+  // that xw ranks loc VC 1 below every other input VC, and its receiver then holds the VC's credits. loc
+  // VC 1's multicast claims xw VC 1 while it waits, and a multicast for that VC follows on another input.
+  task automatic run_claim_hold();
+    int list [$];
+    int unicasts [$];
+    int claimants [$];
+    int cases [$];
+    int ids [$];
+    int sources [$];
+    int source_vcs [$];
+    int blocker;
+    int claimant;
+    int rival;
+    int claimed;
+    route_entry_t e;
+    sources = '{LOC, XE, YP, YM};
+    source_vcs = '{0, 0, 1, 0};
+    foreach (sources[n]) begin
+      claim_setup(0, 1, 1'b0, 15'h0, 5, 1);
+      collect(list, 0, 1, 1'b1, -1, 1'b0);
+      select_cases(unicasts, list, LOC, -1, CASE_LINK, XW, 1);
+      select_cases(claimants, list, LOC, -1, CASE_MULTICAST, XW, 1);
+      select_cases(cases, list, sources[n], source_vcs[n], CASE_MULTICAST, XW, 1);
+      if (unicasts.size() == 0 || claimants.size() == 0 || cases.size() == 0) begin
+        fail($sformatf("%s: no multicast from %s for xw VC 1 at tile 0 row 1", test_name, port_name(sources[n])));
+        return;
+      end
+      ticks(20);
+
+      receive_block[XW][1] = 1'b1;
+      blocker = long_packet(route_table[unicasts[0]], 1, 1'b0);
+      wait_left(blocker, 60);
+      claimant = long_packet(route_table[claimants[random_range(0, claimants.size() - 1)]], 1, 1'b0);
+      wait_driven(claimant, 60);
+      claimed = packet_head_cycle[claimant] + 3;
+      while (cyc < claimed + 2)
+        tick();
+      e = route_table[cases[random_range(0, cases.size() - 1)]];
+      rival = long_packet(e, sources[n] == LOC ? 0 : int'(entry_in_vc(e)), 1'b0);
+      wait_driven(rival, 60);
+      ticks(12);
+      if (packet_out_cycle[blocker] == NEVER || packet_out_cycle[claimant] != NEVER || packet_out_cycle[rival] != NEVER)
+        fail($sformatf("bench: %s: xw VC 1 was not held while the multicasts arrived", test_name));
+
+      receive_block[XW][1] = 1'b0;
+      ids.delete();
+      ids.push_back(claimant);
+      ids.push_back(rival);
+      stream_until_left(ids, 300);
+      drain(test_name, 3000);
+      if (packet_out_cycle[rival] < packet_out_cycle[claimant])
+        fail({$sformatf("%s: multicast %0d from %s VC %0d took xw VC 1 in cycle %0d ", test_name, rival,
+                        port_name(packet_port[rival]), packet_vc[rival], packet_out_cycle[rival] - 2),
+              $sformatf("ahead of multicast %0d from loc VC 1, which claimed it from cycle %0d", claimant, claimed)});
+      else
+        $display("%s: loc VC 1 kept its claim against %s VC %0d, heads out in cycles %0d and %0d", test_name,
+                 port_name(packet_port[rival]), packet_vc[rival], packet_out_cycle[claimant],
+                 packet_out_cycle[rival]);
+    end
+  endtask
+
+  // Reservation on a VC that another multicast claims (finding H2)
+  // A write to the core stays outstanding, so the token that reserves the local output waits for it.
+  // Under round-robin the token from yp and a multicast write from ym arrive in one cycle, after a yp
+  // unicast has moved yp last at xe. xe then gives the claim to ym while the local output takes yp's
+  // token. Under static priority the token comes first from ym at PRIO 0, and the write from yp at PRIO
+  // 7 then takes the claim.
+  task automatic run_reserve_claimed();
+    int list [$];
+    int writes [$];
+    int passing [$];
+    int tokens [$];
+    int writers [$];
+    int parts [$];
+    int ids [$];
+    int earlier;
+    int write;
+    int token;
+    int writer;
+    int credit;
+    int limit;
+    route_entry_t e;
+    parts = '{0, 1};
+    foreach (parts[part]) begin
+      claim_setup(0, 1, part == 1, part == 1 ? 15'o07000 : 15'h0, 5, 1);
+      collect(list, 0, 1, 1'b1, -1, 1'b0);
+      select_cases(writes, list, XE, -1, CASE_EJECT, -1, -1);
+      select_cases(passing, list, YP, -1, CASE_LINK, XE, -1);
+      select_cases(tokens, list, part == 1 ? YM : YP, -1, CASE_MULTICAST, XE, 0);
+      select_cases(writers, list, part == 1 ? YP : YM, -1, CASE_MULTICAST, XE, 0);
+      if (writes.size() == 0 || passing.size() == 0 || tokens.size() == 0 || writers.size() == 0) begin
+        fail($sformatf("%s: no cases at tile 0 row 1", test_name));
+        return;
+      end
+      ticks(20);
+
+      if (part == 0) begin
+        e = route_table[passing[0]];
+        earlier = long_packet(e, int'(entry_in_vc(e)), 1'b0);
+        wait_left(earlier, 60);
+      end
+
+      // Write ahead of the token
+      core_block = 1'b1;
+      e = route_table[writes[0]];
+      write = long_packet(e, int'(entry_in_vc(e)), 1'b0);
+      for (int c = 0; c < 60 && packet_write_cycle[write] == NEVER; c++)
+        tick();
+      ticks(4);
+
+      e = route_table[tokens[0]];
+      token = new_packet(e, int'(entry_in_vc(e)), 1'b1, 0, 0, 1'b0, 4'd6, 16'd1);
+      if (part == 1) begin
+        wait_driven(token, 60);
+        ticks(10);
+      end
+      e = route_table[writers[0]];
+      writer = long_packet(e, int'(entry_in_vc(e)), 1'b0);
+      wait_driven(writer, 60);
+      if (part == 0 && packet_head_cycle[writer] != packet_head_cycle[token])
+        fail($sformatf("bench: %s: the token and the write were driven in cycles %0d and %0d", test_name,
+                       packet_head_cycle[token], packet_head_cycle[writer]));
+      ticks(30);
+      if (packet_out_cycle[token] != NEVER || packet_out_cycle[writer] != NEVER)
+        fail($sformatf("%s, %s: a multicast left before the write ahead of the token was complete", test_name,
+                       policy_name(part)));
+
+      core_block = 1'b0;
+      ids.delete();
+      ids.push_back(token);
+      ids.push_back(writer);
+      stream_until_left(ids, 300);
+      drain(test_name, 3000);
+
+      // Granted in the cycle after the write's credit, out two cycles later
+      credit = packet_last_done_cycle[write];
+      limit = credit + 3;
+      if (packet_out_cycle[token] == NEVER)
+        fail($sformatf("%s, %s: the token from %s held the reservation and never left", test_name, policy_name(part),
+                       port_name(packet_port[token])));
+      else if (packet_out_cycle[token] > limit)
+        fail($sformatf("%s, %s: the token from %s left in cycle %0d, after cycle %0d (write credit in cycle %0d)",
+                       test_name, policy_name(part), port_name(packet_port[token]), packet_out_cycle[token], limit,
+                       credit));
+      if (packet_out_cycle[writer] < packet_out_cycle[token])
+        fail($sformatf("%s, %s: the claimant from %s left in cycle %0d, ahead of the token's reservation", test_name,
+                       policy_name(part), port_name(packet_port[writer]), packet_out_cycle[writer]));
+      $display("%s, %s: write credit in cycle %0d, token out in cycle %0d, claimant out in cycle %0d", test_name,
+               policy_name(part), credit, packet_out_cycle[token], packet_out_cycle[writer]);
+      check_sem_sums(test_name);
+    end
+  endtask
+
+  // First allocator cycle of a head that arrives in an empty VC (finding H5)
+  // In the first part yp's multicast claims xe VC 0, which is free, while the core's buffer is full, and
+  // a unicast from loc arrives at each cycle from the first one that the claim covers. In the second,
+  // yp's multicast leaves, a unicast from ym waits in the turn while the VC refills, and a multicast or
+  // a unicast from loc arrives at each cycle up to and past the refill. xe ranks loc above ym.
+  task automatic run_claim_arrival();
+    int list [$];
+    int writes [$];
+    int multicasts [$];
+    int unicasts [$];
+    int waiting [$];
+    int late_multicasts [$];
+    int ids [$];
+    int claimant;
+    int unicast;
+    int late;
+    int claimed;
+    int left;
+    int first;
+    bit late_multicast;
+    route_entry_t e;
+    for (int offset = 1; offset <= 4; offset++) begin
+      claim_setup(0, 1, 1'b0, 15'h0, 5, 1);
+      collect(list, 0, 1, 1'b1, -1, 1'b0);
+      select_cases(writes, list, XE, -1, CASE_EJECT, -1, -1);
+      select_cases(multicasts, list, YP, -1, CASE_MULTICAST, XE, 0);
+      select_cases(unicasts, list, LOC, -1, CASE_LINK, XE, 0);
+      if (writes.size() == 0 || multicasts.size() == 0 || unicasts.size() == 0) begin
+        fail($sformatf("%s: no cases at tile 0 row 1", test_name));
+        return;
+      end
+      ticks(20);
+
+      // Four writes fill the core's buffer
+      core_block = 1'b1;
+      for (int w = 0; w < 4; w++) begin
+        e = route_table[writes[random_range(0, writes.size() - 1)]];
+        void'(long_packet(e, int'(entry_in_vc(e)), 1'b0));
+      end
+      ticks(40);
+
+      e = route_table[multicasts[0]];
+      claimant = long_packet(e, int'(entry_in_vc(e)), 1'b0);
+      wait_driven(claimant, 60);
+      claimed = packet_head_cycle[claimant] + 3;
+      while (cyc < packet_head_cycle[claimant] + offset - 1)
+        tick();
+      unicast = long_packet(route_table[unicasts[0]], 0, 1'b0);
+      ticks(30);
+      if (packet_out_cycle[claimant] != NEVER)
+        fail($sformatf("bench: %s: the multicast left while the core's buffer was full", test_name));
+      if (packet_out_cycle[unicast] != NEVER)
+        fail({$sformatf("%s: unicast %0d from loc, driven in cycle %0d into an empty VC, took xe VC 0 ", test_name,
+                        unicast, packet_head_cycle[unicast]),
+              $sformatf("in cycle %0d while multicast %0d claimed it from cycle %0d", packet_out_cycle[unicast] - 2,
+                        claimant, claimed)});
+      core_block = 1'b0;
+      ids.delete();
+      ids.push_back(claimant);
+      ids.push_back(unicast);
+      stream_until_left(ids, 300);
+      drain(test_name, 3000);
+      if (packet_out_cycle[unicast] < packet_out_cycle[claimant])
+        fail($sformatf("%s: unicast %0d from loc left in cycle %0d, ahead of the claimant %0d", test_name, unicast,
+                       packet_out_cycle[unicast], claimant));
+    end
+
+    for (int kind = 0; kind < 2; kind++) begin
+      for (int offset = 1; offset <= 8; offset++) begin
+        late_multicast = kind == 0;
+        claim_setup(0, 1, 1'b0, 15'h0, 5, 1);
+        collect(list, 0, 1, 1'b1, -1, 1'b0);
+        select_cases(multicasts, list, YP, -1, CASE_MULTICAST, XE, 0);
+        select_cases(waiting, list, YM, -1, CASE_LINK, XE, 0);
+        select_cases(unicasts, list, LOC, -1, CASE_LINK, XE, 0);
+        select_cases(late_multicasts, list, LOC, -1, CASE_MULTICAST, XE, 0);
+        if (multicasts.size() == 0 || waiting.size() == 0 || unicasts.size() == 0 || late_multicasts.size() == 0) begin
+          fail($sformatf("%s: no cases at tile 0 row 1", test_name));
+          return;
+        end
+        ticks(20);
+
+        e = route_table[multicasts[0]];
+        claimant = long_packet(e, int'(entry_in_vc(e)), 1'b0);
+        wait_left(claimant, 60);
+        left = packet_out_cycle[claimant];
+        e = route_table[waiting[0]];
+        unicast = long_packet(e, int'(entry_in_vc(e)), 1'b0);
+        while (cyc < left + offset)
+          tick();
+        e = route_table[late_multicast ? late_multicasts[0] : unicasts[0]];
+        late = long_packet(e, late_multicast ? 1 : 0, 1'b0);
+        ids.delete();
+        ids.push_back(unicast);
+        ids.push_back(late);
+        stream_until_left(ids, 300);
+        drain(test_name, 3000);
+
+        // Judged only where ym's unicast still waits in the late head's first allocator cycle
+        first = packet_head_cycle[late] + 2;
+        if (packet_head_cycle[unicast] + 2 >= first || packet_out_cycle[unicast] - 2 < first)
+          continue;
+        if (late_multicast && packet_out_cycle[late] < packet_out_cycle[unicast])
+          fail({$sformatf("%s: multicast %0d from loc, first allocator cycle %0d, took xe VC 0 ", test_name, late,
+                          first),
+                $sformatf("ahead of unicast %0d from ym, which waited in the turn from cycle %0d", unicast,
+                          packet_head_cycle[unicast] + 2)});
+        if (!late_multicast && packet_out_cycle[late] - 2 == first)
+          fail({$sformatf("%s: unicast %0d from loc took xe VC 0 in its first allocator cycle %0d, ", test_name, late,
+                          first),
+                $sformatf("while unicast %0d from ym waited in the turn", unicast)});
+      end
+    end
+  endtask
+
   // Uncontended head latency and ejection throughput
   task automatic run_throughput();
     int list [$];
@@ -3612,6 +4652,14 @@
       "barrier_wait_yp": run_barrier_wait(YP);
       "barrier_wait_ym": run_barrier_wait(YM);
       "barrier_wait_late_credit": run_barrier_wait(LOC, late_credit_delay());
+      "claim_sweep": run_claim_sweep();
+      "claim_groups": run_claim_groups();
+      "claim_turn": run_claim_turn();
+      "claim_static": run_claim_static();
+      "claim_end": run_claim_end();
+      "claim_hold": run_claim_hold();
+      "reserve_claimed": run_reserve_claimed();
+      "claim_arrival": run_claim_arrival();
       "round_robin_bound": run_round_robin_bound();
       "local_link": run_local_link();
       "reset_partner": run_reset_partner();
@@ -3774,6 +4822,8 @@
     end
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("sweep_seeds=%d", sweep_seeds))
+      sweep_seeds = 8;
     trace = $test$plusargs("trace");
     if (!$value$plusargs("strap_fault=%s", strap_fault))
       strap_fault = "";
