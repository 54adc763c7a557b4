module acs_correct #(
  parameter int LAGS = 128
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic [33:0]      valid_count,
  input  logic [3:0][33:0] level_count,
  input  logic             m_axis_tready,
  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast,
  output logic             m_axis_aresetn,
  output logic             done_toggle,
  output logic [31:0]      spectrum_count,
  output logic [33:0]      last_valid_count,
  output logic [3:0][33:0] last_level_count,
  output logic             last_ded,
  input  logic             spectrum_toggle,
  input  logic             spectrum_ded,
  output logic             lag_request,
  output logic [6:0]       lag_index,
  input  logic             lag_valid,
  input  logic [38:0]      lag_sum,
  input  logic             lag_ded,
  input  logic [63:0]      lag_table
);

  localparam int BEATS = LAGS / 2;
  localparam int STEPS = 2;
  localparam int ITERATIONS = 32 / STEPS;
  localparam int ENTRIES = 3;
  // lags between a request and the acceptance of their beat, enough for one lag per cycle
  localparam int CREDITS = 2 * (ENTRIES + 1);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_DIVIDE,
    STATE_RUN
  } state_t;

  state_t state_q;
  logic   seen_q;
  logic   start;
  logic   done;

  assign start = (state_q == STATE_IDLE) & (spectrum_toggle != seen_q);

  // counts of the spectrum, taken when it starts
  logic             count_clk;
  logic [33:0]      count_q;
  logic [3:0][33:0] level_q;

  acs_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (rst | start),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_q <= valid_count;
    level_q <= level_count;
  end

  // reciprocal R = floor(2^(e+32) / N) by restoring division, the top bit on loading and then
  // STEPS bits per cycle
  function automatic logic [35:0] divide_step(input logic [34:0] remainder,
                                              input logic [33:0] divisor);
    logic [35:0] difference;
    logic [34:0] kept;
    difference = {1'b0, remainder} - {2'b00, divisor};
    kept = difference[35] ? remainder : difference[34:0];
    return {~difference[35], kept << 1};
  endfunction

  logic        divide_clk;
  logic [34:0] remainder_q;
  logic [32:0] quotient_q;
  logic [5:0]  shift_q;
  logic [37:0] fit_mask_q;
  logic        zero_q;
  logic [3:0]  iteration_q;
  logic [33:0] leading_one;
  logic [33:0] above;
  logic [5:0]  exponent;
  logic [37:0] fit_mask;
  logic [34:0] next_remainder;
  logic [STEPS-1:0] quotient_bits;

  // leading one of N, e, and the mask of the bits of S above e + 5
  assign above[33] = 1'b0;

  for (genvar i = 0; i < 33; i++) begin : g_above
    assign above[i] = above[i + 1] | count_q[i + 1];
  end

  assign leading_one = count_q & ~above;

  always_comb begin
    exponent = '0;
    for (int i = 0; i < 34; i++) begin
      exponent |= leading_one[i] ? 6'(i) : 6'd0;
    end
  end

  assign fit_mask[4:0] = '0;

  for (genvar j = 5; j < 38; j++) begin : g_fit
    assign fit_mask[j] = |leading_one[j - 5:0];
  end

  logic [STEPS:0][34:0] partial;

  assign partial[0] = remainder_q;

  for (genvar i = 0; i < STEPS; i++) begin : g_step
    assign {quotient_bits[STEPS - 1 - i], partial[i + 1]} = divide_step(partial[i], count_q);
  end

  assign next_remainder = partial[STEPS];

  acs_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (rst | (state_q == STATE_LOAD) | (state_q == STATE_DIVIDE)),
    .test_enable (test_enable),
    .gated_clk   (divide_clk)
  );

  // with N = 0 every step would set its bit, so the bits are cleared to give R = 0
  always_ff @(posedge divide_clk) begin
    if (state_q == STATE_LOAD) begin
      remainder_q <= (leading_one == count_q) ? '0 : {leading_one, 1'b0};
      quotient_q  <= {32'd0, (leading_one == count_q) & (count_q != '0)};
      shift_q     <= 6'd33 - exponent;
      zero_q      <= count_q == '0;
      fit_mask_q  <= fit_mask;
    end else begin
      remainder_q <= next_remainder;
      quotient_q  <= {quotient_q[32 - STEPS:0], quotient_bits & {STEPS{count_q != '0}}};
    end
  end

  // sequencing and credits
  logic [7:0] issued_q;
  logic [3:0] in_flight_q;
  logic       accepted;
  logic       issue;
  logic       request_q;
  logic [6:0] index_q;
  logic       found_ded_q;

  assign issue = (state_q == STATE_RUN) & (issued_q < 8'(LAGS))
               & ({1'b0, in_flight_q} - (accepted ? 5'd2 : 5'd0) < 5'(CREDITS));

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q     <= STATE_IDLE;
      seen_q      <= 1'b0;
      iteration_q <= '0;
      issued_q    <= '0;
      in_flight_q <= '0;
      request_q   <= 1'b0;
    end else begin
      request_q   <= issue;
      in_flight_q <= in_flight_q + {3'd0, issue} - (accepted ? 4'd2 : 4'd0);
      if (issue) begin
        issued_q <= issued_q + 8'd1;
      end
      case (state_q)
        STATE_IDLE: begin
          if (start) begin
            seen_q <= spectrum_toggle;
            state_q <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          iteration_q <= '0;
          state_q <= STATE_DIVIDE;
        end
        STATE_DIVIDE: begin
          iteration_q <= iteration_q + 4'd1;
          if (iteration_q == 4'(ITERATIONS - 1)) begin
            issued_q <= '0;
            state_q <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (done) begin
            state_q <= STATE_IDLE;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      index_q <= issued_q[6:0];
    end
    if (start) begin
      found_ded_q <= spectrum_ded;
    end else if (lag_valid & lag_ded) begin
      found_ded_q <= 1'b1;
    end
  end

  assign lag_request = request_q;
  assign lag_index = index_q;

  // datapath, clocked while a spectrum runs
  logic pipe_clk;

  acs_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (rst | (state_q == STATE_RUN)),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  logic in_valid_q;
  logic norm_valid_q;
  logic difference_valid_q;
  logic gain_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q         <= 1'b0;
      norm_valid_q       <= 1'b0;
      difference_valid_q <= 1'b0;
      gain_valid_q       <= 1'b0;
    end else begin
      in_valid_q         <= lag_valid;
      norm_valid_q       <= in_valid_q;
      difference_valid_q <= norm_valid_q;
      gain_valid_q       <= difference_valid_q;
    end
  end

  // input stage, S scaled by 2^(33-e) or marked when r must saturate
  logic signed [38:0] in_sum_q;
  logic               in_over_q;
  logic               in_sign_q;
  logic signed [31:0] in_offset_q;
  logic signed [31:0] in_gain_q;

  always_ff @(posedge pipe_clk) begin
    in_sum_q    <= lag_sum << shift_q;
    in_over_q   <= ~zero_q & (|((lag_sum[37:0] ^ {38{lag_sum[38]}}) & fit_mask_q));
    in_sign_q   <= lag_sum[38];
    in_offset_q <= lag_table[31:0];
    in_gain_q   <= lag_table[63:32];
  end

  // S * R by radix-8 digits of S, which select 0, R, 2R, 3R or 4R, in two groups of rows
  function automatic logic [36:0] norm_row(input logic [3:0] bits, input logic [32:0] single,
                                             input logic [34:0] triple);
    logic [35:0] magnitude;
    logic        negative;
    case (bits)
      4'b0001, 4'b0010, 4'b1101, 4'b1110: magnitude = {3'd0, single};
      4'b0011, 4'b0100, 4'b1011, 4'b1100: magnitude = {2'd0, single, 1'b0};
      4'b0101, 4'b0110, 4'b1001, 4'b1010: magnitude = {1'b0, triple};
      4'b0111, 4'b1000:                   magnitude = {1'b0, single, 2'b0};
      default:                            magnitude = '0;
    endcase
    negative = bits[3] & ~(bits[2] & bits[1] & bits[0]);
    // the sign is inverted, so each row stands for its value plus 2^36
    return {~negative, negative ? ~magnitude : magnitude};
  endfunction

  logic        [34:0] triple_q;
  logic        [39:0] norm_digits;
  logic        [12:0] norm_negative;
  logic [12:0] [36:0] norm_rows;
  logic        [71:0] low_sum;
  logic        [71:0] high_sum;
  logic signed [56:0] norm_low_q;
  logic        [50:0] norm_high_q;
  logic               norm_over_q;
  logic               norm_sign_q;
  logic signed [31:0] norm_offset_q;
  logic signed [31:0] norm_gain_q;

  always_ff @(posedge pipe_clk) begin
    triple_q <= {2'd0, quotient_q} + {1'b0, quotient_q, 1'b0};
  end

  assign norm_digits = {in_sum_q, 1'b0};

  for (genvar k = 0; k < 13; k++) begin : g_norm_row
    assign norm_rows[k] = norm_row(norm_digits[3 * k +: 4], quotient_q, triple_q);
    assign norm_negative[k] = norm_digits[3 * k + 3] & ~(&norm_digits[3 * k +: 3]);
  end

  // rows 0 to 6 span bits 0 to 56 of the product, rows 7 to 12 bits 21 to 71
  always_comb begin
    low_sum = '0;
    for (int k = 0; k < 7; k++) begin
      low_sum += ({35'd0, norm_rows[k]} << (3 * k)) + ({71'd0, norm_negative[k]} << (3 * k))
               - (72'd1 << (36 + 3 * k));
    end
    high_sum = '0;
    for (int k = 7; k < 13; k++) begin
      high_sum += ({35'd0, norm_rows[k]} << (3 * k)) + ({71'd0, norm_negative[k]} << (3 * k))
                - (72'd1 << (36 + 3 * k));
    end
  end

  always_ff @(posedge pipe_clk) begin
    norm_low_q    <= low_sum[56:0];
    norm_high_q   <= high_sum[71:21];
    norm_over_q   <= in_over_q;
    norm_sign_q   <= in_sign_q;
    norm_offset_q <= in_offset_q;
    norm_gain_q   <= in_gain_q;
  end

  // r = sat32(floor(S * R / 2^(e+5))) and d = r - offset
  logic signed [71:0] product;
  logic signed [71:0] product_scaled;
  logic signed [31:0] normalized;
  logic signed [32:0] difference_q;
  logic signed [31:0] difference_gain_q;
  logic signed [33:0] difference_triple_q;

  assign product = {norm_high_q, 21'd0} + {{15{norm_low_q[56]}}, norm_low_q};
  assign product_scaled = product >>> 38;

  logic product_fits;
  logic saturate_low;

  assign product_fits = product_scaled[71:31] == {41{product_scaled[71]}};
  assign saturate_low = norm_over_q ? norm_sign_q : product_scaled[71];
  assign normalized = (product_fits & ~norm_over_q) ? product_scaled[31:0]
                    : saturate_low ? 32'sh8000_0000 : 32'sh7fff_ffff;

  always_ff @(posedge pipe_clk) begin
    difference_q        <= {normalized[31], normalized} - {norm_offset_q[31], norm_offset_q};
    difference_gain_q   <= norm_gain_q;
    difference_triple_q <= {{2{norm_gain_q[31]}}, norm_gain_q}
                         + {norm_gain_q[31], norm_gain_q, 1'b0};
  end

  // d * gain by radix-8 digits of d, which select 0, gain, 2 gain, 3 gain or 4 gain
  function automatic logic [35:0] gain_row(input logic [3:0] bits, input logic [34:0] single,
                                           input logic [34:0] triple);
    logic [34:0] multiple;
    logic [35:0] value;
    logic        negative;
    case (bits)
      4'b0001, 4'b0010, 4'b1101, 4'b1110: multiple = single;
      4'b0011, 4'b0100, 4'b1011, 4'b1100: multiple = single << 1;
      4'b0101, 4'b0110, 4'b1001, 4'b1010: multiple = triple;
      4'b0111, 4'b1000:                   multiple = single << 2;
      default:                            multiple = '0;
    endcase
    negative = bits[3] & ~(bits[2] & bits[1] & bits[0]);
    value = negative ? ~{multiple[34], multiple} : {multiple[34], multiple};
    // the sign is inverted, so each row stands for its value plus 2^35
    return {~value[35], value[34:0]};
  endfunction

  logic        [34:0] gain_single;
  logic        [34:0] gain_triple;
  logic        [33:0] gain_digits;
  logic        [10:0] gain_negative;
  logic [10:0] [35:0] gain_rows;
  logic        [64:0] gain_low_sum;
  logic        [64:0] gain_high_sum;
  logic signed [52:0] gain_low_q;
  logic        [46:0] gain_high_q;

  assign gain_digits = {difference_q, 1'b0};

  assign gain_single = {{3{difference_gain_q[31]}}, difference_gain_q};
  assign gain_triple = {difference_triple_q[33], difference_triple_q};

  for (genvar k = 0; k < 11; k++) begin : g_gain_row
    assign gain_rows[k] = gain_row(gain_digits[3 * k +: 4], gain_single, gain_triple);
    assign gain_negative[k] = gain_digits[3 * k + 3] & ~(&gain_digits[3 * k +: 3]);
  end

  // rows 0 to 5 span bits 0 to 52 of the product, rows 6 to 10 bits 18 to 64
  always_comb begin
    gain_low_sum = '0;
    for (int k = 0; k < 6; k++) begin
      gain_low_sum += ({29'd0, gain_rows[k]} << (3 * k)) + ({64'd0, gain_negative[k]} << (3 * k))
                    - (65'd1 << (35 + 3 * k));
    end
    gain_high_sum = '0;
    for (int k = 6; k < 11; k++) begin
      gain_high_sum += ({29'd0, gain_rows[k]} << (3 * k)) + ({64'd0, gain_negative[k]} << (3 * k))
                     - (65'd1 << (35 + 3 * k));
    end
  end

  always_ff @(posedge pipe_clk) begin
    gain_low_q  <= gain_low_sum[52:0];
    gain_high_q <= gain_high_sum[64:18];
  end

  // c = sat32((d * gain) >>> 30)
  logic signed [64:0] gained;
  logic signed [64:0] gained_scaled;
  logic signed [31:0] corrected;

  assign gained = {gain_high_q, 18'd0} + {{12{gain_low_q[52]}}, gain_low_q};

  assign gained_scaled = gained >>> 30;

  assign corrected = (gained_scaled[64:31] == {34{gained_scaled[64]}}) ? gained_scaled[31:0]
                   : gained_scaled[64] ? 32'sh8000_0000 : 32'sh7fff_ffff;

  // beats of two lags
  logic        odd_q;
  logic [5:0]  beat_count_q;
  logic        even_clk;
  logic [31:0] even_q;
  logic        beat_valid;
  logic [64:0] beat;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      odd_q        <= 1'b0;
      beat_count_q <= '0;
    end else if (gain_valid_q) begin
      odd_q <= ~odd_q;
      if (odd_q) begin
        beat_count_q <= beat_count_q + 6'd1;
      end
    end
  end

  acs_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (rst | (gain_valid_q & ~odd_q)),
    .test_enable (test_enable),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_q <= corrected;
  end

  assign beat_valid = gain_valid_q & odd_q;
  assign beat = {beat_count_q == 6'(BEATS - 1), corrected, even_q};

  // output register with a small queue behind it
  logic [ENTRIES-1:0][64:0] entry;
  logic [1:0]               write_pointer_q;
  logic [1:0]               read_pointer_q;
  logic [1:0]               queued_q;
  logic                     out_valid_q;
  logic [63:0]              out_q;
  logic                     out_last_q;
  logic                     out_free;
  logic                     direct;
  logic                     from_queue;
  logic                     to_queue;

  assign accepted = out_valid_q & m_axis_tready;
  assign out_free = ~out_valid_q | accepted;
  assign from_queue = out_free & (queued_q != 2'd0);
  assign direct = beat_valid & out_free & (queued_q == 2'd0);
  assign to_queue = beat_valid & ~direct;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [64:0] entry_q;

    acs_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (rst | (to_queue & (write_pointer_q == 2'(i)))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= beat;
    end

    assign entry[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      queued_q        <= '0;
    end else begin
      if (to_queue) begin
        write_pointer_q <= (write_pointer_q == 2'(ENTRIES - 1)) ? 2'd0 : write_pointer_q + 2'd1;
      end
      if (from_queue) begin
        read_pointer_q <= (read_pointer_q == 2'(ENTRIES - 1)) ? 2'd0 : read_pointer_q + 2'd1;
      end
      queued_q <= queued_q + {1'b0, to_queue} - {1'b0, from_queue};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= from_queue | beat_valid;
    end
  end

  logic [64:0] head;

  assign head = entry[read_pointer_q];

  always_ff @(posedge pipe_clk) begin
    if (from_queue) begin
      out_q <= head[63:0];
    end else if (direct) begin
      out_q <= beat[63:0];
    end
  end

  // tlast is reset like the other control outputs, so that it is never
  // unknown at the port; the data bits are qualified by tvalid
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      out_last_q <= 1'b0;
    end else if (from_queue) begin
      out_last_q <= head[64];
    end else if (direct) begin
      out_last_q <= beat[64];
    end
  end

  logic aresetn_q;

  // The stream registers take the reset only at clk_div4 edges, and the
  // divided clocks are stopped through a long reset. From a power-up
  // state with out_valid_q set and aresetn_q clear, tvalid would stay high
  // while m_axis_aresetn is low until the first edge at release (sign-off
  // gate-level simulation, run r13). In running operation both registers
  // take the reset at the same edge, so the mask changes nothing there.
  assign m_axis_tvalid = out_valid_q & aresetn_q;
  assign m_axis_tdata = out_q;
  assign m_axis_tlast = out_last_q;

  // spectrum done when its last beat is accepted
  logic        done_toggle_q;
  logic [31:0] spectrum_count_q;
  logic        status_clk;
  logic [33:0]      last_count_q;
  logic [3:0][33:0] last_level_q;
  logic             last_ded_q;

  assign done = accepted & out_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_toggle_q    <= 1'b0;
      spectrum_count_q <= '0;
    end else if (done) begin
      done_toggle_q    <= ~done_toggle_q;
      spectrum_count_q <= spectrum_count_q + 32'd1;
    end
  end

  acs_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (rst | done),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst) begin
      last_count_q <= '0;
      last_level_q <= '0;
      last_ded_q   <= 1'b0;
    end else begin
      last_count_q <= count_q;
      last_level_q <= level_q;
      last_ded_q   <= found_ded_q;
    end
  end

  assign done_toggle = done_toggle_q;
  assign spectrum_count = spectrum_count_q;
  assign last_valid_count = last_count_q;
  assign last_level_count = last_level_q;
  assign last_ded = last_ded_q;

  // stream reset, a clk_div4 register (declared above, where the stream's
  // valid uses it)
  always_ff @(posedge clk) begin
    aresetn_q <= ~rst;
  end

  assign m_axis_aresetn = aresetn_q;

endmodule
