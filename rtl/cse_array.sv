// ----------------------------------------------------------------------
// cse_array.sv    Correlator array of ROWS by four MAC cells
// ----------------------------------------------------------------------

module cse_array
  import cse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Tap control, issued with the memory reads four cycles ahead of the data
  input  logic                  tap_valid,
  input  logic                  tap_first,
  input  logic                  tap_last,
  input  logic [1:0]            pass_root,
  input  logic [7:0]            pass_word,
  input  logic [GROUP_BITS-1:0] pass_group,
  input  logic                  pass_zero,
  input  logic                  pass_forward,
  input  logic                  pass_final,

  // Tap data at the array edge
  input  logic [47:0]           sample,
  input  logic [8*ROWS-1:0]     reference,

  // One result a cycle in diagonal order
  output logic                  result_valid,
  output logic [ACC_BITS-1:0]   result_i,
  output logic [ACC_BITS-1:0]   result_q,
  output logic [1:0]            result_root,
  output logic [7:0]            result_word,
  output logic [GROUP_BITS-1:0] result_group,
  output logic [ROW_BITS-1:0]   result_row,
  output logic                  result_first,
  output logic                  result_last,
  output logic                  result_final,
  output logic                  result_zero,
  output logic                  result_forward
);

  localparam int LEAD = 4;
  localparam int INFO = 2 + 8 + GROUP_BITS + 3;

  // ------------------------------------------------------------------
  // Control delay to the array edge
  // ------------------------------------------------------------------

  logic [LEAD:1] lead_first;
  logic [LEAD:1] lead_last;
  logic [INFO-1:0] lead_info [1:LEAD];

  always_ff @(posedge clk) begin
    if (rst) begin
      lead_first <= '0;
      lead_last  <= '0;
    end else begin
      lead_first <= {lead_first[LEAD-1:1], tap_valid && tap_first};
      lead_last  <= {lead_last[LEAD-1:1], tap_valid && tap_last};
    end
  end

  always_ff @(posedge clk) begin
    lead_info[1] <= {pass_root, pass_word, pass_group, pass_zero, pass_forward, pass_final};
    for (int s = 2; s <= LEAD; s++) begin
      lead_info[s] <= lead_info[s-1];
    end
  end

  logic            edge_first;
  logic            edge_last;
  logic [INFO-1:0] edge_info;

  assign edge_first = lead_first[LEAD];
  assign edge_last  = lead_last[LEAD];
  assign edge_info  = lead_info[LEAD];

  // ------------------------------------------------------------------
  // Edge skew, antenna a by a cycles and row h by h cycles
  // ------------------------------------------------------------------

  logic [11:0] column_sample [COLS];
  logic [7:0]  row_reference [ROWS];
  logic        row_first     [ROWS];
  logic        row_last      [ROWS];

  for (genvar a = 0; a < COLS; a++) begin : g_sample_skew
    if (a == 0) begin : g_direct
      assign column_sample[a] = sample[11:0];
    end else begin : g_delay
      logic [11:0] stage [a];
      always_ff @(posedge clk) begin
        stage[0] <= sample[12*a +: 12];
        for (int s = 1; s < a; s++) begin
          stage[s] <= stage[s-1];
        end
      end
      assign column_sample[a] = stage[a-1];
    end
  end

  for (genvar h = 0; h < ROWS; h++) begin : g_reference_skew
    if (h == 0) begin : g_direct
      assign row_reference[h] = reference[7:0];
      assign row_first[h]     = edge_first;
      assign row_last[h]      = edge_last;
    end else begin : g_delay
      logic [7:0] stage       [h];
      logic       stage_first [h];
      logic       stage_last  [h];
      always_ff @(posedge clk) begin
        stage[0] <= reference[8*h +: 8];
        for (int s = 1; s < h; s++) begin
          stage[s] <= stage[s-1];
        end
      end
      always_ff @(posedge clk) begin
        if (rst) begin
          for (int s = 0; s < h; s++) begin
            stage_first[s] <= 1'b0;
            stage_last[s]  <= 1'b0;
          end
        end else begin
          stage_first[0] <= edge_first;
          stage_last[0]  <= edge_last;
          for (int s = 1; s < h; s++) begin
            stage_first[s] <= stage_first[s-1];
            stage_last[s]  <= stage_last[s-1];
          end
        end
      end
      assign row_reference[h] = stage[h-1];
      assign row_first[h]     = stage_first[h-1];
      assign row_last[h]      = stage_last[h-1];
    end
  end

  // ------------------------------------------------------------------
  // Cells, samples down the columns and references along the rows
  // ------------------------------------------------------------------

  logic [11:0]         link_sample    [ROWS][COLS];
  logic [7:0]          link_reference [ROWS][COLS];
  logic                link_first     [ROWS][COLS];
  logic                link_last      [ROWS][COLS];
  logic [ACC_BITS-1:0] hold_i         [ROWS][COLS];
  logic [ACC_BITS-1:0] hold_q         [ROWS][COLS];

  for (genvar h = 0; h < ROWS; h++) begin : g_row
    for (genvar a = 0; a < COLS; a++) begin : g_column
      logic [11:0] cell_sample;
      logic [7:0]  cell_reference;
      logic        cell_first;
      logic        cell_last;

      if (h == 0) begin : g_top
        assign cell_sample = column_sample[a];
      end else begin : g_below
        assign cell_sample = link_sample[h-1][a];
      end

      if (a == 0) begin : g_left
        assign cell_reference = row_reference[h];
        assign cell_first     = row_first[h];
        assign cell_last      = row_last[h];
      end else begin : g_right
        assign cell_reference = link_reference[h][a-1];
        assign cell_first     = link_first[h][a-1];
        assign cell_last      = link_last[h][a-1];
      end

      cse_mac u_mac (
        .clk           (clk),
        .rst           (rst),
        .sample_in     (cell_sample),
        .reference_in  (cell_reference),
        .first_in      (cell_first),
        .last_in       (cell_last),
        .sample_out    (link_sample[h][a]),
        .reference_out (link_reference[h][a]),
        .first_out     (link_first[h][a]),
        .last_out      (link_last[h][a]),
        .hold_i        (hold_i[h][a]),
        .hold_q        (hold_q[h][a])
      );
    end
  end

  // ------------------------------------------------------------------
  // Unload order, by diagonal h + a and then by antenna
  // ------------------------------------------------------------------

  function automatic int diagonal_row(int index);
    int count;
    count = 0;
    for (int d = 0; d < ROWS + COLS - 1; d++) begin
      for (int a = 0; a < COLS; a++) begin
        if ((d - a >= 0) && (d - a < ROWS)) begin
          if (count == index) begin
            return d - a;
          end
          count++;
        end
      end
    end
    return 0;
  endfunction

  function automatic int diagonal_column(int index);
    int count;
    count = 0;
    for (int d = 0; d < ROWS + COLS - 1; d++) begin
      for (int a = 0; a < COLS; a++) begin
        if ((d - a >= 0) && (d - a < ROWS)) begin
          if (count == index) begin
            return a;
          end
          count++;
        end
      end
    end
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // Unload control
  // ------------------------------------------------------------------

  // Cell (h, a) holds its sum 66 + h + a cycles after tap 0 reaches the
  // edge. Result i of the diagonal order is never on a diagonal above i,
  // so unloading starts 66 cycles after tap 0 and takes one a cycle.
  logic            last_seen;
  logic            unload_start;
  logic [INFO-1:0] info_pass;
  logic [INFO-1:0] info_unload;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_seen    <= 1'b0;
      unload_start <= 1'b0;
    end else begin
      last_seen    <= edge_last;
      unload_start <= last_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_last) begin
      info_pass <= edge_info;
    end
    if (unload_start) begin
      info_unload <= info_pass;
    end
  end

  logic                  unload_active;
  logic [INDEX_BITS-1:0] unload_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      unload_active <= 1'b0;
      unload_index  <= '0;
    end else if (unload_start) begin
      unload_active <= 1'b1;
      unload_index  <= '0;
    end else if (unload_active) begin
      unload_active <= (unload_index != INDEX_BITS'(RESULTS - 1));
      unload_index  <= unload_index + 1'b1;
    end
  end

  logic [ROW_BITS-1:0] select_row;
  logic [1:0]          select_column;

  always_comb begin
    select_row    = '0;
    select_column = '0;
    for (int i = 0; i < RESULTS; i++) begin
      if (unload_index == INDEX_BITS'(i)) begin
        select_row    = ROW_BITS'(diagonal_row(i));
        select_column = 2'(diagonal_column(i));
      end
    end
  end

  // ------------------------------------------------------------------
  // Unload stage 1, one row of a column
  // ------------------------------------------------------------------

  logic [ACC_BITS-1:0]   column_i [COLS];
  logic [ACC_BITS-1:0]   column_q [COLS];
  logic                  pick_valid;
  logic [1:0]            pick_column;
  logic [ROW_BITS-1:0]   pick_row;
  logic                  pick_first;
  logic                  pick_last;
  logic [INFO-1:0]       pick_info;

  for (genvar a = 0; a < COLS; a++) begin : g_pick
    always_ff @(posedge clk) begin
      if (unload_active && (select_column == 2'(a))) begin
        column_i[a] <= hold_i[select_row][a];
        column_q[a] <= hold_q[select_row][a];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= unload_active;
    end
  end

  always_ff @(posedge clk) begin
    pick_column <= select_column;
    pick_row    <= select_row;
    pick_first  <= (unload_index == '0);
    pick_last   <= (unload_index == INDEX_BITS'(RESULTS - 1));
    pick_info   <= info_unload;
  end

  // ------------------------------------------------------------------
  // Unload stage 2, one column
  // ------------------------------------------------------------------

  logic [INFO-1:0] result_info;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_i     <= column_i[pick_column];
    result_q     <= column_q[pick_column];
    result_row   <= pick_row;
    result_first <= pick_first;
    result_last  <= pick_last;
    result_info  <= pick_info;
  end

  assign {result_root, result_word, result_group, result_zero, result_forward, result_final} = result_info;

endmodule
