-- =============================================================================
-- messages.m : credits and messages between fabric, slice and home agent
-- =============================================================================

const
  PORTS          : 1;      -- fabric ports
  REQUEST_QUEUE  : 2;      -- slice queue entries, request class
  WB_QUEUE       : 1;      -- slice queue entries, writeback class
  REQUEST_POISON : 2;      -- poison entries, request class
  WB_POISON      : 1;      -- poison entries, writeback class
  HA_BUFFERS     : 1;      -- home-agent buffers per class
  LANDING        : 1;      -- landing entries per class
  RSP_BUFFERS    : 1;      -- fabric response buffers per port
  QUEUE          : 2;      -- largest queue
  POISON         : 2;      -- largest poison queue
  PIPE           : 3;      -- headers in the check pipeline, all poison entries

  PROBE_GRANT    : true;   -- false: a class without home-agent credit grants nothing
  STRICT_ORDER   : false;  -- true: poison order also across table writes

type
  Port       : 0..PORTS-1;
  Class      : enum { REQ, WB };
  QueueCount : 0..QUEUE;
  QueueIndex : 0..QUEUE-1;
  PipeCount  : 0..PIPE;
  PipeIndex  : 0..PIPE-1;
  HeaderState: enum { WAITING, CHECKED, PROBING };

  -- younger_home and younger_poison record that a younger header of the same
  -- class has already reached the home agent or the poison queue.
  QueueEntry : record
    port           : Port;
    state          : HeaderState;
    younger_home   : boolean;
    younger_poison : boolean;
  end;

  -- A probe keeps its header in the queue, so only normal grants carry one
  Flight : record
    class          : Class;
    probe          : boolean;
    port           : Port;
    checked        : boolean;
    younger_home   : boolean;
    younger_poison : boolean;
  end;

var
  -- Crossbar
  xbar_credit    : array [Class] of QueueCount;
  xbar_valid     : array [Class] of boolean;
  xbar_port      : array [Class] of Port;
  queue_return   : array [Class] of QueueCount;

  -- Slice
  queue          : array [Class] of array [QueueIndex] of QueueEntry;
  queue_count    : array [Class] of QueueCount;
  pipe           : array [PipeIndex] of Flight;
  pipe_count     : PipeCount;
  ha_credit      : array [Class] of 0..HA_BUFFERS;
  poison_free    : array [Class] of 0..POISON;
  poison_queue   : array [Class] of array [0..POISON-1] of Port;
  poison_count   : array [Class] of 0..POISON;
  landing_credit : array [Class] of 0..LANDING;
  table_pending  : boolean;

  -- Home agent
  ha_held        : array [Class] of 0..HA_BUFFERS;
  ha_return      : array [Class] of 0..HA_BUFFERS;
  stall_mode     : array [Class] of boolean;
  stalled        : array [Class] of boolean;

  -- Response merge and fabric response side
  landing        : array [Class] of array [0..LANDING-1] of Port;
  landing_count  : array [Class] of 0..LANDING;
  landing_return : array [Class] of 0..LANDING;
  rsp_credit     : array [Port] of 0..RSP_BUFFERS;
  rsp_held       : array [Port] of 0..RSP_BUFFERS;
  rsp_return     : array [Port] of 0..RSP_BUFFERS;
  rsp_wb_last    : array [Port] of boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function queue_depth(c : Class) : QueueCount;
begin
  return (c = WB ? WB_QUEUE : REQUEST_QUEUE);
end;

function poison_depth(c : Class) : PipeCount;
begin
  return (c = WB ? WB_POISON : REQUEST_POISON);
end;

function oldest_waiting(c : Class) : QueueCount;
begin
  for i : QueueIndex do
    if i < queue_count[c] then
      if queue[c][i].state = WAITING then
        return i;
      end;
    end;
  end;
  return QUEUE;
end;

function oldest_probing(c : Class) : QueueCount;
begin
  for i : QueueIndex do
    if i < queue_count[c] then
      if queue[c][i].state = PROBING then
        return i;
      end;
    end;
  end;
  return QUEUE;
end;

function normal_ready(c : Class) : boolean;
begin
  return ha_credit[c] > 0 & poison_free[c] > 0 & queue_count[c] > 0
         & queue[c][0].state != PROBING;
end;

function probe_ready(c : Class) : boolean;
begin
  return PROBE_GRANT & ha_credit[c] = 0 & poison_free[c] > 0 & oldest_waiting(c) < QUEUE;
end;

function class_ready(c : Class) : boolean;
begin
  return normal_ready(c) | probe_ready(c);
end;

function flights(c : Class; normal_only : boolean) : PipeCount;
var n : PipeCount;
begin
  n := 0;
  for i : PipeIndex do
    if i < pipe_count then
      if pipe[i].class = c & (!normal_only | !pipe[i].probe) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function probing_count(c : Class) : QueueCount;
var n : QueueCount;
begin
  n := 0;
  for i : QueueIndex do
    if i < queue_count[c] then
      if queue[c][i].state = PROBING then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function landing_head_for(c : Class; p : Port) : boolean;
begin
  return landing_count[c] > 0 & landing[c][0] = p;
end;

procedure remove_queue(c : Class; index : QueueIndex);
begin
  for i : QueueIndex do
    if i >= index & i < QUEUE - 1 then
      if i + 1 < queue_count[c] then
        queue[c][i] := queue[c][i + 1];
      end;
    end;
  end;
  queue_count[c] := queue_count[c] - 1;
  undefine queue[c][queue_count[c]];
end;

procedure pop_pipe();
begin
  for i : PipeIndex do
    if i < PIPE - 1 then
      if i + 1 < pipe_count then
        pipe[i] := pipe[i + 1];
      end;
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

procedure push_pipe(f : Flight);
begin
  assert pipe_count < PIPE "pipeline model too short";
  pipe[pipe_count] := f;
  pipe_count := pipe_count + 1;
end;

procedure return_queue_credit(c : Class);
begin
  assert queue_return[c] < queue_depth(c) "queue credit beyond the queue depth";
  queue_return[c] := queue_return[c] + 1;
end;

-- Every header older than the one that leaves learns that a younger one left
procedure mark_older_poison(c : Class; queue_limit : QueueCount);
begin
  for i : QueueIndex do
    if i < queue_limit then
      queue[c][i].younger_poison := true;
    end;
  end;
  for i : PipeIndex do
    if i < pipe_count then
      if pipe[i].class = c & !pipe[i].probe then
        pipe[i].younger_poison := true;
      end;
    end;
  end;
end;

procedure push_poison(c : Class; p : Port);
begin
  assert poison_count[c] < poison_depth(c) "poison record into a full poison queue";
  poison_queue[c][poison_count[c]] := p;
  poison_count[c] := poison_count[c] + 1;
end;

-- =============================================================================
-- Start states: no home agent stalls, or one of them may stall for good
-- =============================================================================

ruleset stall_class : 0..2 do
startstate "reset"
  for p : Port do
    rsp_credit[p] := 0;
    rsp_held[p] := 0;
    rsp_return[p] := RSP_BUFFERS;
    rsp_wb_last[p] := false;
  end;

  for c : Class do
    xbar_credit[c] := queue_depth(c);
    xbar_valid[c] := false;
    undefine xbar_port[c];
    queue_return[c] := 0;
    undefine queue[c];
    queue_count[c] := 0;
    ha_credit[c] := 0;
    ha_held[c] := 0;
    ha_return[c] := HA_BUFFERS;
    poison_free[c] := poison_depth(c);
    undefine poison_queue[c];
    poison_count[c] := 0;
    landing_credit[c] := LANDING;
    undefine landing[c];
    landing_count[c] := 0;
    landing_return[c] := 0;
    stalled[c] := false;
  end;
  stall_mode[REQ] := stall_class = 1;
  stall_mode[WB] := stall_class = 2;

  undefine pipe;
  pipe_count := 0;
  table_pending := false;
end;
end;

-- =============================================================================
-- Fabric ports and crossbar
-- =============================================================================

-- The ingress FIFO and steering register only delay a header, so a fabric
-- port sends straight into the crossbar register. Round robin over ports is
-- left free, so every order is explored.
ruleset p : Port; c : Class do

  rule "crossbar forwards a header"
    !xbar_valid[c] & xbar_credit[c] > 0
  ==>
    xbar_credit[c] := xbar_credit[c] - 1;
    xbar_valid[c] := true;
    xbar_port[c] := p;
  end;

end;

-- =============================================================================
-- Crossbar to slice
-- =============================================================================

ruleset c : Class do

  rule "slice queue takes a header"
    xbar_valid[c]
  ==>
    assert queue_count[c] < queue_depth(c) "header into a full slice queue";
    queue[c][queue_count[c]].port := xbar_port[c];
    queue[c][queue_count[c]].state := WAITING;
    queue[c][queue_count[c]].younger_home := false;
    queue[c][queue_count[c]].younger_poison := false;
    queue_count[c] := queue_count[c] + 1;
    xbar_valid[c] := false;
    undefine xbar_port[c];
  end;

  rule "queue credit reaches the crossbar"
    queue_return[c] > 0
  ==>
    assert xbar_credit[c] < queue_depth(c) "queue credit beyond the queue depth";
    queue_return[c] := queue_return[c] - 1;
    xbar_credit[c] := xbar_credit[c] + 1;
  end;

end;

-- =============================================================================
-- Slice arbiter and verdict
-- =============================================================================

rule "table operation requested"
  !table_pending
==>
  table_pending := true;
end;

rule "arbiter grants"
  (table_pending & pipe_count = 0) | (!table_pending & (class_ready(WB) | class_ready(REQ)))
==>
var
  c : Class;
  f : Flight;
  index : QueueCount;
begin
  if table_pending then

    -- Table write: every checked mark is cleared
    for k : Class do
      for i : QueueIndex do
        if i < queue_count[k] then
          assert queue[k][i].state != PROBING "table write with a probe in flight";
          queue[k][i].state := WAITING;
          if !STRICT_ORDER then
            queue[k][i].younger_poison := false;
          end;
        end;
      end;
    end;
    table_pending := false;

  else

    -- Writebacks first
    if class_ready(WB) then
      c := WB;
    else
      c := REQ;
    end;

    undefine f;
    f.class := c;
    if normal_ready(c) then
      f.probe := false;
      f.port := queue[c][0].port;
      f.checked := queue[c][0].state = CHECKED;
      f.younger_home := queue[c][0].younger_home;
      f.younger_poison := queue[c][0].younger_poison;
      ha_credit[c] := ha_credit[c] - 1;
      remove_queue(c, 0);
      return_queue_credit(c);
    else
      f.probe := true;
      index := oldest_waiting(c);
      queue[c][index].state := PROBING;
    end;
    poison_free[c] := poison_free[c] - 1;
    push_pipe(f);

  end;
end;

-- A checked header granted normally sees the tables that permitted it
ruleset permit : boolean do
  rule "verdict"
    pipe_count > 0 & (permit | pipe[0].probe | !pipe[0].checked)
  ==>
  var
    f : Flight;
    c : Class;
    index : QueueCount;
  begin
    f := pipe[0];
    c := f.class;
    pop_pipe();

    if f.probe then
      index := oldest_probing(c);
      assert index < QUEUE "probe verdict without its header";
      if permit then
        queue[c][index].state := CHECKED;
        poison_free[c] := poison_free[c] + 1;
      else
        assert !queue[c][index].younger_poison "poison order broken within a class";
        mark_older_poison(c, index);
        push_poison(c, queue[c][index].port);
        remove_queue(c, index);
        return_queue_credit(c);
      end;

    elsif permit then
      assert !f.younger_home "home-agent order broken within a class";
      assert ha_held[c] < HA_BUFFERS "header into a full home agent";
      ha_held[c] := ha_held[c] + 1;
      poison_free[c] := poison_free[c] + 1;

    else
      assert !f.younger_poison "poison order broken within a class";
      mark_older_poison(c, 0);
      push_poison(c, f.port);
      assert ha_credit[c] < HA_BUFFERS "home-agent credit beyond its buffers";
      ha_credit[c] := ha_credit[c] + 1;
    end;
  end;
end;

-- =============================================================================
-- Home agent
-- =============================================================================

ruleset c : Class do

  rule "home agent frees a buffer"
    ha_held[c] > 0 & !stalled[c]
  ==>
    ha_held[c] := ha_held[c] - 1;
    ha_return[c] := ha_return[c] + 1;
  end;

  rule "home-agent credit reaches the slice"
    ha_return[c] > 0
  ==>
    assert ha_credit[c] < HA_BUFFERS "home-agent credit beyond its buffers";
    ha_return[c] := ha_return[c] - 1;
    ha_credit[c] := ha_credit[c] + 1;
  end;

  rule "home agent stalls for good"
    stall_mode[c] & !stalled[c]
  ==>
    stalled[c] := true;
  end;

end;

-- =============================================================================
-- Poison path
-- =============================================================================

ruleset c : Class do

  rule "poison record to the landing buffer"
    poison_count[c] > 0 & landing_credit[c] > 0
  ==>
  var p : Port;
  begin
    p := poison_queue[c][0];
    for i : 0..POISON-1 do
      if i < POISON - 1 then
        if i + 1 < poison_count[c] then
          poison_queue[c][i] := poison_queue[c][i + 1];
        end;
      end;
    end;
    poison_count[c] := poison_count[c] - 1;
    undefine poison_queue[c][poison_count[c]];
    assert poison_free[c] < poison_depth(c) "poison entry freed twice";
    poison_free[c] := poison_free[c] + 1;

    landing_credit[c] := landing_credit[c] - 1;
    assert landing_count[c] < LANDING "poison record into a full landing buffer";
    landing[c][landing_count[c]] := p;
    landing_count[c] := landing_count[c] + 1;
  end;

  rule "landing credit reaches the slice"
    landing_return[c] > 0
  ==>
    assert landing_credit[c] < LANDING "landing credit beyond the landing depth";
    landing_return[c] := landing_return[c] - 1;
    landing_credit[c] := landing_credit[c] + 1;
  end;

end;

ruleset p : Port do

  rule "response port sends a completion"
    rsp_credit[p] > 0 & (landing_head_for(WB, p) | landing_head_for(REQ, p))
  ==>
  var c : Class;
  begin
    -- The classes take turns while both have a head for the port
    if landing_head_for(WB, p) & (!landing_head_for(REQ, p) | !rsp_wb_last[p]) then
      c := WB;
    else
      c := REQ;
    end;
    rsp_wb_last[p] := (c = WB);
    for i : 0..LANDING-1 do
      if i < LANDING - 1 then
        if i + 1 < landing_count[c] then
          landing[c][i] := landing[c][i + 1];
        end;
      end;
    end;
    landing_count[c] := landing_count[c] - 1;
    undefine landing[c][landing_count[c]];
    assert landing_return[c] < LANDING "landing credit beyond the landing depth";
    landing_return[c] := landing_return[c] + 1;

    rsp_credit[p] := rsp_credit[p] - 1;
    assert rsp_held[p] < RSP_BUFFERS "completion into a full fabric buffer";
    rsp_held[p] := rsp_held[p] + 1;
  end;

  rule "fabric frees a response buffer"
    rsp_held[p] > 0
  ==>
    rsp_held[p] := rsp_held[p] - 1;
    rsp_return[p] := rsp_return[p] + 1;
  end;

  rule "response credit reaches the merge"
    rsp_return[p] > 0
  ==>
    assert rsp_credit[p] < RSP_BUFFERS "response credit beyond the fabric buffers";
    rsp_return[p] := rsp_return[p] - 1;
    rsp_credit[p] := rsp_credit[p] + 1;
  end;

end;

-- =============================================================================
-- Credit conservation
-- =============================================================================

invariant "queue credits conserved"
  forall c : Class do
    xbar_credit[c] + (xbar_valid[c] ? 1 : 0) + queue_count[c] + queue_return[c] = queue_depth(c)
  end;

invariant "home-agent credits conserved"
  forall c : Class do
    ha_credit[c] + flights(c, true) + ha_held[c] + ha_return[c] = HA_BUFFERS
  end;

invariant "poison entries conserved"
  forall c : Class do
    poison_free[c] + flights(c, false) + poison_count[c] = poison_depth(c)
  end;

invariant "landing credits conserved"
  forall c : Class do
    landing_credit[c] + landing_count[c] + landing_return[c] = LANDING
  end;

invariant "response credits conserved"
  forall p : Port do
    rsp_credit[p] + rsp_held[p] + rsp_return[p] = RSP_BUFFERS
  end;

invariant "one flight per probing header"
  forall c : Class do
    probing_count(c) = flights(c, false) - flights(c, true)
  end;

-- =============================================================================
-- Progress
-- =============================================================================

-- A home agent that has stopped for good holds only permitted headers
liveness "denied headers leave without home-agent credit"
  forall c : Class do
    !stalled[c] | forall i : QueueIndex do i >= queue_count[c] | queue[c][i].state = CHECKED end
  end;

liveness "writebacks drain while their home agent runs"
  stall_mode[WB] | (queue_count[WB] = 0 & !xbar_valid[WB]);

liveness "slice drains with every credit home"
  stall_mode[REQ] | stall_mode[WB] |
  (pipe_count = 0 & !table_pending
   & forall c : Class do
       queue_count[c] = 0 & !xbar_valid[c] & ha_credit[c] = HA_BUFFERS
       & poison_free[c] = poison_depth(c) & landing_credit[c] = LANDING
     end
   & forall p : Port do rsp_credit[p] = RSP_BUFFERS end);
