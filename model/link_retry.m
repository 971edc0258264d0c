-- ==========================================================================
-- link_retry.m -- link retry protocol and posted-write ordering
-- ==========================================================================
--
-- Left out of this model:
--   Words and flits. Every packet travels alone, so framing, NULL flits and
--   the flit 1 rules of the error state are not modelled. Reads take one
--   flit and posted writes and read responses two.
--   Timers. A TRAIN may be sent at any time, and the 64-cycle marker
--   restart at any time after the previous replay has ended.
--   Non-posted writes, error code 1, rsp_stop and egress overflow.
--   The second link. A read of port 1 is delivered to the cube as soon as
--   its ingress lets it go, which is the earliest that any link could.
--   One posted write is live at a time. A new one is issued after the old
--   one is delivered or can no longer be delivered.
--   Run length. One fault (a corrupted or lost word, or a retrain request)
--   per run, and one word in flight each way. Two words in flight are
--   checked without faults. Either limit lifted runs past five minutes.

const
  SLOTS    : 4;     -- retry buffer flits
  PTRS     : 8;     -- pointer values, slot and wrap bit
  GRANT    : 3;     -- RX_GRANT in flits
  RTCS     : 4;     -- rtc modulus
  SEQS     : 4;
  CHANNEL  : 1;     -- words in flight each way
  LIMIT    : 2;     -- LINK_CTRL.retry_limit
  TAGS     : 1;     -- read tags of port 0
  EPOCHS   : 4;
  FAULTS   : 1;     -- corrupted or lost words and retrain requests in a run

  -- Mutations, each removing one rule of the specification
  --   1  flow packets held back while a request waits for tokens or room
  --   2  rtc carries the tokens freed since the last packet, not a total
  --   3  no duplicate discard by frp
  --   4  the far end keeps its pending responses through a retrain
  --   5  a posted write in a compare stage does not hold a later read
  --   6  window entries flushed when link_retrain rises
  --   7  a word lost in a crossing reset starts no recovery
  --   8  TRAIN without retrain numbers: any TRAIN retrains an up link
  MUTATION : 0;

type
  Side     : enum { HOST, CUBE };
  Ptr     : 0..PTRS-1;
  Seq     : 0..SEQS-1;
  Rtc     : 0..RTCS-1;
  TokenCount  : 0..GRANT;
  Tag     : 0..TAGS-1;
  Epoch   : 0..EPOCHS-1;
  RetryCount : 0..LIMIT;
  Fill    : 0..CHANNEL;
  Kind    : enum { RD, PWR, RS, PRET, IRTRY, TRAIN };
  Window  : enum { W_NONE, W_STAGE, W_ENTRY };

  -- Fields a packet does not use stay undefined. A TRAIN carries the
  -- sender's retrain number in epoch and the last number it received from
  -- the far end in echo. Data packets carry epoch and ghost, the sender's
  -- packet count, only for the checks.
  Packet : record
    kind   : Kind;
    good   : boolean;
    flag21 : boolean;
    flag22 : boolean;
    tag    : Tag;
    issue  : boolean;
    seq    : Seq;
    frp    : Ptr;
    rrp    : Ptr;
    rtc    : Rtc;
    epoch  : Epoch;
    echo   : Epoch;
    ghost  : Seq;
  end;

  LinkEnd : record
    up         : boolean;
    wr         : Ptr;
    ack        : Ptr;
    rd         : Ptr;
    buffer     : array [0..SLOTS-1] of Packet;
    tokens     : TokenCount;
    txSeq      : Seq;
    txGhost    : Seq;
    rtcSeen    : Rtc;
    replay     : boolean;
    marker     : boolean;
    retries    : RetryCount;
    sentRrp    : Ptr;
    sentRtc    : Rtc;
    resend     : boolean;
    rxError    : boolean;
    rxSeq      : Seq;
    lastFrp    : Ptr;
    rxRtc      : Rtc;
    rxGhost    : Seq;
    trainSeen  : boolean;
    train22    : boolean;
    replyOwed  : boolean;
    got22      : boolean;
    epoch      : Epoch;
    peerEpoch  : Epoch;
  end;

  Channel : record
    fill : Fill;
    word : array [0..CHANNEL-1] of Packet;
  end;

  Queue : record
    valid : boolean;
    pkt   : Packet;
  end;

var
  link          : array [Side] of LinkEnd;
  chan          : array [Side] of Channel;     -- words sent by each end
  queue         : array [Side] of Queue;       -- packet offered by each top

  tagOut        : array [Tag] of boolean;
  tagIssue      : array [Tag] of boolean;
  tagReissue    : array [Tag] of boolean;
  tagAfterWrite : array [Tag] of boolean;
  rebuild       : boolean;

  cubePending   : array [Tag] of boolean;
  cubeIssue     : array [Tag] of boolean;

  writeLive      : boolean;
  writeWindow    : Window;
  writeQueued    : boolean;
  writeSent      : boolean;
  writeFrp       : Ptr;
  writeDelivered : boolean;
  writeOvertaken : boolean;

  faults         : 0..FAULTS;

-- ==========================================================================
-- Helpers
-- ==========================================================================

function other(e : Side) : Side;
begin
  if e = HOST then return CUBE; else return HOST; end;
end;

function distance(first : Ptr; last : Ptr) : Ptr;
begin
  return (last + PTRS - first) % PTRS;
end;

function inRange(p : Ptr; ack : Ptr; wr : Ptr) : boolean;
begin
  return distance(ack, p) <= distance(ack, wr);
end;

function length(k : Kind) : Ptr;
begin
  if k = RD then return 1; else return 2; end;
end;

function owed(e : Side) : boolean;
begin
  return link[e].lastFrp != link[e].sentRrp
       | link[e].rxRtc != link[e].sentRtc
       | link[e].resend;
end;

function room(e : Side) : boolean;
begin
  return chan[e].fill < CHANNEL;
end;

function writeInFlight() : boolean;
begin
  return exists i : 0..CHANNEL-1 do
           i < chan[HOST].fill & chan[HOST].word[i].good & chan[HOST].word[i].kind = PWR
         end;
end;

function writeAcknowledged() : boolean;
begin
  return writeSent & link[HOST].up & !inRange(writeFrp, link[HOST].ack, link[HOST].wr)
       | writeSent & link[HOST].up & writeFrp = link[HOST].ack;
end;

procedure push(e : Side; p : Packet);
begin
  chan[e].word[chan[e].fill] := p;
  chan[e].fill := chan[e].fill + 1;
end;

procedure removeWord(e : Side; i : 0..CHANNEL-1);
begin
  for j : 0..CHANNEL-1 do
    if j >= i & j + 1 < chan[e].fill then
      chan[e].word[j] := chan[e].word[j + 1];
    end;
  end;
  chan[e].fill := chan[e].fill - 1;
  undefine chan[e].word[chan[e].fill];
end;

-- Rows outside the live range are undefined, so a replay that reaches
-- one fails the run.
procedure tidyBuffer(e : Side);
var base : Ptr;
begin
  base := link[e].ack;
  if link[e].replay & distance(link[e].rd, link[e].wr) > distance(base, link[e].wr) then
    base := link[e].rd;
  end;
  for s : 0..SLOTS-1 do
    if !(exists q : Ptr do q % SLOTS = s & distance(base, q) < distance(base, link[e].wr) end) then
      undefine link[e].buffer[s];
    end;
  end;
end;

-- Returns carried by every packet that leaves
procedure stampReturns(e : Side; var p : Packet);
begin
  p.good := true;
  p.rrp  := link[e].lastFrp;
  if MUTATION = 2 then
    p.rtc := (link[e].rxRtc + RTCS - link[e].sentRtc) % RTCS;
  else
    p.rtc := link[e].rxRtc;
  end;
  link[e].sentRrp := link[e].lastFrp;
  link[e].sentRtc := link[e].rxRtc;
  link[e].resend  := false;
end;

-- ==========================================================================
-- Top level effects
-- ==========================================================================

procedure flushWindow();
begin
  if writeLive & writeWindow != W_NONE & !writeAcknowledged() then
    writeWindow := W_NONE;
  end;
end;

procedure topRetrain(e : Side);
begin
  if queue[e].valid & queue[e].pkt.kind = PWR then
    writeQueued := false;
  end;
  queue[e].valid := false;
  undefine queue[e].pkt;

  if e = HOST then
    rebuild := false;
    for t : Tag do tagReissue[t] := false; end;
    if MUTATION = 6 then flushWindow(); end;
  else
    if MUTATION != 4 then
      for t : Tag do cubePending[t] := false; undefine cubeIssue[t]; end;
    end;
  end;
end;

procedure topLinkUp(e : Side);
begin
  if e = HOST then
    if MUTATION != 6 then flushWindow(); end;
    for t : Tag do tagReissue[t] := tagOut[t]; end;
    rebuild := true;
  end;
end;

procedure deliver(e : Side; p : Packet);
begin
  assert p.epoch = link[e].peerEpoch "packet from before the retrain accepted";
  assert p.ghost = link[e].rxGhost "packet delivered twice, out of order or after a loss";
  link[e].rxGhost := (link[e].rxGhost + 1) % SEQS;

  if e = CUBE then
    switch p.kind
    case RD:
      assert !cubePending[p.tag] "second request for a pending tag";
      cubePending[p.tag] := true;
      cubeIssue[p.tag] := p.issue;
      if tagAfterWrite[p.tag] & writeLive & !writeDelivered then
        writeOvertaken := true;
      end;
    case PWR:
      assert writeLive & !writeDelivered "posted write delivered twice";
      assert !writeOvertaken "read delivered ahead of an earlier posted write to its block";
      writeDelivered := true;
    else
      error "cube received a response";
    end;
  else
    assert p.kind = RS "host received a request";
    assert tagOut[p.tag] "response for a tag that is not outstanding";
    assert !tagReissue[p.tag] & tagIssue[p.tag] = p.issue "old response retired a reused tag";
    tagOut[p.tag] := false;
    undefine tagIssue[p.tag];
    undefine tagAfterWrite[p.tag];
  end;
end;

-- ==========================================================================
-- Link state changes
-- ==========================================================================

procedure retrain(e : Side; byTrain : boolean);
begin
  if e = HOST then
    if writeWindow = W_ENTRY & writeAcknowledged() then
      assert writeDelivered "window entry retired before the write was delivered";
      writeWindow := W_NONE;
    end;
    writeSent := false;
    undefine writeFrp;
  end;

  link[e].up := false;
  link[e].wr := 0;
  link[e].ack := 0;
  undefine link[e].rd;
  undefine link[e].buffer;
  link[e].tokens := 0;
  link[e].txSeq := 0;
  link[e].txGhost := 0;
  undefine link[e].rtcSeen;
  link[e].replay := false;
  link[e].marker := false;
  link[e].retries := 0;
  undefine link[e].sentRrp;
  undefine link[e].sentRtc;
  link[e].resend := false;
  link[e].rxError := false;
  link[e].rxSeq := 0;
  link[e].lastFrp := 0;
  link[e].rxRtc := GRANT % RTCS;
  undefine link[e].rxGhost;
  link[e].trainSeen := byTrain;
  link[e].train22 := false;
  link[e].replyOwed := false;
  link[e].got22 := false;
  link[e].epoch := (link[e].epoch + 1) % EPOCHS;
  undefine link[e].peerEpoch;
  topRetrain(e);
end;

-- The far end's TRAIN gave rtcSeen, its rtc at retrain entry
procedure linkUp(e : Side);
begin
  assert link[e].rtcSeen <= GRANT "first tokens above the grant";
  link[e].up := true;
  link[e].tokens := link[e].rtcSeen;
  link[e].sentRrp := link[e].lastFrp;
  link[e].sentRtc := link[e].rxRtc;
  link[e].rxGhost := 0;
  link[e].trainSeen := false;
  link[e].train22 := false;
  link[e].replyOwed := false;
  link[e].got22 := false;
  topLinkUp(e);
end;

procedure startReplay(e : Side);
begin
  if link[e].retries = LIMIT then
    retrain(e, false);
  else
    link[e].retries := link[e].retries + 1;
    link[e].marker := true;
    link[e].replay := true;
    link[e].rd := link[e].ack;
    tidyBuffer(e);
  end;
end;

procedure enterError(e : Side);
begin
  link[e].rxError := true;
  startReplay(e);
end;

-- Returned pointer and tokens of a good packet; false after a retrain
function takeReturns(e : Side; p : Packet) : boolean;
var gain : 0..RTCS-1;
begin
  if !inRange(p.rrp, link[e].ack, link[e].wr) then
    retrain(e, false);
    return false;
  end;
  if p.rrp != link[e].ack then
    link[e].ack := p.rrp;
    link[e].retries := 0;
    tidyBuffer(e);
  end;
  if MUTATION = 2 then
    gain := p.rtc;
  else
    gain := (p.rtc + RTCS - link[e].rtcSeen) % RTCS;
  end;
  assert link[e].tokens + gain <= GRANT "tokens above the grant";
  link[e].tokens := link[e].tokens + gain;
  link[e].rtcSeen := p.rtc;
  return true;
end;

procedure receive(e : Side);
var p : Packet;
    ok : boolean;
begin
  p := chan[other(e)].word[0];
  removeWord(other(e), 0);

  -- Retrain: good TRAIN packets only
  if !link[e].up then
    if p.good & p.kind = TRAIN then
      if MUTATION = 8 then
        link[e].trainSeen := true;
        if p.flag22 & link[e].train22 then
          link[e].peerEpoch := p.epoch;
          link[e].rtcSeen := p.rtc;
          linkUp(e);
        end;
      else
        if !link[e].trainSeen | p.epoch != link[e].peerEpoch then
          link[e].trainSeen := true;
          link[e].peerEpoch := p.epoch;
          link[e].train22 := false;
          link[e].got22 := false;
        end;
        if p.flag22 & p.echo = link[e].epoch then
          link[e].got22 := true;
          link[e].rtcSeen := p.rtc;
          if link[e].train22 then linkUp(e); end;
        end;
      end;
    end;
    return;
  end;

  if !p.good then
    if !link[e].rxError then enterError(e); end;
    return;
  end;

  -- A TRAIN with the far end's current number is a late copy or asks
  -- for the flag 22 that it missed. It gets a reply and no retrain, and
  -- the reply is followed by a replay, because the far end drops packets
  -- while it waits.
  if p.kind = TRAIN then
    if MUTATION = 8 then
      retrain(e, true);
    elsif p.epoch != link[e].peerEpoch then
      retrain(e, true);
      link[e].peerEpoch := p.epoch;
    elsif p.flag21 then
      link[e].replyOwed := true;
    end;
    return;
  end;

  -- Error state: wait for the replay start
  if link[e].rxError then
    if p.kind = IRTRY & p.flag22 then
      link[e].rxError := false;
      ok := takeReturns(e, p);
      if ok & p.flag21 then startReplay(e); end;
    end;
    return;
  end;

  switch p.kind
  case PRET:
    ok := takeReturns(e, p);
  case IRTRY:
    ok := takeReturns(e, p);
    if ok & p.flag21 then startReplay(e); end;
  else
    if MUTATION != 3 & distance(p.frp, link[e].lastFrp) < SLOTS then
      ok := takeReturns(e, p);
    elsif p.seq != link[e].rxSeq then
      enterError(e);
    else
      ok := takeReturns(e, p);
      link[e].rxSeq := (link[e].rxSeq + 1) % SEQS;
      link[e].lastFrp := p.frp;
      link[e].rxRtc := (link[e].rxRtc + length(p.kind)) % RTCS;
      deliver(e, p);
    end;
  end;
end;

-- ==========================================================================
-- Initial state: both ends in retrain, nothing outstanding
-- ==========================================================================

startstate
begin
  for t : Tag do
    tagOut[t] := false;
    undefine tagIssue[t];
    tagReissue[t] := false;
    undefine tagAfterWrite[t];
    cubePending[t] := false;
    undefine cubeIssue[t];
  end;
  rebuild := false;
  writeLive := false;
  writeWindow := W_NONE;
  writeQueued := false;
  writeSent := false;
  undefine writeFrp;
  writeDelivered := false;
  writeOvertaken := false;
  faults := 0;

  for e : Side do
    chan[e].fill := 0;
    undefine chan[e].word;
    queue[e].valid := false;
    undefine queue[e].pkt;
    link[e].epoch := 0;
    retrain(e, false);
  end;
end;

-- ==========================================================================
-- Host ports
-- ==========================================================================

ruleset t : Tag do
  rule "port 0 issues a read"
    !tagOut[t] & !queue[HOST].valid & link[HOST].up & !rebuild & writeWindow = W_NONE
  ==>
  begin
    tagOut[t] := true;
    if isundefined(tagIssue[t]) then tagIssue[t] := false; else tagIssue[t] := !tagIssue[t]; end;
    tagAfterWrite[t] := writeLive & !writeDelivered;
    queue[HOST].valid := true;
    undefine queue[HOST].pkt;
    queue[HOST].pkt.kind := RD;
    queue[HOST].pkt.tag := t;
    queue[HOST].pkt.issue := tagIssue[t];
  end;

  rule "rebuild walk reissues a read"
    rebuild & tagReissue[t] & !queue[HOST].valid & link[HOST].up
  ==>
  begin
    tagReissue[t] := false;
    tagIssue[t] := !tagIssue[t];
    queue[HOST].valid := true;
    undefine queue[HOST].pkt;
    queue[HOST].pkt.kind := RD;
    queue[HOST].pkt.tag := t;
    queue[HOST].pkt.issue := tagIssue[t];
  end;
end;

rule "rebuild walk ends"
  rebuild & forall t : Tag do !tagReissue[t] end
==>
begin
  rebuild := false;
end;

rule "port 0 issues a posted write"
  !writeLive & !queue[HOST].valid & link[HOST].up & !rebuild
==>
begin
  writeLive := true;
  writeWindow := W_STAGE;
  writeQueued := true;
  writeSent := false;
  writeDelivered := false;
  writeOvertaken := false;
  queue[HOST].valid := true;
  undefine queue[HOST].pkt;
  queue[HOST].pkt.kind := PWR;
end;

rule "posted write leaves the compare stages"
  writeWindow = W_STAGE
==>
begin
  writeWindow := W_ENTRY;
end;

rule "window entry retires"
  writeWindow = W_ENTRY & writeAcknowledged()
==>
begin
  assert writeDelivered "window entry retired before the write was delivered";
  writeWindow := W_NONE;
end;

rule "posted write settles"
  writeLive & writeWindow = W_NONE & !writeQueued
  & (writeDelivered | !writeInFlight())
==>
begin
  writeLive := false;
  writeSent := false;
  undefine writeFrp;
  writeDelivered := false;
  writeOvertaken := false;
  for t : Tag do
    if tagOut[t] then tagAfterWrite[t] := false; end;
  end;
end;

-- Port 1 reads the same block over its own link
rule "port 1 read delivered"
  writeWindow = W_NONE | MUTATION = 5 & writeWindow = W_STAGE
==>
begin
  if writeLive & !writeDelivered then
    writeOvertaken := true;
  end;
end;

-- ==========================================================================
-- Far end
-- ==========================================================================

ruleset t : Tag do
  rule "cube answers a read"
    cubePending[t] & !queue[CUBE].valid & link[CUBE].up
  ==>
  begin
    cubePending[t] := false;
    queue[CUBE].valid := true;
    undefine queue[CUBE].pkt;
    queue[CUBE].pkt.kind := RS;
    queue[CUBE].pkt.tag := t;
    queue[CUBE].pkt.issue := cubeIssue[t];
    undefine cubeIssue[t];
  end;
end;

-- ==========================================================================
-- Link ends
-- ==========================================================================

ruleset e : Side do

  rule "link sends a new packet"
    link[e].up & !link[e].replay & queue[e].valid & room(e)
    & link[e].tokens >= length(queue[e].pkt.kind)
    & distance(link[e].ack, link[e].wr) + length(queue[e].pkt.kind) <= SLOTS
  ==>
  var p : Packet;
  begin
    p := queue[e].pkt;
    p.flag21 := false;
    p.flag22 := false;
    p.seq := link[e].txSeq;
    p.frp := (link[e].wr + length(p.kind)) % PTRS;
    p.epoch := link[e].epoch;
    p.ghost := link[e].txGhost;
    link[e].buffer[link[e].wr % SLOTS] := p;
    link[e].wr := p.frp;
    link[e].tokens := link[e].tokens - length(p.kind);
    link[e].txSeq := (link[e].txSeq + 1) % SEQS;
    link[e].txGhost := (link[e].txGhost + 1) % SEQS;
    stampReturns(e, p);
    push(e, p);
    if p.kind = PWR then
      writeQueued := false;
      writeSent := true;
      writeFrp := p.frp;
    end;
    queue[e].valid := false;
    undefine queue[e].pkt;
  end;

  rule "link sends a flow packet"
    link[e].up & !link[e].replay & owed(e) & room(e)
    & !(MUTATION = 1 & queue[e].valid)
  ==>
  var p : Packet;
  begin
    undefine p;
    p.kind := PRET;
    p.flag21 := false;
    p.flag22 := false;
    stampReturns(e, p);
    push(e, p);
  end;

  rule "link sends the replay marker"
    link[e].up & link[e].marker & room(e)
  ==>
  var p : Packet;
  begin
    undefine p;
    p.kind := IRTRY;
    p.flag21 := link[e].rxError;
    p.flag22 := true;
    stampReturns(e, p);
    push(e, p);
    link[e].marker := false;
    if link[e].rd = link[e].wr then
      link[e].replay := false;
      undefine link[e].rd;
    end;
  end;

  rule "link replays a packet"
    link[e].up & link[e].replay & !link[e].marker & room(e)
  ==>
  var p : Packet;
  begin
    p := link[e].buffer[link[e].rd % SLOTS];
    stampReturns(e, p);
    push(e, p);
    link[e].rd := p.frp;
    if link[e].rd = link[e].wr then
      link[e].replay := false;
      undefine link[e].rd;
    end;
    tidyBuffer(e);
  end;

  rule "marker timer restarts the replay"
    link[e].up & link[e].rxError & !link[e].replay
  ==>
  begin
    startReplay(e);
  end;

  rule "link sends TRAIN"
    !link[e].up & room(e)
  ==>
  var p : Packet;
  begin
    undefine p;
    p.kind := TRAIN;
    p.good := true;
    p.flag21 := true;
    p.flag22 := link[e].trainSeen;
    p.rtc := link[e].rxRtc;
    p.epoch := link[e].epoch;
    if p.flag22 then
      link[e].train22 := true;
      if MUTATION != 8 then p.echo := link[e].peerEpoch; end;
    end;
    push(e, p);
    if link[e].got22 & MUTATION != 8 then
      linkUp(e);
    end;
  end;

  rule "link answers a late TRAIN"
    link[e].up & link[e].replyOwed & room(e)
  ==>
  var p : Packet;
  begin
    undefine p;
    p.kind := TRAIN;
    p.good := true;
    p.flag21 := false;
    p.flag22 := true;
    p.rtc := link[e].rxRtc;
    p.epoch := link[e].epoch;
    p.echo := link[e].peerEpoch;
    link[e].replyOwed := false;
    push(e, p);
    startReplay(e);
  end;

  rule "link receives a word"
    chan[other(e)].fill > 0
  ==>
  begin
    receive(e);
  end;

  rule "retrain requested"
    e = HOST & link[e].up & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    retrain(e, false);
  end;

  -- Channel faults, on the oldest word only, which loses no behaviour
  ruleset i : 0..0 do
    rule "word corrupted"
      i < chan[e].fill & chan[e].word[i].good & faults < FAULTS
    ==>
    begin
      faults := faults + 1;
      undefine chan[e].word[i];
      chan[e].word[i].good := false;
    end;

    -- A crossing reset loses the word. The end that was reset knows it,
    -- so its receiver enters the error state or its transmit side replays.
    ruleset resetSide : Side do
      rule "word lost in a crossing reset"
        i < chan[e].fill & faults < FAULTS
      ==>
      begin
        faults := faults + 1;
        removeWord(e, i);
        if MUTATION != 7 & link[resetSide].up then
          if resetSide = e then
            link[e].resend := true;
            startReplay(e);
          elsif !link[resetSide].rxError then
            enterError(resetSide);
          end;
        end;
      end;
    end;
  end;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

-- Flits of one direction are tokens held by the sender, returns on their
-- way back, or flits not yet accepted by the receiver.
invariant "tokens conserved"
  MUTATION = 2 |
  forall e : Side do
    link[e].up & link[other(e)].up
    & link[e].peerEpoch = link[other(e)].epoch
    & link[other(e)].peerEpoch = link[e].epoch
    ->
    link[e].tokens
    + (link[other(e)].rxRtc + RTCS - link[e].rtcSeen) % RTCS
    + distance(link[other(e)].lastFrp, link[e].wr) = GRANT
  end;

-- An idle link holds every token of both directions, whatever the rtc
-- field carries.
invariant "idle link holds every token"
  forall e : Side do
    link[e].up & link[other(e)].up
    & link[e].peerEpoch = link[other(e)].epoch
    & link[other(e)].peerEpoch = link[e].epoch
    & chan[e].fill = 0 & chan[other(e)].fill = 0
    & !link[e].replay & !link[other(e)].replay
    & !link[e].rxError & !link[other(e)].rxError
    & !owed(other(e))
    ->
    link[e].tokens + distance(link[other(e)].lastFrp, link[e].wr) = GRANT
  end;

invariant "window entry waits for its acknowledgement"
  writeWindow = W_ENTRY & writeAcknowledged() -> writeDelivered | !writeLive;

-- From every state the system can settle with every request answered and
-- every token and pointer returned.
liveness "requests complete and tokens return"
  !rebuild & !writeLive
  & (forall t : Tag do !tagOut[t] & !cubePending[t] end)
  & (forall e : Side do
       link[e].up & !link[e].rxError & !link[e].replay & !link[e].marker
       & chan[e].fill = 0 & !queue[e].valid & !owed(e) & !link[e].replyOwed
       & link[e].tokens = GRANT & link[e].ack = link[e].wr
     end);
