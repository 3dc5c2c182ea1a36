-- Monsoon-NoC route and tag pipeline

const
  SHARE : 8;
  TOKEN : 4;
  LONG : 3;
  OFFERS : 2;
  TAGS : 2;
  GRANT_DELAY : 3;

type
  Link : 0..1;
  Tag : 0..TAGS-1;
  Length : 1..LONG;
  Stamp : 0..3;
  Kind : enum { WRITE, READ };
  TagState : enum { FREE, ISSUED, ARRIVED };
  Arrival : 0..4;

  Head : record
    kind : Kind;
    length : Length;
    epoch : boolean;
    waited : 0..2;
  end;

  Offer : record
    kind : Kind;
    length : Length;
    epoch : boolean;
    tag : Tag;
  end;

var
  -- heads of the request queues, oldest first in age
  head : array [Link] of Head;
  age : array [0..1] of Link;
  waiting : 0..2;

  -- credit to the destination port
  credit : 0..SHARE;
  unfreed : 0..SHARE;
  landed : 0..SHARE;
  spent : 0..TOKEN-1;
  tokens : 0..SHARE/TOKEN;

  -- offers, grants and words on xbar_out
  offer : array [0..OFFERS-1] of Offer;
  offered : 0..OFFERS;
  grant_line : array [1..GRANT_DELAY] of 0..LONG;
  allocator_busy : 0..LONG-1;
  out_left : 0..LONG;

  -- tag table, issue order and completion input
  epoch : boolean;
  tag_state : array [Tag] of TagState;
  tag_owner : array [Tag] of Link;
  tag_stamp : array [Tag] of Stamp;
  tag_sent : array [Tag] of boolean;
  order : array [Link] of array [0..TAGS-1] of Tag;
  order_count : array [Link] of 0..TAGS;
  in_tag : Tag;
  in_left : 0..LONG;
  in_keep : boolean;
  late : 0..TAGS;

  -- banks
  issued : array [Link] of Stamp;
  delivered : array [Link] of Stamp;
  resets : 0..1;
  left : array [Link] of 0..3;

-- Link 0 sends long WRITEs and READs, link 1 short WRITEs and READs
function kind_of(a : Arrival) : Kind;
begin
  if a = 1 | a = 3 then
    return READ;
  end;
  return WRITE;
end;

function length_of(a : Arrival) : Length;
begin
  if a = 2 then
    return LONG;
  end;
  return 1;
end;

function link_of(a : Arrival) : Link;
begin
  if a <= 2 then
    return 0;
  end;
  return 1;
end;

function free_tag() : boolean;
begin
  return exists t : Tag do tag_state[t] = FREE endexists;
end;

-- Start from every credit level, with the rest of the share landed at the
-- destination, so that short traffic can meet a long head at any level.
ruleset start : 0..SHARE do
startstate "credit level"
begin
  undefine head;
  undefine age;
  undefine offer;
  undefine tag_owner;
  undefine tag_stamp;
  undefine tag_sent;
  undefine order;
  undefine in_tag;
  waiting := 0;
  credit := start;
  unfreed := SHARE - start;
  landed := SHARE - start;
  spent := 0;
  tokens := 0;
  offered := 0;
  for i : 1..GRANT_DELAY do
    grant_line[i] := 0;
  end;
  allocator_busy := 0;
  out_left := 0;
  epoch := false;
  for t : Tag do
    tag_state[t] := FREE;
  end;
  for l : Link do
    order_count[l] := 0;
    issued[l] := 0;
    delivered[l] := 0;
  end;
  in_left := 0;
  in_keep := false;
  late := 0;
  resets := 1;
  left[0] := 2;
  left[1] := 2;
end;
end;

-- One core cycle
-- The inputs of the cycle are a new head (arrival 0 is none, 1 and 2 on
-- link 0, 3 and 4 on link 1), a grant, a token from the ring and a word that
-- the destination frees.
ruleset arrival : Arrival; grant : boolean; token : boolean; free : boolean do
  rule "core cycle"
    (arrival = 0
     | (isundefined(head[link_of(arrival)].kind) & left[link_of(arrival)] > 0))
    & (!grant | (offered > 0 & allocator_busy = 0))
    & (!token | tokens > 0)
    & (!free | landed > 0)
  ==>
  var oldest : Link; granted : 0..LONG; t : Tag; words : 0..TOKEN;
  begin
    -- drive xbar_out
    if grant_line[GRANT_DELAY] > 0 then
      if out_left > 0 then
        error "granted words overlap the previous packet";
      end;
      out_left := grant_line[GRANT_DELAY];
    end;
    if out_left > 0 then
      out_left := out_left - 1;
      landed := landed + 1;
    end;
    for i := GRANT_DELAY to 2 by -1 do
      grant_line[i] := grant_line[i - 1];
    end;
    grant_line[1] := 0;

    -- take completion words from xbar_in
    if in_left > 0 then
      in_left := in_left - 1;
      if in_left = 0 & in_keep then
        if tag_state[in_tag] != ISSUED then
          error "completion written into a tag that it does not hold";
        end;
        tag_state[in_tag] := ARRIVED;
      end;
    end;

    -- take a grant for the oldest offer
    if allocator_busy > 0 then
      allocator_busy := allocator_busy - 1;
    end;
    if grant then
      if offer[0].kind = READ then
        if offer[0].epoch = epoch then
          tag_sent[offer[0].tag] := true;
        else
          late := late + 1;
        end;
      end;
      granted := offer[0].length;
      grant_line[1] := granted;
      allocator_busy := granted - 1;
      for i : 0..OFFERS-2 do
        if i + 1 < offered then
          offer[i] := offer[i + 1];
        end;
      end;
      offered := offered - 1;
      undefine offer[offered];
    end;

    -- count the destination's freed words and tokens
    if free then
      unfreed := unfreed - 1;
      landed := landed - 1;
      words := spent + 1;
      if words = TOKEN then
        tokens := tokens + 1;
        words := 0;
      end;
      spent := words;
    end;
    if token then
      tokens := tokens - 1;
      if credit + TOKEN > SHARE then
        error "excess grant";
      end;
      credit := credit + TOKEN;
      if waiting > 0 then
        alias h : head[age[0]] do
          if h.length > credit - TOKEN & h.waited < 2 then
            h.waited := h.waited + 1;
          end;
        end;
      end;
    end;

    -- offer the oldest head when it holds credit, a free offer and a tag
    -- A READ that entered before the last bank reset is dropped instead.
    if waiting > 0 then
      oldest := age[0];
      alias h : head[oldest] do
        if h.kind = READ & h.epoch != epoch then
          undefine head[oldest];
          if waiting = 2 then
            age[0] := age[1];
          end;
          undefine age[waiting - 1];
          waiting := waiting - 1;
        elsif credit >= h.length & offered < OFFERS
         & (h.kind = WRITE | free_tag()) then
          if h.kind = READ then
            t := 0;
            while tag_state[t] != FREE do
              t := t + 1;
            end;
            tag_state[t] := ISSUED;
            tag_owner[t] := oldest;
            tag_stamp[t] := issued[oldest];
            tag_sent[t] := false;
            issued[oldest] := (issued[oldest] + 1) % 4;
            order[oldest][order_count[oldest]] := t;
            order_count[oldest] := order_count[oldest] + 1;
          end;
          credit := credit - h.length;
          unfreed := unfreed + h.length;
          offer[offered].kind := h.kind;
          offer[offered].length := h.length;
          if h.kind = READ then
            offer[offered].epoch := epoch;
            offer[offered].tag := t;
          end;
          offered := offered + 1;
          undefine head[oldest];
          if waiting = 2 then
            age[0] := age[1];
          end;
          undefine age[waiting - 1];
          waiting := waiting - 1;
        end;
      end;
    end;

    -- queue a new head behind the waiting ones
    if arrival > 0 then
      left[link_of(arrival)] := left[link_of(arrival)] - 1;
      head[link_of(arrival)].kind := kind_of(arrival);
      head[link_of(arrival)].length := length_of(arrival);
      head[link_of(arrival)].waited := 0;
      if kind_of(arrival) = READ then
        head[link_of(arrival)].epoch := epoch;
      end;
      age[waiting] := link_of(arrival);
      waiting := waiting + 1;
    end;
  end;
end;

-- Completion starts on xbar_in
ruleset t : Tag do
  rule "completion arrives"
    in_left = 0 & tag_state[t] = ISSUED & tag_sent[t]
  ==>
  begin
    in_tag := t;
    in_keep := true;
    in_left := LONG;
    tag_sent[t] := false;
  end;
end;

rule "late completion arrives"
  in_left = 0 & late > 0
==>
begin
  undefine in_tag;
  in_keep := false;
  in_left := LONG;
  late := late - 1;
end;

-- Tx link takes completions in issue order
ruleset l : Link do
  rule "completion to bank"
    order_count[l] > 0 & tag_state[order[l][0]] = ARRIVED
  ==>
  var t : Tag;
  begin
    t := order[l][0];
    if tag_owner[t] != l | tag_stamp[t] != delivered[l] then
      error "completion out of issue order";
    end;
    delivered[l] := (delivered[l] + 1) % 4;
    tag_state[t] := FREE;
    undefine tag_owner[t];
    undefine tag_stamp[t];
    undefine tag_sent[t];
    if order_count[l] = 2 then
      order[l][0] := order[l][1];
    end;
    order_count[l] := order_count[l] - 1;
    undefine order[l][order_count[l]];
  end;
end;

-- Bank reset
-- Two resets are taken to be far enough apart when every late completion
-- of the first has arrived.
rule "bank reset"
  resets > 0 & late = 0
==>
begin
  resets := resets - 1;
  for t : Tag do
    if tag_state[t] = ISSUED & tag_sent[t] then
      late := late + 1;
    end;
    tag_state[t] := FREE;
  end;
  undefine tag_owner;
  undefine tag_stamp;
  undefine tag_sent;
  undefine order;
  for l : Link do
    order_count[l] := 0;
    delivered[l] := issued[l];
  end;
  in_keep := false;
  epoch := !epoch;
end;

-- Credit ownership
invariant "credit conserved"
  credit + unfreed + spent + TOKEN * tokens = SHARE;

invariant "counter within the share"
  credit <= SHARE & unfreed <= SHARE;

-- Age order
invariant "oldest head passed over by credit"
  waiting = 0 | head[age[0]].waited <= 1;

invariant "offers within the limit"
  offered <= OFFERS;
