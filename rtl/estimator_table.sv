// T table: round(4096 * log2(1 + m / 64)) for the six bits m below the leading one.
module estimator_table (
  input  logic [5:0]  mantissa,
  output logic [11:0] value
);

  always_comb begin
    case (mantissa)
      6'd0:  value = 12'd0;
      6'd1:  value = 12'd92;
      6'd2:  value = 12'd182;
      6'd3:  value = 12'd271;
      6'd4:  value = 12'd358;
      6'd5:  value = 12'd445;
      6'd6:  value = 12'd530;
      6'd7:  value = 12'd613;
      6'd8:  value = 12'd696;
      6'd9:  value = 12'd778;
      6'd10: value = 12'd858;
      6'd11: value = 12'd937;
      6'd12: value = 12'd1016;
      6'd13: value = 12'd1093;
      6'd14: value = 12'd1169;
      6'd15: value = 12'd1244;
      6'd16: value = 12'd1319;
      6'd17: value = 12'd1392;
      6'd18: value = 12'd1465;
      6'd19: value = 12'd1536;
      6'd20: value = 12'd1607;
      6'd21: value = 12'd1677;
      6'd22: value = 12'd1746;
      6'd23: value = 12'd1814;
      6'd24: value = 12'd1882;
      6'd25: value = 12'd1949;
      6'd26: value = 12'd2015;
      6'd27: value = 12'd2080;
      6'd28: value = 12'd2145;
      6'd29: value = 12'd2208;
      6'd30: value = 12'd2272;
      6'd31: value = 12'd2334;
      6'd32: value = 12'd2396;
      6'd33: value = 12'd2457;
      6'd34: value = 12'd2518;
      6'd35: value = 12'd2578;
      6'd36: value = 12'd2637;
      6'd37: value = 12'd2696;
      6'd38: value = 12'd2754;
      6'd39: value = 12'd2812;
      6'd40: value = 12'd2869;
      6'd41: value = 12'd2926;
      6'd42: value = 12'd2982;
      6'd43: value = 12'd3037;
      6'd44: value = 12'd3092;
      6'd45: value = 12'd3146;
      6'd46: value = 12'd3200;
      6'd47: value = 12'd3254;
      6'd48: value = 12'd3307;
      6'd49: value = 12'd3359;
      6'd50: value = 12'd3412;
      6'd51: value = 12'd3463;
      6'd52: value = 12'd3514;
      6'd53: value = 12'd3565;
      6'd54: value = 12'd3615;
      6'd55: value = 12'd3665;
      6'd56: value = 12'd3715;
      6'd57: value = 12'd3764;
      6'd58: value = 12'd3812;
      6'd59: value = 12'd3861;
      6'd60: value = 12'd3908;
      6'd61: value = 12'd3956;
      6'd62: value = 12'd4003;
      default: value = 12'd4050;
    endcase
  end

endmodule
