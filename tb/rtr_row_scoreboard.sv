// Packets, expected paths and the partners around the row
package rtr_row_scoreboard;
  import rtr_row_tb_pkg::*;

  class packet;
    int id;
    int party;
    int kind;
    bit mcast;
    bit mc_dir;
    int dest_x;
    int dest_y;
    int mc_len;
    int src_x;
    int src_y;
    int addr;
    int sem;
    int inc;
    int flits;
    int out_flits;
    int vc;
    int core_vc = -1;
    bit alternating;
    bit [15:0] phase;
    logic [31:0] fill;
    logic [127:0] head;
    logic [127:0] head_out;
    bit dropped;
    bit cut;
    bit [7:0] eject;
    int exit_party = -1;
    int exit_vc;
    int writes_left;
    bit y_left;
    bit lossy;
    bit must_deliver;
    bit hold;
    int not_before = -1;
    int start_edge = -1;
    int sent_edge = -1;
    int first_write_edge = -1;
    int write_edge [TILES];
    int y_head_edge = -1;
    int y_tail_edge = -1;
    bit zero_tail;
  endclass

  // The row's partners (cores on loc, neighbour rows on yp and ym) and what they expect
  class scoreboard;

    // Arrays of queues have a power-of-two size: Verilator 5.046 applies a queue method to a copy of an
    // element of any other array, and the change is lost.
    localparam int QUEUE_SLOTS = 32;

    // Settings
    string test_name;
    int order;
    int my_y;
    int now;
    int errors;
    int next_addr = 'hFFF0;
    bit core_clears_flags = 1;
    int early_party = -1;
    int early_edge = -1;
    int early_packet = -1;
    int virus_flits [PARTIES];

    // Pins sampled at the current edge, by party
    bit party_reset [PARTIES];
    bit rdy [PARTIES];
    logic [1:0] in_credit [PARTIES];
    bit out_valid [PARTIES];
    bit out_head [PARTIES];
    bit out_tail [PARTIES];
    bit out_vc [PARTIES];
    logic [127:0] out_data [PARTIES];
    logic [15:0] wr_addr [TILES];
    logic [15:0] flags [TILES];

    // Values to drive for the next cycle
    bit d_valid [PARTIES];
    bit d_head [PARTIES];
    bit d_tail [PARTIES];
    bit d_vc [PARTIES];
    logic [127:0] d_data [PARTIES];
    logic [1:0] d_credit [PARTIES];
    logic [15:0] d_clear [TILES];

    // Senders
    int reset_age [PARTIES];
    bit loaded [PARTIES];
    int credit [PARTIES][2];
    int early_debt [PARTIES][2];
    int active [PARTIES][2];
    int next_flit [PARTIES][2];
    int send_queue [QUEUE_SLOTS][$];
    int rate [PARTIES];
    int bubble [PARTIES];
    int last_vc [PARTIES];
    int first_head_edge [PARTIES];
    int load_edge [PARTIES];
    int credit_edge [PARTIES][2];

    // Receivers
    int rx_release [2 * QUEUE_SLOTS][$];
    int rx_active [PARTIES][2];
    int rx_k [PARTIES][2];
    int delay_min [PARTIES];
    int delay_max [PARTIES];
    bit stall [PARTIES];
    int core_current [TILES];
    int core_next_k [TILES];
    bit [15:0] clear_driven [TILES];
    int flag_events [TILES][16];
    int y_heads [QUEUE_SLOTS][$];

    // Loss windows around resets, in edges: a packet that a party sends up to source_end, or that reaches
    // it up to win_end, may be lost
    int win_start [PARTIES];
    int win_end [PARTIES];
    int source_end [PARTIES];

    // Expected results
    packet packets[$];
    int unsigned exp_write [int];
    longint exp_station [TILES][5];
    longint station_base [TILES][5];
    longint exp_sem [TILES][16];
    int sem_target [TILES][16];
    int exp_dropped [TILES];
    int exp_cut [TILES];
    bit open_set [int];

    function new();
      for (int s = 0; s < PARTIES; s++) begin
        active[s] = '{-1, -1};
        rx_active[s] = '{-1, -1};
        win_start[s] = -1;
        win_end[s] = -2;
        source_end[s] = -2;
        first_head_edge[s] = -1;
        load_edge[s] = -1;
        d_data[s] = '0;
        d_credit[s] = '0;
      end
      for (int t = 0; t < TILES; t++) begin
        core_current[t] = -1;
        d_clear[t] = '0;
      end
      partners(0, 3, 80, 10);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 20) $display("BENCH FAIL cycle %0d: %s", now, message);
    endfunction

    function string describe(packet pk);
      string note;
      note = "";
      if (pk.lossy) note = " (may be lost)";
      return $sformatf("packet %0d from %s kind %0d mcast %0d dir %0d dest (%0d,%0d) len %0d flits %0d%s",
                       pk.id, party_name(pk.party), pk.kind, pk.mcast, pk.mc_dir, pk.dest_x, pk.dest_y,
                       pk.mc_len, pk.flits, note);
    endfunction

    function void partners(int delay_low, int delay_high, int inject_rate, int inject_bubble);
      for (int s = 0; s < PARTIES; s++) begin
        delay_min[s] = delay_low;
        delay_max[s] = delay_high;
        rate[s] = inject_rate;
        bubble[s] = inject_bubble;
      end
    endfunction

    // Expected paths
    function bit malformed(packet pk);
      int x0;
      int offset;
      if (pk.kind > KIND_TOKEN) return 1;
      if (pk.kind == KIND_TOKEN && pk.flits != 1) return 1;
      if (pk.mcast) begin
        x0 = logical_of(pk.party / 3);
        offset = pk.mc_dir ? ((x0 - pk.dest_x) & 7) : ((pk.dest_x - x0) & 7);
        if (offset + pk.mc_len > 7) return 1;
        if (order == XY && pk.dest_y != my_y) return 1;
      end
      return 0;
    endfunction

    function void eject_at(packet pk, int tile);
      int key;
      pk.eject[tile] = 1'b1;
      if (pk.kind == KIND_TOKEN) begin
        exp_sem[tile][pk.sem] += pk.inc;
        return;
      end
      for (int k = 1; k < pk.out_flits; k++) begin
        key = tile * 65536 + ((pk.addr + k - 1) & 'hFFFF);
        if (exp_write.exists(key) && !packets[exp_write[key] / DEPTH].lossy) begin
          fail($sformatf("bench reused address %0h at tile %0d", key & 'hFFFF, tile));
        end
        exp_write[key] = pk.id * DEPTH + k;
        pk.writes_left++;
      end
      exp_station[tile][ST_LOC] += pk.out_flits - 1;
    endfunction

    function void x_hop(packet pk, int x, int dir);
      int tile;
      tile = physical_of(x);
      exp_station[tile][x_station(tile, dir)] += pk.out_flits;
    endfunction

    function void x_travel(packet pk, int from_x, int to_x);
      int distance;
      int dir;
      int hops;
      int x;
      distance = (to_x - from_x) & 7;
      if (distance == 0) return;
      dir = (distance <= 4) ? 0 : 1;
      hops = dir ? 8 - distance : distance;
      x = from_x;
      for (int i = 0; i < hops; i++) begin
        x_hop(pk, x, dir);
        x = dir ? ((x - 1) & 7) : ((x + 1) & 7);
      end
    endfunction

    function void x_span(packet pk, int from_x);
      int offset;
      int x;
      offset = pk.mc_dir ? ((from_x - pk.dest_x) & 7) : ((pk.dest_x - from_x) & 7);
      x = from_x;
      for (int i = 0; i <= offset + pk.mc_len; i++) begin
        if (i >= offset) eject_at(pk, physical_of(x));
        if (i < offset + pk.mc_len) x_hop(pk, x, pk.mc_dir);
        x = pk.mc_dir ? ((x - 1) & 7) : ((x + 1) & 7);
      end
    endfunction

    function void y_exit(packet pk, int tile);
      int distance;
      int port;
      bit crossing;
      int word;
      distance = (pk.dest_y - my_y) & 7;
      port = (distance <= 4) ? YP : YM;
      crossing = (port == YP) ? (my_y == 7) : (my_y == 0);
      pk.exit_party = 3 * tile + port;
      if (pk.party % 3 == LOC || tile != pk.party / 3) pk.exit_vc = crossing;
      else pk.exit_vc = pk.vc | crossing;
      pk.y_left = 1'b1;
      word = y_station(port);
      exp_station[tile][word] += pk.out_flits;
    endfunction

    function void plan(packet pk);
      int tile;
      int x0;
      tile = pk.party / 3;
      x0 = logical_of(tile);
      pk.head_out = pk.head;
      pk.out_flits = pk.flits;
      if (pk.party % 3 == LOC) begin
        if (malformed(pk)) begin
          pk.dropped = 1'b1;
          exp_dropped[tile]++;
          return;
        end
        if (pk.flits > DEPTH) begin
          pk.cut = 1'b1;
          pk.out_flits = DEPTH;
          exp_cut[tile]++;
        end
        pk.head_out[15:13] = 3'(x0);
        pk.head_out[18:16] = 3'(my_y);
      end
      if (pk.mcast) begin
        if (order == YX && pk.dest_y != my_y) y_exit(pk, tile);
        else x_span(pk, x0);
      end else if (order == XY) begin
        x_travel(pk, x0, pk.dest_x);
        if (pk.dest_y == my_y) eject_at(pk, physical_of(pk.dest_x));
        else y_exit(pk, physical_of(pk.dest_x));
      end else begin
        if (pk.dest_y != my_y) begin
          y_exit(pk, tile);
        end else begin
          x_travel(pk, x0, pk.dest_x);
          eject_at(pk, physical_of(pk.dest_x));
        end
      end
    endfunction

    // Packet creation
    function packet new_packet(int party, int kind, bit mcast, bit mc_dir, int dest_x, int dest_y, int mc_len,
                               int flits);
      packet pk;
      pk = new();
      pk.party = party;
      pk.kind = kind;
      pk.mcast = mcast;
      pk.mc_dir = mc_dir;
      pk.dest_x = dest_x & 7;
      pk.dest_y = dest_y & 7;
      pk.mc_len = mc_len;
      pk.flits = flits;
      pk.src_x = $urandom_range(7);
      pk.src_y = $urandom_range(7);
      pk.vc = $urandom_range(1);
      pk.fill = $urandom();
      pk.sem = $urandom_range(15);
      pk.inc = $urandom_range(1, 9);
      for (int t = 0; t < TILES; t++) pk.write_edge[t] = -1;
      return pk;
    endfunction

    function int submit(packet pk);
      int data_flits;
      int addr_field;
      pk.id = packets.size();
      if (pk.kind == KIND_TOKEN) begin
        addr_field = (pk.fill[15:4] << 4) | pk.sem;
      end else begin
        data_flits = ((pk.flits < DEPTH) ? pk.flits : DEPTH) - 1;
        pk.addr = next_addr;
        next_addr = (next_addr + data_flits) & 'hFFFF;
        addr_field = pk.addr;
      end
      pk.head = make_head(pk.kind, pk.mcast, pk.mc_dir, pk.dest_x, pk.dest_y, pk.mc_len, pk.src_x,
                          pk.src_y, addr_field, pk.inc, pk.id, pk.fill);
      packets.push_back(pk);
      plan(pk);
      if (!pk.dropped) open_set[pk.id] = 1'b1;
      send_queue[pk.party].push_back(pk.id);
      return pk.id;
    endfunction

    // A local packet to anywhere; multicasts stay legal for the current order
    function packet random_local(int tile, bit allow_mcast, bit allow_token);
      packet pk;
      int x0;
      int kind;
      int offset;
      int len;
      bit dir;
      x0 = logical_of(tile);
      kind = (allow_token && $urandom_range(5) == 0) ? KIND_TOKEN : KIND_WRITE;
      if (allow_mcast && $urandom_range(3) == 0) begin
        dir = $urandom_range(1);
        offset = $urandom_range(7);
        len = $urandom_range(7 - offset);
        pk = new_packet(3 * tile + LOC, kind, 1'b1, dir, dir ? x0 - offset : x0 + offset,
                        (order == XY || $urandom_range(1)) ? my_y : $urandom_range(7), len,
                        (kind == KIND_TOKEN) ? 1 : $urandom_range(2, DEPTH));
      end else begin
        pk = new_packet(3 * tile + LOC, kind, 1'b0, 1'b0, $urandom_range(7),
                        $urandom_range(1) ? my_y : $urandom_range(7), 0,
                        (kind == KIND_TOKEN) ? 1 : $urandom_range(1, DEPTH));
      end
      return pk;
    endfunction

    // A packet from a neighbour row, with the fields and VC that a real path would give it
    function packet y_packet(int tile, int port, bit arrive, bit allow_mcast, bit allow_token);
      packet pk;
      int x0;
      int hops;
      int total;
      int src_y;
      int dest_y;
      bit vc;
      int kind;
      int offset;
      int len;
      bit dir;
      x0 = logical_of(tile);
      if (port == YM) begin
        hops = $urandom_range(1, 4);
        total = arrive ? hops : $urandom_range(hops, 4);
        src_y = (my_y - hops) & 7;
        dest_y = (src_y + total) & 7;
        vc = (src_y > my_y);
      end else begin
        hops = $urandom_range(1, 3);
        total = arrive ? hops : $urandom_range(hops, 3);
        src_y = (my_y + hops) & 7;
        dest_y = (src_y - total) & 7;
        vc = (src_y < my_y);
      end
      kind = (allow_token && $urandom_range(5) == 0) ? KIND_TOKEN : KIND_WRITE;
      if (order == YX && allow_mcast && $urandom_range(2) == 0) begin
        dir = $urandom_range(1);
        offset = $urandom_range(7);
        len = $urandom_range(7 - offset);
        pk = new_packet(3 * tile + port, kind, 1'b1, dir, dir ? x0 - offset : x0 + offset, dest_y, len,
                        (kind == KIND_TOKEN) ? 1 : $urandom_range(2, DEPTH));
      end else begin
        pk = new_packet(3 * tile + port, kind, 1'b0, 1'b0, (order == XY) ? x0 : $urandom_range(7), dest_y, 0,
                        (kind == KIND_TOKEN) ? 1 : $urandom_range(1, DEPTH));
      end
      pk.src_y = src_y;
      if (order == YX) pk.src_x = x0;
      pk.vc = vc;
      return pk;
    endfunction

    // Multicast from a neighbour row into this one
    function packet y_multicast(int tile, int port, bit dir, int offset, int len, int flits);
      packet pk;
      int x0;
      x0 = logical_of(tile);
      pk = y_packet(tile, port, 1'b1, 1'b0, 1'b0);
      pk.mcast = 1'b1;
      pk.mc_dir = dir;
      pk.dest_x = (dir ? x0 - offset : x0 + offset) & 7;
      pk.mc_len = len;
      pk.flits = flits;
      pk.kind = (flits == 1) ? KIND_TOKEN : KIND_WRITE;
      return pk;
    endfunction

    function void random_traffic(int count, bit allow_mcast, bit allow_token);
      int party;
      repeat (count) begin
        party = $urandom_range(PARTIES - 1);
        if (party % 3 == LOC) void'(submit(random_local(party / 3, allow_mcast, allow_token)));
        else void'(submit(y_packet(party / 3, party % 3, $urandom_range(1), allow_mcast, allow_token)));
      end
    endfunction

    // Keeps every source busy
    function void top_up(int depth, bit allow_mcast, bit allow_token);
      for (int s = 0; s < PARTIES; s++) begin
        if (send_queue[s].size() < depth) begin
          if (s % 3 == LOC) void'(submit(random_local(s / 3, allow_mcast, allow_token)));
          else void'(submit(y_packet(s / 3, s % 3, $urandom_range(1), allow_mcast, allow_token)));
        end
      end
    endfunction

    // Loss bookkeeping for resets
    function bit touches(packet pk, int party);
      if (pk.party == party) return 1;
      if (pk.exit_party == party) return 1;
      if (party % 3 == LOC && pk.eject[party / 3]) return 1;
      return 0;
    endfunction

    function void mark_lossy(packet pk);
      if (pk.must_deliver) return;
      pk.lossy = 1'b1;
      if (open_set.exists(pk.id)) open_set.delete(pk.id);
    endfunction

    function void check_done(packet pk);
      if (pk.sent_edge >= 0 && pk.writes_left == 0 && !pk.y_left && open_set.exists(pk.id)) begin
        open_set.delete(pk.id);
      end
    endfunction

    function void open_windows(int e);
      int ids[$];
      for (int s = 0; s < PARTIES; s++) begin
        if (win_start[s] == e) begin
          ids.delete();
          foreach (open_set[id]) ids.push_back(id);
          foreach (ids[i]) begin
            if (packets[ids[i]].start_edge >= 0 && touches(packets[ids[i]], s)) mark_lossy(packets[ids[i]]);
          end
        end
      end
    endfunction

    function void head_injected(packet pk, int e);
      pk.start_edge = e;
      for (int s = 0; s < PARTIES; s++) begin
        if (e >= win_start[s] && e <= source_end[s] && pk.party == s) mark_lossy(pk);
        if (e >= win_start[s] && e <= win_end[s] && pk.party != s && touches(pk, s)) mark_lossy(pk);
      end
    endfunction

    // Every partner drops the packets that it has not begun
    function void cancel_queued();
      for (int s = 0; s < PARTIES; s++) begin
        foreach (send_queue[s][i]) mark_lossy(packets[send_queue[s][i]]);
        send_queue[s].delete();
      end
    endfunction

    // Source side of one party
    function void abort_sends(int s);
      for (int v = 0; v < 2; v++) begin
        if (active[s][v] >= 0) mark_lossy(packets[active[s][v]]);
        active[s][v] = -1;
      end
    endfunction

    function logic [127:0] flit_data(packet pk, int k);
      return pk.alternating ? virus_flit(pk.phase[k]) : data_flit(pk.id, k);
    endfunction

    function void drive_flit(int s, int v, int e);
      packet pk;
      int f;
      pk = packets[active[s][v]];
      f = next_flit[s][v];
      d_valid[s] = 1'b1;
      d_head[s] = (f == 0);
      d_tail[s] = (f == pk.flits - 1);
      d_vc[s] = v[0];

      // Alternating data is fixed as it goes out, because the two VCs of an input interleave
      if (f > 0 && pk.alternating) begin
        pk.phase[f] = virus_flits[s][0];
        virus_flits[s]++;
      end
      d_data[s] = (f == 0) ? pk.head : flit_data(pk, f);
      if (f == 0) begin
        head_injected(pk, e);
        if (first_head_edge[s] < 0) first_head_edge[s] = e;
      end
      next_flit[s][v] = f + 1;
      last_vc[s] = v;
      if (f == pk.flits - 1) begin
        pk.sent_edge = e;
        active[s][v] = -1;
        check_done(pk);
      end
    endfunction

    // Picks a queued packet that can start now and the VC it takes
    function int pick_start(int s, output int vc);
      packet pk;
      int want;
      for (int i = 0; i < send_queue[s].size() && i < 4; i++) begin
        pk = packets[send_queue[s][i]];
        if (pk.not_before > now) continue;
        if (s % 3 == LOC) begin
          want = (pk.core_vc >= 0) ? pk.core_vc : $urandom_range(1);
          for (int j = 0; j < 2; j++) begin
            vc = want ^ j;
            if (pk.core_vc >= 0 && vc != pk.core_vc) break;
            if (active[s][vc] < 0 && credit[s][vc] == DEPTH) begin
              pk.vc = vc;
              return i;
            end
          end
        end else begin
          vc = pk.vc;
          if (active[s][vc] < 0 && credit[s][vc] == DEPTH) return i;
        end
      end
      return -1;
    endfunction

    function void send(int s, int e);
      int v;
      int slot;
      int vc;
      d_valid[s] = 1'b0;
      d_head[s] = 1'b0;
      d_tail[s] = 1'b0;
      if (party_reset[s]) begin
        loaded[s] = 1'b0;
        credit[s] = '{0, 0};
        abort_sends(s);
        return;
      end
      if (!rdy[s]) begin
        loaded[s] = 1'b0;
        credit[s] = '{0, 0};
        abort_sends(s);

        // A flit in the cycle in which rdy rises, before any partner could have seen it
        if (s == early_party && e == early_edge) begin
          vc = $urandom_range(1);
          active[s][vc] = early_packet;
          packets[active[s][vc]].vc = vc;
          next_flit[s][vc] = 0;
          early_debt[s][vc] = 1;
          drive_flit(s, vc, e);
        end
        return;
      end

      // Credits
      if (!loaded[s]) begin
        if (in_credit[s] != 0) fail($sformatf("%s: credit returned in the cycle that rdy was first seen", party_name(s)));
        for (int j = 0; j < 2; j++) begin
          credit[s][j] = DEPTH - early_debt[s][j];
          early_debt[s][j] = 0;
        end
        loaded[s] = 1'b1;
        load_edge[s] = e;
        first_head_edge[s] = -1;
      end else begin
        for (int j = 0; j < 2; j++) begin
          if (in_credit[s][j]) begin
            credit_edge[s][j] = e;
            credit[s][j]++;
            if (credit[s][j] > DEPTH) fail($sformatf("%s VC %0d: more credits than buffer slots", party_name(s), j));
          end
        end
      end

      // Next flit: a packet in progress, else a new one
      v = -1;
      if ($urandom_range(99) >= bubble[s]) begin
        for (int j = 0; j < 2; j++) begin
          vc = last_vc[s] ^ 1 ^ j;
          if (v < 0 && active[s][vc] >= 0 && credit[s][vc] > 0) begin
            if (!packets[active[s][vc]].hold) v = vc;
          end
        end
        if (v < 0 && send_queue[s].size() > 0 && $urandom_range(99) < rate[s]) begin
          slot = pick_start(s, vc);
          if (slot >= 0) begin
            v = vc;
            active[s][v] = send_queue[s][slot];
            send_queue[s].delete(slot);
            next_flit[s][v] = 0;
          end
        end
      end
      if (v >= 0) begin
        credit[s][v]--;
        drive_flit(s, v, e);
      end
    endfunction

    // Neighbour row receiving on yp_out or ym_out
    function int release_edge(int s, int e);
      if (stall[s]) return e + 1000000;
      return e + $urandom_range(delay_min[s], delay_max[s]);
    endfunction

    function void receive_y(int s, int e);
      bit valid;
      bit tail;
      int v;
      logic [127:0] data;
      packet pk;
      int id;
      int k;
      bit closing;
      valid = out_valid[s];
      tail = out_tail[s];
      v = int'(out_vc[s]);
      data = out_data[s];
      d_credit[s] = 2'b00;

      if (party_reset[s] || !rdy[s]) begin
        if (party_reset[s] && valid && reset_age[s] >= 3) fail($sformatf("%s: flit sent while the partner was in reset", party_name(s)));
        for (int j = 0; j < 2; j++) begin
          rx_release[2 * s + j].delete();
          rx_active[s][j] = -1;
        end
        return;
      end

      if (valid) begin
        if (rx_release[2 * s + v].size() >= DEPTH) begin
          fail($sformatf("%s VC %0d: flit without a credit", party_name(s), v));
        end
        if (out_head[s]) begin
          id = head_id(data);
          if (rx_active[s][v] >= 0) begin
            fail($sformatf("%s VC %0d: head inside packet %0d", party_name(s), v, rx_active[s][v]));
          end
          if (rx_release[2 * s + v].size() != 0) begin
            fail($sformatf("%s VC %0d: head sent before every credit of the VC was back", party_name(s), v));
          end
          rx_active[s][v] = -1;
          if (id < 0 || id >= packets.size()) begin
            fail($sformatf("%s VC %0d: head with unknown tag %h", party_name(s), v, data));
          end else begin
            pk = packets[id];
            if (pk.exit_party == s && pk.exit_vc != v && pk.y_head_edge < 0) begin
              fail($sformatf("%s VC %0d: %s left on the wrong VC, routing and dateline give VC %0d", party_name(s), v,
                             describe(pk), pk.exit_vc));
            end else if (pk.exit_party != s || pk.exit_vc != v || pk.y_head_edge >= 0) begin
              fail($sformatf("%s VC %0d: %s expected at %s VC %0d", party_name(s), v, describe(pk),
                             pk.exit_party >= 0 ? party_name(pk.exit_party) : "no Y output", pk.exit_vc));
            end else if (data !== pk.head_out) begin
              fail($sformatf("%s: head of %s is %h, expected %h", party_name(s), describe(pk), data, pk.head_out));
            end else if (tail != (pk.out_flits == 1)) begin
              fail($sformatf("%s: head of %s has tail %0d", party_name(s), describe(pk), tail));
            end else begin
              pk.y_head_edge = e;
              y_heads[s].push_back(id);
              if (tail) begin
                pk.y_left = 1'b0;
                pk.y_tail_edge = e;
                check_done(pk);
              end else begin
                rx_active[s][v] = id;
                rx_k[s][v] = 1;
              end
            end
          end
        end else if (rx_active[s][v] < 0) begin
          fail($sformatf("%s VC %0d: data flit with no packet open", party_name(s), v));
        end else begin
          pk = packets[rx_active[s][v]];
          k = rx_k[s][v];
          // A zero tail closes a packet cut by a reset
          closing = pk.lossy && tail && data === '0;
          if (!closing && data !== flit_data(pk, k)) begin
            fail($sformatf("%s: flit %0d of %s is %h", party_name(s), k, describe(pk), data));
          end else if (!closing && tail != (k == pk.out_flits - 1)) begin
            fail($sformatf("%s: flit %0d of %s has tail %0d", party_name(s), k, describe(pk), tail));
          end
          if (tail || k >= pk.out_flits - 1) begin
            rx_active[s][v] = -1;
            pk.y_left = 1'b0;
            pk.y_tail_edge = e;
            pk.zero_tail = closing;
            check_done(pk);
          end else begin
            rx_k[s][v] = k + 1;
          end
        end
        rx_release[2 * s + v].push_back(release_edge(s, e));
      end

      // Credits, one per VC and cycle
      for (int j = 0; j < 2; j++) begin
        if (rx_release[2 * s + j].size() > 0 && rx_release[2 * s + j][0] <= e) begin
          void'(rx_release[2 * s + j].pop_front());
          d_credit[s][j] = 1'b1;
        end
      end
    endfunction

    // Core behind the ejection write port
    function void receive_core(int t, int e);
      int s;
      int key;
      int id;
      int k;
      int addr;
      packet pk;
      logic [15:0] clear;
      s = 3 * t + LOC;
      clear = '0;
      d_credit[s] = 2'b00;
      d_clear[t] = '0;

      if (party_reset[s] || !rdy[s]) begin
        if (party_reset[s] && out_valid[s] && reset_age[s] >= 3) fail($sformatf("tile %0d: write sent while the core was in reset", t));
        rx_release[2 * s].delete();
        core_current[t] = -1;
        clear_driven[t] = '0;
        return;
      end

      if (out_valid[s]) begin
        addr = int'(wr_addr[t]);
        key = t * 65536 + addr;
        if (rx_release[2 * s].size() >= 4) fail($sformatf("tile %0d: write beyond the core's four-entry buffer", t));
        if (!exp_write.exists(key)) begin
          fail($sformatf("tile %0d: unexpected write at %04h data %h", t, addr, out_data[s]));
        end else begin
          id = int'(exp_write[key] / DEPTH);
          k = int'(exp_write[key] % DEPTH);
          pk = packets[id];
          exp_write.delete(key);
          if (out_data[s] !== flit_data(pk, k) && !(pk.lossy && out_data[s] === '0)) begin
            fail($sformatf("tile %0d: write %0d of %s at %04h has data %h", t, k, describe(pk), addr, out_data[s]));
          end
          if (core_current[t] >= 0 && (core_current[t] != id || core_next_k[t] != k)) begin
            if (!packets[core_current[t]].lossy) begin
              fail($sformatf("tile %0d: write %0d of %s while packet %0d waits for write %0d", t, k, describe(pk),
                             core_current[t], core_next_k[t]));
            end
          end
          if (k == 1 && rx_release[2 * s].size() > 4 - (DEPTH - 1)) begin
            fail($sformatf("tile %0d: %s started without write credits for a whole packet", t, describe(pk)));
          end
          if (k == 1 && pk.first_write_edge < 0) pk.first_write_edge = e;
          if (k == 1 && pk.write_edge[t] < 0) pk.write_edge[t] = e;
          core_current[t] = (k < pk.out_flits - 1) ? id : -1;
          core_next_k[t] = k + 1;
          pk.writes_left--;
          check_done(pk);
        end
        rx_release[2 * s].push_back(release_edge(s, e));
      end

      if (rx_release[2 * s].size() > 0 && rx_release[2 * s][0] <= e) begin
        void'(rx_release[2 * s].pop_front());
        d_credit[s] = 2'b01;
      end

      // Semaphore flags; the sample right after a clear still shows the old flag
      if (core_clears_flags) begin
        for (int b = 0; b < 16; b++) begin
          if (!clear_driven[t][b] && flags[t][b]) begin
            flag_events[t][b]++;
            clear[b] = 1'b1;
          end
        end
      end
      d_clear[t] = clear;
      clear_driven[t] = clear;
    endfunction

    // One clock edge for every partner
    function void step(int e);
      now = e;
      open_windows(e);
      for (int s = 0; s < PARTIES; s++) begin
        reset_age[s] = party_reset[s] ? reset_age[s] + 1 : 0;
        if (s % 3 == LOC) receive_core(s / 3, e);
        else receive_y(s, e);
        send(s, e);
      end
    endfunction

    // Drain and end-of-run state
    function bit quiet();
      if (open_set.size() != 0) return 0;
      for (int s = 0; s < PARTIES; s++) begin
        if (send_queue[s].size() != 0 || active[s][0] >= 0 || active[s][1] >= 0) return 0;
        if (out_valid[s]) return 0;
      end
      for (int i = 0; i < 2 * PARTIES; i++) begin
        if (rx_release[i].size() != 0) return 0;
      end
      return 1;
    endfunction

    function void report_open();
      int shown;
      shown = 0;
      foreach (open_set[id]) begin
        if (shown < 8) begin
          $display("  open: %s started %0d sent %0d writes left %0d Y left %0d", describe(packets[id]),
                   packets[id].start_edge, packets[id].sent_edge, packets[id].writes_left, packets[id].y_left);
        end
        shown++;
      end
      for (int s = 0; s < PARTIES; s++) begin
        if (send_queue[s].size() != 0) $display("  %s has %0d packets queued", party_name(s), send_queue[s].size());
      end
    endfunction

    function void check_credits();
      for (int s = 0; s < PARTIES; s++) begin
        if (!party_reset[s] && (!loaded[s] || credit[s][0] != DEPTH || credit[s][1] != DEPTH)) begin
          fail($sformatf("%s: credits %0d and %0d after the traffic drained", party_name(s), credit[s][0], credit[s][1]));
        end
      end
    endfunction

    // Every packet that a receiver has begun is closed by a tail, a cut one by the row's own
    function void check_receivers();
      for (int s = 0; s < PARTIES; s++) begin
        for (int v = 0; v < 2; v++) begin
          if (rx_active[s][v] >= 0) begin
            fail($sformatf("%s VC %0d: %s still open after the traffic drained", party_name(s), v,
                           describe(packets[rx_active[s][v]])));
          end
        end
      end
      for (int t = 0; t < TILES; t++) begin
        if (core_current[t] >= 0) fail($sformatf("tile %0d: packet %0d still writing after the traffic drained", t, core_current[t]));
      end
    endfunction

    // How many other heads came out of an output between a packet's arrival and its own head
    function int passed_by(int out_party, int id, int after_edge);
      int count;
      count = 0;
      foreach (y_heads[out_party][i]) begin
        if (y_heads[out_party][i] == id) return count;
        if (packets[y_heads[out_party][i]].y_head_edge > after_edge) count++;
      end
      return count;
    endfunction

    // Heads from other inputs that overtook a packet of the best-ranked input while it waited
    function int overtaken(int out_party, int best_party, int margin);
      int count;
      packet pk;
      packet other;
      count = 0;
      foreach (y_heads[out_party][i]) begin
        pk = packets[y_heads[out_party][i]];
        if (pk.party != best_party) begin
          foreach (y_heads[out_party][j]) begin
            other = packets[y_heads[out_party][j]];
            if (j > i && other.party == best_party && other.start_edge + margin <= pk.y_head_edge) begin
              count++;
              break;
            end
          end
        end
      end
      return count;
    endfunction

  endclass

endpackage
