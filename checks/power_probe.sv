module power_probe (
    input logic        clk,
    input logic        start,
    input logic        valid,
    input logic        sram_enable,
    input logic        sram_read,
    input logic        sram_write,
    input logic [8:0]  sram_address,
    input logic [63:0] window,
    input logic [63:0] window_q,
    input logic        pivot0,
    input logic        pivot1,
    input logic        pivot0_q,
    input logic        pivot1_q
);

    longint cycles = 0;
    longint crossings = 0;
    longint busy_crossings = 0;
    longint writes = 0;
    longint reads [0:2] = '{0, 0, 0};
    longint empty [0:2] = '{0, 0, 0};
    longint no_fire [0:2] = '{0, 0, 0};
    longint window_changed = 0;
    logic   first_pending = 1'b0;
    logic   first_pivot0;
    logic   first_pivot1;
    string  here;

    initial here = $sformatf("%m");

    // no mask word can fire a road when its window and pivot bits leave no three layers
    function automatic logic cannot_fire(input logic [63:0] strips, input logic p0, input logic p1);
        logic c0;
        logic c1;
        c0 = |strips[31:0];
        c1 = |strips[63:32];
        return !((p0 & p1 & (c0 | c1)) | (c0 & c1 & (p0 | p1)));
    endfunction

    always @(posedge clk) begin
        cycles <= cycles + 1;

        if (start) begin
            crossings <= crossings + 1;
            if (valid) busy_crossings <= busy_crossings + 1;
        end

        if (sram_enable & sram_write) writes <= writes + 1;

        // threshold 0 is read at the edge that registers the crossbar's window, so its window is known one
        // cycle later
        first_pending <= 1'b0;
        if (first_pending) begin
            if (window == 64'd0) empty[0] <= empty[0] + 1;
            if (cannot_fire(window, first_pivot0, first_pivot1)) no_fire[0] <= no_fire[0] + 1;
        end

        if (sram_enable & sram_read) begin
            case (sram_address[8:7])
                2'd0: begin
                    reads[0] <= reads[0] + 1;
                    first_pending <= 1'b1;
                    first_pivot0 <= pivot0;
                    first_pivot1 <= pivot1;
                end
                2'd1: begin
                    reads[1] <= reads[1] + 1;
                    if (window == 64'd0) empty[1] <= empty[1] + 1;
                    if (cannot_fire(window, pivot0, pivot1)) no_fire[1] <= no_fire[1] + 1;
                end
                2'd2: begin
                    reads[2] <= reads[2] + 1;
                    if (window_q == 64'd0) empty[2] <= empty[2] + 1;
                    if (cannot_fire(window_q, pivot0_q, pivot1_q)) no_fire[2] <= no_fire[2] + 1;
                    if (window_q != window) window_changed <= window_changed + 1;
                end
                default: $error("power probe: read of address %h above the three thresholds", sram_address);
            endcase
        end
    end

    // the counts go to a file of their own, so that the bench's log and its pass rule stay as they are
    final begin
        string path;
        int    handle;
        if (!$value$plusargs("power_probe=%s", path)) begin
            $error("power probe: no +power_probe= file given");
        end else begin
            handle = $fopen(path, "a");
            $fdisplay(handle, "power probe: %s cycles %0d crossings %0d busy %0d writes %0d", here, cycles,
                      crossings, busy_crossings, writes);
            $fdisplay(handle, "power probe: %s threshold 0 reads %0d empty %0d no_fire %0d", here, reads[0],
                      empty[0], no_fire[0]);
            $fdisplay(handle, "power probe: %s threshold 1 reads %0d empty %0d no_fire %0d", here, reads[1],
                      empty[1], no_fire[1]);
            $fdisplay(handle, "power probe: %s threshold 2 reads %0d empty %0d no_fire %0d", here, reads[2],
                      empty[2], no_fire[2]);
            $fdisplay(handle, "power probe: %s window_changed %0d", here, window_changed);
            $fclose(handle);
        end
    end

endmodule

bind slot_pipeline power_probe u_power_probe (
    .clk(clk),
    .start(start),
    .valid(valid),
    .sram_enable(sram_enable),
    .sram_read(sram_read),
    .sram_write(sram_write),
    .sram_address(sram_address),
    .window(window),
    .window_q(window_q),
    .pivot0(pivot0),
    .pivot1(pivot1),
    .pivot0_q(pivot0_q),
    .pivot1_q(pivot1_q)
);
