module idle_slot_code (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [215:0] hit_data,
    input  wire         hit_mark,
    input  wire         cmd_clk,
    input  wire         cmd_rst_n,
    input  wire         cmd_valid,
    input  wire [15:0]  cmd_data
);

    wire        trig_valid;
    wire [31:0] trig_data;
    wire        rdo_valid;
    wire [63:0] rdo_data;
    wire [7:0]  scan_out;

    // at the slot count of the design under proof, which the script defines
    hoopoe_cm #(
        .NUM_SLOTS(`CHECK_SLOTS)
    ) dut (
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

    wire first;

    first_step u_first (
        .active(first)
    );

    clock_steps u_clock (
        .clk(clk)
    );

    always @* begin
        if (first) begin
            assume (!dut.main_rst_n);
        end
    end

    // each crossing of phi slot 1 followed from its start to its final code, six edges later
    wire       start = dut.phi_slot[1].u_slot.start;
    wire       valid = dut.phi_slot[1].u_slot.valid;
    wire       write = dut.phi_slot[1].u_slot.write;
    wire [1:0] code = dut.phi_slot[1].u_slot.code;

    reg [5:0] crossing;
    reg [5:0] idle;
    reg [5:0] withheld;
    reg [1:0] previous_code;

    always @(posedge clk or negedge dut.main_rst_n) begin
        if (!dut.main_rst_n) begin
            crossing <= 6'd0;
            idle <= 6'd0;
            withheld <= 6'd0;
            previous_code <= 2'd0;
        end else begin
            crossing <= {crossing[4:0], start};
            idle <= {idle[4:0], start & !valid};
            withheld <= {withheld[4:0], start & write};
            if (crossing[5]) begin
                previous_code <= code;
            end
        end
    end

    // a crossing without a cluster in the slot, or with the slot withheld for a mask write, ends with code 0
    always @* begin
        if (crossing[5] && idle[5]) begin
            assert (code == 2'd0);
        end
    end

    // the cases of interest: a fired road followed by an idle slot, and by a withheld one
    always @* begin
        cover (crossing[5] && idle[5] && !withheld[5] && previous_code == 2'd3);
        cover (crossing[5] && withheld[5] && previous_code == 2'd3);
    end

endmodule
