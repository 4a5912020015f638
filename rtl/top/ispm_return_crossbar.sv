module ispm_return_crossbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [7:0]        rsp_out_valid,
  input  logic [7:0][2:0]   rsp_out_core,
  input  logic [7:0][127:0] rsp_out_data,
  output logic [7:0]        rsp_in_valid,
  output logic [7:0][127:0] rsp_in_data
);

  logic [7:0][7:0]   hit;
  logic [7:0][127:0] selected;

  // bank select
  // At most one bank answers a core in a cycle, so the select is a plain
  // AND-OR behind one level of decode. This is the longest path of the top
  // (bank 0 to core 7), and nothing else may be added to it.
  always_comb begin
    for (int core = 0; core < 8; core++) begin
      for (int bank = 0; bank < 8; bank++) begin
        hit[core][bank] = rsp_out_valid[bank] && rsp_out_core[bank] == 3'(core);
      end
    end
  end

  always_comb begin
    for (int core = 0; core < 8; core++) begin
      selected[core] = '0;
      for (int bank = 0; bank < 8; bank++) begin
        selected[core] = selected[core] | ({128{hit[core][bank]}} & rsp_out_data[bank]);
      end
    end
  end

  // return station
  // The data flops have no enable, to keep the select path short. A cycle
  // with no response loads zero, never an unknown.
  always_ff @(posedge clk) begin
    for (int core = 0; core < 8; core++) begin
      if (!rst_n) begin
        rsp_in_valid[core] <= 1'b0;
      end else begin
        rsp_in_valid[core] <= |hit[core];
      end
    end
  end

  always_ff @(posedge clk) begin
    rsp_in_data <= selected;
  end

endmodule
