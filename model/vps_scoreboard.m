-- Scoreboard pipeline of vps, cycle by cycle, on a 2x2 map.

-- SIZES
const
  SIZE: 2;               -- map positions per side of a CTU
  DEPTH: 3;              -- records issued and not yet reconstructed
  CTUS: 4;               -- CTU numbers kept apart by the checks

  -- 0 as specified, 1 walker without the CTU rule,
  -- 2 step 1 of the next record overlapped with step 2, no bypass,
  -- 3 CTU rule on the outstanding count alone
  VARIANT: 0;

type
  coord_t: 0..SIZE-1;
  extent_t: 1..SIZE;
  parity_t: 0..1;
  tree_t: 0..1;          -- 0 luma, 1 chroma
  comp_t: 1..3;          -- bit 0 luma, bit 1 chroma
  ctu_t: 0..CTUS-1;
  count_t: 0..DEPTH;
  pred_t: enum {INTER, INTRA, IBC, ISP_LATER};
  mode_t: enum {SINGLE, DUAL};
  pattern_t: enum {WHOLE, HALVES_H, HALVES_V, QUARTERS};
  isp_t: enum {ISP_NONE, ISP_H, ISP_V};
  pending_t: enum {NEXT_CU, ISP_PART, CHROMA, CHROMA_TREE};

  rect_t: record
    comp: comp_t;
    x: coord_t;
    y: coord_t;
    w: extent_t;
    h: extent_t;
    ctu: ctu_t;
  end;

  desc_t: record
    valid: boolean;
    rect: rect_t;
    pred: pred_t;
    cclm: boolean;
  end;

  update_t: record
    valid: boolean;
    rect: rect_t;
  end;

var
  -- WALKER
  wk_open: boolean;
  wk_ctu: ctu_t;
  wk_mode: mode_t;
  wk_tree: tree_t;
  wk_pattern: pattern_t;
  wk_index: 0..3;
  wk_pending: pending_t;
  wk_isp: isp_t;
  wk_cclm: boolean;
  wk_out: desc_t;

  -- SCOREBOARD
  input: desc_t;
  step2: boolean;        -- the input record is in step 2
  hit: boolean;          -- step 1 found a busy position
  zero: boolean;         -- step 1 found no record outstanding
  busy: array[parity_t] of array[tree_t] of array[coord_t] of array[coord_t] of boolean;
  outstanding: array[parity_t] of 0..DEPTH+3;
  update_in: update_t;   -- scoreboard update register
  issued_now: boolean;

  -- RECONSTRUCTION
  flight: array[0..DEPTH-1] of rect_t;
  flight_count: count_t;
  update_out: update_t;  -- leaves with the record's last block
  update_cross: update_t;

-- GEOMETRY

function has_tree(c: comp_t; t: tree_t): boolean;
begin
  if t = 0 then
    return c != 2;
  endif;
  return c != 1;
end;

function covers(r: rect_t; x: coord_t; y: coord_t): boolean;
begin
  return x >= r.x & x < r.x + r.w & y >= r.y & y < r.y + r.h;
end;

function cu_x(p: pattern_t; i: 0..3): coord_t;
begin
  switch p
    case HALVES_V: return i;
    case QUARTERS: return i % 2;
  else
    return 0;
  endswitch;
end;

function cu_y(p: pattern_t; i: 0..3): coord_t;
begin
  switch p
    case HALVES_H: return i;
    case QUARTERS: return i / 2;
  else
    return 0;
  endswitch;
end;

function cu_w(p: pattern_t): extent_t;
begin
  if p = WHOLE | p = HALVES_H then
    return 2;
  endif;
  return 1;
end;

function cu_h(p: pattern_t): extent_t;
begin
  if p = WHOLE | p = HALVES_V then
    return 2;
  endif;
  return 1;
end;

function cu_count(p: pattern_t): 1..4;
begin
  switch p
    case WHOLE: return 1;
    case QUARTERS: return 4;
  else
    return 2;
  endswitch;
end;

-- ISP needs a CU of 8x4 or 4x8 here, which has two parts.
function isp_allowed(p: pattern_t): boolean;
begin
  return p = HALVES_H | p = HALVES_V;
end;

-- A part thinner than four samples rounds out to the whole CU.
function part_rect(comp: comp_t; p: pattern_t; i: 0..3; isp: isp_t; part: 0..1; c: ctu_t): rect_t;
var r: rect_t;
begin
  r.comp := comp;
  r.x := cu_x(p, i);
  r.y := cu_y(p, i);
  r.w := cu_w(p);
  r.h := cu_h(p);
  r.ctu := c;
  if isp = ISP_V & r.w = 2 then
    r.w := 1;
    r.x := r.x + part;
  endif;
  if isp = ISP_H & r.h = 2 then
    r.h := 1;
    r.y := r.y + part;
  endif;
  return r;
end;

-- LOOKUP
-- Row above from x-1 to x+2w-1, column left from y-1 to y+2h-1, in 4x4
-- units. The row above the CTU is available, positions right of or below
-- the CTU are never waited for, and x-1 < 0 reads the other parity's
-- right column.

function map_hit(d: desc_t): boolean;
var p: parity_t; x: -1..3*SIZE; y: -1..3*SIZE; found: boolean;
begin
  p := d.rect.ctu % 2;
  found := false;
  if d.pred = INTRA then
    for t: tree_t do
      if has_tree(d.rect.comp, t) then
        y := d.rect.y - 1;
        if y >= 0 then
          for xx := d.rect.x - 1 to d.rect.x + 2 * d.rect.w - 1 do
            if xx < 0 then
              found := found | busy[1 - p][t][y][SIZE - 1];
            elsif xx < SIZE then
              found := found | busy[p][t][y][xx];
            endif;
          end;
        endif;
        x := d.rect.x - 1;
        for yy := d.rect.y - 1 to d.rect.y + 2 * d.rect.h - 1 do
          if yy >= 0 & yy < SIZE then
            if x < 0 then
              found := found | busy[1 - p][t][yy][SIZE - 1];
            else
              found := found | busy[p][t][yy][x];
            endif;
          endif;
        end;
      endif;
    end;
    if d.cclm then
      found := found
        | busy[p][0][d.rect.y + d.rect.h - 1][d.rect.x + d.rect.w - 1];
    endif;
  endif;
  return found;
end;

function waits_all(d: desc_t): boolean;
begin
  return d.pred = IBC | d.pred = ISP_LATER;
end;

-- REFERENCE
-- An earlier record that is not reconstructed and covers a sample that the
-- record reads, counted by CTU number rather than parity.

function flight_covers(t: tree_t; c: ctu_t; x: coord_t; y: coord_t): boolean;
begin
  for i := 0 to DEPTH - 1 do
    if i < flight_count then
      if flight[i].ctu = c & has_tree(flight[i].comp, t)
         & covers(flight[i], x, y) then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function reads_unreconstructed(d: desc_t): boolean;
var c: ctu_t; left: ctu_t; y: -1..3*SIZE; x: -1..3*SIZE;
begin
  c := d.rect.ctu;
  left := (c + CTUS - 1) % CTUS;
  if waits_all(d) then
    return flight_count > 0;
  endif;
  if d.pred = INTER then
    return false;
  endif;
  for t: tree_t do
    if has_tree(d.rect.comp, t) then
      y := d.rect.y - 1;
      if y >= 0 then
        for xx := d.rect.x - 1 to d.rect.x + 2 * d.rect.w - 1 do
          if xx < 0 then
            if flight_covers(t, left, SIZE - 1, y) then return true; endif;
          elsif xx < SIZE then
            if flight_covers(t, c, xx, y) then return true; endif;
          endif;
        end;
      endif;
      x := d.rect.x - 1;
      for yy := d.rect.y - 1 to d.rect.y + 2 * d.rect.h - 1 do
        if yy >= 0 & yy < SIZE then
          if x < 0 then
            if flight_covers(t, left, SIZE - 1, yy) then return true; endif;
          else
            if flight_covers(t, c, x, yy) then return true; endif;
          endif;
        endif;
      end;
    endif;
  end;
  if d.cclm then
    for yy := d.rect.y to d.rect.y + d.rect.h - 1 do
      for xx := d.rect.x to d.rect.x + d.rect.w - 1 do
        if flight_covers(0, c, xx, yy) then return true; endif;
      end;
    end;
  endif;
  return false;
end;

function held(r: rect_t; t: tree_t; p: parity_t; x: coord_t; y: coord_t): boolean;
begin
  return r.ctu % 2 = p & has_tree(r.comp, t) & covers(r, x, y);
end;

function outstanding_records(p: parity_t): 0..DEPTH+3;
var n: 0..DEPTH+3;
begin
  n := 0;
  for i := 0 to DEPTH - 1 do
    if i < flight_count then
      if flight[i].ctu % 2 = p then n := n + 1; endif;
    endif;
  end;
  if update_out.valid & update_out.rect.ctu % 2 = p then n := n + 1; endif;
  if update_cross.valid & update_cross.rect.ctu % 2 = p then n := n + 1; endif;
  if update_in.valid & update_in.rect.ctu % 2 = p then n := n + 1; endif;
  return n;
end;

function ctu_clear(p: parity_t): boolean;
begin
  if VARIANT = 1 then
    return true;
  endif;
  if VARIANT = 3 then
    return outstanding[p] = 0;
  endif;
  return outstanding[p] = 0 & !(input.valid & input.rect.ctu % 2 = p);
end;

procedure clear_desc(var d: desc_t);
begin
  undefine d;
  d.valid := false;
end;

procedure clear_update(var u: update_t);
begin
  undefine u;
  u.valid := false;
end;

startstate "reset"
begin
  wk_open := false;
  wk_ctu := CTUS - 1;
  undefine wk_mode;
  undefine wk_tree;
  undefine wk_pattern;
  undefine wk_index;
  undefine wk_pending;
  undefine wk_isp;
  undefine wk_cclm;
  clear_desc(wk_out);
  clear_desc(input);
  step2 := false;
  undefine hit;
  undefine zero;
  for p: parity_t do
    outstanding[p] := 0;
    for t: tree_t do
      for y: coord_t do
        for x: coord_t do
          busy[p][t][y][x] := false;
        end;
      end;
    end;
  end;
  clear_update(update_in);
  issued_now := false;
  undefine flight;
  flight_count := 0;
  clear_update(update_out);
  clear_update(update_cross);
end;

-- WALKER
-- A CTU opens only when the map of its parity is clear. Records of a CTU
-- leave in decoding order: every CU of the luma pattern, then in a dual
-- tree every CU of the chroma pattern.

ruleset mode: mode_t; pattern: pattern_t do
  rule "walker opens a CTU"
    !wk_open & ctu_clear((wk_ctu + 1) % 2)
  ==>
  begin
    wk_open := true;
    wk_ctu := (wk_ctu + 1) % CTUS;
    wk_mode := mode;
    wk_tree := 0;
    wk_pattern := pattern;
    wk_index := 0;
    wk_pending := NEXT_CU;
  end;
end;

procedure next_cu();
begin
  undefine wk_isp;
  undefine wk_cclm;
  wk_pending := NEXT_CU;
  if wk_index + 1 < cu_count(wk_pattern) then
    wk_index := wk_index + 1;
  elsif wk_mode = DUAL & wk_tree = 0 then
    wk_pending := CHROMA_TREE;
    undefine wk_pattern;
    undefine wk_index;
  else
    wk_open := false;
    undefine wk_mode;
    undefine wk_tree;
    undefine wk_pattern;
    undefine wk_index;
    undefine wk_pending;
  endif;
end;

procedure present(comp: comp_t; pred: pred_t; cclm: boolean; part: 0..1);
var isp: isp_t;
begin
  isp := ISP_NONE;
  if !isundefined(wk_isp) & comp = 1 then
    isp := wk_isp;
  endif;
  wk_out.valid := true;
  wk_out.rect := part_rect(comp, wk_pattern, wk_index, isp, part, wk_ctu);
  wk_out.pred := pred;
  wk_out.cclm := cclm;
end;

ruleset pred: pred_t; cclm: boolean; isp: isp_t do
  rule "walker emits the first record of a CU"
    wk_open & !wk_out.valid & wk_pending = NEXT_CU & pred != ISP_LATER
    & (isp != ISP_NONE -> pred = INTRA & isp_allowed(wk_pattern))
    & (cclm -> pred = INTRA & (wk_mode = SINGLE | wk_tree = 1))
    & (wk_mode = DUAL -> pred != INTER)
    & (wk_mode = DUAL & wk_tree = 1 -> pred = INTRA & isp = ISP_NONE)
  ==>
  begin
    wk_isp := isp;
    wk_cclm := cclm;
    if wk_mode = DUAL then
      present(wk_tree + 1, pred, cclm, 0);
    elsif pred = INTRA & (cclm | isp != ISP_NONE) then
      present(1, INTRA, false, 0);
    else
      present(3, pred, false, 0);
    endif;
    if isp != ISP_NONE then
      wk_pending := ISP_PART;
    elsif wk_mode = SINGLE & cclm then
      wk_pending := CHROMA;
    else
      next_cu();
    endif;
  end;
end;

rule "walker emits the second ISP part"
  wk_open & !wk_out.valid & wk_pending = ISP_PART
==>
begin
  present(1, ISP_LATER, false, 1);
  if wk_mode = SINGLE then
    wk_pending := CHROMA;
  else
    next_cu();
  endif;
end;

rule "walker emits the chroma record of a CU"
  wk_open & !wk_out.valid & wk_pending = CHROMA
==>
begin
  present(2, INTRA, wk_cclm, 0);
  next_cu();
end;

ruleset pattern: pattern_t do
  rule "walker starts the chroma tree"
    wk_open & wk_pending = CHROMA_TREE
  ==>
  begin
    wk_tree := 1;
    wk_pattern := pattern;
    wk_index := 0;
    wk_pending := NEXT_CU;
  end;
end;

-- CLOCK
-- One rule is one clock cycle. room is the AND of the three queues' room,
-- finish is the reconstruction of the oldest issued record.

ruleset room: boolean; finish: boolean do
  rule "cycle"
    (room -> input.valid & step2 & flight_count < DEPTH)
    & (finish -> flight_count > 0)
  ==>
  var
    issue: boolean;
    next_hit: boolean;
    next_zero: boolean;
    p: parity_t;
    u: update_t;
    head: rect_t;
  begin
    -- step 1 reads the map as it stands at the start of the cycle
    if input.valid & !step2 then
      next_hit := map_hit(input);
      next_zero := outstanding[0] + outstanding[1] = 0;
    elsif VARIANT = 2 & wk_out.valid then
      next_hit := map_hit(wk_out);
      next_zero := outstanding[0] + outstanding[1] = 0;
    endif;

    -- step 2 decides
    issue := input.valid & step2 & room & !hit & (waits_all(input) -> zero);
    if issue then
      if reads_unreconstructed(input) then
        error "record issued while a sample it reads is not reconstructed";
      endif;
    endif;

    -- update clears
    u := update_in;
    if u.valid then
      p := u.rect.ctu % 2;
      assert outstanding[p] > 0 "outstanding count underflow";
      outstanding[p] := outstanding[p] - 1;
      for t: tree_t do
        if has_tree(u.rect.comp, t) then
          for y: coord_t do
            for x: coord_t do
              if covers(u.rect, x, y) then
                busy[p][t][y][x] := false;
              endif;
            end;
          end;
        endif;
      end;
    endif;

    -- issue sets
    if issue then
      p := input.rect.ctu % 2;
      outstanding[p] := outstanding[p] + 1;
      for t: tree_t do
        if has_tree(input.rect.comp, t) then
          for y: coord_t do
            for x: coord_t do
              if covers(input.rect, x, y) then
                if busy[p][t][y][x] then
                  error "position set by two records";
                endif;
                busy[p][t][y][x] := true;
              endif;
            end;
          end;
        endif;
      end;
    endif;

    -- reconstruction and the update path
    update_in := update_cross;
    update_cross := update_out;
    if finish then
      head := flight[0];
      for i := 0 to DEPTH - 2 do
        flight[i] := flight[i + 1];
      end;
      undefine flight[DEPTH - 1];
      flight_count := flight_count - 1;
      update_out.valid := true;
      update_out.rect := head;
    else
      clear_update(update_out);
    endif;
    if issue then
      flight[flight_count] := input.rect;
      flight_count := flight_count + 1;
    endif;

    -- input register and lookup registers
    if issue | !input.valid then
      clear_desc(input);
      undefine hit;
      undefine zero;
      step2 := false;
      if wk_out.valid then
        input := wk_out;
        clear_desc(wk_out);
        if VARIANT = 2 & issue then
          hit := next_hit;
          zero := next_zero;
          step2 := true;
        endif;
      endif;
    elsif step2 then
      undefine hit;
      undefine zero;
      step2 := false;
    else
      hit := next_hit;
      zero := next_zero;
      step2 := true;
    endif;
    issued_now := issue;
  end;
end;

-- PROPERTIES

-- a busy bit is set exactly while a record that covers it is outstanding
invariant "map matches the outstanding records"
  forall p: parity_t do forall t: tree_t do
    forall y: coord_t do forall x: coord_t do
      busy[p][t][y][x] =
        ((exists i: 0..DEPTH-1 do i < flight_count & held(flight[i], t, p, x, y) endexists)
         | (update_out.valid & held(update_out.rect, t, p, x, y))
         | (update_cross.valid & held(update_cross.rect, t, p, x, y))
         | (update_in.valid & held(update_in.rect, t, p, x, y)))
    endforall endforall
  endforall endforall;

invariant "outstanding counts match"
  forall p: parity_t do
    outstanding[p] = outstanding_records(p)
  endforall;

liveness "records keep issuing"
  issued_now;
