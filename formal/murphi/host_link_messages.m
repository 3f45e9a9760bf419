-- ============================================================================
-- host_link_messages.m  Host link frames over a lossy link
-- ============================================================================

const
  SEQ_MOD    : 3;
  NUM_REQ    : 4;
  CHAN_DEPTH : 2;
  CAP_MOD    : 5;
  CAP_WINDOW : 2;
  NUM_CAP    : 6;

  -- The link may let a frame overtake the one ahead of it, once per frame.
  REORDER    : true;

type
  seq_t      : 0..SEQ_MOD-1;
  req_t      : 0..NUM_REQ;
  cap_t      : 0..NUM_CAP;
  offset_t   : 0..CAP_MOD-1;
  data_t     : 0..NUM_REQ;
  slot_t     : 0..CHAN_DEPTH-1;
  fill_t     : 0..CHAN_DEPTH;

  kind_t     : enum { F_REQUEST, F_SYNC, F_RESPONSE, F_NAK, F_SYNC_NAK,
                      F_CAPTURE, F_CAPTURE_ACK };

  -- seq is the sequence number, the NAK echo or the capture offset.
  -- tag is a ghost: request index, or absolute capture frame index.
  frame_t : record
    kind     : kind_t;
    seq      : seq_t;
    offset   : offset_t;
    expected : seq_t;
    data     : data_t;
    tag      : 0..NUM_REQ + NUM_CAP;
    overtook : boolean;
  end;

  channel_t : record
    fill  : fill_t;
    slots : array [slot_t] of frame_t;
  end;

  host_state_t : enum { H_SYNC, H_WAIT, H_DONE };

var
  to_device  : channel_t;
  to_host    : channel_t;

  -- host
  host_state    : host_state_t;
  host_seq      : seq_t;
  host_req      : req_t;
  host_shadow   : data_t;
  host_cap_next : cap_t;

  -- device
  dev_expected  : seq_t;
  dev_last_ok   : boolean;
  dev_last      : frame_t;
  dev_register  : data_t;
  dev_executed  : req_t;
  dev_cap_acked : cap_t;
  dev_cap_next  : cap_t;
  dev_cap_high  : cap_t;


-- ============================================================================
-- Channels
-- ============================================================================

procedure push(var channel : channel_t; frame : frame_t);
begin
  -- A full channel loses the frame, as a full transmit slot does.
  if channel.fill < CHAN_DEPTH then
    channel.slots[channel.fill] := frame;
    channel.slots[channel.fill].overtook := false;
    channel.fill := channel.fill + 1;
  end;
end;

procedure remove(var channel : channel_t; index : slot_t);
begin
  for i : slot_t do
    if i >= index & i + 1 < channel.fill then
      channel.slots[i] := channel.slots[i + 1];
    end;
  end;
  channel.fill := channel.fill - 1;
  undefine channel.slots[channel.fill];
end;

function can_take(channel : channel_t; index : slot_t) : boolean;
begin
  if index >= channel.fill then
    return false;
  end;
  if index = 0 then
    return true;
  end;
  return REORDER & index = 1 & !channel.slots[0].overtook;
end;

-- A copy keeps the overtaken mark of its original, so duplication cannot make
-- a frame later than one overtaking allows.
procedure copy(var channel : channel_t; index : slot_t);
begin
  channel.slots[channel.fill] := channel.slots[index];
  channel.fill := channel.fill + 1;
end;

procedure mark_overtaken(var channel : channel_t; index : slot_t);
begin
  if index = 1 then
    channel.slots[0].overtook := true;
  end;
end;


-- ============================================================================
-- Functions
-- ============================================================================

function next_seq(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQ_MOD;
end;

function prev_seq(s : seq_t) : seq_t;
begin
  return (s + SEQ_MOD - 1) % SEQ_MOD;
end;

-- even requests write index+1, odd requests read it back
function is_write(r : req_t) : boolean;
begin
  return r % 2 = 0;
end;

function new_frame(kind : kind_t) : frame_t;
var frame : frame_t;
begin
  undefine frame;
  frame.kind := kind;
  frame.overtook := false;
  return frame;
end;


-- ============================================================================
-- Host
-- ============================================================================

rule "host sends sync"
  host_state = H_SYNC & to_device.fill < CHAN_DEPTH
==>
var frame : frame_t;
begin
  frame := new_frame(F_SYNC);
  push(to_device, frame);
end;

-- Sending again at any time covers early and late timeouts.
rule "host sends request"
  host_state = H_WAIT & to_device.fill < CHAN_DEPTH
==>
var frame : frame_t;
begin
  frame := new_frame(F_REQUEST);
  frame.seq := host_seq;
  frame.tag := host_req;
  push(to_device, frame);
end;

rule "host sends capture ack"
  to_device.fill < CHAN_DEPTH & host_cap_next > 0
==>
var frame : frame_t;
begin
  frame := new_frame(F_CAPTURE_ACK);
  frame.offset := host_cap_next % CAP_MOD;
  frame.tag := NUM_REQ + host_cap_next;
  push(to_device, frame);
end;

ruleset index : slot_t do
  rule "host receives"
    can_take(to_host, index)
  ==>
  var frame : frame_t;
  begin
    frame := to_host.slots[index];
    mark_overtaken(to_host, index);
    remove(to_host, index);

    switch frame.kind
    case F_SYNC_NAK:
      if host_state = H_SYNC then
        host_seq := frame.expected;
        host_state := H_WAIT;
      end;

    case F_RESPONSE:
      assert host_state != H_SYNC "response before any request";
      if host_state = H_WAIT & frame.seq = host_seq then
        assert frame.tag = host_req "response belongs to another request";
        if is_write(host_req) then
          host_shadow := host_req + 1;
        else
          assert frame.data = host_shadow "read data mismatch";
        end;
        host_req := host_req + 1;
        host_seq := next_seq(host_seq);
        if host_req = NUM_REQ then
          host_state := H_DONE;
        end;
      else
        assert frame.tag < host_req "response from the future";
      end;

    -- A stale NAK can echo the outstanding number after the sequence
    -- wraps, so only the ghost tag tells a real one.
    case F_NAK:
      assert host_state != H_SYNC "NAK before any request";
      assert !(host_state = H_WAIT & frame.tag = host_req)
        "NAK for the outstanding request";

    case F_CAPTURE:
      if frame.offset = host_cap_next % CAP_MOD then
        assert frame.tag = NUM_REQ + host_cap_next "capture offset aliased";
        host_cap_next := host_cap_next + 1;
      end;

    else
      error "host got an unexpected frame";
    end;
  end;
end;


-- ============================================================================
-- Device
-- ============================================================================

ruleset index : slot_t do
  rule "device receives"
    can_take(to_device, index)
  ==>
  var frame : frame_t;
  var reply : frame_t;
  var advance : 0..CAP_MOD-1;
  begin
    frame := to_device.slots[index];
    mark_overtaken(to_device, index);
    remove(to_device, index);

    switch frame.kind
    case F_SYNC:
      reply := new_frame(F_SYNC_NAK);
      reply.expected := dev_expected;
      push(to_host, reply);

    case F_REQUEST:
      if frame.seq = dev_expected then
        assert frame.tag = dev_executed "request executed twice or out of order";
        reply := new_frame(F_RESPONSE);
        reply.seq := frame.seq;
        reply.tag := frame.tag;
        if is_write(frame.tag) then
          dev_register := frame.tag + 1;
          reply.data := 0;
        else
          reply.data := dev_register;
        end;
        dev_executed := dev_executed + 1;
        dev_expected := next_seq(dev_expected);
        dev_last := reply;
        dev_last_ok := true;
        push(to_host, reply);
      elsif frame.seq = prev_seq(dev_expected) & dev_last_ok then
        push(to_host, dev_last);
      else
        reply := new_frame(F_NAK);
        reply.seq := frame.seq;
        reply.tag := frame.tag;
        reply.expected := dev_expected;
        push(to_host, reply);
      end;

    case F_CAPTURE_ACK:
      advance := (frame.offset + CAP_MOD - dev_cap_acked % CAP_MOD) % CAP_MOD;
      if dev_cap_acked + advance <= dev_cap_high then
        assert frame.tag = NUM_REQ + dev_cap_acked + advance "capture ack aliased";
        dev_cap_acked := dev_cap_acked + advance;
        if dev_cap_next < dev_cap_acked then
          dev_cap_next := dev_cap_acked;
        end;
      end;

    else
      error "device got an unexpected frame";
    end;
  end;
end;

rule "device sends capture"
  dev_cap_next < NUM_CAP & dev_cap_next < dev_cap_acked + CAP_WINDOW
  & to_host.fill < CHAN_DEPTH
==>
var frame : frame_t;
begin
  frame := new_frame(F_CAPTURE);
  frame.offset := dev_cap_next % CAP_MOD;
  frame.tag := NUM_REQ + dev_cap_next;
  push(to_host, frame);
  dev_cap_next := dev_cap_next + 1;
  if dev_cap_high < dev_cap_next then
    dev_cap_high := dev_cap_next;
  end;
end;

rule "device capture timeout"
  dev_cap_next > dev_cap_acked
==>
begin
  dev_cap_next := dev_cap_acked;
end;


-- ============================================================================
-- Link faults
-- ============================================================================

ruleset index : slot_t do
  rule "lose frame to device"
    index < to_device.fill
  ==>
  begin
    remove(to_device, index);
  end;

  rule "lose frame to host"
    index < to_host.fill
  ==>
  begin
    remove(to_host, index);
  end;

  rule "duplicate frame to device"
    index < to_device.fill & to_device.fill < CHAN_DEPTH
  ==>
  begin
    copy(to_device, index);
  end;

  rule "duplicate frame to host"
    index < to_host.fill & to_host.fill < CHAN_DEPTH
  ==>
  begin
    copy(to_host, index);
  end;
end;

rule "quiescent"
  host_state = H_DONE & host_cap_next = NUM_CAP & dev_cap_acked = NUM_CAP
  & to_device.fill = 0 & to_host.fill = 0
==>
begin
end;


-- ============================================================================
-- Start and properties
-- ============================================================================

ruleset start : seq_t do
  startstate "reset"
  begin
    undefine to_device;
    undefine to_host;
    to_device.fill := 0;
    to_host.fill := 0;

    host_state := H_SYNC;
    undefine host_seq;
    host_req := 0;
    host_shadow := 0;
    host_cap_next := 0;

    dev_expected := start;
    dev_last_ok := false;
    undefine dev_last;
    dev_register := 0;
    dev_executed := 0;
    dev_cap_acked := 0;
    dev_cap_next := 0;
    dev_cap_high := 0;
  end;
end;

invariant "executed never ahead of host"
  dev_executed <= host_req + 1 & host_req <= dev_executed;

invariant "capture acked only after delivery"
  dev_cap_acked <= host_cap_next;

liveness "requests and capture complete"
  host_state = H_DONE & host_cap_next = NUM_CAP & dev_cap_acked = NUM_CAP;
