-- ============================================================================
-- tracker.m : Lanner-D2D receive steering, tracker and release, per cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  TAGS               : 8;
  WINDOW             : 4;    -- stores the far end may have beyond the release count
  COUNTS             : 16;
  BEATS              : 5;    -- HEADER and DATA0 to DATA3, one bank group each
  LANE               : 4;    -- flits waiting in one module's crossing FIFO
  CONFLICTS          : 4;    -- conflict queue entries
  HOLDING            : 2;    -- egress holding registers
  RESTARTS           : 2;
  QUEUE_WAIT         : 3;    -- cycles a flit may wait in the conflict queue
  DRAIN_WAIT         : 12;   -- ready cycles a DRAIN may take

-- false leaves the store in the bank read stage out of the count that the
-- completion check compares with the holding registers
  COUNT_READ         : true;

-- false sets the arrival bit at steering, a cycle before the bank write
  REGISTERED_ARRIVAL : true;

-- false leaves the bank write registers out of the idle test of DRAIN
  IDLE_REGISTERS     : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  Module    : 0..1;
  Count     : 0..COUNTS-1;
  Tag       : 0..TAGS-1;
  Beat      : 0..BEATS-1;
  Stream    : 0..COUNTS*BEATS-1;
  LinkState : enum { UP, DRAIN, HANDSHAKE };

  Flit : record
    store : Count;
    beat  : Beat;
  end;

  Waiting : record
    flit : Flit;
    age  : 1..QUEUE_WAIT;
  end;

  Lane : record
    count : 0..LANE;
    flit  : array [0..LANE-1] of Flit;
  end;

  Release : record
    store : Count;
    data  : array [Beat] of Count;
  end;

  BankWrite : record
    valid : boolean;
    store : Count;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  state         : LinkState;
  next          : Stream;                         -- next flit the far end cuts
  lane          : array [Module] of Lane;
  queue         : array [0..CONFLICTS-1] of Waiting;
  queueCount    : 0..CONFLICTS;
  writeRegister : array [Beat] of BankWrite;      -- one per bank group
  arrived       : array [Tag] of array [Beat] of boolean;
  bank          : array [Beat] of array [Tag] of Count;
  head          : Count;                          -- committed stores
  reading       : boolean;                        -- bank read stage
  readStore     : Count;
  holding       : array [0..HOLDING-1] of Release;
  holdCount     : 0..HOLDING;
  released      : Count;                          -- taken by the mesh
  restarts      : 0..RESTARTS;
  drainWait     : 0..DRAIN_WAIT;

-- ============================================================================
-- Helpers
-- ============================================================================

function distance(x: Count; y: Count): Count;
begin
  return (x + COUNTS - y) % COUNTS;
end;

function streamStore(k: Stream): Count;
begin
  return (k / BEATS) % COUNTS;
end;

function outstanding(): 0..HOLDING+1;
begin
  if reading then
    return holdCount + 1;
  else
    return holdCount;
  endif;
end;

function headComplete(): boolean;
begin
  return forall b: Beat do arrived[head % TAGS][b] end;
end;

function headInBank(): boolean;
begin
  return forall b: Beat do
    !isundefined(bank[b][head % TAGS]) & bank[b][head % TAGS] = head
  end;
end;

function registersEmpty(): boolean;
begin
  return forall b: Beat do !writeRegister[b].valid end;
end;

procedure laneAppend(m: Module; f: Flit);
begin
  assert lane[m].count < LANE "crossing FIFO overflow";
  lane[m].flit[lane[m].count] := f;
  lane[m].count := lane[m].count + 1;
end;

procedure lanePop(m: Module);
begin
  for i: 0..LANE-1 do
    if i + 1 < lane[m].count then
      lane[m].flit[i] := lane[m].flit[i + 1];
    endif;
  end;
  undefine lane[m].flit[lane[m].count - 1];
  lane[m].count := lane[m].count - 1;
end;

procedure queueAppend(f: Flit; age: 0..QUEUE_WAIT);
begin
  assert queueCount < CONFLICTS "conflict queue overflow";
  assert age < QUEUE_WAIT "flit waits too long in the conflict queue";
  queue[queueCount].flit := f;
  queue[queueCount].age := age + 1;
  queueCount := queueCount + 1;
end;

-- ============================================================================
-- One core_clk cycle
-- ============================================================================

-- cut: flits the far end hands to the modules this cycle
-- take: flit each module presents at decode this cycle
-- first: module whose new flit is steered first when both conflict
-- ready: mesh_out_ready
ruleset cut: 0..2; takeA: boolean; takeB: boolean; first: Module;
        ready: boolean; restart: boolean do
  rule "cycle"
    (restart -> state = UP & restarts < RESTARTS)
    & (cut > 0 -> state = UP)
  ==>
  var
    incoming    : array [Module] of Flit;
    present     : array [Module] of boolean;
    order       : array [0..1] of Module;
    written     : array [Beat] of boolean;
    writes      : 0..2;
    writtenTag  : array [Tag] of boolean;
    pending     : array [0..CONFLICTS+1] of Flit;
    pendingAge  : array [0..CONFLICTS+1] of 0..QUEUE_WAIT;
    pendingCount: 0..CONFLICTS+2;
    commit      : boolean;
    headDone    : boolean;
    headWritten : boolean;
    waiting     : 0..HOLDING+1;
    loaded      : Release;
    load        : boolean;
    take        : array [Module] of boolean;
    cutFlit     : Flit;
  begin
    -- Registered values seen by the completion check
    headDone := headComplete();
    headWritten := headInBank();
    if COUNT_READ then
      waiting := outstanding();
    else
      waiting := holdCount;
    endif;

    take[0] := takeA;
    take[1] := takeB;
    for b: Beat do
      written[b] := false;
    end;
    for t: Tag do
      writtenTag[t] := false;
    end;
    writes := 0;

    -- Decode: one flit per module
    for m: Module do
      present[m] := take[m] & lane[m].count > 0 & state = UP;
      if present[m] then
        incoming[m] := lane[m].flit[0];
        lanePop(m);
      else
        undefine incoming[m];
      endif;
    end;

    -- Bank write and arrival bit from the write registers, in the same edge
    for b: Beat do
      if writeRegister[b].valid then
        alias s: writeRegister[b].store; t: writeRegister[b].store % TAGS do
          assert distance(s, head) < TAGS
                 "flit for a tag that is still owned by an older store";
          bank[b][t] := s;
          writtenTag[t] := true;
          if REGISTERED_ARRIVAL then
            assert !arrived[t][b] "flit written over an arrived flit";
            arrived[t][b] := true;
          endif;
        end;
      endif;
      undefine writeRegister[b];
      writeRegister[b].valid := false;
    end;

    -- Steering into the write registers, queued flits first
    undefine pending;
    undefine pendingAge;
    pendingCount := 0;
    for i: 0..CONFLICTS-1 do
      if i < queueCount then
        pending[pendingCount] := queue[i].flit;
        pendingAge[pendingCount] := queue[i].age;
        pendingCount := pendingCount + 1;
      endif;
    end;
    order[0] := first;
    order[1] := 1 - first;
    for j: 0..1 do
      if present[order[j]] then
        pending[pendingCount] := incoming[order[j]];
        pendingAge[pendingCount] := 0;
        pendingCount := pendingCount + 1;
      endif;
    end;
    undefine queue;
    queueCount := 0;
    for i: 0..CONFLICTS+1 do
      if i < pendingCount then
        alias f: pending[i]; t: pending[i].store % TAGS do
          if writes < 2 & !written[f.beat] then
            written[f.beat] := true;
            writes := writes + 1;
            writeRegister[f.beat].valid := true;
            writeRegister[f.beat].store := f.store;
            if !REGISTERED_ARRIVAL then
              assert !arrived[t][f.beat] "flit written over an arrived flit";
              arrived[t][f.beat] := true;
            endif;
          else
            queueAppend(f, pendingAge[i]);
          endif;
        end;
      endif;
    end;

    -- Egress: transfer to the mesh
    if holdCount > 0 & ready then
      alias r: holding[0] do
        assert r.store = released "store released out of order, repeated or lost";
        for b: Beat do
          assert r.data[b] = r.store "released store carries flits of another store";
        end;
      end;
      for i: 0..HOLDING-1 do
        if i + 1 < holdCount then
          holding[i] := holding[i + 1];
        endif;
      end;
      undefine holding[holdCount - 1];
      holdCount := holdCount - 1;
      released := (released + 1) % COUNTS;
    endif;

    -- Bank read of the committed store, loaded into a holding register
    load := false;
    if reading then
      assert !writtenTag[readStore % TAGS] "release read meets a write to its tag";
      loaded.store := readStore;
      for b: Beat do
        loaded.data[b] := bank[b][readStore % TAGS];
        undefine bank[b][readStore % TAGS];
      end;
      load := true;
    endif;

    -- Completion check on the registered arrival mask.
    -- The count of committed stores not yet taken is the one from before
    -- this cycle's transfer, as the registered ready would give it.
    commit := state != HANDSHAKE & headDone & waiting < HOLDING;
    if commit then
      assert headWritten "committed store has a flit that is not in its bank";
      reading := true;
      readStore := head;
      for b: Beat do
        arrived[head % TAGS][b] := false;
      end;
      head := (head + 1) % COUNTS;
    else
      reading := false;
      undefine readStore;
    endif;
    if load then
      assert holdCount < HOLDING "committed store finds no holding register";
      holding[holdCount] := loaded;
      holdCount := holdCount + 1;
    endif;

    -- Far end cuts flits, to the modules in turn, within its credit
    for j: 0..1 do
      if j < cut & distance(streamStore(next), released) < WINDOW
         & lane[next % 2].count < LANE then
        cutFlit.store := streamStore(next);
        cutFlit.beat := next % BEATS;
        laneAppend(next % 2, cutFlit);
        next := (next + 1) % (COUNTS * BEATS);
      endif;
    end;

    -- Restart: DRAIN, then clear
    if restart then
      state := DRAIN;
      restarts := restarts + 1;
      drainWait := 0;
      for m: Module do
        undefine lane[m];
        lane[m].count := 0;
      end;
    elsif state = DRAIN then
      if queueCount = 0 & (registersEmpty() | !IDLE_REGISTERS)
         & !headComplete() & outstanding() = 0 & !commit then
        assert registersEmpty() "clear starts with a bank write register full";
        for t: Tag do
          for b: Beat do
            arrived[t][b] := false;
          end;
        end;
        undefine bank;
        drainWait := 0;
        state := HANDSHAKE;
      elsif ready then
        assert drainWait < DRAIN_WAIT "DRAIN does not end while the mesh is ready";
        drainWait := drainWait + 1;
      endif;
    elsif state = HANDSHAKE then
      -- Replay from the oldest store that the mesh has not taken
      assert head = released "tracker head differs from the release count";
      next := released * BEATS;
      state := UP;
    endif;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "after core reset"
begin
  state := UP;
  next := 0;
  for m: Module do
    undefine lane[m];
    lane[m].count := 0;
  end;
  undefine queue;
  queueCount := 0;
  for b: Beat do
    undefine writeRegister[b];
    writeRegister[b].valid := false;
  end;
  for t: Tag do
    for b: Beat do
      arrived[t][b] := false;
    end;
  end;
  undefine bank;
  head := 0;
  reading := false;
  undefine readStore;
  undefine holding;
  holdCount := 0;
  released := 0;
  restarts := 0;
  drainWait := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "committed stores fit the holding registers"
  distance(head, released) = outstanding();

invariant "store seen complete only after its last bank write"
  headComplete() ->
    forall b: Beat do
      !(writeRegister[b].valid & writeRegister[b].store = head)
    end;

invariant "far end keeps within its credit"
  distance(streamStore(next), released) <= WINDOW;
