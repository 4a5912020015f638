module ispm_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fetch0_redirect_valid,
  input  logic [31:0]  fetch0_redirect_target,
  input  logic         fetch0_bundle_ready,
  output logic         fetch0_bundle_valid,
  output logic [127:0] fetch0_bundle_data,
  output logic [31:0]  fetch0_bundle_pc,
  output logic         fetch0_bundle_error,

  input  logic         fetch1_redirect_valid,
  input  logic [31:0]  fetch1_redirect_target,
  input  logic         fetch1_bundle_ready,
  output logic         fetch1_bundle_valid,
  output logic [127:0] fetch1_bundle_data,
  output logic [31:0]  fetch1_bundle_pc,
  output logic         fetch1_bundle_error,

  input  logic         fetch2_redirect_valid,
  input  logic [31:0]  fetch2_redirect_target,
  input  logic         fetch2_bundle_ready,
  output logic         fetch2_bundle_valid,
  output logic [127:0] fetch2_bundle_data,
  output logic [31:0]  fetch2_bundle_pc,
  output logic         fetch2_bundle_error,

  input  logic         fetch3_redirect_valid,
  input  logic [31:0]  fetch3_redirect_target,
  input  logic         fetch3_bundle_ready,
  output logic         fetch3_bundle_valid,
  output logic [127:0] fetch3_bundle_data,
  output logic [31:0]  fetch3_bundle_pc,
  output logic         fetch3_bundle_error,

  input  logic         fetch4_redirect_valid,
  input  logic [31:0]  fetch4_redirect_target,
  input  logic         fetch4_bundle_ready,
  output logic         fetch4_bundle_valid,
  output logic [127:0] fetch4_bundle_data,
  output logic [31:0]  fetch4_bundle_pc,
  output logic         fetch4_bundle_error,

  input  logic         fetch5_redirect_valid,
  input  logic [31:0]  fetch5_redirect_target,
  input  logic         fetch5_bundle_ready,
  output logic         fetch5_bundle_valid,
  output logic [127:0] fetch5_bundle_data,
  output logic [31:0]  fetch5_bundle_pc,
  output logic         fetch5_bundle_error,

  input  logic         fetch6_redirect_valid,
  input  logic [31:0]  fetch6_redirect_target,
  input  logic         fetch6_bundle_ready,
  output logic         fetch6_bundle_valid,
  output logic [127:0] fetch6_bundle_data,
  output logic [31:0]  fetch6_bundle_pc,
  output logic         fetch6_bundle_error,

  input  logic         fetch7_redirect_valid,
  input  logic [31:0]  fetch7_redirect_target,
  input  logic         fetch7_bundle_ready,
  output logic         fetch7_bundle_valid,
  output logic [127:0] fetch7_bundle_data,
  output logic [31:0]  fetch7_bundle_pc,
  output logic         fetch7_bundle_error,

  input  logic         fill_tvalid,
  input  logic [127:0] fill_tdata,
  input  logic         fill_tlast,
  input  logic         fill_tuser,
  output logic         fill_tready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic [7:0]        partition_rst_n;
  logic              ready_rst_n;
  logic              decoder_rst_n;
  logic              distribution_rst_n;
  logic              request_rst_n;
  logic              return_rst_n;

  logic [7:0]        req_out_valid;
  logic [7:0][2:0]   req_out_bank;
  logic [7:0][8:0]   req_out_index;
  logic [7:0][7:0]   req_in_valid;
  logic [71:0]       req_in_index;

  logic [7:0]        rsp_out_valid;
  logic [7:0][2:0]   rsp_out_core;
  logic [7:0][127:0] rsp_out_data;
  logic [7:0]        rsp_in_valid;
  logic [7:0][127:0] rsp_in_data;

  logic              write_valid;
  logic [2:0]        write_bank;
  logic [8:0]        write_index;
  logic [127:0]      write_data;
  logic [7:0]        credit_return;
  logic [7:0]        fill_in_valid;
  logic [7:0][8:0]   fill_in_index;
  logic [7:0][127:0] fill_in_data;
  logic [7:0]        fill_credit_return;

  logic              decoder_cfg_valid;
  logic [15:0]       decoder_cfg_bank_base;
  logic              decoder_cfg_arb_fixed;
  logic [2:0]        decoder_cfg_arb_first;
  logic [7:0]        decoder_cfg_lb_enable;
  logic [7:0]        cfg_valid;
  logic [7:0][15:0]  cfg_bank_base;
  logic [7:0]        cfg_arb_fixed;
  logic [7:0][2:0]   cfg_arb_first;
  logic [7:0]        cfg_lb_enable;

  // reset pipeline
  ispm_reset_pipeline u_reset_pipeline (
    .clk                (clk),
    .rst_n              (rst_n),
    .partition_rst_n    (partition_rst_n),
    .ready_rst_n        (ready_rst_n),
    .decoder_rst_n      (decoder_rst_n),
    .distribution_rst_n (distribution_rst_n),
    .request_rst_n      (request_rst_n),
    .return_rst_n       (return_rst_n)
  );

  // fill port and distribution
  ispm_fill_decoder u_fill_decoder (
    .clk           (clk),
    .rst_n         (decoder_rst_n),
    .ready_rst_n   (ready_rst_n),
    .fill_tvalid   (fill_tvalid),
    .fill_tdata    (fill_tdata),
    .fill_tlast    (fill_tlast),
    .fill_tuser    (fill_tuser),
    .fill_tready   (fill_tready),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_index   (write_index),
    .write_data    (write_data),
    .credit_return (credit_return),
    .cfg_valid     (decoder_cfg_valid),
    .cfg_bank_base (decoder_cfg_bank_base),
    .cfg_arb_fixed (decoder_cfg_arb_fixed),
    .cfg_arb_first (decoder_cfg_arb_first),
    .cfg_lb_enable (decoder_cfg_lb_enable)
  );

  ispm_fill_distribution u_fill_distribution (
    .clk                (clk),
    .rst_n              (distribution_rst_n),
    .write_valid        (write_valid),
    .write_bank         (write_bank),
    .write_index        (write_index),
    .write_data         (write_data),
    .fill_in_valid      (fill_in_valid),
    .fill_in_index      (fill_in_index),
    .fill_in_data       (fill_in_data),
    .fill_credit_return (fill_credit_return),
    .credit_return      (credit_return),
    .cfg_valid_in       (decoder_cfg_valid),
    .cfg_bank_base_in   (decoder_cfg_bank_base),
    .cfg_arb_fixed_in   (decoder_cfg_arb_fixed),
    .cfg_arb_first_in   (decoder_cfg_arb_first),
    .cfg_lb_enable_in   (decoder_cfg_lb_enable),
    .cfg_valid          (cfg_valid),
    .cfg_bank_base      (cfg_bank_base),
    .cfg_arb_fixed      (cfg_arb_fixed),
    .cfg_arb_first      (cfg_arb_first),
    .cfg_lb_enable      (cfg_lb_enable)
  );

  // crossbars
  ispm_request_crossbar u_request_crossbar (
    .clk           (clk),
    .rst_n         (request_rst_n),
    .req_out_valid (req_out_valid),
    .req_out_bank  (req_out_bank),
    .req_out_index (req_out_index),
    .req_in_valid  (req_in_valid),
    .req_in_index  (req_in_index)
  );

  ispm_return_crossbar u_return_crossbar (
    .clk           (clk),
    .rst_n         (return_rst_n),
    .rsp_out_valid (rsp_out_valid),
    .rsp_out_core  (rsp_out_core),
    .rsp_out_data  (rsp_out_data),
    .rsp_in_valid  (rsp_in_valid),
    .rsp_in_data   (rsp_in_data)
  );

  // partitions, north row then south row
  // Chains 2k and 2k+1 run through partition k only. The top's own flops
  // are added to the chain ends at scan insertion.
  ispm_partition u_partition0 (
    .clk                    (clk),
    .rst_n                  (partition_rst_n[0]),
    .fetch_redirect_valid   (fetch0_redirect_valid),
    .fetch_redirect_target  (fetch0_redirect_target),
    .fetch_bundle_ready     (fetch0_bundle_ready),
    .fetch_bundle_valid     (fetch0_bundle_valid),
    .fetch_bundle_data      (fetch0_bundle_data),
    .fetch_bundle_pc        (fetch0_bundle_pc),
    .fetch_bundle_error     (fetch0_bundle_error),
    .req_out_valid          (req_out_valid[0]),
    .req_out_bank           (req_out_bank[0]),
    .req_out_index          (req_out_index[0]),
    .req_in_valid           (req_in_valid[0]),
    .req_in_index           (req_in_index),
    .rsp_out_valid          (rsp_out_valid[0]),
    .rsp_out_core           (rsp_out_core[0]),
    .rsp_out_data           (rsp_out_data[0]),
    .rsp_in_valid           (rsp_in_valid[0]),
    .rsp_in_data            (rsp_in_data[0]),
    .fill_in_valid          (fill_in_valid[0]),
    .fill_in_index          (fill_in_index[0]),
    .fill_in_data           (fill_in_data[0]),
    .fill_credit_return     (fill_credit_return[0]),
    .cfg_valid              (cfg_valid[0]),
    .cfg_bank_base          (cfg_bank_base[0]),
    .cfg_arb_fixed          (cfg_arb_fixed[0]),
    .cfg_arb_first          (cfg_arb_first[0]),
    .cfg_lb_enable          (cfg_lb_enable[0]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[1:0]),
    .scan_out               (scan_out[1:0])
  );

  ispm_partition u_partition1 (
    .clk                    (clk),
    .rst_n                  (partition_rst_n[1]),
    .fetch_redirect_valid   (fetch1_redirect_valid),
    .fetch_redirect_target  (fetch1_redirect_target),
    .fetch_bundle_ready     (fetch1_bundle_ready),
    .fetch_bundle_valid     (fetch1_bundle_valid),
    .fetch_bundle_data      (fetch1_bundle_data),
    .fetch_bundle_pc        (fetch1_bundle_pc),
    .fetch_bundle_error     (fetch1_bundle_error),
    .req_out_valid          (req_out_valid[1]),
    .req_out_bank           (req_out_bank[1]),
    .req_out_index          (req_out_index[1]),
    .req_in_valid           (req_in_valid[1]),
    .req_in_index           (req_in_index),
    .rsp_out_valid          (rsp_out_valid[1]),
    .rsp_out_core           (rsp_out_core[1]),
    .rsp_out_data           (rsp_out_data[1]),
    .rsp_in_valid           (rsp_in_valid[1]),
    .rsp_in_data            (rsp_in_data[1]),
    .fill_in_valid          (fill_in_valid[1]),
    .fill_in_index          (fill_in_index[1]),
    .fill_in_data           (fill_in_data[1]),
    .fill_credit_return     (fill_credit_return[1]),
    .cfg_valid              (cfg_valid[1]),
    .cfg_bank_base          (cfg_bank_base[1]),
    .cfg_arb_fixed          (cfg_arb_fixed[1]),
    .cfg_arb_first          (cfg_arb_first[1]),
    .cfg_lb_enable          (cfg_lb_enable[1]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[3:2]),
    .scan_out               (scan_out[3:2])
  );

  ispm_partition u_partition2 (
    .clk                    (clk),
    .rst_n                  (partition_rst_n[2]),
    .fetch_redirect_valid   (fetch2_redirect_valid),
    .fetch_redirect_target  (fetch2_redirect_target),
    .fetch_bundle_ready     (fetch2_bundle_ready),
    .fetch_bundle_valid     (fetch2_bundle_valid),
    .fetch_bundle_data      (fetch2_bundle_data),
    .fetch_bundle_pc        (fetch2_bundle_pc),
    .fetch_bundle_error     (fetch2_bundle_error),
    .req_out_valid          (req_out_valid[2]),
    .req_out_bank           (req_out_bank[2]),
    .req_out_index          (req_out_index[2]),
    .req_in_valid           (req_in_valid[2]),
    .req_in_index           (req_in_index),
    .rsp_out_valid          (rsp_out_valid[2]),
    .rsp_out_core           (rsp_out_core[2]),
    .rsp_out_data           (rsp_out_data[2]),
    .rsp_in_valid           (rsp_in_valid[2]),
    .rsp_in_data            (rsp_in_data[2]),
    .fill_in_valid          (fill_in_valid[2]),
    .fill_in_index          (fill_in_index[2]),
    .fill_in_data           (fill_in_data[2]),
    .fill_credit_return     (fill_credit_return[2]),
    .cfg_valid              (cfg_valid[2]),
    .cfg_bank_base          (cfg_bank_base[2]),
    .cfg_arb_fixed          (cfg_arb_fixed[2]),
    .cfg_arb_first          (cfg_arb_first[2]),
    .cfg_lb_enable          (cfg_lb_enable[2]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[5:4]),
    .scan_out               (scan_out[5:4])
  );

  ispm_partition u_partition3 (
    .clk                    (clk),
    .rst_n                  (partition_rst_n[3]),
    .fetch_redirect_valid   (fetch3_redirect_valid),
    .fetch_redirect_target  (fetch3_redirect_target),
    .fetch_bundle_ready     (fetch3_bundle_ready),
    .fetch_bundle_valid     (fetch3_bundle_valid),
    .fetch_bundle_data      (fetch3_bundle_data),
    .fetch_bundle_pc        (fetch3_bundle_pc),
    .fetch_bundle_error     (fetch3_bundle_error),
    .req_out_valid          (req_out_valid[3]),
    .req_out_bank           (req_out_bank[3]),
    .req_out_index          (req_out_index[3]),
    .req_in_valid           (req_in_valid[3]),
    .req_in_index           (req_in_index),
    .rsp_out_valid          (rsp_out_valid[3]),
    .rsp_out_core           (rsp_out_core[3]),
    .rsp_out_data           (rsp_out_data[3]),
    .rsp_in_valid           (rsp_in_valid[3]),
    .rsp_in_data            (rsp_in_data[3]),
    .fill_in_valid          (fill_in_valid[3]),
    .fill_in_index          (fill_in_index[3]),
    .fill_in_data           (fill_in_data[3]),
    .fill_credit_return     (fill_credit_return[3]),
    .cfg_valid              (cfg_valid[3]),
    .cfg_bank_base          (cfg_bank_base[3]),
    .cfg_arb_fixed          (cfg_arb_fixed[3]),
    .cfg_arb_first          (cfg_arb_first[3]),
    .cfg_lb_enable          (cfg_lb_enable[3]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[7:6]),
    .scan_out               (scan_out[7:6])
  );

  ispm_partition u_partition4 (
    .clk                    (clk),
    .rst_n                  (partition_rst_n[4]),
    .fetch_redirect_valid   (fetch4_redirect_valid),
    .fetch_redirect_target  (fetch4_redirect_target),
    .fetch_bundle_ready     (fetch4_bundle_ready),
    .fetch_bundle_valid     (fetch4_bundle_valid),
    .fetch_bundle_data      (fetch4_bundle_data),
    .fetch_bundle_pc        (fetch4_bundle_pc),
    .fetch_bundle_error     (fetch4_bundle_error),
    .req_out_valid          (req_out_valid[4]),
    .req_out_bank           (req_out_bank[4]),
    .req_out_index          (req_out_index[4]),
    .req_in_valid           (req_in_valid[4]),
    .req_in_index           (req_in_index),
    .rsp_out_valid          (rsp_out_valid[4]),
    .rsp_out_core           (rsp_out_core[4]),
    .rsp_out_data           (rsp_out_data[4]),
    .rsp_in_valid           (rsp_in_valid[4]),
    .rsp_in_data            (rsp_in_data[4]),
    .fill_in_valid          (fill_in_valid[4]),
    .fill_in_index          (fill_in_index[4]),
    .fill_in_data           (fill_in_data[4]),
    .fill_credit_return     (fill_credit_return[4]),
    .cfg_valid              (cfg_valid[4]),
    .cfg_bank_base          (cfg_bank_base[4]),
    .cfg_arb_fixed          (cfg_arb_fixed[4]),
    .cfg_arb_first          (cfg_arb_first[4]),
    .cfg_lb_enable          (cfg_lb_enable[4]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[9:8]),
    .scan_out               (scan_out[9:8])
  );

  ispm_partition u_partition5 (
    .clk                    (clk),
    .rst_n                  (partition_rst_n[5]),
    .fetch_redirect_valid   (fetch5_redirect_valid),
    .fetch_redirect_target  (fetch5_redirect_target),
    .fetch_bundle_ready     (fetch5_bundle_ready),
    .fetch_bundle_valid     (fetch5_bundle_valid),
    .fetch_bundle_data      (fetch5_bundle_data),
    .fetch_bundle_pc        (fetch5_bundle_pc),
    .fetch_bundle_error     (fetch5_bundle_error),
    .req_out_valid          (req_out_valid[5]),
    .req_out_bank           (req_out_bank[5]),
    .req_out_index          (req_out_index[5]),
    .req_in_valid           (req_in_valid[5]),
    .req_in_index           (req_in_index),
    .rsp_out_valid          (rsp_out_valid[5]),
    .rsp_out_core           (rsp_out_core[5]),
    .rsp_out_data           (rsp_out_data[5]),
    .rsp_in_valid           (rsp_in_valid[5]),
    .rsp_in_data            (rsp_in_data[5]),
    .fill_in_valid          (fill_in_valid[5]),
    .fill_in_index          (fill_in_index[5]),
    .fill_in_data           (fill_in_data[5]),
    .fill_credit_return     (fill_credit_return[5]),
    .cfg_valid              (cfg_valid[5]),
    .cfg_bank_base          (cfg_bank_base[5]),
    .cfg_arb_fixed          (cfg_arb_fixed[5]),
    .cfg_arb_first          (cfg_arb_first[5]),
    .cfg_lb_enable          (cfg_lb_enable[5]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[11:10]),
    .scan_out               (scan_out[11:10])
  );

  ispm_partition u_partition6 (
    .clk                    (clk),
    .rst_n                  (partition_rst_n[6]),
    .fetch_redirect_valid   (fetch6_redirect_valid),
    .fetch_redirect_target  (fetch6_redirect_target),
    .fetch_bundle_ready     (fetch6_bundle_ready),
    .fetch_bundle_valid     (fetch6_bundle_valid),
    .fetch_bundle_data      (fetch6_bundle_data),
    .fetch_bundle_pc        (fetch6_bundle_pc),
    .fetch_bundle_error     (fetch6_bundle_error),
    .req_out_valid          (req_out_valid[6]),
    .req_out_bank           (req_out_bank[6]),
    .req_out_index          (req_out_index[6]),
    .req_in_valid           (req_in_valid[6]),
    .req_in_index           (req_in_index),
    .rsp_out_valid          (rsp_out_valid[6]),
    .rsp_out_core           (rsp_out_core[6]),
    .rsp_out_data           (rsp_out_data[6]),
    .rsp_in_valid           (rsp_in_valid[6]),
    .rsp_in_data            (rsp_in_data[6]),
    .fill_in_valid          (fill_in_valid[6]),
    .fill_in_index          (fill_in_index[6]),
    .fill_in_data           (fill_in_data[6]),
    .fill_credit_return     (fill_credit_return[6]),
    .cfg_valid              (cfg_valid[6]),
    .cfg_bank_base          (cfg_bank_base[6]),
    .cfg_arb_fixed          (cfg_arb_fixed[6]),
    .cfg_arb_first          (cfg_arb_first[6]),
    .cfg_lb_enable          (cfg_lb_enable[6]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[13:12]),
    .scan_out               (scan_out[13:12])
  );

  ispm_partition u_partition7 (
    .clk                    (clk),
    .rst_n                  (partition_rst_n[7]),
    .fetch_redirect_valid   (fetch7_redirect_valid),
    .fetch_redirect_target  (fetch7_redirect_target),
    .fetch_bundle_ready     (fetch7_bundle_ready),
    .fetch_bundle_valid     (fetch7_bundle_valid),
    .fetch_bundle_data      (fetch7_bundle_data),
    .fetch_bundle_pc        (fetch7_bundle_pc),
    .fetch_bundle_error     (fetch7_bundle_error),
    .req_out_valid          (req_out_valid[7]),
    .req_out_bank           (req_out_bank[7]),
    .req_out_index          (req_out_index[7]),
    .req_in_valid           (req_in_valid[7]),
    .req_in_index           (req_in_index),
    .rsp_out_valid          (rsp_out_valid[7]),
    .rsp_out_core           (rsp_out_core[7]),
    .rsp_out_data           (rsp_out_data[7]),
    .rsp_in_valid           (rsp_in_valid[7]),
    .rsp_in_data            (rsp_in_data[7]),
    .fill_in_valid          (fill_in_valid[7]),
    .fill_in_index          (fill_in_index[7]),
    .fill_in_data           (fill_in_data[7]),
    .fill_credit_return     (fill_credit_return[7]),
    .cfg_valid              (cfg_valid[7]),
    .cfg_bank_base          (cfg_bank_base[7]),
    .cfg_arb_fixed          (cfg_arb_fixed[7]),
    .cfg_arb_first          (cfg_arb_first[7]),
    .cfg_lb_enable          (cfg_lb_enable[7]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[15:14]),
    .scan_out               (scan_out[15:14])
  );

endmodule
