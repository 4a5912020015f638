module ispm_partition_tb;

  localparam int MAX_WRITES = 1 << 16;
  localparam int HISTORY = 64;
  localparam int REPLAY_DELAY = 6;
  localparam int WAIT_BOUND = 48;
  localparam int WINDOW = 8;
  localparam int FILL_IDLE_LIMIT = 24;

  localparam int KIND_IDLE = 0;
  localparam int KIND_RANDOM = 1;
  localparam int KIND_STREAM = 2;
  localparam int KIND_DIRECTED = 3;

  real period_ns = 1.176;
  int seed = 1;
  int watchdog_cycles = 60000;
  logic [31:0] rng = 32'h2545_f491;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  int failures = 0;
  int judge_from = -1;

  logic fetch_redirect_valid = 1'b0;
  logic [31:0] fetch_redirect_target = '0;
  logic fetch_bundle_ready = 1'b1;
  wire fetch_bundle_valid;
  wire [127:0] fetch_bundle_data;
  wire [31:0] fetch_bundle_pc;
  wire fetch_bundle_error;
  wire req_out_valid;
  wire [2:0] req_out_bank;
  wire [8:0] req_out_index;
  logic [7:0] req_in_valid = '0;
  logic [71:0] req_in_index = '0;
  wire rsp_out_valid;
  wire [2:0] rsp_out_core;
  wire [127:0] rsp_out_data;
  logic rsp_in_valid = 1'b0;
  logic [127:0] rsp_in_data = '0;
  logic fill_in_valid = 1'b0;
  logic [8:0] fill_in_index = '0;
  logic [127:0] fill_in_data = '0;
  wire fill_credit_return;
  logic cfg_valid = 1'b0;
  logic [15:0] cfg_bank_base = '0;
  logic cfg_arb_fixed = 1'b0;
  logic [2:0] cfg_arb_first = '0;
  logic cfg_lb_enable = 1'b1;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  wire [1:0] scan_out;

  ispm_partition dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .fetch_redirect_valid  (fetch_redirect_valid),
    .fetch_redirect_target (fetch_redirect_target),
    .fetch_bundle_ready    (fetch_bundle_ready),
    .fetch_bundle_valid    (fetch_bundle_valid),
    .fetch_bundle_data     (fetch_bundle_data),
    .fetch_bundle_pc       (fetch_bundle_pc),
    .fetch_bundle_error    (fetch_bundle_error),
    .req_out_valid         (req_out_valid),
    .req_out_bank          (req_out_bank),
    .req_out_index         (req_out_index),
    .req_in_valid          (req_in_valid),
    .req_in_index          (req_in_index),
    .rsp_out_valid         (rsp_out_valid),
    .rsp_out_core          (rsp_out_core),
    .rsp_out_data          (rsp_out_data),
    .rsp_in_valid          (rsp_in_valid),
    .rsp_in_data           (rsp_in_data),
    .fill_in_valid         (fill_in_valid),
    .fill_in_index         (fill_in_index),
    .fill_in_data          (fill_in_data),
    .fill_credit_return    (fill_credit_return),
    .cfg_valid             (cfg_valid),
    .cfg_bank_base         (cfg_bank_base),
    .cfg_arb_fixed         (cfg_arb_fixed),
    .cfg_arb_first         (cfg_arb_first),
    .cfg_lb_enable         (cfg_lb_enable),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  // random numbers
  function automatic int unsigned next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int pick(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic bit chance(int percent);
    return pick(100) < percent;
  endfunction

  function automatic void fail(string what);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, what);
    $error("partition bench check failed");
  endfunction

  // pin history
  bit reset_pin_high [HISTORY];

  function automatic bit pin_high(int at);
    if (at < 0)
      return 1'b0;
    return reset_pin_high[at % HISTORY];
  endfunction

  function automatic bit in_reset(int at);
    return !pin_high(at - 1);
  endfunction

  // memory image
  int write_index [MAX_WRITES];
  int write_arrival [MAX_WRITES];
  int write_count = 0;
  int fifo_serial [2];
  int fifo_length = 0;
  int head_idle_count = 0;
  int fills_sent = 0;
  int credits_seen = 0;
  bit fill_pending [512];
  int newest_serial [512];
  int last_read_serial [512];
  int floor_from [512][4];
  int floor_serial [512][4];
  int floor_next [512];
  int read_cycle_log [512][8];
  int read_serial_log [512][8];
  int read_log_next [512];
  bit idle_cycle [HISTORY];

  function automatic logic [127:0] bundle_data(int index, int serial);
    logic [31:0] mix;
    mix = 32'(serial) * 32'h9e37_79b1 ^ 32'(index) * 32'h85eb_ca6b;
    return {32'(serial), 7'd0, 9'(index), 16'(serial) ^ 16'ha5c3, mix, ~mix ^ {23'd0, 9'(index)}};
  endfunction

  // arbiter reference
  int listed_core [8];
  int list_length = 0;
  bit listed [8];
  int replay_cycle [8];
  int first_denial [8];
  int last_granted = 0;
  bit fixed_mode = 1'b0;
  int first_core = 0;
  int worst_wait = 0;
  int grants = 0;
  int denials = 0;
  int list_exits = 0;

  bit expect_valid [HISTORY];
  int expect_core [HISTORY];
  int expect_index [HISTORY];

  function automatic void reset_reference();
    list_length = 0;
    for (int core = 0; core < 8; core++)
      listed[core] = 1'b0;
    last_granted = 0;
    fixed_mode = 1'b0;
    first_core = 0;
  endfunction

  function automatic int arbitrate(int at, logic [7:0] request);
    int winner;
    int kept;
    int kept_core [8];

    winner = -1;
    for (int position = 0; position < list_length; position++)
      if (winner < 0 && request[listed_core[position]])
        winner = listed_core[position];
    if (winner < 0 && request != 0) begin
      if (fixed_mode) begin
        for (int step = 7; step >= 0; step--)
          if (request[(first_core + step) % 8])
            winner = (first_core + step) % 8;
      end else begin
        for (int step = 8; step >= 1; step--)
          if (request[(last_granted + step) % 8])
            winner = (last_granted + step) % 8;
      end
    end

    // list upkeep
    kept = 0;
    for (int position = 0; position < list_length; position++) begin
      int core;
      core = listed_core[position];
      if (core == winner) begin
        if (at - first_denial[core] > worst_wait)
          worst_wait = at - first_denial[core];
        if (at - first_denial[core] > WAIT_BOUND)
          fail($sformatf("reference: core %0d waited %0d cycles", core, at - first_denial[core]));
        listed[core] = 1'b0;
      end else if (!request[core] && replay_cycle[core] == at) begin
        listed[core] = 1'b0;
        list_exits++;
      end else begin
        if (request[core])
          replay_cycle[core] = at + REPLAY_DELAY;
        kept_core[kept] = core;
        kept++;
      end
    end
    for (int core = 0; core < 8; core++)
      if (request[core] && core != winner && !listed[core]) begin
        listed[core] = 1'b1;
        replay_cycle[core] = at + REPLAY_DELAY;
        first_denial[core] = at;
        kept_core[kept] = core;
        kept++;
      end
    list_length = kept;
    for (int position = 0; position < kept; position++)
      listed_core[position] = kept_core[position];

    if (winner >= 0) begin
      last_granted = winner;
      grants++;
      denials += $countones(request) - 1;
    end
    return winner;
  endfunction

  // requestors
  int kind [8];
  int request_percent = 0;
  int drop_percent = 0;
  int cancel_percent = 0;
  bit has_replay [8];
  int replay_at [8];
  int replay_index [8];
  bit replay_drop [8];
  logic [7:0] directed_mask = '0;
  int directed_index [8];
  int bank_number = 0;
  int next_bundle [8];
  int window_ready [8][WINDOW];
  int window_length [8];
  int window_waiting [8];

  logic [7:0] plan_valid;
  int plan_index [8];

  function automatic void clear_requestors();
    for (int core = 0; core < 8; core++) begin
      has_replay[core] = 1'b0;
      window_length[core] = 0;
      window_waiting[core] = -1;
    end
    directed_mask = '0;
  endfunction

  function automatic void start_stream(int core, int bundle);
    kind[core] = KIND_STREAM;
    next_bundle[core] = bundle;
    window_length[core] = 0;
    window_waiting[core] = -1;
    has_replay[core] = 1'b0;
  endfunction

  function automatic void plan_stream(int core);
    if (window_length[core] > 0 && window_ready[core][0] <= cycle) begin
      for (int slot = 1; slot < window_length[core]; slot++)
        window_ready[core][slot - 1] = window_ready[core][slot];
      window_length[core]--;
      if (window_waiting[core] >= 0)
        window_waiting[core]--;
    end
    if (plan_valid[core] || window_length[core] >= WINDOW)
      return;
    if (next_bundle[core] % 8 == bank_number) begin
      plan_valid[core] = 1'b1;
      plan_index[core] = (next_bundle[core] / 8) % 512;
      window_ready[core][window_length[core]] = 1 << 30;
      window_waiting[core] = window_length[core];
    end else begin
      window_ready[core][window_length[core]] = cycle + 5;
    end
    window_length[core]++;
    next_bundle[core]++;
  endfunction

  function automatic void plan_requests();
    plan_valid = '0;
    for (int core = 0; core < 8; core++) begin
      if (has_replay[core] && replay_at[core] == cycle) begin
        has_replay[core] = 1'b0;
        if (!replay_drop[core]) begin
          plan_valid[core] = 1'b1;
          plan_index[core] = replay_index[core];
        end
      end
      if (kind[core] == KIND_RANDOM && has_replay[core] && chance(cancel_percent))
        has_replay[core] = 1'b0;
      case (kind[core])
        KIND_RANDOM:
          if (!plan_valid[core] && !has_replay[core] && chance(request_percent)) begin
            plan_valid[core] = 1'b1;
            plan_index[core] = pick(512);
          end
        KIND_STREAM:
          plan_stream(core);
        KIND_DIRECTED:
          if (directed_mask[core] && !plan_valid[core]) begin
            plan_valid[core] = 1'b1;
            plan_index[core] = directed_index[core];
          end
        default: ;
      endcase
    end
    directed_mask = '0;
  endfunction

  function automatic void settle_requests(int winner);
    for (int core = 0; core < 8; core++) begin
      if (!plan_valid[core])
        continue;
      if (core == winner) begin
        if (kind[core] == KIND_STREAM && window_waiting[core] >= 0) begin
          window_ready[core][window_waiting[core]] = cycle + 5;
          window_waiting[core] = -1;
        end
      end else begin
        has_replay[core] = 1'b1;
        replay_at[core] = cycle + REPLAY_DELAY;
        replay_index[core] = plan_index[core];
        replay_drop[core] = kind[core] == KIND_RANDOM && chance(drop_percent);
      end
    end
  endfunction

  // fill writes
  bit fill_enable = 1'b0;
  int fill_percent = 0;
  int fill_index_plan = -1;
  int credit_cycle = -10;

  function automatic void plan_fill();
    int index;
    fill_in_valid = 1'b0;
    if (fill_index_plan < 0 && !(fill_enable && chance(fill_percent)))
      return;
    // credits are spent from the cycle after their pulse
    if (fifo_length >= 2 || cycle <= credit_cycle || !pin_high(cycle) || in_reset(cycle))
      return;
    index = fill_index_plan;
    if (index < 0) begin
      index = pick(512);
      for (int tries = 0; tries < 512 && fill_pending[index]; tries++)
        index = (index + 1) % 512;
      if (fill_pending[index])
        return;
    end else if (fill_pending[index]) begin
      return;
    end
    fill_index_plan = -1;
    write_count++;
    write_index[write_count] = index;
    write_arrival[write_count] = cycle;
    fill_pending[index] = 1'b1;
    newest_serial[index] = write_count;
    fifo_serial[fifo_length] = write_count;
    if (fifo_length == 0)
      head_idle_count = 0;
    fifo_length++;
    fills_sent++;
    fill_in_valid = 1'b1;
    fill_in_index = 9'(index);
    fill_in_data = bundle_data(index, write_count);
  endfunction

  // one clock cycle
  bit reset_plan = 1'b0;
  bit config_plan = 1'b0;
  bit config_fixed = 1'b0;
  int config_first = 0;

  task automatic tick();
    int winner;
    int slot;

    reset_pin_high[cycle % HISTORY] = !reset_plan;
    rst_n = !reset_plan;
    if (reset_plan) begin
      clear_requestors();
      cfg_arb_fixed = 1'b0;
      cfg_arb_first = '0;
    end

    cfg_valid = 1'b0;
    if (config_plan && !reset_plan && !in_reset(cycle)) begin
      cfg_valid = 1'b1;
      cfg_arb_fixed = config_fixed;
      cfg_arb_first = 3'(config_first);
    end
    config_plan = 1'b0;

    plan_requests();
    if (!pin_high(cycle) || in_reset(cycle))
      plan_valid = '0;
    req_in_valid = plan_valid;
    for (int core = 0; core < 8; core++)
      req_in_index[9 * core +: 9] = plan_valid[core] ? 9'(plan_index[core]) : 9'(pick(512));

    plan_fill();

    // arbitration of the next cycle
    slot = (cycle + 3) % HISTORY;
    idle_cycle[(cycle + 1) % HISTORY] = 1'b0;
    expect_valid[slot] = 1'b0;
    if (in_reset(cycle + 1)) begin
      reset_reference();
      winner = -1;
    end else begin
      if (cfg_valid) begin
        fixed_mode = cfg_arb_fixed;
        first_core = int'(cfg_arb_first);
      end
      winner = arbitrate(cycle + 1, plan_valid);
      idle_cycle[(cycle + 1) % HISTORY] = plan_valid == 0;
      if (winner >= 0) begin
        expect_valid[slot] = 1'b1;
        expect_core[slot] = winner;
        expect_index[slot] = plan_index[winner];
      end
    end
    settle_requests(winner);

    @(posedge clk);
    #(period_ns * 0.25 * 1ns);
    cycle++;
    check_outputs();
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
      finish_run();
    end
  endtask

  // output checks
  function automatic void check_read(int arbitration, int index, logic [127:0] data);
    int serial;
    serial = int'(data[127:96]);
    if (serial < 1 || serial > write_count || write_index[serial] != index || data !== bundle_data(index, serial)) begin
      fail($sformatf("read of index %0d returned %h, which no write to it holds", index, data));
      return;
    end
    if (arbitration < write_arrival[serial] + 2)
      fail($sformatf("read of index %0d in cycle %0d returned write %0d, which arrived in cycle %0d",
                     index, arbitration, serial, write_arrival[serial]));
    if (serial < last_read_serial[index])
      fail($sformatf("read of index %0d returned write %0d after write %0d", index, serial, last_read_serial[index]));
    last_read_serial[index] = serial;
    for (int entry = 0; entry < 4; entry++)
      if (floor_from[index][entry] <= arbitration && serial < floor_serial[index][entry])
        fail($sformatf("read of index %0d in cycle %0d returned write %0d, older than write %0d written by then",
                       index, arbitration, serial, floor_serial[index][entry]));
    read_cycle_log[index][read_log_next[index]] = arbitration;
    read_serial_log[index][read_log_next[index]] = serial;
    read_log_next[index] = (read_log_next[index] + 1) % 8;
  endfunction

  function automatic void credit_arrived();
    int serial;
    int index;
    int last_idle;

    if (fifo_length == 0) begin
      fail("fill_credit_return with no fill write outstanding");
      return;
    end
    serial = fifo_serial[0];
    fifo_serial[0] = fifo_serial[1];
    fifo_length--;
    head_idle_count = 0;
    credits_seen++;
    credit_cycle = cycle;
    index = write_index[serial];
    fill_pending[index] = 1'b0;

    // the write took the last idle bank cycle before the credit at the latest
    last_idle = -1;
    for (int at = cycle - 1; at > write_arrival[serial] && at > cycle - HISTORY + 4; at--)
      if (last_idle < 0 && idle_cycle[at % HISTORY])
        last_idle = at;
    if (last_idle < 0) begin
      fail($sformatf("fill write %0d to index %0d returned its credit with no idle bank cycle since it arrived",
                     serial, index));
      return;
    end
    floor_from[index][floor_next[index]] = last_idle + 1;
    floor_serial[index][floor_next[index]] = serial;
    floor_next[index] = (floor_next[index] + 1) % 4;
    for (int entry = 0; entry < 8; entry++)
      if (read_cycle_log[index][entry] > last_idle && read_serial_log[index][entry] < serial)
        fail($sformatf("read of index %0d in cycle %0d returned write %0d after write %0d took bank cycle %0d or earlier",
                       index, read_cycle_log[index][entry], read_serial_log[index][entry], serial, last_idle));
  endfunction

  function automatic void lose_fill_writes();
    for (int entry = 0; entry < fifo_length; entry++)
      fill_pending[write_index[fifo_serial[entry]]] = 1'b0;
    fifo_length = 0;
    fill_index_plan = -1;
  endfunction

  task automatic check_outputs();
    int slot;
    bit judged;

    if (judge_from < 0 && cycle > 4 && pin_high(cycle - 1) && !in_reset(cycle))
      judge_from = cycle;
    if (in_reset(cycle) && !in_reset(cycle - 1))
      lose_fill_writes();
    if (judge_from < 0)
      return;

    if (fetch_bundle_valid !== 1'b0)
      fail("fetch_bundle_valid high with no redirect");
    if (req_out_valid !== 1'b0)
      fail("req_out_valid high with no redirect");

    // responses three cycles after the request
    // Whether the response loaded in the first cycle of a reset is cleared
    // is left open, and that one cycle is not judged.
    slot = cycle % HISTORY;
    judged = !(in_reset(cycle - 1) && !in_reset(cycle - 2));
    if (judged) begin
      if (rsp_out_valid !== expect_valid[slot]) begin
        fail($sformatf("rsp_out_valid %b, expected %b (core %0d)", rsp_out_valid, expect_valid[slot],
                       expect_valid[slot] ? expect_core[slot] : -1));
      end else if (expect_valid[slot]) begin
        if (rsp_out_core !== 3'(expect_core[slot]))
          fail($sformatf("rsp_out_core %0d, expected %0d", rsp_out_core, expect_core[slot]));
        else
          check_read(cycle - 2, expect_index[slot], rsp_out_data);
      end
    end

    // fill credits
    if (!in_reset(cycle) && !in_reset(cycle - 1)) begin
      if (fill_credit_return === 1'b1)
        credit_arrived();
      else if (fill_credit_return !== 1'b0)
        fail("fill_credit_return unknown");
      if (fifo_length > 0 && idle_cycle[(cycle - 1) % HISTORY]) begin
        head_idle_count++;
        if (head_idle_count > FILL_IDLE_LIMIT)
          fail($sformatf("fill write %0d not written after %0d idle bank cycles", fifo_serial[0], head_idle_count));
      end
    end
  endtask

  task automatic finish_run();
    $display("cycles %0d, grants %0d, denials %0d, list exits %0d, fill writes %0d, credits %0d, worst wait %0d",
             cycle, grants, denials, list_exits, fills_sent, credits_seen, worst_wait);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", failures);
      $error("run failed");
    end
    $finish;
  endtask

  // phases
  task automatic idle_cycles(int count);
    repeat (count)
      tick();
  endtask

  task automatic apply_reset(int length);
    reset_plan = 1'b1;
    repeat (length)
      tick();
    reset_plan = 1'b0;
    clear_requestors();
  endtask

  task automatic set_mode(bit fixed, int first);
    config_plan = 1'b1;
    config_fixed = fixed;
    config_first = first;
    tick();
  endtask

  task automatic settle(int limit);
    int waited;
    bit busy;
    waited = 0;
    busy = 1'b1;
    while (busy && waited < limit) begin
      busy = 1'b0;
      for (int core = 0; core < 8; core++)
        busy |= has_replay[core];
      busy |= list_length != 0;
      tick();
      waited++;
    end
    if (busy)
      fail("traffic did not settle");
  endtask

  task automatic drain_fills();
    int waited;
    fill_enable = 1'b0;
    waited = 0;
    while (fifo_length > 0 && waited < 60) begin
      tick();
      waited++;
    end
    if (fifo_length > 0)
      fail($sformatf("%0d fill writes still outstanding on an idle bank", fifo_length));
  endtask

  task automatic set_kinds(int value);
    for (int core = 0; core < 8; core++)
      kind[core] = value;
  endtask

  task automatic run_prefill();
    set_kinds(KIND_IDLE);
    for (int index = 0; index < 512; index++) begin
      fill_index_plan = index;
      while (fill_index_plan >= 0)
        tick();
    end
    drain_fills();
  endtask

  task automatic run_sweep();
    set_kinds(KIND_IDLE);
    for (int index = 0; index < 512; index++) begin
      kind[index % 8] = KIND_DIRECTED;
      directed_mask[index % 8] = 1'b1;
      directed_index[index % 8] = index;
      tick();
    end
    idle_cycles(4);
  endtask

  task automatic run_collisions(bit fixed);
    set_kinds(KIND_DIRECTED);
    fill_enable = 1'b1;
    fill_percent = 10;
    for (int mask = 3; mask < 256; mask++) begin
      if ($countones(mask) < 2)
        continue;
      if (fixed)
        set_mode(1'b1, mask % 8);
      directed_mask = 8'(mask);
      for (int core = 0; core < 8; core++)
        directed_index[core] = pick(512);
      tick();
      settle(80);
      idle_cycles(pick(3));
    end
    drain_fills();
  endtask

  task automatic run_streams(int starts [8], int count, int length);
    for (int bank = 0; bank < 8; bank++) begin
      bank_number = bank;
      set_kinds(KIND_IDLE);
      for (int core = 0; core < count; core++)
        start_stream(core, starts[core]);
      idle_cycles(length);
      set_kinds(KIND_IDLE);
      settle(80);
      idle_cycles(4);
    end
  endtask

  task automatic run_review_patterns();
    int five [8] = '{2, 65, 131, 193, 258, 0, 0, 0};
    int three [8] = '{0, 64, 129, 0, 0, 0, 0, 0};
    int eight [8];

    fill_enable = 1'b1;
    fill_percent = 30;
    run_streams(five, 5, 160);
    run_streams(three, 3, 120);
    for (int core = 0; core < 8; core++)
      eight[core] = pick(4096);
    run_streams(eight, 8, 200);
    drain_fills();
  endtask

  task automatic run_read_after_write();
    int index;
    set_kinds(KIND_DIRECTED);
    for (int round = 0; round < 24; round++) begin
      index = pick(512);
      if (fill_pending[index])
        continue;
      // one idle bank cycle after a busy stretch, and the read right behind it
      fill_index_plan = index;
      for (int busy = 0; busy < 12; busy++) begin
        directed_mask[5] = 1'b1;
        directed_index[5] = (index + 1 + busy) % 512;
        tick();
      end
      tick();
      directed_mask[5] = 1'b1;
      directed_index[5] = index;
      tick();
      for (int busy = 0; busy < 4; busy++) begin
        directed_mask[round % 8] = 1'b1;
        directed_index[round % 8] = index;
        tick();
      end
      idle_cycles(pick(4));
    end
    drain_fills();
  endtask

  task automatic run_random(int length);
    set_kinds(KIND_RANDOM);
    fill_enable = 1'b1;
    for (int step = 0; step < length; step++) begin
      if (step % 200 == 0) begin
        request_percent = 5 + pick(60);
        drop_percent = pick(3) == 0 ? 0 : pick(30);
        cancel_percent = pick(4);
        fill_percent = pick(60);
        for (int core = 0; core < 8; core++)
          kind[core] = chance(80) ? KIND_RANDOM : KIND_IDLE;
      end
      if (chance(1)) begin
        config_plan = 1'b1;
        config_fixed = chance(50);
        config_first = pick(8);
      end
      if (step > 100 && pick(1000) < 4) begin
        reset_plan = 1'b1;
        repeat (1 + pick(4))
          tick();
        reset_plan = 1'b0;
        tick();

        // first cycle out of reset
        for (int core = 0; core < 8; core++)
          if (kind[core] == KIND_RANDOM && chance(50)) begin
            kind[core] = KIND_DIRECTED;
            directed_mask[core] = 1'b1;
            directed_index[core] = pick(512);
          end
        fill_index_plan = pick(512);
        tick();
        for (int core = 0; core < 8; core++)
          if (kind[core] == KIND_DIRECTED)
            kind[core] = KIND_RANDOM;
        continue;
      end
      tick();
    end
    set_kinds(KIND_IDLE);
    settle(80);
    drain_fills();
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed))
      rng = rng ^ (32'(seed) * 32'h9e37_79b9);
    if (rng == 0)
      rng = 32'h1;
    $display("partition bench seed %0d period %0.3f ns", seed, period_ns);

    for (int index = 0; index < 512; index++) begin
      fill_pending[index] = 1'b0;
      last_read_serial[index] = 0;
      floor_next[index] = 0;
      read_log_next[index] = 0;
      for (int entry = 0; entry < 4; entry++) begin
        floor_from[index][entry] = 1 << 30;
        floor_serial[index][entry] = 0;
      end
      for (int entry = 0; entry < 8; entry++) begin
        read_cycle_log[index][entry] = -1;
        read_serial_log[index][entry] = 0;
      end
    end
    for (int at = 0; at < HISTORY; at++) begin
      reset_pin_high[at] = 1'b0;
      idle_cycle[at] = 1'b0;
      expect_valid[at] = 1'b0;
    end
    set_kinds(KIND_IDLE);
    clear_requestors();

    #(period_ns * 0.25 * 1ns);
    apply_reset(6);
    idle_cycles(4);

    run_prefill();
    run_sweep();
    run_read_after_write();
    run_collisions(1'b0);
    run_collisions(1'b1);
    set_mode(1'b0, 0);
    run_review_patterns();
    set_mode(1'b1, seed % 8);
    run_review_patterns();
    set_mode(1'b0, 0);
    run_random(6000);
    idle_cycles(8);
    finish_run();
  end

endmodule
