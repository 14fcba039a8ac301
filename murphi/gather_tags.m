-- Tag pipeline, cycle by cycle: one tag word holding the tags of banks 0 and 1.

type
  Bank: 0..1;
  Tag: 0..2;                -- 0 invalid
  Phase: 0..5;

  Lookup: record
    valid: boolean;
    bank: Bank;
    tag: Tag;
    data: array [Bank] of Tag;   -- tag word read, from stage 2 on
  end;

  FetchState: enum { NONE, OUT, READY };

var
  -- tag macro word
  sram: array [Bank] of Tag;

  -- lookup stages: address register, macro output, capture flop
  stage1: Lookup;
  stage2: Lookup;
  stage3: Lookup;

  -- fill read-modify-write of each bank's fill buffer, 0 idle
  phase: array [Bank] of Phase;
  update_tag: array [Bank] of Tag;
  update_word: array [Bank] of array [Bank] of Tag;

  -- fetch table entry of each bank's index
  fetch: array [Bank] of FetchState;
  fetch_tag: array [Bank] of Tag;

  -- gather queue entries, as flags
  hit: array [Bank] of array [Tag] of boolean;
  waiting: array [Bank] of boolean;

  -- the line whose data is whole in the bank
  resident: array [Bank] of Tag;

procedure clear_lookup(var s: Lookup);
begin
  s.valid := false;
  undefine s.bank;
  undefine s.tag;
  undefine s.data;
end;

function fill_busy(): boolean;
begin
  return exists b: Bank do phase[b] != 0 end;
end;

startstate
begin
  for b: Bank do
    sram[b] := 0;
    resident[b] := 0;
    fetch[b] := NONE;
    undefine fetch_tag[b];
    for t: Tag do hit[b][t] := false; end;
    waiting[b] := false;
    phase[b] := 0;
    undefine update_tag[b];
    undefine update_word[b];
  end;
  clear_lookup(stage1);
  clear_lookup(stage2);
  clear_lookup(stage3);
end;

-- CLOCK

-- One rule is one clock edge. The inputs of the cycle are a lookup request (lookup),
-- a fill commit (commit) and fetch responses arriving in the fill buffers (arrive).
ruleset lookup: 0..4; commit: 0..2; arrive0: boolean; arrive1: boolean do
  rule "clock"
    -- a fill owns the address register in its read and write cycles
    (lookup = 0 | (commit = 0 & phase[0] != 3 & phase[1] != 3)) &
    -- fills to one macro are serialized
    (commit = 0 | (!fill_busy() & fetch[commit - 1] = READY)) &
    (!arrive0 | fetch[0] = OUT) & (!arrive1 | fetch[1] = OUT)
  ==>
  var b: Bank;
      t: Tag;
      seen: Tag;
      result_hit: boolean;
      result_wait: boolean;
      result_fetch: boolean;
      compared: boolean;
  begin
    -- COMPARE (stage 3), from the state before this edge
    result_hit := false;
    result_wait := false;
    result_fetch := false;
    compared := stage3.valid;
    if compared then
      b := stage3.bank;
      t := stage3.tag;
      seen := stage3.data[b];
      -- tag writes in flight, including a commit in this cycle
      if phase[b] != 0 then seen := update_tag[b]; end;
      if commit != 0 & commit - 1 = b then seen := fetch_tag[b]; end;
      if fetch[b] != NONE & fetch_tag[b] = t then
        -- a fetch that completes in this cycle gives a hit
        if phase[b] = 4 then
          result_hit := true;
        else
          result_wait := true;
        end;
      elsif seen = t then
        result_hit := true;
      elsif fetch[b] = NONE then
        result_fetch := true;
      end;
      if result_hit then
        assert (phase[b] = 4 & update_tag[b] = t) | (resident[b] = t & (commit = 0 | commit - 1 != b))
          "lookup hit a stale tag";
      end;
    end;

    -- MACRO at this edge: a fill write, a fill read, or a lookup read
    stage3 := stage2;
    clear_lookup(stage2);
    for c: Bank do
      if phase[c] = 4 then
        for d: Bank do
          if d = c then sram[d] := update_tag[c]; else sram[d] := update_word[c][d]; end;
        end;
      end;
      if phase[c] = 1 then update_word[c] := sram; end;
    end;
    if stage1.valid then
      stage2 := stage1;
      stage2.data := sram;
    end;

    clear_lookup(stage1);
    if lookup != 0 then
      stage1.valid := true;
      stage1.bank := (lookup - 1) / 2;
      stage1.tag := (lookup - 1) % 2 + 1;
    end;

    -- fill completion and fill steps
    for c: Bank do
      if phase[c] = 4 then
        resident[c] := update_tag[c];
        fetch[c] := NONE;
        undefine fetch_tag[c];
        if waiting[c] then
          waiting[c] := false;
          hit[c][update_tag[c]] := true;
        end;
      end;
      if phase[c] = 5 then
        phase[c] := 0;
        undefine update_tag[c];
        undefine update_word[c];
      elsif phase[c] != 0 then
        phase[c] := phase[c] + 1;
      end;
    end;

    -- commit: the old line leaves, queued hits on it become misses
    if commit != 0 then
      alias k: commit - 1 do
        phase[k] := 1;
        update_tag[k] := fetch_tag[k];
        resident[k] := 0;
        for c: Tag do hit[k][c] := false; end;
      end;
    end;

    -- the looked-up entry enters the queue
    if compared then
      if result_hit then hit[b][t] := true; end;
      if result_wait then waiting[b] := true; end;
      if result_fetch then
        assert fetch[b] = NONE "two fetches for one index";
        fetch[b] := OUT;
        fetch_tag[b] := t;
        waiting[b] := true;
      end;
    end;

    -- fetch responses
    if arrive0 then fetch[0] := READY; end;
    if arrive1 then fetch[1] := READY; end;
  end;
end;

-- Hits issue and leave the queue.
ruleset b: Bank; t: Tag do
  rule "hit issues"
    hit[b][t]
  ==>
  begin
    hit[b][t] := false;
  end;
end;

-- INVARIANTS

invariant "no fill lost"
  forall b: Bank do (phase[b] = 0 | phase[b] = 5) -> sram[b] = resident[b] end;

invariant "queued hit on the resident line"
  forall b: Bank do forall t: Tag do hit[b][t] -> resident[b] = t end end;

invariant "waiting entry has its fetch"
  forall b: Bank do waiting[b] -> fetch[b] != NONE end;

-- COVERAGE

cover "fill waits for the other bank's fill"
  phase[1] != 0 & fetch[0] = READY;

cover "lookup compares during a fill of its bank"
  exists b: Bank do stage3.valid & stage3.bank = b & phase[b] != 0 end;
