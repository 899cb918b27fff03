module first_step (
    output wire active
);

    assign active = $initstate;

endmodule

// every step of the proof is an edge of clk
module clock_steps (
    input wire clk
);

    reg previous;

    always @($global_clock) begin
        previous <= clk;
    end

    always @* begin
        if (!$initstate) begin
            assume (clk != previous);
        end
    end

endmodule
