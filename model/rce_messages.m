-- Falsterbo-RCE bank protocol at message level: host, bank and flash controller

-- One set only: a second set shares nothing but the PFT at this level, and
-- with it the run exceeds five minutes. SET_COUNT 2 with LINE_COUNT 4 homes
-- one line in set 1.
const
  SET_COUNT : 1;
  WAY_COUNT : 2;
  SECTOR_COUNT : 2;
  ENTRY_COUNT : 2;
  LINE_COUNT : 3;
  CHANNEL_DEPTH : 2;

  -- a probe allocates only while more than this many entries are free
  -- (4 of 32 in the design, 1 of 2 here)
  PROBE_RESERVE : 1;

  -- seeded faults, 0 for the design as specified
  FAULT : 0;
  FAULT_CANCEL_IGNORED : 1;
  FAULT_INVAL_CLEARS_PENDING : 2;
  FAULT_PENDING_VICTIM : 3;
  FAULT_PROBE_PARTIAL_LINE : 4;
  FAULT_CANCELLED_FILL_KEPT : 5;
  FAULT_REPEATED_COMPLETION : 6;

type
  SetIndex : 0..SET_COUNT-1;
  WayIndex : 0..WAY_COUNT-1;
  WayChoice : 0..WAY_COUNT;
  Sector : 0..SECTOR_COUNT-1;
  MaskCode : 1..3;
  ChannelSlot : 0..CHANNEL_DEPTH-1;
  SectorMask : array [Sector] of boolean;

  -- Lines and PFT entries are interchangeable, so the checker folds their
  -- permutations. A line's set is state (home) for the same reason.
  Line : scalarset(LINE_COUNT);
  Entry : scalarset(ENTRY_COUNT);

  FillStatus : enum { FILL_OK, FILL_ERROR };

  TagEntry : record
    line : Line;
    valid : SectorMask;
    prefetched : SectorMask;
    pending : SectorMask;
    cancelled : SectorMask;
  end;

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

  Completion : record
    line : Line;
    sectors : SectorMask;
    status : FillStatus;
    repeat : boolean;
  end;

var
  home : array [Line] of SetIndex;
  tags : array [SetIndex] of array [WayIndex] of TagEntry;
  plru : array [SetIndex] of WayIndex;
  pft : array [Entry] of PftEntry;
  dram : array [SetIndex] of array [WayIndex] of array [Sector] of DataCopy;
  jobs : array [Entry] of ReadJob;
  channel : array [Entry] of array [ChannelSlot] of Completion;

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

function Present(entry : TagEntry) : boolean;
begin
  return exists s : Sector do entry.valid[s] | entry.pending[s] end;
end;

function Eligible(entry : TagEntry) : boolean;
begin
  if FAULT = FAULT_PENDING_VICTIM then
    return true;
  end;
  return forall s : Sector do !entry.pending[s] end;
end;

function FindWay(set : SetIndex; line : Line) : WayChoice;
begin
  for w : WayIndex do
    if Present(tags[set][w]) & tags[set][w].line = line then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

-- Lowest empty eligible way first, then the PLRU side if eligible, else the other.
function Victim(set : SetIndex) : WayChoice;
var other : WayIndex;
begin
  for w : WayIndex do
    if Eligible(tags[set][w]) & !Present(tags[set][w]) then
      return w;
    end;
  end;
  if Eligible(tags[set][plru[set]]) then
    return plru[set];
  end;
  other := 1 - plru[set];
  if Eligible(tags[set][other]) then
    return other;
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

procedure Touch(set : SetIndex; way : WayIndex);
begin
  plru[set] := 1 - way;
end;

procedure ClearIfEmpty(set : SetIndex; way : WayIndex);
begin
  if !Present(tags[set][way]) then
    undefine tags[set][way].line;
  end;
end;

procedure RemoveMessage(entry : Entry; slot : ChannelSlot);
begin
  for k : ChannelSlot do
    if k >= slot & k < CHANNEL_DEPTH - 1 then
      channel[entry][k] := channel[entry][k + 1];
    end;
  end;
  undefine channel[entry][CHANNEL_DEPTH - 1];
end;

-- flash controller side

-- An ALLOC response or speculative read hands entry and slot to the controller.
-- It must own neither yet.
procedure StartRead(entry : Entry; line : Line; set : SetIndex; way : WayIndex; sectors : SectorMask);
begin
  if !isundefined(jobs[entry].line) then
    error "fill entry handed out while its flash reads are outstanding";
  end;
  for e : Entry do
    if !isundefined(jobs[e].line) & jobs[e].set = set & jobs[e].way = way then
      for s : Sector do
        if sectors[s] & jobs[e].outstanding[s] then
          error "DRAM slot handed out while a flash read for it is outstanding";
        end;
      end;
    end;
  end;

  jobs[entry].line := line;
  jobs[entry].set := set;
  jobs[entry].way := way;
  jobs[entry].outstanding := sectors;
end;

-- bank side

procedure AllocateEntry(entry : Entry; set : SetIndex; way : WayIndex; line : Line;
                        sectors : SectorMask; speculative : boolean);
begin
  assert !pft[entry].live "allocation of a live PFT entry";
  for k : ChannelSlot do
    assert isundefined(channel[entry][k].line) | channel[entry][k].repeat
           "completion outstanding for a free PFT entry";
  end;
  pft[entry].live := true;
  pft[entry].set := set;
  pft[entry].way := way;
  pft[entry].sectors := sectors;
  pft[entry].check := line;
  pft[entry].speculative := speculative;
end;

procedure AllocateWay(set : SetIndex; way : WayIndex; line : Line; sectors : SectorMask);
begin
  for e : Entry do
    assert !(pft[e].live & pft[e].set = set & pft[e].way = way) "way reallocated while a PFT entry names it";
  end;
  tags[set][way].line := line;
  for s : Sector do
    tags[set][way].valid[s] := false;
    tags[set][way].prefetched[s] := false;
    tags[set][way].pending[s] := sectors[s];
    tags[set][way].cancelled[s] := false;
    undefine dram[set][way][s];
  end;
end;

procedure Lookup(line : Line; mask : SectorMask; allocate : boolean; entry : Entry);
var set : SetIndex;
    way : WayChoice;
    absent : SectorMask;
begin
  set := home[line];
  way := FindWay(set, line);

  if way != WAY_COUNT then
    alias tag : tags[set][way] do
      if exists s : Sector do mask[s] & tag.pending[s] & tag.cancelled[s] end then
        -- MISS: the host reads flash itself
      elsif forall s : Sector do !mask[s] | tag.valid[s] end then
        -- HIT
        for s : Sector do
          if mask[s] then
            tag.prefetched[s] := false;
          end;
        end;
      elsif exists s : Sector do mask[s] & tag.pending[s] end then
        -- PENDING
      elsif allocate & !pft[entry].live then
        -- ALLOC of the absent sectors into the present way
        for s : Sector do
          absent[s] := mask[s] & !tag.valid[s];
          if absent[s] then
            tag.pending[s] := true;
          end;
        end;
        AllocateEntry(entry, set, way, line, absent, false);
        StartRead(entry, line, set, way, absent);
      end;

      -- the host reads every sector reported valid from the slot
      for s : Sector do
        if mask[s] & tag.valid[s] then
          assert !isundefined(dram[set][way][s].line) & dram[set][way][s].line = line
                 & dram[set][way][s].behind = 0 "lookup answered with stale or foreign data";
        end;
      end;
    end;
    Touch(set, way);
  else
    way := Victim(set);
    if allocate & !pft[entry].live & way != WAY_COUNT then
      AllocateWay(set, way, line, mask);
      AllocateEntry(entry, set, way, line, mask, false);
      StartRead(entry, line, set, way, mask);
      Touch(set, way);
    end;
  end;
end;

procedure Invalidate(line : Line; mask : SectorMask);
var set : SetIndex;
    way : WayChoice;
begin
  -- the host's write makes every older copy of these sectors stale
  for st : SetIndex do
    for w : WayIndex do
      for s : Sector do
        if mask[s] & !isundefined(dram[st][w][s].line) then
          if dram[st][w][s].line = line then
            dram[st][w][s].behind := 1;
          end;
        end;
      end;
    end;
  end;

  set := home[line];
  way := FindWay(set, line);
  if way = WAY_COUNT then
    return;
  end;
  alias tag : tags[set][way] do
    for s : Sector do
      if mask[s] then
        if tag.pending[s] then
          if FAULT = FAULT_INVAL_CLEARS_PENDING then
            tag.pending[s] := false;
          elsif FAULT != FAULT_CANCEL_IGNORED then
            tag.cancelled[s] := true;
          end;
        else
          tag.valid[s] := false;
          tag.prefetched[s] := false;
          undefine dram[set][way][s];
        end;
      end;
    end;
  end;
  ClearIfEmpty(set, way);
end;

procedure Probe(line : Line; entry : Entry);
var set : SetIndex;
    way : WayChoice;
    sectors : SectorMask;
begin
  set := home[line];
  way := FindWay(set, line);

  if FAULT = FAULT_PROBE_PARTIAL_LINE & way != WAY_COUNT then
    -- the old rule: fetch the missing sectors of a partly held line
    alias tag : tags[set][way] do
      if FreeEntries() > PROBE_RESERVE
         & forall s : Sector do !tag.pending[s] end
         & exists s : Sector do !tag.valid[s] end then
        for s : Sector do
          sectors[s] := !tag.valid[s];
          if sectors[s] then
            tag.pending[s] := true;
          end;
        end;
        AllocateEntry(entry, set, way, line, sectors, true);
        -- a speculative read always fetches the whole line
        for s : Sector do
          sectors[s] := true;
        end;
        StartRead(entry, line, set, way, sectors);
        Touch(set, way);
      end;
    end;
    return;
  end;

  if way != WAY_COUNT then
    return;
  end;
  way := Victim(set);
  if FreeEntries() > PROBE_RESERVE & way != WAY_COUNT then
    for s : Sector do
      sectors[s] := true;
    end;
    AllocateWay(set, way, line, sectors);
    AllocateEntry(entry, set, way, line, sectors, true);
    StartRead(entry, line, set, way, sectors);
    Touch(set, way);
  end;
end;

procedure Fill(entry : Entry; message : Completion);
var completed : SectorMask;
    filled : boolean;
begin
  -- strays leave no trace
  if !pft[entry].live then
    return;
  end;
  if pft[entry].check != message.line then
    return;
  end;
  for s : Sector do
    completed[s] := message.sectors[s] & pft[entry].sectors[s];
  end;
  if forall s : Sector do !completed[s] end then
    return;
  end;

  alias set : pft[entry].set do
  alias way : pft[entry].way do
  alias tag : tags[set][way] do
    for s : Sector do
      if completed[s] then
        if FAULT = FAULT_CANCELLED_FILL_KEPT & tag.cancelled[s] then
          -- the sector stays pending and in the entry
        else
          filled := message.status = FILL_OK & !tag.cancelled[s];
          tag.valid[s] := filled;
          tag.prefetched[s] := filled & pft[entry].speculative;
          tag.pending[s] := false;
          tag.cancelled[s] := false;
          if !filled then
            undefine dram[set][way][s];
          end;
          pft[entry].sectors[s] := false;
        end;
      end;
    end;
    ClearIfEmpty(set, way);
  end;
  end;
  end;

  if forall s : Sector do !pft[entry].sectors[s] end then
    undefine pft[entry];
    pft[entry].live := false;
  end;
end;

-- initial state: empty cache, free PFT, one line homed in set 1

ruleset odd : Line do
  startstate
  begin
    for l : Line do
      home[l] := 0;
    end;
    if SET_COUNT > 1 then
      home[odd] := SET_COUNT - 1;
    end;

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
    undefine channel;
  end;
end;

-- host

-- An allocating lookup is offered any free entry. With none free it behaves
-- as the plain lookup.
ruleset line : Line; code : MaskCode do
  rule "lookup"
    true
  ==>
  var unused : Entry;
  begin
    undefine unused;
    Lookup(line, MaskOf(code), false, unused);
  end;

  rule "invalidate"
    true
  ==>
  begin
    Invalidate(line, MaskOf(code));
  end;
end;

ruleset line : Line; code : MaskCode; entry : Entry do
  rule "lookup with allocation"
    !pft[entry].live
  ==>
  begin
    Lookup(line, MaskOf(code), true, entry);
  end;
end;

-- stream detector, which only ever sees probes that allocate

ruleset line : Line; entry : Entry do
  rule "prefetch probe"
    !pft[entry].live & FreeEntries() > PROBE_RESERVE
    & ((FindWay(home[line], line) = WAY_COUNT & Victim(home[line]) != WAY_COUNT)
       | (FindWay(home[line], line) != WAY_COUNT & FAULT = FAULT_PROBE_PARTIAL_LINE))
  ==>
  begin
    Probe(line, entry);
  end;
end;

-- flash controller

-- An OK completion follows the DRAM writes of its sectors, which the model
-- does in the same step because the bank cannot tell them apart. An ERROR
-- completion abandons reads that never land.
ruleset entry : Entry; code : MaskCode; status : FillStatus do
  rule "send completion"
    !isundefined(jobs[entry].line)
    & isundefined(channel[entry][CHANNEL_DEPTH - 1].line)
    & forall s : Sector do !InMask(code, s) | jobs[entry].outstanding[s] end
  ==>
  var message : Completion;
  begin
    alias job : jobs[entry] do
      for s : Sector do
        if InMask(code, s) then
          if status = FILL_OK then
            dram[job.set][job.way][s].line := job.line;
            dram[job.set][job.way][s].behind := 0;
          end;
          job.outstanding[s] := false;
        end;
      end;

      message.line := job.line;
      message.sectors := MaskOf(code);
      message.status := status;
      message.repeat := false;

      if forall s : Sector do !job.outstanding[s] end then
        undefine job;
      end;
    end;

    -- keep the channel sorted by lowest sector to avoid mirror states
    if isundefined(channel[entry][0].line) then
      channel[entry][0] := message;
    elsif channel[entry][0].sectors[0] | !message.sectors[0] then
      channel[entry][1] := message;
    else
      channel[entry][1] := channel[entry][0];
      channel[entry][0] := message;
    end;
  end;
end;

-- Completions arrive in any order. Only with FAULT_REPEATED_COMPLETION may
-- one arrive again, and then also after its entry has been reused.
ruleset entry : Entry; slot : ChannelSlot; keep : boolean do
  rule "completion arrives"
    !isundefined(channel[entry][slot].line) & (!keep | FAULT = FAULT_REPEATED_COMPLETION)
  ==>
  var message : Completion;
  begin
    message := channel[entry][slot];
    if keep then
      channel[entry][slot].repeat := true;
    else
      RemoveMessage(entry, slot);
    end;
    Fill(entry, message);
  end;
end;

-- A stray names a free entry, another line or sectors the entry no longer
-- holds, as does a repeated completion that arrives before its entry is
-- reused.
ruleset entry : Entry; line : Line do
  rule "stray completion arrives"
    !pft[entry].live
    | pft[entry].check != line
    | exists s : Sector do !pft[entry].sectors[s] end
  ==>
  var message : Completion;
  begin
    message.line := line;
    message.status := FILL_OK;
    message.repeat := true;
    for s : Sector do
      message.sectors[s] := !pft[entry].live | pft[entry].check != line | !pft[entry].sectors[s];
    end;
    Fill(entry, message);
  end;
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
        if Present(tag) & home[tag.line] != set then return false; end;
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
  for e : Entry do
    for k : ChannelSlot do
      if !isundefined(channel[e][k].line) then
        if !channel[e][k].repeat & channel[e][k].status = FILL_OK then
          for s : Sector do
            if channel[e][k].sectors[s] then
              alias copy : dram[pft[e].set][pft[e].way][s] do
                if isundefined(copy.line) then return false; end;
                if copy.line != channel[e][k].line then return false; end;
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

invariant "landed data stays in its slot until its completion arrives"
  LandedDataKept();

-- deadlock

liveness "every fill can drain"
  forall e : Entry do !pft[e].live & isundefined(jobs[e].line) & isundefined(channel[e][0].line) end;
