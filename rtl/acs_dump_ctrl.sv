module acs_dump_ctrl #(
  parameter int LAGS = 128
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              cfg_enable,
  input  logic [24:0]       cfg_int_rounds,
  input  logic              done_toggle,
  output logic [LAGS/8-1:0] grp_clk_en,
  output logic [LAGS/8-1:0] dump,
  output logic              tag_active,
  output logic              tag_discard,
  output logic              tag_first,
  output logic              tag_last,
  output logic              tag_commit,
  output logic              tag_half,
  output logic [3:0]        frame,
  output logic [1:0]        phase,
  output logic              count_snap,
  output logic              commit_toggle,
  output logic [31:0]       overrun_count,
  output logic              running
);

  localparam int GROUPS = LAGS / 8;

  logic [5:0]        round_q;
  logic              decide;
  logic              done_q;
  logic              busy;
  logic              in_progress;
  logic              boundary;
  logic              next_discard;
  logic              next_first;
  logic              next_last;
  logic              next_commit;
  logic              next_overrun;
  logic [24:0]       rounds;
  logic              active_d;
  logic              active_q;
  logic              discard_q;
  logic              first_q;
  logic              last_q;
  logic              commit_q;
  logic              half_q;
  logic              next_half_q;
  logic [24:0]       left_q;
  logic              snap_q;
  logic              toggle_q;
  logic [31:0]       overrun_q;
  logic [GROUPS-1:0] dump_q;

  // one copy of the group clock enable for each group, kept through flat synthesis
  (* keep *) logic [GROUPS-1:0] grp_clk_en_q;

  // round counter, 0 after the first frame start out of reset
  always_ff @(posedge clk) begin
    round_q <= rst ? 6'd63 : round_q + 6'd1;
  end

  // Decide on the edge after which the counter is 63. That edge is no rising
  // edge of either divided clock, so the tags that the merge reads never change
  // on an edge where it samples them.
  assign decide = (round_q == 6'd62);

  // done_toggle is a clk_div4 register, retimed once here
  always_ff @(posedge clk) begin
    done_q <= rst ? 1'b0 : done_toggle;
  end

  assign busy = toggle_q ^ done_q;

  // next round, from the state of this one
  assign in_progress  = active_q & ~discard_q & ~last_q;
  assign boundary     = active_q & (discard_q | last_q);
  assign next_discard = cfg_enable & ~active_q;
  assign next_first   = cfg_enable & boundary;
  assign next_last    = cfg_enable & in_progress & (left_q == 25'd1);
  assign next_commit  = next_last & ~busy;
  assign next_overrun = next_last & busy;

  // a value below 2 is taken as 2
  assign rounds = (cfg_int_rounds[24:1] == 24'd0) ? 25'd2 : cfg_int_rounds;

  assign active_d = decide ? cfg_enable : active_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q    <= 1'b0;
      discard_q   <= 1'b0;
      first_q     <= 1'b0;
      last_q      <= 1'b0;
      commit_q    <= 1'b0;
      half_q      <= 1'b0;
      next_half_q <= 1'b0;
      left_q      <= '0;
      toggle_q    <= 1'b0;
      overrun_q   <= '0;
    end else if (decide) begin
      active_q  <= cfg_enable;
      discard_q <= next_discard;
      first_q   <= next_first;
      last_q    <= next_last;
      commit_q  <= next_commit;
      half_q    <= next_half_q;
      if (next_first) begin
        left_q <= rounds - 25'd1;
      end else if (cfg_enable & in_progress) begin
        left_q <= left_q - 25'd1;
      end
      if (next_commit) begin
        next_half_q <= ~next_half_q;
        toggle_q    <= ~toggle_q;
      end
      if (next_overrun) begin
        overrun_q <= overrun_q + 32'd1;
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    // group clocks follow the active tag, and run throughout reset
    (* keep *) always_ff @(posedge clk) begin
      grp_clk_en_q[g] <= rst | active_d;
    end

    // group g dumps on the edge after which the counter is 4g, group 0 in the
    // round being decided
    if (g == 0) begin : g_first
      always_ff @(posedge clk) begin
        dump_q[g] <= rst | (active_d & decide);
      end
    end else begin : g_later
      always_ff @(posedge clk) begin
        dump_q[g] <= rst | (active_q & (round_q == 6'(4 * g - 2)));
      end
    end
  end

  // counts are stored on group 0's dump edge of a flush or last round
  always_ff @(posedge clk) begin
    snap_q <= ~rst & decide & (next_discard | next_last);
  end

  assign grp_clk_en    = grp_clk_en_q;
  assign dump          = dump_q;
  assign tag_active    = active_q;
  assign tag_discard   = discard_q;
  assign tag_first     = first_q;
  assign tag_last      = last_q;
  assign tag_commit    = commit_q;
  assign tag_half      = half_q;
  assign frame         = round_q[5:2];
  assign phase         = round_q[1:0];
  assign count_snap    = snap_q;
  assign commit_toggle = toggle_q;
  assign overrun_count = overrun_q;
  assign running       = active_q;

endmodule
