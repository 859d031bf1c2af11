// Behavioural model of the ASAP7 integrated clock gate for gate-level simulation
//
// read_liberty builds no model for these cells, because their function is a statetable.
// The enable latch is open while CLK is low, so GCLK = CLK & (ENA | SE) as latched.
`define ASAP7_ICG(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg enable_latch; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

// x1 to x8 at each threshold voltage
`ASAP7_ICG(ICGx1_ASAP7_75t_R)
`ASAP7_ICG(ICGx2_ASAP7_75t_R)
`ASAP7_ICG(ICGx2p67DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx3_ASAP7_75t_R)
`ASAP7_ICG(ICGx4_ASAP7_75t_R)
`ASAP7_ICG(ICGx4DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx5_ASAP7_75t_R)
`ASAP7_ICG(ICGx5p33DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx6p67DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx8DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx1_ASAP7_75t_L)
`ASAP7_ICG(ICGx2_ASAP7_75t_L)
`ASAP7_ICG(ICGx2p67DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx3_ASAP7_75t_L)
`ASAP7_ICG(ICGx4_ASAP7_75t_L)
`ASAP7_ICG(ICGx4DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx5_ASAP7_75t_L)
`ASAP7_ICG(ICGx5p33DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx6p67DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx8DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx1_ASAP7_75t_SL)
`ASAP7_ICG(ICGx2_ASAP7_75t_SL)
`ASAP7_ICG(ICGx2p67DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx3_ASAP7_75t_SL)
`ASAP7_ICG(ICGx4_ASAP7_75t_SL)
`ASAP7_ICG(ICGx4DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx5_ASAP7_75t_SL)
`ASAP7_ICG(ICGx5p33DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx6p67DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx8DC_ASAP7_75t_SL)
