// The reset input of one unit, taken from its domain reset.
module unit_reset #(
    parameter UNIT = 0                  // number of the unit, for the testbench's delays
) (
    input  wire clk,                    // the unit's clock
    input  wire set,                    // asynchronous set
    input  wire domain_reset,
    output wire reset
);

`ifdef TB_RESET_SKEW
    // Testbench only, in its 1 ps time unit. With +reset_skew_seed=<n> the domain reset reaches this unit after a delay
    // of its own, drawn again at every rise from 0 to +reset_skew_max_ps (default 5,000 ps), as a
    // net that spans the device would give it. Without the plusarg the input is not delayed.
    integer skew_on  = 0;
    integer state    = 0;
    integer limit_ps = 5000;
    integer skew_ps  = 0;
    reg     arrived  = 1'b1;

    initial begin
        if ($value$plusargs("reset_skew_seed=%d", state))
            skew_on = 1;
        if (!$value$plusargs("reset_skew_max_ps=%d", limit_ps))
            limit_ps = 5000;
        state = state * 7919 + UNIT * 104729 + 1;
    end

    always @(domain_reset) begin
        if (domain_reset && skew_on != 0) begin
            state   = state * 1103515245 + 12345;
            skew_ps = ((state >>> 8) & 32'h7FFFFF) % (limit_ps + 1);
            $display("RESETSKEW unit %0d delay %0d ps at %0t", UNIT, skew_ps, $time);
        end
        arrived <= #(skew_ps) domain_reset;
    end

    wire delayed = skew_on != 0 ? arrived : domain_reset;
`else
    wire delayed = domain_reset;
`endif

    assign reset = delayed;

endmodule
