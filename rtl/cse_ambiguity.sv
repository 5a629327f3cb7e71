// ----------------------------------------------------------------------
// cse_ambiguity.sv    SSS and CRS check of the eight candidates
// ----------------------------------------------------------------------

module cse_ambiguity
  import cse_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // Offsets from the command, four to a beat
  input  logic                offset_valid,
  input  logic [2:0]          offset_beat,
  input  logic [63:0]         offset_data,

  // Start with the configuration of the last search
  input  logic                start,
  input  logic [3:0]          shift,
  input  logic [8:0]          strobe_address,
  input  logic [10:0]         first_sample,
  input  logic [9:0]          last_sample,

  // Capture reads, issued one cycle after the reference reads
  output logic                capture_valid,
  output logic [8:0]          capture_address,
  input  logic [47:0]         capture_sample,

  // Ambiguity macro reads
  output logic                reference_valid,
  output logic [5:0]          reference_tap,
  output logic [4:0]          reference_sequence,
  input  logic [7:0]          reference,

  output logic                done,
  input  logic [2:0]          result_index,
  output logic [34:0]         result_beat
);

  localparam int LEAD  = 4;
  localparam int PAIRS = SEQUENCES / 2;

  // ------------------------------------------------------------------
  // Offsets
  // ------------------------------------------------------------------

  logic [15:0] offset [SEQUENCES];

  always_ff @(posedge clk) begin
    if (offset_valid) begin
      for (int m = 0; m < 4; m++) begin
        offset[4*offset_beat + m] <= offset_data[16*m +: 16];
      end
    end
  end

  // ------------------------------------------------------------------
  // Sequence control, 64 taps of one sequence after another
  // ------------------------------------------------------------------

  logic       running;
  logic [4:0] sequence_index;
  logic [5:0] tap;
  logic [8:0] sequence_base;
  logic       sequence_valid;

  // Window of the next sequence, checked against the samples that the last
  // search recorded
  logic [4:0]         next_index;
  logic signed [17:0] next_offset;
  logic signed [17:0] next_end;
  logic signed [17:0] window_first;
  logic signed [17:0] window_last;
  logic               next_valid;

  assign next_index   = running ? sequence_index + 1'b1 : 5'd0;
  assign next_offset  = {{2{offset[next_index][15]}}, offset[next_index]};
  assign next_end     = next_offset + 18'sd63;
  assign window_first = {{7{first_sample[10]}}, first_sample};
  assign window_last  = {8'd0, last_sample};
  assign next_valid   = (next_offset >= window_first) && (next_end <= window_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      running        <= 1'b0;
      sequence_index <= '0;
      tap            <= '0;
    end else if (start) begin
      running        <= 1'b1;
      sequence_index <= '0;
      tap            <= '0;
    end else if (running) begin
      tap <= tap + 1'b1;
      if (tap == 6'd63) begin
        sequence_index <= sequence_index + 1'b1;
        if (sequence_index == 5'(SEQUENCES - 1)) begin
          running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start || (running && (tap == 6'd63))) begin
      sequence_base  <= strobe_address + next_offset[8:0];
      sequence_valid <= next_valid;
    end
  end

  assign reference_valid    = running;
  assign reference_tap      = tap;
  assign reference_sequence = sequence_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    capture_address <= sequence_base + 9'(tap);
  end

  // ------------------------------------------------------------------
  // Tap flags delayed to the data
  // ------------------------------------------------------------------

  logic [LEAD:1] lead_first;
  logic [LEAD:1] lead_last;
  logic [5:0]    lead_info [1:LEAD];

  always_ff @(posedge clk) begin
    if (rst) begin
      lead_first <= '0;
      lead_last  <= '0;
    end else begin
      lead_first <= {lead_first[LEAD-1:1], running && (tap == 6'd0)};
      lead_last  <= {lead_last[LEAD-1:1], running && (tap == 6'd63)};
    end
  end

  always_ff @(posedge clk) begin
    lead_info[1] <= {sequence_index, sequence_valid};
    for (int s = 2; s <= LEAD; s++) begin
      lead_info[s] <= lead_info[s-1];
    end
  end

  // ------------------------------------------------------------------
  // One MAC cell per antenna
  // ------------------------------------------------------------------

  logic [ACC_BITS-1:0] hold_i [COLS];
  logic [ACC_BITS-1:0] hold_q [COLS];

  for (genvar a = 0; a < COLS; a++) begin : g_antenna
    logic [11:0] sample_unused;
    logic [7:0]  reference_unused;
    logic        first_unused;
    logic        last_unused;

    cse_mac u_mac (
      .clk           (clk),
      .rst           (rst),
      .sample_in     (capture_sample[12*a +: 12]),
      .reference_in  (reference),
      .first_in      (lead_first[LEAD]),
      .last_in       (lead_last[LEAD]),
      .sample_out    (sample_unused),
      .reference_out (reference_unused),
      .first_out     (first_unused),
      .last_out      (last_unused),
      .hold_i        (hold_i[a]),
      .hold_q        (hold_q[a])
    );
  end

  // ------------------------------------------------------------------
  // Unload the four antennas while the next sequence runs
  // ------------------------------------------------------------------

  logic [2:0] held;
  logic [5:0] held_info;
  logic       unload_active;
  logic [1:0] unload_antenna;
  logic [5:0] unload_info;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      held <= {held[1:0], lead_last[LEAD]};
    end
  end

  always_ff @(posedge clk) begin
    if (lead_last[LEAD]) begin
      held_info <= lead_info[LEAD];
    end
    if (held[2]) begin
      unload_info <= held_info;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unload_active  <= 1'b0;
      unload_antenna <= '0;
    end else if (held[2]) begin
      unload_active  <= 1'b1;
      unload_antenna <= '0;
    end else if (unload_active) begin
      unload_active  <= (unload_antenna != 2'd3);
      unload_antenna <= unload_antenna + 1'b1;
    end
  end

  logic                energy_in_valid;
  logic [ACC_BITS-1:0] energy_in_i;
  logic [ACC_BITS-1:0] energy_in_q;
  logic [6:0]          energy_in_side;

  always_ff @(posedge clk) begin
    if (rst) begin
      energy_in_valid <= 1'b0;
    end else begin
      energy_in_valid <= unload_active;
    end
  end

  // Side band: pair, first and last energy of the pair, sequence valid
  always_ff @(posedge clk) begin
    energy_in_i    <= hold_i[unload_antenna];
    energy_in_q    <= hold_q[unload_antenna];
    energy_in_side <= {unload_info[5:2],
                       !unload_info[1] && (unload_antenna == 2'd0),
                       unload_info[1] && (unload_antenna == 2'd3),
                       unload_info[0]};
  end

  logic              energy_valid;
  logic [ENERGY-1:0] energy;
  logic [6:0]        energy_side;
  logic              early_unused;
  logic [6:0]        early_side_unused;
  logic              clipped_unused;

  cse_energy #(
    .SIDE (7)
  ) u_energy (
    .clk         (clk),
    .rst         (rst),
    .shift       (shift),
    .in_valid    (energy_in_valid),
    .in_i        (energy_in_i),
    .in_q        (energy_in_q),
    .in_side     (energy_in_side),
    .early_valid (early_unused),
    .early_side  (early_side_unused),
    .out_valid   (energy_valid),
    .out_energy  (energy),
    .out_side    (energy_side),
    .clipped     (clipped_unused)
  );

  // ------------------------------------------------------------------
  // Pair metrics, saturating sums of eight energies
  // ------------------------------------------------------------------

  logic [3:0]        pair;
  logic              pair_first;
  logic              pair_last;
  logic              pair_valid;
  logic [ENERGY-1:0] masked;
  logic [ENERGY-1:0] running_sum;
  logic              running_invalid;
  logic [ENERGY:0]   total;
  logic [ENERGY-1:0] saturated;

  assign {pair, pair_first, pair_last, pair_valid} = energy_side;
  assign masked    = pair_valid ? energy : '0;
  assign total     = {1'b0, pair_first ? {ENERGY{1'b0}} : running_sum} + {1'b0, masked};
  assign saturated = total[ENERGY] ? {ENERGY{1'b1}} : total[ENERGY-1:0];

  logic [ENERGY-1:0] metric  [PAIRS];
  logic [PAIRS-1:0]  invalid;

  always_ff @(posedge clk) begin
    if (energy_valid) begin
      running_sum     <= saturated;
      running_invalid <= (pair_first ? 1'b0 : running_invalid) || !pair_valid;
      if (pair_last) begin
        metric[pair]  <= saturated;
        invalid[pair] <= running_invalid || !pair_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= energy_valid && pair_last && (pair == 4'(PAIRS - 1));
    end
  end

  // ------------------------------------------------------------------
  // Result beat of one candidate
  // ------------------------------------------------------------------

  logic [ENERGY-1:0] metric0;
  logic [ENERGY-1:0] metric1;

  assign metric0     = metric[{result_index, 1'b0}];
  assign metric1     = metric[{result_index, 1'b1}];
  assign result_beat = {invalid[{result_index, 1'b1}], invalid[{result_index, 1'b0}],
                        (metric1 > metric0), metric1, metric0};

endmodule
