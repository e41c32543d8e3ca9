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
    output wire [511:0]  slot_read_data,
    output reg  [1:0]    slot_valid,
    output reg  [1:0]    fill_begun,
    output reg           fill_error
);

    // held beat control
    reg held_valid;
    reg held_last;
    reg held_dest;

    always @(posedge core_clk)
        if (tile_tready) begin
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

    // per slot: write register, two tiles, read multiplexer and read register;
    // T0, T1 form slot A and T2, T3 slot B, tile t = n[8]
    reg [1:0] read_load;
    reg       read_tile;

    always @(posedge core_clk)
        if (!rst_n)
            read_load <= 2'b00;
        else
            read_load <= {tile_read & tile_read_slot, tile_read & ~tile_read_slot};

    always @(posedge core_clk)
        read_tile <= tile_read_beat[8];

    genvar slot_index;
    genvar tile;
    generate
        for (slot_index = 0; slot_index < 2; slot_index = slot_index + 1) begin : g_slot
            // write register; a beat that may start a fill loads both slots,
            // because only the beat names its slot. A register never loads
            // while it holds a beat not yet written.
            wire        write_load = tile_tready & (accept_first | (slot == slot_index));
            wire        write_clk;
            reg [255:0] write_data;

            gsdf_icg u_write_gate (
                .clk         (core_clk),
                .enable      (write_load),
                .test_enable (scan_mode),
                .clk_gated   (write_clk)
            );

            always @(posedge write_clk)
                write_data <= tile_tdata;

            // tiles
            wire [511:0] tile_data;
            wire         slot_write = write & (slot == slot_index);
            wire         slot_reading = tile_read & (tile_read_slot == slot_index);

            for (tile = 0; tile < 2; tile = tile + 1) begin : g_tile
                wire tile_write = slot_write & (write_beat[8] == tile);
                wire tile_reading = slot_reading & (tile_read_beat[8] == tile);

                gsdf_sram_256x256 u_sram (
                    .clk          (core_clk),
                    .chip_enable  (tile_write | tile_reading),
                    .write_enable (tile_write),
                    .address      (tile_write ? write_beat[7:0] : tile_read_beat[7:0]),
                    .write_data   (write_data),
                    .read_data    (tile_data[256*tile +: 256])
                );
            end

            // read register, loaded in the cycle after the read
            wire        read_clk;
            reg [255:0] read_data;

            gsdf_icg u_read_gate (
                .clk         (core_clk),
                .enable      (read_load[slot_index]),
                .test_enable (scan_mode),
                .clk_gated   (read_clk)
            );

            always @(posedge read_clk)
                read_data <= read_tile ? tile_data[511:256] : tile_data[255:0];

            assign slot_read_data[256*slot_index +: 256] = read_data;
        end
    endgenerate

endmodule
