-- =============================================================================
-- messages.m  Messages between the units of tracery_dwc
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  POSITIONS    : 2;
  QUEUE_DEPTH  : 2;
  CREDITS      : 2;
  CLK_PER_PCLK : 1;
  RESET_PCLK   : 4;

-- CLK_PER_PCLK is the fewest clk edges between two pclk edges. The real
-- ratio is 10, and the model holds with clk merely no slower than pclk.

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  Position   : 0..POSITIONS-1;
  Bit        : 0..1;
  Fill       : 0..QUEUE_DEPTH;
  Slot       : 0..QUEUE_DEPTH-1;
  Credit     : 0..CREDITS;
  OpenFrames : 0..QUEUE_DEPTH+2;
  Frame      : array [Position] of Bit;

  Entry : record
    has_event : boolean;
    position  : Position;
    value     : Bit;
    last      : boolean;
    snapshot  : Frame;
  end;

  Opcode : enum { OP_EVENT, OP_READ, OP_CLEAR };

  Command : record
    op       : Opcode;
    position : Position;
    value    : Bit;
    expected : Bit;
  end;

  QueueMode : enum { Q_EVENTS, Q_READOUT, Q_CLEAR_ISSUE, Q_CLEAR_WAIT };

  AccessKind : enum { A_CTRL, A_WEIGHT, A_READ };

  Access : record
    kind      : AccessKind;
    enable    : boolean;
    clear_bit : boolean;
  end;

  BridgeState : enum { B_IDLE, B_WAIT_ACK, B_WAIT_LOW };

  RequestState : enum { R_NONE, R_OPEN, R_ORPHAN, R_ANSWERED };

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- Core reset
  core_reset         : boolean;
  core_reset_edges   : 0..RESET_PCLK;

  -- Frames accepted and not yet read out
  open_frames        : OpenFrames;

  -- Delta encoder
  count              : Position;
  reference          : Frame;
  reference_clear    : boolean;

  -- Event queue
  entries            : array [Slot] of Entry;
  fill               : Fill;
  mode               : QueueMode;
  read_next          : Position;
  readout_frame      : Frame;
  credits            : Credit;
  clear_request      : boolean;
  slices_cleared     : boolean;
  references_cleared : boolean;

  -- Slices
  accumulated        : Frame;
  slice_clearing     : boolean;

  -- Gather
  results            : array [0..CREDITS-1] of Position;
  result_fill        : Credit;
  credit_return      : Credit;

  -- Core registers
  enable             : boolean;
  weight_written     : boolean;
  clear_active       : boolean;

  -- Bridge, core half
  request_meta       : boolean;
  request_sync       : boolean;
  acknowledge        : boolean;
  response_error     : boolean;

  -- Bridge, APB half
  apb_reset          : boolean;
  apb_reset_edges    : 0..RESET_PCLK;
  bridge             : BridgeState;
  request            : boolean;
  bundle             : Access;
  acknowledge_meta   : boolean;
  acknowledge_sync   : boolean;
  core_reset_meta    : boolean;
  core_reset_sync    : boolean;
  clk_edges          : 0..CLK_PER_PCLK;

  -- APB master
  access_open        : boolean;
  access_sent        : boolean;
  access             : Access;

  -- Ghosts
  request_state      : RequestState;
  performed          : boolean;
  taken              : boolean;
  wiped              : boolean;
  next_output        : Position;
  frame_since_reset  : boolean;
  quiet              : boolean;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

function Busy() : boolean;
begin
  return clear_active | open_frames != 0;
end;

function InReady() : boolean;
begin
  return !core_reset & !clear_active & (enable | count != 0) & fill < QUEUE_DEPTH;
end;

procedure Push(entry : Entry);
begin
  entries[fill] := entry;
  fill := fill + 1;
end;

procedure Pop();
begin
  for slot : Slot do
    if slot < QUEUE_DEPTH - 1 then
      entries[slot] := entries[slot + 1];
    end;
  end;
  undefine entries[QUEUE_DEPTH - 1];
  fill := fill - 1;
end;

-- -----------------------------------------------------------------------------
-- Core register access
-- -----------------------------------------------------------------------------

procedure StartClear();
begin
  clear_active  := true;
  clear_request := true;
end;

procedure Perform();
var
  refused : boolean;
begin
  assert request_state = R_OPEN | request_state = R_ORPHAN "core took a request that was already answered";
  assert !performed "core took one request twice";
  performed := true;
  refused   := false;

  switch bundle.kind
  case A_CTRL:
    if bundle.clear_bit & (enable | Busy()) then
      refused := true;
    else
      if bundle.clear_bit | (bundle.enable & weight_written) then
        StartClear();
        weight_written := false;
      end;
      enable := bundle.enable;
    end;
  case A_WEIGHT:
    if enable | Busy() then
      refused := true;
    else
      assert fill = 0 & mode = Q_EVENTS & count = 0 "weight written under work in flight";
      weight_written := true;
    end;
  case A_READ:
  end;

  taken          := !refused;
  response_error := refused;
end;

-- Forget a request that can no longer reach the core
procedure Retire();
begin
  undefine bundle;
  undefine response_error;
  request_state := R_NONE;
  performed     := false;
  taken         := false;
  wiped         := false;
end;

-- -----------------------------------------------------------------------------
-- Clocks
-- -----------------------------------------------------------------------------

rule "clk edge, bridge core half"
  true
==>
begin
  if core_reset then
    request_meta := false;
    request_sync := false;
    acknowledge  := false;
  else
    if !acknowledge & request_sync then
      Perform();
      acknowledge := true;
    elsif acknowledge & !request_sync then
      acknowledge := false;
    end;
    request_sync := request_meta;
    request_meta := request;
    if request_state = R_ORPHAN & !request & !request_meta & !request_sync & !acknowledge then
      Retire();
    end;
  end;
  if clk_edges < CLK_PER_PCLK then
    clk_edges := clk_edges + 1;
  end;
end;

procedure Answer(slverr : boolean);
begin
  if slverr then
    assert !(performed & taken & !wiped) | request_state != R_OPEN "SLVERR for an access that took effect";
  else
    assert request_state = R_OPEN & performed & taken "OKAY for an access that took no effect";
  end;
  if request_state = R_OPEN then
    request_state := R_ANSWERED;
  end;
  access_open := false;
  access_sent := false;
  undefine access;
end;

rule "pclk edge"
  clk_edges = CLK_PER_PCLK
==>
begin
  clk_edges := 0;

  if core_reset & core_reset_edges < RESET_PCLK then
    core_reset_edges := core_reset_edges + 1;
  end;

  if apb_reset then
    if apb_reset_edges < RESET_PCLK then
      apb_reset_edges := apb_reset_edges + 1;
    end;
    return;
  end;

  -- Bridge, APB half
  switch bridge
  case B_IDLE:
    assert !acknowledge_sync "acknowledge without a request";
    if access_open & !access_sent then
      if core_reset_sync then
        Answer(true);
      else
        bundle        := access;
        request       := true;
        access_sent   := true;
        undefine access;
        request_state := R_OPEN;
        performed     := false;
        taken         := false;
        wiped         := false;
        bridge        := B_WAIT_ACK;
      end;
    end;
  case B_WAIT_ACK:
    if acknowledge_sync then
      Answer(response_error);
      request := false;
      bridge  := B_WAIT_LOW;
    elsif core_reset_sync then
      Answer(true);
      request := false;
      bridge  := B_WAIT_LOW;
    end;
  case B_WAIT_LOW:
    if !acknowledge_sync then
      bridge := B_IDLE;
      Retire();
    end;
  end;

  -- Synchronizers
  acknowledge_sync := acknowledge_meta;
  acknowledge_meta := acknowledge;
  core_reset_sync  := core_reset_meta;
  core_reset_meta  := core_reset;
end;

-- -----------------------------------------------------------------------------
-- Resets
-- -----------------------------------------------------------------------------

rule "core reset"
  !core_reset & !quiet
==>
begin
  core_reset         := true;
  core_reset_edges   := 0;

  -- The reference and accumulator memories keep their contents until the
  -- CLEAR that follows the reset.
  open_frames        := 0;
  count              := 0;
  reference_clear    := false;
  for slot : Slot do
    undefine entries[slot];
  end;
  fill               := 0;
  mode               := Q_CLEAR_ISSUE;
  undefine read_next;
  undefine readout_frame;
  credits            := CREDITS;
  clear_request      := false;
  slices_cleared     := false;
  references_cleared := false;
  slice_clearing     := false;
  undefine results;
  result_fill        := 0;
  credit_return      := 0;
  enable             := false;
  weight_written     := false;
  clear_active       := true;
  request_meta       := false;
  request_sync       := false;
  acknowledge        := false;

  if performed & taken then
    wiped := true;
  end;
  next_output        := 0;
  frame_since_reset  := false;
end;

rule "core reset ends"
  core_reset & core_reset_edges = RESET_PCLK
==>
begin
  core_reset := false;
  undefine core_reset_edges;
end;

-- The core reset synchronizer leaves an APB reset at 1. Were it 0, a request
-- sent while the core is still in reset could be taken by the core after it
-- leaves reset and then be answered with SLVERR by the stale 1 behind it.
rule "APB reset"
  !apb_reset & !quiet
==>
begin
  apb_reset        := true;
  apb_reset_edges  := 0;
  bridge           := B_IDLE;
  request          := false;
  acknowledge_meta := false;
  acknowledge_sync := false;
  core_reset_meta  := true;
  core_reset_sync  := true;
  access_open      := false;
  access_sent      := false;
  undefine access;
  if request_state = R_OPEN then
    request_state := R_ORPHAN;
  end;
end;

rule "APB reset ends"
  apb_reset & apb_reset_edges = RESET_PCLK
==>
begin
  apb_reset := false;
  undefine apb_reset_edges;
end;

-- -----------------------------------------------------------------------------
-- APB master
-- -----------------------------------------------------------------------------

ruleset set_enable : boolean; set_clear : boolean do
  rule "APB write CTRL"
    !apb_reset & !access_open & !quiet
  ==>
  begin
    undefine access;
    access.kind      := A_CTRL;
    access.enable    := set_enable;
    access.clear_bit := set_clear;
    access_open      := true;
    access_sent      := false;
  end;
end;

rule "APB write WEIGHT"
  !apb_reset & !access_open & !quiet
==>
begin
  undefine access;
  access.kind := A_WEIGHT;
  access_open := true;
  access_sent := false;
end;

rule "APB read"
  !apb_reset & !access_open & !quiet
==>
begin
  undefine access;
  access.kind := A_READ;
  access_open := true;
  access_sent := false;
end;

-- -----------------------------------------------------------------------------
-- Input stream and delta encoder
-- -----------------------------------------------------------------------------

ruleset value : Bit; last : boolean do
  rule "input transfer"
    InReady() & (last | !quiet)
  ==>
  var
    entry : Entry;
  begin
    undefine entry;
    if count = 0 then
      assert open_frames < QUEUE_DEPTH + 2 "open frame count overflows";
      open_frames := open_frames + 1;
    end;
    entry.has_event := value != reference[count];
    entry.last      := last | count = POSITIONS - 1;
    if entry.has_event then
      entry.position   := count;
      entry.value      := value;
      reference[count] := value;
    end;
    if entry.last then
      entry.snapshot    := reference;
      count             := 0;
      frame_since_reset := true;
    else
      count := count + 1;
    end;
    if entry.has_event | entry.last then
      Push(entry);
    end;
  end;
end;

rule "encoder clears its references"
  !core_reset & reference_clear
==>
begin
  for position : Position do
    reference[position] := 0;
  end;
  reference_clear := false;
  assert !references_cleared "references cleared twice";
  references_cleared := true;
end;

-- -----------------------------------------------------------------------------
-- Slices
-- -----------------------------------------------------------------------------

-- The broadcast pipeline has one depth to every slice and the slices never
-- stall, so a command reaches all four on the same cycle.
procedure Broadcast(command : Command);
begin
  assert !slice_clearing "command during the clear sweep";
  switch command.op
  case OP_EVENT:
    assert accumulated[command.position] != command.value "EVENT does not follow the accumulator";
    accumulated[command.position] := command.value;
  case OP_READ:
    assert accumulated[command.position] = command.expected "READ returned another frame's sum";
    assert result_fill < CREDITS "result with no room in the gather";
    results[result_fill] := command.position;
    result_fill          := result_fill + 1;
  case OP_CLEAR:
    slice_clearing := true;
  end;
end;

rule "slices end the clear sweep"
  !core_reset & slice_clearing
==>
begin
  for position : Position do
    accumulated[position] := 0;
  end;
  slice_clearing := false;
  assert !slices_cleared "slices cleared twice";
  slices_cleared := true;
end;

-- -----------------------------------------------------------------------------
-- Event queue
-- -----------------------------------------------------------------------------

rule "queue takes a CLEAR request"
  !core_reset & clear_request & mode != Q_CLEAR_ISSUE & mode != Q_CLEAR_WAIT
==>
begin
  assert mode = Q_EVENTS & fill = 0 & result_fill = 0 & count = 0
    "CLEAR requested while the engine works";
  clear_request := false;
  mode          := Q_CLEAR_ISSUE;
end;

rule "queue issues CLEAR"
  !core_reset & mode = Q_CLEAR_ISSUE
==>
var
  command : Command;
begin
  undefine command;
  command.op         := OP_CLEAR;
  Broadcast(command);
  clear_request      := false;
  assert !reference_clear "reference clear already pending";
  reference_clear    := true;
  slices_cleared     := false;
  references_cleared := false;
  mode               := Q_CLEAR_WAIT;
end;

rule "queue ends the CLEAR"
  !core_reset & mode = Q_CLEAR_WAIT & slices_cleared & references_cleared
==>
begin
  for position : Position do
    assert accumulated[position] = reference[position] "accumulators and references disagree after CLEAR";
  end;
  slices_cleared     := false;
  references_cleared := false;
  clear_active       := false;
  mode               := Q_EVENTS;
end;

rule "queue takes its head entry"
  !core_reset & mode = Q_EVENTS & fill > 0
==>
var
  command : Command;
begin
  if entries[0].has_event then
    undefine command;
    command.op       := OP_EVENT;
    command.position := entries[0].position;
    command.value    := entries[0].value;
    Broadcast(command);
    if entries[0].last then
      entries[0].has_event := false;
      undefine entries[0].position;
      undefine entries[0].value;
    else
      Pop();
    end;
  else
    assert entries[0].last "empty queue entry";
    readout_frame := entries[0].snapshot;
    read_next     := 0;
    mode          := Q_READOUT;
    Pop();
  end;
end;

rule "queue issues READ"
  !core_reset & mode = Q_READOUT & credits > 0
==>
var
  command : Command;
begin
  undefine command;
  command.op       := OP_READ;
  command.position := read_next;
  command.expected := readout_frame[read_next];
  Broadcast(command);
  credits          := credits - 1;
  if read_next = POSITIONS - 1 then
    undefine read_next;
    undefine readout_frame;
    mode := Q_EVENTS;
  else
    read_next := read_next + 1;
  end;
end;

rule "queue takes a credit"
  !core_reset & credit_return > 0
==>
begin
  credit_return := credit_return - 1;
  assert credits < CREDITS "credit with no READ outstanding";
  credits := credits + 1;
end;

-- -----------------------------------------------------------------------------
-- Gather and output stream
-- -----------------------------------------------------------------------------

rule "output transfer"
  !core_reset & result_fill > 0
==>
begin
  assert results[0] = next_output "output beat out of order";
  assert frame_since_reset "output beat of a frame from before the core reset";
  next_output := (results[0] + 1) % POSITIONS;
  if results[0] = POSITIONS - 1 then
    open_frames := open_frames - 1;
  end;
  for slot : 0..CREDITS-1 do
    if slot < CREDITS - 1 then
      if isundefined(results[slot + 1]) then
        undefine results[slot];
      else
        results[slot] := results[slot + 1];
      end;
    end;
  end;
  undefine results[CREDITS - 1];
  result_fill   := result_fill - 1;
  credit_return := credit_return + 1;
end;

-- -----------------------------------------------------------------------------
-- Environment
-- -----------------------------------------------------------------------------

-- A quiet environment starts no reset and no APB access, and its source only
-- ends frames, so that a frame cut short by in_last must still be read out.
rule "environment goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- -----------------------------------------------------------------------------
-- Start and properties
-- -----------------------------------------------------------------------------

startstate "both resets released, reset CLEAR pending"
begin
  core_reset         := false;
  undefine core_reset_edges;
  open_frames        := 0;
  count              := 0;
  for position : Position do
    reference[position]   := 0;
    accumulated[position] := 0;
  end;
  reference_clear    := false;
  for slot : Slot do
    undefine entries[slot];
  end;
  fill               := 0;
  mode               := Q_CLEAR_ISSUE;
  undefine read_next;
  undefine readout_frame;
  credits            := CREDITS;
  clear_request      := false;
  slices_cleared     := false;
  references_cleared := false;
  slice_clearing     := false;
  undefine results;
  result_fill        := 0;
  credit_return      := 0;
  enable             := false;
  weight_written     := false;
  clear_active       := true;
  request_meta       := false;
  request_sync       := false;
  acknowledge        := false;
  undefine response_error;
  apb_reset          := false;
  undefine apb_reset_edges;
  bridge             := B_IDLE;
  request            := false;
  undefine bundle;
  acknowledge_meta   := false;
  acknowledge_sync   := false;
  core_reset_meta    := true;
  core_reset_sync    := true;
  clk_edges          := 0;
  access_open        := false;
  access_sent        := false;
  undefine access;
  request_state      := R_NONE;
  performed          := false;
  taken              := false;
  wiped              := false;
  next_output        := 0;
  frame_since_reset  := false;
  quiet              := false;
end;

invariant "work in flight keeps the engine busy"
  (count != 0 | fill != 0 | mode = Q_READOUT | result_fill != 0) -> Busy();

-- Only quiet states need to reach idle. Every other state can go quiet.
liveness "quiet environment leaves the engine idle and the access answered"
  !quiet | (!Busy() & !access_open & !core_reset & !apb_reset);
