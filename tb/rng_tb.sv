module rng_tb;

  import rng_bench_pkg::*;

  localparam real RING_PERIOD_NS = 20.0;
  localparam real TEST_PERIOD_NS = 40.0;

  // traffic of the model-free runs: a constant IF sample with the carrier
  // left at phase 0 folds one value into bin 0 every clk_half cycle
  localparam logic [11:0] TRAFFIC_SAMPLE = 12'd1000;
  localparam int TRAFFIC_LOOP_LEN = 256;
  localparam int TRAFFIC_INT_LEN = 10;
  localparam int TRAFFIC_OUTPUTS = TRAFFIC_LOOP_LEN * TRAFFIC_INT_LEN;
  localparam int TRAFFIC_FIRST_EPOCH = 400;
  localparam int TRAFFIC_EPOCH_SPACING = 4096;

  real fast_period_ns = 5.555;
  string test_name;
  longint watchdog_cycles = 200_000;

  logic clk_fast = 1'b0;
  logic ring_clk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [11:0] adc_if_data;
  logic adc_epoch;
  logic rec_clk;
  logic [31:0] rec_data;
  logic rec_valid;
  logic rec_ready;
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", fast_period_ns));
    forever #(fast_period_ns / 2.0) clk_fast = !clk_fast;
  end

  // ring_clk starts at an offset that no clk_fast edge shares
  initial begin
    #3.1;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;
  end

  // test_clk runs only where a run asks for it, with scan_mode still 0
  bit test_clk_running = 1'b0;

  always #(TEST_PERIOD_NS / 2.0) begin
    if (test_clk_running)
      test_clk = !test_clk;
  end

  rng_top dut (
    .clk_fast       (clk_fast),
    .rst_n          (rst_n),
    .adc_if_data    (adc_if_data),
    .adc_epoch      (adc_epoch),
    .rec_clk        (rec_clk),
    .rec_data       (rec_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_clk       (test_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  rng_if_source u_source (
    .clk_fast    (clk_fast),
    .rec_clk     (rec_clk),
    .adc_if_data (adc_if_data),
    .adc_epoch   (adc_epoch)
  );

  rng_record_monitor u_records (
    .clk_fast  (clk_fast),
    .rst_n     (rst_n),
    .rec_clk   (rec_clk),
    .rec_data  (rec_data),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready)
  );

  rng_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  rng_case_player u_case_player ();
  rng_ring_test u_ring_test ();
  rng_reset_test u_reset_test ();
  rng_fifo_test u_fifo_test ();
  rng_enable_test u_enable_test ();
  rng_delivery_test u_delivery_test ();
  rng_jobs_test u_jobs_test ();

  // run selection
  initial begin
    $timeformat(-9, 1, " ns", 1);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "ring": u_ring_test.run();
      "resets": u_reset_test.run();
      "fifo": u_fifo_test.run();
      "enable": u_enable_test.run();
      "delivery": u_delivery_test.run();
      "jobs": u_jobs_test.run();
      default: u_case_player.run(test_name);
    endcase
    finish_run();
  end

  // watchdog
  always @(posedge clk_fast) begin
    if (u_source.fast_cycles > watchdog_cycles && !verdict_given) begin
      fail($sformatf("watchdog: %s still running after %0d clk_fast cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  task automatic finish_run();
    if (verdict_given)
      return;
    $display("FIGURE cycles %0d", u_source.fast_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in run %s", errors, test_name);
    verdict_given = 1'b1;
    $finish;
  endtask

  task automatic drive_rst_n(input logic level);
    rst_n = level;
  endtask

  task automatic drive_ring_rst_n(input logic level);
    ring_rst_n = level;
  endtask

  task automatic wait_for_rec_clk(input int limit);
    fork
      begin
        @(posedge rec_clk);
      end
      begin
        u_source.wait_cycles(limit);
        fail($sformatf("rec_clk did not start within %0d clk_fast cycles of the reset", limit));
      end
    join_any
    disable fork;
  endtask

  // both resets from power-up, ring first
  task automatic reset_block();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    u_ring.wait_cycles(4);
    ring_rst_n = 1'b1;
    u_ring.wait_cycles(4);
    @(negedge clk_fast);
    rst_n = 1'b1;
    wait_for_rec_clk(64);
  endtask

  task automatic write_channel(input int channel, input int offset, input logic [31:0] data);
    u_ring.write(channel_address(channel, offset), data);
  endtask

  // every channel folds the constant traffic with the loop off
  task automatic start_traffic();
    for (int channel = 0; channel < 4; channel++) begin
      write_channel(channel, REG_LOOP_LEN, TRAFFIC_LOOP_LEN);
      write_channel(channel, REG_INT_LEN, TRAFFIC_INT_LEN);
      write_channel(channel, REG_CONTROL, 32'h1);
    end
    u_source.start_generated(TRAFFIC_SAMPLE, TRAFFIC_FIRST_EPOCH, TRAFFIC_EPOCH_SPACING);
  endtask

  // every channel gives at least one more record
  task automatic wait_for_new_records(input int limit);
    int count_before[4];
    int waited;
    bit done;
    for (int channel = 0; channel < 4; channel++)
      count_before[channel] = u_records.count(channel);
    for (waited = 0; waited < limit; waited += 256) begin
      done = 1'b1;
      for (int channel = 0; channel < 4; channel++)
        if (u_records.count(channel) == count_before[channel])
          done = 1'b0;
      if (done)
        return;
      u_source.wait_cycles(256);
    end
    fail($sformatf("not every channel gave a record within %0d clk_fast cycles (%0d %0d %0d %0d)", limit,
                   u_records.count(0), u_records.count(1), u_records.count(2), u_records.count(3)));
  endtask

  // Records of the constant traffic from index `first` up to `last` must
  // match exactly, apart from predict late and the epoch count in word 1,
  // which depend on where the epochs fall. Returns the intervals missing
  // between records.
  task automatic check_traffic_records(input int channel, input int first, input int last, input int first_interval,
                                       output int missing);
    logic [255:0] expected;
    logic [255:0] got;
    logic [255:0] ignored;
    int interval;
    ignored = '0;
    ignored[20] = 1'b1;
    ignored[32+:16] = '1;
    missing = 0;
    interval = first_interval;
    for (int index = first; index < last; index++) begin
      got = u_records.received[channel][index];
      if (interval_of(got) < interval) begin
        fail($sformatf("channel %0d record %0d has interval %0d, expected %0d or later", channel, index,
                       interval_of(got), interval));
        return;
      end
      missing += interval_of(got) - interval;
      interval = interval_of(got);
      expected = constant_record(channel, interval, TRAFFIC_OUTPUTS, constant_baseband(TRAFFIC_SAMPLE));
      if ((got & ~ignored) != (expected & ~ignored)) begin
        fail($sformatf("channel %0d record %0d (interval %0d) differs from the constant traffic:%s", channel, index,
                       interval, record_difference(got & ~ignored, expected & ~ignored)));
        return;
      end
      interval++;
    end
  endtask

endmodule
