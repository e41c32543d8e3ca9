module gsdf_pose_in (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_mode,
    input  wire         pose_valid,
    output reg          pose_ready,
    input  wire [191:0] pose_data,
    input  wire [15:0]  pose_tag,
    input  wire         enable,
    input  wire [4:0]   link_count,
    input  wire [5:0]   position_waypoint,
    input  wire [3:0]   position_link,
    input  wire         pose_read,
    input  wire [5:0]   pose_read_address,
    input  wire         free_valid,
    input  wire [1:0]   free_slot,
    input  wire         drop_clear,
    output reg          pose_available,
    output reg          synced,
    output reg  [31:0]  drop_count,
    output wire [207:0] pose_word
);

    // whether the pose after (waypoint, link) in stream order is awaited; a
    // pose behind dispatch is let through so that an out-of-order source
    // cannot stall
    function next_awaited;
        input [5:0] waypoint;
        input [3:0] link;
        input [5:0] current;
        input [4:0] count;
        reg         wrap;
        reg   [5:0] offset;
        begin
            wrap = ({1'b0, link} + 5'd1 >= count);
            offset = waypoint - current + {5'd0, wrap};
            next_awaited = (offset < 6'd4) | offset[5];
        end
    endfunction

    // a change of ENABLE empties the buffer and loses synchronisation
    reg  enable_seen;
    wire flush = enable ^ enable_seen;

    // capture register
    reg         capture_valid;
    reg         capture_stalled;
    reg [191:0] capture_data;
    reg [15:0]  capture_tag;
    wire        capture_clk;

    gsdf_icg u_capture_gate (
        .clk         (core_clk),
        .enable      (pose_ready),
        .test_enable (scan_mode),
        .clk_gated   (capture_clk)
    );

    always @(posedge capture_clk) begin
        capture_data <= pose_data;
        capture_tag <= pose_tag;
    end

    wire [5:0] capture_waypoint = capture_tag[15:10];
    wire [3:0] capture_link = capture_tag[9:6];
    wire [5:0] capture_address = {capture_waypoint[1:0], capture_link};

    // stored bits, one per waypoint slot and link
    reg  [63:0] stored;
    wire [63:0] free_mask = free_valid ? ({48'd0, 16'hFFFF} << {free_slot, 4'd0}) : 64'd0;
    wire [63:0] stored_live = stored & ~free_mask;

    // classification
    wire [5:0] capture_offset = capture_waypoint - position_waypoint;
    wire       awaited = (capture_offset < 6'd4);
    wire       link_ok = ({1'b0, capture_link} < link_count);
    wire       fresh = ~stored_live[capture_address];
    wire       sync_ok = synced | (capture_tag[15:6] == 10'd0);
    wire       store = capture_valid & ~flush & awaited & link_ok & fresh & sync_ok;
    wire       drop = capture_valid & ~store;

    // write register; a dispatch read of the buffer comes first
    reg         hold_valid;
    reg [191:0] hold_data;
    reg [15:0]  hold_tag;
    wire        hold_clk;

    wire write = hold_valid & ~pose_read;
    wire move = store & (~hold_valid | write);
    wire stall = store & ~move;
    wire hold_after = move | (hold_valid & ~write);

    gsdf_icg u_hold_gate (
        .clk         (core_clk),
        .enable      (move),
        .test_enable (scan_mode),
        .clk_gated   (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_data <= capture_data;
        hold_tag <= capture_tag;
    end

    // availability to dispatch four cycles after acceptance
    reg        recent_valid;
    reg [5:0]  recent_address;
    reg [5:0]  last_waypoint;
    reg [3:0]  last_link;

    wire [5:0] position_address = {position_waypoint[1:0], position_link};
    wire       recent_hit = recent_valid & (recent_address == position_address);

    // ready prediction from the last stored pose
    wire ahead_capture = next_awaited(capture_waypoint, capture_link, position_waypoint, link_count);
    wire ahead_last = next_awaited(last_waypoint, last_link, position_waypoint, link_count);
    wire ahead = store ? ahead_capture : (~synced | ahead_last);
    wire accept = pose_valid & pose_ready;

    // the pose accepted now is classified only in the next cycle, in or out
    // of order. ready for that cycle assumes the worst case: that it is
    // stored as the last link of the fourth awaited waypoint (the fifth if
    // dispatch moves on in this cycle), whose successor is not awaited
    wire [5:0] fourth_waypoint = position_waypoint + 6'd3;
    wire [5:0] fifth_waypoint = position_waypoint + 6'd4;
    wire [4:0] final_link = link_count - 5'd1;
    wire       far_waypoint = (pose_tag[15:10] == fourth_waypoint) | (pose_tag[15:10] == fifth_waypoint);
    wire       ends_waypoint = ({1'b0, pose_tag[9:6]} == final_link);
    wire       synced_after = ~flush & (synced | store);
    wire       closes_window = synced_after & far_waypoint & ends_waypoint;

    always @(posedge core_clk)
        if (!rst_n) begin
            enable_seen <= 1'b0;
            capture_valid <= 1'b0;
            capture_stalled <= 1'b0;
            hold_valid <= 1'b0;
            stored <= 64'd0;
            synced <= 1'b0;
            recent_valid <= 1'b0;
            recent_address <= 6'd0;
            last_waypoint <= 6'd0;
            last_link <= 4'd0;
            pose_available <= 1'b0;
            pose_ready <= 1'b0;
        end else begin
            enable_seen <= enable;
            capture_valid <= accept | stall;
            capture_stalled <= stall;
            hold_valid <= hold_after;
            if (flush)
                stored <= 64'd0;
            else
                stored <= stored_live | ({63'd0, move} << capture_address);
            synced <= ~flush & (synced | move);
            recent_valid <= move & ~capture_stalled;
            recent_address <= capture_address;
            if (move) begin
                last_waypoint <= capture_waypoint;
                last_link <= capture_link;
            end
            pose_available <= ~flush & stored_live[position_address] & ~recent_hit;
            pose_ready <= ~(hold_after & stall) & ahead & ~(accept & (hold_after | closes_window));
        end

    // dropped poses, saturating; the clearing write replaces the count
    reg         clear_seen;
    wire        clear_now = drop_clear & ~clear_seen;
    wire [31:0] drop_base = clear_now ? 32'd0 : drop_count;
    wire [32:0] drop_total = {1'b0, drop_base} + {32'd0, drop};

    always @(posedge core_clk)
        if (!rst_n) begin
            clear_seen <= 1'b0;
            drop_count <= 32'd0;
        end else begin
            clear_seen <= drop_clear;
            drop_count <= drop_total[32] ? 32'hFFFF_FFFF : drop_total[31:0];
        end

    // pose buffer, address {waypoint[1:0], link}
    wire [5:0] hold_address = {hold_tag[11:10], hold_tag[9:6]};
    wire [255:0] read_data;

    gsdf_sram_64x256 u_sram (
        .clk          (core_clk),
        .chip_enable  (pose_read | write),
        .write_enable (write),
        .address      (pose_read ? pose_read_address : hold_address),
        .write_data   ({48'd0, hold_tag, hold_data}),
        .read_data    (read_data)
    );

    assign pose_word = read_data[207:0];

endmodule
