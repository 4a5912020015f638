module ispm_fill_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready_rst_n,

  input  logic         fill_tvalid,
  input  logic [127:0] fill_tdata,
  input  logic         fill_tlast,
  input  logic         fill_tuser,
  output logic         fill_tready,

  output logic         write_valid,
  output logic [2:0]   write_bank,
  output logic [8:0]   write_index,
  output logic [127:0] write_data,
  input  logic [7:0]   credit_return,

  output logic         cfg_valid,
  output logic [15:0]  cfg_bank_base,
  output logic         cfg_arb_fixed,
  output logic [2:0]   cfg_arb_first,
  output logic [7:0]   cfg_lb_enable
);

  localparam logic [3:0] TYPE_CODE = 4'd1;
  localparam logic [3:0] TYPE_CONFIG = 4'd2;
  localparam logic [1:0] CREDITS = 2'd2;

  typedef enum logic [1:0] {
    PACKET_DROP,
    PACKET_CODE,
    PACKET_SETTINGS
  } packet_state_t;

  // input buffer
  logic [1:0][127:0] buffer_data;
  logic [1:0]        buffer_last;
  logic [1:0]        buffer_user;
  logic              write_pointer;
  logic              read_pointer;
  logic [1:0]        count;
  logic [1:0]        count_next;
  logic              push;
  logic              pop;

  assign push = fill_tvalid && fill_tready;

  // The free slot loads in every cycle with ready high, whether tvalid is
  // high or not. This keeps tvalid off the enables of 260 flops.
  always_ff @(posedge clk) begin
    if (fill_tready) begin
      buffer_data[write_pointer] <= fill_tdata;
      buffer_last[write_pointer] <= fill_tlast;
      buffer_user[write_pointer] <= fill_tuser;
    end
  end

  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
    end
  end

  // head of the buffer
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         head_user;

  assign head_valid = count != 2'd0;
  assign head_data = buffer_data[read_pointer];
  assign head_last = buffer_last[read_pointer];
  assign head_user = buffer_user[read_pointer];

  // packet parse
  packet_state_t state;
  logic [11:0]   address;
  logic [1:0]    credit [8];
  logic          header;
  logic          code_beat;
  logic          settings_beat;
  logic          write_issue;
  logic          stall;

  assign header = head_valid && head_user;
  assign code_beat = head_valid && !head_user && state == PACKET_CODE;
  assign settings_beat = head_valid && !head_user && state == PACKET_SETTINGS;
  assign stall = code_beat && credit[address[2:0]] == 2'd0;
  assign write_issue = code_beat && !stall;
  assign pop = head_valid && !stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PACKET_DROP;
      address <= 12'd0;
    end else begin
      if (header) begin
        if (head_data[3:0] == TYPE_CODE && !head_last) begin
          state <= PACKET_CODE;
        end else if (head_data[3:0] == TYPE_CONFIG && !head_last) begin
          state <= PACKET_SETTINGS;
        end else begin
          state <= PACKET_DROP;
        end
        address <= head_data[27:16];
      end else if (pop && (head_last || state == PACKET_SETTINGS)) begin
        state <= PACKET_DROP;
      end

      if (write_issue) begin
        address <= address + 12'd1;
      end
    end
  end

  // write credits
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (!rst_n) begin
        credit[bank] <= CREDITS;
      end else begin
        credit[bank] <= credit[bank] - 2'(write_issue && address[2:0] == 3'(bank)) + 2'(credit_return[bank]);
      end
    end
  end

  logic credits_home;

  always_comb begin
    credits_home = 1'b1;
    for (int bank = 0; bank < 8; bank++) begin
      credits_home = credits_home && credit[bank] == CREDITS;
    end
  end

  // fill write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue) begin
      write_bank <= address[2:0];
      write_index <= address[11:3];
      write_data <= head_data;
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_bank_base <= 16'h0000;
      cfg_arb_fixed <= 1'b0;
      cfg_arb_first <= 3'd0;
      cfg_lb_enable <= 8'hff;
    end else begin
      cfg_valid <= settings_beat;
      if (settings_beat) begin
        cfg_bank_base <= head_data[15:0];
        cfg_arb_fixed <= head_data[16];
        cfg_arb_first <= head_data[19:17];
        cfg_lb_enable <= head_data[31:24];
      end
    end
  end

  // fence and ready
  // A configuration header at the pins must drop ready in the next cycle,
  // so it is decoded straight into the ready flop. The fence lifts once the
  // buffer is empty and every credit is home. The settings beat then lands
  // in an empty buffer, which fixes its timing to the partitions.
  logic config_header_push;
  logic fence;
  logic fence_next;

  assign config_header_push = push && fill_tuser && !fill_tlast && fill_tdata[3:0] == TYPE_CONFIG;
  assign fence_next = config_header_push || (fence && !(count == 2'd0 && credits_home));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence <= 1'b0;
    end else begin
      fence <= fence_next;
    end
  end

  // Ready is set in the last cycle of reset whatever the decoder holds,
  // because the decoder is cleared at the same edge. A reset of one cycle
  // would otherwise leave the port stalled on a stale fence or full buffer.
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      fill_tready <= 1'b0;
    end else if (!rst_n) begin
      fill_tready <= 1'b1;
    end else begin
      fill_tready <= !fence_next && count_next != 2'd2;
    end
  end

endmodule
