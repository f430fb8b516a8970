-- SIZES
const
  FLOW_COUNT: 2;
  GEN_COUNT: 2;            -- generation modulo
  SEQ_COUNT: 3;            -- sequence modulo
  CREDIT_COUNT: 4;         -- link credits, 16 in the block
  WAIT_LIMIT: CREDIT_COUNT + 3;  -- longest wait for a read slot, tight at 4 credits

-- DESIGN CHOICES
-- run.sh turns each of these off in turn and expects a check to fail.
  UPDATE_HOLDS: true;      -- update register keeps its value between checks
  HOLD_CREDITS: true;      -- a waiting command holds back link credits
  WAIT_FOR_SLOT: true;     -- a header in a write slot waits one cycle

type
  flow_t: scalarset(FLOW_COUNT);
  gen_t: 0..GEN_COUNT-1;
  seq_t: 0..SEQ_COUNT-1;
  credit_t: 0..CREDIT_COUNT;
  wait_t: 0..WAIT_LIMIT;

  state_t: record
    seq: seq_t;
    gen: gen_t;
    enabled: boolean;
    diverting: boolean;
  end;

  -- Header fields and command values are chosen when the op reaches CHECK,
  -- because nothing before CHECK depends on them.
  op_kind_t: enum { PACKET, FLOW_WRITE, FLOW_READ };

  op_t: record
    kind: op_kind_t;
    flow: flow_t;
  end;

  fields_t: record
    gen: gen_t;
    seq: seq_t;
    write_seq: boolean;
    write_gen: boolean;
    write_mode: boolean;   -- enabled and diverting
    enabled: boolean;
    diverting: boolean;
  end;

  outcome_t: enum { DISCARD, PASS, FAIL_SEQUENCE, FAIL_DIVERTING, COMMAND };

  flit_t: enum { IDLE, PAYLOAD, HEADER };

var
  -- LINK
  need_payload: boolean;
  in_packet: boolean;
  credits_held: credit_t;

  -- PIPELINE
  read_slot: boolean;      -- slot toggle, read phase when true
  rx_valid: boolean;
  rx: op_t;
  held_valid: boolean;
  held: op_t;
  cmd_valid: boolean;
  cmd: op_t;
  cmd_busy: boolean;
  cmd_wait: wait_t;
  fetch_valid: boolean;    -- macro output belongs to a read of the cycle before
  fetch: op_t;
  rd_out: state_t;
  read_valid: boolean;
  read_op: op_t;
  read_data: state_t;
  upd_valid: boolean;
  upd_flow: flow_t;
  upd_data: state_t;
  wb_valid: boolean;       -- write-back in this cycle
  wb_command: boolean;
  chosen: boolean;         -- fields below are set for the op in CHECK
  fields: fields_t;

  -- MEMORY AND REFERENCE
  mem: array [flow_t] of state_t;
  ref: array [flow_t] of state_t;

-- FLOW CHECK
function check_outcome(st: state_t; kind: op_kind_t; values: fields_t): outcome_t;
begin
  if kind = FLOW_WRITE | kind = FLOW_READ then
    return COMMAND;
  end;
  if !st.enabled then
    return DISCARD;
  end;
  if values.gen = (st.gen + 1) % GEN_COUNT & values.seq = 0 then
    return PASS;
  end;
  if !st.diverting & values.gen = st.gen & values.seq = st.seq then
    return PASS;
  end;
  if st.diverting then
    return FAIL_DIVERTING;
  end;
  return FAIL_SEQUENCE;
end;

function check_update(st: state_t; kind: op_kind_t; values: fields_t): state_t;
var
  result: state_t;
begin
  result := st;
  if kind = FLOW_WRITE then
    if values.write_seq then
      result.seq := values.seq;
    end;
    if values.write_gen then
      result.gen := values.gen;
    end;
    if values.write_mode then
      result.enabled := values.enabled;
      result.diverting := values.diverting;
    end;
    return result;
  end;
  if kind != PACKET | !st.enabled then
    return result;
  end;
  if values.gen = (st.gen + 1) % GEN_COUNT & values.seq = 0 then
    result.gen := values.gen;
    result.seq := 1;
    result.diverting := false;
  elsif !st.diverting & values.gen = st.gen & values.seq = st.seq then
    result.seq := (st.seq + 1) % SEQ_COUNT;
  else
    result.diverting := true;
  end;
  return result;
end;

function writes_back(st: state_t; kind: op_kind_t): boolean;
begin
  return kind = FLOW_WRITE | (kind = PACKET & st.enabled);
end;

function make_fields(g: gen_t; s: seq_t; ws: boolean; wg: boolean; wm: boolean;
                     en: boolean; dv: boolean): fields_t;
var
  result: fields_t;
begin
  result.gen := g;
  result.seq := s;
  result.write_seq := ws;
  result.write_gen := wg;
  result.write_mode := wm;
  result.enabled := en;
  result.diverting := dv;
  return result;
end;

function ready(): boolean;
begin
  return chosen | !read_valid | read_op.kind = FLOW_READ;
end;

function pipeline_empty(): boolean;
begin
  return !rx_valid & !held_valid & !cmd_valid & !fetch_valid & !read_valid & !wb_valid;
end;

-- ONE CORE CYCLE
procedure cycle(flit: flit_t);
var
  read_now: boolean;
  lookup: op_t;
  granted: boolean;
  pre: state_t;
  expected: outcome_t;
  checked_wb: boolean;
  checked_command: boolean;
  next_upd_data: state_t;
  next_upd_flow: flow_t;
  next_held_valid: boolean;
  next_held: op_t;
begin
  -- MACRO PORT
  read_now := false;
  granted := false;
  undefine lookup;
  next_held_valid := held_valid;
  next_held := held;
  if read_slot then
    if held_valid then
      assert !rx_valid "two headers for one read slot";
      cover "header waits for a read slot" true;
      lookup := held;
      read_now := true;
      next_held_valid := false;
      undefine next_held;
    elsif rx_valid then
      lookup := rx;
      read_now := true;
    elsif cmd_valid then
      lookup := cmd;
      read_now := true;
      granted := true;
    end;
  elsif rx_valid then
    if WAIT_FOR_SLOT then
      assert !held_valid "header waits more than one cycle";
      next_held_valid := true;
      next_held := rx;
    else
      lookup := rx;
      read_now := true;
    end;
  end;
  assert !(read_now & wb_valid) "read and write-back in one cycle";

  -- CHECK
  checked_wb := false;
  checked_command := false;
  undefine next_upd_data;
  undefine next_upd_flow;
  if read_valid then
    cover "check takes the update register over older read data"
      upd_valid & upd_flow = read_op.flow & read_data != upd_data;
    cover "check after an update of another flow"
      upd_valid & upd_flow != read_op.flow;
    if upd_valid & upd_flow = read_op.flow then
      pre := upd_data;
    else
      pre := read_data;
    end;
    assert pre = ref[read_op.flow] "lost update: stale flow state at CHECK";
    expected := check_outcome(ref[read_op.flow], read_op.kind, fields);
    assert check_outcome(pre, read_op.kind, fields) = expected "outcome differs from the sequential reference";
    ref[read_op.flow] := check_update(ref[read_op.flow], read_op.kind, fields);
    if writes_back(pre, read_op.kind) then
      checked_wb := true;
      checked_command := read_op.kind = FLOW_WRITE;
      next_upd_flow := read_op.flow;
      next_upd_data := check_update(pre, read_op.kind, fields);
    end;
    if read_op.kind = FLOW_READ then
      cmd_busy := false;
    end;
  end;
  chosen := false;
  undefine fields;

  -- WRITE-BACK
  if wb_valid then
    mem[upd_flow] := upd_data;
    if wb_command then
      cmd_busy := false;
    end;
  end;

  -- READ REGISTER AND MACRO OUTPUT
  read_valid := fetch_valid;
  read_op := fetch;
  read_data := rd_out;
  fetch_valid := read_now;
  if read_now then
    fetch := lookup;
    rd_out := mem[lookup.flow];
  else
    undefine fetch;
    undefine rd_out;
  end;
  if !read_valid then
    undefine read_op;
    undefine read_data;
  end;

  -- UPDATE REGISTER
  wb_valid := checked_wb;
  wb_command := checked_command;
  if checked_wb then
    upd_valid := true;
    upd_flow := next_upd_flow;
    upd_data := next_upd_data;
  elsif !UPDATE_HOLDS then
    upd_valid := false;
    undefine upd_flow;
    undefine upd_data;
  end;

  -- COMMAND WAIT
  if granted then
    cover "flow command gets a slot after waiting" cmd_wait > 0;
    cmd_valid := false;
    undefine cmd;
    cmd_wait := 0;
  elsif cmd_valid then
    assert cmd_wait < WAIT_LIMIT "flow command waits too long for a read slot";
    cmd_wait := cmd_wait + 1;
  end;

  -- LINK
  if flit != IDLE & HOLD_CREDITS & cmd_valid then
    credits_held := credits_held + 1;
  elsif !(HOLD_CREDITS & cmd_valid) then
    credits_held := 0;
  end;
  held_valid := next_held_valid;
  held := next_held;
  rx_valid := flit = HEADER;
  undefine rx;
  if rx_valid then
    need_payload := true;
    in_packet := true;
    rx.kind := PACKET;
  elsif flit = PAYLOAD then
    need_payload := false;
  end;

  read_slot := !read_slot;
end;

-- RESET
startstate "reset"
begin
  need_payload := false;
  in_packet := false;
  credits_held := 0;
  read_slot := true;
  rx_valid := false;
  undefine rx;
  held_valid := false;
  undefine held;
  cmd_valid := false;
  undefine cmd;
  cmd_busy := false;
  cmd_wait := 0;
  fetch_valid := false;
  undefine fetch;
  undefine rd_out;
  read_valid := false;
  undefine read_op;
  undefine read_data;
  upd_valid := false;
  undefine upd_flow;
  undefine upd_data;
  wb_valid := false;
  wb_command := false;
  chosen := false;
  undefine fields;
  for f: flow_t do
    mem[f].seq := 0;
    mem[f].gen := 0;
    mem[f].enabled := false;
    mem[f].diverting := false;
  end;
  ref := mem;
end;

-- COMMAND ARRIVAL
ruleset f: flow_t; write: boolean do
  rule "flow command arrives"
    !cmd_busy
  ==>
  begin
    cmd_valid := true;
    cmd_busy := true;
    cmd_wait := 0;
    cmd.flow := f;
    if write then
      cmd.kind := FLOW_WRITE;
    else
      cmd.kind := FLOW_READ;
    end;
  end;
end;

-- FIELDS AT CHECK
ruleset g: gen_t; s: seq_t do
  rule "header fields"
    read_valid & !chosen & read_op.kind = PACKET
  ==>
  begin
    chosen := true;
    fields := make_fields(g, s, false, false, false, false, false);
  end;
end;

ruleset ws: boolean; wg: boolean; wm: boolean;
        g: gen_t; s: seq_t; en: boolean; dv: boolean do
  rule "flow write fields"
    read_valid & !chosen & read_op.kind = FLOW_WRITE
    & (ws | s = 0) & (wg | g = 0) & (wm | (!en & !dv))
  ==>
  begin
    chosen := true;
    fields := make_fields(g, s, ws, wg, wm, en, dv);
  end;
end;

-- CYCLES
rule "idle cycle"
  ready()
==>
begin
  cycle(IDLE);
end;

rule "payload cycle"
  ready() & in_packet & credits_held < CREDIT_COUNT
==>
begin
  cycle(PAYLOAD);
end;

ruleset f: flow_t do
  rule "header cycle"
    ready() & !need_payload & credits_held < CREDIT_COUNT
  ==>
  begin
    cycle(HEADER);
    rx.flow := f;
  end;
end;

-- PROPERTIES
invariant "memory matches the reference when the pipeline is empty"
  pipeline_empty() -> forall f: flow_t do mem[f] = ref[f] end;
