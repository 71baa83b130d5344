module rng_ring_test;

  import rng_bench_pkg::*;

  // reset value and implemented bits of each channel register
  function automatic logic [31:0] reset_value(int offset);
    case (offset)
      REG_INT_LEN: return 32'd1;
      REG_LOOP_LEN: return 32'd64;
      REG_COMPONENT: return 32'd1;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] implemented(int offset);
    case (offset)
      REG_CONTROL: return 32'h0000_0003;
      REG_INT_LEN: return 32'hFFFF_FFFF;
      REG_LOOP_LEN: return 32'h0000_FFFF;
      REG_AID_RATIO: return 32'h0000_FFFF;
      REG_LOOP_GAIN: return 32'h0001_1F1F;
      REG_COMPONENT: return 32'h0000_000F;
      REG_AMBIGUITY: return 32'h0000_00FF;
      default: return 32'd0;
    endcase
  endfunction

  // values written in the read/write pass, legal for every field
  function automatic logic [31:0] pattern(int channel, int offset, int pass);
    logic [31:0] value;
    value = (pass == 0 ? 32'hFFFF_FFFF : 32'hA5A5_5A5A) ^ (32'h0101_0101 * channel);
    case (offset)
      REG_CONTROL: return 32'h0;
      REG_LOOP_LEN: return {value[31:16], 2'b11, value[13:0]};
      REG_INT_LEN: return value | 32'h1;
      REG_COMPONENT: return {value[31:4], 4'(1 + (channel + 3 * pass) % 8)};
      default: return value;
    endcase
  endfunction

  task automatic expect_answer(input logic [1:0] operation, input logic [15:0] address, input logic [31:0] data,
                               input logic [7:0] expected_status, input logic [31:0] expected_data);
    logic [31:0] read_data;
    logic [7:0] status;
    bit answered;
    rng_tb.u_ring.access(operation, address, data, 1'b0, read_data, status, answered);
    if (!answered)
      fail($sformatf("no answer to %s of %03h", operation == OP_WRITE ? "write" : "read", address));
    else if (status != expected_status)
      fail($sformatf("%s of %03h: status %02h, expected %02h", operation == OP_WRITE ? "write" : "read",
                     address, status, expected_status));
    else if (operation == OP_READ && read_data != expected_data)
      fail($sformatf("read of %03h: %08h, expected %08h", address, read_data, expected_data));
  endtask

  task automatic check_reset_values();
    rng_tb.u_ring.check(ADDR_ID, ID_VALUE, '1);
    rng_tb.u_ring.check(ADDR_FIFO_DROPS, 32'd0, '1);
    rng_tb.u_ring.check(ADDR_EPOCH_COUNT, 32'd0, '1);
    rng_tb.u_ring.check(ADDR_FIFO_LEVEL, 32'd0, '1);
    for (int channel = 0; channel < 4; channel++)
      for (int offset = 0; offset < 8; offset++)
        rng_tb.u_ring.check(channel_address(channel, offset), reset_value(offset), '1);
  endtask

  // All channels are written before any is read back, so that an address
  // decode that folds one channel onto another shows.
  task automatic check_channel_registers();
    for (int pass = 0; pass < 2; pass++) begin
      for (int channel = 0; channel < 4; channel++)
        for (int offset = 0; offset < 8; offset++)
          if (offset != REG_CONTROL && offset != REG_STATUS)
            rng_tb.u_ring.write(channel_address(channel, offset), pattern(channel, offset, pass));
      for (int channel = 0; channel < 4; channel++)
        for (int offset = 0; offset < 8; offset++)
          if (offset != REG_CONTROL && offset != REG_STATUS)
            rng_tb.u_ring.check(channel_address(channel, offset), pattern(channel, offset, pass) & implemented(offset), '1);
    end

    // Control and status. Soft reset shows in STATUS.in_reset and flags clear
    // on a write of 1. Predict late is left out because epochs run meanwhile,
    // and zeroing during the soft reset because its value there is not defined.
    for (int channel = 0; channel < 4; channel++) begin
      rng_tb.u_ring.write(channel_address(channel, REG_STATUS), 32'hFFFF_FFFF);
      rng_tb.u_ring.check(channel_address(channel, REG_STATUS), 32'd0, 32'hFFFF_FFFB);
      rng_tb.u_ring.write(channel_address(channel, REG_CONTROL), 32'hFFFF_FFFE);
      rng_tb.u_ring.check(channel_address(channel, REG_CONTROL), 32'h2, '1);
      rng_tb.u_ring.check(channel_address(channel, REG_STATUS), 32'h1, 32'hFFFF_FFF9);
      rng_tb.u_ring.write(channel_address(channel, REG_CONTROL), 32'h0);
      rng_tb.u_ring.check(channel_address(channel, REG_CONTROL), 32'h0, '1);
    end

    // zeroing after the soft reset lasts 256 clk_half cycles
    rng_tb.u_source.wait_cycles(1024);
    for (int channel = 0; channel < 4; channel++) begin
      rng_tb.u_ring.check(channel_address(channel, REG_STATUS), 32'h0, 32'hFFFF_FFFB);
      for (int offset = 0; offset < 8; offset++)
        if (offset != REG_STATUS)
          rng_tb.u_ring.write(channel_address(channel, offset), reset_value(offset));
    end
  endtask

  // Every channel register holds a value of its own, so that a read of an
  // empty address that returns a register shows. CONTROL holds the soft
  // reset alone in every channel, which also sets STATUS.in_reset.
  function automatic logic [31:0] distinct_value(int channel, int offset);
    case (offset)
      REG_CONTROL: return 32'h0000_0002;
      REG_INT_LEN: return 32'h0001_0011 * (channel + 1);
      REG_LOOP_LEN: return 32'h0000_0102 + 16 * channel;
      REG_AID_RATIO: return 32'h0000_0303 + 16 * channel;
      REG_LOOP_GAIN: return {19'h0, 5'(channel + 4), 3'h0, 5'(channel + 1)};
      REG_COMPONENT: return 32'(channel + 2);
      REG_AMBIGUITY: return {24'h0, 4'(channel + 8), 4'h7};
      default: return 32'd0;
    endcase
  endfunction

  // the channel register that bits 5:3 and 2:0 would select in a short decode
  function automatic logic [31:0] fold_value(logic [15:0] address);
    return distinct_value(int'(2'(address[5:3] - 3'd2)), int'(address[2:0]));
  endfunction

  task automatic check_distinct_values();
    rng_tb.u_ring.check(ADDR_ID, ID_VALUE, '1);
    rng_tb.u_ring.check(ADDR_FIFO_DROPS, 32'd0, '1);
    rng_tb.u_ring.check(ADDR_FIFO_LEVEL, 32'd0, '1);
    for (int channel = 0; channel < 4; channel++)
      for (int offset = 0; offset < 8; offset++)
        if (offset == REG_STATUS)
          rng_tb.u_ring.check(channel_address(channel, offset), 32'h1, 32'h1);
        else
          rng_tb.u_ring.check(channel_address(channel, offset), distinct_value(channel, offset), '1);
  endtask

  // Addresses that hold no register read zero with status 0x03 and drop
  // writes. Every address up to 0x3FF is read, the windows above it are
  // sampled, and writes go to a sample of all of them.
  task automatic check_unknown_addresses();
    logic [15:0] middle[14] = '{16'h0600, 16'h0612, 16'h0638, 16'h06FF, 16'h07FF, 16'h0800, 16'h0803,
                                16'h0810, 16'h0827, 16'h0839, 16'h0A00, 16'h0A1E, 16'h0B2C, 16'h0BFF};
    logic [15:0] upper[18] = '{16'h0E00, 16'h0E38, 16'h0EF8, 16'h0FFF, 16'h1000, 16'h1011, 16'h1400,
                               16'h2022, 16'h2C00, 16'h4033, 16'h4438, 16'h8014, 16'h84F8, 16'h8C00,
                               16'hC025, 16'hF000, 16'hF02F, 16'hFFFF};
    logic [15:0] reads[$];
    logic [15:0] writes[$];
    for (int address = 16'h004; address < 16'h400; address++)
      if (address < 16'h010 || address >= 16'h030)
        reads.push_back(16'(address));
    foreach (middle[index])
      reads.push_back(middle[index]);
    foreach (upper[index])
      reads.push_back(upper[index]);

    // The write sample below 0x400 is 0x004 to 0x07F whole and then every
    // 13th word, a step prime to 64 that runs through every value of bits 5:0.
    for (int address = 16'h004; address < 16'h080; address++)
      if (address < 16'h010 || address >= 16'h030)
        writes.push_back(16'(address));
    for (int address = 16'h080; address < 16'h400; address += 13)
      writes.push_back(16'(address));
    writes.push_back(16'h3FF);
    foreach (middle[index])
      writes.push_back(middle[index]);
    foreach (upper[index])
      writes.push_back(upper[index]);

    for (int channel = 0; channel < 4; channel++)
      for (int offset = 0; offset < 8; offset++)
        if (offset != REG_STATUS)
          rng_tb.u_ring.write(channel_address(channel, offset), distinct_value(channel, offset));

    // each write carries the inverse of the register that a short decode would hit
    foreach (writes[index])
      expect_answer(OP_WRITE, writes[index], ~fold_value(writes[index]), STATUS_DONE | STATUS_ERROR, 32'd0);
    foreach (reads[index])
      expect_answer(OP_READ, reads[index], '0, STATUS_DONE | STATUS_ERROR, 32'd0);
    check_distinct_values();

    // predict words that a decode of too few bits would fold the sample onto
    rng_tb.u_ring.check(carrier_address(0, 0, 0), predict_word(0, 0, 0, 0), '1);
    rng_tb.u_ring.check(carrier_address(0, 7, 0), predict_word(0, 0, 7, 0), '1);
    rng_tb.u_ring.check(carrier_address(1, 15, 0), predict_word(0, 1, 15, 0), '1);
    rng_tb.u_ring.check(range_address(0, 0, 0), predict_word(1, 0, 0, 0), '1);
    rng_tb.u_ring.check(range_address(0, 7, 0), predict_word(1, 0, 7, 0), '1);
    rng_tb.u_ring.check(range_address(1, 15, 0), predict_word(1, 1, 15, 0), '1);

    for (int channel = 0; channel < 4; channel++)
      for (int offset = 0; offset < 8; offset++)
        if (offset != REG_STATUS)
          rng_tb.u_ring.write(channel_address(channel, offset), reset_value(offset));
  endtask

  // Word 7 goes to the carrier table alone, so no segment becomes valid and
  // the sequencer leaves the table as written.
  function automatic logic [31:0] predict_word(int range, int channel, int segment, int word);
    logic [31:0] value;
    value = {4'(range), 4'(channel), 8'(segment), 8'(word), 8'(8'h3C ^ (channel * 16 + segment))};
    if (word == 0)
      value &= range ? 32'h00FF_FFFF : 32'h0000_FFFF;
    if (word >= 5)
      value = 32'd0;
    return value;
  endfunction

  task automatic check_predict_window();
    int segments[3] = '{0, 7, 15};
    for (int range = 0; range < 2; range++)
      for (int channel = 0; channel < 4; channel++)
        foreach (segments[index])
          for (int word = 0; word < (range ? 7 : 8); word++)
            rng_tb.u_ring.write(range ? range_address(channel, segments[index], word)
                                      : carrier_address(channel, segments[index], word),
                                predict_word(range, channel, segments[index], word));
    for (int range = 0; range < 2; range++)
      for (int channel = 0; channel < 4; channel++)
        foreach (segments[index])
          for (int word = 0; word < (range ? 7 : 8); word++)
            rng_tb.u_ring.check(range ? range_address(channel, segments[index], word)
                                      : carrier_address(channel, segments[index], word),
                                predict_word(range, channel, segments[index], word), '1);
  endtask

  task automatic check_pass_through();
    rng_tb.u_ring.check_pass_through({OP_WRITE, 2'b00, 4'd0, 16'h0011, 32'h1234_5678, 8'h00});
    rng_tb.u_ring.check_pass_through({OP_READ, 2'b00, 4'd1, 16'h0400, 32'h0000_0000, 8'h00});
    rng_tb.u_ring.check_pass_through({OP_READ, 2'b00, 4'd3, 16'h0000, 32'hFFFF_FFFF, 8'h07});
    rng_tb.u_ring.check_pass_through({OP_WRITE, 2'b11, 4'd15, 16'hFFFF, 32'h8000_0001, 8'h01});
    rng_tb.u_ring.check_pass_through({2'b00, 2'b00, 4'd2, 16'h0011, 32'hCAFE_F00D, 8'h00});
    rng_tb.u_ring.check_pass_through({2'b11, 2'b00, 4'd2, 16'h0000, 32'h0BAD_CAFE, 8'h02});
    rng_tb.u_ring.check_pass_through({OP_WRITE, 2'b10, 4'd6, 16'h0012, 32'h5555_AAAA, 8'h00});
  endtask

  // a second frame that arrives while a core access is held is discarded
  task automatic check_held_frame();
    logic [63:0] held;
    logic [63:0] second;
    logic [63:0] answer;
    int held_edge;
    int second_edge;
    int answer_edge;
    bit answered;
    held = rng_tb.u_ring.make_frame(OP_READ, 4'(RING_NODE), channel_address(1, REG_INT_LEN), '0);
    second = rng_tb.u_ring.make_frame(OP_WRITE, 4'(RING_NODE), channel_address(3, REG_AMBIGUITY), 32'h55);
    rng_tb.u_ring.returned.delete();
    rng_tb.u_ring.returned_edge.delete();
    rng_tb.u_ring.send(held, 1'b0, held_edge);
    rng_tb.u_ring.send(second, 1'b0, second_edge);
    rng_tb.u_ring.collect(600, answer, answer_edge, answered);
    if (!answered)
      fail("no answer to the held read");
    else if (answer != {held[63:40], 32'd1, STATUS_DONE})
      fail($sformatf("held read answered %016h, expected %016h", answer, {held[63:40], 32'd1, STATUS_DONE}));
    else if (answer_edge <= second_edge)
      fail($sformatf("held read answered at cycle %0d, before the second frame arrived at %0d", answer_edge, second_edge));
    rng_tb.u_ring.wait_cycles(100);
    if (rng_tb.u_ring.returned.size() != 0)
      fail($sformatf("the frame that arrived while another was held came back as %016h", rng_tb.u_ring.returned[0]));
    rng_tb.u_ring.check(channel_address(3, REG_AMBIGUITY), 32'd0, '1);
  endtask

  task automatic check_epoch_count();
    int count_before;
    int count_after;
    logic [31:0] count;
    count_before = rng_tb.u_source.epochs_driven;
    rng_tb.u_ring.read(ADDR_EPOCH_COUNT, count);
    count_after = rng_tb.u_source.epochs_driven;
    if (count_before == 0)
      fail("no epoch was driven before the epoch count was read");
    if (count < count_before - 1 || count > count_after)
      fail($sformatf("EPOCH_COUNT %0d, epochs driven %0d to %0d", count, count_before, count_after));
  endtask

  task automatic run();
    rng_tb.watchdog_cycles = 350_000;
    rng_tb.test_clk_running = 1'b1;
    rng_tb.reset_block();
    rng_tb.u_source.start_generated(12'd0, 12000, 4096);
    rng_tb.u_source.wait_cycles(1024);
    check_reset_values();
    check_pass_through();
    check_held_frame();
    check_channel_registers();
    check_predict_window();
    check_unknown_addresses();
    check_epoch_count();
  endtask

endmodule
