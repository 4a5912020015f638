module ispm_loop_buffer #(
  parameter int LB_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         record_valid,
  input  logic [11:0]  record_pc,
  input  logic [127:0] record_data,
  input  logic         clear,
  input  logic         lookup,
  input  logic         lookup_enable,
  input  logic [11:0]  lookup_pc,
  output logic         lookup_hit,
  input  logic         serving,
  input  logic         advance,
  output logic [127:0] read_data,
  output logic [11:0]  read_pc
);

  function automatic logic [LB_DEPTH-1:0] rotate(input logic [LB_DEPTH-1:0] position);
    return {position[LB_DEPTH-2:0], position[LB_DEPTH-1]};
  endfunction

  logic                record_valid_q;
  logic [11:0]         record_pc_q;
  logic [127:0]        record_data_q;
  logic [11:0]         last_pc_q;
  logic [LB_DEPTH-1:0] write_q;
  logic [LB_DEPTH-1:0] run_q;
  logic [LB_DEPTH-1:0] head_q;
  logic [LB_DEPTH-1:0] serve_q;
  logic                advance_q;
  logic                wrap_q;

  logic [11:0]         entry_pc [LB_DEPTH];
  logic [127:0]        entry_data [LB_DEPTH];
  logic [LB_DEPTH-1:0] newest;
  logic [LB_DEPTH-1:0] match;
  logic [LB_DEPTH-1:0] serve;
  logic [LB_DEPTH-1:0] select;
  logic                commit;
  logic                consecutive;

  // record stage
  // a transfer is written one cycle late, so that a redirect in the transfer's
  // own cycle cancels it without the redirect pin reaching the buffer
  always_ff @(posedge clk)
    if (!rst_n)
      record_valid_q <= 1'b0;
    else
      record_valid_q <= record_valid;

  always_ff @(posedge clk) begin
    record_pc_q <= record_pc;
    record_data_q <= record_data;
  end

  assign newest = {write_q[0], write_q[LB_DEPTH-1:1]};
  assign commit = record_valid_q & ~lookup & ~clear;
  assign consecutive = |(run_q & newest) & ({1'b0, record_pc_q} == {1'b0, last_pc_q} + 13'd1);

  always_ff @(posedge clk)
    if (commit)
      last_pc_q <= record_pc_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_q <= LB_DEPTH'(1);
      run_q <= '0;
    end else begin
      if (commit)
        write_q <= rotate(write_q);
      if (clear)
        run_q <= '0;
      else if (commit && consecutive)
        run_q <= run_q | write_q;
      else if (commit)
        run_q <= write_q;
    end

  // entries
  for (genvar entry = 0; entry < LB_DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [11:0]  pc_q;
    logic [127:0] data_q;

    ispm_clock_gate u_gate (
      .clk         (clk),
      .enable      (commit & write_q[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      pc_q <= record_pc_q;
      data_q <= record_data_q;
    end

    assign entry_pc[entry] = pc_q;
    assign entry_data[entry] = data_q;
    assign match[entry] = lookup_enable & run_q[entry] & (pc_q == lookup_pc);
  end

  assign lookup_hit = lookup & |match;

  // loop pointers
  // the tail is always the newest entry, because nothing is recorded while a
  // loop is served. advance comes late from bundle_ready, so it is registered
  // with the wrap decision of its cycle, and the serve pointer takes the step
  // one cycle later
  assign serve = advance_q ? (wrap_q ? head_q : rotate(serve_q)) : serve_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      advance_q <= 1'b0;
      wrap_q <= 1'b0;
    end else begin
      advance_q <= advance;
      wrap_q <= |(serve & newest);
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      head_q <= '0;
      serve_q <= '0;
    end else if (lookup) begin
      head_q <= match;
      serve_q <= |(match & newest) ? match : rotate(match);
    end else begin
      serve_q <= serve;
    end

  // read mux
  assign select = lookup ? match : (serve & {LB_DEPTH{serving}});

  always_comb begin
    read_data = '0;
    read_pc = '0;
    for (int entry = 0; entry < LB_DEPTH; entry++) begin
      read_data = read_data | (entry_data[entry] & {128{select[entry]}});
      read_pc = read_pc | (entry_pc[entry] & {12{select[entry]}});
    end
  end

endmodule
