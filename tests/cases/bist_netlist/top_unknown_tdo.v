module rxdk_top (core_clk,
    core_rst_n,
    rx_clk_0,
    rx_rst_n_0,
    phy_data_0,
    phy_valid_0,
    rx_clk_1,
    rx_rst_n_1,
    phy_data_1,
    phy_valid_1,
    rx_clk_2,
    rx_rst_n_2,
    phy_data_2,
    phy_valid_2,
    rx_clk_3,
    rx_rst_n_3,
    phy_data_3,
    phy_valid_3,
    flit_data,
    flit_valid,
    cfg_in_data,
    cfg_in_valid,
    cfg_in_ready,
    cfg_out_data,
    cfg_out_valid,
    cfg_out_ready,
    tck,
    tms,
    tdi,
    trst_n,
    tdo,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input rx_clk_0;
 input rx_rst_n_0;
 input [511:0] phy_data_0;
 input [31:0] phy_valid_0;
 input rx_clk_1;
 input rx_rst_n_1;
 input [511:0] phy_data_1;
 input [31:0] phy_valid_1;
 input rx_clk_2;
 input rx_rst_n_2;
 input [511:0] phy_data_2;
 input [31:0] phy_valid_2;
 input rx_clk_3;
 input rx_rst_n_3;
 input [511:0] phy_data_3;
 input [31:0] phy_valid_3;
 output [2047:0] flit_data;
 output flit_valid;
 input [63:0] cfg_in_data;
 input cfg_in_valid;
 output cfg_in_ready;
 output [63:0] cfg_out_data;
 output cfg_out_valid;
 input cfg_out_ready;
 input tck;
 input tms;
 input tdi;
 input trst_n;
 output tdo;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 assign flit_data = 2048'b0;
 assign flit_valid = 1'b0;
 assign cfg_in_ready = 1'b0;
 assign cfg_out_data = 64'b0;
 assign cfg_out_valid = 1'b0;
 assign tdo = 1'bx;
 assign scan_out = 8'b0;

 rx_module u_module_0 ();
 rx_module u_module_1 ();
 rx_module u_module_2 ();
 rx_module u_module_3 ();
 fakeram7_64x256 \u_capture_ram_0/u_macro  ();
 fakeram7_64x256 \u_capture_ram_1/u_macro  ();
 fakeram7_64x256 \u_capture_ram_2/u_macro  ();
 fakeram7_64x256 \u_capture_ram_3/u_macro  ();
 fakeram7_64x256 \u_capture_ram_4/u_macro  ();
 fakeram7_64x256 \u_capture_ram_5/u_macro  ();
 fakeram7_64x256 \u_capture_ram_6/u_macro  ();
 fakeram7_64x256 \u_capture_ram_7/u_macro  ();
endmodule
