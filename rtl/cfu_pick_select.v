// Network pick select

module cfu_pick_select #(
    parameter LEVEL        = 1,
    parameter WINDOW_DEPTH = 1,
    parameter FIRST_NET    = (LEVEL > 0) ? LEVEL - 1 : 0,
    parameter LAST_NET     = (LEVEL + WINDOW_DEPTH > 4) ? 3 : LEVEL + WINDOW_DEPTH - 1
) (
    input  wire [7:0]                            plan,
    output wire                                  take,
    output wire [8*(LAST_NET-FIRST_NET+1)-1:0]   select
);

    localparam NETS = LAST_NET - FIRST_NET + 1;

    wire       pending    = plan[7];
    wire [1:0] pick_level = plan[6:5];
    wire [1:0] pick_net   = plan[4:3];
    wire [2:0] pick_lane  = plan[2:0];

    assign take = pending & ({30'd0, pick_level} == LEVEL);

    // Decode the network and lane into a one-hot select
    genvar net;
    genvar lane;
    generate
        for (net = 0; net < NETS; net = net + 1) begin : g_net
            for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
                assign select[8*net+lane] = take & ({30'd0, pick_net} == FIRST_NET + net) & ({29'd0, pick_lane} == lane);
            end
        end
    endgenerate

endmodule
