module acs_bridge (
  input  logic             clk_smp,
  input  logic             clk_div2,
  input  logic             clk_div4,
  input  logic             rst,
  input  logic             apb_link_reset,
  output logic             smp_link_reset,

  input  logic             cfg_req_toggle,
  output logic             cfg_ack_toggle,
  input  logic             cfg_held_enable,
  input  logic [24:0]      cfg_held_int_rounds,
  input  logic             cfg_held_arm,
  input  logic [6:0]       cfg_held_lag,
  input  logic [5:0]       cfg_held_bit0,
  input  logic [5:0]       cfg_held_bit1,
  input  logic             cfg_held_double,
  input  logic             cfg_held_at_last,
  output logic             cfg_enable,
  output logic [24:0]      cfg_int_rounds,
  output logic             inj_toggle,
  output logic [6:0]       inj_lag,
  output logic [5:0]       inj_bit0,
  output logic [5:0]       inj_bit1,
  output logic             inj_double,
  output logic             inj_at_last,

  input  logic             table_req_toggle,
  output logic             table_ack_toggle,
  input  logic             table_held_write,
  input  logic [6:0]       table_held_addr,
  input  logic [63:0]      table_held_wdata,
  output logic [63:0]      table_held_rdata,
  output logic             tbl_req,
  output logic             tbl_write,
  output logic [6:0]       tbl_addr,
  output logic [63:0]      tbl_wdata,
  input  logic             tbl_ack,
  input  logic [63:0]      tbl_rdata,

  input  logic [31:0]      overrun_count,
  input  logic             running,
  input  logic [31:0]      sec_count,
  input  logic [31:0]      ded_count,
  input  logic [31:0]      spectrum_count,
  input  logic [33:0]      last_valid_count,
  input  logic [3:0][33:0] last_level_count,
  input  logic             last_ded,
  output logic             status_req_toggle,
  input  logic             status_ack_toggle,
  output logic [31:0]      status_spectrum_count,
  output logic [31:0]      status_overrun_count,
  output logic [31:0]      status_sec_count,
  output logic [31:0]      status_ded_count,
  output logic [33:0]      status_valid_count,
  output logic [3:0][33:0] status_level_count,
  output logic             status_running,
  output logic             status_last_ded
);

  localparam logic [24:0] INT_ROUNDS_RESET = 25'd19532;

  // resets
  logic apb_reset_seen;
  logic hold_q;
  logic link_reset;

  acs_reset_sync u_apb_reset_sync (
    .clk      (clk_smp),
    .rst_n_in (~apb_link_reset),
    .rst_out  (apb_reset_seen)
  );

  // the sample reset level stays up until the pclk end is seen in reset, so a
  // short sample reset always resets both ends
  always_ff @(posedge clk_smp) begin
    if (rst) begin
      hold_q <= 1'b1;
    end else if (apb_reset_seen) begin
      hold_q <= 1'b0;
    end
  end

  assign smp_link_reset = hold_q;
  assign link_reset = rst | hold_q | apb_reset_seen;

  // configuration, clk_smp end
  logic cfg_req_sync;
  logic cfg_ack_q;
  logic cfg_take;
  logic cfg_enable_q;
  logic [24:0] cfg_int_rounds_q;
  logic inj_toggle_q;
  logic [6:0] inj_lag_q;
  logic [5:0] inj_bit0_q;
  logic [5:0] inj_bit1_q;
  logic inj_double_q;
  logic inj_at_last_q;

  acs_sync #(.WIDTH(1)) u_cfg_req_sync (
    .clk (clk_smp),
    .rst (link_reset),
    .d   (cfg_req_toggle),
    .q   (cfg_req_sync)
  );

  assign cfg_take = !link_reset && cfg_req_sync != cfg_ack_q;

  always_ff @(posedge clk_smp) begin
    if (link_reset) begin
      cfg_ack_q <= 1'b0;
    end else if (cfg_take) begin
      cfg_ack_q <= ~cfg_ack_q;
    end
  end

  // settings and the injection toggle follow the sample reset only
  always_ff @(posedge clk_smp) begin
    if (rst) begin
      cfg_enable_q <= 1'b0;
      cfg_int_rounds_q <= INT_ROUNDS_RESET;
      inj_toggle_q <= 1'b0;
    end else if (cfg_take) begin
      cfg_enable_q <= cfg_held_enable;
      cfg_int_rounds_q <= cfg_held_int_rounds;
      if (cfg_held_arm) begin
        inj_toggle_q <= ~inj_toggle_q;
      end
    end
  end

  always_ff @(posedge clk_smp) begin
    if (cfg_take && cfg_held_arm) begin
      inj_lag_q <= cfg_held_lag;
      inj_bit0_q <= cfg_held_bit0;
      inj_bit1_q <= cfg_held_bit1;
      inj_double_q <= cfg_held_double;
      inj_at_last_q <= cfg_held_at_last;
    end
  end

  assign cfg_ack_toggle = cfg_ack_q;
  assign cfg_enable = cfg_enable_q;
  assign cfg_int_rounds = cfg_int_rounds_q;
  assign inj_toggle = inj_toggle_q;
  assign inj_lag = inj_lag_q;
  assign inj_bit0 = inj_bit0_q;
  assign inj_bit1 = inj_bit1_q;
  assign inj_double = inj_double_q;
  assign inj_at_last = inj_at_last_q;

  // table access, clk_div2 end
  logic table_req_sync;
  logic table_ack_q;
  logic table_live_q;
  logic [3:0] table_settle_q;
  logic table_start;
  logic table_answer;
  logic tbl_req_q;
  logic tbl_write_q;
  logic [6:0] tbl_addr_q;
  logic [63:0] tbl_wdata_q;
  logic [63:0] table_rdata_q;

  acs_sync #(.WIDTH(1)) u_table_req_sync (
    .clk (clk_div2),
    .rst (link_reset),
    .d   (table_req_toggle),
    .q   (table_req_sync)
  );

  assign table_start = !link_reset && table_req_sync != table_ack_q && !table_live_q && !tbl_req_q;
  assign table_answer = tbl_req_q && tbl_ack && table_live_q;

  // a request to the readout is never withdrawn before its acknowledge, and one
  // left over from before a link reset is not live, so its answer is dropped
  always_ff @(posedge clk_div2) begin
    if (rst) begin
      tbl_req_q <= 1'b0;
    end else if (tbl_ack) begin
      tbl_req_q <= 1'b0;
    end else if (table_start) begin
      tbl_req_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (table_start) begin
      tbl_write_q <= table_held_write;
      tbl_addr_q <= table_held_addr;
      tbl_wdata_q <= table_held_wdata;
    end
  end

  // read data leads the acknowledge toggle by 15 clk_div2 cycles (24 ns), longer
  // than the two pclk cycles of the synchronizer at the far end
  always_ff @(posedge clk_div2) begin
    if (link_reset) begin
      table_live_q <= 1'b0;
      table_settle_q <= '0;
      table_ack_q <= 1'b0;
    end else begin
      if (table_start) begin
        table_live_q <= 1'b1;
      end
      if (table_answer) begin
        table_settle_q <= 4'd15;
      end else if (table_settle_q != 4'd0) begin
        table_settle_q <= table_settle_q - 4'd1;
      end
      if (table_settle_q == 4'd1) begin
        table_ack_q <= ~table_ack_q;
        table_live_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (table_answer) begin
      table_rdata_q <= tbl_rdata;
    end
  end

  assign tbl_req = tbl_req_q;
  assign tbl_write = tbl_write_q;
  assign tbl_addr = tbl_addr_q;
  assign tbl_wdata = tbl_wdata_q;
  assign table_ack_toggle = table_ack_q;
  assign table_held_rdata = table_rdata_q;

  // status snapshot, clk_div4 end
  logic [31:0] overrun_count_q;
  logic running_q;
  logic [31:0] sec_count_q;
  logic [31:0] ded_count_q;

  always_ff @(posedge clk_div4) begin
    overrun_count_q <= overrun_count;
    running_q <= running;
    sec_count_q <= sec_count;
    ded_count_q <= ded_count;
  end

  logic [299:0] status_now;
  logic [299:0] status_held_q;
  logic status_ack_sync;
  logic status_req_q;
  logic status_resend_q;
  logic [2:0] status_settle_q;
  logic status_load;

  assign status_now = {spectrum_count, overrun_count_q, sec_count_q, ded_count_q, last_valid_count,
                       last_level_count, running_q, last_ded};

  acs_sync #(.WIDTH(1)) u_status_ack_sync (
    .clk (clk_div4),
    .rst (link_reset),
    .d   (status_ack_toggle),
    .q   (status_ack_sync)
  );

  assign status_load = !link_reset && status_req_q == status_ack_sync && status_settle_q == 3'd0
                       && (status_resend_q || status_now != status_held_q);

  // the snapshot leads the request toggle by 7 clk_div4 cycles (22.4 ns), longer
  // than the two pclk cycles of the synchronizer at the far end
  always_ff @(posedge clk_div4) begin
    if (link_reset) begin
      status_req_q <= 1'b0;
      status_resend_q <= 1'b1;
      status_settle_q <= '0;
    end else begin
      if (status_load) begin
        status_resend_q <= 1'b0;
        status_settle_q <= 3'd7;
      end else if (status_settle_q != 3'd0) begin
        status_settle_q <= status_settle_q - 3'd1;
      end
      if (status_settle_q == 3'd1) begin
        status_req_q <= ~status_req_q;
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    if (status_load) begin
      status_held_q <= status_now;
    end
  end

  assign status_req_toggle = status_req_q;
  assign {status_spectrum_count, status_overrun_count, status_sec_count, status_ded_count, status_valid_count,
          status_level_count, status_running, status_last_ded} = status_held_q;

endmodule
