-- link protocol between the controller and the card, message level
-- sizes and switches come from run_models.sh

const
  CNTMOD: 8;

type
  link_t: 0..NLINK-1;
  lane_t: 0..NLANE-1;
  seq_t: 0..SEQMOD-1;
  win_t: 0..WINDOW;
  slot_t: 0..WINDOW-1;
  epoch_t: 0..MAXFAULT;
  fault_t: 0..MAXFAULT;
  tag_t: 0..1;
  idx_t: 0..NDATA-1;
  sent_t: 0..NDATA;
  unit_t: 1..UMAX;
  cnt_t: 0..CNTMOD-1;
  kind_t: enum { K_DATA, K_OPEN, K_END };

  frame_t: record
    kind: kind_t;
    lane: lane_t;
    tag: tag_t;
    idx: idx_t;
    units: unit_t;
    seq: seq_t;
    epoch: epoch_t;
  end;

  -- controller side
  cmode_t: enum { C_UP, C_TRAIN };
  ctl_t: record
    mode: cmode_t;
    epoch: epoch_t;
    base: seq_t;
    count: win_t;
    sendpos: win_t;
    buf: array [slot_t] of frame_t;
    charged: array [lane_t] of cnt_t;
    returned: array [lane_t] of cnt_t;
    lasttag: array [lane_t] of tag_t;
  end;

  tstate_t: enum { T_FREE, T_OPEN, T_ENDSENT };
  task_t: record
    st: tstate_t;
    link: link_t;
    tag: tag_t;
    sent: sent_t;
    seen: boolean;
    orphan: boolean;
  end;

  wire_t: record
    n: 0..CHAN;
    q: array [0..CHAN-1] of frame_t;
  end;

  -- card side
  rstate_t: enum { R_UP, R_TRAIN };
  rx_t: record
    state: rstate_t;
    epoch: epoch_t;
    tmepoch: epoch_t;
    bump: boolean;
    ack: seq_t;
    nak: boolean;
    nf: 0..FBUF;
    fb: array [0..FBUF-1] of frame_t;
    creturn: array [lane_t] of cnt_t;
  end;

  vstate_t: enum { V_IDLE, V_OPEN, V_DONE, V_ERROR, V_ABORTED, V_REFUSED };
  view_t: record
    st: vstate_t;
    tag: tag_t;
  end;

  entry_t: record
    kind: kind_t;
    link: link_t;
    tag: tag_t;
    idx: idx_t;
    units: unit_t;
    epoch: epoch_t;
  end;

  lphase_t: enum { L_IDLE, L_RUN, L_FLUSH, L_FINAL };
  lanest_t: record
    phase: lphase_t;
    link: link_t;
    tag: tag_t;
    epoch: epoch_t;
    expect: sent_t;
    status: vstate_t;
    n: 0..LFIFO;
    q: array [0..LFIFO-1] of entry_t;
  end;

  msg_t: record
    full: boolean;
    state: rstate_t;
    epoch: epoch_t;
    ack: seq_t;
    nak: boolean;
    lane: lane_t;
    units: cnt_t;
    view: view_t;
  end;

var
  ctl: array [link_t] of ctl_t;
  task: array [lane_t] of task_t;
  wire: array [link_t] of wire_t;
  rx: array [link_t] of rx_t;
  view: array [link_t] of array [lane_t] of view_t;
  lane: array [lane_t] of lanest_t;
  ret: array [link_t] of msg_t;
  faults: fault_t;

-- helpers

function modsub(a: cnt_t; b: cnt_t): cnt_t;
begin
  return (a + CNTMOD - b) % CNTMOD;
end;

function used(l: lane_t): 0..CAP * LFIFO;
var total: 0..CAP * LFIFO;
begin
  total := 0;
  for i := 0 to LFIFO - 1 do
    if i < lane[l].n & lane[l].q[i].kind = K_DATA then
      total := total + lane[l].q[i].units;
    end;
  end;
  return total;
end;

procedure give_credit(n: link_t; l: lane_t; u: unit_t; e: epoch_t);
begin
  if e = rx[n].epoch then
    rx[n].creturn[l] := (rx[n].creturn[l] + u) % CNTMOD;
    if BUG_DOUBLE_CREDIT = 1 & u = 2 then
      rx[n].creturn[l] := (rx[n].creturn[l] + 1) % CNTMOD;
    end;
  end;
end;

procedure lane_pop(l: lane_t);
begin
  for i := 0 to LFIFO - 1 do
    if i + 1 < LFIFO then
      lane[l].q[i] := lane[l].q[i + 1];
    end;
  end;
  undefine lane[l].q[LFIFO - 1];
  lane[l].n := lane[l].n - 1;
end;

procedure lane_clear(l: lane_t);
begin
  lane[l].phase := L_IDLE;
  undefine lane[l].link;
  undefine lane[l].tag;
  undefine lane[l].epoch;
  undefine lane[l].expect;
  undefine lane[l].status;
  lane[l].n := 0;
  undefine lane[l].q;
end;

procedure report(l: lane_t; st: vstate_t);
var n: link_t;
begin
  n := lane[l].link;
  if KEEP_VIEW = 1 | lane[l].epoch = rx[n].epoch then
    view[n][l].st := st;
    view[n][l].tag := lane[l].tag;
  end;
end;

procedure ctl_push(n: link_t; f: frame_t);
begin
  ctl[n].buf[ctl[n].count] := f;
  ctl[n].count := ctl[n].count + 1;
end;

procedure ctl_reset(n: link_t; e: epoch_t);
begin
  ctl[n].mode := C_UP;
  ctl[n].epoch := e;
  ctl[n].base := 0;
  ctl[n].count := 0;
  ctl[n].sendpos := 0;
  undefine ctl[n].buf;
  for l: lane_t do
    ctl[n].charged[l] := 0;
    ctl[n].returned[l] := 0;
    if task[l].st != T_FREE & task[l].link = n then
      task[l].orphan := true;
    end;
  end;
end;

procedure rx_newepoch(n: link_t; e: epoch_t);
begin
  rx[n].epoch := e;
  rx[n].tmepoch := e;
  rx[n].bump := false;
  rx[n].ack := 0;
  rx[n].nak := false;
  rx[n].nf := 0;
  undefine rx[n].fb;
  for l: lane_t do
    rx[n].creturn[l] := 0;
  end;
end;

procedure task_free(l: lane_t);
begin
  task[l].st := T_FREE;
  undefine task[l].link;
  undefine task[l].tag;
  undefine task[l].sent;
  undefine task[l].seen;
  undefine task[l].orphan;
end;

-- controller: lane report of link n
procedure ctl_view(n: link_t; l: lane_t; v: view_t);
begin
  if task[l].st = T_FREE | task[l].link != n then
    -- no task of ours on this lane through this link
    if v.st = V_REFUSED then
      error "refused open seen on a lane with no pending open";
    end;
    if v.st = V_OPEN & v.tag = ctl[n].lasttag[l] & task[l].st = T_FREE then
      error "lane still owned by a task already closed";
    end;
  elsif v.st = V_IDLE | v.tag != task[l].tag then
    -- report predates our open
    if task[l].orphan then
      -- open lost with the old epoch, the view keeps the older tag
      if v.st = V_OPEN then
        error "older task still open after an epoch change";
      end;
      if v.st != V_IDLE then
        ctl[n].lasttag[l] := v.tag;
      end;
      task_free(l);
    elsif task[l].seen then
      error "lane report went back to an older task";
    end;
  else
    switch v.st
    case V_OPEN:
      task[l].seen := true;
    case V_DONE:
      if task[l].st != T_ENDSENT then
        error "task done before its end was sent";
      end;
      task_free(l);
    case V_ERROR, V_ABORTED:
      task_free(l);
    case V_REFUSED:
      error "open refused";
    else
      error "unexpected lane report";
    end;
  end;
end;

-- shift the sequence and credit counts of link n so that the controller's base
-- and returned count are 0: states that differ only by an offset become one state
procedure normalize(n: link_t; l: lane_t);
var d: seq_t;
var u: cnt_t;
var same: boolean;
begin
  d := ctl[n].base;
  u := ctl[n].returned[l];
  same := rx[n].epoch = ctl[n].epoch;
  ctl[n].base := 0;
  ctl[n].returned[l] := 0;
  ctl[n].charged[l] := modsub(ctl[n].charged[l], u);
  if same then
    rx[n].ack := (rx[n].ack + SEQMOD - d) % SEQMOD;
    rx[n].creturn[l] := modsub(rx[n].creturn[l], u);
  end;
  for i := 0 to CHAN - 1 do
    if i < wire[n].n then
      if wire[n].q[i].epoch = ctl[n].epoch then
        wire[n].q[i].seq := (wire[n].q[i].seq + SEQMOD - d) % SEQMOD;
      end;
    end;
  end;
  for i := 0 to FBUF - 1 do
    if i < rx[n].nf then
      if rx[n].fb[i].epoch = ctl[n].epoch then
        rx[n].fb[i].seq := (rx[n].fb[i].seq + SEQMOD - d) % SEQMOD;
      end;
    end;
  end;
end;

procedure ctl_receive(n: link_t; m: msg_t);
var d: 0..SEQMOD-1;
var back: cnt_t;
var out: cnt_t;
begin
  if m.state = R_TRAIN then
    ctl[n].mode := C_TRAIN;
    return;
  end;

  -- new epoch: after training, or a core reset
  if ctl[n].mode = C_TRAIN | m.epoch != ctl[n].epoch then
    if m.epoch = ctl[n].epoch then
      error "link up again in the old epoch";
    end;
    ctl_reset(n, m.epoch);
  end;

  -- cumulative ack
  d := (m.ack + SEQMOD - ctl[n].base) % SEQMOD;
  if d > ctl[n].count then
    error "ack beyond the frames sent";
  end;
  for i := 0 to WINDOW - 1 do
    if i + d < ctl[n].count then
      ctl[n].buf[i] := ctl[n].buf[i + d];
    elsif i < ctl[n].count then
      undefine ctl[n].buf[i];
    end;
  end;
  ctl[n].count := ctl[n].count - d;
  ctl[n].base := m.ack;
  if ctl[n].sendpos > d then
    ctl[n].sendpos := ctl[n].sendpos - d;
  else
    ctl[n].sendpos := 0;
  end;
  if m.nak then
    ctl[n].sendpos := 0;
  end;

  -- credits
  back := modsub(m.units, ctl[n].returned[m.lane]);
  out := modsub(ctl[n].charged[m.lane], ctl[n].returned[m.lane]);
  if back > out then
    error "credits returned beyond those charged";
  end;
  ctl[n].returned[m.lane] := m.units;

  ctl_view(n, m.lane, m.view);
  normalize(n, m.lane);
end;

startstate "reset"
begin
  for l: lane_t do
    task_free(l);
    lane_clear(l);
  end;
  for n: link_t do
    for l: lane_t do
      ctl[n].lasttag[l] := 1;
    end;
    ctl_reset(n, 0);
    wire[n].n := 0;
    undefine wire[n].q;
    rx[n].state := R_UP;
    rx_newepoch(n, 0);
    for l: lane_t do
      view[n][l].st := V_IDLE;
      undefine view[n][l].tag;
    end;
    ret[n].full := false;
    undefine ret[n].state;
    undefine ret[n].epoch;
    undefine ret[n].ack;
    undefine ret[n].nak;
    undefine ret[n].lane;
    undefine ret[n].units;
    undefine ret[n].view;
  end;
  faults := 0;
end;

-- controller rules

ruleset n: link_t; l: lane_t do
  rule "open task"
    task[l].st = T_FREE & ctl[n].mode = C_UP & ctl[n].count < WINDOW
  ==>
  var f: frame_t;
  begin
    undefine f;
    f.kind := K_OPEN;
    f.lane := l;
    f.tag := 1 - ctl[n].lasttag[l];
    ctl[n].lasttag[l] := f.tag;
    ctl_push(n, f);
    task[l].st := T_OPEN;
    task[l].link := n;
    task[l].tag := f.tag;
    task[l].sent := 0;
    task[l].seen := false;
    task[l].orphan := false;
  end;
end;

ruleset l: lane_t; u: unit_t do
  rule "send data"
    task[l].st = T_OPEN & !task[l].orphan
    & task[l].sent < NDATA
    & ctl[task[l].link].mode = C_UP & ctl[task[l].link].count < WINDOW
    & modsub(ctl[task[l].link].charged[l], ctl[task[l].link].returned[l]) + u <= CAP
  ==>
  var f: frame_t;
  var n: link_t;
  begin
    n := task[l].link;
    undefine f;
    f.kind := K_DATA;
    f.lane := l;
    f.tag := task[l].tag;
    f.idx := task[l].sent;
    f.units := u;
    ctl_push(n, f);
    ctl[n].charged[l] := (ctl[n].charged[l] + u) % CNTMOD;
    task[l].sent := task[l].sent + 1;
  end;
end;

ruleset l: lane_t do
  rule "send end"
    task[l].st = T_OPEN & !task[l].orphan
    & task[l].sent = NDATA
    & ctl[task[l].link].mode = C_UP & ctl[task[l].link].count < WINDOW
  ==>
  var f: frame_t;
  begin
    undefine f;
    f.kind := K_END;
    f.lane := l;
    f.tag := task[l].tag;
    ctl_push(task[l].link, f);
    task[l].st := T_ENDSENT;
  end;
end;

ruleset n: link_t do
  rule "transmit"
    ctl[n].mode = C_UP & ctl[n].sendpos < ctl[n].count & wire[n].n < CHAN
  ==>
  var f: frame_t;
  begin
    f := ctl[n].buf[ctl[n].sendpos];
    f.seq := (ctl[n].base + ctl[n].sendpos) % SEQMOD;
    f.epoch := ctl[n].epoch;
    wire[n].q[wire[n].n] := f;
    wire[n].n := wire[n].n + 1;
    ctl[n].sendpos := ctl[n].sendpos + 1;
  end;

  rule "replay timeout"
    n < LOSSY & ctl[n].mode = C_UP & ctl[n].count > 0 & ctl[n].sendpos > 0
  ==>
  begin
    ctl[n].sendpos := 0;
  end;

  rule "receive return message"
    ret[n].full
  ==>
  var m: msg_t;
  begin
    m := ret[n];
    ret[n].full := false;
    undefine ret[n].state;
    undefine ret[n].epoch;
    undefine ret[n].ack;
    undefine ret[n].nak;
    undefine ret[n].lane;
    undefine ret[n].units;
    undefine ret[n].view;
    ctl_receive(n, m);
  end;

  rule "return message lost"
    n < LOSSY & ret[n].full
  ==>
  begin
    ret[n].full := false;
    undefine ret[n].state;
    undefine ret[n].epoch;
    undefine ret[n].ack;
    undefine ret[n].nak;
    undefine ret[n].lane;
    undefine ret[n].units;
    undefine ret[n].view;
  end;
end;

-- wire

procedure wire_pop(n: link_t);
begin
  for i := 0 to CHAN - 1 do
    if i + 1 < CHAN then
      wire[n].q[i] := wire[n].q[i + 1];
    end;
  end;
  undefine wire[n].q[CHAN - 1];
  wire[n].n := wire[n].n - 1;
end;

ruleset n: link_t do
  rule "frame arrives"
    wire[n].n > 0
  ==>
  var f: frame_t;
  begin
    f := wire[n].q[0];
    wire_pop(n);
    if rx[n].state = R_UP & f.epoch = rx[n].epoch then
      if f.seq = rx[n].ack & rx[n].nf < FBUF then
        rx[n].fb[rx[n].nf] := f;
        rx[n].nf := rx[n].nf + 1;
        rx[n].ack := (rx[n].ack + 1) % SEQMOD;
        rx[n].nak := false;
      else
        rx[n].nak := true;
      end;
    end;
  end;

  rule "frame corrupted"
    n < LOSSY & wire[n].n > 0
  ==>
  begin
    wire_pop(n);
    if rx[n].state = R_UP then
      rx[n].nak := true;
    end;
  end;

  rule "frame lost"
    n < LOSSY & wire[n].n > 0
  ==>
  begin
    wire_pop(n);
  end;
end;

-- card: return pair

procedure snapshot(n: link_t; l: lane_t; var m: msg_t);
begin
  undefine m;
  m.full := true;
  m.state := rx[n].state;
  if rx[n].state = R_UP then
    m.epoch := rx[n].epoch;
    m.ack := rx[n].ack;
    m.nak := rx[n].nak;
    m.lane := l;
    m.units := rx[n].creturn[l];
    m.view := view[n][l];
  end;
end;

ruleset n: link_t; l: lane_t do
  rule "send return message"
    n < RETSLOT & !ret[n].full
  ==>
  begin
    snapshot(n, l, ret[n]);
  end;

  -- on the smaller runs a return message is read at once, which removes the
  -- in-flight message from the state
  rule "return message without delay"
    n >= RETSLOT
  ==>
  var m: msg_t;
  begin
    snapshot(n, l, m);
    ctl_receive(n, m);
  end;
end;

-- card: link loss, training, core reset

ruleset n: link_t do
  rule "link lost"
    n < LOSSY & rx[n].state = R_UP & faults < MAXFAULT
  ==>
  begin
    faults := faults + 1;
    rx[n].state := R_TRAIN;
    if rx[n].bump then
      rx_newepoch(n, rx[n].tmepoch);
    else
      rx_newepoch(n, rx[n].epoch + 1);
    end;
    for l: lane_t do
      if KEEP_VIEW = 0 then
        view[n][l].st := V_IDLE;
        undefine view[n][l].tag;
      end;
      if lane[l].phase = L_RUN & lane[l].link = n then
        lane[l].phase := L_FLUSH;
        lane[l].status := V_ABORTED;
      end;
    end;
  end;

  rule "training done"
    rx[n].state = R_TRAIN & ctl[n].mode = C_TRAIN
  ==>
  begin
    rx[n].state := R_UP;
  end;

  rule "epoch bump reaches link"
    rx[n].bump
  ==>
  begin
    rx_newepoch(n, rx[n].tmepoch);
    for l: lane_t do
      view[n][l].st := V_IDLE;
      undefine view[n][l].tag;
    end;
  end;
end;

rule "core reset"
  CORE_RESET = 1 & faults < MAXFAULT
  & forall n: link_t do !rx[n].bump & rx[n].state = R_UP end
==>
begin
  faults := faults + 1;
  for l: lane_t do
    lane_clear(l);
  end;
  for n: link_t do
    rx[n].bump := true;
    rx[n].tmepoch := rx[n].epoch + 1;
  end;
end;

-- card: task manager

procedure fb_pop(n: link_t);
begin
  for i := 0 to FBUF - 1 do
    if i + 1 < FBUF then
      rx[n].fb[i] := rx[n].fb[i + 1];
    end;
  end;
  undefine rx[n].fb[FBUF - 1];
  rx[n].nf := rx[n].nf - 1;
end;

ruleset n: link_t do
  rule "distribute frame"
    rx[n].nf > 0
  ==>
  var f: frame_t;
  var l: lane_t;
  var owner: boolean;
  begin
    f := rx[n].fb[0];
    fb_pop(n);
    l := f.lane;
    owner := lane[l].phase = L_RUN & lane[l].link = n & lane[l].tag = f.tag;
    if BUG_NO_OWNER_CHECK = 1 then
      owner := lane[l].phase = L_RUN;
    end;
    if BUG_TAG_ONLY = 1 then
      owner := lane[l].phase = L_RUN & lane[l].tag = f.tag;
    end;

    if f.epoch != rx[n].tmepoch & BUG_NO_EPOCH_CHECK = 0 then
      -- frame of an epoch that ended before it was distributed
      if f.kind = K_DATA then
        give_credit(n, l, f.units, f.epoch);
      end;
    elsif f.kind = K_OPEN then
      if lane[l].phase = L_IDLE then
        lane[l].phase := L_RUN;
        lane[l].link := n;
        lane[l].tag := f.tag;
        lane[l].epoch := f.epoch;
        lane[l].expect := 0;
        view[n][l].st := V_OPEN;
        view[n][l].tag := f.tag;
      else
        if lane[l].link = n & lane[l].tag = f.tag then
          error "second open of the same task";
        end;
        view[n][l].st := V_REFUSED;
        view[n][l].tag := f.tag;
      end;
    elsif owner then
      if lane[l].n = LFIFO then
        error "lane buffer has no entry left";
      end;
      lane[l].q[lane[l].n].kind := f.kind;
      lane[l].q[lane[l].n].link := n;
      lane[l].q[lane[l].n].tag := f.tag;
      lane[l].q[lane[l].n].epoch := f.epoch;
      if f.kind = K_DATA then
        lane[l].q[lane[l].n].idx := f.idx;
        lane[l].q[lane[l].n].units := f.units;
      end;
      lane[l].n := lane[l].n + 1;
      if used(l) > CAP then
        error "lane buffer overrun";
      end;
    else
      -- not the owner's, or the owner has ended: discard and return its units
      if f.kind = K_DATA then
        give_credit(n, l, f.units, f.epoch);
      end;
    end;
  end;
end;

-- card: lanes

ruleset l: lane_t do
  rule "lane reads entry"
    lane[l].phase = L_RUN & lane[l].n > 0
  ==>
  var e: entry_t;
  begin
    e := lane[l].q[0];
    if e.link != lane[l].link | e.tag != lane[l].tag then
      error "frame of another task entered the lane";
    end;
    lane_pop(l);
    if e.kind = K_DATA then
      if e.idx != lane[l].expect then
        error "frames entered the lane out of order";
      end;
      lane[l].expect := lane[l].expect + 1;
      give_credit(e.link, l, e.units, e.epoch);
      if BUG_DOUBLE_CREDIT = 2 then
        give_credit(e.link, l, e.units, e.epoch);
      end;
    else
      if lane[l].expect != NDATA then
        error "task ended with frames missing";
      end;
      lane[l].phase := L_FINAL;
      lane[l].status := V_DONE;
    end;
  end;

  rule "lane finds malformed input"
    lane[l].phase = L_RUN & lane[l].n > 0 & lane[l].q[0].kind = K_DATA
  ==>
  begin
    lane[l].phase := L_FLUSH;
    lane[l].status := V_ERROR;
  end;

  rule "egress port down"
    PORT_DOWN = 1 & lane[l].phase = L_RUN
  ==>
  begin
    lane[l].phase := L_FLUSH;
    lane[l].status := V_ABORTED;
  end;

  rule "lane flushes entry"
    lane[l].phase = L_FLUSH & lane[l].n > 0
  ==>
  var e: entry_t;
  begin
    e := lane[l].q[0];
    lane_pop(l);
    if e.kind = K_DATA & BUG_FLUSH_NO_CREDIT = 0 then
      give_credit(e.link, l, e.units, e.epoch);
    end;
  end;

  rule "lane released"
    (lane[l].phase = L_FLUSH & (lane[l].n = 0 | BUG_EARLY_RELEASE = 1))
    | lane[l].phase = L_FINAL
  ==>
  begin
    report(l, lane[l].status);
    if BUG_EARLY_RELEASE = 1 then
      -- leftover entries stay in the buffer
      lane[l].phase := L_IDLE;
      undefine lane[l].link;
      undefine lane[l].tag;
      undefine lane[l].epoch;
      undefine lane[l].expect;
      undefine lane[l].status;
    else
      lane_clear(l);
    end;
  end;
end;

-- properties

invariant "lane buffer within its units"
  forall l: lane_t do used(l) <= CAP end;

invariant "card never returns more than charged"
  forall n: link_t do forall l: lane_t do
    (ctl[n].mode = C_UP & rx[n].state = R_UP & !rx[n].bump & ctl[n].epoch = rx[n].epoch)
    -> modsub(ctl[n].charged[l], rx[n].creturn[l]) <= CAP
  end end;

liveness "every task ends and every credit returns"
  forall l: lane_t do task[l].st = T_FREE & lane[l].phase = L_IDLE end
  & forall n: link_t do
      ctl[n].mode = C_UP & ctl[n].count = 0
      & forall l: lane_t do ctl[n].charged[l] = ctl[n].returned[l] end
    end;
