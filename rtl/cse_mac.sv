// ----------------------------------------------------------------------
// cse_mac.sv    Complex multiply-accumulate cell
// ----------------------------------------------------------------------

module cse_mac
  import cse_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // Sample {Q, I} and reference {Q, I} with their tap flags
  input  logic [11:0]         sample_in,
  input  logic [7:0]          reference_in,
  input  logic                first_in,
  input  logic                last_in,

  // Registered copies for the next cell
  output logic [11:0]         sample_out,
  output logic [7:0]          reference_out,
  output logic                first_out,
  output logic                last_out,

  // Sum of the last complete pass
  output logic [ACC_BITS-1:0] hold_i,
  output logic [ACC_BITS-1:0] hold_q
);

  // ------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------

  logic [11:0] sample_q;
  logic [7:0]  reference_q;
  logic        first_q;
  logic        last_q;

  always_ff @(posedge clk) begin
    sample_q    <= sample_in;
    reference_q <= reference_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_q <= 1'b0;
      last_q  <= 1'b0;
    end else begin
      first_q <= first_in;
      last_q  <= last_in;
    end
  end

  assign sample_out    = sample_q;
  assign reference_out = reference_q;
  assign first_out     = first_q;
  assign last_out      = last_q;

  // ------------------------------------------------------------------
  // Products, x times conj(p)
  // ------------------------------------------------------------------

  logic signed [5:0]           sample_re;
  logic signed [5:0]           sample_im;
  logic signed [3:0]           reference_re;
  logic signed [3:0]           reference_im;
  logic signed [9:0]           product_ii;
  logic signed [9:0]           product_qq;
  logic signed [9:0]           product_qi;
  logic signed [9:0]           product_iq;
  logic signed [TERM_BITS-1:0] term_i_next;
  logic signed [TERM_BITS-1:0] term_q_next;

  assign sample_re    = sample_q[5:0];
  assign sample_im    = sample_q[11:6];
  assign reference_re = reference_q[3:0];
  assign reference_im = reference_q[7:4];

  assign product_ii = sample_re * reference_re;
  assign product_qq = sample_im * reference_im;
  assign product_qi = sample_im * reference_re;
  assign product_iq = sample_re * reference_im;

  assign term_i_next = {product_ii[9], product_ii} + {product_qq[9], product_qq};
  assign term_q_next = {product_qi[9], product_qi} - {product_iq[9], product_iq};

  logic [TERM_BITS-1:0] term_i;
  logic [TERM_BITS-1:0] term_q;
  logic                 first_t;
  logic                 last_t;

  always_ff @(posedge clk) begin
    term_i <= term_i_next;
    term_q <= term_q_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_t <= 1'b0;
      last_t  <= 1'b0;
    end else begin
      first_t <= first_q;
      last_t  <= last_q;
    end
  end

  // ------------------------------------------------------------------
  // Accumulator and holding register
  // ------------------------------------------------------------------

  logic [ACC_BITS-1:0] acc_i;
  logic [ACC_BITS-1:0] acc_q;
  logic [ACC_BITS-1:0] sum_i;
  logic [ACC_BITS-1:0] sum_q;

  assign sum_i = (first_t ? '0 : acc_i) + {{(ACC_BITS-TERM_BITS){term_i[TERM_BITS-1]}}, term_i};
  assign sum_q = (first_t ? '0 : acc_q) + {{(ACC_BITS-TERM_BITS){term_q[TERM_BITS-1]}}, term_q};

  always_ff @(posedge clk) begin
    acc_i <= sum_i;
    acc_q <= sum_q;
    if (last_t) begin
      hold_i <= sum_i;
      hold_q <= sum_q;
    end
  end

endmodule
