// Self-checking bench of rtr_tile
`timescale 1ns/1ps

module rtr_tile_tb;
  import rtr_tile_tables::*;

  // Clock
  real period_ns;
  logic clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    clk = 1'b1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Tile pins
  logic rst_n;
  logic [2:0] tile_index;
  logic [2:0] row_id;
  logic in_valid [PORTS];
  logic in_head [PORTS];
  logic in_tail [PORTS];
  logic in_vc [PORTS];
  logic [127:0] in_data [PORTS];
  logic [1:0] in_credit [PORTS];
  logic out_valid [PORTS];
  logic out_head [PORTS];
  logic out_tail [PORTS];
  logic out_vc [PORTS];
  logic [127:0] out_data [PORTS];
  logic [1:0] out_credit [PORTS];
  logic rdy [PORTS];
  logic peer_rdy [PORTS];
  logic loc_wr_valid;
  logic [15:0] loc_wr_addr;
  logic [127:0] loc_wr_data;
  logic loc_wr_credit;
  logic [15:0] loc_sem_flag;
  logic [15:0] loc_sem_clear;
  logic cfg_req;
  logic cfg_write;
  logic [5:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic cfg_rdy;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  assign out_valid[LOC] = 1'b0;
  assign out_head[LOC] = 1'b0;
  assign out_tail[LOC] = 1'b0;
  assign out_vc[LOC] = 1'b0;
  assign out_data[LOC] = '0;
  assign out_credit[LOC] = '0;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  rtr_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .loc_in_valid  (in_valid[LOC]),
    .loc_in_head   (in_head[LOC]),
    .loc_in_tail   (in_tail[LOC]),
    .loc_in_vc     (in_vc[LOC]),
    .loc_in_data   (in_data[LOC]),
    .loc_in_credit (in_credit[LOC]),
    .loc_rdy       (rdy[LOC]),
    .loc_peer_rdy  (peer_rdy[LOC]),
    .xe_in_valid   (in_valid[XE]),
    .xe_in_head    (in_head[XE]),
    .xe_in_tail    (in_tail[XE]),
    .xe_in_vc      (in_vc[XE]),
    .xe_in_data    (in_data[XE]),
    .xe_in_credit  (in_credit[XE]),
    .xe_out_valid  (out_valid[XE]),
    .xe_out_head   (out_head[XE]),
    .xe_out_tail   (out_tail[XE]),
    .xe_out_vc     (out_vc[XE]),
    .xe_out_data   (out_data[XE]),
    .xe_out_credit (out_credit[XE]),
    .xe_rdy        (rdy[XE]),
    .xe_peer_rdy   (peer_rdy[XE]),
    .xw_in_valid   (in_valid[XW]),
    .xw_in_head    (in_head[XW]),
    .xw_in_tail    (in_tail[XW]),
    .xw_in_vc      (in_vc[XW]),
    .xw_in_data    (in_data[XW]),
    .xw_in_credit  (in_credit[XW]),
    .xw_out_valid  (out_valid[XW]),
    .xw_out_head   (out_head[XW]),
    .xw_out_tail   (out_tail[XW]),
    .xw_out_vc     (out_vc[XW]),
    .xw_out_data   (out_data[XW]),
    .xw_out_credit (out_credit[XW]),
    .xw_rdy        (rdy[XW]),
    .xw_peer_rdy   (peer_rdy[XW]),
    .yp_in_valid   (in_valid[YP]),
    .yp_in_head    (in_head[YP]),
    .yp_in_tail    (in_tail[YP]),
    .yp_in_vc      (in_vc[YP]),
    .yp_in_data    (in_data[YP]),
    .yp_in_credit  (in_credit[YP]),
    .yp_out_valid  (out_valid[YP]),
    .yp_out_head   (out_head[YP]),
    .yp_out_tail   (out_tail[YP]),
    .yp_out_vc     (out_vc[YP]),
    .yp_out_data   (out_data[YP]),
    .yp_out_credit (out_credit[YP]),
    .yp_rdy        (rdy[YP]),
    .yp_peer_rdy   (peer_rdy[YP]),
    .ym_in_valid   (in_valid[YM]),
    .ym_in_head    (in_head[YM]),
    .ym_in_tail    (in_tail[YM]),
    .ym_in_vc      (in_vc[YM]),
    .ym_in_data    (in_data[YM]),
    .ym_in_credit  (in_credit[YM]),
    .ym_out_valid  (out_valid[YM]),
    .ym_out_head   (out_head[YM]),
    .ym_out_tail   (out_tail[YM]),
    .ym_out_vc     (out_vc[YM]),
    .ym_out_data   (out_data[YM]),
    .ym_out_credit (out_credit[YM]),
    .ym_rdy        (rdy[YM]),
    .ym_peer_rdy   (peer_rdy[YM]),
    .loc_wr_valid  (loc_wr_valid),
    .loc_wr_addr   (loc_wr_addr),
    .loc_wr_data   (loc_wr_data),
    .loc_wr_credit (loc_wr_credit),
    .loc_sem_flag  (loc_sem_flag),
    .loc_sem_clear (loc_sem_clear),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .cfg_rdy       (cfg_rdy),
    .tile_index    (tile_index),
    .row_id        (row_id),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Position straps
  // tile_index and row_id reach the route logic through paths timed as static, without hold checks, so they may
  // change only at an edge where the tile logic is held in reset, one edge after rst_n was sampled low. The
  // history behind $past is not known before the second edge.
  string strap_fault;
  int strap_fault_cycle;
  int cyc;

  tile_index_held: assert property (@(posedge clk) cyc >= 2 && $past(rst_n) === 1'b1 |-> $stable(tile_index))
    else fail($sformatf("strap: tile_index changed to %0d while the tile was out of reset", tile_index));
  row_id_held: assert property (@(posedge clk) cyc >= 2 && $past(rst_n) === 1'b1 |-> $stable(row_id))
    else fail($sformatf("strap: row_id changed to %0d while the tile was out of reset", row_id));

  // Bench state, partners and runs
  localparam int MAX_FLITS = VC_DEPTH + 3;
  // Full-length write packets that more than fill the core's four write slots
  localparam int FILL_PACKETS = 4 / (VC_DEPTH - 1) + 1;
  // Send rate in percent that keeps a full-length packet open for about eight cycles
  localparam int SLOW_RATE = 25 * (VC_DEPTH - 1) / 2;
  localparam int MAX_PACKETS = 65536;
  localparam int NEVER = 32'h7fffffff;
  localparam logic [15:0] HEAD_MARK = 16'h4ead;
  localparam logic [15:0] DATA_MARK = 16'hda7a;
  localparam int ST_NONE = 0;
  localparam int ST_PENDING = 1;
  localparam int ST_DONE = 2;
  localparam int ST_CUT = 3;
  localparam int ST_LOST = 4;
  localparam logic [5:0] REG_CTRL = 6'h00;
  localparam logic [5:0] REG_PRIO = 6'h01;
  localparam logic [5:0] REG_POS = 6'h02;
  localparam logic [5:0] REG_STATUS = 6'h03;
  localparam logic [5:0] REG_SEM_FLAGS = 6'h04;
  localparam logic [5:0] REG_SEM_TARGET = 6'h10;
  localparam logic [5:0] REG_SEM_COUNT = 6'h20;

  // Case tables
  route_entry_t route_table [ROUTE_ENTRIES];
  sem_entry_t sem_table [SEM_ENTRIES];
  meet_entry_t meet_table [MEET_ENTRIES];
  logic [7:0] pos_table [64];
  int route_entries;
  int sem_entries;
  int meet_entries;

  // Run control
  bit running;
  string test_name;
  string test_list [$];
  int seed;
  bit trace;
  int errors;
  int cycle_limit;
  int unsigned rng_state;

  // Packets
  logic [127:0] packet_flit [MAX_PACKETS][MAX_FLITS];
  bit packet_head_sent [MAX_PACKETS][MAX_FLITS];
  bit packet_tail_sent [MAX_PACKETS][MAX_FLITS];
  logic [127:0] packet_head_expected [MAX_PACKETS];
  int packet_port [MAX_PACKETS];
  int packet_vc [MAX_PACKETS];
  int packet_sent_flits [MAX_PACKETS];
  int packet_expected_flits [MAX_PACKETS];
  int packet_out [MAX_PACKETS];
  bit packet_out_vc [MAX_PACKETS];
  bit packet_eject [MAX_PACKETS];
  bit packet_token [MAX_PACKETS];
  bit packet_drop [MAX_PACKETS];
  int packet_category [MAX_PACKETS];
  logic [15:0] packet_addr [MAX_PACKETS];
  logic [3:0] packet_sem [MAX_PACKETS];
  logic [15:0] packet_inc [MAX_PACKETS];
  int packet_state_local [MAX_PACKETS];
  int packet_state_out [MAX_PACKETS];
  bit packet_lossy_local [MAX_PACKETS];
  bit packet_lossy_out [MAX_PACKETS];
  bit packet_unsent [MAX_PACKETS];
  int packet_head_cycle [MAX_PACKETS];
  int packet_out_cycle [MAX_PACKETS];
  int packet_write_cycle [MAX_PACKETS];
  int packet_writes_done [MAX_PACKETS];
  int packet_last_done_cycle [MAX_PACKETS];
  int packet_flit_out_cycle [MAX_PACKETS][MAX_FLITS];
  int packet_flit_write_cycle [MAX_PACKETS][MAX_FLITS];
  int packet_flit_in_cycle [MAX_PACKETS][MAX_FLITS];
  bit packet_cut [MAX_PACKETS];
  bit packet_pattern [MAX_PACKETS];
  int pattern_flits [PORTS];
  int copy_offset;
  int packets;
  int active [$];
  // Arrays of queues are sized to powers of two, since other sizes lose pushes in this Verilator
  int stream [64][$];
  int start_address [int];

  // Expected events
  int dropped_expected;
  int cut_expected;
  int cut_seen;
  int delivered_local;
  int delivered_out;
  int lost_packets;
  int category_done [8];
  logic [31:0] sem_sum [16];
  int window_until [PORTS];

  // Partners
  bit partner_reset [PORTS];
  bit partner_reset_last [PORTS];
  bit partner_late_ready [PORTS];
  bit peer_history [PORTS][4];

  int send_queue [16][$];
  int send_current [PORTS][2];
  int send_index [PORTS][2];
  int send_credit [PORTS][2];
  bit send_loaded [PORTS];
  int send_rate [PORTS];
  bit send_whole [PORTS];
  int sent_flits [PORTS];
  bit stray [PORTS];
  int stray_vc [PORTS];
  int credit_log [8][$];

  int receive_free [16][$];
  int receive_current [PORTS][2];
  int receive_index [PORTS][2];
  int receive_min [PORTS];
  int receive_max [PORTS];
  bit receive_block [PORTS][2];
  bit receive_up [PORTS];
  int receive_head_log [8][$];

  int core_free [$];
  int core_packet [$];
  int core_min;
  int core_max;
  bit core_block;
  bit core_up;
  int eject_current;
  int eject_count;
  int eject_log [$];

  // Tile reset history, index 0 is the current cycle
  bit rst_history [6];
  bit rst_next;
  logic [15:0] clear_next;
  logic [15:0] flag_now;
  logic [15:0] flag_last;
  int flag_rise [16];

  // Configuration port
  bit cfg_next;
  bit cfg_next_write;
  logic [5:0] cfg_next_addr;
  logic [31:0] cfg_next_data;
  int cfg_request_cycle;
  bit cfg_request_write;
  bit cfg_request_seen;
  logic [31:0] cfg_result;
  int cfg_acks;

  // Work that the test thread hands to the partner step, so that Verilator inlines it once
  bit request_partners;
  bit request_mark_all;
  bit request_partner_reset [PORTS];
  bit request_drain;
  bit drain_timed_out;
  string drain_what;
  int queued_now;
  int open_now;
  int open_lossy_now;

  // Arbitration settings mirrored from CTRL and PRIO
  bit order_yx;
  bit arb_static;
  logic [14:0] prio_value;

  // Utilities

  function automatic int unsigned random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cyc, message);
    errors++;
  endfunction

  function automatic string port_name(int port);
    case (port)
      LOC: return "loc";
      XE: return "xe";
      XW: return "xw";
      YP: return "yp";
      YM: return "ym";
      default: return "none";
    endcase
  endfunction

  function automatic bit rdy_expected(int back);
    return rst_history[back + 1] && rst_history[back + 2];
  endfunction

  // Packet state per destination, 0 meaning the local output

  function automatic int state_of(int id, int dest);
    return dest == LOC ? packet_state_local[id] : packet_state_out[id];
  endfunction

  function automatic bit lossy_of(int id, int dest);
    return dest == LOC ? packet_lossy_local[id] : packet_lossy_out[id];
  endfunction

  function automatic void set_state(int id, int dest, int state);
    if (dest == LOC)
      packet_state_local[id] = state;
    else
      packet_state_out[id] = state;
  endfunction

  function automatic void set_lossy(int id, int dest);
    if (dest == LOC && packet_state_local[id] == ST_PENDING)
      packet_lossy_local[id] = 1'b1;
    if (dest != LOC && packet_out[id] == dest && packet_state_out[id] == ST_PENDING)
      packet_lossy_out[id] = 1'b1;
  endfunction

  function automatic bit packet_open(int id);
    return packet_state_local[id] == ST_PENDING || packet_state_out[id] == ST_PENDING;
  endfunction

  function automatic int stream_index(int id, int dest);
    return (packet_port[id] * 2 + packet_vc[id]) * PORTS + dest;
  endfunction

  // Delivery must follow injection order within one input VC and destination
  function automatic bit stream_take(int id, int dest);
    int index;
    int earlier;
    index = stream_index(id, dest);
    while (stream[index].size() > 0 && stream[index][0] != id) begin
      earlier = stream[index].pop_front();
      if (state_of(earlier, dest) == ST_PENDING && !lossy_of(earlier, dest) && !packet_unsent[earlier]) begin
        fail($sformatf("packet %0d reached %s ahead of packet %0d from the same input VC (%s VC %0d)",
                       id, port_name(dest), earlier, port_name(packet_port[id]), packet_vc[id]));
      end
      if (state_of(earlier, dest) == ST_PENDING) begin
        set_state(earlier, dest, ST_LOST);
        lost_packets++;
      end
    end
    if (stream[index].size() == 0) begin
      fail($sformatf("packet %0d reached %s, which it was not sent to or had already reached", id, port_name(dest)));
      return 1'b0;
    end
    void'(stream[index].pop_front());
    return 1'b1;
  endfunction

  // Packets

  function automatic int new_packet(route_entry_t entry, int vc, bit token, int data_flits, int extra_flits,
                                    bit pattern, logic [3:0] sem, logic [15:0] inc);
    int id;
    int port;
    logic [31:0] low;
    logic [31:0] high;
    logic [127:0] head;
    int flits;
    id = packets;
    packets++;
    if (packets >= MAX_PACKETS)
      fail("packet table full");
    port = entry_in(entry);
    low = entry_head(entry);
    if (token)
      low[1:0] = 2'd1;
    if (pattern)
      packet_addr[id] = 16'(id * (VC_DEPTH - 1));
    else if (random_range(0, 15) == 0)
      packet_addr[id] = 16'hffff - 16'(random_range(0, VC_DEPTH - 2));
    else
      packet_addr[id] = 16'(random32());
    if (low[1:0] == 2'd1)
      high = {inc, 12'(random32()), sem};
    else
      high = {16'(random32()), packet_addr[id]};
    head = {HEAD_MARK, 16'(random32()), 32'(id), high, low};

    flits = token ? 1 : 1 + data_flits + extra_flits;
    if (entry_no_tail(entry))
      flits = 2;
    packet_port[id] = port;
    packet_vc[id] = vc;
    packet_sent_flits[id] = flits;
    packet_drop[id] = entry_drop(entry);
    packet_token[id] = low[1:0] == 2'd1;
    packet_category[id] = entry_category(entry);
    packet_pattern[id] = pattern;
    packet_flit[id][0] = head;
    for (int k = 1; k < flits; k++) begin
      if (pattern)
        packet_flit[id][k] = '0;
      else
        packet_flit[id][k] = {DATA_MARK, 8'(k), 8'(random32()), 32'(id), random32() | 32'h1, random32()};
    end
    for (int k = 0; k < flits; k++) begin
      packet_head_sent[id][k] = k == 0;
      packet_tail_sent[id][k] = k == flits - 1;
    end
    packet_expected_flits[id] = packet_drop[id] ? 0 : (flits > VC_DEPTH ? VC_DEPTH : flits);
    packet_head_expected[id] = head;
    if (port == LOC)
      packet_head_expected[id][18:13] = entry_source(entry);
    packet_eject[id] = entry_eject(entry) && !packet_drop[id];
    packet_out[id] = packet_drop[id] ? NO_PORT : entry_out(entry);
    packet_out_vc[id] = entry_out_vc(entry);
    packet_state_local[id] = ST_NONE;
    packet_state_out[id] = ST_NONE;
    if (packet_eject[id] && !packet_token[id] && packet_expected_flits[id] > 1)
      packet_state_local[id] = ST_PENDING;
    if (packet_out[id] != NO_PORT)
      packet_state_out[id] = ST_PENDING;
    packet_sem[id] = sem;
    packet_inc[id] = inc;
    if (packet_eject[id] && packet_token[id])
      sem_sum[sem] = sem_sum[sem] + 32'(inc);
    packet_lossy_local[id] = 1'b0;
    packet_lossy_out[id] = 1'b0;
    packet_unsent[id] = 1'b0;
    packet_head_cycle[id] = NEVER;
    packet_out_cycle[id] = NEVER;
    packet_write_cycle[id] = NEVER;
    packet_writes_done[id] = 0;
    packet_last_done_cycle[id] = NEVER;
    packet_cut[id] = 1'b0;
    if (packet_drop[id])
      dropped_expected++;
    if (!packet_drop[id] && flits > VC_DEPTH)
      cut_expected++;
    if (pattern)
      start_address[int'(packet_addr[id])] = id;
    if (packet_state_local[id] == ST_PENDING)
      stream[stream_index(id, LOC)].push_back(id);
    if (packet_state_out[id] == ST_PENDING)
      stream[stream_index(id, packet_out[id])].push_back(id);
    active.push_back(id);
    send_queue[port * 2 + vc].push_back(id);
    return id;
  endfunction

  // Sender of one input drops its queue and the rest of its packets in progress
  function automatic void sender_discard(int port);
    int id;
    for (int v = 0; v < 2; v++) begin
      if (send_current[port][v] >= 0) begin
        id = send_current[port][v];
        set_lossy(id, LOC);
        set_lossy(id, packet_out[id]);
        send_current[port][v] = -1;
      end
      while (send_queue[port * 2 + v].size() > 0) begin
        id = send_queue[port * 2 + v].pop_front();
        packet_unsent[id] = 1'b1;
        if (packet_state_local[id] == ST_PENDING)
          packet_state_local[id] = ST_LOST;
        if (packet_state_out[id] == ST_PENDING)
          packet_state_out[id] = ST_LOST;
        if (packet_drop[id])
          dropped_expected--;
        if (packet_sent_flits[id] > VC_DEPTH && !packet_drop[id])
          cut_expected--;
        if (packet_eject[id] && packet_token[id])
          sem_sum[packet_sem[id]] = sem_sum[packet_sem[id]] - 32'(packet_inc[id]);
      end
    end
  endfunction

  function automatic void receiver_flush(int port);
    for (int v = 0; v < 2; v++) begin
      receive_free[port * 2 + v].delete();
      if (receive_current[port][v] >= 0 && packet_state_out[receive_current[port][v]] == ST_PENDING)
        packet_state_out[receive_current[port][v]] = ST_LOST;
      receive_current[port][v] = -1;
    end
  endfunction

  function automatic void core_flush();
    core_free.delete();
    core_packet.delete();
    if (eject_current >= 0 && packet_state_local[eject_current] == ST_PENDING)
      packet_state_local[eject_current] = ST_LOST;
    eject_current = -1;
  endfunction

  function automatic void mark_lossy_all();
    foreach (active[i]) begin
      if (packet_head_cycle[active[i]] != NEVER) begin
        set_lossy(active[i], LOC);
        set_lossy(active[i], packet_out[active[i]]);
      end
    end
  endfunction

  // A partner reset loses the packets on its links and those sent to it meanwhile
  function automatic void mark_lossy_partner(int port);
    int id;
    foreach (active[i]) begin
      id = active[i];
      if (packet_head_cycle[id] == NEVER)
        continue;
      if (packet_port[id] == port) begin
        set_lossy(id, LOC);
        set_lossy(id, packet_out[id]);
      end
      if (port == LOC)
        set_lossy(id, LOC);
      else if (packet_out[id] == port)
        set_lossy(id, port);
    end
  endfunction

  function automatic void prune_active();
    int keep [$];
    foreach (active[i])
      if (packet_open(active[i]))
        keep.push_back(active[i]);
    active = keep;
  endfunction

  function automatic void count_cut(int id);
    if (!packet_cut[id])
      cut_seen++;
    packet_cut[id] = 1'b1;
  endfunction

  // Both copies of a multicast cross the crossbar in the same cycles, so each data flit leaves on the X link a
  // fixed number of cycles after or before its write to the core
  function automatic void check_copies(int id);
    int offset;
    if (packet_state_local[id] != ST_DONE || packet_state_out[id] != ST_DONE)
      return;
    for (int k = 1; k < packet_expected_flits[id]; k++) begin
      offset = packet_flit_out_cycle[id][k] - packet_flit_write_cycle[id][k];
      if (copy_offset == NEVER)
        copy_offset = offset;
      else if (offset != copy_offset)
        fail($sformatf("multicast packet %0d: flit %0d left on %s %0d cycles after its write, other flits %0d", id, k,
                       port_name(packet_out[id]), offset, copy_offset));
    end
  endfunction

  // Output link scoreboard
  function automatic void receive_flit(int port, bit vc, bit head, bit tail, logic [127:0] data);
    int id;
    int k;
    if (head) begin
      if (receive_current[port][vc] >= 0) begin
        fail($sformatf("%s VC %0d: head of a new packet while packet %0d is still open", port_name(port), vc,
                       receive_current[port][vc]));
        receive_current[port][vc] = -1;
      end
      id = int'(data[95:64]);
      if (data[127:112] != HEAD_MARK || id >= packets) begin
        fail($sformatf("%s VC %0d: head %h belongs to no packet", port_name(port), vc, data));
        return;
      end
      if (packet_out[id] != port || packet_state_out[id] != ST_PENDING) begin
        fail($sformatf("%s VC %0d: packet %0d from %s should not leave here (expected %s, state %0d)", port_name(port),
                       vc, id, port_name(packet_port[id]), port_name(packet_out[id]), packet_state_out[id]));
        return;
      end
      if (!stream_take(id, port))
        return;
      if (packet_out_vc[id] != vc)
        fail($sformatf("%s: packet %0d left on VC %0d, expected VC %0d", port_name(port), id, vc, packet_out_vc[id]));
      if (data != packet_head_expected[id])
        fail($sformatf("%s: head of packet %0d is %h, expected %h", port_name(port), id, data,
                       packet_head_expected[id]));
      if (tail != (packet_expected_flits[id] == 1))
        fail($sformatf("%s: head of packet %0d has tail %0d", port_name(port), id, tail));
      packet_out_cycle[id] = cyc;
      receive_head_log[port].push_back(id);
      if (packet_expected_flits[id] == 1 || tail) begin
        packet_state_out[id] = ST_DONE;
        delivered_out++;
        category_done[packet_category[id]]++;
      end else begin
        receive_current[port][vc] = id;
        receive_index[port][vc] = 1;
      end
      return;
    end

    id = receive_current[port][vc];
    if (id < 0) begin
      fail($sformatf("%s VC %0d: body flit %h with no open packet", port_name(port), vc, data));
      return;
    end
    k = receive_index[port][vc];
    if (data == packet_flit[id][k] && tail == (k == packet_expected_flits[id] - 1)) begin
      receive_index[port][vc] = k + 1;
      packet_flit_out_cycle[id][k] = cyc;
      if (tail) begin
        packet_state_out[id] = ST_DONE;
        delivered_out++;
        category_done[packet_category[id]]++;
        receive_current[port][vc] = -1;
        check_copies(id);
      end
    end else if (packet_lossy_out[id] && tail && data == '0) begin
      packet_state_out[id] = ST_CUT;
      count_cut(id);
      receive_current[port][vc] = -1;
    end else begin
      fail($sformatf("%s VC %0d: flit %0d of packet %0d is %h tail %0d, expected %h tail %0d", port_name(port), vc,
                     k, id, data, tail, packet_flit[id][k], k == packet_expected_flits[id] - 1));
      receive_current[port][vc] = -1;
    end
  endfunction

  // Ejection scoreboard: data flit k of a packet is written at addr + k - 1
  function automatic void receive_write(logic [15:0] address, logic [127:0] data);
    int id;
    int k;
    if (eject_current >= 0) begin
      id = eject_current;
      k = eject_count + 1;
      if (address == packet_addr[id] + 16'(k - 1) && data == packet_flit[id][k]) begin
        eject_count = k;
        packet_flit_write_cycle[id][k] = cyc;
      end else if (packet_lossy_local[id] && address == packet_addr[id] + 16'(k - 1) && data == '0) begin
        packet_state_local[id] = ST_CUT;
        count_cut(id);
        eject_current = -1;
        return;
      end else begin
        fail($sformatf("write %h at %h does not continue packet %0d (expected %h at %h)", data, address, id,
                       packet_flit[id][k], packet_addr[id] + 16'(k - 1)));
        eject_current = -1;
        return;
      end
    end else begin
      id = -1;
      if (data[127:112] == DATA_MARK)
        id = int'(data[95:64]);
      else if (start_address.exists(int'(address)))
        id = start_address[int'(address)];

      // A packet cut right after its head is closed by a zero flit, which becomes its only write
      if (data == '0) begin
        foreach (active[i])
          if (packet_lossy_local[active[i]] && packet_state_local[active[i]] == ST_PENDING
              && packet_addr[active[i]] == address && id < 0)
            id = active[i];
        if (id >= 0) begin
          packet_state_local[id] = ST_CUT;
          count_cut(id);
          return;
        end
      end
      if (id < 0 || id >= packets) begin
        fail($sformatf("write %h at %h belongs to no packet", data, address));
        return;
      end
      if (!packet_eject[id] || packet_state_local[id] != ST_PENDING) begin
        fail($sformatf("write of packet %0d, which should not be written here (state %0d)", id,
                       packet_state_local[id]));
        return;
      end
      if (data != packet_flit[id][1] || address != packet_addr[id]) begin
        fail($sformatf("packet %0d: first write %h at %h, expected %h at %h", id, data, address, packet_flit[id][1],
                       packet_addr[id]));
        return;
      end
      if (!stream_take(id, LOC))
        return;
      packet_write_cycle[id] = cyc;
      packet_flit_write_cycle[id][1] = cyc;
      eject_log.push_back(id);
      eject_current = id;
      eject_count = 1;
    end
    core_packet.push_back(id);
    if (eject_count == packet_expected_flits[id] - 1) begin
      packet_state_local[id] = ST_DONE;
      delivered_local++;
      category_done[packet_category[id]]++;
      eject_current = -1;
      check_copies(id);
    end
  endfunction

  // One cycle of every partner, at the falling edge
  event stepped;

  function automatic void step();
    logic snap_rdy [PORTS];
    logic [1:0] snap_in_credit [PORTS];
    logic snap_out_valid [PORTS];
    logic snap_out_head [PORTS];
    logic snap_out_tail [PORTS];
    logic snap_out_vc [PORTS];
    logic [127:0] snap_out_data [PORTS];
    logic snap_wr_valid;
    logic [15:0] snap_wr_addr;
    logic [127:0] snap_wr_data;
    logic snap_cfg_ack;
    logic [31:0] snap_cfg_rdata;
    logic snap_cfg_rdy;
    bit can [2];
    int vc;
    int id;
    int k;

    cyc++;
    if (cyc > cycle_limit) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
      $finish;
    end
    if (errors >= 25) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end

    // Outputs of this cycle
    for (int p = 0; p < PORTS; p++) begin
      snap_rdy[p] = rdy[p];
      snap_in_credit[p] = in_credit[p];
      snap_out_valid[p] = out_valid[p];
      snap_out_head[p] = out_head[p];
      snap_out_tail[p] = out_tail[p];
      snap_out_vc[p] = out_vc[p];
      snap_out_data[p] = out_data[p];
    end
    snap_wr_valid = loc_wr_valid;
    snap_wr_addr = loc_wr_addr;
    snap_wr_data = loc_wr_data;
    snap_cfg_ack = cfg_ack;
    snap_cfg_rdata = cfg_rdata;
    snap_cfg_rdy = cfg_rdy;
    flag_last = flag_now;
    flag_now = loc_sem_flag;
    if (trace) begin
      for (int p = 0; p < PORTS; p++) begin
        if (out_valid[p] === 1'b1)
          $display("%0d out %s vc %0d head %0d tail %0d %h", cyc, port_name(p), out_vc[p], out_head[p], out_tail[p],
                   out_data[p]);
        if (in_credit[p] !== 2'b00)
          $display("%0d credit from %s %b", cyc, port_name(p), in_credit[p]);
      end
      if (loc_wr_valid === 1'b1)
        $display("%0d write %h %h", cyc, loc_wr_addr, loc_wr_data);
    end

    serve_requests();
    feed_streams();
    if (cyc % 64 == 0)
      prune_active();

    // Drive this cycle from the state of the last edge
    for (int i = 5; i > 0; i--)
      rst_history[i] = rst_history[i - 1];
    rst_history[0] = rst_next;
    rst_n = rst_next;

    // Planted fault for the strap assertions (make strap-fails): bit 0 of one strap pulses for one cycle while the
    // tile runs
    if (strap_fault != "" && cyc >= 200 && rst_history[1] && rst_history[2]
        && (strap_fault_cycle < 0 || cyc == strap_fault_cycle + 1)) begin
      if (strap_fault == "row_id")
        row_id[0] = ~row_id[0];
      else
        tile_index[0] = ~tile_index[0];
      if (strap_fault_cycle < 0)
        strap_fault_cycle = cyc;
      else
        strap_fault = "";
    end

    for (int p = 0; p < PORTS; p++) begin
      for (int i = 3; i > 0; i--)
        peer_history[p][i] = peer_history[p][i - 1];
      peer_history[p][0] = !partner_reset[p] && !(partner_late_ready[p] && partner_reset_last[p]);
      partner_reset_last[p] = partner_reset[p];
      peer_rdy[p] = peer_history[p][0];
    end

    for (int p = 0; p < PORTS; p++) begin
      vc = -1;
      // Like the tile, a partner sends nothing before the cycle after its own ready rose
      if (!partner_reset[p] && peer_history[p][1] && random_range(1, 100) <= send_rate[p]) begin
        for (int v = 0; v < 2; v++) begin
          if (send_current[p][v] >= 0)
            can[v] = send_credit[p][v] >= 1;
          else
            can[v] = send_queue[p * 2 + v].size() > 0 && send_credit[p][v] == VC_DEPTH && send_loaded[p];
        end
        if (can[0] && can[1] && send_whole[p] && (send_current[p][0] >= 0) != (send_current[p][1] >= 0))
          vc = send_current[p][0] >= 0 ? 0 : 1;
        else if (can[0] && can[1])
          vc = random32() % 2 == 0 ? 0 : 1;
        else if (can[0])
          vc = 0;
        else if (can[1])
          vc = 1;
      end
      if (vc >= 0) begin
        if (send_current[p][vc] < 0) begin
          id = send_queue[p * 2 + vc].pop_front();
          send_current[p][vc] = id;
          send_index[p][vc] = 0;
          packet_head_cycle[id] = cyc;
          if (packet_eject[id] && cyc <= window_until[LOC])
            set_lossy(id, LOC);
          if (packet_out[id] != NO_PORT && cyc <= window_until[packet_out[id]])
            set_lossy(id, packet_out[id]);
        end
        id = send_current[p][vc];
        k = send_index[p][vc];
        packet_flit_in_cycle[id][k] = cyc;
        in_valid[p] = 1'b1;
        in_head[p] = packet_head_sent[id][k];
        in_tail[p] = packet_tail_sent[id][k];
        in_vc[p] = 1'(vc);

        // Pattern data is fixed as it goes out, because the two VCs of an input interleave
        if (packet_pattern[id] && k > 0) begin
          packet_flit[id][k] = pattern_flits[p] % 2 == 0 ? {64{2'b01}} : {64{2'b10}};
          pattern_flits[p]++;
        end
        in_data[p] = packet_flit[id][k];
        if (trace)
          $display("%0d in %s vc %0d head %0d tail %0d %h", cyc, port_name(p), vc, packet_head_sent[id][k],
                   packet_tail_sent[id][k], packet_flit[id][k]);
        send_credit[p][vc]--;
        sent_flits[p]++;
        send_index[p][vc] = k + 1;
        if (k + 1 == packet_sent_flits[id])
          send_current[p][vc] = -1;
      end else if (stray[p]) begin
        in_valid[p] = 1'b1;
        in_head[p] = 1'b1;
        in_tail[p] = 1'b1;
        in_vc[p] = stray_vc[p] < 0 ? 1'(random32()) : 1'(stray_vc[p]);
        in_data[p] = {HEAD_MARK, 16'h0, 32'hffff_fff0, random64() & ~64'h4};
      end else begin
        in_valid[p] = 1'b0;
        in_head[p] = 1'b0;
        in_tail[p] = 1'b0;
        in_vc[p] = 1'b0;
        in_data[p] = random128();
      end
    end

    for (int p = 1; p < PORTS; p++) begin
      logic [1:0] credit;
      credit = 2'b00;
      for (int v = 0; v < 2; v++) begin
        if (!partner_reset[p] && !receive_block[p][v] && receive_free[p * 2 + v].size() > 0
            && receive_free[p * 2 + v][0] <= cyc) begin
          void'(receive_free[p * 2 + v].pop_front());
          credit[v] = 1'b1;
        end
      end
      out_credit[p] = credit;
    end

    loc_wr_credit = 1'b0;
    if (!partner_reset[LOC] && !core_block && core_free.size() > 0 && core_free[0] <= cyc) begin
      void'(core_free.pop_front());
      id = core_packet.pop_front();
      if (id >= 0) begin
        packet_writes_done[id]++;
        packet_last_done_cycle[id] = cyc;
      end
      loc_wr_credit = 1'b1;
    end

    loc_sem_clear = clear_next;
    clear_next = '0;

    cfg_req = cfg_next;
    cfg_write = cfg_next_write;
    cfg_addr = cfg_next_addr;
    cfg_wdata = cfg_next_write ? cfg_next_data : random32();
    if (cfg_next) begin
      cfg_request_cycle = cyc;
      cfg_request_write = cfg_next_write;
      cfg_request_seen = snap_cfg_rdy;
    end
    cfg_next = 1'b0;

    // Checks and partner state at the edge that ends this cycle
    if (cyc >= 4) begin
      for (int p = 0; p < PORTS; p++)
        if (snap_rdy[p] !== rdy_expected(0))
          fail($sformatf("%s_rdy is %b, expected %b", port_name(p), snap_rdy[p], rdy_expected(0)));
      if (snap_cfg_rdy !== rdy_expected(0))
        fail($sformatf("cfg_rdy is %b, expected %b", snap_cfg_rdy, rdy_expected(0)));
      if (!rdy_expected(1)) begin
        for (int p = 0; p < PORTS; p++) begin
          if (snap_out_valid[p] !== 1'b0)
            fail($sformatf("%s_out_valid high in the cycle after a cycle with %s_rdy low", port_name(p), port_name(p)));
          if (snap_in_credit[p] !== 2'b00)
            fail($sformatf("%s_in_credit sent in the cycle after a cycle with %s_rdy low", port_name(p), port_name(p)));
        end
        if (snap_wr_valid !== 1'b0)
          fail("loc_wr_valid high in the cycle after a cycle with loc_rdy low");
        if (snap_cfg_ack !== 1'b0)
          fail("cfg_ack high in the cycle after a cycle with cfg_rdy low");
      end
      for (int p = 1; p < PORTS; p++)
        if (snap_out_valid[p] === 1'b1 && !peer_history[p][1] && !peer_history[p][2])
          fail($sformatf("%s_out_valid high while %s_peer_rdy has been low for two cycles", port_name(p),
                         port_name(p)));
      if (snap_wr_valid === 1'b1 && !peer_history[LOC][1] && !peer_history[LOC][2])
        fail("loc_wr_valid high while loc_peer_rdy has been low for two cycles");
      for (int p = 0; p < PORTS; p++)
        if (snap_in_credit[p] !== 2'b00 && !peer_history[p][2] && !peer_history[p][1])
          fail($sformatf("%s_in_credit pulse two cycles after %s_peer_rdy fell", port_name(p), port_name(p)));
    end

    if (cyc < 4)
      return;

    // Senders load their credits at the end of the first cycle with both ready levels high
    for (int p = 0; p < PORTS; p++) begin
      if (snap_in_credit[p] !== 2'b00)
        credit_log[p].push_back(cyc);
      if (partner_reset[p] || (!send_loaded[p] && !peer_history[p][0])) begin
        send_loaded[p] = 1'b0;
        send_credit[p][0] = 0;
        send_credit[p][1] = 0;
      end else if (snap_rdy[p] === 1'b1) begin
        if (!send_loaded[p]) begin
          if (snap_in_credit[p] !== 2'b00)
            fail($sformatf("%s_in_credit pulse in the cycle its partner loads its credits", port_name(p)));
          send_loaded[p] = 1'b1;
          send_credit[p][0] = VC_DEPTH;
          send_credit[p][1] = VC_DEPTH;
        end else begin
          for (int v = 0; v < 2; v++) begin
            if (snap_in_credit[p][v] === 1'b1) begin
              send_credit[p][v]++;
              if (send_credit[p][v] > VC_DEPTH)
                fail($sformatf("%s_in_credit[%0d] returned more than VC_DEPTH credits", port_name(p), v));
            end
          end
        end
      end else begin
        if (send_loaded[p])
          sender_discard(p);
        send_loaded[p] = 1'b0;
        send_credit[p][0] = 0;
        send_credit[p][1] = 0;
      end
    end

    // Receivers of the output links
    for (int p = 1; p < PORTS; p++) begin
      if (partner_reset[p]) begin
        receive_up[p] = 1'b0;
      end else if (snap_rdy[p] !== 1'b1) begin
        if (receive_up[p])
          receiver_flush(p);
        receive_up[p] = 1'b0;
      end else begin
        receive_up[p] = 1'b1;
        if (snap_out_valid[p] === 1'b1) begin
          vc = int'(snap_out_vc[p]);
          if (receive_free[p * 2 + vc].size() >= VC_DEPTH)
            fail($sformatf("%s VC %0d: flit arrived with all %0d slots full", port_name(p), vc, VC_DEPTH));
          else
            receive_free[p * 2 + vc].push_back(cyc + random_range(receive_min[p], receive_max[p]));
          receive_flit(p, snap_out_vc[p], snap_out_head[p], snap_out_tail[p], snap_out_data[p]);
        end
      end
    end

    // Core write buffer
    if (partner_reset[LOC]) begin
      core_up = 1'b0;
    end else if (snap_rdy[LOC] !== 1'b1) begin
      if (core_up)
        core_flush();
      core_up = 1'b0;
    end else begin
      core_up = 1'b1;
      if (snap_wr_valid === 1'b1) begin
        if (core_free.size() >= 4)
          fail("loc_wr_valid with all four entries of the core write buffer in use");
        core_free.push_back(cyc + random_range(core_min, core_max));
        receive_write(snap_wr_addr, snap_wr_data);
        if (core_packet.size() < core_free.size())
          core_packet.push_back(-1);
      end
    end

    // Semaphore flags
    for (int i = 0; i < 16; i++) begin
      if (flag_now[i] && !flag_last[i])
        flag_rise[i] = cyc;
    end

    // Configuration acknowledge, two cycles after a request made while cfg_rdy was high
    begin
      bit expect_ack;
      bit judged;
      expect_ack = cfg_request_cycle == cyc - 2 && cfg_request_seen;
      if (cfg_request_cycle == cyc - 2 && !cfg_request_seen)
        judged = 1'b1;
      else
        judged = rdy_expected(0) && rdy_expected(1) && rdy_expected(2);
      if (judged && expect_ack) begin
        if (snap_cfg_ack !== 1'b1)
          fail($sformatf("no cfg_ack two cycles after the request of cycle %0d", cfg_request_cycle));
        else begin
          cfg_result = snap_cfg_rdata;
          cfg_acks++;
          if (cfg_request_write && snap_cfg_rdata !== '0)
            fail($sformatf("cfg_rdata is %h with the ack of a write", snap_cfg_rdata));
        end
      end else if (judged && snap_cfg_ack !== 1'b0) begin
        fail(cfg_request_cycle == cyc - 2 ? "cfg_ack for a request made while cfg_rdy was low"
                                          : "cfg_ack without a request two cycles before");
      end
    end

    queued_now = queued_count();
    open_now = open_count(1'b0);
    open_lossy_now = open_count(1'b1);
  endfunction

  task automatic tick();
    @(stepped);
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  // Configuration port
  task automatic cfg_access(bit write, logic [5:0] address, logic [31:0] data, output logic [31:0] result);
    int acks;
    acks = cfg_acks;
    cfg_next = 1'b1;
    cfg_next_write = write;
    cfg_next_addr = address;
    cfg_next_data = data;
    ticks(3);
    if (cfg_acks != acks + 1)
      fail($sformatf("configuration access to %h was not acknowledged", address));
    result = cfg_result;
  endtask

  task automatic cfg_write_reg(logic [5:0] address, logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
    if (address == REG_CTRL) begin
      order_yx = data[0];
      arb_static = data[1];
    end
    if (address == REG_PRIO)
      prio_value = data[14:0];
  endtask

  task automatic cfg_read_reg(logic [5:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, '0, data);
  endtask

  // Each register is read twice, since a read must change nothing
  task automatic expect_reg(logic [5:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    for (int n = 0; n < 2; n++) begin
      cfg_read_reg(address, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, value, mask));
    end
  endtask

  // Tile reset and partners

  function automatic void partners_to_idle();
    for (int p = 0; p < PORTS; p++) begin
      sender_discard(p);
      send_current[p][0] = -1;
      send_current[p][1] = -1;
      receive_current[p][0] = -1;
      receive_current[p][1] = -1;
      receive_free[p * 2 + 0].delete();
      receive_free[p * 2 + 1].delete();
      receive_block[p][0] = 1'b0;
      receive_block[p][1] = 1'b0;
      receive_min[p] = 1;
      receive_max[p] = 3;
      send_rate[p] = 100;
      send_whole[p] = 1'b0;
      stray[p] = 1'b0;
      stray_vc[p] = -1;
      window_until[p] = -1;
    end
    core_flush();
    core_min = 1;
    core_max = 4;
    core_block = 1'b0;
  endfunction

  function automatic void partner_to_reset(int port);
    mark_lossy_partner(port);
    window_until[port] = NEVER;
    partner_reset[port] = 1'b1;
    sender_discard(port);
    if (port == LOC)
      core_flush();
    else
      receiver_flush(port);
    send_loaded[port] = 1'b0;
  endfunction

  // Every packet still open is lost, or arrives late, or arrives cut; the rest must have arrived
  function automatic void drain_finish();
    int id;
    if (drain_timed_out) begin
      prune_active();
      fail($sformatf("%s: %0d packets still queued and %0d deliveries missing", drain_what, queued_now, open_now));
      foreach (active[i]) begin
        id = active[i];
        if (i < 6)
          $display("  open packet %0d from %s VC %0d to %s%s, head sent in cycle %0d, state %0d/%0d", id,
                   port_name(packet_port[id]), packet_vc[id], packet_eject[id] ? "loc " : "", port_name(packet_out[id]),
                   packet_head_cycle[id], packet_state_local[id], packet_state_out[id]);
      end
    end
    foreach (active[i]) begin
      id = active[i];
      if (packet_state_local[id] == ST_PENDING) begin
        if (!packet_lossy_local[id])
          fail($sformatf("%s: packet %0d never reached loc", drain_what, id));
        packet_state_local[id] = ST_LOST;
        lost_packets++;
      end
      if (packet_state_out[id] == ST_PENDING) begin
        if (!packet_lossy_out[id])
          fail($sformatf("%s: packet %0d never reached %s", drain_what, id, port_name(packet_out[id])));
        packet_state_out[id] = ST_LOST;
        lost_packets++;
      end
    end
    active.delete();
    for (int s = 0; s < PORTS * 2 * PORTS; s++)
      stream[s].delete();
    for (int p = 0; p < PORTS; p++) begin
      if (!partner_reset[p] && send_loaded[p])
        for (int v = 0; v < 2; v++)
          if (send_credit[p][v] != VC_DEPTH)
            fail($sformatf("%s: %s input VC %0d holds %0d of %0d credits when idle", drain_what, port_name(p), v,
                           send_credit[p][v], VC_DEPTH));
      for (int v = 0; v < 2; v++)
        if (receive_current[p][v] >= 0)
          fail($sformatf("%s: %s VC %0d left packet %0d open", drain_what, port_name(p), v, receive_current[p][v]));
    end
    if (eject_current >= 0)
      fail($sformatf("%s: ejection left packet %0d open", drain_what, eject_current));
  endfunction

  // Requests of the test thread, carried out before this cycle's drive
  function automatic void serve_requests();
    if (request_partners)
      partners_to_idle();
    if (request_mark_all)
      mark_lossy_all();
    for (int p = 0; p < PORTS; p++)
      if (request_partner_reset[p])
        partner_to_reset(p);
    if (request_drain)
      drain_finish();
    request_partners = 1'b0;
    request_mark_all = 1'b0;
    request_drain = 1'b0;
    for (int p = 0; p < PORTS; p++)
      request_partner_reset[p] = 1'b0;
  endfunction

  task automatic reset_partners();
    request_partners = 1'b1;
    tick();
  endtask

  task automatic reset_tile(int tile, int row, int cycles);
    request_mark_all = 1'b1;
    for (int p = 0; p < PORTS; p++)
      window_until[p] = NEVER;
    rst_next = 1'b0;
    ticks(2);
    tile_index = 3'(tile);
    row_id = 3'(row);
    ticks(cycles - 1);
    rst_next = 1'b1;
    for (int i = 0; i < 16; i++)
      sem_sum[i] = 0;
    order_yx = 1'b0;
    arb_static = 1'b0;
    prio_value = '0;
    ticks(2);
    for (int p = 0; p < PORTS; p++)
      window_until[p] = cyc;
  endtask

  // Takes effect in the next cycle
  task automatic partner_reset_begin(int port);
    request_partner_reset[port] = 1'b1;
  endtask

  task automatic partner_reset_end(int port);
    partner_reset[port] = 1'b0;
    window_until[port] = cyc + 3 + (partner_late_ready[port] ? 1 : 0);
  endtask

  // Traffic

  function automatic bit entry_here(route_entry_t e, int tile, int row, bit order);
    return entry_order(e) == order && entry_tile(e) == tile && entry_row(e) == row;
  endfunction

  function automatic int entry_vc(route_entry_t e);
    return entry_in(e) == LOC ? random_range(0, 1) : int'(entry_in_vc(e));
  endfunction

  // A packet of a random kind and length for a table entry
  function automatic int random_packet(route_entry_t e);
    bit token;
    token = random_range(0, 5) == 0 && entry_category(e) != CAT_MALFORMED;
    return new_packet(e, entry_vc(e), token, random_range(0, VC_DEPTH - 1), 0, 1'b0, 4'(random32()),
                      16'(random_range(1, 255)));
  endfunction

  function automatic int long_packet(route_entry_t e, int vc, bit pattern);
    return new_packet(e, vc, 1'b0, VC_DEPTH - 1, 0, pattern, 4'h0, 16'h0);
  endfunction

  function automatic int open_count(bit include_lossy);
    int count;
    count = 0;
    foreach (active[i]) begin
      if (packet_state_local[active[i]] == ST_PENDING && (include_lossy || !packet_lossy_local[active[i]]))
        count++;
      if (packet_state_out[active[i]] == ST_PENDING && (include_lossy || !packet_lossy_out[active[i]]))
        count++;
    end
    return count;
  endfunction

  function automatic int queued_count();
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < 2; v++)
        count += send_queue[p * 2 + v].size() + (send_current[p][v] >= 0 ? 1 : 0);
    return count;
  endfunction

  // Wait until every packet has arrived, then check that every credit came back
  task automatic drain(string what, int limit);
    int start;
    int settle;
    start = cyc;
    tick();
    while ((queued_now > 0 || open_now > 0) && cyc - start <= limit)
      tick();
    drain_timed_out = cyc - start > limit;

    // Lossy packets may still be on their way
    settle = cyc + 300;
    while (open_lossy_now > 0 && cyc < settle)
      tick();
    ticks(20);
    drain_what = what;
    request_drain = 1'b1;
    tick();
  endtask

  function automatic void collect(output int list [$], input int tile, input int row, input bit order,
                                  input int in_port, input bit include_malformed);
    list.delete();
    for (int i = 0; i < route_entries; i++)
      if (entry_here(route_table[i], tile, row, order) && (in_port < 0 || entry_in(route_table[i]) == in_port)
          && (include_malformed || !entry_drop(route_table[i])))
        list.push_back(i);
  endfunction

  function automatic void shuffle(ref int list [$]);
    int j;
    int t;
    for (int i = list.size() - 1; i > 0; i--) begin
      j = random_range(0, i);
      t = list[i];
      list[i] = list[j];
      list[j] = t;
    end
  endfunction

  task automatic check_status(int dropped, int cut, string what);
    logic [31:0] data;
    cfg_read_reg(REG_STATUS, data);
    if (data[15:0] != 16'(dropped) || data[31:16] != 16'(cut))
      fail($sformatf("%s: STATUS dropped %0d cut %0d, expected %0d and %0d", what, data[15:0], data[31:16], dropped,
                     cut));
  endtask

  task automatic check_sem_sums(string what);
    logic [31:0] data;
    for (int i = 0; i < 16; i++) begin
      cfg_read_reg(REG_SEM_COUNT + 6'(i), data);
      if (data[15:0] != sem_sum[i][15:0])
        fail($sformatf("%s: SEM_COUNT %0d is %0d, expected %0d from the tokens delivered", what, i, data[15:0],
                       sem_sum[i][15:0]));
    end
    cfg_read_reg(REG_SEM_FLAGS, data);
    if (data[15:0] != 16'h0 || flag_now != 16'h0)
      fail($sformatf("%s: semaphore flags %h with every target zero", what, data[15:0]));
  endtask

  task automatic check_position(int tile, int row);
    expect_reg(REG_POS, 32'h7f, {24'h0, pos_table[row * 8 + tile]}, $sformatf("POS of tile %0d row %0d", tile, row));
  endtask

  task automatic random_partners(int send_low, int receive_high, int core_high);
    for (int p = 0; p < PORTS; p++) begin
      send_rate[p] = random_range(send_low, 100);
      receive_min[p] = 1;
      receive_max[p] = random_range(1, receive_high);
    end
    core_min = 1;
    core_max = random_range(2, core_high);
  endtask

  // Routing in one order at every bench position
  task automatic run_route(bit order);
    int list [$];
    int positions [8][2];
    positions = '{'{0, 1}, '{1, 0}, '{2, 3}, '{3, 2}, '{4, 5}, '{5, 4}, '{6, 7}, '{7, 6}};
    for (int n = 0; n < 8; n++) begin
      int tile;
      int row;
      tile = positions[n][0];
      row = positions[n][1];
      reset_tile(tile, row, 3);
      reset_partners();
      random_partners(40, 6, 8);
      cfg_write_reg(REG_CTRL, {30'h0, n % 2 == 1, order});
      cfg_write_reg(REG_PRIO, 32'(random32()) & 32'h7fff);
      check_position(tile, row);
      collect(list, tile, row, order, -1, 1'b0);
      if (list.size() < 100)
        fail($sformatf("only %0d route cases for tile %0d row %0d", list.size(), tile, row));
      shuffle(list);
      foreach (list[i])
        void'(random_packet(route_table[list[i]]));
      drain($sformatf("routing at tile %0d row %0d", tile, row), 20000);
      check_status(0, 0, "routing");
      check_sem_sums("routing");
    end
    for (int c = CAT_UNICAST; c <= (order ? CAT_MC_COLUMN : CAT_MC_OWN); c++)
      if (category_done[c] == 0)
        fail($sformatf("bench: no packet of route category %0d was delivered", c));
  endtask

  // Packets that need the local output and one X output, against a unicast stream
  task automatic run_multicast();
    int list [$];
    int first [$];
    int through [$];
    int unicast [$];
    int opposite_plus [$];
    int opposite_minus [$];
    int latency_x [PORTS];
    int id;
    int tile;
    int row;
    int x_out;
    tile = 4;
    row = 5;
    reset_tile(tile, row, 3);
    reset_partners();
    cfg_write_reg(REG_CTRL, 32'h1);
    collect(list, tile, row, 1'b1, -1, 1'b0);

    // Every multicast case at this tile first
    foreach (list[i])
      if (entry_category(route_table[list[i]]) != CAT_UNICAST)
        void'(random_packet(route_table[list[i]]));
    drain("multicast cases", 20000);

    // Two multicasts for loc and one X output, and a unicast stream to the same outputs
    for (int dir = 0; dir < 2; dir++) begin
      first.delete();
      through.delete();
      unicast.delete();
      x_out = dir == 0 ? XE : XW;
      foreach (list[i]) begin
        route_entry_t e;
        e = route_table[list[i]];
        if (entry_out(e) == x_out && entry_eject(e) && (entry_in(e) == YP || entry_in(e) == YM))
          first.push_back(list[i]);
        if (entry_out(e) == x_out && entry_eject(e) && (entry_in(e) == XE || entry_in(e) == XW))
          through.push_back(list[i]);
        if (entry_category(e) == CAT_UNICAST && (entry_out(e) == x_out || entry_eject(e))
            && (entry_in(e) == LOC || entry_in(e) == YP || entry_in(e) == YM))
          unicast.push_back(list[i]);
      end
      if (first.size() == 0 || through.size() == 0 || unicast.size() == 0) begin
        fail($sformatf("no multicast lock-up cases toward %s at tile %0d", port_name(x_out), tile));
        continue;
      end

      // Uncontended latency of a unicast to the X output from each input
      for (int p = 0; p < PORTS; p++) begin
        latency_x[p] = 0;
        foreach (unicast[i]) begin
          if (entry_in(route_table[unicast[i]]) == p && entry_out(route_table[unicast[i]]) == x_out
              && latency_x[p] == 0) begin
            id = long_packet(route_table[unicast[i]], entry_vc(route_table[unicast[i]]), 1'b0);
            wait_quiet(2);
            latency_x[p] = packet_out_cycle[id] - packet_head_cycle[id];
          end
        end
      end
      for (int mode = 0; mode < 3; mode++) begin
        logic [14:0] prio;
        prio = mode == 1 ? 15'o77007 : (mode == 2 ? 15'o33770 : 15'o0);
        cfg_write_reg(REG_CTRL, {30'h0, mode != 0, 1'b1});
        cfg_write_reg(REG_PRIO, {17'h0, prio});
        for (int n = 0; n < 90; n++) begin
          void'(long_packet(route_table[first[n % first.size()]],
                            int'(entry_in_vc(route_table[first[n % first.size()]])), 1'b0));
          void'(long_packet(route_table[through[n % through.size()]],
                            int'(entry_in_vc(route_table[through[n % through.size()]])), 1'b0));
          void'(random_packet(route_table[unicast[n % unicast.size()]]));
          void'(random_packet(route_table[unicast[(n * 7 + 3) % unicast.size()]]));
        end
        receive_head_log[x_out].delete();
        drain($sformatf("two multicasts toward loc and %s, arbitration mode %0d", port_name(x_out), mode), 20000);

        // Reservation grants alternate with the output's own, so four own grants and five reservations at most
        if (mode == 0)
          void'(check_grants(receive_head_log[x_out], 0, latency_x, 9, 1'b1,
                             $sformatf("unicasts among multicasts at %s", port_name(x_out))));
      end

      // Multicasts that keep loc busy reserve the X output all the time, and unicasts to it must still pass
      cfg_write_reg(REG_CTRL, 32'h1);
      for (int p = 1; p < PORTS; p++) begin
        receive_min[p] = 1;
        receive_max[p] = 1;
      end
      core_min = 1;
      core_max = 1;
      for (int n = 0; n < 120; n++) begin
        // Both VCs of both multicast inputs, so that loc never idles
        int pick;
        for (int i = 0; i < first.size(); i++) begin
          pick = first[(n / 2 + i) % first.size()];
          if (int'(entry_in_vc(route_table[pick])) == n % 2)
            break;
        end
        void'(long_packet(route_table[pick], int'(entry_in_vc(route_table[pick])), 1'b0));
        for (int i = 0; i < through.size(); i++) begin
          pick = through[(n / 2 + i) % through.size()];
          if (int'(entry_in_vc(route_table[pick])) == n % 2)
            break;
        end
        void'(long_packet(route_table[pick], int'(entry_in_vc(route_table[pick])), 1'b0));
        if (n % 6 == 0)
          foreach (unicast[i])
            if (entry_out(route_table[unicast[(i + n) % unicast.size()]]) == x_out) begin
              void'(long_packet(route_table[unicast[(i + n) % unicast.size()]],
                                entry_vc(route_table[unicast[(i + n) % unicast.size()]]), 1'b0));
              break;
            end
      end
      receive_head_log[x_out].delete();
      drain($sformatf("unicasts among reserving multicasts at %s", port_name(x_out)), 20000);
      void'(check_grants(receive_head_log[x_out], 0, latency_x, 9, 1'b1,
                         $sformatf("unicasts among reserving multicasts at %s", port_name(x_out))));
    end

    // Opposing multicasts through this tile, with slow receivers
    opposite_plus.delete();
    opposite_minus.delete();
    foreach (list[i]) begin
      route_entry_t e;
      e = route_table[list[i]];
      if (entry_eject(e) && entry_out(e) != NO_PORT && (entry_in(e) == XE || entry_in(e) == XW)) begin
        if (entry_head(e)[3])
          opposite_minus.push_back(list[i]);
        else
          opposite_plus.push_back(list[i]);
      end
    end
    if (opposite_plus.size() == 0 || opposite_minus.size() == 0) begin
      fail("no opposing multicast cases");
    end else begin
      for (int mode = 0; mode < 2; mode++) begin
        cfg_write_reg(REG_CTRL, {30'h0, mode == 1, 1'b1});
        for (int p = 1; p < PORTS; p++) begin
          receive_min[p] = 1;
          receive_max[p] = 12;
        end
        for (int n = 0; n < 80; n++) begin
          void'(long_packet(route_table[opposite_plus[n % opposite_plus.size()]],
                            int'(entry_in_vc(route_table[opposite_plus[n % opposite_plus.size()]])), 1'b0));
          void'(long_packet(route_table[opposite_minus[n % opposite_minus.size()]],
                            int'(entry_in_vc(route_table[opposite_minus[n % opposite_minus.size()]])), 1'b0));
        end
        drain($sformatf("opposing multicasts, arbitration mode %0d", mode), 20000);
      end
    end
    check_status(0, 0, "multicast");
  endtask

  // Semaphores

  task automatic send_token(int entry, logic [3:0] sem, logic [15:0] inc, output int id);
    id = new_packet(route_table[entry], entry_vc(route_table[entry]), 1'b1, 0, 0, 1'b0, sem, inc);
  endtask

  task automatic wait_quiet(int cycles);
    int limit;
    limit = cyc + 2000;
    tick();
    while ((queued_now > 0 || open_lossy_now > 0 || core_free.size() > 0) && cyc < limit)
      tick();
    ticks(cycles);
  endtask

  task automatic run_semaphores();
    int tile;
    int row;
    int list [$];
    int token_entries [$];
    int write_entries [$];
    int id;
    int ids [$];
    logic [31:0] data;
    tile = 0;
    row = 1;
    reset_tile(tile, row, 3);
    reset_partners();
    collect(list, tile, row, 1'b0, -1, 1'b0);
    foreach (list[i])
      if (entry_eject(route_table[list[i]]) && entry_category(route_table[list[i]]) == CAT_UNICAST)
        token_entries.push_back(list[i]);
    if (token_entries.size() == 0)
      fail("no unicast cases to the own tile");

    // Arithmetic cases from the model
    for (int n = 0; n < sem_entries; n++) begin
      logic [3:0] sem;
      sem = 4'(n);
      cfg_write_reg(REG_SEM_TARGET + 6'(sem), {16'h0, sem_target(sem_table[n])});
      cfg_write_reg(REG_SEM_COUNT + 6'(sem), {16'h0, sem_count(sem_table[n])});
      clear_next = 16'h1 << sem;
      ticks(3);
      if (flag_now[sem])
        fail($sformatf("semaphore %0d flag still set after a clear", sem));
      send_token(token_entries[random_range(0, token_entries.size() - 1)], sem, sem_inc(sem_table[n]), id);
      wait_quiet(8);
      if (flag_now[sem] != sem_flag(sem_table[n]))
        fail($sformatf("semaphore %0d: count %0d target %0d inc %0d gives flag %0d, expected %0d", sem,
                       sem_count(sem_table[n]), sem_target(sem_table[n]), sem_inc(sem_table[n]), flag_now[sem],
                       sem_flag(sem_table[n])));
      if ((flag_now & ~(16'h1 << sem)) != 16'h0)
        fail($sformatf("flags %h set besides semaphore %0d", flag_now, sem));
      expect_reg(REG_SEM_COUNT + 6'(sem), 32'hffff, {16'h0, sem_result(sem_table[n])},
                 $sformatf("semaphore %0d after count %0d target %0d inc %0d", sem, sem_count(sem_table[n]),
                           sem_target(sem_table[n]), sem_inc(sem_table[n])));
      expect_reg(REG_SEM_FLAGS, 32'hffff, {16'h0, flag_now}, "SEM_FLAGS against loc_sem_flag");
      if (sem_flag(sem_table[n])) begin
        // The flag holds until cleared, also through a second token that reaches the target
        cfg_write_reg(REG_SEM_COUNT + 6'(sem), {16'h0, sem_target(sem_table[n]) - 16'h1});
        send_token(token_entries[0], sem, 16'h1, id);
        wait_quiet(16);
        if (!flag_now[sem])
          fail($sformatf("semaphore %0d flag dropped without a clear", sem));
        expect_reg(REG_SEM_COUNT + 6'(sem), 32'hffff, 32'h0, "semaphore reaching its target a second time");
        clear_next = 16'h1 << sem;
        ticks(4);
        if (flag_now[sem])
          fail($sformatf("semaphore %0d flag not cleared by loc_sem_clear", sem));
      end
      cfg_write_reg(REG_SEM_TARGET + 6'(sem), 32'h0);
      cfg_write_reg(REG_SEM_COUNT + 6'(sem), 32'h0);
    end

    // A flag never comes before the data written ahead of its token
    for (int n = 0; n < 6; n++) begin
      int entry;
      logic [3:0] sem;
      sem = 4'(n + 3);
      core_min = 20 + 5 * n;
      core_max = 30 + 5 * n;
      entry = token_entries[random_range(0, token_entries.size() - 1)];
      cfg_write_reg(REG_SEM_TARGET + 6'(sem), 32'd5);
      ids.delete();
      for (int w = 0; w < FILL_PACKETS; w++)
        ids.push_back(new_packet(route_table[entry], n % 2, 1'b0, VC_DEPTH - 1, 0, 1'b0, 4'h0, 16'h0));
      id = new_packet(route_table[entry], n % 2, 1'b1, 0, 0, 1'b0, sem, 16'd5);
      flag_rise[sem] = NEVER;
      begin
        int limit;
        limit = cyc + 3000;
        while (flag_rise[sem] == NEVER && cyc < limit)
          tick();
      end
      if (flag_rise[sem] == NEVER)
        fail($sformatf("semaphore %0d flag never rose after its token", sem));
      foreach (ids[w])
        if (packet_writes_done[ids[w]] != VC_DEPTH - 1 || packet_last_done_cycle[ids[w]] >= flag_rise[sem])
          fail($sformatf("semaphore %0d flag rose in cycle %0d before packet %0d was written (%0d writes done)", sem,
                         flag_rise[sem], ids[w], packet_writes_done[ids[w]]));
      wait_quiet(4);
      clear_next = 16'h1 << sem;
      ticks(3);
      cfg_write_reg(REG_SEM_TARGET + 6'(sem), 32'h0);
      cfg_write_reg(REG_SEM_COUNT + 6'(sem), 32'h0);
    end
    core_min = 1;
    core_max = 4;

    // Requests that meet a token on one semaphore
    begin
      int local_entry;
      local_entry = -1;
      foreach (token_entries[i])
        if (entry_in(route_table[token_entries[i]]) == LOC && local_entry < 0)
          local_entry = token_entries[i];
      if (local_entry < 0)
        fail("no case from loc to the own tile");
      else
        for (int n = 0; n < meet_entries; n++)
          meet_sweep(meet_table[n], local_entry, n);
    end
    check_meet_alignment();
    drain("semaphores", 5000);
  endtask

  int meet_last_first [MEET_ENTRIES];
  int meet_kind_of [MEET_ENTRIES];

  // One request swept across the cycle in which a token is applied
  task automatic meet_sweep(meet_entry_t e, int entry, int index);
    int kind;
    logic [3:0] sem;
    int outcome;
    int previous;
    int seen [3];
    int same_offsets;
    int id;
    int start;
    bit dipped;
    logic [31:0] data;
    kind = meet_kind(e);
    sem = 4'(index + 8);
    previous = 0;
    seen = '{0, 0, 0};
    same_offsets = 0;
    meet_last_first[index] = -99;
    meet_kind_of[index] = kind;
    for (int offset = -6; offset <= 20; offset++) begin
      // Start state
      wait_quiet(2);
      cfg_write_reg(REG_SEM_TARGET + 6'(sem), 32'h0);
      cfg_write_reg(REG_SEM_COUNT + 6'(sem), 32'h0);
      clear_next = 16'h1 << sem;
      ticks(2);
      if (meet_preflag(e)) begin
        cfg_write_reg(REG_SEM_TARGET + 6'(sem), 32'h1);
        send_token(entry, sem, 16'h1, id);
        wait_quiet(16);
        if (!flag_now[sem])
          fail("semaphore flag could not be preset");
      end
      cfg_write_reg(REG_SEM_TARGET + 6'(sem), {16'h0, meet_target(e)});
      cfg_write_reg(REG_SEM_COUNT + 6'(sem), {16'h0, meet_count(e)});
      ticks(3);

      // Token in cycle start, the other request in cycle start + offset
      start = cyc + 8;
      id = -1;
      dipped = 1'b0;
      send_rate[LOC] = 100;
      while (cyc < start + 40) begin
        if (kind != MEET_CLEAR_COUNT && cyc + 1 == start)
          id = new_packet(route_table[entry], 0, 1'b1, 0, 0, 1'b0, sem, meet_inc(e));
        if (kind == MEET_CLEAR_COUNT && cyc + 1 == start)
          clear_next = 16'h1 << sem;
        if (cyc + 1 == start + offset) begin
          case (kind)
            MEET_COUNT, MEET_CLEAR_COUNT: begin
              cfg_next = 1'b1;
              cfg_next_write = 1'b1;
              cfg_next_addr = REG_SEM_COUNT + 6'(sem);
              cfg_next_data = {16'h0, meet_value(e)};
            end
            MEET_TARGET: begin
              cfg_next = 1'b1;
              cfg_next_write = 1'b1;
              cfg_next_addr = REG_SEM_TARGET + 6'(sem);
              cfg_next_data = {16'h0, meet_value(e)};
            end
            MEET_CLEAR: clear_next = 16'h1 << sem;
            default: ;
          endcase
        end
        tick();
        if (id >= 0 && cyc == start && packet_head_cycle[id] != start)
          fail($sformatf("token of the meeting sweep left in cycle %0d, not %0d", packet_head_cycle[id], start));
        if (cyc >= start + offset && !flag_now[sem])
          dipped = 1'b1;
      end
      wait_quiet(4);
      cfg_read_reg(REG_SEM_COUNT + 6'(sem), data);

      // Which order the tile took
      outcome = -1;
      for (int o = 0; o < 3; o++)
        if (outcome < 0 && data[15:0] == meet_result(e, o) && flag_now[sem] == meet_flag(e, o)
            && (kind != MEET_CLEAR || (dipped && flag_now[sem]) == meet_dip(e, o)))
          outcome = o;
      if (outcome < 0) begin
        fail($sformatf("meeting kind %0d offset %0d: count %0d flag %0d dip %0d is no legal outcome", kind, offset,
                       data[15:0], flag_now[sem], dipped && flag_now[sem]));
        continue;
      end
      if (outcome == 1 && kind != MEET_CLEAR)
        outcome = meet_result(e, 0) == meet_result(e, 1) && meet_flag(e, 0) == meet_flag(e, 1) ? 0 : 2;
      if (outcome < previous)
        fail($sformatf("meeting kind %0d: outcome %0d at offset %0d after outcome %0d at an earlier offset", kind,
                       outcome, offset, previous));
      previous = outcome;
      seen[outcome]++;
      if (outcome == 0)
        meet_last_first[index] = offset;
    end
    case (kind)
      MEET_COUNT, MEET_TARGET:
        if (seen[0] == 0 || seen[2] == 0)
          fail($sformatf("meeting kind %0d: the sweep did not cover both orders (%0d, %0d)", kind, seen[0], seen[2]));
      MEET_CLEAR:
        if (seen[0] == 0 || seen[2] == 0 || seen[1] != 1)
          fail($sformatf("clear meeting a token: %0d offsets clear first, %0d same cycle (expected 1), %0d token first",
                         seen[0], seen[1], seen[2]));
      default: ;
    endcase
    $display("meeting kind %0d: %0d offsets request first, %0d same cycle, %0d token first", kind, seen[0], seen[1],
             seen[2]);
    cfg_write_reg(REG_SEM_TARGET + 6'(sem), 32'h0);
    cfg_write_reg(REG_SEM_COUNT + 6'(sem), 32'h0);
    clear_next = 16'h1 << sem;
    ticks(2);
  endtask

  // A write to SEM_COUNT in the token's cycle counts before it and one to SEM_TARGET after it
  task automatic check_meet_alignment();
    int count_last;
    int target_last;
    count_last = -99;
    target_last = -99;
    for (int n = 0; n < meet_entries; n++) begin
      if (meet_kind_of[n] == MEET_COUNT && count_last == -99)
        count_last = meet_last_first[n];
      if (meet_kind_of[n] == MEET_TARGET && target_last == -99)
        target_last = meet_last_first[n];
    end
    if (count_last != -99 && target_last != -99 && target_last != count_last - 1)
      fail($sformatf("a SEM_COUNT write counts before the token up to offset %0d, a SEM_TARGET write up to %0d",
                     count_last, target_last));
  endtask

  // Arbitration

  int latency_to_local [PORTS];
  int grants_most;

  function automatic int priority_rank(int port);
    int value;
    if (!arb_static)
      return 0;
    value = int'(prio_value[3 * port +: 3]);
    return value * 8 + (7 - port);
  endfunction

  // Grants of one output in the order seen, with the cycle each packet could first have been granted
  function automatic int check_grants(int ids [$], int is_local, int latency [PORTS], int bound, bit unicast_only,
                                      string what);
    int waiting;
    int other_grants;
    int contended;
    int seen_cycle [$];
    contended = 0;
    for (int i = 0; i < ids.size(); i++)
      seen_cycle.push_back(is_local ? packet_write_cycle[ids[i]] : packet_out_cycle[ids[i]]);
    for (int i = 0; i < ids.size(); i++) begin
      waiting = packet_head_cycle[ids[i]] + latency[packet_port[ids[i]]] + 1;
      other_grants = 0;
      for (int j = 0; j < i; j++) begin
        // On a link output only packets for the same VC compete, since a VC waits for its own credits
        if (seen_cycle[j] > waiting && packet_port[ids[j]] != packet_port[ids[i]]
            && (is_local || packet_out_vc[ids[j]] == packet_out_vc[ids[i]])) begin
          other_grants++;
          contended++;
          if (arb_static && priority_rank(packet_port[ids[j]]) < priority_rank(packet_port[ids[i]]))
            // The message is built in two parts, since a format string made by concatenation comes out garbled.
            fail({$sformatf("%s: packet %0d from %s (PRIO %0d) waited since cycle %0d, ", what, ids[i],
                            port_name(packet_port[ids[i]]), prio_value[3 * packet_port[ids[i]] +: 3], waiting),
                  $sformatf("yet packet %0d from %s (PRIO %0d) went first in cycle %0d", ids[j],
                            port_name(packet_port[ids[j]]), prio_value[3 * packet_port[ids[j]] +: 3], seen_cycle[j])});
        end
      end
      if (trace && !(unicast_only && packet_eject[ids[i]]))
        $display("grants: %s packet %0d from %s passed over by %0d", what, ids[i], port_name(packet_port[ids[i]]),
                 other_grants);
      if (!(unicast_only && packet_eject[ids[i]]) && other_grants > grants_most)
        grants_most = other_grants;
      if (!arb_static && other_grants > bound && !(unicast_only && packet_eject[ids[i]]))
        fail($sformatf("%s: packet %0d from %s waited through %0d other grants", what, ids[i],
                       port_name(packet_port[ids[i]]), other_grants));
    end
    if (contended < ids.size() / 2)
      fail($sformatf("bench: %s saw only %0d grants to other inputs while one of %0d packets waited", what, contended,
                     ids.size()));
    return contended;
  endfunction

  // Order between the two VCs of one input

  localparam int CASE_LINK = 0;
  localparam int CASE_EJECT = 1;
  localparam int CASE_MULTICAST = 2;

  function automatic int case_kind(route_entry_t e);
    if (!entry_eject(e))
      return CASE_LINK;
    return entry_out(e) == NO_PORT ? CASE_EJECT : CASE_MULTICAST;
  endfunction

  // First case of the list that fits, or -1. A negative argument matches anything.
  function automatic int find_case(int list [$], int in_port, int not_in, int vc, int kind, int out, int out_vc,
                                   int not_out);
    foreach (list[i]) begin
      route_entry_t e;
      e = route_table[list[i]];
      if ((in_port < 0 || entry_in(e) == in_port) && entry_in(e) != not_in
          && (vc < 0 || entry_in(e) == LOC || int'(entry_in_vc(e)) == vc) && case_kind(e) == kind
          && (out < 0 || entry_out(e) == out) && (out_vc < 0 || int'(entry_out_vc(e)) == out_vc)
          && entry_out(e) != not_out)
        return list[i];
    end
    return -1;
  endfunction

  // Bench position n of 16: the eight tile and row pairs of the routing runs, under XY and then YX
  function automatic void order_position(int n, output int tile, output int row, output bit order);
    int positions [8][2];
    positions = '{'{0, 1}, '{1, 0}, '{2, 3}, '{3, 2}, '{4, 5}, '{5, 4}, '{6, 7}, '{7, 6}};
    tile = positions[n % 8][0];
    row = positions[n % 8][1];
    order = n >= 8;
  endfunction

  task automatic order_setup(int tile, int row, bit order);
    reset_tile(tile, row, 3);
    reset_partners();
    for (int p = 0; p < PORTS; p++) begin
      receive_min[p] = 1;
      receive_max[p] = 1;
    end
    core_min = 1;
    core_max = 1;
  endtask

  function automatic string policy_name(int policy);
    return policy == 1 ? "static priority" : "round-robin";
  endfunction

  task automatic set_policy(bit order, bit policy_static);
    cfg_write_reg(REG_CTRL, {30'h0, policy_static, order});
    cfg_write_reg(REG_PRIO, 32'(random32()) & 32'h7fff);
  endtask

  // A head on each VC of one input, for two different link outputs, both blocked by a one-flit packet that the
  // receiver holds. Both receivers return the credit in one cycle, so the heads can move in the same cycle, and the
  // VC that the input did not use last must go first. The blockers go before the packet that sets the turn, so they
  // may come from the same input.
  task automatic vc_turn_trials(int port);
    int list [$];
    int heads [2];
    int blockers [2];
    int primes [2];
    int ids [2];
    int tile;
    int row;
    bit order;
    bit found;
    found = 1'b0;
    for (int n = 0; n < 16 && !found; n++) begin
      order_position(n, tile, row, order);
      collect(list, tile, row, order, -1, 1'b0);
      foreach (list[i]) begin
        if (found || entry_in(route_table[list[i]]) != port || case_kind(route_table[list[i]]) != CASE_LINK
            || (port != LOC && entry_in_vc(route_table[list[i]])))
          continue;
        heads[0] = list[i];
        heads[1] = find_case(list, port, -1, 1, CASE_LINK, -1, -1, entry_out(route_table[heads[0]]));
        found = heads[1] >= 0;
        for (int v = 0; v < 2 && found; v++) begin
          blockers[v] = find_case(list, -1, -1, -1, CASE_LINK, entry_out(route_table[heads[v]]),
                                  int'(entry_out_vc(route_table[heads[v]])), -1);
          primes[v] = find_case(list, port, -1, v, CASE_EJECT, -1, -1, -1);
          found = blockers[v] >= 0 && primes[v] >= 0;
        end
      end
    end
    if (!found) begin
      fail($sformatf("bench: no cases for the VC turn on %s", port_name(port)));
      return;
    end

    order_setup(tile, row, order);
    for (int policy = 0; policy < 2; policy++) begin
      set_policy(order, policy == 1);
      for (int trial = 0; trial < 4; trial++) begin
        int last_vc;
        last_vc = trial % 2;
        for (int v = 0; v < 2; v++) begin
          receive_block[entry_out(route_table[heads[v]])][entry_out_vc(route_table[heads[v]])] = 1'b1;
          void'(new_packet(route_table[blockers[v]], entry_vc(route_table[blockers[v]]), 1'b0, 0, 0, 1'b0, 4'h0,
                           16'h0));
        end
        ticks(12);
        void'(long_packet(route_table[primes[last_vc]], last_vc, 1'b0));
        ticks(12);
        for (int v = 0; v < 2; v++)
          ids[v] = long_packet(route_table[heads[v]], v, 1'b0);
        ticks(16 + trial / 2);
        for (int v = 0; v < 2; v++)
          receive_block[entry_out(route_table[heads[v]])][entry_out_vc(route_table[heads[v]])] = 1'b0;
        wait_quiet(2);
        if (packet_out_cycle[ids[1 - last_vc]] >= packet_out_cycle[ids[last_vc]])
          fail({$sformatf("VC turn on %s, %s: after a packet on VC %0d, ", port_name(port), policy_name(policy),
                          last_vc),
                $sformatf("the head on VC %0d left in cycle %0d and the head on VC %0d in cycle %0d", 1 - last_vc,
                          packet_out_cycle[ids[1 - last_vc]], last_vc, packet_out_cycle[ids[last_vc]])});
      end
    end
    drain($sformatf("VC turn on %s", port_name(port)), 3000);
  endtask

  // Both VCs of one input wait for write room. The local output last served one VC of this input, and the input
  // last sent a flit on the other VC elsewhere, so the output's order and the input's turn disagree. The output's
  // order decides.
  task automatic vc_rank_trials(int port);
    int list [$];
    int heads [2];
    int others [2];
    int fill;
    int ids [2];
    int tile;
    int row;
    bit order;
    bit found;
    found = 1'b0;
    for (int n = 0; n < 16 && !found; n++) begin
      order_position(n, tile, row, order);
      collect(list, tile, row, order, -1, 1'b0);
      found = 1'b1;
      for (int v = 0; v < 2; v++) begin
        heads[v] = find_case(list, port, -1, v, CASE_EJECT, -1, -1, -1);
        others[v] = find_case(list, port, -1, v, CASE_LINK, -1, -1, -1);
        found = found && heads[v] >= 0 && others[v] >= 0;
      end
      fill = find_case(list, -1, port, -1, CASE_EJECT, -1, -1, -1);
      found = found && fill >= 0;
    end
    if (!found) begin
      fail($sformatf("bench: no cases for the VC order at loc from %s", port_name(port)));
      return;
    end

    order_setup(tile, row, order);
    for (int policy = 0; policy < 2; policy++) begin
      set_policy(order, policy == 1);
      for (int trial = 0; trial < 4; trial++) begin
        int served;
        served = trial % 2;
        core_block = 1'b1;
        void'(long_packet(route_table[heads[served]], served, 1'b0));
        ticks(12);
        void'(long_packet(route_table[others[1 - served]], 1 - served, 1'b0));
        ticks(12);
        // The core's write buffer fills up, so neither head has room
        for (int w = 0; w < (4 - (VC_DEPTH - 1)) / (VC_DEPTH - 1); w++)
          void'(long_packet(route_table[fill], entry_vc(route_table[fill]), 1'b0));
        ticks(30);
        for (int v = 0; v < 2; v++)
          ids[v] = long_packet(route_table[heads[v]], v, 1'b0);
        ticks(16 + trial / 2);
        core_block = 1'b0;
        wait_quiet(2);
        if (packet_write_cycle[ids[1 - served]] >= packet_write_cycle[ids[served]])
          fail({$sformatf("VC order at loc from %s, %s: loc last served VC %0d, ", port_name(port),
                          policy_name(policy), served),
                $sformatf("yet the packet on VC %0d was written in cycle %0d and the one on VC %0d in cycle %0d",
                          served, packet_write_cycle[ids[served]], 1 - served, packet_write_cycle[ids[1 - served]])});
      end
    end
    drain($sformatf("VC order at loc from %s", port_name(port)), 3000);
  endtask

  // A multicast token reserves loc while a write is outstanding, and a unicast head on the other VC of its input
  // waits for another output. The write credit and that output's credit return in one cycle. Under static priority
  // the reservation goes first. Under round-robin the X output yields after the reservation that it served just
  // before, so the input's turn decides, and the token of that earlier reservation set the turn.
  task automatic vc_reservation_trials(int port);
    int list [$];
    int multicast [2];
    int unicast [2];
    int blockers [2];
    int write;
    int x_out;
    int tile;
    int row;
    bit order;
    bit found;
    found = 1'b0;
    for (int n = 8; n < 16 && !found; n++) begin
      order_position(n, tile, row, order);
      collect(list, tile, row, order, -1, 1'b0);
      for (int o = XE; o <= XW && !found; o++) begin
        x_out = o;
        found = 1'b1;
        for (int v = 0; v < 2; v++) begin
          multicast[v] = find_case(list, port, -1, v, CASE_MULTICAST, x_out, -1, -1);
          unicast[v] = find_case(list, port, -1, v, CASE_LINK, -1, -1, x_out);
          blockers[v] = unicast[v] < 0 ? -1 :
                        find_case(list, -1, port, -1, CASE_LINK, entry_out(route_table[unicast[v]]),
                                  int'(entry_out_vc(route_table[unicast[v]])), -1);
          found = found && multicast[v] >= 0 && blockers[v] >= 0;
        end
        write = find_case(list, LOC, -1, -1, CASE_EJECT, -1, -1, -1);
        found = found && write >= 0;
      end
    end
    if (!found) begin
      fail($sformatf("bench: no cases for a reservation against the VC turn on %s", port_name(port)));
      return;
    end

    order_setup(tile, row, order);
    for (int policy = 0; policy < 2; policy++) begin
      set_policy(order, policy == 1);
      for (int trial = 0; trial < 4; trial++) begin
        int vc;
        int earlier_vc;
        int reserving;
        int waiting;
        int u_out;
        int u_vc;
        bit reserving_first;
        vc = trial % 2;
        earlier_vc = trial / 2 == 0 ? 1 - vc : vc;
        u_out = entry_out(route_table[unicast[1 - vc]]);
        u_vc = int'(entry_out_vc(route_table[unicast[1 - vc]]));

        // A token served through a reservation, after which the X output yields under round-robin
        core_block = 1'b1;
        void'(long_packet(route_table[write], 0, 1'b0));
        ticks(12);
        void'(new_packet(route_table[multicast[earlier_vc]], earlier_vc, 1'b1, 0, 0, 1'b0, 4'h0, 16'h1));
        ticks(12);
        core_block = 1'b0;
        wait_quiet(2);

        // The next reservation meets the unicast head
        core_block = 1'b1;
        void'(long_packet(route_table[write], 0, 1'b0));
        receive_block[u_out][u_vc] = 1'b1;
        void'(new_packet(route_table[blockers[1 - vc]], entry_vc(route_table[blockers[1 - vc]]), 1'b0, 0, 0, 1'b0,
                         4'h0, 16'h0));
        ticks(12);
        reserving = new_packet(route_table[multicast[vc]], vc, 1'b1, 0, 0, 1'b0, 4'h0, 16'h1);
        ticks(12);
        waiting = long_packet(route_table[unicast[1 - vc]], 1 - vc, 1'b0);
        ticks(16);
        core_block = 1'b0;
        receive_block[u_out][u_vc] = 1'b0;
        wait_quiet(2);
        reserving_first = policy == 1 || earlier_vc != vc;
        if ((packet_out_cycle[reserving] < packet_out_cycle[waiting]) != reserving_first)
          fail({$sformatf("reservation on %s VC %0d against the VC turn, %s, token before on VC %0d: ",
                          port_name(port), vc, policy_name(policy), earlier_vc),
                $sformatf("the multicast left on %s in cycle %0d and the unicast on %s in cycle %0d",
                          port_name(x_out), packet_out_cycle[reserving], port_name(u_out), packet_out_cycle[waiting])});
      end
    end
    drain($sformatf("reservation against the VC turn on %s", port_name(port)), 3000);
  endtask

  task automatic run_arbitration();
    int tile;
    int row;
    int list [$];
    int to_local [PORTS];
    int to_yp [PORTS];
    int ids [$];
    int id;
    int latency_yp [PORTS];
    int yp_to_ym;
    int xe_to_ym;
    int xe_forward;
    int loc_to_xw;
    int xe_multicast [2];
    int yp_to_local;
    int first_id;
    logic [14:0] patterns [5];
    tile = 2;
    row = 3;
    reset_tile(tile, row, 3);
    reset_partners();
    collect(list, tile, row, 1'b0, -1, 1'b0);
    for (int p = 0; p < PORTS; p++) begin
      to_local[p] = -1;
      to_yp[p] = -1;
    end
    yp_to_ym = -1;
    xe_to_ym = -1;
    foreach (list[i]) begin
      route_entry_t e;
      e = route_table[list[i]];
      if (entry_category(e) == CAT_UNICAST && entry_eject(e) && to_local[entry_in(e)] < 0)
        to_local[entry_in(e)] = list[i];
      if (entry_category(e) == CAT_UNICAST && entry_out(e) == YP && !entry_out_vc(e) && !entry_in_vc(e)
          && to_yp[entry_in(e)] < 0)
        to_yp[entry_in(e)] = list[i];
    end
    for (int p = 0; p < PORTS; p++)
      if (to_local[p] < 0)
        fail($sformatf("no case from %s to the own tile", port_name(p)));
    if (to_yp[LOC] < 0 || to_yp[XE] < 0 || to_yp[XW] < 0 || to_yp[YM] < 0)
      fail("no cases from loc, xe, xw and ym to yp on VC 0");

    // Uncontended latencies
    for (int p = 0; p < PORTS; p++) begin
      id = long_packet(route_table[to_local[p]], int'(entry_in_vc(route_table[to_local[p]])), 1'b0);
      wait_quiet(2);
      latency_to_local[p] = packet_write_cycle[id] - packet_head_cycle[id];
      latency_yp[p] = 0;
      if (p != YP && to_yp[p] >= 0) begin
        id = long_packet(route_table[to_yp[p]], 0, 1'b0);
        wait_quiet(2);
        latency_yp[p] = packet_out_cycle[id] - packet_head_cycle[id];
      end
      if (latency_to_local[p] < 3 || latency_to_local[p] > 40 || latency_yp[p] < 0 || latency_yp[p] > 40)
        fail($sformatf("uncontended latency from %s is %0d cycles to loc and %0d to yp", port_name(p),
                       latency_to_local[p], latency_yp[p]));
    end

    // Static priority with every input waiting on a blocked output
    patterns = '{15'o43210, 15'o00000, 15'o51557, 15'o12345, 15'o77077};
    foreach (patterns[n]) begin
      cfg_write_reg(REG_CTRL, 32'h2);
      cfg_write_reg(REG_PRIO, {17'h0, patterns[n]});
      core_block = 1'b1;
      for (int w = 0; w < FILL_PACKETS; w++)
        void'(long_packet(route_table[to_local[LOC]], 0, 1'b0));
      ticks(30);
      ids.delete();
      for (int p = 0; p < PORTS; p++)
        for (int v = 0; v < 2; v++)
          void'(long_packet(route_table[to_local[p]], p == LOC ? v : int'(entry_in_vc(route_table[to_local[p]])),
                            1'b0));
      ticks(40);
      eject_log.delete();
      core_block = 1'b0;
      wait_quiet(4);
      void'(check_grants(eject_log, 1, latency_to_local, 4, 1'b0, $sformatf("static priority %o at loc", patterns[n])));

      // The same on yp, blocked by its receiver
      receive_block[YP][0] = 1'b1;
      for (int w = 0; w < 2; w++)
        void'(long_packet(route_table[to_yp[LOC]], 0, 1'b0));
      ticks(30);
      foreach (to_yp[p])
        if (to_yp[p] >= 0 && p != YP)
          for (int w = 0; w < 2; w++)
            void'(long_packet(route_table[to_yp[p]], 0, 1'b0));
      ticks(40);
      receive_head_log[YP].delete();
      receive_block[YP][0] = 1'b0;
      wait_quiet(4);
      void'(check_grants(receive_head_log[YP], 0, latency_yp, 4, 1'b0,
                         $sformatf("static priority %o at yp", patterns[n])));
      drain("static priority", 3000);
    end

    // Round-robin bound with one stream per input
    cfg_write_reg(REG_CTRL, 32'h0);
    cfg_write_reg(REG_PRIO, 32'h7fff);
    core_min = 1;
    core_max = 2;
    for (int round = 0; round < 2; round++) begin
      eject_log.delete();
      for (int n = 0; n < 40; n++)
        for (int p = 0; p < PORTS; p++)
          void'(long_packet(route_table[to_local[p]], p == LOC ? round : int'(entry_in_vc(route_table[to_local[p]])),
                            1'b0));
      wait_quiet(4);
      void'(check_grants(eject_log, 1, latency_to_local, 4, 1'b0, "round-robin at loc"));
      drain("round-robin", 3000);
    end
    // The same bound on yp, fed on VC 0 from four inputs
    receive_head_log[YP].delete();
    for (int n = 0; n < 40; n++)
      foreach (to_yp[p])
        if (to_yp[p] >= 0 && p != YP)
          void'(long_packet(route_table[to_yp[p]], 0, 1'b0));
    wait_quiet(4);
    void'(check_grants(receive_head_log[YP], 0, latency_yp, 4, 1'b0, "round-robin at yp"));
    drain("round-robin at yp", 3000);

    // With both VCs of every input waiting, ten packets compete for loc, so only delivery is checked
    for (int n = 0; n < 30; n++)
      for (int p = 0; p < PORTS; p++)
        for (int v = 0; v < 2; v++)
          void'(long_packet(route_table[to_local[p]], p == LOC ? v : int'(entry_in_vc(route_table[to_local[p]])),
                            1'b0));
    drain("round-robin on both VCs", 6000);

    // Two VCs of ym freed in one cycle go first to the input granted least recently
    foreach (list[i]) begin
      route_entry_t e;
      e = route_table[list[i]];
      if (entry_category(e) == CAT_UNICAST && entry_out(e) == YM && entry_in(e) == YP && entry_in_vc(e)
          && entry_out_vc(e) && yp_to_ym < 0)
        yp_to_ym = list[i];
      if (entry_category(e) == CAT_UNICAST && entry_out(e) == YM && entry_in(e) == XE && !entry_in_vc(e)
          && !entry_out_vc(e) && xe_to_ym < 0)
        xe_to_ym = list[i];
    end
    if (yp_to_ym < 0 || xe_to_ym < 0)
      fail("no cases from yp on VC 1 and from xe on VC 0 to ym");
    receive_block[YM][0] = 1'b1;
    receive_block[YM][1] = 1'b1;
    void'(long_packet(route_table[yp_to_ym], 1, 1'b0));
    ticks(20);
    void'(long_packet(route_table[xe_to_ym], 0, 1'b0));
    ticks(20);
    id = long_packet(route_table[yp_to_ym], 1, 1'b0);
    void'(long_packet(route_table[xe_to_ym], 0, 1'b0));
    ticks(20);
    receive_head_log[YM].delete();
    receive_block[YM][0] = 1'b0;
    receive_block[YM][1] = 1'b0;
    wait_quiet(4);
    if (receive_head_log[YM].size() != 2 || receive_head_log[YM][0] != id)
      fail($sformatf("round-robin at ym: packet %0d from yp, granted less recently than xe, did not leave first", id));
    drain("round-robin on two VCs of ym", 3000);

    // A write head waiting behind the write that takes the last core credit stays there
    core_block = 1'b1;
    for (int w = 0; w < FILL_PACKETS - 2; w++)
      void'(long_packet(route_table[to_local[LOC]], 0, 1'b0));
    ticks(30);
    void'(long_packet(route_table[to_local[XE]], int'(entry_in_vc(route_table[to_local[XE]])), 1'b0));
    void'(long_packet(route_table[to_local[XW]], int'(entry_in_vc(route_table[to_local[XW]])), 1'b0));
    ticks(40);
    core_block = 1'b0;
    drain("write credits used up", 3000);

    // After a reservation served on xw, a unicast head for xw goes ahead of the next reservation even
    // when the reserving VC ranks first. Tokens held back by an outstanding write make the reservations.
    tile = 4;
    row = 5;
    reset_tile(tile, row, 3);
    reset_partners();
    collect(list, tile, row, 1'b0, -1, 1'b0);
    xe_forward = -1;
    loc_to_xw = -1;
    xe_multicast[0] = -1;
    xe_multicast[1] = -1;
    yp_to_local = -1;
    foreach (list[i]) begin
      route_entry_t e;
      e = route_table[list[i]];
      if (entry_in(e) == XE && entry_in_vc(e) && entry_out(e) == XW && !entry_eject(e) && xe_forward < 0)
        xe_forward = list[i];
      if (entry_in(e) == LOC && entry_category(e) == CAT_UNICAST && entry_out(e) == XW && !entry_out_vc(e)
          && loc_to_xw < 0)
        loc_to_xw = list[i];
      if (entry_in(e) == XE && entry_eject(e) && entry_out(e) == XW && entry_out_vc(e) == entry_in_vc(e)
          && xe_multicast[int'(entry_in_vc(e))] < 0)
        xe_multicast[int'(entry_in_vc(e))] = list[i];
      if (entry_in(e) == YP && entry_category(e) == CAT_UNICAST && entry_eject(e) && yp_to_local < 0)
        yp_to_local = list[i];
    end
    if (xe_forward < 0 || loc_to_xw < 0 || xe_multicast[0] < 0 || xe_multicast[1] < 0 || yp_to_local < 0)
      fail("no cases for the reservation turn on xw");
    void'(long_packet(route_table[xe_forward], 1, 1'b0));
    wait_quiet(4);
    void'(long_packet(route_table[loc_to_xw], 0, 1'b0));
    wait_quiet(4);
    core_block = 1'b1;
    void'(long_packet(route_table[yp_to_local], int'(entry_in_vc(route_table[yp_to_local])), 1'b0));
    ticks(20);
    receive_block[XW][0] = 1'b1;
    void'(new_packet(route_table[xe_multicast[0]], 0, 1'b1, 0, 0, 1'b0, 4'h0, 16'h1));
    ticks(20);
    core_block = 1'b0;
    ticks(20);
    core_block = 1'b1;
    void'(long_packet(route_table[yp_to_local], int'(entry_in_vc(route_table[yp_to_local])), 1'b0));
    ticks(20);
    first_id = new_packet(route_table[xe_multicast[1]], 1, 1'b1, 0, 0, 1'b0, 4'h0, 16'h1);
    ticks(20);
    id = long_packet(route_table[loc_to_xw], 0, 1'b0);
    ticks(20);
    receive_head_log[XW].delete();
    receive_block[XW][0] = 1'b0;
    core_block = 1'b0;
    wait_quiet(4);
    if (receive_head_log[XW].size() != 2 || receive_head_log[XW][0] != id)
      fail($sformatf("reservation turn on xw: unicast packet %0d did not leave ahead of multicast %0d", id,
                     first_id));
    drain("reservation turn on xw", 3000);

    // Order between the two VCs of one input, under both policies
    for (int p = 0; p < PORTS; p++) begin
      vc_turn_trials(p);
      vc_rank_trials(p);
    end
    vc_reservation_trials(YP);
    vc_reservation_trials(YM);
  endtask

  // Slow receivers and a slow core against random traffic
  task automatic run_backpressure();
    int list [$];
    int tile;
    int row;
    tile = 5;
    row = 4;
    for (int phase = 0; phase < 2; phase++) begin
      reset_tile(tile, row, 3);
      reset_partners();
      cfg_write_reg(REG_CTRL, {30'h0, phase == 1, 1'b1});
      cfg_write_reg(REG_PRIO, 32'(random32()) & 32'h7fff);
      collect(list, tile, row, 1'b1, -1, 1'b0);
      for (int p = 0; p < PORTS; p++) begin
        receive_min[p] = 2;
        receive_max[p] = 25;
        send_rate[p] = random_range(50, 100);
      end
      core_min = 3;
      core_max = 20;
      shuffle(list);
      for (int n = 0; n < 900; n++)
        void'(random_packet(route_table[list[n % list.size()]]));
      for (int step = 0; step < 60; step++) begin
        for (int p = 1; p < PORTS; p++)
          for (int v = 0; v < 2; v++)
            receive_block[p][v] = random_range(0, 3) == 0;
        core_block = random_range(0, 4) == 0;
        ticks(random_range(10, 60));
      end
      for (int p = 1; p < PORTS; p++)
        for (int v = 0; v < 2; v++)
          receive_block[p][v] = 1'b0;
      core_block = 1'b0;
      drain($sformatf("backpressure phase %0d", phase), 30000);
      check_status(0, 0, "backpressure");
      check_sem_sums("backpressure");
    end
  endtask

  // Registers
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] value;
    int positions [8][2];
    positions = '{'{0, 1}, '{1, 0}, '{2, 3}, '{3, 2}, '{4, 5}, '{5, 4}, '{6, 7}, '{7, 6}};
    for (int n = 0; n < 8; n++) begin
      int tile;
      int row;
      tile = positions[n][0];
      row = positions[n][1];
      reset_partners();

      // A request while cfg_rdy is low is ignored, one in the first cycle of cfg_rdy is served
      rst_next = 1'b0;
      ticks(2);
      tile_index = 3'(tile);
      row_id = 3'(row);
      ticks(3);
      rst_next = 1'b1;
      tick();
      order_yx = 1'b0;
      arb_static = 1'b0;
      prio_value = '0;
      for (int i = 0; i < 16; i++)
        sem_sum[i] = 0;
      value = 32'h0000_2aaa ^ 32'(n);
      if (n % 2 == 0) begin
        cfg_next = 1'b1;
        cfg_next_write = 1'b1;
        cfg_next_addr = REG_CTRL;
        cfg_next_data = 32'h0000_0007;
        tick();
        if (cfg_rdy !== 1'b0)
          fail("cfg_rdy high in the first cycle after reset");
        ticks(2);
        expect_reg(REG_CTRL, 32'h7, 32'h0, "CTRL after a write made while cfg_rdy was low");
      end else begin
        int acks;
        tick();
        acks = cfg_acks;
        cfg_next = 1'b1;
        cfg_next_write = 1'b1;
        cfg_next_addr = REG_PRIO;
        cfg_next_data = value;
        tick();
        if (cfg_rdy !== 1'b1)
          fail("cfg_rdy low in the second cycle after reset");
        ticks(2);
        if (cfg_acks != acks + 1)
          fail("write in the first cycle of cfg_rdy not acknowledged");
        expect_reg(REG_PRIO, 32'h7fff, value, "PRIO written in the first cycle of cfg_rdy");
        cfg_write_reg(REG_PRIO, 32'h0);
      end

      // Reset values
      for (int a = 0; a < 64; a++) begin
        logic [31:0] mask;
        logic [31:0] expected;
        mask = 32'hffff_ffff;
        expected = 32'h0;
        case (a)
          0: mask = 32'h7;
          1: mask = 32'h7fff;
          2: begin
            mask = 32'h7f;
            expected = {24'h0, pos_table[row * 8 + tile]};
          end
          3: mask = 32'hffff_ffff;
          4: mask = 32'hffff;
          default: if (a >= 16) mask = 32'hffff;
        endcase
        expect_reg(6'(a), mask, expected, $sformatf("reset value at tile %0d row %0d", tile, row));
      end
      if (n > 1)
        continue;

      // Read and write, with no word aliasing another
      cfg_write_reg(REG_CTRL, 32'hffff_ffff);
      expect_reg(REG_CTRL, 32'h7, 32'h7, "CTRL all ones");
      cfg_write_reg(REG_CTRL, 32'h5);
      expect_reg(REG_CTRL, 32'h7, 32'h5, "CTRL 5");
      cfg_write_reg(REG_CTRL, 32'h2);
      expect_reg(REG_CTRL, 32'h7, 32'h2, "CTRL 2");
      cfg_write_reg(REG_PRIO, 32'hffff_ffff);
      expect_reg(REG_PRIO, 32'h7fff, 32'h7fff, "PRIO all ones");
      cfg_write_reg(REG_PRIO, 32'h0000_4c63);
      expect_reg(REG_PRIO, 32'h7fff, 32'h4c63, "PRIO pattern");
      cfg_write_reg(REG_POS, ~{24'h0, pos_table[row * 8 + tile]});
      expect_reg(REG_POS, 32'h7f, {24'h0, pos_table[row * 8 + tile]}, "POS after a write");
      cfg_write_reg(REG_SEM_FLAGS, 32'hffff_ffff);
      expect_reg(REG_SEM_FLAGS, 32'hffff, 32'h0, "SEM_FLAGS after a write");
      for (int i = 0; i < 16; i++) begin
        cfg_write_reg(REG_SEM_TARGET + 6'(i), 32'(16'h1111 * i) ^ 32'h5a5a_a5a5);
        cfg_write_reg(REG_SEM_COUNT + 6'(i), 32'(16'h0f0f * i) ^ 32'h0000_c33c);
      end
      for (int a = 5; a < 16; a++)
        cfg_write_reg(6'(a), 32'hffff_ffff);
      for (int a = 48; a < 64; a++)
        cfg_write_reg(6'(a), 32'hffff_ffff);
      for (int i = 0; i < 16; i++) begin
        expect_reg(REG_SEM_TARGET + 6'(i), 32'hffff, 32'(16'h1111 * i) ^ 32'h5a5a_a5a5, $sformatf("SEM_TARGET %0d", i));
        expect_reg(REG_SEM_COUNT + 6'(i), 32'hffff, 32'(16'h0f0f * i) ^ 32'h0000_c33c, $sformatf("SEM_COUNT %0d", i));
      end
      for (int a = 5; a < 16; a++)
        expect_reg(6'(a), 32'hffff_ffff, 32'h0, "unused word after a write");
      for (int a = 48; a < 64; a++)
        expect_reg(6'(a), 32'hffff_ffff, 32'h0, "unused word after a write");
      expect_reg(REG_CTRL, 32'h7, 32'h2, "CTRL after other writes");
      expect_reg(REG_PRIO, 32'h7fff, 32'h4c63, "PRIO after other writes");
      expect_reg(REG_STATUS, 32'hffff_ffff, 32'h0, "STATUS after other writes");
      expect_reg(REG_SEM_FLAGS, 32'hffff, 32'h0, "SEM_FLAGS after other writes");
      for (int i = 0; i < 16; i++) begin
        cfg_write_reg(REG_SEM_TARGET + 6'(i), 32'h0000_ffff);
        cfg_write_reg(REG_SEM_COUNT + 6'(i), 32'h0000_ffff);
        expect_reg(REG_SEM_TARGET + 6'(i), 32'hffff, 32'hffff, "SEM_TARGET all ones");
        expect_reg(REG_SEM_COUNT + 6'(i), 32'hffff, 32'hffff, "SEM_COUNT all ones");
        cfg_write_reg(REG_SEM_TARGET + 6'(i), 32'h0);
        cfg_write_reg(REG_SEM_COUNT + 6'(i), 32'h0);
      end
      cfg_write_reg(REG_STATUS, 32'hffff_ffff);
      expect_reg(REG_STATUS, 32'hffff_ffff, 32'h0, "STATUS after a write");
    end
  endtask

  // Malformed heads, over-long packets and the STATUS counters
  task automatic run_malformed();
    int list [$];
    int good [$];
    int bad [$];
    int local_cases [$];
    int tile;
    int row;
    int id;
    logic [31:0] data;
    tile = 6;
    row = 7;
    for (int order = 0; order < 2; order++) begin
      reset_tile(tile, row, 3);
      reset_partners();
      random_partners(60, 4, 6);
      cfg_write_reg(REG_CTRL, {31'h0, order == 1});
      collect(list, tile, row, 1'(order), LOC, 1'b1);
      good.delete();
      bad.delete();
      foreach (list[i])
        if (entry_drop(route_table[list[i]]))
          bad.push_back(list[i]);
        else
          good.push_back(list[i]);
      if (bad.size() < 10)
        fail("too few malformed cases");

      // Every malformed head between good packets on both VCs
      foreach (bad[i]) begin
        void'(new_packet(route_table[bad[i]], random_range(0, 1), 1'b0, random_range(0, VC_DEPTH - 1), 0, 1'b0, 4'h0,
                         16'h0));
        void'(random_packet(route_table[good[random_range(0, good.size() - 1)]]));
      end
      drain("malformed heads", 20000);
      check_status(dropped_expected, 0, "malformed heads");

      // Over-long packets, forced tail at flit VC_DEPTH
      for (int n = 0; n < 24; n++)
        void'(new_packet(route_table[good[random_range(0, good.size() - 1)]], random_range(0, 1), 1'b0,
                         VC_DEPTH - 1, random_range(1, 3), 1'b0, 4'h0, 16'h0));
      drain("over-long packets", 20000);
      check_status(dropped_expected, cut_expected, "over-long packets");

      // Heads from the links are not checked again
      collect(list, tile, row, 1'(order), -1, 1'b0);
      foreach (list[i])
        if (entry_in(route_table[list[i]]) != LOC && random_range(0, 3) == 0)
          void'(random_packet(route_table[list[i]]));
      drain("link traffic", 20000);
      check_status(dropped_expected, cut_expected, "link traffic");

      // A write to STATUS meeting a drop or a cut
      for (int event_kind = 0; event_kind < 2; event_kind++) begin
        int previous;
        int seen [2];
        previous = 1;
        seen = '{0, 0};
        for (int offset = -4; offset <= 16; offset++) begin
          int start;
          wait_quiet(2);
          cfg_write_reg(REG_STATUS, 32'h0);
          ticks(2);
          send_rate[LOC] = 100;
          start = cyc + 8;
          while (cyc < start + 30) begin
            if (cyc + 1 == start) begin
              if (event_kind == 0)
                id = new_packet(route_table[bad[0]], 0, 1'b0, 0, 0, 1'b0, 4'h0, 16'h0);
              else
                id = new_packet(route_table[good[0]], 0, 1'b0, VC_DEPTH - 1, 1, 1'b0, 4'h0, 16'h0);
            end
            if (cyc + 1 == start + offset) begin
              cfg_next = 1'b1;
              cfg_next_write = 1'b1;
              cfg_next_addr = REG_STATUS;
              cfg_next_data = 32'hffff_ffff;
            end
            tick();
          end
          wait_quiet(4);
          cfg_read_reg(REG_STATUS, data);
          if (data != (event_kind == 0 ? 32'h0000_0001 : 32'h0001_0000) && data != 32'h0)
            fail($sformatf("STATUS write meeting an event at offset %0d leaves %h", offset, data));
          else begin
            int counted;
            counted = data != 32'h0 ? 1 : 0;
            if (counted > previous)
              fail($sformatf("STATUS write at offset %0d kept the event although an earlier write lost it", offset));
            previous = counted;
            seen[counted]++;
          end
        end
        if (seen[0] == 0 || seen[1] == 0)
          fail("the STATUS sweep did not cover both orders");
        dropped_expected = 0;
        cut_expected = 0;
      end
      cfg_write_reg(REG_STATUS, 32'h0);
      drain("status sweep", 3000);
    end
  endtask

  // Heads inside an open packet at the local input (Design review, section Depth-2 round, finding D1). The open
  // packet goes on loc VC vc. With held set, the X+ receiver keeps the credits of an earlier packet, so the open
  // packet's head still waits in its buffer when the second head arrives, and the rest of the second packet
  // follows once the head has left.
  task automatic run_open_head(int vc, bit held);
    int list [$];
    int to_xplus [$];
    int to_yplus [$];
    int tile;
    int row;
    int yplus_vc;
    int blocker;
    int holder;
    int open_id;
    int follower;
    int limit;
    int returned;
    logic [31:0] inner_head;
    tile = 0;
    row = 1;
    reset_tile(tile, row, 3);
    reset_partners();
    collect(list, tile, row, 1'b0, LOC, 1'b0);

    // X+ is the east side on tile 0
    foreach (list[i]) begin
      route_entry_t e;
      e = route_table[list[i]];
      if (entry_category(e) == CAT_UNICAST && entry_out(e) == XE && !entry_out_vc(e))
        to_xplus.push_back(list[i]);
      if (entry_category(e) == CAT_UNICAST && entry_out(e) == YP)
        to_yplus.push_back(list[i]);
    end
    if (to_xplus.size() < 2 || to_yplus.size() < 2) begin
      fail($sformatf("%s: no cases from loc to X+ VC 0 and Y+ at tile %0d row %0d", test_name, tile, row));
      return;
    end

    // Y+ is held short of credits, so a second head that the input takes as a new packet stays in its buffer
    yplus_vc = int'(entry_out_vc(route_table[to_yplus[0]]));
    receive_block[YP][yplus_vc] = 1'b1;
    blocker = long_packet(route_table[to_yplus[1]], 1 - vc, 1'b0);
    limit = cyc + 100;
    while (packet_state_out[blocker] != ST_DONE && cyc < limit)
      tick();
    if (packet_state_out[blocker] != ST_DONE) begin
      fail($sformatf("%s: packet %0d to Y+ was not delivered", test_name, blocker));
      return;
    end

    // X+ VC 0 held short of credits by a packet from the core's other VC. X+ then serves the open packet's VC
    // first, because it served that VC less recently.
    if (held) begin
      receive_min[XE] = 1;
      receive_max[XE] = 1;
      receive_block[XE][0] = 1'b1;
      holder = long_packet(route_table[to_xplus[1]], 1 - vc, 1'b0);
      limit = cyc + 100;
      while (packet_state_out[holder] != ST_DONE && cyc < limit)
        tick();
      if (packet_state_out[holder] != ST_DONE) begin
        fail($sformatf("%s: packet %0d to X+ VC 0 was not delivered", test_name, holder));
        return;
      end
    end

    // Write head for X+ without tail, then a head for Y+ as its second flit, with tail or, when held, with a
    // data flit after it. The second head carries the tile's own position as source, since the local input may
    // rewrite that field also when the head is taken as the tail of the open packet.
    open_id = new_packet(route_table[to_xplus[0]], vc, 1'b0, 1, held ? 1 : 0, 1'b0, 4'h0, 16'h0);
    inner_head = entry_head(route_table[to_yplus[0]]);
    inner_head[18:13] = packet_head_expected[open_id][18:13];
    packet_flit[open_id][1][31:0] = inner_head;
    packet_head_sent[open_id][1] = 1'b1;

    if (!held) begin
      limit = cyc + 50;
      while (packet_out_cycle[open_id] == NEVER && cyc < limit)
        tick();
      if (packet_out_cycle[open_id] == NEVER) begin
        fail($sformatf("%s: head of packet %0d did not leave on X+ VC 0", test_name, open_id));
        return;
      end

      // Next packet for X+ VC 0, from the core's other VC
      follower = long_packet(route_table[to_xplus[1]], 1 - vc, 1'b0);
      limit = cyc + 200;
      while (packet_out_cycle[follower] == NEVER && cyc < limit)
        tick();
      if (packet_out_cycle[follower] == NEVER && packet_state_out[open_id] != ST_DONE) begin
        fail($sformatf("%s: X+ VC 0 still owned %0d cycles after packet %0d left without a tail, packet %0d waits",
                       test_name, cyc - packet_out_cycle[open_id], open_id, follower));
        return;
      end
      if (packet_out_cycle[follower] == NEVER) begin
        fail($sformatf("%s: packet %0d waited %0d cycles for X+ VC 0 after packet %0d was delivered", test_name,
                       follower, cyc - packet_head_cycle[follower], open_id));
        return;
      end
    end else begin
      // The cut is made while the head waits, and the next packet for X+ VC 0 waits on the other VC
      ticks(12);
      if (packet_out_cycle[open_id] != NEVER) begin
        fail($sformatf("bench: %s: packet %0d left before X+ VC 0 had its credits back", test_name, open_id));
        return;
      end
      follower = long_packet(route_table[to_xplus[1]], 1 - vc, 1'b0);
      ticks(12);

      // The receiver returns the two credits in the next two cycles. A credit on xe_out_credit in cycle t lets
      // the tile grant the head in t + 1, which it drives on X+ in t + 3 (grant in c + 2, output in c + 4 for a
      // flit driven in c), so the closing tail leaves by t + 4. Its credit comes back in t + 5, and the next
      // packet's head leaves by t + 8.
      receive_block[XE][0] = 1'b0;
      returned = cyc + 2;
      limit = returned + 40;
      while ((packet_state_out[open_id] != ST_DONE || packet_out_cycle[follower] == NEVER) && cyc < limit)
        tick();
      if (packet_state_out[open_id] != ST_DONE || packet_flit_out_cycle[open_id][1] > returned + 4) begin
        fail($sformatf("%s: packet %0d was not closed on X+ VC 0 within 4 cycles of its credits' return (cycle %0d)",
                       test_name, open_id, returned));
        return;
      end
      if (packet_out_cycle[follower] > returned + 8) begin
        fail($sformatf("%s: packet %0d left X+ VC 0 in cycle %0d, more than 8 cycles after the credits' return",
                       test_name, follower, packet_out_cycle[follower]));
        return;
      end
    end

    receive_block[YP][yplus_vc] = 1'b0;
    drain(test_name, 2000);
    check_status(0, 1, test_name);
  endtask

  // Claim measurements
  int claim_bound_last;
  int claim_ahead_last;
  int claim_tokens_last;
  int sweep_seeds;
  // Power-of-two size, as for stream
  int feed_list [16][$];

  // Five points allow for the window's phase against the VC's loop, one or two packets in a hundred
  localparam int SHARE_TOLERANCE = 5;

  function automatic int x_plus_port(int tile);
    return tile % 2 == 0 ? XE : XW;
  endfunction

  // Cases of one input VC
  function automatic void select_cases(output int cases [$], input int list [$], input int in_port, input int vc,
                                       input int kind, input int out, input int out_vc);
    route_entry_t e;
    cases.delete();
    foreach (list[i]) begin
      e = route_table[list[i]];
      if (entry_in(e) == in_port && (in_port == LOC || vc < 0 || int'(entry_in_vc(e)) == vc) && case_kind(e) == kind
          && (out < 0 || entry_out(e) == out) && (out_vc < 0 || int'(entry_out_vc(e)) == out_vc)
          && (kind == CASE_MULTICAST || entry_category(e) == CAT_UNICAST))
        cases.push_back(list[i]);
    end
  endfunction

  // Two packets queued per fed VC, topped up by the partner step so that Verilator inlines it once
  function automatic void feed_streams();
    route_entry_t e;
    for (int s = 0; s < PORTS * 2; s++) begin
      if (feed_list[s].size() > 0 && send_queue[s].size() < 2) begin
        e = route_table[feed_list[s][random_range(0, feed_list[s].size() - 1)]];
        void'(long_packet(e, s % 2, 1'b0));
      end
    end
  endfunction

  // Link cases on their table VC
  function automatic void feed_add(int cases [$], int port, int vc);
    foreach (cases[i])
      feed_list[port * 2 + (port == LOC ? vc : int'(entry_in_vc(route_table[cases[i]])))].push_back(cases[i]);
  endfunction

  // The tile does not check the VC of a head from a link, so a stream may use both VCs of a link input
  function automatic void feed_add_both(int cases [$], int port);
    foreach (cases[i]) begin
      feed_list[port * 2].push_back(cases[i]);
      feed_list[port * 2 + 1].push_back(cases[i]);
    end
  endfunction

  function automatic void feed_stop();
    for (int s = 0; s < 16; s++)
      feed_list[s].delete();
  endfunction

  task automatic stream_until_left(int ids [$], int limit);
    int stop;
    bit waiting;
    stop = cyc + limit;
    waiting = 1'b1;
    while (waiting && cyc < stop) begin
      tick();
      waiting = 1'b0;
      foreach (ids[i])
        if (packet_out_cycle[ids[i]] == NEVER)
          waiting = 1'b1;
    end
  endtask

  task automatic claim_setup(int tile, int row, bit policy_static, logic [14:0] prio, int delay, int core_delay);
    reset_tile(tile, row, 3);
    reset_partners();
    cfg_write_reg(REG_CTRL, {30'h0, policy_static, 1'b1});
    if (prio != 15'h0)
      cfg_write_reg(REG_PRIO, {17'h0, prio});
    receive_min[x_plus_port(tile)] = delay;
    receive_max[x_plus_port(tile)] = delay;
    core_min = 1;
    core_max = core_delay;
    feed_stop();
  endtask

  // Inputs that W covers
  function automatic bit claim_bounded(int port);
    if (!arb_static)
      return 1'b1;
    for (int p = 0; p < PORTS; p++)
      if (p != port && priority_rank(p) > priority_rank(port))
        return 1'b0;
    return 1'b1;
  endfunction

  // Multicasts leaving while one waits, at the pins
  function automatic int multicasts_ahead(int id, bit tokens);
    int other;
    int count;
    count = 0;
    for (int port = XE; port <= XW; port++) begin
      foreach (receive_head_log[port][i]) begin
        other = receive_head_log[port][i];
        if (other != id && packet_eject[other] && packet_out_cycle[other] >= packet_head_cycle[id]
            && packet_out_cycle[other] < packet_out_cycle[id]
            && (tokens ? packet_token[other] : port == packet_out[id] && packet_out_vc[other] == packet_out_vc[id]))
          count++;
      end
    end
    return count;
  endfunction

  // W = (2K + 2) L + (K + 1) (A + T), with our receiver's credit delay and our core's write time core_max
  function automatic int claim_bound(int ahead, int tokens, int delay);
    int loop;
    int local_wait;
    int core_wait;
    loop = VC_DEPTH + 2 + delay;
    core_wait = core_max + 3;
    local_wait = 9 * (VC_DEPTH + 1) + 2 + tokens * core_wait;
    return (2 * ahead + 2) * loop + (ahead + 1) * (local_wait + core_wait);
  endfunction

  // Wait from VC front to grant
  function automatic int claim_wait(int id, int delay);
    claim_ahead_last = 0;
    claim_tokens_last = 0;
    claim_bound_last = claim_bound(0, 0, delay);
    if (packet_out_cycle[id] == NEVER)
      return NEVER;
    claim_ahead_last = multicasts_ahead(id, 1'b0);
    claim_tokens_last = multicasts_ahead(id, 1'b1);
    claim_bound_last = claim_bound(claim_ahead_last > 7 ? 7 : claim_ahead_last,
                                   claim_tokens_last > 9 ? 9 : claim_tokens_last, delay);
    return packet_out_cycle[id] - 2 - (packet_head_cycle[id] + 2);
  endfunction

  function automatic int check_claim_wait(int id, int delay, string what);
    int waited;
    waited = claim_wait(id, delay);
    if (waited == NEVER) begin
      fail($sformatf("%s: multicast %0d from %s VC %0d reached the front of its VC in cycle %0d and never left", what,
                     id, port_name(packet_port[id]), packet_vc[id], packet_head_cycle[id] + 2));
      return NEVER;
    end
    if (claim_ahead_last > 7)
      fail($sformatf("%s: %0d multicasts took %s VC %0d ahead of multicast %0d, more than the seven claims possible",
                     what, claim_ahead_last, port_name(packet_out[id]), packet_out_vc[id], id));
    if (waited > claim_bound_last) begin
      fail({$sformatf("%s: multicast %0d (%s) from %s VC %0d waited %0d cycles for %s VC %0d ", what, id,
                      packet_token[id] ? "token" : "write", port_name(packet_port[id]), packet_vc[id], waited,
                      port_name(packet_out[id]), packet_out_vc[id]),
            $sformatf("with %0d claims and %0d tokens ahead, over the bound W of %0d (credit delay %0d)",
                      claim_ahead_last, claim_tokens_last, claim_bound_last, delay)});
    end else if (trace) begin
      $display("%s: multicast %0d from %s VC %0d waited %0d cycles with %0d claims ahead, bound %0d", what, id,
               port_name(packet_port[id]), packet_vc[id], waited, claim_ahead_last, claim_bound_last);
    end
    return waited;
  endfunction

  // Unicast grants in a window
  function automatic int heads_from(int out, int vc, int port, int from, int to);
    int count;
    int id;
    count = 0;
    foreach (receive_head_log[out][i]) begin
      id = receive_head_log[out][i];
      if (packet_out_vc[id] == vc && packet_port[id] == port && !packet_eject[id] && packet_out_cycle[id] - 2 >= from
          && packet_out_cycle[id] - 2 < to)
        count++;
    end
    return count;
  endfunction

  // Share of VC capacity, percent
  function automatic int share_percent(int out, int vc, int port, int from, int to, int delay);
    return heads_from(out, vc, port, from, to) * (VC_DEPTH + 2 + delay) * 100 / (to - from);
  endfunction

  // Multicast barrier token against write streams under round-robin (Design review, section Depth-2 round,
  // finding D2). The unicasts for X+ VC 0 come from the core, from the token's own input on its other VC, or
  // from ym, and three other inputs stream writes to the own core.
  // X+ credit delay of the late-credit case (+credit_delay=N, 6 by default). +prio=N selects static priority
  // with PRIO set to N for any barrier_wait case.
  function automatic int late_credit_delay();
    int delay;
    if (!$value$plusargs("credit_delay=%d", delay))
      delay = 6;
    return delay;
  endfunction

  task automatic run_barrier_wait(int unicast_port, int credit_delay = 5);
    int list [$];
    int feeds [PORTS][$];
    int writer;
    int token_entry;
    int token_vc;
    int tile;
    int row;
    int token;
    int start;
    int arrival;
    int stop;
    int left;
    int unicasts;
    int waited;
    int bounded_wait;
    int prio;
    string source;
    logic [3:0] sem;
    logic [15:0] inc;
    route_entry_t e;
    tile = 0;
    row = 1;
    sem = 4'd5;
    inc = 16'd3;
    writer = unicast_port == YM ? LOC : YM;
    source = unicast_port == LOC ? "the core" : port_name(unicast_port);
    reset_tile(tile, row, 3);
    reset_partners();
    cfg_write_reg(REG_CTRL, 32'h1);
    if ($value$plusargs("prio=%d", prio)) begin
      cfg_write_reg(REG_CTRL, 32'h3);
      cfg_write_reg(REG_PRIO, 32'(prio));
    end
    cfg_write_reg(REG_SEM_TARGET + 6'(sem), {16'h0, inc});
    receive_min[XE] = credit_delay;
    receive_max[XE] = credit_delay;
    core_min = 1;
    core_max = 1;
    collect(list, tile, row, 1'b1, -1, 1'b0);

    // Writes to the own core from xe, xw and ym or loc, unicasts to X+ VC 0, and a token for the own core and X+
    token_entry = -1;
    foreach (list[i]) begin
      e = route_table[list[i]];
      if (entry_category(e) == CAT_UNICAST && entry_eject(e) && (entry_in(e) == XE || entry_in(e) == XW
                                                                 || entry_in(e) == writer))
        feeds[entry_in(e)].push_back(list[i]);
      if (entry_category(e) == CAT_UNICAST && entry_in(e) == unicast_port && entry_out(e) == XE && !entry_out_vc(e))
        feeds[unicast_port].push_back(list[i]);
      if (entry_category(e) == CAT_MC_FIRST && entry_in(e) == YP && entry_out(e) == XE && !entry_out_vc(e)
          && token_entry < 0)
        token_entry = list[i];
    end
    if (token_entry < 0 || feeds[unicast_port].size() == 0 || feeds[XE].size() == 0 || feeds[XW].size() == 0
        || feeds[writer].size() == 0) begin
      fail($sformatf("%s: no multicast from yp or no write streams at tile %0d row %0d", test_name, tile, row));
      return;
    end

    // Every packet from yp reaches this tile on VC 1, since its last hop crossed the Y dateline. When the
    // unicasts share the token's input, the token comes on VC 0, which gives it the same route.
    token_vc = int'(entry_in_vc(route_table[token_entry]));
    if (unicast_port == YP)
      token_vc = 1 - int'(entry_in_vc(route_table[feeds[YP][0]]));

    // The streams run until the token leaves, or for 1000 cycles after it reached its VC buffer
    start = cyc;
    token = -1;
    arrival = NEVER;
    stop = NEVER;
    flag_rise[sem] = NEVER;
    while (cyc < stop) begin
      if (token < 0 && cyc == start + 60) begin
        token = new_packet(route_table[token_entry], token_vc, 1'b1, 0, 0, 1'b0, sem, inc);
        receive_head_log[XE].delete();
      end
      if (token >= 0 && arrival == NEVER && packet_head_cycle[token] != NEVER) begin
        arrival = packet_head_cycle[token] + 2;
        stop = arrival + 1000;
      end
      if (token >= 0 && packet_out_cycle[token] != NEVER)
        stop = cyc;
      for (int p = 0; p < PORTS; p++)
        if (feeds[p].size() > 0 && send_queue[p * 2 + 0].size() + send_queue[p * 2 + 1].size() < 2) begin
          e = route_table[feeds[p][random_range(0, feeds[p].size() - 1)]];
          void'(long_packet(e, entry_vc(e), 1'b0));
        end
      tick();
    end
    drain(test_name, 3000);

    // Unicasts that took X+ VC 0 while the token waited
    left = packet_out_cycle[token];
    unicasts = 0;
    foreach (receive_head_log[XE][i]) begin
      int id;
      id = receive_head_log[XE][i];
      if (packet_port[id] == unicast_port && packet_out_cycle[id] >= arrival && packet_out_cycle[id] < left)
        unicasts++;
    end

    // The limit of 30 cycles from release 1.1 lies below W at every credit delay, so it stays the check
    waited = left - arrival;
    bounded_wait = claim_wait(token, credit_delay);
    if (left == NEVER)
      fail($sformatf("%s: token waited in its VC buffer from cycle %0d and never left", test_name, arrival));
    else if (waited > 30)
      fail({$sformatf("%s: token waited %0d cycles in its VC buffer while %0d unicasts ", test_name, waited,
                      unicasts),
            $sformatf("from %s took X+ VC 0", source),
            left > stop ? $sformatf(", and left %0d cycles after the streams stopped", left - stop) : "",
            claim_bounded(YP) ? $sformatf(", %0d cycles to its grant against W of %0d", bounded_wait,
                                          claim_bound_last) : ""});
    else
      $display("%s: token waited %0d cycles in its VC buffer while %0d unicasts from %s took X+ VC 0%s", test_name,
               waited, unicasts, source, claim_bounded(YP) ? $sformatf(", %0d cycles to its grant against W of %0d",
                                                                       bounded_wait, claim_bound_last) : "");

    // The flag rises only after every write ahead of the token is complete
    if (left != NEVER) begin
      if (flag_rise[sem] == NEVER)
        fail($sformatf("%s: semaphore flag never rose after the token", test_name));
      foreach (eject_log[i])
        if (packet_write_cycle[eject_log[i]] < left && packet_last_done_cycle[eject_log[i]] >= flag_rise[sem])
          fail($sformatf("%s: semaphore flag rose in cycle %0d before packet %0d was written", test_name,
                         flag_rise[sem], eject_log[i]));
    end
    clear_next = 16'h1 << sem;
    ticks(3);
    sem_sum[sem] = sem_sum[sem] - 32'(inc);
    cfg_write_reg(REG_SEM_TARGET + 6'(sem), 32'h0);
    check_sem_sums(test_name);
    check_status(0, 0, test_name);
  endtask

  // Multicast among barrier_wait streams
  task automatic claim_single(bit token, int delay, bit policy_static, int case_seed, output int waited,
                              output int bound);
    int list [$];
    int cases [$];
    int ids [$];
    int id;
    route_entry_t e;
    claim_setup(0, 1, policy_static, policy_static ? 15'o07000 : 15'o0, delay, 1 + case_seed % 3);
    rng_state = 32'h9e37_79b9 ^ 32'(case_seed * 7919);
    collect(list, 0, 1, 1'b1, -1, 1'b0);
    for (int p = XE; p <= YM; p++) begin
      if (p == YP)
        continue;
      select_cases(cases, list, p, -1, CASE_EJECT, -1, -1);
      feed_add(cases, p, 0);
    end
    select_cases(cases, list, LOC, -1, CASE_LINK, XE, 0);
    feed_add(cases, LOC, 0);
    feed_add(cases, LOC, 1);
    select_cases(cases, list, YP, -1, CASE_MULTICAST, XE, 0);
    if (cases.size() == 0 || feed_list[LOC * 2].size() == 0 || feed_list[XE * 2].size() == 0) begin
      fail($sformatf("%s: no multicast from yp or no streams at tile 0 row 1", test_name));
      waited = NEVER;
      bound = 0;
      return;
    end

    ticks(random_range(40, 80));
    e = route_table[cases[random_range(0, cases.size() - 1)]];
    id = new_packet(e, int'(entry_in_vc(e)), token, token ? 0 : VC_DEPTH - 1, 0, 1'b0, 4'd5, 16'd3);
    ids.push_back(id);
    stream_until_left(ids, 1000);
    feed_stop();
    drain(test_name, 3000);
    waited = check_claim_wait(id, delay, $sformatf("%s, %s, credit delay %0d, seed %0d", test_name,
                                                   policy_name(policy_static), delay,
                                                   case_seed));
    bound = claim_bound_last;
    check_sem_sums(test_name);
  endtask

  // Delay, policy and kind sweep
  task automatic run_claim_sweep();
    int delays [$];
    int waited;
    int bound;
    int met;
    int total;
    int worst_wait;
    int worst_bound;
    int policies [$];
    int kinds [$];
    delays = '{4, 6, 8, 10};
    policies = '{0, 1};
    kinds = '{0, 1};
    foreach (policies[policy]) begin
      foreach (delays[d]) begin
        foreach (kinds[kind]) begin
          met = 0;
          total = 0;
          worst_wait = 0;
          worst_bound = 1;
          for (int s = 1; s <= sweep_seeds; s++) begin
            claim_single(kind == 0, delays[d], policy == 1, s, waited, bound);
            total++;
            if (waited <= bound)
              met++;
            if (waited == NEVER || longint'(waited) * worst_bound > longint'(worst_wait) * bound) begin
              worst_wait = waited;
              worst_bound = bound;
            end
          end
          $display("%s: %-15s credit delay %2d, %-5s: %0d of %0d within W, worst wait %0d against W %0d", test_name,
                   policy_name(policy), delays[d], kind == 0 ? "token" : "write",
                   met, total, worst_wait, worst_bound);
        end
      end
    end
  endtask

  // Multicasts meeting on X+ VC 0 (finding G3)
  task automatic claim_group(int count, int delay, int case_seed, bit writers, output int worst_wait,
                             output int worst_bound, output int met);
    int list [$];
    int cases [$];
    int sources [$];
    int ids [$];
    int tile;
    int row;
    int x_plus;
    int waited;
    bit owned;
    string what;
    route_entry_t e;
    tile = count == 3 ? 0 : 2;
    row = count == 3 ? 1 : 3;
    x_plus = x_plus_port(tile);
    claim_setup(tile, row, 1'b0, 15'h0, delay, 1 + case_seed % 3);
    rng_state = 32'h9e37_79b9 ^ 32'(case_seed * 7919);
    collect(list, tile, row, 1'b1, -1, 1'b0);
    select_cases(cases, list, LOC, -1, CASE_LINK, x_plus, 0);
    feed_add(cases, LOC, 0);
    if (writers) begin
      select_cases(cases, list, XE, -1, CASE_EJECT, -1, -1);
      feed_add(cases, XE, 0);
      select_cases(cases, list, XW, 1, CASE_EJECT, -1, -1);
      feed_add(cases, XW, 1);
    end

    // One case per source
    sources.delete();
    for (int p = LOC; p <= YM; p++) begin
      if (p == XE || (p == XW && count == 3))
        continue;
      select_cases(cases, list, p, p == XW ? 0 : -1, CASE_MULTICAST, x_plus, 0);
      if (cases.size() == 0) begin
        fail($sformatf("%s: no multicast from %s for X+ VC 0 at tile %0d row %0d", test_name, port_name(p), tile,
                       row));
        return;
      end
      sources.push_back(cases[random_range(0, cases.size() - 1)]);
    end

    // Until loc owns X+ VC 0
    owned = 1'b0;
    for (int c = 0; c < 200 && !owned; c++) begin
      tick();
      foreach (receive_head_log[x_plus][i])
        if (packet_out_cycle[receive_head_log[x_plus][i]] == cyc && packet_port[receive_head_log[x_plus][i]] == LOC
            && packet_out_vc[receive_head_log[x_plus][i]] == 0)
          owned = 1'b1;
    end
    if (!owned)
      fail($sformatf("%s: no unicast from loc took X+ VC 0", test_name));

    ids.delete();
    foreach (sources[i]) begin
      bit token;
      e = route_table[sources[i]];
      token = random_range(0, 1) == 0;
      ids.push_back(new_packet(e, entry_in(e) == LOC ? 1 : int'(entry_in_vc(e)), token, token ? 0 : VC_DEPTH - 1, 0,
                               1'b0, 4'(i), 16'd1));
    end
    stream_until_left(ids, 2000);
    feed_stop();
    drain(test_name, 3000);

    worst_wait = 0;
    worst_bound = 1;
    met = 0;
    foreach (ids[i]) begin
      what = $sformatf("%s, %0d multicasts, credit delay %0d, seed %0d", test_name, count, delay, case_seed);
      if (writers)
        what = {what, ", writes to the core"};
      waited = check_claim_wait(ids[i], delay, what);
      if (waited <= claim_bound_last)
        met++;
      if (waited == NEVER || longint'(waited) * worst_bound > longint'(worst_wait) * claim_bound_last) begin
        worst_wait = waited;
        worst_bound = claim_bound_last;
      end
    end
    check_sem_sums(test_name);
  endtask

  task automatic run_claim_groups();
    int delays [$];
    int worst_wait;
    int worst_bound;
    int met;
    int total;
    int group_worst;
    int group_bound;
    int group_met;
    int counts [$];
    delays = '{4, 6, 8, 10};
    counts = '{3, 4};
    foreach (counts[n]) begin
      foreach (delays[d]) begin
        total = 0;
        met = 0;
        worst_wait = 0;
        worst_bound = 1;
        for (int s = 1; s <= sweep_seeds; s++) begin
          claim_group(counts[n], delays[d], s, s % 2 == 0, group_worst, group_bound, group_met);
          total += counts[n];
          met += group_met;
          if (group_worst == NEVER || longint'(group_worst) * worst_bound > longint'(worst_wait) * group_bound) begin
            worst_wait = group_worst;
            worst_bound = group_bound;
          end
        end
        $display("%s: %0d multicasts for one X VC, credit delay %2d: %0d of %0d within W, worst wait %0d against W %0d",
                 test_name, counts[n], delays[d], met, total, worst_wait, worst_bound);
      end
    end
  endtask

  // Turn on X+ VC 0 (findings G2 and H3)
  task automatic run_claim_turn();
    int list [$];
    int cases [$];
    int start;
    int stop;
    int id;
    int arrival;
    int passes;
    int most;
    int between;
    int most_between;
    int last_unicast;
    int unicasts;
    int multicasts;
    int waited;
    int worst_wait;
    int worst_bound;
    int met;
    int checked;
    int crowded;
    int first_crowded;
    int passes_run [$];
    string heads;
    string extra;
    passes_run = '{0, 1, 2};
    foreach (passes_run[pass]) begin
      claim_setup(0, 1, 1'b0, 15'h0, 5, 1);
      collect(list, 0, 1, 1'b1, -1, 1'b0);
      heads = pass == 2 ? "multicasts before their span" : "unicasts";
      extra = pass == 1 ? " (unicasts on X+ VC 1 too)" : "";
      if (pass == 2) begin
        cases.delete();
        foreach (list[i])
          if (entry_in(route_table[list[i]]) == LOC && entry_category(route_table[list[i]]) == CAT_MC_FORWARD
              && entry_out(route_table[list[i]]) == XE && !entry_out_vc(route_table[list[i]]))
            cases.push_back(list[i]);
      end else begin
        select_cases(cases, list, LOC, -1, CASE_LINK, XE, 0);
      end
      feed_add(cases, LOC, 0);
      select_cases(cases, list, YP, -1, CASE_MULTICAST, XE, 0);
      feed_add(cases, YP, 0);
      select_cases(cases, list, YM, -1, CASE_MULTICAST, XE, 0);
      feed_add(cases, YM, 0);
      if (pass == 1) begin
        select_cases(cases, list, XW, 1, CASE_LINK, XE, 1);
        feed_add(cases, XW, 1);
      end
      receive_head_log[XE].delete();
      ticks(20);
      start = cyc;
      ticks(1500);
      stop = cyc;
      feed_stop();
      drain(test_name, 3000);

      most = 0;
      crowded = 0;
      first_crowded = -1;
      most_between = 0;
      between = 0;
      last_unicast = -1;
      unicasts = 0;
      multicasts = 0;
      checked = 0;
      met = 0;
      worst_wait = 0;
      worst_bound = 1;
      foreach (receive_head_log[XE][i]) begin
        id = receive_head_log[XE][i];
        if (packet_out_vc[id] != 0 || packet_out_cycle[id] - 2 < start || packet_out_cycle[id] - 2 >= stop)
          continue;
        if (packet_eject[id]) begin
          multicasts++;
          between++;
          waited = check_claim_wait(id, 5, $sformatf("%s, pass %0d", test_name, pass));
          checked++;
          if (waited <= claim_bound_last)
            met++;
          if (waited == NEVER || longint'(waited) * worst_bound > longint'(worst_wait) * claim_bound_last) begin
            worst_wait = waited;
            worst_bound = claim_bound_last;
          end
          continue;
        end
        unicasts++;
        if (last_unicast >= 0 && between > most_between)
          most_between = between;
        between = 0;
        last_unicast = id;

        // Multicasts passing this unicast
        arrival = packet_head_cycle[id] + 2;
        passes = 0;
        foreach (receive_head_log[XE][j]) begin
          int other;
          other = receive_head_log[XE][j];
          if (packet_eject[other] && packet_out_vc[other] == 0 && packet_out_cycle[other] - 2 >= arrival
              && packet_out_cycle[other] < packet_out_cycle[id])
            passes++;
        end
        if (passes > most)
          most = passes;
        if (passes > 1 && crowded == 0)
          first_crowded = id;
        if (passes > 1)
          crowded++;
      end
      if (crowded > 0)
        fail({$sformatf("%s, pass %0d: %0d %s from loc were passed by more than one multicast, ", test_name, pass,
                        crowded, heads),
              $sformatf("the first %0d from cycle %0d to %0d", first_crowded, packet_head_cycle[first_crowded] + 2,
                        packet_out_cycle[first_crowded] - 2)});
      $display("%s, pass %0d%s: X+ VC 0 took %0d %s from loc and %0d multicasts in %0d cycles", test_name, pass,
               extra, unicasts, heads, multicasts, stop - start);
      $display("%s, pass %0d: %s took %0d%% of the heads and %0d%% of the VC's capacity", test_name, pass, heads,
               unicasts + multicasts == 0 ? 0 : unicasts * 100 / (unicasts + multicasts),
               share_percent(XE, 0, LOC, start, stop, 5));
      $display("%s, pass %0d: at most %0d multicasts passed one waiting, %0d between two", test_name, pass, most,
               most_between);
      $display("%s, pass %0d: %0d of %0d multicasts within W, worst wait %0d against W %0d", test_name, pass, met,
               checked, worst_wait, worst_bound);
      if (unicasts < 20 || multicasts < 20)
        fail($sformatf("bench: %s, pass %0d: only %0d %s and %0d multicasts on X+ VC 0", test_name, pass,
                       unicasts, heads, multicasts));
    end
  endtask

  // Low-ranked claim under static priority (finding G1)
  task automatic claim_static_share(int part, bit with_token, output int share);
    int list [$];
    int cases [$];
    int tile;
    int row;
    int claimant;
    int x_plus;
    int token;
    int from;
    route_entry_t e;
    tile = part == 1 ? 2 : 0;
    row = part == 1 ? 3 : 1;
    claimant = part == 1 ? XW : YP;
    x_plus = x_plus_port(tile);
    claim_setup(tile, row, part != 2, part == 1 ? 15'o77077 : 15'o0, 5, 1);
    collect(list, tile, row, 1'b1, -1, 1'b0);
    for (int p = XE; p <= YM; p++) begin
      if (p == claimant)
        continue;
      select_cases(cases, list, p, -1, CASE_EJECT, -1, -1);
      feed_add_both(cases, p);
    end
    select_cases(cases, list, LOC, -1, CASE_LINK, x_plus, 0);
    feed_add_both(cases, LOC);
    select_cases(cases, list, claimant, claimant == XW ? 0 : -1, CASE_MULTICAST, x_plus, 0);
    if (cases.size() == 0) begin
      fail($sformatf("%s: no multicast from %s for X+ VC 0 at tile %0d row %0d", test_name, port_name(claimant), tile,
                     row));
      share = 0;
      return;
    end
    e = route_table[cases[0]];

    // A write on the token's VC first, so that round-robin serves the token last and its claim holds at the switch
    if (part == 2) begin
      select_cases(cases, list, claimant, int'(entry_in_vc(e)), CASE_EJECT, -1, -1);
      if (cases.size() > 0)
        void'(long_packet(route_table[cases[0]], int'(entry_in_vc(e)), 1'b0));
    end
    ticks(60);
    token = -1;
    if (with_token) begin
      token = new_packet(e, int'(entry_in_vc(e)), 1'b1, 0, 0, 1'b0, 4'd7, 16'd1);
      for (int c = 0; c < 20 && packet_head_cycle[token] == NEVER; c++)
        tick();
      from = packet_head_cycle[token] + 2;
    end else begin
      tick();
      from = cyc + 1;
    end
    while (cyc < from)
      tick();
    if (part == 2) begin
      cfg_write_reg(REG_CTRL, 32'h3);
      if (with_token && packet_out_cycle[token] != NEVER)
        fail($sformatf("bench: %s, part 2: the token left in cycle %0d, before CTRL.arb changed", test_name,
                       packet_out_cycle[token]));
      from = cyc;
    end
    ticks(900);
    share = share_percent(x_plus, 0, LOC, from + 10, cyc, 5);
    if (with_token && packet_out_cycle[token] != NEVER)
      fail($sformatf("bench: %s, part %0d: the token left in cycle %0d, inside the window", test_name, part,
                     packet_out_cycle[token]));
    feed_stop();
    drain(test_name, 3000);
    check_sem_sums(test_name);
  endtask

  // Top-ranked multicast above a low claim
  task automatic claim_above(bit token);
    int list [$];
    int cases [$];
    int ids [$];
    int sources [$];
    int low;
    int high;
    int waited;
    route_entry_t e;
    claim_setup(0, 1, 1'b1, 15'o07555, 5, 1);
    collect(list, 0, 1, 1'b1, -1, 1'b0);
    for (int p = XE; p <= XW; p++) begin
      select_cases(cases, list, p, -1, CASE_EJECT, -1, -1);
      feed_add_both(cases, p);
    end
    select_cases(cases, list, LOC, -1, CASE_LINK, XE, 0);
    feed_add_both(cases, LOC);
    ticks(40);

    // ym ranks below the writes, so its token only claims
    ids.delete();
    sources = '{YM, YP};
    foreach (sources[i]) begin
      select_cases(cases, list, sources[i], -1, CASE_MULTICAST, XE, 0);
      if (cases.size() == 0) begin
        fail($sformatf("%s: no multicast from %s for X+ VC 0 at tile 0 row 1", test_name, port_name(sources[i])));
        return;
      end
      e = route_table[cases[0]];
      ids.push_back(new_packet(e, int'(entry_in_vc(e)), i == 0 || token, i == 0 || token ? 0 : VC_DEPTH - 1, 0, 1'b0,
                               4'(i), 16'd1));
      ticks(60);
    end
    low = ids[0];
    high = ids[1];
    if (packet_out_cycle[low] != NEVER)
      fail($sformatf("bench: %s: the token from ym left in cycle %0d", test_name, packet_out_cycle[low]));
    ids.delete();
    ids.push_back(high);
    stream_until_left(ids, 1000);
    waited = check_claim_wait(high, 5, $sformatf("%s, %s from yp above a claim from ym", test_name,
                                                 token ? "token" : "write"));
    if (waited != NEVER)
      $display("%s: the %s from yp waited %0d cycles above the claim from ym, W %0d", test_name,
               token ? "token" : "write", waited, claim_bound_last);
    feed_stop();
    drain(test_name, 3000);
  endtask

  task automatic run_claim_static();
    int shares [2];
    int parts [$];
    int modes [$];
    parts = '{0, 1, 2};
    modes = '{0, 1};
    foreach (parts[part]) begin
      foreach (modes[with_token])
        claim_static_share(part, with_token == 1, shares[with_token]);
      $display("%s, part %0d: loc's unicasts took %0d%% of X+ VC 0 without the token and %0d%% with its claim",
               test_name, part, shares[0], shares[1]);
      if (shares[1] + SHARE_TOLERANCE < shares[0])
        fail($sformatf("%s, part %0d: loc's unicasts took %0d%% of X+ VC 0 while the token waited, %0d%% without it",
                       test_name, part, shares[1], shares[0]));
    end
    foreach (modes[token])
      claim_above(token == 1);
  endtask

  // Claim ended by ready and reset
  task automatic run_claim_end();
    int list [$];
    int writes [$];
    int unicasts [$];
    int multicasts [$];
    int write;
    int multicast;
    int claimed;
    int fall;
    int taken;
    int first;
    int id;
    int share;
    int ready_from;
    int parts [$];
    string ended;
    route_entry_t e;
    parts = '{0, 1};
    foreach (parts[part]) begin
      claim_setup(0, 1, 1'b0, 15'h0, 5, 1);
      collect(list, 0, 1, 1'b1, -1, 1'b0);
      select_cases(writes, list, XE, -1, CASE_EJECT, -1, -1);
      select_cases(unicasts, list, LOC, -1, CASE_LINK, XE, 0);
      select_cases(multicasts, list, YP, -1, CASE_MULTICAST, XE, 0);
      if (writes.size() == 0 || unicasts.size() == 0 || multicasts.size() == 0) begin
        fail($sformatf("%s: no cases at tile 0 row 1", test_name));
        return;
      end
      feed_add(unicasts, LOC, 0);
      ticks(40);

      // A unicast token behind an incomplete write holds loc, so the claim lasts
      core_block = 1'b1;
      write = long_packet(route_table[writes[0]], int'(entry_in_vc(route_table[writes[0]])), 1'b0);
      void'(new_packet(route_table[writes[0]], int'(entry_in_vc(route_table[writes[0]])), 1'b1, 0, 0, 1'b0, 4'd9,
                       16'd1));
      ticks(30);
      if (packet_write_cycle[write] == NEVER)
        fail($sformatf("bench: %s: the write ahead of the token was not written", test_name));
      e = route_table[multicasts[0]];
      multicast = long_packet(e, int'(entry_in_vc(e)), 1'b0);
      for (int c = 0; c < 20 && packet_head_cycle[multicast] == NEVER; c++)
        tick();
      claimed = packet_head_cycle[multicast] + 3;
      ticks(60);

      // Claim keeps loc off
      taken = heads_from(XE, 0, LOC, claimed, cyc);
      if (taken > 0)
        fail($sformatf("%s, part %0d: %0d unicasts from loc took X+ VC 0 while multicast %0d claimed it from cycle %0d",
                       test_name, part, taken, multicast, claimed));

      if (part == 0) begin
        partner_reset_begin(YP);
        tick();
        fall = cyc;
        ticks(12);
        partner_reset_end(YP);
      end else begin
        feed_stop();
        send_rate[LOC] = 0;
        reset_tile(0, 1, 3);
        reset_partners();
        cfg_write_reg(REG_CTRL, 32'h1);
        receive_min[XE] = 5;
        receive_max[XE] = 5;
        core_min = 1;
        core_max = 1;
        feed_add(unicasts, LOC, 0);
        fall = cyc;
      end

      // Unicasts after the claim
      ended = part == 0 ? "yp's ready fell" : "the reset";
      ticks(30);
      first = -1;
      foreach (receive_head_log[XE][i]) begin
        id = receive_head_log[XE][i];
        if (first < 0 && packet_port[id] == LOC && packet_out_cycle[id] > fall)
          first = id;
      end
      if (first < 0)
        fail($sformatf("%s, part %0d: no unicast from loc took X+ VC 0 within 30 cycles after %s in cycle %0d",
                       test_name, part, ended, fall));
      else begin
        ready_from = packet_head_cycle[first] + 2 > fall ? packet_head_cycle[first] + 2 : fall;
        if (packet_out_cycle[first] - 2 > ready_from + VC_DEPTH + 7)
          fail($sformatf("%s, part %0d: the first unicast from loc took X+ VC 0 in cycle %0d, %0d cycles after %s",
                         test_name, part, packet_out_cycle[first] - 2, packet_out_cycle[first] - 2 - fall, ended));
      end
      first = cyc;
      ticks(450);
      share = share_percent(XE, 0, LOC, first, cyc, 5);
      $display("%s, part %0d: loc's unicasts took %0d%% of X+ VC 0 after the claim ended", test_name, part, share);
      if (share < 100 - SHARE_TOLERANCE)
        fail($sformatf("%s, part %0d: loc's unicasts took only %0d%% of X+ VC 0 after the claim ended", test_name, part,
                       share));
      core_block = 1'b0;
      feed_stop();
      drain(test_name, 3000);
    end
  endtask

  task automatic wait_driven(int id, int limit);
    for (int c = 0; c < limit && packet_head_cycle[id] == NEVER; c++)
      tick();
  endtask

  task automatic wait_left(int id, int limit);
    for (int c = 0; c < limit && packet_out_cycle[id] == NEVER; c++)
      tick();
  endtask

  // Claim kept against an input VC that the X output ranks higher (round-robin)
  // At tile 0 every head from loc for xw (X-) leaves on VC 1. A unicast from loc VC 1 goes there first, so
  // that xw ranks loc VC 1 below every other input VC, and its receiver then holds the VC's credits. loc
  // VC 1's multicast claims xw VC 1 while it waits, and a multicast for that VC follows on another input.
  task automatic run_claim_hold();
    int list [$];
    int unicasts [$];
    int claimants [$];
    int cases [$];
    int ids [$];
    int sources [$];
    int source_vcs [$];
    int blocker;
    int claimant;
    int rival;
    int claimed;
    route_entry_t e;
    sources = '{LOC, XE, YP, YM};
    source_vcs = '{0, 0, 1, 0};
    foreach (sources[n]) begin
      claim_setup(0, 1, 1'b0, 15'h0, 5, 1);
      collect(list, 0, 1, 1'b1, -1, 1'b0);
      select_cases(unicasts, list, LOC, -1, CASE_LINK, XW, 1);
      select_cases(claimants, list, LOC, -1, CASE_MULTICAST, XW, 1);
      select_cases(cases, list, sources[n], source_vcs[n], CASE_MULTICAST, XW, 1);
      if (unicasts.size() == 0 || claimants.size() == 0 || cases.size() == 0) begin
        fail($sformatf("%s: no multicast from %s for xw VC 1 at tile 0 row 1", test_name, port_name(sources[n])));
        return;
      end
      ticks(20);

      receive_block[XW][1] = 1'b1;
      blocker = long_packet(route_table[unicasts[0]], 1, 1'b0);
      wait_left(blocker, 60);
      claimant = long_packet(route_table[claimants[random_range(0, claimants.size() - 1)]], 1, 1'b0);
      wait_driven(claimant, 60);
      claimed = packet_head_cycle[claimant] + 3;
      while (cyc < claimed + 2)
        tick();
      e = route_table[cases[random_range(0, cases.size() - 1)]];
      rival = long_packet(e, sources[n] == LOC ? 0 : int'(entry_in_vc(e)), 1'b0);
      wait_driven(rival, 60);
      ticks(12);
      if (packet_out_cycle[blocker] == NEVER || packet_out_cycle[claimant] != NEVER || packet_out_cycle[rival] != NEVER)
        fail($sformatf("bench: %s: xw VC 1 was not held while the multicasts arrived", test_name));

      receive_block[XW][1] = 1'b0;
      ids.delete();
      ids.push_back(claimant);
      ids.push_back(rival);
      stream_until_left(ids, 300);
      drain(test_name, 3000);
      if (packet_out_cycle[rival] < packet_out_cycle[claimant])
        fail({$sformatf("%s: multicast %0d from %s VC %0d took xw VC 1 in cycle %0d ", test_name, rival,
                        port_name(packet_port[rival]), packet_vc[rival], packet_out_cycle[rival] - 2),
              $sformatf("ahead of multicast %0d from loc VC 1, which claimed it from cycle %0d", claimant, claimed)});
      else
        $display("%s: loc VC 1 kept its claim against %s VC %0d, heads out in cycles %0d and %0d", test_name,
                 port_name(packet_port[rival]), packet_vc[rival], packet_out_cycle[claimant],
                 packet_out_cycle[rival]);
    end
  endtask

  // Reservation on a VC that another multicast claims (finding H2)
  // A write to the core stays outstanding, so the token that reserves the local output waits for it.
  // Under round-robin the token from yp and a multicast write from ym arrive in one cycle, after a yp
  // unicast has moved yp last at xe. xe then gives the claim to ym while the local output takes yp's
  // token. Under static priority the token comes first from ym at PRIO 0, and the write from yp at PRIO
  // 7 then takes the claim.
  task automatic run_reserve_claimed();
    int list [$];
    int writes [$];
    int passing [$];
    int tokens [$];
    int writers [$];
    int parts [$];
    int ids [$];
    int earlier;
    int write;
    int token;
    int writer;
    int credit;
    int limit;
    route_entry_t e;
    parts = '{0, 1};
    foreach (parts[part]) begin
      claim_setup(0, 1, part == 1, part == 1 ? 15'o07000 : 15'h0, 5, 1);
      collect(list, 0, 1, 1'b1, -1, 1'b0);
      select_cases(writes, list, XE, -1, CASE_EJECT, -1, -1);
      select_cases(passing, list, YP, -1, CASE_LINK, XE, -1);
      select_cases(tokens, list, part == 1 ? YM : YP, -1, CASE_MULTICAST, XE, 0);
      select_cases(writers, list, part == 1 ? YP : YM, -1, CASE_MULTICAST, XE, 0);
      if (writes.size() == 0 || passing.size() == 0 || tokens.size() == 0 || writers.size() == 0) begin
        fail($sformatf("%s: no cases at tile 0 row 1", test_name));
        return;
      end
      ticks(20);

      if (part == 0) begin
        e = route_table[passing[0]];
        earlier = long_packet(e, int'(entry_in_vc(e)), 1'b0);
        wait_left(earlier, 60);
      end

      // Write ahead of the token
      core_block = 1'b1;
      e = route_table[writes[0]];
      write = long_packet(e, int'(entry_in_vc(e)), 1'b0);
      for (int c = 0; c < 60 && packet_write_cycle[write] == NEVER; c++)
        tick();
      ticks(4);

      e = route_table[tokens[0]];
      token = new_packet(e, int'(entry_in_vc(e)), 1'b1, 0, 0, 1'b0, 4'd6, 16'd1);
      if (part == 1) begin
        wait_driven(token, 60);
        ticks(10);
      end
      e = route_table[writers[0]];
      writer = long_packet(e, int'(entry_in_vc(e)), 1'b0);
      wait_driven(writer, 60);
      if (part == 0 && packet_head_cycle[writer] != packet_head_cycle[token])
        fail($sformatf("bench: %s: the token and the write were driven in cycles %0d and %0d", test_name,
                       packet_head_cycle[token], packet_head_cycle[writer]));
      ticks(30);
      if (packet_out_cycle[token] != NEVER || packet_out_cycle[writer] != NEVER)
        fail($sformatf("%s, %s: a multicast left before the write ahead of the token was complete", test_name,
                       policy_name(part)));

      core_block = 1'b0;
      ids.delete();
      ids.push_back(token);
      ids.push_back(writer);
      stream_until_left(ids, 300);
      drain(test_name, 3000);

      // Granted in the cycle after the write's credit, out two cycles later
      credit = packet_last_done_cycle[write];
      limit = credit + 3;
      if (packet_out_cycle[token] == NEVER)
        fail($sformatf("%s, %s: the token from %s held the reservation and never left", test_name, policy_name(part),
                       port_name(packet_port[token])));
      else if (packet_out_cycle[token] > limit)
        fail($sformatf("%s, %s: the token from %s left in cycle %0d, after cycle %0d (write credit in cycle %0d)",
                       test_name, policy_name(part), port_name(packet_port[token]), packet_out_cycle[token], limit,
                       credit));
      if (packet_out_cycle[writer] < packet_out_cycle[token])
        fail($sformatf("%s, %s: the claimant from %s left in cycle %0d, ahead of the token's reservation", test_name,
                       policy_name(part), port_name(packet_port[writer]), packet_out_cycle[writer]));
      $display("%s, %s: write credit in cycle %0d, token out in cycle %0d, claimant out in cycle %0d", test_name,
               policy_name(part), credit, packet_out_cycle[token], packet_out_cycle[writer]);
      check_sem_sums(test_name);
    end
  endtask

  // First allocator cycle of a head that arrives in an empty VC (finding H5)
  // In the first part yp's multicast claims xe VC 0, which is free, while the core's buffer is full, and
  // a unicast from loc arrives at each cycle from the first one that the claim covers. In the second,
  // yp's multicast leaves, a unicast from ym waits in the turn while the VC refills, and a multicast or
  // a unicast from loc arrives at each cycle up to and past the refill. xe ranks loc above ym.
  task automatic run_claim_arrival();
    int list [$];
    int writes [$];
    int multicasts [$];
    int unicasts [$];
    int waiting [$];
    int late_multicasts [$];
    int ids [$];
    int claimant;
    int unicast;
    int late;
    int claimed;
    int left;
    int first;
    bit late_multicast;
    route_entry_t e;
    for (int offset = 1; offset <= 4; offset++) begin
      claim_setup(0, 1, 1'b0, 15'h0, 5, 1);
      collect(list, 0, 1, 1'b1, -1, 1'b0);
      select_cases(writes, list, XE, -1, CASE_EJECT, -1, -1);
      select_cases(multicasts, list, YP, -1, CASE_MULTICAST, XE, 0);
      select_cases(unicasts, list, LOC, -1, CASE_LINK, XE, 0);
      if (writes.size() == 0 || multicasts.size() == 0 || unicasts.size() == 0) begin
        fail($sformatf("%s: no cases at tile 0 row 1", test_name));
        return;
      end
      ticks(20);

      // Four writes fill the core's buffer
      core_block = 1'b1;
      for (int w = 0; w < 4; w++) begin
        e = route_table[writes[random_range(0, writes.size() - 1)]];
        void'(long_packet(e, int'(entry_in_vc(e)), 1'b0));
      end
      ticks(40);

      e = route_table[multicasts[0]];
      claimant = long_packet(e, int'(entry_in_vc(e)), 1'b0);
      wait_driven(claimant, 60);
      claimed = packet_head_cycle[claimant] + 3;
      while (cyc < packet_head_cycle[claimant] + offset - 1)
        tick();
      unicast = long_packet(route_table[unicasts[0]], 0, 1'b0);
      ticks(30);
      if (packet_out_cycle[claimant] != NEVER)
        fail($sformatf("bench: %s: the multicast left while the core's buffer was full", test_name));
      if (packet_out_cycle[unicast] != NEVER)
        fail({$sformatf("%s: unicast %0d from loc, driven in cycle %0d into an empty VC, took xe VC 0 ", test_name,
                        unicast, packet_head_cycle[unicast]),
              $sformatf("in cycle %0d while multicast %0d claimed it from cycle %0d", packet_out_cycle[unicast] - 2,
                        claimant, claimed)});
      core_block = 1'b0;
      ids.delete();
      ids.push_back(claimant);
      ids.push_back(unicast);
      stream_until_left(ids, 300);
      drain(test_name, 3000);
      if (packet_out_cycle[unicast] < packet_out_cycle[claimant])
        fail($sformatf("%s: unicast %0d from loc left in cycle %0d, ahead of the claimant %0d", test_name, unicast,
                       packet_out_cycle[unicast], claimant));
    end

    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 1; offset <= 8; offset++) begin
        late_multicast = kind == 0;
        claim_setup(0, 1, 1'b0, 15'h0, 5, 1);
        collect(list, 0, 1, 1'b1, -1, 1'b0);
        select_cases(multicasts, list, YP, -1, CASE_MULTICAST, XE, 0);
        select_cases(waiting, list, YM, -1, CASE_LINK, XE, 0);
        select_cases(unicasts, list, LOC, -1, CASE_LINK, XE, 0);
        select_cases(late_multicasts, list, LOC, -1, CASE_MULTICAST, XE, 0);
        if (multicasts.size() == 0 || waiting.size() == 0 || unicasts.size() == 0 || late_multicasts.size() == 0) begin
          fail($sformatf("%s: no cases at tile 0 row 1", test_name));
          return;
        end
        ticks(20);

        e = route_table[multicasts[0]];
        claimant = long_packet(e, int'(entry_in_vc(e)), 1'b0);
        wait_left(claimant, 60);
        left = packet_out_cycle[claimant];
        e = route_table[waiting[0]];
        unicast = long_packet(e, int'(entry_in_vc(e)), 1'b0);
        while (cyc < left + offset)
          tick();
        e = route_table[late_multicast ? late_multicasts[0] : unicasts[0]];
        late = long_packet(e, late_multicast ? 1 : 0, 1'b0);
        ids.delete();
        ids.push_back(unicast);
        ids.push_back(late);
        stream_until_left(ids, 300);
        drain(test_name, 3000);

        // Judged only where ym's unicast still waits in the late head's first allocator cycle
        first = packet_head_cycle[late] + 2;
        if (packet_head_cycle[unicast] + 2 >= first || packet_out_cycle[unicast] - 2 < first)
          continue;
        if (late_multicast && packet_out_cycle[late] < packet_out_cycle[unicast])
          fail({$sformatf("%s: multicast %0d from loc, first allocator cycle %0d, took xe VC 0 ", test_name, late,
                          first),
                $sformatf("ahead of unicast %0d from ym, which waited in the turn from cycle %0d", unicast,
                          packet_head_cycle[unicast] + 2)});
        if (!late_multicast && packet_out_cycle[late] - 2 == first)
          fail({$sformatf("%s: unicast %0d from loc took xe VC 0 in its first allocator cycle %0d, ", test_name, late,
                          first),
                $sformatf("while unicast %0d from ym waited in the turn", unicast)});
      end
    end
  endtask

  // Uncontended head latency and ejection throughput
  task automatic run_throughput();
    int list [$];
    int tile;
    int row;
    int id;
    int worst;
    int measured;
    int feeds [$];
    int feeds_west [$];
    int first_cycle;
    int last_cycle;
    int first_index;
    int last_index;
    tile = 0;
    row = 1;
    reset_tile(tile, row, 3);
    reset_partners();
    for (int p = 0; p < PORTS; p++) begin
      receive_min[p] = 1;
      receive_max[p] = 1;
    end
    core_min = 1;
    core_max = 1;
    collect(list, tile, row, 1'b0, -1, 1'b0);

    // One head at a time through an idle tile
    worst = 0;
    measured = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int out = 1; out < PORTS; out++) begin
        foreach (list[i]) begin
          route_entry_t e;
          e = route_table[list[i]];
          if (entry_in(e) == p && entry_out(e) == out && entry_category(e) == CAT_UNICAST) begin
            credit_log[p].delete();
            id = long_packet(e, int'(entry_in_vc(e)), 1'b0);
            wait_quiet(2);
            if (credit_log[p].size() == 0 || credit_log[p][0] != packet_head_cycle[id] + 3)
              fail($sformatf("credit for a head from %s came in cycle %0d, three cycles after cycle %0d expected",
                             port_name(p), credit_log[p].size() > 0 ? credit_log[p][0] : -1, packet_head_cycle[id]));
            if (packet_out_cycle[id] - packet_head_cycle[id] - 1 != 3)
              fail($sformatf("head from %s to %s took %0d edges from input to output link register", port_name(p),
                             port_name(out), packet_out_cycle[id] - packet_head_cycle[id] - 1));
            if (packet_out_cycle[id] - packet_head_cycle[id] - 1 > worst)
              worst = packet_out_cycle[id] - packet_head_cycle[id] - 1;
            measured++;
            break;
          end
        end
      end
    end
    if (measured < 10)
      fail($sformatf("head latency measured on only %0d port pairs", measured));
    $display("FIGURE head_latency_cycles %0d", worst);

    // Two inputs streaming maximum-length writes to the local output
    foreach (list[i]) begin
      route_entry_t e;
      e = route_table[list[i]];
      if (entry_in(e) == XE && entry_eject(e) && entry_category(e) == CAT_UNICAST)
        feeds.push_back(list[i]);
      if (entry_in(e) == XW && entry_eject(e) && entry_category(e) == CAT_UNICAST)
        feeds_west.push_back(list[i]);
    end
    if (feeds.size() == 0 || feeds_west.size() == 0)
      fail("no cases from both X links to the own tile");
    eject_log.delete();
    for (int n = 0; n < 200; n++) begin
      for (int v = 0; v < 2; v++) begin
        void'(long_packet(route_table[feeds[n % feeds.size()]], v, 1'b0));
        void'(long_packet(route_table[feeds_west[n % feeds_west.size()]], v, 1'b0));
      end
    end
    wait_quiet(4);
    first_index = 100;
    last_index = eject_log.size() - 100;
    first_cycle = packet_write_cycle[eject_log[first_index]];
    last_cycle = packet_write_cycle[eject_log[last_index]];
    $display("FIGURE eject_flits_per_kcycle %0d",
             (last_index - first_index) * VC_DEPTH * 1000 / (last_cycle - first_cycle));
    drain("throughput", 3000);
  endtask

  // Round-robin bound of the arbiters, which rank the input VCs: a waiting packet is passed over by at most eight
  // grants to other inputs at the local output and six at a link output (Design review, section Depth-2 round,
  // finding D3). The tile does not check the VC of a head from a link, so packets for the own core and packets
  // that turn into Y are sent on both VCs of every input.
  task automatic run_round_robin_bound();
    int list [$];
    int to_local [PORTS];
    int to_yp [PORTS][2];
    int latency_yp [PORTS];
    int id;
    int most_local;
    int most_yp;

    // Local output at tile 0 of row 1
    reset_tile(0, 1, 3);
    reset_partners();
    core_min = 1;
    core_max = 1;
    collect(list, 0, 1, 1'b0, -1, 1'b0);
    for (int p = 0; p < PORTS; p++)
      to_local[p] = -1;
    foreach (list[i])
      if (entry_category(route_table[list[i]]) == CAT_UNICAST && entry_eject(route_table[list[i]])
          && to_local[entry_in(route_table[list[i]])] < 0)
        to_local[entry_in(route_table[list[i]])] = list[i];
    for (int p = 0; p < PORTS; p++) begin
      if (to_local[p] < 0) begin
        fail($sformatf("%s: no case from %s to the own tile", test_name, port_name(p)));
        return;
      end
      id = long_packet(route_table[to_local[p]], 0, 1'b0);
      wait_quiet(2);
      latency_to_local[p] = packet_write_cycle[id] - packet_head_cycle[id];
    end

    // The core's writes take every write credit, so loc VC 0 was served last, and then every input VC waits
    grants_most = 0;
    core_block = 1'b1;
    for (int w = 0; w < 4 / (VC_DEPTH - 1); w++)
      void'(long_packet(route_table[to_local[LOC]], 0, 1'b0));
    ticks(30);
    eject_log.delete();
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < 2; v++)
        void'(long_packet(route_table[to_local[p]], v, 1'b0));
    ticks(40);
    core_block = 1'b0;
    drain($sformatf("%s: every input VC waiting for loc", test_name), 3000);
    void'(check_grants(eject_log, 1, latency_to_local, 8, 1'b0, "round-robin at loc, every input VC waiting"));

    // Streams on all ten input VCs
    core_max = 2;
    eject_log.delete();
    for (int n = 0; n < 30; n++)
      for (int p = 0; p < PORTS; p++)
        for (int v = 0; v < 2; v++)
          void'(long_packet(route_table[to_local[p]], v, 1'b0));
    drain($sformatf("%s: streams on every input VC to loc", test_name), 6000);
    void'(check_grants(eject_log, 1, latency_to_local, 8, 1'b0, "round-robin at loc, streams on every input VC"));
    most_local = grants_most;

    // yp at tile 3 of row 2, where ym VC 1 stays on VC 1 and every other input VC turns or enters on VC 0
    reset_tile(3, 2, 3);
    reset_partners();
    for (int p = 1; p < PORTS; p++) begin
      receive_min[p] = 1;
      receive_max[p] = 1;
    end
    collect(list, 3, 2, 1'b0, -1, 1'b0);
    for (int p = 0; p < PORTS; p++) begin
      to_yp[p][0] = -1;
      to_yp[p][1] = -1;
    end
    foreach (list[i]) begin
      route_entry_t e;
      e = route_table[list[i]];
      if (entry_category(e) == CAT_UNICAST && entry_out(e) == YP)
        for (int v = 0; v < 2; v++)
          if (to_yp[entry_in(e)][v] < 0 && (entry_in(e) != YM || int'(entry_in_vc(e)) == v))
            to_yp[entry_in(e)][v] = list[i];
    end
    foreach (to_yp[p]) begin
      if (p != YP && (to_yp[p][0] < 0 || to_yp[p][1] < 0)) begin
        fail($sformatf("%s: no cases from %s to yp on both VCs", test_name, port_name(p)));
        return;
      end
      latency_yp[p] = 0;
      if (p != YP) begin
        id = long_packet(route_table[to_yp[p][0]], 0, 1'b0);
        wait_quiet(2);
        latency_yp[p] = packet_out_cycle[id] - packet_head_cycle[id];
      end
    end

    // ym VC 0 is served last before yp VC 0 runs out of credits, so it waits behind the six other input VCs
    grants_most = 0;
    for (int p = LOC; p <= XW; p++)
      for (int v = 0; v < 2; v++) begin
        void'(long_packet(route_table[to_yp[p][v]], v, 1'b0));
        wait_quiet(2);
      end
    receive_block[YP][0] = 1'b1;
    void'(long_packet(route_table[to_yp[YM][0]], 0, 1'b0));
    wait_quiet(8);
    receive_head_log[YP].delete();
    for (int p = LOC; p <= XW; p++)
      for (int v = 0; v < 2; v++)
        void'(long_packet(route_table[to_yp[p][v]], v, 1'b0));
    void'(long_packet(route_table[to_yp[YM][0]], 0, 1'b0));
    ticks(40);
    receive_block[YP][0] = 1'b0;
    drain($sformatf("%s: every input VC waiting for yp", test_name), 3000);
    void'(check_grants(receive_head_log[YP], 0, latency_yp, 6, 1'b0, "round-robin at yp, every input VC waiting"));

    // Streams on both VCs of the four inputs
    receive_head_log[YP].delete();
    for (int n = 0; n < 30; n++)
      foreach (to_yp[p])
        if (p != YP)
          for (int v = 0; v < 2; v++)
            void'(long_packet(route_table[to_yp[p][v]], v, 1'b0));
    drain($sformatf("%s: streams on both VCs of four inputs to yp", test_name), 6000);
    void'(check_grants(receive_head_log[YP], 0, latency_yp, 6, 1'b0, "round-robin at yp, streams on every input VC"));
    most_yp = grants_most;
    $display("%s: a waiting packet was passed over by at most %0d grants to other inputs at loc and %0d at yp",
             test_name, most_local, most_yp);
  endtask

  // Local link: maximum-length writes to the own core on both loc VCs, with the core returning each write credit
  // in the next cycle (Design review, section Depth-2 round, finding D4). A VC can start its next packet
  // VC_DEPTH + 3 cycles after its last, since the credit of a flit driven in cycle c comes back in c + 3.
  task automatic run_local_link();
    int list [$];
    int to_local [$];
    int first_cycle;
    int first_flits;
    int measured;
    int expected;
    reset_tile(0, 1, 3);
    reset_partners();
    core_min = 1;
    core_max = 1;
    send_whole[LOC] = 1'b1;
    collect(list, 0, 1, 1'b0, LOC, 1'b0);
    foreach (list[i])
      if (entry_category(route_table[list[i]]) == CAT_UNICAST && entry_eject(route_table[list[i]])
          && entry_out(route_table[list[i]]) == NO_PORT)
        to_local.push_back(list[i]);
    if (to_local.size() == 0) begin
      fail($sformatf("%s: no case from loc to the own tile", test_name));
      return;
    end
    for (int n = 0; n < 1000; n++)
      void'(long_packet(route_table[to_local[n % to_local.size()]], n % 2, 1'b0));

    // Flits accepted over 2,000 cycles, after the streams have settled
    ticks(100);
    first_cycle = cyc;
    first_flits = sent_flits[LOC];
    ticks(2000);
    if (send_queue[LOC * 2 + 0].size() == 0 || send_queue[LOC * 2 + 1].size() == 0)
      fail($sformatf("bench: %s: the core ran out of packets before the measurement ended", test_name));
    measured = (sent_flits[LOC] - first_flits) * 1000 / (cyc - first_cycle);
    expected = 2 * VC_DEPTH * 1000 / (VC_DEPTH + 3);
    if (expected > 1000)
      expected = 1000;
    $display("FIGURE loc_flits_per_kcycle %0d", measured);
    if (measured < expected)
      fail($sformatf("%s: loc_in accepted %0d flits per 1,000 cycles, expected %0d", test_name, measured, expected));
    drain(test_name, 3000);
    check_status(0, 0, test_name);
  endtask

  // Link VC loop with data flits ahead of heads. Tile 3 of row 2 is at logical Y 1. The receivers return each
  // credit a fixed delay after its flit, three cycles on a Y link as a neighbouring row does, and five on a folded
  // X link, whose top stage adds a cycle each way. A VC then starts a packet VC_DEPTH + 2 + delay cycles after the
  // last one.
  localparam int Y_CREDIT_DELAY = 3;
  localparam int X_CREDIT_DELAY = 5;

  // One VC of a link output. A data flit that was in the tile in time leaves in the cycle after the flit before it.
  // A head leaves as soon as the VC's credits are back and the head has come through the pipeline, unless its
  // output carried another flit in that cycle or its input moved another flit in the cycle before.
  task automatic check_link_loop(int out, int vc, int delay, string what);
    bit output_busy [int];
    bit input_busy [int];
    int id;
    int last;
    int last_out;
    int last_due;
    int tail_due;
    int due;
    int previous;
    int gap;
    int gap_low;
    int gap_high;
    int gaps;
    int on_loop;
    int heads;
    int followed;
    int late_data;
    int late_heads;
    bit free_cycle;
    int loop;
    loop = VC_DEPTH + 2 + delay;

    // Flits on the output, and crossbar moves of every input as its credits show them
    foreach (receive_head_log[out][i]) begin
      id = receive_head_log[out][i];
      output_busy[packet_out_cycle[id]] = 1'b1;
      for (int k = 1; k < packet_expected_flits[id]; k++)
        output_busy[packet_flit_out_cycle[id][k]] = 1'b1;
    end
    for (int p = 0; p < PORTS; p++)
      foreach (credit_log[p][i])
        input_busy[credit_log[p][i] * PORTS + p] = 1'b1;

    gap_low = NEVER;
    gap_high = 0;
    gaps = 0;
    on_loop = 0;
    heads = 0;
    followed = 0;
    late_data = 0;
    late_heads = 0;
    last = -1;
    last_out = 0;
    last_due = 0;
    foreach (receive_head_log[out][i]) begin
      id = receive_head_log[out][i];
      if (packet_out_vc[id] != vc || packet_state_out[id] != ST_DONE)
        continue;

      // Head against the credit loop
      if (last >= 0) begin
        heads++;

        // Credit input register, grant register and output register after the last credit
        due = last_due + delay + 3;
        if (packet_head_cycle[id] + 4 <= due) begin
          gap = packet_out_cycle[id] - last_out;
          gaps++;
          if (gap == loop)
            on_loop++;
          if (gap < gap_low)
            gap_low = gap;
          if (gap > gap_high)
            gap_high = gap;
        end else begin
          due = packet_head_cycle[id] + 4;
        end
        free_cycle = 1'b0;
        for (int t = due; t < packet_out_cycle[id] && !free_cycle; t++)
          if (!output_busy.exists(t) && !input_busy.exists((t - 1) * PORTS + packet_port[id]))
            free_cycle = 1'b1;
        if (packet_out_cycle[id] < due || free_cycle) begin
          late_heads++;
          if (late_heads == 1)
            fail({$sformatf("%s: %s VC %0d head of packet %0d from %s in cycle %0d, ", what, port_name(out), vc,
                            id, port_name(packet_port[id]), packet_out_cycle[id]),
                  $sformatf("%0d cycles after the last head, which it could have followed after %0d",
                            packet_out_cycle[id] - last_out, due - last_out)});
        end
      end

      // Data flits against the flit before
      tail_due = packet_out_cycle[id];
      for (int k = 1; k < packet_expected_flits[id]; k++) begin
        previous = k == 1 ? packet_out_cycle[id] : packet_flit_out_cycle[id][k - 1];
        if (packet_flit_in_cycle[id][k] + 4 <= previous + 1) begin
          followed++;
          if (packet_flit_out_cycle[id][k] != previous + 1) begin
            late_data++;
            if (late_data == 1)
              fail($sformatf("%s: %s VC %0d flit %0d of packet %0d from %s in cycle %0d, %0d cycles after flit %0d",
                             what, port_name(out), vc, k, id, port_name(packet_port[id]),
                             packet_flit_out_cycle[id][k], packet_flit_out_cycle[id][k] - previous, k - 1));
          end
        end
        if (packet_flit_in_cycle[id][k] + 4 <= tail_due + 1)
          tail_due++;
        else
          tail_due = packet_flit_out_cycle[id][k];
      end
      last = id;
      last_out = packet_out_cycle[id];
      last_due = tail_due;
    end

    $display("%s: %s VC %0d heads %0d to %0d cycles apart, %0d of %0d at the loop of %0d; %0d data flits in time",
             what, port_name(out), vc, gap_low == NEVER ? 0 : gap_low, gap_high, on_loop, gaps, loop, followed);
    if (late_heads > 0)
      fail($sformatf("%s: %s VC %0d: %0d of %0d heads later than the credit loop allows", what, port_name(out),
                     vc, late_heads, heads));
    if (late_data > 0)
      fail($sformatf("%s: %s VC %0d: %0d of %0d data flits in time did not follow the flit before them", what,
                     port_name(out), vc, late_data, followed));
    if (gaps < 20 || followed < 20)
      fail($sformatf("bench: %s: %s VC %0d had only %0d waiting heads and %0d data flits in time", what,
                     port_name(out), vc, gaps, followed));
  endtask

  task automatic loop_setup();
    reset_tile(3, 2, 3);
    reset_partners();
    cfg_write_reg(REG_CTRL, 32'h1);
    for (int p = 1; p < PORTS; p++) begin
      receive_min[p] = p == YP || p == YM ? Y_CREDIT_DELAY : X_CREDIT_DELAY;
      receive_max[p] = receive_min[p];
    end
    core_min = 1;
    core_max = 1;
  endtask

  function automatic void loop_logs_clear();
    for (int p = 0; p < PORTS; p++) begin
      receive_head_log[p].delete();
      credit_log[p].delete();
    end
  endfunction

  // Two inputs meet on yp: the core writes to logical Y 2 on both loc VCs, which leave on yp VC 0, and ym brings
  // packets for logical Y 2 from beyond the dateline on VC 1, which stay on yp VC 1
  task automatic run_data_first_link();
    int list [$];
    int cases [$];
    int from_core [$];
    int from_ym [$];
    logic [31:0] head;
    loop_setup();
    send_whole[LOC] = 1'b1;
    collect(list, 3, 2, 1'b1, -1, 1'b0);
    select_cases(cases, list, LOC, -1, CASE_LINK, YP, 0);
    foreach (cases[i]) begin
      head = entry_head(route_table[cases[i]]);
      if (head[9:7] == 3'd2)
        from_core.push_back(cases[i]);
    end
    select_cases(cases, list, YM, 1, CASE_LINK, YP, 1);
    foreach (cases[i]) begin
      head = entry_head(route_table[cases[i]]);
      if (head[9:7] == 3'd2)
        from_ym.push_back(cases[i]);
    end
    if (from_core.size() == 0 || from_ym.size() == 0) begin
      fail($sformatf("bench: %s: no cases from loc and from ym VC 1 to logical Y 2", test_name));
      return;
    end

    loop_logs_clear();
    for (int n = 0; n < 80; n++) begin
      void'(long_packet(route_table[from_core[n % from_core.size()]], n % 2, 1'b0));
      void'(long_packet(route_table[from_ym[n % from_ym.size()]], 1, 1'b0));
    end
    drain(test_name, 3000);
    check_link_loop(YP, 0, Y_CREDIT_DELAY, test_name);
    check_link_loop(YP, 1, Y_CREDIT_DELAY, test_name);
  endtask

  // One input, two outputs: ym VC 0 streams through to yp while ym VC 1 streams to the own core, and then to xe
  task automatic run_data_first_input();
    int list [$];
    int to_yp [$];
    int other [$];
    string what;
    loop_setup();
    send_whole[YM] = 1'b1;
    collect(list, 3, 2, 1'b1, YM, 1'b0);
    select_cases(to_yp, list, YM, 0, CASE_LINK, YP, 0);
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 0)
        select_cases(other, list, YM, 1, CASE_EJECT, -1, -1);
      else
        select_cases(other, list, YM, 1, CASE_LINK, XE, 0);
      if (to_yp.size() == 0 || other.size() == 0) begin
        fail($sformatf("bench: %s: no cases from ym VC 0 to yp or from ym VC 1 to %s", test_name,
                       port_name(phase == 0 ? LOC : XE)));
        return;
      end
      loop_logs_clear();
      for (int n = 0; n < 60; n++) begin
        void'(long_packet(route_table[to_yp[n % to_yp.size()]], 0, 1'b0));
        void'(long_packet(route_table[other[n % other.size()]], 1, 1'b0));
      end
      what = $sformatf("%s, ym VC 1 to %s", test_name, port_name(phase == 0 ? LOC : XE));
      drain(what, 3000);
      check_link_loop(YP, 0, Y_CREDIT_DELAY, what);
      if (phase == 1)
        check_link_loop(XE, 0, X_CREDIT_DELAY, what);
    end
  endtask

  // Power virus: row-wide multicasts of alternating data on every input
  task automatic run_workload();
    int list [$];
    int feeds [8][$];
    int tile;
    int row;
    route_entry_t e;
    tile = 3;
    row = 2;
    reset_tile(tile, row, 3);
    reset_partners();
    for (int p = 0; p < PORTS; p++) begin
      receive_min[p] = 1;
      receive_max[p] = 1;
    end
    core_min = 1;
    core_max = 1;
    cfg_write_reg(REG_CTRL, 32'h5);
    collect(list, tile, row, 1'b1, -1, 1'b0);
    foreach (list[i]) begin
      e = route_table[list[i]];
      if (head_mcast(entry_head(e)) && head_mc_len(entry_head(e)) == 7
          && head_dest_x(entry_head(e)) == head_src_x(entry_head(e)))
        feeds[entry_in(e)].push_back(list[i]);
    end
    for (int p = 0; p < PORTS; p++)
      if (feeds[p].size() == 0)
        fail($sformatf("no row-wide multicast cases on %s", port_name(p)));
    while (cyc < 17000) begin
      for (int p = 0; p < PORTS; p++) begin
        if (send_queue[p * 2 + 0].size() + send_queue[p * 2 + 1].size() < 4 && feeds[p].size() > 0) begin
          e = route_table[feeds[p][random_range(0, feeds[p].size() - 1)]];
          void'(long_packet(e, entry_vc(e), 1'b1));
        end
      end
      tick();
    end
    drain("workload", 2500);
    $display("workload: %0d writes packets and %0d link packets delivered", delivered_local, delivered_out);
    $display("workload: %0d %0d %0d %0d %0d data flits on loc, xe, xw, yp, ym in %0d cycles", pattern_flits[LOC],
             pattern_flits[XE], pattern_flits[XW], pattern_flits[YP], pattern_flits[YM], cyc);
  endtask

  // Resets of single partners in mid-traffic
  task automatic run_reset_partner();
    int list [$];
    int tile;
    int row;
    int cut_before;
    int first;
    int expected_cycle;
    logic [31:0] data;
    tile = 1;
    row = 0;
    reset_tile(tile, row, 3);
    reset_partners();
    collect(list, tile, row, 1'b0, -1, 1'b0);
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        partner_late_ready[p] = round == 1;
        cut_before = cut_seen;
        cfg_write_reg(REG_STATUS, 32'h0);
        random_partners(60, 5, 6);
        shuffle(list);
        for (int n = 0; n < 150; n++)
          void'(new_packet(route_table[list[n]], entry_vc(route_table[list[n]]), 1'b0, random_range(0, VC_DEPTH - 1),
                           0, 1'b0, 4'h0, 16'h0));
        ticks(random_range(20, 60));
        partner_reset_begin(p);
        ticks(random_range(4, 12));
        partner_reset_end(p);

        // The partner's first packet after its release, in the first cycle it may send
        send_rate[p] = 100;
        first = -1;
        foreach (list[i])
          if (entry_in(route_table[list[i]]) == p && first < 0)
            first = new_packet(route_table[list[i]], entry_vc(route_table[list[i]]), 1'b0, VC_DEPTH - 1, 0, 1'b0,
                               4'h0, 16'h0);
        expected_cycle = cyc + (partner_late_ready[p] ? 3 : 2);
        ticks(6);
        if (packet_head_cycle[first] != expected_cycle)
          fail($sformatf("bench: first packet of the %s partner sent in cycle %0d, expected %0d", port_name(p),
                         packet_head_cycle[first], expected_cycle));
        drain($sformatf("reset of the %s partner", port_name(p)), 8000);
        cfg_read_reg(REG_STATUS, data);
        if (data[31:16] < 16'(cut_seen - cut_before) || data[15:0] != 16'h0)
          fail($sformatf("STATUS %h after the %s partner's reset, %0d cut packets seen", data, port_name(p),
                         cut_seen - cut_before));
      end
    end

    // Logical X 7 and Y 0 see VC 1 arrive only from the X+ and Y- sides, logical X 0 and Y 7 only from the others
    for (int place = 0; place < 2; place++) begin
      if (place == 1) begin
        tile = 0;
        row = 1;
        reset_tile(tile, row, 3);
        reset_partners();
        collect(list, tile, row, 1'b0, -1, 1'b0);
      end

      // A partner reset while the tile forwards one of its packets, on either VC and to every output, which the tile
      // then closes itself
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < 2; v++) begin
          int cuts;
          int tries;
          cuts = cut_seen;
          tries = 0;
          for (int o = 0; o < PORTS; o++) begin
            int from_port [$];
            int found;
            int id;
            from_port.delete();
            foreach (list[i])
              if (entry_in(route_table[list[i]]) == p && (p == LOC || int'(entry_in_vc(route_table[list[i]])) == v)
                  && (o == LOC ? entry_eject(route_table[list[i]]) && entry_out(route_table[list[i]]) == NO_PORT
                               : entry_out(route_table[list[i]]) == o))
                from_port.push_back(list[i]);
            if (from_port.size() == 0)
              continue;
            tries++;
            partner_late_ready[p] = (p + v + o) % 2 == 1;
            for (int attempt = 0; attempt < 2; attempt++) begin
              cfg_write_reg(REG_STATUS, 32'h0);
              cut_before = cut_seen;
              send_rate[p] = SLOW_RATE;
              for (int n = 0; n < 2; n++)
                void'(long_packet(route_table[from_port[random_range(0, from_port.size() - 1)]], v, 1'b0));
              found = 0;
              for (int c = 0; c < 300 && found == 0; c++) begin
                tick();
                id = send_current[p][v];
                if (id >= 0 && (packet_out_cycle[id] != NEVER || (o == LOC && cyc >= packet_head_cycle[id] + 5)))
                  found = 1;
              end
              if (found != 0) begin
                partner_reset_begin(p);
                ticks(random_range(3, 8));
                partner_reset_end(p);

                // The partner's next packet follows in its first possible cycle
                send_rate[p] = 100;
                void'(long_packet(route_table[from_port[random_range(0, from_port.size() - 1)]], v, 1'b0));
              end
              send_rate[p] = 100;
              drain($sformatf("reset of the %s partner in mid-packet on VC %0d to %s", port_name(p), v, port_name(o)),
                    8000);
              // A packet from the core to its own tile is closed toward a core in reset, so its cut is not seen
              if (p == LOC && o == LOC) begin
                cfg_read_reg(REG_STATUS, data);
                if (data[31:16] < 16'(cut_seen - cut_before) || data[15:0] != 16'h0)
                  fail($sformatf("STATUS %h after a reset of the core in mid-packet, %0d cut packets seen", data,
                                 cut_seen - cut_before));
              end else begin
                expect_reg(REG_STATUS, 32'hffff_ffff, {16'(cut_seen - cut_before), 16'h0},
                           $sformatf("STATUS after a reset of the %s partner in mid-packet", port_name(p)));
              end
            end
          end
          if (tries > 0 && cut_seen == cuts)
            fail($sformatf("bench: no packet from %s VC %0d was cut by its partner's reset", port_name(p), v));
        end
      end

      // A partner reset in the cycle after it sends a head, so the tile grants the head in the first cycle that it
      // sees the ready low. In its first reset cycle the partner still drives the flit of its output register, here
      // a head on the other VC, which the tile must drop.
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < 2; v++) begin
          int to_link [$];
          int id;
          to_link.delete();
          foreach (list[i])
            if (entry_in(route_table[list[i]]) == p && (p == LOC || int'(entry_in_vc(route_table[list[i]])) == v)
                && entry_out(route_table[list[i]]) != NO_PORT)
              to_link.push_back(list[i]);
          if (to_link.size() == 0)
            continue;
          partner_late_ready[p] = v == 1;
          send_rate[p] = 100;
          wait_quiet(8);
          cfg_write_reg(REG_STATUS, 32'h0);
          cut_before = cut_seen;
          id = long_packet(route_table[to_link[random_range(0, to_link.size() - 1)]], v, 1'b0);
          for (int c = 0; c < 20 && packet_head_cycle[id] == NEVER; c++)
            tick();
          partner_reset_begin(p);
          stray[p] = 1'b1;
          stray_vc[p] = v == 0 ? 1 : 0;
          tick();
          stray[p] = 1'b0;
          stray_vc[p] = -1;
          ticks(random_range(2, 7));
          partner_reset_end(p);
          drain($sformatf("reset of the %s partner just after a head on VC %0d", port_name(p), v), 8000);
          expect_reg(REG_STATUS, 32'hffff_ffff, {16'(cut_seen - cut_before), 16'h0},
                     $sformatf("STATUS after a reset of the %s partner just after a head", port_name(p)));
          if (!packet_cut[id])
            fail($sformatf("bench: the head from %s VC %0d sent just before its partner's reset was not closed",
                           port_name(p), v));
        end
      end

      // A neighbour reset while it takes a packet from the tile, whose rest the tile then discards
      for (int p = 1; p < PORTS; p++) begin
        for (int v = 0; v < 2; v++) begin
          int to_port [$];
          int found;
          int hits;
          to_port.delete();
          foreach (list[i])
            if (entry_out(route_table[list[i]]) == p && int'(entry_out_vc(route_table[list[i]])) == v)
              to_port.push_back(list[i]);
          if (to_port.size() == 0)
            continue;
          hits = 0;
          for (int attempt = 0; attempt < 4; attempt++) begin
            for (int q = 0; q < PORTS; q++)
              send_rate[q] = 25;
            for (int n = 0; n < 4; n++) begin
              int pick;
              pick = to_port[random_range(0, to_port.size() - 1)];
              void'(long_packet(route_table[pick], entry_vc(route_table[pick]), 1'b0));
            end
            found = 0;
            for (int c = 0; c < 300 && found == 0; c++) begin
              tick();
              if (receive_current[p][v] >= 0)
                found = 1;
            end
            if (found != 0) begin
              hits++;
              partner_reset_begin(p);
              ticks(random_range(3, 6));
              partner_reset_end(p);
            end
            for (int q = 0; q < PORTS; q++)
              send_rate[q] = 100;
            drain($sformatf("reset of the %s neighbour in mid-packet on VC %0d", port_name(p), v), 8000);
          end
          if (hits == 0)
            fail($sformatf("bench: the %s neighbour never held an open packet on VC %0d", port_name(p), v));
        end
      end
    end

    // A neighbour reset while it holds blocked flits of this tile
    for (int p = 1; p < PORTS; p++) begin
      int to_port [$];
      foreach (list[i])
        if (entry_out(route_table[list[i]]) == p)
          to_port.push_back(list[i]);
      receive_block[p][0] = 1'b1;
      receive_block[p][1] = 1'b1;
      for (int n = 0; n < 30; n++)
        void'(long_packet(route_table[to_port[n % to_port.size()]], entry_vc(route_table[to_port[n % to_port.size()]]),
                          1'b0));
      ticks(80);
      if (receive_free[p * 2 + 0].size() + receive_free[p * 2 + 1].size() == 0)
        fail($sformatf("%s receiver holds no flits before its reset", port_name(p)));
      partner_reset_begin(p);
      ticks(6);
      receive_block[p][0] = 1'b0;
      receive_block[p][1] = 1'b0;
      receive_min[p] = 3;
      receive_max[p] = 9;
      partner_reset_end(p);
      for (int n = 0; n < 30; n++)
        void'(long_packet(route_table[to_port[n % to_port.size()]], entry_vc(route_table[to_port[n % to_port.size()]]),
                          1'b0));
      drain($sformatf("reset of the %s neighbour holding blocked flits", port_name(p)), 8000);
    end
  endtask

  // Resets of the tile, alone and with one partner released before or after it
  task automatic run_reset_tile();
    int list [$];
    int tile;
    int row;
    int release_cycle;
    int first [PORTS];
    int expected_cycle;
    int acks;
    tile = 7;
    row = 6;
    reset_tile(tile, row, 3);
    reset_partners();
    collect(list, tile, row, 1'b0, -1, 1'b0);
    for (int p = -1; p < PORTS; p++) begin
      for (int offset = -4; offset <= 4; offset++) begin
        if (p < 0 && offset != 0)
          continue;
        if (p >= 0)
          partner_late_ready[p] = (offset + 4) % 3 == 0;
        random_partners(60, 4, 5);
        shuffle(list);
        for (int n = 0; n < 40; n++)
          void'(new_packet(route_table[list[n]], entry_vc(route_table[list[n]]), 1'b0, random_range(0, VC_DEPTH - 1),
                           0, 1'b0, 4'h0, 16'h0));
        ticks(random_range(10, 40));

        // Both in reset, then released offset cycles apart
        mark_lossy_all();
        for (int q = 0; q < PORTS; q++)
          window_until[q] = NEVER;
        rst_next = 1'b0;
        if (p >= 0)
          partner_reset_begin(p);
        release_cycle = cyc + 8;
        while (cyc < release_cycle + 8) begin
          if (cyc + 1 == release_cycle) begin
            rst_next = 1'b1;
            order_yx = 1'b0;
            arb_static = 1'b0;
            prio_value = '0;
            for (int i = 0; i < 16; i++)
              sem_sum[i] = 0;

            // One packet on every input, sent in the first cycle the rules allow
            for (int q = 0; q < PORTS; q++) begin
              first[q] = -1;
              foreach (list[i])
                if (entry_in(route_table[list[i]]) == q && first[q] < 0)
                  first[q] = new_packet(route_table[list[i]], entry_vc(route_table[list[i]]), 1'b0, VC_DEPTH - 1, 0,
                                        1'b0, 4'h0, 16'h0);
              send_rate[q] = 100;
            end
          end
          if (p >= 0 && cyc + 1 == release_cycle + offset)
            partner_reset_end(p);

          // Flits that no credit covers, while the tile is held in reset and in the cycle after, are dropped
          for (int q = 0; q < PORTS; q++)
            stray[q] = (cyc + 1 == release_cycle - 3 || cyc + 1 == release_cycle + 1) && !(q == p && partner_reset[q]);
          if (cyc + 1 == release_cycle + 2) begin
            acks = cfg_acks;
            cfg_next = 1'b1;
            cfg_next_write = 1'b1;
            cfg_next_addr = REG_PRIO;
            cfg_next_data = 32'h0000_1234 ^ 32'(offset + 8);
            prio_value = 15'h1234 ^ 15'(offset + 8);
            for (int q = 0; q < PORTS; q++)
              if (!(q == p && partner_reset[q]))
                window_until[q] = window_until[q] == NEVER || window_until[q] < cyc + 1 ? cyc + 1 : window_until[q];
          end
          tick();
        end
        for (int q = 0; q < PORTS; q++)
          stray[q] = 1'b0;
        if (cfg_acks != acks + 1)
          fail("write in the first cycle of cfg_rdy after a tile reset not acknowledged");
        expect_reg(REG_PRIO, 32'h7fff, {17'h0, prio_value}, "PRIO written in the first cycle of cfg_rdy");
        for (int q = 0; q < PORTS; q++) begin
          expected_cycle = release_cycle + 3;
          if (q == p && release_cycle + offset + 1 > expected_cycle)
            expected_cycle = release_cycle + offset + 1;
          if (q == p && partner_late_ready[p] && release_cycle + offset + 2 > expected_cycle)
            expected_cycle = release_cycle + offset + 2;
          if (first[q] >= 0 && packet_head_cycle[first[q]] != expected_cycle)
            fail($sformatf("bench: first packet on %s sent in cycle %0d, expected %0d", port_name(q),
                           packet_head_cycle[first[q]], expected_cycle));
        end
        drain($sformatf("tile reset, partner %s released %0d cycles after the tile", p < 0 ? "none" : port_name(p),
                        offset), 8000);
      end
    end
  endtask

  // One test of the run
  task automatic run_test(string name);
    int errors_before;
    int packets_before;
    test_name = name;
    errors_before = errors;
    packets_before = packets;
    dropped_expected = 0;
    cut_expected = 0;
    cut_seen = 0;
    copy_offset = NEVER;
    delivered_local = 0;
    delivered_out = 0;
    lost_packets = 0;
    for (int c = 0; c < 8; c++)
      category_done[c] = 0;
    cycle_limit = test_name == "workload" ? 20000 : cyc + 150000;

    case (test_name)
      "route_xy": run_route(1'b0);
      "route_yx": run_route(1'b1);
      "multicast": run_multicast();
      "semaphores": run_semaphores();
      "arbitration": run_arbitration();
      "backpressure": run_backpressure();
      "registers": run_registers();
      "malformed": run_malformed();
      "open_head": run_open_head(0, 1'b0);
      "open_head_vc1": run_open_head(1, 1'b0);
      "open_head_held": run_open_head(0, 1'b1);
      "barrier_wait": run_barrier_wait(LOC);
      "barrier_wait_yp": run_barrier_wait(YP);
      "barrier_wait_ym": run_barrier_wait(YM);
      "barrier_wait_late_credit": run_barrier_wait(LOC, late_credit_delay());
      "claim_sweep": run_claim_sweep();
      "claim_groups": run_claim_groups();
      "claim_turn": run_claim_turn();
      "claim_static": run_claim_static();
      "claim_end": run_claim_end();
      "claim_hold": run_claim_hold();
      "reserve_claimed": run_reserve_claimed();
      "claim_arrival": run_claim_arrival();
      "round_robin_bound": run_round_robin_bound();
      "local_link": run_local_link();
      "data_first_link": run_data_first_link();
      "data_first_input": run_data_first_input();
      "reset_partner": run_reset_partner();
      "reset_tile": run_reset_tile();
      "throughput": run_throughput();
      "workload": run_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d packets, %0d written to loc, %0d sent on links, %0d lost to resets, %0d cut, %0d cycles",
             test_name, packets - packets_before, delivered_local, delivered_out, lost_packets, cut_seen, cyc);
    if (errors == errors_before && packets == packets_before && test_name != "registers")
      fail("no packets were sent");
  endtask

  // Whole run, one test after another
  task automatic run();
    cyc = 0;
    errors = 0;
    packets = 0;
    cfg_acks = 0;
    cfg_request_cycle = -10;
    request_partners = 1'b0;
    request_mark_all = 1'b0;
    request_drain = 1'b0;
    rng_state = 32'h9e37_79b9 ^ 32'(seed * 7919);
    cycle_limit = 150000;

    route_entries = 0;
    while (route_entries < ROUTE_ENTRIES && route_table[route_entries] !== '1)
      route_entries++;
    sem_entries = 0;
    while (sem_entries < SEM_ENTRIES && sem_table[sem_entries] !== '1)
      sem_entries++;
    meet_entries = 0;
    while (meet_entries < MEET_ENTRIES && meet_table[meet_entries] !== '1)
      meet_entries++;
    if (route_entries < 1000 || sem_entries < 10 || meet_entries < 4)
      fail($sformatf("case tables missing or short: %0d route, %0d semaphore, %0d meeting entries", route_entries,
                     sem_entries, meet_entries));

    // Quiet pins and partners
    rst_next = 1'b0;
    rst_n = 1'b0;
    tile_index = 3'd0;
    row_id = 3'd1;
    loc_wr_credit = 1'b0;
    loc_sem_clear = '0;
    clear_next = '0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    cfg_next = 1'b0;
    flag_now = '0;
    for (int p = 0; p < PORTS; p++) begin
      in_valid[p] = 1'b0;
      in_head[p] = 1'b0;
      in_tail[p] = 1'b0;
      in_vc[p] = 1'b0;
      in_data[p] = '0;
      out_credit[p] = '0;
      peer_rdy[p] = 1'b1;
      partner_reset[p] = 1'b0;
      partner_reset_last[p] = 1'b0;
      partner_late_ready[p] = 1'b0;
      for (int i = 0; i < 4; i++)
        peer_history[p][i] = 1'b1;
      send_loaded[p] = 1'b0;
      receive_up[p] = 1'b0;
      send_current[p][0] = -1;
      send_current[p][1] = -1;
      receive_current[p][0] = -1;
      receive_current[p][1] = -1;
      request_partner_reset[p] = 1'b0;
      stray[p] = 1'b0;
      stray_vc[p] = -1;
    end
    for (int i = 0; i < 6; i++)
      rst_history[i] = 1'b0;
    for (int i = 0; i < 16; i++) begin
      flag_rise[i] = NEVER;
    end
    eject_current = -1;
    core_up = 1'b0;
    reset_partners();
    ticks(4);

    foreach (test_list[n]) begin
      // A later test starts with the tile held in reset, every partner idle and the random sequence reseeded
      if (n > 0) begin
        request_mark_all = 1'b1;
        for (int p = 0; p < PORTS; p++)
          window_until[p] = NEVER;
        rst_next = 1'b0;
        ticks(2);
        for (int p = 0; p < PORTS; p++) begin
          partner_reset[p] = 1'b0;
          partner_late_ready[p] = 1'b0;
          receive_head_log[p].delete();
          credit_log[p].delete();
        end
        reset_partners();
        active.delete();
        for (int s = 0; s < PORTS * 2 * PORTS; s++)
          stream[s].delete();
        eject_log.delete();
        rng_state = 32'h9e37_79b9 ^ 32'(seed * 7919);
      end
      run_test(test_list[n]);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // Every partner acts at the falling edge, on what the tile drove in this cycle
  always @(negedge clk) begin
    if (running) begin
      step();
      -> stepped;
    end
  end

  initial begin
    running = 1'b0;
    rst_n = 1'b0;
    tile_index = '0;
    row_id = '0;
    loc_wr_credit = 1'b0;
    loc_sem_clear = '0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    for (int p = 0; p < PORTS; p++) begin
      in_valid[p] = 1'b0;
      in_head[p] = 1'b0;
      in_tail[p] = 1'b0;
      in_vc[p] = 1'b0;
      in_data[p] = '0;
      peer_rdy[p] = 1'b1;
      if (p != LOC)
        out_credit[p] = '0;
    end
    // +test names one test or a list with commas between them
    if (!$value$plusargs("test=%s", test_name))
      test_name = "route_xy";
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          test_list.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      end
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("sweep_seeds=%d", sweep_seeds))
      sweep_seeds = 8;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("strap_fault=%s", strap_fault))
      strap_fault = "";
    strap_fault_cycle = -1;
    for (int i = 0; i < ROUTE_ENTRIES; i++)
      route_table[i] = '1;
    for (int i = 0; i < SEM_ENTRIES; i++)
      sem_table[i] = '1;
    for (int i = 0; i < MEET_ENTRIES; i++)
      meet_table[i] = '1;
    $readmemh("tests/cases/tile_route.hex", route_table);
    $readmemh("tests/cases/tile_sem.hex", sem_table);
    $readmemh("tests/cases/tile_sem_meet.hex", meet_table);
    $readmemh("tests/cases/tile_pos.hex", pos_table);
    running = 1'b1;
    run();
    $finish;
  end

endmodule
