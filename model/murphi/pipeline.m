const
  -- sizes
  SLOTS: 3;
  BEATS: 2;
  TEXELS: 2;

  -- switches for the fault variants
  MISS_WAITS_FOR_PINS: true;
  MISS_WAITS_FOR_MACRO: true;
  PIX_READY_FREE_DURING_FILL: true;
  BANK_CHECKS: true;
  DATA_CHECKS: true;
  STOP_AT_DR6: false;

type
  slot_t: 0..SLOTS-1;
  line_t: scalarset(SLOTS + 1);
  beat_t: 0..BEATS-1;
  texel_t: 0..TEXELS-1;
  fills_t: 0..TEXELS + 1;
  skid_t: 0..2;

  miss_state_t: enum { M_IDLE, M_REQ, M_FILL };

  tag_rec: record
    tag: line_t;
    valid: boolean;
    err: boolean;
  end;

  lookup_rec: record
    valid: boolean;
    names: array[texel_t] of line_t;
  end;

  read_rec: record
    valid: boolean;
    slot: array[texel_t] of slot_t;
    names: array[texel_t] of line_t;
    err: boolean;
  end;

var
  -- tag store and banks
  tags: array[slot_t] of tag_rec;
  pointer: slot_t;

  -- one array stands for every bank because each fill beat writes them all
  sram: array[slot_t] of array[beat_t] of line_t;

  -- tag stage to output skid
  tag_stage: lookup_rec;
  bank_address: read_rec;
  macro: read_rec;
  dout: array[texel_t] of line_t;
  bank_out: boolean;
  lerp: boolean;
  skid: skid_t;

  -- miss and fill
  miss: miss_state_t;
  miss_line: line_t;
  miss_slot: slot_t;
  beat: beat_t;

  -- memory and checker state
  bad_line: line_t;
  fills: fills_t;

function hits(l: line_t): boolean;
begin
  return exists s: slot_t do tags[s].valid & tags[s].tag = l end;
end;

function slot_of(l: line_t): slot_t;
begin
  for s: slot_t do
    if tags[s].valid & tags[s].tag = l then
      return s;
    end;
  end;
  error "slot_of on a missing line";
end;

function all_hit(): boolean;
begin
  return tag_stage.valid & forall b: texel_t do hits(tag_stage.names[b]) end;
end;

function distinct_lines(): fills_t;
begin
  return tag_stage.names[0] = tag_stage.names[1] ? 1 : 2;
end;

function references(r: read_rec; s: slot_t): boolean;
begin
  return r.valid & exists b: texel_t do r.slot[b] = s end;
end;

function front_end_advances(): boolean;
begin
  return skid < 2 & (!tag_stage.valid | all_hit());
end;

procedure clear_read(var r: read_rec);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.names;
  undefine r.err;
end;

procedure clear_miss();
begin
  miss := M_IDLE;
  undefine miss_line;
  undefine miss_slot;
  undefine beat;
end;

procedure clock(pix_ready: boolean; miss_ready: boolean; fill_valid: boolean; fill_err: boolean);
var
  advance: boolean;
  read: boolean;
  hit: boolean;
  raise: boolean;
  victim: slot_t;
  wanted: line_t;
begin
  advance := skid < 2;
  read := bank_address.valid & advance;
  hit := all_hit();

  -- the wait looks at registered valids, so a read that leaves the bank
  -- address register in this cycle still holds the request back
  raise := miss = M_IDLE & tag_stage.valid & !hit &
           !(MISS_WAITS_FOR_PINS & bank_address.valid) & !(MISS_WAITS_FOR_MACRO & macro.valid);

  if BANK_CHECKS then
    assert "bank read and write together" !(read & fill_valid);
    if fill_valid then
      assert "fill writes a slot that a waiting read references"
        !references(bank_address, miss_slot) & !references(macro, miss_slot);
    end;
  end;

  -- output skid and downstream stage
  if pix_ready then
    skid := skid - 1;
  end;
  if advance & lerp then
    skid := skid + 1;
  end;
  if advance then
    lerp := bank_out;
  end;

  -- bank output register, gated when the back end holds
  if advance then
    if DATA_CHECKS & macro.valid then
      for b: texel_t do
        assert "lookup read a word that a write overwrote" !isundefined(dout[b]);
        assert "lookup data differs from memory" dout[b] = macro.names[b];
      end;
      assert "pix_err differs from memory"
        macro.err = exists b: texel_t do macro.names[b] = bad_line end;
    end;
    bank_out := macro.valid;
  end;

  -- the macro is enabled only on advance, so a held read stays at the pins
  if advance then
    macro := bank_address;
    for b: texel_t do
      if bank_address.valid then
        dout[b] := sram[bank_address.slot[b]][b];
      else
        undefine dout[b];
      end;
    end;
  end;

  -- bank address register
  if advance then
    if hit then
      bank_address.valid := true;
      bank_address.err := false;
      for b: texel_t do
        bank_address.slot[b] := slot_of(tag_stage.names[b]);
        bank_address.names[b] := tag_stage.names[b];
        bank_address.err := bank_address.err | tags[bank_address.slot[b]].err;
      end;
    else
      clear_read(bank_address);
    end;
  end;

  -- fill beat writes every bank at {slot, beat}
  if fill_valid then
    sram[miss_slot][beat] := miss_line;
    tags[miss_slot].err := tags[miss_slot].err | fill_err;

    -- a write is an access too, so the macro loses the output of a read
    -- that the bank output register has not taken yet
    for b: texel_t do
      undefine dout[b];
    end;
    if beat = BEATS - 1 then
      tags[miss_slot].valid := true;
      clear_miss();
      if tag_stage.valid then
        fills := fills + 1;
        assert "lookup took more fills than it has lines" fills <= distinct_lines();
      end;
    else
      beat := beat + 1;
    end;
  end;

  if miss = M_REQ & miss_ready then
    miss := M_FILL;
    beat := 0;
  end;

  -- request the lowest missing texel's line into the slot under the pointer
  if raise then
    victim := pointer;
    wanted := tag_stage.names[TEXELS - 1];
    for b := TEXELS - 1 to 0 by -1 do
      if !hits(tag_stage.names[b]) then
        wanted := tag_stage.names[b];
      end;
    end;
    if tags[victim].valid &
       exists b: texel_t do tag_stage.names[b] = tags[victim].tag end then
      cover "fill evicts a line its own lookup hit" true;
      assert "DR-6 reached" !STOP_AT_DR6;
    end;
    tags[victim].tag := wanted;
    tags[victim].valid := false;
    tags[victim].err := false;
    pointer := (pointer + 1) % SLOTS;
    miss := M_REQ;
    miss_line := wanted;
    miss_slot := victim;
    undefine beat;
  end;

  -- front end moves only when the tag stage holds no miss
  if advance & (!tag_stage.valid | hit) then
    tag_stage.valid := false;
    undefine tag_stage.names;
    undefine fills;
  end;
end;

function inputs_allowed(pix_ready: boolean; miss_ready: boolean; fill_valid: boolean; fill_err: boolean): boolean;
begin
  if pix_ready & skid = 0 then return false; end;
  if pix_ready & !PIX_READY_FREE_DURING_FILL & miss != M_IDLE then return false; end;
  if miss_ready & miss != M_REQ then return false; end;
  if fill_valid & miss != M_FILL then return false; end;
  if fill_err & !(fill_valid & miss_line = bad_line) then return false; end;

  -- a line that memory marks bad carries the error on at least one beat
  if fill_valid & beat = BEATS - 1 & miss_line = bad_line &
     !tags[miss_slot].err & !fill_err then
    return false;
  end;
  return true;
end;

ruleset l: line_t do
  startstate "reset"
  begin
    for s: slot_t do
      undefine tags[s].tag;
      tags[s].valid := false;
      tags[s].err := false;
      undefine sram[s];
    end;
    pointer := 0;
    tag_stage.valid := false;
    undefine tag_stage.names;
    clear_read(bank_address);
    clear_read(macro);
    undefine dout;
    bank_out := false;
    lerp := false;
    skid := 0;
    clear_miss();
    bad_line := l;
    undefine fills;
  end;
end;

ruleset pix_ready: boolean; miss_ready: boolean; fill_valid: boolean; fill_err: boolean do
  rule "cycle"
    inputs_allowed(pix_ready, miss_ready, fill_valid, fill_err)
  ==>
  begin
    clock(pix_ready, miss_ready, fill_valid, fill_err);
  end;

  ruleset n0: line_t; n1: line_t do
    rule "cycle, lookup enters the tag stage"
      inputs_allowed(pix_ready, miss_ready, fill_valid, fill_err) & front_end_advances()
    ==>
    begin
      clock(pix_ready, miss_ready, fill_valid, fill_err);
      tag_stage.valid := true;
      tag_stage.names[0] := n0;
      tag_stage.names[1] := n1;
      fills := 0;
    end;
  end;
end;

-- properties

invariant "valid line whose words hold another line"
  forall s: slot_t do
    tags[s].valid ->
    forall w: beat_t do !isundefined(sram[s][w]) & sram[s][w] = tags[s].tag end
  end;

invariant "line tagged in two slots"
  forall s: slot_t do forall r: slot_t do
    (s != r & (tags[s].valid | (miss != M_IDLE & miss_slot = s))
            & (tags[r].valid | (miss != M_IDLE & miss_slot = r)))
    -> tags[s].tag != tags[r].tag
  end end;

invariant "request for a line that hits"
  miss != M_IDLE -> !hits(miss_line);

liveness "pipe drains"
  !tag_stage.valid & !bank_address.valid & !macro.valid & !bank_out & !lerp & skid = 0 & miss = M_IDLE;

cover "read held at the SRAM pins while the tag stage misses"
  bank_address.valid & skid = 2 & tag_stage.valid & !all_hit();

cover "output skid full"
  skid = 2;

cover "error line delivered"
  macro.valid & macro.err;
