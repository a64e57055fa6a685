`timescale 1ns/1ps

module rxdk_tb;
  import rxdk_tests_pkg::*;

  rxdk_bench_if bus ();
  rxdk_cfg_if   cfg ();
  rxdk_tap_if   tap ();
  logic [7:0]   scan_out;

  rxdk_top dut (
    .core_clk      (bus.core_clk),
    .core_rst_n    (bus.core_rst_n),
    .rx_clk_0      (bus.rx_clk_0),
    .rx_rst_n_0    (bus.rx_rst_n_0),
    .phy_data_0    (bus.phy_data_0),
    .phy_valid_0   (bus.phy_valid_0),
    .rx_clk_1      (bus.rx_clk_1),
    .rx_rst_n_1    (bus.rx_rst_n_1),
    .phy_data_1    (bus.phy_data_1),
    .phy_valid_1   (bus.phy_valid_1),
    .rx_clk_2      (bus.rx_clk_2),
    .rx_rst_n_2    (bus.rx_rst_n_2),
    .phy_data_2    (bus.phy_data_2),
    .phy_valid_2   (bus.phy_valid_2),
    .rx_clk_3      (bus.rx_clk_3),
    .rx_rst_n_3    (bus.rx_rst_n_3),
    .phy_data_3    (bus.phy_data_3),
    .phy_valid_3   (bus.phy_valid_3),
    .flit_data     (bus.flit_data),
    .flit_valid    (bus.flit_valid),
    .cfg_in_data   (cfg.in_data),
    .cfg_in_valid  (cfg.in_valid),
    .cfg_in_ready  (cfg.in_ready),
    .cfg_out_data  (cfg.out_data),
    .cfg_out_valid (cfg.out_valid),
    .cfg_out_ready (cfg.out_ready),
    .tck           (tap.tck),
    .tms           (tap.tms),
    .tdi           (tap.tdi),
    .trst_n        (tap.trst_n),
    .tdo           (tap.tdo),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  rxdk_tests tests;

  initial begin
    tests = new(bus, cfg, tap);
    tests.run();
  end

endmodule
