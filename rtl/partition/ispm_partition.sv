module ispm_partition #(
  parameter int LB_DEPTH = 14
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fetch_redirect_valid,
  input  logic [31:0]  fetch_redirect_target,
  input  logic         fetch_bundle_ready,
  output logic         fetch_bundle_valid,
  output logic [127:0] fetch_bundle_data,
  output logic [31:0]  fetch_bundle_pc,
  output logic         fetch_bundle_error,
  output logic         req_out_valid,
  output logic [2:0]   req_out_bank,
  output logic [8:0]   req_out_index,
  input  logic [7:0]   req_in_valid,
  input  logic [71:0]  req_in_index,
  output logic         rsp_out_valid,
  output logic [2:0]   rsp_out_core,
  output logic [127:0] rsp_out_data,
  input  logic         rsp_in_valid,
  input  logic [127:0] rsp_in_data,
  input  logic         fill_in_valid,
  input  logic [8:0]   fill_in_index,
  input  logic [127:0] fill_in_data,
  output logic         fill_credit_return,
  input  logic         cfg_valid,
  input  logic [15:0]  cfg_bank_base,
  input  logic         cfg_arb_fixed,
  input  logic [2:0]   cfg_arb_first,
  input  logic         cfg_lb_enable,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic        block_rst_n;
  logic        config_valid;
  logic [15:0] config_bank_base;
  logic        config_lb_enable;

  // block reset, stage 3
  always_ff @(posedge clk)
    block_rst_n <= rst_n;

  // configuration registers
  always_ff @(posedge clk) begin
    if (!block_rst_n) begin
      config_valid     <= 1'b0;
      config_bank_base <= '0;
      config_lb_enable <= 1'b1;
    end else begin
      config_valid     <= cfg_valid;
      config_bank_base <= cfg_bank_base;
      config_lb_enable <= cfg_lb_enable;
    end
  end

  ispm_prefetcher #(
    .LB_DEPTH (LB_DEPTH)
  ) u_prefetcher (
    .clk                   (clk),
    .rst_n                 (block_rst_n),
    .rst_early_n           (rst_n),
    .scan_en               (scan_en),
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
    .rsp_in_valid          (rsp_in_valid),
    .rsp_in_data           (rsp_in_data),
    .cfg_valid             (config_valid),
    .cfg_bank_base         (config_bank_base),
    .cfg_lb_enable         (config_lb_enable)
  );

  ispm_bank u_bank (
    .clk                (clk),
    .rst_n              (block_rst_n),
    .scan_en            (scan_en),
    .req_in_valid       (req_in_valid),
    .req_in_index       (req_in_index),
    .fill_in_valid      (fill_in_valid),
    .fill_in_index      (fill_in_index),
    .fill_in_data       (fill_in_data),
    .fill_credit_return (fill_credit_return),
    .cfg_arb_fixed      (cfg_arb_fixed),
    .cfg_arb_first      (cfg_arb_first),
    .rsp_out_valid      (rsp_out_valid),
    .rsp_out_core       (rsp_out_core),
    .rsp_out_data       (rsp_out_data)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
