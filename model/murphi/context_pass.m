-- Context SRAM of two cameras with pass sequences and AHB accesses, cycle by cycle.

const
  -- Design choices. The adopted values are true, false and true, and every other value is a
  -- rejected choice with a known counterexample.
  AHB_BETWEEN: true;      -- AHB accesses start only between pass sequences
  COPY_AT_LINE0: false;   -- copy the shadow settings at the pass of line 0 instead of the pass that outputs row 0
  SHADOW_BYPASS: true;    -- the pass that copies takes its settings from the shadow word just read

type
  camera_t: scalarset(2);
  half_t: enum { ACTIVE, SHADOW };
  line_t: 0..1;           -- two lines a frame
  frame_t: 0..1;
  value_t: 0..1;          -- a gain
  rows_t: 0..1;           -- ROWS modulo 2
  history_t: 0..2;
  step_t: enum { INIT, IDLE, PASS_SHADOW, PASS_CHECK, PASS_BUILD, PASS_SAVE, REG_WAIT, REG_DATA, REG_SAVE };
  kind_t: enum { WRITE_GAIN, READ_ROWS };

  word_rec: record        -- the active word holds all fields, the shadow word the gain only
    gain: value_t;
    rows: rows_t;
    history: history_t;
    line: line_t;         -- undefined while history is 0
    frame: frame_t;
  end;

  request_rec: record
    valid: boolean;
    camera: camera_t;
    flush: boolean;
    line: line_t;
    frame: frame_t;
    lost: boolean;
  end;

  descriptor_rec: record
    valid: boolean;
    camera: camera_t;
    output: boolean;
    row: line_t;
    frame: frame_t;
    sof: boolean;
    gain: value_t;
  end;

  access_rec: record
    valid: boolean;
    kind: kind_t;
    camera: camera_t;
    value: value_t;
  end;

  out_rec: record
    valid: boolean;
    frame: frame_t;
    row: line_t;
  end;

  source_rec: record      -- next line of a camera
    line: line_t;
    frame: frame_t;
    can_flush: boolean;
  end;

var
  memory: array [camera_t] of array [half_t] of word_rec;
  read_data: word_rec;    -- valid in the cycle after a read only
  init_left: array [camera_t] of 0..2;

  step: step_t;
  request: request_rec;   -- granted pass waiting for its sequence
  work: request_rec;
  word_q: word_rec;
  shadow_q: word_rec;
  check_output: boolean;
  save_word: word_rec;
  descriptor: descriptor_rec;

  access: access_rec;     -- AHB access waiting or in progress
  access_step: step_t;    -- IDLE, or its step when it may run beside a sequence
  access_word: word_rec;

  source: array [camera_t] of source_rec;
  drain: boolean;

  -- reference values kept by the checker
  ref_shadow: array [camera_t] of value_t;
  ref_active: array [camera_t] of value_t;
  ref_rows: array [camera_t] of rows_t;      -- rows counted by the passes that have started
  ref_last: array [camera_t] of out_rec;

function state_word(w: word_rec; h: history_t; l: line_t; f: frame_t): word_rec;
var
  n: word_rec;
begin
  n := w;
  n.history := h;
  if h > 0 then
    n.line := l;
    n.frame := f;
  else
    undefine n.line;
    undefine n.frame;
  end;
  return n;
end;

function default_word(h: half_t): word_rec;
var
  w: word_rec;
begin
  undefine w;
  w.gain := 0;
  if h = ACTIVE then
    w.rows := 0;
    w.history := 0;
  end;
  return w;
end;

-- SRAM PORT
-- One access a cycle. A read's data is valid in the next cycle only.
procedure sram_read(c: camera_t; h: half_t; var used: boolean; var next_data: word_rec);
begin
  assert !used "two accesses to the context SRAM in one cycle";
  used := true;
  next_data := memory[c][h];
end;

procedure sram_write(c: camera_t; h: half_t; w: word_rec; var used: boolean);
begin
  assert !used "two accesses to the context SRAM in one cycle";
  used := true;
  memory[c][h] := w;
end;

-- COMPUTE
-- Descriptor and saved word from the restored words.
procedure build();
var
  continuous: boolean;
  copy: boolean;
  h: history_t;
  c: camera_t;
begin
  c := work.camera;
  h := word_q.history;
  save_word := word_q;
  undefine descriptor;
  descriptor.valid := true;
  descriptor.camera := c;
  descriptor.output := false;

  if work.flush then
    if h > 0 then
      descriptor.output := true;
      descriptor.row := word_q.line;
      descriptor.frame := word_q.frame;
    end;
    save_word := state_word(save_word, 0, 0, 0);
  else
    continuous := !work.lost & h > 0;
    if continuous then
      continuous := (work.frame = word_q.frame & work.line = word_q.line + 1) |
                    (work.line = 0 & work.frame = (word_q.frame + 1) % 2);
    end;
    if continuous then
      descriptor.output := true;
      if work.line > 0 then
        descriptor.row := work.line - 1;
        descriptor.frame := work.frame;
      else
        descriptor.row := word_q.line;
        descriptor.frame := word_q.frame;
      end;
      if h < 2 then
        h := h + 1;
      end;
      save_word := state_word(save_word, h, work.line, work.frame);
    else
      save_word := state_word(save_word, 1, work.line, work.frame);
    end;
  end;

  descriptor.sof := descriptor.output & descriptor.row = 0;
  if descriptor.output then
    save_word.rows := (word_q.rows + 1) % 2;
    ref_rows[c] := save_word.rows;
  end;

  if COPY_AT_LINE0 then
    copy := !work.flush & work.line = 0;
  else
    copy := descriptor.sof & !work.flush;
  end;
  if copy then
    save_word.gain := shadow_q.gain;
  end;
  if copy & SHADOW_BYPASS then
    descriptor.gain := shadow_q.gain;
  else
    descriptor.gain := word_q.gain;
  end;

  -- a flush with nothing to output is not handed over
  if !descriptor.output then
    undefine descriptor.gain;
    if work.flush then
      undefine descriptor;
      descriptor.valid := false;
    end;
  end;
end;

-- CHECKS ON A DESCRIPTOR
procedure check_descriptor();
var
  c: camera_t;
begin
  c := work.camera;
  if work.lost then
    undefine ref_last[c];
    ref_last[c].valid := false;
  end;
  if descriptor.valid then
    if descriptor.sof then
      ref_active[c] := shadow_q.gain;
    end;
    if descriptor.output then
      if descriptor.gain != ref_active[c] then
        error "a row uses settings of another frame";
      end;
      if ref_last[c].valid & ref_last[c].frame = descriptor.frame then
        if descriptor.row != ref_last[c].row + 1 then
          error "rows of a frame out of order";
        end;
      end;
      ref_last[c].valid := true;
      ref_last[c].frame := descriptor.frame;
      ref_last[c].row := descriptor.row;
    end;
  end;
  if work.flush then
    undefine ref_last[c];
    ref_last[c].valid := false;
  end;
end;

-- AHB ACCESS STEPS
procedure access_cycle(s: step_t; var used: boolean; var next_data: word_rec; var next_step: step_t);
var
  w: word_rec;
begin
  switch s
  case IDLE:
    if access.kind = WRITE_GAIN then
      sram_read(access.camera, SHADOW, used, next_data);
    else
      sram_read(access.camera, ACTIVE, used, next_data);
    end;
    next_step := REG_WAIT;
  case REG_WAIT:
    access_word := read_data;
    next_step := REG_DATA;
  case REG_DATA:
    if access.kind = READ_ROWS then
      if access_word.rows != ref_rows[access.camera] then
        error "ROWS read does not return the count of the last pass that has started";
      end;
      undefine access;
      access.valid := false;
      undefine access_word;
      next_step := IDLE;
    else
      next_step := REG_SAVE;
    end;
  case REG_SAVE:
    w := access_word;
    w.gain := access.value;
    sram_write(access.camera, SHADOW, w, used);
    ref_shadow[access.camera] := access.value;
    undefine access;
    access.valid := false;
    undefine access_word;
    next_step := IDLE;
  end;
end;

-- CYCLE
procedure cycle(pipe_ready: boolean);
var
  used: boolean;
  next_data: word_rec;
  next_step: step_t;
  next_access: step_t;
  start_pass: boolean;
  start_access: boolean;
  written: boolean;
begin
  used := false;
  undefine next_data;
  next_step := step;
  next_access := access_step;

  -- descriptor taken by the pipe
  if descriptor.valid & pipe_ready then
    undefine descriptor;
    descriptor.valid := false;
  end;

  start_pass := step = IDLE & access_step = IDLE & request.valid & !descriptor.valid;
  if AHB_BETWEEN then
    start_access := step = IDLE & access_step = IDLE & !start_pass & access.valid;
  else
    start_access := access_step = IDLE & !start_pass & access.valid &
                    (step = IDLE | step = PASS_CHECK | step = PASS_BUILD);
  end;

  switch step
  case INIT:
    written := false;
    for c: camera_t do
      for h: half_t do
        if !written & init_left[c] = (h = ACTIVE ? 2 : 1) then
          sram_write(c, h, default_word(h), used);
          init_left[c] := init_left[c] - 1;
          written := true;
        end;
      end;
    end;
    if forall c: camera_t do init_left[c] = 0 end then
      next_step := IDLE;
    end;
  case IDLE:
    if start_pass then
      work := request;
      undefine request;
      request.valid := false;
      sram_read(work.camera, ACTIVE, used, next_data);
      next_step := PASS_SHADOW;
    end;
  case PASS_SHADOW:
    word_q := read_data;
    if word_q.rows != ref_rows[work.camera] then
      error "restore missed a saved counter";
    end;
    sram_read(work.camera, SHADOW, used, next_data);
    next_step := PASS_CHECK;
  case PASS_CHECK:
    shadow_q := read_data;
    if shadow_q.gain != ref_shadow[work.camera] then
      error "restore missed a shadow write";
    end;
    next_step := PASS_BUILD;
  case PASS_BUILD:
    build();
    check_descriptor();
    next_step := PASS_SAVE;
  case PASS_SAVE:
    sram_write(work.camera, ACTIVE, save_word, used);
    undefine work;
    work.valid := false;
    undefine word_q;
    undefine shadow_q;
    undefine save_word;
    next_step := IDLE;
  end;

  if start_access | access_step != IDLE then
    access_cycle(access_step, used, next_data, next_access);
  end;

  step := next_step;
  access_step := next_access;
  read_data := next_data;
end;

-- SOURCES
procedure next_line(c: camera_t);
begin
  if source[c].line = 1 then
    source[c].line := 0;
    source[c].frame := (source[c].frame + 1) % 2;
  else
    source[c].line := 1;
  end;
end;

startstate "reset"
begin
  for c: camera_t do
    for h: half_t do
      undefine memory[c][h];
    end;
    init_left[c] := 2;
    source[c].line := 0;
    source[c].frame := 0;
    source[c].can_flush := false;
    ref_shadow[c] := 0;
    ref_active[c] := 0;
    ref_rows[c] := 0;
    undefine ref_last[c];
    ref_last[c].valid := false;
  end;
  undefine read_data;
  step := INIT;
  undefine request;
  request.valid := false;
  undefine work;
  work.valid := false;
  undefine word_q;
  undefine shadow_q;
  undefine check_output;
  undefine save_word;
  undefine descriptor;
  descriptor.valid := false;
  undefine access;
  access.valid := false;
  access_step := IDLE;
  undefine access_word;
  drain := false;
end;

-- INPUTS
-- Each rule is one cycle with one choice of new requests and of the pipe's ready.

ruleset pipe_ready: boolean do
  rule "cycle, no new request"
    !drain ==> begin cycle(pipe_ready); end;

  ruleset c: camera_t; lost: boolean do
    rule "cycle, grant a line"
      !drain & !request.valid
    ==>
    begin
      if lost then
        next_line(c);
      end;
      request.valid := true;
      request.camera := c;
      request.flush := false;
      request.line := source[c].line;
      request.frame := source[c].frame;
      request.lost := lost;
      next_line(c);
      source[c].can_flush := true;
      cycle(pipe_ready);
    end;
  end;

  ruleset c: camera_t do
    rule "cycle, grant a flush"
      !drain & !request.valid & source[c].line = 0 & source[c].can_flush
    ==>
    begin
      request.valid := true;
      request.camera := c;
      request.flush := true;
      undefine request.line;
      undefine request.frame;
      request.lost := false;
      source[c].can_flush := false;
      cycle(pipe_ready);
    end;
  end;

  -- a write always changes the gain, since writing the same value shows nothing
  ruleset c: camera_t; kind: kind_t do
    rule "cycle, new AHB access"
      !drain & !access.valid
    ==>
    begin
      access.valid := true;
      access.kind := kind;
      access.camera := c;
      if kind = READ_ROWS then
        undefine access.value;
      else
        access.value := 1 - ref_shadow[c];
      end;
      cycle(pipe_ready);
    end;
  end;
end;

-- A cycle with no new requests and the pipe ready. A state that this rule
-- leaves unchanged before all work is done is reported as a deadlock.
rule "drain cycle"
  drain & (step != IDLE | request.valid | access.valid | descriptor.valid)
==>
begin
  cycle(true);
end;

rule "stop inputs"
  !drain
==>
begin
  drain := true;
end;

rule "restart inputs"
  drain & step = IDLE & !request.valid & !access.valid & !descriptor.valid
==>
begin
  drain := false;
end;

invariant "shadow word holds the last AHB write"
  step != INIT & access_step = IDLE ->
  forall c: camera_t do memory[c][SHADOW].gain = ref_shadow[c] end;

invariant "active word holds the last saved count"
  step != INIT & step != PASS_SAVE ->
  forall c: camera_t do memory[c][ACTIVE].rows = ref_rows[c] end;
