// Behaviour of one lane's four bank memories and two histogram memories behind registered wrappers
module lane_memories (
    input  logic         clk,
    input  logic [7:0]   bk_addr,
    input  logic [3:0]   bk_ce,
    input  logic [3:0]   bk_we,
    input  logic [511:0] bk_wdata,
    output logic [511:0] bk_rdata,
    input  logic [6:0]   hs_raddr,
    input  logic [1:0]   hs_ren,
    input  logic [6:0]   hs_waddr,
    input  logic [1:0]   hs_wen,
    input  logic [127:0] hs_wdata,
    output logic [127:0] hs_rdata
);

    logic [127:0] bank [0:3][0:255];
    logic [63:0]  histogram [0:1][0:127];

    // Wrapper input registers
    logic [7:0]   bank_addr;
    logic [3:0]   bank_ce;
    logic [3:0]   bank_we;
    logic [511:0] bank_wdata;
    logic [6:0]   bin_raddr;
    logic [1:0]   bin_ren;
    logic [6:0]   bin_waddr;
    logic [1:0]   bin_wen;
    logic [127:0] bin_wdata;

    // Memory outputs, which keep the last read
    logic [511:0] bank_out;
    logic [127:0] bin_out;

    // Power-up contents are random, so nothing may rely on them.
    initial begin
        for (int b = 0; b < 4; b++) begin
            for (int e = 0; e < 256; e++) begin
                bank[b][e] = {$urandom, $urandom, $urandom, $urandom};
            end
        end
        for (int m = 0; m < 2; m++) begin
            for (int e = 0; e < 128; e++) begin
                histogram[m][e] = {$urandom, $urandom};
            end
        end
        bank_ce = 4'd0;
        bin_ren = 2'd0;
        bin_wen = 2'd0;
    end

    always @(posedge clk) begin
        bank_addr <= bk_addr;
        bank_ce <= bk_ce;
        bank_we <= bk_we;
        bank_wdata <= bk_wdata;
        bin_raddr <= hs_raddr;
        bin_ren <= hs_ren;
        bin_waddr <= hs_waddr;
        bin_wen <= hs_wen;
        bin_wdata <= hs_wdata;
    end

    always @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (bank_ce[b] & bank_we[b]) begin
                bank[b][bank_addr] <= bank_wdata[128*b +: 128];
            end
            if (bank_ce[b] & ~bank_we[b]) begin
                bank_out[128*b +: 128] <= bank[b][bank_addr];
            end
        end
        for (int m = 0; m < 2; m++) begin
            if (bin_wen[m]) begin
                histogram[m][bin_waddr] <= bin_wdata[64*m +: 64];
            end
            if (bin_ren[m]) begin
                bin_out[64*m +: 64] <= histogram[m][bin_raddr];
            end
        end
    end

    // Wrapper output registers
    always @(posedge clk) begin
        bk_rdata <= bank_out;
        hs_rdata <= bin_out;
    end

endmodule
