module ispm_fill_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fill_in_valid,
  input  logic [8:0]   fill_in_index,
  input  logic [127:0] fill_in_data,
  input  logic         write_grant,
  output logic         head_valid,
  output logic [8:0]   head_index,
  output logic [127:0] head_data,
  output logic         fill_credit_return
);

  logic         tail_valid;
  logic [8:0]   tail_index;
  logic [127:0] tail_data;
  logic         write_done;
  logic         head_from_tail;
  logic         fill_to_head;
  logic         head_load;
  logic         tail_load;
  logic         head_clk;
  logic         tail_clk;

  // the head is kept in its own register so that the write path to the
  // macros starts at a flop, and the second write moves up when it is written
  assign write_done     = write_grant & head_valid;
  assign head_from_tail = write_done & tail_valid;
  assign fill_to_head   = fill_in_valid & (~head_valid | (write_done & ~tail_valid));
  assign head_load      = head_from_tail | fill_to_head;
  assign tail_load      = fill_in_valid & ~fill_to_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~write_done);
      tail_valid <= tail_load | (tail_valid & ~head_from_tail);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_credit_return <= 1'b0;
    else
      fill_credit_return <= write_done;
  end

  // entries
  ispm_clock_gate u_head_clock_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  ispm_clock_gate u_tail_clock_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_index <= head_from_tail ? tail_index : fill_in_index;
    head_data  <= head_from_tail ? tail_data : fill_in_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_index <= fill_in_index;
    tail_data  <= fill_in_data;
  end

endmodule
