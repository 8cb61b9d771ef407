// Reset domains done right, for the reset-domain check
module reset_good (
    input  core_clk,
    input  rx_clk,
    input  scan_clk,
    input  test_mode,
    input  core_rst_n,
    input  rx_rst_n,
    input  enable,
    output core_ready_n
);

    wire func_select;
    wire core_root;
    wire core_gated;
    wire rx_root_n;
    wire rx_root;
    wire high;
    wire core_reset_buffered;
    wire core_stage1_n;
    wire core_stage2_n;
    wire rx_stage1_n;
    wire rx_stage2_n;
    wire rx_in_core1_n;
    wire rx_in_core2_n;
    wire hold_reset_n;

    // Clock mux, clock gate and rx clock buffers
    INVx2_ASAP7_75t_R u_select (.A(test_mode), .Y(func_select));
    AO22x2_ASAP7_75t_R u_core_mux (.A1(core_clk), .A2(func_select), .B1(scan_clk), .B2(test_mode), .Y(core_root));
    ICGx1_ASAP7_75t_R u_core_gate (.CLK(core_root), .ENA(enable), .SE(test_mode), .GCLK(core_gated));
    INVx2_ASAP7_75t_R u_rx_clock_inv1 (.A(rx_clk), .Y(rx_root_n));
    INVx2_ASAP7_75t_R u_rx_clock_inv2 (.A(rx_root_n), .Y(rx_root));
    TIEHIx1_ASAP7_75t_R u_tie (.H(high));

    // core_clk reset synchronizer
    BUFx2_ASAP7_75t_R u_core_reset_buffer (.A(core_rst_n), .Y(core_reset_buffered));
    DFFASRHQNx1_ASAP7_75t_R u_core_sync1 (.CLK(core_gated), .D(high), .RESETN(core_reset_buffered), .SETN(high), .QN(core_stage1_n));
    DFFASRHQNx1_ASAP7_75t_R u_core_sync2 (.CLK(core_gated), .D(core_stage1_n), .RESETN(core_reset_buffered), .SETN(high), .QN(core_stage2_n));

    // rx_clk reset synchronizer
    DFFASRHQNx1_ASAP7_75t_R u_rx_sync1 (.CLK(rx_root), .D(high), .RESETN(rx_rst_n), .SETN(high), .QN(rx_stage1_n));
    DFFASRHQNx1_ASAP7_75t_R u_rx_sync2 (.CLK(rx_root), .D(rx_stage1_n), .RESETN(rx_rst_n), .SETN(high), .QN(rx_stage2_n));

    // rx reset into core_clk through two flops, then with the core reset
    DFFHQNx1_ASAP7_75t_R u_rx_in_core1 (.CLK(core_gated), .D(rx_stage2_n), .QN(rx_in_core1_n));
    DFFHQNx1_ASAP7_75t_R u_rx_in_core2 (.CLK(core_gated), .D(rx_in_core1_n), .QN(rx_in_core2_n));
    AND2x2_ASAP7_75t_R u_hold_reset (.A(core_rst_n), .B(rx_in_core2_n), .Y(hold_reset_n));
    DFFASRHQNx1_ASAP7_75t_R u_core_hold (.CLK(core_root), .D(core_stage2_n), .RESETN(hold_reset_n), .SETN(high), .QN(core_ready_n));

endmodule
