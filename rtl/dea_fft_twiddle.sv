// Twiddle multiplier of one radix-2^2 stage pair, with a quarter-wave ROM.
// The ROM is addressed two samples ahead of the data, so the coefficient is
// registered when its sample arrives. Each 16-bit coefficient is split into a
// signed high byte and an unsigned low byte, and the eight partial products
// are registered. Two more stages add them, first in pairs of equal weight,
// then the shifted high pair to the low pair.
module dea_fft_twiddle #(
  parameter int W        = 19,
  parameter int WO       = 19,
  parameter int LOG_SIZE = 8
) (
  input  logic                clk,
  input  logic [7:0]          position,
  input  logic signed [W-1:0]  x_re,
  input  logic signed [W-1:0]  x_im,
  output logic signed [WO-1:0] y_re,
  output logic signed [WO-1:0] y_im
);

  localparam int MW = LOG_SIZE - 2;
  localparam int PW = W + 9;
  localparam int SW = W + 17;

  function automatic logic [14:0] cosine(input logic [6:0] index);
    case (index)
      7'd0: cosine = 15'd16384;
      7'd1: cosine = 15'd16379;
      7'd2: cosine = 15'd16364;
      7'd3: cosine = 15'd16340;
      7'd4: cosine = 15'd16305;
      7'd5: cosine = 15'd16261;
      7'd6: cosine = 15'd16207;
      7'd7: cosine = 15'd16143;
      7'd8: cosine = 15'd16069;
      7'd9: cosine = 15'd15986;
      7'd10: cosine = 15'd15893;
      7'd11: cosine = 15'd15791;
      7'd12: cosine = 15'd15679;
      7'd13: cosine = 15'd15557;
      7'd14: cosine = 15'd15426;
      7'd15: cosine = 15'd15286;
      7'd16: cosine = 15'd15137;
      7'd17: cosine = 15'd14978;
      7'd18: cosine = 15'd14811;
      7'd19: cosine = 15'd14635;
      7'd20: cosine = 15'd14449;
      7'd21: cosine = 15'd14256;
      7'd22: cosine = 15'd14053;
      7'd23: cosine = 15'd13842;
      7'd24: cosine = 15'd13623;
      7'd25: cosine = 15'd13395;
      7'd26: cosine = 15'd13160;
      7'd27: cosine = 15'd12916;
      7'd28: cosine = 15'd12665;
      7'd29: cosine = 15'd12406;
      7'd30: cosine = 15'd12140;
      7'd31: cosine = 15'd11866;
      7'd32: cosine = 15'd11585;
      7'd33: cosine = 15'd11297;
      7'd34: cosine = 15'd11003;
      7'd35: cosine = 15'd10702;
      7'd36: cosine = 15'd10394;
      7'd37: cosine = 15'd10080;
      7'd38: cosine = 15'd9760;
      7'd39: cosine = 15'd9434;
      7'd40: cosine = 15'd9102;
      7'd41: cosine = 15'd8765;
      7'd42: cosine = 15'd8423;
      7'd43: cosine = 15'd8076;
      7'd44: cosine = 15'd7723;
      7'd45: cosine = 15'd7366;
      7'd46: cosine = 15'd7005;
      7'd47: cosine = 15'd6639;
      7'd48: cosine = 15'd6270;
      7'd49: cosine = 15'd5897;
      7'd50: cosine = 15'd5520;
      7'd51: cosine = 15'd5139;
      7'd52: cosine = 15'd4756;
      7'd53: cosine = 15'd4370;
      7'd54: cosine = 15'd3981;
      7'd55: cosine = 15'd3590;
      7'd56: cosine = 15'd3196;
      7'd57: cosine = 15'd2801;
      7'd58: cosine = 15'd2404;
      7'd59: cosine = 15'd2006;
      7'd60: cosine = 15'd1606;
      7'd61: cosine = 15'd1205;
      7'd62: cosine = 15'd804;
      7'd63: cosine = 15'd402;
      7'd64: cosine = 15'd0;
      default: cosine = 15'd0;
    endcase
  endfunction

  logic [7:0]         ahead;
  logic               b1;
  logic               b2;
  logic [MW-1:0]      m;
  logic [LOG_SIZE-1:0] exponent;
  logic [7:0]         angle;
  logic [1:0]         quadrant;
  logic [6:0]         offset;
  logic [6:0]         cos_index;
  logic [6:0]         sin_index;
  logic               cos_negate;
  logic               sin_negate;
  logic signed [15:0] cos_value;
  logic signed [15:0] sin_value;
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;

  // exponent m*(b1 + 2*b2) of the sample two cycles ahead
  assign ahead = position + 8'd2;
  assign b1 = ahead[LOG_SIZE-1];
  assign b2 = ahead[LOG_SIZE-2];
  assign m = ahead[MW-1:0];
  assign exponent = (b1 ? LOG_SIZE'(m) : '0) + (b2 ? LOG_SIZE'({m, 1'b0}) : '0);
  assign angle = 8'(exponent) << (8 - LOG_SIZE);

  // quadrant folding; exponents stay below 3/4 of a turn
  assign quadrant = angle[7:6];
  assign offset = {1'b0, angle[5:0]};

  always_ff @(posedge clk) begin
    if (quadrant == 2'd1) begin
      cos_index <= 7'd64 - offset;
      sin_index <= offset;
    end else begin
      cos_index <= offset;
      sin_index <= 7'd64 - offset;
    end
    cos_negate <= quadrant != 2'd0;
    sin_negate <= quadrant != 2'd2;
  end

  // coefficient register, wr = cos and wi = -sin
  assign cos_value = signed'({1'b0, cosine(cos_index)});
  assign sin_value = signed'({1'b0, cosine(sin_index)});

  always_ff @(posedge clk) begin
    w_re <= cos_negate ? -cos_value : cos_value;
    w_im <= sin_negate ? -sin_value : sin_value;
  end

  // partial products
  logic signed [7:0]    wr_high;
  logic signed [8:0]    wr_low;
  logic signed [7:0]    wi_high;
  logic signed [8:0]    wi_low;
  logic signed [PW-1:0] rr_high;
  logic signed [PW-1:0] rr_low;
  logic signed [PW-1:0] ii_high;
  logic signed [PW-1:0] ii_low;
  logic signed [PW-1:0] ri_high;
  logic signed [PW-1:0] ri_low;
  logic signed [PW-1:0] ir_high;
  logic signed [PW-1:0] ir_low;

  assign wr_high = w_re[15:8];
  assign wr_low = signed'({1'b0, w_re[7:0]});
  assign wi_high = w_im[15:8];
  assign wi_low = signed'({1'b0, w_im[7:0]});

  always_ff @(posedge clk) begin
    rr_high <= x_re * wr_high;
    rr_low <= x_re * wr_low;
    ii_high <= x_im * wi_high;
    ii_low <= x_im * wi_low;
    ri_high <= x_re * wi_high;
    ri_low <= x_re * wi_low;
    ir_high <= x_im * wr_high;
    ir_low <= x_im * wr_low;
  end

  // pairwise sums of equal weight
  logic signed [PW:0] high_re;
  logic signed [PW:0] high_im;
  logic signed [PW:0] low_re;
  logic signed [PW:0] low_im;

  always_ff @(posedge clk) begin
    high_re <= (PW+1)'(rr_high) - (PW+1)'(ii_high);
    high_im <= (PW+1)'(ri_high) + (PW+1)'(ir_high);
    low_re <= (PW+1)'(rr_low) - (PW+1)'(ii_low);
    low_im <= (PW+1)'(ri_low) + (PW+1)'(ir_low);
  end

  // final sum and scale by 2^-14
  logic signed [SW-1:0] sum_re;
  logic signed [SW-1:0] sum_im;

  assign sum_re = (SW'(high_re) <<< 8) + SW'(low_re);
  assign sum_im = (SW'(high_im) <<< 8) + SW'(low_im);

  always_ff @(posedge clk) begin
    y_re <= WO'(sum_re >>> 14);
    y_im <= WO'(sum_im >>> 14);
  end

endmodule
