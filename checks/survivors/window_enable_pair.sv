module window_enable_pair (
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

    // mutant crossbar of eta slot 0, whose window loads in every cycle of a valid slot, and its slot, on the
    // original's inputs
    wire [63:0] mutant_window;
    wire [1:0]  mutant_code;

    window_crossbar_mutant u_crossbar (
        .clk(dut.eta_slot[0].u_crossbar.clk),
        .rst_n(dut.eta_slot[0].u_crossbar.rst_n),
        .test_enable(dut.eta_slot[0].u_crossbar.test_enable),
        .start(dut.eta_slot[0].u_crossbar.start),
        .valid(dut.eta_slot[0].u_crossbar.valid),
        .center(dut.eta_slot[0].u_crossbar.center),
        .confirm0(dut.eta_slot[0].u_crossbar.confirm0),
        .confirm1(dut.eta_slot[0].u_crossbar.confirm1),
        .window(mutant_window)
    );

    slot_pipeline u_slot (
        .clk(dut.eta_slot[0].u_slot.clk),
        .rst_n(dut.eta_slot[0].u_slot.rst_n),
        .test_enable(dut.eta_slot[0].u_slot.test_enable),
        .start(dut.eta_slot[0].u_slot.start),
        .center(dut.eta_slot[0].u_slot.center),
        .valid(dut.eta_slot[0].u_slot.valid),
        .write(dut.eta_slot[0].u_slot.write),
        .pivot0(dut.eta_slot[0].u_slot.pivot0),
        .pivot1(dut.eta_slot[0].u_slot.pivot1),
        .window(mutant_window),
        .mask_address(dut.eta_slot[0].u_slot.mask_address),
        .mask_data(dut.eta_slot[0].u_slot.mask_data),
        .code(mutant_code)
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
            assume (u_crossbar.offset0 == dut.eta_slot[0].u_crossbar.offset0);
            assume (u_crossbar.offset1 == dut.eta_slot[0].u_crossbar.offset1);
            assume (u_crossbar.window == dut.eta_slot[0].u_crossbar.window);
            assume (u_crossbar.u_offset_gate.u_cell.enable_latch ==
                    dut.eta_slot[0].u_crossbar.u_offset_gate.u_cell.enable_latch);
            assume (u_crossbar.u_window_gate.u_cell.enable_latch ==
                    dut.eta_slot[0].u_crossbar.u_window_gate.u_cell.enable_latch);
            assume (u_slot.sram_address == dut.eta_slot[0].u_slot.sram_address);
            assume (u_slot.u_address_gate.u_cell.enable_latch ==
                    dut.eta_slot[0].u_slot.u_address_gate.u_cell.enable_latch);
            assume (u_slot.window_q == dut.eta_slot[0].u_slot.window_q);
            assume (u_slot.u_window_gate.u_cell.enable_latch ==
                    dut.eta_slot[0].u_slot.u_window_gate.u_cell.enable_latch);
            assume (u_slot.u_sram.read_data == dut.eta_slot[0].u_slot.u_sram.read_data);
            assume (u_slot.u_sram.read_done == dut.eta_slot[0].u_slot.u_sram.read_done);
            assume (u_slot.u_sram.u_read_gate.u_cell.enable_latch ==
                    dut.eta_slot[0].u_slot.u_sram.u_read_gate.u_cell.enable_latch);
        end
    end

    // proved on the original alone by the task window_control
    always @* begin
        assume (!(dut.eta_slot[0].u_slot.start && (dut.eta_slot[0].u_slot.address_beat[0] ||
                                                   dut.eta_slot[0].u_slot.address_beat[1])));
    end

    // the two SRAMs start alike and are driven alike, which the checks below require, so they read alike
    always @* begin
        assume (u_slot.u_sram.macro_data == dut.eta_slot[0].u_slot.u_sram.macro_data);
    end

    // SRAM pins while enabled, and the slot's road code
    always @* begin
        assert (u_slot.u_sram.enable == dut.eta_slot[0].u_slot.u_sram.enable);
        if (dut.eta_slot[0].u_slot.u_sram.enable) begin
            assert (u_slot.u_sram.write == dut.eta_slot[0].u_slot.u_sram.write);
            assert (u_slot.u_sram.read == dut.eta_slot[0].u_slot.u_sram.read);
            assert (u_slot.u_sram.address == dut.eta_slot[0].u_slot.u_sram.address);
            assert (u_slot.u_sram.write_data == dut.eta_slot[0].u_slot.u_sram.write_data);
        end
        assert (mutant_code == dut.eta_slot[0].u_slot.code);
    end

`ifndef PORTS_ONLY
    // state that the copies share, for the induction: the mutant's window may differ from the original's, but not
    // in the cycle before the slot's window register loads
    always @* begin
        assert (u_crossbar.offset0 == dut.eta_slot[0].u_crossbar.offset0);
        assert (u_crossbar.offset1 == dut.eta_slot[0].u_crossbar.offset1);
        assert (u_crossbar.offset_ready == dut.eta_slot[0].u_crossbar.offset_ready);
        assert (u_crossbar.u_offset_gate.u_cell.enable_latch ==
                dut.eta_slot[0].u_crossbar.u_offset_gate.u_cell.enable_latch);
        assert (u_crossbar.offset_ready == u_slot.address_beat[0]);
        if (u_slot.address_beat[1] && u_slot.valid) begin
            assert (u_crossbar.window == dut.eta_slot[0].u_crossbar.window);
        end
        assert (u_slot.address_beat == dut.eta_slot[0].u_slot.address_beat);
        assert (u_slot.data_beat == dut.eta_slot[0].u_slot.data_beat);
        assert (u_slot.sram_address == dut.eta_slot[0].u_slot.sram_address);
        assert (u_slot.u_address_gate.u_cell.enable_latch ==
                dut.eta_slot[0].u_slot.u_address_gate.u_cell.enable_latch);
        assert (u_slot.sram_enable == dut.eta_slot[0].u_slot.sram_enable);
        assert (u_slot.sram_write == dut.eta_slot[0].u_slot.sram_write);
        assert (u_slot.sram_read == dut.eta_slot[0].u_slot.sram_read);
        assert (u_slot.window_q == dut.eta_slot[0].u_slot.window_q);
        assert (u_slot.pivot0_q == dut.eta_slot[0].u_slot.pivot0_q);
        assert (u_slot.pivot1_q == dut.eta_slot[0].u_slot.pivot1_q);
        assert (u_slot.u_window_gate.u_cell.enable_latch ==
                dut.eta_slot[0].u_slot.u_window_gate.u_cell.enable_latch);
        assert (u_slot.u_sram.read_data == dut.eta_slot[0].u_slot.u_sram.read_data);
        assert (u_slot.u_sram.read_done == dut.eta_slot[0].u_slot.u_sram.read_done);
        assert (u_slot.u_sram.u_read_gate.u_cell.enable_latch ==
                dut.eta_slot[0].u_slot.u_sram.u_read_gate.u_cell.enable_latch);
    end
`endif

endmodule
