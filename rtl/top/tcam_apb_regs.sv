// ============================================================================
// tcam_apb_regs.sv : APB completer, staging, command and status registers
// ============================================================================

module tcam_apb_regs (
  input  logic         apb_pclk,
  input  logic         apb_rst_n,
  input  logic         core_rst_apb_n,
  input  logic         scan_en,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         log_corrected,
  input  logic         log_uncorrectable,
  input  logic         ack_toggle,
  input  logic [31:0]  readback,
  output logic         request_toggle,
  output logic         command_read,
  output logic [2:0]   command_table,
  output logic [1:0]   command_bank,
  output logic [3:0]   command_subword,
  output logic [8:0]   command_row,
  output logic [1:0]   command_word,
  output logic         command_raw,
  output logic [127:0] command_data
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [2:0] IndexCommand = 3'd4;
  localparam logic [2:0] IndexStatus  = 3'd5;
  localparam logic [2:0] IndexRdata   = 3'd6;
  localparam logic [2:0] IndexControl = 3'd7;

  localparam logic [15:0] Revision = 16'h0201;

  localparam logic [1:0] OutcomeNone    = 2'd0;
  localparam logic [1:0] OutcomeDone    = 2'd1;
  localparam logic [1:0] OutcomeUnknown = 2'd2;

  localparam logic [2:0] TableBpt     = 3'd0;
  localparam logic [2:0] TableApt     = 3'd1;
  localparam logic [2:0] TableDefault = 3'd2;
  localparam logic [2:0] TableAction  = 3'd3;
  localparam logic [2:0] TableMiss    = 3'd4;
  localparam logic [2:0] TableEnable  = 3'd5;
  localparam logic [2:0] TableLog     = 3'd6;

  logic [2:0]   index;
  logic         in_map;
  logic         new_read;
  logic [2:0]   new_table;
  logic [3:0]   new_subword;
  logic [8:0]   new_row;
  logic [1:0]   new_word;
  logic         new_raw;
  logic         subword_fault;
  logic         field_fault;
  logic         command_fault;
  logic         write_fault;
  logic         error;
  logic [31:0]  status;
  logic [31:0]  read_word;
  logic         respond;
  logic         complete;
  logic [3:0]   stage_select;
  logic         command_select;
  logic         accept;
  logic [127:0] staging;
  logic [7:0]   encoded;
  logic [7:0]   check;
  logic         command_clk;
  logic         handshake_rst_n;
  logic         apb_rst_late_n;
  logic         ack_sync;
  logic         busy;
  logic [1:0]   outcome;
  logic         finish;
  logic         rdata_enable;
  logic         rdata_clk;
  logic [31:0]  rdata;
  logic         lock;
  logic         lock_set;
  logic         lock_refuse;
  logic         log_corrected_sync;
  logic         log_uncorrectable_sync;
  logic [31:0]  control;

  assign index  = apb_paddr[4:2];
  assign in_map = (apb_paddr[11:5] == '0) & (apb_paddr[1:0] == '0);

  // --------------------------------------------------------------------------
  // Command checks
  // --------------------------------------------------------------------------

  assign new_read    = apb_pwdata[0];
  assign new_table   = apb_pwdata[3:1];
  assign new_subword = apb_pwdata[9:6];
  assign new_row     = apb_pwdata[18:10];
  assign new_word    = apb_pwdata[20:19];
  assign new_raw     = apb_pwdata[21];

  assign subword_fault = new_subword > 4'd11;

  always_comb begin
    case (new_table)
      TableBpt:     field_fault = subword_fault | (new_row > 9'd31) | (new_read & new_word[1]);
      TableApt:     field_fault = subword_fault | new_row[8];
      TableDefault: field_fault = subword_fault;
      TableAction:  field_fault = new_read & new_word[1];
      TableMiss:    field_fault = new_read & new_word[1];
      TableEnable:  field_fault = new_read & (new_word != 2'd0);
      TableLog:     field_fault = new_read & new_word[1];
      default:      field_fault = 1'b1;
    endcase
  end

  // A locked table refuses every write command, the log clear included
  assign lock_refuse   = lock & !new_read;
  assign command_fault = (apb_pstrb != 4'hF) | busy | !core_rst_apb_n | field_fault | lock_refuse;

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  // CONTROL is refused while the core is in reset, because LOCK is then
  // held clear
  always_comb begin
    case (index)
      IndexCommand: write_fault = command_fault;
      IndexStatus:  write_fault = 1'b1;
      IndexRdata:   write_fault = 1'b1;
      IndexControl: write_fault = !core_rst_apb_n;
      default:      write_fault = 1'b0;
    endcase
  end

  assign error = !in_map | (apb_pwrite & write_fault);

  assign status  = {26'd0, log_uncorrectable_sync, log_corrected_sync, !core_rst_apb_n, outcome, busy};
  assign control = {Revision, 15'd0, lock};

  always_comb begin
    case (index)
      3'd0:         read_word = staging[31:0];
      3'd1:         read_word = staging[63:32];
      3'd2:         read_word = staging[95:64];
      3'd3:         read_word = staging[127:96];
      IndexStatus:  read_word = status;
      IndexRdata:   read_word = rdata;
      IndexControl: read_word = control;
      default:      read_word = '0;
    endcase
  end

  // With no wait states the response is registered at the end of the setup
  // phase. While the completer is in reset it is taken again at every edge of
  // the held access phase, and the transfer ends with the state out of reset.
  assign apb_pready = apb_rst_n;
  assign respond    = apb_psel & !(apb_penable & apb_pready);
  assign complete   = apb_psel & apb_penable & apb_pready;

  always_ff @(posedge apb_pclk) begin
    if (respond) begin
      apb_prdata     <= read_word & {32{!apb_pwrite & !error}};
      apb_pslverr    <= error;
      command_select <= apb_pwrite & in_map & (index == IndexCommand) & !command_fault;
      for (int word = 0; word < 4; word++) begin
        stage_select[word] <= apb_pwrite & in_map & (index == 3'(word));
      end
    end else if (!apb_rst_n) begin
      apb_prdata     <= '0;
      apb_pslverr    <= 1'b0;
      command_select <= 1'b0;
      stage_select   <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Staging registers
  // --------------------------------------------------------------------------

  // One gate per byte lane honours the strobes, and opens in reset
  for (genvar lane = 0; lane < 16; lane++) begin : g_staging
    logic       lane_enable;
    logic       lane_clk;
    logic [7:0] lane_data;

    assign lane_enable = (complete & stage_select[lane / 4] & apb_pstrb[lane % 4]) | !apb_rst_n;

    tcam_clock_gate u_lane_gate (
      .clk         (apb_pclk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (!apb_rst_n) begin
        lane_data <= '0;
      end else begin
        lane_data <= apb_pwdata[8 * (lane % 4) +: 8];
      end
    end

    assign staging[8 * lane +: 8] = lane_data;
  end

  // --------------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------------

  assign accept = complete & command_select;

  tcam_secded_encode u_encode (
    .data  (staging[55:0]),
    .check (encoded)
  );

  // An action write without RAW takes computed check bits
  assign check = ((new_table == TableAction) & !new_raw) ? encoded : staging[63:56];

  tcam_clock_gate u_command_gate (
    .clk         (apb_pclk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // Never reset, because an APB reset must not change a command that the core
  // may be about to launch.
  always_ff @(posedge command_clk) begin
    command_read    <= new_read;
    command_table   <= new_table;
    command_bank    <= apb_pwdata[5:4];
    command_subword <= new_subword;
    command_row     <= new_row;
    command_word    <= new_word;
    command_raw     <= new_raw;
    command_data    <= {staging[127:64], check, staging[55:0]};
  end

  // --------------------------------------------------------------------------
  // Handshake and status
  // --------------------------------------------------------------------------

  assign handshake_rst_n = apb_rst_n & core_rst_apb_n;

  tcam_sync2 u_ack_sync (
    .clk   (apb_pclk),
    .rst_n (handshake_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  assign finish = busy & (ack_sync == request_toggle) & core_rst_apb_n;

  // An APB reset clears the request toggle one edge late. The core's copy of
  // the reset asserts within three clk edges, so the core is already in reset
  // when the toggle changes and cannot take the clear for a new request.
  always_ff @(posedge apb_pclk) begin
    apb_rst_late_n <= apb_rst_n;
  end

  // A core reset drops the command in flight. One accepted in the same cycle
  // is dropped too, and both report the outcome as unknown.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      busy           <= 1'b0;
      outcome        <= OutcomeNone;
      if (!apb_rst_late_n) begin
        request_toggle <= 1'b0;
      end
    end else if (!core_rst_apb_n) begin
      busy           <= 1'b0;
      request_toggle <= 1'b0;
      if (busy | accept) begin
        outcome      <= OutcomeUnknown;
      end
    end else if (accept) begin
      busy           <= 1'b1;
      request_toggle <= !request_toggle;
    end else if (finish) begin
      busy           <= 1'b0;
      outcome        <= OutcomeDone;
    end
  end

  // --------------------------------------------------------------------------
  // Table lock
  // --------------------------------------------------------------------------

  // Set as a CONTROL write completes, since in the first cycle after an APB
  // reset the completer's reset still holds LOCK clear at the setup edge.
  // Cleared by either reset, so that software can load the tables again after
  // a core reset.
  assign lock_set = complete & apb_pwrite & !apb_pslverr & (index == IndexControl) & apb_pstrb[0] & apb_pwdata[0];

  always_ff @(posedge apb_pclk) begin
    if (!handshake_rst_n) begin
      lock <= 1'b0;
    end else if (lock_set) begin
      lock <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Error log summary
  // --------------------------------------------------------------------------

  tcam_sync2 u_corrected_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (log_corrected),
    .q     (log_corrected_sync)
  );

  tcam_sync2 u_uncorrectable_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (log_uncorrectable),
    .q     (log_uncorrectable_sync)
  );

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  assign rdata_enable = (finish & command_read) | !apb_rst_n;

  tcam_clock_gate u_rdata_gate (
    .clk         (apb_pclk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!apb_rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= readback;
    end
  end

endmodule
