// ----------------------------------------------------------------------------
// reg_port.sv
// Four-phase register port and register file
// ----------------------------------------------------------------------------

module reg_port (
  input  logic             clk,
  input  logic             rst,

  // Block pins
  input  logic [11:0]      reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // No register field lies above bit 18
  input  logic [31:0]      reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             reg_write,
  input  logic             reg_req,
  output logic [31:0]      reg_rdata,
  output logic             reg_ack,

  // CONTROL
  output logic [1:0]       actuator_enable,
  output logic             early_stop,
  output logic             locator_enable,

  // DECODE
  output logic [3:0]       iteration_limit,
  output logic [1:0]       locator_rounds,

  // THRESHOLD
  output logic [12:0]      threshold,

  // BUDGET
  output logic [7:0]       iteration_pages,
  output logic [7:0]       round_pages,

  // COMBINE0 and COMBINE1
  output logic [1:0][4:0]  offset,
  output logic [1:0][3:0]  weight0,
  output logic [1:0][3:0]  weight1,
  output logic [1:0][2:0]  shift,

  // TARGET0 and TARGET1
  output logic [1:0][15:0] taps,
  output logic [1:0][2:0]  llr_shift,

  // WATER0 to WATER3
  input  logic [3:0][3:0]  fill_low,
  input  logic [3:0][3:0]  fill_high,
  output logic [3:0]       watermark_restart,

  // STATUS
  input  logic [1:0]       slip,
  input  logic [3:0]       overflow,

  // SECTORS, BUSY, FREE and OVERRUNS
  input  logic             sector_sent,
  input  logic             busy,
  input  logic [8:0]       free_pages,
  input  logic             overrun
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDRESS_ID        = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL   = 12'h001;
  localparam logic [11:0] ADDRESS_DECODE    = 12'h002;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h003;
  localparam logic [11:0] ADDRESS_BUDGET    = 12'h004;
  localparam logic [11:0] ADDRESS_COMBINE0  = 12'h010;
  localparam logic [11:0] ADDRESS_COMBINE1  = 12'h011;
  localparam logic [11:0] ADDRESS_TARGET0   = 12'h012;
  localparam logic [11:0] ADDRESS_TARGET1   = 12'h013;
  localparam logic [11:0] ADDRESS_WATER0    = 12'h020;
  localparam logic [11:0] ADDRESS_WATER1    = 12'h021;
  localparam logic [11:0] ADDRESS_WATER2    = 12'h022;
  localparam logic [11:0] ADDRESS_WATER3    = 12'h023;
  localparam logic [11:0] ADDRESS_STATUS    = 12'h030;
  localparam logic [11:0] ADDRESS_SECTORS   = 12'h031;
  localparam logic [11:0] ADDRESS_BUSY      = 12'h032;
  localparam logic [11:0] ADDRESS_FREE      = 12'h033;
  localparam logic [11:0] ADDRESS_OVERRUNS  = 12'h034;

  localparam logic [31:0] IDENTIFIER        = 32'h4C44_0060;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SAMPLE,
    READ,
    SETTLE,
    ACKNOWLEDGE
  } access_state_t;

  access_state_t state;
  logic          request;
  logic [11:0]   address;
  logic [18:0]   write_data;
  logic          write;
  logic          write_strobe;
  logic [31:0]   read_value;

  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (reg_req),
    .q   (request)
  );

  // Writes land in DECODE. A watermark restart is high during SAMPLE, so the
  // lane receiver restarts on the same edge that the copies below take the
  // old watermarks. reg_rdata is loaded in READ and reg_ack rises one cycle
  // later, so the data have settled at the pins before the acknowledge.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:        state <= request ? DECODE : IDLE;
        DECODE:      state <= SAMPLE;
        SAMPLE:      state <= READ;
        READ:        state <= SETTLE;
        SETTLE:      state <= ACKNOWLEDGE;
        ACKNOWLEDGE: state <= request ? ACKNOWLEDGE : IDLE;
        default:     state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      reg_ack <= 1'b0;
    else
      reg_ack <= (state == SETTLE) || (state == ACKNOWLEDGE && request);
  end

  // The bundled pins have been stable for 2 ns when the request is seen
  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      address    <= reg_addr;
      write_data <= reg_wdata[18:0];
      write      <= reg_write;
    end
  end

  assign write_strobe = (state == DECODE) && write;

  // --------------------------------------------------------------------------
  // Inputs from the units
  // --------------------------------------------------------------------------

  logic [3:0][3:0] fill_low_seen;
  logic [3:0][3:0] fill_high_seen;
  logic [3:0]      overflow_seen;
  logic [1:0]      slip_seen;
  logic [8:0]      free_seen;
  logic            sector_sent_seen;
  logic            busy_seen;
  logic            overrun_seen;

  always_ff @(posedge clk) begin
    fill_low_seen  <= fill_low;
    fill_high_seen <= fill_high;
    overflow_seen  <= overflow;
    free_seen      <= free_pages;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slip_seen        <= '0;
      sector_sent_seen <= 1'b0;
      busy_seen        <= 1'b0;
      overrun_seen     <= 1'b0;
    end else begin
      slip_seen        <= slip;
      sector_sent_seen <= sector_sent;
      busy_seen        <= busy;
      overrun_seen     <= overrun;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      actuator_enable <= 2'b11;
      early_stop      <= 1'b0;
      locator_enable  <= 1'b1;
    end else if (write_strobe && address == ADDRESS_CONTROL) begin
      actuator_enable <= write_data[1:0];
      early_stop      <= write_data[2];
      locator_enable  <= write_data[3];
    end
  end

  // An iteration limit of 0 is stored as 1
  always_ff @(posedge clk) begin
    if (rst) begin
      iteration_limit <= 4'd6;
      locator_rounds  <= 2'd3;
    end else if (write_strobe && address == ADDRESS_DECODE) begin
      iteration_limit <= (write_data[3:0] == 4'd0) ? 4'd1 : write_data[3:0];
      locator_rounds  <= write_data[9:8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      threshold <= 13'h0100;
    else if (write_strobe && address == ADDRESS_THRESHOLD)
      threshold <= write_data[12:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      iteration_pages <= 8'h12;
      round_pages     <= 8'h15;
    end else if (write_strobe && address == ADDRESS_BUDGET) begin
      iteration_pages <= write_data[7:0];
      round_pages     <= write_data[15:8];
    end
  end

  // Per actuator
  for (genvar a = 0; a < 2; a++) begin : g_actuator
    always_ff @(posedge clk) begin
      if (rst) begin
        offset[a]  <= 5'd4;
        weight0[a] <= 4'd4;
        weight1[a] <= 4'd4;
        shift[a]   <= 3'd3;
      end else if (write_strobe && address == ADDRESS_COMBINE0 + 12'(a)) begin
        offset[a]  <= write_data[4:0];
        weight0[a] <= write_data[11:8];
        weight1[a] <= write_data[15:12];
        shift[a]   <= write_data[18:16];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        taps[a]      <= 16'h2662;
        llr_shift[a] <= 3'd2;
      end else if (write_strobe && address == ADDRESS_TARGET0 + 12'(a)) begin
        taps[a]      <= write_data[15:0];
        llr_shift[a] <= write_data[18:16];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Watermark restart
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      watermark_restart <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++)
        watermark_restart[lane] <= (state == DECODE) && !write && address == ADDRESS_WATER0 + 12'(lane);
    end
  end

  // --------------------------------------------------------------------------
  // STATUS
  // --------------------------------------------------------------------------

  // A slip in the cycle of a clearing write stays set, to avoid losing it
  logic [1:0] slip_sticky;
  logic [1:0] slip_clear;

  assign slip_clear = (write_strobe && address == ADDRESS_STATUS) ? write_data[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (rst)
      slip_sticky <= '0;
    else
      slip_sticky <= (slip_sticky & ~slip_clear) | slip_seen;
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [31:0] sectors_count;
  logic [31:0] busy_count;
  logic [31:0] overruns_count;

  reg_port_counter u_sectors_counter (
    .clk       (clk),
    .rst       (rst),
    .increment (sector_sent_seen),
    .count     (sectors_count)
  );

  reg_port_counter u_busy_counter (
    .clk       (clk),
    .rst       (rst),
    .increment (busy_seen),
    .count     (busy_count)
  );

  reg_port_counter u_overruns_counter (
    .clk       (clk),
    .rst       (rst),
    .increment (overrun_seen),
    .count     (overruns_count)
  );

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    case (address)
      ADDRESS_ID:        read_value = IDENTIFIER;
      ADDRESS_CONTROL:   read_value[3:0] = {locator_enable, early_stop, actuator_enable};
      ADDRESS_DECODE:    read_value[9:0] = {locator_rounds, 4'd0, iteration_limit};
      ADDRESS_THRESHOLD: read_value[12:0] = threshold;
      ADDRESS_BUDGET:    read_value[15:0] = {round_pages, iteration_pages};
      ADDRESS_COMBINE0:  read_value[18:0] = {shift[0], weight1[0], weight0[0], 3'd0, offset[0]};
      ADDRESS_COMBINE1:  read_value[18:0] = {shift[1], weight1[1], weight0[1], 3'd0, offset[1]};
      ADDRESS_TARGET0:   read_value[18:0] = {llr_shift[0], taps[0]};
      ADDRESS_TARGET1:   read_value[18:0] = {llr_shift[1], taps[1]};
      ADDRESS_WATER0:    read_value[7:0] = {fill_high_seen[0], fill_low_seen[0]};
      ADDRESS_WATER1:    read_value[7:0] = {fill_high_seen[1], fill_low_seen[1]};
      ADDRESS_WATER2:    read_value[7:0] = {fill_high_seen[2], fill_low_seen[2]};
      ADDRESS_WATER3:    read_value[7:0] = {fill_high_seen[3], fill_low_seen[3]};
      ADDRESS_STATUS:    read_value[5:0] = {overflow_seen, slip_sticky};
      ADDRESS_SECTORS:   read_value = sectors_count;
      ADDRESS_BUSY:      read_value = busy_count;
      ADDRESS_FREE:      read_value[8:0] = free_seen;
      ADDRESS_OVERRUNS:  read_value = overruns_count;
      default:           read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == READ)
      reg_rdata <= read_value;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // reg_rdata is loaded only in READ, so it holds while reg_ack is high
  a_read_data_holds : assert property (
    @(posedge clk) disable iff (rst)
    !(reg_ack && state == READ)
  );

endmodule
