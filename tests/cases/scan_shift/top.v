module scan_top (core_clk,
    rx_clk_0,
    rx_clk_1,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input core_clk;
 input rx_clk_0;
 input rx_clk_1;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clknet_core;
 wire [1:0] hop;
 wire [1:0] part_out;
 wire [1:0] part_data;
 wire t0_qn;
 wire t1_qn;
 wire t2_qn;
 wire scan_chain_0_out;
 wire scan_chain_1_out;

 BUFx4_ASAP7_75t_L clkbuf_core (.A(core_clk),
    .Y(clknet_core));
 scan_part u_part_1 (.core_clk(clknet_core),
    .rx_clk(rx_clk_1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .data_in(data_in),
    .data_out(part_data[1]),
    .scan_in(scan_in),
    .scan_out(hop));
 scan_part u_part_0 (.core_clk(clknet_core),
    .rx_clk(rx_clk_0),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .data_in(part_data[1]),
    .data_out(part_data[0]),
    .scan_in({hop[1],
    hop[0]}),
    .scan_out(part_out));
 SDFHx1_ASAP7_75t_L \u_top/flag_q[0]$_DFF_P_  (.CLK(clknet_core),
    .D(part_data[0]),
    .QN(t0_qn),
    .SE(scan_en),
    .SI(part_out[0]));
 DLLx1_ASAP7_75t_L scan_lockup_0_end (.CLK(clknet_core),
    .D(t0_qn),
    .Q(scan_chain_0_out));
 SDFHx1_ASAP7_75t_L \u_top/flag_q[1]$_DFF_P_  (.CLK(clknet_core),
    .D(t0_qn),
    .QN(t1_qn),
    .SE(scan_en),
    .SI(part_out[1]));
 SDFHx1_ASAP7_75t_L \u_top/flag_q[2]$_DFF_P_  (.CLK(clknet_core),
    .D(t1_qn),
    .QN(t2_qn),
    .SE(scan_en),
    .SI(t1_qn));
 DLLx1_ASAP7_75t_L scan_lockup_1_end (.CLK(clknet_core),
    .D(t2_qn),
    .Q(scan_chain_1_out));
 AND2x2_ASAP7_75t_L _201_ (.A(t2_qn),
    .B(test_mode),
    .Y(data_out));
 assign scan_out[0] = scan_chain_0_out;
 assign scan_out[1] = scan_chain_1_out;
endmodule
