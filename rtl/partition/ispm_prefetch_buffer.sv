module ispm_prefetch_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [7:0]   write_enable,
  input  logic [127:0] write_data,
  input  logic [7:0]   read_select,
  output logic [127:0] read_data
);

  logic [127:0] entry_data [8];

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data_q;

    ispm_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      data_q <= write_data;

    assign entry_data[entry] = data_q;
  end

  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < 8; entry++)
      read_data = read_data | (entry_data[entry] & {128{read_select[entry]}});
  end

endmodule
