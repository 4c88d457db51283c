module agv_solver_seed (
  input  logic [31:0] value,
  input  logic        rsqrt,
  output logic [31:0] seed
);

  logic [7:0] exponent;
  logic [7:0] recip_entry;
  logic [7:0] rsqrt_entry;
  logic [7:0] recip_exponent;
  logic [7:0] rsqrt_exponent;

  assign exponent = value[30:23];

  // reciprocal table, index fraction[22:16]
  always_comb begin
    case (value[22:16])
      7'd0: recip_entry = 8'hfe;
      7'd1: recip_entry = 8'hfa;
      7'd2: recip_entry = 8'hf6;
      7'd3: recip_entry = 8'hf2;
      7'd4: recip_entry = 8'hef;
      7'd5: recip_entry = 8'heb;
      7'd6: recip_entry = 8'he7;
      7'd7: recip_entry = 8'he4;
      7'd8: recip_entry = 8'he0;
      7'd9: recip_entry = 8'hdd;
      7'd10: recip_entry = 8'hd9;
      7'd11: recip_entry = 8'hd6;
      7'd12: recip_entry = 8'hd2;
      7'd13: recip_entry = 8'hcf;
      7'd14: recip_entry = 8'hcc;
      7'd15: recip_entry = 8'hc9;
      7'd16: recip_entry = 8'hc6;
      7'd17: recip_entry = 8'hc2;
      7'd18: recip_entry = 8'hbf;
      7'd19: recip_entry = 8'hbc;
      7'd20: recip_entry = 8'hb9;
      7'd21: recip_entry = 8'hb6;
      7'd22: recip_entry = 8'hb3;
      7'd23: recip_entry = 8'hb1;
      7'd24: recip_entry = 8'hae;
      7'd25: recip_entry = 8'hab;
      7'd26: recip_entry = 8'ha8;
      7'd27: recip_entry = 8'ha5;
      7'd28: recip_entry = 8'ha3;
      7'd29: recip_entry = 8'ha0;
      7'd30: recip_entry = 8'h9d;
      7'd31: recip_entry = 8'h9b;
      7'd32: recip_entry = 8'h98;
      7'd33: recip_entry = 8'h96;
      7'd34: recip_entry = 8'h93;
      7'd35: recip_entry = 8'h91;
      7'd36: recip_entry = 8'h8e;
      7'd37: recip_entry = 8'h8c;
      7'd38: recip_entry = 8'h8a;
      7'd39: recip_entry = 8'h87;
      7'd40: recip_entry = 8'h85;
      7'd41: recip_entry = 8'h83;
      7'd42: recip_entry = 8'h80;
      7'd43: recip_entry = 8'h7e;
      7'd44: recip_entry = 8'h7c;
      7'd45: recip_entry = 8'h7a;
      7'd46: recip_entry = 8'h78;
      7'd47: recip_entry = 8'h75;
      7'd48: recip_entry = 8'h73;
      7'd49: recip_entry = 8'h71;
      7'd50: recip_entry = 8'h6f;
      7'd51: recip_entry = 8'h6d;
      7'd52: recip_entry = 8'h6b;
      7'd53: recip_entry = 8'h69;
      7'd54: recip_entry = 8'h67;
      7'd55: recip_entry = 8'h65;
      7'd56: recip_entry = 8'h63;
      7'd57: recip_entry = 8'h61;
      7'd58: recip_entry = 8'h5f;
      7'd59: recip_entry = 8'h5e;
      7'd60: recip_entry = 8'h5c;
      7'd61: recip_entry = 8'h5a;
      7'd62: recip_entry = 8'h58;
      7'd63: recip_entry = 8'h56;
      7'd64: recip_entry = 8'h54;
      7'd65: recip_entry = 8'h53;
      7'd66: recip_entry = 8'h51;
      7'd67: recip_entry = 8'h4f;
      7'd68: recip_entry = 8'h4e;
      7'd69: recip_entry = 8'h4c;
      7'd70: recip_entry = 8'h4a;
      7'd71: recip_entry = 8'h49;
      7'd72: recip_entry = 8'h47;
      7'd73: recip_entry = 8'h45;
      7'd74: recip_entry = 8'h44;
      7'd75: recip_entry = 8'h42;
      7'd76: recip_entry = 8'h40;
      7'd77: recip_entry = 8'h3f;
      7'd78: recip_entry = 8'h3d;
      7'd79: recip_entry = 8'h3c;
      7'd80: recip_entry = 8'h3a;
      7'd81: recip_entry = 8'h39;
      7'd82: recip_entry = 8'h37;
      7'd83: recip_entry = 8'h36;
      7'd84: recip_entry = 8'h34;
      7'd85: recip_entry = 8'h33;
      7'd86: recip_entry = 8'h32;
      7'd87: recip_entry = 8'h30;
      7'd88: recip_entry = 8'h2f;
      7'd89: recip_entry = 8'h2d;
      7'd90: recip_entry = 8'h2c;
      7'd91: recip_entry = 8'h2b;
      7'd92: recip_entry = 8'h29;
      7'd93: recip_entry = 8'h28;
      7'd94: recip_entry = 8'h27;
      7'd95: recip_entry = 8'h25;
      7'd96: recip_entry = 8'h24;
      7'd97: recip_entry = 8'h23;
      7'd98: recip_entry = 8'h21;
      7'd99: recip_entry = 8'h20;
      7'd100: recip_entry = 8'h1f;
      7'd101: recip_entry = 8'h1e;
      7'd102: recip_entry = 8'h1c;
      7'd103: recip_entry = 8'h1b;
      7'd104: recip_entry = 8'h1a;
      7'd105: recip_entry = 8'h19;
      7'd106: recip_entry = 8'h17;
      7'd107: recip_entry = 8'h16;
      7'd108: recip_entry = 8'h15;
      7'd109: recip_entry = 8'h14;
      7'd110: recip_entry = 8'h13;
      7'd111: recip_entry = 8'h12;
      7'd112: recip_entry = 8'h10;
      7'd113: recip_entry = 8'h0f;
      7'd114: recip_entry = 8'h0e;
      7'd115: recip_entry = 8'h0d;
      7'd116: recip_entry = 8'h0c;
      7'd117: recip_entry = 8'h0b;
      7'd118: recip_entry = 8'h0a;
      7'd119: recip_entry = 8'h09;
      7'd120: recip_entry = 8'h08;
      7'd121: recip_entry = 8'h07;
      7'd122: recip_entry = 8'h06;
      7'd123: recip_entry = 8'h05;
      7'd124: recip_entry = 8'h04;
      7'd125: recip_entry = 8'h03;
      7'd126: recip_entry = 8'h02;
      7'd127: recip_entry = 8'h01;
      default: recip_entry = 8'h00;
    endcase
  end

  // reciprocal square root table, index exponent parity and fraction[22:17]
  always_comb begin
    case ({!exponent[0], value[22:17]})
      7'd0: rsqrt_entry = 8'hfe;
      7'd1: rsqrt_entry = 8'hfa;
      7'd2: rsqrt_entry = 8'hf6;
      7'd3: rsqrt_entry = 8'hf3;
      7'd4: rsqrt_entry = 8'hef;
      7'd5: rsqrt_entry = 8'heb;
      7'd6: rsqrt_entry = 8'he8;
      7'd7: rsqrt_entry = 8'he4;
      7'd8: rsqrt_entry = 8'he1;
      7'd9: rsqrt_entry = 8'hde;
      7'd10: rsqrt_entry = 8'hdb;
      7'd11: rsqrt_entry = 8'hd7;
      7'd12: rsqrt_entry = 8'hd4;
      7'd13: rsqrt_entry = 8'hd1;
      7'd14: rsqrt_entry = 8'hce;
      7'd15: rsqrt_entry = 8'hcb;
      7'd16: rsqrt_entry = 8'hc9;
      7'd17: rsqrt_entry = 8'hc6;
      7'd18: rsqrt_entry = 8'hc3;
      7'd19: rsqrt_entry = 8'hc0;
      7'd20: rsqrt_entry = 8'hbe;
      7'd21: rsqrt_entry = 8'hbb;
      7'd22: rsqrt_entry = 8'hb8;
      7'd23: rsqrt_entry = 8'hb6;
      7'd24: rsqrt_entry = 8'hb3;
      7'd25: rsqrt_entry = 8'hb1;
      7'd26: rsqrt_entry = 8'haf;
      7'd27: rsqrt_entry = 8'hac;
      7'd28: rsqrt_entry = 8'haa;
      7'd29: rsqrt_entry = 8'ha8;
      7'd30: rsqrt_entry = 8'ha5;
      7'd31: rsqrt_entry = 8'ha3;
      7'd32: rsqrt_entry = 8'ha1;
      7'd33: rsqrt_entry = 8'h9f;
      7'd34: rsqrt_entry = 8'h9d;
      7'd35: rsqrt_entry = 8'h9b;
      7'd36: rsqrt_entry = 8'h99;
      7'd37: rsqrt_entry = 8'h97;
      7'd38: rsqrt_entry = 8'h95;
      7'd39: rsqrt_entry = 8'h93;
      7'd40: rsqrt_entry = 8'h91;
      7'd41: rsqrt_entry = 8'h8f;
      7'd42: rsqrt_entry = 8'h8d;
      7'd43: rsqrt_entry = 8'h8b;
      7'd44: rsqrt_entry = 8'h89;
      7'd45: rsqrt_entry = 8'h87;
      7'd46: rsqrt_entry = 8'h86;
      7'd47: rsqrt_entry = 8'h84;
      7'd48: rsqrt_entry = 8'h82;
      7'd49: rsqrt_entry = 8'h80;
      7'd50: rsqrt_entry = 8'h7f;
      7'd51: rsqrt_entry = 8'h7d;
      7'd52: rsqrt_entry = 8'h7b;
      7'd53: rsqrt_entry = 8'h7a;
      7'd54: rsqrt_entry = 8'h78;
      7'd55: rsqrt_entry = 8'h77;
      7'd56: rsqrt_entry = 8'h75;
      7'd57: rsqrt_entry = 8'h74;
      7'd58: rsqrt_entry = 8'h72;
      7'd59: rsqrt_entry = 8'h71;
      7'd60: rsqrt_entry = 8'h6f;
      7'd61: rsqrt_entry = 8'h6e;
      7'd62: rsqrt_entry = 8'h6c;
      7'd63: rsqrt_entry = 8'h6b;
      7'd64: rsqrt_entry = 8'h69;
      7'd65: rsqrt_entry = 8'h66;
      7'd66: rsqrt_entry = 8'h63;
      7'd67: rsqrt_entry = 8'h61;
      7'd68: rsqrt_entry = 8'h5e;
      7'd69: rsqrt_entry = 8'h5b;
      7'd70: rsqrt_entry = 8'h59;
      7'd71: rsqrt_entry = 8'h57;
      7'd72: rsqrt_entry = 8'h54;
      7'd73: rsqrt_entry = 8'h52;
      7'd74: rsqrt_entry = 8'h50;
      7'd75: rsqrt_entry = 8'h4d;
      7'd76: rsqrt_entry = 8'h4b;
      7'd77: rsqrt_entry = 8'h49;
      7'd78: rsqrt_entry = 8'h47;
      7'd79: rsqrt_entry = 8'h45;
      7'd80: rsqrt_entry = 8'h43;
      7'd81: rsqrt_entry = 8'h41;
      7'd82: rsqrt_entry = 8'h3f;
      7'd83: rsqrt_entry = 8'h3d;
      7'd84: rsqrt_entry = 8'h3b;
      7'd85: rsqrt_entry = 8'h39;
      7'd86: rsqrt_entry = 8'h37;
      7'd87: rsqrt_entry = 8'h36;
      7'd88: rsqrt_entry = 8'h34;
      7'd89: rsqrt_entry = 8'h32;
      7'd90: rsqrt_entry = 8'h30;
      7'd91: rsqrt_entry = 8'h2f;
      7'd92: rsqrt_entry = 8'h2d;
      7'd93: rsqrt_entry = 8'h2c;
      7'd94: rsqrt_entry = 8'h2a;
      7'd95: rsqrt_entry = 8'h28;
      7'd96: rsqrt_entry = 8'h27;
      7'd97: rsqrt_entry = 8'h25;
      7'd98: rsqrt_entry = 8'h24;
      7'd99: rsqrt_entry = 8'h22;
      7'd100: rsqrt_entry = 8'h21;
      7'd101: rsqrt_entry = 8'h1f;
      7'd102: rsqrt_entry = 8'h1e;
      7'd103: rsqrt_entry = 8'h1d;
      7'd104: rsqrt_entry = 8'h1b;
      7'd105: rsqrt_entry = 8'h1a;
      7'd106: rsqrt_entry = 8'h19;
      7'd107: rsqrt_entry = 8'h17;
      7'd108: rsqrt_entry = 8'h16;
      7'd109: rsqrt_entry = 8'h15;
      7'd110: rsqrt_entry = 8'h14;
      7'd111: rsqrt_entry = 8'h12;
      7'd112: rsqrt_entry = 8'h11;
      7'd113: rsqrt_entry = 8'h10;
      7'd114: rsqrt_entry = 8'h0f;
      7'd115: rsqrt_entry = 8'h0d;
      7'd116: rsqrt_entry = 8'h0c;
      7'd117: rsqrt_entry = 8'h0b;
      7'd118: rsqrt_entry = 8'h0a;
      7'd119: rsqrt_entry = 8'h09;
      7'd120: rsqrt_entry = 8'h08;
      7'd121: rsqrt_entry = 8'h07;
      7'd122: rsqrt_entry = 8'h06;
      7'd123: rsqrt_entry = 8'h05;
      7'd124: rsqrt_entry = 8'h04;
      7'd125: rsqrt_entry = 8'h03;
      7'd126: rsqrt_entry = 8'h02;
      7'd127: rsqrt_entry = 8'h01;
      default: rsqrt_entry = 8'h00;
    endcase
  end

  assign recip_exponent = 8'd253 - exponent;
  logic [8:0] rsqrt_twice;

  // twice the seed exponent: 379 - e for odd e, 380 - e for even e
  assign rsqrt_twice = 9'd379 + {8'd0, !exponent[0]} - {1'b0, exponent};
  assign rsqrt_exponent = rsqrt_twice[8:1];

  always_comb begin
    if (exponent == 8'd0) begin
      seed = 32'd0;
    end else if (rsqrt) begin
      seed = {1'b0, rsqrt_exponent, rsqrt_entry, 15'd0};
    end else if (exponent >= 8'd253) begin
      seed = 32'd0;
    end else begin
      seed = {value[31], recip_exponent, recip_entry, 15'd0};
    end
  end

endmodule
