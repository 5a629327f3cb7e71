// ----------------------------------------------------------------------
// cse_pkt_fab_tx.sv    Fabric report port and output framing
// ----------------------------------------------------------------------

module cse_pkt_fab_tx
  import cse_pkg::*;
(
  input  logic        clk,
  input  logic        fab_reset,
  input  logic        core_reset,
  input  logic        read_block,

  // Fabric port
  output logic        pkt_out_tvalid,
  input  logic        pkt_out_tready,
  output logic        pkt_out_tlast,
  output logic [63:0] pkt_out_tdata,

  // FIFO read side
  input  logic        fifo_empty,
  input  logic [64:0] fifo_rd_data,
  output logic        fifo_rd_en
);

  localparam logic [63:0] ABORT_BEAT = {OP_ABORT, 56'd0};

  logic free;
  logic handover;
  logic held;
  logic out_open;
  logic out_open_next;
  logic abort;
  logic abort_next;
  logic send_abort;
  logic send_beat;
  logic both_reset;
  logic core_reset_q;
  logic fab_cut;
  logic core_cut;

  // The output register loads straight from pkt_out_tready
  assign free       = !pkt_out_tvalid | pkt_out_tready;
  assign handover   = pkt_out_tvalid & pkt_out_tready;
  assign held       = pkt_out_tvalid & !pkt_out_tready;
  assign both_reset = fab_reset & core_reset;

  // ----------------------------------------------------------------------
  // Framing flags
  // ----------------------------------------------------------------------

  assign out_open_next = handover ? !pkt_out_tlast : out_open;

  // A fabric reset drops the beat on the port, so only the beats handed
  // over count. Its cut is taken from the level, because the reset is
  // asserted asynchronously and two flops can see its first edge at
  // different clock edges. A core reset leaves that beat until it is
  // accepted, and the ABORT follows it unless the beat is a whole one-beat
  // packet.
  assign fab_cut  = fab_reset & out_open_next;
  assign core_cut = core_reset & !core_reset_q & (out_open_next | (held & !pkt_out_tlast));

  assign send_abort = abort & free & !fab_reset;
  assign send_beat  = !abort & free & !read_block & !fifo_empty;
  assign fifo_rd_en = send_beat;

  assign abort_next = (abort & !send_abort) | fab_cut | core_cut;

  always_ff @(posedge clk) begin
    core_reset_q <= core_reset;
  end

  always_ff @(posedge clk) begin
    if (both_reset) begin
      out_open <= 1'b0;
      abort    <= 1'b0;
    end else begin
      out_open <= out_open_next;
      abort    <= abort_next;
    end
  end

  // ----------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (fab_reset) begin
      pkt_out_tvalid <= 1'b0;
    end else if (free) begin
      pkt_out_tvalid <= send_abort | send_beat;
    end
  end

  // Zero while idle, so that the port never shows an unwritten word
  always_ff @(posedge clk) begin
    if (free) begin
      pkt_out_tlast <= send_abort | (send_beat & fifo_rd_data[64]);
      pkt_out_tdata <= send_abort ? ABORT_BEAT : (send_beat ? fifo_rd_data[63:0] : '0);
    end
  end

endmodule
