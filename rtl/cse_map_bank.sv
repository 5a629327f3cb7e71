// ----------------------------------------------------------------------
// cse_map_bank.sv    Energy map of one root with saturating update
// ----------------------------------------------------------------------

module cse_map_bank
  import cse_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                  clk,
  input  logic                  rst,

  // Word read for a pass, four cycles ahead of its first energy
  input  logic                  request_valid,
  input  logic [1:0]            request_root,
  input  logic                  request_forward,
  input  logic [7:0]            request_word,

  // Energy stream with its pass fields
  input  logic                  energy_valid,
  input  logic [ENERGY-1:0]     energy,
  input  logic [1:0]            energy_root,
  input  logic [7:0]            energy_word,
  input  logic [GROUP_BITS-1:0] energy_group,
  input  logic [ROW_BITS-1:0]   energy_row,
  input  logic                  energy_first,
  input  logic                  energy_last,
  input  logic                  energy_final,
  input  logic                  energy_zero,
  input  logic                  energy_forward,

  // Streaming for the sort
  input  logic                  sort_mode,
  input  logic                  sort_read,
  input  logic [7:0]            sort_word,
  input  logic                  sort_load,
  input  logic                  sort_shift,
  output logic [ENERGY-1:0]     sort_bin,

  output logic                  final_write,

  // An add of the last cycle saturated
  output logic                  clipped
);

  // ------------------------------------------------------------------
  // Broadcast registers beside the adders
  // ------------------------------------------------------------------

  logic [FIELDS-1:0] pass_fields;
  logic [3:0]        field_base;
  logic [3:0]        field_index;
  logic              energy_here;

  // Group g covers bins g*ROWS to g*ROWS+ROWS-1 of a 16-field word
  assign field_base  = 4'((energy_group * ROWS) % FIELDS);
  assign field_index = field_base + 4'(energy_row);
  assign energy_here = energy_valid && (energy_root == 2'(BANK));

  always_comb begin
    pass_fields = '0;
    for (int f = 0; f < FIELDS; f++) begin
      if ((f >= int'(field_base)) && (f < int'(field_base) + ROWS)) begin
        pass_fields[f] = 1'b1;
      end
    end
  end

  logic              add_valid;
  logic              add_last;
  logic              add_final;
  logic [ENERGY-1:0] add_energy;
  logic [7:0]        add_word;
  logic [FIELDS-1:0] add_enable;
  logic [FIELDS-1:0] select_read;
  logic [FIELDS-1:0] select_self;

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
      add_last  <= 1'b0;
      add_final <= 1'b0;
    end else begin
      add_valid <= energy_here;
      add_last  <= energy_here && energy_last;
      add_final <= energy_here && energy_last && energy_final;
    end
  end

  // At the first energy of a pass each field starts from the word read, or
  // from the write-data register when the previous pass wrote the same word
  // after this word was read. On the first half-frame only the fields of
  // the pass start from zero, so the groups that share the word are kept.
  always_ff @(posedge clk) begin
    if (energy_here) begin
      add_energy <= energy;
      add_word   <= energy_word;
      for (int f = 0; f < FIELDS; f++) begin
        add_enable[f] <= (4'(f) == field_index);
        if (!energy_first) begin
          select_read[f] <= 1'b0;
          select_self[f] <= 1'b1;
        end else if (energy_zero && pass_fields[f]) begin
          select_read[f] <= 1'b0;
          select_self[f] <= 1'b0;
        end else begin
          select_read[f] <= !energy_forward;
          select_self[f] <= energy_forward;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Read data, registered at the macro and again beside the adders
  // ------------------------------------------------------------------

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [255:0] sram_read_data;
  logic         read_pending;
  logic         read_arrived;
  logic [255:0] read_stage;
  logic [255:0] read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_arrived <= 1'b0;
    end else begin
      read_pending <= sram_enable && !sram_write;
      read_arrived <= read_pending && !sort_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_stage <= sram_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_arrived || sort_load) begin
      read_data <= read_stage;
    end else if (sort_shift) begin
      read_data <= {{ENERGY{1'b0}}, read_data[255:ENERGY]};
    end
  end

  assign sort_bin = read_data[ENERGY-1:0];

  // ------------------------------------------------------------------
  // Update loop, one saturating add per field a cycle
  // ------------------------------------------------------------------

  logic [255:0]      write_data;
  logic [FIELDS-1:0] saturated;

  // The upper byte is added for both carries and selected by the lower
  // byte's carry, which keeps this loop within one cycle
  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    logic [ENERGY-1:0] base;
    logic [ENERGY-1:0] addend;
    logic [8:0]        low_sum;
    logic [8:0]        high_sum;
    logic [8:0]        high_carry_sum;
    logic [ENERGY:0]   total;

    assign base           = ({ENERGY{select_read[f]}} & read_data[f*ENERGY +: ENERGY])
                          | ({ENERGY{select_self[f]}} & write_data[f*ENERGY +: ENERGY]);
    assign addend         = {ENERGY{add_enable[f]}} & add_energy;
    assign low_sum        = {1'b0, base[7:0]} + {1'b0, addend[7:0]};
    assign high_sum       = {1'b0, base[15:8]} + {1'b0, addend[15:8]};
    assign high_carry_sum = {1'b0, base[15:8]} + {1'b0, addend[15:8]} + 9'd1;
    assign total          = {low_sum[8] ? high_carry_sum : high_sum, low_sum[7:0]};
    assign saturated[f]   = add_enable[f] && total[ENERGY];

    always_ff @(posedge clk) begin
      if (add_valid) begin
        write_data[f*ENERGY +: ENERGY] <= total[ENERGY] ? {ENERGY{1'b1}} : total[ENERGY-1:0];
      end
    end
  end

  // The saturations leave the loop through registers, two fields to each,
  // so that the check hangs one gate on the adders' carries. They load
  // with the sums, so they share the sums' clock gate. Only the field
  // that adds may carry; the others hold words that may never have been
  // written.
  logic [FIELDS/2-1:0] saturated_pair;
  logic                added;

  always_ff @(posedge clk) begin
    if (add_valid) begin
      for (int p = 0; p < FIELDS / 2; p++) begin
        saturated_pair[p] <= saturated[2*p] || saturated[2*p+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      added <= 1'b0;
    end else begin
      added <= add_valid;
    end
  end

  assign clipped = added && (|saturated_pair);

  // ------------------------------------------------------------------
  // Macro port, one read and one write a pass
  // ------------------------------------------------------------------

  logic read_here;

  assign read_here = request_valid && (request_root == 2'(BANK)) && !request_forward;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
      final_write <= 1'b0;
    end else begin
      sram_enable <= add_last || read_here || sort_read;
      sram_write  <= add_last;
      final_write <= add_final;
    end
  end

  always_ff @(posedge clk) begin
    if (add_last) begin
      sram_address <= add_word;
    end else if (read_here) begin
      sram_address <= request_word;
    end else if (sort_read) begin
      sram_address <= sort_word;
    end
  end

  cse_sram_256x256 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_data),
    .read_data  (sram_read_data)
  );

endmodule
