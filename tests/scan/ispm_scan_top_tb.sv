`timescale 1ns/1ps

module ispm_scan_top_tb;

  logic        clk;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  ispm_scan_checker #(
    .CHAINS (16)
  ) u_checker (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // functional inputs are held low, as the mux in each flop ignores them
  ispm_top u_dut (
    .clk                    (clk),
    .rst_n                  (1'b0),
    .fetch0_redirect_valid  (1'b0),
    .fetch0_redirect_target (32'h0),
    .fetch0_bundle_ready    (1'b0),
    .fetch0_bundle_valid    (),
    .fetch0_bundle_data     (),
    .fetch0_bundle_pc       (),
    .fetch0_bundle_error    (),
    .fetch1_redirect_valid  (1'b0),
    .fetch1_redirect_target (32'h0),
    .fetch1_bundle_ready    (1'b0),
    .fetch1_bundle_valid    (),
    .fetch1_bundle_data     (),
    .fetch1_bundle_pc       (),
    .fetch1_bundle_error    (),
    .fetch2_redirect_valid  (1'b0),
    .fetch2_redirect_target (32'h0),
    .fetch2_bundle_ready    (1'b0),
    .fetch2_bundle_valid    (),
    .fetch2_bundle_data     (),
    .fetch2_bundle_pc       (),
    .fetch2_bundle_error    (),
    .fetch3_redirect_valid  (1'b0),
    .fetch3_redirect_target (32'h0),
    .fetch3_bundle_ready    (1'b0),
    .fetch3_bundle_valid    (),
    .fetch3_bundle_data     (),
    .fetch3_bundle_pc       (),
    .fetch3_bundle_error    (),
    .fetch4_redirect_valid  (1'b0),
    .fetch4_redirect_target (32'h0),
    .fetch4_bundle_ready    (1'b0),
    .fetch4_bundle_valid    (),
    .fetch4_bundle_data     (),
    .fetch4_bundle_pc       (),
    .fetch4_bundle_error    (),
    .fetch5_redirect_valid  (1'b0),
    .fetch5_redirect_target (32'h0),
    .fetch5_bundle_ready    (1'b0),
    .fetch5_bundle_valid    (),
    .fetch5_bundle_data     (),
    .fetch5_bundle_pc       (),
    .fetch5_bundle_error    (),
    .fetch6_redirect_valid  (1'b0),
    .fetch6_redirect_target (32'h0),
    .fetch6_bundle_ready    (1'b0),
    .fetch6_bundle_valid    (),
    .fetch6_bundle_data     (),
    .fetch6_bundle_pc       (),
    .fetch6_bundle_error    (),
    .fetch7_redirect_valid  (1'b0),
    .fetch7_redirect_target (32'h0),
    .fetch7_bundle_ready    (1'b0),
    .fetch7_bundle_valid    (),
    .fetch7_bundle_data     (),
    .fetch7_bundle_pc       (),
    .fetch7_bundle_error    (),
    .fill_tvalid            (1'b0),
    .fill_tdata             (128'h0),
    .fill_tlast             (1'b0),
    .fill_tuser             (1'b0),
    .fill_tready            (),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (scan_out)
  );

endmodule
