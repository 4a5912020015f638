module ispm_request_crossbar (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      req_out_valid,
  input  logic [7:0][2:0] req_out_bank,
  input  logic [7:0][8:0] req_out_index,
  output logic [7:0][7:0] req_in_valid,
  output logic [71:0]     req_in_index
);

  // The bank is decoded ahead of the station, so that every req_in_valid
  // pin is driven straight from a flop.
  logic [7:0][7:0] station_valid;
  logic [7:0][8:0] station_index;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int core = 0; core < 8; core++) begin
        if (!rst_n) begin
          station_valid[bank][core] <= 1'b0;
        end else begin
          station_valid[bank][core] <= req_out_valid[core] && req_out_bank[core] == 3'(bank);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int core = 0; core < 8; core++) begin
      if (req_out_valid[core]) begin
        station_index[core] <= req_out_index[core];
      end
    end
  end

  assign req_in_valid = station_valid;
  assign req_in_index = station_index;

endmodule
