-- Record and level messages of one lane slot, one message at a time

const
  SIDES: 1;
  LEVELS: 2;
  HANDLES: 3;

  -- A level total must stay below TOTAL_LIMIT, which stands for 2^20.
  TOTAL_LIMIT: 4;

  -- A 2-bit epoch stands for the 12-bit one, so that it wraps after four joins.
  EPOCHS: 4;

  -- The book builder keeps no order resting through EPOCHS of our joins on its side.
  REST_LIMIT: true;

  -- Hold queue ahead to the true order of arrival. Off only to check the
  -- exact misread condition with REST_LIMIT off.
  QUEUE_CHECK: true;

type
  side_t: 0..SIDES-1;
  level_t: 0..LEVELS-1;
  handle_t: scalarset(HANDLES);
  amount_t: 0..TOTAL_LIMIT-1;
  sum_t: 0..2*TOTAL_LIMIT;
  epoch_t: 0..EPOCHS-1;
  joins_t: 0..EPOCHS;
  kind_t: enum { ADD, EXECUTE, REDUCE, DELETE, ORIGIN, RESERVED5, RESERVED6 };

  record_t: record
    valid: boolean;
    side: side_t;
    level: level_t;
    remaining: amount_t;
    own: boolean;
    epoch: epoch_t;
    behind: boolean;

    -- The two fields below are not in the hardware. They keep the true order
    -- of arrival: whether the record arrived after our current quote joined,
    -- and how many of our joins on its side it has rested through.
    after_join: boolean;
    joins: joins_t;
  end;

  quote_t: record
    valid: boolean;
    level: level_t;
    ahead: amount_t;
    size: amount_t;
    epoch: epoch_t;
  end;

  book_t: record
    records: array [handle_t] of record_t;
    quote: array [side_t] of quote_t;
    origin: array [side_t] of level_t;
    total: array [side_t] of array [level_t] of amount_t;
    changed: array [side_t] of boolean;
  end;

var
  book: book_t;

-- classification

function HardwareAhead(r: record_t; quote: quote_t): boolean;
begin
  return quote.valid & r.level = quote.level & !(r.behind & r.epoch = quote.epoch);
end;

function TrulyAhead(r: record_t; quote: quote_t): boolean;
begin
  return quote.valid & r.level = quote.level & !r.after_join;
end;

function Misread(r: record_t; quote: quote_t): boolean;
begin
  return quote.valid & r.level = quote.level & r.behind & r.joins = EPOCHS
         & r.epoch = quote.epoch;
end;

-- sums over records

function LevelSum(s: side_t; l: level_t): sum_t;
var sum: sum_t;
begin
  sum := 0;
  for h: handle_t do
    if book.records[h].valid & book.records[h].side = s & book.records[h].level = l then
      sum := sum + book.records[h].remaining;
    end;
  end;
  return sum;
end;

function AheadSum(s: side_t): sum_t;
var sum: sum_t;
begin
  sum := 0;
  for h: handle_t do
    if book.records[h].valid & book.records[h].side = s & !book.records[h].own
       & TrulyAhead(book.records[h], book.quote[s]) then
      sum := sum + book.records[h].remaining;
    end;
  end;
  return sum;
end;

function OwnCount(s: side_t): 0..HANDLES;
var count: 0..HANDLES;
begin
  count := 0;
  for h: handle_t do
    if book.records[h].valid & book.records[h].side = s & book.records[h].own then
      count := count + 1;
    end;
  end;
  return count;
end;

function RestLimitReached(s: side_t): boolean;
begin
  return exists h: handle_t do
    book.records[h].valid & book.records[h].side = s & book.records[h].joins = EPOCHS - 1
  end;
end;

-- state compare

function SameRecord(a: record_t; b: record_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.side = b.side & a.level = b.level & a.remaining = b.remaining & a.own = b.own
         & a.epoch = b.epoch & a.behind = b.behind & a.after_join = b.after_join
         & a.joins = b.joins;
end;

function SameQuote(a: quote_t; b: quote_t): boolean;
begin
  if a.valid != b.valid | a.epoch != b.epoch | a.ahead != b.ahead | a.size != b.size then
    return false;
  end;
  return !a.valid | a.level = b.level;
end;

function SameBook(a: book_t; b: book_t): boolean;
begin
  for h: handle_t do
    if !SameRecord(a.records[h], b.records[h]) then
      return false;
    end;
  end;
  for s: side_t do
    if !SameQuote(a.quote[s], b.quote[s]) | a.origin[s] != b.origin[s]
       | a.changed[s] != b.changed[s] then
      return false;
    end;
    for l: level_t do
      if a.total[s][l] != b.total[s][l] then
        return false;
      end;
    end;
  end;
  return true;
end;

-- message

-- The next values of the record, the total and the quote are built first and
-- written under their own enables, as the lane does, so that a rejected
-- message can be checked to leave everything as it was.
procedure Apply(var accepted: boolean; kind: kind_t; own: boolean; h: handle_t;
                s: side_t; l: level_t; quantity: amount_t);
var
  r: record_t;
  quote: quote_t;
  total: amount_t;
  next_record: record_t;
  next_quote: quote_t;
  next_total: sum_t;
  is_add: boolean;
  is_remove: boolean;
  ours: boolean;
  amount: amount_t;
  record_write: boolean;
  total_write: boolean;
  quote_write: boolean;
begin
  r := book.records[h];
  quote := book.quote[s];
  total := book.total[s][l];
  next_record := r;
  next_quote := quote;
  next_total := total;
  is_add := kind = ADD;
  is_remove := kind = EXECUTE | kind = REDUCE | kind = DELETE;

  -- accept
  switch kind
  case ADD:
    accepted := !r.valid & quantity > 0 & total + quantity < TOTAL_LIMIT
                & !(own & quote.valid);
  case EXECUTE, REDUCE:
    accepted := r.valid & r.side = s & r.level = l & quantity > 0
                & quantity <= r.remaining;
  case DELETE:
    accepted := r.valid & r.side = s & r.level = l;
  case ORIGIN:
    accepted := true;
  else
    accepted := false;
  endswitch;

  -- add
  if is_add & accepted then
    next_record.valid := true;
    next_record.side := s;
    next_record.level := l;
    next_record.remaining := quantity;
    next_record.own := own;
    next_record.joins := 0;
    next_total := total + quantity;
    if own then
      next_quote.valid := true;
      next_quote.level := l;
      next_quote.ahead := total;
      next_quote.size := quantity;
      next_quote.epoch := (quote.epoch + 1) % EPOCHS;
      next_record.epoch := next_quote.epoch;
      next_record.behind := false;
      next_record.after_join := false;
    else
      next_record.epoch := quote.epoch;
      next_record.behind := quote.valid & quote.level = l;
      next_record.after_join := quote.valid;
    end;
  end;

  -- execute, reduce, delete
  if is_remove & accepted then
    if kind = DELETE then
      amount := r.remaining;
    else
      amount := quantity;
    end;
    next_record.remaining := r.remaining - amount;
    next_total := total - amount;
    if next_record.remaining = 0 then
      undefine next_record;
      next_record.valid := false;
    end;

    ours := r.own & quote.valid & r.level = quote.level & r.epoch = quote.epoch;
    assert !r.own | ours "own record without its quote";
    if ours then
      assert amount <= quote.size "our size below our record";
      next_quote.size := quote.size - amount;
      assert (next_quote.size = 0) = (r.remaining = amount) "our size apart from our record";
      if next_quote.size = 0 then
        next_quote.valid := false;
        undefine next_quote.level;
        next_quote.ahead := 0;
      end;
    elsif HardwareAhead(r, quote) then
      assert amount <= quote.ahead "queue ahead clamped at 0";
      if amount > quote.ahead then
        next_quote.ahead := 0;
      else
        next_quote.ahead := quote.ahead - amount;
      end;
    end;
  end;

  -- commit
  record_write := accepted & (is_add | is_remove);
  total_write := accepted & (is_add | is_remove);
  quote_write := accepted & (is_add & own | is_remove);
  if record_write then
    book.records[h] := next_record;
  end;
  if total_write then
    book.total[s][l] := next_total;
  end;
  if quote_write then
    book.quote[s] := next_quote;
  end;
  if accepted & kind = ORIGIN then
    book.origin[s] := l;
  end;
  if accepted then
    book.changed[s] := book.quote[s].valid;
  end;

  -- true order
  if accepted & is_add & own then
    for other: handle_t do
      if other != h & book.records[other].valid & book.records[other].side = s then
        book.records[other].after_join := false;
        if book.records[other].joins < EPOCHS then
          book.records[other].joins := book.records[other].joins + 1;
        end;
      end;
    end;
  end;
end;

startstate
begin
  for h: handle_t do
    undefine book.records[h];
    book.records[h].valid := false;
  end;
  for s: side_t do
    undefine book.quote[s];
    book.quote[s].valid := false;
    book.quote[s].ahead := 0;
    book.quote[s].size := 0;
    book.quote[s].epoch := 0;
    book.origin[s] := 0;
    book.changed[s] := false;
    for l: level_t do
      book.total[s][l] := 0;
    end;
  end;
end;

procedure Receive(kind: kind_t; own: boolean; h: handle_t; s: side_t; l: level_t;
                  quantity: amount_t);
var
  before: book_t;
  accepted: boolean;
begin
  before := book;
  Apply(accepted, kind, own, h, s, l, quantity);
  if !accepted then
    assert SameBook(before, book) "rejected message changed the book";
  end;
end;

-- Every type reaches the lane in every state. Fields that a type does not
-- read (the quantity of a delete, the own bit of anything but an add) are
-- held at one value, and type 6 behaves as type 5.
ruleset own: boolean; h: handle_t; s: side_t; l: level_t; quantity: amount_t do
  rule "add"
    !(REST_LIMIT & own & !book.quote[s].valid & !book.records[h].valid & quantity > 0
      & book.total[s][l] + quantity < TOTAL_LIMIT & RestLimitReached(s))
  ==>
  begin
    Receive(ADD, own, h, s, l, quantity);
  end;
end;

ruleset kind: kind_t; h: handle_t; s: side_t; l: level_t; quantity: amount_t do
  rule "execute or reduce"
    kind = EXECUTE | kind = REDUCE
  ==>
  begin
    Receive(kind, false, h, s, l, quantity);
  end;
end;

ruleset h: handle_t; s: side_t; l: level_t do
  rule "delete"
  begin
    Receive(DELETE, false, h, s, l, 0);
  end;

  rule "origin"
  begin
    Receive(ORIGIN, false, h, s, l, 0);
  end;

  rule "reserved"
  begin
    Receive(RESERVED5, false, h, s, l, 0);
  end;
end;

ruleset s: side_t do
  rule "send update"
    book.changed[s]
  ==>
  begin
    assert book.quote[s].valid "update without a quote";
    book.changed[s] := false;
  end;
end;

-- properties

invariant "level total"
  forall s: side_t do forall l: level_t do
    book.total[s][l] = LevelSum(s, l)
  end end;

invariant "our size"
  forall s: side_t do
    book.quote[s].valid
      -> OwnCount(s) = 1
         & exists h: handle_t do
             book.records[h].valid & book.records[h].side = s & book.records[h].own
             & book.records[h].level = book.quote[s].level
             & book.records[h].epoch = book.quote[s].epoch
             & book.records[h].remaining = book.quote[s].size
           end
  end;

invariant "no quote"
  forall s: side_t do
    !book.quote[s].valid
      -> OwnCount(s) = 0 & book.quote[s].ahead = 0 & book.quote[s].size = 0
  end;

invariant "queue ahead"
  QUEUE_CHECK
  -> forall s: side_t do
       book.quote[s].valid -> book.quote[s].ahead = AheadSum(s)
     end;

invariant "misread only after a wrap"
  forall h: handle_t do
    book.records[h].valid & !book.records[h].own
    -> ((HardwareAhead(book.records[h], book.quote[book.records[h].side])
         != TrulyAhead(book.records[h], book.quote[book.records[h].side]))
        = Misread(book.records[h], book.quote[book.records[h].side]))
  end;

invariant "change flag"
  forall s: side_t do
    book.changed[s] -> book.quote[s].valid
  end;

liveness "book drains"
  (forall h: handle_t do !book.records[h].valid end)
  & (forall s: side_t do !book.quote[s].valid end);
