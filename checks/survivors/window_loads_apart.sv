module window_loads_apart (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [215:0] hit_data,
    input  wire         hit_mark,
    input  wire         cmd_clk,
    input  wire         cmd_rst_n,
    input  wire         cmd_valid,
    input  wire [15:0]  cmd_data
);

    localparam SLOTS = `CHECK_SLOTS;

    wire        trig_valid;
    wire [31:0] trig_data;
    wire        rdo_valid;
    wire [63:0] rdo_data;
    wire [7:0]  scan_out;

    // at the slot count of the design under proof, which the script defines
    hoopoe_cm #(
        .NUM_SLOTS(SLOTS)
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

    // the crossbar's window and the slot's window register never load at one edge
    always @* begin
        assert (!(dut.phi_slot[1].u_crossbar.offset_ready && dut.phi_slot[1].u_slot.address_beat[1]));
    end

    // eta slot 0 starts at most once in three cycles
    always @* begin
        assert (!(dut.eta_slot[0].u_slot.start && (dut.eta_slot[0].u_slot.address_beat[0] ||
                                                   dut.eta_slot[0].u_slot.address_beat[1])));
    end

endmodule
