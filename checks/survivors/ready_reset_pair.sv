module ready_reset_pair (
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

    // the eta allocator's ready register without its reset, or, for the negative run, held through a main reset
    reg mutant_ready;

`ifdef READY_HELD_IN_RESET
    always @(posedge dut.u_eta_allocator.clk) begin
        if (dut.u_eta_allocator.rst_n) begin
            mutant_ready <= dut.u_eta_allocator.start;
        end
    end
`else
    always @(posedge dut.u_eta_allocator.clk) begin
        mutant_ready <= dut.u_eta_allocator.start;
    end
`endif

    // every reader of the eta slots' start, on the original's other inputs
    wire [SLOTS*2-1:0] mutant_road;

    genvar s;

    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : eta_slot
            wire [63:0] window;

            window_crossbar u_crossbar (
                .clk(dut.eta_slot[s].u_crossbar.clk),
                .rst_n(dut.eta_slot[s].u_crossbar.rst_n),
                .test_enable(dut.eta_slot[s].u_crossbar.test_enable),
                .start(mutant_ready),
                .valid(dut.eta_slot[s].u_crossbar.valid),
                .center(dut.eta_slot[s].u_crossbar.center),
                .confirm0(dut.eta_slot[s].u_crossbar.confirm0),
                .confirm1(dut.eta_slot[s].u_crossbar.confirm1),
                .window(window)
            );

            slot_pipeline u_slot (
                .clk(dut.eta_slot[s].u_slot.clk),
                .rst_n(dut.eta_slot[s].u_slot.rst_n),
                .test_enable(dut.eta_slot[s].u_slot.test_enable),
                .start(mutant_ready),
                .center(dut.eta_slot[s].u_slot.center),
                .valid(dut.eta_slot[s].u_slot.valid),
                .write(dut.eta_slot[s].u_slot.write),
                .pivot0(dut.eta_slot[s].u_slot.pivot0),
                .pivot1(dut.eta_slot[s].u_slot.pivot1),
                .window(window),
                .mask_address(dut.eta_slot[s].u_slot.mask_address),
                .mask_data(dut.eta_slot[s].u_slot.mask_data),
                .code(mutant_road[2*s +: 2])
            );
        end
    endgenerate

    wire               mutant_ready_out;
    wire [SLOTS*7-1:0] mutant_eta_center;
    wire [SLOTS*7-1:0] mutant_phi_center;
    wire [3:0]         mutant_flags;
    wire [SLOTS*2-1:0] mutant_eta_code;
    wire [SLOTS*2-1:0] mutant_phi_code;

    declustering #(
        .NUM_SLOTS(SLOTS)
    ) u_declustering (
        .clk(dut.u_declustering.clk),
        .rst_n(dut.u_declustering.rst_n),
        .test_enable(dut.u_declustering.test_enable),
        .start(mutant_ready),
        .eta_center(dut.u_declustering.eta_center),
        .phi_center(dut.u_declustering.phi_center),
        .crossing_flags(dut.u_declustering.crossing_flags),
        .distance(dut.u_declustering.distance),
        .eta_road(mutant_road),
        .phi_road(dut.u_declustering.phi_road),
        .ready(mutant_ready_out),
        .eta_center_out(mutant_eta_center),
        .phi_center_out(mutant_phi_center),
        .crossing_flags_out(mutant_flags),
        .eta_code(mutant_eta_code),
        .phi_code(mutant_phi_code)
    );

    // both designs start alike, in a main reset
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
            assume (u_declustering.eta_center_q == dut.u_declustering.eta_center_q);
            assume (u_declustering.phi_center_q == dut.u_declustering.phi_center_q);
            assume (u_declustering.crossing_flags_q == dut.u_declustering.crossing_flags_q);
            assume (u_declustering.eta_center_out == dut.u_declustering.eta_center_out);
            assume (u_declustering.phi_center_out == dut.u_declustering.phi_center_out);
            assume (u_declustering.crossing_flags_out == dut.u_declustering.crossing_flags_out);
            assume (u_declustering.eta_near == dut.u_declustering.eta_near);
            assume (u_declustering.phi_near == dut.u_declustering.phi_near);
            assume (u_declustering.eta_road_q == dut.u_declustering.eta_road_q);
            assume (u_declustering.phi_road_q == dut.u_declustering.phi_road_q);
            assume (u_declustering.eta_code == dut.u_declustering.eta_code);
            assume (u_declustering.phi_code == dut.u_declustering.phi_code);
            assume (u_declustering.u_context_gate.u_cell.enable_latch ==
                    dut.u_declustering.u_context_gate.u_cell.enable_latch);
            assume (u_declustering.u_near_gate.u_cell.enable_latch ==
                    dut.u_declustering.u_near_gate.u_cell.enable_latch);
            assume (u_declustering.u_road_gate.u_cell.enable_latch ==
                    dut.u_declustering.u_road_gate.u_cell.enable_latch);
            assume (u_declustering.u_code_gate.u_cell.enable_latch ==
                    dut.u_declustering.u_code_gate.u_cell.enable_latch);
        end
    end

    // proved on the original alone by the task window_control
    always @* begin
        assume (!(dut.eta_slot[0].u_slot.start && (dut.eta_slot[0].u_slot.address_beat[0] ||
                                                   dut.eta_slot[0].u_slot.address_beat[1])));
    end

    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : slot_start
            always @* begin
                if (first) begin
                    assume (eta_slot[s].u_crossbar.offset0 == dut.eta_slot[s].u_crossbar.offset0);
                    assume (eta_slot[s].u_crossbar.offset1 == dut.eta_slot[s].u_crossbar.offset1);
                    assume (eta_slot[s].u_crossbar.window == dut.eta_slot[s].u_crossbar.window);
                    assume (eta_slot[s].u_crossbar.u_offset_gate.u_cell.enable_latch ==
                            dut.eta_slot[s].u_crossbar.u_offset_gate.u_cell.enable_latch);
                    assume (eta_slot[s].u_crossbar.u_window_gate.u_cell.enable_latch ==
                            dut.eta_slot[s].u_crossbar.u_window_gate.u_cell.enable_latch);
                    assume (eta_slot[s].u_slot.sram_address == dut.eta_slot[s].u_slot.sram_address);
                    assume (eta_slot[s].u_slot.u_address_gate.u_cell.enable_latch ==
                            dut.eta_slot[s].u_slot.u_address_gate.u_cell.enable_latch);
                    assume (eta_slot[s].u_slot.window_q == dut.eta_slot[s].u_slot.window_q);
                    assume (eta_slot[s].u_slot.u_window_gate.u_cell.enable_latch ==
                            dut.eta_slot[s].u_slot.u_window_gate.u_cell.enable_latch);
                    assume (eta_slot[s].u_slot.u_sram.read_data == dut.eta_slot[s].u_slot.u_sram.read_data);
                    assume (eta_slot[s].u_slot.u_sram.read_done == dut.eta_slot[s].u_slot.u_sram.read_done);
                    assume (eta_slot[s].u_slot.u_sram.u_read_gate.u_cell.enable_latch ==
                            dut.eta_slot[s].u_slot.u_sram.u_read_gate.u_cell.enable_latch);
                end
            end

            // the two SRAMs start alike and are driven alike, which the checks below require, so they read alike
            always @* begin
                assume (eta_slot[s].u_slot.u_sram.macro_data == dut.eta_slot[s].u_slot.u_sram.macro_data);
            end

            always @* begin
                assert (eta_slot[s].u_slot.u_sram.enable == dut.eta_slot[s].u_slot.u_sram.enable);
                if (dut.eta_slot[s].u_slot.u_sram.enable) begin
                    assert (eta_slot[s].u_slot.u_sram.write == dut.eta_slot[s].u_slot.u_sram.write);
                    assert (eta_slot[s].u_slot.u_sram.read == dut.eta_slot[s].u_slot.u_sram.read);
                    assert (eta_slot[s].u_slot.u_sram.address == dut.eta_slot[s].u_slot.u_sram.address);
                    assert (eta_slot[s].u_slot.u_sram.write_data == dut.eta_slot[s].u_slot.u_sram.write_data);
                end
            end
        end
    endgenerate

`ifndef PORTS_ONLY
    // state that the copies share, for the induction: the two ready registers differ only in a main reset, and
    // the registers that they load without a reset agree whenever they are read
    always @* begin
        if (dut.main_rst_n) begin
            assert (mutant_ready == dut.eta_slot_ready);
        end
        assert (u_declustering.step == dut.u_declustering.step);
        assert (u_declustering.ready == dut.u_declustering.ready);
        assert (u_declustering.eta_center_q == dut.u_declustering.eta_center_q);
        assert (u_declustering.phi_center_q == dut.u_declustering.phi_center_q);
        assert (u_declustering.crossing_flags_q == dut.u_declustering.crossing_flags_q);
        assert (u_declustering.eta_near == dut.u_declustering.eta_near);
        assert (u_declustering.phi_near == dut.u_declustering.phi_near);
        assert (u_declustering.eta_road_q == dut.u_declustering.eta_road_q);
        assert (u_declustering.phi_road_q == dut.u_declustering.phi_road_q);
        assert (u_declustering.u_context_gate.u_cell.enable_latch ==
                dut.u_declustering.u_context_gate.u_cell.enable_latch);
        assert (u_declustering.u_near_gate.u_cell.enable_latch ==
                dut.u_declustering.u_near_gate.u_cell.enable_latch);
        assert (u_declustering.u_road_gate.u_cell.enable_latch ==
                dut.u_declustering.u_road_gate.u_cell.enable_latch);
        assert (u_declustering.u_code_gate.u_cell.enable_latch ==
                dut.u_declustering.u_code_gate.u_cell.enable_latch);
    end

    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : slot_state
            always @* begin
                assert (eta_slot[s].u_crossbar.offset_ready == dut.eta_slot[s].u_crossbar.offset_ready);
                if (dut.eta_slot[s].u_crossbar.offset_ready && dut.eta_slot[s].u_crossbar.valid) begin
                    assert (eta_slot[s].u_crossbar.offset0 == dut.eta_slot[s].u_crossbar.offset0);
                    assert (eta_slot[s].u_crossbar.offset1 == dut.eta_slot[s].u_crossbar.offset1);
                end
                assert (eta_slot[s].u_crossbar.window == dut.eta_slot[s].u_crossbar.window);
                assert (eta_slot[s].u_crossbar.u_window_gate.u_cell.enable_latch ==
                        dut.eta_slot[s].u_crossbar.u_window_gate.u_cell.enable_latch);
                assert (eta_slot[s].u_slot.address_beat == dut.eta_slot[s].u_slot.address_beat);
                assert (eta_slot[s].u_slot.data_beat == dut.eta_slot[s].u_slot.data_beat);
                assert (eta_slot[s].u_slot.sram_enable == dut.eta_slot[s].u_slot.sram_enable);
                assert (eta_slot[s].u_slot.sram_write == dut.eta_slot[s].u_slot.sram_write);
                assert (eta_slot[s].u_slot.sram_read == dut.eta_slot[s].u_slot.sram_read);
                if (dut.eta_slot[s].u_slot.sram_enable) begin
                    assert (eta_slot[s].u_slot.sram_address == dut.eta_slot[s].u_slot.sram_address);
                end
                assert (eta_slot[s].u_slot.window_q == dut.eta_slot[s].u_slot.window_q);
                assert (eta_slot[s].u_slot.pivot0_q == dut.eta_slot[s].u_slot.pivot0_q);
                assert (eta_slot[s].u_slot.pivot1_q == dut.eta_slot[s].u_slot.pivot1_q);
                assert (eta_slot[s].u_slot.u_window_gate.u_cell.enable_latch ==
                        dut.eta_slot[s].u_slot.u_window_gate.u_cell.enable_latch);
                assert (eta_slot[s].u_slot.u_sram.read_data == dut.eta_slot[s].u_slot.u_sram.read_data);
                assert (eta_slot[s].u_slot.u_sram.read_done == dut.eta_slot[s].u_slot.u_sram.read_done);
                assert (eta_slot[s].u_slot.u_sram.u_read_gate.u_cell.enable_latch ==
                        dut.eta_slot[s].u_slot.u_sram.u_read_gate.u_cell.enable_latch);
                assert (eta_slot[s].u_slot.u_coincidence.code == dut.eta_slot[s].u_slot.u_coincidence.code);
            end
        end
    endgenerate
`endif

    // declustering outputs, which the sorter reads
    always @* begin
        assert (mutant_ready_out == dut.u_declustering.ready);
        assert (mutant_eta_center == dut.u_declustering.eta_center_out);
        assert (mutant_phi_center == dut.u_declustering.phi_center_out);
        assert (mutant_flags == dut.u_declustering.crossing_flags_out);
        assert (mutant_eta_code == dut.u_declustering.eta_code);
        assert (mutant_phi_code == dut.u_declustering.phi_code);
    end

endmodule
