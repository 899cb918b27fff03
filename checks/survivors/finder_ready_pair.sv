module finder_ready_pair (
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

    // mutant eta finder, with stage1_ready without its reset or, for the negative run, held through a main reset,
    // on the original's inputs
    wire               mutant_ready;
    wire [SLOTS*7-1:0] mutant_center;
    wire [SLOTS-1:0]   mutant_pivot0;
    wire [SLOTS-1:0]   mutant_pivot1;
    wire [SLOTS:0]     mutant_count;

    cluster_finder_mutant #(
        .NUM_SLOTS(SLOTS)
    ) u_finder (
        .clk(dut.u_eta_finder.clk),
        .rst_n(dut.u_eta_finder.rst_n),
        .test_enable(dut.u_eta_finder.test_enable),
        .start(dut.u_eta_finder.start),
        .layer0(dut.u_eta_finder.layer0),
        .layer1(dut.u_eta_finder.layer1),
        .ready(mutant_ready),
        .center(mutant_center),
        .pivot0(mutant_pivot0),
        .pivot1(mutant_pivot1),
        .cluster_count(mutant_count)
    );

    // both finders start alike, in a main reset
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
            assume (u_finder.stage1_ready == dut.u_eta_finder.stage1_ready);
            assume (u_finder.group_base == dut.u_eta_finder.group_base);
            assume (u_finder.first_strip == dut.u_eta_finder.first_strip);
            assume (u_finder.last_strip == dut.u_eta_finder.last_strip);
            assume (u_finder.member0 == dut.u_eta_finder.member0);
            assume (u_finder.member1 == dut.u_eta_finder.member1);
            assume (u_finder.stage2_count == dut.u_eta_finder.stage2_count);
            assume (u_finder.center == dut.u_eta_finder.center);
            assume (u_finder.pivot0 == dut.u_eta_finder.pivot0);
            assume (u_finder.pivot1 == dut.u_eta_finder.pivot1);
            assume (u_finder.cluster_count == dut.u_eta_finder.cluster_count);
            assume (u_finder.u_stage1_gate.u_cell.enable_latch == dut.u_eta_finder.u_stage1_gate.u_cell.enable_latch);
            assume (u_finder.u_stage2_gate.u_cell.enable_latch == dut.u_eta_finder.u_stage2_gate.u_cell.enable_latch);
            assume (u_finder.u_stage3_gate.u_cell.enable_latch == dut.u_eta_finder.u_stage3_gate.u_cell.enable_latch);
        end
    end

    // the finder's outputs, which the eta allocator reads
    always @* begin
        assert (mutant_ready == dut.u_eta_finder.ready);
        assert (mutant_center == dut.u_eta_finder.center);
        assert (mutant_pivot0 == dut.u_eta_finder.pivot0);
        assert (mutant_pivot1 == dut.u_eta_finder.pivot1);
        assert (mutant_count == dut.u_eta_finder.cluster_count);
    end

`ifndef PORTS_ONLY
    // state that the copies share, for the induction: stage1_ready differs only in a main reset, and the second
    // stage's registers, which that difference can load, agree whenever the third stage reads them
    always @* begin
        if (dut.main_rst_n) begin
            assert (u_finder.stage1_ready == dut.u_eta_finder.stage1_ready);
        end
        assert (u_finder.stage2_ready == dut.u_eta_finder.stage2_ready);
        assert (u_finder.group_base == dut.u_eta_finder.group_base);
        if (dut.u_eta_finder.stage2_ready) begin
            assert (u_finder.first_strip == dut.u_eta_finder.first_strip);
            assert (u_finder.last_strip == dut.u_eta_finder.last_strip);
            assert (u_finder.member0 == dut.u_eta_finder.member0);
            assert (u_finder.member1 == dut.u_eta_finder.member1);
            assert (u_finder.stage2_count == dut.u_eta_finder.stage2_count);
        end
        assert (u_finder.u_stage1_gate.u_cell.enable_latch == dut.u_eta_finder.u_stage1_gate.u_cell.enable_latch);
        assert (u_finder.u_stage3_gate.u_cell.enable_latch == dut.u_eta_finder.u_stage3_gate.u_cell.enable_latch);
    end
`endif

endmodule
