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
    input  wire [7:0]          edge_left,        // forwarder edges, phi[11:4]
    input  wire [7:0]          edge_right,
    output reg  [2*W*23-1:0]   window,
    output reg  [2*W*23-1:0]   ownership_window,
    output reg                 late,
    output reg                 edge_late,
    output reg                 early,
    output reg                 overflow,
    output reg                 station_error
);

    localparam EW    = 23;                         // {valid, station[1:0], phi[11:0], bend[4:0], quality[2:0]}
    localparam NE    = 2*W;
    localparam READS = NEIGHBOR ? W + 1 : W;      // labels read in tick 0
    localparam SLOTS = NEIGHBOR ? W : 2;          // segments per label

    // AGES
    localparam [3:0] LAST_AGE    = W[3:0] + (NEIGHBOR ? 4'd2 : 4'd0);   // oldest accepted and oldest read
    localparam [3:0] EXPIRE_AGE  = LAST_AGE + 4'd1;
    localparam [3:0] MAIN_AGE    = W[3:0] + 4'd1;                       // oldest in a neighbor main window
    localparam [3:0] EARLY_AGE   = 4'd12;
    localparam [3:0] FIRST_AGE   = 4'd3;                                // youngest neighbor age a forwarder delivers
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
    wire [16*SLOTS-1:0] valid;                    // slot t of each label at [16t+15:16t]

    function timely;
        input [3:0] label_age;
        input [1:0] station;
        timely = !(NEIGHBOR && label_age < FIRST_AGE)
                 && (label_age <= (NEIGHBOR ? MAIN_AGE : LAST_AGE) || (NEIGHBOR && label_age == LAST_AGE && station == 2'd1));
    endfunction

    // EDGE STATION 2
    // The neighbor files a forwarded station-2 frame three slots after this board, so an edge station-2
    // segment is kept out of the window read in its own slot, and at age W it reaches no pass on either board.
    wire edge_station2 = !NEIGHBOR && STATION == 1
                         && (frame[31:24] < edge_left || frame[31:24] >= edge_right);

    wire [3:0] count_age = count_label - frame_label;
    wire [3:0] learn_age = learn_label - frame_label;
    wire [3:0] age       = learn ? learn_age : count_age;

    wire arrival       = lc_valid && frame_valid && (frame_type == 2'd1 || frame_type == 2'd2);
    wire segment       = tick0 && arrival && !core_reset;
    wire wrong_station = !NEIGHBOR && frame_station != OWN_STATION;
    wire too_early     = age >= EARLY_AGE || (NEIGHBOR && age < FIRST_AGE);
    wire in_time       = timely(age, frame_station);
    wire edge_drop     = edge_station2 && age == W[3:0];
    wire accepted      = segment && !wrong_station && in_time && !edge_drop;

    // slot choice
    wire [SLOTS-1:0] held;
    wire [SLOTS-1:0] file_slot;                   // one-hot, the first free slot

    genvar t;
    generate
        for (t = 0; t < SLOTS; t = t + 1) begin : choice
            assign held[t]      = valid[16*t + frame_label];
            assign file_slot[t] = !held[t] && (t == 0 || &held[(t > 0 ? t - 1 : 0):0]);
        end
    endgenerate

    wire full = &held;
    wire file = accepted && !full;

    // WRITE REGISTERS
    // The enables are high in tick 1 only, and the label and data registers are
    // loaded every tick because nothing reads them outside that tick.
    reg  [SLOTS-1:0] write_enable;
    reg  [3:0]       write_label;
    reg  [21:0]      write_data;
    reg  [3:0]       expire_label;

    always @(posedge clk) begin
        write_enable  <= {SLOTS{file}} & file_slot;
        write_label   <= frame_label;
        write_data    <= payload;
        expire_label  <= count_label - EXPIRE_AGE;
    end

    // VALID BITS AND TIMEOUT
    wire [16*SLOTS-1:0] next_valid;

    generate
        for (t = 0; t < SLOTS; t = t + 1) begin : slot
            reg [15:0] bits;

            // The clear and the set act on the same edge, and the set wins. They never meet
            // on one label, because a segment of the expiring label is already late. In the
            // crossing that teaches LC the expiring label is stale, but every bit is clear then.
            assign next_valid[16*t +: 16] = (bits & ~(16'd1 << expire_label)) | ({15'd0, write_enable[t]} << write_label);
            assign valid[16*t +: 16]      = bits;

            always @(posedge clk)
                if (core_reset)
                    bits <= 16'd0;
                else if (!tick0)
                    bits <= next_valid[16*t +: 16];
        end
    endgenerate

    // WINDOW READ
    // Read r covers the label of age LAST_AGE - r. The label is registered with the
    // count, and its valid bits are taken at the end of tick 1 as they stand in tick 0.
    // A segment filed under that label finds the same bits in its slot choice, so the
    // bypass needs no lookup by the frame's label. The bypass also leaves out tick0 and
    // the core reset, which the window registers apply on their own, to keep both
    // high-fanout nets off the frame-to-window path. An entry that the incoming segment
    // is filed into was free in the store, so the stored valid bit alone picks the
    // data source.
    wire [READS*SLOTS*EW-1:0] read_entries;       // read r, slot t at EW*(SLOTS*r + t)

    genvar r;
    generate
        for (r = 0; r < READS; r = r + 1) begin : read
            localparam [3:0] READ_AGE = LAST_AGE - r;

            reg  [3:0]       label;
            reg  [SLOTS-1:0] stored;

            always @(posedge clk)
                if (tick0 && lc_valid)
                    label <= next_label - READ_AGE;

            wire [3:0] taught = learn_label - READ_AGE;
            wire       hit    = frame_label == (learn ? taught : label);
            wire       here   = arrival && !wrong_station && !edge_station2 && timely(READ_AGE, frame_station) && hit;

            // LABEL STORE
            // Slot data is kept without reset, since every read is qualified by the valid
            // registers. Each read has its own copy of the distributed RAM.
            for (t = 0; t < SLOTS; t = t + 1) begin : entry
                reg [21:0] store [0:15];

                always @(posedge clk)
                    if (write_enable[t])
                        store[write_label] <= write_data;

                always @(posedge clk)
                    if (core_reset)
                        stored[t] <= 1'b0;
                    else if (!tick0)
                        stored[t] <= next_valid[16*t + label];

                wire        bypass = here && !stored[t] && (t == 0 || &stored[(t > 0 ? t - 1 : 0):0]);
                wire [21:0] data   = store[label];

                assign read_entries[EW*(SLOTS*r + t) +: EW] = {stored[t] || bypass,
                                                               stored[t] ? data : bypass ? payload : 22'd0};
            end
        end
    endgenerate

    // WINDOW REGISTERS
    // A neighbor builder reads one label more than its main window, and the ownership
    // window of the pass before shares every other label with it. The main window takes
    // slots 0 and 1 of each label, and the ownership window slots 0 to W-1-k of its
    // label k, which is all that the link can fill by then.
    wire [NE*EW-1:0] main_entries;
    wire [NE*EW-1:0] owned_entries;

    genvar k;
    generate
        for (k = 0; k < W; k = k + 1) begin : main_label
            for (t = 0; t < 2; t = t + 1) begin : entry
                assign main_entries[EW*(2*k + t) +: EW] = read_entries[EW*(SLOTS*(READS - W + k) + t) +: EW];
            end
        end

        if (NEIGHBOR) begin : owned
            for (k = 0; k < W; k = k + 1) begin : label
                localparam integer FIRST = k*W - (k*(k-1))/2;   // entries of the labels before
                for (t = 0; t < W - k; t = t + 1) begin : entry
                    assign owned_entries[EW*(FIRST + t) +: EW] = read_entries[EW*(SLOTS*k + t) +: EW];
                end
            end
            if (W*(W+1)/2 < NE) begin : pad
                assign owned_entries[NE*EW-1 : EW*(W*(W+1)/2)] = {(NE - W*(W+1)/2)*EW{1'b0}};
            end
        end else begin : not_owned
            assign owned_entries = {NE*EW{1'b0}};
        end
    endgenerate

    always @(posedge clk)
        if (core_reset) begin
            window           <= {NE*EW{1'b0}};
            ownership_window <= {NE*EW{1'b0}};
        end else if (tick0) begin
            window           <= main_entries;
            ownership_window <= owned_entries;
        end

    // COUNTER PULSES
    always @(posedge clk) begin
        station_error <= segment && wrong_station;
        early         <= segment && !wrong_station && too_early;
        late          <= segment && !wrong_station && !too_early && !in_time;
        edge_late     <= segment && !wrong_station && in_time && edge_drop;
        overflow      <= accepted && full;
    end

endmodule
