const
  -- SEEDED FAULTS
  NO_BYPASS : 1;
  BYPASS_ON_BANK_MATCH : 2;
  FILL_OVERRULES_WRITE : 3;
  SUMMARY_ON_FILLS_ONLY : 4;
  WALK_SKIPS_ABSENT_LINE : 5;
  BYPASS_PASSES_RECOUNT : 6;
  NEWLY_SET_FROM_SRAM : 7;
  EVENT_PASSES_FILL : 8;
  MERGE_PASSES_SET : 9;
  MERGE_INTO_GRANTED : 10;
  MERGE_SKIPS_HEAD : 11;
  RECOUNT_BEFORE_DRAIN : 12;
  RECOUNT_PASSES_CLEAR : 13;
  IGNORES_AGE : 14;
  OLDEST_ANY_BANK : 15;
  MERGE_INTO_EVERY_STAGE : 16;
  RECOUNT_CLEAR_HOLDS_BANKS : 17;
  FAULT : 0;              -- one of the above for make model-bad, 0 is the design

  -- SIZE
  BANKS : 2;
  LINES : 2;              -- lines of the recounted page
  WALK_WORDS : 4;         -- words 0 to 3 on the recounted page, 4 and 5 on the other
  WORDS : 6;
  BITS : 2;               -- IDs per word
  RECOUNT_WAIT : 3;       -- cycles the recount may be refused a bank
  FILL_WAIT : 1;
  EVENTS : 3;             -- events sent in one run
  EVENT_WAIT : 8;
  QUEUE : 2;              -- read-modify-write places
  DRAIN : false;          -- events only ahead of the recount command, which waits for them

type
  bank_t : 0..BANKS-1;
  line_t : 0..LINES-1;
  addr_t : 0..LINES;      -- bank address, LINES for the other page
  word_t : 0..WORDS-1;
  walk_t : 0..WALK_WORDS;
  bit_t : 0..BITS-1;
  check_t : 0..WORDS-WALK_WORDS-1;
  prio_t : 0..3;
  place_t : 0..QUEUE-1;
  count_t : 0..QUEUE;
  data_t : array [bit_t] of boolean;
  kind_t : enum { EVENT, WALK_READ, RESULT, CHECK };
  recount_t : enum { BEFORE, DRAINING, WALKING, RESULT_READ, RESULT_WRITE, FINISHED };

  op_t : record
    valid : boolean;
    kind : kind_t;
    word : word_t;
    mask : data_t;        -- EVENT and RESULT
    set : boolean;        -- EVENT
  end;

  bypass_t : record
    valid : boolean;
    word : word_t;
    data : data_t;
  end;

  rmw_t : record
    valid : boolean;
    word : word_t;
    mask : data_t;
    set : boolean;
    older : array [place_t] of boolean;   -- places that arrived before this one
  end;

  fill_t : record
    valid : boolean;
    line : line_t;
  end;

  best_t : record
    valid : boolean;
    word : word_t;
    bit : bit_t;
  end;

var
  -- BANKS AND TABLES
  bank : array [bank_t] of array [addr_t] of data_t;
  dout : array [bank_t] of data_t;        -- SRAM output, held until the next read
  present : array [line_t] of boolean;
  dirty : array [addr_t] of boolean;
  summary : array [word_t] of boolean;
  check : array [check_t] of boolean;

  -- PIPELINE
  stage2 : array [bank_t] of op_t;
  bypass : array [bank_t] of bypass_t;
  queue : array [place_t] of rmw_t;
  fill : fill_t;
  fill_sent : array [line_t] of boolean;
  events : 0..EVENTS;

  -- RECOUNT
  recount : recount_t;
  next_word : walk_t;
  best : best_t;

  -- WAITS
  recount_wait : 0..RECOUNT_WAIT + 1;
  event_wait : array [bank_t] of 0..EVENT_WAIT + 1;
  fill_wait : 0..FILL_WAIT + 1;

  -- REFERENCE
  memory : array [word_t] of data_t;
  word_ref : array [word_t] of data_t;
  check_ref : array [check_t] of boolean;
  set_seen : array [word_t] of boolean;   -- a set of the word has arrived

-- LAYOUT AND CONFIGURATION

function bank_of(w : word_t) : bank_t;
begin
  return w % BANKS;
end;

function addr_of(w : word_t) : addr_t;
begin
  if w < WALK_WORDS then return w / BANKS; else return LINES; end;
end;

function line_present(w : word_t) : boolean;
begin
  if w < WALK_WORDS then return present[w / BANKS]; else return true; end;
end;

function enabled(w : word_t; i : bit_t) : boolean;
begin
  return !(w = 1 & i = 0) & !(w = 3 & i = 1);
end;

-- lower value wins, then lower word and bit
function priority(w : word_t; i : bit_t) : prio_t;
begin
  switch w * BITS + i
  case 0: return 2;
  case 1: return 1;
  case 3: return 1;
  case 4: return 0;
  case 5: return 3;
  case 6: return 1;
  else return 3;
  end;
end;

function beats(w : word_t; i : bit_t; v : word_t; j : bit_t) : boolean;
begin
  if priority(w, i) != priority(v, j) then return priority(w, i) < priority(v, j); end;
  return w * BITS + i < v * BITS + j;
end;

function nonzero(d : data_t) : boolean;
begin
  return exists i : bit_t do d[i] end;
end;

function apply(d : data_t; mask : data_t; value : boolean) : data_t;
var result : data_t;
begin
  for j : bit_t do
    if mask[j] then result[j] := value; else result[j] := d[j]; end;
  end;
  return result;
end;

function places() : count_t;
var n : count_t;
begin
  n := 0;
  for k : place_t do
    if queue[k].valid then n := n + 1; end;
  end;
  return n;
end;

function set_queued(w : word_t) : boolean;
begin
  return exists k : place_t do queue[k].valid & queue[k].set & queue[k].word = w end;
end;

function writing(w : word_t) : boolean;
begin
  return stage2[bank_of(w)].valid & stage2[bank_of(w)].word = w
         & (stage2[bank_of(w)].kind = EVENT | stage2[bank_of(w)].kind = RESULT);
end;

function settled(w : word_t) : boolean;
begin
  return !writing(w) & !exists k : place_t do queue[k].valid & queue[k].word = w end;
end;

-- places of the word that arrived before place k
function ahead_of(k : place_t) : count_t;
var n : count_t;
begin
  n := 0;
  for l : place_t do
    if queue[l].valid & queue[l].word = queue[k].word & queue[k].older[l] then n := n + 1; end;
  end;
  return n;
end;

-- the word equals the reference once stage 2 and the queued places have written it
function replays_to_reference(w : word_t; d : data_t) : boolean;
var result : data_t;
begin
  result := d;
  if writing(w) & stage2[bank_of(w)].kind = EVENT then
    result := apply(result, stage2[bank_of(w)].mask, stage2[bank_of(w)].set);
  end;
  for position : place_t do
    for k : place_t do
      if queue[k].valid & queue[k].word = w then
        if ahead_of(k) = position then
          result := apply(result, queue[k].mask, queue[k].set);
        end;
      end;
    end;
  end;
  return result = word_ref[w];
end;

function has_place(x : bank_t) : boolean;
begin
  return exists k : place_t do queue[k].valid & bank_of(queue[k].word) = x end;
end;

-- the place that bank x takes next, QUEUE when it has none
function head_of(x : bank_t) : count_t;
var pick : count_t;
begin
  pick := QUEUE;
  if !has_place(x) then return pick; end;
  for k : place_t do
    if pick = QUEUE & queue[k].valid then
      if FAULT = OLDEST_ANY_BANK then
        if !exists l : place_t do queue[l].valid & queue[k].older[l] end then pick := k; end;
      elsif bank_of(queue[k].word) = x then
        if FAULT = IGNORES_AGE
           | !exists l : place_t do
               queue[l].valid & bank_of(queue[l].word) = x & queue[k].older[l] end then
          pick := k;
        end;
      end;
    end;
  end;
  return pick;
end;

function walk_pending(w : word_t) : boolean;
begin
  if FAULT = WALK_SKIPS_ABSENT_LINE then return summary[w]; end;
  return summary[w] | !line_present(w);
end;

-- REFERENCE RESULT

function best_ref_valid() : boolean;
begin
  return exists w : word_t do exists i : bit_t do
    w < WALK_WORDS & word_ref[w][i] & enabled(w, i) end end;
end;

function is_best_ref(w : word_t; i : bit_t) : boolean;
begin
  if !word_ref[w][i] | !enabled(w, i) then return false; end;
  return forall v : word_t do forall j : bit_t do
    v >= WALK_WORDS | !word_ref[v][j] | !enabled(v, j) | v = w & j = i | beats(w, i, v, j)
  end end;
end;

-- START

-- Clears cut the recounted page down to any subset, so its words start full or empty.
ruleset d0 : boolean; d1 : boolean; d2 : boolean; d3 : boolean; p0 : boolean; p1 : boolean do
  startstate "page slot allocated"
  begin
    for w : word_t do
      for j : bit_t do
        switch w
        case 0: memory[w][j] := d0;
        case 1: memory[w][j] := d1;
        case 2: memory[w][j] := d2;
        case 3: memory[w][j] := d3;
        else memory[w][j] := false;
        end;
      end;
      word_ref[w] := memory[w];
      set_seen[w] := false;
    end;
    present[0] := p0;
    present[1] := p1;

    undefine bank;
    for w : word_t do
      if line_present(w) then
        bank[bank_of(w)][addr_of(w)] := memory[w];
        summary[w] := nonzero(memory[w]);
      else
        summary[w] := false;
      end;
    end;
    for a : addr_t do dirty[a] := false; end;
    for c : check_t do
      check[c] := false;
      check_ref[c] := false;
    end;

    undefine dout;
    for b : bank_t do
      undefine stage2[b];
      stage2[b].valid := false;
      undefine bypass[b];
      bypass[b].valid := false;
    end;
    for k : place_t do
      undefine queue[k];
      queue[k].valid := false;
    end;
    undefine fill;
    fill.valid := false;
    for l : line_t do fill_sent[l] := false; end;

    recount := DRAIN ? BEFORE : WALKING;
    next_word := 0;
    undefine best;
    best.valid := false;
    events := EVENTS;
    recount_wait := 0;
    for x : bank_t do event_wait[x] := 0; end;
    fill_wait := 0;
  end;
end;

-- ONE CLOCK CYCLE

-- a new event from the event pipe (word, bit and set) and an AXI fill beat (line)
ruleset new_valid : boolean; new_word : word_t; new_bit : bit_t; new_set : boolean;
        fill_valid : boolean; fill_line : line_t do
  rule "clock"
    (new_valid & events > 0 & (DRAIN ? recount = BEFORE & new_word < WALK_WORDS : recount != FINISHED)
     | !new_valid & new_word = 0 & new_bit = 0 & !new_set)
    & (new_valid & new_word < WALK_WORDS & recount != BEFORE -> !new_set & recount != WALKING)
    & (fill_valid | fill_line = 0)
    & (fill_valid -> !present[fill_line] & !fill_sent[fill_line])
  ==>
  var writer : array [bank_t] of boolean;  -- stage 2 owns the bank this cycle
  var writes : array [bank_t] of boolean;
  var reads : array [bank_t] of boolean;
  var recount_wants : array [bank_t] of boolean;
  var granted : array [bank_t] of op_t;
  var written : array [bank_t] of bypass_t;
  var data_in : data_t;
  var merged : data_t;
  var before : data_t;                      -- bank word ahead of the write
  var newly : boolean;
  var fill_go : boolean;
  var fill_waits : boolean;
  var head : array [bank_t] of count_t;   -- the place each bank takes next
  var taken : array [bank_t] of boolean;
  var held : array [bank_t] of boolean;   -- the bank has a reason of its own to wait
  var into : array [place_t] of boolean;  -- places the new clear merges into
  var clearing : boolean;                 -- the recount clear asks for its bank
  var beside_clear : boolean;
  var passed : boolean;                   -- a bank grants past an older place of another
  var blocked : boolean;
  var checking : boolean;
  var walk_word : walk_t;
  var merging : boolean;
  var forwarded : boolean;
  var free : count_t;
  var accepted : boolean;
  var b : bank_t;
  var a : addr_t;
  var w : word_t;
  begin
    for x : bank_t do
      writer[x] := stage2[x].valid & (stage2[x].kind = EVENT | stage2[x].kind = RESULT);
      writes[x] := false;
      reads[x] := false;
      recount_wants[x] := false;
      undefine granted[x];
      granted[x].valid := false;
      undefine written[x];
      written[x].valid := false;
    end;

    -- FILL GRANT
    -- A waiting fill takes both banks in the first cycle that stage 2 writes neither.
    fill_go := fill.valid & (!writer[0] & !writer[1] | FAULT = FILL_OVERRULES_WRITE);
    fill_waits := fill.valid & !fill_go;

    -- STAGE 2: MERGE, WRITE, SELECT
    for x : bank_t do
      if stage2[x].valid then
        w := stage2[x].word;
        a := addr_of(w);
        if FAULT = NO_BYPASS then
          data_in := dout[x];
        elsif bypass[x].valid & bypass[x].word = w then
          data_in := bypass[x].data;
        else
          data_in := dout[x];
        end;

        switch stage2[x].kind
        case EVENT:
          before := bank[x][a];
          merged := apply(data_in, stage2[x].mask, stage2[x].set);
          newly := false;
          for j : bit_t do
            if stage2[x].mask[j] then
              if FAULT = NEWLY_SET_FROM_SRAM then
                newly := newly | stage2[x].set & !dout[x][j];
              else
                newly := newly | stage2[x].set & !data_in[j];
              end;
            end;
          end;
          if !fill_go then bank[x][a] := merged; end;
          writes[x] := true;
          written[x].valid := true;
          written[x].word := w;
          written[x].data := merged;
          dirty[a] := true;
          if FAULT != SUMMARY_ON_FILLS_ONLY then summary[w] := nonzero(merged); end;
          if w >= WALK_WORDS then
            if newly then check[w - WALK_WORDS] := true; end;
            if !nonzero(merged) then check[w - WALK_WORDS] := false; end;

            -- reference, from the bank word before this write
            for j : bit_t do
              if stage2[x].mask[j] & stage2[x].set & !before[j] then
                check_ref[w - WALK_WORDS] := true;
              end;
            end;
            if !nonzero(apply(before, stage2[x].mask, stage2[x].set)) then
              check_ref[w - WALK_WORDS] := false;
            end;
          end;

        case WALK_READ:
          for j : bit_t do
            if data_in[j] & enabled(w, j) then
              if !best.valid then
                best.valid := true;
                best.word := w;
                best.bit := j;
              elsif beats(w, j, best.word, best.bit) then
                best.word := w;
                best.bit := j;
              end;
            end;
          end;

        case RESULT:
          merged := apply(data_in, stage2[x].mask, false);
          if !fill_go then bank[x][a] := merged; end;
          writes[x] := true;
          written[x].valid := true;
          written[x].word := w;
          written[x].data := merged;
          dirty[a] := true;
          if FAULT != SUMMARY_ON_FILLS_ONLY then summary[w] := nonzero(merged); end;
          word_ref[w] := apply(word_ref[w], stage2[x].mask, false);
          recount := FINISHED;
          undefine best;
          best.valid := false;

        case CHECK:
          check[w - WALK_WORDS] := false;
          check_ref[w - WALK_WORDS] := false;
        end;
      end;
    end;

    -- FILL WRITE
    if fill_go then
      for x : bank_t do
        w := fill.line * BANKS + x;
        bank[x][fill.line] := memory[w];
        writes[x] := true;
        written[x].valid := false;
        summary[w] := nonzero(memory[w]);
      end;
      present[fill.line] := true;
      dirty[fill.line] := false;
      fill.valid := false;
      undefine fill.line;
    end;

    -- RECOUNT START
    -- The command waits until no event is queued or in stage 2, so the walk sees every
    -- older clear.
    if recount = DRAINING then
      if places() = 0 & !writer[0] & !writer[1]
         | FAULT = RECOUNT_BEFORE_DRAIN
         | FAULT = RECOUNT_PASSES_CLEAR & !exists k : place_t do queue[k].valid & queue[k].set end then
        recount := WALKING;
      end;
    end;

    -- RECOUNT READ
    clearing := false;
    walk_word := WALK_WORDS;
    if recount = WALKING then
      for v : word_t do
        if walk_word = WALK_WORDS & v < WALK_WORDS & v >= next_word then
          if walk_pending(v) then walk_word := v; end;
        end;
      end;
      -- the result is presented here, and events of its vPE may follow
      if walk_word = WALK_WORDS then
        if best.valid then
          assert word_ref[best.word][best.bit] "recount presents an ID cleared before it";
          assert is_best_ref(best.word, best.bit) "recount result is not the best enabled pending ID";
          recount := RESULT_READ;
        else
          assert !best_ref_valid() "recount ends with an enabled ID pending";
          recount := FINISHED;
        end;
      end;
    end;

    if recount = WALKING & walk_word < WALK_WORDS then
      if line_present(walk_word) then
        b := bank_of(walk_word);
        if !writes[b] & !fill_waits then
          cover "the walk reads in a cycle with no new event" !new_valid;
          reads[b] := true;
          granted[b].valid := true;
          granted[b].kind := WALK_READ;
          granted[b].word := walk_word;
          next_word := walk_word + 1;
        else
          recount_wants[b] := true;
        end;
      end;
    elsif recount = RESULT_READ then
      clearing := true;
      b := bank_of(best.word);
      if !writes[b] & !fill_waits then
        reads[b] := true;
        granted[b].valid := true;
        granted[b].kind := RESULT;
        granted[b].word := best.word;
        for j : bit_t do granted[b].mask[j] := j = best.bit; end;
        recount := RESULT_WRITE;
      else
        recount_wants[b] := true;
      end;
    end;
    if recount_wants[0] | recount_wants[1] then
      recount_wait := recount_wait + 1;
    else
      recount_wait := 0;
    end;

    -- EVENT GRANTS
    -- Every bank takes its oldest place. A place of the word that its stage 2 writes in
    -- this cycle needs no read and takes the bypass. The recount clear holds only its own
    -- bank, through recount_wants and reads.
    for x : bank_t do
      held[x] := fill_go | fill_waits | reads[x] | recount_wants[x] | writer[x];
      head[x] := head_of(x);
      taken[x] := false;
      if head[x] < QUEUE then
        blocked := reads[x] | fill_go | fill_waits & FAULT != EVENT_PASSES_FILL
                 | recount_wants[x] & !(FAULT = BYPASS_PASSES_RECOUNT & writes[x])
                 | clearing & FAULT = RECOUNT_CLEAR_HOLDS_BANKS;
        if !blocked then
          if !writes[x] then
            reads[x] := true;
            taken[x] := true;
          elsif written[x].valid then
            if written[x].word = queue[head[x]].word | FAULT = BYPASS_ON_BANK_MATCH then
              taken[x] := true;
              cover "an event takes the bypass register" true;
            end;
          end;
        end;
        if taken[x] then
          granted[x].valid := true;
          granted[x].kind := EVENT;
          granted[x].word := queue[head[x]].word;
          granted[x].mask := queue[head[x]].mask;
          granted[x].set := queue[head[x]].set;
          cover "a merged clear is granted"
            queue[head[x]].mask[0] & queue[head[x]].mask[1] & !queue[head[x]].set;
        end;
      end;
    end;

    for x : bank_t do
      assert taken[x] | held[x] | !has_place(x)
        "a bank with a place grants unless a fill, the recount or a write holds it";
    end;
    cover "two banks grant places in one cycle" taken[0] & taken[1];
    passed := false;
    for x : bank_t do
      for y : bank_t do
        if x != y & taken[x] & head[y] < QUEUE & !taken[y] then
          passed := passed | queue[head[x]].older[head[y]];
        end;
      end;
    end;
    cover "a younger place of one bank leaves before an older place of the other"
      passed | DRAIN;
    beside_clear := false;
    if clearing & !reads[bank_of(best.word)] then
      beside_clear := exists x : bank_t do taken[x] end;
    end;
    cover "a bank grants a place while the recount clear waits for the other"
      beside_clear | DRAIN;

    -- DOORBELL CHECK READ
    checking := false;
    for c : check_t do
      w := c + WALK_WORDS;
      b := bank_of(w);
      if check[c] & !checking & !reads[b] & !writes[b] & !recount_wants[b] & !fill_waits
         & !granted[b].valid then
        reads[b] := true;
        granted[b].valid := true;
        granted[b].kind := CHECK;
        granted[b].word := w;
        checking := true;
      end;
    end;

    -- SRAM READS
    -- The output holds until the next read, but only three faults use a held output,
    -- so the other runs drop it after one cycle to keep the state count down.
    for x : bank_t do
      if reads[x] then
        assert !writes[x] "bank read and written in one cycle";
        dout[x] := bank[x][addr_of(granted[x].word)];
      elsif FAULT != NO_BYPASS & FAULT != BYPASS_ON_BANK_MATCH & FAULT != NEWLY_SET_FROM_SRAM then
        undefine dout[x];
      end;
    end;

    -- REGISTERS
    for x : bank_t do
      stage2[x] := granted[x];
      bypass[x] := written[x];
    end;
    if fill_waits then
      fill_wait := fill_wait + 1;
    else
      fill_wait := 0;
    end;
    for x : bank_t do
      if head[x] < QUEUE & !taken[x] then
        event_wait[x] := event_wait[x] + 1;
      else
        event_wait[x] := 0;
      end;
    end;

    -- QUEUE MERGE
    -- A clear joins every queued clear of its word unless a set of that word is queued,
    -- which it would pass. When such a place is granted in this cycle, its mask is
    -- already in stage 2 of its bank, so the bit goes there too.
    merging := false;
    forwarded := false;
    for k : place_t do into[k] := false; end;
    if new_valid & !new_set & line_present(new_word) then
      b := bank_of(new_word);
      for k : place_t do
        if queue[k].valid & !queue[k].set & queue[k].word = new_word
           & (head[b] != k | FAULT != MERGE_SKIPS_HEAD) then
          into[k] := true;
        end;
      end;
      if set_queued(new_word) then
        cover "a clear finds a set of its word queued" true;
        if head[b] < QUEUE then
          cover "a clear finds a set of its word queued and its clear granted"
            taken[b] & queue[head[b]].word = new_word & !queue[head[b]].set;
        end;
        if FAULT != MERGE_PASSES_SET then
          for k : place_t do into[k] := false; end;
        end;
      end;
      merging := exists k : place_t do into[k] end;
      if head[b] < QUEUE then
        forwarded := merging & taken[b] & into[head[b]];
      end;
      cover "a clear merges into the clear granted in this cycle" forwarded;
    end;

    -- QUEUE POP AND PUSH
    -- A merging clear needs no place. Any other event takes the lowest place that was
    -- free at the start of the cycle, so a place granted now is free only in the next.
    free := QUEUE;
    for k : place_t do
      if free = QUEUE & !queue[k].valid then free := k; end;
    end;
    accepted := new_valid & line_present(new_word) & (merging | free < QUEUE);
    if accepted & merging then
      cover "a clear merges into a queued clear" true;
      for k : place_t do
        if into[k] then queue[k].mask[new_bit] := true; end;
      end;
      if forwarded & FAULT != MERGE_INTO_GRANTED then
        for x : bank_t do
          if x = bank_of(new_word) | FAULT = MERGE_INTO_EVERY_STAGE & taken[x] then
            stage2[x].mask[new_bit] := true;
          end;
        end;
      end;
    end;
    for x : bank_t do
      if taken[x] & queue[head[x]].valid then
        undefine queue[head[x]];
        queue[head[x]].valid := false;
        for k : place_t do
          if queue[k].valid then queue[k].older[head[x]] := false; end;
        end;
      end;
    end;
    if accepted & !merging then
      queue[free].valid := true;
      queue[free].word := new_word;
      for j : bit_t do queue[free].mask[j] := j = new_bit; end;
      queue[free].set := new_set;
      for k : place_t do queue[free].older[k] := queue[k].valid & k != free; end;
    end;

    -- reference, in arrival order
    if accepted then
      events := events - 1;
      word_ref[new_word][new_bit] := new_set;
      if new_set then set_seen[new_word] := true; end;
    end;

    if fill_valid & !fill.valid then
      fill.valid := true;
      fill.line := fill_line;
      fill_sent[fill_line] := true;
    end;
  end;
end;

-- RECOUNT COMMAND
-- The command reaches the head of the ingress order between two cycles, and younger
-- events wait behind it.
rule "recount command"
  recount = BEFORE
==>
begin
  recount := DRAINING;
end;

-- PROPERTIES

invariant "banks hold the reference words"
  forall w : word_t do
    line_present(w) -> replays_to_reference(w, bank[bank_of(w)][addr_of(w)])
  end;

invariant "bypass register holds the reference word"
  forall x : bank_t do
    bypass[x].valid -> replays_to_reference(bypass[x].word, bypass[x].data)
  end;

invariant "summary is word non-zero or line not present"
  forall w : word_t do
    settled(w) ->
      (summary[w] | !line_present(w)) = (nonzero(word_ref[w]) | !line_present(w))
  end;

invariant "check bits follow the reference"
  forall c : check_t do check[c] = check_ref[c] end;

invariant "clean lines equal memory"
  forall w : word_t do
    line_present(w) & !dirty[addr_of(w)] -> bank[bank_of(w)][addr_of(w)] = memory[w]
  end;

invariant "one queued clear per word that gets only clears"
  forall k : place_t do forall l : place_t do
    k < l & queue[k].valid & queue[l].valid & !set_seen[queue[k].word]
    -> queue[k].word != queue[l].word
  end end;

invariant "recount is refused a bank at most three cycles running"
  recount_wait <= RECOUNT_WAIT;

invariant "a fill waits at most one cycle"
  fill_wait <= FILL_WAIT;

invariant "an event waits at most eight cycles"
  forall x : bank_t do event_wait[x] <= EVENT_WAIT end;

-- The bounds are reached. The drain run sends no event during the walk, so it reaches
-- neither of the first two.
cover "the recount is refused a bank three cycles running"
  recount_wait = RECOUNT_WAIT | DRAIN;

cover "an event waits eight cycles"
  DRAIN | exists x : bank_t do event_wait[x] = EVENT_WAIT end;

cover "a fill waits one cycle"
  fill_wait = FILL_WAIT;
