// Reset domains done wrong, one fault to a flop, for the reset-domain check
module reset_bad (
    input  core_clk,
    input  rx_clk,
    input  scan_clk,
    input  test_mode,
    input  core_rst_n,
    input  rx_rst_n,
    input  enable,
    output fifo_ready_n,
    output cross_ready_n,
    output test_ready_n,
    output floating_ready_n,
    output data_clock_ready_n,
    output two_clocks_ready_n,
    output mystery_ready_n,
    output shift_ready_n,
    output divided_ready_n
);

    wire func_select;
    wire core_root;
    wire high;
    wire core_state_n;
    wire core_state;
    wire both_resets_n;
    wire test_mode_n;
    wire undriven;
    wire both_clocks;
    wire mystery_reset_n;
    wire ok_n;
    wire divided_clock_n;

    // Clock mux
    INVx2_ASAP7_75t_R u_select (.A(test_mode), .Y(func_select));
    AO22x2_ASAP7_75t_R u_core_mux (.A1(core_clk), .A2(func_select), .B1(scan_clk), .B2(test_mode), .Y(core_root));
    TIEHIx1_ASAP7_75t_R u_tie (.H(high));

    // A flop that is right
    DFFASRHQNx1_ASAP7_75t_R u_core_ok (.CLK(core_root), .D(high), .RESETN(core_rst_n), .SETN(high), .QN(ok_n));

    // Both resets straight into a core_clk synchronizer
    AND2x2_ASAP7_75t_R u_both_resets (.A(core_rst_n), .B(rx_rst_n), .Y(both_resets_n));
    DFFASRHQNx1_ASAP7_75t_R u_fifo_sync (.CLK(core_root), .D(high), .RESETN(both_resets_n), .SETN(high), .QN(fifo_ready_n));

    // A core_clk register resets an rx_clk flop without a synchronizer
    DFFHQNx1_ASAP7_75t_R u_core_state (.CLK(core_root), .D(ok_n), .QN(core_state_n));
    INVx2_ASAP7_75t_R u_core_state_inv (.A(core_state_n), .Y(core_state));
    DFFASRHQNx1_ASAP7_75t_R u_cross (.CLK(rx_clk), .D(high), .RESETN(core_state), .SETN(high), .QN(cross_ready_n));

    // Shift mode sets a flop asynchronously
    INVx2_ASAP7_75t_R u_test_inv (.A(test_mode), .Y(test_mode_n));
    DFFASRHQNx1_ASAP7_75t_R u_test_set (.CLK(core_root), .D(high), .RESETN(core_rst_n), .SETN(test_mode_n), .QN(test_ready_n));

    // Reset pin on a net that nothing drives
    DFFASRHQNx1_ASAP7_75t_R u_floating (.CLK(core_root), .D(high), .RESETN(undriven), .SETN(high), .QN(floating_ready_n));

    // Clock from a data port
    DFFASRHQNx1_ASAP7_75t_R u_data_clock (.CLK(enable), .D(high), .RESETN(core_rst_n), .SETN(high), .QN(data_clock_ready_n));

    // Clock of two functional clocks
    AND2x2_ASAP7_75t_R u_both_clocks (.A(core_clk), .B(rx_clk), .Y(both_clocks));
    DFFASRHQNx1_ASAP7_75t_R u_two_clocks (.CLK(both_clocks), .D(high), .RESETN(core_rst_n), .SETN(high), .QN(two_clocks_ready_n));

    // Reset through a cell that no library knows
    mystery_cell u_mystery (.A(core_rst_n), .Y(mystery_reset_n));
    DFFASRHQNx1_ASAP7_75t_R u_mystery_reset (.CLK(core_root), .D(high), .RESETN(mystery_reset_n), .SETN(high), .QN(mystery_ready_n));

    // Clock of shift mode alone
    DFFASRHQNx1_ASAP7_75t_R u_shift_only (.CLK(scan_clk), .D(high), .RESETN(core_rst_n), .SETN(high), .QN(shift_ready_n));

    // Clock from a register output
    DFFHQNx1_ASAP7_75t_R u_divider (.CLK(core_root), .D(divided_clock_n), .QN(divided_clock_n));
    DFFASRHQNx1_ASAP7_75t_R u_divided (.CLK(divided_clock_n), .D(high), .RESETN(core_rst_n), .SETN(high), .QN(divided_ready_n));

endmodule
