-- Compressor pipeline of one subchannel, cycle by cycle, with admission, skid queue and decoder

const
  KEYS : 2;
  VALUES : 2;           -- timestamp, row and tag folded into one value; every difference fits a delta
  SKID_DEPTH : 3;
  RESERVE : 2;          -- worst case of one cycle: a marker and a record
  COUNT_MAX : 2;
  RESET_MIN : 3;
  OFFERS : 4;           -- KEYS * VALUES, 0 means no traced command

type
  key_t : 0..KEYS-1;
  value_t : 0..VALUES-1;
  count_t : 0..COUNT_MAX;
  offer_t : 0..OFFERS;
  kind_t : enum { ABSOLUTE, DELTA, MARKER };

  entry_t : record
    valid : boolean;
    value : value_t;
  end;

  -- absolute: value; delta: value is the difference and base the coder's entry; marker: count
  word_t : record
    kind : kind_t;
    key : key_t;
    value : value_t;
    base : value_t;
    count : 1..COUNT_MAX;
  end;

  read_t : record
    valid : boolean;
    key : key_t;
    value : value_t;
    entry : entry_t;
  end;

  write_t : record
    valid : boolean;
    key : key_t;
    value : value_t;
  end;

var
  capture : boolean;
  table : array [key_t] of entry_t;
  read : read_t;
  last_write : write_t;
  count : count_t;
  packer : array [0..1] of word_t;
  packer_count : 0..2;
  skid : array [0..SKID_DEPTH-1] of word_t;
  skid_count : 0..SKID_DEPTH;
  link : word_t;
  link_valid : boolean;
  ready_out : boolean;
  decoder : array [key_t] of entry_t;
  top_reset : boolean;
  top_reset_cycles : 1..RESET_MIN;
  -- once set, no top reset may start, so the liveness goal must be reached without one
  calm : boolean;

  -- checks only
  fresh : array [key_t] of boolean;           -- no record of the key coded since capture start
  unresolved : 0..20;                          -- traced, not yet decoded, reported or lost to the top's reset

-- common functions

function weight(w : word_t) : count_t;
begin
  if w.kind = MARKER then return w.count; else return 1; end;
end;

function represented() : 0..20;
var n : 0..20;
begin
  n := count;
  if read.valid then n := n + 1; end;
  for i : 0..1 do
    if i < packer_count then n := n + weight(packer[i]); end;
  end;
  for i : 0..SKID_DEPTH-1 do
    if i < skid_count then n := n + weight(skid[i]); end;
  end;
  if link_valid then n := n + weight(link); end;
  return n;
end;

procedure marker_word(var w : word_t; n : count_t);
begin
  undefine w;
  w.kind := MARKER;
  w.count := n;
end;

procedure invalidate(var t : array [key_t] of entry_t);
begin
  for k : key_t do
    t[k].valid := false;
    undefine t[k].value;
  end;
end;

startstate
begin
  capture := false;
  invalidate(table);
  undefine read;
  read.valid := false;
  undefine last_write;
  last_write.valid := false;
  count := 0;
  undefine packer;
  packer_count := 0;
  undefine skid;
  skid_count := 0;
  undefine link;
  link_valid := false;
  ready_out := false;
  invalidate(decoder);
  top_reset := true;
  top_reset_cycles := RESET_MIN;
  calm := false;
  for k : key_t do fresh[k] := false; end;
  unresolved := 0;
end;

ruleset offer : offer_t; capture_pin : boolean; credit : boolean; top_pin : boolean;
        go_calm : boolean do
rule "cycle"
  -- the tap stops short of saturating the overflow count
  !(go_calm & calm)
  & (offer > 0 -> (capture & count + (read.valid ? 1 : 0) < COUNT_MAX))
  & (capture_pin & !capture -> count = 0)
  & (credit -> (ready_out & skid_count > 0))
  & (top_reset -> (top_pin | top_reset_cycles = RESET_MIN))
  & (!top_reset -> !(calm & top_pin))
==>
var
  ready : boolean;
  free : -2..SKID_DEPTH;
  base : entry_t;
  coded : word_t;
  bypass : write_t;
  table_before : array [key_t] of entry_t;
begin
  ready := ready_out;
  table_before := table;
  bypass := last_write;
  free := SKID_DEPTH - skid_count - packer_count;

  -- top: decoder on the link register
  if top_reset then
    if link_valid then unresolved := unresolved - weight(link); end;
    invalidate(decoder);
    ready_out := false;
  else
    if link_valid then
      switch link.kind
      case ABSOLUTE:
        decoder[link.key].valid := true;
        decoder[link.key].value := link.value;
        unresolved := unresolved - 1;
      case DELTA:
        assert decoder[link.key].valid "delta record against an invalid decoder entry";
        assert decoder[link.key].value = link.base "delta record against a different base";
        decoder[link.key].value := (link.base + link.value) % VALUES;
        unresolved := unresolved - 1;
      case MARKER:
        unresolved := unresolved - link.count;
      end;
    end;
    ready_out := true;
  end;

  -- skid queue out, one word a cycle on a credit
  if credit then
    link := skid[0];
    link_valid := true;
    for i : 0..SKID_DEPTH-1 do
      if i + 1 < skid_count then skid[i] := skid[i + 1]; end;
    end;
    undefine skid[skid_count - 1];
    skid_count := skid_count - 1;
  else
    undefine link;
    link_valid := false;
  end;

  if !ready then
    -- lnk_ready low: refuse, flush and invalidate
    for i : 0..1 do
      if i < packer_count then unresolved := unresolved - weight(packer[i]); end;
    end;
    for i : 0..SKID_DEPTH-1 do
      if i < skid_count then unresolved := unresolved - weight(skid[i]); end;
    end;
    undefine packer;
    packer_count := 0;
    undefine skid;
    skid_count := 0;
    if read.valid then count := count + 1; end;
    invalidate(table);
    undefine last_write;
    last_write.valid := false;
  else
    -- packer stage into the skid queue
    for i : 0..1 do
      if i < packer_count then
        assert skid_count < SKID_DEPTH "skid queue overflow";
        skid[skid_count] := packer[i];
        skid_count := skid_count + 1;
      end;
    end;
    undefine packer;
    packer_count := 0;

    -- code and write, or refuse
    undefine last_write;
    last_write.valid := false;
    if read.valid then
      if free >= RESERVE then
        if count > 0 then
          marker_word(packer[0], count);
          packer_count := 1;
          count := 0;
        end;

        base := read.entry;
        if bypass.valid & bypass.key = read.key then
          base.valid := true;
          base.value := bypass.value;
        end;
        undefine coded;
        coded.key := read.key;
        if base.valid & (read.value + VALUES - base.value) % VALUES <= 1 then
          coded.kind := DELTA;
          coded.value := (read.value + VALUES - base.value) % VALUES;
          coded.base := base.value;
        else
          coded.kind := ABSOLUTE;
          coded.value := read.value;
        end;
        assert !(fresh[read.key] & coded.kind = DELTA) "first record after capture start is delta";
        fresh[read.key] := false;
        packer[packer_count] := coded;
        packer_count := packer_count + 1;

        table[read.key].valid := true;
        table[read.key].value := read.value;
        last_write.valid := true;
        last_write.key := read.key;
        last_write.value := read.value;
      else
        count := count + 1;
      end;
    elsif !capture & count > 0 & free >= RESERVE then
      -- lone marker after capture stop
      marker_word(packer[0], count);
      packer_count := 1;
      count := 0;
    end;
  end;

  -- tap into the registered table read
  if offer > 0 then
    read.valid := true;
    read.key := (offer - 1) / VALUES;
    read.value := (offer - 1) % VALUES;
    read.entry := table_before[read.key];
    unresolved := unresolved + 1;
  else
    undefine read;
    read.valid := false;
  end;

  -- capture start and lnk_ready low clear the table, the read and the bypass
  if !ready | (capture_pin & !capture) then
    invalidate(table);
    if read.valid then
      read.entry.valid := false;
      undefine read.entry.value;
    end;
    undefine last_write;
    last_write.valid := false;
  end;
  if capture_pin & !capture then
    for k : key_t do fresh[k] := true; end;
  end;
  capture := capture_pin;

  if top_pin then
    if top_reset then
      if top_reset_cycles < RESET_MIN then top_reset_cycles := top_reset_cycles + 1; end;
    else
      top_reset_cycles := 1;
    end;
    top_reset := true;
  else
    top_reset := false;
    undefine top_reset_cycles;
  end;

  if go_calm then calm := true; end;
end;
end;

invariant "every traced command is decoded, reported or lost to the top's reset"
  unresolved = represented();

-- nothing is left inside and every count has reached the decoder
liveness "drained"
  calm & !top_reset & ready_out & !read.valid & count = 0 & packer_count = 0 & skid_count = 0
  & !link_valid & unresolved = 0;
