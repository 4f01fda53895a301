--- a/tb/rtr_row_tb.sv
+++ b/tb/rtr_row_tb.sv
@@ -1510,6 +1510,67 @@
     end
   endtask
 
+  // Y input of every tile with a whole packet on one VC for the opposite Y output, whose two VCs are held by
+  // earlier packets. Only the packet's own VC gets its credits back, and a head on the other VC, for the VC that
+  // stays held, is driven `offset` cycles later. At some offset that head is in the input register in the cycle
+  // in which the packet's head leaves. The packet's data flit is then the only flit of the input that can move,
+  // so it must leave right behind its head.
+  task automatic y_head_beside(int port, int offset);
+    int out_party;
+    int held[TILES];
+    int ids[TILES];
+    int waited;
+    int release_edge;
+    bit out;
+    packet pk;
+    for (int full = 0; full < 2; full++) begin
+      for (int t = 0; t < tile_count; t++) sb.stall[3 * t + ((port == YP) ? YM : YP)] = 1'b1;
+      for (int v = 0; v < 2; v++) begin
+        for (int t = 0; t < tile_count; t++) ids[t] = sb.submit(y_arrival(t, port, v, 1'b1));
+        waited = 0;
+        out = 1'b0;
+        while (!out && waited < 200) begin
+          tick(1);
+          waited++;
+          out = 1'b1;
+          for (int t = 0; t < tile_count; t++) out &= sb.packets[ids[t]].y_head_edge >= 0;
+        end
+        if (!out) sb.fail($sformatf("%s beside: held packets did not leave", (port == YP) ? "yp" : "ym"));
+      end
+      for (int t = 0; t < tile_count; t++) held[t] = sb.submit(y_arrival(t, port, full, 1'b1));
+      tick(30);
+
+      @(posedge clk);
+      release_edge = cycle + 4;
+      for (int t = 0; t < tile_count; t++) begin
+        pk = y_arrival(t, port, !full, 1'b1);
+        pk.not_before = release_edge + offset;
+        void'(sb.submit(pk));
+        out_party = 3 * t + ((port == YP) ? YM : YP);
+        sb.stall[out_party] = 1'b0;
+        foreach (sb.rx_release[2 * out_party + full][j]) sb.rx_release[2 * out_party + full][j] = release_edge;
+      end
+      waited = 0;
+      out = 1'b0;
+      while (!out && waited < 100) begin
+        tick(1);
+        waited++;
+        out = 1'b1;
+        for (int t = 0; t < tile_count; t++) out &= sb.packets[held[t]].y_tail_edge >= 0;
+      end
+      for (int t = 0; t < tile_count; t++) begin
+        pk = sb.packets[held[t]];
+        if (pk.y_tail_edge != pk.y_head_edge + 1) begin
+          sb.fail($sformatf("%s VC %0d, head beside at offset %0d: head left at edge %0d and data flit at edge %0d",
+                            party_name(3 * t + port), full, offset, pk.y_head_edge, pk.y_tail_edge));
+        end
+        out_party = 3 * t + ((port == YP) ? YM : YP);
+        foreach (sb.rx_release[2 * out_party + !full][j]) sb.rx_release[2 * out_party + !full][j] = cycle + 1;
+      end
+      drain(2000);
+    end
+  endtask
+
   // Packets of one reservation round at logical X x: a write for the own core (WRITE_HERE), a multicast barrier
   // token over x and the next tile on (TOKEN) and a unicast write to that next tile (WRITE_ON). On a Y input they
   // come from the neighbour row on the given VCs and go X+. On the X+ side input (X_SIDE) the token comes from
@@ -1581,6 +1642,65 @@
     drain(2000);
   endtask
 
+  // Packets on the Y- input of logical X 6 for its X- output: a multicast over X 6 and 5 (a barrier token or a
+  // write without data), or a write to X 5. Both leave on VC 0 of that output.
+  function automatic packet minus_packet(int v, bit multicast, int kind);
+    packet pk;
+    pk = y_arrival(physical_of(6), YM, v, 1'b0);
+    pk.kind = kind;
+    if (multicast) begin
+      pk.mcast = 1'b1;
+      pk.mc_dir = 1'b1;
+      pk.mc_len = 1;
+      pk.flits = 1;
+    end else begin
+      pk.dest_x = 5;
+    end
+    return pk;
+  endfunction
+
+  // The X- output of logical X 6 serves a token's reservation and then yields. A multicast write without data
+  // on ym VC 0 then wins the local output, but loses the X output to the data flit of a packet that took its
+  // VC 1 beyond the dateline before the token came, so it reserves the local output again. ym last sent on VC 1,
+  // and a unicast for the same X output follows on ym VC 1. The data flit is released `offset` cycles before
+  // the multicast is driven, and at some offset the unicast meets the reservation. It must go first, or the
+  // output would wait for a head of its own arbitration that never comes.
+  task automatic reserve_past_data(int offset);
+    int xs[$];
+    int release_edge;
+    packet beyond;
+    packet pk;
+    xs = '{6};
+    beyond = sb.new_packet(3 * physical_of(1) + LOC, KIND_WRITE, 1, 1, 4, sb.my_y, 0, DEPTH);
+    beyond.hold = 1'b1;
+    void'(sb.submit(beyond));
+    tick(40);
+
+    // Token served through a reservation, then a packet on ym VC 1 for the core
+    hold_writes(xs, 1'b1, 0);
+    void'(sb.submit(y_arrival(physical_of(6), YM, 1, 1'b0)));
+    tick(20);
+    void'(sb.submit(minus_packet(0, 1'b1, KIND_TOKEN)));
+    tick(20);
+    hold_writes(xs, 1'b0, cycle + 1);
+    tick(30);
+    pk = y_arrival(physical_of(6), YM, 1, 1'b0);
+    void'(sb.submit(pk));
+    tick(30);
+
+    @(posedge clk);
+    release_edge = cycle + 4;
+    pk = minus_packet(0, 1'b1, KIND_WRITE);
+    pk.not_before = release_edge + offset;
+    void'(sb.submit(pk));
+    pk = minus_packet(1, 1'b0, KIND_WRITE);
+    pk.not_before = release_edge + offset;
+    void'(sb.submit(pk));
+    while (cycle < release_edge) tick(1);
+    beyond.hold = 1'b0;
+    drain(2000);
+  endtask
+
   // The two VCs of one input: less recently served first, and a unicast behind a yielding reservation
   task automatic run_turns();
     int xs[$];
@@ -1594,11 +1714,13 @@
       for (int x = pass % 2; x < 8; x += 2) xs.push_back(x);
       for (int offset = -2; offset <= 0; offset++) reserve_behind(xs, YM, pass / 2, offset);
     end
+    for (int offset = 0; offset <= 30; offset++) reserve_past_data(offset);
     final_checks();
 
     restrap(3);
     set_ctrl_all(XY, 0, 0);
     y_turns(YP);
+    for (int offset = -2; offset <= 6; offset++) y_head_beside(YP, offset);
     for (int x = 2; x <= 6; x++) begin
       xs = '{x};
       for (int offset = -2; offset <= 0; offset++) reserve_behind(xs, X_SIDE, 1, offset);
