// Complex multiply-accumulate lane of the solver
//
// Each issued operation computes r = base - (a * b >>> pshift), or just the
// shifted product, where a may be conjugated and base is the addend shifted
// left by ashift or, for a chained operation, the previous result. The
// multiplier is split into 24x12 partial products so that every stage fits
// the core clock: operands, partial products, product sum, then shift and
// add. The sum is written to the lane's registers at the end of the fourth
// cycle after issue and is also kept here for chaining and pivots.
module dea_solver_cmac #(
  parameter int TAG_WIDTH = 6,
  parameter int WIDE = 50
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,

  input  logic                   issue,
  input  logic [TAG_WIDTH-1:0]   issue_tag,
  input  logic signed [23:0]     a_re,
  input  logic signed [23:0]     a_im,
  input  logic                   conj_a,
  input  logic signed [23:0]     b_re,
  input  logic signed [23:0]     b_im,
  input  logic [4:0]             pshift,
  input  logic signed [23:0]     addend_re,
  input  logic signed [23:0]     addend_im,
  input  logic [3:0]             ashift,
  input  logic                   product_only,
  input  logic                   chain,

  output logic                   sum_valid,
  output logic [TAG_WIDTH-1:0]   sum_tag,
  output logic signed [WIDE-1:0] sum_re,
  output logic signed [WIDE-1:0] sum_im,

  output logic                   result_valid,
  output logic [TAG_WIDTH-1:0]   result_tag,
  output logic signed [WIDE-1:0] result_re,
  output logic signed [WIDE-1:0] result_im
);

  // control pipeline
  logic [2:0] valid_q;
  logic [TAG_WIDTH-1:0] tag_q [3];
  logic [4:0] pshift_q [3];
  logic [3:0] ashift_q [3];
  logic [2:0] product_only_q;
  logic [2:0] chain_q;
  logic signed [23:0] addend_re_q [3];
  logic signed [23:0] addend_im_q [3];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_q[0] <= issue_tag;
    pshift_q[0] <= pshift;
    ashift_q[0] <= ashift;
    product_only_q[0] <= product_only;
    chain_q[0] <= chain;
    addend_re_q[0] <= addend_re;
    addend_im_q[0] <= addend_im;
    for (int stage = 1; stage < 3; stage++) begin
      tag_q[stage] <= tag_q[stage-1];
      pshift_q[stage] <= pshift_q[stage-1];
      ashift_q[stage] <= ashift_q[stage-1];
      product_only_q[stage] <= product_only_q[stage-1];
      chain_q[stage] <= chain_q[stage-1];
      addend_re_q[stage] <= addend_re_q[stage-1];
      addend_im_q[stage] <= addend_im_q[stage-1];
    end
  end

  // operands
  // Stored values saturate symmetrically, so negating the imaginary part
  // for the conjugate never overflows.
  logic signed [23:0] ar_q;
  logic signed [23:0] ai_q;
  logic signed [23:0] br_q;
  logic signed [23:0] bi_q;

  always_ff @(posedge clk) begin
    ar_q <= a_re;
    ai_q <= conj_a ? -a_im : a_im;
    br_q <= b_re;
    bi_q <= b_im;
  end

  // partial products, second operand split at bit 12
  logic signed [36:0] rr_low_q;
  logic signed [36:0] ii_low_q;
  logic signed [36:0] ri_low_q;
  logic signed [36:0] ir_low_q;
  logic signed [35:0] rr_high_q;
  logic signed [35:0] ii_high_q;
  logic signed [35:0] ri_high_q;
  logic signed [35:0] ir_high_q;

  always_ff @(posedge clk) begin
    rr_low_q <= ar_q * signed'({1'b0, br_q[11:0]});
    ii_low_q <= ai_q * signed'({1'b0, bi_q[11:0]});
    ri_low_q <= ar_q * signed'({1'b0, bi_q[11:0]});
    ir_low_q <= ai_q * signed'({1'b0, br_q[11:0]});
    rr_high_q <= ar_q * signed'(br_q[23:12]);
    ii_high_q <= ai_q * signed'(bi_q[23:12]);
    ri_high_q <= ar_q * signed'(bi_q[23:12]);
    ir_high_q <= ai_q * signed'(br_q[23:12]);
  end

  // product sum
  logic signed [48:0] product_re_q;
  logic signed [48:0] product_im_q;

  always_ff @(posedge clk) begin
    product_re_q <= (49'(rr_high_q) <<< 12) + 49'(rr_low_q) - (49'(ii_high_q) <<< 12) - 49'(ii_low_q);
    product_im_q <= (49'(ri_high_q) <<< 12) + 49'(ri_low_q) + (49'(ir_high_q) <<< 12) + 49'(ir_low_q);
  end

  // shift and add
  logic signed [WIDE-1:0] shifted_re;
  logic signed [WIDE-1:0] shifted_im;
  logic signed [WIDE-1:0] base_re;
  logic signed [WIDE-1:0] base_im;
  logic signed [WIDE-1:0] result_re_q;
  logic signed [WIDE-1:0] result_im_q;

  assign shifted_re = WIDE'(product_re_q >>> pshift_q[2]);
  assign shifted_im = WIDE'(product_im_q >>> pshift_q[2]);

  always_comb begin
    if (chain_q[2]) begin
      base_re = result_re_q;
      base_im = result_im_q;
    end else begin
      base_re = WIDE'(addend_re_q[2]) <<< ashift_q[2];
      base_im = WIDE'(addend_im_q[2]) <<< ashift_q[2];
    end
  end

  assign sum_re = product_only_q[2] ? shifted_re : base_re - shifted_re;
  assign sum_im = product_only_q[2] ? shifted_im : base_im - shifted_im;
  assign sum_valid = valid_q[2];
  assign sum_tag = tag_q[2];

  always_ff @(posedge clk) begin
    result_re_q <= sum_re;
    result_im_q <= sum_im;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_q[2];
    end
  end

  always_ff @(posedge clk) begin
    result_tag <= tag_q[2];
  end

  assign result_re = result_re_q;
  assign result_im = result_im_q;

endmodule
