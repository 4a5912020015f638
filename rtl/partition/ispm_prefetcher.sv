module ispm_prefetcher #(
  parameter int LB_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,
  input  logic         scan_en,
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
  input  logic         rsp_in_valid,
  input  logic [127:0] rsp_in_data,
  input  logic         cfg_valid,
  input  logic [15:0]  cfg_bank_base,
  input  logic         cfg_lb_enable
);

  logic         redirect_q;
  logic         redirect_external_q;
  logic [31:4]  redirect_target_q;
  logic         serving_q;
  logic         stopped_q;
  logic         record_allowed_q;
  logic [15:0]  stream_base_q;
  logic [12:0]  head_q;
  logic [12:0]  head_plus_one_q;
  logic [12:0]  issue_q;
  logic [12:0]  issue_plus_one_q;
  logic [3:0]   pending_q;
  logic [7:0]   arrived_q;
  logic         error_done_q;
  logic         bank_load_q;
  logic         new_issue_q;
  logic [7:0]   buffer_write_q;
  logic         error_load_q;
  logic [5:0]   inflight_valid_q;
  logic [11:0]  inflight_pc_q [6];
  logic         out_valid_q;
  logic [127:0] out_data_q;
  logic [31:4]  out_pc_q;
  logic [3:0]   out_pc_low_q;
  logic         out_error_q;
  logic         out_from_bank_q;

  logic         in_range;
  logic         lookup_enable;
  logic         loop_hit;
  logic         first_issue;
  logic         internal_redirect;
  logic [12:0]  head;
  logic [12:0]  issue;
  logic [12:0]  issue_start;
  logic [3:0]   pending;
  logic [7:0]   arrived;
  logic         error_done;
  logic [7:0]   head_loaded;
  logic         slot_valid;
  logic [7:0]   response_slot;
  logic         denial;
  logic [2:0]   head_index;
  logic         head_arrived;
  logic         response_to_head;
  logic         out_free;
  logic         bank_mode;
  logic         base_match;
  logic         stream_stopped;
  logic         error_next;
  logic         bank_load;
  logic         error_load;
  logic         loop_serve;
  logic         head_buffered;
  logic         head_bypass;
  logic         error_waiting;
  logic         load_waiting;
  logic         issue_open;
  logic         new_issue;
  logic [7:0]   buffer_write;
  logic [7:0]   buffer_select;
  logic         request_valid;
  logic [11:0]  request_pc;
  logic         record_valid;
  logic         loop_advance;
  logic         take_bypass;
  logic [127:0] loop_data;
  logic [11:0]  loop_pc;
  logic [127:0] buffer_data;
  logic [127:0] out_data_next;
  logic [31:4]  out_pc_next;
  logic         out_clk;

  // redirect register
  // a configuration that ends a served loop redirects the stream to the next
  // body bundle, whose pc the loop buffer reads out in that cycle
  assign internal_redirect = cfg_valid & serving_q & ~redirect_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      redirect_q <= 1'b0;
      redirect_external_q <= 1'b0;
    end else begin
      redirect_q <= fetch_redirect_valid | internal_redirect;
      redirect_external_q <= fetch_redirect_valid;
    end

  always_ff @(posedge clk)
    if (fetch_redirect_valid)
      redirect_target_q <= fetch_redirect_target[31:4];
    else if (internal_redirect)
      redirect_target_q <= {out_pc_q[31:16], loop_pc};

  // redirect decode
  assign in_range = redirect_target_q[31:16] == cfg_bank_base;
  assign lookup_enable = redirect_external_q & cfg_lb_enable & ~cfg_valid & in_range;
  assign first_issue = redirect_q & in_range & ~loop_hit;
  assign issue_start = in_range ? {1'b0, redirect_target_q[15:4]} + 13'd1 : {1'b0, redirect_target_q[15:4]};

  // stream state
  // bundle_ready and rsp_in_valid arrive late, so they only set the event
  // registers below. the pointers, the count and the arrival bits take the
  // events one cycle later, and their current values are formed here
  always_comb
    for (int entry = 0; entry < 8; entry++)
      head_loaded[entry] = bank_load_q & (head_q[2:0] == 3'(entry));

  assign head = bank_load_q ? head_plus_one_q : head_q;
  assign issue = new_issue_q ? issue_plus_one_q : issue_q;
  assign pending = pending_q + 4'(new_issue_q) - 4'(bank_load_q);
  assign arrived = (arrived_q & ~head_loaded) | buffer_write_q;
  assign error_done = error_done_q | error_load_q;

  // responses
  // an empty response in a valid slot is a denial, replayed in the same cycle
  assign slot_valid = inflight_valid_q[5] & ~redirect_q;
  assign denial = slot_valid & ~rsp_in_valid;

  assign head_index = head[2:0];
  assign head_arrived = arrived[head_index];
  assign response_to_head = inflight_pc_q[5][2:0] == head_index;

  // stream control
  assign out_free = ~out_valid_q | fetch_bundle_ready;
  assign bank_mode = ~redirect_q & ~serving_q;
  assign base_match = stream_base_q == cfg_bank_base;
  assign stream_stopped = stopped_q | issue[12] | ~base_match;
  assign error_next = stream_stopped & (pending == 4'd0) & ~error_done;

  // load conditions from registers, so that each pin enters last
  assign head_buffered = bank_mode & head_arrived;
  assign head_bypass = bank_mode & slot_valid & response_to_head;
  assign error_waiting = (bank_mode & error_next) | (redirect_q & ~in_range);
  assign loop_serve = serving_q & ~redirect_q & ~cfg_valid;
  assign load_waiting = head_buffered | error_waiting | loop_serve | (redirect_q & loop_hit);

  assign bank_load = out_free & (head_buffered | (rsp_in_valid & head_bypass));
  assign error_load = out_free & error_waiting;
  assign loop_advance = out_free & loop_serve;

  assign issue_open = bank_mode & ~stream_stopped & ~pending[3];
  assign new_issue = issue_open & ~denial;

  always_comb
    for (int entry = 0; entry < 8; entry++) begin
      buffer_select[entry] = bank_mode & arrived[entry] & (head_index == 3'(entry));
      response_slot[entry] = slot_valid & (inflight_pc_q[5][2:0] == 3'(entry));
      buffer_write[entry] = rsp_in_valid & response_slot[entry] & ~(response_to_head & out_free);
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      serving_q <= 1'b0;
      stopped_q <= 1'b1;
      head_q <= '0;
      head_plus_one_q <= 13'd1;
      issue_q <= '0;
      issue_plus_one_q <= 13'd1;
      pending_q <= '0;
      arrived_q <= '0;
      error_done_q <= 1'b1;
    end else if (redirect_q) begin
      serving_q <= loop_hit;
      stopped_q <= ~first_issue;
      head_q <= {1'b0, redirect_target_q[15:4]};
      head_plus_one_q <= {1'b0, redirect_target_q[15:4]} + 13'd1;
      issue_q <= issue_start;
      issue_plus_one_q <= issue_start + 13'd1;
      pending_q <= 4'(first_issue);
      arrived_q <= '0;
      error_done_q <= loop_hit;
    end else begin
      serving_q <= serving_q & ~cfg_valid;
      stopped_q <= stream_stopped;
      head_q <= head;
      head_plus_one_q <= head + 13'd1;
      issue_q <= issue;
      issue_plus_one_q <= issue + 13'd1;
      pending_q <= pending;
      arrived_q <= arrived;
      error_done_q <= error_done;
    end

  // event registers, the only stream state that the late pins reach
  always_ff @(posedge clk)
    if (!rst_n) begin
      bank_load_q <= 1'b0;
      new_issue_q <= 1'b0;
      buffer_write_q <= '0;
      error_load_q <= 1'b0;
    end else begin
      bank_load_q <= bank_load;
      new_issue_q <= new_issue;
      buffer_write_q <= buffer_write;
      error_load_q <= error_load;
    end

  always_ff @(posedge clk)
    if (redirect_q)
      stream_base_q <= redirect_target_q[31:16];

  // recording is held off from a configuration to the next external redirect
  always_ff @(posedge clk)
    if (!rst_n)
      record_allowed_q <= 1'b0;
    else if (redirect_q && redirect_external_q)
      record_allowed_q <= 1'b1;
    else if (cfg_valid)
      record_allowed_q <= 1'b0;

  // request register and in-flight slots
  assign request_valid = denial | first_issue | issue_open;
  assign request_pc = denial ? inflight_pc_q[5] : (redirect_q ? redirect_target_q[15:4] : issue[11:0]);

  always_ff @(posedge clk)
    if (!rst_n)
      inflight_valid_q <= '0;
    else
      inflight_valid_q <= {inflight_valid_q[4:0] & {5{~redirect_q}}, request_valid};

  always_ff @(posedge clk) begin
    inflight_pc_q[0] <= request_pc;
    for (int stage = 1; stage < 6; stage++)
      inflight_pc_q[stage] <= inflight_pc_q[stage-1];
  end

  assign req_out_valid = inflight_valid_q[0];
  assign req_out_bank = inflight_pc_q[0][2:0];
  assign req_out_index = inflight_pc_q[0][11:3];

  // prefetch buffer
  ispm_prefetch_buffer u_buffer (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (buffer_write),
    .write_data   (rsp_in_data),
    .read_select  (buffer_select),
    .read_data    (buffer_data)
  );

  // loop buffer
  assign record_valid = out_valid_q & fetch_bundle_ready & out_from_bank_q & record_allowed_q & cfg_lb_enable & ~cfg_valid;

  ispm_loop_buffer #(
    .LB_DEPTH (LB_DEPTH)
  ) u_loop_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .record_valid  (record_valid),
    .record_pc     (out_pc_q[15:4]),
    .record_data   (out_data_q),
    .clear         (cfg_valid),
    .lookup        (redirect_q),
    .lookup_enable (lookup_enable),
    .lookup_pc     (redirect_target_q[15:4]),
    .lookup_hit    (loop_hit),
    .serving       (serving_q),
    .advance       (loop_advance),
    .read_data     (loop_data),
    .read_pc       (loop_pc)
  );

  // output register
  // both buffers read zero unless selected, and every select comes from
  // registers, so rsp_in_data passes only the bypass mux
  assign take_bypass = bank_mode & ~head_arrived & (pending != 4'd0);
  assign out_data_next = take_bypass ? rsp_in_data : (loop_data | buffer_data);

  always_comb
    if (redirect_q)
      out_pc_next = redirect_target_q;
    else if (serving_q)
      out_pc_next = {out_pc_q[31:16], loop_pc};
    else if (error_next)
      out_pc_next = {issue[12] ? stream_base_q + 16'd1 : stream_base_q, issue[11:0]};
    else
      out_pc_next = {stream_base_q, head[11:0]};

  // a held bundle stays valid anyway, so the loads need no out_free here
  always_ff @(posedge clk)
    if (!rst_n || !rst_early_n || fetch_redirect_valid)
      out_valid_q <= 1'b0;
    else
      out_valid_q <= (out_valid_q & ~fetch_bundle_ready) | load_waiting | (rsp_in_valid & head_bypass);

  always_ff @(posedge clk)
    if (!rst_n) begin
      out_error_q <= 1'b0;
      out_from_bank_q <= 1'b0;
    end else if (out_free) begin
      out_error_q <= redirect_q ? ~in_range : (~serving_q & error_next);
      out_from_bank_q <= bank_mode & ~error_next;
    end

  // the bundle fields are clocked through a gate so that bundle_ready drives
  // one gate enable instead of a hold mux on every bit
  ispm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_free),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // the low PC bits are always zero but still come from a register, so the
  // port has a clocked arc in every bit of the partition's timing view
  always_ff @(posedge out_clk) begin
    out_data_q <= out_data_next;
    out_pc_q <= out_pc_next;
    out_pc_low_q <= 4'h0;
  end

  assign fetch_bundle_valid = out_valid_q;
  assign fetch_bundle_data = out_data_q;
  assign fetch_bundle_pc = {out_pc_q, out_pc_low_q};
  assign fetch_bundle_error = out_error_q;

endmodule
