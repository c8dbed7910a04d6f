// Retirement table bit slice

(* keep_hierarchy *)
module cfu_retire_bit #(
    parameter KNOWN = 0
) (
    input  wire [31:1]  entry_clk,
    input  wire         rst_n,
    input  wire [7:0]   slot_bit,
    input  wire [127:4] select_low,
    input  wire [63:2]  select_high,
    input  wire [1:0]   read_row,
    output wire [7:0]   row_bit
);

    wire [31:0] entry_bit;

    // Hold x0 as known zero
    assign entry_bit[0] = KNOWN ? 1'b1 : 1'b0;

    genvar e;
    generate
        for (e = 1; e < 32; e = e + 1) begin : g_entry
            wire low_pick;
            wire high_pick;
            wire next;
            reg  stored;

            // Pick the slot within each half, then the half
            assign low_pick = |(select_low[4*e +: 4] & slot_bit[3:0]);
            assign high_pick = |(select_low[4*e +: 4] & slot_bit[7:4]);
            assign next = (select_high[2*e] & low_pick) | (select_high[2*e+1] & high_pick);

            // Clear only the known bit in reset
            always @(posedge entry_clk[e]) begin
                stored <= KNOWN ? (rst_n & next) : next;
            end

            assign entry_bit[e] = stored;
        end
    endgenerate

    // Read this bit of the row's eight entries
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            assign row_bit[lane] = entry_bit[8*read_row + lane];
        end
    endgenerate

endmodule
