-- Record, coefficient, update and sample-buffer messages of vps.

-- SIZES
const
  DEPTH: 8;              -- descriptor queue depth, the smallest accepted
  DENSE: 12;             -- records of a dense VPDU, enough to fill the queues
  VPDUS: 4;              -- VPDUs in one run
  RECORDS: VPDUS * DENSE;
  ENGINE: 2;             -- descriptors held by the transform engine

  -- 0 as specified, 1 bank read only after the VPDU is closed,
  -- 2 a VPDU without coded words sends no beat,
  -- 3 CTU rule on the outstanding count alone,
  -- 4 as 1 with a first VPDU of inter records only
  VARIANT: 0;

type
  vpdu_t: 0..VPDUS;
  record_t: 0..RECORDS;
  queue_t: 0..DEPTH;
  engine_t: 0..ENGINE;
  parity_t: 0..1;
  kind_t: enum {SKIP, PAIR, CHAIN, INTER};
  step_t: enum {ED_START, ED_CTU, ED_CU, ED_DATA, ED_END, ED_DONE};
  word_t: enum {WORD_CTU, WORD_CU};
  beat_t: enum {BEAT_DATA, BEAT_END};
  bank_state_t: enum {BANK_FREE, BANK_FILL, BANK_CLOSED};
  slot_state_t: enum {SLOT_FREE, SLOT_FILL, SLOT_STREAM};

  bank_t: record
    state: bank_state_t;
    vpdu: vpdu_t;
  end;

  slot_t: record
    state: slot_state_t;
    vpdu: vpdu_t;
    count: record_t;     -- records in the slot, absolute number of the next
  end;

var
  -- stream shape, decided by the decoder as it goes
  kind: array[0..VPDUS-1] of kind_t;
  start: array[0..VPDUS-1] of record_t;
  ctu: array[0..VPDUS-1] of parity_t;

  -- ENTROPY DECODER
  ed_step: step_t;
  ed_vpdu: vpdu_t;
  ed_record: record_t;
  ed_coded: boolean;
  ed_ctu: parity_t;

  -- BOUNDARY REGISTERS
  syn_full: boolean;
  syn_word: word_t;
  syn_record: record_t;
  syn_vpdu: vpdu_t;
  coef_full: boolean;
  coef_beat: beat_t;
  coef_record: record_t;
  coef_close: boolean;

  -- WALKER
  wk_open: boolean;
  wk_ctu: parity_t;
  wk_next: record_t;
  wk_full: boolean;
  wk_record: record_t;
  wk_vpdu: vpdu_t;

  -- SCOREBOARD
  sb_full: boolean;
  sb_record: record_t;
  sb_vpdu: vpdu_t;
  issued: record_t;
  updated: record_t;
  update_vpdu: vpdu_t;
  outstanding: array[parity_t] of record_t;
  txq: queue_t;
  prq: queue_t;
  rcq: queue_t;

  -- COEFFICIENT BUFFER
  bank: array[parity_t] of bank_t;
  parser_bank: parity_t;
  parser_next: record_t;
  parser_vpdu: vpdu_t;
  ended: record_t;
  copies: engine_t;
  read_next: record_t;
  read_vpdu: vpdu_t;
  tc_full: boolean;
  tc_record: record_t;

  -- TRANSFORM ENGINE
  te_held: engine_t;
  te_next: record_t;
  res_full: boolean;
  res_record: record_t;

  -- PREDICTION ENGINE
  pe_full: boolean;
  pe_neighbor: boolean;
  pe_next: record_t;
  pe_vpdu: vpdu_t;
  pred_full: boolean;
  pred_record: record_t;

  -- RECONSTRUCTION AND SAMPLE BUFFER
  rc_next: record_t;
  rc_vpdu: vpdu_t;
  up_full: boolean;
  up_record: record_t;
  up_parity: parity_t;
  slot: array[parity_t] of slot_t;
  lf_vpdu: vpdu_t;
  lf_started: boolean;

-- STREAM SHAPE
function length(k: kind_t): record_t;
begin
  switch k
    case SKIP: return 1;
    case PAIR: return 2;
  else
    return DENSE;
  endswitch;
end;

function last_of(v: vpdu_t; n: record_t): boolean;
begin
  return n = start[v] + length(kind[v]) - 1;
end;

-- record n reads samples of record n - 1 in its own VPDU
function depends(v: vpdu_t; n: record_t): boolean;
begin
  switch kind[v]
    case CHAIN: return n > start[v];
    case PAIR: return n = start[v] + 1;
  else
    return false;
  endswitch;
end;

function ctu_clear(p: parity_t): boolean;
begin
  if VARIANT = 3 then
    return outstanding[p] = 0;
  endif;
  return outstanding[p] = 0 & !(sb_full & ctu[sb_vpdu] = p);
end;

-- The shape of a VPDU is dropped once it is streamed and updated, since
-- the final update can trail the stream.
procedure retire(v: vpdu_t);
begin
  if lf_vpdu > v & update_vpdu > v then
    undefine kind[v];
    undefine start[v];
    undefine ctu[v];
  endif;
end;

procedure reset();
begin
  undefine kind;
  undefine start;
  undefine ctu;
  ed_step := ED_START;
  ed_vpdu := 0;
  ed_record := 0;
  undefine ed_coded;
  ed_ctu := 0;
  syn_full := false;
  undefine syn_word;
  undefine syn_record;
  undefine syn_vpdu;
  coef_full := false;
  undefine coef_beat;
  undefine coef_record;
  undefine coef_close;
  wk_open := false;
  wk_ctu := 0;
  wk_next := 0;
  wk_full := false;
  undefine wk_record;
  undefine wk_vpdu;
  sb_full := false;
  undefine sb_record;
  undefine sb_vpdu;
  issued := 0;
  updated := 0;
  update_vpdu := 0;
  for p: parity_t do
    outstanding[p] := 0;
    bank[p].state := BANK_FREE;
    undefine bank[p].vpdu;
    slot[p].state := SLOT_FREE;
    undefine slot[p].vpdu;
    undefine slot[p].count;
  end;
  txq := 0;
  prq := 0;
  rcq := 0;
  parser_bank := 0;
  parser_next := 0;
  parser_vpdu := 0;
  ended := 0;
  copies := 0;
  read_next := 0;
  read_vpdu := 0;
  tc_full := false;
  undefine tc_record;
  te_held := 0;
  te_next := 0;
  res_full := false;
  undefine res_record;
  pe_full := false;
  undefine pe_neighbor;
  pe_next := 0;
  pe_vpdu := 0;
  pred_full := false;
  undefine pred_record;
  rc_next := 0;
  rc_vpdu := 0;
  up_full := false;
  undefine up_record;
  undefine up_parity;
  lf_vpdu := 0;
  lf_started := false;
end;

startstate "reset"
  reset();
end;

-- ENTROPY DECODER
-- One engine emits the bitstream in order: a CTU word where a CTU opens,
-- then for every record its CU word, its coded words and its end beat.

ruleset k: kind_t; open: boolean do
  rule "decoder opens a VPDU"
    ed_step = ED_START & ed_vpdu < VPDUS & (ed_vpdu = 0 -> open)
    & (ed_vpdu > 0 -> (k = SKIP | k = PAIR))
    & (VARIANT = 4 & ed_vpdu = 0 -> k = INTER)
  ==>
  begin
    kind[ed_vpdu] := k;
    start[ed_vpdu] := ed_record;
    if open then
      ed_ctu := 1 - ed_ctu;
      ed_step := ED_CTU;
    else
      ed_step := ED_CU;
    endif;
    ctu[ed_vpdu] := ed_ctu;
  end;
end;

rule "decoder sends a CTU word"
  ed_step = ED_CTU & !syn_full
==>
begin
  syn_full := true;
  syn_word := WORD_CTU;
  syn_vpdu := ed_vpdu;
  ed_step := ED_CU;
end;

ruleset coded: boolean do
  rule "decoder sends a CU word"
    ed_step = ED_CU & !syn_full & (kind[ed_vpdu] = SKIP -> !coded)
  ==>
  begin
    syn_full := true;
    syn_word := WORD_CU;
    syn_record := ed_record;
    syn_vpdu := ed_vpdu;
    ed_coded := coded;
    if coded then
      ed_step := ED_DATA;
    else
      ed_step := ED_END;
    endif;
  end;
end;

rule "decoder sends a coded word"
  ed_step = ED_DATA & !coef_full
==>
begin
  coef_full := true;
  coef_beat := BEAT_DATA;
  coef_record := ed_record;
  coef_close := false;
  ed_step := ED_END;
end;

rule "decoder sends an end beat"
  ed_step = ED_END & !coef_full
==>
var close: boolean;
begin
  close := last_of(ed_vpdu, ed_record);
  if VARIANT != 2 | kind[ed_vpdu] != SKIP then
    coef_full := true;
    coef_beat := BEAT_END;
    coef_record := ed_record;
    coef_close := close;
  endif;
  undefine ed_coded;
  ed_record := ed_record + 1;
  if close then
    ed_vpdu := ed_vpdu + 1;
    if ed_vpdu = VPDUS then
      ed_step := ED_DONE;
    else
      ed_step := ED_START;
    endif;
  else
    ed_step := ED_CU;
  endif;
end;

-- WALKER
-- A CTU word of parity p waits for ctu_clear[p], so the map that the CTU
-- reuses is clear.

rule "walker takes a syntax word"
  syn_full
  & (syn_word = WORD_CTU -> ctu_clear(1 - wk_ctu))
  & (syn_word = WORD_CU -> !wk_full)
==>
var v: vpdu_t;
begin
  v := syn_vpdu;
  if syn_word = WORD_CTU then
    wk_ctu := 1 - wk_ctu;
    wk_open := true;
    assert ctu[v] = wk_ctu "CTU parity out of step";
    for u: 0..VPDUS-1 do
      if u < v then
        if !isundefined(kind[u]) then
          if ctu[u] = wk_ctu then
            assert updated >= start[u] + length(kind[u])
              "CTU opened over an unreconstructed record of its parity";
          endif;
        endif;
      endif;
    end;
  else
    if !wk_open | syn_record != wk_next then
      error "unexpected CU word";
    endif;
    wk_full := true;
    wk_record := syn_record;
    wk_vpdu := v;
    wk_next := wk_next + 1;
  endif;
  syn_full := false;
  undefine syn_word;
  undefine syn_record;
  undefine syn_vpdu;
end;

-- SCOREBOARD

rule "scoreboard takes a record"
  wk_full & !sb_full
==>
begin
  sb_full := true;
  sb_record := wk_record;
  sb_vpdu := wk_vpdu;
  wk_full := false;
  undefine wk_record;
  undefine wk_vpdu;
end;

rule "scoreboard issues"
  sb_full & txq < DEPTH & prq < DEPTH & rcq < DEPTH
  & (depends(sb_vpdu, sb_record) -> updated >= sb_record)
==>
begin
  assert sb_record = issued "issue out of order";
  txq := txq + 1;
  prq := prq + 1;
  rcq := rcq + 1;
  issued := issued + 1;
  outstanding[ctu[sb_vpdu]] := outstanding[ctu[sb_vpdu]] + 1;
  sb_full := false;
  undefine sb_record;
  undefine sb_vpdu;
end;

rule "scoreboard takes an update"
  up_full
==>
begin
  if up_record != updated | up_record >= issued
     | outstanding[up_parity] = 0 | ctu[update_vpdu] != up_parity then
    error "unexpected update";
  endif;
  outstanding[up_parity] := outstanding[up_parity] - 1;
  if last_of(update_vpdu, up_record) then
    update_vpdu := update_vpdu + 1;
    retire(update_vpdu - 1);
  endif;
  updated := updated + 1;
  up_full := false;
  undefine up_record;
  undefine up_parity;
end;

-- COEFFICIENT BUFFER
-- The parser writes its bank, the read sequencer reads records of either
-- bank once their end beats are in.

rule "coefficient buffer takes a parser beat"
  coef_full & bank[parser_bank].state != BANK_CLOSED
==>
var b: parity_t;
begin
  b := parser_bank;
  if coef_record != parser_next then
    error "unexpected coefficient beat";
  endif;
  if read_vpdu < parser_vpdu & read_vpdu % 2 = b then
    error "bank has two owners";
  endif;
  if bank[b].state = BANK_FREE then
    bank[b].state := BANK_FILL;
    bank[b].vpdu := parser_vpdu;
  endif;
  if coef_beat = BEAT_END then
    ended := ended + 1;
    parser_next := parser_next + 1;
    if coef_close then
      if !last_of(parser_vpdu, coef_record) then
        error "bank closed with records left";
      endif;
      bank[b].state := BANK_CLOSED;
      parser_bank := 1 - b;
      parser_vpdu := parser_vpdu + 1;
    else
      if last_of(parser_vpdu, coef_record) then
        error "last record without the close flag";
      endif;
    endif;
  endif;
  coef_full := false;
  undefine coef_beat;
  undefine coef_record;
  undefine coef_close;
end;

rule "read sequencer sends a record"
  copies > 0 & !tc_full
  & bank[read_vpdu % 2].state != BANK_FREE
  & bank[read_vpdu % 2].vpdu = read_vpdu
  & ended > read_next
  & ((VARIANT = 1 | VARIANT = 4) -> bank[read_vpdu % 2].state = BANK_CLOSED)
==>
var b: parity_t;
begin
  b := read_vpdu % 2;
  assert ended > read_next "record read before its end beat";
  tc_full := true;
  tc_record := read_next;
  copies := copies - 1;
  if last_of(read_vpdu, read_next) then
    assert bank[b].state = BANK_CLOSED "bank returned while open";
    bank[b].state := BANK_FREE;
    undefine bank[b].vpdu;
    read_vpdu := read_vpdu + 1;
  endif;
  read_next := read_next + 1;
end;

-- TRANSFORM ENGINE

rule "transform takes a descriptor"
  txq > 0 & te_held < ENGINE & copies < ENGINE
==>
begin
  txq := txq - 1;
  te_held := te_held + 1;
  copies := copies + 1;
end;

rule "transform takes words and sends residuals"
  tc_full & !res_full
==>
begin
  if te_held = 0 | tc_record != te_next then
    error "unexpected coefficient word";
  endif;
  res_full := true;
  res_record := tc_record;
  te_held := te_held - 1;
  te_next := te_next + 1;
  tc_full := false;
  undefine tc_record;
end;

-- PREDICTION ENGINE

rule "prediction takes a descriptor"
  prq > 0 & !pe_full
==>
begin
  prq := prq - 1;
  pe_full := true;
  pe_neighbor := !depends(pe_vpdu, pe_next);
end;

-- The block must be in its slot or in the assembly register, where the
-- neighbor port forwards it from.
rule "prediction reads a neighbor"
  pe_full & !pe_neighbor
==>
var s: parity_t;
begin
  s := pe_vpdu % 2;
  if slot[s].state != SLOT_FILL | slot[s].vpdu != pe_vpdu
     | slot[s].count < pe_next then
    error "neighbor read of a stale record";
  endif;
  pe_neighbor := true;
end;

rule "prediction sends samples"
  pe_full & pe_neighbor & !pred_full
==>
begin
  pred_full := true;
  pred_record := pe_next;
  if last_of(pe_vpdu, pe_next) then
    pe_vpdu := pe_vpdu + 1;
  endif;
  pe_next := pe_next + 1;
  pe_full := false;
  undefine pe_neighbor;
end;

-- RECONSTRUCTION
-- The update leaves with the block, and the crossing register drains every
-- cycle, so the scoreboard never refuses it.

rule "reconstruction takes a pair"
  rcq > 0 & res_full & pred_full & !up_full
  & (rc_next = start[rc_vpdu] -> slot[rc_vpdu % 2].state = SLOT_FREE)
==>
var s: parity_t;
begin
  s := rc_vpdu % 2;
  if res_record != rc_next | pred_record != rc_next then
    error "unexpected beat pair";
  endif;
  if slot[s].state = SLOT_FREE then
    slot[s].state := SLOT_FILL;
    slot[s].vpdu := rc_vpdu;
    slot[s].count := rc_next;
  endif;
  if slot[s].state != SLOT_FILL | slot[s].vpdu != rc_vpdu then
    error "slot has two owners";
  endif;
  slot[s].count := slot[s].count + 1;
  up_full := true;
  up_record := rc_next;
  up_parity := ctu[rc_vpdu];
  rcq := rcq - 1;
  if last_of(rc_vpdu, rc_next) then
    slot[s].state := SLOT_STREAM;
    rc_vpdu := rc_vpdu + 1;
  endif;
  rc_next := rc_next + 1;
  res_full := false;
  undefine res_record;
  pred_full := false;
  undefine pred_record;
end;

-- LOOP-FILTER STREAM

rule "loop filter takes the first beat"
  lf_vpdu < VPDUS & !lf_started
  & slot[lf_vpdu % 2].state = SLOT_STREAM & slot[lf_vpdu % 2].vpdu = lf_vpdu
==>
begin
  lf_started := true;
end;

rule "loop filter takes the final beat"
  lf_started
==>
var s: parity_t;
begin
  s := lf_vpdu % 2;
  assert slot[s].state = SLOT_STREAM & slot[s].vpdu = lf_vpdu
    "slot streamed before it is full";
  slot[s].state := SLOT_FREE;
  undefine slot[s].vpdu;
  undefine slot[s].count;
  lf_started := false;
  lf_vpdu := lf_vpdu + 1;
  retire(lf_vpdu - 1);
end;

-- END OF RUN

rule "run ends and restarts"
  lf_vpdu = VPDUS & update_vpdu = VPDUS
==>
begin
  assert ed_step = ED_DONE & issued = updated & ended = issued
    & txq = 0 & prq = 0 & rcq = 0 "run ended with records left";
  reset();
end;

-- PROPERTIES

invariant "issue never passes the syntax"
  issued <= wk_next;

invariant "outstanding count matches"
  outstanding[0] + outstanding[1] = issued - updated;

invariant "queues behind the issue"
  txq <= issued & prq <= issued & rcq <= issued;

liveness "every run completes"
  lf_vpdu = VPDUS & update_vpdu = VPDUS;
