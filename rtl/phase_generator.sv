// Beam phase generator

module phase_generator (
  input  logic clk,
  input  logic first_stave,
  input  logic [15:0] next_step,
  output logic [7:0] weight_i,
  output logic [7:0] weight_q
);

  logic [15:0] step;
  logic [15:0] phase;
  logic [7:0] index;

  // Quarter-wave sine table
  // The default arm is the peak at offset 64, the only other offset reached.
  function automatic logic [7:0] quarter_sine(input logic [6:0] offset);
    case (offset)
      7'd0: quarter_sine = 8'd0;
      7'd1: quarter_sine = 8'd3;
      7'd2: quarter_sine = 8'd6;
      7'd3: quarter_sine = 8'd9;
      7'd4: quarter_sine = 8'd12;
      7'd5: quarter_sine = 8'd16;
      7'd6: quarter_sine = 8'd19;
      7'd7: quarter_sine = 8'd22;
      7'd8: quarter_sine = 8'd25;
      7'd9: quarter_sine = 8'd28;
      7'd10: quarter_sine = 8'd31;
      7'd11: quarter_sine = 8'd34;
      7'd12: quarter_sine = 8'd37;
      7'd13: quarter_sine = 8'd40;
      7'd14: quarter_sine = 8'd43;
      7'd15: quarter_sine = 8'd46;
      7'd16: quarter_sine = 8'd49;
      7'd17: quarter_sine = 8'd51;
      7'd18: quarter_sine = 8'd54;
      7'd19: quarter_sine = 8'd57;
      7'd20: quarter_sine = 8'd60;
      7'd21: quarter_sine = 8'd63;
      7'd22: quarter_sine = 8'd65;
      7'd23: quarter_sine = 8'd68;
      7'd24: quarter_sine = 8'd71;
      7'd25: quarter_sine = 8'd73;
      7'd26: quarter_sine = 8'd76;
      7'd27: quarter_sine = 8'd78;
      7'd28: quarter_sine = 8'd81;
      7'd29: quarter_sine = 8'd83;
      7'd30: quarter_sine = 8'd85;
      7'd31: quarter_sine = 8'd88;
      7'd32: quarter_sine = 8'd90;
      7'd33: quarter_sine = 8'd92;
      7'd34: quarter_sine = 8'd94;
      7'd35: quarter_sine = 8'd96;
      7'd36: quarter_sine = 8'd98;
      7'd37: quarter_sine = 8'd100;
      7'd38: quarter_sine = 8'd102;
      7'd39: quarter_sine = 8'd104;
      7'd40: quarter_sine = 8'd106;
      7'd41: quarter_sine = 8'd107;
      7'd42: quarter_sine = 8'd109;
      7'd43: quarter_sine = 8'd111;
      7'd44: quarter_sine = 8'd112;
      7'd45: quarter_sine = 8'd113;
      7'd46: quarter_sine = 8'd115;
      7'd47: quarter_sine = 8'd116;
      7'd48: quarter_sine = 8'd117;
      7'd49: quarter_sine = 8'd118;
      7'd50: quarter_sine = 8'd120;
      7'd51: quarter_sine = 8'd121;
      7'd52: quarter_sine = 8'd122;
      7'd53: quarter_sine = 8'd122;
      7'd54: quarter_sine = 8'd123;
      7'd55: quarter_sine = 8'd124;
      7'd56: quarter_sine = 8'd125;
      7'd57: quarter_sine = 8'd125;
      7'd58: quarter_sine = 8'd126;
      7'd59: quarter_sine = 8'd126;
      7'd60: quarter_sine = 8'd126;
      7'd61: quarter_sine = 8'd127;
      7'd62: quarter_sine = 8'd127;
      7'd63: quarter_sine = 8'd127;
      default: quarter_sine = 8'd127;
    endcase
  endfunction

  // Fold an angle onto the quarter wave
  function automatic logic [7:0] sine(input logic [7:0] angle);
    logic [6:0] offset;
    logic [7:0] magnitude;
    offset = angle[6] ? 7'd64 - {1'b0, angle[5:0]} : {1'b0, angle[5:0]};
    magnitude = quarter_sine(offset);
    sine = angle[7] ? 8'd0 - magnitude : magnitude;
  endfunction

  // Advance the phase
  always_ff @(posedge clk) begin
    if (first_stave) begin
      step <= next_step;
      phase <= next_step;
    end else begin
      phase <= phase + step;
    end
  end

  // Look up the weight
  // Stave 0 always has phase 0, so the index is forced there while the phase
  // register still holds the previous round.
  assign index = first_stave ? 8'd0 : phase[15:8];

  always_ff @(posedge clk) begin
    weight_i <= sine(index + 8'd64);
    weight_q <= sine(index);
  end

endmodule
