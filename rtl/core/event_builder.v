// Event builder of one input link: segments filed by label, timed out, and read into pass windows.
module event_builder #(
    parameter W        = 3,
    parameter NEIGHBOR = 0,
    parameter STATION  = 0
) (
    input  wire                clk,
    input  wire                core_reset,
    input  wire                tick0,
    input  wire                learn,            // LC is taught by the frames of this crossing
    input  wire [3:0]          learn_label,
    input  wire                lc_valid,
    input  wire                frame_valid,
    input  wire [35:0]         frame,
    output reg  [2*W*23-1:0]   window,
    output reg  [2*W*23-1:0]   ownership_window,
    output reg                 late,
    output reg                 early,
    output reg                 overflow,
    output reg                 station_error
);

    localparam EW    = 23;                         // {valid, station[1:0], phi[11:0], bend[4:0], quality[2:0]}
    localparam NE    = 2*W;
    localparam READS = NEIGHBOR ? W + 1 : W;      // labels read in tick 0

    // AGES
    localparam [3:0] LAST_AGE    = W[3:0] + (NEIGHBOR ? 4'd2 : 4'd0);   // oldest accepted and oldest read
    localparam [3:0] EXPIRE_AGE  = LAST_AGE + 4'd1;
    localparam [3:0] MAIN_AGE    = W[3:0] + 4'd1;                       // oldest in a neighbor main window
    localparam [3:0] EARLY_AGE   = 4'd12;
    localparam [1:0] OWN_STATION = STATION[1:0];

    // FRAME FIELDS
    wire [1:0]  frame_type    = frame[35:34];
    wire [1:0]  frame_station = frame[33:32];
    wire [3:0]  frame_label   = frame[11:8];
    wire [21:0] payload       = frame[33:12];     // {station, phi, bend, quality}

    // CROSSING LABEL
    // Every builder counts LC on in its own register, so that the store reads of a
    // crossing are addressed a tick before its frames arrive. The store is still empty
    // in the crossing that teaches LC, so the reads of that crossing need no label.
    reg  [3:0] count_label;                       // label filed in this crossing once learned
    wire [3:0] next_label = (learn ? learn_label : count_label) + 4'd1;

    always @(posedge clk)
        if (tick0 && lc_valid)
            count_label <= next_label;

    // LABEL COMPARE
    // The age is taken against both labels and the taught one is chosen last, so the
    // learning logic stays out of the subtraction.
    reg  [15:0] valid0;                           // slot 0 of each label
    reg  [15:0] valid1;

    function timely;
        input [3:0] label_age;
        input [1:0] station;
        timely = label_age <= (NEIGHBOR ? MAIN_AGE : LAST_AGE)
                 || (NEIGHBOR && label_age == LAST_AGE && station == 2'd1);
    endfunction

    wire [3:0] count_age = count_label - frame_label;
    wire [3:0] learn_age = learn_label - frame_label;
    wire [3:0] age       = learn ? learn_age : count_age;

    wire arrival       = lc_valid && frame_valid && (frame_type == 2'd1 || frame_type == 2'd2);
    wire segment       = tick0 && arrival && !core_reset;
    wire wrong_station = !NEIGHBOR && frame_station != OWN_STATION;
    wire too_early     = age >= EARLY_AGE;
    wire in_time       = timely(age, frame_station);
    wire accepted      = segment && !wrong_station && in_time;

    // slot choice
    wire held0     = valid0[frame_label];
    wire held1     = valid1[frame_label];
    wire file      = accepted && !(held0 && held1);
    wire file_slot = held0;

    // WRITE REGISTERS
    // The enables are high in tick 1 only, and the label and data registers are
    // loaded every tick because nothing reads them outside that tick.
    reg         write_enable0;
    reg         write_enable1;
    reg  [3:0]  write_label;
    reg  [21:0] write_data;
    reg  [3:0]  expire_label;

    always @(posedge clk) begin
        write_enable0 <= file && !file_slot;
        write_enable1 <= file && file_slot;
        write_label   <= frame_label;
        write_data    <= payload;
        expire_label  <= count_label - EXPIRE_AGE;
    end

    // LABEL STORE
    // Slot data is kept without reset, since every read is qualified by the valid
    // registers. Each read port maps to its own copy of the distributed RAM.
    reg  [21:0] store0 [0:15];
    reg  [21:0] store1 [0:15];

    always @(posedge clk) begin
        if (write_enable0)
            store0[write_label] <= write_data;
        if (write_enable1)
            store1[write_label] <= write_data;
    end

    // VALID BITS AND TIMEOUT
    // The clear and the set act on the same edge, and the set wins. They never meet
    // on one label, because a segment of the expiring label is already late. In the
    // crossing that teaches LC the expiring label is stale, but every bit is clear then.
    wire [15:0] next_valid0 = (valid0 & ~(16'd1 << expire_label)) | ({15'd0, write_enable0} << write_label);
    wire [15:0] next_valid1 = (valid1 & ~(16'd1 << expire_label)) | ({15'd0, write_enable1} << write_label);

    always @(posedge clk)
        if (core_reset) begin
            valid0 <= 16'd0;
            valid1 <= 16'd0;
        end else if (!tick0) begin
            valid0 <= next_valid0;
            valid1 <= next_valid1;
        end

    // WINDOW READ
    // Read r covers the label of age LAST_AGE - r. The label is registered with the
    // count, and its valid bits are taken at the end of tick 1 as they stand in tick 0.
    // A segment filed under that label finds the same bits in its slot choice, so the
    // bypass needs no lookup by the frame's label. The bypass also leaves out tick0 and
    // the core reset, which the window registers apply on their own, to keep both
    // high-fanout nets off the frame-to-window path. An entry that the incoming segment
    // is filed into was free in the store, so the stored valid bit alone picks the
    // data source.
    wire [2*READS*EW-1:0] read_entries;

    genvar r;
    generate
        for (r = 0; r < READS; r = r + 1) begin : read
            localparam [3:0] READ_AGE = LAST_AGE - r;

            reg  [3:0]  label;
            reg         stored0;
            reg         stored1;

            always @(posedge clk)
                if (tick0 && lc_valid)
                    label <= next_label - READ_AGE;

            always @(posedge clk)
                if (core_reset) begin
                    stored0 <= 1'b0;
                    stored1 <= 1'b0;
                end else if (!tick0) begin
                    stored0 <= next_valid0[label];
                    stored1 <= next_valid1[label];
                end

            wire [3:0]  taught  = learn_label - READ_AGE;
            wire        hit     = frame_label == (learn ? taught : label);
            wire        here    = arrival && !wrong_station && timely(READ_AGE, frame_station) && hit;
            wire        bypass0 = here && !stored0;
            wire        bypass1 = here && stored0 && !stored1;
            wire [21:0] data0   = store0[label];
            wire [21:0] data1   = store1[label];

            assign read_entries[EW*(2*r)   +: EW] = {stored0 || bypass0,
                                                    stored0 ? data0 : bypass0 ? payload : 22'd0};
            assign read_entries[EW*(2*r+1) +: EW] = {stored1 || bypass1,
                                                    stored1 ? data1 : bypass1 ? payload : 22'd0};
        end
    endgenerate

    // WINDOW REGISTERS
    // A neighbor builder reads one label more than its main window, and the ownership
    // window of the pass before shares every other label with it.
    always @(posedge clk)
        if (core_reset) begin
            window           <= {NE*EW{1'b0}};
            ownership_window <= {NE*EW{1'b0}};
        end else if (tick0) begin
            window           <= read_entries[2*(READS-W)*EW +: NE*EW];
            ownership_window <= NEIGHBOR ? read_entries[0 +: NE*EW] : {NE*EW{1'b0}};
        end

    // COUNTER PULSES
    always @(posedge clk) begin
        station_error <= segment && wrong_station;
        early         <= segment && !wrong_station && too_early;
        late          <= segment && !wrong_station && !too_early && !in_time;
        overflow      <= accepted && held0 && held1;
    end

endmodule
