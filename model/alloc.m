-- Separable VC and switch allocator with multicast, cycle by cycle

-- Each clock edge takes two rules: the grants that the allocator makes on
-- the registers of the cycle, then the flits that the sources drive. The
-- registered grant and the crossbar cycle carry no decision, so a granted
-- flit is checked and handed on at its grant. Flits and credits on an X
-- link take any number of cycles (under rule 6 at least two), which covers
-- the folded link's loop of VC_DEPTH + 7 cycles and every slower receiver.

-- The barrier start state is the allocator of release 1.1 or 1.2 at its
-- smallest: one tile, a multicast input (Y+) with two VCs, barrier tokens
-- for the local output and X+ VC 0 on VC 0 and unicasts on VC 1, and one
-- more input with unicasts and multicast writes. The core completes each
-- write after any number of cycles. make model runs it with a write buffer
-- of two entries, no unicast for X+ VC 1 on Y+ VC 1 and none for the local
-- output on the other input (WRITE_SLOTS, ALL_KINDS), and under rule 6 with
-- multicast writes of one flit (MULTICAST_DATA). It leaves out the other
-- three inputs, unicast tokens, tokens on X VC 1, a second multicast input
-- and ready levels.

const
  DEPTH: 2;
  FAIRNESS: 2;

  -- VC buffers of the unicast input: 2 as in the RTL, 1 to fit make model
  UNICAST_VCS: 1;
  NONE: 2 + UNICAST_VCS;

  -- Round-robin bounds checked (false leaves the other properties)
  CHECK_BOUNDS: true;

  -- Barrier start state: core write buffer of 4 entries as in the RTL and
  -- every kind of packet from both sources, or 2 entries and fewer kinds
  -- to fit make model (see the sources of the barrier case)
  WRITE_SLOTS: 2;
  ALL_KINDS: false;

  -- Multicast writes of the barrier case with a data flit, or of one flit
  -- to fit rule 6 in make model
  MULTICAST_DATA: false;

  -- X VC of a waiting barrier token masked for every other head (release 1.1)
  TOKEN_MASK: true;

  -- Cycles that a token holding the reservation may wait once the core's
  -- writes are complete: one for a data flit that the yielding X output
  -- ranks higher, and one for a head that it serves first
  TOKEN_WAIT: 2;

  -- Multicast rule
  -- 0: local output first, a multicast only while its X VC is ready
  -- 1: local output first, held for a multicast until its X VC frees
  -- 2: separate arbiters for the two outputs
  -- 3: X VC first, a named multicast holds it until the local output grants
  -- 4: local output first, a multicast holds it while its X VC is ready, and
  --    the X output alternates reservations with its own heads
  -- 5: rule 4 as the RTL builds it: a separable allocator over input VCs,
  --    a registered reservation, and a turn after every reservation
  -- 6: rule 5 with X VC claims and a unicast turn per X VC (release 1.2)
  RESERVATION: 6;

  -- Data flits of a packet in progress go ahead of heads, at their input and
  -- at the X output
  DATA_FIRST: true;

  -- Variants of rule 6 that must fail
  UNICAST_TURN: true;
  CLAIM_HOLDS_LOCAL: false;

  -- Counting of release 1.2: a waiting head counts every other head granted
  -- its X VC, also in cycles in which it could not move itself (a claimed or
  -- refilling VC)
  WHOLE_WAIT: true;

  -- Start states: 0 every setup, 1 one tile, 2 two tiles, 3 barrier
  ONLY_SETUP: 0;

  -- Round-robin order
  -- 0: from the input after the last one granted
  -- 1: the input granted least recently first
  LEAST_RECENT: 1;

  -- Turn of the X output under rule 4 and round-robin (rules 5 and 6 take 1)
  -- 0: its own heads go next after a reservation that passed one over
  -- 1: its own heads go next after every reservation
  YIELD: 0;

type
  Tile: 0..1;
  Input: 0..2;
  Stream: 0..NONE-1;
  Choice: 0..NONE;
  Port: enum { LOCAL, XPORT };
  Vc: 0..1;
  Count: 0..DEPTH;
  Kind: enum { MULTICAST, TO_LOCAL, TO_X0, TO_X1, TOKEN };
  Policy: enum { ROUND_ROBIN, STATIC_PRIORITY };
  Setup: enum { ONE_TILE, TWO_TILES, BARRIER };
  Rank: 0..NONE-1;
  Skips: 0..NONE-1;
  Code: 0..6;
  Credits: 0..WRITE_SLOTS;
  Candidates: array [Stream] of boolean;
  Claims: array [Vc] of Choice;
  Opens: array [Stream] of array [Vc] of boolean;

  -- A buffer holds one packet at a time, because a sender starts a packet
  -- only when the whole buffer is free. The sender's credit counter is
  -- VC_DEPTH less the waiting flits: a credit that came back later would
  -- only delay the sender, which may wait anyway.
  Buffer: record
    busy: boolean;
    kind: Kind;
    waiting: Count;
    granted: Count;
    tailIn: boolean;
    skipped: array [Port] of Skips;
    passed: 0..FAIRNESS;
    lost: Skips;
    behind: boolean;
    waited: 0..4;
    freed: boolean;
  end;

  -- Flits of one packet between the X output of one tile and the X input
  -- of the other
  Lane: record
    count: Count;
    head: boolean;
    tail: boolean;
  end;

  TileState: record
    buffer: array [Stream] of Buffer;
    localOwned: boolean;
    localOwner: Stream;
    xOwned: array [Vc] of boolean;
    xOwner: array [Vc] of Stream;
    xCredit: array [Vc] of Count;
    inFlight: array [Vc] of Count;
    young: array [Vc] of boolean;
    pointer: array [Port] of Stream;
    age: array [Port] of array [Stream] of Rank;
    vcPointer: array [Vc] of Stream;
    reserved: boolean;
    reserver: Stream;
    yielding: boolean;
    turn: boolean;
    lane: Lane;
    writeCredits: Credits;
    tokenWait: 0..TOKEN_WAIT;
    claim: Claims;
    unicastTurn: array [Vc] of boolean;
    open: Opens;
  end;

var
  granted: boolean;
  setup: Setup;
  policy: Policy;
  rank: array [Input] of Rank;
  tile: array [Tile] of TileState;

-- Configurations

-- One tile: multicasts on X- (input 0) and Y- (input 1), each for the local
-- output and X+ VC 0, and a stream of unicasts on Y+ (input 2) for the
-- local output, X+ VC 0 or X+ VC 1. X+ feeds a receiver.
-- Two tiles: each tile's core port (input 1) sends multicasts to its own
-- core and to the other tile, whose X input (input 0) ends their span.
-- Barrier: Y+ (input 0) receives multicast barrier tokens for the local
-- output and X+ VC 0 on its VC 0 and unicasts on its VC 1. Input 1 receives
-- unicasts and multicast writes. The core's write buffer returns credits.
-- Buffers are numbered by stream: one per input, and UNICAST_VCS on Y+
-- from stream 2 on. In the barrier case streams 0 and 1 are the two VCs of
-- input 0, and stream 2 is input 1.
function inputOf(i: Stream): Input;
begin
  if setup = BARRIER then
    return i < 2 ? 0 : 1;
  elsif i < 2 then
    return i;
  else
    return 2;
  endif;
end;

-- lower stream of the input with two VCs
function twinLow(): Choice;
begin
  if setup = BARRIER then
    return 0;
  elsif setup = ONE_TILE & UNICAST_VCS = 2 then
    return 2;
  else
    return NONE;
  endif;
end;

function twinOf(i: Stream): Choice;
begin
  if twinLow() = NONE then
    return NONE;
  elsif i = twinLow() then
    return i + 1;
  elsif i = twinLow() + 1 then
    return i - 1;
  else
    return NONE;
  endif;
end;

-- streams of other inputs, the most that can pass a head on one output
function otherStreams(i: Stream): Skips;
begin
  if setup = BARRIER then
    return i < 2 ? 1 : 2;
  elsif i < 2 then
    return NONE - 1;
  else
    return 2;
  endif;
end;

function fedBySource(t: Tile; i: Stream): boolean;
begin
  if setup != TWO_TILES then
    return t = 0;
  else
    return i = 1;
  endif;
end;

function fedByLink(t: Tile; i: Stream): boolean;
begin
  return setup = TWO_TILES & i = 0;
end;

-- other streams that send multicasts, and unicasts, for one X VC
function multicastRivals(): 0..1;
begin
  return setup = TWO_TILES ? 0 : 1;
end;

function unicastRivals(): 0..1;
begin
  switch setup
  case ONE_TILE: return UNICAST_VCS - 1;
  case TWO_TILES: return 0;
  else return 1;
  endswitch;
end;

function other(t: Tile): Tile;
begin
  return 1 - t;
end;

-- Packets

function vcOf(kind: Kind): Vc;
begin
  if kind = TO_X1 then
    return 1;
  else
    return 0;
  endif;
end;

function needsLocal(kind: Kind): boolean;
begin
  return kind = MULTICAST | kind = TO_LOCAL | kind = TOKEN;
end;

function isMulticast(kind: Kind): boolean;
begin
  return kind = MULTICAST | kind = TOKEN;
end;

function needsX(kind: Kind): boolean;
begin
  return kind != TO_LOCAL;
end;

function front(t: Tile; i: Stream): boolean;
begin
  return tile[t].buffer[i].busy & tile[t].buffer[i].waiting > 0;
end;

function headAt(t: Tile; i: Stream): boolean;
begin
  return front(t, i) & tile[t].buffer[i].granted = 0;
end;

function kindAt(t: Tile; i: Stream): Kind;
begin
  return tile[t].buffer[i].kind;
end;

function xReady(t: Tile; v: Vc): boolean;
begin
  return !tile[t].xOwned[v] & tile[t].xCredit[v] = DEPTH;
end;

-- Core write buffer: a write packet starts with room for its data flits,
-- and a token waits until every earlier write is complete.
function writeRoom(t: Tile): boolean;
begin
  return tile[t].writeCredits >= DEPTH - 1;
end;

function writeIdle(t: Tile): boolean;
begin
  return tile[t].writeCredits = WRITE_SLOTS;
end;

function tokenReserves(t: Tile): boolean;
begin
  if tile[t].reserved then
    return kindAt(t, tile[t].reserver) = TOKEN;
  endif;
  return false;
end;

-- Every condition of a head met except the arbitration
function eligible(t: Tile; i: Stream): boolean;
var
  kind: Kind;
begin
  kind := kindAt(t, i);
  if needsLocal(kind) & tile[t].localOwned then
    return false;
  endif;
  if needsX(kind) & !xReady(t, vcOf(kind)) then
    return false;
  endif;
  return true;
end;

-- The same for rule 5, whose local output also waits for a reservation
function eligibleRtl(t: Tile; i: Stream): boolean;
var
  kind: Kind;
begin
  kind := kindAt(t, i);
  if tile[t].reserved & tile[t].reserver = i then
    return xReady(t, 0);
  endif;
  if needsLocal(kind) & (tile[t].localOwned | tile[t].reserved) then
    return false;
  endif;
  if needsX(kind) & !xReady(t, vcOf(kind)) then
    return false;
  endif;
  if RESERVATION = 6 & needsX(kind) then
    if !tile[t].open[i][vcOf(kind)] then
      return false;
    endif;
  endif;
  if kind != TOKEN & needsLocal(kind) & !writeRoom(t) then
    return false;
  endif;
  return true;
end;

-- Arbiters

function pickAfter(last: Stream; candidates: Candidates): Choice;
var
  best: Choice;
  j: Stream;
begin
  best := NONE;
  if policy = ROUND_ROBIN then
    for k := 1 to NONE do
      j := (last + k) % NONE;
      if best = NONE & candidates[j] then
        best := j;
      endif;
    end;
  else
    for i: Stream do
      if candidates[i] then
        if best = NONE then
          best := i;
        elsif rank[inputOf(i)] > rank[inputOf(best)] then
          best := i;
        endif;
      endif;
    end;
  endif;
  return best;
end;

-- Under static priority the two VCs of one input rank least recently
-- granted first, as in the RTL.
function pick(t: Tile; port: Port; candidates: Candidates): Choice;
var
  best: Choice;
begin
  if policy = ROUND_ROBIN & LEAST_RECENT = 0 then
    return pickAfter(tile[t].pointer[port], candidates);
  endif;
  best := NONE;
  for i: Stream do
    if candidates[i] then
      if best = NONE then
        best := i;
      elsif policy = STATIC_PRIORITY & rank[inputOf(i)] != rank[inputOf(best)] then
        if rank[inputOf(i)] > rank[inputOf(best)] then
          best := i;
        endif;
      elsif tile[t].age[port][i] > tile[t].age[port][best] then
        best := i;
      endif;
    endif;
  end;
  return best;
end;

procedure serve(t: Tile; port: Port; i: Stream);
begin
  if LEAST_RECENT = 0 then
    tile[t].pointer[port] := i;
  else
    for j: Stream do
      if tile[t].age[port][j] < tile[t].age[port][i] then
        tile[t].age[port][j] := tile[t].age[port][j] + 1;
      endif;
    end;
    tile[t].age[port][i] := 0;
  endif;
end;

-- Under static priority only the order of the two VCs of one input
-- matters, so the others keep fixed ages.
procedure settleAges(t: Tile);
var
  later: boolean;
  low: Choice;
begin
  low := twinLow();
  if policy = STATIC_PRIORITY then
    for p: Port do
      alias age: tile[t].age[p] do
        later := false;
        if low != NONE then
          later := age[low + 1] > age[low];
        endif;
        for i: Stream do
          age[i] := i;
        end;
        if later then
          age[low] := low + 1;
          age[low + 1] := low;
        endif;
      end;
    end;
  endif;
end;

procedure clearCandidates(var candidates: Candidates);
begin
  for i: Stream do
    candidates[i] := false;
  end;
end;

-- Body flits that the X output can move
procedure xBodies(t: Tile; var candidates: Candidates);
begin
  for v: Vc do
    if tile[t].xOwned[v] then
      alias o: tile[t].xOwner[v] do
        if front(t, o) & tile[t].buffer[o].granted > 0 then
          assert tile[t].xCredit[v] > 0 "body flit of a cut-through packet without a credit";
          candidates[o] := true;
        endif;
      end;
    endif;
  end;
end;

-- Heads that the X output can start
procedure xHeads(t: Tile; var candidates: Candidates; multicasts: boolean);
begin
  for i: Stream do
    if headAt(t, i) then
      if needsX(kindAt(t, i)) & xReady(t, vcOf(kindAt(t, i)))
         & (kindAt(t, i) != MULTICAST | multicasts) then
        candidates[i] := true;
      endif;
    endif;
  end;
end;

-- Body flit of the unicast that owns the local output
function localBody(t: Tile): Choice;
begin
  if tile[t].localOwned then
    alias o: tile[t].localOwner do
      if front(t, o) & kindAt(t, o) = TO_LOCAL then
        return o;
      endif;
    end;
  endif;
  return NONE;
end;

-- A multicast moves only with both outputs. It owns the local output from
-- its head on, so its body flits follow the X output.
procedure pair(t: Tile; var localGrant: Choice; var xGrant: Choice);
begin
  if xGrant != NONE then
    if kindAt(t, xGrant) = MULTICAST then
      if tile[t].buffer[xGrant].granted > 0 then
        localGrant := xGrant;
      elsif localGrant != xGrant then
        xGrant := NONE;
      endif;
    endif;
  endif;
  if localGrant != NONE then
    if kindAt(t, localGrant) = MULTICAST & xGrant != localGrant then
      localGrant := NONE;
    endif;
  endif;
end;

procedure release(t: Tile);
begin
  tile[t].reserved := false;
  undefine tile[t].reserver;
end;

-- unicast head for the X output
function unicastToX(t: Tile; i: Stream): boolean;
begin
  if headAt(t, i) then
    return kindAt(t, i) = TO_X0 | kindAt(t, i) = TO_X1;
  endif;
  return false;
end;

-- unicast head for X VC v
function unicastFor(t: Tile; i: Stream; v: Vc): boolean;
begin
  if unicastToX(t, i) then
    return vcOf(kindAt(t, i)) = v;
  endif;
  return false;
end;

-- multicast head that claims X VC v
function claimsFor(t: Tile; i: Stream; v: Vc): boolean;
begin
  if headAt(t, i) then
    return isMulticast(kindAt(t, i)) & v = 0;
  endif;
  return false;
end;

-- X VC v free with full credits for the head of stream i
function openFor(t: Tile; i: Stream; v: Vc; masked: boolean): boolean;
begin
  if RESERVATION = 6 then
    return xReady(t, v) & tile[t].open[i][v];
  endif;
  return xReady(t, v) & !(v = 0 & masked);
end;

-- Claims and open bits of the next cycle. Like the RTL, they read only the
-- registers of this cycle: the claim of the last cycle, the fronts, the
-- order of the X arbiter, the token's mask and the unicast turn, whose
-- register already holds the turn of this cycle.
procedure nextClaims(t: Tile; masked: boolean;
                     var claimNext: Claims; var openNext: Opens);
var
  wanted: Candidates;
  blocked: boolean;
  claimed: boolean;
  claimant: Choice;
begin
  alias s: tile[t] do
    for v: Vc do
      blocked := s.unicastTurn[v] & exists i: Stream do unicastFor(t, i, v) end;
      for i: Stream do
        wanted[i] := claimsFor(t, i, v);
      end;

      -- Under static priority the claim goes again in every cycle to the
      -- highest waiting multicast.
      claimant := NONE;
      if s.claim[v] != NONE & policy = ROUND_ROBIN then
        if wanted[s.claim[v]] then
          claimant := s.claim[v];
        endif;
      endif;
      if claimant = NONE & !blocked then
        claimant := pick(t, XPORT, wanted);
      endif;
      claimNext[v] := claimant;

      -- Under static priority a claim keeps off only the heads of inputs
      -- that do not rank above the claimant's, its own included.
      for i: Stream do
        claimed := claimant != NONE & claimant != i;
        if claimed & policy = STATIC_PRIORITY then
          claimed := rank[inputOf(i)] <= rank[inputOf(claimant)];
        endif;
        openNext[i][v] := !(v = 0 & masked) & !claimed
                          & !(blocked & claimant != i & !unicastFor(t, i, v));
      end;
    end;
  end;
end;

-- A claim ends when its head leaves, and the unicast turn starts then. A
-- head granted the VC ends the turn. The RTL sees both one cycle later, by
-- the pop and the crossbar's select, so the turn register here holds the
-- turn of the next cycle.
procedure updateClaims(t: Tile; claimNext: Claims; openNext: Opens;
                       localGrant: Choice; xGrant: Choice);
var
  left: boolean;
  taken: boolean;
begin
  alias s: tile[t] do
    for v: Vc do
      left := claimNext[v] != NONE
              & (localGrant = claimNext[v] | xGrant = claimNext[v]);
      taken := false;
      if xGrant != NONE then
        taken := headAt(t, xGrant) & vcOf(kindAt(t, xGrant)) = v;
      endif;
      s.unicastTurn[v] := UNICAST_TURN & policy = ROUND_ROBIN
                          & (left | s.unicastTurn[v] & !taken);
      s.claim[v] := left ? NONE : claimNext[v];
    end;
    s.open := openNext;
  end;
end;

-- Rules 5 and 6, the RTL's allocator. Each input offers one VC: an urgent flit
-- first, then a data flit, else the VC that a shared output ranks higher, else
-- the VC whose turn it is. The X output serves urgent flits, then data flits,
-- then heads. The local and X arbiters then pick among the offers. A
-- multicast head that both pick moves at once. One that only the local
-- output picks reserves it, and the local output idles in that cycle. The
-- reservation is registered and lives while X+ VC 0 stays ready, and the X
-- output serves it ahead of its own heads except on its turn. A barrier
-- token also waits for the core's writes, and while it holds the
-- reservation no other head sees X+ VC 0 free. Under rule 6 each head sees
-- its X VC through an open bit of its own, which the claims close.
procedure allocateRtl(t: Tile; var localGrant: Choice; var xGrant: Choice;
                      var reservationGrant: boolean; var picked: Candidates;
                      var reserveBy: Choice);
var
  linkHead: Candidates;
  linkBody: Candidates;
  localBody: Candidates;
  multicastBody: Candidates;
  localHead: Candidates;
  linkReady: Candidates;
  reservedReq: Candidates;
  urgent: Candidates;
  offer: Candidates;
  asking: Candidates;
  localRequest: Candidates;
  xRequest: Candidates;
  claimNext: Claims;
  openNext: Opens;
  localWin: Choice;
  xWin: Choice;
  behind: Choice;
  low: Choice;
  high: Stream;
  live: boolean;
  kept: boolean;
  masked: boolean;
  anyUrgent: boolean;
  anyData: boolean;
  heldBack: boolean;
  multicast: boolean;
  token: boolean;
  localOk: boolean;
  linkWon: boolean;
  laterVc: boolean;
  shared: Port;
  kind: Kind;
begin
  localGrant := NONE;
  xGrant := NONE;
  reservationGrant := false;
  reserveBy := NONE;

  alias s: tile[t] do
    live := s.reserved & xReady(t, 0);
    kept := live;
    if CLAIM_HOLDS_LOCAL & s.reserved then
      -- the variant's claimant keeps the local output while it waits
      kept := live | s.claim[0] = s.reserver;
    endif;
    masked := TOKEN_MASK & tokenReserves(t);
    if RESERVATION = 6 then
      nextClaims(t, masked, claimNext, openNext);
    endif;

    -- requests of every input VC
    for i: Stream do
      linkHead[i] := false;
      linkBody[i] := false;
      localBody[i] := false;
      multicastBody[i] := false;
      localHead[i] := false;
      linkReady[i] := false;
      if front(t, i) then
        kind := kindAt(t, i);
        if headAt(t, i) then
          linkReady[i] := openFor(t, i, vcOf(kind), masked);
          linkHead[i] := (kind = TO_X0 | kind = TO_X1) & linkReady[i];
          localHead[i] := (kind = TO_LOCAL & writeRoom(t)
                           | kind = MULTICAST & writeRoom(t)
                           | kind = TOKEN)
                          & !s.localOwned & !s.reserved;
          -- The variant that must fail lets a claimant ask for the local
          -- output before its X VC is ready.
          if isMulticast(kind) & !linkReady[i] then
            localHead[i] := localHead[i] & CLAIM_HOLDS_LOCAL & s.claim[0] = i;
          endif;
        else
          linkBody[i] := kind = TO_X0 | kind = TO_X1;
          localBody[i] := kind = TO_LOCAL;
          multicastBody[i] := kind = MULTICAST;
        endif;
      endif;
      reservedReq[i] := live & s.reserver = i;
      if reservedReq[i] then
        reservedReq[i] := kindAt(t, i) != TOKEN | writeIdle(t);
      endif;
      urgent[i] := multicastBody[i] | reservedReq[i] & !s.yielding;
      offer[i] := linkHead[i] | linkBody[i] | localBody[i] | multicastBody[i]
                  | localHead[i] | reservedReq[i];
      picked[i] := offer[i];
    end;

    -- input stage of the input with two VCs
    low := twinLow();
    if low != NONE then
      high := low + 1;
      behind := NONE;
      if s.reserved & s.yielding then
        if s.reserver = low & unicastToX(t, high) then
          behind := high;
        elsif s.reserver = high & unicastToX(t, low) then
          behind := low;
        endif;
      endif;
      if offer[low] & offer[high] then
        if urgent[high] then
          laterVc := true;
        elsif urgent[low] then
          laterVc := false;
        elsif DATA_FIRST & (linkBody[high] | localBody[high]) then
          laterVc := true;
        elsif DATA_FIRST & (linkBody[low] | localBody[low]) then
          laterVc := false;
        elsif behind != NONE then
          laterVc := behind = high;
        elsif needsLocal(kindAt(t, low)) = needsLocal(kindAt(t, high)) then
          shared := needsLocal(kindAt(t, low)) ? LOCAL : XPORT;
          laterVc := s.age[shared][high] > s.age[shared][low];
        else
          laterVc := s.turn;
        endif;
        picked[low] := !laterVc;
        picked[high] := laterVc;
      endif;
    endif;

    -- The token bound counts while the token holds the reservation or its
    -- input offers its head to the local output.
    for i: Stream do
      asking[i] := false;
      if headAt(t, i) then
        if kindAt(t, i) = TOKEN then
          asking[i] := picked[i] & localHead[i] | s.reserved & s.reserver = i;
        endif;
      endif;
    end;

    -- output stage
    anyUrgent := exists i: Stream do urgent[i] end;
    anyData := DATA_FIRST & exists i: Stream do picked[i] & linkBody[i] end;
    heldBack := s.yielding & exists i: Stream do linkHead[i] end;
    for i: Stream do
      localRequest[i] := picked[i] & localHead[i];
      if anyUrgent then
        xRequest[i] := picked[i] & urgent[i];
      elsif anyData then
        xRequest[i] := picked[i] & linkBody[i];
      else
        multicast := front(t, i) & isMulticast(kindAt(t, i));
        xRequest[i] := picked[i]
                       & (linkHead[i] | linkBody[i]
                          | multicast & localHead[i] & linkReady[i]
                          | multicast & reservedReq[i] & !heldBack);
      endif;
    end;
    localWin := pick(t, LOCAL, localRequest);
    xWin := pick(t, XPORT, xRequest);

    -- grants
    for i: Stream do
      if picked[i] then
        multicast := front(t, i) & isMulticast(kindAt(t, i));
        token := front(t, i) & kindAt(t, i) = TOKEN;
        linkWon := xWin = i;
        localOk := localWin = i & (!token | writeIdle(t));
        if localBody[i] | multicastBody[i] | localOk & (!multicast | linkWon)
           | reservedReq[i] & (!multicast | linkWon) then
          localGrant := i;
        endif;
        if linkWon & (!(localHead[i] & multicast) | localOk) then
          xGrant := i;
          if reservedReq[i] then
            reservationGrant := true;
          endif;
        endif;
        if localWin = i & !(localOk & (!multicast | linkWon)) then
          reserveBy := i;
        endif;
      endif;
    end;

    -- checks of the reservation
    if s.reserved & localGrant != NONE then
      assert localGrant = s.reserver "the local output serves another packet while it is reserved";
    endif;
    -- Under rule 6 the mask reaches the other heads a cycle later, through
    -- their open bits, and the whole wait of the token is counted instead.
    if tokenReserves(t) & xGrant != NONE & RESERVATION = 5 then
      if xGrant != s.reserver & headAt(t, xGrant) then
        assert vcOf(kindAt(t, xGrant)) != 0 "a head takes the X VC that a waiting barrier token has reserved";
      endif;
    endif;
    if tokenReserves(t) & live & writeIdle(t) & !reservationGrant then
      assert s.tokenWait < TOKEN_WAIT "a token with its writes complete waits too long for its X output";
      s.tokenWait := s.tokenWait + 1;
    else
      s.tokenWait := 0;
    endif;

    -- Round-robin bound of a token on X+ VC 0, heads of its own input
    -- included
    if policy = ROUND_ROBIN & CHECK_BOUNDS & !WHOLE_WAIT & xGrant != NONE then
      if headAt(t, xGrant) & vcOf(kindAt(t, xGrant)) = 0 then
        for i: Stream do
          if asking[i] & i != xGrant then
            alias b: s.buffer[i] do
              assert b.lost < otherStreams(i) "a waiting barrier token loses its X VC too often";
              b.lost := b.lost + 1;
            end;
          endif;
        end;
      endif;
    endif;

    -- reservation register
    if kept then
      if reservationGrant then
        release(t);
      endif;
    elsif reserveBy != NONE then
      s.reserved := true;
      s.reserver := reserveBy;
    else
      release(t);
    endif;

    -- turn of the X output, and of the two VCs of one input
    if policy = ROUND_ROBIN then
      if reservationGrant then
        s.yielding := true;
      elsif xGrant != NONE then
        if headAt(t, xGrant) then
          s.yielding := false;
        endif;
      endif;
    endif;
    if low != NONE then
      if localGrant = low | xGrant = low then
        s.turn := true;
      elsif localGrant = high | xGrant = high then
        s.turn := false;
      endif;
    endif;

    if RESERVATION = 6 then
      updateClaims(t, claimNext, openNext, localGrant, xGrant);
    endif;
  end;
end;

-- Grants of one tile on the registers of the cycle
procedure allocate(t: Tile; var localGrant: Choice; var xGrant: Choice;
                   var reservationGrant: boolean; var picked: Candidates;
                   var reserveBy: Choice);
var
  candidates: Candidates;
  named: array [Vc] of Choice;
  ownHeads: boolean;
begin
  localGrant := NONE;
  xGrant := NONE;
  reservationGrant := false;
  reserveBy := NONE;
  clearCandidates(candidates);
  clearCandidates(picked);

  switch RESERVATION
  case 0:
    if tile[t].localOwned then
      localGrant := localBody(t);
    else
      for i: Stream do
        candidates[i] := headAt(t, i) & (kindAt(t, i) = TO_LOCAL
                         | kindAt(t, i) = MULTICAST & xReady(t, 0));
      end;
      localGrant := pick(t, LOCAL, candidates);
    endif;
    if localGrant != NONE & kindAt(t, localGrant) = MULTICAST then
      xGrant := localGrant;
    else
      clearCandidates(candidates);
      xBodies(t, candidates);
      xHeads(t, candidates, false);
      xGrant := pick(t, XPORT, candidates);
      pair(t, localGrant, xGrant);
    endif;

  case 1:
    if tile[t].localOwned then
      localGrant := localBody(t);
    elsif tile[t].reserved then
      if xReady(t, 0) then
        localGrant := tile[t].reserver;
      endif;
    else
      for i: Stream do
        candidates[i] := headAt(t, i) & needsLocal(kindAt(t, i));
      end;
      localGrant := pick(t, LOCAL, candidates);
      if localGrant != NONE then
        if kindAt(t, localGrant) = MULTICAST & !xReady(t, 0) then
          tile[t].reserved := true;
          tile[t].reserver := localGrant;
          localGrant := NONE;
        endif;
      endif;
    endif;
    if localGrant != NONE & kindAt(t, localGrant) = MULTICAST then
      xGrant := localGrant;
      if tile[t].reserved then
        release(t);
      endif;
    else
      clearCandidates(candidates);
      xBodies(t, candidates);
      xHeads(t, candidates, false);
      xGrant := pick(t, XPORT, candidates);
      pair(t, localGrant, xGrant);
    endif;

  case 2:
    if tile[t].localOwned then
      localGrant := localBody(t);
    else
      for i: Stream do
        candidates[i] := headAt(t, i) & needsLocal(kindAt(t, i));
      end;
      localGrant := pick(t, LOCAL, candidates);
    endif;
    clearCandidates(candidates);
    xBodies(t, candidates);
    xHeads(t, candidates, !tile[t].localOwned);
    xGrant := pick(t, XPORT, candidates);
    pair(t, localGrant, xGrant);

  case 3:
    -- each free X VC with full credits names its next head
    for v: Vc do
      named[v] := NONE;
      if xReady(t, v) & !(v = 0 & tile[t].reserved) then
        clearCandidates(candidates);
        for i: Stream do
          candidates[i] := headAt(t, i) & needsX(kindAt(t, i)) & vcOf(kindAt(t, i)) = v;
        end;
        named[v] := pickAfter(tile[t].vcPointer[v], candidates);
        if named[v] != NONE then
          if kindAt(t, named[v]) = MULTICAST then
            tile[t].reserved := true;
            tile[t].reserver := named[v];
            named[v] := NONE;
          endif;
        endif;
      endif;
    end;

    -- local output: unicasts and the named multicast
    if tile[t].localOwned then
      localGrant := localBody(t);
    else
      clearCandidates(candidates);
      for i: Stream do
        candidates[i] := headAt(t, i) & kindAt(t, i) = TO_LOCAL;
      end;
      if tile[t].reserved then
        candidates[tile[t].reserver] := true;
      endif;
      localGrant := pick(t, LOCAL, candidates);
    endif;

    -- X output: the multicast ahead of its own arbitration
    if localGrant != NONE & kindAt(t, localGrant) = MULTICAST then
      xGrant := localGrant;
      release(t);
    else
      clearCandidates(candidates);
      xBodies(t, candidates);
      for v: Vc do
        if named[v] != NONE then
          candidates[named[v]] := true;
        endif;
      end;
      xGrant := pick(t, XPORT, candidates);
      pair(t, localGrant, xGrant);
    endif;

  case 4:
    if tile[t].reserved & !xReady(t, 0) then
      release(t);
    endif;

    -- local output: unicasts, and multicasts whose X VC is ready
    if tile[t].localOwned then
      localGrant := localBody(t);
    elsif !tile[t].reserved then
      for i: Stream do
        candidates[i] := headAt(t, i) & (kindAt(t, i) = TO_LOCAL
                         | kindAt(t, i) = MULTICAST & xReady(t, 0));
      end;
      localGrant := pick(t, LOCAL, candidates);
      if localGrant != NONE then
        if kindAt(t, localGrant) = MULTICAST then
          tile[t].reserved := true;
          tile[t].reserver := localGrant;
          localGrant := NONE;
        endif;
      endif;
    endif;

    -- X output: the reservation ahead of its own arbitration, except that
    -- under round-robin its own heads take the next turn after a
    -- reservation has passed one over
    clearCandidates(candidates);
    xBodies(t, candidates);
    xHeads(t, candidates, false);
    ownHeads := exists i: Stream do candidates[i] & headAt(t, i) end;
    if tile[t].reserved & !(tile[t].yielding & ownHeads) then
      localGrant := tile[t].reserver;
      xGrant := localGrant;
      reservationGrant := true;
      release(t);
    else
      xGrant := pick(t, XPORT, candidates);
      pair(t, localGrant, xGrant);
    endif;

    if policy = ROUND_ROBIN then
      if reservationGrant then
        tile[t].yielding := ownHeads | YIELD = 1;
      elsif xGrant != NONE then
        if headAt(t, xGrant) then
          tile[t].yielding := false;
        endif;
      endif;
    endif;

  case 5:
    allocateRtl(t, localGrant, xGrant, reservationGrant, picked, reserveBy);

  case 6:
    allocateRtl(t, localGrant, xGrant, reservationGrant, picked, reserveBy);
  endswitch;
end;

-- Buffers and grants

procedure clearBuffer(var b: Buffer);
begin
  b.busy := false;
  undefine b.kind;
  undefine b.waiting;
  undefine b.granted;
  undefine b.tailIn;
  b.skipped[LOCAL] := 0;
  b.skipped[XPORT] := 0;
  b.passed := 0;
  b.lost := 0;
  b.behind := false;
  b.waited := 0;
  b.freed := false;
end;

procedure clearLane(var lane: Lane);
begin
  lane.count := 0;
  undefine lane.head;
  undefine lane.tail;
end;

procedure store(t: Tile; i: Stream; head: boolean; tail: boolean; kind: Kind);
begin
  alias b: tile[t].buffer[i] do
    if head then
      assert !b.busy "head arrives while the VC holds a packet";
      b.busy := true;
      b.kind := kind;
      b.waiting := 1;
      b.granted := 0;
      b.tailIn := tail;
      b.skipped[LOCAL] := 0;
      b.skipped[XPORT] := 0;
      b.passed := 0;
      b.lost := 0;
      b.behind := false;
      b.waited := 0;
    else
      assert b.busy & !b.tailIn "body flit without an open packet";
      assert b.waiting + b.granted < DEPTH "VC buffer overflow";
      b.waiting := b.waiting + 1;
      b.tailIn := tail;
    endif;
  end;
end;

-- A granted flit leaves its buffer
procedure take(t: Tile; i: Stream; local: boolean; x: boolean);
var
  head: boolean;
  tail: boolean;
  kind: Kind;
  v: Vc;
begin
  alias b: tile[t].buffer[i] do
    head := b.granted = 0;
    tail := b.tailIn & b.waiting = 1;
    kind := b.kind;
    v := vcOf(kind);

    assert !isMulticast(kind) | local = x "one copy of a multicast moves without the other";
    assert needsLocal(kind) | !local "flit sent to the local output by mistake";
    assert needsX(kind) | !x "flit sent to the X output by mistake";

    -- ownership
    if head then
      if local then
        assert !tile[t].localOwned "two packets interleave at the local output";
        tile[t].localOwned := true;
        tile[t].localOwner := i;
      endif;
      if x then
        assert !tile[t].xOwned[v] "two packets interleave on an X VC";
        tile[t].xOwned[v] := true;
        tile[t].xOwner[v] := i;
      endif;
    else
      if local then
        assert tile[t].localOwned & tile[t].localOwner = i
          "local output takes a flit of another packet";
      endif;
      if x then
        assert tile[t].xOwned[v] & tile[t].xOwner[v] = i "X VC takes a flit of another packet";
      endif;
    endif;

    -- X link
    if x then
      assert tile[t].xCredit[v] > 0 "X credit below zero";
      tile[t].xCredit[v] := tile[t].xCredit[v] - 1;
      if setup != TWO_TILES then
        tile[t].inFlight[v] := tile[t].inFlight[v] + 1;
        tile[t].young[v] := RESERVATION = 6;
      else
        alias lane: tile[t].lane do
          if lane.count = 0 then
            lane.head := head;
          else
            assert !head "head sent behind flits of another packet";
          endif;
          lane.count := lane.count + 1;
          lane.tail := tail;
        end;
      endif;
    endif;

    -- core write buffer
    if local & !head & setup = BARRIER then
      assert tile[t].writeCredits > 0 "write without a credit of the core";
      tile[t].writeCredits := tile[t].writeCredits - 1;
    endif;
    if local & kind = TOKEN then
      assert writeIdle(t) "barrier token applied before the earlier writes are complete";
    endif;

    if tail & local then
      tile[t].localOwned := false;
      undefine tile[t].localOwner;
    endif;
    if tail & x then
      tile[t].xOwned[v] := false;
      undefine tile[t].xOwner[v];
    endif;

    b.waiting := b.waiting - 1;
    b.granted := b.granted + 1;
    b.skipped[LOCAL] := 0;
    b.skipped[XPORT] := 0;
    b.passed := 0;
    b.lost := 0;
    b.behind := false;
    b.waited := 0;
    if tail then
      clearBuffer(b);
      b.freed := RESERVATION = 6;
    endif;
  end;

  if fedByLink(t, i) then
    tile[other(t)].inFlight[0] := tile[other(t)].inFlight[0] + 1;
  endif;
end;

-- Round-robin bound. A head that could move at the start of the cycle
-- counts the heads of other inputs granted the local output, or its X VC,
-- while it waits, and may see one grant for each VC of the other inputs.
-- Cycles in which its input offers its other VC instead are not counted.
-- Under rule 5 a reservation passes the heads that could move when it was
-- made, and counts for them when it is granted. Switch cycles that a multicast
-- head takes from another X VC are not counted: one VC starts a packet only
-- every VC_DEPTH + 7 cycles, while this model lets credits return at once.
-- Under rules 4 and 5 the bound counts only the X output's own grants. A
-- unicast also counts every head granted its X VC, against a limit of its
-- own.
--
-- With WHOLE_WAIT a head instead counts every head of another stream
-- granted its X VC, also while it cannot move. A multicast may lose the VC
-- to each claim given ahead of its own, to the unicast of that claim's turn
-- and once in the cycle in which it reaches the front (2K + 1 with K other
-- streams of multicasts for the VC). A unicast may lose it to each other
-- stream of unicasts for the VC and to one claim before each and before its
-- own turn, and to one more multicast whose open bit was set before the
-- unicast arrived and whose grant ends the turn (2U + 2 with U other streams
-- of unicasts).
procedure countSkips(t: Tile; localGrant: Choice; xGrant: Choice;
                     reservationGrant: boolean; picked: Candidates; could: Candidates;
                     reserveBy: Choice; lapse: boolean);
var
  kind: Kind;
  twin: Choice;
  aside: boolean;
begin
  for i: Stream do
    twin := twinOf(i);
    aside := false;
    if twin != NONE then
      aside := picked[twin];
    endif;

    -- whole wait of a head, from every other stream
    if WHOLE_WAIT & xGrant != NONE & xGrant != i then
      if headAt(t, i) & headAt(t, xGrant) then
        if needsX(kindAt(t, i)) & vcOf(kindAt(t, xGrant)) = vcOf(kindAt(t, i)) then
          alias b: tile[t].buffer[i] do
            if isMulticast(kindAt(t, i)) then
              assert b.waited < 2 * multicastRivals() + 1
                "a waiting multicast loses its X VC too often";
            else
              assert b.waited < 2 * unicastRivals() + 2
                "a unicast waiting for its X VC is passed over too often in all";
            endif;
            b.waited := b.waited + 1;
          end;
        endif;
      endif;
    endif;

    alias b: tile[t].buffer[i] do
      if b.behind & (reservationGrant | lapse) then
        if reservationGrant then
          assert b.skipped[LOCAL] < otherStreams(i)
            "round-robin passes over a packet waiting for the local output too often";
          b.skipped[LOCAL] := b.skipped[LOCAL] + 1;
        endif;
        b.behind := false;
      endif;
    end;
    if could[i] & localGrant != i & xGrant != i & !aside then
      kind := kindAt(t, i);
      alias b: tile[t].buffer[i] do
        if needsLocal(kind) & localGrant != NONE then
          if headAt(t, localGrant) & inputOf(localGrant) != inputOf(i) then
            assert b.skipped[LOCAL] < otherStreams(i)
              "round-robin passes over a packet waiting for the local output too often";
            b.skipped[LOCAL] := b.skipped[LOCAL] + 1;
          endif;
        endif;
        if needsLocal(kind) & reserveBy != NONE then
          if inputOf(reserveBy) != inputOf(i) then
            b.behind := true;
          endif;
        endif;
        if needsX(kind) & xGrant != NONE then
          if headAt(t, xGrant) & vcOf(kindAt(t, xGrant)) = vcOf(kind)
             & inputOf(xGrant) != inputOf(i) then
            if !reservationGrant then
              assert b.skipped[XPORT] < otherStreams(i)
                "round-robin passes over a packet waiting for its X VC too often";
              b.skipped[XPORT] := b.skipped[XPORT] + 1;
            endif;
            if !isMulticast(kind) & !WHOLE_WAIT then
              assert b.passed < FAIRNESS
                "a unicast waiting for its X VC is passed over too often in all";
              b.passed := b.passed + 1;
            endif;
          endif;
        endif;
      end;
    endif;
  end;
end;

-- Symmetry of one tile

-- Under round-robin by least recent grant the two multicast inputs of one
-- tile are alike, except for the naming pointers of rule 3, so we keep only
-- one of each pair of mirrored states. A counterexample may therefore swap
-- inputs 0 and 1 between steps.
function bufferKey(b: Buffer): 0..4000;
begin
  if !b.busy then
    return 0;
  endif;
  return 1 + (b.tailIn ? 1 : 0) + 2 * b.waiting + 8 * b.granted
         + 32 * b.skipped[LOCAL] + 128 * b.skipped[XPORT] + 512 * b.passed
         + (b.behind ? 2048 : 0);
end;

function mirror(i: Stream): Stream;
begin
  if i >= 2 then
    return i;
  else
    return 1 - i;
  endif;
end;

procedure mirrorInputs();
var
  b: Buffer;
  a: Rank;
  opened: boolean;
begin
  alias s: tile[0] do
    if setup = ONE_TILE & policy = ROUND_ROBIN & LEAST_RECENT = 1 & RESERVATION != 3 then
      if bufferKey(s.buffer[0]) > bufferKey(s.buffer[1])
         | bufferKey(s.buffer[0]) = bufferKey(s.buffer[1])
           & s.age[LOCAL][0] < s.age[LOCAL][1] then
        b := s.buffer[0];
        s.buffer[0] := s.buffer[1];
        s.buffer[1] := b;
        for p: Port do
          a := s.age[p][0];
          s.age[p][0] := s.age[p][1];
          s.age[p][1] := a;
        end;
        if s.localOwned then
          s.localOwner := mirror(s.localOwner);
        endif;
        for v: Vc do
          if s.xOwned[v] then
            s.xOwner[v] := mirror(s.xOwner[v]);
          endif;
        end;
        if s.reserved then
          s.reserver := mirror(s.reserver);
        endif;
        for v: Vc do
          if s.claim[v] != NONE then
            s.claim[v] := mirror(s.claim[v]);
          endif;
          opened := s.open[0][v];
          s.open[0][v] := s.open[1][v];
          s.open[1][v] := opened;
        end;
      endif;
    endif;
  end;
end;

-- Start states

procedure initTile(t: Tile);
begin
  alias s: tile[t] do
    for i: Stream do
      clearBuffer(s.buffer[i]);
    end;
    s.localOwned := false;
    undefine s.localOwner;
    for v: Vc do
      s.xOwned[v] := false;
      undefine s.xOwner[v];
      s.xCredit[v] := DEPTH;
      s.inFlight[v] := 0;
      s.young[v] := false;
      s.vcPointer[v] := 0;
    end;
    for p: Port do
      s.pointer[p] := 0;
      for i: Stream do
        s.age[p][i] := i;
      end;
    end;
    s.reserved := false;
    undefine s.reserver;
    s.yielding := false;
    s.turn := false;
    clearLane(s.lane);
    s.writeCredits := WRITE_SLOTS;
    s.tokenWait := 0;
    for v: Vc do
      s.claim[v] := NONE;
      s.unicastTurn[v] := false;
      for i: Stream do
        s.open[i][v] := true;
      end;
    end;
  end;
end;

-- Static priority: the unicast input takes each rank in turn, and the two
-- multicast inputs, which are alike, keep one order. With two tiles only
-- the order of the X input and the core port matters, and in the barrier
-- case that of its two inputs.
ruleset which: Setup; arbitration: Policy; order: 0..2 do
  startstate "tiles empty"
  begin
    granted := false;
    switch ONLY_SETUP
    case 1: setup := ONE_TILE;
    case 2: setup := TWO_TILES;
    case 3: setup := BARRIER;
    else setup := which;
    endswitch;
    policy := arbitration;
    if arbitration = ROUND_ROBIN then
      for i: Input do
        rank[i] := 0;
      end;
    elsif setup = ONE_TILE then
      rank[2] := order;
      rank[0] := order = 2 ? 1 : 2;
      rank[1] := order = 0 ? 1 : 0;
    else
      rank[0] := order % 2;
      rank[1] := 1 - order % 2;
      rank[2] := 2;
    endif;
    for t: Tile do
      initTile(t);
    end;
  end;
end;

-- Clock edge: grants

rule "clock edge: grants"
  !granted
==>
var
  localGrant: Choice;
  xGrant: Choice;
  reservationGrant: boolean;
  picked: Candidates;
  could: Candidates;
  reserveBy: Choice;
  lapse: boolean;
begin
  for t: Tile do
    for v: Vc do
      tile[t].young[v] := false;
    end;
    lapse := tile[t].reserved & !xReady(t, 0);
    for i: Stream do
      could[i] := headAt(t, i);
      if could[i] then
        could[i] := RESERVATION >= 5 ? eligibleRtl(t, i) : eligible(t, i);
      endif;
    end;
    allocate(t, localGrant, xGrant, reservationGrant, picked, reserveBy);
    if policy = ROUND_ROBIN & CHECK_BOUNDS then
      countSkips(t, localGrant, xGrant, reservationGrant, picked, could, reserveBy, lapse);
    endif;
    if policy = ROUND_ROBIN | RESERVATION >= 5 then
      if localGrant != NONE then
        serve(t, LOCAL, localGrant);
      endif;
      if xGrant != NONE then
        serve(t, XPORT, xGrant);
        if RESERVATION = 3 & headAt(t, xGrant) then
          tile[t].vcPointer[vcOf(kindAt(t, xGrant))] := xGrant;
        endif;
      endif;
      settleAges(t);
    endif;
    for i: Stream do
      if localGrant = i | xGrant = i then
        take(t, i, localGrant = i, xGrant = i);
      endif;
    end;
  end;
  mirrorInputs();
  granted := true;
end;

-- Clock edge: sources

-- Under rule 6 a buffer that a tail left in this cycle takes its next head
-- in a later cycle, as in the RTL, where the credit and the link register
-- put at least two cycles between them. Otherwise a new head would use the
-- open bit of the packet before it.
procedure settleSources();
begin
  for t: Tile do
    for i: Stream do
      tile[t].buffer[i].freed := false;
    end;
  end;
end;

-- A source code says what a source drives in the cycle: 0 nothing, odd a
-- flit, even a flit with its tail. For a unicast head it also gives the
-- kind: 1 and 2 TO_LOCAL, 3 and 4 TO_X0, 5 and 6 TO_X1.
function codeKind(code: Code): Kind;
begin
  switch (code - 1) / 2
  case 0: return TO_LOCAL;
  case 1: return TO_X0;
  else return TO_X1;
  endswitch;
end;

function canSend(t: Tile; i: Stream; code: Code; unicast: boolean): boolean;
begin
  alias b: tile[t].buffer[i] do
    if code = 0 then
      return true;
    endif;
    if !fedBySource(t, i) then
      return false;
    endif;
    if !b.busy then
      return !b.freed & (unicast | code <= 2);
    endif;
    if code > 2 | b.tailIn | b.waiting = DEPTH then
      return false;
    endif;
    return code = 2 | b.waiting + b.granted + 1 < DEPTH;
  end;
end;

procedure drive(t: Tile; i: Stream; code: Code; unicast: boolean);
var
  kind: Kind;
begin
  if code != 0 then
    if unicast then
      kind := codeKind(code);
    else
      kind := MULTICAST;
    endif;
    store(t, i, !tile[t].buffer[i].busy, code % 2 = 0, kind);
  endif;
end;

-- Sources 0 and 1 send multicasts, source 2 unicasts (one tile only).

function sourceTile(source: 0..2): Tile;
begin
  if setup = TWO_TILES & source = 1 then
    return 1;
  else
    return 0;
  endif;
end;

function sourceInput(source: 0..2): Stream;
begin
  if setup = TWO_TILES then
    return 1;
  else
    return source;
  endif;
end;

-- The unicast source drives one flit a cycle, on either of its VCs.
ruleset first: 0..2; second: 0..2; third: Code; thirdVc: 0..UNICAST_VCS-1 do
  rule "clock edge: sources"
    granted & setup != BARRIER
    & canSend(sourceTile(0), sourceInput(0), first, false)
    & canSend(sourceTile(1), sourceInput(1), second, false)
    & (setup = ONE_TILE & canSend(0, 2 + thirdVc, third, true) | third = 0)
    & (third != 0 | thirdVc = 0)
  ==>
  begin
    drive(sourceTile(0), sourceInput(0), first, false);
    drive(sourceTile(1), sourceInput(1), second, false);
    drive(0, 2 + thirdVc, third, true);
    settleSources();
    mirrorInputs();
    granted := false;
  end;
end;

-- Barrier case: Y+ drives one flit a cycle, a token on VC 0 or a unicast
-- flit on VC 1. Input 1 drives a unicast flit (codes 1 to 6) or a multicast
-- write head (7, and 8 with its tail). Without ALL_KINDS, Y+ VC 1 sends no
-- unicast for X+ VC 1 and input 1 none for the local output.
function canSendBarrier(i: Stream; code: 0..8): boolean;
begin
  if code <= 6 then
    return canSend(0, i, code, true);
  endif;
  return !tile[0].buffer[i].busy & !tile[0].buffer[i].freed;
end;

procedure driveBarrier(i: Stream; code: 0..8);
begin
  if code <= 6 then
    drive(0, i, code, true);
  else
    store(0, i, true, code = 8, MULTICAST);
  endif;
end;

ruleset token: boolean; second: Code; third: 0..8 do
  rule "clock edge: sources of the barrier case"
    granted & setup = BARRIER & RESERVATION >= 5
    & (!token | second = 0 & !tile[0].buffer[0].busy & !tile[0].buffer[0].freed)
    & (ALL_KINDS | tile[0].buffer[1].busy | second < 5)
    & (ALL_KINDS | tile[0].buffer[2].busy | third = 0 | third > 2)
    & canSendBarrier(1, second)
    & canSendBarrier(2, third)
    & (MULTICAST_DATA | third != 7)
  ==>
  begin
    if token then
      store(0, 0, true, true, TOKEN);
    endif;
    driveBarrier(1, second);
    driveBarrier(2, third);
    settleSources();
    granted := false;
  end;
end;

-- The core completes a write after any number of cycles.
rule "core completes a write"
  !granted & setup = BARRIER & tile[0].writeCredits < WRITE_SLOTS
==>
begin
  tile[0].writeCredits := tile[0].writeCredits + 1;
end;

-- X links

-- Under rule 6 a credit comes back no earlier than in the second cycle after
-- its flit. The open bits and the unicast turn act a cycle late, and the
-- folded X link's loop of VC_DEPTH + 7 cycles hides that in the RTL.
ruleset v: Vc do
  rule "receiver after the X output returns a credit"
    !granted & setup != TWO_TILES
    & tile[0].inFlight[v] > (tile[0].young[v] ? 1 : 0)
  ==>
  begin
    tile[0].inFlight[v] := tile[0].inFlight[v] - 1;
    assert tile[0].xCredit[v] < DEPTH "X credit above VC_DEPTH";
    tile[0].xCredit[v] := tile[0].xCredit[v] + 1;
  end;
end;

ruleset t: Tile do
  rule "flit reaches the other tile"
    !granted & setup = TWO_TILES & tile[t].lane.count > 0
  ==>
  var
    head: boolean;
    tail: boolean;
  begin
    alias lane: tile[t].lane do
      head := lane.head;
      tail := lane.count = 1 & lane.tail;
      if lane.count = 1 then
        clearLane(lane);
      else
        lane.count := lane.count - 1;
        lane.head := false;
      endif;
    end;
    store(other(t), 0, head, tail, TO_LOCAL);
  end;

  rule "credit reaches the tile"
    !granted & setup = TWO_TILES & tile[t].inFlight[0] > 0
  ==>
  begin
    tile[t].inFlight[0] := tile[t].inFlight[0] - 1;
    assert tile[t].xCredit[0] < DEPTH "X credit above VC_DEPTH";
    tile[t].xCredit[0] := tile[t].xCredit[0] + 1;
  end;
end;

-- Properties

-- Sources may stop at any time, so a tile that can always drain grants
-- every waiting head.
liveness "every waiting head can be granted"
  forall t: Tile do
    forall i: Stream do
      !headAt(t, i)
    end
  end;

-- A cover of a setup or rule that the run leaves out holds at once.
function checks(which: Setup): boolean;
begin
  switch ONLY_SETUP
  case 1: return which = ONE_TILE;
  case 2: return which = TWO_TILES;
  case 3: return which = BARRIER;
  else return true;
  endswitch;
end;

function claimsIn(which: Setup): boolean;
begin
  return RESERVATION = 6 & checks(which);
end;

function claimant(t: Tile): Choice;
begin
  return tile[t].claim[0];
end;

cover "two multicasts and a unicast head wait together"
  !checks(ONE_TILE)
  | setup = ONE_TILE & headAt(0, 0) & headAt(0, 1) & headAt(0, 2);

cover "a multicast body flit waits while a unicast holds the other X VC"
  !checks(ONE_TILE)
  | setup = ONE_TILE & tile[0].xOwned[0] & tile[0].xOwned[1]
    & exists i: Stream do
        front(0, i) & tile[0].buffer[i].granted > 0 & kindAt(0, i) = MULTICAST
        & tile[0].xOwner[0] = i
      end;

cover "each tile's X input holds a packet for its local output"
  !checks(TWO_TILES)
  | setup = TWO_TILES & tile[0].buffer[0].busy & tile[1].buffer[0].busy
    & headAt(0, 1) & headAt(1, 1);

cover "a token waits for writes while a unicast for its X VC waits on its input's other VC"
  !checks(BARRIER)
  | setup = BARRIER & tokenReserves(0) & !writeIdle(0) & xReady(0, 0)
    & headAt(0, 1) & kindAt(0, 1) = TO_X0;

cover "a token waits for writes while a multicast write waits for its X VC"
  !checks(BARRIER)
  | setup = BARRIER & tokenReserves(0) & !writeIdle(0) & xReady(0, 0)
    & headAt(0, 2) & kindAt(0, 2) = MULTICAST;

cover "a token with its writes complete waits while its X output yields"
  !checks(BARRIER)
  | setup = BARRIER & tokenReserves(0) & writeIdle(0) & xReady(0, 0)
    & tile[0].yielding;

-- Claims of rule 6

cover "two multicasts wait while one holds the claim of their free X VC"
  !claimsIn(ONE_TILE)
  | setup = ONE_TILE & claimant(0) != NONE & headAt(0, 0) & headAt(0, 1)
    & xReady(0, 0);

cover "a claim keeps a unicast off its free X VC"
  !claimsIn(ONE_TILE)
  | setup = ONE_TILE & claimant(0) != NONE & unicastFor(0, 2, 0)
    & !tile[0].open[2][0] & xReady(0, 0);

cover "the unicast turn keeps a multicast off its free X VC"
  !claimsIn(ONE_TILE)
  | setup = ONE_TILE & claimant(0) = NONE & tile[0].unicastTurn[0]
    & unicastFor(0, 2, 0) & headAt(0, 0) & !tile[0].open[0][0] & xReady(0, 0);

cover "the turn of X+ VC 0 holds for a unicast while another owns X+ VC 1"
  !claimsIn(BARRIER)
  | setup = BARRIER & tile[0].unicastTurn[0] & tile[0].xOwned[1]
    & unicastFor(0, 1, 0);

cover "each tile holds a claim while each X input holds a packet"
  !claimsIn(TWO_TILES)
  | setup = TWO_TILES & claimant(0) != NONE & claimant(1) != NONE
    & tile[0].buffer[0].busy & tile[1].buffer[0].busy;

cover "a token holds the claim while it waits for the core's writes"
  !claimsIn(BARRIER)
  | setup = BARRIER & claimant(0) = 0 & !writeIdle(0) & xReady(0, 0);

cover "a token's claim keeps off a unicast on the other VC of its input"
  !claimsIn(BARRIER)
  | setup = BARRIER & claimant(0) = 0 & unicastFor(0, 1, 0)
    & !tile[0].open[1][0] & xReady(0, 0);

cover "a multicast write holds the claim while a token waits"
  !claimsIn(BARRIER)
  | setup = BARRIER & claimant(0) = 2 & headAt(0, 0) & kindAt(0, 0) = TOKEN;

cover "a head of a higher input owns the X VC that a lower input claims"
  !claimsIn(BARRIER)
  | setup = BARRIER & policy = STATIC_PRIORITY & claimant(0) = 0
    & tile[0].xOwned[0] & tile[0].xOwner[0] = 2 & rank[1] > rank[0];
