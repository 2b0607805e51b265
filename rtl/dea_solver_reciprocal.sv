// Pivot reciprocal: seed table and two Newton steps
//
// A pivot d (Q0.23, positive) is normalised to f = d * 2^s in [0.5, 1), and
// the unit returns the mantissa m = 1/f in Q1.22 together with s, so that
// 1/d = m * 2^s. A 64-entry table gives about 7 bits, and two Newton steps
// y' = y * (2 - f * y) bring that to within 2 LSB of Q1.22. The unit takes a
// new pivot every cycle and returns it six cycles later.
module dea_solver_reciprocal #(
  parameter int TAG_WIDTH = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [23:0]   pivot,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [23:0]          mantissa,
  output logic [4:0]           shift
);

  localparam int STAGES = 6;

  logic [4:0] leading;
  logic [STAGES-1:0] valid_q;
  logic [TAG_WIDTH-1:0] tag_q [STAGES];
  logic [4:0] shift_q [STAGES];

  // valid and tag pipeline
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_q[0] <= in_tag;
    shift_q[0] <= leading;
    for (int stage = 1; stage < STAGES; stage++) begin
      tag_q[stage] <= tag_q[stage-1];
      shift_q[stage] <= shift_q[stage-1];
    end
  end

  // stage 1: normalise
  // A pivot that is not positive belongs to a bin already below the floor,
  // so any value will do and we take 1.
  logic [22:0] magnitude;
  logic [22:0] fraction_q;

  assign magnitude = (pivot > 24'sd0) ? pivot[22:0] : 23'd1;

  always_comb begin
    leading = 5'd22;
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading = 5'(22 - bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    fraction_q <= magnitude << leading;
  end

  // stage 2: seed table
  logic [8:0] seed_value;
  logic [8:0] seed_q;
  logic [22:0] fraction2_q;

  always_comb begin
    case (fraction_q[21:16])
      6'd0: seed_value = 9'd508;
      6'd1: seed_value = 9'd500;
      6'd2: seed_value = 9'd493;
      6'd3: seed_value = 9'd485;
      6'd4: seed_value = 9'd478;
      6'd5: seed_value = 9'd471;
      6'd6: seed_value = 9'd465;
      6'd7: seed_value = 9'd458;
      6'd8: seed_value = 9'd452;
      6'd9: seed_value = 9'd446;
      6'd10: seed_value = 9'd440;
      6'd11: seed_value = 9'd434;
      6'd12: seed_value = 9'd428;
      6'd13: seed_value = 9'd423;
      6'd14: seed_value = 9'd417;
      6'd15: seed_value = 9'd412;
      6'd16: seed_value = 9'd407;
      6'd17: seed_value = 9'd402;
      6'd18: seed_value = 9'd397;
      6'd19: seed_value = 9'd392;
      6'd20: seed_value = 9'd388;
      6'd21: seed_value = 9'd383;
      6'd22: seed_value = 9'd379;
      6'd23: seed_value = 9'd374;
      6'd24: seed_value = 9'd370;
      6'd25: seed_value = 9'd366;
      6'd26: seed_value = 9'd362;
      6'd27: seed_value = 9'd358;
      6'd28: seed_value = 9'd354;
      6'd29: seed_value = 9'd350;
      6'd30: seed_value = 9'd347;
      6'd31: seed_value = 9'd343;
      6'd32: seed_value = 9'd340;
      6'd33: seed_value = 9'd336;
      6'd34: seed_value = 9'd333;
      6'd35: seed_value = 9'd329;
      6'd36: seed_value = 9'd326;
      6'd37: seed_value = 9'd323;
      6'd38: seed_value = 9'd320;
      6'd39: seed_value = 9'd317;
      6'd40: seed_value = 9'd314;
      6'd41: seed_value = 9'd311;
      6'd42: seed_value = 9'd308;
      6'd43: seed_value = 9'd305;
      6'd44: seed_value = 9'd302;
      6'd45: seed_value = 9'd299;
      6'd46: seed_value = 9'd297;
      6'd47: seed_value = 9'd294;
      6'd48: seed_value = 9'd291;
      6'd49: seed_value = 9'd289;
      6'd50: seed_value = 9'd286;
      6'd51: seed_value = 9'd284;
      6'd52: seed_value = 9'd281;
      6'd53: seed_value = 9'd279;
      6'd54: seed_value = 9'd277;
      6'd55: seed_value = 9'd274;
      6'd56: seed_value = 9'd272;
      6'd57: seed_value = 9'd270;
      6'd58: seed_value = 9'd267;
      6'd59: seed_value = 9'd265;
      6'd60: seed_value = 9'd263;
      6'd61: seed_value = 9'd261;
      6'd62: seed_value = 9'd259;
      6'd63: seed_value = 9'd257;
      default: seed_value = 9'd257;
    endcase
  end

  always_ff @(posedge clk) begin
    seed_q <= seed_value;
    fraction2_q <= fraction_q;
  end

  // stage 3: first error term, 2 - f * y0 in Q1.21
  logic [21:0] seed_product;
  logic [21:0] error0_q;
  logic [8:0] seed3_q;
  logic [22:0] fraction3_q;

  assign seed_product = fraction2_q[22:10] * seed_q;

  always_ff @(posedge clk) begin
    error0_q <= 22'(23'h400000 - {1'b0, seed_product});
    seed3_q <= seed_q;
    fraction3_q <= fraction2_q;
  end

  // stage 4: first estimate in Q1.14
  logic [30:0] estimate_product;
  logic [15:0] estimate_q;
  logic [22:0] fraction4_q;

  assign estimate_product = seed3_q * error0_q;

  always_ff @(posedge clk) begin
    estimate_q <= estimate_product[30:15];
    fraction4_q <= fraction3_q;
  end

  // stage 5: second error term, 1 - f * y1 in Q.25
  logic [38:0] check_product;
  logic signed [39:0] error1_full;
  logic signed [15:0] error1_q;
  logic [15:0] estimate5_q;

  assign check_product = fraction4_q * estimate_q;
  assign error1_full = 40'sh2000000000 - signed'({1'b0, check_product});

  always_ff @(posedge clk) begin
    error1_q <= 16'(error1_full >>> 12);
    estimate5_q <= estimate_q;
  end

  // stage 6: mantissa in Q1.22, clamped below 2.0
  logic signed [32:0] correction;
  logic [24:0] mantissa_sum;
  logic [23:0] mantissa_q;

  assign correction = signed'({1'b0, estimate5_q}) * error1_q;
  assign mantissa_sum = 25'({estimate5_q, 8'd0}) + 25'(correction >>> 17);

  always_ff @(posedge clk) begin
    mantissa_q <= (mantissa_sum > 25'h7FFFFF) ? 24'h7FFFFF : mantissa_sum[23:0];
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_tag = tag_q[STAGES-1];
  assign mantissa = mantissa_q;
  assign shift = shift_q[STAGES-1];

endmodule
