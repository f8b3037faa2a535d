// Cells that the Liberty gives no function: the clock gates, and the pad ring's fillers and corners

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latch <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or GATE) begin
    if (!CLK) begin
      enable_latch <= GATE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// Pad ring cells without a signal function, as the final netlist instantiates them

module sg13g2_Corner;
endmodule

module sg13g2_Filler200;
endmodule

module sg13g2_Filler400;
endmodule

module sg13g2_Filler1000;
endmodule

module sg13g2_Filler2000;
endmodule

module sg13g2_Filler4000;
endmodule

module sg13g2_Filler10000;
endmodule
