`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS = 8;
    localparam PERIOD = 40.0;
    localparam MAX_CYCLES = 4096;

    reg         clk = 1'b0;
    reg         cmd_clk = 1'b0;
    reg  [7:0]  scan_in = 8'd0;
    wire [7:0]  scan_out;
    wire        trig_valid;
    wire [31:0] trig_data;
    wire        rdo_valid;
    wire [63:0] rdo_data;

    // the top of the design under test, hoopoe_cm or its derivative
    `CHECK_TOP u_dut (
        .clk(clk),
        .rst_n(1'b1),
        .hit_data(216'd0),
        .hit_mark(1'b0),
        .cmd_clk(cmd_clk),
        .cmd_rst_n(1'b1),
        .cmd_valid(1'b0),
        .cmd_data(16'd0),
        .trig_valid(trig_valid),
        .trig_data(trig_data),
        .rdo_valid(rdo_valid),
        .rdo_data(rdo_data),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // both clocks in phase, rising at 20 ns and every period after
    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) cmd_clk = ~cmd_clk;

    // chain lengths and polarity from the netlist trace
    integer length [0:CHAINS-1];
    integer inverted [0:CHAINS-1];
    integer longest;
    integer cycles;
    integer index;
    reg [8*24-1:0] format;

    initial begin
        longest = 0;
        for (index = 0; index < CHAINS; index = index + 1) begin
            $sformat(format, "length%0d=%%d", index);
            if (!$value$plusargs(format, length[index])) begin
                $display("SCAN FAIL: the length of chain %0d is missing from the plusargs", index);
                $fatal(1);
            end
            $sformat(format, "inverted%0d=%%d", index);
            if (!$value$plusargs(format, inverted[index])) begin
                $display("SCAN FAIL: the polarity of chain %0d is missing from the plusargs", index);
                $fatal(1);
            end
            if (length[index] < 1) begin
                $display("SCAN FAIL: chain %0d has length %0d", index, length[index]);
                $fatal(1);
            end
            if (length[index] > longest) begin
                longest = length[index];
            end
        end
        cycles = 2 * longest + 64;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN FAIL: %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
            $fatal(1);
        end
    end

    // one pattern bit per chain and cycle, from a 32-bit xorshift with its own seed per chain
    reg [31:0] state [0:CHAINS-1];
    reg        pattern [0:CHAINS-1][0:MAX_CYCLES-1];
    integer    chain;
    integer    cycle;
    integer    compared [0:CHAINS-1];
    integer    mismatches [0:CHAINS-1];
    integer    failed;
    reg        expected;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            state[chain] = 32'h9e3779b9 * (chain + 1);
            compared[chain] = 0;
            mismatches[chain] = 0;
        end
        failed = 0;

        // bits are driven and scan_out is sampled at the falling edge, half a period from the capturing edge
        #(PERIOD);
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    expected = pattern[chain][cycle - length[chain]] ^ inverted[chain][0];
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (mismatches[chain] <= 3) begin
                            $display("scan: chain %0d cycle %0d out %b, expected %b", chain, cycle,
                                     scan_out[chain], expected);
                        end
                    end
                end
                state[chain] = state[chain] ^ (state[chain] << 13);
                state[chain] = state[chain] ^ (state[chain] >> 17);
                state[chain] = state[chain] ^ (state[chain] << 5);
                pattern[chain][cycle] = state[chain][0];
                scan_in[chain] = state[chain][0];
            end
            #(PERIOD);
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan: chain %0d length %0d, %0d bits compared, %0d mismatches", chain, length[chain],
                     compared[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || compared[chain] < longest) begin
                failed = failed + 1;
            end
        end
        if (failed != 0) begin
            $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
            $fatal(1);
        end
        $display("SCAN PASS");
        $finish;
    end

endmodule
