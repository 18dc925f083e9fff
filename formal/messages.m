-- -----------------------------------------------------------------------------
-- messages.m : message model of device, host agent and fabric
-- -----------------------------------------------------------------------------

-- ---------------------------------------------------------------- sizes
const
  SNOOP_DEPTH     : 2;
  HOST_SNOOP_MAX  : 2;
  LINK_DEPTH      : 3;

-- ---------------------------------------------------------------- protocol rules
-- Each rule of the agent can be cleared to replay the counterexample that
-- shows why it is needed.
  HOLD_ON_CMP_REGISTER    : true;
  VICTIM_NEEDS_ENTRY      : true;
  REQUEST_SEES_SNOOPS     : true;
  DROP_BOGUS_DATA         : true;
  WAY_RESERVED_UNTIL_SENT : true;
  VICTIM_BEHIND_SNOOP     : true;
  SNOOP_ENTRY_AT_ACCEPT   : true;
  MISS_CHECKS_VICTIMS     : true;
  ERROR_RESTORES_WAY      : true;

-- ---------------------------------------------------------------- types
type
  Line          : scalarset(2);
  QueueIndex    : 0..1;
  QueueCount    : 0..2;
  LinkIndex     : 0..LINK_DEPTH-1;
  LinkCount     : 0..LINK_DEPTH;

  CacheState    : enum { CacheI, CacheS, CacheE, CacheM };
  Opcode        : enum { RdShared, RdOwn, RdOwnNoData, CleanEvict, DirtyEvict };
  GoState       : enum { GoS, GoE, GoM, GoError, GoWritePull, GoWritePullDrop };
  SnoopOp       : enum { SnpData, SnpInv };
  DeviceRsp     : enum { RspIHitI, RspIHitSE, RspSHitSE, RspIFwdM, RspSFwdM };
  FabricRsp     : enum { RspI, RspS, FabRspIFwdM, FabRspSFwdM };
  WayState      : enum { WayI, WayS, WayE, WayR };
  CmpPhase      : enum { CmpNone, CmpRegister, CmpArrived };
  RequestPhase  : enum { ReqAlloc, ReqFabric, ReqWait, ReqEvict, ReqEvictGo, ReqPull };
  HostPhase     : enum { HostNone, HostQueued, HostLookup, HostHeldRequest,
                         HostHeldEvict, HostHeldVictim, HostIssue, HostSent, HostData };
  VictimPhase   : enum { VictimNone, VictimWait, VictimIssue, VictimSent, VictimData };
  MessageKind   : enum { MsgGo, MsgData, MsgSnoop };
  CoreState     : enum { CoreI, CoreS, CoreE, CoreM };
  FabricView    : enum { ViewI, ViewS, ViewE };
  CoreWant      : enum { WantNone, WantShared, WantOwn };

  -- device cache line and its outstanding request
  DeviceLine : record
    state       : CacheState;
    fresh       : boolean;
    busy        : boolean;
    op          : Opcode;
    go_seen     : boolean;
    go          : GoState;
    data_seen   : boolean;
    data_fresh  : boolean;
  end;

  -- H2D messages of one line, delivered in the order sent
  Message : record
    kind        : MessageKind;
    go          : GoState;
    fresh       : boolean;
    snoop       : SnoopOp;
    victim      : boolean;
  end;

  Link : record
    count       : LinkCount;
    slot        : array[LinkIndex] of Message;
  end;

  -- D2H response and data of one line
  Upstream : record
    rsp_valid         : boolean;
    rsp               : DeviceRsp;
    rsp_victim        : boolean;
    snoop_data_valid  : boolean;
    snoop_data_fresh  : boolean;
    pull_valid        : boolean;
    pull_fresh        : boolean;
    pull_bogus        : boolean;
  end;

  Way : record
    tag         : Line;
    state       : WayState;
  end;

  Request : record
    valid       : boolean;
    op          : Opcode;
    phase       : RequestPhase;
    cmp         : CmpPhase;
    grant       : GoState;
    data_in     : boolean;
    data_fresh  : boolean;
    go_sent     : boolean;
    data_sent   : boolean;
    victim      : boolean;
    victim_line : Line;
    prior       : WayState;
  end;

  HostSnoop : record
    phase       : HostPhase;
    op          : SnoopOp;
  end;

  FabricLine : record
    memory_fresh  : boolean;
    core          : CoreState;
    core_fresh    : boolean;
    view          : FabricView;
    read_valid    : boolean;
    read_op       : Opcode;
    rdat_pending  : boolean;
    rdat_fresh    : boolean;
    want          : CoreWant;
    rsp_valid     : boolean;
    rsp           : FabricRsp;
    rsp_has_data  : boolean;
    data_valid    : boolean;
    data_fresh    : boolean;
  end;

-- ---------------------------------------------------------------- state
var
  device        : array[Line] of DeviceLine;
  request_queue : array[QueueIndex] of Line;
  request_count : QueueCount;
  link          : array[Line] of Link;
  upstream      : array[Line] of Upstream;

  way           : Way;
  req           : array[Line] of Request;
  host          : array[Line] of HostSnoop;
  victim        : array[Line] of VictimPhase;
  snoop_queue   : array[QueueIndex] of Line;
  snoop_count   : QueueCount;

  fabric        : array[Line] of FabricLine;

  -- device and host cores start no new work once set
  stopped       : boolean;

-- ---------------------------------------------------------------- helpers
function IsCachingRead(op : Opcode) : boolean;
begin
  return op = RdShared | op = RdOwn | op = RdOwnNoData;
end;

function IsEviction(op : Opcode) : boolean;
begin
  return op = CleanEvict | op = DirtyEvict;
end;

function HostHit(l : Line) : boolean;
begin
  return host[l].phase = HostIssue | host[l].phase = HostSent | host[l].phase = HostData;
end;

function HostHoldsEntry(l : Line) : boolean;
begin
  if SNOOP_ENTRY_AT_ACCEPT then
    return host[l].phase != HostNone & host[l].phase != HostQueued;
  end;
  return HostHit(l);
end;

function HostEntries() : 0..2;
var n : 0..2;
begin
  n := 0;
  for l : Line do
    if HostHoldsEntry(l) then n := n + 1; end;
  end;
  return n;
end;

function SnoopEntries() : 0..4;
var n : 0..4;
begin
  n := HostEntries();
  for l : Line do
    if victim[l] != VictimNone then n := n + 1; end;
  end;
  return n;
end;

function SnoopAtDevice(l : Line) : boolean;
begin
  return host[l].phase = HostSent | host[l].phase = HostData
       | victim[l] = VictimSent | victim[l] = VictimData;
end;

function WayHolds(l : Line) : boolean;
begin
  return way.state != WayI & way.tag = l;
end;

function GrantedWay(g : GoState; prior : WayState) : WayState;
begin
  if g = GoError & ERROR_RESTORES_WAY then return prior; end;
  switch g
  case GoS:
    return WayS;
  case GoE, GoM:
    return WayE;
  else
    return WayI;
  end;
end;

-- ---------------------------------------------------------------- data copies
-- A write makes every other copy of the line old.
procedure NewValue(l : Line);
begin
  fabric[l].memory_fresh := false;
  if fabric[l].core != CoreI then fabric[l].core_fresh := false; end;
  if fabric[l].rdat_pending then fabric[l].rdat_fresh := false; end;
  if fabric[l].data_valid then fabric[l].data_fresh := false; end;
  if device[l].state != CacheI then device[l].fresh := false; end;
  if device[l].busy & device[l].data_seen then device[l].data_fresh := false; end;
  if upstream[l].snoop_data_valid then upstream[l].snoop_data_fresh := false; end;
  if upstream[l].pull_valid then upstream[l].pull_fresh := false; end;
  if req[l].valid & req[l].data_in then req[l].data_fresh := false; end;
  for i : LinkIndex do
    if i < link[l].count & link[l].slot[i].kind = MsgData then
      link[l].slot[i].fresh := false;
    end;
  end;
end;

function NewestKept(l : Line) : boolean;
begin
  if fabric[l].memory_fresh then return true; end;
  if fabric[l].core != CoreI & fabric[l].core_fresh then return true; end;
  if fabric[l].rdat_pending & fabric[l].rdat_fresh then return true; end;
  if fabric[l].data_valid & fabric[l].data_fresh then return true; end;
  if device[l].state != CacheI & device[l].fresh then return true; end;
  if device[l].busy & device[l].data_seen & device[l].data_fresh then return true; end;
  if upstream[l].snoop_data_valid & upstream[l].snoop_data_fresh then return true; end;
  if upstream[l].pull_valid & !upstream[l].pull_bogus & upstream[l].pull_fresh then return true; end;
  if req[l].valid & req[l].data_in & req[l].data_fresh then return true; end;
  for i : LinkIndex do
    if i < link[l].count & link[l].slot[i].kind = MsgData & link[l].slot[i].fresh then
      return true;
    end;
  end;
  return false;
end;

-- ---------------------------------------------------------------- link
procedure Send(l : Line; m : Message);
begin
  assert link[l].count < LINK_DEPTH "link overflow";
  link[l].slot[link[l].count] := m;
  link[l].count := link[l].count + 1;
end;

procedure SendGo(l : Line; g : GoState);
var m : Message;
begin
  undefine m;
  m.kind := MsgGo;
  m.go := g;
  Send(l, m);
end;

procedure SendData(l : Line; fresh : boolean);
var m : Message;
begin
  undefine m;
  m.kind := MsgData;
  m.fresh := fresh;
  Send(l, m);
end;

procedure SendSnoop(l : Line; op : SnoopOp; is_victim : boolean);
var m : Message;
begin
  assert !SnoopAtDevice(l) "second snoop to a line at the device";
  undefine m;
  m.kind := MsgSnoop;
  m.snoop := op;
  m.victim := is_victim;
  Send(l, m);
end;

procedure PopLink(l : Line);
begin
  for i : LinkIndex do
    if i + 1 < link[l].count then
      link[l].slot[i] := link[l].slot[i + 1];
    end;
  end;
  link[l].count := link[l].count - 1;
  undefine link[l].slot[link[l].count];
end;

-- ---------------------------------------------------------------- fabric side
procedure WriteBack(l : Line; fresh : boolean);
begin
  assert fresh "write-back carries an old value";
  fabric[l].memory_fresh := fresh;
end;

procedure SnoopResponse(l : Line; r : FabricRsp; has_data : boolean);
begin
  assert fabric[l].want != WantNone & !fabric[l].rsp_valid "snoop response without a snoop";
  fabric[l].rsp_valid := true;
  fabric[l].rsp := r;
  fabric[l].rsp_has_data := has_data;
end;

procedure FabricSnoop(l : Line; op : SnoopOp);
begin
  assert host[l].phase = HostNone "second host snoop to a line";
  host[l].phase := HostQueued;
  host[l].op := op;
  snoop_queue[snoop_count] := l;
  snoop_count := snoop_count + 1;
end;

-- ---------------------------------------------------------------- device side
procedure DeviceDone(l : Line);
begin
  device[l].busy := false;
  undefine device[l].op;
  undefine device[l].go_seen;
  undefine device[l].go;
  undefine device[l].data_seen;
  undefine device[l].data_fresh;
end;

procedure Install(l : Line);
begin
  alias d : device[l] do
    switch d.go
    case GoS:
      assert d.data_fresh "device reads an old value";
      d.state := CacheS;
      d.fresh := true;
    case GoE:
      if d.op = RdOwnNoData then
        -- RdOwnNoData is used to overwrite the whole line
        NewValue(l);
        d.state := CacheM;
        d.fresh := true;
      else
        assert d.data_fresh "device reads an old value";
        d.state := CacheE;
        d.fresh := true;
      end;
    case GoM:
      assert d.data_fresh "device reads an old value";
      d.state := CacheM;
      d.fresh := true;
    else
      d.state := CacheI;
      undefine d.fresh;
    end;
  end;
  DeviceDone(l);
end;

function RequestAllowed(s : CacheState; op : Opcode) : boolean;
begin
  switch s
  case CacheI:
    return op = RdShared | op = RdOwn;
  case CacheS:
    return op = RdOwn | op = RdOwnNoData | op = CleanEvict;
  case CacheE:
    return op = CleanEvict;
  case CacheM:
    return op = DirtyEvict;
  end;
  return false;
end;

-- ---------------------------------------------------------------- agent
procedure ClearRequest(l : Line);
begin
  undefine req[l];
  req[l].valid := false;
  if host[l].phase = HostHeldRequest then
    host[l].phase := HostLookup;
  end;
end;

function RequestBlocked(l : Line) : boolean;
begin
  if req[l].valid then return true; end;
  if REQUEST_SEES_SNOOPS then
    return victim[l] != VictimNone | HostHoldsEntry(l);
  end;
  return false;
end;

function AllocPossible(l : Line) : boolean;
begin
  if way.state = WayI | way.tag = l then return true; end;
  if way.state = WayR then return false; end;
  return !VICTIM_NEEDS_ENTRY | SnoopEntries() < SNOOP_DEPTH;
end;

function SnoopAcceptable() : boolean;
begin
  if SNOOP_ENTRY_AT_ACCEPT then
    return HostEntries() < HOST_SNOOP_MAX & SnoopEntries() < SNOOP_DEPTH;
  end;
  return true;
end;

function HitHasEntry() : boolean;
begin
  if SNOOP_ENTRY_AT_ACCEPT then return true; end;
  return HostEntries() < HOST_SNOOP_MAX & SnoopEntries() < SNOOP_DEPTH;
end;

function GrantAllowed(l : Line; g : GoState) : boolean;
begin
  switch fabric[l].read_op
  case RdShared:
    return g = GoS | g = GoError | (g = GoE & fabric[l].core = CoreI);
  case RdOwn:
    return g = GoE | g = GoError | (g = GoM & fabric[l].core = CoreM);
  case RdOwnNoData:
    return g = GoE | g = GoError;
  end;
  return false;
end;

-- ---------------------------------------------------------------- start
startstate
begin
  undefine device;
  undefine link;
  undefine upstream;
  undefine req;
  undefine host;
  undefine fabric;
  undefine request_queue;
  undefine snoop_queue;
  undefine way;

  for l : Line do
    device[l].state := CacheI;
    device[l].busy := false;
    link[l].count := 0;
    upstream[l].rsp_valid := false;
    upstream[l].snoop_data_valid := false;
    upstream[l].pull_valid := false;
    req[l].valid := false;
    host[l].phase := HostNone;
    victim[l] := VictimNone;
    fabric[l].memory_fresh := true;
    fabric[l].core := CoreI;
    fabric[l].view := ViewI;
    fabric[l].read_valid := false;
    fabric[l].rdat_pending := false;
    fabric[l].want := WantNone;
    fabric[l].rsp_valid := false;
    fabric[l].data_valid := false;
  end;

  request_count := 0;
  snoop_count := 0;
  way.state := WayI;
  stopped := false;
end;

-- ================================================================ device
ruleset l : Line do

  ruleset op : Opcode do
    rule "device sends a request"
      !stopped & !device[l].busy & RequestAllowed(device[l].state, op)
    ==>
    begin
      device[l].busy := true;
      device[l].op := op;
      device[l].go_seen := false;
      device[l].data_seen := false;
      request_queue[request_count] := l;
      request_count := request_count + 1;
    end;
  end;

  rule "device writes the line"
    !stopped & !device[l].busy & (device[l].state = CacheE | device[l].state = CacheM)
  ==>
  begin
    NewValue(l);
    device[l].state := CacheM;
    device[l].fresh := true;
  end;

  rule "device drops a clean line"
    !stopped & !device[l].busy & (device[l].state = CacheS | device[l].state = CacheE)
  ==>
  begin
    device[l].state := CacheI;
    undefine device[l].fresh;
  end;

  rule "device takes an H2D message"
    link[l].count > 0
  ==>
  var m : Message;
      r : DeviceRsp;
      with_data : boolean;
  begin
    m := link[l].slot[0];
    PopLink(l);

    alias d : device[l]; u : upstream[l] do
      switch m.kind

      -- GO and write pulls
      case MsgGo:
        if !d.busy then error "GO with no request"; end;
        if d.go_seen then error "second GO"; end;
        switch d.op
        case RdShared:
          assert m.go = GoS | m.go = GoE | m.go = GoM | m.go = GoError "GO state for RdShared";
        case RdOwn:
          assert m.go = GoE | m.go = GoM | m.go = GoError "GO state for RdOwn";
        case RdOwnNoData:
          assert m.go = GoE | m.go = GoError "GO state for RdOwnNoData";
        case CleanEvict:
          assert m.go = GoWritePullDrop "GO for CleanEvict";
        case DirtyEvict:
          assert m.go = GoWritePull "GO for DirtyEvict";
        end;

        if IsCachingRead(d.op) then
          d.go_seen := true;
          d.go := m.go;
          if d.op = RdOwnNoData | d.data_seen then Install(l); end;
        elsif d.op = DirtyEvict then
          assert !u.pull_valid "write-pull data overrun";
          u.pull_valid := true;
          if d.state = CacheM then
            u.pull_bogus := false;
            u.pull_fresh := d.fresh;
          else
            u.pull_bogus := true;
            u.pull_fresh := false;
          end;
          d.state := CacheI;
          undefine d.fresh;
          DeviceDone(l);
        else
          d.state := CacheI;
          undefine d.fresh;
          DeviceDone(l);
        end;

      -- read data
      case MsgData:
        if !d.busy then error "data with no request"; end;
        assert d.op = RdShared | d.op = RdOwn "data for a request without data";
        assert !d.data_seen "second data";
        d.data_seen := true;
        d.data_fresh := m.fresh;
        if d.go_seen then Install(l); end;

      -- snoops
      case MsgSnoop:
        if d.busy & IsCachingRead(d.op) & d.op != RdOwnNoData then
          assert d.go_seen = d.data_seen "snoop between GO and data";
        end;
        assert !u.rsp_valid & !u.snoop_data_valid "snoop response overrun";
        with_data := false;
        switch m.snoop
        case SnpInv:
          switch d.state
          case CacheI: r := RspIHitI;
          case CacheS, CacheE: r := RspIHitSE;
          case CacheM: r := RspIFwdM; with_data := true;
          end;
        case SnpData:
          switch d.state
          case CacheI: r := RspIHitI;
          case CacheS, CacheE: r := RspSHitSE;
          case CacheM: r := RspSFwdM; with_data := true;
          end;
        end;

        u.rsp_valid := true;
        u.rsp := r;
        u.rsp_victim := m.victim;
        if with_data then
          u.snoop_data_valid := true;
          u.snoop_data_fresh := d.fresh;
        end;

        switch r
        case RspIHitI, RspIHitSE, RspIFwdM:
          d.state := CacheI;
          undefine d.fresh;
        case RspSHitSE, RspSFwdM:
          d.state := CacheS;
        else
        end;
      end;
    end;
  end;

end;

-- ================================================================ agent: requests
rule "agent accepts a request"
  request_count > 0 & !RequestBlocked(request_queue[0])
==>
var l : Line;
begin
  l := request_queue[0];
  if request_count > 1 then
    request_queue[0] := request_queue[1];
  else
    undefine request_queue[0];
  end;
  undefine request_queue[1];
  request_count := request_count - 1;

  undefine req[l];
  req[l].valid := true;
  req[l].op := device[l].op;
  req[l].cmp := CmpNone;
  req[l].data_in := false;
  req[l].go_sent := false;
  req[l].data_sent := device[l].op = RdOwnNoData;
  req[l].victim := false;
  if IsCachingRead(device[l].op) then
    req[l].phase := ReqAlloc;
  else
    req[l].phase := ReqEvict;
  end;

  cover "request meets a snoop of its line" HostHoldsEntry(l) | host[l].phase != HostNone;
end;

ruleset l : Line do

  rule "filter allocates a way"
    req[l].valid & req[l].phase = ReqAlloc & AllocPossible(l)
  ==>
  var v : Line;
  begin
    if way.state = WayI | way.tag = l then
      req[l].prior := way.state;
      way.tag := l;
      way.state := WayR;
    else
      v := way.tag;
      assert victim[v] = VictimNone "victim of a line already being back-snooped";
      if SnoopEntries() < SNOOP_DEPTH then
        if VICTIM_BEHIND_SNOOP & HostHit(v) then
          victim[v] := VictimWait;
        else
          victim[v] := VictimIssue;
        end;
        req[l].victim := true;
        req[l].victim_line := v;
      end;
      cover "victim behind a host snoop" HostHit(v);
      req[l].prior := WayI;
      way.tag := l;
      way.state := WayR;
    end;
    req[l].phase := ReqFabric;
  end;

  rule "agent sends fab_req"
    req[l].valid & req[l].phase = ReqFabric
  ==>
  begin
    assert !fabric[l].read_valid "second read of a line at the fabric";
    assert !(upstream[l].snoop_data_valid & victim[l] != VictimNone) & !upstream[l].pull_valid
      "read ahead of the line's write-back";
    fabric[l].read_valid := true;
    fabric[l].read_op := req[l].op;
    req[l].phase := ReqWait;
  end;

  rule "agent takes fab_cmp"
    req[l].valid & req[l].cmp = CmpRegister
  ==>
  begin
    req[l].cmp := CmpArrived;
  end;

  rule "agent sends GO"
    req[l].valid & IsCachingRead(req[l].op) & req[l].cmp = CmpArrived & !req[l].go_sent
    & !(req[l].victim & victim[req[l].victim_line] != VictimNone)
  ==>
  begin
    SendGo(l, req[l].grant);
    req[l].go_sent := true;
    if !WAY_RESERVED_UNTIL_SENT then
      assert WayHolds(l) "granted way lost";
      way.state := GrantedWay(req[l].grant, req[l].prior);
      if way.state = WayI then undefine way.tag; end;
    end;
  end;

  rule "agent sends h2d_data"
    req[l].valid & req[l].data_in & !req[l].data_sent
  ==>
  begin
    SendData(l, req[l].data_fresh);
    req[l].data_sent := true;
  end;

  rule "agent retires a read"
    req[l].valid & req[l].go_sent & req[l].data_sent
  ==>
  begin
    if WAY_RESERVED_UNTIL_SENT then
      assert WayHolds(l) & way.state = WayR "granted way lost";
      way.state := GrantedWay(req[l].grant, req[l].prior);
      if way.state = WayI then undefine way.tag; end;
    end;
    ClearRequest(l);
  end;

  rule "filter takes an eviction's update"
    req[l].valid & req[l].phase = ReqEvict
  ==>
  begin
    if WayHolds(l) then
      assert way.state != WayR "eviction of a reserved way";
      way.state := WayI;
      undefine way.tag;
    end;
    req[l].phase := ReqEvictGo;
  end;

  rule "agent sends an eviction GO"
    req[l].valid & req[l].phase = ReqEvictGo
  ==>
  begin
    switch req[l].op
    case CleanEvict:
      SendGo(l, GoWritePullDrop);
    else
      SendGo(l, GoWritePull);
    end;

    if req[l].op = DirtyEvict then
      req[l].phase := ReqPull;
    else
      ClearRequest(l);
    end;
  end;

  rule "agent takes write-pull data"
    upstream[l].pull_valid
  ==>
  begin
    assert req[l].valid & req[l].phase = ReqPull "write-pull data with no waiting entry";
    if !(upstream[l].pull_bogus & DROP_BOGUS_DATA) then
      WriteBack(l, upstream[l].pull_fresh);
    end;
    cover "bogus write-pull data" upstream[l].pull_bogus;
    upstream[l].pull_valid := false;
    undefine upstream[l].pull_fresh;
    undefine upstream[l].pull_bogus;
    ClearRequest(l);
  end;

end;

-- ================================================================ agent: snoops
rule "agent accepts a host snoop"
  snoop_count > 0 & SnoopAcceptable()
==>
var l : Line;
begin
  l := snoop_queue[0];
  if snoop_count > 1 then
    snoop_queue[0] := snoop_queue[1];
  else
    undefine snoop_queue[0];
  end;
  undefine snoop_queue[1];
  snoop_count := snoop_count - 1;

  cover "completion and snoop in one cycle" req[l].valid & req[l].cmp = CmpRegister;

  if req[l].valid & IsCachingRead(req[l].op)
     & (req[l].cmp = CmpArrived | (req[l].cmp = CmpRegister & HOLD_ON_CMP_REGISTER)) then
    host[l].phase := HostHeldRequest;
  elsif req[l].valid & IsEviction(req[l].op) then
    host[l].phase := HostHeldEvict;
  elsif victim[l] != VictimNone then
    host[l].phase := HostHeldVictim;
  else
    host[l].phase := HostLookup;
  end;
end;

ruleset l : Line do

  rule "filter answers a host snoop"
    host[l].phase = HostLookup & (!WayHolds(l) | HitHasEntry())
  ==>
  begin
    if WayHolds(l) then
      host[l].phase := HostIssue;
    elsif MISS_CHECKS_VICTIMS & victim[l] != VictimNone then
      cover "snoop misses on a line being back-snooped" true;
      host[l].phase := HostHeldVictim;
    elsif MISS_CHECKS_VICTIMS & req[l].valid & IsEviction(req[l].op) then
      host[l].phase := HostHeldEvict;
    else
      SnoopResponse(l, RspI, false);
      host[l].phase := HostNone;
      undefine host[l].op;
    end;
  end;

  rule "agent sends a host snoop"
    host[l].phase = HostIssue
  ==>
  begin
    SendSnoop(l, host[l].op, false);
    host[l].phase := HostSent;
  end;

  rule "agent takes a host snoop response"
    upstream[l].rsp_valid & !upstream[l].rsp_victim
  ==>
  var r : FabricRsp;
      with_data : boolean;
  begin
    assert host[l].phase = HostSent "snoop response with no waiting entry";
    with_data := false;
    switch upstream[l].rsp
    case RspIHitI, RspIHitSE: r := RspI;
    case RspSHitSE: r := RspS;
    case RspIFwdM: r := FabRspIFwdM; with_data := true;
    case RspSFwdM: r := FabRspSFwdM; with_data := true;
    end;

    if WayHolds(l) & way.state != WayR then
      switch host[l].op
      case SnpInv:
        way.state := WayI;
        undefine way.tag;
      case SnpData:
        way.state := WayS;
      else
      end;
    end;

    SnoopResponse(l, r, with_data);
    upstream[l].rsp_valid := false;
    undefine upstream[l].rsp;
    undefine upstream[l].rsp_victim;
    if with_data then
      host[l].phase := HostData;
    else
      host[l].phase := HostNone;
      undefine host[l].op;
    end;
  end;

  rule "agent forwards snoop data"
    upstream[l].snoop_data_valid & host[l].phase = HostData
  ==>
  begin
    fabric[l].data_valid := true;
    fabric[l].data_fresh := upstream[l].snoop_data_fresh;
    upstream[l].snoop_data_valid := false;
    undefine upstream[l].snoop_data_fresh;
    host[l].phase := HostNone;
    undefine host[l].op;
  end;

  rule "eviction ends, held snoop looks up again"
    host[l].phase = HostHeldEvict & !(req[l].valid & IsEviction(req[l].op))
  ==>
  begin
    host[l].phase := HostLookup;
  end;

  rule "back-snoop ends, held snoop looks up again"
    host[l].phase = HostHeldVictim & victim[l] = VictimNone
  ==>
  begin
    host[l].phase := HostLookup;
  end;

  -- back-snoops
  rule "back-snoop leaves the host snoop's wait"
    victim[l] = VictimWait & !HostHit(l)
  ==>
  begin
    victim[l] := VictimIssue;
  end;

  rule "agent sends a back-snoop"
    victim[l] = VictimIssue
  ==>
  begin
    SendSnoop(l, SnpInv, true);
    victim[l] := VictimSent;
  end;

  rule "agent takes a back-snoop response"
    upstream[l].rsp_valid & upstream[l].rsp_victim
  ==>
  begin
    assert victim[l] = VictimSent "back-snoop response with no waiting entry";
    switch upstream[l].rsp
    case RspIFwdM:
      victim[l] := VictimData;
    case RspIHitI, RspIHitSE:
      victim[l] := VictimNone;
    else
      error "back-snoop response keeps the line";
    end;
    upstream[l].rsp_valid := false;
    undefine upstream[l].rsp;
    undefine upstream[l].rsp_victim;
  end;

  rule "agent writes back victim data"
    upstream[l].snoop_data_valid & victim[l] = VictimData
  ==>
  begin
    WriteBack(l, upstream[l].snoop_data_fresh);
    upstream[l].snoop_data_valid := false;
    undefine upstream[l].snoop_data_fresh;
    victim[l] := VictimNone;
  end;

end;

-- ================================================================ fabric
ruleset l : Line do

  -- a host core asks for the line
  rule "core reads shared"
    !stopped & fabric[l].want = WantNone & fabric[l].core = CoreI
  ==>
  begin
    if fabric[l].view = ViewE then
      fabric[l].want := WantShared;
      FabricSnoop(l, SnpData);
    else
      assert fabric[l].memory_fresh "core reads an old value";
      fabric[l].core := CoreS;
      fabric[l].core_fresh := true;
    end;
  end;

  rule "core reads for ownership"
    !stopped & fabric[l].want = WantNone & (fabric[l].core = CoreI | fabric[l].core = CoreS)
  ==>
  begin
    if fabric[l].view != ViewI then
      fabric[l].want := WantOwn;
      FabricSnoop(l, SnpInv);
    else
      assert fabric[l].memory_fresh "core reads an old value";
      fabric[l].core := CoreE;
      fabric[l].core_fresh := true;
    end;
  end;

  rule "core completes after the snoop"
    fabric[l].want != WantNone & fabric[l].rsp_valid
    & (!fabric[l].rsp_has_data | fabric[l].data_valid)
  ==>
  var fresh : boolean;
  begin
    alias f : fabric[l] do
      if f.rsp = FabRspSFwdM | f.rsp = FabRspIFwdM then
        assert f.data_fresh "snoop data carries an old value";
      end;
      if f.rsp = FabRspSFwdM then
        f.memory_fresh := f.data_fresh;
      end;
      if f.rsp_has_data then
        fresh := f.data_fresh;
      else
        fresh := f.memory_fresh;
      end;

      switch f.want
      case WantShared:
        if f.rsp = RspI | f.rsp = FabRspIFwdM then
          f.view := ViewI;
          if f.rsp = FabRspIFwdM then f.memory_fresh := f.data_fresh; end;
        else
          f.view := ViewS;
        end;
        assert fresh "core reads an old value";
        f.core := CoreS;
        f.core_fresh := true;
      case WantOwn:
        assert f.rsp = RspI | f.rsp = FabRspIFwdM "device keeps a copy after SnpInv";
        f.view := ViewI;
        assert fresh "core reads an old value";
        if f.rsp = FabRspIFwdM then f.core := CoreM; else f.core := CoreE; end;
        f.core_fresh := true;
      end;

      f.want := WantNone;
      f.rsp_valid := false;
      undefine f.rsp;
      undefine f.rsp_has_data;
      f.data_valid := false;
      undefine f.data_fresh;
    end;
  end;

  rule "core writes"
    !stopped & fabric[l].want = WantNone & (fabric[l].core = CoreE | fabric[l].core = CoreM)
  ==>
  begin
    NewValue(l);
    fabric[l].core := CoreM;
    fabric[l].core_fresh := true;
  end;

  rule "core evicts"
    !stopped & fabric[l].want = WantNone & fabric[l].core != CoreI
  ==>
  begin
    if fabric[l].core = CoreM then
      fabric[l].memory_fresh := fabric[l].core_fresh;
    end;
    fabric[l].core := CoreI;
    undefine fabric[l].core_fresh;
  end;

  -- the agent's read, ordered after any snoop already sent for the line
  ruleset g : GoState do
    rule "fabric completes a read"
      fabric[l].read_valid & fabric[l].want = WantNone & GrantAllowed(l, g)
    ==>
    var op : Opcode;
        fresh : boolean;
    begin
      alias f : fabric[l] do
        op := f.read_op;

        if g = GoError then
          fresh := false;
        elsif g = GoM then
          fresh := f.core_fresh;
          f.core := CoreI;
          undefine f.core_fresh;
          f.view := ViewE;
        else
          if f.core = CoreM then f.memory_fresh := f.core_fresh; end;
          if op = RdShared & f.core != CoreI then
            f.core := CoreS;
          elsif op != RdShared then
            f.core := CoreI;
            undefine f.core_fresh;
          end;
          fresh := f.memory_fresh;
          if g = GoS then
            if f.view = ViewI then f.view := ViewS; end;
          else
            f.view := ViewE;
          end;
        end;

        assert req[l].valid & req[l].cmp = CmpNone "completion with no waiting entry";
        req[l].cmp := CmpRegister;
        req[l].grant := g;
        if op != RdOwnNoData then
          f.rdat_pending := true;
          f.rdat_fresh := fresh;
        end;
        f.read_valid := false;
        undefine f.read_op;
      end;
    end;
  end;

  rule "fabric sends read data"
    fabric[l].rdat_pending
  ==>
  begin
    assert req[l].valid & !req[l].data_in "read data with no waiting entry";
    req[l].data_in := true;
    req[l].data_fresh := fabric[l].rdat_fresh;
    fabric[l].rdat_pending := false;
    undefine fabric[l].rdat_fresh;
  end;

end;

-- ---------------------------------------------------------------- properties
-- A line with an eviction outstanding is no longer written by the device.
function DeviceHolds(l : Line) : boolean;
begin
  return device[l].state != CacheI & !(device[l].busy & IsEviction(device[l].op));
end;

invariant "one owner"
  forall l : Line do
    !((device[l].state = CacheE | device[l].state = CacheM) & DeviceHolds(l) & fabric[l].core != CoreI)
    & !((fabric[l].core = CoreE | fabric[l].core = CoreM) & DeviceHolds(l))
  end;

invariant "newest value kept"
  forall l : Line do NewestKept(l) end;

function Idle() : boolean;
begin
  return request_count = 0 & snoop_count = 0
       & forall l : Line do
           !device[l].busy & link[l].count = 0
           & !upstream[l].rsp_valid & !upstream[l].snoop_data_valid & !upstream[l].pull_valid
           & !req[l].valid & host[l].phase = HostNone & victim[l] = VictimNone
           & fabric[l].want = WantNone & !fabric[l].read_valid & !fabric[l].rdat_pending
         end;
end;

-- Deadlock check: once the device and the cores stop, every transaction must
-- finish, so a state with no rule enabled is a deadlock.
rule "device and cores stop"
  !stopped
==>
begin
  stopped := true;
end;

rule "all transactions finished"
  stopped & Idle()
==>
begin
end;

cover "victim finds the snoop tracker full"
  exists l : Line do
    req[l].valid & req[l].phase = ReqAlloc & way.state != WayI & way.state != WayR
    & way.tag != l & SnoopEntries() = SNOOP_DEPTH
  end;

cover "eviction crosses a host snoop"
  exists l : Line do
    req[l].valid & IsEviction(req[l].op) & host[l].phase != HostNone
  end;
