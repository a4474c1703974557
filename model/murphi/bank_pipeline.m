-- Bank read-add-write pipeline, one rule per clock edge

-- An update loads the bank input register at edge 2 after its grant, the
-- SRAM read address latch at edge 3, the read data register at edge 4 and the
-- result register at edge 5, and the SRAM latches its write at edge 6. The
-- crossbar register (edge 1) only delays the grant, so the model issues into
-- the bank input register. A retire read takes that register at an edge where
-- no update arrives. The checks are against a reference that adds each update,
-- with saturation, in grant order.

const
  ADDRESSES : 2;
  VALUE_MIN : -2;
  VALUE_MAX : 1;
  VOXEL_QUEUE_DEPTH : 2;

  -- forwarding sources, newest first: result register, last write, write before it
  FORWARD_DEPTH : 3;
  FORWARD_SKIP : 0;
  FORWARD_OLDEST_FIRST : false;

type
  address_t : 0..ADDRESSES-1;
  value_t : VALUE_MIN..VALUE_MAX;
  increment_t : -1..1;
  kind_t : enum { EMPTY, UPDATE, RETIRE };
  source_t : 1..3;
  depth_t : 0..VOXEL_QUEUE_DEPTH;

  operation_t : record
    kind : kind_t;
    address : address_t;
    increment : increment_t;
    data : value_t;
  end;

  write_t : record
    valid : boolean;
    address : address_t;
    value : value_t;
  end;

var
  memory : array [address_t] of value_t;
  bank_input : operation_t;
  sram_read : operation_t;
  read_data : operation_t;
  result : write_t;
  written_1 : write_t;
  written_2 : write_t;
  voxel_count : depth_t;
  reference : array [address_t] of value_t;

function saturate(x : -4..4) : value_t;
begin
  if x < VALUE_MIN then return VALUE_MIN; endif;
  if x > VALUE_MAX then return VALUE_MAX; endif;
  return x;
end;

procedure clear_operation(var op : operation_t);
begin
  undefine op;
  op.kind := EMPTY;
end;

procedure clear_write(var w : write_t);
begin
  undefine w;
  w.valid := false;
end;

function retires_in_flight() : 0..3;
var n : 0..3;
begin
  n := 0;
  if bank_input.kind = RETIRE then n := n + 1; endif;
  if sram_read.kind = RETIRE then n := n + 1; endif;
  if read_data.kind = RETIRE then n := n + 1; endif;
  return n;
end;

-- Forwarding source k, counted from the newest
function source_entry(k : source_t) : write_t;
begin
  if k = 1 then return result; endif;
  if k = 2 then return written_1; endif;
  return written_2;
end;

function source_enabled(k : source_t) : boolean;
begin
  return k <= FORWARD_DEPTH & k != FORWARD_SKIP;
end;

-- Value the add stage starts from
function forwarded(op : operation_t) : value_t;
var w : write_t;
begin
  if FORWARD_OLDEST_FIRST then
    for k := 3 to 1 by -1 do
      w := source_entry(k);
      if source_enabled(k) & w.valid & w.address = op.address then
        return w.value;
      endif;
    endfor;
  else
    for k := 1 to 3 do
      w := source_entry(k);
      if source_enabled(k) & w.valid & w.address = op.address then
        return w.value;
      endif;
    endfor;
  endif;
  assert !isundefined(op.data) "read data from a same-edge write is used";
  return op.data;
end;

-- True when an enabled forwarding source will replace the read data. The
-- three older operations sit in the read data register, the SRAM read latch
-- and the result register at the edge where the read is latched.
function read_is_forwarded(address : address_t; latched_write : write_t) : boolean;
begin
  if source_enabled(1) & sram_read.kind != EMPTY & sram_read.address = address then
    return true;
  endif;
  if source_enabled(2) & read_data.kind != EMPTY & read_data.address = address then
    return true;
  endif;
  if source_enabled(3) & latched_write.valid & latched_write.address = address then
    return true;
  endif;
  return false;
end;

-- Apply an operation that has not reached the add stage
function apply_pending(v : value_t; op : operation_t; address : address_t) : value_t;
begin
  if op.kind = UPDATE & op.address = address then
    return saturate(v + op.increment);
  endif;
  if op.kind = RETIRE & op.address = address then
    return 0;
  endif;
  return v;
end;

function architectural_value(address : address_t) : value_t;
var v : value_t;
begin
  v := memory[address];
  if result.valid & result.address = address then
    v := result.value;
  endif;
  v := apply_pending(v, read_data, address);
  v := apply_pending(v, sram_read, address);
  v := apply_pending(v, bank_input, address);
  return v;
end;

startstate "reset"
begin
  for a : address_t do
    memory[a] := 0;
    reference[a] := 0;
  endfor;
  clear_operation(bank_input);
  clear_operation(sram_read);
  clear_operation(read_data);
  clear_write(result);
  clear_write(written_1);
  clear_write(written_2);
  voxel_count := 0;
end;

-- Each edge takes one update, one retire read or nothing. When a read meets
-- a write to its address at one edge, the SRAM output is left undefined, so
-- any use of it stops the check.
ruleset grant : 0..2; address : address_t; sign : 0..1; beat_taken : boolean do
rule "clock edge"
  (grant = 1 | sign = 0) &
  (grant != 0 | address = 0) &
  (grant != 2 | voxel_count + retires_in_flight() < VOXEL_QUEUE_DEPTH)
==>
var
  next_result : write_t;
  next_sram_read : operation_t;
  latched_write : write_t;
  base : value_t;
  current : value_t;
begin
  -- slice stream takes a voxel
  if beat_taken & voxel_count > 0 then
    voxel_count := voxel_count - 1;
  endif;

  -- add stage: forward, add, saturate
  clear_write(next_result);
  if read_data.kind != EMPTY then
    base := forwarded(read_data);
    next_result.valid := true;
    next_result.address := read_data.address;
    if read_data.kind = UPDATE then
      next_result.value := saturate(base + read_data.increment);
    else
      current := memory[read_data.address];
      if result.valid & result.address = read_data.address then
        current := result.value;
      endif;
      assert base = current "retire read returns the accumulated value";
      assert voxel_count < VOXEL_QUEUE_DEPTH "voxel queue overflow";
      voxel_count := voxel_count + 1;
      next_result.value := 0;
    endif;
  endif;

  -- SRAM write latched at this edge
  latched_write := result;
  if result.valid then
    memory[result.address] := result.value;
  endif;
  written_2 := written_1;
  written_1 := result;
  result := next_result;

  -- SRAM read latched at this edge, blind to the write latched with it
  next_sram_read := bank_input;
  if bank_input.kind != EMPTY then
    if read_is_forwarded(bank_input.address, latched_write) |
       (latched_write.valid & latched_write.address = bank_input.address) then
      undefine next_sram_read.data;
    else
      next_sram_read.data := memory[bank_input.address];
    endif;
  endif;
  read_data := sram_read;
  sram_read := next_sram_read;

  -- bank input register: a granted update, else a retire read
  clear_operation(bank_input);
  if grant = 1 then
    bank_input.kind := UPDATE;
    bank_input.address := address;
    bank_input.increment := 2 * sign - 1;
    reference[address] := saturate(reference[address] + 2 * sign - 1);
  elsif grant = 2 then
    bank_input.kind := RETIRE;
    bank_input.address := address;
    reference[address] := 0;
  endif;
end;
end;

invariant "memory and in-flight operations hold the sum in grant order"
  forall a : address_t do architectural_value(a) = reference[a] endforall;
