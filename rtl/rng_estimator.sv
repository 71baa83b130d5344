module rng_estimator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // captured channel outputs
  input  logic [3:0]       dump_valid,
  input  logic [3:0]       dump_last,
  input  logic [3:0][31:0] dump_comp_i,
  input  logic [3:0]       bank_done,
  input  logic [3:0][15:0] interval,
  input  logic [3:0][15:0] epochs,
  input  logic [3:0]       saturated,
  input  logic [3:0]       overrun,
  input  logic [3:0]       ack,
  input  logic [3:0]       ack_error,
  input  logic [3:0][31:0] ack_data_i,
  input  logic [3:0][31:0] ack_data_q,

  // registers
  input  logic [3:0]       soft_reset,
  input  logic [3:0][3:0]  component,
  input  logic [3:0][7:0]  ambiguity,
  input  logic [3:0]       predict_late,
  input  logic [8:0]       fifo_level,
  output logic             ambiguity_update,
  output logic [1:0]       ambiguity_channel,
  output logic [2:0]       ambiguity_bit,
  output logic             ambiguity_value,
  output logic             record_dropped,

  // bank readout requests toward the channels
  output logic [3:0]       bank_rd_valid,
  output logic [3:0][7:0]  bank_rd_addr,

  // record words toward the result FIFO
  output logic             fifo_write,
  output logic [31:0]      fifo_data
);

  localparam logic [8:0] LAST_LEVEL_FOR_RECORD = 9'd248;

  logic [3:0][31:0] component_running;
  logic [3:0][31:0] component_total;
  logic [3:0]       job_pending;
  logic [3:0][15:0] pending_interval;
  logic [3:0][15:0] pending_epoch;
  logic [3:0]       pending_saturated;
  logic [3:0]       pending_overrun;
  logic [3:0][31:0] pending_component;

  logic [1:0]       slot_live;
  logic [1:0]       slot_kill;
  logic [1:0][1:0]  slot_channel;
  logic [1:0][15:0] slot_interval;
  logic [1:0][15:0] slot_epoch;
  logic [1:0]       slot_saturated;
  logic [1:0]       slot_overrun;
  logic [1:0][31:0] slot_component;
  logic             next_slot;

  logic             request_active;
  logic [1:0]       request_channel;
  logic             request_slot;
  logic [7:0]       request_address;
  logic [3:0]       startable;
  logic             start;
  logic [1:0]       start_channel;
  logic             request_abort;

  logic             select_valid;
  logic             select_error;
  logic [31:0]      select_data_i;
  logic [31:0]      select_data_q;
  logic [1:0]       ack_channel;
  logic [4:0]       tag_valid;
  logic [4:0]       tag_slot;
  logic             answer_slot;

  logic             accumulate;
  logic             first_bin;
  logic [7:0]       bin;
  logic [7:0]       bin_count;
  logic             sum_slot;
  logic [39:0]      sum_i;
  logic [39:0]      sum_q;
  logic [39:0]      fold_i;
  logic [39:0]      fold_q;
  logic [39:0]      term_i;
  logic [39:0]      term_q;
  logic [1:0]       abort;

  logic             finish;
  logic             finish_slot;
  logic [1:0]       finish_channel;
  logic             finish_abort;
  logic [3:0]       order;
  logic             order_valid;
  logic [2:0]       order_bit;
  logic [31:0]      finish_component;
  logic             component_negative;
  logic [7:0]       ambiguity_next;
  logic [7:0]       cycles;
  logic             record_fits;
  logic [7:0][31:0] record;
  logic             writing;
  logic [2:0]       write_index;

  // component sum and interval status of each channel
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic        job_clk;
    logic [31:0] component_next;

    // Gates are open while in reset. Their registers then also take the
    // reset on the clock edges before release, which a simulator needs when
    // reset is low from time zero and shows no falling edge.
    rng_clock_gate u_job_gate (
      .clk         (clk),
      .enable      (bank_done[c] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (job_clk)
    );

    assign component_next = component_running[c] + dump_comp_i[c];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        component_running[c] <= '0;
        component_total[c] <= '0;
      end else if (soft_reset[c]) begin
        component_running[c] <= '0;
      end else if (dump_valid[c]) begin
        component_running[c] <= dump_last[c] ? 32'd0 : component_next;
        if (dump_last[c]) begin
          component_total[c] <= component_next;
        end
      end
    end

    logic [15:0] interval_value;
    logic [15:0] epoch_value;
    logic        saturated_bit;
    logic        overrun_bit;
    logic [31:0] component_value;

    always_ff @(posedge job_clk or negedge rst_n) begin
      if (!rst_n) begin
        interval_value <= '0;
        epoch_value <= '0;
        saturated_bit <= 1'b0;
        overrun_bit <= 1'b0;
        component_value <= '0;
      end else begin
        interval_value <= interval[c];
        epoch_value <= epochs[c];
        saturated_bit <= saturated[c];
        overrun_bit <= overrun[c];
        component_value <= (dump_valid[c] & dump_last[c]) ? component_next : component_total[c];
      end
    end

    assign pending_interval[c] = interval_value;
    assign pending_epoch[c] = epoch_value;
    assign pending_saturated[c] = saturated_bit;
    assign pending_overrun[c] = overrun_bit;
    assign pending_component[c] = component_value;

    // a job is pending from bank_done until its requests start
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        job_pending[c] <= 1'b0;
      end else if (soft_reset[c]) begin
        job_pending[c] <= 1'b0;
      end else if (bank_done[c]) begin
        job_pending[c] <= 1'b1;
      end else if (start && start_channel == 2'(c)) begin
        job_pending[c] <= 1'b0;
      end
    end

    // request registers toward the channel
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_rd_valid[c] <= 1'b0;
        bank_rd_addr[c] <= '0;
      end else begin
        bank_rd_valid[c] <= request_active & ~request_abort & (request_channel == 2'(c));
        bank_rd_addr[c] <= request_address;
      end
    end
  end

  // Started jobs take one of two slots, which hold their fields until the
  // record. A channel's next job may start while the answers of its previous
  // job are still in flight, so every request carries its slot down to the
  // select stage.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic slot_clk;

    assign slot_kill[s] = slot_live[s] & (soft_reset[slot_channel[s]] | abort[s]);

    rng_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((start & (next_slot == 1'(s))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_channel[s] <= '0;
        slot_interval[s] <= '0;
        slot_epoch[s] <= '0;
        slot_saturated[s] <= 1'b0;
        slot_overrun[s] <= 1'b0;
        slot_component[s] <= '0;
      end else begin
        slot_channel[s] <= start_channel;
        slot_interval[s] <= pending_interval[start_channel];
        slot_epoch[s] <= pending_epoch[start_channel];
        slot_saturated[s] <= pending_saturated[start_channel];
        slot_overrun[s] <= pending_overrun[start_channel];
        slot_component[s] <= pending_component[start_channel];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_live[s] <= 1'b0;
      end else if (start && next_slot == 1'(s)) begin
        slot_live[s] <= 1'b1;
      end else if (slot_kill[s] || (finish && finish_slot == 1'(s))) begin
        slot_live[s] <= 1'b0;
      end
    end
  end

  // request side: one bin per cycle, channels in order 0 to 3
  assign startable = job_pending & ~soft_reset;

  always_comb begin
    start_channel = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (startable[c]) begin
        start_channel = 2'(c);
      end
    end
  end

  // A job waits for its slot, which is still busy only when the job started
  // in between was dropped within a few cycles of its start.
  assign start = ~request_active & |startable & ~slot_live[next_slot];
  assign request_abort = ~slot_live[request_slot] | slot_kill[request_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_active <= 1'b0;
      request_channel <= '0;
      request_slot <= 1'b0;
      request_address <= '0;
      next_slot <= 1'b0;
    end else if (start) begin
      request_active <= 1'b1;
      request_channel <= start_channel;
      request_slot <= next_slot;
      request_address <= '0;
      next_slot <= ~next_slot;
    end else if (request_active) begin
      request_address <= request_address + 8'd1;
      if (request_abort || request_address == 8'hFF) begin
        request_active <= 1'b0;
      end
    end
  end

  // response side: select the one channel that answers
  always_comb begin
    ack_channel = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (ack[c]) begin
        ack_channel = 2'(c);
      end
    end
  end

  logic select_clk;

  rng_clock_gate u_select_gate (
    .clk         (clk),
    .enable      ((|ack) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= |ack;
    end
  end

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_error <= 1'b0;
      select_data_i <= '0;
      select_data_q <= '0;
    end else begin
      select_error <= ack_error[ack_channel];
      select_data_i <= ack_data_i[ack_channel];
      select_data_q <= ack_data_q[ack_channel];
    end
  end

  // Slot of each request from the request register (Q) to the select stage
  // (Q + 4), the answer latency of the readout pipeline. A dropped job's
  // requests still in flight lose their tag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_slot <= '0;
    end else begin
      tag_valid[0] <= request_active & ~request_abort;
      tag_slot[0] <= request_slot;
      for (int stage = 1; stage < 5; stage++) begin
        tag_valid[stage] <= tag_valid[stage - 1] & ~slot_kill[tag_slot[stage - 1]];
        tag_slot[stage] <= tag_slot[stage - 1];
      end
    end
  end

  assign answer_slot = tag_slot[4];

  // An answer with the error bit drops the job of its own request. The
  // channel refuses reads while in reset and around a swap of its banks.
  always_comb begin
    abort = '0;
    if (select_valid && tag_valid[4] && select_error) begin
      abort[answer_slot] = 1'b1;
    end
  end

  assign accumulate = select_valid & tag_valid[4] & ~select_error & ~slot_kill[answer_slot];
  assign first_bin = (bin_count == 8'd0);
  assign bin = first_bin ? 8'd0 : bin_count;

  // sums and folds
  assign term_i = {{8{select_data_i[31]}}, select_data_i};
  assign term_q = {{8{select_data_q[31]}}, select_data_q};

  logic sum_clk;

  rng_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (accumulate | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      fold_i <= '0;
      fold_q <= '0;
      sum_slot <= 1'b0;
    end else begin
      sum_slot <= answer_slot;
      sum_i <= (first_bin ? 40'd0 : sum_i) + term_i;
      sum_q <= (first_bin ? 40'd0 : sum_q) + term_q;
      if (bin[7]) begin
        fold_i <= (first_bin ? 40'd0 : fold_i) - term_i;
      end else begin
        fold_i <= (first_bin ? 40'd0 : fold_i) + term_i;
      end
      if (bin[7] ^ bin[6]) begin
        fold_q <= (first_bin ? 40'd0 : fold_q) - term_i;
      end else begin
        fold_q <= (first_bin ? 40'd0 : fold_q) + term_i;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count <= '0;
      finish <= 1'b0;
      finish_slot <= 1'b0;
    end else begin
      finish <= accumulate & (bin == 8'hFF);
      finish_slot <= answer_slot;
      if (accumulate) begin
        bin_count <= bin + 8'd1;
      end else if (slot_kill[sum_slot]) begin
        bin_count <= '0;
      end
    end
  end

  // record: ambiguity bit of the current component, then the FIFO check
  assign finish_channel = slot_channel[finish_slot];
  assign order = component[finish_channel];
  assign order_valid = (order != 4'd0) & (order <= 4'd8);
  assign order_bit = 3'(order - 4'd1);
  assign finish_component = slot_component[finish_slot];
  assign component_negative = finish_component[31];
  assign finish_abort = soft_reset[finish_channel];

  always_comb begin
    ambiguity_next = ambiguity[finish_channel];
    if (order_valid) begin
      ambiguity_next[order_bit] = component_negative;
    end
  end

  // gray code to binary
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      cycles[b] = ^(ambiguity_next >> b);
    end
  end

  assign record_fits = (fifo_level <= LAST_LEVEL_FOR_RECORD);

  logic record_clk;

  rng_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (finish | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
    end else begin
      record[0] <= {8'hA5, finish_channel, slot_saturated[finish_slot], predict_late[finish_channel],
                    slot_overrun[finish_slot], 3'b000, slot_interval[finish_slot]};
      record[1] <= {16'd0, slot_epoch[finish_slot]};
      record[2] <= sum_i[31:0];
      record[3] <= sum_q[31:0];
      record[4] <= {sum_i[39:32], sum_q[39:32], 8'h00, cycles};
      record[5] <= fold_i[39:8];
      record[6] <= fold_q[39:8];
      record[7] <= finish_component;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ambiguity_update <= 1'b0;
      ambiguity_channel <= '0;
      ambiguity_bit <= '0;
      ambiguity_value <= 1'b0;
      record_dropped <= 1'b0;
      writing <= 1'b0;
      write_index <= '0;
    end else begin
      ambiguity_update <= finish & ~finish_abort & order_valid;
      ambiguity_channel <= finish_channel;
      ambiguity_bit <= order_bit;
      ambiguity_value <= component_negative;
      record_dropped <= finish & ~finish_abort & ~record_fits;
      if (finish && !finish_abort && record_fits) begin
        writing <= 1'b1;
        write_index <= '0;
      end else if (writing) begin
        write_index <= write_index + 3'd1;
        if (write_index == 3'd7) begin
          writing <= 1'b0;
        end
      end
    end
  end

  assign fifo_write = writing;
  assign fifo_data = record[write_index];

endmodule
