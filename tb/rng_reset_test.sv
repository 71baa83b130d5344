module rng_reset_test;

  import rng_bench_pkg::*;

  // index of the first record of each channel after each rst_n
  int restart[4][$];

  task automatic mark_restart();
    for (int channel = 0; channel < 4; channel++)
      restart[channel].push_back(rng_tb.u_records.count(channel));
  endtask

  task automatic expect_core_in_reset(input logic [1:0] operation, input logic [15:0] address);
    logic [31:0] read_data;
    logic [7:0] status;
    bit answered;
    rng_tb.u_ring.access(operation, address, 32'h0000_0007, 1'b0, read_data, status, answered);
    if (!answered)
      fail($sformatf("no answer to an access of %03h during rst_n", address));
    else if (status != (STATUS_DONE | STATUS_ERROR))
      fail($sformatf("access of %03h during rst_n: status %02h, expected %02h", address, status,
                     STATUS_DONE | STATUS_ERROR));
    else if (operation == OP_READ && read_data != 0)
      fail($sformatf("read of %03h during rst_n returned %08h", address, read_data));
  endtask

  task automatic check_configuration();
    for (int channel = 0; channel < 4; channel++) begin
      rng_tb.u_ring.check(channel_address(channel, REG_CONTROL), 32'h1, '1);
      rng_tb.u_ring.check(channel_address(channel, REG_INT_LEN), rng_tb.TRAFFIC_INT_LEN, '1);
      rng_tb.u_ring.check(channel_address(channel, REG_LOOP_LEN), rng_tb.TRAFFIC_LOOP_LEN, '1);
    end
  endtask

  // ring_rst_n alone, asserted while a write is held: the write is dropped
  // whole or made whole, no answer leaves, and records keep coming
  task automatic ring_reset_alone();
    logic [63:0] frame;
    logic [31:0] read_data;
    logic [31:0] loop_gain;
    logic [7:0] status;
    int first_edge;
    int count_before[4];
    bit answered;
    frame = rng_tb.u_ring.make_frame(OP_WRITE, 4'(RING_NODE), channel_address(1, REG_LOOP_GAIN), 32'h0000_0A05);
    rng_tb.u_ring.returned.delete();
    rng_tb.u_ring.returned_edge.delete();
    rng_tb.u_ring.send(frame, 1'b0, first_edge);
    rng_tb.u_ring.wait_cycles(1);
    if (rng_tb.u_ring.returned.size() != 0)
      fail("the write was answered before ring_rst_n fell, so the held case was not reached");
    rng_tb.drive_ring_rst_n(1'b0);
    for (int channel = 0; channel < 4; channel++)
      count_before[channel] = rng_tb.u_records.count(channel);

    // one interval of every channel passes in ring reset
    rng_tb.u_ring.wait_cycles(1600);
    for (int channel = 0; channel < 4; channel++)
      if (rng_tb.u_records.count(channel) == count_before[channel])
        fail($sformatf("no record of channel %0d during ring_rst_n", channel));
    if (rng_tb.u_ring.returned.size() != 0)
      fail($sformatf("frame %016h left the ring during or after ring_rst_n", rng_tb.u_ring.returned[0]));

    // access in the first ring_clk cycle after the release
    rng_tb.drive_ring_rst_n(1'b1);
    rng_tb.u_ring.access(OP_READ, channel_address(0, REG_INT_LEN), '0, 1'b1, read_data, status, answered);
    if (!answered)
      note("the read in the first ring_clk cycle after ring_rst_n was not answered");
    else if (status != STATUS_DONE || read_data != rng_tb.TRAFFIC_INT_LEN)
      fail($sformatf("read in the first cycle after ring_rst_n: %08h status %02h", read_data, status));

    check_configuration();
    rng_tb.u_ring.read(channel_address(1, REG_LOOP_GAIN), loop_gain);
    if (loop_gain != 0 && loop_gain != 32'h0000_0A05)
      fail($sformatf("write cut by ring_rst_n left LOOP_GAIN at %08h", loop_gain));
    rng_tb.u_ring.write(channel_address(1, REG_LOOP_GAIN), 32'h0);
  endtask

  // rst_n alone, asserted while a write is held: the write is answered,
  // every core access meanwhile gets the error bit and the ring passes frames
  task automatic core_reset_alone(input bit write_first);
    logic [63:0] frame;
    logic [63:0] answer;
    logic [31:0] read_data;
    logic [31:0] int_len;
    logic [7:0] status;
    int first_edge;
    int answer_edge;
    bit answered;
    frame = rng_tb.u_ring.make_frame(OP_WRITE, 4'(RING_NODE), channel_address(2, REG_LOOP_GAIN), 32'h0000_0B06);
    rng_tb.u_ring.returned.delete();
    rng_tb.u_ring.returned_edge.delete();
    rng_tb.u_ring.send(frame, 1'b0, first_edge);
    rng_tb.u_source.pause();
    rng_tb.u_source.wait_cycles(1);
    rng_tb.drive_rst_n(1'b0);
    mark_restart();
    rng_tb.u_ring.collect(600, answer, answer_edge, answered);
    if (!answered)
      fail("the write held when rst_n fell was never answered");
    else if (answer[63:8] != frame[63:8] || (answer[7:0] != STATUS_DONE && answer[7:0] != (STATUS_DONE | STATUS_ERROR)))
      fail($sformatf("the write held when rst_n fell came back as %016h", answer));

    rng_tb.u_ring.check_pass_through({OP_WRITE, 2'b00, 4'd5, 16'h0012, 32'h0102_0304, 8'h00});
    expect_core_in_reset(OP_READ, channel_address(0, REG_INT_LEN));
    expect_core_in_reset(OP_WRITE, channel_address(0, REG_INT_LEN));
    expect_core_in_reset(OP_READ, carrier_address(0, 0, 0));
    expect_core_in_reset(OP_WRITE, range_address(1, 2, 3));
    expect_core_in_reset(OP_READ, ADDR_FIFO_LEVEL);
    expect_core_in_reset(OP_READ, ADDR_EPOCH_COUNT);
    rng_tb.u_ring.check_pass_through({OP_READ, 2'b00, 4'd7, 16'h0010, 32'h0000_0000, 8'h00});

    // release on a falling edge of ring_clk, with an access in its first cycle
    rng_tb.u_ring.wait_cycles(1);
    rng_tb.drive_rst_n(1'b1);
    rng_tb.u_source.resume();
    int_len = 32'd1;
    if (!write_first) begin
      rng_tb.u_ring.access(OP_READ, channel_address(0, REG_INT_LEN), '0, 1'b1, read_data, status, answered);
      if (!answered)
        fail("no answer to the read in the first ring_clk cycle after rst_n");
      else if (!(status == (STATUS_DONE | STATUS_ERROR) && read_data == 0) && !(status == STATUS_DONE && read_data == 1))
        fail($sformatf("read in the first cycle after rst_n: %08h status %02h", read_data, status));
    end else begin
      rng_tb.u_ring.access(OP_WRITE, channel_address(1, REG_INT_LEN), 32'h10, 1'b1, read_data, status, answered);
      if (!answered)
        fail("no answer to the write in the first ring_clk cycle after rst_n");
      else if (status == STATUS_DONE)
        int_len = 32'h10;
      else if (status != (STATUS_DONE | STATUS_ERROR))
        fail($sformatf("write in the first cycle after rst_n: status %02h", status));
    end
    rng_tb.wait_for_rec_clk(64);

    // core registers are back at their reset values
    rng_tb.u_ring.check(channel_address(0, REG_CONTROL), 32'h0, '1);
    rng_tb.u_ring.check(channel_address(0, REG_INT_LEN), 32'h1, '1);
    rng_tb.u_ring.check(channel_address(1, REG_INT_LEN), int_len, '1);
    rng_tb.u_ring.check(channel_address(2, REG_LOOP_GAIN), 32'h0, '1);
    rng_tb.u_ring.check(channel_address(3, REG_LOOP_LEN), 32'd64, '1);
    rng_tb.u_ring.check(ADDR_FIFO_LEVEL, 32'h0, '1);
  endtask

  // One access with rst_n falling `delay` ns after the last byte of its
  // frame was taken and rising at the twelfth falling edge of clk_fast
  // after that. The block is out of reset again on return.
  task automatic access_across_reset(input logic [1:0] operation, input logic [15:0] address,
                                     input logic [31:0] data, input real delay, output logic [7:0] status,
                                     output logic [31:0] read_data, output bit answered,
                                     output bit answer_first);
    realtime answer_time;
    realtime fall_time;
    fork
      begin
        rng_tb.u_ring.access(operation, address, data, 1'b0, read_data, status, answered);
        answer_time = $realtime;
      end
      begin
        @(negedge rng_tb.ring_in_frame);
        #(delay - rng_tb.RING_PERIOD_NS / 2.0);
        fall_time = $realtime;
        rng_tb.drive_rst_n(1'b0);
        rng_tb.u_source.wait_cycles(12);
        rng_tb.drive_rst_n(1'b1);
      end
    join
    answer_first = answered && answer_time < fall_time;
    rng_tb.wait_for_rec_clk(64);
    rng_tb.u_ring.wait_cycles(4);
  endtask

  // rst_n swept across a write and a read of an address that holds no
  // register, from the last byte of the frame to after the answer. Every
  // answer must carry the error bit, whether the access was completed or
  // dropped by the reset.
  task automatic reset_sweep_empty_address();
    logic [7:0] status;
    logic [31:0] read_data;
    bit answered;
    bit answer_first;
    bit write_passed;
    bit read_passed;
    real delay;
    int steps;
    write_passed = 1'b0;
    read_passed = 1'b0;
    steps = 0;
    for (delay = rng_tb.RING_PERIOD_NS / 2.0 + 0.5; !(write_passed && read_passed) && delay < 1000.0; delay += 3.0) begin
      access_across_reset(OP_WRITE, 16'h0007, 32'h0000_0012, delay, status, read_data, answered, answer_first);
      if (!answered)
        fail($sformatf("no answer to the write of 007 with rst_n falling %.1f ns after its last byte", delay));
      else if (status != (STATUS_DONE | STATUS_ERROR))
        fail($sformatf("write of 007 with rst_n falling %.1f ns after its last byte: status %02h, expected %02h",
                       delay, status, STATUS_DONE | STATUS_ERROR));
      write_passed |= answer_first;

      access_across_reset(OP_READ, 16'h0007, '0, delay, status, read_data, answered, answer_first);
      if (!answered)
        fail($sformatf("no answer to the read of 007 with rst_n falling %.1f ns after its last byte", delay));
      else if (status != (STATUS_DONE | STATUS_ERROR) || read_data != 0)
        fail($sformatf("read of 007 with rst_n falling %.1f ns after its last byte: %08h status %02h, expected 0 status %02h",
                       delay, read_data, status, STATUS_DONE | STATUS_ERROR));
      read_passed |= answer_first;
      steps++;
    end
    if (!(write_passed && read_passed))
      fail("the rst_n sweep did not pass the answer within 1,000 ns of the last byte");
    $display("rst_n sweep across an empty address: %0d steps of 3 ns", steps);
  endtask

  // Segment 0 of channel 0 is delivered at once and waits for an epoch,
  // and segment 1 waits for its delivery, which the epoch at sample
  // DELIVERY_EPOCH of a new stream starts. The probe is a write of range
  // word 7 of segment 1, sent `offset` samples after that epoch and refused
  // if it meets the delivery.
  localparam int DELIVERY_EPOCH = 64;

  task automatic probe_delivery(input int offset, input real delay, output logic [7:0] status, output bit answered,
                                output bit answer_first);
    logic [31:0] read_data;
    rng_tb.u_ring.write(carrier_address(0, 0, 7), 32'd0);
    rng_tb.u_ring.write(range_address(0, 0, 7), 32'd0);
    rng_tb.u_ring.write(carrier_address(0, 1, 7), 32'd0);
    rng_tb.u_ring.write(range_address(0, 1, 7), 32'd0);

    // a single epoch
    rng_tb.u_source.start_generated(12'd0, DELIVERY_EPOCH, 1 << 30);
    rng_tb.u_source.wait_for_sample(DELIVERY_EPOCH + offset);
    access_across_reset(OP_WRITE, range_address(0, 1, 7), 32'd0, delay, status, read_data, answered, answer_first);
    rng_tb.u_source.stop();
  endtask

  // The documents give no latency from adc_epoch to the sequencer, so the
  // probe offsets that meet the delivery are found first, with rst_n
  // falling after the answer. rst_n is then swept across the acknowledge
  // of a probe sent in the middle of them. A refused write must never be
  // answered as done, whether the reset completes it or drops it.
  task automatic reset_sweep_refused_write();
    logic [7:0] status;
    bit answered;
    bit answer_first;
    int refused;
    int first_refused;
    int last_refused;
    int middle;
    int answered_refused;
    int steps;
    refused = 0;
    for (int offset = -64; offset <= 32; offset += 8) begin
      probe_delivery(offset, 600.0, status, answered, answer_first);
      if (!answered || !answer_first) begin
        fail($sformatf("probe write sent %0d samples after the epoch was not answered before rst_n fell", offset));
      end else if (status == (STATUS_DONE | STATUS_REFUSED)) begin
        if (refused == 0)
          first_refused = offset;
        last_refused = offset;
        refused++;
      end else if (status != STATUS_DONE) begin
        fail($sformatf("probe write sent %0d samples after the epoch: status %02h", offset, status));
      end
    end
    if (refused == 0) begin
      fail("no probe write met the delivery of its segment");
      return;
    end
    middle = (first_refused + last_refused) / 2;

    answered_refused = 0;
    steps = 0;
    for (real delay = 100.0; delay <= 240.0; delay += 4.0) begin
      probe_delivery(middle, delay, status, answered, answer_first);
      if (!answered)
        fail($sformatf("no answer to the write during a delivery with rst_n falling %.1f ns after its last byte", delay));
      else if (status == (STATUS_DONE | STATUS_REFUSED))
        answered_refused++;
      else if (status != (STATUS_DONE | STATUS_ERROR))
        fail($sformatf("write during a delivery with rst_n falling %.1f ns after its last byte: status %02h, expected %02h or %02h",
                       delay, status, STATUS_DONE | STATUS_REFUSED, STATUS_DONE | STATUS_ERROR));
      steps++;
    end
    if (answered_refused == 0)
      fail("no write during a delivery was answered as refused in the rst_n sweep, so none met the delivery");
    $display("rst_n sweep across a refused write: probes %0d to %0d samples after the epoch refused, %0d steps of 4 ns at %0d, %0d refused",
             first_refused, last_refused, steps, middle, answered_refused);
  endtask

  task automatic check_records();
    int missing;
    int first;
    int last;
    for (int channel = 0; channel < 4; channel++) begin
      restart[channel].push_back(rng_tb.u_records.count(channel));
      first = 0;
      foreach (restart[channel][index]) begin
        last = restart[channel][index];
        rng_tb.check_traffic_records(channel, first, last, 0, missing);
        if (missing != 0)
          fail($sformatf("channel %0d lost %0d intervals between records %0d and %0d", channel, missing, first, last));
        first = last;
      end
    end
  endtask

  task automatic run();
    rng_tb.watchdog_cycles = 200_000;
    rng_tb.reset_block();
    reset_sweep_empty_address();
    reset_sweep_refused_write();
    rng_tb.start_traffic();
    rng_tb.wait_for_new_records(20_000);
    rng_tb.wait_for_new_records(6_000);
    ring_reset_alone();

    core_reset_alone(1'b0);
    rng_tb.start_traffic();
    rng_tb.wait_for_new_records(12_000);
    core_reset_alone(1'b1);
    rng_tb.start_traffic();
    rng_tb.wait_for_new_records(12_000);
    check_records();
    $display("FIGURE rec_clk_shortest_period_ns %.3f", rng_tb.u_records.shortest_period_ns);
    $display("FIGURE rec_clk_shortest_high_ns %.3f", rng_tb.u_records.shortest_high_ns);
    $display("records cut by rst_n: %0d", rng_tb.u_records.records_cut_by_reset);
  endtask

endmodule
