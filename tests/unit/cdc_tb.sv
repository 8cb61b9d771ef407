// Unit bench of the lane's rx FIFO, ring node and reset synchronizers
`timescale 1ns / 1fs

module cdc_tb;

    // Clocks with a random start phase
    logic core_free = 1'b0;
    logic core_enable = 1'b1;
    logic core_enable_latched = 1'b1;
    wire  core_clk;
    logic rx_clk = 1'b0;
    logic ring_clk = 1'b0;

    initial begin
        #($urandom_range(709000) / 1.0e6);
        forever begin
            #0.354 core_free = 1'b1;
            #0.355 core_free = 1'b0;
        end
    end

    // Lane clock gate
    always @(negedge core_free) begin
        core_enable_latched <= core_enable;
    end

    assign core_clk = core_free & core_enable_latched;

    initial begin
        #($urandom_range(3333000) / 1.0e6);
        forever begin
            #1.666 rx_clk = 1'b1;
            #1.667 rx_clk = 1'b0;
        end
    end

    initial begin
        #($urandom_range(10000000) / 1.0e6);
        forever begin
            #5.0 ring_clk = 1'b1;
            #5.0 ring_clk = 1'b0;
        end
    end

    // Resets
    logic core_rst_n = 1'b0;
    logic rx_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic test_mode = 1'b0;
    wire  core_reset_n;
    wire  fifo_core_reset_n;
    wire  rx_clear;
    wire  fifo_rx_reset_n;
    wire  rx_reset_n;
    wire  ring_reset_n;
    wire  xfer_ring_reset_n;
    wire  xfer_core_reset_n;
    wire  snap_rx_reset_n;
    wire  snap_ring_reset_n;

    lane_resets u_resets (
        .core_clk(core_clk),
        .rx_clk(rx_clk),
        .ring_clk(ring_clk),
        .core_rst_n(core_rst_n),
        .rx_rst_n(rx_rst_n),
        .ring_rst_n(ring_rst_n),
        .test_mode(test_mode),
        .core_reset_n(core_reset_n),
        .fifo_core_reset_n(fifo_core_reset_n),
        .rx_clear(rx_clear),
        .fifo_rx_reset_n(fifo_rx_reset_n),
        .rx_reset_n(rx_reset_n),
        .ring_reset_n(ring_reset_n),
        .xfer_ring_reset_n(xfer_ring_reset_n),
        .xfer_core_reset_n(xfer_core_reset_n),
        .snap_rx_reset_n(snap_rx_reset_n),
        .snap_ring_reset_n(snap_ring_reset_n)
    );

    // FIFO
    logic        wr_valid = 1'b0;
    logic [63:0] wr_data = 64'd0;
    logic [5:0]  wr_step = 6'd0;
    logic [11:0] wr_col = 12'd0;
    logic        wr_last = 1'b0;
    wire  [15:0] drop_count;
    logic        core_ready = 1'b0;
    wire         head_valid;
    wire  [63:0] head_data;
    wire  [5:0]  head_step;
    wire  [11:0] head_col;
    wire         head_last;
    wire         head_tag_only;
    logic        pop_enable = 1'b0;
    logic        slot_phase = 1'b0;
    wire         pop;

    assign pop = pop_enable & slot_phase & head_valid;

    lane_rx_fifo u_fifo (
        .rx_clk(rx_clk),
        .fifo_rx_reset_n(fifo_rx_reset_n),
        .rx_reset_n(rx_reset_n),
        .wr_valid(wr_valid),
        .wr_data(wr_data),
        .wr_step(wr_step),
        .wr_col(wr_col),
        .wr_last(wr_last),
        .drop_count(drop_count),
        .core_clk(core_clk),
        .fifo_core_reset_n(fifo_core_reset_n),
        .rx_clear(rx_clear),
        .core_ready(core_ready),
        .head_valid(head_valid),
        .head_data(head_data),
        .head_step(head_step),
        .head_col(head_col),
        .head_last(head_last),
        .head_tag_only(head_tag_only),
        .pop(pop)
    );

    // Ring node
    logic        ring_in_valid = 1'b0;
    logic        ring_in_write = 1'b0;
    logic [3:0]  ring_in_node = 4'd0;
    logic [5:0]  ring_in_reg = 6'd0;
    logic [31:0] ring_in_data = 32'd0;
    wire         ring_out_valid;
    wire         ring_out_write;
    wire  [3:0]  ring_out_node;
    wire  [5:0]  ring_out_reg;
    wire  [31:0] ring_out_data;
    wire         shadow_valid;
    wire  [11:0] shadow_base0;
    wire  [31:0] shadow_seed_lower0;
    wire  [31:0] shadow_seed_middle0;
    wire  [31:0] shadow_seed_upper0;
    wire         shadow_tag0;
    wire  [11:0] shadow_base1;
    wire  [31:0] shadow_seed_lower1;
    wire  [31:0] shadow_seed_middle1;
    wire  [31:0] shadow_seed_upper1;
    wire         shadow_tag1;
    logic [1:0]  active_tag = 2'd0;
    logic        gate_idle = 1'b0;
    logic [15:0] window_drops0 = 16'd0;
    logic [15:0] window_drops1 = 16'd0;
    logic [15:0] fifo_drops1 = 16'd0;

    lane_ring_node u_node (
        .ring_clk(ring_clk),
        .ring_reset_n(ring_reset_n),
        .xfer_ring_reset_n(xfer_ring_reset_n),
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
        .core_clk(core_clk),
        .xfer_core_reset_n(xfer_core_reset_n),
        .shadow_valid(shadow_valid),
        .shadow_base0(shadow_base0),
        .shadow_seed_lower0(shadow_seed_lower0),
        .shadow_seed_middle0(shadow_seed_middle0),
        .shadow_seed_upper0(shadow_seed_upper0),
        .shadow_tag0(shadow_tag0),
        .shadow_base1(shadow_base1),
        .shadow_seed_lower1(shadow_seed_lower1),
        .shadow_seed_middle1(shadow_seed_middle1),
        .shadow_seed_upper1(shadow_seed_upper1),
        .shadow_tag1(shadow_tag1),
        .active_tag(active_tag),
        .lane_ready(core_ready),
        .gate_idle(gate_idle),
        .window_drops0(window_drops0),
        .window_drops1(window_drops1),
        .rx_clk(rx_clk),
        .snap_rx_reset_n(snap_rx_reset_n),
        .snap_ring_reset_n(snap_ring_reset_n),
        .fifo_drops0(drop_count),
        .fifo_drops1(fifo_drops1)
    );

    // Error reporting
    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR at %0t: %s", $time, message);
        if (errors >= 20) begin
            $display("CDC FAIL: %0d errors", errors);
            $fatal(1, "too many errors");
        end
    endtask

    // Watchdog
    initial begin
        #400000;
        $display("CDC FAIL: watchdog expired");
        $fatal(1, "watchdog");
    end

    // Slot phase and pop control
    int pop_mode = 0;
    int pop_percent = 100;
    int core_cycle = 0;

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
        slot_phase <= ~slot_phase;
        pop_enable <= (pop_mode == 1) || (pop_mode == 2 && $urandom_range(99) < pop_percent);
    end

    // Scoreboard of the words that met the ready level on the rx side
    typedef struct packed {
        logic [63:0] data;
        logic [5:0]  step;
        logic [11:0] col;
        logic        last;
    } word_t;

    word_t sent[$];
    int    next_index = 0;
    int    drops_expected = 0;
    int    discarded = 0;
    int    words_popped = 0;
    int    tags_popped = 0;
    int    drops_total = 0;
    int    last_pop_cycle = 0;
    int    pop_gaps[$];

    always @(posedge rx_clk) begin
        if (wr_valid) begin
            if (u_fifo.ready_rx) begin
                sent.push_back('{data: wr_data, step: wr_step, col: wr_col, last: wr_last});
            end else begin
                discarded++;
            end
        end
    end

    always @(posedge core_clk) begin
        int index;
        if (pop) begin
            pop_gaps.push_back(core_cycle - last_pop_cycle);
            last_pop_cycle = core_cycle;
            if (head_tag_only) begin
                index = next_index;
                while (index < sent.size() && !sent[index].last) begin
                    index++;
                end
                if (index >= sent.size()) begin
                    fail("tag-only entry without a dropped last word");
                end else begin
                    if (!head_last) begin
                        fail("tag-only entry without its last flag");
                    end
                    drops_expected += index - next_index + 1;
                    next_index = index + 1;
                end
                tags_popped++;
            end else begin
                index = next_index;
                while (index < sent.size() && sent[index].data[31:0] != head_data[31:0]) begin
                    index++;
                end
                if (index >= sent.size()) begin
                    fail($sformatf("popped word %0d was never sent or came out of order", head_data[31:0]));
                end else begin
                    for (int skipped = next_index; skipped < index; skipped++) begin
                        if (sent[skipped].last) begin
                            fail($sformatf("dropped last word %0d left no tag-only entry", sent[skipped].data[31:0]));
                        end
                    end
                    if (head_data != sent[index].data || head_step != sent[index].step ||
                        head_col != sent[index].col || head_last != sent[index].last) begin
                        fail($sformatf("popped word %0d has wrong contents", head_data[31:0]));
                    end
                    drops_expected += index - next_index;
                    next_index = index + 1;
                end
                words_popped++;
            end
        end
    end

    // Gray pointers move one bit at a time
    logic [3:0] last_write_gray = 4'd0;
    logic [3:0] last_read_gray = 4'd0;
    logic       write_gray_checked = 1'b0;
    logic       read_gray_checked = 1'b0;

    always @(posedge rx_clk) begin
        if (write_gray_checked && fifo_rx_reset_n && $countones(u_fifo.write_gray ^ last_write_gray) > 1) begin
            fail("write pointer changed in more than one bit");
        end
        last_write_gray <= u_fifo.write_gray;
        write_gray_checked <= fifo_rx_reset_n;
    end

    always @(posedge core_clk) begin
        if (read_gray_checked && fifo_core_reset_n && $countones(u_fifo.read_gray ^ last_read_gray) > 1) begin
            fail("read pointer changed in more than one bit");
        end
        last_read_gray <= u_fifo.read_gray;
        read_gray_checked <= fifo_core_reset_n;
    end

    // rx words, driven on the falling edge
    int unsigned next_sequence = 1;

    task automatic send_word(input logic last);
        @(negedge rx_clk);
        wr_valid <= 1'b1;
        wr_data <= {$urandom(), next_sequence};
        wr_step <= 6'($urandom());
        wr_col <= 12'($urandom());
        wr_last <= last;
        next_sequence++;
    endtask

    task automatic rx_idle(input int cycles);
        repeat (cycles) begin
            @(negedge rx_clk);
            wr_valid <= 1'b0;
            wr_last <= 1'b0;
        end
    endtask

    task automatic send_stream(input int count, input int max_gap, input int last_spacing);
        int since_last = 0;
        for (int n = 0; n < count; n++) begin
            since_last++;
            if (since_last >= last_spacing && $urandom_range(3) == 0) begin
                send_word(1'b1);
                since_last = 0;
            end else begin
                send_word(1'b0);
            end
            if (max_gap > 0) begin
                rx_idle($urandom_range(max_gap));
            end
        end
        rx_idle(1);
    endtask

    task automatic fifo_checkpoint(input string phase, input int expect_drops);
        pop_mode = 1;
        repeat (300) @(posedge core_clk);
        if (head_valid) begin
            fail({phase, ": FIFO not drained"});
        end
        for (int index = next_index; index < sent.size(); index++) begin
            if (sent[index].last) begin
                fail({phase, ": dropped last word at the end left no tag-only entry"});
            end
            drops_expected++;
        end
        next_index = sent.size();
        if (drop_count != 16'(drops_expected)) begin
            fail($sformatf("%s: drop counter %0d, expected %0d", phase, drop_count, drops_expected));
        end
        if (expect_drops >= 0 && drops_expected != expect_drops) begin
            fail($sformatf("%s: %0d drops, expected %0d", phase, drops_expected, expect_drops));
        end
        $display("%s: %0d words popped, %0d tag-only entries, %0d dropped, %0d discarded so far",
                 phase, words_popped, tags_popped, drops_expected, discarded);
    endtask

    task automatic fifo_forget(input logic counter_cleared);
        sent.delete();
        next_index = 0;
        if (counter_cleared) begin
            drops_total += drops_expected;
            drops_expected = 0;
        end
    endtask

    // Source counters for the snapshots
    always @(posedge rx_clk) begin
        fifo_drops1 <= fifo_drops1 + 16'd1;
    end

    always @(posedge core_clk) begin
        window_drops0 <= window_drops0 + 16'd1;
        if (core_cycle % 3 == 0) begin
            window_drops1 <= window_drops1 + 16'd1;
        end
    end

    int          ring_edges = 0;
    logic [15:0] fifo_drops1_at[int];
    logic [15:0] window_drops0_at[int];
    logic [15:0] window_drops1_at[int];
    logic [3:0]  status_at[int];

    always @(posedge ring_clk) begin
        fifo_drops1_at[ring_edges] = fifo_drops1;
        window_drops0_at[ring_edges] = window_drops0;
        window_drops1_at[ring_edges] = window_drops1;
        status_at[ring_edges] = {gate_idle, core_ready, active_tag};
        ring_edges <= ring_edges + 1;
    end

    // Pending set model and shadow coherence
    logic [11:0]  model_base[2];
    logic [31:0]  model_lower[2];
    logic [31:0]  model_middle[2];
    logic [31:0]  model_upper[2];
    logic         model_tag[2];
    logic [108:0] committed[2];
    logic [217:0] set_history[$];
    int           history_match = 0;
    int           shadow_copies = 0;
    wire  [217:0] shadow_sets;

    assign shadow_sets = {shadow_tag1, shadow_seed_upper1, shadow_seed_middle1, shadow_seed_lower1, shadow_base1,
                          shadow_tag0, shadow_seed_upper0, shadow_seed_middle0, shadow_seed_lower0, shadow_base0};

    function automatic logic [108:0] pending_set(input int die);
        return {model_tag[die], model_upper[die], model_middle[die], model_lower[die], model_base[die]};
    endfunction

    // The shadows follow the committed sets
    function automatic logic [217:0] model_sets();
        return {committed[1], committed[0]};
    endfunction

    task automatic model_clear();
        for (int die = 0; die < 2; die++) begin
            model_base[die] = 12'd0;
            model_lower[die] = 32'd0;
            model_middle[die] = 32'd0;
            model_upper[die] = 32'd0;
            model_tag[die] = 1'b0;
            committed[die] = 109'd0;
        end
        set_history.push_back(model_sets());
    endtask

    function automatic logic is_pending_register(input logic [5:0] number);
        return number <= 6'd12 && number[2:0] <= 3'd4;
    endfunction

    function automatic logic [31:0] model_read(input logic [5:0] number);
        int die;
        die = int'(number[3]);
        if (!is_pending_register(number)) begin
            return 32'd0;
        end
        case (number[2:0])
            3'd0: return {20'd0, model_base[die]};
            3'd1: return model_lower[die];
            3'd2: return model_middle[die];
            3'd3: return model_upper[die];
            default: return {31'd0, model_tag[die]};
        endcase
    endfunction

    task automatic model_write(input logic [5:0] number, input logic [31:0] value);
        int die;
        die = int'(number[3]);
        if (number == 6'd5 || number == 6'd13) begin
            committed[die] = pending_set(die);
            set_history.push_back(model_sets());
            return;
        end
        if (!is_pending_register(number)) begin
            return;
        end
        case (number[2:0])
            3'd0: model_base[die] = value[11:0];
            3'd1: model_lower[die] = value;
            3'd2: model_middle[die] = value;
            3'd3: model_upper[die] = value;
            default: model_tag[die] = value[0];
        endcase
    endtask

    logic [217:0] last_shadow_sets = 218'd0;
    logic         last_shadow_valid = 1'b0;
    logic         shadow_valid_fell = 1'b0;

    always @(posedge core_clk) begin
        bit found;
        if (u_node.shadow_load && xfer_core_reset_n) begin
            shadow_copies++;
        end
        if (shadow_valid && (!last_shadow_valid || shadow_sets != last_shadow_sets)) begin
            found = 0;
            for (int index = history_match; index < set_history.size(); index++) begin
                if (!found && set_history[index] == shadow_sets) begin
                    found = 1;
                    history_match = index;
                end
            end
            if (!found) begin
                fail("core shadows hold a set that was never committed");
            end
        end
        if (last_shadow_valid && !shadow_valid) begin
            shadow_valid_fell = 1'b1;
        end
        last_shadow_sets <= shadow_sets;
        last_shadow_valid <= shadow_valid;
    end

    task automatic expect_shadows(input string phase, input int ring_cycles);
        int waited = 0;
        while (!(shadow_valid && shadow_sets == model_sets()) && waited < ring_cycles) begin
            @(posedge ring_clk);
            #0.01;
            waited++;
        end
        if (!(shadow_valid && shadow_sets == model_sets())) begin
            fail($sformatf("%s: shadows not equal to the committed sets after %0d ring cycles", phase, ring_cycles));
        end
    endtask

    // Ring access, driven and checked on the falling edge
    int ring_operations = 0;

    task automatic ring_op(input logic write, input logic [3:0] node, input logic [5:0] number,
                           input logic [31:0] value, input logic expect_out,
                           output logic [31:0] read_data, output int edge_index);
        @(negedge ring_clk);
        ring_in_valid <= 1'b1;
        ring_in_write <= write;
        ring_in_node <= node;
        ring_in_reg <= number;
        ring_in_data <= value;
        edge_index = ring_edges;
        if (write && node == 4'd0 && ring_reset_n) begin
            model_write(number, value);
        end
        @(negedge ring_clk);
        ring_in_valid <= 1'b0;
        ring_operations++;
        read_data = ring_out_data;
        if (ring_out_valid != expect_out) begin
            fail($sformatf("ring word at reg %0d: out valid %0d, expected %0d", number, ring_out_valid, expect_out));
        end
        if (expect_out) begin
            if (ring_out_write != write || ring_out_node != node - 4'd1 || ring_out_reg != number) begin
                fail($sformatf("ring word at reg %0d came back with wrong tags", number));
            end
            if ((write || node != 4'd0) && ring_out_data != value) begin
                fail($sformatf("ring word at reg %0d changed the passing data", number));
            end
        end
    endtask

    task automatic ring_read(input logic [5:0] number, output logic [31:0] read_data, output int edge_index);
        ring_op(1'b0, 4'd0, number, $urandom(), 1'b1, read_data, edge_index);
    endtask

    task automatic ring_write(input logic [5:0] number, input logic [31:0] value);
        logic [31:0] unused_data;
        int          unused_edge;
        ring_op(1'b1, 4'd0, number, value, 1'b1, unused_data, unused_edge);
    endtask

    task automatic check_pending(input string phase);
        logic [31:0] value;
        int          edge_index;
        for (int number = 0; number < 13; number++) begin
            ring_read(6'(number), value, edge_index);
            if (value != model_read(6'(number))) begin
                fail($sformatf("%s: reg %0d reads %h, expected %h", phase, number, value, model_read(6'(number))));
            end
        end
    endtask

    task automatic check_snapshot(input logic [5:0] number);
        logic [31:0] value;
        int          edge_index;
        logic [15:0] newest;
        logic [15:0] oldest;
        bit          found;
        ring_read(number, value, edge_index);
        if (number == 6'd16) begin
            found = 0;
            for (int back = 0; back <= 8; back++) begin
                if (value == {28'd0, status_at[edge_index - back]}) begin
                    found = 1;
                end
            end
            if (!found) begin
                fail($sformatf("STATUS reads %h, not held in the last 8 ring cycles", value));
            end
            return;
        end
        case (number)
            6'd18: begin
                newest = fifo_drops1_at[edge_index];
                oldest = fifo_drops1_at[edge_index - 8];
            end
            6'd19: begin
                newest = window_drops0_at[edge_index];
                oldest = window_drops0_at[edge_index - 8];
            end
            default: begin
                newest = window_drops1_at[edge_index];
                oldest = window_drops1_at[edge_index - 8];
            end
        endcase
        if (value[31:16] != 16'd0 || 16'(newest - value[15:0]) > 16'(newest - oldest)) begin
            fail($sformatf("reg %0d reads %0d, older than 8 ring cycles (%0d to %0d)", number, value, oldest, newest));
        end
    endtask

    // Reset release
    // An own reset leaves two of its domain's edges after its port. A crossing's side waits
    // in addition for the other domain's reset to come through a two-flop synchronizer, and
    // the rx FIFO's side for the clear handshake, so those get a window of their own edges.
    function automatic logic reset_source(input int which);
        case (which)
            0: return core_rst_n;
            1: return core_rst_n & rx_rst_n;
            2: return ring_rst_n & core_rst_n;
            3: return core_rst_n & rx_rst_n;
            4: return rx_rst_n;
            5: return rx_rst_n & ring_rst_n;
            6: return ring_rst_n;
            7: return ring_rst_n & core_rst_n;
            default: return rx_rst_n & ring_rst_n;
        endcase
    endfunction

    function automatic logic reset_output(input int which);
        case (which)
            0: return core_reset_n;
            1: return fifo_core_reset_n;
            2: return xfer_core_reset_n;
            3: return fifo_rx_reset_n;
            4: return rx_reset_n;
            5: return snap_rx_reset_n;
            6: return ring_reset_n;
            7: return xfer_ring_reset_n;
            default: return snap_ring_reset_n;
        endcase
    endfunction

    task automatic wait_reset_edge(input int which);
        if (which < 3) begin
            @(posedge core_clk);
        end else if (which < 6) begin
            @(posedge rx_clk);
        end else begin
            @(posedge ring_clk);
        end
        #0.01;
    endtask

    int releases_checked = 0;
    int release_seen[9];

    function automatic int release_latest(input int which);
        case (which)
            0, 4, 6: return 2;
            1: return 28;
            2: return 31;
            3: return 8;
            5: return 9;
            default: return 5;
        endcase
    endfunction

    task automatic watch_release(input int which);
        int edges;
        bit gated;
        forever begin
            while (reset_source(which)) begin
                @(core_rst_n or rx_rst_n or ring_rst_n);
            end
            while (!reset_source(which)) begin
                @(core_rst_n or rx_rst_n or ring_rst_n);
            end
            gated = !core_enable;
            if (reset_output(which) && !gated) begin
                fail($sformatf("reset output %0d released with its source", which));
            end
            edges = 0;
            while (!reset_output(which) && reset_source(which) && edges < 60) begin
                wait_reset_edge(which);
                gated |= !core_enable;
                edges++;
            end
            // A gated lane takes the clear only after ungating
            if (reset_source(which) && !gated) begin
                if (edges > release_seen[which]) begin
                    release_seen[which] = edges;
                end
                if (edges < 2 || edges > release_latest(which)) begin
                    fail($sformatf("reset output %0d released after %0d edges", which, edges));
                end
                releases_checked++;
            end
        end
    endtask

    initial watch_release(0);
    initial watch_release(1);
    initial watch_release(2);
    initial watch_release(3);
    initial watch_release(4);
    initial watch_release(5);
    initial watch_release(6);
    initial watch_release(7);
    initial watch_release(8);

    task automatic release_resets(input int order);
        #($urandom_range(4000000) / 1.0e6);
        case (order)
            0: core_rst_n = 1'b1;
            1: ring_rst_n = 1'b1;
            default: rx_rst_n = 1'b1;
        endcase
        #($urandom_range(14000000) / 1.0e6);
        case (order)
            0: rx_rst_n = 1'b1;
            1: core_rst_n = 1'b1;
            default: ring_rst_n = 1'b1;
        endcase
        #($urandom_range(14000000) / 1.0e6);
        case (order)
            0: ring_rst_n = 1'b1;
            1: rx_rst_n = 1'b1;
            default: core_rst_n = 1'b1;
        endcase
        #40;
    endtask

    // Test sequence
    initial begin
        logic [31:0] value;
        int          edge_index;
        logic [5:0]  number;
        int          drops_before;
        logic [5:0]  snapshot_registers[4];

        snapshot_registers = '{6'd16, 6'd18, 6'd19, 6'd20};
        model_clear();

        // Shift mode holds every reset inactive
        #0.2;
        if ({core_reset_n, fifo_core_reset_n, fifo_rx_reset_n, rx_reset_n, ring_reset_n,
             xfer_ring_reset_n, xfer_core_reset_n, snap_rx_reset_n, snap_ring_reset_n} != 9'd0) begin
            fail("resets not active during power-on reset");
        end
        test_mode = 1'b1;
        #0.2;
        if ({core_reset_n, fifo_core_reset_n, fifo_rx_reset_n, rx_reset_n, ring_reset_n,
             xfer_ring_reset_n, xfer_core_reset_n, snap_rx_reset_n, snap_ring_reset_n} != 9'h1ff) begin
            fail("test_mode does not hold the resets inactive");
        end
        test_mode = 1'b0;
        #30;

        // Power-on release in a random order
        release_resets($urandom_range(2));
        expect_shadows("power-on copy", 20);

        // Register access
        for (int n = 0; n < 40; n++) begin
            number = 6'($urandom_range(13));
            ring_write(number, $urandom());
            if ($urandom_range(3) == 0) begin
                expect_shadows("copy after a write or a commit", 16);
            end
        end
        ring_write(6'd5, 32'd0);
        ring_write(6'd13, 32'd0);
        expect_shadows("copy after commits", 16);

        // Writes without a commit reach no shadow
        for (int n = 0; n < 10; n++) begin
            ring_write(6'(8 * $urandom_range(1) + $urandom_range(4)), $urandom());
        end
        repeat (20) @(posedge ring_clk);
        expect_shadows("writes without a commit", 1);
        check_pending("register readback");
        for (int n = 0; n < 12; n++) begin
            number = 6'($urandom_range(13, 63));
            ring_write(number, $urandom());
        end
        for (int n = 5; n < 64; n++) begin
            if (!((n >= 8 && n <= 12) || (n >= 16 && n <= 20))) begin
                ring_read(6'(n), value, edge_index);
                if (value != 32'd0) begin
                    fail($sformatf("missing reg %0d reads %h", n, value));
                end
            end
        end
        check_pending("after writes to missing and read-only registers");

        // Words for other nodes pass unchanged
        ring_op(1'b1, 4'd5, 6'd1, 32'hdead_beef, 1'b1, value, edge_index);
        ring_op(1'b0, 4'd15, 6'd2, 32'h1234_5678, 1'b1, value, edge_index);
        check_pending("after passing words");

        // Back-to-back writes during copies
        for (int n = 0; n < 60; n++) begin
            number = 6'($urandom_range(13));
            value = $urandom();
            @(negedge ring_clk);
            ring_in_valid <= 1'b1;
            ring_in_write <= 1'b1;
            ring_in_node <= 4'd0;
            ring_in_reg <= number;
            ring_in_data <= value;
            model_write(number, value);
        end
        @(negedge ring_clk);
        ring_in_valid <= 1'b0;
        expect_shadows("back-to-back writes", 16);
        check_pending("back-to-back writes");

        // Snapshot age
        for (int n = 0; n < 150; n++) begin
            if (n % 10 == 0) begin
                active_tag = 2'($urandom());
                gate_idle = 1'($urandom());
            end
            check_snapshot(snapshot_registers[2'($urandom_range(3))]);
        end
        active_tag = 2'd0;
        gate_idle = 1'b0;

        // Words while the lane is not ready are discarded
        for (int n = 0; n < 20; n++) begin
            send_word(1'b0);
        end
        rx_idle(20);
        if (head_valid || drop_count != 16'd0 || discarded != 20) begin
            fail($sformatf("not ready: head %0d, drops %0d, discarded %0d of 20", head_valid, drop_count, discarded));
        end

        // Ready rises under a running stream
        pop_mode = 1;
        core_ready = 1'b1;
        send_stream(300, 2, 6);
        fifo_checkpoint("stream with a pop in every slot", 0);

        // Eight places, then a pop in every slot
        pop_mode = 0;
        drops_before = drops_expected;
        for (int n = 0; n < 9; n++) begin
            send_word(1'b0);
        end
        rx_idle(10);
        if (drop_count != 16'(drops_before + 1)) begin
            fail($sformatf("nine words into an empty FIFO: %0d drops", drop_count - 16'(drops_before)));
        end
        pop_gaps.delete();
        pop_mode = 1;
        repeat (40) @(posedge core_clk);
        if (pop_gaps.size() != 8) begin
            fail($sformatf("%0d pops from a full FIFO, expected 8", pop_gaps.size()));
        end
        for (int n = 1; n < pop_gaps.size(); n++) begin
            if (pop_gaps[n] != 2) begin
                fail($sformatf("pop %0d came %0d cycles after the one before", n, pop_gaps[n]));
            end
        end
        fifo_checkpoint("full FIFO", -1);

        // Overflow with a last word
        pop_mode = 0;
        for (int n = 0; n < 24; n++) begin
            send_word(n == 13);
        end
        rx_idle(4);
        pop_mode = 1;
        rx_idle(4);
        send_stream(20, 1, 100);
        fifo_checkpoint("overflow with a last word", -1);
        if (tags_popped != 1) begin
            fail($sformatf("%0d tag-only entries after one dropped last word", tags_popped));
        end

        // Random pops
        pop_mode = 2;
        pop_percent = 20;
        send_stream(2000, 1, 30);
        fifo_checkpoint("random pops", -1);
        pop_percent = 100;
        repeat (12) @(posedge ring_clk);
        ring_read(6'd17, value, edge_index);
        if (value != {16'd0, drop_count}) begin
            fail($sformatf("FIFO_DROPS_0 reads %0d, counter %0d", value, drop_count));
        end

        // rx reset with entries in the FIFO
        pop_mode = 0;
        for (int n = 0; n < 6; n++) begin
            send_word(n == 5);
        end
        rx_idle(10);
        fifo_forget(1'b1);
        rx_rst_n = 1'b0;
        #25.0173;
        rx_rst_n = 1'b1;
        #20;
        if (head_valid || drop_count != 16'd0) begin
            fail("rx reset left an entry or a count");
        end
        pop_mode = 1;
        repeat (60) @(posedge core_clk);
        send_stream(100, 2, 8);
        fifo_checkpoint("after rx reset", 0);

        // Core reset with entries in the FIFO
        pop_mode = 0;
        drops_before = int'(drop_count);
        for (int n = 0; n < 12; n++) begin
            send_word(1'b0);
        end
        rx_idle(10);
        if (drop_count != 16'(drops_before + 4)) begin
            fail($sformatf("twelve words into an empty FIFO: %0d drops", drop_count - 16'(drops_before)));
        end
        drops_before = int'(drop_count);
        drops_expected += 4;
        fifo_forget(1'b0);
        shadow_valid_fell = 1'b0;
        core_ready = 1'b0;
        core_rst_n = 1'b0;
        #25.0173;
        core_rst_n = 1'b1;
        #20;
        if (head_valid || drop_count != 16'(drops_before) || !shadow_valid_fell) begin
            fail("core reset: FIFO not emptied, counter changed or shadows not renewed");
        end
        expect_shadows("copy after core reset", 20);
        check_pending("after core reset");
        core_ready = 1'b1;
        pop_mode = 1;
        send_stream(100, 2, 8);
        fifo_checkpoint("after core reset", -1);

        // Ring reset loses ring words and clears the pending sets
        ring_rst_n = 1'b0;
        #6.0071;
        model_clear();
        ring_op(1'b1, 4'd0, 6'd1, 32'h0bad_0bad, 1'b0, value, edge_index);
        #6.0071;
        ring_rst_n = 1'b1;
        expect_shadows("copy after ring reset", 20);
        check_pending("after ring reset");

        // A gated lane keeps filling its FIFO
        pop_mode = 1;
        send_stream(20, 2, 100);
        repeat (20) @(posedge core_clk);
        core_enable = 1'b0;
        #2;
        for (int n = 0; n < 20; n++) begin
            send_word(1'b0);
        end
        rx_idle(10);
        ring_write(6'd9, $urandom());
        ring_write(6'd13, 32'd0);
        repeat (20) @(posedge ring_clk);
        if (drop_count != 16'(drops_expected + 12)) begin
            fail($sformatf("gated lane: %0d drops, expected 12", drop_count - 16'(drops_expected)));
        end
        core_enable = 1'b1;
        expect_shadows("copy after ungating", 20);
        fifo_checkpoint("gated lane", -1);

        // rx reset while the lane is gated
        core_enable = 1'b0;
        #2;
        ring_write(6'd2, $urandom());
        ring_write(6'd5, 32'd0);
        fifo_forget(1'b1);
        rx_rst_n = 1'b0;
        #25.0173;
        rx_rst_n = 1'b1;
        rx_idle(4);
        drops_before = discarded;
        for (int n = 0; n < 20; n++) begin
            send_word(1'b0);
        end
        rx_idle(10);
        if (discarded != drops_before + 20 || drop_count != 16'd0) begin
            fail($sformatf("rx reset while gated: %0d of 20 discarded, %0d counted", discarded - drops_before, drop_count));
        end
        core_enable = 1'b1;
        expect_shadows("copy after ungating", 20);
        repeat (20) @(posedge core_clk);
        send_stream(100, 2, 8);
        fifo_checkpoint("rx reset while gated", 0);

        // All three resets, then traffic again
        for (int die = 0; die < 2; die++) begin
            ring_write(6'(8 * die + 1), $urandom());
            ring_write(6'(8 * die + 4), 32'd1);
            ring_write(6'(8 * die + 5), 32'd0);
        end
        expect_shadows("before the full reset", 16);
        pop_mode = 0;
        for (int n = 0; n < 5; n++) begin
            send_word(1'b0);
        end
        rx_idle(5);
        fifo_forget(1'b1);
        core_ready = 1'b0;
        core_rst_n = 1'b0;
        #1.3;
        ring_rst_n = 1'b0;
        #2.1;
        rx_rst_n = 1'b0;
        #25.0173;
        model_clear();
        release_resets($urandom_range(2));
        expect_shadows("copy after all resets", 20);
        check_pending("after all resets");
        core_ready = 1'b1;
        pop_mode = 1;
        repeat (20) @(posedge core_clk);
        send_stream(200, 2, 8);
        fifo_checkpoint("after all resets", 0);

        drops_total += drops_expected;
        $display("FIGURE words_popped %0d", words_popped);
        $display("FIGURE tag_only_entries %0d", tags_popped);
        $display("FIGURE words_dropped %0d", drops_total);
        $display("FIGURE words_discarded %0d", discarded);
        $display("FIGURE shadow_copies %0d", shadow_copies);
        $display("FIGURE ring_operations %0d", ring_operations);
        $display("FIGURE reset_releases %0d", releases_checked);
        $display("FIGURE latest_release_edges %p", release_seen);
        if (releases_checked < 30) begin
            fail($sformatf("only %0d reset releases checked", releases_checked));
        end
        if (errors != 0) begin
            $display("CDC FAIL: %0d errors", errors);
            $fatal(1, "unit bench failed");
        end
        $display("CDC PASS");
        $finish;
    end

endmodule
