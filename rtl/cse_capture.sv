// ----------------------------------------------------------------------
// cse_capture.sv    Circular sample buffer with strobe acceptance
// ----------------------------------------------------------------------

module cse_capture
  import cse_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  // Sample port
  input  logic        smp_tvalid,
  output logic        smp_tready,
  input  logic [47:0] smp_tdata,
  input  logic        smp_hf_strobe,

  // Half-frame control
  input  logic        record_start,
  input  logic [9:0]  strobe_lead,
  input  logic [9:0]  last_sample,
  output logic        recording,
  output logic        frozen,
  output logic [8:0]  strobe_address,

  // Sample reads, three cycles from request to data
  input  logic        read_valid,
  input  logic [8:0]  read_address,
  output logic [47:0] read_sample
);

  // ------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------

  logic        beat_valid;
  logic [47:0] beat_data;
  logic        beat_strobe;

  always_ff @(posedge clk) begin
    smp_tready <= !(port_rst || rst);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= smp_tvalid && smp_tready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data   <= smp_tdata;
    beat_strobe <= smp_hf_strobe;
  end

  // ------------------------------------------------------------------
  // Recording and strobe acceptance
  // ------------------------------------------------------------------

  logic       strobe_seen;
  logic [9:0] recorded;
  logic [9:0] position;
  logic [8:0] write_pointer;
  logic       record_beat;
  logic       accept_strobe;
  logic       window_complete;

  assign record_beat     = recording && beat_valid;
  assign accept_strobe   = record_beat && !strobe_seen && beat_strobe && (recorded >= strobe_lead);
  assign window_complete = accept_strobe ? (last_sample == 10'd0)
                                         : (record_beat && strobe_seen && (position + 1'b1 == last_sample));

  always_ff @(posedge clk) begin
    if (rst) begin
      recording   <= 1'b0;
      strobe_seen <= 1'b0;
      frozen      <= 1'b0;
    end else begin
      frozen <= window_complete;
      if (record_start) begin
        recording   <= 1'b1;
        strobe_seen <= 1'b0;
      end else begin
        if (window_complete) begin
          recording <= 1'b0;
        end
        if (accept_strobe) begin
          strobe_seen <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recorded      <= '0;
      position      <= '0;
      write_pointer <= '0;
    end else if (record_start) begin
      recorded <= '0;
    end else if (record_beat) begin
      write_pointer <= write_pointer + 1'b1;
      if (accept_strobe) begin
        position <= '0;
      end else if (strobe_seen) begin
        position <= position + 1'b1;
      end else if (recorded != 10'h3FF) begin
        recorded <= recorded + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_strobe) begin
      strobe_address <= write_pointer;
    end
  end

  // ------------------------------------------------------------------
  // Macro ports, writes while recording and reads after the freeze
  // ------------------------------------------------------------------

  logic        sram_enable_low;
  logic        sram_enable_high;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_low;
  logic [63:0] sram_read_high;
  logic        read_issued;
  logic        read_pending;
  logic        read_bank;
  logic        read_pending_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_enable_low  <= 1'b0;
      sram_enable_high <= 1'b0;
      sram_write       <= 1'b0;
      read_issued      <= 1'b0;
      read_pending     <= 1'b0;
    end else begin
      sram_enable_low  <= record_beat ? !write_pointer[8] : (read_valid && !read_address[8]);
      sram_enable_high <= record_beat ? write_pointer[8] : (read_valid && read_address[8]);
      sram_write       <= record_beat;
      read_issued      <= read_valid && !record_beat;
      read_pending     <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (record_beat) begin
      sram_address    <= write_pointer[7:0];
      sram_write_data <= {16'd0, beat_data};
    end else if (read_valid) begin
      sram_address <= read_address[7:0];
      read_bank    <= read_address[8];
    end
  end

  always_ff @(posedge clk) begin
    read_pending_bank <= read_bank;
  end

  cse_sram_256x64 u_sram0 (
    .clk        (clk),
    .enable     (sram_enable_low),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_low)
  );

  cse_sram_256x64 u_sram1 (
    .clk        (clk),
    .enable     (sram_enable_high),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_high)
  );

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_sample <= read_pending_bank ? sram_read_high[47:0] : sram_read_low[47:0];
    end
  end

endmodule
