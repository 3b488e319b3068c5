// ===========================================================================
// mcs_chan_maintenance.sv
// Refresh and manual command unit
// ===========================================================================

module mcs_chan_maintenance
  import mcs_chan_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Registers
  input  logic        channel_enable,
  input  logic [15:0] t_refi,
  input  logic        manual_write,
  input  logic [20:0] manual_value,

  // Window and channel state
  input  logic [1:0]  slot_kind,
  input  logic        fit_precharge,
  input  logic        fit_refresh,
  input  logic        no_started,
  input  logic [7:0]  bank_open,
  input  logic [7:0]  bank_pre_ready_p0,
  input  logic [7:0]  bank_pre_ready_p1,
  input  logic [7:0]  bank_act_ready_p0,
  input  logic [7:0]  bank_act_ready_p1,
  input  logic        any_ready_p0,
  input  logic        any_ready_p1,

  // Command
  output logic        open_block,
  output logic        issue,
  output logic [2:0]  issue_code,
  output logic [2:0]  issue_bank,
  output logic [14:0] issue_address,
  output logic        issue_phase,
  output logic        issue_pre,
  output logic        issue_pre_all,
  output logic        issue_refresh,
  output logic        issue_mode,

  // Status
  output logic [3:0]  debt,
  output logic        manual_pending,
  output logic        forced_event,
  output logic        refused_event
);

  // ==========================================================================
  // Refresh debt
  // ==========================================================================

  logic [15:0] interval_count;
  logic        interval_done;
  logic        debt_up;
  logic        debt_down;

  assign interval_done = ({1'b0, interval_count} + 17'd2 >= {1'b0, t_refi});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_count <= '0;
    end else if (channel_enable) begin
      if (interval_done) begin
        interval_count <= interval_count + 16'd2 - t_refi;
      end else begin
        interval_count <= interval_count + 16'd2;
      end
    end
  end

  assign debt_up = channel_enable & interval_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      debt <= '0;
    end else if (debt_up & ~debt_down & (debt != 4'd15)) begin
      debt <= debt + 4'd1;
    end else if (debt_down & ~debt_up & (debt != 4'd0)) begin
      debt <= debt - 4'd1;
    end
  end

  // ==========================================================================
  // Manual command register
  // ==========================================================================

  logic [2:0]  manual_code;
  logic [2:0]  manual_bank;
  logic [14:0] manual_address;
  logic        manual_accepted;
  logic        manual_done;

  assign manual_accepted = (manual_value[2:0] == CODE_PRE)
                         | (manual_value[2:0] == CODE_REF)
                         | (manual_value[2:0] == CODE_MRS)
                         | (manual_value[2:0] == CODE_NOP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      manual_pending <= 1'b0;
      manual_code    <= CODE_NOP;
      manual_bank    <= '0;
      manual_address <= '0;
    end else if (manual_write & ~manual_pending & manual_accepted) begin
      manual_pending <= 1'b1;
      manual_code    <= manual_value[2:0];
      manual_bank    <= manual_value[5:3];
      manual_address <= manual_value[20:6];
    end else if (manual_done) begin
      manual_pending <= 1'b0;
    end
  end

  // A write while a command is pending is refused like an unknown code
  assign refused_event = manual_write & (manual_pending | ~manual_accepted);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  typedef enum logic [1:0] {
    S_IDLE,
    S_DRAIN,
    S_WAIT_RP
  } state_e;

  state_e state;
  logic   manual_after_precharge;
  logic   maintenance;
  logic   forced;
  logic   doing_manual;
  logic   any_open;
  logic   all_closed_p0;
  logic   all_closed_p1;
  logic   rested_p0;
  logic   rested_p1;
  logic   target_p0;
  logic   target_p1;
  logic   manual_pre;
  logic   manual_pre_all;
  logic   wanted;
  logic   final_manual;

  assign maintenance    = (slot_kind == KIND_MAINTENANCE);
  assign forced         = (debt >= 4'd8);
  assign doing_manual   = manual_pending & maintenance & ~forced;
  assign any_open       = |bank_open;
  assign manual_pre     = (manual_code == CODE_PRE);
  assign manual_pre_all = manual_pre & manual_address[10];
  assign wanted         = forced | (maintenance & (manual_pending | (debt != 4'd0)));

  // Open banks ready for PRE, and every bank past tRP for REF or MRS
  assign all_closed_p0 = &(~bank_open | bank_pre_ready_p0) & any_ready_p0;
  assign all_closed_p1 = &(~bank_open | bank_pre_ready_p1) & any_ready_p1;
  assign rested_p0     = &bank_act_ready_p0 & any_ready_p0;
  assign rested_p1     = &bank_act_ready_p1 & any_ready_p1;

  // Banks of a manual PRE
  always_comb begin
    target_p0 = any_ready_p0;
    target_p1 = any_ready_p1;
    for (int bank = 0; bank < 8; bank++) begin
      if (manual_pre_all | (manual_bank == 3'(bank))) begin
        target_p0 = target_p0 & bank_pre_ready_p0[bank];
        target_p1 = target_p1 & bank_pre_ready_p1[bank];
      end
    end
  end

  always_comb begin
    issue         = 1'b0;
    issue_code    = CODE_NOP;
    issue_bank    = '0;
    issue_address = '0;
    issue_phase   = 1'b0;
    issue_pre     = 1'b0;
    issue_pre_all = 1'b0;
    issue_refresh = 1'b0;
    issue_mode    = 1'b0;
    manual_done   = 1'b0;
    final_manual  = 1'b0;

    case (state)
      S_DRAIN: begin
        if (no_started) begin
          if (doing_manual & (manual_code == CODE_NOP)) begin
            manual_done = 1'b1;
          end else if (doing_manual & manual_pre) begin
            if (target_p1 & fit_refresh) begin
              issue         = 1'b1;
              issue_code    = CODE_PRE;
              issue_bank    = manual_bank;
              issue_address = manual_address;
              issue_phase   = ~target_p0;
              issue_pre     = ~manual_pre_all;
              issue_pre_all = manual_pre_all;
              manual_done   = 1'b1;
            end
          end else if (any_open) begin
            if (all_closed_p1 & (forced | fit_precharge)) begin
              issue             = 1'b1;
              issue_code        = CODE_PRE;
              issue_address[10] = 1'b1;
              issue_phase       = ~all_closed_p0;
              issue_pre_all     = 1'b1;
            end
          end else if (rested_p1 & (forced | fit_refresh)) begin
            issue        = 1'b1;
            issue_phase  = ~rested_p0;
            final_manual = doing_manual;
          end
        end
      end

      S_WAIT_RP: begin
        if (rested_p1) begin
          issue        = 1'b1;
          issue_phase  = ~rested_p0;
          final_manual = manual_after_precharge;
        end
      end

      default: begin
      end
    endcase

    // REF of the refresh sequence, or the REF or MRS of a manual command
    if (issue & ~issue_pre_all & ~issue_pre) begin
      if (final_manual) begin
        issue_code    = manual_code;
        issue_bank    = (manual_code == CODE_MRS) ? manual_bank : 3'd0;
        issue_address = (manual_code == CODE_MRS) ? manual_address : 15'd0;
        issue_refresh = (manual_code == CODE_REF);
        issue_mode    = (manual_code == CODE_MRS);
        manual_done   = 1'b1;
      end else begin
        issue_code    = CODE_REF;
        issue_refresh = 1'b1;
      end
    end
  end

  assign debt_down    = issue_refresh;
  assign forced_event = issue_refresh & ~final_manual & forced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state                  <= S_IDLE;
      manual_after_precharge <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (wanted) begin
            state <= S_DRAIN;
          end
        end

        S_DRAIN: begin
          if (issue_pre_all & ~manual_done) begin
            state                  <= S_WAIT_RP;
            manual_after_precharge <= doing_manual;
          end else if (issue | manual_done | ~wanted) begin
            state <= S_IDLE;
          end
        end

        S_WAIT_RP: begin
          if (issue) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign open_block = (state != S_IDLE);

endmodule
