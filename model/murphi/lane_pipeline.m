-- Lane pipeline, one clock edge per rule, against the same messages applied in order

const
  LEVELS: 2;
  HANDLES: 2;
  TOTAL_LIMIT: 3;
  EPOCHS: 2;

  -- Messages carry quantity 1 only. With 2, every remove can be partial and
  -- the run takes about 22 minutes.
  QUANTITY: 1;

  -- Forwarding stages in front of the compute step. With 1, a read that meets
  -- the write of the message two ahead is used as it came from the SRAM.
  FORWARD_DEPTH: 2;

type
  level_t: 0..LEVELS-1;
  handle_t: scalarset(HANDLES);
  amount_t: 0..TOTAL_LIMIT-1;
  sum_t: 0..2*TOTAL_LIMIT;
  epoch_t: 0..EPOCHS-1;
  depth_t: 1..2;
  kind_t: enum { ADD, EXECUTE, DELETE };

  message_t: record
    valid: boolean;
    kind: kind_t;
    own: boolean;
    handle: handle_t;
    level: level_t;
    quantity: amount_t;
  end;

  record_t: record
    valid: boolean;
    level: level_t;
    remaining: amount_t;
    own: boolean;
    epoch: epoch_t;
    behind: boolean;
  end;

  quote_t: record
    valid: boolean;
    level: level_t;
    ahead: amount_t;
    size: amount_t;
    epoch: epoch_t;
  end;

  -- one pipeline stage: the message and the two words read for it
  stage_t: record
    message: message_t;
    word: record_t;
    word_x: boolean;
    total: amount_t;
    total_x: boolean;
  end;

  -- one write-back, kept for forwarding
  write_t: record
    record_valid: boolean;
    handle: handle_t;
    word: record_t;
    total_valid: boolean;
    level: level_t;
    total: amount_t;
  end;

  state_t: record
    records: array [handle_t] of record_t;
    totals: array [level_t] of amount_t;
    quote: quote_t;
  end;

var
  -- lane input register
  input: message_t;

  -- SRAM outputs after the read edge, then the data registers
  read: stage_t;
  data: stage_t;

  -- last two write-backs, newest first
  forward: array [depth_t] of write_t;

  -- both memories, for one slot and side
  records: array [handle_t] of record_t;
  totals: array [level_t] of amount_t;

  -- quote and ladder registers
  quote: quote_t;
  ladder: array [level_t] of amount_t;

  -- sequential reference
  reference: state_t;

-- message rules

procedure Compute(var accepted: boolean; var next_record: record_t; var next_total: amount_t;
                  var next_quote: quote_t; message: message_t; r: record_t;
                  total: amount_t; quote: quote_t);
var
  amount: amount_t;
  sum: sum_t;
begin
  next_record := r;
  next_total := total;
  next_quote := quote;

  switch message.kind
  case ADD:
    sum := total + message.quantity;
    accepted := !r.valid & sum < TOTAL_LIMIT & !(message.own & quote.valid);
  case EXECUTE:
    accepted := r.valid & r.level = message.level & message.quantity <= r.remaining;
  case DELETE:
    accepted := r.valid & r.level = message.level;
  endswitch;
  if !accepted then
    return;
  end;

  -- add
  if message.kind = ADD then
    next_record.valid := true;
    next_record.level := message.level;
    next_record.remaining := message.quantity;
    next_record.own := message.own;
    next_total := sum;
    if message.own then
      next_quote.valid := true;
      next_quote.level := message.level;
      next_quote.ahead := total;
      next_quote.size := message.quantity;
      next_quote.epoch := (quote.epoch + 1) % EPOCHS;
      next_record.epoch := next_quote.epoch;
      next_record.behind := false;
    else
      next_record.epoch := quote.epoch;
      next_record.behind := quote.valid & quote.level = message.level;
    end;
    return;
  end;

  -- execute, delete
  if message.kind = DELETE then
    amount := r.remaining;
  else
    amount := message.quantity;
  end;
  next_record.remaining := r.remaining - amount;
  next_total := total - amount;
  if next_record.remaining = 0 then
    undefine next_record;
    next_record.valid := false;
  end;
  if r.own & quote.valid & r.level = quote.level & r.epoch = quote.epoch then
    next_quote.size := quote.size - amount;
    if next_quote.size = 0 then
      next_quote.valid := false;
      undefine next_quote.level;
      next_quote.ahead := 0;
    end;
  elsif quote.valid & r.level = quote.level & !(r.behind & r.epoch = quote.epoch) then
    if amount > quote.ahead then
      next_quote.ahead := 0;
    else
      next_quote.ahead := quote.ahead - amount;
    end;
  end;
end;

-- compare

function SameRecord(a: record_t; b: record_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  return !a.valid
         | (a.level = b.level & a.remaining = b.remaining & a.own = b.own
            & a.epoch = b.epoch & a.behind = b.behind);
end;

function SameQuote(a: quote_t; b: quote_t): boolean;
begin
  if a.valid != b.valid | a.epoch != b.epoch | a.ahead != b.ahead | a.size != b.size then
    return false;
  end;
  return !a.valid | a.level = b.level;
end;

-- idle values

procedure ClearStage(var stage: stage_t);
begin
  undefine stage;
  stage.message.valid := false;
  stage.word_x := false;
  stage.total_x := false;
end;

procedure ClearWrite(var write: write_t);
begin
  undefine write;
  write.record_valid := false;
  write.total_valid := false;
end;

-- clock edge

procedure Edge(next_input: message_t);
var
  message: message_t;
  r: record_t;
  total: amount_t;
  accepted: boolean;
  next_record: record_t;
  next_total: amount_t;
  next_quote: quote_t;
  write: write_t;
  next_read: stage_t;
begin
  -- compute on the data registers, newest forward first
  message := data.message;
  ClearWrite(write);
  if message.valid then
    if forward[1].record_valid & forward[1].handle = message.handle then
      r := forward[1].word;
    elsif FORWARD_DEPTH = 2 & forward[2].record_valid & forward[2].handle = message.handle then
      r := forward[2].word;
    else
      assert !data.word_x "undefined record read used";
      r := data.word;
    end;
    if forward[1].total_valid & forward[1].level = message.level then
      total := forward[1].total;
    elsif FORWARD_DEPTH = 2 & forward[2].total_valid & forward[2].level = message.level then
      total := forward[2].total;
    else
      assert !data.total_x "undefined total read used";
      total := data.total;
    end;

    Compute(accepted, next_record, next_total, next_quote, message, r, total, quote);
    if accepted then
      write.record_valid := true;
      write.handle := message.handle;
      write.word := next_record;
      write.total_valid := true;
      write.level := message.level;
      write.total := next_total;
    end;
  end;

  -- SRAM read of the input register; a word written at this edge reads as X
  ClearStage(next_read);
  if input.valid then
    next_read.message := input;
    if write.record_valid & write.handle = input.handle then
      next_read.word_x := true;
    else
      next_read.word := records[input.handle];
    end;
    if write.total_valid & write.level = input.level then
      next_read.total_x := true;
    else
      next_read.total := totals[input.level];
    end;
  end;

  -- write-back
  if write.record_valid then
    records[write.handle] := write.word;
  end;
  if write.total_valid then
    totals[write.level] := write.total;
    ladder[write.level] := write.total;
  end;
  if message.valid & accepted then
    quote := next_quote;
  end;
  forward[2] := forward[1];
  forward[1] := write;

  -- sequential reference
  if message.valid then
    Compute(accepted, next_record, next_total, next_quote, message,
            reference.records[message.handle], reference.totals[message.level],
            reference.quote);
    if accepted then
      reference.records[message.handle] := next_record;
      reference.totals[message.level] := next_total;
      reference.quote := next_quote;
    end;
  end;

  -- advance
  data := read;
  read := next_read;
  input := next_input;
end;

startstate
begin
  undefine input;
  input.valid := false;
  ClearStage(read);
  ClearStage(data);
  for depth: depth_t do
    ClearWrite(forward[depth]);
  end;
  for h: handle_t do
    undefine records[h];
    records[h].valid := false;
  end;
  for l: level_t do
    totals[l] := 0;
    ladder[l] := 0;
  end;
  undefine quote;
  quote.valid := false;
  quote.ahead := 0;
  quote.size := 0;
  quote.epoch := 0;
  reference.records := records;
  reference.totals := totals;
  reference.quote := quote;
end;

-- One message or none enters at every edge. There is no stall.

rule "idle"
  true
==>
var
  next_input: message_t;
begin
  undefine next_input;
  next_input.valid := false;
  Edge(next_input);
end;

ruleset own: boolean; h: handle_t; l: level_t; quantity: 1..QUANTITY do
  rule "add"
  var
    next_input: message_t;
  begin
    next_input.valid := true;
    next_input.kind := ADD;
    next_input.own := own;
    next_input.handle := h;
    next_input.level := l;
    next_input.quantity := quantity;
    Edge(next_input);
  end;
end;

ruleset h: handle_t; l: level_t; quantity: 1..QUANTITY do
  rule "execute"
  var
    next_input: message_t;
  begin
    next_input.valid := true;
    next_input.kind := EXECUTE;
    next_input.own := false;
    next_input.handle := h;
    next_input.level := l;
    next_input.quantity := quantity;
    Edge(next_input);
  end;
end;

ruleset h: handle_t; l: level_t do
  rule "delete"
  var
    next_input: message_t;
  begin
    next_input.valid := true;
    next_input.kind := DELETE;
    next_input.own := false;
    next_input.handle := h;
    next_input.level := l;
    next_input.quantity := 0;
    Edge(next_input);
  end;
end;

-- properties

invariant "records match the reference"
  forall h: handle_t do SameRecord(records[h], reference.records[h]) end;

invariant "totals match the reference"
  forall l: level_t do totals[l] = reference.totals[l] & ladder[l] = reference.totals[l] end;

invariant "quote matches the reference"
  SameQuote(quote, reference.quote);
