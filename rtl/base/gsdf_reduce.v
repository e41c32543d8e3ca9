module gsdf_reduce (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         miss_clear,
    input  wire         part0_valid,
    input  wire [127:0] part0_data,
    input  wire [15:0]  part0_tag,
    input  wire [6:0]   part0_miss,
    input  wire [127:0] part1_data,
    input  wire [6:0]   part1_miss,
    input  wire [127:0] part2_data,
    input  wire [6:0]   part2_miss,
    input  wire [127:0] part3_data,
    input  wire [6:0]   part3_miss,
    output reg          sum_valid,
    output reg  [15:0]  sum_tag,
    output reg  [32:0]  sum_cost,
    output reg  [32:0]  sum_gx,
    output reg  [32:0]  sum_gy,
    output reg  [32:0]  sum_gz,
    output reg  [31:0]  miss_count
);

    // result stations, west for partitions 0-1, east for 2-3
    reg          station_valid;
    wire [15:0]  station_tag;
    wire [127:0] station_data0;
    wire [127:0] station_data1;
    wire [127:0] station_data2;
    wire [127:0] station_data3;
    wire [6:0]   station_miss0;
    wire [6:0]   station_miss1;
    wire [6:0]   station_miss2;
    wire [6:0]   station_miss3;

    always @(posedge core_clk)
        if (!rst_n)
            station_valid <= 1'b0;
        else
            station_valid <= part0_valid;

    gsdf_station #(.WIDTH(286)) u_station_west (
        .clk (core_clk),
        .d   ({part0_tag, part1_miss, part0_miss, part1_data, part0_data}),
        .q   ({station_tag, station_miss1, station_miss0, station_data1, station_data0})
    );

    gsdf_station #(.WIDTH(270)) u_station_east (
        .clk (core_clk),
        .d   ({part3_miss, part2_miss, part3_data, part2_data}),
        .q   ({station_miss3, station_miss2, station_data3, station_data2})
    );

    // first level, exact in 32 bits
    reg        level_valid;
    reg [15:0] level_tag;
    reg [31:0] west_cost;
    reg [31:0] west_gx;
    reg [31:0] west_gy;
    reg [31:0] west_gz;
    reg [7:0]  west_miss;
    reg [31:0] east_cost;
    reg [31:0] east_gx;
    reg [31:0] east_gy;
    reg [31:0] east_gz;
    reg [7:0]  east_miss;

    always @(posedge core_clk)
        if (!rst_n)
            level_valid <= 1'b0;
        else
            level_valid <= station_valid;

    always @(posedge core_clk) begin
        level_tag <= station_tag;
        west_cost <= station_data0[31:0] + station_data1[31:0];
        west_gx <= station_data0[63:32] + station_data1[63:32];
        west_gy <= station_data0[95:64] + station_data1[95:64];
        west_gz <= station_data0[127:96] + station_data1[127:96];
        west_miss <= {1'b0, station_miss0} + {1'b0, station_miss1};
        east_cost <= station_data2[31:0] + station_data3[31:0];
        east_gx <= station_data2[63:32] + station_data3[63:32];
        east_gy <= station_data2[95:64] + station_data3[95:64];
        east_gz <= station_data2[127:96] + station_data3[127:96];
        east_miss <= {1'b0, station_miss2} + {1'b0, station_miss3};
    end

    // second level, exact in 33 bits; res_out saturates
    reg [8:0] sum_miss;

    always @(posedge core_clk)
        if (!rst_n)
            sum_valid <= 1'b0;
        else
            sum_valid <= level_valid;

    always @(posedge core_clk) begin
        sum_tag <= level_tag;
        sum_cost <= {1'b0, west_cost} + {1'b0, east_cost};
        sum_gx <= {west_gx[31], west_gx} + {east_gx[31], east_gx};
        sum_gy <= {west_gy[31], west_gy} + {east_gy[31], east_gy};
        sum_gz <= {west_gz[31], west_gz} + {east_gz[31], east_gz};
        sum_miss <= {1'b0, west_miss} + {1'b0, east_miss};
    end

    // miss counter, saturating; the clearing write replaces the count
    reg         clear_seen;
    wire        clear_now = miss_clear & ~clear_seen;
    wire [31:0] miss_base = clear_now ? 32'd0 : miss_count;
    wire [32:0] miss_total = {1'b0, miss_base} + {24'd0, sum_valid ? sum_miss : 9'd0};

    always @(posedge core_clk)
        if (!rst_n) begin
            clear_seen <= 1'b0;
            miss_count <= 32'd0;
        end else begin
            clear_seen <= miss_clear;
            miss_count <= miss_total[32] ? 32'hFFFF_FFFF : miss_total[31:0];
        end

endmodule
