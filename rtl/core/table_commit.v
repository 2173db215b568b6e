// Core side of the table commit: applies a staged road entry or fit set between two passes.
module table_commit #(
    parameter ROAD_WRITE_DELAY = -1,   // enable in the P0 tick of the last pass with the old entry, written a tick later
    parameter FIT_WRITE_DELAY  = 3     // enable in the P4 tick of the last pass with the old set
) (
    input  wire         clk_core,
    input  wire         core_reset,

    input  wire         pass_start,             // the tick before each P0
    input  wire [3:0]   pass_label,             // of the next pass, two ticks after pass_start
    input  wire [15:0]  pass_count,

    // staged entry, clk_ctrl, stable while commit_request is high
    input  wire         commit_request,
    input  wire [2:0]   commit_select,          // 0..4 road 12, 13, 23, 24, 34, 5 fit
    input  wire [7:0]   commit_address,
    input  wire [143:0] commit_data,
    output reg          commit_acknowledge,
    output reg  [3:0]   commit_label,
    output reg  [15:0]  commit_count,

    // write ports
    output reg  [4:0]   road_write_enable,      // 12, 13, 23, 24, 34
    output reg  [7:0]   road_write_address,
    output reg  [17:0]  road_write_data,
    output reg          fit_write_enable,
    output reg  [3:0]   fit_write_mode,
    output reg  [143:0] fit_write_data
);

    localparam SELECT_FIT = 3'd5;

    // The write ticks count from the pass_start that arms the commit, one tick ahead of the
    // last pass with the old entry. The pass after that one is the first to see the new entry,
    // and its label and count are taken two ticks after the arming.
    localparam integer ROAD_SUM = 2 + ROAD_WRITE_DELAY;
    localparam [5:0] ROAD_TICK = ROAD_SUM[5:0];
    localparam [5:0] FIT_TICK  = 2 + FIT_WRITE_DELAY;
    localparam [5:0] LAST_TICK = FIT_TICK + 6'd1;

    localparam STATE_IDLE    = 2'd0;
    localparam STATE_ARMED   = 2'd1;
    localparam STATE_WRITING = 2'd2;
    localparam STATE_DONE    = 2'd3;

    reg [1:0] request_sync;
    reg [1:0] state;
    reg [5:0] tick_count;
    reg [2:0] select;

    always @(posedge clk_core)
        request_sync <= {request_sync[0], commit_request};

    wire is_fit = select == SELECT_FIT;

    function [4:0] road_enable;
        input [2:0] target;
        case (target)
            3'd0:    road_enable = 5'b00001;
            3'd1:    road_enable = 5'b00010;
            3'd2:    road_enable = 5'b00100;
            3'd3:    road_enable = 5'b01000;
            3'd4:    road_enable = 5'b10000;
            default: road_enable = 5'b00000;
        endcase
    endfunction

    always @(posedge clk_core)
        if (core_reset) begin
            state              <= STATE_IDLE;
            tick_count         <= 6'd0;
            commit_acknowledge <= 1'b0;
            road_write_enable  <= 5'd0;
            fit_write_enable   <= 1'b0;
        end else begin
            road_write_enable <= 5'd0;
            fit_write_enable  <= 1'b0;

            case (state)

                STATE_IDLE:
                    if (request_sync[1]) begin
                        select             <= commit_select;
                        road_write_address <= commit_address;
                        road_write_data    <= commit_data[17:0];
                        fit_write_mode     <= commit_address[3:0];
                        fit_write_data     <= commit_data;
                        state              <= STATE_ARMED;
                    end

                STATE_ARMED:
                    if (pass_start) begin
                        tick_count <= 6'd1;
                        state      <= STATE_WRITING;
                        if (ROAD_TICK == 1)
                            road_write_enable <= road_enable(select);
                    end

                STATE_WRITING: begin
                    tick_count <= tick_count + 6'd1;

                    if (tick_count == ROAD_TICK - 6'd1)
                        road_write_enable <= road_enable(select);
                    if (tick_count == FIT_TICK - 6'd1 && is_fit)
                        fit_write_enable <= 1'b1;

                    // first pass with the new entry
                    if (tick_count == 6'd2) begin
                        commit_label <= pass_label;
                        commit_count <= pass_count;
                    end

                    if (tick_count == LAST_TICK) begin
                        commit_acknowledge <= 1'b1;
                        state              <= STATE_DONE;
                    end
                end

                STATE_DONE:
                    if (!request_sync[1]) begin
                        commit_acknowledge <= 1'b0;
                        state              <= STATE_IDLE;
                    end

            endcase
        end

endmodule
