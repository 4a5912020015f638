const
  STAGES: 6;
  WINDOW: 3;
  LB_DEPTH: 3;
  BUNDLES: 4;
  WAIT_BOUND: 7;

type
  Addr: 0..BUNDLES - 1;
  Pc: 0..BUNDLES + 1;
  Stage: 1..STAGES;
  Slot: 0..WINDOW - 1;
  Entry: 0..LB_DEPTH - 1;
  Count: 0..LB_DEPTH;
  Setting: 0..2;

  Stream: enum { IDLE, BANK, LOOP, ENDED };
  Buffer: enum { FREE, PENDING, FILLED };

  Request: record
    issued: boolean;
    valid: boolean;
    pc: Addr;
    stale: boolean;
    fresh: boolean;
  end;

  Held: record
    state: Buffer;
    data_pc: Addr;
    stale: boolean;
    fresh: boolean;
  end;

  Prefetcher: record
    redirect_pending: boolean;
    redirect_internal: boolean;
    redirect_target: Pc;
    stream: Stream;
    next_issue: Pc;
    next_present: Pc;
    pipe: array [Stage] of Request;
    buffer: array [Slot] of Held;
    out_valid: boolean;
    out_pc: Pc;
    out_error: boolean;
    out_from_loop: boolean;
    out_data_pc: Addr;
    out_stale: boolean;
    out_fresh: boolean;
    lb_enable: boolean;
    recording: boolean;
    lb_count: Count;
    lb_head: Addr;
    lb_fresh: array [Entry] of boolean;
    loop_first: Entry;
    loop_position: Entry;
    expect: Pc;
    loop_head: Addr;
    loop_tail: Addr;
    taken: Addr;
    after_config: boolean;
    redirect_seen: boolean;
    starve: 0..WAIT_BOUND;
  end;

var
  p: Prefetcher;

procedure clear_out(var n: Prefetcher);
begin
  n.out_valid := false;
  undefine n.out_pc;
  undefine n.out_error;
  undefine n.out_from_loop;
  undefine n.out_data_pc;
  undefine n.out_stale;
  undefine n.out_fresh;
end;

procedure clear_slot(var h: Held);
begin
  h.state := FREE;
  undefine h.data_pc;
  undefine h.stale;
  undefine h.fresh;
end;

procedure clear_loop_buffer(var n: Prefetcher);
begin
  n.lb_count := 0;
  undefine n.lb_head;
  undefine n.lb_fresh;
end;

procedure load_error(var n: Prefetcher; pc: Pc);
begin
  n.out_valid := true;
  n.out_pc := pc;
  n.out_error := true;
  n.out_from_loop := false;
  undefine n.out_data_pc;
  n.out_stale := false;
  n.out_fresh := true;
  n.stream := ENDED;
end;

procedure load_entry(var n: Prefetcher; position: Entry);
begin
  n.out_valid := true;
  n.out_pc := n.lb_head + position;
  n.out_error := false;
  n.out_from_loop := true;
  n.out_data_pc := n.lb_head + position;
  n.out_stale := false;
  n.out_fresh := n.lb_fresh[position];
  if position = n.lb_count - 1 then
    n.loop_position := n.loop_first;
  else
    n.loop_position := position + 1;
  end;
end;

procedure record_bundle(var n: Prefetcher; pc: Addr; fresh: boolean);
var
  extend: boolean;
begin
  extend := false;
  if n.lb_count > 0 then
    extend := n.lb_head + n.lb_count = pc;
  end;

  if !extend then
    clear_loop_buffer(n);
    n.lb_head := pc;
    n.lb_fresh[0] := fresh;
    n.lb_count := 1;
  elsif n.lb_count < LB_DEPTH then
    n.lb_fresh[n.lb_count] := fresh;
    n.lb_count := n.lb_count + 1;
  else
    for i := 0 to LB_DEPTH - 2 do
      n.lb_fresh[i] := n.lb_fresh[i + 1];
    end;
    n.lb_fresh[LB_DEPTH - 1] := fresh;
    n.lb_head := n.lb_head + 1;
  end;
end;

function hit(n: Prefetcher; target: Pc): boolean;
begin
  if (!n.lb_enable) | (n.lb_count = 0) | (target >= BUNDLES) then
    return false;
  end;
  return target >= n.lb_head & target < n.lb_head + n.lb_count;
end;

startstate
begin
  p.redirect_pending := false;
  p.redirect_internal := false;
  undefine p.redirect_target;
  p.stream := IDLE;
  undefine p.next_issue;
  undefine p.next_present;
  for k: Stage do
    p.pipe[k].issued := false;
    p.pipe[k].valid := false;
    undefine p.pipe[k].pc;
    undefine p.pipe[k].stale;
    undefine p.pipe[k].fresh;
  end;
  for s: Slot do
    clear_slot(p.buffer[s]);
  end;
  clear_out(p);
  p.lb_enable := true;
  p.recording := true;
  clear_loop_buffer(p);
  undefine p.loop_first;
  undefine p.loop_position;
  undefine p.expect;
  undefine p.loop_head;
  undefine p.loop_tail;
  undefine p.taken;
  p.after_config := true;
  p.redirect_seen := false;
  p.starve := 0;
end;

-- one clock cycle, with the core, the bank and the fill decoder as inputs
ruleset jump: boolean; target: Pc; ready: boolean; grant: boolean; config: Setting do
rule "cycle"
  (jump -> target != BUNDLES)
  & (!jump -> target = 0)
  & (grant -> p.pipe[STAGES].issued)
==>
var
  n: Prefetcher;
  transfer: boolean;
  arrived: boolean;
  denied: boolean;
  bypassed: boolean;
  issue: boolean;
  issue_pc: Addr;
  slot: Slot;
  last: Request;
begin
  n := p;
  issue := false;
  bypassed := false;
  last := p.pipe[STAGES];
  transfer := p.out_valid & ready & !jump;
  arrived := grant & last.valid;
  denied := !grant & last.valid;

  -- last bundle the core took and the loop buffer should hold
  if p.out_valid & ready & !jump then
    if !p.out_error & !p.out_from_loop & p.recording & p.lb_enable then
      n.taken := p.out_pc;
    else
      undefine n.taken;
    end;
  end;

  -- transfer at the port
  if transfer then
    assert p.out_pc = p.expect "bundle out of PC order";
    if p.out_error then
      undefine n.expect;
    elsif p.out_from_loop then
      if p.out_pc = p.loop_tail then
        n.expect := p.loop_head;
      else
        n.expect := p.out_pc + 1;
      end;
    else
      n.expect := p.out_pc + 1;
      if p.recording & p.lb_enable then
        record_bundle(n, p.out_pc, p.out_fresh);
      end;
    end;
    clear_out(n);
  end;

  if jump then
    -- redirect at the pins
    clear_out(n);
    for s: Slot do
      clear_slot(n.buffer[s]);
    end;
    n.stream := IDLE;
    undefine n.next_issue;
    undefine n.next_present;
    undefine n.loop_first;
    undefine n.loop_position;
    n.redirect_pending := true;
    n.redirect_internal := false;
    n.redirect_target := target;
    n.recording := true;
    n.expect := target;
    n.after_config := true;
  else
    -- redirect register stage
    if p.redirect_pending then
      n.redirect_pending := false;
      n.redirect_internal := false;
      undefine n.redirect_target;
      if p.redirect_internal then
        n.stream := BANK;
        issue := true;
        issue_pc := p.redirect_target;
        n.next_issue := p.redirect_target + 1;
        n.next_present := p.redirect_target;
      elsif p.redirect_target >= BUNDLES then
        load_error(n, p.redirect_target);
      elsif hit(p, p.redirect_target) then
        n.stream := LOOP;
        n.loop_first := p.redirect_target - p.lb_head;
        n.loop_head := p.redirect_target;
        n.loop_tail := p.lb_head + p.lb_count - 1;
        if !isundefined(p.taken) then
          assert n.loop_tail = p.taken "loop body does not end at the last bundle taken";
        end;
        load_entry(n, n.loop_first);
      else
        n.stream := BANK;
        issue := true;
        issue_pc := p.redirect_target;
        n.next_issue := p.redirect_target + 1;
        n.next_present := p.redirect_target;
      end;

    -- output register
    elsif !n.out_valid then
      if p.stream = LOOP then
        load_entry(n, p.loop_position);
      elsif p.stream = BANK then
        if p.next_present = BUNDLES then
          load_error(n, BUNDLES);
          undefine n.next_issue;
          undefine n.next_present;
        else
          slot := p.next_present % WINDOW;
          if p.buffer[slot].state = FILLED then
            n.out_valid := true;
            n.out_pc := p.next_present;
            n.out_error := false;
            n.out_from_loop := false;
            n.out_data_pc := p.buffer[slot].data_pc;
            n.out_stale := p.buffer[slot].stale;
            n.out_fresh := p.buffer[slot].fresh;
            clear_slot(n.buffer[slot]);
            n.next_present := p.next_present + 1;
          elsif arrived then
            if last.pc = p.next_present then
              assert p.buffer[slot].state = PENDING "bypass into a slot not requested";
              bypassed := true;
              n.out_valid := true;
              n.out_pc := p.next_present;
              n.out_error := false;
              n.out_from_loop := false;
              n.out_data_pc := last.pc;
              n.out_stale := last.stale;
              n.out_fresh := last.fresh;
              clear_slot(n.buffer[slot]);
              n.next_present := p.next_present + 1;
            end;
          end;
        end;
      end;
    end;

    -- response into the prefetch buffer
    if arrived & !bypassed then
      assert p.stream = BANK "response outside a bank stream";
      slot := last.pc % WINDOW;
      assert n.buffer[slot].state = PENDING "response finds no room";
      n.buffer[slot].state := FILLED;
      n.buffer[slot].data_pc := last.pc;
      n.buffer[slot].stale := last.stale;
      n.buffer[slot].fresh := last.fresh;
    end;

    -- replay ahead of new requests
    if denied then
      assert !issue "replay and redirect issue in one cycle";
      issue := true;
      issue_pc := last.pc;
    elsif !issue & p.stream = BANK then
      if p.next_issue < BUNDLES & p.next_issue - p.next_present < WINDOW then
        issue := true;
        issue_pc := p.next_issue;
        n.next_issue := p.next_issue + 1;
      end;
    end;

    if issue & !denied then
      slot := issue_pc % WINDOW;
      assert n.buffer[slot].state = FREE "window slot still in use";
      n.buffer[slot].state := PENDING;
    end;
  end;

  -- in-flight valid pipeline
  for k := STAGES to 2 by -1 do
    n.pipe[k] := p.pipe[k - 1];
    if jump & n.pipe[k].issued then
      n.pipe[k].valid := false;
      n.pipe[k].stale := true;
    end;
  end;
  if issue then
    n.pipe[1].issued := true;
    n.pipe[1].valid := true;
    n.pipe[1].pc := issue_pc;
    n.pipe[1].stale := false;
    n.pipe[1].fresh := true;
  else
    n.pipe[1].issued := false;
    n.pipe[1].valid := false;
    undefine n.pipe[1].pc;
    undefine n.pipe[1].stale;
    undefine n.pipe[1].fresh;
  end;

  -- configuration pulse
  if config != 0 then
    if n.lb_count > 0 then
      for e := 0 to LB_DEPTH - 1 do
        if e < n.lb_count then
          n.lb_fresh[e] := false;
        end;
      end;
    end;
    undefine n.taken;
    n.lb_enable := config = 2;
    clear_loop_buffer(n);
    for k := 2 to STAGES do
      if n.pipe[k].issued then
        n.pipe[k].fresh := false;
      end;
    end;
    for s: Slot do
      if n.buffer[s].state = FILLED then
        n.buffer[s].fresh := false;
      end;
    end;
    if n.out_valid then
      n.out_fresh := false;
    end;
    if !jump then
      n.recording := false;
      n.after_config := false;
    end;

    -- a loop in service goes on from the banks
    if n.stream = LOOP & !jump then
      assert n.out_valid "loop in service with nothing presented";
      n.redirect_pending := true;
      n.redirect_internal := true;
      n.redirect_target := p.lb_head + n.loop_position;
      n.stream := IDLE;
      undefine n.loop_first;
      undefine n.loop_position;
    end;
  end;

  -- progress bound with the core ready and the bank granting
  if n.out_valid | denied | n.stream = ENDED | (n.stream = IDLE & !n.redirect_pending) then
    n.starve := 0;
  elsif jump then
    n.starve := 1;
  else
    assert p.starve < WAIT_BOUND "no bundle presented within the bound";
    n.starve := p.starve + 1;
  end;

  n.redirect_seen := jump;
  p := n;
end;
end;

invariant "bundle_valid low in the cycle after a redirect"
  p.redirect_seen -> !p.out_valid;

invariant "no bundle of an old stream presented"
  p.out_valid -> !p.out_stale;

invariant "bundles presented in PC order"
  p.out_valid -> p.out_pc = p.expect;

invariant "bundle data belongs to its PC"
  (p.out_valid & !p.out_error) -> p.out_data_pc = p.out_pc;

invariant "no error bundle from the loop buffer"
  (p.out_valid & p.out_from_loop) -> (!p.out_error & p.out_pc < BUNDLES);

invariant "no old code after a configuration and a redirect"
  (p.out_valid & p.after_config & !p.out_error) -> p.out_fresh;

invariant "loop buffer presents a bundle every cycle"
  p.stream = LOOP -> p.out_valid;

invariant "window bound"
  p.stream = BANK -> (p.next_issue >= p.next_present & p.next_issue - p.next_present <= WINDOW);

invariant "loop buffer holds one consecutive run"
  p.lb_count > 0 -> p.lb_head + p.lb_count <= BUNDLES;

cover "loop wraps to its head"
  p.out_valid & p.out_from_loop & p.stream = LOOP & p.out_pc = p.loop_head & p.loop_head != p.loop_tail;

cover "internal redirect from a loop in service"
  p.redirect_pending & p.redirect_internal;

cover "wait reaches its bound"
  p.starve = WAIT_BOUND;

cover "error bundle after the last bundle"
  p.out_valid & p.out_error & p.out_pc = BUNDLES;
