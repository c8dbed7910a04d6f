// Retirement-side table

module cfu_retire_table (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_enable,
    input  wire [7:0]   rob_retire_valid,
    input  wire [39:0]  rob_retire_rd,
    input  wire [7:0]   rob_retire_known,
    input  wire [255:0] rob_retire_value,
    input  wire         flush,
    output wire [7:0]   row_known,
    output wire [255:0] row_value
);

    reg  [7:0]   retire_valid;
    reg  [39:0]  retire_rd;
    reg  [7:0]   retire_known;
    reg  [255:0] retire_value;

    wire [127:4] select_low;
    wire [63:2]  select_high;
    wire [263:0] slot_bits;
    wire [263:0] row_bits;

    // Register the retirement writes
    always @(posedge clk) begin
        retire_valid <= rst_n ? rob_retire_valid : 8'd0;
        retire_rd <= rob_retire_rd;
        retire_known <= rob_retire_known;
        retire_value <= rob_retire_value;
    end

    genvar e;
    genvar s;
    generate
        for (e = 1; e < 32; e = e + 1) begin : g_entry
            wire [7:0] hit;
            reg  [7:0] select;
            reg        higher;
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
            end

            // Send the pick as the slot within a half and the half, six wires an entry instead of eight and a clock,
            // because every bit group along the strip needs it
            assign select_low[4*e +: 4] = select[3:0] | select[7:4];
            assign select_high[2*e] = |select[3:0];
            assign select_high[2*e+1] = |select[7:4];
        end
    endgenerate

    // Order the slots' bits by word bit, the known flag above bit 31
    genvar w;
    generate
        for (w = 0; w < 33; w = w + 1) begin : g_word_bit
            for (s = 0; s < 8; s = s + 1) begin : g_slot
                if (w == 32) begin : g_known
                    assign slot_bits[8*w + s] = retire_known[s];
                    assign row_known[s] = row_bits[8*w + s];
                end else begin : g_value
                    assign slot_bits[8*w + s] = retire_value[32*s + w];
                    assign row_value[32*s + w] = row_bits[8*w + s];
                end
            end
        end
    endgenerate

    // Keep each group of bits with its own clock gates, so that only the picks run the strip's length
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_group
            localparam LOW = 8 * g;
            localparam WIDTH = (g == 3) ? 9 : 8;

            cfu_retire_group #(
                .WIDTH     (WIDTH),
                .KNOWN_TOP (g == 3)
            ) u_group (
                .clk         (clk),
                .rst_n       (rst_n),
                .scan_enable (scan_enable),
                .slot_bits   (slot_bits[8*LOW +: 8*WIDTH]),
                .select_low  (select_low),
                .select_high (select_high),
                .flush       (flush),
                .row_bits    (row_bits[8*LOW +: 8*WIDTH])
            );
        end
    endgenerate

endmodule
