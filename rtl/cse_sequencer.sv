// ----------------------------------------------------------------------
// cse_sequencer.sv    Half-frames, passes, sort, check and events
// ----------------------------------------------------------------------

module cse_sequencer
  import cse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Accepted commands
  input  logic                  search_start,
  input  logic [3:0]            search_halves,
  input  logic                  amb_start,
  input  logic [7:0]            command_tag,

  // Search copy of the configuration
  input  logic [9:0]            lag_first,
  input  logic [7:0]            num_lags,

  // Capture
  output logic                  record_start,
  input  logic                  frozen,
  input  logic [8:0]            strobe_address,

  // Taps of the passes, reference reads now and capture reads a cycle later
  output logic                  tap_valid,
  output logic [5:0]            tap_index,
  output logic                  tap_first,
  output logic                  tap_last,
  output logic [1:0]            pass_root,
  output logic [7:0]            pass_word,
  output logic [GROUP_BITS-1:0] pass_group,
  output logic                  pass_zero,
  output logic                  pass_forward,
  output logic                  pass_final,
  output logic                  capture_valid,
  output logic [8:0]            capture_address,
  input  logic                  final_write,

  // Sort and ambiguity check
  output logic                  sort_start,
  input  logic                  sort_done,
  input  logic                  candidates_sending,
  output logic                  amb_go,
  input  logic                  amb_done,
  input  logic                  results_sending,

  // Event reports
  output logic                  window_pending,
  output logic [3:0]            window_number,
  input  logic                  window_taken,
  output logic                  search_pending,
  output logic [3:0]            search_count,
  input  logic                  search_taken,
  output logic                  amb_pending,
  input  logic                  amb_taken,
  output logic [7:0]            search_tag,
  output logic [7:0]            amb_tag,

  // Status
  output logic                  search_busy,
  output logic                  amb_busy,
  output logic                  candidates_valid,
  output logic                  result_valid,
  output logic [3:0]            halves_done,

  // Unit clock enables
  output logic                  capture_work,
  output logic                  window_work,
  output logic [ROOTS-1:0]      map_work,
  output logic                  sort_work,
  output logic                  amb_work
);

  typedef enum logic [2:0] {
    IDLE,
    RECORD,
    WINDOW,
    DRAIN,
    SORT_WAIT,
    SORT,
    AMB_WAIT,
    AMB
  } state_t;

  state_t state;

  // ------------------------------------------------------------------
  // Pass counters, group fastest, then lag, then root
  // ------------------------------------------------------------------

  logic [5:0]            tap;
  logic [GROUP_BITS-1:0] group;
  logic [6:0]            lag;
  logic [1:0]            root;
  logic [8:0]            lag_base;
  logic [8:0]            window_base;
  logic                  last_group;
  logic                  last_lag;
  logic                  last_root;
  logic                  last_tap;

  logic [6:0]            final_lag;

  assign last_tap    = (tap == 6'd63);
  assign last_group  = (group == GROUP_BITS'(GROUPS - 1));
  assign last_lag    = (lag == final_lag);
  assign last_root   = (root == 2'(ROOTS - 1));
  assign window_base = strobe_address + lag_first[8:0];

  always_ff @(posedge clk) begin
    if ((state == RECORD) && frozen) begin
      final_lag <= 7'(num_lags - 1'b1);
      tap       <= '0;
      group     <= '0;
      lag       <= '0;
      root      <= '0;
      lag_base  <= window_base;
    end else if (state == WINDOW) begin
      tap <= tap + 1'b1;
      if (last_tap) begin
        group <= group + 1'b1;
        if (last_group) begin
          group    <= '0;
          lag      <= lag + 1'b1;
          lag_base <= lag_base + 1'b1;
          if (last_lag) begin
            lag      <= '0;
            lag_base <= window_base;
            root     <= root + 1'b1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Tap requests
  // ------------------------------------------------------------------

  logic [8:0] tap_base;
  logic       window_end;

  assign window_end = (state == WINDOW) && last_tap && last_group && last_lag && last_root;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid     <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      tap_valid     <= (state == WINDOW);
      capture_valid <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WINDOW) begin
      tap_index    <= tap;
      tap_first    <= (tap == 6'd0);
      tap_last     <= last_tap;
      tap_base     <= lag_base;
      pass_root    <= root;
      pass_group   <= group;
      pass_word    <= {lag, 1'b0} + 8'((int'(group) * ROWS) / FIELDS);
      pass_zero    <= (halves_done == 4'd0);
      pass_forward <= ((int'(group) * ROWS) % FIELDS) != 0;
      pass_final   <= last_group && last_lag && last_root;
    end
    if (tap_valid) begin
      capture_address <= tap_base + 9'(tap_index);
    end
  end

  // ------------------------------------------------------------------
  // Operation state
  // ------------------------------------------------------------------

  logic [3:0] halves;
  logic [3:0] reported;

  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= IDLE;
      record_start     <= 1'b0;
      sort_start       <= 1'b0;
      amb_go           <= 1'b0;
      search_busy      <= 1'b0;
      amb_busy         <= 1'b0;
      candidates_valid <= 1'b0;
      result_valid     <= 1'b0;
      halves           <= '0;
      halves_done      <= '0;
      reported         <= '0;
      search_pending   <= 1'b0;
      amb_pending      <= 1'b0;
    end else begin
      record_start <= 1'b0;
      sort_start   <= 1'b0;
      amb_go       <= 1'b0;

      case (state)
        IDLE: begin
          if (search_start) begin
            state            <= RECORD;
            record_start     <= 1'b1;
            search_busy      <= 1'b1;
            candidates_valid <= 1'b0;
            halves           <= search_halves;
            halves_done      <= '0;
            reported         <= '0;
          end else if (amb_start) begin
            state        <= AMB_WAIT;
            amb_busy     <= 1'b1;
            result_valid <= 1'b0;
          end
        end
        RECORD: begin
          if (frozen) begin
            state <= WINDOW;
          end
        end
        WINDOW: begin
          if (window_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (final_write) begin
            halves_done <= halves_done + 1'b1;
            if (halves_done + 1'b1 == halves) begin
              state <= SORT_WAIT;
            end else begin
              state        <= RECORD;
              record_start <= 1'b1;
            end
          end
        end
        SORT_WAIT: begin
          if (!candidates_sending) begin
            state      <= SORT;
            sort_start <= 1'b1;
          end
        end
        SORT: begin
          if (sort_done) begin
            state          <= IDLE;
            search_pending <= 1'b1;
          end
        end
        AMB_WAIT: begin
          if (!results_sending) begin
            state  <= AMB;
            amb_go <= 1'b1;
          end
        end
        AMB: begin
          if (amb_done) begin
            state       <= IDLE;
            amb_pending <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (window_taken) begin
        reported <= reported + 1'b1;
      end
      if (search_taken) begin
        search_pending   <= 1'b0;
        search_busy      <= 1'b0;
        candidates_valid <= 1'b1;
      end
      if (amb_taken) begin
        amb_pending  <= 1'b0;
        amb_busy     <= 1'b0;
        result_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_start && (state == IDLE)) begin
      search_tag <= command_tag;
    end
    if (amb_start && (state == IDLE)) begin
      amb_tag <= command_tag;
    end
  end

  assign window_pending = (reported != halves_done);
  assign window_number  = reported + 1'b1;
  assign search_count   = halves;

  // ------------------------------------------------------------------
  // Clock enables
  // ------------------------------------------------------------------

  // A bank stays enabled for 255 cycles after its root's last pass is
  // issued, which covers the array, energy and write latency
  logic [7:0] tail_count;
  logic [1:0] tail_root;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_count <= '0;
      tail_root  <= '0;
    end else if ((state == WINDOW) && last_tap && last_group && last_lag) begin
      tail_count <= 8'd255;
      tail_root  <= root;
    end else if (tail_count != 8'd0) begin
      tail_count <= tail_count - 1'b1;
    end
  end

  assign capture_work = (state == RECORD) || (state == WINDOW) || (state == DRAIN)
                     || (state == AMB_WAIT) || (state == AMB);
  assign window_work  = (state == WINDOW) || (state == DRAIN);
  assign sort_work    = (state == SORT_WAIT) || (state == SORT);
  assign amb_work     = (state == AMB_WAIT) || (state == AMB);

  for (genvar r = 0; r < ROOTS; r++) begin : g_map_work
    assign map_work[r] = sort_work
                      || ((state == WINDOW) && (root == 2'(r)))
                      || (window_work && (tail_count != 8'd0) && (tail_root == 2'(r)));
  end

endmodule
