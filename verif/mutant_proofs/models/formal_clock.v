module formal_clock (
  output reg clock
);
  initial clock = 1'b0;
  always @($global_clock) clock <= !clock;
endmodule
