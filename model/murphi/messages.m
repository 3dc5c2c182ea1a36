-- Monsoon-NoC messages between two ports

const
  SHARE : 4;
  TOKEN : 2;
  MAXLEN : 3;
  TAGS : 2;
  XBAR_DEPTH : 1;
  DEPTH : 4;
  POOL : 4;
  CAP : 2;
  READS : 2;
  SENDS : 3;
  RESETS : 1;

type
  Port : 0..1;
  Bank : 0..2;
  Tag : 0..TAGS-1;
  Length : 1..MAXLEN;
  Stamp : 0..1;
  Slots : -DEPTH..POOL;
  Kind : enum { WRITE, READ, COMPLETION };
  TagState : enum { FREE, ISSUED, ARRIVED };

  Packet : record
    kind : Kind;
    length : Length;
    source : Bank;
    target : Bank;
    stamp : Stamp;
    epoch : boolean;
    tag : Tag;
  end;

  Queue : record
    count : 0..DEPTH;
    entry : array [0..DEPTH-1] of Packet;
  end;

  Read : record
    answerer : Bank;
    stamp : Stamp;
  end;

  ReadList : record
    count : 0..READS;
    entry : array [0..READS-1] of Read;
  end;

  TagList : record
    count : 0..TAGS;
    entry : array [0..TAGS-1] of Tag;
  end;

var
  -- rx links, ingress pools and gearbox tx side
  admit : array [Bank] of boolean;
  rx : array [Bank] of Packet;
  pool : array [Port] of Queue;
  answer : array [Bank] of Packet;
  tx : array [Bank] of Packet;

  -- credits, shares and tokens, indexed [source][destination]
  credit : array [Port] of array [Port] of 0..SHARE;
  share : array [Port] of array [Port] of 0..SHARE;
  spent : array [Port] of array [Port] of 0..TOKEN-1;
  tokens : array [Port] of array [Port] of 0..SHARE/TOKEN;

  -- crossbar offers and egress queues
  xbar : array [Port] of array [Port] of Queue;
  egress : array [Bank] of Queue;

  -- tag tables and issue order
  epoch : boolean;
  tag_state : array [Port] of array [Tag] of TagState;
  tag_owner : array [Port] of array [Tag] of Bank;
  tag_data : array [Port] of array [Tag] of Packet;
  order : array [Bank] of TagList;

  -- banks
  expected : array [Bank] of ReadList;
  sent : array [Bank] of array [Bank] of Stamp;
  received : array [Bank] of array [Bank] of Stamp;
  left : array [Bank] of 0..SENDS;
  resets : 0..RESETS;

function port_of(b : Bank) : Port;
begin
  if b < 2 then
    return 0;
  end;
  return 1;
end;

-- Choose the traffic that makes requests collide
-- Banks 0 and 1 share port 0's credit to port 1, READs cross between banks 0
-- and 2, and bank 0 reads a bank of each port so that its completions can
-- return out of order.
function allowed(b : Bank; t : Bank; k : Kind) : boolean;
begin
  switch b
    case 0: return k = READ;
    case 1: return t = 2 & k = WRITE;
  else
    return t = 0 & k = READ;
  end;
end;

function empty(p : Packet) : boolean;
begin
  return isundefined(p.kind);
end;

procedure push(var q : Queue; p : Packet);
begin
  assert q.count < DEPTH "queue overrun";
  q.entry[q.count] := p;
  q.count := q.count + 1;
end;

procedure pop(var q : Queue);
begin
  for i : 0..DEPTH-2 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

function queued_words(q : Queue) : 0..DEPTH*MAXLEN;
var words : 0..DEPTH*MAXLEN;
begin
  words := 0;
  for i : 0..DEPTH-1 do
    if i < q.count & q.entry[i].kind != COMPLETION then
      words := words + q.entry[i].length;
    end;
  end;
  return words;
end;

-- Count the free and owed slots of a port's pool
function free_slots(p : Port) : Slots;
var n : Slots;
begin
  n := POOL - pool[p].count;
  for b : Bank do
    if port_of(b) = p & !empty(answer[b]) then
      n := n - 1;
    end;
  end;
  return n;
end;

function owed(p : Port) : 0..3;
var n : 0..3;
begin
  n := 0;
  for b : Bank do
    if port_of(b) = p & admit[b] then
      n := n + 1;
    end;
  end;
  return n;
end;

function request_slots(b : Bank) : 0..DEPTH+1;
var n : 0..DEPTH+1;
begin
  n := 0;
  if admit[b] then
    n := 1;
  end;
  for i : 0..DEPTH-1 do
    if i < pool[port_of(b)].count & pool[port_of(b)].entry[i].source = b then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A link asks for a slot between packets and below its cap
-- Only a bank with a request still to send asks, to bound the states.
function asking(b : Bank) : boolean;
begin
  return !admit[b] & empty(rx[b]) & request_slots(b) < CAP & left[b] > 0;
end;

function askers(p : Port) : 0..3;
var n : 0..3;
begin
  n := 0;
  for b : Bank do
    if port_of(b) = p & asking(b) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Find the oldest whole request to a destination port
function waiting(p : Port; d : Port) : boolean;
begin
  return exists i : 0..DEPTH-1 do
           i < pool[p].count & port_of(pool[p].entry[i].target) = d
         endexists;
end;

function oldest(p : Port; d : Port) : 0..DEPTH-1;
var i : 0..DEPTH;
begin
  i := 0;
  while i < pool[p].count & port_of(pool[p].entry[i].target) != d do
    i := i + 1;
  end;
  assert i < pool[p].count "no request waits for the destination";
  return i;
end;

procedure remove(var q : Queue; n : 0..DEPTH-1);
begin
  for i : 0..DEPTH-2 do
    if i >= n & i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

-- Bind a slot to a request header, which the admit rule owes the link
procedure write_request(b : Bank; h : Packet);
begin
  assert admit[b] "request started without admit";
  if free_slots(port_of(b)) < 1 then
    error "request header finds no slot";
  end;
  admit[b] := false;
  push(pool[port_of(b)], h);
end;

function free_tag(p : Port) : boolean;
begin
  return exists t : Tag do tag_state[p][t] = FREE endexists;
end;

-- Count the READs and completions in flight that carry one tag of the
-- current epoch.
function holds(h : Packet; p : Port; t : Tag) : 0..1;
begin
  if empty(h) | h.kind = WRITE | h.epoch != epoch | h.tag != t then
    return 0;
  end;
  if (h.kind = READ & port_of(h.source) = p)
   | (h.kind = COMPLETION & port_of(h.target) = p) then
    return 1;
  end;
  return 0;
end;

function holders(p : Port; t : Tag) : 0..20;
var n : 0..20;
begin
  n := 0;
  for b : Bank do
    if !empty(tx[b]) & tx[b].kind = READ then
      n := n + holds(tx[b], p, t);
    end;
    n := n + holds(rx[b], p, t);
    n := n + holds(answer[b], p, t);
    for i : 0..DEPTH-1 do
      if i < egress[b].count then
        n := n + holds(egress[b].entry[i], p, t);
      end;
    end;
  end;
  for s : Port do
    for d : Port do
      for i : 0..DEPTH-1 do
        if i < xbar[s][d].count then
          n := n + holds(xbar[s][d].entry[i], p, t);
        end;
      end;
    end;
  end;
  return n;
end;

-- Find READs or completions of an older epoch, which a second bank reset
-- would make current again.
function stale(p : Packet) : boolean;
begin
  return !empty(p) & p.kind != WRITE & p.epoch != epoch;
end;

function stale_traffic() : boolean;
begin
  return exists b : Bank do
           stale(rx[b]) | stale(answer[b]) | stale(tx[b])
           | exists i : 0..DEPTH-1 do
               i < egress[b].count & stale(egress[b].entry[i])
             endexists
         endexists
       | exists s : Port do
           exists i : 0..DEPTH-1 do
             i < pool[s].count & stale(pool[s].entry[i])
           endexists
           | exists d : Port do
               exists i : 0..DEPTH-1 do
                 i < xbar[s][d].count & stale(xbar[s][d].entry[i])
               endexists
             endexists
         endexists;
end;

function quiet() : boolean;
begin
  return forall b : Bank do
           empty(rx[b]) & empty(answer[b]) & empty(tx[b])
           & egress[b].count = 0 & expected[b].count = 0 & order[b].count = 0
         endforall
       & forall s : Port do pool[s].count = 0 endforall
       & forall s : Port do forall d : Port do
           xbar[s][d].count = 0 & tokens[d][s] = 0 & share[d][s] = 0
         endforall endforall
       & forall p : Port do forall t : Tag do
           tag_state[p][t] = FREE
         endforall endforall;
end;

startstate "reset"
begin
  undefine rx;
  undefine pool;
  undefine answer;
  undefine tx;
  undefine tag_owner;
  undefine tag_data;
  undefine order;
  undefine expected;
  undefine xbar;
  undefine egress;
  epoch := false;
  resets := RESETS;
  left[0] := 2;
  left[1] := 2;
  left[2] := 1;
  for b : Bank do
    admit[b] := false;
    order[b].count := 0;
    expected[b].count := 0;
    egress[b].count := 0;
    for c : Bank do
      sent[b][c] := 0;
      received[b][c] := 0;
    end;
  end;
  for s : Port do
    for d : Port do
      credit[s][d] := SHARE;
      share[s][d] := 0;
      spent[s][d] := 0;
      tokens[s][d] := 0;
      xbar[s][d].count := 0;
    end;
    pool[s].count := 0;
    for t : Tag do
      tag_state[s][t] := FREE;
    end;
  end;
end;

-- Ports set slots aside
-- One link is served when the free slots beyond those owed, less the one
-- kept for completions, do not cover every asking link. Any asking link may
-- be chosen, which includes the round-robin order.
ruleset p : Port do
  rule "set slots aside for every asking link"
    askers(p) > 0 & free_slots(p) - owed(p) - 1 >= askers(p)
  ==>
  begin
    for b : Bank do
      if port_of(b) = p & asking(b) then
        admit[b] := true;
      end;
    end;
  end;
end;

ruleset b : Bank do
  rule "set a slot aside for one link"
    asking(b)
    & free_slots(port_of(b)) - owed(port_of(b)) - 1 >= 1
    & free_slots(port_of(b)) - owed(port_of(b)) - 1 < askers(port_of(b))
  ==>
  begin
    admit[b] := true;
  end;
end;

-- Banks send requests under admit
-- A request moves whole, so its header is written as it is taken.
ruleset b : Bank; t : Bank; l : Length do
  rule "bank sends WRITE"
    t != b & allowed(b, t, WRITE) & left[b] > 0 & admit[b] & empty(rx[b])
  ==>
  var h : Packet;
  begin
    left[b] := left[b] - 1;
    undefine h;
    h.kind := WRITE;
    h.length := l;
    h.source := b;
    h.target := t;
    h.stamp := sent[b][t];
    sent[b][t] := 1 - sent[b][t];
    write_request(b, h);
  end;
end;

ruleset b : Bank; t : Bank do
  rule "bank sends READ"
    t != b & allowed(b, t, READ) & admit[b] & empty(rx[b])
    & left[b] > 0 & expected[b].count < READS
  ==>
  var h : Packet;
  begin
    left[b] := left[b] - 1;
    undefine h;
    h.kind := READ;
    h.length := 1;
    h.source := b;
    h.target := t;
    h.stamp := sent[b][t];
    h.epoch := epoch;
    sent[b][t] := 1 - sent[b][t];
    alias e : expected[b] do
      e.entry[e.count].answerer := t;
      e.entry[e.count].stamp := h.stamp;
      e.count := e.count + 1;
    end;
    write_request(b, h);
  end;
end;

-- Pool takes a completion from its link queue
ruleset b : Bank do
  rule "write completion header"
    !empty(rx[b]) & empty(answer[b])
    & free_slots(port_of(b)) - owed(port_of(b)) >= 1
  ==>
  begin
    answer[b] := rx[b];
    undefine rx[b];
  end;
end;

-- Route unit issues the oldest request of each destination queue
-- A READ also waits for the older READs of its link in other queues, to
-- keep its completion in the order of the bank's READs.
function read_ahead(s : Port; i : 0..DEPTH-1) : boolean;
begin
  return exists j : 0..DEPTH-1 do
           j < i & pool[s].entry[j].kind = READ
           & pool[s].entry[j].source = pool[s].entry[i].source
         endexists;
end;

function ready(s : Port; d : Port) : boolean;
var h : Packet;
begin
  if !waiting(s, d) then
    return false;
  end;
  h := pool[s].entry[oldest(s, d)];
  return !(h.kind = READ & (h.epoch != epoch | !free_tag(s)
                            | read_ahead(s, oldest(s, d))))
         & credit[s][d] >= h.length
         & xbar[s][d].count < XBAR_DEPTH;
end;

function old_read(s : Port; d : Port) : boolean;
var h : Packet;
begin
  if !waiting(s, d) then
    return false;
  end;
  h := pool[s].entry[oldest(s, d)];
  return h.kind = READ & h.epoch != epoch;
end;

ruleset s : Port; d : Port do
  rule "issue request"
    ready(s, d)
  ==>
  var i : 0..DEPTH-1; h : Packet; t : Tag;
  begin
    i := oldest(s, d);
    h := pool[s].entry[i];
    remove(pool[s], i);
    if h.kind = READ then
      t := 0;
      while tag_state[s][t] != FREE do
        t := t + 1;
      end;
      tag_state[s][t] := ISSUED;
      tag_owner[s][t] := h.source;
      h.tag := t;
      alias o : order[h.source] do
        o.entry[o.count] := t;
        o.count := o.count + 1;
      end;
    end;
    credit[s][d] := credit[s][d] - h.length;
    push(xbar[s][d], h);
  end;

  -- The requester was reset after this READ entered the ingress pool.
  rule "drop READ of an old epoch"
    old_read(s, d)
  ==>
  var i : 0..DEPTH-1; h : Packet;
  begin
    i := oldest(s, d);
    h := pool[s].entry[i];
    remove(pool[s], i);
    sent[h.source][h.target] := 1 - sent[h.source][h.target];

    -- Renumber the younger requests of the pair, which all wait behind it
    -- in the pool, because the order check expects consecutive stamps.
    for j : 0..DEPTH-1 do
      if j < pool[s].count & pool[s].entry[j].source = h.source
       & pool[s].entry[j].target = h.target then
        pool[s].entry[j].stamp := 1 - pool[s].entry[j].stamp;
      end;
    end;
    alias e : expected[h.source] do
      for j : 0..READS-1 do
        if j < e.count & e.entry[j].answerer = h.target then
          e.entry[j].stamp := 1 - e.entry[j].stamp;
        end;
      end;
    end;
  end;
end;

ruleset b : Bank do
  rule "issue completion"
    !empty(answer[b])
    & xbar[port_of(b)][port_of(answer[b].target)].count < XBAR_DEPTH
  ==>
  begin
    push(xbar[port_of(b)][port_of(answer[b].target)], answer[b]);
    undefine answer[b];
  end;
end;

-- Crossbar delivers the oldest offered packet
ruleset s : Port; d : Port do
  rule "crossbar delivers"
    xbar[s][d].count > 0
  ==>
  var h : Packet;
  begin
    h := xbar[s][d].entry[0];
    pop(xbar[s][d]);
    if h.kind = COMPLETION then
      if h.epoch = epoch then
        if tag_state[d][h.tag] != ISSUED | tag_owner[d][h.tag] != h.target then
          error "completion for a tag that is not outstanding";
        end;
        tag_state[d][h.tag] := ARRIVED;
        tag_data[d][h.tag] := h;
      end;
    else
      if share[d][s] + h.length > SHARE then
        error "share overflow";
      end;
      share[d][s] := share[d][s] + h.length;
      push(egress[h.target], h);
    end;
  end;

  rule "ring returns a token"
    tokens[d][s] > 0
  ==>
  begin
    if credit[s][d] + TOKEN > SHARE then
      error "excess grant";
    end;
    credit[s][d] := credit[s][d] + TOKEN;
    tokens[d][s] := tokens[d][s] - 1;
  end;
end;

-- Egress and tag table feed the tx links
ruleset b : Bank do
  rule "egress to tx"
    egress[b].count > 0 & empty(tx[b])
  ==>
  var s : Port; d : Port; words : 0..TOKEN-1+MAXLEN;
  begin
    tx[b] := egress[b].entry[0];
    pop(egress[b]);
    s := port_of(tx[b].source);
    d := port_of(b);
    share[d][s] := share[d][s] - tx[b].length;
    words := spent[d][s] + tx[b].length;
    while words >= TOKEN do
      words := words - TOKEN;
      tokens[d][s] := tokens[d][s] + 1;
    end;
    spent[d][s] := words;
  end;

  rule "completion to tx"
    order[b].count > 0 & empty(tx[b])
    & tag_state[port_of(b)][order[b].entry[0]] = ARRIVED
  ==>
  var p : Port; t : Tag;
  begin
    p := port_of(b);
    t := order[b].entry[0];
    tx[b] := tag_data[p][t];
    tag_state[p][t] := FREE;
    undefine tag_owner[p][t];
    undefine tag_data[p][t];
    for i : 0..TAGS-2 do
      if i + 1 < order[b].count then
        order[b].entry[i] := order[b].entry[i + 1];
      end;
    end;
    order[b].count := order[b].count - 1;
    undefine order[b].entry[order[b].count];
  end;

  -- A bank answers a READ as it takes it, and waits while its previous
  -- completion is still in its rx link queue.
  rule "bank takes tx packet"
    !empty(tx[b]) & !(tx[b].kind = READ & !empty(rx[b]))
  ==>
  begin
    alias h : tx[b] do
      if h.kind = COMPLETION then
        if expected[b].count = 0
         | expected[b].entry[0].answerer != h.source
         | expected[b].entry[0].stamp != h.stamp then
          error "completion that the bank did not expect";
        end;
        for i : 0..READS-2 do
          if i + 1 < expected[b].count then
            expected[b].entry[i] := expected[b].entry[i + 1];
          end;
        end;
        expected[b].count := expected[b].count - 1;
        undefine expected[b].entry[expected[b].count];
      else
        if h.stamp != received[h.source][b] then
          error "request out of order, lost or repeated";
        end;
        received[h.source][b] := 1 - h.stamp;
        if h.kind = READ then
          rx[b].kind := COMPLETION;
          rx[b].length := MAXLEN;
          rx[b].source := b;
          rx[b].target := h.source;
          rx[b].stamp := h.stamp;
          rx[b].epoch := h.epoch;
          rx[b].tag := h.tag;
        end;
      end;
    end;
    undefine tx[b];
  end;
end;

-- Bank reset
-- Two resets are taken to be far enough apart when nothing of the epoch
-- before last is left in the network.
rule "bank reset"
  resets > 0 & !stale_traffic()
==>
begin
  resets := resets - 1;
  for b : Bank do
    if !empty(tx[b]) & tx[b].kind != COMPLETION then
      received[tx[b].source][b] := 1 - tx[b].stamp;
    end;
    undefine tx[b];
    undefine rx[b];
    admit[b] := false;
    undefine expected[b];
    expected[b].count := 0;
    undefine order[b];
    order[b].count := 0;
  end;
  for p : Port do
    for t : Tag do
      tag_state[p][t] := FREE;
    end;
  end;
  undefine tag_owner;
  undefine tag_data;
  epoch := !epoch;
end;

-- Ownership
invariant "credit conserved"
  forall s : Port do forall d : Port do
    credit[s][d] + queued_words(xbar[s][d]) + share[d][s] + spent[d][s]
      + TOKEN * tokens[d][s] = SHARE
  endforall endforall;

invariant "tag held by exactly its READ or completion"
  forall p : Port do forall t : Tag do
    (tag_state[p][t] = ISSUED -> holders(p, t) = 1)
    & (tag_state[p][t] != ISSUED -> holders(p, t) = 0)
  endforall endforall;

-- Pool slots
invariant "owed slots are free"
  forall p : Port do free_slots(p) >= owed(p) endforall;

invariant "slot kept for completions"
  forall p : Port do
    (forall b : Bank do port_of(b) != p | empty(answer[b]) endforall)
      -> free_slots(p) - owed(p) >= 1
  endforall;

invariant "link within its request cap"
  forall b : Bank do request_slots(b) <= CAP endforall;

liveness "no completion waits for ever"
  forall b : Bank do empty(rx[b]) endforall;

-- Traffic ends
-- Every state without an enabled rule is a deadlock, except this one.
rule "all traffic delivered"
  quiet() & forall b : Bank do left[b] = 0 endforall
==>
begin
end;
