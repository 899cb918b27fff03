module hoopoe_cm5 (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [215:0] hit_data,
    input  wire         hit_mark,
    input  wire         cmd_clk,
    input  wire         cmd_rst_n,
    input  wire         cmd_valid,
    input  wire [15:0]  cmd_data,
    output wire         trig_valid,
    output wire [31:0]  trig_data,
    output wire         rdo_valid,
    output wire [63:0]  rdo_data,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    hoopoe_cm #(
        .NUM_SLOTS(5)
    ) u_core (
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
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule
