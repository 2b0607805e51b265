// Radix-2 butterfly of one SDF stage
module dea_fft_butterfly #(
  parameter int IW = 17
) (
  input  logic signed [IW:0] x_re,
  input  logic signed [IW:0] x_im,
  input  logic signed [IW:0] fb_re,
  input  logic signed [IW:0] fb_im,
  input  logic               second,
  output logic signed [IW:0] out_re,
  output logic signed [IW:0] out_im,
  output logic signed [IW:0] next_re,
  output logic signed [IW:0] next_im
);

  logic signed [IW:0] add_re;
  logic signed [IW:0] add_im;
  logic signed [IW:0] sub_re;
  logic signed [IW:0] sub_im;

  assign add_re = fb_re + x_re;
  assign add_im = fb_im + x_im;
  assign sub_re = fb_re - x_re;
  assign sub_im = fb_im - x_im;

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
      next_re = x_re;
      next_im = x_im;
    end
  end

endmodule
