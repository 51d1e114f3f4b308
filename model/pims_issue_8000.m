const
  TRCD: 2;
  TRAS: 5;
  TRP: 2;
  TCCD: 4;
  TWTR: 6;
  TRTP: 2;
  TWR: 3;
  TRFC: 2;
  TREFI: 16;
  TAAW: 8;
  NAAW: 1;
  OWED_MAX: 4;
  RDEN: 2;
  LAT0: 3;
  LAT1: 0;
  LAT_MAX: 3;
  READS: 2;
  BUFFER: 4;
  QUEUE: 2;
  MACS: 2;
  RDRESES: 3;
  PHY_HOLD: 2;
  STALL: 1;

type
  cmd_t: enum { C_NONE, C_ACT, C_MAC, C_RDRES, C_PRE, C_REF, C_MARK };
  bank_t: enum { B_CLOSED, B_OPEN, B_REFRESH };
  window_t: array [1..NAAW] of 0..TAAW;
  lat_t: 0..LAT_MAX;
  wpipe_t: array [1..5] of boolean;
  rpipe_t: array [1..RDEN+2] of boolean;
  hist_t: array [1..LAT_MAX] of boolean;
  sub_t: 0..1;

  entry_t: record
    sub: sub_t;
    last: boolean;
  end;

var
  -- scheduler of subchannel 0
  open: boolean;
  since_act: 0..TRAS;
  since_pre: 0..TRP;
  since_ref: 0..TRFC;
  since_cas: 0..TCCD;
  since_mac: 0..TWTR;
  since_rdres: 0..TRTP;
  window: window_t;
  refi: 0..TREFI-1;
  owed: 0..OWED_MAX;
  reads: 0..READS;
  ack: boolean;
  queue: array [1..QUEUE] of cmd_t;
  queued: 0..QUEUE;
  port: cmd_t;
  wpipe: wpipe_t;
  rpipe: rpipe_t;

  -- sequencer
  in_tile: boolean;
  starved: 0..STALL;
  macs: 0..MACS;
  rdreses: 0..RDRESES;

  -- subchannel 1, as a source of MACab and result bursts
  since_cas1: 0..TCCD;
  mac1_head: boolean;
  yielded: boolean;
  port1_mac: boolean;
  reads1: 0..READS;
  rpipe1: rpipe_t;

  -- phy read return and collector
  latency: array [sub_t] of lat_t;
  hist: array [sub_t] of hist_t;
  half: array [sub_t] of boolean;
  fifo: array [1..2*BUFFER] of entry_t;
  fifo_count: 0..2*BUFFER;

  -- dram and phy checker
  bank: bank_t;
  d_since_act: 0..TRAS;
  d_since_pre: 0..TRP;
  d_since_ref: 0..TRFC;
  d_since_cas: 0..TCCD;
  d_since_mac: 0..TWTR;
  d_since_rdres: 0..TRTP;
  d_acts: array [1..NAAW] of 0..TAAW;
  d_refi: 0..TREFI-1;
  d_owed: 0..OWED_MAX;
  mac_seen: array [1..4] of boolean;
  rdres_seen: array [1..RDEN+1] of boolean;
  req: boolean;
  updating: boolean;
  held: 0..PHY_HOLD;
  bursts: 0..READS;
  expired: 0..OWED_MAX;

-- counters

function inc(x: 0..TAAW; limit: 0..TAAW): 0..TAAW;
begin
  if x < limit then
    return x + 1;
  else
    return limit;
  end;
end;

function window_full(w: window_t): boolean;
var
  n: 0..NAAW;
begin
  n := 0;
  for i: 1..NAAW do
    if w[i] > 0 then
      n := n + 1;
    end;
  end;
  return n >= NAAW;
end;

-- slots are kept sorted, largest first; a slot loaded in the decision cycle
-- reads tAAW - 1 in the next, so the slot is free exactly tAAW cycles later
procedure window_load(var w: window_t);
var
  t: 0..TAAW;
begin
  w[NAAW] := TAAW - 1;
  for i: 1..NAAW do
    for j: 1..NAAW do
      if j < NAAW then
        if w[j] < w[j+1] then
          t := w[j];
          w[j] := w[j+1];
          w[j+1] := t;
        end;
      end;
    end;
  end;
end;

procedure window_tick(var w: window_t);
begin
  for i: 1..NAAW do
    if w[i] > 0 then
      w[i] := w[i] - 1;
    end;
  end;
end;

function write_pending(): boolean;
begin
  for i: 1..5 do
    if wpipe[i] then
      return true;
    end;
  end;
  return false;
end;

function head(): cmd_t;
begin
  if queued = 0 then
    return C_NONE;
  else
    return queue[1];
  end;
end;

function buffered(s: sub_t): 0..2*BUFFER;
var
  n: 0..2*BUFFER;
begin
  n := 0;
  for i: 1..2*BUFFER do
    if i <= fifo_count then
      if fifo[i].sub = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- sequencer: a tile is ACTab, up to MACS MACab and RDRESES RDRES in any order,
-- then PREab; MARK may follow any tile

function can_push(c: cmd_t): boolean;
begin
  if queued = QUEUE then
    return false;
  end;
  switch c
  case C_ACT:
    return !in_tile;
  case C_MARK:
    return !in_tile;
  case C_MAC:
    return in_tile & macs < MACS;
  case C_RDRES:
    return in_tile & rdreses < RDRESES;
  case C_PRE:
    return in_tile & macs + rdreses > 0;
  else
    return false;
  end;
end;

procedure push(c: cmd_t);
begin
  queued := queued + 1;
  queue[queued] := c;
  switch c
  case C_ACT:
    in_tile := true;
    macs := 0;
    rdreses := 0;
  case C_MAC:
    macs := macs + 1;
  case C_RDRES:
    rdreses := rdreses + 1;
  case C_PRE:
    in_tile := false;
    undefine macs;
    undefine rdreses;
  else
  end;
end;

procedure pop();
begin
  for i: 1..QUEUE do
    if i < queued then
      queue[i] := queue[i+1];
    end;
  end;
  undefine queue[QUEUE];
  queued := queued - 1;
end;

-- issue decision of subchannel 0

function claim(): boolean;
begin
  return head() = C_MAC & open & since_act >= TRCD & since_cas >= TCCD;
end;

function can_ack(): boolean;
begin
  return req & !ack & !open & owed = 0
       & !write_pending() & reads = 0;
end;

function decide(): cmd_t;
begin
  if ack then
    return C_NONE;
  end;
  if owed > 0 & !open & since_pre >= TRP & since_ref >= TRFC then
    return C_REF;
  end;
  switch head()
  case C_ACT:
    if !open & since_pre >= TRP & since_ref >= TRFC & !window_full(window)
     & owed = 0 & !req then
      return C_ACT;
    end;
  case C_MAC:
    if claim() then
      return C_MAC;
    end;
  case C_RDRES:
    if open & since_act >= TRCD & since_mac >= TWTR & since_cas >= TCCD
     & reads < READS then
      return C_RDRES;
    end;
  case C_PRE:
    if open & since_act >= TRAS & since_rdres >= TRTP & since_mac >= TWR then
      return C_PRE;
    end;
  case C_MARK:
    return C_MARK;
  else
  end;
  return C_NONE;
end;

-- dram and phy checker, on the port registers

procedure dram_check();
var
  wrdata_en: boolean;
  rddata_en: boolean;
begin
  wrdata_en := wpipe[4] | wpipe[5];
  rddata_en := rpipe[RDEN+1] | rpipe[RDEN+2];

  if port != C_NONE & updating then
    error "command at the DFI during a PHY update";
  end;
  if (wrdata_en | rddata_en) & updating then
    error "DFI data enable during a PHY update";
  end;

  if port = C_MAC & port1_mac then
    error "MACab on both subchannels in one cycle";
  end;

  switch port
  case C_ACT:
    if bank != B_CLOSED then
      error "ACTab while a row is open or a refresh runs";
    end;
    if d_since_pre < TRP then
      error "ACTab inside tRP";
    end;
    if d_acts[NAAW] < TAAW then
      error "more than NAAW ACTab in one tAAW window";
    end;
    bank := B_OPEN;
    d_since_act := 0;
    for i: 1..NAAW do
      if NAAW + 1 - i > 1 then
        d_acts[NAAW + 1 - i] := d_acts[NAAW - i];
      end;
    end;
    d_acts[1] := 0;
  case C_MAC:
    if bank != B_OPEN then
      error "MACab with no row open";
    end;
    if d_since_act < TRCD then
      error "MACab inside tRCD";
    end;
    if d_since_cas < TCCD then
      error "MACab inside tCCD";
    end;
    d_since_cas := 0;
    d_since_mac := 0;
  case C_RDRES:
    if bank != B_OPEN then
      error "RDRES with no row open";
    end;
    if d_since_act < TRCD then
      error "RDRES inside tRCD";
    end;
    if d_since_cas < TCCD then
      error "RDRES inside tCCD";
    end;
    if d_since_mac < TWTR then
      error "RDRES inside tWTR";
    end;
    d_since_cas := 0;
    d_since_rdres := 0;
  case C_PRE:
    if bank = B_REFRESH then
      error "PREab inside tRFC";
    end;
    if bank = B_OPEN & d_since_act < TRAS then
      error "PREab inside tRAS";
    end;
    if d_since_rdres < TRTP then
      error "PREab inside tRTP";
    end;
    if d_since_mac < TWR then
      error "PREab inside tWR";
    end;
    bank := B_CLOSED;
    d_since_pre := 0;
  case C_REF:
    if bank != B_CLOSED then
      error "REFab while a row is open or a refresh runs";
    end;
    if d_since_pre < TRP then
      error "REFab inside tRP";
    end;
    bank := B_REFRESH;
    d_since_ref := 0;
    if d_owed > 0 then
      d_owed := d_owed - 1;
    end;
  else
  end;

  if wrdata_en != (mac_seen[3] | mac_seen[4]) then
    error "write data enable does not match the MACab at WRLAT";
  end;
  if rddata_en != (rdres_seen[RDEN] | rdres_seen[RDEN+1]) then
    error "read data enable does not match the RDRES at trddata_en";
  end;

  -- phy update handshake
  if ack & req & !updating then
    for i: 1..4 do
      if mac_seen[i] then
        error "phyupd_ack with write data still to come";
      end;
    end;
    for i: 1..RDEN+1 do
      if rdres_seen[i] then
        error "phyupd_ack with read data still to come";
      end;
    end;
    for i: 1..LAT_MAX do
      if hist[0][i] then
        error "phyupd_ack with read data still to come";
      end;
    end;
    updating := true;
    held := 0;
  end;
  if updating & !ack then
    error "phyupd_ack falls while phyupd_req is high";
  end;
end;

-- one ck_core cycle; the inputs are the sequencer's push, subchannel 1's
-- queue head (1 an RDRES it issues now, 2 a MACab that is ready from the next
-- cycle on except for tCCD) and the PHY's request
ruleset pushed: cmd_t; other: 0..2; phy: 0..2 do
rule "cycle"
  (pushed = C_NONE & !(in_tile & queued = 0 & starved = STALL) | can_push(pushed))
  & (other = 0
     | other = 1 & !mac1_head & since_cas1 >= TCCD & reads1 < READS
     | other = 2 & !mac1_head)
  & (phy = 0 & !(updating & held = PHY_HOLD)
     | phy = 1 & !req & !ack
     | phy = 2 & updating)
==>
var
  cmd: cmd_t;
  arrive: array [sub_t] of boolean;
  done: array [sub_t] of boolean;
  e: entry_t;
  ack_next: boolean;
  seen: cmd_t;
  ready1: boolean;
  mac1: boolean;
begin
  seen := port;
  dram_check();

  -- read data from the phy, at the trained latency after rddata_en
  arrive[0] := false;
  arrive[1] := false;
  if latency[0] = 0 then
    arrive[0] := rpipe[RDEN+1] | rpipe[RDEN+2];
  else
    arrive[0] := hist[0][latency[0]];
  end;
  if latency[1] = 0 then
    arrive[1] := rpipe1[RDEN+1] | rpipe1[RDEN+2];
  else
    arrive[1] := hist[1][latency[1]];
  end;
  if updating & arrive[0] then
    error "read data returns during a PHY update";
  end;

  -- collector takes the oldest entry
  done[0] := false;
  done[1] := false;
  if fifo_count > 0 then
    e := fifo[1];
    for i: 1..2*BUFFER do
      if i < fifo_count then
        fifo[i] := fifo[i+1];
      end;
    end;
    undefine fifo[2*BUFFER];
    fifo_count := fifo_count - 1;
    done[e.sub] := e.last;
  end;

  -- return buffer
  for s: sub_t do
    if arrive[s] then
      if s = 0 & reads = 0 | s = 1 & reads1 = 0 then
        error "result burst with no RDRES outstanding";
      end;
      fifo_count := fifo_count + 1;
      fifo[fifo_count].sub := s;
      fifo[fifo_count].last := half[s];
      half[s] := !half[s];
      if buffered(s) > BUFFER then
        error "return buffer overflow (RB_ERR)";
      end;
      if buffered(s) > 2 then
        error "return buffer holds more than one burst";
      end;
    end;
  end;
  if fifo_count > 3 then
    error "more than 3 entries wait for the collector";
  end;

  -- issue decision
  cmd := decide();
  if claim() & cmd != C_MAC then
    error "vector-memory port claimed by subchannel 0 without a MACab";
  end;

  -- subchannel 1 yields the vector-memory port to subchannel 0's claim
  ready1 := mac1_head & since_cas1 >= TCCD;
  mac1 := ready1 & !claim();
  if cmd = C_MAC & mac1 then
    error "two vector-memory reads in one cycle";
  end;
  if ready1 & !mac1 & yielded then
    error "MACab of subchannel 1 waits more than one cycle";
  end;
  yielded := ready1 & !mac1;

  ack_next := ack;
  if ack then
    ack_next := req;
  elsif can_ack() then
    ack_next := true;
  end;

  -- scheduler registers
  since_act := inc(since_act, TRAS);
  since_pre := inc(since_pre, TRP);
  since_ref := inc(since_ref, TRFC);
  since_cas := inc(since_cas, TCCD);
  since_mac := inc(since_mac, TWTR);
  since_rdres := inc(since_rdres, TRTP);
  window_tick(window);
  switch cmd
  case C_ACT:
    open := true;
    since_act := 1;
    window_load(window);
    pop();
  case C_MAC:
    since_cas := 1;
    since_mac := 1;
    pop();
  case C_RDRES:
    since_cas := 1;
    since_rdres := 1;
    pop();
  case C_PRE:
    open := false;
    since_pre := 1;
    pop();
  case C_REF:
    since_ref := 1;
  case C_MARK:
    pop();
  else
  end;

  if cmd = C_REF then
    expired := expired - 1;
  end;
  if refi = TREFI - 1 & expired < OWED_MAX then
    expired := expired + 1;
  end;
  if refi = TREFI - 1 then
    refi := 0;
    if owed = OWED_MAX & cmd != C_REF then
      error "refresh owed would pass the postponement limit (REF_ERR)";
    end;
    if cmd != C_REF then
      owed := owed + 1;
    end;
  else
    refi := refi + 1;
    if cmd = C_REF then
      owed := owed - 1;
    end;
  end;

  if cmd = C_RDRES & !done[0] then
    reads := reads + 1;
  elsif cmd != C_RDRES & done[0] then
    reads := reads - 1;
  end;
  if cmd = C_RDRES then
    bursts := bursts + 1;
  end;
  if done[0] then
    bursts := bursts - 1;
  end;
  if other = 1 & !done[1] then
    reads1 := reads1 + 1;
  elsif other != 1 & done[1] then
    reads1 := reads1 - 1;
  end;
  since_cas1 := inc(since_cas1, TCCD);
  if mac1 | other = 1 then
    since_cas1 := 1;
  end;
  if other = 2 then
    mac1_head := true;
  elsif mac1 then
    mac1_head := false;
  end;
  ack := ack_next;

  -- dfi pipelines and port
  for s: sub_t do
    for i: 1..LAT_MAX do
      if LAT_MAX + 1 - i > 1 then
        hist[s][LAT_MAX + 1 - i] := hist[s][LAT_MAX - i];
      end;
    end;
  end;
  hist[0][1] := rpipe[RDEN+1] | rpipe[RDEN+2];
  hist[1][1] := LAT1 > 0 & (rpipe1[RDEN+1] | rpipe1[RDEN+2]);
  for i: 1..5 do
    if 6 - i > 1 then
      wpipe[6 - i] := wpipe[5 - i];
    end;
  end;
  wpipe[1] := cmd = C_MAC;
  for i: 1..RDEN+2 do
    if RDEN + 3 - i > 1 then
      rpipe[RDEN + 3 - i] := rpipe[RDEN + 2 - i];
      rpipe1[RDEN + 3 - i] := rpipe1[RDEN + 2 - i];
    end;
  end;
  rpipe[1] := cmd = C_RDRES;
  rpipe1[1] := other = 1;
  if cmd = C_MARK then
    port := C_NONE;
  else
    port := cmd;
  end;
  port1_mac := mac1;

  -- dram and phy registers
  d_since_act := inc(d_since_act, TRAS);
  d_since_pre := inc(d_since_pre, TRP);
  d_since_ref := inc(d_since_ref, TRFC);
  d_since_cas := inc(d_since_cas, TCCD);
  d_since_mac := inc(d_since_mac, TWTR);
  d_since_rdres := inc(d_since_rdres, TRTP);
  if bank = B_REFRESH & d_since_ref >= TRFC then
    bank := B_CLOSED;
  end;
  for i: 1..NAAW do
    d_acts[i] := inc(d_acts[i], TAAW);
  end;
  if d_refi = TREFI - 1 then
    d_refi := 0;
    if d_owed = OWED_MAX then
      error "dram has more refreshes postponed than allowed";
    end;
    d_owed := d_owed + 1;
  else
    d_refi := d_refi + 1;
  end;
  for i: 1..4 do
    if 5 - i > 1 then
      mac_seen[5 - i] := mac_seen[4 - i];
    end;
  end;
  mac_seen[1] := seen = C_MAC;
  for i: 1..RDEN+1 do
    if RDEN + 2 - i > 1 then
      rdres_seen[RDEN + 2 - i] := rdres_seen[RDEN + 1 - i];
    end;
  end;
  rdres_seen[1] := seen = C_RDRES;
  if updating & held < PHY_HOLD then
    held := held + 1;
  end;

  -- sequencer
  if pushed != C_NONE then
    push(pushed);
    starved := 0;
  elsif in_tile & queued = 0 then
    starved := starved + 1;
  else
    starved := 0;
  end;

  -- phy request
  if phy = 1 then
    req := true;
  elsif phy = 2 then
    req := false;
    updating := false;
    held := 0;
  end;
end;
end;

startstate "after power-up initialization"
begin
  open := false;
  since_act := TRAS;
  since_pre := TRP;
  since_ref := TRFC;
  since_cas := TCCD;
  since_mac := TWTR;
  since_rdres := TRTP;
  for i: 1..NAAW do
    window[i] := 0;
  end;
  refi := 0;
  owed := 0;
  reads := 0;
  ack := false;
  undefine queue;
  queued := 0;
  port := C_NONE;
  for i: 1..5 do
    wpipe[i] := false;
  end;
  for i: 1..RDEN+2 do
    rpipe[i] := false;
    rpipe1[i] := false;
  end;
  in_tile := false;
  starved := 0;
  undefine macs;
  undefine rdreses;
  since_cas1 := TCCD;
  mac1_head := false;
  yielded := false;
  port1_mac := false;
  reads1 := 0;
  latency[0] := LAT0;
  latency[1] := LAT1;
  for s: sub_t do
    for i: 1..LAT_MAX do
      hist[s][i] := false;
    end;
    half[s] := false;
  end;
  undefine fifo;
  fifo_count := 0;

  bank := B_CLOSED;
  d_since_act := TRAS;
  d_since_pre := TRP;
  d_since_ref := TRFC;
  d_since_cas := TCCD;
  d_since_mac := TWTR;
  d_since_rdres := TRTP;
  for i: 1..NAAW do
    d_acts[i] := TAAW;
  end;
  d_refi := 0;
  d_owed := 0;
  for i: 1..4 do
    mac_seen[i] := false;
  end;
  for i: 1..RDEN+1 do
    rdres_seen[i] := false;
  end;
  req := false;
  updating := false;
  held := 0;
  bursts := 0;
  expired := 0;
end;

invariant "outstanding result reads match the bursts not yet taken"
  reads = bursts;

invariant "refresh owed counts every expiry and every REFab"
  owed = expired;

invariant "refresh owed matches the dram"
  d_owed = owed + (port = C_REF ? 1 : 0);

-- scenarios that must be reached

cover "ACTab held by the window"
  head() = C_ACT & !open & since_pre >= TRP & since_ref >= TRFC
  & owed = 0 & !req & !ack & window_full(window);
cover "REFab while the queue head is ACTab"
  head() = C_ACT & port = C_REF;
cover "RDRES held by the outstanding limit"
  head() = C_RDRES & open & reads = READS;
cover "RDRES exactly tWTR after MACab"
  port = C_RDRES & d_since_mac = TWTR;
cover "MACab exactly tCCD after MACab"
  port = C_MAC & d_since_cas = TCCD;
cover "PHY update"
  ack & updating;
cover "MACab of subchannel 1 held for subchannel 0"
  yielded;
cover "MACab of subchannel 1 in the cycle after one of subchannel 0"
  port1_mac & mac_seen[1];
cover "RDRES of both subchannels in one cycle"
  port = C_RDRES & rpipe1[1];
cover "3 entries wait for the collector"
  fifo_count = 3;
