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
  logic        [9:0]  sine_index;
  logic        [9:0]  cosine_index;
  logic signed [11:0] data_q;
  logic signed [13:0] cos_q;
  logic signed [13:0] nsin_q;            // minus the sine
  logic               valid_a_q;
  logic signed [25:0] prod_i_q;
  logic signed [25:0] prod_q_q;
  logic               valid_b_q;

  // QUARTER-WAVE TABLE
  // Entries sit half a step off the axes, so the quadrants mirror exactly and
  // no 257th entry is needed.
  function automatic logic [12:0] quarter_sine(input logic [7:0] address);
    case (address)
      8'd0: quarter_sine = 13'd25;
      8'd1: quarter_sine = 13'd75;
      8'd2: quarter_sine = 13'd126;
      8'd3: quarter_sine = 13'd176;
      8'd4: quarter_sine = 13'd226;
      8'd5: quarter_sine = 13'd276;
      8'd6: quarter_sine = 13'd327;
      8'd7: quarter_sine = 13'd377;
      8'd8: quarter_sine = 13'd427;
      8'd9: quarter_sine = 13'd477;
      8'd10: quarter_sine = 13'd527;
      8'd11: quarter_sine = 13'd578;
      8'd12: quarter_sine = 13'd628;
      8'd13: quarter_sine = 13'd678;
      8'd14: quarter_sine = 13'd728;
      8'd15: quarter_sine = 13'd778;
      8'd16: quarter_sine = 13'd828;
      8'd17: quarter_sine = 13'd878;
      8'd18: quarter_sine = 13'd928;
      8'd19: quarter_sine = 13'd978;
      8'd20: quarter_sine = 13'd1028;
      8'd21: quarter_sine = 13'd1077;
      8'd22: quarter_sine = 13'd1127;
      8'd23: quarter_sine = 13'd1177;
      8'd24: quarter_sine = 13'd1227;
      8'd25: quarter_sine = 13'd1276;
      8'd26: quarter_sine = 13'd1326;
      8'd27: quarter_sine = 13'd1376;
      8'd28: quarter_sine = 13'd1425;
      8'd29: quarter_sine = 13'd1475;
      8'd30: quarter_sine = 13'd1524;
      8'd31: quarter_sine = 13'd1573;
      8'd32: quarter_sine = 13'd1623;
      8'd33: quarter_sine = 13'd1672;
      8'd34: quarter_sine = 13'd1721;
      8'd35: quarter_sine = 13'd1770;
      8'd36: quarter_sine = 13'd1819;
      8'd37: quarter_sine = 13'd1868;
      8'd38: quarter_sine = 13'd1917;
      8'd39: quarter_sine = 13'd1966;
      8'd40: quarter_sine = 13'd2015;
      8'd41: quarter_sine = 13'd2063;
      8'd42: quarter_sine = 13'd2112;
      8'd43: quarter_sine = 13'd2160;
      8'd44: quarter_sine = 13'd2209;
      8'd45: quarter_sine = 13'd2257;
      8'd46: quarter_sine = 13'd2305;
      8'd47: quarter_sine = 13'd2354;
      8'd48: quarter_sine = 13'd2402;
      8'd49: quarter_sine = 13'd2450;
      8'd50: quarter_sine = 13'd2498;
      8'd51: quarter_sine = 13'd2545;
      8'd52: quarter_sine = 13'd2593;
      8'd53: quarter_sine = 13'd2641;
      8'd54: quarter_sine = 13'd2688;
      8'd55: quarter_sine = 13'd2736;
      8'd56: quarter_sine = 13'd2783;
      8'd57: quarter_sine = 13'd2830;
      8'd58: quarter_sine = 13'd2877;
      8'd59: quarter_sine = 13'd2924;
      8'd60: quarter_sine = 13'd2971;
      8'd61: quarter_sine = 13'd3018;
      8'd62: quarter_sine = 13'd3065;
      8'd63: quarter_sine = 13'd3111;
      8'd64: quarter_sine = 13'd3158;
      8'd65: quarter_sine = 13'd3204;
      8'd66: quarter_sine = 13'd3250;
      8'd67: quarter_sine = 13'd3296;
      8'd68: quarter_sine = 13'd3342;
      8'd69: quarter_sine = 13'd3388;
      8'd70: quarter_sine = 13'd3434;
      8'd71: quarter_sine = 13'd3479;
      8'd72: quarter_sine = 13'd3525;
      8'd73: quarter_sine = 13'd3570;
      8'd74: quarter_sine = 13'd3615;
      8'd75: quarter_sine = 13'd3660;
      8'd76: quarter_sine = 13'd3705;
      8'd77: quarter_sine = 13'd3750;
      8'd78: quarter_sine = 13'd3795;
      8'd79: quarter_sine = 13'd3839;
      8'd80: quarter_sine = 13'd3883;
      8'd81: quarter_sine = 13'd3928;
      8'd82: quarter_sine = 13'd3972;
      8'd83: quarter_sine = 13'd4015;
      8'd84: quarter_sine = 13'd4059;
      8'd85: quarter_sine = 13'd4103;
      8'd86: quarter_sine = 13'd4146;
      8'd87: quarter_sine = 13'd4189;
      8'd88: quarter_sine = 13'd4233;
      8'd89: quarter_sine = 13'd4275;
      8'd90: quarter_sine = 13'd4318;
      8'd91: quarter_sine = 13'd4361;
      8'd92: quarter_sine = 13'd4403;
      8'd93: quarter_sine = 13'd4446;
      8'd94: quarter_sine = 13'd4488;
      8'd95: quarter_sine = 13'd4530;
      8'd96: quarter_sine = 13'd4572;
      8'd97: quarter_sine = 13'd4613;
      8'd98: quarter_sine = 13'd4655;
      8'd99: quarter_sine = 13'd4696;
      8'd100: quarter_sine = 13'd4737;
      8'd101: quarter_sine = 13'd4778;
      8'd102: quarter_sine = 13'd4819;
      8'd103: quarter_sine = 13'd4859;
      8'd104: quarter_sine = 13'd4900;
      8'd105: quarter_sine = 13'd4940;
      8'd106: quarter_sine = 13'd4980;
      8'd107: quarter_sine = 13'd5020;
      8'd108: quarter_sine = 13'd5059;
      8'd109: quarter_sine = 13'd5099;
      8'd110: quarter_sine = 13'd5138;
      8'd111: quarter_sine = 13'd5177;
      8'd112: quarter_sine = 13'd5216;
      8'd113: quarter_sine = 13'd5254;
      8'd114: quarter_sine = 13'd5293;
      8'd115: quarter_sine = 13'd5331;
      8'd116: quarter_sine = 13'd5369;
      8'd117: quarter_sine = 13'd5407;
      8'd118: quarter_sine = 13'd5445;
      8'd119: quarter_sine = 13'd5482;
      8'd120: quarter_sine = 13'd5519;
      8'd121: quarter_sine = 13'd5556;
      8'd122: quarter_sine = 13'd5593;
      8'd123: quarter_sine = 13'd5630;
      8'd124: quarter_sine = 13'd5666;
      8'd125: quarter_sine = 13'd5702;
      8'd126: quarter_sine = 13'd5738;
      8'd127: quarter_sine = 13'd5774;
      8'd128: quarter_sine = 13'd5810;
      8'd129: quarter_sine = 13'd5845;
      8'd130: quarter_sine = 13'd5880;
      8'd131: quarter_sine = 13'd5915;
      8'd132: quarter_sine = 13'd5950;
      8'd133: quarter_sine = 13'd5984;
      8'd134: quarter_sine = 13'd6018;
      8'd135: quarter_sine = 13'd6052;
      8'd136: quarter_sine = 13'd6086;
      8'd137: quarter_sine = 13'd6120;
      8'd138: quarter_sine = 13'd6153;
      8'd139: quarter_sine = 13'd6186;
      8'd140: quarter_sine = 13'd6219;
      8'd141: quarter_sine = 13'd6251;
      8'd142: quarter_sine = 13'd6284;
      8'd143: quarter_sine = 13'd6316;
      8'd144: quarter_sine = 13'd6348;
      8'd145: quarter_sine = 13'd6379;
      8'd146: quarter_sine = 13'd6411;
      8'd147: quarter_sine = 13'd6442;
      8'd148: quarter_sine = 13'd6473;
      8'd149: quarter_sine = 13'd6503;
      8'd150: quarter_sine = 13'd6534;
      8'd151: quarter_sine = 13'd6564;
      8'd152: quarter_sine = 13'd6594;
      8'd153: quarter_sine = 13'd6624;
      8'd154: quarter_sine = 13'd6653;
      8'd155: quarter_sine = 13'd6682;
      8'd156: quarter_sine = 13'd6711;
      8'd157: quarter_sine = 13'd6740;
      8'd158: quarter_sine = 13'd6768;
      8'd159: quarter_sine = 13'd6797;
      8'd160: quarter_sine = 13'd6824;
      8'd161: quarter_sine = 13'd6852;
      8'd162: quarter_sine = 13'd6880;
      8'd163: quarter_sine = 13'd6907;
      8'd164: quarter_sine = 13'd6934;
      8'd165: quarter_sine = 13'd6960;
      8'd166: quarter_sine = 13'd6987;
      8'd167: quarter_sine = 13'd7013;
      8'd168: quarter_sine = 13'd7039;
      8'd169: quarter_sine = 13'd7064;
      8'd170: quarter_sine = 13'd7089;
      8'd171: quarter_sine = 13'd7114;
      8'd172: quarter_sine = 13'd7139;
      8'd173: quarter_sine = 13'd7164;
      8'd174: quarter_sine = 13'd7188;
      8'd175: quarter_sine = 13'd7212;
      8'd176: quarter_sine = 13'd7236;
      8'd177: quarter_sine = 13'd7259;
      8'd178: quarter_sine = 13'd7282;
      8'd179: quarter_sine = 13'd7305;
      8'd180: quarter_sine = 13'd7328;
      8'd181: quarter_sine = 13'd7350;
      8'd182: quarter_sine = 13'd7372;
      8'd183: quarter_sine = 13'd7394;
      8'd184: quarter_sine = 13'd7415;
      8'd185: quarter_sine = 13'd7436;
      8'd186: quarter_sine = 13'd7457;
      8'd187: quarter_sine = 13'd7478;
      8'd188: quarter_sine = 13'd7498;
      8'd189: quarter_sine = 13'd7519;
      8'd190: quarter_sine = 13'd7538;
      8'd191: quarter_sine = 13'd7558;
      8'd192: quarter_sine = 13'd7577;
      8'd193: quarter_sine = 13'd7596;
      8'd194: quarter_sine = 13'd7615;
      8'd195: quarter_sine = 13'd7633;
      8'd196: quarter_sine = 13'd7651;
      8'd197: quarter_sine = 13'd7669;
      8'd198: quarter_sine = 13'd7686;
      8'd199: quarter_sine = 13'd7704;
      8'd200: quarter_sine = 13'd7721;
      8'd201: quarter_sine = 13'd7737;
      8'd202: quarter_sine = 13'd7754;
      8'd203: quarter_sine = 13'd7770;
      8'd204: quarter_sine = 13'd7785;
      8'd205: quarter_sine = 13'd7801;
      8'd206: quarter_sine = 13'd7816;
      8'd207: quarter_sine = 13'd7831;
      8'd208: quarter_sine = 13'd7846;
      8'd209: quarter_sine = 13'd7860;
      8'd210: quarter_sine = 13'd7874;
      8'd211: quarter_sine = 13'd7888;
      8'd212: quarter_sine = 13'd7901;
      8'd213: quarter_sine = 13'd7914;
      8'd214: quarter_sine = 13'd7927;
      8'd215: quarter_sine = 13'd7939;
      8'd216: quarter_sine = 13'd7952;
      8'd217: quarter_sine = 13'd7964;
      8'd218: quarter_sine = 13'd7975;
      8'd219: quarter_sine = 13'd7986;
      8'd220: quarter_sine = 13'd7997;
      8'd221: quarter_sine = 13'd8008;
      8'd222: quarter_sine = 13'd8019;
      8'd223: quarter_sine = 13'd8029;
      8'd224: quarter_sine = 13'd8038;
      8'd225: quarter_sine = 13'd8048;
      8'd226: quarter_sine = 13'd8057;
      8'd227: quarter_sine = 13'd8066;
      8'd228: quarter_sine = 13'd8075;
      8'd229: quarter_sine = 13'd8083;
      8'd230: quarter_sine = 13'd8091;
      8'd231: quarter_sine = 13'd8099;
      8'd232: quarter_sine = 13'd8106;
      8'd233: quarter_sine = 13'd8113;
      8'd234: quarter_sine = 13'd8120;
      8'd235: quarter_sine = 13'd8126;
      8'd236: quarter_sine = 13'd8132;
      8'd237: quarter_sine = 13'd8138;
      8'd238: quarter_sine = 13'd8144;
      8'd239: quarter_sine = 13'd8149;
      8'd240: quarter_sine = 13'd8154;
      8'd241: quarter_sine = 13'd8159;
      8'd242: quarter_sine = 13'd8163;
      8'd243: quarter_sine = 13'd8167;
      8'd244: quarter_sine = 13'd8171;
      8'd245: quarter_sine = 13'd8174;
      8'd246: quarter_sine = 13'd8177;
      8'd247: quarter_sine = 13'd8180;
      8'd248: quarter_sine = 13'd8182;
      8'd249: quarter_sine = 13'd8184;
      8'd250: quarter_sine = 13'd8186;
      8'd251: quarter_sine = 13'd8188;
      8'd252: quarter_sine = 13'd8189;
      8'd253: quarter_sine = 13'd8190;
      8'd254: quarter_sine = 13'd8191;
      8'd255: quarter_sine = 13'd8191;
      default: quarter_sine = 13'd0;
    endcase
  endfunction

  function automatic logic signed [13:0] sine(input logic [9:0] index);
    logic [7:0]  address;
    logic [12:0] magnitude;
    address   = index[8] ? ~index[7:0] : index[7:0];
    magnitude = quarter_sine(address);
    sine      = index[9] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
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

  // PHASE AND TABLE LOOKUP
  assign sine_index   = phase_q[31:22];
  assign cosine_index = phase_q[31:22] + 10'd256;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      phase_q   <= 32'd0;
      data_q    <= 12'sd0;
      cos_q     <= 14'sd0;
      nsin_q    <= 14'sd0;
      valid_a_q <= 1'b0;
    end else begin
      if (accept) begin
        phase_q <= phase_q + freq_i;
        data_q  <= adc_data_i;
        cos_q   <= sine(cosine_index);
        nsin_q  <= -sine(sine_index);
      end
      valid_a_q <= accept;
    end
  end

  // MIXER PRODUCTS
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      prod_i_q  <= 26'sd0;
      prod_q_q  <= 26'sd0;
      valid_b_q <= 1'b0;
    end else begin
      if (valid_a_q) begin
        prod_i_q <= data_q * cos_q;
        prod_q_q <= data_q * nsin_q;
      end
      valid_b_q <= valid_a_q;
    end
  end

  // ROUND AND SATURATE
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      mix_i_o     <= 14'sd0;
      mix_q_o     <= 14'sd0;
      mix_valid_o <= 1'b0;
    end else begin
      if (valid_b_q) begin
        mix_i_o <= narrow_product(prod_i_q);
        mix_q_o <= narrow_product(prod_q_q);
      end
      mix_valid_o <= valid_b_q;
    end
  end

endmodule
