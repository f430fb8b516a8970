-- SIZES
const
  FLOW_COUNT: 1;           -- flow f uses token f
  GEN_COUNT: 3;            -- generation modulo
  SEQ_COUNT: 4;            -- sequence modulo
  LINK_DEPTH: 2;           -- packets between sender and block
  DIRECT_DEPTH: 2;         -- host writes not yet accepted, per flow
  EVENT_DEPTH: 2;
  RING_SLOTS: 1;
  TEARDOWN: true;          -- software may end a message and set up the next
  CHECK_LIVENESS: true;    -- off for two flows, where the proof takes too long

-- DESIGN CHOICES
-- run.sh turns each of these off in turn and expects a check to fail.
  FENCE_WAITS: true;           -- token completion waits for the old entry's host writes
  RESTART_WRITES_FLOW: true;   -- a restart rewrites the flow before the sender moves on
  RESTART_ON_ANY_FAILURE: true; -- software restarts on reasons 2 and 11 as well as 1

type
  flow_t: scalarset(FLOW_COUNT);
  gen_t: 0..GEN_COUNT-1;
  seq_t: 0..SEQ_COUNT-1;
  page_t: 0..1;            -- page behind a token, alternates per message
  link_count_t: 0..LINK_DEPTH;
  link_index_t: 0..LINK_DEPTH-1;
  direct_count_t: 0..DIRECT_DEPTH;
  direct_index_t: 0..DIRECT_DEPTH-1;
  event_count_t: 0..EVENT_DEPTH;
  event_index_t: 0..EVENT_DEPTH-1;

  packet_t: record
    flow: flow_t;
    gen: gen_t;
    seq: seq_t;
    first: boolean;        -- first packet the sender sent in this generation
  end;

  flow_state_t: record
    gen: gen_t;
    seq: seq_t;
    enabled: boolean;
    diverting: boolean;
  end;

  token_entry_t: record
    valid: boolean;
    gen: gen_t;
    page: page_t;
  end;

  host_write_t: record
    page: page_t;
    fenced: boolean;       -- read the entry that a token write replaced
  end;

  reason_t: enum { FLOW_SEQUENCE, FLOW_DIVERTING, TOKEN, RING_FULL, FLOW_DISABLED };
  event_kind_t: enum { TOKEN_DONE, FLOW_DONE, EAGER, DISCARD };

  event_t: record
    kind: event_kind_t;
    flow: flow_t;
    gen: gen_t;
    reason: reason_t;
  end;

  command_kind_t: enum { TOKEN_WRITE, FLOW_WRITE };

  command_t: record
    kind: command_kind_t;
    flow: flow_t;
    applied: boolean;
    entry: token_entry_t;  -- token write
    write_gen: boolean;    -- flow write
    gen: gen_t;
    enabled: boolean;
    diverting: boolean;
  end;

  -- Software runs one message per flow at a time. A restart sets up a new
  -- generation for the running message the same way.
  phase_t: enum { IDLE, TOKEN_SET, FLOW_SET, RUNNING, TOKEN_CLEAR, FLOW_CLEAR };

  software_t: record
    phase: phase_t;
    issued: boolean;       -- command of this phase sent, completion awaited
    restart: boolean;      -- new generation for the running message
    gen: gen_t;            -- generation the sender was last told
    page: page_t;
    seen: token_entry_t;   -- token entry as of the last completion read
  end;

  order_t: enum { NONE, GO, STOP };

  sender_t: record
    active: boolean;
    gen: gen_t;
    seq: seq_t;
    lost: boolean;         -- the fabric dropped a packet of this generation
    first: boolean;
  end;

  mailbox_t: record
    order: order_t;
    gen: gen_t;
  end;

  placed_t: record
    valid: boolean;
    gen: gen_t;
    seq: seq_t;
  end;

var
  -- LINK AND SENDER
  link: array [link_index_t] of packet_t;
  link_count: link_count_t;
  sender: array [flow_t] of sender_t;
  mailbox: array [flow_t] of mailbox_t;

  -- BLOCK
  flow: array [flow_t] of flow_state_t;
  token: array [flow_t] of token_entry_t;
  direct: array [flow_t] of array [direct_index_t] of host_write_t;
  direct_count: array [flow_t] of direct_count_t;
  ring_used: 0..RING_SLOTS;
  events: array [event_index_t] of event_t;
  event_count: event_count_t;
  cmd_busy: boolean;
  cmd: command_t;

  -- SOFTWARE
  software: array [flow_t] of software_t;

  -- CHECKS ONLY
  last_placed: array [flow_t] of placed_t;
  last_direct: array [flow_t] of boolean;

-- QUEUES
procedure post_event(kind: event_kind_t; f: flow_t; g: gen_t; reason: reason_t);
begin
  assert event_count < EVENT_DEPTH "event queue overflow";
  undefine events[event_count];
  events[event_count].kind := kind;
  events[event_count].flow := f;
  if kind = EAGER | kind = DISCARD then
    events[event_count].gen := g;
    events[event_count].reason := reason;
  end;
  event_count := event_count + 1;
end;

procedure pop_event();
begin
  for i: event_index_t do
    if i + 1 < event_count then
      events[i] := events[i + 1];
    end;
  end;
  event_count := event_count - 1;
  undefine events[event_count];
end;

procedure pop_link();
begin
  for i: link_index_t do
    if i + 1 < link_count then
      link[i] := link[i + 1];
    end;
  end;
  link_count := link_count - 1;
  undefine link[link_count];
end;

function fenced_writes(f: flow_t): boolean;
begin
  return exists i: direct_index_t do i < direct_count[f] & direct[f][i].fenced end;
end;

-- The generation field is 8 bits in the block, so a generation comes back
-- only after 256 messages or restarts, long after its packets have left.
-- Software here waits instead until nothing of the generation it is about to
-- reuse (modulo 3) is left in the sender, the link or the event queue.
function generation_free(f: flow_t): boolean;
var
  reused: gen_t;
begin
  reused := (software[f].gen + 1) % GEN_COUNT;
  if sender[f].active & sender[f].gen = reused then
    return false;
  end;
  if exists i: link_index_t do i < link_count & link[i].flow = f & link[i].gen = reused end then
    return false;
  end;
  return !exists i: event_index_t do
    i < event_count & events[i].flow = f
    & (events[i].kind = EAGER | events[i].kind = DISCARD) & events[i].gen = reused
  end;
end;

function page_allowed(f: flow_t; page: page_t): boolean;
begin
  if software[f].seen.valid & software[f].seen.page = page then
    return true;
  end;
  return cmd_busy & cmd.kind = TOKEN_WRITE & cmd.flow = f & cmd.entry.valid & cmd.entry.page = page;
end;

-- RESET
startstate "reset"
begin
  for i: link_index_t do
    undefine link[i];
  end;
  link_count := 0;
  ring_used := 0;
  for i: event_index_t do
    undefine events[i];
  end;
  event_count := 0;
  cmd_busy := false;
  undefine cmd;
  for f: flow_t do
    undefine sender[f];
    sender[f].active := false;
    undefine mailbox[f];
    mailbox[f].order := NONE;
    flow[f].gen := 0;
    flow[f].seq := 0;
    flow[f].enabled := false;
    flow[f].diverting := false;
    token[f].valid := false;
    token[f].gen := 0;
    token[f].page := 0;
    for i: direct_index_t do
      undefine direct[f][i];
    end;
    direct_count[f] := 0;
    software[f].phase := IDLE;
    software[f].issued := false;
    software[f].restart := false;
    software[f].gen := 0;
    software[f].page := 0;
    software[f].seen := token[f];
    undefine last_placed[f];
    last_placed[f].valid := false;
    last_direct[f] := false;
  end;
end;

-- SENDER
ruleset f: flow_t do
  rule "sender sends"
    sender[f].active & link_count < LINK_DEPTH
  ==>
  begin
    link[link_count].flow := f;
    link[link_count].gen := sender[f].gen;
    link[link_count].seq := sender[f].seq;
    link[link_count].first := sender[f].first;
    link_count := link_count + 1;
    sender[f].seq := (sender[f].seq + 1) % SEQ_COUNT;
    sender[f].first := false;
  end;

  -- One loss per generation is enough to open a gap, and more would let the
  -- sequence modulo hide it.
  rule "fabric drops a packet"
    sender[f].active & !sender[f].lost
  ==>
  begin
    cover "first packet of a generation lost" sender[f].first;
    sender[f].seq := (sender[f].seq + 1) % SEQ_COUNT;
    sender[f].lost := true;
    sender[f].first := false;
  end;

  rule "sender takes an order"
    mailbox[f].order != NONE
  ==>
  begin
    if mailbox[f].order = GO then
      sender[f].active := true;
      sender[f].gen := mailbox[f].gen;
      sender[f].seq := 0;
      sender[f].lost := false;
      sender[f].first := true;
    else
      undefine sender[f];
      sender[f].active := false;
    end;
    undefine mailbox[f];
    mailbox[f].order := NONE;
  end;
end;

-- FLOW CHECK AND STEERING
procedure check_flow(p: packet_t; st: flow_state_t);
var
  passed: boolean;
  reason: reason_t;
  f: flow_t;
begin
  f := p.flow;
  passed := true;
  if p.gen = (st.gen + 1) % GEN_COUNT & p.seq = 0 then
    flow[f].gen := p.gen;
    flow[f].seq := 1;
    flow[f].diverting := false;
  elsif !st.diverting & p.gen = st.gen & p.seq = st.seq then
    flow[f].seq := (st.seq + 1) % SEQ_COUNT;
  else
    passed := false;
    if st.diverting then
      reason := FLOW_DIVERTING;
    else
      reason := FLOW_SEQUENCE;
    end;
    flow[f].diverting := true;
  end;

  if p.first & software[f].phase = RUNNING & p.gen = software[f].gen then
    assert passed "first packet of a new generation fails the flow check";
  end;

  if passed & (!token[f].valid | token[f].gen != p.gen) then
    passed := false;
    reason := TOKEN;
  end;

  last_direct[f] := passed;
  if passed then
    -- DIRECT
    assert p.gen = software[f].gen "direct placement of a generation software has left";
    if last_placed[f].valid & last_placed[f].gen = p.gen then
      assert p.seq = (last_placed[f].seq + 1) % SEQ_COUNT "gap in the direct placements of a generation";
    else
      assert p.seq = 0 "generation placed directly from a sequence other than 0";
    end;
    last_placed[f].valid := true;
    last_placed[f].gen := p.gen;
    last_placed[f].seq := p.seq;
    direct[f][direct_count[f]].page := token[f].page;
    direct[f][direct_count[f]].fenced := false;
    direct_count[f] := direct_count[f] + 1;
  elsif ring_used < RING_SLOTS then
    ring_used := ring_used + 1;
    post_event(EAGER, f, p.gen, reason);
  else
    cover "failed packet finds the ring full" reason != TOKEN;
    post_event(DISCARD, f, p.gen, RING_FULL);
  end;
end;

rule "block checks a packet"
  link_count > 0
  & direct_count[link[0].flow] < DIRECT_DEPTH
  & event_count + (cmd_busy ? 1 : 0) < EVENT_DEPTH
==>
var
  p: packet_t;
  st: flow_state_t;
  f: flow_t;
begin
  p := link[0];
  f := p.flow;
  pop_link();
  st := flow[f];

  if !st.enabled then
    post_event(DISCARD, f, p.gen, FLOW_DISABLED);
  else
    check_flow(p, st);
  end;
end;

-- HOST PORT
ruleset f: flow_t do
  rule "host accepts a direct write"
    direct_count[f] > 0
  ==>
  begin
    assert page_allowed(f, direct[f][0].page) "direct write to a page software no longer maps";
    cover "host accepts a write that holds back a token completion" direct[f][0].fenced;
    for i: direct_index_t do
      if i + 1 < direct_count[f] then
        direct[f][i] := direct[f][i + 1];
      end;
    end;
    direct_count[f] := direct_count[f] - 1;
    undefine direct[f][direct_count[f]];
  end;
end;

-- COMMANDS IN THE BLOCK
rule "block applies the command"
  cmd_busy & !cmd.applied
==>
begin
  cmd.applied := true;
  if cmd.kind = TOKEN_WRITE then
    token[cmd.flow] := cmd.entry;
    for i: direct_index_t do
      if i < direct_count[cmd.flow] then
        direct[cmd.flow][i].fenced := true;
      end;
    end;
  else
    if cmd.write_gen then
      flow[cmd.flow].gen := cmd.gen;
    end;
    flow[cmd.flow].enabled := cmd.enabled;
    flow[cmd.flow].diverting := cmd.diverting;
  end;
end;

rule "block completes the command"
  cmd_busy & cmd.applied
  & (cmd.kind = FLOW_WRITE | !FENCE_WAITS | !fenced_writes(cmd.flow))
==>
begin
  if cmd.kind = TOKEN_WRITE then
    post_event(TOKEN_DONE, cmd.flow, 0, TOKEN);
  else
    post_event(FLOW_DONE, cmd.flow, 0, TOKEN);
  end;
  cmd_busy := false;
  undefine cmd;
end;

-- SOFTWARE
ruleset f: flow_t do
  rule "software issues a command"
    !cmd_busy & !software[f].issued & event_count < EVENT_DEPTH
    & software[f].phase != IDLE & software[f].phase != RUNNING
    & (software[f].phase != TOKEN_SET | generation_free(f))
  ==>
  begin
    cmd_busy := true;
    undefine cmd;
    cmd.flow := f;
    cmd.applied := false;
    software[f].issued := true;
    switch software[f].phase
    case TOKEN_SET:
      cmd.kind := TOKEN_WRITE;
      cmd.entry.valid := true;
      cmd.entry.gen := (software[f].gen + 1) % GEN_COUNT;
      cmd.entry.page := software[f].page;
    case TOKEN_CLEAR:
      cmd.kind := TOKEN_WRITE;
      cmd.entry.valid := false;
      cmd.entry.gen := 0;
      cmd.entry.page := 0;
    case FLOW_SET:
      -- Generation one below the sender's, waiting for a rollover, so stale
      -- packets and a lost first packet leave the flow where it is.
      cmd.kind := FLOW_WRITE;
      cmd.write_gen := true;
      cmd.gen := software[f].gen;
      cmd.enabled := true;
      cmd.diverting := true;
    case FLOW_CLEAR:
      cmd.kind := FLOW_WRITE;
      cmd.write_gen := false;
      cmd.enabled := false;
      cmd.diverting := false;
    end;
  end;

  rule "software starts a message"
    software[f].phase = IDLE
  ==>
  begin
    software[f].phase := TOKEN_SET;
    software[f].restart := false;
    software[f].page := 1 - software[f].page;
  end;

  rule "software ends the message"
    TEARDOWN & software[f].phase = RUNNING
  ==>
  begin
    undefine mailbox[f];
    mailbox[f].order := STOP;
    software[f].phase := TOKEN_CLEAR;
  end;
end;

rule "software reads an event"
  event_count > 0
==>
var
  e: event_t;
  f: flow_t;
begin
  e := events[0];
  f := e.flow;
  pop_event();
  alias sw: software[f] do
    if e.kind = TOKEN_DONE | e.kind = FLOW_DONE then
      assert sw.issued "completion with no command outstanding";
      sw.issued := false;
      switch sw.phase
      case TOKEN_SET:
        assert e.kind = TOKEN_DONE "flow completion for a token write";
        sw.seen.valid := true;
        sw.seen.gen := (sw.gen + 1) % GEN_COUNT;
        sw.seen.page := sw.page;
        if RESTART_WRITES_FLOW | !sw.restart then
          sw.phase := FLOW_SET;
        else
          sw.gen := (sw.gen + 1) % GEN_COUNT;
          undefine mailbox[f];
          mailbox[f].order := GO;
          mailbox[f].gen := sw.gen;
          last_placed[f].valid := false;
          undefine last_placed[f].gen;
          undefine last_placed[f].seq;
          sw.phase := RUNNING;
        end;
      case FLOW_SET:
        assert e.kind = FLOW_DONE "token completion for a flow write";
        sw.gen := (sw.gen + 1) % GEN_COUNT;
        undefine mailbox[f];
        mailbox[f].order := GO;
        mailbox[f].gen := sw.gen;
        last_placed[f].valid := false;
        undefine last_placed[f].gen;
        undefine last_placed[f].seq;
        sw.phase := RUNNING;
      case TOKEN_CLEAR:
        assert e.kind = TOKEN_DONE "flow completion for a token write";
        sw.seen.valid := false;
        sw.seen.gen := 0;
        sw.seen.page := 0;
        sw.phase := FLOW_CLEAR;
      case FLOW_CLEAR:
        assert e.kind = FLOW_DONE "token completion for a flow write";
        sw.phase := IDLE;
      else
        error "completion in a phase that issued no command";
      end;
    else
      if e.kind = EAGER then
        ring_used := ring_used - 1;
      end;
      cover "notice of an earlier generation" sw.phase = RUNNING & e.gen != sw.gen;
      if sw.phase = RUNNING & e.gen = sw.gen then
        switch e.reason
        case FLOW_SEQUENCE:
          sw.phase := TOKEN_SET;
          sw.restart := true;
        case FLOW_DIVERTING, RING_FULL:
          if RESTART_ON_ANY_FAILURE then
            sw.phase := TOKEN_SET;
            sw.restart := true;
          end;
        else
          error "token or disabled-flow notice for the running generation";
        end;
      end;
    end;
  end;
end;

-- PROPERTIES
liveness "every flow can still place a packet directly"
  !CHECK_LIVENESS | forall f: flow_t do last_direct[f] end;
