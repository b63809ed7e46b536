-- =============================================================================
-- pipeline.m : slice arbiter and check pipeline, cycle by cycle
-- =============================================================================

const
  SEGMENTS          : 2;
  MAX_BUCKETS       : 3;
  REQUEST_QUEUE     : 2;
  WB_QUEUE          : 1;
  REQUEST_CREDITS   : 2;     -- home-agent credits, request class
  WB_CREDITS        : 1;
  REQUEST_POISON    : 2;
  WB_POISON         : 1;
  RECORDS           : 4;     -- largest queue plus largest credit count
  PASS_BUFFER       : 2;
  LATE_STAGES       : 5;     -- bank row, raw data, decode, compare, verdict

  OLDEST_PASS_FIRST : true;  -- false: younger header's pass first within a class
  SLOT_BOOKING      : true;  -- false: a pass ignores the slot booked by a new grant
  TABLE_WAITS       : true;  -- false: a table operation ignores headers in flight

type
  Class       : enum { REQ, WB };
  Segment     : 0..SEGMENTS-1;
  Buckets     : 0..MAX_BUCKETS;
  RecordCount : 0..RECORDS;
  RecordIndex : 0..RECORDS-1;
  LateIndex   : 0..LATE_STAGES-1;
  HeaderState : enum { WAITING, CHECKED, PROBING, GRANTED };

  -- passes counts the bank reads granted so far, the first one with the header.
  -- younger_home records that a younger header of the same class and segment
  -- has already reached the home agent.
  HeaderEntry : record
    segment      : Segment;
    state        : HeaderState;
    buckets      : Buckets;
    passes       : Buckets;
    stale        : boolean;
    younger_home : boolean;
  end;

  StageKind : enum { HEADER, SEGMENT_WRITE, RANGE_WRITE };
  Stage : record
    valid : boolean;
    kind  : StageKind;
    class : Class;
    index : RecordIndex;
  end;

var
  headers      : array [Class] of array [RecordIndex] of HeaderEntry;
  header_count : array [Class] of RecordCount;

  grant_stage   : Stage;   -- edge 5, segment SRAM captured
  segment_stage : Stage;   -- edge 6, corrected segment entry
  pass_stage    : Stage;   -- further pass granted, bank read at the next edge
  late          : array [LateIndex] of Stage;   -- last passes from the bank read on

  ha_credit    : array [Class] of 0..REQUEST_CREDITS;
  ha_held      : array [Class] of 0..REQUEST_CREDITS;
  poison_free  : array [Class] of 0..REQUEST_POISON;
  poison_count : array [Class] of 0..REQUEST_POISON;

  bucket_count : array [Segment] of 1..MAX_BUCKETS;
  op_pending   : boolean;

  lone_active  : boolean;
  lone_age     : 0..15;

-- =============================================================================
-- Sizes per class
-- =============================================================================

function queue_depth(c : Class) : RecordCount;
begin
  return (c = WB ? WB_QUEUE : REQUEST_QUEUE);
end;

function credit_depth(c : Class) : RecordCount;
begin
  return (c = WB ? WB_CREDITS : REQUEST_CREDITS);
end;

function poison_depth(c : Class) : RecordCount;
begin
  return (c = WB ? WB_POISON : REQUEST_POISON);
end;

-- =============================================================================
-- Header queries
-- =============================================================================

function in_flight(r : HeaderEntry) : boolean;
begin
  return r.state = PROBING | r.state = GRANTED;
end;

function queued(c : Class) : RecordCount;
var n : RecordCount;
begin
  n := 0;
  for i : RecordIndex do
    if i < header_count[c] then
      if headers[c][i].state != GRANTED then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Headers granted normally, or with probes too
function granted(c : Class; with_probes : boolean) : RecordCount;
var n : RecordCount;
begin
  n := 0;
  for i : RecordIndex do
    if i < header_count[c] then
      if headers[c][i].state = GRANTED | (with_probes & headers[c][i].state = PROBING) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function in_stage(s : Stage; c : Class; i : RecordIndex) : boolean;
begin
  return s.valid & s.kind = HEADER & s.class = c & s.index = i;
end;

-- The bucket count is known once the segment entry is registered
function needs_pass(c : Class; i : RecordIndex) : boolean;
begin
  return i < header_count[c] & in_flight(headers[c][i])
         & !in_stage(grant_stage, c, i)
         & headers[c][i].passes < headers[c][i].buckets;
end;

function pass_waiting_count() : RecordCount;
var n : RecordCount;
begin
  n := 0;
  for c : Class do
    for i : RecordIndex do
      if needs_pass(c, i) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function pass_candidate(c : Class) : RecordCount;
var found : RecordCount;
begin
  found := RECORDS;
  for i : RecordIndex do
    if needs_pass(c, i) then
      if found = RECORDS | !OLDEST_PASS_FIRST then
        found := i;
      end;
    end;
  end;
  return found;
end;

-- Oldest header still holding a queue slot
function oldest_queued(c : Class) : RecordCount;
begin
  for i : RecordIndex do
    if i < header_count[c] then
      if headers[c][i].state != GRANTED then
        return i;
      end;
    end;
  end;
  return RECORDS;
end;

function oldest_waiting(c : Class) : RecordCount;
begin
  for i : RecordIndex do
    if i < header_count[c] then
      if headers[c][i].state = WAITING then
        return i;
      end;
    end;
  end;
  return RECORDS;
end;

function normal_ready(c : Class) : boolean;
var i : RecordCount;
begin
  i := oldest_queued(c);
  if i = RECORDS | ha_credit[c] = 0 | poison_free[c] = 0 then
    return false;
  end;
  return headers[c][i].state != PROBING;
end;

function probe_ready(c : Class) : boolean;
begin
  return ha_credit[c] = 0 & poison_free[c] > 0 & oldest_waiting(c) < RECORDS;
end;

function pipeline_busy() : boolean;
begin
  if grant_stage.valid | segment_stage.valid | pass_stage.valid then
    return true;
  end;
  for c : Class do
    for i : RecordIndex do
      if i < header_count[c] then
        if in_flight(headers[c][i]) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function op_grantable() : boolean;
begin
  if TABLE_WAITS then
    return op_pending & !pipeline_busy();
  end;
  return op_pending & !grant_stage.valid & !pass_stage.valid;
end;

function slice_empty() : boolean;
begin
  return header_count[REQ] = 0 & header_count[WB] = 0 & !op_pending & !pipeline_busy();
end;

-- =============================================================================
-- Header changes
-- =============================================================================

procedure fix_stage(var s : Stage; c : Class; removed : RecordIndex);
begin
  if s.valid & s.kind = HEADER & s.class = c then
    assert s.index != removed "header left with a pass in flight";
    if s.index > removed then
      s.index := s.index - 1;
    end;
  end;
end;

procedure remove_header(c : Class; removed : RecordIndex);
begin
  for i : RecordIndex do
    if i >= removed & i < RECORDS - 1 then
      if i + 1 < header_count[c] then
        headers[c][i] := headers[c][i + 1];
      end;
    end;
  end;
  header_count[c] := header_count[c] - 1;
  undefine headers[c][header_count[c]];

  fix_stage(grant_stage, c, removed);
  fix_stage(segment_stage, c, removed);
  fix_stage(pass_stage, c, removed);
  for k : LateIndex do
    fix_stage(late[k], c, removed);
  end;
end;

procedure clear_stage(var s : Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure header_stage(var s : Stage; c : Class; i : RecordIndex);
begin
  s.valid := true;
  s.kind := HEADER;
  s.class := c;
  s.index := i;
end;

procedure op_stage(var s : Stage; kind : StageKind);
begin
  s.valid := true;
  s.kind := kind;
  undefine s.class;
  undefine s.index;
end;

-- A segment write reaches every header between its segment read and its last
-- bank read, a range write those between their first and last bank read.
procedure mark_stale(range_write : boolean);
var reads : Buckets;
begin
  for c : Class do
    for i : RecordIndex do
      if i < header_count[c] then
        if in_flight(headers[c][i]) then
          reads := headers[c][i].passes;
          if in_stage(grant_stage, c, i) | in_stage(segment_stage, c, i) | in_stage(pass_stage, c, i) then
            reads := reads - 1;
          end;
          if reads < headers[c][i].buckets & (reads > 0 | !range_write) then
            headers[c][i].stale := true;
          end;
        end;
      end;
    end;
  end;
end;

procedure grant_header(c : Class; i : RecordIndex; probe : boolean);
begin
  if probe then
    headers[c][i].state := PROBING;
  else
    headers[c][i].state := GRANTED;
    ha_credit[c] := ha_credit[c] - 1;
  end;
  poison_free[c] := poison_free[c] - 1;
  headers[c][i].buckets := bucket_count[headers[c][i].segment];
  headers[c][i].passes := 1;
  headers[c][i].stale := false;
  header_stage(grant_stage, c, i);
end;

-- =============================================================================
-- Start state: tables hold one and two buckets, every credit home
-- =============================================================================

startstate "reset"
  for c : Class do
    undefine headers[c];
    header_count[c] := 0;
    ha_credit[c] := credit_depth(c);
    ha_held[c] := 0;
    poison_free[c] := poison_depth(c);
    poison_count[c] := 0;
  end;
  clear_stage(grant_stage);
  clear_stage(segment_stage);
  clear_stage(pass_stage);
  for k : LateIndex do
    clear_stage(late[k]);
  end;
  bucket_count[0] := 1;
  bucket_count[1] := 2;
  op_pending := false;
  lone_active := false;
  undefine lone_age;
end;

-- =============================================================================
-- Inputs between two edges
-- =============================================================================

-- A header written into its queue at edge 4 is seen by the arbiter at edge 5
ruleset c : Class; s : Segment do
  rule "header arrives"
    queued(c) < queue_depth(c)
  ==>
    if slice_empty() & ha_credit[c] > 0 & poison_free[c] > 0 then
      lone_active := true;
      lone_age := 0;
    else
      lone_active := false;
      undefine lone_age;
    end;
    undefine headers[c][header_count[c]];
    headers[c][header_count[c]].segment := s;
    headers[c][header_count[c]].state := WAITING;
    headers[c][header_count[c]].younger_home := false;
    header_count[c] := header_count[c] + 1;
  end;
end;

ruleset c : Class do

  rule "home agent returns a credit"
    ha_held[c] > 0
  ==>
    ha_held[c] := ha_held[c] - 1;
    ha_credit[c] := ha_credit[c] + 1;
  end;

  rule "poison record leaves"
    poison_count[c] > 0
  ==>
    poison_count[c] := poison_count[c] - 1;
    poison_free[c] := poison_free[c] + 1;
  end;

end;

rule "table operation requested"
  !op_pending
==>
  op_pending := true;
  lone_active := false;
  undefine lone_age;
end;

-- =============================================================================
-- Clock edge
-- =============================================================================

-- operation 0 writes a range entry, 1..6 write the bucket count of a segment
ruleset permit : boolean; operation : 0..6 do
  rule "clock"
    (permit | late[LATE_STAGES - 1].valid)
    & (operation = 0 | op_grantable())
  ==>
  var
    grant_op     : boolean;
    pass_class   : Class;
    pass_index   : RecordCount;
    grant_pass   : boolean;
    last_pass    : boolean;
    new_class    : Class;
    new_index    : RecordCount;
    new_probe    : boolean;
    grant_new    : boolean;
    out          : Stage;
    out_count    : RecordCount;
    entering     : Stage;
    r            : HeaderEntry;
    c            : Class;
    i            : RecordIndex;
  begin

    -- Arbiter decision from the registers before the edge
    grant_op := op_grantable();
    grant_pass := false;
    last_pass := false;
    grant_new := false;
    undefine pass_class;
    undefine pass_index;
    undefine new_class;
    undefine new_index;
    undefine new_probe;
    if !grant_op & pass_waiting_count() > 0 then
      cover "two headers wait for passes" pass_waiting_count() = 2;
      cover "pass waits for a booked slot" grant_stage.valid;
      if !grant_stage.valid | !SLOT_BOOKING then
        grant_pass := true;
        if pass_candidate(WB) < RECORDS then
          pass_class := WB;
        else
          pass_class := REQ;
        end;
        pass_index := pass_candidate(pass_class);
        last_pass := pass_waiting_count() = 1
                     & headers[pass_class][pass_index].passes + 1 = headers[pass_class][pass_index].buckets;
      end;
    end;

    -- A new header can follow the last pass into the next slot
    if !grant_op & !op_pending & (pass_waiting_count() = 0 | last_pass) then
      if normal_ready(WB) | probe_ready(WB) then
        grant_new := true;
        new_class := WB;
      elsif normal_ready(REQ) | probe_ready(REQ) then
        grant_new := true;
        new_class := REQ;
      end;
      if grant_new then
        new_probe := !normal_ready(new_class);
        if new_probe then
          new_index := oldest_waiting(new_class);
        else
          new_index := oldest_queued(new_class);
        end;
      end;
    end;

    -- Writebacks never wait behind requests
    if grant_new & new_class = REQ then
      assert !normal_ready(WB) & !probe_ready(WB) "request granted ahead of a ready writeback";
    end;
    if grant_pass & pass_class = REQ then
      assert pass_candidate(WB) = RECORDS "request pass granted ahead of a writeback pass";
    end;

    -- Edge 12 and later: home-agent register or poison queue
    out := late[LATE_STAGES - 1];
    clear_stage(late[LATE_STAGES - 1]);
    if out.valid then
      c := out.class;
      i := out.index;
      r := headers[c][i];
      out_count := header_count[c];
      if lone_active then
        assert lone_age + 1 = 8 + r.buckets - 1 "lone header latency";
        cover "lone header with one bucket" r.buckets = 1;
        cover "lone header with two buckets" r.buckets = 2;
        cover "lone header with three buckets" r.buckets = 3;
        lone_active := false;
        undefine lone_age;
      end;
      if r.state = PROBING then
        if permit then
          headers[c][i].state := CHECKED;
          undefine headers[c][i].buckets;
          undefine headers[c][i].passes;
          undefine headers[c][i].stale;
          poison_free[c] := poison_free[c] + 1;
        else
          assert poison_count[c] < poison_depth(c) "poison record into a full queue";
          poison_count[c] := poison_count[c] + 1;
          remove_header(c, i);
        end;
      else
        if permit then
          assert !r.younger_home "home-agent order broken within a class and segment";
          for k : RecordIndex do
            if k < i then
              if headers[c][k].segment = r.segment then
                headers[c][k].younger_home := true;
              end;
            end;
          end;
          assert ha_held[c] < credit_depth(c) "header into a full home agent";
          ha_held[c] := ha_held[c] + 1;
          poison_free[c] := poison_free[c] + 1;
        else
          assert poison_count[c] < poison_depth(c) "poison record into a full queue";
          poison_count[c] := poison_count[c] + 1;
          ha_credit[c] := ha_credit[c] + 1;
        end;
        remove_header(c, i);
      end;
    end;

    -- Decisions follow the records that moved up
    if out.valid & header_count[c] < out_count then
      if grant_pass & pass_class = c then
        assert pass_index != i "pass granted to a header that left";
        if pass_index > i then
          pass_index := pass_index - 1;
        end;
      end;
      if grant_new & new_class = c then
        assert new_index != i "grant to a header that left";
        if new_index > i then
          new_index := new_index - 1;
        end;
      end;
    end;

    -- Edges 8 to 11: last passes move on
    for k : LateIndex do
      if k > 0 then
        late[LATE_STAGES - k] := late[LATE_STAGES - k - 1];
      end;
    end;
    clear_stage(late[0]);

    -- Edge 7 and further passes: one bank read per slot
    clear_stage(entering);
    if segment_stage.valid & segment_stage.kind != SEGMENT_WRITE then
      entering := segment_stage;
    end;
    if pass_stage.valid then
      assert !entering.valid "two bank reads in one slot";
      entering := pass_stage;
    end;
    if entering.valid then
      if entering.kind = RANGE_WRITE then
        cover "header granted right behind a range write" grant_stage.valid & grant_stage.kind = HEADER;
        mark_stale(true);
      else
        c := entering.class;
        i := entering.index;
        assert !headers[c][i].stale "table changed while a header reads it";
        if headers[c][i].passes = headers[c][i].buckets then
          late[0] := entering;
        end;
      end;
    end;

    -- Edge 6: segment entry registered
    segment_stage := grant_stage;
    clear_stage(pass_stage);
    clear_stage(grant_stage);

    -- Edge 5: grants
    if grant_op then
      op_pending := false;
      for k : Class do
        for j : RecordIndex do
          if j < header_count[k] then
            if headers[k][j].state = CHECKED then
              headers[k][j].state := WAITING;
            end;
          end;
        end;
      end;
      if operation = 0 then
        op_stage(grant_stage, RANGE_WRITE);
      else
        op_stage(grant_stage, SEGMENT_WRITE);
        mark_stale(false);
        bucket_count[(operation - 1) / 3] := (operation - 1) % 3 + 1;
      end;
    end;
    if grant_pass then
      headers[pass_class][pass_index].passes := headers[pass_class][pass_index].passes + 1;
      header_stage(pass_stage, pass_class, pass_index);
    end;
    if grant_new then
      cover "probe grant" new_probe;
      cover "checked header granted" !new_probe & headers[new_class][new_index].state = CHECKED;
      cover "header granted with the last pass" grant_pass;
      grant_header(new_class, new_index, new_probe);
    end;

    if lone_active then
      lone_age := lone_age + 1;
    end;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "home-agent credits conserved"
  forall c : Class do
    ha_credit[c] + granted(c, false) + ha_held[c] = credit_depth(c)
  end;

invariant "poison entries conserved"
  forall c : Class do
    poison_free[c] + granted(c, true) + poison_count[c] = poison_depth(c)
  end;

invariant "pass buffer holds every waiting pass"
  pass_waiting_count() <= PASS_BUFFER;

invariant "queues within their depth"
  forall c : Class do queued(c) <= queue_depth(c) end;

liveness "slice drains"
  slice_empty();
