module rng_fold_bank (
  input  logic               clk_half,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               present,
  input  logic               active,
  input  logic               active_next,
  input  logic               bank,
  input  logic               bank_next,
  input  logic [7:0]         bin,
  input  logic               interval_first,
  input  logic               interval_last,
  input  logic [15:0]        interval_number,
  input  logic [15:0]        epoch_count,
  input  logic signed [15:0] filtered_in_phase,
  input  logic signed [15:0] filtered_quadrature,
  input  logic               readout_request,
  input  logic [7:0]         readout_address,
  output logic               readout_reject,
  output logic [31:0]        readout_data_i,
  output logic [31:0]        readout_data_q,
  output logic               zeroing,
  output logic               done_ready,
  output logic [15:0]        done_interval,
  output logic [15:0]        done_epochs,
  output logic               done_saturated,
  output logic               done_overrun
);

  // bank 0 is ping, bank 1 is pong
  logic        read_enable [2];
  logic [7:0]  read_address [2];
  logic [31:0] read_data_i [2];
  logic [31:0] read_data_q [2];
  logic        write_enable [2];
  logic [7:0]  write_address [2];
  logic [31:0] write_data_i [2];
  logic [31:0] write_data_q [2];

  logic [7:0]  zero_address;
  logic        clean [2];
  logic [8:0]  readout_count;
  logic        idle_bank;
  logic        readout_window;
  logic        readout_blocked;
  logic        readout_accept;
  logic        clear_valid;
  logic        clear_bank;
  logic [7:0]  clear_address;
  logic        readout_clk;

  // update pipeline: read (cycle m), capture (m+1), add (m+2), write (m+3)
  logic               capture_valid;
  logic               capture_bank;
  logic [7:0]         capture_bin;
  logic               capture_last;
  logic               add_valid;
  logic               add_bank;
  logic [7:0]         add_bin;
  logic               add_last;
  logic signed [15:0] add_in_phase;
  logic signed [15:0] add_quadrature;
  logic [31:0]        add_read_i;
  logic [31:0]        add_read_q;

  logic        written_valid [3];
  logic        written_bank [3];
  logic [7:0]  written_bin [3];
  logic [31:0] written_i [3];
  logic [31:0] written_q [3];

  logic [2:0]  forward_match;
  logic [3:0]  forward_select;
  logic [31:0] base_i;
  logic [31:0] base_q;
  logic [32:0] total_i;
  logic [32:0] total_q;
  logic [31:0] result_i;
  logic [31:0] result_q;
  logic        saturate_i;
  logic        saturate_q;
  logic        saturate_now;

  logic        interval_overrun;
  logic        snapshot_clk;
  logic        snapshot_load;
  logic        saturated_sticky;
  logic        done_now;
  logic        done_pending;
  logic        pending_saturated;

  // memories
  rng_sram_2p u_ping_i (
    .clk           (clk_half),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data_i[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data_i[0])
  );

  rng_sram_2p u_ping_q (
    .clk           (clk_half),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data_q[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data_q[0])
  );

  rng_sram_2p u_pong_i (
    .clk           (clk_half),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data_i[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data_i[1])
  );

  rng_sram_2p u_pong_q (
    .clk           (clk_half),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data_q[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data_q[1])
  );

  // port use per bank
  for (genvar b = 0; b < 2; b++) begin : g_port
    logic update_here;
    logic readout_here;
    logic write_here;
    logic clear_here;

    assign update_here = active & (bank == 1'(b));
    assign readout_here = readout_accept & (idle_bank == 1'(b));
    assign write_here = written_valid[0] & (written_bank[0] == 1'(b));
    assign clear_here = clear_valid & (clear_bank == 1'(b));

    assign read_enable[b] = update_here | readout_here;
    assign read_address[b] = update_here ? bin : readout_address;
    assign write_enable[b] = zeroing | write_here | clear_here;
    assign write_address[b] = zeroing ? zero_address : write_here ? written_bin[0] : clear_address;
    assign write_data_i[b] = (zeroing | ~write_here) ? '0 : written_i[0];
    assign write_data_q[b] = (zeroing | ~write_here) ? '0 : written_q[0];
  end

  // zeroing after every reset
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      zeroing <= 1'b1;
      zero_address <= '0;
    end else if (zeroing) begin
      zero_address <= zero_address + 8'd1;
      zeroing <= (zero_address != 8'd255);
    end
  end

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_bank <= 1'b0;
      capture_bin <= '0;
      capture_last <= 1'b0;
      add_valid <= 1'b0;
      add_bank <= 1'b0;
      add_bin <= '0;
      add_last <= 1'b0;
      add_in_phase <= '0;
      add_quadrature <= '0;
      add_read_i <= '0;
      add_read_q <= '0;
    end else begin
      capture_valid <= active;
      capture_bank <= bank;
      capture_bin <= bin;
      capture_last <= interval_last;
      add_valid <= capture_valid;
      add_bank <= capture_bank;
      add_bin <= capture_bin;
      add_last <= capture_last;
      add_in_phase <= filtered_in_phase;
      add_quadrature <= filtered_quadrature;
      add_read_i <= capture_bank ? read_data_i[1] : read_data_i[0];
      add_read_q <= capture_bank ? read_data_q[1] : read_data_q[0];
    end
  end

  // forwarding from the three writes still in flight, newest first, matched
  // on bank and bin so that a swap never carries a sum into the other bank.
  // The match is decided one cycle ahead, in the capture cycle, against the
  // stages that become the writes in flight of the add cycle: the add stage
  // becomes written stage 0, written stage 0 becomes 1 and 1 becomes 2. All
  // of these registers load on every clk_half edge, so the registered select
  // equals the match of the add cycle, and the add cycle starts from a
  // register-driven multiplexer.
  assign forward_match[0] = add_valid & (add_bank == capture_bank) & (add_bin == capture_bin);
  assign forward_match[1] = written_valid[0] & (written_bank[0] == capture_bank) & (written_bin[0] == capture_bin);
  assign forward_match[2] = written_valid[1] & (written_bank[1] == capture_bank) & (written_bin[1] == capture_bin);

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      forward_select <= 4'b0001;
    end else begin
      forward_select <= {forward_match[0], ~forward_match[0] & forward_match[1], ~forward_match[0] & ~forward_match[1] & forward_match[2], ~(|forward_match)};
    end
  end

  // one-hot select: bit 3 written stage 0, bit 2 stage 1, bit 1 stage 2,
  // bit 0 the SRAM's read data
  always_comb begin
    base_i = ({32{forward_select[3]}} & written_i[0]) | ({32{forward_select[2]}} & written_i[1]) | ({32{forward_select[1]}} & written_i[2]) | ({32{forward_select[0]}} & add_read_i);
    base_q = ({32{forward_select[3]}} & written_q[0]) | ({32{forward_select[2]}} & written_q[1]) | ({32{forward_select[1]}} & written_q[2]) | ({32{forward_select[0]}} & add_read_q);
  end

  // the bank's sums as parallel-prefix adders, as in the carrier NCO
  rng_prefix_adder #(.WIDTH(33)) u_total_i_adder (
    .a   ({base_i[31], base_i}),
    .b   (33'(add_in_phase)),
    .sum (total_i)
  );

  rng_prefix_adder #(.WIDTH(33)) u_total_q_adder (
    .a   ({base_q[31], base_q}),
    .b   (33'(add_quadrature)),
    .sum (total_q)
  );
  assign saturate_i = total_i[32] ^ total_i[31];
  assign saturate_q = total_q[32] ^ total_q[31];
  assign result_i = saturate_i ? {total_i[32], {31{~total_i[32]}}} : total_i[31:0];
  assign result_q = saturate_q ? {total_q[32], {31{~total_q[32]}}} : total_q[31:0];
  assign saturate_now = add_valid & (saturate_i | saturate_q);

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        written_valid[stage] <= 1'b0;
        written_bank[stage] <= 1'b0;
        written_bin[stage] <= '0;
        written_i[stage] <= '0;
        written_q[stage] <= '0;
      end
    end else begin
      written_valid[0] <= add_valid;
      written_bank[0] <= add_bank;
      written_bin[0] <= add_bin;
      written_i[0] <= result_i;
      written_q[0] <= result_q;
      for (int stage = 1; stage < 3; stage++) begin
        written_valid[stage] <= written_valid[stage-1];
        written_bank[stage] <= written_bank[stage-1];
        written_bin[stage] <= written_bin[stage-1];
        written_i[stage] <= written_i[stage-1];
        written_q[stage] <= written_q[stage-1];
      end
    end
  end

  // readout of the idle bank, refused while any update in flight or about
  // to start touches it, so a bin is never read and written in one cycle.
  // The estimator learns of a refusal four clk_quarter cycles after its
  // request and drops the job, whose later requests are already on their
  // way. So a read after a refused read is refused too, up to the next read
  // of bin 0, which starts a job: a dropped job's reads clear nothing in the
  // bank that became idle at the swap and do not count toward its 256.
  assign idle_bank = ~bank;
  assign readout_window = zeroing | (active_next & (bank_next == idle_bank)) | (capture_valid & (capture_bank == idle_bank)) | (add_valid & (add_bank == idle_bank)) | (written_valid[0] & (written_bank[0] == idle_bank));
  assign readout_reject = readout_window | (readout_blocked & (readout_address != 8'd0));
  assign readout_accept = readout_request & ~readout_reject;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      readout_blocked <= 1'b0;
    end else if (readout_request) begin
      readout_blocked <= readout_reject;
    end
  end

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
      clear_bank <= 1'b0;
      clear_address <= '0;
    end else begin
      clear_valid <= readout_accept;
      clear_bank <= idle_bank;
      clear_address <= readout_address;
    end
  end

  rng_clock_gate u_readout_gate (
    .clk         (clk_half),
    .enable      (clear_valid),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_data_i <= '0;
      readout_data_q <= '0;
    end else begin
      readout_data_i <= clear_bank ? read_data_i[1] : read_data_i[0];
      readout_data_q <= clear_bank ? read_data_q[1] : read_data_q[0];
    end
  end

  // a bank is clean when zeroed or when all 256 bins were read after it was filled
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      clean[0] <= 1'b0;
      clean[1] <= 1'b0;
      readout_count <= '0;
    end else if (zeroing) begin
      clean[0] <= 1'b1;
      clean[1] <= 1'b1;
      readout_count <= '0;
    end else if (done_now) begin
      clean[add_bank] <= 1'b0;
      readout_count <= '0;
    end else if (readout_accept) begin
      readout_count <= readout_count + 9'd1;
      if (readout_count == 9'd255) begin
        clean[idle_bank] <= 1'b1;
      end
    end
  end

  // interval status, presented with the last update's saturation
  assign snapshot_load = active & interval_last;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      interval_overrun <= 1'b0;
    end else if (active & interval_first) begin
      interval_overrun <= ~clean[bank];
    end
  end

  rng_clock_gate u_snapshot_gate (
    .clk         (clk_half),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_interval <= '0;
      done_epochs <= '0;
      done_overrun <= 1'b0;
    end else begin
      done_interval <= interval_number;
      done_epochs <= epoch_count;
      done_overrun <= interval_overrun;
    end
  end

  assign done_now = add_valid & add_last;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      saturated_sticky <= 1'b0;
      done_pending <= 1'b0;
      pending_saturated <= 1'b0;
    end else begin
      saturated_sticky <= ~done_now & (saturated_sticky | saturate_now);
      if (done_now & ~present) begin
        done_pending <= 1'b1;
        pending_saturated <= saturated_sticky | saturate_now;
      end else if (present) begin
        done_pending <= 1'b0;
      end
    end
  end

  assign done_ready = done_pending | done_now;
  assign done_saturated = done_pending ? pending_saturated : (saturated_sticky | saturate_now);

endmodule
