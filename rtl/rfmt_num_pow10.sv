// Power-of-ten table

module rfmt_num_pow10 (
  input  logic [6:0]  index,
  output logic [63:0] mantissa,
  output logic [1:0]  shift_low
);

  // Entry q+53 holds floor(10^-q * 2^s), scaled into [2^63, 2^64), and s mod 4.
  // The product shift always lands in 57..60, so s mod 4 is enough to select it.
  logic [65:0] entry;

  always_comb begin
    unique case (index)
      7'd0:  entry = {2'd3, 64'h85a3_6366_eb71_f041};
      7'd1:  entry = {2'd3, 64'hd5d2_38a4_abe9_8068};
      7'd2:  entry = {2'd2, 64'hab0e_93b6_efee_0053};
      7'd3:  entry = {2'd1, 64'h88d8_762b_f324_cd0f};
      7'd4:  entry = {2'd1, 64'hdaf3_f046_51d4_7b4c};
      7'd5:  entry = {2'd0, 64'haf29_8d05_0e43_95d6};
      7'd6:  entry = {2'd3, 64'h8c21_3d9d_a502_de45};
      7'd7:  entry = {2'd3, 64'he035_2f62_a19e_306e};
      7'd8:  entry = {2'd2, 64'hb35d_bf82_1ae4_f38b};
      7'd9:  entry = {2'd1, 64'h8f7e_32ce_7bea_5c6f};
      7'd10: entry = {2'd1, 64'he596_b7b0_c643_c719};
      7'd11: entry = {2'd0, 64'hb7ab_c627_0503_05ad};
      7'd12: entry = {2'd3, 64'h92ef_d1b8_d0cf_37be};
      7'd13: entry = {2'd3, 64'heb19_4f8e_1ae5_25fd};
      7'd14: entry = {2'd2, 64'hbc14_3fa4_e250_eb31};
      7'd15: entry = {2'd1, 64'h9676_9950_b50d_88f4};
      7'd16: entry = {2'd1, 64'hf0bd_c21a_bb48_db20};
      7'd17: entry = {2'd0, 64'hc097_ce7b_c907_15b3};
      7'd18: entry = {2'd3, 64'h9a13_0b96_3a6c_115c};
      7'd19: entry = {2'd3, 64'hf684_df56_c3e0_1bc6};
      7'd20: entry = {2'd2, 64'hc537_1912_364c_e305};
      7'd21: entry = {2'd1, 64'h9dc5_ada8_2b70_b59d};
      7'd22: entry = {2'd1, 64'hfc6f_7c40_4581_2296};
      7'd23: entry = {2'd0, 64'hc9f2_c9cd_0467_4ede};
      7'd24: entry = {2'd3, 64'ha18f_07d7_36b9_0be5};
      7'd25: entry = {2'd2, 64'h813f_3978_f894_0984};
      7'd26: entry = {2'd2, 64'hcecb_8f27_f420_0f3a};
      7'd27: entry = {2'd1, 64'ha56f_a5b9_9019_a5c8};
      7'd28: entry = {2'd0, 64'h8459_5161_4014_84a0};
      7'd29: entry = {2'd0, 64'hd3c2_1bce_cced_a100};
      7'd30: entry = {2'd3, 64'ha968_163f_0a57_b400};
      7'd31: entry = {2'd2, 64'h8786_7832_6eac_9000};
      7'd32: entry = {2'd2, 64'hd8d7_26b7_177a_8000};
      7'd33: entry = {2'd1, 64'had78_ebc5_ac62_0000};
      7'd34: entry = {2'd0, 64'h8ac7_2304_89e8_0000};
      7'd35: entry = {2'd0, 64'hde0b_6b3a_7640_0000};
      7'd36: entry = {2'd3, 64'hb1a2_bc2e_c500_0000};
      7'd37: entry = {2'd2, 64'h8e1b_c9bf_0400_0000};
      7'd38: entry = {2'd2, 64'he35f_a931_a000_0000};
      7'd39: entry = {2'd1, 64'hb5e6_20f4_8000_0000};
      7'd40: entry = {2'd0, 64'h9184_e72a_0000_0000};
      7'd41: entry = {2'd0, 64'he8d4_a510_0000_0000};
      7'd42: entry = {2'd3, 64'hba43_b740_0000_0000};
      7'd43: entry = {2'd2, 64'h9502_f900_0000_0000};
      7'd44: entry = {2'd2, 64'hee6b_2800_0000_0000};
      7'd45: entry = {2'd1, 64'hbebc_2000_0000_0000};
      7'd46: entry = {2'd0, 64'h9896_8000_0000_0000};
      7'd47: entry = {2'd0, 64'hf424_0000_0000_0000};
      7'd48: entry = {2'd3, 64'hc350_0000_0000_0000};
      7'd49: entry = {2'd2, 64'h9c40_0000_0000_0000};
      7'd50: entry = {2'd2, 64'hfa00_0000_0000_0000};
      7'd51: entry = {2'd1, 64'hc800_0000_0000_0000};
      7'd52: entry = {2'd0, 64'ha000_0000_0000_0000};
      7'd53: entry = {2'd3, 64'h8000_0000_0000_0000};
      7'd54: entry = {2'd3, 64'hcccc_cccc_cccc_cccc};
      7'd55: entry = {2'd2, 64'ha3d7_0a3d_70a3_d70a};
      7'd56: entry = {2'd1, 64'h8312_6e97_8d4f_df3b};
      7'd57: entry = {2'd1, 64'hd1b7_1758_e219_652b};
      7'd58: entry = {2'd0, 64'ha7c5_ac47_1b47_8423};
      7'd59: entry = {2'd3, 64'h8637_bd05_af6c_69b5};
      7'd60: entry = {2'd3, 64'hd6bf_94d5_e57a_42bc};
      7'd61: entry = {2'd2, 64'habcc_7711_8461_cefc};
      7'd62: entry = {2'd1, 64'h8970_5f41_36b4_a597};
      7'd63: entry = {2'd1, 64'hdbe6_fece_bded_d5be};
      7'd64: entry = {2'd0, 64'hafeb_ff0b_cb24_aafe};
      7'd65: entry = {2'd3, 64'h8cbc_cc09_6f50_88cb};
      7'd66: entry = {2'd3, 64'he12e_1342_4bb4_0e13};
      7'd67: entry = {2'd2, 64'hb424_dc35_095c_d80f};
      7'd68: entry = {2'd1, 64'h901d_7cf7_3ab0_acd9};
      7'd69: entry = {2'd1, 64'he695_94be_c44d_e15b};
      7'd70: entry = {2'd0, 64'hb877_aa32_36a4_b449};
      7'd71: entry = {2'd3, 64'h9392_ee8e_921d_5d07};
      7'd72: entry = {2'd3, 64'hec1e_4a7d_b695_61a5};
      7'd73: entry = {2'd2, 64'hbce5_0864_9211_1aea};
      7'd74: entry = {2'd1, 64'h971d_a050_74da_7bee};
      7'd75: entry = {2'd1, 64'hf1c9_0080_baf7_2cb1};
      7'd76: entry = {2'd0, 64'hc16d_9a00_9592_8a27};
      7'd77: entry = {2'd3, 64'h9abe_14cd_4475_3b52};
      7'd78: entry = {2'd3, 64'hf796_87ae_d3ee_c551};
      7'd79: entry = {2'd2, 64'hc612_0625_7658_9dda};
      7'd80: entry = {2'd1, 64'h9e74_d1b7_91e0_7e48};
      7'd81: entry = {2'd1, 64'hfd87_b5f2_8300_ca0d};
      7'd82: entry = {2'd0, 64'hcad2_f7f5_359a_3b3e};
      7'd83: entry = {2'd3, 64'ha242_5ff7_5e14_fc31};
      default: entry = '0;
    endcase
  end

  assign shift_low = entry[65:64];
  assign mantissa  = entry[63:0];

endmodule
