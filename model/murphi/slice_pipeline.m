-- =============================================================================
-- slice_pipeline.m  One accumulator bank of dwc_slice, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and command spacing
-- -----------------------------------------------------------------------------

const
  WORDS          : 2;
  PAIRS          : 2;
  MEMORY_WORDS   : 4;
  MODULUS        : 3;
  GARBAGE        : 3;
  EVENT_GAP      : 2;
  EVENT_READ_GAP : 2;
  BANK_READ_GAP  : 2;
  CLEAR_QUIET    : 6;

-- EVENT_READ_GAP at 1 lets a READ sit next to an EVENT, which must fail.
-- CLEAR_QUIET is the slice port's 130 cycles scaled to MEMORY_WORDS, that is
-- the clear sweep plus the same 2 cycles of margin.

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  Word       : 0..WORDS-1;
  Pair       : 0..PAIRS-1;
  Value      : 0..MODULUS-1;
  Data       : 0..GARBAGE;
  Addend     : 1..MODULUS-1;
  Stage      : 0..4;
  ClearIndex : 0..MEMORY_WORDS;
  Opcode     : enum { OP_EVENT, OP_READ, OP_CLEAR };

  Address : record
    word : Word;
    pair : Pair;
  end;

  Command : record
    valid    : boolean;
    op       : Opcode;
    enable   : boolean;
    word     : Word;
    addend   : array [Pair] of Value;
    sum      : array [Pair] of Data;
    expected : array [Pair] of Value;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- Pipeline registers, stage[k] holds the command past edge k
  -- (pair 1 is written as the command leaves stage 4, so edge 5 needs none)
  stage        : array [Stage] of Command;

  -- Accumulator memory and its read register
  memory       : array [Word] of array [Pair] of Value;
  read_valid   : boolean;
  read_address : Address;
  read_data    : Data;

  -- Hazard register
  hazard_write   : boolean;
  hazard_address : Address;
  hazard_data    : Value;

  -- Clear sweep
  clearing     : boolean;
  clear_next   : ClearIndex;

  -- Queue spacing
  since_event     : 0..EVENT_GAP;
  since_read      : 0..EVENT_READ_GAP;
  since_bank_read : 0..BANK_READ_GAP;
  quiet           : 0..CLEAR_QUIET;

  -- Ghost accumulators
  ghost        : array [Word] of array [Pair] of Value;
  event_issued : boolean;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

function Add(operand : Data; addend : Value) : Data;
begin
  if operand = GARBAGE then
    return GARBAGE;
  end;
  return (operand + addend) % MODULUS;
end;

function ToAddress(word : Word; pair : Pair) : Address;
var
  address : Address;
begin
  address.word := word;
  address.pair := pair;
  return address;
end;

function SameAddress(a : Address; b : Address) : boolean;
begin
  return a.word = b.word & a.pair = b.pair;
end;

function Reads(command : Command) : boolean;
begin
  return command.valid & command.enable & command.op != OP_CLEAR;
end;

function Writes(command : Command) : boolean;
begin
  return command.valid & command.op = OP_EVENT;
end;

-- Operand mux of the accumulate step. The hazard register is compared with
-- its write enable, so a masked tap at the same word is never forwarded.
function Operand(pair : Pair; word : Word) : Data;
begin
  assert read_valid "operand without a read";
  assert SameAddress(read_address, ToAddress(word, pair)) "operand read for another word";
  if hazard_write then
    if SameAddress(hazard_address, read_address) then
      return hazard_data;
    end;
  end;
  return read_data;
end;

function Idle() : Command;
var
  command : Command;
begin
  undefine command;
  command.valid := false;
  return command;
end;

-- Undefine what a command no longer needs after edge k, so that states
-- differing only in spent fields merge.
function Trim(command : Command; k : Stage) : Command;
var
  trimmed : Command;
begin
  trimmed := command;
  if !command.valid then
    return Idle();
  end;
  if command.op = OP_CLEAR then
    if k = 4 then
      return Idle();
    end;
    return trimmed;
  end;
  if !command.enable then
    if command.op = OP_READ then
      return Idle();
    end;
    return trimmed;
  end;
  if k >= 3 then
    undefine trimmed.addend[0];
    if command.op = OP_READ then
      undefine trimmed.sum[0];
      undefine trimmed.expected[0];
    end;
  end;
  if k = 4 then
    if command.op = OP_READ then
      return Idle();
    end;
    undefine trimmed.addend[1];
    undefine trimmed.sum[0];
    undefine trimmed.expected[0];
  end;
  return trimmed;
end;

-- -----------------------------------------------------------------------------
-- One clock edge
-- -----------------------------------------------------------------------------

procedure ClockEdge(port : Command);
var
  next_stage   : array [Stage] of Command;
  reads        : 0..3;
  writes       : 0..3;
  read_at      : Address;
  write_at     : Address;
  write_data   : Value;
  write_enable : boolean;
  slot_taken   : boolean;
  expected     : Value;
begin
  reads        := 0;
  writes       := 0;
  slot_taken   := false;
  write_enable := false;
  undefine read_at;
  undefine write_at;
  undefine write_data;
  undefine expected;

  -- Shift
  next_stage[0] := port;
  for k : 1..4 do
    next_stage[k] := stage[k-1];
  end;

  -- Pair 0 sum at edge 3
  if Reads(stage[2]) then
    next_stage[3].sum[0] := Add(Operand(0, stage[2].word), stage[2].addend[0]);
    if stage[2].op = OP_READ then
      assert next_stage[3].sum[0] = stage[2].expected[0] "READ missed an earlier EVENT (pair 0)";
    end;
  end;

  -- Pair 1 sum at edge 4
  if Reads(stage[3]) then
    next_stage[4].sum[1] := Add(Operand(1, stage[3].word), stage[3].addend[1]);
    if stage[3].op = OP_READ then
      assert next_stage[4].sum[1] = stage[3].expected[1] "READ missed an earlier EVENT (pair 1)";
    end;
  end;

  -- Write port, pair 0 at edge 4
  if Writes(stage[3]) then
    slot_taken := true;
    write_at   := ToAddress(stage[3].word, 0);
    if stage[3].enable then
      writes       := writes + 1;
      write_enable := true;
      write_data   := stage[3].sum[0];
      expected     := stage[3].expected[0];
    end;
  end;

  -- Write port, pair 1 at edge 5
  if Writes(stage[4]) then
    slot_taken := true;
    write_at   := ToAddress(stage[4].word, 1);
    if stage[4].enable then
      writes       := writes + 1;
      write_enable := true;
      write_data   := stage[4].sum[1];
      expected     := stage[4].expected[1];
    end;
  end;

  -- Write port, clear sweep from the CLEAR's edge 4
  if stage[3].valid & stage[3].op = OP_CLEAR then
    assert !clearing "CLEAR while a clear sweep runs";
    clearing   := true;
    clear_next := 0;
  end;
  if clearing then
    writes       := writes + 1;
    write_enable := true;
    write_at     := ToAddress(clear_next / PAIRS, clear_next % PAIRS);
    write_data   := 0;
    expected     := 0;
    clear_next   := clear_next + 1;
    if clear_next = MEMORY_WORDS then
      clearing := false;
      undefine clear_next;
    end;
  end;

  assert writes <= 1 "two writes on the write port at one edge";

  -- Read port, pair 0 at edge 2 and pair 1 at edge 3
  if Reads(stage[1]) then
    reads   := reads + 1;
    read_at := ToAddress(stage[1].word, 0);
  end;
  if Reads(stage[2]) then
    reads   := reads + 1;
    read_at := ToAddress(stage[2].word, 1);
  end;

  assert reads <= 1 "two reads on the read port at one edge";

  -- Memory, read before write, garbage on a same-word collision
  if reads = 1 then
    read_valid   := true;
    read_address := read_at;
    read_data    := memory[read_at.word][read_at.pair];
    if write_enable then
      if SameAddress(write_at, read_at) then
        read_data := GARBAGE;
      end;
    end;
  else
    read_valid := false;
    undefine read_address;
    undefine read_data;
  end;

  if write_enable then
    assert write_data != GARBAGE "garbage written to the accumulator";
    memory[write_at.word][write_at.pair] := write_data;
    assert memory[write_at.word][write_at.pair] = expected "accumulator differs from its ghost";
  end;

  -- Hazard register
  hazard_write := write_enable;
  if write_enable | slot_taken then
    hazard_address := write_at;
  else
    undefine hazard_address;
  end;
  if write_enable then
    hazard_data := write_data;
  else
    undefine hazard_data;
  end;

  -- Retire fields that later stages no longer use
  for k : Stage do
    next_stage[k] := Trim(next_stage[k], k);
  end;

  stage := next_stage;
end;

-- -----------------------------------------------------------------------------
-- Queue
-- -----------------------------------------------------------------------------

procedure Spacing(op : Opcode; valid : boolean; bank_read : boolean);
begin
  if valid & op = OP_EVENT then
    since_event := 1;
  elsif since_event < EVENT_GAP then
    since_event := since_event + 1;
  end;

  if valid & op = OP_READ then
    since_read := 1;
  elsif since_read < EVENT_READ_GAP then
    since_read := since_read + 1;
  end;

  if bank_read then
    since_bank_read := 1;
  elsif since_bank_read < BANK_READ_GAP then
    since_bank_read := since_bank_read + 1;
  end;

  if valid & op = OP_CLEAR then
    quiet := CLEAR_QUIET - 1;
  elsif quiet > 0 then
    quiet := quiet - 1;
  end;

  event_issued := valid & op = OP_EVENT;
end;

function EventAllowed() : boolean;
begin
  return quiet = 0 & since_event >= EVENT_GAP & since_read >= EVENT_READ_GAP;
end;

function ReadAllowed() : boolean;
begin
  return quiet = 0 & since_event >= EVENT_READ_GAP;
end;

function ClearAllowed() : boolean;
begin
  return quiet = 0 & since_event >= EVENT_GAP;
end;

ruleset word : Word; first : Addend; second : Addend do
  rule "EVENT"
    EventAllowed()
  ==>
  var
    command : Command;
  begin
    command          := Idle();
    command.valid    := true;
    command.op       := OP_EVENT;
    command.enable   := true;
    command.word     := word;
    command.addend[0] := first;
    command.addend[1] := second;
    for pair : Pair do
      command.expected[pair] := (ghost[word][pair] + command.addend[pair]) % MODULUS;
      ghost[word][pair]      := command.expected[pair];
    end;
    ClockEdge(command);
    Spacing(OP_EVENT, true, false);
  end;
end;

ruleset word : Word do
  rule "EVENT, tap masked"
    EventAllowed()
  ==>
  var
    command : Command;
  begin
    command        := Idle();
    command.valid  := true;
    command.op     := OP_EVENT;
    command.enable := false;
    command.word   := word;
    ClockEdge(command);
    Spacing(OP_EVENT, true, false);
  end;
end;

ruleset word : Word do
  rule "READ in this bank"
    ReadAllowed() & since_bank_read >= BANK_READ_GAP
  ==>
  var
    command : Command;
  begin
    command           := Idle();
    command.valid     := true;
    command.op        := OP_READ;
    command.enable    := true;
    command.word      := word;
    command.addend[0] := 0;
    command.addend[1] := 0;
    command.expected  := ghost[word];
    ClockEdge(command);
    Spacing(OP_READ, true, true);
  end;
end;

rule "READ in another bank"
  ReadAllowed()
==>
var
  command : Command;
begin
  command        := Idle();
  command.valid  := true;
  command.op     := OP_READ;
  command.enable := false;
  ClockEdge(command);
  Spacing(OP_READ, true, false);
end;

rule "CLEAR"
  ClearAllowed()
==>
var
  command : Command;
begin
  command        := Idle();
  command.valid  := true;
  command.op     := OP_CLEAR;
  command.enable := false;
  for word : Word do
    for pair : Pair do
      ghost[word][pair] := 0;
    end;
  end;
  ClockEdge(command);
  Spacing(OP_CLEAR, true, false);
end;

rule "no command"
  true
==>
begin
  ClockEdge(Idle());
  Spacing(OP_EVENT, false, false);
end;

-- -----------------------------------------------------------------------------
-- Start and properties
-- -----------------------------------------------------------------------------

startstate "after the reset CLEAR"
begin
  for k : Stage do
    stage[k] := Idle();
  end;
  for word : Word do
    for pair : Pair do
      memory[word][pair] := 0;
      ghost[word][pair]  := 0;
    end;
  end;
  read_valid := false;
  undefine read_address;
  undefine read_data;
  hazard_write := false;
  undefine hazard_address;
  undefine hazard_data;
  clearing := false;
  undefine clear_next;
  since_event     := EVENT_GAP;
  since_read      := EVENT_READ_GAP;
  since_bank_read := BANK_READ_GAP;
  quiet           := 0;
  event_issued    := false;
end;

invariant "idle bank holds its ghost"
  (forall k : Stage do !stage[k].valid end & !clearing)
  ->
  forall word : Word do
    forall pair : Pair do
      memory[word][pair] = ghost[word][pair]
    end
  end;

liveness "an EVENT can always be issued"
  event_issued;
