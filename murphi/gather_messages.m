-- Gather protocol, message level: two lists, one bank, lines 1 and 2 on index 0, line 3 on index 1.

const
  CHUNKS: 3;        -- chunks per list
  EDGES: 1;         -- edges per chunk (a close record follows)
  QUEUE: 3;         -- gather queue entries, shared
  LIST_WORDS: 2;    -- edge list words per list
  FETCHES: 2;       -- fetch table entries

type
  List: 0..1;
  Line: 0..3;               -- 0 none
  Index: 0..1;
  Chunk: 0..CHUNKS-1;
  ChunkCount: 0..CHUNKS;
  Ctx: 0..1;
  Word: 0..3;
  WordCount: 0..4;
  Fetch: 0..FETCHES-1;
  QueuePos: 0..QUEUE-1;
  QueueCount: 0..QUEUE;
  ListPos: 0..LIST_WORDS-1;
  ListCount: 0..LIST_WORDS;
  Seq: 0..CHUNKS*(EDGES+1);

  EdgeRecord: record
    close: boolean;
    fold: boolean;          -- the chunk's close travels with this edge
    line: Line;
    chunk: Chunk;
    seq: Seq;
  end;

  EntryState: enum { HIT, MISS, WAIT };
  Entry: record
    close: boolean;
    fold: boolean;
    line: Line;
    chunk: Chunk;
    seq: Seq;
    ctx: Ctx;
    state: EntryState;
    fetch: Fetch;           -- while WAIT
    pinned: boolean;
    words: WordCount;       -- words issued, in the issue register
  end;

  FetchState: enum { FREE, OUT, ON_R, BUFFER };
  FetchEntry: record
    state: FetchState;
    line: Line;
  end;

  BeatKind: enum { NONE, EDGE, FILL, FILL_ERROR };
  Beat: record
    kind: BeatKind;
    list: List;
    line: Line;
    fetch: Fetch;
  end;

  LaneState: enum { IDLE, BUSY, CLOSING };
  LaneCtx: record
    state: LaneState;
    chunk: Chunk;
    next_word: Word;
    line: Line;             -- line of word 0 of the edge being read
  end;

var
  -- row scheduler and edge list
  requested: array [List] of ChunkCount;     -- chunks whose edges were requested
  delivered: array [List] of ChunkCount;     -- chunks whose edges arrived
  reserved: array [List] of ListCount;       -- edge list words promised
  list_words: array [List] of array [ListPos] of EdgeRecord;
  list_count: array [List] of ListCount;
  popped: array [List] of Seq;

  -- gather queue and its context table
  queue: array [List] of array [QueuePos] of Entry;
  queue_count: array [List] of QueueCount;
  owner: array [List] of array [Ctx] of Chunk;   -- undefined = free
  issuing: array [List] of Entry;                -- hit whose first word has issued
  issuing_valid: array [List] of boolean;
  fetch: array [Fetch] of FetchEntry;

  -- bank: tags, data words and fill buffer
  tag: array [Index] of Line;
  data: array [Index] of array [Word] of Line;
  fill_valid: boolean;
  fill_fetch: Fetch;
  fill_beats: 0..1;        -- beats written

  -- R channel, one beat presented at a time
  r: Beat;
  error_mode: boolean;
  fold_closes: boolean;     -- fixed from the start: every close folded, or none

  -- lanes
  lane: array [List] of array [Ctx] of LaneCtx;
  lane_seq: array [List] of Seq;

-- HELPERS

function total_queued(): QueueCount;
var n: 0..2*QUEUE;
begin
  n := 0;
  for l: List do n := n + queue_count[l]; end;
  return n;
end;

-- Runs with folded closes take two chunks a list, to stay within five minutes.
function chunks_per_list(): ChunkCount;
begin
  return (fold_closes ? 2 : CHUNKS);
end;

function index_of(line: Line): Index;
begin
  return (line = 3 ? 1 : 0);
end;

function fetch_busy(): boolean;
begin
  return exists f: Fetch do fetch[f].state != FREE end;
end;

function index_busy(i: Index): boolean;
begin
  return exists f: Fetch do fetch[f].state != FREE & index_of(fetch[f].line) = i end;
end;

function fetch_of(line: Line): Fetch;
begin
  for f: Fetch do
    if fetch[f].state != FREE & fetch[f].line = line then return f; end;
  end;
  return 0;
end;

function fetch_joinable(line: Line): boolean;
begin
  return exists f: Fetch do fetch[f].state != FREE & fetch[f].line = line end;
end;

-- an issued hit on the index has words still to read
function in_flight(i: Index): boolean;
begin
  return exists l: List do
    issuing_valid[l] & index_of(issuing[l].line) = i
  end;
end;

function pin_held(i: Index): boolean;
begin
  return exists l: List do
    queue_count[l] > 0 & !queue[l][0].close & queue[l][0].pinned &
    index_of(queue[l][0].line) = i
  end;
end;

function fill_index(): Index;
begin
  return index_of(fetch[fill_fetch].line);
end;

procedure reset_engine(keep: boolean);
begin
  for l: List do
    requested[l] := 0;
    delivered[l] := 0;
    reserved[l] := 0;
    undefine list_words[l];
    list_count[l] := 0;
    popped[l] := 0;
    undefine queue[l];
    queue_count[l] := 0;
    undefine owner[l];
    undefine issuing[l];
    issuing_valid[l] := false;
    for c: Ctx do
      lane[l][c].state := IDLE;
      undefine lane[l][c].chunk;
      undefine lane[l][c].next_word;
      undefine lane[l][c].line;
    end;
    lane_seq[l] := 0;
  end;
  for f: Fetch do
    fetch[f].state := FREE;
    undefine fetch[f].line;
  end;
  if !keep then
    for i: Index do
      tag[i] := 0;
      for w: Word do data[i][w] := 0; end;
    end;
  end;
  fill_valid := false;
  undefine fill_fetch;
  undefine fill_beats;
  r.kind := NONE;
  undefine r.list;
  undefine r.line;
  undefine r.fetch;
  error_mode := false;
end;

procedure dequeue(l: List);
begin
  for p: QueuePos do
    if p < queue_count[l] - 1 then queue[l][p] := queue[l][p+1]; end;
  end;
  undefine queue[l][queue_count[l] - 1];
  queue_count[l] := queue_count[l] - 1;
end;

procedure append_record(l: List; close: boolean; fold: boolean; line: Line; chunk: Chunk);
begin
  assert list_count[l] < LIST_WORDS "edge beat without room";
  list_words[l][list_count[l]].close := close;
  list_words[l][list_count[l]].fold := fold;
  list_words[l][list_count[l]].line := line;
  list_words[l][list_count[l]].chunk := chunk;
  list_words[l][list_count[l]].seq := chunk * (EDGES + 1) + (close ? EDGES : 0);
  list_count[l] := list_count[l] + 1;
end;

function run_done(): boolean;
begin
  return forall l: List do
      requested[l] = chunks_per_list() & delivered[l] = chunks_per_list() & list_count[l] = 0 &
      queue_count[l] = 0 & !issuing_valid[l] &
      (forall c: Ctx do lane[l][c].state = IDLE & isundefined(owner[l][c]) end)
    end
    & !fetch_busy() & !fill_valid & r.kind = NONE & !error_mode;
end;

function at_start(): boolean;
begin
  return forall l: List do requested[l] = 0 & queue_count[l] = 0 end & !error_mode;
end;

-- START

ruleset resident: 0..2; fold: boolean do
  startstate "cache holds a line or nothing"
  begin
    fold_closes := fold;
    reset_engine(false);
    tag[0] := resident;
    for w: Word do data[0][w] := resident; end;
  end;
end;

-- ROW SCHEDULER

-- A chunk's edges are requested only when its list has room for them and the close.
ruleset l: List do
  rule "request chunk edges"
    !error_mode & requested[l] < chunks_per_list() &
    list_count[l] + reserved[l] + EDGES + 1 <= LIST_WORDS
  ==>
  begin
    requested[l] := requested[l] + 1;
    reserved[l] := reserved[l] + EDGES + 1;
  end;
end;

-- AXI SUBORDINATE

-- Any outstanding read may be presented next, across IDs. A fill holds R until its
-- first beat has been written into the bank.
ruleset l: List; line: 1..3 do
  rule "present edge beat"
    r.kind = NONE & (!fill_valid | fill_beats = 1) & delivered[l] < requested[l]
  ==>
  begin
    r.kind := EDGE;
    r.list := l;
    r.line := (error_mode ? 1 : line);
  end;
end;

ruleset f: Fetch; ok: boolean do
  rule "present fill beat"
    r.kind = NONE & (!fill_valid | fill_beats = 1) & fetch[f].state = OUT
  ==>
  begin
    r.kind := (ok ? FILL : FILL_ERROR);
    r.fetch := f;
    fetch[f].state := ON_R;
  end;
end;

-- R CONSUMERS

-- The writer folds the close into the edge, or writes a close record of its own.
rule "edge beat into edge list"
  r.kind = EDGE & !error_mode
==>
var l: List;
begin
  l := r.list;
  append_record(l, false, fold_closes, r.line, delivered[l]);
  if !fold_closes then
    append_record(l, true, false, 0, delivered[l]);
  end;
  reserved[l] := reserved[l] - EDGES - 1;
  delivered[l] := delivered[l] + 1;
  r.kind := NONE;
  undefine r.list;
  undefine r.line;
end;

-- The fill is taken when the previous one has completed. Its arrival pins every list
-- head that is an unissued hit on the index, unless the head waits behind its list's
-- issue register; such a head becomes a miss at the commit.
rule "fill beat into fill buffer"
  r.kind = FILL & !error_mode & !fill_valid
==>
var f: Fetch;
begin
  f := r.fetch;
  assert fetch[f].state = ON_R "fill for a fetch not on R";
  fetch[f].state := BUFFER;
  fill_valid := true;
  fill_fetch := f;
  fill_beats := 0;
  for l: List do
    if queue_count[l] > 0 then
      alias h: queue[l][0] do
        if !h.close & h.state = HIT & !issuing_valid[l] & index_of(h.line) = index_of(fetch[f].line) then
          h.pinned := true;
        end;
      end;
    end;
  end;
  r.kind := NONE;
  undefine r.fetch;
end;

rule "error response"
  r.kind = FILL_ERROR & !error_mode
==>
begin
  assert fetch[r.fetch].state = ON_R "error for a fetch not on R";
  fetch[r.fetch].state := FREE;
  undefine fetch[r.fetch].line;
  error_mode := true;
  r.kind := NONE;
  undefine r.fetch;
end;

-- After an error every response is taken and dropped.
rule "drop response after error"
  error_mode & r.kind != NONE
==>
begin
  if r.kind = EDGE then
    delivered[r.list] := delivered[r.list] + 1;
  else
    fetch[r.fetch].state := FREE;
    undefine fetch[r.fetch].line;
  end;
  r.kind := NONE;
  undefine r.list;
  undefine r.line;
  undefine r.fetch;
end;

rule "flush after error"
  error_mode & r.kind = NONE &
  (forall l: List do delivered[l] = requested[l] end) &
  (forall f: Fetch do fetch[f].state = FREE | fetch[f].state = BUFFER end)
==>
begin
  reset_engine(false);
end;

-- LIST READER AND LOOKUP

-- The head record moves into the queue only when its chunk holds a context, or a
-- context is free.
ruleset l: List do
  rule "pop and look up"
    !error_mode & list_count[l] > 0 & total_queued() < QUEUE &
    ((exists c: Ctx do !isundefined(owner[l][c]) & owner[l][c] = list_words[l][0].chunk end) |
     (exists c: Ctx do isundefined(owner[l][c]) end))
  ==>
  var ctx: Ctx;
      found: boolean;
  begin
    alias rec: list_words[l][0]; e: queue[l][queue_count[l]] do
      found := false;
      for c: Ctx do
        if !found & !isundefined(owner[l][c]) & owner[l][c] = rec.chunk then
          ctx := c;
          found := true;
        end;
      end;
      for c: Ctx do
        if !found & isundefined(owner[l][c]) then
          owner[l][c] := rec.chunk;
          ctx := c;
          found := true;
        end;
      end;
      assert rec.seq = popped[l] "edge list out of order";
      popped[l] := popped[l] + (rec.fold ? 2 : 1);
      e.close := rec.close;
      e.fold := rec.fold;
      e.chunk := rec.chunk;
      e.seq := rec.seq;
      e.ctx := ctx;
      e.pinned := false;
      e.words := 0;
      if rec.close then
        e.state := HIT;
      else
        e.line := rec.line;
        -- a fetch in flight for the line wins over the tag
        if fetch_joinable(rec.line) then
          e.state := WAIT;
          e.fetch := fetch_of(rec.line);
        elsif tag[index_of(rec.line)] = rec.line then
          e.state := HIT;
        else
          e.state := MISS;
        end;
      end;
      queue_count[l] := queue_count[l] + 1;
    end;
    for p: ListPos do
      if p < list_count[l] - 1 then list_words[l][p] := list_words[l][p+1]; end;
    end;
    undefine list_words[l][list_count[l] - 1];
    list_count[l] := list_count[l] - 1;
  end;
end;

-- FETCH TABLE

-- A miss looks its line up again: it joins the fetch of its line, hits if the line
-- came back, or allocates a fetch while no fetch holds the index.
ruleset l: List; p: QueuePos; f: Fetch do
  rule "miss looks up again"
    !error_mode & p < queue_count[l] & queue[l][p].state = MISS &
    (fetch_joinable(queue[l][p].line) | tag[index_of(queue[l][p].line)] = queue[l][p].line |
     (!index_busy(index_of(queue[l][p].line)) & fetch[f].state = FREE))
  ==>
  begin
    alias e: queue[l][p] do
      if fetch_joinable(e.line) then
        e.fetch := fetch_of(e.line);
        e.state := WAIT;
      elsif tag[index_of(e.line)] = e.line then
        e.state := HIT;
      else
        fetch[f].state := OUT;
        fetch[f].line := e.line;
        e.fetch := f;
        e.state := WAIT;
      end;
    end;
  end;
end;

-- FILL

-- The fill writes only when no issued hit on the index has words left and every
-- pinned head has issued.
rule "fill beat 0 (evicts the old line)"
  !error_mode & fill_valid & fill_beats = 0 & !in_flight(fill_index()) & !pin_held(fill_index())
==>
var i: Index;
begin
  i := fill_index();
  for l: List do
    for p: QueuePos do
      if p < queue_count[l] then
        alias e: queue[l][p] do
          if !e.close & e.state = HIT & index_of(e.line) = i & e.words = 0 then
            assert !e.pinned "pinned hit evicted";
            e.state := MISS;
          end;
        end;
      end;
    end;
  end;
  tag[i] := 0;
  data[i][0] := fetch[fill_fetch].line;
  data[i][1] := fetch[fill_fetch].line;
  fill_beats := 1;
end;

rule "fill beat 1 (tag written, waiters hit)"
  !error_mode & fill_valid & fill_beats = 1
==>
var line: Line;
begin
  line := fetch[fill_fetch].line;
  data[index_of(line)][2] := line;
  data[index_of(line)][3] := line;
  tag[index_of(line)] := line;
  for l: List do
    for p: QueuePos do
      if p < queue_count[l] then
        alias e: queue[l][p] do
          if !e.close & e.state = WAIT then
            if e.fetch = fill_fetch then
              e.state := HIT;
              undefine e.fetch;
            end;
          end;
        end;
      end;
    end;
  end;
  fetch[fill_fetch].state := FREE;
  undefine fetch[fill_fetch].line;
  fill_valid := false;
  undefine fill_fetch;
  undefine fill_beats;
end;

-- ISSUE

-- One word a step. A waiting fill stops unpinned hits on the index from starting. A
-- hit leaves the queue with its first word, and its list's issue register sends the
-- other three before the list's next entry may issue.
ruleset l: List do
  rule "issue first word of head hit"
    !error_mode & !issuing_valid[l] & queue_count[l] > 0 & !queue[l][0].close &
    queue[l][0].state = HIT &
    (queue[l][0].pinned | !fill_valid | fill_index() != index_of(queue[l][0].line))
  ==>
  begin
    alias e: queue[l][0] do alias lc: lane[l][e.ctx] do
      if lc.state = IDLE then
        lc.state := BUSY;
        lc.chunk := e.chunk;
        lc.next_word := 0;
      end;
      assert lc.state = BUSY & lc.chunk = e.chunk "word for a context not owned";
      assert lc.next_word = 0 "word out of order";
      assert lane_seq[l] = e.seq "entries of a list out of order";
      lc.line := data[index_of(e.line)][0];
      assert data[index_of(e.line)][0] = e.line "lane read the wrong line";
      lc.next_word := 1;
      issuing[l] := e;
      issuing[l].pinned := false;
      issuing[l].words := 1;
      issuing_valid[l] := true;
    end; end;
    dequeue(l);
  end;

  rule "issue word of issue register"
    !error_mode & issuing_valid[l]
  ==>
  var word: Word;
  begin
    alias e: issuing[l] do alias lc: lane[l][e.ctx] do
      word := e.words;
      assert lc.state = BUSY & lc.chunk = e.chunk "word for a context not owned";
      assert lc.next_word = word "word out of order";
      assert data[index_of(e.line)][word] = lc.line "lane mixed words of two lines";
      assert data[index_of(e.line)][word] = e.line "lane read the wrong line";
      if word = 3 & e.fold then
        -- the close comes with the last word
        lc.state := CLOSING;
        undefine lc.next_word;
        undefine lc.line;
        lane_seq[l] := lane_seq[l] + 2;
        undefine issuing[l];
        issuing_valid[l] := false;
      elsif word = 3 then
        lc.next_word := 0;
        undefine lc.line;
        lane_seq[l] := lane_seq[l] + 1;
        undefine issuing[l];
        issuing_valid[l] := false;
      else
        lc.next_word := word + 1;
        e.words := word + 1;
      end;
    end; end;
  end;

  rule "issue close marker"
    !error_mode & !issuing_valid[l] & queue_count[l] > 0 & queue[l][0].close
  ==>
  begin
    alias e: queue[l][0] do alias lc: lane[l][e.ctx] do
      if lc.state = IDLE then
        lc.state := BUSY;
        lc.chunk := e.chunk;
        lc.next_word := 0;
      end;
      assert lc.state = BUSY & lc.chunk = e.chunk "close for a context not owned";
      assert lc.next_word = 0 "close inside an edge";
      assert lane_seq[l] = e.seq "close out of order";
      lane_seq[l] := lane_seq[l] + 1;
      lc.state := CLOSING;
      undefine lc.next_word;
      dequeue(l);
    end; end;
  end;
end;

-- LANE

-- The lane writes its partial and returns the context.
ruleset l: List; c: Ctx do
  rule "context free"
    !error_mode & lane[l][c].state = CLOSING
  ==>
  begin
    assert !isundefined(owner[l][c]) & owner[l][c] = lane[l][c].chunk "free of a context not held";
    assert forall p: QueuePos do
      p >= queue_count[l] | queue[l][p].ctx != c | queue[l][p].chunk != owner[l][c]
    end "context freed with entries queued";
    assert !issuing_valid[l] | issuing[l].ctx != c "context freed with words to issue";
    undefine owner[l][c];
    lane[l][c].state := IDLE;
    undefine lane[l][c].chunk;
  end;
end;

-- NEXT RUN

rule "run done, next run keeps the cache"
  run_done()
==>
begin
  reset_engine(true);
end;

-- INVARIANTS

invariant "one fetch per index"
  forall f: Fetch do forall g: Fetch do
    f = g | fetch[f].state = FREE | fetch[g].state = FREE |
    index_of(fetch[f].line) != index_of(fetch[g].line)
  end end;

invariant "fill buffer owns its fetch"
  forall f: Fetch do
    (fetch[f].state = BUFFER) = (fill_valid & !isundefined(fill_fetch) & fill_fetch = f)
  end;

invariant "resident tag matches its data"
  forall i: Index do tag[i] != 0 -> forall w: Word do data[i][w] = tag[i] end end;

invariant "waiting entry has its fetch"
  error_mode | forall l: List do forall p: QueuePos do
    p >= queue_count[l] | queue[l][p].close | queue[l][p].state != WAIT |
    (fetch[queue[l][p].fetch].state != FREE & fetch[queue[l][p].fetch].line = queue[l][p].line)
  end end;

invariant "queued entry holds its context"
  error_mode | forall l: List do forall p: QueuePos do
    p >= queue_count[l] |
    (!isundefined(owner[l][queue[l][p].ctx]) & owner[l][queue[l][p].ctx] = queue[l][p].chunk)
  end end;

invariant "hit entry sees its line resident"
  forall l: List do forall p: QueuePos do
    p >= queue_count[l] | queue[l][p].close | queue[l][p].state != HIT |
    tag[index_of(queue[l][p].line)] = queue[l][p].line
  end end;

invariant "issuing hit sees its line resident"
  forall l: List do
    !issuing_valid[l] | data[index_of(issuing[l].line)][issuing[l].words] = issuing[l].line
  end;

invariant "issuing hit holds its context"
  error_mode | forall l: List do
    !issuing_valid[l] |
    (!isundefined(owner[l][issuing[l].ctx]) & owner[l][issuing[l].ctx] = issuing[l].chunk)
  end;

liveness "every run can finish"
  at_start();

-- COVERAGE

cover "two entries merged into one fetch"
  exists l: List do exists p: QueuePos do exists m: List do exists n: QueuePos do
    (l != m | p != n) & p < queue_count[l] & n < queue_count[m] &
    !queue[l][p].close & !queue[m][n].close &
    queue[l][p].state = WAIT & queue[m][n].state = WAIT
  end end end end;

cover "fill waits on a pinned head"
  fill_valid & fill_beats = 0 & pin_held(fill_index());

cover "fill waits on an issued hit"
  fill_valid & fill_beats = 0 & in_flight(fill_index());

cover "issue register and two entries of one list"
  exists l: List do issuing_valid[l] & queue_count[l] = 2 end;

cover "fill waits while a hit on its index is queued behind an issue register"
  fill_valid & fill_beats = 0 &
  (exists l: List do
     issuing_valid[l] & queue_count[l] > 0 & !queue[l][0].close & queue[l][0].state = HIT &
     index_of(queue[l][0].line) = fill_index() & index_of(issuing[l].line) != fill_index()
   end);

cover "R held by a waiting fill"
  r.kind = FILL & fill_valid;

cover "third chunk waits for a context"
  exists l: List do
    list_count[l] > 0 & list_words[l][0].chunk = 2 &
    (forall c: Ctx do !isundefined(owner[l][c]) end)
  end;

cover "error response"
  error_mode;
