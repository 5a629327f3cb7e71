// ----------------------------------------------------------------------
// cse_regs.sv    Configuration registers, copies and status
// ----------------------------------------------------------------------

module cse_regs
  import cse_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Register access from the command decoder
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_value,
  input  logic [7:0]  access_address,
  output logic [31:0] read_data,
  output logic        read_legal,
  output logic        write_legal,
  output logic        search_legal,

  // Copies taken when a command is accepted
  input  logic        search_accept,
  input  logic        amb_accept,
  output logic [9:0]  lag_first,
  output logic [7:0]  num_lags,
  output logic [3:0]  search_shift,
  output logic [3:0]  amb_shift,
  output logic [9:0]  strobe_lead,
  output logic [9:0]  last_sample,
  output logic [10:0] first_sample,

  // Status
  input  logic        search_busy,
  input  logic        amb_busy,
  input  logic        candidates_valid,
  input  logic        result_valid,
  input  logic        recording,
  input  logic [3:0]  halves_done,
  input  logic        energy_clip,
  input  logic [2:0]  map_clip
);

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  logic [9:0] lag_first_reg;
  logic [7:0] num_lags_reg;
  logic [8:0] pre_reg;
  logic [3:0] shift_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      lag_first_reg <= '0;
      num_lags_reg  <= 8'd128;
      pre_reg       <= '0;
      shift_reg     <= '0;
    end else if (write) begin
      case (write_address)
        REG_LAG_FIRST: lag_first_reg <= write_value[9:0];
        REG_NUM_LAGS:  num_lags_reg  <= write_value[7:0];
        REG_PRE:       pre_reg       <= write_value[8:0];
        REG_SHIFT:     shift_reg     <= write_value[3:0];
        default: begin
        end
      endcase
    end
  end

  assign write_legal = (access_address == REG_LAG_FIRST) || (access_address == REG_NUM_LAGS)
                    || (access_address == REG_PRE) || (access_address == REG_SHIFT);

  // ------------------------------------------------------------------
  // Window limits, two register stages behind a write
  // ------------------------------------------------------------------

  logic signed [11:0] first_signed;
  logic signed [11:0] last_signed;
  logic signed [11:0] lead_signed;
  logic               written;
  logic               limits_ready;
  logic [9:0]         last_live;
  logic [9:0]         lead_live;
  logic [10:0]        first_live;
  logic               lags_live;
  logic [10:0]        span_live;
  logic               span_legal;

  assign first_signed = {{2{lag_first_reg[9]}}, lag_first_reg};
  assign last_signed  = first_signed + 12'(num_lags_reg) + 12'sd62;
  assign lead_signed  = 12'(pre_reg) - first_signed;

  // Reset values follow from LAG_FIRST 0, NUM_LAGS 128 and PRE 0
  always_ff @(posedge clk) begin
    if (rst) begin
      written      <= 1'b0;
      limits_ready <= 1'b0;
      last_live    <= 10'd190;
      lead_live    <= '0;
      first_live   <= '0;
      lags_live    <= 1'b1;
    end else begin
      written      <= write;
      limits_ready <= written;
      if (written) begin
        last_live  <= last_signed[11] ? 10'd0 : last_signed[9:0];
        lead_live  <= lead_signed[11] ? 10'd0 : lead_signed[9:0];
        first_live <= first_signed[10:0] - 11'(pre_reg);
        lags_live  <= (num_lags_reg != 8'd0) && (num_lags_reg <= 8'd128);
      end
    end
  end

  // The span is the last sample plus the lead ahead of the strobe, plus one
  assign span_live = {1'b0, last_live} + {1'b0, lead_live};

  always_ff @(posedge clk) begin
    if (rst) begin
      span_legal <= 1'b1;
    end else if (limits_ready) begin
      span_legal <= (span_live <= 11'd511) && lags_live;
    end
  end

  assign search_legal = span_legal;

  // ------------------------------------------------------------------
  // Copies
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (search_accept) begin
      lag_first    <= lag_first_reg;
      num_lags     <= num_lags_reg;
      search_shift <= shift_reg;
      strobe_lead  <= lead_live;
      last_sample  <= last_live;
      first_sample <= first_live;
    end
    if (amb_accept) begin
      amb_shift <= shift_reg;
    end
  end

  // ------------------------------------------------------------------
  // Clip flags of the current or last search
  // ------------------------------------------------------------------

  logic energy_clipped;
  logic map_clipped;

  always_ff @(posedge clk) begin
    if (rst || search_accept) begin
      energy_clipped <= 1'b0;
      map_clipped    <= 1'b0;
    end else begin
      energy_clipped <= energy_clipped || energy_clip;
      map_clipped    <= map_clipped || (|map_clip);
    end
  end

  // ------------------------------------------------------------------
  // Reads
  // ------------------------------------------------------------------

  logic [15:0] status;

  assign status = {4'd0, halves_done, 1'b0, map_clipped, energy_clipped, recording, result_valid,
                   candidates_valid, amb_busy, search_busy};

  always_comb begin
    read_legal = 1'b1;
    read_data  = '0;
    case (access_address)
      REG_ID:        read_data = 32'hC5E0_0000 | {20'd0, REVISION, 8'(ROWS)};
      REG_LAG_FIRST: read_data = {22'd0, lag_first_reg};
      REG_NUM_LAGS:  read_data = {24'd0, num_lags_reg};
      REG_PRE:       read_data = {23'd0, pre_reg};
      REG_SHIFT:     read_data = {28'd0, shift_reg};
      REG_STATUS:    read_data = {16'd0, status};
      default:       read_legal = 1'b0;
    endcase
  end

endmodule
