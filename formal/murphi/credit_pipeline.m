-- credit and sequence pipeline of link_rx and task_mgr, one clk_core cycle per step
-- one lane shared by two links, sizes and switches come from run_models.sh

const
  CNTMOD: 8;
  NLINK: 2;

type
  link_t: 0..NLINK-1;
  seq_t: 0..SEQMOD-1;
  win_t: 0..WINDOW;
  slot_t: 0..WINDOW-1;
  epoch_t: 0..MAXFAULT;
  fault_t: 0..MAXFAULT;
  tag_t: 0..1;
  idx_t: 0..NDATA-1;
  sent_t: 0..NDATA;
  unit_t: 1..UMAX;
  beat_t: 0..UMAX;
  cnt_t: 0..CNTMOD-1;
  kind_t: enum { K_DATA, K_OPEN, K_END };

  frame_t: record
    kind: kind_t;
    tag: tag_t;
    idx: idx_t;
    units: unit_t;
    epoch: epoch_t;
  end;

  -- one beat in the lane buffer; units is set on the last beat of a frame
  beat_rec: record
    eot: boolean;
    link: link_t;
    tag: tag_t;
    idx: idx_t;
    last: boolean;
    units: unit_t;
    epoch: epoch_t;
  end;

  tstate_t: enum { T_FREE, T_OPEN, T_ENDSENT };
  vstate_t: enum { V_IDLE, V_OPEN, V_DONE, V_ERROR, V_ABORTED, V_REFUSED };
  lphase_t: enum { L_IDLE, L_RUN, L_FLUSH, L_FINAL };
  decide_t: enum { D_WRITE, D_DROP };

  ctl_t: record
    epoch: epoch_t;
    count: win_t;
    sendpos: win_t;
    buf: array [slot_t] of frame_t;
    charged: cnt_t;
    returned: cnt_t;
    lasttag: tag_t;
  end;

  rx_t: record
    epoch: epoch_t;
    ack: seq_t;
    nak: boolean;
    nf: 0..FB;
    fb: array [0..FB-1] of frame_t;
    rdlag: 0..1;
    creturn: cnt_t;
    vst: vstate_t;
    vtag: tag_t;
  end;

  dist_t: record
    busy: boolean;
    frame: frame_t;
    left: beat_t;
    decide: decide_t;
  end;

  credit_t: record
    units: cnt_t;
    epoch: epoch_t;
  end;

var
  ctl: array [link_t] of ctl_t;
  tst: tstate_t;
  tlink: link_t;
  ttag: tag_t;
  tsent: sent_t;
  orphan: boolean;
  rx: array [link_t] of rx_t;
  core_epoch: array [link_t] of epoch_t;
  dist: array [link_t] of dist_t;
  pending: array [link_t] of credit_t;
  phase: lphase_t;
  olink: link_t;
  otag: tag_t;
  oepoch: epoch_t;
  expect: sent_t;
  status: vstate_t;
  nq: 0..LFIFO;
  q: array [0..LFIFO-1] of beat_rec;
  faults: fault_t;

function modsub(a: cnt_t; b: cnt_t): cnt_t;
begin
  return (a + CNTMOD - b) % CNTMOD;
end;

function data_beats(): 0..LFIFO;
var total: 0..LFIFO;
begin
  total := 0;
  for i := 0 to LFIFO - 1 do
    if i < nq then
      if !q[i].eot then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

procedure task_free();
begin
  tst := T_FREE;
  undefine tlink;
  undefine ttag;
  undefine tsent;
  undefine orphan;
end;

procedure lane_idle();
begin
  phase := L_IDLE;
  undefine olink;
  undefine otag;
  undefine oepoch;
  undefine expect;
  undefine status;
end;

procedure ctl_reset(n: link_t; e: epoch_t);
begin
  ctl[n].epoch := e;
  ctl[n].count := 0;
  ctl[n].sendpos := 0;
  undefine ctl[n].buf;
  ctl[n].charged := 0;
  ctl[n].returned := 0;
  if tst != T_FREE & tlink = n then
    orphan := true;
  end;
end;

procedure rx_reset(n: link_t; e: epoch_t);
begin
  rx[n].epoch := e;
  rx[n].ack := 0;
  rx[n].nak := false;
  rx[n].nf := 0;
  undefine rx[n].fb;
  rx[n].rdlag := 0;
  rx[n].creturn := 0;
end;

startstate "reset"
begin
  task_free();
  lane_idle();
  nq := 0;
  undefine q;
  for n: link_t do
    ctl[n].lasttag := 1;
    ctl_reset(n, 0);
    rx_reset(n, 0);
    rx[n].vst := V_IDLE;
    undefine rx[n].vtag;
    core_epoch[n] := 0;
    dist[n].busy := false;
    undefine dist[n].frame;
    undefine dist[n].left;
    undefine dist[n].decide;
    pending[n].units := 0;
    undefine pending[n].epoch;
  end;
  faults := 0;
end;

-- controller, acting on what the return pair last reported

procedure ctl_act(pick: 0..NLINK);
var f: frame_t;
var n: link_t;
begin
  -- lane report
  if tst != T_FREE then
    n := tlink;
    if rx[n].vst != V_IDLE & rx[n].vtag = ttag then
      switch rx[n].vst
      case V_DONE:
        if tst != T_ENDSENT then
          error "task done before its end was sent";
        end;
        task_free();
      case V_ERROR, V_ABORTED:
        task_free();
      case V_REFUSED:
        error "open refused";
      else
      end;
    elsif orphan then
      if rx[n].vst = V_OPEN then
        error "older task still open after an epoch change";
      end;
      if rx[n].vst != V_IDLE then
        ctl[n].lasttag := rx[n].vtag;
      end;
      task_free();
    end;
  end;

  -- new frame for the task, or a new task
  if tst = T_FREE then
    if pick < NLINK & ctl[pick].count < WINDOW then
      undefine f;
      f.kind := K_OPEN;
      f.tag := 1 - ctl[pick].lasttag;
      ctl[pick].lasttag := f.tag;
      f.epoch := ctl[pick].epoch;
      ctl[pick].buf[ctl[pick].count] := f;
      ctl[pick].count := ctl[pick].count + 1;
      tst := T_OPEN;
      tlink := pick;
      ttag := f.tag;
      tsent := 0;
      orphan := false;
    end;
  elsif tst = T_OPEN & !orphan & ctl[tlink].count < WINDOW then
    n := tlink;
    undefine f;
    f.tag := ttag;
    f.epoch := ctl[n].epoch;
    if tsent < NDATA then
      f.kind := K_DATA;
      f.idx := tsent;
      f.units := (tsent % UMAX) + 1;
      if modsub(ctl[n].charged, ctl[n].returned) + f.units <= CAP then
        ctl[n].buf[ctl[n].count] := f;
        ctl[n].count := ctl[n].count + 1;
        ctl[n].charged := (ctl[n].charged + f.units) % CNTMOD;
        tsent := tsent + 1;
      end;
    else
      f.kind := K_END;
      ctl[n].buf[ctl[n].count] := f;
      ctl[n].count := ctl[n].count + 1;
      tst := T_ENDSENT;
    end;
  end;
end;

-- credit table entry of link n takes the units of a frame whose last beat left
procedure credit_event(n: link_t; u: unit_t; e: epoch_t; var add: cnt_t);
begin
  if e = core_epoch[n] | BUG_NO_TABLE_EPOCH = 1 then
    add := (add + u) % CNTMOD;
  end;
end;

ruleset offer0: boolean; offer1: boolean; rd: boolean; err: boolean;
        gone: boolean; rqready: boolean; pick: 0..NLINK; loss: boolean do
  -- an input may only be asserted where it changes something, to avoid
  -- firing the same cycle many times
  rule "clock"
    (!loss | faults < MAXFAULT)
    & (!offer0 | ctl[0].sendpos < ctl[0].count)
    & (!offer1 | ctl[1].sendpos < ctl[1].count)
    & (!rd | (phase = L_RUN & nq > 0))
    & (!err | (rd & !q[0].eot))
    & (!gone | phase != L_IDLE)
    & (!rqready | pending[0].units > 0 | pending[1].units > 0)
    & (pick = NLINK | tst = T_FREE)
  ==>
  var add: array [link_t] of cnt_t;
  var wr: array [link_t] of boolean;
  var wrbeat: array [link_t] of beat_rec;
  var opened: array [link_t] of boolean;
  var opentag: array [link_t] of tag_t;
  var openepoch: array [link_t] of epoch_t;
  var f: frame_t;
  var b: beat_rec;
  var d: seq_t;
  var reads: array [link_t] of 0..1;
  var write_ok: boolean;
  var phase0: lphase_t;
  var nq0: 0..LFIFO;
  begin
    for n: link_t do
      add[n] := 0;
      wr[n] := false;
      undefine wrbeat[n];
      opened[n] := false;
      undefine opentag[n];
      undefine openepoch[n];
      reads[n] := 0;
    end;
    phase0 := phase;
    nq0 := nq;

    -- controller: ack, nak and credits as last reported
    for n: link_t do
      if ctl[n].epoch = rx[n].epoch then
        d := rx[n].ack;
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
        if ctl[n].sendpos > d then
          ctl[n].sendpos := ctl[n].sendpos - d;
        else
          ctl[n].sendpos := 0;
        end;
        if rx[n].nak then
          ctl[n].sendpos := 0;
        end;
        if modsub(rx[n].creturn, ctl[n].returned) > modsub(ctl[n].charged, ctl[n].returned) then
          error "credits returned beyond those charged";
        end;
        -- keep counts relative to the controller's base and returned count
        ctl[n].charged := modsub(ctl[n].charged, rx[n].creturn);
        ctl[n].returned := 0;
        rx[n].creturn := 0;
        rx[n].ack := 0;
      else
        ctl_reset(n, rx[n].epoch);
      end;
    end;
    ctl_act(pick);

    -- lane: read or flush one beat
    if nq > 0 & ((phase = L_RUN & rd) | phase = L_FLUSH) then
      b := q[0];
      for i := 0 to LFIFO - 1 do
        if i + 1 < LFIFO then
          q[i] := q[i + 1];
        end;
      end;
      undefine q[LFIFO - 1];
      nq := nq - 1;
      if phase = L_RUN then
        if b.link != olink | b.tag != otag then
          error "beat of another task entered the lane";
        end;
        if b.eot then
          if expect != NDATA then
            error "task ended with frames missing";
          end;
          phase := L_FINAL;
          status := V_DONE;
        else
          if b.idx != expect then
            error "frames entered the lane out of order";
          end;
          if b.last then
            expect := expect + 1;
          end;
          if err then
            phase := L_FLUSH;
            status := V_ERROR;
          end;
        end;
      end;
      if !b.eot & b.last then
        credit_event(b.link, b.units, b.epoch, add[b.link]);
      end;
    end;

    -- distributor: one beat per link, deciding on the owner table as registered
    -- at the start of the cycle
    for n: link_t do
      if dist[n].busy then
        f := dist[n].frame;
        write_ok := dist[n].decide = D_WRITE;
        if PER_BEAT = 1 then
          write_ok := write_ok & phase0 = L_RUN & olink = n & otag = f.tag;
        end;
        if write_ok then
          wr[n] := true;
          wrbeat[n].eot := false;
          wrbeat[n].link := n;
          wrbeat[n].tag := f.tag;
          wrbeat[n].idx := f.idx;
          wrbeat[n].last := dist[n].left = 1;
          wrbeat[n].epoch := f.epoch;
          if dist[n].left = 1 then
            wrbeat[n].units := f.units;
          end;
        elsif dist[n].left = 1 then
          credit_event(n, f.units, f.epoch, add[n]);
        end;
        dist[n].left := dist[n].left - 1;
        if dist[n].left = 0 then
          dist[n].busy := false;
          undefine dist[n].frame;
          undefine dist[n].left;
          undefine dist[n].decide;
        end;
      elsif rx[n].nf > 0 then
        -- header beat
        f := rx[n].fb[0];
        for i := 0 to FB - 1 do
          if i + 1 < FB then
            rx[n].fb[i] := rx[n].fb[i + 1];
          end;
        end;
        undefine rx[n].fb[FB - 1];
        rx[n].nf := rx[n].nf - 1;
        reads[n] := 1;
        if f.epoch != core_epoch[n] then
          if f.kind = K_DATA then
            credit_event(n, f.units, f.epoch, add[n]);
          end;
        elsif f.kind = K_OPEN then
          opened[n] := true;
          opentag[n] := f.tag;
          openepoch[n] := f.epoch;
        elsif f.kind = K_END then
          if phase0 = L_RUN & olink = n & otag = f.tag then
            wr[n] := true;
            wrbeat[n].eot := true;
            wrbeat[n].link := n;
            wrbeat[n].tag := f.tag;
            wrbeat[n].last := true;
            wrbeat[n].epoch := f.epoch;
          end;
        else
          dist[n].busy := true;
          dist[n].frame := f;
          dist[n].left := f.units;
          if (phase0 = L_RUN & olink = n & otag = f.tag) | BUG_NO_OWNER_CHECK = 1 then
            dist[n].decide := D_WRITE;
          else
            dist[n].decide := D_DROP;
          end;
        end;
      end;
    end;

    -- lane buffer writes
    for n: link_t do
      if wr[n] then
        if nq = LFIFO then
          error "lane buffer has no entry left";
        end;
        q[nq] := wrbeat[n];
        nq := nq + 1;
        if data_beats() > CAP then
          error "lane buffer overrun";
        end;
      end;
    end;

    -- release, once the final datagram has gone; the lane sees its buffer state
    -- as registered at the start of the cycle
    if gone & (phase0 = L_FINAL | (phase0 = L_FLUSH & nq0 = 0)) then
      if KEEP_VIEW = 1 | oepoch = rx[olink].epoch then
        rx[olink].vst := status;
        rx[olink].vtag := otag;
      end;
      lane_idle();
    end;

    -- owner table: opens, link 0 first
    for n: link_t do
      if opened[n] then
        if phase0 = L_IDLE then
          phase := L_RUN;
          olink := n;
          otag := opentag[n];
          oepoch := openepoch[n];
          expect := 0;
          rx[n].vst := V_OPEN;
          rx[n].vtag := opentag[n];
        else
          rx[n].vst := V_REFUSED;
          rx[n].vtag := opentag[n];
        end;
      end;
    end;

    -- credit table: drain one entry per link into the return queue, merge new units
    for n: link_t do
      if rqready & pending[n].units > 0 then
        if pending[n].epoch = rx[n].epoch then
          rx[n].creturn := (rx[n].creturn + pending[n].units) % CNTMOD;
        end;
        if BUG_TABLE_CLEAR = 1 then
          add[n] := 0;
        end;
        pending[n].units := 0;
      end;
      if pending[n].units > 0 & pending[n].epoch != core_epoch[n] then
        pending[n].units := 0;
      end;
      if add[n] > 0 then
        pending[n].units := (pending[n].units + add[n]) % CNTMOD;
        pending[n].epoch := core_epoch[n];
      end;
      if pending[n].units = 0 then
        undefine pending[n].epoch;
      end;
    end;

    -- link_rx: frame end, sequence check, commit; reads reach the room check a cycle late
    for n: link_t do
      if (n = 0 & offer0) | (n = 1 & offer1) then
        if ctl[n].sendpos < ctl[n].count then
          f := ctl[n].buf[ctl[n].sendpos];
          d := ctl[n].sendpos % SEQMOD;
          ctl[n].sendpos := ctl[n].sendpos + 1;
          if f.epoch = rx[n].epoch then
            if d = rx[n].ack & rx[n].nf + reads[n] + rx[n].rdlag < FB then
              rx[n].fb[rx[n].nf] := f;
              rx[n].nf := rx[n].nf + 1;
              rx[n].ack := (rx[n].ack + 1) % SEQMOD;
              rx[n].nak := false;
            else
              rx[n].nak := true;
            end;
          end;
        end;
      end;
      rx[n].rdlag := reads[n];
    end;

    -- link loss on link 0: new epoch at once in link_rx, one cycle later in the core
    for n: link_t do
      if core_epoch[n] != rx[n].epoch then
        core_epoch[n] := rx[n].epoch;
        if phase = L_RUN & olink = n then
          phase := L_FLUSH;
          status := V_ABORTED;
        end;
      end;
    end;
    if loss then
      faults := faults + 1;
      rx_reset(0, rx[0].epoch + 1);
      if KEEP_VIEW = 0 then
        rx[0].vst := V_IDLE;
        undefine rx[0].vtag;
      end;
    end;
  end;
end;

invariant "lane buffer within its units"
  data_beats() <= CAP;

liveness "every task ends and every credit returns"
  tst = T_FREE & phase = L_IDLE & nq = 0
  & forall n: link_t do
      ctl[n].count = 0 & ctl[n].charged = ctl[n].returned & !dist[n].busy
      & pending[n].units = 0
    end;
