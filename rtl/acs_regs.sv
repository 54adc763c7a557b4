module acs_regs #(
  parameter int LAGS = 128
) (
  input  logic             pclk,
  input  logic             presetn,
  // byte address, bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             psel,
  // a transfer is decoded from psel in its first cycle and answered in the next,
  // which is always an access phase, so penable is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             pwrite,
  input  logic [31:0]      pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,
  output logic             irq,

  input  logic             smp_link_reset,
  output logic             apb_link_reset,

  output logic             cfg_req_toggle,
  input  logic             cfg_ack_toggle,
  output logic             cfg_held_enable,
  output logic [24:0]      cfg_held_int_rounds,
  output logic             cfg_held_arm,
  output logic [6:0]       cfg_held_lag,
  output logic [5:0]       cfg_held_bit0,
  output logic [5:0]       cfg_held_bit1,
  output logic             cfg_held_double,
  output logic             cfg_held_at_last,

  output logic             table_req_toggle,
  input  logic             table_ack_toggle,
  output logic             table_held_write,
  output logic [6:0]       table_held_addr,
  output logic [63:0]      table_held_wdata,
  input  logic [63:0]      table_held_rdata,

  input  logic             status_req_toggle,
  output logic             status_ack_toggle,
  input  logic [31:0]      status_spectrum_count,
  input  logic [31:0]      status_overrun_count,
  input  logic [31:0]      status_sec_count,
  input  logic [31:0]      status_ded_count,
  input  logic [33:0]      status_valid_count,
  input  logic [3:0][33:0] status_level_count,
  input  logic             status_running,
  input  logic             status_last_ded
);

  localparam logic [31:0] BLOCK_ID = 32'h4143_5301;
  localparam logic [24:0] INT_ROUNDS_RESET = 25'd19532;

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_LAGS           = 12'h004;
  localparam logic [11:0] ADDR_CTRL           = 12'h008;
  localparam logic [11:0] ADDR_INT_ROUNDS     = 12'h00C;
  localparam logic [11:0] ADDR_STATUS         = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS     = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE     = 12'h018;
  localparam logic [11:0] ADDR_SPECTRUM_COUNT = 12'h020;
  localparam logic [11:0] ADDR_OVERRUN_COUNT  = 12'h024;
  localparam logic [11:0] ADDR_SEC_COUNT      = 12'h028;
  localparam logic [11:0] ADDR_DED_COUNT      = 12'h02C;
  localparam logic [11:0] ADDR_VALID_LO       = 12'h030;
  localparam logic [11:0] ADDR_VALID_HI       = 12'h034;
  localparam logic [11:0] ADDR_LEVEL0_LO      = 12'h038;
  localparam logic [11:0] ADDR_LEVEL0_HI      = 12'h03C;
  localparam logic [11:0] ADDR_LEVEL1_LO      = 12'h040;
  localparam logic [11:0] ADDR_LEVEL1_HI      = 12'h044;
  localparam logic [11:0] ADDR_LEVEL2_LO      = 12'h048;
  localparam logic [11:0] ADDR_LEVEL2_HI      = 12'h04C;
  localparam logic [11:0] ADDR_LEVEL3_LO      = 12'h050;
  localparam logic [11:0] ADDR_LEVEL3_HI      = 12'h054;
  localparam logic [11:0] ADDR_TABLE_ADDR     = 12'h060;
  localparam logic [11:0] ADDR_TABLE_WDATA_LO = 12'h064;
  localparam logic [11:0] ADDR_TABLE_WDATA_HI = 12'h068;
  localparam logic [11:0] ADDR_TABLE_RDATA_LO = 12'h06C;
  localparam logic [11:0] ADDR_TABLE_RDATA_HI = 12'h070;
  localparam logic [11:0] ADDR_ERR_INJECT     = 12'h074;

  // resets
  logic apb_reset;
  logic smp_reset;
  logic link_reset_q;
  logic link_down;

  acs_reset_sync u_apb_reset_sync (
    .clk      (pclk),
    .rst_n_in (presetn),
    .rst_out  (apb_reset)
  );

  acs_reset_sync u_smp_reset_sync (
    .clk      (pclk),
    .rst_n_in (~smp_link_reset),
    .rst_out  (smp_reset)
  );

  // the pclk ends of the handshakes reset one cycle after this register rises,
  // so the sample ends are already in reset when the pclk toggles fall
  always_ff @(posedge pclk) begin
    link_reset_q <= apb_reset | smp_reset;
  end

  assign apb_link_reset = link_reset_q;
  assign link_down = link_reset_q | smp_reset;

  // incoming toggles
  logic cfg_ack_sync;
  logic table_ack_sync;
  logic status_req_sync;

  acs_sync #(.WIDTH(1)) u_cfg_ack_sync (
    .clk (pclk),
    .rst (link_reset_q),
    .d   (cfg_ack_toggle),
    .q   (cfg_ack_sync)
  );

  acs_sync #(.WIDTH(1)) u_table_ack_sync (
    .clk (pclk),
    .rst (link_reset_q),
    .d   (table_ack_toggle),
    .q   (table_ack_sync)
  );

  acs_sync #(.WIDTH(1)) u_status_req_sync (
    .clk (pclk),
    .rst (link_reset_q),
    .d   (status_req_toggle),
    .q   (status_req_sync)
  );

  // one more stage after each synchronizer, so that a toggle the sample side
  // clears on its own reset arrives no earlier than smp_reset, which blocks
  // every action taken on it
  logic [2:0] toggle_seen_q;

  always_ff @(posedge pclk) begin
    if (link_reset_q) begin
      toggle_seen_q <= '0;
    end else begin
      toggle_seen_q <= {status_req_sync, table_ack_sync, cfg_ack_sync};
    end
  end

  logic cfg_ack_seen;
  logic table_ack_seen;
  logic status_req_seen;

  assign cfg_ack_seen = toggle_seen_q[0];
  assign table_ack_seen = toggle_seen_q[1];
  assign status_req_seen = toggle_seen_q[2];

  // register state
  logic        ctrl_enable_q;
  logic [24:0] int_rounds_q;
  logic [3:0]  irq_status_q;
  logic [3:0]  irq_enable_q;
  logic [6:0]  table_addr_q;
  logic [31:0] table_wdata_lo_q;
  logic [31:0] table_wdata_hi_q;
  logic [31:0] table_rdata_hi_q;
  logic [6:0]  inject_lag_q;
  logic [5:0]  inject_bit0_q;
  logic [5:0]  inject_bit1_q;
  logic        inject_double_q;
  logic        inject_at_last_q;
  logic        arm_pending_q;
  logic        irq_q;

  logic [31:0]      spectrum_count_q;
  logic [31:0]      overrun_count_q;
  logic [31:0]      sec_count_q;
  logic [31:0]      ded_count_q;
  logic [33:0]      valid_count_q;
  logic [3:0][33:0] level_count_q;
  logic             running_q;
  logic             last_ded_q;

  logic cfg_busy;

  // address decode
  logic [11:0] offset;
  logic [31:0] read_data;
  logic        read_hit;
  logic        write_hit;
  logic        table_access;
  logic        access_error;

  assign offset = {paddr[11:2], 2'b00};

  always_comb begin
    read_data = '0;
    read_hit = 1'b1;
    case (offset)
      ADDR_ID:             read_data = BLOCK_ID;
      ADDR_LAGS:           read_data[7:0] = 8'(LAGS);
      ADDR_CTRL:           read_data[0] = ctrl_enable_q;
      ADDR_INT_ROUNDS:     read_data[24:0] = int_rounds_q;
      ADDR_STATUS:         read_data[3:0] = {last_ded_q, running_q, cfg_busy, smp_reset};
      ADDR_IRQ_STATUS:     read_data[3:0] = irq_status_q;
      ADDR_IRQ_ENABLE:     read_data[3:0] = irq_enable_q;
      ADDR_SPECTRUM_COUNT: read_data = spectrum_count_q;
      ADDR_OVERRUN_COUNT:  read_data = overrun_count_q;
      ADDR_SEC_COUNT:      read_data = sec_count_q;
      ADDR_DED_COUNT:      read_data = ded_count_q;
      ADDR_VALID_LO:       read_data = valid_count_q[31:0];
      ADDR_VALID_HI:       read_data[1:0] = valid_count_q[33:32];
      ADDR_LEVEL0_LO:      read_data = level_count_q[0][31:0];
      ADDR_LEVEL0_HI:      read_data[1:0] = level_count_q[0][33:32];
      ADDR_LEVEL1_LO:      read_data = level_count_q[1][31:0];
      ADDR_LEVEL1_HI:      read_data[1:0] = level_count_q[1][33:32];
      ADDR_LEVEL2_LO:      read_data = level_count_q[2][31:0];
      ADDR_LEVEL2_HI:      read_data[1:0] = level_count_q[2][33:32];
      ADDR_LEVEL3_LO:      read_data = level_count_q[3][31:0];
      ADDR_LEVEL3_HI:      read_data[1:0] = level_count_q[3][33:32];
      ADDR_TABLE_ADDR:     read_data[6:0] = table_addr_q;
      ADDR_TABLE_WDATA_LO: read_data = table_wdata_lo_q;
      ADDR_TABLE_WDATA_HI: read_data = table_wdata_hi_q;
      ADDR_TABLE_RDATA_LO: read_data = '0;
      ADDR_TABLE_RDATA_HI: read_data = table_rdata_hi_q;
      ADDR_ERR_INJECT: begin
        read_data[6:0] = inject_lag_q;
        read_data[13:8] = inject_bit0_q;
        read_data[21:16] = inject_bit1_q;
        read_data[24] = inject_double_q;
        read_data[25] = inject_at_last_q;
      end
      default:             read_hit = 1'b0;
    endcase
  end

  always_comb begin
    case (offset)
      ADDR_CTRL,
      ADDR_INT_ROUNDS,
      ADDR_IRQ_STATUS,
      ADDR_IRQ_ENABLE,
      ADDR_TABLE_ADDR,
      ADDR_TABLE_WDATA_LO,
      ADDR_TABLE_WDATA_HI,
      ADDR_ERR_INJECT: write_hit = 1'b1;
      default:         write_hit = 1'b0;
    endcase
  end

  assign table_access = pwrite ? offset == ADDR_TABLE_WDATA_HI : offset == ADDR_TABLE_RDATA_LO;

  always_comb begin
    if (pwrite) begin
      access_error = !write_hit;
      if (offset == ADDR_INT_ROUNDS && pwdata[24:0] < 25'd2) begin
        access_error = 1'b1;
      end
    end else begin
      access_error = !read_hit;
    end
    if (table_access && smp_reset) begin
      access_error = 1'b1;
    end
  end

  // apb transfer
  logic pready_q;
  logic pslverr_q;
  logic [31:0] prdata_q;
  logic waiting_q;
  logic table_write_q;
  logic decode;
  logic table_launch;
  logic table_done;
  logic table_finish;
  logic register_write;

  // a table access in the last cycle of the link reset waits one cycle, because
  // the handshake end is still held there
  assign decode = psel && !pready_q && !waiting_q && !(table_access && link_reset_q && !smp_reset);
  assign table_launch = decode && table_access && !access_error;
  assign register_write = decode && pwrite && !table_access && !access_error;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
      waiting_q <= 1'b0;
    end else if (pready_q) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else if (waiting_q) begin
      if (smp_reset) begin
        pready_q <= 1'b1;
        pslverr_q <= 1'b1;
        prdata_q <= '0;
        waiting_q <= 1'b0;
      end else if (table_finish) begin
        pready_q <= 1'b1;
        prdata_q <= table_write_q ? 32'd0 : table_held_rdata[31:0];
        waiting_q <= 1'b0;
      end
    end else if (decode) begin
      if (access_error) begin
        pready_q <= 1'b1;
        pslverr_q <= 1'b1;
        prdata_q <= '0;
      end else if (table_access) begin
        waiting_q <= 1'b1;
      end else begin
        pready_q <= 1'b1;
        prdata_q <= pwrite ? 32'd0 : read_data;
      end
    end
  end

  assign prdata = prdata_q;
  assign pready = pready_q;
  assign pslverr = pslverr_q;

  // table access, pclk end: the gain is stored on the launch edge and the
  // toggle follows one pclk cycle later, longer than the far synchronizer
  logic table_start_q;
  logic table_req_q;

  always_ff @(posedge pclk) begin
    if (link_reset_q) begin
      table_start_q <= 1'b0;
      table_req_q <= 1'b0;
    end else begin
      table_start_q <= table_launch;
      if (table_start_q) begin
        table_req_q <= ~table_req_q;
      end
    end
  end

  assign table_done = !table_start_q && table_req_q == table_ack_seen;
  assign table_finish = waiting_q && !smp_reset && table_done;

  always_ff @(posedge pclk) begin
    if (table_launch) begin
      table_write_q <= pwrite;
    end
  end

  assign table_req_toggle = table_req_q;
  assign table_held_write = table_write_q;
  assign table_held_addr = table_addr_q;
  assign table_held_wdata = {table_wdata_hi_q, table_wdata_lo_q};

  // registers
  logic [3:0] irq_set;
  logic [3:0] irq_clear;
  logic       cfg_write;
  logic       cfg_load;

  assign irq_clear = register_write && offset == ADDR_IRQ_STATUS ? pwdata[3:0] : 4'd0;
  assign cfg_write = register_write && (offset == ADDR_CTRL || offset == ADDR_INT_ROUNDS || offset == ADDR_ERR_INJECT);

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      ctrl_enable_q <= 1'b0;
      int_rounds_q <= INT_ROUNDS_RESET;
      irq_status_q <= '0;
      irq_enable_q <= '0;
      table_addr_q <= '0;
      table_wdata_lo_q <= '0;
      table_wdata_hi_q <= '0;
      table_rdata_hi_q <= '0;
      inject_lag_q <= '0;
      inject_bit0_q <= '0;
      inject_bit1_q <= '0;
      inject_double_q <= 1'b0;
      inject_at_last_q <= 1'b0;
      irq_q <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      irq_q <= |(irq_status_q & irq_enable_q);
      if (register_write) begin
        case (offset)
          ADDR_CTRL:           ctrl_enable_q <= pwdata[0];
          ADDR_INT_ROUNDS:     int_rounds_q <= pwdata[24:0];
          ADDR_IRQ_ENABLE:     irq_enable_q <= pwdata[3:0];
          ADDR_TABLE_ADDR:     table_addr_q <= pwdata[6:0];
          ADDR_TABLE_WDATA_LO: table_wdata_lo_q <= pwdata;
          ADDR_ERR_INJECT: begin
            inject_lag_q <= pwdata[6:0];
            inject_bit0_q <= pwdata[13:8];
            inject_bit1_q <= pwdata[21:16];
            inject_double_q <= pwdata[24];
            inject_at_last_q <= pwdata[25];
          end
          default: ;
        endcase
      end
      if (table_launch && pwrite) begin
        table_wdata_hi_q <= pwdata;
      end
      if (table_finish && !table_write_q) begin
        table_rdata_hi_q <= table_held_rdata[63:32];
      end
    end
  end

  assign irq = irq_q;

  // configuration, pclk end: held settings lead their toggle by one pclk cycle
  logic cfg_dirty_q;
  logic cfg_start_q;
  logic cfg_req_q;
  logic cfg_held_enable_q;
  logic [24:0] cfg_held_int_rounds_q;
  logic cfg_held_arm_q;
  logic [6:0] cfg_held_lag_q;
  logic [5:0] cfg_held_bit0_q;
  logic [5:0] cfg_held_bit1_q;
  logic cfg_held_double_q;
  logic cfg_held_at_last_q;

  assign cfg_load = !link_down && cfg_dirty_q && !cfg_start_q && cfg_req_q == cfg_ack_seen;
  assign cfg_busy = cfg_dirty_q || cfg_start_q || cfg_req_q != cfg_ack_seen;

  always_ff @(posedge pclk) begin
    if (link_reset_q) begin
      cfg_dirty_q <= 1'b1;
      cfg_start_q <= 1'b0;
      cfg_req_q <= 1'b0;
    end else begin
      cfg_start_q <= cfg_load;
      if (cfg_start_q) begin
        cfg_req_q <= ~cfg_req_q;
      end
      if (cfg_write) begin
        cfg_dirty_q <= 1'b1;
      end else if (cfg_load) begin
        cfg_dirty_q <= 1'b0;
      end
    end
  end

  // ARM is dropped by either reset, and when written while the sample side is in
  // reset, because the request refers to the sample side's state
  always_ff @(posedge pclk) begin
    if (apb_reset || smp_reset) begin
      arm_pending_q <= 1'b0;
    end else if (register_write && offset == ADDR_ERR_INJECT && pwdata[31]) begin
      arm_pending_q <= 1'b1;
    end else if (cfg_load) begin
      arm_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (cfg_load) begin
      cfg_held_enable_q <= ctrl_enable_q;
      cfg_held_int_rounds_q <= int_rounds_q;
      cfg_held_arm_q <= arm_pending_q;
      cfg_held_lag_q <= inject_lag_q;
      cfg_held_bit0_q <= inject_bit0_q;
      cfg_held_bit1_q <= inject_bit1_q;
      cfg_held_double_q <= inject_double_q;
      cfg_held_at_last_q <= inject_at_last_q;
    end
  end

  assign cfg_req_toggle = cfg_req_q;
  assign cfg_held_enable = cfg_held_enable_q;
  assign cfg_held_int_rounds = cfg_held_int_rounds_q;
  assign cfg_held_arm = cfg_held_arm_q;
  assign cfg_held_lag = cfg_held_lag_q;
  assign cfg_held_bit0 = cfg_held_bit0_q;
  assign cfg_held_bit1 = cfg_held_bit1_q;
  assign cfg_held_double = cfg_held_double_q;
  assign cfg_held_at_last = cfg_held_at_last_q;

  // status snapshot, pclk end
  logic status_ack_q;
  logic status_valid_q;
  logic status_capture;

  assign status_capture = !link_down && status_req_seen != status_ack_q;

  // the first snapshot after a reset only restores the registers and sets no
  // interrupt bit
  assign irq_set[0] = status_capture && status_valid_q && status_spectrum_count != spectrum_count_q;
  assign irq_set[1] = status_capture && status_valid_q && status_overrun_count != overrun_count_q;
  assign irq_set[2] = status_capture && status_valid_q && status_sec_count != sec_count_q;
  assign irq_set[3] = status_capture && status_valid_q && status_ded_count != ded_count_q;

  always_ff @(posedge pclk) begin
    if (link_reset_q) begin
      status_ack_q <= 1'b0;
      status_valid_q <= 1'b0;
      spectrum_count_q <= '0;
      overrun_count_q <= '0;
      sec_count_q <= '0;
      ded_count_q <= '0;
      valid_count_q <= '0;
      level_count_q <= '0;
      running_q <= 1'b0;
      last_ded_q <= 1'b0;
    end else if (status_capture) begin
      status_ack_q <= ~status_ack_q;
      status_valid_q <= 1'b1;
      spectrum_count_q <= status_spectrum_count;
      overrun_count_q <= status_overrun_count;
      sec_count_q <= status_sec_count;
      ded_count_q <= status_ded_count;
      valid_count_q <= status_valid_count;
      level_count_q <= status_level_count;
      running_q <= status_running;
      last_ded_q <= status_last_ded;
    end
  end

  assign status_ack_toggle = status_ack_q;

endmodule
