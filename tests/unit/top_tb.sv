// Unit bench of the readout arbiter and the ring head
`timescale 1ps / 1ps

module top_tb;

    localparam int LANES = 8;
    localparam int MAX_RECORDS = 4096;
    localparam longint WATCHDOG_PS = 64'd400_000_000;

    // Clocks and resets
    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic core_reset_n = 1'b0;
    logic ring_reset_n = 1'b0;

    always #355 core_clk = ~core_clk;
    always #5000 ring_clk = ~ring_clk;

    longint cycle = 0;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    int failures = 0;
    int checks_passed = 0;

    task automatic fail(input string message);
        failures = failures + 1;
        $display("FAIL at cycle %0d: %s", cycle, message);
    endtask

    task automatic pass(input string name);
        checks_passed = checks_passed + 1;
        $display("pass: %s", name);
    endtask

    initial begin
        #(WATCHDOG_PS);
        $display("FAIL: watchdog expired at cycle %0d", cycle);
        $fatal(1, "watchdog");
    end

    // Readout arbiter
    logic [7:0]    arbiter_enable = 8'hff;
    logic [15:0]   lane_ro_pending = 16'd0;
    logic [7:0]    lane_ro_valid = 8'd0;
    wire  [7:0]    lane_ro_ready;
    logic [1023:0] lane_ro_data = '0;
    logic [7:0]    lane_ro_die = 8'd0;
    logic [7:0]    lane_ro_kind = 8'd0;
    logic [7:0]    lane_ro_last = 8'd0;
    wire           ro_valid;
    logic          ro_ready = 1'b0;
    wire  [127:0]  ro_data;
    wire  [2:0]    ro_lane;
    wire           ro_die;
    wire           ro_kind;
    wire           ro_last;

    top_ro_arbiter u_arbiter (
        .clk(core_clk),
        .reset_n(core_reset_n),
        .lane_enable(arbiter_enable),
        .lane_ro_pending(lane_ro_pending),
        .lane_ro_valid(lane_ro_valid),
        .lane_ro_ready(lane_ro_ready),
        .lane_ro_data(lane_ro_data),
        .lane_ro_die(lane_ro_die),
        .lane_ro_kind(lane_ro_kind),
        .lane_ro_last(lane_ro_last),
        .ro_valid(ro_valid),
        .ro_ready(ro_ready),
        .ro_data(ro_data),
        .ro_lane(ro_lane),
        .ro_die(ro_die),
        .ro_kind(ro_kind),
        .ro_last(ro_last)
    );

    // Ring head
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
    logic [7:0]  gate_idle = 8'd0;
    wire  [7:0]  gate_req;
    wire  [7:0]  partition_enable;
    wire  [7:0]  sram_enable;
    wire  [7:0]  gate_request;
    wire  [7:0]  gated;

    top_ring_head u_head (
        .ring_clk(ring_clk),
        .ring_reset_n(ring_reset_n),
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
        .core_reset_n(core_reset_n),
        .gated(gated),
        .gate_request(gate_request)
    );

    for (genvar lane = 0; lane < 8; lane++) begin : g_gate_control
        top_gate_control u_control (
            .core_clk(core_clk),
            .core_reset_n(core_reset_n),
            .request(gate_request[lane]),
            .gate_idle(gate_idle[lane]),
            .gate_req(gate_req[lane]),
            .partition_enable(partition_enable[lane]),
            .sram_enable(sram_enable[lane]),
            .gated(gated[lane])
        );
    end

    // Records offered by the lane models. A record is identified by its number, which the
    // lane puts into each beat together with the beat's index.
    int record_count = 0;
    int record_lane [MAX_RECORDS];
    int record_die [MAX_RECORDS];
    int record_length [MAX_RECORDS];
    longint record_appear [MAX_RECORDS];
    longint record_rise [MAX_RECORDS];
    bit record_risen [MAX_RECORDS];
    bit record_started [MAX_RECORDS];
    bit record_finished [MAX_RECORDS];
    longint lane_transfer_cycle [int];
    int slot_queue [16][$];
    int records_finished = 0;

    int lane_stall_percent = 0;
    int ready_low_percent = 0;

    function automatic int add_record(int lane, int die, int length, longint appear);
        int id;
        id = record_count;
        record_lane[id] = lane;
        record_die[id] = die;
        record_length[id] = length;
        record_appear[id] = appear;
        record_risen[id] = 1'b0;
        record_started[id] = 1'b0;
        record_finished[id] = 1'b0;
        record_count = record_count + 1;
        begin
            int slot;
            int place;
            slot = 2 * lane + die;
            place = slot_queue[slot].size();
            while (place > 0 && record_appear[slot_queue[slot][place - 1]] > appear) begin
                place = place - 1;
            end
            slot_queue[slot].insert(place, id);
        end
        return id;
    endfunction

    function automatic logic [127:0] beat_data(int id, int index);
        logic [31:0] mix;
        mix = id * 32'h9e3779b1 ^ index * 32'h85ebca6b;
        return {id[31:0], index[31:0], mix, ~mix};
    endfunction

    // Lane models. A die's pending bit rises once its record appears and the die has no
    // other record; the lane sends its pending records oldest first and keeps a beat on
    // its port until it is taken.
    int lane_slot_record [16];
    int lane_current [LANES];
    int lane_index [LANES];
    longint lane_pending_since [16];
    longint lane_slot_free_since [16];

    initial begin
        for (int s = 0; s < 16; s++) begin
            lane_slot_record[s] = -1;
        end
        for (int n = 0; n < LANES; n++) begin
            lane_current[n] = -1;
        end
    end

    always @(posedge core_clk) begin
        for (int n = 0; n < LANES; n++) begin
            int id;
            int next_id;

            // Transfer in this cycle
            if (lane_ro_valid[n] && lane_ro_ready[n]) begin
                id = lane_current[n];
                lane_transfer_cycle[id * 1024 + lane_index[n]] = cycle;
                if (lane_ro_last[n]) begin
                    lane_ro_pending[2 * n + record_die[id]] <= 1'b0;
                    lane_slot_record[2 * n + record_die[id]] = -1;
                    lane_slot_free_since[2 * n + record_die[id]] = cycle + 1;
                    lane_current[n] = -1;
                end else begin
                    lane_index[n] = lane_index[n] + 1;
                end
            end

            // New pending records, with the die's pending bit low for at least two cycles between them
            for (int d = 0; d < 2; d++) begin
                int slot;
                slot = 2 * n + d;
                if (lane_slot_record[slot] < 0 && slot_queue[slot].size() > 0 && cycle >= lane_slot_free_since[slot] + 2) begin
                    if (record_appear[slot_queue[slot][0]] <= cycle) begin
                        id = slot_queue[slot].pop_front();
                        lane_slot_record[slot] = id;
                        record_risen[id] = 1'b1;
                        lane_pending_since[slot] = cycle + 1;
                        lane_ro_pending[slot] <= 1'b1;
                    end
                end
            end

            // Pick the lane's oldest pending record
            if (lane_current[n] < 0) begin
                next_id = -1;
                for (int d = 0; d < 2; d++) begin
                    id = lane_slot_record[2 * n + d];
                    if (id >= 0 && lane_ro_pending[2 * n + d]) begin
                        if (next_id < 0 || lane_pending_since[2 * n + d] < lane_pending_since[2 * n + record_die[next_id]]) begin
                            next_id = id;
                        end
                    end
                end
                if (next_id >= 0) begin
                    lane_current[n] = next_id;
                    lane_index[n] = 0;
                end
            end

            // Beat on the port
            id = lane_current[n];
            if (id >= 0 && (lane_ro_valid[n] && !lane_ro_ready[n] || $urandom_range(99) >= lane_stall_percent)) begin
                lane_ro_valid[n] <= 1'b1;
                lane_ro_data[128 * n +: 128] <= beat_data(id, lane_index[n]);
                lane_ro_die[n] <= record_die[id][0];
                lane_ro_kind[n] <= lane_index[n] >= record_length[id] / 2;
                lane_ro_last[n] <= lane_index[n] == record_length[id] - 1;
            end else begin
                lane_ro_valid[n] <= 1'b0;
            end
        end
    end

    // Age of each pending record as the arbiter sees it, masked by the lane's enable
    logic [15:0] masked_pending_before = 16'd0;

    always @(posedge core_clk) begin
        logic [15:0] masked;
        for (int s = 0; s < 16; s++) begin
            masked[s] = lane_ro_pending[s] & arbiter_enable[s / 2];
            if (masked[s] && !masked_pending_before[s] && lane_slot_record[s] >= 0) begin
                record_rise[lane_slot_record[s]] = cycle;
            end
        end
        masked_pending_before <= masked;
    end

    // Lane side checks
    always @(posedge core_clk) begin
        if (core_reset_n) begin
            if ($countones(lane_ro_valid & lane_ro_ready) > 1) begin
                fail($sformatf("two lanes moved a beat in one cycle: %b", lane_ro_valid & lane_ro_ready));
            end
            for (int n = 0; n < LANES; n++) begin
                if (lane_ro_valid[n] && lane_ro_ready[n] && !arbiter_enable[n]) begin
                    fail($sformatf("lane %0d moved a beat while masked", n));
                end
            end
        end
    end

    // Port checks
    int port_record = -1;
    int port_index = 0;
    int port_beats = 0;
    int port_records = 0;
    bit port_shown = 1'b0;
    bit port_was_taken = 1'b1;
    logic [133:0] port_held;
    longint port_first_cycle [MAX_RECORDS];
    longint port_last_cycle [MAX_RECORDS];
    int port_gap_count [MAX_RECORDS];
    longint port_previous_beat_cycle = 0;
    int port_record_order [$];

    always @(posedge core_clk) begin
        if (core_reset_n) begin
            logic [133:0] beat;
            beat = {ro_lane, ro_last, ro_kind, ro_die, ro_data};

            if (port_shown && !port_was_taken) begin
                if (!ro_valid) begin
                    fail("ro_valid fell before the beat was taken");
                end else if (beat !== port_held) begin
                    fail("beat changed before it was taken");
                end
            end

            if (ro_valid && ro_ready) begin
                int id;
                int index;
                id = int'(ro_data[127:96]);
                index = int'(ro_data[95:64]);
                port_beats = port_beats + 1;
                if (id < 0 || id >= record_count) begin
                    fail($sformatf("beat of unknown record %0d", id));
                end else begin
                    if (port_record < 0) begin
                        if (index != 0) begin
                            fail($sformatf("record %0d starts at beat %0d", id, index));
                        end
                        if (record_started[id]) begin
                            fail($sformatf("record %0d sent twice", id));
                        end
                        for (int r = 0; r < record_count; r++) begin
                            if (r != id && record_risen[r] && !record_started[r] && record_rise[r] != 0
                                && (record_rise[r] < record_rise[id]
                                    || record_rise[r] == record_rise[id] && record_lane[r] < record_lane[id])) begin
                                fail($sformatf("record %0d (lane %0d, rose %0d) went before older record %0d (lane %0d, rose %0d)",
                                               id, record_lane[id], record_rise[id], r, record_lane[r], record_rise[r]));
                            end
                        end
                        record_started[id] = 1'b1;
                        port_record = id;
                        port_index = 0;
                        port_first_cycle[id] = cycle;
                        port_gap_count[id] = 0;
                        port_record_order.push_back(id);
                    end else if (id != port_record) begin
                        fail($sformatf("record %0d cut into record %0d", id, port_record));
                    end else if (cycle != port_previous_beat_cycle + 1) begin
                        port_gap_count[id] = port_gap_count[id] + 1;
                    end
                    if (id == port_record) begin
                        if (index != port_index) begin
                            fail($sformatf("record %0d: beat %0d where %0d was due", id, index, port_index));
                        end
                        if (ro_data !== beat_data(id, index)) begin
                            fail($sformatf("record %0d beat %0d: data differ", id, index));
                        end
                        if (ro_lane != 3'(record_lane[id]) || ro_die != record_die[id][0]) begin
                            fail($sformatf("record %0d: lane %0d die %0d on the port", id, ro_lane, ro_die));
                        end
                        if (ro_kind != (index >= record_length[id] / 2)) begin
                            fail($sformatf("record %0d beat %0d: kind wrong", id, index));
                        end
                        if (ro_last != (index == record_length[id] - 1)) begin
                            fail($sformatf("record %0d beat %0d: last wrong", id, index));
                        end
                        if (!lane_transfer_cycle.exists(id * 1024 + index)) begin
                            fail($sformatf("record %0d beat %0d on the port before it left the lane", id, index));
                        end else if (cycle < lane_transfer_cycle[id * 1024 + index] + 3) begin
                            fail($sformatf("record %0d beat %0d: only %0d cycles after the lane", id, index,
                                           cycle - lane_transfer_cycle[id * 1024 + index]));
                        end
                        port_index = port_index + 1;
                        if (ro_last) begin
                            record_finished[id] = 1'b1;
                            records_finished = records_finished + 1;
                            port_last_cycle[id] = cycle;
                            port_record = -1;
                            port_records = port_records + 1;
                        end
                    end
                end
                port_previous_beat_cycle = cycle;
            end

            port_shown = ro_valid;
            port_was_taken = ro_ready;
            port_held = beat;
        end
    end

    // Port receiver
    always @(posedge core_clk) begin
        ro_ready <= $urandom_range(99) >= ready_low_percent;
    end

    // Lane gate models. A lane raises gate_idle some cycles after it sees gate_req and
    // drops it when gate_req falls; while its clock is stopped it holds its output.
    int idle_delay [LANES];
    int idle_count [LANES];

    always @(posedge core_clk) begin
        for (int n = 0; n < LANES; n++) begin
            if (partition_enable[n]) begin
                if (!gate_req[n]) begin
                    gate_idle[n] <= 1'b0;
                    idle_count[n] = 0;
                end else if (idle_count[n] >= idle_delay[n]) begin
                    gate_idle[n] <= 1'b1;
                end else begin
                    idle_count[n] = idle_count[n] + 1;
                end
            end
        end
    end

    // Gate checks
    logic [7:0] enable_before = 8'hff;
    logic [7:0] gate_req_before = 8'd0;
    logic [7:0] gate_idle_before = 8'd0;
    logic [7:0] enable_two_before = 8'hff;
    int gate_closings = 0;
    int gate_openings = 0;

    always @(posedge core_clk) begin
        if (core_reset_n) begin
            if (partition_enable !== sram_enable) begin
                fail($sformatf("enables differ: partition %b sram %b", partition_enable, sram_enable));
            end
            for (int n = 0; n < LANES; n++) begin
                if (enable_before[n] && !partition_enable[n]) begin
                    gate_closings = gate_closings + 1;
                    if (!(gate_req_before[n] && gate_idle_before[n])) begin
                        fail($sformatf("lane %0d gated without gate_req and gate_idle", n));
                    end
                end
                if (!enable_before[n] && partition_enable[n]) begin
                    gate_openings = gate_openings + 1;
                    if (!gate_req[n]) begin
                        fail($sformatf("lane %0d: gate_req fell with the opening edge", n));
                    end
                end
                if (!enable_two_before[n] && enable_before[n] && partition_enable[n] && gate_req[n]) begin
                    fail($sformatf("lane %0d: gate_req still high two edges after the gates opened", n));
                end
                if (!partition_enable[n] && !gate_req[n]) begin
                    fail($sformatf("lane %0d gated with gate_req low", n));
                end
            end
        end
        enable_before <= partition_enable;
        gate_req_before <= gate_req;
        gate_idle_before <= gate_idle;
        enable_two_before <= enable_before;
    end

    // Ring access
    task automatic ring_access(input bit write, input int node, input int register_number,
                               input logic [31:0] data, output logic [31:0] result,
                               output int returned_node, output bit returned);
        @(posedge ring_clk);
        #1000;
        ring_in_valid = 1'b1;
        ring_in_write = write;
        ring_in_node = 4'(node);
        ring_in_reg = 6'(register_number);
        ring_in_data = data;
        @(posedge ring_clk);
        #1000;
        ring_in_valid = 1'b0;
        ring_in_data = $urandom;
        returned = ring_out_valid;
        result = ring_out_data;
        returned_node = int'(ring_out_node);
        if (returned && (ring_out_write !== write || ring_out_reg !== 6'(register_number))) begin
            fail("ring word changed on its way through the head");
        end
    endtask

    task automatic ring_read(input int register_number, output logic [31:0] value);
        int node;
        bit returned;
        ring_access(1'b0, 0, register_number, $urandom, value, node, returned);
        if (!returned || node != 15) begin
            fail($sformatf("read of head register %0d: valid %0d node %0d", register_number, returned, node));
        end
    endtask

    task automatic ring_write(input int register_number, input logic [31:0] value);
        logic [31:0] result;
        int node;
        bit returned;
        ring_access(1'b1, 0, register_number, value, result, node, returned);
        if (!returned || result !== value) begin
            fail($sformatf("write of head register %0d did not pass on as sent", register_number));
        end
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic expect_value(input string name, input logic [31:0] seen, input logic [31:0] wanted);
        if (seen !== wanted) begin
            fail($sformatf("%s: read %h, expected %h", name, seen, wanted));
        end
    endtask

    // Run records until every one is through the port
    task automatic drain_records(input int limit_cycles);
        longint start;
        bit done;
        start = cycle;
        done = 1'b0;
        while (!done && cycle < start + limit_cycles) begin
            @(posedge core_clk);
            done = records_finished == record_count;
        end
        if (!done) begin
            for (int r = 0; r < record_count; r++) begin
                if (!record_finished[r]) begin
                    fail($sformatf("record %0d (lane %0d die %0d) never finished", r, record_lane[r], record_die[r]));
                    break;
                end
            end
        end
        wait_core(8);
    endtask

    int first_record;
    int failures_before;

    initial begin
        logic [31:0] value;
        logic [31:0] result;
        int node;
        bit returned;

        for (int n = 0; n < LANES; n++) begin
            idle_delay[n] = 3 + 5 * n;
        end

        // Reset
        repeat (3) @(posedge ring_clk);
        @(posedge core_clk);
        #100;
        core_reset_n = 1'b1;
        @(posedge ring_clk);
        #1000;
        ring_reset_n = 1'b1;
        repeat (2) @(posedge ring_clk);

        // Head registers
        failures_before = failures;
        ring_read(2, value);
        expect_value("ID", value, 32'h5654_4d31);
        ring_read(0, value);
        expect_value("GATE_REQ after reset", value, 32'd0);
        ring_read(1, value);
        expect_value("GATE_STATUS after reset", value, 32'd0);
        for (int r = 3; r < 64; r++) begin
            ring_read(r, value);
            expect_value($sformatf("register %0d", r), value, 32'd0);
        end
        ring_write(2, 32'h1234_5678);
        ring_write(1, 32'hffff_ffff);
        ring_write(9, 32'hffff_ffff);
        ring_read(2, value);
        expect_value("ID after a write", value, 32'h5654_4d31);
        ring_read(1, value);
        expect_value("GATE_STATUS after a write", value, 32'd0);
        ring_access(1'b0, 5, 0, 32'hcafe_f00d, result, node, returned);
        if (!returned || node != 4 || result !== 32'hcafe_f00d) begin
            fail("a word for hop 5 did not pass the head unchanged with its hop count less one");
        end
        ring_access(1'b1, 1, 0, 32'h0000_00ff, result, node, returned);
        ring_read(0, value);
        expect_value("GATE_REQ after a write to hop 1", value, 32'd0);
        if (failures == failures_before) pass("head registers and pass-through");

        // Gating one lane after another
        failures_before = failures;
        ring_write(0, 32'hffff_ff05);
        ring_read(0, value);
        expect_value("GATE_REQ", value, 32'h0000_0005);
        repeat (8) @(posedge ring_clk);
        if (partition_enable !== 8'hfa) fail($sformatf("enables %b after gating lanes 0 and 2", partition_enable));
        if (gate_req !== 8'h05) fail($sformatf("gate_req %b after gating lanes 0 and 2", gate_req));
        ring_read(1, value);
        expect_value("GATE_STATUS with lanes 0 and 2 gated", value, 32'h0000_0005);
        ring_write(0, 32'h0000_00a4);
        repeat (8) @(posedge ring_clk);
        if (partition_enable !== 8'h5b) fail($sformatf("enables %b after changing the request", partition_enable));
        if (gate_req !== 8'ha4) fail($sformatf("gate_req %b after changing the request", gate_req));
        ring_read(1, value);
        expect_value("GATE_STATUS with lanes 2, 5 and 7 gated", value, 32'h0000_00a4);
        ring_write(0, 32'h0000_0000);
        repeat (4) @(posedge ring_clk);
        if (partition_enable !== 8'hff || gate_req !== 8'h00) fail("lanes did not come back");
        ring_read(1, value);
        expect_value("GATE_STATUS after ungating", value, 32'd0);
        if (gate_closings != 4 || gate_openings != 4) begin
            fail($sformatf("%0d closings and %0d openings, expected 4 and 4", gate_closings, gate_openings));
        end
        if (failures == failures_before) pass("gate request, idle, enables and status");

        // A request that clears before the lane gets idle never closes the gate
        failures_before = failures;
        idle_delay[6] = 100000;
        ring_write(0, 32'h0000_0040);
        repeat (3) @(posedge ring_clk);
        if (gate_req[6] !== 1'b1 || partition_enable[6] !== 1'b1) fail("lane 6 should be asked and still running");
        ring_write(0, 32'h0000_0000);
        repeat (3) @(posedge ring_clk);
        if (gate_req[6] !== 1'b0 || partition_enable[6] !== 1'b1) fail("lane 6 should be released");
        idle_delay[6] = 3;
        if (failures == failures_before) pass("request withdrawn before idle");

        // Ring reset drops words and clears GATE_REQ, which opens the gates
        failures_before = failures;
        ring_write(0, 32'h0000_0081);
        repeat (4) @(posedge ring_clk);
        if (partition_enable !== 8'h7e) fail($sformatf("enables %b before the ring reset", partition_enable));
        ring_reset_n = 1'b0;
        ring_access(1'b0, 0, 2, 32'd0, result, node, returned);
        if (returned) fail("a ring word came through the head in reset");
        repeat (2) @(posedge ring_clk);
        #1000;
        ring_reset_n = 1'b1;
        repeat (4) @(posedge ring_clk);
        if (partition_enable !== 8'hff || gate_req !== 8'h00) fail("ring reset did not open the gates");
        ring_read(0, value);
        expect_value("GATE_REQ after ring reset", value, 32'd0);
        if (failures == failures_before) pass("ring reset");

        // Records pending from one cycle go out in lane order
        failures_before = failures;
        ready_low_percent = 0;
        lane_stall_percent = 0;
        first_record = record_count;
        for (int n = LANES - 1; n >= 0; n--) begin
            void'(add_record(n, n % 2, 5 + n, cycle + 4));
        end
        drain_records(4000);
        for (int k = 0; k < LANES; k++) begin
            if (port_record_order.size() <= k || record_lane[port_record_order[k]] != k) begin
                fail("records of one cycle did not leave in lane order");
                break;
            end
        end
        if (failures == failures_before) pass("lower lane first");

        // Full records back to back with ro_ready held high
        failures_before = failures;
        port_record_order.delete();
        first_record = record_count;
        for (int n = 0; n < LANES; n++) begin
            void'(add_record(n, 0, 448, cycle + 2 + 3 * (LANES - n)));
            void'(add_record(n, 1, 448, cycle + 40 + n));
        end
        drain_records(20000);
        begin
            longint span;
            int gaps;
            int worst_switch;
            gaps = 0;
            worst_switch = 0;
            for (int k = 0; k < port_record_order.size(); k++) begin
                int id;
                id = port_record_order[k];
                gaps = gaps + port_gap_count[id];
                if (k > 0 && port_first_cycle[id] - port_last_cycle[port_record_order[k - 1]] - 1 > worst_switch) begin
                    worst_switch = int'(port_first_cycle[id] - port_last_cycle[port_record_order[k - 1]] - 1);
                end
            end
            span = port_last_cycle[port_record_order[port_record_order.size() - 1]]
                   - port_first_cycle[port_record_order[0]] + 1;
            $display("throughput: 16 records of 448 beats in %0d cycles, %0d idle cycles inside records, at most %0d idle cycles between records",
                     span, gaps, worst_switch);
            if (gaps != 0) fail("idle cycles inside a record with ro_ready high");
            if (worst_switch > 3) fail("more than 3 idle cycles between records");
            if (port_record_order.size() != 16) fail("not all 16 records went out");
        end
        if (failures == failures_before) pass("full rate with ro_ready high");

        // Masked lane waits until its enable returns and then counts as new
        failures_before = failures;
        #100;
        arbiter_enable = 8'hf7;
        first_record = record_count;
        void'(add_record(3, 0, 6, cycle + 2));
        wait_core(60);
        if (record_started[first_record]) fail("a masked lane was granted");
        void'(add_record(5, 1, 6, cycle));
        wait_core(60);
        #100;
        arbiter_enable = 8'hff;
        drain_records(2000);
        if (failures == failures_before) pass("enable masks ro_pending");

        // Random records, stalls and back pressure
        failures_before = failures;
        ready_low_percent = 40;
        lane_stall_percent = 30;
        first_record = record_count;
        for (int k = 0; k < 600; k++) begin
            int lane;
            lane = $urandom_range(LANES - 1);
            void'(add_record(lane, $urandom_range(1), $urandom_range(1, 24), cycle + $urandom_range(20000)));
        end
        drain_records(200000);
        if (failures == failures_before) pass("random records with back pressure");

        // Same with a steady receiver and occasional full records
        failures_before = failures;
        ready_low_percent = 0;
        lane_stall_percent = 25;
        first_record = record_count;
        for (int k = 0; k < 200; k++) begin
            void'(add_record($urandom_range(LANES - 1), $urandom_range(1),
                             ($urandom_range(9) == 0) ? 448 : $urandom_range(1, 64), cycle + $urandom_range(20000)));
        end
        drain_records(200000);
        if (failures == failures_before) pass("random records, steady receiver");

        $display("port: %0d records, %0d beats", port_records, port_beats);
        $display("top_tb: %0d passed, %0d failed", checks_passed, failures);
        if (failures != 0) begin
            $fatal(1, "top_tb failed");
        end
        $finish;
    end

endmodule
