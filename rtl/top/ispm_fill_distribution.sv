module ispm_fill_distribution (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              write_valid,
  input  logic [2:0]        write_bank,
  input  logic [8:0]        write_index,
  input  logic [127:0]      write_data,
  output logic [7:0]        fill_in_valid,
  output logic [7:0][8:0]   fill_in_index,
  output logic [7:0][127:0] fill_in_data,

  input  logic [7:0]        fill_credit_return,
  output logic [7:0]        credit_return,

  input  logic              cfg_valid_in,
  input  logic [15:0]       cfg_bank_base_in,
  input  logic              cfg_arb_fixed_in,
  input  logic [2:0]        cfg_arb_first_in,
  input  logic [7:0]        cfg_lb_enable_in,
  output logic [7:0]        cfg_valid,
  output logic [7:0][15:0]  cfg_bank_base,
  output logic [7:0]        cfg_arb_fixed,
  output logic [7:0][2:0]   cfg_arb_first,
  output logic [7:0]        cfg_lb_enable
);

  // Column c of the spine serves partition c in the north row and partition
  // c+4 in the south row. A fill write travels east from the decoder only as
  // far as its column, and credits travel west one column a cycle.
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic         arrive_valid;
    logic [2:0]   arrive_bank;
    logic [8:0]   arrive_index;
    logic [127:0] arrive_data;
    logic         north_valid;
    logic         south_valid;
    logic [8:0]   index;
    logic [127:0] data;
    logic [3-column:0][1:0] credit;

    if (column == 0) begin : g_from_decoder
      assign arrive_valid = write_valid;
      assign arrive_bank = write_bank;
      assign arrive_index = write_index;
      assign arrive_data = write_data;
    end else begin : g_from_west
      assign arrive_valid = g_column[column - 1].g_forward.pass_valid;
      assign arrive_bank = g_column[column - 1].g_forward.pass_bank;
      assign arrive_index = g_column[column - 1].index;
      assign arrive_data = g_column[column - 1].data;
    end

    // fill write station
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        north_valid <= 1'b0;
        south_valid <= 1'b0;
      end else begin
        north_valid <= arrive_valid && arrive_bank == 3'(column);
        south_valid <= arrive_valid && arrive_bank == 3'(column + 4);
      end
    end

    always_ff @(posedge clk) begin
      if (arrive_valid) begin
        index <= arrive_index;
        data <= arrive_data;
      end
    end

    if (column < 3) begin : g_forward
      logic       pass_valid;
      logic [2:0] pass_bank;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pass_valid <= 1'b0;
        end else begin
          pass_valid <= arrive_valid && arrive_bank[1:0] > 2'(column);
        end
      end

      always_ff @(posedge clk) begin
        if (arrive_valid) begin
          pass_bank <= arrive_bank;
        end
      end
    end

    assign fill_in_valid[column] = north_valid;
    assign fill_in_valid[column + 4] = south_valid;
    assign fill_in_index[column] = index;
    assign fill_in_index[column + 4] = index;
    assign fill_in_data[column] = data;
    assign fill_in_data[column + 4] = data;

    // credit station
    // Entry j holds the credits of column c+j, south row in bit 1.
    if (column == 3) begin : g_last
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credit <= '0;
        end else begin
          credit[0] <= {fill_credit_return[column + 4], fill_credit_return[column]};
        end
      end
    end else begin : g_chain
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credit <= '0;
        end else begin
          credit[0] <= {fill_credit_return[column + 4], fill_credit_return[column]};
          credit[3-column:1] <= g_column[column + 1].credit;
        end
      end
    end

    // configuration station
    // The station copies the decoder's registers in every cycle. It is the
    // only stage between them and the partition pins, and a second one
    // would break the configuration timing of the interface.
    logic        config_valid;
    logic [15:0] config_bank_base;
    logic        config_arb_fixed;
    logic [2:0]  config_arb_first;
    logic [1:0]  config_lb_enable;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        config_valid <= 1'b0;
        config_bank_base <= 16'h0000;
        config_arb_fixed <= 1'b0;
        config_arb_first <= 3'd0;
        config_lb_enable <= 2'b11;
      end else begin
        config_valid <= cfg_valid_in;
        config_bank_base <= cfg_bank_base_in;
        config_arb_fixed <= cfg_arb_fixed_in;
        config_arb_first <= cfg_arb_first_in;
        config_lb_enable <= {cfg_lb_enable_in[column + 4], cfg_lb_enable_in[column]};
      end
    end

    assign cfg_valid[column] = config_valid;
    assign cfg_valid[column + 4] = config_valid;
    assign cfg_bank_base[column] = config_bank_base;
    assign cfg_bank_base[column + 4] = config_bank_base;
    assign cfg_arb_fixed[column] = config_arb_fixed;
    assign cfg_arb_fixed[column + 4] = config_arb_fixed;
    assign cfg_arb_first[column] = config_arb_first;
    assign cfg_arb_first[column + 4] = config_arb_first;
    assign cfg_lb_enable[column] = config_lb_enable[0];
    assign cfg_lb_enable[column + 4] = config_lb_enable[1];
  end

  for (genvar column = 0; column < 4; column++) begin : g_credit_return
    assign credit_return[column] = g_column[0].credit[column][0];
    assign credit_return[column + 4] = g_column[0].credit[column][1];
  end

endmodule
