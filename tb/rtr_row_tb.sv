// Self-checking testbench of rtr_row
module rtr_row_tb;
  import rtr_row_tb_pkg::*;
  import rtr_row_scoreboard::*;

  // Clock
  real period_ns = 0.8889;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Pins
  logic           rst_n = 1'b0;
  logic [2:0]     row_id = 3'd0;

  logic [7:0]     loc_in_valid;
  logic [7:0]     loc_in_head;
  logic [7:0]     loc_in_tail;
  logic [7:0]     loc_in_vc;
  logic [1023:0]  loc_in_data;
  logic [15:0]    loc_in_credit;
  logic [7:0]     loc_rdy;
  logic [7:0]     loc_peer_rdy;
  logic [7:0]     loc_wr_valid;
  logic [127:0]   loc_wr_addr;
  logic [1023:0]  loc_wr_data;
  logic [7:0]     loc_wr_credit;
  logic [127:0]   loc_sem_flag;
  logic [127:0]   loc_sem_clear;

  logic [7:0]     yp_in_valid;
  logic [7:0]     yp_in_head;
  logic [7:0]     yp_in_tail;
  logic [7:0]     yp_in_vc;
  logic [1023:0]  yp_in_data;
  logic [15:0]    yp_in_credit;
  logic [7:0]     yp_out_valid;
  logic [7:0]     yp_out_head;
  logic [7:0]     yp_out_tail;
  logic [7:0]     yp_out_vc;
  logic [1023:0]  yp_out_data;
  logic [15:0]    yp_out_credit;
  logic [7:0]     yp_rdy;
  logic [7:0]     yp_peer_rdy;

  logic [7:0]     ym_in_valid;
  logic [7:0]     ym_in_head;
  logic [7:0]     ym_in_tail;
  logic [7:0]     ym_in_vc;
  logic [1023:0]  ym_in_data;
  logic [15:0]    ym_in_credit;
  logic [7:0]     ym_out_valid;
  logic [7:0]     ym_out_head;
  logic [7:0]     ym_out_tail;
  logic [7:0]     ym_out_vc;
  logic [1023:0]  ym_out_data;
  logic [15:0]    ym_out_credit;
  logic [7:0]     ym_rdy;
  logic [7:0]     ym_peer_rdy;

  logic           ahb_hsel = 1'b0;
  logic [31:0]    ahb_haddr = '0;
  logic [1:0]     ahb_htrans = 2'b00;
  logic           ahb_hwrite = 1'b0;
  logic [2:0]     ahb_hsize = 3'd2;
  logic [31:0]    ahb_hwdata = '0;
  logic           ahb_hready;
  logic           ahb_hreadyout;
  logic           ahb_hresp;
  logic [31:0]    ahb_hrdata;

  logic           scan_en = 1'b0;
  logic [31:0]    scan_in = '0;
  logic [31:0]    scan_out;

  // The bench is the only master on the bus
  assign ahb_hready = ahb_hreadyout;

  rtr_row dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .row_id        (row_id),
    .loc_in_valid  (loc_in_valid),
    .loc_in_head   (loc_in_head),
    .loc_in_tail   (loc_in_tail),
    .loc_in_vc     (loc_in_vc),
    .loc_in_data   (loc_in_data),
    .loc_in_credit (loc_in_credit),
    .loc_rdy       (loc_rdy),
    .loc_peer_rdy  (loc_peer_rdy),
    .loc_wr_valid  (loc_wr_valid),
    .loc_wr_addr   (loc_wr_addr),
    .loc_wr_data   (loc_wr_data),
    .loc_wr_credit (loc_wr_credit),
    .loc_sem_flag  (loc_sem_flag),
    .loc_sem_clear (loc_sem_clear),
    .yp_in_valid   (yp_in_valid),
    .yp_in_head    (yp_in_head),
    .yp_in_tail    (yp_in_tail),
    .yp_in_vc      (yp_in_vc),
    .yp_in_data    (yp_in_data),
    .yp_in_credit  (yp_in_credit),
    .yp_out_valid  (yp_out_valid),
    .yp_out_head   (yp_out_head),
    .yp_out_tail   (yp_out_tail),
    .yp_out_vc     (yp_out_vc),
    .yp_out_data   (yp_out_data),
    .yp_out_credit (yp_out_credit),
    .yp_rdy        (yp_rdy),
    .yp_peer_rdy   (yp_peer_rdy),
    .ym_in_valid   (ym_in_valid),
    .ym_in_head    (ym_in_head),
    .ym_in_tail    (ym_in_tail),
    .ym_in_vc      (ym_in_vc),
    .ym_in_data    (ym_in_data),
    .ym_in_credit  (ym_in_credit),
    .ym_out_valid  (ym_out_valid),
    .ym_out_head   (ym_out_head),
    .ym_out_tail   (ym_out_tail),
    .ym_out_vc     (ym_out_vc),
    .ym_out_data   (ym_out_data),
    .ym_out_credit (ym_out_credit),
    .ym_rdy        (ym_rdy),
    .ym_peer_rdy   (ym_peer_rdy),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Loop bounds are variables because Verilator unrolls a constant loop with a copy of every task called
  // in it, which multiplies the build time.
  int tile_count = TILES;
  int party_count = PARTIES;

  // Run settings
  string test_name = "route_xy";
  int seed = 1;
  bit verbose = 0;
  bit exact = 1;
  int cycle = 0;
  int max_cycles = 200000;
  bit keep_feeding = 0;
  bit multicast_feed = 0;
  bit ahb_loop_done = 0;

  scoreboard sb = new();

  // Position strap
  // row_id reaches the tiles through paths timed as static, without hold checks, so it may change only at an
  // edge where the tiles are held in reset. The row's reset pipeline puts that three edges after rst_n was
  // sampled low. The history behind $past is not known before the fourth edge.
  string strap_fault = "";
  int strap_fault_edge = -1;

  row_id_held: assert property (@(posedge clk) cycle >= 4 && $past(rst_n, 3) === 1'b1 |-> $stable(row_id))
    else sb.fail($sformatf("strap: row_id changed to %0d while the tiles were out of reset", row_id));

  // Every input of the row is driven by the cycle engine alone. Verilator resumes a process waiting on the
  // clock before the flops of that edge, so its nonblocking writes would reach the row a cycle early.
  // Scenarios therefore schedule by edge: rst_n is low after edge rst_fall_at up to edge rst_rise_at, and
  // a partner is in reset after edge reset_from up to edge reset_until.
  int          rst_fall_at = -1;
  int          rst_rise_at = 7;
  int          reset_from [PARTIES];
  int          reset_until [PARTIES];
  bit          party_reset [PARTIES];

  logic        drv_valid [PARTIES];
  logic        drv_head [PARTIES];
  logic        drv_tail [PARTIES];
  logic        drv_vc [PARTIES];
  logic [127:0] drv_data [PARTIES];
  logic [1:0]  drv_credit [PARTIES];
  logic [15:0] drv_clear [TILES];

  // Outputs seen at the edge probe_edge
  int          probe_edge = -1;
  logic [7:0]  probe_wr_valid;
  logic [7:0]  probe_yp_valid;
  logic [7:0]  probe_ym_valid;

  // Reset timing; the partners ignore the pins until the power-on reset has acted
  bit          powered_up = 1'b0;
  bit          rst_prev = 1'b0;
  int          fall_edge = 0;
  int          rise_edge = -1000;

  // AHB master state
  typedef struct {
    bit          write;
    logic [31:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    int          accept_edge;
    int          done_edge;
  } ahb_op_t;

  ahb_op_t     ahb_ops[$];
  bit          ahb_busy = 0;
  bit          ahb_go = 0;
  bit          ahb_pipelined = 0;
  int          ahb_start_edge = 0;
  bit          ahb_running = 0;
  int          ahb_addr_op;
  int          ahb_data_op;
  int          ahb_next;
  bit          ahb_error_first;
  int          ahb_waits;

  // Pin mapping
  always_comb begin
    for (int t = 0; t < tile_count; t++) begin
      loc_in_valid[t] = drv_valid[3 * t + LOC];
      loc_in_head[t] = drv_head[3 * t + LOC];
      loc_in_tail[t] = drv_tail[3 * t + LOC];
      loc_in_vc[t] = drv_vc[3 * t + LOC];
      loc_in_data[128 * t +: 128] = drv_data[3 * t + LOC];
      loc_peer_rdy[t] = !party_reset[3 * t + LOC];
      loc_wr_credit[t] = drv_credit[3 * t + LOC][0];
      loc_sem_clear[16 * t +: 16] = drv_clear[t];

      yp_in_valid[t] = drv_valid[3 * t + YP];
      yp_in_head[t] = drv_head[3 * t + YP];
      yp_in_tail[t] = drv_tail[3 * t + YP];
      yp_in_vc[t] = drv_vc[3 * t + YP];
      yp_in_data[128 * t +: 128] = drv_data[3 * t + YP];
      yp_peer_rdy[t] = !party_reset[3 * t + YP];
      yp_out_credit[2 * t +: 2] = drv_credit[3 * t + YP];

      ym_in_valid[t] = drv_valid[3 * t + YM];
      ym_in_head[t] = drv_head[3 * t + YM];
      ym_in_tail[t] = drv_tail[3 * t + YM];
      ym_in_vc[t] = drv_vc[3 * t + YM];
      ym_in_data[128 * t +: 128] = drv_data[3 * t + YM];
      ym_peer_rdy[t] = !party_reset[3 * t + YM];
      ym_out_credit[2 * t +: 2] = drv_credit[3 * t + YM];
    end
  end

  function automatic bit all_rdy(bit level);
    return (loc_rdy == {8{level}}) && (yp_rdy == {8{level}}) && (ym_rdy == {8{level}});
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (sb.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", sb.errors, test_name);
    end
    $finish;
  endtask

  // Reset timing at the pins
  function automatic void check_reset_timing(int e);
    if (!rst_n && rst_prev) fall_edge = e;
    if (rst_n && !rst_prev) rise_edge = e;
    if (!rst_n && e >= fall_edge + 3 && !all_rdy(1'b0)) sb.fail("rdy high while the tiles are in reset");
    if (rst_n && e >= rise_edge && e <= rise_edge + 3 && e >= fall_edge + 3 && !all_rdy(1'b0)) begin
      sb.fail($sformatf("rdy high %0d cycles after rst_n rose", e - rise_edge));
    end
    if (rst_n && e == rise_edge + 4 && !all_rdy(1'b1)) begin
      sb.fail($sformatf("rdy not high 4 cycles after rst_n rose (loc %02h yp %02h ym %02h)", loc_rdy, yp_rdy, ym_rdy));
    end
    if (e > fall_edge && e <= ((rise_edge > fall_edge) ? rise_edge : e) && !ahb_hreadyout) begin
      sb.fail("ahb_hreadyout low during reset");
    end

    // No flit or credit from the cycle after the tiles enter reset until the first cycle they may send
    if (e >= fall_edge + 4 && (!rst_n || e <= rise_edge + 4)) begin
      if (loc_wr_valid != 0 || yp_out_valid != 0 || ym_out_valid != 0) begin
        sb.fail($sformatf("valid output %0d cycles after rst_n fell", e - fall_edge));
      end
      if (loc_in_credit != 0 || yp_in_credit != 0 || ym_in_credit != 0) begin
        sb.fail($sformatf("credit output %0d cycles after rst_n fell", e - fall_edge));
      end
    end
    rst_prev = rst_n;
  endfunction

  // Cycle engine: sample the pins, let every partner act, drive the next cycle
  always @(posedge clk) begin
    int e;
    int s;
    e = cycle;
    cycle <= cycle + 1;
    sb.now = e;
    check_reset_timing(e);
    for (int t = 0; t < tile_count; t++) begin
      s = 3 * t + LOC;
      sb.rdy[s] = loc_rdy[t];
      sb.in_credit[s] = loc_in_credit[2 * t +: 2];
      sb.out_valid[s] = loc_wr_valid[t];
      sb.out_head[s] = 1'b0;
      sb.out_tail[s] = 1'b0;
      sb.out_vc[s] = 1'b0;
      sb.out_data[s] = loc_wr_data[128 * t +: 128];
      sb.wr_addr[t] = loc_wr_addr[16 * t +: 16];
      sb.flags[t] = loc_sem_flag[16 * t +: 16];

      s = 3 * t + YP;
      sb.rdy[s] = yp_rdy[t];
      sb.in_credit[s] = yp_in_credit[2 * t +: 2];
      sb.out_valid[s] = yp_out_valid[t];
      sb.out_head[s] = yp_out_head[t];
      sb.out_tail[s] = yp_out_tail[t];
      sb.out_vc[s] = yp_out_vc[t];
      sb.out_data[s] = yp_out_data[128 * t +: 128];

      s = 3 * t + YM;
      sb.rdy[s] = ym_rdy[t];
      sb.in_credit[s] = ym_in_credit[2 * t +: 2];
      sb.out_valid[s] = ym_out_valid[t];
      sb.out_head[s] = ym_out_head[t];
      sb.out_tail[s] = ym_out_tail[t];
      sb.out_vc[s] = ym_out_vc[t];
      sb.out_data[s] = ym_out_data[128 * t +: 128];
    end
    for (int p = 0; p < party_count; p++) sb.party_reset[p] = party_reset[p];
    if (e == probe_edge) begin
      probe_wr_valid = loc_wr_valid;
      probe_yp_valid = yp_out_valid;
      probe_ym_valid = ym_out_valid;
    end
    if (e == rst_fall_at) rst_n <= 1'b0;
    if (e == rst_rise_at) rst_n <= 1'b1;

    // Planted fault for the strap assertion (make strap-fails): bit 0 of row_id pulses for one cycle while the
    // tiles run
    if (strap_fault == "row_id" && e >= 300 && rst_n && e >= rise_edge + 8 && strap_fault_edge < 0) begin
      row_id <= row_id ^ 3'd1;
      strap_fault_edge = e;
    end else if (strap_fault_edge >= 0 && e == strap_fault_edge + 1) begin
      row_id <= row_id ^ 3'd1;
    end
    for (int p = 0; p < party_count; p++) begin
      if (e == reset_from[p]) party_reset[p] <= 1'b1;
      if (e == reset_until[p]) party_reset[p] <= 1'b0;
    end
    ahb_step(e);
    if (!rst_n && e >= 3 && all_rdy(1'b0)) powered_up = 1'b1;
    if (keep_feeding) sb.top_up(3, 1'b1, 1'b0);
    if (powered_up) sb.step(e);
    for (int p = 0; p < party_count; p++) begin
      drv_valid[p] <= sb.d_valid[p];
      drv_head[p] <= sb.d_head[p];
      drv_tail[p] <= sb.d_tail[p];
      drv_vc[p] <= sb.d_vc[p];
      if (sb.d_valid[p]) drv_data[p] <= sb.d_data[p];
      drv_credit[p] <= sb.d_credit[p];
    end
    for (int t = 0; t < tile_count; t++) drv_clear[t] <= sb.d_clear[t];
    if (e >= max_cycles) begin
      sb.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, e));
      finish_run();
    end
    if (sb.errors >= 20) finish_run();
  end

  // AHB-Lite master
  task automatic ahb_drive_address(ahb_op_t op);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= op.addr;
    ahb_hwrite <= op.write;
    ahb_hsize <= op.size;
  endtask

  task automatic ahb_drive_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr <= $urandom();
    ahb_hwrite <= $urandom_range(1);
    ahb_hsize <= 3'd2;
  endtask

  // One edge of the master: ahb_ops run from ahb_start_edge on, each address phase overlapping the
  // previous data phase when ahb_pipelined is set
  task automatic ahb_step(int e);
    if (!ahb_running) begin
      if (ahb_go && e >= ahb_start_edge) begin
        ahb_running = 1'b1;
        ahb_data_op = -1;
        ahb_error_first = 1'b0;
        ahb_drive_address(ahb_ops[0]);
        ahb_addr_op = 0;
        ahb_next = 1;
      end
      return;
    end
    if (!ahb_hreadyout) begin
      ahb_waits++;
      if (ahb_waits == 400 && ahb_data_op >= 0) begin
        sb.fail($sformatf("AHB transfer at %08h not answered in 400 cycles", ahb_ops[ahb_data_op].addr));
      end
      if (ahb_data_op < 0) begin
        sb.fail("ahb_hreadyout low with no transfer in its data phase");
      end else if (ahb_hresp) begin
        if (ahb_error_first) sb.fail("first cycle of an ERROR response repeated");
        ahb_error_first = 1'b1;
      end else if (ahb_error_first) begin
        sb.fail("ERROR response dropped after its first cycle");
      end
      return;
    end
    if (ahb_data_op >= 0) begin
      ahb_ops[ahb_data_op].rdata = ahb_hrdata;
      ahb_ops[ahb_data_op].error = ahb_hresp;
      ahb_ops[ahb_data_op].done_edge = e;
      if (ahb_hresp && !ahb_error_first) sb.fail($sformatf("ERROR response at %08h without its first cycle", ahb_ops[ahb_data_op].addr));
      if (!ahb_hresp && ahb_error_first) sb.fail($sformatf("ERROR response at %08h cut after one cycle", ahb_ops[ahb_data_op].addr));
    end else if (ahb_hresp) begin
      sb.fail("HRESP high with no transfer in its data phase");
    end
    ahb_error_first = 1'b0;
    ahb_waits = 0;
    ahb_data_op = ahb_addr_op;
    if (ahb_data_op >= 0) begin
      ahb_ops[ahb_data_op].accept_edge = e;
      ahb_hwdata <= ahb_ops[ahb_data_op].write ? ahb_ops[ahb_data_op].wdata : $urandom();
    end
    if (ahb_next < ahb_ops.size() && (ahb_pipelined || ahb_data_op < 0)) begin
      ahb_drive_address(ahb_ops[ahb_next]);
      ahb_addr_op = ahb_next;
      ahb_next++;
    end else begin
      ahb_drive_idle();
      ahb_addr_op = -1;
    end
    if (ahb_addr_op < 0 && ahb_data_op < 0) begin
      ahb_running = 1'b0;
      ahb_go = 1'b0;
    end
  endtask

  function automatic void ahb_add(bit write, logic [31:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2);
    ahb_op_t op;
    op.write = write;
    op.addr = addr;
    op.size = size;
    op.wdata = wdata;
    op.rdata = '0;
    op.error = 1'b0;
    op.accept_edge = -1;
    op.done_edge = -1;
    ahb_ops.push_back(op);
  endfunction

  task automatic ahb_claim();
    while (ahb_busy) @(posedge clk);
    ahb_busy = 1'b1;
    ahb_ops.delete();
  endtask

  task automatic ahb_go_wait(bit pipelined, int start_edge);
    ahb_pipelined = pipelined;
    ahb_start_edge = start_edge;
    ahb_go = 1'b1;
    while (ahb_go) @(posedge clk);
  endtask

  task automatic ahb_write(logic [31:0] addr, logic [31:0] data);
    ahb_claim();
    ahb_add(1'b1, addr, data);
    ahb_go_wait(1'b0, 0);
    if (ahb_ops[0].error) sb.fail($sformatf("AHB write to %08h answered ERROR", addr));
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_read(logic [31:0] addr, output logic [31:0] data);
    ahb_claim();
    ahb_add(1'b0, addr, 0);
    ahb_go_wait(1'b0, 0);
    if (ahb_ops[0].error) sb.fail($sformatf("AHB read of %08h answered ERROR", addr));
    data = ahb_ops[0].rdata;
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_expect(logic [31:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      sb.fail($sformatf("%s: read %08h at %08h, expected %08h", what, data & mask, addr, expected & mask));
    end
  endtask

  task automatic set_ctrl(int tile, int new_order, int arb, int cg_force);
    logic [31:0] value;
    value = 32'(new_order | (arb << 1) | (cg_force << 2));
    ahb_write(tile_reg_addr(tile, REG_CTRL), value);
    ahb_expect(tile_reg_addr(tile, REG_CTRL), value, 32'h7, $sformatf("tile %0d CTRL", tile));
  endtask

  task automatic set_ctrl_all(int new_order, int arb, int cg_force);
    for (int t = 0; t < tile_count; t++) set_ctrl(t, new_order, arb, cg_force);
    sb.order = new_order;
  endtask

  task automatic set_prio(int tile, int loc_prio, int xe_prio, int xw_prio, int yp_prio, int ym_prio);
    logic [31:0] value;
    value = 32'(loc_prio | (xe_prio << 3) | (xw_prio << 6) | (yp_prio << 9) | (ym_prio << 12));
    ahb_write(tile_reg_addr(tile, REG_PRIO), value);
    ahb_expect(tile_reg_addr(tile, REG_PRIO), value, 32'h7FFF, $sformatf("tile %0d PRIO", tile));
  endtask

  task automatic set_target(int tile, int index, int target);
    ahb_write(tile_reg_addr(tile, REG_SEM_TARGET + index), 32'(target));
    sb.sem_target[tile][index] = target;
  endtask

  // Scenario helpers
  task automatic tick(int n);
    repeat (n) @(posedge clk);
  endtask

  // Waits until every packet is delivered and the outputs have been idle for a while
  task automatic drain(int limit);
    int idle;
    int start;
    idle = 0;
    start = cycle;
    while (idle < 48) begin
      @(posedge clk);
      idle = sb.quiet() ? idle + 1 : 0;
      if (cycle - start > limit) begin
        sb.fail($sformatf("traffic not delivered within %0d cycles, %0d packets open", limit, sb.open_set.size()));
        sb.report_open();
        finish_run();
      end
    end
  endtask

  // End-of-run checks
  task automatic check_station(int tile);
    for (int w = 0; w < 5; w++) begin
      ahb_expect(station_addr(tile, w), 32'(sb.station_base[tile][w] + sb.exp_station[tile][w]), 32'hFFFF_FFFF,
                 $sformatf("tile %0d station counter %0d", tile, w));
    end
  endtask

  task automatic check_status(int tile);
    logic [31:0] expected;
    expected = 32'((sb.exp_cut[tile] << 16) | sb.exp_dropped[tile]);
    ahb_expect(tile_reg_addr(tile, REG_STATUS), expected, 32'hFFFF_FFFF, $sformatf("tile %0d STATUS", tile));
  endtask

  task automatic check_semaphores(int tile);
    longint total;
    int expected;
    int events;
    for (int i = 0; i < 16; i++) begin
      total = sb.exp_sem[tile][i];
      if (sb.sem_target[tile][i] == 0) begin
        expected = (total > 65535) ? 65535 : int'(total);
        events = 0;
      end else begin
        expected = int'(total % sb.sem_target[tile][i]);
        events = int'(total / sb.sem_target[tile][i]);
      end
      if (total != 0 || sb.sem_target[tile][i] != 0) begin
        ahb_expect(tile_reg_addr(tile, REG_SEM_COUNT + i), 32'(expected), 32'hFFFF,
                   $sformatf("tile %0d SEM_COUNT %0d", tile, i));
      end
      if (sb.core_clears_flags && sb.flag_events[tile][i] != events) begin
        sb.fail($sformatf("tile %0d semaphore %0d: %0d flags, expected %0d", tile, i, sb.flag_events[tile][i], events));
      end
    end
  endtask

  task automatic final_checks();
    sb.check_credits();
    sb.check_receivers();
    if (sb.open_set.size() != 0) begin
      sb.fail($sformatf("%0d packets not delivered", sb.open_set.size()));
      sb.report_open();
    end
    if (exact) begin
      for (int t = 0; t < tile_count; t++) begin
        check_station(t);
        check_status(t);
        check_semaphores(t);
      end
    end
  endtask

  // Sends one packet into the idle row; a nonzero out_edge is the expected edge of its head at a Y output
  // after the edge that drove the head in
  task automatic latency(int party, packet pk, int out_edge);
    int id;
    int vc;
    if (party % 3 == YP) pk.dest_y = (sb.my_y - 2) & 7;
    pk.flits = 1;
    pk.kind = KIND_WRITE;
    id = sb.submit(pk);
    drain(200);
    pk = sb.packets[id];
    vc = pk.vc;
    if (out_edge == 0) begin
      $display("%s to %s: head out %0d cycles after it went in", party_name(party), party_name(pk.exit_party),
               pk.y_head_edge - pk.start_edge);
    end else begin
      if (pk.y_head_edge != pk.start_edge + out_edge) begin
        sb.fail($sformatf("%s to %s: head out %0d cycles after it went in, expected %0d", party_name(party),
                          party_name(pk.exit_party), pk.y_head_edge - pk.start_edge, out_edge));
      end
      if (sb.credit_edge[party][vc] != pk.start_edge + out_edge - 1) begin
        sb.fail($sformatf("%s: credit %0d cycles after the flit, expected %0d", party_name(party),
                          sb.credit_edge[party][vc] - pk.start_edge, out_edge - 1));
      end
    end
  endtask

  // Every tile sends to every tile of the row and to other rows; neighbour rows send through
  task automatic run_route(int new_order);
    row_id = (new_order == XY) ? 3'd1 : 3'd0;
    sb.my_y = logical_of(row_id);
    set_ctrl_all(new_order, (new_order == XY) ? 0 : 1, 0);
    if (new_order == YX) begin
      for (int t = 0; t < tile_count; t++) begin
        set_prio(t, $urandom_range(7), $urandom_range(7), $urandom_range(7), $urandom_range(7), $urandom_range(7));
      end
    end
    // Latency through an idle row: a credit in c + 3 and the flit out in c + 4 on one tile
    sb.partners(0, 0, 100, 0);
    latency(3 * 3 + LOC, sb.new_packet(3 * 3 + LOC, KIND_WRITE, 0, 0, logical_of(3), sb.my_y + 1, 0, 1), 5);
    latency(3 * 5 + YP, sb.y_packet(5, YP, 1'b0, 1'b0, 1'b0), 5);
    latency(3 * 0 + LOC, sb.new_packet(3 * 0 + LOC, KIND_WRITE, 0, 0, 1, sb.my_y - 1, 0, 1), 0);
    sb.partners(0, 3, 80, 10);

    // Row to row, every pair and every length
    for (int src = 0; src < tile_count; src++) begin
      for (int dst = 0; dst < tile_count; dst++) begin
        for (int f = 1; f <= DEPTH; f++) begin
          void'(sb.submit(sb.new_packet(3 * src + LOC, KIND_WRITE, 0, 0, logical_of(dst), sb.my_y, 0, f)));
        end
        void'(sb.submit(sb.new_packet(3 * src + LOC, KIND_TOKEN, 0, 0, logical_of(dst), sb.my_y, 0, 1)));
      end
    end

    // Out by the Y links: both directions, the four-hop tie and the dateline
    for (int src = 0; src < tile_count; src++) begin
      for (int x = 0; x < 8; x++) begin
        for (int distance = 1; distance < 8; distance++) begin
          if ((src + x + distance) % 3 == 0 || distance == 4) begin
            void'(sb.submit(sb.new_packet(3 * src + LOC, KIND_WRITE, 0, 0, x, sb.my_y + distance, 0, $urandom_range(1, DEPTH))));
          end
        end
      end
    end

    // In by the Y links, to this row and through it
    for (int t = 0; t < tile_count; t++) begin
      for (int i = 0; i < 12; i++) begin
        void'(sb.submit(sb.y_packet(t, YP, i % 2, 0, 1)));
        void'(sb.submit(sb.y_packet(t, YM, i % 2, 0, 1)));
      end
    end
    drain(30000);

    // Mixed traffic under backpressure
    sb.partners(0, 12, 60, 20);
    sb.random_traffic(600, 0, 1);
    drain(30000);
    final_checks();
  endtask

  // Spans of every length in both directions, malformed heads, then multicast through the Y links
  task automatic run_multicast();
    int x0;
    int offset;
    int len;
    row_id = 3'd3;
    sb.my_y = logical_of(row_id);
    sb.partners(0, 4, 80, 10);
    set_ctrl_all(XY, 0, 0);

    for (int src = 0; src < tile_count; src++) begin
      x0 = logical_of(src);
      for (int dir = 0; dir < 2; dir++) begin
        void'(sb.submit(sb.new_packet(3 * src + LOC, KIND_WRITE, 1, dir, x0, sb.my_y, 7, DEPTH)));
        void'(sb.submit(sb.new_packet(3 * src + LOC, KIND_TOKEN, 1, dir, x0, sb.my_y, 7, 1)));
        for (int i = 0; i < 6; i++) begin
          offset = $urandom_range(7);
          len = $urandom_range(7 - offset);
          void'(sb.submit(sb.new_packet(3 * src + LOC, KIND_WRITE, 1, dir, dir ? x0 - offset : x0 + offset, sb.my_y, len,
                                  $urandom_range(2, DEPTH))));
        end
      end
    end

    // Heads that the local input must drop or cut
    for (int src = 0; src < tile_count; src++) begin
      x0 = logical_of(src);
      void'(sb.submit(sb.new_packet(3 * src + LOC, 2 + src % 2, 0, 0, $urandom_range(7), sb.my_y, 0, 2)));
      void'(sb.submit(sb.new_packet(3 * src + LOC, KIND_TOKEN, 0, 0, $urandom_range(7), sb.my_y, 0, 2)));
      offset = $urandom_range(1, 7);
      void'(sb.submit(sb.new_packet(3 * src + LOC, KIND_WRITE, 1, src % 2, (src % 2) ? x0 - offset : x0 + offset, sb.my_y,
                              8 - offset, 2)));
      void'(sb.submit(sb.new_packet(3 * src + LOC, KIND_WRITE, 1, 0, x0, sb.my_y + 1 + src % 3, 2, 2)));
      void'(sb.submit(sb.new_packet(3 * src + LOC, KIND_WRITE, 0, 0, $urandom_range(7), sb.my_y, 0, DEPTH + 1 + src % 2)));
      void'(sb.submit(sb.new_packet(3 * src + LOC, KIND_WRITE, 1, 0, x0, sb.my_y, 3, DEPTH + 2)));
      sb.random_traffic(4, 1, 1);
    end

    // Enough drops at one tile to carry into bit 7 of STATUS.dropped
    for (int i = 0; i < 130; i++) begin
      void'(sb.submit(sb.new_packet(3 * 2 + LOC, 2 + i % 2, 0, 0, $urandom_range(7), sb.my_y, 0, 1 + i % DEPTH)));
    end
    drain(30000);
    for (int t = 0; t < tile_count; t++) begin
      check_status(t);
      ahb_write(tile_reg_addr(t, REG_STATUS), 0);
      sb.exp_dropped[t] = 0;
      sb.exp_cut[t] = 0;
    end

    // Under YX: from the Y links into this row, from this row to others, both arbitration policies
    for (int arb = 1; arb >= 0; arb--) begin
      set_ctrl_all(YX, arb, 0);
      for (int t = 0; t < tile_count; t++) begin
        x0 = logical_of(t);
        for (int i = 0; i < 4; i++) begin
          offset = (i == 0) ? 0 : $urandom_range(7);
          len = (i == 0) ? 7 : $urandom_range(7 - offset);
          void'(sb.submit(sb.y_multicast(t, (i % 2) ? YP : YM, $urandom_range(1), offset, len, (i == 3) ? 1 : DEPTH)));
        end
        void'(sb.submit(sb.new_packet(3 * t + LOC, KIND_WRITE, 1, t % 2, (t % 2) ? x0 - 2 : x0 + 2, sb.my_y + 1 + t % 7, 3,
                                DEPTH)));
        void'(sb.submit(sb.new_packet(3 * t + LOC, KIND_WRITE, 1, 1 - t % 2, x0, sb.my_y, 7, DEPTH)));
      end
      sb.random_traffic(200, 1, 1);
      drain(30000);
    end
    final_checks();
  endtask

  // Four inputs of one tile compete for its Y- output, then two multicast streams meet unicasts
  task automatic run_arbitration();
    int target;
    int out_party;
    int x0;
    int worst;
    int n;
    int ids[$];
    packet pk;
    row_id = 3'd6;
    sb.my_y = logical_of(row_id);
    target = 2;
    x0 = logical_of(target);
    out_party = 3 * target + YM;
    sb.partners(0, 0, 100, 0);

    for (int phase = 0; phase < 4; phase++) begin
      set_ctrl_all(XY, (phase == 3) ? 0 : 1, 0);
      case (phase)
        0: set_prio(target, 7, 0, 0, 0, 0);
        1: set_prio(target, 0, 0, 0, 0, 0);
        2: set_prio(target, 0, 3, 3, 7, 0);
        default: set_prio(target, 0, 0, 0, 0, 0);
      endcase
      sb.y_heads[out_party].delete();
      ids.delete();
      for (int i = 0; i < 24; i++) begin
        ids.push_back(sb.submit(sb.new_packet(3 * target + LOC, KIND_WRITE, 0, 0, x0, sb.my_y - 1, 0, DEPTH)));
        pk = sb.new_packet(3 * target + YP, KIND_WRITE, 0, 0, x0, sb.my_y - 1, 0, DEPTH);
        pk.src_y = sb.my_y + 1;
        pk.vc = 0;
        ids.push_back(sb.submit(pk));
        void'(sb.submit(sb.new_packet(3 * physical_of(x0 - 1) + LOC, KIND_WRITE, 0, 0, x0, sb.my_y - 1, 0, DEPTH)));
        void'(sb.submit(sb.new_packet(3 * physical_of(x0 + 1) + LOC, KIND_WRITE, 0, 0, x0, sb.my_y - 1, 0, DEPTH)));
      end
      drain(20000);

      // Static priority: the best-ranked input is never overtaken once its packet waits
      case (phase)
        0, 1: begin
          n = sb.overtaken(out_party, 3 * target + LOC, 8);
          if (n != 0) sb.fail($sformatf("static priority phase %0d: %0d heads overtook a waiting loc packet", phase, n));
        end
        2: begin
          n = sb.overtaken(out_party, 3 * target + YP, 8);
          if (n != 0) sb.fail($sformatf("static priority phase %0d: %0d heads overtook a waiting yp packet", phase, n));
        end
        default: begin
          worst = 0;
          foreach (ids[i]) begin
            n = sb.passed_by(out_party, ids[i], sb.packets[ids[i]].start_edge + 8);
            if (n > worst) begin
              worst = n;
              pk = sb.packets[ids[i]];
            end
          end
          $display("round-robin: at most %0d other grants while a packet waited", worst);
          if (worst > 4 && verbose) begin
            foreach (sb.y_heads[out_party][i]) begin
              packet h;
              h = sb.packets[sb.y_heads[out_party][i]];
              $display("  head %0d from %s VC %0d sent %0d out %0d", h.id, party_name(h.party), h.vc, h.start_edge, h.y_head_edge);
            end
          end
          if (worst > 4) begin
            sb.fail($sformatf("round-robin: %s on VC %0d, sent at edge %0d, left at edge %0d after %0d other grants",
                              sb.describe(pk), pk.vc, pk.start_edge, pk.y_head_edge, worst));
          end
        end
      endcase
    end

    // The two VCs of the local input take turns for Y-. A packet on loc VC 1 leaves by Y- and one on
    // loc VC 0 by Y+, then a packet on each loc VC waits for Y- behind a packet from yp whose credits
    // are held. VC 0 must leave first, whatever the input's last grant was.
    for (int t = 0; t < tile_count; t++) begin
      pk = sb.new_packet(3 * t + LOC, KIND_WRITE, 0, 0, logical_of(t), sb.my_y - 1, 0, DEPTH);
      pk.core_vc = 1;
      void'(sb.submit(pk));
    end
    drain(2000);
    for (int t = 0; t < tile_count; t++) begin
      pk = sb.new_packet(3 * t + LOC, KIND_WRITE, 0, 0, logical_of(t), sb.my_y + 1, 0, DEPTH);
      pk.core_vc = 0;
      void'(sb.submit(pk));
    end
    drain(2000);
    for (int t = 0; t < tile_count; t++) begin
      sb.stall[3 * t + YM] = 1'b1;
      pk = sb.new_packet(3 * t + YP, KIND_WRITE, 0, 0, logical_of(t), sb.my_y - 1, 0, DEPTH);
      pk.src_y = sb.my_y + 1;
      pk.vc = 0;
      void'(sb.submit(pk));
    end
    tick(30);
    ids.delete();
    for (int t = 0; t < tile_count; t++) begin
      for (int v = 0; v < 2; v++) begin
        pk = sb.new_packet(3 * t + LOC, KIND_WRITE, 0, 0, logical_of(t), sb.my_y - 1, 0, DEPTH);
        pk.core_vc = v;
        ids.push_back(sb.submit(pk));
      end
    end
    tick(30);
    for (int t = 0; t < tile_count; t++) begin
      sb.stall[3 * t + YM] = 1'b0;
      for (int v = 0; v < 2; v++) begin
        foreach (sb.rx_release[2 * (3 * t + YM) + v][j]) sb.rx_release[2 * (3 * t + YM) + v][j] = cycle + 1;
      end
    end
    drain(2000);
    for (int t = 0; t < tile_count; t++) begin
      if (sb.packets[ids[2 * t]].y_head_edge > sb.packets[ids[2 * t + 1]].y_head_edge) begin
        sb.fail($sformatf("tile %0d: loc VC 1 left by Y- again ahead of loc VC 0", t));
      end
    end

    // Two multicast streams need the local and X+ outputs of one tile while unicasts wait for X+
    target = physical_of(3);
    for (int arb = 0; arb < 2; arb++) begin
      set_ctrl_all(YX, arb, 0);
      set_prio(target, 7, 0, 0, 7, 0);
      ids.delete();
      multicast_feed = 1'b1;
      fork
        while (multicast_feed) begin
          if (sb.send_queue[3 * physical_of(1) + LOC].size() < 2) begin
            void'(sb.submit(sb.new_packet(3 * physical_of(1) + LOC, KIND_WRITE, 1, 0, 2, sb.my_y, 3, DEPTH)));
          end
          if (sb.send_queue[3 * target + YM].size() < 2) begin
            void'(sb.submit(sb.y_multicast(target, YM, 1'b0, 0, 2, DEPTH)));
          end
          tick(1);
        end
      join_none
      tick(100);
      for (int i = 0; i < 20; i++) begin
        ids.push_back(sb.submit(sb.new_packet(3 * target + LOC, KIND_WRITE, 0, 0, 5, sb.my_y, 0, DEPTH)));
        pk = sb.y_packet(target, YP, 1, 0, 0);
        pk.dest_x = 4;
        pk.flits = DEPTH;
        ids.push_back(sb.submit(pk));
      end
      tick(2000);
      n = 0;
      foreach (ids[i]) begin
        if (sb.open_set.exists(ids[i])) begin
          if (n == 0) begin
            sb.fail($sformatf("arbitration %0d: %s sent at edge %0d still waits behind multicast streams", arb,
                              sb.describe(sb.packets[ids[i]]), sb.packets[ids[i]].start_edge));
          end
          n++;
        end
      end
      if (n != 0) sb.fail($sformatf("arbitration %0d: %0d unicasts still wait behind multicast streams", arb, n));
      multicast_feed = 1'b0;
      drain(20000);
    end
    final_checks();
  endtask

  // Slow partners: credits from the Y links and the cores come back late or stop for a while
  task automatic run_backpressure();
    row_id = 3'd5;
    sb.my_y = logical_of(row_id);
    set_ctrl_all(YX, 0, 0);
    sb.partners(0, 30, 70, 10);
    for (int s = 0; s < party_count; s++) begin
      if (s % 4 == 0) sb.delay_max[s] = 2;
    end
    sb.random_traffic(700, 1, 1);
    tick(800);
    for (int s = 0; s < party_count; s += 5) sb.stall[s] = 1'b1;
    tick(600);
    for (int s = 0; s < party_count; s++) sb.stall[s] = 1'b0;
    for (int i = 0; i < 2 * party_count; i++) begin
      foreach (sb.rx_release[i][j]) begin
        if (sb.rx_release[i][j] > cycle + 40) sb.rx_release[i][j] = cycle + $urandom_range(5, 40);
      end
    end
    drain(40000);
    set_ctrl_all(XY, 1, 0);
    sb.partners(5, 20, 90, 0);
    sb.random_traffic(300, 0, 0);
    drain(40000);
    final_checks();
  endtask

  // Register map through the AHB slave
  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] addr;
    int t;
    int unused_words[5] = '{5, 9, 15, 48, 63};
    row_id = 3'd2;
    sb.my_y = logical_of(row_id);
    sb.partners(0, 3, 80, 10);

    // Reset values and positions
    for (t = 0; t < tile_count; t++) begin
      ahb_expect(tile_reg_addr(t, REG_CTRL), 0, 32'h7, $sformatf("tile %0d CTRL after reset", t));
      ahb_expect(tile_reg_addr(t, REG_PRIO), 0, 32'h7FFF, $sformatf("tile %0d PRIO after reset", t));
      ahb_expect(tile_reg_addr(t, REG_STATUS), 0, 32'hFFFF_FFFF, $sformatf("tile %0d STATUS after reset", t));
      value = 32'(logical_of(t) | (sb.my_y << 3) | ((t % 2 == 0) << 6));
      ahb_expect(tile_reg_addr(t, REG_POS), value, 32'h7F, $sformatf("tile %0d POS", t));
      for (int w = 0; w < 5; w++) begin
        ahb_expect(station_addr(t, w), 0, 32'hFFFF_FFFF, $sformatf("tile %0d station counter %0d after reset", t, w));
      end
    end

    // Write and read back every register of every tile
    for (t = 0; t < tile_count; t++) begin
      value = $urandom();
      ahb_write(tile_reg_addr(t, REG_CTRL), value & 32'h2);
      ahb_expect(tile_reg_addr(t, REG_CTRL), value & 32'h2, 32'h7, $sformatf("tile %0d CTRL", t));
      ahb_write(tile_reg_addr(t, REG_PRIO), value);
      ahb_expect(tile_reg_addr(t, REG_PRIO), value, 32'h7FFF, $sformatf("tile %0d PRIO", t));
      ahb_write(tile_reg_addr(t, REG_POS), ~value);
      ahb_expect(tile_reg_addr(t, REG_POS), 32'(logical_of(t) | (sb.my_y << 3) | ((t % 2 == 0) << 6)), 32'h7F,
                 $sformatf("tile %0d POS after a write", t));
      ahb_write(tile_reg_addr(t, REG_SEM_FLAGS), 32'hFFFF);
      ahb_expect(tile_reg_addr(t, REG_SEM_FLAGS), 0, 32'hFFFF, $sformatf("tile %0d SEM_FLAGS after a write", t));
      for (int i = 0; i < 16; i++) begin
        ahb_write(tile_reg_addr(t, REG_SEM_TARGET + i), 32'('h8000 + t * 257 + i * 13));
        ahb_write(tile_reg_addr(t, REG_SEM_COUNT + i), 32'(t * 1031 + i * 61 + 7));
      end
      for (int i = 0; i < 16; i++) begin
        ahb_expect(tile_reg_addr(t, REG_SEM_TARGET + i), 32'('h8000 + t * 257 + i * 13), 32'hFFFF,
                   $sformatf("tile %0d SEM_TARGET %0d", t, i));
        ahb_expect(tile_reg_addr(t, REG_SEM_COUNT + i), 32'(t * 1031 + i * 61 + 7), 32'hFFFF,
                   $sformatf("tile %0d SEM_COUNT %0d", t, i));
      end
      foreach (unused_words[i]) begin
        addr = tile_reg_addr(t, unused_words[i]);
        ahb_write(addr, 32'hFFFF_FFFF);
        ahb_expect(addr, 0, 32'hFFFF_FFFF, $sformatf("tile %0d unused word", t));
      end
      for (int w = 0; w < 8; w++) begin
        value = $urandom();
        ahb_write(station_addr(t, w), value);
        ahb_expect(station_addr(t, w), (w < 5) ? value : 0, 32'hFFFF_FFFF, $sformatf("tile %0d station word %0d", t, w));
      end
    end

    // Transfers that must be answered ERROR and change nothing
    for (int i = 0; i < 12; i++) begin
      t = $urandom_range(7);
      addr = tile_reg_addr(t, REG_PRIO);
      ahb_write(addr, 32'h2A5A);
      ahb_claim();
      case (i % 6)
        0: ahb_add(1'b1, addr, 32'h1, 3'd0);
        1: ahb_add(1'b1, addr, 32'h2, 3'd1);
        2: ahb_add(1'b1, addr, 32'h3, 3'd3);
        3: ahb_add(1'b1, addr | 32'(1 + i % 3), 32'h4, 3'd2);
        4: ahb_add(1'b0, addr, 0, 3'd1);
        default: ahb_add(1'b0, addr | 32'h2, 0, 3'd2);
      endcase
      ahb_go_wait(1'b0, 0);
      if (!ahb_ops[0].error) sb.fail($sformatf("transfer %0d with size %0d at %08h not answered ERROR", i,
                                            ahb_ops[0].size, ahb_ops[0].addr));
      ahb_busy = 1'b0;
      ahb_expect(addr, 32'h2A5A, 32'h7FFF, "PRIO after an ERROR transfer");
    end

    // Back-to-back transfers and ignored upper address bits
    for (int i = 0; i < 8; i++) begin
      t = $urandom_range(7);
      value = $urandom();
      ahb_claim();
      ahb_add(1'b1, tile_reg_addr(t, REG_PRIO) | 32'hABCD_0000, value);
      ahb_add(1'b0, tile_reg_addr(t, REG_PRIO) | 32'(i << 8), 0);
      ahb_add(1'b1, station_addr(t, i % 5) | 32'(($urandom_range(127)) << 5), ~value);
      ahb_add(1'b0, station_addr(t, i % 5) | 32'h5A5A_0000, 0);
      ahb_add(1'b0, tile_reg_addr(t, REG_PRIO), 0);
      ahb_add(1'b1, tile_reg_addr(t, REG_SEM_TARGET + i), value);
      ahb_add(1'b0, tile_reg_addr(t, REG_SEM_TARGET + i), 0);
      ahb_go_wait(1'b1, 0);
      foreach (ahb_ops[j]) if (ahb_ops[j].error) sb.fail($sformatf("pipelined transfer %0d answered ERROR", j));
      if (ahb_ops[1].rdata[14:0] !== value[14:0] || ahb_ops[4].rdata[14:0] !== value[14:0]) begin
        sb.fail($sformatf("pipelined PRIO read back %08h and %08h, expected %08h", ahb_ops[1].rdata, ahb_ops[4].rdata, value));
      end
      if (ahb_ops[3].rdata !== ~value) sb.fail($sformatf("pipelined station read back %08h, expected %08h", ahb_ops[3].rdata, ~value));
      if (ahb_ops[6].rdata[15:0] !== value[15:0]) sb.fail("pipelined SEM_TARGET read back wrong");
      ahb_busy = 1'b0;
    end

    // Clean state for the traffic part
    for (t = 0; t < tile_count; t++) begin
      ahb_write(tile_reg_addr(t, REG_CTRL), 0);
      ahb_write(tile_reg_addr(t, REG_PRIO), 0);
      for (int i = 0; i < 16; i++) begin
        ahb_write(tile_reg_addr(t, REG_SEM_TARGET + i), 0);
        ahb_write(tile_reg_addr(t, REG_SEM_COUNT + i), 0);
      end
      for (int w = 0; w < 5; w++) begin
        sb.station_base[t][w] = (w == 0 && t == 3) ? 64'hFFFF_FFF0 : $urandom();
        ahb_write(station_addr(t, w), 32'(sb.station_base[t][w]));
      end
    end
    sb.order = XY;

    // Semaphores with targets, counted by the flags that the cores see
    for (t = 0; t < tile_count; t++) begin
      for (int i = 0; i < 4; i++) set_target(t, i, 40 + 8 * i);
    end
    for (int i = 0; i < 320; i++) begin
      packet pk;
      pk = sb.new_packet(3 * $urandom_range(7) + LOC, KIND_TOKEN, $urandom_range(3) == 0, $urandom_range(1), 0, sb.my_y,
                      0, 1);
      pk.dest_x = $urandom_range(7);
      if (pk.mcast) pk.mc_len = $urandom_range(7 - (pk.mc_dir ? (logical_of(pk.party / 3) - pk.dest_x) & 7
                                                              : (pk.dest_x - logical_of(pk.party / 3)) & 7));
      pk.sem = $urandom_range(3);
      pk.inc = $urandom_range(1, 10);
      void'(sb.submit(pk));
    end

    // Saturation of a counter with no target
    for (int i = 0; i < 3; i++) begin
      packet pk;
      pk = sb.new_packet(3 * 5 + LOC, KIND_TOKEN, 0, 0, logical_of(6), sb.my_y, 0, 1);
      pk.sem = 9;
      pk.inc = 30000;
      void'(sb.submit(pk));
    end
    sb.random_traffic(250, 1, 0);

    // Registers in mid-traffic
    tick(100);
    for (int i = 0; i < 16; i++) begin
      t = $urandom_range(7);
      value = $urandom();
      ahb_claim();
      ahb_add(1'b1, tile_reg_addr(t, REG_SEM_TARGET + 12 + i % 4), value);
      ahb_add(1'b0, tile_reg_addr(t, REG_SEM_TARGET + 12 + i % 4), 0);
      ahb_go_wait(i % 2, 0);
      if (ahb_ops[1].rdata[15:0] !== value[15:0]) sb.fail("SEM_TARGET read back wrong in mid-traffic");
      ahb_busy = 1'b0;
      sb.sem_target[t][12 + i % 4] = value[15:0];
      ahb_read(station_addr(t, $urandom_range(4)), data);
    end
    drain(40000);
    final_checks();

    // SEM_FLAGS holds what loc_sem_flag shows while the core leaves the flags set
    sb.core_clears_flags = 1'b0;
    for (t = 0; t < tile_count; t++) begin
      for (int i = 0; i < 16; i++) begin
        set_target(t, i, (i % 3 == 0) ? 5 : 0);
        ahb_write(tile_reg_addr(t, REG_SEM_COUNT + i), 0);
      end
      for (int i = 0; i < 16; i += 2) begin
        packet pk;
        pk = sb.new_packet(3 * ((t + 1) % 8) + LOC, KIND_TOKEN, 0, 0, logical_of(t), sb.my_y, 0, 1);
        pk.sem = i;
        pk.inc = 5;
        void'(sb.submit(pk));
      end
    end
    drain(10000);
    for (t = 0; t < tile_count; t++) begin
      ahb_read(tile_reg_addr(t, REG_SEM_FLAGS), data);
      if (data[15:0] !== 16'h1041) sb.fail($sformatf("tile %0d SEM_FLAGS %04h, expected 1041", t, data[15:0]));
      if (loc_sem_flag[16 * t +: 16] !== 16'h1041) sb.fail($sformatf("tile %0d loc_sem_flag %04h", t, loc_sem_flag[16 * t +: 16]));
      for (int i = 0; i < 16; i += 2) begin
        ahb_expect(tile_reg_addr(t, REG_SEM_COUNT + i), (i % 3 == 0) ? 0 : 5, 32'hFFFF,
                   $sformatf("tile %0d SEM_COUNT %0d", t, i));
      end
    end
    sb.core_clears_flags = 1'b1;
    tick(6);
    for (t = 0; t < tile_count; t++) begin
      if (loc_sem_flag[16 * t +: 16] !== 0) sb.fail($sformatf("tile %0d loc_sem_flag %04h after loc_sem_clear", t, loc_sem_flag[16 * t +: 16]));
      ahb_expect(tile_reg_addr(t, REG_SEM_FLAGS), 0, 32'hFFFF, $sformatf("tile %0d SEM_FLAGS after loc_sem_clear", t));
    end
  endtask

  // AHB write and read back presented in the first cycle after rst_n rises, or after an erroneous
  // transfer there, which is answered at once
  task automatic first_cycle_access(int tile, int rise, bit error_first);
    logic [31:0] value;
    int w;
    value = $urandom() & 32'h7FFF;
    w = error_first ? 1 : 0;
    ahb_claim();
    if (error_first) ahb_add(1'b1, tile_reg_addr(tile, REG_PRIO), ~value, 3'd1);
    ahb_add(1'b1, tile_reg_addr(tile, REG_PRIO), value);
    ahb_add(1'b0, tile_reg_addr(tile, REG_PRIO), 0);
    ahb_go_wait(!error_first, rise - 1);
    if (ahb_ops[0].accept_edge != rise) begin
      sb.fail($sformatf("first-cycle transfer accepted at edge %0d, rst_n rose before edge %0d", ahb_ops[0].accept_edge, rise));
    end
    if (error_first && (!ahb_ops[0].error || ahb_ops[0].done_edge != rise + 2)) begin
      sb.fail($sformatf("first-cycle transfer of a halfword: error %0d after %0d cycles, expected ERROR after 2",
                        ahb_ops[0].error, ahb_ops[0].done_edge - rise));
    end
    if (ahb_ops[w].done_edge < rise + 4) begin
      sb.fail($sformatf("first-cycle write completed %0d cycles after reset, before the tiles were ready",
                        ahb_ops[w].done_edge - rise));
    end
    if (ahb_ops[w].error || ahb_ops[w + 1].error) sb.fail("first-cycle transfer answered ERROR");
    if (ahb_ops[w + 1].rdata[14:0] !== value[14:0]) begin
      sb.fail($sformatf("first-cycle write of PRIO lost: read %08h, wrote %08h", ahb_ops[w + 1].rdata, value));
    end
    if (verbose) $display("first-cycle write done %0d cycles after reset", ahb_ops[w].done_edge - rise);
    ahb_busy = 1'b0;
  endtask

  // Block reset in mid-traffic; partner p is released offset[p] cycles after rst_n (none if not reset)
  task automatic reset_with_partners(int low_cycles, int offset[PARTIES], bit reset_partner[PARTIES],
                                     int early, int ahb_tile, bit error_first);
    int base;
    int rise;
    int last;
    int assert_at[PARTIES];
    int first;
    packet pk;
    @(posedge clk);
    first = 0;
    last = 0;
    for (int s = 0; s < party_count; s++) begin
      assert_at[s] = (low_cycles + offset[s] - 2 < 0) ? low_cycles + offset[s] - 2 : 0;
      if (reset_partner[s] && assert_at[s] < first) first = assert_at[s];
      if (reset_partner[s] && offset[s] > last) last = offset[s];
    end

    // rst_n falls after edge base and rises after edge base + low_cycles
    base = cycle + 4 - first;
    rise = base + low_cycles + 1;
    rst_fall_at = base;
    rst_rise_at = base + low_cycles;
    for (int s = 0; s < party_count; s++) begin
      sb.win_start[s] = base + first;
      sb.win_end[s] = rise + 3;
      sb.source_end[s] = rise + 3;
      if (reset_partner[s]) begin
        reset_from[s] = base + assert_at[s];
        reset_until[s] = base + low_cycles + offset[s];
        if (offset[s] > 0) begin
          sb.win_end[s] = reset_until[s] + 6;
          sb.source_end[s] = reset_until[s];
        end
      end
    end
    if (early >= 0) begin
      pk = sb.new_packet(early, KIND_WRITE, 0, 0, logical_of((early / 3 + 3) % 8), sb.my_y, 0, DEPTH);
      pk.must_deliver = 1'b1;
      void'(sb.submit(pk));
      void'(sb.send_queue[early].pop_back());
      sb.early_packet = pk.id;
      sb.early_party = early;
      sb.early_edge = rise + 3;
    end
    fork
      first_cycle_access(ahb_tile, rise, error_first);
    join_none
    while (cycle <= rise + 8 || ahb_busy) tick(1);
    tick(1);
    if (early >= 0) begin
      if (pk.start_edge != rise + 3) sb.fail($sformatf("early head sent at edge %0d, wanted %0d", pk.start_edge, rise + 3));
      sb.early_party = -1;
    end
    for (int s = 0; s < party_count; s++) begin
      if ((!reset_partner[s] || offset[s] <= 0) && s != early) begin
        if (sb.load_edge[s] != rise + 4 || sb.first_head_edge[s] != rise + 4) begin
          sb.fail($sformatf("%s: credits loaded at edge %0d and first head at %0d, first possible %0d", party_name(s),
                         sb.load_edge[s], sb.first_head_edge[s], rise + 4));
        end
      end
    end
  endtask

  task automatic run_reset_block();
    int offset[PARTIES];
    bit reset_partner[PARTIES];
    int low_cycles;
    int early;
    row_id = 3'd4;
    sb.my_y = logical_of(row_id);
    exact = 0;
    sb.partners(0, 4, 100, 0);
    for (int i = 0; i < 14; i++) begin
      keep_feeding = 1'b1;
      tick($urandom_range(120, 260));
      low_cycles = 1 + i % 6;
      early = -1;
      for (int s = 0; s < party_count; s++) begin
        reset_partner[s] = (i != 9);
        offset[s] = (i < 9) ? i - 4 : $urandom_range(8) - 4;
      end
      if (i <= 4) early = 3 * ((i + 2) % 8) + LOC;
      if (verbose) $display("block reset %0d: %0d cycles low, partners offset %0d", i, low_cycles, offset[0]);
      reset_with_partners(low_cycles, offset, reset_partner, early, i % 8, i % 2);

      // Everything sent after the reset must arrive before the next one
      tick($urandom_range(60, 160));
      keep_feeding = 1'b0;
      drain(4000);
      sb.check_credits();
      sb.check_receivers();
    end
    final_checks();
  endtask

  // One partner at a time leaves and rejoins while the rest keep going
  task automatic run_reset_partner();
    int order_of[$];
    int s;
    int low_cycles;
    int base;
    logic [31:0] value;
    logic [31:0] data;
    int t;
    row_id = 3'd7;
    sb.my_y = logical_of(row_id);
    exact = 0;
    sb.partners(0, 5, 100, 0);
    keep_feeding = 1'b1;
    for (int p = 0; p < party_count; p++) order_of.push_back(p);
    order_of.shuffle();
    order_of.push_back(0);
    order_of.push_back(3 * 7 + YP);
    ahb_loop_done = 1'b0;
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          tick($urandom_range(20, 90));
          t = $urandom_range(7);
          value = $urandom();
          ahb_claim();
          ahb_add(1'b1, tile_reg_addr(t, REG_SEM_TARGET + i % 16), value);
          ahb_add(1'b0, tile_reg_addr(t, REG_SEM_TARGET + i % 16), 0);
          ahb_add(1'b0, station_addr(t, i % 5), 0);
          ahb_go_wait(i % 2, 0);
          if (ahb_ops[0].error || ahb_ops[1].error || ahb_ops[2].error) sb.fail("mid-traffic transfer answered ERROR");
          if (ahb_ops[1].rdata[15:0] !== value[15:0]) sb.fail("mid-traffic SEM_TARGET read back wrong");
          ahb_busy = 1'b0;
        end
        ahb_loop_done = 1'b1;
      end
    join_none
    foreach (order_of[i]) begin
      s = order_of[i];
      tick($urandom_range(60, 160));
      low_cycles = $urandom_range(2, 9);
      @(posedge clk);
      base = cycle + 2;
      sb.win_start[s] = base;
      sb.win_end[s] = base + low_cycles + 6;
      sb.source_end[s] = base + low_cycles;
      reset_from[s] = base;
      reset_until[s] = base + low_cycles;
      tick(low_cycles + 10);

      // The partner sends as soon as it has seen the row's ready after its own reset
      if (sb.load_edge[s] != base + low_cycles + 1 || sb.first_head_edge[s] != sb.load_edge[s]) begin
        sb.fail($sformatf("%s: credits loaded at edge %0d and first head at %0d after its reset, first possible %0d",
                          party_name(s), sb.load_edge[s], sb.first_head_edge[s], base + low_cycles + 1));
      end
    end
    keep_feeding = 1'b0;
    drain(20000);
    while (!ahb_loop_done) tick(1);
    final_checks();
  endtask

  // A packet that enters by a Y input on VC v and ends in this row or, through, leaves by the opposite Y
  // output; null where no path of the shorter way round gives that VC
  function automatic packet y_arrival(int tile, int port, int v, bit through);
    packet pk;
    int hops;
    int last;
    hops = -1;
    last = ((port == YM) ? 4 : 3) - through;
    for (int h = 1; h <= last; h++) begin
      if (hops < 0 && ((port == YM) ? (sb.my_y - h < 0) : (sb.my_y + h > 7)) == v[0]) hops = h;
    end
    if (hops < 0) return null;
    pk = sb.new_packet(3 * tile + port, KIND_WRITE, 0, 0, logical_of(tile),
                       through ? ((port == YM) ? sb.my_y + 1 : sb.my_y - 1) : sb.my_y, 0, DEPTH);
    pk.src_x = logical_of(tile);
    pk.src_y = ((port == YM) ? sb.my_y - hops : sb.my_y + hops) & 7;
    pk.vc = v;
    return pk;
  endfunction

  // Packet that a partner cuts: from the core it leaves by a Y output, on VC 1 after one X hop
  function automatic packet cut_source(int tile, int port, int v);
    packet pk;
    if (port != LOC) return y_arrival(tile, port, v, 1'b1);
    pk = sb.new_packet(3 * tile + LOC, KIND_WRITE, 0, 0, logical_of(tile) + v, v ? sb.my_y - 1 : sb.my_y + 1, 0, DEPTH);
    pk.core_vc = v;
    return pk;
  endfunction

  // Every partner of one kind sends heads on both VCs, holds their data flits and resets. The row closes each
  // cut packet with a zero tail on its own VC, counts it in STATUS.cut, and the same paths carry packets again.
  task automatic run_cut();
    int ports[3] = '{LOC, YM, YP};
    packet held[$];
    packet spans[$];
    packet nexts[$];
    packet pk;
    int s;
    int low_cycles;
    int base;
    int offset;
    int late_tails;
    sb.my_y = logical_of(row_id);
    set_ctrl_all(XY, 0, 0);
    sb.partners(0, 2, 100, 0);
    foreach (ports[i]) begin
      held.delete();
      for (int t = 0; t < tile_count; t++) begin
        for (int v = 0; v < 2; v++) begin
          pk = cut_source(t, ports[i], v);
          if (pk != null) begin
            pk.hold = 1'b1;
            void'(sb.submit(pk));
            held.push_back(pk);
          end
        end
      end
      tick(40);
      foreach (held[j]) begin
        if (held[j].y_head_edge < 0) sb.fail($sformatf("head of %s not out before its partner's reset", sb.describe(held[j])));
      end

      @(posedge clk);
      base = cycle + 2;
      low_cycles = $urandom_range(2, 6);
      for (int t = 0; t < tile_count; t++) begin
        s = 3 * t + ports[i];
        sb.win_start[s] = base;
        sb.win_end[s] = base + low_cycles + 6;
        sb.source_end[s] = base + low_cycles;
        reset_from[s] = base;
        reset_until[s] = base + low_cycles;
      end
      tick(low_cycles + 40);
      foreach (held[j]) begin
        sb.exp_cut[held[j].party / 3]++;
        if (held[j].y_tail_edge < 0 || !held[j].zero_tail) begin
          sb.fail($sformatf("%s cut by its partner's reset, not closed by a zero tail", sb.describe(held[j])));
        end
      end

      // The paths of the cut packets are free again
      for (int t = 0; t < tile_count; t++) begin
        for (int v = 0; v < 2; v++) begin
          for (int n = 0; n < 2; n++) begin
            pk = cut_source(t, ports[i], v);
            if (pk != null) void'(sb.submit(pk));
          end
        end
      end
      drain(4000);
    end

    // A cut packet's closing tail that waits for its output while the core sends again on the same VC: the
    // next packet keeps its own route. Under static priority a packet from ym takes the Y+ output in the
    // cycles after the cut, at one of several offsets. In the second round the core also cuts a multicast
    // on VC 0. Its closing tail is a multicast data flit and goes first, so at offset 0 the tail on VC 1
    // still waits when the next head on VC 1 has been written into the buffer.
    set_ctrl_all(XY, 1, 0);
    for (int t = 0; t < tile_count; t++) set_prio(t, 0, 0, 0, 0, 7);
    late_tails = 0;
    for (int round = 0; round < 8; round++) begin
      offset = round % 4;
      held.delete();
      spans.delete();
      nexts.delete();
      for (int t = 0; t < tile_count; t++) begin
        if (round >= 4) begin
          pk = sb.new_packet(3 * t + LOC, KIND_WRITE, 1, 0, logical_of(t), sb.my_y, 1, DEPTH);
          pk.core_vc = 0;
          pk.hold = 1'b1;
          void'(sb.submit(pk));
          spans.push_back(pk);
        end
        pk = sb.new_packet(3 * t + LOC, KIND_WRITE, 0, 0, logical_of(t), sb.my_y + 1, 0, DEPTH);
        pk.core_vc = 1;
        pk.hold = 1'b1;
        void'(sb.submit(pk));
        held.push_back(pk);
        pk = sb.new_packet(3 * t + LOC, KIND_WRITE, 0, 0, logical_of(t), sb.my_y + 1, 0, DEPTH);
        pk.core_vc = 1;
        void'(sb.submit(pk));
        nexts.push_back(pk);
      end
      tick(40);
      @(posedge clk);
      base = cycle + 2;
      for (int t = 0; t < tile_count; t++) begin
        pk = y_arrival(t, YM, 1, 1'b1);
        pk.not_before = base + offset;
        void'(sb.submit(pk));
        s = 3 * t + LOC;
        sb.win_start[s] = base;
        sb.win_end[s] = base + 7;
        sb.source_end[s] = base + 1;
        reset_from[s] = base;
        reset_until[s] = base + 1;
      end
      drain(4000);
      foreach (held[j]) begin
        sb.exp_cut[held[j].party / 3]++;
        if (held[j].y_tail_edge < 0 || !held[j].zero_tail) begin
          sb.fail($sformatf("%s cut by its partner's reset, not closed by a zero tail", sb.describe(held[j])));
        end
        if (held[j].y_tail_edge >= nexts[j].start_edge + 5) late_tails++;
      end

      // The write port drops the rest of a packet in progress when the core's ready falls, so the source core
      // gets no zero word. The next tile grants the span only after its own core is back, and writes it.
      foreach (spans[j]) begin
        sb.exp_cut[spans[j].party / 3]++;
        sb.exp_station[spans[j].party / 3][ST_LOC]--;
      end
    end

    // A tail seen at the pins five edges or more after the next head was driven was granted after that
    // head had been written. Without one the rounds above no longer test a head written behind a tail.
    if (late_tails == 0) sb.fail("cut: no closing tail left after the next head on its VC was written");
    final_checks();
  endtask

  // Moves the row to another strap. row_id changes while the tiles are held in reset, and everything that
  // the reset clears is expected at zero again.
  task automatic restrap(int new_row);
    int fall;
    @(posedge clk);
    fall = cycle + 1;
    rst_fall_at = fall;
    rst_rise_at = fall + 6;
    while (cycle < fall + 4) tick(1);
    row_id = 3'(new_row);
    sb.my_y = logical_of(row_id);
    while (cycle < rst_rise_at + 4 || !all_rdy(1'b1)) tick(1);
    tick(4);
    sb.order = XY;
    for (int t = 0; t < tile_count; t++) begin
      for (int w = 0; w < 5; w++) begin
        sb.exp_station[t][w] = 0;
        sb.station_base[t][w] = 0;
      end
      for (int i = 0; i < 16; i++) begin
        sb.exp_sem[t][i] = 0;
        sb.sem_target[t][i] = 0;
        sb.flag_events[t][i] = 0;
      end
      sb.exp_cut[t] = 0;
      sb.exp_dropped[t] = 0;
    end
  endtask

  // Y input of every tile with a packet on each VC for the opposite Y output, whose two VCs are held by
  // earlier packets from the same input. When both VCs come free in one cycle, the input VC that the output
  // served less recently must leave first.
  task automatic y_turns(int port);
    int out_party;
    int ids[TILES][2];
    int waited;
    bit out;
    for (int first = 0; first < 2; first++) begin
      for (int t = 0; t < tile_count; t++) sb.stall[3 * t + ((port == YP) ? YM : YP)] = 1'b1;
      for (int b = 0; b < 2; b++) begin
        for (int t = 0; t < tile_count; t++) ids[t][b] = sb.submit(y_arrival(t, port, first ^ b, 1'b1));
        waited = 0;
        out = 1'b0;
        while (!out && waited < 200) begin
          tick(1);
          waited++;
          out = 1'b1;
          for (int t = 0; t < tile_count; t++) out &= sb.packets[ids[t][b]].y_head_edge >= 0;
        end
        if (!out) sb.fail($sformatf("%s turns: held packets did not leave", (port == YP) ? "yp" : "ym"));
      end
      for (int t = 0; t < tile_count; t++) begin
        for (int v = 0; v < 2; v++) ids[t][v] = sb.submit(y_arrival(t, port, v, 1'b1));
      end
      tick(30);
      for (int t = 0; t < tile_count; t++) begin
        out_party = 3 * t + ((port == YP) ? YM : YP);
        sb.stall[out_party] = 1'b0;
        for (int v = 0; v < 2; v++) begin
          foreach (sb.rx_release[2 * out_party + v][j]) sb.rx_release[2 * out_party + v][j] = cycle + 1;
        end
      end
      drain(2000);
      for (int t = 0; t < tile_count; t++) begin
        if (sb.packets[ids[t][first]].y_head_edge >= sb.packets[ids[t][!first]].y_head_edge) begin
          sb.fail($sformatf("%s: VC %0d left at edge %0d, not ahead of VC %0d at edge %0d, though the output served it less recently",
                            party_name(3 * t + port), first, sb.packets[ids[t][first]].y_head_edge, !first,
                            sb.packets[ids[t][!first]].y_head_edge));
        end
      end
    end
  endtask

  // Y input of every tile with a whole packet on one VC for the opposite Y output, whose two VCs are held by
  // earlier packets. Only the packet's own VC gets its credits back, and a head on the other VC, for the VC that
  // stays held, is driven `offset` cycles later. At some offset that head is in the input register in the cycle
  // in which the packet's head leaves. The packet's data flit is then the only flit of the input that can move,
  // so it must leave right behind its head.
  task automatic y_head_beside(int port, int offset);
    int out_party;
    int held[TILES];
    int ids[TILES];
    int waited;
    int release_edge;
    bit out;
    packet pk;
    for (int full = 0; full < 2; full++) begin
      for (int t = 0; t < tile_count; t++) sb.stall[3 * t + ((port == YP) ? YM : YP)] = 1'b1;
      for (int v = 0; v < 2; v++) begin
        for (int t = 0; t < tile_count; t++) ids[t] = sb.submit(y_arrival(t, port, v, 1'b1));
        waited = 0;
        out = 1'b0;
        while (!out && waited < 200) begin
          tick(1);
          waited++;
          out = 1'b1;
          for (int t = 0; t < tile_count; t++) out &= sb.packets[ids[t]].y_head_edge >= 0;
        end
        if (!out) sb.fail($sformatf("%s beside: held packets did not leave", (port == YP) ? "yp" : "ym"));
      end
      for (int t = 0; t < tile_count; t++) held[t] = sb.submit(y_arrival(t, port, full, 1'b1));
      tick(30);

      @(posedge clk);
      release_edge = cycle + 4;
      for (int t = 0; t < tile_count; t++) begin
        pk = y_arrival(t, port, !full, 1'b1);
        pk.not_before = release_edge + offset;
        void'(sb.submit(pk));
        out_party = 3 * t + ((port == YP) ? YM : YP);
        sb.stall[out_party] = 1'b0;
        foreach (sb.rx_release[2 * out_party + full][j]) sb.rx_release[2 * out_party + full][j] = release_edge;
      end
      waited = 0;
      out = 1'b0;
      while (!out && waited < 100) begin
        tick(1);
        waited++;
        out = 1'b1;
        for (int t = 0; t < tile_count; t++) out &= sb.packets[held[t]].y_tail_edge >= 0;
      end
      for (int t = 0; t < tile_count; t++) begin
        pk = sb.packets[held[t]];
        if (pk.y_tail_edge != pk.y_head_edge + 1) begin
          sb.fail($sformatf("%s VC %0d, head beside at offset %0d: head left at edge %0d and data flit at edge %0d",
                            party_name(3 * t + port), full, offset, pk.y_head_edge, pk.y_tail_edge));
        end
        out_party = 3 * t + ((port == YP) ? YM : YP);
        foreach (sb.rx_release[2 * out_party + !full][j]) sb.rx_release[2 * out_party + !full][j] = cycle + 1;
      end
      drain(2000);
    end
  endtask

  // Packets of one reservation round at logical X x: a write for the own core (WRITE_HERE), a multicast barrier
  // token over x and the next tile on (TOKEN) and a unicast write to that next tile (WRITE_ON). On a Y input they
  // come from the neighbour row on the given VCs and go X+. On the X+ side input (X_SIDE) the token comes from
  // two tiles before x the long way round, so on VC 1, and the writes from x + 1 on VC 0.
  localparam int X_SIDE = -1;
  localparam int WRITE_HERE = 0;
  localparam int TOKEN = 1;
  localparam int WRITE_ON = 2;

  function automatic packet behind_packet(int role, int x, int port, int v);
    packet pk;
    if (port != X_SIDE) begin
      pk = y_arrival(physical_of(x), port, v, 1'b0);
      if (role == TOKEN) begin
        pk.kind = KIND_TOKEN;
        pk.flits = 1;
        pk.mcast = 1'b1;
        pk.mc_len = 1;
      end
      if (role == WRITE_ON) pk.dest_x = (x + 1) & 7;
      return pk;
    end
    if (role == TOKEN) return sb.new_packet(3 * physical_of(x - 2) + LOC, KIND_TOKEN, 1, 1, x, sb.my_y, 1, 1);
    return sb.new_packet(3 * physical_of(x + 1) + LOC, KIND_WRITE, 0, 0, (role == WRITE_ON) ? x - 1 : x, sb.my_y, 0,
                         DEPTH);
  endfunction

  // Holds or releases the write credits of the cores of the given logical X positions
  task automatic hold_writes(int xs[$], bit hold, int release_edge);
    int s;
    foreach (xs[i]) begin
      s = 3 * physical_of(xs[i]) + LOC;
      sb.stall[s] = hold;
      if (!hold) foreach (sb.rx_release[2 * s][j]) sb.rx_release[2 * s][j] = release_edge;
    end
  endtask

  // A multicast token reserves the local output of x and waits for the core's earlier write, with the X output
  // yielding since it served the previous token. A unicast head on the input's other VC for the same X output
  // arrives about when the write completes, `offset` cycles from the cycle in which both can go. Round-robin
  // lets the unicast go first and then the token, so everything is delivered.
  task automatic reserve_behind(int xs[$], int port, int token_vc, int offset);
    int release_edge;
    int travel;
    packet pk;
    travel = (port == X_SIDE) ? 45 : 20;
    for (int round = 0; round < 2; round++) begin
      hold_writes(xs, 1'b1, 0);
      foreach (xs[i]) void'(sb.submit(behind_packet(WRITE_HERE, xs[i], port, 1 - token_vc)));
      tick(20);
      foreach (xs[i]) void'(sb.submit(behind_packet(TOKEN, xs[i], port, token_vc)));
      tick(travel);
      if (round == 0) begin
        hold_writes(xs, 1'b0, cycle + 1);
        tick(travel);
      end
    end

    // A head from x + 1 takes five cycles longer to the X input than one driven on a Y input
    @(posedge clk);
    release_edge = cycle + 20;
    foreach (xs[i]) begin
      pk = behind_packet(WRITE_ON, xs[i], port, 1 - token_vc);
      pk.not_before = release_edge + offset - ((port == X_SIDE) ? 5 : 0);
      void'(sb.submit(pk));
    end
    hold_writes(xs, 1'b0, release_edge);
    if (verbose) $display("reservation round at X %0d: writes complete from edge %0d, unicast offset %0d", xs[0], release_edge, offset);
    drain(2000);
  endtask

  // Packets on the Y- input of logical X 6 for its X- output: a multicast over X 6 and 5 (a barrier token or a
  // write without data), or a write to X 5. Both leave on VC 0 of that output.
  function automatic packet minus_packet(int v, bit multicast, int kind);
    packet pk;
    pk = y_arrival(physical_of(6), YM, v, 1'b0);
    pk.kind = kind;
    if (multicast) begin
      pk.mcast = 1'b1;
      pk.mc_dir = 1'b1;
      pk.mc_len = 1;
      pk.flits = 1;
    end else begin
      pk.dest_x = 5;
    end
    return pk;
  endfunction

  // The X- output of logical X 6 serves a token's reservation and then yields. A multicast write without data
  // on ym VC 0 then wins the local output, but loses the X output to the data flit of a packet that took its
  // VC 1 beyond the dateline before the token came, so it reserves the local output again. ym last sent on VC 1,
  // and a unicast for the same X output follows on ym VC 1. The data flit is released `offset` cycles before
  // the multicast is driven, and at some offset the unicast meets the reservation. It must go first, or the
  // output would wait for a head of its own arbitration that never comes.
  task automatic reserve_past_data(int offset);
    int xs[$];
    int release_edge;
    packet beyond;
    packet pk;
    xs = '{6};
    beyond = sb.new_packet(3 * physical_of(1) + LOC, KIND_WRITE, 1, 1, 4, sb.my_y, 0, DEPTH);
    beyond.hold = 1'b1;
    void'(sb.submit(beyond));
    tick(40);

    // Token served through a reservation, then a packet on ym VC 1 for the core
    hold_writes(xs, 1'b1, 0);
    void'(sb.submit(y_arrival(physical_of(6), YM, 1, 1'b0)));
    tick(20);
    void'(sb.submit(minus_packet(0, 1'b1, KIND_TOKEN)));
    tick(20);
    hold_writes(xs, 1'b0, cycle + 1);
    tick(30);
    pk = y_arrival(physical_of(6), YM, 1, 1'b0);
    void'(sb.submit(pk));
    tick(30);

    @(posedge clk);
    release_edge = cycle + 4;
    pk = minus_packet(0, 1'b1, KIND_WRITE);
    pk.not_before = release_edge + offset;
    void'(sb.submit(pk));
    pk = minus_packet(1, 1'b0, KIND_WRITE);
    pk.not_before = release_edge + offset;
    void'(sb.submit(pk));
    while (cycle < release_edge) tick(1);
    beyond.hold = 1'b0;
    drain(2000);
  endtask

  // Rule 2 of "Two VCs of one input" while X- VC 0 of logical X 6 (tile 3) is in its turn. A token on ym VC 0
  // leaves through a reservation, so X- yields and the VC's turn begins. Then a multicast write on ym VC 0, a
  // multicast from yp for X- and a unicast token from the core for X- VC 0 meet the allocator in one cycle.
  // The unicast waits in the turn, so neither multicast takes a claim, and the earlier grants rank yp first at
  // X- and ym VC 0 first at the local output, so ym's multicast reserves the local output and yp's wins
  // nothing. In the next cycle a unicast on ym VC 1 for X- VC 0 arrives and the core offers a head on its
  // VC 1. The unicast beside the reservation goes first by rule 2, and X- ranks it above the core's token.
  task automatic run_reserve_turn();
    int xs[$];
    int tile;
    int next_tile;
    int core;
    int start_edge;
    int flag_edge;
    int beside;
    int heads[$];
    packet pk;
    sb.my_y = logical_of(row_id);
    sb.partners(0, 2, 100, 0);
    set_ctrl_all(YX, 0, 0);
    xs = '{6};
    tile = physical_of(6);
    next_tile = physical_of(5);
    core = 3 * tile + LOC;
    set_target(next_tile, 3, 1);

    // The core's VC 0 goes last at X- and its flit is the core's last
    pk = sb.new_packet(core, KIND_WRITE, 0, 0, 5, sb.my_y, 0, DEPTH);
    pk.core_vc = 0;
    void'(sb.submit(pk));
    tick(30);

    // Token through a reservation, then ym VC 1 and yp VC 0 at the local output
    hold_writes(xs, 1'b1, 0);
    void'(sb.submit(y_arrival(tile, YM, 1, 1'b0)));
    tick(20);
    void'(sb.submit(minus_packet(0, 1'b1, KIND_TOKEN)));
    tick(20);
    hold_writes(xs, 1'b0, cycle + 1);
    tick(30);
    void'(sb.submit(y_arrival(tile, YM, 1, 1'b0)));
    tick(20);
    void'(sb.submit(y_arrival(tile, YP, 0, 1'b0)));
    tick(30);

    // Three heads in one cycle, two in the next
    @(posedge clk);
    start_edge = cycle + 4;
    heads.delete();
    pk = minus_packet(0, 1'b1, KIND_WRITE);
    pk.not_before = start_edge;
    heads.push_back(sb.submit(pk));
    pk = y_arrival(tile, YP, 0, 1'b0);
    pk.mcast = 1'b1;
    pk.mc_dir = 1'b1;
    pk.mc_len = 1;
    pk.flits = 1;
    pk.not_before = start_edge;
    heads.push_back(sb.submit(pk));
    pk = sb.new_packet(core, KIND_TOKEN, 0, 0, 5, sb.my_y, 0, 1);
    pk.core_vc = 0;
    pk.sem = 3;
    pk.inc = 1;
    pk.not_before = start_edge;
    heads.push_back(sb.submit(pk));
    pk = minus_packet(1, 1'b0, KIND_WRITE);
    pk.not_before = start_edge + 1;
    beside = sb.submit(pk);
    heads.push_back(beside);
    pk = sb.new_packet(core, KIND_WRITE, 0, 0, 6, sb.my_y + 1, 0, 1);
    pk.core_vc = 1;
    pk.not_before = start_edge + 1;
    heads.push_back(sb.submit(pk));

    flag_edge = -1;
    while (cycle < start_edge + 200) begin
      @(posedge clk);
      if (flag_edge < 0 && loc_sem_flag[16 * next_tile + 3] === 1'b1) flag_edge = cycle;
    end
    drain(2000);
    foreach (heads[i]) begin
      pk = sb.packets[heads[i]];
      if (pk.start_edge != start_edge + (i >= 3 ? 1 : 0)) begin
        sb.fail($sformatf("bench: reserve_turn: %s was driven at edge %0d, not %0d", sb.describe(pk), pk.start_edge,
                          start_edge + (i >= 3 ? 1 : 0)));
      end
    end
    pk = sb.packets[beside];
    if (flag_edge < 0 || pk.write_edge[next_tile] < 0 || pk.write_edge[next_tile] > flag_edge) begin
      sb.fail({$sformatf("reserve_turn: the token from tile %0d's core reached X 5 at edge %0d, ", tile, flag_edge),
               $sformatf("ahead of %s beside the reservation, written at edge %0d", sb.describe(pk),
                         pk.write_edge[next_tile])});
    end
    if (verbose) begin
      $display("reserve_turn: heads from edge %0d, the unicast beside the reservation written at edge %0d, token at %0d",
               start_edge, pk.write_edge[next_tile], flag_edge);
    end
    final_checks();
  endtask

  // The two VCs of one input: less recently served first, and a unicast behind a yielding reservation
  task automatic run_turns();
    int xs[$];
    sb.my_y = logical_of(row_id);
    sb.partners(0, 2, 100, 0);
    set_ctrl_all(XY, 0, 0);
    y_turns(YM);
    set_ctrl_all(YX, 0, 0);
    for (int pass = 0; pass < 4; pass++) begin
      xs.delete();
      for (int x = pass % 2; x < 8; x += 2) xs.push_back(x);
      for (int offset = -2; offset <= 0; offset++) reserve_behind(xs, YM, pass / 2, offset);
    end
    for (int offset = 0; offset <= 30; offset++) reserve_past_data(offset);
    final_checks();

    restrap(3);
    set_ctrl_all(XY, 0, 0);
    y_turns(YP);
    for (int offset = -2; offset <= 6; offset++) y_head_beside(YP, offset);
    for (int x = 2; x <= 6; x++) begin
      xs = '{x};
      for (int offset = -2; offset <= 0; offset++) reserve_behind(xs, X_SIDE, 1, offset);
    end
    final_checks();
  endtask

  // Saturation of each folded X link in turn: one stream per link direction, fast partners
  task automatic run_xvc();
    int streams[TILES][$];
    int arrivals[$];
    int interval;
    int worst;
    int stream_worst;
    int x0;
    int src;
    int id;
    row_id = 3'd0;
    sb.my_y = logical_of(row_id);
    set_ctrl_all(XY, 0, 0);
    sb.partners(0, 0, 100, 0);
    worst = 0;
    for (int dir = 0; dir < 2; dir++) begin
      for (int x = 0; x < 8; x++) begin
        streams[x].delete();
        src = physical_of(x);
        for (int i = 0; i < 24; i++) begin
          id = sb.submit(sb.new_packet(3 * src + LOC, KIND_WRITE, 0, 0, dir ? x - 1 : x + 1, sb.my_y, 0, DEPTH));
          streams[x].push_back(id);
        end
      end
      drain(20000);
      for (int x = 0; x < 8; x++) begin
        arrivals.delete();
        foreach (streams[x][i]) arrivals.push_back(sb.packets[streams[x][i]].first_write_edge);
        arrivals.sort();
        stream_worst = 0;
        for (int i = 5; i < 22; i++) begin
          interval = arrivals[i] - arrivals[i - 1];
          if (interval > stream_worst) stream_worst = interval;
        end
        $display("X link from logical %0d towards %s: %0d cycles between heads", x, dir ? "X-" : "X+", stream_worst);
        if (stream_worst > worst) worst = stream_worst;
      end
    end
    $display("FIGURE xvc_packet_cycles %0d", worst);
    if (worst > DEPTH + 7) sb.fail($sformatf("folded X link VC carries a packet every %0d cycles, the limit is %0d", worst, DEPTH + 7));
    final_checks();
  endtask

  // Power virus: every input streams maximum-length row-wide multicasts of alternating data
  task automatic run_workload();
    packet pk;
    int x0;
    int total;
    int stop_at;
    int least;
    int most;
    bit dir [PARTIES];
    row_id = 3'd2;
    sb.my_y = logical_of(row_id);
    max_cycles = 20000;
    set_ctrl_all(YX, 0, 1);
    sb.partners(0, 0, 100, 0);
    total = 0;
    stop_at = 16500;
    for (int s = 0; s < party_count; s++) dir[s] = s % 2;
    while (cycle < stop_at) begin
      for (int s = 0; s < party_count; s++) begin
        if (sb.send_queue[s].size() < 2) begin
          x0 = logical_of(s / 3);
          if (s % 3 == LOC) pk = sb.new_packet(s, KIND_WRITE, 1, dir[s], x0, sb.my_y, 7, DEPTH);
          else begin
            pk = sb.y_packet(s / 3, s % 3, 1, 0, 0);
            pk.mcast = 1'b1;
            pk.mc_dir = dir[s];
            pk.dest_x = x0;
            pk.mc_len = 7;
            pk.kind = KIND_WRITE;
            pk.flits = DEPTH;
          end
          pk.alternating = 1'b1;
          dir[s] = !dir[s];
          void'(sb.submit(pk));
          total++;
        end
      end
      @(posedge clk);
    end
    drain(1400);
    $display("workload: %0d row-wide multicasts in %0d cycles", total, cycle);
    least = sb.virus_flits[0];
    most = sb.virus_flits[0];
    for (int s = 1; s < party_count; s++) begin
      if (sb.virus_flits[s] < least) least = sb.virus_flits[s];
      if (sb.virus_flits[s] > most) most = sb.virus_flits[s];
    end
    $display("workload: %0d to %0d data flits on each of the %0d inputs", least, most, party_count);
    final_checks();
  endtask

  // Row-wide multicasts toward X+ (finding G3)
  function automatic int span_out_vc(int x0, int step);
    return (x0 + step + 1 >= 8) ? 1 : 0;
  endfunction

  // Packets written at the next core of the span, and the claims ahead there, while one multicast travels a hop
  function automatic void span_hop(int id, int step, int ids[$], output int written, output int ahead);
    packet pk;
    packet other;
    int x0;
    int x;
    int tile;
    int other_step;
    int from;
    int to;
    pk = sb.packets[id];
    x0 = logical_of(pk.party / 3);
    x = (x0 + step) & 7;
    tile = physical_of(x);
    from = pk.write_edge[physical_of((x - 1) & 7)];
    to = pk.write_edge[tile];
    written = 0;
    ahead = 0;
    foreach (ids[i]) begin
      other = sb.packets[ids[i]];
      if (ids[i] == id || other.write_edge[tile] <= from || other.write_edge[tile] >= to) continue;
      written++;
      if (!other.mcast) continue;
      other_step = (x - logical_of(other.party / 3)) & 7;
      if (step < 7 && other_step < 7
          && span_out_vc(logical_of(other.party / 3), other_step) == span_out_vc(x0, step)) ahead++;
    end
  endfunction

  task automatic run_claim_span();
    int multicasts[$];
    int every[$];
    int passes[$];
    int length;
    int stop_at;
    int written;
    int ahead;
    int bound;
    int hops;
    int over;
    int first_over;
    int worst;
    int worst_bound;
    int longest;
    int last_write;
    bit per_core;
    packet pk;
    sb.my_y = logical_of(row_id);
    set_ctrl_all(XY, 0, 0);
    sb.partners(0, 0, 100, 0);
    if (!$value$plusargs("span_cycles=%d", length)) length = 2500;
    per_core = !$test$plusargs("no_per_core_count");

    // Multicasts alone, then on loc VC 1 beside unicasts to the next tile on loc VC 0
    passes = '{0, 1};
    foreach (passes[pass]) begin
      multicasts.delete();
      every.delete();
      stop_at = cycle + length;
      while (cycle < stop_at) begin
        for (int t = 0; t < tile_count; t++) begin
          if (sb.send_queue[3 * t + LOC].size() < 2) begin
            pk = sb.new_packet(3 * t + LOC, KIND_WRITE, 1, 0, logical_of(t), sb.my_y, 7, DEPTH);
            if (pass == 1) pk.core_vc = 1;
            multicasts.push_back(sb.submit(pk));
            every.push_back(multicasts[$]);
            if (pass == 1) begin
              pk = sb.new_packet(3 * t + LOC, KIND_WRITE, 0, 0, logical_of(t) + 1, sb.my_y, 0, DEPTH);
              pk.core_vc = 0;
              every.push_back(sb.submit(pk));
            end
          end
        end
        tick(1);
      end
      drain(20000);

      // At most 10 (K + 1) + 3 other packets at each next core of the span
      hops = 0;
      over = 0;
      first_over = -1;
      worst = 0;
      worst_bound = 13;
      longest = 0;
      foreach (multicasts[i]) begin
        pk = sb.packets[multicasts[i]];
        last_write = pk.write_edge[physical_of((logical_of(pk.party / 3) + 7) & 7)];
        if (last_write - pk.start_edge > longest) longest = last_write - pk.start_edge;
        for (int step = 1; step < 8; step++) begin
          span_hop(multicasts[i], step, every, written, ahead);
          bound = 10 * ((ahead > 7 ? 7 : ahead) + 1) + 3;
          hops++;
          if (written * worst_bound > worst * bound) begin
            worst = written;
            worst_bound = bound;
          end
          if (written > bound) begin
            if (over == 0) first_over = multicasts[i];
            over++;
          end
          if (verbose && written > bound) begin
            $display("claim_span: %s sent at edge %0d, step %0d: %0d packets written, %0d claims ahead",
                     sb.describe(pk), pk.start_edge, step, written, ahead);
          end
        end
      end
      $display("claim_span, pass %0d: %0d of %0d hops of %0d multicasts within 10 (K + 1) + 3, worst %0d against %0d",
               pass, hops - over, hops, multicasts.size(), worst, worst_bound);
      $display("claim_span, pass %0d: longest time from the source's drive to the last write %0d cycles", pass,
               longest);
      // The per-core count does not hold under this load (the ring's bandwidth splits upstream), so
      // +no_per_core_count leaves it to make known-misses and keeps the delivery checks.
      if (over > 0 && per_core) begin
        sb.fail({$sformatf("claim_span, pass %0d: at %0d hops the next core took more than 10 (K + 1) + 3 ", pass,
                           over),
                 $sformatf("other packets, the first on %s sent at edge %0d", sb.describe(sb.packets[first_over]),
                           sb.packets[first_over].start_edge)});
      end
      if (multicasts.size() < 100) sb.fail($sformatf("bench: only %0d row-wide multicasts sent", multicasts.size()));
    end
    final_checks();
  endtask

  // Claims at logical X 2. The core's multicasts on loc VC 1 ask for X+ VC 0 while unicasts for that VC
  // come from loc VC 0 and ym VC 0, and writes from yp VC 0 and ym VC 1 keep the slow core's output busy.
  // Once a multicast is at the front of its empty VC, its claim keeps every later head off the VC. Only
  // the head that ends a turn left by the previous multicast may still pass it.
  task automatic run_claim_pass();
    int multicasts[$];
    int unicasts[$];
    int tile;
    int next_tile;
    int s;
    int length;
    int stop_at;
    int passed;
    int worst;
    packet pk;
    packet other;
    sb.my_y = logical_of(row_id);
    set_ctrl_all(YX, 0, 0);
    sb.partners(0, 0, 100, 0);
    tile = physical_of(2);
    next_tile = physical_of(3);
    if (!$value$plusargs("claim_cycles=%d", length)) length = 3000;
    s = 3 * tile + LOC;
    sb.delay_min[s] = 14;
    sb.delay_max[s] = 16;

    stop_at = cycle + length;
    while (cycle < stop_at) begin
      if (sb.send_queue[s].size() < 2) begin
        pk = sb.new_packet(s, KIND_WRITE, 0, 0, 3, sb.my_y, 0, DEPTH);
        pk.core_vc = 0;
        unicasts.push_back(sb.submit(pk));
      end
      if (multicasts.size() == 0 || sb.packets[multicasts[$]].write_edge[next_tile] >= 0) begin
        pk = sb.new_packet(s, KIND_WRITE, 1, 0, 2, sb.my_y, 1, DEPTH);
        pk.core_vc = 1;
        pk.not_before = cycle + $urandom_range(0, 12);
        multicasts.push_back(sb.submit(pk));
      end
      if (sb.send_queue[3 * tile + YM].size() < 2) begin
        pk = y_arrival(tile, YM, 0, 1'b0);
        pk.dest_x = 3;
        unicasts.push_back(sb.submit(pk));
        void'(sb.submit(y_arrival(tile, YM, 1, 1'b0)));
      end
      if (sb.send_queue[3 * tile + YP].size() < 2) void'(sb.submit(y_arrival(tile, YP, 0, 1'b0)));
      @(posedge clk);
    end
    drain(4000);

    // Heads on X+ VC 0 reach the next core in the order of their grants
    worst = 0;
    foreach (multicasts[i]) begin
      pk = sb.packets[multicasts[i]];
      passed = 0;
      foreach (unicasts[j]) begin
        other = sb.packets[unicasts[j]];
        if (other.start_edge > pk.start_edge && other.write_edge[next_tile] < pk.write_edge[next_tile]) passed++;
      end
      if (passed > worst) worst = passed;
      if (passed > 1) begin
        sb.fail($sformatf("claim_pass: %0d later heads took X+ VC 0 of tile %0d ahead of %s sent at edge %0d",
                          passed, tile, sb.describe(pk), pk.start_edge));
      end
    end
    $display("claim_pass: %0d multicasts, at most %0d later heads ahead of one", multicasts.size(), worst);
    if (multicasts.size() < 40) sb.fail($sformatf("bench: only %0d multicasts sent", multicasts.size()));
    sb.delay_min[s] = 0;
    sb.delay_max[s] = 0;
    final_checks();
  endtask

  // At every tile a unicast token reserves the local output while the core holds an earlier write. A
  // later write from the core must wait until that write completes and the token has gone.
  task automatic run_reserve_hold();
    int xs[$];
    int later[TILES];
    int release_edge;
    packet pk;
    sb.my_y = logical_of(row_id);
    set_ctrl_all(YX, 0, 0);
    sb.partners(0, 2, 100, 0);
    for (int x = 0; x < tile_count; x++) xs.push_back(x);
    for (int round = 0; round < 2; round++) begin
      hold_writes(xs, 1'b1, 0);
      for (int t = 0; t < tile_count; t++) void'(sb.submit(y_arrival(t, YM, round, 1'b0)));
      tick(20);

      // The token's input VC was the last one served, so the core's write ranks above it
      for (int t = 0; t < tile_count; t++) begin
        pk = y_arrival(t, YM, round, 1'b0);
        pk.kind = KIND_TOKEN;
        pk.flits = 1;
        void'(sb.submit(pk));
      end
      tick(20);
      for (int t = 0; t < tile_count; t++) begin
        later[t] = sb.submit(sb.new_packet(3 * t + LOC, KIND_WRITE, 0, 0, logical_of(t), sb.my_y, 0, DEPTH));
      end
      tick(30);
      @(posedge clk);
      release_edge = cycle + 1;
      hold_writes(xs, 1'b0, release_edge);
      drain(2000);
      for (int t = 0; t < tile_count; t++) begin
        pk = sb.packets[later[t]];
        if (pk.write_edge[t] <= release_edge) begin
          sb.fail($sformatf("reserve_hold: tile %0d wrote %s at edge %0d, before the token ahead could go at edge %0d",
                            t, sb.describe(pk), pk.write_edge[t], release_edge));
        end
      end
    end
    final_checks();
  endtask

  // Heads seen on VC v of a Y output since its list was last cleared: the first one's edge, and the largest gap
  // between consecutive heads for the heads that leave from edge from_edge on
  function automatic int first_head(int out_party, int v);
    packet pk;
    foreach (sb.y_heads[out_party][i]) begin
      pk = sb.packets[sb.y_heads[out_party][i]];
      if (pk.exit_vc == v) return pk.y_head_edge;
    end
    return -1;
  endfunction

  function automatic int head_gap(int out_party, int v, int from_edge, output int gaps);
    packet pk;
    int last;
    int gap;
    last = -1;
    gap = 0;
    gaps = 0;
    foreach (sb.y_heads[out_party][i]) begin
      pk = sb.packets[sb.y_heads[out_party][i]];
      if (pk.exit_vc != v) continue;
      if (last >= 0 && pk.y_head_edge >= from_edge) begin
        if (pk.y_head_edge - last > gap) gap = pk.y_head_edge - last;
        gaps++;
      end
      last = pk.y_head_edge;
    end
    return gap;
  endfunction

  // Y+ output of every tile at logical Y 1 under YX order. Its VC 0 carries the core's writes from both loc
  // VCs, and its VC 1 the writes that come in on ym VC 1 from beyond the Y dateline. The receiving row
  // returns each credit three cycles after its flit, so each VC carries a head every DEPTH + 5 cycles.
  task automatic run_link_loop_y();
    int stream_length;
    int last_offset;
    int start_edge;
    int out_party;
    int from_edge;
    int gap;
    int gaps;
    int worst;
    int worst_tile;
    int worst_vc;
    int spread[2][2];
    packet pk;
    sb.my_y = logical_of(row_id);
    set_ctrl_all(YX, 0, 0);
    sb.partners(0, 0, 100, 0);
    for (int t = 0; t < tile_count; t++) begin
      sb.delay_min[3 * t + YP] = 2;
      sb.delay_max[3 * t + YP] = 2;
    end

    // The ym stream starts at each offset of one loop after the core's
    stream_length = 12;
    last_offset = DEPTH + 4;
    for (int offset = 0; offset <= last_offset; offset++) begin
      for (int t = 0; t < tile_count; t++) sb.y_heads[3 * t + YP].delete();
      @(posedge clk);
      start_edge = cycle + 4;
      for (int i = 0; i < stream_length; i++) begin
        for (int t = 0; t < tile_count; t++) begin
          pk = sb.new_packet(3 * t + LOC, KIND_WRITE, 0, 0, logical_of(t), sb.my_y + 1, 0, DEPTH);
          pk.not_before = start_edge;
          void'(sb.submit(pk));
          pk = y_arrival(t, YM, 1, 1'b1);
          pk.not_before = start_edge + offset;
          void'(sb.submit(pk));
        end
      end
      drain(4000);

      // Where the first heads of the two streams meet, one waits behind the other's data flit. We judge
      // the gaps from one loop after the later stream's first head, once the VCs have settled.
      worst = 0;
      spread = '{'{1000, 0}, '{1000, 0}};
      for (int t = 0; t < tile_count; t++) begin
        out_party = 3 * t + YP;
        from_edge = first_head(out_party, 0);
        if (first_head(out_party, 1) > from_edge) from_edge = first_head(out_party, 1);
        from_edge += DEPTH + 5;
        for (int v = 0; v < 2; v++) begin
          gap = head_gap(out_party, v, from_edge, gaps);
          if (gaps < 6) sb.fail($sformatf("bench: link_loop_y: only %0d gaps judged on %s VC %0d", gaps, party_name(out_party), v));
          if (gap < spread[v][0]) spread[v][0] = gap;
          if (gap > spread[v][1]) spread[v][1] = gap;
          if (gap > worst) begin
            worst = gap;
            worst_tile = t;
            worst_vc = v;
          end
        end
      end
      if (verbose) begin
        foreach (sb.y_heads[YP][i]) begin
          pk = sb.packets[sb.y_heads[YP][i]];
          $display("  tile 0 yp VC %0d: %s driven at edge %0d, head out at %0d, data at %0d", pk.exit_vc,
                   party_name(pk.party), pk.start_edge, pk.y_head_edge, pk.y_tail_edge);
        end
      end
      $display("link_loop_y: ym stream %0d cycles after the core's, largest gap between heads on yp %0d to %0d cycles on VC 0, %0d to %0d on VC 1",
               offset, spread[0][0], spread[0][1], spread[1][0], spread[1][1]);
      if (worst > DEPTH + 5) begin
        sb.fail($sformatf("link_loop_y: ym stream %0d cycles after the core's: heads on yp VC %0d of tile %0d %0d cycles apart, at most %0d expected",
                          offset, worst_vc, worst_tile, worst, DEPTH + 5));
      end
    end
    for (int t = 0; t < tile_count; t++) begin
      sb.delay_min[3 * t + YP] = 0;
      sb.delay_max[3 * t + YP] = 0;
    end
    final_checks();
  endtask

  // X+ link out of logical X 1 under XY order. The core at X 1 sends to (2, Y + 1) on X+ VC 0, and the core at
  // X 6 sends four hops across the X dateline to (2, Y - 1), on X+ VC 1 from X 1. At X 2 the two streams leave
  // by different Y outputs, whose partners return credits at once, so the heads there show the X link's own
  // loop of DEPTH + 7 cycles. The second stream starts at every offset of one loop.
  task automatic run_link_loop_x();
    int x;
    int stream_length;
    int last_offset;
    int start_edge;
    int exit_tile;
    int from_edge;
    int gap;
    int gaps;
    int worst;
    int worst_vc;
    string failing;
    packet pk;
    sb.my_y = logical_of(row_id);
    set_ctrl_all(XY, 0, 0);
    sb.partners(0, 0, 100, 0);
    x = 1;
    exit_tile = physical_of(x + 1);
    stream_length = 12;
    last_offset = DEPTH + 7;
    failing = "";
    for (int offset = 0; offset <= last_offset; offset++) begin
      sb.y_heads[3 * exit_tile + YP].delete();
      sb.y_heads[3 * exit_tile + YM].delete();
      @(posedge clk);
      start_edge = cycle + 4;
      for (int i = 0; i < stream_length; i++) begin
        pk = sb.new_packet(3 * physical_of(x) + LOC, KIND_WRITE, 0, 0, x + 1, sb.my_y + 1, 0, DEPTH);
        pk.not_before = start_edge;
        void'(sb.submit(pk));
        pk = sb.new_packet(3 * physical_of((x - 3) & 7) + LOC, KIND_WRITE, 0, 0, x + 1, sb.my_y - 1, 0, DEPTH);
        pk.not_before = start_edge + offset;
        void'(sb.submit(pk));
      end
      drain(4000);

      // X+ VC 0 leaves by Y+ and X+ VC 1 by Y-, both on Y VC 0. Where the first heads of the two streams meet
      // on the link, one can wait for the other's head and data flit, so we judge the gaps from one loop after
      // the later stream's first head.
      from_edge = first_head(3 * exit_tile + YP, 0);
      if (first_head(3 * exit_tile + YM, 0) > from_edge) from_edge = first_head(3 * exit_tile + YM, 0);
      from_edge += DEPTH + 7;
      worst = 0;
      worst_vc = 0;
      for (int v = 0; v < 2; v++) begin
        gap = head_gap(3 * exit_tile + (v ? YM : YP), 0, from_edge, gaps);
        if (gaps < 4) sb.fail($sformatf("bench: link_loop_x: only %0d gaps judged on X+ VC %0d", gaps, v));
        if (gap > worst) begin
          worst = gap;
          worst_vc = v;
        end
      end
      if (verbose) begin
        for (int v = 0; v < 2; v++) begin
          foreach (sb.y_heads[3 * exit_tile + (v ? YM : YP)][i]) begin
            pk = sb.packets[sb.y_heads[3 * exit_tile + (v ? YM : YP)][i]];
            $display("  X+ VC %0d: %s driven at edge %0d, head out at %0d, data at %0d", v, party_name(pk.party),
                     pk.start_edge, pk.y_head_edge, pk.y_tail_edge);
          end
        end
      end
      $display("link_loop_x: X+ link of logical %0d, second stream %0d cycles after the first: heads on VC %0d up to %0d cycles apart",
               x, offset, worst_vc, worst);
      if (worst > DEPTH + 7) failing = {failing, $sformatf(" %0d (%0d cycles)", offset, worst)};
    end
    if (failing != "") begin
      sb.fail($sformatf("link_loop_x: X+ link of logical %0d carries heads on one VC more than %0d cycles apart with the second stream started at offsets%s",
                        x, DEPTH + 7, failing));
    end
    final_checks();
  endtask

  // Keeps two packets queued at every partner so that every output of every tile carries flits under YX order:
  // each core sends in turn to its own Y outputs and to both X neighbours, and each neighbour row sends through
  // the row and to the own core
  int feed_turn [TILES];

  function automatic void feed_every_output();
    int s;
    int x;
    int v;
    packet pk;
    for (int t = 0; t < tile_count; t++) begin
      x = logical_of(t);
      s = 3 * t + LOC;
      if (sb.send_queue[s].size() < 2) begin
        case (feed_turn[t] % 4)
          0: pk = sb.new_packet(s, KIND_WRITE, 0, 0, x, sb.my_y + 1, 0, DEPTH);
          1: pk = sb.new_packet(s, KIND_WRITE, 0, 0, x + 1, sb.my_y, 0, DEPTH);
          2: pk = sb.new_packet(s, KIND_WRITE, 0, 0, x, sb.my_y - 1, 0, DEPTH);
          default: pk = sb.new_packet(s, KIND_WRITE, 0, 0, x - 1, sb.my_y, 0, DEPTH);
        endcase
        void'(sb.submit(pk));
        feed_turn[t]++;
      end
      for (int port = YP; port <= YM; port++) begin
        s = 3 * t + port;
        if (sb.send_queue[s].size() < 2) begin
          v = $urandom_range(1);
          pk = y_arrival(t, port, v, feed_turn[t] % 2);
          if (pk == null) pk = y_arrival(t, port, !v, feed_turn[t] % 2);
          void'(sb.submit(pk));
        end
      end
    end
  endfunction

  // Block resets of one cycle and longer in full traffic. No partner sends again afterwards, so every station
  // counter must read zero once the tiles are ready.
  task automatic run_station_reset();
    int lengths[$];
    int fall;
    int count;
    string shown;
    string nonzero;
    logic [31:0] value;
    sb.my_y = logical_of(row_id);
    exact = 0;
    set_ctrl_all(YX, 0, 0);
    sb.partners(0, 1, 100, 0);
    for (int t = 0; t < tile_count; t++) feed_turn[t] = t;
    lengths = '{1, 1, 2, 1, 3};
    foreach (lengths[i]) begin

      // rst_n is low at the pin from cycle fall, and the tiles are first held in reset in cycle fall + 3
      @(posedge clk);
      fall = cycle + $urandom_range(60, 120);
      rst_fall_at = fall - 1;
      rst_rise_at = fall - 1 + lengths[i];
      probe_edge = fall + 3;
      for (int s = 0; s < party_count; s++) begin
        sb.win_start[s] = fall;
        sb.win_end[s] = fall + lengths[i] + 8;
        sb.source_end[s] = fall + lengths[i] + 8;
      end
      while (cycle < fall) begin
        feed_every_output();
        tick(1);
      end
      sb.cancel_queued();
      while (cycle < fall + lengths[i] + 8 || !all_rdy(1'b1)) tick(1);
      tick(4);

      // Flits that the pins show in the first reset cycle
      shown = "";
      count = 0;
      for (int t = 0; t < tile_count; t++) begin
        if (probe_wr_valid[t]) shown = {shown, $sformatf(" tile %0d loc", t)};
        if (probe_yp_valid[t]) shown = {shown, $sformatf(" tile %0d yp", t)};
        if (probe_ym_valid[t]) shown = {shown, $sformatf(" tile %0d ym", t)};
        count += probe_wr_valid[t] + probe_yp_valid[t] + probe_ym_valid[t];
      end
      $display("station_reset: rst_n low for %0d cycles from edge %0d, flits in the first reset cycle on%s", lengths[i],
               fall, (count == 0) ? " no output pin" : shown);
      if (lengths[i] == 1 && count == 0) sb.fail("bench: station_reset: no flit on an output pin in the first reset cycle");

      ahb_claim();
      for (int t = 0; t < tile_count; t++) begin
        for (int w = 0; w < 5; w++) ahb_add(1'b0, station_addr(t, w), 0);
      end
      ahb_go_wait(1'b1, 0);
      nonzero = "";
      foreach (ahb_ops[j]) begin
        value = ahb_ops[j].rdata;
        if (ahb_ops[j].error) sb.fail($sformatf("station_reset: read of %08h answered ERROR", ahb_ops[j].addr));
        if (value !== 0) nonzero = {nonzero, $sformatf(" tile %0d %s %0d", j / 5, station_name(j % 5), value)};
      end
      ahb_busy = 1'b0;
      $display("station_reset: counters after the reset:%s", (nonzero == "") ? " all zero" : nonzero);
      if (nonzero != "") begin
        sb.fail($sformatf("station_reset: after rst_n low for %0d cycles and no traffic, counters read%s, expected 0",
                          lengths[i], nonzero));
      end
      sb.check_credits();
      sb.check_receivers();
    end
    probe_edge = -1;
    final_checks();
    exact = 1;
  endtask

  // Physical row of each test
  function automatic int test_row(string name);
    case (name)
      "route_xy": return 1;
      "route_yx": return 0;
      "multicast": return 3;
      "arbitration": return 6;
      "backpressure": return 5;
      "regs": return 2;
      "reset_block": return 4;
      "reset_partner": return 7;
      "xvc": return 0;
      "cut": return 2;
      "turns": return 2;
      "workload": return 2;
      "claim_span": return 5;
      "claim_pass": return 4;
      "reserve_hold": return 4;
      "reserve_turn": return 2;
      "link_loop_y": return 2;
      "link_loop_x": return 6;
      "station_reset": return 4;
      default: return -1;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "route_xy": run_route(XY);
      "route_yx": run_route(YX);
      "multicast": run_multicast();
      "arbitration": run_arbitration();
      "backpressure": run_backpressure();
      "regs": run_regs();
      "reset_block": run_reset_block();
      "reset_partner": run_reset_partner();
      "xvc": run_xvc();
      "cut": run_cut();
      "turns": run_turns();
      "claim_span": run_claim_span();
      "claim_pass": run_claim_pass();
      "reserve_hold": run_reserve_hold();
      "reserve_turn": run_reserve_turn();
      "link_loop_y": run_link_loop_y();
      "link_loop_x": run_link_loop_x();
      "station_reset": run_station_reset();
      default: run_workload();
    endcase
  endtask

  // Power-on reset, then the tests
  initial begin
    string tests[$];
    int from;
    if (!$value$plusargs("test=%s", test_name)) test_name = "route_xy";
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("strap_fault=%s", strap_fault));
    void'($urandom(seed));
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    sb.test_name = test_name;
    for (int s = 0; s < party_count; s++) begin
      party_reset[s] = 1'b0;
      reset_from[s] = -1;
      reset_until[s] = -1;
      drv_valid[s] = 1'b0;
      drv_head[s] = 1'b0;
      drv_tail[s] = 1'b0;
      drv_vc[s] = 1'b0;
      drv_data[s] = '0;
      drv_credit[s] = 2'b00;
    end
    for (int t = 0; t < tile_count; t++) drv_clear[t] = '0;
    foreach (tests[i]) begin
      if (test_row(tests[i]) < 0) begin
        sb.fail($sformatf("unknown test %s", tests[i]));
        finish_run();
      end
    end
    row_id = 3'(test_row(tests[0]));
    sb.my_y = logical_of(row_id);
    // The ready levels may start high from a random power-up state, so we wait for reset to act first.
    while (!powered_up || !all_rdy(1'b1)) tick(1);
    tick(4);
    foreach (tests[i]) begin
      if (i > 0) restrap(test_row(tests[i]));
      run_test(tests[i]);
    end
    finish_run();
  end

endmodule
