module ispm_ref_model (
  input  logic              clk,
  input  logic [31:0]       cycle,
  input  logic              strict,
  input  logic              stats_clear,
  input  logic              rst_n,
  input  logic [7:0]        redirect_valid,
  input  logic [7:0][31:0]  redirect_target,
  input  logic [7:0]        bundle_ready,
  input  logic [7:0]        bundle_valid,
  input  logic [7:0][127:0] bundle_data,
  input  logic [7:0][31:0]  bundle_pc,
  input  logic [7:0]        bundle_error,
  input  logic              fill_tvalid,
  input  logic [127:0]      fill_tdata,
  input  logic              fill_tlast,
  input  logic              fill_tuser,
  input  logic              fill_tready,
  output logic              armed,
  output logic              in_reset,
  output logic [7:0]        port_idle,
  output logic [7:0]        port_serving,
  output logic [7:0][31:0]  transfers,
  output logic [7:0][31:0]  last_latency,
  output logic [31:0]       worst_bank_latency,
  output logic [31:0]       worst_loop_latency,
  output logic [31:0]       worst_gap,
  output logic [31:0]       settings_count,
  output logic [31:0]       redirect_count,
  output logic [31:0]       loop_hit_count,
  output logic [31:0]       error_count,
  output logic [31:0]       loose_count,
  output logic [31:0]       failures
);

  localparam int LB_DEPTH = 14;
  localparam int BANK_LATENCY = 8;
  localparam int LOOP_LATENCY = 2;
  localparam int WAIT_BOUND = 48;
  localparam int GAP_BOUND = 49;
  localparam int CONVERT_LATENCY = 8;
  localparam int WINDOW_BUNDLES = 9;
  localparam int CONFIG_SLOTS = 4;
  localparam int QUIET_CYCLES = 32;
  localparam int REPLAY_DELAY = 6;
  localparam int ISSUE_SLOTS = 8;
  localparam logic [31:0] NEVER = 32'hffff_ffff;

  typedef enum logic [1:0] {MODE_IDLE, MODE_FIRST, MODE_ACTIVE} mode_t;
  typedef enum logic [1:0] {FROM_BANK, FROM_LOOP, FROM_ERROR} source_t;
  typedef enum logic [1:0] {FILL_WAIT, FILL_CODE, FILL_SETTINGS} fill_state_t;

  // memory image
  logic [127:0] mem_new [4096];
  logic [127:0] mem_old [4096];
  logic         mem_known [4096];
  logic         mem_old_known [4096];
  logic         mem_pending [4096];
  logic [31:0]  mem_settled [4096];

  // fetch ports
  mode_t        mode [8];
  source_t      source [8];
  logic [31:0]  expect_pc [8];
  logic [31:0]  redirect_cycle [8];
  logic [31:0]  stream_start [8];
  logic         held [8];
  logic [31:0]  held_pc [8];
  logic [127:0] held_data [8];
  logic         held_error [8];
  logic [31:0]  present_cycle [8];
  logic         ready_kept [8];
  logic         gap_reported [8];
  logic         serve_last [8];
  logic         after_convert [8];
  logic [31:0]  convert_cycle [8];
  logic [31:0]  convert_earliest [8];
  logic [31:0]  convert_deadline [8];
  int           legacy_left [8];

  // loop buffers as recorded and as captured
  logic [31:0]  record_pc [8][LB_DEPTH];
  logic [127:0] record_data [8][LB_DEPTH];
  int           record_count [8];
  logic         record_blocked [8];
  logic [31:0]  body_pc [8][LB_DEPTH];
  logic [127:0] body_data [8][LB_DEPTH];
  int           body_length [8];
  int           body_position [8];

  // configuration in force and in flight
  logic [15:0]  bank_base;
  logic [7:0]   lb_enable;
  logic         config_valid [CONFIG_SLOTS];
  logic [31:0]  config_cycle [CONFIG_SLOTS];
  logic [31:0]  config_value [CONFIG_SLOTS];

  // fill decoder
  fill_state_t  fill_state;
  logic [11:0]  fill_address;

  // requests of each prefetcher, by issue cycle
  logic         issued [8][ISSUE_SLOTS];
  logic [11:0]  issued_index [8][ISSUE_SLOTS];
  logic         issued_live [8][ISSUE_SLOTS];
  logic         issued_granted [8][ISSUE_SLOTS];

  // stream of each prefetcher
  logic         restart [8];
  logic         restart_next [8];
  logic         restart_bank [8];
  logic [11:0]  restart_index [8];
  logic [15:0]  stream_base [8];
  logic         streaming [8];
  logic         issue_stopped [8];
  int           next_issue [8];
  int           next_load [8];
  int           outstanding [8];
  logic [7:0]   arrived [8];
  logic         load_due [8];

  // bank arbiters
  int           list_core [8][8];
  int           list_length [8];
  logic [31:0]  replay_cycle [8][8];
  int           granted_last [8];
  logic         bank_fixed;
  logic [2:0]   bank_first;

  logic trace = 1'b0;
  int quiet = 0;
  logic rst_delay1 = 1'b1;
  logic rst_delay2 = 1'b1;
  logic rst_delay3 = 1'b1;
  logic was_in_reset = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
    armed = 1'b0;
    in_reset = 1'b0;
    failures = 0;
    settings_count = 0;
    redirect_count = 0;
    loop_hit_count = 0;
    error_count = 0;
    loose_count = 0;
    worst_bank_latency = 0;
    worst_loop_latency = 0;
    worst_gap = 0;
    transfers = '0;
    last_latency = '0;
    port_idle = '1;
    port_serving = '0;
    for (int a = 0; a < 4096; a++) begin
      mem_new[a] = '0;
      mem_old[a] = '0;
      mem_known[a] = 1'b0;
      mem_old_known[a] = 1'b0;
      mem_pending[a] = 1'b0;
      mem_settled[a] = 0;
    end
    reset_state();
  end

  task automatic fail(input int core, input string what);
    failures = failures + 1;
    if (core < 0)
      $display("BENCH FAIL cycle %0d: %s", cycle, what);
    else
      $display("BENCH FAIL cycle %0d core %0d: %s", cycle, core, what);
    $error("reference model mismatch");
  endtask

  task automatic reset_state();
    for (int k = 0; k < 8; k++) begin
      mode[k] = MODE_IDLE;
      source[k] = FROM_BANK;
      expect_pc[k] = 0;
      redirect_cycle[k] = 0;
      stream_start[k] = 0;
      held[k] = 1'b0;
      held_pc[k] = 0;
      held_data[k] = '0;
      held_error[k] = 1'b0;
      present_cycle[k] = 0;
      ready_kept[k] = 1'b0;
      gap_reported[k] = 1'b0;
      serve_last[k] = 1'b0;
      after_convert[k] = 1'b0;
      convert_cycle[k] = 0;
      convert_earliest[k] = 0;
      convert_deadline[k] = 0;
      legacy_left[k] = -1;
      record_count[k] = 0;
      record_blocked[k] = 1'b0;
      body_length[k] = 0;
      body_position[k] = 0;
    end
    bank_base = 16'h0000;
    lb_enable = 8'hff;
    for (int s = 0; s < CONFIG_SLOTS; s++) begin
      config_valid[s] = 1'b0;
      config_cycle[s] = 0;
      config_value[s] = 0;
    end
    fill_state = FILL_WAIT;
    fill_address = 0;

    for (int k = 0; k < 8; k++) begin
      for (int s = 0; s < ISSUE_SLOTS; s++) begin
        issued[k][s] = 1'b0;
        issued_index[k][s] = 0;
        issued_live[k][s] = 1'b0;
        issued_granted[k][s] = 1'b0;
      end
      restart[k] = 1'b0;
      restart_next[k] = 1'b0;
      restart_bank[k] = 1'b0;
      restart_index[k] = 0;
      stream_base[k] = 0;
      streaming[k] = 1'b0;
      issue_stopped[k] = 1'b0;
      next_issue[k] = 0;
      next_load[k] = 0;
      outstanding[k] = 0;
      arrived[k] = '0;
      load_due[k] = 1'b0;
    end
    for (int b = 0; b < 8; b++) begin
      list_length[b] = 0;
      granted_last[b] = 0;
    end
    bank_fixed = 1'b0;
    bank_first = 3'd0;

    // a write still buffered when reset acts may be lost, and its bundle
    // accepts the old and the new value until it is written again
    for (int a = 0; a < 4096; a++)
      mem_pending[a] = 1'b0;
  endtask

  // memory image

  task automatic memory_write(input logic [11:0] address, input logic [127:0] data);
    if (mem_known[address] && mem_settled[address] != NEVER) begin
      mem_old[address] = mem_new[address];
      mem_old_known[address] = 1'b1;
    end else begin
      mem_old_known[address] = 1'b0;
    end
    mem_new[address] = data;
    mem_known[address] = 1'b1;
    mem_pending[address] = 1'b1;
    mem_settled[address] = NEVER;
  endtask

  task automatic memory_fence();
    for (int a = 0; a < 4096; a++) begin
      if (mem_pending[a]) begin
        mem_pending[a] = 1'b0;
        mem_settled[a] = cycle;
      end
    end
  endtask

  function automatic logic memory_accepts(input logic [11:0] address, input logic [127:0] data,
                                          input logic [31:0] start);
    if (mem_known[address] && data === mem_new[address])
      return 1'b1;
    if (!mem_known[address] || (mem_settled[address] > start
                                && (!mem_old_known[address] || data === mem_old[address]))) begin
      loose_count = loose_count + 1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // loop buffer

  task automatic record_bundle(input int k, input logic [31:0] pc, input logic [127:0] data);
    if (!lb_enable[k] || record_blocked[k])
      return;
    if (record_count[k] == LB_DEPTH) begin
      for (int i = 0; i < LB_DEPTH - 1; i++) begin
        record_pc[k][i] = record_pc[k][i+1];
        record_data[k][i] = record_data[k][i+1];
      end
      record_count[k] = LB_DEPTH - 1;
    end
    record_pc[k][record_count[k]] = pc;
    record_data[k][record_count[k]] = data;
    record_count[k] = record_count[k] + 1;
  endtask

  function automatic int loop_head(input int k, input logic [31:0] target);
    int i;
    if (record_count[k] == 0)
      return -1;
    i = record_count[k] - 1;
    if (record_pc[k][i] == target)
      return i;
    while (i > 0 && record_pc[k][i-1] + 32'd16 == record_pc[k][i]) begin
      i = i - 1;
      if (record_pc[k][i] == target)
        return i;
    end
    return -1;
  endfunction

  // bundle checks

  task automatic check_bundle(input int k);
    string what;
    if (bundle_pc[k] !== expect_pc[k]) begin
      what = $sformatf("bundle_pc %h, expected %h", bundle_pc[k], expect_pc[k]);
      fail(k, what);
      return;
    end
    case (source[k])
      FROM_ERROR: begin
        error_count = error_count + 1;
        if (bundle_error[k] !== 1'b1)
          fail(k, $sformatf("bundle_error low on the error bundle at %h", expect_pc[k]));
        if (bundle_data[k] !== '0)
          fail(k, $sformatf("error bundle at %h carries data %h", expect_pc[k], bundle_data[k]));
      end
      FROM_LOOP: begin
        if (bundle_error[k] !== 1'b0)
          fail(k, $sformatf("bundle_error not low at %h", expect_pc[k]));
        if (bundle_data[k] !== body_data[k][body_position[k]])
          fail(k, $sformatf("loop buffer data at %h is %h, recorded %h", expect_pc[k],
                            bundle_data[k], body_data[k][body_position[k]]));
      end
      default: begin
        if (legacy_left[k] >= 0 && bundle_error[k] === 1'b1) begin
          source[k] = FROM_ERROR;
          legacy_left[k] = -1;
          error_count = error_count + 1;
          if (bundle_data[k] !== '0)
            fail(k, $sformatf("error bundle at %h carries data %h", expect_pc[k], bundle_data[k]));
          return;
        end
        if (legacy_left[k] == 0)
          fail(k, $sformatf("bundle %h presented after the window's bundles of an old bank base", expect_pc[k]));
        else if (legacy_left[k] > 0)
          legacy_left[k] = legacy_left[k] - 1;
        if (bundle_error[k] !== 1'b0)
          fail(k, $sformatf("bundle_error not low at %h", expect_pc[k]));
        if (!memory_accepts(expect_pc[k][15:4], bundle_data[k], stream_start[k]))
          fail(k, $sformatf("data at %h is %h, expected %h", expect_pc[k], bundle_data[k],
                            mem_new[expect_pc[k][15:4]]));
      end
    endcase
  endtask

  task automatic first_presented(input int k);
    logic [31:0] latency;
    latency = cycle - redirect_cycle[k];
    last_latency[k] = latency;
    if (source[k] == FROM_BANK) begin
      if (latency > worst_bank_latency)
        worst_bank_latency = latency;
    end else if (source[k] == FROM_LOOP) begin
      if (latency > worst_loop_latency)
        worst_loop_latency = latency;
    end
    mode[k] = MODE_ACTIVE;
    present_cycle[k] = cycle;
    ready_kept[k] = 1'b1;
    gap_reported[k] = 1'b0;
    check_bundle(k);
  endtask

  // a bank bundle is presented exactly one cycle after the predicted load
  task automatic check_timing(input int k, input logic presented);
    if (source[k] != FROM_BANK)
      return;
    if (presented && !load_due[k] && !(legacy_left[k] >= 0 && bundle_error[k] === 1'b1))
      fail(k, $sformatf("bank bundle %h presented, not predicted in this cycle", expect_pc[k]));
    else if (!presented && load_due[k])
      fail(k, $sformatf("bank bundle %h predicted in this cycle, not presented", expect_pc[k]));
  endtask

  task automatic port_cycle(input int k);
    logic valid;
    logic transfer;
    logic [31:0] gap;

    valid = bundle_valid[k];
    if (bundle_valid[k] !== 1'b0 && bundle_valid[k] !== 1'b1) begin
      fail(k, "bundle_valid unknown");
      valid = 1'b0;
    end
    transfer = valid && bundle_ready[k] && !redirect_valid[k];

    case (mode[k])
      MODE_IDLE: begin
        if (valid)
          fail(k, $sformatf("bundle %h presented with no stream", bundle_pc[k]));
      end

      MODE_FIRST: begin
        if (cycle == redirect_cycle[k] + 1) begin
          if (valid)
            fail(k, "bundle_valid high in the cycle after a redirect");
        end else if (source[k] != FROM_BANK) begin
          if (!valid)
            fail(k, $sformatf("no bundle in cycle 2 of the redirect to %h", expect_pc[k]));
          else
            first_presented(k);
        end else if (valid) begin
          check_timing(k, 1'b1);
          if (cycle - redirect_cycle[k] < BANK_LATENCY)
            fail(k, $sformatf("bank bundle %h in cycle %0d of its redirect", bundle_pc[k],
                              cycle - redirect_cycle[k]));
          else if (strict && cycle - redirect_cycle[k] != BANK_LATENCY)
            fail(k, $sformatf("conflict-free redirect to %h took %0d cycles", expect_pc[k],
                              cycle - redirect_cycle[k]));
          first_presented(k);
        end else begin
          check_timing(k, 1'b0);
          if (cycle - redirect_cycle[k] == BANK_LATENCY + WAIT_BOUND + 1)
            fail(k, $sformatf("no bundle %0d cycles after the redirect to %h", BANK_LATENCY + WAIT_BOUND,
                              expect_pc[k]));
        end
      end

      default: begin
        check_timing(k, valid && !held[k]);
        if (held[k]) begin
          if (!valid || bundle_pc[k] !== held_pc[k] || bundle_data[k] !== held_data[k]
              || bundle_error[k] !== held_error[k])
            fail(k, $sformatf("bundle %h changed before it was transferred", held_pc[k]));
        end else if (valid) begin
          gap = cycle - present_cycle[k];
          if (ready_kept[k] && !after_convert[k] && source[k] != FROM_LOOP) begin
            if (gap > worst_gap)
              worst_gap = gap;
            if (strict && source[k] == FROM_BANK && gap != 1)
              fail(k, $sformatf("gap of %0d cycles before %h in a conflict-free stream", gap,
                                expect_pc[k]));
          end
          if (after_convert[k] && source[k] == FROM_BANK) begin
            if (cycle < convert_earliest[k])
              fail(k, $sformatf("bank bundle %h in cycle %0d, before cycle %0d after the loop was left",
                                expect_pc[k], cycle, convert_earliest[k]));
            else if (strict && cycle != convert_earliest[k])
              fail(k, $sformatf("conflict-free bank bundle %h in cycle %0d after the loop was left, expected %0d",
                                expect_pc[k], cycle, convert_earliest[k]));
          end
          present_cycle[k] = cycle;
          ready_kept[k] = 1'b1;
          gap_reported[k] = 1'b0;
          check_bundle(k);
          after_convert[k] = 1'b0;
        end else begin
          gap = cycle - present_cycle[k];
          if (source[k] == FROM_LOOP) begin
            fail(k, $sformatf("loop buffer presented nothing where %h was due", expect_pc[k]));
          end else if (after_convert[k]) begin
            if (cycle == convert_deadline[k] + 1)
              fail(k, $sformatf("no bank bundle by cycle %0d after the loop was left", convert_deadline[k]));
          end else if (ready_kept[k] && !gap_reported[k]) begin
            if (gap > GAP_BOUND) begin
              fail(k, $sformatf("no bundle %0d cycles after the last one, %h due", GAP_BOUND, expect_pc[k]));
              gap_reported[k] = 1'b1;
            end else if (strict && source[k] == FROM_BANK) begin
              fail(k, $sformatf("gap before %h in a conflict-free stream", expect_pc[k]));
              gap_reported[k] = 1'b1;
            end
          end
        end
      end
    endcase

    if (mode[k] == MODE_ACTIVE && !bundle_ready[k])
      ready_kept[k] = 1'b0;

    held[k] = 1'b0;
    if (mode[k] == MODE_ACTIVE && valid && !transfer && !redirect_valid[k]) begin
      held[k] = 1'b1;
      held_pc[k] = bundle_pc[k];
      held_data[k] = bundle_data[k];
      held_error[k] = bundle_error[k];
    end

    if (transfer && mode[k] == MODE_ACTIVE) begin
      if (trace)
        $display("%0d core %0d transfer %h source %0d", cycle, k, bundle_pc[k], source[k]);
      transfers[k] = transfers[k] + 1;
      case (source[k])
        FROM_ERROR: begin
          mode[k] = MODE_IDLE;
        end
        FROM_LOOP: begin
          body_position[k] = (body_position[k] + 1) % body_length[k];
          expect_pc[k] = body_pc[k][body_position[k]];
          if (serve_last[k]) begin
            serve_last[k] = 1'b0;
            leave_loop(k, cycle + 1);
          end
        end
        default: begin
          record_bundle(k, bundle_pc[k], bundle_data[k]);
          if (expect_pc[k][15:4] == 12'hfff)
            source[k] = FROM_ERROR;
          expect_pc[k] = expect_pc[k] + 32'd16;
        end
      endcase
    end
  endtask

  // the loop buffer has handed over its last bundle, and the banks go on
  // with the next bundle in loop order, or give the error bundle in its
  // place when the bank base has moved
  task automatic leave_loop(input int k, input logic [31:0] first_cycle);
    logic [31:0] earliest;
    source[k] = (expect_pc[k][31:16] == bank_base) ? FROM_BANK : FROM_ERROR;
    after_convert[k] = 1'b1;
    legacy_left[k] = -1;
    stream_start[k] = convert_cycle[k];
    earliest = convert_cycle[k] + CONVERT_LATENCY;
    convert_earliest[k] = (first_cycle > earliest) ? first_cycle : earliest;
    convert_deadline[k] = convert_earliest[k] + (strict ? 0 : WAIT_BOUND);
  endtask

  // bank arbitration

  function automatic int arbitrate(input int b, input logic [7:0] request);
    int winner;
    int kept;
    int kept_core [8];
    logic [7:0] on_list;

    winner = -1;
    on_list = '0;
    for (int position = 0; position < list_length[b]; position++) begin
      on_list[list_core[b][position]] = 1'b1;
      if (winner < 0 && request[list_core[b][position]])
        winner = list_core[b][position];
    end
    if (winner < 0 && request != '0) begin
      if (bank_fixed) begin
        for (int step = 7; step >= 0; step--)
          if (request[(int'(bank_first) + step) % 8])
            winner = (int'(bank_first) + step) % 8;
      end else begin
        for (int step = 8; step >= 1; step--)
          if (request[(granted_last[b] + step) % 8])
            winner = (granted_last[b] + step) % 8;
      end
    end

    // denied list
    kept = 0;
    for (int position = 0; position < list_length[b]; position++) begin
      int core;
      core = list_core[b][position];
      if (core != winner && (request[core] || replay_cycle[b][core] != cycle)) begin
        if (request[core])
          replay_cycle[b][core] = cycle + REPLAY_DELAY;
        kept_core[kept] = core;
        kept = kept + 1;
      end
    end
    for (int core = 0; core < 8; core++) begin
      if (request[core] && core != winner && !on_list[core]) begin
        replay_cycle[b][core] = cycle + REPLAY_DELAY;
        kept_core[kept] = core;
        kept = kept + 1;
      end
    end
    list_length[b] = kept;
    for (int position = 0; position < kept; position++)
      list_core[b][position] = kept_core[position];

    if (winner >= 0)
      granted_last[b] = winner;
    return winner;
  endfunction

  // requests reach their bank three cycles after they are issued and the
  // response the core six cycles after; a denied request is issued again in
  // that cycle, ahead of a new one
  task automatic timing_step();
    int now;
    int at_bank;
    int answered;
    int winner;
    logic [7:0] request [8];
    logic issue;
    logic denial;
    logic load;
    logic [11:0] index;

    now = int'(cycle % ISSUE_SLOTS);
    at_bank = int'((cycle - 3) % ISSUE_SLOTS);
    answered = int'((cycle - 6) % ISSUE_SLOTS);

    for (int b = 0; b < 8; b++)
      request[b] = '0;
    for (int k = 0; k < 8; k++)
      if (issued[k][at_bank])
        request[issued_index[k][at_bank][2:0]][k] = 1'b1;
    for (int b = 0; b < 8; b++) begin
      winner = arbitrate(b, request[b]);
      for (int k = 0; k < 8; k++)
        if (request[b][k])
          issued_granted[k][at_bank] = (k == winner);
    end

    for (int k = 0; k < 8; k++) begin
      issue = 1'b0;
      denial = 1'b0;
      index = 0;
      if (restart[k]) begin
        for (int s = 0; s < ISSUE_SLOTS; s++)
          issued_live[k][s] = 1'b0;
        streaming[k] = restart_bank[k];
        issue_stopped[k] = 1'b0;
        arrived[k] = '0;
        outstanding[k] = 0;
        if (restart_bank[k]) begin
          issue = 1'b1;
          index = restart_index[k];
          next_issue[k] = int'(restart_index[k]) + 1;
          next_load[k] = int'(restart_index[k]);
          outstanding[k] = 1;
        end
      end else if (streaming[k]) begin
        if (issued[k][answered] && issued_live[k][answered]) begin
          if (issued_granted[k][answered]) begin
            arrived[k][issued_index[k][answered][2:0]] = 1'b1;
          end else begin
            denial = 1'b1;
            issue = 1'b1;
            index = issued_index[k][answered];
          end
        end
        if (!denial && !issue_stopped[k] && next_issue[k] < 4096 && outstanding[k] < 8) begin
          issue = 1'b1;
          index = 12'(next_issue[k]);
          next_issue[k] = next_issue[k] + 1;
          outstanding[k] = outstanding[k] + 1;
        end
      end

      // output register, loaded when free and the next bundle has arrived
      load = !restart[k] && streaming[k] && arrived[k][next_load[k] % 8]
             && (bundle_valid[k] !== 1'b1 || bundle_ready[k]);
      if (load) begin
        arrived[k][next_load[k] % 8] = 1'b0;
        next_load[k] = next_load[k] + 1;
        outstanding[k] = outstanding[k] - 1;
      end
      load_due[k] = load;

      issued[k][now] = issue;
      issued_index[k][now] = index;
      issued_live[k][now] = 1'b1;
      issued_granted[k][now] = 1'b0;
    end
  endtask

  // fill port

  task automatic fill_cycle();
    logic [31:0] slot;
    if (fill_tready !== 1'b0 && fill_tready !== 1'b1) begin
      fail(-1, "fill_tready unknown");
      return;
    end
    if (!(fill_tvalid && fill_tready))
      return;

    if (fill_tuser) begin
      if (fill_tdata[3:0] == 4'd1 && !fill_tlast) begin
        fill_state = FILL_CODE;
        fill_address = fill_tdata[27:16];
      end else if (fill_tdata[3:0] == 4'd2 && !fill_tlast) begin
        fill_state = FILL_SETTINGS;
      end else begin
        fill_state = FILL_WAIT;
      end
      return;
    end

    case (fill_state)
      FILL_CODE: begin
        memory_write(fill_address, fill_tdata);
        fill_address = fill_address + 12'd1;
        if (fill_tlast)
          fill_state = FILL_WAIT;
      end
      FILL_SETTINGS: begin
        memory_fence();
        slot = CONFIG_SLOTS;
        for (int s = CONFIG_SLOTS - 1; s >= 0; s--)
          if (!config_valid[s])
            slot = s;
        if (slot == CONFIG_SLOTS) begin
          fail(-1, "more configuration packets in flight than the model holds");
        end else begin
          config_valid[slot] = 1'b1;
          config_cycle[slot] = cycle;
          config_value[slot] = fill_tdata[31:0];
        end
        settings_count = settings_count + 1;
        fill_state = FILL_WAIT;
      end
      default: begin
      end
    endcase
  endtask

  // settings taken in cycle T hold for redirects from T+3, and the loop
  // buffers are empty in T+4, which drops a bundle recorded in T+3
  task automatic config_cycle_step();
    for (int s = 0; s < CONFIG_SLOTS; s++) begin
      if (config_valid[s] && cycle == config_cycle[s] + 3) begin
        if (config_value[s][15:0] != bank_base)
          for (int k = 0; k < 8; k++)
            if (mode[k] != MODE_IDLE && source[k] == FROM_BANK)
              legacy_left[k] = WINDOW_BUNDLES;
        bank_base = config_value[s][15:0];
        lb_enable = config_value[s][31:24];
        for (int k = 0; k < 8; k++) begin
          record_count[k] = 0;
          record_blocked[k] = 1'b1;
        end
      end
      if (config_valid[s] && cycle == config_cycle[s] + 4) begin
        config_valid[s] = 1'b0;
        bank_fixed = config_value[s][16];
        bank_first = config_value[s][19:17];
        for (int k = 0; k < 8; k++)
          if (streaming[k] && stream_base[k] != bank_base)
            issue_stopped[k] = 1'b1;
        for (int k = 0; k < 8; k++) begin
          if (mode[k] == MODE_ACTIVE && source[k] == FROM_LOOP && !redirect_valid[k]) begin
            convert_cycle[k] = cycle;
            restart_next[k] = 1'b1;
            if (held[k])
              restart_index[k] = body_pc[k][(body_position[k] + 1) % body_length[k]][15:4];
            else
              restart_index[k] = expect_pc[k][15:4];
            restart_bank[k] = (expect_pc[k][31:16] == bank_base);
            stream_base[k] = bank_base;
            if (held[k])
              serve_last[k] = 1'b1;
            else
              leave_loop(k, cycle);
          end
        end
      end
    end
  endtask

  // with no bank request and no fill beat for a while, no reason to hold
  // fill_tready low is left
  task automatic quiet_step();
    logic busy;
    busy = (fill_tvalid === 1'b1 && fill_tready === 1'b1);
    for (int k = 0; k < 8; k++)
      if (mode[k] != MODE_IDLE && source[k] != FROM_LOOP)
        busy = 1'b1;
    if (busy) begin
      quiet = 0;
    end else begin
      quiet = quiet + 1;
      if (quiet > QUIET_CYCLES && fill_tready !== 1'b1) begin
        fail(-1, $sformatf("fill_tready low after %0d cycles without bank traffic", QUIET_CYCLES));
        quiet = 0;
      end
    end
  endtask

  task automatic redirect_step(input int k);
    logic [31:0] target;
    int head;
    target = {redirect_target[k][31:4], 4'h0};
    redirect_count = redirect_count + 1;
    restart_next[k] = 1'b1;
    restart_bank[k] = 1'b0;
    restart_index[k] = target[15:4];
    stream_base[k] = target[31:16];
    load_due[k] = 1'b0;
    mode[k] = MODE_FIRST;
    redirect_cycle[k] = cycle;
    held[k] = 1'b0;
    serve_last[k] = 1'b0;
    after_convert[k] = 1'b0;
    legacy_left[k] = -1;
    record_blocked[k] = 1'b0;
    expect_pc[k] = target;
    stream_start[k] = cycle;
    if (trace)
      $display("%0d core %0d redirect %h, %0d recorded", cycle, k, target, record_count[k]);
    if (target[31:16] != bank_base) begin
      source[k] = FROM_ERROR;
      return;
    end
    head = lb_enable[k] ? loop_head(k, target) : -1;
    if (head < 0) begin
      source[k] = FROM_BANK;
      restart_bank[k] = 1'b1;
      return;
    end
    source[k] = FROM_LOOP;
    loop_hit_count = loop_hit_count + 1;
    body_length[k] = record_count[k] - head;
    body_position[k] = 0;
    for (int i = 0; i < LB_DEPTH; i++) begin
      if (i < body_length[k]) begin
        body_pc[k][i] = record_pc[k][head + i];
        body_data[k][i] = record_data[k][head + i];
      end
    end
  endtask

  always @(negedge clk) begin
    logic reset_now;

    reset_now = (rst_delay3 === 1'b0);
    rst_delay3 = rst_delay2;
    rst_delay2 = rst_delay1;
    rst_delay1 = rst_n;
    in_reset = reset_now;

    if (stats_clear) begin
      worst_bank_latency = 0;
      worst_loop_latency = 0;
      worst_gap = 0;
    end

    if (reset_now) begin
      armed = 1'b1;
      if (bundle_valid !== 8'h00)
        fail(-1, $sformatf("bundle_valid %b while the block is in reset", bundle_valid));
      if (fill_tready !== 1'b0)
        fail(-1, "fill_tready not low while the block is in reset");
      reset_state();
      quiet = 0;
    end else if (armed) begin
      if (was_in_reset && fill_tready !== 1'b1)
        fail(-1, "fill_tready not high in the first cycle after reset");
      for (int k = 0; k < 8; k++)
        port_cycle(k);
      fill_cycle();
      config_cycle_step();
      timing_step();
      for (int k = 0; k < 8; k++)
        if (redirect_valid[k])
          redirect_step(k);
      quiet_step();
      for (int k = 0; k < 8; k++) begin
        restart[k] = restart_next[k];
        restart_next[k] = 1'b0;
      end
    end
    was_in_reset = reset_now;

    for (int k = 0; k < 8; k++) begin
      port_idle[k] = (mode[k] == MODE_IDLE);
      port_serving[k] = (mode[k] != MODE_IDLE && source[k] == FROM_LOOP);
    end
  end

endmodule
