`timescale 1ns/1ps

module reset_x_tb;

    localparam CLK_PERIOD = 8.3167;
    localparam CMD_PERIOD = 24.95;
    localparam RESET_CYCLES = 16;
    localparam CMD_RESET_CYCLES = 2;
    localparam RUN_CYCLES = 300;

    reg          clk = 1'b0;
    reg          cmd_clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          cmd_rst_n = 1'b0;
    reg  [215:0] hit_data = {216{1'bx}};
    reg          hit_mark = 1'bx;
    reg          cmd_valid = 1'bx;
    reg  [15:0]  cmd_data = {16{1'bx}};
    wire         trig_valid;
    wire [31:0]  trig_data;
    wire         rdo_valid;
    wire [63:0]  rdo_data;
    wire [7:0]   scan_out;

    // the top of the design under test, hoopoe_cm or its derivative
    `CHECK_TOP u_dut (
        .clk(clk),
        .rst_n(rst_n),
        .hit_data(hit_data),
        .hit_mark(hit_mark),
        .cmd_clk(cmd_clk),
        .cmd_rst_n(cmd_rst_n),
        .cmd_valid(cmd_valid),
        .cmd_data(cmd_data),
        .trig_valid(trig_valid),
        .trig_data(trig_data),
        .rdo_valid(rdo_valid),
        .rdo_data(rdo_data),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    always #(CLK_PERIOD / 2) clk = ~clk;

    // the command clock starts a third of a main period late, so no edges of the two clocks meet
    initial begin
        #(CLK_PERIOD / 3);
        forever #(CMD_PERIOD / 2) cmd_clk = ~cmd_clk;
    end

    wire [97:0] outputs = {trig_valid, rdo_valid, trig_data, rdo_data};

    // outputs are sampled at the falling edge, which is what the next rising edge of clk sees
    integer cycle = 0;
    integer checked = 0;
    integer unknown = 0;
    integer nonzero = 0;
    reg     acted = 1'b0;
    reg     started_unknown = 1'b0;

    // registers start unknown, so the outputs must be unknown before the first edge
    initial begin
        #(CLK_PERIOD / 4);
        started_unknown = ^outputs === 1'bx;
    end

    task report;
        input [8*16-1:0] reason;
        $display("reset: cycle %0d %0s: trig_valid %b rdo_valid %b trig_data %h rdo_data %h", cycle, reason,
                 trig_valid, rdo_valid, trig_data, rdo_data);
    endtask

    always @(negedge clk) begin
        if (acted) begin
            checked = checked + 1;
            if (^outputs === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 5) begin
                    report("unknown outputs");
                end
            end else if (outputs !== 98'd0) begin
                nonzero = nonzero + 1;
                if (nonzero <= 5) begin
                    report("outputs not zero");
                end
            end
        end
    end

    // the pin register takes rst_n at the first rising edge, which clears the main domain
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            acted <= 1'b1;
        end
    end

    // no port accepts a transfer in reset, so the data inputs stay unknown until rst_n is released
    initial begin
        repeat (CMD_RESET_CYCLES) @(posedge cmd_clk);
        #(CMD_PERIOD / 4);
        cmd_rst_n = 1'b1;

        repeat (RESET_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 4);
        rst_n = 1'b1;
        hit_data = 216'd0;
        hit_mark = 1'b0;
        cmd_valid = 1'b0;
        cmd_data = 16'd0;

        // idle frames with the marker on beat 0
        repeat (RUN_CYCLES) begin
            @(posedge clk);
            #(CLK_PERIOD / 4);
            hit_mark = (cycle % 3 == 0);
        end
        @(negedge clk);
        @(posedge clk);

        $display("reset: %0d cycles checked after reset acted, %0d with unknown outputs, %0d not zero",
                 checked, unknown, nonzero);
        if (!started_unknown) begin
            $display("RESET FAIL: outputs were known before reset acted, so the run did not start from unknown");
            $fatal(1);
        end
        if (checked < RESET_CYCLES + RUN_CYCLES || unknown != 0 || nonzero != 0) begin
            $display("RESET FAIL");
            $fatal(1);
        end
        $display("RESET PASS");
        $finish;
    end

endmodule
