// Retirement-side table

module cfu_retire_table (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_enable,
    input  wire [7:0]   rob_retire_valid,
    input  wire [39:0]  rob_retire_rd,
    input  wire [7:0]   rob_retire_known,
    input  wire [255:0] rob_retire_value,
    input  wire [1:0]   read_row,
    output wire [7:0]   row_known,
    output wire [255:0] row_value
);

    reg  [7:0]    retire_valid;
    reg  [39:0]   retire_rd;
    reg  [7:0]    retire_known;
    reg  [255:0]  retire_value;

    wire [31:0]   table_known;
    wire [1023:0] table_value;

    // Register the retirement writes
    always @(posedge clk) begin
        retire_valid <= rst_n ? rob_retire_valid : 8'd0;
        retire_rd <= rob_retire_rd;
        retire_known <= rob_retire_known;
        retire_value <= rob_retire_value;
    end

    // Hold x0 as known zero
    assign table_known[0] = 1'b1;
    assign table_value[31:0] = 32'd0;

    genvar e;
    genvar s;
    generate
        for (e = 1; e < 32; e = e + 1) begin : g_entry
            wire [7:0] hit;
            wire       entry_enable;
            wire       entry_clk;
            reg  [7:0] select;
            reg        higher;
            reg        known_next;
            reg [31:0] value_next;
            reg        entry_known;
            reg [31:0] entry_value;
            integer    slot;

            // Decode the eight write ports for this entry
            for (s = 0; s < 8; s = s + 1) begin : g_port
                assign hit[s] = retire_valid[s] & (retire_rd[5*s +: 5] == e);
            end

            // Pick the highest writing slot
            always @* begin
                higher = 1'b0;
                for (slot = 7; slot >= 0; slot = slot - 1) begin
                    select[slot] = hit[slot] & ~higher;
                    higher = higher | hit[slot];
                end
                known_next = 1'b0;
                value_next = 32'd0;
                for (slot = 0; slot < 8; slot = slot + 1) begin
                    known_next = known_next | (select[slot] & retire_known[slot]);
                    value_next = value_next | (retire_value[32*slot +: 32] & {32{select[slot]}});
                end
            end

            // Enable the clock during reset as well, so that the synchronous clear reaches the entry
            assign entry_enable = (|hit) | ~rst_n;

            cfu_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (entry_enable),
                .test_enable (scan_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_known <= rst_n & known_next;
                entry_value <= value_next;
            end

            assign table_known[e] = entry_known;
            assign table_value[32*e +: 32] = entry_value;
        end
    endgenerate

    // Read the row straight from the entries, so that a write taken at the edge that starts the row's cycle is copied
    assign row_known = table_known[8*read_row +: 8];
    assign row_value = table_value[256*read_row +: 256];

endmodule
