// ----------------------------------------------------------------------
// cse_pkt_rx.sv    Command decoder and answers
// ----------------------------------------------------------------------

module cse_pkt_rx
  import cse_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Command stream
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,

  // State that decides acceptance
  input  logic        search_busy,
  input  logic        amb_busy,
  input  logic        candidates_valid,
  input  logic        search_legal,

  // Registers
  output logic        reg_write,
  output logic [7:0]  reg_write_address,
  output logic [31:0] reg_write_value,
  output logic [7:0]  reg_address,
  input  logic        reg_write_legal,
  input  logic        reg_read_legal,
  input  logic [31:0] reg_read_data,

  // Accepted commands
  output logic        search_accept,
  output logic [3:0]  search_halves,
  output logic        amb_accept,
  output logic [7:0]  command_tag,

  // Reference loads and offsets, with in_data as their data
  output logic        load_valid,
  output logic        load_commit,
  output logic [1:0]  load_macro,
  output logic [5:0]  load_address,
  output logic        offset_valid,
  output logic [2:0]  offset_beat,

  // Answer to the encoder
  output logic        answer_valid,
  output logic [63:0] answer_data,
  output logic        answer_candidates,
  input  logic        answer_taken,

  output logic        loading,
  output logic        active
);

  typedef enum logic [1:0] {
    HEADER,
    LOAD,
    OFFSETS,
    DISCARD
  } state_t;

  state_t     state;
  logic [7:0] opcode;
  logic [7:0] tag;
  logic [7:0] error;
  logic [6:0] word;
  logic [3:0] beat;
  logic       overflow;
  logic [1:0] settle;

  logic       take;
  logic [7:0] head_opcode;
  logic [7:0] head_tag;
  logic [7:0] head_address;
  logic [1:0] head_macro;
  logic       head_busy_load;

  // A register write holds the port for three cycles, so that the window
  // limits behind the registers are current for the next command
  assign in_ready = !answer_valid && (settle == 2'd0);
  assign take     = in_valid && in_ready;

  assign head_opcode    = in_data[63:56];
  assign head_tag       = in_data[55:48];
  assign head_address   = in_data[39:32];
  assign head_macro     = in_data[41:40];
  assign head_busy_load = (head_macro == 2'd3) ? amb_busy : search_busy;

  assign reg_address = head_address;

  // ------------------------------------------------------------------
  // Data beats
  // ------------------------------------------------------------------

  assign load_valid   = take && (state == LOAD) && (error == 8'd0);
  assign load_commit  = load_valid && (beat[1:0] == 2'd3) && !word[6];
  assign load_address = word[5:0];
  assign offset_valid = take && (state == OFFSETS) && (error == 8'd0);
  assign offset_beat  = beat[2:0];

  // ------------------------------------------------------------------
  // Decoder
  // ------------------------------------------------------------------

  function automatic logic [63:0] report(logic [7:0] code, logic [7:0] report_tag, logic [47:0] argument);
    return {code, report_tag, argument};
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= HEADER;
      error             <= '0;
      settle            <= '0;
      answer_valid      <= 1'b0;
      answer_candidates <= 1'b0;
      reg_write         <= 1'b0;
      search_accept     <= 1'b0;
      amb_accept        <= 1'b0;
    end else begin
      reg_write     <= 1'b0;
      search_accept <= 1'b0;
      amb_accept    <= 1'b0;
      if (settle != 2'd0) begin
        settle <= settle - 1'b1;
      end
      if (answer_taken) begin
        answer_valid      <= 1'b0;
        answer_candidates <= 1'b0;
      end

      if (take) begin
        case (state)
          HEADER: begin
            opcode <= head_opcode;
            tag    <= head_tag;
            error  <= '0;
            case (head_opcode)
              OP_CFG_WRITE: begin
                if (!in_last) begin
                  state <= DISCARD;
                  error <= ERR_LENGTH;
                end else if (reg_write_legal) begin
                  reg_write         <= 1'b1;
                  reg_write_address <= head_address;
                  reg_write_value   <= in_data[31:0];
                  settle       <= 2'd3;
                  answer_valid <= 1'b1;
                  answer_data  <= report(OP_ACK, head_tag, {8'd0, head_opcode, 32'd0});
                end else begin
                  answer_valid <= 1'b1;
                  answer_data  <= report(OP_ERROR, head_tag, {ERR_ARGUMENT, head_opcode, 32'd0});
                end
              end
              OP_CFG_READ: begin
                if (!in_last) begin
                  state <= DISCARD;
                  error <= ERR_LENGTH;
                end else if (reg_read_legal) begin
                  answer_valid <= 1'b1;
                  answer_data  <= report(OP_CFG_DATA, head_tag, {8'd0, head_address, reg_read_data});
                end else begin
                  answer_valid <= 1'b1;
                  answer_data  <= report(OP_ERROR, head_tag, {ERR_ARGUMENT, head_opcode, 32'd0});
                end
              end
              OP_REF_LOAD: begin
                if (in_last) begin
                  answer_valid <= 1'b1;
                  answer_data  <= report(OP_ERROR, head_tag, {head_busy_load ? ERR_BUSY : ERR_ARGUMENT, head_opcode, 32'd0});
                end else begin
                  state      <= LOAD;
                  error      <= head_busy_load ? ERR_BUSY : 8'd0;
                  load_macro <= head_macro;
                  word       <= {1'b0, in_data[37:32]};
                  beat       <= '0;
                  overflow   <= 1'b0;
                end
              end
              OP_SEARCH: begin
                if (!in_last) begin
                  state <= DISCARD;
                  error <= ERR_LENGTH;
                end else if (search_busy || amb_busy) begin
                  answer_valid <= 1'b1;
                  answer_data  <= report(OP_ERROR, head_tag, {ERR_BUSY, head_opcode, 32'd0});
                end else if ((in_data[35:32] == 4'd0) || !search_legal) begin
                  answer_valid <= 1'b1;
                  answer_data  <= report(OP_ERROR, head_tag, {ERR_ARGUMENT, head_opcode, 32'd0});
                end else begin
                  search_accept <= 1'b1;
                  search_halves <= in_data[35:32];
                  command_tag   <= head_tag;
                  answer_valid  <= 1'b1;
                  answer_data   <= report(OP_ACK, head_tag, {8'd0, head_opcode, 32'd0});
                end
              end
              OP_AMBIGUITY: begin
                if (in_last) begin
                  answer_valid <= 1'b1;
                  answer_data  <= report(OP_ERROR, head_tag, {ERR_LENGTH, head_opcode, 32'd0});
                end else begin
                  state <= OFFSETS;
                  beat  <= '0;
                  if (search_busy || amb_busy) begin
                    error <= ERR_BUSY;
                  end else if (!candidates_valid) begin
                    error <= ERR_NOT_READY;
                  end
                end
              end
              OP_CAND_READ: begin
                if (!in_last) begin
                  state <= DISCARD;
                  error <= ERR_LENGTH;
                end else if (candidates_valid && !search_busy) begin
                  answer_valid      <= 1'b1;
                  answer_candidates <= 1'b1;
                  answer_data       <= report(OP_CANDIDATES, head_tag, 48'd0);
                end else begin
                  answer_valid <= 1'b1;
                  answer_data  <= report(OP_ERROR, head_tag, {ERR_NOT_READY, head_opcode, 32'd0});
                end
              end
              default: begin
                answer_valid <= 1'b1;
                answer_data  <= report(OP_ERROR, head_tag, {ERR_OPCODE, head_opcode, 32'd0});
                if (!in_last) begin
                  state <= DISCARD;
                end
              end
            endcase
          end

          LOAD: begin
            beat <= beat + 1'b1;
            if (beat[1:0] == 2'd3) begin
              if (word[6]) begin
                overflow <= 1'b1;
              end else begin
                word <= word + 1'b1;
              end
            end
            if (in_last) begin
              state        <= HEADER;
              answer_valid <= 1'b1;
              if (beat[1:0] != 2'd3) begin
                answer_data <= report(OP_ERROR, tag, {ERR_LENGTH, opcode, 32'd0});
              end else if (error != 8'd0) begin
                answer_data <= report(OP_ERROR, tag, {error, opcode, 32'd0});
              end else if (overflow || word[6]) begin
                answer_data <= report(OP_ERROR, tag, {ERR_ARGUMENT, opcode, 32'd0});
              end else begin
                answer_data <= report(OP_ACK, tag, {8'd0, opcode, 32'd0});
              end
            end
          end

          OFFSETS: begin
            beat <= beat + 1'b1;
            if (in_last) begin
              state        <= HEADER;
              answer_valid <= 1'b1;
              if (beat != 4'd7) begin
                answer_data <= report(OP_ERROR, tag, {ERR_LENGTH, opcode, 32'd0});
              end else if (error != 8'd0) begin
                answer_data <= report(OP_ERROR, tag, {error, opcode, 32'd0});
              end else begin
                amb_accept  <= 1'b1;
                command_tag <= tag;
                answer_data <= report(OP_ACK, tag, {8'd0, opcode, 32'd0});
              end
            end else if (beat == 4'd7) begin
              state <= DISCARD;
              error <= ERR_LENGTH;
            end
          end

          DISCARD: begin
            if (in_last) begin
              state <= HEADER;
              if (error != 8'd0) begin
                answer_valid <= 1'b1;
                answer_data  <= report(OP_ERROR, tag, {error, opcode, 32'd0});
              end
            end
          end

          default: begin
            state <= HEADER;
          end
        endcase
      end
    end
  end

  // The last word of a load is written in the cycle after its last beat
  logic load_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_tail <= 1'b0;
    end else begin
      load_tail <= load_commit;
    end
  end

  assign loading = (state == LOAD) || load_tail;
  assign active  = (state != HEADER) || answer_valid || (settle != 2'd0) || reg_write
               || search_accept || amb_accept;

endmodule
