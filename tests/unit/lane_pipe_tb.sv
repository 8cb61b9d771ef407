// Unit bench of the lane pipeline with behaviour models of its memories
`timescale 1ns / 1ps
`include "vtm_defs.vh"

module lane_pipe_tb;

    localparam W = `CELLS_PER_WORD;
    localparam FB_LATENCY = 6;

    // Clocks
    logic core_clk = 1'b0;
    logic rx_clk = 1'b0;
    logic ring_clk = 1'b0;
    real  rx_half_period = 1.6665;

    initial begin
        forever begin
            #0.3545 core_clk = ~core_clk;
        end
    end

    initial begin
        #0.217;
        forever begin
            #(rx_half_period) rx_clk = ~rx_clk;
        end
    end

    initial begin
        #1.3;
        forever begin
            #5.0 ring_clk = ~ring_clk;
        end
    end

    // Lane ports
    logic         core_rst_n = 1'b0;
    logic         rx_rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         rx_valid = 1'b0;
    logic [63:0]  rx_data = '0;
    logic         rx_die = 1'b0;
    logic [5:0]   rx_step = '0;
    logic [11:0]  rx_col = '0;
    logic         rx_last = 1'b0;
    wire          fb_valid;
    wire  [63:0]  fb_data;
    wire          fb_die;
    wire  [5:0]   fb_step;
    wire  [11:0]  fb_col;
    wire          fb_last;
    wire          ro_valid;
    logic         ro_ready = 1'b1;
    wire  [127:0] ro_data;
    wire          ro_die;
    wire          ro_kind;
    wire          ro_last;
    wire  [1:0]   ro_pending;
    logic         ring_in_valid = 1'b0;
    logic         ring_in_write = 1'b0;
    logic [3:0]   ring_in_node = '0;
    logic [5:0]   ring_in_reg = '0;
    logic [31:0]  ring_in_data = '0;
    wire          ring_out_valid;
    wire          ring_out_write;
    wire  [3:0]   ring_out_node;
    wire  [5:0]   ring_out_reg;
    wire  [31:0]  ring_out_data;
    wire  [1:0]   scan_out;
    wire  [7:0]   bk_addr;
    wire  [3:0]   bk_ce;
    wire  [3:0]   bk_we;
    wire  [511:0] bk_wdata;
    wire  [511:0] bk_rdata;
    wire  [6:0]   hs_raddr;
    wire  [1:0]   hs_ren;
    wire  [6:0]   hs_waddr;
    wire  [1:0]   hs_wen;
    wire  [127:0] hs_wdata;
    wire  [127:0] hs_rdata;
    logic         gate_req = 1'b0;
    wire          gate_idle;

    vtm_lane dut (
        .core_clk(core_clk),
        .rx_clk(rx_clk),
        .ring_clk(ring_clk),
        .core_rst_n(core_rst_n),
        .rx_rst_n(rx_rst_n),
        .ring_rst_n(ring_rst_n),
        .rx_valid(rx_valid),
        .rx_data(rx_data),
        .rx_die(rx_die),
        .rx_step(rx_step),
        .rx_col(rx_col),
        .rx_last(rx_last),
        .fb_valid(fb_valid),
        .fb_data(fb_data),
        .fb_die(fb_die),
        .fb_step(fb_step),
        .fb_col(fb_col),
        .fb_last(fb_last),
        .ro_valid(ro_valid),
        .ro_ready(ro_ready),
        .ro_data(ro_data),
        .ro_die(ro_die),
        .ro_kind(ro_kind),
        .ro_last(ro_last),
        .ro_pending(ro_pending),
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
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(2'b00),
        .scan_out(scan_out),
        .bk_addr(bk_addr),
        .bk_ce(bk_ce),
        .bk_we(bk_we),
        .bk_wdata(bk_wdata),
        .bk_rdata(bk_rdata),
        .hs_raddr(hs_raddr),
        .hs_ren(hs_ren),
        .hs_waddr(hs_waddr),
        .hs_wen(hs_wen),
        .hs_wdata(hs_wdata),
        .hs_rdata(hs_rdata),
        .gate_req(gate_req),
        .gate_idle(gate_idle)
    );

    lane_memories u_memories (
        .clk(core_clk),
        .bk_addr(bk_addr),
        .bk_ce(bk_ce),
        .bk_we(bk_we),
        .bk_wdata(bk_wdata),
        .bk_rdata(bk_rdata),
        .hs_raddr(hs_raddr),
        .hs_ren(hs_ren),
        .hs_waddr(hs_waddr),
        .hs_wen(hs_wen),
        .hs_wdata(hs_wdata),
        .hs_rdata(hs_rdata)
    );

    // Error count and watchdog
    int errors = 0;
    longint cycle = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at cycle %0d: %s", cycle, message);
        end
    endtask

    initial begin
        #2_000_000;
        $display("ERROR: watchdog expired at cycle %0d", cycle);
        $display("LANE PIPE FAIL (W=%0d)", W);
        $fatal(1, "watchdog");
    end

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    // Pattern
    function automatic logic [31:0] rotl(input logic [31:0] x, input int n);
        return (x << n) | (x >> (32 - n));
    endfunction

    function automatic logic [31:0] page_hash(input logic [31:0] seed, input logic [11:0] column, input logic half);
        logic [31:0] x;
        logic [31:0] keys [4];
        keys = '{32'h243F6A88, 32'h85A308D3, 32'h13198A2E, 32'h03707344};
        x = seed ^ {19'd0, half, column} ^ 32'h9E3779B9;
        for (int i = 0; i < 4; i++) begin
            x = (x + rotl(x, 5)) ^ rotl(x, 17) ^ keys[i];
        end
        return x;
    endfunction

    // Register sets programmed over the ring, and the active set of each die
    logic [11:0] set_base [2];
    logic [31:0] set_lower [2];
    logic [31:0] set_middle [2];
    logic [31:0] set_upper [2];
    logic [11:0] active_base [2];
    logic [31:0] active_lower [2];
    logic [31:0] active_middle [2];
    logic [31:0] active_upper [2];

    // Reference of the lane state
    logic         start_pending [2];
    logic         written [2][128];
    logic [63:0]  prev [2][128];
    logic [63:0]  flag [2][128];
    logic [383:0] code [2][128];
    logic [15:0]  bin_count [2][8][64];
    int           window_drops [2];

    typedef struct {
        longint      due;
        logic [63:0] data;
        logic        die;
        logic [5:0]  step;
        logic [11:0] col;
        logic        last;
    } beat_t;

    beat_t        fb_expected [$];
    logic [127:0] record_beats [$];
    logic         record_dies [$];
    int           records_done = 0;
    int           fb_seen = 0;
    int           flips_seen = 0;

    // Every pop, processed in pop order
    task automatic process_pop(input logic die, input logic [63:0] data, input logic [5:0] step,
                               input logic [11:0] col, input logic last, input logic tag_only);
        logic [11:0] offset;
        logic [63:0] read_prev;
        logic [63:0] read_flag;
        logic [383:0] read_code;
        logic [63:0] flip;
        logic [63:0] first;
        logic [2:0]  state;
        logic [31:0] lower;
        logic [31:0] middle;
        logic [31:0] upper;
        beat_t       beat;

        if (start_pending[die]) begin
            start_pending[die] = 1'b0;
            active_base[die] = set_base[die];
            active_lower[die] = set_lower[die];
            active_middle[die] = set_middle[die];
            active_upper[die] = set_upper[die];
            for (int e = 0; e < 128; e++) begin
                written[die][e] = 1'b0;
            end
        end

        offset = col - active_base[die];
        if (!tag_only && offset < 128) begin
            read_prev = prev[die][offset];
            read_flag = flag[die][offset];
            read_code = code[die][offset];
            // An entry that step 0 did not write gives no flips and keeps its contents
            flip = (step == 0 || !written[die][offset]) ? 64'd0 : (data ^ read_prev);
            first = flip & ~read_flag;
            if (step == 0 || written[die][offset]) begin
                prev[die][offset] = data;
                flag[die][offset] = (step == 0) ? 64'd0 : (read_flag | flip);
                for (int c = 0; c < 64; c++) begin
                    code[die][offset][6*c +: 6] = (step == 0) ? 6'd0 : (first[c] ? step : read_code[6*c +: 6]);
                end
            end
            if (step == 0) begin
                written[die][offset] = 1'b1;
            end
            for (int h = 0; h < 2; h++) begin
                lower = page_hash(active_lower[die], col, h[0]);
                middle = page_hash(active_middle[die], col, h[0]);
                upper = page_hash(active_upper[die], col, h[0]);
                for (int j = 0; j < 32; j++) begin
                    state = {upper[j], upper[j] ^ middle[j], upper[j] ^ middle[j] ^ lower[j]};
                    if (first[32*h+j]) begin
                        bin_count[die][state][step] = bin_count[die][state][step] + 16'd1;
                    end
                end
            end
            beat.due = cycle + FB_LATENCY;
            beat.data = flip;
            beat.die = die;
            beat.step = step;
            beat.col = col;
            beat.last = last;
            fb_expected.push_back(beat);
        end else if (!tag_only && !last) begin
            window_drops[die]++;
        end

        if (last) begin
            start_pending[die] = 1'b1;
            record_dies.push_back(die);
            for (int e = 0; e < 128; e++) begin
                for (int b = 0; b < 3; b++) begin
                    record_beats.push_back(written[die][e] ? code[die][e][128*b +: 128] : 128'd0);
                end
            end
            for (int s = 0; s < 64; s++) begin
                logic [127:0] histogram;
                for (int k = 0; k < 8; k++) begin
                    histogram[16*k +: 16] = bin_count[die][k][s];
                    bin_count[die][k][s] = 16'd0;
                end
                record_beats.push_back(histogram);
            end
        end
    endtask

    // Pops and pop rate
    logic counting = 1'b0;
    logic alternating = 1'b0;
    logic last_pop_die = 1'b0;
    int   pops_counted = 0;
    int   cycles_counted = 0;

    always @(posedge core_clk) begin
        if (dut.u_fifo0.pop) begin
            process_pop(1'b0, dut.u_fifo0.head_data, dut.u_fifo0.head_step, dut.u_fifo0.head_col,
                        dut.u_fifo0.head_last, dut.u_fifo0.head_tag_only);
        end
        if (dut.u_fifo1.pop) begin
            process_pop(1'b1, dut.u_fifo1.head_data, dut.u_fifo1.head_step, dut.u_fifo1.head_col,
                        dut.u_fifo1.head_last, dut.u_fifo1.head_tag_only);
        end
        if (dut.u_fifo0.pop && dut.u_fifo1.pop) begin
            fail("both dies popped in one cycle");
        end
        if (counting) begin
            cycles_counted++;
            if (dut.u_fifo0.pop || dut.u_fifo1.pop) begin
                pops_counted++;
                if (alternating && dut.u_fifo1.pop == last_pop_die) begin
                    fail("with both FIFOs backed up one die popped twice in a row");
                end
            end
        end
        if (dut.u_fifo0.pop || dut.u_fifo1.pop) begin
            last_pop_die = dut.u_fifo1.pop;
        end
    end

    // Flip bitmap port
    always @(posedge core_clk) begin
        if (fb_expected.size() > 0 && fb_expected[0].due < cycle) begin
            fail($sformatf("flip bitmap of die %0d column %0d step %0d missing",
                           fb_expected[0].die, fb_expected[0].col, fb_expected[0].step));
            void'(fb_expected.pop_front());
        end
        if (fb_valid) begin
            fb_seen++;
            if (fb_expected.size() == 0) begin
                fail("flip bitmap with no pop");
            end else if (fb_expected[0].due != cycle) begin
                fail($sformatf("flip bitmap %0d cycles after its pop, expected %0d",
                               cycle - fb_expected[0].due + FB_LATENCY, FB_LATENCY));
                void'(fb_expected.pop_front());
            end else begin
                if (fb_data !== fb_expected[0].data || fb_die !== fb_expected[0].die
                        || fb_step !== fb_expected[0].step || fb_col !== fb_expected[0].col
                        || fb_last !== fb_expected[0].last) begin
                    fail($sformatf("flip bitmap of die %0d column %0d step %0d: %h, expected %h",
                                   fb_expected[0].die, fb_expected[0].col, fb_expected[0].step,
                                   fb_data, fb_expected[0].data));
                end
                if (fb_data != 64'd0) begin
                    flips_seen++;
                end
                void'(fb_expected.pop_front());
            end
        end
    end

    // Readout port
    int record_beat = 0;
    longint record_start = 0;
    int longest_record = 0;
    logic random_ready = 1'b0;

    always @(negedge core_clk) begin
        ro_ready <= random_ready ? ($urandom_range(3) != 0) : 1'b1;
    end

    always @(posedge core_clk) begin
        if (ro_valid && ro_ready) begin
            if (record_dies.size() == 0) begin
                fail("readout beat with no record");
            end else begin
                logic [127:0] expected;
                expected = record_beats[record_beat];
                if (ro_die !== record_dies[0] || ro_kind !== (record_beat >= 384)
                        || ro_last !== (record_beat == 447) || ro_data !== expected) begin
                    fail($sformatf("readout beat %0d of die %0d: kind %0d last %0d data %h, expected die %0d data %h",
                                   record_beat, ro_die, ro_kind, ro_last, ro_data, record_dies[0], expected));
                end
                if (record_beat == 0) begin
                    record_start = cycle;
                end
                record_beat++;
                if (record_beat == 448 && !random_ready && cycle - record_start + 1 > longest_record) begin
                    longest_record = int'(cycle - record_start + 1);
                end
                if (record_beat == 448) begin
                    record_beat = 0;
                    records_done++;
                    void'(record_dies.pop_front());
                    for (int i = 0; i < 448; i++) begin
                        void'(record_beats.pop_front());
                    end
                end
            end
        end
    end

    // While gated the lane must stay quiet
    int gated_cycles = 0;

    always @(posedge core_clk) begin
        if (gate_req && gate_idle) begin
            gated_cycles++;
            if (dut.u_fifo0.pop || dut.u_fifo1.pop || fb_valid || ro_valid || bk_ce != 4'd0
                    || hs_ren != 2'd0 || hs_wen != 2'd0 || ro_pending != 2'd0) begin
                fail("activity while gated");
            end
        end
    end

    task automatic check_tags(input logic [1:0] expected);
        if (dut.active_tag !== expected) begin
            fail($sformatf("active tags %b, expected %b", dut.active_tag, expected));
        end
    endtask

    // Ring access, addressed to this lane alone
    task automatic ring_write(input logic [5:0] register, input logic [31:0] value);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_write = 1'b1;
        ring_in_node = 4'd0;
        ring_in_reg = register;
        ring_in_data = value;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_write = 1'b0;
    endtask

    task automatic program_set(input logic die, input logic [11:0] base, input logic tag);
        set_base[die] = base;
        set_lower[die] = $urandom;
        set_middle[die] = $urandom;
        set_upper[die] = $urandom;
        ring_write({2'd0, die, 3'd0}, {20'd0, base});
        ring_write({2'd0, die, 3'd1}, set_lower[die]);
        ring_write({2'd0, die, 3'd2}, set_middle[die]);
        ring_write({2'd0, die, 3'd3}, set_upper[die]);
        ring_write({2'd0, die, 3'd4}, {31'd0, tag});
        ring_write({2'd0, die, 3'd5}, 32'd0);
        // Let the copy reach the core shadows
        repeat (20) @(negedge ring_clk);
    endtask

    // rx port
    task automatic send_word(input logic die, input logic [5:0] step, input logic [11:0] col, input logic last);
        @(negedge rx_clk);
        rx_valid = 1'b1;
        rx_die = die;
        rx_step = step;
        rx_col = col;
        rx_last = last;
        rx_data = {$urandom, $urandom};
    endtask

    task automatic send_gap(input int cycles);
        repeat (cycles) begin
            @(negedge rx_clk);
            rx_valid = 1'b0;
        end
    endtask

    task automatic wait_idle();
        // Readouts drain and both FIFOs empty
        int quiet;
        quiet = 0;
        while (quiet < 200) begin
            @(posedge core_clk);
            if (ro_pending == 2'b00 && !dut.u_fifo0.head_valid && !dut.u_fifo1.head_valid
                    && fb_expected.size() == 0 && record_dies.size() == 0) begin
                quiet++;
            end else begin
                quiet = 0;
            end
        end
    endtask

    // One sweep of the first dies, interleaved: steps from first_step, columns from each die's base
    task automatic sweep(input int first_step, input int steps, input int columns, input int column_skip,
                         input int gap_chance, input logic with_last, input int dies = 2);
        for (int s = first_step; s < first_step + steps; s++) begin
            for (int k = 0; k < columns; k++) begin
                for (int d = 0; d < dies; d++) begin
                    logic last;
                    last = with_last && (s == first_step + steps - 1) && (k == columns - 1);
                    send_word(d[0], s[5:0], set_base[d] + 12'(k * column_skip), last);
                    if (gap_chance > 0 && $urandom_range(99) < gap_chance) begin
                        send_gap($urandom_range(3) + 1);
                    end
                end
            end
        end
        send_gap(1);
    endtask

    initial begin
        int expected_pops;

        for (int d = 0; d < 2; d++) begin
            start_pending[d] = 1'b1;
            window_drops[d] = 0;
            for (int k = 0; k < 8; k++) begin
                for (int s = 0; s < 64; s++) begin
                    bin_count[d][k][s] = 16'd0;
                end
            end
        end

        // Reset, then wait for the histogram clear and the first shadow copy
        #100;
        core_rst_n = 1'b1;
        rx_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #50;
        program_set(1'b0, 12'd100, 1'b1);
        program_set(1'b1, 12'd4000, 1'b1);
        while (!dut.lane_ready) begin
            @(posedge core_clk);
        end

        // Wordline 1: line rate with gaps, some entries never see step 0, die 1's window wraps
        check_tags(2'b00);
        sweep(0, 3, 96, 1, 20, 1'b0);
        check_tags(2'b11);
        sweep(3, 3, 128, 1, 20, 1'b1);
        wait_idle();
        $display("wordline 1 done: %0d flip bitmaps, %0d records", fb_seen, records_done);

        // Wordline 2: new sets, and words outside the window
        program_set(1'b0, 12'd2000, 1'b0);
        program_set(1'b1, 12'd7, 1'b0);
        check_tags(2'b11);
        sweep(0, 2, 150, 1, 0, 1'b0);
        check_tags(2'b00);
        sweep(2, 2, 128, 1, 0, 1'b1);
        wait_idle();
        $display("wordline 2 done: %0d flip bitmaps, %0d records", fb_seen, records_done);

        // Wordline 3: repeated columns with the FIFOs backed up, so entries come back within two slots
        sweep(0, 1, 8, 1, 0, 1'b0);
        rx_half_period = 0.15;
        for (int s = 1; s < 40; s++) begin
            for (int k = 0; k < 6; k++) begin
                send_word(k[0], s[5:0], set_base[k % 2] + 12'(k / 2 % 2), 1'b0);
            end
        end
        for (int s = 40; s < 60; s++) begin
            for (int k = 0; k < 6; k++) begin
                send_word(1'b0, s[5:0], set_base[0] + 12'(k / 3 % 2), 1'b0);
            end
        end
        rx_half_period = 1.6665;
        send_gap(10);
        sweep(60, 1, 4, 1, 0, 1'b1);
        wait_idle();
        $display("wordline 3 done: %0d flip bitmaps, %0d records", fb_seen, records_done);

        // Wordline 4: rx faster than the line keeps both FIFOs backed up
        rx_half_period = 0.15;
        fork
            sweep(0, 16, 128, 1, 0, 1'b0);
            begin
                repeat (200) @(posedge core_clk);
                @(posedge core_clk);
                alternating = 1'b1;
                counting = 1'b1;
                repeat (800) @(posedge core_clk);
                counting = 1'b0;
                alternating = 1'b0;
            end
        join
        expected_pops = (W == 64) ? cycles_counted / 2 : cycles_counted / 4;
        $display("FIGURE pops %0d in %0d core cycles, %0.2f core cycles per W-cell word",
                 pops_counted, cycles_counted, real'(cycles_counted) * W / 64.0 / pops_counted);
        if (pops_counted != expected_pops) begin
            fail($sformatf("sustained rate %0d pops in %0d cycles, expected %0d",
                           pops_counted, cycles_counted, expected_pops));
        end
        // Die 0 alone pops every slot and meets its own updates one slot later
        pops_counted = 0;
        cycles_counted = 0;
        fork
            sweep(16, 32, 128, 1, 0, 1'b0, 1);
            begin
                repeat (200) @(posedge core_clk);
                @(posedge core_clk);
                counting = 1'b1;
                repeat (800) @(posedge core_clk);
                counting = 1'b0;
            end
        join
        $display("FIGURE one die: pops %0d in %0d core cycles", pops_counted, cycles_counted);
        if (pops_counted != expected_pops) begin
            fail($sformatf("one die: %0d pops in %0d cycles, expected %0d",
                           pops_counted, cycles_counted, expected_pops));
        end

        // The last words find full FIFOs, so the wordline ends with tag-only entries
        sweep(48, 1, 16, 1, 0, 1'b1);
        rx_half_period = 1.6665;
        send_gap(10);
        wait_idle();
        $display("wordline 4 done: %0d flip bitmaps, %0d records, FIFO drops %0d %0d",
                 fb_seen, records_done, dut.u_fifo0.drop_count, dut.u_fifo1.drop_count);

        // Wordline 5: the readout port stalls at random
        random_ready = 1'b1;
        sweep(0, 3, 128, 1, 10, 1'b0);
        sweep(3, 1, 128, 1, 10, 1'b1);
        wait_idle();
        random_ready = 1'b0;
        $display("wordline 5 done: %0d flip bitmaps, %0d records", fb_seen, records_done);

        // Wordline 6: gated in mid-traffic and again while the readout runs
        fork
            begin
                sweep(0, 2, 128, 1, 0, 1'b0);
                sweep(2, 1, 128, 1, 0, 1'b1);
            end
            begin
                repeat (400) @(negedge core_clk);
                gate_req = 1'b1;
                while (!gate_idle) begin
                    @(negedge core_clk);
                end
                repeat (300) @(negedge core_clk);
                gate_req = 1'b0;
                while (gate_idle) begin
                    @(negedge core_clk);
                end
                while (ro_pending == 2'b00) begin
                    @(negedge core_clk);
                end
                repeat (50) @(negedge core_clk);
                gate_req = 1'b1;
                while (!gate_idle) begin
                    @(negedge core_clk);
                end
                if (ro_pending != 2'b00 || record_dies.size() != 0) begin
                    fail("gate_idle before the readout ended");
                end
                repeat (100) @(negedge core_clk);
                gate_req = 1'b0;
            end
        join
        wait_idle();
        $display("wordline 6 done: %0d flip bitmaps, %0d records, %0d cycles gated", fb_seen, records_done, gated_cycles);

        if (dut.window_drops0 != 16'(window_drops[0]) || dut.window_drops1 != 16'(window_drops[1])) begin
            fail($sformatf("window drops %0d %0d, expected %0d %0d",
                           dut.window_drops0, dut.window_drops1, window_drops[0], window_drops[1]));
        end
        if (records_done != 12) begin
            fail($sformatf("%0d records, expected 12", records_done));
        end
        if (flips_seen == 0) begin
            fail("no flip bitmap carried a flip");
        end

        $display("FIGURE flip bitmaps %0d, with flips %0d, records %0d", fb_seen, flips_seen, records_done);
        $display("FIGURE longest record with ro_ready high: %0d core cycles", longest_record);
        if (errors == 0) begin
            $display("LANE PIPE PASS (W=%0d)", W);
        end else begin
            $display("LANE PIPE FAIL (W=%0d): %0d errors", W, errors);
            $fatal(1, "lane pipe bench failed");
        end
        $finish;
    end

endmodule
