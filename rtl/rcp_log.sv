module rcp_log (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] mu,
  output logic        out_valid,
  output logic [31:0] w,
  output logic [31:0] lnmu,
  output logic        fault
);

  localparam logic signed [37:0] LN2 = 38'sd744261118;
  localparam logic [30:0] THIRD = 31'd1431655765;

  function automatic logic [16:0] rcp_seed(input logic [6:0] index);
    logic [16:0] value;
    value = 17'd0;
    for (int entry = 0; entry < 128; entry++) begin
      if (index == 7'(entry))
        value = 17'((1 << 25) / (257 + 2 * entry));
    end
    return value;
  endfunction

  function automatic logic [29:0] centre_inverse(input logic [5:0] index);
    logic [29:0] value;
    value = 30'd0;
    for (int entry = 0; entry < 64; entry++) begin
      if (index == 6'(entry))
        value = 30'((64'd1 << 53) / (64'd8388608 + 64'(2 * entry + 1) * 64'd65536));
    end
    return value;
  endfunction

  // ln of the interval centres in units of 2^-30, as LN_TABLE in model/rcp_log.py
  function automatic logic [29:0] ln_centre(input logic [5:0] index);
    logic [29:0] value;
    case (index)
      6'd0: value = 30'd8356010;
      6'd1: value = 30'd24875440;
      6'd2: value = 30'd41144567;
      6'd3: value = 30'd57170862;
      6'd4: value = 30'd72961468;
      6'd5: value = 30'd88523216;
      6'd6: value = 30'd103862646;
      6'd7: value = 30'd118986020;
      6'd8: value = 30'd133899340;
      6'd9: value = 30'd148608363;
      6'd10: value = 30'd163118608;
      6'd11: value = 30'd177435378;
      6'd12: value = 30'd191563764;
      6'd13: value = 30'd205508659;
      6'd14: value = 30'd219274768;
      6'd15: value = 30'd232866618;
      6'd16: value = 30'd246288566;
      6'd17: value = 30'd259544806;
      6'd18: value = 30'd272639381;
      6'd19: value = 30'd285576186;
      6'd20: value = 30'd298358977;
      6'd21: value = 30'd310991380;
      6'd22: value = 30'd323476891;
      6'd23: value = 30'd335818887;
      6'd24: value = 30'd348020629;
      6'd25: value = 30'd360085271;
      6'd26: value = 30'd372015859;
      6'd27: value = 30'd383815338;
      6'd28: value = 30'd395486560;
      6'd29: value = 30'd407032282;
      6'd30: value = 30'd418455175;
      6'd31: value = 30'd429757825;
      6'd32: value = 30'd440942737;
      6'd33: value = 30'd452012338;
      6'd34: value = 30'd462968983;
      6'd35: value = 30'd473814952;
      6'd36: value = 30'd484552460;
      6'd37: value = 30'd495183654;
      6'd38: value = 30'd505710618;
      6'd39: value = 30'd516135378;
      6'd40: value = 30'd526459898;
      6'd41: value = 30'd536686088;
      6'd42: value = 30'd546815803;
      6'd43: value = 30'd556850847;
      6'd44: value = 30'd566792972;
      6'd45: value = 30'd576643883;
      6'd46: value = 30'd586405240;
      6'd47: value = 30'd596078655;
      6'd48: value = 30'd605665699;
      6'd49: value = 30'd615167901;
      6'd50: value = 30'd624586750;
      6'd51: value = 30'd633923694;
      6'd52: value = 30'd643180146;
      6'd53: value = 30'd652357483;
      6'd54: value = 30'd661457044;
      6'd55: value = 30'd670480138;
      6'd56: value = 30'd679428038;
      6'd57: value = 30'd688301988;
      6'd58: value = 30'd697103200;
      6'd59: value = 30'd705832856;
      6'd60: value = 30'd714492111;
      6'd61: value = 30'd723082092;
      6'd62: value = 30'd731603897;
      6'd63: value = 30'd740058601;
      default: value = 30'd0;
    endcase
    return value;
  endfunction

  // mu comes from a register that loads only for this unit and holds between loads, so it is not isolated

  // valid chain
  logic [8:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 8'd0;
    else
      valid <= {valid[7:1], in_valid};
  end

  assign out_valid = valid[8];

  logic [8:1] gclk;

  cg_cell u_cg_1 (.clk(clk), .en(in_valid), .test_en(scan_en), .gclk(gclk[1]));
  for (genvar stage = 2; stage <= 8; stage++) begin : g_gate
    cg_cell u_cg (.clk(clk), .en(valid[stage - 1]), .test_en(scan_en), .gclk(gclk[stage]));
  end

  // stage 1: classify and look up
  logic [23:0] significand;
  logic signed [8:0] unbiased;
  logic signed [16:0] offset;

  // the offset from the interval centre is the low fraction less 2^16
  assign significand = {1'b1, mu[22:0]};
  assign unbiased = signed'({1'b0, mu[30:23]}) - 9'sd127;
  assign offset = signed'({~mu[16], mu[15:0]});

  logic [23:0] significand_1;
  logic [16:0] seed_1;
  logic [29:0] inverse_1;
  logic signed [16:0] offset_1;
  logic signed [37:0] base_1;
  logic [7:0] exponent_1;
  logic power_of_two_1;
  logic fault_1;

  always_ff @(posedge gclk[1]) begin
    significand_1 <= significand;
    seed_1 <= rcp_seed(mu[22:16]);
    inverse_1 <= centre_inverse(mu[22:17]);
    offset_1 <= offset;
    base_1 <= 38'(unbiased) * LN2 + signed'({8'd0, ln_centre(mu[22:17])});
    exponent_1 <= mu[30:23];
    power_of_two_1 <= (mu[22:0] == 23'd0);
    fault_1 <= mu[31] || mu[30:23] == 8'd0 || mu[30:23] == 8'hFF;
  end

  // stage 2: first newton product and z
  logic [33:0] seed_product;
  logic signed [47:0] offset_product;

  // only the low bits of m y0 are kept, because m y0 lies within 2^33 of 2^40
  assign seed_product = significand_1 * seed_1;
  assign offset_product = offset_1 * signed'({1'b0, inverse_1});

  logic [23:0] significand_2;
  logic [16:0] seed_2;
  logic signed [33:0] error_2;
  logic signed [23:0] z_2;
  logic signed [37:0] base_2;
  logic [7:0] exponent_2;
  logic power_of_two_2;
  logic fault_2;

  always_ff @(posedge gclk[2]) begin
    significand_2 <= significand_1;
    seed_2 <= seed_1;
    error_2 <= signed'(34'd0 - seed_product);
    z_2 <= offset_product[46:23];
    base_2 <= base_1;
    exponent_2 <= exponent_1;
    power_of_two_2 <= power_of_two_1;
    fault_2 <= fault_1;
  end

  // stage 3: y1 and z2
  logic signed [51:0] seed_correction;
  logic signed [47:0] z_square;

  assign seed_correction = signed'({1'b0, seed_2}) * error_2;
  assign z_square = z_2 * z_2;

  logic [23:0] significand_3;
  logic [25:0] y1_3;
  logic signed [23:0] z_3;
  logic [15:0] z2_3;
  logic signed [37:0] base_3;
  logic [7:0] exponent_3;
  logic power_of_two_3;
  logic fault_3;

  always_ff @(posedge gclk[3]) begin
    significand_3 <= significand_2;
    y1_3 <= {seed_2, 9'd0} + 26'(signed'(seed_correction[51:31]));
    z_3 <= z_2;
    z2_3 <= z_square[45:30];
    base_3 <= base_2;
    exponent_3 <= exponent_2;
    power_of_two_3 <= power_of_two_2;
    fault_3 <= fault_2;
  end

  // stage 4: second newton product, z3 and the first terms of the series
  logic [33:0] y1_product;
  logic signed [39:0] z_cube;

  // likewise m y1 lies less than 2^34 below 2^49
  assign y1_product = significand_3 * y1_3;
  assign z_cube = signed'({1'b0, z2_3}) * z_3;

  logic [25:0] y1_4;
  logic [33:0] error_4;
  logic signed [9:0] z3_4;
  logic signed [37:0] sum_4;
  logic [7:0] exponent_4;
  logic power_of_two_4;
  logic fault_4;

  always_ff @(posedge gclk[4]) begin
    y1_4 <= y1_3;
    error_4 <= 34'd0 - y1_product;
    z3_4 <= z_cube[39:30];
    sum_4 <= base_3 + 38'(z_3) - signed'({23'd0, z2_3[15:1]});
    exponent_4 <= exponent_3;
    power_of_two_4 <= power_of_two_3;
    fault_4 <= fault_3;
  end

  // stage 5: y2 and the total
  logic [59:0] y1_correction;
  logic signed [41:0] third_product;

  assign y1_correction = y1_4 * error_4;
  assign third_product = z3_4 * signed'({1'b0, THIRD});

  logic [27:0] y2_5;
  logic signed [37:0] total_5;
  logic [7:0] exponent_5;
  logic power_of_two_5;
  logic fault_5;

  always_ff @(posedge gclk[5]) begin
    y2_5 <= {y1_4, 2'b00} + 28'(y1_correction[59:47]);
    total_5 <= sum_4 + 38'(signed'(third_product[40:32]));
    exponent_5 <= exponent_4;
    power_of_two_5 <= power_of_two_4;
    fault_5 <= fault_4;
  end

  // stage 6: pack the reciprocal, magnitude of the logarithm
  logic signed [9:0] rcp_exponent;
  logic [22:0] rcp_fraction;
  logic [31:0] weight;

  always_comb begin
    if (power_of_two_5) begin
      rcp_exponent = 10'sd254 - signed'({2'b00, exponent_5});
      rcp_fraction = 23'd0;
    end else if (y2_5[27]) begin
      rcp_exponent = 10'sd253 - signed'({2'b00, exponent_5});
      rcp_fraction = y2_5[26:4];
    end else begin
      rcp_exponent = 10'sd252 - signed'({2'b00, exponent_5});
      rcp_fraction = y2_5[25:3];
    end
    if (fault_5 || rcp_exponent < 10'sd1)
      weight = 32'd0;
    else
      weight = {1'b0, rcp_exponent[7:0], rcp_fraction};
  end

  logic [36:0] magnitude;
  logic [5:0] top;

  assign magnitude = total_5[37] ? 37'(-total_5) : total_5[36:0];

  always_comb begin
    top = 6'd0;
    for (int bit_index = 0; bit_index < 37; bit_index++) begin
      if (magnitude[bit_index])
        top = 6'(bit_index);
    end
  end

  logic [31:0] weight_6;
  logic negative_6;
  logic [36:0] magnitude_6;
  logic [5:0] top_6;
  logic zero_6;
  logic fault_6;

  always_ff @(posedge gclk[6]) begin
    weight_6 <= weight;
    negative_6 <= total_5[37];
    magnitude_6 <= magnitude;
    top_6 <= top;
    zero_6 <= (total_5 == 38'sd0) || fault_5;
    fault_6 <= fault_5;
  end

  // stage 7: normalize and round the logarithm
  logic [36:0] normalized;
  logic round_up;

  assign normalized = magnitude_6 << (6'd36 - top_6);
  assign round_up = normalized[12] && ((|normalized[11:0]) || normalized[13]);

  logic [31:0] weight_7;
  logic negative_7;
  logic [24:0] rounded_7;
  logic [5:0] top_7;
  logic zero_7;
  logic fault_7;

  always_ff @(posedge gclk[7]) begin
    weight_7 <= weight_6;
    negative_7 <= negative_6;
    rounded_7 <= {1'b0, normalized[36:13]} + 25'(round_up);
    top_7 <= top_6;
    zero_7 <= zero_6;
    fault_7 <= fault_6;
  end

  // stage 8: pack the logarithm
  logic [7:0] ln_exponent;
  logic [22:0] ln_fraction;

  // the value is the magnitude times 2^-30, so the biased exponent is the top bit plus 97
  assign ln_exponent = 8'(top_7) + 8'd97 + 8'(rounded_7[24]);
  assign ln_fraction = rounded_7[24] ? rounded_7[23:1] : rounded_7[22:0];

  always_ff @(posedge gclk[8]) begin
    w <= weight_7;
    lnmu <= zero_7 ? 32'd0 : {negative_7, ln_exponent, ln_fraction};
    fault <= fault_7;
  end

endmodule
