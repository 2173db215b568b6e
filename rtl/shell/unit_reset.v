// A unit's own register of its domain reset.
module unit_reset #(
    parameter UNIT = 0                  // number of the unit, for the testbench's delays
) (
    input  wire clk,                    // the unit's clock
    input  wire set,                    // asynchronous set
    input  wire domain_reset,
    output wire reset
);

`ifdef TB_RESET_SKEW
    // Testbench only, in its 1 ps time unit. With +reset_skew_seed=<n> the domain reset reaches this
    // unit after a delay of its own, drawn again at every rise from 0 to +reset_skew_max_ps (default
    // 5,000 ps) by a hash of the seed, the unit and the count of rises, as a net that spans the device
    // would give it. The fall takes the delay of its rise. Without the plusarg nothing is delayed.
    integer skew_on  = 0;
    integer seed     = 0;
    integer limit_ps = 5000;
    integer rises    = 0;
    integer skew_ps  = 0;
    reg     arrived  = 1'b1;

    function automatic [31:0] mix(input [31:0] value);
        reg [31:0] x;
        begin
            x = value ^ (value >> 16);
            x = x * 32'h7feb352d;
            x = x ^ (x >> 15);
            x = x * 32'h846ca68b;
            mix = x ^ (x >> 16);
        end
    endfunction

    initial begin
        if ($value$plusargs("reset_skew_seed=%d", seed))
            skew_on = 1;
        if (!$value$plusargs("reset_skew_max_ps=%d", limit_ps))
            limit_ps = 5000;
    end

    always @(domain_reset) begin
        if (domain_reset && skew_on != 0) begin
            rises   = rises + 1;
            skew_ps = mix(mix(seed) ^ mix(UNIT * 32'h10001 + rises)) % (limit_ps + 1);
            $display("RESETSKEW unit %0d delay %0d ps at %0t", UNIT, skew_ps, $time);
        end
        fork
            begin : delayed_edge
                reg     value;
                integer delay;
                value = domain_reset;
                delay = skew_ps;
                #(delay) arrived = value;
            end
        join_none
    end

    wire delayed = skew_on != 0 ? arrived : domain_reset;
`else
    wire delayed = domain_reset;
`endif

    // The copy sits at the unit, so the domain reset reaches every register of the unit at one
    // edge through a net that the unit's clock times. Synthesis must not merge the copies.
    reg copy = 1'b1;

    (* keep *)
    always @(posedge clk or posedge set)
        if (set)
            copy <= 1'b1;
        else
            copy <= delayed;

    assign reset = copy;

endmodule
