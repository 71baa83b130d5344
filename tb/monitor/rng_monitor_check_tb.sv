`timescale 1ns/1ps
// Self-test of the record monitor's rec_clk checks. rec_clk runs at half
// its period before reset has acted, as a netlist from random register
// values gives; that is not judged. After reset it runs at its period
// (+bad=0, no failure expected) or at half of it (+bad=1, failures
// expected). scripts/monitor_check.sh runs both.
module rng_monitor_check_tb;
  logic clk_fast = 0, rst_n = 0, rec_clk = 0;
  logic [31:0] rec_data = '0; logic rec_valid = 0; logic rec_ready;
  rng_record_monitor u_mon (.clk_fast, .rst_n, .rec_clk, .rec_data, .rec_valid, .rec_ready);
  always #2.7775 clk_fast = ~clk_fast;
  int bad;
  initial begin
    if (!$value$plusargs("bad=%d", bad)) bad = 0;
    // before reset has acted: a rec_clk of half the period, as a random start gives
    #2.7775 rec_clk = 1; #2.7775 rec_clk = 0; #8.3 rec_clk = 1; #2.7775 rec_clk = 0;
    #30 rst_n = 1;
    repeat (6) begin
      @(posedge clk_fast); rec_clk = 1; #2.7775 rec_clk = 0;
      repeat (bad ? 1 : 3) @(posedge clk_fast);
    end
    #50 $display("END failures=%0d", rng_bench_pkg::errors);
    $finish;
  end
endmodule
