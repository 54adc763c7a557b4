`timescale 1ns/1ps

module bootes_acs_tb;

  localparam int CASE_WORDS = 16384;
  localparam int SCRIPT_BASE = 'h0010;
  localparam int VECTOR_BASE = 'h1000;
  localparam int TABLE_BASE = 'h2000;
  localparam int SPECTRUM_BASE = 'h2400;
  localparam int SPECTRUM_WORDS = 72;
  localparam int MAX_SPECTRA = 99;
  localparam int MAX_ANCHORS = 64;
  localparam int MAX_PENDING = 64;
  localparam logic [63:0] CASE_MAGIC = 64'h4143534341534531;
  localparam real SMP_PERIOD = 0.8;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE = 3.3;

  localparam logic [11:0] REG_LAGS = 12'h004;
  localparam logic [11:0] REG_VALID_COUNT_LO = 12'h030;
  localparam logic [11:0] REG_LEVEL0_LO = 12'h038;
  localparam logic [11:0] REG_TABLE_ADDR = 12'h060;
  localparam logic [11:0] REG_TABLE_WDATA_LO = 12'h064;
  localparam logic [11:0] REG_TABLE_WDATA_HI = 12'h068;
  localparam logic [11:0] REG_TABLE_RDATA_LO = 12'h06C;
  localparam logic [11:0] REG_TABLE_RDATA_HI = 12'h070;

  localparam logic [7:0] OP_WAIT_EDGE = 8'h01;
  localparam logic [7:0] OP_WAIT_NS = 8'h02;
  localparam logic [7:0] OP_ANCHOR = 8'h03;
  localparam logic [7:0] OP_WAIT_E0 = 8'h04;
  localparam logic [7:0] OP_WRITE = 8'h05;
  localparam logic [7:0] OP_READ = 8'h06;
  localparam logic [7:0] OP_POLL = 8'h08;
  localparam logic [7:0] OP_SMP_RESET = 8'h09;
  localparam logic [7:0] OP_P_RESET = 8'h0A;
  localparam logic [7:0] OP_TREADY = 8'h0B;
  localparam logic [7:0] OP_STIM = 8'h0C;
  localparam logic [7:0] OP_WAIT_SPECTRA = 8'h0D;
  localparam logic [7:0] OP_CHECK_SPECTRA = 8'h0E;
  localparam logic [7:0] OP_TABLE_LOAD = 8'h0F;
  localparam logic [7:0] OP_TABLE_VERIFY = 8'h10;
  localparam logic [7:0] OP_CHECK_ACLK_STOPPED = 8'h11;
  localparam logic [7:0] OP_CHECK_IRQ = 8'h12;
  localparam logic [7:0] OP_FIGURE = 8'h13;
  localparam logic [7:0] OP_CHECK_PREADY_LOW = 8'h14;
  localparam logic [7:0] OP_READ_LAGS = 8'h15;
  localparam logic [7:0] OP_END = 8'h16;
  localparam logic [7:0] OP_LATENCY = 8'h17;
  localparam logic [7:0] OP_TABLE_RACE = 8'h19;
  localparam logic [7:0] OP_TABLE_EITHER = 8'h1A;

  localparam int TREADY_LOW = 0;
  localparam int TREADY_HIGH = 1;
  localparam int TREADY_HOLD_LAST = 2;

  // ports

  logic clk_smp = 1'b0;
  logic rst_smp_n = 1'b0;
  logic [15:0] smp_data = '0;
  logic smp_valid = 1'b0;
  wire m_axis_aclk;
  wire m_axis_aresetn;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  bootes_acs dut (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .m_axis_aclk(m_axis_aclk),
    .m_axis_aresetn(m_axis_aresetn),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case file

  logic [63:0] case_mem [0:CASE_WORDS-1];
  string test_name = "";
  int spectra_total = 0;
  int script_words = 0;
  int lags = 128;

  bit failed = 1'b0;

  // after the first failure nothing else is printed, so BENCH FAIL stays last
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("FAIL at %0.3f ns: %s", $realtime, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic note(input string message);
    if (!failed) begin
      $display("%s", message);
    end
  endtask

  // clocks

  initial begin
    forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  end

  // pclk is offset so that its edges never meet clk_smp edges
  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = ~pclk;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // sample epochs: E0 is the clk_smp edge at which m_axis_aresetn rises

  int edge_count = 0;
  int epoch = -1;
  int e0_edge = 0;
  bit epoch_open = 1'b0;
  bit reset_acted = 1'b0;
  bit e0_armed = 1'b0;
  bit reset_held = 1'b0;
  bit reset_requested = 1'b0;
  int reset_low_edges = 0;
  logic aclk_at_negedge = 1'b0;
  int anchor_index = 0;
  int anchor_edge [0:MAX_ANCHORS-1];

  int stim_vector = 0;
  int stim_pending_count = 0;
  int stim_pending_block [0:MAX_PENDING-1];
  int stim_pending_vector [0:MAX_PENDING-1];

  int tready_mode = TREADY_HIGH;
  int expect_index = 0;
  int beat_index = 0;
  bit pending_accept = 1'b0;
  logic [63:0] pending_data = '0;
  logic pending_last = 1'b0;
  bit held_valid = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  int tlast_edge [0:MAX_SPECTRA-1];
  realtime tlast_time [0:MAX_SPECTRA-1];
  bit matched [0:MAX_SPECTRA-1];

  int epoch_at_reset = -1;
  event delayed_reset;
  realtime delayed_reset_ns = 0.0;

  always @(posedge clk_smp) begin
    edge_count = edge_count + 1;
  end

  // Any fall of rst_smp_n arms the next E0, because a pulse of two clk_smp
  // cycles never sets reset_held.
  always @(negedge rst_smp_n) begin
    reset_requested = 1'b1;
  end

  function automatic int rel_edge();
    return edge_count - e0_edge;
  endfunction

  task automatic follow_epoch();
    if (!rst_smp_n) begin
      reset_low_edges = reset_low_edges + 1;
    end else begin
      reset_low_edges = 0;
    end
    if (reset_low_edges > 24) begin
      reset_held = 1'b1;
    end
    if ((reset_held || (reset_requested && epoch >= 0)) && m_axis_aresetn === 1'b0) begin
      e0_armed = 1'b1;
      reset_acted = 1'b1;
    end
    if (reset_acted && m_axis_aresetn !== 1'b0 && m_axis_aresetn !== 1'b1) begin
      fail("m_axis_aresetn unknown after reset");
    end
    if (e0_armed && m_axis_aresetn === 1'b1) begin
      if (!(m_axis_aclk === 1'b1 && aclk_at_negedge === 1'b0)) begin
        fail("m_axis_aresetn rose without a rising edge of m_axis_aclk");
      end
      e0_armed = 1'b0;
      reset_held = 1'b0;
      reset_requested = 1'b0;
      epoch = epoch + 1;
      e0_edge = edge_count;
      epoch_open = 1'b1;
      stim_pending_count = 0;
      note($sformatf("E0 of epoch %0d at %0.3f ns", epoch, $realtime));
    end else if (epoch_open && m_axis_aresetn === 1'b0) begin
      if (!(m_axis_aclk === 1'b1 && aclk_at_negedge === 1'b0)) begin
        fail("m_axis_aresetn fell without a rising edge of m_axis_aclk");
      end
      epoch_open = 1'b0;
      close_epoch();
    end
    if (epoch_open && m_axis_aclk !== ((rel_edge() % 4) < 2)) begin
      fail($sformatf("m_axis_aclk not rising with clk_smp at frame starts (edge %0d)", rel_edge()));
    end
    if (reset_acted && m_axis_aresetn === 1'b0 && m_axis_tvalid !== 1'b0) begin
      fail("m_axis_tvalid not low while m_axis_aresetn is low");
    end
    aclk_at_negedge = m_axis_aclk;
  endtask

  // forwarded clock intervals, from the end of the power-up reset on

  realtime aclk_rise = -1.0;
  realtime aclk_fall = -1.0;

  // clk_smp rises half a period after each multiple of its period
  function automatic bit on_smp_rise(input realtime at);
    longint picoseconds;
    longint period;
    picoseconds = longint'(at * 1000.0);
    period = longint'(SMP_PERIOD * 1000.0);
    return clk_smp === 1'b1 && (picoseconds - period / 2) % period == 0;
  endfunction

  always @(posedge m_axis_aclk) begin
    if (reset_acted && aclk_rise >= 0.0) begin
      if (!on_smp_rise($realtime)) begin
        fail("m_axis_aclk rises away from a rising edge of clk_smp");
      end
      if ($realtime - aclk_rise < 4.0 * SMP_PERIOD - 0.001) begin
        fail($sformatf("m_axis_aclk rising edges %0.3f ns apart", $realtime - aclk_rise));
      end
      if ($realtime - aclk_fall < 2.0 * SMP_PERIOD - 0.001) begin
        fail($sformatf("m_axis_aclk low for %0.3f ns", $realtime - aclk_fall));
      end
    end
    aclk_rise = $realtime;
  end

  always @(negedge m_axis_aclk) begin
    if (reset_acted && aclk_rise >= 0.0) begin
      if (!on_smp_rise($realtime)) begin
        fail("m_axis_aclk falls away from a rising edge of clk_smp");
      end
      if ($realtime - aclk_rise < 2.0 * SMP_PERIOD - 0.001
          || $realtime - aclk_rise > 2.0 * SMP_PERIOD + 0.001) begin
        fail($sformatf("m_axis_aclk high for %0.3f ns", $realtime - aclk_rise));
      end
    end
    aclk_fall = $realtime;
  end

  // The stream may change only in the time step of a rising edge of
  // m_axis_aclk. The receiver below relies on it, because it takes the values
  // from before that edge.

  realtime stream_first_change = -1.0;
  realtime stream_last_change = -1.0;

  always @(m_axis_tdata or m_axis_tvalid or m_axis_tlast) begin
    if (stream_first_change < 0.0) begin
      stream_first_change = $realtime;
    end
    stream_last_change = $realtime;
  end

  task automatic check_stream_timing();
    if (reset_acted && stream_first_change >= 0.0
        && (stream_first_change != aclk_rise || stream_last_change != aclk_rise)) begin
      fail($sformatf("stream changed at %0.3f ns, not with a rising edge of m_axis_aclk (last at %0.3f ns)",
                     stream_first_change != aclk_rise ? stream_first_change : stream_last_change,
                     aclk_rise));
    end
    stream_first_change = -1.0;
  endtask

  // sample stimulus from periodic vectors

  task automatic stim_push(input int block, input int vector);
    int position;
    if (stim_pending_count == MAX_PENDING) begin
      fail("too many pending stimulus changes");
    end
    position = stim_pending_count;
    while (position > 0 && stim_pending_block[position-1] > block) begin
      stim_pending_block[position] = stim_pending_block[position-1];
      stim_pending_vector[position] = stim_pending_vector[position-1];
      position = position - 1;
    end
    stim_pending_block[position] = block;
    stim_pending_vector[position] = vector;
    stim_pending_count = stim_pending_count + 1;
  endtask

  task automatic drive_stimulus();
    int block;
    int phase;
    logic [63:0] sample_word;
    if (epoch_open) begin
      block = rel_edge() + 1;
      while (stim_pending_count > 0 && stim_pending_block[0] <= block) begin
        stim_vector = stim_pending_vector[0];
        for (int i = 1; i < stim_pending_count; i++) begin
          stim_pending_block[i-1] = stim_pending_block[i];
          stim_pending_vector[i-1] = stim_pending_vector[i];
        end
        stim_pending_count = stim_pending_count - 1;
      end
      phase = block % 64;
    end else begin
      phase = edge_count % 64;
    end
    sample_word = case_mem[VECTOR_BASE + 64 * stim_vector + phase];
    smp_data <= sample_word[15:0];
    smp_valid <= sample_word[16];
  endtask

  // stream checker

  function automatic int spectrum_base(input int index);
    return SPECTRUM_BASE + SPECTRUM_WORDS * index;
  endfunction

  task automatic close_epoch();
    logic [63:0] meta;
    while (expect_index < spectra_total) begin
      meta = case_mem[spectrum_base(expect_index)];
      if (int'(meta[7:0]) != epoch) begin
        break;
      end
      if (!meta[8]) begin
        fail($sformatf("spectrum %0d lost at the sample reset", expect_index));
      end
      note($sformatf("spectrum %0d ended by the sample reset after %0d beats",
                     expect_index, beat_index));
      expect_index = expect_index + 1;
      beat_index = 0;
    end
    beat_index = 0;
    pending_accept = 1'b0;
    held_valid = 1'b0;
  endtask

  task automatic accept_beat(input logic [63:0] data, input logic last);
    logic [63:0] meta;
    logic [63:0] window;
    logic [63:0] expected;
    int base;
    int done_edge;
    int low;
    int high;
    if (expect_index >= spectra_total) begin
      fail($sformatf("unexpected beat %h", data));
    end
    base = spectrum_base(expect_index);
    meta = case_mem[base];
    if (int'(meta[7:0]) != epoch) begin
      fail($sformatf("beat in epoch %0d while spectrum %0d of epoch %0d is due",
                     epoch, expect_index, meta[7:0]));
    end
    expected = case_mem[base + 8 + beat_index];
    if (data !== expected) begin
      fail($sformatf("spectrum %0d beat %0d is %h, expected %h",
                     expect_index, beat_index, data, expected));
    end
    if (last !== (beat_index == lags / 2 - 1)) begin
      fail($sformatf("spectrum %0d beat %0d tlast %b", expect_index, beat_index, last));
    end
    beat_index = beat_index + 1;
    if (last) begin
      window = case_mem[base + 1];
      done_edge = rel_edge() - anchor_edge[meta[21:16]];
      low = int'($signed(window[31:0]));
      high = int'($signed(window[63:32]));
      if (done_edge < low - 8 || done_edge > high + 8) begin
        fail($sformatf("spectrum %0d done at edge %0d, expected %0d to %0d",
                       expect_index, done_edge, low, high));
      end
      tlast_edge[expect_index] = edge_count;
      tlast_time[expect_index] = $realtime;
      matched[expect_index] = 1'b1;
      note($sformatf("spectrum %0d matched (epoch %0d, edge %0d)", expect_index, epoch,
                     done_edge));
      expect_index = expect_index + 1;
      beat_index = 0;
    end
  endtask

  // The stream is sampled on the falling clk_smp edge before each rising edge of
  // m_axis_aclk, where tready is also driven, so nothing is read on an edge of
  // a clock that the design generates.
  task automatic check_stream();
    int phase;
    if (pending_accept) begin
      pending_accept = 1'b0;
      if (epoch_open) begin
        accept_beat(pending_data, pending_last);
      end
    end
    phase = rel_edge() % 4;
    if (epoch_open && m_axis_aresetn === 1'b1 && phase == 3) begin
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid unknown");
      end
      if (held_valid && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data
                         || m_axis_tlast !== held_last)) begin
        fail("beat changed while m_axis_tready was low");
      end
      if (m_axis_tvalid === 1'b1 && ^{m_axis_tdata, m_axis_tlast} === 1'bx) begin
        fail("unknown beat");
      end
      case (tready_mode)
        TREADY_LOW: m_axis_tready = 1'b0;
        TREADY_HOLD_LAST: m_axis_tready = !(m_axis_tvalid && m_axis_tlast);
        default: m_axis_tready = 1'b1;
      endcase
      pending_accept = m_axis_tvalid && m_axis_tready;
      pending_data = m_axis_tdata;
      pending_last = m_axis_tlast;
      held_valid = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_last = m_axis_tlast;
    end else if (!epoch_open) begin
      held_valid = 1'b0;
    end
  endtask

  always @(negedge clk_smp) begin
    check_stream_timing();
    follow_epoch();
    check_stream();
    drive_stimulus();
  end

  // APB master: the script posts one access, this process drives it on pclk

  int apb_posted = 0;
  int apb_done = 0;
  bit apb_release = 1'b0;
  bit apb_write_req = 1'b0;
  logic [11:0] apb_addr_req = '0;
  logic [31:0] apb_data_req = '0;
  logic [31:0] apb_rdata = '0;
  logic apb_error = 1'b0;
  int apb_waits = 0;
  int apb_phase = 0;
  bit apb_trace = 1'b0;

  initial begin
    apb_trace = $test$plusargs("apb_trace");
  end

  always @(posedge pclk) begin
    case (apb_phase)
      0: begin
        if (apb_posted != apb_done) begin
          if (apb_release) begin
            presetn <= 1'b1;
            apb_release = 1'b0;
          end
          psel <= 1'b1;
          penable <= 1'b0;
          pwrite <= apb_write_req;
          paddr <= apb_addr_req;
          pwdata <= apb_data_req;
          apb_waits = 0;
          apb_phase = 1;
        end
      end
      1: begin
        penable <= 1'b1;
        apb_phase = 2;
      end
      default: begin
        if (pready === 1'b1) begin
          apb_rdata = prdata;
          apb_error = pslverr;
          if (apb_trace) begin
            note($sformatf("%0.3f ns: APB %s %03h %h pslverr %b after %0d wait states",
                           $realtime, pwrite ? "write" : "read", paddr,
                           pwrite ? pwdata : prdata, pslverr, apb_waits));
          end
          psel <= 1'b0;
          penable <= 1'b0;
          pwrite <= 1'b0;
          apb_phase = 0;
          apb_done = apb_done + 1;
        end else if (pready !== 1'b0) begin
          fail("pready unknown");
        end else begin
          apb_waits = apb_waits + 1;
          if (apb_waits > 400) begin
            fail($sformatf("APB %s of %03h never completes", pwrite ? "write" : "read", paddr));
          end
        end
      end
    endcase
  end

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output logic error, output int waits);
    apb_write_req = write;
    apb_addr_req = addr;
    apb_data_req = data;
    apb_posted = apb_posted + 1;
    wait (apb_done == apb_posted);
    rdata = apb_rdata;
    error = apb_error;
    waits = apb_waits;
    if (^{rdata, error} === 1'bx) begin
      fail($sformatf("APB access to %03h returns unknown data", addr));
    end
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data,
                           output logic error, output int waits);
    logic [31:0] unused;
    apb(1'b1, addr, data, unused, error, waits);
  endtask

  task automatic apb_write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic error;
    int waits;
    apb_write(addr, data, error, waits);
    if (error) begin
      fail($sformatf("write of %h to %03h: pslverr", data, addr));
    end
  endtask

  task automatic apb_read_ok(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    int waits;
    apb(1'b0, addr, 32'h0, data, error, waits);
    if (error) begin
      fail($sformatf("read of %03h: pslverr", addr));
    end
  endtask

  // script

  event watchdog_start;
  realtime watchdog_ns = 100000.0;

  always @(watchdog_start) begin
    #(watchdog_ns);
    fail("watchdog");
  end

  task automatic check_read(input logic [63:0] op, input logic [63:0] expect_word);
    logic [31:0] data;
    logic error;
    int waits;
    logic [11:0] addr;
    logic [31:0] mask;
    logic [31:0] value;
    addr = op[43:32];
    mask = expect_word[63:32];
    value = expect_word[31:0];
    apb(1'b0, addr, 32'h0, data, error, waits);
    if (op[49] && waits != 0) begin
      fail($sformatf("read of %03h took %0d wait states, expected none", addr, waits));
    end
    if (op[48]) begin
      if (!error || data !== 32'h0) begin
        fail($sformatf("read of %03h: pslverr %b data %h, expected pslverr and 0",
                       addr, error, data));
      end
    end else if (op[50]) begin
      if (!(error && data === 32'h0) && !(!error && data === value)) begin
        fail($sformatf("read of %03h: pslverr %b data %h, expected pslverr or %h",
                       addr, error, data, value));
      end
    end else if (error || (data & mask) !== (value & mask)) begin
      fail($sformatf("read of %03h: pslverr %b data %h, expected %h (mask %h)",
                     addr, error, data, value, mask));
    end
  endtask

  task automatic check_write(input logic [63:0] op);
    logic error;
    int waits;
    apb_write(op[43:32], op[31:0], error, waits);
    if (op[49] && waits != 0) begin
      fail($sformatf("write to %03h took %0d wait states, expected none", op[43:32], waits));
    end
    if (!op[50] && error !== op[48]) begin
      fail($sformatf("write of %h to %03h: pslverr %b, expected %b",
                     op[31:0], op[43:32], error, op[48]));
    end
  endtask

  task automatic wait_edge(input int target);
    @(negedge clk_smp);
    if (!epoch_open) begin
      fail("edge wait outside an epoch");
    end
    if (rel_edge() > target) begin
      fail($sformatf("script late: edge %0d passed, now %0d", target, rel_edge()));
    end
    while (rel_edge() < target) begin
      @(negedge clk_smp);
    end
  endtask

  task automatic table_access(input int table_id, input bit verify);
    logic [63:0] entry;
    logic [31:0] data;
    for (int word = 0; word < 128; word++) begin
      entry = case_mem[TABLE_BASE + 128 * table_id + word];
      apb_write_ok(REG_TABLE_ADDR, word);
      if (verify) begin
        apb_read_ok(REG_TABLE_RDATA_LO, data);
        if (data !== entry[31:0]) begin
          fail($sformatf("table word %0d offset %h, expected %h", word, data, entry[31:0]));
        end
        apb_read_ok(REG_TABLE_RDATA_HI, data);
        if (data !== entry[63:32]) begin
          fail($sformatf("table word %0d gain %h, expected %h", word, data, entry[63:32]));
        end
      end else begin
        apb_write_ok(REG_TABLE_WDATA_LO, entry[31:0]);
        apb_write_ok(REG_TABLE_WDATA_HI, entry[63:32]);
      end
    end
  endtask

  // The status registers show one snapshot, so once a level register shows the
  // counts of the spectrum just received, a later read of SPECTRUM_COUNT must
  // count it too. The level register polled is one whose value that spectrum
  // changes, and none is polled when the snapshot changes no level count.
  task automatic wait_new_levels(output bit changed);
    logic [63:0] meta;
    logic [31:0] previous;
    logic [31:0] target;
    logic [31:0] data;
    logic error;
    int waits;
    int level;
    int count;
    changed = 1'b0;
    if (expect_index < 1) begin
      fail("level poll before any spectrum");
    end
    meta = case_mem[spectrum_base(expect_index - 1)];
    level = -1;
    for (int q = 3; q >= 0; q--) begin
      target = case_mem[spectrum_base(expect_index - 1) + 3 + q][31:0];
      previous = 32'h0;
      if (expect_index >= 2 && case_mem[spectrum_base(expect_index - 2)][7:0] == meta[7:0]) begin
        previous = case_mem[spectrum_base(expect_index - 2) + 3 + q][31:0];
      end
      if (target != previous) begin
        level = q;
      end
    end
    if (level < 0) begin
      return;
    end
    target = case_mem[spectrum_base(expect_index - 1) + 3 + level][31:0];
    count = 0;
    forever begin
      apb(1'b0, REG_LEVEL0_LO + 12'(8 * level), 32'h0, data, error, waits);
      if (!error && data === target) begin
        break;
      end
      count = count + 1;
      if (count > 2000) begin
        fail($sformatf("LEVEL%0d_LO never reads %h (last %h)", level, target, data));
      end
    end
    changed = 1'b1;
  endtask

  task automatic figure(input int first, input int last);
    longint samples;
    int span;
    for (int index = first; index <= last; index++) begin
      if (!matched[index]) begin
        fail($sformatf("figure over spectrum %0d, which did not match", index));
      end
    end
    samples = 0;
    for (int index = first + 1; index <= last; index++) begin
      samples = samples + longint'(case_mem[spectrum_base(index) + 2]);
    end
    span = tlast_edge[last] - tlast_edge[first];
    note($sformatf("FIGURE samples_per_cycle %0.4f", real'(samples) / real'(span)));
    note($sformatf("FIGURE workload_start_ns %0.1f", tlast_time[first]));
    note($sformatf("FIGURE workload_end_ns %0.1f", tlast_time[last]));
  endtask

  initial begin : script
    int pc;
    logic [63:0] op;
    logic [31:0] data;
    logic error;
    int waits;
    realtime deadline;
    int count;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [31:0] offset;
    logic [31:0] gain;
    int lead;
    int latency;
    bit trace;
    bit ended;
    logic race_error;
    bit levels_changed;

    for (int i = 0; i < MAX_SPECTRA; i++) begin
      matched[i] = 1'b0;
      tlast_edge[i] = 0;
      tlast_time[i] = 0.0;
    end
    for (int i = 0; i < MAX_ANCHORS; i++) begin
      anchor_edge[i] = 0;
    end
    for (int i = 0; i < MAX_PENDING; i++) begin
      stim_pending_block[i] = 0;
      stim_pending_vector[i] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_mem[i] = '0;
    end
    $readmemh({"tests/cases/", test_name, ".hex"}, case_mem);
    if (case_mem[0] !== CASE_MAGIC) begin
      fail({"no case file tests/cases/", test_name, ".hex"});
    end
    watchdog_ns = real'(case_mem[1]);
    spectra_total = int'(case_mem[2]);
    script_words = int'(case_mem[3]);
    -> watchdog_start;
    note($sformatf("test %s: %0d script words, %0d spectra", test_name, script_words,
                   spectra_total));

    trace = $test$plusargs("trace");
    ended = 1'b0;
    pc = SCRIPT_BASE;
    while (pc < SCRIPT_BASE + script_words && !ended) begin
      op = case_mem[pc];
      if (trace) begin
        note($sformatf("%0.3f ns, edge %0d: script word %0d %h", $realtime, rel_edge(),
                       pc - SCRIPT_BASE, op));
      end
      pc = pc + 1;
      case (op[63:56])
        OP_WAIT_EDGE: begin
          wait_edge(anchor_edge[anchor_index] + int'(op[31:0]));
        end
        OP_WAIT_NS: begin
          #(real'(op[31:0]));
        end
        OP_ANCHOR: begin
          @(negedge clk_smp);
          anchor_index = anchor_index + 1;
          anchor_edge[anchor_index] = 64 * ((rel_edge() + int'(op[31:0]) + 63) / 64);
        end
        OP_WAIT_E0: begin
          deadline = $realtime + real'(op[31:0]);
          while (epoch <= epoch_at_reset) begin
            @(negedge clk_smp);
            if ($realtime > deadline) begin
              fail("m_axis_aresetn does not rise after the sample reset");
            end
          end
          anchor_index = anchor_index + 1;
          anchor_edge[anchor_index] = 0;
        end
        OP_WRITE: begin
          check_write(op);
        end
        OP_READ: begin
          check_read(op, case_mem[pc]);
          pc = pc + 1;
        end
        OP_POLL: begin
          levels_changed = 1'b0;
          if (op[48]) begin
            wait_new_levels(levels_changed);
          end
          count = 0;
          forever begin
            apb(1'b0, op[43:32], 32'h0, data, error, waits);
            if (!error && (data & case_mem[pc][63:32]) === case_mem[pc][31:0]) begin
              break;
            end
            if (levels_changed) begin
              fail($sformatf("register %03h reads %h after the level counts of its snapshot",
                             op[43:32], data));
            end
            count = count + 1;
            if (count > int'(op[31:0])) begin
              fail($sformatf("register %03h never reads %h (last %h)",
                             op[43:32], case_mem[pc][31:0], data));
            end
          end
          pc = pc + 1;
        end
        OP_SMP_RESET: begin
          if (op[0]) begin
            if (op[47:16] != 0) begin
              delayed_reset_ns = real'(op[47:16]) / 1000.0;
              -> delayed_reset;
            end else begin
              rst_smp_n = 1'b0;
            end
            epoch_at_reset = epoch;
            // a pulse of that many clk_smp cycles, released on a falling edge
            if (op[15:8] != 0) begin
              repeat (int'(op[15:8])) @(negedge clk_smp);
              rst_smp_n = 1'b1;
            end
          end else begin
            rst_smp_n = 1'b1;
          end
        end
        OP_P_RESET: begin
          if (op[0]) begin
            presetn = 1'b0;
          end else if (op[1]) begin
            apb_release = 1'b1;
          end else begin
            @(negedge pclk);
            presetn = 1'b1;
          end
        end
        OP_TREADY: begin
          tready_mode = int'(op[1:0]);
        end
        OP_STIM: begin
          stim_push(anchor_edge[anchor_index] + int'(op[31:0]), int'(op[39:32]));
        end
        OP_WAIT_SPECTRA: begin
          deadline = $realtime + real'(op[47:16]) + 20000.0;
          while (expect_index < int'(op[15:0])) begin
            @(negedge clk_smp);
            if ($realtime > deadline) begin
              fail($sformatf("spectrum %0d never arrives", op[15:0] - 1));
            end
          end
        end
        OP_CHECK_SPECTRA: begin
          if (expect_index != int'(op[15:0])) begin
            fail($sformatf("%0d spectra received, expected %0d", expect_index, op[15:0]));
          end
        end
        OP_TABLE_LOAD: begin
          table_access(int'(op[7:0]), 1'b0);
        end
        OP_TABLE_VERIFY: begin
          table_access(int'(op[7:0]), 1'b1);
        end
        OP_CHECK_ACLK_STOPPED: begin
          if (m_axis_aclk !== 1'b0 || $realtime - aclk_fall < 20.0) begin
            fail("m_axis_aclk has not stopped low in the sample reset");
          end
          if (m_axis_aresetn !== 1'b0 || m_axis_tvalid !== 1'b0) begin
            fail("stream not held in reset");
          end
        end
        OP_CHECK_IRQ: begin
          repeat (3) @(negedge pclk);
          if (irq !== op[0]) begin
            fail($sformatf("irq %b, expected %b", irq, op[0]));
          end
        end
        OP_FIGURE: begin
          figure(int'(op[15:0]), int'(op[31:16]));
        end
        OP_CHECK_PREADY_LOW: begin
          repeat (2) @(negedge pclk);
          if (pready !== 1'b0) begin
            fail("pready not low while presetn is asserted");
          end
        end
        OP_READ_LAGS: begin
          apb_read_ok(REG_LAGS, data);
          lags = int'(data);
          if (lags < 96 || lags > 128 || lags % 8 != 0) begin
            fail($sformatf("LAGS register reads %0d", lags));
          end
          note($sformatf("LAGS %0d", lags));
        end
        OP_LATENCY: begin
          apb_read_ok(REG_VALID_COUNT_LO, data);
          lead = int'(op[7:0]);
          latency = lead + 2 - int'(data) / 8;
          note($sformatf("port to accumulator latency %0d clk_smp cycles", latency));
          if (data % 8 != 0 || latency < 1 || latency > 7) begin
            fail($sformatf("latency %0d cycles from N = %0d, limit 7", latency, data));
          end
        end
        OP_TABLE_RACE: begin
          new_word = case_mem[pc];
          pc = pc + 1;
          apb_write_ok(REG_TABLE_ADDR, {25'h0, op[6:0]});
          apb_write_ok(REG_TABLE_WDATA_LO, new_word[31:0]);
          apb_write(REG_TABLE_WDATA_HI, new_word[63:32], race_error, waits);
          note($sformatf("table write cut by the sample reset: pslverr %b after %0d wait states",
                         race_error, waits));
          // the reset reaches pclk while the write waits, well before its acknowledge
          if (!race_error) begin
            fail("a table write waiting when the sample reset arrived ended without pslverr");
          end
        end
        OP_TABLE_EITHER: begin
          old_word = case_mem[pc];
          new_word = case_mem[pc + 1];
          pc = pc + 2;
          apb_write_ok(REG_TABLE_ADDR, {25'h0, op[6:0]});
          apb_read_ok(REG_TABLE_RDATA_LO, offset);
          apb_read_ok(REG_TABLE_RDATA_HI, gain);
          if ({gain, offset} !== new_word && (!race_error || {gain, offset} !== old_word)) begin
            fail($sformatf("table word %0d is %h after a write that ended with pslverr %b",
                           op[6:0], {gain, offset}, race_error));
          end
        end
        OP_END: begin
          #(real'(op[31:0]));
          if (expect_index != spectra_total || beat_index != 0) begin
            fail($sformatf("%0d of %0d spectra received", expect_index, spectra_total));
          end
          ended = 1'b1;
        end
        default: begin
          fail($sformatf("unknown script word %h", op));
        end
      endcase
    end
    if (!ended) begin
      fail("script without an end");
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  always @(delayed_reset) begin
    #(delayed_reset_ns);
    rst_smp_n = 1'b0;
  end

endmodule
