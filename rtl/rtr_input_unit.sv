// Input port: link register, route compute and two VC buffers
// A flit spends one cycle in the link register, where we compute the route of a head, and is
// written into its VC buffer at the end of that cycle. Virtual cut-through keeps one packet per
// buffer, so one route register per VC is enough. A grant moves the read pointer at once and the
// flit is read in the next cycle. While the partner's ready is low we empty both buffers and close
// a packet whose head has already left with a tail of our own. The allocator sees each VC's front
// flit from registers, whose next value we prepare for both outcomes of this cycle's grant.
module rtr_input_unit
  import rtr_pkg::*;
#(
  parameter int PORT = PORT_LOC
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          cg_force,
  input  logic                          scan_en,
  input  logic                          own_ready,
  input  logic                          peer_ready,
  output logic                          peer_ready_q,
  input  logic                          in_valid,
  input  logic                          in_head,
  input  logic                          in_tail,
  input  logic                          in_vc,
  input  logic         [DATA_WIDTH-1:0] in_data,
  output logic         [NUM_VCS-1:0]    in_credit,
  input  logic         [2:0]            own_x,
  input  logic         [2:0]            own_y,
  input  logic                          xplus_east,
  input  logic                          order_yx,
  output logic         [NUM_VCS-1:0]    front_valid,
  output logic         [NUM_VCS-1:0]    front_head,
  output logic         [NUM_VCS-1:0]    front_tail,
  output front_route_t [NUM_VCS-1:0]    front_route,
  input  logic         [NUM_VCS-1:0]    granted,
  output flit_t                         read_flit,
  output logic                          read_vc,
  output logic         [NUM_VCS-1:0]    read_pop,
  output logic         [NUM_VCS-1:0]    cut_event,
  output logic                          drop_event
);

  localparam bit LOCAL = PORT == PORT_LOC;

  // link register
  logic                  link_valid;
  logic                  link_head;
  logic                  link_tail;
  logic                  link_vc;
  logic [DATA_WIDTH-1:0] link_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
      peer_ready_q <= 1'b0;
    end else begin
      link_valid <= in_valid && own_ready;
      peer_ready_q <= peer_ready;
    end
  end

  always_ff @(posedge clk) begin
    link_head <= in_head;
    link_tail <= in_tail;
    link_vc <= in_vc;
    link_data <= in_data;
  end

  // route compute, its head check serves the local input only
  route_t link_route;
  /* verilator lint_off UNUSEDSIGNAL */
  logic   malformed;
  /* verilator lint_on UNUSEDSIGNAL */

  rtr_route #(
    .PORT (PORT)
  ) route_unit (
    .header     (link_data[HEADER_WIDTH-1:0]),
    .tail       (link_tail),
    .in_vc      (link_vc),
    .own_x      (own_x),
    .own_y      (own_y),
    .xplus_east (xplus_east),
    .order_yx   (order_yx),
    .route      (link_route),
    .malformed  (malformed)
  );

  // arrival
  logic flush;
  logic accept;
  logic write;
  logic forced_tail;
  logic head_in;

  assign flush = !peer_ready_q;
  assign accept = link_valid && peer_ready_q;

  logic cut_head;

  logic [NUM_VCS-1:0] push;
  logic [NUM_VCS-1:0] pop;
  logic [NUM_VCS-1:0] close_pending;

  for (genvar v = 0; v < NUM_VCS; v++) begin : vc_select
    assign push[v] = write && (link_vc == 1'(v));
    assign pop[v] = granted[v] && !close_pending[v];
  end

  // credit return, one per VC and cycle
  logic [NUM_VCS-1:0] owed_credit;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_credit <= '0;
    end else begin
      in_credit <= {NUM_VCS{peer_ready_q}} & (pop | owed_credit);
    end
  end

  if (LOCAL) begin : local_checks

    // packet framing from the core
    logic [NUM_VCS-1:0]                  receiving;
    logic [NUM_VCS-1:0]                  discarding;
    logic [NUM_VCS-1:0][COUNT_WIDTH-1:0] received;
    logic                                bad_head;
    logic                                stray;
    logic                                drop;

    // A head that arrives while its VC is receiving is taken as a data flit of the open packet,
    // so the rule below writes it as that packet's tail and the rest of its own packet is dropped.
    // This needs the open packet to hold VC_DEPTH - 1 flits, which at depth 2 is always so.
    assign head_in = link_head && !receiving[link_vc];
    assign bad_head = head_in && malformed;
    assign stray = !head_in && !receiving[link_vc];
    assign drop = accept && (discarding[link_vc] || bad_head || stray);
    assign write = accept && !drop;
    assign forced_tail = write
                         && !head_in
                         && !link_tail
                         && (received[link_vc] == COUNT_WIDTH'(VC_DEPTH - 1));
    assign cut_head = accept && link_head && receiving[link_vc];

    // The drop event is registered, which keeps the status counter off the head check's path.
    always_ff @(posedge clk) begin
      if (reset) begin
        drop_event <= 1'b0;
      end else begin
        drop_event <= accept && !discarding[link_vc] && bad_head;
      end
    end

    for (genvar v = 0; v < NUM_VCS; v++) begin : framing
      logic arrive;

      assign arrive = accept && (link_vc == 1'(v));

      always_ff @(posedge clk) begin
        if (reset || flush) begin
          receiving[v] <= 1'b0;
          discarding[v] <= 1'b0;
          received[v] <= '0;
        end else if (arrive) begin
          if (discarding[v]) begin
            discarding[v] <= !link_tail;
          end else if (head_in) begin
            receiving[v] <= !malformed && !link_tail;
            discarding[v] <= malformed && !link_tail;
            received[v] <= COUNT_WIDTH'(1);
          end else if (receiving[v]) begin
            receiving[v] <= !link_tail && !forced_tail;
            discarding[v] <= forced_tail;
            received[v] <= received[v] + 1'b1;
          end
        end
      end

      // credits of dropped flits wait for a cycle without a grant credit
      logic [COUNT_WIDTH-1:0] owed;
      logic                   drop_credit;

      assign drop_credit = drop && (link_vc == 1'(v));
      assign owed_credit[v] = owed != '0;

      logic [COUNT_WIDTH-1:0] owed_kept;
      logic [COUNT_WIDTH-1:0] owed_sent;

      assign owed_kept = owed + COUNT_WIDTH'(drop_credit);
      assign owed_sent = owed_kept - COUNT_WIDTH'(owed_credit[v]);

      always_ff @(posedge clk) begin
        if (reset || flush) begin
          owed <= '0;
        end else if (pop[v]) begin
          owed <= owed_kept;
        end else begin
          owed <= owed_sent;
        end
      end
    end

  end else begin : link_checks

    assign write = accept;
    assign forced_tail = 1'b0;
    assign head_in = link_head;
    assign cut_head = 1'b0;
    assign drop_event = 1'b0;
    assign owed_credit = '0;

  end

  // flit as stored, with the source position written by the local input
  logic [DATA_WIDTH-1:0] write_data;
  flit_t                 write_flit;

  always_comb begin
    write_data = link_data;
    if (LOCAL && head_in) begin
      write_data[SRC_X_LSB +: 3] = own_x;
      write_data[SRC_Y_LSB +: 3] = own_y;
    end
  end

  assign write_flit = {head_in, link_tail || forced_tail, write_data};

  // VC buffers in gated flops
  flit_t [NUM_VCS-1:0][VC_DEPTH-1:0] slot;

  logic [NUM_VCS-1:0][VC_DEPTH-1:0] write_pointer;
  logic [NUM_VCS-1:0][VC_DEPTH-1:0] write_pointer_next;
  logic [NUM_VCS-1:0][VC_DEPTH-1:0] read_pointer;
  logic [NUM_VCS-1:0][VC_DEPTH-1:0] slot_write;
  logic [NUM_VCS-1:0][VC_DEPTH-1:0] slot_head;
  logic [NUM_VCS-1:0][VC_DEPTH-1:0] slot_tail;

  // Slot write enables are registered from the link pins, one cycle ahead of the write, so their
  // wide fan-out starts at a flop. A flit that is then dropped or not accepted lands in the free
  // slot at the write pointer without moving it, so only the pointers decide what is buffered.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_write <= '0;
    end else begin
      for (int v = 0; v < NUM_VCS; v++) begin
        slot_write[v] <= {VC_DEPTH{in_valid && own_ready && (in_vc == 1'(v))}} & write_pointer_next[v];
      end
    end
  end

  for (genvar v = 0; v < NUM_VCS; v++) begin : buffer
    for (genvar s = 0; s < VC_DEPTH; s++) begin : entry
      logic  slot_clk;
      flit_t value;

      assign slot[v][s] = value;
      assign slot_head[v][s] = value.head;
      assign slot_tail[v][s] = value.tail;

      rtr_clock_gate slot_gate (
        .clk         (clk),
        .enable      (slot_write[v][s] || cg_force),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      // The enable is repeated on D, so forcing the gate open changes nothing.
      always_ff @(posedge slot_clk) begin
        if (slot_write[v][s]) begin
          value <= write_flit;
        end
      end
    end
  end

  // pointers, and occupancy as a thermometer code
  logic [NUM_VCS-1:0][VC_DEPTH-1:0] count;

  for (genvar v = 0; v < NUM_VCS; v++) begin : pointers
    always_comb begin
      if (reset || flush) begin
        write_pointer_next[v] = VC_DEPTH'(1);
      end else if (push[v]) begin
        write_pointer_next[v] = {write_pointer[v][VC_DEPTH-2:0], write_pointer[v][VC_DEPTH-1]};
      end else begin
        write_pointer_next[v] = write_pointer[v];
      end
    end

    always_ff @(posedge clk) begin
      write_pointer[v] <= write_pointer_next[v];
    end

    always_ff @(posedge clk) begin
      if (reset || flush) begin
        read_pointer[v] <= VC_DEPTH'(1);
        count[v] <= '0;
      end else begin
        if (pop[v]) begin
          read_pointer[v] <= {read_pointer[v][VC_DEPTH-2:0], read_pointer[v][VC_DEPTH-1]};
          count[v] <= push[v] ? count[v] : count[v] >> 1;
        end else begin
          count[v] <= push[v] ? {count[v][VC_DEPTH-2:0], 1'b1} : count[v];
        end
      end
    end
  end

  // route of the last head written, and the closing of cut packets
  route_t [NUM_VCS-1:0] route;
  logic   [NUM_VCS-1:0] open;
  logic   [NUM_VCS-1:0] still_open;

  for (genvar v = 0; v < NUM_VCS; v++) begin : packet
    always_ff @(posedge clk) begin
      if (push[v] && head_in) begin
        route[v] <= link_route;
      end
    end

    assign still_open[v] = granted[v] ? !front_tail[v] : open[v];

    always_ff @(posedge clk) begin
      if (reset) begin
        open[v] <= 1'b0;
      end else begin
        open[v] <= still_open[v];
      end
    end
  end

  // route as the allocator reads it, with the link output VC one-hot
  function automatic front_route_t front_of(route_t value);
    front_of.eject = value.ports[PORT_LOC];
    front_of.token = value.token;
    for (int o = 1; o < NUM_PORTS; o++) begin
      for (int x = 0; x < NUM_VCS; x++) begin
        front_of.target[(o-1)*NUM_VCS+x] = value.ports[o] && (value.vc == 1'(x));
      end
    end
  endfunction

  // A link input never leaves by its own side, so those target bits are left out.
  localparam logic [LINK_VCS-1:0] OWN_SIDE = LOCAL ? '0 : LINK_VCS'(2'b11) << ((PORT - 1) * NUM_VCS);

  // front flit of each VC, the closing tail ahead of anything in the buffer
  logic         [NUM_VCS-1:0] write_tail;
  front_route_t               write_front;
  front_route_t [NUM_VCS-1:0] front_q;

  assign write_front = front_of(link_route);

  for (genvar v = 0; v < NUM_VCS; v++) begin : front
    logic [VC_DEPTH-1:0] after_read;
    logic                head_at_read;
    logic                tail_at_read;
    logic                head_after_read;
    logic                tail_after_read;

    assign write_tail[v] = link_tail || forced_tail;
    assign after_read = {read_pointer[v][VC_DEPTH-2:0], read_pointer[v][VC_DEPTH-1]};
    assign head_at_read = |(read_pointer[v] & slot_head[v]);
    assign tail_at_read = |(read_pointer[v] & slot_tail[v]);
    assign head_after_read = |(after_read & slot_head[v]);
    assign tail_after_read = |(after_read & slot_tail[v]);

    // Without a pop the front stays, or a flit written into an empty buffer becomes it. With a
    // pop the next slot or the written flit does.
    logic stay_valid;
    logic stay_head;
    logic stay_tail;
    logic move_valid;
    logic move_head;
    logic move_tail;

    assign stay_valid = count[v][0] || push[v];
    assign stay_head = count[v][0] ? head_at_read : head_in;
    assign stay_tail = count[v][0] ? tail_at_read : write_tail[v];
    assign move_valid = count[v][1] || push[v];
    assign move_head = count[v][1] ? head_after_read : head_in;
    assign move_tail = count[v][1] ? tail_after_read : write_tail[v];

    // outcome without a grant
    logic idle_close;
    logic idle_valid;
    logic idle_head;
    logic idle_tail;

    assign idle_close = flush ? open[v] : close_pending[v];
    assign idle_valid = idle_close || (!flush && stay_valid);
    assign idle_head = !idle_close && !flush && stay_head;
    assign idle_tail = idle_close || stay_tail;

    // outcome with a grant, where a closing tail leaves the buffer as it is
    logic grant_close;
    logic grant_valid;
    logic grant_head;
    logic grant_tail;

    assign grant_close = flush && !front_tail[v];
    assign grant_valid = grant_close
                         || (!flush && (close_pending[v] ? stay_valid : move_valid));
    assign grant_head = !grant_close
                        && !flush
                        && (close_pending[v] ? stay_head : move_head);
    assign grant_tail = grant_close || (close_pending[v] ? stay_tail : move_tail);

    always_ff @(posedge clk) begin
      if (reset) begin
        close_pending[v] <= 1'b0;
        front_valid[v] <= 1'b0;
        front_head[v] <= 1'b0;
        front_tail[v] <= 1'b0;
      end else if (granted[v]) begin
        close_pending[v] <= grant_close;
        front_valid[v] <= grant_valid;
        front_head[v] <= grant_head;
        front_tail[v] <= grant_tail;
      end else begin
        close_pending[v] <= idle_close;
        front_valid[v] <= idle_valid;
        front_head[v] <= idle_head;
        front_tail[v] <= idle_tail;
      end
    end

    // A head is only ever written into an empty buffer, so the front route changes when a head
    // is written or a closing tail leaves. A closing tail keeps the route of its cut packet,
    // and a head written meanwhile waits in the route register.
    logic close_next;

    assign close_next = granted[v] ? grant_close : idle_close;

    always_ff @(posedge clk) begin
      if (!close_next) begin
        if (push[v] && head_in) begin
          front_q[v] <= write_front;
        end else if (close_pending[v]) begin
          front_q[v] <= front_of(route[v]);
        end
      end
    end

    assign front_route[v] = '{eject: front_q[v].eject,
                              token: front_q[v].token,
                              target: front_q[v].target & ~OWN_SIDE};
  end

  // Cut events are registered, which keeps the status counter off the allocator's path.
  always_ff @(posedge clk) begin
    if (reset) begin
      cut_event <= '0;
    end else begin
      for (int v = 0; v < NUM_VCS; v++) begin
        cut_event[v] <= (flush && still_open[v] && !close_pending[v])
                        || ((forced_tail || cut_head) && (link_vc == 1'(v)));
      end
    end
  end

  // buffer read for the crossbar
  logic [NUM_VCS-1:0][VC_DEPTH-1:0] read_select;
  logic                             read_close;

  for (genvar v = 0; v < NUM_VCS; v++) begin : read_port
    always_ff @(posedge clk) begin
      if (reset) begin
        read_select[v] <= '0;
      end else begin
        read_select[v] <= pop[v] ? read_pointer[v] : '0;
      end
    end
  end

  for (genvar v = 0; v < NUM_VCS; v++) begin : read_popped
    assign read_pop[v] = |read_select[v];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_close <= 1'b0;
    end else begin
      read_close <= |(granted & close_pending);
    end
  end

  // output VC of the granted flit
  always_ff @(posedge clk) begin
    read_vc <= |((granted[1] ? front_route[1].target : front_route[0].target) & TARGET_VC1);
  end

  // A closing tail selects no slot, so its data reads as zero.
  logic [FLIT_WIDTH-1:0] read_term [NUM_VCS*VC_DEPTH];
  logic [FLIT_WIDTH-1:0] read_merged;

  for (genvar v = 0; v < NUM_VCS; v++) begin : read_vc_slots
    for (genvar s = 0; s < VC_DEPTH; s++) begin : read_slot
      assign read_term[v*VC_DEPTH+s] = {FLIT_WIDTH{read_select[v][s]}} & slot[v][s];
    end
  end

  always_comb begin
    read_merged = '0;
    for (int k = 0; k < NUM_VCS * VC_DEPTH; k++) begin
      read_merged = read_merged | read_term[k];
    end
  end

  assign read_flit = read_merged | {1'b0, read_close, {DATA_WIDTH{1'b0}}};

endmodule
