// ======================================================================
// bad_scan_chain.v   netlist with a broken shift and an unstitched flop
// ======================================================================

// Chain 1 loses its shift at u_count because SE arrives inverted, and
// u_spare is a scan flop on no chain. scripts/scan_shift_sim must fail.

module bad_scan_chain (clk,
    rst_n,
    data_in,
    data_out,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input data_in;
 output data_out;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire stage_0;
 wire stage_1;
 wire stage_2;
 wire count_0;
 wire count_1;
 wire count_2;
 wire shift_n;
 wire spare;
 wire \u_state.next[1] ;

 ICGx1_ASAP7_75t_R u_clock_gate (.CLK(clk), .ENA(rst_n), .SE(scan_en), .GCLK(gated_clk));

 SDFHx1_ASAP7_75t_L \u_state.q[0]  (.CLK(gated_clk), .D(data_in), .QN(stage_0), .SE(scan_en), .SI(scan_in[0]));
 SDFHx2_ASAP7_75t_SL \u_state.q[1]  (.CLK(gated_clk), .D(stage_0), .QN(stage_1), .SE(scan_en), .SI(stage_0));
 BUFx2_ASAP7_75t_R u_hold (.A(stage_1), .Y(\u_state.next[1] ));
 SDFHx1_ASAP7_75t_R \u_state.q[2]  (.CLK(clk), .D(stage_1), .QN(stage_2), .SE(scan_en), .SI(\u_state.next[1] ));

 INVx1_ASAP7_75t_R u_shift_n (.A(scan_en), .Y(shift_n));
 SDFHx1_ASAP7_75t_R \u_count.q[0]  (.CLK(clk), .D(stage_2), .QN(count_0), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_count.q[1]  (.CLK(clk), .D(data_in), .QN(count_1), .SE(shift_n), .SI(count_0));
 SDFHx1_ASAP7_75t_R \u_count.q[2]  (.CLK(clk), .D(count_1), .QN(count_2), .SE(scan_en), .SI(count_1));

 SDFHx1_ASAP7_75t_R u_spare (.CLK(clk), .D(count_2), .QN(spare), .SE(scan_en), .SI(1'b0));
 INVx1_ASAP7_75t_R u_out (.A(spare), .Y(data_out));

 assign scan_out[0] = stage_2;
 assign scan_out[1] = count_2;
endmodule
