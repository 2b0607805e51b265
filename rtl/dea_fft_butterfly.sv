// Radix-2 butterfly of one SDF stage, with the optional -j input rotation
module dea_fft_butterfly #(
  parameter int IW = 17
) (
  input  logic signed [IW-1:0] x_re,
  input  logic signed [IW-1:0] x_im,
  input  logic signed [IW:0]   fb_re,
  input  logic signed [IW:0]   fb_im,
  input  logic                 second,
  input  logic                 rotate,
  output logic signed [IW:0]   out_re,
  output logic signed [IW:0]   out_im,
  output logic signed [IW:0]   next_re,
  output logic signed [IW:0]   next_im
);

  logic signed [IW:0] wide_re;
  logic signed [IW:0] wide_im;
  logic signed [IW:0] add_re;
  logic signed [IW:0] add_im;
  logic signed [IW:0] sub_re;
  logic signed [IW:0] sub_im;

  assign wide_re = {x_re[IW-1], x_re};
  assign wide_im = {x_im[IW-1], x_im};

  // -j * x folds into the adders: (re, im) becomes (im, -re)
  always_comb begin
    if (rotate) begin
      add_re = fb_re + wide_im;
      add_im = fb_im - wide_re;
      sub_re = fb_re - wide_im;
      sub_im = fb_im + wide_re;
    end else begin
      add_re = fb_re + wide_re;
      add_im = fb_im + wide_im;
      sub_re = fb_re - wide_re;
      sub_im = fb_im - wide_im;
    end
  end

  // first half stores the input, second half emits the sum
  always_comb begin
    if (second) begin
      out_re = add_re;
      out_im = add_im;
      next_re = sub_re;
      next_im = sub_im;
    end else begin
      out_re = fb_re;
      out_im = fb_im;
      next_re = wide_re;
      next_im = wide_im;
    end
  end

endmodule
