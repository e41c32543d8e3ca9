module gsdf_dispatch (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         enable,
    input  wire         config_request,
    input  wire [1:0]   config_kind,
    input  wire [3:0]   config_index,
    input  wire [15:0]  config_data,
    input  wire         refill_request,
    input  wire         refill_done,
    input  wire         pose_available,
    input  wire         credit_ok,
    input  wire         window_valid,
    output reg          config_done,
    output reg          config_ok,
    output reg  [4:0]   link_count,
    output reg  [15:0]  margin,
    output reg  [191:0] link_table,
    output reg  [5:0]   position_waypoint,
    output reg  [3:0]   position_link,
    output reg          group_decided,
    output reg  [5:0]   pose_read_address,
    output reg          pose_take,
    output reg          free_valid,
    output reg  [1:0]   free_slot,
    output reg          word_read,
    output reg  [5:0]   word_address,
    output reg          word_last,
    output reg          commit,
    output reg  [5:0]   commit_address,
    output reg          busy,
    output reg          inflight
);

    localparam KIND_MARGIN = 2'd0;
    localparam KIND_LINK_COUNT = 2'd1;
    localparam KIND_LINK = 2'd2;
    localparam KIND_COMMIT = 2'd3;

    // a change of ENABLE restarts dispatch at waypoint 0
    reg  enable_seen;
    wire restart = enable ^ enable_seen;

    // configuration write, granted only while no group is in flight; a LINK_COUNT
    // write only while ENABLE is 0, since the stream and the stored poses follow the
    // count that stood when ENABLE was set
    wire config_new = config_request & ~config_done;
    wire grant = config_new & ~inflight & ~(enable & (config_kind == KIND_LINK_COUNT));

    // current group
    wire [11:0] link_entry = link_table[12*position_link +: 12];
    wire [5:0]  first_word = link_entry[5:0];
    wire [5:0]  last_word = link_entry[11:6];
    wire        last_link = ({1'b0, position_link} + 5'd1 >= link_count);

    // the next decision may fall in the cycle of the previous group's last read
    reg  active;
    reg  [6:0] gap;
    wire previous_read = ~active | (gap == 7'd0);

    // a refill command being checked stops decisions for that cycle
    wire refill_new = refill_request & ~refill_done;

    // issue decision in cycle I - 2
    wire go = enable & ~restart & (link_count != 5'd0) & pose_available & credit_ok & window_valid & previous_read & ~grant & ~refill_new;

    // word k of the group is read in cycle I + 2k
    wire       word_read_next = ~go & active & gap[0];
    wire [4:0] drain_next;
    reg  [4:0] drain;

    assign drain_next = word_read ? 5'd25 : (drain == 5'd0 ? 5'd0 : drain - 5'd1);

    always @(posedge core_clk)
        if (!rst_n) begin
            enable_seen <= 1'b0;
            position_waypoint <= 6'd0;
            position_link <= 4'd0;
            group_decided <= 1'b0;
            pose_read_address <= 6'd0;
            pose_take <= 1'b0;
            free_valid <= 1'b0;
            free_slot <= 2'd0;
            active <= 1'b0;
            gap <= 7'd0;
            word_read <= 1'b0;
            word_address <= 6'd0;
            word_last <= 1'b0;
            drain <= 5'd0;
            busy <= 1'b0;
            inflight <= 1'b0;
        end else begin
            enable_seen <= enable;
            if (restart) begin
                position_waypoint <= 6'd0;
                position_link <= 4'd0;
            end else if (go) begin
                position_waypoint <= position_waypoint + {5'd0, last_link};
                position_link <= last_link ? 4'd0 : position_link + 4'd1;
            end
            group_decided <= go;
            if (go)
                pose_read_address <= {position_waypoint[1:0], position_link};
            pose_take <= group_decided;
            free_valid <= go & last_link;
            free_slot <= position_waypoint[1:0];
            if (go) begin
                active <= 1'b1;
                gap <= {last_word - first_word, 1'b1};
                word_address <= first_word;
            end else begin
                if (gap == 7'd0)
                    active <= 1'b0;
                else
                    gap <= gap - 7'd1;
                if (word_read)
                    word_address <= word_address + 6'd1;
            end
            word_read <= word_read_next;
            word_last <= (gap == 7'd1);
            drain <= drain_next;
            busy <= (drain_next != 5'd0);
            inflight <= (drain_next != 5'd0) | go | word_read_next;
        end

    // configuration registers
    integer entry;

    always @(posedge core_clk)
        if (!rst_n) begin
            config_done <= 1'b0;
            config_ok <= 1'b0;
            link_count <= 5'd0;
            margin <= 16'd0;
            link_table <= 192'd0;
            commit <= 1'b0;
            commit_address <= 6'd0;
        end else begin
            config_done <= config_request;
            if (config_new)
                config_ok <= grant;
            if (grant & (config_kind == KIND_MARGIN))
                margin <= config_data;
            if (grant & (config_kind == KIND_LINK_COUNT))
                link_count <= config_data[4:0];
            // decoded per entry: with a part-select write at a variable index, the
            // slang front end of yosys 0.69 gave a netlist whose link table was wrong
            for (entry = 0; entry < 16; entry = entry + 1)
                if (grant & (config_kind == KIND_LINK) & (config_index == entry))
                    link_table[12*entry +: 12] <= {config_data[13:8], config_data[5:0]};
            commit <= grant & (config_kind == KIND_COMMIT);
            commit_address <= config_data[5:0];
        end

endmodule
