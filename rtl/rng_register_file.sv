module rng_register_file (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // handshake with the ring segment on ring_clk
  input  logic             ring_reset_active,
  input  logic             ring_request,
  input  logic             ring_write,
  input  logic [15:0]      ring_address,
  input  logic [31:0]      ring_write_data,
  output logic             core_ack,
  output logic [31:0]      core_read_data,
  output logic             core_error,
  output logic             core_refused,

  // predict window
  output logic             access_request,
  output logic             access_range,
  output logic             access_write,
  output logic [8:0]       access_address,
  output logic [31:0]      access_write_data,
  input  logic             access_done,
  input  logic             access_refused,
  input  logic [31:0]      access_read_data,

  // status sources
  input  logic [3:0]       in_reset,
  input  logic [3:0]       zeroing,
  input  logic [3:0]       predict_late,
  input  logic [3:0]       bank_done,
  input  logic [3:0]       saturated,
  input  logic [3:0]       overrun,
  input  logic [31:0]      epoch_count,
  input  logic [8:0]       fifo_level,
  input  logic             record_dropped,
  input  logic             ambiguity_update,
  input  logic [1:0]       ambiguity_channel,
  input  logic [2:0]       ambiguity_bit,
  input  logic             ambiguity_value,

  // channel registers
  output logic [3:0]       control_enable,
  output logic [3:0]       control_soft_reset,
  output logic [3:0][31:0] int_len,
  output logic [3:0][15:0] loop_len,
  output logic [3:0][15:0] aid_ratio,
  output logic [3:0][4:0]  phase_shift,
  output logic [3:0][4:0]  rate_shift,
  output logic [3:0]       loop_enable,
  output logic [3:0][3:0]  component,
  output logic [3:0][7:0]  ambiguity,
  output logic [3:0]       predict_late_flag
);

  localparam logic [31:0] ID = 32'h524E4701;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    PREDICT,
    ANSWER
  } state_t;

  state_t           state;
  logic             request_sync;
  logic             ring_in_reset;
  logic             write;
  logic [15:0]      address;
  logic [31:0]      write_data;
  logic             global_hit;
  logic             channel_hit;
  logic             predict_hit;
  logic [1:0]       channel;
  logic [2:0]       offset;
  logic             write_strobe;
  logic             global_write;
  logic [31:0]      global_read;
  logic [31:0]      channel_read;
  logic [15:0]      fifo_drops;
  logic [3:0][2:0]  status_sticky;

  rng_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({ring_request, ring_reset_active}),
    .sync_out ({request_sync, ring_in_reset})
  );

  // access taken from the ring, which holds its fields while the request is high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      address <= '0;
      write_data <= '0;
    end else if (state == IDLE && request_sync) begin
      write <= ring_write;
      address <= ring_address;
      write_data <= ring_write_data;
    end
  end

  // decode
  assign global_hit = (address[15:2] == 14'd0);
  assign channel_hit = (address[15:6] == 10'd0) & ((address[5:4] == 2'b01) | (address[5:4] == 2'b10));
  assign predict_hit = (address[15:12] == 4'd0) & (address[10:9] == 2'b10);
  assign channel = 2'(address[5:3] - 3'd2);
  assign offset = address[2:0];

  assign access_request = (state == PREDICT);
  assign access_range = address[11];
  assign access_write = write;
  assign access_address = address[8:0];
  assign access_write_data = write_data;

  // A ring reset seen here drops the access before any register is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      core_ack <= 1'b0;
    end else if (ring_in_reset) begin
      state <= IDLE;
      core_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (predict_hit) begin
            state <= PREDICT;
          end else begin
            state <= ANSWER;
            core_ack <= 1'b1;
          end
        end
        PREDICT: begin
          if (access_done) begin
            state <= ANSWER;
            core_ack <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // The answer has no reset, so a core reset never moves it while the ring
  // samples it. It is loaded with the rising acknowledge and read data
  // before it.
  always_ff @(posedge clk) begin
    if (state == ACCESS && !predict_hit) begin
      core_error <= ~(global_hit | channel_hit);
      core_refused <= 1'b0;
    end else if (state == PREDICT && access_done) begin
      core_error <= 1'b0;
      core_refused <= access_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      core_read_data <= global_hit ? global_read : (channel_hit ? channel_read : 32'h0);
    end else if (state == PREDICT) begin
      core_read_data <= access_read_data;
    end
  end

  assign write_strobe = (state == ACCESS) & write & ~ring_in_reset;
  assign global_write = write_strobe & global_hit;

  // global registers
  always_comb begin
    case (address[1:0])
      2'd0: global_read = ID;
      2'd1: global_read = {16'h0, fifo_drops};
      2'd2: global_read = epoch_count;
      default: global_read = {23'h0, fifo_level};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_drops <= '0;
    end else if (global_write && address[1:0] == 2'd1) begin
      fifo_drops <= {15'h0, record_dropped};
    end else if (record_dropped && fifo_drops != 16'hFFFF) begin
      fifo_drops <= fifo_drops + 16'd1;
    end
  end

  // channel registers
  always_comb begin
    case (offset)
      3'd0: channel_read = {30'h0, control_soft_reset[channel], control_enable[channel]};
      3'd1: channel_read = int_len[channel];
      3'd2: channel_read = {16'h0, loop_len[channel]};
      3'd3: channel_read = {16'h0, aid_ratio[channel]};
      3'd4: channel_read = {15'h0, loop_enable[channel], 3'h0, rate_shift[channel], 3'h0, phase_shift[channel]};
      3'd5: channel_read = {28'h0, component[channel]};
      3'd6: channel_read = {27'h0, status_sticky[channel], zeroing[channel], in_reset[channel]};
      default: channel_read = {24'h0, ambiguity[channel]};
    endcase
  end

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic config_clk;
    logic channel_write;

    assign channel_write = write_strobe & channel_hit & (channel == 2'(c));

    // Gates are open while in reset. Their registers then also take the
    // reset on the clock edges before release, which a simulator needs when
    // reset is low from time zero and shows no falling edge.
    rng_clock_gate u_config_gate (
      .clk         (clk),
      .enable      (channel_write | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    logic        enable_bit;
    logic        soft_reset_bit;
    logic [31:0] int_len_value;
    logic [15:0] loop_len_value;
    logic [15:0] aid_ratio_value;
    logic [4:0]  phase_shift_value;
    logic [4:0]  rate_shift_value;
    logic        loop_enable_bit;
    logic [3:0]  component_value;

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_bit <= 1'b0;
        soft_reset_bit <= 1'b0;
        int_len_value <= 32'd1;
        loop_len_value <= 16'd64;
        aid_ratio_value <= '0;
        phase_shift_value <= '0;
        rate_shift_value <= '0;
        loop_enable_bit <= 1'b0;
        component_value <= 4'd1;
      end else begin
        case (offset)
          3'd0: begin
            enable_bit <= write_data[0];
            soft_reset_bit <= write_data[1];
          end
          3'd1: int_len_value <= write_data;
          3'd2: loop_len_value <= write_data[15:0];
          3'd3: aid_ratio_value <= write_data[15:0];
          3'd4: begin
            phase_shift_value <= write_data[4:0];
            rate_shift_value <= write_data[12:8];
            loop_enable_bit <= write_data[16];
          end
          3'd5: component_value <= write_data[3:0];
          default: ;
        endcase
      end
    end

    assign control_enable[c] = enable_bit;
    assign control_soft_reset[c] = soft_reset_bit;
    assign int_len[c] = int_len_value;
    assign loop_len[c] = loop_len_value;
    assign aid_ratio[c] = aid_ratio_value;
    assign phase_shift[c] = phase_shift_value;
    assign rate_shift[c] = rate_shift_value;
    assign loop_enable[c] = loop_enable_bit;
    assign component[c] = component_value;

    // sticky flags: predict late, saturation, overrun; a set wins over its clear
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        status_sticky[c] <= '0;
      end else begin
        status_sticky[c] <= (status_sticky[c] & ~((channel_write && offset == 3'd6) ? write_data[4:2] : 3'b000))
                            | {bank_done[c] & overrun[c], bank_done[c] & saturated[c], predict_late[c]};
      end
    end

    // the estimator's bit lands on top of a ring write in the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ambiguity[c] <= '0;
      end else begin
        if (channel_write && offset == 3'd7) begin
          ambiguity[c] <= write_data[7:0];
        end
        if (ambiguity_update && ambiguity_channel == 2'(c)) begin
          ambiguity[c][ambiguity_bit] <= ambiguity_value;
        end
      end
    end

    assign predict_late_flag[c] = status_sticky[c][0];
  end

endmodule
