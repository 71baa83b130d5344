module rng_record_monitor (
  input  logic        clk_fast,
  input  logic        rst_n,
  input  logic        rec_clk,
  input  logic [31:0] rec_data,
  input  logic        rec_valid,
  output logic        rec_ready
);

  import rng_bench_pkg::*;

  real fast_period_ns = 5.555;

  // rec_ready pattern: ALWAYS, NEVER or ALT
  string pattern = "ALWAYS";
  bit alternate = 0;

  logic [255:0] received[4][$];
  int words_taken = 0;
  logic [255:0] current = '0;
  int current_words = 0;
  int records_cut_by_reset = 0;

  // values just before a rising edge of rec_clk
  logic sampled_valid = '0;
  logic sampled_ready = '0;
  logic [31:0] sampled_data = '0;
  bit stalled = 0;
  logic [31:0] stalled_data = '0;

  // rec_clk measurement
  realtime last_rise = -1.0;
  real shortest_period_ns = 1.0e9;
  real shortest_high_ns = 1.0e9;
  realtime reset_fall = 0.0;

  initial begin
    rec_ready = 1'b1;
    void'($value$plusargs("period_ns=%f", fast_period_ns));
  end

  always @(negedge clk_fast) begin
    sampled_valid = rec_valid;
    sampled_ready = rec_ready;
    sampled_data = rec_data;
  end

  // ready changes a quarter clk_fast period after the edge of rec_clk
  always @(posedge rec_clk) begin
    #(fast_period_ns / 4.0);
    alternate = !alternate;
    case (pattern)
      "NEVER": rec_ready = 1'b0;
      "ALT": rec_ready = alternate;
      default: rec_ready = 1'b1;
    endcase
  end

  // handshake and record assembly
  always @(posedge rec_clk) begin
    if (stalled && rst_n) begin
      if (!sampled_valid)
        fail("rec_valid fell before its word was taken");
      else if (sampled_data != stalled_data)
        fail($sformatf("rec_data changed from %08h to %08h while rec_ready was low", stalled_data, sampled_data));
    end
    stalled = sampled_valid && !sampled_ready;
    stalled_data = sampled_data;

    if (sampled_valid && sampled_ready && rst_n) begin
      words_taken++;
      current[32*current_words+:32] = sampled_data;
      current_words++;
      if (current_words == 1 && sampled_data[31:24] != 8'hA5) begin
        fail($sformatf("record word 0 is %08h, without the marker", sampled_data));
        current_words = 0;
      end
      if (current_words == 8) begin
        if (current[18:16] != 3'b000)
          fail($sformatf("record of channel %0d has word 0 bits 18:16 set:%s", channel_of(current), show_record(current)));
        received[channel_of(current)].push_back(current);
        current_words = 0;
      end
    end
  end

  // a record cut by rst_n is not counted
  always @(negedge rst_n) begin
    reset_fall = $realtime;
    if (current_words != 0) begin
      records_cut_by_reset++;
      note($sformatf("rst_n cut a record after %0d words", current_words));
    end
    current_words = 0;
    stalled = 1'b0;
  end

  // A netlist starts from random register values, and its outputs are
  // judged only once reset has acted: rec_clk stops within three clk_fast
  // cycles of rst_n falling, so the first reset has acted when rst_n has
  // been low that long. A rise before then starts no period.
  bit reset_acted = 0;
  always @(posedge clk_fast)
    if (!rst_n && $realtime - reset_fall >= 3.0 * fast_period_ns)
      reset_acted = 1;

  // rec_clk stops within three clk_fast cycles of rst_n falling, then rests low
  always @(posedge rec_clk) begin
    real period;
    if (!rst_n && $realtime - reset_fall > 3.0 * fast_period_ns)
      fail($sformatf("rec_clk rose %.3f ns after rst_n fell, while rst_n was still low", $realtime - reset_fall));
    if (last_rise >= 0.0) begin
      period = $realtime - last_rise;
      if (period < shortest_period_ns)
        shortest_period_ns = period;
      if (period < 4.0 * fast_period_ns - 0.01)
        fail($sformatf("rec_clk period of %.3f ns", period));
    end
    last_rise = reset_acted ? $realtime : -1.0;
  end

  // A netlist that starts from random register values can show a falling
  // edge before the first rising one, which is not a pulse.
  always @(negedge rec_clk) begin
    real high;
    if (last_rise >= 0.0) begin
      high = $realtime - last_rise;
      if (high < shortest_high_ns)
        shortest_high_ns = high;
      if (high < fast_period_ns / 2.0 - 0.01 || high > fast_period_ns / 2.0 + 0.01)
        fail($sformatf("rec_clk high for %.3f ns", high));
    end
  end

  always @(posedge clk_fast) begin
    #(fast_period_ns / 4.0);
    if (!rst_n && rec_clk && $realtime - reset_fall > 3.5 * fast_period_ns)
      fail($sformatf("rec_clk high %.3f ns after rst_n fell, while rst_n was still low", $realtime - reset_fall));
  end

  function automatic int count(int channel);
    return received[channel].size();
  endfunction

  task automatic set_pattern(input string name);
    if (name != "ALWAYS" && name != "NEVER" && name != "ALT")
      fail($sformatf("unknown rec_ready pattern %s", name));
    pattern = name;
  endtask

endmodule
