// ----------------------------------------------------------------------
// cse_cmd_queue.sv    Command beat queue ahead of the decoder
// ----------------------------------------------------------------------

module cse_cmd_queue #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             clear,

  // Landed beats
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             push_ready,

  // Head register
  output logic             head_valid,
  input  logic             head_ready,
  output logic [WIDTH-1:0] head_data
);

  localparam int            ADDR = $clog2(DEPTH);
  localparam logic [ADDR:0] FULL = (ADDR + 1)'(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [ADDR:0]    wr_count;
  logic [ADDR:0]    wr_next;
  logic [ADDR:0]    rd_count;
  logic [ADDR:0]    rd_next;
  logic             filled;
  logic             load;
  logic             pop;

  assign load = !head_valid | head_ready;
  assign pop  = load & filled;

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      storage[wr_count[ADDR-1:0]] <= push_data;
    end
  end

  // Pointers
  // The fill flags are registered from the next pointers, which keeps the
  // pointer compare off the wide data and enable nets.
  assign wr_next = clear ? '0 : wr_count + {{ADDR{1'b0}}, push};
  assign rd_next = clear ? '0 : rd_count + {{ADDR{1'b0}}, pop};

  always_ff @(posedge clk) begin
    wr_count   <= wr_next;
    rd_count   <= rd_next;
    filled     <= wr_next != rd_next;
    push_ready <= (wr_next - rd_next) != FULL;
  end

  // Head register
  always_ff @(posedge clk) begin
    if (clear) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= filled;
    end
  end

  // Zero while empty, so that the head never shows an unwritten word
  always_ff @(posedge clk) begin
    if (load) begin
      head_data <= filled ? storage[rd_count[ADDR-1:0]] : '0;
    end
  end

endmodule
