// Coordinate dequantizer
module tcd_dequantizer (
  input  logic        clk,
  input  logic [31:0] anchor,
  input  logic [19:0] offset,
  input  logic [7:0]  scale,
  output logic [31:0] result,
  output logic        range_error
);

  // Stage 1: sum

  logic [32:0] sum;
  logic [32:0] s1_sum;
  logic [7:0]  s1_scale;

  assign sum = {anchor[31], anchor} + {13'b0, offset};

  always_ff @(posedge clk) begin
    s1_sum <= sum;
    s1_scale <= scale;
  end

  // Stage 2: magnitude and normalize by 16, 8 and 4

  logic        sign;
  logic [31:0] magnitude;
  logic [31:0] shifted_16;
  logic [31:0] shifted_8;
  logic [31:0] shifted_4;
  logic [4:2]  leading_zeros;
  logic [9:0]  biased_scale;

  // Keep a negative sum as its ones' complement. The missing 1 is added
  // back with the rounding increment, which saves a 32-bit incrementer.
  assign sign = s1_sum[32];
  assign magnitude = s1_sum[31:0] ^ {32{sign}};

  // Count the leading zeros from the magnitude itself rather than from each
  // shifted value, so that the count bits come out in parallel
  assign leading_zeros[4] = ~|magnitude[31:16];
  assign leading_zeros[3] = leading_zeros[4] ? ~|magnitude[15:8] : ~|magnitude[31:24];

  always_comb begin
    case (leading_zeros[4:3])
      2'b00: leading_zeros[2] = ~|magnitude[31:28];
      2'b01: leading_zeros[2] = ~|magnitude[23:20];
      2'b10: leading_zeros[2] = ~|magnitude[15:12];
      default: leading_zeros[2] = ~|magnitude[7:4];
    endcase
  end

  // Fill with the sign. Below a negative magnitude the ones then carry the
  // later +1 at bit 0 up to the magnitude's own lowest bit.
  assign shifted_16 = leading_zeros[4] ? {magnitude[15:0], {16{sign}}} : magnitude;
  assign shifted_8 = leading_zeros[3] ? {shifted_16[23:0], {8{sign}}} : shifted_16;
  assign shifted_4 = leading_zeros[2] ? {shifted_8[27:0], {4{sign}}} : shifted_8;

  assign biased_scale = {{2{s1_scale[7]}}, s1_scale} + 10'd127;

  logic        s2_sign;
  logic [31:0] s2_shifted;
  logic [4:2]  s2_leading_zeros;
  logic [9:0]  s2_biased_scale;

  always_ff @(posedge clk) begin
    s2_sign <= sign;
    s2_shifted <= shifted_4;
    s2_leading_zeros <= leading_zeros;
    s2_biased_scale <= biased_scale;
  end

  // Stage 3: normalize by 2 and 1, and decide the rounding

  logic [1:0]  leading_zeros_low;
  logic [31:0] shifted_2;
  logic [31:0] normalized;
  logic [23:0] truncated;
  logic        guard;
  logic        sticky;
  logic        zero;
  logic        round_up;
  logic        round_carry;
  logic [4:0]  msb_position;
  logic [9:0]  exponent_base;

  assign leading_zeros_low[1] = ~|s2_shifted[31:30];
  assign shifted_2 = leading_zeros_low[1] ? {s2_shifted[29:0], {2{s2_sign}}} : s2_shifted;
  assign leading_zeros_low[0] = ~shifted_2[31];
  assign normalized = leading_zeros_low[0] ? {shifted_2[30:0], s2_sign} : shifted_2;
  assign truncated = normalized[31:8];
  assign guard = normalized[7];
  assign zero = ~s2_sign & ~normalized[31];

  // Reduce the bits below the guard bit to one sticky bit. A negative value
  // is still missing its +1 at bit 0, so its sticky bit is set when those
  // bits are all ones.
  assign sticky = s2_sign ? (&normalized[6:0]) : (|normalized[6:0]);

  // A negative value still lacks its +1, which moves its halfway point down by one
  always_comb begin
    if (s2_sign) begin
      round_up = guard | (sticky & truncated[0]);
    end else begin
      round_up = guard & (sticky | truncated[0]);
    end
  end

  assign round_carry = round_up & (&truncated);
  assign msb_position = ~{s2_leading_zeros, leading_zeros_low};
  assign exponent_base = s2_biased_scale + {5'b0, msb_position};

  logic        s3_sign;
  logic        s3_zero;
  logic [22:0] s3_truncated;
  logic        s3_round_up;
  logic        s3_round_carry;
  logic [9:0]  s3_exponent_base;

  always_ff @(posedge clk) begin
    s3_sign <= s2_sign;
    s3_zero <= zero;
    s3_truncated <= truncated[22:0];
    s3_round_up <= round_up;
    s3_round_carry <= round_carry;
    s3_exponent_base <= exponent_base;
  end

  // Stage 4: round, range check and result

  logic [22:0] fraction;
  logic [9:0]  exponent;
  logic        overflow;
  logic        underflow;

  assign fraction = s3_truncated + {22'b0, s3_round_up};
  assign exponent = s3_exponent_base + {9'b0, s3_round_carry};

  // The exponent lies in -1 to 286, so bit 9 is its sign
  assign overflow = ~exponent[9] & (exponent[8] | (&exponent[7:0]));
  assign underflow = exponent[9] | (exponent == 10'd0);

  always_ff @(posedge clk) begin
    if (s3_zero) begin
      result <= 32'h0000_0000;
    end else if (overflow) begin
      result <= {s3_sign, 8'hFF, 23'b0};
    end else if (underflow) begin
      result <= {s3_sign, 31'b0};
    end else begin
      result <= {s3_sign, exponent[7:0], fraction};
    end
    range_error <= ~s3_zero & (overflow | underflow);
  end

endmodule
