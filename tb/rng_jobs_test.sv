module rng_jobs_test;

  import rng_bench_pkg::*;

  localparam int BINS = 256;
  localparam int MAX_INTERVALS = 128;
  localparam int FIRST_EPOCH = 400;
  localparam int EPOCH_SPACING = 4096;
  localparam int UNKNOWN = 2;

  // Ring writes must land at least this many outputs inside the loop
  // interval that they are sent in. The margin covers the IF pipeline ahead
  // of the range NCO and the configuration path into the channel.
  localparam int WRITE_MARGIN = 32;
  localparam int WRITE_SAMPLES = 100;

  // The documents give no cycle count from the record's FIFO writes to
  // rec_data, so a record counts as on time within one clk_quarter cycle
  // of the first record's latency.
  localparam int ARRIVAL_MARGIN = 1;

  localparam int SWEEP_CHANNEL = 1;
  localparam int FIRST_LOOP_LEN = 518;
  localparam int LAST_LOOP_LEN = 538;
  localparam int INTERVALS_PER_LENGTH = 4;
  localparam int LEAD_INTERVALS = 2;
  localparam int SWEEP_DRAIN = 640;
  localparam int SWEEP_MIN_RECORDS = 50;

  localparam int BUSY_CHANNEL = 3;
  localparam int BESIDE_INT_LEN = 4;
  localparam int BESIDE_INTERVALS = 32;
  localparam int BESIDE_FIRST_LOOP_LEN = 153;
  localparam int BESIDE_LOOP_LENS[3] = '{155, 152, 153};
  localparam int BUSY_LOOP_LENS[3] = '{124, 105, 98};
  localparam int BESIDE_MIN_RECORDS = 16;

  // The start epoch at an even sample puts the start output S at 201, so
  // interval 1 ends at the even output S + 777, where the job of interval 0
  // presents bin 189.
  localparam int SWAP_FIRST_EPOCH = 402;
  localparam int SWAP_LOOP_LEN = 389;
  localparam int SWAP_LONG_LOOP_LEN = 2560;
  localparam logic [63:0] SWAP_RANGE_RATE = 64'h0100_0000_0000_0000;

  // record arrivals, in clk_quarter cycles
  int quarter_cycle = 0;
  int arrival[4][$];
  realtime arrival_time[4][$];

  // intervals of the channel under test, in outputs counted from the stream start
  int interval_count;
  int length[MAX_INTERVALS];
  int first_output[MAX_INTERVALS];
  int last_output[MAX_INTERVALS];
  int slot[MAX_INTERVALS];
  int refused_bin[MAX_INTERVALS];
  int record_of[MAX_INTERVALS];
  int lateness[MAX_INTERVALS];
  bit start_fixed[MAX_INTERVALS];
  int cleaned[MAX_INTERVALS];
  int stream_cycle;
  int record_latency;

  function automatic int even_at_or_after(int output_number);
    return output_number + (output_number & 1);
  endfunction

  function automatic string describe(int interval);
    return $sformatf("interval 0x%04h (%0d outputs)", interval, length[interval]);
  endfunction

  function automatic string taken(int channel, int index);
    return $sformatf("record taken at %t", arrival_time[channel][index]);
  endfunction

  // A process of its own, because the bench's reset steps end the forks
  // of the run that calls them.
  bit watching = 0;

  always @(posedge rng_tb.rec_clk) begin
    if (watching) begin
      quarter_cycle++;
      #1;
      for (int channel = 0; channel < 4; channel++)
        while (arrival[channel].size() < rng_tb.u_records.count(channel)) begin
          arrival[channel].push_back(quarter_cycle);
          arrival_time[channel].push_back($realtime);
        end
    end
  end

  task automatic wait_zeroed(input int channel);
    logic [31:0] status;
    for (int attempt = 0; attempt < 20; attempt++) begin
      rng_tb.u_ring.read(channel_address(channel, REG_STATUS), status);
      if (status[1:0] == 2'b00)
        return;
    end
    fail($sformatf("channel %0d still shows STATUS %08h before the stream starts", channel, status));
  endtask

  // A write lands somewhere between its first byte and its answer, and
  // both must lie well inside the interval from first to last.
  task automatic placed_write(input int channel, input int offset, input logic [31:0] data, input int first,
                              input int last);
    int sent;
    int answered;
    rng_tb.u_source.wait_for_sample(first + last - WRITE_SAMPLES / 2);
    sent = rng_tb.u_source.next_sample;
    rng_tb.write_channel(channel, offset, data);
    answered = rng_tb.u_source.next_sample;
    if (sent < 2 * (first + WRITE_MARGIN) || answered > 2 * (last + 1 - WRITE_MARGIN))
      fail($sformatf("channel %0d write of %0d to offset %0d took samples %0d to %0d, outside outputs %0d to %0d",
                     channel, data, offset, sent, answered, first + WRITE_MARGIN, last - WRITE_MARGIN));
  endtask

  // integration intervals from the start epoch, and the bank_done slot of each
  function automatic void plan_intervals(int start_output);
    int next;
    next = start_output;
    for (int interval = 0; interval < interval_count; interval++) begin
      first_output[interval] = next;
      last_output[interval] = next + length[interval] - 1;
      slot[interval] = even_at_or_after(last_output[interval] + 3);
      next += length[interval];
    end
  endfunction

  // The read of bin b is presented at output slot + 8 + 2b when the job
  // starts on time. A swap refuses reads decided in the cycles of m_end to
  // m_end + 3, m_end only when the run goes on.
  function automatic int first_refused_bin(int job);
    int decided;
    int window_start;
    for (int bin = 0; bin < BINS; bin++) begin
      decided = slot[job] + 8 + 2 * bin + 1;
      for (int swap = job; swap < interval_count && swap <= job + 2; swap++) begin
        window_start = last_output[swap] + (swap < interval_count - 1 ? 0 : 1);
        if (decided >= window_start && decided <= last_output[swap] + 3)
          return bin;
      end
    end
    return -1;
  endfunction

  function automatic record_t expected_record(int channel, int interval, int outputs, int overrun, record_t got,
                                              output record_t mask);
    record_t record;
    record = constant_record(channel, interval, outputs, constant_baseband(rng_tb.TRAFFIC_SAMPLE));
    record[19] = overrun == 1;
    mask = '1;
    mask[20] = 1'b0;
    mask[32+:32] = '0;
    if (overrun == UNKNOWN)
      mask[19] = 1'b0;

    // sums of an overrun are not defined
    if (got[19]) begin
      mask[2*32+:64] = '0;
      mask[4*32+16+:16] = '0;
      mask[5*32+:64] = '0;
    end
    return record;
  endfunction

  function automatic void compare(int channel, int interval, int outputs, int overrun, record_t got, string lead);
    record_t expected;
    record_t mask;
    expected = expected_record(channel, interval, outputs, overrun, got, mask);
    if ((got & mask) != (expected & mask))
      fail($sformatf("%s:%s, record%s", lead, record_difference(got & mask, expected & mask), show_record(got)));
  endfunction

  // Each record is the job's whose on-time finish it meets, or else the job
  // of its own interval, which may start late only after a dropped job.
  function automatic void attribute_records(int channel, int first_record, int base);
    record_t record;
    int header;
    int job;
    for (int index = first_record; index < rng_tb.u_records.count(channel); index++) begin
      record = rng_tb.u_records.received[channel][index];
      header = interval_of(record);
      job = -1;
      for (int interval = 0; interval < interval_count; interval++)
        if (arrival[channel][index] - (base + slot[interval] / 2) >= -ARRIVAL_MARGIN
            && arrival[channel][index] - (base + slot[interval] / 2) <= ARRIVAL_MARGIN)
          job = interval;
      if (job < 0 && header < interval_count && arrival[channel][index] >= base + slot[header] / 2)
        job = header;
      if (job < 0) begin
        fail($sformatf("channel %0d, interval 0x%04h, %s, before its job can finish:%s", channel, header,
                       taken(channel, index), show_record(record)));
        continue;
      end
      if (record_of[job] >= 0) begin
        fail($sformatf("channel %0d gave a second record at the finish of the job of %s, %s:%s", channel,
                       describe(job), taken(channel, index), show_record(record)));
        continue;
      end
      record_of[job] = index;
      lateness[job] = arrival[channel][index] - (base + slot[job] / 2);
    end
  endfunction

  function automatic void check_order(int channel, int first_record, string lead);
    record_t record;
    int header;
    int last_header;
    bit reported[int];
    last_header = -1;
    for (int index = first_record; index < rng_tb.u_records.count(channel); index++) begin
      record = rng_tb.u_records.received[channel][index];
      header = interval_of(record);
      if (reported.exists(header))
        fail($sformatf("%schannel %0d reported interval 0x%04h twice, %s:%s", lead, channel, header,
                       taken(channel, index), show_record(record)));
      else if (header < last_header)
        fail($sformatf("%schannel %0d reported interval 0x%04h after 0x%04h", lead, channel, header, last_header));
      reported[header] = 1'b1;
      last_header = header;
    end
  endfunction

  // Start, cleaning and overrun of each job in order. A job starts on time
  // when the job before it started on time and read clear of every swap, or
  // when that job's record came on time.
  function automatic void check_jobs(int channel, output int checked, output int refused, output int free,
                                     output int overruns);
    record_t record;
    int overrun;
    string lead;
    checked = 0;
    refused = 0;
    free = 0;
    overruns = 0;
    for (int job = 0; job < interval_count; job++) begin
      if (job == 0)
        start_fixed[job] = 1'b1;
      else if (start_fixed[job - 1])
        start_fixed[job] = refused_bin[job - 1] < 0;
      else
        start_fixed[job] = record_of[job - 1] >= 0 && lateness[job - 1] <= ARRIVAL_MARGIN;
      if (start_fixed[job])
        cleaned[job] = refused_bin[job] < 0;
      else
        cleaned[job] = record_of[job] >= 0 ? 1 : UNKNOWN;
      if (!start_fixed[job])
        free++;
      if (start_fixed[job] && refused_bin[job] >= 0)
        refused++;

      // the bank of interval k is the bank of k - 2, clean after zeroing
      if (job < 2)
        overrun = 0;
      else if (cleaned[job - 2] == UNKNOWN)
        overrun = UNKNOWN;
      else
        overrun = !cleaned[job - 2];

      if (record_of[job] < 0) begin
        if (start_fixed[job] && refused_bin[job] < 0)
          fail($sformatf("channel %0d, job of %s starts on time and reads clear of every swap, but gave no record",
                         channel, describe(job)));
        continue;
      end
      record = rng_tb.u_records.received[channel][record_of[job]];
      checked++;
      if (record[19])
        overruns++;
      if (start_fixed[job] && refused_bin[job] >= 0)
        fail($sformatf("channel %0d, job of %s reads bin %0d at output %0d, inside a swap's refusal window, so it is dropped, but gave a %s:%s",
                       channel, describe(job), refused_bin[job], slot[job] + 8 + 2 * refused_bin[job],
                       taken(channel, record_of[job]), show_record(record)));
      if (interval_of(record) != job)
        lead = $sformatf("channel %0d, record of interval 0x%04h at the finish of the job of %s, %s", channel,
                         interval_of(record), describe(job), taken(channel, record_of[job]));
      else
        lead = $sformatf("channel %0d, %s, %s", channel, describe(job), taken(channel, record_of[job]));
      compare(channel, job, length[job], overrun, record, lead);
    end
  endfunction

  // channel 1 at INT_LEN 1 and LOOP_LEN 518 to 538, after two long intervals
  // whose first record sets the record latency
  task automatic sweep();
    int first_record;
    int base;
    int checked;
    int refused;
    int free;
    int overruns;
    int expected_overruns;
    logic [31:0] status;
    logic [31:0] drops;

    interval_count = 0;
    for (int interval = 0; interval < LEAD_INTERVALS; interval++)
      length[interval_count++] = LAST_LOOP_LEN;
    for (int loop_length = FIRST_LOOP_LEN; loop_length <= LAST_LOOP_LEN; loop_length++)
      for (int interval = 0; interval < INTERVALS_PER_LENGTH; interval++)
        length[interval_count++] = loop_length;
    plan_intervals(FIRST_EPOCH / 2);
    for (int interval = 0; interval < interval_count; interval++) begin
      refused_bin[interval] = first_refused_bin(interval);
      record_of[interval] = -1;
      lateness[interval] = 0;
    end

    rng_tb.write_channel(SWEEP_CHANNEL, REG_LOOP_LEN, length[0]);
    rng_tb.write_channel(SWEEP_CHANNEL, REG_INT_LEN, 1);
    rng_tb.write_channel(SWEEP_CHANNEL, REG_CONTROL, 32'h1);
    wait_zeroed(SWEEP_CHANNEL);
    first_record = rng_tb.u_records.count(SWEEP_CHANNEL);
    rng_tb.u_source.start_generated(rng_tb.TRAFFIC_SAMPLE, FIRST_EPOCH, EPOCH_SPACING);
    rng_tb.u_source.wait_for_sample(1);
    stream_cycle = quarter_cycle;

    // each new length is written in the interval before it, and enable is cleared in the last
    for (int interval = 0; interval < interval_count; interval++) begin
      if (interval == interval_count - 1)
        placed_write(SWEEP_CHANNEL, REG_CONTROL, 32'h0, first_output[interval], last_output[interval]);
      else if (length[interval + 1] != length[interval])
        placed_write(SWEEP_CHANNEL, REG_LOOP_LEN, length[interval + 1], first_output[interval],
                     last_output[interval]);
    end
    rng_tb.u_source.wait_for_sample(2 * (last_output[interval_count - 1] + SWEEP_DRAIN));

    if (rng_tb.u_records.count(SWEEP_CHANNEL) == first_record) begin
      fail("the sweep gave no record");
      return;
    end
    base = arrival[SWEEP_CHANNEL][first_record] - slot[0] / 2;
    record_latency = base - stream_cycle;
    attribute_records(SWEEP_CHANNEL, first_record, base);
    check_jobs(SWEEP_CHANNEL, checked, refused, free, overruns);
    check_order(SWEEP_CHANNEL, first_record, "");
    if (checked < SWEEP_MIN_RECORDS)
      fail($sformatf("the sweep checked %0d records, expected at least %0d", checked, SWEEP_MIN_RECORDS));

    // the sticky overrun bit follows the banks left unclean
    expected_overruns = 0;
    for (int interval = 2; interval < interval_count; interval++)
      if (cleaned[interval - 2] == 0)
        expected_overruns++;
    rng_tb.u_ring.read(channel_address(SWEEP_CHANNEL, REG_STATUS), status);
    if (expected_overruns > 0 && !status[4])
      fail($sformatf("channel %0d STATUS.overrun is %0d after %0d intervals on unclean banks", SWEEP_CHANNEL,
                     status[4], expected_overruns));
    rng_tb.u_ring.read(ADDR_FIFO_DROPS, drops);
    if (drops != 0)
      fail($sformatf("FIFO_DROPS is %0d with rec_ready high", drops));
    $display("sweep: %0d intervals, %0d records checked (%0d with overrun), %0d jobs on time with a refused read, %0d jobs with a free start",
             interval_count, checked, overruns, refused, free);
  endtask

  // Channel 3 has a bank waiting almost always and each of its jobs reads
  // across a swap, so channel 1 waits behind jobs that are dropped and its
  // own jobs start at no defined cycle.
  task automatic beside();
    int first_record[4];
    int loop_length[4 * MAX_INTERVALS];
    int loops;
    int checked;
    int header;
    int overrun;
    int start_output;
    record_t record;
    bit cleaned_by_record[int];
    logic [31:0] drops;

    rng_tb.u_source.stop();
    rng_tb.reset_block();
    rng_tb.write_channel(SWEEP_CHANNEL, REG_LOOP_LEN, BESIDE_FIRST_LOOP_LEN);
    rng_tb.write_channel(SWEEP_CHANNEL, REG_INT_LEN, BESIDE_INT_LEN);
    rng_tb.write_channel(SWEEP_CHANNEL, REG_CONTROL, 32'h1);
    rng_tb.write_channel(BUSY_CHANNEL, REG_LOOP_LEN, BUSY_LOOP_LENS[0]);
    rng_tb.write_channel(BUSY_CHANNEL, REG_INT_LEN, 1);
    rng_tb.write_channel(BUSY_CHANNEL, REG_CONTROL, 32'h1);
    wait_zeroed(SWEEP_CHANNEL);
    wait_zeroed(BUSY_CHANNEL);
    for (int channel = 0; channel < 4; channel++)
      first_record[channel] = rng_tb.u_records.count(channel);
    rng_tb.u_source.start_generated(rng_tb.TRAFFIC_SAMPLE, FIRST_EPOCH, EPOCH_SPACING);
    rng_tb.u_source.wait_for_sample(1);
    stream_cycle = quarter_cycle;

    // interval k has two loop intervals at the length written in k - 1 and
    // two at the length written in its second loop interval
    interval_count = BESIDE_INTERVALS + 2;
    loops = BESIDE_INT_LEN * interval_count;
    for (int loop = 0; loop < loops; loop++) begin
      int written;
      written = loop / BESIDE_INT_LEN - (loop % BESIDE_INT_LEN < 2 ? 1 : 0);
      if (written < 0)
        loop_length[loop] = BESIDE_FIRST_LOOP_LEN;
      else
        loop_length[loop] = BESIDE_LOOP_LENS[(written < BESIDE_INTERVALS ? written : BESIDE_INTERVALS - 1) % 3];
    end
    start_output = FIRST_EPOCH / 2;
    for (int interval = 0; interval < interval_count; interval++) begin
      length[interval] = 0;
      for (int loop = 0; loop < BESIDE_INT_LEN; loop++)
        length[interval] += loop_length[BESIDE_INT_LEN * interval + loop];
    end
    plan_intervals(start_output);

    for (int interval = 0; interval < BESIDE_INTERVALS; interval++) begin
      int loop_first;
      loop_first = first_output[interval] + loop_length[BESIDE_INT_LEN * interval];
      placed_write(SWEEP_CHANNEL, REG_LOOP_LEN, BESIDE_LOOP_LENS[interval % 3], loop_first,
                   loop_first + loop_length[BESIDE_INT_LEN * interval + 1] - 1);
      if (interval == BESIDE_INTERVALS / 3)
        rng_tb.write_channel(BUSY_CHANNEL, REG_LOOP_LEN, BUSY_LOOP_LENS[1]);
      if (interval == 2 * BESIDE_INTERVALS / 3)
        rng_tb.write_channel(BUSY_CHANNEL, REG_LOOP_LEN, BUSY_LOOP_LENS[2]);
    end
    rng_tb.u_source.wait_for_sample(2 * (last_output[BESIDE_INTERVALS - 1] + SWEEP_DRAIN));

    // channel 1: each record against its own interval, then order and duplicates
    checked = 0;
    for (int index = first_record[SWEEP_CHANNEL]; index < rng_tb.u_records.count(SWEEP_CHANNEL); index++) begin
      record = rng_tb.u_records.received[SWEEP_CHANNEL][index];
      header = interval_of(record);
      if (cleaned_by_record.exists(header))
        continue;
      if (header >= interval_count) begin
        fail($sformatf("beside channel 3: channel %0d reported interval 0x%04h, beyond the %0d intervals run",
                       SWEEP_CHANNEL, header, interval_count));
        continue;
      end
      if (arrival[SWEEP_CHANNEL][index] < stream_cycle + record_latency + slot[header] / 2 - ARRIVAL_MARGIN)
        fail($sformatf("beside channel 3: channel %0d, %s, %s, %0d clk_quarter cycles before its job can finish:%s",
                       SWEEP_CHANNEL, describe(header), taken(SWEEP_CHANNEL, index),
                       stream_cycle + record_latency + slot[header] / 2 - arrival[SWEEP_CHANNEL][index],
                       show_record(record)));

      // a record of interval k - 2 means its bank was read whole before the next swap
      if (header < 2 || cleaned_by_record.exists(header - 2))
        overrun = 0;
      else
        overrun = UNKNOWN;
      cleaned_by_record[header] = 1'b1;
      checked++;
      compare(SWEEP_CHANNEL, header, length[header], overrun, record,
              $sformatf("beside channel 3: channel %0d, %s, %s", SWEEP_CHANNEL, describe(header),
                        taken(SWEEP_CHANNEL, index)));
    end
    check_order(SWEEP_CHANNEL, first_record[SWEEP_CHANNEL], "beside channel 3: ");
    if (checked < BESIDE_MIN_RECORDS)
      fail($sformatf("beside channel 3: channel %0d gave %0d records, expected at least %0d", SWEEP_CHANNEL,
                     checked, BESIDE_MIN_RECORDS));

    // every job of channel 3 spans more than one of its intervals
    for (int index = first_record[BUSY_CHANNEL]; index < rng_tb.u_records.count(BUSY_CHANNEL); index++)
      fail($sformatf("channel %0d gave a record, but each of its jobs reads across a swap, %s:%s", BUSY_CHANNEL,
                     taken(BUSY_CHANNEL, index), show_record(rng_tb.u_records.received[BUSY_CHANNEL][index])));
    rng_tb.u_ring.read(ADDR_FIFO_DROPS, drops);
    if (drops != 0)
      fail($sformatf("FIFO_DROPS is %0d with rec_ready high", drops));
    $display("beside channel 3: channel %0d gave %0d records of %0d intervals", SWEEP_CHANNEL, checked,
             BESIDE_INTERVALS);
  endtask

  // The channel's range NCO steps one bin per output, so every bin of a bank
  // holds outputs. The job of interval 0 is refused at the swap that ends
  // interval 1, and its reads of the bins after the refused ones must leave
  // the bank of interval 1 alone.
  task automatic swap_reads(input int channel);
    int first_record;
    int start_output;
    int refused;
    int header;
    record_t record;
    record_t expected;
    record_t mask;
    bit seen[int];
    string interval_one;
    logic [31:0] status;

    rng_tb.u_source.stop();
    rng_tb.reset_block();

    // segment 0: carrier at rest, range phase 0 and rate 2^56
    for (int word = 0; word < 8; word++)
      rng_tb.u_ring.write(carrier_address(channel, 0, word), 32'h0);
    for (int word = 0; word < 8; word++)
      rng_tb.u_ring.write(range_address(channel, 0, word), word == 2 ? SWAP_RANGE_RATE[63:32] : 32'h0);
    rng_tb.write_channel(channel, REG_LOOP_LEN, SWAP_LOOP_LEN);
    rng_tb.write_channel(channel, REG_INT_LEN, 1);
    rng_tb.write_channel(channel, REG_CONTROL, 32'h1);
    wait_zeroed(channel);

    interval_count = 3;
    length[0] = SWAP_LOOP_LEN;
    length[1] = SWAP_LOOP_LEN;
    length[2] = SWAP_LONG_LOOP_LEN;
    start_output = SWAP_FIRST_EPOCH / 2;
    plan_intervals(start_output);
    refused = first_refused_bin(0);
    first_record = rng_tb.u_records.count(channel);
    rng_tb.u_source.start_generated(rng_tb.TRAFFIC_SAMPLE, SWAP_FIRST_EPOCH, EPOCH_SPACING);

    // the start epoch must have taken segment 0
    rng_tb.u_source.wait_for_sample(SWAP_FIRST_EPOCH + 256);
    rng_tb.u_ring.read(channel_address(channel, REG_STATUS), status);
    if (status[2])
      fail($sformatf("swap reads: channel %0d STATUS %08h shows predict late at its start epoch", channel,
                     status));

    // a long interval 2 for the job of interval 1, and no interval after it
    placed_write(channel, REG_LOOP_LEN, SWAP_LONG_LOOP_LEN, first_output[1], last_output[1]);
    placed_write(channel, REG_CONTROL, 32'h0, first_output[2], last_output[2]);
    rng_tb.u_source.wait_for_sample(2 * (last_output[2] + SWEEP_DRAIN));

    for (int index = first_record; index < rng_tb.u_records.count(channel); index++) begin
      record = rng_tb.u_records.received[channel][index];
      header = interval_of(record);
      seen[header] = 1'b1;
      case (header)
        0:
          fail($sformatf("swap reads: channel %0d, job of %s reads bin %0d at output %0d, inside the refusal window of the swap at output %0d, but gave a record:%s",
                         channel, describe(0), refused, slot[0] + 8 + 2 * refused, last_output[1],
                         show_record(record)));

        1: begin
          expected = stepped_record(channel, 1, first_output[1] - start_output, length[1],
                                    constant_baseband(rng_tb.TRAFFIC_SAMPLE));
          expected[19] = record[19];
          mask = '1;
          mask[20] = 1'b0;
          mask[32+:32] = '0;

          // sums of an overrun are not defined
          if (record[19]) begin
            mask[2*32+:64] = '0;
            mask[4*32+16+:16] = '0;
            mask[5*32+:64] = '0;
          end
          interval_one = {"without overrun:", show_record(record)};
          if (record[19])
            interval_one = {"with overrun:", show_record(record)};
          if ((record & mask) != (expected & mask))
            fail($sformatf("swap reads: channel %0d, %s, whose bank the job of interval 0 reached after its refused read at output %0d:%s, record%s",
                           channel, describe(1), slot[0] + 8 + 2 * refused,
                           record_difference(record & mask, expected & mask), show_record(record)));
        end

        // the job of interval 0 left its bank unclean
        2:
          if (!record[19])
            fail($sformatf("swap reads: channel %0d, %s, uses the bank that the job of interval 0 left unread, but has no overrun flag:%s",
                           channel, describe(2), show_record(record)));
        default:
          fail($sformatf("swap reads: channel %0d reported interval 0x%04h, beyond the %0d intervals run:%s",
                         channel, header, interval_count, show_record(record)));
      endcase
    end
    check_order(channel, first_record, "swap reads: ");

    // the job of interval 1 follows a dropped job, but interval 2 leaves it 2,560 outputs
    if (!seen.exists(1)) begin
      interval_one = "missing";
      fail($sformatf("swap reads: channel %0d gave no record of %s", channel, describe(1)));
    end
    rng_tb.u_ring.read(channel_address(channel, REG_STATUS), status);
    if (!status[4])
      fail($sformatf("swap reads: channel %0d STATUS %08h has no overrun after interval 2", channel, status));
    $display("swap reads: channel %0d, job of interval 0 refused from bin %0d at output %0d, records of %0d of 3 intervals, interval 1 %s",
             channel, refused, slot[0] + 8 + 2 * refused, seen.size(), interval_one);
  endtask

  task automatic run();
    rng_tb.watchdog_cycles = 300_000;
    rng_tb.reset_block();
    watching = 1'b1;
    sweep();
    beside();
    swap_reads(SWEEP_CHANNEL);
    swap_reads(0);
  endtask

endmodule
