// Spy buffer of every input and output frame for 1,536 crossings.
module spy_buffer (
    // word domain, left side, each input held from the end of word phase 1 or 2 for a crossing
    input  wire         clk_word_left,
    input  wire         link_reset_left,
    input  wire [1:0]   word_phase_left,
    input  wire [143:0] station_frames,         // link s at [36s+35:36s]
    input  wire [47:0]  match_frame,
    input  wire [71:0]  neighbor_tx_frames,
    input  wire [15:0]  crossing_count,

    // word domain, right side, each input held from the end of word phase 1 for a crossing
    input  wire         clk_word_right,
    input  wire [1:0]   word_phase_right,
    input  wire [71:0]  neighbor_rx_frames,     // left neighbor at [35:0], right at [71:36]
    input  wire [71:0]  sorter_frame,

    // control domain
    input  wire         clk_ctrl,
    input  wire         ctrl_reset,
    input  wire         arm,                    // pulse
    input  wire         trigger,                // pulse
    input  wire [10:0]  post_trigger,           // crossings recorded after the trigger
    input  wire [10:0]  read_entry,
    input  wire [3:0]   read_word,
    output reg  [31:0]  read_data,              // two clk_ctrl cycles after the address
    output wire         read_allowed,
    output wire [10:0]  pointer,
    output wire         capturing,
    output wire         stopped,
    output wire         wrapped,
    output wire         triggered,
    output wire [15:0]  last_count
);

    localparam ENTRIES = 1536;
    localparam WIDTH   = 408;

    localparam STATE_IDLE    = 2'd0;
    localparam STATE_RUN     = 2'd1;
    localparam STATE_POST    = 2'd2;
    localparam STATE_STOPPED = 2'd3;

    // COMMAND TOGGLES
    reg arm_toggle;
    reg trigger_toggle;

    always @(posedge clk_ctrl)
        if (ctrl_reset) begin
            arm_toggle     <= 1'b0;
            trigger_toggle <= 1'b0;
        end else begin
            if (arm)
                arm_toggle <= ~arm_toggle;
            if (trigger)
                trigger_toggle <= ~trigger_toggle;
        end

    // The followers run through the link reset, so a reset never turns a stale toggle into
    // a command and the control side always sees its command taken.
    reg [1:0] arm_sync        = 2'b00;
    reg [1:0] trigger_sync    = 2'b00;
    reg       arm_follow      = 1'b0;
    reg       trigger_follow  = 1'b0;

    always @(posedge clk_word_left) begin
        arm_sync       <= {arm_sync[0], arm_toggle};
        trigger_sync   <= {trigger_sync[0], trigger_toggle};
        arm_follow     <= arm_sync[1];
        trigger_follow <= trigger_sync[1];
    end

    wire arm_event     = arm_sync[1] ^ arm_follow;
    wire trigger_event = trigger_sync[1] ^ trigger_follow;

    // RIGHT SIDE FRAMES
    // Held from the end of right word phase 2 for a crossing and written at the end of left
    // phase 0, one word cycle later. The left inputs are written straight from their own
    // registers, which hold through that edge.
    reg [143:0] right_hold;

    always @(posedge clk_word_right)
        if (word_phase_right == 2'd2)
            right_hold <= {sorter_frame, neighbor_rx_frames};

    // entry layout: station 0..3, neighbor rx, sorter, match, neighbor tx
    wire [WIDTH-1:0] entry = {neighbor_tx_frames, match_frame, right_hold, station_frames};

    // CAPTURE
    // Commands are applied at the end of word phase 2, where the write of the next phase 0
    // is decided and registered, so the EBR write enables come straight from flip-flops.
    // Pointer, wrap and trigger state survive a link reset, which only freezes the capture,
    // so the crossings before a clock loss can still be read.
    reg [1:0]  state            = STATE_IDLE;
    reg [10:0] write_pointer    = 11'd0;
    reg        write_wrapped    = 1'b0;
    reg        write_triggered  = 1'b0;
    reg [10:0] remaining        = 11'd0;
    reg [15:0] write_last_count = 16'd0;
    reg        arm_pending      = 1'b0;
    reg        trigger_pending  = 1'b0;
    reg        write_entry      = 1'b0;

    wire decide     = word_phase_left == 2'd2;
    wire arm_now    = arm_pending | arm_event;
    wire trigger_now = (trigger_pending | trigger_event) && state == STATE_RUN;

    always @(posedge clk_word_left)
        if (link_reset_left) begin
            if (state != STATE_IDLE)
                state <= STATE_STOPPED;
            arm_pending     <= 1'b0;
            trigger_pending <= 1'b0;
            write_entry     <= 1'b0;
        end else begin
            // the slot decided one cycle earlier
            write_entry <= 1'b0;
            if (write_entry) begin
                write_last_count <= crossing_count;
                if (write_pointer == ENTRIES - 1) begin
                    write_pointer <= 11'd0;
                    write_wrapped <= 1'b1;
                end else begin
                    write_pointer <= write_pointer + 11'd1;
                end
            end

            if (!decide) begin
                if (arm_event)
                    arm_pending <= 1'b1;
                if (trigger_event)
                    trigger_pending <= 1'b1;
            end else begin
                arm_pending     <= 1'b0;
                trigger_pending <= 1'b0;
                if (arm_now) begin
                    state           <= STATE_RUN;
                    write_pointer   <= 11'd0;
                    write_wrapped   <= 1'b0;
                    write_triggered <= 1'b0;
                    write_entry     <= 1'b1;
                end else if (state == STATE_RUN && !trigger_now) begin
                    write_entry <= 1'b1;
                end else if (state == STATE_RUN || state == STATE_POST) begin
                    // post_trigger crossings follow the trigger
                    if ((trigger_now ? post_trigger : remaining) == 11'd0) begin
                        state <= STATE_STOPPED;
                    end else begin
                        state      <= STATE_POST;
                        remaining   <= (trigger_now ? post_trigger : remaining) - 11'd1;
                        write_entry <= 1'b1;
                    end
                    if (trigger_now)
                        write_triggered <= 1'b1;
                end
            end
        end

    // MEMORY
    // One bank of 2048 entries, 1,536 of them used. In 2048 x 9 blocks it takes 46 EBR,
    // 11 more than banks of 1024 and 512 entries, and it needs one word multiplexer of
    // 32 bits by 13 words instead of one per bank, about 400 LUTs less.
    reg [WIDTH-1:0] entries [0:2047];

    always @(posedge clk_word_left)
        if (write_entry)
            entries[write_pointer] <= entry;

    reg [WIDTH-1:0] entry_data;
    reg [3:0]       read_word_held;

    always @(posedge clk_ctrl) begin
        entry_data     <= entries[read_entry];
        read_word_held <= read_word;
    end

    function [31:0] entry_word(input [WIDTH-1:0] data, input [3:0] word);
        case (word)
            4'd0:    entry_word = data[31:0];
            4'd1:    entry_word = data[63:32];
            4'd2:    entry_word = data[95:64];
            4'd3:    entry_word = data[127:96];
            4'd4:    entry_word = data[159:128];
            4'd5:    entry_word = data[191:160];
            4'd6:    entry_word = data[223:192];
            4'd7:    entry_word = data[255:224];
            4'd8:    entry_word = data[287:256];
            4'd9:    entry_word = data[319:288];
            4'd10:   entry_word = data[351:320];
            4'd11:   entry_word = data[383:352];
            4'd12:   entry_word = {8'd0, data[407:384]};
            default: entry_word = 32'd0;
        endcase
    endfunction

    always @(posedge clk_ctrl)
        read_data <= entry_word(entry_data, read_word_held);

    // STATUS
    // Quasi-static values, consistent while the capture is stopped.
    reg [30:0] status_meta;
    reg [30:0] status_sync;
    reg        arm_echo_meta;
    reg        arm_echo_sync;
    reg        trigger_echo_meta;
    reg        trigger_echo_sync;

    always @(posedge clk_ctrl) begin
        status_meta       <= {write_last_count, write_triggered, write_wrapped,
                              state == STATE_STOPPED, state == STATE_RUN || state == STATE_POST,
                              write_pointer};
        status_sync       <= status_meta;
        arm_echo_meta     <= arm_follow;
        arm_echo_sync     <= arm_echo_meta;
        trigger_echo_meta <= trigger_follow;
        trigger_echo_sync <= trigger_echo_meta;
    end

    assign pointer    = status_sync[10:0];
    assign capturing  = status_sync[11];
    assign stopped    = status_sync[12];
    assign wrapped    = status_sync[13];
    assign triggered  = status_sync[14];
    assign last_count = status_sync[30:15];

    // The echo and the state can resolve a cycle apart in their synchronizers, so reads wait
    // a few cycles after the last command is taken.
    wire command_pending = (arm_toggle ^ arm_echo_sync) | (trigger_toggle ^ trigger_echo_sync);
    reg [1:0] settle_count;

    always @(posedge clk_ctrl)
        if (ctrl_reset || command_pending)
            settle_count <= 2'd0;
        else if (settle_count != 2'd3)
            settle_count <= settle_count + 2'd1;

    assign read_allowed = settle_count == 2'd3 && !capturing;

endmodule
