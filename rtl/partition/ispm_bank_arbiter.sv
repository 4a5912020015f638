module ispm_bank_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] request,
  input  logic       fill_request,
  input  logic       next_arb_fixed,
  input  logic [2:0] next_arb_first,
  output logic [7:0] grant,
  output logic       grant_valid,
  output logic       fill_grant
);

  logic [7:0]  listed;
  logic [27:0] pair_older;
  logic [2:0]  replay_count [8];
  logic [7:0]  rotate_mask;
  logic [7:0]  start_mask;

  logic [7:0]  earlier [8];
  logic [7:0]  listed_request;
  logic [7:0]  age_grant;
  logic [7:0]  rotate_mask_next;
  logic [7:0]  fixed_mask_next;
  logic [7:0]  upper_request;
  logic [7:0]  upper_grant;
  logic [7:0]  lower_grant;
  logic [7:0]  priority_grant;
  logic [7:0]  denied;
  logic [7:0]  newly_listed;
  logic [7:0]  replay_due;

  // bit of pair_older that is set when core low is older than core high
  function automatic int pair_index(int low, int high);
    return 7 * low - (low * (low - 1)) / 2 + high - low - 1;
  endfunction

  // age order of every pair
  always_comb begin
    for (int core = 0; core < 8; core++) begin
      for (int other = 0; other < 8; other++) begin
        if (core < other)
          earlier[core][other] = pair_older[pair_index(core, other)];
        else if (core > other)
          earlier[core][other] = ~pair_older[pair_index(other, core)];
        else
          earlier[core][other] = 1'b0;
      end
    end
  end

  // oldest listed requester
  assign listed_request = request & listed;

  always_comb begin
    for (int core = 0; core < 8; core++) begin
      age_grant[core] = listed_request[core];
      for (int other = 0; other < 8; other++) begin
        if (listed_request[other] && earlier[other][core])
          age_grant[core] = 1'b0;
      end
    end
  end

  assign upper_request = request & start_mask;

  // first requester from the start, else from core 0
  always_comb begin
    for (int core = 0; core < 8; core++) begin
      upper_grant[core] = upper_request[core];
      lower_grant[core] = request[core];
      for (int lower = 0; lower < core; lower++) begin
        upper_grant[core] = upper_grant[core] & ~upper_request[lower];
        lower_grant[core] = lower_grant[core] & ~request[lower];
      end
    end
  end

  assign priority_grant = (|upper_request) ? upper_grant : lower_grant;
  assign grant          = (|listed_request) ? age_grant : priority_grant;
  assign grant_valid    = |request;
  assign fill_grant     = fill_request & ~grant_valid;

  // denied list
  assign denied       = request & ~grant;
  assign newly_listed = denied & ~listed;

  always_comb begin
    for (int core = 0; core < 8; core++)
      replay_due[core] = (replay_count[core] == 3'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      listed <= '0;
    else
      listed <= denied | (listed & ~grant & ~(replay_due & ~request));
  end

  // a denial moves the replay cycle 6 cycles on, where the count reads 0
  always_ff @(posedge clk) begin
    for (int core = 0; core < 8; core++) begin
      if (!rst_n)
        replay_count[core] <= 3'd5;
      else if (denied[core])
        replay_count[core] <= 3'd5;
      else if (!replay_due[core])
        replay_count[core] <= replay_count[core] - 3'd1;
    end
  end

  // cores listed in one cycle are ordered by core number
  always_ff @(posedge clk) begin
    for (int low = 0; low < 8; low++) begin
      for (int high = low + 1; high < 8; high++) begin
        if (!rst_n)
          pair_older[pair_index(low, high)] <= 1'b1;
        else if (newly_listed[low] || newly_listed[high])
          pair_older[pair_index(low, high)] <= newly_listed[high];
      end
    end
  end

  // start of the next search
  always_comb begin
    for (int core = 0; core < 8; core++) begin
      rotate_mask_next[core] = 1'b0;
      for (int lower = 0; lower < core; lower++)
        rotate_mask_next[core] = rotate_mask_next[core] | grant[lower];
      fixed_mask_next[core] = (3'(core) >= next_arb_first);
    end
    if (!grant_valid)
      rotate_mask_next = rotate_mask;
  end

  // the mode and first core come from the pins, so that a configuration
  // is in force in the cycle after it is at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      // core 0 counts as the core granted last
      rotate_mask <= 8'b1111_1110;
      start_mask  <= 8'b1111_1110;
    end else begin
      rotate_mask <= rotate_mask_next;
      start_mask  <= next_arb_fixed ? fixed_mask_next : rotate_mask_next;
    end
  end

endmodule
