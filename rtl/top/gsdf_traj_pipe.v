module gsdf_traj_pipe (
    input  wire         core_clk,
    input  wire [287:0] traj_in,
    output wire [287:0] traj_out
);

    wire [287:0] traj_third;

    // one station a third of the way across, one at two thirds
    gsdf_station #(.WIDTH(288)) u_station_west (
        .clk (core_clk),
        .d   (traj_in),
        .q   (traj_third)
    );

    gsdf_station #(.WIDTH(288)) u_station_east (
        .clk (core_clk),
        .d   (traj_third),
        .q   (traj_out)
    );

endmodule
