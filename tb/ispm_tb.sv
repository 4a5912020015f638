module ispm_tb;

  localparam int FILL_SLOTS = 8192;
  localparam logic [31:0] PARK_TARGET = 32'hdead_0000;

  real period_ns = 1.176;
  string test_name = "workload";
  int seed = 1;
  int watchdog_cycles = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] cycle = 0;
  logic strict = 1'b0;
  logic stats_clear = 1'b0;

  logic [7:0] redirect_valid = '0;
  logic [7:0][31:0] redirect_target = '0;
  logic [7:0] bundle_ready = '0;
  wire [7:0] bundle_valid;
  wire [7:0][127:0] bundle_data;
  wire [7:0][31:0] bundle_pc;
  wire [7:0] bundle_error;

  logic fill_tvalid = 1'b0;
  logic [127:0] fill_tdata = '0;
  logic fill_tlast = 1'b0;
  logic fill_tuser = 1'b0;
  wire fill_tready;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  wire model_armed;
  wire model_in_reset;
  wire [7:0] port_idle;
  wire [7:0] port_serving;
  wire [7:0][31:0] transfers;
  wire [7:0][31:0] last_latency;
  wire [31:0] worst_bank_latency;
  wire [31:0] worst_loop_latency;
  wire [31:0] worst_gap;
  wire [31:0] settings_count;
  wire [31:0] redirect_count;
  wire [31:0] loop_hit_count;
  wire [31:0] error_count;
  wire [31:0] loose_count;
  wire [31:0] failures;

  ispm_top dut (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .fetch0_redirect_valid    (redirect_valid[0]),
    .fetch0_redirect_target   (redirect_target[0]),
    .fetch0_bundle_ready      (bundle_ready[0]),
    .fetch0_bundle_valid      (bundle_valid[0]),
    .fetch0_bundle_data       (bundle_data[0]),
    .fetch0_bundle_pc         (bundle_pc[0]),
    .fetch0_bundle_error      (bundle_error[0]),
    .fetch1_redirect_valid    (redirect_valid[1]),
    .fetch1_redirect_target   (redirect_target[1]),
    .fetch1_bundle_ready      (bundle_ready[1]),
    .fetch1_bundle_valid      (bundle_valid[1]),
    .fetch1_bundle_data       (bundle_data[1]),
    .fetch1_bundle_pc         (bundle_pc[1]),
    .fetch1_bundle_error      (bundle_error[1]),
    .fetch2_redirect_valid    (redirect_valid[2]),
    .fetch2_redirect_target   (redirect_target[2]),
    .fetch2_bundle_ready      (bundle_ready[2]),
    .fetch2_bundle_valid      (bundle_valid[2]),
    .fetch2_bundle_data       (bundle_data[2]),
    .fetch2_bundle_pc         (bundle_pc[2]),
    .fetch2_bundle_error      (bundle_error[2]),
    .fetch3_redirect_valid    (redirect_valid[3]),
    .fetch3_redirect_target   (redirect_target[3]),
    .fetch3_bundle_ready      (bundle_ready[3]),
    .fetch3_bundle_valid      (bundle_valid[3]),
    .fetch3_bundle_data       (bundle_data[3]),
    .fetch3_bundle_pc         (bundle_pc[3]),
    .fetch3_bundle_error      (bundle_error[3]),
    .fetch4_redirect_valid    (redirect_valid[4]),
    .fetch4_redirect_target   (redirect_target[4]),
    .fetch4_bundle_ready      (bundle_ready[4]),
    .fetch4_bundle_valid      (bundle_valid[4]),
    .fetch4_bundle_data       (bundle_data[4]),
    .fetch4_bundle_pc         (bundle_pc[4]),
    .fetch4_bundle_error      (bundle_error[4]),
    .fetch5_redirect_valid    (redirect_valid[5]),
    .fetch5_redirect_target   (redirect_target[5]),
    .fetch5_bundle_ready      (bundle_ready[5]),
    .fetch5_bundle_valid      (bundle_valid[5]),
    .fetch5_bundle_data       (bundle_data[5]),
    .fetch5_bundle_pc         (bundle_pc[5]),
    .fetch5_bundle_error      (bundle_error[5]),
    .fetch6_redirect_valid    (redirect_valid[6]),
    .fetch6_redirect_target   (redirect_target[6]),
    .fetch6_bundle_ready      (bundle_ready[6]),
    .fetch6_bundle_valid      (bundle_valid[6]),
    .fetch6_bundle_data       (bundle_data[6]),
    .fetch6_bundle_pc         (bundle_pc[6]),
    .fetch6_bundle_error      (bundle_error[6]),
    .fetch7_redirect_valid    (redirect_valid[7]),
    .fetch7_redirect_target   (redirect_target[7]),
    .fetch7_bundle_ready      (bundle_ready[7]),
    .fetch7_bundle_valid      (bundle_valid[7]),
    .fetch7_bundle_data       (bundle_data[7]),
    .fetch7_bundle_pc         (bundle_pc[7]),
    .fetch7_bundle_error      (bundle_error[7]),
    .fill_tvalid              (fill_tvalid),
    .fill_tdata               (fill_tdata),
    .fill_tlast               (fill_tlast),
    .fill_tuser               (fill_tuser),
    .fill_tready              (fill_tready),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in),
    .scan_out                 (scan_out)
  );

  ispm_ref_model model (
    .clk                (clk),
    .cycle              (cycle),
    .strict             (strict),
    .stats_clear        (stats_clear),
    .rst_n              (rst_n),
    .redirect_valid     (redirect_valid),
    .redirect_target    (redirect_target),
    .bundle_ready       (bundle_ready),
    .bundle_valid       (bundle_valid),
    .bundle_data        (bundle_data),
    .bundle_pc          (bundle_pc),
    .bundle_error       (bundle_error),
    .fill_tvalid        (fill_tvalid),
    .fill_tdata         (fill_tdata),
    .fill_tlast         (fill_tlast),
    .fill_tuser         (fill_tuser),
    .fill_tready        (fill_tready),
    .armed              (model_armed),
    .in_reset           (model_in_reset),
    .port_idle          (port_idle),
    .port_serving       (port_serving),
    .transfers          (transfers),
    .last_latency       (last_latency),
    .worst_bank_latency (worst_bank_latency),
    .worst_loop_latency (worst_loop_latency),
    .worst_gap          (worst_gap),
    .settings_count     (settings_count),
    .redirect_count     (redirect_count),
    .loop_hit_count     (loop_hit_count),
    .error_count        (error_count),
    .loose_count        (loose_count),
    .failures           (failures)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  // core behaviour
  int ready_percent [8];
  logic [7:0] loop_on = '0;
  logic [31:0] loop_first [8];
  logic [31:0] loop_exit [8];
  int transfer_limit [8];
  logic [31:0] transfer_base [8];
  logic [31:0] last_transfer_pc [8];
  logic [31:0] bench_base = 32'h0000_0000;

  // fill queue, one entry a beat
  logic [127:0] queue_data [FILL_SLOTS];
  logic queue_last [FILL_SLOTS];
  logic queue_user [FILL_SLOTS];
  logic queue_settings [FILL_SLOTS];
  int queue_head = 0;
  int queue_tail = 0;
  int fill_gap_percent = 0;
  logic [31:0] settings_cycle = 0;
  int settings_seen = 0;
  logic [31:0] fire_cycle = 0;
  int bench_failures = 0;

  logic [31:0] rng = 32'h2545_f491;

  function automatic logic [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] code_word(input int bundle, input int generation);
    logic [31:0] mix;
    mix = bundle * 32'h9e37_79b1 + generation * 32'h85eb_ca6b + 32'h1234_5677;
    return {bundle[15:0], generation[15:0], mix, ~mix, mix ^ 32'h5a5a_0f0f};
  endfunction

  function automatic logic [31:0] bundle_address(input int bundle);
    return bench_base << 16 | 32'((bundle & 4095) * 16);
  endfunction

  task automatic bench_fail(input string what);
    bench_failures = bench_failures + 1;
    $display("BENCH FAIL cycle %0d: %s", cycle, what);
    $error("testbench check failed");
  endtask

  task automatic finish_run();
    int total;
    total = 0;
    for (int k = 0; k < 8; k++)
      total = total + int'(transfers[k]);
    $display("cycles %0d, bundles %0d, redirects %0d, loop hits %0d, error bundles %0d, settings %0d, data not pinned %0d",
             cycle, total, redirect_count, loop_hit_count, error_count, settings_count, loose_count);
    if (failures == 0 && bench_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d model and %0d bench mismatches", failures, bench_failures);
      $error("run failed");
    end
    $finish;
  endtask

  // inputs of cycle n change a quarter period after its rising edge, and
  // the model samples at the falling edge
  task automatic tick();
    logic fire;
    int index;
    fire = (fill_tvalid === 1'b1 && fill_tready === 1'b1);
    for (int k = 0; k < 8; k++)
      if (bundle_valid[k] === 1'b1 && bundle_ready[k] && !redirect_valid[k])
        last_transfer_pc[k] = bundle_pc[k];

    @(posedge clk);
    #(period_ns * 0.25 * 1ns);
    cycle = cycle + 1;
    stats_clear = 1'b0;

    if (fire) begin
      index = queue_head % FILL_SLOTS;
      fire_cycle = cycle - 1;
      if (queue_settings[index]) begin
        settings_cycle = cycle - 1;
        settings_seen = settings_seen + 1;
      end
      queue_head = queue_head + 1;
    end
    if (queue_head != queue_tail && ((fill_tvalid && !fire) || chance(100 - fill_gap_percent))) begin
      index = queue_head % FILL_SLOTS;
      fill_tvalid = 1'b1;
      fill_tdata = queue_data[index];
      fill_tlast = queue_last[index];
      fill_tuser = queue_user[index];
    end else begin
      fill_tvalid = 1'b0;
    end

    redirect_valid = '0;
    for (int k = 0; k < 8; k++) begin
      if (ready_percent[k] >= 100)
        bundle_ready[k] = 1'b1;
      else if (ready_percent[k] <= 0)
        bundle_ready[k] = 1'b0;
      else
        bundle_ready[k] = chance(ready_percent[k]);
      if (transfer_limit[k] >= 0 && transfers[k] - transfer_base[k] >= transfer_limit[k])
        bundle_ready[k] = 1'b0;
      if (loop_on[k] && bundle_valid[k] === 1'b1 && bundle_pc[k] === loop_exit[k])
        redirect(k, loop_first[k]);
    end

    if (failures != 0 || bench_failures != 0)
      finish_run();
    if (cycle > watchdog_cycles) begin
      bench_fail($sformatf("watchdog after %0d cycles: idle %b, serving %b, fill queue %0d of %0d",
                           watchdog_cycles, port_idle, port_serving, queue_head, queue_tail));
      finish_run();
    end
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  task automatic redirect(input int k, input logic [31:0] target);
    redirect_valid[k] = 1'b1;
    redirect_target[k] = target;
  endtask

  task automatic set_ready(input int percent);
    for (int k = 0; k < 8; k++)
      ready_percent[k] = percent;
  endtask

  task automatic limit_transfers(input int k, input int count);
    transfer_base[k] = transfers[k];
    transfer_limit[k] = count;
  endtask

  task automatic start_loop(input int k, input logic [31:0] first, input int length);
    loop_on[k] = 1'b1;
    loop_first[k] = first;
    loop_exit[k] = first + 32'(length * 16);
    redirect(k, first);
  endtask

  // both waits tick first, because the model sees a redirect one cycle late
  task automatic wait_idle(input logic [7:0] mask);
    do
      tick();
    while ((port_idle & mask) != mask);
  endtask

  task automatic wait_serving(input logic [7:0] mask);
    do
      tick();
    while ((port_serving & mask) != mask);
  endtask

  task automatic park(input logic [7:0] mask);
    for (int k = 0; k < 8; k++) begin
      if (mask[k]) begin
        loop_on[k] = 1'b0;
        transfer_limit[k] = -1;
        ready_percent[k] = 100;
        redirect(k, PARK_TARGET);
      end
    end
    wait_idle(mask);
  endtask

  // fill packets

  task automatic push_beat(input logic [127:0] data, input logic last, input logic user,
                           input logic settings);
    int index;
    index = queue_tail % FILL_SLOTS;
    queue_data[index] = data;
    queue_last[index] = last;
    queue_user[index] = user;
    queue_settings[index] = settings;
    queue_tail = queue_tail + 1;
  endtask

  function automatic logic [127:0] code_header(input int start);
    return (128'(start & 4095) << 16) | 128'd1;
  endfunction

  function automatic logic [127:0] settings_word(input logic [15:0] base, input logic fixed,
                                                 input logic [2:0] first, input logic [7:0] enable);
    return {96'b0, enable, 4'b0, first, fixed, base};
  endfunction

  task automatic send_code(input int start, input int count, input int generation);
    push_beat(code_header(start), 1'b0, 1'b1, 1'b0);
    for (int i = 0; i < count; i++)
      push_beat(code_word((start + i) & 4095, generation), i == count - 1, 1'b0, 1'b0);
  endtask

  task automatic send_config(input logic [15:0] base, input logic fixed, input logic [2:0] first,
                             input logic [7:0] enable);
    push_beat(128'd2, 1'b0, 1'b1, 1'b0);
    push_beat(settings_word(base, fixed, first, enable), 1'b1, 1'b0, 1'b1);
  endtask

  task automatic wait_fill();
    while (queue_head != queue_tail)
      tick();
  endtask

  // returns in cycle T+4 of the settings beat
  task automatic configure(input logic [15:0] base, input logic fixed, input logic [2:0] first,
                           input logic [7:0] enable);
    send_config(base, fixed, first, enable);
    wait_fill();
    while (cycle < settings_cycle + 4)
      tick();
    bench_base = {16'h0, base};
  endtask

  // returns in cycle T+offset of the next settings beat
  task automatic wait_settings(input int earlier, input int offset);
    while (settings_seen == earlier)
      tick();
    while (cycle < settings_cycle + offset)
      tick();
  endtask

  // returns in cycle u+3, the first out of reset
  task automatic reset_block(input int low_cycles);
    rst_n = 1'b0;
    ticks(low_cycles);
    rst_n = 1'b1;
    ticks(3);
    bench_base = 0;
  endtask

  // eight cores in phase over consecutive bundles, with the rest parked
  task automatic read_back(input int first, input int count);
    int share;
    share = (count + 7) / 8;
    for (int k = 0; k < 8; k++) begin
      ready_percent[k] = 100;
      transfer_limit[k] = -1;
      loop_on[k] = 1'b0;
      redirect(k, bundle_address(first + share * k));
    end
    ticks(share + 10);
    park(8'hff);
  endtask

  // read one bundle at one port
  task automatic expect_bundle(input int k, input int bundle, input logic [127:0] data);
    int waited;
    ready_percent[k] = 100;
    transfer_limit[k] = -1;
    loop_on[k] = 1'b0;
    redirect(k, bundle_address(bundle));
    waited = 0;
    do begin
      tick();
      waited = waited + 1;
    end while (!(bundle_valid[k] === 1'b1 && bundle_pc[k] === bundle_address(bundle)) && waited < 60);
    if (waited == 60)
      bench_fail($sformatf("core %0d got no bundle for %h", k, bundle_address(bundle)));
    else if (bundle_data[k] !== data)
      bench_fail($sformatf("core %0d read %h at %h, expected %h", k, bundle_data[k],
                           bundle_address(bundle), data));
    park(8'h1 << k);
  endtask

  // every bank is requested in every cycle until the cores stop, and the
  // sweep of offsets makes some second write reach its bank in the cycle in
  // which the first one is made
  task automatic write_at_release(input int offset, input int generation);
    int pushed;
    for (int k = 0; k < 8; k++)
      redirect(k, bundle_address(17 * k));
    ticks(8);
    send_code(1000, 8, generation);
    ticks(30);
    pushed = int'(cycle) + 1;
    do begin
      if (int'(cycle) == pushed)
        send_code(1000, 8, generation + 1);
      if (int'(cycle) == pushed + offset)
        for (int k = 0; k < 8; k++)
          redirect(k, PARK_TARGET);
      tick();
    end while (int'(cycle) <= pushed || int'(cycle) <= pushed + offset);
    wait_idle(8'hff);
    configure(16'h0000, 1'b0, 3'd0, 8'hff);
    read_back(1000, 8);
  endtask

  // core k issues its last request, at the end of the window, in cycle
  // last - k, so bank b gets its last request from cycle last - 7 + b; with
  // rst_n low one cycle later the bank has no request in the first reset
  // cycle but still holds the write
  task automatic write_lost_in_reset(input int bank);
    int length;
    int bundle;
    logic [31:0] last;
    logic [31:0] reset_cycle;
    length = 40;
    bundle = 480 + bank;
    for (int k = 0; k < 8; k++)
      redirect(k, {bench_base[15:0], 16'hfff0} - 32'(16 * (length - k)));
    last = cycle + 32'(1 + length);
    reset_cycle = last - 32'(6 - bank);
    ticks(4);
    send_code(bundle, 1, 14 + bank);
    while (cycle < reset_cycle)
      tick();
    if (queue_head != queue_tail)
      bench_fail("code beat not taken ahead of the reset");
    rst_n = 1'b0;
    tick();
    rst_n = 1'b1;
    bench_base = 0;
    ticks(3);
    expect_bundle(bank, bundle, code_word(bundle, 1));
  endtask

  task automatic start(input int bundles);
    set_ready(100);
    for (int k = 0; k < 8; k++) begin
      transfer_limit[k] = -1;
      loop_first[k] = 0;
      loop_exit[k] = 0;
      last_transfer_pc[k] = 0;
    end
    reset_block(6);
    if (!model_armed)
      bench_fail("reset never reached the block");
    send_code(0, bundles, 1);
    configure(16'h0000, 1'b0, 3'd0, 8'hff);
  endtask

  task automatic print_figure(input string name, input real value, input logic whole);
    if (whole)
      $display("FIGURE %s %0d", name, int'(value));
    else
      $display("FIGURE %s %0.3f", name, value);
  endtask

  // runs

  task automatic run_workload();
    logic [31:0] earlier [8];
    int total;
    start(1152);
    strict = 1'b1;
    for (int k = 0; k < 8; k++)
      redirect(k, bundle_address(k));
    ticks(24);
    for (int k = 0; k < 8; k++)
      earlier[k] = transfers[k];
    ticks(1024);
    total = 0;
    for (int k = 0; k < 8; k++)
      total = total + int'(transfers[k] - earlier[k]);
    print_figure("bank_bundles_per_cycle", real'(total) / 1024.0, 1'b0);
    strict = 1'b0;
    park(8'hff);
  endtask

  task automatic run_loop();
    int length [8] = '{12, 1, 2, 3, 5, 8, 11, 4};
    logic [31:0] earlier [8];
    real lowest;
    start(256);
    for (int k = 0; k < 8; k++)
      start_loop(k, bundle_address(32 * k + 3), length[k]);
    wait_serving(8'hff);
    ticks(8);
    for (int k = 0; k < 8; k++)
      earlier[k] = transfers[k];
    ticks(256);
    lowest = 8.0;
    for (int k = 0; k < 8; k++)
      if (real'(transfers[k] - earlier[k]) / 256.0 < lowest)
        lowest = real'(transfers[k] - earlier[k]) / 256.0;
    print_figure("loop_bundles_per_cycle", lowest, 1'b0);
    park(8'hff);
  endtask

  // each round sends the eight cores to eight banks in one cycle, and no
  // bank ever sees two requests
  task automatic run_latency();
    start(704);
    stats_clear = 1'b1;
    strict = 1'b1;
    for (int round = 0; round < 8; round++) begin
      for (int k = 0; k < 8; k++)
        redirect(k, bundle_address(64 * round + 8 * k + (k + round) % 8));
      ticks(20);
    end

    for (int k = 0; k < 8; k++)
      redirect(k, last_transfer_pc[k] - 32'(16 * ((3 * k) % 12)));
    ticks(12);
    for (int k = 0; k < 8; k++)
      redirect(k, bundle_address(512 + 8 * k + (k + 3) % 8));
    ticks(20);
    for (int k = 0; k < 8; k++)
      redirect(k, last_transfer_pc[k] - 32'(16 * (11 - k)));
    ticks(12);
    for (int k = 0; k < 8; k++)
      redirect(k, 32'h0001_0000 + 32'(k * 16));
    ticks(4);
    for (int k = 0; k < 8; k++)
      redirect(k, bundle_address(576 + 8 * k + (k + 5) % 8));
    ticks(20);
    strict = 1'b0;
    print_figure("redirect_bank_cycles", real'(worst_bank_latency), 1'b1);
    print_figure("redirect_loop_cycles", real'(worst_loop_latency), 1'b1);
    park(8'hff);
  endtask

  task automatic conflict_pair(input int winner, input int loser, input int bank);
    redirect(winner, bundle_address(8 * 40 + bank));
    redirect(loser, bundle_address(8 * 90 + bank));
    ticks(24);
    if (last_latency[winner] != 8 || last_latency[loser] != 14)
      bench_fail($sformatf("cores %0d and %0d meeting at bank %0d took %0d and %0d cycles, expected 8 and 14",
                           winner, loser, bank, last_latency[winner], last_latency[loser]));
    park((8'h1 << winner) | (8'h1 << loser));
    ticks(60);
  endtask

  task automatic conflict_pattern(input int start_bundle [8], input int length);
    for (int k = 0; k < 8; k++)
      if (start_bundle[k] >= 0)
        redirect(k, bundle_address(start_bundle[k]));
    ticks(length);
    park(8'hff);
    ticks(60);
  endtask

  // the early cores meet at the bank in one cycle and the others six cycles
  // later, at the replay; after the winner the grants follow the denied list
  // one every six cycles, and a first bundle comes four cycles after its grant
  task automatic meet_at_bank(input int bank, input logic [7:0] early, input int winner);
    int slot [8];
    int next;
    int expected;
    slot[winner] = 0;
    next = 1;
    for (int k = 0; k < 8; k++) begin
      if (early[k] && k != winner) begin
        slot[k] = next;
        next = next + 1;
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (!early[k]) begin
        slot[k] = next;
        next = next + 1;
      end
    end

    for (int k = 0; k < 8; k++)
      if (early[k])
        redirect(k, bundle_address(8 * (20 + 9 * k) + bank));
    ticks(6);
    for (int k = 0; k < 8; k++)
      if (!early[k])
        redirect(k, bundle_address(8 * (20 + 9 * k) + bank));
    ticks(56);

    for (int k = 0; k < 8; k++) begin
      expected = early[k] ? 8 + 6 * slot[k] : 2 + 6 * slot[k];
      if (last_latency[k] != expected)
        bench_fail($sformatf("core %0d at bank %0d (early %b, first %0d) took %0d cycles, expected %0d",
                             k, bank, early, winner, last_latency[k], expected));
    end
    park(8'hff);
    ticks(10);
  endtask

  // core c + 2 is denied behind core c + 1 and redirected, so it misses its
  // replay and leaves the list; its next bundle meets core c one cycle later,
  // where fixed priority from core c decides
  task automatic replay_missed(input int bank);
    int first;
    int middle;
    int last;
    first = bank;
    middle = (bank + 1) % 8;
    last = (bank + 2) % 8;
    configure(16'h0000, 1'b1, 3'(first), 8'h00);
    redirect(middle, bundle_address(8 * 30 + bank));
    redirect(last, bundle_address(8 * 40 + bank));
    ticks(6);
    redirect(last, bundle_address(8 * 50 + (bank + 7) % 8));
    tick();
    redirect(first, bundle_address(8 * 60 + bank));
    ticks(20);
    if (last_latency[first] != 8 || last_latency[middle] != 8 || last_latency[last] != 8)
      bench_fail($sformatf("cores %0d, %0d and %0d at bank %0d took %0d, %0d and %0d cycles, expected 8 each",
                           first, middle, last, bank, last_latency[first], last_latency[middle],
                           last_latency[last]));
    park(8'hff);
    ticks(10);
  endtask

  // two listed cores request in one cycle, and only the older is granted. A
  // redirect to the last bundle of the window sends one request, to bank 7.
  task automatic listed_pair(input int older, input int younger, input int winner);
    logic [31:0] last_bundle;
    last_bundle = {bench_base[15:0], 16'hfff0};
    redirect(older, last_bundle);
    redirect(winner, last_bundle);
    ticks(2);
    redirect(winner, last_bundle);
    redirect(younger, last_bundle);
    ticks(4);
    redirect(younger, last_bundle);
    ticks(24);
    if (last_latency[older] != 14 || last_latency[younger] != 14)
      bench_fail($sformatf("listed cores %0d and %0d behind core %0d took %0d and %0d cycles, expected 14 each",
                           older, younger, winner, last_latency[older], last_latency[younger]));
  endtask

  task automatic run_conflict();
    int pattern [7][8] = '{
      '{0, 2, 65, 131, 193, 258, -1, -1},
      '{2, 65, 131, 193, 258, -1, -1, 0},
      '{0, 64, 129, -1, -1, -1, -1, -1},
      '{-1, -1, -1, -1, -1, 0, 64, 129},
      '{0, 0, 0, 0, 0, 0, 0, 0},
      '{0, 8, 16, 24, 32, 40, 48, 56},
      '{17, 300, 95, 441, 7, 222, 160, 33}
    };
    start(1024);
    stats_clear = 1'b1;

    // rotating priority starts after core 0
    conflict_pair(3, 0, 5);

    for (int mode = 0; mode < 2; mode++) begin
      if (mode == 1) begin
        configure(16'h0000, 1'b1, 3'd3, 8'hff);
        ticks(40);
        conflict_pair(4, 1, 2);
        conflict_pair(6, 2, 7);
        conflict_pair(3, 2, 0);
      end
      for (int p = 0; p < 7; p++)
        conflict_pattern(pattern[p], 160);
    end
    print_figure("worst_core_wait_cycles", real'(worst_gap), 1'b1);

    // eight cores at each bank, rotating from reset and fixed from each core,
    // with the loop buffers empty or disabled so that every target misses
    for (int bank = 0; bank < 8; bank++) begin
      reset_block(2);
      meet_at_bank(bank, 8'hff, 1);
    end
    for (int first = 0; first < 8; first++) begin
      configure(16'h0000, 1'b1, 3'(first), 8'h00);
      for (int bank = 0; bank < 8; bank++)
        meet_at_bank(bank, 8'hff, first);
    end

    // cores listed at the replay of earlier ones
    configure(16'h0000, 1'b1, 3'd0, 8'h00);
    for (int bank = 0; bank < 8; bank++)
      meet_at_bank(bank, 8'h07, 0);
    configure(16'h0000, 1'b1, 3'd5, 8'h00);
    for (int bank = 0; bank < 8; bank++)
      meet_at_bank(bank, 8'he0, 5);

    for (int bank = 0; bank < 8; bank++)
      replay_missed(bank);

    // every ordered pair of listed cores
    send_code(4095, 1, 2);
    for (int winner = 0; winner < 3; winner++) begin
      configure(16'h0000, 1'b1, 3'(winner), 8'h00);
      for (int older = 0; older < 8; older++) begin
        for (int younger = 0; younger < 8; younger++) begin
          int spare;
          spare = 0;
          while (spare == older || spare == younger)
            spare = spare + 1;
          if (older != younger && spare == winner)
            listed_pair(older, younger, winner);
        end
      end
    end
  endtask

  task automatic run_fill();
    int earlier;
    logic [31:0] header_cycle;
    int span;
    start(1024);

    // reload beside streaming cores, then read every written bundle
    for (int k = 0; k < 8; k++) begin
      ready_percent[k] = 40 + 8 * k;
      redirect(k, bundle_address(k < 4 ? 16 * k : 512 + 40 * k));
    end
    send_code(256, 128, 2);
    send_code(0, 64, 3);
    send_config(16'h0000, 1'b0, 3'd0, 8'hff);
    wait_fill();
    while (cycle < settings_cycle + 3)
      tick();
    read_back(256, 128);
    read_back(0, 64);

    // the fence holds while every bank is busy
    for (int k = 0; k < 8; k++)
      redirect(k, bundle_address(8 * 8 + k));
    ticks(12);
    earlier = settings_seen;
    send_code(768, 16, 4);
    send_config(16'h0000, 1'b0, 3'd0, 8'hff);
    ticks(40);
    if (settings_seen != earlier)
      bench_fail("settings beat taken while its code writes wait behind streaming cores");
    redirect(7, PARK_TARGET);
    wait_settings(earlier, 3);
    redirect(0, bundle_address(768));
    ticks(24);
    park(8'hff);
    read_back(768, 16);

    // the fence waits for a single write at each bank
    for (int bank = 0; bank < 8; bank++) begin
      for (int k = 0; k < 8; k++)
        redirect(k, bundle_address(8 * (8 + 6 * bank) + k));
      ticks(12);
      earlier = settings_seen;
      send_code(832 + bank, 1, 9 + bank);
      send_config(16'h0000, 1'b0, 3'd0, 8'hff);
      ticks(24);
      if (settings_seen != earlier)
        bench_fail($sformatf("settings beat taken while a write to bank %0d waits behind streaming cores", bank));
      park(8'hff);
      wait_settings(earlier, 4);
    end
    read_back(832, 8);

    // a configuration header with tlast sets no fence
    for (int k = 0; k < 8; k++)
      redirect(k, bundle_address(8 * 8 + k));
    ticks(12);
    send_code(800, 1, 8);
    ticks(12);
    push_beat(128'd2, 1'b1, 1'b1, 1'b0);
    send_code(804, 1, 8);
    ticks(8);
    if (queue_head != queue_tail)
      bench_fail("a configuration header with tlast held back the next packet");
    park(8'hff);
    configure(16'h0000, 1'b0, 3'd0, 8'hff);
    read_back(800, 8);

    // new code at an unchanged base after the loop buffer held the old
    redirect(0, bundle_address(16));
    limit_transfers(0, 4);
    ticks(30);
    earlier = settings_seen;
    send_code(16, 32, 5);
    send_config(16'h0000, 1'b0, 3'd0, 8'hff);
    wait_settings(earlier, 5);
    limit_transfers(0, 6);
    ticks(12);
    transfer_limit[0] = -1;
    redirect(0, bundle_address(21));
    limit_transfers(0, 3);
    ticks(14);
    transfer_limit[0] = -1;
    redirect(0, bundle_address(16));
    ticks(20);
    park(8'h01);

    // redirects at T+2 use the old configuration, at T+3 the new one
    for (int step = 0; step < 2; step++) begin
      logic [15:0] old_base;
      logic [15:0] new_base;
      logic [7:0] early;
      old_base = bench_base[15:0];
      new_base = (step == 0) ? 16'h0001 : 16'h0000;
      early = (step == 0) ? 8'h55 : 8'haa;
      set_ready(0);
      earlier = settings_seen;
      send_config(new_base, 1'b0, 3'd0, 8'hff);
      wait_settings(earlier, 2);
      for (int k = 0; k < 8; k++)
        if (early[k])
          redirect(k, {(k % 4 < 2) ? old_base : new_base, 16'(16 * (64 * step + 8 * k + (k < 4 ? 0 : 2)))});
      tick();
      for (int k = 0; k < 8; k++)
        if (!early[k])
          redirect(k, {(k % 4 < 2) ? new_base : old_base, 16'(16 * (64 * step + 8 * k + (k < 4 ? 5 : 7)))});
      bench_base = {16'h0, new_base};
      ticks(9);
      park(8'hff);
    end

    // a loop hit at T+2 is served, then left for the banks
    for (int k = 0; k < 8; k++) begin
      redirect(k, bundle_address(100 + 9 * k));
      limit_transfers(k, 6);
    end
    ticks(20);
    earlier = settings_seen;
    send_config(16'h0000, 1'b0, 3'd0, 8'hff);
    wait_settings(earlier, 2);
    for (int k = 0; k < 4; k++) begin
      transfer_limit[k] = -1;
      bundle_ready[k] = 1'b1;
      redirect(k, bundle_address(100 + 9 * k + 2));
    end
    tick();
    for (int k = 4; k < 8; k++) begin
      transfer_limit[k] = -1;
      bundle_ready[k] = 1'b1;
      redirect(k, bundle_address(100 + 9 * k + 2));
    end
    ticks(30);
    park(8'hff);

    // a configuration header with tlast, extra beats and an unknown type
    push_beat(128'h0000_0000_0000_0000_0000_0000_00ff_0002, 1'b1, 1'b1, 1'b0);
    send_code(900, 4, 6);
    push_beat(128'd2, 1'b0, 1'b1, 1'b0);
    push_beat(settings_word(16'h0000, 1'b0, 3'd0, 8'hff), 1'b0, 1'b0, 1'b1);
    push_beat(settings_word(16'h0005, 1'b1, 3'd1, 8'h00), 1'b1, 1'b0, 1'b0);
    push_beat(code_header(900) | 128'h3, 1'b0, 1'b1, 1'b0);
    push_beat(code_word(900, 7), 1'b0, 1'b0, 1'b0);
    push_beat(code_word(901, 7), 1'b1, 1'b0, 1'b0);
    push_beat(code_header(910) | 128'h1, 1'b1, 1'b1, 1'b0);
    send_code(920, 3, 6);
    queue_last[(queue_tail - 1) % FILL_SLOTS] = 1'b0;
    send_code(930, 2, 6);
    send_config(16'h0000, 1'b0, 3'd0, 8'hff);
    wait_fill();
    ticks(6);
    redirect(0, bundle_address(900));
    redirect(1, bundle_address(907));
    redirect(2, bundle_address(918));
    redirect(3, bundle_address(928));
    ticks(24);
    park(8'hff);

    // a second write reaches its bank in the cycle the first is written
    for (int offset = -1; offset < 23; offset++)
      write_at_release(offset, 32 + 2 * offset);

    // a whole reload with every core idle streams at one beat a cycle
    earlier = queue_tail;
    send_code(0, 4096, 80);
    while (queue_head == earlier)
      tick();
    header_cycle = fire_cycle;
    wait_fill();
    span = int'(fire_cycle - header_cycle);
    $display("fill rate: 4096 data beats in %0d cycles after the header", span);
    if (span != 4096)
      bench_fail($sformatf("4096 data beats took %0d cycles with no core requesting", span));
    configure(16'h0000, 1'b0, 3'd0, 8'hff);
    read_back(3968, 128);
  endtask

  task automatic run_reset();
    int earlier;
    start(512);

    // one-cycle reset in mid-traffic
    configure(16'h0000, 1'b1, 3'd5, 8'h0f);
    for (int k = 0; k < 4; k++)
      start_loop(k, bundle_address(40 * k + 1), 3 + k);
    for (int k = 4; k < 8; k++) begin
      ready_percent[k] = 70;
      redirect(k, bundle_address(40 * k + 5));
    end
    send_code(400, 40, 9);
    ticks(40);
    rst_n = 1'b0;
    tick();
    rst_n = 1'b1;
    for (int k = 0; k < 8; k++) begin
      loop_on[k] = 1'b0;
      ready_percent[k] = 100;
    end
    ticks(3);
    for (int k = 0; k < 4; k++)
      redirect(k, loop_first[k] + 32'd16);
    for (int k = 4; k < 8; k++)
      redirect(k, last_transfer_pc[k]);
    ticks(30);
    park(8'hff);
    wait_fill();
    for (int k = 0; k < 8; k++)
      start_loop(k, bundle_address(40 * k + 1), 2 + k);
    wait_serving(8'hff);
    ticks(20);
    park(8'hff);

    // reset in mid-packet with the beat held; the rest must not read as a header
    configure(16'h0003, 1'b0, 3'd0, 8'hff);
    for (int k = 0; k < 8; k++)
      redirect(k, bundle_address(10 + 11 * k));
    push_beat(code_header(300), 1'b0, 1'b1, 1'b0);
    for (int i = 0; i < 20; i++) begin
      if (i < 10)
        push_beat(code_word(300 + i, 10), 1'b0, 1'b0, 1'b0);
      else if (i % 2 == 0)
        push_beat(128'h2, 1'b0, 1'b0, 1'b0);
      else
        push_beat(settings_word(16'h0007, 1'b1, 3'd2, 8'h00), i == 19, 1'b0, 1'b0);
    end
    earlier = queue_tail - 10;
    while (queue_head < earlier)
      tick();
    rst_n = 1'b0;
    ticks(5);
    rst_n = 1'b1;
    bench_base = 0;
    ticks(2);
    redirect(1, bundle_address(200));
    tick();
    if (fill_tvalid !== 1'b1 || fill_tready !== 1'b1)
      bench_fail("held fill beat not taken in the first cycle after reset");
    wait_fill();
    for (int k = 2; k < 8; k++)
      redirect(k, bundle_address(300 + 2 * k));
    ticks(30);
    park(8'hfc);

    // a redirect and a header in the first cycle after reset
    rst_n = 1'b0;
    ticks(4);
    send_code(600, 8, 11);
    send_config(16'h0000, 1'b0, 3'd0, 8'hff);
    rst_n = 1'b1;
    ticks(3);
    for (int k = 0; k < 6; k++)
      redirect(k, bundle_address(20 * k + k % 8));
    redirect(6, PARK_TARGET);
    redirect(7, PARK_TARGET);
    tick();
    if (fire_cycle != cycle - 1)
      bench_fail("fill header not taken in the first cycle after reset");
    wait_fill();
    ticks(20);
    for (int k = 0; k < 8; k++)
      redirect(k, bundle_address(600 + k));
    ticks(24);
    park(8'hff);

    // a write held behind streams when reset takes effect is lost
    send_code(4032, 64, 13);
    configure(16'h0000, 1'b0, 3'd0, 8'hff);
    for (int bank = 0; bank < 8; bank++)
      write_lost_in_reset(bank);
  endtask

  task automatic run_range();
    start(128);
    send_code(4088, 8, 1);
    configure(16'h0000, 1'b0, 3'd0, 8'hff);

    // out-of-range targets, some held with ready low
    redirect(0, 32'h0001_0000);
    redirect(1, 32'hffff_fff8);
    redirect(2, 32'h8000_0040);
    redirect(3, 32'h0000_004c);
    redirect(4, 32'h0002_1234);
    redirect(5, 32'h7fff_fff0);
    redirect(6, 32'h0000_0103);
    redirect(7, 32'hffff_0000);
    for (int k = 0; k < 8; k += 2)
      ready_percent[k] = 0;
    ticks(8);
    set_ready(100);
    ticks(20);
    park(8'hff);

    // the end of the window
    redirect(0, 32'h0000_ff80);
    redirect(1, 32'h0000_ffe0);
    wait_idle(8'h03);

    // a loop at the end of the window
    redirect(1, 32'h0000_ffe0);
    ticks(9);
    redirect(1, 32'h0001_0000);
    ticks(4);
    redirect(1, 32'h0000_ffe0);
    ticks(7);
    configure(16'h0000, 1'b0, 3'd0, 8'hff);
    wait_idle(8'h02);
    redirect(1, 32'h0000_fff0);
    wait_idle(8'h02);

    // a base change under a bank stream, a served loop and a full window
    redirect(4, 32'h0000_0200);
    start_loop(5, 32'h0000_0300, 5);
    redirect(6, 32'h0000_0400);
    ready_percent[6] = 0;
    wait_serving(8'h20);
    ticks(3);

    // other windows
    configure(16'habcd, 1'b0, 3'd0, 8'hff);
    loop_on[5] = 1'b0;
    ready_percent[6] = 100;
    wait_idle(8'h70);
    redirect(0, 32'habcd_0040);
    redirect(1, 32'habcd_fff0);
    redirect(2, 32'h0000_0040);
    redirect(3, 32'habcd_ffe0);
    ticks(12);
    redirect(3, 32'habcd_ffe0);
    ticks(10);
    park(8'hff);
    configure(16'hffff, 1'b0, 3'd0, 8'hff);
    redirect(0, 32'hffff_ffc0);
    redirect(1, 32'h0000_0000);
    wait_idle(8'h03);
    configure(16'h0000, 1'b0, 3'd0, 8'hff);
    redirect(0, 32'h0000_0040);
    ticks(16);
    park(8'hff);
  endtask

  task automatic run_ready();
    int percent [8] = '{10, 30, 50, 70, 90, 100, 20, 60};
    start(1024);
    for (int phase = 0; phase < 4; phase++) begin
      for (int k = 0; k < 8; k++) begin
        ready_percent[k] = percent[(k + phase) % 8];
        redirect(k, bundle_address(random_below(900)));
      end
      ticks(150);
      set_ready(0);
      ticks(40);
      for (int k = 0; k < 8; k++)
        if (k % 2 == phase % 2)
          redirect(k, bundle_address(random_below(900)));
      ticks(30);
      set_ready(100);
      ticks(40);
    end
    for (int k = 0; k < 8; k++) begin
      ready_percent[k] = 50;
      redirect(k, bundle_address(8 * k));
    end
    ticks(200);
    park(8'hff);
  endtask

  task automatic run_redirect();
    logic [31:0] head [8];
    int depth;
    int streamed;
    start(640);

    // redirects every cycle and two apart while responses are in flight
    for (int spacing = 1; spacing <= 3; spacing++) begin
      for (int k = 0; k < 8; k++) begin
        head[k] = bundle_address(50 * k + 7 * spacing);
        redirect(k, head[k]);
        limit_transfers(k, 16);
      end
      ticks(40);
      for (int step = 0; step < 8; step++) begin
        for (int k = 0; k < 8; k++) begin
          transfer_limit[k] = -1;
          if ((step + k) % 2 == 0)
            redirect(k, head[k] + 32'(16 * (4 + (step + k) % 12)));
          else
            redirect(k, bundle_address(400 + 13 * step + k));
        end
        ticks(spacing);
      end
      ticks(30);
      park(8'hff);
    end

    // a redirect in a cycle with a handshake is void
    for (int k = 0; k < 8; k++)
      start_loop(k, bundle_address(60 * k + 2), 4);
    wait_serving(8'hff);
    ticks(20);
    park(8'hff);

    // redirects with a full prefetch buffer
    for (int target_kind = 0; target_kind < 2; target_kind++) begin
      for (int k = 0; k < 8; k++) begin
        redirect(k, bundle_address(30 * k + 1));
        limit_transfers(k, 6);
      end
      ticks(24);
      for (int k = 0; k < 8; k++)
        limit_transfers(k, 2);
      ticks(3);
      for (int k = 0; k < 8; k++) begin
        transfer_limit[k] = -1;
        bundle_ready[k] = 1'b1;
        if (target_kind == 0)
          redirect(k, bundle_address(30 * k + 3));
        else
          redirect(k, bundle_address(30 * k + 20));
      end
      ticks(20);
      park(8'hff);
    end

    // loop-buffer depth and runs
    depth = model.LB_DEPTH;
    streamed = depth + 4;
    for (int k = 0; k < 8; k++) begin
      head[k] = bundle_address(40 * k + 5 + k);
      redirect(k, head[k]);
      limit_transfers(k, streamed);
    end
    ticks(streamed + 20);
    for (int k = 0; k < 8; k++) begin
      transfer_limit[k] = -1;
      redirect(k, head[k] + 32'(16 * (streamed - depth)));
    end
    ticks(20);
    for (int k = 0; k < 8; k++)
      redirect(k, head[k] + 32'(16 * (streamed - depth + 2 + k % 4)));
    ticks(10);
    for (int k = 0; k < 8; k++)
      redirect(k, head[k] + 32'(16 * (streamed - depth - 1)));
    ticks(4);
    for (int k = 0; k < 8; k++)
      limit_transfers(k, 3);
    ticks(20);
    for (int k = 0; k < 8; k++) begin
      transfer_limit[k] = -1;
      redirect(k, head[k] + 32'(16 * (streamed - 3)));
    end
    ticks(10);
    for (int k = 0; k < 8; k++)
      redirect(k, head[k] + 32'(16 * (streamed - depth)));
    ticks(12);
    for (int k = 0; k < 8; k++)
      redirect(k, head[k] + 32'(16 * (streamed - depth + 1)));
    ticks(12);
    park(8'hff);
  endtask

  task automatic run_lbdisable();
    int length [8] = '{3, 6, 1, 12, 5, 2, 9, 4};
    start(512);

    // one core alone, so its return to the banks is conflict-free
    for (int k = 0; k < 8; k++) begin
      start_loop(k, bundle_address(50 * k + 3), length[k]);
      wait_serving(8'h1 << k);
      strict = 1'b1;
      ticks(5 + k);
      configure(16'h0000, 1'b0, 3'd0, 8'hff & ~(8'h1 << k));
      ticks(30);
      strict = 1'b0;
      park(8'h1 << k);
      configure(16'h0000, 1'b0, 3'd0, 8'hff);
    end

    // every core looping
    for (int k = 0; k < 8; k++)
      start_loop(k, bundle_address(50 * k + 3), length[k]);
    wait_serving(8'hff);
    for (int k = 0; k < 8; k++) begin
      if (k >= 4)
        ready_percent[k] = 70;
      ticks(3 + k);
      configure(16'h0000, 1'b0, 3'd0, 8'hff & ~(8'h1 << k));
      ticks(40);
    end
    configure(16'h0000, 1'b0, 3'd0, 8'hff);
    ticks(40);
    park(8'hff);
  endtask

  // one draw a statement, so that every simulator draws in the same order
  task automatic random_core_step(input int k);
    int choice;
    int first;
    int length;
    if (!chance(3))
      return;
    choice = random_below(100);
    loop_on[k] = 1'b0;
    if (choice < 40) begin
      redirect(k, last_transfer_pc[k] - 32'(16 * random_below(14)));
    end else if (choice < 75) begin
      redirect(k, bundle_address(random_below(512)));
    end else if (choice < 85) begin
      first = random_below(500);
      length = 1 + random_below(13);
      start_loop(k, bundle_address(first), length);
    end else if (choice < 90) begin
      first = 1 + random_below(65535);
      length = random_below(65536);
      redirect(k, {bench_base[15:0] ^ 16'(first), 16'(length)});
    end else if (choice < 95) begin
      redirect(k, bundle_address(4080 + random_below(16)));
    end else begin
      ready_percent[k] = random_below(101);
    end
  endtask

  task automatic run_random();
    int first;
    int length;
    logic fixed;
    logic [7:0] enable;
    int generation;
    int reset_at;
    int rebase_at;
    generation = 20;
    start(512);
    send_code(4080, 16, 1);
    wait_fill();
    reset_at = 800 + random_below(1000);
    rebase_at = 1900 + random_below(600);
    for (int k = 0; k < 8; k++)
      ready_percent[k] = 30 + random_below(71);
    fill_gap_percent = 20;

    for (int step = 0; step < 3000; step++) begin
      for (int k = 0; k < 8; k++)
        random_core_step(k);
      if (queue_head == queue_tail && chance(2)) begin
        first = random_below(600);
        length = 1 + random_below(8);
        send_code(first, length, generation);
        generation = generation + 1;
        if (chance(60)) begin
          fixed = chance(30);
          first = random_below(8);
          enable = chance(70) ? 8'hff : 8'(random32());
          send_config(bench_base[15:0], fixed, 3'(first), enable);
        end
      end
      if (step == reset_at) begin
        rst_n = 1'b0;
        ticks(1 + random_below(4));
        rst_n = 1'b1;
        bench_base = 0;
        loop_on = '0;
      end
      if (step == rebase_at) begin
        wait_fill();
        park(8'hff);
        configure((16'(random32()) | 16'h0100) & 16'h7fff, 1'b0, 3'd0, 8'hff);
        for (int k = 0; k < 8; k++)
          ready_percent[k] = 30 + random_below(71);
      end
      tick();
    end
    fill_gap_percent = 0;
    send_config(bench_base[15:0], 1'b0, 3'd0, 8'hff);
    wait_fill();
    park(8'hff);
    read_back(0, 608);
  endtask

  initial begin
    for (int k = 0; k < 8; k++) begin
      ready_percent[k] = 100;
      transfer_limit[k] = -1;
      transfer_base[k] = 0;
      loop_first[k] = 0;
      loop_exit[k] = 0;
      last_transfer_pc[k] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      rng = rng ^ (32'(seed) * 32'h9e37_79b9);
    if (rng == 0)
      rng = 32'h1;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": begin watchdog_cycles = 4000; run_workload(); end
      "loop": begin watchdog_cycles = 2000; run_loop(); end
      "latency": begin watchdog_cycles = 3000; run_latency(); end
      "conflict": begin watchdog_cycles = 20000; run_conflict(); end
      "fill": begin watchdog_cycles = 10000; run_fill(); end
      "reset": begin watchdog_cycles = 4000; run_reset(); end
      "range": begin watchdog_cycles = 3000; run_range(); end
      "ready": begin watchdog_cycles = 4000; run_ready(); end
      "redirect": begin watchdog_cycles = 3000; run_redirect(); end
      "lbdisable": begin watchdog_cycles = 3000; run_lbdisable(); end
      "random": begin watchdog_cycles = 6000; run_random(); end
      default: bench_fail($sformatf("no run named %s", test_name));
    endcase
    ticks(16);
    finish_run();
  end

endmodule
