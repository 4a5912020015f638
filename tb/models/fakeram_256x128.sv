module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // an unknown enable, write enable or address spoils the read and any word
  // the access could have written, as the macro gives no guarantee for them
  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in !== 1'b1 || ^addr_in === 1'bx) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int row = 0; row < 256; row++)
          memory[row] <= 'x;
      end
    end else begin
      rd_out <= memory[addr_in];
      if (we_in === 1'b1)
        memory[addr_in] <= wd_in;
      else if (we_in !== 1'b0)
        memory[addr_in] <= 'x;
    end
  end

endmodule
