// Separable VC and switch allocator
// Each input offers the front flit of one of its VCs and each output picks one offer with a matrix
// arbiter. The arbiters rank input VCs, in the static priority order or least recently granted
// first. An input offers an urgent flit (multicast data, a reservation) first, then a data flit,
// and of two heads for one output the one that output ranks higher. A multicast needs the local and an X
// output in the same cycle, so when only the local output picks it we reserve the local output, and
// the X output serves it first in a later cycle while that X VC stays free with full credits. A
// multicast that waits for the local output first claims its X VC, which keeps other heads off it.
// The loop starts from registered flags: the output units and the ejection unit register whether each
// output VC is free with full credits, and the input units register their front flits.
module rtr_alloc
  import rtr_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        arb_static,
  input  logic         [3*NUM_PORTS-1:0]              prio,
  input  logic         [NUM_PORTS-1:0][NUM_VCS-1:0]   front_valid,
  input  logic         [NUM_PORTS-1:0][NUM_VCS-1:0]   front_head,
  input  logic         [NUM_PORTS-1:0][NUM_VCS-1:0]   front_tail,
  input  front_route_t [NUM_PORTS-1:0][NUM_VCS-1:0]   front_route,
  input  logic         [LINK_VCS-1:0]                 vc_free,
  input  logic         [LINK_VCS-1:0]                 vc_credit,
  input  logic         [NUM_PORTS-1:0]                peer_ready,
  input  logic                                        write_room,
  input  logic                                        write_idle,
  input  logic         [NUM_PORTS-1:0][NUM_VCS-1:0]   read_pop,
  input  logic         [NUM_PORTS-1:0]                read_head,
  input  logic         [NUM_PORTS-1:0]                read_vc,
  output logic         [NUM_PORTS-1:0][NUM_VCS-1:0]   granted,
  output logic                                        local_grant,
  output logic                                        local_grant_body,
  output logic                                        local_grant_tail,
  output logic         [NUM_PORTS-1:1][NUM_VCS-1:0]   link_take,
  output logic         [NUM_PORTS-1:1]                link_take_tail,
  output logic         [NUM_PORTS-1:0][NUM_PORTS-1:0] select
);

  localparam int PAIRS = NUM_PORTS * (NUM_PORTS - 1) / 2;
  localparam int STREAMS = NUM_PORTS * NUM_VCS;
  localparam int STREAM_PAIRS = STREAMS * (STREAMS - 1) / 2;

  // bit of an order of n members that says whether a beats b, for a < b
  function automatic int pair(int a, int b, int n = NUM_PORTS);
    return a * (2 * n - a - 1) / 2 + b - a - 1;
  endfunction

  // order bit of input VC (a, va) over (b, vb), for a < b or a == b and va < vb
  function automatic int stream_pair(int a, int va, int b, int vb);
    return pair(a * NUM_VCS + va, b * NUM_VCS + vb, STREAMS);
  endfunction

  // matrix arbiter, one-hot result
  function automatic logic [NUM_PORTS-1:0] arbitrate(logic [NUM_PORTS-1:0] request,
                                                     logic [PAIRS-1:0] beats);
    for (int a = 0; a < NUM_PORTS; a++) begin
      arbitrate[a] = request[a];
      for (int b = 0; b < NUM_PORTS; b++) begin
        if (a < b) begin
          arbitrate[a] = arbitrate[a] && (!request[b] || beats[pair(a, b)]);
        end else if (a > b) begin
          arbitrate[a] = arbitrate[a] && (!request[b] || !beats[pair(b, a)]);
        end
      end
    end
  endfunction

  // matrix arbiter over input VCs, one-hot result
  function automatic logic [STREAMS-1:0] arbitrate_streams(logic [STREAMS-1:0] request,
                                                           logic [STREAM_PAIRS-1:0] beats);
    for (int a = 0; a < STREAMS; a++) begin
      arbitrate_streams[a] = request[a];
      for (int b = 0; b < STREAMS; b++) begin
        if (a < b) begin
          arbitrate_streams[a] = arbitrate_streams[a] && (!request[b] || beats[pair(a, b, STREAMS)]);
        end else if (a > b) begin
          arbitrate_streams[a] = arbitrate_streams[a] && (!request[b] || !beats[pair(b, a, STREAMS)]);
        end
      end
    end
  endfunction

  // state
  logic                    local_owned;
  logic                    reserved;
  logic [NUM_PORTS-1:0]    reserved_input;
  logic                    reserved_vc;
  logic [LINK_VCS-1:0]     reserved_target;
  logic                    reserved_token;
  logic [NUM_PORTS-1:1]    yield;
  logic [NUM_PORTS-1:0]    turn;
  logic [STREAM_PAIRS-1:0] order [NUM_PORTS];

  // Reservation of the local output. It ends when its input is flushed or its X VC is taken or
  // short of credits. Nothing else can change the reserving head, so we check only these. The
  // other requests see only the reservation register, which keeps this check off their path and
  // costs one idle cycle when a reservation ends. Heads for the X VC of a multicast write's
  // reservation still offer, and the X output masks them while the reservation is urgent.
  logic [NUM_PORTS-1:1] reserved_ports;
  logic                 reserved_yield;
  logic                 reserved_live;
  logic                 reserved_go;
  logic                 local_free;

  for (genvar o = 1; o < NUM_PORTS; o++) begin : reserved_link
    assign reserved_ports[o] = |reserved_target[(o-1)*NUM_VCS +: NUM_VCS];
  end

  assign reserved_yield = |(reserved_ports & yield);
  assign reserved_live = reserved
                         && |(reserved_input & peer_ready)
                         && ((reserved_target == '0) || |(reserved_target & vc_free));
  assign reserved_go = reserved_live && (!reserved_token || write_idle);
  assign local_free = !local_owned && !reserved;

  // While a barrier token holds a reservation, its X VC is free only for the token. Every other
  // head, the other VC of the token's own input included, sees that VC as taken, or unicasts
  // could take it each time it frees while the token waits for the core's writes. Each head reads
  // this mask and the claims below through an open bit of its own (head_open), so the heads'
  // requests gain no gate.
  localparam int X_TARGETS = 2 * NUM_VCS;

  logic [X_TARGETS-1:0]                             x_vc_open;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][X_TARGETS-1:0] head_open;

  // requests of every input VC
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] link_head_req;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] link_body_req;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] local_body_req;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] multicast_body_req;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] local_head_req;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] reserved_req;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] urgent;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] data;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] offer;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] multicast;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:1] links;

  for (genvar i = 0; i < NUM_PORTS; i++) begin : input_port
    for (genvar v = 0; v < NUM_VCS; v++) begin : input_vc
      front_route_t route;
      logic         head;
      logic         body;
      logic         to_local;
      logic         to_link;
      logic         link_free;
      logic         link_credit;

      assign route = front_route[i][v];
      assign head = front_valid[i][v] && front_head[i][v];
      assign body = front_valid[i][v] && !front_head[i][v];
      assign to_local = route.eject;
      assign to_link = |route.target;

      for (genvar o = 1; o < NUM_PORTS; o++) begin : link_port
        assign links[i][v][o] = |route.target[(o-1)*NUM_VCS +: NUM_VCS];
      end

      assign multicast[i][v] = to_local && to_link;
      assign link_free = |(route.target & vc_free & {{(LINK_VCS - X_TARGETS){1'b1}}, head_open[i][v]});
      assign link_credit = |(route.target & vc_credit);

      assign link_head_req[i][v] = head && !to_local && link_free;
      assign link_body_req[i][v] = body && !to_local && link_credit;
      assign local_body_req[i][v] = body && to_local && !to_link;
      assign multicast_body_req[i][v] = body && multicast[i][v] && link_credit;
      assign local_head_req[i][v] = head
                                    && to_local
                                    && (!to_link || link_free)
                                    && (route.token || write_room)
                                    && local_free;
      assign reserved_req[i][v] = reserved_input[i] && (reserved_vc == 1'(v)) && reserved_go;
      assign urgent[i][v] = multicast_body_req[i][v] || (reserved_req[i][v] && !reserved_yield);
      assign data[i][v] = link_body_req[i][v] || local_body_req[i][v];
      assign offer[i][v] = link_head_req[i][v]
                           || link_body_req[i][v]
                           || local_body_req[i][v]
                           || local_head_req[i][v]
                           || multicast_body_req[i][v]
                           || reserved_req[i][v];
    end
  end

  // VC that an input prefers: the one ranked higher by the output that both want, else in turn.
  // An input that holds a reservation on a yielding output offers a unicast head behind it for
  // that output first, or the output could wait for it.
  logic [NUM_PORTS-1:0] prefer;

  for (genvar i = 0; i < NUM_PORTS; i++) begin : input_prefer
    logic [NUM_VCS-1:0][NUM_PORTS-1:0] wanted;
    logic [NUM_PORTS-1:0]              shared;
    logic [NUM_PORTS-1:0]              first_ranked;
    logic [NUM_VCS-1:0]                unicast_head;
    logic                              unicast_behind;

    for (genvar v = 0; v < NUM_VCS; v++) begin : wanted_vc
      assign wanted[v] = front_route[i][v].eject ? NUM_PORTS'(1) : {links[i][v], 1'b0};
      assign unicast_head[v] = front_valid[i][v]
                               && front_head[i][v]
                               && !front_route[i][v].eject
                               && |(links[i][v] & reserved_ports & yield);
    end

    for (genvar o = 0; o < NUM_PORTS; o++) begin : shared_output
      assign first_ranked[o] = order[o][stream_pair(i, 0, i, 1)];
    end

    assign shared = wanted[0] & wanted[1];
    assign unicast_behind = reserved && reserved_input[i] && unicast_head[!reserved_vc];

    always_comb begin
      if (unicast_behind) begin
        prefer[i] = !reserved_vc;
      end else if (shared != '0) begin
        prefer[i] = !(|(shared & first_ranked));
      end else begin
        prefer[i] = turn[i];
      end
    end
  end

  // Input stage, one VC per input. Urgent flits go first, then data flits, so that a packet's
  // data flits follow its head one per cycle and the credit loop of its VC keeps its length.
  // Between two flits of one kind, VC 1 goes first.
  logic [NUM_PORTS-1:0]                pick;
  logic [NUM_PORTS-1:0]                pick_urgent;
  logic [NUM_PORTS-1:0]                pick_link_req;
  logic [NUM_PORTS-1:0]                pick_local_body;
  logic [NUM_PORTS-1:0]                pick_multicast_body;
  logic [NUM_PORTS-1:0]                pick_local_head;
  logic [NUM_PORTS-1:0]                pick_reserved;
  logic [NUM_PORTS-1:0]                pick_multicast;
  logic [NUM_PORTS-1:0]                pick_token;
  logic [NUM_PORTS-1:0]                pick_head;
  logic [NUM_PORTS-1:0]                pick_tail;
  logic [NUM_PORTS-1:0]                pick_vc;
  logic [NUM_PORTS-1:0][LINK_VCS-1:0]  pick_target;
  logic [NUM_PORTS-1:1][NUM_PORTS-1:0] pick_link;

  for (genvar i = 0; i < NUM_PORTS; i++) begin : input_pick
    assign pick[i] = urgent[i][1]
                     || (!urgent[i][0]
                         && (data[i][1] || (!data[i][0] && offer[i][1] && (!offer[i][0] || prefer[i]))));

    assign pick_urgent[i] = urgent[i][pick[i]];
    assign pick_link_req[i] = link_head_req[i][pick[i]];
    assign pick_local_body[i] = local_body_req[i][pick[i]];
    assign pick_multicast_body[i] = multicast_body_req[i][pick[i]];
    assign pick_local_head[i] = local_head_req[i][pick[i]];
    assign pick_reserved[i] = reserved_req[i][pick[i]];
    assign pick_multicast[i] = multicast[i][pick[i]];
    assign pick_token[i] = front_route[i][pick[i]].token;
    assign pick_head[i] = front_head[i][pick[i]];
    assign pick_tail[i] = front_tail[i][pick[i]];
    assign pick_vc[i] = |(front_route[i][pick[i]].target & TARGET_VC1);
    assign pick_target[i] = front_route[i][pick[i]].target;

    for (genvar o = 1; o < NUM_PORTS; o++) begin : pick_output
      assign pick_link[o][i] = links[i][pick[i]][o];
    end
  end

  // output stage
  logic [NUM_PORTS-1:0]                local_win;
  logic [NUM_PORTS-1:1][NUM_PORTS-1:0] link_win;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:1] link_win_by_input;
  logic [NUM_PORTS-1:0]                local_ok;
  logic [NUM_PORTS-1:0]                local_now;
  logic [NUM_PORTS-1:0]                local_select;
  logic [NUM_PORTS-1:1][NUM_PORTS-1:0] link_select;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:1] link_select_by_input;
  logic [NUM_PORTS-1:0]                input_grant;

  // order between the offered VCs of each pair of inputs
  logic [PAIRS-1:0] offered_order [NUM_PORTS];

  for (genvar o = 0; o < NUM_PORTS; o++) begin : offered_output
    for (genvar a = 0; a < NUM_PORTS; a++) begin : rank_first
      for (genvar b = a + 1; b < NUM_PORTS; b++) begin : rank_second
        logic [NUM_VCS-1:0][NUM_VCS-1:0] rank;

        for (genvar va = 0; va < NUM_VCS; va++) begin : rank_first_vc
          for (genvar vb = 0; vb < NUM_VCS; vb++) begin : rank_second_vc
            assign rank[va][vb] = order[o][stream_pair(a, va, b, vb)];
          end
        end

        assign offered_order[o][pair(a, b)] = rank[pick[a]][pick[b]];
      end
    end
  end

  assign local_win = arbitrate(pick_local_head, offered_order[PORT_LOC]);

  // An urgent flit always has its input's pick, so we mask the other requests of its X output
  // ahead of the arbiter instead of overriding the arbiter's result. A data flit that its input
  // picks masks the heads in the same way, and data flits of several inputs meet in the
  // arbiter's own order. The local output carries one packet at a time, so at most one
  // multicast data flit is urgent, and it never meets another urgent flit on its X output. An
  // output that yields to its own arbitration also masks the reservation while a unicast head
  // could take the output.
  for (genvar o = 1; o < NUM_PORTS; o++) begin : link_output
    logic [NUM_PORTS-1:0][NUM_VCS-1:0] urgent_hit;
    logic [NUM_PORTS-1:0][NUM_VCS-1:0] data_hit;
    logic [NUM_PORTS-1:0][NUM_VCS-1:0] unicast_hit;
    logic                              urgent_any;
    logic                              data_any;
    logic                              held_back;
    logic [NUM_PORTS-1:0]              request;

    for (genvar i = 0; i < NUM_PORTS; i++) begin : link_input
      for (genvar v = 0; v < NUM_VCS; v++) begin : link_input_vc
        assign urgent_hit[i][v] = urgent[i][v] && links[i][v][o];
        assign data_hit[i][v] = link_body_req[i][v]
                                && links[i][v][o]
                                && !(|urgent[i])
                                && (v == 1 || !data[i][1]);
        assign unicast_hit[i][v] = link_head_req[i][v] && links[i][v][o];
      end

      always_comb begin
        if (urgent_any) begin
          request[i] = pick_link[o][i] && pick_urgent[i];
        end else if (data_any) begin
          request[i] = |data_hit[i];
        end else begin
          request[i] = pick_link[o][i]
                       && (pick_link_req[i]
                           || (pick_multicast[i] && pick_local_head[i])
                           || (pick_multicast[i] && pick_reserved[i] && !held_back));
        end
      end

      assign link_win_by_input[i][o] = link_win[o][i];
      assign link_select_by_input[i][o] = link_select[o][i];
    end

    assign urgent_any = |urgent_hit;
    assign data_any = |data_hit;
    assign held_back = yield[o] && |unicast_hit;
    assign link_win[o] = arbitrate(request, offered_order[o]);
  end

  // A multicast head that both arbiters pick goes at once, one that only the local output picks
  // reserves it, and one that only its X output picks gets nothing in this cycle.
  for (genvar i = 0; i < NUM_PORTS; i++) begin : grant_input
    logic link_won;

    assign link_won = |link_win_by_input[i];
    assign local_ok[i] = local_win[i] && (!pick_token[i] || write_idle);
    assign local_now[i] = local_ok[i] && (!pick_multicast[i] || link_won);
    assign local_select[i] = pick_local_body[i]
                             || pick_multicast_body[i]
                             || local_now[i]
                             || (pick_reserved[i] && (!pick_multicast[i] || link_won));

    for (genvar o = 1; o < NUM_PORTS; o++) begin : grant_output
      assign link_select[o][i] = link_win[o][i]
                                 && (!(pick_local_head[i] && pick_multicast[i]) || local_ok[i]);
    end

    assign input_grant[i] = local_select[i] || |link_select_by_input[i];

    for (genvar v = 0; v < NUM_VCS; v++) begin : grant_vc
      assign granted[i][v] = input_grant[i] && (pick[i] == 1'(v));
    end
  end

  // grants to the units
  assign local_grant = |local_select;
  assign local_grant_body = |(local_select & ~pick_head);
  assign local_grant_tail = |(local_select & pick_tail);

  for (genvar o = 1; o < NUM_PORTS; o++) begin : link_grant_output
    for (genvar x = 0; x < NUM_VCS; x++) begin : link_grant_vc
      assign link_take[o][x] = |(link_select[o] & (x == 0 ? ~pick_vc : pick_vc));
    end
    assign link_take_tail[o] = |(link_select[o] & pick_tail);
  end

  // registered crossbar selects
  always_ff @(posedge clk) begin
    if (reset) begin
      select <= '0;
    end else begin
      select <= {link_select, local_select};
    end
  end

  // local output ownership and reservation
  logic [NUM_PORTS-1:0] reserve;
  logic [LINK_VCS-1:0]  reserve_target;
  logic                 reserved_granted;

  assign reserve = local_win & ~local_now;
  assign reserved_granted = |(pick_reserved & local_select);

  always_comb begin
    reserve_target = '0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      reserve_target = reserve_target | ({LINK_VCS{reserve[i]}} & pick_target[i]);
    end
  end

  logic                reserved_next;
  logic                reserved_token_next;
  logic [LINK_VCS-1:0] reserved_target_next;

  always_comb begin
    reserved_next = reserved;
    reserved_token_next = reserved_token;
    reserved_target_next = reserved_target;
    if (reserved_live) begin
      reserved_next = !reserved_granted;
    end else begin
      reserved_next = |reserve;
      reserved_token_next = |(reserve & pick_token);
      reserved_target_next = reserve_target;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      local_owned <= 1'b0;
      reserved <= 1'b0;
      reserved_input <= '0;
      reserved_vc <= 1'b0;
      reserved_target <= '0;
      reserved_token <= 1'b0;
      x_vc_open <= '1;
    end else begin
      if (local_grant) begin
        local_owned <= !local_grant_tail;
      end
      reserved <= reserved_next;
      reserved_token <= reserved_token_next;
      reserved_target <= reserved_target_next;
      x_vc_open <= ~({X_TARGETS{reserved_next && reserved_token_next}} & reserved_target_next[X_TARGETS-1:0]);
      if (!reserved_live) begin
        reserved_input <= reserve;
        reserved_vc <= |(reserve & pick);
      end
    end
  end

  // Under round-robin an X output that has served a reservation yields to its own arbitration
  // until that grants a head, so reservation and own heads alternate.
  for (genvar o = 1; o < NUM_PORTS; o++) begin : yield_output
    logic reservation_served;
    logic head_served;

    assign reservation_served = |(link_select[o] & pick_reserved);
    assign head_served = |(link_select[o] & pick_head & ~pick_reserved);

    always_ff @(posedge clk) begin
      if (reset || arb_static) begin
        yield[o] <= 1'b0;
      end else if (reservation_served) begin
        yield[o] <= 1'b1;
      end else if (head_served) begin
        yield[o] <= 1'b0;
      end
    end
  end

  // X VC claims
  // A multicast head that wants the local output and X VC x claims x when no claim holds it, in
  // the X output's own order. From the next cycle x counts as taken for every other head that
  // does not rank above the claimant, the other VC of its own input included, so x stays free
  // for it once x's owner has gone and its credits are back. A claim holds no output and never
  // holds back a reservation, and it ends when the claimant's head leaves or its input is
  // emptied. Under round-robin, once a claimant has left, x takes no new claim and no multicast
  // without one while a head that needs only the X output waits for x, until some head is
  // granted x. Everything here reads registers: the pops, the flits that cross the crossbar and
  // the selects show the last cycle's grants.
  logic [X_TARGETS-1:0][STREAMS-1:0]                claim;
  logic [X_TARGETS-1:0][STREAMS-1:0]                claim_next;
  logic [X_TARGETS-1:0]                             unicast_turn;
  logic [X_TARGETS-1:0]                             unicast_turn_next;
  logic [X_TARGETS-1:0]                             claim_blocked;
  logic [X_TARGETS-1:0][STREAMS-1:0]                claim_wanted;
  logic [X_TARGETS-1:0][STREAMS-1:0]                unicast_waiting;
  logic [STREAMS-1:0]                               popped;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]              ranks_above;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][X_TARGETS-1:0] head_open_next;

  for (genvar i = 0; i < NUM_PORTS; i++) begin : claim_input
    for (genvar v = 0; v < NUM_VCS; v++) begin : claim_vc
      logic head;

      assign head = front_valid[i][v] && front_head[i][v] && peer_ready[i];
      assign popped[i*NUM_VCS+v] = read_pop[i][v];

      for (genvar x = 0; x < X_TARGETS; x++) begin : claim_target
        assign claim_wanted[x][i*NUM_VCS+v] = head && front_route[i][v].eject && front_route[i][v].target[x];
        assign unicast_waiting[x][i*NUM_VCS+v] = head && !front_route[i][v].eject && front_route[i][v].target[x];
      end
    end

    // Under static priority ties go to the lower port number.
    for (genvar c = 0; c < NUM_PORTS; c++) begin : claim_rank
      if (c == i) begin : same
        assign ranks_above[i][c] = 1'b0;
      end else begin : other
        assign ranks_above[i][c] = prio[3*i +: 3] > prio[3*c +: 3]
                                   || (prio[3*i +: 3] == prio[3*c +: 3] && i < c);
      end
    end
  end

  for (genvar x = 0; x < X_TARGETS; x++) begin : claim_target
    localparam int OUTPUT = 1 + x / NUM_VCS;
    localparam int VC = x % NUM_VCS;

    logic                 claim_left;
    logic                 claim_hold;
    logic                 head_taken;
    logic [NUM_PORTS-1:0] claimant_input;

    assign claim_left = |(claim[x] & popped);
    assign claim_hold = |(claim[x] & claim_wanted[x]) && !claim_left;
    assign head_taken = |(select[OUTPUT] & read_head & (VC == 1 ? read_vc : ~read_vc));
    assign unicast_turn_next[x] = !arb_static && (claim_left || (unicast_turn[x] && !head_taken));
    assign claim_blocked[x] = unicast_turn_next[x] && |unicast_waiting[x];

    // Under static priority the claim goes again in every cycle to the highest-ranked waiting
    // multicast, or a claimant that never wins the local output would keep the VC from one that
    // ranks above it.
    always_comb begin
      if (claim_hold && !arb_static) begin
        claim_next[x] = claim[x] & claim_wanted[x];
      end else if (claim_blocked[x]) begin
        claim_next[x] = '0;
      end else begin
        claim_next[x] = arbitrate_streams(claim_wanted[x], order[OUTPUT]);
      end
    end

    for (genvar c = 0; c < NUM_PORTS; c++) begin : claimant
      assign claimant_input[c] = |claim_next[x][c*NUM_VCS +: NUM_VCS];
    end

    for (genvar i = 0; i < NUM_PORTS; i++) begin : open_input
      for (genvar v = 0; v < NUM_VCS; v++) begin : open_vc
        localparam int STREAM = i * NUM_VCS + v;

        logic own;
        logic claimed;
        logic turn_closed;

        assign own = claim_next[x][STREAM];
        assign claimed = |claim_next[x] && !own && !(arb_static && |(claimant_input & ranks_above[i]));
        assign turn_closed = claim_blocked[x] && !own && !unicast_waiting[x][STREAM];
        assign head_open_next[i][v][x] = x_vc_open[x] && !claimed && !turn_closed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      claim <= '0;
      unicast_turn <= '0;
      head_open <= '1;
    end else begin
      claim <= claim_next;
      unicast_turn <= unicast_turn_next;
      head_open <= head_open_next;
    end
  end

  // VC turn of each input, handed to the other VC by every grant
  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= '0;
    end else begin
      turn <= (input_grant & ~pick) | (~input_grant & turn);
    end
  end

  // Arbiter order of the input VCs: the granted VC moves last, and under static priority the VCs
  // of two inputs are loaded from PRIO instead. Ties in PRIO go to the lower port number.
  for (genvar o = 0; o < NUM_PORTS; o++) begin : arbiter_order
    logic [NUM_PORTS-1:0] granted_input;
    logic [STREAMS-1:0]   granted_stream;

    if (o == PORT_LOC) begin : local_order
      assign granted_input = local_select;
    end else begin : link_order
      assign granted_input = link_select[o];
    end

    for (genvar i = 0; i < NUM_PORTS; i++) begin : granted_vc
      for (genvar v = 0; v < NUM_VCS; v++) begin : granted_stream_vc
        assign granted_stream[i*NUM_VCS+v] = granted_input[i] && (pick[i] == 1'(v));
      end
    end

    // A link output never serves its own side, so those VCs get no order bits.
    for (genvar a = 0; a < STREAMS; a++) begin : first
      for (genvar b = a + 1; b < STREAMS; b++) begin : second
        localparam int INPUT_A = a / NUM_VCS;
        localparam int INPUT_B = b / NUM_VCS;

        if (o != PORT_LOC && (INPUT_A == o || INPUT_B == o)) begin : own_side
          assign order[o][pair(a, b, STREAMS)] = 1'b1;
        end else begin : ranked
          logic beats;

          always_ff @(posedge clk) begin
            if (reset) begin
              beats <= 1'b1;
            end else if (arb_static && INPUT_A != INPUT_B) begin
              beats <= prio[3*INPUT_A +: 3] >= prio[3*INPUT_B +: 3];
            end else begin
              beats <= (beats && !granted_stream[a]) || granted_stream[b];
            end
          end

          assign order[o][pair(a, b, STREAMS)] = beats;
        end
      end
    end
  end

endmodule
