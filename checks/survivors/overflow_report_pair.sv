module overflow_report_pair #(
    parameter SLOTS = `CHECK_SLOTS
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire [9:0]         noise_write,
    input  wire               delay_write,
    input  wire               run_write,
    input  wire               decluster_write,
    input  wire               overlap_write,
    input  wire               tables_write,
    input  wire [63:0]        write_data,
    input  wire               start,
    input  wire [31:0]        trigger_word,
    input  wire [SLOTS*2-1:0] eta_code,
    input  wire [SLOTS*2-1:0] phi_code,
    input  wire [3:0]         crossing_flags,
    input  wire [3:0]         dropped_count
);

    // the register and the only reader of the report, with every input left free
    wire [639:0] noise_mask;
    wire [7:0]   layer_delay;
    wire         run_enable;
    wire         overflow_report;
    wire [6:0]   decluster_distance;
    wire [27:0]  overlap_zones;
    wire         tables_differ;

    register_file u_registers (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(1'b0),
        .noise_write(noise_write),
        .delay_write(delay_write),
        .run_write(run_write),
        .decluster_write(decluster_write),
        .overlap_write(overlap_write),
        .tables_write(tables_write),
        .write_data(write_data),
        .noise_mask(noise_mask),
        .layer_delay(layer_delay),
        .run_enable(run_enable),
        .overflow_report(overflow_report),
        .decluster_distance(decluster_distance),
        .overlap_zones(overlap_zones),
        .tables_differ(tables_differ)
    );

    wire        trig_valid;
    wire [31:0] trig_data;
    wire        rdo_valid;
    wire [63:0] rdo_data;

    output_formatter #(
        .NUM_SLOTS(SLOTS)
    ) u_output (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(1'b0),
        .start(start),
        .run_enable(run_enable),
        .overflow_report(overflow_report),
        .trigger_word(trigger_word),
        .eta_code(eta_code),
        .phi_code(phi_code),
        .crossing_flags(crossing_flags),
        .dropped_count(dropped_count),
        .trig_valid(trig_valid),
        .trig_data(trig_data),
        .rdo_valid(rdo_valid),
        .rdo_data(rdo_data)
    );

    // the report register reset to 1, or without its reset, or, for the negative run, reset to 1 and loaded only by
    // writes that set bit 1
    reg mutant_report;

`ifdef REPORT_NO_RESET
    always @(posedge u_registers.clk) begin
        if (u_registers.run_write) begin
            mutant_report <= u_registers.write_data[1];
        end
    end
`elsif REPORT_SET_ONLY
    always @(posedge u_registers.clk or negedge u_registers.rst_n) begin
        if (!u_registers.rst_n) begin
            mutant_report <= 1'b1;
        end else if (u_registers.run_write && u_registers.write_data[1]) begin
            mutant_report <= 1'b1;
        end
    end
`else
    always @(posedge u_registers.clk or negedge u_registers.rst_n) begin
        if (!u_registers.rst_n) begin
            mutant_report <= 1'b1;
        end else if (u_registers.run_write) begin
            mutant_report <= u_registers.write_data[1];
        end
    end
`endif

    wire        mutant_trig_valid;
    wire [31:0] mutant_trig_data;
    wire        mutant_rdo_valid;
    wire [63:0] mutant_rdo_data;

    output_formatter #(
        .NUM_SLOTS(SLOTS)
    ) u_mutant_output (
        .clk(u_output.clk),
        .rst_n(u_output.rst_n),
        .test_enable(1'b0),
        .start(u_output.start),
        .run_enable(u_output.run_enable),
        .overflow_report(mutant_report),
        .trigger_word(u_output.trigger_word),
        .eta_code(u_output.eta_code),
        .phi_code(u_output.phi_code),
        .crossing_flags(u_output.crossing_flags),
        .dropped_count(u_output.dropped_count),
        .trig_valid(mutant_trig_valid),
        .trig_data(mutant_trig_data),
        .rdo_valid(mutant_rdo_valid),
        .rdo_data(mutant_rdo_data)
    );

    // both start alike, in a main reset
    wire first;

    first_step u_first (
        .active(first)
    );

    clock_steps u_clock (
        .clk(clk)
    );

    always @* begin
        if (first) begin
            assume (!rst_n);
            assume (u_mutant_output.crossing_number == u_output.crossing_number);
            assume (mutant_trig_valid == trig_valid);
            assume (mutant_trig_data == trig_data);
            assume (mutant_rdo_valid == rdo_valid);
            assume (mutant_rdo_data == rdo_data);
        end
    end

`ifndef PORTS_ONLY
    // state for the induction: the two reports differ only while run enable is off
    always @* begin
        if (run_enable) begin
            assert (mutant_report == overflow_report);
        end
        assert (u_mutant_output.crossing_number == u_output.crossing_number);
    end
`endif

    // the block's outputs
    always @* begin
        assert (mutant_trig_valid == trig_valid);
        assert (mutant_trig_data == trig_data);
        assert (mutant_rdo_valid == rdo_valid);
        assert (mutant_rdo_data == rdo_data);
    end

endmodule
