`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 2048;
  localparam int MAX_SHOWN = 5;
  localparam real HALF_PERIOD = 5.0;

  logic       clk_smp = 1'b0;
  logic       pclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  bootes_acs dut (
    .clk_smp        (clk_smp),
    .rst_smp_n      (1'b1),
    .smp_data       (16'd0),
    .smp_valid      (1'b0),
    .m_axis_aclk    (),
    .m_axis_aresetn (),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tlast   (),
    .m_axis_tready  (1'b0),
    .pclk           (pclk),
    .presetn        (1'b1),
    .paddr          (12'd0),
    .psel           (1'b0),
    .penable        (1'b0),
    .pwrite         (1'b0),
    .pwdata         (32'd0),
    .prdata         (),
    .pready         (),
    .pslverr        (),
    .irq            (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // chain table: length, inversion and clock of each chain
  logic [31:0] table_words [0:3*CHAINS-1];
  int          length [CHAINS];
  logic        inverts [CHAINS];
  logic        on_pclk [CHAINS];

  logic        sent [CHAINS*2*MAX_LENGTH];
  logic [31:0] lfsr [CHAINS];
  logic        held [CHAINS];
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          unknown_after_flush [CHAINS];
  int          unknown_in_flush [CHAINS];
  int          changed_while_idle [CHAINS];
  logic        known_at_start [CHAINS];

  function automatic logic next_bit(int chain);
    logic [31:0] state;
    state = lfsr[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    lfsr[chain] = state;
    return state[0];
  endfunction

  // after the given number of edges, scan_out shows the bit sent length edges earlier
  task automatic observe(int chain, int edges);
    logic expected;
    if (edges < length[chain]) begin
      if (scan_out[chain] === 1'bx) begin
        unknown_in_flush[chain]++;
      end else if (edges == 0) begin
        known_at_start[chain] = 1'b1;
      end
      return;
    end
    expected = sent[chain*2*MAX_LENGTH + edges - length[chain]] ^ inverts[chain];
    checked[chain]++;
    if (scan_out[chain] !== expected) begin
      mismatches[chain]++;
      if (scan_out[chain] === 1'bx) begin
        unknown_after_flush[chain]++;
      end
      if (mismatches[chain] <= MAX_SHOWN) begin
        $display("scan shift: chain %0d edge %0d: scan_out %b, expected %b", chain, edges, scan_out[chain], expected);
      end
    end
  endtask

  // one pattern in, then out while the second goes in, on one clock; chains
  // on the other clock must hold their scan_out meanwhile
  task automatic shift(logic pclk_group);
    int edges;
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      held[chain] = scan_out[chain];
      if (on_pclk[chain] == pclk_group && length[chain] > longest) begin
        longest = length[chain];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_pclk[chain] == pclk_group) begin
        observe(chain, 0);
      end
    end

    for (edges = 0; edges < 2 * longest; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_pclk[chain] == pclk_group) begin
          sent[chain*2*MAX_LENGTH + edges] = next_bit(chain);
          scan_in[chain] = sent[chain*2*MAX_LENGTH + edges];
        end
      end
      #(HALF_PERIOD);
      if (pclk_group) begin
        pclk = 1'b1;
        #(HALF_PERIOD);
        pclk = 1'b0;
      end else begin
        clk_smp = 1'b1;
        #(HALF_PERIOD);
        clk_smp = 1'b0;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_pclk[chain] == pclk_group) begin
          observe(chain, edges + 1);
        end else if (scan_out[chain] !== held[chain]) begin
          changed_while_idle[chain]++;
        end
      end
    end
    $display("scan shift: %0d %0s edges", 2 * longest, pclk_group ? "pclk" : "clk_smp");
  endtask

  string table_file;
  int    failed;
  logic  bad;
  int    seed;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan shift: FAIL, no +chains=FILE given");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int word = 0; word < 3 * CHAINS; word++) begin
      table_words[word] = 'x;
    end
    $readmemh(table_file, table_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown({table_words[3*chain], table_words[3*chain+1], table_words[3*chain+2]})
          || table_words[3*chain] == 0 || table_words[3*chain] > MAX_LENGTH) begin
        $display("scan shift: FAIL, chain table %s has no usable row for chain %0d", table_file, chain);
        $fatal(1);
      end
      length[chain] = table_words[3*chain];
      inverts[chain] = table_words[3*chain+1][0];
      on_pclk[chain] = table_words[3*chain+2][0];
      lfsr[chain] = 32'h2545_f491 ^ (seed * 32'h9e37_79b9) ^ (chain * 32'h85eb_ca6b);
      if (lfsr[chain] == 0) begin
        lfsr[chain] = 1;
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknown_after_flush[chain] = 0;
      unknown_in_flush[chain] = 0;
      changed_while_idle[chain] = 0;
      known_at_start[chain] = 1'b0;
    end

    // clock gates open on the first low phase, so both clocks start low
    #(4 * HALF_PERIOD);
    shift(1'b0);
    shift(1'b1);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bad = mismatches[chain] != 0 || changed_while_idle[chain] != 0 || known_at_start[chain]
            || checked[chain] < length[chain];
      failed += bad;
      $display("scan shift: chain %0d  %-7s  length %4d  %-13s  X flushed %4d  checked %4d  mismatches %0d  X after flush %0d  moved while idle %0d%0s  %0s",
               chain, on_pclk[chain] ? "pclk" : "clk_smp", length[chain], inverts[chain] ? "inverting" : "non-inverting",
               unknown_in_flush[chain], checked[chain], mismatches[chain], unknown_after_flush[chain],
               changed_while_idle[chain], known_at_start[chain] ? "  known before shifting" : "", bad ? "FAIL" : "PASS");
    end
    if (failed) begin
      $display("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("scan shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
