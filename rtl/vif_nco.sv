// NCO and mixer that bring the ADC samples to complex baseband.
module vif_nco (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               scan_en_i,
  input  logic               adc_valid_i,
  input  logic signed [11:0] adc_data_i,
  input  logic        [31:0] freq_i,
  output logic               mix_valid_o,
  output logic signed [13:0] mix_i_o,
  output logic signed [13:0] mix_q_o,
  output logic               adc_error_o
);

  logic               accept_q;          // a sample was taken in the last cycle
  logic               accept;
  logic        [31:0] phase_q;
  logic        [25:0] pair;
  logic        [12:0] sine_magnitude;
  logic        [12:0] cosine_magnitude;
  logic               sine_negative;
  logic               cosine_negative;
  logic signed [11:0] data_q;
  logic signed [13:0] cos_q;
  logic signed [13:0] nsin_q;            // minus the sine
  logic               valid_a_q;
  logic signed [25:0] prod_i_q;
  logic signed [25:0] prod_q_q;
  logic               valid_b_q;
  logic               sample_clk;
  logic               product_clk;
  logic               output_clk;

  // QUARTER-WAVE TABLE
  // Entries sit half a step off the axes, so the quadrants mirror exactly and
  // no 257th entry is needed. Each word holds quarter(a) above quarter(255 - a),
  // so one read gives both the sine and the cosine magnitude.
  function automatic logic [25:0] quarter_pair(input logic [7:0] address);
    case (address)
      8'd0: quarter_pair = {13'd25, 13'd8191};
      8'd1: quarter_pair = {13'd75, 13'd8191};
      8'd2: quarter_pair = {13'd126, 13'd8190};
      8'd3: quarter_pair = {13'd176, 13'd8189};
      8'd4: quarter_pair = {13'd226, 13'd8188};
      8'd5: quarter_pair = {13'd276, 13'd8186};
      8'd6: quarter_pair = {13'd327, 13'd8184};
      8'd7: quarter_pair = {13'd377, 13'd8182};
      8'd8: quarter_pair = {13'd427, 13'd8180};
      8'd9: quarter_pair = {13'd477, 13'd8177};
      8'd10: quarter_pair = {13'd527, 13'd8174};
      8'd11: quarter_pair = {13'd578, 13'd8171};
      8'd12: quarter_pair = {13'd628, 13'd8167};
      8'd13: quarter_pair = {13'd678, 13'd8163};
      8'd14: quarter_pair = {13'd728, 13'd8159};
      8'd15: quarter_pair = {13'd778, 13'd8154};
      8'd16: quarter_pair = {13'd828, 13'd8149};
      8'd17: quarter_pair = {13'd878, 13'd8144};
      8'd18: quarter_pair = {13'd928, 13'd8138};
      8'd19: quarter_pair = {13'd978, 13'd8132};
      8'd20: quarter_pair = {13'd1028, 13'd8126};
      8'd21: quarter_pair = {13'd1077, 13'd8120};
      8'd22: quarter_pair = {13'd1127, 13'd8113};
      8'd23: quarter_pair = {13'd1177, 13'd8106};
      8'd24: quarter_pair = {13'd1227, 13'd8099};
      8'd25: quarter_pair = {13'd1276, 13'd8091};
      8'd26: quarter_pair = {13'd1326, 13'd8083};
      8'd27: quarter_pair = {13'd1376, 13'd8075};
      8'd28: quarter_pair = {13'd1425, 13'd8066};
      8'd29: quarter_pair = {13'd1475, 13'd8057};
      8'd30: quarter_pair = {13'd1524, 13'd8048};
      8'd31: quarter_pair = {13'd1573, 13'd8038};
      8'd32: quarter_pair = {13'd1623, 13'd8029};
      8'd33: quarter_pair = {13'd1672, 13'd8019};
      8'd34: quarter_pair = {13'd1721, 13'd8008};
      8'd35: quarter_pair = {13'd1770, 13'd7997};
      8'd36: quarter_pair = {13'd1819, 13'd7986};
      8'd37: quarter_pair = {13'd1868, 13'd7975};
      8'd38: quarter_pair = {13'd1917, 13'd7964};
      8'd39: quarter_pair = {13'd1966, 13'd7952};
      8'd40: quarter_pair = {13'd2015, 13'd7939};
      8'd41: quarter_pair = {13'd2063, 13'd7927};
      8'd42: quarter_pair = {13'd2112, 13'd7914};
      8'd43: quarter_pair = {13'd2160, 13'd7901};
      8'd44: quarter_pair = {13'd2209, 13'd7888};
      8'd45: quarter_pair = {13'd2257, 13'd7874};
      8'd46: quarter_pair = {13'd2305, 13'd7860};
      8'd47: quarter_pair = {13'd2354, 13'd7846};
      8'd48: quarter_pair = {13'd2402, 13'd7831};
      8'd49: quarter_pair = {13'd2450, 13'd7816};
      8'd50: quarter_pair = {13'd2498, 13'd7801};
      8'd51: quarter_pair = {13'd2545, 13'd7785};
      8'd52: quarter_pair = {13'd2593, 13'd7770};
      8'd53: quarter_pair = {13'd2641, 13'd7754};
      8'd54: quarter_pair = {13'd2688, 13'd7737};
      8'd55: quarter_pair = {13'd2736, 13'd7721};
      8'd56: quarter_pair = {13'd2783, 13'd7704};
      8'd57: quarter_pair = {13'd2830, 13'd7686};
      8'd58: quarter_pair = {13'd2877, 13'd7669};
      8'd59: quarter_pair = {13'd2924, 13'd7651};
      8'd60: quarter_pair = {13'd2971, 13'd7633};
      8'd61: quarter_pair = {13'd3018, 13'd7615};
      8'd62: quarter_pair = {13'd3065, 13'd7596};
      8'd63: quarter_pair = {13'd3111, 13'd7577};
      8'd64: quarter_pair = {13'd3158, 13'd7558};
      8'd65: quarter_pair = {13'd3204, 13'd7538};
      8'd66: quarter_pair = {13'd3250, 13'd7519};
      8'd67: quarter_pair = {13'd3296, 13'd7498};
      8'd68: quarter_pair = {13'd3342, 13'd7478};
      8'd69: quarter_pair = {13'd3388, 13'd7457};
      8'd70: quarter_pair = {13'd3434, 13'd7436};
      8'd71: quarter_pair = {13'd3479, 13'd7415};
      8'd72: quarter_pair = {13'd3525, 13'd7394};
      8'd73: quarter_pair = {13'd3570, 13'd7372};
      8'd74: quarter_pair = {13'd3615, 13'd7350};
      8'd75: quarter_pair = {13'd3660, 13'd7328};
      8'd76: quarter_pair = {13'd3705, 13'd7305};
      8'd77: quarter_pair = {13'd3750, 13'd7282};
      8'd78: quarter_pair = {13'd3795, 13'd7259};
      8'd79: quarter_pair = {13'd3839, 13'd7236};
      8'd80: quarter_pair = {13'd3883, 13'd7212};
      8'd81: quarter_pair = {13'd3928, 13'd7188};
      8'd82: quarter_pair = {13'd3972, 13'd7164};
      8'd83: quarter_pair = {13'd4015, 13'd7139};
      8'd84: quarter_pair = {13'd4059, 13'd7114};
      8'd85: quarter_pair = {13'd4103, 13'd7089};
      8'd86: quarter_pair = {13'd4146, 13'd7064};
      8'd87: quarter_pair = {13'd4189, 13'd7039};
      8'd88: quarter_pair = {13'd4233, 13'd7013};
      8'd89: quarter_pair = {13'd4275, 13'd6987};
      8'd90: quarter_pair = {13'd4318, 13'd6960};
      8'd91: quarter_pair = {13'd4361, 13'd6934};
      8'd92: quarter_pair = {13'd4403, 13'd6907};
      8'd93: quarter_pair = {13'd4446, 13'd6880};
      8'd94: quarter_pair = {13'd4488, 13'd6852};
      8'd95: quarter_pair = {13'd4530, 13'd6824};
      8'd96: quarter_pair = {13'd4572, 13'd6797};
      8'd97: quarter_pair = {13'd4613, 13'd6768};
      8'd98: quarter_pair = {13'd4655, 13'd6740};
      8'd99: quarter_pair = {13'd4696, 13'd6711};
      8'd100: quarter_pair = {13'd4737, 13'd6682};
      8'd101: quarter_pair = {13'd4778, 13'd6653};
      8'd102: quarter_pair = {13'd4819, 13'd6624};
      8'd103: quarter_pair = {13'd4859, 13'd6594};
      8'd104: quarter_pair = {13'd4900, 13'd6564};
      8'd105: quarter_pair = {13'd4940, 13'd6534};
      8'd106: quarter_pair = {13'd4980, 13'd6503};
      8'd107: quarter_pair = {13'd5020, 13'd6473};
      8'd108: quarter_pair = {13'd5059, 13'd6442};
      8'd109: quarter_pair = {13'd5099, 13'd6411};
      8'd110: quarter_pair = {13'd5138, 13'd6379};
      8'd111: quarter_pair = {13'd5177, 13'd6348};
      8'd112: quarter_pair = {13'd5216, 13'd6316};
      8'd113: quarter_pair = {13'd5254, 13'd6284};
      8'd114: quarter_pair = {13'd5293, 13'd6251};
      8'd115: quarter_pair = {13'd5331, 13'd6219};
      8'd116: quarter_pair = {13'd5369, 13'd6186};
      8'd117: quarter_pair = {13'd5407, 13'd6153};
      8'd118: quarter_pair = {13'd5445, 13'd6120};
      8'd119: quarter_pair = {13'd5482, 13'd6086};
      8'd120: quarter_pair = {13'd5519, 13'd6052};
      8'd121: quarter_pair = {13'd5556, 13'd6018};
      8'd122: quarter_pair = {13'd5593, 13'd5984};
      8'd123: quarter_pair = {13'd5630, 13'd5950};
      8'd124: quarter_pair = {13'd5666, 13'd5915};
      8'd125: quarter_pair = {13'd5702, 13'd5880};
      8'd126: quarter_pair = {13'd5738, 13'd5845};
      8'd127: quarter_pair = {13'd5774, 13'd5810};
      8'd128: quarter_pair = {13'd5810, 13'd5774};
      8'd129: quarter_pair = {13'd5845, 13'd5738};
      8'd130: quarter_pair = {13'd5880, 13'd5702};
      8'd131: quarter_pair = {13'd5915, 13'd5666};
      8'd132: quarter_pair = {13'd5950, 13'd5630};
      8'd133: quarter_pair = {13'd5984, 13'd5593};
      8'd134: quarter_pair = {13'd6018, 13'd5556};
      8'd135: quarter_pair = {13'd6052, 13'd5519};
      8'd136: quarter_pair = {13'd6086, 13'd5482};
      8'd137: quarter_pair = {13'd6120, 13'd5445};
      8'd138: quarter_pair = {13'd6153, 13'd5407};
      8'd139: quarter_pair = {13'd6186, 13'd5369};
      8'd140: quarter_pair = {13'd6219, 13'd5331};
      8'd141: quarter_pair = {13'd6251, 13'd5293};
      8'd142: quarter_pair = {13'd6284, 13'd5254};
      8'd143: quarter_pair = {13'd6316, 13'd5216};
      8'd144: quarter_pair = {13'd6348, 13'd5177};
      8'd145: quarter_pair = {13'd6379, 13'd5138};
      8'd146: quarter_pair = {13'd6411, 13'd5099};
      8'd147: quarter_pair = {13'd6442, 13'd5059};
      8'd148: quarter_pair = {13'd6473, 13'd5020};
      8'd149: quarter_pair = {13'd6503, 13'd4980};
      8'd150: quarter_pair = {13'd6534, 13'd4940};
      8'd151: quarter_pair = {13'd6564, 13'd4900};
      8'd152: quarter_pair = {13'd6594, 13'd4859};
      8'd153: quarter_pair = {13'd6624, 13'd4819};
      8'd154: quarter_pair = {13'd6653, 13'd4778};
      8'd155: quarter_pair = {13'd6682, 13'd4737};
      8'd156: quarter_pair = {13'd6711, 13'd4696};
      8'd157: quarter_pair = {13'd6740, 13'd4655};
      8'd158: quarter_pair = {13'd6768, 13'd4613};
      8'd159: quarter_pair = {13'd6797, 13'd4572};
      8'd160: quarter_pair = {13'd6824, 13'd4530};
      8'd161: quarter_pair = {13'd6852, 13'd4488};
      8'd162: quarter_pair = {13'd6880, 13'd4446};
      8'd163: quarter_pair = {13'd6907, 13'd4403};
      8'd164: quarter_pair = {13'd6934, 13'd4361};
      8'd165: quarter_pair = {13'd6960, 13'd4318};
      8'd166: quarter_pair = {13'd6987, 13'd4275};
      8'd167: quarter_pair = {13'd7013, 13'd4233};
      8'd168: quarter_pair = {13'd7039, 13'd4189};
      8'd169: quarter_pair = {13'd7064, 13'd4146};
      8'd170: quarter_pair = {13'd7089, 13'd4103};
      8'd171: quarter_pair = {13'd7114, 13'd4059};
      8'd172: quarter_pair = {13'd7139, 13'd4015};
      8'd173: quarter_pair = {13'd7164, 13'd3972};
      8'd174: quarter_pair = {13'd7188, 13'd3928};
      8'd175: quarter_pair = {13'd7212, 13'd3883};
      8'd176: quarter_pair = {13'd7236, 13'd3839};
      8'd177: quarter_pair = {13'd7259, 13'd3795};
      8'd178: quarter_pair = {13'd7282, 13'd3750};
      8'd179: quarter_pair = {13'd7305, 13'd3705};
      8'd180: quarter_pair = {13'd7328, 13'd3660};
      8'd181: quarter_pair = {13'd7350, 13'd3615};
      8'd182: quarter_pair = {13'd7372, 13'd3570};
      8'd183: quarter_pair = {13'd7394, 13'd3525};
      8'd184: quarter_pair = {13'd7415, 13'd3479};
      8'd185: quarter_pair = {13'd7436, 13'd3434};
      8'd186: quarter_pair = {13'd7457, 13'd3388};
      8'd187: quarter_pair = {13'd7478, 13'd3342};
      8'd188: quarter_pair = {13'd7498, 13'd3296};
      8'd189: quarter_pair = {13'd7519, 13'd3250};
      8'd190: quarter_pair = {13'd7538, 13'd3204};
      8'd191: quarter_pair = {13'd7558, 13'd3158};
      8'd192: quarter_pair = {13'd7577, 13'd3111};
      8'd193: quarter_pair = {13'd7596, 13'd3065};
      8'd194: quarter_pair = {13'd7615, 13'd3018};
      8'd195: quarter_pair = {13'd7633, 13'd2971};
      8'd196: quarter_pair = {13'd7651, 13'd2924};
      8'd197: quarter_pair = {13'd7669, 13'd2877};
      8'd198: quarter_pair = {13'd7686, 13'd2830};
      8'd199: quarter_pair = {13'd7704, 13'd2783};
      8'd200: quarter_pair = {13'd7721, 13'd2736};
      8'd201: quarter_pair = {13'd7737, 13'd2688};
      8'd202: quarter_pair = {13'd7754, 13'd2641};
      8'd203: quarter_pair = {13'd7770, 13'd2593};
      8'd204: quarter_pair = {13'd7785, 13'd2545};
      8'd205: quarter_pair = {13'd7801, 13'd2498};
      8'd206: quarter_pair = {13'd7816, 13'd2450};
      8'd207: quarter_pair = {13'd7831, 13'd2402};
      8'd208: quarter_pair = {13'd7846, 13'd2354};
      8'd209: quarter_pair = {13'd7860, 13'd2305};
      8'd210: quarter_pair = {13'd7874, 13'd2257};
      8'd211: quarter_pair = {13'd7888, 13'd2209};
      8'd212: quarter_pair = {13'd7901, 13'd2160};
      8'd213: quarter_pair = {13'd7914, 13'd2112};
      8'd214: quarter_pair = {13'd7927, 13'd2063};
      8'd215: quarter_pair = {13'd7939, 13'd2015};
      8'd216: quarter_pair = {13'd7952, 13'd1966};
      8'd217: quarter_pair = {13'd7964, 13'd1917};
      8'd218: quarter_pair = {13'd7975, 13'd1868};
      8'd219: quarter_pair = {13'd7986, 13'd1819};
      8'd220: quarter_pair = {13'd7997, 13'd1770};
      8'd221: quarter_pair = {13'd8008, 13'd1721};
      8'd222: quarter_pair = {13'd8019, 13'd1672};
      8'd223: quarter_pair = {13'd8029, 13'd1623};
      8'd224: quarter_pair = {13'd8038, 13'd1573};
      8'd225: quarter_pair = {13'd8048, 13'd1524};
      8'd226: quarter_pair = {13'd8057, 13'd1475};
      8'd227: quarter_pair = {13'd8066, 13'd1425};
      8'd228: quarter_pair = {13'd8075, 13'd1376};
      8'd229: quarter_pair = {13'd8083, 13'd1326};
      8'd230: quarter_pair = {13'd8091, 13'd1276};
      8'd231: quarter_pair = {13'd8099, 13'd1227};
      8'd232: quarter_pair = {13'd8106, 13'd1177};
      8'd233: quarter_pair = {13'd8113, 13'd1127};
      8'd234: quarter_pair = {13'd8120, 13'd1077};
      8'd235: quarter_pair = {13'd8126, 13'd1028};
      8'd236: quarter_pair = {13'd8132, 13'd978};
      8'd237: quarter_pair = {13'd8138, 13'd928};
      8'd238: quarter_pair = {13'd8144, 13'd878};
      8'd239: quarter_pair = {13'd8149, 13'd828};
      8'd240: quarter_pair = {13'd8154, 13'd778};
      8'd241: quarter_pair = {13'd8159, 13'd728};
      8'd242: quarter_pair = {13'd8163, 13'd678};
      8'd243: quarter_pair = {13'd8167, 13'd628};
      8'd244: quarter_pair = {13'd8171, 13'd578};
      8'd245: quarter_pair = {13'd8174, 13'd527};
      8'd246: quarter_pair = {13'd8177, 13'd477};
      8'd247: quarter_pair = {13'd8180, 13'd427};
      8'd248: quarter_pair = {13'd8182, 13'd377};
      8'd249: quarter_pair = {13'd8184, 13'd327};
      8'd250: quarter_pair = {13'd8186, 13'd276};
      8'd251: quarter_pair = {13'd8188, 13'd226};
      8'd252: quarter_pair = {13'd8189, 13'd176};
      8'd253: quarter_pair = {13'd8190, 13'd126};
      8'd254: quarter_pair = {13'd8191, 13'd75};
      8'd255: quarter_pair = {13'd8191, 13'd25};
      default: quarter_pair = 26'd0;
    endcase
  endfunction

  function automatic logic signed [13:0] narrow_product(input logic signed [25:0] product);
    logic signed [26:0] rounded;
    rounded = (27'(product) + 27'sd1024) >>> 11;
    if (rounded > 27'sd8191) begin
      narrow_product = 14'sd8191;
    end else if (rounded < -27'sd8192) begin
      narrow_product = -14'sd8192;
    end else begin
      narrow_product = rounded[13:0];
    end
  endfunction

  // PROTOCOL CHECK
  assign accept = adc_valid_i & ~accept_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      accept_q    <= 1'b0;
      adc_error_o <= 1'b0;
    end else begin
      accept_q    <= accept;
      adc_error_o <= adc_valid_i & accept_q;
    end
  end

  // PIPELINE STROBES
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      valid_a_q   <= 1'b0;
      valid_b_q   <= 1'b0;
      mix_valid_o <= 1'b0;
    end else begin
      valid_a_q   <= accept;
      valid_b_q   <= valid_a_q;
      mix_valid_o <= valid_b_q;
    end
  end

  // CLOCK GATES
  vif_clock_gate u_cg_sample (
    .clk_i     (clk_i),
    .enable_i  (accept),
    .test_en_i (scan_en_i),
    .gclk_o    (sample_clk)
  );

  vif_clock_gate u_cg_product (
    .clk_i     (clk_i),
    .enable_i  (valid_a_q),
    .test_en_i (scan_en_i),
    .gclk_o    (product_clk)
  );

  vif_clock_gate u_cg_output (
    .clk_i     (clk_i),
    .enable_i  (valid_b_q),
    .test_en_i (scan_en_i),
    .gclk_o    (output_clk)
  );

  // PHASE AND TABLE LOOKUP
  // The sine falls and the cosine rises through the second and fourth quadrants.
  assign pair             = quarter_pair(phase_q[29:22]);
  assign sine_magnitude   = phase_q[30] ? pair[12:0] : pair[25:13];
  assign cosine_magnitude = phase_q[30] ? pair[25:13] : pair[12:0];
  assign sine_negative    = phase_q[31];
  assign cosine_negative  = phase_q[31] ^ phase_q[30];

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      phase_q <= 32'd0;
    end else if (accept) begin
      phase_q <= phase_q + freq_i;
    end
  end

  always_ff @(posedge sample_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      data_q <= 12'sd0;
      cos_q  <= 14'sd0;
      nsin_q <= 14'sd0;
    end else begin
      data_q <= adc_data_i;
      cos_q  <= cosine_negative ? -$signed({1'b0, cosine_magnitude})
                                : $signed({1'b0, cosine_magnitude});
      nsin_q <= sine_negative ? $signed({1'b0, sine_magnitude})
                              : -$signed({1'b0, sine_magnitude});
    end
  end

  // MIXER PRODUCTS
  always_ff @(posedge product_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      prod_i_q <= 26'sd0;
      prod_q_q <= 26'sd0;
    end else begin
      prod_i_q <= data_q * cos_q;
      prod_q_q <= data_q * nsin_q;
    end
  end

  // ROUND AND SATURATE
  always_ff @(posedge output_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      mix_i_o <= 14'sd0;
      mix_q_o <= 14'sd0;
    end else begin
      mix_i_o <= narrow_product(prod_i_q);
      mix_q_o <= narrow_product(prod_q_q);
    end
  end

endmodule
