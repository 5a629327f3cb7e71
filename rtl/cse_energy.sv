// ----------------------------------------------------------------------
// cse_energy.sv    Scaled energy of a complex sum
// ----------------------------------------------------------------------

module cse_energy
  import cse_pkg::*;
#(
  parameter int SIDE = 1,
  parameter bit CLIP = 1'b0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [3:0]          shift,

  input  logic                in_valid,
  input  logic [ACC_BITS-1:0] in_i,
  input  logic [ACC_BITS-1:0] in_q,
  input  logic [SIDE-1:0]     in_side,

  // Second stage, four cycles ahead of the output
  output logic                early_valid,
  output logic [SIDE-1:0]     early_side,

  output logic                out_valid,
  output logic [ENERGY-1:0]   out_energy,
  output logic [SIDE-1:0]     out_side,

  // Saturation of the energy beside out_valid, with CLIP set
  output logic                clipped
);

  localparam int STAGES = 5;

  logic [STAGES:1]  valid;
  logic [SIDE-1:0]  side [1:STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    side[1] <= in_side;
    for (int s = 2; s <= STAGES; s++) begin
      side[s] <= side[s-1];
    end
  end

  // ------------------------------------------------------------------
  // Stage 1, magnitude of the sum shifted right by 5
  // ------------------------------------------------------------------

  logic [SCALED-1:0] scaled_i;
  logic [SCALED-1:0] scaled_q;
  logic [SCALED-1:0] magnitude_i;
  logic [SCALED-1:0] magnitude_q;

  assign scaled_i = in_i[ACC_BITS-1:5];
  assign scaled_q = in_q[ACC_BITS-1:5];

  always_ff @(posedge clk) begin
    magnitude_i <= scaled_i[SCALED-1] ? (~scaled_i + 1'b1) : scaled_i;
    magnitude_q <= scaled_q[SCALED-1] ? (~scaled_q + 1'b1) : scaled_q;
  end

  // ------------------------------------------------------------------
  // Stage 2, partial squares of the two 6-bit halves
  // ------------------------------------------------------------------

  logic [11:0] high_i;
  logic [11:0] cross_i;
  logic [11:0] low_i;
  logic [11:0] high_q;
  logic [11:0] cross_q;
  logic [11:0] low_q;

  always_ff @(posedge clk) begin
    high_i  <= magnitude_i[11:6] * magnitude_i[11:6];
    cross_i <= magnitude_i[11:6] * magnitude_i[5:0];
    low_i   <= magnitude_i[5:0] * magnitude_i[5:0];
    high_q  <= magnitude_q[11:6] * magnitude_q[11:6];
    cross_q <= magnitude_q[11:6] * magnitude_q[5:0];
    low_q   <= magnitude_q[5:0] * magnitude_q[5:0];
  end

  assign early_valid = valid[2];
  assign early_side  = side[2];

  // ------------------------------------------------------------------
  // Stage 3, squares
  // ------------------------------------------------------------------

  logic [22:0] square_i;
  logic [22:0] square_q;

  always_ff @(posedge clk) begin
    square_i <= {high_i[10:0], 12'd0} + {4'd0, cross_i, 7'd0} + {11'd0, low_i};
    square_q <= {high_q[10:0], 12'd0} + {4'd0, cross_q, 7'd0} + {11'd0, low_q};
  end

  // ------------------------------------------------------------------
  // Stage 4, sum of squares
  // ------------------------------------------------------------------

  logic [23:0] power;

  always_ff @(posedge clk) begin
    power <= {1'b0, square_i} + {1'b0, square_q};
  end

  // ------------------------------------------------------------------
  // Stage 5, programmable shift and saturation
  // ------------------------------------------------------------------

  logic [23:0] shifted;

  assign shifted = power >> shift;

  always_ff @(posedge clk) begin
    out_energy <= (|shifted[23:ENERGY]) ? {ENERGY{1'b1}} : shifted[ENERGY-1:0];
  end

  if (CLIP) begin : g_clip
    always_ff @(posedge clk) begin
      if (rst) begin
        clipped <= 1'b0;
      end else begin
        clipped <= valid[STAGES-1] && (|shifted[23:ENERGY]);
      end
    end
  end else begin : g_no_clip
    assign clipped = 1'b0;
  end

  assign out_valid = valid[STAGES];
  assign out_side  = side[STAGES];

endmodule
