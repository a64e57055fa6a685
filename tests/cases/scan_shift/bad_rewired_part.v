module scan_part (core_clk,
    rx_clk,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input core_clk;
 input rx_clk;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clknet_core;
 wire clknet_rx_0;
 wire clknet_rx;
 wire si_0;
 wire f0_qn;
 wire lockup_0_q;
 wire f1_qn;
 wire f2_qn;
 wire f2_qn_bar;
 wire f3_qn;
 wire g0_qn;
 wire g1_qn;

 BUFx4_ASAP7_75t_L clkbuf_core (.A(core_clk),
    .Y(clknet_core));
 INVx2_ASAP7_75t_L clkinv_rx_0 (.A(rx_clk),
    .Y(clknet_rx_0));
 INVx4_ASAP7_75t_SL clkinv_rx_1 (.A(clknet_rx_0),
    .Y(clknet_rx));
 BUFx2_ASAP7_75t_L input1 (.A(scan_in[0]),
    .Y(si_0));
 SDFHx1_ASAP7_75t_L \u_core/state_q[0]$_DFF_P_  (.CLK(clknet_core),
    .D(data_in),
    .QN(f0_qn),
    .SE(scan_en),
    .SI(si_0));
 DLLx1_ASAP7_75t_L scan_lockup_0_0 (.CLK(clknet_core),
    .D(f0_qn),
    .Q(lockup_0_q));
 SDFLx1_ASAP7_75t_L \u_rx/capture_q[0]$_DFF_N_  (.CLK(clknet_rx),
    .D(f0_qn),
    .QN(f1_qn),
    .SE(scan_en),
    .SI(lockup_0_q));
 SDFHx1_ASAP7_75t_L \u_rx/word_q[0]$_DFF_P_  (.CLK(clknet_rx),
    .D(f1_qn),
    .QN(f2_qn),
    .SE(scan_en),
    .SI(data_in));
 INVx1_ASAP7_75t_L _101_ (.A(f2_qn),
    .Y(f2_qn_bar));
 SDFHx1_ASAP7_75t_L \u_rx/word_q[1]$_DFF_P_  (.CLK(clknet_rx),
    .D(f2_qn_bar),
    .QN(f3_qn),
    .SE(scan_en),
    .SI(f1_qn));
 DLLx1_ASAP7_75t_L scan_lockup_0_end (.CLK(clknet_rx),
    .D(f3_qn),
    .Q(scan_out[0]));
 SDFHx1_ASAP7_75t_L \u_rx/word_q[2]$_DFF_P_  (.CLK(clknet_rx),
    .D(f3_qn),
    .QN(g0_qn),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \u_rx/word_q[3]$_DFF_P_  (.CLK(clknet_rx),
    .D(g0_qn),
    .QN(g1_qn),
    .SE(scan_en),
    .SI(g0_qn));
 DLLx1_ASAP7_75t_L scan_lockup_1_end (.CLK(clknet_rx),
    .D(g1_qn),
    .Q(scan_out[1]));
 AND2x2_ASAP7_75t_L _102_ (.A(g1_qn),
    .B(test_mode),
    .Y(data_out));
endmodule
