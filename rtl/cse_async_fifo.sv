// ----------------------------------------------------------------------
// cse_async_fifo.sv    Gray-pointer FIFO between two clocks
// ----------------------------------------------------------------------

module cse_async_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 65
) (
  // Write side
  input  logic                     wr_clk,
  input  logic                     wr_clear,
  input  logic                     wr_en,
  input  logic [WIDTH-1:0]         wr_data,
  output logic [$clog2(DEPTH):0]   wr_used,

  // Read side
  input  logic                     rd_clk,
  input  logic                     rd_clear,
  input  logic                     rd_en,
  output logic                     rd_empty,
  output logic [WIDTH-1:0]         rd_data
);

  localparam int ADDR = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [ADDR:0]    wr_count;
  logic [ADDR:0]    wr_gray;
  logic [ADDR:0]    wr_gray_rd;
  logic [ADDR:0]    rd_count;
  logic [ADDR:0]    rd_gray;
  logic [ADDR:0]    rd_gray_wr;

  function automatic logic [ADDR:0] to_gray(input logic [ADDR:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR:0] from_gray(input logic [ADDR:0] gray);
    logic [ADDR:0] value;
    value[ADDR] = gray[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // ----------------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------------

  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      storage[wr_count[ADDR-1:0]] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_count <= '0;
      wr_gray  <= '0;
    end else if (wr_en) begin
      wr_count <= wr_count + 1'b1;
      wr_gray  <= to_gray(wr_count + 1'b1);
    end
  end

  cse_sync #(
    .WIDTH (ADDR + 1)
  ) u_rd_gray_sync (
    .clk      (wr_clk),
    .async_in (rd_gray),
    .sync_out (rd_gray_wr)
  );

  // The synchronized read pointer lags, so the fill is never underestimated
  assign wr_used = wr_count - from_gray(rd_gray_wr);

  // ----------------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------------

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_count <= '0;
      rd_gray  <= '0;
    end else if (rd_en) begin
      rd_count <= rd_count + 1'b1;
      rd_gray  <= to_gray(rd_count + 1'b1);
    end
  end

  cse_sync #(
    .WIDTH (ADDR + 1)
  ) u_wr_gray_sync (
    .clk      (rd_clk),
    .async_in (wr_gray),
    .sync_out (wr_gray_rd)
  );

  assign rd_empty = rd_gray == wr_gray_rd;

  // A word is read only after its pointer has crossed, so it is stable
  assign rd_data = storage[rd_count[ADDR-1:0]];

endmodule
