-- Fetch-ahead issue pipeline

const
  PORTS: 2;
  TAGS: 2;
  RING: 3;
  CREDITS: 2;
  LARGEST_READ: 2;
  OVERTAKE_LIMIT: 2;

  -- design rules, each 1 in the card
  STAGE2_REREADS: 1;
  SKIP_GRANTED_PORT: 1;
  STAGE1_COUNTS_STAGE2_CREDIT: 1;

type
  port_t: 0..PORTS-1;
  tag_t: 0..TAGS-1;
  index_t: 0..RING-1;
  count_t: 0..RING;
  read_t: 0..LARGEST_READ;
  credit_t: 0..CREDITS;

  -- ring reservation, oldest first
  reservation_t: record
    words: 1..LARGEST_READ;
    tag: tag_t;
    arrived: boolean;
  end;

  stage_t: record
    valid: boolean;
    port: port_t;
    tag: tag_t;
    ring_free: count_t;
    credits: credit_t;
  end;

var
  busy: array [port_t] of array [tag_t] of boolean;
  reservations: array [port_t] of array [index_t] of reservation_t;
  reservation_count: array [port_t] of count_t;
  waiting: array [port_t] of read_t;
  credits: credit_t;
  pointer: port_t;
  stage2: stage_t;
  overtaken: array [port_t] of 0..OVERTAKE_LIMIT;

-- resources as the registers hold them at the start of a cycle
function ring_used(p: port_t): count_t;
var
  used: count_t;
begin
  used := 0;
  for i: index_t do
    if i < reservation_count[p] then used := used + reservations[p][i].words; end;
  end;
  return used;
end;

function has_free_tag(p: port_t): boolean;
begin
  return exists t: tag_t do !busy[p][t] end;
end;

function first_free_tag(p: port_t): tag_t;
var
  found: boolean;
  tag: tag_t;
begin
  found := false;
  for t: tag_t do
    if !found & !busy[p][t] then
      found := true;
      tag := t;
    end;
  end;
  return tag;
end;

function stage1_sees_room(p: port_t): boolean;
var
  held: credit_t;
begin
  held := 0;
  if STAGE1_COUNTS_STAGE2_CREDIT = 1 & stage2.valid then held := 1; end;
  return waiting[p] > 0 & has_free_tag(p) & RING - ring_used(p) >= waiting[p] & credits > held;
end;

function eligible(p: port_t): boolean;
begin
  return !(SKIP_GRANTED_PORT = 1 & stage2.valid & stage2.port = p);
end;

procedure complete(p: port_t; t: tag_t);
begin
  for i: index_t do
    if i < reservation_count[p] then
      if !reservations[p][i].arrived & reservations[p][i].tag = t then reservations[p][i].arrived := true; end;
    end;
  end;
  busy[p][t] := false;
end;

-- one core clock cycle, with the completions, releases, credit returns and new reads of that cycle
ruleset done0: 0..TAGS; done1: 0..TAGS; release0: boolean; release1: boolean;
        new0: read_t; new1: read_t; credit_return: boolean do
  rule "clock"
    (done0 = TAGS | busy[0][done0]) &
    (done1 = TAGS | busy[1][done1]) &
    (!release0 | (reservation_count[0] > 0 & reservations[0][0].arrived)) &
    (!release1 | (reservation_count[1] > 0 & reservations[1][0].arrived)) &
    (new0 = 0 | waiting[0] = 0 | (stage2.valid & stage2.port = 0)) &
    (new1 = 0 | waiting[1] = 0 | (stage2.valid & stage2.port = 1)) &
    (!credit_return | credits < CREDITS)
  ==>
  var
    committed: boolean;
    winner: port_t;
    tag: tag_t;
    next_stage: stage_t;
    picked: boolean;
    q: port_t;
    room: array [port_t] of boolean;
    next_credits: credit_t;
  begin
    -- note which ports could take a read with their own resources
    for p: port_t do
      room[p] := waiting[p] > 0 & has_free_tag(p) & RING - ring_used(p) >= waiting[p];
    end;

    -- stage 2 checks again and commits
    committed := false;
    next_credits := credits;
    if stage2.valid then
      winner := stage2.port;
      if STAGE2_REREADS = 1 then
        if waiting[winner] > 0 & has_free_tag(winner) & RING - ring_used(winner) >= waiting[winner] & credits > 0 then
          committed := true;
          tag := first_free_tag(winner);
        end;
      else
        if waiting[winner] > 0 & stage2.ring_free >= waiting[winner] & stage2.credits > 0 then
          committed := true;
          tag := stage2.tag;
        end;
      end;
    end;

    -- stage 1 picks the next eligible port round-robin
    undefine next_stage;
    next_stage.valid := false;
    picked := false;
    for k: port_t do
      q := (pointer + k) % PORTS;
      if !picked & eligible(q) & stage1_sees_room(q) then
        picked := true;
        next_stage.valid := true;
        next_stage.port := q;
        if STAGE2_REREADS = 0 then
          next_stage.tag := first_free_tag(q);
          next_stage.ring_free := RING - ring_used(q);
          next_stage.credits := credits;
        end;
        pointer := (q + 1) % PORTS;
      end;
    end;

    -- end of cycle: commit, then completions, releases and credit returns
    if committed then
      if busy[winner][tag] then error "tag committed twice"; end;
      if ring_used(winner) + waiting[winner] > RING then error "ring words over-committed"; end;
      if next_credits = 0 then error "read-request credit over-committed"; end;
      busy[winner][tag] := true;
      reservations[winner][reservation_count[winner]].words := waiting[winner];
      reservations[winner][reservation_count[winner]].tag := tag;
      reservations[winner][reservation_count[winner]].arrived := false;
      reservation_count[winner] := reservation_count[winner] + 1;
      next_credits := next_credits - 1;
      waiting[winner] := 0;
    end;

    for p: port_t do
      if committed & winner = p then
        overtaken[p] := 0;
      elsif room[p] & committed then
        if overtaken[p] = OVERTAKE_LIMIT then error "port starved by round-robin"; end;
        overtaken[p] := overtaken[p] + 1;
      elsif !room[p] then
        overtaken[p] := 0;
      end;
    end;

    for p: port_t do
      for t: tag_t do
        if (p = 0 & done0 = t) | (p = 1 & done1 = t) then complete(p, t); end;
      end;
    end;

    for p: port_t do
      if (p = 0 & release0) | (p = 1 & release1) then
        for i: index_t do
          if i + 1 < reservation_count[p] then reservations[p][i] := reservations[p][i + 1]; end;
        end;
        reservation_count[p] := reservation_count[p] - 1;
        undefine reservations[p][reservation_count[p]];
      end;
    end;

    if credit_return then next_credits := next_credits + 1; end;
    credits := next_credits;
    -- The descriptor walk can offer the port's next read in the cycle after a grant.
    if new0 > 0 & waiting[0] = 0 then waiting[0] := new0; end;
    if new1 > 0 & waiting[1] = 0 then waiting[1] := new1; end;
    stage2 := next_stage;
  end;
end;

startstate
begin
  for p: port_t do
    for t: tag_t do busy[p][t] := false; end;
    undefine reservations[p];
    reservation_count[p] := 0;
    waiting[p] := 0;
    overtaken[p] := 0;
  end;
  credits := CREDITS;
  pointer := 0;
  undefine stage2;
  stage2.valid := false;
end;

-- properties
invariant "a busy tag has exactly one reservation"
  forall p: port_t do forall t: tag_t do
    busy[p][t] ->
      exists i: index_t do
        i < reservation_count[p] & !reservations[p][i].arrived & reservations[p][i].tag = t
      end
  end end;

liveness "every waiting read is eventually issued"
  forall p: port_t do waiting[p] = 0 end;
