// ----------------------------------------------------------------------
// cse_ref_store.sv    PSS and ambiguity reference macros
// ----------------------------------------------------------------------

module cse_ref_store
  import cse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Reference loads, four beats a word
  input  logic                  load_valid,
  input  logic [63:0]           load_data,
  input  logic                  load_commit,
  input  logic [1:0]            load_macro,
  input  logic [5:0]            load_address,

  // PSS taps, four cycles from request to slice
  input  logic                  pss_valid,
  input  logic [1:0]            pss_root,
  input  logic [5:0]            pss_tap,
  input  logic [GROUP_BITS-1:0] pss_group,
  output logic [8*ROWS-1:0]     pss_reference,

  // Ambiguity taps, four cycles from request to reference
  input  logic                  amb_valid,
  input  logic [5:0]            amb_tap,
  input  logic [4:0]            amb_sequence,
  output logic [7:0]            amb_reference
);

  localparam int AMB = 3;

  // ------------------------------------------------------------------
  // Word assembly, least significant beat first
  // ------------------------------------------------------------------

  logic [255:0] write_data;

  always_ff @(posedge clk) begin
    if (load_valid) begin
      write_data <= {load_data, write_data[255:64]};
    end
  end

  // ------------------------------------------------------------------
  // Macro ports, PSS macros and the ambiguity macro addressed apart
  // ------------------------------------------------------------------

  logic [3:0]   sram_enable;
  logic [3:0]   sram_write;
  logic [5:0]   pss_address;
  logic [5:0]   amb_address;
  logic [255:0] sram_read_data [4];
  logic [3:0]   read_issued;
  logic [3:0]   read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_enable  <= '0;
      sram_write   <= '0;
      read_issued  <= '0;
      read_pending <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        sram_write[m]  <= load_commit && (load_macro == 2'(m));
        read_issued[m] <= (m == AMB) ? amb_valid : (pss_valid && (pss_root == 2'(m)));
        sram_enable[m] <= (load_commit && (load_macro == 2'(m)))
                        || ((m == AMB) ? amb_valid : (pss_valid && (pss_root == 2'(m))));
      end
      read_pending <= read_issued & ~sram_write;
    end
  end

  always_ff @(posedge clk) begin
    if (load_commit && (load_macro != 2'(AMB))) begin
      pss_address <= load_address;
    end else if (pss_valid) begin
      pss_address <= pss_tap;
    end
    if (load_commit && (load_macro == 2'(AMB))) begin
      amb_address <= load_address;
    end else if (amb_valid) begin
      amb_address <= amb_tap;
    end
  end

  cse_sram_64x256 u_sram_root0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (pss_address),
    .write_data (write_data),
    .read_data  (sram_read_data[0])
  );

  cse_sram_64x256 u_sram_root1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (pss_address),
    .write_data (write_data),
    .read_data  (sram_read_data[1])
  );

  cse_sram_64x256 u_sram_root2 (
    .clk        (clk),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .address    (pss_address),
    .write_data (write_data),
    .read_data  (sram_read_data[2])
  );

  cse_sram_64x256 u_sram_amb (
    .clk        (clk),
    .enable     (sram_enable[3]),
    .write      (sram_write[3]),
    .address    (amb_address),
    .write_data (write_data),
    .read_data  (sram_read_data[3])
  );

  // ------------------------------------------------------------------
  // Read word, then the slice of the group or sequence
  // ------------------------------------------------------------------

  logic [255:0]          read_word;
  logic                  word_valid;
  logic [GROUP_BITS-1:0] group_pipe [1:3];
  logic [4:0]            sequence_pipe [1:3];

  always_ff @(posedge clk) begin
    group_pipe[1]    <= pss_group;
    sequence_pipe[1] <= amb_sequence;
    for (int s = 2; s <= 3; s++) begin
      group_pipe[s]    <= group_pipe[s-1];
      sequence_pipe[s] <= sequence_pipe[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= |read_pending;
    end
  end

  // Only the macro that was read drives the word, so the select is an
  // AND-OR. Split by channel, the low slice takes root 0's or root 1's
  // group slice and the high slice root 2's, or the ambiguity byte on its
  // low eight bits; the slice of the channel that was not read is zero.
  // The selects are registers when the macro is read.
  always_ff @(posedge clk) begin
    if (|read_pending) begin
      if (REF_READ_SPLIT) begin
        read_word[8*ROWS-1:0]   <= ({8*ROWS{read_pending[0]}} & sram_read_data[0][group_pipe[2]*8*ROWS +: 8*ROWS])
                                 | ({8*ROWS{read_pending[1]}} & sram_read_data[1][group_pipe[2]*8*ROWS +: 8*ROWS]);
        read_word[255 -: 8*ROWS] <= ({8*ROWS{read_pending[2]}} & sram_read_data[2][group_pipe[2]*8*ROWS +: 8*ROWS])
                                 | {{(8*ROWS-8){1'b0}}, {8{read_pending[3]}} & sram_read_data[3][sequence_pipe[2]*8 +: 8]};
      end else begin
        read_word <= ({256{read_pending[0]}} & sram_read_data[0])
                   | ({256{read_pending[1]}} & sram_read_data[1])
                   | ({256{read_pending[2]}} & sram_read_data[2])
                   | ({256{read_pending[3]}} & sram_read_data[3]);
      end
    end
  end

  // Split by channel, the two slices are joined here; after a read of the
  // other kind an output holds a value that no reader takes
  always_ff @(posedge clk) begin
    if (word_valid) begin
      if (REF_READ_SPLIT) begin
        pss_reference <= read_word[8*ROWS-1:0] | read_word[255 -: 8*ROWS];
        amb_reference <= read_word[7:0] | read_word[256-8*ROWS +: 8];
      end else begin
        pss_reference <= read_word[group_pipe[3]*8*ROWS +: 8*ROWS];
        amb_reference <= read_word[sequence_pipe[3]*8 +: 8];
      end
    end
  end

endmodule
