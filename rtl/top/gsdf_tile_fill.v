module gsdf_tile_fill (
    input  wire          core_clk,
    input  wire          rst_n,
    input  wire          scan_mode,
    input  wire          tile_tvalid,
    output reg           tile_tready,
    input  wire [255:0]  tile_tdata,
    input  wire          tile_tlast,
    input  wire          tile_tdest,
    input  wire [1:0]    slot_lock,
    input  wire          refill_request,
    input  wire          error_clear,
    input  wire          tile_read,
    input  wire          tile_read_slot,
    input  wire [8:0]    tile_read_beat,
    output wire [1023:0] tile_read_data,
    output reg  [1:0]    slot_valid,
    output reg  [1:0]    fill_begun,
    output reg           fill_error
);

    // holding register for an accepted beat
    reg         held_valid;
    reg [255:0] held_data;
    reg         held_last;
    reg         held_dest;
    wire        held_clk;

    gsdf_icg u_held_gate (
        .clk         (core_clk),
        .enable      (tile_tready),
        .test_enable (scan_mode),
        .clk_gated   (held_clk)
    );

    always @(posedge held_clk) begin
        held_data <= tile_tdata;
        held_last <= tile_tlast;
        held_dest <= tile_tdest;
    end

    // write of the held beat; a first beat waits while its slot is locked
    reg  [8:0] write_beat;
    reg        write_slot;

    wire write_first = (write_beat == 9'd0);
    wire slot = write_first ? held_dest : write_slot;
    wire blocked = write_first & slot_lock[held_dest];
    wire write = held_valid & ~blocked;
    wire write_end = held_last | (write_beat == 9'd511);
    wire write_good = held_last & (write_beat == 9'd511);

    wire accept = tile_tvalid & tile_tready;
    wire accept_first = held_valid ? write_end : write_first;
    wire held_stays = held_valid & ~write;

    always @(posedge core_clk)
        if (!rst_n) begin
            held_valid <= 1'b0;
            write_beat <= 9'd0;
            write_slot <= 1'b0;
        end else begin
            held_valid <= accept | held_stays;
            if (write) begin
                write_beat <= write_end ? 9'd0 : write_beat + 9'd1;
                write_slot <= slot;
            end
        end

    // ready from a register: no beat is accepted unless the holding
    // register is sure to be free in the next cycle
    wire first_may_wait = accept & accept_first & (slot_lock[tile_tdest] | refill_request);

    always @(posedge core_clk)
        if (!rst_n)
            tile_tready <= 1'b0;
        else
            tile_tready <= ~held_stays & ~first_may_wait;

    // slot state
    wire [8:0] beat_after = write ? (write_end ? 9'd0 : write_beat + 9'd1) : write_beat;
    wire       slot_after = write ? slot : write_slot;
    wire       first_held = accept ? accept_first : (held_stays & write_first);
    wire       dest_held = accept ? tile_tdest : held_dest;

    reg  clear_seen;
    wire clear_now = error_clear & ~clear_seen;

    always @(posedge core_clk)
        if (!rst_n) begin
            slot_valid <= 2'b00;
            fill_begun <= 2'b00;
            fill_error <= 1'b0;
            clear_seen <= 1'b0;
        end else begin
            if (write & write_first)
                slot_valid[slot] <= 1'b0;
            if (write & write_good)
                slot_valid[slot] <= 1'b1;
            fill_begun[0] <= ((beat_after != 9'd0) & ~slot_after) | (first_held & ~dest_held);
            fill_begun[1] <= ((beat_after != 9'd0) & slot_after) | (first_held & dest_held);
            fill_error <= (fill_error & ~clear_now) | (write & write_end & ~write_good);
            clear_seen <= error_clear;
        end

    // tile SRAMs; T0, T1 form slot A and T2, T3 slot B
    wire [1:0] write_select = {slot, write_beat[8]};
    wire [1:0] read_select = {tile_read_slot, tile_read_beat[8]};

    genvar tile;
    generate
        for (tile = 0; tile < 4; tile = tile + 1) begin : g_tile
            wire tile_write = write & (write_select == tile);
            wire tile_reading = tile_read & (read_select == tile);

            gsdf_sram_256x256 u_sram (
                .clk          (core_clk),
                .chip_enable  (tile_write | tile_reading),
                .write_enable (tile_write),
                .address      (tile_write ? write_beat[7:0] : tile_read_beat[7:0]),
                .write_data   (held_data),
                .read_data    (tile_read_data[256*tile +: 256])
            );
        end
    endgenerate

endmodule
