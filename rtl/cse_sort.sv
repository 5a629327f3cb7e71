// ----------------------------------------------------------------------
// cse_sort.sv    Doppler combining and top-eight candidate list
// ----------------------------------------------------------------------

module cse_sort
  import cse_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic [7:0]        lags,

  // Map streaming, shared by the three banks
  output logic              bank_read,
  output logic [7:0]        bank_word,
  output logic              bank_load,
  output logic              bank_shift,
  input  logic [ENERGY-1:0] bin_root0,
  input  logic [ENERGY-1:0] bin_root1,
  input  logic [ENERGY-1:0] bin_root2,

  output logic              done,

  input  logic [2:0]        candidate_index,
  output logic [31:0]       candidate_beat
);

  localparam int LIST = 8;
  localparam int STEPS = BINS + 1;

  // ------------------------------------------------------------------
  // Step control, a bin of all roots every three cycles
  // ------------------------------------------------------------------

  // Each lag pushes bins 0 to 31 and then a zero, so that D(l, 31) has no
  // upper neighbour. Bank reads for the second word and the next lag are
  // issued early enough to land in the banks' stage register before use.
  typedef enum logic [1:0] {
    IDLE,
    PRIME,
    RUN,
    FLUSH
  } state_t;

  state_t     state;
  logic [6:0] lag;
  logic [5:0] step;
  logic [1:0] phase;
  logic [2:0] wait_count;

  logic       push;
  logic       last_lag;
  logic [6:0] final_lag;

  assign push     = (state == RUN) && (phase == 2'd0);
  assign last_lag = (lag == final_lag);

  always_ff @(posedge clk) begin
    if (start) begin
      final_lag <= 7'(lags - 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      lag        <= '0;
      step       <= '0;
      phase      <= '0;
      wait_count <= '0;
      done       <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state      <= PRIME;
            lag        <= '0;
            step       <= '0;
            phase      <= '0;
            wait_count <= '0;
          end
        end
        PRIME: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 3'd4) begin
            state <= RUN;
          end
        end
        RUN: begin
          phase <= (phase == 2'd2) ? 2'd0 : phase + 1'b1;
          if (phase == 2'd2) begin
            if (step == 6'(STEPS - 1)) begin
              step <= '0;
              lag  <= lag + 1'b1;
              if (last_lag) begin
                state <= FLUSH;
              end
            end else begin
              step <= step + 1'b1;
            end
          end
        end
        FLUSH: begin
          phase <= (phase == 2'd2) ? 2'd0 : phase + 1'b1;
          if (phase == 2'd1) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Bank commands
  always_comb begin
    bank_read  = 1'b0;
    bank_word  = {lag, 1'b1};
    bank_load  = 1'b0;
    bank_shift = 1'b0;
    if ((state == PRIME) && (wait_count == 3'd0)) begin
      bank_read = 1'b1;
      bank_word = 8'd0;
    end
    if ((state == PRIME) && (wait_count == 3'd3)) begin
      bank_load = 1'b1;
    end
    if (push && (step == 6'd0)) begin
      bank_read = 1'b1;
      bank_word = {lag, 1'b1};
    end
    if (push && (step == 6'd16) && !last_lag) begin
      bank_read = 1'b1;
      bank_word = {lag + 1'b1, 1'b0};
    end
    if (push && ((step == 6'd15) || (step == 6'd31))) begin
      bank_load = 1'b1;
    end else if (push && (step < 6'd32)) begin
      bank_shift = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Neighbour windows and combined energies
  // ------------------------------------------------------------------

  logic [ENERGY-1:0] bin_value [ROOTS];
  logic [ENERGY-1:0] newest [ROOTS];
  logic [ENERGY-1:0] middle [ROOTS];
  logic [ENERGY-1:0] oldest [ROOTS];

  assign bin_value[0] = bin_root0;
  assign bin_value[1] = bin_root1;
  assign bin_value[2] = bin_root2;

  always_ff @(posedge clk) begin
    if (push) begin
      for (int r = 0; r < ROOTS; r++) begin
        newest[r] <= (step == 6'(STEPS - 1)) ? '0 : bin_value[r];
        middle[r] <= (step == 6'd0) ? '0 : newest[r];
        oldest[r] <= (step == 6'd0) ? '0 : middle[r];
      end
    end
  end

  logic [COMBINED-1:0] combined [ROOTS];
  logic                combined_valid;
  logic [6:0]          combined_lag;
  logic [4:0]          combined_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      combined_valid <= 1'b0;
    end else if (start) begin
      combined_valid <= 1'b0;
    end else if ((state == RUN) && (phase == 2'd1)) begin
      combined_valid <= (step != 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == RUN) && (phase == 2'd1)) begin
      combined_lag <= lag;
      combined_bin <= 5'(step - 1'b1);
      for (int r = 0; r < ROOTS; r++) begin
        combined[r] <= {2'd0, oldest[r]} + {2'd0, middle[r]} + {2'd0, newest[r]};
      end
    end
  end

  // ------------------------------------------------------------------
  // Insertion, one root a cycle in root order
  // ------------------------------------------------------------------

  logic                insert_valid;
  logic [1:0]          insert_root;
  logic [COMBINED-1:0] insert_energy;
  logic [31:0]         insert_entry;

  assign insert_valid  = combined_valid && ((state == RUN) || (state == FLUSH));
  assign insert_root   = (phase == 2'd2) ? 2'd0 : (phase == 2'd0) ? 2'd1 : 2'd2;
  assign insert_energy = combined[insert_root];
  assign insert_entry  = {insert_root, combined_lag, combined_bin, insert_energy};

  logic [31:0]     entry       [LIST];
  logic [31:0]     entry_above [LIST];
  logic [LIST-1:0] entry_valid;
  logic [LIST-1:0] greater;
  logic [LIST-1:0] greater_above;

  // A new entry passes only strictly smaller ones, which keeps the earlier
  // of two equal energies ahead
  always_comb begin
    for (int i = 0; i < LIST; i++) begin
      greater[i] = !entry_valid[i] || (insert_energy > entry[i][COMBINED-1:0]);
    end
  end

  logic [LIST-1:0] valid_above;

  assign greater_above = {greater[LIST-2:0], 1'b0};
  assign valid_above   = {entry_valid[LIST-2:0], 1'b1};

  assign entry_above[0] = insert_entry;
  for (genvar i = 1; i < LIST; i++) begin : g_above
    assign entry_above[i] = entry[i-1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else if (start) begin
      entry_valid <= '0;
    end else if (insert_valid) begin
      for (int i = 0; i < LIST; i++) begin
        if (greater[i]) begin
          entry_valid[i] <= greater_above[i] ? valid_above[i] : 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      for (int i = 0; i < LIST; i++) begin
        if (greater[i]) begin
          entry[i] <= greater_above[i] ? entry_above[i] : insert_entry;
        end
      end
    end
  end

  assign candidate_beat = entry[candidate_index];

endmodule
