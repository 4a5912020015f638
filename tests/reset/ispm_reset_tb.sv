`timescale 1ns/1ps

module ispm_reset_tb;

  localparam real PERIOD_NS = 1.176;
  localparam int RESET_DELAY = 3;
  localparam int IDLE_CYCLES = 64;
  localparam int REDIRECT_CYCLES = 64;
  localparam int REPORT_LIMIT = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // data inputs are unknown whenever their valid is low, so that no control
  // state can come to depend on them
  logic [7:0] redirect_valid = '0;
  logic [7:0][31:0] redirect_target = 'x;
  logic [7:0] bundle_ready = '1;
  wire [7:0] bundle_valid;
  wire [7:0][127:0] bundle_data;
  wire [7:0][31:0] bundle_pc;
  wire [7:0] bundle_error;

  logic fill_tvalid = 1'b0;
  logic [127:0] fill_tdata = 'x;
  logic fill_tlast = 'x;
  logic fill_tuser = 'x;
  wire fill_tready;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = 'x;
  wire [15:0] scan_out;

  // one cycle of rst_n low is the shortest reset the block takes
  int reset_cycles = 1;
  int cycle = 0;
  int checked = 0;
  int unknown = 0;
  int presented [8];
  int silent = 0;

  ispm_top u_dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .fetch0_redirect_valid  (redirect_valid[0]),
    .fetch0_redirect_target (redirect_target[0]),
    .fetch0_bundle_ready    (bundle_ready[0]),
    .fetch0_bundle_valid    (bundle_valid[0]),
    .fetch0_bundle_data     (bundle_data[0]),
    .fetch0_bundle_pc       (bundle_pc[0]),
    .fetch0_bundle_error    (bundle_error[0]),
    .fetch1_redirect_valid  (redirect_valid[1]),
    .fetch1_redirect_target (redirect_target[1]),
    .fetch1_bundle_ready    (bundle_ready[1]),
    .fetch1_bundle_valid    (bundle_valid[1]),
    .fetch1_bundle_data     (bundle_data[1]),
    .fetch1_bundle_pc       (bundle_pc[1]),
    .fetch1_bundle_error    (bundle_error[1]),
    .fetch2_redirect_valid  (redirect_valid[2]),
    .fetch2_redirect_target (redirect_target[2]),
    .fetch2_bundle_ready    (bundle_ready[2]),
    .fetch2_bundle_valid    (bundle_valid[2]),
    .fetch2_bundle_data     (bundle_data[2]),
    .fetch2_bundle_pc       (bundle_pc[2]),
    .fetch2_bundle_error    (bundle_error[2]),
    .fetch3_redirect_valid  (redirect_valid[3]),
    .fetch3_redirect_target (redirect_target[3]),
    .fetch3_bundle_ready    (bundle_ready[3]),
    .fetch3_bundle_valid    (bundle_valid[3]),
    .fetch3_bundle_data     (bundle_data[3]),
    .fetch3_bundle_pc       (bundle_pc[3]),
    .fetch3_bundle_error    (bundle_error[3]),
    .fetch4_redirect_valid  (redirect_valid[4]),
    .fetch4_redirect_target (redirect_target[4]),
    .fetch4_bundle_ready    (bundle_ready[4]),
    .fetch4_bundle_valid    (bundle_valid[4]),
    .fetch4_bundle_data     (bundle_data[4]),
    .fetch4_bundle_pc       (bundle_pc[4]),
    .fetch4_bundle_error    (bundle_error[4]),
    .fetch5_redirect_valid  (redirect_valid[5]),
    .fetch5_redirect_target (redirect_target[5]),
    .fetch5_bundle_ready    (bundle_ready[5]),
    .fetch5_bundle_valid    (bundle_valid[5]),
    .fetch5_bundle_data     (bundle_data[5]),
    .fetch5_bundle_pc       (bundle_pc[5]),
    .fetch5_bundle_error    (bundle_error[5]),
    .fetch6_redirect_valid  (redirect_valid[6]),
    .fetch6_redirect_target (redirect_target[6]),
    .fetch6_bundle_ready    (bundle_ready[6]),
    .fetch6_bundle_valid    (bundle_valid[6]),
    .fetch6_bundle_data     (bundle_data[6]),
    .fetch6_bundle_pc       (bundle_pc[6]),
    .fetch6_bundle_error    (bundle_error[6]),
    .fetch7_redirect_valid  (redirect_valid[7]),
    .fetch7_redirect_target (redirect_target[7]),
    .fetch7_bundle_ready    (bundle_ready[7]),
    .fetch7_bundle_valid    (bundle_valid[7]),
    .fetch7_bundle_data     (bundle_data[7]),
    .fetch7_bundle_pc       (bundle_pc[7]),
    .fetch7_bundle_error    (bundle_error[7]),
    .fill_tvalid            (fill_tvalid),
    .fill_tdata             (fill_tdata),
    .fill_tlast             (fill_tlast),
    .fill_tuser             (fill_tuser),
    .fill_tready            (fill_tready),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (scan_out)
  );

  // control outputs of every partition, by the partition's own port names so
  // that a netlist of the top serves as well as its RTL
  wire [7:0] req_out_valid = {
    u_dut.u_partition7.req_out_valid,
    u_dut.u_partition6.req_out_valid,
    u_dut.u_partition5.req_out_valid,
    u_dut.u_partition4.req_out_valid,
    u_dut.u_partition3.req_out_valid,
    u_dut.u_partition2.req_out_valid,
    u_dut.u_partition1.req_out_valid,
    u_dut.u_partition0.req_out_valid
  };
  wire [7:0] rsp_out_valid = {
    u_dut.u_partition7.rsp_out_valid,
    u_dut.u_partition6.rsp_out_valid,
    u_dut.u_partition5.rsp_out_valid,
    u_dut.u_partition4.rsp_out_valid,
    u_dut.u_partition3.rsp_out_valid,
    u_dut.u_partition2.rsp_out_valid,
    u_dut.u_partition1.rsp_out_valid,
    u_dut.u_partition0.rsp_out_valid
  };
  wire [7:0] fill_credit_return = {
    u_dut.u_partition7.fill_credit_return,
    u_dut.u_partition6.fill_credit_return,
    u_dut.u_partition5.fill_credit_return,
    u_dut.u_partition4.fill_credit_return,
    u_dut.u_partition3.fill_credit_return,
    u_dut.u_partition2.fill_credit_return,
    u_dut.u_partition1.fill_credit_return,
    u_dut.u_partition0.fill_credit_return
  };

  task automatic expect_known(input string name, input logic [7:0] value);
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= REPORT_LIMIT)
        $display("RESET UNKNOWN cycle %0d: %s = %b", cycle, name, value);
    end
  endtask

  task automatic check_outputs();
    expect_known("fetch bundle_valid", bundle_valid);
    expect_known("fetch bundle_error", bundle_error);
    expect_known("fill_tready", {7'b0, fill_tready});
    expect_known("partition req_out_valid", req_out_valid);
    expect_known("partition rsp_out_valid", rsp_out_valid);
    expect_known("partition fill_credit_return", fill_credit_return);
    for (int core = 0; core < 8; core++)
      presented[core] += bundle_valid[core] === 1'b1;
  endtask

  // inputs change and outputs are sampled at the falling edge
  task automatic step();
    #(PERIOD_NS / 2) clk = 1'b1;
    #(PERIOD_NS / 2) clk = 1'b0;
    cycle++;
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // reset from an unknown start
    repeat (reset_cycles)
      step();
    rst_n = 1'b1;
    repeat (RESET_DELAY)
      step();
    $display("block out of reset in cycle %0d", cycle);

    // idle ports
    repeat (IDLE_CYCLES) begin
      check_outputs();
      step();
    end

    // one redirect at every port, each into its own bank
    for (int core = 0; core < 8; core++) begin
      redirect_valid[core] = 1'b1;
      redirect_target[core] = 32'h0000_0100 + 32'(core) * 32'h10;
    end
    check_outputs();
    step();
    redirect_valid = '0;
    redirect_target = 'x;
    repeat (REDIRECT_CYCLES) begin
      check_outputs();
      step();
    end

    // a port that never answers its redirect would leave the check empty
    for (int core = 0; core < 8; core++)
      if (presented[core] == 0) begin
        silent++;
        $display("RESET SILENT port %0d presented no bundle after its redirect", core);
      end

    if (unknown == 0 && silent == 0) begin
      $display("RESET CHECK PASS %0d checks in %0d cycles", checked, IDLE_CYCLES + REDIRECT_CYCLES + 1);
    end else begin
      $display("RESET CHECK FAIL %0d of %0d checks unknown, %0d ports silent", unknown, checked, silent);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
