module ispm_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   req_in_valid,
  input  logic [71:0]  req_in_index,
  input  logic         fill_in_valid,
  input  logic [8:0]   fill_in_index,
  input  logic [127:0] fill_in_data,
  output logic         fill_credit_return,
  input  logic         cfg_arb_fixed,
  input  logic [2:0]   cfg_arb_first,
  output logic         rsp_out_valid,
  output logic [2:0]   rsp_out_core,
  output logic [127:0] rsp_out_data
);

  logic [7:0]   request_valid;
  logic [8:0]   request_index [8];

  logic [7:0]   grant;
  logic         grant_valid;
  logic         fill_grant;
  logic         fill_pending;
  logic         head_valid;
  logic [8:0]   head_index;
  logic [127:0] head_data;
  logic [8:0]   read_index;
  logic         read_low;
  logic [2:0]   grant_core;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic         sram_ce_low;
  logic         sram_ce_high;
  logic [127:0] rdata_low;
  logic [127:0] rdata_high;

  logic         read_valid;
  logic [2:0]   read_core;
  logic         read_high;
  logic         read_clk;

  // request capture, cycle 3
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= '0;
    else
      request_valid <= req_in_valid;
  end

  always_ff @(posedge clk) begin
    for (int core = 0; core < 8; core++)
      request_index[core] <= req_in_index[9 * core +: 9];
  end

  // grant, cycle 4
  // fill writes are held off in reset cycles, so that a write still buffered
  // when reset takes effect is lost as a whole
  assign fill_pending = head_valid & rst_n;

  ispm_bank_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .request        (request_valid),
    .fill_request   (fill_pending),
    .next_arb_fixed (cfg_arb_fixed),
    .next_arb_first (cfg_arb_first),
    .grant          (grant),
    .grant_valid    (grant_valid),
    .fill_grant     (fill_grant)
  );

  ispm_fill_buffer u_fill_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .fill_in_valid      (fill_in_valid),
    .fill_in_index      (fill_in_index),
    .fill_in_data       (fill_in_data),
    .write_grant        (fill_grant),
    .head_valid         (head_valid),
    .head_index         (head_index),
    .head_data          (head_data),
    .fill_credit_return (fill_credit_return)
  );

  // address launch, cycle 4
  // grant and fill_grant are never both set, so the read and write terms
  // are merged with an or instead of a select on grant_valid
  always_comb begin
    read_index = '0;
    read_low   = 1'b0;
    grant_core = '0;
    for (int core = 0; core < 8; core++) begin
      read_index = read_index | ({9{grant[core]}} & request_index[core]);
      read_low   = read_low | (grant[core] & ~request_index[core][8]);
      grant_core = grant_core | ({3{grant[core]}} & 3'(core));
    end
  end

  assign sram_we      = fill_grant;
  assign sram_addr    = read_index[7:0] | ({8{fill_grant}} & head_index[7:0]);
  assign sram_ce_high = read_index[8] | (fill_grant & head_index[8]);
  assign sram_ce_low  = read_low | (fill_grant & ~head_index[8]);

  ispm_sram_256x128 u_sram_low (
    .clk   (clk),
    .ce    (sram_ce_low),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (head_data),
    .rdata (rdata_low)
  );

  ispm_sram_256x128 u_sram_high (
    .clk   (clk),
    .ce    (sram_ce_high),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (head_data),
    .rdata (rdata_high)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_core  <= '0;
    end else begin
      read_valid <= grant_valid;
      read_core  <= grant_core;
    end
  end

  always_ff @(posedge clk)
    read_high <= read_index[8];

  // bank read register, cycle 5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_out_valid <= 1'b0;
      rsp_out_core  <= '0;
    end else begin
      rsp_out_valid <= read_valid;
      rsp_out_core  <= read_core;
    end
  end

  // load only after a read, because the macro output is unknown otherwise
  ispm_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    rsp_out_data <= read_high ? rdata_high : rdata_low;

endmodule
