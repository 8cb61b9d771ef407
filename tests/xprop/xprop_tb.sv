`timescale 1ns/1ps

// Four-state check that no control output of vtm_top is unknown once reset has acted
module xprop_tb;

  localparam int LANES = 8;
  localparam int SETTLE_CYCLES = 600;
  localparam int MAX_REPORTS = 20;

  wire  [7:0]   rx_clk;
  logic [7:0]   rx_rst_n;
  logic [7:0]   rx_valid;
  logic [511:0] rx_data;
  logic [7:0]   rx_die;
  logic [47:0]  rx_step;
  logic [95:0]  rx_col;
  logic [7:0]   rx_last;
  logic         core_clk;
  logic         core_rst_n;
  logic         scan_clk;
  wire  [7:0]   fb_valid;
  wire  [511:0] fb_data;
  wire  [7:0]   fb_die;
  wire  [47:0]  fb_step;
  wire  [95:0]  fb_col;
  wire  [7:0]   fb_last;
  wire          ro_valid;
  logic         ro_ready;
  wire  [127:0] ro_data;
  wire  [2:0]   ro_lane;
  wire          ro_die;
  wire          ro_kind;
  wire          ro_last;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic         ring_in_write;
  logic [3:0]   ring_in_node;
  logic [5:0]   ring_in_reg;
  logic [31:0]  ring_in_data;
  wire          ring_out_valid;
  wire          ring_out_write;
  wire  [3:0]   ring_out_node;
  wire  [5:0]   ring_out_reg;
  wire  [31:0]  ring_out_data;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  vtm_top dut (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_die(rx_die),
    .rx_step(rx_step),
    .rx_col(rx_col),
    .rx_last(rx_last),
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
    .ro_ready(ro_ready),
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

  // Clocks
  // The rx clocks get a phase each, so that no two lanes see their edges together.
  logic [7:0] lane_clock = 8'd0;
  assign rx_clk = lane_clock;

  initial begin
    core_clk = 1'b0;
    forever #(0.709 / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #5.0 ring_clk = ~ring_clk;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_clock
    initial begin
      #(0.37 * lane);
      forever #(3.333 / 2.0) lane_clock[lane] = ~lane_clock[lane];
    end
  end

  // Control outputs of the top and of each lane
  wire [7:0]  lane_gate_idle = {dut.u_lane7.gate_idle, dut.u_lane6.gate_idle, dut.u_lane5.gate_idle,
                                dut.u_lane4.gate_idle, dut.u_lane3.gate_idle, dut.u_lane2.gate_idle,
                                dut.u_lane1.gate_idle, dut.u_lane0.gate_idle};
  wire [15:0] lane_ro_pending = {dut.u_lane7.ro_pending, dut.u_lane6.ro_pending, dut.u_lane5.ro_pending,
                                 dut.u_lane4.ro_pending, dut.u_lane3.ro_pending, dut.u_lane2.ro_pending,
                                 dut.u_lane1.ro_pending, dut.u_lane0.ro_pending};

  bit      checking = 1'b0;
  int      samples = 0;
  int      unknowns = 0;
  int      fb_beats = 0;
  int      ro_beats = 0;
  int      ring_words = 0;
  string   phase = "power-up";
  bit      unknown_at_start = 1'b0;

  task automatic report_unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= MAX_REPORTS) begin
      $error("xprop: %s is unknown (%s) at %0.3f ns, %s", name, value, $realtime, phase);
    end
  endtask

  // Qualifiers of a beat count as control outputs too, but only while its valid is high.
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(fb_valid)) report_unknown("fb_valid", $sformatf("%b", fb_valid));
      if ($isunknown(ro_valid)) report_unknown("ro_valid", $sformatf("%b", ro_valid));
      if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if ($isunknown(lane_gate_idle)) report_unknown("u_laneN.gate_idle", $sformatf("%b", lane_gate_idle));
      if ($isunknown(lane_ro_pending)) report_unknown("u_laneN.ro_pending", $sformatf("%b", lane_ro_pending));
      for (int lane = 0; lane < LANES; lane++) begin
        if (fb_valid[lane] === 1'b1) begin
          if ($isunknown({fb_die[lane], fb_last[lane]})) begin
            report_unknown($sformatf("fb_die/fb_last[%0d]", lane), $sformatf("%b%b", fb_die[lane], fb_last[lane]));
          end
        end
      end
      if (ro_valid === 1'b1) begin
        if ($isunknown({ro_lane, ro_die, ro_kind, ro_last})) begin
          report_unknown("ro_lane/die/kind/last", $sformatf("%b", {ro_lane, ro_die, ro_kind, ro_last}));
        end
      end
      if (ring_out_valid === 1'b1) begin
        if ($isunknown({ring_out_write, ring_out_node, ring_out_reg})) begin
          report_unknown("ring_out_write/node/reg", $sformatf("%b", {ring_out_write, ring_out_node, ring_out_reg}));
        end
      end
      fb_beats += $countones(fb_valid === 8'bx ? 8'd0 : fb_valid);
      ro_beats += (ro_valid === 1'b1 && ro_ready === 1'b1);
    end
  end

  always @(posedge ring_clk) begin
    if (checking && ring_out_valid === 1'b1) ring_words++;
  end

  // Ring access from the west edge, one word a ring cycle
  task automatic ring_send(input bit write, input int node, input int register, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_node = 4'(node);
    ring_in_reg = 6'(register);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    repeat (12) @(negedge ring_clk);
  endtask

  // One word on lane's rx port
  task automatic rx_send(input int lane, input bit die, input int step, input int column, input bit last);
    @(negedge lane_clock[lane]);
    rx_valid[lane] = 1'b1;
    rx_data[64*lane +: 64] = {$urandom, $urandom};
    rx_die[lane] = die;
    rx_step[6*lane +: 6] = 6'(step);
    rx_col[12*lane +: 12] = 12'(column);
    rx_last[lane] = last;
    @(negedge lane_clock[lane]);
    rx_valid[lane] = 1'b0;
    rx_last[lane] = 1'b0;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Resets, held for 40 ns, twice the least length, with every clock running
  task automatic pulse_resets(input bit core, input logic [7:0] rx, input bit ring, input string name);
    phase = {"during ", name};
    if (core) core_rst_n = 1'b0;
    rx_rst_n = rx_rst_n & ~rx;
    if (ring) ring_rst_n = 1'b0;
    #40;
    if (core) core_rst_n = 1'b1;
    rx_rst_n = rx_rst_n | rx;
    if (ring) ring_rst_n = 1'b1;
    phase = {"after ", name};
  endtask

  initial begin
    rx_rst_n = 8'hff;
    rx_valid = 8'd0;
    rx_data = '0;
    rx_die = 8'd0;
    rx_step = '0;
    rx_col = '0;
    rx_last = 8'd0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_clk = 1'b0;
    ro_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_node = 4'd0;
    ring_in_reg = 6'd0;
    ring_in_data = 32'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;

    // All three resets together from power-up. The outputs may be unknown until the
    // resets have been applied, and are checked from their release on. Some are
    // unknown before, or the run would not show that the simulator starts from X.
    #3;
    unknown_at_start = $isunknown({fb_valid, ro_valid, ring_out_valid, lane_gate_idle, lane_ro_pending});
    $display("xprop: before reset fb_valid %b, ro_valid %b, ring_out_valid %b", fb_valid, ro_valid, ring_out_valid);
    pulse_resets(1'b1, 8'hff, 1'b1, "the first reset of all domains");
    checking = 1'b1;
    core_cycles(SETTLE_CYCLES);

    // Some work on the released design: a ring read, a gating round trip of lane 0 and
    // one short wordline on lane 1, whose readout takes the port.
    phase = "ring read of the head's ID";
    ring_send(1'b0, 0, 2, 32'd0);
    phase = "gating of lane 0";
    ring_send(1'b1, 0, 0, 32'h1);
    core_cycles(200);
    ring_send(1'b0, 0, 1, 32'd0);
    ring_send(1'b1, 0, 0, 32'h0);
    core_cycles(200);
    phase = "wordline on lane 1";
    rx_send(1, 1'b0, 0, 0, 1'b0);
    rx_send(1, 1'b0, 0, 1, 1'b0);
    rx_send(1, 1'b0, 1, 0, 1'b0);
    rx_send(1, 1'b0, 1, 1, 1'b1);
    core_cycles(1200);

    // Each reset alone, with the other domains running
    pulse_resets(1'b0, 8'h08, 1'b0, "rx_rst_n[3] alone");
    core_cycles(SETTLE_CYCLES);
    pulse_resets(1'b0, 8'h00, 1'b1, "ring_rst_n alone");
    core_cycles(SETTLE_CYCLES);
    ring_send(1'b0, 2, 16, 32'd0);
    pulse_resets(1'b1, 8'h00, 1'b0, "core_rst_n alone");
    core_cycles(SETTLE_CYCLES);
    ring_send(1'b0, 2, 16, 32'd0);

    // Every rx domain at once, and all three again
    pulse_resets(1'b0, 8'hff, 1'b0, "every rx_rst_n");
    core_cycles(SETTLE_CYCLES);
    pulse_resets(1'b1, 8'hff, 1'b1, "the second reset of all domains");
    core_cycles(SETTLE_CYCLES);

    $display("xprop: %0d samples, %0d unknown, %0d flip-bitmap beats, %0d readout beats, %0d ring words back",
             samples, unknowns, fb_beats, ro_beats, ring_words);
    if (unknowns == 0 && unknown_at_start && fb_beats > 0 && ro_beats > 0 && ring_words > 0) begin
      $display("XPROP PASS");
    end else begin
      if (!unknown_at_start) $error("xprop: no control output was unknown before reset");
      if (unknowns == 0) $error("xprop: the run did not reach the port activity that it checks");
      $display("XPROP FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #60000;
    $error("xprop: watchdog at %0.3f ns, %s", $realtime, phase);
    $display("XPROP FAIL");
    $finish;
  end

endmodule
