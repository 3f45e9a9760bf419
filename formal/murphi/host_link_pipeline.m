-- ============================================================================
-- host_link_pipeline.m  Request pipeline in clk_host, cycle by cycle
-- ============================================================================

const
  SEQ_MOD    : 4;
  NUM_FRAMES : 3;
  MAX_WORDS  : 2;

type
  seq_t    : 0..SEQ_MOD-1;
  tag_t    : 0..NUM_FRAMES-1;
  count_t  : 0..MAX_WORDS;
  index_t  : 0..MAX_WORDS-1;
  value_t  : 0..NUM_FRAMES * MAX_WORDS;

  kind_t   : enum { K_REQUEST, K_ARP };
  cmd_t    : enum { C_READ, C_WRITE, C_BLOCK, C_SYNC };
  class_t  : enum { CL_NEW, CL_REPLAY, CL_NAK, CL_SYNC, CL_ARP };
  token_t  : enum { T_NONE, T_HEADER, T_WORD, T_END };

  parse_t  : enum { P_IDLE, P_FRAME };
  exec_t   : enum { E_IDLE, E_FETCH, E_BUS };
  tx_t     : enum { TX_IDLE, TX_ARP, TX_RESPONSE, TX_NAK };

  response_t : record
    seq  : seq_t;
    tag  : tag_t;
    data : value_t;
  end;

  nak_t : record
    seq      : seq_t;
    expected : seq_t;
    sync     : boolean;
    tag      : tag_t;
  end;

var
  -- receive FIFO output register
  fifo_token : token_t;
  fifo_kind  : kind_t;
  fifo_cmd   : cmd_t;
  fifo_seq   : seq_t;
  fifo_tag   : tag_t;
  fifo_value : value_t;
  fifo_good  : boolean;
  fifo_complete : boolean;

  -- frame source
  env_frames : 0..NUM_FRAMES;
  env_open   : boolean;
  env_count  : count_t;
  env_sent   : count_t;

  -- parser
  parse_state : parse_t;
  parse_kind  : kind_t;
  parse_cmd   : cmd_t;
  parse_seq   : seq_t;
  parse_tag   : tag_t;
  parse_count : count_t;
  parse_words : count_t;
  parse_class : class_t;
  request_buffer : array [index_t] of value_t;

  -- executor and sequence state
  exec_state    : exec_t;
  exec_cmd      : cmd_t;
  exec_seq      : seq_t;
  exec_tag      : tag_t;
  exec_count    : count_t;
  exec_index    : count_t;
  exec_data     : value_t;
  expected      : seq_t;
  expected_prev : seq_t;
  last_valid    : boolean;
  last_response : response_t;

  -- register bus and its target
  hb_req     : boolean;
  hb_we      : boolean;
  hb_addr    : index_t;
  hb_wdata   : value_t;
  hb_ack     : boolean;
  target     : array [index_t] of value_t;

  -- transmit
  arp_pending      : boolean;
  response_pending : boolean;
  nak_pending      : boolean;
  nak_slot         : nak_t;
  tx_state         : tx_t;
  tx_done          : boolean;
  tx_response      : response_t;
  tx_nak           : nak_t;

  -- reference, updated atomically when a frame ends
  ref_expected : seq_t;
  ref_valid    : boolean;
  ref_last     : tag_t;
  ref_target   : array [index_t] of value_t;
  ref_executed : array [tag_t] of boolean;
  ref_response : array [tag_t] of response_t;
  ref_frame_nak : array [tag_t] of nak_t;
  ref_owed     : boolean;
  ref_owed_tag : tag_t;


-- ============================================================================
-- Functions
-- ============================================================================

function next_seq(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQ_MOD;
end;

function words_of(cmd : cmd_t) : count_t;
begin
  switch cmd
  case C_WRITE: return 1;
  case C_BLOCK: return MAX_WORDS;
  else          return 0;
  end;
end;

function accesses_of(cmd : cmd_t) : count_t;
begin
  switch cmd
  case C_READ:  return 1;
  case C_WRITE: return 1;
  case C_BLOCK: return MAX_WORDS;
  else          return 0;
  end;
end;

function word_value(tag : tag_t; index : index_t) : value_t;
begin
  return 1 + tag * MAX_WORDS + index;
end;

function pipeline_idle() : boolean;
begin
  return parse_state = P_IDLE & exec_state = E_IDLE & tx_state = TX_IDLE
         & !arp_pending & !response_pending & !nak_pending
         & fifo_token = T_NONE & !env_open & !ref_owed;
end;


-- ============================================================================
-- Frame source and bus target
-- ============================================================================

-- The FIFO output register is loaded between clock edges, so a frame can
-- have any number of empty cycles between its tokens.
ruleset kind : kind_t; cmd : cmd_t; seq : seq_t do
  rule "fifo header"
    fifo_token = T_NONE & !env_open & env_frames < NUM_FRAMES
    & (kind = K_REQUEST | (cmd = C_READ & seq = 0))
  ==>
  begin
    fifo_token := T_HEADER;
    fifo_kind := kind;
    if kind = K_REQUEST then
      fifo_cmd := cmd;
      fifo_seq := seq;
      env_count := words_of(cmd);
    else
      env_count := 0;
    end;
    fifo_tag := env_frames;
    env_sent := 0;
    env_open := true;
  end;
end;

rule "fifo word"
  fifo_token = T_NONE & env_open & env_sent < env_count
==>
begin
  fifo_token := T_WORD;
  fifo_value := word_value(env_frames, env_sent);
  env_sent := env_sent + 1;
end;

-- A frame may end early with a good FCS, which the length checks must catch.
ruleset good : boolean do
  rule "fifo end"
    fifo_token = T_NONE & env_open
  ==>
  begin
    fifo_token := T_END;
    fifo_good := good;
    fifo_complete := env_sent = env_count;
    env_open := false;
    env_frames := env_frames + 1;
    undefine env_count;
    undefine env_sent;
  end;
end;

rule "bus target acknowledges"
  hb_req & !hb_ack
==>
begin
  hb_ack := true;
end;

rule "transmit frame completes"
  tx_state != TX_IDLE & !tx_done
==>
begin
  tx_done := true;
end;


-- ============================================================================
-- Clock edge
-- ============================================================================

rule "clock"
  true
==>
var take : boolean;
var accept : boolean;
var ref_class : class_t;
var set_response : boolean;
var set_nak : boolean;
var set_arp : boolean;
var new_nak : nak_t;
var commit : boolean;
var old_exec_state : exec_t;
var old_hb_req : boolean;
var old_hb_addr : index_t;
var old_hb_wdata : value_t;
var read_value : value_t;
var old_last_response : response_t;
var old_arp_pending : boolean;
var old_nak_pending : boolean;
begin
  set_response := false;
  set_nak := false;
  set_arp := false;
  commit := false;
  undefine new_nak;
  old_exec_state := exec_state;
  old_last_response := last_response;
  old_arp_pending := arp_pending;
  old_nak_pending := nak_pending;
  old_hb_req := hb_req;
  if hb_req then
    old_hb_addr := hb_addr;
    if hb_we then
      old_hb_wdata := hb_wdata;
    end;
  end;

  -- parser stalls at a frame start while a request executes
  take := fifo_token != T_NONE & (parse_state != P_IDLE | exec_state = E_IDLE);

  if take then
    switch fifo_token
    case T_HEADER:
      assert parse_state = P_IDLE "header inside a frame";
      parse_state := P_FRAME;
      parse_kind := fifo_kind;
      parse_tag := fifo_tag;
      parse_words := 0;
      if fifo_kind = K_ARP then
        parse_class := CL_ARP;
        parse_count := 0;
      else
        parse_cmd := fifo_cmd;
        parse_seq := fifo_seq;
        parse_count := words_of(fifo_cmd);
        if fifo_cmd = C_SYNC then
          parse_class := CL_SYNC;
        elsif fifo_seq = expected then
          parse_class := CL_NEW;
        elsif fifo_seq = expected_prev & last_valid then
          parse_class := CL_REPLAY;
        else
          parse_class := CL_NAK;
        end;
      end;

    case T_WORD:
      assert parse_state = P_FRAME "word outside a frame";
      assert exec_state = E_IDLE "request buffer written while executing";
      request_buffer[parse_words] := fifo_value;
      parse_words := parse_words + 1;

    case T_END:
      assert parse_state = P_FRAME "end outside a frame";
      accept := fifo_good & parse_words = parse_count;

      -- reference decision from the state at the frame end
      if parse_kind = K_ARP then
        ref_class := CL_ARP;
      elsif parse_cmd = C_SYNC then
        ref_class := CL_SYNC;
      elsif parse_seq = ref_expected then
        ref_class := CL_NEW;
      elsif parse_seq = (ref_expected + SEQ_MOD - 1) % SEQ_MOD & ref_valid then
        ref_class := CL_REPLAY;
      else
        ref_class := CL_NAK;
      end;
      assert parse_class = ref_class "class read at the header is stale at the end";

      if fifo_good & fifo_complete then
        switch ref_class
        case CL_NEW:
          ref_expected := next_seq(parse_seq);
          ref_valid := true;
          ref_last := parse_tag;
          ref_executed[parse_tag] := true;
          ref_response[parse_tag].seq := parse_seq;
          ref_response[parse_tag].tag := parse_tag;
          if parse_cmd = C_READ then
            ref_response[parse_tag].data := ref_target[0];
          else
            ref_response[parse_tag].data := 0;
            for i : index_t do
              if i < words_of(parse_cmd) then
                ref_target[i] := word_value(parse_tag, i);
              end;
            end;
          end;

        case CL_NAK, CL_SYNC:
          ref_frame_nak[parse_tag].seq := parse_seq;
          ref_frame_nak[parse_tag].expected := ref_expected;
          ref_frame_nak[parse_tag].sync := ref_class = CL_SYNC;
          ref_frame_nak[parse_tag].tag := parse_tag;

        else
        end;
      end;

      if accept then
        switch parse_class
        case CL_ARP:
          set_arp := true;

        case CL_NEW:
          exec_state := (parse_cmd = C_READ) ? E_BUS : E_FETCH;
          exec_cmd := parse_cmd;
          exec_seq := parse_seq;
          exec_tag := parse_tag;
          exec_count := accesses_of(parse_cmd);
          exec_index := 0;
          exec_data := 0;

        case CL_REPLAY:
          set_response := true;

        case CL_NAK, CL_SYNC:
          set_nak := true;
          new_nak.seq := parse_seq;
          new_nak.expected := expected;
          new_nak.sync := parse_class = CL_SYNC;
          new_nak.tag := parse_tag;
        end;
      end;

      parse_state := P_IDLE;
      undefine parse_kind;
      undefine parse_cmd;
      undefine parse_seq;
      undefine parse_tag;
      undefine parse_count;
      undefine parse_words;
      undefine parse_class;

    else
      error "empty token taken";
    end;

    fifo_token := T_NONE;
    undefine fifo_kind;
    undefine fifo_cmd;
    undefine fifo_seq;
    undefine fifo_tag;
    undefine fifo_value;
    undefine fifo_good;
    undefine fifo_complete;
  end;

  -- executor, from the state before this edge
  switch old_exec_state
  case E_FETCH:
    assert !isundefined(request_buffer[exec_index]) "request buffer word missing";
    assert request_buffer[exec_index] = word_value(exec_tag, exec_index)
      "request buffer word overwritten";
    hb_req := true;
    hb_we := true;
    hb_addr := exec_index;
    hb_wdata := request_buffer[exec_index];
    exec_state := E_BUS;

  case E_BUS:
    if exec_cmd = C_READ & !hb_req then
      hb_req := true;
      hb_we := false;
      hb_addr := 0;
      undefine hb_wdata;
    elsif hb_ack then
      if hb_we then
        target[hb_addr] := hb_wdata;
      else
        read_value := target[hb_addr];
        exec_data := read_value;
      end;
      hb_req := false;
      undefine hb_we;
      undefine hb_addr;
      undefine hb_wdata;
      exec_index := exec_index + 1;
      if exec_index = exec_count then
        commit := true;
      else
        exec_state := E_FETCH;
      end;
    end;

  else
  end;
  hb_ack := false;

  if old_hb_req & hb_req then
    assert hb_addr = old_hb_addr "bus address changed before its acknowledge";
    assert !hb_we | hb_wdata = old_hb_wdata "bus data changed before its acknowledge";
  end;

  if commit then
    expected_prev := exec_seq;
    expected := next_seq(exec_seq);
    last_valid := true;
    last_response.seq := exec_seq;
    last_response.tag := exec_tag;
    last_response.data := exec_data;
    set_response := true;
    assert target = ref_target "target differs from the reference after commit";
    assert expected = ref_expected "expected number differs from the reference";
    ref_owed := true;
    ref_owed_tag := exec_tag;
    exec_state := E_IDLE;
    undefine exec_cmd;
    undefine exec_seq;
    undefine exec_tag;
    undefine exec_count;
    undefine exec_index;
    undefine exec_data;
  end;

  -- transmitter, arbitration on the flags before this edge
  if tx_state = TX_IDLE then
    if arp_pending then
      tx_state := TX_ARP;
      arp_pending := false;
    elsif response_pending then
      tx_state := TX_RESPONSE;
      tx_response := old_last_response;
      response_pending := false;
    elsif nak_pending then
      tx_state := TX_NAK;
      tx_nak := nak_slot;
      nak_pending := false;
      undefine nak_slot;
    end;
  elsif tx_done then
    switch tx_state
    case TX_RESPONSE:
      assert ref_executed[tx_response.tag] "response for a request never executed";
      assert tx_response = ref_response[tx_response.tag] "response data mismatch";
      if ref_owed & tx_response.tag = ref_owed_tag then
        ref_owed := false;
        undefine ref_owed_tag;
      end;
      undefine tx_response;
    case TX_NAK:
      assert tx_nak = ref_frame_nak[tx_nak.tag] "NAK fields torn";
      undefine tx_nak;
    else
    end;
    tx_state := TX_IDLE;
    tx_done := false;
  end;

  -- setting a flag wins over the transmitter clearing it
  if set_arp & !old_arp_pending then
    arp_pending := true;
  end;
  if set_response then
    response_pending := true;
  end;
  if set_nak & !old_nak_pending then
    nak_pending := true;
    nak_slot := new_nak;
  end;
end;


-- ============================================================================
-- Start and properties
-- ============================================================================

ruleset start : seq_t do
  startstate "reset"
  begin
    fifo_token := T_NONE;
    undefine fifo_kind;
    undefine fifo_cmd;
    undefine fifo_seq;
    undefine fifo_tag;
    undefine fifo_value;
    undefine fifo_good;
    undefine fifo_complete;
    env_frames := 0;
    env_open := false;
    undefine env_count;
    undefine env_sent;

    parse_state := P_IDLE;
    undefine parse_kind;
    undefine parse_cmd;
    undefine parse_seq;
    undefine parse_tag;
    undefine parse_count;
    undefine parse_words;
    undefine parse_class;
    undefine request_buffer;

    exec_state := E_IDLE;
    undefine exec_cmd;
    undefine exec_seq;
    undefine exec_tag;
    undefine exec_count;
    undefine exec_index;
    undefine exec_data;
    expected := start;
    expected_prev := (start + SEQ_MOD - 1) % SEQ_MOD;
    last_valid := false;
    undefine last_response;

    hb_req := false;
    undefine hb_we;
    undefine hb_addr;
    undefine hb_wdata;
    hb_ack := false;
    for i : index_t do
      target[i] := 0;
      ref_target[i] := 0;
    end;

    arp_pending := false;
    response_pending := false;
    nak_pending := false;
    undefine nak_slot;
    tx_state := TX_IDLE;
    tx_done := false;
    undefine tx_response;
    undefine tx_nak;

    ref_expected := start;
    ref_valid := false;
    undefine ref_last;
    for t : tag_t do
      ref_executed[t] := false;
    end;
    undefine ref_response;
    undefine ref_frame_nak;
    ref_owed := false;
    undefine ref_owed_tag;
  end;
end;

invariant "parser idle while a request executes"
  exec_state = E_IDLE | parse_state = P_IDLE;

invariant "bus idle outside execution"
  exec_state != E_IDLE | !hb_req;

invariant "replay holds the last executed response"
  !last_valid | (ref_valid & last_response = ref_response[ref_last])
  | exec_state != E_IDLE;

liveness "pipeline drains"
  pipeline_idle();
