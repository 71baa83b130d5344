package rng_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // word w of a record sits in bits 32w+31:32w
  typedef logic [255:0] record_t;

  localparam int RING_NODE = 2;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;

  // status byte
  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_ERROR = 8'h02;
  localparam logic [7:0] STATUS_REFUSED = 8'h04;

  // global registers
  localparam logic [15:0] ADDR_ID = 16'h000;
  localparam logic [15:0] ADDR_FIFO_DROPS = 16'h001;
  localparam logic [15:0] ADDR_EPOCH_COUNT = 16'h002;
  localparam logic [15:0] ADDR_FIFO_LEVEL = 16'h003;
  localparam logic [31:0] ID_VALUE = 32'h524E4701;

  // channel register offsets
  localparam int REG_CONTROL = 0;
  localparam int REG_INT_LEN = 1;
  localparam int REG_LOOP_LEN = 2;
  localparam int REG_AID_RATIO = 3;
  localparam int REG_LOOP_GAIN = 4;
  localparam int REG_COMPONENT = 5;
  localparam int REG_STATUS = 6;
  localparam int REG_AMBIGUITY = 7;

  int errors = 0;
  bit verdict_given = 0;

  function automatic void fail(string text);
    errors++;
    if (verdict_given)
      return;
    if (errors <= 40)
      $display("BENCH FAIL: %t: %s", $realtime, text);
    else if (errors == 41)
      $display("BENCH FAIL: further failures are counted but not printed");
  endfunction

  function automatic void note(string text);
    if (!verdict_given)
      $display("note: %t: %s", $realtime, text);
  endfunction

  function automatic logic [15:0] channel_address(int channel, int offset);
    return 16'(16'h010 + 8 * channel + offset);
  endfunction

  function automatic logic [15:0] carrier_address(int channel, int segment, int word);
    return 16'(16'h400 + 128 * channel + 8 * segment + word);
  endfunction

  function automatic logic [15:0] range_address(int channel, int segment, int word);
    return 16'(16'hC00 + 128 * channel + 8 * segment + word);
  endfunction

  function automatic logic [31:0] word_of(record_t record, int word);
    return record[32*word+:32];
  endfunction

  function automatic int channel_of(record_t record);
    return int'(record[23:22]);
  endfunction

  function automatic int interval_of(record_t record);
    return int'(record[15:0]);
  endfunction

  function automatic logic signed [39:0] sum_i_of(record_t record);
    return {record[4*32+24+:8], record[2*32+:32]};
  endfunction

  function automatic logic signed [39:0] sum_q_of(record_t record);
    return {record[4*32+16+:8], record[3*32+:32]};
  endfunction

  function automatic string show_record(record_t record);
    string text;
    text = "";
    for (int word = 0; word < 8; word++)
      text = {text, $sformatf(" %08h", word_of(record, word))};
    return text;
  endfunction

  // names the fields that differ, by the record format of the interface
  function automatic string record_difference(record_t got, record_t expected);
    string text;
    logic [31:0] g;
    logic [31:0] e;
    text = "";
    g = word_of(got, 0);
    e = word_of(expected, 0);
    if (g[31:24] != e[31:24]) text = {text, $sformatf(" marker %02h/%02h", g[31:24], e[31:24])};
    if (g[23:22] != e[23:22]) text = {text, $sformatf(" channel %0d/%0d", g[23:22], e[23:22])};
    if (g[21] != e[21]) text = {text, $sformatf(" saturation %0d/%0d", g[21], e[21])};
    if (g[20] != e[20]) text = {text, $sformatf(" predict_late %0d/%0d", g[20], e[20])};
    if (g[19] != e[19]) text = {text, $sformatf(" overrun %0d/%0d", g[19], e[19])};
    if (g[18:16] != e[18:16]) text = {text, $sformatf(" w0[18:16] %0d/%0d", g[18:16], e[18:16])};
    if (g[15:0] != e[15:0]) text = {text, $sformatf(" interval %0d/%0d", g[15:0], e[15:0])};
    if (word_of(got, 1) != word_of(expected, 1))
      text = {text, $sformatf(" epoch_count %0d/%0d", word_of(got, 1), word_of(expected, 1))};
    if (sum_i_of(got) != sum_i_of(expected))
      text = {text, $sformatf(" sum_i %0d/%0d", sum_i_of(got), sum_i_of(expected))};
    if (sum_q_of(got) != sum_q_of(expected))
      text = {text, $sformatf(" sum_q %0d/%0d", sum_q_of(got), sum_q_of(expected))};
    g = word_of(got, 4);
    e = word_of(expected, 4);
    if (g[15:0] != e[15:0]) text = {text, $sformatf(" cycles %0d/%0d", g[15:0], e[15:0])};
    if (word_of(got, 5) != word_of(expected, 5))
      text = {text, $sformatf(" fold_i[39:8] %08h/%08h", word_of(got, 5), word_of(expected, 5))};
    if (word_of(got, 6) != word_of(expected, 6))
      text = {text, $sformatf(" fold_q[39:8] %08h/%08h", word_of(got, 6), word_of(expected, 6))};
    if (word_of(got, 7) != word_of(expected, 7))
      text = {text, $sformatf(" component_sum %0d/%0d", $signed(word_of(got, 7)), $signed(word_of(expected, 7)))};
    return text;
  endfunction

  // I(n) of a constant sample while the carrier phase stays 0 (C(0) = 511, S(0) = 0)
  function automatic int constant_baseband(logic signed [11:0] sample);
    int product;
    product = int'(sample) * 511;
    return product >>> 8;
  endfunction

  // AMBIGUITY starts from 0 and COMPONENT is 1, so cycles is 1 exactly when
  // the component sum is negative
  function automatic record_t packed_record(int channel, int interval, logic signed [39:0] sum_i,
                                            logic signed [39:0] fold_i, logic signed [39:0] fold_q,
                                            logic signed [31:0] component_sum);
    record_t record;
    record = '0;
    record[31:24] = 8'hA5;
    record[23:22] = 2'(channel);
    record[15:0] = 16'(interval);
    record[2*32+:32] = sum_i[31:0];
    record[4*32+24+:8] = sum_i[39:32];
    record[5*32+:32] = fold_i[39:8];
    record[6*32+:32] = fold_q[39:8];
    record[7*32+:32] = component_sum;
    if (component_sum < 0)
      record[4*32+:16] = 16'h0001;
    return record;
  endfunction

  // a record of a channel that folded `outputs` equal values yI into bin 0
  // with the loop off and COMPONENT 1; predict late and epoch count are not set here
  function automatic record_t constant_record(int channel, int interval, int outputs, int baseband);
    logic signed [39:0] sum;
    sum = 40'(outputs) * 40'(baseband);
    return packed_record(channel, interval, sum, sum, sum, sum[31:0]);
  endfunction

  // The same with a range NCO that starts at F = 0 and steps one bin per
  // output (rate 2^56), for the outputs numbered first_step onwards from the
  // start. F[47] gives the range clock and F[48] chops it for COMPONENT 1.
  function automatic record_t stepped_record(int channel, int interval, int first_step, int outputs, int baseband);
    logic signed [39:0] sum_i;
    logic signed [39:0] fold_i;
    logic signed [39:0] fold_q;
    logic signed [31:0] component_sum;
    int bin;
    bit range_clock_low;
    bit chop;
    sum_i = 0;
    fold_i = 0;
    fold_q = 0;
    component_sum = 0;
    for (int step = first_step; step < first_step + outputs; step++) begin
      bin = step % 256;
      range_clock_low = bin >= 128;
      chop = (step / 256) % 2 == 1;
      sum_i += 40'(baseband);
      fold_i += range_clock_low ? -40'(baseband) : 40'(baseband);
      fold_q += (bin < 64 || bin >= 192) ? 40'(baseband) : -40'(baseband);
      component_sum += (range_clock_low ^ chop) ? -32'(baseband) : 32'(baseband);
    end
    return packed_record(channel, interval, sum_i, fold_i, fold_q, component_sum);
  endfunction

endpackage
