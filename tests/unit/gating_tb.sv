// Unit bench of the top's clock gates, watched through the hierarchy
`timescale 1ps / 1ps

module gating_tb;

    localparam longint WATCHDOG_PS = 64'd200_000_000;

    // Ports
    logic [7:0]   rx_clk = 8'd0;
    logic [7:0]   rx_rst_n = 8'd0;
    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         scan_clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         ring_in_valid = 1'b0;
    logic         ring_in_write = 1'b0;
    logic [3:0]   ring_in_node = 4'd0;
    logic [5:0]   ring_in_reg = 6'd0;
    logic [31:0]  ring_in_data = 32'd0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = 16'd0;
    wire  [7:0]   fb_valid;
    wire  [511:0] fb_data;
    wire  [7:0]   fb_die;
    wire  [47:0]  fb_step;
    wire  [95:0]  fb_col;
    wire  [7:0]   fb_last;
    wire          ro_valid;
    wire  [127:0] ro_data;
    wire  [2:0]   ro_lane;
    wire          ro_die;
    wire          ro_kind;
    wire          ro_last;
    wire          ring_out_valid;
    wire          ring_out_write;
    wire  [3:0]   ring_out_node;
    wire  [5:0]   ring_out_reg;
    wire  [31:0]  ring_out_data;
    wire  [15:0]  scan_out;

    vtm_top dut (
        .rx_clk(rx_clk),
        .rx_rst_n(rx_rst_n),
        .rx_valid(8'd0),
        .rx_data(512'd0),
        .rx_die(8'd0),
        .rx_step(48'd0),
        .rx_col(96'd0),
        .rx_last(8'd0),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .scan_clk(scan_clk),
        .fb_valid(fb_valid),
        .fb_data(fb_data),
        .fb_die(fb_die),
        .fb_step(fb_step),
        .fb_col(fb_col),
        .fb_last(fb_last),
        .ro_valid(ro_valid),
        .ro_ready(1'b1),
        .ro_data(ro_data),
        .ro_lane(ro_lane),
        .ro_die(ro_die),
        .ro_kind(ro_kind),
        .ro_last(ro_last),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .ring_in_valid(ring_in_valid),
        .ring_in_write(ring_in_write),
        .ring_in_node(ring_in_node),
        .ring_in_reg(ring_in_reg),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_write(ring_out_write),
        .ring_out_node(ring_out_node),
        .ring_out_reg(ring_out_reg),
        .ring_out_data(ring_out_data),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Clocks. Each one stops low once its run flag drops, since test_mode may change only
    // while the clocks are stopped.
    bit clocks_run = 1'b1;

    always #355 if (clocks_run || core_clk) core_clk = ~core_clk;
    always #1667 if (clocks_run || rx_clk[0]) rx_clk = ~rx_clk;
    always #5000 if (clocks_run || ring_clk) ring_clk = ~ring_clk;

    initial begin
        #2100;
        forever #5000 if (clocks_run || scan_clk) scan_clk = ~scan_clk;
    end

    // Rising edges of the clock roots and of lanes 0 and 1's gated clocks
    int root_edges = 0;
    int sram_edges [2] = '{0, 0};
    int partition_edges [2] = '{0, 0};

    always @(posedge dut.core_clk_root) root_edges++;
    always @(posedge dut.sram_clk[0]) sram_edges[0]++;
    always @(posedge dut.sram_clk[1]) sram_edges[1]++;
    always @(posedge dut.lane_core_clk[0]) partition_edges[0]++;
    always @(posedge dut.lane_core_clk[1]) partition_edges[1]++;

    int failures = 0;
    int checks_passed = 0;

    task automatic fail(input string message);
        failures++;
        $display("FAIL at %0t ps: %s", $time, message);
    endtask

    task automatic pass(input string name);
        checks_passed++;
        $display("pass: %s", name);
    endtask

    initial begin
        #(WATCHDOG_PS);
        $display("FAIL: watchdog expired");
        $fatal(1, "watchdog");
    end

    task automatic ring_write(input logic [5:0] register, input logic [31:0] data);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_write = 1'b1;
        ring_in_node = 4'd0;
        ring_in_reg = register;
        ring_in_data = data;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_write = 1'b0;
    endtask

    task automatic wait_enables(input logic expected, input int limit_cycles);
        int cycles;
        cycles = 0;
        while ((dut.sram_enable[0] !== expected || dut.partition_enable[0] !== expected) &&
               cycles < limit_cycles) begin
            @(posedge core_clk);
            cycles++;
        end
    endtask

    // Counts the edges over a number of root clock cycles, with lane 0's SRAM enable low
    // throughout when closed is set
    task automatic count_edges(input int cycles, input bit closed, output int root,
                               output int sram0, output int sram1, output int partition0,
                               output int partition1);
        bit opened;
        opened = 1'b0;
        @(negedge dut.core_clk_root);
        root_edges = 0;
        sram_edges = '{0, 0};
        partition_edges = '{0, 0};
        repeat (cycles) begin
            @(negedge dut.core_clk_root);
            opened |= dut.sram_enable[0] !== 1'b0;
        end
        root = root_edges;
        sram0 = sram_edges[0];
        sram1 = sram_edges[1];
        partition0 = partition_edges[0];
        partition1 = partition_edges[1];
        if (closed && opened)
            fail("lane 0's SRAM enable rose while its gate was to stay closed");
    endtask

    task automatic stop_clocks();
        clocks_run = 1'b0;
        #20000;
    endtask

    task automatic start_clocks();
        clocks_run = 1'b1;
        #20000;
    endtask

    int root;
    int sram0;
    int sram1;
    int partition0;
    int partition1;

    initial begin
        // Reset with every clock running
        #30000;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        rx_rst_n = 8'hFF;
        repeat (400) @(posedge core_clk);

        // Functional mode, both lanes open
        count_edges(100, 1'b0, root, sram0, sram1, partition0, partition1);
        if (root == 100 && sram0 == root && partition0 == root && sram1 == root)
            pass("functional mode, open: both of lane 0's gated clocks follow the core clock");
        else
            fail($sformatf("functional mode, open: %0d root edges, lane 0 SRAM %0d, partition %0d, lane 1 SRAM %0d",
                           root, sram0, partition0, sram1));

        // Functional mode, lane 0 gated over the ring
        ring_write(6'd0, 32'h1);
        wait_enables(1'b0, 4000);
        if (dut.sram_enable[0] !== 1'b0 || dut.partition_enable[0] !== 1'b0)
            fail("lane 0's gates did not close after GATE_REQ");
        count_edges(200, 1'b1, root, sram0, sram1, partition0, partition1);
        if (sram0 == 0 && partition0 == 0 && sram1 == root && partition1 == root)
            pass("functional mode, gated: lane 0's SRAM-group and partition clocks stop, lane 1's run");
        else
            fail($sformatf("functional mode, gated: %0d root edges, lane 0 SRAM %0d, partition %0d, lane 1 SRAM %0d, partition %0d",
                           root, sram0, partition0, sram1, partition1));

        // Functional mode, ungated again
        ring_write(6'd0, 32'h0);
        wait_enables(1'b1, 4000);
        count_edges(100, 1'b0, root, sram0, sram1, partition0, partition1);
        if (sram0 == root && partition0 == root)
            pass("functional mode, ungated: lane 0's clocks run again");
        else
            fail($sformatf("functional mode, ungated: %0d root edges, lane 0 SRAM %0d, partition %0d",
                           root, sram0, partition0));

        // Test mode with lane 0's enables low. The head keeps the request, so the enables stay
        // low in capture, and the gates must pass scan_clk all the same.
        ring_write(6'd0, 32'h1);
        wait_enables(1'b0, 4000);
        stop_clocks();
        test_mode = 1'b1;
        start_clocks();
        count_edges(20, 1'b1, root, sram0, sram1, partition0, partition1);
        if (root == 20 && sram0 == root && partition0 == root)
            pass("test mode, capture with the enables low: lane 0's gated clocks follow scan_clk");
        else
            fail($sformatf("test mode, capture: %0d root edges, lane 0 SRAM %0d, partition %0d",
                           root, sram0, partition0));

        scan_en = 1'b1;
        count_edges(20, 1'b0, root, sram0, sram1, partition0, partition1);
        if (root == 20 && sram0 == root && partition0 == root && sram1 == root)
            pass("shift mode: every gated clock follows scan_clk");
        else
            fail($sformatf("shift mode: %0d root edges, lane 0 SRAM %0d, partition %0d, lane 1 SRAM %0d",
                           root, sram0, partition0, sram1));
        scan_en = 1'b0;
        stop_clocks();
        test_mode = 1'b0;

        $display("gating_tb: %0d passed, %0d failed", checks_passed, failures);
        if (failures != 0)
            $fatal(1, "gating_tb failed");
        $finish;
    end

endmodule
