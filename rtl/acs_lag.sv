module acs_lag #(
  parameter int POSITION = 0
) (
  input  logic        clk,
  input  logic        dump_clk,
  input  logic        dump,
  input  logic [16:0] bcast,
  input  logic [16:0] hist_new,
  input  logic [16:0] hist_old,
  output logic [13:0] dump_q
);

  // each block sum is held as S + 72, so that every row below is non-negative, and
  // the accumulator restarts at -64 * 72 to cancel the offset over a dump window
  localparam logic [13:0] WINDOW_START = 14'(-64 * 72);

  logic [31:0]     window;
  logic            enable_new;
  logic            enable_old;
  logic [7:0]      enable;
  logic [7:0]      negative;
  logic [7:0]      class3;
  logic [7:0]      class9;
  logic [7:0]      term0;
  logic [7:0]      term1;
  logic [7:0]      term2;
  logic [7:0]      term3;
  logic [6:0]      offset;
  logic [8:0][6:0] rows;
  logic [5:0][6:0] level1;
  logic [3:0][6:0] level2;
  logic [2:0][6:0] level3;
  logic [1:0][6:0] level4;
  logic [6:0]      sum_q;
  logic [6:1]      carry_q;
  logic            odd_q;
  logic [13:0]     block_sum;
  logic [13:0]     block_carry;
  logic [13:0]     acc_q;
  logic [13:0]     partial_sum;
  logic [13:0]     partial_carry;
  logic [13:0]     total;

  // partner of new sample j is window sample 8 + j - POSITION
  assign window     = {hist_new[15:0], hist_old[15:0]};
  assign enable_new = bcast[16] & hist_new[16];
  assign enable_old = bcast[16] & hist_old[16];

  for (genvar j = 0; j < 8; j++) begin : g_product
    localparam int PARTNER = 8 + j - POSITION;

    logic mag3_a;
    logic mag3_b;

    // sign of the product and its magnitude class (1, 3 or 9)
    assign mag3_a      = ~(bcast[2*j+1] ^ bcast[2*j]);
    assign mag3_b      = ~(window[2*PARTNER+1] ^ window[2*PARTNER]);
    assign enable[j]   = (j >= POSITION) ? enable_new : enable_old;
    assign negative[j] = bcast[2*j+1] ^ window[2*PARTNER+1];
    assign class3[j]   = mag3_a ^ mag3_b;
    assign class9[j]   = mag3_a & mag3_b;

    // (product + 9) / 2, in 0 to 9, and 0 for a product that does not count
    assign term0[j] = enable[j] & ~(negative[j] ^ class3[j]);
    assign term1[j] = enable[j] & class3[j];
    assign term2[j] = enable[j] & ~class9[j] & ~(negative[j] & class3[j]);
    assign term3[j] = enable[j] & class9[j] & ~negative[j];
  end

  // 72 less 9 for every counted product
  assign offset = 7'(72 - 9 * ((8 - POSITION) * int'(enable_new) + POSITION * int'(enable_old)));

  // carry-save reduction of nine rows to two
  for (genvar j = 0; j < 8; j++) begin : g_row
    assign rows[j] = {3'd0, term3[j], term2[j], term1[j], term0[j]};
  end

  assign rows[8] = {1'b0, offset[6:1]};

  for (genvar k = 0; k < 3; k++) begin : g_level1
    assign level1[2*k]   = rows[3*k] ^ rows[3*k+1] ^ rows[3*k+2];
    assign level1[2*k+1] = 7'({(rows[3*k] & rows[3*k+1]) | (rows[3*k] & rows[3*k+2]) | (rows[3*k+1] & rows[3*k+2]), 1'b0});
  end

  for (genvar k = 0; k < 2; k++) begin : g_level2
    assign level2[2*k]   = level1[3*k] ^ level1[3*k+1] ^ level1[3*k+2];
    assign level2[2*k+1] = 7'({(level1[3*k] & level1[3*k+1]) | (level1[3*k] & level1[3*k+2]) | (level1[3*k+1] & level1[3*k+2]), 1'b0});
  end

  assign level3[0] = level2[0] ^ level2[1] ^ level2[2];
  assign level3[1] = 7'({(level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2]), 1'b0});
  assign level3[2] = level2[3];

  assign level4[0] = level3[0] ^ level3[1] ^ level3[2];
  assign level4[1] = 7'({(level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2]), 1'b0});

  // the final add of the block sum is left to the accumulate stage
  always_ff @(posedge clk) begin
    sum_q   <= level4[0];
    carry_q <= level4[1][6:1];
    odd_q   <= offset[0];
  end

  // accumulate
  assign block_sum     = {6'd0, sum_q, odd_q};
  assign block_carry   = {6'd0, carry_q, 2'd0};
  assign partial_sum   = acc_q ^ block_sum ^ block_carry;
  assign partial_carry = {(acc_q[12:0] & block_sum[12:0]) | (acc_q[12:0] & block_carry[12:0]) | (block_sum[12:0] & block_carry[12:0]), 1'b0};
  assign total         = partial_sum + partial_carry;

  always_ff @(posedge clk) begin
    acc_q <= dump ? WINDOW_START : total;
  end

  always_ff @(posedge dump_clk) begin
    dump_q <= total;
  end

endmodule
