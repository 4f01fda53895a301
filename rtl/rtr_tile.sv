// Router tile: five input units, allocator, crossbar, four output links and the ejection unit
// rst_n is registered once here, and the ready levels follow that register by one more cycle, so
// every port stays not ready for one cycle after the logic leaves reset.
module rtr_tile
  import rtr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // local port
  input  logic                  loc_in_valid,
  input  logic                  loc_in_head,
  input  logic                  loc_in_tail,
  input  logic                  loc_in_vc,
  input  logic [DATA_WIDTH-1:0] loc_in_data,
  output logic [NUM_VCS-1:0]    loc_in_credit,
  output logic                  loc_rdy,
  input  logic                  loc_peer_rdy,
  output logic                  loc_wr_valid,
  output logic [15:0]           loc_wr_addr,
  output logic [DATA_WIDTH-1:0] loc_wr_data,
  input  logic                  loc_wr_credit,
  output logic [SEMAPHORES-1:0] loc_sem_flag,
  input  logic [SEMAPHORES-1:0] loc_sem_clear,

  // east X link
  input  logic                  xe_in_valid,
  input  logic                  xe_in_head,
  input  logic                  xe_in_tail,
  input  logic                  xe_in_vc,
  input  logic [DATA_WIDTH-1:0] xe_in_data,
  output logic [NUM_VCS-1:0]    xe_in_credit,
  output logic                  xe_out_valid,
  output logic                  xe_out_head,
  output logic                  xe_out_tail,
  output logic                  xe_out_vc,
  output logic [DATA_WIDTH-1:0] xe_out_data,
  input  logic [NUM_VCS-1:0]    xe_out_credit,
  output logic                  xe_rdy,
  input  logic                  xe_peer_rdy,

  // west X link
  input  logic                  xw_in_valid,
  input  logic                  xw_in_head,
  input  logic                  xw_in_tail,
  input  logic                  xw_in_vc,
  input  logic [DATA_WIDTH-1:0] xw_in_data,
  output logic [NUM_VCS-1:0]    xw_in_credit,
  output logic                  xw_out_valid,
  output logic                  xw_out_head,
  output logic                  xw_out_tail,
  output logic                  xw_out_vc,
  output logic [DATA_WIDTH-1:0] xw_out_data,
  input  logic [NUM_VCS-1:0]    xw_out_credit,
  output logic                  xw_rdy,
  input  logic                  xw_peer_rdy,

  // Y+ link
  input  logic                  yp_in_valid,
  input  logic                  yp_in_head,
  input  logic                  yp_in_tail,
  input  logic                  yp_in_vc,
  input  logic [DATA_WIDTH-1:0] yp_in_data,
  output logic [NUM_VCS-1:0]    yp_in_credit,
  output logic                  yp_out_valid,
  output logic                  yp_out_head,
  output logic                  yp_out_tail,
  output logic                  yp_out_vc,
  output logic [DATA_WIDTH-1:0] yp_out_data,
  input  logic [NUM_VCS-1:0]    yp_out_credit,
  output logic                  yp_rdy,
  input  logic                  yp_peer_rdy,

  // Y- link
  input  logic                  ym_in_valid,
  input  logic                  ym_in_head,
  input  logic                  ym_in_tail,
  input  logic                  ym_in_vc,
  input  logic [DATA_WIDTH-1:0] ym_in_data,
  output logic [NUM_VCS-1:0]    ym_in_credit,
  output logic                  ym_out_valid,
  output logic                  ym_out_head,
  output logic                  ym_out_tail,
  output logic                  ym_out_vc,
  output logic [DATA_WIDTH-1:0] ym_out_data,
  input  logic [NUM_VCS-1:0]    ym_out_credit,
  output logic                  ym_rdy,
  input  logic                  ym_peer_rdy,

  // configuration
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [5:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,
  output logic                  cfg_rdy,
  input  logic [2:0]            tile_index,
  input  logic [2:0]            row_id,

  // test, chains are stitched after synthesis
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]           scan_out
);

  // reset and ready levels
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // One ready flop per port side, each placed by its pins.
  logic [NUM_PORTS-1:0] port_ready;

  always_ff @(posedge clk) begin
    port_ready <= {NUM_PORTS{rst_n && rst_n_q}};
    cfg_rdy <= rst_n && rst_n_q;
  end

  assign loc_rdy = port_ready[PORT_LOC];
  assign xe_rdy = port_ready[PORT_XE];
  assign xw_rdy = port_ready[PORT_XW];
  assign yp_rdy = port_ready[PORT_YP];
  assign ym_rdy = port_ready[PORT_YM];

  assign scan_out = '0;

  // own position on the folded rings
  logic [2:0] own_x;
  logic [2:0] own_y;
  logic       xplus_east;

  assign own_x = tile_index[0] ? 3'd7 - {1'b0, tile_index[2:1]} : {1'b0, tile_index[2:1]};
  assign own_y = row_id[0] ? 3'd7 - {1'b0, row_id[2:1]} : {1'b0, row_id[2:1]};
  assign xplus_east = !tile_index[0];

  // configuration registers
  logic                        order_yx;
  logic                        arb_static;
  logic                        cg_force;
  logic [3*NUM_PORTS-1:0]      prio;
  logic                        drop_event;
  logic [NUM_PORTS-1:0][1:0]   cut_events;
  logic                        target_write;
  logic                        count_write;
  logic [3:0]                  sem_index;
  logic [15:0]                 sem_wdata;
  logic [SEMAPHORES-1:0][15:0] sem_count;
  logic [SEMAPHORES-1:0][15:0] sem_target;

  rtr_regs regs (
    .clk          (clk),
    .reset        (reset),
    .ready        (cfg_rdy),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .position     ({xplus_east, own_y, own_x}),
    .order_yx     (order_yx),
    .arb_static   (arb_static),
    .cg_force     (cg_force),
    .prio         (prio),
    .drop_event   (drop_event),
    .cut_events   (cut_events),
    .sem_flags    (loc_sem_flag),
    .sem_count    (sem_count),
    .sem_target   (sem_target),
    .target_write (target_write),
    .count_write  (count_write),
    .sem_index    (sem_index),
    .sem_wdata    (sem_wdata)
  );

  // incoming links by port number
  logic [NUM_PORTS-1:0]                 in_valid;
  logic [NUM_PORTS-1:0]                 in_head;
  logic [NUM_PORTS-1:0]                 in_tail;
  logic [NUM_PORTS-1:0]                 in_vc;
  logic [NUM_PORTS-1:0][DATA_WIDTH-1:0] in_data;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]    in_credit;
  logic [NUM_PORTS-1:0]                 peer_ready;

  assign in_valid = {ym_in_valid, yp_in_valid, xw_in_valid, xe_in_valid, loc_in_valid};
  assign in_head = {ym_in_head, yp_in_head, xw_in_head, xe_in_head, loc_in_head};
  assign in_tail = {ym_in_tail, yp_in_tail, xw_in_tail, xe_in_tail, loc_in_tail};
  assign in_vc = {ym_in_vc, yp_in_vc, xw_in_vc, xe_in_vc, loc_in_vc};
  assign in_data = {ym_in_data, yp_in_data, xw_in_data, xe_in_data, loc_in_data};
  assign peer_ready = {ym_peer_rdy, yp_peer_rdy, xw_peer_rdy, xe_peer_rdy, loc_peer_rdy};

  assign loc_in_credit = in_credit[PORT_LOC];
  assign xe_in_credit = in_credit[PORT_XE];
  assign xw_in_credit = in_credit[PORT_XW];
  assign yp_in_credit = in_credit[PORT_YP];
  assign ym_in_credit = in_credit[PORT_YM];

  // input units
  logic         [NUM_PORTS-1:0]              peer_ready_q;
  logic         [NUM_PORTS-1:0][NUM_VCS-1:0] front_valid;
  logic         [NUM_PORTS-1:0][NUM_VCS-1:0] front_head;
  logic         [NUM_PORTS-1:0][NUM_VCS-1:0] front_tail;
  front_route_t [NUM_PORTS-1:0][NUM_VCS-1:0] front_route;
  logic         [NUM_PORTS-1:0][NUM_VCS-1:0] granted;
  flit_t        [NUM_PORTS-1:0]              read_flit;
  logic         [NUM_PORTS-1:0]              read_vc;
  logic         [NUM_PORTS-1:0][NUM_VCS-1:0] read_pop;
  logic         [NUM_PORTS-1:0]              read_head;
  logic         [NUM_PORTS-1:0]              drop_events;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : input_port
    rtr_input_unit #(
      .PORT (p)
    ) unit (
      .clk          (clk),
      .reset        (reset),
      .cg_force     (cg_force),
      .scan_en      (scan_en),
      .own_ready    (port_ready[p]),
      .peer_ready   (peer_ready[p]),
      .peer_ready_q (peer_ready_q[p]),
      .in_valid     (in_valid[p]),
      .in_head      (in_head[p]),
      .in_tail      (in_tail[p]),
      .in_vc        (in_vc[p]),
      .in_data      (in_data[p]),
      .in_credit    (in_credit[p]),
      .own_x        (own_x),
      .own_y        (own_y),
      .xplus_east   (xplus_east),
      .order_yx     (order_yx),
      .front_valid  (front_valid[p]),
      .front_head   (front_head[p]),
      .front_tail   (front_tail[p]),
      .front_route  (front_route[p]),
      .granted      (granted[p]),
      .read_flit    (read_flit[p]),
      .read_vc      (read_vc[p]),
      .read_pop     (read_pop[p]),
      .cut_event    (cut_events[p]),
      .drop_event   (drop_events[p])
    );
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : read_head_port
    assign read_head[p] = read_flit[p].head;
  end

  // Only the local input drops packets.
  assign drop_event = drop_events[PORT_LOC];

  // allocator
  logic [NUM_PORTS-1:1][NUM_VCS-1:0]   vc_free;
  logic [NUM_PORTS-1:1][NUM_VCS-1:0]   vc_credit;
  logic                                write_room;
  logic                                write_idle;
  logic                                local_grant;
  logic                                local_grant_body;
  logic                                local_grant_tail;
  logic [NUM_PORTS-1:1][NUM_VCS-1:0]   link_take;
  logic [NUM_PORTS-1:1]                link_take_tail;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] select;

  rtr_alloc alloc (
    .clk              (clk),
    .reset            (reset),
    .arb_static       (arb_static),
    .prio             (prio),
    .front_valid      (front_valid),
    .front_head       (front_head),
    .front_tail       (front_tail),
    .front_route      (front_route),
    .vc_free          (vc_free),
    .vc_credit        (vc_credit),
    .peer_ready       (peer_ready_q),
    .write_room       (write_room),
    .write_idle       (write_idle),
    .read_pop         (read_pop),
    .read_head        (read_head),
    .read_vc          (read_vc),
    .granted          (granted),
    .local_grant      (local_grant),
    .local_grant_body (local_grant_body),
    .local_grant_tail (local_grant_tail),
    .link_take        (link_take),
    .link_take_tail   (link_take_tail),
    .select           (select)
  );

  // crossbar
  flit_t [NUM_PORTS-1:0] xbar_flit;
  logic  [NUM_PORTS-1:1] xbar_vc;

  rtr_crossbar crossbar (
    .in_flit  (read_flit),
    .in_vc    (read_vc),
    .select   (select),
    .out_flit (xbar_flit),
    .out_vc   (xbar_vc)
  );

  // output links by port number
  logic [NUM_PORTS-1:1]                 out_valid;
  logic [NUM_PORTS-1:1]                 out_head;
  logic [NUM_PORTS-1:1]                 out_tail;
  logic [NUM_PORTS-1:1]                 out_vc;
  logic [NUM_PORTS-1:1][DATA_WIDTH-1:0] out_data;
  logic [NUM_PORTS-1:1][NUM_VCS-1:0]    out_credit;

  for (genvar p = 1; p < NUM_PORTS; p++) begin : output_port
    rtr_output_unit unit (
      .clk          (clk),
      .reset        (reset),
      .peer_ready   (peer_ready[p]),
      .peer_ready_q (peer_ready_q[p]),
      .take         (link_take[p]),
      .take_tail    (link_take_tail[p]),
      .vc_free      (vc_free[p]),
      .vc_credit    (vc_credit[p]),
      .xbar_flit    (xbar_flit[p]),
      .xbar_vc      (xbar_vc[p]),
      .out_valid    (out_valid[p]),
      .out_head     (out_head[p]),
      .out_tail     (out_tail[p]),
      .out_vc       (out_vc[p]),
      .out_data     (out_data[p]),
      .out_credit   (out_credit[p])
    );
  end

  assign out_credit = {ym_out_credit, yp_out_credit, xw_out_credit, xe_out_credit};

  assign {ym_out_valid, yp_out_valid, xw_out_valid, xe_out_valid} = out_valid;
  assign {ym_out_head, yp_out_head, xw_out_head, xe_out_head} = out_head;
  assign {ym_out_tail, yp_out_tail, xw_out_tail, xe_out_tail} = out_tail;
  assign {ym_out_vc, yp_out_vc, xw_out_vc, xe_out_vc} = out_vc;
  assign {ym_out_data, yp_out_data, xw_out_data, xe_out_data} = out_data;

  // ejection
  rtr_eject eject (
    .clk           (clk),
    .reset         (reset),
    .peer_ready    (peer_ready[PORT_LOC]),
    .peer_ready_q  (peer_ready_q[PORT_LOC]),
    .grant         (local_grant),
    .grant_body    (local_grant_body),
    .grant_tail    (local_grant_tail),
    .write_room    (write_room),
    .write_idle    (write_idle),
    .xbar_head     (xbar_flit[PORT_LOC].head),
    .xbar_data     (xbar_flit[PORT_LOC].data),
    .loc_wr_valid  (loc_wr_valid),
    .loc_wr_addr   (loc_wr_addr),
    .loc_wr_data   (loc_wr_data),
    .loc_wr_credit (loc_wr_credit),
    .loc_sem_flag  (loc_sem_flag),
    .loc_sem_clear (loc_sem_clear),
    .target_write  (target_write),
    .count_write   (count_write),
    .sem_index     (sem_index),
    .sem_wdata     (sem_wdata),
    .sem_count     (sem_count),
    .sem_target    (sem_target)
  );

endmodule
