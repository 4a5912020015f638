const
  CORES: 3;
  BANKS: 2;
  BUNDLES: 4;
  WINDOW: 2;
  LB_DEPTH: 2;

  -- the core whose stream, data and loop buffer are followed, and the
  -- bank that the other cores load
  FETCH: 0;
  SHARED: 0;

type
  Core: 0..CORES - 1;
  Bank: 0..BANKS - 1;
  Addr: 0..BUNDLES - 1;
  Pc: 0..BUNDLES;
  Slot: 0..WINDOW - 1;
  Entry: 0..LB_DEPTH - 1;
  Count: 0..LB_DEPTH;
  Place: 0..CORES;
  Bit: 0..1;

  Mode: enum { IDLE, STREAM, LOOP };
  Buffer: enum { FREE, PENDING, FILLED };
  Flight: enum { NONE, LIVE, CLEARED };
  Decode: enum { WAIT_HEADER, CODE, CONFIG };
  Beat: enum { NO_BEAT, CODE_HEADER, CONFIG_HEADER, DATA };
  Dma: enum { SEND_CODE_HEADER, SEND_CODE, SEND_CONFIG_HEADER, SEND_SETTINGS, DMA_DONE };

  Port: record
    mode: Mode;
    next_issue: Pc;
    next_present: Pc;
    buffer: array [Slot] of Buffer;
    buffer_data: array [Slot] of Bit;
    flight: array [Bank] of Flight;
    flight_pc: array [Bank] of Addr;
    lb_enable: boolean;
    recording: boolean;
    lb_count: Count;
    lb_head: Addr;
    lb_data: array [Entry] of Bit;
    loop_first: Entry;
    loop_position: Entry;
    expect: Pc;
    loop_head: Addr;
    loop_tail: Addr;
    after_config: boolean;
  end;

  Request: record
    valid: boolean;
    pc: Addr;
  end;

  Arbiter: record
    request: array [Core] of Request;
    replay_due: array [Core] of boolean;
    listed: array [Core] of Core;
    list_length: Place;
    denials: array [Core] of Place;
    last: Core;
    write_valid: boolean;
    write_addr: Addr;
    credit_return: boolean;
  end;

var
  port: Port;
  bank: array [Bank] of Arbiter;
  mem: array [Addr] of Bit;
  written: array [Addr] of boolean;
  arb_fixed: boolean;
  arb_first: Core;
  dma: Dma;
  dma_left: 0..2;
  beat: Beat;
  beat_start: Addr;
  beat_last: boolean;
  beat_enable: boolean;
  decoder: Decode;
  decoder_addr: Addr;
  credits: array [Bank] of 0..1;
  config_pending: boolean;
  config_enable: boolean;
  config_done: boolean;

function bank_of(a: Addr): Bank;
begin
  return a % BANKS;
end;

function is_listed(b: Bank; c: Core): boolean;
begin
  for i := 0 to CORES - 1 do
    if i < bank[b].list_length then
      if bank[b].listed[i] = c then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure unlist(b: Bank; c: Core);
var
  j: Place;
begin
  j := 0;
  for i := 0 to CORES - 1 do
    if i < bank[b].list_length then
      if bank[b].listed[i] != c then
        bank[b].listed[j] := bank[b].listed[i];
        j := j + 1;
      end;
    end;
  end;
  for i := 0 to CORES - 1 do
    if i >= j then
      undefine bank[b].listed[i];
    end;
  end;
  bank[b].list_length := j;
  bank[b].denials[c] := 0;
end;

-- a listed core that is not back in its replay cycle leaves the list
procedure drop_absent(b: Bank);
begin
  for c: Core do
    if !bank[b].request[c].valid & is_listed(b, c) then
      unlist(b, c);
    end;
  end;
end;

procedure clear_window();
begin
  for s: Slot do
    port.buffer[s] := FREE;
    undefine port.buffer_data[s];
  end;
end;

procedure start_stream(pc: Addr);
begin
  port.mode := STREAM;
  port.next_issue := pc;
  port.next_present := pc;
  undefine port.loop_first;
  undefine port.loop_position;
end;

procedure clear_loop_buffer();
begin
  port.lb_count := 0;
  undefine port.lb_head;
  undefine port.lb_data;
end;

procedure check_bundle(pc: Addr; data: Bit);
begin
  assert pc = port.expect "bundle out of PC order";
  if data = 1 then
    assert written[pc] "data that was never written";
  end;
  if port.after_config & written[pc] then
    assert data = 1 "old code after the configuration fence and a redirect";
  end;
end;

procedure record_bundle(pc: Addr; data: Bit);
var
  extend: boolean;
begin
  extend := false;
  if port.lb_count > 0 then
    extend := port.lb_head + port.lb_count = pc;
  end;

  if !extend then
    clear_loop_buffer();
    port.lb_head := pc;
    port.lb_data[0] := data;
    port.lb_count := 1;
  elsif port.lb_count < LB_DEPTH then
    port.lb_data[port.lb_count] := data;
    port.lb_count := port.lb_count + 1;
  else
    for i := 0 to LB_DEPTH - 2 do
      port.lb_data[i] := port.lb_data[i + 1];
    end;
    port.lb_data[LB_DEPTH - 1] := data;
    port.lb_head := port.lb_head + 1;
  end;
end;

-- bundles are taken as soon as they are in order
procedure drain_window();
var
  pc: Addr;
begin
  while port.next_present < BUNDLES & port.buffer[0] = FILLED do
    pc := port.next_present;
    check_bundle(pc, port.buffer_data[0]);
    if port.recording & port.lb_enable then
      record_bundle(pc, port.buffer_data[0]);
    end;
    port.expect := pc + 1;

    for s := 0 to WINDOW - 2 do
      port.buffer[s] := port.buffer[s + 1];
      if port.buffer[s + 1] = FILLED then
        port.buffer_data[s] := port.buffer_data[s + 1];
      else
        undefine port.buffer_data[s];
      end;
    end;
    port.buffer[WINDOW - 1] := FREE;
    undefine port.buffer_data[WINDOW - 1];
    port.next_present := pc + 1;
  end;
end;

-- the slot of the valid pipeline that meets the response
procedure respond(b: Bank; pc: Addr; granted: boolean);
var
  offset: Pc;
begin
  switch port.flight[b]
  case NONE:
    error "response without a request";
  case CLEARED:
    port.flight[b] := NONE;
  case LIVE:
    assert pc = port.flight_pc[b] "response for another request";
    if granted then
      assert port.mode = STREAM & pc >= port.next_present "response outside the stream";
      offset := pc - port.next_present;
      assert offset < WINDOW "response outside the window";
      assert port.buffer[offset] = PENDING "response finds no room";
      port.flight[b] := NONE;
      undefine port.flight_pc[b];
      port.buffer[offset] := FILLED;
      port.buffer_data[offset] := mem[pc];
      drain_window();
    else
      -- replay before anything else of this core
      bank[b].request[FETCH].valid := true;
      bank[b].request[FETCH].pc := pc;
    end;
  end;
end;

ruleset fixed: boolean do
startstate
begin
  port.mode := IDLE;
  undefine port.next_issue;
  undefine port.next_present;
  clear_window();
  for b: Bank do
    port.flight[b] := NONE;
    undefine port.flight_pc[b];
  end;
  port.lb_enable := true;
  port.recording := true;
  clear_loop_buffer();
  undefine port.loop_first;
  undefine port.loop_position;
  undefine port.expect;
  undefine port.loop_head;
  undefine port.loop_tail;
  port.after_config := false;

  for b: Bank do
    for c: Core do
      bank[b].request[c].valid := false;
      undefine bank[b].request[c].pc;
      bank[b].replay_due[c] := false;
      bank[b].denials[c] := 0;
    end;
    undefine bank[b].listed;
    bank[b].list_length := 0;
    bank[b].last := CORES - 1;
    bank[b].write_valid := false;
    undefine bank[b].write_addr;
    bank[b].credit_return := false;
    credits[b] := 1;
  end;

  for a: Addr do
    mem[a] := 0;
    written[a] := false;
  end;

  -- rotating priority starts at core 0 after reset
  if fixed then
    arb_fixed := true;
    arb_first := CORES - 1;
  else
    arb_fixed := false;
    arb_first := 0;
  end;

  dma := SEND_CODE_HEADER;
  dma_left := 0;
  beat := NO_BEAT;
  undefine beat_start;
  undefine beat_last;
  undefine beat_enable;
  decoder := WAIT_HEADER;
  undefine decoder_addr;
  config_pending := false;
  undefine config_enable;
  config_done := false;
end;
end;

-- fetch port of the followed core
ruleset target: Addr do
rule "redirect"
var
  hit: boolean;
begin
  for b: Bank do
    if port.flight[b] = LIVE then
      port.flight[b] := CLEARED;
      undefine port.flight_pc[b];
    end;
  end;
  clear_window();

  hit := false;
  if port.lb_enable & port.lb_count > 0 then
    hit := target >= port.lb_head & target < port.lb_head + port.lb_count;
  end;

  if hit then
    port.mode := LOOP;
    undefine port.next_issue;
    undefine port.next_present;
    port.loop_first := target - port.lb_head;
    port.loop_position := target - port.lb_head;
    port.loop_head := target;
    port.loop_tail := port.lb_head + port.lb_count - 1;
  else
    start_stream(target);
    undefine port.loop_head;
    undefine port.loop_tail;
  end;

  port.recording := true;
  port.expect := target;
  port.after_config := config_done;
end;
end;

rule "issue"
  port.mode = STREAM
  & port.next_issue < BUNDLES
  & port.next_issue - port.next_present < WINDOW
  & port.flight[bank_of(port.next_issue)] = NONE
==>
var
  b: Bank;
  pc: Addr;
begin
  pc := port.next_issue;
  b := bank_of(pc);
  assert !bank[b].request[FETCH].valid "request slot already full";
  bank[b].request[FETCH].valid := true;
  bank[b].request[FETCH].pc := pc;
  port.flight[b] := LIVE;
  port.flight_pc[b] := pc;
  port.buffer[pc - port.next_present] := PENDING;
  port.next_issue := pc + 1;
end;

rule "transfer from the loop buffer"
  port.mode = LOOP
==>
var
  position: Entry;
  pc: Addr;
begin
  position := port.loop_position;
  pc := port.lb_head + position;
  check_bundle(pc, port.lb_data[position]);
  if pc = port.loop_tail then
    port.expect := port.loop_head;
  else
    port.expect := pc + 1;
  end;

  if position = port.lb_count - 1 then
    port.loop_position := port.loop_first;
  else
    port.loop_position := position + 1;
  end;
end;

-- the other cores load one bank at any time and may leave after a denial
ruleset c: Core; b: Bank do
  rule "other core requests"
    c != FETCH & b = SHARED & !bank[b].request[c].valid & !bank[b].replay_due[c]
  ==>
  begin
    bank[b].request[c].valid := true;
  end;

  rule "other core replays"
    bank[b].replay_due[c]
  ==>
  begin
    bank[b].replay_due[c] := false;
    bank[b].request[c].valid := true;
  end;

  rule "other core redirects away"
    bank[b].replay_due[c]
  ==>
  begin
    bank[b].replay_due[c] := false;
  end;
end;

-- banks
ruleset b: Bank do

  rule "arbitrate"
    (exists c: Core do bank[b].request[c].valid end)
    & (forall c: Core do !bank[b].replay_due[c] end)
  ==>
  var
    winner: Core;
    candidate: Core;
    found: boolean;
    fetch_requested: boolean;
    fetch_pc: Addr;
  begin
    drop_absent(b);

    found := false;
    if bank[b].list_length > 0 then
      winner := bank[b].listed[0];
      found := true;
    else
      for k := 0 to CORES - 1 do
        if arb_fixed then
          candidate := (arb_first + k) % CORES;
        else
          candidate := (bank[b].last + 1 + k) % CORES;
        end;
        if !found & bank[b].request[candidate].valid then
          winner := candidate;
          found := true;
        end;
      end;
    end;
    assert found "no core granted";

    fetch_requested := bank[b].request[FETCH].valid;
    if fetch_requested then
      fetch_pc := bank[b].request[FETCH].pc;
    end;

    for c: Core do
      if bank[b].request[c].valid then
        if c = winner then
          unlist(b, c);
        else
          if !is_listed(b, c) then
            bank[b].listed[bank[b].list_length] := c;
            bank[b].list_length := bank[b].list_length + 1;
          end;
          assert bank[b].denials[c] < CORES "core denied in more than N replays";
          bank[b].denials[c] := bank[b].denials[c] + 1;
          if c != FETCH then
            bank[b].replay_due[c] := true;
          end;
        end;
        bank[b].request[c].valid := false;
        undefine bank[b].request[c].pc;
      end;
    end;
    bank[b].last := winner;

    if fetch_requested then
      respond(b, fetch_pc, winner = FETCH);
    end;
  end;

  rule "idle cycle"
    (forall c: Core do !bank[b].request[c].valid & !bank[b].replay_due[c] end)
    & (bank[b].write_valid | bank[b].list_length > 0)
  ==>
  begin
    drop_absent(b);
    if bank[b].write_valid then
      mem[bank[b].write_addr] := 1;
      bank[b].write_valid := false;
      undefine bank[b].write_addr;
      assert !bank[b].credit_return "credit returned twice";
      bank[b].credit_return := true;
    end;
  end;

  rule "credit arrives"
    bank[b].credit_return
  ==>
  begin
    assert credits[b] = 0 "credit without a write";
    credits[b] := 1;
    bank[b].credit_return := false;
  end;

end;

-- dma: one code packet of two bundles, then one configuration packet
rule "dma code header"
  dma = SEND_CODE_HEADER & beat = NO_BEAT
==>
begin
  beat := CODE_HEADER;
  beat_start := 1;
  beat_last := false;
  dma_left := 2;
  dma := SEND_CODE;
end;

rule "dma code beat"
  dma = SEND_CODE & beat = NO_BEAT
==>
begin
  beat := DATA;
  undefine beat_start;
  beat_last := dma_left = 1;
  dma_left := dma_left - 1;
  if dma_left = 0 then
    dma := SEND_CONFIG_HEADER;
  end;
end;

rule "dma configuration header"
  dma = SEND_CONFIG_HEADER & beat = NO_BEAT
==>
begin
  beat := CONFIG_HEADER;
  beat_last := false;
  dma := SEND_SETTINGS;
end;

ruleset enable: boolean do
rule "dma settings beat"
  dma = SEND_SETTINGS & beat = NO_BEAT
==>
begin
  beat := DATA;
  beat_last := true;
  beat_enable := enable;
  dma := DMA_DONE;
end;
end;

-- fill decoder
rule "fill beat accepted"
  beat != NO_BEAT
  & (beat != DATA
     | decoder = WAIT_HEADER
     | (decoder = CODE & credits[bank_of(decoder_addr)] = 1)
     | (decoder = CONFIG & forall b: Bank do credits[b] = 1 end))
==>
var
  b: Bank;
begin
  switch beat
  case CODE_HEADER:
    decoder := CODE;
    decoder_addr := beat_start;
  case CONFIG_HEADER:
    decoder := CONFIG;
    undefine decoder_addr;
  case DATA:
    switch decoder
    case CODE:
      b := bank_of(decoder_addr);
      assert !bank[b].write_valid "write buffer overrun";
      credits[b] := 0;
      bank[b].write_valid := true;
      bank[b].write_addr := decoder_addr;
      written[decoder_addr] := true;
      decoder_addr := (decoder_addr + 1) % BUNDLES;
    case CONFIG:
      assert !config_pending "configuration while one is pending";
      config_pending := true;
      config_enable := beat_enable;
    end;
    if beat_last then
      decoder := WAIT_HEADER;
      undefine decoder_addr;
    end;
  end;
  beat := NO_BEAT;
  undefine beat_start;
  undefine beat_last;
  undefine beat_enable;
end;

-- every partition takes the configuration in the same cycle
rule "configuration takes effect"
  config_pending
==>
begin
  port.lb_enable := config_enable;
  if port.mode = LOOP then
    start_stream(port.lb_head + port.loop_position);
    clear_window();
  end;
  clear_loop_buffer();
  port.recording := false;
  config_pending := false;
  undefine config_enable;
  config_done := true;
end;

invariant "a live request of the followed core waits at its bank"
  forall b: Bank do
    port.flight[b] = LIVE -> bank[b].request[FETCH].valid
  end;

invariant "a stream with nothing in flight can issue or has ended"
  (port.mode = STREAM & forall b: Bank do port.flight[b] != LIVE end)
  -> (port.next_issue = BUNDLES | port.next_issue - port.next_present < WINDOW);

invariant "every missing credit is on its way back"
  forall b: Bank do
    credits[b] = 0 -> (bank[b].write_valid | bank[b].credit_return)
  end;

cover "another core denied twice"
  exists c: Core do c != FETCH & bank[SHARED].denials[c] = CORES - 1 end;

cover "the followed core denied twice"
  bank[SHARED].denials[FETCH] = CORES - 1;

cover "old loop body served just before the configuration"
  port.mode = LOOP & !port.after_config & config_pending;

cover "new code from a loop body after the configuration"
  port.mode = LOOP & port.after_config & port.lb_count = LB_DEPTH;
