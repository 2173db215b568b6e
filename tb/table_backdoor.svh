// INITIAL TABLES THROUGH HIERARCHICAL PATHS
// Every copy of a road table and every fit unit's constant set is written, because the board
// keeps one copy per pair of inner candidates and one constant set per fit unit. The paths
// follow the board's hierarchy and must change with it.
`ifndef TB_CORE
`define TB_CORE dut.core
`endif
localparam int TB_WINDOW    = VARIANT == "A" ? 2 : 3;
localparam int FIT_UNITS    = 4 * TB_WINDOW;                // one per track of a pass
localparam int COPIES_WIDE  = (6 * TB_WINDOW + 1) / 2;     // inner side holds every candidate
localparam int COPIES_LOCAL = (2 * TB_WINDOW + 1) / 2;     // inner side holds local candidates
localparam int COPIES_OWN   = (4 * TB_WINDOW + 1) / 2;     // neighbor station-2 candidates

bit backdoor_go = 1'b0;

`define TB_ROAD_COPIES(name, select, copies) \
    for (genvar copy = 0; copy < 9; copy++) begin : name``_backdoor \
        if (copy < copies) begin : present \
            initial begin \
                wait (backdoor_go); \
                foreach (road_select[entry]) \
                    if (road_select[entry] == select) \
                        `TB_CORE.finder.name.table_copy[copy].entries[road_address[entry]] = road_value[entry][17:0]; \
            end \
        end \
    end

`TB_ROAD_COPIES(pair12, 0, COPIES_WIDE)
`TB_ROAD_COPIES(pair13, 1, COPIES_WIDE)
`TB_ROAD_COPIES(pair23, 2, COPIES_LOCAL)
`TB_ROAD_COPIES(pair23_own, 2, COPIES_OWN)
`TB_ROAD_COPIES(pair24, 3, COPIES_LOCAL)
`TB_ROAD_COPIES(pair34, 4, COPIES_LOCAL)

for (genvar index = 0; index < FIT_UNITS; index++) begin : fit_backdoor
    initial begin
        wait (backdoor_go);
        foreach (fit_mode[entry])
            `TB_CORE.finder.fit[index].unit.constants[fit_mode[entry]] = fit_value[entry];
    end
end
