module ngi_icg (input clk, input en, input test_en, output gclk);
  ICGx2_ASAP7_75t_R _TECHMAP_REPLACE_ (.CLK(clk), .ENA(en), .SE(test_en), .GCLK(gclk));
endmodule
