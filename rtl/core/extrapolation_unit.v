// Road lookup and φ window compare of one station pair, inner by outer candidates.
module extrapolation_unit #(
    parameter N_INNER   = 18,
    parameter N_OUTER   = 6,
    parameter ANY_INNER = 0,                                // 1: one bit per outer, any inner matches
    parameter MATCHES   = ANY_INNER ? N_OUTER : N_INNER * N_OUTER
) (
    input  wire                       clk,
    input  wire                       stage_strobe,         // first tick of inner and outer
    input  wire [25*N_INNER-1:0]      inner,
    input  wire [25*N_OUTER-1:0]      outer,
    input  wire                       table_write_enable,   // one tick before the write, never in the tick before a stage_strobe tick
    input  wire [7:0]                 table_write_address,  // {bend, quality}
    input  wire [17:0]                table_write_data,     // {hi, lo}
    output wire [MATCHES-1:0]         match                 // bit i*N_OUTER + o, or o; two ticks after the inputs
);

`include "mtf_track.vh"

    localparam COPIES = (N_INNER + 1) / 2;

    reg compare_strobe;

    always @(posedge clk)
        compare_strobe <= stage_strobe;

    // ROAD TABLE COPIES
    // Each copy serves two inner candidates, one per port. The copies are read at the
    // falling edge in the middle of the strobe tick and registered at its end, so the
    // slow RAM output takes half a tick and the compare tick starts from flip-flops.
    // Port A also takes the writes, so a write in a lookup tick would replace that
    // lookup; the core only commits tables in the other tick of the crossing. The RAM
    // reads at every falling edge and only the strobed result is kept, which leaves
    // the strobe off the RAM's clock enable and its half tick.
    wire [18*N_INNER-1:0] road;

    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : table_copy
            // Every copy registers the write for itself a tick ahead. One enable shared by
            // the copies spread over the device could not reach them in the half tick
            // before the falling edge, so these registers are kept apart from each other.
            reg        write_enable = 1'b0;
            reg [7:0]  write_address;
            reg [17:0] write_data;

            (* keep *)
            always @(posedge clk) begin
                write_enable  <= table_write_enable;
                write_address <= table_write_address;
                write_data    <= table_write_data;
            end

            (* no_rw_check *)
            reg  [17:0] entries [0:255];
            reg  [17:0] read_a;
            reg  [17:0] road_a;
            wire [7:0]  address_a = write_enable ? write_address : inner[`CAND_ROAD(2*copy)];
            integer entry;

            initial
                for (entry = 0; entry < 256; entry = entry + 1)
                    entries[entry] = 18'h00001;     // lo = 1, hi = 0 matches nothing

            always @(negedge clk) begin
                if (write_enable)
                    entries[address_a] <= write_data;
                if (!write_enable)
                    read_a <= entries[address_a];
            end

            always @(posedge clk)
                if (stage_strobe)
                    road_a <= read_a;

            assign road[18*(2*copy) +: 18] = road_a;

            if (2*copy + 1 < N_INNER) begin : second_port
                reg [17:0] read_b;
                reg [17:0] road_b;

                always @(negedge clk)
                    read_b <= entries[inner[`CAND_ROAD(2*copy + 1)]];

                always @(posedge clk)
                    if (stage_strobe)
                        road_b <= read_b;

                assign road[18*(2*copy + 1) +: 18] = road_b;
            end
        end
    endgenerate

    // BLOCKS OF 512
    // The compare lo <= φ(b) - φ(a) <= hi is split at bit 9. With p = φ(b) + 256, the
    // road offsets lo + 256 and hi + 256 lie in [0, 511], so the road can only be met
    // when the block of p is the block of a or the next one up. Those two block
    // relations are settled per pair from the inputs alone, in the strobe tick.
    wire [8:0] outer_low    [0:N_OUTER-1];
    wire [8:0] outer_low_p1 [0:N_OUTER-1];
    wire [6:0] outer_block  [0:N_OUTER-1];
    wire [6:0] inner_block [0:N_INNER-1];
    wire [N_INNER*N_OUTER-1:0] pair_match;     // bit i*N_OUTER + o, before the register

    genvar i, o;
    generate
        for (o = 0; o < N_OUTER; o = o + 1) begin : outer_shift
            wire [15:0] shifted = {outer[25*o + 22], outer[`CAND_PHI(o)]} + 16'd256;
            reg  [8:0]  low;

            always @(posedge clk)
                if (stage_strobe)
                    low <= shifted[8:0];

            assign outer_low[o]    = shifted[8:0];
            assign outer_low_p1[o] = low;
            assign outer_block[o]  = shifted[15:9];
        end

        for (i = 0; i < N_INNER; i = i + 1) begin : inner_base
            wire [14:0] phi = inner[`CAND_PHI(i)];

            assign inner_block[i] = {phi[14], phi[14:9]};

            wire [8:0] lo = road[18*i +: 9];
            wire [8:0] hi = road[18*i + 9 +: 9];

            // ROAD ENDS
            // After the lookup the low nine bits of a plus 256 are added to both
            // bounds, so each pair compares p with the two ends side by side. The
            // ends lie in [0, 1022], and a ninth bit moves an end into the next block.
            reg [9:0] inner_low;

            always @(posedge clk)
                if (stage_strobe)
                    inner_low <= {phi[8], ~phi[8], phi[7:0]};

            wire [9:0] low_end  = inner_low + {lo[8], lo};
            wire [9:0] high_end = inner_low + {hi[8], hi};

            for (o = 0; o < N_OUTER; o = o + 1) begin : pair
                wire eligible = inner[`CAND_VALID(i)] && outer[`CAND_VALID(o)]
                             && !(inner[`CAND_NEIGHBOR(i)] && outer[`CAND_NEIGHBOR(o)]);

                reg same_block;
                reg next_block;

                always @(posedge clk)
                    if (stage_strobe) begin
                        same_block <= eligible && outer_block[o] == inner_block[i];
                        next_block <= eligible && outer_block[o] == inner_block[i] + 7'd1;
                    end

                // ROAD COMPARE
                // Each compare is a 10-bit subtraction whose top bit is the borrow.
                wire [9:0] above = {1'b0, outer_low_p1[o]} - {1'b0, low_end[8:0]};
                wire [9:0] below = {1'b0, high_end[8:0]} - {1'b0, outer_low_p1[o]};

                // Which compares the block relation still needs: in the same block the
                // low end must not have carried, in the next block the high end must.
                wire check_low  = same_block && !low_end[9] || next_block && low_end[9] && high_end[9];
                wire check_high = same_block && !low_end[9] && !high_end[9] || next_block && high_end[9];

                assign pair_match[i*N_OUTER + o] = (check_low || check_high) && !(check_low && above[9])
                                                && !(check_high && below[9]);
            end

            if (!ANY_INNER) begin : each
                reg [N_OUTER-1:0] matched;

                always @(posedge clk)
                    if (compare_strobe)
                        matched <= pair_match[i*N_OUTER +: N_OUTER];

                assign match[i*N_OUTER +: N_OUTER] = matched;
            end
        end

        // The ownership pair reports per outer candidate whether any inner one reaches
        // it, so the OR is taken before the register.
        if (ANY_INNER) begin : any
            for (o = 0; o < N_OUTER; o = o + 1) begin : column
                wire [N_INNER-1:0] hits;
                for (i = 0; i < N_INNER; i = i + 1) begin : row
                    assign hits[i] = pair_match[i*N_OUTER + o];
                end

                reg matched;

                always @(posedge clk)
                    if (compare_strobe)
                        matched <= |hits;

                assign match[o] = matched;
            end
        end
    endgenerate

endmodule
