`timescale 1ns/1ps

module ispm_scan_partition_tb;

  logic       clk;
  logic       scan_en;
  logic [1:0] scan_in;
  wire  [1:0] scan_out;

  ispm_scan_checker #(
    .CHAINS (2)
  ) u_checker (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // functional inputs are held low, as the mux in each flop ignores them
  ispm_partition u_dut (
    .clk                   (clk),
    .rst_n                 (1'b0),
    .fetch_redirect_valid  (1'b0),
    .fetch_redirect_target (32'h0),
    .fetch_bundle_ready    (1'b0),
    .fetch_bundle_valid    (),
    .fetch_bundle_data     (),
    .fetch_bundle_pc       (),
    .fetch_bundle_error    (),
    .req_out_valid         (),
    .req_out_bank          (),
    .req_out_index         (),
    .req_in_valid          (8'h0),
    .req_in_index          (72'h0),
    .rsp_out_valid         (),
    .rsp_out_core          (),
    .rsp_out_data          (),
    .rsp_in_valid          (1'b0),
    .rsp_in_data           (128'h0),
    .fill_in_valid         (1'b0),
    .fill_in_index         (9'h0),
    .fill_in_data          (128'h0),
    .fill_credit_return    (),
    .cfg_valid             (1'b0),
    .cfg_bank_base         (16'h0),
    .cfg_arb_fixed         (1'b0),
    .cfg_arb_first         (3'h0),
    .cfg_lb_enable         (1'b0),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

endmodule
