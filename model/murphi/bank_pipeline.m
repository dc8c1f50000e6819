const
  HITS: 3;
  IDS: 2;                    -- two lines of each kind, both on cache index 0
  MSHRS: 2;                  -- per kind
  MISS_QUEUE_DEPTH: 2;
  READY_DEPTH: 2;
  REQ_CREDITS: 2;
  FILL_CHOICES: 4;           -- 2 kinds x MSHRS; FILL_CHOICES itself means no fill

  -- The rules under check. Each one can be turned off to replay its failure.
  LAUNCH_RESERVATION: true;   -- free entries and MSHRs must outnumber the lookups in flight
  CONFIG_WAITS: true;        -- a configuration leaves the queue only with L1, L2, miss queue empty and MSHRs idle
  BASE_CLEARS_VALID: true;   -- a base write also clears the valid flops of its cache
  FILL_BYPASS: true;         -- a fill is captured by a missing hit of its line in L1 or L2

type
  HitId: 0..HITS-1;
  RecordId: 0..HITS;         -- HITS hits and one configuration
  LineId: 0..IDS-1;
  MshrId: 0..MSHRS-1;
  Kind: enum { Seg, Attr };
  ConfigOp: enum { SegBase, AttrBase, InvSeg, InvAttr };
  MshrState: enum { Idle, Pending, Sent, Returning };

  LineData: record           -- what the L1 returned: the address (base + id) and the memory version
    base: 0..1;
    id: LineId;
    ver: 0..1;
  end;

  Part: record               -- one kind of a hit on its way through the pipeline
    have: boolean;
    data: LineData;          -- defined when have
    mshr: MshrId;            -- defined while waiting in the miss queue
  end;

  Entry: record
    hit: HitId;
    seg: Part;
    attr: Part;
  end;

  Mshr: record
    state: MshrState;
    id: LineId;
    base: 0..1;              -- address base of the request, defined from Sent on
  end;

  CacheLine: record
    valid: boolean;
    tag: LineId;
    data: LineData;
  end;

var
  -- STREAM, fixed at the start
  seg_of: array [HitId] of LineId;
  attr_of: array [HitId] of LineId;
  config_at: RecordId;
  config_op: ConfigOp;

  -- HIT QUEUE
  arrived: 0..HITS+1;
  launched: 0..HITS+1;

  -- CONFIGURATION AND CACHES
  seg_base: 0..1;
  attr_base: 0..1;
  cache: array [Kind] of CacheLine;

  -- PIPELINE
  l1_valid: boolean;
  l1_hit: HitId;
  l2_valid: boolean;
  l2: Entry;
  miss_queue: array [0..MISS_QUEUE_DEPTH-1] of Entry;
  miss_count: 0..MISS_QUEUE_DEPTH;
  ready: array [0..READY_DEPTH-1] of Entry;
  ready_count: 0..READY_DEPTH;

  -- MISSES, REQUESTS AND FILLS
  mshr: array [Kind] of array [MshrId] of Mshr;
  req_credits: 0..REQ_CREDITS;
  fill_valid: boolean;       -- fill station register
  fill_kind: Kind;
  fill_mshr: MshrId;
  fill_data: LineData;

  -- L1 MEMORY
  mem_ver: array [Kind] of 0..1;

  -- RESULTS
  done: array [HitId] of boolean;

-- FUNCTIONS

function record_is_config(r: RecordId): boolean;
begin
  return r = config_at;
end;

function hit_of_record(r: RecordId): HitId;
begin
  if r < config_at then
    return r;
  end;
  return r - 1;
end;

function id_of(h: HitId; k: Kind): LineId;
begin
  if k = Seg then
    return seg_of[h];
  end;
  return attr_of[h];
end;

function after_config(h: HitId): boolean;
begin
  return h >= config_at;
end;

function lookups_in_flight(): 0..2;
begin
  return (l1_valid ? 1 : 0) + (l2_valid ? 1 : 0);
end;

function idle_mshrs(k: Kind): 0..MSHRS;
var count: 0..MSHRS;
begin
  count := 0;
  for m: MshrId do
    if mshr[k][m].state = Idle then
      count := count + 1;
    end;
  end;
  return count;
end;

function all_mshrs_idle(): boolean;
begin
  return idle_mshrs(Seg) = MSHRS & idle_mshrs(Attr) = MSHRS;
end;

function entry_complete(e: Entry): boolean;
begin
  return e.seg.have & e.attr.have;
end;

-- the setting and memory version a hit must see, taken in intake order
procedure check_part(h: HitId; k: Kind; p: Part);
var expected_base: 0..1;
begin
  if !p.have then
    error "hit starts without its line";
  end;
  if p.data.id != id_of(h, k) then
    error "hit completes with another line";
  end;
  expected_base := 0;
  if after_config(h) & ((k = Seg & config_op = SegBase) | (k = Attr & config_op = AttrBase)) then
    expected_base := 1;
  end;
  if p.data.base != expected_base then
    error "hit completes with a line of the wrong base";
  end;
  if after_config(h) & ((k = Seg & config_op = InvSeg) | (k = Attr & config_op = InvAttr)) & p.data.ver = 0 then
    error "hit after an invalidate completes with a stale line";
  end;
end;

procedure start_evaluation(e: Entry);
begin
  if done[e.hit] then
    error "hit completes twice";
  end;
  check_part(e.hit, Seg, e.seg);
  check_part(e.hit, Attr, e.attr);
  done[e.hit] := true;
end;

-- lowest idle MSHR of kind k
function free_mshr(k: Kind): MshrId;
begin
  for m: MshrId do
    if mshr[k][m].state = Idle then
      return m;
    end;
  end;
  error "no idle MSHR for a miss";
end;

-- The miss joins the MSHR that already holds its line, or takes a new one.
procedure place_miss(k: Kind; id: LineId; var p: Part);
var m: MshrId;
begin
  for n: MshrId do
    if mshr[k][n].state != Idle & mshr[k][n].id = id then
      cover "miss merges" true;
      p.mshr := n;
      return;
    end;
  end;
  m := free_mshr(k);
  mshr[k][m].state := Pending;
  mshr[k][m].id := id;
  p.mshr := m;
end;

-- tag compare in the read cycle; a miss captures a fill of its line written in the same cycle
procedure lookup(k: Kind; h: HitId; fill_write: boolean; fill_id: LineId; var p: Part);
begin
  undefine p;
  p.have := false;
  if cache[k].valid & cache[k].tag = id_of(h, k) then
    p.have := true;
    p.data := cache[k].data;
  elsif FILL_BYPASS & fill_write & fill_kind = k & fill_id = id_of(h, k) then
    cover "bypass in L1" true;
    p.have := true;
    p.data := fill_data;
  end;
end;

-- START

ruleset s1: LineId; a1: LineId; s2: LineId; a2: LineId; position: RecordId; op: ConfigOp do
  startstate "stream"
  begin
    -- hit 0 uses line 0 of both kinds; the other choices cover the rest by symmetry of the ids
    seg_of[0] := 0;
    attr_of[0] := 0;
    seg_of[1] := s1;
    attr_of[1] := a1;
    seg_of[2] := s2;
    attr_of[2] := a2;
    config_at := position;
    config_op := op;

    arrived := 0;
    launched := 0;
    seg_base := 0;
    attr_base := 0;
    for k: Kind do
      cache[k].valid := false;
      undefine cache[k].tag;
      undefine cache[k].data;
      mem_ver[k] := 0;
      for m: MshrId do
        mshr[k][m].state := Idle;
        undefine mshr[k][m].id;
        undefine mshr[k][m].base;
      end;
    end;
    l1_valid := false;
    undefine l1_hit;
    l2_valid := false;
    undefine l2;
    undefine miss_queue;
    miss_count := 0;
    undefine ready;
    ready_count := 0;
    req_credits := REQ_CREDITS;
    fill_valid := false;
    undefine fill_kind;
    undefine fill_mshr;
    undefine fill_data;
    for h: HitId do
      done[h] := false;
    end;
  end;
end;

-- CLOCK

ruleset arrive: boolean; fill_choice: 0..FILL_CHOICES; credit_back: boolean; evaluator_ready: boolean do
  rule "clock"
    true
  ==>
  var
    fill_write: boolean;
    fill_id: LineId;
    head_config: boolean;
    launch_hit: boolean;
    launch_config: boolean;
    next_l2_valid: boolean;
    next_l2: Entry;
    inflight: 0..2;
    started: boolean;
    entry: Entry;
    k: Kind;
    m: MshrId;
    loaded: boolean;
    fill_next: boolean;
  begin
    -- FILL DECODE
    fill_write := false;
    undefine fill_id;
    if fill_valid then
      if mshr[fill_kind][fill_mshr].state != Returning then
        error "fill for an MSHR that does not expect it";
      end;
      if fill_data.id != mshr[fill_kind][fill_mshr].id then
        error "fill carries another line than its MSHR holds";
      end;
      fill_write := true;
      fill_id := mshr[fill_kind][fill_mshr].id;
    end;

    -- L0 LAUNCH
    launch_hit := false;
    launch_config := false;
    inflight := lookups_in_flight();
    if launched < arrived then
      head_config := record_is_config(launched);
      if head_config then
        if !all_mshrs_idle() then
          cover "configuration waits for MSHRs" true;
        end;
        if !CONFIG_WAITS | (!l1_valid & !l2_valid & miss_count = 0 & all_mshrs_idle()) then
          launch_config := true;
        end;
      elsif !fill_write then
        if !LAUNCH_RESERVATION |
           (MISS_QUEUE_DEPTH - miss_count > inflight &
            READY_DEPTH - ready_count > inflight &
            idle_mshrs(Seg) > inflight &
            idle_mshrs(Attr) > inflight) then
          launch_hit := true;
        else
          cover "reservation holds a lookup" true;
        end;
      else
        cover "fill write holds a lookup" true;
      end;
    end;

    -- L1: TAG COMPARE AND BYPASS
    next_l2_valid := l1_valid;
    undefine next_l2;
    if l1_valid then
      next_l2.hit := l1_hit;
      lookup(Seg, l1_hit, fill_write, fill_id, next_l2.seg);
      lookup(Attr, l1_hit, fill_write, fill_id, next_l2.attr);
    end;

    -- EVALUATOR START, complete miss-queue entries first
    started := false;
    if evaluator_ready then
      for i: 0..MISS_QUEUE_DEPTH-1 do
        if !started & i < miss_count then
          if entry_complete(miss_queue[i]) then
            start_evaluation(miss_queue[i]);
            for j: 0..MISS_QUEUE_DEPTH-2 do
              if j >= i then
                miss_queue[j] := miss_queue[j + 1];
              end;
            end;
            undefine miss_queue[MISS_QUEUE_DEPTH-1];
            miss_count := miss_count - 1;
            started := true;
          end;
        end;
      end;
      if !started & ready_count > 0 then
        start_evaluation(ready[0]);
        for j: 0..READY_DEPTH-2 do
          ready[j] := ready[j + 1];
        end;
        undefine ready[READY_DEPTH-1];
        ready_count := ready_count - 1;
        started := true;
      end;
    end;

    -- FILL COMPLETES WAITING ENTRIES
    if fill_write then
      for i: 0..MISS_QUEUE_DEPTH-1 do
        if i < miss_count then
          if fill_kind = Seg & !miss_queue[i].seg.have & miss_queue[i].seg.mshr = fill_mshr then
            miss_queue[i].seg.have := true;
            miss_queue[i].seg.data := fill_data;
            undefine miss_queue[i].seg.mshr;
          end;
          if fill_kind = Attr & !miss_queue[i].attr.have & miss_queue[i].attr.mshr = fill_mshr then
            miss_queue[i].attr.have := true;
            miss_queue[i].attr.data := fill_data;
            undefine miss_queue[i].attr.mshr;
          end;
        end;
      end;
    end;

    -- NEW FILL INTO THE STATION, the L1 answers any sent request
    fill_next := false;
    if fill_choice < FILL_CHOICES then
      k := (fill_choice < MSHRS) ? Seg : Attr;
      m := fill_choice % MSHRS;
      fill_next := mshr[k][m].state = Sent;
    end;

    -- REQUEST REGISTER
    if credit_back & req_credits < REQ_CREDITS then
      req_credits := req_credits + 1;
    end;
    loaded := false;
    for kk: Kind do
      for n: MshrId do
        if !loaded & req_credits > 0 & mshr[kk][n].state = Pending then
          mshr[kk][n].state := Sent;
          mshr[kk][n].base := (kk = Seg) ? seg_base : attr_base;
          req_credits := req_credits - 1;
          loaded := true;
        end;
      end;
    end;

    -- L2: HIT TO THE READY BUFFER, MISS TO THE MISS QUEUE
    if l2_valid then
      entry := l2;
      if FILL_BYPASS & fill_write then
        if fill_kind = Seg & !entry.seg.have & fill_id = seg_of[entry.hit] then
          cover "bypass in L2" true;
          entry.seg.have := true;
          entry.seg.data := fill_data;
        end;
        if fill_kind = Attr & !entry.attr.have & fill_id = attr_of[entry.hit] then
          entry.attr.have := true;
          entry.attr.data := fill_data;
        end;
      end;
      if entry_complete(entry) then
        if ready_count = READY_DEPTH then
          error "ready buffer overflow";
        end;
        ready[ready_count] := entry;
        ready_count := ready_count + 1;
      else
        if miss_count = MISS_QUEUE_DEPTH then
          error "miss queue overflow";
        end;
        if !entry.seg.have then
          place_miss(Seg, seg_of[entry.hit], entry.seg);
        end;
        if !entry.attr.have then
          place_miss(Attr, attr_of[entry.hit], entry.attr);
        end;
        miss_queue[miss_count] := entry;
        miss_count := miss_count + 1;
      end;
    end;

    -- FILL WRITE, frees its MSHR
    if fill_write then
      if cache[fill_kind].valid & cache[fill_kind].tag != fill_id then
        cover "fill replaces the other line of its index" true;
      end;
      if l1_valid & cache[fill_kind].valid & cache[fill_kind].tag = id_of(l1_hit, fill_kind) & fill_id != id_of(l1_hit, fill_kind) then
        cover "fill replaces the line that a lookup in L1 has just read" true;
      end;
      cache[fill_kind].valid := true;
      cache[fill_kind].tag := fill_id;
      cache[fill_kind].data := fill_data;
      mshr[fill_kind][fill_mshr].state := Idle;
      undefine mshr[fill_kind][fill_mshr].id;
      undefine mshr[fill_kind][fill_mshr].base;
    end;

    -- fill station register for the next cycle
    fill_valid := false;
    undefine fill_kind;
    undefine fill_mshr;
    undefine fill_data;
    if fill_next then
      mshr[k][m].state := Returning;
      fill_valid := true;
      fill_kind := k;
      fill_mshr := m;
      fill_data.base := mshr[k][m].base;
      fill_data.id := mshr[k][m].id;
      fill_data.ver := mem_ver[k];
    end;

    -- CONFIGURATION, applied in one cycle
    if launch_config then
      switch config_op
      case SegBase:
        seg_base := 1;
        if BASE_CLEARS_VALID then
          cache[Seg].valid := false;
          undefine cache[Seg].tag;
          undefine cache[Seg].data;
        end;
      case AttrBase:
        attr_base := 1;
        if BASE_CLEARS_VALID then
          cache[Attr].valid := false;
          undefine cache[Attr].tag;
          undefine cache[Attr].data;
        end;
      case InvSeg:
        cache[Seg].valid := false;
        undefine cache[Seg].tag;
        undefine cache[Seg].data;
      case InvAttr:
        cache[Attr].valid := false;
        undefine cache[Attr].tag;
        undefine cache[Attr].data;
      end;
    end;

    -- STAGE ADVANCE
    l2_valid := next_l2_valid;
    if next_l2_valid then
      l2 := next_l2;
    else
      undefine l2;
    end;
    l1_valid := launch_hit;
    if launch_hit then
      l1_hit := hit_of_record(launched);
    else
      undefine l1_hit;
    end;
    if launch_hit | launch_config then
      launched := launched + 1;
    end;

    -- ARRIVAL; software has written the memory before it sends an invalidate
    if arrive & arrived <= HITS then
      if record_is_config(arrived) then
        if config_op = InvSeg then
          mem_ver[Seg] := 1;
        elsif config_op = InvAttr then
          mem_ver[Attr] := 1;
        end;
      end;
      arrived := arrived + 1;
    end;
  end;
end;

-- PROPERTIES

cover "all MSHRs busy"
  idle_mshrs(Seg) = 0 & idle_mshrs(Attr) = 0;

cover "miss queue full"
  miss_count = MISS_QUEUE_DEPTH;

invariant "an MSHR never serves two lines"
  forall k: Kind do forall a: MshrId do forall b: MshrId do
    (a != b & mshr[k][a].state != Idle & mshr[k][b].state != Idle) -> mshr[k][a].id != mshr[k][b].id
  end end end;

invariant "a waiting entry names a busy MSHR of its own line"
  forall i: 0..MISS_QUEUE_DEPTH-1 do
    i < miss_count ->
      ((miss_queue[i].seg.have |
        (mshr[Seg][miss_queue[i].seg.mshr].state != Idle &
         mshr[Seg][miss_queue[i].seg.mshr].id = seg_of[miss_queue[i].hit])) &
       (miss_queue[i].attr.have |
        (mshr[Attr][miss_queue[i].attr.mshr].state != Idle &
         mshr[Attr][miss_queue[i].attr.mshr].id = attr_of[miss_queue[i].hit])))
  end;

liveness "every hit completes"
  forall h: HitId do done[h] end;
