module gsdf_win_bcast (
    input  wire          core_clk,
    input  wire          rst_n,
    input  wire          refill_request,
    input  wire          refill_slot,
    input  wire [23:0]   origin_next,
    input  wire          inflight,
    input  wire [1:0]    slot_valid,
    input  wire [1:0]    fill_begun,
    input  wire [511:0]  slot_read_data,
    output reg           refill_done,
    output reg           refill_ok,
    output reg  [1:0]    slot_lock,
    output reg           refill_pending,
    output reg           window_valid,
    output reg  [23:0]   origin_active,
    output reg           tile_read,
    output reg           tile_read_slot,
    output reg  [8:0]    tile_read_beat,
    output reg           west_valid,
    output wire          west_zodd,
    output wire [7:0]    west_addr,
    output wire [255:0]  west_data,
    output reg           east_valid,
    output wire          east_zodd,
    output wire [7:0]    east_addr,
    output wire [255:0]  east_data
);

    // refill command check and lock, one step
    reg        waiting;
    reg [23:0] origin_captured;

    wire refill_new = refill_request & ~refill_done;
    wire refused = ~slot_valid[refill_slot] | fill_begun[refill_slot] | refill_pending;
    wire accept = refill_new & ~refused;
    wire last_read = tile_read & (tile_read_beat == 9'd511);
    wire start = (waiting | accept) & ~inflight;

    always @(posedge core_clk)
        if (!rst_n) begin
            refill_done <= 1'b0;
            refill_ok <= 1'b0;
            waiting <= 1'b0;
            refill_pending <= 1'b0;
            slot_lock <= 2'b00;
            tile_read_slot <= 1'b0;
            origin_captured <= 24'd0;
        end else begin
            refill_done <= refill_request;
            if (refill_new)
                refill_ok <= accept;
            waiting <= (waiting | accept) & ~start;
            refill_pending <= ((waiting | accept) & ~start) | start | (tile_read & ~last_read);
            if (accept) begin
                slot_lock <= refill_slot ? 2'b10 : 2'b01;
                tile_read_slot <= refill_slot;
                origin_captured <= origin_next;
            end else if (last_read) begin
                slot_lock <= 2'b00;
            end
        end

    // broadcast sequence, beat n read in cycle B0 + n
    always @(posedge core_clk)
        if (!rst_n) begin
            tile_read <= 1'b0;
            tile_read_beat <= 9'd0;
            window_valid <= 1'b0;
            origin_active <= 24'd0;
        end else begin
            if (start)
                tile_read <= 1'b1;
            else if (last_read)
                tile_read <= 1'b0;
            if (start)
                tile_read_beat <= 9'd0;
            else if (tile_read)
                tile_read_beat <= tile_read_beat + 9'd1;
            if (accept)
                window_valid <= 1'b0;
            else if (tile_read & (tile_read_beat == 9'd506))
                window_valid <= 1'b1;
            if (start)
                origin_active <= accept ? origin_next : origin_captured;
        end

    // beat number and slot in step with the slot read registers
    reg       read_data_valid;
    reg       read_data_slot;
    reg [8:0] read_data_beat;
    reg       root_valid;
    reg       root_slot;
    reg [8:0] root_beat;

    always @(posedge core_clk)
        if (!rst_n) begin
            read_data_valid <= 1'b0;
            root_valid <= 1'b0;
        end else begin
            read_data_valid <= tile_read;
            root_valid <= read_data_valid;
        end

    always @(posedge core_clk) begin
        read_data_slot <= tile_read_slot;
        read_data_beat <= tile_read_beat;
        root_slot <= read_data_slot;
        root_beat <= read_data_beat;
    end

    // slot select into the stations
    wire [255:0] tile_word = root_slot ? slot_read_data[511:256] : slot_read_data[255:0];
    wire         root_zodd = root_beat[4];
    wire [7:0]   root_addr = {root_beat[7:5], root_beat[3:1], root_beat[8], root_beat[0]};

    // bank word (px, py) lane m holds tile voxel u = 2m + px, v = py
    wire [255:0] root_data;

    genvar bank;
    genvar lane;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
                assign root_data[64*bank+16*lane +: 16] = tile_word[16*(8*(bank/2)+2*lane+(bank%2)) +: 16];
            end
        end
    endgenerate

    // stations, west for partitions 0-1, east for 2-3
    always @(posedge core_clk)
        if (!rst_n) begin
            west_valid <= 1'b0;
            east_valid <= 1'b0;
        end else begin
            west_valid <= root_valid;
            east_valid <= root_valid;
        end

    gsdf_station #(.WIDTH(265)) u_station_west (
        .clk (core_clk),
        .d   ({root_zodd, root_addr, root_data}),
        .q   ({west_zodd, west_addr, west_data})
    );

    gsdf_station #(.WIDTH(265)) u_station_east (
        .clk (core_clk),
        .d   ({root_zodd, root_addr, root_data}),
        .q   ({east_zodd, east_addr, east_data})
    );

endmodule
