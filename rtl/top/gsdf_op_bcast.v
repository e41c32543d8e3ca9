module gsdf_op_bcast (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_mode,
    input  wire         pose_take,
    input  wire [207:0] pose_word,
    input  wire         word_read,
    input  wire         word_last,
    input  wire [255:0] sphere_word,
    output reg          west_valid,
    output reg          west_last,
    output wire [191:0] west_pose,
    output wire [15:0]  west_tag,
    output wire [127:0] west_sphere,
    output reg          east_valid,
    output reg          east_last,
    output wire [191:0] east_pose,
    output wire [15:0]  east_tag,
    output wire [127:0] east_sphere
);

    // sphere-table read in cycle R, data in R+1
    reg read_data_valid;
    reg read_data_last;

    always @(posedge core_clk)
        if (!rst_n) begin
            read_data_valid <= 1'b0;
            read_data_last <= 1'b0;
        end else begin
            read_data_valid <= word_read;
            read_data_last <= word_read & word_last;
        end

    // operand assembly register, near dispatch
    reg         root_valid;
    reg         root_last;
    reg [207:0] root_pose;
    reg [255:0] root_sphere;
    wire        pose_clk;
    wire        sphere_clk;

    always @(posedge core_clk)
        if (!rst_n) begin
            root_valid <= 1'b0;
            root_last <= 1'b0;
        end else begin
            root_valid <= read_data_valid;
            root_last <= read_data_last;
        end

    // the pose is held for the whole group
    gsdf_icg u_pose_gate (
        .clk         (core_clk),
        .enable      (pose_take),
        .test_enable (scan_mode),
        .clk_gated   (pose_clk)
    );

    always @(posedge pose_clk)
        root_pose <= pose_word;

    gsdf_icg u_sphere_gate (
        .clk         (core_clk),
        .enable      (read_data_valid),
        .test_enable (scan_mode),
        .clk_gated   (sphere_clk)
    );

    always @(posedge sphere_clk)
        root_sphere <= sphere_word;

    // stations, west for partitions 0-1, east for 2-3
    always @(posedge core_clk)
        if (!rst_n) begin
            west_valid <= 1'b0;
            west_last <= 1'b0;
            east_valid <= 1'b0;
            east_last <= 1'b0;
        end else begin
            west_valid <= root_valid;
            west_last <= root_last;
            east_valid <= root_valid;
            east_last <= root_last;
        end

    gsdf_station #(.WIDTH(336)) u_station_west (
        .clk (core_clk),
        .d   ({root_pose, root_sphere[127:0]}),
        .q   ({west_tag, west_pose, west_sphere})
    );

    gsdf_station #(.WIDTH(336)) u_station_east (
        .clk (core_clk),
        .d   ({root_pose, root_sphere[255:128]}),
        .q   ({east_tag, east_pose, east_sphere})
    );

endmodule
