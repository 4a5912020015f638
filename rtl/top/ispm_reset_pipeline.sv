module ispm_reset_pipeline (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] partition_rst_n,
  output logic       ready_rst_n,
  output logic       decoder_rst_n,
  output logic       distribution_rst_n,
  output logic       request_rst_n,
  output logic       return_rst_n
);

  logic stage1_rst_n;

  always_ff @(posedge clk) begin
    stage1_rst_n <= rst_n;
  end

  // stage 2, one copy for each partition
  // fill_tready takes its reset from stage 2, a cycle ahead of the rest of
  // the top, so that it is low in the first cycle of the block's reset and
  // high in the first cycle after it.
  always_ff @(posedge clk) begin
    partition_rst_n <= {8{stage1_rst_n}};
    ready_rst_n <= stage1_rst_n;
  end

  // stage 3, one copy for each unit
  always_ff @(posedge clk) begin
    decoder_rst_n <= ready_rst_n;
    distribution_rst_n <= ready_rst_n;
    request_rst_n <= ready_rst_n;
    return_rst_n <= ready_rst_n;
  end

endmodule
