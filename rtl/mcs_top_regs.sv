// ===========================================================================
// mcs_top_regs.sv
// Top registers and partition register access
// ===========================================================================

module mcs_top_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         access_start,
  input  logic         access_write,
  input  logic [2:0]   access_target,
  input  logic [5:0]   access_register,
  input  logic [31:0]  access_write_data,
  output logic         access_done,
  output logic [31:0]  access_read_data,

  output logic [8:0]   dram_window,
  output logic         run,
  output logic         arm_set,
  output logic [23:0]  crit,
  output logic [127:0] budget,

  input  logic         arm,
  input  logic         active,
  input  logic [7:0]   window_index,
  input  logic [2:0]   window_owner,
  input  logic [1:0]   window_kind,
  input  logic [127:0] budget_left,

  output logic         table_request,
  output logic         table_write,
  output logic [7:0]   table_address,
  input  logic         table_done,
  input  logic [31:0]  table_read_data,

  output logic [3:0]   cfg_req,
  input  logic [3:0]   cfg_ack,
  input  logic [127:0] cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4D43_5331;

  localparam logic [5:0] REG_ID          = 6'h00;
  localparam logic [5:0] REG_DRAM_WINDOW = 6'h01;
  localparam logic [5:0] REG_TABLE_CTRL  = 6'h02;
  localparam logic [5:0] REG_TABLE_ADDR  = 6'h03;
  localparam logic [5:0] REG_TABLE_DATA  = 6'h04;
  localparam logic [5:0] REG_CRIT        = 6'h05;
  localparam logic [5:0] REG_WINDOW      = 6'h06;
  localparam logic [2:0] BANK_BUDGET     = 3'b001;
  localparam logic [2:0] BANK_LEFT       = 3'b010;

  localparam logic [2:0] IDLE        = 3'd0;
  localparam logic [2:0] READ        = 3'd1;
  localparam logic [2:0] TABLE_WRITE = 3'd2;
  localparam logic [2:0] TABLE_READ  = 3'd3;
  localparam logic [2:0] CFG_WAIT    = 3'd4;
  localparam logic [2:0] DONE        = 3'd5;

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  // Every access ends with a read of the addressed register, so the response
  // of a write carries the value read back after it.
  logic [2:0]  state;
  logic        top_access;
  logic        table_data;
  logic [1:0]  part_index;
  logic        part_ack;
  logic [31:0] part_data;

  assign top_access = (access_target == 3'd0);
  assign table_data = (access_register == REG_TABLE_DATA);
  assign part_index = 2'(access_target - 3'd1);
  assign part_ack   = cfg_ack[part_index];
  assign part_data  = cfg_rdata[32*part_index +: 32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      cfg_req <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (access_start) begin
            if (!top_access) begin
              state   <= CFG_WAIT;
              cfg_req <= 4'b0001 << part_index;
            end else if (table_data) begin
              state <= access_write ? TABLE_WRITE : TABLE_READ;
            end else begin
              state <= READ;
            end
          end
        end
        READ: begin
          state <= DONE;
        end
        TABLE_WRITE: begin
          if (table_done) begin
            state <= TABLE_READ;
          end
        end
        TABLE_READ: begin
          if (table_done) begin
            state <= DONE;
          end
        end
        CFG_WAIT: begin
          if (part_ack) begin
            state   <= DONE;
            cfg_req <= 4'd0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign access_done   = (state == DONE);
  assign table_request = (state == TABLE_WRITE) | (state == TABLE_READ);
  assign table_write   = (state == TABLE_WRITE);

  // ---------------------------------------------------------------------------
  // Write strobes
  // ---------------------------------------------------------------------------

  logic       top_write;
  logic       write_dram_window;
  logic       write_table_ctrl;
  logic       write_table_addr;
  logic       write_crit;
  logic [7:0] write_budget;
  logic       step_table_addr;

  assign top_write         = access_start & access_write & top_access;
  assign write_dram_window = top_write & (access_register == REG_DRAM_WINDOW);
  assign write_table_ctrl  = top_write & (access_register == REG_TABLE_CTRL);
  assign write_table_addr  = top_write & (access_register == REG_TABLE_ADDR);
  assign write_crit        = top_write & (access_register == REG_CRIT);
  assign step_table_addr   = (state == TABLE_WRITE) & table_done;

  for (genvar q = 0; q < 8; q++) begin : g_write_budget
    assign write_budget[q] = top_write & (access_register == {BANK_BUDGET, 3'(q)});
  end

  assign arm_set = write_table_ctrl & access_write_data[1];

  // ---------------------------------------------------------------------------
  // Register banks
  // ---------------------------------------------------------------------------

  // The gates stay open during reset, so every gated register sees a clock
  // edge while its reset is low. A simulation whose reset is low from time
  // zero otherwise leaves these registers at their start values.
  logic resetting;

  assign resetting = ~rst_n;

  logic dram_window_clk;
  logic crit_clk;
  logic table_addr_clk;

  mcs_clock_gate u_dram_window_gate (
    .clk       (clk),
    .enable    (write_dram_window | resetting),
    .scan_en   (scan_en),
    .gated_clk (dram_window_clk)
  );

  always_ff @(posedge dram_window_clk or negedge rst_n) begin
    if (!rst_n) begin
      dram_window <= 9'd0;
    end else begin
      dram_window <= access_write_data[8:0];
    end
  end

  mcs_clock_gate u_crit_gate (
    .clk       (clk),
    .enable    (write_crit | resetting),
    .scan_en   (scan_en),
    .gated_clk (crit_clk)
  );

  always_ff @(posedge crit_clk or negedge rst_n) begin
    if (!rst_n) begin
      crit <= 24'd0;
    end else begin
      crit <= access_write_data[23:0];
    end
  end

  mcs_clock_gate u_table_addr_gate (
    .clk       (clk),
    .enable    (write_table_addr | step_table_addr | resetting),
    .scan_en   (scan_en),
    .gated_clk (table_addr_clk)
  );

  always_ff @(posedge table_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_address <= 8'd0;
    end else if (write_table_addr) begin
      table_address <= access_write_data[7:0];
    end else begin
      table_address <= table_address + 8'd1;
    end
  end

  for (genvar q = 0; q < 8; q++) begin : g_budget
    logic        budget_clk;
    logic [15:0] value;

    mcs_clock_gate u_budget_gate (
      .clk       (clk),
      .enable    (write_budget[q] | resetting),
      .scan_en   (scan_en),
      .gated_clk (budget_clk)
    );

    always_ff @(posedge budget_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 16'hFFFF;
      end else begin
        value <= access_write_data[15:0];
      end
    end

    assign budget[16*q +: 16] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (write_table_ctrl) begin
      run <= access_write_data[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [2:0]  bank_index;

  assign bank_index = access_register[2:0];

  always_comb begin
    read_value = 32'd0;
    case (access_register)
      REG_ID:          read_value        = ID_VALUE;
      REG_DRAM_WINDOW: read_value[8:0]   = dram_window;
      REG_TABLE_CTRL:  read_value[2:0]   = {active, arm, run};
      REG_TABLE_ADDR:  read_value[7:0]   = table_address;
      REG_CRIT:        read_value[23:0]  = crit;
      REG_WINDOW:      read_value[12:0]  = {window_kind, window_owner, window_index};
      default: begin
        if (access_register[5:3] == BANK_BUDGET) begin
          read_value[15:0] = budget[16*bank_index +: 16];
        end else if (access_register[5:3] == BANK_LEFT) begin
          read_value[15:0] = budget_left[16*bank_index +: 16];
        end
      end
    endcase
  end

  // Response data stays put until the next access starts
  logic load_read;
  logic load_table;
  logic load_part;
  logic read_clk;

  assign load_read  = (state == READ);
  assign load_table = (state == TABLE_READ) & table_done;
  assign load_part  = (state == CFG_WAIT) & part_ack;

  mcs_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (load_read | load_table | load_part | resetting),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read_data <= 32'd0;
    end else if (load_part) begin
      access_read_data <= part_data;
    end else if (load_table) begin
      access_read_data <= table_read_data;
    end else begin
      access_read_data <= read_value;
    end
  end

endmodule
