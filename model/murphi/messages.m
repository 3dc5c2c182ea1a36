-- Monsoon-NoC messages between two ports

const
  SHARE : 4;
  TOKEN : 2;
  MAXLEN : 3;
  TAGS : 2;
  XBAR_DEPTH : 1;
  DEPTH : 4;
  READS : 2;
  SENDS : 3;
  RESETS : 2;

type
  Port : 0..1;
  Bank : 0..2;
  Tag : 0..TAGS-1;
  Length : 1..MAXLEN;
  Stamp : 0..1;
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
  -- ingress queues and gearbox tx side
  request : array [Bank] of Packet;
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
           stale(request[b]) | stale(answer[b]) | stale(tx[b])
           | exists i : 0..DEPTH-1 do
               i < egress[b].count & stale(egress[b].entry[i])
             endexists
         endexists
       | exists s : Port do exists d : Port do
           exists i : 0..DEPTH-1 do
             i < xbar[s][d].count & stale(xbar[s][d].entry[i])
           endexists
         endexists endexists;
end;

function quiet() : boolean;
begin
  return forall b : Bank do
           empty(request[b]) & empty(answer[b]) & empty(tx[b])
           & egress[b].count = 0 & expected[b].count = 0 & order[b].count = 0
         endforall
       & forall s : Port do forall d : Port do
           xbar[s][d].count = 0 & tokens[d][s] = 0 & share[d][s] = 0
         endforall endforall
       & forall p : Port do forall t : Tag do
           tag_state[p][t] = FREE
         endforall endforall;
end;

startstate "reset"
begin
  undefine request;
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
    for t : Tag do
      tag_state[s][t] := FREE;
    end;
  end;
end;

-- Banks send requests
ruleset b : Bank; t : Bank; l : Length do
  rule "bank sends WRITE"
    t != b & allowed(b, t, WRITE) & left[b] > 0 & empty(request[b])
  ==>
  begin
    left[b] := left[b] - 1;
    request[b].kind := WRITE;
    request[b].length := l;
    request[b].source := b;
    request[b].target := t;
    request[b].stamp := sent[b][t];
    sent[b][t] := 1 - sent[b][t];
  end;
end;

ruleset b : Bank; t : Bank do
  rule "bank sends READ"
    t != b & allowed(b, t, READ) & empty(request[b])
    & left[b] > 0 & expected[b].count < READS
  ==>
  begin
    left[b] := left[b] - 1;
    request[b].kind := READ;
    request[b].length := 1;
    request[b].source := b;
    request[b].target := t;
    request[b].stamp := sent[b][t];
    request[b].epoch := epoch;
    sent[b][t] := 1 - sent[b][t];
    alias e : expected[b] do
      e.entry[e.count].answerer := t;
      e.entry[e.count].stamp := request[b].stamp;
      e.count := e.count + 1;
    end;
  end;
end;

-- Route unit issues requests
ruleset b : Bank do
  rule "issue request"
    !empty(request[b])
    & !(request[b].kind = READ & (request[b].epoch != epoch | !free_tag(port_of(b))))
    & credit[port_of(b)][port_of(request[b].target)] >= request[b].length
    & xbar[port_of(b)][port_of(request[b].target)].count < XBAR_DEPTH
  ==>
  var s : Port; d : Port; t : Tag;
  begin
    s := port_of(b);
    d := port_of(request[b].target);
    if request[b].kind = READ then
      t := 0;
      while tag_state[s][t] != FREE do
        t := t + 1;
      end;
      tag_state[s][t] := ISSUED;
      tag_owner[s][t] := b;
      request[b].tag := t;
      order[b].entry[order[b].count] := t;
      order[b].count := order[b].count + 1;
    end;
    credit[s][d] := credit[s][d] - request[b].length;
    push(xbar[s][d], request[b]);
    undefine request[b];
  end;

  -- The requester was reset after this READ entered the ingress buffer.
  rule "drop READ of an old epoch"
    !empty(request[b]) & request[b].kind = READ & request[b].epoch != epoch
  ==>
  begin
    sent[b][request[b].target] := 1 - sent[b][request[b].target];
    undefine request[b];
  end;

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
  -- completion is still in the ingress buffer.
  rule "bank takes tx packet"
    !empty(tx[b]) & !(tx[b].kind = READ & !empty(answer[b]))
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
          answer[b].kind := COMPLETION;
          answer[b].length := MAXLEN;
          answer[b].source := b;
          answer[b].target := h.source;
          answer[b].stamp := h.stamp;
          answer[b].epoch := h.epoch;
          answer[b].tag := h.tag;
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

-- Traffic ends
-- Every state without an enabled rule is a deadlock, except this one.
rule "all traffic delivered"
  quiet() & forall b : Bank do left[b] = 0 endforall
==>
begin
end;
