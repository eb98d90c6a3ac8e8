-- Falsterbo-RCE bank pipeline, cycle by cycle, with its tag, PLRU and PFT tables

const
  SET_COUNT : 2;
  WAY_COUNT : 2;
  SECTOR_COUNT : 2;
  ENTRY_COUNT : 2;
  LINE_COUNT : 3;
  SEQUENCE_COUNT : 4;

  -- cycles from input register to response register with one hold (the
  -- requirement allows eight)
  LATENCY_LIMIT : 7;

  -- a probe allocates only while more than this many entries are free
  -- (4 of 32 in the design, 1 of 2 here)
  PROBE_RESERVE : 1;

  -- Host ops name the whole line and lookups always allocate. Sector masks
  -- are left to the message model, because with them this model does not
  -- finish in five minutes.
  HOST_MASK : 3;

  -- seeded faults, 0 for the design as specified
  FAULT : 0;
  FAULT_NO_HOLD : 1;
  FAULT_HOLD_ON_SET : 2;
  FAULT_PFT_READ_ONCE : 3;
  FAULT_CANCELLED_FILL_KEPT : 4;
  FAULT_HOLD_ON_B5 : 5;
  FAULT_HOLD_REQUEUES : 6;

type
  SetIndex : 0..SET_COUNT-1;
  WayIndex : 0..WAY_COUNT-1;
  WayChoice : 0..WAY_COUNT;
  Sector : 0..SECTOR_COUNT-1;
  Entry : 0..ENTRY_COUNT-1;
  EntryChoice : 0..ENTRY_COUNT;
  MaskCode : 1..3;
  Sequence : 0..SEQUENCE_COUNT-1;
  StageIndex : 1..5;
  SectorMask : array [Sector] of boolean;

  -- Lines are interchangeable, so the checker folds their permutations.
  -- A line's set is state (home) for the same reason.
  Line : scalarset(LINE_COUNT);

  OpKind : enum { OP_LOOKUP, OP_INVAL, OP_FILL, OP_PROBE };

  TagEntry : record
    line : Line;
    valid : SectorMask;
    prefetched : SectorMask;
    pending : SectorMask;
    cancelled : SectorMask;
  end;

  -- ways 0 and 1 share one 128-bit word of tag macro 0
  TagWord : array [WayIndex] of TagEntry;

  -- the PLRU macro row holds the field of every set in the model
  PlruRow : array [SetIndex] of WayIndex;

  PftEntry : record
    live : boolean;
    set : SetIndex;
    way : WayIndex;
    sectors : SectorMask;
    check : Line;
    speculative : boolean;
  end;

  -- Data of one sector in a DRAM slot. The version is kept relative to the
  -- line's current one: behind counts the invalidates of the sector since the
  -- flash read, saturating at 1 because only zero or nonzero matters.
  DataCopy : record
    line : Line;
    behind : 0..1;
  end;

  ReadJob : record
    line : Line;
    set : SetIndex;
    way : WayIndex;
    outstanding : SectorMask;
  end;

  -- A foreign completion carries LA check bits of no line in the model.
  Op : record
    kind : OpKind;
    line : Line;
    foreign : boolean;
    set : SetIndex;
    mask : SectorMask;
    allocate : boolean;
    entry : Entry;
    sequence : Sequence;
    age : 0..LATENCY_LIMIT;
    stray : boolean;
    copy : PftEntry;
    word : TagWord;
    row : PlruRow;
  end;

var
  home : array [Line] of SetIndex;
  tags : array [SetIndex] of TagWord;
  plru : PlruRow;
  pft : array [Entry] of PftEntry;
  dram : array [SetIndex] of array [WayIndex] of array [Sector] of DataCopy;
  jobs : array [Entry] of ReadJob;

  -- issue slot in this cycle
  grid : boolean;

  -- stage 1 is the input register, where an op sits in B0 and B1
  stage : array [StageIndex] of Op;

  accepted : Sequence;
  retired : Sequence;

  -- a held op sent back to its queue (seeded fault only)
  parked : Op;

-- helpers

function InMask(code : MaskCode; s : Sector) : boolean;
begin
  return ((code >> s) & 1) = 1;
end;

function MaskOf(code : MaskCode) : SectorMask;
var mask : SectorMask;
begin
  for s : Sector do
    mask[s] := InMask(code, s);
  end;
  return mask;
end;

function Occupied(index : StageIndex) : boolean;
begin
  return !isundefined(stage[index].kind);
end;

-- all sets of the model share one PLRU row (set[5:0] equal)
function RowOf(set : SetIndex) : 0..0;
begin
  return 0;
end;

function Present(entry : TagEntry) : boolean;
begin
  return exists s : Sector do entry.valid[s] | entry.pending[s] end;
end;

function Eligible(entry : TagEntry) : boolean;
begin
  return forall s : Sector do !entry.pending[s] end;
end;

function FindWay(word : TagWord; line : Line) : WayChoice;
begin
  for w : WayIndex do
    if Present(word[w]) then
      if word[w].line = line then
        return w;
      end;
    end;
  end;
  return WAY_COUNT;
end;

-- Lowest empty eligible way first, then the PLRU side if eligible, else the other.
function Victim(word : TagWord; pointer : WayIndex) : WayChoice;
begin
  for w : WayIndex do
    if Eligible(word[w]) & !Present(word[w]) then
      return w;
    end;
  end;
  if Eligible(word[pointer]) then
    return pointer;
  end;
  if Eligible(word[1 - pointer]) then
    return 1 - pointer;
  end;
  return WAY_COUNT;
end;

function FreeEntries() : 0..ENTRY_COUNT;
var count : 0..ENTRY_COUNT;
begin
  count := 0;
  for e : Entry do
    if !pft[e].live then
      count := count + 1;
    end;
  end;
  return count;
end;

function LowestFree() : EntryChoice;
begin
  for e : Entry do
    if !pft[e].live then
      return e;
    end;
  end;
  return ENTRY_COUNT;
end;

procedure ClearIfEmpty(var entry : TagEntry);
begin
  if !Present(entry) then
    undefine entry.line;
  end;
end;

function SameEntry(a : TagEntry; b : TagEntry) : boolean;
begin
  if Present(a) != Present(b) then
    return false;
  end;
  if Present(a) then
    if a.line != b.line then
      return false;
    end;
  end;
  return a.valid = b.valid & a.prefetched = b.prefetched & a.pending = b.pending & a.cancelled = b.cancelled;
end;

function SamePft(a : PftEntry; b : PftEntry) : boolean;
begin
  if a.live != b.live then
    return false;
  end;
  if !a.live then
    return true;
  end;
  return a.set = b.set & a.way = b.way & a.sectors = b.sectors & a.check = b.check
         & a.speculative = b.speculative;
end;

-- flash controller side

procedure StartRead(entry : Entry; line : Line; set : SetIndex; way : WayIndex; sectors : SectorMask);
begin
  if !isundefined(jobs[entry].line) then
    error "fill entry handed out while its flash reads are outstanding";
  end;
  for e : Entry do
    if !isundefined(jobs[e].line) then
      if jobs[e].set = set & jobs[e].way = way then
        for s : Sector do
          if sectors[s] & jobs[e].outstanding[s] then
            error "DRAM slot handed out while a flash read for it is outstanding";
          end;
        end;
      end;
    end;
  end;
  jobs[entry].line := line;
  jobs[entry].set := set;
  jobs[entry].way := way;
  jobs[entry].outstanding := sectors;
end;

-- B4: decisions on the captured word and row, PFT from its flops

procedure AllocateEntry(var op : Op; entry : Entry; way : WayIndex; sectors : SectorMask; speculative : boolean);
begin
  assert !pft[entry].live "allocation of a live PFT entry";
  pft[entry].live := true;
  pft[entry].set := op.set;
  pft[entry].way := way;
  pft[entry].sectors := sectors;
  pft[entry].check := op.line;
  pft[entry].speculative := speculative;

  -- the controller learns of it from the response or speculative read at
  -- B5, which nothing before then can tell apart
  StartRead(entry, op.line, op.set, way, sectors);
end;

procedure AllocateWay(var op : Op; way : WayIndex; sectors : SectorMask);
begin
  for e : Entry do
    if pft[e].live then
      assert !(pft[e].set = op.set & pft[e].way = way) "way reallocated while a PFT entry names it";
    end;
  end;
  op.word[way].line := op.line;
  for s : Sector do
    op.word[way].valid[s] := false;
    op.word[way].prefetched[s] := false;
    op.word[way].pending[s] := sectors[s];
    op.word[way].cancelled[s] := false;
    undefine dram[op.set][way][s];
  end;
end;

procedure DecideLookup(var op : Op);
var way : WayChoice;
    entry : EntryChoice;
    absent : SectorMask;
begin
  way := FindWay(op.word, op.line);
  entry := LowestFree();

  if way != WAY_COUNT then
    alias tag : op.word[way] do
      if exists s : Sector do op.mask[s] & tag.pending[s] & tag.cancelled[s] end then
        -- MISS: the host reads flash itself
      elsif forall s : Sector do !op.mask[s] | tag.valid[s] end then
        -- HIT
        for s : Sector do
          if op.mask[s] then
            tag.prefetched[s] := false;
          end;
        end;
      elsif exists s : Sector do op.mask[s] & tag.pending[s] end then
        -- PENDING
      elsif op.allocate & entry != ENTRY_COUNT then
        for s : Sector do
          absent[s] := op.mask[s] & !tag.valid[s];
          if absent[s] then
            tag.pending[s] := true;
          end;
        end;
        AllocateEntry(op, entry, way, absent, false);
      end;

      -- the host reads every sector reported valid from the slot
      for s : Sector do
        if op.mask[s] & tag.valid[s] then
          assert !isundefined(dram[op.set][way][s].line) "lookup answered from an unwritten slot";
          assert dram[op.set][way][s].line = op.line & dram[op.set][way][s].behind = 0
                 "lookup answered with stale or foreign data";
        end;
      end;
    end;
    op.row[op.set] := 1 - way;
  else
    way := Victim(op.word, op.row[op.set]);
    if op.allocate & entry != ENTRY_COUNT & way != WAY_COUNT then
      AllocateWay(op, way, op.mask);
      AllocateEntry(op, entry, way, op.mask, false);
      op.row[op.set] := 1 - way;
    end;
  end;
end;

procedure DecideInvalidate(var op : Op);
var way : WayChoice;
begin
  -- the host's write makes every older copy of these sectors stale
  for set : SetIndex do
    for w : WayIndex do
      for s : Sector do
        if op.mask[s] & !isundefined(dram[set][w][s].line) then
          if dram[set][w][s].line = op.line then
            dram[set][w][s].behind := 1;
          end;
        end;
      end;
    end;
  end;

  way := FindWay(op.word, op.line);
  if way = WAY_COUNT then
    return;
  end;
  alias tag : op.word[way] do
    for s : Sector do
      if op.mask[s] then
        if tag.pending[s] then
          tag.cancelled[s] := true;
        else
          tag.valid[s] := false;
          tag.prefetched[s] := false;
          undefine dram[op.set][way][s];
        end;
      end;
    end;
    ClearIfEmpty(tag);
  end;
end;

procedure DecideProbe(var op : Op);
var way : WayChoice;
    entry : EntryChoice;
    sectors : SectorMask;
begin
  if FindWay(op.word, op.line) != WAY_COUNT then
    return;
  end;
  way := Victim(op.word, op.row[op.set]);
  entry := LowestFree();
  if FreeEntries() > PROBE_RESERVE & way != WAY_COUNT then
    for s : Sector do
      sectors[s] := true;
    end;
    AllocateWay(op, way, sectors);
    AllocateEntry(op, entry, way, sectors, true);
    op.row[op.set] := 1 - way;
  end;
end;

procedure DecideFill(var op : Op);
var completed : SectorMask;
    filled : boolean;
begin
  for s : Sector do
    completed[s] := op.mask[s] & op.copy.sectors[s];
  end;

  alias tag : op.word[op.copy.way] do
    for s : Sector do
      if completed[s] then
        if FAULT = FAULT_CANCELLED_FILL_KEPT & tag.cancelled[s] then
          completed[s] := false;
        else
          filled := !tag.cancelled[s];
          tag.valid[s] := filled;
          tag.prefetched[s] := filled & op.copy.speculative;
          tag.pending[s] := false;
          tag.cancelled[s] := false;
          if !filled then
            undefine dram[op.set][op.copy.way][s];
          end;
        end;
      end;
    end;
    ClearIfEmpty(tag);
  end;

  -- the entry is rewritten from the copy taken at issue
  pft[op.entry] := op.copy;
  for s : Sector do
    if completed[s] then
      pft[op.entry].sectors[s] := false;
    end;
  end;
  if forall s : Sector do !pft[op.entry].sectors[s] end then
    undefine pft[op.entry];
    pft[op.entry].live := false;
  end;
end;

-- B4 write. The op must still see what it read, or an update was lost.
procedure Commit(var op : Op);
begin
  if op.kind = OP_FILL then
    if op.stray then
      undefine op;
      return;
    end;
  end;

  for w : WayIndex do
    assert SameEntry(op.word[w], tags[op.set][w]) "tag word changed between read and write";
  end;
  if op.kind = OP_LOOKUP | op.kind = OP_PROBE then
    assert op.row = plru "PLRU row changed between read and write";
  end;
  if op.kind = OP_FILL then
    assert SamePft(op.copy, pft[op.entry]) "PFT entry changed between issue and write";
  end;

  switch op.kind
  case OP_LOOKUP:
    DecideLookup(op);
  case OP_INVAL:
    DecideInvalidate(op);
  case OP_PROBE:
    DecideProbe(op);
  case OP_FILL:
    DecideFill(op);
  end;

  tags[op.set] := op.word;
  if op.kind = OP_LOOKUP | op.kind = OP_PROBE then
    plru := op.row;
  end;

  -- B5 keeps only what the response needs
  if op.kind = OP_FILL then
    undefine op;
    return;
  end;
  undefine op.word;
  undefine op.row;
  undefine op.copy;
  undefine op.mask;
  undefine op.allocate;
  undefine op.stray;
  undefine op.foreign;
  undefine op.line;
  undefine op.set;
end;

-- B5: response and speculative read registers
procedure Retire(op : Op);
begin
  assert op.age + 1 <= LATENCY_LIMIT "op took too long from input register to response register";

  if op.kind = OP_LOOKUP | op.kind = OP_INVAL then
    assert op.sequence = retired "host ops left the bank out of arrival order";
    retired := (retired + 1) % SEQUENCE_COUNT;
  end;
end;

-- B1 issue decision
procedure Issue(var op : Op);
begin
  if op.kind = OP_FILL then
    if op.foreign then
      op.stray := true;
      return;
    end;
    if FAULT != FAULT_PFT_READ_ONCE | isundefined(op.copy.live) then
      op.copy := pft[op.entry];
    end;
    op.stray := !op.copy.live;
    if !op.stray then
      op.stray := op.copy.check != op.line
                  | forall s : Sector do !(op.mask[s] & op.copy.sectors[s]) end;
    end;
    assert !op.stray "completion of landed data dropped as a stray";
    op.set := op.copy.set;
  end;
end;

-- Same PLRU row as the op in B3. A stray fill's set is whatever its PFT
-- entry last held, so it is taken to match.
function Hold(op : Op) : boolean;
begin
  if FAULT = FAULT_HOLD_ON_B5 & Occupied(5) then
    return true;
  end;
  if FAULT = FAULT_NO_HOLD | !Occupied(3) then
    return false;
  end;
  if op.kind = OP_FILL & op.stray then
    return true;
  end;
  if stage[3].kind = OP_FILL & stage[3].stray then
    return true;
  end;
  if FAULT = FAULT_HOLD_ON_SET then
    return stage[3].set = op.set;
  end;
  return RowOf(stage[3].set) = RowOf(op.set);
end;

function Older(age : 0..LATENCY_LIMIT) : 0..LATENCY_LIMIT;
begin
  if age = LATENCY_LIMIT then
    return age;
  end;
  return age + 1;
end;

procedure Clock(arriving : Op; arrives : boolean);
var issuing : boolean;
begin
  -- issue slot: hazard check, then the macro read at this edge
  issuing := false;
  if grid & Occupied(1) then
    Issue(stage[1]);
    if !Hold(stage[1]) then
      issuing := true;
      if !(stage[1].kind = OP_FILL & stage[1].stray) then
        stage[1].word := tags[stage[1].set];
        if stage[1].kind = OP_LOOKUP | stage[1].kind = OP_PROBE then
          stage[1].row := plru;
        end;
      end;
    elsif FAULT = FAULT_HOLD_REQUEUES then
      parked := stage[1];
      undefine stage[1];
    end;
  end;

  -- response and table write
  if Occupied(5) then
    Retire(stage[5]);
  end;
  if Occupied(4) then
    assert !issuing "tag macro read and write at one edge";
    assert !grid "table write on an issue edge";
    Commit(stage[4]);
  end;

  -- advance
  stage[5] := stage[4];
  stage[4] := stage[3];
  stage[3] := stage[2];
  undefine stage[2];
  if issuing then
    stage[2] := stage[1];
    undefine stage[1];
  end;

  if arrives then
    assert !grid & !Occupied(1) "op accepted while not ready";
    stage[1] := arriving;
    stage[1].age := 0;
    if (arriving.kind = OP_LOOKUP | arriving.kind = OP_INVAL) & isundefined(arriving.sequence) then
      stage[1].sequence := accepted;
      accepted := (accepted + 1) % SEQUENCE_COUNT;
    end;
  elsif Occupied(1) then
    stage[1].age := Older(stage[1].age);
  end;
  for i : StageIndex do
    if i > 1 & Occupied(i) then
      stage[i].age := Older(stage[i].age);
    end;
  end;

  -- only the sequence distance matters, so restart it when the bank is empty of host ops
  if accepted = retired then
    accepted := 0;
    retired := 0;
  end;

  grid := !grid;
end;

function Ready() : boolean;
begin
  return !grid & !Occupied(1);
end;

-- initial state: empty cache after initialization, free PFT

ruleset odd : Line do
  startstate
  begin
    for l : Line do
      home[l] := 0;
    end;
    home[odd] := SET_COUNT - 1;

    undefine tags;
    for set : SetIndex do
      for w : WayIndex do
        for s : Sector do
          tags[set][w].valid[s] := false;
          tags[set][w].prefetched[s] := false;
          tags[set][w].pending[s] := false;
          tags[set][w].cancelled[s] := false;
        end;
      end;
      plru[set] := 0;
    end;
    undefine pft;
    for e : Entry do
      pft[e].live := false;
    end;
    undefine dram;
    undefine jobs;
    undefine stage;
    undefine parked;
    grid := false;
    accepted := 0;
    retired := 0;
  end;
end;

-- clock edges, with whatever the dispatch arbiter presents when req_ready is high

rule "clock"
  true
==>
var nothing : Op;
begin
  undefine nothing;
  Clock(nothing, false);
end;

ruleset line : Line do
  rule "clock, lookup accepted"
    Ready()
  ==>
  var op : Op;
  begin
    undefine op;
    op.kind := OP_LOOKUP;
    op.line := line;
    op.set := home[line];
    op.mask := MaskOf(HOST_MASK);
    op.allocate := true;
    Clock(op, true);
  end;
end;

ruleset line : Line do
  rule "clock, invalidate accepted"
    Ready()
  ==>
  var op : Op;
  begin
    undefine op;
    op.kind := OP_INVAL;
    op.line := line;
    op.set := home[line];
    op.mask := MaskOf(HOST_MASK);
    Clock(op, true);
  end;
end;

ruleset line : Line do
  rule "clock, probe accepted"
    Ready()
  ==>
  var op : Op;
  begin
    undefine op;
    op.kind := OP_PROBE;
    op.line := line;
    op.set := home[line];
    Clock(op, true);
  end;
end;

-- The controller writes DRAM and then sends the completion, in any order
-- against other entries and in any split of the entry's sectors. The model
-- lands the data when the bank accepts the completion, because nothing in
-- the bank can tell the two moments apart.
ruleset entry : Entry; code : MaskCode do
  rule "clock, completion accepted"
    Ready()
    & !isundefined(jobs[entry].line)
    & forall s : Sector do !InMask(code, s) | jobs[entry].outstanding[s] end
  ==>
  var op : Op;
  begin
    alias job : jobs[entry] do
      undefine op;
      op.kind := OP_FILL;
      op.entry := entry;
      op.line := job.line;
      op.foreign := false;
      op.mask := MaskOf(code);
      for s : Sector do
        if InMask(code, s) then
          dram[job.set][job.way][s].line := job.line;
          dram[job.set][job.way][s].behind := 0;
          job.outstanding[s] := false;
        end;
      end;
      if forall s : Sector do !job.outstanding[s] end then
        undefine job;
      end;
    end;
    Clock(op, true);
  end;
end;

rule "clock, requeued op accepted"
  Ready() & !isundefined(parked.kind)
==>
var op : Op;
begin
  op := parked;
  undefine parked;
  Clock(op, true);
end;

-- which entry a foreign completion names makes no difference
rule "clock, foreign completion accepted"
  Ready()
==>
var op : Op;
begin
  undefine op;
  op.kind := OP_FILL;
  op.foreign := true;
  op.mask := MaskOf(3);
  Clock(op, true);
end;

-- ownership

function Owners(set : SetIndex; way : WayIndex; s : Sector) : 0..ENTRY_COUNT;
var count : 0..ENTRY_COUNT;
begin
  count := 0;
  for e : Entry do
    if pft[e].live then
      if pft[e].set = set & pft[e].way = way & pft[e].sectors[s] then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function TagsConsistent() : boolean;
begin
  for set : SetIndex do
    for w : WayIndex do
      alias tag : tags[set][w] do
        for s : Sector do
          if tag.valid[s] & tag.pending[s] then return false; end;
          if tag.prefetched[s] & !tag.valid[s] then return false; end;
          if tag.cancelled[s] & !tag.pending[s] then return false; end;
          if tag.pending[s] != (Owners(set, w, s) = 1) then return false; end;
          if Owners(set, w, s) > 1 then return false; end;
        end;
        if Present(tag) then
          if home[tag.line] != set then return false; end;
        end;
      end;
    end;
    if Present(tags[set][0]) & Present(tags[set][1]) then
      if tags[set][0].line = tags[set][1].line then return false; end;
    end;
  end;
  return true;
end;

function EntriesOwned() : boolean;
begin
  for e : Entry do
    if pft[e].live then
      alias tag : tags[pft[e].set][pft[e].way] do
        if !Present(tag) then return false; end;
        if tag.line != pft[e].check then return false; end;
        for s : Sector do
          if pft[e].sectors[s] & !tag.pending[s] then return false; end;
        end;
      end;
    end;
    if !isundefined(jobs[e].line) then
      if !pft[e].live then return false; end;
      if pft[e].check != jobs[e].line | pft[e].set != jobs[e].set | pft[e].way != jobs[e].way then
        return false;
      end;
      for s : Sector do
        if jobs[e].outstanding[s] & !pft[e].sectors[s] then return false; end;
      end;
    end;
  end;
  return true;
end;

invariant "sector bits consistent, every pending sector owned by exactly one live PFT entry, no line twice"
  TagsConsistent();

invariant "every live PFT entry and every outstanding flash read names pending sectors of its own line"
  EntriesOwned();

-- data

function DataCurrent() : boolean;
begin
  for set : SetIndex do
    for w : WayIndex do
      for s : Sector do
        if tags[set][w].valid[s] then
          if isundefined(dram[set][w][s].line) then return false; end;
          if dram[set][w][s].line != tags[set][w].line | dram[set][w][s].behind != 0 then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

function LandedDataKept() : boolean;
begin
  for i : StageIndex do
    if Occupied(i) then
      if stage[i].kind = OP_FILL then
        if !stage[i].foreign then
          for s : Sector do
            if stage[i].mask[s] & pft[stage[i].entry].live then
              alias copy : dram[pft[stage[i].entry].set][pft[stage[i].entry].way][s] do
                if pft[stage[i].entry].check = stage[i].line & pft[stage[i].entry].sectors[s] then
                  if isundefined(copy.line) then return false; end;
                  if copy.line != stage[i].line then return false; end;
                end;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "every valid sector holds current data of its line"
  DataCurrent();

invariant "landed data stays in its slot until its completion is written"
  LandedDataKept();

-- deadlock

-- A pending sector waits either for the controller or for a fill already in
-- the pipeline. With every op retiring within eight cycles and the
-- controller free to send, this is what keeps the PFT draining.
function Awaited(e : Entry; s : Sector) : boolean;
begin
  if !isundefined(jobs[e].line) then
    if jobs[e].outstanding[s] then
      return true;
    end;
  end;
  for i : StageIndex do
    if Occupied(i) then
      if stage[i].kind = OP_FILL then
        if !stage[i].foreign then
          if stage[i].entry = e & stage[i].mask[s] then
            return true;
          end;
        end;
      end;
    end;
  end;
  if !isundefined(parked.kind) then
    if parked.kind = OP_FILL & !parked.foreign then
      if parked.entry = e & parked.mask[s] then
        return true;
      end;
    end;
  end;
  return false;
end;

invariant "every pending sector is awaited by the controller or by a fill in the pipeline"
  forall e : Entry do forall s : Sector do
    !pft[e].live | !pft[e].sectors[s] | Awaited(e, s)
  end end;
