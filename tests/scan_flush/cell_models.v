// Clock gate model for scan simulation

// Model the clock gate by hand, because read_liberty skips cells defined by a statetable
/* verilator lint_off LATCH */
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;

  // Open the latch while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

// Model the stronger gate of the top's clock tree the same way
module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
// Model the LVT gate that the top's clock stage swaps in
module ICGx4_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

// Model the gate that drives its registers without a tree
module ICGx5_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
// Model the SLVT gates that the top's clock skew ECO swaps in
module ICGx4_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

module ICGx5_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
/* verilator lint_on LATCH */
