`timescale 1ns/1ps

module gsdf_top_tb;

    localparam integer L_TOP = 29;
    localparam integer SCRIPT_DEPTH = 16384;
    localparam integer POSE_DEPTH = 4096;
    localparam integer GROUP_DEPTH = 4096;
    localparam integer IMAGE_COUNT = 16;
    localparam integer CREDIT_DEPTH = 8192;
    localparam integer CONFIG_SLOTS = 16;
    localparam integer NEVER = 32'h3fffffff;
    localparam integer REPORT_LIMIT = 24;

    // script operations
    localparam [7:0] OP_END = 8'h00;
    localparam [7:0] OP_HEADER = 8'h01;
    localparam [7:0] OP_RESET = 8'h02;
    localparam [7:0] OP_RELEASE = 8'h03;
    localparam [7:0] OP_WRITE = 8'h04;
    localparam [7:0] OP_READ = 8'h05;
    localparam [7:0] OP_WAIT_AXI = 8'h06;
    localparam [7:0] OP_FILL = 8'h07;
    localparam [7:0] OP_WAIT_FILL = 8'h08;
    localparam [7:0] OP_POSES = 8'h09;
    localparam [7:0] OP_WAIT_POSES = 8'h0a;
    localparam [7:0] OP_WAIT_RESULTS = 8'h0b;
    localparam [7:0] OP_WAIT_CYCLES = 8'h0c;
    localparam [7:0] OP_CREDITS = 8'h0d;
    localparam [7:0] OP_WAIT_BEATS = 8'h0e;
    localparam [7:0] OP_WAIT_ACCEPTED = 8'h0f;
    localparam [7:0] OP_POLL = 8'h10;
    localparam [7:0] OP_CHECK_FILL = 8'h11;
    localparam [7:0] OP_AXI_MODE = 8'h12;
    localparam [7:0] OP_NOTE = 8'h13;
    localparam [7:0] OP_CUT = 8'h14;
    localparam [7:0] OP_MEET = 8'h15;

    localparam [15:0] ADDR_CTRL = 16'h0004;
    localparam [15:0] ADDR_CMD = 16'h0008;
    localparam [15:0] ADDR_MISS_COUNT = 16'h0024;

    // ports
    reg          core_clk = 1'b0;
    reg          ctrl_clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          scan_en = 1'b0;
    reg          scan_mode = 1'b0;
    reg  [11:0]  scan_in = 12'h000;
    wire [11:0]  scan_out;
    reg          pose_valid = 1'b0;
    wire         pose_ready;
    reg  [191:0] pose_data = 192'd0;
    reg  [15:0]  pose_tag = 16'd0;
    reg  [287:0] traj_in = 288'd0;
    wire [287:0] traj_out;
    wire         res_valid;
    wire [127:0] res_data;
    wire [15:0]  res_tag;
    reg          res_credit = 1'b0;
    reg          tile_tvalid = 1'b0;
    wire         tile_tready;
    reg  [255:0] tile_tdata = 256'd0;
    reg          tile_tlast = 1'b0;
    reg          tile_tdest = 1'b0;
    reg          axil_awvalid = 1'b0;
    wire         axil_awready;
    reg  [15:0]  axil_awaddr = 16'd0;
    reg          axil_wvalid = 1'b0;
    wire         axil_wready;
    reg  [31:0]  axil_wdata = 32'd0;
    reg  [3:0]   axil_wstrb = 4'd0;
    wire         axil_bvalid;
    reg          axil_bready = 1'b0;
    wire [1:0]   axil_bresp;
    reg          axil_arvalid = 1'b0;
    wire         axil_arready;
    reg  [15:0]  axil_araddr = 16'd0;
    wire         axil_rvalid;
    reg          axil_rready = 1'b0;
    wire [31:0]  axil_rdata;
    wire [1:0]   axil_rresp;

    gsdf_top dut (
        .core_clk     (core_clk),
        .ctrl_clk     (ctrl_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .pose_valid   (pose_valid),
        .pose_ready   (pose_ready),
        .pose_data    (pose_data),
        .pose_tag     (pose_tag),
        .traj_in      (traj_in),
        .traj_out     (traj_out),
        .res_valid    (res_valid),
        .res_data     (res_data),
        .res_tag      (res_tag),
        .res_credit   (res_credit),
        .tile_tvalid  (tile_tvalid),
        .tile_tready  (tile_tready),
        .tile_tdata   (tile_tdata),
        .tile_tlast   (tile_tlast),
        .tile_tdest   (tile_tdest),
        .axil_awvalid (axil_awvalid),
        .axil_awready (axil_awready),
        .axil_awaddr  (axil_awaddr),
        .axil_wvalid  (axil_wvalid),
        .axil_wready  (axil_wready),
        .axil_wdata   (axil_wdata),
        .axil_wstrb   (axil_wstrb),
        .axil_bvalid  (axil_bvalid),
        .axil_bready  (axil_bready),
        .axil_bresp   (axil_bresp),
        .axil_arvalid (axil_arvalid),
        .axil_arready (axil_arready),
        .axil_araddr  (axil_araddr),
        .axil_rvalid  (axil_rvalid),
        .axil_rready  (axil_rready),
        .axil_rdata   (axil_rdata),
        .axil_rresp   (axil_rresp)
    );

    // vectors
    reg [191:0] script_mem [0:SCRIPT_DEPTH-1];
    reg [239:0] pose_mem [0:POSE_DEPTH-1];
    reg [319:0] group_mem [0:GROUP_DEPTH-1];
    reg [255:0] tile_mem [0:IMAGE_COUNT*512-1];
    string test_name;
    string case_prefix;

    // clocks: ctrl_clk rises on the core_clk edge that ends every even cycle
    real period_ns = 0.938;
    real step_ns = 0.094;
    real probe_ns = 0.094;
    integer cycle = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.938;
        step_ns = period_ns * 0.1;
        probe_ns = period_ns * 0.1;
        forever begin
            #(period_ns / 2.0);
            core_clk = 1'b1;
            ctrl_clk = ~ctrl_clk;
            #(period_ns / 2.0);
            core_clk = 1'b0;
        end
    end

    always @(posedge core_clk)
        cycle <= cycle + 1;

    // bookkeeping
    integer errors = 0;
    integer watchdog_cycles = 200000;
    reg     finished = 1'b0;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= REPORT_LIMIT)
                $display("MISMATCH cycle %0d: %s", cycle, message);
            if (errors == REPORT_LIMIT)
                $display("MISMATCH further mismatches are counted, not printed");
        end
    endtask

    function automatic [63:0] next_random(input [63:0] state);
        reg [63:0] value;
        begin
            value = state;
            value = value ^ (value << 13);
            value = value ^ (value >> 7);
            value = value ^ (value << 17);
            next_random = value;
        end
    endfunction

    function automatic string tag_text(input [15:0] tag);
        tag_text = $sformatf("w%0d l%0d it%0d", tag[15:10], tag[9:6], tag[5:0]);
    endfunction

    function automatic string result_text(input [127:0] data);
        result_text = $sformatf("cost %0d g (%0d, %0d, %0d)", data[31:0], $signed(data[63:32]),
                                $signed(data[95:64]), $signed(data[127:96]));
    endfunction

    function automatic integer max2(input integer x, input integer y);
        max2 = (x > y) ? x : y;
    endfunction

    // gap decision for a stream source: idle with probability gap/16, long stalls now and then
    function automatic [1:0] gap_step(input [63:0] random, input [4:0] gap, input integer stall_left);
        begin
            if (stall_left > 0)
                gap_step = 2'd1;
            else if (gap[4] && random[5:0] == 6'd0)
                gap_step = 2'd2;
            else if (random[11:8] < gap[3:0])
                gap_step = 2'd1;
            else
                gap_step = 2'd0;
        end
    endfunction

    // pose source
    integer     pose_next = 0;
    integer     pose_current = 0;
    integer     pose_end = 0;
    reg         pose_offered = 1'b0;
    reg  [4:0]  pose_gap = 5'd0;
    reg         pose_probe = 1'b0;
    integer     pose_stall_left = 0;
    reg  [63:0] pose_random = 64'h0123456789abcdef;
    integer     pose_acc [0:POSE_DEPTH-1];
    integer     pose_accepted = 0;
    integer     pose_probes = 0;
    integer     pose_last_accept = -NEVER;
    integer     ready_after_cycle = -1;
    integer     ready_after_pose = 0;
    integer     ready_after_checked = 0;

    always @(negedge core_clk) begin : drive_pose
        reg [1:0] decision;
        reg r1;
        reg r2;
        reg r3;
        reg [191:0] held_data;
        reg [15:0] held_tag;
        reg held_valid;
        pose_random = next_random(pose_random);
        if (pose_offered && pose_current < pose_end) begin
            pose_valid = 1'b1;
        end else if (pose_next < pose_end) begin
            decision = gap_step(pose_random, pose_gap, pose_stall_left);
            // some poses wait a set number of idle cycles after the previous acceptance
            if (cycle - pose_last_accept <= pose_mem[pose_next][231:224])
                decision = 2'd1;
            if (decision == 2'd2)
                pose_stall_left = 16 + pose_random[21:16];
            if (pose_stall_left > 0)
                pose_stall_left = pose_stall_left - 1;
            if (decision == 2'd0) begin
                pose_current = pose_next;
                pose_offered = 1'b1;
                pose_valid = 1'b1;
                pose_data = pose_mem[pose_next][191:0];
                pose_tag = pose_mem[pose_next][207:192];
            end else begin
                pose_valid = 1'b0;
                pose_data = {3{pose_random}};
                pose_tag = pose_random[47:32];
            end
        end else begin
            pose_offered = 1'b0;
            pose_valid = 1'b0;
            pose_data = {3{pose_random}};
            pose_tag = pose_random[47:32];
        end
        if (pose_probe && rst_n) begin
            held_data = pose_data;
            held_tag = pose_tag;
            held_valid = pose_valid;
            #(probe_ns);
            r1 = pose_ready;
            pose_data = ~held_data;
            pose_tag = ~held_tag;
            pose_valid = ~held_valid;
            #(probe_ns);
            r2 = pose_ready;
            pose_data = held_data;
            pose_tag = held_tag;
            pose_valid = held_valid;
            #(probe_ns);
            r3 = pose_ready;
            pose_probes = pose_probes + 1;
            if (r1 !== r2 || r1 !== r3)
                fail($sformatf("pose_ready changed with the offered pose within a cycle (%b %b %b)", r1, r2, r3));
        end
    end

    // tile source
    integer     tile_image = 0;
    reg         tile_slot = 1'b0;
    integer     tile_next = 0;
    integer     tile_current = 0;
    integer     tile_end = 0;
    reg         tile_offered = 1'b0;
    integer     tile_last_beat = -1;
    reg  [4:0]  tile_gap = 5'd0;
    reg         tile_probe = 1'b0;
    integer     tile_stall_left = 0;
    reg  [63:0] tile_random = 64'h1122334455667788;
    integer     tile_acc [0:1023];
    integer     tile_stalls = 0;
    integer     tile_beats_total = 0;
    integer     tile_probes = 0;

    always @(negedge core_clk) begin : drive_tile
        reg [1:0] decision;
        reg r1;
        reg r2;
        reg r3;
        reg [255:0] held_data;
        reg held_last;
        reg held_dest;
        reg held_valid;
        tile_random = next_random(tile_random);
        if (tile_offered && tile_current < tile_end) begin
            tile_tvalid = 1'b1;
        end else if (tile_next < tile_end) begin
            decision = gap_step(tile_random, tile_gap, tile_stall_left);
            if (decision == 2'd2)
                tile_stall_left = 16 + tile_random[21:16];
            if (tile_stall_left > 0)
                tile_stall_left = tile_stall_left - 1;
            if (decision == 2'd0) begin
                tile_current = tile_next;
                tile_offered = 1'b1;
                tile_tvalid = 1'b1;
                tile_tdata = tile_mem[tile_image * 512 + (tile_next % 512)];
                tile_tlast = (tile_next == tile_last_beat);
                // tdest of later beats is ignored: offer the other slot there
                tile_tdest = (tile_next == 0) ? tile_slot : ~tile_slot;
            end else begin
                tile_tvalid = 1'b0;
                tile_tdata = {4{tile_random}};
                tile_tlast = tile_random[40];
                tile_tdest = tile_random[41];
            end
        end else begin
            tile_offered = 1'b0;
            tile_tvalid = 1'b0;
            tile_tdata = {4{tile_random}};
            tile_tlast = tile_random[40];
            tile_tdest = tile_random[41];
        end
        if (tile_probe && rst_n) begin
            held_data = tile_tdata;
            held_last = tile_tlast;
            held_dest = tile_tdest;
            held_valid = tile_tvalid;
            #(probe_ns);
            r1 = tile_tready;
            tile_tdata = ~held_data;
            tile_tlast = ~held_last;
            tile_tdest = ~held_dest;
            tile_tvalid = ~held_valid;
            #(probe_ns);
            r2 = tile_tready;
            tile_tdata = held_data;
            tile_tlast = held_last;
            tile_tdest = held_dest;
            tile_tvalid = held_valid;
            #(probe_ns);
            r3 = tile_tready;
            tile_probes = tile_probes + 1;
            if (r1 !== r2 || r1 !== r3)
                fail($sformatf("tile_tready changed with the offered beat within a cycle (%b %b %b)", r1, r2, r3));
        end
    end

    // axi4-lite master: driven after each ctrl_clk edge, sampled at the next
    reg         axi_random_mode = 1'b0;
    // a master may wait for bvalid and rvalid before it raises bready and rready
    reg         axi_wait_valid = 1'b0;
    reg  [63:0] axi_random = 64'h2233445566778899;

    reg         write_active = 1'b0;
    reg  [15:0] write_addr = 16'd0;
    reg  [31:0] write_data = 32'd0;
    reg  [3:0]  write_strb = 4'd0;
    reg  [23:0] write_flags = 24'd0;
    integer     write_aw_delay = 0;
    integer     write_w_delay = 0;
    reg         write_aw_done = 1'b0;
    reg         write_w_done = 1'b0;
    integer     write_cycle = 0;
    integer     write_post_cycle = 0;
    reg         write_both = 1'b0;
    integer     write_config_slot = -1;
    integer     writes_checked = 0;
    integer     config_granted = 0;
    integer     config_refused = 0;
    integer     waited_handshakes = 0;

    reg         read_active = 1'b0;
    reg  [15:0] read_addr = 16'd0;
    reg  [31:0] read_expect = 32'd0;
    reg  [31:0] read_mask = 32'd0;
    reg  [23:0] read_flags = 24'd0;
    integer     read_ar_delay = 0;
    reg         read_ar_done = 1'b0;
    reg  [31:0] read_value = 32'd0;
    reg         read_poll = 1'b0;
    integer     reads_checked = 0;
    reg         response_waiting = 1'b0;
    reg  [1:0]  response_held = 2'd0;
    reg         data_waiting = 1'b0;
    reg  [33:0] data_held = 34'd0;

    // while awvalid and wvalid are low, the bus often keeps the last write address with all
    // strobes set, and carries other data
    always @(negedge core_clk) begin : drive_axi
        reg [15:0] idle_addr;
        reg [3:0]  idle_strb;
        if (cycle % 2 == 1) begin
            axi_random = next_random(axi_random);
            idle_addr = axi_random[54] ? write_addr : axi_random[15:0];
            idle_strb = axi_random[55] ? 4'hf : axi_random[51:48];
            if (write_active) begin
                if (!write_aw_done && write_aw_delay == 0) begin
                    axil_awvalid = 1'b1;
                    axil_awaddr = write_addr;
                end else begin
                    if (write_aw_delay > 0)
                        write_aw_delay = write_aw_delay - 1;
                    axil_awvalid = 1'b0;
                    axil_awaddr = idle_addr;
                end
                if (!write_w_done && write_w_delay == 0) begin
                    axil_wvalid = 1'b1;
                    axil_wdata = write_data;
                    axil_wstrb = write_strb;
                end else begin
                    if (write_w_delay > 0)
                        write_w_delay = write_w_delay - 1;
                    axil_wvalid = 1'b0;
                    axil_wdata = axi_random[47:16];
                    axil_wstrb = idle_strb;
                end
                axil_bready = axi_wait_valid ? (axil_bvalid === 1'b1) : axi_random_mode ? axi_random[52] : 1'b1;
            end else begin
                axil_awvalid = 1'b0;
                axil_wvalid = 1'b0;
                axil_bready = axi_wait_valid ? (axil_bvalid === 1'b1) : axi_random_mode ? axi_random[52] : 1'b0;
                axil_awaddr = idle_addr;
                axil_wdata = axi_random[47:16];
                axil_wstrb = idle_strb;
            end
            if (read_active) begin
                if (!read_ar_done && read_ar_delay == 0) begin
                    axil_arvalid = 1'b1;
                    axil_araddr = read_addr;
                end else begin
                    if (read_ar_delay > 0)
                        read_ar_delay = read_ar_delay - 1;
                    axil_arvalid = 1'b0;
                    axil_araddr = axi_random[63:48];
                end
                axil_rready = axi_wait_valid ? (axil_rvalid === 1'b1) : axi_random_mode ? axi_random[53] : 1'b1;
            end else begin
                axil_arvalid = 1'b0;
                axil_araddr = axi_random[63:48];
                axil_rready = axi_wait_valid ? (axil_rvalid === 1'b1) : axi_random_mode ? axi_random[53] : 1'b0;
            end
        end
    end

    // credit receiver, reset with the block
    integer     credit_depth = 63;
    integer     credit_mode = 0;
    integer     credit_delay = 1;
    reg         credit_stall = 1'b0;
    integer     credit_owed = 0;
    integer     credit_release [0:63];
    reg  [63:0] credit_random = 64'h3344556677889900;
    integer     credit_cycle_of [0:CREDIT_DEPTH-1];
    integer     credits_since_reset = 0;
    integer     credits_total = 0;

    always @(negedge core_clk) begin : drive_credit
        credit_random = next_random(credit_random);
        if (rst_n && credit_owed > 0 && !credit_stall && (credit_mode != 1 || credit_random[1:0] != 2'd0))
            res_credit = 1'b1;
        else
            res_credit = 1'b0;
    end

    // trajectory pattern, new random value every cycle
    reg  [287:0] traj_history [0:7];
    reg  [63:0]  traj_random = 64'h5566778899aabbcc;
    reg  [287:0] traj_previous = 288'd0;
    reg  [287:0] traj_rise = 288'd0;
    reg  [287:0] traj_fall = 288'd0;
    reg  [5:0]   traj_match = 6'b111111;
    integer      traj_checked = 0;

    always @(negedge core_clk) begin : drive_traj
        reg [287:0] value;
        integer k;
        for (k = 0; k < 9; k = k + 1) begin
            traj_random = next_random(traj_random);
            value[32*k +: 32] = traj_random[43:12];
        end
        traj_in = value;
        traj_history[cycle % 8] = value;
    end

    // expected results and the dispatch schedule
    integer expect_next = 0;
    integer expect_limit = 0;
    integer results_since_reset = 0;
    integer stored_since_reset = 0;
    integer have_previous = 0;
    integer previous_issue = 0;
    integer previous_words = 0;
    integer schedule_exact = 0;
    integer schedule_bounded = 0;
    integer latency_worst = -1;
    integer latency_best = NEVER;
    integer alternatives_new = 0;
    integer data_checked = 0;
    integer sweep_marks = 0;
    integer sweep_cycle [0:3];
    integer refill_figure = -1;
    integer refill_figures_wanted = 0;

    integer enable_cycle = -1;
    reg     enable_pending = 1'b0;
    integer disable_cycle = NEVER;
    integer chained = 0;
    integer either_okay = 0;
    integer either_refused = 0;

    reg     refill_pending = 1'b0;
    integer refill_cycle = 0;
    reg     refill_idle = 1'b0;
    reg     refill_wants_figure = 1'b0;

    integer config_start [0:CONFIG_SLOTS-1];
    integer config_end [0:CONFIG_SLOTS-1];
    integer config_next = 0;

    reg     switch_known [0:15];
    integer switch_cycle [0:15];
    reg     switch_resolved [0:15];
    reg     switch_okay [0:15];
    reg     switch_taken [0:15];

    // script state
    reg [191:0] line;
    reg [7:0]   opcode;
    reg [23:0]  op_flags;
    reg [31:0]  op_a;
    reg [31:0]  op_b;
    reg [31:0]  op_c;
    reg [31:0]  op_d;
    integer     program_counter = 0;
    integer     reset_start = 0;
    integer     polls = 0;
    integer     notes = 0;

    // status outputs while reset acts, and in the first cycle after it; each domain's registers
    // answer from the first edge of their own clock that samples rst_n low
    reg     reset_sampled_low = 1'b1;
    reg     ctrl_reset_sampled = 1'b1;
    integer resets = 0;
    integer short_resets = 0;
    integer odd_resets = 0;
    integer busy_resets = 0;
    integer last_result_cycle = -NEVER;

    task automatic check_reset_outputs;
        begin
            if (pose_ready !== 1'b0 || tile_tready !== 1'b0 || res_valid !== 1'b0)
                fail($sformatf("core outputs not 0 in reset or the first cycle after it: pose_ready %b tile_tready %b res_valid %b",
                               pose_ready, tile_tready, res_valid));
        end
    endtask

    task automatic check_ctrl_reset_outputs;
        begin
            if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_bvalid !== 1'b0 || axil_arready !== 1'b0 ||
                axil_rvalid !== 1'b0)
                fail($sformatf("axi4-lite outputs not 0 in reset or the first cycle after it: awready %b wready %b bvalid %b arready %b rvalid %b",
                               axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid));
        end
    endtask

    // accesses in the first cycle after a reset; axi4-lite requests at the first ctrl_clk edge after it
    integer first_pose = 0;
    integer first_tile = 0;
    integer first_credit = 0;
    integer first_write = 0;
    integer first_read = 0;
    reg     first_ctrl_due = 1'b0;
    reg     first_wanted = 1'b0;

    task automatic first_cycle_core;
        begin
            first_pose = first_pose + (pose_valid ? 1 : 0);
            first_tile = first_tile + (tile_tvalid ? 1 : 0);
            first_credit = first_credit + (res_credit ? 1 : 0);
            if (first_wanted && !(pose_valid && tile_tvalid && res_credit))
                fail($sformatf("bench: pose_valid %b tile_tvalid %b res_credit %b in the first cycle after the reset, the script offers all three",
                               pose_valid, tile_tvalid, res_credit));
            first_ctrl_due = 1'b1;
        end
    endtask

    task automatic first_cycle_ctrl;
        begin
            first_write = first_write + ((axil_awvalid && axil_wvalid) ? 1 : 0);
            first_read = first_read + (axil_arvalid ? 1 : 0);
            if (first_wanted && !(axil_awvalid && axil_wvalid && axil_arvalid))
                fail($sformatf("bench: awvalid %b wvalid %b arvalid %b at the first ctrl_clk edge after the reset, the script offers a write and a read",
                               axil_awvalid, axil_wvalid, axil_arvalid));
            first_ctrl_due = 1'b0;
            first_wanted = 1'b0;
        end
    endtask

    // a reset meant to meet traffic on every port
    task automatic check_busy;
        reg results_busy;
        begin
            results_busy = (cycle - last_result_cycle < 64) && expect_next < expect_limit;
            busy_resets = busy_resets + 1;
            if (pose_next >= pose_end || tile_next >= tile_end || !write_active || !read_active || !results_busy)
                fail($sformatf("bench: the reset in cycle %0d finds ports idle: poses %0d tile beats %0d write %b read %b results %b",
                               cycle, pose_end - pose_next, tile_end - tile_next, write_active, read_active,
                               results_busy));
        end
    endtask

    // resets started at an offset from the cycle X in which a configuration write is taken
    localparam integer OFFSET_LOW = -4;
    localparam integer OFFSET_HIGH = 11;
    integer transfer_cycle = 0;
    integer transfer_offset = 0;
    integer transfer_count [OFFSET_LOW:OFFSET_HIGH];

    // clearing writes to MISS_COUNT (0) and DROP_COUNT (1) taken in cycle X, counted by the offset
    // of the increment they meet, and by the order of address and data
    localparam integer MEET_LOW = -4;
    localparam integer MEET_HIGH = 4;
    integer meet_count [0:1][MEET_LOW:MEET_HIGH];
    integer meet_orders [0:1][0:2];
    integer meet_bursts = 0;
    integer meet_burst_poses = 0;
    integer meet_burst_offset = 0;
    integer meet_group = -1;
    integer meet_result = -1;
    reg [15:0] meet_address = 16'd0;
    string  meet_text = "";

    function automatic string offset_text(input integer offset);
        if (offset == 0)
            offset_text = "X";
        else
            offset_text = $sformatf("X%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
    endfunction

    function automatic string order_text(input integer order);
        order_text = (order == 1) ? "address first" : (order == 2) ? "data first" : "address and data together";
    endfunction

    task automatic check_known_outputs;
        begin
            if ((^{pose_ready, tile_tready, res_valid, axil_awready, axil_wready, axil_bvalid, axil_arready,
                   axil_rvalid}) === 1'bx)
                fail("a ready or valid output is unknown after reset");
        end
    endtask

    function automatic integer config_overlap(input integer from_cycle, input integer to_cycle);
        integer k;
        begin
            config_overlap = 0;
            for (k = 0; k < CONFIG_SLOTS; k = k + 1)
                if (config_start[k] <= to_cycle && config_end[k] + 4 >= from_cycle)
                    config_overlap = 1;
        end
    endfunction

    task automatic check_result;
        reg [319:0] line;
        reg [127:0] data_old;
        reg [127:0] data_new;
        reg [15:0] tag;
        reg [7:0] flags;
        integer words;
        integer pose_index;
        integer group;
        integer issue;
        integer accepted;
        integer term_pose;
        integer term_credit;
        integer term_chain;
        integer term_enable;
        integer term_window;
        integer term_other;
        integer bound;
        integer latency;
        integer determined;
        integer switch_id;
        integer use_new;
        integer allow_old;
        integer allow_new;
        begin
            group = results_since_reset - 1;
            if (results_since_reset > credits_since_reset)
                fail($sformatf("result %0d since reset without a credit (%0d credits returned)",
                               results_since_reset, credits_since_reset));
            if (expect_next >= expect_limit || expect_next >= GROUP_DEPTH) begin
                fail($sformatf("unexpected result %s tag %s", result_text(res_data), tag_text(res_tag)));
            end else begin
                line = group_mem[expect_next];
                data_old = line[127:0];
                data_new = line[255:128];
                tag = line[271:256];
                words = line[279:272];
                pose_index = line[295:280];
                flags = line[303:296];
                issue = cycle - (2 * words - 2) - L_TOP;

                // data, with the old and new alternatives around a switching write
                use_new = 0;
                if (flags[1]) begin
                    switch_id = flags[7:4];
                    allow_old = 1;
                    allow_new = 0;
                    if (!switch_known[switch_id] || issue < switch_cycle[switch_id]) begin
                        allow_new = 0;
                    end else if (!switch_resolved[switch_id] || (switch_okay[switch_id] && issue == switch_cycle[switch_id])) begin
                        allow_new = 1;
                    end else if (switch_okay[switch_id]) begin
                        allow_new = 1;
                        allow_old = 0;
                    end
                    if (switch_taken[switch_id])
                        allow_old = 0;
                    use_new = (allow_new && (!allow_old || res_data === data_new)) ? 1 : 0;
                    if (use_new && data_new !== data_old) begin
                        switch_taken[switch_id] = 1'b1;
                        alternatives_new = alternatives_new + 1;
                    end
                end
                data_checked = data_checked + 1;
                if (res_tag !== tag)
                    fail($sformatf("group %0d: tag %s (0x%04h), expected %s (0x%04h)", expect_next,
                                   tag_text(res_tag), res_tag, tag_text(tag), tag));
                if (res_data !== (use_new ? data_new : data_old))
                    fail($sformatf("group %0d %s: got %s, expected %s%s", expect_next, tag_text(tag),
                                   result_text(res_data), result_text(use_new ? data_new : data_old),
                                   flags[1] ? $sformatf(" (alternative %s)", result_text(use_new ? data_old : data_new)) : ""));

                // dispatch schedule
                accepted = (pose_index < POSE_DEPTH) ? pose_acc[pose_index] : -1;
                if (accepted < 0)
                    fail($sformatf("group %0d %s: result before its pose %0d was accepted", expect_next,
                                   tag_text(tag), pose_index));
                term_pose = accepted + 6;
                term_credit = (group < CREDIT_DEPTH && group < credits_since_reset) ? credit_cycle_of[group] + 3 : NEVER;
                term_chain = have_previous ? previous_issue + 2 * previous_words : -NEVER;
                term_enable = (enable_pending && issue > enable_cycle) ? enable_cycle + 3 : -NEVER;
                term_window = -NEVER;
                determined = 1;
                if (refill_pending && issue > refill_cycle) begin
                    term_window = refill_cycle + 511;
                    if (!refill_idle) begin
                        determined = 0;
                        if (have_previous && previous_issue <= refill_cycle)
                            term_window = max2(term_window, previous_issue + 2 * previous_words - 2 + 27 + 509);
                    end
                end
                bound = max2(max2(term_pose, term_credit), max2(max2(term_chain, term_enable), term_window));
                if (have_previous && bound == term_chain)
                    chained = chained + 1;
                if (issue > disable_cycle + 2)
                    fail($sformatf("group %0d %s issued in cycle %0d, after ENABLE was cleared in cycle %0d",
                                   expect_next, tag_text(tag), issue, disable_cycle));
                if (config_overlap(bound - 4, issue))
                    determined = 0;
                latency = cycle - (bound + 2 * words - 2);
                if (determined) begin
                    schedule_exact = schedule_exact + 1;
                    if (latency != L_TOP)
                        fail($sformatf("group %0d %s: result in cycle %0d, the dispatch schedule gives %0d (issue %0d: pose %0d credit %0d previous %0d enable %0d window %0d, %0d words)",
                                       expect_next, tag_text(tag), cycle, bound + 2 * words - 2 + L_TOP, bound,
                                       term_pose, term_credit, term_chain, term_enable, term_window, words));
                    // groups held by credits or by a refill do not count for the latency
                    term_other = max2(max2(term_pose, term_chain), term_enable);
                    if (term_credit <= max2(term_other, term_window) && term_window <= max2(term_other, term_credit)) begin
                        latency_worst = max2(latency_worst, latency);
                        if (latency < latency_best)
                            latency_best = latency;
                    end
                end else begin
                    schedule_bounded = schedule_bounded + 1;
                    if (latency < L_TOP)
                        fail($sformatf("group %0d %s: result in cycle %0d, earlier than the dispatch schedule allows (%0d: pose %0d credit %0d previous %0d enable %0d window %0d)",
                                       expect_next, tag_text(tag), cycle, bound + 2 * words - 2 + L_TOP,
                                       term_pose, term_credit, term_chain, term_enable, term_window));
                end
                if (refill_pending && issue > refill_cycle) begin
                    if (refill_wants_figure) begin
                        if (term_window < max2(max2(term_pose, term_credit), max2(term_chain, term_enable)))
                            fail("the group after the measured refill is not held by the window");
                        refill_figure = max2(refill_figure,
                                             cycle - (latency_worst >= 0 ? latency_worst : L_TOP) - 2 * (words - 1) - refill_cycle);
                    end
                    refill_pending = 1'b0;
                end
                if (issue > enable_cycle)
                    enable_pending = 1'b0;
                if (flags[0] && sweep_marks < 4) begin
                    sweep_cycle[sweep_marks] = cycle;
                    sweep_marks = sweep_marks + 1;
                end
                previous_issue = issue;
                previous_words = words;
                have_previous = 1;
            end
            expect_next = expect_next + 1;
        end
    endtask

    // observer: every sample is taken at the core_clk edge that ends its cycle
    always @(posedge core_clk) begin : observe
        integer k;
        integer both_now;
        integer placed;
        if (cycle >= 1 && reset_sampled_low)
            check_reset_outputs();
        if (cycle >= 1 && ctrl_reset_sampled)
            check_ctrl_reset_outputs();
        if (cycle >= 1 && reset_sampled_low && rst_n)
            first_cycle_core();
        else if (cycle >= 1)
            check_known_outputs();
        if (first_ctrl_due && cycle % 2 == 0)
            first_cycle_ctrl();

        if (!rst_n) begin
            credit_owed = credit_depth;
            for (k = 0; k < 64; k = k + 1)
                credit_release[k] = -1;
            credits_since_reset = 0;
            results_since_reset = 0;
            stored_since_reset = 0;
            have_previous = 0;
            enable_pending = 1'b0;
            refill_pending = 1'b0;
            response_waiting = 1'b0;
            data_waiting = 1'b0;
        end else begin
            // axi4-lite, at ctrl_clk edges; a response is held until it is taken
            if (cycle % 2 == 0) begin
                both_now = 0;
                if (response_waiting && (axil_bvalid !== 1'b1 || axil_bresp !== response_held))
                    fail("bvalid or bresp changed before bready");
                if (data_waiting && (axil_rvalid !== 1'b1 || {axil_rresp, axil_rdata} !== data_held))
                    fail("rvalid, rresp or rdata changed before rready");
                response_waiting = (axil_bvalid === 1'b1 && !axil_bready);
                response_held = axil_bresp;
                data_waiting = (axil_rvalid === 1'b1 && !axil_rready);
                data_held = {axil_rresp, axil_rdata};
                if (axil_bvalid === 1'b1 && !(write_active && write_both))
                    fail("write response without an accepted write");
                if (axil_rvalid === 1'b1 && !(read_active && read_ar_done))
                    fail("read data without an accepted read address");
                if (write_active && write_both && axil_bvalid && axil_bready) begin
                    writes_checked = writes_checked + 1;
                    if (is_config(write_addr) && write_flags[1:0] == 2'd0)
                        config_granted = config_granted + 1;
                    if (is_config(write_addr) && write_flags[1:0] == 2'd2)
                        config_refused = config_refused + 1;
                    if (axi_wait_valid)
                        waited_handshakes = waited_handshakes + 1;
                    if (write_flags[1:0] != 2'd3 && axil_bresp !== write_flags[1:0])
                        fail($sformatf("write 0x%04h = 0x%08h strobe %b: response %0d, expected %0d",
                                       write_addr, write_data, write_strb, axil_bresp, write_flags[1:0]));
                    if (!write_flags[8] && !axi_random_mode && !axi_wait_valid && cycle != write_cycle + 2)
                        fail($sformatf("write 0x%04h: response %0d core cycles after the write, expected in the next ctrl_clk cycle",
                                       write_addr, cycle - write_cycle));
                    if (write_config_slot >= 0)
                        config_end[write_config_slot] = cycle;
                    if (write_flags[15:12] != 4'd0) begin
                        switch_resolved[write_flags[15:12]] = 1'b1;
                        switch_okay[write_flags[15:12]] = (axil_bresp == 2'b00);
                    end
                    if (write_addr == ADDR_CMD && write_data[0] && write_strb == 4'hf && axil_bresp == 2'b00) begin
                        refill_pending = 1'b1;
                        refill_cycle = write_cycle;
                        refill_idle = write_flags[6];
                        refill_wants_figure = write_flags[7];
                    end
                    if (write_addr == ADDR_CTRL && write_strb == 4'hf && axil_bresp == 2'b00) begin
                        if (write_data[0]) begin
                            enable_cycle = write_cycle;
                            enable_pending = 1'b1;
                            disable_cycle = NEVER;
                        end else begin
                            disable_cycle = write_cycle;
                        end
                    end
                    if (write_flags[1:0] == 2'd3) begin
                        if (axil_bresp == 2'b00)
                            either_okay = either_okay + 1;
                        else
                            either_refused = either_refused + 1;
                    end
                    write_active = 1'b0;
                end
                if (write_active && !write_aw_done && axil_awvalid && axil_awready) begin
                    write_aw_done = 1'b1;
                    both_now = 1;
                end
                if (write_active && !write_w_done && axil_wvalid && axil_wready) begin
                    write_w_done = 1'b1;
                    both_now = 1;
                end
                if (write_active && both_now && write_aw_done && write_w_done && !write_both) begin
                    write_both = 1'b1;
                    write_cycle = cycle;
                    if (write_flags[15:12] != 4'd0) begin
                        switch_known[write_flags[15:12]] = 1'b1;
                        switch_cycle[write_flags[15:12]] = cycle;
                    end
                    if (write_flags[6] && results_since_reset != stored_since_reset)
                        fail($sformatf("bench: refill marked idle with %0d results outstanding",
                                       stored_since_reset - results_since_reset));
                end
                if (read_active && read_ar_done && axil_rvalid && axil_rready) begin
                    read_value = axil_rdata;
                    if (axi_wait_valid)
                        waited_handshakes = waited_handshakes + 1;
                    if (!read_poll) begin
                        reads_checked = reads_checked + 1;
                        if (axil_rresp !== read_flags[1:0])
                            fail($sformatf("read 0x%04h: response %0d, expected %0d", read_addr, axil_rresp,
                                           read_flags[1:0]));
                        if (((axil_rdata ^ read_expect) & read_mask) !== 32'd0)
                            fail($sformatf("read 0x%04h: 0x%08h, expected 0x%08h under mask 0x%08h%s", read_addr,
                                           axil_rdata, read_expect, read_mask,
                                           (read_addr == meet_address) ? meet_text : ""));
                        if (read_addr == meet_address)
                            meet_text = "";
                    end
                    read_active = 1'b0;
                end
                if (read_active && !read_ar_done && axil_arvalid && axil_arready) begin
                    read_ar_done = 1'b1;
                end
            end

            // pose stream; some poses leave the queue with room and an awaited successor, so
            // pose_ready must stay 1 in the next cycle
            if (cycle == ready_after_cycle) begin
                ready_after_checked = ready_after_checked + 1;
                if (pose_ready !== 1'b1)
                    fail($sformatf("pose_ready %b in the cycle after pose %0d %s was accepted, expected 1",
                                   pose_ready, ready_after_pose, tag_text(pose_mem[ready_after_pose][207:192])));
            end
            if (pose_offered && pose_valid && pose_ready === 1'b1 && pose_current < pose_end) begin
                pose_offered = 1'b0;
                pose_acc[pose_current] = cycle;
                pose_last_accept = cycle;
                if (pose_mem[pose_current][232]) begin
                    ready_after_cycle = cycle + 1;
                    ready_after_pose = pose_current;
                end
                if (pose_mem[pose_current][223:208] < 16'hfffe)
                    stored_since_reset = stored_since_reset + 1;
                pose_next = pose_current + 1;
                pose_accepted = pose_accepted + 1;
            end

            // tile stream
            if (tile_offered && tile_tvalid && tile_current < tile_end) begin
                if (tile_tready === 1'b1) begin
                    tile_offered = 1'b0;
                    if (tile_current < 1024)
                        tile_acc[tile_current] = cycle;
                    tile_next = tile_current + 1;
                    tile_beats_total = tile_beats_total + 1;
                end else begin
                    tile_stalls = tile_stalls + 1;
                end
            end

            // credits and results
            if (res_credit) begin
                if (credits_since_reset < CREDIT_DEPTH)
                    credit_cycle_of[credits_since_reset] = cycle;
                credits_since_reset = credits_since_reset + 1;
                credits_total = credits_total + 1;
                credit_owed = credit_owed - 1;
            end
            if (res_valid === 1'b1) begin
                last_result_cycle = cycle;
                results_since_reset = results_since_reset + 1;
                if (expect_next == meet_group)
                    meet_result = cycle;
                check_result();
                placed = 0;
                for (k = 0; k < 64; k = k + 1)
                    if (!placed && credit_release[k] < 0) begin
                        credit_release[k] = cycle + ((credit_mode == 1) ? 1 + credit_random[13:8] % credit_delay : credit_delay);
                        placed = 1;
                    end
                if (!placed)
                    fail("more results than the receiver has entries");
            end
            for (k = 0; k < 64; k = k + 1)
                if (credit_release[k] >= 0 && credit_release[k] <= cycle) begin
                    credit_release[k] = -1;
                    credit_owed = credit_owed + 1;
                end
        end

        // pass-through
        if (cycle >= 8) begin
            for (k = 0; k < 6; k = k + 1)
                if (traj_out !== traj_history[(cycle - k) % 8])
                    traj_match[k] = 1'b0;
            if (traj_out !== traj_history[(cycle - 2) % 8])
                fail($sformatf("traj_out differs from traj_in two cycles before in bits %h",
                               traj_out ^ traj_history[(cycle - 2) % 8]));
            if (cycle >= 9) begin
                traj_rise = traj_rise | (~traj_previous & traj_out);
                traj_fall = traj_fall | (traj_previous & ~traj_out);
            end
            traj_previous = traj_out;
            traj_checked = traj_checked + 1;
        end

        if (cycle > watchdog_cycles && !finished) begin
            if (expect_next < expect_limit && expect_next < GROUP_DEPTH)
                $display("MISMATCH waiting for group %0d %s, whose pose (entry %0d) was accepted in cycle %0d",
                         expect_next, tag_text(group_mem[expect_next][271:256]), group_mem[expect_next][295:280],
                         pose_acc[group_mem[expect_next][295:280]]);
            fail($sformatf("watchdog: run still going after %0d cycles, at script line %0d, %0d of %0d results, poses accepted up to entry %0d of %0d, tile beat %0d of %0d",
                           watchdog_cycles, program_counter, expect_next, expect_limit, pose_next, pose_end, tile_next,
                           tile_end));
            finish_run();
        end
        reset_sampled_low = !rst_n;
        if (cycle % 2 == 0)
            ctrl_reset_sampled = !rst_n;
    end

    task automatic step;
        begin
            @(posedge core_clk);
            #(step_ns);
        end
    endtask

    task automatic wait_axi_write;
        begin
            while (write_active)
                step();
        end
    endtask

    task automatic wait_axi_read;
        begin
            while (read_active)
                step();
        end
    endtask

    function automatic integer is_config(input [15:0] addr);
        is_config = (addr == 16'h0014 || addr == 16'h0020 || (addr >= 16'h0040 && addr <= 16'h007c) ||
                     addr == 16'h00a0) ? 1 : 0;
    endfunction

    task automatic post_write(input [15:0] addr, input [31:0] data, input [3:0] strb, input [23:0] flags);
        begin
            wait_axi_write();
            write_addr = addr;
            write_data = data;
            write_strb = strb;
            write_flags = flags;
            write_aw_done = 1'b0;
            write_w_done = 1'b0;
            write_both = 1'b0;
            write_aw_delay = 0;
            write_w_delay = 0;
            if (axi_random_mode) begin
                axi_random = next_random(axi_random);
                if (axi_random[1:0] == 2'd1)
                    write_aw_delay = axi_random[4:2];
                else if (axi_random[1:0] == 2'd2)
                    write_w_delay = axi_random[4:2];
            end
            write_post_cycle = cycle;
            write_config_slot = -1;
            if (is_config(addr) || addr == ADDR_CMD || (addr == ADDR_CTRL && !data[0])) begin
                write_config_slot = config_next;
                config_start[config_next] = cycle;
                config_end[config_next] = NEVER;
                config_next = (config_next + 1) % CONFIG_SLOTS;
            end
            if (is_config(addr) || addr == ADDR_CMD)
                write_flags[8] = 1'b1;
            if (flags[15:12] != 4'd0) begin
                switch_known[flags[15:12]] = 1'b0;
                switch_resolved[flags[15:12]] = 1'b0;
                switch_taken[flags[15:12]] = 1'b0;
            end
            write_active = 1'b1;
        end
    endtask

    task automatic post_read(input [15:0] addr, input [31:0] expect_value, input [31:0] mask, input [23:0] flags,
                             input poll);
        begin
            wait_axi_read();
            read_addr = addr;
            read_expect = expect_value;
            read_mask = mask;
            read_flags = flags;
            read_ar_done = 1'b0;
            read_poll = poll;
            read_ar_delay = 0;
            if (axi_random_mode) begin
                axi_random = next_random(axi_random);
                read_ar_delay = axi_random[2:0];
            end
            read_active = 1'b1;
        end
    endtask

    task automatic abort_sources;
        begin
            pose_end = pose_next;
            pose_offered = 1'b0;
            pose_stall_left = 0;
            tile_end = tile_next;
            tile_offered = 1'b0;
            tile_stall_left = 0;
            // a configuration write cut by the reset has no effect after it
            if (write_active && write_config_slot >= 0 && config_end[write_config_slot] == NEVER)
                config_end[write_config_slot] = cycle;
            write_active = 1'b0;
            read_active = 1'b0;
        end
    endtask

    function automatic string meet_summary(input integer counter);
        integer k;
        begin
            meet_summary = "";
            for (k = MEET_LOW; k <= MEET_HIGH; k = k + 1)
                if (meet_count[counter][k] > 0) begin
                    if (meet_summary != "")
                        meet_summary = {meet_summary, ", "};
                    meet_summary = {meet_summary, $sformatf("%s %0d times", offset_text(k), meet_count[counter][k])};
                end
        end
    endfunction

    task automatic finish_run;
        integer thru;
        integer k;
        begin
            finished = 1'b1;
            thru = -1;
            for (k = 5; k >= 0; k = k - 1)
                if (traj_match[k])
                    thru = k;
            $display("CHECKED results: %0d compared in order (data and tag), %0d after a switching write used the new contents",
                     data_checked, alternatives_new);
            $display("CHECKED schedule: %0d groups cycle-exact against the dispatch schedule (%0d right after the previous group), %0d against its lower bound",
                     schedule_exact, chained, schedule_bounded);
            if (either_okay + either_refused > 0)
                $display("CHECKED writes that meet a group issue: %0d granted and %0d refused, results checked against the matching contents",
                         either_okay, either_refused);
            $display("CHECKED %0d resets, %0d of them 4 cycles long and %0d starting in a cycle that ends without a ctrl_clk edge: pose_ready, tile_tready and res_valid 0 from the first core_clk edge in reset, axi4-lite ready and valid 0 from the first ctrl_clk edge in reset, both through the first cycle after it",
                     resets, short_resets, odd_resets);
            if (first_pose + first_tile + first_credit + first_write + first_read > 0)
                $display("CHECKED offered in the first cycle after a reset and taken later: %0d poses, %0d tile beats, %0d credits, %0d axi4-lite writes and %0d reads",
                         first_pose, first_tile, first_credit, first_write, first_read);
            if (busy_resets > 0)
                $display("CHECKED %0d resets in mid-traffic on every port: poses, tile beats, an axi4-lite write and read, results and credits",
                         busy_resets);
            for (k = OFFSET_LOW; k <= OFFSET_HIGH; k = k + 1)
                if (transfer_count[k] > 0)
                    $display("CHECKED %0d resets starting in cycle X%s%0d of a configuration write taken in cycle X, then reset values and the next access",
                             transfer_count[k], k < 0 ? "-" : "+", k < 0 ? -k : k);
            if (meet_orders[0][0] + meet_orders[0][1] + meet_orders[0][2] > 0)
                $display("CHECKED MISS_COUNT cleared by a write taken in cycle X with a group's misses added in cycle %s (%0d with address and data together, %0d address first, %0d data first), count read back after each against the model",
                         meet_summary(0), meet_orders[0][0], meet_orders[0][1], meet_orders[0][2]);
            if (meet_orders[1][0] + meet_orders[1][1] + meet_orders[1][2] > 0)
                $display("CHECKED DROP_COUNT cleared by a write taken in cycle X with a dropped pose counted in cycle %s (%0d with address and data together, %0d address first, %0d data first), count read back after each against the model",
                         meet_summary(1), meet_orders[1][0], meet_orders[1][1], meet_orders[1][2]);
            if (meet_bursts > 0)
                $display("CHECKED DROP_COUNT cleared by a write taken in cycle X amid %0d bursts of %0d dropped poses counted in each cycle from %s to %s, count read back after each against the model",
                         meet_bursts, meet_burst_poses, offset_text(meet_burst_offset),
                         offset_text(meet_burst_offset + meet_burst_poses - 1));
            $display("CHECKED credits: %0d returned, no result without a credit", credits_total);
            $display("CHECKED axi4-lite: %0d write responses, %0d reads (data and response), %0d status polls",
                     writes_checked, reads_checked, polls);
            if (config_refused > 0)
                $display("CHECKED configuration writes: %0d expected SLVERR and %0d expected OKAY, as the model decides them",
                         config_refused, config_granted);
            if (waited_handshakes > 0)
                $display("CHECKED axi4-lite: %0d responses taken by a master that raises bready and rready only after bvalid and rvalid",
                         waited_handshakes);
            $display("CHECKED streams: %0d poses accepted, %0d tile beats accepted, %0d pose_ready and %0d tile_tready probes",
                     pose_accepted, tile_beats_total, pose_probes, tile_probes);
            if (ready_after_checked > 0)
                $display("CHECKED pose_ready: 1 in the cycle after %0d poses that leave the queue with room and an awaited successor",
                         ready_after_checked);
            $display("CHECKED traj_out: %0d cycles against traj_in two cycles before, every bit rising %0s and falling %0s",
                     traj_checked, (&traj_rise) ? "yes" : "no", (&traj_fall) ? "yes" : "no");
            if (latency_worst >= 0)
                $display("FIGURE result_latency %0d", latency_worst);
            if (refill_figure >= 0)
                $display("FIGURE refill_cycles %0d", refill_figure);
            if (sweep_marks >= 2)
                $display("FIGURE sweep_cycles %0d", sweep_cycle[1] - sweep_cycle[0]);
            $display("FIGURE thru_latency %0d", thru);
            if (thru != 2)
                fail($sformatf("pass-through latency %0d, expected 2", thru));
            if (traj_checked >= 256 && !((&traj_rise) && (&traj_fall)))
                fail($sformatf("traj_out bits that never rose %h or never fell %h", ~traj_rise, ~traj_fall));
            if (latency_worst > 34)
                fail($sformatf("result latency %0d above 34", latency_worst));
            if (latency_worst >= 0 && latency_best != L_TOP)
                fail($sformatf("result latency %0d, the specification gives %0d", latency_best, L_TOP));
            if (refill_figures_wanted > 0 && refill_figure < 0)
                fail("no refill was measured");
            if (refill_figure > 512)
                fail($sformatf("refill takes %0d cycles, above 512", refill_figure));
            if (sweep_marks >= 2 && sweep_cycle[1] - sweep_cycle[0] > 8192)
                fail($sformatf("sweep takes %0d cycles, above 8192", sweep_cycle[1] - sweep_cycle[0]));
            if (errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL: %0d checks failed in run %s", errors, test_name);
                $error("gsdf_top_tb: %0d checks failed", errors);
            end
            $finish;
        end
    endtask

    task automatic meet_clear(input [15:0] addr, input [31:0] data, input integer first, input integer delta,
                              input integer offset, input integer poses, input integer order);
        integer counter;
        integer lead;
        integer write_at;
        integer accept_at;
        integer post_at;
        integer k;
        reg     posted;
        reg     released;
        begin
            counter = (addr == ADDR_MISS_COUNT) ? 0 : 1;
            if (axi_random_mode || axi_wait_valid)
                fail("bench: a clearing write placed on a cycle needs the plain axi4-lite master");
            if (counter == 1 && offset != 1 - delta)
                fail($sformatf("bench: a dropped pose accepted in cycle %s is counted in cycle %s, not %s",
                               offset_text(-delta), offset_text(1 - delta), offset_text(offset)));

            // place the write's cycle X on a ctrl_clk edge, after the post and the first pose
            lead = (order != 0) ? 2 : 0;
            write_at = cycle + 6 + lead + max2(delta, 0);
            write_at = write_at + write_at % 2;
            accept_at = write_at - delta;
            post_at = write_at - 2 - lead;
            meet_group = (counter == 0) ? pose_mem[first][223:208] : -1;
            meet_result = -1;
            posted = 1'b0;
            released = 1'b0;
            while (!(posted && released)) begin
                if (cycle == post_at) begin
                    post_write(addr, data, 4'hf, 24'd0);
                    if (order == 1)
                        write_w_delay = 1;
                    if (order == 2)
                        write_aw_delay = 1;
                    posted = 1'b1;
                end
                if (cycle == accept_at) begin
                    pose_gap = 5'd0;
                    pose_probe = 1'b0;
                    pose_stall_left = 0;
                    pose_next = first;
                    pose_current = first;
                    pose_offered = 1'b0;
                    pose_end = first + poses;
                    released = 1'b1;
                end
                if (!(posted && released))
                    step();
            end

            // wait for the increments and the response
            while (cycle < max2(write_at, accept_at + poses) + 4 || write_active || pose_next < pose_end ||
                   (counter == 0 && expect_next <= meet_group))
                step();
            if (!(write_both && write_cycle == write_at))
                fail($sformatf("bench: the clearing write 0x%04h was not taken in cycle %0d", addr, write_at));
            for (k = 0; k < poses; k = k + 1)
                if (pose_acc[first + k] != accept_at + k)
                    fail($sformatf("bench: pose %0d accepted in cycle %0d, the clearing write needs it in cycle %0d",
                                   first + k, pose_acc[first + k], accept_at + k));
            if (counter == 0 && meet_result - 1 != write_at + offset)
                fail($sformatf("bench: group %0d's misses added in cycle %s, expected %s", meet_group,
                               offset_text(meet_result - 1 - write_at), offset_text(offset)));
            meet_address = addr;
            meet_text = $sformatf(" after a clearing write taken in cycle X = %0d, %s, with the first increment in cycle %s",
                                  write_at, order_text(order), offset_text(offset));
            meet_group = -1;
            if (poses == 1 && offset >= MEET_LOW && offset <= MEET_HIGH) begin
                meet_count[counter][offset] = meet_count[counter][offset] + 1;
                meet_orders[counter][order] = meet_orders[counter][order] + 1;
            end else begin
                meet_bursts = meet_bursts + 1;
                meet_burst_poses = poses;
                meet_burst_offset = offset;
            end
        end
    endtask

    initial begin : script
        integer k;
        reg [3:0] id;
        reg [63:0] seed;
        for (k = 0; k < POSE_DEPTH; k = k + 1)
            pose_acc[k] = -1;
        for (k = 0; k < CONFIG_SLOTS; k = k + 1) begin
            config_start[k] = NEVER;
            config_end[k] = NEVER;
        end
        for (k = 0; k < 16; k = k + 1) begin
            switch_known[k] = 1'b0;
            switch_cycle[k] = 0;
            switch_resolved[k] = 1'b0;
            switch_okay[k] = 1'b0;
            switch_taken[k] = 1'b0;
        end
        for (k = 0; k < 64; k = k + 1)
            credit_release[k] = -1;
        for (k = 0; k < 8; k = k + 1)
            traj_history[k] = 288'd0;
        for (k = 0; k < 4; k = k + 1)
            sweep_cycle[k] = 0;
        for (k = OFFSET_LOW; k <= OFFSET_HIGH; k = k + 1)
            transfer_count[k] = 0;
        for (k = MEET_LOW; k <= MEET_HIGH; k = k + 1) begin
            meet_count[0][k] = 0;
            meet_count[1][k] = 0;
        end
        for (k = 0; k < 3; k = k + 1) begin
            meet_orders[0][k] = 0;
            meet_orders[1][k] = 0;
        end
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if ($value$plusargs("seed=%d", seed)) begin
            pose_random = pose_random ^ (seed * 64'h9e3779b97f4a7c15);
            tile_random = tile_random ^ (seed * 64'hc2b2ae3d27d4eb4f);
            axi_random = axi_random ^ (seed * 64'h165667b19e3779f9);
            credit_random = credit_random ^ (seed * 64'h27d4eb2f165667c5);
        end
        case_prefix = {"tests/cases/top_", test_name};
        $readmemh({case_prefix, "_script.hex"}, script_mem);
        $readmemh({case_prefix, "_poses.hex"}, pose_mem);
        $readmemh({case_prefix, "_groups.hex"}, group_mem);
        $readmemh("tests/cases/top_tiles.hex", tile_mem);
        $display("run %s, core_clk %0.3f ns, ctrl_clk %0.3f ns", test_name, period_ns, 2.0 * period_ns);

        line = script_mem[0];
        if (line[191:184] !== OP_HEADER) begin
            fail($sformatf("no script for run %s", test_name));
            finish_run();
        end
        watchdog_cycles = line[159:128];
        expect_limit = line[127:96];
        step();
        for (program_counter = 1; program_counter < SCRIPT_DEPTH && !finished; program_counter = program_counter + 1) begin
            line = script_mem[program_counter];
            opcode = line[191:184];
            op_flags = line[183:160];
            op_a = line[159:128];
            op_b = line[127:96];
            op_c = line[95:64];
            op_d = line[63:32];
            if ((^line) === 1'bx) begin
                fail($sformatf("script line %0d unreadable", program_counter));
                finish_run();
            end
            case (opcode)
                OP_RESET: begin
                    // flags: 0 hold until OP_RELEASE, 1 start in a cycle of parity d, 2 start c cycles after the
                    // cycle X in which the last write is taken, 3 every port busy; by default the reset ends in an
                    // even cycle
                    if (op_flags[2]) begin
                        transfer_cycle = write_post_cycle + 2 - write_post_cycle % 2;
                        transfer_offset = op_c;
                        if (cycle > transfer_cycle + transfer_offset || transfer_offset < OFFSET_LOW ||
                            transfer_offset > OFFSET_HIGH) begin
                            fail($sformatf("bench: cannot start a reset in cycle X%0d, X = %0d, now %0d", transfer_offset,
                                           transfer_cycle, cycle));
                        end else begin
                            while (cycle < transfer_cycle + transfer_offset)
                                step();
                            if ((transfer_offset > 0) != (write_both && write_cycle == transfer_cycle))
                                fail($sformatf("bench: the write before the reset was not taken in cycle %0d",
                                               transfer_cycle));
                            else
                                transfer_count[transfer_offset] = transfer_count[transfer_offset] + 1;
                        end
                    end else if (op_flags[1]) begin
                        while (cycle % 2 != op_d[0])
                            step();
                    end else begin
                        while ((cycle + op_a) % 2 != 0)
                            step();
                    end
                    if (op_flags[3])
                        check_busy();
                    resets = resets + 1;
                    short_resets = short_resets + (op_a == 4 ? 1 : 0);
                    odd_resets = odd_resets + cycle % 2;
                    rst_n = 1'b0;
                    reset_start = cycle;
                    abort_sources();
                    expect_next = op_b;
                    if (!op_flags[0]) begin
                        while (cycle < reset_start + op_a)
                            step();
                        rst_n = 1'b1;
                    end
                end
                OP_RELEASE: begin
                    // flags: 1 release in a cycle of either parity; 2 every port offers in the first cycle after it
                    while (cycle < reset_start + op_a || (!op_flags[1] && cycle % 2 != 0))
                        step();
                    rst_n = 1'b1;
                    first_wanted = op_flags[2];
                end
                OP_WRITE: begin
                    // flag bit 9: post in an even cycle, so that the write is taken at the ctrl_clk edge two cycles later
                    wait_axi_write();
                    if (op_flags[9])
                        while (cycle % 2 != 0)
                            step();
                    post_write(op_a[15:0], op_b, op_c[3:0], op_flags);
                    if (op_flags[7])
                        refill_figures_wanted = refill_figures_wanted + 1;
                    if (!op_flags[2])
                        wait_axi_write();
                end
                OP_READ: begin
                    post_read(op_a[15:0], op_b, op_c, op_flags, 1'b0);
                    if (!op_flags[2])
                        wait_axi_read();
                end
                OP_POLL: begin
                    k = 0;
                    post_read(op_a[15:0], op_b, op_c, op_flags, 1'b1);
                    wait_axi_read();
                    polls = polls + 1;
                    while (((read_value ^ op_b) & op_c) != 32'd0 && k < op_d) begin
                        k = k + 1;
                        post_read(op_a[15:0], op_b, op_c, op_flags, 1'b1);
                        wait_axi_read();
                    end
                    if (((read_value ^ op_b) & op_c) != 32'd0)
                        fail($sformatf("register 0x%04h reads 0x%08h after %0d reads, expected 0x%08h under mask 0x%08h",
                                       op_a[15:0], read_value, k + 1, op_b, op_c));
                end
                OP_WAIT_AXI: begin
                    wait_axi_write();
                    wait_axi_read();
                end
                OP_FILL: begin
                    while (tile_next < tile_end)
                        step();
                    tile_image = op_a;
                    tile_slot = op_b[0];
                    tile_last_beat = op_d;
                    tile_gap = op_flags[4:0];
                    tile_probe = op_flags[5];
                    tile_stalls = 0;
                    for (k = 0; k < 1024; k = k + 1)
                        tile_acc[k] = NEVER;
                    tile_next = 0;
                    tile_current = 0;
                    tile_offered = 1'b0;
                    tile_end = op_c;
                end
                OP_WAIT_FILL: begin
                    while (tile_next < tile_end)
                        step();
                end
                OP_POSES: begin
                    if (op_a != pose_end)
                        while (pose_next < pose_end)
                            step();
                    pose_gap = op_flags[4:0];
                    pose_probe = op_flags[5];
                    if (op_a != pose_end) begin
                        pose_next = op_a;
                        pose_current = op_a;
                        pose_offered = 1'b0;
                    end
                    pose_end = op_a + op_b;
                end
                OP_WAIT_POSES: begin
                    while (pose_next < pose_end)
                        step();
                end
                OP_WAIT_RESULTS: begin
                    // b, when not 0, is a limit in cycles: results still missing then are a failure,
                    // and the script goes on
                    k = cycle + op_b;
                    while (expect_next < op_a && (op_b == 0 || cycle < k))
                        step();
                    if (expect_next < op_a) begin
                        k = pose_acc[group_mem[expect_next][295:280]];
                        fail($sformatf("results stop at group %0d of %0d, %0d cycles after the wait began: group %0d %s is missing, its pose (entry %0d) %s; the last result was in cycle %0d",
                                       expect_next, op_a, op_b, expect_next, tag_text(group_mem[expect_next][271:256]),
                                       group_mem[expect_next][295:280],
                                       (k < 0) ? "not accepted" : $sformatf("accepted in cycle %0d", k), last_result_cycle));
                    end
                end
                OP_WAIT_CYCLES: begin
                    k = cycle + op_a;
                    while (cycle < k)
                        step();
                end
                OP_CREDITS: begin
                    credit_depth = op_a;
                    credit_mode = op_b;
                    credit_delay = (op_c == 0) ? 1 : op_c;
                    credit_stall = op_flags[0];
                end
                OP_WAIT_BEATS: begin
                    while (tile_next < op_a)
                        step();
                end
                OP_WAIT_ACCEPTED: begin
                    while (pose_acc[op_a] < 0)
                        step();
                end
                OP_CHECK_FILL: begin
                    if (op_a == 0) begin
                        if (tile_stalls != 0)
                            fail($sformatf("fill into the free slot stalled %0d cycles, expected full rate",
                                           tile_stalls));
                    end else begin
                        id = op_b[3:0];
                        while (!switch_known[id] || cycle <= switch_cycle[id] + op_c)
                            step();
                        k = 0;
                        while (k < 1024 && tile_acc[k] <= switch_cycle[id] + op_c)
                            k = k + 1;
                        if (k > op_d)
                            fail($sformatf("fill into the locked slot: %0d beats accepted by cycle %0d, at most %0d allowed",
                                           k, switch_cycle[id] + op_c, op_d));
                    end
                end
                OP_AXI_MODE: begin
                    axi_random_mode = op_a[0];
                    axi_wait_valid = op_a[1];
                end
                OP_CUT: begin
                    if (expect_next > op_a)
                        fail($sformatf("%0d results after ENABLE was cleared, at most %0d expected", expect_next - op_b,
                                       op_a - op_b));
                    expect_next = op_a;
                end
                OP_MEET: begin
                    // a write of b to counter a taken in cycle X, pose c accepted in cycle X - d and its
                    // followers in the next cycles; flags: [7:0] first increment's cycle as an offset from X,
                    // [11:8] pose count, [13:12] 1 address first, 2 data first
                    wait_axi_write();
                    wait_axi_read();
                    while (pose_next < pose_end)
                        step();
                    meet_clear(op_a[15:0], op_b, op_c, op_d, $signed(op_flags[7:0]), op_flags[11:8],
                               op_flags[13:12]);
                end
                OP_NOTE: begin
                    notes = notes + 1;
                    $display("step %0d: %0s", notes, line[159:0]);
                end
                OP_END: begin
                    while (expect_next < op_a)
                        step();
                    k = cycle + 64;
                    while (cycle < k)
                        step();
                    wait_axi_write();
                    wait_axi_read();
                    if (expect_next != op_a)
                        fail($sformatf("%0d results received in the last reset period, expected %0d",
                                       expect_next - op_b, op_a - op_b));
                    finish_run();
                end
                default: begin
                    fail($sformatf("script line %0d: unknown operation %0h", program_counter, opcode));
                    finish_run();
                end
            endcase
        end
    end

endmodule
