-- ==========================================================================
-- tag_pipe.m -- tag pipeline of one slice, cycle by cycle
-- ==========================================================================
--
-- Left out of this model:
--   The ordering window, the egress buffer and flit packing. A response and
--   an error response reach the fabric in the cycle that they are made.
--   The link is a far end that answers any forwarded request in any later
--   cycle while the link is up and drops every pending request when a
--   retrain starts, as the link model checks.
--   Tag bits 10:8. Every request carries the port's own tags.

const
  TAGS     : 3;
  ROWS     : 64;    -- power-up row contents, 4 ^ TAGS

  -- Mutations, each removing one rule of the specification
  --   1  no ingress hold on a set pending-retire bit
  --   2  no clear walk after a core reset
  --   3  the far end keeps its pending requests through a retrain
  --   4  the rebuild walk does not wait for the retires
  MUTATION : 0;

type
  Tag   : 0..TAGS-1;
  Kind  : enum { RD, WR };
  Phase : enum { P_OPEN, P_CLEAR, P_RETRAIN, P_WALK_READ, P_WALK_ACT };

  Row : record
    outstanding : boolean;
    reissue     : boolean;
    id          : boolean;    -- request number, model only
  end;

  Request : record
    tag  : Tag;
    kind : Kind;
    id   : boolean;
  end;

var
  -- SRAM rows, kept through a core reset
  tagBank     : array [Tag] of Row;
  headerBank  : array [Tag] of Request;

  -- Registers
  pendingBit  : array [Tag] of boolean;
  ingressFull : boolean;
  ingress     : Request;
  readValid   : boolean;
  readTag     : Tag;
  readData    : Row;
  writeNext   : boolean;      -- alternation: request write has the next turn
  phase       : Phase;
  linkUp      : boolean;
  walkTag     : Tag;
  walkData    : Row;

  -- Model only
  answerId    : array [Tag] of boolean;   -- request answered by the pending bit
  issueCount  : array [Tag] of boolean;
  farPending  : array [Tag] of boolean;
  farId       : array [Tag] of boolean;
  farSend     : array [Tag] of boolean;
  lastSend    : array [Tag] of boolean;
  fabricWait  : array [Tag] of boolean;
  fabricId    : array [Tag] of boolean;
  fabricKind  : array [Tag] of Kind;

-- ==========================================================================
-- Helpers
-- ==========================================================================

function anyPending() : boolean;
begin
  return exists t : Tag do pendingBit[t] end;
end;

function lowestPending() : Tag;
begin
  for t : Tag do
    if pendingBit[t] then return t; end;
  end;
  error "no pending-retire bit set";
end;

procedure forward(r : Request);
begin
  farPending[r.tag] := true;
  farId[r.tag] := r.id;
  lastSend[r.tag] := !lastSend[r.tag];
  farSend[r.tag] := lastSend[r.tag];
end;

procedure fabricReceives(t : Tag; id : boolean; send : boolean);
begin
  assert fabricWait[t] "response or error for a tag the fabric is not waiting on";
  assert fabricId[t] = id "response or error for an earlier request of the tag";
  assert send = lastSend[t] "reissued request met an old response";
  fabricWait[t] := false;
  undefine fabricId[t];
  undefine fabricKind[t];
end;

procedure dropFarEnd();
begin
  if MUTATION != 3 then
    for t : Tag do
      farPending[t] := false;
      undefine farId[t];
      undefine farSend[t];
    end;
  end;
end;

procedure coreReset();
begin
  for t : Tag do
    pendingBit[t] := false;
    undefine answerId[t];
    fabricWait[t] := false;
    undefine fabricId[t];
    undefine fabricKind[t];
  end;
  ingressFull := false;
  undefine ingress;
  readValid := false;
  undefine readTag;
  undefine readData;
  writeNext := false;
  linkUp := false;
  dropFarEnd();
  walkTag := 0;
  undefine walkData;
  if MUTATION = 2 then
    phase := P_RETRAIN;
  else
    phase := P_CLEAR;
  end;
end;

-- ==========================================================================
-- Power-up: any row contents, core reset asserted
-- ==========================================================================

ruleset rows : 0..ROWS-1 do
  startstate
  var bits : 0..ROWS-1;
  begin
    bits := rows;
    for t : Tag do
      tagBank[t].outstanding := bits % 2 = 1;
      bits := bits / 2;
      tagBank[t].reissue := bits % 2 = 1;
      bits := bits / 2;
      tagBank[t].id := false;
    end;
    for t : Tag do
      headerBank[t].tag := t;
      headerBank[t].id := false;
      if tagBank[t].reissue then headerBank[t].kind := RD; else headerBank[t].kind := WR; end;
      farPending[t] := false;
      undefine farId[t];
      undefine farSend[t];
      lastSend[t] := false;
      issueCount[t] := false;
    end;
    coreReset();
  end;
end;

-- ==========================================================================
-- One core cycle
-- ==========================================================================
--
-- issue:    0 none, 1 + 2t + k fabric offers tag t with kind k
-- response: 0 none, 1 + t the far end answers tag t
-- event:    0 none, 1 retrain starts, 2 link comes up, 3 core reset

ruleset issue : 0..2*TAGS; response : 0..TAGS; event : 0..3 do
  rule "cycle"
    (issue = 0 | !fabricWait[(issue - 1) / 2] & !ingressFull & phase = P_OPEN)
    & (response = 0 | farPending[response - 1] & linkUp)
    & (event != 1 | linkUp)
    & (event != 2 | !linkUp)
  ==>
  var t : Tag;
      bankBusy : boolean;
      canWrite : boolean;
      canRead : boolean;
  begin
    if event = 3 then
      coreReset();
    else

    -- Tag bank, one access: write-back, walks, then request write and
    -- retire read in turn
    bankBusy := false;

    if readValid then
      t := readTag;
      assert readData.outstanding "response retired a tag that is not outstanding";
      assert readData.id = answerId[t] "tag retired by the response of an earlier request";
      tagBank[t] := readData;
      tagBank[t].outstanding := false;
      pendingBit[t] := false;
      undefine answerId[t];
      readValid := false;
      undefine readTag;
      undefine readData;
      bankBusy := true;
    end;

    if !bankBusy & phase = P_CLEAR then
      tagBank[walkTag].outstanding := false;
      tagBank[walkTag].reissue := false;
      tagBank[walkTag].id := false;
      if walkTag = TAGS - 1 then
        walkTag := 0;
        phase := P_RETRAIN;
      else
        walkTag := walkTag + 1;
      end;
      bankBusy := true;
    end;

    if !bankBusy & phase = P_WALK_READ then
      walkData := tagBank[walkTag];
      phase := P_WALK_ACT;
      bankBusy := true;
    elsif !bankBusy & phase = P_WALK_ACT then
      if walkData.outstanding & walkData.reissue then
        forward(headerBank[walkTag]);
      elsif walkData.outstanding then
        fabricReceives(walkTag, walkData.id, lastSend[walkTag]);
        tagBank[walkTag].outstanding := false;
        bankBusy := true;
      end;
      undefine walkData;
      if walkTag = TAGS - 1 then
        walkTag := 0;
        phase := P_OPEN;
      else
        walkTag := walkTag + 1;
        phase := P_WALK_READ;
      end;
    end;

    canWrite := ingressFull & phase = P_OPEN
                & (MUTATION = 1 | !pendingBit[ingress.tag]);
    canRead := anyPending() & !readValid & phase != P_WALK_READ & phase != P_WALK_ACT;
    if !bankBusy & canWrite & (writeNext | !canRead) then
      t := ingress.tag;
      tagBank[t].outstanding := true;
      tagBank[t].reissue := ingress.kind = RD;
      tagBank[t].id := ingress.id;
      headerBank[t] := ingress;
      forward(ingress);
      ingressFull := false;
      undefine ingress;
      writeNext := false;
      bankBusy := true;
    elsif !bankBusy & canRead then
      t := lowestPending();
      readValid := true;
      readTag := t;
      readData := tagBank[t];
      writeNext := true;
      bankBusy := true;
    end;

    -- Rebuild walk starts once the link is up and the responses that came
    -- before the retrain are retired
    if phase = P_RETRAIN & linkUp
       & (MUTATION = 4 | !anyPending() & !readValid) then
      walkTag := 0;
      phase := P_WALK_READ;
    end;

    -- Response header enters the egress
    if response > 0 then
      t := response - 1;
      assert !pendingBit[t] "second response before the first was retired";
      fabricReceives(t, farId[t], farSend[t]);
      pendingBit[t] := true;
      answerId[t] := farId[t];
      farPending[t] := false;
      undefine farId[t];
      undefine farSend[t];
    end;

    -- Fabric beat registered at the north edge
    if issue > 0 then
      t := (issue - 1) / 2;
      fabricWait[t] := true;
      issueCount[t] := !issueCount[t];
      fabricId[t] := issueCount[t];
      if (issue - 1) % 2 = 0 then fabricKind[t] := RD; else fabricKind[t] := WR; end;
      ingressFull := true;
      ingress.tag := t;
      ingress.kind := fabricKind[t];
      ingress.id := fabricId[t];
    end;

    -- Link events
    if event = 1 then
      linkUp := false;
      dropFarEnd();
      if phase = P_WALK_READ | phase = P_WALK_ACT | phase = P_OPEN then
        phase := P_RETRAIN;
        walkTag := 0;
        undefine walkData;
      end;
    elsif event = 2 then
      linkUp := true;
    end;
    end;
  end;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "pending bit only for a forwarded request"
  forall t : Tag do
    pendingBit[t] -> tagBank[t].outstanding | readValid & readTag = t
  end;

-- From every state the slice can settle with every request answered
liveness "every request answered"
  linkUp & phase = P_OPEN & !ingressFull & !readValid
  & forall t : Tag do !fabricWait[t] & !pendingBit[t] & !farPending[t] end;
