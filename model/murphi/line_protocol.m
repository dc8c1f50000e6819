const
  MSHRS: 2;
  LINES: 3;
  REQ_FIFO_DEPTH: 2;
  FILL_CREDITS: 4;
  FILL_PIPE_DEPTH: 2;        -- fill port register and bank station

  -- The fixes of the design review. Each one can be turned off to replay its failure.
  PORT_GATING: true;         -- ports held off from the first edge after rst_n falls until the logic has left reset
  L1_RESET_DOMAIN: true;     -- the L1 drops requests, fills and credits of this unit while rst_n is low

type
  MshrId: 0..MSHRS-1;
  LineId: 0..LINES-1;
  MshrState: enum { Idle, Waiting, Sent };
  Phase: enum { Running, Armed, InReset };

  Message: record
    mshr: MshrId;
    line: LineId;
  end;

  Mshr: record
    state: MshrState;
    line: LineId;
  end;

var
  -- PINS AND RESET
  rst_n: boolean;
  phase: Phase;
  port_en: boolean;

  -- BANK
  mshr: array [MshrId] of Mshr;
  req_credits: 0..REQ_FIFO_DEPTH;
  req_reg_valid: boolean;
  req_reg: Message;

  -- NORTH STRIP
  req_fifo: array [0..REQ_FIFO_DEPTH-1] of Message;
  req_fifo_count: 0..REQ_FIFO_DEPTH;
  req_credit_flight: 0..REQ_FIFO_DEPTH;
  req_port_valid: boolean;
  req_port: Message;
  fill_pipe: array [0..FILL_PIPE_DEPTH-1] of Message;
  fill_pipe_count: 0..FILL_PIPE_DEPTH;
  fill_credit_owed: 0..FILL_CREDITS;

  -- L1
  l1_pending: array [MshrId] of record valid: boolean; line: LineId; end;
  l1_credits: 0..FILL_CREDITS;
  fill_link: array [0..FILL_CREDITS-1] of Message;
  fill_link_count: 0..FILL_CREDITS;

-- FUNCTIONS

function lowest_idle(): MshrId;
begin
  for m: MshrId do
    if mshr[m].state = Idle then
      return m;
    end;
  end;
  error "no idle MSHR";
end;

function line_held(l: LineId): boolean;
begin
  return exists m: MshrId do mshr[m].state != Idle & mshr[m].line = l end;
end;

-- messages for MSHR m anywhere between the bank and the L1, and back
function messages_of(m: MshrId): 0..8;
var count: 0..8;
begin
  count := 0;
  if req_reg_valid & req_reg.mshr = m then count := count + 1; end;
  for i: 0..REQ_FIFO_DEPTH-1 do
    if i < req_fifo_count & req_fifo[i].mshr = m then count := count + 1; end;
  end;
  if req_port_valid & req_port.mshr = m then count := count + 1; end;
  if l1_pending[m].valid then count := count + 1; end;
  for i: 0..FILL_CREDITS-1 do
    if i < fill_link_count & fill_link[i].mshr = m then count := count + 1; end;
  end;
  for i: 0..FILL_PIPE_DEPTH-1 do
    if i < fill_pipe_count & fill_pipe[i].mshr = m then count := count + 1; end;
  end;
  return count;
end;

-- every message for MSHR m names the line that m holds
function messages_match(m: MshrId): boolean;
begin
  if req_reg_valid & req_reg.mshr = m & req_reg.line != mshr[m].line then return false; end;
  for i: 0..REQ_FIFO_DEPTH-1 do
    if i < req_fifo_count & req_fifo[i].mshr = m & req_fifo[i].line != mshr[m].line then return false; end;
  end;
  if req_port_valid & req_port.mshr = m & req_port.line != mshr[m].line then return false; end;
  if l1_pending[m].valid & l1_pending[m].line != mshr[m].line then return false; end;
  for i: 0..FILL_CREDITS-1 do
    if i < fill_link_count & fill_link[i].mshr = m & fill_link[i].line != mshr[m].line then return false; end;
  end;
  for i: 0..FILL_PIPE_DEPTH-1 do
    if i < fill_pipe_count & fill_pipe[i].mshr = m & fill_pipe[i].line != mshr[m].line then return false; end;
  end;
  return true;
end;

procedure clear_unit();
begin
  for m: MshrId do
    mshr[m].state := Idle;
    undefine mshr[m].line;
  end;
  req_credits := REQ_FIFO_DEPTH;
  req_reg_valid := false;
  undefine req_reg;
  undefine req_fifo;
  req_fifo_count := 0;
  req_credit_flight := 0;
  req_port_valid := false;
  undefine req_port;
  undefine fill_pipe;
  fill_pipe_count := 0;
  fill_credit_owed := 0;
end;

procedure clear_l1();
begin
  for m: MshrId do
    l1_pending[m].valid := false;
    undefine l1_pending[m].line;
  end;
  l1_credits := 0;
  undefine fill_link;
  fill_link_count := 0;
end;

-- START

startstate "power-up reset"
begin
  rst_n := false;
  phase := InReset;
  port_en := false;
  clear_unit();
  clear_l1();
end;

-- RESET

rule "rst_n falls"
  rst_n
==>
begin
  rst_n := false;
  if L1_RESET_DOMAIN then
    clear_l1();
  end;
  if PORT_GATING then
    port_en := false;
  end;
  if phase = Running then
    phase := Armed;
  end;
end;

rule "rst_n rises"
  !rst_n
==>
begin
  rst_n := true;
end;

-- The synchronizer has caught the assertion; the stretch and pipeline bring it to every register.
rule "logic enters reset"
  phase = Armed
==>
begin
  phase := InReset;
  clear_unit();
end;

rule "logic leaves reset"
  phase = InReset & rst_n
==>
begin
  phase := Running;
  port_en := true;
  fill_credit_owed := FILL_CREDITS;
end;

-- BANK

ruleset l: LineId do
  rule "miss allocates an MSHR"
    phase != InReset & !line_held(l) & exists m: MshrId do mshr[m].state = Idle end
  ==>
  var m: MshrId;
  begin
    m := lowest_idle();
    mshr[m].state := Waiting;
    mshr[m].line := l;
  end;
end;

ruleset m: MshrId do
  rule "request register load"
    phase != InReset & mshr[m].state = Waiting & !req_reg_valid & req_credits > 0
  ==>
  begin
    req_reg_valid := true;
    req_reg.mshr := m;
    req_reg.line := mshr[m].line;
    req_credits := req_credits - 1;
    mshr[m].state := Sent;
  end;
end;

-- NORTH STRIP

rule "request into the north FIFO"
  phase != InReset & req_reg_valid
==>
begin
  if req_fifo_count = REQ_FIFO_DEPTH then
    error "request FIFO overflow";
  end;
  req_fifo[req_fifo_count] := req_reg;
  req_fifo_count := req_fifo_count + 1;
  req_reg_valid := false;
  undefine req_reg;
end;

rule "north FIFO to the request port register"
  phase != InReset & req_fifo_count > 0 & !req_port_valid
==>
begin
  req_port_valid := true;
  req_port := req_fifo[0];
  for i: 0..REQ_FIFO_DEPTH-2 do
    req_fifo[i] := req_fifo[i + 1];
  end;
  undefine req_fifo[REQ_FIFO_DEPTH-1];
  req_fifo_count := req_fifo_count - 1;
  req_credit_flight := req_credit_flight + 1;
end;

rule "request credit returns to the bank"
  phase != InReset & req_credit_flight > 0
==>
begin
  req_credit_flight := req_credit_flight - 1;
  req_credits := req_credits + 1;
end;

rule "fill port register"
  fill_link_count > 0 & fill_pipe_count < FILL_PIPE_DEPTH
==>
begin
  if port_en & phase != InReset then
    fill_pipe[fill_pipe_count] := fill_link[0];
    fill_pipe_count := fill_pipe_count + 1;
    fill_credit_owed := fill_credit_owed + 1;
  end;
  for i: 0..FILL_CREDITS-2 do
    fill_link[i] := fill_link[i + 1];
  end;
  undefine fill_link[FILL_CREDITS-1];
  fill_link_count := fill_link_count - 1;
end;

rule "fill credit pulse"
  phase != InReset & fill_credit_owed > 0
==>
begin
  fill_credit_owed := fill_credit_owed - 1;
  if port_en & (rst_n | !L1_RESET_DOMAIN) then
    if l1_credits = FILL_CREDITS then
      error "the L1 is granted more than FILL_CREDITS";
    end;
    l1_credits := l1_credits + 1;
  end;
end;

rule "bank decodes the fill"
  phase != InReset & fill_pipe_count > 0
==>
var fill: Message;
begin
  fill := fill_pipe[0];
  for i: 0..FILL_PIPE_DEPTH-2 do
    fill_pipe[i] := fill_pipe[i + 1];
  end;
  undefine fill_pipe[FILL_PIPE_DEPTH-1];
  fill_pipe_count := fill_pipe_count - 1;

  switch mshr[fill.mshr].state
  case Idle:
    -- The bank discards it. With the L1 in the unit's reset domain this is never reached.
    error "fill for an idle MSHR";
  case Waiting:
    error "fill for an MSHR whose request has not left";
  case Sent:
    if mshr[fill.mshr].line != fill.line then
      error "fill carries another line than its MSHR holds";
    end;
    mshr[fill.mshr].state := Idle;
    undefine mshr[fill.mshr].line;
  end;
end;

-- L1

rule "L1 takes the request"
  req_port_valid & (port_en | !PORT_GATING) & (rst_n | !L1_RESET_DOMAIN) & phase != InReset
==>
begin
  if l1_pending[req_port.mshr].valid then
    error "second request on one fill id";
  end;
  l1_pending[req_port.mshr].valid := true;
  l1_pending[req_port.mshr].line := req_port.line;
  req_port_valid := false;
  undefine req_port;
end;

ruleset m: MshrId do
  rule "L1 returns a fill, in any order"
    l1_pending[m].valid & l1_credits > 0 & (rst_n | !L1_RESET_DOMAIN)
  ==>
  begin
    if fill_link_count = FILL_CREDITS then
      error "fill link overflow";
    end;
    fill_link[fill_link_count].mshr := m;
    fill_link[fill_link_count].line := l1_pending[m].line;
    fill_link_count := fill_link_count + 1;
    l1_credits := l1_credits - 1;
    l1_pending[m].valid := false;
    undefine l1_pending[m].line;
  end;
end;

-- PROPERTIES

invariant "an MSHR never serves two lines"
  forall a: MshrId do forall b: MshrId do
    (a != b & mshr[a].state != Idle & mshr[b].state != Idle) -> mshr[a].line != mshr[b].line
  end end;

invariant "request credits are conserved"
  phase != InReset ->
    req_credits + (req_reg_valid ? 1 : 0) + req_fifo_count + req_credit_flight = REQ_FIFO_DEPTH;

invariant "fill credits are conserved"
  (phase = Running & rst_n) ->
    l1_credits + fill_link_count + fill_credit_owed = FILL_CREDITS;

invariant "a sent MSHR has exactly one message in flight"
  (phase = Running & rst_n) ->
    forall m: MshrId do
      (mshr[m].state = Sent -> messages_of(m) = 1) &
      (mshr[m].state != Sent -> messages_of(m) = 0)
    end;

invariant "every message names the line of its MSHR"
  (phase = Running & rst_n) ->
    forall m: MshrId do mshr[m].state = Sent -> messages_match(m) end;
