`timescale 1ns/1ps

// Module signals are kept apart rather than in arrays, because the simulator
// does not pass a write to one element through a virtual interface on to the
// design
// The resets start high and fall at time zero, so that the asynchronous
// clears of gate-level reset synchronizers see an edge from any start state
interface rxdk_bench_if;
  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b1;
  logic          rx_clk_0 = 1'b0;
  logic          rx_clk_1 = 1'b0;
  logic          rx_clk_2 = 1'b0;
  logic          rx_clk_3 = 1'b0;
  logic          rx_rst_n_0 = 1'b1;
  logic          rx_rst_n_1 = 1'b1;
  logic          rx_rst_n_2 = 1'b1;
  logic          rx_rst_n_3 = 1'b1;
  logic [511:0]  phy_data_0;
  logic [511:0]  phy_data_1;
  logic [511:0]  phy_data_2;
  logic [511:0]  phy_data_3;
  logic [31:0]   phy_valid_0;
  logic [31:0]   phy_valid_1;
  logic [31:0]   phy_valid_2;
  logic [31:0]   phy_valid_3;
  logic [2047:0] flit_data;
  logic          flit_valid;
endinterface
