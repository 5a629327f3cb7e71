// ----------------------------------------------------------------------
// cse_pkt_tx.sv    Report encoder
// ----------------------------------------------------------------------

module cse_pkt_tx
  import cse_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Report stream
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,

  // Answers in command order
  input  logic        answer_valid,
  input  logic [63:0] answer_data,
  input  logic        answer_candidates,
  output logic        answer_taken,

  // Event reports
  input  logic        window_pending,
  input  logic [3:0]  window_number,
  output logic        window_taken,
  input  logic        search_pending,
  input  logic [3:0]  search_count,
  output logic        search_taken,
  input  logic        amb_pending,
  output logic        amb_taken,
  input  logic [7:0]  search_tag,
  input  logic [7:0]  amb_tag,

  // Payload beats
  output logic [2:0]  body_index,
  input  logic [31:0] candidate_beat,
  input  logic [34:0] result_beat,
  output logic        candidates_sending,
  output logic        results_sending,

  output logic        active
);

  typedef enum logic [1:0] {
    PICK,
    SEND_CANDIDATES,
    SEND_RESULTS
  } state_t;

  state_t state;
  logic   slot_free;
  logic   body_last;

  assign slot_free = !out_valid || out_ready;
  assign body_last = (body_index == 3'd7);

  // Events go ahead of an answer that is ready in the same cycle, and a
  // window report ahead of the search report that follows it. Nothing is
  // taken in reset, so events raised then wait for the encoder.
  always_comb begin
    window_taken = 1'b0;
    search_taken = 1'b0;
    amb_taken    = 1'b0;
    answer_taken = 1'b0;
    if (!rst && (state == PICK) && slot_free) begin
      if (window_pending) begin
        window_taken = 1'b1;
      end else if (search_pending) begin
        search_taken = 1'b1;
      end else if (amb_pending) begin
        amb_taken = 1'b1;
      end else if (answer_valid) begin
        answer_taken = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= PICK;
      out_valid  <= 1'b0;
      body_index <= '0;
    end else if (slot_free) begin
      out_valid <= 1'b0;
      case (state)
        PICK: begin
          body_index <= '0;
          if (window_taken || search_taken || answer_taken) begin
            out_valid <= 1'b1;
          end
          if (amb_taken) begin
            out_valid <= 1'b1;
            state     <= SEND_RESULTS;
          end
          if (answer_taken && answer_candidates) begin
            state <= SEND_CANDIDATES;
          end
        end
        SEND_CANDIDATES, SEND_RESULTS: begin
          out_valid  <= 1'b1;
          body_index <= body_index + 1'b1;
          if (body_last) begin
            state <= PICK;
          end
        end
        default: begin
          state <= PICK;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (slot_free) begin
      case (state)
        PICK: begin
          out_last <= !(amb_taken || (answer_taken && answer_candidates));
          if (window_taken) begin
            out_data <= {OP_WINDOW_DONE, search_tag, 12'd0, window_number, 32'd0};
          end else if (search_taken) begin
            out_data <= {OP_SEARCH_DONE, search_tag, 12'd0, search_count, 32'd0};
          end else if (amb_taken) begin
            out_data <= {OP_AMB_RESULT, amb_tag, 48'd0};
          end else begin
            out_data <= answer_data;
          end
        end
        SEND_CANDIDATES: begin
          out_last <= body_last;
          out_data <= {32'd0, candidate_beat};
        end
        default: begin
          out_last <= body_last;
          out_data <= {29'd0, result_beat};
        end
      endcase
    end
  end

  assign candidates_sending = (state == SEND_CANDIDATES) || (answer_valid && answer_candidates);
  assign results_sending    = (state == SEND_RESULTS);
  assign active             = (state != PICK) || out_valid || answer_valid
                           || window_pending || search_pending || amb_pending;

endmodule
